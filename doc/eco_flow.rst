======================
Kiewa-MQD timing ECO
======================

1 Stage
=======

The timing ECO repairs the last setup, hold, slew and capacitance misses of
``kiewa_mqd`` on its routed database. It runs after the final stage of the
flow and writes its results as a separate flow variant (``eco``), so that
the flow's results (variant ``base``) are left as they were. The
target ``eco`` is in ``flow/eco.mk``, which the top-level Makefile includes
after ``flow/flow.mk``. It depends on ``finish`` and is keyed as the flow's
stages are (section 3).

One OpenROAD session, started through the ``run`` target of the flow scripts,
makes the repair in the following order.

1. The parasitics of each corner are read (section 4), then the functional
   constraints with the clock tree marked as built, and the timing before
   the repair is reported.
2. Filler and decap cells are removed, and the non-default rule is taken
   off every net that has one (section 5).
3. With ``ECO_SLEW_VT=1`` (the default), the drivers of pins over the
   slew limit less the margin are swapped to a faster threshold voltage of
   the same cell, which keeps the cell's layout, pins and wires (section 5).
   With ``ECO_SLEW_RESIZE=1`` (the default), the drivers of pins still over that limit
   less the margin are resized up within their family while the timing
   reads the given parasitics (section 5). An incremental global route is
   then opened.
4. With ``ECO_REPAIR_DESIGN=1``, ``repair_design`` mends slew and
   capacitance. ``repair_timing`` then mends setup with moves that change
   cells in place (sizing, threshold-voltage swap, pin swap; section 5),
   and after it hold, at SS and FF together.
5. The cells that the repair left as they were are locked, so that only
   new and changed cells are legalized, and are unlocked afterwards.
6. The wires of the nets whose pins were added, removed, moved or reshaped
   are removed. The incremental global route is closed and the detailed
   router routes those nets. If that run stops with DRT-1231, the nets
   named lose their wires and the incremental run is repeated; if an
   incremental run ends with violations, every signal net loses its wire
   and is routed again on its guides, clock nets keeping theirs
   (section 6).
7. Fill is placed again, supplies are connected and checked, and the result
   is written as ``6_1_fill.odb``.
8. The result is extracted, the constraints are read again and the timing
   after the repair is reported, with a table of both.

The final report and the GDS of the flow are then made for the variant
(``do-6_report`` and ``do-gds``), which gives the same five results as the
final stage of the flow.

2 Inputs and outputs
====================

The stage reads the files below. Paths are relative to the project root.

=====================================  ==================================  ==================================
File                                   Folder                              Use
=====================================  ==================================  ==================================
``6_final.odb``                        ``build/flow/results/asap7/``       Routed database
                                       ``kiewa_mqd/base``
``6_final.sdc``                        The same                            Read first by the loader of the
                                                                           flow scripts
``kiewa_mqd_func.sdc``                 ``constraints``                     Constraints of the repair and of
                                                                           both reports
``SS.spef``, ``FF.spef``               Sign-off's ``parasitics`` folder    Parasitics before the repair,
                                                                           when given
=====================================  ==================================  ==================================

The results are written to ``build/flow/results/asap7/kiewa_mqd/eco`` and
are listed in the following table.

======================  ==========================================================
File                    Content
======================  ==========================================================
``6_1_fill.odb``        Repaired, routed and filled database
``6_1_fill.sdc``        Constraints as read after the repair
``6_final.odb``         Database of the final report
``6_final.gds``         Layout
``6_final.v``           Netlist without physical-only cells
``6_final.spef``        Parasitics of the final report
``6_final.sdc``         Copy of ``6_1_fill.sdc``
``6_final.def``         DEF of the final report
======================  ==========================================================

