First synthesis at full size
============================

The first synthesis of the complete RTL, at MULTIPLIERS = 8, with the flow's
settings in ``flow/config.mk`` (ASAP7 LVT and SLVT, slow corner, empty adder
map, ``-noabc``) gave this netlist.

============================  ==========
Figure                        Value
============================  ==========
Cells                         102,478
Buffers among them            7,179
Flip-flops                    15,178
Clock gates                   11
Standard-cell area            13,181 um2
Macro area                    8,730 um2
============================  ==========

Cells by unit, against the plan, from syntheses of each unit alone (ASAP7
LVT at the slow corner, except the control units, which are counted in generic
gates), and flip-flops counted by instance name in the flat netlist:

=====================================  =======  =========  ======
Unit                                   Planned  Measured   Flops
=====================================  =======  =========  ======
``ktf_update_array`` (8 multipliers)   14,000   39,750     4,081
``ktf_candidate_search``               10,000   27,444     3,433
``ktf_predictor``                      4,500    11,871     1,587
``ktf_reciprocal``                     7,000    8,117      1,134
Control units and top                  10,000   12,250     4,943
=====================================  =======  =========  ======

The measured sizes are about twice the plan's. One shared 18x18 multiplier maps
to about 2,030 cells, where the plan allowed 1,500 with its muxes and
accumulator, and the step pipelines carry the predicted state and covariance
(390 bits) in flip-flops for up to 31 cycles. MULTIPLIERS therefore stays at 8:
the rule sets it from 8 to 12 to come nearest 50,000 placed cells, and 8 is
already above that, while fewer than 8 would miss one step every 8 cycles. The
planned size in the specification is corrected to the measured one. The
locked ceiling of 100,000 cells holds buffers and ties aside (95,299 logic
cells).

The outline follows from the synthesized area at 54% and 3:2: a core of
246.24 by 164.16 um (40,423 um2), with a die of 250.56 by 168.48 um.
