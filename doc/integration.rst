Scapolite-KTF integration notes
===============================

``ktf`` is a flat hard macro of 253.80 x 170.64 um on ASAP7 with ten SRAM
macros inside. You place 36 instances of it in the tracking processor, one for
each sector, and clock it with ``clk`` (943 ps) and ``axi_clk`` (``clk``
divided by 2). The design, its floorplan and its clocks are described in
Scapolite-KTF specification. The ports, beat formats, registers and resets are
given in Scapolite-KTF interface.

The block is not signed off. The views described here are written from the
routed layout of the RTL of ``971c91a``, built by the flow's stages with the
repair step after global routing (``6_final.odb`` of the ``base`` variant),
with no ECO. On that layout sign-off measured setup at -27.4 ps (SS) on 71
register endpoints, with the outputs met, hold met at every corner, 7 pins
over the slew limit at SS, one pin over its capacitance limit and 12 of 861
clk port registers outside their band, and found no routing, GDS-rule or LVS
miss. The views carry that layout's timing. Unless a figure names another
source, it was measured on that layout by the view sessions of ``make
views``.

The views
---------

``make views`` writes the views and reads each one back. The manifest that it
writes beside them lists every file with its checksum, the commit and the
database.

======================================  ==================================================
File                                    Contents
======================================  ==================================================
``ktf.gds``                             Final layout, with filler, decap and tap cells as
                                        the flow streams it
``ktf.lef``                             Abstract: outline, pins, obstructions and the
                                        sensor keep-out
``ktf_ss.lib``, ``ktf_ff.lib``          Timing models of the functional mode at SS and FF
``ktf_tt.lib``                          Timing model at TT, for power analysis
``ktf_ss.spef``, ``_ff``, ``_tt``       Parasitics for each corner
``ktf.v``                               Netlist for timing, without filler, decap and tap
                                        cells
``ktf_physical.v``                      Netlist for LVS, with those cells and the supply
                                        pins
``ktf_func.sdc``, ``ktf_shift.sdc``     Constraints of the functional and the scan shift
                                        mode
``items/``                              Slice placement script, reference model,
                                        Scapolite-KTF interface and specification, these
                                        notes
======================================  ==================================================

Each timing model is written in an OpenROAD session that loads that corner
alone, because a fast model written with the slow libraries loaded takes the
slow clock-to-output and would hide hold misses at the chip. The models are
written from constraints without the block's driving cell and loads, so no
arc carries the driver of the clock port. Each model also states the block's
leakage at its corner and declares ``VDD`` and ``VSS`` as supply pins.

ASAP7 comes with one set of extraction rules, so the three SPEF files hold the
same parasitics, extracted once by OpenRCX with the platform's rules. They
equal the SPEF of the flow's final report.

Read beside the platform's files, the views give no error, and no warning
other than STA-1062, which is explained under Clocks. OpenSTA alone, which has
no list of suppressed messages, also repeats the platform's warning on timing
groups of output pins in its SIMPLE libraries (STA-1212). In the shift mode it
also reports 4,299 unconstrained endpoints, the scan inputs of flops behind
clock gates and the chain outputs that they feed, because OpenSTA passes no
clock edge through a gate whose test enable is held high. The functional mode
leaves no endpoint unconstrained. Linked from the LEF views alone, as an LVS
tool sees it, ``ktf_physical.v`` makes OpenROAD note each master that has no
Liberty cell (ORD-2011). Link it against the LEF views, because the SRAMs'
Liberty has no supply pins and their supply connections would be dropped.

The SRAMs are ASAP7's ``fakeram`` macros. The platform has no layout for them,
so their cells in ``ktf.gds`` are empty, and your stream-out must put the
memories' own layout in their place.

Placing the block
-----------------

The signal pins sit on the edges of the outline, each 0.024 x 0.084 um, with
the buses in bit order. The coordinates are from the block's origin.

==========  =====  =====  ========================  ==================================
Edge        Pins   Layer  Span (um)                 Interface and neighbour
==========  =====  =====  ========================  ==================================
North       140    M5     x = 125.568 to 186.144    ``cl_*``, the abutting cluster
                                                    finder
West        258    M4     y = 50.976 to 100.032     ``seed_*``, the seed source
East        258    M4     y = 28.224 to 97.440      ``trk_*``, the output merger across
                                                    the die
South       130    M5     x = 0.768 to 250.464      ``axil_*``, clocks, resets, test
==========  =====  =====  ========================  ==================================

