#!/usr/bin/env python3
"""Derives the bad inputs of scripts/check_handoff_sdc.sh from built hand-off SDCs, since their reference pins
change with the layout. Writes into OUTPUT, beside a copy of crossings.sdc:
handoff_func_sources_helper.sdc, the slow file calling at_mean_arrival from /opt/signoff/sdc.tcl again, and
handoff_func_wrong_pin.sdc, the slow file with the fast corner's clk_core pin."""
import argparse
import os
import re
import shutil

REFERENCE = re.compile(r"\[list -clock (\S+) -reference_pin \[get_pins \{([^}]*)\}\]\]")
COMMENT = re.compile(r"^\s*# The \S+ register clock pin nearest .*\n", re.MULTILINE)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the bad hand-off SDCs of the hand-off SDC check.")
    parser.add_argument("slow", help="built func_slow.sdc")
    parser.add_argument("fast", help="built func_fast.sdc")
    parser.add_argument("crossings", help="constraints/crossings.sdc")
    parser.add_argument("output", help="folder for the bad inputs")
    return parser.parse_args()


def read(path):
    with open(path) as stream:
        return stream.read()


def write(folder, name, text):
    with open(os.path.join(folder, name), "w") as stream:
        stream.write(text)


def main():
    arguments = parse_arguments()
    slow = read(arguments.slow)
    pins = {clock: pin for clock, pin in REFERENCE.findall(slow)}
    fast_pins = {clock: pin for clock, pin in REFERENCE.findall(read(arguments.fast))}
    if "clk_core" not in pins or "clk_core" not in fast_pins:
        raise SystemExit(f"no clk_core reference pin in {arguments.slow} or {arguments.fast}")
    if pins["clk_core"] == fast_pins["clk_core"]:
        raise SystemExit("clk_core has the same reference pin at the slow and fast corners, so the wrong pin is right")
    os.makedirs(arguments.output, exist_ok=True)
    shutil.copyfile(arguments.crossings, os.path.join(arguments.output, "crossings.sdc"))

    helper = REFERENCE.sub(lambda match: f"[at_mean_arrival {match.group(1)}]", COMMENT.sub("", slow))
    first = re.search(r"^.*\[at_mean_arrival ", helper, re.MULTILINE).start()
    helper = helper[:first] + "source /opt/signoff/sdc.tcl\n\n" + helper[first:]
    write(arguments.output, "handoff_func_sources_helper.sdc", helper)

    wrong = slow.replace("{" + pins["clk_core"] + "}", "{" + fast_pins["clk_core"] + "}")
    write(arguments.output, "handoff_func_wrong_pin.sdc", wrong)


if __name__ == "__main__":
    main()
