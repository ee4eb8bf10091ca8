#!/usr/bin/env python3
"""Read-back log check of the ktf views."""

import re
import sys

# Warnings that the integration notes explain, by message id
EXPLAINED = {
    "STA-1212": "the platform's SIMPLE libraries put timing groups on some output pins; "
                "OpenROAD suppresses it by the platform's own list, OpenSTA alone shows it",
    "ORD-2011": "the netlist for LVS is linked against the LEF views alone, so OpenROAD notes "
                "each master without a Liberty cell",
    "STA-1062": "axi_clk is divided from clk outside the block, so no path joins the two "
                "pins and the generated clock is timed from its own pin",
}

# Warnings without an id, by their text
EXPLAINED_TEXT = {
    r"There are \d+ unconstrained endpoints\.":
        "in scan shift OpenSTA passes no clock edge through a clock gate whose test enable is held "
        "high, so the flops behind the gates are untimed in that mode; the functional mode "
        "check fails on any unconstrained endpoint",
}

# OpenROAD writes [WARNING STA-1212], OpenSTA alone Warning 1212:, and some warnings have no id
WARNING = re.compile(r"^(?:\[WARNING (\S+)\]|Warning (\d+):|Warning: (.*))")
ERROR = re.compile(r"^(\[ERROR \S+\]|Error\b)")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_log.py LOG")
    path = sys.argv[1]
    explained = {}
    unexplained = []
    errors = []
    with open(path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            if ERROR.match(line):
                errors.append(line)
                continue
            match = WARNING.match(line)
            if not match:
                continue
            if match.group(3) is not None:
                pattern = next((text for text in EXPLAINED_TEXT if re.fullmatch(text, match.group(3))), None)
                if pattern:
                    explained[pattern] = explained.get(pattern, 0) + 1
                else:
                    unexplained.append(line)
                continue
            message_id = match.group(1) or f"STA-{match.group(2)}"
            if message_id in EXPLAINED:
                explained[message_id] = explained.get(message_id, 0) + 1
            else:
                unexplained.append(line)

    reasons = {**EXPLAINED, **EXPLAINED_TEXT}
    for message_id, count in sorted(explained.items()):
        print(f"{path}: {count} x {message_id}, explained: {reasons[message_id]}")
    for line in errors + unexplained:
        print(f"{path}: {line}")
    if errors or unexplained:
        sys.exit(f"{path}: {len(errors)} errors and {len(unexplained)} unexplained warnings")
    print(f"{path}: no error and no unexplained warning")


if __name__ == "__main__":
    main()
