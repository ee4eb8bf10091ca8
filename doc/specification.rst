Scapolite-KTF specification
===========================

``ktf`` is the Kalman track-following engine of a TPC tracking processor. The
processor holds 36 engines, one for each sector of the chamber. This document
describes how the engine works, how its arithmetic is defined, how it is built
and how it is laid out. The ports, the link formats and the control registers
are in Scapolite-KTF interface, and this document does not repeat them.

The block is a flat hard macro on ASAP7. It closes at 1.06 GHz (943 ps) at the
SS corner, 0.63 V and 100 C, and meets hold at SS and FF. It holds ten SRAM
macros. The required size is about 50,000 placed cells, and the block misses
it (section Measured cell counts).

The arithmetic is defined bit for bit by ``model/ktf_model.py``. The RTL must
give exactly the same integers. Every format and rule of the model is stated
below, so you can check a unit against this document and the model together.

The design
----------

Track model
~~~~~~~~~~~

A sector has 64 pad rows, numbered 0 to 63, at a pitch of one length unit.
The coordinate ``x`` runs across the rows, ``y`` along a row and ``z`` along
the beam. Both ``y`` and ``z`` of the sector run from 0 to 64 length units.

A track is described at a row by five parameters. ``y`` and ``z`` are its
position, ``phi`` and ``t`` are its slopes ``dy/dx`` and ``dz/dx`` per row,
and ``kappa`` is the change of ``phi`` per row. One row step moves the track
from row ``r`` to row ``r + 1``::

    y'     = y + phi + kappa/2
    z'     = z + t
    phi'   = phi + kappa
    t'     = t
    kappa' = kappa

In ``y`` the track is a parabola in ``x``, which is the second-order form of a
helix step. Along with the parameters, each track carries the 5 by 5
covariance matrix of their errors.

A row step
~~~~~~~~~~

A track lives in a slot of the context store. Its row steps are issued by the
scheduler, one step every issue interval (II) cycles, and steps of different
tracks overlap in the pipeline. A step runs through these units in order.

1. The scheduler reads the track's state from the context store, together
   with the settings set of its buffer.
2. The predictor moves the parameters and the covariance one row on. It adds
   the multiple-scattering term and forms the covariance ``S`` of the
   predicted position against a measurement. It flags a track that leaves the
   sector and computes the 2x2 bin neighbourhood to search.
3. The cluster grid reads the eight cluster places of that neighbourhood in
   the next row, one word from each of its four banks.
4. The reciprocal unit forms the scales of the two lane axes from the diagonal
   of ``S``, and the inverse of the determinant of ``S``.
5. The candidate search scores the eight clusters in eight lanes and the
   minimum tree picks the best cluster inside the window.
6. The update array computes the Kalman gain and updates the parameters and
   the covariance if a cluster was found. Otherwise the predicted state passes
   through.
7. The scheduler writes the new state back, counts a hit or a miss, and
   applies the end rules. A finished track is read out later and sent on the
   track link by the track output.

An event
~~~~~~~~

An event is handled in this order.

1. The grid loader writes the 512 beats of event ``n`` into buffer ``n mod 2``.
   The buffer goes from free to loading, and to full after the last beat.
2. Seed intake accepts the event's seeds once the buffer is full and a track
   slot is free. It copies the settings into the buffer's set at the first
   seed-link beat of the event and writes each seed into a free slot.
3. The tracks step row by row, each reading its own buffer, until each meets an
   end rule.
4. The end-of-event seed beat closes the event, and the buffer goes to draining.
   Where a core reset lost that beat, the first seed-link beat of a later event
   for the same buffer closes the event instead.
5. After the last track of the event and the end-of-event track beat have left,
   the buffer is free and can take event ``n + 2``.

A load waits only on older tracks, never on the seed link. Scapolite-KTF
integration notes, section Driving the links, gives what this means for the
sender.

Number formats
--------------

``Fk`` below means a two's complement or unsigned integer with ``k`` fraction
bits.

================================  =====  ======  ==========  ===========================
Quantity                          Width  Signed  Format      Unit
================================  =====  ======  ==========  ===========================
``y``, ``z``                      24     yes     F16         length
``phi``, ``t``                    24     yes     F20         length per row
``kappa``                         24     yes     F20         change of slope per row
Cluster ``y``, ``z``              16     no      F10         length
Covariance term ``C(i,j)``        18     yes     F(e_i+e_j)  product of the two units
``MEAS_VAR_Y``, ``MEAS_VAR_Z``    18     no      F14         length squared
``MEAS_COV_YZ``                   18     yes     F14         length squared
``MS_COEF``                       18     no      F13
``WINDOW``                        12     no      F2          squared residual over its
                                                             variance
Lane residuals ``ry``, ``rz``     24     yes     F16         length
Update residuals                  18     yes     F12         length
Gain ``K(i,y)``, ``K(i,z)``       18     yes     F(e_i+5)    unit of ``i`` per length
================================  =====  ======  ==========  ===========================

The reset values of the settings give a measurement error of 0.1 length units
(164 is 0.0100), a window of three standard deviations on each axis, and a
scattering factor of 0.0117.

Error scale
~~~~~~~~~~~

The covariance uses its own fraction bits. Each parameter ``i`` has an
error-scale fraction ``e_i``, and term ``C(i,j)`` is stored with
``e_i + e_j`` fraction bits.

==========  ====  ====  ====  ====  =======
Parameter   y     z     phi   t     kappa
==========  ====  ====  ====  ====  =======
``e_i``     7     7     11    11    15
==========  ====  ====  ====  ====  =======

================================================  =============
Terms                                             Fraction bits
================================================  =============
yy, yz, zz                                        14
y-phi, y-t, z-phi, z-t                            18
y-kappa, z-kappa, phi-phi, phi-t, t-t             22
phi-kappa, t-kappa                                26
kappa-kappa                                       30
================================================  =============

The largest 18-bit variance, 131071, is a standard deviation of 2.83 length
units in ``y`` and ``z``, 0.177 in ``phi`` and ``t``, and 0.0111 in ``kappa``.

