"""Correlated measurement tracks"""
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import ktf_model as model

from gen_low_variance import DEFAULTS, line_event

SETTINGS = [(128, 127), (164, 163), (200, 198), (400, 396), (500, 495), (164, 160), (160, 156)]
ROWS = 63


def main():
    # Run the line once for each measurement covariance
    line = line_event(91, 20.5, 52 / 1024, 40.25, 41 / 1024,
                      [round(20.5 * 65536), round(40.25 * 65536), 52 << 10, 41 << 10, 0])
    grid, seeds = line["grid"], line["seeds"]
    refused = 0
    for variance, covariance in SETTINGS:
        values = dict(DEFAULTS, var_y=variance, var_z=variance, cov_yz=covariance)
        finished, _ = model.run_event(grid, seeds, values)
        track = finished[0]
        kept = track.hits == ROWS and track.misses == 0 and track.end == 0 and track.row == ROWS
        determinant = variance * variance - covariance * covariance
        print("MEAS_VAR %d, MEAS_COV_YZ %d (det %d): %d hits, %d misses, end reason %d at row %d: %s" % (
            variance, covariance, determinant, track.hits, track.misses, track.end, track.row,
            "kept every cluster" if kept else "refused clusters"))
        if not kept:
            refused += 1

    # Report the tracks that refused a cluster
    print("%d of %d tracks kept every cluster" % (len(SETTINGS) - refused, len(SETTINGS)))
    return 1 if refused else 0


if __name__ == "__main__":
    sys.exit(main())
