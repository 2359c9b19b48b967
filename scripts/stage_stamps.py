#!/usr/bin/env python3
"""Reruns flow stages by the content of their inputs, not by file dates.

Usage: stage_stamps.py [--dry-run] RESULTS_DIR

Each stage's inputs (source files and its sections of flow/config.mk) are hashed and compared with
the hashes stored beside the results. Where a stage's hash changed, its results and all later ones
are removed, so that ORFS rebuilds from there. Every input then gets one fixed old date, so that ORFS's
own date rules never rerun a stage whose inputs only were touched. With --dry-run (make -n) the
stages whose inputs changed are only named.
"""
import glob
import hashlib
import json
import os
import re
import sys

# STAGES
# Name, input globs, config.mk sections, result prefixes
STAGES = [
    ("synth", ["rtl/*.sv", "constraints/*.sdc"], ["SOURCES", "SRAM VIEWS", "CORNERS", "SYNTHESIS"], ["1_"]),
    ("floorplan", ["flow/floorplan.tcl", "flow/scan.tcl", "flow/pdn.tcl", "flow/tracks.tcl"], ["FLOORPLAN"], ["2_"]),
    ("place", ["flow/global_place_post.tcl", "flow/scan_stitch.tcl", "flow/tie_sharing.tcl", "flow/clock_root.tcl", "flow/channels.tcl", "flow/clock_gates.tcl", "flow/readout_strip.tcl", "flow/resize_pre.tcl", "flow/long_wires.tcl", "flow/fastroute.tcl", "flow/parasitics.tcl"], ["PLACEMENT", "WIRE ESTIMATES", "MARGINS"], ["3_"]),
    ("cts", ["flow/cts.tcl", "flow/clock_sinks.tcl", "flow/clock_trunk.tcl", "flow/skew_schedule.csv"], ["CLOCK TREE"], ["4_"]),
    ("route", ["flow/route_adjust.tcl"], ["ROUTING AND FILL"], ["5_"]),
    ("finish", [], [], ["6_"]),
]
CONFIG = "flow/config.mk"
OLD_DATE = 946684800  # 2000-01-01


def config_sections(path):
    """Settings of each section of config.mk; comments and blank lines do not count."""
    sections = {}
    name = ""
    for line in open(path):
        heading = re.match(r"^# ([A-Z][A-Z ]+)$", line.rstrip("\n"))
        if heading:
            name = heading.group(1)
        sections.setdefault(name, [])
        if line.strip() and not line.lstrip().startswith("#"):
            sections[name].append(line)
    return sections


def main():
    arguments = sys.argv[1:]
    dry_run = "--dry-run" in arguments
    if dry_run:
        arguments.remove("--dry-run")
    if len(arguments) != 1:
        sys.exit(__doc__)
    results = arguments[0]
    sections = config_sections(CONFIG)
    stamp_path = os.path.join(results, "stage_stamps.json")
    old = json.load(open(stamp_path)) if os.path.exists(stamp_path) else {}

    # Preamble of config.mk (before the first heading) counts for every stage
    new = {}
    inputs = [CONFIG]
    for name, patterns, wanted, _ in STAGES:
        digest = hashlib.sha256("".join(sections.get("", [])).encode())
        for section in wanted:
            if section not in sections:
                sys.exit(f"stage_stamps: {CONFIG} has no section '{section}'")
            digest.update("".join(sections[section]).encode())
        for pattern in patterns:
            files = sorted(glob.glob(pattern))
            if not files:
                sys.exit(f"stage_stamps: no file matches {pattern}")
            for path in files:
                digest.update(path.encode())
                digest.update(open(path, "rb").read())
                inputs.append(path)
        new[name] = digest.hexdigest()

    # First changed stage and everything after it
    first = next((i for i, (name, *_) in enumerate(STAGES) if old.get(name, new[name]) != new[name]), None)
    if first is not None and dry_run:
        print(f"stage_stamps: {STAGES[first][0]} inputs changed, its results and later ones would be removed")
    if dry_run:
        return
    if first is not None:
        for name, _, _, prefixes in STAGES[first:]:
            for prefix in prefixes:
                for path in glob.glob(os.path.join(results, prefix + "*")):
                    os.remove(path)
            print(f"stage_stamps: {name} inputs changed, its results removed")

    os.makedirs(results, exist_ok=True)
    with open(stamp_path, "w") as stream:
        json.dump(new, stream, indent=1)
    for path in inputs:
        os.utime(path, (OLD_DATE, OLD_DATE))


if __name__ == "__main__":
    main()
