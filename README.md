# Kiewa-MQD

Kiewa-MQD is the mass-quote delta decoder behind one 100GbE member port of an
options exchange gateway. It checks each session's sequence numbers, expands
up to two quote entries a cycle against the last quote of their series,
validates them against per-class limits and sends the results as a 256-bit
stream. It is one flat hard macro, `kiewa_mqd`, in ASAP7 at the long-life
grade, with 13 SRAM macros, at 805.66 MHz. The RTL synthesizes to about
62,400 cells; the routed block holds about 83,100 with its clock tree,
repair buffers and 901 spare cells.

![Routed kiewa_mqd, run 26](runs/r26_routed.png)

## Targets

The table gives each target of the specification against the latest
measured figure, with the commit and run that made it. Runs are recorded in
`runs/`. Run 26 is the layout of the RTL of commit e82df81 (the output
buffer and crossing repairs of 59ef524, and packed arrays for the counters'
increments and the parser's series counts, which the sign-off rtl check
needed) from an empty build folder, with the route stage of fdb5d6c. Its
`make signoff FLOW_THREADS=10 SIGNOFF_RECORD=--record` gave **SIGNOFF
PASS** with 28 checks passed, and every own check passed, the trunk report
included (record: run 26). The flow inputs of HEAD equal those of run 26.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Decode rate, sustained workload | at least 1,611 M entries/s | 1,611.3 | e82df81, run 26, `signoff` bench `test=workload` |
| Latency, conflict-free entry | at most 14 cycles | 11 | e82df81, run 26, `signoff` bench |
| Setup, every mode, SS | WNS 0 | +12.5 ps (func); shift +905.0 ps | e82df81, run 26, `signoff` slack |
| Hold, every mode, FF and SS | 0 | +6.2 ps at FF, +26.2 ps at SS | e82df81, run 26, `signoff` slack |
| Max slew, data and clock | 160 and 90 ps at every corner | met at every corner | e82df81, run 26, `signoff` electrical |
| Cells | about 61,000 planned (specification, section 11) | 62,386 at synthesis, 83,088 placed | e82df81, run 26 |
| Die area | 47,880 to 47,895 um2 | 47,887 (208.738 x 229.412 um), fixed at RTL freeze | e82df81, run 26, `signoff` goals |
| Starting utilization | 53% | 53.47% (cells and SRAMs over the fixed core) | e82df81, run 26, `make check-outline` |
| Outline aspect | at most 1.3 | 1.099 | e82df81, run 26, `make check-outline` |
| SLVT share | at most 35% of cells | 4.2% | e82df81, run 26, `make check-slvt` |
| Router violations | 0 | 0 (flow and timing ECO) | e82df81, run 26, `signoff` routing |
| DRC, LVS, antennas | clean | DRC clean on the judged rules, LVS passes; the kit has no antenna rules, so the sign-off antenna check has nothing to judge | e82df81, run 26, `signoff` drc, lvs |
| clk_core skew | 80 ps | 48.5 ps at SS, 37.3 ps at FF, extracted, SRAM clock pins included | e82df81, run 26, `make check-skew` |
| Clock slew, register pins | 60 ps | 58.9 ps | e82df81, run 26, `signoff` clocks |
| Clock trunks on M6 and M7 | no exception | 0 exceptions on 966 trunk nets | e82df81, run 26, `make trunk-report` |
| `scan_en` to SE, mode `shift` | setup and hold in every mode | all 12,357 SE pins timed on their own clock; setup +2,836.8 ps, hold +68.9 ps at SS and +24.6 ps at FF | e82df81, run 26, `make check-scan-enable` |
| Static IR drop | 2.5% per rail | 1.00% (7.0 mV) | e82df81, run 26, `signoff` ir |
| Power, workload | | 63.7 mW, clock 7.0 mW | e82df81, run 26, `signoff` power |
| Mutants | 85% of all, 70% of control | 26 of 30 (86.7%), control 100%, 4 survivors | e82df81, run 26, `signoff` mutants |
| Coverage | 90% of lines and branches | 99.46% lines, 98.28% branches | e82df81, run 26, `signoff` coverage |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 28 checks passed | e82df81, run 26 |
The locked cell figure (100,000) is a guard at twice the specification's
first estimate of 50,000, not the planned size, which is about 61,000 cells
at synthesis.

## RTL freeze

