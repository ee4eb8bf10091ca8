Scapolite-KTF integration notes
===============================

These notes tell you how to place, clock, reset, time, power and test ``ktf``
in the tracking processor. The design, its floorplan and its clocks are
described in Scapolite-KTF specification. The ports and registers are listed
in Scapolite-KTF interface.

Placing the block
-----------------

The processor holds 36 instances of ``ktf``, one for each sector. Each
instance is a flat hard macro with its ports grouped by edge, as given in
Scapolite-KTF specification, section Edges.

==========  =====  =============================================
Edge        Pins   Neighbour
==========  =====  =============================================
North       140    The sector's cluster finder, which abuts it
West        258    The seed source
East        258    The output merger, across the die
South       130    Control port, clocks, resets and test
==========  =====  =============================================

The outline is fixed at RTL freeze: the die is 253.80 x 170.64 um, as given
in Scapolite-KTF specification, section Final outline. The LEF abstract of
the routed block gives the pin shapes.

Sensor hole
~~~~~~~~~~~

The keep-out in Scapolite-KTF specification, section Keep-out, is the place
for the chip's thermal and voltage sensor. Inside it the block places no
cells and routes nothing below M5, and its standard-cell rails are cut. M1 to
M4 of the hole are free for the sensor, which brings its own supply
connection. The block's own routing on M5 and above may cross the hole.

Clocks
------

You provide ``clk`` and ``axi_clk`` as described in Scapolite-KTF
specification, section Clocks. The divider that makes ``axi_clk`` is yours,
and so is the alignment of the two clocks at the ports.

The constraints use these uncertainties on top of the port budgets.

===========  =========  ========
Clock        Setup      Hold
===========  =========  ========
``clk``      28 ps      8 ps
``axi_clk``  57 ps      8 ps
===========  =========  ========

Resets
------

Scapolite-KTF interface, section Resets, asks for ``rst_n`` low for at least
8 ``clk`` cycles and ``axi_rst_n`` low for at least 4 ``axi_clk`` cycles. One
AXI cycle is two core cycles, so both minima are the same 8 core cycles,
7.5 ns. They are the sum of three parts, counted in core cycles.

===============================================================  ===========
Part                                                             Core cycles
===============================================================  ===========
The two-stage synchronizer of the domain                         2
One AXI cycle, so that the AXI flops see an edge with the reset  2
The mask on ``COMMAND`` toggles                                  4
Total                                                            8
===============================================================  ===========

A reset that lasts this long has reached every flop of both domains, and the
command crossing has settled, before it is released. You may assert either
reset alone.

Port timing
-----------

The budgets below are the delays outside the block, from the clock at the
port. What is left inside is the period less the budget, and the margin is
what remains after the setup uncertainty. The minimum delay outside is 0 for
every port, and hold is met with it.

=============  ===========  ========  ========  ========
Ports          Clock        Budget    Left      Margin
                                      inside
=============  ===========  ========  ========  ========
``cl_*``       ``clk``      380 ps    563 ps    535 ps
``seed_*``     ``clk``      425 ps    518 ps    490 ps
``trk_*``      ``clk``      515 ps    428 ps    400 ps
``axil_*``     ``axi_clk``  950 ps    936 ps    879 ps
All, in shift  own, 4 ns    1.0 ns    3.0 ns    2.94 ns
=============  ===========  ========  ========  ========

Each budget applies to the inputs and to the outputs of its group. The
cluster finder abuts the block, so its stream gets the smallest budget. The
track link crosses the die to the output merger and gets the largest one on
``clk``.

The inputs are timed as driven by ``BUFx4_ASAP7_75t_L``. The outputs are
timed into 5 fF, and the ``trk_*`` outputs into 10 fF.

The receivers of the cluster stream and the seed link use skid buffers, so
each input goes straight into a flop and each ready output comes from one. On
the links where the block sends, the ready input drives the load enable of the
output register in the same cycle. That leaves about 400 ps for ``trk_ready``
to reach 258 load enables, and about 880 ps for the AXI ready inputs.

Driving the links
-----------------

Drive the cluster stream and the seed link independently. A load of the
cluster grid waits only on older tracks and never on the seed link, so the
two links cannot deadlock each other. If your sender held one link back until
the other moved, it could deadlock the block.

Send the seed-link beats event by event, in the order of the events on the
cluster stream, and close each event with its end-of-event beat. A seed of a
later event sent ahead of that beat would wait for a buffer that cannot be
released.

The output merger must accept the tracks of two events interleaved, as
Scapolite-KTF interface, section Track link, describes.

Power
-----

Connect your supply to the M9 straps that form the block's supply pins. The
layers of the block's grid and its IR-drop limit are given in Scapolite-KTF
specification, section Power grid. That limit counts from the supply pins, so
the drop in your own grid up to the pins comes on top. The SRAM power in the
figure is an estimate.

Test
----

The scan chains are described in Scapolite-KTF specification, section Test.
Hold ``test_mode`` high for the whole scan session and drive ``scan_en`` high
to shift. ``scan_en`` also opens every clock gate of the block, so shift
needs no other clock control.

Change ``scan_en`` and ``test_mode`` only while the clocks run at the shift
rate, and give each one shift period (4 ns) to settle before the next clock
edge. The enable reaches some 17,500 scan flops and every clock gate through
a buffer tree that is built for that period, not for a functional cycle.

Reading the block
-----------------

``ID[7:0]`` tells you the ``MULTIPLIERS`` of the build. The issue interval
and the step rate follow from it, as tabled in Scapolite-KTF specification,
section Issue interval. ``LATENCY_MAX`` gives the longest row step seen since
the counters were last cleared.
