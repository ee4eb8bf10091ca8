"""Modulo schedule of the update array's 63 products, printed as tables."""
import sys

PRODUCTS = 63
DET_CYCLE = 17
SEARCH_CYCLE = 23
INVERSE_READY = 3
GAIN_READY = 5
RESULT_READY = 6
RESIDUAL_READY = SEARCH_CYCLE - DET_CYCLE
COV_PAIRS = [(i, j) for i in range(5) for j in range(i, 5)]
AXES = ("y", "z", "phi", "t", "kappa")


def interval(multipliers):
    return -(-PRODUCTS // multipliers)


def row_start(row):
    """First product of a row's parameter and covariance products."""
    return 23 + 13 * row - row * row


def describe(product):
    """Kind and operands of a product in list order."""
    if product < 3:
        return ("inverse", product, None, None)
    if product < 23:
        row, rest = divmod(product - 3, 4)
        return ("gain", row, rest // 2, rest % 2)
    row = max(r for r in range(5) if row_start(r) <= product)
    place = product - row_start(row)
    if place < 2:
        return ("param", row, place, None)
    return ("cov", row, (place - 2) // 2 + row, (place - 2) % 2)


def product_name(product):
    kind, row, first, second = describe(product)
    if kind == "inverse":
        return ("n11 * inverse", "-n01 * inverse", "n00 * inverse")[row]
    if kind == "gain":
        inverse = ("inv00", "inv01", "inv11")[first + second]
        return "C[%s,%s] * %s" % (AXES[row], AXES[second], inverse)
    if kind == "param":
        return "G[%s,%d] * r%s" % (AXES[row], first, AXES[first])
    return "G[%s,%d] * C[%s,%s]" % (AXES[row], second, AXES[second], AXES[first])


def schedule(multipliers):
    """Greedy list schedule: earliest free slot at or after the ready time, lowest free multiplier."""
    period = interval(multipliers)
    busy = set()
    offsets = []
    units = []
    for product in range(PRODUCTS):
        kind, row, first, second = describe(product)
        if kind == "inverse":
            ready = 0
        elif kind == "gain":
            ready = offsets[first + second] + INVERSE_READY
        else:
            gain = 3 + 4 * row + 2 * (first if kind == "param" else second)
            ready = max(offsets[gain], offsets[gain + 1]) + GAIN_READY
            if kind == "param":
                ready = max(ready, RESIDUAL_READY)
        offset = ready
        while all((unit, offset % period) in busy for unit in range(multipliers)):
            offset += 1
        unit = min(u for u in range(multipliers) if (u, offset % period) not in busy)
        busy.add((unit, offset % period))
        offsets.append(offset)
        units.append(unit)
    return offsets, units


def latency(multipliers):
    """Offset from DET_CYCLE at which every parameter and covariance result is on its flop."""
    offsets, _ = schedule(multipliers)
    return max(offsets[23:]) + RESULT_READY


def table(multipliers):
    offsets, units = schedule(multipliers)
    rows = [("Product", "Operation", "Multiplier", "Offset")]
    for product in range(PRODUCTS):
        rows.append((str(product), product_name(product), str(units[product]), str(offsets[product])))
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    chosen = [int(argument) for argument in sys.argv[1:]] or list(range(6, 13))
    for multipliers in chosen:
        title = "MULTIPLIERS = %d (II %d, results at cycle %d)" % (
            multipliers, interval(multipliers), DET_CYCLE + latency(multipliers))
        print(title)
        print("-" * len(title))
        print()
        print(table(multipliers))
        print()


if __name__ == "__main__":
    main()
