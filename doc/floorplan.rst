==========================================
Kiewa-MQD floorplan, power grid and clocks
==========================================

1 Outline
=========

``kiewa_mqd`` is one flat hard macro. Its core holds the 13 SRAMs and the
standard cells at a starting utilization of 53% of the synthesized cell area
plus the SRAM area, with an aspect ratio (height over width) of 1.10. The SRAM
area is given in the following table.

==================  =====  ================  ==========
SRAM                Count  Size (um)         Area (um2)
==================  =====  ================  ==========
fakeram_256x128     8      16.72 x 84.00     11,235.84
fakeram_256x64      3      16.72 x 42.00     2,106.72
fakeram7_64x256     2      33.25 x 46.80     3,112.20
Total               13                       16,454.76
==================  =====  ================  ==========

Synthesis of the full design at two lanes gave 61,035 cells, of which
10,980 are flops and 99 are clock gates, in 8,065.3 um2 of Liberty area
(Kiewa-MQD run log, run 01). The flow sizes the core from the LEF outlines
of the cells of its own synthesis, which are larger than their Liberty area.
When the outline was sized (commit 232b9f6, on the frozen RTL of commit
c9f166a) they measured 8,416 um2, so the core is
(8,416 + 16,454.8) / 0.53 = 46,926 um2, or 206.7 um wide and 227.1 um high.
The flow rounds it to the row grid, and a 1 um margin on every side gives the
die. The outline is sized before the scan flops are inserted, which add
0.073 um2 a flop (about 800 um2), and before placement buffers. It was fixed
at RTL freeze (Kiewa-MQD mass-quote delta decoder, section 13). Since then
the flow sets the die and the core from the figures below (``DIE_AREA``,
``CORE_AREA``), so that a netlist change no longer moves the outline, and
the outline check reports the starting utilization that the netlist gives
in it. The outline is given in the following table.

========================  ===================
Item                      Value
========================  ===================
Core                      206.712 x 227.070 um, from (1.026, 1.080)
Die                       208.738 x 229.412 um (47,887 um2)
Aspect ratio              1.10
Rows                      0.27 um, 841 in the core height
========================  ===================

2 Macro placement
=================

The SRAMs are placed by the flow script ``flow/macro_place.tcl``, which finds
them by master and instance name and places them relative to the core edges.
Every SRAM has its pins on one side (left in R0, on M4), and the orientation
is chosen so that this pin face looks at the logic it serves. Positions are
snapped so that the pins lie on M4 tracks, and every SRAM is fixed. The
regions of the floorplan are listed below, with positions for the core of
section 1 (x from the west edge of the core, y from its south edge).

============  ============  ==============================================
Region        x (um)        Contents
============  ============  ==============================================
North strip   full width    ``pt_in`` pins and the first pass-through
              y 217-227     register
West column   0-40          Limits copies (north, R180 over MY, pin faces
                            east, clock pins meeting at the shared edge),
                            ingress and parser (middle), sequence table
                            (south, MY, pin face east)
Bank field    44.8-153.7    Eight quote banks in two rows of four. Each
                            row is two pairs, MY and R0, whose pin faces
                            look at each other across a 20 um channel
Centre band   y 94-133      Issue, crossbar read muxes, SEC-DED, both
                            lanes' apply
East column   173.5-206.7   Two output buffer SRAMs against the east edge,
                            one in each bank row (R0, pin faces west), FIFO
                            control and the out register between them
South strip   full width    Second pass-through register and ``pt_out``
              y 0-10        pins
============  ============  ==============================================

The first pass-through register is held in the north strip and the second in
the south strip by placement regions, which other cells may share. The bank
field is centred between the west column and a clearance of 15 um
in front of the output SRAMs. With the core of section 1, that clearance is
19.8 um. The centre band is 227.07 - 2 x 10 - 2 x 84 = 39.1 um high.

3 Keep-outs
===========

