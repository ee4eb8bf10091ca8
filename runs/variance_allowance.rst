Variance allowance of 1, and the layout of its RTL
==================================================

Under large, highly correlated measurement variances whose smaller eigenvalue
is exactly 4 units of F14 (``MEAS_VAR_Y`` = ``MEAS_VAR_Z`` = 128 with
``MEAS_COV_YZ`` 124, 200 with 196, 164 with 160), the bound of ``dc2eb08``
(each variance floored at 1) let straight tracks lose clusters. The posterior
variance along ``y - z`` rounded to 0 while C(y,kappa) and C(z,kappa)
differed, every pair within its limit and the matrix indefinite;
C(kappa,kappa) stayed at the floor where the update took it to 0 or below,
and kappa took a gain along ``y - z``, a direction in which the measurement
does not move it. On the line y = 22.99068 - 0.09517 r, z = 20.79934 -
0.08270 r at 128 with 124 the track kept 58 of 63 clusters.

Change (``c10cd0b``): each written variance is its value at 0 or more plus 1
(held at ``2^17 - 1``), at every step, in the model, the specification and
the RTL. The pair limits are still formed from the variances at 1 or more,
so ``ktf_pair_bound`` and ``ktf_cov_limit`` are unchanged; only the update
array's written variance adds 1. No cycle changes.

Function
--------

=====================================  ===========================================
Check                                  Result
=====================================  ===========================================
Bench, ``saturate`` with the six       RTL of ``e24966f`` (vectors of its own
lines of ``correlated_edge``           model): fails, events 102 to 106 keep 58,
(events 101 to 106)                    56, 62, 61 and 60 clusters (event 101, the
                                       first line at 164 with 160 as drawn here,
                                       keeps 63); RTL of ``c10cd0b``: passes, 63
                                       each
Sign-off function checks               all pass at ``c10cd0b`` (``signoff run
                                       --only lock,design,bench,coverage,mutants``):
                                       bench 16 of 16 (one row step every 8
                                       cycles, write-back at cycle 39), 100% of
                                       lines and 99.63% of branches, mutants 29 of
                                       30 and 19 of 20 control with the same
                                       survivors as before
Unit bench of the update array         passes at MULTIPLIERS 6 to 12
Model check                            MODEL PASS; 4,572 of 4,572 settings at 4
                                       units or more keep every cluster, 2,000 of
                                       them on the edge of the region, and so do
                                       the eleven edge tracks; 1 of 3,636 below 4
                                       units loses clusters on some line (167
                                       under the floor of 1 alone)
``model/sweep_lines.py``               no loss at 4 units or more: 200,000 edge
                                       settings (``--edge``), 600,000 lines at 164
                                       with 160, 200,000 each at 128 with 124 and
                                       -124, 200 with 196, 100 with 96, 5 with -1
                                       and +1, 40,714 random tracks (5 of 59,286
                                       below 4 units lose, 2,789 before), 79,860
                                       on the grid 4 to 20; the model of
                                       ``e24966f`` loses 3 of 100,000 lines at 164
                                       with 160 and the sweep exits 1
Written covariance indefinite          after 8,711 of 126,000 steps on the first
                                       2,000 edge tracks (``--indefinite``),
                                       54,494 on the model of ``e24966f``; with
                                       the pair limit at the exact limit
                                       (``--trial-limit`` 1, not built) 29, at
                                       0.9 of it 17,393
=====================================  ===========================================

Layout
------

Built from synthesis on the fixed outline by the flow's stages (``make
finish``, 12 threads), with no ECO, at ``8d4a434``: the RTL of ``c10cd0b``
and the flow of ``5517796``. The picture is runs/ktf_route.png.

=====================================  ===========================================
Stage                                  Result (layout of ``dc2eb08`` in brackets)
=====================================  ===========================================
Synthesis (6 min 9 s)                  116,380 cells, 23,867.1 um2 with the macros
                                       [115,599, 23,787.5]; ``ktf_pair_bound`` 517
                                       cells, 54.8 um2 each [517, 54.8],
                                       ``ktf_cov_limit`` 4,958 cells, 585.3 um2
                                       [4,680, 549.4]
