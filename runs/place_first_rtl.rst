First placement of the complete RTL
===================================

The first run of the flow on the complete RTL (commit ``f440367``, MULTIPLIERS
8, before scan insertion) used a deliberately loose core of 292 by 194 um to
learn the long paths before the outline was fixed. Global placement ended with
these lines::

    [INFO GPL-0041] Total routing overflow: 140.8810
    [INFO GPL-0042] Number of overflowed tiles: 1537 (0.85%)
    Utilization 39.7% of the core
    Slow corner: WNS -375.3 ps, TNS -26275.5 ps

Detailed placement was then stopped by the floorplan check, as it should be on
that core::

    FAIL utilization: 39.7% of the core by cells and macros, sized at 54%, allowed 49% to 62%

The failing endpoints at global placement, grouped by start and end register
(ideal clocks, placement parasitics, slow corner):

==========================================================  =========  ==========
Path group                                                  Endpoints  Worst (ps)
==========================================================  =========  ==========
``trk_ready`` to ``u_scheduler.track_count``                25         -375
``u_update`` products to covariance sums                    85         -132
``trk_ready`` to ``u_scheduler.outstanding_a``              7          -103
``u_update`` products to gain sums                          18         -101
``u_context.ctx_word`` to ``u_predictor.early_bank``        112        -99
``u_update`` products to parameter sums                     25         -91
``u_search.lane_weight_shift`` to each lane's ``weighted``  96         -73
``trk_ready`` to ``u_track_out.out_beat``                   37         -68
==========================================================  =========  ==========

Diagnosis. ``trk_ready`` arrives 515 ps into the cycle and was used by the
track counter and the outstanding-track counts as well as by the output
register's load enable. The update array adds two 36-bit products, rounds by a
variable shift and saturates in one cycle. The predictor's first stage does
its shifted sums right behind the context macros' read register, a long wire
away. One weight-shift register drives the shifters of all eight lanes.

Fixes that followed: the counters take a registered copy of the handshake, the
lanes get their own copies of the shift, the predictor's first stage is
lightened, and the update array's sums are split. The outline was fixed at
246.24 by 164.16 um from the synthesized area (``runs/first_synthesis.rst``).
