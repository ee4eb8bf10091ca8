"""Writes the ktf_reciprocal unit vectors from the reference model."""
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import ktf_model as model
import gen_cases

OUTPUT = os.path.join(ROOT, "build", "unit", "reciprocal", "vectors.hex")
NORMALIZED = os.path.join(ROOT, "build", "unit", "reciprocal", "normalized.hex")


def track_states(rng, events, settings):
    """S terms of every row step of the tracks of a few generated events."""
    states = []
    for number in range(events):
        event = gen_cases.make_event(rng, number, 40, rows=(0, 50))
        for seed in event["seeds"]:
            track = model.Track(seed)
            while track.end is None:
                pred = model.row_step(track, event["grid"], settings)
                states.append((pred["s_bus"], pred["s_down"]))
    return states


def edge_states(rng):
    """S terms at the limits of normalize_s and around the det floor."""
    states = []
    top = 1 << 16
    for n00, n01, n11 in [(top, 0, top), (top, top, top), (top, -top, top), (1, 0, 1), (1, 1, 1),
                          (0, 0, 5), (-3, 0, 7), (7, 0, -1), (64, 0, 64), (64, 1, 64), (4096, 0, 1),
                          (4097, 0, 1), (2, 0, 2048), (top, top - 1, top), (top - 1, -top, top)]:
        for shift in range(8):
            states.append(((n00, n01, n11), shift))
    for _ in range(3000):
        full = [rng.randint(-(1 << 19), 1 << 19) for _ in range(3)]
        pred = model.normalize_s(abs(full[0]), full[1], abs(full[2]))
        states.append((pred["s_bus"], pred["s_down"]))
    for _ in range(2000):
        n00 = rng.randint(1, top)
        n11 = rng.randint(1, top)
        limit = int((n00 * n11) ** 0.5)
        n01 = rng.choice([-1, 1]) * max(0, min(top, limit - rng.randint(0, 3)))
        states.append(((n00, n01, n11), rng.randint(0, 7)))
    for _ in range(2000):
        states.append(((rng.randint(-top, top), rng.randint(-top, top), rng.randint(-top, top)), rng.randint(0, 7)))
    return states


def small_states(rng):
    """Small S from measurement variances of 1 to 64 and correlations of 0.999 and above.

    Each S is the variance plus a small predicted term, as the predictor forms
    it; every such S was refused by the old floor of det >= 4096 or kept with
    a coarse inverse."""
    states = []
    for variance in range(1, 65):
        for predicted in (0, 1, 2, 3, variance, 2 * variance, rng.randint(0, 64)):
            s = variance + predicted
            for other in (s, variance, 64, rng.randint(1, 128)):
                pred = model.normalize_s(s, 0, other)
                states.append((pred["s_bus"], pred["s_down"]))
    for rho in (0.999, 0.9995, 0.9999, 0.99999, 1.0):
        for _ in range(300):
            s00 = rng.choice([rng.randint(1, 64), rng.randint(64, 4096), rng.randint(4096, 65535),
                              rng.randint(65536, 1 << 19)])
            s11 = rng.choice([s00, s00 + rng.randint(-3, 3), rng.randint(1, 1 << 16)])
            s11 = max(1, s11)
            s01 = rng.choice([-1, 1]) * int(rho * (s00 * s11) ** 0.5)
            pred = model.normalize_s(s00, s01, s11)
            states.append((pred["s_bus"], pred["s_down"]))
    for _ in range(2000):
        s00 = rng.randint(1, 1 << rng.randint(1, 16))
        s11 = rng.randint(1, 1 << rng.randint(1, 16))
        limit = int((s00 * s11) ** 0.5)
        s01 = rng.choice([-1, 1]) * max(0, limit - rng.randint(0, 2))
        pred = model.normalize_s(min(s00, 65535), s01, min(s11, 65535))
        states.append((pred["s_bus"], pred["s_down"]))
    return states


def every_mantissa():
    """Every lane value, and a det of every mantissa between 2^16 and 2^17."""
    states = [((value, 0, value), value % 8) for value in range(1, (1 << 16) + 1)]
    for det in range(1 << 16, 1 << 17):
        states.append(((2, det & 1, (det + 1) >> 1), det % 8))
    return states


def field(value, bits):
    return value & ((1 << bits) - 1)


def vector(state):
    """One line: expected outputs above the contract inputs, and the normalized S."""
    (c00, c01, c11), down = state
    pred = model.scale_s(c00, c01, c11, down)
    s_ok, det_ok = pred["s_ok"], pred["det_ok"]
    n00, n01, n11 = pred["s"]
    shift = pred["s_shift"]
    word = field(c00, 18) | field(c01, 18) << 18 | field(c11, 18) << 36 | down << 54 | int(s_ok) << 57
    expected = int(det_ok)
    normalized = 0
    if s_ok:
        y_residual, y_weight, y_weight_shift = model.lane_scale(n00, shift)
        z_residual, z_weight, z_weight_shift = model.lane_scale(n11, shift)
        lanes = (y_residual | y_weight_shift << 5 | z_residual << 9 | z_weight_shift << 14
                 | y_weight << 18 | z_weight << 30)
        expected |= 1 << 1 | lanes << 3
    if det_ok:
        inverse, exponent = model.reciprocal(pred["det"])
        gain_shift = exponent + shift - 11
        assert -11 <= gain_shift <= 31 and max(n00, n11) <= 1 << 16
        expected |= 1 << 2 | inverse << 45 | field(gain_shift, 6) << 62
        normalized = 1 << 54 | field(n00, 18) | field(n01, 18) << 18 | field(n11, 18) << 36
    return expected << 58 | word, normalized


def main():
    rng = random.Random(4711)
    states = track_states(rng, 3, gen_cases.DEFAULT_SETTINGS)
    wide = dict(gen_cases.DEFAULT_SETTINGS, var_y=30000, var_z=20000, cov_yz=9000, window=400)
    states += track_states(rng, 2, wide)
    print("track states %d" % len(states))
    states += edge_states(rng)
    small = small_states(rng)
    print("small and correlated states %d" % len(small))
    states += small
    states += every_mantissa()
    print("all states %d" % len(states))
    os.makedirs(os.path.dirname(OUTPUT), exist_ok=True)
    with open(OUTPUT, "w") as handle, open(NORMALIZED, "w") as normalized:
        handle.write("%032x\n" % len(states))
        normalized.write("%016x\n" % 0)
        for state in states:
            line, norm = vector(state)
            handle.write("%032x\n" % line)
            normalized.write("%016x\n" % norm)
    checked = sum(1 for state in states if state[0][0] > 0 and state[0][2] > 0)
    print("lane checks %d, wrote %s" % (checked, OUTPUT))


if __name__ == "__main__":
    main()