Global placement (29 min 28 s)         -20.3 ps (TNS -133.5 ps) at SS with
                                       placement parasitics [-63.9, -1,953.0]
Placement repair                       -5.9 ps (TNS -9.5 ps) [-8.8, -16.8]; 61.6%
                                       of the core [61.5%]; floorplan, slice,
                                       shift simulation, four-state reset
                                       simulation and the early sign-off run pass
Clock tree (15 min 53 s)               setup +0.03 ps after its repair on 178
                                       endpoints [-19.3 on 6]; hold met with its
                                       15 ps margin, 8,125 hold buffers inserted
                                       [8,483]; clk port registers at most 50.6 ps
                                       from their mean (411.4 ps) after the
                                       tree's four passes, one group still
                                       earlier than their 37.2 ps target [36.6];
                                       axi_clk mean 417.7 ps with 14 balance
                                       buffers
Global routes (1 h 26 min 50 s)        133 overflowed tracks [81], 1,223,877 um
                                       [1,205,750]; setup -343.4 ps before the
                                       flow's repair [-342.7]; its load repair
                                       with the 20% margins mended 832 slew and 13
                                       capacitance violations with 1,483 buffers
                                       and 144 resized cells (33 min) [616, 22,
                                       1,104]; its timing repair took setup from
                                       -155.8 ps to +0.07 ps on 1,127 endpoints
                                       [-163.9 to -61.3 on 32], and added 401
                                       hold buffers [400]
Repair step after global routing       before: setup -12.0 ps (TNS -49.1 ps)
(sign-off's functional mode)           [-62.4, -888.4], hold +7.2 ps at FF, 76
                                       pins over 320 ps at SS and 67 at FF [25,
                                       -], 3 clk port registers beyond their band
                                       (-57.2 to +69.7 ps) [7]; 1,212 and 610 data
                                       cells to SLVT, one early port register on a
                                       BUFx8 of its own, 77 nets buffered for
                                       slew, 509 hold buffers. After it, in the
                                       step's own session: setup -240.7 ps (TNS
                                       -1,679.2 ps) [-75.5, -1,763.7], hold +14.5
                                       ps at FF, 16 slew pins at SS and 7 at FF
                                       [24, 6], 2 clk port registers beyond the
                                       band, ``u_context.ctx_word[0]`` and
                                       ``[257]`` at +69.9 and +67.7 ps (no leaf of
                                       their gate within 40 um in the band);
                                       ``make grt_timing`` on the written block
                                       measures the same setup, on 72 endpoints
=====================================  ===========================================

What the repair step cost
-------------------------

``make grt_timing`` groups the 72 failing endpoints of the written block.
Into the context macros: ``_185533_`` to ``u_context.u_half0.u_macro/addr_in``
-240.7 ps and to ``u_half1`` -232.1 ps; ``u_scheduler.phase`` to ``wd_in``
-167.1 ps (``u_half1``, 1 endpoint) and -92.2 ps (``u_half0``, 12);
``u_scheduler.retired_word`` to ``wd_in`` -21.1 ps (3). Into the covariance
limit's registers from ``u_update.gen_cov[*].result_q``: -43.6 ps to
``raised_q`` (15) and -40.3 ps to ``lowered_q`` (25). In the predictor, from
``params_c3``: -12.4 ps (7), -11.5 ps and -9.5 ps. The worst two paths, read
point by point in the same session:

* ``_185533_`` to ``addr_in[4]`` of ``u_half0``: the placement's buffer
  ``place10986`` (BUFx5, at 165.0, 50.2 um) drives ``place10985`` (BUFx2, at
  58.0, 41.3 um) over 330 ps of wire, and the BUFx2 takes 160 ps into the
  macro pin.
