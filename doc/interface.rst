Scapolite-KTF interface
=======================

This document gives everything that can be seen at the ports and registers of
``ktf``. A testbench can be written from it and from the arithmetic in the
specification, without reading the RTL.

Ports
-----

Every port name carries the prefix of its interface. Inputs are sampled and
outputs change on the rising edge of the clock in the table.

================  =====  ======  =========  =====================================
Port              Dir    Width   Clock      Function
================  =====  ======  =========  =====================================
``clk``           in     1                  Core clock, 943 ps
``axi_clk``       in     1                  Control clock, ``clk`` divided by 2
``rst_n``         in     1       async      Core reset, active low
``axi_rst_n``     in     1       async      Control reset, active low
``cl_tdata``      in     128     ``clk``    Cluster beat, two bins
``cl_tuser``      in     9       ``clk``    Event number [7:0], first beat [8]
``cl_tlast``      in     1       ``clk``    Last beat of an event
``cl_tvalid``     in     1       ``clk``    Cluster beat valid
``cl_tready``     out    1       ``clk``    Cluster beat accepted
``seed_data``     in     256     ``clk``    Seed or end-of-event beat
``seed_valid``    in     1       ``clk``    Seed beat valid
``seed_ready``    out    1       ``clk``    Seed beat accepted
``trk_data``      out    256     ``clk``    Track head, tail or end-of-event beat
``trk_valid``     out    1       ``clk``    Track beat valid
``trk_ready``     in     1       ``clk``    Track beat accepted
``axil_awaddr``   in     12      ``axi``    Write address
``axil_awvalid``  in     1       ``axi``
``axil_awready``  out    1       ``axi``
``axil_wdata``    in     32      ``axi``
``axil_wstrb``    in     4       ``axi``    Byte enables
``axil_wvalid``   in     1       ``axi``
``axil_wready``   out    1       ``axi``
``axil_bresp``    out    2       ``axi``    Always OKAY (0)
``axil_bvalid``   out    1       ``axi``
``axil_bready``   in     1       ``axi``
``axil_araddr``   in     12      ``axi``    Read address
``axil_arvalid``  in     1       ``axi``
``axil_arready``  out    1       ``axi``
``axil_rdata``    out    32      ``axi``
``axil_rresp``    out    2       ``axi``    Always OKAY (0)
``axil_rvalid``   out    1       ``axi``
``axil_rready``   in     1       ``axi``
``scan_en``       in     1                  Scan shift enable
``test_mode``     in     1                  Test mode, held high in scan
``scan_in``       in     9                  Chains 0 to 7 core, 8 control
``scan_out``      out    9                  Chains 0 to 7 core, 8 control
================  =====  ======  =========  =====================================

A transfer takes place on a rising edge at which valid and ready are both high.
Every output is driven by a flip-flop. The only logic after it is the gating by
the own domain's reset pin described under Resets. ``trk_data``,
``axil_rdata`` and ``axil_bresp`` carry no meaning while their valid is low,
and ``scan_out`` only has a meaning in scan shift. ``test_mode`` is held low in
functional operation.

Cluster stream
--------------

An event is exactly 512 beats. Beat ``k`` (0 to 511) carries bins ``2j`` and
``2j+1`` of row ``k >> 3``, where ``j = k & 7``. The bin index is
``b = 4*by + bz``, with ``by`` the bin number across the row (y) and ``bz`` the
bin number along the beam (z), each 0 to 3.

==========  ==================================
Bits        Field
==========  ==================================
[31:0]      bin ``2j``, cluster 0
[63:32]     bin ``2j``, cluster 1
[95:64]     bin ``2j+1``, cluster 0
[127:96]    bin ``2j+1``, cluster 1
==========  ==================================

A cluster is ``{z[15:0], y[15:0]}``, both unsigned with 10 fraction bits, so a
position is 0 to 63.999 length units. The word ``32'hFFFF_FFFF`` is an empty
cluster place. A bin of 16 by 16 length units holds at most two clusters.