The session log is ``6_0_eco.log`` in ``build/flow/logs/asap7/kiewa_mqd/eco``,
beside the router's log ``6_0_eco_route.log``. The router's violations
and the congestion of the incremental global route are in
``build/flow/reports/asap7/kiewa_mqd/eco`` (``6_0_eco_drc.rpt``,
``6_0_eco_congestion.rpt``), and the extractions made by the stage are in
the variant's objects folder (``6_0_eco_before.spef``,
``6_0_eco_after.spef``).

``make signoff`` signs off, checks and hands off the ``eco`` variant by
default: it builds the ECO after the final stage, and ``SIGNOFF_VARIANT``
(``eco`` or ``base``) sets the variant that the hand-off views, the layout
checks and the sign-off command read (``-D variant=`` on the command's
line, ``variant`` under ``[vars]`` in the sign-off configuration).

3 Settings
==========

The stage uses the flow's settings (``FLOW_THREADS`` threads, the
``DONT_USE_CELLS`` list and the settings of ``flow/config.mk``). Its own
make variables are given below.

======================  ========  ==============================================================
Variable                Default   Use
======================  ========  ==============================================================
``ECO_SPEF_SLOW``       empty     Sign-off's SS parasitics of the routed database
``ECO_SPEF_FAST``       empty     Sign-off's FF parasitics of the routed database
``ECO_RC``              signoff   Parasitics when no file is given: ``signoff``, the sign-off
                                  command's parasitics check alone on the variant repaired,
                                  or ``own``, the stage's own extraction
``ECO_BASE_VARIANT``    ``base``  Variant whose ``6_final.odb`` is repaired
``ECO_VARIANT``         ``eco``   Variant written
``ECO_ROUTE_ATTEMPTS``  4         Detailed routing runs allowed, counting the first (section 6)
``ECO_SLEW_MARGIN``     5         Slew margin of the threshold-voltage swaps, the driver
                                  resizing and ``repair_design``, in percent
``ECO_SLEW_VT``         1         1 swaps the drivers of slew misses to a faster threshold voltage
                                  from the extracted slews (section 5)
``ECO_SLEW_RESIZE``     1         1 resizes the drivers of slew misses that the swaps left, from
                                  the extracted slews (section 5)
``ECO_REPAIR_DESIGN``   0         1 runs ``repair_design`` on placement estimates (section 5)
``ECO_SETUP_MARGIN``    0         Setup margin of ``repair_timing``, in ps (section 5)
``ECO_HOLD_MARGIN``     3         Hold margin of ``repair_timing``, in ps
``ECO_TIME_LIMIT``      4h        Time limit of each of the two sessions of the flow scripts
======================  ========  ==============================================================

A second round is run on the first round's results with
``ECO_BASE_VARIANT=eco ECO_VARIANT=eco2``. Each variant has its own key, a
hash of the key of the variant repaired (that of the final stage for
``base``), the flow's settings, the stage's variables, the content of
``flow/eco.mk``, ``flow/eco.tcl``, ``flow/supply_check.tcl`` and the
constraints, and the content of the parasitic files given. The stage is run
again when the key has changed or the variant's ``6_final.gds`` is missing.
Each run first deletes the variant's results and its key, and a variant
cannot be written over the one that it repairs.

4 Parasitics
============

Sign-off extracts the final layout with the kit's rules and adds the via
resistance, which the kit's rules do not hold. Its files are written to
``parasitics/SS.spef`` and ``parasitics/FF.spef`` in its output folder (for
``make signoff-run``, ``build/signoff/full``) and are given to the stage as
follows::

    make eco ECO_SPEF_SLOW=build/signoff/full/parasitics/SS.spef \
             ECO_SPEF_FAST=build/signoff/full/parasitics/FF.spef

Both files must be given, or neither. The files must come from a sign-off
run on the database that is repaired. Without them, and with ``ECO_RC`` at
its default ``signoff``, the stage first runs the sign-off command's
parasitics check alone on the variant repaired::

    signoff run signoff/kiewa_mqd.toml --only parasitics -D variant=base \
      -j 4 --out build/signoff/eco_rc

