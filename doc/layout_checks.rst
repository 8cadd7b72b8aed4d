==========================
Kiewa-MQD layout checks
==========================

1 Checks
========

Four targets of Kiewa-MQD mass-quote delta decoder are measured on the
layout by the project's own scripts, because the sign-off command does not
measure them: the ``clk_core`` skew, the outline and starting utilization,
the share of SLVT cells and the layers of the clock trunks. Each script runs in
OpenROAD on one database, prints its figure and exits with status 0 when the
target is met, 1 when it is missed and 2 when an input cannot be read (a
missing file, database section or report line, or a value that cannot be
parsed). The checks are listed in the following table.

=================  ================================  ====================  ======================
Make target        Target                            Database              Script
=================  ================================  ====================  ======================
``check-skew``     ``clk_core`` skew at most 80 ps   ``6_final.odb``       ``check_skew.tcl``
                   at SS and at FF
``check-outline``  Starting utilization 53%          ``2_floorplan.odb``   ``check_outline.tcl``
                   (52.5% to 53.5%), aspect at
                   most 1.3
``check-slvt``     SLVT cells at most 35%            ``6_final.odb``       ``check_slvt.tcl``
``trunk-report``   Trunk wiring on M6 and M7         ``6_final.odb``       ``trunk_report.tcl``
                   outside pin access
=================  ================================  ====================  ======================

The targets are in ``scripts/checks.mk``, and ``make layout-checks`` runs
all four. Every database is named by a make variable, so a check can be
pointed at another run. The variables are given below.

====================  =========================================  ==================================
Variable              Default                                    Use
====================  =========================================  ==================================
``SKEW_DB``           ``$(FLOW_RESULTS)/6_final.odb``            Routed database
``SKEW_SPEF``         ``$(SKEW_DB)`` with ``.spef``              Parasitics, read when present
``SKEW_SDC``          ``constraints/kiewa_mqd_func.sdc``         Constraints
``OUTLINE_DB``        ``$(FLOW_RESULTS)/2_floorplan.odb``        Floorplan before placement
``OUTLINE_NETLIST``   ``$(FLOW_RESULTS)/1_synth.odb``            Synthesized netlist
``SLVT_DB``           ``$(FLOW_RESULTS)/6_final.odb``            Final database
``TRUNK_DB``          ``$(FLOW_RESULTS)/6_final.odb``            Routed database
``TRUNK_REPORT``      ``build/checks/kiewa_mqd_trunk.rpt``       Trunk report, a hand-off view
``CHECK_THREADS``     2                                          OpenROAD threads
``CHECK_TIME_LIMIT``  30m                                        Time limit of each session
====================  =========================================  ==================================

Logs are written to ``build/checks``.

2 Clock skew
============

Each corner is timed in its own OpenROAD session with its own Liberty. The
standard-cell files are expanded from the kit's templates
``WC_NLDM_LIB_FILES_T`` (SS) and ``BC_NLDM_LIB_FILES_T`` (FF) in
``platforms/asap7/config.mk`` for the L, R and SL threshold voltages. The
three SRAM views are added at both corners, since they are typical only.
The parasitics are read from the SPEF beside the database (``6_final.spef``)
when that file exists and are otherwise estimated from placement, and the
output states which was used.
The constraints are the functional SDC, read with ``::clock_tree_built`` set
and ``KIEWA_ROOT`` pointing at the checkout, followed by
``set_propagated_clock [all_clocks]``.

The skew is the latest minus the earliest rising clock arrival, under the
late analysis, over every clock pin of an edge-triggered register on
``clk_core`` and every SRAM ``clk`` pin on ``clk_core``. The arrivals carry
the late derates of the grade, so the figure is about 9% above an underated
spread. The script also prints the setup and hold skew of OpenSTA's
``report_clock_skew``, which is taken over timed paths and includes the
clock uncertainty, for comparison only. One line is printed a corner, as
in this line from run 07::

  clk_core skew SS 66.5 ps (limit 80.0)

3 Outline and starting utilization
==================================

The starting utilization is the utilization at which the flow sizes the
core (``CORE_UTILIZATION``), as defined in Kiewa-MQD mass-quote delta
decoder, section 13, and in Kiewa-MQD floorplan, power grid and clocks,
section 1:

  U = (A_cells + A_SRAM) / A_core

