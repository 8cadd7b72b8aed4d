==============================
Kiewa-MQD integration notes
==============================

1 Block
=======

``kiewa_mqd`` is one flat hard macro, placed eight times in the gateway
ASIC, once for each 100GbE member port. Each copy takes its ingress stream
and resend interface on the west edge, sends its expanded stream from the
east edge, and passes the 288-bit execution-report bus from its north edge
to its south edge, so that copies stacked north to south form one bus. The
views are described in Kiewa-MQD hand-off views.

Every figure below is marked with the run and the check or view that gave
it. The layout of release 1.3 is run 26's: ``make signoff`` in a clean
clone of commit e82df81 from an empty build folder, whose sign-off gave
SIGNOFF PASS with 28 checks passed and whose own trunk report finds no
exception on its 966 trunk nets. The LEF and Liberty files under
``views/`` are run 26's. The power, drop, mean clock arrival, port
register spread, reference pins and stacked-copy slack below were read
from run 26's sign-off report and views. The other figures (outline and
ring from the database, pin places, insertion delay, scan-shift figures)
are run 21's, release 1.2's, and were not read again from run 26's
database. Run 21 is ``make signoff`` in a clean checkout of
commit eddf0f6 with its stages up to the global route taken from run 20,
and its sign-off gave SIGNOFF PASS with 29 checks passed. The outline and
the pin plan are fixed by the flow and equal in both runs (Kiewa-MQD hand-off
views, section 11: 1,233 ports, every signal pin on the plan). The
functional clock is ``clk_core`` at 805.66 MHz
(1,241.2 ps), and the timing figures carry the long-life grade.

2 Placement
===========

2.1 Outline and orientation
---------------------------

The outline is fixed with the RTL (Kiewa-MQD mass-quote delta decoder,
section 13). Its figures are given in the following table.

==========================  ==============================  ==========================
Item                        Value                           Source
==========================  ==============================  ==========================
Outline (LEF size)          208.738 x 229.412 um            Abstract, run 21
Core                        206.712 x 227.070 um, from      Sign-off report and
                            (1.026, 1.080) um               database, run 21
Ring between core and edge  1.026 um west, 1.000 um east,   Database, run 21
                            1.080 um south, 1.262 um north
Orientations                R0 and MY                       Pin plan
Origin, R0                  x a multiple of 0.048 um,       Pin tracks
                            y a multiple of 0.192 um
Origin, MY                  x at 0.038 um plus a multiple   Pin tracks
                            of 0.048 um, y as R0
==========================  ==============================  ==========================

``pt_in`` must face north, so R180 and MX are not allowed. The abstract
declares symmetry Y for MY. A column of stacked copies must use one
orientation, because MY reverses the order of the pass-through bits. The
pins lie on the block's own M4, M5 and M6 tracks (offsets 0.012, 0.012 and
0.016 um, pitches 0.048, 0.048 and 0.064 um), so they fall on the top's
tracks only with the origins given above.

2.2 Keep-out and abutment
-------------------------

The block needs no keep-out outside its outline. Its ring of 1.0 to 1.26 um
holds no cells, but the router's wires and via landings run in it on M2 to
M6. The nearest one that overlaps no pin of its layer lies 0.025 um from
the edge, on M4 (database, run 21). The router's patches are not counted in
that figure. The abstract blocks M1 to M7 over the whole outline except
0.24 um strips along the edges that carry pins on that layer, where the top
reaches the pins from outside, and blocks every piece of wiring that
reaches into those strips. The stream check found no metal of the block
outside the abstract's pins and obstructions (run 21), so the top's own
spacing to the abstract keeps it clear of the block. M8 is blocked under
the M9 straps. Top routing on M8 and M9 may cross the block elsewhere,
clear of the supply pins.

Copies stacked north to south abut, with no gap, so that each ``pt_out``
pin of the upper copy meets the ``pt_in`` pin of the lower one. The stack
pitch of 229.412 um is not a multiple of the M4 and M6 pitches, so in an
abutted column the west and east pins of each further copy lie 0.020 um
(M4) and 0.036 um (M6) further off the top's tracks, modulo the pitch. The
top can either route to those pins off track or stack the copies at
229.440 um (1,195 x 0.192 um), which keeps every copy on its tracks and
leaves a gap of 0.028 um that the top closes with an M5 piece on each of the
288 pass-through bits.

2.3 Pin map
-----------

Every pin is 0.24 um deep from the edge. West and east pins alternate
between M4 and M6 along the edge. The pins of run 21's abstract are listed
by edge in the following table.