and reads the SS and FF files that it writes. On run 09's database that
check took 402 s. The key then names the sign-off command's version in
place of the files' content, since the files follow from the database
repaired. With ``ECO_RC=own`` the stage extracts the database with the
kit's OpenRCX rules and reads the one file at both corners, since ASAP7
has one set of extraction rules. The log states which
parasitics were used. The hierarchy divider is taken from each file's
header, because sign-off writes ``|`` when cell names hold a slash.

``extract_parasitics`` takes the router's patch shapes out of the wires that
it reads. Each extraction is therefore made in a separate OpenROAD
session, on a database that has already been written. After reading the
parasitics the stage requires that all drivers with loads are annotated,
which rejects files of another netlist.

5 Repair
========

The margins are the stage's own (section 3), since it times with
sign-off's parasitics. With the flow's margins (35% slew, 15 ps hold) the
first ECO on run 09 rebuffered 414 nets and resized 21 cells for 9 pins over
the slew limit and one hold miss, and its router stopped twice with
DRT-1231 on nets the repair had not touched (a spare flop's D pin and a
scan enable pin).
The kit's hold buffers HB1xp67 to HB4xp67 are barred by the platform's
``*xp*`` pattern and are freed for the hold repair alone, as after the
clock tree.

Before the resizer is started, the stage reads the slew of every pin from
the parasitics of section 4 (``report_check_types -max_slew``, the worst
1,000 pins of all corners) and takes each pin over the limit less
``ECO_SLEW_MARGIN``, outside clock nets. With ``ECO_SLEW_VT=1`` the driver
of that pin's net is first swapped to the next faster threshold voltage of
the same cell (RVT to LVT to SLVT) that is not in ``DONT_USE_CELLS``. A
swap is kept only where the worst slew on the net's loads falls. The
threshold voltages of a cell share its layout and pins, so the net keeps
its wires and its parasitics, and a swapped cell is locked with the cells
that did not change (step 5). FLW-0983 gives the number of drivers
swapped. On run 10's routed database, with sign-off's parasitics, the step
swapped both drivers to SLVT (trial 11v): the BUFx3 of the 87 um net read
156.4 ps at its load, within the limit, and the BUFx5 with 26 loads 163.9
ps, so 4 of the 9 pins stayed over 160 ps. The stage then routed its hold
buffer's 2 nets with no violation, and its own extraction read setup
+2.7 ps at SS and hold +6.4 ps at FF.

The driver resizing that follows (``ECO_SLEW_RESIZE=1``) reads the slews
again in the same way and takes each pin still over the limit less
``ECO_SLEW_MARGIN``. The driver of that pin's net is replaced by the
smallest larger cell of its family: the same name up to the drive
strength, the same threshold voltage, and not in ``DONT_USE_CELLS``. This
is repeated up to three times. A resized cell stays on its nets, whose
parasitics stay valid apart from the new pin capacitance. Pins on clock
nets and ports are reported and left alone, since the tree and the port
budgets are not the ECO's. This step exists because ``repair_design``
reads placement estimates here: on run 09's database it saw 2 of the 9
pins over 160 ps at SS, which lay on two nets, a BUFx5 driving 26 loads
over 30 x 22 um and a BUFx3 driving a net 87 um long. On that database, in
a session that read sign-off's SS parasitics, the step resized the BUFx5
to BUFx10 and the BUFx3 to BUFx4f in three rounds, and the worst slew at SS
fell from 171.8 ps to 151.6 ps. FLW-0986 gives the number of drivers
resized. The step is on by default from run 13. On run 09 (run 09f) and run 10 the
router could not route the two nets of the resized BUFx5 (43 pins): it
left 13 violations between them and 8 other signal nets, at the same
places after all 10 nets lost their wires and were routed again, which
points at the access points of neighbouring pins rather than at
congestion. Threshold-voltage swaps, which keep every wire, were read in a
timing session on run 09's database with sign-off's SS parasitics: the
BUFx5 and its driver in SLVT left 4 pins over the limit (worst 163.8 ps),
and the large load of the net in RVT as well left 3 (162.5 ps) and made
setup fail by 7.7 ps. On run 12, after the second slew repair of the
global route stage, the misses before the ECO were 2 pins on the nets of
two BUFx3 drivers (no BUFx5 net among them), and the swap to SLVT left one
at 163.3 ps, which only a larger driver lowers further. On run 13 the
resizing after the swap took the two drivers (at x = 103 um, y = 219 um)
to BUFx6f and BUFx4 in SLVT, and no pin was left over the limit on
sign-off's parasitics. Its router did not finish (section 6), but its
violations lay between (155, 123) and (196, 149) um, round spare groups
29 and 35, and the ECO without the resizing met the same violations
there (record: run 13, timing ECO routing).

