The current RTL through the clock tree and global routing
=========================================================

This run takes the placed block of ``5db9d0b`` (runs/closure_flow.rst) on
through the clock tree and the global route with its repair. The clock tree
ran on 6 threads and global routing on 8, at most one of each at a time.

Port registers measured as sign-off measures them
-------------------------------------------------

The first tree of this run showed 82 port registers more than 37.2 ps late at
SS and the seed intake's gated branch at +58.7 ps. Moving that gate's clock
pin up the tree twice brought the intake registers to a report of -41 to
-57 ps, all early. Sign-off takes each register's latency midway between its
early and late arrival, and the port budgets count from the mean of those
midpoints, while the flow's pass and ``flow/tree_report.tcl`` read the late
arrival alone. At SS that reads every register about 20 ps late. Measured at
the midpoint on the same tree, the port registers of ``clk`` lay between
-56.9 and +25.4 ps, and the 204 beyond 47.15 ps were all intake registers
that the two moves had made early.

Both now take the midpoint latency at SS (``cd8837a``). A register still
later than the band has its clock gate, or else its leaf buffer, lifted onto
the net above its driver, unless that would leave it early by more than the
band.

.. code-block:: text

   Clock: clk port registers, pass 1, mean 410.3 ps, worst 39.6 ps, 0 groups earlier than -37.2 ps, 1 cells to lift ...
   Clock: u_intake.u_beat_gate.u_cell at +39.2 ps for 2 registers, lifted by 28.4 ps from delaynet_13_clk to delaynet_12_clk
   Clock: clk port registers, pass 2, mean 410.1 ps, worst 52.6 ps, 3 groups earlier than -37.2 ps, ...
   Clock: clk port registers, pass 3, mean 410.1 ps, worst 36.4 ps, 0 groups earlier than -37.2 ps, ...

A first try that lifted late leaf buffers by the late arrival moved 29 leaves
onto two level-5 nets of the north edge, whose load then slowed them as much
as the lift gained (worst still 54.8 ps). With the midpoint none of those
leaves is late.

=============================  ==================  ==================
Clock tree                     Late arrival        Midpoint (this run)
=============================  ==================  ==================
Port registers beyond 37.2 ps  82 late (pass 1)    0 after pass 3
Worst port register            69.2 ps reported    36.4 ps
Hold buffers                   9,212               9,223
Scan / SRAM / functional       1,678 / 1,182 /     1,683 / 1,144 /
                               6,352               6,396
=============================  ==================  ==================

The tree took 12 min 53 s at 2.8 GB. Its mean insertion at SS is 410.1 ps
for ``clk`` and 402.3 ps for ``axi_clk`` (13 balance buffers). Setup after its
repair is +0.06 ps in the flow's mode.

Global routing
--------------

The first global route took 10 min and left 117 overflowed tracks, 106 of
them on M6, in a few gcells around x = 60 um, y = 48 um and x = 35 um,
y = 48.5 um. M7 carries 2.6% of its capacity and M5 14.5%.

.. code-block:: text

   Flow mode on the global routes before repair: setup at SS -118.8 ps, TNS -5818.9 ps; hold at FF -41.2 ps; hold at SS -40.0 ps

The slew and load repair inserted 499 buffers on 308 nets in 11 min. The
setup repair took 376 failing endpoints to 1 in 7 min, at -8.8 ps on
``u_update.gen_cov[4].u_pair.sum_q[32]``.

The hold repair did not end. In one call with the setup repair it took the
1,292 failing endpoints to a total of -224.8 ps by its printed iteration 490,
and then added buffers with no gain, stuck at -23.0 ps on
``u_scheduler.writeback_word[127]/SI``, until the run was stopped at
iteration 740. Split into a setup call and a hold call, it ran the same
course with ``-max_iterations 500`` (``f992f30``) to iteration 580, where it
was stopped. A run with ``-max_passes 300`` (``2da018b``) was stopped at
iteration 390, and one with ``-max_passes 2`` (``93964d8``) was still adding
buffers at the stuck endpoint at iteration 900 when it was stopped.
Its buffer column starts again at irregular points (iterations 356, about
400, 556), so neither option counts what the log prints. The repair is now
bounded by the buffers it adds, at 1.5% of the instances (``0778540``), and
the flow takes the RSZ-0060 error that ends it as the repair's end
(``d86d7ab``). That bound was seen to stop the repair on the tree database
with placement parasitics (0.1%, 122 buffers), but it has not run on the
global routes.

