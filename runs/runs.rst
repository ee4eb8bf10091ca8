Runs
====

One row per run of the flow that decided something. Slack is setup at the slow
corner with placement parasitics and ideal clocks, so hold is not timed before
the clock tree. A dash means the stage was not reached.

===================  =======  ==============  ========  ========  =======  ========  ===  ==========
Run                  Commit   Stage reached   WNS (ps)  TNS (ps)  Hold     Overflow  DRC  Area (um2)
===================  =======  ==============  ========  ========  =======  ========  ===  ==========
first_synthesis      f440367  synthesis       -         -         -        -         -    21,911
place_first_rtl      f440367  global place    -375      -26,276   -        0.85%     -    22,526
place_timing_fixes   6dd13f4  global place    -21       -93       -        0.83%     -    22,766
place_timing_fixes   6dd13f4  detailed place  -23.5     -         -        -         -    22,769
place_scan           4bb8c95  global place    -46.1     -2,423    -        -         -    -
place_scan           4bb8c95  detailed place  -55.2     -4,078    -        -         -    -
place_scan           1746159  place repair    -41.9     -227      -        -         -    -
clock_tree           1746159  clock tree      -163.2    -222      -15.8    -         -    -
clock_tree           9732150  global route    -         -         -        2,126     -    -
route_first          9732150  sign-off        -202.5    -27,350   -197.0   -         177  -
track_ready          392fb56  place repair    -23.8     -4,026    -        -         -    -
track_ready          392fb56  clock tree      -66.3     -18,262   -32.9    -         -    -
track_ready          392fb56  global route    -         -         -        2,170     -    -
port_buffers         b25a37e  place repair    -13.5     -61       -        -         -    -
port_buffers         b25a37e  clock tree      -40.0     -8,794    -32.9    -         -    -
port_buffers         b25a37e  global route    -         -         -        2,154     -    -
context_channel      9ef48bf  synthesis       -         -         -        -         -    22,444
context_channel      9ef48bf  global place    -66.3     -11,300   -        2.83%     -    -
context_channel      9ef48bf  place repair    -39.7     -3,636    -        -         -    -
context_channel      9ef48bf  clock tree      -82.8     -17,035   7.6      -         -    -
context_channel      9ef48bf  global route    -         -         -        7,750     -    -
context_channel      871b1be  global place    -80.5     -15,289   -        3.38%     -    -
context_channel      51d45f1  synthesis       -         -         -        -         -    22,450
context_channel      51d45f1  global place    -109.2    -7,952    -        1.58%     -    -
context_channel      3a93e6c  global place    -81.5     -5,468    -        1.29%     -    -
context_channel      3a93e6c  place repair    -5.9      -39       -        -         -    -
context_channel      3a93e6c  clock tree      -30.7     -3,534    7.5      -         -    -
route_second         3a93e6c  global route    -         -         -        8         -    -
route_second         3a93e6c  detailed route  -234.0    -30,286   -97.2    -         0    -
route_second         72215d9  sign-off        -624.1    -86,130   -27.6    -         91   -
grt_closure          3a93e6c  global route    -239.0    -45,005   -92.3    8         -    -
grt_closure          1354253  clock tree      -18.3     -417      8.7      -         -    -
grt_closure          0bf8c47  global route    -69.8     -458      -0.1     78        -    -
context_arrangement  e72c163  global place    -118.9    -6,260    -        0.60%     -    -
context_arrangement  e72c163  place repair    -30.1     -120      -        -         -    -
clock_tree_levels    f3df1a0  clock tree      -18.4     -1,626    12.0     -         -    -
helix_budget         1bfe945  synthesis       -         -         -        -         -    30,863
closure_flow         5db9d0b  synthesis       -         -         -        -         -    22,556
closure_flow         5db9d0b  place repair    +1.3      0         -        -         -    -
closure_flow         599121f  clock tree      +0.1      0         +15.0    -         -    -
closure_flow         599121f  global route    -15.4     -18.7     -55.2    85        -    -
route_third          cd8837a  clock tree      +0.1      0         +15.0    -         -    -
route_third          cd8837a  global route    -8.8      -8.8      -23.0    117       -    -
route_fourth         2b36691  global route    -1.7      -3.7      -0.7     117       -    -
route_fourth         560a299  sign-off        -29.0     -1,404    -8.6     -         0    -
eco_reroute          ab86aa5  sign-off        -23.6     -644      -10.5    -         1    -
eco2                 7f06abe  detailed route  -12.1     -12       -15.4    -         167  -
eco2                 7f06abe  sign-off        -12.1     -12       -15.4    -         10   -
eco3                 08d33d7  detailed route  -94.6     -111      -49.6    -         0    -
eco3                 fe8cd46  detailed route  -36.8     -88       -15.3    -         0    -
eco3                 fe8cd46  sign-off        -36.8     -88       -15.3    -         0    -
mended_rtl           2029c73  synthesis       -         -         -        -         -    22,652
mended_rtl           2029c73  global place    -34.6     -245      -        -         -    -
mended_rtl           2029c73  place repair    -19.1     -24       -        -         -    -
mended_rtl           2029c73  clock tree      +0.2      0         +15.0    -         -    -
mended_rtl           2029c73  global route    -40.6     -49       -34.7    76        -    -
mended_rtl           2029c73  detailed route  -         -         -        -         0    -
mended_rtl           2029c73  sign-off        -14.4     -81       -36.9    -         0    -
covariance_bound     02a2107  synthesis       -         -         -        -         -    23,356
covariance_bound     02a2107  global place    -97.1     -6,533    -        -         -    -
covariance_bound     02a2107  place repair    -64.2     -536      -        -         -    -
covariance_bound     02a2107  clock tree      -82.6     -3,420    +15.0    -         -    -
covariance_bound     dbe6744  global route    -155.2    -2,727    -8.4     83        -    -
covariance_bound     dbe6744  repair step     -282.1    -5,768    +14.7    -         -    -
covariance_bound     7dc056d  detailed route  -         -         -        -         0    -
covariance_bound     7dc056d  sign-off        -67.2     -508      -7.4     -         0    -
pair_limit           51707ed  synthesis       -         -         -        -         -    24,603
pair_limit           51707ed  place repair    -66.6     -         -        -         -    -
pair_limit           b109b62  synthesis       -         -         -        -         -    23,417
pair_limit           b109b62  place repair    -45.1     -808      -        -         -    -
pair_limit           ccc97c7  synthesis       -         -         -        -         -    23,457
pair_limit           ccc97c7  global place    -96.3     -4,169    -        -         -    -
pair_limit           ccc97c7  place repair    -37.5     -210      -        -         -    -
pair_limit           ccc97c7  clock tree      -52.3     -513      +15.0    -         -    -
pair_limit           ccc97c7  global route    -94.1     -1,731    -        63        -    -
limit_modules        971c91a  synthesis       -         -         -        -         -    23,714
limit_modules        971c91a  global place    -67.5     -1,166    -        -         -    -
limit_modules        971c91a  place repair    -0.6      -2        -        -         -    -
limit_modules        971c91a  clock tree      +0.1      0         +15.0    -         -    -
limit_modules        971c91a  global route    -11.5     -22       -        128       -    -
limit_modules        971c91a  repair step     -24.4     -314      +15.0    -         -    -
limit_modules        971c91a  detailed route  -         -         -        -         0    -
limit_modules        971c91a  sign-off        -27.4     -627      +2.5     -         0    -
variance_floor       5517796  synthesis       -         -         -        -         -    23,788
variance_floor       5517796  global place    -63.9     -1,953    -        -         -    -
variance_floor       5517796  place repair    -8.8      -17       -        -         -    -
variance_floor       5517796  clock tree      -19.3     -48       +15.0    -         -    -
variance_floor       5517796  global route    -61.3     -867      -        81        -    -
variance_floor       5517796  repair step     -75.5     -1,764    +15.0    -         -    -
variance_allowance   8d4a434  synthesis       -         -         -        -         -    23,867
variance_allowance   8d4a434  global place    -20.3     -134      -        -         -    -
variance_allowance   8d4a434  place repair    -5.9      -10       -        -         -    -
variance_allowance   8d4a434  clock tree      +0.03     0         +15.0    -         -    -
variance_allowance   8d4a434  global route    +0.07     0         -        133       -    -
variance_allowance   8d4a434  repair step     -240.7    -1,679    +14.5    -         -    -
variance_allowance   8d4a434  detailed route  -         -         -        -         0    -
variance_allowance   8d4a434  sign-off        -222.2    -2,122    +3.0     -         0    -
===================  =======  ==============  ========  ========  =======  ========  ===  ==========

