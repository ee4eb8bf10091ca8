# Scapolite-KTF

Scapolite-KTF is one Kalman track-following engine of a TPC tracking
processor: it takes track seeds and a grid of clusters for one event, follows
up to 64 tracks outward one pad row at a time, and sends each finished track
out with its five track parameters and fifteen covariance terms. The block
`ktf` is a flat hard macro on ASAP7 with ten SRAM macros, built with
OpenROAD-flow-scripts and the Tcl hooks in `flow/`, and aimed at 1.06 GHz
(943 ps) at the SS corner.

![Routed layout](runs/ktf_route.png)

**The block is not signed off.** The picture above is the routed layout of
the current RTL (`5db9d0b`), built from the stage inputs of commit `560a299`
and judged before the ECO (`signoff run signoff/ktf.toml -D variant=base`).
Its whole sign-off run ended SIGNOFF FAIL, with routing, the GDS rules, LVS,
IR drop, power, equivalence, gate-level simulation and 16 other checks
passing, and three open: setup misses by 29.0 ps and hold by 11.5 ps, two
port registers lie 54.9 ps from the mean clock arrival, and 320 pins exceed
the slew limit (runs/route_fourth.rst, figures in `runs/signoff.csv`). Run
with `--release`, it ended SIGNOFF FAIL with 26 checks passed and slack,
clocks and electrical failed. The
ECO that should mend these repaired them in its own extraction, but its
detailed route did not finish, so no repaired layout exists yet.

**RTL freeze.** The RTL of `07deb43` was frozen, and the outline is fixed from
its synthesis: a core of 249.48 x 166.32 um in a die of 253.80 x 170.64 um
(43,309 um2), now a locked goal. The RTL has changed in two places since,
each after a timing report: the track link sends from a two-entry queue
(`293d45e`), and the seed intake's input gate no longer sees `seed_valid`
(`5db9d0b`). Both keep the freeze's outline and interfaces. The freeze is not declared again at a new commit,
because the helix step of the predictor, which belongs to the same freeze, is
not merged (below).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Row-step throughput | 8 cycles per step | 7.999 | sign-off `bench`, `560a299` |
| Row-step latency | write-back by c40 | 39 cycles | sign-off `bench`, `560a299` |
| Setup at SS, placed | 0 | +1.3 ps after the placement repair (flow's functional mode, derates and uncertainty) | `make ci`, `5db9d0b` |
| Setup at SS, global routes | 0 | -1.7 ps in sign-off's functional mode after the repair, 3 endpoints (-118.8 ps in the flow's mode before it) | runs/route_fourth.rst, `2b36691` |
| Hold at FF, global routes | 0 | -0.7 ps in sign-off's functional mode, 1 endpoint, after 991 hold buffers | runs/route_fourth.rst, `2b36691` |
| Global routing | no overflow | 117 tracks after the first route, 106 on M6, in a few gcells; the detailed route cleared them | runs/route_fourth.rst, `2b36691` |
| Setup at SS, routed | 0 | -29.0 ps, 116 endpoints (101 from the seed intake's late gated clock) | sign-off `slack`, `560a299` |
| Hold at SS and FF, routed | 0 | -11.5 ps at SS (1 endpoint), -8.6 ps at FF (4 endpoints) | sign-off `slack`, `560a299` |
| Setup at SS after the ECO | 0 | +0.9 ps in the ECO's own extraction; its detailed route did not finish | runs/route_fourth.rst, `560a299` |
| Hold after the ECO | 0 | the repair's 15 ps margin met in its own extraction; not routed | runs/route_fourth.rst, `560a299` |
| Detailed routing | no violation | 0 violations, 0 shorts, 0 opens; GDS rules 0 on 94 windows; LVS 0 shorts, 0 opens | sign-off `routing`, `drc`, `lvs`, `560a299` |
| Port registers against the mean clock arrival | within 47.15 ps | 2 of 849 over, worst 54.9 ps (seed intake); clock slew 116.4 ps at TT on 1 pin | sign-off `clocks`, `560a299` |
| axi_clk tree against the core tree | within 30 ps of its mean | missed: 396.4 against 434.6 ps, routed (402.3 against 410.1 ps at the tree) | final checks, `560a299` |
| Scan | 8 core chains and 1 AXI chain | 8 of 2,152 flops, 1 of 173, each flop in its place on every shift of the routed netlist | final checks, `560a299` |
| Sliced registers off their place | 0 | 0 of 1,269, routed | final checks, `560a299` |
| SLVT share | at most 25% | 3.9% (4,601 of 119,469 cells), routed | final checks, `560a299` |
| Flops and clock cells LVT | all | missed: 133 SLVT flops, swapped by the global route's repair (barred from `ae7b75c`); clock cells all LVT | final checks, `560a299` |
| Static IR drop | 3% | 1.375% VDD, 1.289% VSS, routed | sign-off `ir`, `560a299` |
| Synthesized cells | about 100,000 (sign-off allows 150,000) | 104,279 (22,556 um2 with the macros) | `make ci`, `5db9d0b` |
| Outline | 253.80 x 170.64 um die | 249.48 x 166.32 um core, 58.5% placed, 61.9% routed | `make ci`, `5db9d0b`; final checks, `560a299` |
| Line and branch coverage | 90% | 100% and 99.6% | sign-off `coverage`, `560a299` |
| Mutants caught | 85%, 70% of control | 28 of 30, 19 of 20 control | sign-off `mutants`, `560a299` |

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
the final netlist). On the routed layout of `560a299` sign-off passes
routing (no violation, short or open), the GDS rules and LVS, and among
others crossings, IR drop, power, gatesim, equiv, rtl, macros, grid, corners,
parasitics, sdc and exceptions; the track link's `trk_ready` meets its input
budget there with 116.6 ps of setup slack at SS. Each layout stage is rebuilt when the content of what it reads
changes (`scripts/stages.py`).

