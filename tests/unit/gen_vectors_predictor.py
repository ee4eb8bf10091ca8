"""Writes predictor vectors into build/unit/ from the reference model."""
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))
import ktf_model as model
import gen_cases

OUT = os.path.join(ROOT, "build", "unit", "predictor")
SETTING_SETS = [
    gen_cases.DEFAULT_SETTINGS,
    dict(gen_cases.DEFAULT_SETTINGS, var_y=30000, var_z=20000, cov_yz=9000, window=400),
    dict(gen_cases.DEFAULT_SETTINGS, window=100, var_y=400, var_z=300, cov_yz=-50, ms_coef=500, max_misses=3),
]


def pack(fields):
    """fields: (value, bits) from the least significant end."""
    word, offset = 0, 0
    for value, bits in fields:
        word |= (value & ((1 << bits) - 1)) << offset
        offset += bits
    return word


def track_states(rng, limit):
    """States before each row step of tracks that follow real events."""
    states = []
    variances = [None, [131071, 120000, 2000, 2000, 20000], [400, 400, 100, 100, 1000]]
    while len(states) < limit:
        settings = rng.choice(SETTING_SETS)
        event = gen_cases.make_event(rng, 0, 20, rows=(0, 50), variance=rng.choice(variances))
        for seed in event["seeds"]:
            track = model.Track(seed)
            while track.end is None:
                states.append((list(track.params), list(track.cov), settings))
                model.row_step(track, event["grid"], settings)
    return states[:limit]


def random_state(rng, extreme):
    def pick(bits, signed=True):
        low = -(1 << (bits - 1)) if signed else 0
        high = (1 << (bits - 1)) - 1 if signed else (1 << bits) - 1
        if extreme and rng.random() < 0.5:
            return rng.choice([low, high, 0, 1, -1 if signed else 2, low + 1, high - 1])
        return rng.randint(low, high)
    params = [pick(24) for _ in range(5)]
    cov = [pick(18) for _ in range(15)]
    settings = {"var_y": pick(18, False), "var_z": pick(18, False), "cov_yz": pick(18), "ms_coef": pick(18, False)}
    return params, cov, settings


def small_s_state(rng):
    """Small or negative S, so that s_ok is false or the shift is zero."""
    params, cov, settings = random_state(rng, False)
    cov = [rng.randint(-64, 64) for _ in range(15)]
    cov[0] = rng.randint(-3000, 3000)
    cov[5] = rng.randint(-3000, 3000)
    settings.update(var_y=rng.randint(0, 300), var_z=rng.randint(0, 300), cov_yz=rng.randint(-300, 300))
    return params, cov, settings


def tiny_s_state(rng):
    """Measurement variances of 1 to 64 with small predicted terms, and
    correlations of 0.999 and above, which the old floor refused."""
    params, cov, settings = random_state(rng, False)
    cov = [rng.randint(-8, 8) for _ in range(15)]
    for index in (0, 5):
        cov[index] = rng.choice([0, 1, 2, rng.randint(0, 64), rng.randint(0, 4096)])
    cov[1] = rng.randint(-2, 2)
    variance_y = rng.randint(1, 64)
    variance_z = rng.choice([variance_y, rng.randint(1, 64), rng.randint(1, 1 << 16)])
    rho = rng.choice([0.0, 0.0, 0.999, -0.999, 0.9999, 0.99999, 1.0])
    settings.update(var_y=variance_y, var_z=variance_z, cov_yz=int(rho * (variance_y * variance_z) ** 0.5))
    return params, cov, settings


def scatter_state(rng):
    """Large slopes and a large scattering setting, with bit 17 of ms_coef set."""
    params, cov, settings = random_state(rng, False)
    params[3] = rng.choice([rng.randint(-(1 << 23), (1 << 23) - 1), rng.randint(-5000, 5000)])
    params[4] = rng.choice([rng.randint(-(1 << 23), (1 << 23) - 1), rng.randint(-20000, 20000), rng.randint(-600, 600)])
    settings["ms_coef"] = rng.choice([rng.randint(1 << 17, (1 << 18) - 1), rng.randint(0, 1 << 17), 96])
    return params, cov, settings


def main():
    rng = random.Random(20261224)
    states = track_states(rng, 3000)
    print("track states %d" % len(states))
    for _ in range(800):
        states.append(random_state(rng, False))
    for _ in range(800):
        states.append(random_state(rng, True))
    for _ in range(400):
        states.append(small_s_state(rng))
    for _ in range(600):
        states.append(scatter_state(rng))
    for _ in range(600):
        states.append(tiny_s_state(rng))
    rng.shuffle(states)
    os.makedirs(OUT, exist_ok=True)
    counts = {"s_ok": 0, "leave": 0, "scatter_full": 0, "ms_high": 0}
    shifts = [0, 0, 0, 0]
    with open(os.path.join(OUT, "predictor_in.hex"), "w") as inputs, \
            open(os.path.join(OUT, "predictor_out.hex"), "w") as outputs:
        for params, cov, settings in states:
            pred = model.predict(params, cov, settings)
            fields = [(value, 24) for value in params] + [(value, 18) for value in cov]
            fields += [(settings[key], 18) for key in ("var_y", "var_z", "cov_yz", "ms_coef")]
            inputs.write("%0116x\n" % pack(fields))
            # The predictor's bus carries S shifted down only; the shift up
            # is the reciprocal unit's.
            n00, n01, n11 = pred["s_bus"]
            fields = [(value, 24) for value in pred["params"]]
            fields += [(int(pred["leave"]), 1), (pred["bin_y"], 2), (pred["bin_z"], 2)]
            fields += [(n00, 18), (n01, 18), (n11, 18), (pred["s_down"], 3), (int(pred["s_ok"]), 1)]
            fields += [(value, 18) for value in pred["cov"]]
            outputs.write("%0114x\n" % pack(fields))
            counts["s_ok"] += pred["s_ok"]
            counts["leave"] += pred["leave"]
            counts["scatter_full"] += pred["scatter"] == 131071
            counts["ms_high"] += settings["ms_coef"] >= 1 << 17
            shifts[pred["s_down"]] += 1
    with open(os.path.join(OUT, "predictor_count.hex"), "w") as handle:
        handle.write("%08x\n" % len(states))
    print("vectors %d, s_ok %d, leave %d, saturated scatter %d, ms_coef bit 17 %d, shifts %s"
          % (len(states), counts["s_ok"], counts["leave"], counts["scatter_full"], counts["ms_high"], shifts))


if __name__ == "__main__":
    main()