Rows are cut 1 um around every SRAM, and a full blockage fills the 2 um
between the backs of two bank pairs. Global placement is steered by the
partial blockages below. The legalizer would treat them as full blockages, so
they are removed after global placement, and the floorplan check measures
the density that they left instead.

=========================  ===============  ========  ==========================
Region                     Size (um)        Density   Reason
=========================  ===============  ========  ==========================
Bank channel (4)           20 x 84          60%       Routing room for the pins
                                                      of two banks
West pin faces (2)         5 x 85, 5 x 42   50%       Hold buffers at the inputs
East pin faces (2)         5 x 46.8         50%       Hold buffers at the inputs
=========================  ===============  ========  ==========================

The SRAM inputs need 50 ps of hold at every corner. About five hold buffers an
input fit in the reserves and channels: a bank has 266 inputs, and five
BUFx2 cells an input take 78 um2 of the 1,680 um2 of a channel.

4 Pins
======

Every port is placed by ``flow/pins.tcl`` on the edge of its interface. West
and east pins alternate between M4 and M6, so that two neighbours on one
layer are two places apart. The pins are listed in the following table.

==========  ===========================================  ======  ======================
Edge        Ports, in order                              Layers  Span
==========  ===========================================  ======  ======================
West        ``hclk``, ``hresetn``, ``ahb_*``;            M4, M6  y 10 to 217, evenly
            ``in_*`` with ``clk_core`` and
            ``rst_core_n`` at its middle; ``rs_*``
West        ``scan_en``, ``scan_in``, ``scan_out``       M4, M6  South strip
East        ``out_*``                                    M4, M6  Between the output SRAMs
North       ``pt_in[0]`` to ``pt_in[287]``, west first   M5      x 10 to 197
South       ``pt_out[0]`` to ``pt_out[287]``             M5      Same x as ``pt_in``
==========  ===========================================  ======  ======================

Bit ``i`` of ``pt_in`` and of ``pt_out`` share one x, so each pass-through
bit runs straight across the bank field on M5, which the SRAMs leave free.

5 Power grid
============

Signals use M1 to M7. The supply straps use M8 and M9 alone and reach the M1
and M2 rails of the rows through via stacks. The grid is given in the
following table.

=====  ==========  ===========  =========  ====================================
Layer  Width (um)  Pitch (um)   Region     Connection
=====  ==========  ===========  =========  ====================================
M1     0.018       0.54         Rows       Follows the cell rails
M2     0.018       0.54         Rows       Via to M1 along the rails
M9     0.800       5.40 a pair  Core       Via stack to every M2 rail it
                                           crosses, and to the SRAMs' M4 bars
M8     0.800       5.40 a pair  SRAMs      Via to M9
=====  ==========  ===========  =========  ====================================

A VDD and a VSS strap form a pair 1.0 um apart, so any 16.72 um wide SRAM has
at least one pair over it. The stacks from M9 to the M2 rails are one cut
wide, and those to the SRAM bars at most four, so that they block little of
M3 to M7. With one-cut rail stacks the grid generator leaves out the SRAM
stacks under the VSS straps that cross the edges of banks 0, 3, 4 and 7
(PDN-0195), and those banks are fed through their other straps. The stacks
and the M8 to M9 vias use a cut pitch of 0.114 um, which keeps the V6 and V8
cut spacing. M8 is used only over the SRAMs, because an M8 strap over a row
would lie along the rails under it and leave them no room for a stack. The
block's supply pins are the M9 straps. The flow checks that every supply pin is on
its net and that both grids are whole after the grid is built and again after
placement.

The grid generator gives the one-cut via from M5 to M6 a landing of 46 x 54
nm on both layers, to meet their minimum area, and the via from M6 to M7 a
landing of 54 x 32 nm on M6. Together they made a cross on M6 wider than a
wire, so the wide-metal spacing of 72 nm held around it, and its outline
was not a rectangle (the rule that M6 may not bend). In run 07 the detailed router left 706 markers at these landings and the
sign-off DRC's M6.S.1 and M6.AUX.3 markers all lay there.

