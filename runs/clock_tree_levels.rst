Clock tree levels, port registers and clock slew
================================================

These runs take the placed block of ``3a93e6c`` (the current flow's
``3_place.odb``) and build its clock trees again, judged at the clock tree
with placement parasitics and clock wires on M5. No global route was run on
the new tree. Each full run of the stage used four threads pinned to four
processors, in a work folder of its own:

.. code-block:: text

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk NUM_CORES=4 \
       WORK_HOME=<work> RTL_DIR=rtl DONT_USE_CELLS="<the Makefile's list>" do-cts

Every figure below comes from ``flow/tree_report.tcl``, which times one
corner a session, in sign-off's functional mode with propagated clocks:

.. code-block:: text

   TREE_CORNER=slow TREE_ODB=<work>/results/asap7/ktf/base/4_cts.odb \
       make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk NUM_CORES=1 \
       run RUN_SCRIPT=flow/tree_report.tcl RUN_LOG_NAME_STEM=tree_slow

With ``TREE_GUIDES`` set to a ``route.guide`` it times a global-route
database with global-route parasitics instead. The run of the stage from
``54e1bc8`` gave the same report, line for line, as the build's own
``4_cts.odb``, so that run is the reference.

==============  =======  ===========  ===========
Run             Commit   Wall time    Peak memory
==============  =======  ===========  ===========
Reference       54e1bc8  18 min 5 s   2.7 GB
This change     f3df1a0  19 min 20 s  2.8 GB
==============  =======  ===========  ===========

Wall time and peak memory are from ``/usr/bin/time -v``.

Levels of the core tree
-----------------------

The report walks the tree of ``clk`` from the port through buffers, level by
level, and stops at the clock gates. Arrival is the rising edge at the buffer
outputs at SS, and wire is the mean half-perimeter of the nets that a level
drives.

=====  =======  ======  =======  ============  ==========
Level  Buffers  Fanout  Wire um  Arrival (ps)  Stage (ps)
=====  =======  ======  =======  ============  ==========
1      1        2.0     94.5     87.7          87.7
2      2        1.5     23.8     143.0         55.3
3      3        2.7     63.4     180.0         37.0
4      4        1.5     31.7     215.9         35.8
5      6        1.8     63.2     250.7         34.9
6      9        3.9     55.6     288.6         37.9
7      33       3.9     37.6     331.9         43.3
8      128      10.7    26.6     375.4         43.5
9      1,279    12.3    8.4      415.3         39.9
=====  =======  ======  =======  ============  ==========

The flops' mean clock arrival is 387.9 ps, below the 415.3 ps of the leaf
buffers, because the flops behind the clock gates count in it too. The
insertion divides as follows:

* 143 ps, a third of it, passes before the root of the register tree. The
  ``clk`` pin lies at (3.4, 0.0) um in the south-west corner, and the tree's
  root at (127.0, 85.0) um, the centre of the register sinks, 209 um of wire
  away. The tree builder's repair put one ``BUFx12f`` on that wire at
  (68.5, 51.0) um (level 1), and the port's ``BUFx4`` drives the first 116 um.
* Level 2 holds the register tree's own root, ``clkbuf_regs_0_clk``, which
  drives only the H-tree root ``clkbuf_0_clk_regs`` 0.3 um away. The tree
  builder puts it there to split the register sinks from the clock gates,
  and it costs about 35 ps.
* The H-tree has 7 binary levels over 1,279 sink clusters of 12 flops. Levels
  4 and 5, with a fanout of 1.5 and 1.8, are repeaters on its 46 um and
  30 um segments. Every level costs 35 to 44 ps at SS.

Two settings of the tree builder were tried in runs of the tree alone (the
tree builder and the SRAM clocks as the flow then hung them, no repair):

====================================================  ==========  =============  ===============
Run of the tree alone                                 Mean at SS  Leaf clusters  Pins over 60 ps
====================================================  ==========  =============  ===============
As the flow builds it                                 379.4 ps    1,279          35
``CTS_CLUSTER_SIZE 30``, ``CTS_CLUSTER_DIAMETER 25``  374.8 ps    498            203
``-balance_levels`` in the tree builder's call        379.4 ps    1,279          35
====================================================  ==========  =============  ===============

Pins are counted at SS.

Larger clusters saved one level's worth of buffers at the leaves but only
4.6 ps of insertion, since each leaf buffer then drove 30 flops, and the slew
got worse. ``-balance_levels`` changed nothing. Neither was kept. The levels
above the H-tree root, 143 ps, are set by the pin's place: a ``clk`` pin at
the middle of the south edge would leave about 85 um of wire to the root
instead of 209 um. The pins are placed by ``flow/pins.tcl`` before
placement, so this was not tried here.

