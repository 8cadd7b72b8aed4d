====================================
Kiewa-MQD scan and reset simulations
====================================

1 Scan shift
============

1.1 Setup
---------

The scan-shift simulation flushes a pattern through every chain of the
gate-level netlist that the flow writes after stitching. The netlist is
simulated under Icarus Verilog with the kit's Verilog models of the standard
cells and the project's SRAM models (``rtl/models``), which are in no chain.
The kit has Verilog models for RVT only, so each LVT and SLVT cell in the
netlist is given the RVT model of the same function under its own name. The
timing section of every model (timing checks and the gates that compute their
conditions) is left out, because the simulation has zero delay. These copies
are written under ``build/sims`` at run time.

Before the simulation, ``tests/scan/scan_netlist.py`` traces the netlist. It
follows each chain from ``scan_in`` to ``scan_out`` through buffers and
inverters, and counts its flops and inversions. It also checks that every
scan flop lies on exactly one chain, that the SE pin of every scan flop and
clock gate is driven from ``scan_en`` without inversion, and that every flop
of a chain is clocked from the chain's own clock port. A chain that cannot be
traced is still shifted, so that the simulation reports what reaches its
``scan_out``.

The walk from an SE or CLK pin back to its port passes buffers, inverters
and, for clocks, clock gates, and it ends at a port, at another cell, or at
a net that it has already passed (a loop). Run 09's repair built buffer
chains of more than 64 cells on ``scan_en``, which the walk's former limit
of 64 stages reported as faults. ``tests/scan/test_scan_source.py``, run by
``make unit``, gives the walk three netlists of ``tests/cases/scan_enable_tree``
(written by ``make_cases.py`` there), each with one scan flop behind 80
buffers: rooted at ``scan_en`` (``good.v``), rooted at ``test_mode``
(``bad_source.v``) and closed in a loop (``bad_loop.v``). It passes when the
walk returns ``scan_en``, ``test_mode`` and a loop. With the former 64-stage
limit put back into a scratch copy of ``scan_netlist.py`` the test failed on
``good.v`` and ``bad_source.v`` (status 1), as it must.

1.2 Stimulus
------------

``scan_en``, ``rst_core_n`` and ``hresetn`` are held high, and every other
input is low. The four reset synchronizer flops are not in scan and play no
part. Both clocks run at 10 ns, as in mode ``shift``. Chains 0 to 6 are
shifted by ``clk_core`` with ``hclk`` held low, and chain 7 is then shifted by
``hclk`` with ``clk_core`` held low. A flop on the wrong clock therefore
breaks its chain, where running both clocks together would shift it in step.

Each chain is driven with 0011 repeated, advanced by one bit for each chain
number, and a marker 01111110 starting at cycle 16 + 8c for chain c. The
marker cannot appear in the repeated pattern, and its start differs between
chains, so swapped chains show as wrong lengths. ``scan_in`` changes while the
clock is low and ``scan_out`` is sampled 1 ns before each rising edge, so a
bit driven in cycle t appears in cycle t + n for a chain of n flops. Every
SDFH flop has only an inverted output, so the bit appears inverted when n is
odd.

1.3 Pass criteria
-----------------

A run passes when every condition in the following table holds.

===============================  ==============================================
Item                             Condition
===============================  ==============================================
Chain length                     Marker delay equals the flops counted in the
                                 netlist
Polarity                         Marker polarity equals the inversions counted
                                 in the netlist
Content after the flush          Every sample from cycle n to the end equals the
                                 driven bit, inverted when the chain inverts,
                                 and is never unknown
Clock gates                      Every ICG passes each shift edge of its clock
                                 (edges at GCLK equal the cycles shifted)
Netlist trace                    No error (section 1.1)
===============================  ==============================================

The run shifts the longest ``clk_core`` chain plus 104 cycles, and chain 7
plus 112 cycles. The samples before cycle n are unknown, since flops start
unknown in a four-state simulation, and their count is reported as a second
measure of the length.

1.4 Results
-----------

The netlist of run 10's timing ECO (``6_final.v`` of variant ``eco``)
passes: its 8 chains flush all 10,965 scan flops. The 16 DFFASRHQNx1 flops
outside scan are the four asynchronous stages of the reset synchronizers
and 12 flops of the AHB slave that take ``hresetn`` directly since the
DR-19 fix, because the kit has no scan flop with an asynchronous reset.
Those 12 flops are therefore not tested by scan. The sign-off gatesim check
of run 10 also passes, 24 of 24 bench runs on the synthesized and the final
netlists.

