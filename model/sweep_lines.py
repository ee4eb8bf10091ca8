"""Line tracks under random measurement covariances"""
import argparse
import os
import random
import sys
from multiprocessing import Pool

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import check_model
import ktf_model as model

ROWS = 63


def follow(number):
    """Follow one random line under one random setting, both drawn from the track's own seed."""
    rng = random.Random(1000003 * number + 33)
    var_y, var_z, cov_yz = check_model.random_setting(rng)
    _, event = check_model.random_line(rng, "random")
    settings = dict(check_model.DEFAULTS, var_y=var_y, var_z=var_z, cov_yz=cov_yz)
    track = model.follow(model.Track(event["seeds"][0]), event["grid"], settings)
    kept = track.hits == ROWS and track.misses == 0 and track.end == 0 and track.row == ROWS
    return number, (var_y, var_z, cov_yz), kept, (track.hits, track.misses, track.end, track.row)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tracks", type=int, default=100000)
    parser.add_argument("--workers", type=int, default=4)
    args = parser.parse_args()

    # Follow the tracks in chunks, so that progress shows
    results = []
    with Pool(args.workers) as pool:
        for result in pool.imap(follow, range(args.tracks), chunksize=100):
            results.append(result)
            if len(results) % 10000 == 0:
                print("  %d of %d tracks followed" % (len(results), args.tracks), flush=True)

    # Count the losses by the smaller eigenvalue of the setting
    bound = check_model.SMALLEST_KEPT
    large = [r for r in results if check_model.eigenvalues_at_least(*r[1], bound)]
    small = [r for r in results if not check_model.eigenvalues_at_least(*r[1], bound)]
    large_lost = [r for r in large if not r[2]]
    small_lost = [r for r in small if not r[2]]
    print("%d tracks: smaller eigenvalue at least %d on %d, %d of them lose clusters; below %d on %d, %d lose clusters" % (
        len(results), bound, len(large), len(large_lost), bound, len(small), len(small_lost)))
    for number, (var_y, var_z, cov_yz), _, (hits, misses, end, row) in large_lost:
        print("  track %d at MEAS_VAR_Y %d, MEAS_VAR_Z %d, MEAS_COV_YZ %d (smaller eigenvalue %.2f): %d hits, %d misses, "
              "end reason %d at row %d" % (number, var_y, var_z, cov_yz,
                                           check_model.smaller_eigenvalue(var_y, var_z, cov_yz), hits, misses, end, row))


if __name__ == "__main__":
    main()
