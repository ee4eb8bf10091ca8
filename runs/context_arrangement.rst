Context pair arrangement
========================

The two context macros stand in the south-west corner as a facing pair, with
a 25 um channel between them. Each has 521 signal pins on one vertical edge.
The read pins fill its lowest 12.3 um, the write pins 19.5 to 31.8 um, and
the address and controls the top. The context read register (437 flops) is
fixed at the foot of the channel beside the read pins, and the update array's
operand and product columns at its mouth. This run finds where the pair's
nets go and compares two other arrangements with the present one.

Every figure comes from the netlist of ``3a93e6c``. The first two pictures
are of the global routes of the run described in Closure at the clock tree
and global routing, on the placed block of ``3a93e6c``. The alternatives were
placed with this branch's flow, which places the block as ``3a93e6c`` does
while its two new settings are unset (the slice places and the database
after ``3_1_place_gp_skip_io`` are identical).

Where the pair's nets go
------------------------

.. image:: context_units.png
   :width: 600

Cells of ``5_1_grt.odb`` coloured by unit: update array red, candidate search
blue, predictor green, reciprocal orange, scheduler brown, track output olive,
control registers grey, loader dark blue, grid cyan, seed intake pink, context
purple, buffers of the flow black. Synthesis names most cells ``_N_``, and
those take the unit that most of their neighbours on nets of up to 24 pins
have. Drawn with:

.. code-block:: text

   openroad -python -no_splash -exit scripts/unit_boxes.py 5_1_grt.odb units.txt
   klayout -zz -r scripts/place_image.py -rd units=units.txt -rd image=runs/context_units.png

.. image:: context_congestion.png
   :width: 600

Usage over capacity of the global routes in ``5_1_grt.odb``, M2 and M3 in the
top row, M4 and M5 in the middle, M6 and M7 at the bottom. Each square sums
4 x 4 GCells (2.28 um). White is up to 50%, light to dark blue up to 70% and
85%, yellow up to 95%, orange up to 100% and red above. The router counts the
tracks that a macro or the grid blocks as used, so M2 to M4 read full over the
SRAMs and the layer totals lie above those of its own report. Drawn with:

.. code-block:: text

   openroad -python -no_splash -exit scripts/congestion_image.py 5_1_grt.odb \
       runs/context_congestion.png M2,M3,M4,M5,M6,M7

The crowded area is not the channel itself but the area north and east of
it, on M4, M5 and M6 from about x = 20 to 100 um and y = 45 to 100 um, and on
M5 and M6 over the second context macro. Inside the channel the router uses
56% to 70% of every layer, at the mouth 72% to 88%
(``scripts/mouth_report.py`` on ``5_1_grt.odb``). M6 is the only horizontal
layer over a macro, and 95 of its GCell tracks lie above capacity in the
stored map, against 78 in the router's report after its first route.

The loads of the read register explain it. ``scripts/mouth_report.py`` follows
the register's outputs through buffers to their loads, leaving out scan
inputs. At global placement of ``3a93e6c``, 1,563 of its 1,620 loads lie east
of the pair below the pair's top edge, where the picture shows the track
output, the predictor and the scheduler, and only 52 in the channel. Each of
those nets must leave the channel through its mouth or cross the second macro,
where only M5 to M7 are free. Of the 512 write pins, 321 are driven from the
channel, 148 from north of the pair and 43 from the east.

Arrangements compared
---------------------

Two arrangements address that flow. Both keep the outline, the bus columns at
the mouth, the read register beside the read pins and R0 or MY orientations:

==========  ===========================================================
Name        Arrangement
==========  ===========================================================
Present     Facing pair on the south edge, first half MY, second R0
Turned      Second half in MY, its pins facing east toward the loads,
            its read register in columns east of it
            (``CONTEXT_SECOND_ORIENTATION=MY``)
Lifted      Facing pair raised 14 um off the south edge, so that the
            channel also opens to the south and rows run under the pair
            (``CONTEXT_LIFT=14``)
==========  ===========================================================

The lifted pair stands at y = 16.128 um, since the macros' lower edge is
snapped down to an M4 track, which leaves 13.97 um of rows under it.

Each arrangement was run from the synthesized netlist of ``3a93e6c`` through
floorplan and global placement with the flow's own commands on four threads,
in a work folder of its own, one run at a time:

.. code-block:: text

   CONTEXT_SECOND_ORIENTATION=MY make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk \
       NUM_CORES=4 WORK_HOME=<work> RTL_DIR=rtl DONT_USE_CELLS="<the Makefile's list>" \
       do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

The present arrangement was not placed again. Its figures come from the
global placement of the ``3a93e6c`` build, which ran on twelve threads, and
its first global placement came out the same on four threads.

Global placement
----------------

The first three rows are the flow's own reports at the end of global
placement (the last routability pass, the final HPWL and the timing after the
scan chains are stitched). Density is the cell area over the row area of a
window, from ``scripts/mouth_report.py`` on ``3_3_place_gp.odb``. The mouth is
the channel's width over the 20 um north of the pair, where the bus columns
stand, and the window east of the pair is 25 um wide.

=====================================  ===============  ===============  ===============
Global placement                       Present          Turned           Lifted
=====================================  ===============  ===============  ===============
Overflowed tiles                       1,710 (1.29%)    802 (0.60%)      1,930 (1.45%)
HPWL                                   617,165 um       590,294 um       611,868 um
WNS / TNS at SS                        -81.5 / -5,468   -118.9 / -6,260  -151.1 / -9,678
Density in the channel                 44.7%            51.6%            57.0%
Density at the mouth                   70.5%            73.7%            77.0%
Density over the pair, 20 um deep      54.6%            59.2%            60.7%
Density east of the pair               53.7%            55.3%            56.0%
Density under the pair                 -                -                32.3%
HPWL of the 1,469 context nets         25,828 um        22,877 um        23,837 um
Wall time                              29 min 47 s      24 min 8 s       23 min 16 s
=====================================  ===============  ===============  ===============

The channel window of the lifted pair reaches down to the core edge, so it
holds the rows under the channel as well. The context nets are the nets on
the macros' signal pins and those driven by the read register, up to 30 pins
(``scripts/mouth_report.py``). With the second half turned, the placer
overflows in fewer than half as many tiles, and the total HPWL falls by 4.4%.
Lifting the pair changes neither much. Its rows under the pair stay a third
full, and the read register's loads stay east of the pair (1,212 of them,
against 331 that the placer moved into the channel).

Each placement was also timed again with placement parasitics (the flow's
``load_design`` of ``3_3_place_gp.odb`` and ``2_floorplan.sdc``, then
``estimate_parasitics -placement``), with the failing endpoints grouped by
start and end register. The worst groups are the same in every arrangement,
the update array's ``gen_param`` and ``gen_cov`` adders (``sum_row_q`` or
``carry_row_q`` to ``sum_q``) and the predictor's ``pred_s`` sums. No context
path is among the worst eight groups, so the spread in WNS is the placer's
spread of those adders rather than the pair's nets.

Global routing
--------------

Each placement was then legalized and routed globally with
``scripts/mouth_route.tcl``, which takes the platform's layer adjustments, the
clock layers and congestion settings of the flow and leaves out the nets of
more than 500 pins (``clk`` and the grid's macro clock), since no clock tree
exists yet. These routes are therefore lighter than the flow's, and their
figures compare the arrangements with each other only:

.. code-block:: text

   MOUTH_ODB=<work>/results/asap7/ktf/base/3_3_place_gp.odb MOUTH_NETS=<list> \
   MOUTH_OUTPUT=<work>/mouth_route.odb make -f $FLOW_HOME/Makefile ... \
       run RUN_SCRIPT=scripts/mouth_route.tcl RUN_LOG_NAME_STEM=mouth_route
   openroad -python -no_splash -exit scripts/mouth_report.py <work>/mouth_route.odb \
       <list> <work>/mouth_route_lengths.txt

=====================================  ===============  ===============  ===============
Global routing                         Present          Turned           Lifted
=====================================  ===============  ===============  ===============
Overflow, tracks                       15               0                0
Overflow by layer                      M2 4, M4 1,      -                -
                                       M5 1, M6 9
Wire                                   995,641 um       886,641 um       927,034 um
Usage of M3 / M5 / M6                  37.0 / 13.3 /    32.7 / 7.2 /     33.1 / 8.4 /
                                       18.4%            17.4%            20.1%
Context nets, routed                   38,094 um        26,222 um        31,596 um
Routed over HPWL                       1.47             1.14             1.31
Mouth, M3 / M4 / M5 / M6               89 / 85 / 87 /   81 / 84 / 77 /   84 / 81 / 81 /
                                       75%              71%              72%
Wall time                              1 min 27 s       39 s             56 s
=====================================  ===============  ===============  ===============

The mouth row is usage over capacity of the GCells in the mouth window, as
the router stores them, blocked tracks counted as used. Of the 1,469 context
nets, 75 have all their pins in one GCell and no global route in any
arrangement. Their routed length counts as 0, and the ratio divides by the
HPWL of all 1,469 on the legalized placement.

.. image:: context_route_present.png
   :width: 400

.. image:: context_route_turned.png
   :width: 400

.. image:: context_route_lifted.png
   :width: 400

Usage over capacity of these routes on M3 and M4 (top) and M5 and M6
(bottom), in the scale of the first map, for the present, turned and lifted
arrangements.

.. image:: context_turned_units.png
   :width: 600

The turned arrangement after legalization, coloured as the first picture.
The second half's read register stands in six columns east of it (purple,
from x = 95.8 um), beside the track output, predictor and scheduler that
read it.

