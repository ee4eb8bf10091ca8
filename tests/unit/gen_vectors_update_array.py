"""Writes the ktf_update_array unit vectors and schedules from the reference model."""
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import ktf_model as model
import gen_cases
import schedule

OUTPUT = os.path.join(ROOT, "build", "unit", "update_array")
TOP = 1 << 16


def field(value, bits, offset):
    return (value & ((1 << bits) - 1)) << offset


def track_steps(rng, events, settings):
    """Predicted state and search result of every row step of a few generated events."""
    steps = []
    for number in range(events):
        event = gen_cases.make_event(rng, number, 40, rows=(0, 50))
        for seed in event["seeds"]:
            track = model.Track(seed)
            while track.end is None:
                trace = []
                pred = model.row_step(track, event["grid"], settings, trace)
                if trace:
                    best = trace[0][1]
                    if best is None:
                        steps.append((pred, None))
                    else:
                        steps.append((pred, (best[2], best[3])))
    return steps


def synthetic_pred(rng, n00, n01, n11, shift, cov=None, params=None):
    """S as the predictor's bus carries it, shifted down by shift, and normalized as the reciprocal unit does."""
    pred = model.scale_s(n00, n01, n11, shift)
    pred["cov"] = cov or [rng.randint(-(1 << 17), (1 << 17) - 1) for _ in range(15)]
    pred["params"] = params or [rng.randint(-(1 << 23), (1 << 23) - 1) for _ in range(5)]
    return pred


