# Kiewa-MQD

Kiewa-MQD is the mass-quote delta decoder behind one 100GbE member port of an
options exchange gateway. It checks each session's sequence numbers, expands
up to two quote entries a cycle against the last quote of their series,
validates them against per-class limits and sends the results as a 256-bit
stream. It is one flat hard macro, `kiewa_mqd`, in ASAP7 at the long-life
grade, with 13 SRAM macros, at 805.66 MHz. The RTL synthesizes to about
61,000 cells; the routed block holds about 81,500 with its clock tree,
repair buffers and 901 spare cells.

![Routed kiewa_mqd, run 23](runs/r23_routed.png)

## Targets

The table gives each target of the specification against the latest
measured figure, with the commit and run that made it. Runs are recorded in
`runs/`. Run 23 is the layout of the RTL of commit 59ef524, which mends the
output buffer's drain after a stall and the first core access after a core
reset that fell in an `hclk` reset, from an empty build folder with the
shift constraints that time `scan_en`. Its `make signoff` ran at f59845e,
whose flow inputs equal b6f974e's. **The sign-off command gave SIGNOFF
FAIL** with 25 checks passed and three failed: rtl (the final netlist
against the RTL, cause not found), crossings (the reset crossings were not
listed for mode `shift`, mended in 0da78b6 and passed by `signoff run
--only crossings` on run 23's database) and electrical (`scan_out[6]` at
259 ps). The trunk report found one exception, and every other own check
passed (record: run 23). **The design is not signed off at HEAD.** The last
signed-off layout is run 21's, of the RTL before 59ef524 (release 1.2).
Run 24 then ran the timing ECO of 4bda7ae, which buffers such a port
halfway, and sign-off on run 23's route at 4bda7ae: SIGNOFF FAIL with 27
checks passed, only rtl failing, as on run 23. The slew and crossings
misses are gone (record: run 24). The table gives run 24's figures where
its ECO changed them.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Decode rate, sustained workload | at least 1,611 M entries/s | 1,611.3 | f59845e, run 23, `signoff` bench `test=workload` |
| Latency, conflict-free entry | at most 14 cycles | 11 | f59845e, run 23, `signoff` bench |
| Setup, every mode, SS | WNS 0 | +6.6 ps (func); shift +893.8 ps | f59845e, run 23, `signoff` slack |
| Hold, every mode, FF and SS | 0 | +3.9 ps at FF, +13.4 ps at SS | 4bda7ae, run 24, `signoff` slack |
| Max slew, data and clock | 160 and 90 ps at every corner | met on run 24 (run 23: `scan_out[6]` 259 ps at SS, 252 at TT, 248 at FF) | 4bda7ae, run 24, `signoff` electrical |
| Cells | about 61,000 planned (specification, section 11) | 62,362 at synthesis, 84,702 placed | f59845e, run 23 |
| Die area | 47,880 to 47,895 um2 | 47,887 (208.738 x 229.412 um), fixed at RTL freeze | f59845e, run 23, `signoff` goals |
| Starting utilization | 53% | 53.43% (cells and SRAMs over the fixed core) | f59845e, run 23, `make check-outline` |
| Outline aspect | at most 1.3 | 1.099 | f59845e, run 23, `make check-outline` |
| SLVT share | at most 35% of cells | 4.5% | f59845e, run 23, `make check-slvt` |
| Router violations | 0 | 0 (flow and timing ECO) | f59845e, run 23, `signoff` routing |
| DRC, LVS, antennas | clean | DRC clean on the judged rules, LVS passes; the kit has no antenna rules, so the sign-off antenna check has nothing to judge | f59845e, run 23, `signoff` drc, lvs |
| clk_core skew | 80 ps | 57.0 ps at SS, 30.4 ps at FF, extracted, SRAM clock pins included | f59845e, run 23, `make check-skew` |
| Clock slew, register pins | 60 ps | 54.6 ps | f59845e, run 23, `signoff` clocks |
| Clock trunks on M6 and M7 | no exception | **missed**: 1 exception on 1,760 trunk nets, an M3 wire of 2.18 um on `clknet_leaf_480_clk_core` (run 21: 0) | f59845e, run 23, `make trunk-report` |
| `scan_en` to SE, mode `shift` | setup and hold in every mode | all 12,397 SE pins timed on their own clock; setup +2,086.8 ps, hold +80.9 ps at SS and +31.5 ps at FF | f59845e, run 23, `make check-scan-enable` |
| Static IR drop | 2.5% per rail | 0.87% (6.1 mV) | f59845e, run 23, `signoff` ir |
| Power, workload | | 64.7 mW, clock 8.0 mW | f59845e, run 23, `signoff` power |
| Mutants | 85% of all, 70% of control | 27 of 30 (90%), 20 of 20 (100%), 3 survivors | f59845e, run 23, `signoff` mutants |
| Coverage | 90% of lines and branches | 99.46% lines, 98.28% branches | f59845e, run 23, `signoff` coverage |
| Sign-off | SIGNOFF PASS | **SIGNOFF FAIL**: rtl; 27 checks passed (run 23: rtl, crossings, electrical) | 4bda7ae, run 24 (run 21 and release 1.2: SIGNOFF PASS) |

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
It took 19 minutes on a clean clone with an empty HOME (1,154 s at commit 871792e, at low priority beside a layout run).

