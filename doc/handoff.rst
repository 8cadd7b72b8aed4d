===========================
Kiewa-MQD hand-off views
===========================

1 Views
=======

``kiewa_mqd`` is handed to chip integration as one hard macro. Its views are
written by ``make views`` from the results of the final stage of the flow
(``6_final.odb``, ``6_final.gds``, ``6_final.spef``, ``6_final.v`` and
``6_final.sdc``) into ``build/views``. Every view comes from the same routed
database, and every view that can be checked against that database is
checked by the step that writes it. The views are listed in the following
table.

===============================  ==============  ==================  ==========================================
File                             Format          Corner or mode      Made from
===============================  ==============  ==================  ==========================================
``kiewa_mqd.gds``                GDSII           All                 Copy of ``6_final.gds``
``kiewa_mqd.lef``                LEF abstract    All                 ``flow/views_lef.tcl`` on ``6_final.odb``
``kiewa_mqd_ss.lib``             Liberty (NLDM)  SS, 0.63 V, 100 C   ``flow/views_liberty.tcl``, mode ``func``,
                                                                     latest clock to output
``kiewa_mqd_ss_early.lib``       Liberty (NLDM)  SS                  As above, earliest clock to output
``kiewa_mqd_tt.lib``,            Liberty (NLDM)  TT, 0.70 V, 25 C    As SS
``kiewa_mqd_tt_early.lib``
``kiewa_mqd_ff.lib``,            Liberty (NLDM)  FF, 0.77 V, 0 C     As SS
``kiewa_mqd_ff_early.lib``
``kiewa_mqd_shift_ss.lib``,      Liberty (NLDM)  SS, TT, FF          As the three corners above, mode
``kiewa_mqd_shift_tt.lib``,                                          ``shift``, with ``scan_en`` arcs
``kiewa_mqd_shift_ff.lib``,                                          (section 4.2)
each with its ``_early.lib``
``kiewa_mqd.v``                  Verilog         All                 ``write_verilog`` on ``6_final.odb``,
                                                                     without physical-only cells
``kiewa_mqd_phys.v``             Verilog         All                 ``write_verilog -include_pwr_gnd`` on
                                                                     ``6_final.odb``, every cell
``kiewa_mqd_all_corners.spef``   SPEF            All                 Copy of ``6_final.spef``
``kiewa_mqd_func.sdc``           SDC             ``func``            ``flow/views_sdc.tcl`` after
                                                                     ``constraints/kiewa_mqd_func.sdc``
``kiewa_mqd_shift.sdc``          SDC             ``shift``           ``flow/views_sdc.tcl`` after
                                                                     ``constraints/kiewa_mqd_shift.sdc``
``kiewa_mqd_trunk.rpt``          Text            All                 ``make trunk-report`` on ``6_final.odb``
===============================  ==============  ==================  ==========================================

The flow's own ``6_final.sdc`` is the functional SDC with ``scan_en`` left
free and is not handed off. It is required only as a sign that the final
stage completed. The LEF and the twelve Liberty files of the released
database are committed under ``views/`` as well (section 9). What the top needs to
place and close the block is given in Kiewa-MQD integration notes.

2 Targets
=========

Each view has its own target, and ``views`` builds them all. The targets are
in ``flow/views.mk`` and are given below.

=====================  ===============================================================
Target                 Result
=====================  ===============================================================
``views``              Every view and every check below but ``views-sdc-check``, then
                       a check that all 20 files are present
``views-all``          ``views``, then ``views-sdc-check``
``views-kit``          Run-time copies of the kit's sequential libraries (section 4.1)
``views-gds``          ``kiewa_mqd.gds``, then the stream check (section 3.3)
``views-lef``          ``kiewa_mqd.lef``, then the abstract check (section 3.3)
``views-lib``          The twelve Liberty files, six for each mode
``views-arcs``         Comparison of the models of each mode with the block at SS
                       and FF (section 4.4)
