#!/usr/bin/env python3
"""Fail a routed stage on negative slack or router DRC violations that signoff/pending does not list."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pending import settle  # noqa: E402


def read_summary(path):
    lines = path.read_text().splitlines()
    if len(lines) < 3 or not lines[1].split()[:2] == ["scene", "setup"]:
        sys.exit(f"route_gate: {path} has no timing summary table")
    scenes = {}
    for line in lines[2:]:
        fields = line.split()
        if len(fields) != 5:
            break
        try:
            scenes[fields[0]] = [float(value) for value in fields[1:]]
        except ValueError:
            sys.exit(f"route_gate: unparsed line in {path}: {line}")
    if not scenes:
        sys.exit(f"route_gate: no scene read from {path}")
    return scenes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timing", type=Path, help="STAGE_timing.rpt of the routed stage")
    parser.add_argument("drc", type=Path, help="router DRC report of the routed stage")
    arguments = parser.parse_args()

    setup_misses = []
    hold_misses = []
    for scene, (setup, setup_tns, hold, hold_tns) in read_summary(arguments.timing).items():
        if setup < 0:
            setup_misses.append(f"{scene}: setup slack {setup:.1f} ps, TNS {setup_tns:.1f} ps")
        if hold < 0:
            hold_misses.append(f"{scene}: hold slack {hold:.1f} ps, TNS {hold_tns:.1f} ps")
    misses = setup_misses + hold_misses
    for line in misses:
        print(f"FAIL {line}")

    # Setup and hold are listed apart, so that a listed hold miss never covers a setup miss
    status = max(settle("route_setup", setup_misses), settle("route_hold", hold_misses))

    if not arguments.drc.exists():
        sys.exit(f"route_gate: no DRC report at {arguments.drc}")
    markers = len(re.findall(r"violation type", arguments.drc.read_text()))
    print(f"router DRC markers: {markers}")
    drc_status = settle("route_drc", [f"{markers} markers"] if markers else [])
    if status == 0 and drc_status == 0:
        print("PASS" if not misses and not markers else "OPEN, every miss listed")
    return max(status, drc_status)


if __name__ == "__main__":
    sys.exit(main())
