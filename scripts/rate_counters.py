#!/usr/bin/env python3
"""Cycle accounting of the scheduler in bench runs, for rate studies; not a check."""

import argparse
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

COUNTERS = ["tb/txs_rate_counters.sv", "tb/txs_word_counters.sv"]

# Counting windows in sched_clk cycles, inside each run's measured window
WINDOWS = {"workload": (2000, 9000), "calendar": (1700, 3600)}

# The kit's gating cell as a latch and an AND gate, for the simulator only
GATE_MODEL = """module ICGx2_ASAP7_75t_L(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


def build(root, out, threads):
    design = json.loads((root / "design.json").read_text())
    out.mkdir(parents=True, exist_ok=True)
    gate = out / "gate_model.sv"
    gate.write_text(GATE_MODEL)
    sources = [str(gate)] + sorted(str(p) for p in (root / "rtl" / "models").glob("*.sv"))
    sources += [str(root / f) for f in design["files"] + design["bench"]["files"] + COUNTERS]
    command = ["verilator", "--timing", "--timescale", design["bench"].get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-DFUNCTIONAL", "--Mdir", str(out / "obj"), "--cc", "--main", "--exe",
               "--prefix", "Vbench", "--top-module", design["bench"]["top"], "-o", "bench",
               "--x-initial", "unique", "--x-assign", "unique", f"-I{root / 'tb'}", f"-I{root / 'rtl'}",
               f"-I{root}"] + sources
    log = out / "build.log"
    with open(log, "w") as handle:
        if subprocess.run(command, cwd=root, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"rate_counters: the simulator build failed, see {log}")
        make = ["make", "-s", "-C", str(out / "obj"), "-f", "Vbench.mk", f"-j{threads}", "OPT_FAST=-O1"]
        if subprocess.run(make, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"rate_counters: the simulator build failed, see {log}")
    return out / "obj" / "bench"


def run(root, binary, test, seed, period):
    first, last = WINDOWS.get(test, (2000, 4000))
    command = [str(binary), f"+test={test}", f"+seed={seed}", f"+period_ns={period}", f"+rate_from={first}",
               f"+rate_to={last}"]
    result = subprocess.run(command, cwd=root, capture_output=True, text=True, timeout=600)
    text = result.stdout + result.stderr
    figures = re.findall(r"FIGURE (\S+) (\d+)", text)
    rate = re.search(r"calendar: (\d+) grants per 1000 cycles$", text, re.MULTILINE)
    if rate:
        figures.append(("calendar_grants_per_kcycle", rate.group(1)))
    counts = [line[5:] for line in text.splitlines() if line.startswith("RATE ")]
    verdict = "pass" if "BENCH PASS" in text else "fail" if "BENCH FAIL" in text else "no verdict"
    if not counts:
        verdict += ", no counters printed"
    return test, seed, verdict, figures, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, default=Path("."))
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--tests", nargs="+", default=["workload", "calendar"])
    parser.add_argument("--seeds", type=int, nargs="+", default=list(range(1, 9)))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--period-ns", default="0.8695")
    arguments = parser.parse_args()

    root = arguments.root.resolve()
    binary = build(root, arguments.out.resolve(), arguments.threads)
    jobs = [(test, seed) for test in arguments.tests for seed in arguments.seeds]
    with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        results = list(pool.map(lambda job: run(root, binary, job[0], job[1], arguments.period_ns), jobs))

    lines = []
    for test, seed, verdict, figures, counts in results:
        shown = ", ".join(f"{name} {value}" for name, value in figures) or "no figure"
        lines.append(f"{test} seed {seed}: bench {verdict}; {shown}")
        lines += [f"    {count}" for count in counts]
    (arguments.out / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