``views-netlist``      ``kiewa_mqd.v``, ``kiewa_mqd_phys.v``
``views-spef``         ``kiewa_mqd_all_corners.spef``
``views-sdc``          ``kiewa_mqd_func.sdc``, ``kiewa_mqd_shift.sdc``
``views-sdc-check``    Both SDCs against the sign-off slack at SS and FF (section 6.3),
                       which ``make signoff`` runs after the sign-off command
``views-trunk``        ``kiewa_mqd_trunk.rpt``
``views-check``        Lists the views already built, and fails on any that is absent
``views-commit``       Copies the LEF and the Liberty files to ``views/`` (section 9)
``views-check-bad``    The three checks on spoiled views, each of which must fail
                       (section 10)
=====================  ===============================================================

A target stops with an error when any of the five results of the final
stage is missing or empty, when a session fails or runs past its time limit,
when a check fails or cannot read its input, or when a file that it writes
is missing or empty at the end. Each target first deletes the files that it
will write, so that a failed run cannot leave an earlier file in place. It
prints one line for every file with its size, and each check prints its
items. The session logs and the check reports go to ``build/views_work``.
The targets do not run the flow, so ``make finish`` must have completed
first. The settings below can be given on the make command line, for
example to build the views of another run.

=========================  =======================================  ===================================
Variable                   Default                                  Use
=========================  =======================================  ===================================
``VIEWS_RESULTS``          Results of ``SIGNOFF_VARIANT``           Folder of the final stage results
``VIEWS_SIGNOFF_REPORT``   ``build/signoff/full/report.json``       Sign-off report of the same run
``VIEWS_DIR``              ``build/views``                          Views
``VIEWS_WORK``             ``build/views_work``                     Logs, reports and kit copies
``VIEWS_THREADS``          2                                        OpenROAD threads
``VIEWS_TIME_LIMIT``       30m                                      Time limit of each session
=========================  =======================================  ===================================

The sessions run one after another, so ``make views`` uses at most
``VIEWS_THREADS`` threads. On run 17 it took 38 minutes, 29 of them in the
three model sessions.

3 Layout
========

3.1 Stream
----------

``kiewa_mqd.gds`` is the final stage's stream of the block, into which that
stage merges the layouts of the standard cells. The kit has no layout for
its SRAMs, so the three SRAM cells of the stream hold no shapes and are left
as references for the integrator to fill with the SRAM layouts. They are
given in the following table.

=====================  =========  =====================================
Cell                   Instances  Use
=====================  =========  =====================================
``fakeram_256x128``    8          Quote banks
``fakeram_256x64``     3          Limits (2), sequence table
``fakeram7_64x256``    2          Output buffer
=====================  =========  =====================================

Pins are drawn on the pin datatype (251) of their metal layer, and are
counted as metal as the drawing datatype is, since that is how the
sign-off net trace reads them.

3.2 Abstract
------------

``kiewa_mqd.lef`` is written from the database by ``flow/views_lef.tcl``.
Its content is given below.

========================  ===================================================================
Item                      Content
========================  ===================================================================
Size                      208.738 x 229.412 um, origin at the lower left corner, class BLOCK,
                          symmetry Y
Signal pins               Each port's pin shape as placed: M4 and M6 on the west and east
                          edges, M5 on the north and south edges, 0.24 um deep
Supply pins               ``VDD`` and ``VSS``: the 38 M9 straps of each net (the database's
                          supply pins), and the M8 shapes of each net that do not lie under
                          an M9 strap (the straps over the SRAMs and a few landings)
M1 to M7 obstructions     One rectangle a layer over the outline, cut back on M4 and M6 by
                          the 0.24 um pin strips of the west and east edges and on M5 by those
                          of the north and south edges
Strip obstructions        Every wire and via landing of the routed nets that reaches into an
                          open strip, blocked across the strip's depth on its track, less the
                          pin shapes
M8 obstructions           The outline of each M9 strap, which covers the via stack landings
                          under it
M9                        No obstruction, since every M9 shape is a supply pin
========================  ===================================================================

Within the strips the router's wires, via landings and patches reach in
from the core in 211 places on run 17, some of them jogs of other nets
along the edge. The Tcl binding of the wire decoder cannot read the
router's patches, so each piece is blocked across the whole depth of the
strip, which covers a patch on the same track.

