"""Checks of the reference model's arithmetic and line tracks"""
import argparse
import importlib.util
import math
import os
import random
import sys
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "tests"))
from gen_low_variance import DEFAULTS, SEED_VARIANCE, line_event, precision_line

ROWS = 63
SMALLEST_KEPT = 4
UNCORRELATED_VARIANCES = [1, 2, 3, 4, 5, 6, 7, 8, 12, 16, 50, 164, 1000, 3000]
DIRECTED_SETTINGS = [(6, 6, 0), (16, 16, 10), (128, 128, 127), (164, 164, 163), (164, 164, 160),
                     (160, 160, 156), (200, 200, 198), (400, 400, 396), (500, 500, 495), (25, 25, -21),
                     (32, 43, 30), (30, 48, -32)]
DIRECTED_RANDOM_LINES = 12
# Tracks at exactly 4 units that lost clusters under a variance floor of 0: setting, line, seed
# fields (None: the line's own, rounded) and seed variances
EDGE_TRACKS = [
    ((5, 5, 1), (28.0033, 0.06351, 28.24, -0.06468), None, [615, 4027, 862, 2659, 1929]),
    ((5, 5, -1), (28.24368, -0.03230, 16.99813, 0.08492), [1850978, 1113990, -33866, 89043, 0],
     [537, 3144, 1246, 542, 1951]),
    ((5, 5, -1), (34.43214, 0.09274, 20.88058, -0.04389), [2256545, 1368430, 97245, -46018, 0],
     [402, 1494, 1597, 4470, 1942]),
    ((5, 5, -1), (38.00330, 0.04308, 38.02366, 0.05474), [2490584, 2491919, 45172, 57403, 0],
     [4429, 5042, 1862, 1365, 1876]),
    ((5, 5, 1), (37.06659, -0.09186, 38.64641, -0.01460), [2429196, 2532731, -96319, -15310, 0],
     [644, 2482, 1958, 1115, 1558]),
]
# Tracks at exactly 4 units under large, highly correlated variances that lost clusters under a
# variance floor of 1 with no allowance (the case correlated_edge)
EDGE_TRACKS += [
    ((164, 164, 160), (31.08471, 0.05276, 44.18294, -0.05960), [2037167, 2895573, 55318, -62491, 0],
     SEED_VARIANCE),
    ((128, 128, 124), (22.99068, -0.09517, 20.79934, -0.08270), [1506717, 1363105, -99789, -86716, 0],
     [550, 1350, 2012, 750, 4056]),
    ((200, 200, 196), (25.73714, -0.01843, 16.55218, -0.00189), [1686709, 1084763, -19326, -1980, 0],
     [1382, 376, 5590, 3732, 846]),
    ((164, 164, 160), (27.17121392118799, -0.027780434076989755, 36.224696425807025, 0.003971239764143514), None,
     [1357, 786, 6162, 2940, 1893]),
    ((164, 164, 160), (38.168120501237134, -0.05325605812464589, 32.13309429168873, 0.09086787788980213), None,
     [2132, 917, 2078, 986, 584]),
    ((128, 128, 124), (30.187111536517488, -0.023720664403046765, 18.980295156801127, 0.032144469226409594), None,
     [2005, 1416, 1929, 1090, 720]),
]
# Random settings on the edge of the kept region, each on a random line
EDGE_RANDOM_TRACKS = 2000
RANDOM_TRACKS = 6000
LINES = [("sloped", 30.3, 0.05, 25.7, -0.03), ("exact", 20.5, 52 / 1024, 40.25, 41 / 1024),
         ("steep", 10.2, 0.6, 54.9, -0.7), ("reversed", 58.6, -0.35, 3.3, 0.85)]


