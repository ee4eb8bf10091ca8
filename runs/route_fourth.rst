The current RTL routed
======================

This run takes the clock tree of runs/route_third.rst (RTL of ``5db9d0b``,
tree flow of ``cd8837a``) through the global route with the hold repair of
``d86d7ab`` (8 threads), the detailed route (12 threads, alone on the
machine) and the flow's final stage, from the stage inputs of ``2b36691``.

Global routing
--------------

Pin access took 8 min and the first global route 8 min, with the same
figures as in runs/route_third.rst: 117 overflowed tracks (106 on M6), and
in the flow's mode before repair setup -118.8 ps at SS and hold -41.2 ps at
FF. The slew and load repair inserted 499 buffers on 308 nets (10 min), and
the setup repair took 376 failing endpoints to one at -8.8 ps (5 min).

The hold repair ended by itself this time. It found 1,292 endpoints short of
its 15 ps margin (worst -51.9 ps, total -11,613 ps), and from its printed
iteration 250 to 1,290 the worst stayed at -23.0 ps on
``u_scheduler.writeback_word[127]/SI``, with the total at -224.8 ps from
about iteration 490. Then the stuck endpoint was mended, and the repair
reached its margin at iteration 1,405:

.. code-block:: text

         1290 |       0 |     779 |            0 |    +0.7% | -23.017 | -224.827 | u_scheduler.writeback_word[127]$_DFF_P_/SI
         1320 |       0 |     858 |            0 |    +0.7% |  -2.575 | -20.608 | u_intake.beat[194]$_DFF_P_/D
        final |       0 |     991 |            0 |    +0.8% |  15.007 |   0.000 | u_csr.track_count_copy[0]$_SDFF_PN0_/SI
   [INFO RSZ-0032] Inserted 991 hold buffers.
   Took 3949 seconds: repair_timing -hold -setup_margin 0 -hold_margin 15 -max_buffer_percent 1.5 -verbose

So the four runs of runs/route_third.rst, stopped at iterations 390 to 900,
were stopped inside a stall of about 1,050 iterations that would have ended.
The bound of 1.5% of the instances did not take effect. The repair took
66 min of the stage's 100.

Timed in sign-off's functional mode on the global routes (``make
grt_timing``):

.. code-block:: text

   Functional mode: setup at SS -1.7 ps, TNS -3.7 ps; hold at FF -0.7 ps, TNS -0.7 ps; hold at SS 23.1 ps
   Functional mode: 3 endpoints fail setup at slow
         2     -1.7 u_update.gen_cov[*].u_pair.sum_row_q[*]$_DFF_P_/QN -> u_update.gen_cov[*].u_pair.sum_q[*]$_DFF_P_/D
         1     -0.7 u_scheduler.phase[*]$_SDFF_PP0_/QN -> u_context.u_half0.u_macro/wd_in[*]
   Functional mode: 1 endpoints fail hold at fast
         1     -0.7 u_update.gen_cov[*].result_q[*]$_DFFE_PP_/QN -> u_scheduler.writeback_word[*]$_DFF_P_/D

The write-back gate's clock net that runs across the context channel's mouth
(runs/route_third.rst) is unchanged; the repair made up for it with hold
buffers on the data side.

Detailed routing
----------------

The detailed route ran alone on 12 threads and took 1 h 24 min in all
(pin access and 1 h 16 min of routing), with a peak of 41.7 GB. Its
violations fell from 38,087 after the first pass to 6,426, 4,789, 247, 12 and
0, on 883,774 um of wire. The flow's final stage (fill, extraction, report,
GDS) took 10 min.

Sign-off of the routed layout
-----------------------------

``signoff run signoff/ktf.toml -D variant=base -j 8 --record`` on this
layout (before any ECO) took 36 min. Its figures are those of
``runs/signoff.csv`` at the commit that records this run.

.. code-block:: text

   SIGNOFF FAIL ktf (not signed off): 22 passed; failed: routing, drc, lvs; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Routing, GDS rules and LVS fail only on their pending rows, which nothing