Port registers
--------------

The report takes as port registers the first register behind each data
input and the last one ahead of each output, through combinational cells,
leaving out the clocks, resets and scan controls. It finds 646 of them on
``clk`` and 172 on ``axi_clk``, and compares each one's clock arrival with
the mean of its clock at that corner.

On the reference tree at SS, 18 of the ``clk`` port registers lie more than
47.15 ps from the mean of 387.9 ps, in three places:

* ``u_intake.beat`` behind ``seed_data``, up to +66.7 ps. The intake's gated
  tree spans 135 by 51 um, and the tree builder gave it a single H-tree
  level for its 25 clusters, so ``clknet_leaf_17_u_intake.beat_clk`` and
  ``clknet_leaf_18_u_intake.beat_clk`` each span more than 60 um. The gate's
  registers range from 327.9 to 454.6 ps.
* ``u_intake.beat[180]``, at -60.0 ps and 92.3 ps of slew, is clocked straight
  from the upper net ``clknet_1_1_0_u_intake.beat_clk``.
* ``u_loader.port_beat`` behind ``cl_tdata``, up to +55.8 ps, at the top
  edge (y = 159 to 167 um), where the core tree's leaves are latest. The
  leaf buffers of the core tree range from 390.4 to 440.8 ps.

The context registers lie close to the mean on this tree: the 437 registers
behind ``u_context.u_word_gate`` are clocked from 404.4 to 410.4 ps at SS,
and from 457.3 to 464.5 ps on the build's global routes against a mean of
430.2 ps. The sign-off figure of 96.4 ps for ``u_context.ctx_word[0]``
belongs to the last routed layout, that of the second detailed route, whose
clock routes still shared M4 with the context channel. On the build's global
routes of the reference tree, 17 port registers lie beyond
47.15 ps at SS, the same ``u_intake.beat`` and ``u_loader.port_beat`` groups,
up to +76.8 ps.

``flow/cts_post.tcl`` now delays each group of early port registers on one
clock net through a buffer of its own. Two runs of the tree alone also fed
late groups from a buffer of their own on the net above their leaf buffer,
once moving it up to three levels higher on later passes and once upsizing
it instead. Both made the spread worse, with 103 and 55 port registers
beyond 47.15 ps against 18. The new buffers loaded the nets above, and the
leaf buffers below them grew later (in the first run the latest from
432.0 ps to 495.6 ps). Only the early side is kept.

Clock slew
----------

On the reference tree, 18 clock pins exceed 60 ps at TT:

* The SRAM clock pins of ``u_grid.u_buffer_a_bank0`` and
  ``u_grid.u_buffer_b_bank0``, at 109.5 ps and 107.5 ps. ``flow/cts_post.tcl``
  hung both on the leaf ``clknet_leaf_280_clk_regs``, 32 and 36 um from its
  driver, and each clk pin loads 25 fF. That leaf's 12 flops saw 80 ps at SS
  too.
* 15 flops on two leaves of the loader's write gate
  (``clknet_4_12__leaf`` and ``clknet_4_13__leaf_u_loader.u_write_gate.gated_clk``),
  at up to 70.0 ps. That gated tree has no leaf buffers, so an H-tree net
  drives the flops over its whole branch.
* The clock pin of that gate, ``u_loader.u_write_gate.u_cell``, at 67.1 ps
  on ``clknet_1_1_0_clk``.

On the build's global routes, 10 pins exceed 60 ps at TT. The worst is the
update array's ``u_update.u_params_chain.gen_stage[3].held_q[54]`` at
121.2 ps on ``clknet_leaf_1273_clk_regs``, a single pin, which the placement
estimate puts below 60 ps, so its route detours.

``flow/cts_post.tcl`` now gives each SRAM clock pin a ``BUFx12`` of its own
at the pin, fed from the input of the nearest register leaf buffer, so that
its arrival stays near the leaf's. It then sharpens every clock pin over
60 ps at SS, a tighter bound than 60 ps at TT: a first pass upsizes the
net's driver by one size, and a second moves the slow pins of a net that is
still slow to a ``BUFx12`` of their own at their centre, fed from the net
above.

Result
------

The run of the stage with both changes of ``flow/cts_post.tcl`` against the
reference, from ``flow/tree_report.tcl`` on each ``4_cts.odb``:

=====================================  ====================  ====================
Figure                                 Reference             This change
=====================================  ====================  ====================
Mean ``clk`` insertion at SS           387.9 ps              386.8 ps
Port registers beyond 47.15 ps, SS     18 (-60.0 to +66.7)   10 (-32.7 to +48.3)
Port registers beyond 47.15 ps, TT     10 (-48.2 to +60.2)   0 (-27.3 to +38.4)
Port registers beyond 47.15 ps, FF     6 (-40.0 to +56.9)    0 (-23.3 to +32.9)
Clock pins over 60 ps at TT            18, worst 109.5 ps    0, worst 54.9 ps
Clock pins over 60 ps at SS            35, worst 120.7 ps    0, worst 58.7 ps
Clock pins over 60 ps at FF            18, worst 104.0 ps    0, worst 54.3 ps
Setup at SS, sign-off's mode           -18.3 ps (-422.1)     -18.4 ps (-1,626.0)
Hold at FF, sign-off's mode            +9.1 ps               +12.0 ps
Flow's repair at its end, setup        -23.7 ps (-418.6)     -27.7 ps (-422.6)
Hold buffers (the flow's own count)    9,828                 9,568
=====================================  ====================  ====================

Ranges are the offsets from the mean, and TNS is in parentheses. The
``axi_clk`` port registers lie 23.0 to 26.4 ps after their mean at SS in
both runs.

The stage added 10 SRAM clock buffers, upsized 5 tree buffers, moved 16 slow
pins to 3 buffers of their own, and gave ``u_intake.beat[180]`` a buffer:

.. code-block:: text

   Clock: slew pass 1, 21 clock pins over 60 ps at SS on 5 nets
   Clock: clknet_1_1_0_u_intake.beat_clk, 1 slow pins, driver clkbuf_1_1_0_u_intake.beat_clk now BUFx12_ASAP7_75t_L
   Clock: slew pass 2, 16 clock pins over 60 ps at SS on 3 nets
   Clock: slew pass 3, 0 clock pins over 60 ps at SS on 0 nets
   Clock: ktf_port_balance_0 at -74.7 ps for 1 registers, fed from clknet_1_1_0_u_intake.beat_clk

Upsizing ``clkbuf_1_1_0_u_intake.beat_clk`` also sped up the branch that
carries the intake's two wide leaves, so the intake's registers now range
from 354.1 to 408.9 ps at SS, against 327.9 to 454.6 ps. The 10 port registers
still beyond 47.15 ps at SS are ``u_loader.port_beat`` flops at the top edge,
from +47.0 to +48.3 ps, on the core tree's leaves 435 to 438. The mean arrival
of each level of the core tree moved by less than 2 ps.

The setup TNS in sign-off's mode grew, from 30 to 166 failing endpoints. The
new ones are 137 paths from ``trk_ready`` into ``u_track_out.out_beat``, at
-17.0 ps and worse. Their capture clock and the cells of the worst path are
the same in both runs, but the flow's hold repair put a hold buffer on
``trk_ready`` behind its input buffer in this run only:

.. code-block:: text

   515.0  915.6 v input external delay
    22.5  940.0 v input539/Y (BUFx3_ASAP7_75t_SL)
    37.9  977.9 v hold19793/Y (BUFx2_ASAP7_75t_L)
   ...
          -17.0   slack (VIOLATED)

Its launch reference lies 4.7 ps earlier (400.6 ps against 405.3 ps at SS),
and why the hold repair at FF needed the buffer in this run was not found.
The clock-gating check on ``seed_valid`` at ``u_intake.u_beat_gate`` lost
4 ps in the flow's repair, since the upsized ``clkbuf_1_0_0_clk`` clocks the
gates earlier.

Commits
-------

``11eb53a`` adds ``flow/tree_report.tcl`` and ``flow/port_registers.tcl``.
``c4e7ad8`` gives the SRAM clock pins their own buffers, and ``f3df1a0`` adds the
slew passes and the early port registers' buffers. The two changes of
``flow/cts_post.tcl`` were run as a full stage together only. A first
version in runs of the tree alone put the SRAM buffers beside the leaf
buffer, and the two SRAM pins 32 and 36 um from it still saw more than 60 ps
at SS, so the buffers now stand at the pin.

Open
----

* No global route has run on this tree. The report on the build's global
  routes shows that routed arrival and slew differ from the estimate by up
  to 40 ps on single pins, so the band's 10 ps margin is not proven.
* The late port registers remain. They need a tree whose upper levels are
  balanced at the top edge and a deeper tree for the intake's gate, which
  the tree builder's settings tried here did not give.
* The ``clk`` pin's place costs about a third of the insertion.