3.3 Checks
----------

``flow/views_lef_check.tcl`` reads the kit's technology LEF and then the
abstract into a new OpenROAD database, as a top does, and compares it with
the routed database read into a second one. ``flow/views_gds_check.py``
reads the stream in KLayout and compares it with the abstract. Each prints
one line an item and fails on any of the items below.

=================  ======================================================================
Item               Fails when
=================  ======================================================================
``macro``          The macro's name, class BLOCK or size differs from the die
``pins``           A port's direction, use or shapes differ from the database's, a
                   supply pin has an M8 shape that its net does not hold, or a port
                   is missing or extra
``grid``           An M8 shape of a supply net is neither a pin shape nor obstructed
``obstruction``    M1 to M7 are open more than 0.5 um from an edge, a signal pin lies
                   under an obstruction of its layer, or a layer above M8 is blocked
``plan``           A pin lies off the edge or layer of its interface (Kiewa-MQD
                   floorplan, power grid and clocks, section 4)
``passthrough``    ``pt_in[i]`` and ``pt_out[i]`` differ in x, in the abstract or in the
                   database, or a bit has one and not the other
``top``            The stream's top cell is not the macro, or it has shapes outside the
                   LEF size
``references``     A cell with no shapes is not one of the three SRAMs, or an SRAM cell
                   is not empty and placed
``pins`` (stream)  A pin shape of the abstract is not wholly covered by metal
``uncovered``      Metal on M1 to M9 lies outside both the pins and the obstructions
=================  ======================================================================

4 Timing models
===============

4.1 Sessions and libraries
--------------------------

Each corner is modelled by ``flow/views_liberty.tcl`` in an OpenROAD session
of its own, which reads that corner's libraries alone. With several corners
in one session the fast model would take the slow corner's delays and hide
hold misses at the top. The standard-cell files are the kit's L, R and SL
files of the corner, and the three SRAM views are read at every corner,
since they are typical only.

The kit's clock gates give their falling CLK to GCLK arc the condition
``ENA`` or ``SE``. When ``scan_en`` is held high, as in mode ``shift``, the
condition is always true and OpenSTA then disables the gate's unconditional
arc, so that no rising edge passes the gate and every gated register drops
out of timing. Neither mode of the block holds ``scan_en`` high, but a top
may. ``make views-kit`` therefore writes copies of the nine sequential
libraries without that condition into ``build/views_work``, and every
session of the views reads them. Sign-off mends the kit in the same way, and
a top that holds ``scan_en`` high while timing the block's netlist must do
the same.

4.2 Arcs
--------

The session reads the routed database, the parasitics and the mode's SDC
with its clocks, case analysis, grade and exceptions. The SDC's port
delays, driving cells and loads are recorded and not set, because the model
times every port from its clock's edge at the clock pin, at the slews and
loads of its tables. A driving cell would add its delay to every arc from
its port, and on a clock port to every arc of the model. The clock
uncertainty is set to 0, since the top adds its own. Every port is then
given a delay of 0 against its clock, and each arc is read from the slack
of the port, as given below.

=======================  ========================  =======================================
Arc                      Value                     Tables over
=======================  ========================  =======================================
Setup of an input        Period less setup slack   Clock slew 10, 40, 90 ps and data slew
                                                   10, 40, 160 ps
Hold of an input         Negative hold slack       As setup
Clock to output          Period less setup slack   Clock slew 10, 40, 90 ps and load 1, 5,
(latest)                                           10, 20, 40 fF
Clock to output          Hold slack                As latest
(earliest)
Output transition        Slew at the port          As clock to output
Insertion delay          Earliest and latest       Clock slew 10, 40, 90 ps
(clock tree path)        clock arrival at every
                         register and SRAM
Input capacitance        Port net, pins and wire   None
=======================  ========================  =======================================

