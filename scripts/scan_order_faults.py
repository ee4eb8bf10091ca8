#!/usr/bin/env python3
# Bad chain files for the scan shift simulation

import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SWAP_CHAIN, SWAP_POSITIONS = 3, (400, 1200)
DROP_CHAIN, DROP_POSITION = 5, 700


def log(message):
    print(f"scan_order_faults: {message}", flush=True)


def read_lines(path):
    with open(path) as file:
        return [line.split() for line in file]


def write_lines(path, lines):
    with open(path, "w") as file:
        file.writelines(" ".join(fields) + "\n" for fields in lines)


def find(lines, chain, position):
    return next(index for index, fields in enumerate(lines) if fields[:2] == [str(chain), str(position)])


# Exchange the names of two flops of one chain
def swapped(lines):
    first, second = (find(lines, SWAP_CHAIN, position) for position in SWAP_POSITIONS)
    lines = [list(fields) for fields in lines]
    lines[first][2], lines[second][2] = lines[second][2], lines[first][2]
    names = (lines[second][2], lines[first][2])
    expected = [f"chain {SWAP_CHAIN} position {SWAP_POSITIONS[0]} {names[1]}: ",
                f"chain {SWAP_CHAIN} position {SWAP_POSITIONS[1]} {names[0]}: ",
                f"holds the bits of chain {SWAP_CHAIN} position {SWAP_POSITIONS[1]}, where {names[0]} is listed",
                f"holds the bits of chain {SWAP_CHAIN} position {SWAP_POSITIONS[0]}, where {names[1]} is listed",
                "order: 8 chains passed, 1 failed"]
    return lines, expected


# Leave one flop out and number the rest of its chain again, as a rewritten file would be
def dropped(lines):
    index = find(lines, DROP_CHAIN, DROP_POSITION)
    name = lines[index][2]
    lines = [list(fields) for fields in lines[:index] + lines[index + 1:]]
    for fields in lines[index:]:
        if fields[0] == str(DROP_CHAIN):
            fields[1] = str(int(fields[1]) - 1)
    expected = [f"scan flop {name} of the netlist is on no chain",
                f"FAIL chain {DROP_CHAIN}: ",
                f"FAIL chain {DROP_CHAIN} order: ",
                "order: 8 chains passed, 1 failed"]
    return lines, expected


def main():
    results = os.path.join(ROOT, "build", "flow", "work", "results", "asap7", "ktf", "base")
    parser = argparse.ArgumentParser(description="Run the scan shift simulation on chain files with a swapped "
                                                 "and a dropped flop, each of which it must fail")
    parser.add_argument("--odb", default=os.path.join(results, "3_place.odb"))
    parser.add_argument("--chains", help="chain order, by default scan_chains.txt beside the database")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan_order_faults"))
    arguments = parser.parse_args()
    chains = arguments.chains or os.path.join(os.path.dirname(arguments.odb), "scan_chains.txt")
    lines = read_lines(chains)

    # Start both simulations, one thread each
    runs = {}
    for case, make in (("swapped", swapped), ("dropped", dropped)):
        work = os.path.join(arguments.work, case)
        os.makedirs(work, exist_ok=True)
        bad_lines, expected = make(lines)
        bad_chains = os.path.join(work, "scan_chains.txt")
        write_lines(bad_chains, bad_lines)
        output = open(os.path.join(work, "scan_shift_sim.log"), "w")
        command = [sys.executable, os.path.join(ROOT, "scripts", "scan_shift_sim.py"), "--odb", arguments.odb,
                   "--chains", bad_chains, "--work", work]
        log(f"{case}: {' '.join(command)}")
        runs[case] = (subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT), output, expected)

    # Expect a failing exit and every expected line
    failures = 0
    for case, (process, output, expected) in runs.items():
        code = process.wait()
        output.close()
        with open(output.name) as file:
            text = file.read()
        missing = [line for line in expected if line not in text]
        if code == 0 or missing:
            failures += 1
            log(f"FAIL {case}: exit {code}, {len(missing)} expected lines missing from {output.name}")
            for line in missing:
                log(f"  missing: {line}")
        else:
            log(f"PASS {case}: exit {code}, all {len(expected)} expected lines in {output.name}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
