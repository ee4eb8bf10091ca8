"""Writes candidate search vectors into build/unit/ from the reference model."""
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))
import ktf_model as model
import gen_cases

OUT = os.path.join(ROOT, "build", "unit", "candidate_search")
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


def choose(py, pz, s_ok, clusters, window, scale_y, scale_z):
    """The lane loop of candidate_search() for any lane scale."""
    if not s_ok:
        return None
    best = None
    for lane, word in enumerate(clusters):
        if word == model.EMPTY_CLUSTER:
            continue
        ry = ((word & 0xFFFF) << 6) - py
        rz = ((word >> 16) << 6) - pz
        wy, clip_y = model.lane_axis(ry, scale_y)
        wz, clip_z = model.lane_axis(rz, scale_z)
        if not clip_y and not clip_z and wy <= window and wz <= window:
            if best is None or wy + wz < best[0]:
                best = (wy + wz, lane, ry, rz)
    return best


def track_steps(rng, limit):
    """Row steps of tracks that follow real events."""
    steps = []
    variances = [None, [131071, 120000, 2000, 2000, 20000], [400, 400, 100, 100, 1000]]
    while len(steps) < limit:
        settings = rng.choice(SETTING_SETS)
        event = gen_cases.make_event(rng, 0, 20, rows=(0, 50), variance=rng.choice(variances))
        for seed in event["seeds"]:
            track = model.Track(seed)
            while track.end is None:
                pred = model.predict(track.params, track.cov, settings)
                clusters = model.lane_clusters(event["grid"], track.row + 1, pred["bin_y"], pred["bin_z"])
                best, _ = model.candidate_search(pred, clusters, settings["window"])
                if pred["s_ok"]:
                    scale_y = model.lane_scale(pred["s"][0], pred["s_shift"])
                    scale_z = model.lane_scale(pred["s"][2], pred["s_shift"])
                else:
                    scale_y = (rng.randrange(32), rng.randrange(4096), rng.randrange(16))
                    scale_z = (rng.randrange(32), rng.randrange(4096), rng.randrange(16))
                py, pz = pred["params"][0], pred["params"][1]
                again = choose(py, pz, pred["s_ok"], clusters, settings["window"], scale_y, scale_z)
                assert again == best, "lane loop differs from candidate_search()"
                steps.append((py, pz, pred["s_ok"], clusters, settings["window"], scale_y, scale_z))
                model.row_step(track, event["grid"], settings)
    return steps[:limit]


def random_steps(rng, count):
    """Clusters near the prediction with any lane scale, window and position."""
    steps = []
    for _ in range(count):
        if rng.random() < 0.2:
            py = rng.randint(-(1 << 23), (1 << 23) - 1)
            pz = rng.randint(-(1 << 23), (1 << 23) - 1)
        else:
            py = rng.randint(0, (1 << 22) - 1)
            pz = rng.randint(0, (1 << 22) - 1)
        spread = 1 << rng.randint(4, 22)
        clusters = []
        for lane in range(8):
            roll = rng.random()
            if roll < 0.15:
                clusters.append(model.EMPTY_CLUSTER)
            elif roll < 0.25 and lane:
                clusters.append(clusters[rng.randrange(lane)])
            else:
                cy = min(0xFFFF, max(0, (py + rng.randint(-spread, spread)) >> 6))
                cz = min(0xFFFF, max(0, (pz + rng.randint(-spread, spread)) >> 6))
                if rng.random() < 0.05:
                    cy = rng.choice([0, 0xFFFF])
                clusters.append((cz << 16) | cy)
        window = rng.choice([rng.randrange(4096), 0, 4095, 36, 400])
        if rng.random() < 0.7:
            scale_y = (rng.randint(4, 13), rng.randint(1024, 2048), rng.choice([11, 12]))
            scale_z = (rng.randint(4, 13), rng.randint(1024, 2048), rng.choice([11, 12]))
        else:
            # Any residual shift and weight, with the only weight shifts the reciprocal gives
            scale_y = (rng.randrange(32), rng.randrange(4096), rng.choice([11, 12]))
            scale_z = (rng.randrange(32), rng.randrange(4096), rng.choice([11, 12]))
        s_ok = rng.random() < 0.9
        steps.append((py, pz, s_ok, clusters, window, scale_y, scale_z))
    return steps


def main():
    rng = random.Random(20261225)
    steps = track_steps(rng, 3000)
    print("track steps %d" % len(steps))
    steps += random_steps(rng, 4000)
    rng.shuffle(steps)
    os.makedirs(OUT, exist_ok=True)
    hits = ties = 0
    clips = {"y high": 0, "y low": 0, "z high": 0, "z low": 0}
    with open(os.path.join(OUT, "candidate_search_in.hex"), "w") as inputs, \
            open(os.path.join(OUT, "candidate_search_out.hex"), "w") as outputs:
        for py, pz, s_ok, clusters, window, scale_y, scale_z in steps:
            fields = [(window, 12), (py, 24), (pz, 24), (int(s_ok), 1)]
            fields += [(scale_y[0], 5), (scale_y[2], 4), (scale_z[0], 5), (scale_z[2], 4)]
            fields += [(scale_y[1], 12), (scale_z[1], 12)]
            fields += [(word, 32) for word in clusters]
            inputs.write("%090x\n" % pack(fields))
            scores = []
            for word in clusters:
                if word == model.EMPTY_CLUSTER:
                    continue
                for axis, residual, scale in (("y", ((word & 0xFFFF) << 6) - py, scale_y),
                                              ("z", ((word >> 16) << 6) - pz, scale_z)):
                    scaled = model.rnd(residual, scale[0])
                    if scaled > 2047:
                        clips[axis + " high"] += 1
                    elif scaled < -2048:
                        clips[axis + " low"] += 1
                wy, clip_y = model.lane_axis(((word & 0xFFFF) << 6) - py, scale_y)
                wz, clip_z = model.lane_axis(((word >> 16) << 6) - pz, scale_z)
                if s_ok and not clip_y and not clip_z and wy <= window and wz <= window:
                    scores.append(wy + wz)
            best = choose(py, pz, s_ok, clusters, window, scale_y, scale_z)
            if best is None:
                outputs.write("%010x\n" % 0)
                continue
            residual_y = model.sat(model.rnd(best[2], 4), model.COV_BITS)
            residual_z = model.sat(model.rnd(best[3], 4), model.COV_BITS)
            outputs.write("%010x\n" % pack([(1, 1), (residual_y, 18), (residual_z, 18)]))
            hits += 1
            ties += scores.count(best[0]) > 1
    with open(os.path.join(OUT, "candidate_search_count.hex"), "w") as handle:
        handle.write("%08x\n" % len(steps))
    print("vectors %d, hits %d, hits with a tie %d" % (len(steps), hits, ties))
    print("clipped residuals: " + ", ".join("%s %d" % item for item in clips.items()))


if __name__ == "__main__":
    main()