Landings of wire width were tried (M5 24 x 84 nm, M6 70 x 32 nm and M7
32 x 70 nm, each the layer's wire width across its routing direction and
the length its minimum area needs along it). On the global route of run 07,
the first iteration of the detailed router then left 42,168 violations
against 24,393 with the generator's landings, most of them metal spacing at
the ends of the bars: 8,509 on M5 (166 before), 9,376 on M6 (2,155 before)
and 1,723 on M7 (134 before). The grid keeps the generator's landings
(record: run 08).

Placement targets a density of 0.50 with one site of padding on each side of
every cell, in global and detailed placement alike (``flow/place.mk``). In
run 07, at 0.55 and without padding, the cells after the tree and the
repairs covered 60 to 86% of a 10 um square in the centre band and in the
west and east logic columns, and the router's markers gathered there.

6 Clocks and constraints
========================

``clk_core`` runs at 805.66 MHz (1,241.2 ps) and ``hclk`` at 250 MHz, with
37 ps of setup and 8 ps of hold uncertainty. Timing is read at SS (0.63 V,
100 C) for setup and at FF for hold. The mode SDCs are
``constraints/kiewa_mqd_func.sdc`` and ``constraints/kiewa_mqd_shift.sdc``.
In shift both clocks run at 10 ns and ``scan_en`` is held high. The flow uses
the functional SDC with ``scan_en`` left free, so that shift paths are timed
at the functional period and get hold repair. The setup paths from
``scan_en`` itself are dropped in the flow alone, because it is held low in
functional mode and timed at the shift period in shift.

Port budgets count from the mean clock arrival at the registers. Every port
has a driver of BUFx4_ASAP7_75t_L and a load of 10 fF. The budgets are given
in the following table.

=================================  =========  ============  ============
Ports                              Clock      func (ps)     shift (ps)
=================================  =========  ============  ============
``in_*``, ``rs_*``                 clk_core   560           3,000
``out_*``                          clk_core   620           3,000
``pt_*``                           clk_core   680           3,000
``ahb_*``                          hclk       1,600         3,000
``scan_*`` of chains 0 to 6        clk_core   372.4         3,000
``scan_in[7]``, ``scan_out[7]``    hclk       1,200         3,000
``rst_core_n``, ``hresetn``        own clock  bound below   bound below
=================================  =========  ============  ============

The exceptions are the same in both modes. Each is a bound, with the hold
check dropped, as listed below.

===================================  ===========  ======================================
Paths                                Bound (ps)   Reason
===================================  ===========  ======================================
From ``rst_core_n``, ``hresetn``     1,241.2      Asynchronous assertion into the reset
                                                  synchronizers
``hclk`` to ``clk_core``             1,241.2      Request level into a two-flop
                                                  synchronizer, data held stable
``clk_core`` to ``hclk``             1,241.2      Acknowledge and read data, the same
===================================  ===========  ======================================

The long-life grade is applied by ``constraints/kiewa_mqd_grade.tcl``, which
both SDCs read after the port drivers and loads. It holds plain SDC commands
only, so that the hand-off SDC can carry it. Its values are given below.

=====================================  ========  =========
Item                                   Late      Early
=====================================  ========  =========
Cell delay, data and clock             1.092     0.950
Net delay                              1.050     0.950
SRAM cell delay (typical-only views)   1.144     0.900
Max transition, clock nets             90 ps
Max transition, data nets              160 ps
=====================================  ========  =========

7 Scan
======

