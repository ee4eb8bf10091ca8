The ECO on the routed layout, rerouted
======================================

This run takes the routed layout of runs/route_fourth.rst (RTL ``5db9d0b``,
stage inputs of ``560a299``, unchanged up to the detailed route at
``908abfb``) through the ECO of ``ab86aa5``: ``make eco`` on 12 threads, alone
on the machine, up to the ECO's detailed route, and the rest of that target's
steps by hand with the same commands after ``flow/eco_route.tcl`` was changed
(below). The stage keys were recorded by ``scripts/stages.py``.

The ECO's repair
----------------

``flow/eco.tcl`` took 12.7 min. Its extraction gave the sign-off figures of the
layout before it (setup -29.0 ps at SS, TNS -1,404.3 ps; hold -8.7 ps at FF,
-9.5 ps at SS). Then, ahead of the repair (``flow/clock_eco.tcl``):

* ``u_update.gen_cov[8].result_q[6]`` (clock slew 121.9 ps at SS, 48.4 um from
  its leaf buffer) moved to a leaf 11.0 um away; ``u_intake.beat[221]``
  (+54.9 ps from the mean of the port registers at SS) moved from a leaf
  53.0 um away to one 12.2 um away; ``u_intake.beat[216]`` (+54.5 ps,
  55.3 um away) had no nearer leaf of its branch and got a buffer of its own
  beside it, fed from ``clknet_1_1_0_u_intake.beat_clk``.
* The routed means were 434.6 ps for ``clk`` and 396.4 ps for ``axi_clk``,
  so two BUFx4 went in at the ``axi_clk`` port (24 ps each at the tree).
* ``scan_in[8]`` got its port buffer; every other input already met buffers
  only.
* The 133 SLVT flops that the global route's repair had chosen got their LVT
  twins.

After these edits, in the ECO's own extraction (with no parasitics on the
changed nets): setup -36.5 ps (TNS -1,830.8 ps), hold -42.7 ps at FF and
-27.1 ps at SS; the hold figures are the ``clk`` to ``axi_clk`` paths whose
capture moved later. The slew repair inserted 53 buffers on 172 nets; the
setup repair took 177 endpoints to +0.09 ps (53 cells resized, 13 of them to
another flavour, 21 pin swaps); the hold repair added 649 buffers in the
functional mode, ending at -33.4 ps on ``u_intake.beat[233]``, and 109 with
``scan_en`` and ``test_mode`` free, which met its 15 ps margin at FF (29.8 ps
at SS). Legalizing changed 1,672 nets.

Its detailed route
------------------

The route of the changed nets among the kept wires failed a second time. With
the guides of the 2,095 changed nets alone (those of the 118,229 nets with
wires cleared), the router read 29,840 guides instead of 1,194,667, track
assignment took 20,845 wires instead of 912,614, and pin access 8 min, but the router's first pass counted 1,698,579 violations at
30% of its work, as the earlier attempt with the guides of every net had
(1,700,761), and the machine's memory filled (44 of 47 GB used at 12
threads); it was stopped. On a copy of the same layout at 4 threads, the
first pass reached 33 GB at 20% and was ended by the kernel's memory killer.
The cause of the violations was not found; the full route counted 7,522 at
that point.

``flow/eco_route.tcl`` now drops every signal wire and routes the block again
on the ECO's guides. On 12 threads alone: pin access 7 min, then violations
38,130, 6,149, 4,727, 214, 17, 10, 5, 5, 1, 1, 1, 1 over the 12 iterations
that the flow allows, in about 1 h 40 min, 40.7 GB at the peak, 883,364 um of
wire. One violation stands:

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:u_context.u_half1.u_macro net:net24708
       bbox = (60.3950, 41.7240) - (60.4100, 41.7420) on Layer M2

In the flow's extraction of the rerouted block, in sign-off's functional
mode: setup -23.6 ps at SS (TNS -643.5 ps), hold -10.5 ps at FF and +2.3 ps at
SS. The repair had met setup with 0.09 ps to spare and hold with its 15 ps
margin on the old wires; routing every net again moved them by up to 24 ps
and 25 ps.

Views and own checks
--------------------

``make views final_checks`` on this layout, beside the sign-off run: every
view was written and read back with no error or unexplained warning, and
every own check passed: floorplan and keep-out, pins and bus order, supply
pins on M9, scan replacement and the nine chains (8 of 2,152 flops and 1 of
173, each flop in its listed place over 2,248 shift cycles), 0 of 1,269
sliced registers displaced, the four-state reset simulation, SLVT share 3.8%
(4,527 of 120,284 cells), utilization 62.0%, no signal wire on M8 or M9, and
the two targets that the layout before the ECO missed:

.. code-block:: text

   PASS LVT flops and clock cells: 0 SLVT flops, 0 SLVT buffers or gates and 0 SLVT dummy loads in the clock trees, target none
   PASS clock balance: axi_clk mean 446.1 ps, clk mean 433.7 ps, difference +12.4 ps, within 30

