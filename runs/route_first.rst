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
That first version extracted with OpenRCX but never handed the parasitics to
the timer, so its figures (setup +45.8 ps, hold -77.0 ps at FF and -100.8 ps
at SS) were timed without wires and are void. Once it wrote the extracted SPEF
and read it back for each corner (``0380e3d``), it read on this
database exactly what sign-off read:

============  ==========
Check         Slack (ps)
============  ==========
Setup at SS   -202.5
Hold at FF    -197.0
Hold at SS    -214.0
============  ==========

On that database the setup repair took the worst setup slack from -202.5 ps
to -149.8 ps and the violating endpoints from 567 to 27, and the hold repair
inserted 4,756 buffers and ended at -164.6 ps on
``u_scheduler.writeback_word[181]``, whose gated clock arrives 300 ps after
its launch. The legalization after the repair then failed: repair had resized
sliced registers, which are fixed, beside locked neighbours. From ``3a93e6c``
the stage gives those registers back their sizes (22 of 832 here), and the
legalization passed. The repair had changed 14,680 nets, and 6,712 of them lost
their wires. The detailed route of those nets, on four threads, grew to 47 GB
within the first fifth of its first pass and was killed by the kernel for lack
of memory, so the stage has not yet produced a database.

Own final checks
----------------

The views (LEF abstract, SPEF, Liberty at SS and at FF, each in a session of
its own, netlist and SDC) were written, and the own checks ran on
``6_final.odb``:

=====================================  ==============================================
Check                                  Result
=====================================  ==============================================
Floorplan, keep-out, pins, macros      all targets met
Sliced registers displaced             0 of 832
SLVT share                             5,350 of 123,594 cells, 4.3%
Signal layers                          nothing on M8 or M9
Utilization                            64.1% of the 40,423 um2 core
LVT flops and clock cells              238 SLVT flops, 1 SLVT buffer and 292 SLVT
                                       dummy loads in the trees (missed)
Domains                                ``clk`` mean 401.3 ps, ``axi_clk`` 397.4 ps,
                                       -3.9 ps apart
Scan shift on the final netlist        9 of 9 chains
Four-state reset simulation            X-RESET PASS
=====================================  ==============================================

Sign-off
--------

``signoff run signoff/ktf.toml -j 10 --record``. The misses, each also in
``signoff/pending``:

============  ==================================================================
Check         Result
============  ==================================================================
structure     12 constant outputs and 39 unread inputs not listed under
              ``[[allow]]``; passes with them listed (``--only structure``
              on the same layout)
crossings     the raw ``axi_rst_n`` and ``rst_n`` reach logic ahead of flops
              other than their synchronizers (184 first stages)
lvs           29 shorts in the context channel
routing       the detailed router's violations in the context channel
ir            4.75% on VDD (33.3 mV) and 4.22% on VSS, against 3%, worst at
              x = 38 to 58 um near the south edge
slack         setup -202.5 ps at SS (637 endpoints, the update array's
              multipliers), hold -214.0 ps at SS and -197.0 ps at FF,
              ``axi_rst_n`` removal in shift mode -43.1 ps
electrical    2,366 pins over the slew limit at SS, the worst 1.21 ns on scan
              enables of the update array, and 4 flop outputs over 46.08 fF
clocks        port registers up to 184.4 ps from the mean (``ctx_word[45]``),
              and clock slew up to 196 ps on 7 pins
rtl           3,992 of 18,860 register next states and 20 of 1,130 macro inputs
              not matched to the RTL, with 1,468 RTL registers without a partner
============  ==================================================================

Lock, design, bench, coverage, mutants, gatesim (both netlists), size, equiv,
placement, macros, grid, antenna (the kit has no antenna rules), power
(108.8 mW), drc (89 of 442 windows), corners, parasitics, sdc, constrained,
exceptions and goals passed. The run took 73 minutes on ten cores and ended
SIGNOFF FAIL, since the pending list still held rows for checks that now pass
(the list is corrected since) and ``rtl`` was not listed. Its 15 figures are
in ``runs/signoff.csv``. Most misses gather in the context channel, where the
routing is overfull.