``cl_tuser[7:0]`` carries the event number on every beat of the event, and
``cl_tuser[8]`` is high on beat 0 only. ``cl_tlast`` is high on beat 511 only.
The loader ends an event at its 512th beat whatever ``cl_tlast`` says. A
``cl_tlast`` on any other beat, or its absence on beat 511, sets the framing
error bit in ``STATUS``.

Event ``n`` is loaded into buffer ``n mod 2``. Every cluster input goes straight
into a flip-flop, and the loader queues up to three beats. ``cl_tready`` says
only that the queue can take a beat, and it may fall one cycle early at the end
of an event.
Beats are written into a buffer only while it is free or loading with their
event, so the first beats of an event whose buffer is still draining wait in the
register, and ``cl_tready`` then stays low.

Seed link
---------

A seed beat describes one track at its start row.

==========  ==========================================================
Bits        Field
==========  ==========================================================
[23:0]      ``y``, signed, 16 fraction bits (length units)
[47:24]     ``z``, signed, 16 fraction bits
[71:48]     ``phi``, signed, 20 fraction bits (slope dy/dx)
[95:72]     ``t``, signed, 20 fraction bits (slope dz/dx)
[119:96]    ``kappa``, signed, 20 fraction bits (change of ``phi`` per row)
[137:120]   ``C_yy``, signed covariance term
[155:138]   ``C_zz``
[173:156]   ``C_phiphi``
[191:174]   ``C_tt``
[209:192]   ``C_kk``
[219:210]   seed index, 0 to 1023
[227:220]   event number
[233:228]   start row, 0 to 63
[253:234]   zero
[255:254]   beat type: 0 seed, 1 end of event, 2 and 3 reserved
==========  ==========================================================

The covariance terms and their binary points are given in the specification.
The off-diagonal terms of a seed are zero.

An end-of-event beat has type 1 and the event number in [227:220]. The other
fields are ignored. Every event ends with exactly one such beat, after all of
its seeds.

Seed intake takes a beat into a one-beat input register whenever that register
is free, so ``seed_ready`` only says that the register can take a beat. The beat
at the head of the register, of event ``e``, is then handled by the first rule
that applies:

1. Buffer ``e mod 2`` is full with event ``e``. A seed is taken once a track
   slot is free. An end-of-event beat is taken at once and closes the event.
2. The loader has started an event newer than ``e`` since the last core reset.
   The beat is dropped. Event numbers are compared modulo 256, and ``n`` is
   newer than ``e`` when ``(n - e) mod 256`` is 1 to 127.
3. Otherwise the beat waits in the register, and ``seed_ready`` stays low.

Reserved beat types are dropped once rule 1 or 2 applies.

A beat of event ``e`` at the head also closes the event in buffer ``e mod 2``
when that buffer is full with an event older than ``e``, compared as in rule 2,
as if that event's end-of-event beat had been taken. The beat itself stays at
the head and is handled by the rules above. On a link that sends its events in
order this happens only after a core reset has lost the older event's
end-of-event beat (see Resets). The closed event ends on the track link as any
other: its tracks, then its end-of-event beat with their number.

Track link
----------

A finished track is sent as two consecutive beats, head then tail. After the
last track of an event, one end-of-event beat is sent. Tracks of one event leave
in the order in which they finish, and the two events that can be in flight may
interleave, but never inside a head and tail pair.

Head beat, type 0:

==========  ===========================================
Bits        Field
==========  ===========================================
[119:0]     ``y``, ``z``, ``phi``, ``t``, ``kappa`` as in the seed
[227:120]   covariance terms 0 to 5, 18 bits each
[235:228]   zero
[245:236]   seed index
[253:246]   event number
[255:254]   0
==========  ===========================================

Tail beat, type 1:

==========  ===========================================
Bits        Field
==========  ===========================================
[161:0]     covariance terms 6 to 14, 18 bits each
[167:162]   last row reached
[174:168]   rows with a cluster (hits)
[181:175]   rows without a cluster (misses)
[183:182]   end: 0 passed row 63, 1 left the sector, 2 too many misses
[235:184]   zero
[245:236]   seed index
[253:246]   event number
[255:254]   1
==========  ===========================================

