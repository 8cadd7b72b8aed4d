================================================
Run 20: full flow with the trunk reroute passes
================================================

Run 20 is ``make signoff FLOW_THREADS=10 SIGNOFF_RECORD=--record`` with an
empty HOME in a clean checkout of commit c579101, started at 19:18 UTC on a
machine with no build results, so every stage ran from synthesis. It is
the first full run of the route stage's trunk pass with M5 closed outside
windows of 0.3 um round the trunk pins and reroute passes in sessions of
their own (the fourth attempt at the trunk rule; Kiewa-MQD layout checks,
section 5.4). The stages' own times were::

  synth: done in 121 s, key 90fb4551d96dfe15
  floorplan: done in 68 s, key 113f6b1da00ddcd5
  place: done in 386 s, key 0aee231bdb7f1635
  cts: done in 521 s, key 31dff14f47a2b49a
  grt: done in 820 s, key bbbb378abe405371
  route: done in 5147 s, key 04e7cb708951bbb7
  finish: done in 275 s, key 07d498c503e834c8
  eco: done in 2840 s, key c7dbabac5a709b11, results in .../eco

The stages up to the ECO's database took 10,178 s (2 h 50 min) in all.

1 Route stage
=============

The route stage's steps, from their logs (10 threads):

======================  ==========  ========  ====================================
Step                    Time        Memory    Result
======================  ==========  ========  ====================================
Trunk pass              10 min 24   22.6 GB   1,521 trunk nets, 0 router
                                              violations; 124 stray shapes on 29
                                              trunk nets
Reroute pass 1          12 min 0    21.8 GB   29 nets routed again; 2 left
Reroute pass 2          9 min 33    21.4 GB   2 nets routed again; 1 left
Reroute pass 3          10 min 20   21.3 GB   1 net routed again; 2 left
Trunk report            .           .         5 exceptions on 2 trunk nets
Second pass             42 min 12   35.7 GB   0 violations, 0 antenna
                                              violations
Join, fill, final       5 min 12    3.4 GB    ``6_final.odb``
======================  ==========  ========  ====================================

The trunk pass found the same 124 stray shapes on 29 nets as run 19 from
run 13's global route. The third reroute pass, the last that
``TRUNK_REROUTE_PASSES`` (3) allows, left two trunks with stray wiring, so
the loop ended there and the trunk report on ``5_2_route_trunk.odb``
failed::

  clknet_leaf_240_clk_core                 M2  wire    2.52 um from (201.861 153.207) to (204.381 153.207)
  clknet_0_hclk                            M5  wire    0.04 um from (27.660 210.732) to (27.660 210.768)
  clknet_0_hclk                            M4  wire    7.70 um from (27.660 210.732) to (35.361 210.732)
  clknet_0_hclk                            V5  via at (27.660 210.768)
  clknet_0_hclk                            V4  via at (27.660 210.732)
  FAIL  trunk        5 trunk segments off M6 and M7 outside pin access

These are two of the four trunks that the router ripped up in run 19's
trial 19e, with the same wires: the M2 wire of ``clknet_leaf_240_clk_core``
runs between the output of ``clkbuf_leaf_240_clk_core`` and the clock pin
of ``u_out_buffer.u_out_gate.u_icg_leaf13``, 2.5 um apart, and the M4 wire
of the ``hclk`` root runs to ``clkbuf_2_3__f_hclk/A`` at x 35.44 um. The
reroute passes closed M2 to M4 only within 2 um of the lifted guides of
the trunks that they named; a trunk that the router rips up outside those
regions finds M2 to M4 open there. The reroute logs of run 20 do not name
the nets, so which pass ripped which trunk up is not known. The second
pass held the trunks, and the routed block (``make trunk-report`` on the
flow's and on the ECO's database) has the same 5 exceptions.

2 Timing ECO
============

The ECO read sign-off's parasitics of the flow's database, resized the
two slew drivers, inserted one hold buffer and removed the wires of 5
nets::

  [INFO FLW-0986] Slew: 2 drivers resized up
  [INFO RSZ-0098] No setup violations found
  [INFO RSZ-0032] Inserted 1 hold buffers.
  [INFO FLW-0995] ECO cells: 1 added, 2 resized or moved, 0 removed
  [INFO FLW-0996] ECO nets: 5 with new or moved pins, their wires removed

Its first incremental route met DRT-1231 on ``spare_29_0/D`` and
``spare_35_0/D`` after 3 min 38 s, as on runs 13 to 16, and the stage
routed again without those two tie nets' wires, to 0 violations in 991 s
(2,512 s on run 16). Its summary, before on sign-off's parasitics and
after on its own extraction::

                               before      after
  slow setup WNS (ps)           1.1        1.1
  slow hold WNS (ps)           16.2       20.8
  fast setup WNS (ps)         262.5      262.5
  fast hold WNS (ps)           -2.7        6.1
  hold endpoints                  1          0
  slew violations                 2          0
  DRC violations                  -          0

3 Views and sign-off
====================

``make views`` built every view and failed on its trunk step (5
segments). The six Liberty files built differ in content from the
committed ones of run 16, the LEF does not. ``make views-commit`` copied the LEF and Liberty files into
``views/`` of the checkout as the sign-off run started, but the rebuilt
check had read them first::

  FAIL  rebuilt      6 of 7 items passed, 4 s

That sign-off run was stopped after 13 minutes (every check that had
ended by then passed) and ``make signoff-run SIGNOFF_RECORD=--record`` was
started again in the same checkout with the views just copied. The
``make signoff`` chain went on to the SDC check, which failed for want of
sign-off's report, and to the own checks.

