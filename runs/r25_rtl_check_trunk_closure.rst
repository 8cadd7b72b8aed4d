=====================================================
Run 25: rtl check trials and the trunk closure
=====================================================

Run 25 holds two sets of trials made on 2026-12-25 before run 26: the
search for the cause of the rtl check's failure on runs 23 and 24, and the
route stage of commit fdb5d6c (trunk closure round stray wiring) on run
23's global route.

1 rtl check on synthesized netlists
===================================

Sign-off's rtl check compares the final netlist with the RTL register by
register. On runs 23 and 24 it failed with 4,197 registers and 1,576 macro
inputs unmatched, 57 RTL registers and 38 netlist registers without a
partner, while equiv and gatesim passed. Each trial below synthesized one
RTL with the flow's synthesis stage (``make synth FLOW_THREADS=4``) in a
scratch checkout, and ran ``signoff run signoff/kiewa_mqd.toml --only rtl``
with the database of ``[files] odb`` pointed at that stage's
``1_synth.odb``, which has no scan. A trial took about 10 minutes, against
31 minutes for the check on a routed block. The scratch checkouts are not
part of the repository.

========  ===========================================================  ======  ================================
Trial     RTL                                                          Result  RTL / netlist registers
                                                                               without a partner
========  ===========================================================  ======  ================================
25a       HEAD 25c2ffe (run 23's RTL)                                  FAIL    68 / 49, 4,193 registers fail
25b       release 1.2 (184dcc1)                                        PASS    .
25c       1.2 with the crossing of 59ef524                             PASS    .
25d       1.2 with the output buffer of 59ef524                        FAIL    71 / 52, 4,191 registers fail
25e       as 25d, pending registers reset and clocked without a gate   FAIL    71 / 52
25f       as 25d, read without the pending-address compare             PASS    .
25g       as 25d, the compare's bank chosen by a multiplexer           FAIL    71 / 52
25h       as 25d, the compare made per bank                            FAIL    74 / 55
25i       HEAD, synthesis without its optimisation passes              FAIL    35 / 61, 389 registers fail
25j       HEAD, increments and series counts as packed arrays          PASS    .
========  ===========================================================  ======  ================================

The crossing change passes on its own; the output buffer's compare of a
pending write's address with the read address (``read_ready``) is what
brings the failure out (25d to 25h). Trial 25i replaced the synthesis
script's coarse and fine optimisation passes with ``proc``, ``flatten`` and
the memory mapping alone: the output buffer then matched, and the
registers left without a partner were the counters' ``increment`` and the
parser's ``pending_series``, both unpacked arrays that synthesis maps as
memories and whose flops it names otherwise than the check's reading of the
RTL (``u_counters.increment[0][44]`` in the netlist for word 11, bit 0).
With both packed (25j) the check passed on the flow's own synthesis, with
254 of 37,103 compare points resting on random runs, as on 25b. Why the
address compare makes the check fail with those names, when release 1.2's
output buffer did not, was not found. The change went in as e82df81.

Miters of the counter unit and of the parser before and after e82df81
(Yosys ``sat -set-init-zero -seq 8``, outputs compared) found no
difference in 8 cycles from the zero state, which is a bounded check, not
a proof. The parser unit benches and CI's bench runs pass on the new RTL
(CI at a163939, 1,112 s).

2 Route stage with the trunk closure
====================================

The checkout of run 23 was set to commit fdb5d6c, whose reroute passes
close M2 to M5 within 0.5 um of each stray shape from the second pass on,
with a copy of run 23's build folder, and ``make signoff FLOW_THREADS=10``
was started. The stages up to the global route were taken by their keys,
and the route stage ran again:

======================  ===================  =============================================
Step                    Time, memory         Result
======================  ===================  =============================================
Trunk pass              12 min 10, 22.5 GB   21 trunks with stray wiring, as run 23
Reroute pass 1          18 min 12, 23.4 GB   21 routed again, ``clknet_leaf_480_clk_core``
                                             left, as run 23
Reroute pass 2          21 min 21, 22.7 GB   closure of 47 obstructions; 0 trunks with
                                             stray wiring, 1 router violation
Trunk report            .                    0 exceptions on 1,760 trunk nets
======================  ===================  =============================================

The violation is M2 spacing between the kept wiring of
``clkbal_net_68737670`` and the closure's own obstructions, which are
removed before the second pass. Pass 2 shared the cores with run 26's
placement, so its time is long. The run was stopped in the second pass at
02:01 UTC, since run 26 lays out the RTL of e82df81 from an empty folder
with the same route stage.
