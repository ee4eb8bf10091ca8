"""Correlated measurement tracks"""
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import ktf_model as model

DEFAULTS = {"window": 36, "var_y": 164, "var_z": 164, "cov_yz": 0, "ms_coef": 96, "max_misses": 8}
SEED_VARIANCE = [1474, 1474, 1677, 1677, 1073]
SETTINGS = [(128, 127), (164, 163), (200, 198), (400, 396), (500, 495), (164, 160), (160, 156)]
ROWS = 63


def place(grid, row, y, z):
    """Put one cluster into the first place of its bin."""
    cluster = (round(z * 1024) << 16) | round(y * 1024)
    index = 4 * int(y // 16) + int(z // 16)
    word = grid[row][index]
    assert word & 0xFFFFFFFF == model.EMPTY_CLUSTER
    grid[row][index] = (word & ~0xFFFFFFFF) | cluster


def line_event():
    """One seed at row 0 and a cluster on its line, on the LSB grid, in each later row."""
    grid = [[model.EMPTY_CLUSTER | (model.EMPTY_CLUSTER << 32) for _ in range(16)] for _ in range(64)]
    for row in range(1, ROWS + 1):
        place(grid, row, 20.5 + 52 / 1024 * row, 40.25 + 41 / 1024 * row)
    params = [round(20.5 * 65536), round(40.25 * 65536), 52 << 10, 41 << 10, 0]
    seed = {"event": 91, "index": 0, "row": 0, "params": params, "var": list(SEED_VARIANCE)}
    return grid, [seed]


def main():
    # Run the line once for each measurement covariance
    grid, seeds = line_event()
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
