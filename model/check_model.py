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
    scaled = Fraction(result["det"] * (1 << (2 * result["s_shift"])))
    print("  det %d, normalized det %d at shift %d" % (exact, result["det"], result["s_shift"]))
    if not result["det_ok"] or result["det"] <= 0:
        failures.append("det of the directed case is not positive after normalization")
    if abs(scaled / exact - 1) > Fraction(1, 100):
        failures.append("normalized det is %.3g of the exact value" % float(scaled / exact))
    if max(abs(n00), abs(n01), abs(n11)) > (1 << 16):
        failures.append("a normalized S term exceeds 2^16")
    saturated = min(s00, (1 << 17) - 1) * min(s11, (1 << 17) - 1) - min(s01, (1 << 17) - 1) ** 2
    print("  saturating each term alone would give det %d" % saturated)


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
    check_gain(model, failures)
    for failure in failures:
        print("FAIL " + failure)
    print("MODEL PASS" if not failures else "MODEL FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
