=================
Kiewa-MQD run log
=================

Every run that decided something is listed below, failed ones too, with a
record of its own. Timing is setup at SS with the long-life grade and the
setup uncertainty, from placement parasitics. Hold is before hold repair and
with ideal clocks. Area is standard-cell area without fill, taps or SRAMs.

=====  ========  ============================  ======  ======  =======  ========  ======  ========
Run    Commit    Stage reached                 WNS ps  TNS ps  Hold ps  Overflow  DRC     Area um2
=====  ========  ============================  ======  ======  =======  ========  ======  ========
01     763e540   Synthesis, both lane counts   .       .       .        .         .       8,065.3
02     d73af94+  Detailed placement failed     -146    -4,795  .        .         .       .
03     c9f166a   Placement, global route       -3.5    -5.6    -8.2     0         .       9,810
04     9c8b777   Detailed routing, stopped     +5.1    0.0     -13.0    0         .       11,621
05     64de6e9   Clock tree, global route      -31.5   -57.7   +9.1     0         .       12,322
06     ad0645b   Clock tree; stopped in GRT    -3.6    -5.0    -68.3    .         .       .
07     1df105c   GDS, sign-off; route cut      -1.7    -3.7    -4.5     0         3,696   11,823
08     c505f77   Clean checkout to sign-off    -4.7    -12.8   -1.8     0         3,178   12,648
08a    e2e5269   Router iteration 0 on run 07  .       .       .        .         42,168  .
08b    01cad65   Clock tree, global route      +5.2    0.0     +8.2     0         .       .
08c    c505f77   Detailed route to its end     .       .       .        .         0       .
09     0bffc8f+  Clean checkout to sign-off    +2.6    0.0     -1.7     0         0       11,745
09e    3307f10   Timing ECO on run 09, routed  +2.1    0.0     -2.1     .         85      .
09f    473db90   Timing ECO on run 09, routed  +2.1    0.0     -2.1     .         13      .
10     473db90+  Clean checkout, ECO, release  +2.3    0.0     +6.1     0         0       11,745
12     d7f3912   Clean checkout, ECO stopped   +0.6    0.0     -2.1     0         0       .
13     ea0478b+  Clean checkout, ECO unrouted  +0.6    0.0     -2.1     0         0       .
14     036712d   Run 13's flow, ECO rerouted   +0.6    0.0     -2.1     0         37      .
16     d902ec8   Run 13's flow, ECO, sign-off  +0.8    0.0     +7.0     0         0       .
17     5459293   Run 16's ECO, SIGNOFF PASS    +0.8    0.0     +7.0     0         0       11,748
18     b5f9537   Release 1.1, SIGNOFF PASS     +0.8    0.0     +7.0     0         0       11,748
19     d35a5b5+  Trunk pass trials             .       .       .        0         0       .
20     c579101   Clean checkout, SIGNOFF PASS  +1.1    0.0     +6.5     0         0       11,748
20a    c579101+  Trunk pass trial, die closed  .       .       .        0         0       .
20b    7c5c583   Trunk pass trial, die closed  .       .       .        0         0       .
21     eddf0f6   Route onward, SIGNOFF PASS    +1.7    0.0     +6.5     0         0       11,748
21a    eddf0f6+  Trunk steps, DEF in order     .       .       .        0         0       .
22     6fc2d40   Route, ECO, DEF in order      +2.2    0.0     +6.1     0         0       .
23     b6f974e   New RTL, empty folder, FAIL   +6.6    0.0     +3.9     0         0       12,208
24     4bda7ae   Run 23's route, ECO, FAIL     +6.6    0.0     +3.9     0         0       12,208
25     fdb5d6c   rtl trials; trunk steps       .       .       .        0         1       .
26     e82df81   Empty folder, SIGNOFF PASS    +12.5   0.0     +6.2     0         0       11,971
=====  ========  ============================  ======  ======  =======  ========  ======  ========

