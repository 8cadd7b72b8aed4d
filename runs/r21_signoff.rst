=====================================================
Run 21: sign-off with the trunk rule met
=====================================================

Run 21 is ``make signoff FLOW_THREADS=10 SIGNOFF_RECORD=--record`` with an
empty HOME in a clean checkout of commit eddf0f6, started at 00:34 UTC. The
commit differs from run 20's c579101 in the route stage's trunk steps
(every reroute pass closes M2 to M5 over the whole die but round the named
trunks' pins and the other trunks' wiring, at most four passes), the
records, the documents and the signoff recipe of the Makefile. The build
folder was a copy of run 20's, which had run every stage from an empty
folder, and the checkout lay at run 20's path, so the stages up to the
global route were taken by their content keys and the rest ran again::

  synth: inputs unchanged, key 90fb4551d96dfe15
  floorplan: inputs unchanged, key 113f6b1da00ddcd5
  place: inputs unchanged, key 0aee231bdb7f1635
  cts: inputs unchanged, key 31dff14f47a2b49a
  grt: inputs unchanged, key bbbb378abe405371
  route: done in 3698 s, key b6b6b812bef42e7d
  finish: done in 268 s, key a221c1b2474c9920
  eco: done in 2587 s, key 535d4ceb78d65174, results in .../eco

The route stage, the final stage and the ECO took 6,553 s (1 h 49 min).

1 Route stage
=============

The route stage's steps, from their logs (10 threads), are given in the
following table with run 20's.

======================  ====================  ====================  ==================================
Step                    Run 20                Run 21                Result, run 21
======================  ====================  ====================  ==================================
Trunk pass              10 min 24, 22.6 GB    9 min 8, 22.4 GB      1,521 trunk nets, 0 router
                                                                    violations; 124 stray shapes on
                                                                    29 trunk nets
Reroute pass 1          12 min 0, 21.8 GB     14 min 5, 21.9 GB     29 nets routed again, 12,589
                                                                    obstructions; none left
Reroute passes 2 and 3  9 min 33, 10 min 20   not needed            .
Trunk report            5 exceptions          0 exceptions          on ``5_2_route_trunk.odb``
Second pass             42 min 12, 35.7 GB    36 min 55, 34.5 GB    0 violations, 0 antenna
                                                                    violations
======================  ====================  ====================  ==================================

The reroute pass routed the same 29 trunks as trial 20b and, with M2 to M5
closed over the die, the router had nowhere below M6 to rip a trunk up to.
The loop ended after one pass::

  Reroute pass: 29 nets routed again, M2, M3, M4, M5 closed by 12589 obstructions
  Reroute pass: 0 router violations left on the trunks, 0 trunk nets with stray wiring
  0 exceptions
  ok    trunk        1521 trunk nets on M6 and M7 outside pin access

The logs of reroute passes 2 and 3 in the build folder are run 20's, copied
with it.

2 Timing ECO
============

The ECO read sign-off's parasitics of the flow's database, swapped and
resized the two slew drivers and inserted one hold buffer::

  [INFO FLW-0983] Slew: 2 of 2 drivers swapped to a faster threshold voltage
  [INFO FLW-0986] Slew: 2 drivers resized up
  [INFO RSZ-0032] Inserted 1 hold buffers.
  [INFO FLW-0995] ECO cells: 1 added, 2 resized or moved, 0 removed
  [INFO FLW-0996] ECO nets: 5 with new or moved pins, their wires removed

Its first incremental route met DRT-1231 on ``spare_29_0/D`` and
``spare_35_0/D``, as on every ECO since run 13, and the stage routed again
without those two tie nets' wires, to 0 violations in 974 s. The cause was
found after this run (section 5). The ECO's summary, before on sign-off's
parasitics and after on its own extraction::

                               before      after
  slow setup WNS (ps)           1.8        1.7
  slow hold WNS (ps)           16.5       21.4
  fast setup WNS (ps)         262.2      262.1
  fast hold WNS (ps)           -2.6        6.4
  hold endpoints                  1          0
  slew violations                 2          0
  DRC violations                  -          0

3 Views and sign-off
====================

``make views`` built every view, and every check of the views passed, the
trunk report on the ECO's database included (0 exceptions). The six
Liberty files differ in content from run 20's, the LEF does not. ``make
views-commit`` then copied the LEF and the Liberty files to ``views/``, and
the sign-off run that followed found them equal to the built ones. It gave
SIGNOFF PASS in 1,745 s on 4 jobs::

  PASS  rebuilt      7 of 7 items passed, 4 s
  PASS  lvs          7 of 7 items passed, 199 s
  PASS  slack        42 of 42 items passed, 444 s
  PASS  routing      6 of 6 items passed, 869 s
  PASS  clocks       16 of 16 items passed, 907 s
  PASS  ir           2 of 2 items passed, 1267 s
  PASS  mutants      2 of 2 items passed, 1745 s
  SIGNOFF PASS kiewa_mqd: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its ``--record`` renewed ``runs/signoff.csv``: setup slack, hold slack,
power and wire length moved. The main figures against run 20 are compared
in the following table.

=================================  ====================  ====================
Figure                             Run 20                Run 21
=================================  ====================  ====================
Setup, SS, func                    +1.1 ps               +1.7 ps
Setup, SS, shift                   +900.0 ps             +899.7 ps
Hold, FF                           +6.5 ps               +6.5 ps
Hold, SS                           +21.6 ps              +21.0 ps
Worst data slew, SS, TT, FF        149.1, 136.9, 131.8   149.1, 136.9, 131.8
Clock slew at TT                   56.9 ps               56.9 ps
Power, workload, TT                64.2 mW               64.2 mW
IR drop, VDD and VSS               0.69%, 0.64%          0.69%, 0.64%
Cells routed, no fill or taps      81,515                81,515
Wire length                        874,866 um            874,885 um
Router violations                  0                     0
Trunk exceptions                   5                     0
Verdict                            SIGNOFF PASS          SIGNOFF PASS
=================================  ====================  ====================

