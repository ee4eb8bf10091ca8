Placement with scan, slices and the enable tree
===============================================

The first placement with the whole test and floorplan set-up in the flow:
scan flops swapped in the floorplan stage, the 832 lane and update-array
registers fixed in their columns before global placement, the ``scan_en``
buffer tree built ahead of timing-driven placement, and the chains stitched
after it (flow of commit ``4bb8c95``, RTL unchanged since ``1357e54``).
The post-placement repair of commit ``1746159`` was then run on the placed
database with the same commands as ``flow/detail_place.tcl``, and that
database went on to the clock-tree stage.

Synthesis and test
------------------

==========================  ===========================================
Figure                      Value
==========================  ===========================================
Synthesized cells           103,275 (22,487 um2 with macros)
Scan flops                  17,529, the 4 synchronizer flops kept plain
Core chains                 8 of 2,169 or 2,170 flops on ``clk``
Control chain               173 flops on ``axi_clk``
``scan_en`` tree            794 buffers in 3 levels
Sliced registers displaced  0 of 832
==========================  ===========================================

Timing at SS
------------

Setup at the slow corner with placement parasitics, ideal clocks, the
derates and uncertainty of ``flow/ktf_func.sdc``. The flow's own figure at
global placement leaves ``scan_en`` and ``test_mode`` free; the others are
in functional mode, with both held at 0.

================================  ========  ========  =========
Point                             WNS (ps)  TNS (ps)  Endpoints
================================  ========  ========  =========
Global placement (flow's report)  -46.1     -2,423    -
Detailed placement                -55.2     -4,078    189
After the post-placement repair   -41.9     -227      -
================================  ========  ========  =========

The repair resized 210 cells (156 of them to SLVT), inserted 106 buffers and
swapped pins on 114 cells, in 202 s. SLVT cells are 4,707 of 104,857 (4.5%)
after it. The worst slack is within 5% of the period (47 ps).

The failing groups after detailed placement and before the repair:

=======================================================================  =========  ==========
Path group                                                               Endpoints  Worst (ps)
=======================================================================  =========  ==========
``u_update`` covariance pair, carry row to sum                           26         -55.2
``u_update`` multiplier, carry row to product                            11         -50.0
``u_update`` multiplier, sum row to product                              7          -46.0
``u_predictor.s01_rows_c3`` to ``pred_s00``, ``pred_s01``, ``pred_s11``  54         -45.2
``u_predictor.params_c3`` to ``pred_bin_y``                              2          -40.0
``u_predictor.cov_c3`` to ``late_bank``                                  16         -36.2
Other groups, each above -32 ps                                          73         -31.2
=======================================================================  =========  ==========

The floorplan checks after detailed placement all pass: 60.1% of the core
by cells and macros, the keep-out empty, pins on their edges, both macro
pairs facing their channels, nine chains from ``scan_in`` to ``scan_out`` on
the south edge, each in one clock domain.
