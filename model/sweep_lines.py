"""Line tracks under random measurement covariances, under one fixed covariance, or under every
covariance of a grid"""
import argparse
import math
import os
import random
import sys
from multiprocessing import Pool

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import check_model
import ktf_model as model

ROWS = 63
COUNT_INDEFINITE = False


def follow_line(number, setting):
    """Follow one random line, drawn from the track's own seed, under the setting, or under a
    random setting (one on the edge of the kept region for "edge") drawn from the same seed when
    none is given."""
    rng = random.Random(1000003 * number + 33)
    if setting == "edge":
        var_y, var_z, cov_yz = check_model.edge_setting(rng)
    else:
        var_y, var_z, cov_yz = setting if setting else check_model.random_setting(rng)
    _, event = check_model.random_line(rng, "random")
    settings = dict(check_model.DEFAULTS, var_y=var_y, var_z=var_z, cov_yz=cov_yz)
    track = model.Track(event["seeds"][0])
    indefinite = 0
    while track.end is None:
        model.row_step(track, event["grid"], settings)
        if COUNT_INDEFINITE and smallest_eigenvalue(track.cov) < 0:
            indefinite += 1
    kept = track.hits == ROWS and track.misses == 0 and track.end == 0 and track.row == ROWS
    return number, (var_y, var_z, cov_yz), kept, (track.hits, track.misses, track.end, track.row, track.steps,
                                                  indefinite)


def smallest_eigenvalue(cov):
    """The smallest eigenvalue of the written 5x5 covariance."""
    import numpy
    matrix = numpy.zeros((5, 5))
    for number, (i, j) in enumerate(model.COV_PAIRS):
        matrix[i, j] = matrix[j, i] = cov[number]
    return numpy.linalg.eigvalsh(matrix)[0]


def follow(job):
    number, setting = job
    return follow_line(number, setting)


def grid_settings(low, high, bound):
    """Every setting with both variances from low to high whose smaller eigenvalue is at least bound."""
    settings = []
    for var_y in range(low, high + 1):
        for var_z in range(low, high + 1):
            for cov_yz in range(-min(var_y, var_z), min(var_y, var_z) + 1):
                if check_model.eigenvalues_at_least(var_y, var_z, cov_yz, bound):
                    settings.append((var_y, var_z, cov_yz))
    return settings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tracks", type=int, default=100000, help="tracks in all, or on each setting of a grid")
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--setting", help="MEAS_VAR_Y,MEAS_VAR_Z,MEAS_COV_YZ for every track, in place of random ones")
    parser.add_argument("--grid", help="LOW,HIGH: every setting with both variances from LOW to HIGH and a smaller "
                                       "eigenvalue of at least the bound, each on --tracks random lines")
    parser.add_argument("--edge", action="store_true", help="each track under its own random setting whose "
                                                                 "smaller eigenvalue lies at the bound or just above")
    parser.add_argument("--indefinite", action="store_true", help="count the steps whose written covariance has a "
                                                                       "negative eigenvalue")
    parser.add_argument("--model", help="the model to follow, in place of model/ktf_model.py")
    parser.add_argument("--trial-limit", type=float, help="a study of the bound: the pair limit is this fraction of "
                                                         "sqrt(v_i v_j), rounded down, in place of the shifted one")
    args = parser.parse_args()
    global model, COUNT_INDEFINITE
    COUNT_INDEFINITE = args.indefinite
    if args.model:
        model = check_model.load(args.model)
    if args.trial_limit:
        fraction = args.trial_limit
        model.pair_limit = lambda first, second: int(fraction * math.sqrt(first * second)) if fraction < 1 \
            else math.isqrt(first * second)

    # Pair each track with its setting: none (a random one), the fixed one, or each of the grid's
    if args.grid:
        low, high = (int(value) for value in args.grid.split(","))
        settings = grid_settings(low, high, check_model.SMALLEST_KEPT)
        print("%d settings with both variances from %d to %d and a smaller eigenvalue of at least %d" % (
            len(settings), low, high, check_model.SMALLEST_KEPT))
        jobs = [(number, setting) for setting in settings for number in range(args.tracks)]
    elif args.edge:
        jobs = [(number, "edge") for number in range(args.tracks)]
    elif args.setting:
        setting = tuple(int(value) for value in args.setting.split(","))
        jobs = [(number, setting) for number in range(args.tracks)]
    else:
        jobs = [(number, None) for number in range(args.tracks)]

    # Follow the tracks in chunks, so that progress shows
    results = []
    with Pool(args.workers) as pool:
        for result in pool.imap(follow, jobs, chunksize=100):
            results.append(result)
            if len(results) % 10000 == 0:
                print("  %d of %d tracks followed" % (len(results), len(jobs)), flush=True)

    # Count the losses by the smaller eigenvalue of the setting
    bound = check_model.SMALLEST_KEPT
    large = [r for r in results if check_model.eigenvalues_at_least(*r[1], bound)]
    small = [r for r in results if not check_model.eigenvalues_at_least(*r[1], bound)]
    large_lost = [r for r in large if not r[2]]
    small_lost = [r for r in small if not r[2]]
    print("%d tracks: smaller eigenvalue at least %d on %d, %d of them lose clusters; below %d on %d, %d lose clusters" % (
        len(results), bound, len(large), len(large_lost), bound, len(small), len(small_lost)))
    if args.indefinite:
        steps = sum(r[3][4] for r in results)
        indefinite = sum(r[3][5] for r in results)
        print("%d of %d steps wrote a covariance with a negative eigenvalue, on %d of %d tracks" % (
            indefinite, steps, sum(1 for r in results if r[3][5]), len(results)))
    for number, (var_y, var_z, cov_yz), _, (hits, misses, end, row, _, _) in large_lost:
        print("  track %d at MEAS_VAR_Y %d, MEAS_VAR_Z %d, MEAS_COV_YZ %d (smaller eigenvalue %.2f): %d hits, %d misses, "
              "end reason %d at row %d" % (number, var_y, var_z, cov_yz,
                                           check_model.smaller_eigenvalue(var_y, var_z, cov_yz), hits, misses, end, row))
    return 1 if large_lost else 0


if __name__ == "__main__":
    sys.exit(main())
