=================================================
Run 10: timing ECO in the chain and release 1.0
=================================================

Run 10 is ``make signoff FLOW_THREADS=10 SIGNOFF_RECORD=--record`` from a
clean clone of commit 473db90, with an empty build folder and an empty
HOME. It is the first run in which ``make signoff`` builds the timing ECO
after the final stage and signs off its database (variant ``eco``). The
ECO did not route clean at that commit, so the run was stopped there, and
the clone was brought to commit 109b33e, which changes only the ECO stage
and documents. ``make eco`` then reused every flow stage by its key and
built the ECO. The views, their commit, the release sign-off and the own
checks followed in the same clone, as listed in section 5.

1 Flow stages
=============

The flow stages are those of run 09, and the route stage's join now takes
the tree builder's non-default rule off the root nets. Every count that
both runs print is equal: 743 gate clones, the clock cells by kind, 7,411
hold buffers after the tree and 311 after global routing, and the second
pass's router violations in each iteration (19,782, 2,794, 1,545, 32, 4,
4 and 0). The stage times on 10 threads are given in the following table.

==============  ========  ========
Stage           Run 09    Run 10
==============  ========  ========
Synthesis       183 s     111 s
Floorplan       84 s      60 s
Placement       465 s     428 s
Clock tree      525 s     500 s
Global route    648 s     661 s
Route           2,358 s   2,429 s
Final stage     241 s     279 s
==============  ========  ========

The clock tree holds 566 tree buffers, 842 clock gates, 1,177 balance
buffers, 429 dummy loads and 13 SRAM leaf buffers::

  [INFO FLW-0980] 152 clock gates, 743 clones added, 0 gates left whole
  [INFO FLW-0981] Clock cells: tree 566, load 429, gate 842, balance 1177, sram 13;  50 leaf drivers resized

2 Timing ECO
============

The ECO reads the SS and FF parasitics that the sign-off command's
parasitics check writes on the flow's database. Before its repair it read
the sign-off figures of run 09 within half a picosecond (setup +2.1 ps,
hold -2.1 ps at FF on ``pt_in[287]``, 9 slew pins). Three versions were run
in the clone, and their results are compared in the following table.

=========================================  ======================  ====  ==========================
ECO                                        Cells                   Nets  Router at its end
=========================================  ======================  ====  ==========================
Script of 3915a96, drivers resized         1 added, 2 resized      6     13 violations, twice
c91c36c, ``repair_design`` on              3 added                 6     19 violations
109b33e, hold alone                        1 added                 2     0
=========================================  ======================  ====  ==========================

The first ran inside ``make signoff``, whose settings were read at 473db90
(three router runs), with the ECO script of 3915a96, which was pulled into
the clone before the ECO began and adds the new routing of the nets named
in violations. After the router's first run stopped with DRT-1231 on
``spare_29_0/D``, the second left 13 violations on the two nets of the
resized BUFx5 and 8 nets beside them. The third, after those 10 nets lost
their wires and had new guides, ended with the same 13 at the same places,
and the run was stopped. The second ECO, with the driver resizing off and
``repair_design`` on, put one buffer on each of the two slew nets and
ended with 19 violations on them, and was stopped as well. The third
routed clean in one router run::

  [INFO RSZ-0032] Inserted 1 hold buffers.
  [INFO FLW-0995] ECO cells: 1 added, 0 resized or moved, 0 removed
  [INFO FLW-0996] ECO nets: 2 with new or moved pins, their wires removed
  [INFO DRT-0199]   Number of violations = 0.

The stage's own extraction after the repair read::

  ECO summary
                               before      after
    slow setup WNS (ps)           2.1        2.7
    fast hold WNS (ps)           -2.1        6.4
    hold endpoints                  1          0
    slew violations                 9          9
    DRC violations                  -          0

It took 1,452 s, of which the sign-off parasitics check took 266 s.

3 Sign-off
==========

