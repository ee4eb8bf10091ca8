#!/usr/bin/env python3
"""Hand-off manifest of ktf."""

import argparse
import hashlib
import os
import shutil
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

VIEWS = [
    ("layout", "ktf.gds", "GDS of the final layout with filler and tap cells, as the flow streams it"),
    ("abstract", "ktf.lef", "LEF abstract: outline, pins, obstructions and the sensor keep-out"),
    ("timing model SS", "ktf_ss.lib", "Liberty model at SS, functional mode"),
    ("timing model FF", "ktf_ff.lib", "Liberty model at FF, functional mode"),
    ("timing model TT", "ktf_tt.lib", "Liberty model at TT, functional mode, with leakage"),
    ("parasitics SS", "ktf_ss.spef", "SPEF of the routed block for SS"),
    ("parasitics FF", "ktf_ff.spef", "SPEF of the routed block for FF"),
    ("parasitics TT", "ktf_tt.spef", "SPEF of the routed block for TT"),
    ("netlist", "ktf.v", "Gate-level netlist without filler and tap cells"),
    ("netlist for LVS", "ktf_physical.v", "Gate-level netlist with filler and tap cells and supply pins"),
    ("constraints func", "ktf_func.sdc", "Functional mode: clocks, budgets, exceptions, no drivers or loads"),
    ("constraints shift", "ktf_shift.sdc", "Scan shift mode: clocks, budgets, no drivers or loads"),
]

ITEMS = [
    ("slice placement script", "flow/slice.tcl", "Places and fixes the datapath slices before global placement"),
    ("reference model", "model/ktf_model.py", "Bit-exact reference model of the engine"),
    ("format specification", "doc/interface.rst", "Ports, beat formats, registers and resets"),
    ("design specification", "doc/specification.rst", "Number formats, arithmetic, floorplan and clocking"),
    ("integration notes", "doc/integration.rst", "What the chip needs to place, clock, time, power and test ktf"),
]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    commit = subprocess.run(["git", "-C", REPOSITORY, "rev-parse", "--short", "HEAD"],
                            capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "-C", REPOSITORY, "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.strip()

    # Copy the named hand-off items beside the views
    items = os.path.join(args.views, "items")
    os.makedirs(items, exist_ok=True)
    entries = []
    for name, path, text in VIEWS:
        entries.append((name, path, text))
    for name, path, text in ITEMS:
        source = os.path.join(REPOSITORY, path)
        target = os.path.join("items", os.path.basename(path))
        shutil.copyfile(source, os.path.join(args.views, target))
        entries.append((name, target, f"{text} (from {path})"))

    missing = [path for _, path, _ in entries if not os.path.isfile(os.path.join(args.views, path))]
    if missing:
        sys.exit(f"manifest: missing {', '.join(missing)}")
    empty = [path for _, path, _ in entries if os.path.getsize(os.path.join(args.views, path)) == 0]
    if empty:
        sys.exit(f"manifest: empty {', '.join(empty)}")

    # Write the manifest and the checksums
    sums = [(digest(os.path.join(args.views, path)), path) for _, path, _ in entries]
    width = max(len(name) for name, _, _ in entries)
    file_width = max(len(path) for _, path, _ in entries)
    with open(args.output, "w") as manifest:
        manifest.write("# Hand-off of ktf, written by scripts/views/manifest.py\n")
        manifest.write(f"# Commit {commit}{' with local changes' if changed else ''}\n")
        manifest.write(f"# Database {os.path.abspath(args.odb)}, sha256 {digest(args.odb)}\n\n")
        for (name, path, text), (sha, _) in zip(entries, sums):
            manifest.write(f"{name:<{width}}  {path:<{file_width}}  {sha[:16]}  {text}\n")
    with open(args.output + ".sha256", "w") as checksums:
        for sha, path in sums:
            checksums.write(f"{sha}  {path}\n")
    print(f"manifest: {len(entries)} items in {args.output}")


if __name__ == "__main__":
    main()
