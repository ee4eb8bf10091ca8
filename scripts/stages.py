#!/usr/bin/env python3
"""Content keys for the layout flow's stages.

The flow's make rules compare dates. A fresh checkout, whose files are all newer than
any result, would then rebuild every stage, and a changed hook script, which those rules
do not list, would rebuild none. Here each stage has a key: the SHA-256 of the key of the
stage before it, of the files that the stage reads, and, for synthesis, of the settings
that the Makefile passes to the flow and the tools' versions.

'prepare STAGE' runs before make builds STAGE. It walks the stages that lead to STAGE,
in order. While a stage's recorded key equals its key now, its results and logs get
one common time, later than any source, so that make takes them as current. At the
first stage whose key differs or was never recorded, it deletes that stage's results
and logs and those of every later stage, so that make builds them again. Stages after
STAGE are left alone, since a run of one of them may be under way; preparing that stage
removes its files once its key no longer holds.

'record STAGE' runs after make has built STAGE, and writes the keys of the stages that
lead to it. 'current STAGE' exits with 1 unless every one of those keys holds, for a stage
whose steps run outside the flow's make rules.
"""

import argparse
import hashlib
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Stages in flow order. Each has its make target, the stage whose key it extends, its
# results folder, the result that marks it done, the prefixes and names of the files it
# writes in its results and log folders (None: every file there), and the project files
# it reads.
STAGES = [
    dict(name="synth", after=None, variant="base", marker="1_synth.odb", prefixes=["1_"],
         names=["clock_period.txt", "mem.json", "mem_hierarchical.json"],
         inputs=["rtl/*.v", "flow/config.mk", "flow/ktf_func.sdc", "flow/ktf_shift.sdc",
                 "flow/synth_check.tcl", "flow/sdc_check.tcl", "flow/checks.tcl"]),
    dict(name="floorplan", after="synth", variant="base", marker="2_floorplan.odb", prefixes=["2_"], names=[],
         inputs=["flow/floorplan.tcl", "flow/scan_replace.tcl", "flow/macros.tcl", "flow/macro_check.tcl",
                 "flow/pdn.tcl", "flow/power_check.tcl", "flow/checks.tcl"]),
    dict(name="place", after="floorplan", variant="base", marker="3_place.odb", prefixes=["3_"],
         names=["slice_places.txt", "scan_chains.txt"],
         inputs=["flow/pins.tcl", "flow/slice.tcl", "flow/scan_enable.tcl", "flow/global_place.tcl",
                 "flow/scan_stitch.tcl", "flow/scan_trace.tcl", "flow/checks.tcl", "flow/detail_place.tcl",
                 "flow/lvt_clock.tcl", "scripts/check_floorplan.tcl"]),
    dict(name="cts", after="place", variant="base", marker="4_cts.odb", prefixes=["4_"], names=[],
         inputs=["flow/cts_pre.tcl", "flow/cts_post.tcl", "flow/lvt_clock.tcl", "flow/ktf_func.sdc",
                 "flow/scan_leaves.tcl", "flow/closure_reports.tcl", "flow/port_registers.tcl"]),
    dict(name="grt", after="cts", variant="base", marker="5_1_grt.odb", prefixes=["5_1_"], names=["route.guide"],
         inputs=["flow/global_route_pre.tcl", "flow/global_route_post.tcl", "flow/closure_reports.tcl",
                 "flow/grt_repairs.tcl", "flow/port_registers.tcl", "flow/lvt_clock.tcl",
                 "flow/eco/vt_swap.tcl", "flow/eco/clock_eco.tcl", "flow/eco/eco3_edits.tcl"]),
    dict(name="route", after="grt", variant="base", marker="5_route.odb", prefixes=["5_2_", "5_3_", "5_route"],
         names=[], inputs=[]),
    dict(name="finish", after="route", variant="base", marker="6_final.gds", prefixes=["6_"], names=[],
         inputs=["flow/final_pre.tcl"]),
    # Threshold-voltage ECO on the routed block, with its own final report and GDS
    dict(name="eco_vt", after="route", variant="eco_vt", marker="6_final.gds", prefixes=None, names=[],
         inputs=["flow/eco_vt.tcl", "flow/eco/vt_swap.tcl", "flow/eco/eco_parasitics.tcl",
                 "flow/eco/eco3_edits.tcl", "flow/final_pre.tcl"]),
]
NAMES = [stage["name"] for stage in STAGES]

