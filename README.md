# Scapolite-KTF

Scapolite-KTF is one Kalman track-following engine of a TPC tracking
processor: it takes track seeds and a grid of clusters for one event, follows
up to 64 tracks outward one pad row at a time, and sends each finished track
out with its five track parameters and fifteen covariance terms. The block
`ktf` is a flat hard macro on ASAP7 with ten SRAM macros, built with
OpenROAD-flow-scripts and the Tcl hooks in `flow/`, and aimed at 1.06 GHz
(943 ps) at the SS corner.

![Routed layout](runs/ktf_route.png)

**The block is not signed off.** The picture above is the last routed layout,
built from the stage inputs of commit `3a93e6c` (RTL of `07deb43`) with the
ECO stage of `72215d9`. A whole `signoff run` of it ended SIGNOFF FAIL
(runs/route_second.rst, figures in `runs/signoff.csv`), and the hand-off views
in `make views` are written from it. Since then the RTL has changed in two
places, each after a timing report: the track link sends from a two-entry
queue (`293d45e`) and the seed intake's input gate no longer sees `seed_valid`
(`5db9d0b`). That RTL has been synthesized, placed and checked by `make ci`
(figures marked `5db9d0b` below), and taken through the clock tree and the
global route with its repair (runs/route_third.rst). Its detailed route is
the next step.

