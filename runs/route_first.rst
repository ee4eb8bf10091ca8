First detailed route, GDS and whole sign-off run
=================================================

The global route of ``clock_tree.rst`` (flow of commit ``9732150``, RTL of
``1357e54``) went on through detailed routing, fill, the final report and
GDS, resumed at the stage boundaries with the ORFS ``do-`` targets, since
``make`` would first have synthesized the newer RTL. The views, the own final
checks and the whole ``signoff run`` then ran on that layout, with the bench,
RTL and sign-off configuration of the commit that records this run. That RTL
differs from the laid-out one only in the track output of ``392fb56``, whose
function at the ports is unchanged.

Detailed routing
----------------

Eight threads, 12 iterations after the first (``DETAILED_ROUTE_END_ITERATION``),
3 hours 32 minutes, 39.8 GB at the peak.

=========  ==========
Iteration  Violations
=========  ==========
0          44,428
1          7,229
2          5,557
3          698
4          497
6          461
8          395
10         296
11         292
12         177
=========  ==========

All 177 that remain lie between x = 60 and 70 um and below y = 35 um, on the
pin edge of the second context macro in the context channel: 107 shorts, 52
end-of-line keep-outs, 11 cut spacings, 4 metal spacings and 3 end-of-line
spacings, 124 of them on M6. This is where global routing overflowed
(``track_ready.rst``, Congestion).

Layout
------

.. image:: ktf_route.png
   :width: 600

Drawn from ``6_final.def`` with ``scripts/place_image.py``.

The flow's final report ran its own static IR analysis, with the stock
activity and supply points rather than the specification's workload, and read
a worst drop of 200 mV on VDD and 209 mV on VSS, highest in the context
channel, around the keep-out and in a band west of the centre.

Timing ECO
----------

``flow/eco.tcl`` was run on this routed database (``make eco``'s command).
With OpenRCX parasitics it read, before any change:

============  ==========
Check         Slack (ps)
============  ==========
Setup at SS   +45.8
Hold at FF    -77.0
Hold at SS    -100.8
============  ==========

The 4,725 hold endpoints start mostly at the control registers, where data
crosses between ``clk`` and ``axi_clk``. The setup repair found nothing to
do. The hold repair took the worst endpoint from -100.8 ps to -34.9 ps within
40 passes and then held at -34.7 ps on ``u_csr.axil_rdata[10]`` for over
2,800 passes, so the run was stopped before detailed routing. The ECO stage
has therefore not produced a database yet.
