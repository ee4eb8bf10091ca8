# Scapolite-KTF

Scapolite-KTF is one Kalman track-following engine of a TPC tracking
processor: it takes track seeds and a grid of clusters for one event, follows
up to 64 tracks outward one pad row at a time, and sends each finished track
out with its five helix parameters and fifteen covariance terms. The block
`ktf` is a flat hard macro on ASAP7 with ten SRAM macros, built with
OpenROAD-flow-scripts and the Tcl hooks in `flow/`, and aimed at 1.06 GHz
(943 ps) at the SS corner.

![Placed layout](runs/ktf_place.png)

**The block is not signed off.** The placement figures below come from commit
`6dd13f4`, and the bench, coverage and mutant figures from commit `1357e54`,
whose RTL is the same. Each row names the run that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Row-step throughput | 8 cycles per step | 7.999 | bench `+test=workload` |
| Row-step latency | 40 cycles | 39 cycles | bench `+test=latency` |
| Core clock at SS | 943 ps, slack within -47 ps once placed | -23.5 ps after detailed placement, before scan | runs/place_timing_fixes.rst |
| Synthesized cells | about 50,000 (ceiling 100,000) | 102,478 | runs/first_synthesis.rst |
| Outline | 3:2 at 54% | 246.24 x 164.16 um core, 54.2% | runs/first_synthesis.rst |
| Line and branch coverage | 90% | 100% and 99.6% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | sign-off `mutants` |
| Scan chains, slice placement, clock trees, routing, hold, IR drop, DRC, LVS | | not built yet | |

## What is closed and what is open

Closed: the specification and the bit-exact reference model, the full RTL at
MULTIPLIERS = 8, the self-checking bench with twelve runs, coverage and
mutants, the constraints of both modes, the early sign-off checks of the
constraints and taps on the placed database, and the flow through detailed
placement with the designed floorplan and its checks.

Open, each listed in `signoff/pending`: scan insertion and chain stitching,
the slice placement script, the clock trees, routing, GDS and every check that
needs them, the helix step of the predictor, and the size of the design
against the planned 50,000 cells. Two surviving mutants cannot be seen at the
ports: a wrong shift of a negative S11, which `s_ok` already rejects, and the
order of two tracks that finish in one window. At MULTIPLIERS 6, which is
legal but not planned, a row step takes 42 cycles, over the bound of 40.

## Using it

You need the machine's EDA tools on the path: Yosys, OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`), Verilator,
Icarus Verilog, Python 3, and `signoff`, the project's sign-off command. Only
a `signoff` run that ends in SIGNOFF PASS signs the block off.

| Command | What it does |
|---|---|
| `make ci` | The test command: vectors, model checks, the function checks of sign-off, the flow through placement with its checks, and the early sign-off run on the placed database. `.ci/run` calls it. |
| `make cases` | Writes the bench's vectors with the model and checks that they equal the committed ones |
| `make model-check` | Holds the model's arithmetic to exact values |
| `make unit` | Unit benches of the datapath at every legal MULTIPLIERS |
| `make function` | `signoff run` for design, bench, coverage and mutants |
| `make synth`, `make floorplan`, `make place` | The flow, stage by stage, in `build/flow/work` |
| `make check_floorplan` | Holds the placed design to the floorplan targets |
| `make place_image` | Draws the placed layout |

## Documents

- `doc/specification.rst`: the design, its arithmetic, pipeline, floorplan and
  clocking.
- `doc/interface.rst`: ports, beat formats, registers and resets.
- `doc/integration.rst`: what the chip needs to know.
- `doc/design_review.rst`: review cases and what covers each.
- `runs/`: the table of runs and a record of each run that decided something.

The block is one flat level, so there is no flat timing across a hierarchy to
run.
