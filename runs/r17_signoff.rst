=====================================
Run 17: full sign-off at SIGNOFF PASS
=====================================

Run 17 is ``make signoff FLOW_THREADS=10 SIGNOFF_RECORD=--record`` with an
empty HOME in run 13's checkout, brought to commit 5459293, started at
05:38 UTC. The commit differs from run 16's d902ec8 only in the committed
views, the records, the README and the pending file, from which the slew
row had been removed. Every flow stage and the timing ECO were reused by
their content keys, so the database signed off is run 16's ECO database::

  route: inputs unchanged, key f9671188cf904642
  finish: inputs unchanged, key 51747f40b3d7a4e1
  eco: inputs unchanged, key 35a6c266487c947a

1 Views
=======

``make views`` rebuilt every view from that database in 38 minutes and
failed only on its trunk report (444 segments), as on run 16. The committed
LEF and Liberty files were not copied again, and sign-off's rebuilt check
found them equal to the ones just built (7 of 7).

2 Sign-off
==========

The sign-off run gave SIGNOFF PASS, the first of the project::

  PASS  electrical   13 of 13 items passed, 1703 s
  PASS  slack        42 of 42 items passed, 1707 s
  PASS  clocks       16 of 16 items passed, 2716 s
  PASS  drc          3 of 3 items passed, 3574 s
  PASS  mutants      2 of 2 items passed, 3651 s
  SIGNOFF PASS kiewa_mqd: 29 passed; not applicable: frozen, antenna, levels, faults, record

It took 61 minutes on 4 jobs. Its ``--record`` wrote the same 15 figures
as run 16, so ``runs/signoff.csv`` did not change. The main figures against
run 16 are compared in the following table.

=================================  ====================  ====================
Figure                             Run 16                Run 17
=================================  ====================  ====================
Setup, SS, func                    +0.8 ps               +0.8 ps
Setup, SS, shift                   +897.5 ps             +897.5 ps
Hold, FF                           +7.0 ps               +7.0 ps
Hold, SS                           +23.1 ps              +23.1 ps
Worst data slew, SS, TT, FF        149.1, 137.0, 132.3   149.1, 137.0, 132.3
Clock slew at TT                   58.4 ps               58.4 ps
Power, workload, TT                64.2 mW               64.2 mW
IR drop, VDD and VSS               0.69%, 0.64%          0.69%, 0.64%
Router violations                  0                     0
Verdict                            SIGNOFF FAIL          SIGNOFF PASS
=================================  ====================  ====================

The SDC check then read each hand-off SDC with the hand-off netlist and
SPEF and gave sign-off's slack within 0.660 ps at SS and FF in both
modes::

  ok    setup    setup slack 896.939 ps at SS, sign-off 897.514 ps, difference -0.575 ps (at most 1.0)
  ok    hold     hold slack 22.443 ps at SS, sign-off 23.103 ps, difference -0.660 ps (at most 1.0)

3 Own checks
============

Every own check passed but the trunk report, and every bad case failed as
it must. The results are given in the following table.

=====================  ========================================================
Check                  Result
=====================  ========================================================
Outline                aspect 1.099, starting utilization 52.96%
Skew, clk_core         49.7 ps at SS, 30.7 ps at FF (limit 80 ps)
SLVT share             4.1% (limit 35%)
Scan shift             8 chains, 10,965 flops, every SE pin on ``scan_en``
Four-state reset       passed
Trunk report           failed, 444 segments off M6 and M7 outside pin access
=====================  ========================================================

``make signoff`` therefore ended with status 1, from the views' trunk
step and the own trunk report.

4 Not run or not checked
========================

The release run was not part of run 17. ``make views-check-bad`` was not
run on its views. The trunk rule stays open under its pending row. The
picture ``r17_routed.png`` was written by ``make routed-image`` on this
database after the run.

.. image:: r17_routed.png
   :width: 500
