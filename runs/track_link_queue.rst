Track link queue
================

Cause
-----

On the routed layout of ``3a93e6c``, ``trk_ready`` was the third-worst setup
group at SS (Second detailed route, section Routed timing):

.. code-block:: text

   231         -145.1  ``trk_ready`` into the track output's beat register

The port drove the load enable of the 256-bit beat register ``out_beat``.
Every bit took ``trk_ready`` as the last select of its next state, but
synthesis merged the two next states into one load enable, so the pin passed
four gates and then a buffer tree of 248 loads. Of the 943 ps cycle, 515 ps are spent outside
the block, and the tree alone took 110.8 ps after the clock tree of
``392fb56`` (Track output on trk_ready, section Slack after the clock tree).

Fix
---

The beat register and the tail register are replaced by a queue of two
256-bit entries with a valid flag each, a read pointer and a write pointer. A
track is read only into an empty queue, and its head and tail are written
into entries 0 and 1 in the same cycle. An end-of-event beat takes the free
entry at the write pointer, and only while no track read is in flight.
``trk_data`` is the entry at the read pointer, through one 2:1 mux. The
writer decides from the valid flags alone, so the entries sit behind two clock
gates whose enables never see ``trk_ready``. The pin now reaches the two
valid flags, the read pointer and the two report flops (``tail_sent`` and
``end_sent``), five flops in all. The head and tail framing, the order rules,
the end-of-event rules and the one-cycle delay of the sent reports are
unchanged, and ``trk_valid`` still falls with ``rst_n``. Every new flop has a
synchronous reset or none.

Results
-------

Module ``ktf_track_out`` alone, ``main`` (``e389cbd``) against this change:

======================================  ===============  ===============
Figure                                  Before           After
======================================  ===============  ===============
Cells, generic ``synth``                2,789            2,410
Flops, generic ``synth``                970              973
Clock gates                             1                2
Flops reached from ``trk_ready``        254              5
Gates from ``trk_ready`` to a flop      2 to 4           2 to 4
Cells mapped to ASAP7 LVT               3,664            4,101
Area mapped to ASAP7 LVT                535.6 um2        562.6 um2
``trk_ready`` to a flop, no wires       947.0 ps         93.2 ps
Worst slack of those paths, no wires    -541.7 ps        +318.2 ps
======================================  ===============  ===============

The gate counts are the longest path from the pin to each flop in the generic
netlist. Before the change the 248 ``out_beat`` flops sat 4 gates deep on
their enables. After it ``entry_valid`` is 3 or 4 gates deep, ``read_entry``
3, and ``tail_sent`` and ``end_sent`` 2. In the mapped netlist the deepest
path is AND2, XNOR2 and AND3. The timing without wires is from OpenSTA at SS
with ideal clocks and 515 ps of input delay. The unplaced netlist before the
change has one NOR2x1 driving 248 loads without a buffer tree, so its 947 ps
overstates the routed path and only shows the fan-out that the change removes.
The mapped area rises by 27.0 um2, mostly from the output mux.

The whole block through ``make synth`` read 103,324 cells and 22,450.1 um2 on
``main`` and 104,192 cells and 22,539.0 um2 with this change. Most of that
difference lies in the datapath's adders (MAJ, XNOR2 and their SLVT twins),
which ABC maps differently once any input changes, so only about 27 um2 of it
belongs to the track output. The four-state reset simulation of each
synthesized netlist (``make x_reset_sim``) passed with none of the 8 control
outputs unknown, and left 8 of the 256 ``trk_data`` bits unknown in both, the
event field of an end-of-event beat loaded in reset from an event register
without a reset.

Function, coverage and mutants, this change against ``main`` run the same way:

============================  ===============  ===============
Check                         ``main``         This change
============================  ===============  ===============
lock, design, bench           pass             pass
Step cycles, latency          7.999, 39        7.999, 39
End held behind a read        4 of 11          4 of 11
Lines covered                 1,003 of 1,003   1,006 of 1,006
Branches covered              501 of 503       493 of 495
Mutants caught, all           29 of 30         28 of 30
Mutants caught, control       19 of 20         19 of 20
============================  ===============  ===============

The mutants are drawn from the synthesized design, so a changed module
changes a few draws. Draw 23 was a stuck-at-1 reset synchronizer stage on
``main``, which the bench caught, and is an inverted clock at the CLK pin of the
scheduler's write-back gate with this change, which the bench misses. The
other survivors are the same in both runs: an inverted bit in the predictor
and the control mutant that holds ``seed_phase`` at 1 in ``pending_due`` of
the track output's slot queue, a line that this change does not touch.

Commands
--------

.. code-block:: text

   signoff run signoff/ktf.toml --only lock,design,bench --out /var/cache/wt-trk-fn2 -j 4
   signoff run signoff/ktf.toml --only coverage,mutants --out /var/cache/wt-trk-mut2 -j 4
   make synth
   make x_reset_sim

   # generic synthesis of the module, ICGx1_ASAP7_75t_L read as a black box
   read_verilog -sv rtl/ktf_track_out.v rtl/ktf_clock_gate.v icg_blackbox.v
   synth -top ktf_track_out -flatten
   stat
   select -count w:trk_ready %co*:-[Q,QN] t:*DFF* %i

   # mapping, with the LVT SS libraries of the kit
   dfflibmap -liberty asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib -dont_use DFFHQx4*
   abc -D 943 -liberty (AO, INVBUF, OA and SIMPLE LVT SS) -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
   stat -liberty (the same five files)

   # OpenSTA on the mapped netlist
   create_clock -name clk -period 943 [get_ports clk]
   set_input_delay 515 -clock clk [get_ports trk_ready]
   set_input_transition 20 [get_ports trk_ready]
   report_checks -from [get_ports trk_ready] -group_path_count 1000 -endpoint_path_count 1 -format end

The longest gate count to each flop came from a walk of the netlist that
``write_json`` gave, outside the repository.

A run of the bench with a monitor bound into ``ktf_track_out``, also outside
the repository, checked in every cycle that the read pointer never rests on an
empty entry while the other is full, that a capture finds the queue empty, and
that the link cycle after a head takes its tail whenever ``trk_ready`` is
high. It found no error in the workload, backpressure, order, corners,
reset_core, empty and saturate tests (1,637 beats). With a read pointer that
did not always advance, it reported errors and the bench stopped on its
watchdog.

The ``backpressure`` run now ends with four probe events of six tracks each,
over which ``trk_ready`` is dropped for 1, 2 and 3 cycles in turn at a waiting
head, a waiting tail, a waiting end-of-event beat and the cycle after a tail.
The run fails if any of these 12 cases never occurs, or if the tracks of a
probe event leave in any other order than the reverse of their seed order, in
which they finish. With it, ``signoff run signoff/ktf.toml --only
design,bench,coverage,mutants`` passed all four checks with the figures of
this change in the table above (1,006 of 1,006 lines, 493 of 495 branches, 28
of 30 and 19 of 20 mutants). A copy of the track output that lets a waiting
end-of-event beat go in the third cycle of a fall passed the old
``backpressure`` run and failed the new one (``trk_valid fell before its beat
was accepted``). Copies of the bench that expect seed order, or drop the pin
for at most 2 cycles, failed on the order and on the missing 3-cycle falls. No
fall after a tail met the next beat already waiting, because a track is read
only into an empty queue, so that case is counted but not required.

Not checked
-----------

No layout was built, so the routed slack of ``trk_ready`` and of the new
output path (``read_entry`` selecting 256 muxes ahead of ``trk_data``) is not
measured. Neither the gate-level simulation, the equivalence check nor the
unit benches were run. The unit benches do not cover the track output.
