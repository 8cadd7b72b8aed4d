=====================================================
Run 24: timing ECO with the port buffer, on run 23
=====================================================

Run 24 is ``make signoff FLOW_THREADS=10 SIGNOFF_RECORD=--record`` with an
empty HOME in run 23's checkout and build folder, at commit 4bda7ae. The
stages up to the final stage were taken by their content keys from run 23,
and the timing ECO ran again, since 4bda7ae gives an output port still over
the slew limit a buffer halfway along its wire. The sign-off configuration
of 0da78b6 lists the reset crossings for mode ``shift``.

1 Timing ECO
============

The ECO took 2,136 s. Its port step placed one buffer::

  scan_out[6]: 259.0 ps, driven by wire48737, BUFx16f_ASAP7_75t_L at (1.842, 99.163)
  [INFO FLW-0978] Slew: 1 output ports given a buffer halfway from their driver

Its summary, on its own extraction after the route, is given below::

                               before      after
    slow setup WNS (ps)          -1.1        6.6
    fast hold WNS (ps)            4.0        4.1
    slew violations                 2          0
    DRC violations                  -          0

2 Sign-off
==========

**The sign-off command gave SIGNOFF FAIL**, with 27 checks passed and one
failed::

  PASS  crossings    13 of 13 items passed, 196 s
  PASS  electrical   13 of 13 items passed, 340 s
  FAIL  rtl          4 of 6 items passed, 1884 s
        fail registers: 4202 of 11696 registers' next states differ from the RTL
        fail macros: 1576 of 1867 macro inputs differ from the RTL
  SIGNOFF FAIL kiewa_mqd (not signed off): 27 passed; failed: rtl

The electrical and crossings misses of run 23 are gone. The rtl check gives
the same counts and names as on run 23 (record: run 23, section 5), so it
does not depend on the ECO. Setup is +6.6 ps at SS, hold +3.9 ps at FF and
+13.4 ps at SS, setup in mode ``shift`` +894.2 ps, clock slew 54.6 ps, IR
drop 0.87% and power 64.7 mW. The mode SDCs gave sign-off's slack within
0.528 ps (``views-sdc-check``).

3 Own checks
============

Skew 57.0 ps at SS and 30.5 ps at FF, SLVT share 4.5%, starting
utilization 53.43%, and the scan enable check (all 12,397 SE pins timed,
hold +81.3 ps at SS and +31.5 ps at FF, SE slew at most 123.1 ps) passed,
as did the scan-shift and four-state simulations. Every bad case failed as
it must. The trunk report found the exception of run 23 on
``clknet_leaf_480_clk_core``, since the route is run 23's::

  own checks failed: trunk-report
  make signoff status 2

The views and ``runs/signoff.csv`` of this run are committed. No release
run was made.