The chain's ``make views-sdc-check`` read each hand-off SDC with the
hand-off netlist and SPEF and gave sign-off's slack within 0.386 ps at SS
and FF in both modes::

  ok    setup    setup slack 1.707 ps at SS, sign-off 1.707 ps, difference +0.000 ps (at most 1.0)
  ok    hold     hold slack 6.444 ps at FF, sign-off 6.534 ps, difference -0.090 ps (at most 1.0)
  ok    hold     hold slack 21.401 ps at SS, sign-off 21.015 ps, difference +0.386 ps (at most 1.0)

4 Own checks
============

The own checks of the chain are given in the following table. ``make
signoff`` ended with status 0.

=====================  ========================================================
Check                  Result
=====================  ========================================================
Outline                aspect 1.099, starting utilization 52.96%
Skew, clk_core         50.1 ps at SS, 30.4 ps at FF (limit 80 ps)
SLVT share             4.1% (limit 35%)
Scan shift             8 chains, 10,965 flops, 1,629 clk_core and 404 hclk
                       shift cycles
Four-state reset       passed
Trunk report           passed, 1,521 trunk nets on M6 and M7 outside pin
                       access, 0 exceptions
=====================  ========================================================

Every bad case failed as it must.

5 DRT-1231 on the spare flops
=============================

The DRT-1231 of section 2 was traced on run 20's databases in
``pin_access`` sessions without any detailed route (Kiewa-MQD timing ECO,
section 6). The DEF writer lists the components by name, and the router
takes the first instance of each pin access class as the class's
representative. In a session read from the trunk pass's DEF, the class of
``SDFHx1_ASAP7_75t_L`` in orientation MX that holds both spare flops has
``spare_0_0`` as its first instance and gets a fourth M2 access point on
D, at 423 nm from the cell origin. In every session read from a database
the first instance is ``u_ahb_cdc.aborted$_SDFFE_PP0P_``, and the point is
rejected there. The second pass ended both tie nets' stubs on that point,
and the ECO's router, which lacks it, stopped when a worker boundary fell
between the stub end and the three points it knows. With the DEF's
components put in the block's order, and nothing else changed, the counts
and points of the database-built sessions were reached.

Trial 21a ran the route stage's trunk steps with that change (``write_def``
followed by a reorder of the COMPONENTS section in the trunk pass and the
reroute pass) from run 21's global route in a checkout of its own. The
trunk pass (8 min 36 s) and one reroute pass (13 min 48 s) left no stray
trunk, and the DEF's first component was ``_052267_``, the block's first
instance. The second pass was stopped after 4 minutes, to keep memory for
run 21's sign-off. A ``pin_access`` session set up as the second pass sets
up its own (trunks held as special nets), on each DEF, gave the following
counts.

==============================  ===================  ===================
Figure                          Run 21's DEF         Trial 21a's DEF
==============================  ===================  ===================
Component order                 by name              block's order
Valid planar access points      103                  101
Valid via access points         13,613               13,613
Master access points            14,947               14,946
Extra point                     SDFHx1 D (423, 153)  none
==============================  ===================  ===================

Every other master access point and every pin's preferred point was equal
in the two sessions. Whether the ECO then routes without DRT-1231 was not
run.

6 Release run
=============

Once ``make signoff`` had ended, ``signoff run signoff/kiewa_mqd.toml -D
variant=eco --release -j 4 --out build/signoff/release`` ran in the same
checkout, on the same database, with the views and ``runs/signoff.csv``
of run 21 and the trunk row removed from ``signoff/pending``. Every file
that it read is equal to that of commit 184dcc1, the release commit of
version 1.2, which adds only this record, the README and the documents.
It took 1,881 s and passed every check, the record check included::

  PASS  rebuilt      7 of 7 items passed, 6 s
  PASS  drc          3 of 3 items passed, 1850 s
  PASS  mutants      2 of 2 items passed, 1881 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS kiewa_mqd: 30 passed; not applicable: frozen, antenna, levels, faults

The recorded figures that the release run compared are given in the
following table.

=================================  ====================
Figure                             Release run
=================================  ====================
Setup, SS, func                    +1.707 ps
Hold, FF                           +6.534 ps
Power, workload, TT                64.219 mW
Cells at synthesis                 61,024
Die area                           47,887 um2
Decode rate, workload              1,611.3 M entries/s
Latency, conflict-free             11 cycles
=================================  ====================

7 Not run or not checked
========================

- The stages up to the global route are run 20's, reused by their keys;
  they were not run again at eddf0f6, whose changes do not enter them.
- The ECO still met DRT-1231 and passed it by routing the two tie nets
  again. The change of section 5 is in the flow after this run and has
  not been run through the second pass, the ECO or sign-off.
- A ``make routed-image`` started with ``FLOW_THREADS=4`` after the chain
  changed the synthesis key, since the thread count is part of every
  stage's key, and began synthesis again. It was stopped within a minute,
  before any stage database was written; the synthesis key was written
  back and the picture was made with ``FLOW_THREADS=10``, every stage
  reused.
- ``make views-check-bad`` was run on run 21's views after the release
  run, in a checkout of 184dcc1 on run 21's build folder. Each of the
  three checks failed on its spoiled views with the items that must fail
  (SDC: setup -12.995 ps at SS against sign-off's 1.707 ps), and the
  target ended with status 0.

.. image:: r21_routed.png
   :width: 500