The chains of run 10 are given in the following table. Chains 0 to 6 are
equal cuts of the ``clk_core`` flops.

=====  ==========  =====  ========  ==========
Chain  Clock       Flops  Inverts   Result
=====  ==========  =====  ========  ==========
0      clk_core    1,525  yes       Pass
1      clk_core    1,525  yes       Pass
2      clk_core    1,525  yes       Pass
3      clk_core    1,525  yes       Pass
4      clk_core    1,525  yes       Pass
5      clk_core    1,525  yes       Pass
6      clk_core    1,523  yes       Pass
7      hclk        292    no        Pass
=====  ==========  =====  ========  ==========

The netlist trace puts every scan flop on one chain and finds the SE pins
of all 10,965 scan flops and all 842 clock gates driven from ``scan_en``::

  SE on scan_en: 10965 of 10965 flops, 842 of 842 clock gates
  SCAN SHIFT PASS: 8 chains, 10965 flops, 1629 clk_core and 404 hclk shift cycles

2 Four-state reset
==================

2.1 Setup
---------

The four-state reset simulation checks that no control output is unknown
once the resets have been applied, with every register starting unknown.
Icarus Verilog is used without random initialization, so every register and
SRAM word starts as X.

Icarus cannot parse some constructs of the RTL (packed-array constants, and
members of structures in unpacked arrays), so the RTL files of
``design.json`` are first elaborated by Yosys (``read_slang``) and written as
plain Verilog. The SRAM models and the clock gate model
(``tests/models/ICGx1_ASAP7_75t_L.sv``) are compiled as they are. Note that
the elaborated form turns every condition into a multiplexer, so an unknown
select gives an unknown result wherever the two inputs differ. This is more
pessimistic than an ``if`` statement of the RTL and close to the netlist. The
design's own assertions stay active, and a failed assertion fails the run.

2.2 Sequence
------------

Both resets are asserted at time 0 and released together at 34.3 ns, between
clock edges, after 28 rising edges of ``clk_core`` and 9 of ``hclk``. The
inputs are held at the idle values given in the following table.

============================================  ======================
Inputs                                        Value
============================================  ======================
``in_tdata``, ``in_tkeep``                    0
``in_tvalid``, ``in_tlast``, ``in_tuser``     0
``rs_ready``, ``out_tready``                  1
``ahb_hsel``, ``ahb_htrans``                  0 (IDLE)
``ahb_haddr``, ``ahb_hwdata``                 0
``ahb_hsize``                                 2 (word)
``ahb_hready``                                ``ahb_hreadyout``
``pt_in``                                     0
``scan_en``, ``scan_in``                      0
============================================  ======================

``clk_core`` runs at 1.2412 ns and ``hclk`` at 4 ns. After release, 320
``clk_core`` cycles are run, which covers the 256-cycle sweep. One AHB read
of STATUS (0x0004) follows.

2.3 Outputs
-----------

Control outputs are checked on every falling edge of their clock from the
fourth rising edge after reset assertion to the end of the run. They are
given in the following table with their value at the end of the idle run.

===================  ========  ==============================
Output               Clock     Value after the idle run
===================  ========  ==============================
``in_tready``        clk_core  1 (sweep done)
``rs_valid``         clk_core  0
``out_tvalid``       clk_core  0
``scan_out``         clk_core  0 (tied low in the RTL)
``ahb_hreadyout``    hclk      1
``ahb_hresp``        hclk      0
===================  ========  ==============================

The data buses may carry X while their qualifier is low, and they do in this
run. The qualifier of each is given in the following table.

==================================  ==================================================
Data output                         Must be known when
==================================  ==================================================
``rs_session``, ``rs_first``,       ``rs_valid`` is high
``rs_last``
``out_tdata``                       ``out_tvalid`` is high
``ahb_hrdata``                      a read data phase ends (``ahb_hreadyout`` high)
``pt_out``                          every cycle after release (``pt_in`` is known)
==================================  ==================================================

In the idle run ``rs_valid`` and ``out_tvalid`` stay low, so only
``ahb_hrdata`` (through the STATUS read) and ``pt_out`` are exercised. At the
end of the idle run ``rs_session``, ``rs_first``, ``rs_last``, ``out_tdata``
and ``ahb_hrdata`` are entirely unknown (8, 64, 64, 256 and 32 bits).

