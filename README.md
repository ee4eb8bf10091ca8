# Scapolite-KTF

Scapolite-KTF is one Kalman track-following engine of a TPC tracking
processor: it takes track seeds and a grid of clusters for one event, follows
up to 64 tracks outward one pad row at a time, and sends each finished track
out with its five track parameters and fifteen covariance terms. The block
`ktf` is a flat hard macro on ASAP7 with ten SRAM macros, built with
OpenROAD-flow-scripts and the Tcl hooks in `flow/`, and aimed at 1.06 GHz
(943 ps) at the SS corner.

![Routed layout](runs/ktf_route.png)

**The block is not signed off.** The RTL changed at `c10cd0b`: the bound on
the new covariance writes each variance as its value at 0 or more plus an
allowance of 1, and holds every covariance within the smaller of `2^s v_i`
and `2^-s v_j` of its two variances at 1 or more, which lies at or below
`sqrt(v_i v_j)` and is at least 1, so every pair of the new covariance is
positive semidefinite; the allowance lifts every eigenvalue of the bounded
matrix by at least 1, and the matrix as a whole is still not tested (below).
The step interval (8 cycles) and the write-back
cycle (39) are unchanged. Synthesis keeps the limit's two modules whole. The
layout of the current RTL (stage inputs of `8d4a434`,
runs/variance_allowance.rst) is built by the flow's stages with no ECO and
routed with no violation. Its whole sign-off run (`signoff run
signoff/ktf.toml -j 10 --record`, figures in `runs/signoff.csv`) ends
SIGNOFF OPEN with 24 checks passed and size, slack, clocks and electrical
open, as did that of the layout before it (`971c91a`, runs/limit_modules.rst,
whose RTL floored each variance at 0): setup misses by 222.2 ps at SS,
through the repair step after global routing (below). The picture above and
every routed figure below are of the layout of `c10cd0b`.

The routed layouts of the earlier RTL (`5db9d0b`), the last of them the third
ECO's (`fe8cd46`, runs/eco3.rst), do not describe the current block. The ECO
scripts that repaired them net by net are kept in `flow/eco` and run at
`e7494e8`. The repair step at the end of global routing
(`flow/grt_repairs.tcl`) sources the procedures of three of them
(`vt_swap.tcl`, `clock_eco.tcl`, `eco3_edits.tcl`); the ECO stages themselves
are outside the build and CI.