After the floorplan, every plain flop (DFFHQN) is replaced by the scan flop of
the same drive and Vt (SDFH), whose SE pin takes ``scan_en``. Both have only an
inverted output, so the function is unchanged. The four asynchronous flops of
the reset synchronizers stay out of scan. After global placement the flops of
each clock are ordered along a serpentine of 10.8 um bands and cut into equal
runs. Each run goes east through its upper half and returns west through its
lower half, so that both ends of a chain lie towards the scan pins. No chain
ends on the first stage of a synchronizer. The chains are given below.

=======  ============  ===========================================
Chains   Clock         Flops
=======  ============  ===========================================
0 to 6   ``clk_core``  Equal runs of the serpentine order
7        ``hclk``      Every ``hclk`` flop, no lockup latch needed
=======  ============  ===========================================

8 Flow and checks
=================

``make synth``, ``make floorplan`` and ``make place`` run the stages of the
flow into ``build/flow`` with their databases kept. A stage runs again only
when the hash of its input files, its settings and the stage before it has
changed. The flow stops with an error on an unconstrained endpoint or an
exception that covers no path (after global placement), a constraint that
names nothing (when the SDC is read), an illegal macro placement (after
macro placement) and an unconnected supply (after the grid and after
placement).

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the placed
database and the flow settings. It prints each figure and fails on any of
the limits below, or on an input that it cannot read.

=====================  ==================================================
Check                  Limit
=====================  ==================================================
Outline                Aspect ratio at most 1.3
Outline                Die and core set to the frozen figures, die area
                       47,880 to 47,895 um2
Utilization            Placed at most 65%
Keep-outs              No cell in an SRAM halo; bank channels at least
                       20 um wide and at most 60% full; other pin faces
                       at most 50% full; output SRAMs at least 15 um
                       from the banks
Orientation            Limits and sequence SRAMs face east, output SRAMs
                       face west against the east edge, each bank faces
                       another across its channel
Pins                   Side and layer of section 4
Scan                   Every flop a scan flop on one of 8 chains from
                       ``scan_in`` to ``scan_out``, one clock a chain
Layers                 Signals to M7; supply straps on M8 and M9 only
Grade                  Values of section 6, read by both SDCs
=====================  ==================================================

``make check-floorplan-bad`` runs the same check on the settings and grade
script of ``tests/cases/check_floorplan_bad``, which must fail.
``make place-report`` writes the placed timing at SS grouped by the units
that each path crosses, the congestion of a global route, and pictures of
the placement, the congestion and the power grid, under ``build/flow``.

9 Clock tree and routing
========================

Every register of ``clk_core`` is clocked through the top tree and exactly
one leaf cell, a leaf buffer for the ungated registers and a clock gate for
the gated ones. The RTL has 99 clock gates, each driving 8 to 412 flops.
Before the tree is built, each gate is cloned once for every leaf cluster
of its registers, found by halving the register set along its longer side
until a cluster holds at most 24 clock pins within 40 um of half-perimeter.
A clone copies the gate's enable and test-enable nets, is placed at the
centre of its cluster and drives it directly. Its drive follows the cluster
size (ICGx2 up to 8 pins, ICGx3 up to 14, ICGx4 up to 20, ICGx5 above).
The tree builder is then run on the two clock ports alone, with the gate
clock pins as sinks like the register clock pins and no insertion delay
given to them. The other steps before the tree are given below.

=====================  ======================================================
Step                   Reason
=====================  ======================================================
SRAM clock pins off    The tree builder gives SRAMs a macro tree of their
                       own, clocked well before their flops, which costs
                       hold buffers on 1,854 SRAM inputs (DR-11)
Clock wire estimate    Clock nets are estimated with the M5 resistance
                       (19 ohm/mm) in place of the platform's 51 ohm/mm
=====================  ======================================================

Before the clones (run 08), the tree builder gave each gated net a subtree
of its own up to four levels deep, the gated registers arrived up to 200 ps
after the ungated ones, and 6,138 balance buffers were needed. With the
clones, run 09 left the ``clk_core`` registers 284 to 411 ps after the clock
edge at SS on placement parasitics. The ungated leaves come early, since
they lack the gate's 20 to 55 ps.

