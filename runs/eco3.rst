The third ECO, freeing the nets over its new cells
==================================================

This record covers two runs of ``make eco3`` on the second ECO's routed
layout (runs/eco2.rst, ``7f06abe``), each on 12 threads and alone on the
machine for its detailed route: the first of ``08d33d7``, whose route was
clean but whose timing fell, and the second of ``fe8cd46``, which gives the
kept wires their guides back. The stage keys were recorded by
``scripts/stages.py``.

What the second ECO left
------------------------

Sign-off's routing check on the second ECO's layout confirms 10 of its
route's 167 markers, all shorts on M2 between new hold buffers' nets and
wires of nets that kept theirs (runs/eco2.rst, section Sign-off's routing
check). Its timing on that layout: setup -12.1 ps at SS on one endpoint, hold
-15.4 ps at FF on 4, 9 port registers of ``clk`` early by more than 47.15 ps
at SS, 221 pins over the slew limit at SS.

The edits (first run, ``08d33d7``)
----------------------------------

``flow/eco3.tcl`` reads the second ECO's routed layout and its extraction
(``5_5_eco2_after.spef``), in sign-off's functional mode: setup -12.1 ps at
SS, hold -15.4 ps at FF and +17.5 ps at SS, as sign-off measured. The 18,605
guides left from the second ECO's route are removed first.

* Checked markers: ``drt::check_drc`` on the 47 windows around the second
  route's 167 markers finds 10, on 18 signal nets, the shorts that sign-off
  found.
* Setup: no LVT data cell was left on a path under 8 ps. The one endpoint
  under zero, ``u_update.gen_cov[4].u_pair.sum_q[32]``, had 300.9 ps of
  setup slack on the paths it starts and 46.8 ps of hold slack, so its
  clock pin now hangs on a BUFx2 beside it (``ktf_eco3_skew_0``): setup
  +3.2 ps at SS in this timing.
* Port registers: at SS the mean arrival of ``clk`` at its 849 port
  registers was 433.3 ps and the earliest lay 60.1 ps before it. The three
  clock nets with registers more than 37.15 ps early (the sign-off band of
  47.15 ps less 10 ps) each feed them from a BUFx8 of their own at their
  centre: 15 registers on ``clknet_leaf_14_u_intake.beat_clk``, 10 on
  ``clknet_leaf_16_u_intake.beat_clk`` and 1 on
  ``ktf_eco_clock_leaf_0_net``; the earliest then read -36.9 ps. No
  ``axi_clk`` port register was outside its band.
* Slew: the routed extraction put 227 pins over 320 ps on 109 nets (sign-off:
  221), and 410 pins on 182 nets over 300 ps. Each of those nets but one gets
  a buffer midway between its driver and the centre of its slow loads,
  driving them (167 BUFx4f, 14 BUFx6f for more than four loads); the one
  left, the net of ``scan_out[1]``, drives the port alone.
* Hold, with ``scan_en`` and ``test_mode`` free: 129 BUFx2 at the endpoints
  under 8 ps in four rounds (107, 13, 7 and 2 endpoints), renamed
  ``ktf_eco3_hold_*``. The new nets have no parasitics in the edit session,
  which makes the slew buffers' paths fast here and accounts for most of
  these.
* After the edits, in this timing: setup +3.2 ps at SS, hold +8.1 ps at FF
  and +24.4 ps at SS.
* Legalizing the 314 new cells alone moved them 1,568 um in all, at most
  20.9 um. 288 nets lost their wires for changed or moved pins; 949 nets
  with M1 or M2 wires over or within 0.05 um of a new cell lost theirs, so
  that the router can move them; and the 18 nets of the confirmed markers.
  A global route of its own gave the 1,569 nets without wires their guides
  (the global router leaves a net that has wires alone).

The first run's route
---------------------

``flow/eco3_route.tcl`` of ``08d33d7`` left the 119,165 nets that kept their
wires without guides and routed the 1,569 others: pin access 6.5 min, then
violations 18,133, 931, 562, 191, 169, 159 (five passes), 158 over the 13
passes that the flow allows, about 74 min in all, about 39 GB. The router's
checker, run afresh on the 45 windows around the 158 markers, found none:
the markers were of the kind that the second ECO's route had counted on kept
clock nets and the rails (runs/eco2.rst).

In the flow's extraction of the routed block, in sign-off's functional mode:

.. code-block:: text

   ECO after the third ECO: setup at SS -94.6 ps (TNS -111.1 ps), hold at FF -49.6 ps, hold at SS 7.5 ps

The worst setup path ends at ``u_context.u_half1.u_macro/wd_in[33]``: the
net from ``hold15051`` to that pin (29.9 um of half-perimeter) came out at
40 fF against 10 fF before, with 97.8 ps of wire delay. Hold at FF misses on
160 endpoints of ``u_scheduler.writeback_word``: the tree net driven by
``clkbuf_2_0__f_u_scheduler.u_writeback_gate.gated_clk`` came out at 48.8 fF
against 37.7 fF, and the next stage of the write-back gate's tree took
190.5 ps at FF. Comparing the two extractions net by net, 70 nets grew by
more than 5 fF and 118 by more than 2 fF, all of them nets that had lost
their wires. The cause: the second ECO's route had destroyed the guides of
the nets that kept their wires and never gave them back, so this round's
global route (a full one, since the incremental one had no guides to start
from and routes no net that has only lost its wires) saw an empty block and
gave the freed nets guides through tracks that the kept wires fill; the
detailed router then went round. This layout is not used.