2.4 Pass criteria and results
-----------------------------

A run passes when no control output is unknown in any sample, every control
output has its value of section 2.3 at the end of the idle run, ``pt_out`` is
known after release, STATUS reads with OKAY and known data with bit 0 set, and
no assertion fails. It also requires at least one control output to be
unknown before the reset has reached the registers, which shows that the
registers did start unknown. The frozen RTL passes (run 07, own checks).
STATUS reads 0x00000001 with no wait state.

3 Testbench runs
================

3.1 Setup
---------

The top-level testbench drives every port of ``kiewa_mqd`` and checks its
outputs in every cycle. The sign-off command builds it under Verilator and
runs it once for each entry of the bench list in ``design.json``, with
``clk_core`` at 1.2412 ns and ``hclk`` at 4 ns unless the entry sets its own
periods. Each run reads its command list and its expected streams from
``tests/cases``, which ``model/gen_cases.py`` writes from the reference model.
A run passes when it ends with ``BENCH PASS``. The first failed check prints
``BENCH FAIL`` with its reason, and the run stops. ``make bench`` runs the
bench through the sign-off command, and ``make ci`` includes it.

3.2 AHB bus
-----------

The bench is the AHB-Lite master of a bus that holds this slave and one other
slave. HREADY comes from a multiplexor, as in a system. It is this slave's
HREADYOUT when the current data phase is this slave's (HSEL was high in the
address phase), and the other slave's HREADYOUT otherwise. During reset the
multiplexor points at the other slave, unless the run selects this one. The
other slave answers IDLE transfers without wait states. It inserts wait
states on its own NONSEQ transfers, either a fixed number on a transfer that
the run queues, or at random on the filler transfers of a run that sets a
wait rate (``test=ahb`` and ``test=review``). The master holds an address
phase until HREADY is high, whichever slave it addresses. In idle cycles it
drives random address and control with HTRANS at IDLE, which the slave must
ignore.

The checks on the slave are given in the following table.

==================================  ==================================================
Condition                           Check
==================================  ==================================================
``hresetn`` low                     ``ahb_hreadyout`` high, from the fourth ``hclk``
                                    edge of the power-on reset
Outside this slave's data phases    ``ahb_hreadyout`` high and ``ahb_hresp`` low,
                                    from the first cycle after ``hresetn`` rises
ERROR response                      Two cycles, ``ahb_hreadyout`` low in the first
End of each access                  Response and read data as the run expects
``hresetn`` during an access        The access is cut only where the run allows it
==================================  ==================================================

3.3 Runs
--------

The runs are given in the following table.

=================================  ===================================================
Run                                Content
=================================  ===================================================
``test=workload``                  Ascending series at line rate, rate and latency
                                   figures
``test=random``                    Random series with bank conflicts
``test=sequence``                  Sequence numbers, resend requests and sessions
``test=malformed``                 Malformed messages and entry status
``test=ahb``                       Register map and AHB writes in mid-traffic, with
                                   the other slave's wait states
``test=core_reset``                Core reset alone, accesses during a long core
                                   reset, ``hresetn`` held over a core reset
``test=hclk_reset``                ``hclk`` reset alone, and accesses in the first
                                   cycle after it
``test=backpressure``              Output backpressure, drain of a full output buffer
``test=review``                    Findings of the Kiewa-MQD design review record
``test=mixed``                     Random traffic under backpressure on both streams
``test=boundaries``                Entry boundaries at every byte offset
``test=crossing +core_ns=5.0``     ``clk_core`` slower than ``hclk``, ``hclk`` resets
                                   swept across core accesses
=================================  ===================================================

The ``hclk_reset`` run ends with accesses in the first ``hclk`` cycle after
``hresetn`` rises (Kiewa-MQD interface, section 3). The run lets every access
finish, holds ``hresetn`` low for two to four cycles and queues its accesses
meanwhile. The first is driven as ``hresetn`` rises, so its address phase
meets the first rising edge of ``hclk`` after the release. With HREADY from
this slave, and again from the always-ready other slave, the first access is
in turn an ID read, a LIMIT read, a LIMIT write, a SEQ write followed by
pipelined accesses, and an unmapped read that must end with ERROR. STATUS is
read after the ERROR with bit 0 left free, since it can read 0 until the
crossing is awake. Six more resets give the first cycle to a transfer of the
other slave with 0 to 5 wait states, so that the address phase of this slave
meets each of the second to seventh edges after the release. Later reads
check that each write was performed. The sign-off command allows at most 12
runs, and the list already held 12, so these accesses were added to the
``hclk_reset`` run instead of a run of their own.

