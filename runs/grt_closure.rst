Closure at the clock tree and global routing
============================================

These runs take the placed block of the second detailed route (the inputs of
``3a93e6c``) and build its clock trees and global routes again with four
changes to the flow, each judged at the earliest stage that shows it. No
detailed route was started. Every run used four threads pinned to four
processors, in a work folder of its own, with the flow's own scripts:

.. code-block:: text

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk NUM_CORES=4 \
       WORK_HOME=<work> RTL_DIR=rtl DONT_USE_CELLS="<the Makefile's list>" do-cts
   make ... do-5_1_grt
   make ... run RUN_SCRIPT=flow/grt_timing.tcl RUN_LOG_NAME_STEM=5_1_grt_timing

In the project's own build ``make grt_timing`` runs the last step. Placement
was not run again. The change to the constraints does not alter synthesis or
placement, since before the tree the reset's minimum is 0 ps in both versions,
and the settings that changed belong to the later stages. Since ``0bf8c47``
the flow's files have changed only in comments and in the messages that the
timing session filters.

==========================  =======  ===========  ===========
Run                         Commit   Wall time    Peak memory
==========================  =======  ===========  ===========
Clock tree                  1354253  15 min 37 s  2.7 GB
Global routing and repair   0bf8c47  74 min 58 s  4.0 GB
Functional-mode timing      3c382d3  2 min 13 s   2.5 GB
==========================  =======  ===========  ===========

Peak memory is the maximum resident size from ``/usr/bin/time -v``. Of the
global routing stage, pin access took 941 s, the first route 554 s, the slew
and load repair 387 s and the setup and hold repair 2,252 s.

The comparisons on the tree of the second detailed route come from sessions
that read that build's global-route database, set the clock layers, route it
again with the flow's ``GLOBAL_ROUTE_ARGS`` and time it with global-route
parasitics as ``flow/grt_timing.tcl`` does, on four threads and at most 3.2 GB
each.

Clock routes
------------

On the routed block of the second detailed route the worst path launched
142 ps late through ``clknet_3_0_0_clk_regs``. That detour is already in the
build's global routes, and it depends on the router's starting state. Routing
the same tree again with the same settings, on four threads and from the
build's pin access, gave the net 74.1 um for a 48.0 um half-perimeter, and the
functional-mode timing of the two global routes differs by 75 ps of setup and
55 ps of hold (see Timing). A second such route gave exactly the same result
(1,067,974 um, 9 tracks of overflow), so the difference lies in the build's
twelve threads or its own pin access, not in chance within a run. The clock
nets shared M4, 37% used, with the crowded mouth of the context channel, where
a detour depends on which net the router rips up first.

The flow now routes the clock nets on M5 to M7, which were 15%, 20% and 3%
used. On the tree of the second detailed route this alone lowered the mean
insertion delay on the global routes from 459.6 ps to 417.7 ps, against the
tree's own estimate of 387.9 ps, and the functional setup slack on the global
routes from -163.9 ps to -103.8 ps. The tree builder gives its 48 upper nets
non-default rules of its own. A rule of double width and spacing on more
clock nets was also tried, once on all of them and once on the 232 that drive
no register. Both times the router dropped the rule net by net (GRT-0273),
each time after ten more congestion iterations, and the runs were stopped
after 10 and 14 minutes.

After global routing in this run:

.. code-block:: text

   Clock routes after global routing: 1772 nets, 45166 um routed against 22263 um of half-perimeter, 2.03 times
   Clock routes after global routing: clknet_leaf_584_clk_regs 20.5 um against 5.4 um, 3.77 times
   Clock insertion estimated as by the tree builder: clk mean 387.9 ps
   Clock insertion on the global routes: clk mean 430.2 ps
   Clock insertion on the global routes: axi_clk mean 413.0 ps

The worst ratios belong to leaf nets, which join a dozen flops on average
within about 5 um, where the half-perimeter understates any tree that joins
them. The two nets that detoured in the build's routes compare as follows:

=============================  =================  =================
Net                            Rerun, M4 to M7    This run, M5 to M7
=============================  =================  =================
``clknet_3_0_0_clk_regs``      74.1 um, 1.54 x    99.8 um, 2.09 x
``delaynet_2_clk``             205.2 um, 4.46 x   77.5 um, 1.69 x
=============================  =================  =================

``clknet_3_0_0_clk_regs`` now keeps within y = 51 to 72 um, where the build
sent it to y = 93 um, and ``delaynet_2_clk``, which links a delay buffer above
the second context macro
with one inside the context channel, no longer goes round the channel's mouth
through (31, 72) and (65, 87) um. On the global routes the latest clk register
is clocked at 507.0 ps and the clk skew is 169.2 ps, against 467.1 ps and
181.9 ps in the tree's estimate, where the latest pin is an SRAM clock.

Hold buffers and the scan chains
--------------------------------

Of the 14,000 hold buffers after the clock tree of the second detailed route,
more than half delayed scan links. Only 132 of the 4,581 buffered scan links
joined two flops on the same clock leaf. The chains were stitched after
placement, before the tree existed, and 44% of their links crossed from one
leaf to another, so each saw the skew between two leaves.
``flow/scan_leaves.tcl`` now orders every chain again after the tree and
before the hold repair: the chain visits its leaves in a nearest-neighbour
tour from its first flop, and the flops of each leaf one after another. Each
chain keeps its flops, its length and its ports.

.. code-block:: text

   Scan: 17377 links, 9707 within a leaf, 26818 um, before ordering by leaf
   Scan: 3 buffers on the old links, 1 of them left without a load and removed
   Scan: 17377 links, 15572 within a leaf, 30531 um, after ordering by leaf

The new order is written to ``4_scan_chains.txt`` beside the tree's
database, and ``make final_checks`` now checks the final netlist against that
file. On this run's tree ``scripts/check_floorplan.tcl`` fails its chain-file
check against the order of placement (all 9 chains differ) and passes
against the new file. ``scripts/scan_shift_sim.py`` shifts all 9 chains,
though it does so with the order of placement as well, since it checks each
chain's length and not its order.

=========================  ===========  ===========  ============
Hold buffers               Tree before  Tree now     Global route
=========================  ===========  ===========  ============
Scan links (SI pins)       7,903        1,889        2,129
SRAM inputs                982          1,174        1,197
Functional pins            5,115        6,765        7,604
Total                      14,000       9,828        10,930
=========================  ===========  ===========  ============

A buffer counts in the first class that it reaches through other hold
buffers. The scan class fell by 76%. The functional class grew by 1,650 at
the tree only because of that order: on the tree before, 3,209 of the buffers
counted as scan also delayed functional pins. Buffers that reach any
functional pin fell from 8,553 to 7,671.

Reset constraint
----------------

In the flow's mode the reset pins took their minimum input delay against the
mean-arrival register as reference pin. A reference pin belongs to the whole
input delay, so the maximum arrival moved with it, to 413.4 ps at SS on the
tree of the second detailed route, while sign-off times the reset from 0 ps
at the pin. The flow now gives the minimum as a number, 0.95 times the mean
clock arrival at FF:

==========================  ========  =========  =========
Arrival at ``rst_n`` (ps)   Sign-off  Flow then  Flow now
==========================  ========  =========  =========
Maximum, SS                 0.0       413.4      0.0
Minimum, FF                 -         223.1      226.4
Minimum, SS                 -         361.6      226.4
==========================  ========  =========  =========

The minimum at SS now lies 135 ps early, so the flow's hold check of the reset
paths is pessimistic there. On this run's tree 14 hold buffers lie within
eight cells of the two reset pins, against 21 before. A falling-edge input
delay with the reference pin, offset by half a period, was tried as well, and
was 23 ps optimistic at SS because the fall latency is longer.

Timing
------