=====  =======================================  =====  ======  ====================
Edge   Ports, north to south or west to east    Pins   Layers  Span (um)
=====  =======================================  =====  ======  ====================
West   ``hclk``, ``hresetn``, ``ahb_*``         92     M4, M6  y 168.4 to 218.2
West   ``in_*``, with ``clk_core`` (y 127.452)  150    M4, M6  y 86.5 to 167.9
       and ``rst_core_n`` (y 126.928) among
       the ``in_tdata`` bits
West   ``rs_*``                                 138    M4, M6  y 11.1 to 85.9
West   ``scan_en``, ``scan_in``, ``scan_out``   17     M4, M6  y 2.1 to 10.1
East   ``out_tdata``, ``out_tready``,           258    M4, M6  y 59.9 to 169.4
       ``out_tvalid``
North  ``pt_in[0]`` to ``pt_in[287]``           288    M5      x 11.004 to 197.724
South  ``pt_out[0]`` to ``pt_out[287]``         288    M5      x 11.004 to 197.724
=====  =======================================  =====  ======  ====================

Bit 0 of ``pt_in`` and ``pt_out`` is the westernmost. The positions of every
pin are those of ``kiewa_mqd.lef``.

2.4 Pass-through
----------------

``pt_out`` equals ``pt_in`` of two ``clk_core`` edges earlier, in every
cycle, including during and after a core reset. The latency is fixed at two
cycles and the registers are not reset, so a column of n copies delays the
bus by 2n cycles.

Bit ``i`` of ``pt_in`` and bit ``i`` of ``pt_out`` lie at the same x, so that
the bits of abutted copies meet. The abstract check compared the x range of
all 288 pairs, in the abstract and in the routed database, and found them
equal (runs 21 and 26). The pass-through path between two abutted copies, timed on
the models with both clock pins reaching the edge at once, is given in the
following table.

======  ==========  ==========  =======================================
Corner  Setup (ps)  Hold (ps)   Source
======  ==========  ==========  =======================================
SS      615.6       152.5       Two copies on the models, run 26
FF      900.2       71.4        Two copies on the models, run 26
======  ==========  ==========  =======================================

The figures take the mode's uncertainty (37 ps for setup, 8 ps for hold)
and a clock slew of 25 ps at both clock pins. Any skew between the clock
pins of two copies adds to or takes from them one for one, so at FF the
lower copy's clock pin may see the edge at most 71 ps after the upper
copy's (run 26).

3 Power
=======

3.1 Supply pins
---------------

The block's supply pins are its M9 straps, which run north to south over
the core. M8 straps over the SRAMs join the M9 straps inside the block and
are also pins, but the top connects to the M9 straps. The straps of run
20's abstract are given in the following table, for R0.

======  =====  ============  =========================  ====================
Net     Count  Width (um)    x of the west edge (um)    y (um)
======  =====  ============  =========================  ====================
VDD     38     0.800         4.426 + 5.4 k, k = 0..37   1.071 to 228.190
VSS     38     0.800         2.626 + 5.4 k, k = 0..37   1.040 to 228.159
======  =====  ============  =========================  ====================

The top connects either with M9 straps at the same x that meet the block's
straps at their ends, entering the outline by 1.04 to 1.25 um, or from the
layer above through V9 anywhere along them. In an abutted column the straps
of two copies are 2.3 um apart end to end and are joined by the top's M9.
The top's M8 straps must stop at the outline, since the block's M8 holds
the landings of its via stacks under every M9 strap.

3.2 Static drop
---------------

The block's own static drop is measured by sign-off from ideal supplies at
its M9 pins, at the power of the bench's sustained workload. The figures
and the share of the 2.5% budget of each rail left to the top, since the
drops of the two levels add, are given in the following table.

================================  ================  ================  ==========================
Item                              VDD               VSS               Source
================================  ================  ================  ==========================
Power, workload, TT, mode func    63.7 mW                             Sign-off power, run 26
Of which SRAMs (Liberty)          47.4 mW                             Sign-off power, run 26
Block drop                        1.00% (6.97 mV)   0.63% (4.40 mV)   Sign-off ir, run 26
Left to the top                   1.50%             1.87%             2.5% less the block drop
================================  ================  ================  ==========================

At 0.70 V the top's share is 10.5 mV on VDD and 13.1 mV on VSS at each
copy's M9 pins (run 21: 12.7 mV on VDD). The flow's own drop analysis, with its default activity,
read 13.8 mV on VDD at SS in the final report of run 21's timing ECO.
The sign-off figure, from the bench's activity, is the one budgeted here.

4 Clocks
========

4.1 Insertion delay
-------------------

The insertion delay runs from the edge at the block's clock pin to the
clock pins of its registers and SRAMs. It is given below for a slew of 40 ps
at the clock pin, from the models' clock tree path arcs, with the grade's
early derate on the earliest figure and its late derate on the latest.

