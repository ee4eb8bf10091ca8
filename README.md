# Scapolite-KTF

Scapolite-KTF is one Kalman track-following engine of a TPC tracking
processor: it takes track seeds and a grid of clusters for one event, follows
up to 64 tracks outward one pad row at a time, and sends each finished track
out with its five track parameters and fifteen covariance terms. The block
`ktf` is a flat hard macro on ASAP7 with ten SRAM macros, built with
OpenROAD-flow-scripts and the Tcl hooks in `flow/`, and aimed at 1.06 GHz
(943 ps) at the SS corner.

![Routed layout](runs/ktf_route.png)

**The block is not signed off.** The picture above is the final layout,
that of the third ECO (`make eco3`, `fe8cd46`, runs/eco3.rst), built on the
second and first ECOs' layouts (`7f06abe`, `ab86aa5`) from the layout of the
current RTL (`5db9d0b`) that the stage inputs of `560a299` built. Sign-off's
run on it (`--only slack,clocks,electrical,routing,drc,lvs`, at `fe8cd46`)
passes routing (no violation, short or open), clocks (every port register
within its band, clock slew at most 49.5 ps at TT), the GDS rules and LVS.
Open are setup, missed by 36.8 ps at SS on 3 endpoints (TNS -0.088 ns), hold,
missed by 15.3 ps at FF on 2 endpoints (met at TT and SS), and slew, 40 pins
over the limit at SS (worst 913.9 ps). Two of the setup misses and the worst
slews come from this round's own buffers: a slew buffer that drives spread
loads more slowly than the old driver did, and a hold buffer that its mend
placed at a macro's corner rather than beside the pin. Further runs of
single checks on it (`--only`, runs/eco3.rst) pass power (106.5 mW at TT, an
estimate), IR drop (1.38% VDD, 1.29% VSS), gate-level simulation,
equivalence, crossings, structure, placement, macros, grid, size, rtl,
corners, parasitics, sdc, constrained and exceptions: every check but
slack and electrical passes on it, goals apart, which a run of single
checks cannot judge. A whole `signoff` run of this layout, with the release bars,
has not been made; the last whole run,
of the first ECO's layout (`ab86aa5`), ended SIGNOFF FAIL with 24 checks
passed, LVS, the GDS rules, IR drop, power, equivalence and gate-level
simulation among them (figures in `runs/signoff.csv`). The views are written from
the final layout and read back, and every own final check passes on it.