**RTL freeze.** The RTL of `07deb43` was frozen, and the outline is fixed from
its synthesis: a core of 249.48 x 166.32 um in a die of 253.80 x 170.64 um
(43,309 um2), now a locked goal. The RTL has changed since, each time keeping
the outline and the ports: the track link sends from a two-entry queue
(`293d45e`), the seed intake's input gate no longer sees `seed_valid`
(`5db9d0b`), three mends (`2029c73`), the covariance bound (`02a2107`),
its pair limit (`ccc97c7`), the limit's two modules (`971c91a`) and the
variance floor of 1 (`dc2eb08`) and its allowance (`c10cd0b`).
The freeze is not declared
again at a new commit, because the helix step of the predictor, which belongs
to the same freeze, is not merged (below).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Row-step throughput | 8 cycles per step | 8.0 | sign-off `bench`, `c10cd0b` |
| Row-step latency | write-back by c40 | 39 cycles | sign-off `bench`, `c10cd0b` |
| Setup at SS, placed | 0 | -5.9 ps, TNS -9.5 ps after the placement repair (flow's functional mode, derates and uncertainty) | `make place`, `c10cd0b` |
| Setup and hold, clock tree | 0 | setup met after the repair (+0.03 ps), hold met with its 15 ps margin (8,125 hold buffers) | `make cts`, `c10cd0b` |
| Global routing | no overflow | 133 tracks after the first route, left to the detailed route | `make grt`, `c10cd0b` |
| Setup at SS, routed | 0 | missed: -222.2 ps on 82 endpoints (TNS -2.122 ns), worst `_185533_/QN` to `u_context.u_half0.u_macro/addr_in[4]`; -48.1 ps at TT on 2 endpoints; met at FF | sign-off `slack`, `c10cd0b` |
| Hold, routed | 0 | met: +20.7 ps at SS, +11.0 ps at TT, +3.0 ps at FF | sign-off `slack`, `c10cd0b` |
| Detailed routing | no violation | no violation, short or open, 998,490 um of signal wire; GDS rules and LVS passed | sign-off `routing`, `drc`, `lvs`, `c10cd0b` |
| Port registers against the mean clock arrival | within 47.15 ps | missed: 2 of 864 clk port registers over at SS (worst `u_context.ctx_word[0]`, 84.0 ps after the mean of 387.9 ps), 2 at TT, 2 at FF; axi_clk 0 of 172 | sign-off `clocks`, `c10cd0b` |
| Clock slew | 60 ps | 48.2 ps at TT | sign-off `clocks`, `c10cd0b` |
| Slew | 320 ps | missed: 18 pins over at SS (worst 932.8 ps on `place10985/A`, the wire into a context macro's address buffer), 7 at TT, 5 at FF | sign-off `electrical`, `c10cd0b` |
| Capacitance | Liberty limits | met at every corner | sign-off `electrical`, `c10cd0b` |
| axi_clk tree against the core tree | within 30 ps of its mean | 415.8 against 387.9 ps, +27.9 ps, routed | final checks, `c10cd0b` |
| Scan | 8 core chains and 1 AXI chain | 8 of 2,209 or 2,210 flops and 1 of 176, each flop in its place on every shift of the routed netlist; four-state reset simulation of that netlist passes | final checks, `c10cd0b` |
| Static IR drop | 3% | 1.39% VDD (9.76 mV), 1.30% VSS (9.13 mV); power 108.5 mW at TT on the workload (estimate) | sign-off `ir`, `power`, `c10cd0b` |
| SLVT share | at most 25% | 7.2% (9,340 of 129,614 cells), routed | final checks, `c10cd0b` |
| Flops and clock cells LVT | all | 0 SLVT flops, 0 SLVT buffers, gates or dummy loads in the clock trees | final checks, `c10cd0b` |
| Sliced registers off their place | 0 | 0 of 1,269, routed | final checks, `c10cd0b` |
| Size | about 50,000 placed cells (sign-off allows 75,000 synthesized) | missed: 116,380 synthesized, 108,424 without buffers and ties (23,867.1 um2 with the macros) | `make synth`, sign-off `size`, `c10cd0b` |
| Outline | 253.80 x 170.64 um die | 249.48 x 166.32 um core, 61.6% placed, 65.1% routed | `make place`, final checks, `c10cd0b` |
| Line and branch coverage | 90% | 100% and 99.6% | sign-off `coverage`, `c10cd0b` |
| Mutants caught | 85%, 70% of control | 29 of 30, 19 of 20 control | sign-off `mutants`, `c10cd0b` |

## What is closed and what is open

Closed: the specification and the bit-exact reference model, the full RTL at
MULTIPLIERS = 8 with every register computed once, the self-checking bench
with twelve runs (with the order of the track link against the seed link and
the buffers, `trk_ready` falling in each phase of a two-beat track, a core
reset that catches an end-of-event beat, line tracks at small and correlated
measurement variances down to `MEAS_VAR` 1 and to 164 with `MEAS_COV_YZ` 163, four lines at `MEAS_VAR` 5 with `MEAS_COV_YZ` -1 and +1, six lines at
large, highly correlated variances at exactly 4 units (164 with 160, 128
with 124, 200 with 196), a sweep of `axi_rst_n` across the settings copy, and
AXI requests taken while a response waits), coverage and mutants, the
constraints of both modes, scan insertion and stitching with the shift
simulation, the chains ordered again by clock-tree leaf after the tree, the
slice placement, the clock trees with the SRAM clock pins on the register tree
and the AXI tree balanced, clock nets routed on M5 to M7, a timing repair on
the global routes, GDS, the hand-off views with their read-back checks (LEF
with the keep-out, Liberty at SS, FF and TT each in a session of its own, SPEF
per corner, netlists with and without fill, SDC per mode, a manifest), the
integration notes, and the own final checks (floorplan, keep-out, pins,
macros, layers, SLVT share, LVT flops and clock cells, utilization, slices,
the shift through every chain and the four-state reset simulation of
the final netlist). Each layout stage is rebuilt when the content of what it
reads changes (`scripts/stages.py`). On the current RTL the function checks
of sign-off pass (`make function`), and so do the own checks of the placed
design and the early sign-off run (`make ci`).

Open, each listed in `signoff/pending`:

- The layout of the current RTL (`c10cd0b`, stage inputs of `8d4a434`,
  runs/variance_allowance.rst), built by the flow's stages with no ECO and
  routed with no violation, misses setup by 222.2 ps at SS on 82 endpoints
  (TNS -2.122 ns) and by 48.1 ps at TT; hold is met at every corner and no
  pin is over its capacitance limit, but 18 pins exceed the slew limit at SS
  and 2 of 864 clk port registers lie beyond their band (`u_context.ctx_word[0]`
  84.0 ps late at SS); clock slew is 48.2 ps and the axi_clk tree +27.9 ps.
  The flow's repair on the global routes had met setup (+0.07 ps), and the
  repair step after it (`flow/grt_repairs.tcl`) took setup from -12.0 ps to
  -240.7 ps (TNS -1,679.2 ps, 72 endpoints, `make grt_timing`): worst into
  the context macros' address inputs, behind a 330 ps wire into a BUFx2 at
  the macro (the 932.8 ps slew pin), and data inputs, where the step's hold
  mend stacked five buffers on one `wd_in` pin, each admitted on 10 ps of
  setup room timed before it had a route; the two late port registers had no
  leaf of their gate within 40 um in the band for the step to move them to.
  The covariance limit's registers miss by about 44 ps and the predictor by
  about 12 ps on the global routes. Against the third ECO of the earlier RTL
  (`fe8cd46`: setup -36.8 ps on 3 endpoints, every port register in its band)
  and the layout of `971c91a` (-27.4 ps on 71, 12 port registers beyond) setup
  and slew are worse, the port registers better than on `971c91a`, and the
  capacitance pin of `971c91a` is gone. The mend belongs in the repair step
  (hold buffers timed with their routes, at most one a pin a round) and a
  rebuilt layout; neither is made yet. The ECO stage `make eco_vt` (LVT to
  SLVT swaps that keep every wire), run on this layout, timed its own
  extraction at sign-off's -222.2 ps (TNS -2.122 ns) before the swaps and
  at -178.4 ps (TNS -1.072 ns) after 302 swaps, with 15 pins over the slew
  limit where there were 19 and hold unchanged. Sign-off's slack and
  electrical checks on its layout (`--only slack,electrical,clocks -D
  variant=eco_vt`) give setup -178.5 ps at SS on 40 endpoints (TNS -1.072
  ns) and -22.3 ps at TT, hold met, 14 slew pins at SS, no capacitance pin;
  its clocks check had not ended at the commit of this text. Its layout is
  not made the final one. The
  integration notes and the release notes still give the hand-off figures of
  the layout of `971c91a`; the views of `make views` are of this layout.
- The layout before it, of `971c91a` (runs/limit_modules.rst), whose RTL
  floored each variance at 0, built by the flow's stages with no ECO,
  misses setup by 27.4 ps at SS on 71 register endpoints, the shifted
  variances into the covariance limit's registers (outputs, TT and FF met;
  hold met at every corner); 12 of 861 clk port registers lie beyond their
  band at SS, 10 of them seed intake registers on one leaf of the intake's
  gated tree; 7 pins exceed the slew limit at SS and one the capacitance
  limit. Its whole sign-off run (`signoff run signoff/ktf.toml -j 10
  --record`, figures in `runs/signoff.csv`) ended SIGNOFF OPEN with 24 checks
  passed and size, slack, clocks and electrical open. Against the third ECO of
  the earlier RTL (`fe8cd46`: setup -36.8 ps on 3 endpoints, hold -15.3 ps,
  40 slew pins, every port register in its band, no capacitance pin) its
  setup and hold are better, its failing endpoints, port registers and the
  capacitance pin worse. No release run has been made.
- Nearly singular measurement covariances. The bound on the new covariance
  writes each variance with an allowance of 1 over the step's result and
  keeps each pair positive semidefinite, not the matrix as a whole. On the
  model check's 8,976 line tracks under 8,208 settings (`make model-check`),
  most of them on random lines with random seed variances, every
  uncorrelated setting and all 4,572 settings whose smaller eigenvalue of the
  measurement covariance is 4 units of F14 or more keep every cluster (2,000
  of them on the edge of that region), while 1 of the 3,636 settings below 4
  units loses clusters on some line (specification, Which S are refused).
  `model/sweep_lines.py` finds no loss at 4 units or more on 200,000 random
  settings on the edge, on 600,000 random lines at `MEAS_VAR` 164 with
  `MEAS_COV_YZ` 160 and 200,000 at each of 128 with 124 and -124, 200 with
  196 and 100 with 96, on 40,714 random tracks (5 of the 59,286 below 4
  units lose clusters), on 200,000 random lines each at 5 with -1 and +1,
  or on 20 random lines under each of the 3,993 settings with both variances
  from 4 to 20. The written covariance is still
  indefinite after 8,711 of 126,000 steps on 2,000 edge tracks, most of it
  from the pair limit, which holds correlations above 0.5 to 1 of the
  exact limit. These are measured figures, not a proof for every setting.
- The helix step. The predictor on main steps a parabola in x with slopes per
  row. The helix step with its exact Jacobian is specified, modelled, built
  and tested, and it passes the function checks of sign-off, but it
  synthesizes to 174,309 cells and 74.4% of the fixed core, over the 62% that
  the floorplan check allows (runs/helix_budget.rst). It is not merged, and
  one of the latency bound, the Jacobian's precision or the outline has to
  move first.
- Size. The requirement is about 50,000 placed cells, which sign-off's size
  check allows up to 75,000 synthesized, and the block misses it: its count at
  MULTIPLIERS 8, the fewest that give one row step every 8 cycles, is in the
  specification, section Measured cell counts. Each shared multiplier maps to
  about 2,030 cells, and the step pipelines carry 390 bits of state and
  covariance for up to 31 cycles (runs/first_synthesis.rst).
- The ECOs' detailed route, on the earlier RTL's layout: the first ECO routed
  the whole block again, and the second and third routed only their nets but
  still visited every tile on each router pass (48 to 77 min, 42 to 44 GB),
  with about 158 markers that neither the router's checker nor sign-off
  confirmed (runs/eco2.rst, runs/eco3.rst).
- The context channel. Its mouth is crowded because 1,563 of the 1,620 loads
  of the context read register lie east of the pair. Turning the second macro
  to MY took global-route overflow from 15 tracks to 0 and the context nets
  from 1.47 to 1.14 times their half-perimeter, but the placement repair ended
  24 ps worse, so it is not adopted yet (runs/context_arrangement.rst).
- Release 1.0 is not marked, since the block is not signed off.

Two mutants survive the bench: `seed_phase` stuck at 1, which only swaps two
tracks that finish in one window, whose order the interface leaves free, and
a wrong shift of a negative S11, which `s_ok` already rejects. At MULTIPLIERS 6, which is legal
but not planned, a row step takes 42 cycles, over the bound of 40.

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
| `make eco_vt` | A threshold-voltage ECO on the routed block (`flow/eco_vt.tcl`): LVT data cells on setup paths and drivers of slow nets go to their SLVT twins, which keep every wire, then the final report and GDS of variant `eco_vt`; not part of the build until it is made the final stage |
| `make grt_timing` | Sign-off's functional-mode timing on the global routes, with the failing endpoints grouped |
| `make check_floorplan`, `check_slice`, `scan_shift_sim`, `x_reset_sim` | The project's own checks of the placed design and the synthesized netlist |
| `make views` | The hand-off views of the final layout, each corner and mode in a session of its own, then read back by OpenROAD, OpenSTA and KLayout (`view_files`, `view_check`) |
| `make final_checks` | The same checks and `scripts/check_final.tcl` on the final layout |
| `make signoff` | Builds every stage that is not current, the views and the own checks, then runs `signoff` whole and records its figures in `runs/signoff.csv` |
| `signoff run signoff/ktf.toml` | Sign-off of the final layout, the flow's (variant `base`, which `make finish` builds) |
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
