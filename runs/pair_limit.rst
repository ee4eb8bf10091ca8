Covariance pair limit and the layout of its RTL
===============================================

The covariance bound of ``02a2107`` limited each pair other than y-z to the
mean ``((v_i << k) + (v_j >> k)) >> 1``, a necessary condition only. With a
variance of 0 a pair could keep any covariance up to ``2^(k-1)`` times the
other variance. At ``MEAS_VAR_Y`` = ``MEAS_VAR_Z`` = 25 with ``MEAS_COV_YZ``
= -21 (smaller eigenvalue 4 units) a line track reached C(phi,phi) =
C(kappa,kappa) = 0 with C(z,kappa) = -5 and C(t,kappa) = -10 after the step
into row 30, the updates moved phi and kappa off the line, and the track
ended with reason 2 at row 57 after 49 hits. The RTL of ``ccc97c7`` holds
every covariance within ``L = min(a << s, b >> s)`` of its two variances
(Specification, Update), which lies at or below ``sqrt(v_i v_j)``.

The limit, in three steps
-------------------------

=========  ==========================================  ===================================
Commit     Limit                                       Result
=========  ==========================================  ===================================
51707ed    chord estimate of ``sqrt(v_i v_j)`` (at     synthesis 122,595 cells,
           least 98% of it above a product of          24,603 um2; global placement
           ``2^20``), y-z tested exactly, applied in   at 64.6% of the core, over the
           the write-back cycle                        62% band; placement repair at
                                                       -66.6 ps on 847 endpoints (the
                                                       context store's write data),
                                                       stopped
b109b62    ``min(a << s, b >> s)`` for every pair,     synthesis 112,537 cells,
           the y-z trees removed, chosen ahead of      23,417 um2; placed at 61.1%;
           the write-back word                         placement repair -45.1 ps on 30
                                                       endpoints (the limit registers);
                                                       -125.4 ps at the start of the
                                                       clock-tree stage, stopped
ccc97c7    the same limit, the smaller of the two      synthesis 112,684 cells,
           shifted variances chosen in the             23,457 um2 (layout below)
           write-back cycle beside the test
=========  ==========================================  ===================================

Both limits keep every cluster on the model check's tracks at 4 units or
more. The chord estimate changes a positive semidefinite pair only above a
correlation of 0.98 but costs three 26-bit adders and an eight-row
carry-save tree for each of nine pairs. The smaller of the two shifted
variances lies between half the root and the root, so a pair whose
correlation exceeds 0.5 to 1 (by the ratio of the shifted values) is
limited too. On the vectors this keeps more hits than the chord estimate
(workload 2,676 against 2,674, gains 264 against 221).

Function
--------

``make function``, ``make model-check`` and ``make unit`` at ``ccc97c7``:

=========================================  ===========================================
Check                                      Result
=========================================  ===========================================
Bench                                      12 runs pass; one row step every 8.0 cycles,
                                           write-back at cycle 39
Line tracks (``saturate``,                 25/25/-21 on the reported line, 32/43/30
``correlated_lines`` case, events 98 to    and 30/48/-32 on random lines keep 63 of
100)                                       63; on the RTL of ``8e61ccb`` they keep 49
                                           (reason 2 at row 57), 58 and 55 (reason 2),
                                           and the run fails
Unit bench of the update array             passes at MULTIPLIERS 6 to 12, with the
                                           limited covariance checked one cycle
                                           after the update
Model check, measurement covariances       6,976 tracks under 6,208 settings, most on
                                           random lines with random seed variances;
                                           2,572 of 2,572 settings at 4 units or more
                                           keep every cluster, 463 of 3,636 below
                                           lose some; the model of ``8e61ccb`` fails
                                           on the three settings above
Coverage                                   100% of lines (1,070), 99.6% of branches
                                           (539 of 541)
Mutants                                    29 of 30, 19 of 20 control; the survivors
                                           lie in ``ktf_predictor`` (line 310) and
                                           ``ktf_track_out`` (line 53)
=========================================  ===========================================

Layout
------

The layout was built again from synthesis on the fixed outline by the flow's
stages (``make grt``, 12 threads), with the track queue's read pointer in
16 copies (``7e60844``) and the repair step after global routing without its
wire splits and without clock buffers of their own for port registers
(``3873088``).

=====================================  ===========================================
Stage                                  Result
=====================================  ===========================================
Synthesis                              112,684 cells, 23,456.8 um2 with the
                                       macros (111,479 and 23,356.4 at
                                       ``02a2107``)
Global placement                       -96.3 ps (TNS -4,168.8 ps) at SS with
                                       placement parasitics (-97.1 ps at
                                       ``02a2107``)
Placement repair                       -37.5 ps (TNS -209.7 ps) after detailed
                                       placement, worst on
                                       ``u_update.gen_cov[5].u_pair.sum_q[36]``
                                       (-64.2 ps on ``trk_data[*]`` at
                                       ``02a2107``); 60.9% of the core; floorplan
                                       and slice checks pass
Clock tree (11 min 4 s)                setup -102.2 ps before its repair, -52.3 ps
                                       after (22 endpoints, TNS -513.4 ps), worst
                                       on ``u_update.gen_cov[5].u_pair.sum_q[37]``
                                       (-82.6 ps on ``trk_data[96]``, 62
                                       endpoints, at ``02a2107``); hold met with
                                       its 15 ps margin after 8,995 hold buffers;
                                       port registers of ``clk`` within 26.9 ps of
                                       their mean (410.9 ps at SS), ``axi_clk``
                                       mean 401.5 ps with 13 balance buffers
Global routes                          63 overflowed tracks (83 at ``02a2107``),
                                       1,173,661 um; setup -215.8 ps at SS before
                                       the flow's repair (-306.5 ps at
                                       ``02a2107``), -94.1 ps (95 endpoints, TNS
                                       -1,731 ps) when the repair was stopped
                                       after 4,506 iterations, worst on
                                       ``u_context.u_half0.u_macro/wd_in[208]``;
                                       the hold repair and the repair step did
                                       not run
=====================================  ===========================================

The worst endpoints of the placement repair and of the clock tree's repair
lie in the update array's covariance product pairs, no longer on the
outputs ``trk_data[*]``, whose 16 copies of the read pointer each drive 16
output selects.

The repair on the global routes was stopped at -94.1 ps to leave the session
in time, so the hold repair, the repair step after global routing, the
detailed route, the whole sign-off run, the own final checks of the routed
layout and the views have not run on this RTL. The worst paths on the global
routes are those of the covariance limit: the write-back word through
``ktf_cov_limit`` into the context store's write data (``wd_in``), and the
shifted variances into the limit registers (-115.7 ps on
``u_scheduler.u_cov_limit.gen_row[0].gen_column[1]`` during the repair). The
limit logic sits between registers placed near the update array and the
scheduler and the context macros in the south-west corner, so its wires are
long on both sides. Applying the limit to pairs whose variances are written
before the last cycle one cycle earlier, or placing the write-back word and
the limit beside the context macros, are the next steps. The routed figures of the
README's targets table stay those of the layout of ``02a2107``
(runs/covariance_bound.rst).

The limit's two modules were then kept whole in synthesis, and that layout
was routed and signed off (runs/limit_modules.rst).
