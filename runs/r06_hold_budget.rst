=====================================================
Run 06: hold repair cut off by the buffer budget
=====================================================

Run 06 is the committed flow of commit ad0645b from synthesis, with the
one-cut rail stacks and the leaf balancing of run 05. It placed at a setup
WNS of -0.8 ps with 55% utilization. After the tree the ``clk_core``
arrival at the registers spread over 46.4 ps and ``hclk`` over 24.2 ps, as
read by the flow at SS from placement parasitics with the clock wires on
M5.

Hold repair after the tree found 10,784 endpoints short at a hold margin
of 10 ps. It inserted about 12,000 BUFx2 cells in its first pass and then
stopped (RSZ-0064) with 68.3 ps and a TNS of -15,813 ps left. The repair
stops once it has inserted 20% of the instance count, which is its
default budget. The worst endpoints after the tree, read at FF, are given
below.

::

    Endpoint                              Startpoint     Slack ps
    u_passthru.north[5]/D                 pt_in[5]         -93.0
    u_passthru.north[6]/D                 pt_in[6]         -92.9
    u_tracker.rs_last[34]/SI              scan_in[0]       -87.3
    u_ahb_cdc.access[70]/SI (hclk)        hclk_in_reset     -5.8

The port paths are short by most. Their minimum input delay counts from
the register nearest the mean arrival (``u_parser.previous[105]``), which
is clocked at 291.3 ps at FF with the early derate, while the pass-through
registers are clocked at 404.6 ps with the late one. The balancing buffers
even out the arrival at SS, but the branches of the tree do not scale
alike from SS to FF. A branch made mostly of cells is 1.9 times faster at
FF, while one with long wires (the pass-through leaves carry about 60 ps
of wire) is only 1.3 times faster. The skew check on this database read
84.0 ps at SS and 95.2 ps at FF, from the platform's wire estimate.

Commit 9501c9a (run 07) frees the kit's hold buffers HB1xp67 to HB4xp67 for the
hold repair after the tree alone and raises the repair's budget to 50% of
the instance count. The platform bars them elsewhere by its ``*xp*``
pattern. The figures after the tree and repair, from placement parasitics,
are given below.

==============================  ===============  ===============
After the tree and repair       Run 06           Run 07
==============================  ===============  ===============
Hold buffers inserted           about 12,000     about 5,900
Hold WNS                        -68.3 ps         -44.9 ps
Hold TNS                        -15,813 ps       -108.6 ps
Setup WNS, TNS                  -3.6, -5.0 ps    -3.8, -6.2 ps
Instances after the tree        .                84,046
==============================  ===============  ===============

The hold left in run 07 is on the scan inputs into the first flop of each
chain (``scan_in[0]`` into ``u_tracker.rs_last[34]``, ``scan_in[1]`` into
``u_ingress.hunting``). Each has one hold buffer (HB4xp67, 50 ps at FF),
and the repair added no second one. Their setup slack is over 650 ps.

Run 06 was ended at global routing at the end of a session. Its database
after the tree was also routed globally in a separate work folder, to see
the router's load with the one-cut stacks before run 07 reached it.