def load(path):
    spec = importlib.util.spec_from_file_location("ktf_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def check_rounding(model, failures):
    print("checking rounding and saturation")
    cases = [(5, 1, 3), (-5, 1, -2), (7, 2, 2), (-6, 2, -1), (3, 0, 3), (3, -2, 12)]
    for value, shift, expected in cases:
        if model.rnd(value, shift) != expected:
            failures.append("rnd(%d, %d) gives %d, not %d" % (value, shift, model.rnd(value, shift), expected))
    if model.sat(1 << 20, 18) != (1 << 17) - 1 or model.sat(-(1 << 20), 18) != -(1 << 17):
        failures.append("sat does not clamp to 18 bits")


def check_reciprocal(model, failures):
    print("checking the reciprocal over 20,000 values")
    rng = random.Random(7)
    values = [1, 2, 3, 4095, 4096, 65535, 65536, (1 << 34) - 1] + [rng.randrange(1, 1 << 35) for _ in range(20000)]
    worst = Fraction(0)
    for value in values:
        mantissa, exponent = model.reciprocal(value)
        estimate = Fraction(mantissa, 1 << (16 + exponent))
        error = abs(estimate * value - 1)
        worst = max(worst, error)
    print("  worst relative error %.3g" % float(worst))
    if worst > Fraction(1, 1 << 14):
        failures.append("reciprocal error %.3g exceeds 2^-14" % float(worst))


def check_common_shift(model, failures):
    print("checking the common shift of S on the directed case")
    s00, s01, s11 = 160000, 105000, 80000
    exact = s00 * s11 - s01 * s01
    result = model.normalize_s(s00, s01, s11)
    n00, n01, n11 = result["s"]
    scaled = Fraction(result["det"]) * Fraction(2) ** (2 * result["s_shift"])
    print("  det %d, normalized det %d at shift %d" % (exact, result["det"], result["s_shift"]))
    if not result["det_ok"] or result["det"] <= 0:
        failures.append("det of the directed case is not positive after normalization")
    if abs(scaled / exact - 1) > Fraction(1, 100):
        failures.append("normalized det is %.3g of the exact value" % float(scaled / exact))
    if max(abs(n00), abs(n01), abs(n11)) > (1 << 16):
        failures.append("a normalized S term exceeds 2^16")
    saturated = min(s00, (1 << 17) - 1) * min(s11, (1 << 17) - 1) - min(s01, (1 << 17) - 1) ** 2
    print("  saturating each term alone would give det %d" % saturated)


def check_small_s(model, failures):
    print("checking that small and strongly correlated S are kept, normalized and exact")
    rng = random.Random(13)
    cases = [(v, 0, v) for v in range(1, 65)] + [(1, 0, 1), (2, 1, 1), (1, 0, 65535), (65535, 65534, 65535)]
    for _ in range(4000):
        s00 = rng.randint(1, (1 << 16) - 1)
        s11 = rng.randint(1, (1 << 16) - 1)
        rho = rng.choice([0.999, 0.9999, 0.99999, -0.999, -0.9999, rng.uniform(-1, 1)])
        cases.append((s00, int(rho * (s00 * s11) ** 0.5), s11))
    kept = 0
    for s00, s01, s11 in cases:
        result = model.normalize_s(s00, s01, s11)
        n00, n01, n11 = result["s"]
        exact = s00 * s11 - s01 * s01
        if result["det_ok"] != (exact > 0):
            failures.append("S %s is %s though its det is %d" % ((s00, s01, s11),
                            "kept" if result["det_ok"] else "refused", exact))
            continue
        if not result["det_ok"]:
            continue
        kept += 1
        if not (1 << 15) <= max(n00, n11) < (1 << 16):
            failures.append("S %s normalizes to %s" % ((s00, s01, s11), (n00, n01, n11)))
        if Fraction(result["det"]) * Fraction(2) ** (2 * result["s_shift"]) != exact:
            failures.append("normalized det of S %s is not exact" % ((s00, s01, s11),))
        inverse, exponent = model.reciprocal(result["det"])
        gain_shift = exponent + result["s_shift"] - 11
        if not -11 <= gain_shift <= 24:
            failures.append("gain shift %d of S %s is out of range" % (gain_shift, (s00, s01, s11)))
    print("  %d of %d S below 2^16 kept, each exactly when its det is positive" % (kept, len(cases)))
    for s00, s01, s11 in [(262143 + 2000, 131071, 262143 + 2000), (1 << 19, 0, 1 << 19), (65536, 0, 2)]:
        result = model.normalize_s(s00, s01, s11)
        inverse, exponent = model.reciprocal(result["det"])
        gain_shift = exponent + result["s_shift"] - 11
        if not result["det_ok"] or not -11 <= gain_shift <= 24 or max(map(abs, result["s"])) > (1 << 16):
            failures.append("large S %s gives %s" % ((s00, s01, s11), result))


def check_gain(model, failures):
    print("checking the gain against exact arithmetic")
    rng = random.Random(11)
    worst = 0.0
    for _ in range(2000):
        cov = [0] * 15
        for axis, size in enumerate((4000, 4000, 800, 800, 8000)):
            cov[model.COV_INDEX[(axis, axis)]] = rng.randrange(size // 10, size)
        pred = {"params": [0] * 5, "cov": cov, "s": None}
        s00 = cov[0] + 164
        s11 = cov[5] + 164
        s01 = rng.randrange(-60, 60)
        pred.update(model.normalize_s(s00, s01, s11))
        if not pred["det_ok"]:
            continue
        _, _, info = model.update(pred, 0, 0)
        det = Fraction(s00 * s11 - s01 * s01)
        exact = Fraction(cov[0] * s11 - 0 * s01, 1) / det
        gain = Fraction(info["gain"][0][0], 4096)
        worst = max(worst, float(abs(gain - exact)))
    print("  worst gain error %.3g" % worst)
    # The inverse keeps about 13 bits when S is near the measurement variance alone
    if worst > 1.0 / 1024:
        failures.append("gain error %.3g exceeds 2^-10" % worst)


def seed_params(y0, slope_y, z0, slope_z):
    return [round(y0 * (1 << 16)), round(z0 * (1 << 16)), round(slope_y * (1 << 20)), round(slope_z * (1 << 20)), 0]


def line_tracks():
    """One seed at row 0 on each line, in the seed's formats, with a cluster in every later row."""
    events = []
    for number, (name, y0, slope_y, z0, slope_z) in enumerate(LINES):
        events.append((name, line_event(number, y0, slope_y, z0, slope_z, seed_params(y0, slope_y, z0, slope_z))))
    return events


def random_line(rng, name):
    """A line inside the middle of the sector, slopes up to 0.1, and seed variances of 1/4 to 4 times the usual."""
    y0, z0 = rng.uniform(16, 48), rng.uniform(16, 48)
    slope_y, slope_z = rng.uniform(-0.1, 0.1), rng.uniform(-0.1, 0.1)
    event = line_event(0, y0, slope_y, z0, slope_z, seed_params(y0, slope_y, z0, slope_z))
    event["seeds"][0]["var"] = [min((1 << 17) - 1, max(1, round(variance * math.exp(rng.uniform(-1.386, 1.386)))))
                                for variance in SEED_VARIANCE]
    return (name, event)


def smaller_eigenvalue(var_y, var_z, cov_yz):
    return (var_y + var_z) / 2 - math.hypot((var_y - var_z) / 2, cov_yz)


def eigenvalues_at_least(var_y, var_z, cov_yz, bound):
    """Both eigenvalues of the measurement covariance are at least bound, tested in integers."""
    return var_y >= bound and var_z >= bound and (var_y - bound) * (var_z - bound) >= cov_yz * cov_yz


def edge_setting(rng):
    """A setting whose smaller eigenvalue lies at 4 units or just above: variances log-uniform from
    5 to 3000, equal in half of the draws, and the largest covariance of either sign that keeps
    both eigenvalues at 4 units or more."""
    var_y = max(5, round(math.exp(rng.uniform(math.log(5), math.log(3000)))))
    var_z = var_y if rng.random() < 0.5 else max(5, round(math.exp(rng.uniform(math.log(5), math.log(3000)))))
    cov_yz = math.isqrt((var_y - SMALLEST_KEPT) * (var_z - SMALLEST_KEPT))
    return var_y, var_z, rng.choice([-1, 1]) * cov_yz


def random_setting(rng):
    """Variances log-uniform from 1 to 3000, equal in a third of the draws, and correlations up to 0.9997."""
    var_y = max(1, round(math.exp(rng.uniform(0, math.log(3000)))))
    var_z = var_y if rng.random() < 1 / 3 else max(1, round(math.exp(rng.uniform(0, math.log(3000)))))
    if rng.random() < 0.5:
        rho = rng.uniform(-1, 1)
    else:
        rho = rng.choice([-1, 1]) * (1 - 10 ** -rng.uniform(0.5, 3.5))
    limit = math.isqrt(var_y * var_z - 1)
    cov_yz = max(-limit, min(limit, round(rho * math.sqrt(var_y * var_z))))
    return var_y, var_z, cov_yz


def check_line_tracks(model, failures):
    print("checking which measurement covariances keep every cluster on a line track")
    lines = line_tracks()

    # Build the runs: directed settings on the fixed and on random lines, uncorrelated ones on the
    # fixed lines, and random settings each on a random line with random seed variances
    rng = random.Random(33)
    directed_lines = lines + [random_line(rng, "random %d" % number) for number in range(DIRECTED_RANDOM_LINES)]
    runs = [(setting, directed_lines) for setting in DIRECTED_SETTINGS]
    runs += [((var_y, var_z, 0), lines) for var_y in UNCORRELATED_VARIANCES for var_z in UNCORRELATED_VARIANCES]
    runs += [(random_setting(rng), [random_line(rng, "random")]) for _ in range(RANDOM_TRACKS)]
    runs += [(edge_setting(rng), [random_line(rng, "edge")]) for _ in range(EDGE_RANDOM_TRACKS)]

    # Follow each line under each setting
    large_count = small_count = small_lost = tracks = 0
    lost = []
    for number, ((var_y, var_z, cov_yz), chosen) in enumerate(runs):
        settings = dict(DEFAULTS, var_y=var_y, var_z=var_z, cov_yz=cov_yz)
        outcomes = []
        for name, event in chosen:
            track = model.follow(model.Track(event["seeds"][0]), event["grid"], settings)
            tracks += 1
            if not (track.hits == ROWS and track.misses == 0 and track.end == 0 and track.row == ROWS):
                outcomes.append("%s line %d hits, %d misses, end reason %d at row %d" % (
                    name, track.hits, track.misses, track.end, track.row))
        if eigenvalues_at_least(var_y, var_z, cov_yz, SMALLEST_KEPT):
            large_count += 1
            if outcomes:
                lost.append("MEAS_VAR_Y %d, MEAS_VAR_Z %d, MEAS_COV_YZ %d (smaller eigenvalue %.2f): %s" % (
                    var_y, var_z, cov_yz, smaller_eigenvalue(var_y, var_z, cov_yz), "; ".join(outcomes)))
        else:
            small_count += 1
            small_lost += bool(outcomes)
        if (number + 1) % 1000 == 0:
            print("  %d of %d settings followed, %d tracks" % (number + 1, len(runs), tracks))

    # Report the settings at or above the bound that lost a cluster
    print("  %d tracks under %d settings" % (tracks, len(runs)))
    print("  smaller eigenvalue at least %d: %d of %d settings keep every cluster" % (
        SMALLEST_KEPT, large_count - len(lost), large_count))
    print("  smaller eigenvalue below %d: %d of %d settings lose clusters on some line" % (
        SMALLEST_KEPT, small_lost, small_count))
    # Follow the tracks at exactly 4 units that a variance floor of 0 lost, which the sampled
    # tracks above do not meet
    for (var_y, var_z, cov_yz), (y0, slope_y, z0, slope_z), params, variances in EDGE_TRACKS:
        if params is None:
            event = line_event(0, y0, slope_y, z0, slope_z, seed_params(y0, slope_y, z0, slope_z))
            event["seeds"][0]["var"] = list(variances)
        else:
            event = precision_line(0, y0, slope_y, z0, slope_z, params, variances)
        track = model.follow(model.Track(event["seeds"][0]), event["grid"],
                             dict(DEFAULTS, var_y=var_y, var_z=var_z, cov_yz=cov_yz))
        text = "MEAS_VAR_Y %d, MEAS_VAR_Z %d, MEAS_COV_YZ %d on y = %.5f %+.5f r, z = %.5f %+.5f r: %d hits, %d misses, " \
               "end reason %d at row %d" % (var_y, var_z, cov_yz, y0, slope_y, z0, slope_z, track.hits, track.misses,
                                           track.end, track.row)
        print("  edge track at " + text)
        if not (track.hits == ROWS and track.misses == 0 and track.end == 0 and track.row == ROWS):
            lost.append(text)
    for text in lost[:40]:
        failures.append("line track lost clusters at " + text)
    if len(lost) > 40:
        failures.append("%d more settings with a smaller eigenvalue of at least %d lost clusters" % (
            len(lost) - 40, SMALLEST_KEPT))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", default=os.path.join(HERE, "ktf_model.py"))
    args = parser.parse_args()
    model = load(args.model)
    failures = []
    check_rounding(model, failures)
    check_reciprocal(model, failures)
    check_common_shift(model, failures)
    check_small_s(model, failures)
    check_gain(model, failures)
    check_line_tracks(model, failures)
    for failure in failures:
        print("FAIL " + failure)
    print("MODEL PASS" if not failures else "MODEL FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