End-of-event beat, type 2: [9:0] the number of tracks sent for the event,
modulo 1024 (an event of 1024 seeds sends 0), [253:246] the event number, every
other bit zero.

Covariance term ``i`` is the upper triangle of the 5 by 5 matrix in row order
over ``(y, z, phi, t, kappa)``: 0 yy, 1 yz, 2 y-phi, 3 yt, 4 y-kappa, 5 zz,
6 z-phi, 7 zt, 8 z-kappa, 9 phi-phi, 10 phi-t, 11 phi-kappa, 12 tt,
13 t-kappa, 14 kappa-kappa.

Control registers
-----------------

The AXI4-Lite slave decodes ``axil_awaddr[11:2]`` and ``axil_araddr[11:2]``.
An unmapped address reads zero and ignores writes, with an OKAY response.
``axil_wstrb`` selects the bytes that a write changes.

========  ==================  ====  =========  =====================================
Offset    Name                Type  Reset      Function
========  ==================  ====  =========  =====================================
0x000     ``ID``              RO    see below  [31:8] ``24'h4B5446``, [7:0]
                                               MULTIPLIERS
0x004     ``WINDOW``          RW    36         [11:0] window on each axis, in
                                               quarters of a variance (k = 3
                                               gives 36)
0x008     ``MEAS_VAR_Y``      RW    164        [17:0] measurement variance in y
0x00C     ``MEAS_VAR_Z``      RW    164        [17:0] measurement variance in z
0x010     ``MEAS_COV_YZ``     RW    0          [17:0] signed measurement
                                               covariance of y and z
0x014     ``MS_COEF``         RW    96         [17:0] multiple-scattering factor
0x018     ``MAX_MISSES``      RW    8          [5:0] consecutive misses that end
                                               a track, 0 for no limit
0x01C     ``STATUS``          RO    0          see below
0x020     ``STEP_COUNT``      RO    0          row steps since the counters were
                                               cleared
0x024     ``HIT_COUNT``       RO    0          row steps with a hit
0x028     ``TRACK_COUNT``     RO    0          tracks sent
0x02C     ``LATENCY_MAX``     RO    0          [5:0] longest row step, in core
                                               cycles from context read to
                                               write-back
0x030     ``COMMAND``         WO    0          bit 0: clear the counters and
                                               ``LATENCY_MAX``
========  ==================  ====  =========  =====================================

``STATUS``: [1:0] buffer A state, [3:2] buffer B state (0 free, 1 loading,
2 full, 3 draining), [10:4] track slots in use, [11] framing error (set
by the first framing fault and cleared only by ``rst_n``), [12] core logic in
reset. A finished track leaves the count of [10:4] when the track output moves
it from its slot into the two-entry output queue, before its beats are sent.

``STEP_COUNT`` counts the row steps issued, a step that ends a track by leaving
the sector included. ``HIT_COUNT`` counts the row steps that counted a hit, that
is, with a cluster in the window and ``det_ok`` high (rule 2 of End of a track
in the specification), as in the tail beat.

Bits above a register's field read 0. ``MEAS_COV_YZ`` reads as its 18 bits,
without sign extension.

The settings (``WINDOW`` to ``MAX_MISSES``) are copied into a set for the
buffer of an event when the first seed-link beat of that event meets rule 1 at
the head of the input register, that is, at the ``clk`` edge after the one that
takes the beat if its buffer is already full. Software that changes the settings for an event
must therefore have each such write's B before it sends the event's first
seed-link beat.
Every row step of a track uses the set of its own buffer, so a register write
or a control reset during an event never changes the event.

Counters are kept in the core domain and read through copies that change at
most every second core cycle.

Resets
------

Each reset pin reaches the logic of its own domain through a synchronizer, so
that the logic takes both edges of the reset on its own clock: it is in reset
from about the third edge of its clock after the pin falls, and runs again from
about the fifth edge after the pin rises. The ready and valid outputs of the
domain are gated by the pin itself and fall as soon as it falls. The core also
sees ``axi_rst_n`` through a two-flop synchronizer of its own, from about the
second ``clk`` edge after the pin moves. Scapolite-KTF integration notes,
section Resets, gives the bounds.