Overflow is the share of global-placement tiles whose routing estimate
overflows, and at global routing the router's total overflow in tracks after
its first route. Hold is the worst hold slack at FF in ps, timed from the
clock tree on. The global route rows of grt_closure are timed on the global
routes, in sign-off's functional mode. Area is the design area that the flow
reports, macros included. The context_arrangement rows are the arrangement
with the second context macro turned to MY. The global route row of
closure_flow is timed in the flow's own mode after its setup repair, where its
hold repair was stopped, and so is that of route_third, whose hold figure is
the repair's own, with its 15 ps margin. The mended_rtl rows are the layout of the current RTL, built by
the flow's own stages with no ECO: its place repair, clock tree and global
route rows are the flow's own mode (the clock tree's hold is the repair's
result against its 15 ps margin), and its sign-off row gives setup at the
register endpoints, without the outputs, whose worst is -65.6 ps. The covariance_bound rows are the layout of the RTL
with the covariance bound: its clock tree TNS is the repair's sum over
endpoints, its global route row is the flow's own mode after its repairs, and
its repair step row is the step at the end of global routing
(``flow/grt_repairs.tcl``), in sign-off's functional mode with global-route
parasitics and hold with the scan controls free, and its sign-off row gives
setup at the register endpoints, without the outputs, whose worst is
-281.0 ps. The global route row of route_fourth is timed in
sign-off's functional mode (``make grt_timing``), and its sign-off row is the
routed layout before the ECO (``-D variant=base``). The sign-off row of
eco_reroute is the layout after the ECO, whose detailed route drops every
signal wire and routes the block again. The detailed route row of eco2 is the second
ECO's layout, whose route keeps the wires of every net it did not change, in
the flow's extraction in sign-off's functional mode; DRC there is the
router's own count. Its sign-off row is ``--only slack,clocks,electrical`` and,
at ``08d33d7``, ``--only routing`` on that layout: 10 of the router's 167
markers are real. The detailed route rows of eco3 are the third ECO's two
runs, in the flow's extraction in sign-off's functional mode; DRC there is
what the router's checker, run afresh on the windows of the router's 158
markers, confirmed. The sign-off row of eco3 is ``--only
slack,clocks,electrical,routing,drc,lvs`` on the second run's layout, the
final one. The limit_modules rows are the layout of the RTL with the
covariance limit's two modules kept whole in synthesis, built by the flow's
stages with no ECO: its place repair, clock tree and global route rows are
the flow's own mode (the clock tree's hold is the repair's result against its
15 ps margin, and its global route row is the flow's setup repair before its
hold repair), its repair step row is the step at the end of global routing in
sign-off's functional mode with global-route parasitics, and its sign-off
row gives setup over every endpoint (outputs met). The variance_floor rows
are the layout of the RTL with each variance floored at 1, timed as the
limit_modules rows, and so are the variance_allowance rows, the layout of the
RTL whose written variances carry an allowance of 1.
