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
(runs/route_first.rst, figures in `runs/signoff.csv`). That layout was built
with the flow of commit `9732150` and the RTL of `1357e54`, and the picture
above is that routed block. Later layouts have reached global routing at most
(runs/context_channel.rst). Bench, coverage and mutant figures below are from
`make function` at commit `07deb43`.

**RTL freeze.** The RTL of commit `07deb43` is frozen. It takes the raw reset
pins out of the registers' next states (`eb2067a`) and computes every register
once. The outline is fixed from its synthesis: a core of 249.48 x 166.32 um in
a die of 253.80 x 170.64 um (43,309 um2). A later RTL change needs a reason
from a report, a review or a failing test.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Row-step throughput | 8 cycles per step | 7.999 | bench `+test=workload`, `07deb43` |
| Row-step latency | 40 cycles | 39 cycles | bench `+test=latency`, `07deb43` |
| Setup at SS, routed | 0 | -202.5 ps, 637 endpoints (multiplier product registers) | runs/route_first.rst |
| Hold at SS and FF, routed | 0 | -214.0 ps at SS, -197.0 ps at FF | runs/route_first.rst |
| Setup at SS after placement repair | 0 | -5.9 ps, TNS -39.1 ps | runs/context_channel.rst, `3a93e6c` |
| Setup at SS after the clock tree | 0 | -30.7 ps, 213 endpoints (`trk_ready` into the beat register) | runs/context_channel.rst, `3a93e6c` |
| Hold after the clock tree | 0 | +7.5 ps at FF, +21.2 ps at SS | runs/context_channel.rst, `3a93e6c` |
| Detailed routing | no violation | 177 (shorts and spacing on M6 in the context channel) | runs/route_first.rst |
| Global routing | no overflow | 7,750 tracks in the context channel | runs/context_channel.rst, `9ef48bf` |
| axi_clk tree against the core tree | within 30 ps of its mean | 397.4 against 401.3 ps, routed; 400.4 against 387.8 ps after the tree of `3a93e6c` | runs/route_first.rst, runs/context_channel.rst |
| Scan | 8 core chains and 1 AXI chain | 8 of 2,169 or 2,170 flops, 1 of 173, all shifted on the final netlist | runs/route_first.rst |
| Sliced registers off their place | 0 | 0 of 832, routed | runs/route_first.rst |
| SLVT share | at most 25% | 4.3%, routed | runs/route_first.rst |
| Flops and clock cells LVT | all | 238 SLVT flops and 293 clock cells routed; 0 after the tree from `392fb56` | runs/route_first.rst, runs/context_channel.rst |
| Static IR drop | 3% | 4.75% VDD, 4.22% VSS, routed | runs/route_first.rst |
| Synthesized cells | about 50,000 (ceiling 100,000) | 103,324 (22,450 um2 with the macros) | `07deb43` |
| Outline | 3:2 at 54% | 249.48 x 166.32 um core, 54.1% after synthesis | `07deb43` |
| Line and branch coverage | 90% | 100% and 99.6% | sign-off `coverage`, `07deb43` |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | sign-off `mutants`, `07deb43` |

## What is closed and what is open

Closed: the specification and the bit-exact reference model, the full RTL at
MULTIPLIERS = 8 with every register computed once, the self-checking bench
with twelve runs, coverage and mutants, the constraints of both modes, scan
insertion and stitching with the shift simulation, the slice placement, the
clock trees with the SRAM clock pins on the register tree and the AXI tree
balanced, a detailed route run to its end (177 violations left), GDS, the
hand-off views, and the own final checks (floorplan, keep-out, pins, macros,
layers, SLVT share, utilization, domain balance, slices, the shift through
every chain and the four-state reset simulation of the final netlist). On that
routed layout sign-off passes lock, design, bench, coverage, mutants, gatesim,
size, equiv, placement, macros, grid, antenna, power, drc, corners,
parasitics, sdc and constrained, and structure once the interface's constant
outputs and unused inputs were listed. Each layout stage is rebuilt when the
content of what it reads changes (`scripts/stages.py`), so `make signoff`
resumes a stopped build at its last finished stage.

Open, each listed in `signoff/pending`:

- The context channel. Global routing of `9ef48bf`, with the context read
  register at the channel's mouth, overflowed 7,750 tracks, all in and beside
  the channel; the routed layout of `9732150` left 177 violations and 29 LVS
  shorts there. From `51d45f1` (with `3a93e6c`) the read register stands
  beside its pins and the update array's bus registers at the mouth, so that
  fewer nets cross the mouth. Its global placement overflows in 1.29% of the
  tiles against 2.83% and 3.38% before; it has not yet been routed.
- Timing of the routed layout: setup, hold, slew on the scan enables, four
  flop outputs over their capacitance limit, reset removal in shift mode, and
  clock skew and slew in the context channel. `trk_ready` into the track
  output's beat register misses by 30.7 ps after the clock tree of `3a93e6c`.
- Static IR drop on the routed layout, 4.75% on VDD. The M5 and M7 straps are
  at half pitch since `6b24583`, which is not yet routed.
- The crossing and rtl checks on the routed layout, whose RTL predates
  `eb2067a` and `07deb43`.
- The ECO stage (`make eco`) reads sign-off's figures, and `make signoff` now
  runs it and takes its result, but it has not yet produced a database: on the
  first routed layout its detailed route of 6,712 rerouted nets grew to 47 GB
  and was killed.
- `make signoff` has not run end to end from a clean checkout: a full pass
  takes longer than one working session, and the builds of this commit's
  inputs reached global routing at most.
- The layout flow's reset constraint also moves the resets' maximum arrival by
  the clock tree, which the flow's repair then chases.
- The bench does not check that two tracks that finish in one window leave in
  slot order, so one control mutant that is visible at the ports survives.
- The helix step of the predictor, and the size of the design against the
  planned 50,000 cells.

The other surviving mutant cannot be seen at the ports: a wrong shift of a
negative S11, which `s_ok` already rejects. At MULTIPLIERS 6, which is legal
but not planned, a row step takes 42 cycles, over the bound of 40.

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
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | The flow, stage by stage, in `build/flow/work`; a stage whose inputs' content is unchanged is not run again |
| `make eco` | Timing repair on the routed block in sign-off's modes, then fill, final report and GDS of the repaired block (variant `eco`), which the views, the own checks and sign-off read |
| `make check_floorplan`, `check_slice`, `scan_shift_sim`, `x_reset_sim` | The project's own checks of the placed design and the synthesized netlist |
| `make final_checks` | The same checks and `scripts/check_final.tcl` on the final layout |
| `make signoff` | Builds every stage that is not current, the ECO, the views and the own checks, then runs `signoff` whole and records its figures in `runs/signoff.csv` |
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
