Context channel, power grid and outline
=======================================

This run is ``make signoff`` on a fresh clone, with its build folder empty at
the start. It began at ``eb2067a`` and was restarted at the floorplan as the
grid, the outline and the reset constraints changed, so the layout comes from
the inputs of ``9ef48bf`` (``0380e3d`` for the ECO stage). Each stage was keyed
by the content of its inputs (``scripts/stages.py``).

Changes
-------

- The raw reset pins no longer reach the registers' next states
  (``eb2067a``). The handshake outputs still fall with their pin.
- The context read register (437 flops) is fixed at the mouth of the context
  channel, just north of the pair, instead of wherever the placer put it (east
  of the pair, mean x = 137.8 um, in the first routed layout).
- The M5 and M7 straps are at half their former pitch (5.4 and 10.8 um). On
  the first routed layout's placement, under a uniform load, the flow's own
  drop analysis read a worst drop of 81 mV against 190 mV.
- The outline follows the synthesis: 249.48 x 166.32 um of core.
- In the layout flow only, the reset pins take the shift mode's minimum input
  delay (``58980d9``).

Placement and clock tree
------------------------

Setup at SS with placement parasitics, before and after the changes:

===================================  ================  ================
Step                                 ``b25a37e``       this run
===================================  ================  ================
Cells after synthesis                103,843           102,901
Global placement, overflowed tiles   3.08%             2.83%
Global placement, WNS / TNS (ps)     -135.2 / -28,199  -66.3 / -11,300
After detailed placement and repair  -13.5 / -61       -39.7 / -3,636
===================================  ================  ================

The repair after detailed placement ends on the update array's multiplier
products (``u_update.gen_multiplier[6].u_multiplier.product_q[35]``).

The trees came out at a mean insertion of 389.3 ps for ``clk`` and 403.1 ps
for ``axi_clk`` after 11 balance buffers, and 299 SLVT tree cells and flops
were swapped to LVT before the repair. The hold repair inserted 14,898 buffers
and met a margin of 15 ps at both corners.

Timed afterwards in sign-off's functional mode (``scan_en`` and ``test_mode``
at 0, propagated clocks, placement parasitics):

============  ================================================
Check         Result
============  ================================================
Setup at SS   -82.8 ps, TNS -17,035 ps, 527 endpoints
Hold at FF    +7.6 ps
Hold at SS    +18.8 ps
============  ================================================

The worst setup paths run from ``trk_ready`` into the track output's beat
register (-82.8 ps), then through the update array's multipliers (-77.1 ps).

The flow's own setup repair after the tree saw ``rst_n`` miss its
``set_max_delay`` bound into ``trk_valid`` by 219 ps. That is an artefact of
the layout-flow constraint of ``58980d9``: a port's reference pin holds for its
maximum delay too, so the clock tree's insertion was added to the reset's
arrival. Sign-off's functional mode drops the resets' hold checks instead and
does not see it. The repair spent part of its effort on those paths.

Global routing
--------------

Global routing ended with 7,750 overflowed tracks, against 2,154 for
``b25a37e``:

=====  ========  =========
Layer  Usage     Overflow
=====  ========  =========
M2     49.3%     247
M3     41.8%     1,627
M4     44.0%     1,377
M5     20.5%     1,346
M6     29.6%     2,724
M7     6.3%      429
=====  ========  =========

Every overflowed track lies in x = 20 to 80 um and y = 0 to 60 um, that is in
the context channel and over the east half of the first context macro and the
west half of the second. The channel now carries the read nets up to the
register at its mouth as well as the write data, the update array's bus
registers and their nets, while the halved M5 and M7 pitches take more of its
vertical tracks and their via stacks more of M3 and M4.

To tell the grid's share from the placement's, the clock-tree database was
routed globally again twice, once with the former grid and once with the new
one, each rebuilt on the placed block (clock nets routed as signals, so the
figures are close to but not those of the flow):

=====  ===============  ==============
Layer  Former grid      Half-pitch M5
                        and M7
=====  ===============  ==============
M2     143              257
M3     1,328            1,746
M4     1,235            1,483
M5     913              1,104
M6     2,319            2,653
M7     330              507
Total  6,268            7,750
=====  ===============  ==============

The denser grid costs about 1,500 tracks, mostly on M3 and M4, where its via
stacks stand, but the placement costs far more: with the read register left
to the placer, the same flow reached 2,154 at ``b25a37e``. The data crossed the
channel's mouth six times, from the read pins up to the register, down to the
operands beside the read pins, up to the multipliers, down to the products,
up to the rounding, and down again as write data.

Detailed routing of this layout was stopped early in its first pass, at 9,888
violations with 30% of the block done, since its inputs were already replaced.

Next layouts
------------

``51d45f1`` places the read register in the channel, each bit level with its
pin in six columns beside its own macro, and the update array's operand and
product columns at the mouth, under the multipliers. Only the register's
outputs and the write data then cross the mouth. ``871b1be`` leaves the read
register to the placer, as in ``b25a37e``, with the same grid and RTL, for
comparison. Both were built with ``make signoff`` from fresh clones, side by
side, and ``871b1be`` was stopped after global placement:

===================================  ================  ================
Global placement                     ``871b1be``       ``51d45f1``
===================================  ================  ================
Cells after synthesis                103,324           103,324
Overflowed tiles                     3.38%             1.58%
WNS / TNS at SS (ps)                 -80.5 / -15,289   -109.2 / -7,952
===================================  ================  ================

With the read register beside its pins, the placer's routing estimate
overflows in about half as many tiles as with the register at the mouth
(2.83%) or left to the placer (3.38%).

The build of ``51d45f1`` then stopped in the repair after detailed placement
(DPL-0033): tap cells had shifted some of the update array's registers at the
mouth, so that neighbouring columns stood one SDFHx1 apart, and the repair
enlarged them into each other. From ``3a93e6c`` every sliced register reserves
the width of SDFHx4 in its row, and the context read register takes six bits a
row. That build resumed at placement, its synthesis and floorplan being
current by their keys.

===================================  ================
Global placement of ``3a93e6c``      Result
===================================  ================
Overflowed tiles                     1.29%
WNS / TNS at SS (ps)                 -81.5 / -5,468
Utilization                          58.3% of the core
===================================  ================

The repair after detailed placement ended at -5.9 ps (TNS -39.1 ps) at SS,
the best of any placement of this block so far. All nine scan chains passed
the checks after placement, and none of the 1,269 sliced registers is
displaced (``scripts/check_slice.tcl`` on ``3_place.odb``).

.. image:: context_place.png
   :width: 600

Placed block of ``3a93e6c``, drawn from ``3_place.odb`` with
``scripts/place_image.py``. The context read register fills the foot of the
channel between the two context macros (bottom left), and the channel's
middle, where the write pins are, is left to the write data.

The clock trees of ``3a93e6c`` came out at a mean insertion of 387.8 ps for
``clk`` and 400.4 ps for ``axi_clk`` after 13 balance buffers, 298 SLVT tree
cells and flops were swapped to LVT, and the hold repair inserted 14,000
buffers and met its 15 ps margin. Timed in sign-off's functional mode with
placement parasitics:

============  ================================================
Check         Result
============  ================================================
Setup at SS   -30.7 ps, TNS -3,534 ps, 213 endpoints
Hold at FF    +7.5 ps
Hold at SS    +21.2 ps
============  ================================================

Every one of the worst setup paths runs from ``trk_ready`` into the track
output's beat register. Global routing of this layout had begun when the
session's work stopped, so its overflow is not known.