``repair_design`` is off by default. On run 10 it inserted 2
buffers, one on each of the two nets over the limit (the BUFx5's output
net and the 87 um net of the BUFx3), and the router ended with 19
violations, every one on those nets or the buffers' new nets. With both
slew repairs off, the stage mends hold and setup alone, and the slew
misses stay with sign-off.

The route stage routes the neighbours of the trunk nets at the LEF's
spacing, since its second pass holds the trunks as special wires
(Kiewa-MQD layout checks, section 5.4), so the tree builder's non-default
rule (double spacing on the root nets) is kept among the trunks alone. The
route stage takes that rule off when it joins its two passes. The stage
takes it off every net that still has it, as on databases routed before
that change: on run 09 the ECO's router reported the neighbours of the
hclk and clk_core root nets as 85 spacing violations that it could not
clear (run 09e).

The parasitics read in section 4 stay on the nets that the repair does not
change. Changed nets are estimated, by ``repair_design`` from placement and
by ``repair_timing`` from the incremental global route. ``repair_design``
cannot use the global route on a routed database, because it stops on
some nets with RSZ-0074 (a route that does not reach every pin).
``repair_timing`` sets its parasitics source to detailed routing itself
whenever the design is routed (the body of its Tcl command, read in the
installed OpenROAD), so its rebuffering builds trees from the global
routes too: on run 12 the setup repair stopped with RSZ-0074 on the 2-load
net ``_011106_``, whose loaded route reached 1 load. The stage's setup
repair therefore runs with ``-skip_buffering -skip_buffer_removal
-skip_gate_cloning``: it sizes, swaps threshold voltages and swaps pins,
and adds or removes no cell. Its margin is 0 ps, so that it acts only on endpoints that fail
on the parasitics given. On run 13's database, at +0.6 ps on sign-off's SS
parasitics, a margin of 2 ps had it swap two OA21x2 cells (``_058178_`` at
(168.6, 124.5) um and ``_098826_`` at (156.8, 134.7) um) to SLVT. Their
pin shapes are the same in every flavour, and an OpenROAD session that
swapped the same cell with ``swapMaster`` kept its nets' wires, but after
the repair the 8 nets of those two cells had none: among them
``net30278`` (14 pins) and ``net30275`` (13 pins), the nets with most of
the router's 37 violations, each of which names one of them (record:
run 14). The step that removed the
wires was not found. The stage now compares each net's wire before and
after the repair and names every net with unchanged pins that lost its
wire (FLW-0979); such nets are routed with the changed ones. The hold repair keeps its buffers, which
run 10's ECO inserted without this stop. The
global-route estimate holds more wire capacitance than extraction, which
makes setup repair cautious and hold repair optimistic. The hold margin is
meant to cover the difference, and the timing after the repair is measured
on a fresh extraction.

Cells with the status PLACED that the repair did not change are set to
LOCKED for the detailed placement and back to PLACED after it. A cell
whose master changed between threshold voltages keeps its pin shapes, so
its nets keep their wires. The detailed router can still move the wires of
nets near the new cells, clock trunks included, and neither the wire type
FIXED nor ``dont_touch`` prevents it (help topic ``closing`` of the
sign-off command, ECOs).

