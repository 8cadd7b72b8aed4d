===================================================
Run 09: gate clones, trunk-first routing and spares
===================================================

Run 09 is ``make signoff FLOW_THREADS=10 SIGNOFF_RECORD=--record`` on a
clean clone of commit 0bffc8f, with an empty build folder and an empty
HOME, and detailed routing to the router's own end. Synthesis, floorplan,
placement and the clock tree ran from that clone. The route stage stopped
on its first launch, because it then failed on any exception that its
trunk pass left (section 3). The clone was brought to commit ad2b2e4, which
changes only ``flow/route.mk`` and ``flow/trunk_route_pass2.tcl``, and
``make signoff`` was run again in it. Global routing ran again, since
``flow/route.mk`` is one of its inputs, and every stage after it too. The
flow differs from run 08 as given in the following table, each change with
the report of run 08 that it answers.

=============================  ================================  ==============================
Item                           Run 08                            Run 09
=============================  ================================  ==============================
Outline                        From CORE_UTILIZATION 53          Die and core set to the frozen
                                                                 figures (47,887 um2)
Spare cells                    none                              901 spares, 106 tie cells
Clock gates                    99, each with its own subtree     99 cloned by leaf cluster,
                                                                 842 in all
Tree builder                   Macro and register trees          One tree on the clock ports
Balance                        Every leaf to the latest          Late 3% resized, leaves over
                                                                 40 ps early delayed
SRAM clock                     Nearest register leaf             Nearest register or gate leaf,
                                                                 through its own BUFx12f
Hold margin                    10 ps                             15 ps
Slew margin                    20%                               35%
Detailed routing               Two iterations, one pass          To the end, trunks first
RTL                            c9f166a                           DR-19 AHB reset, out register
                                                                 data free of ``out_tready``
=============================  ================================  ==============================

1 Clock tree
============

Run 08 needed 6,138 balance buffers on ``clk_core``, because the tree
builder left the gated subtrees late and the balance then delayed the early
registers leaf by leaf. In run 09 each clock gate is cloned once for every
leaf cluster of its registers (at most 24 clock pins within 40 um), so that
a gate drives its cluster directly and every register is clocked through
the top tree and one leaf cell. The tree builder ran on the clock ports
alone with no insertion delay, and took 16 s::

  [INFO FLW-0980] 152 clock gates, 743 clones added, 0 gates left whole
  [INFO CTS-0102]  Path depth 6 - 7
  [INFO FLW-0949] clk_core late pass 1: arrival 284.4 to 410.8 ps, 24 leaf drivers resized
  [INFO FLW-0947] clk_core pass 1: arrival 284.4 to 399.9 ps, 1004 buffers inserted
  [INFO FLW-0948] clk_core balanced: arrival 356.9 to 399.9 ps, spread 42.9 ps

The 152 gates include the 53 spare gates, which have no load and are left
alone. Every SRAM clock pin found a leaf sink within 28 um (81 um on an
earlier trial that counted register leaves only). The tree of the routed
block, from ``scripts/clock_tree_report.tcl``, the skew check and the
sign-off command, is given in the following table.

======================================  ================  ================
Item                                    Run 08            Run 09
======================================  ================  ================
Tree buffers (top tree)                 not counted       561
Clock gates                             99                825 (92 and 733
                                                          clones)
Balance buffers                         6,138             1,174
Dummy loads of the tree builder         not counted       426
SRAM clock buffers                      none              13
Cells from the port to a register       not counted       7 to 10
Insertion delay, SS, skew check         not counted       308.9 to 359.6 ps
Insertion delay, FF, skew check         not counted       188.9 to 218.9 ps
Mean arrival, SS and FF, sign-off       457.7, 270.0 ps   306.3, 185.8 ps
``clk_core`` skew, SS and FF            103.1, 111.9 ps   50.7, 29.9 ps
Worst register clock slew, TT           76.5 ps           56.9 ps
Trunk nets                              6,652             1,521
Clock power (sign-off power check)      10.98 mW          7.64 mW
======================================  ================  ================

The other 17 gates (7 and 10 clones) clock ``hclk``. The
balance still takes 1,174 buffers, against an aim of a few hundred, most of
them on the ungated leaves, which lack the gate's 20 to 55 ps. On run 08's
placement the same balance with a tolerance of 45 ps took 485 buffers for a
spread of 46.6 ps. The dummy loads are the tree builder's, which evens the
loads of its branches with them.

2 Hold repair
=============

The hold repair after the tree found 7,755 endpoints short of the 15 ps
margin at FF and inserted 7,411 hold buffers, and the repair after global
routing 311 more (run 08: 5 and 2,057)::

  [INFO RSZ-0046] Found 7755 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 7411 hold buffers.

Run 08's repair after the tree had stopped after 5 buffers, and its repair
after global routing found 796 endpoints short where the tree stage had
found 11,091, so most of the tree stage's misses are its placement
estimate. The block grew less than in run 08 all the same (81,503 cells
and 11,745 um2, against 88,555 and 12,648 um2), since the balance and the
repairs took fewer cells. Moving the hold repair to global routing is
left for the next pass.