In these units an entry ``F(a,b)`` of the transport matrix becomes
``F(a,b) * 2^(e_a - e_b)``. The row step has ``F(y,phi) = F(z,t) =
F(phi,kappa) = 1`` and ``F(y,kappa) = 1/2``, so the scaled entries are
``2^-4``, ``2^-4``, ``2^-4`` and ``2^-9``, and the diagonal stays 1. Every
entry is a power of two, so each propagated term is a sum of shifted
covariance terms. Propagation needs adders and shifts, and no multiplier. The
model writes the matrix times ``2^9``, with entries 512, 32 and 1.

Arithmetic
----------

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

Every narrowing rounds half up and then saturates::

    rnd(x, n) = (x + 2^(n-1)) >>> n      arithmetic shift, rnd(x, 0) = x
    sat(x, w) = x clamped to the w-bit signed range

The formulas below show every ``rnd`` and ``sat`` of the model. Sums between
them are exact, at full width.

Prediction
~~~~~~~~~~

::

    y'     = sat(y + rnd(phi, 4) + rnd(kappa, 5), 24)
    z'     = sat(z + rnd(t, 4), 24)
    phi'   = sat(phi + kappa, 24)
    t'     = t
    kappa' = kappa

A shift of 4 takes an F20 slope to F16, and one more bit halves ``kappa``.

The track leaves the sector when ``y'`` or ``z'`` lies outside ``0 <= p <
2^22`` (0 to 64 length units).

Covariance propagation
~~~~~~~~~~~~~~~~~~~~~~

Each term is the old term plus a rounded increment. The increment is a sum of
terms shifted left, rounded once by 18 bits::

    yy          C(y,y)         + rnd(2^15 C(y,phi) + 2^10 (C(y,kappa) + C(phi,phi))
                                     + 2^6 C(phi,kappa) + C(kappa,kappa), 18)
    yz          C(y,z)         + rnd(2^14 (C(y,t) + C(z,phi)) + 2^10 C(phi,t)
                                     + 2^9 C(z,kappa) + 2^5 C(t,kappa), 18)
    y-phi       C(y,phi)       + rnd(2^14 (C(y,kappa) + C(phi,phi))
                                     + (2^10 + 2^9) C(phi,kappa) + 2^5 C(kappa,kappa), 18)
    y-t         C(y,t)         + rnd(2^14 C(phi,t) + 2^9 C(t,kappa), 18)
    y-kappa     C(y,kappa)     + rnd(2^14 C(phi,kappa) + 2^9 C(kappa,kappa), 18)
    zz          C(z,z)         + rnd(2^15 C(z,t) + 2^10 C(t,t), 18)
    z-phi       C(z,phi)       + rnd(2^14 (C(z,kappa) + C(phi,t)) + 2^10 C(t,kappa), 18)
    z-t         C(z,t)         + rnd(2^14 C(t,t), 18)
    z-kappa     C(z,kappa)     + rnd(2^14 C(t,kappa), 18)
    phi-phi     C(phi,phi)     + rnd(2^15 C(phi,kappa) + 2^10 C(kappa,kappa), 18)
    phi-t       C(phi,t)       + rnd(2^14 C(t,kappa), 18)
    phi-kappa   C(phi,kappa)   + rnd(2^14 C(kappa,kappa), 18)
    t-t, t-kappa, kappa-kappa  unchanged

These full-width sums are the propagated terms. The scattering term is added
to phi-phi and t-t, and then every term is saturated to 18 bits. The
saturated terms are the predicted covariance. ``S`` is formed from the sums
before saturation.

Multiple scattering
~~~~~~~~~~~~~~~~~~~

The predictor computes the scattering term with four products on its own
multiplier::

    kappa14      = sat(rnd(kappa, 6), 18)                       F14
    t14          = sat(rnd(t, 6), 18)                           F14
    kappa_square = sat(rnd(kappa14 * kappa14, 11), 18)          F17
    t_square     = sat(rnd(t14 * t14, 12), 18)                  F16
    slope_factor = sat(rnd(t_square, 1) + 2^15, 18)             F15
    angle_factor = sat(rnd(kappa_square * slope_factor, 15), 18)  F17
    scatter      = sat(rnd(angle_factor * MS_COEF, 8), 18)      F22

``scatter`` is ``MS_COEF * kappa^2 * (1 + t^2)``, in the F22 format of
phi-phi and t-t.

Residual covariance S and its common shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    s00 = yy + MEAS_VAR_Y        propagated sums, F14
    s01 = yz + MEAS_COV_YZ
    s11 = zz + MEAS_VAR_Z

    down    = least k >= 0 with max(|s00|, |s01|, |s11|) < 2^(16+k)
    c00, c01, c11 = rnd(s00, down), rnd(s01, down), rnd(s11, down)
    s_ok    = c00 > 0 and c11 > 0

    up      = 15 - (bit length of max(c00, c11), minus 1)   if s_ok and down = 0
              0                                              otherwise
    n00, n01, n11 = c00 << up, c01 << up, c11 << up
    s_shift = down - up

    det     = n00 * n11 - n01 * n01
    det_ok  = s_ok and det > 0

One shift scales all three terms, so ``n`` has ``14 - s_shift`` fraction bits
and ``det`` has ``28 - 2*s_shift``. A large ``S`` is shifted down until every
term is below ``2^16``. The sums are below ``2^19``, so ``down`` is 0 to 3.
A small ``S``, one whose terms are all below ``2^16`` (4 length squared), is
shifted up until its larger diagonal term lies in ``2^15 <= n < 2^16``. A
diagonal term of 1 takes ``up = 15``, so ``up`` is 0 to 15 and ``s_shift``
is -15 to 3, 5 bits with sign. The two shifts are never both above 0.

The terms stay within the operands. Each diagonal term is at most ``2^16``
(a rounding down can reach it). When ``det_ok`` is high, ``n01^2 < n00 *
n11``, so ``|n01|`` is below the larger diagonal term, and ``det`` is 1 to
``2^32``. When ``det_ok`` is low, ``n`` is not used.