fails under any more: 0 of 119,624 signal nets open, 0 shorts, 0 routing
violations, no net above M7; the deck found 0 violations on 94 of the 468
windows (52,575 markers in the 17 rules that stock blocks break too are not
judged), no database wire is missing from the GDS, and the traced GDS has no
short and no open of 119,626 nets. Those three rows leave signoff/pending.
IR drop is 1.375% on VDD and 1.289% on VSS, power 106.4 mW at TT on the
workload (50.9 mW of it the SRAMs' estimate).

What stays open:

.. code-block:: text

   fail setup/func/SS: -0.029044 ns (at least 0), u_intake.beat[228]$_DFF_P_/QN to u_track_out.queue_tail[6]$_SDFFE_PN0P_/D; 116 of 35827 endpoints miss, by 1.404 ns in all
   fail hold/func/SS: -0.011472 ns (at least 0), seed_data[233] to u_intake.beat[233]$_DFF_P_/D; 1 of 35825 endpoints miss, by 0.01147 ns in all
   fail hold/func/FF: -0.008646 ns (at least 0), seed_data[233] to u_intake.beat[233]$_DFF_P_/D; 4 of 35825 endpoints miss, by 0.01224 ns in all
   fail port_skew/func/SS/clk: 0.054893 ns (at most 0.04715), u_intake.beat[221]$_DFF_P_/CLK at 0.4895, mean 0.4346; 2 of 849 port registers over
   fail slew/func/TT: 116.44 ps (at most 60), u_update.gen_cov[8].result_q[6]$_DFFE_PP_/CLK; 1 of 17393 pins over
   fail slew/func/SS: 320 pins over; worst _122941_/B 0.6063 ns (at most 0.32), wire23542/A 0.488 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[8]

The shift mode shows the same hold and slew figures, and TT and FF fewer
slew misses (74 and 61 pins).

* 101 of the 116 setup misses start at the seed intake's registers (into the
  track link's queue), whose gated clock arrives late; 13 are row sums of the
  update array and 2 the context write data. On the worst, ``clkbuf_1_1_0_u_intake.beat_clk`` drives ten leaf
  buffers over 80.7 fF with a 143 ps slew, so the leaf buffer after it takes
  139 ps and ``u_intake.beat[228]`` is clocked at 502.8 ps against 407.4 ps at
  the capturing register. The same branch puts two intake registers 54.9 ps
  after the mean arrival of the port registers. At the tree, with placement
  parasitics, all of them lay within 36.4 ps (runs/route_third.rst): the
  branch's wires came out longer on the detailed route. The seed intake's
  gate drives 236 registers spread over x = 3 to 201 um.
* The port-buffer miss is a flow fault: scan stitching joins each
  ``scan_in`` port straight to its chain's first scan input, and the flow's
  port buffering runs before that and leaves those nets alone. On this layout
  the hold repair put buffers on eight of the nine ports; ``scan_in[8]``
  (the AXI chain) kept none. The stitch step should give each ``scan_in`` a
  buffer of its own.
* The 320 slew misses at SS were not traced in this run. With its own
  extraction of this layout, the ECO's slew repair found 172 nets over the
  limit (below).

The ECO
-------

``flow/eco.tcl`` (``560a299``) ran on this layout on 6 threads in 16 min. Its
extraction gave the same figures as sign-off before repair (setup -29.0 ps,
TNS -1,404.3 ps; hold -8.7 ps at FF). It inserted 53 buffers on 172 nets over
the slew limit, took the 116 setup misses to +0.9 ps (15 cells resized, 11
pin swaps), and added 616 hold buffers in the functional mode and 102 with
``scan_en`` and ``test_mode`` free, which met its 15 ps hold margin at FF, so
the endpoint mend had nothing left to do. Setup in the functional mode after
the hold buffers was not reported. Legalizing the new cells changed 1,484
nets; 129 cells only swapped flavour in place and kept their wires
(``560a299``).

Its detailed route (``flow/eco_route.tcl``, 6 threads) had 1,993 nets
without wires to route, and its first pass reported 1,700,761 violations and
43.5 GB at 40% after 14 min, with the machine's memory spent. It was stopped
there. The same route on the layout of ``3a93e6c`` (15,964 nets after a repair
that changed 15,557) reached 42 GB in its first pass and was stopped after
28 min. A first pass with that many violations means the router treats far
more than the changed nets as open, so the split of the ECO into a repair
session and a routing session, which keeps only the database between them,
is the first suspect; it has not been traced.

What failed or went unchecked
-----------------------------

The ECO did not produce a layout, so sign-off judged the layout before it.
The seed intake's clock branch, the row-sum paths, the 320 slew misses and
the missing port buffer on ``scan_in[8]`` are open. The hold repair's stall
was not removed at its cause: the repair passed it after about 1,050
iterations.

Views and own checks
--------------------

With no ECO layout, the hand-off views and the project's final checks were
made from this layout: a folder held links to ``6_final.odb``, ``.v``,
``.gds``, ``.def``, ``.spef`` and ``.sdc`` of the ``base`` variant and a copy
of ``4_scan_chains.txt`` as ``scan_chains.txt``; ``make view_files
view_check FINAL=`` that folder, then the five commands of ``make
final_checks`` on it. Every view was written and read back with no error or
unexplained warning. The floorplan check, the slice check (0 of 1,269
displaced), the shift simulation (every flop of the nine chains in its place
on every shift) and the four-state reset simulation passed.
``scripts/check_final.tcl`` failed on two targets:

.. code-block:: text

   FAIL LVT flops and clock cells: 133 SLVT flops, 0 SLVT buffers or gates and 0 SLVT dummy loads in the clock trees, target none
   FAIL clock balance: axi_clk mean 396.4 ps, clk mean 434.6 ps, difference -38.2 ps, within 30

The SLVT flops come from the global route's repair, whose session did not
carry the bar on SLVT flops set at the tree; the hook sets it from
``ae7b75c``. The ``clk`` tree's mean rose from 410.1 ps at the tree to
434.6 ps routed, while ``axi_clk`` went from 402.3 to 396.4 ps.

Release run
-----------

``signoff run signoff/ktf.toml -D variant=base -j 8 --release`` after the
pending rows were updated (46 min):

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL ktf (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars the three open items fail; routing, drc and lvs pass,
and the figures equal those recorded.
