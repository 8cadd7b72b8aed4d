# Kiewa-MQD

Kiewa-MQD is the mass-quote delta decoder behind one 100GbE member port of an
options exchange gateway. It checks each session's sequence numbers, expands
up to two quote entries a cycle against the last quote of their series,
validates them against per-class limits and sends the results as a 256-bit
stream. It is one flat hard macro, `kiewa_mqd`, in ASAP7 at the long-life
grade, with 13 SRAM macros and about 61,000 cells, at 805.66 MHz.

![Placed kiewa_mqd, run 03](runs/placed.png)

## Targets

The table gives each target of the specification against the latest
measured figure, with the commit and run that made it. Runs are recorded in
`runs/`. **The design is not signed off**: the flow reaches placement, and
the clock tree, routing, GDS and the whole sign-off have not been run.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Decode rate, sustained workload | at least 1,611 M entries/s | 1,611.3 | c9f166a, bench `test=workload` |
| Latency, conflict-free entry | at most 14 cycles | 11 | c9f166a, bench `test=workload` |
| clk_core setup at SS, placed | WNS 0 (within 62 ps at placement) | WNS -3.5 ps, TNS -5.6 ps | c9f166a, run 03 |
| Hold at FF | 0 | not run (no clock tree) | |
| Cells | about 50,000 planned | 61,035 at synthesis, 66,502 placed | 763e540 run 01, c9f166a run 03 |
| Starting utilization | 53% | 53% (56% after placement) | run 01, run 03 |
| Outline aspect | at most 1.3 | 1.10 (206.55 x 227.07 um core) | run 03 |
| SLVT share | at most 35% of cells | 4.3% placed | run 03 |
| Global route overflow | 0 | 0 | run 03 |
| clk_core skew | 80 ps | not run (no clock tree) | |
| Static IR drop | 2.5% per rail | not run | |
| Mutants | 26 of 30, 14 of 20 | passing, 3 survivors | c9f166a, `make bench` |
| Sign-off | SIGNOFF PASS | not run past placement | |

## Use

The tools are those installed on the build machine: Yosys, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Python 3, rumur (Debian
package, for `make model` only) and the sign-off command `signoff`, which is
the project's sign-off. Only its verdict SIGNOFF PASS signs the design off.

The test command, run by CI, is

    make ci

It runs `signoff run signoff/kiewa_mqd.toml --only lock,design,bench,mutants`,
the project's own unit benches (quote store, parser, sequence tracker,
crossing, reference model), the flow through placement, which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply, `signoff run --early` on the placed database, and
the floorplan check, which must also fail on its bad input. It takes about
45 minutes on 8 cores.

Other targets: `make place` (flow to placement), `make place-report`
(placed timing by unit, congestion and pictures), `make model` (Murphi
models, outside CI), `make signoff` (the whole sign-off).

## Documents

- Kiewa-MQD specification (`doc/spec.rst`), with budgets and sizes
- Kiewa-MQD interface (`doc/interface.rst`): what is seen at the ports and
  registers, and the outcome where requests meet
- Kiewa-MQD floorplan, power grid and clocks (`doc/floorplan.rst`)
- Kiewa-MQD design review record (`doc/design_review.rst`)
- Kiewa-MQD sequence and issue models (`model/README.rst`)
- Run log (`runs/index.rst`)

## Open items and known weaknesses

- Clock tree, hold repair, routing, GDS, the hand-off views and the whole
  sign-off have not been run. RTL freeze is not declared.
- The design is 61,035 cells at synthesis against the planned 50,000. A
  third lane would add 24,811 more and was not kept.
- The locked cell figure (100,000) is read by the size check as the planned
  size, which allows 150,000 cells. It is listed in `signoff/pending`.
- Three mutants survive, each with a reason from the bench's analysis: a lost
  reset of the tracker's AHB access flag (every register it feeds is held in
  reset in that cycle), bit 39 of a product sum in lane 0's scale unit (equal
  to the sign bit wherever the result is used), and the table-sweep term of
  the core-ready flag (the table sweep ends one cycle before the flag is
  read).
- `ahb_hreadyout` is low during the `hclk` reset, against the AMBA rule that
  a slave drives HREADYOUT high in reset. Where HREADY does not follow this
  slave, a transfer in the four `hclk` cycles after `hresetn` rises is not
  seen.
- RTL assertions in the order sequencer and the output buffer fire at the
  first clock edge when a simulation starts from random register values,
  before reset has acted.
- Finding DR-17 (reset asserted at one edge) rests on the reset
  synchronizer's structure. No run shows it yet, since the crossings check
  needs the final netlist.
- Some behaviour cannot be reached from the ports by the testbench: SEC-DED
  correction and its counters (covered by the quote store's unit bench
  instead), and whether the DR-04 logon races land in the buffered-update
  window.