* ``u_scheduler.phase[3]`` to ``wd_in[211]`` of ``u_half0``: behind two hold
  buffers of the flow's repair, the step's first hold mend added
  ``ktf_grt_hold_165`` and its mend on the new routes four more in series
  (``ktf_grt_hold_again_0``, ``_54``, ``_80``, ``_89``), about 115 ps in all,
  each admitted on 10 ps of setup room timed before the buffers had routes.

Before the step the same block had -12.0 ps (TNS -49.1 ps), so the step
cost the macro inputs their setup: on ``wd_in`` through its hold buffers; on
``addr_in`` this record has not found which of its edits lengthened the
wire.

The detailed route ended with no violation after its iterations (42,680,
6,751, 5,396, 223, 17, 0), in 1 h 44 min 52 s with a peak of 43.9 GB.

Sign-off
--------

The whole run (``signoff run signoff/ktf.toml -j 10 --record``, 34 min, on
the layout of ``make finish``) ends SIGNOFF OPEN: 24 checks pass (among them
routing, drc, lvs, ir, power, gatesim, equiv, mutants, corners, sdc), and
size, slack, clocks and electrical are open. The own final checks and the
views (``make views final_checks``) pass.

=====================================  ===========================================
Figure                                 Result (layout of ``971c91a`` in brackets)
=====================================  ===========================================
Setup                                  -222.2 ps at SS on 82 of 36,754 endpoints
                                       (TNS -2.122 ns), worst ``_185533_/QN`` to
                                       ``u_context.u_half0.u_macro/addr_in[4]``;
                                       -48.1 ps at TT on 2; +50.1 ps at FF
                                       [-27.4 on 71, TNS -0.627 ns]
Hold                                   +20.7 ps at SS, +11.0 at TT, +3.0 at FF
                                       [+20.0, +10.3, +2.5]
Slew                                   18 pins over 320 ps at SS (worst 932.8 ps
                                       on ``place10985/A``), 7 at TT, 5 at FF [7,
                                       0, 0]
Capacitance                            no pin over its limit [1]
clk port registers                     2 of 864 beyond 47.15 ps at SS
                                       (``u_context.ctx_word[0]`` 84.0 ps after
                                       the mean of 387.9 ps, and ``[257]``), 2 at
                                       TT and FF [12 of 861]; axi_clk 0 of 172
Clock slew                             48.2 ps at TT [36.7]
axi_clk tree                           415.8 against 387.9 ps, +27.9 ps [+28.1]
Wire, power, drop                      998,490 um; 108.5 mW at TT on the
                                       workload; 1.39% VDD (9.76 mV), 1.30% VSS
                                       (9.13 mV) [941,621; 107.7; 1.40%, 1.31%]
Cells                                  129,614 placed, 65.1% of the core routed,
                                       7.2% SLVT [127,704, 64.4%, 7.7%]
=====================================  ===========================================

Threshold-voltage ECO
---------------------

``make eco_vt`` (``flow/eco_vt.tcl``) on this routed layout, in sign-off's
functional mode on its own extraction: before the swaps setup -222.2 ps at SS
(TNS -2,122.2 ps), hold +3.0 ps at FF and +20.7 ps at SS, as sign-off
measured; 292 LVT data cells on paths under 5 ps went to SLVT in four rounds
and 10 drivers of slow nets, none given back for hold; after them setup
-178.4 ps (TNS -1,072.1 ps), hold unchanged, 15 pins over 320 ps of slew at
the corners loaded where there were 19. The worst paths are SLVT already or
wire and hold-buffer delay, which a swap does not change. Sign-off on the
layout of variant ``eco_vt`` (``signoff run signoff/ktf.toml --only
slack,electrical,clocks -D variant=eco_vt -j 6``): setup -178.5 ps at SS on
40 endpoints (TNS -1.072 ns), worst still ``_185533_/QN`` to
``u_context.u_half0.u_macro/addr_in[4]``, -22.3 ps at TT on 2; hold met; 14
slew pins at SS, 5 at TT and FF; no capacitance pin. Its clocks check had not
ended at the commit of this record. The layout of variant ``eco_vt`` is not
made the final one.
