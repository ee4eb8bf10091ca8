"""Writes the ktf_reciprocal unit vectors from the reference model."""
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import ktf_model as model
import gen_cases

OUTPUT = os.path.join(ROOT, "build", "unit", "reciprocal", "vectors.hex")


def track_states(rng, events, settings):
    """S terms of every row step of the tracks of a few generated events."""
    states = []
    for number in range(events):
        event = gen_cases.make_event(rng, number, 40, rows=(0, 50))
        for seed in event["seeds"]:
            track = model.Track(seed)
            while track.end is None:
                pred = model.row_step(track, event["grid"], settings)
                states.append((pred["s"], pred["s_shift"]))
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
        states.append((pred["s"], pred["s_shift"]))
    for _ in range(2000):
        n00 = rng.randint(1, top)
        n11 = rng.randint(1, top)
        limit = int((n00 * n11) ** 0.5)
        n01 = rng.choice([-1, 1]) * max(0, min(top, limit - rng.randint(0, 3)))
        states.append(((n00, n01, n11), rng.randint(0, 7)))
    for _ in range(2000):
        states.append(((rng.randint(-top, top), rng.randint(-top, top), rng.randint(-top, top)), rng.randint(0, 7)))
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
    """One line: expected outputs above the contract inputs."""
    (n00, n01, n11), shift = state
    s_ok = n00 > 0 and n11 > 0
    det = n00 * n11 - n01 * n01
    det_ok = s_ok and det >= model.DET_FLOOR
    word = field(n00, 18) | field(n01, 18) << 18 | field(n11, 18) << 36 | shift << 54 | int(s_ok) << 57
    expected = int(det_ok)
    if s_ok:
        y_residual, y_weight, y_weight_shift = model.lane_scale(n00, shift)
        z_residual, z_weight, z_weight_shift = model.lane_scale(n11, shift)
        lanes = (y_residual | y_weight_shift << 5 | z_residual << 9 | z_weight_shift << 14
                 | y_weight << 18 | z_weight << 30)
        expected |= 1 << 1 | lanes << 3
    if det_ok:
        inverse, exponent = model.reciprocal(det)
        gain_shift = exponent + shift - 11
        expected |= 1 << 2 | inverse << 45 | gain_shift << 62
    return expected << 58 | word


def main():
    rng = random.Random(4711)
    states = track_states(rng, 3, gen_cases.DEFAULT_SETTINGS)
    wide = dict(gen_cases.DEFAULT_SETTINGS, var_y=30000, var_z=20000, cov_yz=9000, window=400)
    states += track_states(rng, 2, wide)
    print("track states %d" % len(states))
    states += edge_states(rng)
    states += every_mantissa()
    print("all states %d" % len(states))
    os.makedirs(os.path.dirname(OUTPUT), exist_ok=True)
    with open(OUTPUT, "w") as handle:
        handle.write("%032x\n" % len(states))
        for state in states:
            handle.write("%032x\n" % vector(state))
    checked = sum(1 for state in states if state[0][0] > 0 and state[0][2] > 0)
    print("lane checks %d, wrote %s" % (checked, OUTPUT))


if __name__ == "__main__":
    main()