6 Failures
==========

A failure stops the session with a non-zero status, so ``make eco``
fails and no key is written. The variant then holds no final results. The
conditions are listed in the following table.

============  ==============================================================
Message       Condition
============  ==============================================================
FLW-0990      Database, SDC, rules or a given parasitic file missing, or
              parasitics given for one corner only
FLW-0991      Extraction wrote no parasitics
FLW-0992      Annotation report unreadable, or naming an unknown driver
FLW-0993      Driver with loads and without parasitics, or partial
              parasitics
FLW-0994      No constrained path at a corner, or a figure unreadable
DRT message   Detailed routing stopped for any reason other than DRT-1231,
              or stopped on the last attempt
FLW-0997      DRT-1231 on a pin that is on no net
FLW-0999      Nets left unrouted
FLW-0989      Router violations after routing
FLW-0987      Slew report unreadable, naming an unknown pin, or a cell
              without a LEF view
FLW-0984      Router violation naming a net that is not in the database
Tool message  Any other command error, for example DPL-0036 when a new cell
              finds no site
Status 124    Session over ``ECO_TIME_LIMIT``
============  ==============================================================

When the router leaves violations, the database is written as
``6_1_fill-failed.odb`` for inspection. The first routing run is
incremental: only the nets whose pins changed have lost their wires. When
it stops with DRT-1231 (a pin without an access point), the wires of the
nets named are removed as well (FLW-0998) and the incremental run is
repeated. When an incremental run ends with violations, the wire of every
signal net is removed and all signal nets are routed again on the guides
that the global route left in the database, as the route stage's second
pass routes them (FLW-0982 gives the number of wires removed and kept).
Clock, supply and special nets keep their wires, since the trunks are
routed apart (Kiewa-MQD layout checks, section 5.4). The help topic
``closing`` of the sign-off command reports both steps on another ASAP7
block: the wires of the nets named in DRT-1231 removed, which routed
there, and every wire removed with the guides kept, which routed in 20
minutes with slack within 7 ps.

On runs 13, 14 and 15 the router met DRT-1231 on ``spare_29_0/D`` and
``spare_35_0/D`` in its second iteration, on nets that the ECO had not
touched, also on run 15, where the repair changed no cell within 50 um of
them. The groups lie near (167, 110) and (167, 132) um. On run 13, with
the two 28-pin tie nets ``spare_29_low`` and ``spare_35_low`` routed
again, the router held 37 violations (15 shorts, 12 end-of-line
keep-outs) among 22 signal nets round those groups through the last 40
iterations of its second run (record: run 13, timing ECO routing). Run 14,
which removed every signal wire after the same DRT-1231 and routed all
signal nets again in the same session, ended with the same 37 markers at
the same places after 64 iterations. A probe of the ECO found that the
setup repair had left the 8 nets of two threshold-voltage-swapped cells
without wires. Every one of the 37 markers names one of 5 of those nets,
and the router had to route them again in a packed area (section 5). Why
the full reroute met the same markers at the same places is not known.

The cause of the DRT-1231 on the spare flops was read from run 20's
databases with ``pin_access`` sessions and no detailed route. Both flops
are ``SDFHx1_ASAP7_75t_L`` in orientation MX at x = 166.050 um, in one pin
access class of 2,812 instances. The route stage's second pass builds its
session from the trunk pass's DEF, and there the class gets four M2 access
points on D, at 315, 351, 387 and 423 nm from the cell origin. Every
session built from a database, the ECO's included, gets only the first
three. The second pass ended the tie nets' M2 stubs on the fourth point
(x = 166.473 um). In the router's second iteration a worker boundary falls
at x = 166.440 um, between that stub end and the three points that the
ECO knows, so the worker holding the stub finds no access point of the
pin and stops. The fourth point comes from the DEF writer, which lists
the components by name. The router takes the first instance of each pin
access class as its representative, and in the DEF-built session that is
``spare_0_0``, where the point is accepted, while in a database-built
session it is ``u_ahb_cdc.aborted$_SDFFE_PP0P_``, where it is rejected.
Since run 21 the trunk pass and its reroute passes write the DEF with the
components in the block's order. In a session set up as the second pass's,
that DEF gave the database-built session's access points, with the one
extra point gone (record: run 21, section 5). On run 22, the first route
made with it, the ECO's router ran once to 0 violations without DRT-1231,
in 1,075 s against about 1,730 s on run 21. The FLW-0998 step stays for
any other pin that meets the error. Four scan inputs of ``u_apply`` have stub ends on
a boundary of the third iteration's grid, which the ECO's router has not
reached so far.