The ``backpressure`` run ends with the drain of a full output buffer. The
class 0 row is set to tick 1, band 0xFFFF and maximum size 0xFFFFFF, and
session 1 is logged on at 1. Every message is a header with a count of 2 and
one word with two 8-byte opening entries of series 0 and 1, which never
meet an issue rule. With ``out_tready`` low, 75 messages are offered back to
back. The input is held after about 137 words, and ``out_tready`` rises 50
cycles later. The messages that follow carry an idle cycle before each
word with a probability of 1, 0.5, 0.2 and 0.05 in four rounds. The entries
of the last 60 messages of each round must leave within 14 cycles of their
last word. The number of draining messages before them (120, 200, 450 and
1,500) lets the buffer drain at the rate the input leaves free.

The ``core_reset`` run ends with two sets of core accesses. In the first,
``rst_core_n`` is held low for 16,114 cycles (20 us) while 24 core accesses
are spread over that time behind transfers of the other slave with 180
wait states. Each must end with ERROR while ``rst_core_n`` is still low, and
the rows written are read back after the sweep. In the second, ``hresetn``
falls just after an ``hclk`` edge, and 3 to 6 cycles later ``rst_core_n``
is pulsed low for 0.3 to 3 ns. The bench waits for the end of the sweep
(``in_tready`` high) and 20 to 220 more ``clk_core`` cycles, then releases
``hresetn`` just after an ``hclk`` edge. At the next edge it presents a
LIMIT_HI write of class 9 (0x104C, 0x80000001) or a COUNT[0] read, which
must take wait states and end with OKAY. The written row is read back.
Twelve trials draw the delays at random and alternate the write and the
read. These cases were also added to existing runs because of the limit
of 12 runs.

The output buffer also has a unit bench, ``tests/unit/mqd_out_buffer_tb.sv``,
which ``make unit`` builds for ``LANES`` = 2 and 3. It drives result words
at the buffer's O1 inputs and keeps the words inside within the 128 credits
of the sequencer. Each round fills the buffer with ``out_tready`` low until
the credits run out and for 50 more cycles, then raises ``out_tready``. The
bench checks the order and content of every word. After the rise it counts
the cycles with ``out_tvalid`` low while a word taken two or more edges
earlier is still inside, and at most one is allowed. Words that arrive in
the last 300 cycles of a round must leave within four cycles of O1 (C14).
The rounds use headers with two entries a word and gaps as in the
``backpressure`` run. With three lanes, further rounds use headers with two
cycles of three entries, so that some cycles form two words. Two idle
cycles follow each of those messages, since they form four words in three
cycles.

The bench does not count a low cycle while the only words inside were taken
at the last edge. Counted so, the fixed buffer shows 2, 70 and 224 low
cycles at gap rates 0.5, 0.2 and 0.05 (``LANES`` = 2, seed 1). These are
words that go through the FIFO while it is nearly empty, since placement is
decided before ``out_tready`` is known, and they take two cycles more than
through the bypass (13 against 11, Kiewa-MQD mass-quote delta decoder,
section 10.2). The ``backpressure`` run checks latency only and does not
count low cycles.

3.4 Results
-----------

On the RTL before the fix of review finding DR-19 (Kiewa-MQD design review
record), every run fails at the fourth ``hclk`` edge of the power-on reset,
for example::

    BENCH FAIL hclk_reset: AHB reset: hreadyout 0 while hresetn is low, expected 1 (core cycle 14, hclk cycle 4, command 0 op 0x00, time 17370)

A copy of the bench without the two HREADYOUT checks was also run on that
RTL. The ``hclk_reset`` and ``crossing`` runs then fail on the first read
after an ``hclk`` reset, before the new accesses, because HREADY comes from
the other slave after reset::

    BENCH FAIL hclk_reset: AHB read 0x2018: 0x4b4d5144, expected 0x00000001 or 0x00000009 (core cycle 1164, hclk cycle 361, command 56 op 0x04, time 1445370)

The first-cycle accesses were therefore also run alone, after the power-on
reset. Their outcomes are given in the following table with those after the
fix (commit acc7adc), where the bench was run with every check in place.

