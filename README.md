# Scapolite-KTF

Scapolite-KTF is one Kalman track-following engine of a TPC tracking
processor: it takes track seeds and a grid of clusters for one event, follows
up to 64 tracks outward one pad row at a time, and sends each finished track
out with its five track parameters and fifteen covariance terms. The block
`ktf` is a flat hard macro on ASAP7 with ten SRAM macros, built with
OpenROAD-flow-scripts and the Tcl hooks in `flow/`, and aimed at 1.06 GHz
(943 ps) at the SS corner.

![Routed layout](runs/ktf_route.png)

**The block is not signed off.** The picture above is the routed layout
after the ECO of commit `ab86aa5` (flow files unchanged since, figures at
`ab86aa5`), on the layout of the current RTL (`5db9d0b`) that the stage
inputs of `560a299` built. `make signoff`'s run of `signoff` on it ended
SIGNOFF FAIL with 24 checks passing, LVS, the GDS rules, IR drop, power,
equivalence and gate-level simulation among them. Failed is routing, on
one M2 spacing between a net and the context macro that the router left;
open are setup, missed by 23.6 ps at SS on 91 endpoints, hold, missed by
10.5 ps at FF on 41 input paths of the seed intake, 227 pins over the slew
limit at SS, and 59 of 849 port registers up to 65.0 ps from the mean clock
arrival (runs/eco_reroute.rst, figures in `runs/signoff.csv`). The ECO met setup
and hold in its own extraction, but its detailed route still cannot keep the
wires of the nets that it did not change, so it routes the whole block again,
which moved slack by up to 25 ps; its slew repair times the routed nets
with estimated wires and left the slow ones. Every own final check of this
layout passes, the LVT rule and the two trees' balance among them. The
release run of this layout was not made; the last one, on the layout before
the ECO (`560a299`, runs/route_fourth.rst), ended SIGNOFF FAIL with 26
checks passed.

A second ECO on this layout (`make eco2`, `b01e63e` and `7f06abe`,
runs/eco2.rst) routes only the nets that it changes and keeps the wires of
the other 118,953: SLVT on the data cells of the paths short of setup, the
seed intake's long clock net split, hold buffers. Sign-off's timing of its
layout (`--only slack,clocks,electrical`) reads setup -12.1 ps at SS on one
endpoint, hold -15.4 ps at FF on 4 endpoints (two scan links out of the seed
intake's registers, one update-array result into the scheduler, and one
`seed_data` input at -0.1 ps, where 41 such inputs missed before) and 221
pins over the slew limit at SS; 9 of 849 port registers lie more
than 47.15 ps from the mean clock arrival at SS (59 before), the worst
`u_intake.beat[216]`, 60.1 ps early. Its
route left 167 violations (157 spacings on M1 and M2, 10 shorts), so it is
not the final layout.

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
| Setup at SS after the ECO | 0 | -23.6 ps, 91 endpoints, TNS -0.644 ns (update array row sums); +0.09 ps in the ECO's extraction before its full reroute | sign-off `slack`, `ab86aa5` |
| Hold after the ECO | 0 | -10.5 ps at FF on 41 endpoints (`seed_data` into the seed intake), -4.0 ps at TT on 1 scan input; met at SS | sign-off `slack`, `ab86aa5` |
| Detailed routing | no violation | after the ECO: 1 violation, an M2 spacing between `net24708` and the context macro; GDS rules 0 on 94 windows; LVS passed | sign-off `routing`, `drc`, `lvs`, `ab86aa5` |
| Port registers against the mean clock arrival | within 47.15 ps | 59 of 849 over after the ECO, worst 65.0 ps (seed intake); no clock pin over 60 ps of slew at TT | sign-off `clocks`, `ab86aa5` |
| Slew after the ECO | 320 ps | 227 pins over at SS, 76 at TT, 68 at FF, worst 598.6 ps (320, 74 and 61 before the ECO) | sign-off `electrical`, `ab86aa5` |
| The second ECO's layout (not final) | as above | setup -12.1 ps at SS (1 endpoint), hold -15.4 ps at FF (4 endpoints), 9 of 849 port registers over 47.15 ps, 221 pins over the slew limit at SS; 167 routing violations left by its route | sign-off `slack`, `clocks`, `electrical` (`--only`), `7f06abe`; router's report |
| axi_clk tree against the core tree | within 30 ps of its mean | 446.1 against 433.7 ps at SS, +12.4 ps, routed after the ECO (396.4 against 434.6 ps before it) | final checks, `ab86aa5` |
| Scan | 8 core chains and 1 AXI chain | 8 of 2,152 flops, 1 of 173, each flop in its place on every shift of the routed netlist | final checks, `ab86aa5` |
| Sliced registers off their place | 0 | 0 of 1,269, routed | final checks, `ab86aa5` |
| SLVT share | at most 25% | 3.8% (4,527 of 120,284 cells), routed | final checks, `ab86aa5` |
| Flops and clock cells LVT | all | 0 SLVT flops, buffers, gates or dummy loads in the clock trees (the ECO gave 133 flops their LVT twins) | final checks, `ab86aa5` |
| Static IR drop | 3% | 1.38% VDD (9.6 mV), 1.29% VSS (9.0 mV), routed after the ECO | sign-off `ir`, `ab86aa5` |
| Synthesized cells | about 100,000 (sign-off allows 150,000) | 104,279 (22,556 um2 with the macros) | `make ci`, `5db9d0b` |
| Outline | 253.80 x 170.64 um die | 249.48 x 166.32 um core, 58.5% placed, 62.0% routed | `make ci`, `5db9d0b`; final checks, `ab86aa5` |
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
the final netlist), all of which pass on the layout after the ECO
(`ab86aa5`), which `make eco` now builds and `make views` and
`make final_checks` read. On the routed layout of `560a299` sign-off passes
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
- Timing after the ECO (`ab86aa5`): setup misses by 23.6 ps at SS on 91
  endpoints (TNS -0.644 ns), in the update array's row sums; hold misses by
  10.5 ps at FF on 41 endpoints, the `seed_data` inputs into the seed
  intake's registers, and by 4.0 ps at TT on one scan input. The ECO's repair
  met both in its extraction of the old wires (setup +0.09 ps, hold its 15 ps
  margin), and the full reroute that follows it moved them. Before the ECO
  the layout missed setup by 29.0 ps on 116 endpoints and hold by 11.5 ps
  (runs/route_fourth.rst).
