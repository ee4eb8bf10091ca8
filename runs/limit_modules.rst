Covariance limit kept whole in synthesis, and the routed layout
===============================================================

The layout of ``ccc97c7`` (runs/pair_limit.rst) missed setup on the global
routes on both halves of the covariance limit: the shifted variances into the
limit registers in the cycle ahead of the write-back, and the write-back word
through ``ktf_cov_limit`` into the context store's write data. Read on the
clock tree's database of ``ccc97c7`` with placement parasitics, the path from
a limit register to ``u_context.u_half0.u_macro/wd_in[208]`` held 745 ps of
logic, most of it a chain of MAJ cells: the two 17-bit comparisons mapped as
ripples. The shifted variances into the limit registers held another 745 ps,
with the top-bit encoders and the comparison of the top bits mapped the same
way. The flow's ABC script maps the flat block for delay and then recovers
area on every path shorter than the block's slowest mapped path, so paths
that are short in its view (no wires, no clock insertion, no SRAM setup)
become slow.

Change (``971c91a``): the shifted variances of each pair move into
``ktf_pair_bound`` with the same logic (the top-bit encoder moves with them),
and ``SYNTH_KEEP_MODULES = ktf_pair_bound ktf_cov_limit`` keeps both modules
whole, so that ABC maps each against its own slowest path. No function
changes: the unit bench of the update array passes at MULTIPLIERS 6 to 12,
and sign-off's function checks give the same coverage and mutants.

Function
--------

``signoff run signoff/ktf.toml --only lock,design,bench,coverage,mutants`` at
``971c91a``: all pass; bench 16 of 16 (one row step every 8 cycles,
write-back at cycle 39), coverage 100% of lines (1,070) and 99.63% of
branches (539 of 541), mutants 29 of 30 and 19 of 20 control with the same
survivors as before (``ktf_predictor`` line 310, ``ktf_track_out`` line 53).

Layout
------

Built from synthesis on the fixed outline by the flow's stages (``make
finish``, 12 threads), with no ECO.

=====================================  ===========================================
Stage                                  Result
=====================================  ===========================================
Synthesis                              115,114 cells, 23,714.3 um2 with the
                                       macros (112,684 and 23,456.8 at
                                       ``ccc97c7``); ``ktf_cov_limit`` 4,912
                                       cells, 573.5 um2, ``ktf_pair_bound``
                                       447 cells, 44.6 um2 each (10)
Global placement                       -67.5 ps (TNS -1,165.7 ps) at SS with
                                       placement parasitics (-96.3 ps)
Placement repair                       -0.6 ps (TNS -1.6 ps) (-37.5 ps); 61.2% of
                                       the core (60.9%); floorplan, slice, shift
                                       simulation and four-state reset
                                       simulation pass; the early sign-off run
                                       passes its checks
Clock tree (8 min 51 s)                setup -33.8 ps before its repair, met
                                       after it (-52.3 ps on 22 endpoints at
                                       ``ccc97c7``); hold met with its 15 ps
                                       margin after 8,269 hold buffers (8,995);
                                       clk port registers within 29.9 ps of their
                                       mean (411.3 ps at SS), axi_clk mean 416.4
                                       ps with 14 balance buffers
Global routes (54 min 18 s)            128 overflowed tracks (116 of them on M6),
                                       1,159,574 um; setup -181.3 ps before the
                                       flow's repair (-215.8 ps), -11.5 ps on 6
                                       endpoints after it; the repair step after
                                       global routing found -49.8 ps, hold -23.4
                                       ps at FF, 85 pins over the slew limit and
                                       7 clock pins over 60 ps, and left setup
                                       at -24.4 ps (TNS -314.3 ps), hold +15.0 ps
                                       at FF, no slew miss, clock slew at most
                                       50.2 ps, 12 of 861 clk port registers
                                       beyond their band (-21.2 to +76.7 ps)
Detailed route (56 min 28 s, 43.3 GB)  0 violations after 7 iterations (42,505
                                       after the first), 946,208 um
Sign-off, whole run (``-j 10``)        SIGNOFF OPEN, 24 checks passed; size,
                                       slack, clocks and electrical open
=====================================  ===========================================

Sign-off of the routed layout:

=====================================  ===========================================
Check                                  Result (layout of ``02a2107`` in brackets)
=====================================  ===========================================
Setup at SS                            -27.4 ps on 71 register endpoints (TNS
                                       -0.627 ns), worst
                                       ``u_update.gen_cov[0].result_q[17]`` to
                                       ``u_scheduler.u_cov_limit/gen_row[0].gen_column[3].gen_limit.lowered_q[2]``;
                                       outputs met (+23.3 ps on ``trk_data[89]``);
                                       met at TT (+130.9 ps) and FF (+177.8 ps)
                                       [-67.2 ps on 39 registers, outputs
                                       -281.0 ps]
Hold                                   met at SS (+20.0 ps), TT (+10.3 ps) and FF
                                       (+2.5 ps) [-7.4 ps at FF on 5]
Slew, 320 ps                           7 pins over at SS (worst 337.6 ps on
                                       ``_125753_/B``), none at TT and FF [22 at
                                       SS, 3 at TT, 2 at FF]
Capacitance                            1 pin over at every corner:
                                       ``u_scheduler.u_cov_limit/_6757_/Y``,
                                       29.7 fF against 23.04 fF [none]
Port registers, 47.15 ps               12 of 861 over at SS (worst
                                       ``u_context.ctx_word[0]``, 83.3 ps after
                                       the mean of 387.0 ps), 12 at TT, 2 at FF;
                                       axi_clk 0 of 172 [32 of 849]
Clock slew, 60 ps                      at most 36.7 ps at TT [126.2 ps]
Routing, GDS rules, LVS                pass; 941,621 um of signal wire
Equivalence, gate simulation           pass (synthesized and final netlists)
IR drop                                1.40% VDD (9.78 mV), 1.31% VSS (9.15 mV)
Power                                  107.7 mW at TT on the workload (estimate)
=====================================  ===========================================

The own final checks (``make final_checks``) pass: axi_clk mean 415.1 ps
against clk 387.0 ps (+28.1 ps, within 30), SLVT share 7.7% (9,840 of
127,704 cells), no SLVT flop or clock cell, 0 of 1,269 sliced registers off
their place, 9 chains (7 of 2,209 flops, one of 2,210 and one of 176) shifted
with every flop in its place, and the four-state reset simulation of the
final netlist.

What limits the remaining misses
--------------------------------

- Setup: the shifted variances into the limit registers. The clamp of each
  variance (its sign bit) drives the 17 bits of four ``ktf_pair_bound``
  instances and the written variance; on the clock tree's database 222 ps of
  the worst such path lay between the result register's output and the
  module's first cell, in the clamp and the buffers of its fan-out. The
  limit registers hang on the write-back gate's subtree, four buffer levels
  below the gate. The write-back word into the context store now meets with
  margin (+142.5 ps on ``wd_in[208]`` after the clock tree, placement
  parasitics).
- Port registers: 10 of the 12 at SS are seed intake registers
  ``u_intake.beat[220:227]`` and ``[254:255]``, all on one leaf of the
  intake's gated tree (``clkbuf_leaf_13_u_intake.beat_clk``), 76 ps after the
  mean on the global routes; the repair step reported that the global router
  detoured the tree's net ``clknet_1_0_0_u_intake.beat_clk`` (347.1 um
  routed against a half-perimeter of 226.3 um). On the final database with
  its extracted parasitics at SS, that net's driver
  ``clkbuf_1_0_0_u_intake.beat_clk`` (BUFx8) drives 13 leaf buffers and
  58.3 fF with a slew of 106.7 ps, and the far leaf
  ``clkbuf_leaf_13_u_intake.beat_clk`` takes 107.5 ps, against 81.2 ps for
  ``clkbuf_leaf_4`` on the same net. The other two are
  ``u_context.ctx_word[0]`` and ``[256]`` under the context word's gate,
  whose feed passes a delay buffer (``delaybuf_9_clk``, 85.4 ps) at the end
  of a 31.8 fF net. After the clock tree all clk port registers lay within
  29.9 ps of their mean.
- Slew and capacitance: the repair step left no pin over 320 ps on the
  global routes; the 7 slew pins and the capacitance pin appear on the
  detailed routes with extracted parasitics.

The next steps are a scripted ECO on the routed database (the port
registers on an earlier leaf, the limit registers' clamp fan-out, and the
slew and capacitance pins), or the clamp moved into ``ktf_pair_bound`` so
that each instance reads the variance's sign bit itself.