A load set after the parasitics are read is timed wrongly by OpenSTA until
they are read again, so the session reads the parasitics once for each
load. A port that no path starts from reads a slack of 0 at the first
search after a read, and that search is thrown away. The last slew of each
axis is the grade's transition limit and is written as the pin's
``max_transition``.

The model has no arc for the two resets, which the SDC times only by their
bound from the port (section 6.2), or for ``ahb_htrans[0]``, which the logic
never reads. The scan inputs have the setup and hold arcs of the scan flops'
SI pins, which the kit does not condition on ``SE``, and the scan outputs
their clock-to-output arcs.

The models of mode ``func`` have no arc for ``scan_en``, which that mode
holds at 0. In mode ``shift`` it is left free at the 10 ns period, with a
budget from each clock, and reaches the SE pins of the scan flops and the
test enables of the clock gates on both clocks. The shift models therefore
give ``scan_en`` setup and hold arcs to both clock pins, as given in the
following table. A port's slack is the worst over all its clocks, so each
of these arcs is read from the worst path that its own clock captures. One
arc would not serve both, since the two clocks reach their registers with
different insertion delays.

==============  ==========================================  ================================
Related pin     Endpoints                                   Arcs
==============  ==========================================  ================================
``clk_core``    SE pins of chains 0 to 6, clock gates on    ``setup_rising``, ``hold_rising``
                ``clk_core``
``hclk``        SE pins of chain 7, clock gates on          ``setup_rising``, ``hold_rising``
                ``hclk``
==============  ==========================================  ================================


OpenSTA keeps one timing group of a kind between two pins and drops a
second one marked ``min_delay_flag``. The earliest clock to output is
therefore written to a library of its own, ``kiewa_mqd_<corner>_early.lib``,
which the top reads for its minimum delays, and the latest to
``kiewa_mqd_<corner>.lib``, read for its maximum delays. Both hold the same
setup, hold and insertion arcs, for example:

::

    read_liberty -corner ff -max views/kiewa_mqd_ff.lib
    read_liberty -corner ff -min views/kiewa_mqd_ff_early.lib

The shift models are read in the same pairs (``kiewa_mqd_shift_ff.lib`` with
``kiewa_mqd_shift_ff_early.lib``).

4.3 Grade
---------

The arcs carry the long-life grade, because they are read from the block's
own timing with the grade's derates set: 1.092 late and 0.950 early on cell
delays, 1.050 and 0.950 on nets, 1.144 and 0.900 on the SRAMs. A top that
derates its own cells must therefore leave the model's cell at 1, which
takes one setting after its own derates:

::

    set model [get_lib_cells */kiewa_mqd]
    foreach kind {-cell_delay -cell_check} {
      set_timing_derate -late  1.0 $kind $model
      set_timing_derate -early 1.0 $kind $model
    }

Without it the top's cell derate is applied to the model's clock-to-output
arcs a second time, which on run 17 made the latest arcs of the ports shown
in the comparison up to 48 ps later and the earliest up to 19 ps earlier at
SS (section 4.4). The setup and hold arcs are checks, which a cell delay
derate leaves alone.

4.4 Comparison with the block
-----------------------------

``flow/views_arcs.tcl`` times the block twice at one corner, on the routed
database with its parasitics and the grade, and as the model, instantiated
in a wrapper read by OpenSTA with both libraries, the top's grade and the
setting of section 4.3. Both use a clock slew of 25 ps, a data slew of
25 ps and a load of 7 fF, which lie between the index points, so that the
model's figures are interpolated. The report of each mode and corner,
``build/views_work/arcs_ss.rpt`` to ``arcs_shift_ff.rpt``, gives the arcs
of ten ports one by one (in mode ``shift`` also ``scan_en`` to each clock),
the largest difference of each kind over every port, and the same arcs with
the top's derate left on the model cell. The step fails when an arc of the block is
missing from the model. The ports left out of the model (section 4.2) are
named in the report. A third session times two copies of the model stacked
north to south, the lower copy's ``pt_in`` on the upper copy's ``pt_out``
with one clock at both, and adds the worst setup and hold slack of that
pass-through path to the report. The results of run 17 at SS are given
below.