Should the full run also end with violations, every signal net named in
its marker report loses its wire, an incremental global route gives those
nets new guides, and the routing is run again (FLW-0985). The stage makes
at most ``ECO_ROUTE_ATTEMPTS`` routing runs in all. When the violations
name only nets that keep their wires, the stage stops retrying. On run 09
the two nets of the BUFx5 resized for slew (43 pins) ended with 13 shorts
and spacing violations against 8 other signal nets after 64 iterations,
which the router did not clear while it kept those nets' wires (record:
run 09, section 5). Setup or hold endpoints that still fail after the repair do not
stop the stage. They are counted in FLW-0988 and judged by sign-off.

7 Limits
========

- Only the functional mode is timed, with ``scan_en`` left free as in the
  flow, so that shift paths get hold repair. Mode ``shift`` and the hand-off
  constraints are not timed by the stage.
- The timing after the repair comes from the stage's extraction, which
  has no via resistance, so it can read better than sign-off does.
- The repair changes no clock net, although the router can move their
  wires. Antennas are not checked, since the kit's LEF has no antenna
  rules.
- New cells can only go where fill was. When no free site lies within the
  legalizer's reach, the stage stops (DPL-0036).
- Only the annotation of loaded nets is checked in the parasitic files
  given. A file from an older routing of the same netlist is not detected.
- ``repair_design`` reads placement estimates on every net, so it does not
  see a slew miss that only the extracted wire shows. On run 09 it found 2
  of the 9 pins that sign-off read over 160 ps at SS. The driver resizing
  of section 5 reads the extracted slew, but it only resizes drivers; a
  pin that the largest cell of its family cannot bring under the limit is
  left to ``repair_design`` and to sign-off.
- The driver resizing reads the worst 1,000 pins of the slew report. With
  more pins over the limit less the margin, the rest waits for the next
  round.

8 Metal-only changes
====================

The stage of section 1 adds and moves cells, so it changes the base layers.
A change after tape-out that must keep them is made on the spare cells
(Kiewa-MQD floorplan, power grid and clocks, section 10), which are rewired
on the metal and via layers alone. The project has no script for it yet. A
round on the routed database takes the steps below.

1. The spares nearest the change are taken from the placement stage's
   ``3_3_spare_cells.rpt`` or found with ``get_cells spare_*``.
2. The dont_touch mark is cleared on each spare used and on the tie nets
   that it leaves. Until then odb refuses to remove the cell (ODB-0362) or
   to disconnect a pin from its tie net (ODB-0372).
3. The spare's inputs leave the tie nets for the nets of the change, and
   its output drives the new net. A spare flop takes its clock from the
   leaf net of the registers beside it and its SE from ``scan_en``. It
   stays off the chains and keeps its name, so the scan checks still pass
   it by.
4. No cell is placed or moved, so detailed placement is not run. The wires
   of every net whose pins changed are removed (``odb::dbWire_destroy``),
   and those nets are routed by an incremental global route and the
   detailed router.
5. Sign-off is run with ``[frozen]`` holding ``base_layers`` against the
   tape-out database, which fails on any cell that was added, moved or
   resized.

A tie cell whose last load is taken stays in place with its output
unconnected.
