Layout of the mended RTL
========================

Three RTL defects were mended at ``2029c73``: a core reset could lose an
end-of-event beat and stall both links, a small residual covariance ``S`` was
refused under a determinant floor, and an AXI reset reached the settings flops
at a time unrelated to ``axi_clk``. Seed intake, the reset synchronizers, the
control registers, the reciprocal and the update array changed, so the layout
was built again from synthesis on the fixed outline with the flow's own stages
(``make finish``, 12 threads). The ECO stages of the last layout, which mended
that layout net by net, no longer apply and are kept in ``flow/eco`` outside
the build. The repair on the global routes now aims 20% under the slew limit,
since the routed layout of ``560a299`` had 320 pins over it at SS after a
repair with none.

Function
--------

``make function`` at ``3563b31``, the RTL of ``2029c73`` with the bench's
AXI ordering checks:

=========================================  ===========================================
Check                                      Result
=========================================  ===========================================
Bench                                      12 runs pass; one row step every 8.0 cycles,
                                           write-back at cycle 39
Lost end-of-event beat (``reset_core``)    fails on ``e7494e8`` with both links
                                           stalled and ``STATUS`` at 0x8, passes now
Small ``S`` (``saturate``, line tracks)    fails on ``e7494e8`` with 7, 21 and 26 of
                                           63 hits, passes now with 63 each
Settings copy across ``axi_rst_n``         fails on ``e7494e8`` at four falls 230 to
(``reset_control`` sweep)                  938 ps ahead of the beat's edge, passes now
Coverage                                   100% of lines, 99.6% of branches
Mutants                                    see below
=========================================  ===========================================

Mutants: 28 of 30 caught (93.3%, bar 85) and 19 of 20 in control logic (95%,
bar 70). The survivors are those listed in the README: the clock inverted at
the write-back gate, a wrong bit of a negative S11's shift, which ``s_ok``
already rejects, and ``seed_phase`` stuck at 1, which only swaps two tracks
that finish in one window. A fourth, ``~read_now`` stuck at 0 in the control
slave, survived the bench before its AXI checks; the settings run now holds an
R and a B while a second request is taken and catches it.

Placement
---------

===============================  ==================================================
Step                             Result
===============================  ==================================================
Synthesis                        105,045 cells, 22,651.7 um2 with the macros
                                 (104,279 and 22,555.8 before), 5 min
Placement utilization            58.7% of the core by cells and macros
Global placement                 setup at SS -34.6 ps, TNS -245.0 ps, 15 min
Repair after detailed placement  setup at SS -19.1 ps, TNS -23.5 ps
Scan                             17,499 scan flops, core chains of 2,165 and
                                 2,166, the control chain 176; six synchronizer
                                 flops stay off the chains
Own checks                       floorplan targets met, 0 of 1,269 sliced
                                 registers displaced, 9 of 9 chains shifted,
                                 X-RESET PASS on the synthesized netlist
Sign-off, early                  placement, sdc, constrained and exceptions pass
===============================  ==================================================

Clock tree
----------

The tree took 9 min 15 s. The core tree's mean insertion at SS is 416.7 ps,
and 14 balance buffers bring ``axi_clk`` from 89.2 to 427.0 ps. The port
registers' balance buffers left one group earlier than the 37.2 ps band after
their fourth pass (worst 68.2 ps). The repair after the tree took setup from
-138.9 ps to +0.2 ps in the flow's mode and added 9,795 hold buffers (1,842
on scan links, 1,172 at SRAM inputs, 6,781 on functional pins).

Global routing
--------------

Pin access took 4.5 min and the first global route 3.7 min, with 76
overflowed tracks (at most 7 in a horizontal and 3 in a vertical gcell) and
1,081,099 um of wire. In the flow's functional mode:

.. code-block:: text

   Flow mode on the global routes before repair: setup at SS -155.5 ps, TNS -9862.3 ps; hold at FF -75.8 ps; hold at SS -58.7 ps
   Hold buffers after global routing: 11647, scan links 2138, SRAM inputs 1270, functional 8239
   Flow mode after global routing: setup at SS -40.6 ps, TNS -49.1 ps; hold at FF -34.7 ps; hold at SS -2.5 ps

The slew and load repair with its 20% margin inserted 975 buffers on 566 nets
and resized 98 cells (19 min, against 10 min and 499 buffers on 308 nets with
no margin in runs/route_fourth.rst). The setup repair (12 min) cleared every
endpoint but one output, ``trk_data[74]``, which it left at -80.0 ps. Its path
runs from ``u_track_out.read_entry`` through a fanout of 27 buffered selects,
an AND2 and an AOI21 to a BUFx16f that drives the long wire to the east edge
(108 ps of that wire's delay with placement parasitics, where the path met
with 16.0 ps to spare). The hold repair stopped at its bound of 1.5% of the
instances with 1,852 more buffers, at -36.2 ps on
``u_scheduler.writeback_word[271]``, behind the write-back gate's clock, as on
the earlier RTL's layouts.

The root of the clk tree detoured: ``delaynet_3_clk`` was routed over
295.8 um against a half-perimeter of 49.5 um (5.97 times), and the mean clk
insertion on the global routes is 495.6 ps against the tree's estimate of
416.6 ps, where ``axi_clk`` reads 444.1 against 433.1 ps. The earlier RTL's
global routes showed the same kind of detour on ``delaynet_2_clk`` (205.2 um,
4.46 times, runs/grt_closure.rst) before the clock nets moved to M5 to M7.

Detailed routing
----------------

The detailed route ran alone on 12 threads and took 1 h 11 min, with a peak
of 41.5 GB. Its violations after each pass were 38,447, 6,307, 4,619, 241, 24,
1 and 0, so it ended clean after its seventh pass. It laid 895,277 um of
signal wire, none on M1 (M2 197,993, M3 281,090, M4 231,182, M5 86,835, M6
84,066, M7 14,108 um). Fill, the final report and GDS took 10 min.

Sign-off
--------