===========================  ===========  ===========  ==============  ================
Arc                          Arcs         Largest +ps  Largest -ps     Graded twice
===========================  ===========  ===========  ==============  ================
Setup                        1,000        +0.4         -0.6            unchanged
Hold                         1,000        +0.5         -0.4            unchanged
Clock to output, latest      1,450        +0.1         -0.3            up to 48 ps later
Clock to output, earliest    1,450        +0.1         -0.3            up to 19 ps earlier
===========================  ===========  ===========  ==============  ================

5 Parasitics
============

The final stage extracts the routed block once with the kit's extraction
rules (``platforms/asap7/rcx_patterns.rules``). ASAP7 has one set of rules,
with no corners, so the extraction is handed off once, as
``kiewa_mqd_all_corners.spef``, and serves every corner. The corners differ
only in their cell libraries. Wire resistance and capacitance at SS and FF
are not modelled. Sign-off extracts the same database again and reads the
same file at every corner.

6 Constraints
=============

6.1 Writing
-----------

Each mode's SDC is read by ``flow/views_sdc.tcl`` in an OpenROAD session
with the SS and the FF libraries as two corners, the routed database and
the parasitics at both, with the clock tree marked as built, and all clocks
are propagated. ``write_sdc`` then writes the timer's own record of the mode
as plain commands, so that the port budgets come out as numbers. Every port
delay refers to the clock pin of the register nearest the mean clock
arrival (``-reference_pin``), chosen at both corners at once, so that the
file serves the slow and the fast corner alike. These pins lie inside the
block, so the SDC applies to the block's netlist and not to the model.
``KIEWA_SCAN_ENABLE_FREE`` is cleared for these sessions, so that mode
``func`` holds ``scan_en`` at 0 as specified, whatever the environment of
the flow.

6.2 Exceptions and grade
------------------------

``write_sdc`` drops comments and merges commands, so the exceptions (case
analysis, false and multicycle paths, path delays, disabled arcs and clock
groups) are recorded while the mode SDC is read, with the comment right
above each in the constraint file that set it. They are written in a
section of their own, each under its reason, and replace those of
``write_sdc``. The step stops on an exception with no comment above it. The
grade is written as the grade file itself, with its comments, in place of
the derates and transition limits of ``write_sdc``, and the step stops when
the grade holds no late cell derate of 1.092. The file therefore has three
sections, for the clocks, port budgets and environment, the grade and the
exceptions. It needs no other file, and the port drivers and loads stand
as ``set_driving_cell`` and ``set_load``.

6.3 Check
---------

``flow/views_sdc_check.tcl`` reads, in OpenSTA, the corner's libraries (with
the sequential copies of section 4.1), ``kiewa_mqd.v``,
``kiewa_mqd_all_corners.spef`` and the hand-off SDC, and compares the worst
setup and hold slack with the figures ``setup_slack_<mode>_<corner>_ns``
and ``hold_slack_<mode>_<corner>_ns`` of the sign-off report of the same run.
It fails on a difference of more than 1 ps, on a missing figure and on any
input that it cannot read, in both modes at SS and FF. The remaining
difference comes from the reference pin, which sign-off chooses at each
corner alone.

7 Netlists
==========

``kiewa_mqd.v`` leaves out the physical-only cells, which are the masters of
class CORE SPACER (fill and decap), CORE WELLTAP, CORE ANTENNACELL, CORE
FEEDTHROUGH or ENDCAP and any master without a signal pin. The step compares
it with ``6_final.v``, which the final stage writes with the same rule, and
fails on any difference, since that would show a database changed after
extraction. ``kiewa_mqd_phys.v`` holds every cell with its ``VDD`` and
``VSS`` connections, for layout-versus-schematic checks at the top.

8 Trunk report
==============

``kiewa_mqd_trunk.rpt`` is written by the ``trunk-report`` target of the
layout checks on the same database (``TRUNK_DB`` is set to the database of
the views). It lists every clock trunk net with its wiring by layer, as
given in Kiewa-MQD layout checks, section 5. The step fails when the report
finds a trunk exception, and the report is then moved to
``build/views_work``, so that it cannot pass for a good one.