3 Routing
=========

The route stage routes the 1,521 trunk nets alone first, on their global
route, reports them, holds them as special nets, routes every other net
and joins the two. The trunk pass took 7 min 36 s (21.5 GB) and the
second pass 30 min 47 s (32.7 GB), both on 10 threads::

  Trunk pass: 1521 trunk nets routed, 80886 other nets left for the second pass
  [INFO DRT-0199]   Number of violations = 0.
  Held 1521 trunk nets as 32421 special boxes
  [INFO DRT-0199]   Number of violations = 19782.
  [INFO DRT-0199]   Number of violations = 2794.
  [INFO DRT-0199]   Number of violations = 1545.
  [INFO DRT-0199]   Number of violations = 32.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 4.
  [INFO DRT-0199]   Number of violations = 0.

Antenna checks after both passes found no violation. The trunk pass alone
left 444 segments of 60 trunk nets below M6 outside pin access, and the
trunk report on the final database finds the same 444, so the second pass
held the trunks unchanged. On its first launch the stage stopped on them.
Most are 0.13 um M5 jogs with a V5 via at each end, where an M6 trunk steps
one track aside at the via stacks of the power grid (on the root net at
y 121.1 um they repeat at every strap pair from x 62.7 to 100.4 um). The
others are M4 steps beside them, 21 of 32 of them 0.3 um or less, and M3
pin access of 2.1 to 2.8 um, just beyond the 2 um that counts as pin
access. The segments are
given below.

====  =====  ==========  ===============
Kind  Count  Length um   0.3 um or less
====  =====  ==========  ===============
M5    126    84.8        114
M4    32     47.1        21
M3    14     55.0        1
M2    2      13.1        0
V5    193
V4    50
V3    3
V2    1
====  =====  ==========  ===============

A trunk pass with M2 to M5 closed by obstructions outside each trunk pin's
reach is the next step. A first trial of it on run 09's global route was
ended by the memory limit while the sign-off command ran beside it.

4 Sign-off
==========

Synthesis to GDS took 1 h 15 min in the stages' own times (synthesis
183 s, floorplan 84 s, placement 465 s, tree 525 s, global route 648 s,
routing 2,358 s, final stage 241 s). The sign-off command gave SIGNOFF
FAIL with 22 checks passed. Its failures (routing, drc, lvs, slack and
clocks) are each a pending row of run 08 under which nothing fails any
more. Hold at FF and slew at SS stay open::

  fail hold/func/FF: -0.00166 ns (at least 0), pt_in[287] to u_passthru.north[287]$_DFF_P_/D; 1 of 24444 endpoints miss
  fail slew/func/SS: 9 pins over; worst wire36613/A 0.1718 ns (at most 0.16), _056008_/B 0.1702 ns (at most 0.16)

The hold miss is a port path. Its capture register is clocked through two
balance buffers at 206.0 ps at FF, 20 ps after the mean arrival that the
port budgets count from. The sign-off figures are given in the following table.

=================================  ==================  ==================
Figure                             Run 08              Run 09
=================================  ==================  ==================
Setup, SS (func)                   -4.7 ps             +2.6 ps
Hold, FF (func and shift)          -1.8 ps             -1.7 ps
Slew over 0.16 ns, SS              9 pins, 275.1 ps    9 pins, 171.8 ps
Slew over 0.16 ns, TT and FF       5 pins              none
Router violations                  3,178 (2 iter.)     0
DRC (judged rules)                 13 of 16 fail       pass
LVS                                136 shorts          pass
Clock slew, TT                     76.5 ps             56.9 ps
Cells, area                        88,555, 12,648 um2  81,503, 11,745 um2
Power, IR drop                     67.3 mW, 0.77%      64.2 mW, 0.69%
Coverage, lines and branches       99.60%, 98.48%      99.45%, 98.25%
Mutants, all and control           27/30, 20/20        27/30, 20/20
=================================  ==================  ==================

