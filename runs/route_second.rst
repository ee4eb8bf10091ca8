Second detailed route: a clean route, a detoured clock net and the ECO
======================================================================

This layout comes from the stage inputs of ``3a93e6c``, which are those of
``9566c0b`` and of every later commit up to the ECO stage. Synthesis,
floorplan, placement and the clock trees ran from a fresh clone with an empty
build folder (``context_channel.rst``); global routing, detailed routing, the
ECO, the views, the own checks and sign-off resumed from those stages' recorded
keys with ``make`` (``scripts/stages.py``). The ECO's detailed route, the
finish, the own checks and sign-off were then started by hand with the
commands of the Makefile's recipes, after ``flow/eco_route.tcl`` changed
between the two ECO sessions, and the ECO's key was recorded afterwards. Every
stage ran on twelve threads.

Global and detailed routing
---------------------------

Global routing left 8 overflowed tracks (M2 1, M3 2, M4 3, M6 2), against
7,750 for ``9ef48bf``, with 1,074,000 um of wire, in 11 minutes. With the
context read register beside its pins and the update array's bus registers at
the channel's mouth, the channel no longer overflows.

Detailed routing ended with no violation after 7 iterations, in 1 hour 26
minutes and 41.3 GB at the peak, with 867,643 um of wire and 1,286,478 vias:

=========  ==========
Iteration  Violations
=========  ==========
0          36,731
1          5,892
2          4,280
3          212
4          19
5          8
6          8
7          0
=========  ==========

Routed timing
-------------

The ECO stage extracts the routed block with OpenRCX and sign-off's cut
resistances, and times it in sign-off's functional mode. Before its repair it
read:

============  ==============================================
Check         Slack
============  ==============================================
Setup at SS   -234.0 ps, TNS -30,286 ps, 717 endpoints
Hold at FF    -97.2 ps, 1,252 endpoints
Hold at SS    -90.9 ps
============  ==============================================

After the clock tree the same mode read -30.7 ps of setup and +7.5 ps of hold
with placement parasitics. The largest setup groups were:

==========  ======  =========================================================
Endpoints   Worst   Path
==========  ======  =========================================================
15          -234.0  update array parameter adders, ``carry_row_q`` to
                    ``sum_q``
50          -181.2  update array covariance adders, ``sum_row_q`` to
                    ``sum_q``
231         -145.1  ``trk_ready`` into the track output's beat register
216         -85.7   seed intake beat register into the track output queue
44          -25.7   predictor parameters into ``pred_params``
==========  ======  =========================================================

The worst path launches 142 ps late. Its clock passes
``clknet_3_0_0_clk_regs``, which links a buffer at (81.5, 51.0) um with four
buffers 4 to 35 um away, above the context macros' north edge, and is routed
with 177.7 um of wire against a half-perimeter of 48.0 um. The global router
had already sent it west to x = 27 um and north to y = 93 um (144 guides), round
the crowded mouth of the context channel, and the extra wire adds about 95 ps
to the stage after it. One other clock net, ``delaynet_2_clk``, is routed at
3.6 times its half-perimeter. Over all 1,772 clock nets the routed wire is 1.4
times the half-perimeter. The clock tree's estimate, which takes Steiner
wires on M5, sees none of this.

ECO
---

``make eco`` then ran ``flow/eco.tcl`` (as of ``cd42b90``) and
``flow/eco_route.tcl`` (as of ``72215d9``):

=====================================  ==========================================
Step                                   Result
=====================================  ==========================================
Slew and load repair                   414 nets, 60 cells resized, 171 buffers
Setup repair                           532 endpoints to 28, worst -85.7 ps
                                       (``gen_cov[7]`` adder), 429 cells resized
Hold repair, functional mode           5,487 buffers, ends at -72.5 ps at FF
Hold repair, scan controls free        2,641 buffers, ends at -29.4 ps
Sliced registers set back in size      39 of 1,269
Nets changed                           15,169, of which 6,859 lost their wires
=====================================  ==========================================