=========  ======  =============  =============  ===========================
Clock      Corner  Earliest (ps)  Latest (ps)    Source
=========  ======  =============  =============  ===========================
clk_core   SS      238.6          337.2          Model ``kiewa_mqd_ss.lib``,
                                                 run 21
clk_core   FF      152.4          212.0          Model ``kiewa_mqd_ff.lib``,
                                                 run 21
hclk       SS      111.5          160.3          Model, run 21
hclk       FF      66.8           99.5           Model, run 21
=========  ======  =============  =============  ===========================

On run 21, ``make check-skew`` found the latest ``clk_core`` arrival at a
register and not at an SRAM clock pin, at SS and at FF. The models give the
figures at slews of 10 to 90 ps.

4.2 Mean arrival
----------------

The port budgets count from the mean clock arrival at the block's registers,
which sign-off measures with the SDC's driving cell (BUFx4_ASAP7_75t_L) on
the clock port, so it includes that buffer's delay. The figures are given
below.

=========  ==================  ==================  ==========================
Clock      Mean at SS (ps)     Mean at FF (ps)     Source
=========  ==================  ==================  ==========================
clk_core   302.7               181.8               Sign-off clocks, run 26
hclk       137.2               79.0                Sign-off clocks, run 26
=========  ==================  ==================  ==========================

Every register on a ``clk_core`` port path lies within 19.7 ps of the mean at
SS, and every one on an ``hclk`` port path within 15.3 ps (sign-off clocks,
run 26, mode ``func``). The top balances its tree so that its launching and capturing
registers see the edge when the block's registers see it on average, that
is this mean after the edge at the input of the assumed driver. ``hclk`` is
asynchronous to ``clk_core``, and the top must not time paths between them.

5 Port timing
=============

Each port has a budget outside the block, counted from the mean clock
arrival. An input's data reaches the pin at most the budget after the edge
at the mean arrival. For an output, the budget is the time that the top
takes from the pin to its capturing register, setup included, up to the
next edge at the mean arrival. Every input is driven by a
BUFx4_ASAP7_75t_L and every output loads 10 fF. The budgets are given in
the following table.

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

The hand-off SDC states each budget as a ``set_input_delay`` or
``set_output_delay`` with ``-reference_pin`` on the clock pin of the register
nearest the mean arrival at SS and FF together. On run 26 these are
``u_apply.g_lane[1].q3_bid_low[19]$_DFF_P_/CLK`` for ``clk_core`` and
``u_ahb_slave.write_high[13]$_DFF_P_/CLK`` for ``hclk``. The drivers and
loads stand as ``set_driving_cell`` and ``set_load``. A top that times the
block through its models needs no budget, since it times its own paths to
the model's pins, whose arcs already count from the clock pin.

The resets have no budget. Each is bounded to 1,241.2 ps from its pin to
the reset synchronizer, with the removal check dropped, since it has no
clock to hold against. Of the pass-through paths, 524 ps are inside the
block on each side (Kiewa-MQD mass-quote delta decoder, section 10.1).

6 Resets
========

6.1 Each reset alone
--------------------

Each reset is asserted asynchronously at a synchronizer of its own domain
and released through it. The synchronizer's output passes through two plain
flops, so that the reset reaches every register at one clock edge. What
each reset alone does is given in the following table.

============  ==============================================================
Reset         Effect
============  ==============================================================
rst_core_n    ``in_tready``, ``rs_valid`` and ``out_tvalid`` fall at the edge
              at which the synchronous reset asserts. The pipeline, queues,
              output buffer and counters are cleared. After release a sweep
              of 256 cycles writes "no quote" to every series, closes every
              session and disables every class, with ``in_tready`` low. AHB
              accesses to core resources end with ERROR until the sweep ends,
              except as given in Kiewa-MQD mass-quote delta decoder, section
              7.2. The pass-through registers are not reset.
hresetn       The AHB slave is cleared and a pending access is abandoned.
              ``ahb_hreadyout`` stays high and ``ahb_hresp`` OKAY. The core
              keeps running with its limits and table.
============  ==============================================================

Either reset clears both ends of the AHB crossing's handshake (Kiewa-MQD
mass-quote delta decoder, section 7.2).

6.2 rst_core_n
--------------

The top must guarantee the following.

- ``clk_core`` runs while ``rst_core_n`` is low and after it rises, since
  the registers take the reset synchronously. The synchronizer's output
  asserts at the second ``clk_core`` edge after assertion and releases at
  the fourth edge after release, and the registers follow at the next edge.
- ``rst_core_n`` is free of glitches, since any low pulse, however short,
  resets the core.