The state loop of DR-09 (lane 1's ``q4_accept`` into lane 0) has 6.9 ps of
setup margin at SS on the routed block, read in an OpenROAD session of its
own with the sign-off parasitics at SS and the flow's final constraints.

Of the own checks, the skew, outline (52.96% starting utilization, aspect
1.099), SLVT share (4.1%) and four-state checks pass, and every bad case
fails as it must. The trunk report fails (section 3). The scan-shift
simulation passed its 8 chains and 10,965 flops, but the netlist check
before it failed: it followed each scan enable through at most 64 buffers,
and repair had left chains of more buffers than that on ``scan_en``. With
the walk taken to the end of the chain, every scan flop's enable traces to
``scan_en`` without inversion, so the check now walks until a net repeats.

.. image:: r09_routed.png
   :width: 500

5 Timing ECO (run 09e)
======================

``make eco`` was run on run 09's routed database with the sign-off
parasitics at SS and FF. Before the repair the stage read the sign-off
figures within half a picosecond::

  slow setup WNS (ps)           2.1
  fast hold WNS (ps)           -2.1
  hold endpoints                  1
  slew violations                 9

The first attempt repaired with the flow's margins (slew 35%, hold 15 ps).
It inserted 521 buffers in 414 nets, resized 21 cells and 60 hold buffers,
and took the wires off 1,401 nets. Its router left 6,496 violations after
the first iteration and then stopped with DRT-1231 on ``spare_29_0/D`` and
on a scan enable pin of ``u_apply``, nets that the repair had not touched.
It was stopped. The stage now has margins of its own (slew 5%, setup 2 ps,
hold 3 ps), since it times with sign-off's parasitics. With them the repair
added 2 buffers for slew and 1 hold buffer, on 6 nets::

  [INFO RSZ-0034] Found 2 slew violations.
  [INFO RSZ-0032] Inserted 1 hold buffers.
  [INFO FLW-0995] ECO cells: 3 added, 0 resized or moved, 0 removed

``repair_design`` reads placement estimates on every net, so it found 2 of
the 9 pins that sign-off reads over 160 ps. The router again stopped with
DRT-1231 on ``spare_29_0/D`` after its first iteration and was started
again without that tie net's wire. The first of these attempts was ended by
the memory limit while a trial ran beside it. The second ran 17 router
iterations (92, then 180, 151, 99 and 85 violations) and stopped the stage
with 85 left, so no ECO database was written::

  [ERROR FLW-0989] Detailed routing left 85 violations, see 6_0_eco_drc.rpt

Of the 85, 68 are metal spacing, 14 shorts and 3 cut spacing. They lie
between the ``hclk`` root nets (``hclk``, ``clknet_0_hclk``) and their
neighbours or VSS. The tree builder gives 10 root-level nets a non-default
rule (CTS_NDR_0 and CTS_NDR_1), among them these two. In the route stage's second pass the trunks are held as
special nets, whose rule the router does not apply, and sign-off holds
non-default nets to the LEF's spacing (its routing check notes this), so
the rule was broken unseen in run 09 and the ECO's router cannot mend it
around fixed trunks. The second pass must keep the trunks' rule, or the
trunks must lose it before they are routed, before the ECO can run.

5.1 Second timing ECO (run 09f)
-------------------------------

The ECO of commit 473db90 was run on the same database, its ``eco.tcl``
copied into run 09's clone, with the SS and FF parasitics that the
sign-off command's parasitics check alone wrote on run 09's database (402
s). The stage took the non-default rule off the 10 root nets and resized
the drivers of the pins over 152 ps at SS from the extracted slews before
any other repair::

  Non-default rule taken off 10 nets
  Slew round 1: 11 pins over 95% of the limit, 2 drivers
  Slew round 2: 9 pins over 95% of the limit, 2 drivers
  Slew round 3: 3 pins over 95% of the limit, 1 drivers
    place29931 now BUFx10_ASAP7_75t_L
    place31337 now BUFx4f_ASAP7_75t_L
  [INFO FLW-0986] Slew: 2 drivers resized up

Its timing then read no slew violation and the same setup (+2.1 ps).
``repair_timing`` found no setup miss and inserted 1 hold buffer, so the
ECO made 1 cell and resized 2, and took the wires off 6 nets. The router
read 24 violations after its first iteration and then stopped with
DRT-1231 on ``spare_29_0/D``, as in run 09e, and was started again without
that tie net's wire. The second run went from 40 violations to 13 and held
13 through its 64 iterations, so no ECO database was written. The 13
are 8 shorts, 3 end-of-line keep-outs and 2 cut spacings, every one between
the two nets of the resized BUFx5 (``net29930``, 26 loads, and its input
``net29931``, 16 loads) and 8 signal nets whose wires the router kept. No
violation involves a clock net, so taking the rule off cleared the
violations of run 09e. The stage now removes the wires of the signal nets
named in the violations and routes again after an incremental global
route (Kiewa-MQD timing ECO, section 6); that has not run on run 09.

5.2 Trunk pass with obstructions
--------------------------------

The trunk pass with M2 to M5 closed outside windows round the trunk pins
was run from run 09's global route in a work folder of its own, twice, on
8 threads. Neither converged, and both were stopped in the router's
second iteration:

========================  =========================  ==========================
Trunk pass                After the first iteration  In the second iteration
========================  =========================  ==========================
No obstructions (run 09)  438                        17 at its end
Windows of 0.3 um         497                        256 at 70%
Windows of 1.7 um         445                        287 at 40%
========================  =========================  ==========================

The route stage therefore runs without obstructions (``TRUNK_PIN_WINDOW``
empty).

6 Not run or not checked
========================

The ECOs of section 5 wrote no database and were not signed off. The skew
check's mean insertion delay line was added after run 09's clone was made, so section 1 gives the earliest and latest clock pins from the
skew check and the mean arrival from the sign-off command, which differ in
what they count. The hand-off views of run 09 were built with the view
scripts of the clone. The hold repair was not moved to global routing, and
the trunk pass with obstructions did not run to its end (section 5.2).