The view sessions measured the insertion of ``clk`` at SS as 341.3, 407.5
and 522.4 ps (early, mean, late over 17,218 flops) and of ``axi_clk`` as
411.2, 441.3 and 471.1 ps (175 flops).

Sign-off
--------

``signoff run signoff/ktf.toml -j 8 --record`` (``make signoff``'s run, on
the ``eco`` variant), started beside the views, took 1 h 40 min and ended:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 5972 s
     fail rules/Metal_Spacing/M2: 1 in .../routing/violations.txt: inst:u_context.u_half1.u_macro and net24708 at 60.403 41.733 um
   SIGNOFF FAIL ktf (not signed off): 24 passed; failed: routing; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its 15 figures went to ``runs/signoff.csv``. The 24 checks that passed include
LVS, the GDS rules (0 on 94 windows), IR drop (1.38% VDD, 1.29% VSS), power
(106.41 mW at TT), equivalence and gate-level simulation. The routing check
spent most of the run reading the routed nets back and running the router's
checker tile by tile, trying further tile sizes after the first ones showed
corner spacing on M2 along their edges (y = 54.97 um); it kept only the
spacing that the router had left. The open items (the shift mode's lines,
equal to the functional ones, and the pending rows' text left out):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 2207 s
     fail slew/func/SS: 227 pins over; worst _122941_/B 0.5986 ns (at most 0.32), wire23542/A 0.5084 ns (at most 0.32)
     fail slew/func/TT: 76 pins over; worst _122941_/B 0.5948 ns (at most 0.32), _122922_/B 0.4846 ns (at most 0.32)
     fail slew/func/FF: 68 pins over; worst _122941_/B 0.5942 ns (at most 0.32), _122922_/B 0.4844 ns (at most 0.32)
   OPEN  slack        40 of 45 items passed, 2222 s
     fail setup/func/SS: -0.0236 ns (at least 0), u_update.gen_param[3].u_pair.sum_row_q[11]$_DFF_P_/QN to u_update.gen_param[3].u_pair.sum_q[36]$_DFF_P_/D; 91 of 35827 endpoints miss, by 0.6435 ns in all
     fail hold/func/TT: -0.003952 ns (at least 0), u_loader.grid_write_address[6]$_DFF_P_/QN to u_loader.beat_count[7]$_DFFE_PP_/SI; 1 of 35825 endpoints miss, by 0.003952 ns in all
     fail hold/func/FF: -0.010456 ns (at least 0), seed_data[195] to u_intake.beat[195]$_DFF_P_/D; 41 of 35825 endpoints miss, by 0.1898 ns in all
   OPEN  clocks       13 of 16 items passed, 4708 s
     fail port_skew/func/SS/clk: 0.065036 ns (at most 0.04715), u_intake.beat[231]$_DFF_P_/CLK at 0.4987, mean 0.4337; 59 of 849 port registers over
     fail port_skew/func/TT/clk: 0.059276 ns (at most 0.04715), u_intake.beat[231]$_DFF_P_/CLK at 0.3928, mean 0.3335; 59 of 849 port registers over
     fail port_skew/func/FF/clk: 0.057689 ns (at most 0.04715), u_intake.beat[231]$_DFF_P_/CLK at 0.3335, mean 0.2758; 59 of 849 port registers over

* The setup misses are the update array's row sums
  (``u_update.gen_param[3].u_pair.sum_row_q[11]`` to ``sum_q[36]``), which
  the repair had taken to +0.09 ps on the old wires.
* The hold misses at FF are the seed intake's input paths
  (``seed_data[195]`` to ``u_intake.beat[195]``, 41 endpoints); the one at
  TT is a scan input of the loader (``grid_write_address[6]`` to
  ``beat_count[7]/SI``).
* The slew misses did not fall with the ECO (320 to 227 pins at SS, worst
  598.6 ps): the worst is a BUFx24 at (115, 47) driving one gate at (54, 29)
  over 57.1 fF of wire. ``repair_design`` times the nets that it works on
  with estimated wires, so a routed detour stays unseen.
* The port buffer of ``scan_in[8]`` closed the port-buffer miss.

What failed or went unchecked
-----------------------------

The incremental detailed route, at its cause: the violations of its first
pass were never read, since neither attempt finished the pass. Sign-off's
routing check runs the router on the routed nets of the final layout read
back from DEF, with every guide destroyed, and did not run away as the ECO's
route did, so reading the ECO's database through DEF is the next thing to
try; the sign-off tool's closing notes also describe a routed .odb failing in
such a session where its DEF served. The full
reroute moved slack by up to 25 ps, so the repair would need that much
margin to survive it, or a route that keeps the other wires. The release run
of this layout was not made in this session.