======================================  ============================  ==========
Access                                  Before the fix                After
======================================  ============================  ==========
ID read, HREADY from this slave         Held by HREADYOUT low for at  0x4B4D5144
                                        least 4 edges, 0x4B4D5144
ID read, HREADY from the other slave    Not seen, reads 0x00000000    0x4B4D5144
ID read behind 0 to 2 wait states       Not seen, reads 0x00000000    0x4B4D5144
ID read behind 3 to 5 wait states       ERROR                         0x4B4D5144
======================================  ============================  ==========

After the fix all 12 runs pass (sign-off bench check, 16 of 16 items). The
coverage check gives 99.44% of lines and 98.20% of branches, with the same
uncovered points as the bench before this change on the same RTL, and the
mutants check catches 27 of 30 mutants and 20 of 20 in control logic.

The drain and first-access cases were run on the RTL before the fixes of
the output buffer and the crossing. The ``backpressure`` run failed in its
first round, and the ``core_reset`` run at its first trial after the core
reset pulse::

    BENCH FAIL backpressure: entries of items 3120 to 3299 left up to 249 cycles after their last word, bound 14 (core cycle 8748, hclk cycle 2716, command 160 op 0x1e, time 10865326)
    BENCH FAIL core_reset: AHB write 0x104c size 2: ERROR, expected OKAY (core cycle 44951, hclk cycle 13957, command 1046 op 0x0c, time 55829370)

The unit bench failed every round at both lane counts, for example::

    ERROR: pairs, gap after every word: 599 cycles with out_tvalid low while words were buffered, at most 1 allowed (cycle 1511, LANES 2)

The accesses during the long core reset passed on that RTL, as they must. A
copy of the case with the reset cut to 2,000 cycles failed as expected::

    BENCH FAIL core_reset: AHB write 0x104c ended after rst_core_n rose, expected its ERROR while the reset is low (core cycle 30236, hclk cycle 9388, command 1009 op 0x15, time 37553370)

With the fixes all 12 runs pass, with entries back at 11 cycles after the
drain at gap rates 1, 0.5 and 0.2 and at 13 cycles at 0.05. The runs take
2.6 s of processor time in all (1.7 s before), of which ``core_reset`` takes
1.0 s and ``backpressure`` 0.4 s.

4 Bad inputs
============

Each simulation is run once on a bad input by a make target that passes only
when the simulation fails and names the fault. The cases, under
``tests/cases``, are given in the following table.

======================  ======================  ===============================  ===========================
Target                  Case                    Fault                            Expected report
======================  ======================  ===============================  ===========================
``scan-shift-bad``      scan_broken_chain       SI of flop 700 of chain 3 tied   ``FAIL chain 3``, marker
                                                low (flops counted from 0)       never seen
``xprop-bad``           xprop_unreset_rs_valid  Reset of ``rs_valid`` removed    ``FAIL rs_valid unknown``
                                                from ``mqd_seq_tracker``
======================  ======================  ===============================  ===========================

The broken netlist is written from the netlist under test by
``scan_netlist.py break``, and the RTL variant by
``tests/xprop/make_variant.sh``, which applies the case's sed script to a copy
of ``rtl/`` and fails if nothing changed. Both are written under
``build/sims``. The netlist trace also rejects the broken netlist (chain 3
ends after 700 flops and 825 flops are left outside any chain), but the target
requires the simulation's own report.

5 Running
=========

The targets are defined in ``tests/sims.mk`` and are given in the following
table with their run times. The times were measured beside flow jobs on the
same machine when the targets were added (commit 13a079b), before the flow
wrote a final netlist.

==========================  =================================================  ========
Target                      Action                                             Time
==========================  =================================================  ========
``make scan-shift``         Scan shift of ``SCAN_NETLIST``, by default         250 s
                            ``6_final.v`` of the flow results
``make scan-shift-bad``     The same on the broken copy of ``SCAN_NETLIST``    237 s
``make scan-netlist``       Netlist of ``SCAN_ODB`` (by default the placed     2 s
                            database) into ``build/sims``
``make xprop``              Four-state reset simulation of ``rtl/``            15 s
``make xprop-bad``          The same on the RTL variant                        15 s
``make sims``               All four simulations
==========================  =================================================  ========

The simulations have zero delay, so they check connectivity and function
only. Shift timing and hold are checked by static timing in mode ``shift``.
