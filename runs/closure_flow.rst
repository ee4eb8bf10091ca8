The current RTL through placement, clock tree and global routing
=================================================================

This run takes the RTL of ``5db9d0b``, with the track link's queue and the
seed intake's gate on ready, through the flow as ``make ci`` builds it, and
then through the clock tree and global routing with the closure flow of
``runs/grt_closure.rst`` (commit ``599121f``). It is the first run of these
two RTL changes, and no detailed route was started. Synthesis, floorplan and
placement ran with ``make check_floorplan check_slice scan_shift_sim
x_reset_sim early`` on 12 threads (``NUM_CORES`` of flow/config.mk), the
clock tree and global routing with ``make cts grt grt_timing NUM_CORES=8``.

Placement
---------

===============================  ==================================================
Step                             Result
===============================  ==================================================
Synthesis                        104,279 cells, 22,555.8 um2 with the macros, 7 min
Placement utilization            58.5% of the core by cells and macros (49% to 62%)
Global placement                 setup at SS -12.3 ps, TNS -29.2 ps, 29 min, 2.1 GB
Repair after detailed placement  setup at SS +1.3 ps, TNS 0, peak 2.7 GB
Own checks                       floorplan targets met, 0 of 1,269 sliced registers
                                 displaced, 9 of 9 chains shifted, X-RESET PASS
Sign-off, early                  lock, placement, sdc, constrained and exceptions
                                 pass
===============================  ==================================================

Slack is the flow's functional mode with scan flops, clock gates, the 5%
derates and the clock uncertainty, with placement parasitics and ideal clocks.
The same steps on ``3a93e6c`` ended at -5.9 ps (runs/context_channel.rst), so
placed setup at SS is within 47 ps.

Clock tree
----------

The tree took 10 min 49 s at 2.7 GB. The core tree's mean insertion at SS is
410.3 ps, and 13 balance buffers bring ``axi_clk`` from 88.7 to 402.3 ps. The
chains were ordered again by leaf, which put 15,595 of 17,380 links within a
leaf against 9,722 before. The repair after the tree ended with setup at
+0.06 ps in the flow's mode and added 9,501 hold buffers:

=========================  ===========  ==================
Hold buffers               This run     ``grt_closure``
=========================  ===========  ==================
Scan links (SI pins)       1,725        1,889
SRAM inputs                1,233        1,174
Functional pins            6,543        6,765
Total                      9,501        9,828
=========================  ===========  ==================

Global routing
--------------

The first global route took 4 min 34 s and left 85 overflowed tracks, 75 of
them on M6, with 1,083,890 um of wire. The flow's own timing session on these
routes, before any repair:

.. code-block:: text

   Flow mode on the global routes before repair: setup at SS -220.8 ps,
   TNS -17797.5 ps; hold at FF -79.4 ps; hold at SS -91.5 ps

The slew and load repair fixed 361 nets with 598 buffers. The setup repair
took 618 failing endpoints to 2, ending at -15.4 ps on
``u_update.gen_cov[4].u_pair.sum_q[32]`` in the flow's mode. The hold repair
then started on 1,154 endpoints. After 400 iterations it had inserted 553
buffers and brought the total from -7,108 to -1,927 ps, but its worst
endpoint, at -90.1 ps at the start, stayed at -55.2 ps from iteration 50. The
run was stopped there, so the stage has no result and ``make grt_timing`` did
not run. Sign-off's functional mode was
not timed on these routes.

What failed or went unchecked
-----------------------------

The hold repair on the global routes held at -55.2 ps on the seed intake's
input register for many iterations. That register's gated clock reaches it
late at FF (317.5 ps at its leaf buffer against 277.6 ps at the register that
the input delays refer to), so the input paths are short against it. This is
the port-register balance that sign-off's clock check measures, and
runs/clock_tree_levels.rst fixes only the early side of it. Nothing was
routed in detail, and sign-off's clock, slew and routing checks were not run.