The ECOs work on the routed database. The first (`make eco`, runs/eco_reroute.rst)
repairs timing and then routes the whole block again, which moved slack by
up to 25 ps. The second (`make eco2`, runs/eco2.rst) routes only the nets
that it changes, keeping the wires of the other 118,953; its router counted
167 markers, of which sign-off confirms 10 shorts where new hold buffers lie
under kept wires. The third frees the kept nets with M1 or M2 wires over its
new cells and routes them again on the guides of the route that drew them;
its first run, whose global route knew no kept wire, sent freed nets round
the block and is not used (runs/eco3.rst).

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
| Setup at SS, final layout | 0 | -36.8 ps, 3 endpoints, TNS -0.088 ns (-23.6 ps on 91 after the first ECO, -12.1 ps on 1 after the second) | sign-off `slack` (`--only`), `fe8cd46` |
| Hold, final layout | 0 | -15.3 ps at FF on 2 endpoints; met at TT (+15.3 ps) and SS (+25.4 ps) | sign-off `slack` (`--only`), `fe8cd46` |
| Detailed routing | no violation | no violation, short or open, no signal net above M7, 891,656 um of signal wire; GDS rules 0 on 94 windows; LVS passed | sign-off `routing`, `drc`, `lvs` (`--only`), `fe8cd46` |
| Port registers against the mean clock arrival | within 47.15 ps | 0 of 849 over at SS, TT and FF (worst `u_intake.beat[216]`, 36.3 ps early at SS); clock slew at most 49.5 ps at TT | sign-off `clocks` (`--only`), `fe8cd46` |
| Slew, final layout | 320 ps | 40 pins over at SS, 32 at TT, 28 at FF, worst 913.9 ps (227 at SS after the first ECO, 221 after the second) | sign-off `electrical` (`--only`), `fe8cd46` |
| axi_clk tree against the core tree | within 30 ps of its mean | 446.1 against 434.5 ps at SS, +11.7 ps, routed final layout | final checks, `fe8cd46` layout |
| Scan | 8 core chains and 1 AXI chain | 8 of 2,152 flops, 1 of 173, each flop in its place on every shift of the routed netlist | final checks, `fe8cd46` layout |
| Sliced registers off their place | 0 | 0 of 1,269, routed | final checks, `fe8cd46` layout |
| SLVT share | at most 25% | 4.2% (5,017 of 120,693 cells), routed | final checks, `fe8cd46` layout |
| Flops and clock cells LVT | all | 0 SLVT flops, buffers, gates or dummy loads in the clock trees | final checks, `fe8cd46` layout |
| Static IR drop | 3% | 1.38% VDD (9.6 mV), 1.29% VSS (9.0 mV); power 106.5 mW at TT on the workload (estimate) | sign-off `ir`, `power` (`--only`), `fe8cd46` |
| Size | about 50,000 placed cells (sign-off allows 75,000 synthesized) | missed: 104,279 synthesized (22,556 um2 with the macros), 120,693 placed on the final layout | `make ci`, `5db9d0b`; final checks, `fe8cd46` layout |
| Outline | 253.80 x 170.64 um die | 249.48 x 166.32 um core, 58.5% placed, 62.1% routed | `make ci`, `5db9d0b`; final checks, `fe8cd46` layout |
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
the final netlist), all of which pass on the final layout, the third
ECO's (`fe8cd46`), which `make eco3` builds and `make views` and
`make final_checks` read. On it sign-off passes routing,
clocks (port registers and clock slew), the GDS rules, LVS, power and IR
drop (runs/eco3.rst). On the routed layout of `560a299` sign-off passes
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
- Timing of the final layout (`fe8cd46`): setup misses by 36.8 ps at SS on
  3 endpoints (into a context macro's `wd_in[172]` through a slew buffer and
  a hold buffer of the third ECO, the hold buffer placed at the macro's
  corner; a multiplier operand whose new slew buffer made its net slower;
  and `gen_cov[0].result_q[8]` at -14.7 ps), and hold by 15.3 ps at FF on 2
  endpoints (a write-back word register behind a slow tree net of the
  write-back gate's clock, and `wd_in[123]` at -0.1 ps). The first ECO's
  layout missed setup by 23.6 ps on 91 endpoints and hold by 10.5 ps on 41,
  the second's by 12.1 ps on 1 and 15.4 ps on 4.
- Slew of the final layout: 40 pins over the limit at SS (227 after the
  first ECO). The third ECO put a buffer midway on each net over 300 ps in
  the routed extraction, but one buffer for seven scan-enable buffers spread
  over 75 um drives them at 913.9 ps, and buffers behind an INVx1 leave its
  wire slow; the next round clusters the slow loads and sizes weak drivers
  up.
- The ECOs' detailed route. The first ECO drops every signal wire and
  routes the block again (about 1 h 40 min at 12 threads, 40.7 GB), which
  moved slack by up to 25 ps (runs/eco_reroute.rst). The second and third
  route only their changed nets and, in the third, the kept nets with wires
  over the new cells, but every router pass still visits every tile (48 to
  77 min, 42 to 44 GB), and the router counts about 158 markers on kept
  nets that neither its checker nor sign-off confirms, so it runs all its
  passes (runs/eco2.rst, runs/eco3.rst).
- A whole `signoff` run of the final layout, with the release bars, has not
  been made: antenna, gate-level simulation, equivalence, crossings and the
  other checks not named above have not run on it.
- The context channel. Its mouth is crowded because 1,563 of the 1,620 loads
  of the context read register lie east of the pair. Turning the second macro
  to MY took global-route overflow from 15 tracks to 0 and the context nets
  from 1.47 to 1.14 times their half-perimeter, but the placement repair ended
  24 ps worse, so it is not adopted yet (runs/context_arrangement.rst).
- Size. The requirement is about 50,000 placed cells, which sign-off's size
  check allows up to 75,000 synthesized. The block synthesizes to 104,279 cells
  at MULTIPLIERS 8, the fewest that give one row step every 8 cycles, and
  places at 120,693 on the final layout: each shared multiplier maps to about
  2,030 cells, and the step pipelines carry 390 bits of state and covariance
  for up to 31 cycles (runs/first_synthesis.rst).
- One control mutant survives the bench: it swaps two tracks that finish in
  one window, whose order the interface leaves free.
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
| `make eco` | Timing repair on the routed block in sign-off's modes, then a route of the whole block again on the repair's guides, fill, final report and GDS of the repaired block (variant `eco`) |
| `make eco2` | A second ECO on the routed layout of the first that routes only the nets it changes (SLVT swaps on paths short of setup, a split of a long clock net, hold buffers), then fill, final report and GDS (variant `eco2`); not the final layout, since its route left 10 shorts |
| `make eco3` | A third ECO on the second's routed layout that also frees the nets with wires over its new cells (a clock buffer for a capture register, clock buffers for early port registers, slew buffers midway on slow nets, hold buffers), then fill, final report and GDS (variant `eco3`): the final layout, which the views, the own checks and sign-off read (runs/eco3.rst) |
| `make check_floorplan`, `check_slice`, `scan_shift_sim`, `x_reset_sim` | The project's own checks of the placed design and the synthesized netlist |
| `make views` | The hand-off views of the final layout, each corner and mode in a session of its own, then read back by OpenROAD, OpenSTA and KLayout (`view_files`, `view_check`) |
| `make final_checks` | The same checks and `scripts/check_final.tcl` on the final layout |
| `make signoff` | Builds every stage that is not current, the ECOs, the views and the own checks, then runs `signoff` whole and records its figures in `runs/signoff.csv` |
| `signoff run signoff/ktf.toml -D variant=eco3` (`eco2`, or `base`) | Sign-off of the third ECO's layout (the second's, or the routed layout before the ECOs, which `make finish` builds) |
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