After the tree is built, each SRAM clock pin joins the leaf net whose
register or gate clock pin lies nearest to it, through a
BUFx12f_ASAP7_75t_L of its own placed 2 um outside the macro. A leaf net
here drives sinks and no buffer. In run 09 every SRAM found such a pin
within 28 um.

The remaining spread is trimmed in two steps, each read from placement
parasitics at SS. First, the leaf drivers of the latest 3% of the registers
take the next drive up, in two passes. Then every leaf whose latest register
is more than 40 ps before the latest register of the clock is delayed by
whole BUFx8_ASAP7_75t_L buffers, about 30 ps each, placed between the leaf
net and its registers. In run 09 this resized 48 leaf drivers and inserted
1,174 balance buffers, and left the registers within 42.9 ps (357 to 400 ps).
The clock cells of run 09 after the tree are given in the following table.

==================  =====  ==================================================
Kind                Count  Reason
==================  =====  ==================================================
Tree buffers        561    Top tree of the tree builder (levels 1 to 7)
Clock gates         825    99 gates of the RTL and their clones
Balance buffers     1,174  Leaves more than 40 ps early, mostly ungated ones
Dummy loads         426    Added by the tree builder to even the loads of
                           its branches
SRAM buffers        13     One for each SRAM clock pin
==================  =====  ==================================================

The constraints are then read again, so that the port budgets count from
the new mean arrival, and setup, hold and transitions are repaired at SS
and FF with margins of 5 ps (setup) and 15 ps (hold). Run 08's hold repair
after global routing aimed at 10 ps and sign-off read -1.8 ps at FF. Slew
repair, here and after global routing, aims 35% under the SDC's 160 ps
(``SLEW_MARGIN``), since extraction after detailed routing read up to 39%
more than the global-route estimate (run 07: 222 ps).