# Files of flow/ that no stage of the main flow reads. Of flow/eco, the global-route repairs
# source the procedures of vt_swap.tcl, clock_eco.tcl and eco3_edits.tcl.
OUTSIDE = {"flow/grt_timing.tcl", "flow/tree_report.tcl", "flow/eco"}


def stage_files(pattern_list):
    files = []
    for pattern in pattern_list:
        matches = sorted(ROOT.glob(pattern))
        if not matches:
            sys.exit(f"stages: no file matches {pattern}")
        files.extend(matches)
    return files


def check_coverage():
    claimed = {str(path.relative_to(ROOT)) for stage in STAGES for path in stage_files(stage["inputs"])}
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
    result = {}
    for stage in STAGES:
        previous = result[stage["after"]] if stage["after"] else ""
        digest = hashlib.sha256(previous.encode())
        if stage["after"] is None:
            digest.update(settings.encode())
            digest.update(tool_versions().encode())
        for path in stage_files(stage["inputs"]):
            digest.update(str(path.relative_to(ROOT)).encode())
            digest.update(path.read_bytes())
        result[stage["name"]] = digest.hexdigest()
    return result


def owner(variant, file_name):
    for stage in STAGES:
        if stage["variant"] != variant:
            continue
        if stage["prefixes"] is None or file_name in stage["names"] \
                or any(file_name.startswith(prefix) for prefix in stage["prefixes"]):
            return stage["name"]
    return None


def files_by_stage(work):
    grouped = {name: [] for name in NAMES}
    for variant in sorted({stage["variant"] for stage in STAGES}):
        for kind in ("results", "logs"):
            folder = work / kind / "asap7" / "ktf" / variant
            if not folder.is_dir():
                continue
            for path in sorted(folder.iterdir()):
                name = owner(variant, path.name)
                if name is None:
                    sys.exit(f"stages: {path} belongs to no stage")
                grouped[name].append(path)
    return grouped


def later_stages(name):
    found = {name}
    for stage in STAGES:
        if stage["after"] in found:
            found.add(stage["name"])
    return [stage["name"] for stage in STAGES if stage["name"] in found]


def done(stage, work):
    return (work / "results" / "asap7" / "ktf" / stage["variant"] / stage["marker"]).exists()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("action", choices=["prepare", "record", "current"])
    parser.add_argument("stage", choices=NAMES)
    parser.add_argument("--work", required=True, type=Path, help="the flow's WORK_HOME")
    parser.add_argument("--keys", required=True, type=Path)
    parser.add_argument("--settings", required=True, help="settings that the Makefile passes to the flow")
    args = parser.parse_args()

    check_coverage()
    current = keys(args.settings)
    grouped = files_by_stage(args.work)
    by_name = {stage["name"]: stage for stage in STAGES}

    def recorded(name):
        key_file = args.keys / name
        return key_file.read_text().strip() if key_file.exists() else None

    def chain(name):
        names = []
        while name:
            names.insert(0, name)
            name = by_name[name]["after"]
        return names

    if args.action == "current":
        stale = [name for name in chain(args.stage)
                 if recorded(name) != current[name] or not done(by_name[name], args.work)]
        print(f"stages: {args.stage} is {'stale' if stale else 'current'}")
        sys.exit(1 if stale else 0)

    if args.action == "record":
        args.keys.mkdir(parents=True, exist_ok=True)
        for name in chain(args.stage):
            if not done(by_name[name], args.work):
                sys.exit(f"stages: {name} has no {by_name[name]['marker']}, so its key is not recorded")
            (args.keys / name).write_text(current[name] + "\n")
            print(f"stages: {name} recorded")
        return

    # Stamp the stages whose key holds; remove the first stale one and all that follow it
    stamp = time.time()
    removed = set()
    leading = chain(args.stage)
    for stage in STAGES:
        name = stage["name"]
        if name in removed or name not in leading:
            continue
        if recorded(name) == current[name] and done(stage, args.work):
            for path in grouped[name]:
                os.utime(path, (stamp, stamp))
            print(f"stages: {name} is current ({len(grouped[name])} files)")
            continue
        reason = "was never recorded" if recorded(name) is None else "has changed inputs or no result"
        print(f"stages: {name} {reason}; its files and those of the stages after it up to {args.stage} are removed")
        for later in later_stages(name):
            if later not in leading:
                continue
            removed.add(later)
            for path in grouped[later]:
                path.unlink()
            stale_key = args.keys / later
            if stale_key.exists():
                stale_key.unlink()


if __name__ == "__main__":
    main()