Run 02 reports the slack after the placer's design repair, since legalization
stopped. Its netlist came from the core RTL as it stood between commits
d73af94 and 7d2a429 (marked d73af94+), before the last change to the scale
unit. Runs 04 and 05 give setup and hold at global routing, after the
clock tree and both repairs, from global-route parasitics at SS and FF with
propagated clocks, and the cell area there. Run 06 is the committed flow
(one-cut rail stacks, leaf balancing, no scan_en setup in the flow). It
placed at WNS -0.8 ps. After its tree the ``clk_core`` arrival spread over
46.4 ps and ``hclk`` over 24.2 ps, and the figures in the table are from
placement parasitics after repair. Hold repair found 10,784 failing
endpoints, inserted about 12,000 BUFx2 cells and stopped (RSZ-0064) with
68.3 ps left on a scan input into ``u_tracker``. Global routing was running when the
session's runs were ended (record: run 06, hold repair cut off by the
buffer budget). Run 07 gives the sign-off figures on the extracted layout
(setup at SS, hold at FF, the worst of both modes), the router's violation
count after its second iteration, where it was stopped, and the
standard-cell area of the routed block without fill and taps (record: run
07, first GDS). Run 08 is the same pass from a
clean checkout with ``make signoff``, and its figures are read as run 07's
are (record: run 08, the full pass from a clean checkout). The DRC column
holds the router's violation count, not the sign-off DRC markers. Runs
08a, 08b and 08c are trials in work folders of their own. Run 08a is the
router's first iteration on run 07's global route with the wire-width via
landings, and run 08b the clock tree and global route with the SRAM clock
buffers from run 08's placement, with setup and hold at global routing.
Run 08c is the detailed route of run 08's global route to the router's
own end.
Run 09 is ``make signoff`` from a clean checkout of commit 0bffc8f, with the
gate clones, the trunk-first route stage and the spare cells, routed to the
router's end. Its route stage was run again from global routing at commit
ad2b2e4 (marked 0bffc8f+), and its figures are read as run 08's are
(record: run 09, gate clones, trunk-first routing and spares). Runs 09e
and 09f are ``make eco`` on run 09's routed database with sign-off's
parasitics, in run 09's clone with the ECO script of the commit named. They
give the ECO's own reading of the sign-off parasitics before its repair
and the router's violations at its end; neither wrote a database (record:
run 09, sections 5 and 5.1). Run 10 is ``make signoff`` from a clean
checkout of commit 473db90 to the final stage, then the timing ECO at
commit 109b33e, the views, the sign-off with ``--record`` and the release
run in the same checkout (marked 473db90+). Its figures are the sign-off
figures of the ECO's database, read as run 08's are (record: run 10,
timing ECO in the chain and release 1.0).
Run 12 is ``make signoff`` from a clean checkout of commit d7f3912 with the
second slew repair after global routing and the ECO's threshold-voltage
swap; its figures are the timing ECO's reading of sign-off's parasitics
before its repair, since the ECO stopped with RSZ-0074 and nothing was
signed off (record: run 12, slew repair after global routing, ECO stop).
Run 13 is ``make signoff`` from a clean checkout of commit ea0478b, with
the ECO's setup repair held to in-place moves and its slew resizing on,
and a second ECO without the resizing at commit cbaddf8 in the same
checkout (marked ea0478b+). Its figures are read as run 12's are. Both
ECOs mended setup and hold on their own reading, the first one slew as
well, and both stopped in routing round two spare groups (record: run 13, timing ECO repaired, ECO
routing open).
Run 14 is ``make signoff`` in run 13's checkout at commit 036712d, with
every flow stage reused from run 13 by its key and the ECO's full reroute
after a failed incremental one; its figures are read as run 12's are, and
its DRC column holds the router's markers at the end of the full reroute,
the same 37 as run 13's. Two probes found that the setup repair's
threshold-voltage swaps had left 8 nets without wires (record: run 14,
full ECO reroute, and the nets the repair lost).
Run 15, at commit 3778d72, was stopped when its ECO began the full reroute,
and has no row. Run 16 is ``make signoff`` in run 13's checkout at commit
d902ec8, with every flow stage reused from run 13 by its key, the ECO's
setup margin at 0 ps and the DRT-1231 nets routed again incrementally. Its
figures are sign-off's on the ECO's database, read as run 08's are: the
ECO routed to 0 violations, and sign-off found no slew miss (record: run
16, timing ECO routed, views and sign-off).
Run 17 is ``make signoff`` in the same checkout at commit 5459293, after
the pending slew row was removed, with every flow stage and the ECO reused
by their keys. Its figures are sign-off's on run 16's ECO database, read as
run 08's are, and it gave SIGNOFF PASS (record: run 17, full sign-off at
SIGNOFF PASS).
Run 18 is ``make signoff`` and the release run at commit b5f9537, in the
same checkout with the same reuse, and both gave SIGNOFF PASS (record: run
18, release 1.1).
Run 19 is a set of trials of the route stage's trunk pass from run 13's
global route, with M5 closed outside windows round the trunk pins and
reroute passes, at commits 4139655 and d35a5b5 in run 13's checkout and as
drafts in a scratch folder (marked d35a5b5+). The trials ran the trunk pass
alone, and their DRC column holds the router's violations left on the
trunks; they cut the trunk report's exceptions from 444 to 11, and two
reroute passes in sessions of their own to 0 on the trunk pass's database
(record: run 19, the trunk pass with M5 closed).
Run 20 is ``make signoff`` from a clean checkout of commit c579101 on a
machine with no build results, so every stage ran, the trunk pass with its
reroute passes included. Its figures are sign-off's on the ECO's database,
read as run 08's are, from a second sign-off run in the same checkout with
the views of that database committed; it gave SIGNOFF PASS, and the trunk
report 5 exceptions on 2 trunk nets (record: run 20, full flow with the
trunk reroute passes).
Runs 20a and 20b are trials of the reroute passes with every layer below
M6 closed over the whole die, on run 20's databases in flow variants of
their own: 20a one such pass as a draft after run 20's third pass (marked
c579101+), 20b the route stage's trunk steps of commit 7c5c583 from run
20's global route, stopped when the second pass began. Their DRC column
holds the router's violations left on the trunks; both left 0 trunk
exceptions on the trunk pass's database (record: run 20, section 5).
Run 21 is ``make signoff`` in a clean checkout of commit eddf0f6, with run
20's build folder, so that the stages up to the global route were reused
by their keys and the route stage, with every layer below M6 closed over
the die in its reroute passes, ran again with the final stage and the ECO.
Its figures are sign-off's on the ECO's database, read as run 08's are. It
gave SIGNOFF PASS, every own check passed, and the trunk report found 0
exceptions (record: run 21, sign-off with the trunk rule met).
Run 21a ran the route stage's trunk steps with the trunk pass's DEF written
in the block's component order, from run 21's global route (marked
eddf0f6+), and was stopped early in the second pass; its DRC column holds
the router's violations left on the trunks (record: run 21, section 5).
Run 22 is ``make eco`` at commit 6fc2d40, which writes the trunk pass's DEF
in the block's order, on a copy of run 21's build folder. Its figures are
the ECO's own after its extraction, not sign-off's. The ECO routed in one
run with no DRT-1231, and no views or sign-off were run on it (record: run
22, route and timing ECO, DEF in block order).
Run 23 is the layout of the RTL of 59ef524 (output buffer and crossing
repairs) from an empty build folder, to sign-off at f59845e, whose flow
inputs equal b6f974e's. Its figures are sign-off's. Sign-off failed on the
rtl, crossings (mode shift) and electrical (``scan_out[6]`` slew) checks,
and the trunk report found 1 exception (record: run 23, output buffer,
crossing and scan_en repairs).
Run 24 is ``make signoff`` at 4bda7ae on run 23's build, with the timing
ECO again (an output port over the slew limit gets a buffer halfway) and
the reset crossings listed for mode ``shift``. Sign-off failed on the rtl
check alone, and the trunk report found the same exception (record: run
24, timing ECO with the port buffer).
Run 25 holds the rtl check's trials on synthesized netlists, which found
that the output buffer's pending-address compare brings the failure out
and that packed arrays for the counters' increments and the parser's
series counts mend it (e82df81), and the route stage of fdb5d6c on run
23's global route, whose second reroute pass, with the closure round the
stray wiring, left no stray trunk and the trunk report 0 exceptions; its
DRC column holds the router's violation left on the trunks. It was stopped
in the second pass (record: run 25, rtl check trials and the trunk
closure).
Run 26 is ``make signoff`` in a clean clone of e82df81 (packed arrays for
the rtl check, trunk closure of fdb5d6c) from an empty build folder. Its
figures are sign-off's. It gave SIGNOFF PASS with 28 checks passed, every
own check passed, and the trunk report found 0 exceptions on 966 trunk
nets after one reroute pass (record: run 26, packed arrays and trunk
closure, SIGNOFF PASS).