The block uses M1 to M7 for signals and M8 and M9 for its supply mesh. The
abstract blocks the whole outline on M1 to M9, so your routing cannot cross
the block. Route your nets to the pins from outside the outline.

Sensor keep-out
~~~~~~~~~~~~~~~

The keep-out of Scapolite-KTF specification, section Keep-out, is the place for
the chip's thermal and voltage sensor. It spans x = 158.480 to 178.480 um and
y = 77.820 to 92.820 um (20 x 15 um). Inside it the block has no cells and no
rows, its standard-cell rails are cut at the edge, and it has no wire, via or
supply shape below M5. The sensor may use M1 to M4 inside the keep-out and
brings its own supply connection. The block's signal wires and its straps on
M5 and above cross the keep-out.

The abstract repeats the keep-out rectangle as an obstruction on M1 to M4, so
that your router keeps the chip's own nets out of it. Place the sensor and
draw its wiring inside the keep-out as a fixed part of your floorplan.

Power
-----

The supply pins are the block's M9 straps: 12 for ``VDD`` and 12 for ``VSS``,
each 1.6 um wide and running from y = 2.151 to 168.489 um.

======  ============================  ========
Net     Strap centres, x (um)         Pitch
======  ============================  ========
VDD     10.76, 32.36 ... 248.36       21.6 um
VSS     7.56, 29.16 ... 245.16        21.6 um
======  ============================  ========

The block's own M8 mesh lies under them, so M8 is blocked. Connect to the
straps from above, with your bumps or pads on them, or run your M9 straps at
the same pitch and offset so that they overlap the block's straps. Feed every
strap. The drop figures below assume all 12 of each net are fed.

The IR-drop limit of Scapolite-KTF specification, section Power grid, gives
the block 3% of VDD for each rail, counted from its supply pins. The drop in
your grid and bumps up to the pins comes on top of it.

==========================  ===================  ===================================
Figure                      Value                Source
==========================  ===================  ===================================
Static drop, VDD            1.40% (9.8 mV)       sign-off ``ir``, ``971c91a`` layout
Static drop, VSS            1.31% (9.2 mV)       sign-off ``ir``, ``971c91a`` layout
Power of the block          107.7 mW, estimate   sign-off ``power``, TT, workload
                                                 run, ``971c91a`` layout
Leakage at TT               1.51 mW              ``ktf_tt.lib``
SRAM ``fakeram_256x64``     2.0 mW each (8),     used by the IR and power analysis
                            estimate
SRAM ``fakeram7_64x256``    2.5 mW each (2),     used by the IR and power analysis
                            estimate
==========================  ===================  ===================================

The SRAM views are abstract, so their power is an estimate, and with it the
block's power and its IR drop. The drop was analysed statically with ideal
supplies on the 12 pin straps of each net.

Clocks
------

You provide ``clk`` and ``axi_clk`` as described in Scapolite-KTF
specification, section Clocks. The divider that makes ``axi_clk`` is yours.
At the block's pins the rising edge of ``axi_clk`` may arrive up to 30 ps
before or after the ``clk`` edge that it falls on. The constraints cover this
by adding 30 ps to the uncertainty between the two clocks.

The constraints declare ``axi_clk`` as generated from ``clk``. Where the block
or its model is timed without your divider, OpenSTA warns that no path joins
the two pins (STA-1062). The warning is expected, and ``axi_clk`` is then
timed from its own pin.

===========  =========  ========  ===================================
Clock        Setup      Hold      Between the clocks (setup, hold)
===========  =========  ========  ===================================
``clk``      28 ps      8 ps      87 ps into ``axi_clk``, 38 ps
``axi_clk``  57 ps      8 ps      58 ps into ``clk``, 38 ps
===========  =========  ========  ===================================

Insertion delay
~~~~~~~~~~~~~~~

The routed trees delay each clock from its pin to the registers as below. The
figures come from the final database with its extracted parasitics, in the
functional mode with the constraints' derates of 0.95 early and 1.05 late.
Early and late are the extremes over the clock pins, and the mean takes each
pin midway between its early and late arrival. The SRAM figures rest on the
typical-only SRAM view and are estimates.

