#!/usr/bin/env python3
"""Every bench run of design.json in poppy with the RTL's assertions live, two-state from a random start."""

import argparse
import json
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--cells", type=Path, required=True, help="kit cell models for the clock gates")
    parser.add_argument("--models", type=Path, nargs="+", required=True, help="the macros' own models")
    parser.add_argument("--replace", type=Path, nargs="*", default=[],
                        help="files that take the place of the RTL file of the same name")
    parser.add_argument("--period-ns", default="0.8695")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--only", nargs="*", default=[], help="test names to run, all when empty")
    parser.add_argument("--param", action="append", default=[], metavar="NAME=VALUE",
                        help="a parameter default of the design's top, such as AFT_ENTRIES=80, set in a copy of its file")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    design = json.loads(arguments.design.read_text())
    bench = design["bench"]
    replacements = {path.name: path.resolve() for path in arguments.replace}
    sources = []
    for name in design["files"] + bench["files"]:
        path = Path(name)
        sources.append(replacements.pop(path.name, path.resolve()))
    if replacements:
        sys.exit(f"bench_assert: no RTL file named {', '.join(replacements)}")

    arguments.out.mkdir(parents=True, exist_ok=True)

    # The bench never overrides the design's parameters, so another build gets a copy of the top's file
    # with a new default.
    if arguments.param:
        top_pattern = re.compile(rf"^\s*module\s+{re.escape(design['top'])}\b", re.MULTILINE)
        index = next((i for i, source in enumerate(sources) if top_pattern.search(source.read_text())), None)
        if index is None:
            sys.exit(f"bench_assert: no file declares module {design['top']}")
        text = sources[index].read_text()
        for param in arguments.param:
            name, _, value = param.partition("=")
            text, count = re.subn(rf"(parameter\s+int\s+{re.escape(name)}\s*=\s*)\d+", rf"\g<1>{value}", text)
            if count != 1 or not value.isdigit():
                sys.exit(f"bench_assert: cannot set {param} in {sources[index].name}")
        copy = arguments.out / "params" / sources[index].name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(text)
        sources[index] = copy.resolve()

    file_list = arguments.out / "files.f"
    lines = [f"+incdir+{Path(d).resolve()}" for d in design.get("inc", []) + bench.get("inc", []) + ["rtl", "tb"]]
    lines += [str(model.resolve()) for model in arguments.models]
    lines += [str(source) for source in sources]
    file_list.write_text("\n".join(lines) + "\n")

    runs = []
    for plusargs in bench["plusargs"]:
        words = plusargs.split()
        name = "_".join(word.lstrip("+").replace("=", "-") for word in words)
        test = next((w.split("=", 1)[1] for w in words if w.startswith("+test=")), name)
        if arguments.only and test not in arguments.only:
            continue
        runs.append((name, words))
    if not runs:
        sys.exit("bench_assert: no bench run selected")

    cache = arguments.out / "cache"

    def run(item):
        name, words = item
        log = arguments.out / f"{name}.log"
        command = ["poppy", "sim", "-f", str(file_list), "-v", str(arguments.cells.resolve()),
                   "--top", bench["top"], "--timescale", bench.get("timescale", "1ns/1ps"), "--threads", "1",
                   "--cache", str(cache), f"--two-state=random:{arguments.seed}", "--two-state-module", design["top"],
                   *words, f"+period_ns={arguments.period_ns}"]
        start = time.time()
        try:
            with open(log, "w") as handle:
                status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                        timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            return name, f"timed out after {arguments.timeout} s", time.time() - start
        text = log.read_text(errors="replace")
        # An assertion prints its own message or the simulator's, after "ERROR:"; the bench's checks print
        # "ERROR at cycle" and are judged by the sign-off bench
        failed = [line.strip() for line in text.splitlines() if line.startswith("ERROR:") or "[ProcAssertFail]" in line]
        if failed:
            return name, f"{len(failed)} assertion failures, first: {failed[0]}", time.time() - start
        if status != 0:
            return name, f"simulator exit {status}", time.time() - start
        if "BENCH PASS" not in text and "BENCH FAIL" not in text:
            return name, "the bench printed no verdict", time.time() - start
        verdict = "bench pass" if "BENCH PASS" in text else "bench fail (judged by the sign-off bench)"
        return name, f"ok, no assertion failed; {verdict}", time.time() - start

    # The first run builds the cache alone, so that the others reuse it
    results = [run(runs[0])]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results += list(pool.map(run, runs[1:]))

    report = [f"{name}: {message} ({seconds:.0f} s)" for name, message, seconds in results]
    bad = [r for r in results if not r[1].startswith("ok")]
    report.append(f"{'FAIL' if bad else 'PASS'} bench_assert: {len(results) - len(bad)} of {len(results)} runs "
                  f"with every assertion holding (seed {arguments.seed})")
    (arguments.out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
