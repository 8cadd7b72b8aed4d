==========================================================
Run 23: output buffer, crossing and scan_en repairs
==========================================================

Run 23 is the layout of the RTL of commit 59ef524 (the output buffer's
read priority with a pending-write register per bank, and the crossing's
hold while its reset handshake completes) from an empty build folder, with
the shift constraints that leave ``scan_en`` free. It was started as
``make eco FLOW_THREADS=10`` with an empty HOME in a checkout at
``/var/cache/kiewa_mqd/run23``, then ``make signoff FLOW_THREADS=10
SIGNOFF_RECORD=--record`` in the same checkout at commit f59845e, whose
flow inputs equal those of b6f974e. The route stage was stopped once in
its third reroute pass and run again with the change of b6f974e (section
2). The stages took these times::

  synth: done in 162 s, key 96c3fe4a16ac4bc3
  floorplan: done in 70 s, key 712523e3afa2df6e
  place: done in 449 s, key 99036e41d758eead
  cts: done in 709 s, key 24dcf78880cc9500
  grt: done in 1003 s, key 5ef5ea8879fe7629
  route: done in 6669 s, key 95cf48c0ab80ae3a
  finish: done in 253 s, key 413f3a63e4a32cf5
  eco: done in 2073 s, key 5090a1182b62ee50, results in .../eco

**The sign-off command gave SIGNOFF FAIL**, with 25 checks passed and
three failed (rtl, crossings, electrical), and the trunk report, an own
check, found one exception. Every other own check passed.

1 Flow to the global route
==========================

