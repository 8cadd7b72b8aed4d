======================================================
Run 14: full ECO reroute, and the nets the repair lost
======================================================

Run 14 is ``make signoff FLOW_THREADS=10 SIGNOFF_RECORD=--record`` with an
empty HOME in run 13's checkout, moved to commit 036712d, started at
22:30 UTC. That commit routes every signal net again when the ECO's
incremental routing fails. Every flow stage was reused from run 13 by its
content key, so the timing ECO repaired the same routed database::

  route: inputs unchanged, key f9671188cf904642
  finish: inputs unchanged, key 51747f40b3d7a4e1

The run was stopped in the ECO's third router run. It built no views and
ran no sign-off. Two probes on run 13's database followed, and they found
the cause.

1 Timing ECO routing
====================

The repair gave run 13's figures (record: run 13, section 2): 1 hold
buffer, 2 slew drivers swapped to SLVT and resized, and 2 cells swapped to
SLVT by the setup repair. The first, incremental router run met DRT-1231
in its second iteration as on run 13. The stage then removed every signal
wire and routed all signal nets again on their global-route guides, in
the same OpenROAD session::

  [ERROR DRT-1231] Pin spare_29_0/D does not have access point
  [ERROR DRT-1231] Pin spare_35_0/D does not have access point
  [WARNING FLW-0982] Routing every signal net again (DRT-1231 on spare_29_0/D, spare_35_0/D): 79798 wires removed, 2600 clock wires kept

The router's violation count after each iteration of that full run is
compared with the route stage's second pass, which routes the same nets
round the held trunks, in the following table.

===========  ===========================  ============================
Iteration    Route stage, second pass     Run 14, full ECO reroute
===========  ===========================  ============================
0            19,899                       20,832
1            2,726                        2,012
2            1,443                        932
3            35                           65
4 and later  3, 3, then 0                 40, then 37 to the 64th
===========  ===========================  ============================

The full run took 4,255 s on 10 threads. Its 37 markers were the same as
run 13's, line for line: the marker report equalled the one that run
13's incremental run left (``diff`` of the two files, blank lines
ignored). The stage then removed the wires of the 22 nets named and
started a third run, which was stopped, since nothing had changed round
those markers.

2 Probes
========

Probe A read the flow's routed database in a fresh OpenROAD session,
removed the filler cells as the ECO does, and ran the detailed router
for one iteration with the ECO's arguments and no change to the design.
It reported 0 violations. The database as the route stage left it is
therefore clean to the router, and the markers come from the ECO.

Probe B ran the ECO (``make eco ECO_VARIANT=probe`` with run 13's sign-off
parasitics given) with lines added after the repair, not committed, that
list every changed cell and every net without a wire, and then end the
session. The cells changed were::

  _058178_   OA21x2_ASAP7_75t_SL   (168.588, 124.470) um   was OA21x2_ASAP7_75t_R
  _098826_   OA21x2_ASAP7_75t_SL   (156.816, 134.730) um   was OA21x2_ASAP7_75t_R
  place31337 BUFx4_ASAP7_75t_SL    (104.220, 219.240) um   was BUFx3_ASAP7_75t_L
  place31340 BUFx6f_ASAP7_75t_SL   (103.140, 219.510) um   was BUFx3_ASAP7_75t_L
  hold45419  HB4xp67_ASAP7_75t_R   (197.694, 224.370) um   new

The first two are the setup repair's threshold-voltage swaps. Besides the
5 nets that the stage removed itself (FLW-0996), the 8 nets of those two
cells had no wire: ``net30278`` (14 pins), ``net30275`` (13 pins),
``net32969``, ``_003062_``, ``_011044_``, ``_017062_``, ``_018718_`` and
``_049300_``. In the routed database all 8 have wires. A third session
swapped ``_058178_`` to SLVT with ``swapMaster`` and left its nets' wires
in place, and its pin shapes are the same in both flavours, so the wires
were removed inside the setup repair. The step that removes them was not
found. Every one of the 37 markers names one of 5 of those 8 nets.

3 Change
========

Commit 3778d72 sets the ECO's setup margin to 0 ps. On this database,
with setup at +0.6 ps on sign-off's SS parasitics, the setup repair then
finds no endpoint to mend and changes no cell. The stage also now names
every net with unchanged pins that lost its wire in the repair
(FLW-0979), and routes such nets with the changed ones. The full reroute
after a failed incremental run stays (Kiewa-MQD timing ECO, section 6).
Run 15 is the chain at that commit.

4 Not run or not checked
========================

Which step of ``repair_timing`` removed the wires was not traced. The
DRT-1231 on the spare flops' D pins, which lie beside those nets, was not
explained beyond that. Why a full reroute in the same session ended with
the same markers as an incremental one was not found. Run 14 built no
views and ran no sign-off or own checks.