The fix (``fe8cd46``): the edit session gives every net that kept its wires
the guides of the route that drew them (the first ECO's layout; the second
ECO's own guides stay for the nets it routed), starts the incremental global
route after the flavour swaps, lets it route only the changed nets among the
kept ones, and lets the freed nets keep their old guides. The route session
holds the kept nets' guides aside while it routes and gives them back before
it writes the database.

The second run (``fe8cd46``)
----------------------------

The edit session is the first run's up to the global route, and its figures
are the same: 10 confirmed markers of the second ECO, 118,948 kept nets given
the first ECO's guides (none lacked them), no flavour swap left to make, the
capture clock buffer (setup +3.2 ps in this timing), 3 port-register clock
buffers, 181 slew buffers, 129 hold buffers; after the edits setup +3.2 ps at
SS, hold +8.1 ps at FF and +24.4 ps at SS; 314 changed cells, 288 nets with
changed pins, 949 kept nets freed over the changed cells and 18 in the
confirmed markers, 1,569 nets to route. The incremental global route gave the
changed nets their guides among the kept ones.

Route: 1,569 nets among 119,165 that kept their wires; violations 19,349,
1,063, 564, 188, 162, 159, then 158 over the remaining passes, pin access 4.9 min,
the passes 47.6 min, 42.9 GB at the peak. The router's checker
on the 45 windows around the 158 markers found none. 119,165 kept nets got
their guides back before the database was written.

In the flow's extraction of the routed block, in sign-off's functional mode:

.. code-block:: text

   ECO after the third ECO: setup at SS -36.8 ps (TNS -88.2 ps), hold at FF -15.3 ps, hold at SS 25.4 ps

Against the second ECO's extraction, 8 nets grew by more than 5 fF (70 in
the first run). The endpoints left, read in the same extraction:

* Setup at SS, 3 endpoints: ``u_context.u_half1.u_macro/wd_in[172]``
  (-36.8 ps), where a slew buffer of this round drives 55.5 fF into a hold
  buffer of this round that takes 274 ps: the hold mend places its buffer at
  the endpoint cell's origin, which for a macro pin is the macro's corner,
  far from the pin; ``u_update.gen_multiplier[4].operand_a_q[5]`` (-36.6 ps),
  where a slew buffer drives 53.3 fF with 195 ps of wire delay to the pin,
  so that buffer made that net slower; and
  ``u_update.gen_cov[0].result_q[8]`` (-14.7 ps).
* Hold at FF, 2 endpoints: ``u_scheduler.writeback_word[274]/D`` (-15.3 ps),
  whose capture clock comes through the write-back gate's tree net driven by
  ``clkbuf_2_0__f_u_scheduler.u_writeback_gate.gated_clk`` (61.3 fF, the next
  stage 140.3 ps at FF), as in the second ECO's layout; and
  ``u_context.u_half1.u_macro/wd_in[123]`` (-0.1 ps).

Sign-off on the second run's layout
-----------------------------------

