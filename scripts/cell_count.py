#!/usr/bin/env python3
"""Count the cells of a flat netlist or DEF by kind, unit and Vt, and hold the SLVT share and size limits."""

import argparse
import gzip
import json
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pending import settle  # noqa: E402

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
CELL = re.compile(r"^(?P<base>[A-Za-z0-9]+?)(?:x\w*)?_ASAP7_75t_(?P<vt>L|SL|R|SRAM)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
PLANNED_INSTANCES = 82000


def kind_of(cell):
    if cell.startswith(("fakeram", "fakeregfile")):
        return "macro"
    match = CELL.match(cell)
    if not match:
        return None
    base = match["base"]
    if base.startswith(PHYSICAL):
        return "physical"
    if base.startswith(("DFF", "SDF")):
        return "flop"
    if base.startswith(("DHL", "DLL")):
        return "latch"
    if base.startswith("ICG"):
        return "clock_gate"
    if base.startswith(("BUF", "INV", "CKINV", "HB")):
        return "buffer"
    if base.startswith("TIE"):
        return "tie"
    return "logic"


def verilog_instances(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.MULTILINE)
    if len(modules) != 1:
        sys.exit(f"cell_count: expected one flat module, found {len(modules)}: {modules[:5]}")
    found = []
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match and match[1] not in KEYWORDS:
            found.append((match[1], match[2].lstrip("\\")))
    return found


def def_instances(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        sys.exit("cell_count: the DEF has no COMPONENTS section")
    found = [(cell, name.replace("\\", "")) for name, cell in
             re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section[2], re.MULTILINE)]
    if len(found) != int(section[1]):
        sys.exit(f"cell_count: the DEF declares {section[1]} components and {len(found)} were read")
    return found


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as text:
            for cell, area in re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\barea\s*:\s*([0-9.eE+-]+)",
                                         text.read(), re.MULTILINE):
                areas.setdefault(cell, float(area))
    return areas


def unit_of(name):
    parts = re.split(r"[./]", name, maxsplit=1)
    return parts[0] if len(parts) > 1 else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", type=Path, help="flat Verilog netlist or DEF")
    parser.add_argument("--report", type=Path, help="text report to write")
    parser.add_argument("--json", type=Path, help="figures to write as JSON")
    parser.add_argument("--liberty", type=Path, nargs="*", default=[], help="Liberty files that give cell areas")
    parser.add_argument("--max-slvt-pct", type=float, default=28.0)
    parser.add_argument("--max-cells", type=int, default=110000,
                        help="standard cells that one sign-off run fits on this machine")
    arguments = parser.parse_args()

    text = arguments.design.read_text()
    instances = def_instances(text) if arguments.design.suffix == ".def" else verilog_instances(text)
    if not instances:
        sys.exit(f"cell_count: no instances read from {arguments.design}")

    unknown = sorted({cell for cell, _ in instances if kind_of(cell) is None})
    if unknown:
        sys.exit(f"cell_count: cells of no known kind: {unknown[:10]}")

    areas = liberty_areas(arguments.liberty)
    if areas:
        missing = sorted({cell for cell, _ in instances if kind_of(cell) != "physical" and cell not in areas})
        if missing:
            sys.exit(f"cell_count: no area in the Liberty for {missing[:10]}")

    kinds = Counter()
    vts = Counter()
    units = {}
    cell_area = 0.0
    macro_area = 0.0
    for cell, name in instances:
        kind = kind_of(cell)
        kinds[kind] += 1
        if kind == "macro":
            macro_area += areas.get(cell, 0.0)
        if kind in ("macro", "physical"):
            continue
        cell_area += areas.get(cell, 0.0)
        vts[CELL.match(cell)["vt"]] += 1
        unit = units.setdefault(unit_of(name), Counter())
        unit["cells"] += 1
        unit["flops"] += kind == "flop"
        unit["slvt"] += CELL.match(cell)["vt"] == "SL"
        unit["area_um2"] += areas.get(cell, 0.0)

    standard = sum(vts.values())
    slvt_pct = 100.0 * vts["SL"] / standard if standard else 0.0
    figures = {
        "design": str(arguments.design),
        "instances": standard + kinds["macro"],
        "standard_cells": standard,
        "macros": kinds["macro"],
        "flops": kinds["flop"],
        "kinds": dict(sorted(kinds.items())),
        "vts": dict(sorted(vts.items())),
        "slvt_pct": round(slvt_pct, 2),
        "cell_area_um2": round(cell_area, 1) if areas else None,
        "macro_area_um2": round(macro_area, 1) if areas else None,
        "units": {name: {key: round(value, 1) for key, value in counts.items()} for name, counts in sorted(units.items())},
    }

    lines = [
        f"Cell count of {arguments.design}",
        "",
        f"instances        {figures['instances']:>8}  ({100.0 * figures['instances'] / PLANNED_INSTANCES:.0f}% of the planned {PLANNED_INSTANCES})",
        f"standard cells   {standard:>8}",
        f"macros           {kinds['macro']:>8}",
        f"flops            {kinds['flop']:>8}",
        f"clock gates      {kinds['clock_gate']:>8}",
        f"latches          {kinds['latch']:>8}",
        f"buffers          {kinds['buffer']:>8}",
        f"SLVT share       {slvt_pct:>7.1f}%  (limit {arguments.max_slvt_pct:g}%)",
        f"cell area        {cell_area:>10.1f} um2" if areas else "cell area        not read (no Liberty given)",
        f"macro area       {macro_area:>10.1f} um2" if areas else "macro area       not read (no Liberty given)",
        "",
        f"{'unit':<28}{'cells':>9}{'flops':>9}{'SLVT %':>9}{'area um2':>12}",
    ]
    for name, counts in sorted(units.items(), key=lambda item: -item[1]["cells"]):
        share = 100.0 * counts["slvt"] / counts["cells"]
        area = f"{counts['area_um2']:>12.1f}" if areas else f"{'-':>12}"
        lines.append(f"{name:<28}{counts['cells']:>9}{counts['flops']:>9}{share:>9.1f}{area}")

    misses = []
    if slvt_pct > arguments.max_slvt_pct:
        misses.append(("synth_slvt", f"SLVT share {slvt_pct:.1f}% is over {arguments.max_slvt_pct:g}%"))
    if standard > arguments.max_cells:
        misses.append(("cell_count", f"{standard} standard cells are over the {arguments.max_cells} that one sign-off run fits"))
    figures["misses"] = [message for _, message in misses]
    lines += [""] + [f"MISSED {key}: {message}" for key, message in misses] + ([] if misses else ["PASS"])

    report = "\n".join(lines) + "\n"
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text(report)
    if arguments.json:
        arguments.json.parent.mkdir(parents=True, exist_ok=True)
        arguments.json.write_text(json.dumps(figures, indent=2) + "\n")
    print(report, end="")
    sys.exit(settle("cell_count", misses))


if __name__ == "__main__":
    main()
