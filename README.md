# Scapolite-KTF

Scapolite-KTF is one Kalman track-following engine of a TPC tracking
processor: it takes track seeds and a grid of clusters for one event, follows
up to 64 tracks outward one pad row at a time, and sends each finished track
out with its five helix parameters and fifteen covariance terms. The block
`ktf` is a flat hard macro on ASAP7 with ten SRAM macros, built with
OpenROAD-flow-scripts and the Tcl hooks in `flow/`, and aimed at 1.06 GHz
(943 ps) at the SS corner.

![Routed layout](runs/ktf_route.png)

**The block is not signed off.** One layout has gone the whole way from RTL
to GDS, hand-off views and a whole `signoff run`, which ended SIGNOFF FAIL
(runs/route_first.rst, figures in `runs/signoff.csv`). That layout was built with the flow of commit
`9732150` and the RTL of `1357e54`. The RTL of this commit went through
global routing from a fresh clone of `392fb56`, and again with the port
buffers of `b25a37e` (runs/track_ready.rst). Bench, coverage and mutant figures are from the
sign-off run recorded in `runs/signoff.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Row-step throughput | 8 cycles per step | 7.999 | bench `+test=workload` |
| Row-step latency | 40 cycles | 39 cycles | bench `+test=latency` |
| Setup at SS, routed | 0 | -202.5 ps, 637 endpoints (multiplier product registers) | runs/route_first.rst |
| Hold at SS and FF, routed | 0 | -214.0 ps at SS, -197.0 ps at FF | runs/route_first.rst |
| Setup at SS after the clock tree, this RTL | 0 | -40.0 ps, 501 endpoints (`trk_ready` into the beat register); -66.3 ps without the port buffers at their pins | runs/track_ready.rst, `b25a37e` and `392fb56` |
| Detailed routing | no violation | 177 (shorts and spacing on M6 in the context channel) | runs/route_first.rst |
| axi_clk tree against the core tree | within 30 ps of its mean | 397.4 against 401.3 ps, routed | runs/route_first.rst |
| Scan | 8 core chains and 1 AXI chain | 8 of 2,169 or 2,170 flops, 1 of 173, all shifted on the final netlist | runs/route_first.rst |
| Sliced registers off their place | 0 | 0 of 832, routed | runs/route_first.rst |
| SLVT share | at most 25% | 4.3%, routed | runs/route_first.rst |
| Flops and clock cells LVT | all | 238 SLVT flops and 293 clock cells routed; 0 after the tree in `392fb56` | runs/route_first.rst, runs/track_ready.rst |
| Synthesized cells | about 50,000 (ceiling 100,000) | 103,843 | runs/track_ready.rst |
| Outline | 3:2 at 54% | 246.24 x 164.16 um core, 64.1% routed | runs/route_first.rst |
| Line and branch coverage | 90% | 100% and 99.6% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | sign-off `mutants` |

## What is closed and what is open

Closed: the specification and the bit-exact reference model, the full RTL at
MULTIPLIERS = 8, the self-checking bench with twelve runs, coverage and
mutants, the constraints of both modes, scan insertion and stitching with the
shift simulation, the slice placement, the clock trees with the SRAM clock
pins on the register tree and the AXI tree balanced, a detailed route run to
its end (177 violations left, listed below), GDS,
the hand-off views, and the own final checks (floorplan, keep-out, pins,
macros, layers, SLVT share, utilization, domain balance, slices, the shift
through every chain and the four-state reset simulation of the final
netlist). On the routed layout sign-off passes lock, design, bench, coverage,
mutants, gatesim, size, equiv, placement, macros, grid, antenna, power, drc,
corners, parasitics, sdc and constrained, and structure once the interface's
constant outputs and unused inputs were listed.

Open, each listed in `signoff/pending`:

- Timing of the routed layout: setup, hold, slew on the scan enables, four
  flop outputs over their capacitance limit, reset removal in shift mode, and
  clock skew and slew at registers in the context channel.
- Static IR drop: 4.75% on VDD and 4.22% on VSS against 3%.
- Routing: 177 violations and 29 shorts that sign-off's LVS finds, all in the
  context channel, where global routing overflows on M6 over the second
  context macro.
- `trk_ready` into the track output's beat register: -66.3 ps after the
  clock tree with this RTL; with the port buffers at their pins the repair
  after placement ends at -13.5 ps (runs/track_ready.rst).
- The raw reset pins reach logic ahead of flops other than the synchronizers,
  which the crossing check rejects.
- The `rtl` check leaves 3,992 register next states of the routed netlist
  unmatched to the RTL; `equiv` and the bench on both netlists pass.
- The ECO stage (`make eco`, `flow/eco.tcl`) has run once, on the first routed
  layout, and was stopped in its hold repair, so it has produced no database.
- `make signoff` has not run end to end from a clean checkout, and RTL freeze
  is not declared.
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
| `make eco` | Timing repair on the routed block, then fill, final report and GDS of the repaired block (variant `eco`) |
| `make check_floorplan`, `check_slice`, `scan_shift_sim`, `x_reset_sim` | The project's own checks of the placed design and the synthesized netlist |
| `make final_checks` | The same checks and `scripts/check_final.tcl` on the final layout |
| `make signoff` | Rebuilds every stage, the views and the own checks, then runs `signoff` whole and records its figures in `runs/signoff.csv` |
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
