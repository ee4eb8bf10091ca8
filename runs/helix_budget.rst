Helix step: built and verified, too large for the outline
==========================================================

The predictor of the frozen RTL steps a parabola in x with slopes per row,
which places the crossing 8% short in y at an azimuth of 0.5 rad (design
review, case S2). The helix step was specified, modelled, built and tested on
the branch ``helix`` (commit ``1bfe945``), and then synthesized with the flow.
It works, but it does not fit the fixed outline, so it is not merged. The RTL
on main is unchanged and ``helix_step`` stays in signoff/pending.

The design
----------

The parameters become ``y``, ``z``, ``sin(phi)``, ``tan(lambda)`` and the
curvature in inverse row pitches, with ``|sin(phi)| < 3/4`` and
``|kappa| < 1/32`` accepted. The step and its Jacobian are read from tables
of the mid sine ``u = sin(phi) + kappa/2``, with terms in ``kappa`` and
``kappa^2``, so that the crossing, the arc length and every Jacobian entry
come out of one tree each. The covariance is propagated as ``F C F^T`` in two
levels of products: the rows of y and z of ``F C`` (22 products), then the
2x2 block on the path to ``S`` (8 products). The other twelve terms are sums
of the first level. The scattering term uses the step's path length.

The requirements fix the reciprocal as a 64-entry seed table and two Newton
steps. A design with an interpolated table would have saved five cycles, and
the review of the changed sections reported it as a departure, so the seed
and two Newton steps stand. The second step takes its error as the square of
the first step's, so only one product of each reciprocal is two stages deep.

With that, ``S`` must leave the predictor at c9 for ``1/det`` to arrive at
c17 and the write-back to stay at c39 at MULTIPLIERS 8 and at c40 at 7. The
22 first-level products then start in one cycle, on 24 shared multipliers of
the predictor's own that are busy in three of every eight cycles.

Verification on the branch
--------------------------

=============================================  ========================================
Check                                          Result
=============================================  ========================================
Model against exact arithmetic                 ``make model-check`` passes, every check
                                               caught its planted fault
The model's step against the helix, 889,362    y' within 3.93e-5, z' within 1.34e-4
                                               length units, ``sin(phi')`` exact
Unit benches, every legal MULTIPLIERS          pass, bit for bit against the model
Predictor against a double-precision helix     596 steps pass, and 596 of 596 fail on
(``make helix``)                               the parabolic step of ``07deb43``
``+test=helix``, clusters on a helix           pass, final curvature within 1.1e-5;
                                               11 errors on ``07deb43``
Sign-off ``design``, ``bench``                 14 of 14, 16 of 16; 7.999 cycles per
                                               step, latency 39
Sign-off ``coverage``                          99.9% of lines, 99.2% of branches
Sign-off ``mutants``                           27 of 30, control 19 of 20
=============================================  ========================================

The design's specification sections were reviewed against the requirements
alone. Seven findings came back, each with a failing case: two scattering
terms that saturated or rounded to zero, the reciprocal method, the latency at
MULTIPLIERS 6, the second level's 18-bit operands, an uncounted squarer and
the reading of "within 40 cycles". The branch fixes or records each one.

Size
----

``make synth`` on the branch, against main with the track link queue:

===================  ==========  ====================  ====================
Design               Cells       Area with macros      Share of the core
===================  ==========  ====================  ====================
main                 104,192     22,539.0 um2          54.3%
branch ``helix``     174,309     30,863.2 um2          74.4%
===================  ==========  ====================  ====================

The core is 249.48 x 166.32 um (41,494 um2), fixed with the outline. At 74.4%
after synthesis the placed design lies well over the 62% that the floorplan
check allows, and the cell count is over the ceiling of 150,000. The predictor
alone maps to 80,044 cells and 10,200 um2, against 14,410 and 2,062 um2, and
the reciprocal unit to 11,553 cells against 7,708. A first timing estimate of
the predictor with ideal wires misses 943 ps by 300 ps, mostly in the row sums
of the first level and in ripple adders that the mapping chose.

A version with 12 shared multipliers, the first level spread over two cycles,
mapped the predictor to 59,898 cells. It gives ``S`` at c10, one cycle later,
which would move ``1/det`` to c18 and the write-back to c41 at MULTIPLIERS 7.

What is open
------------

The exact Jacobian puts all 30 propagation products on the path to ``S``.
Within the 40-cycle bound, with the required reciprocal and the update array
unchanged, they have about four cycles, so the multipliers that this takes do
not fit the outline. One of the targets has to move before the helix step can
be merged: the latency bound (the products time-shared on a few multipliers),
the precision of the Jacobian's operands (narrower multipliers, about a third
less area), or the outline. Nothing of this was placed or routed.