The flow now repairs slew, load, setup and hold again on the global routes
(``SKIP_INCREMENTAL_REPAIR = 0``). In the flow's own mode, where the scan
controls are free, the first route read -66.6 ps of setup and -27.5 ps of
hold at FF. The repair fixed 232 slew violations with 361 buffers, brought the
setup failures from 708 endpoints to 41 with 781 resized cells and 108
buffers, and inserted 795 hold buffers for 819 endpoints. It ended at
-82.1 ps of setup, all on the clock-gating check described below, and -0.1 ps
of hold at FF. Both incremental reroutes ended within 80 s.

In sign-off's functional mode (``flow/grt_timing.tcl``, scan controls held),
against the build's own global routes and the rerun of the build's tree with
its settings (see Clock routes):

============================  ===============  ===============  ==============
Check                         Build, global    Rerun, global    This run,
                              routes           routes           global routes
============================  ===============  ===============  ==============
Setup at SS                   -239.0 ps        -163.9 ps        -69.8 ps
Setup TNS at SS               -45,005 ps       -43,401 ps       -458 ps
Endpoints failing setup       865              1,342            62
Hold at FF                    -92.3 ps         -37.7 ps         -0.1 ps
Endpoints failing hold at FF  1,191            435              1
Hold at SS                    -81.6 ps         -30.0 ps         +15.7 ps
============================  ===============  ===============  ==============

The build's global routes predicted its routed block closely (-234.0 ps of
setup, -97.2 ps of hold at FF after extraction), which gives the 15 ps hold
margin its reason in ``flow/config.mk``. After the clock tree, with placement
parasitics, the same mode read -18.3 ps of setup (TNS -417 ps) and +8.7 ps of
hold at FF, against -17.9 ps (TNS -1,495 ps) and +7.5 ps for the tree of the
second detailed route.

The worst remaining path is a clock-gating check. ``seed_valid`` arrives 425 ps
after the mean register clock, as its budget says, and 97 ps of port wire
later, at the enable of ``u_intake.u_beat_gate``, whose own clock arrives at
215 ps, 243 ps before that of the register the budget refers to:

.. code-block:: text

   425.0  883.3 v input external delay
    96.7  980.0 v seed_valid (in)
    26.4 1143.4 v u_intake.u_beat_gate.u_cell/ENA (ICGx1_ASAP7_75t_L)
    9.5 1158.5 ^ u_intake.u_beat_gate.u_cell/CLK (ICGx1_ASAP7_75t_L)
          -69.8   slack (VIOLATED)

No repair can close it. The update array's adders follow at -29.5 ps
(``gen_param``, 6 endpoints) and -26.4 ps (``gen_cov``, 9 endpoints).

Layer use
---------

The first route of this run against that of the build:

=====  =========  ========  =========  ========
Layer  Build      Overflow  This run   Overflow
=====  =========  ========  =========  ========
M2     45.86%     1         45.76%     0
M3     38.84%     2         38.69%     0
M4     36.84%     3         36.68%     0
M5     15.00%     0         14.45%     0
M6     19.66%     2         20.16%     78
M7     2.96%      0         3.42%      0
Total  27.84%     8         27.80%     78
=====  =========  ========  =========  ========

The overflow moved to M6, the only horizontal layer the clocks may use. The
congestion report of the first route lists two tiles, over the second context
macro and at the channel's mouth. After the repairs and both incremental
reroutes it lists 2 tiles with one track of overflow each, at (74.7, 53.0) and
(59.9, 48.5) um. The incremental routes print no layer table. The first route
has 1,071,063 um of wire.

Open
----

* No detailed route has run on these changes, so the step from global to
  detailed routing is known only from the second detailed route.
* The clock-gating check on ``seed_valid`` needs a change of budget or logic.
* The stage keys of ``scripts/stages.py`` do not list ``flow/scan_leaves.tcl``
  and ``flow/closure_reports.tcl`` for the clock tree, nor
  ``flow/global_route_post.tcl`` and ``flow/closure_reports.tcl`` for global
  routing. A change to these alone does not rebuild their stage.
* The placed block carries 77 buffers from placement whose output drives
  nothing (RSZ-0104), as the tree of the second detailed route did.