where A_cells is the sum of the LEF outline areas of the standard cells of
the synthesized netlist, A_SRAM is the outline area of the 13 SRAMs and
A_core is the core area of the floorplan database (the bounding box of its
rows). The target is met for U from 52.5% to 53.5%. The cells are taken
from the synthesis database because the floorplan database already holds
the scan flops, which are larger than the flops they replace, and the tap
cells. For information the script also prints, from the floorplan database,
the cells and SRAMs over the core and the cells alone over the core outside
the SRAMs. The SRAM area of the floorplan must equal that of the netlist.

The outline aspect is the larger side of the die over the smaller, at most
1.3. The die width and height are printed in um.

4 SLVT share
============

The SLVT share is the number of standard-cell instances whose master ends
in ``_SL`` over the number of all standard-cell instances of the final
database. Physical-only cells, that is masters without a signal pin (taps,
fillers, decaps and end caps), are left out, and so are the SRAMs. Tie cells
are counted. A master whose name gives no ASAP7 threshold voltage stops the
check. The share by area is printed for information.

5 Clock trunk report
====================

5.1 Trunk nets
--------------

The trees of ``clk_core`` and ``hclk`` are followed from their ports through
the inputs of buffers (``BUF``, ``HB``) and inverters (``INV``) and the
``CLK`` inputs of clock gates (``ICG``). A tree net is a trunk net when at
least one of its loads is such a pin and none is a register, an SRAM clock
pin or any other cell. The other tree nets are leaf nets, which may use any
layer and are not listed.

5.2 Rule
--------

The wiring of each trunk net is decoded from its routed wire segment by
segment. Wire on M6 and M7 and V6 vias are allowed anywhere. Pin access is
wire on M1 to M5, and vias with cuts V1 to V5, lying entirely within one pin
of the net (an instance pin or a port) widened by 2 um on every side. Every
other segment is an exception: wire on M1 to M5 or a via in V1 to V5 further
from the pins, and any wire on M8 or M9 or via in V7 or V8. A trunk net
without routing counts as an exception. A patch that detailed routing adds
is judged at the point it hangs from and adds no length, because the Tcl
binding of the wire decoder cannot return its offsets. Patches are counted
by layer apart from the wire.

5.3 Report
----------

The report lists every trunk net with its clock, its wire length in um on
each layer, its vias on each cut layer and its exceptions, followed by the
totals and every exception with its position. It is printed and written to
``TRUNK_REPORT``, which the hand-off views include. The check fails when
there is any exception or when no trunk net is found.

5.4 Routing of the trunks
-------------------------

The global router gives every trunk net the layers M6 and M7
(``MIN_CLK_ROUTING_LAYER``), but the detailed router takes no layer range
for a single net and leaves the guides where a repair calls for it. Routed
in one pass with the other nets, the trunks of run 08 left M6 and M7 in
1,806 places. The route stage therefore routes the trunk nets first in a
pass of their own, runs the trunk report on that result, and routes every
other net in a second pass around the trunks, which are held fixed. The
steps are made by the ORFS target ``do-5_2_route_trunk`` in
``flow/trunk_route.mk``, which ``make route`` runs in place of the stock
``do-5_2_route`` before the stock fill and copy steps. They are listed in
the following table, with their logs in the flow's log folder.

==================  ============================  ===========================  ===================================
Step                Script                        Log                          Result
==================  ============================  ===========================  ===================================
Trunk pass          ``trunk_route_pass1.tcl``     ``5_2_route_trunk``          ``5_2_route_trunk.odb``, ``.def``,
                                                                               ``.guide`` and ``.nets``
Reroute passes      ``trunk_route_reroute.tcl``   ``5_2_route_trunk_reroute``  ``5_2_route_trunk.odb``, ``.def``
                                                  and the pass number          and ``.strays``
Trunk report        ``scripts/trunk_report.tcl``  ``5_2_route_trunk_report``   ``5_2_route_trunk.rpt`` in the
                                                                               flow's reports
Second pass         ``trunk_route_pass2.tcl``     ``5_2_route_rest``           ``5_2_route_rest.def``
Join                ``trunk_route_join.tcl``      ``5_2_route``                ``5_2_route.odb``
==================  ============================  ===========================  ===================================

The trunk pass reads ``5_1_grt.odb`` and finds the trunk nets of the ports
named in ``TRUNK_CLOCKS`` (``clk_core`` and ``hclk``) by the rule of
section 5.1. Every other signal net is made a special net for the pass and
loses its guides, because the detailed router routes no special net and
stops on the guides of one (DRT-0218). The guides of all nets are saved
first in ``5_2_route_trunk.guide``.