Other targets:

| Target | What it does |
|---|---|
| `make place`, `cts`, `grt`, `route`, `finish` | Flow stages into `build/flow`, each run again only when its inputs' content changes |
| `make signoff` | Flow to GDS, the timing ECO on its database (variant `eco`), the hand-off views, the sign-off command, the SDC check of the views and every own check; fails if any failed. Run 21 was started as `make signoff FLOW_THREADS=10 SIGNOFF_RECORD=--record`. `SIGNOFF_RECORD=--record` rewrites `runs/signoff.csv` and copies the LEF and Liberty files just built to `views/` before sign-off (`make views-commit`), so that both can be committed; without it sign-off holds the committed views to the built ones. `SIGNOFF_VARIANT=base` signs off, checks and hands off the flow's own database instead |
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

## Release 1.2

No release follows the output buffer and crossing repairs yet: their layout
(run 23) did not sign off. Release 1.2 is the last, and it carries the RTL
faults that those repairs mend (output buffer drain after a stall, first
core access after a core reset in an `hclk` reset) and no `scan_en` timing
in a signed-off mode. The views in `views/` are now run 24's, built by its
`make views` (the LEF, and six Liberty files of each mode, the shift ones
with `scan_en` arcs); release 1.2's are those of tag v1.2.

No script or patch of an earlier ECO or metal change lies outside the flow:
the timing ECO (`flow/eco.tcl`, `make eco`) is a stage that runs on each
new layout, run 23's included.

Version 1.2 is commit 184dcc1 (tag v1.2). At the content of that commit
`make signoff` (run 21) gave SIGNOFF PASS with 29 checks passed and every
own check passed, the trunk report included, and `signoff run
signoff/kiewa_mqd.toml -D variant=eco --release` gave **SIGNOFF PASS** with
30 checks passed, its record check finding the figures equal to
`runs/signoff.csv` (record: run 21, section 6). The views were built from
run 21's timing ECO database by its `make views` and are listed in the
following table. The LEF and the six Liberty files are committed in
`views/`, and sign-off's rebuilt check holds them equal to the built ones.

