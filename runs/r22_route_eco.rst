=================================================
Run 22: route and timing ECO, DEF in block order
=================================================

Run 22 is ``make eco FLOW_THREADS=10`` with an empty HOME in run 21's
checkout, moved to commit 6fc2d40, on a copy of run 21's build folder. The
commit writes the trunk pass's DEF with the components in the block's
order (Kiewa-MQD timing ECO, section 6). The stages up to the global route
were reused by their keys, and the route stage, the final stage and the
ECO ran again::

  grt: inputs unchanged, key bbbb378abe405371
  route: done in 3525 s, key d283da598949f2e2
  finish: done in 247 s, key d50f2cf8b566532b
  eco: done in 2015 s, key 2528fb2eea24fe63, results in .../eco

1 Route stage
=============

The trunk pass (10 min 24 s, 22.6 GB) wrote its DEF with ``_052267_``,
the block's first instance, as its first component. It left the same 124
stray shapes on 29 trunks as run 21, and one reroute pass (14 min 13 s)
left none. The trunk report on the trunk pass's database found 0
exceptions, and the second pass (33 min 1 s, 35.1 GB) ended with 0
violations.

2 Timing ECO
============

The ECO made the same changes as on run 21 (2 slew drivers swapped and
resized, 1 hold buffer, 5 nets with their wires removed). Its incremental
route ran once, to 0 violations, with no DRT-1231 and so no FLW-0998::

  [INFO DRT-0199]   Number of violations = 0.
  Took 1075 seconds: detailed_route -droute_end_iter 64 ...

The ECO's routing time against run 21 is compared in the following table.
Run 21's first route stopped after about 755 s (pin access, track
assignment, iteration 0 and 3 min 17 s of iteration 1), and its second
took 974 s.

==============================  ===================  ===================
Figure                          Run 21               Run 22
==============================  ===================  ===================
DRT-1231 on the spare flops     2 pins               none
Routing runs                    2 (FLW-0998)         1
Time to 0 violations            about 1,730 s        1,075 s
ECO stage                       2,587 s              2,015 s
==============================  ===================  ===================

The ECO's summary, before on sign-off's parasitics and after on its own
extraction::

                               before      after
  slow setup WNS (ps)           2.2        2.2
  slow hold WNS (ps)           16.6       20.8
  fast setup WNS (ps)         259.2      259.2
  fast hold WNS (ps)           -2.5        6.1
  hold endpoints                  1          0
  slew violations                 2          0
  DRC violations                  -          0

``make trunk-report`` on the ECO's database passed::

  ok    trunk        1521 trunk nets on M6 and M7 outside pin access

3 Not run or not checked
========================

- No views and no sign-off run were made on run 22's database, so it is
  not signed off. The slack above is the ECO's own, not sign-off's.
- The own checks other than the trunk report were not run on it.
- Release 1.2 stays on run 21's database.