The second sign-off run gave SIGNOFF PASS in 1,818 s on 4 jobs::

  PASS  rebuilt      7 of 7 items passed, 4 s
  PASS  lvs          7 of 7 items passed, 228 s
  PASS  electrical   13 of 13 items passed, 411 s
  PASS  slack        42 of 42 items passed, 412 s
  PASS  clocks       16 of 16 items passed, 940 s
  PASS  routing      6 of 6 items passed, 1149 s
  PASS  drc          3 of 3 items passed, 1797 s
  PASS  mutants      2 of 2 items passed, 1818 s
  SIGNOFF PASS kiewa_mqd: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its ``--record`` renewed ``runs/signoff.csv``: setup slack, hold slack,
power and wire length moved. The main figures against run 17 (run 16's
ECO database) are compared in the following table.

=================================  ====================  ====================
Figure                             Run 17                Run 20
=================================  ====================  ====================
Setup, SS, func                    +0.8 ps               +1.1 ps
Setup, SS, shift                   +897.5 ps             +900.0 ps
Hold, FF                           +7.0 ps               +6.5 ps
Hold, SS                           +23.1 ps              +21.6 ps
Worst data slew, SS, TT, FF        149.1, 137.0, 132.3   149.1, 136.9, 131.8
Clock slew at TT                   58.4 ps               56.9 ps
Power, workload, TT                64.2 mW               64.2 mW
IR drop, VDD and VSS               0.69%, 0.64%          0.69%, 0.64%
Cells routed, no fill or taps      81,515                81,515
Wire length                        874,873 um            874,866 um
Router violations                  0                     0
Trunk exceptions                   444                   5
Verdict                            SIGNOFF PASS          SIGNOFF PASS
=================================  ====================  ====================

``make views-sdc-check``, run by hand after the sign-off, read each
hand-off SDC with the hand-off netlist and SPEF and gave sign-off's slack
within 0.843 ps at SS and FF in both modes::

  ok    setup    setup slack 1.100 ps at SS, sign-off 1.100 ps, difference -0.000 ps (at most 1.0)
  ok    hold     hold slack 6.116 ps at FF, sign-off 6.484 ps, difference -0.368 ps (at most 1.0)
  ok    setup    setup slack 899.131 ps at SS, sign-off 899.974 ps, difference -0.843 ps (at most 1.0)

4 Own checks
============

=====================  ========================================================
Check                  Result
=====================  ========================================================
Outline                aspect 1.099, starting utilization 52.96%
Skew, clk_core         49.8 ps at SS, 30.6 ps at FF (limit 80 ps)
SLVT share             4.1% (limit 35%)
Scan shift             8 chains, 10,965 flops, 1,629 clk_core and 404 hclk
                       shift cycles
Four-state reset       passed
Trunk report           failed, 5 segments off M6 and M7 outside pin access
=====================  ========================================================

Every bad case failed as it must.

5 Trials after run 20
=====================

Two trials of the reroute passes with every layer of
``TRUNK_REROUTE_LAYERS`` (M2 to M5) closed over the whole die, but round
the pins of the trunks named (0.3 um) and round the wiring of the other
trunks (0.1 um), ran on 10 threads in run 20's checkout after its sign-off
run, in flow variants of their own. 20a ran one such pass, as a copy of
``flow/trunk_route_reroute.tcl`` and ``flow/trunk_route_procs.tcl`` with
that change in a scratch folder, on run 20's ``5_2_route_trunk.odb`` after
its third pass. It named the two trunks of section 1, built 12,452
obstructions (2,929 in run 20's third pass), had 12 router violations after
the first iteration and none at the end, and left no stray trunk. The
trunk report on its database passed::

  ok    trunk        1521 trunk nets on M6 and M7 outside pin access

20b ran the route stage's trunk steps of the flow as committed after this
record (``do-5_2_route_trunk``, every reroute pass with the die closed, up
to four passes) from run 20's global route, and was stopped when the
second pass began.

Its trunk pass (8 min 40 s, 22.1 GB) found the same 124 stray shapes on
29 trunks; the first reroute pass (13 min 36 s, 21.9 GB, 12,589
obstructions) routed them again with no router violation left and left no
stray trunk, so the loop ended after one pass, and the trunk report on
``5_2_route_trunk.odb`` passed::

  Reroute pass: 0 router violations left on the trunks, 0 trunk nets with stray wiring
  ok    trunk        1521 trunk nets on M6 and M7 outside pin access

Neither trial ran the second pass, the ECO or sign-off, so no routed block
with this change exists yet.

6 Not run or not checked
========================

- The trunk rule is not met: the signed-off block has 5 exceptions on 2
  of 1,521 trunk nets (section 1), against 444 on runs 10 to 18.
- The first sign-off run of the chain was stopped by hand after its rebuilt
  check had failed on the views not yet copied; the verdict above is the
  second run's, in the same checkout with the views of this database
  committed. The SDC check was run by hand after it, since the chain's
  own SDC check ran with no sign-off report.
- No release run was made on run 20; release 1.1 (run 18) stays the last
  release.
- ``make views-check-bad`` was run on run 20's views after the record
  above, in the same checkout. Each of the three checks failed on its
  spoiled views with the items that must fail (abstract: ``pins``,
  ``plan``, ``passthrough``; stream: ``pins``; SDC: setup -13.074 ps at
  SS against sign-off's 1.100 ps), and the target ended with status 0.
- The figures of the integration notes and of the hand-off views document
  are run 17's and were not measured again on run 20's database, apart
  from those in this record.
- The picture ``r20_routed.png`` was written by ``make routed-image`` on
  the ECO's database after the ECO.

.. image:: r20_routed.png
   :width: 500