| View | File | Size |
|---|---|---|
| Layout | `kiewa_mqd.gds` (SRAMs left as references) | 127.5 MB |
| Abstract | `kiewa_mqd.lef` | 224 kB |
| Liberty, SS, TT, FF | `kiewa_mqd_{ss,tt,ff}.lib` and `_early.lib` | 1.9 MB each |
| Netlist, logical and physical | `kiewa_mqd.v`, `kiewa_mqd_phys.v` | 10.1 and 23.4 MB |
| Parasitics, one extraction | `kiewa_mqd_all_corners.spef` | 141.2 MB |
| Constraints by mode, with the grade | `kiewa_mqd_func.sdc`, `kiewa_mqd_shift.sdc` | 0.52 MB each |
| Trunk report | `kiewa_mqd_trunk.rpt` | 252 kB, 0 exceptions |

The SDCs read with the netlist and the SPEF in OpenSTA gave the sign-off
slack within 0.4 ps at SS and FF in both modes (`make views-sdc-check`).
The release has no open item of the specification. Its known weaknesses
are those listed below; the change to the trunk pass's DEF that follows
the release (DRT-1231) is not part of it.

Release 1.1 (commit b5f9537, run 18) gave SIGNOFF PASS as a release with
444 trunk exceptions open. Release 1.0 (commit 459a76d, run 10) gave
SIGNOFF FAIL as a release, with slew at SS over 160 ps on 9 pins and the
same trunk exceptions.

## Open items and known weaknesses

- Runs 23 and 24 did not sign off (section Targets). The open items are
  listed in `signoff/pending`: the rtl check (5 registers reported with
  another next state and 4,197 unmatched on both runs, while equiv and
  gatesim pass; cause not found) and one trunk exception on
  `clknet_leaf_480_clk_core`, which three forms of the reroute pass did not
  clear (record: run 23, section 2). HEAD's route stage differs from run
  23's only in a comment of `flow/trunk_route_procs.tcl`, so `make signoff`
  at HEAD runs the route stage again. The views in `views/` and
  `runs/signoff.csv` are run 24's.
- Hold at FF is met by 3.9 ps on run 23 (run 21: 6.5 ps). Flat timing of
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
- The clock trunks met the rule on run 21 (0 exceptions on 1,521 trunk
  nets) and miss it by 1 on run 23 (1,760 trunk nets), against 5 on 2 nets
  in run 20, 444 on 60 in runs 10 to 18 and
  1,806 on 6,652 in run 08. The route stage's trunk pass closes M5 outside
  windows of 0.3 um round the trunk pins, and each reroute pass, in a
  session of its own, closes M2 to M5 over the whole die but round the
  named trunks' pins and the other trunks' wiring (Kiewa-MQD layout checks,
  section 5.4). Run 21 needed one reroute pass; run 23 used all four, and a
  route that leaves a stray trunk after four still fails the trunk report.
- The route stage's second pass routes the trunks' neighbours at the LEF's
  spacing, so the tree builder's double-spacing rule on the 10 root nets
  holds among the trunks alone, and the join takes the rule off.
- The clock balance takes 1,177 buffers in run 10 (6,138 in run 08), against
  an aim of a few hundred, mostly on the ungated leaves, which lack the
  gate's delay. The tree builder adds 429 dummy loads.
- The hold repair after the clock tree inserted 7,411 hold buffers in run 10
  and 8,308 in run 23 against placement estimates, most of which later stages would not have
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
- Three mutants survive, each with a reason from the bench's analysis: a lost
  reset of the tracker's AHB access flag (every register it feeds is held in
  reset in that cycle), bit 39 of a product sum in lane 0's scale unit (equal
  to the sign bit wherever the result is used), and the table-sweep term of
  the core-ready flag (the table sweep ends one cycle before the flag is
  read).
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
- While the output FIFO is nearly empty, a word that is placed in it (the
  choice is made before `out_tready` is known) leaves two cycles later than
  through the bypass, 13 cycles against 11. Counting every cycle with
  `out_tvalid` low while such a word is inside, the unit bench of the output
  buffer sees 2, 70 and 224 such cycles at input gap rates of 0.5, 0.2 and
  0.05; it counts only words taken two or more edges earlier, and those see
  none. The top-level drain case checks latency only, and `LANES` = 3 is
  tested by the unit bench alone.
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
