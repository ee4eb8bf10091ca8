Covariance bound and the layout of its RTL
==========================================

The update's rounding could leave the covariance indefinite once the
posterior variance along some direction reached the last bits of its format:
at ``MEAS_VAR_Y`` = ``MEAS_VAR_Z`` = 6 a line track had C(phi,phi) at -1 and
C(t,t) at -20 after the step into row 41 and C(z,z) at -3 before the step
from row 48, the next ``S`` was refused, and the track ended with reason 2 at
row 56 after 48 hits. The RTL of ``02a2107`` bounds the new covariance of
every step (Specification, Update), and the layout was built again from
synthesis on the fixed outline by the flow's stages (``make finish``, 12
threads), with a new repair step at the end of global routing
(``flow/grt_repairs.tcl``) that makes the repairs that the earlier RTL's ECOs
made after routing.

The bound, in three steps
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Commit
     - Bound
     - Result
   * - ``25fc619``
     - Variances floored at 0, every covariance held to the mean of its two
       variances scaled by ``2^(e_j - e_i)``, y-z by half the gap between
       the variances' bit lengths.
     - The reported settings keep every cluster. The model check's sweep
       found MEAS_VAR_Y 971, MEAS_VAR_Z 2362, MEAS_COV_YZ -1506 (smaller
       eigenvalue 7.66) losing 4 clusters: C(y,y) 73, C(y,z) -135 and
       C(z,z) 200 passed the limit of 136, where the square root of the
       product is 120.8.
   * - ``f9e11e7``
     - y-z tested exactly on two carry-save trees and one adder, and an
       outside pair taken to the smaller variance.
     - 1,726 of 1,726 swept settings at 4 units or more keep every
       cluster. The placement repair read -103 ps on
       ``writeback_word[141]`` (290 endpoints), the test's path in one
       cycle.
   * - ``02a2107``
     - The exact test over the two cycles before LAST. The three terms are
       written by cycle 33 at every MULTIPLIERS and LAST is 36 or later, so
       the trees' rows are registered at LAST - 2 and the sign at LAST - 1
       (73 flops).
     - Results unchanged.

A first form of the exact test (``90972bf``) used Verilog products and three
barrel-shifted means. Synthesis here runs without ABC and without an adder
map, so the products became array multipliers, and the floorplan's timing
read -722 ps on the write-back word. Neither that netlist nor the one of
``f9e11e7`` was placed to the end.
Function
--------

``make function`` and ``make model-check`` at ``02a2107``:

=========================================  ===========================================
Check                                      Result
=========================================  ===========================================
Bench                                      12 runs pass; one row step every 8.0 cycles,
                                           write-back at cycle 39
Line tracks (``saturate``, low-variance    MEAS_VAR 6 (the reported case), 1, 16 with
case, events 93 to 97)                     MEAS_COV_YZ 10, 164 with 163 and 128 with
                                           127 keep 63 of 63; on ``b3dca23`` event 93
                                           keeps 48 (reason 2 at row 56), 95 keeps
                                           17, 94 48 and 96 18
Unit bench of the update array             passes at MULTIPLIERS 6 to 12
Model check, measurement covariances       every uncorrelated setting and 1,726 of
                                           1,726 settings at 4 units or more keep
                                           every cluster; 537 of 2,479 below 4 lose
                                           clusters; on the model of ``b3dca23``
                                           1,460 of 1,726 keep (fails)
Coverage                                   100% of lines, 99.6% of branches
Mutants                                    28 of 30, 19 of 20 control (the three
                                           survivors of the README)
=========================================  ===========================================

The new vectors change little elsewhere: the workload is unchanged, the gains
case keeps 226 hits against 232 before (tracks whose seed covariance
saturates at MEAS_VAR_Y 1, where C(y,y) reaches 0 and the bound takes C(y,phi)
and C(y,kappa) with it), and one corners track keeps one more.

Synthesis
---------

The block synthesizes to 111,479 cells, 23,356.4 um2 with the macros
(105,045 and 22,651.7 before the bound). The placement then fills 60.5% of the
core, within the 62% that the floorplan check allows.

Placement and clock tree
------------------------