``rst_n`` must stay low for at least 8 ``clk`` cycles and ``axi_rst_n`` for at
least 4 ``axi_clk`` cycles, with both clocks running. The pin must stay low
until the logic of its domain is in reset, so that no ready or valid output
rises before then; Scapolite-KTF integration notes, section Resets, derives the
minima. A transfer whose hand-shake meets the falling pin may or may not take
place. Whatever the logic takes after the pin has fallen is cleared by its
reset.

``rst_n`` alone clears the track table, the track slots, both buffers' states,
the settings sets, the loader, the seed input register and every valid flag of
the core domain. The counters and ``LATENCY_MAX`` are cleared too.
``cl_tready``, ``seed_ready`` and ``trk_valid`` fall as soon as ``rst_n``
falls, without waiting for an edge. After release the loader drops cluster beats
until a beat with ``cl_tuser[8]`` high, and seed intake follows the rules of the
seed link, so both links resume on a common event. A seed-link beat that the
input register held when the reset came, or whose hand-shake met the falling
pin, is lost. If it was an end-of-event beat and its event is loaded after the
reset, the event keeps its buffer until the first beat of a later event for that
buffer reaches the head of the input register and closes it (Seed link). The
track link then sends the tracks of the event's seeds that came after the reset,
and its end-of-event beat with their number, zero if there are none.
``WINDOW`` to ``MAX_MISSES`` keep their values, and the control port keeps
working.

``axi_rst_n`` alone returns ``WINDOW`` to ``MAX_MISSES`` to their reset values;
the counters, ``LATENCY_MAX`` and ``STATUS`` are not changed. It also ends any
AXI transaction. ``axil_awready``, ``axil_wready``, ``axil_arready``,
``axil_bvalid`` and ``axil_rvalid`` fall as soon as ``axi_rst_n`` falls. The
core keeps running on its copied settings. An event whose settings are copied
at the first or second ``clk`` edge after ``axi_rst_n`` falls takes the set from
before the reset, one copied at the fourth edge or later takes the reset values,
and one copied at the third edge takes either, since the core's synchronizer may
see the pin one edge late. Every event that starts afterwards takes the reset
values until software writes the registers again. The core sees
the reset before the control registers change and until after they hold their
reset values, so an event takes either the whole set from before the reset or
the whole reset set. A write that is under way when ``axi_rst_n`` falls may or
may not take place before the registers return to their reset values, and an
event that starts meanwhile may take the set with or without it.

A ``COMMAND`` write is carried to the core as a toggle. The receiving end
ignores a difference between the two ends while the core logic is in reset or
sees ``axi_rst_n`` low, and for four core cycles after, so a reset of one side
never creates or replays a command. A ``COMMAND`` write whose B an AXI reset
ends may or may not clear the counters.

Requests that meet
------------------

============================================  ==========================================
Case                                          Outcome
============================================  ==========================================
AXI write and read of one register in one     The read returns the value from before the
``axi_clk`` cycle, with no R waiting          write
AXI AW and W, together or apart, with no B    The write takes place at the first
waiting                                       ``axi_clk`` edge after the edge that takes
                                              the later of the two, and ``axil_bvalid``
                                              rises at that edge
A read or write taken while the R or B of an  It is carried out at the edge that takes
earlier one waits                             that response, and until then its order
                                              against a request of the other kind is free
Register write during an event                The event keeps the set copied at its
                                              first seed-link beat
Loader write and row-step read of one buffer  Cannot happen: a seed is accepted only when
                                              its buffer is full, and the buffer is
                                              loaded again only after it is released
Context store slots                           Fixed slots of each issue window serve the
                                              step read, the write-back, the seed write
                                              and the finished-track read, so no two
                                              meet
Two tracks finish in one window               Either may leave first
============================================  ==========================================
