"""Bit-exact reference model of the Kalman track-following engine."""

# Formats
PARAM_BITS = 24
COV_BITS = 18
PARAM_FRAC = (16, 16, 20, 20, 20)
UPDATE_SHIFT = (8, 8, 8, 8, 12)
UP_LIMIT = 15
VARIANCE_TOP = (1 << 17) - 1
SECTOR = 64 << 16
EMPTY_CLUSTER = 0xFFFFFFFF

Y, Z, PHI, T, KAPPA = range(5)

# Covariance term order: upper triangle in rows
COV_PAIRS = [(i, j) for i in range(5) for j in range(i, 5)]
COV_INDEX = {}
for _number, (_i, _j) in enumerate(COV_PAIRS):
    COV_INDEX[(_i, _j)] = _number
    COV_INDEX[(_j, _i)] = _number


def rnd(value, shift):
    """Round half up and shift right, or shift left for a negative count."""
    if shift > 0:
        return (value + (1 << (shift - 1))) >> shift
    return value << (-shift)


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def bit_length(value):
    return value.bit_length()


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Reciprocal: 64-entry seed table and two Newton steps
SEED_TABLE = [((1 << 17) * 128 // (128 + 2 * i + 1) + 1) >> 1 for i in range(64)]


def newton(mantissa, estimate):
    product = mantissa * estimate
    error = sat(rnd((2 << 32) - product, 16), COV_BITS)
    return rnd(estimate * error, 16)


def reciprocal(value):
    """1/value as a mantissa with 16 fraction bits and the exponent of value."""
    assert value > 0
    exponent = bit_length(value) - 1
    mantissa = (value << 16) >> exponent
    estimate = SEED_TABLE[(mantissa >> 10) & 63]
    estimate = newton(mantissa, estimate)
    estimate = newton(mantissa, estimate)
    return estimate, exponent


# Predictor
TRANSPORT = [[512 if a == b else 0 for b in range(5)] for a in range(5)]
TRANSPORT[Y][PHI] = 32
TRANSPORT[Y][KAPPA] = 1
TRANSPORT[Z][T] = 32
TRANSPORT[PHI][KAPPA] = 32


def cov_get(cov, i, j):
    return cov[COV_INDEX[(i, j)]]


def multiple_scattering(t, kappa, ms_coef):
    kappa14 = sat(rnd(kappa, 6), COV_BITS)
    t14 = sat(rnd(t, 6), COV_BITS)
    kappa_square = sat(rnd(kappa14 * kappa14, 11), COV_BITS)
    t_square = sat(rnd(t14 * t14, 12), COV_BITS)
    slope_factor = sat(rnd(t_square, 1) + (1 << 15), COV_BITS)
    angle_factor = sat(rnd(kappa_square * slope_factor, 15), COV_BITS)
    return sat(rnd(angle_factor * ms_coef, 8), COV_BITS)


def predict(params, cov, settings):
    y, z, phi, t, kappa = params
    out = {}
    out["params"] = [
        sat(y + rnd(phi, 4) + rnd(kappa, 5), PARAM_BITS),
        sat(z + rnd(t, 4), PARAM_BITS),
        sat(phi + kappa, PARAM_BITS),
        t,
        kappa,
    ]
    full = []
    for (i, j) in COV_PAIRS:
        total = 0
        for a in range(5):
            for b in range(5):
                weight = TRANSPORT[i][a] * TRANSPORT[j][b]
                if weight:
                    total += weight * cov_get(cov, a, b)
        full.append(rnd(total, 18))
    scatter = multiple_scattering(t, kappa, settings["ms_coef"])
    out["scatter"] = scatter
    new_cov = list(full)
    new_cov[COV_INDEX[(PHI, PHI)]] += scatter
    new_cov[COV_INDEX[(T, T)]] += scatter
    out["cov"] = [sat(value, COV_BITS) for value in new_cov]
    s00 = full[COV_INDEX[(Y, Y)]] + settings["var_y"]
    s11 = full[COV_INDEX[(Z, Z)]] + settings["var_z"]
    s01 = full[COV_INDEX[(Y, Z)]] + settings["cov_yz"]
    out["s_full"] = (s00, s01, s11)
    out.update(normalize_s(s00, s01, s11))
    py, pz = out["params"][Y], out["params"][Z]
    out["leave"] = not (0 <= py < SECTOR and 0 <= pz < SECTOR)
    out["bin_y"] = min(2, max(0, (py - (8 << 16)) >> 20))
    out["bin_z"] = min(2, max(0, (pz - (8 << 16)) >> 20))
    return out


def normalize_s(s00, s01, s11):
    """Scale S by one common shift: down until every term is below 2^16,
    or up until the larger diagonal term is at least 2^15."""
    largest = max(abs(s00), abs(s01), abs(s11))
    down = 0
    while largest >= (1 << (16 + down)):
        down += 1
    return scale_s(rnd(s00, down), rnd(s01, down), rnd(s11, down), down)


def scale_s(c00, c01, c11, down):
    """From the predictor's bus: S shifted down by down, to the normalized S.

    The shift up applies only when S was not shifted down, and takes the
    larger diagonal term to 2^15 <= n < 2^16. It is exact."""
    s_ok = c00 > 0 and c11 > 0
    up = 0
    if s_ok and down == 0:
        up = max(0, UP_LIMIT - (bit_length(max(c00, c11)) - 1))
    n00, n01, n11 = c00 << up, c01 << up, c11 << up
    det = n00 * n11 - n01 * n01
    det_ok = s_ok and det > 0
    return {"s": (n00, n01, n11), "s_shift": down - up, "s_ok": s_ok, "det": det, "det_ok": det_ok,
            "s_bus": (c00, c01, c11), "s_down": down, "s_up": up}


# Candidate search
def lane_scale(s_norm, shift):
    """Residual shift, weight mantissa and weight shift of one axis."""
    inverse, exponent = reciprocal(s_norm)
    exponent += shift
    residual_shift = (exponent + 8) >> 1
    half = (exponent - 10) >> 1
    weight_shift = exponent - 2 * half + 1
    weight = rnd(inverse, 5)
    return residual_shift, weight, weight_shift


def lane_axis(residual, scale):
    residual_shift, weight, weight_shift = scale
    scaled = rnd(residual, residual_shift)
    clipped = sat(scaled, 12)
    square = clipped * clipped
    square12 = min(4095, rnd(square, 8))
    weighted = min(4095, rnd(square12 * weight, weight_shift))
    return weighted, clipped != scaled


def candidate_search(pred, clusters, window):
    """clusters: eight 32-bit words in lane order. Returns the chosen lane or None."""
    if not pred["s_ok"]:
        return None, []
    n00, _, n11 = pred["s"]
    scale_y = lane_scale(n00, pred["s_shift"])
    scale_z = lane_scale(n11, pred["s_shift"])
    py, pz = pred["params"][Y], pred["params"][Z]
    best = None
    scores = []
    for lane, word in enumerate(clusters):
        if word == EMPTY_CLUSTER:
            scores.append(None)
            continue
        ry = ((word & 0xFFFF) << 6) - py
        rz = ((word >> 16) << 6) - pz
        wy, clip_y = lane_axis(ry, scale_y)
        wz, clip_z = lane_axis(rz, scale_z)
        inside = not clip_y and not clip_z and wy <= window and wz <= window
        score = wy + wz
        scores.append(score if inside else None)
        if inside and (best is None or score < best[0]):
            best = (score, lane, ry, rz)
    return best, scores


def lane_clusters(grid, row, bin_y, bin_z):
    """Eight clusters of the 2x2 neighbourhood, lane 2*bank + place."""
    words = []
    for bank in range(4):
        by = bin_y if (bin_y & 1) == (bank >> 1) else bin_y + 1
        bz = bin_z if (bin_z & 1) == (bank & 1) else bin_z + 1
        word = grid[row][4 * by + bz]
        words.append(word & 0xFFFFFFFF)
        words.append(word >> 32)
    return words


# Update
def update(pred, residual_y, residual_z):
    n00, n01, n11 = pred["s"]
    inverse, exponent = reciprocal(pred["det"])
    inv00 = sat(rnd(n11 * inverse, 15), COV_BITS)
    inv01 = sat(rnd(-n01 * inverse, 15), COV_BITS)
    inv11 = sat(rnd(n00 * inverse, 15), COV_BITS)
    gain_shift = exponent + pred["s_shift"] - 11
    cov = pred["cov"]
    gain = []
    for i in range(5):
        c_iy = cov_get(cov, i, Y)
        c_iz = cov_get(cov, i, Z)
        gain.append((
            sat(rnd(c_iy * inv00 + c_iz * inv01, gain_shift), COV_BITS),
            sat(rnd(c_iy * inv01 + c_iz * inv11, gain_shift), COV_BITS),
        ))
    ry = sat(rnd(residual_y, 4), COV_BITS)
    rz = sat(rnd(residual_z, 4), COV_BITS)
    params = []
    for i in range(5):
        change = gain[i][0] * ry + gain[i][1] * rz
        params.append(sat(pred["params"][i] + rnd(change, UPDATE_SHIFT[i]), PARAM_BITS))
    new_cov = []
    for (i, j) in COV_PAIRS:
        change = gain[i][0] * cov_get(cov, Y, j) + gain[i][1] * cov_get(cov, Z, j)
        new_cov.append(sat(cov_get(cov, i, j) - rnd(change, 12), COV_BITS))
    return params, new_cov, {"inverse": (inv00, inv01, inv11), "gain": gain, "gain_shift": gain_shift,
                              "det_inverse": (inverse, exponent)}


def pair_limit(first, second):
    """Smaller of 2^s first and 2^-s second, with s chosen from their highest set bits.

    Both are at least 1. The product of the two stays at or below first * second,
    so the smaller one lies at or below sqrt(first * second), and it is at least 1.
    s is half the distance between the highest set bits, so the two end within a
    factor of 4 of each other."""
    if first.bit_length() > second.bit_length():
        first, second = second, first
    shift = (second.bit_length() - first.bit_length()) >> 1
    return min(first << shift, second >> shift)


def bound_cov(cov):
    """Write each variance as its value at 0 or more plus 1, and hold each covariance within
    pair_limit of the two variances at 1 or more.

    The 1 added to each variance of every step lifts every eigenvalue of the bounded matrix by
    at least 1, against the rounding of the update along a direction that the measurement
    fixes; the matrix as a whole is not tested. Every pair within its limit is positive
    semidefinite, and no limit is 0."""
    written = [min(VARIANCE_TOP, max(0, cov[COV_INDEX[(i, i)]]) + 1) for i in range(5)]
    floored = [max(1, cov[COV_INDEX[(i, i)]]) for i in range(5)]
    bounded = []
    for (i, j) in COV_PAIRS:
        if i == j:
            bounded.append(written[i])
            continue
        limit = pair_limit(floored[i], floored[j])
        bounded.append(max(-limit, min(limit, cov[COV_INDEX[(i, j)]])))
    return bounded


# Row step and track
class Track:
    def __init__(self, seed):
        self.event = seed["event"]
        self.index = seed["index"]
        self.params = list(seed["params"])
        self.cov = [0] * 15
        for axis in range(5):
            self.cov[COV_INDEX[(axis, axis)]] = seed["var"][axis]
        self.row = seed["row"]
        self.hits = 0
        self.misses = 0
        self.run = 0
        self.end = 0 if self.row == 63 else None
        self.steps = 0


def row_step(track, grid, settings, trace=None):
    pred = predict(track.params, track.cov, settings)
    track.steps += 1
    if pred["leave"]:
        track.end = 1
        return pred
    row = track.row + 1
    clusters = lane_clusters(grid, row, pred["bin_y"], pred["bin_z"])
    best, scores = candidate_search(pred, clusters, settings["window"])
    if best is not None and pred["det_ok"]:
        track.params, cov, _ = update(pred, best[2], best[3])
        track.cov = bound_cov(cov)
        track.hits += 1
        track.run = 0
    else:
        track.params, track.cov = pred["params"], bound_cov(pred["cov"])
        track.misses += 1
        track.run += 1
    track.row = row
    if trace is not None:
        trace.append((row, best, scores))
    if settings["max_misses"] and track.run >= settings["max_misses"]:
        track.end = 2
    elif row == 63:
        track.end = 0
    return pred


def follow(track, grid, settings):
    while track.end is None:
        row_step(track, grid, settings)
    return track


# Beats
def field(value, bits, offset):
    return (value & ((1 << bits) - 1)) << offset


def seed_beat(seed):
    word = 0
    for i, value in enumerate(seed["params"]):
        word |= field(value, 24, 24 * i)
    for i, value in enumerate(seed["var"]):
        word |= field(value, 18, 120 + 18 * i)
    word |= field(seed["index"], 10, 210)
    word |= field(seed["event"], 8, 220)
    word |= field(seed["row"], 6, 228)
    return word


def end_of_event_seed_beat(event):
    return field(event, 8, 220) | field(1, 2, 254)


def parse_seed_beat(word):
    return {
        "params": [signed(word >> (24 * i), 24) for i in range(5)],
        "var": [signed(word >> (120 + 18 * i), 18) for i in range(5)],
        "index": (word >> 210) & 0x3FF,
        "event": (word >> 220) & 0xFF,
        "row": (word >> 228) & 0x3F,
        "type": word >> 254,
    }


def track_beats(track):
    head = 0
    for i, value in enumerate(track.params):
        head |= field(value, 24, 24 * i)
    for i in range(6):
        head |= field(track.cov[i], 18, 120 + 18 * i)
    tail = 0
    for i in range(6, 15):
        tail |= field(track.cov[i], 18, 18 * (i - 6))
    tail |= field(track.row, 6, 162) | field(track.hits, 7, 168) | field(track.misses, 7, 175)
    tail |= field(track.end, 2, 182)
    for beat in (0, 1):
        tag = field(track.index, 10, 236) | field(track.event, 8, 246) | field(beat, 2, 254)
        if beat == 0:
            head |= tag
        else:
            tail |= tag
    return head, tail


def end_of_event_track_beat(event, count):
    return field(count, 10, 0) | field(event, 8, 246) | field(2, 2, 254)


def cluster_beats(grid):
    """512 beats of 128 bits from grid[row][bin] (64-bit bins)."""
    beats = []
    for row in range(64):
        for pair in range(8):
            beats.append(grid[row][2 * pair] | (grid[row][2 * pair + 1] << 64))
    return beats


def run_event(grid, seeds, settings):
    """Tracks of one event in seed order, and the expected track-link beats."""
    tracks = [follow(Track(seed), grid, settings) for seed in seeds]
    beats = []
    for track in tracks:
        beats.extend(track_beats(track))
    return tracks, beats