The RTL was frozen after the first full pass to GDS (run 07) at commit
c9f166a. Six changes followed, each with its reason: the AHB slave's
reset behaviour (design review DR-19: HREADYOUT high in reset, an address
phase at the first `hclk` edge after `hresetn` rises is taken), the output
buffer's out register data, which no longer waits for `out_tready` (run 08's
setup miss of 4.7 ps on that port), simulation-only gating of four
units' assertions until their first reset, the output buffer's read
priority with a pending-write register per bank and the crossing's hold of
an access while its reset handshake completes (59ef524, each after a
failing test), and packed arrays for the counters' increments and the
parser's series counts (e82df81, after sign-off's rtl check report of runs
23 and 24; the same registers, written and read as before). The outline is fixed with the
RTL: a die of 208.738 x 229.412 um and a core of 206.712 x 227.070 um,
which the flow sets directly (Kiewa-MQD mass-quote delta decoder, section
13). A later RTL change needs a reason from a report, a review or a
failing test.

## Use

The tools are those installed on the build machine: Yosys, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Icarus Verilog, Verilator, Python 3,
KLayout, rumur (Debian package, for
`make model` only) and the sign-off command `signoff`, which is the
project's sign-off. Only its verdict SIGNOFF PASS signs the design off.

The test command, run by CI, is

    make ci

It runs `signoff run signoff/kiewa_mqd.toml --only lock,design,bench,mutants,coverage`,
the project's own unit benches (quote store, parser, sequence tracker,
crossing, output buffer at both lane counts, reference model), the
four-state reset simulation and its bad case, the trunk report's bad case,
the flow through placement, which stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro, an unconnected supply or
a wrong spare count, the `scan_en` timing check of mode `shift` on the
placed database and its bad case, `signoff run --early` on the placed
database, and the floorplan check, which must also fail on
its bad settings and on the floorplan before scan stitching. The macro
check must fail on a floorplan with its SRAMs removed, and the spare count
on a placed database with one spare gate removed.
It took 21 minutes on a clean clone with an empty HOME (1,237 s at commit afa0e2f, at low priority beside a sign-off run).

Other targets:

| Target | What it does |
|---|---|
| `make place`, `cts`, `grt`, `route`, `finish` | Flow stages into `build/flow`, each run again only when its inputs' content changes |
| `make signoff` | Flow to GDS, the timing ECO on its database (variant `eco`), the hand-off views, the sign-off command, the SDC check of the views and every own check; fails if any failed. Run 26 was started as `make signoff FLOW_THREADS=10 SIGNOFF_RECORD=--record`, and `SIGNOFF_THREADS=12` gives the sign-off command 12 cores (4 by default). `SIGNOFF_RECORD=--record` rewrites `runs/signoff.csv` and copies the LEF and Liberty files just built to `views/` before sign-off (`make views-commit`), so that both can be committed; without it sign-off holds the committed views to the built ones. `SIGNOFF_VARIANT=base` signs off, checks and hands off the flow's own database instead |
| `make eco` | Timing ECO on the routed database with the sign-off command's parasitics of it, written as flow variant `eco`; it swaps and then resizes the drivers of slew misses, and mends setup and hold (Kiewa-MQD timing ECO) |
| `make own-checks` | Skew, outline, SLVT share, trunk report, `scan_en` to SE timing in mode `shift`, scan-shift and four-state simulations, with their bad cases |
| `make views` | Hand-off views into `build/views`, each with its check: GDS, LEF, Liberty of modes `func` and `shift` at SS, TT and FF (latest and earliest arcs), netlists, one SPEF, mode SDCs with the grade, trunk report; `make views-sdc-check` holds the SDCs to the sign-off slack, and `make views-commit` copies the LEF and Liberty files to `views/` |
| `make place-report` | Placed timing by unit, congestion and pictures |
| `make routed-image` | Picture of the signed-off routed database (the one above) into `build/flow/reports`. Give it the run's `FLOW_THREADS`: the thread count is part of every stage's key, and another count starts the flow again from synthesis |
| `make model` | Murphi models, outside CI |

## Documents

The documents are in `doc/`, the model notes in `model/` and the run log in
`runs/`:

- Kiewa-MQD mass-quote delta decoder (the specification), with budgets and
  sizes
- Kiewa-MQD interface: what is seen at the ports and registers, and the
  outcome where requests meet
- Kiewa-MQD floorplan, power grid and clocks, with the clock tree
- Kiewa-MQD design review record
- Kiewa-MQD layout checks, Kiewa-MQD scan and reset simulations, Kiewa-MQD
  hand-off views, Kiewa-MQD integration notes
- Kiewa-MQD timing ECO
- Kiewa-MQD sequence and issue models
- Kiewa-MQD run log

## Release 1.3

