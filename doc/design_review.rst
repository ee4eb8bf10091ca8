Scapolite-KTF design review
===========================

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix that the
plan or the design now carries, and the bench run or run record that covers it.
Bench runs are named by their ``+test`` argument. R1 to R21 come from the first
review of the plan, S1 to S5 from a second one, T1 to T7 from cases run on
the RTL.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Event 0 in buffer A keeps one long track while event 1 in B has none. B
       is freed first, ``cl_tready`` rises and event 2 overwrites A under
       event 0.
     - Serious
     - Buffers are reused in event order, each with a state, and
       ``cl_tready`` is high only while the next event's buffer is free or
       loading.
     - ``order``
   * - R2
     - A seed of event 1 is accepted before its rows are loaded, and its step
       reads a bank that the loader writes in the same cycle.
     - Serious
     - Seeds carry the event number and wait until their buffer is full with
       that event.
     - ``early_seeds``
   * - R3
     - With ``axil_bready`` held high and only a registered ready, ``bvalid``
       stays high one cycle after the handshake and a second response is
       taken. The same holds for R and the track link.
     - Serious
     - On every sending link the ready input drives the output register's
       load enable in the same cycle.
     - ``backpressure``
   * - R4
     - A track of 390 bits does not fit one 256-bit beat, the link has no
       framing, and two events' tracks cannot be told apart.
     - Serious
     - A track is a head and a tail beat, each with a type, event number and
       seed index, and an event ends with a beat of its own.
     - ``empty``, ``workload``
   * - R5
     - A command toggle reset at one end only is seen again after release,
       and ``axil_awready`` stays high while core logic is in reset.
     - Serious
     - Both ends of a toggle are cleared by either reset and the receiver
       masks differences while either reset is asserted and for four cycles
       after (see S4 and S5 for the ready outputs).
     - ``reset_core``, ``reset_control``, ``reset_both``
   * - R6
     - A core reset at beat 200 makes the loader write beats 201 to 511 as
       rows 0 to 38 of a new event.
     - Serious
     - After ``rst_n`` the loader drops beats until one with the first-beat
       flag ``cl_tuser[8]`` (see S1).
     - ``reset_core``
   * - R7
     - S00 = 160,000, S11 = 80,000, S01 = 105,000 give det = 1.78e9, but
       saturating S00 alone gives -5.39e8.
     - Serious
     - S is scaled by one common shift before det is formed, 1/det is a
       mantissa and a shift, and a det of zero or below skips the update.
     - ``model/check_model.py`` (directed case), ``saturate``
   * - R8
     - Full-width lanes make the block 60,000 to 70,000 cells, and the
       multiplier count barely moves the size.
     - Serious
     - Lane arithmetic of 12 bits, per-unit estimates, MULTIPLIERS chosen at
       the first synthesis.
     - First synthesis record in runs/
   * - R9
     - A ceiling of 100,000 cells lets 150,000 pass the size check.
     - Minor
     - The ceiling is the required 50,000 cells, which sign-off allows 1.5
       times. The block misses it (specification, section Measured cell
       counts), so the size check stays open.
     - First synthesis record in runs/
   * - R10
     - A goal of 8 cycles per step rules out 6 and 7 multipliers.
     - Minor
     - MULTIPLIERS is set from 8 to 12, and 6 and 7 stay legal in the RTL.
     - Unit benches of the update array and predictor at 6 to 12
   * - R11
     - Write-back at cycle 36 falls in slot 0 when II is 6 or 9.
     - Minor
     - Write-back is one cycle after the update array's result (cycle 39 at
       8 multipliers), or one more when that cycle is slot 0, and the seed
       and finished-track slots take the next free non-zero slots.
     - Unit benches at every MULTIPLIERS, ``latency``
   * - R12
     - det(S) scheduled in the cycle that S is produced.
     - Minor
     - S is registered at cycle 3 and det runs from cycle 4.
     - Reciprocal unit bench
   * - R13
     - The ``axi_clk`` phase at the ports is taken as exact.
     - Minor
     - 30 ps either way is allowed, and the constraints time both bounds.
     - Constraints, sign-off timing
   * - R14
     - The stock ASAP7 settings bar the scan flops and the clock gates.
     - Minor
     - The flow gives its own don't-use list.
     - Flow configuration
   * - R15
     - With a synchronous reset ``cl_tready`` is still high at the first edge
       after ``rst_n`` falls.
     - Minor
     - Each ready and valid output is gated by its own domain's reset pin.
     - ``reset_core``, ``reset_control``
   * - R16
     - A receiver with registered inputs takes one beat too many.
     - Minor
     - Skid buffers on every receiving link.
     - ``backpressure``
   * - R17
     - A prediction in the lower half of bin 0 addresses bin -1, and row 63
       plus one reads row 0.
     - Minor
     - The bin pair is clamped to 0 to 2, and a track ends after row 63 or
       when it leaves the sector.
     - ``workload`` (end reasons 0 and 1)
   * - R18
     - A clock gate whose enable is low blocks the reset of its registers.
     - Minor
     - Gate enables are forced on during reset.
     - ``reset_core``
   * - R19
     - A register write during an event changes it in a way the model cannot
       follow.
     - Minor
     - Settings are copied per buffer when the event starts (see S3).
     - ``settings``
   * - R20
     - A divided ``axi_clk`` in shift would be 8 ns against a 4 ns limit.
     - Minor
     - In shift ``axi_clk`` is a 4 ns clock of its own.
     - Shift constraints
   * - R21
     - 215 by 143 um holds the first estimate at 52.8%.
     - Minor
     - 212 by 142 um, and the outline is set from the synthesized area.
     - Floorplan record in runs/

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A core reset while the seed link is in event 5 and the cluster link in
       event 6 leaves seed intake waiting for event 6, which is never loaded,
       and both links hang.
     - Serious
     - Cluster beats carry the event number and a first-beat flag on
       ``cl_tuser``. Seed intake drops a beat whose event is older than the
       newest event the loader has started, so both links resume on a common
       event.
     - ``reset_core``
   * - S2
     - At an azimuth of 0.5 rad the helix crossing is at dy = 0.546, and the
       slope grows by 1.48 kappa per row, but the planned step gives 0.500 and
       kappa.
     - Serious
     - Open. The engine's parameters are defined as slopes per row, which
       makes the second-order step exact for a parabola in x. The helix step
       with tabulated secant factors needs more products in the predictor and
       a new latency budget.
     - Listed in signoff/pending as ``helix_step``
   * - S3
     - Event 4 still runs with k = 3 when software writes k = 5 for event 5,
       and event 5's start changes event 4's settings.
     - Serious
     - One settings set per buffer, copied when the event's first seed-link
       beat is taken, and each step uses its buffer's set.
     - ``settings``
   * - S4
     - ``rst_n`` falling 100 ps before an ``axi_clk`` edge drops an address
       that the master has counted as sent.
     - Serious
     - The control port is not gated by ``rst_n``. Its registers are in the
       control domain, settings are copied at event start, and commands are
       masked at the core end.
     - ``reset_core``
   * - S5
     - With synchronous clears, the core copy of a toggle clears a cycle
       before the control end, and the core sees a command nobody sent.
     - Serious
     - The receiving end ignores differences while either reset is asserted
       and for four core cycles after both are released.
     - ``reset_control``, ``reset_both``

