Track output on trk_ready, LVT clock cells, second global route
===============================================================

Commit ``392fb56`` changed the track output so that ``trk_ready`` no longer
reaches a clock-gate enable, and kept flops and clock-tree cells LVT in the
repairs. ``make signoff`` ran from a fresh clone of that commit, with seven
threads, through synthesis, floorplan, placement, clock trees and global
routing, and was stopped when detailed routing began, because the detailed
routing of the earlier run (``route_first.rst``) held about 37 GB and two
cannot run side by side on this machine.

Stages
------

==================================  ==============================================
Stage                               Result
==================================  ==============================================
Synthesis                           103,843 cells, 22,537.7 um2 with the macros
Scan                                8 chains of 2,169 or 2,170 flops, 1 of 173
Global placement                    60.1% of the core; -135.2 ps, TNS -28,199 ps
Detailed placement and repair       -23.8 ps, TNS -4,026 ps
Own checks on the placed database   floorplan targets met, 0 of 832 sliced
                                    registers displaced, X-RESET PASS on the
                                    synthesized netlist
Clock trees                         ``clk`` mean 388.4 ps; ``axi_clk`` 149.5 ps,
                                    then 390.8 ps with 10 balance buffers
SLVT cells swapped to LVT           315 before the repair after the tree, 0 after
Repair after the tree               setup 569 to 566 endpoints, 15,232 hold buffers
Global routing                      2,170 overflowed tracks (M6 1,001),
                                    1,266,415 um
==================================  ==============================================

Slack after the clock tree
--------------------------

OpenSTA on ``4_cts.odb``, functional mode with scan held off, placement
parasitics, clock wires on M5:

===========  ========  =========  =========
Check        WNS (ps)  TNS (ps)   Endpoints
===========  ========  =========  =========
Setup at SS  -66.3     -18,261.9  567
Hold at FF   -32.9     -456.0     41
Hold at SS   -22.7     n/a        15
===========  ========  =========  =========

The clock gate's miss of 162.7 ps on one endpoint is gone, but ``trk_ready``
now misses the beat register's 256 inputs by up to 66.3 ps. The worst path
spends 395.5 ps from the port as follows:

==========================================  ========
Part of the path                            Delay
==========================================  ========
Port to its input buffer (27.5 fF of wire)  85.5 ps
Input buffer                                26.4 ps
Load-enable logic (AO21, AO21, INV, OR3)    133.6 ps
Three buffers of the 256-way fan-out        110.8 ps
Beat select (OA222, INV)                    39.2 ps
==========================================  ========

Synthesis merged the two next states into a load enable, so ``trk_ready``
passes four gates before its fan-out. The input buffer sits far from its
pin, and the beat registers are spread over 150 x 90 um between the context
store and the east edge. The hold misses are all scan inputs, as before.

Congestion
----------

Counted by 10 um tiles from the first global route's congestion report
(``route_first.rst``), the overflow lies between x = 30 and 70 um and below
y = 40 um, that is in the context channel and over the west edge of the
second context macro. M6 is the only horizontal layer over the macros, and it
carries 1,001 of the 2,170 overflowed tracks here. The context read register
``ctx_word`` (437 flops) sits east of the macros, centred at x = 137.8 um, so
each macro output crosses the second macro on its way there.

Port buffers at their pins
--------------------------

The same synthesis, floorplan and global placement went on through detailed
placement, clock trees and global routing with each port's buffer moved
beside its pin before the repair after detailed placement (commit
``b25a37e``; 701 buffers moved), seven threads:

============================================  ==================  ==================
Figure                                        ``392fb56``         With the move
============================================  ==================  ==================
Repair after detailed placement, setup at SS  -23.8 ps, TNS       -13.5 ps, TNS
                                              -4,026 ps           -61.4 ps
After the clock tree, setup at SS             -66.3 ps, 567       -40.0 ps, 501
                                              endpoints           endpoints
After the clock tree, TNS at SS               -18,261.9 ps        -8,793.6 ps
After the clock tree, hold at FF              -32.9 ps            -32.9 ps
Global routing overflow                       2,170 (M6 1,001)    2,154 (M6 996)
============================================  ==================  ==================

The worst paths after the tree are still ``trk_ready`` into the beat
register. The overflow, in the context channel, is unchanged. This placement
was not routed in detail.