With the second half turned, the context nets route in 31% less wire and the
block in 11% less. At the mouth M3 and M5 fall from 89% and 87% to 81% and
77% of capacity, and M5 over the second macro is no longer crowded. A band
of M6 just north of the pair stays crowded, because the first half's read
register still sends its outputs east from the foot of the channel. Lifting
the pair gives those outputs a way under the pair, and it removes the
overflow too, but it saves less wire (17% on the context nets, 7% on the
block) and fills M6 east of the pair instead (72% against 59%).

Placement repair
----------------

The turned placement then ran the flow's resize and detailed placement
(``do-3_4_place_resized do-3_5_place_dp``), with its setup repair. The
present figures are those of the ``3a93e6c`` build, on twelve threads.

===================================  ================  ================
Repair after detailed placement      Present           Turned
===================================  ================  ================
WNS / TNS at SS (ps)                 -5.9 / -39.1      -30.1 / -120.3
Endpoints left failing the repair    0                 7
Worst endpoint                       -                 ``gen_cov[2]``
                                                       adder, ``sum_q``
Wall time                            22 min 8 s        23 min 56 s
===================================  ================  ================

The stage then stopped as the flow's floorplan checks require, on exactly
two targets:

.. code-block:: text

   FAIL context orientation: half0 MY, half1 MY, target MY and R0
   FAIL context pins: half0 pins right, half1 pins right, facing the channel

Every other target passed, the scan chains among them. The 24 ps lost lie
in the update array's covariance adders, as at global placement, not on a
context path. With one placement of each arrangement, the placer's spread of
those adders cannot be told apart from an effect of the arrangement.

Recommendation
--------------

Turn the second context macro to MY, so that its pins face east toward the
logic that reads it, and keep the first half, the channel, the bus columns
at the mouth and the outline as they are. The change is the setting
``CONTEXT_SECOND_ORIENTATION=MY`` in ``flow/config.mk``. It halves the
placer's overflow, removes the overflow of the routes compared here and
shortens the context nets' routes by a third. Lifting the pair is not worth
the 14 um it takes from the centre band.

The turned placement's repair ended 24 ps worse, in the update array's
adders, so a second placement of both arrangements (another seed) should
confirm that before the change is taken.

Before that the section Floorplan (Macro placement) of the specification,
which makes the pair face each other, and the orientation and pin checks of
``scripts/check_floorplan.tcl``, which encode it, must change with it. The
operand and product columns stay at the mouth, beside the first half's pins
only, and the specification must state whether that still meets the
requirement that they stand at the context macros' data pins.

Not checked
-----------

* No clock tree, detailed route or sign-off has run on any alternative, and
  the global routes here carry no clock tree and no hold buffers.
* Every figure is from the netlist of ``3a93e6c``. The RTL of the current
  main differs in the seed intake and the track output. The track output
  reads the context register, so its share of the register's loads may
  differ.
* The lifted placement did not run the repair after detailed placement.
* One placement of each arrangement was run. The present one's global
  placement ran on twelve threads, the others on four.
