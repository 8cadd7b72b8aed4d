==================================================
Run 12: slew repair after global routing, ECO stop
==================================================

Run 12 is ``make signoff FLOW_THREADS=10 SIGNOFF_RECORD=--record`` from a
clean clone of commit d7f3912, with an empty build folder and an empty
HOME. It is the first full run with the second design repair after global
routing's timing repair (``GRT_SLEW_REPAIR=1``) and the timing ECO's
threshold-voltage swap of slew drivers (``ECO_SLEW_VT=1``), both described
in Kiewa-MQD timing ECO, step 3, and Kiewa-MQD floorplan, power grid and
clocks. The run stopped in the timing ECO (``rc=2``), so it built no views
and ran no sign-off; run 10 stays the release record.

An earlier clean run at commit bd57984 (run 11) reached the route stage
with stage times within 8% of run 10's and was ended when its machine was
shut down; it decided nothing and has no record of its own.

1 Flow stages
=============

Every flow stage up to the final stage completed. The global route stage
printed the same figures as trial 11s (Kiewa-MQD floorplan, power grid and
clocks): the third repair found 38 slew violations and changed no cell,
and after the second repair the worst data slew on global-route
parasitics was 136.5 ps at ``out_tdata[132]``, with setup WNS +5.5 ps and
hold WNS +15.0 ps. The trunk pass of the route stage ended with 0
violations in 989 s, and the second pass reached 0 violations in 4,329 s
(run 10: 2,429 s for the whole route stage)::

  [INFO DRT-0199]   Number of violations = 19899.
  [INFO DRT-0199]   Number of violations = 2726.
  ...
  [INFO DRT-0199]   Number of violations = 0.

2 Timing ECO
============

The ECO read sign-off's SS and FF parasitics of the routed database. Its
reading before the repair is compared with run 10's in the following
table (both from the ECO's own summary).

==============================  =========  =========
Figure                          Run 10     Run 12
==============================  =========  =========
Setup WNS, SS                   +2.1 ps    +0.6 ps
Hold WNS, FF                    -2.1 ps    -2.1 ps
Hold endpoints                  1          1
Slew violations                 9          2
==============================  =========  =========

The second design repair after global routing thus took the slew misses
from 9 pins to 2 on extracted parasitics. The Vt swap then changed both
drivers of the remaining misses::

  place31340: BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL, worst load slew 163.3
  place31337: BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL, worst load slew 157.6
  [INFO FLW-0983] Slew: 2 of 2 drivers swapped to a faster threshold voltage

The setup repair that follows stopped at its first iteration, on the path
from ``u_apply.g_lane[1].q4_accept`` to ``u_apply.g_lane[0].q4_status[0]``::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin
  'u_apply.g_lane\[1\].q4_accept$_DFF_P_/QN' and net '_011106_' at grid
  (162165, 93765): found route to 1 pins, expected 2
  Error: eco.tcl, 415 RSZ-0074

The cause was not found in this run. The slew figure printed for
``place31340`` after the swap (163.3 ps) is still over the limit, so the
swap alone would have left one pin over at SS.

3 Not run or not checked
========================

The ECO did not write a database, so the views, sign-off, the SDC check
and the own checks were not run on run 12. The cause of RSZ-0074 in the
ECO's setup repair was not examined, and the ECO was not run again with
the setup repair off. The stage's figures above are the ECO's own reading,
not the sign-off command's.