Which ``S`` are refused
    ``det_ok`` low makes a found cluster count as a miss (End of a track).

    When ``down = 0``, every term of ``S`` is below ``2^16`` and the shift up
    is exact, so ``det = 2^(2 up) * (s00 s11 - s01^2)``. ``det_ok`` is then
    high exactly when ``S`` is positive definite: ``s00 > 0``, ``s11 > 0``
    and ``s00 s11 > s01^2``. Refused are only an ``S`` with a diagonal term
    of 0 or less or a determinant of 0 or less, which is not a covariance
    and has no inverse. Such an ``S`` comes from a predicted covariance that
    is not positive definite along the direction of the measurement
    covariance's smaller eigenvalue. The bound on the new covariance
    (Update) writes each variance with an allowance of 1 and keeps every
    pair of terms positive semidefinite, though not the matrix as a whole.
    The model check (``make model-check``) follows 8,976 line tracks under
    8,208 settings: the reported settings on four fixed lines and 12 random
    ones, every pair of the variances 1 to 8, 12, 16, 50, 164, 1000 and 3000
    without correlation on the four fixed lines, 6,000 random settings
    (variances of 1 to 3000, correlations up to 0.9997) and 2,000 random
    settings on the edge of the region below (variances of 5 to 3000, equal
    in half of them, with the largest covariance of either sign whose
    smaller eigenvalue is still 4 units or more), each on its own random
    line (positions of 16 to 48, slopes up to 0.1) with seed variances of a
    quarter to four times the usual. On them:

    * every uncorrelated setting keeps every cluster;
    * every one of the 4,572 settings whose smaller eigenvalue of the
      measurement covariance (``MEAS_VAR * (1 - |rho|)`` at equal variances)
      is 4 units of F14 or more keeps every cluster, and the check fails if
      one does not;
    * below 4 units, where the smaller eigenvalue lies in the last bits of
      the format, 1 of the 3,636 settings loses clusters on some line.

    The model check also follows eleven tracks at exactly 4 units, and fails
    if one loses a cluster: five at ``MEAS_VAR_Y`` = ``MEAS_VAR_Z`` = 5 with
    ``MEAS_COV_YZ`` = 1 or -1, on which a floor of 0 lost clusters, and six at
    164 with 160, 128 with 124 and 200 with 196, on which a floor of 1
    without the allowance lost clusters (the bench case ``correlated_edge``).
    ``model/sweep_lines.py`` follows such random tracks, each on its own
    random line with random seed variances:

    * 200,000 tracks, each under its own random setting on the edge
      (``--edge``): none loses a cluster;
    * 600,000 tracks at 164 with 160 and 200,000 at each of 128 with 124,
      128 with -124, 200 with 196 and 100 with 96 (``--setting``), large,
      highly correlated variances at exactly 4 units: none loses a cluster
      (on the model of ``e24966f``, a floor
      of 1 without the allowance, 3 of 100,000 lines at 164 with 160 lose
      clusters, keeping 61, 61 and 62, and the sweep exits 1);
    * 100,000 tracks, each under its own random setting: none of the 40,714
      at 4 units or more loses a cluster, and 5 of the 59,286 below 4 units
      do (2,789 under the floor of 1 without the allowance);
    * 200,000 tracks under each of ``MEAS_VAR`` 5 with ``MEAS_COV_YZ`` -1 and
      with +1: none loses a cluster;
    * 20 random lines under each of the 3,993 settings with both variances
      from 4 to 20 and a smaller eigenvalue of 4 units or more
      (``--grid 4,20 --tracks 20``), 79,860 tracks: none loses a cluster.

    Every setting whose smaller eigenvalue is 4 units or more keeps every
    cluster on all of these tracks, with no exception; below 4 units some
    tracks lose clusters. These are measured figures on these tracks, not a
    proof for every setting.

    The written covariance can still be indefinite. On the first 2,000
    tracks of ``--edge`` (``--edge --tracks 2000 --indefinite``) it has a
    negative eigenvalue after 8,711 of the 126,000 steps, on 352 tracks;
    under the floor of 1 without the allowance (``--model`` with the model of
    ``e24966f``) after 54,494, on 1,905 tracks. Most of what is left comes
    from the pair limit, which holds a correlation above ``L / sqrt(v_i
    v_j)`` (0.5 to 1) to it: with the limit at the exact ``sqrt(v_i v_j)``
    (``--trial-limit 1``, a study that the RTL does not build) 29 steps on
    11 tracks are left, and with it at 0.9 of that (``--trial-limit 0.9``)
    17,393 on 506. No track of these runs lost a cluster.

    When ``down`` is 1 to 3, some term of ``S`` is at least ``2^16``, and the
    rounding by ``down`` places can make a positive definite ``S`` singular.
    With the rounding errors ``|a|, |b|, |c| <= 2^(down-1)`` of the three
    terms::

        2^(2 down) det >= s00 s11 - s01^2 - 2^(down-1) (s00 + s11 + 2|s01|) - 2^(2 down - 1)

    Each term is below ``2^(16+down)``, and the larger diagonal term of a
    positive definite ``S`` is at least ``2^(15+down)``, so ``det`` falls to
    0 only when ``s00 s11 - s01^2`` is below ``2^-13`` of the square of the
    larger diagonal term (``2^-13 (1 + 2^-18)`` exactly). That is a
    correlation above 0.99994 at equal variances, or a ratio of the two
    variances above 8192 (a diagonal term below ``2^(down-1)``, which
    rounds to 0 and makes ``s_ok`` low, is one such case). At the 17 bits
    that the terms keep, such an ``S`` cannot be told from a singular one.

Reciprocal
~~~~~~~~~~

The reciprocal unit takes a positive integer ``v`` and returns a mantissa and
an exponent::

    e  = bit length of v, minus 1
    m  = (v << 16) >> e                 2^16 <= m < 2^17, low bits of v dropped
    x  = SEED[m[15:10]]
    SEED[i] = (floor(2^24 / (129 + 2*i)) + 1) >> 1

    Newton step, done twice
      err = sat(rnd(2^33 - m * x, 16), 18)     2 - m*x, F16
      x   = rnd(x * err, 16)                   F16

The seed table holds ``1/(1 + (2i+1)/128)`` in F16, the reciprocal of the
middle of each of the 64 segments of ``m``. It runs from 65028 down to 32897.
The result ``x`` is about ``2^32 / m``. It is unsigned, at most 65536, and so
17 bits wide. Over all 65,536 mantissas it lies within one unit of
``2^32 / m``.

