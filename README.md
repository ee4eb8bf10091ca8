# Scapolite-KTF

Scapolite-KTF is one Kalman track-following engine of a TPC tracking
processor: it takes track seeds and a grid of clusters for one event, follows
up to 64 tracks outward one pad row at a time, and sends each finished track
out with its five helix parameters and fifteen covariance terms. The block
`ktf` is a flat hard macro on ASAP7 with ten SRAM macros, built with
OpenROAD-flow-scripts and the Tcl hooks in `flow/`, and aimed at 1.06 GHz
(943 ps) at the SS corner.

![Routed layout](runs/ktf_route.png)

**The block is not signed off.** The current layout has gone the whole way
from RTL to GDS, the hand-off views, the own final checks and a whole
`signoff run`, which ended SIGNOFF FAIL (runs/route_second.rst, figures in
`runs/signoff.csv`). It was built from the stage inputs of commit `3a93e6c`
(the frozen RTL of `07deb43`) with the ECO stage of `72215d9`, by `make` up to
the ECO's global route and then by the same commands as `make signoff`'s
recipe, run by hand, and sign-off ran at `72215d9`; the picture above is that
block. Bench,
coverage and mutant figures are from that sign-off run.

**RTL freeze.** The RTL of commit `07deb43` is frozen. It takes the raw reset
pins out of the registers' next states (`eb2067a`) and computes every register
once. The outline is fixed from its synthesis: a core of 249.48 x 166.32 um in
a die of 253.80 x 170.64 um (43,309 um2). A later RTL change needs a reason
from a report, a review or a failing test.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Row-step throughput | 8 cycles per step | 7.999 | sign-off `bench`, `72215d9` |
| Row-step latency | 40 cycles | 39 cycles | sign-off `bench`, `72215d9` |
| Setup at SS, routed | 0 | -234.0 ps, 717 endpoints (update array adders after a detoured clock net) | runs/route_second.rst, `3a93e6c` |
| Hold at SS and FF, routed | 0 | -90.9 ps at SS, -97.2 ps at FF | runs/route_second.rst, `3a93e6c` |
| Setup at SS after the ECO | 0 | -624.1 ps, 1,058 endpoints (rerouted operand nets) | runs/route_second.rst, `72215d9` |
| Hold after the ECO | 0 | +6.0 ps at SS, -27.6 ps at FF | runs/route_second.rst, `72215d9` |
| Global routing | no overflow | 8 tracks | runs/route_second.rst, `3a93e6c` |
| Detailed routing | no violation | 0 before the ECO, 91 after it (first context macro's pin edge) | runs/route_second.rst |
| axi_clk tree against the core tree | within 30 ps of its mean | 395.6 against 425.5 ps, routed | `make final_checks`, `72215d9` |
| Scan | 8 core chains and 1 AXI chain | 8 of 2,151 or 2,152 flops, 1 of 173, all shifted on the final netlist | `make final_checks`, `72215d9` |
| Sliced registers off their place | 0 | 0 of 1,269, routed | `make final_checks`, `72215d9` |
| SLVT share | at most 25% | 3.8%, routed | `make final_checks`, `72215d9` |
| Flops and clock cells LVT | all | all, routed | `make final_checks`, `72215d9` |
| Static IR drop | 3% | 1.37% VDD, 1.36% VSS, routed | sign-off `ir`, `72215d9` |
| Synthesized cells | about 50,000 (ceiling 100,000) | 103,324 (22,450 um2 with the macros) | `07deb43` |
| Outline | 3:2 at 54% | 249.48 x 166.32 um core, 54.1% after synthesis, 63.4% routed | `07deb43`, `72215d9` |
| Line and branch coverage | 90% | 100% and 99.6% | sign-off `coverage`, `72215d9` |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | sign-off `mutants`, `72215d9` |

## What is closed and what is open

Closed: the specification and the bit-exact reference model, the full RTL at
MULTIPLIERS = 8 with every register computed once, the self-checking bench
with twelve runs (with the order of the track link against the seed link and
the buffers), coverage and mutants, the constraints of both modes, scan
insertion and stitching with the shift simulation, the slice placement, the
clock trees with the SRAM clock pins on the register tree and the AXI tree
balanced, global and detailed routing without overflow or violation, the ECO
stage run to its end, GDS, the hand-off views (LEF, SPEF, Liberty at SS and FF
each in a session of its own, netlist, SDC), and the own final checks
(floorplan, keep-out, pins, macros, layers, SLVT share, LVT clock cells,
utilization, domain balance, slices, the shift through every chain and the
four-state reset simulation of the final netlist). On the final layout
sign-off passes, among others, crossings (the resets reach no next state),
IR drop, power, gatesim, equiv, macros, grid, corners and parasitics. Each
layout stage is rebuilt when the content of what it reads changes
(`scripts/stages.py`), so `make signoff` resumes a stopped build at its last
finished stage.

Open, each listed in `signoff/pending`:

- Timing. The routed block misses setup by 234.0 ps and hold by 97.2 ps. The
  worst paths launch through `clknet_3_0_0_clk_regs`, which the global router
  sent 130 um round the crowded mouth of the context channel (177.7 um of wire
  for a half-perimeter of 48.0 um). `trk_ready` into the track output's beat
  register misses too (-145.1 ps routed).
- The ECO. Its repair reached -85.7 ps of setup, but its hold buffers and the
  incremental global route again sent nets round the channel's mouth, so the
  rerouted block misses setup by 624.1 ps and leaves 91 routing violations at
  the first context macro's pin edge, where the write data's hold buffers
  stand. Slew, capacitance, LVS and the GDS rules follow from it, and the
  context read registers' clock arrival is up to 96.4 ps from the mean.
  Sign-off's routing check counts 44,499 violations, most of them minimum
  areas and corner spacings: the ECO wrote its database after extraction,
  which drops the router's patches. The script writes it first since this
  run, which has not yet been repeated.
- The layout flow's reset constraint also moves the resets' maximum arrival by
  the clock tree, which the flow's repair then chases.
- The bench does not check which of two tracks finishing in one window leaves
  first, since the interface does not fix it at the ports, so one control
  mutant survives.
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
| `make place_image`, `route_image` | Draw the placed and the final layout |

## Documents

- `doc/specification.rst`: the design, its arithmetic, pipeline, floorplan and
  clocking.
- `doc/interface.rst`: ports, beat formats, registers and resets.
- `doc/integration.rst`: what the chip needs to know.
- `doc/design_review.rst`: review cases and what covers each.
- `runs/`: the table of runs and a record of each run that decided something.

The block is one flat level, so there is no flat timing across a hierarchy to
run.