===========  ======  ============  ==========  =========  ==========
Clock        Corner  Sinks         Early (ps)  Mean (ps)  Late (ps)
===========  ======  ============  ==========  =========  ==========
``clk``      SS      17,677 flops  307.9       361.0      474.2
``clk``      SS      10 SRAMs      341.2       377.1      413.9
``axi_clk``  SS      178 flops     382.9       410.7      440.0
``clk``      FF      17,677 flops  193.9       227.1      307.8
``clk``      FF      10 SRAMs      214.7       239.2      265.1
``axi_clk``  FF      178 flops     223.8       240.0      257.8
===========  ======  ============  ==========  =========  ==========

The timing models carry the insertion delay of each clock pin as its
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (rising edge, with
the derates):

===========  =============  =============  =============  =============
Clock        SS min (ps)    SS max (ps)    FF min (ps)    FF max (ps)
===========  =============  =============  =============  =============
``clk``      324.1          451.7          204.1          293.1
``axi_clk``  403.0          419.0          235.5          245.5
===========  =============  =============  =============  =============

Because the clock reaches the registers this much later than the pins, the
models ask each input to stay stable after the clock edge at the block's pin,
for up to 313.5 ps at SS (``axil_bready``) and 190.5 ps at FF
(``axil_arvalid``), and 337.2 ps at SS on ``scan_in[8]``. Balance your tree to the arcs, and give the block's
``clk`` and ``axi_clk`` pins the same source latency within the 30 ps above.
Note that with ideal clocks OpenSTA takes these arcs off the capturing edge at
the block, as if your tree were already balanced to them. Time the block's
ports with propagated clocks once your tree is built.

Port timing
-----------

The budgets below are the delays outside the block, counted from the clock
arrival at the block's registers, so the insertion delay is not part of them.
What is left inside is the period less the budget, and the margin is what
remains after the setup uncertainty. The minimum delay outside is 0 for every
port.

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

In ``ktf_func.sdc`` and ``ktf_shift.sdc`` each budget counts from one register
clock pin near the mean arrival of its clock (``-reference_pin``), as chosen
at SS. Those names are leaf pins of ``ktf.v``, so the files apply where the
block's netlist is loaded. At the chip the timing models carry the same
arcs, and every ``axil_*`` arc is timed against ``axi_clk``.

The block was timed with each input driven by ``BUFx4_ASAP7_75t_L`` and each
output loaded with 5 fF (10 fF on ``trk_*``). Drive each input at least as
strongly, and load each output with no more. The constraints handed to you
leave the driver and the loads out, for your own cells to replace. The largest
input loads at SS are:

==================  ===========
Pin                 Capacitance
==================  ===========
``clk``             26.7 fF
``seed_valid``      28.0 fF
``scan_en``         19.0 fF
``scan_in``         8.1 to 22.3 fF
other ``seed_*``    up to 8.5 fF
``cl_*``            up to 4.3 fF
``axil_*``          up to 1.5 fF
==================  ===========

The cluster stream and the seed link are received by skid buffers, so each
input goes straight into a flop and each ready output comes from one. On the
track link, the beats leave from a queue of two entries, and ``trk_ready``
moves only its read pointer and two valid flags. On the AXI response channels
the ready input drives the load enable of the output register in the same
cycle.

Some ports have no arc in the models, because nothing inside reads them or a
tie cell drives them: ``axil_araddr[1:0]``, ``axil_awaddr[1:0]``,
``axil_wdata[31:18]``, ``axil_wstrb[3]``, ``seed_data[253:234]``,
``axil_bresp``, ``axil_rresp`` and ``trk_data[235:228]``. You may tie those
inputs off and leave those outputs unconnected.

Driving the links
-----------------

Drive the cluster stream and the seed link independently. A load of the
cluster grid waits only on older tracks and never on the seed link, so the
two links cannot deadlock each other. If your sender held one link back until
the other moved, it could deadlock the block.

Send the seed-link beats event by event, in the order of the events on the
cluster stream, and close each event with its end-of-event beat. A beat of a later event for the
same buffer sent ahead of that beat closes the event at once (Scapolite-KTF
interface, section Seed link), and the event's beats that follow it are lost.
The output merger must accept the tracks of two events interleaved,
as Scapolite-KTF interface, section Track link, describes.

Resets
------

Hold ``rst_n`` low for at least 8 ``clk`` cycles and ``axi_rst_n`` low for at
least 4 ``axi_clk`` cycles, with both clocks running. Both minima are 8 core
cycles (7.5 ns). The pin of a domain must stay low until that domain's logic is
in reset, since its ready and valid outputs are gated by the pin and would
otherwise rise while the logic still runs. Each pin clears the first two stages
of its domain's synchronizer at once, and two plain stages pass the reset on to
the logic, which takes it at the next edge of its clock.