After global routing the stock stage repairs the design and then the
timing, whose sizing and hold buffers change the loads of nets that the
design repair has passed. On run 10, net29930 (a BUFx5 driving 26 loads,
among them a BUFx12f_SL with 2.3 fF at its input) read 164.5 ps at SS on
the global-route estimates after both repairs, and 171.8 ps in sign-off's
extraction, and nothing later in the flow repairs slew. The stage's closing
script (``flow/global_route_post.tcl``, ``GRT_SLEW_REPAIR=1``) therefore
repairs the design once more on the same estimates and margin, then setup,
then slew again, legalizes the new cells and routes their nets again. The
setup repair is there because the new buffers can lengthen paths: on trial
11s (run 10's flow to the clock tree, this stage and the rest) the two
buffers put before the BUFx12f took the worst setup slack at SS from
+5.5 ps to -2.1 ps on the path from ``u_apply.g_lane[1].q4_accept``, and
one threshold-voltage swap brought it back to +5.5 ps. The second design
repair found 44 nets over 104 ps (160 ps less 35%) and buffered 11 of
them; the third found 38 and changed no cell, and the worst data slew
on the estimates was then 136.5 ps, at ``out_tdata[132]``.

Clock nets above the leaf level, from the root to the last buffer above the
leaf clusters, are routed on M6 and M7. The global router is given that
layer range for every clock net that drives no register, and leaf nets take
the signal range of M2 to M7. The trunk report (Kiewa-MQD layout checks,
section 5) lists the wiring of each of these nets by layer.
Signals are routed on M2 to M7 and the supplies stay on M1, M2, M8 and M9.

10 Spare cells
==============

The block carries 901 spare cells for metal-only ECOs after tape-out, 1.0%
of the 88,555 cells of the routed design in run 08. They stand in 53 equal
groups, each with a high and a low tie cell of its own. Gates are RVT, as
most of the logic is, with LVT copies of the inverter, buffer, NAND2 and
NOR2 for faster repairs. Flops and the clock gate are LVT, as the design's
are. The members of a group are given in the following table, in the order
of their names.

=====  =======================  =====  =========================================
Index  Master                   Count  Note
=====  =======================  =====  =========================================
0-1    SDFHx1_ASAP7_75t_L       2      The design's scan flop
2      ICGx4_ASAP7_75t_L        1      The design's clock gate after section 9
3-5    INVx2 (R, L), INVx4 (L)  3
6-7    BUFx2 (R), BUFx4 (L)     2
8-9    NAND2x1 (R, L)           2
10-11  NOR2x1 (R, L)            2
12-15  AOI21x1, OAI21x1,        4
       AOI22x1, OAI22x1 (R)
16     AO22x1 (R)               1      Multiplexer with a spare inverter on the
                                       select, since the kit has no MUX2
-      TIEHIx1, TIELOx1 (L)     2      Tie cells of the group
=====  =======================  =====  =========================================

The groups are anchored on a grid of 22 um in both directions between the
pass-through strips, starting half a pitch from the south-west corner of the
logic area. A grid point whose group would reach a keep-out is moved along
its row to the nearest clear place within 11 um, and dropped if there is
none. The keep-out is 2 um around every SRAM (its 1 um halo and a margin),
widened by the 5 um pin face reserve of section 3 on the side that holds the
signal pins, together with the full blockages between the bank pairs. The
channel blockages are not kept out, so every bank channel has a column of
groups along its middle. A group is laid out in four rows of at most 64
sites (3.46 um), with two sites between cells and none on a tap. Every spare
cell is placed fixed (status FIRM), so no later legalization moves it. On
the outline of section 1 the grid gives exactly 53 groups.

The inputs of NAND2, AOI21, AOI22 and AO22 are tied high and all other
inputs low, among them CLK, D, SI and SE of the flops and CLK, ENA and SE of
the clock gate. Both tie cells stand in every group, so an ECO finds either
constant within a few micrometres. Outputs are left unconnected. A spare
flop with its clock pin tied low is on no clock net, so the tree builder and
the clock balance pass it by. The gates, the tie cells and the tie nets are
marked dont_touch. The flops and the clock gate are not, because a
dont_touch spare flop has stopped the tree builder (ODB-0370). The supplies are
connected before the marks are set, since ``global_connect`` skips a
dont_touch cell (ODB-0383).

The spares are created by ``flow/spare_cells.tcl`` in the hook after global
placement, once the scan chains are stitched and the constraints checked.
No spare flop is then on a chain, and ``check_setup``, which reports the
106 tied clock pins as unclocked, has already run. Every later stage closes
timing with the spares in place. They are named as in the following table.

==========  ========================================================
Object      Name
==========  ========================================================
Spare cell  ``spare_G_N``, group G from 0 to 52, index N of the table
Tie cells   ``spare_G_tie_high``, ``spare_G_tie_low``
Tie nets    ``spare_G_high``, ``spare_G_low``
==========  ========================================================

In OpenROAD, ``get_cells spare_*`` finds them, and the placement stage
lists each spare with its master and place in ``3_3_spare_cells.rpt`` of
its reports folder. After sourcing the script, ``spare::check`` counts them
on any later database. The flow stops on the conditions below.

========  ===============================================================
Message   Condition
========  ===============================================================
FLW-0968  The grid gives other than 53 groups (outline or SRAM sites
          changed)
FLW-0965  Cells found by name other than 901 spares and 106 tie cells
FLW-0969  A spare or tie cell of another master than planned
FLW-0966  A spare input off its group's tie nets, or a supply pin off
          its supply
FLW-0963  Spare cells already in the design when they are created
========  ===============================================================

The bad case ``tests/cases/spare_cells_bad`` removes one spare gate from a
placed database and must stop with FLW-0965. The floorplan check of
section 8 and the scan-shift simulation leave instances named ``spare_*``
out of the chains.