Sign-off read the routed layout of this run in ``--only`` runs (the
configuration's default variant ``base``):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 591 s
         fail slew/func/SS: 120 pins over; worst u_intake.beat[231]$_DFF_P_/SE 0.7209 ns (at most 0.32), u_intake.beat[210]$_DFF_P_/SE 0.7209 ns (at most 0.32)
   OPEN  slack        38 of 45 items passed, 592 s
         fail output_setup/func/SS: -0.065576 ns (at least 0), u_track_out.entry_0[74]$_SDFF_PN0_/QN to trk_data[74]; 6 of 297 endpoints miss, by 0.102 ns in all
         fail setup/func/SS: -0.01439 ns (at least 0), u_update.gen_cov[0].u_pair.carry_row_q[5]$_DFF_P_/QN to u_update.gen_cov[7].u_pair.sum_q[32]$_DFF_P_/D; 14 of 36049 endpoints miss, by 0.08055 ns in all
         fail output_setup/func/TT: -0.006511 ns (at least 0), u_track_out.entry_0[74]$_SDFF_PN0_/QN to trk_data[74]; 1 of 297 endpoints miss, by 0.006511 ns in all
         fail hold/func/TT: -0.017051 ns (at least 0), u_scheduler.writeback_word[213]$_DFF_P_/QN to u_scheduler.writeback_word[223]$_DFF_P_/SI; 3 of 36046 endpoints miss, by 0.03373 ns in all
         fail hold/func/FF: -0.036852 ns (at least 0), u_update.gen_cov[11].result_q[15]$_DFFE_PP_/QN to u_scheduler.writeback_word[333]$_DFF_P_/D; 22 of 36046 endpoints miss, by 0.3016 ns in all
   PASS  routing      6 of 6 items passed, 1028 s
   FAIL  clocks       11 of 16 items passed, 1469 s
         fail port_skew/func/SS/clk: 0.074191 ns (at most 0.04715), u_context.ctx_word[265]$_DFF_P_/CLK at 0.518, mean 0.4438; 4 of 849 port registers over
         fail slew/func/TT: 160.93 ps (at most 60), u_predictor.params_c3[22]$_DFF_P_/CLK; 3 of 17505 pins over
   PASS  lvs          7 of 7 items passed, 254 s
   PASS  drc          3 of 3 items passed, 1206 s

Against the first route of the earlier RTL (``560a299``, runs/route_fourth.rst)
and the last of its ECOs (``fe8cd46``, runs/eco3.rst):

=========================  ==================  ==================  ==================
Figure                     ``560a299`` route   ``fe8cd46`` ECO     This route
=========================  ==================  ==================  ==================
Setup at SS, registers     -29.0 ps, 116       -36.8 ps, 3         -14.4 ps, 14
Setup at SS, outputs       met                 met                 -65.6 ps, 6
Hold at FF                 -8.6 ps, 4          -15.3 ps, 2         -36.9 ps, 22
Slew at SS, pins over      320                 40                  120
Port registers over        2                   0                   4
Routing violations         0                   0                   0
=========================  ==================  ==================  ==================

Of the 120 slew misses at SS, 6 are scan-enable pins (the worst, 720.9 ps on
``u_intake.beat[231]`` and ``[210]``) and most of the rest are the inputs of
the repair's wire buffers on long nets and write-back word data pins, so the
20% margin of the repair on the global routes did not carry over to the routed
extraction on those nets. The hold misses at FF are all write-back word
registers behind the write-back gate's clock, as the hold repair on the global
routes left them. The output miss is the track queue's path to
``trk_data[74]`` described under Global routing.

A further run of single checks (``--only crossings,structure,equiv,gatesim,
rtl,placement,macros,grid,corners,parasitics,size,power,ir,antenna``) passed
crossings (5 reset crossings of ``rst_n``, each into a synchronizer's first
stage, and none unlisted), structure, equivalence, gate-level simulation (24
of 24, every bench run on the synthesized and the final netlist), rtl,
placement, macros, grid, corners, parasitics, power (107.7 mW at TT on the
workload) and IR drop (1.3753% of VDD, 9.63 mV, and 1.2896% of VSS, 9.03 mV,
both at ``u_grid.u_buffer_a_bank1.u_macro``). Size is open, as listed, and
antenna is not applicable on this kit.

Views and own final checks
--------------------------

``make final_checks`` wrote the views from this layout, each corner and mode
in a session of its own, and read them back (manifest of 17 items, checksums
verified). The own final checks then passed the floorplan targets, the
keep-out, pins, macros, layers, scan chains (17,499 flops in 9 chains), 0 of
1,269 sliced registers displaced, SLVT share (5,170 of 120,440 cells, 4.3%),
utilization (62.3%), the clock trees and the clock balance (``axi_clk`` mean
424.3 ps against ``clk`` 443.8 ps, -19.4 ps within 30). One failed:

.. code-block:: text

   FAIL LVT flops and clock cells: 224 SLVT flops, 0 SLVT buffers or gates and 0 SLVT dummy loads in the clock trees, target none

The timing repair on the global routes swaps flops to SLVT, and no step of
the flow after it restores them to LVT; the ECOs of the earlier RTL's layout
did. The failure stopped the target there, so the shift through every chain
and the four-state reset simulation of the final netlist were run by hand
with the target's own commands. Both passed:

.. code-block:: text

   scan_shift_sim: scan_out: 9 chains passed, 0 failed; order: 9 chains passed, 0 failed; chain file problems: 0; in 202 s
   X-RESET PASS

Whole sign-off run
------------------

``signoff run signoff/ktf.toml -j 10 --record`` at ``bf27ec9`` took 25 min
and wrote its figures to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN ktf (not signed off): 24 passed; open: size, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its open checks read as in the runs of single checks above. Not run on this
layout: a release run and an ECO. The clock slew at TT was not traced.