Release 1.3 carries the output buffer and crossing repairs (59ef524), the
`scan_en` timing of mode `shift`, the packed arrays of e82df81 and the
trunk closure of fdb5d6c, laid out in run 26. Version 1.3 is commit
afa0e2f (tag v1.3), whose flow inputs equal e82df81's. On those inputs
`make signoff` (run 26) gave SIGNOFF PASS with 28 checks passed and every own
check passed, the trunk report included, and `signoff run
signoff/kiewa_mqd.toml -D variant=eco --release` on run 26's database gave
**SIGNOFF PASS** with 29 checks passed, its record check finding the
figures equal to `runs/signoff.csv` (record: run 26, section 6).

No script or patch of an earlier ECO or metal change lies outside the flow:
the timing ECO (`flow/eco.tcl`, `make eco`) is a stage that runs on each
new layout, run 26's included.

The views were built from run 26's timing ECO database by its `make views`
and are listed in the following table. The LEF and the twelve Liberty files
are committed in `views/`, and sign-off's rebuilt check holds them equal to
the built ones.

| View | File | Size |
|---|---|---|
| Layout | `kiewa_mqd.gds` (SRAMs left as references) | 129.6 MB |
| Abstract | `kiewa_mqd.lef` | 224 kB |
| Liberty, mode `func`, SS, TT, FF | `kiewa_mqd_{ss,tt,ff}.lib` and `_early.lib` | 1.9 MB each |
| Liberty, mode `shift`, with `scan_en` arcs | `kiewa_mqd_shift_{ss,tt,ff}.lib` and `_early.lib` | 1.9 MB each |
| Netlist, logical and physical | `kiewa_mqd.v`, `kiewa_mqd_phys.v` | 10.5 and 23.9 MB |
| Parasitics, one extraction | `kiewa_mqd_all_corners.spef` | 143.7 MB |
| Constraints by mode, with the grade | `kiewa_mqd_func.sdc`, `kiewa_mqd_shift.sdc` | 0.54 MB each |
| Trunk report | `kiewa_mqd_trunk.rpt` | 156 kB, 0 exceptions |

The SDCs read with the netlist and the SPEF in OpenSTA gave the sign-off
slack within 0.171 ps at SS and FF in both modes (`make views-sdc-check`,
run 26). The release has no open item of the specification. Its known
weaknesses are those listed below.

Release 1.2 (commit 184dcc1, run 21) gave SIGNOFF PASS as a release; it
carries the RTL faults that 59ef524 mends (output buffer drain after a
stall, first core access after a core reset in an `hclk` reset) and no
`scan_en` timing in a signed-off mode.
Release 1.1 (commit b5f9537, run 18) gave SIGNOFF PASS as a release with
444 trunk exceptions open. Release 1.0 (commit 459a76d, run 10) gave
SIGNOFF FAIL as a release, with slew at SS over 160 ps on 9 pins and the
same trunk exceptions.

## Open items and known weaknesses

- No item is pending, and `signoff/pending` is removed. Runs 23 and 24, the first layouts of the
  output buffer and crossing repairs, failed sign-off's rtl check, which
  found no partner for 57 RTL registers; the trials of run 25 traced it to
  the unpacked arrays of the counters' increments and the parser's series
  counts, which synthesis names otherwise than the check. Why the output
  buffer's pending-address compare brought the failure out, when release
  1.2's buffer did not, was not found (record: run 25).
- Hold at FF is met by 6.2 ps on run 26 (run 23: 3.9 ps). Flat timing of
  the gateway top has not been run.
- Slew at SS exceeded 160 ps on 9 pins on run 10 (worst 171.8 ps), which
  release 1.0 carries. Runs 16 and 17 meet the limit at every corner: the
  second slew repair after global routing left 2 pins over before the ECO,
  and the ECO swapped both BUFx3 drivers to SLVT and resized them (BUFx6f,
  BUFx4). Two faults on the way are recorded: the ECO's setup repair,
  with a 2 ps margin on a database already at +0.6 ps, swapped two OA21x2
  cells whose 8 nets then had no wires and could not be routed clean
  (runs 13 and 14; the margin is now 0 ps and such nets are named by
  FLW-0979); and the router's DRT-1231 on `spare_29_0/D` and
  `spare_35_0/D`, untouched spare flops, on every ECO from run 13 on,
  passed by routing their tie nets again. The route stage's second pass,
  whose session is built from a DEF, ended both tie nets on an access point
  that sessions built from the database do not have, because the DEF
  listed the components by name and so gave a pin access class another
  representative instance; the ECO's router then found none within its
  worker (Kiewa-MQD timing ECO, section 6). Since run 21 the DEF keeps the
  block's order, and on runs 22 and 23 the ECO routed in one run without
  DRT-1231.
