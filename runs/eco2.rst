The second ECO, routing only what it changes
============================================

This run takes the routed layout of runs/eco_reroute.rst (the first ECO of
``ab86aa5`` on the layout of ``560a299``, RTL ``5db9d0b``) through the second
ECO of ``b01e63e`` (edits) and ``7f06abe`` (route): ``make eco2`` on 12
threads, alone on the machine, for the edits and the first route; the second
route, fill, final report and GDS by hand with the target's commands after
``flow/eco2_route.tcl`` changed (below). The stage key was recorded by
``scripts/stages.py``.

A route that keeps the other wires
----------------------------------

The first ECO's two attempts to route only its changed nets had counted about
1.7 million violations at 30% of the router's first pass. On the layout of the
first ECO, one net's wire was dropped (``net24708``, the net of its one
violation), the guides of every other net were destroyed, and the router was
run with the flow's settings on 12 threads: pin access 12 min, then a first
pass of 24 min that ended at 187 violations (116 at 30%), 40.9 GB at the peak.
It was stopped in its second pass, since the answer was in: the method works
on this layout. Why it failed on the layout of ``560a299`` was not found. The
router's checker, run alone on a 15 x 15 um window of this layout read straight
from the database, found 6 markers, all on M2 (a same-net spacing and end-of-line
keep-outs at a patch of ``_000132_``, a minimum width at ``_056895_``).

A router pass on this block costs 20 to 24 min and about 40 GB however few
nets it routes, since every pass visits every tile.

The edits
---------

``flow/eco2.tcl`` reads the first ECO's routed layout and its extraction
(``5_5_eco_after.spef``), in sign-off's functional mode: setup -23.6 ps at SS
(TNS -643.5 ps), hold -10.5 ps at FF, +2.3 ps at SS, as sign-off measured.

* Setup: the LVT data cells of every path under 8 ps of slack at SS became
  SLVT, 484 cells in the first round and 3 in the second, taking setup to
  -11.9 ps (TNS -11.9 ps, one endpoint) in this timing; no swapped cell lay
  on a hold path under 0 ps, so none went back. The SLVT share rose to 4.2%
  (5,014 of 120,294 cells). The path left is all SLVT already:
  ``u_update.gen_cov[0].u_pair.sum_row_q[2]`` to
  ``u_update.gen_cov[4].u_pair.sum_q[32]``, whose launch clock arrives
  52 ps after its capture clock (the two leaves hang on different branches
  of the core tree, 461.6 against 409.4 ps).
* Clock: ``clknet_1_1_0_u_intake.beat_clk``, driven by a BUFx8 at
  (64.7, 55.5) um, reached eleven loads from x = 5 to 195 um (244.7 um of
  half-perimeter, 81.2 fF), and its leaf ``clkbuf_leaf_18`` took 127.6 ps at
  FF. The six leaves west of the driver clocked the 59 port registers that
  sign-off found late (520 to 533 ps at SS, against a mean of 433.7 ps and a
  band of 47.15 ps). The three loads east of x = 90 um moved to a BUFx12 of
  their own at (124.2, 46.5) um, fed from the net above; the driver became a
  BUFx12 and the tree builder's balancing load on the net (an INVx8) was
  removed.
* Slew: ``repair_design`` found 117 nets over the limit, but with no
  estimated parasitics (EST-0027) it inserted 3 buffers and resized 2 cells.
* Hold, with ``scan_en`` and ``test_mode`` free: 92 BUFx2 in four rounds at
  the endpoints under 8 ps (56, 21, 8 and 7 endpoints). The changed clock
  nets have no parasitics in this session, which made hold read -46.2 ps at
  FF after the split and -29.9 ps after the buffers; the route's extraction
  below is the measure.
* Legalizing changed 159 nets, 63 of which lost their wires, and the net of
  the first ECO's one routing violation lost its wire too.

The global route's incremental mode dropped the wires of 1,467 nets in all:
besides the changed ones, the nets of the cells that changed flavour, which
it counts as changed too.

The route
---------

``flow/eco2_route.tcl`` destroyed the guides of the 118,953 nets that kept
their wires and left the router the 1,467 without. Its first route, of
``b01e63e``, stopped after 55 min in the router's third pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_predictor.cov_c3\[51\]$_DFF_P_/SI does not have access point

That scan input's net had kept its wires; a pass had ripped it up to mend a
violation nearby. The script of ``7f06abe`` holds the destroyed guides aside,
frees the nets of that register's pins (five, its leaf clock net and a scan
enable among them) before the route, and would free the nets of any further
cell that stops the router the same way and route again, up to three times.
The second route did not stop: pin access 10 min, then violations 3,505,
257, 224, 189, 178, 177, 171, 170, 170, 170, 167, 167, 167 over the 13 passes
that the flow allows, 1 h 17 min in all on 12 threads, 43.7 GB at the peak,
884,315 um of wire (883,364 um before).

It ended with 167 violations: 157 metal spacings (84 on M2, 72 on M1, 1 on
M6) and 10 shorts on M2. Eight involve the new hold buffers' nets and 19 the
balancing buffers at the ``axi_clk`` port, and 83 lie in the south-east
corner (x from 185 to 220 um, y below 30 um), where those buffers stand. The router kept them through its last eight passes. The
nets that keep their wires have no guides in this route, so the router can
move them only within its repair windows; whether that is what holds these
violations was not found.

In the flow's extraction of the routed block, in sign-off's functional mode:

.. code-block:: text

   ECO after the second ECO: setup at SS -12.1 ps (TNS -12.1 ps), hold at FF -15.4 ps, hold at SS 17.5 ps

Setup moved by 0.2 ps from the edits' own timing, where the first ECO's full
reroute had moved it by 24 ps. Hold at FF ended 4.9 ps worse than before the
round; the endpoint was not read in this session.

Sign-off's timing
-----------------

``signoff run signoff/ktf.toml -D variant=eco2 --only slack,clocks,electrical
--out build/signoff/ktf-eco2 -j 10`` on the finished layout (fill, final
report and GDS by ``make``'s commands for the variant):

.. code-block:: text

   OPEN  slack        42 of 45 items passed, 1143 s
     fail setup/func/SS: -0.012117 ns (at least 0), u_update.gen_cov[0].u_pair.sum_row_q[2]$_DFF_P_/QN to u_update.gen_cov[4].u_pair.sum_q[32]$_DFF_P_/D; 1 of 35827 endpoints miss, by 0.01212 ns in all
     fail hold/func/FF: -0.015421 ns (at least 0), u_intake.beat[208]$_DFF_P_/QN to u_scheduler.writeback_word[129]$_DFF_P_/SI; 4 of 35825 endpoints miss, by 0.04013 ns in all
   OPEN  clocks       14 of 16 items passed, 2824 s
     fail port_skew/func/SS/clk: 0.060139 ns (at most 0.04715), u_intake.beat[216]$_DFF_P_/CLK at 0.3732, mean 0.4333; 9 of 849 port registers over
     fail port_skew/func/TT/clk: 0.049744 ns (at most 0.04715), u_intake.beat[216]$_DFF_P_/CLK at 0.2834, mean 0.3332; 1 of 849 port registers over
   OPEN  electrical   7 of 13 items passed, 1138 s
     fail slew/func/SS: 221 pins over; worst _122941_/B 0.5811 ns (at most 0.32), wire23542/A 0.5091 ns (at most 0.32)
     fail slew/func/TT: 74 pins over; worst _122941_/B 0.5774 ns (at most 0.32), _122922_/B 0.4872 ns (at most 0.32)
     fail slew/func/FF: 67 pins over; worst _122941_/B 0.5769 ns (at most 0.32), _122922_/B 0.487 ns (at most 0.32)

The shift mode's lines equal the functional ones and are left out, as are the
pending rows' text. Against the first ECO's layout: setup from -23.6 ps on 91
endpoints to -12.1 ps on one; hold at TT met (was -4.0 ps); at FF, of the 41
``seed_data`` inputs that missed, one still misses by 0.1 ps
(``seed_data[171]``), and new misses are two scan links out of the intake's
registers (``beat[208]`` and ``beat[62]`` to the scheduler's write-back word,
-15.4 and -14.7 ps), whose clock the split made earlier while the edit
session timed that net with its old parasitics, and one update-array result
into the write-back word (``gen_cov[8].result_q[13]`` to
``writeback_word[277]/D``, -10.0 ps); slew 221 pins at SS instead of
227; 9 port registers of ``clk`` outside the 47.15 ps band at SS instead of
59, and 1 at TT, all in the seed intake, the worst now early:
``u_intake.beat[216]``, which the first ECO had given a buffer of its own and
which now hangs on the split's new buffer, at 373.2 against a mean of
433.3 ps. The flow's own extraction put the seed intake's clock pins between
396.9 and 497.3 ps at SS (they were 448.9 to 532.9 ps before the round).

Sign-off's routing check
------------------------

Run later, at ``08d33d7`` (the layout and the stage's inputs unchanged):
``signoff run signoff/ktf.toml -D variant=eco2 --only routing -j 6 --out
/var/cache/ktf-signoff-eco2-routing``, 24 min.

.. code-block:: text

   OPEN  routing      4 of 6 items passed, 1426 s
     fail rules/Short/M2: 10 in .../routing/violations.txt: _007613_ and ktf_eco2_hold_net_2327365 at 52.785 36.945 um, _007614_ and ktf_eco2_hold_net_7027412 at 52.101 37.215 um, _008477_ and ktf_eco2_hold_net_4427386 at 52.173 36.765 um and 7 more
     fail shorts: 10 shorts: _015587_ to ktf_eco2_hold_net_3027372 on M2 at 4.185 51.075 um, ... and 5 more
     note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Of the router's 167 markers, sign-off confirms the 10 shorts and none of the
157 spacings. The router's checker, run afresh by ``drt::check_drc`` on the
47 windows around the markers (1 um around each, merged), finds the same 10
and nothing else. The spacings lie between nets that kept their wires, most
of them clock nets with the tree's non-default rules, and the supply rails;
the router counts them on nets that it has no guides for and cannot mend,
which is why its last passes stood still. The 10 shorts are new hold
buffers' nets (and one rerouted net) against M2 wires of nets that kept
theirs: the buffers were legalized under those wires, and the router could
not move a net without guides.

What failed or went unchecked
-----------------------------

The route's 10 shorts (above); sign-off's
drc, lvs and the other checks were not run on this layout, nor the views or
the own final checks, since it is not the final layout. ``repair_design`` in the edit session worked without parasitics for
the nets it judged (EST-0027) and mended no slew. The incremental
global route dropped the wires of the flavour-swapped cells' nets too, so
those nets were routed again. A probe on the first ECO's layout swapped 100
LVT gates to SLVT before ``global_route -start_incremental`` and 100 after
it: after ``-end_incremental`` 226 nets had no wires, every one of them on a
gate swapped after the start, so the next round swaps first.
