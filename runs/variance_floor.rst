Variance floor of 1, and the layout of its RTL
==============================================

At ``MEAS_VAR_Y`` = ``MEAS_VAR_Z`` = 5 with ``MEAS_COV_YZ`` -1 or +1 (smaller
eigenvalue of the measurement covariance exactly 4 units of F14), the bound
of ``ccc97c7`` (each variance floored at 0, each covariance held within the
smaller of ``2^s v_i`` and ``2^-s v_j``) let straight tracks lose clusters:
the rounding of the update left the 5x5 covariance indefinite with every
pair within its limit, the following updates drove C(phi,phi) and then
C(kappa,kappa) to 0, and a parameter whose variance is 0 is no longer
corrected. On the first line of the case, y = 28.24368 - 0.03230 r,
z = 16.99813 + 0.08492 r, the track kept 55 clusters and ended with reason 2
at row 63.

Change (``dc2eb08``): each variance is floored at 1, so that no limit is 0,
in the model, the specification and the RTL. Each ``ktf_pair_bound``
instance floors the two result registers' terms itself, so that the floor
no longer fans out from one place to four instances; the written variance
has its own floor. No cycle changes.

Function
--------

=====================================  ===========================================
Check                                  Result
=====================================  ===========================================
Bench, ``saturate`` with the four      RTL of ``10e94dc``: fails, the four lines
lines of the case                      keep 55, 53, 56 and 51 clusters (ends 2, 2,
(``tests/cases/precision_lines``)      0, 2 at rows 63, 61, 63, 59); RTL of
                                       ``dc2eb08``: passes, 63 each
Sign-off function checks               all pass at ``dc2eb08`` (``make function``):
                                       bench 16 of 16 (one
                                       row step every 8 cycles, write-back at cycle
                                       39), 100% of lines and 99.63% of branches,
                                       mutants 29 of 30 and 19 of 20 control with
                                       the same survivors
Unit bench of the update array         passes at MULTIPLIERS 6 to 12 (17,146 steps
                                       and limited covariances each)
Model check                            MODEL PASS; 2,572 of 2,572 settings at 4
                                       units or more and the five edge tracks keep
                                       every cluster, 167 of 3,636 below 4 units
                                       lose clusters on some line (463 with the
                                       floor of 0); on the model of ``10e94dc`` it
                                       fails on the five edge tracks
``model/sweep_lines.py``               no loss at 4 units or more: 40,714 random
                                       tracks (2,789 of 59,286 below lose, 7,365
                                       with the floor of 0), 200,000 random lines
                                       each at 5/5/-1 and 5/5/+1, 20 lines under
                                       each of the 3,993 settings with both
                                       variances from 4 to 20; the model of
                                       ``10e94dc`` lost 13 of 5,000 lines at 5/5/-1
                                       and the sweep exits 1
=====================================  ===========================================

Layout
------

Built from synthesis on the fixed outline by the flow's stages (``make
finish``, 12 threads), with no ECO, at ``5517796``: the RTL of ``dc2eb08``,
whose repair on the global routes holds load capacitance 20% under the limit
as it does slew (``CAP_MARGIN``), and the repair step after global routing
that moves late port registers onto an earlier leaf of their clock.

=====================================  ===========================================
Stage                                  Result (layout of ``971c91a`` in brackets)
=====================================  ===========================================
Synthesis (8 min 33 s)                 115,599 cells, 23,787.5 um2 with the macros
                                       [115,114, 23,714.3]; ``ktf_pair_bound`` 517
                                       cells, 54.8 um2 each (10) [447, 44.6],
                                       ``ktf_cov_limit`` 4,680 cells, 549.4 um2
                                       [4,912, 573.5]
Global placement (35 min 38 s)         -63.9 ps (TNS -1,953.0 ps) at SS with
                                       placement parasitics [-67.5, -1,165.7]
Placement repair                       -8.8 ps (TNS -16.8 ps) [-0.6, -1.6]; 61.5%
                                       of the core [61.2%]; floorplan, slice,
                                       shift simulation and four-state reset
                                       simulation pass
Clock tree (18 min 12 s)               setup -111.7 ps before its repair, -19.3 ps
                                       on 6 endpoints after it, worst
                                       ``u_predictor.pred_leave`` [-33.8, met];
                                       hold met with its 15 ps margin, 8,483 hold
                                       buffers [8,269]; clk port registers within
                                       36.6 ps of their mean (434.4 ps) [29.9],
                                       axi_clk mean 446.6 ps with 15 balance
                                       buffers
Global routes (1 h 25 min 47 s)        81 overflowed tracks [128], 1,205,750 um
                                       [1,159,574]; setup -342.7 ps before the
                                       flow's repair [-181.3]; its load repair
                                       with the 20% margins mended 616 slew and 22
                                       capacitance violations with 1,104 buffers
                                       and 142 resized cells (28 min); its timing
                                       repair took setup from -163.9 ps to -61.3
                                       ps on 32 endpoints, worst
                                       ``u_predictor.pred_params[68]`` [-11.5 on
                                       6], and added 400 hold buffers
Repair step after global routing       before: setup -62.4 ps (TNS -888.4 ps),
(sign-off's functional mode)           hold +3.0 ps at FF, 25 pins over 320 ps at
                                       SS, 7 clk port registers beyond their band
                                       (all early), 9 clock pins over 60 ps; after
                                       it: setup -75.5 ps (TNS -1,763.7 ps)
                                       [-24.4, -314.3], hold +15.0 ps at FF, 24
                                       slew pins at SS and 6 at FF [0], every port
                                       register within its band (-41.4 to +18.0
                                       ps) [12 beyond], clock slew at most 49.5 ps
                                       [50.2]; no late port register to move
=====================================  ===========================================

The detailed route of this layout had not ended at the commit of this
record.