Synthesis gave 62,362 cells (61,024 for run 21's RTL), and the floorplan
check a starting utilization of 53.43%, within 52.5% to 53.5%. The two
pending-write registers of the output buffer add 524 flops. After the
tree's repair the flow read setup -0.1 ps and hold +11.4 ps, with 8,308 hold
buffers (7,411 in run 10). The global route had no overflow and read setup
+5.7 ps and hold +9.6 ps from its estimates.

2 Route stage
=============

The trunk pass routed 1,760 trunk nets (1,521 in run 21) and left 47 stray
shapes on 21 of them. The first reroute pass mended 20. Passes 2 and 3 then
routed ``clknet_leaf_480_clk_core`` again with the same M3 wire, 2.18 um
between the clock pins of the clock gates of order-queue slots 6 and 7,
which lie 2.16 um apart::

  Reroute pass: 1 nets routed again, M2, M3, M4, M5 closed by 13681 obstructions
  Reroute pass: clknet_leaf_480_clk_core left with 1 stray shapes

A check of the pass's obstructions found M3 open along that track. The
openings round other trunks' M3 wiring, widened by 0.1 um and rounded to
the 0.27 um grid, run along it, and a grid of 0.054 um leaves it open too,
since the margin alone covers the next track. The run was stopped in its
third pass, and b6f974e made the passes from the second on route the
trunks whose wiring lies within 0.37 um of a stray shape together with the
stray trunk. The stage was then run again from the trunk pass. Passes 2 to
4 routed the stray trunk with four such neighbours and gave the same wire
each time, because the neighbours' own pin windows, now open, cover the
track. The trunk report on the trunk pass's database and on the routed
block found 1 exception::

  1760 trunk nets (clk_core 1757, hclk 3), 1143 leaf nets not listed
  1 exceptions
  FAIL  trunk        1 trunk segments off M6 and M7 outside pin access

The steps are given in the following table.

======================  ==================  ==========================================
Step                    Time, memory        Result
======================  ==================  ==========================================
Trunk pass              10 min 52, 22.5 GB  47 stray shapes on 21 trunks
Reroute pass 1          17 min 56, 23.4 GB  21 nets routed again, 1 trunk left
Reroute passes 2 to 4   15 min each         5 nets routed again each time, 1 left
Second pass             35 min 42, 34.6 GB  0 violations, 0 antenna violations
======================  ==================  ==========================================

A third form was tried on a copy of the trunk pass's database after pass 4,
in a scratch pass that was not part of the run. M2 to M5 were closed within
0.5 um of the stray wire on a 9 nm grid, open only round the stray trunk's
pins and round the other trunks' wiring widened by 0.02 um. The pass left
no stray trunk, but 2 router violations on the trunks, and the second pass
was not run on it. It is not in the flow.

3 Timing ECO
============

The ECO read sign-off's parasitics of the flow's database. One setup miss
of 1.1 ps at SS on an output-buffer bank's chip enable was mended by one
threshold-voltage swap, and one slew driver was swapped and resized. The
router ran once to 0 violations, without DRT-1231. Its summary, on its own
extraction after the route::

                               before      after
    slow setup WNS (ps)          -1.1        6.6
    fast hold WNS (ps)            4.0        4.1
    slew violations                 2          1

The slew left is ``scan_out[6]``, which the ECO skipped as a port.

4 Views
=======

Every view check passed but the trunk report. The 12 Liberty files, six of
mode ``func`` and six of mode ``shift``, were written three sessions at a
time. The shift models have 1,004 setup and hold arcs, four more than the
functional ones (``scan_en`` to ``clk_core`` and to ``hclk``), and match the
block within 0.6 ps at SS and FF. The mode SDCs gave sign-off's slack
within 0.965 ps at SS and FF in both modes (``views-sdc-check``).

5 Sign-off
==========

The sign-off run's failed checks are given below::

  FAIL  crossings    9 of 10 items passed, 219 s
        fail unlisted/shift: 16 crossings with no [[crossing]] entry: hresetn
        (asynchronous) to u_hclk_reset_sync.meta_n[1] (hclk), rst_core_n
        (asynchronous) to u_core_reset_sync.meta_n[1] (clk_core)
  FAIL  electrical   7 of 13 items passed, 375 s
        fail slew/func/SS: 1 pins over; worst scan_out[6] 0.259 ns (at most 0.16)
  FAIL  rtl          4 of 6 items passed, 1906 s
        fail registers: 4202 of 11696 registers' next states differ from the RTL
        fail macros: 1576 of 1867 macro inputs differ from the RTL
  SIGNOFF FAIL kiewa_mqd (not signed off): 25 passed; failed: rtl, crossings, electrical

- **crossings.** With ``scan_en`` free, mode ``shift`` times the functional
  paths too, and the reset crossings had entries for mode ``func`` only.
  Commit 0da78b6 lists them for mode ``shift``, and ``signoff run --only
  crossings`` with it on this database passed 13 of 13.
- **electrical.** ``scan_out[6]`` is driven by a BUFx16f at y 195.8 um
  through 193 um of the west edge to its port at y 2.6 um: 259 ps at SS, 252
  at TT and 248 at FF, in both modes. Commit 4bda7ae makes the ECO buffer
  such a port halfway, and run 24 met the limit with it (record: run 24).
- **rtl.** The check lists 5 registers with another next state
  (``entry_accepted``, ``single_error``, ``entry_rejected``,
  ``double_error`` and ``u_counters.increment[0]``) and 4,197 it could not
  match, with 57 registers of the RTL and 38 of the netlist without a
  partner, among them the counters' increment bits, the apply unit's event
  flags and the output buffer's ``pending_valid``. The unmatched ones lie
  mostly on the entry path into the output buffer (``issue_entry``,
  ``result_entry``, ``out_tdata``, ``bypass_data``, the pending registers)
  and in the apply unit. The equiv check (the final netlist against the
  synthesized one) and gatesim (the bench on the final netlist, 24 of 24)
  passed. The cause was not found in this run, and nothing shows yet
  whether the design or the comparison is at fault.

Every other check passed, with these figures:

=============================  ================================
Figure                         Run 23
=============================  ================================
Setup, SS (func)               +6.6 ps
Hold, FF / SS                  +3.9 ps / +12.9 ps
Setup, mode shift, SS          +893.8 ps
Clock slew                     54.6 ps
Clock skew (sign-off)          53.3 ps
IR drop                        0.87% (6.1 mV)
Power                          64.7 mW
Cells placed                   84,702
Wire length                    900,595 um
Coverage                       99.46% lines, 98.28% branches
Mutants                        90% caught, 100% in control logic
=============================  ================================

6 Own checks
============

Skew 57.0 ps at SS and 30.4 ps at FF, SLVT share 4.5%, starting
utilization 53.43%, scan-shift and four-state simulations passed, and each
bad case failed as it must. The scan enable check found every one of
12,397 SE pins (11,491 scan flops, 906 clock gate pins) timed from
``scan_en`` against its own clock, with setup +2,086.8 ps at SS, hold +80.9
ps at SS and +31.5 ps at FF, and SE slew at most 123.1 ps. The trunk report
failed with the exception of section 2, so ``make signoff`` ended with
status 2.

7 Not run
=========

No release run was made on this database, and the views were committed
from it with ``SIGNOFF_RECORD=--record`` although sign-off failed. The
two orders of the crossing with ``hclk`` stopped and the power-up order
were run only in unit-level benches.