Global placement ended at -97.1 ps (TNS -6,532.6 ps) at SS with placement
parasitics, and the repair after detailed placement at -64.2 ps (TNS
-535.7 ps), worst on the outputs ``trk_data[*]`` (-19.1 ps on the RTL of
``2029c73``). The scan chains hold 2,173 or 2,174 flops, the control chain
176, and the shift simulation and the four-state reset simulation pass on
this placement (``make ci`` targets). The clock tree (10 min 34 s) has a mean
clk insertion of 411.1 ps at SS in its own estimate, the port registers'
balance buffers ended with the worst group 33.4 ps from the mean after four
passes, 14 balance buffers bring ``axi_clk`` to 419.3 ps, and the repair after
the tree added 8,211 hold buffers and left setup at -82.6 ps on
``trk_data[96]`` (62 endpoints).

The output path is the track queue's select: ``u_track_out.read_entry``
drives one AOI or NOR per output bit, 256 of them along the east edge,
through an inverter and a buffer tree whose last stage drives 46 loads; with
placement parasitics the wire to the far loads alone took 206.5 ps, and the
output's external delay of 515 ps leaves about 385 ps from the launching
clock edge.

Global routing
--------------

The first global route left 83 overflowed tracks (78 on M6) and 1,133,769 um
of wire. The hold repair on these routes stalled at -6.7 ps on
``u_scheduler.writeback_word[324]/SI`` after 274 buffers and went on adding
one an iteration without gain, so a first run of the stage was stopped and
the bound lowered from 1.5% to 0.3% of the instances (``dbe6744``); the run
that followed repeated the first one's figures up to the bound. In the flow's
functional mode:

.. code-block:: text

   Flow mode on the global routes before repair: setup at SS -306.5 ps, TNS -17066.6 ps; hold at FF -41.7 ps; hold at SS -25.5 ps
   Hold buffers after global routing: 8970, scan links 1816, SRAM inputs 943, functional 6211
   Flow mode after global routing: setup at SS -155.2 ps, TNS -2727.3 ps; hold at FF -8.4 ps; hold at SS 7.4 ps

The slew repair with its 20% margin inserted 725 buffers on 422 nets (11
min); the setup repair (12.5 min) ended at -138.7 ps on ``trk_data[57]`` with
36 endpoints under zero.

The repair step after global routing
------------------------------------

``flow/grt_repairs.tcl`` ran in 456 s and added 1,013 cells. Its own figures,
in sign-off's functional mode on the global routes:

=====================================  ==========================  ==========================
Item                                   Before the step             After the step
=====================================  ==========================  ==========================
Setup at SS                            -155.2 ps, TNS -2,727.3 ps  -282.1 ps, TNS -5,768.3 ps
Hold at FF, scan controls free         -8.4 ps                     +14.7 ps
Slew over 320 ps at SS, FF             68, 53 pins                 12, 2 pins
clk port registers beyond 47.15 ps     2 (-35.6 to +56.6 ps)       32 (-35.7 to +79.1 ps)
Register clock pins over 60 ps at SS   8 (worst 131.1 ps)          3 (worst 131.1 ps)
SLVT flops and clock gates             161                         0
=====================================  ==========================  ==========================

The step made setup worse. Its worst path after the step, read again from
``5_1_grt.odb`` with the global-route parasitics, runs from
``u_track_out.read_entry`` to ``trk_data[94]`` at -282.3 ps: behind the
AOI21 of that bit the output now passes six buffers, four of them the step's
wire splits (``ktf_grt_wire_11``, ``ktf_grt_wire_again_12``,
``ktf_grt_wire_again_13`` and ``ktf_grt_wire_10`` ahead of the gate), with
103.6 ps and 132.1 ps on two of them. The step times each split with the new
nets unestimated (it printed -59.2 ps and -35.8 ps after its two rounds of
splits), so it split the same output paths again on the second round, and the
estimate after the last legalization and route showed the cost. Which port
registers left the band, and why, was not traced.

Detailed routing
----------------

The detailed route ran alone on 12 threads and took 59 min 47 s, with a peak
of 42.6 GB. Its violations after each pass were 39,416, 6,083, 4,665, 143, 19,
2, 2 and 0, so it ended clean after its eighth pass. It laid 926,499 um of
signal wire, none on M1 (M2 208,339, M3 295,403, M4 235,328, M5 81,984, M6
90,498, M7 14,945 um). Fill, the final report and GDS followed.

Sign-off
--------