The guides alone do not hold the router to M6 and M7. On run 08's global
route the trunk pass left 2,620 exceptions on 242 trunk nets when it had no
other limit. Nor can the router be given M6 as its lowest layer, since it
then makes no vias below V6 and cannot reach the pins. Most exceptions of
runs 09 to 17 are steps of an M6 trunk from one track to the next at the
via stacks of the power grid. Each stack lands on M6 with a shape of
0.054 by 0.054 um, wider than 0.033 um, so the LEF's spacing table asks
0.072 um round it, and an M6 wire on a track whose centre lies within
0.115 um of a rail (rails every 0.27 um, M6 tracks every 0.064 um) meets
the stacks of one supply. Of the 3,585 M6 tracks of the block, 532 (one
in seven) pass the stacks of both supplies. The router makes the step
with a V5 via down, an M5 jog and a V5 via up, or with a short M4 wire
between two V4 vias, and these are the exceptions.

With ``TRUNK_PIN_WINDOW`` set (in um), the layers of
``TRUNK_CLOSED_LAYERS`` are covered with obstructions for this pass
everywhere except in a window round each pin of a trunk net: the pin
widened by ``TRUNK_PIN_WINDOW`` and rounded out to a grid of 0.27 um. Each
row of grid cells outside the windows becomes one obstruction for each run
of closed cells, and runs that repeat in the rows above are merged. The
settings are 0.3 um and M5. Every path from an M6 trunk down to a pin
passes M5, so with M5 closed the wiring below M6 stays within reach of a
pin, the steps are left to M7, and M2 to M4 stay open for pin access. The
windows of all trunks are open to every trunk, and the trunk nets include
the balance chains, whose buffers stand all over the block, so a trunk can
still step down in the window of another trunk's pin. After the first
route, up to ``TRUNK_REROUTE_PASSES`` passes (4) each read
``5_2_route_trunk.odb`` in a session of their own, find the trunks with
wiring below M6 beyond 2 um of their own pins by the rule of section 5.2
(without the router's patches), take their wires off and route them
again, and write the database, its DEF and the number of such trunks left
(``5_2_route_trunk.strays``). The loop ends when that number is 0. Each
pass has a session of its own because the router keeps the obstructions of
its first call in a session (run 19). In a reroute pass the layers
of ``TRUNK_REROUTE_LAYERS`` (M2 to M5) are open only round the pins of
those trunks (``TRUNK_PIN_WINDOW``) and round the wiring on each layer, and
the vias landing on it, that the other trunks keep, each widened by 0.1 um
and rounded out to the grid, each over the whole die. From the second pass
on, each stray trunk is also closed in round its stray wiring: M2 to M5
within 0.5 um of each stray shape, on a grid of 9 nm, open only in the
stray trunks' own pin windows and round the other trunks' wiring widened
by 0.02 um. The margin of 0.1 um and the 0.27 um grid of the die-wide
openings leave the tracks beside another trunk's kept wire open, and in
run 23 ``clknet_leaf_480_clk_core`` took such a track on M3 between two
clock gate pins 2.2 um apart in passes 2 and 3. Routing the trunks whose
kept wiring lay within 0.37 um of the stray shape again with it (passes 2
to 4 of run 23) gave the same wire, since their own pin windows then
opened the track. On a copy of run 23's trunk database, a pass with the
closure left no stray trunk and 2 router violations, both M2 spacing
between a kept trunk wire and the closure's obstructions, which are
removed before the second pass (Kiewa-MQD run log, run 23). Up to run 20, M2 to
M4 were closed so only within 2 um of the guides of the trunks routed
again, and the router ripped up trunks that the pass had not named and
routed them again on M2 and M4 outside those regions (run 20). A pass ends the loop
early when no such trunk is left. The guides of the nets routed again
are lifted: a guide box of one global-route cell that holds a pin of the
net becomes a stack from M1 to M7, and every other box one box on M6 and
one on M7. Without the lift, a trunk that drives the clock pin of a clock
gate (``clknet_6_26_0_clk_core``), to which global routing gives the
signal layers and guides on M2 to M4, runs on M3 and M4 between its pins.
A trunk that the router rips up in a reroute pass finds every layer below
M6 closed but round its own former wiring, and the pass's violations and
the count of stray trunks then show it. Each pass names in its log the
trunks that it routes again and those left with stray wiring. The obstructions are
removed before the results are written. The settings live in
``flow/trunk_route.mk``, an input of the route stage alone, so that a
change to them starts the flow again at detailed routing.

The router runs without its own pin access (``-no_pin_access``) on the
access points that global routing stored, since its pin access crashed
while writing the access points of the pins of special nets. Antenna repair
follows as in the stock stage, with the other nets made ordinary for the
check and special again for each route. The pass routes to the router's own
end whatever ``FLOW_ROUTE_ITERATIONS`` says, and it prints the number of
router violations left on the trunks, which the second pass cannot repair.
The trunk report then runs on ``5_2_route_trunk.odb``. The stage stops when
the report cannot run (status 2) and goes on after exceptions (status 1),
which ``make trunk-report`` then judges on the routed block.

Runs 09 to 17 used the trunk pass without obstructions. Its trunk pass
left 444 exceptions on 60 of 1,521 trunk nets, and the routed block had the
same 444 (Kiewa-MQD run log, run 09). After run 09, trials with M2 to M5
closed outside windows of 0.3 and 1.7 um were stopped part-way through the
router's second iteration at 256 and 287 violations, which were read
against the 17 at the end of that iteration without obstructions. The pass
without obstructions had 280 violations at the same point of that
iteration (run 17's log), so the trials gave no sign of failing to
converge. Run 19 took the trunk pass up again from run 13's global route,
with M5 alone closed, and each setting below routed to the router's own
end with no violation left (Kiewa-MQD run log, run 19).

====================================  ==========  ===============================
Trunk pass                            Exceptions  Left
====================================  ==========  ===============================
No obstructions (runs 09 to 17)       444         M5 jogs and M4 steps at the
                                                  grid's stacks, M3 pin access
M5 closed, windows of 1.7 um          335         Steps in other trunks' windows
M5 closed, windows of 0.3 um, two     118         Steps in the windows of other
reroute passes opening M5 round all               trunks' lower wiring, trunks on
lower wiring of the other trunks                  M3 and M4 (low guides)
M5 closed, windows of 0.3 um, three   11          M2 and M3 wires of 2.05 to
reroute passes with lifted guides                 2.77 um between two pins of a
and M5 open round the other trunks'               net, one M3 wire of 14.4 um
M5 wiring alone
Settings above, M2 to M5 closed in    11          The same 11: the router kept
the reroute passes                                the first route's obstructions
One reroute pass of the above in a    26          Four other trunks that the
session of its own                                router ripped up, on M2 to M4
A second such pass                    0           None
Route stage of run 20: three passes,  5           The hclk root's M4 wire of
each in its own session, M2 to M4                 7.7 um, an M2 wire of 2.5 um
closed round guides of named trunks               between two pins of a leaf
                                                  trunk: trunks ripped up
                                                  outside those regions
20a: a fourth pass, every layer       0           None
closed over the die
20b: the trunk steps with every       0           None, after one reroute pass
layer closed over the die, from
run 20's global route
Route stage of run 21, the steps of   0           None, after one reroute pass,
20b                                               and none on the routed block
====================================  ==========  ===============================

Trials 19e, 19f and 20a ran as drafts in a scratch folder, 20b as the
route stage's trunk steps at the commit that closes every layer over the
die, each on the trunk pass's database alone (Kiewa-MQD run log, runs 19
and 20). Run 20, the full flow with three passes and M2 to M4 closed only
round the guides, gave SIGNOFF PASS with 5 exceptions on the routed block.
Run 21, ``make signoff`` with every layer closed over the die, gave SIGNOFF
PASS, and its trunk report found no exception on the flow's routed block
or on the timing ECO's (Kiewa-MQD run log, run 21).

The trunk pass can repair none of its violations later, since the second
pass holds the trunks, so a trunk pass that does not reach zero would leave
router violations in the routed block.

The second pass is a scratch session that reads the LEFs, the trunk pass's
DEF and the saved guides. Each trunk net is held: its wiring is copied into
special wires of the same shapes, its wire and guides are removed and it
becomes a special net, which the router treats as fixed. The boxes have the
shape type ``STRIPE``, because the router extends the ends of a box of the
default type by half its width. The router's patches are taken from the
DEF, since the Tcl binding of the wire decoder cannot return their offsets,
and their number is checked against the wire. A box odd in both sides,
which the router cannot read as a centre line (DRT-0102), grows by one
database unit. The wiring is copied in a session read from a DEF because
the same change in a session read from the ``.odb`` crashed the router.
The trunk pass and its reroute passes write that DEF with the components
in the block's order, not the writer's order by name, so that the router's
pin access classes get the same representative instances, and the same
access points, as in the later sessions read from a database (Kiewa-MQD
timing ECO, section 6).
Every other net is then routed with the options of the stock stage,
``FLOW_ROUTE_ITERATIONS`` and antenna repair included. Before the DEF is
written, the trunk nets become ordinary nets without wiring.

The join reads ``5_2_route_trunk.odb``, which keeps the trunk wiring and
every object that a DEF does not carry. From the second pass's DEF it takes
the wiring of every net but the trunks, with the vias and cells that the
second pass added and the new places of cells that it moved, and reads the
wiring onto the existing nets in floorplan mode, because an incremental DEF
read skips nets. It ends as the stock stage does, with the antenna report,
a stop on any unrouted net and ``5_2_route.odb``, so that the later stages
and the sign-off command see ordinary routed nets. Before the result is
written, the join takes the tree builder's non-default rule (double
spacing) off every net that has it. The trunks keep that spacing among
themselves, since the trunk pass routed them with it, but the second pass
routed their neighbours at the LEF's spacing. A rule left on the database
would state a spacing that the wiring does not keep, and a later router
reports every such neighbour as a violation: the timing ECO on run 09 met
85 of them and could not clear them (Kiewa-MQD timing ECO, section 5).

