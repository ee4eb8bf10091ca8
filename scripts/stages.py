#!/usr/bin/env python3
"""Content keys for the layout flow's stages.

The flow's make rules compare dates. A fresh checkout, whose files are all newer than
any result, would then rebuild every stage, and a changed hook script, which those rules
do not list, would rebuild none. Here each stage has a key: the SHA-256 of the key of the
stage before it, of the files that the stage reads, and, for synthesis, of the settings
that the Makefile passes to the flow and the tools' versions.

'prepare STAGE' runs before make builds STAGE. It walks the stages in order. While a
stage's recorded key equals its key now, its results and logs get one common
time, later than any source, so that make takes them as current. At the first stage
whose key differs or was never recorded, it deletes that stage's results and logs and
those of every later stage, so that make builds them again.

'record STAGE' runs after make has built STAGE, and writes the keys of the stages up to
it whose main result exists.
"""

import argparse
import hashlib
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Stages in flow order: the make target, the result that marks it done, the prefixes and
# names of the files it writes in the results and log folders, and the project files it reads.
STAGES = [
    ("synth", "1_synth.odb", ["1_"], ["clock_period.txt", "mem.json", "mem_hierarchical.json"],
     ["rtl/*.v", "flow/config.mk", "flow/ktf_func.sdc", "flow/ktf_shift.sdc",
      "flow/synth_check.tcl", "flow/sdc_check.tcl", "flow/checks.tcl"]),
    ("floorplan", "2_floorplan.odb", ["2_"], [],
     ["flow/floorplan.tcl", "flow/scan_replace.tcl", "flow/macros.tcl", "flow/macro_check.tcl",
      "flow/pdn.tcl", "flow/power_check.tcl", "flow/checks.tcl"]),
    ("place", "3_place.odb", ["3_"], ["slice_places.txt", "scan_chains.txt"],
     ["flow/pins.tcl", "flow/slice.tcl", "flow/scan_enable.tcl", "flow/global_place.tcl",
      "flow/scan_stitch.tcl", "flow/scan_trace.tcl", "flow/checks.tcl", "flow/detail_place.tcl",
      "flow/lvt_clock.tcl", "scripts/check_floorplan.tcl"]),
    ("cts", "4_cts.odb", ["4_"], [],
     ["flow/cts_pre.tcl", "flow/cts_post.tcl", "flow/lvt_clock.tcl", "flow/ktf_func.sdc"]),
    ("grt", "5_1_grt.odb", ["5_1_"], ["route.guide"],
     ["flow/global_route_pre.tcl"]),
    ("route", "5_route.odb", ["5_2_", "5_3_", "5_route"], [],
     []),
    ("finish", "6_final.gds", ["6_"], [],
     ["flow/final_pre.tcl"]),
]

# Files of flow/ that no stage of the main flow reads
OUTSIDE = {"flow/eco.tcl"}


def stage_files(pattern_list):
    files = []
    for pattern in pattern_list:
        matches = sorted(ROOT.glob(pattern))
        if not matches:
            sys.exit(f"stages: no file matches {pattern}")
        files.extend(matches)
    return files


def check_coverage():
    claimed = {str(path.relative_to(ROOT)) for stage in STAGES for path in stage_files(stage[4])}
    for path in sorted((ROOT / "flow").iterdir()):
        name = str(path.relative_to(ROOT))
        if name not in claimed and name not in OUTSIDE:
            sys.exit(f"stages: {name} is read by no stage and not listed as outside the flow")


def tool_versions():
    lines = []
    for command in (["openroad", "-version"], ["yosys", "-V"]):
        result = subprocess.run(command, capture_output=True, text=True, stdin=subprocess.DEVNULL)
        if result.returncode != 0:
            sys.exit(f"stages: {' '.join(command)} failed")
        lines.append(result.stdout.strip())
    return "\n".join(lines)


def keys(settings):
    result = []
    previous = ""
    for index, (name, _, _, _, patterns) in enumerate(STAGES):
        digest = hashlib.sha256(previous.encode())
        if index == 0:
            digest.update(settings.encode())
            digest.update(tool_versions().encode())
        for path in stage_files(patterns):
            digest.update(str(path.relative_to(ROOT)).encode())
            digest.update(path.read_bytes())
        previous = digest.hexdigest()
        result.append(previous)
    return result


def owner(file_name):
    for index, (_, _, prefixes, names, _) in enumerate(STAGES):
        if file_name in names or any(file_name.startswith(prefix) for prefix in prefixes):
            return index
    return None


def files_by_stage(folders):
    grouped = [[] for _ in STAGES]
    for folder in folders:
        if not folder.is_dir():
            continue
        for path in sorted(folder.iterdir()):
            index = owner(path.name)
            if index is None:
                sys.exit(f"stages: {path} belongs to no stage")
            grouped[index].append(path)
    return grouped


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=["prepare", "record"])
    parser.add_argument("stage", choices=[stage[0] for stage in STAGES])
    parser.add_argument("--results", required=True, type=Path)
    parser.add_argument("--logs", required=True, type=Path)
    parser.add_argument("--keys", required=True, type=Path)
    parser.add_argument("--settings", required=True, help="settings that the Makefile passes to the flow")
    args = parser.parse_args()

    check_coverage()
    last = [stage[0] for stage in STAGES].index(args.stage)
    current = keys(args.settings)
    grouped = files_by_stage([args.results, args.logs])

    if args.action == "record":
        args.keys.mkdir(parents=True, exist_ok=True)
        for index in range(last + 1):
            name, marker = STAGES[index][0], STAGES[index][1]
            if not (args.results / marker).exists():
                sys.exit(f"stages: {name} has no {marker}, so its key is not recorded")
            (args.keys / name).write_text(current[index] + "\n")
            print(f"stages: {name} recorded")
        return

    stamp = time.time()
    for index in range(len(STAGES)):
        name, marker = STAGES[index][0], STAGES[index][1]
        key_file = args.keys / name
        recorded = key_file.read_text().strip() if key_file.exists() else None
        if recorded == current[index] and (args.results / marker).exists():
            for path in grouped[index]:
                os.utime(path, (stamp, stamp))
            print(f"stages: {name} is current ({len(grouped[index])} files)")
            continue
        # This stage and all later ones are stale
        for later in range(index, len(STAGES)):
            for path in grouped[later]:
                path.unlink()
            stale_key = args.keys / STAGES[later][0]
            if stale_key.exists():
                stale_key.unlink()
        reason = "was never recorded" if recorded is None else "has changed inputs"
        print(f"stages: {name} {reason}; its files and those of the stages after it are removed")
        break


if __name__ == "__main__":
    main()
