Placement after the RTL timing fixes
====================================

The second placement of the complete RTL (commit ``6dd13f4``, with the final
outline of 246.24 by 164.16 um and grid channels of 18.5 um, MULTIPLIERS 8, no
scan flops yet) followed the fixes that the first placement called for (``place_first_rtl.rst``). Global placement
ended with::

    [INFO GPL-0041] Total routing overflow: 145.5468
    [INFO GPL-0042] Number of overflowed tiles: 1071 (0.83%)
    Utilization 56.3% of the core
    Slow corner: WNS -21.0 ps, TNS -93.3 ps

The failing groups left at global placement (ideal clocks, placement
parasitics, slow corner):

==============================================  =========  ==========
Path group                                      Endpoints  Worst (ps)
==============================================  =========  ==========
``u_update`` covariance pair, carry row to sum  5          -21.0
``u_predictor.s00_rows_c3`` to ``pred_s01``     3          -6.0
``u_predictor.params_c3`` to ``pred_params``    9          -3.4
``u_predictor.s00_rows_c3`` to ``pred_s11``     2          -3.0
==============================================  =========  ==========

Before and after, at global placement:

=================  ===============  ==============
Figure             First placement  This placement
=================  ===============  ==============
WNS at SS          -375.3 ps        -21.0 ps
TNS at SS          -26,276 ps       -93.3 ps
Failing endpoints  about 700        20
Row-step latency   44 cycles        39 cycles
=================  ===============  ==============

After detailed placement, timed again in OpenSTA with the slow libraries,
placement parasitics and the functional SDC, the worst slack is -23.5 ps over
24 endpoints, the same groups led by the covariance pair (-23.5 ps) and the
predictor's c3 stage (-8.9 ps). The worst slack is within 5% of the period
(47 ps). Scan flops are not in this
run: the scan swap costs about 18 ps a path and has still to be placed and
timed. The clock trees, routing and hold are not reached.