=====================================  =========  ===========  ==========
Hold repair on the global routes       Iteration  Worst (ps)   Total (ps)
=====================================  =========  ===========  ==========
Start                                  0          -47.8        -11,217
                                       350        -23.0        -1,290.8
Best                                   490        -23.0        -224.8
Stopped (last run)                     900        -23.0        -224.8
=====================================  =========  ===========  ==========

Slack in this table is the flow's mode with a 15 ps hold margin, so a total of
-224.8 ps leaves a handful of endpoints short by up to 8 ps without it.

The stuck endpoint
------------------

A global route of the same tree database in an analysis session (the
platform's layer adjustment of 0.25, clock nets on M5 to M7, no pin access
step and no repair) shows why no hold buffer helps there. The scan input of
``u_scheduler.writeback_word[127]`` is fed from
``u_update.gen_multiplier[2].operand_a_q[1]`` on the free-running tree, while
its own clock comes through the write-back gate, whose level-2 buffer at
(90.6, 51.0) um drives 14 leaf buffers spread over x = 40 to 55 um and
y = 22 to 46 um, next to the crowded mouth of the context channel. In that
route the net to ``clkbuf_leaf_13`` took 200.5 ps at FF with a 603 ps slew,
so the register's clock arrived at 459.6 ps against 229.3 ps at the
launching flop, and hold missed by 173.2 ps at FF. The flow's own global
route found -23.0 ps on the same endpoint, so the figure depends on the
route that this clock net gets, and the cause to remove is the net's length
across the channel's mouth, not the data path.

The gated branches start far from their registers. On the placed database the
placer leaves each clock gate beside its enable logic, so the tree of a gate
begins up to 194 um from the middle of its registers:

==========================================  =========  ================  =================
Clock gate (placed)                         Registers  Gate to centroid  Registers span x
==========================================  =========  ================  =================
``u_intake.u_beat_gate``                    236        193.5 um          3 to 201 um
``u_scheduler.u_writeback_gate``            436        148.3 um          31 to 198 um
``u_grid.u_lane_gate``                      256        93.0 um           25 to 185 um
``u_grid.u_macro_gate``                     512        92.8 um           22 to 190 um
``u_loader.u_write_gate``                   139        72.5 um           74 to 187 um
``u_track_out.u_entry_1_gate``              204        44.9 um           136 to 214 um
``u_track_out.u_entry_0_gate``              247        40.8 um           127 to 213 um
``u_context.u_word_gate``                   437        24.3 um           38 to 57 um
==========================================  =========  ================  =================

The three gates within 22 um of their registers are left out. Moving each
gate to the middle of its registers before the tree was tried on this
placement (a hook in the tree stage, 6 threads): the tree came out with the
same port-register figures (worst 36.4 ps after three passes) and the same
hold figures at the start of its repair (-216.5 ps, total -45,027 ps), so the
tree builder does not start a gated branch from where the placer left its
gate. The write-back gate, for one, stands at (194.9, 19.4) um after
placement and at (114.5, 44.5) um after the tree. The move was dropped. Splitting a gate whose registers span the
die, or clustering its leaves by region, is the next change to judge at the
tree and the global route.

What failed or went unchecked
-----------------------------

Four global-route runs were stopped in the hold repair, so most of this
session went into the same stage, and none reached the detailed route. The stuck endpoint was analysed on a global route of its own, not on the flow's, and nothing was changed for it yet. ``make grt_timing`` (sign-off's
functional mode on the global routes) has not run on this tree yet.
