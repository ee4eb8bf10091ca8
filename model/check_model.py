"""Checks of the reference model's arithmetic against exact rational values."""
import argparse
import importlib.util
import os
import random
import sys
from fractions import Fraction

HERE = os.path.dirname(os.path.abspath(__file__))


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
    for failure in failures:
        print("FAIL " + failure)
    print("MODEL PASS" if not failures else "MODEL FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