9 Committed views
=================

The LEF and the twelve Liberty files are committed under ``views/`` once they
are built from the database to be released, with the command that wrote
them named in their first line. ``make views-commit`` copies them from
``build/views``. The sign-off configuration lists both patterns under
``[[rebuilt]]``, so that sign-off holds the committed files equal to those
in ``build/views`` (Liberty figures within 1% or 0.5 ps). The GDS, the
netlists, the SPEF and the SDCs stay uncommitted. The steps for a release
are:

1. ``make views`` on the released database, with every check passing.
2. ``make views-commit``, and a commit of ``views/``.
3. The sign-off run, which compares ``views/`` with ``build/views``.

The views must be built before the sign-off run that compares them.

10 Bad cases
============

``make views-check-bad`` spoils the built views with
``tests/cases/views_bad/spoil.tcl`` and runs each check on them, which must
fail with status 1 and a ``FAIL`` line of the items given below, not with
status 2 for an input that cannot be read.

=======================  ==================================================  ==========================
Check                    Spoiled view                                        Items that must fail
=======================  ==================================================  ==========================
``views_lef_check.tcl``  ``pt_out[17]`` moved one M5 track east, and         ``pins``, ``plan``,
                         ``out_tdata[0]`` put on M5 at the east edge         ``passthrough``
``views_gds_check.py``   The same abstract against the stream                ``pins``
``views_sdc_check.tcl``  The ``out_tready`` budget raised from 620 to        ``setup``
                         640 ps in mode ``func``, at SS
=======================  ==================================================  ==========================

11 Status
=========

The views were last built by ``make views`` in run 26, which is ``make
signoff`` in a clean clone of commit e82df81 from an empty build folder;
its database is that of run 26's timing ECO (flow variant ``eco``). Every
view and every check passed, the trunk report included. ``make
views-commit`` then copied the LEF and the twelve Liberty files to
``views/``, and the sign-off run that followed found the committed files
equal to those in ``build/views`` (``rebuilt``, 13 of 13 items). The
chain's ``make views-sdc-check`` wrote both SDCs once more and passed in
both modes at SS and FF. ``make views-check`` and ``make views-check-bad``
were not run on their own. The results of the checks are given below.

========================  ===================================================================
Check                     Run 26
========================  ===================================================================
Abstract                  1,233 ports equal to the database's, 21,706 M8 supply shapes
                          pinned or obstructed, 288 pass-through bits at one x, every one
                          of the 1,231 signal pins on the plan
Stream                    1,707 pin shapes drawn, no metal outside pins and obstructions,
                          the SRAM cells (2, 8 and 3 copies) empty
Models ``func``, SS       Setup -0.6 to +0.4 ps, hold -0.5 to +0.6 ps, clock to output
                          -0.4 to +0.1 ps against the block, over 1,000 input and 1,450
                          output arcs
Models ``func``, FF       Setup -0.6 to +0.6 ps, hold -0.6 to +0.5 ps, clock to output
                          -0.4 to +0.1 ps against the block
Models ``shift``, SS, FF  The same ranges over 1,004 input arcs, ``scan_en`` included
Stacked copies            Pass-through slack 615.6 ps setup and 152.5 ps hold at SS,
                          900.2 ps and 71.4 ps at FF (mode ``func``)
SDC ``func``              Setup 12.499 ps at SS against sign-off's 12.499 ps, hold 6.192 ps
                          at FF against 6.192 ps, at most 0.163 ps apart
SDC ``shift``             Setup 904.853 ps at SS against 905.024 ps, hold 6.192 ps at FF
                          against 6.192 ps, at most 0.171 ps apart
Trunk report              Passed, 966 trunk nets on M6 and M7 outside pin access, 0
                          exceptions (run 21: 0 on 1,521)
========================  ===================================================================

Run 26's sign-off found 0 router violations and every slew within its
limit, and gave SIGNOFF PASS with 28 checks passed. The block's own trunk
report finds no exception, and the trunk report joins the hand-off
views.