================================================================================  =========  =============
Part, in core cycles                                                              ``rst_n``  ``axi_rst_n``
================================================================================  =========  =============
The pin's path to the synchronizer, as the constraints bound it                   1          1
Until the first plain stage takes it, at most one cycle of its clock              1          2
The second plain stage                                                            1          2
The edge at which the logic takes the reset and clears its ready and valid flags  1          2
Needed, with a flop's clock-to-output delay on top                                4          7
Minimum                                                                           8          8
================================================================================  =========  =============

For ``axi_rst_n`` the core also has a two-flop synchronizer of its own, through
which it sees the pin within 3 core cycles of its fall, before the control
registers can change (at least 4 core cycles after the fall), and for at least
one core cycle after its rise. While the core sees the reset, it copies the
reset values into the settings set of a starting event and masks ``COMMAND``
toggles, for four core cycles more after it. With the pin low for the 7 core
cycles above, the control registers hold their reset values before the core
stops seeing the reset, so an event takes either the whole set from before the
reset or the whole reset set, and the control reset of the toggle creates no
command. A shorter pulse still resets the whole domain, since the cleared
stages hold the reset until the clock has taken it, but the ready and valid
outputs may then rise for a few cycles while the logic still runs, and what
they transfer is lost.

You may assert either reset alone.

=============  ============================================================
Reset          Effect on its own
=============  ============================================================
``rst_n``      Clears the track table, track slots, buffer states, settings
               sets, loader, seed input register, counters, ``LATENCY_MAX``
               and every valid flag of the core. ``cl_tready``,
               ``seed_ready`` and ``trk_valid`` fall at once. After release,
               both links resume at the next event. An event whose
               end-of-event beat the reset lost is closed by the first beat
               of a later event for its buffer (Scapolite-KTF interface,
               sections Seed link and Resets). ``WINDOW`` to
               ``MAX_MISSES`` keep their values, and the control port keeps
               working.
``axi_rst_n``  Returns ``WINDOW`` to ``MAX_MISSES`` to their reset values;
               the counters, ``LATENCY_MAX`` and ``STATUS`` are not changed.
               Ends any AXI transaction. The AXI ready and valid outputs fall
               at once. The core runs on with its copied settings, and later
               events take the reset values. An event takes either the whole
               set from before the reset or the whole reset set. A
               ``COMMAND`` write whose B an AXI reset ends may or may not
               clear the counters.
=============  ============================================================

The constraints bound each reset pin to one ``clk`` cycle (943 ps) at the
registers that it reaches, the synchronizers' stages, and to one cycle of its
own clock at the outputs that it gates (943 ps for ``rst_n``, 1886 ps for
``axi_rst_n``), and check no hold on them. No other register takes a reset pin.
The timing models give each reset pin only its arcs to the outputs that it
clears at once.

Test
----

Every flop except the first two stages of each reset synchronizer and the two
stages of the core's synchronizer of ``axi_rst_n`` is on one of nine scan
chains, stitched by placement. The chains start and end on the south edge.

==================  ===========  ======  =====================
Chain               Clock        Flops   ``scan_out`` against
                                         ``scan_in``
==================  ===========  ======  =====================
0 to 6              ``clk``      2,209   inverted
7                   ``clk``      2,210   true
8                   ``axi_clk``  176     true
==================  ===========  ======  =====================

The scan flops have only an inverted output, so a chain with an odd number of
flops inverts. Every chain was shifted on the final netlist of the current
RTL by the project's own checks, each flop in its listed place on every shift.

Hold ``test_mode`` high for the whole scan session and drive ``scan_en`` high
to shift, with both clocks at the shift rate of 4 ns. ``scan_en`` also opens
every clock gate, so shift needs no other clock control. ``test_mode``
bypasses every reset synchronizer, so the tester drives each reset pin
directly between shift cycles. In functional operation hold both low.

Change ``scan_en`` and ``test_mode`` only while the clocks run at the shift
rate, and give each one shift period to settle before the next clock edge.
The enable reaches 17,849 scan flops and every clock gate through a
buffer tree that is built for that period, not for a functional cycle.

Reading the block
-----------------

``ID[7:0]`` tells you the ``MULTIPLIERS`` of the build. The issue interval
and the step rate follow from it, as tabled in Scapolite-KTF specification,
section Issue interval. ``LATENCY_MAX`` gives the longest row step seen since
the counters were last cleared.