``signoff run signoff/kiewa_mqd.toml --record -j 6 --out build/signoff/full``
at commit 904b22a, with the views committed, gave SIGNOFF OPEN with 28
checks passed. The one open check is slew at SS, under its pending row::

  OPEN  electrical   11 of 13 items passed, 299 s
          fail slew/func/SS: 9 pins over; worst wire36613/A 0.1718 ns (at most 0.16), _056008_/B 0.1702 ns (at most 0.16)
  SIGNOFF OPEN kiewa_mqd (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, levels, faults, record

The ECO's hold buffer cleared run 09's hold miss, and its routing is clean
at sign-off (routing, drc and lvs pass). The main figures against run 09
are compared in the following table.

=================================  ==================  ==================
Figure                             Run 09              Run 10
=================================  ==================  ==================
Setup, SS, func                    +2.6 ps             +2.3 ps
Hold, FF                           -1.7 ps             +6.1 ps
Hold, SS                           +17.3 ps            +22.5 ps
Slew over 160 ps at SS             9 pins, 171.8 ps    9 pins, 171.8 ps
Clock slew at TT                   56.9 ps             56.9 ps
Cells, routed                      81,503              81,504
Power, workload, TT                64.2 mW             64.2 mW
IR drop, VDD                       0.69%               0.69%
Router violations                  0                   0
Verdict                            SIGNOFF FAIL        SIGNOFF OPEN
=================================  ==================  ==================

The worst paths of mode func are a port path into a clock gate at SS and
a pass-through port path at FF::

  Startpoint: out_tready (input port clocked by clk_core)
  Endpoint: u_out_buffer.u_bypass_gate.u_icg_leaf17
            (rising clock gating-check end-point clocked by clk_core)
                                          0.0023   slack (MET)

  Startpoint: pt_in[285] (input port clocked by clk_core)
  Endpoint: u_passthru.north[285]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk_core)
  Path Type: min
                                          0.0061   slack (MET)

The run rewrote ``runs/signoff.csv`` (commit 459a76d). The release run
followed at that commit:

``signoff run signoff/kiewa_mqd.toml --release -j 6 --out
build/signoff/release`` gave SIGNOFF FAIL with 29 checks passed. A release
allows no open item, so the slew check that stood open under its pending
row fails there, and the record check, which compares the figures with
``runs/signoff.csv``, passed::

  FAIL  electrical   11 of 13 items passed, 265 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF FAIL kiewa_mqd (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, levels, faults

``make views-sdc-check`` then read each hand-off SDC with the hand-off
netlist and SPEF in OpenSTA and gave the sign-off slack within 0.434 ps at
SS and FF in both modes (setup 2.706 ps against 2.321 ps at SS in mode
func, hold 6.389 ps against 6.143 ps at FF).

4 Own checks
============

``make own-checks`` on the ECO's database failed only on the trunk report,
which finds the same 444 exceptions on 60 of 1,521 trunk nets as run 09,
since the ECO touched no clock net. The skew check read 50.4 ps at SS and
30.2 ps at FF (run 09: 50.7 and 29.9 ps), the outline 52.96% starting
utilization at an aspect of 1.099, and the SLVT share 4.1%. The scan-shift
simulation passed on the ECO's netlist, with every chain complete and the
SE pin of all 10,965 scan flops and 842 clock gates traced to ``scan_en``::

  SE on scan_en: 10965 of 10965 flops, 842 of 842 clock gates
  SCAN SHIFT PASS: 8 chains, 10965 flops, 1629 clk_core and 404 hclk shift cycles

The four-state reset simulation passed, and every bad case failed as it
must.

5 Steps and views
=================

The steps after the flow stages are listed in the following table, in
the order in which they ran in the clone.

=====================================================  ========  ==============================
Step                                                   Commit    Result
=====================================================  ========  ==============================
``make signoff`` (flow stages, then the ECO)           473db90   Stopped in the ECO
``make eco``, driver resizing off                      c91c36c   Stopped, 19 violations
``make eco``                                           109b33e   Done in 1,452 s
``make views``                                         bb0f1a6   Every view but the trunk
                                                                 report, in 19 minutes
``make views-commit`` and a commit of ``views/``       904b22a   LEF and six Liberty files
``signoff run ... --release --record``                 904b22a   Refused (SIGNOFF ERROR)
``make views-sdc-check``                               904b22a   Stopped in its SDC step
``make views-sdc``, ``make views-trunk``               904b22a   SDCs written, trunk fails
``signoff run ... --record``                           904b22a   SIGNOFF OPEN, 28 passed
``signoff run ... --release``                          459a76d   SIGNOFF FAIL, 29 passed
``make own-checks``, beside the views                  bb0f1a6   Trunk report failed
``make views-sdc-check``                               459a76d   Within 0.434 ps, passed
=====================================================  ========  ==============================

The sign-off command refuses ``--record`` together with ``--release``
("CI and releases compare figures with the record; write it in a run of
your own"), so the record and the release are two runs. The first
``make views-sdc-check`` was stopped by hand, since it writes the SDC views
again and the release had to wait for it; the SDC views were then written
once more by ``make views-sdc``.

``make own-checks`` and ``make views-sdc-check`` are steps of ``make
signoff``. They were run by hand here because the run's ``make signoff``
had been stopped in the ECO.

6 Not run or not checked
========================

``make signoff`` was not run again from a clean checkout at the release
commit. The release commit differs from 473db90 in the ECO stage, the
committed views, the records and the documents, and the flow stages were
reused by their keys, which hash the content of their inputs. The slew
misses at SS and the trunk exceptions are open (sections 3 and 4).
``make views-check-bad`` was not run on run 10's views. The hold
repair was not moved after global routing, and the balance buffers were
not reduced.
