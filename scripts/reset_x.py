#!/usr/bin/env python3
"""Run the four-state reset bench on the RTL or a netlist and judge its log."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pending import settle  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True, help="command that takes the source files as its last words")
    parser.add_argument("--log", type=Path, required=True)
    parser.add_argument("--expect-fail", action="append", default=[],
                        help="kinds of failure that this run must show, for a bench made bad on purpose")
    parser.add_argument("sources", nargs="+", type=Path)
    arguments = parser.parse_args()

    for path in arguments.sources:
        if not path.is_file():
            sys.exit(f"reset_x: {path} is missing")
    arguments.log.parent.mkdir(parents=True, exist_ok=True)
    with arguments.log.open("w") as out:
        status = subprocess.run(arguments.simulator.split() + [str(path) for path in arguments.sources],
                                stdout=out, stderr=subprocess.STDOUT).returncode
    text = arguments.log.read_text()
    results = [line for line in text.splitlines() if line.startswith("RESET-X")]
    print("\n".join(results) if results else f"reset_x: no result line in {arguments.log}")
    print(f"reset_x: simulator exit {status}, log in {arguments.log}")

    kinds = set(re.findall(r"^RESET-X FAIL \d+ checks of kind (.+)$", text, re.MULTILINE))
    if arguments.expect_fail:
        missing = [kind for kind in arguments.expect_fail if kind not in kinds]
        if status == 0 or missing:
            print(f"FAIL reset_x selftest: exit {status}, expected failures of kind {missing} not seen")
            sys.exit(1)
        print(f"reset_x selftest: the bad bench failed with {sorted(kinds)}, as it must")
        sys.exit(0)

    misses = []
    if status != 0:
        misses.append(f"the simulator exited with {status}")
    if "RESET-X PASS" not in results:
        misses.append("no RESET-X PASS line")
    misses += [f"failures of kind {kind}" for kind in sorted(kinds)]
    for miss in misses:
        print(f"FAIL reset_x: {miss}")
    sys.exit(settle("reset_x", misses))


if __name__ == "__main__":
    main()
