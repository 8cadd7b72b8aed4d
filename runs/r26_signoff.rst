=====================================================
Run 26: packed arrays and trunk closure, SIGNOFF PASS
=====================================================

Run 26 is the layout of the RTL of commit e82df81 (the counters'
increments and the parser's series counts as packed arrays, after the rtl
check trials of run 25) with the route stage of fdb5d6c (closure round
stray trunk wiring from the second reroute pass), from an empty build
folder. It was started at 01:44 UTC as ``make signoff FLOW_THREADS=10
SIGNOFF_RECORD=--record`` with an empty HOME in a clean clone of e82df81 at
``/var/cache/kiewa_mqd/run26``. Once the timing ECO had ended, the make was
stopped and started again with ``SIGNOFF_THREADS=12`` added, so that the
sign-off command ran on 12 cores; every stage was taken by its key
(``inputs unchanged``) and the views, sign-off and own checks ran. The
stages took these times::

  synth: done in 167 s, key 08f1c1b90e2939e7
  floorplan: done in 94 s, key cd1a13f9d79710b8
  place: done in 539 s, key dad776ddd52f8ce7
  cts: done in 589 s, key f2569e2a50eb88f8
  grt: done in 911 s, key b29ee216bdcb35e9
  route: done in 3391 s, key b245553440f18018
  finish: done in 260 s, key db8e9f5203a5ecf4
  eco: done in 1510 s, key 6af786003c4e09e3, results in .../eco

The flow took 7,461 s (2 h 4 min) to the ECO's database, and the views,
sign-off and own checks 54 minutes more. **The sign-off command gave
SIGNOFF PASS** with 28 checks passed (lock, frozen, antenna, levels,
faults and record not applicable), and ``make signoff`` ended with status
0: every own check passed, the trunk report included.

1 Flow to the global route
==========================

Synthesis gave 62,386 cells by sign-off's count (run 23: 62,362), 57,448
logic cells and 11,503 registers. The floorplan check read a starting
utilization of 53.47%, within 52.5% to 53.5%. Placement read setup -68.6
ps before the tree. The clock balance placed 603 buffers (run 23: 1,397),
with ``clk_core`` arrivals from 347.4 to 388.8 ps, and the hold repair
after the tree inserted 7,701 buffers (run 23: 8,308). The global route
had no overflow and read setup +5.2 ps and hold +9.3 ps from its
estimates.

2 Route stage
=============

======================  ==================  ==========================================
Step                    Time, memory        Result
======================  ==================  ==========================================
Trunk pass              9 min 30, 21.9 GB   966 trunk nets, 0 router violations,
                                            25 stray shapes on 11 trunks
Reroute pass 1          14 min 54, 22.1 GB  11 routed again, 0 left, 0 violations
Trunk report            .                   0 exceptions
Second pass             31 min 4, 33.8 GB   0 violations
Join                    0 min 43            .
======================  ==================  ==========================================

The trunk nets are fewer than run 23's 1,760 because the balance chains
are shorter. The loop ended after the first reroute pass, so the closure
round stray wiring of the second pass was not needed here; run 25 is its
trial.

3 Timing ECO
============

The ECO times with sign-off's own extraction. It found no setup miss and
one hold endpoint, and inserted one hold buffer::

                               before      after
    slow setup WNS (ps)          12.5       12.5
    slow hold WNS (ps)           21.5       26.2
    fast setup WNS (ps)         248.0      247.9
    fast hold WNS (ps)            1.5        6.2
    slew violations                 0          0
    DRC violations                  -          0

4 Sign-off
==========

The main figures, from ``build/signoff/full/report.json`` and recorded in
``runs/signoff.csv``:

=============================  ======================================
Figure                         Run 26
=============================  ======================================
Setup, SS, modes func, shift   +12.5 ps, +905.0 ps
Hold, FF and SS                +6.2 ps, +26.2 ps (TT +15.9 ps)
Clock skew, port skew          43.0 ps, 23.3 ps
Clock slew                     58.9 ps
Cells placed, cell area        83,088, 11,971.4 um2
Wire length, vias              889,454 um, 887,264
Power, clock                   63.7 mW, 7.0 mW
Static IR drop                 1.00% (7.0 mV)
Bench rate, latency            1,611.3 M entries/s, 11 cycles
Coverage, lines and branches   99.46%, 98.28%
Mutants, all and control       86.7%, 100%
=============================  ======================================

The rtl check passed 7 of 7 items, with 254 of 37,103 compare points
resting on random runs. Mutants left four survivors, against three on run
23: the three listed in the README and survivor 15, the counter clock
gate's enable term ``increment[i] != 4'd0`` held at 1 (counter 9). A gate
held open adds an increment of zero, so the counter's value does not
change, and counter 9 (double errors) is not reached from the ports.

5 Own checks
============

=================================  ==========================================
Check                              Result
=================================  ==========================================
Skew (extracted, SRAM pins)        48.5 ps at SS, 37.3 ps at FF, limit 80
Outline                            aspect 1.099, starting utilization 53.47%
SLVT share                         4.2%
Trunk report                       0 exceptions on 966 trunk nets
``scan_en`` to SE, mode shift      12,357 pins timed; setup +2,836.8 ps,
                                   hold +68.9 ps at SS, +24.6 ps at FF
Scan shift                         8 chains, 11,487 flops
Four-state reset                   pass
Views SDC check                    within 0.171 ps of sign-off
=================================  ==========================================

Each bad case failed as it must.

6 Release run
=============

After the views and ``runs/signoff.csv`` of run 26 were committed with
the pending rows removed (b2cab12) and the records and documents of run
26 (afa0e2f), the checkout was brought to afa0e2f, whose flow inputs equal
e82df81's, and ``signoff run signoff/kiewa_mqd.toml -D variant=eco
--release -j 12 --out build/signoff/release`` was run on the same build.
It gave **SIGNOFF PASS** with 29 checks passed (lock, frozen, antenna,
levels and faults not applicable), the record check passing 17 of 17
items against ``runs/signoff.csv``::

  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS kiewa_mqd: 29 passed; not applicable: lock, frozen, antenna, levels, faults

A first release run at b2cab12 was stopped after its first checks, when
afa0e2f was committed. afa0e2f is release 1.3 (tag v1.3). CI at afa0e2f
on a clean clone with an empty HOME passed in 1,237 s, beside the release
run.