The unit is used three times in each step, for ``n00``, ``n11`` and ``det``.
A value shifted up by ``k`` places has the same mantissa and ``k`` more in
its exponent. The hardware therefore takes the reciprocals of ``c00``,
``c11`` and ``c00 * c11 - c01 * c01`` (``det`` shifted down by ``2 * up``,
1 to ``2^32`` when ``det_ok`` is high), and counts ``up`` and ``2 * up`` into
their exponents where it uses them: the lane scale needs none (below), and
the gain shift is ``e + down + up - 11`` with ``e`` the exponent of the
unshifted ``det``. Only the S inverse products of the update take ``n``.

Bin address
~~~~~~~~~~~

::

    bin_y = min(2, max(0, (y' - 2^19) >>> 20))
    bin_z = min(2, max(0, (z' - 2^19) >>> 20))

This is ``floor((y - 8) / 16)``, clamped to 0 to 2. The neighbourhood is the
bins ``bin_y`` and ``bin_y + 1`` across the row and ``bin_z`` and ``bin_z + 1``
along the beam. When the prediction lies between 8 and 56 on an axis, the
neighbourhood reaches at least 8 length units past it on both sides. Nearer
the sector's edge the clamp keeps the neighbourhood inside the sector.

Bank ``b`` of the grid holds the bins with ``{by[0], bz[0]} = b``. It reads::

    by   = bin_y if bin_y[0] == b[1] else bin_y + 1
    bz   = bin_z if bin_z[0] == b[0] else bin_z + 1
    word = {row + 1, by[1], bz[1]}

Lane ``2b`` takes bits [31:0] of the word and lane ``2b + 1`` bits [63:32].
``row + 1`` is the row that the step moves to.

Lane scale
~~~~~~~~~~

Each axis has a scale from its diagonal term of ``S``, ``n00`` for ``y`` and
``n11`` for ``z``::

    (x, e)         = reciprocal(n)
    E              = e + s_shift
    residual_shift = (E + 8) >> 1
    weight_shift   = 11 + E[0]
    weight         = rnd(x, 5)          1024 <= weight <= 2048

The model writes the weight shift as ``E - 2*((E - 10) >> 1) + 1``, which is
11 for even ``E`` and 12 for odd ``E``.

``E`` does not depend on ``up``: the exponent of ``n00`` is that of ``c00``
plus ``up``, and ``s_shift`` has ``up`` less. So ``E`` is the exponent of
``c00`` (or ``c11``) plus ``down``, 0 to 19, and the weight is that of
``c00``. The lanes use ``c`` and ``down`` from the predictor directly.

Lane score
~~~~~~~~~~

A lane whose word is ``32'hFFFF_FFFF`` is empty and takes no part. Each other
lane computes, for each axis::

    ry       = {cluster_y, 6'b0} - y'               24 bits, F16
    scaled   = rnd(ry, residual_shift)
    clipped  = sat(scaled, 12)                       clip = (clipped != scaled)
    square   = min(4095, rnd(clipped * clipped, 8))
    weighted = min(4095, rnd(square * weight, weight_shift))

``weighted`` is four times the squared residual over its variance, to within
rounding, so it is counted in quarters like ``WINDOW``. The two shifts split
the exponent ``E`` evenly between the residual and the weight. A lane whose
square was capped scores at least 1024 on that axis, so any ``WINDOW`` below
1024 rejects it. The lane uses the diagonal of ``S`` only, and the y-z
correlation enters at the update.

Choice of the cluster
~~~~~~~~~~~~~~~~~~~~~

A lane is inside the window when neither axis clipped and both weighted
values are at most ``WINDOW``. Its score is ``weighted_y + weighted_z``. The
minimum tree picks the lowest score among the lanes inside, and the lowest
lane number on equal scores. The step has a hit when a lane is inside. When
``s_ok`` is low the search reports no hit.

The chosen lane's residuals go to the update array in F12 as
``res_y = sat(rnd(ry, 4), 18)`` and ``res_z = sat(rnd(rz, 4), 18)``.

Update
~~~~~~

The update runs when the step has a hit and ``det_ok`` is high. It uses the
predicted covariance ``C`` and 63 products::

    (x, e)     = reciprocal(det)
    inv00      = sat(rnd( n11 * x, 15), 18)                        3 products
    inv01      = sat(rnd(-n01 * x, 15), 18)
    inv11      = sat(rnd( n00 * x, 15), 18)

    gain_shift = e + s_shift - 11
    K(i,y)     = sat(rnd(C(i,y) * inv00 + C(i,z) * inv01, gain_shift), 18)
    K(i,z)     = sat(rnd(C(i,y) * inv01 + C(i,z) * inv11, gain_shift), 18)
                                                                   20 products

    p_i'       = sat(p_i + rnd(K(i,y) * res_y + K(i,z) * res_z, u_i), 24)
                 u = (8, 8, 8, 8, 12) for (y, z, phi, t, kappa)    10 products

    C(i,j)'    = sat(C(i,j) - rnd(K(i,y) * C(y,j) + K(i,z) * C(z,j), 12), 18)
                 for the 15 terms                                  30 products

The shifts follow from the binary points. ``inv`` holds the inverse of ``S``
with ``e + s_shift - 13`` fraction bits. A gain product ``C(i,y) * inv`` then
has ``e_i + e + s_shift - 6`` fraction bits, and ``gain_shift`` leaves
``e_i + 5``. A parameter change ``K * res`` has ``e_i + 17`` fraction bits, and
``u_i`` brings it to the parameter's own format. A covariance change has
``e_i + e_j + 12`` fraction bits, hence the shift of 12.

Since ``2^e <= det < 2^(e+1)`` and ``x`` is about ``2^(16+e) / det``,
``inv00`` lies between ``n11`` and ``2 * n11``, and ``|inv01|`` between
``|n01|`` and ``2 * |n01|``, whatever the size of ``det``. As the larger
diagonal term of ``n`` is at least ``2^15``, the largest term of the inverse
has 16 bits for every ``S``, small ones included, where a small ``S`` kept
only a few before. The terms fit 18 bits (``inv00`` saturates only at ``n11
= 2^16`` with ``x = 2^16``).

The range of ``gain_shift``. ``det`` is 1 to ``2^32``, so ``e`` is 0 to 32.
When ``down = 0``, ``det`` is ``2^(2 up)`` times an integer of at least 1, so
``e >= 2 up`` and ``gain_shift = e - up - 11 >= up - 11 >= -11``. When
``down >= 1``, ``up = 0`` and ``gain_shift >= down - 11 >= -10``. At most it is
``32 + 3 - 11 = 24``. ``gain_shift`` is therefore -11 to 24, 6 bits with
sign. A shift of 0 or less rounds nothing and shifts the sum up, ``rnd(x, -k)
= x * 2^k``, and ``sat`` takes the result. A shift of 0 or less needs
``s00 s11 - s01^2`` below ``2^(12 - up)`` when ``down = 0`` (so ``up`` is at
most 11), or ``det`` below ``2^(12 - down)`` otherwise: an ``S`` whose
determinant is below ``2^(up - 18)`` of the square of its larger diagonal
term, nearly singular, whose gains mostly saturate.

The gain sum ``C(i,y) * inv00 + C(i,z) * inv01`` has at most 37 bits with its
sign, and shifted up by 11 at most 48. The hardware takes the sum 11 places
up and shifts it right by ``gain_shift + 11``, 0 to 35.

When the update does not run, the predicted parameters and covariance are the
new state.

The new covariance of every step is bounded before it is written back::

    v_i        = max(C(i,i), 1)                        each variance, for the limits
    C(i,i)'    = min(max(C(i,i), 0) + 1, 2^17 - 1)     each variance, as written
    C(i,j)'    = min(max(C(i,j), -L), L)               each covariance, i < j
    L          = min(a << s, b >> s)

Here ``a`` is the one of ``v_i`` and ``v_j`` whose highest set bit is lower,
``b`` the other, and ``s`` half the distance between the two highest set
bits, rounded down. The shifts keep ``(a << s) (b >> s) <= v_i v_j``, so
``L <= sqrt(v_i v_j)`` and every pair within its limit is positive
semidefinite; since each written variance is at least ``v_i``, the written
pair is too. The two shifted values lie within a factor of 4 of each other,
so ``L`` is at least half of ``sqrt(v_i v_j)``, and since ``s`` is at most the
place of ``b``'s highest set bit, ``L`` is at least 1. A positive semidefinite
pair whose correlation exceeds ``L / sqrt(v_i v_j)``, which lies between 0.5
and 1 by the ratio of the two shifted values, is limited as well.

Each written variance carries an allowance of 1 over the step's result, and a
result below 0 is written as 1. The allowance adds at least the identity to
the written matrix at every step, hit or miss: a process noise of one unit in
the last place of each variance. Without it, once the posterior variance
along some direction reaches the last bits of its format, the rounding of
the update leaves the 5x5 covariance indefinite with every pair within its
limit. Under large, highly correlated measurement variances the variance
along ``y - z`` then rounds to 0 while the covariances of ``y`` and ``z`` with
``kappa`` differ, and ``kappa`` takes a gain along a direction in which the
measurement does not move it, so that curvature and slope leave the line. A
floor alone does not mend that, and a floor of 0 stops the correction of a
parameter whose variance reaches 0, whose slope or curvature then leaves its
line. Since each written variance is at least the bounded term plus 1, the
allowance lifts every eigenvalue of the bounded matrix by at least 1, which
outweighs the rounding of one step along a direction that the measurement
fixes on the measured tracks. It does not make the bound a test of the whole
matrix:
a limited pair of a matrix with strong correlations can still leave it
indefinite, and so can the rounding (the number of such steps is measured in
Which ``S`` are refused). Which measurement covariances keep every cluster
under this bound is measured on line tracks there.

The bound adds no cycle. The limits are formed between the update's result
registers and the write-back word, and are applied to the write-back word on
its way to the context store.

End of a track
~~~~~~~~~~~~~~

The scheduler applies these rules at write-back, in this order.

1. A step whose predicted position leaves the sector ends the track with
   reason 1. The track keeps its state from before the step, and its row,
   hits and misses do not change.
2. Otherwise the row advances by one. A step with a hit and ``det_ok`` high
   counts a hit and clears the miss run. Any other step counts a miss and
   extends the run.
3. If ``MAX_MISSES`` is not 0 and the run has reached it, the track ends with
   reason 2.
4. Otherwise, a track at row 63 ends with reason 0.

A seed whose start row is 63 is finished without a step and sent as it came,
with reason 0.

Pipeline
--------

Issue interval
~~~~~~~~~~~~~~

The update array shares ``MULTIPLIERS`` multipliers among the 63 products of
a step (3 for the inverse of ``S``, 20 for the gain, 10 for the parameters and
30 for the covariance). A new step can therefore start every
``II = ceil(63 / MULTIPLIERS)`` cycles. The scheduler issues a step only in
cycles where the cycle counter modulo II is 0, and the II cycles from there
form a window.

Each multiplier with its multiplexers and accumulator adds about 1,500 cells
to the planned total, as the last column shows.

===========  ===  ==========  ==========  ============  ============  ============  =======  =======
MULTIPLIERS  II   Update      Write-back  Offsets of    Steps per     Earliest      Tracks   Planned
                  cycle       cycle W     write-back,   second        next issue    to fill  cells
                                          seed, read
===========  ===  ==========  ==========  ============  ============  ============  =======  =======
6            11   c41         c42         9, 10, 1      96.4 million  c44           4        46,500
7            9    c39         c40         4, 5, 6       118 million   c45           5        48,000
8            8    c38         c39         7, 1, 2       133 million   c40           5        49,500
9            7    c37         c38         3, 4, 5       152 million   c42           6        51,000
10           7    c36         c37         2, 3, 4       152 million   c42           6        52,500
11           6    c36         c37         1, 2, 3       177 million   c42           7        54,000
12           6    c36         c37         1, 2, 3       177 million   c42           7        55,500
===========  ===  ==========  ==========  ============  ============  ============  =======  =======

The offsets are those of the write-back, the seed write and the
finished-track read within the window. A track's next step can start in the
first window after its write-back, which gives the earliest next issue. The
scheduler samples its candidates at offset II-2, so it releases a track that
goes on as soon as ``upd_valid`` arrives. The step read still comes after the
write-back. To keep every window busy, at least the number of tracks in the
next column must be ready.

Latency
~~~~~~~

Cycles count from c0, the cycle in which the scheduler drives the context
read address. A value is available at ``cN`` when it sits on a flop output in
that cycle together with its valid bit. Each unit pipelines whatever it needs
later, and no unit holds state for more than II cycles without pipelining it.
The step's valid bit is the exception. The predictor carries it from c3 to c23
for the grid, the reciprocal unit, the search and the update array, and the
update array carries it on to its last cycle, so that each cycle has one copy.

======  ============================================  =======================
Cycle   Available                                     Bus
======  ============================================  =======================
c2      State before the step and its settings set    ``ctx_*``
c4      Predicted parameters, leave flag, bin         ``pred_params``,
        address, ``S`` shifted down (``c``),          ``pred_bin_*``,
        ``down`` and ``s_ok``. The grid address is    ``pred_s*``
        decoded in c4 and the macros sample it at
        the end of c4.
c6      Residual and weight shifts of both axes,      ``*_residual_shift``,
        and ``n``. The reciprocal unit finds          ``*_weight_shift``,
        ``up`` from the leading one of                ``norm_s*``
        ``c00 | c11`` in c4 and shifts in c5.
c7      The eight clusters of the neighbourhood       ``grid_clusters``
c14     Predicted covariance with scattering          ``pred_cov``
c15     Lane weights of both axes                     ``y_weight``,
                                                      ``z_weight``
c17     Reciprocal of ``det``, ``gain_shift``         ``det_*``,
        (signed), ``det_ok``                          ``gain_shift``
c23     Hit and the chosen residuals                  ``search_*``,
                                                      ``residual_*``
c36 to  New state and the hit flag, at the update     ``upd_*``
c41     cycle of the table under Issue interval
W       Write-back to the context store
======  ============================================  =======================

The update array starts its schedule at c17 and takes 19 to 24 cycles, fewer
with more multipliers. Each pair of products is summed over two cycles and
rounded in a third. Its parameter products start no earlier than c24, so the
residuals of c23 are in time. A step must reach its write-back within 40
cycles. The pipeline meets this with 37 to 40 cycles at MULTIPLIERS 7 to 12,
and with 39 at MULTIPLIERS 8. At MULTIPLIERS 6 the write-back comes at c42, so
6 is legal but misses the latency bound as well as the throughput.

Context store slots
~~~~~~~~~~~~~~~~~~~

The context store has one port. Each window gives it four fixed slots.

==================  =============================
Offset              Access
==================  =============================
0                   Step read
W mod II            Write-back
Next after W        Seed write
Next after that     Finished-track read
==================  =============================

The write-back takes the cycle after ``upd_valid``. It may not take offset 0,
which belongs to the step read, so where that cycle is a multiple of II it
moves one cycle later. The seed write and the finished-track read take the
next two offsets after the write-back, passing over 0. With that, the four
offsets differ for every II. Seed intake can write one seed per window, and
the track output can read one finished track per window. A track that finishes
at write-back waits for the seed offset, so two tracks that finish in one
window leave in slot order.

Modulo schedule of the update array
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This table is generated by model/schedule.py.

Units
-----

===========================  ===============================================  ========
Unit                         Function                                         Planned
                                                                              cells
===========================  ===============================================  ========
``ktf_seed_intake``          Seed-link rules, settings copy, seed write        1,500
``ktf_context_store``        Track slots in the two 64x256 macros and the      1,500
                             slot arbiter
``ktf_scheduler``            Issue, write-back, counts and end rules           3,000
``ktf_predictor``            Prediction, propagation, scattering, ``S``,       4,500
                             bin address
``ktf_grid_loader``          Cluster stream into the buffers, framing          800
                             check, buffer states
``ktf_cluster_grid``         Eight 256x64 macros and the neighbourhood read    1,200
``ktf_candidate_search``     Eight ``ktf_score_lane`` and ``ktf_min_tree``     10,000
``ktf_reciprocal``           ``det``, three reciprocals, lane scales,          7,000
                             the shift of a small ``S`` up
``ktf_update_array``         Inverse of ``S``, gain and update on              14,000
                             ``MULTIPLIERS`` multipliers
``ktf_track_out``            Head, tail and end-of-event beats                 1,000
``ktf_csr``                  AXI4-Lite slave and control registers             1,000
Hold, repair and clock tree                                                    4,000
Total at MULTIPLIERS 8                                                         49,500
===========================  ===============================================  ========

Macros, clock gates and synchronizers are reached only through the wrappers
``ktf_sram_256x64``, ``ktf_sram_64x256``, ``ktf_clock_gate`` and
``ktf_reset_sync``.

Choosing MULTIPLIERS
~~~~~~~~~~~~~~~~~~~~

``MULTIPLIERS`` takes 6 to 12 and is planned at 8. At the first synthesis you
set it between 8 and 12 to the value that comes nearest 50,000 placed cells.
Fewer than 8 misses the throughput goal, though 6 and 7 stay legal.
``ID[7:0]`` reports the value built.

Measured cell counts
~~~~~~~~~~~~~~~~~~~~

At MULTIPLIERS 8 the RTL of ``c10cd0b`` synthesizes to 116,380 cells (23,867.1
um2 with the macros, ``make synth``), over twice the required size, and fewer
multipliers would miss one row step every 8 cycles. Each
shared 18x18 multiplier maps to about 2,030 cells, and the step pipelines carry
the predicted state and covariance (390 bits) in flip-flops for up to 31
cycles. The block had 105,045 cells before the covariance bound. The units
measured at the first synthesis, each synthesized alone, before the bound:

=====================================  =======  =========
Unit                                   Planned  Measured
=====================================  =======  =========
``ktf_update_array`` (8 multipliers)   14,000   39,750
``ktf_candidate_search``               10,000   27,444
``ktf_predictor``                      4,500    11,871
``ktf_reciprocal``                     7,000    8,117
Control units and top                  10,000   12,250
=====================================  =======  =========

Memories
--------

=======================  =====  ==============  =========================
Macro                    Count  Size (um)       Use
=======================  =====  ==============  =========================
``fakeram_256x64``       8      16.72 x 42.00   Cluster grid, 4 banks for
                                                each of 2 buffers
``fakeram7_64x256``      2      33.25 x 46.80   Context store
=======================  =====  ==============  =========================

The macros take 8,730 um2. Neither has a write mask, so every write replaces
a whole word.

Cluster grid
~~~~~~~~~~~~

A buffer holds 64 rows of 16 bins of 64 bits, which is 1,024 words in four
banks of 256. Bin ``(by, bz)`` of row ``r`` is in bank ``{by[0], bz[0]}`` at
word ``{r, by[1], bz[1]}``. The four bins of any 2x2 neighbourhood have the
four combinations of ``by[0]`` and ``bz[0]``, so the neighbourhood reads each
bank exactly once. The two bins of a cluster beat differ only in ``bz[0]``,
so they go to two banks and a beat is written in one cycle.

Event ``n`` uses buffer ``n mod 2``. A buffer is free, loading, full or
draining, as described in the event flow above.

Context store
~~~~~~~~~~~~~

The two macros form one 512-bit word per track slot, so the store has 64
slots. A step reads and writes the whole word.

Context word layout
~~~~~~~~~~~~~~~~~~~

This table is filled from the RTL and the first synthesis.

Clocking and resets
-------------------

Clocks
~~~~~~

``axi_clk`` runs at half the rate of ``clk``, 1886 ps. It is generated from
``clk`` outside the block by a divider by 2, so each of its rising edges falls
on every other rising edge of ``clk``. The two clocks come from one source
and are timed together as one system, with no synchronizer between them. A
path between the domains is timed over one core cycle. At the ports
``axi_clk`` may arrive up to 30 ps before or after ``clk``, and the
constraints time both bounds.

The core tree is built for M5 and M6, and its nets are routed on M5 to M7.
The insertion delay of the AXI tree is balanced to the mean of the core tree
within 30 ps. The SRAM clock pins are joined to the register tree after
clock-tree synthesis, each through a buffer of its own beside the pin.

In scan shift both clocks are 250 MHz (4 ns) clocks of their own.

Clock gates
~~~~~~~~~~~

Each unit gates its register groups through ``ktf_clock_gate``. The test
enable of every gate is tied to ``scan_en``. The enables are forced on during
reset, so every gated flop sees the clock edges that apply its synchronous
reset.

No gate enable may see an input port. The tree builder clocks a gate about
200 ps ahead of its registers, and a port's budget is measured from the
registers' mean clock edge, so such an enable could not close. The seed
intake's input register is empty whenever ``seed_ready`` is high, so its gate
opens on the registered ready alone and the register takes the port in each
such cycle. ``trk_ready`` arrives 515 ps after the registers' mean clock edge,
and the track output therefore sends
its beats from a queue of two entries that is written from registered state
alone. ``trk_ready`` moves only the read pointer and the two valid flags, and
the flops that report a sent tail or end-of-event beat in the next cycle.

=================  =====  =====  ==================  ============================================
Register           Width  Reset  Sees ``trk_ready``  Loaded
=================  =====  =====  ==================  ============================================
``entry_0``        256    none   no                  Head beat or end-of-event beat, gated
``entry_1``        256    none   no                  Tail beat or end-of-event beat, gated
``entry_valid``    2      0      yes                 Set when its entry is written, cleared when
                                                     the link takes the entry's beat
``read_entry``     1      0      yes                 Advanced when the link takes a beat, set to
                                                     0 when a track is written
``write_entry``    1      0      no                  Advanced by an end-of-event beat, set to 0
                                                     when a track is written
``tail_sent``      1      0      yes                 The link took a tail beat in the last cycle
``end_sent``       1      0      yes                 The link took an end-of-event beat in the
                                                     last cycle
=================  =====  =====  ==================  ============================================

A finished track is read from the context store only while the queue is
empty. Two cycles later its head is written into ``entry_0`` and its tail into
``entry_1`` in the same cycle, so no other beat can come between them. An
end-of-event beat is written into the entry at ``write_entry`` when that entry
is free and no track read is in flight. ``trk_data`` is the entry at
``read_entry``, and ``trk_valid`` is its valid flag gated by ``rst_n``. While
beats wait and ``trk_ready`` is held high, a beat leaves in every cycle, so a
head and its tail leave in two consecutive cycles.

Resets
~~~~~~

Each reset pin has a ``ktf_reset_sync`` in its own domain. The pin clears its
first two stages at once, and they release on the second edge of the domain's
clock after it rises. Two plain stages follow, so the domain's reset reaches its
logic on clock edges only, when it is asserted as well as when it is released.
Valid bits take this reset synchronously. Datapath flops have no reset. No flop
outside the synchronizers' first two stages has an asynchronous reset, since no
ASAP7 scan flop has one. ``test_mode`` passes each pin straight through, so
that scan controls the resets.

Each domain's ready and valid outputs are gated by its reset pin, so they fall
with it. Between the pin's fall and the reset's arrival the logic may still take
hand-shakes; its reset clears them, and the pin's minimum length keeps the
outputs low until then.

The core sees ``axi_rst_n`` through a plain two-flop synchronizer of its own,
ahead of the control domain's reset. While it sees it, the core copies the
settings' reset values into the set of a starting event, and it ignores a
difference between the two ends of the ``COMMAND`` toggle. ``STATUS[12]`` is
the core's synchronized reset, taken into the control domain through two
flops. The minimum reset lengths follow from this and are derived in
Scapolite-KTF integration notes, section Resets.

A ``COMMAND`` write crosses to the core as a toggle. The core ignores a
difference between the two ends while its logic is in reset or it sees
``axi_rst_n`` low, and for four core cycles after.

Seed intake's input register is cleared by the core reset. A beat at its head
whose buffer is full with an older event closes that event, as its end-of-event
beat would, so an event whose end-of-event beat a core reset lost still ends
(Scapolite-KTF interface, section Seed link).

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of about 3:2 at 54% starting utilization. The first
estimate takes the 8,730 um2 of macros and about 7,500 um2 of standard cells,
0.15 um2 on average for 50,000 cells. That is 16,256 um2 of placed area,
which at 54% gives 30,100 um2, or 212 x 142 um. The outline is fixed at RTL
freeze from the synthesized area.

Edges
~~~~~

==========  ================================================
Edge        Ports
==========  ================================================
North       Cluster stream ``cl_*``
West        Seed link ``seed_*``
East        Track link ``trk_*``
South       ``axil_*``, clocks, resets and test ports
==========  ================================================

Macro placement
~~~~~~~~~~~~~~~

The macro pins are on M4 along one vertical edge, the west edge in R0.
Macros are placed in R0 or MY only. These two orientations keep the pins in
the same order from bottom to top, so bit ``i`` of both macros of a facing
pair sits at the same height of their channel.

The grid macros stand along the north edge as four facing pairs. Buffer A is
in MY on the west of each pair and buffer B in R0 on the east, with the pins
facing the channel between them. The channel of bank ``b`` holds both read
registers, the buffer select and the first stage of lanes ``2b`` and
``2b + 1``. The eight macros take 133.8 um of the north edge and leave 78 um.
At a pitch of 53 um (a quarter of the width), each pair with a channel of
about 17 um takes 50.4 um, and the 2.6 um between pairs is closed by halos.

The context macros sit on the south edge from the south-west corner as a
facing pair, MY and then R0, with a channel of about 25 um. The context read
register (``ctx_word``) stands in that channel, each bit level with its read
pin, in six columns beside the pin edge of its own macro. The update array's
operand and product registers stand at the mouth of the channel, just north of
the pair, in one column for each multiplier ordered by bit, and the
multipliers sit north of them.

This follows the data. Both macros' read pins take every M4 track beside
them, and the operands are loaded from the read register, not from the pins.
With the register anywhere but beside its pins, the read nets cross a macro,
where M6 is the only horizontal layer left, or climb the channel and come back
down to the operands. Only the register's outputs and the write data now
cross the channel's mouth.

Regions
~~~~~~~

=========================================  ========================================
Logic                                      Region
=========================================  ========================================
Seed intake                                West edge, above the context pair
Lanes and minimum tree                     In and below the grid channels
Predictor, reciprocal, scheduler           Centre band, west of the keep-out
Update array                               Mouth of the context channel and
                                           north of the pair
Track output                               South-east, between the keep-out and
                                           the east edge
Control registers and clock entry          South edge, east of the context pair
=========================================  ========================================

With the first estimate, the centre band runs from 46.8 um (top of the
context pair) to 100 um (foot of the grid macros).

Keep-out
~~~~~~~~

A keep-out of 20 x 15 um is centred ``W/3`` from the east edge at ``H/2``
for the chip's thermal and voltage sensor. It has no cells and no routing
below M5, and the standard-cell rails are cut at its edge. With the first
estimate its centre is at (141.3, 71.0) um from the south-west corner.

Channels and slices
~~~~~~~~~~~~~~~~~~~

A channel beside a macro is either closed by a halo or at least 14 um wide.
Narrower rows would get no tap cells.

The lane registers, the bus registers of the update array and the context
read register are placed by a slice script and fixed before global placement. After routing, none may lie
more than two sites (0.108 um) from its place.

Final outline
~~~~~~~~~~~~~

The synthesis of the frozen RTL at MULTIPLIERS 8 gives 102,901 cells and
22,444 um2 with the macros. At 54% and 3:2 the core is 249.48 x 166.32 um
(41,493 um2, 616 rows), which they fill to 54.1%. With a margin of 2.16 um
the die is 253.80 x 170.64 um (43,309 um2).

Power
-----

Power grid
~~~~~~~~~~

The supply pins are on M9 straps. M1 rails run under M2 followpins, the block
mesh is on M5 and M6, and the top mesh is on M8 and M9. Signals use M1 to
M7.

================  ========  ==========  =========
Layer             Width um  Pitch um    Direction
================  ========  ==========  =========
M1, M2 rails      0.018     0.54        horizontal
M5                0.12      5.4         vertical
M6                0.288     10.8        horizontal
M7                0.544     10.8        vertical
M8                1.6       21.6        horizontal
M9                1.6       21.6        vertical
================  ========  ==========  =========

Each pitch holds one VDD and one VSS strap. Straps that fall in a macro's
halo get no vias to the rails, so a 25 um channel between two macros keeps
only the straps in its middle. The M5 and M7 pitches are halved from the
first layout, where the context channel was fed by one M5 and one M7 strap
of each net and its static drop reached 4.75%.

Static IR drop stays within 3% on each rail at the power of the workload run.
The SRAMs are counted at 2.0 mW for each ``fakeram_256x64`` and 2.5 mW for
each ``fakeram7_64x256``, 21 mW in all. These are estimates, since the SRAM
views are abstract. The SRAM timing views have a single typical corner
(0.7 V, 25 C), so every SS figure on an SRAM path is an estimate too.

Threshold voltage
~~~~~~~~~~~~~~~~~

LVT is the main flavour, and all flops and clock buffers are LVT. SLVT is
used on critical paths only, for at most 25% of the cells.

Test
----

Every flop is on a scan chain except the first two stages of each reset
synchronizer and the core's synchronizer of ``axi_rst_n``. There
are eight core chains on ``clk`` and one control chain on ``axi_clk``. No
chain crosses between the clocks, so no lockup latch is needed. The chains are
stitched by placement after global placement, and each starts and ends at the
south edge. After the clock tree each chain is ordered again so that its
links join flops of one clock leaf wherever it can, which keeps them out of
the skew between leaves and saves hold buffers. A chain keeps its flops and
its ports. Shift runs on the scan clocks given under Clocks, with
``test_mode`` high.

Figures
-------

The bench reports the throughput as ``FIGURE step_cycles`` in the workload run
and the latency as ``FIGURE step_latency`` in a single-track run. The first
must meet one step every 8 cycles and the second the bound under Latency. In
hardware, ``LATENCY_MAX`` holds the longest step since the counters were last
cleared, and you read it over AXI.