- The ECO's detailed route. The first ECO drops every signal wire and
  routes the block again on its guides (about 1 h 40 min at 12 threads,
  40.7 GB), which undid part of what its repair gained: routing only its
  changed nets had failed twice on the layout of `560a299`, with about 1.7
  million violations at 30% of the router's first pass (runs/eco_reroute.rst).
  The second ECO routes only its changed nets on the first ECO's layout, once
  the nets that keep their wires lose their guides; its slack moved by 0.2 ps
  in the route, but the route took 1 h 17 min and 43.7 GB, as every pass
  visits every tile, and ended with 167 violations that its last eight passes
  did not clear, 83 of them in the south-east corner by the `axi_clk` port's
  balancing buffers (runs/eco2.rst).
- Slew: 227 pins over the limit at SS after the ECO (worst `_122941_/B`,
  598.6 ps, a BUFx24 driving one gate 80 um away). The ECO's slew repair
  buffered 172 nets, but it times the nets it works on with estimated wires,
  not the routed ones.
- Clock arrival at the port registers: 59 of 849 lie more than 47.15 ps
  from the mean at SS after the ECO (worst `u_intake.beat[231]`, 65.0 ps, on
  the seed intake's gated branch), against 2 before it. The ECO moved the two
  late registers of the old route to nearer leaves, and its full reroute,
  clock nets included, then made the branch later.
- Routing after the ECO: the router left one M2 spacing violation between
  `net24708` and the context macro `u_context.u_half1.u_macro` at
  (60.40, 41.73) um after its 12 iterations, and sign-off's routing check
  fails on it.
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
| `make eco` | Timing repair on the routed block in sign-off's modes, then a route of the whole block again on the repair's guides, fill, final report and GDS of the repaired block (variant `eco`), which the views, the own checks and sign-off read |
| `make eco2` | A second ECO on the routed layout of the first that routes only the nets it changes (SLVT swaps on paths short of setup, a split of a long clock net, hold buffers), then fill, final report and GDS (variant `eco2`); not the final layout, since its route left 167 violations |
| `make check_floorplan`, `check_slice`, `scan_shift_sim`, `x_reset_sim` | The project's own checks of the placed design and the synthesized netlist |
| `make views` | The hand-off views of the final layout, each corner and mode in a session of its own, then read back by OpenROAD, OpenSTA and KLayout (`view_files`, `view_check`) |
| `make final_checks` | The same checks and `scripts/check_final.tcl` on the final layout |
| `make signoff` | Builds every stage that is not current, the ECO, the views and the own checks, then runs `signoff` whole and records its figures in `runs/signoff.csv` |
| `signoff run signoff/ktf.toml -D variant=eco2` (or `variant=base`) | Sign-off of the second ECO's layout (or of the routed layout before both ECOs, which `make finish` builds) |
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