The whole run (``signoff run signoff/ktf.toml -j 10 --record`` at
``7dc056d``, whose stage inputs are those of this layout) ends SIGNOFF OPEN:
24 checks pass, and size, slack, clocks and electrical are open.

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 438 s
         fail slew/func/SS: 22 pins over; worst _184746_/B 0.641 ns (at most 0.32), _130096_/C 0.3798 ns (at most 0.32)
   OPEN  slack        39 of 45 items passed, 442 s
         fail output_setup/func/SS: -0.28101 ns (at least 0), u_track_out.read_entry$_SDFF_PN0_/QN to trk_data[94]; 60 of 297 endpoints miss, by 4.764 ns in all
         fail setup/func/SS: -0.067197 ns (at least 0), u_predictor.params_c3[0]$_DFF_P_/QN to u_predictor.pred_leave$_DFF_P_/D; 39 of 36173 endpoints miss, by 0.5077 ns in all
         fail output_setup/func/TT: -0.17389 ns (at least 0), u_track_out.read_entry$_SDFF_PN0_/QN to trk_data[94]; 15 of 297 endpoints miss, by 1.089 ns in all
         fail output_setup/func/FF: -0.11427 ns (at least 0), u_track_out.read_entry$_SDFF_PN0_/QN to trk_data[94]; 12 of 297 endpoints miss, by 0.3309 ns in all
         fail hold/func/FF: -0.007373 ns (at least 0), seed_data[191] to u_intake.beat[191]$_DFF_P_/D; 5 of 36170 endpoints miss, by 0.01366 ns in all
   OPEN  clocks       11 of 16 items passed, 1312 s
         fail port_skew/func/SS/clk: 0.094665 ns (at most 0.04715), u_track_out.entry_0[72]$_SDFF_PN0_/CLK at 0.4808, mean 0.3862; 32 of 849 port registers over
         fail slew/func/TT: 126.16 ps (at most 60), u_update.gen_cov[8].result_q[4]$_DFFE_PP_/CLK; 3 of 17567 pins over

Routing (0 violations, shorts or opens, 921,781 um), the GDS rules, LVS,
crossings, structure, equivalence, gate-level simulation (24 of 24), power
(107.6 mW at TT on the workload), IR drop (1.38% on VDD, 1.29% on VSS), macros,
grid, placement, corners, parasitics, the function checks and the early
checks pass.

Against the layout of ``2029c73`` (runs/mended_rtl.rst), routed by the flow
without the repair step:

=====================================  =====================  =====================
Item, sign-off                         ``2029c73`` layout     This layout
=====================================  =====================  =====================
Setup at SS, registers                 -14.4 ps, 14           -67.2 ps, 39
Setup at SS, outputs                   -65.6 ps, 6            -281.0 ps, 60
Hold at FF                             -36.9 ps, 22           -7.4 ps, 5
Hold at TT                             -17.1 ps, 3            met
Slew over 320 ps at SS, TT, FF         120, 102, 99           22, 3, 2
Port registers beyond 47.15 ps at SS   4                      32
Clock slew at TT                       160.9 ps on 3 pins     126.2 ps on 3 pins
SLVT flops (own final check)           224                    0
axi_clk against clk (own check)        -19.4 ps               +30.6 ps (limit 30)
=====================================  =====================  =====================

The repair step mended hold, slew and the LVT flops as it was written to. It
made output setup worse by its wire splits (section The repair step after
global routing), and the port registers that left the band include
``u_track_out.entry_0[72]`` and ``[73]``, which its clock-pin step hung on
clock buffers of their own for clock slew, so that they are now late. The
register setup miss at SS (``u_predictor.params_c3[0]`` to ``pred_leave``)
and the axi_clk balance were not traced.

What follows
------------

The wire splits and their procedure are taken out of the repair step after
this run (``bb91062``, merged after it); the layout of that step is not built
yet. The track queue's outputs need more than repair: ``read_entry`` drives
256 output selects along the east edge, and the output's budget leaves about
385 ps from the launching edge. The clock-pin step must not take a port
register out of its band.

Own final checks and views
--------------------------

``make final_checks`` wrote the views from this layout and read them back
with no error. Every own final check passes but one: the axi_clk tree's mean
insertion is 416.8 ps against 386.2 ps for clk, +30.6 ps against the 30 ps
allowed. The checks that pass include no SLVT flop and no SLVT clock cell,
6.5% SLVT cells (8,089 of 125,384), 63.8% utilization of the core, the nine
chains with 2,173 or 2,174 flops and 176, and the keep-out, pins, layers and
supply pins. The check stopped the make target at the balance miss, so the
shift simulation and the four-state reset simulation of the final netlist
were run by hand with the target's own commands: every chain shifts with each
flop in its listed place over 2,270 cycles (126 s), and X-RESET passes.