The first route's windows are shared by all trunk nets, so a trunk can
drop below M6 inside the window of a pin of another trunk net; the reroute
passes exist for that, and what they leave the trunk report counts. A
violation that the trunk pass leaves
between a trunk and a pin or the supply grid cannot be repaired by the
second pass, because the trunk is held. Such violations are listed in the
trunk pass's own marker report, ``5_2_route_trunk_drc.rpt``. The timing ECO
(``make eco``) routes its changes in one pass and can move the trunks
again, which the trunk report shows when ``TRUNK_DB`` names the ECO's final
database.

6 Bad inputs
============

Each check is run on a bad input under ``tests/cases`` by a target that
requires it to fail with status 1 and a ``FAIL`` line. A case that cannot be
read does not count as a failure of the check. The cases are hand-written
DEFs, read with the kit's LEFs at run time, and are listed in the following
table. ``make layout-checks-bad`` runs all four.

======================  ======================  ==================================================
Make target             Case                    Contents
======================  ======================  ==================================================
``check-skew-bad``      ``check_skew_bad``      Two flops, one clocked through twelve buffers in
                                                series, at SS and at FF
``check-outline-bad``   ``check_outline_bad``   The SRAMs in a core of the right area with a die
                                                aspect of 1.49, against the real netlist
``check-slvt-bad``      ``check_slvt_bad``      Three SLVT cells of four, with two taps and a
                                                filler that are left out