- Assertion and release need no timing relation to ``clk_core``. The copies
  retime the release each on its own, so copies released by one signal may
  leave reset one cycle apart, and the first decoded message follows the
  sweep.
- ``hclk`` runs from the assertion of ``rst_core_n`` to the end of the
  sweep, with ``hresetn`` high or low. If ``hclk`` is stopped in that time,
  the first core access after it starts again may end with ERROR.

6.3 hresetn
-----------

The top must assert ``hresetn`` asynchronously and release it synchronously
to ``hclk``, as AMBA requires, and the same ``hresetn`` must reset the AHB
master of the block's slave. The slave's transfer state, ``ahb_hreadyout``,
``ahb_hresp`` and the crossing's request flop take ``hresetn`` directly.
``ahb_hreadyout`` is high while ``hresetn`` is low and from the first cycle
after, and an address phase at the first ``hclk`` edge after the release is
taken, whichever slave drives HREADY. An access to a core resource made
before the crossing is awake is held with wait states and then performed,
also after a core reset that fell while ``hresetn`` was low, so ``clk_core``
must run when the first such access is made. An access that meets the core
sweep ends with ERROR or waits until the sweep has ended (Kiewa-MQD
mass-quote delta decoder, section 7.2).

The core decodes while ``hclk`` is stopped or ``hresetn`` is low. Only AHB
accesses need ``hclk``.

7 Scan
======

Every flop is on one of eight chains except 16 with an asynchronous reset,
which are the four asynchronous stages of the reset synchronizers and the
12 flops of the AHB slave and crossing that take ``hresetn`` directly
(section 6.3). Both clocks shift at 100 MHz (10 ns) in mode ``shift``, with
``scan_en`` high. The chains are given in the following table.

=======  ==============  ===============  ========  =========  =====================
Chain    Input           Output           Clock     Flops      Polarity
=======  ==============  ===============  ========  =========  =====================
0 to 5   ``scan_in[c]``  ``scan_out[c]``  clk_core  1,525      Inverted
6        ``scan_in[6]``  ``scan_out[6]``  clk_core  1,523      Inverted
7        ``scan_in[7]``  ``scan_out[7]``  hclk      292        Not inverted
=======  ==============  ===============  ========  =========  =====================

The lengths and polarities, and the 16 flops outside the chains, are those
of the scan-shift simulation of run 21 (Kiewa-MQD scan and reset
simulations, section 1). ``scan_en`` is the scan enable of every scan flop
and the test enable of every clock gate. In mode ``func`` it must be held
low. In mode ``shift`` it switches between shift and capture on every
pattern, so it is timed at the 10 ns period to every SE pin, with a budget
of 3,000 ps from the mean arrival of each clock. Each SE pin is checked for
setup and hold against its own clock, as given in the following table. The
paths from one clock's budget to the other clock's registers are crossings,
bounded by the shift period (10 ns), and every hold check stays.

==========  ===================================  ==========  ==========
Clock       SE pins checked                      Max (ps)    Min (ps)
==========  ===================================  ==========  ==========
clk_core    Chains 0 to 6, clock gates on        3,000       0
            ``clk_core``
hclk        Chain 7, clock gates on ``hclk``     3,000       0
==========  ===================================  ==========  ==========

The shift models carry ``scan_en`` setup and hold arcs to both clock pins
(Kiewa-MQD hand-off views, section 4.2).

The scan pins lie on the west edge below the resend pins (section 2.3). The
top may join the chains of the eight copies into longer chains or bring all
64 to its test controller. Chains on the same clock can be joined from one
copy's ``scan_out`` to the next copy's ``scan_in``, and the models carry
the scan inputs' setup and hold and the scan outputs' clock to output for
timing those joins. Chain 7 must not be joined to a ``clk_core`` chain
without a lockup latch.

A top that holds ``scan_en`` high while it times the block's netlist must
use copies of the kit's sequential libraries without the clock gates'
falling-arc condition, as the views do (Kiewa-MQD hand-off views, section 4.1).
Otherwise OpenSTA passes no rising edge through a gate held open, and every
gated register drops out of timing.

8 Estimates
===========

The kit's SRAM views are typical only and abstract only. The figures that
rest on them are therefore estimates:

- arcs whose paths pass through an SRAM, timed with the typical view at
  every corner and a derate of 1.144 late and 0.900 early,
- the insertion delay to the SRAM clock pins, which load 25 fF each,
- the power of the SRAMs (47.4 of 63.7 mW on run 26) and the static drop
  that follows from it,
- the stream, whose 13 SRAM instances refer to cells without shapes
  (Kiewa-MQD hand-off views, section 3.1).