**RTL freeze.** The RTL of `07deb43` was frozen, and the outline is fixed from
its synthesis: a core of 249.48 x 166.32 um in a die of 253.80 x 170.64 um
(43,309 um2), now a locked goal. The two changes above keep the freeze's
outline and interfaces. The freeze is not declared again at a new commit,
because the helix step of the predictor, which belongs to the same freeze, is
not merged (below).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Row-step throughput | 8 cycles per step | 7.999 | sign-off `bench`, `54e1bc8` |
| Row-step latency | write-back by c40 | 39 cycles | sign-off `bench`, `54e1bc8` |
| Setup at SS, placed | 0 | +1.3 ps after the placement repair (flow's functional mode, derates and uncertainty) | `make ci`, `5db9d0b` |
| Setup at SS, global routes | 0 | -8.8 ps in the flow's mode after the repair, 1 endpoint (-118.8 ps before it) | runs/route_third.rst, `5db9d0b` with the flow of `cd8837a` |
| Hold at FF, global routes | 0 | -23.0 ps with the repair's 15 ps margin, total -224.8 ps, where the hold repair stalled | runs/route_third.rst, `5db9d0b` with the flow of `cd8837a` |
| Global routing | no overflow | 117 tracks after the first route, 106 on M6, in a few gcells | runs/route_third.rst, `5db9d0b` |
| Setup and hold, global routes of the last placed block | 0 | -69.8 ps at SS, -0.1 ps at FF in sign-off's mode | runs/grt_closure.rst, `3a93e6c` with the flow of `0bf8c47` |
| Setup at SS, routed | 0 | -234.0 ps, 717 endpoints (update array adders after a detoured clock net) | runs/route_second.rst, `3a93e6c` |
| Hold at SS and FF, routed | 0 | -90.9 ps at SS, -97.2 ps at FF | runs/route_second.rst, `3a93e6c` |
| Setup at SS after the ECO | 0 | -624.1 ps, 1,058 endpoints (rerouted operand nets) | runs/route_second.rst, `72215d9` |
| Hold after the ECO | 0 | +6.0 ps at SS, -27.6 ps at FF | runs/route_second.rst, `72215d9` |
| Detailed routing | no violation | 0 before the ECO, 91 after it (first context macro's pin edge) | runs/route_second.rst |
| axi_clk tree against the core tree | within 30 ps of its mean | 395.6 against 425.5 ps, routed | `make final_checks`, `72215d9` |
| Scan | 8 core chains and 1 AXI chain | 8 of 2,152 flops, 1 of 173, all shifted on the placed netlist | `make ci`, `5db9d0b` |
| Sliced registers off their place | 0 | 0 of 1,269, placed; 0 routed at `72215d9` | `make ci`, `5db9d0b` |
| SLVT share | at most 25% | 3.8%, routed | `make final_checks`, `72215d9` |
| Flops and clock cells LVT | all | all, routed | `make final_checks`, `72215d9` |
| Static IR drop | 3% | 1.37% VDD, 1.36% VSS, routed | sign-off `ir`, `72215d9` |
| Synthesized cells | about 100,000 (sign-off allows 150,000) | 104,279 (22,556 um2 with the macros) | `make ci`, `5db9d0b` |
| Outline | 253.80 x 170.64 um die | 249.48 x 166.32 um core, 58.5% placed, 63.4% routed at `72215d9` | `make ci`, `5db9d0b` |
| Line and branch coverage | 90% | 100% and 99.6% | sign-off `coverage`, `54e1bc8` |
| Mutants caught | 85%, 70% of control | 28 of 30, 19 of 20 control | sign-off `mutants`, `54e1bc8` |

## What is closed and what is open

Closed: the specification and the bit-exact reference model, the full RTL at
MULTIPLIERS = 8 with every register computed once, the self-checking bench
with twelve runs (with the order of the track link against the seed link and
the buffers, and `trk_ready` falling in each phase of a two-beat track),
coverage and mutants, the constraints of both modes, scan insertion and
stitching with the shift simulation, the chains ordered again by clock-tree
leaf after the tree, the slice placement, the clock trees with the SRAM clock
pins on the register tree and the AXI tree balanced, clock nets routed on M5
to M7, a timing repair on the global routes, the layout flow's reset
constraint as sign-off's, GDS, the hand-off views with their read-back checks
(LEF with the keep-out, Liberty at SS, FF and TT each in a session of its own,
SPEF per corner, netlists with and without fill, SDC per mode, a manifest),
the integration notes, and the own final checks (floorplan, keep-out, pins,
macros, layers, SLVT share, LVT clock cells, utilization, domain balance,
slices, the shift through every chain and the four-state reset simulation of
the final netlist). On the last routed layout sign-off passes, among others,
crossings, IR drop, power, gatesim, equiv, macros, grid, corners and
parasitics. Each layout stage is rebuilt when the content of what it reads
changes (`scripts/stages.py`).

Open, each listed in `signoff/pending`:

- The helix step. The predictor on main steps a parabola in x with slopes per
  row. The helix step with its exact Jacobian is specified, modelled, built
  and tested, and it passes the function checks of sign-off, but it
  synthesizes to 174,309 cells and 74.4% of the fixed core, over the 62% that
  the floorplan check allows (runs/helix_budget.rst). It is not merged, and
  one of the latency bound, the Jacobian's precision or the outline has to
  move first.
- Timing of a routed layout of the current RTL, which has not been routed in
  detail. On the last routed layout setup missed by 234.0 ps and hold by
  97.2 ps, behind a clock net that the router sent round the context
  channel's mouth. With the closure flow the same placed block reaches
  -69.8 ps and -0.1 ps on its global routes (runs/grt_closure.rst). On the
  current RTL's global routes the repair reaches -8.8 ps of setup in the
  flow's mode, and its port registers now lie within 36.4 ps of the mean
  clock arrival at the tree, but the hold repair stalls at -23.0 ps on a scan
  input of `u_scheduler.writeback_word` and never ended on its own
  (runs/route_third.rst), so no global route of it has ended. The repair is
  now bounded by the buffers it adds, at 1.5% of the instances, a bound seen
  to stop it on the tree database but not yet run on the global routes. That
  run, and the detailed route after it, are the next step.
- The ECO. On the last layout its hold buffers and incremental global route
  sent nets round the channel's mouth, so the rerouted block missed setup by
  624.1 ps and left 91 routing violations, and slew, capacitance, LVS, the GDS
  rules, the port registers' clock arrival and the router's patches follow
  from it (its database is now written before extraction, not yet run).
- The context channel. Its mouth is crowded because 1,563 of the 1,620 loads
  of the context read register lie east of the pair. Turning the second macro
  to MY took global-route overflow from 15 tracks to 0 and the context nets
  from 1.47 to 1.14 times their half-perimeter, but the placement repair ended
  24 ps worse, so it is not adopted yet (runs/context_arrangement.rst).
- The clock tree. The SRAM clock pins now have buffers of their own and slow
  pins are driven again, which took the clock pins over 60 ps at TT from 18
  to 0, but 10 port registers at SS stay just over 47.15 ps from the mean,
  and 143 ps of the insertion lies between the `clk` pin and the tree's root
  (runs/clock_tree_levels.rst). Neither has been through a global route.
- The bench does not check which of two tracks finishing in one window leaves
  first, since the interface does not fix it at the ports, so one control
  mutant survives.
- Release 1.0 is not marked, since the block is not signed off.

Two other mutants survive: a clock inverted at the write-back gate, which
moves its registers by half a cycle that a zero-delay simulation does not
see, and a wrong shift of a negative S11, which `s_ok` already rejects. At
MULTIPLIERS 6, which is legal but not planned, a row step takes 42 cycles,
over the bound of 40.

The shift simulation checks the length and polarity of each chain at its
scan_out, and also that every flop holds the bits of its place in the chain
file on every shift cycle. `scripts/scan_order_faults.py` runs it on a chain
file with two flops swapped and on one with a flop dropped, and passes only
if both runs fail with the flops named.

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
| `make grt_timing` | Sign-off's functional-mode timing on the global routes, with the failing endpoints grouped |
| `make eco` | Timing repair on the routed block in sign-off's modes, then fill, final report and GDS of the repaired block (variant `eco`), which the views, the own checks and sign-off read |
| `make check_floorplan`, `check_slice`, `scan_shift_sim`, `x_reset_sim` | The project's own checks of the placed design and the synthesized netlist |
| `make views` | The hand-off views of the final layout, each corner and mode in a session of its own, then read back by OpenROAD, OpenSTA and KLayout (`view_files`, `view_check`) |
| `make final_checks` | The same checks and `scripts/check_final.tcl` on the final layout |
| `make signoff` | Builds every stage that is not current, the ECO, the views and the own checks, then runs `signoff` whole and records its figures in `runs/signoff.csv` |
| `signoff run signoff/ktf.toml -D variant=base` | Sign-off of the routed layout before the ECO (`make finish` builds it) |
| `make place_image`, `route_image` | Draw the placed and the final layout |

## Documents

- `doc/specification.rst`: the design, its arithmetic, pipeline, floorplan and
  clocking.
- `doc/interface.rst`: ports, beat formats, registers and resets.
- `doc/integration.rst`: what the chip needs to know.
- `doc/release_notes.rst`: the draft of the release notes.
- `doc/design_review.rst`: review cases and what covers each.
- `runs/`: the table of runs and a record of each run that decided something.

The block is one flat level, so there is no flat timing across a hierarchy to
run.