``trunk-report-bad``    ``trunk_report_bad``    One trunk branch dropped to M3 20 um from any pin
                                                (one wire and three via exceptions)
======================  ======================  ==================================================

``trunk-report-bad`` also runs the report on ``trunk_report_good``, the same
DEF with that branch on M7, which must pass. ``check-outline-bad`` needs the
synthesized netlist of the flow.

7 Scan enable timing
====================

In mode ``shift`` the constraints leave ``scan_en`` free with a budget of
3,000 ps from the mean arrival of each clock (Kiewa-MQD integration notes,
section 7). ``make check-scan-enable`` times it with ``check_scan_enable.tcl``
in one OpenROAD session a corner, at SS and at FF, on the routed database
and its parasitics, with the shift constraints and the grade. It reports
the count of SE pins (scan flops and clock gates), the count with a setup
and a hold check from ``scan_en`` against the clock at their own clock pin,
the worst setup and hold slack of each clock with its pin, and the worst
slew at an SE pin. It fails when an SE pin has no such check, when a slack
is negative, when a slew exceeds 160 ps, or when an input cannot be read.
The spare cells, whose SE pins are tied, are left out by name. The report
is written to ``build/checks/kiewa_mqd_scan_enable_SS.rpt`` and ``_FF.rpt``.

The variables are ``SCAN_ENABLE_DB`` (the final database), ``SCAN_ENABLE_SPEF``
(its parasitics; empty for placement estimates with ideal clocks) and
``SCAN_ENABLE_SDC`` (the shift constraints). ``make check-scan-enable-bad``
runs it with ``tests/cases/check_scan_enable_bad/shift_held.sdc``, the shift
constraints with ``scan_en`` held at 1, which must fail on the pins, setup
and hold items. CI runs both on the placed database
(``check-scan-enable-placed``), and ``make own-checks`` on the final one.
