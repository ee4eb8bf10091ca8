# Scapolite-KTF

Scapolite-KTF is one Kalman track-following engine of a TPC tracking
processor: it takes track seeds and a grid of clusters for one event, follows
up to 64 tracks outward one pad row at a time, and sends each finished track
out with its five helix parameters and fifteen covariance terms. The block
`ktf` is a flat hard macro on ASAP7 with ten SRAM macros, built with
OpenROAD-flow-scripts and the Tcl hooks in `flow/`, and aimed at 1.06 GHz
(943 ps) at the SS corner.

![Placed layout](runs/ktf_place.png)

**The block is not signed off.** The flow now runs with scan, slices, clock
trees and routing; the figures below name the run and commit that made them.
The bench, coverage and mutant figures come from commit `1357e54`, whose RTL
is the one laid out.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Row-step throughput | 8 cycles per step | 7.999 | bench `+test=workload` |
| Row-step latency | 40 cycles | 39 cycles | bench `+test=latency` |
| Placed slack at SS, with scan | within -47 ps | -41.9 ps (TNS -227 ps) | runs/place_scan.rst, `1746159` |
| Slack at SS after the clock tree | 0 | -163.2 ps on 10 endpoints, all but one -26.7 ps or better | runs/clock_tree.rst, `1746159` |
| Hold at FF after the clock tree | 0 | -15.8 ps on 28 scan inputs | runs/clock_tree.rst, `1746159` |
| axi_clk tree against the core tree | within 30 ps of its mean | 407.2 against 404.7 ps | runs/clock_tree.rst, `1746159` |
| Scan | 8 core chains and 1 AXI chain | 8 of 2,169 or 2,170 flops, 1 of 173, all shifted | runs/place_scan.rst, `4bb8c95` |
| Sliced registers off their place | 0 | 0 of 832 after placement | runs/place_scan.rst, `1746159` |
| SLVT share | at most 25% | 4.5% after placement | runs/place_scan.rst, `1746159` |
| Synthesized cells | about 50,000 (ceiling 100,000) | 103,275 | runs/place_scan.rst |
| Outline | 3:2 at 54% | 246.24 x 164.16 um core, 54.2% | runs/first_synthesis.rst |
| Line and branch coverage | 90% | 100% and 99.6% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | sign-off `mutants` |
| Routing, IR drop, DRC, LVS, power | | see below | |

## What is closed and what is open

Closed: the specification and the bit-exact reference model, the full RTL at
MULTIPLIERS = 8, the self-checking bench with twelve runs, coverage and
mutants, the constraints of both modes, scan insertion and stitching with the
shift simulation, the slice placement, the flow through detailed placement
with its checks (placed slack within 5% of the period), the clock trees with
the SRAM clock pins on the register tree and the AXI tree balanced, and the
early sign-off checks on the placed database.

Open, each listed in `signoff/pending`:

- The track output's clock gate: `trk_ready` reaches its enable 163 ps late
  after the clock tree, because the gate is clocked about 200 ps before the
  registers. Two ways round it were measured and not kept
  (runs/clock_tree.rst); registering `trk_ready` with a second beat register
  is the next one.
- Routing: global routing leaves 2,126 overflowed tracks in and around the
  context channel to the detailed router (runs/clock_tree.rst). Detailed
  routing, GDS, the hand-off views, `make final_checks` and every sign-off
  check that needs a final layout have not completed a run, so `make signoff`
  has not run end to end and RTL freeze is not declared.
- Flops and clock cells are meant to be LVT; the repair after the clock tree
  swaps some flops to SLVT.
- The helix step of the predictor, and the size of the design against the
  planned 50,000 cells.

Two surviving mutants cannot be seen at the ports: a wrong shift of a negative
S11, which `s_ok` already rejects, and the order of two tracks that finish in
one window. At MULTIPLIERS 6, which is legal but not planned, a row step takes
42 cycles, over the bound of 40.

## Using it

You need the machine's EDA tools on the path: Yosys, OpenROAD and
OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`), Verilator,
Icarus Verilog, Python 3, and `signoff`, the project's sign-off command. Only
a `signoff` run that ends in SIGNOFF PASS signs the block off.

| Command | What it does |
|---|---|
| `make ci` | The test command: vectors, model checks, the function checks of sign-off, the flow through placement with its checks, the slice check, the shift simulation, the four-state reset simulation of the synthesized netlist, and the early sign-off run on the placed database. `.ci/run` calls it. |
| `make cases` | Writes the bench's vectors with the model and checks that they equal the committed ones |
| `make model-check` | Holds the model's arithmetic to exact values |
| `make unit` | Unit benches of the datapath at every legal MULTIPLIERS |
| `make function` | `signoff run` for design, bench, coverage and mutants |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | The flow, stage by stage, in `build/flow/work` |
| `make check_floorplan`, `check_slice`, `scan_shift_sim`, `x_reset_sim` | The project's own checks of the placed design and the synthesized netlist |
| `make final_checks` | The same checks and `scripts/check_final.tcl` on the final layout |
| `make signoff` | Rebuilds every stage, the views and the own checks, then runs `signoff` whole |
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