- The clock trunks meet the rule on run 26 (0 exceptions on 966 trunk
  nets after one reroute pass) and met it on run 21 (1,521), against 1 on
  run 23, 5 on 2 nets in run 20, 444 on 60 in runs 10 to 18 and 1,806 on
  6,652 in run 08. The route stage's trunk pass closes M5 outside windows
  of 0.3 um round the trunk pins, and each reroute pass, in a session of its
  own, closes M2 to M5 over the whole die but round the named trunks' pins
  and the other trunks' wiring; from the second pass on, it also closes
  them within 0.5 um of each stray shape on a 9 nm grid (Kiewa-MQD layout
  checks, section 5.4). That closure has run only in run 25's trial on run
  23's route, where it cleared the last stray trunk with one router
  violation against its own obstructions; run 26 did not need it. A route
  that leaves a stray trunk after four passes still fails the trunk report.
- The route stage's second pass routes the trunks' neighbours at the LEF's
  spacing, so the tree builder's double-spacing rule on the 10 root nets
  holds among the trunks alone, and the join takes the rule off.
- The clock balance takes 1,177 buffers in run 10 (6,138 in run 08), against
  an aim of a few hundred, mostly on the ungated leaves, which lack the
  gate's delay. The tree builder adds 429 dummy loads.
- The hold repair after the clock tree inserted 7,411 hold buffers in run 10,
  8,308 in run 23 and 7,701 in run 26 against placement estimates, most of which later stages would not have
  needed (record: run 09, section 2).
- The flow stages were not run from an empty build folder at the release
  commit of 1.1; they were reused by their content keys from run 13's clean
  checkout of ea0478b and the ECO from run 16 (record: run 18, section 4).
  Run 20 ran every stage from an empty build folder at c579101, and run 21
  reused its stages up to the global route by their keys (record: run 21).
- Twelve flops of the AHB slave take `hresetn` as an asynchronous reset
  since the DR-19 fix and are on no scan chain, since the kit has no scan
  flop with an asynchronous reset; with the four reset synchronizer stages,
  16 flops are outside scan on run 17.
- The scan-shift simulation is zero-delay and uses the kit's RVT models for
  the LVT and SLVT cells. The four-state simulation runs on Yosys's
  conversion of the RTL, in which every `if` becomes a multiplexer, so it
  is stricter than the RTL.
- Four mutants survive on run 26, each with a reason from the bench's
  analysis: a lost reset of the tracker's AHB access flag (every register it
  feeds is held in reset in that cycle), bit 39 of a product sum in lane 0's
  scale unit (equal to the sign bit wherever the result is used), the
  table-sweep term of the core-ready flag (the table sweep ends one cycle
  before the flag is read), and the increment term of counter 9's clock
  gate enable held at 1 (a gate held open adds an increment of zero, and
  the double-error counter is not reached from the ports). Run 23 left
  the first three of its 30 mutants.
- With `hclk` stopped across a core reset and its sweep, a core read
  presented at the first `hclk` edge after it starts again can end with
  ERROR, since its request is raised before the core's reset flag arrives;
  a write is held and performed. The integration notes (section 6.2)
  therefore require `hclk` to run from the assertion of `rst_core_n` to the
  end of the sweep. The power-up order with `hclk` idle and `hresetn`
  released 1 to 7 edges after `hclk` starts passed 14 of 14 trials on a
  unit-level bench before and after the crossing fix, and depends on the
  power-up state of the `hclk` reset synchronizer, which is not proven for
  every state. If `clk_core` stops while the crossing's reset handshake is
  pending, a core access now waits until it runs again.
- While the output FIFO is nearly empty, `out_tvalid` can be low for a
  cycle with a word inside (Kiewa-MQD interface, section 1.3). The top-level
  drain case checks latency only, and `LANES` = 3 is tested by the output
  buffer's unit bench alone.
- The drain case and the first-access cases are part of the `backpressure`
  and `core_reset` runs, and the first-cycle AHB accesses part of the
  `hclk_reset` run, since the sign-off bench allows at most 12 runs. Their
  bad inputs, the RTL before the DR-19 fix and before the output buffer and
  crossing fixes, are recorded in Kiewa-MQD scan and reset simulations and
  are not cases that CI runs.
- Some behaviour cannot be reached from the ports by the testbench: SEC-DED
  correction and its counters, and whether the DR-04 logon races land in
  the buffered-update window. The quote store's unit bench corrects
  single-bit errors and counts the correction pulses itself. It does not
  compile the counter unit, whose correction counters no bench reads.
- The spare cells are placed and counted but no metal-only ECO has been
  tried with them, and the spare flops are on no scan chain.