``signoff run signoff/ktf.toml -D variant=eco3 --only
slack,clocks,electrical,routing,drc,lvs -j 12 --out
/var/cache/ktf-signoff-eco3``, at ``fe8cd46`` with the pending rows of that
commit, 40 min:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 226 s
   PASS  drc          3 of 3 items passed, 565 s
   OPEN  electrical   7 of 13 items passed, 691 s
     fail slew/func/SS: 40 pins over; worst scan_enable_buffer_0_192/A 0.9139 ns (at most 0.32), scan_enable_buffer_0_221/A 0.9089 ns (at most 0.32)
     fail slew/func/TT: 32 pins over; worst scan_enable_buffer_0_192/A 0.8903 ns (at most 0.32), scan_enable_buffer_0_221/A 0.8852 ns (at most 0.32)
     fail slew/func/FF: 28 pins over; worst scan_enable_buffer_0_192/A 0.8796 ns (at most 0.32), scan_enable_buffer_0_221/A 0.8743 ns (at most 0.32)
   OPEN  slack        42 of 45 items passed, 692 s
     fail setup/func/SS: -0.036839 ns (at least 0), u_scheduler.phase[0]$_SDFF_PP0_/QN to u_context.u_half1.u_macro/wd_in[172]; 3 of 35827 endpoints miss, by 0.08816 ns in all
     fail hold/func/FF: -0.015263 ns (at least 0), u_update.gen_cov[8].result_q[10]$_DFFE_PP_/QN to u_scheduler.writeback_word[274]$_DFF_P_/D; 2 of 35825 endpoints miss, by 0.01535 ns in all
   FAIL  clocks       16 of 17 items passed, 1541 s
     fail pending/*: nothing fails under the pending row ktf:clocks: remove the row
   FAIL  routing      6 of 7 items passed, 2128 s
     fail pending/*: nothing fails under the pending row ktf:routing: remove the row
   SIGNOFF FAIL ktf (not signed off): 2 passed; failed: routing, clocks; open: slack, electrical; not run: ...

The shift mode's lines equal the functional ones and are left out, as are the
pending rows' text. Routing and clocks fail only on their pending rows, which
this layout no longer needs: no routing violation, short, open or net above
M7 (891,656 um of signal wire); every port register of ``clk`` within the
47.15 ps band at SS (worst ``u_intake.beat[216]``, 36.3 ps early against a
mean of 434.5 ps), TT (32.1 ps) and FF (28.8 ps), every ``axi_clk`` port
register within 3.3 ps, clock slew at most 49.5 ps at TT. Hold at TT and SS
is met (+15.3 and +25.4 ps). Against the second ECO's layout: setup from
-12.1 ps on 1 endpoint to -36.8 ps on 3, hold at FF from -15.4 ps on 4 to
-15.3 ps on 2, slew at SS from 221 pins to 40 (worst from 581.1 to 913.9
ps), port registers from 9 over to none, routing from 10 shorts to none.

The slew that is left: the midway buffer of a net whose slow loads spread
wide (``scan_enable_1_6``: seven scan-enable buffers over 75 um on one
BUFx6f) drives them more slowly than the old driver did, and a buffer behind
a weak driver (an INVx1 on ``u_scheduler.retire_word[278]``) leaves the
driver's own wire slow. A better round clusters the slow loads with a buffer
at each cluster and sizes the driver up where it is weak. The hold mend
places its buffer at the endpoint cell's origin, which for a macro pin is
the macro's corner: the buffer must go beside the pin.

This layout is the final one from the commit after ``fe8cd46``: ``make
views`` and ``make final_checks`` read it, and ``signoff run
signoff/ktf.toml`` judges it by default, with the pending rows of routing and
clocks removed. ``signoff run signoff/ktf.toml -D variant=eco3 --only
power,ir -j 6`` on it at that commit: power passes (106.5 mW at TT on the
workload run, an estimate since the SRAM models are typical only) and so
does IR drop (1.3753% on VDD, 9.63 mV, and 1.2889% on VSS, 9.02 mV, both at
the SRAM ``u_grid.u_buffer_a_bank1.u_macro``). A whole sign-off run of it
has not been made; the single checks that ran on it after are in the next
section.

Views and own final checks
--------------------------

``make final_checks`` with the third ECO's layout as the final one (the
views first, each corner and mode in a session of its own, then read back):
every read-back and every own final check passes. Among them: SLVT share
4.2% (5,017 of 120,693 cells), no SLVT flop or clock cell, utilization
62.1%, no signal wire on M8 or M9, the ``axi_clk`` tree's mean 446.1 ps
against the core tree's 434.5 ps at SS (+11.7 ps), 0 of 1,269 sliced
registers displaced, every flop of the 9 chains in its listed place on each
of 2,248 shift cycles of the routed netlist, and the four-state reset
simulation with no control output ever unknown. The Liberty models put the
``clk`` pin's clock-tree arcs at 360.4 to 500.2 ps at SS and 234.7 to 355.4
ps at FF; leakage at TT 1.460 mW.

Further sign-off checks
-----------------------

On the final layout, with the configuration of ``1d49384`` (default variant
``eco3``) or ``-D variant=eco3`` before it, in separate ``--only`` runs side
by side (``-j 8``, ``-j 6`` and ``-j 4``):

.. code-block:: text

   N/A   antenna      the kit has no antenna rules
   PASS  structure    7 of 7 items passed, 49 s
   PASS  placement    4 of 4 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 66 s
   PASS  grid         7 of 7 items passed, 87 s
   PASS  crossings    4 of 4 items passed, 126 s
   PASS  macros       11 of 11 items passed, 126 s
   PASS  gatesim      24 of 24 items passed, 315 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  rtl          7 of 7 items passed, 420 s
   PASS  parasitics   3 of 3 items passed, 657 s
   PASS  corners      11 of 11 items passed, 658 s
   PASS  exceptions   3 of 3 items passed, 1473 s
   PASS  constrained  19 of 19 items passed, 1473 s
   PASS  sdc          21 of 21 items passed, 1474 s
   N/A   frozen, rebuilt, levels, faults
   ERROR goals        0 of 3 items passed, 0 s
     error bench_step_cycles: this run measured no figure bench_step_cycles; it has all_levels_cells, logic_cells, registers, synth_cells

The goals check reads the bench's and the layout's figures of the same run,
so a run of it alone cannot judge it; it passed in the last whole run (of
the first ECO's layout). The function checks (lock, design, bench, coverage,
mutants) passed in ``make ci`` at ``fe8cd46``; they read the RTL, which no
ECO changes. So every sign-off check but slack and electrical passes on the
final layout, goals apart; what a whole run with the release bars would say
has not been seen.
