# Scapolite-KTF

Scapolite-KTF is one Kalman track-following engine of a TPC tracking
processor: it takes track seeds and a grid of clusters for one event, follows
up to 64 tracks outward one pad row at a time, and sends each finished track
out with its five track parameters and fifteen covariance terms. The block
`ktf` is a flat hard macro on ASAP7 with ten SRAM macros, built with
OpenROAD-flow-scripts and the Tcl hooks in `flow/`, and aimed at 1.06 GHz
(943 ps) at the SS corner.

![Routed layout](runs/ktf_route.png)

**The block is not signed off.** The RTL changed at `ccc97c7`: the update
array holds every covariance within the smaller of `2^s v_i` and `2^-s v_j`
of its two variances, which lies at or below `sqrt(v_i v_j)`, so every pair
of the new covariance is positive semidefinite and a variance of 0 no longer
carries covariances that pull the estimate off its track. The limit replaces
the mean limit and the exact y-z test of `02a2107`. The step interval (8
cycles) and the write-back cycle (39) are unchanged. The track queue's read
pointer is kept in 16 copies, one per 16 bits of `trk_data` (`7e60844`). The
layout of this RTL has been built by the flow's stages from synthesis
through global routing (runs/pair_limit.rst), and it has not been routed or
signed off. The picture above and the routed figures below the line of the
targets table belong to the layout of `02a2107` (stage inputs of `7dc056d`,
runs/covariance_bound.rst), which does not describe the current block.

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
(`5db9d0b`), three mends (`2029c73`), the covariance bound (`02a2107`) and
its pair limit (`ccc97c7`).
The freeze is not declared
again at a new commit, because the helix step of the predictor, which belongs
to the same freeze, is not merged (below).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Row-step throughput | 8 cycles per step | 8.0 | sign-off `bench`, `ccc97c7` |
| Row-step latency | write-back by c40 | 39 cycles | sign-off `bench`, `ccc97c7` |
| Setup at SS, placed | 0 | -37.5 ps, TNS -209.7 ps after the placement repair, worst on `u_update.gen_cov[5].u_pair.sum_q[36]` (flow's functional mode, derates and uncertainty) | `make place`, `ccc97c7` |
| Setup and hold, clock tree | 0 | setup -52.3 ps on `u_update.gen_cov[5].u_pair.sum_q[37]` after the repair (22 endpoints, TNS -513.4 ps), hold met with its 15 ps margin (8,995 hold buffers) | `make cts`, `ccc97c7` |
| Setup at SS, global routes | 0 | -215.8 ps before the flow's repair, -94.1 ps (95 endpoints, TNS -1,731 ps) when the repair was stopped, worst on the context store's write data `u_context.u_half0.u_macro/wd_in[208]`; the repair step after global routing did not run | `make grt` (stopped), `ccc97c7` |
| Hold, global routes | 0 | not measured: the hold repair did not run before the stop | `make grt` (stopped), `ccc97c7` |
| Global routing | no overflow | 63 tracks after the first route, left to the detailed route | `make grt`, `ccc97c7` |
| Setup at SS, routed | 0 | -67.2 ps on 39 register endpoints (TNS -0.508 ns); outputs -281.0 ps on `trk_data[94]`, 60 outputs (-4.764 ns); the outputs also miss at TT (-173.9 ps) and FF (-114.3 ps) | sign-off `slack`, layout of `02a2107` (`7dc056d`) |
| Hold, routed | 0 | -7.4 ps at FF on 5 endpoints (TNS -0.014 ns), met at TT and SS | sign-off `slack`, layout of `02a2107` (`7dc056d`) |
| Detailed routing | no violation | no violation, short or open, 921,781 um of signal wire; GDS rules and LVS passed | sign-off `routing`, `drc`, `lvs`, layout of `02a2107` (`7dc056d`) |
| Port registers against the mean clock arrival | within 47.15 ps | 32 of 849 over at SS (worst `u_track_out.entry_0[72]`, 94.7 ps late), 30 at TT and FF; clock slew 126.2 ps at TT on 3 pins, over the 60 ps limit | sign-off `clocks`, layout of `02a2107` (`7dc056d`) |
| Slew | 320 ps | 22 pins over at SS, 3 at TT, 2 at FF, worst 641 ps on `_184746_/B` | sign-off `electrical`, layout of `02a2107` (`7dc056d`) |
| axi_clk tree against the core tree | within 30 ps of its mean | missed: 416.8 against 386.2 ps, +30.6 ps, routed | final checks, layout of `02a2107` (`7dc056d`) |
| Scan | 8 core chains and 1 AXI chain | 8 of 2,173 or 2,174 flops and 1 of 176, each flop in its place on every shift of the routed netlist; four-state reset simulation of that netlist passes | final checks, layout of `02a2107` (`7dc056d`) |
| Static IR drop | 3% | 1.38% VDD (9.66 mV), 1.29% VSS (9.04 mV); power 107.6 mW at TT on the workload (estimate) | sign-off `ir`, `power`, layout of `02a2107` (`7dc056d`) |
| SLVT share | at most 25% | 6.5% (8,089 of 125,384 cells), routed | final checks, layout of `02a2107` (`7dc056d`) |
| Flops and clock cells LVT | all | 0 SLVT flops, 0 SLVT buffers, gates or dummy loads in the clock trees | final checks, layout of `02a2107` (`7dc056d`) |
| Sliced registers off their place | 0 | 0 of 1,269, routed | final checks, layout of `02a2107` (`7dc056d`) |
| Size | about 50,000 placed cells (sign-off allows 75,000 synthesized) | missed: 112,684 synthesized (23,457 um2 with the macros) | `make synth`, `ccc97c7` |
| Outline | 253.80 x 170.64 um die | 249.48 x 166.32 um core, 60.9% placed | `make place`, `ccc97c7` |
| Line and branch coverage | 90% | 100% and 99.6% | sign-off `coverage`, `ccc97c7` |
| Mutants caught | 85%, 70% of control | 29 of 30, 19 of 20 control | sign-off `mutants`, `ccc97c7` |

## What is closed and what is open

Closed: the specification and the bit-exact reference model, the full RTL at
MULTIPLIERS = 8 with every register computed once, the self-checking bench
with twelve runs (with the order of the track link against the seed link and
the buffers, `trk_ready` falling in each phase of a two-beat track, a core
reset that catches an end-of-event beat, line tracks at small and correlated
measurement variances down to `MEAS_VAR` 1 and to 164 with `MEAS_COV_YZ` 163, a sweep of `axi_rst_n` across the settings copy, and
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

- The layout of the current RTL (`ccc97c7`, runs/pair_limit.rst) is built
  through global routing, and has not been routed or signed off. The flow's
  setup repair on the global routes was stopped at -94.1 ps at SS (95
  endpoints), worst on the context store's write data, through the
  covariance limit that the write-back word now passes; the limit registers
  also miss. The hold repair and the repair step after global routing have
  not run on it. Placement (-37.5 ps) and the clock tree (-52.3 ps on 22
  endpoints, hold met) are better than on the layout of `02a2107`, and the
  outputs `trk_data[*]` no longer lead the worst paths.
- The last routed layout, of the RTL of `02a2107` (stage inputs of
  `7dc056d`, runs/covariance_bound.rst), missed setup by 281.0 ps at SS on the
  output `trk_data[94]` (60 outputs) through the track queue's single read
  pointer and the repair step's wire splits, and by 67.2 ps on 39 register
  endpoints; hold by 7.4 ps at FF on 5; slew on 22 pins at SS; 32 of 849 port
  registers beyond their band (two on clock buffers that the repair step gave
  them), 126.2 ps of clock slew at TT against 60 ps, and the axi_clk tree
  30.6 ps after the clk tree against 30 ps. Its whole sign-off run (`signoff
  run signoff/ktf.toml -j 10 --record`, figures in `runs/signoff.csv`) ended
  SIGNOFF OPEN with 24 checks passed and size, slack, clocks and electrical
  open. The read pointer is now kept in 16 copies, the wire splits are out of
  the repair step, and port registers keep their leaf clock buffers in it.
  No release run has been made.
- Nearly singular measurement covariances. With the pair limit, the model
  check (`make model-check`) follows 6,976 line tracks under 6,208 settings,
  most of them on random lines with random seed variances: every
  uncorrelated setting and all 2,572 settings whose smaller eigenvalue of the
  measurement covariance is 4 units of F14 or more keep every cluster, while
  463 of the 3,636 settings below 4 units lose clusters on some line, where
  that eigenvalue lies in the last bits of the format (specification, Which S
  are refused). `model/sweep_lines.py` finds no loss on 40,714 random tracks
  at 4 units or more, but one track at exactly 4 units (`MEAS_VAR` 5 with
  `MEAS_COV_YZ` 1) is known to keep only 53 clusters. These are measured
  figures, not a proof for every setting, and the limit keeps each pair
  positive semidefinite, not the matrix as a whole.
- The helix step. The predictor on main steps a parabola in x with slopes per
  row. The helix step with its exact Jacobian is specified, modelled, built
  and tested, and it passes the function checks of sign-off, but it
  synthesizes to 174,309 cells and 74.4% of the fixed core, over the 62% that
  the floorplan check allows (runs/helix_budget.rst). It is not merged, and
  one of the latency bound, the Jacobian's precision or the outline has to
  move first.
- Size. The requirement is about 50,000 placed cells, which sign-off's size
  check allows up to 75,000 synthesized. The block synthesizes to 112,684 cells
  at MULTIPLIERS 8, the fewest that give one row step every 8 cycles: each
  shared multiplier maps to about 2,030 cells, and the step pipelines carry
  390 bits of state and covariance for up to 31 cycles
  (runs/first_synthesis.rst).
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