Third review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Event 131 has no seeds, and its end-of-event beat waits in the seed
       input register for the event's clusters. A core reset of 8 cycles
       clears the register, event 131 then loads into buffer B and is never
       closed, and after event 132 both links stall with ``STATUS`` at 0x8.
     - Serious
     - A beat whose buffer is full with an older event closes that event as
       its end-of-event beat would, and stays at the head. The track link
       sends the closed event's tracks and its end-of-event beat.
     - ``reset_core`` (lost end-of-event rounds)
   * - T2
     - ``MEAS_VAR_Y`` = ``MEAS_VAR_Z`` = 16. After the first update ``S`` is
       (39, 0, 39) with det 1,521, under the floor of 4,096, so clusters in the
       window count as misses and the track ends with reason 2 at row 40.
     - Serious
     - A small ``S`` is shifted up exactly until its larger diagonal term
       reaches 2^15, the gain shift takes the shift with its sign, and
       ``det_ok`` needs only det > 0.
     - ``saturate`` (line tracks at small and correlated variances), unit
       vectors of the reciprocal and the update array
   * - T3
     - ``WINDOW`` is 0xFFF and ``MAX_MISSES`` 63, and an event's first
       seed-link beat waits for its buffer. ``axi_rst_n`` falls shortly
       before an ``axi_clk`` edge. The synchronizer cleared both stages at
       once, so the reset reached the 90 settings flops, which take it
       synchronously, at a time unrelated to the clock, bounded only by
       1886 ps from the pin and with no hold check. Some bits took the reset
       value at that edge, the others one cycle later, and a bit near the
       edge could go metastable. The core copied the settings in between,
       and the event ran with ``WINDOW`` 0xF24 and ``MAX_MISSES`` 56, values
       that neither software nor the reset had set. The same asynchronous
       edge reached the core's ``COMMAND`` mask and ``STATUS[12]`` through
       single flops, and the control domain sampled ``STATUS`` and the
       counters, which the core reset cleared at a time unrelated to
       ``clk``.
     - Minor
     - Each reset reaches the logic of its domain on clock edges only: the
       pin clears the first two stages of its synchronizer, and two plain
       stages follow. The core sees ``axi_rst_n`` through a two-flop
       synchronizer of its own, within 3 core cycles, and the settings can
       change no earlier than 4 core cycles after the pin falls. While the
       core sees the reset, a starting event takes the reset values and
       ``COMMAND`` toggles are masked, and the minimum length of
       ``axi_rst_n`` keeps the core seeing it until the registers hold their
       reset values. ``STATUS[12]`` passes two flops. The ready and valid
       outputs still fall with the pin, and the minimum lengths, derived
       again in the integration notes (4 and 7 core cycles needed, 8 kept),
       keep them low until the logic is in reset. The constraints bound each
       pin to one ``clk`` cycle at the registers that it reaches, the
       synchronizers' stages alone.
     - ``reset_control`` (settings-copy sweep). A zero-delay simulation
       cannot show the race, so the sweep moves the fall of ``axi_rst_n``
       across the copy edge in quarter cycles at both ``axi_clk`` phases and
       holds each event to the set that the copy edge's place after the fall
       gives (Interface, Resets). On the RTL before the fix four falls 230 to
       938 ps ahead of the beat's edge took the reset values where the old
       set is required. The structure is for sign-off ``crossings`` and the
       bounds for ``constrained`` and ``slack``, on a layout of this RTL.
   * - T4
     - ``MEAS_VAR_Y`` = ``MEAS_VAR_Z`` = 6, ``MEAS_COV_YZ`` = 0, one line
       track from row 0. After the step into row 41, C(phi,phi) is -1 and
       C(t,t) is -20, and before the step from row 48 C(z,z) is -3. The next
       ``S`` has a diagonal term of 0 or less, every later cluster counts as
       a miss, and the track ends with reason 2 at row 56 after 48 hits.
       ``MEAS_VAR`` 16 with ``MEAS_COV_YZ`` 10, and 164 with 163, fail the
       same way.
     - Serious
     - The new covariance is bounded before write-back: each variance is
       floored at 1 and each covariance is limited by its two variances
       (Specification, Update).
     - ``saturate`` (line tracks at MEAS_VAR 6, 1, 16 with 10, 164 with 163
       and 128 with 127), unit vectors of the update array, and the model
       check's sweep of measurement covariances
   * - T5
     - ``MEAS_VAR_Y`` = ``MEAS_VAR_Z`` = 25, ``MEAS_COV_YZ`` = -21 (smaller
       eigenvalue 4 units), one line track from row 0. After the step into
       row 30 C(phi,phi) and C(kappa,kappa) are 0 while C(z,kappa) is -5 and
       C(t,kappa) is -10, within the earlier limit of each pair. The updates
       then move phi and kappa off the line, and the track ends with reason
       2 at row 57 after 49 hits. 32, 43 with 30 and 30, 48 with -32 lose
       clusters on random lines.
     - Serious
     - Every covariance is held within the smaller of ``2^s v_i`` and
       ``2^-s v_j``, which lies at or below ``sqrt(v_i v_j)``, so each pair
       is positive semidefinite (Specification, Update). The exact y-z test
       is replaced by the same limit.
     - ``saturate`` (line tracks at these three settings), unit vectors of
       the update array, and the model check's random lines
   * - T6
     - ``MEAS_VAR_Y`` = ``MEAS_VAR_Z`` = 5, ``MEAS_COV_YZ`` = -1 (smaller
       eigenvalue 4 units), one line track from row 0. After the step into
       row 12 every pair lies within its limit but the covariance is
       indefinite; C(phi,phi) reaches 0 after row 23 and C(kappa,kappa) after
       row 46, the estimate leaves the line, and the track ends with reason 2
       at row 63 after 55 hits. Three more lines at -1 and +1 lose clusters.
     - Serious
     - Each variance is floored at 1 instead of 0, so that no limit is 0 and
       no parameter loses its gain (Specification, Update; Which S are
       refused gives the measured region that keeps every cluster).
     - ``saturate`` (the four lines of this case, each asserted to keep 63
       clusters), the model check's edge tracks, and ``model/sweep_lines.py``
       at these two settings
   * - T7
     - ``MEAS_VAR_Y`` = ``MEAS_VAR_Z`` = 128, ``MEAS_COV_YZ`` = 124 (smaller
       eigenvalue 4 units), one line track from row 0, under the floor of 1.
       The posterior variance along ``y - z`` rounds to 0 while C(y,kappa)
       and C(z,kappa) differ, every pair within its limit and the matrix
       indefinite; C(kappa,kappa) stays at the floor, kappa takes a gain
       along ``y - z``, and the track keeps 58 of 63 clusters. 200 with 196
       keeps 56, and three random lines at 164 with 160 and 128 with 124
       keep 60 to 62.
     - Serious
     - Each written variance carries an allowance of 1 over the step's
       result, at every step (Specification, Update; Which S are refused
       gives the measured region that keeps every cluster and the steps
       that still write an indefinite covariance).
     - ``saturate`` (the six lines of ``correlated_edge``, each asserted to
       keep 63 clusters), the model check's edge tracks and random settings
       on the edge, and ``model/sweep_lines.py --edge``