def small_steps(rng):
    """Small S from measurement variances of 1 to 64, and correlations of 0.999 and above.

    The covariance is that of a track whose y and z variances are at most S,
    so that the gains are mostly inside their range, and some are random."""
    steps = []
    for number in range(3000):
        variance = rng.randint(1, 64) if number % 3 else rng.randint(1, 1 << 16)
        cyy = rng.randint(0, 3 * variance)
        czz = rng.randint(0, 3 * variance)
        cyz = int(rng.uniform(-1, 1) * (cyy * czz) ** 0.5)
        rho = rng.choice([0.0, 0.5, 0.999, 0.9995, 0.9999, 0.99999, -0.999, -0.9999])
        s00, s11 = cyy + variance, czz + variance
        s01 = cyz + int(rho * variance)
        if s00 * s11 - s01 * s01 <= 0 and rng.random() < 0.8:
            s01 = 0
        pred = model.normalize_s(s00, s01, s11)
        cov = [0] * 15
        scale = [1, 1, 16, 16, 256]
        for i in range(5):
            for j in range(i, 5):
                if (i, j) == (0, 0):
                    value = cyy
                elif (i, j) == (1, 1):
                    value = czz
                elif (i, j) == (0, 1):
                    value = cyz
                else:
                    value = int(rng.uniform(-1, 1) * scale[i] * scale[j] * min(cyy, czz, 1000))
                cov[model.COV_INDEX[(i, j)]] = model.sat(value, model.COV_BITS)
        if rng.random() < 0.2:
            cov = [rng.randint(-(1 << 17), (1 << 17) - 1) for _ in range(15)]
        pred["cov"] = cov
        pred["params"] = [rng.randint(-(1 << 23), (1 << 23) - 1) for _ in range(5)]
        hit = None if rng.random() < 0.05 else (rng.randint(-(1 << 12), 1 << 12) << 4, rng.randint(-(1 << 12), 1 << 12) << 4)
        steps.append((pred, hit))
    # Nearly singular S whose det is small on the normalized scale, so that the
    # gain shift is small or negative. Half of them take covariance rows in
    # proportion to the rows of S, which keeps the gains inside their range.
    # The first 400 take a det of 1 to 4096 with a diagonal term of 1 to 3,
    # down to the least gain shift of -11.
    singular = 0
    while singular < 1500:
        if singular < 400:
            c00 = rng.randint(1, 3)
            c01 = rng.choice([-1, 1]) * rng.randint(100, 443)
            c11 = -(-(c01 * c01 + 1) // c00) + rng.choice([0, 0, 1, rng.randint(0, 4096 // c00)])
        else:
            c00 = rng.randint(1, (1 << 16) - 1)
            c01 = rng.choice([-1, 1]) * rng.randint(0, (1 << 16) - 1)
            c11 = -(-(c01 * c01 + 1) // c00) + rng.randint(0, 3)
        if c11 >= 1 << 16 or (singular >= 400 and max(c00, c11) < 1 << 14):
            continue
        if rng.random() < 0.5:
            c00, c11 = c11, c00
        pred = model.scale_s(c00, c01, c11, 0)
        if not pred["det_ok"]:
            continue
        if rng.random() < 0.5:
            cov = [rng.randint(-(1 << 17), (1 << 17) - 1) for _ in range(15)]
        else:
            cov = [0] * 15
            weights = [rng.uniform(-1, 1) for _ in range(5)]
            weights[0] = rng.uniform(0, 1)
            for i in range(5):
                for j in range(i, 5):
                    cov[model.COV_INDEX[(i, j)]] = rng.randint(-(1 << 17), (1 << 17) - 1)
                value_y = int(weights[i] * (c00 if i == 0 else c01) * (1 << 17) / (1 << 16))
                value_z = int(weights[i] * (c01 if i == 0 else c11) * (1 << 17) / (1 << 16))
                cov[model.COV_INDEX[(i, 0)]] = model.sat(value_y, model.COV_BITS)
                cov[model.COV_INDEX[(i, 1)]] = model.sat(value_z, model.COV_BITS)
        pred["cov"] = cov
        pred["params"] = [rng.randint(-(1 << 23), (1 << 23) - 1) for _ in range(5)]
        steps.append((pred, (rng.randint(-(1 << 12), 1 << 12) << 4, rng.randint(-(1 << 12), 1 << 12) << 4)))
        singular += 1
    return steps


def edge_steps(rng):
    """Saturation, the det floor, misses and residuals at their clip values."""
    steps = []
    clips = [(1 << 17) - 1, -(1 << 17), 0, 1, -1]
    big = [(1 << 17) - 1, -(1 << 17)]
    for n00, n01, n11 in [(TOP, 0, TOP), (TOP, TOP - 1, TOP), (TOP, -TOP + 1, TOP), (64, 0, 64), (1, 0, 4096),
                          (4096, 0, 1), (65, 8, 64), (TOP, 0, 1), (1, 0, TOP), (TOP, TOP, TOP), (100, 0, 40)]:
        for shift in range(4):
            for ry in clips:
                cov = [rng.choice(big + [rng.randint(-(1 << 17), (1 << 17) - 1)]) for _ in range(15)]
                params = [rng.choice([(1 << 23) - 1, -(1 << 23), rng.randint(-(1 << 23), (1 << 23) - 1)])
                          for _ in range(5)]
                pred = synthetic_pred(rng, n00, n01, n11, shift, cov, params)
                steps.append((pred, (ry << 4, rng.choice(clips) << 4)))
    for _ in range(6000):
        n00 = rng.randint(1, TOP)
        n11 = rng.randint(1, TOP)
        n01 = rng.randint(-TOP, TOP)
        if rng.random() < 0.5:
            limit = int((n00 * n11) ** 0.5)
            n01 = rng.choice([-1, 1]) * max(0, min(TOP, limit - rng.randint(0, 200)))
        if rng.random() < 0.05:
            n00 = rng.randint(-TOP, 0)
        pred = synthetic_pred(rng, n00, n01, n11, rng.randint(0, 3))
        hit = None if rng.random() < 0.1 else (rng.randint(-(1 << 17), (1 << 17) - 1) << 4,
                                               rng.randint(-(1 << 17), (1 << 17) - 1) << 4)
        steps.append((pred, hit))
    return steps


def vector(rng, pred, hit):
    """One line: expected outputs above the contract inputs."""
    n00, n01, n11 = pred["s"]
    params_word = 0
    for i, value in enumerate(pred["params"]):
        params_word |= field(value, 24, 24 * i)
    cov_word = 0
    for i, value in enumerate(pred["cov"]):
        cov_word |= field(value, 18, 18 * i)
    if pred["det_ok"]:
        inverse, exponent = model.reciprocal(pred["det"])
        gain_shift = exponent + pred["s_shift"] - 11
        assert -11 <= gain_shift <= 24
    else:
        inverse, gain_shift = rng.randrange(1 << 17), rng.randrange(1 << 6)
    if hit is None:
        residual_y, residual_z = rng.randrange(1 << 18), rng.randrange(1 << 18)
    else:
        residual_y = model.sat(model.rnd(hit[0], 4), model.COV_BITS)
        residual_z = model.sat(model.rnd(hit[1], 4), model.COV_BITS)
    word = params_word | field(n00, 18, 120) | field(n01, 18, 138) | field(n11, 18, 156) | cov_word << 174
    word |= field(inverse, 17, 444) | field(gain_shift, 6, 461) | int(pred["det_ok"]) << 467
    word |= int(hit is not None) << 468 | field(residual_y, 18, 469) | field(residual_z, 18, 487)
    word |= int(pred["s_ok"]) << 505 | field(pred["s_down"], 3, 506)
    updated = hit is not None and pred["det_ok"]
    if updated:
        params, cov, _ = model.update(pred, hit[0], hit[1])
    else:
        params, cov = pred["params"], pred["cov"]
    cov = model.bound_cov(cov)
    expected = int(updated) << 390
    for i, value in enumerate(params):
        expected |= field(value, 24, 24 * i)
    for i, value in enumerate(cov):
        expected |= field(value, 18, 120 + 18 * i)
    return word | expected << 510, updated


def main():
    rng = random.Random(1123)
    steps = track_steps(rng, 3, gen_cases.DEFAULT_SETTINGS)
    wide = dict(gen_cases.DEFAULT_SETTINGS, var_y=30000, var_z=20000, cov_yz=9000, window=400)
    steps += track_steps(rng, 2, wide)
    print("track steps %d" % len(steps))
    steps += edge_steps(rng)
    steps += small_steps(rng)
    print("all steps %d" % len(steps))
    os.makedirs(OUTPUT, exist_ok=True)
    updates = 0
    with open(os.path.join(OUTPUT, "vectors.hex"), "w") as handle:
        handle.write("%0256x\n" % len(steps))
        for pred, hit in steps:
            word, updated = vector(rng, pred, hit)
            updates += updated
            handle.write("%0256x\n" % word)
    print("updates %d, wrote %s" % (updates, os.path.join(OUTPUT, "vectors.hex")))
    for multipliers in range(6, 13):
        offsets, units = schedule.schedule(multipliers)
        path = os.path.join(OUTPUT, "schedule_%d.hex" % multipliers)
        with open(path, "w") as handle:
            handle.write("%03x\n" % schedule.latency(multipliers))
            for offset, unit in zip(offsets, units):
                handle.write("%03x\n" % (unit << 6 | offset))
        print("MULTIPLIERS %d: latency %d, wrote %s" % (multipliers, schedule.latency(multipliers), path))


if __name__ == "__main__":
    main()
