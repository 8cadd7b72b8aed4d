# Kiewa-MQD

Kiewa-MQD is the mass-quote delta decoder behind one 100GbE member port of an
options exchange gateway. It checks each session's sequence numbers, expands
up to two quote entries a cycle against the last quote of their series,
validates them against per-class limits and sends the results as a 256-bit
stream. It is one flat hard macro, `kiewa_mqd`, in ASAP7 at the long-life
grade, with 13 SRAM macros, at 805.66 MHz.

![Placed kiewa_mqd](runs/placed.png)

## Targets

The table gives each target of the specification against the latest
measured figure, with the commit and run that made it. Runs are recorded in
`runs/`. Nothing is signed off yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Decode rate, sustained workload | at least 1,611 M entries/s | 1,611.3 | bench, commit 7d2a429 |
| Latency, conflict-free entry | at most 14 cycles | 11 | bench, commit 7d2a429 |
| clk_core setup at SS, placed | 805.66 MHz, WNS 0 | see runs | runs/index.rst |
| Cells | about 50,000 | 61,034 at synthesis | runs/r01_synthesis.rst |
| Starting utilization | 53% | 53% | runs/r01_synthesis.rst |
| Outline aspect | at most 1.3 | 1.10 | runs/r02_placement.rst |
| SLVT share | at most 35% of cells | not yet measured | |
| clk_core skew | 80 ps | no clock tree yet | |
| Static IR drop | 2.5% per rail | not yet run | |
| Sign-off | SIGNOFF PASS | not run past placement | |

## Use

The tools are those installed on the build machine: Yosys, OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog, Python 3,
and the sign-off command `signoff`, which is the project's sign-off. Only its
verdict SIGNOFF PASS signs the design off.

The test command, run by CI, is

    make ci

It runs `signoff run signoff/kiewa_mqd.toml --only lock,design,bench,mutants`,
the project's own unit benches, the flow through placement, which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply, `signoff run --early` on the placed database, and
the floorplan check.

Other targets: `make place` (flow to placement), `make model` (model
checking, outside CI), `make signoff` (the whole sign-off).

## Documents

- `doc/spec.rst`: the specification, with budgets and sizes
- `doc/interface.rst`: what is seen at the ports and registers
- `doc/floorplan.rst`: floorplan, power grid and clocks
- `doc/design_review.rst`: the review findings and what covers them
