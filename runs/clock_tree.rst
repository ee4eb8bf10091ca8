Clock trees and the first global route
======================================

The placement of ``place_scan.rst`` went through the clock-tree stage with the
hooks of commit ``1746159`` (``flow/cts_pre.tcl``, ``flow/cts_post.tcl``) and
then to global routing.

Clock trees
-----------

The ten SRAM clock pins were taken off ``clk`` before the tree builder and
each hung on the nearest leaf of the register tree after it, 4 to 35 um
from the leaf's driver.

===========================================  ===============================================
Figure at SS, placement parasitics           Value
===========================================  ===============================================
Mean insertion of the ``clk`` registers      404.7 ps
Mean insertion of the ``axi_clk`` registers  141.7 ps, then 407.2 ps with 11 balance buffers
Delay of one balance buffer (BUFx4)          24.1 ps
===========================================  ===============================================

The repair after the tree (SDC read again, so that port budgets follow the
trees) took setup from 320 failing endpoints to 8, resized 499 cells (356 of
them to SLVT), and inserted 15,442 hold buffers for 8,299 hold endpoints,
most of them scan inputs, whose shift paths have no logic.

Timed again on the written database in OpenSTA, functional mode, placement
parasitics, clock wires on M5:

===========  ========  ========  =========
Check        WNS (ps)  TNS (ps)  Endpoints
===========  ========  ========  =========
Setup at SS  -163.2    -222.0    10
Hold at FF   -15.8     -151.5    28
Hold at SS   +1.5      0         0
===========  ========  ========  =========

Apart from one, the setup misses are in the update array's multipliers and
covariance pairs (-26.7 ps and better). The one is ``trk_ready`` into the
enable of the track output's clock gate, ``u_track_out.u_out_gate``.

The track output's clock gate
-----------------------------

The tree builder clocks the gate about 200 ps before the registers, while
``trk_ready`` arrives 515 ps after the registers' mean edge. Three ways were
measured on this placement:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result after the clock tree
   * - As built, ``trk_ready`` in the gate's enable
     - -269.0 ps before repair, -162.7 ps after, on 1 endpoint
   * - RTL variant (not kept): gate opened for any waiting beat, and the beat
       select sees ``trk_ready``
     - -99.7 ps after repair on 506 endpoints, ``trk_ready`` into the 256
       beat registers
   * - Flow variant (not kept): gate clocked from a register-tree leaf
     - -98.2 ps at the enable before repair, but the ``trk_data`` outputs at
       -109.1 ps on 159 endpoints and hold at FF at -145.4 ps

The RTL variant was a separate full run through the clock tree (its detailed
placement reached -43.5 ps after repair). Neither variant was kept. The path
needs ``trk_ready`` registered before it steers the beat, with a second beat
register behind it so that no beat is lost, which is left open.

Global routing
--------------

With 30 congestion iterations the overflowed tiles stood at 2,473, 1,513,
1,349 and 1,455 after the 5th, 10th, 15th and 20th, all in and around the
context channel (the context words and the update array's columns), and the
run was stopped. With 10 iterations and the overflow left to detailed
routing, global routing ended with:

=====  =====  ========
Layer  Usage  Overflow
=====  =====  ========
M2     52.2%  22
M3     44.5%  293
M4     47.3%  367
M5     20.1%  253
M6     24.7%  1,045
M7     5.5%   146
Total  33.5%  2,126
=====  =====  ========

That is 1,280,003 um of wire on 123,523 nets. The router's repair then took
20 minutes to fix slew on 492 nets and its incremental reroute more than 20
minutes, so that run was stopped too, and the flow now repairs after the
clock tree only (``SKIP_INCREMENTAL_REPAIR``).

Three more runs of the stage, each about 26 minutes, stopped after the same
route:

====================================  =============================================
Run                                   Stop
====================================  =============================================
Repair skipped                        GRT-0116 in the reroute around power recovery
Reroute allowed to end with overflow  EST-0005 after the antenna repair
No-op reroute skipped                 EST-0005 after the antenna repair
====================================  =============================================

ASAP7's technology LEF has no antenna rules, so the antenna repair is now
left out of the flow. With that (commit ``9732150``) the stage completed in
about 26 minutes and wrote its database. Detailed routing started from it
and was stopped unfinished, so no routed layout exists yet.
