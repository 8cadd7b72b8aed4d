===================
Run 18: release 1.1
===================

Run 18 is ``make signoff FLOW_THREADS=10 SIGNOFF_RECORD=--record`` with an
empty HOME in run 13's checkout at commit b5f9537, the release commit of
version 1.1, started at 07:56 UTC. The commit differs from run 17's
5459293 in the records, the README, the two documents of the views and the
picture target, none of which enters a flow stage's key. Every flow stage
and the timing ECO were reused by their keys, so the database is run 16's
ECO database, as in run 17::

  route: inputs unchanged, key f9671188cf904642
  finish: inputs unchanged, key 51747f40b3d7a4e1
  eco: inputs unchanged, key 35a6c266487c947a

1 Views and sign-off
====================

``make views`` rebuilt every view and failed only on its trunk report (444
segments). The sign-off run gave the same verdict and figures as run 17,
and its ``--record`` left ``runs/signoff.csv`` unchanged::

  SIGNOFF PASS kiewa_mqd: 29 passed; not applicable: frozen, antenna, levels, faults, record

The SDC check gave sign-off's slack within 0.660 ps at SS and FF in both
modes, as in run 17.

2 Release run
=============

Once the views were built, ``signoff run signoff/kiewa_mqd.toml --release
-j 4 --out build/signoff/release`` was started in the same checkout, beside
the sign-off run of ``make signoff``. It took 3,527 s and passed every
check, the record check included, which compares the figures with
``runs/signoff.csv``::

  PASS  rebuilt      7 of 7 items passed, 6 s
  PASS  electrical   13 of 13 items passed, 1399 s
  PASS  slack        42 of 42 items passed, 1403 s
  PASS  drc          3 of 3 items passed, 3462 s
  PASS  mutants      2 of 2 items passed, 3510 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS kiewa_mqd: 30 passed; not applicable: frozen, antenna, levels, faults

The recorded figures that the release run compared are given in the
following table.

=================================  ====================
Figure                             Release run
=================================  ====================
Setup, SS, func                    +0.835 ps
Hold, FF                           +6.967 ps
Power, workload, TT                64.221 mW
Cells at synthesis                 61,024
Die area                           47,887 um2
Decode rate, workload              1,611.3 M entries/s
Latency, conflict-free             11 cycles
=================================  ====================

3 Own checks
============

The own checks of run 18 are given in the following table.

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

Every bad case failed as it must. After the run, ``make views-check-bad``
on run 18's views failed each of the three view checks on its spoiled views
(abstract, stream, SDC), as it must.

4 Not run or not checked
========================

The flow stages were not run again from an empty build folder at the
release commit. They were reused by their content keys from run 13, a
clean checkout of ea0478b, and the ECO from run 16 (commit d902ec8).
The release run shared the machine with the sign-off run of ``make
signoff``. The trunk rule stays open under its pending row, and the trunk
report is not handed off.
