=============================================
Run 16: timing ECO routed, views and sign-off
=============================================

Run 16 is ``make signoff FLOW_THREADS=10 SIGNOFF_RECORD=--record`` with an
empty HOME in run 13's checkout, moved to commit d902ec8, started at
01:35 UTC. Every flow stage was reused from run 13 by its content key, so
the routed database is run 13's, made from a clean checkout of commit
ea0478b::

  route: inputs unchanged, key f9671188cf904642
  finish: inputs unchanged, key 51747f40b3d7a4e1

Run 15, at commit 3778d72, was the same chain with the full reroute after
DRT-1231; it was stopped when that full reroute began, and its
incremental run gave the counts in section 1.

1 Timing ECO
============

With the setup margin at 0 ps the setup repair changed no cell, and no
net lost its wire (no FLW-0979)::

  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0032] Inserted 1 hold buffers.
  [INFO FLW-0995] ECO cells: 1 added, 2 resized or moved, 0 removed
  [INFO FLW-0996] ECO nets: 5 with new or moved pins, their wires removed

The two changed cells are the slew drivers ``place31340`` and
``place31337``, swapped to SLVT and resized to BUFx6f and BUFx4 as on run
13. The router's first, incremental run had 2 violations after its first
iteration and then met DRT-1231 on ``spare_29_0/D`` and ``spare_35_0/D``,
as on runs 13 to 15. The stage removed the two tie nets' wires and ran the
incremental route again::

  [WARNING FLW-0998] Routing again without the wire of spare_29_low (DRT-1231 on spare_29_0/D)
  [WARNING FLW-0998] Routing again without the wire of spare_35_low (DRT-1231 on spare_35_0/D)
  [INFO DRT-0199]   Number of violations = 3.
  [INFO DRT-0199]   Number of violations = 0.
  Took 2512 seconds: detailed_route -droute_end_iter 64 ...

The stage took 6,103 s, sign-off's parasitics of the flow's database
included. Its summary, before on sign-off's parasitics and after on its
own extraction, is::

                               before      after
  slow setup WNS (ps)           0.6        0.8
  slow hold WNS (ps)           16.7       22.4
  fast hold WNS (ps)           -2.1        6.9
  hold endpoints                  1          0
  slew violations                 2          0
  DRC violations                  -          0

2 Views and sign-off
====================

``make views`` built every view from the ECO's database. Its trunk report
failed with 444 segments off M6 and M7 outside pin access on 1,521 trunk
nets, run 10's count, since the trunk pass of the route stage is the same.
The LEF and the six Liberty files were copied into ``views/`` of the
checkout before sign-off started, and sign-off's rebuilt check found them
equal to the ones built (7 of 7).

Sign-off's timing on its own extraction, from the reports under
``timing/MODE/CORNER`` of its folder (worst slack of all path groups):

======  ==========  ==========  ==========
Mode    Setup, SS   Hold, SS    Hold, FF
======  ==========  ==========  ==========
func    +0.8 ps     +23.1 ps    +7.0 ps
shift   +897.5 ps   +23.1 ps    +7.0 ps
======  ==========  ==========  ==========

No pin was over its slew limit at any corner: the worst data slews were
149.1 ps at SS (``_084012_/A``), 137.0 ps at TT and 132.3 ps at FF, on the
resized drivers' loads at TT and FF. The electrical check then failed on
the pending slew row alone, which sign-off asked to remove (``nothing
fails under the pending row kiewa_mqd:electrical:slew/*: remove the row``);
the row is removed at the commit of this record. The sign-off ended::

  PASS  lvs          7 of 7 items passed
  FAIL  electrical   13 of 14 items passed
          fail pending/slew/*: nothing fails under the pending row kiewa_mqd:electrical:slew/*: remove the row
  PASS  slack        42 of 42 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF FAIL kiewa_mqd (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, levels, faults, record

Its ``--record`` wrote 15 figures to ``runs/signoff.csv``, committed with
this record (setup 0.000835 ns, hold 0.006967 ns, power 64.221 mW). After
the row was removed, ``signoff run signoff/kiewa_mqd.toml -D variant=eco
--only electrical --out build/signoff/electrical`` in the same checkout
gave ``PASS  electrical   13 of 13 items passed``. A full sign-off run
with the row removed was not made, so run 16 has no SIGNOFF PASS.

The chain went on to the SDC check and the own checks. The hand-off SDCs
gave sign-off's slack within 0.7 ps at SS and FF (for example hold at FF
6.903 ps against sign-off's 6.967 ps). The own checks gave aspect 1.099,
starting utilization 52.96%, clk_core skew 49.7 ps at SS and 30.7 ps at
FF, SLVT share 4.1% and the scan-shift simulation passing on 8 chains of
10,965 flops; the trunk report failed with 444 segments, as in the views.

3 Not run or not checked
========================

A full sign-off run after the pending slew row was removed, and the
release run, were not made. The own checks that follow the scan-shift
simulation (its bad case and the four-state simulation) had not ended
when this record was written. The figures of the integration notes and
the hand-off document still come from run 10. The DRT-1231 on the spare
flops' D pins was met again and passed by routing their tie nets again;
its cause is not known.