Open, each listed in `signoff/pending`:

- The helix step. The predictor on main steps a parabola in x with slopes per
  row. The helix step with its exact Jacobian is specified, modelled, built
  and tested, and it passes the function checks of sign-off, but it
  synthesizes to 174,309 cells and 74.4% of the fixed core, over the 62% that
  the floorplan check allows (runs/helix_budget.rst). It is not merged, and
  one of the latency bound, the Jacobian's precision or the outline has to
  move first.
- Timing of the routed layout (`560a299`, before the ECO): setup misses by
  29.0 ps on 116 endpoints, 101 of them from the seed intake's registers,
  whose gated clock branch came out of the detailed route with a 143 ps slew
  on its level-1 net (80.7 fF), so the intake registers are clocked about
  95 ps after the capturing registers; hold misses by 11.5 ps at SS and
  8.6 ps at FF on `seed_data[233]` (runs/route_fourth.rst). The hold repair at
  global route now ends by itself, after about 1,050 iterations stuck on one
  scan input of the write-back registers.
- Slew and port buffers: 320 pins over the slew limit at SS (worst 606 ps),
  and `scan_in[8]` reaches its chain's first flop with no port buffer, since
  the scan chains are stitched after the flow buffers the ports.
- Clock arrival at the port registers: 2 of 849 lie more than 47.15 ps from
  the mean at SS (the seed intake's branch, 54.9 ps), and one clock pin of the
  update array has a 116.4 ps slew at TT.
- Own final checks of the routed layout (`560a299`): 133 flops were swapped
  to SLVT by the global route's repair, against the rule that flops and clock
  cells stay LVT (barred in that repair from `ae7b75c`, not yet rerun), and
  the `axi_clk` tree's mean arrival lies 38.2 ps before that of `clk`,
  against 30 ps allowed (7.8 ps at the tree). Floorplan, keep-out, pins,
  slices, SLVT share, utilization, the shift through every chain and the
  four-state reset simulation pass.
- The ECO. Its repair met setup and hold in its own extraction of the routed
  layout (`560a299`), but its detailed route of the 1,993 changed nets began
  with 1.7 million violations and filled the machine's memory, and was
  stopped. No repaired layout exists, so `make eco`, `make views` and
  `make signoff` do not finish yet. The views and own checks of this run
  were made from the layout before the ECO, by `make view_files view_check`
  and the commands of `make final_checks`, with `FINAL` set to a folder that
  holds that layout and the chains ordered after the tree
  (runs/route_fourth.rst).
- The context channel. Its mouth is crowded because 1,563 of the 1,620 loads
  of the context read register lie east of the pair. Turning the second macro
  to MY took global-route overflow from 15 tracks to 0 and the context nets
  from 1.47 to 1.14 times their half-perimeter, but the placement repair ended
  24 ps worse, so it is not adopted yet (runs/context_arrangement.rst).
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