The first detailed route of the changed nets alone reached 1,495,531
violations at 30% of its first pass and 45 GB, because the new cells' pins
lay under the wires of unchanged nets, and was stopped. From ``72215d9`` the
stage drops every signal net's wires (114,130 nets) and routes the block on
the guides of its incremental global route. That route took 13 iterations,
from 43,623 violations to 91, in about 100 minutes and 42.2 GB at the peak,
with 948,234 um of wire. All but one of the 91 lie at the first context
macro's pin edge (x = 34 to 36 um, y = 20 to 40 um), where the hold buffers of
the write data stand: 39 end-of-line keep-outs, 25 shorts, 12 end-of-line
spacings, 10 metal spacings and 5 cut spacings.

The repaired and rerouted block is worse than the routed one:

============  ============================  ============================
Check         Routed                        After the ECO
============  ============================  ============================
Setup at SS   -234.0 ps, 717 endpoints      -624.1 ps, 1,058 endpoints
Hold at FF    -97.2 ps                      -27.6 ps
Hold at SS    -90.9 ps                      +6.0 ps
============  ============================  ============================

The worst paths now start at the update array's operand registers. The
output net of ``gen_multiplier[5].operand_b_q[4]``, which gained a hold buffer,
had 31.5 um of wire on the routed block and has 318.1 um after the ECO, so its
SDFHx1 drives 60.4 fF at 791 ps of slew. The incremental global route sent it,
like ``clknet_3_0_0_clk_regs`` before, round the mouth of the context channel.
The hold repair, which the routed clock skew made large, fills that area
further.

Own final checks
----------------

``make final_checks`` on ``6_final.odb`` of the ECO (its first call stopped
because ``check_floorplan.tcl`` looks for the chain file beside the database;
the target now copies it there, and the checks were run again):

=====================================  ==============================================
Check                                  Result
=====================================  ==============================================
Floorplan, keep-out, pins, macros      all targets met
Scan                                   8 chains of 2,151 or 2,152 flops on ``clk``,
                                       1 of 173 on ``axi_clk``, each shifted on the
                                       final netlist
Sliced registers displaced             0 of 1,269
SLVT share                             4,982 of 129,765 cells, 3.8%
LVT flops and clock cells              no SLVT flop or clock-tree cell
Utilization                            63.4% of the 41,494 um2 core
Domains                                ``clk`` mean 425.5 ps, ``axi_clk`` 395.6 ps,
                                       29.8 ps apart, within 30
Four-state reset simulation            passes
=====================================  ==============================================

Sign-off
--------

``signoff run signoff/ktf.toml -j 12 --record`` at ``72215d9``, with the own
final checks beside it. Crossings, rtl and IR drop, which missed on the first
routed layout, now pass: the raw resets reach no register's next state, the
RTL's registers all have partners, and the static drop is 1.37% on VDD and
1.36% on VSS against 4.75% and 4.22% before. Lock, size, placement, design,
structure, bench, grid, coverage, equiv, mutants, macros, gatesim, power,
parasitics and corners pass too. The misses:

============  ==================================================================
Check         Result
============  ==================================================================
slack         setup -624.1 ps at SS on 1,055 endpoints, hold -27.6 ps at FF on
              42 endpoints
electrical    1,067 pins over the slew limit at SS, 2 outputs over their
              capacitance limit
routing       44,499 violations: 28,700 minimum areas (24,973 on M2), 15,698
              corner spacings, 23 shorts and 78 more
lvs           13 shorts, 11 database wires missing from the GDS
drc           the same 11 wires, 32,004 V1 enclosures by M2, 2,378 M3 and 356
              M2 corner spacings and 18 more, on 94 of the die's 468 windows
clocks        13 of 649 port registers more than 47.15 ps from the mean clock
              arrival at SS (``u_context.ctx_word[0]`` by 96.4 ps), clock slew of
              133.4 ps at TT on 2 pins
============  ==================================================================

The run took 58 minutes on twelve jobs and ended SIGNOFF FAIL. The routing
check notes that no wire has a patch: ``flow/eco_route.tcl`` wrote its
database after ``extract_parasitics``, which drops the detailed router's
patches, the likely cause of the minimum-area misses. The script
now writes the database before it extracts; that change has not yet run.
