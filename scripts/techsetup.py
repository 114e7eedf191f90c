#!/usr/bin/env python3
"""Build the technology setup in build/tech/ from the installed ASAP7 platform."""

import argparse
import csv
import fnmatch
import gzip
import os
import re
import sys
from pathlib import Path

VTS = {"L": "LVT", "SL": "SLVT"}
CORNERS = ("SS", "TT", "FF")
LIBRARY_KINDS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32")
SLVT_MAX_PCT = 28
CLOCK_BUFFER_MIN_DRIVE = 4.0

# ASAP7 drive strengths: x1, x2, x1p5 (1.5), xp33 (0.33), with an optional letter tail (BUFx12f, ICGx4DC)
DRIVE = re.compile(r"^(?P<base>.*)x(?P<whole>\d*)(?:p(?P<part>\d+))?(?P<tail>f|DC)?_ASAP7_75t_(?P<vt>L|SL|R|SRAM)$")

# flops that scan replacement maps to SDFH and SDFL
SCAN_TWINS = ("DFFHQN", "DFFLQN")


def fail(message):
    sys.exit(f"techsetup: {message}")


def one_file(folder, pattern):
    found = sorted(folder.glob(pattern))
    if len(found) != 1:
        fail(f"expected one file for {folder}/{pattern}, found {len(found)}")
    return found[0]


def liberty_cells(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as text:
        names = re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", text.read(), re.MULTILINE)
    if not names:
        fail(f"no cells read from {path}")
    return names


def drive_of(name):
    match = DRIVE.match(name)
    if not match or not (match["whole"] or match["part"]):
        return None
    return float(f"{match['whole'] or 0}.{match['part'] or 0}")


def platform_dont_use(config):
    patterns = []
    for line in config.read_text().splitlines():
        match = re.match(r"^\s*export\s+DONT_USE_CELLS\s*(\+?=|\?=)\s*(.*)$", line)
        if match:
            if match[1] != "+=":
                patterns = []
            patterns += match[2].split()
    if not patterns:
        fail(f"no DONT_USE_CELLS in {config}")
    return patterns


def read_layer_rc(table, tech_lef):
    lef_text = tech_lef.read_text()
    routing = set(re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING", lef_text, re.MULTILINE))
    cuts = set(re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+CUT", lef_text, re.MULTILINE))
    if not routing or not cuts:
        fail(f"no routing or cut layers read from {tech_lef}")

    rows = []
    with open(table) as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    for number, row in enumerate(csv.DictReader(lines), start=2):
        kind, name = row["kind"], row["name"]
        try:
            resistance = float(row["resistance"])
            capacitance = float(row["capacitance"]) if row["capacitance"] else None
        except (TypeError, ValueError):
            fail(f"{table}: row {number} has no number where one is needed: {row}")
        if resistance <= 0 or (capacitance is not None and capacitance <= 0):
            fail(f"{table}: row {number} is not positive: {row}")
        if kind == "layer" and (name not in routing or capacitance is None):
            fail(f"{table}: row {number} names no routing layer or lacks capacitance: {row}")
        elif kind == "via" and (name not in cuts or capacitance is not None):
            fail(f"{table}: row {number} names no cut layer or gives a via capacitance: {row}")
        elif kind == "wire" and (name not in ("signal", "clock") or capacitance is None):
            fail(f"{table}: row {number} is no signal or clock wire: {row}")
        elif kind not in ("layer", "via", "wire"):
            fail(f"{table}: row {number} has an unknown kind: {row}")
        rows.append((kind, name, resistance, capacitance))
    return rows


def make_list(values):
    return " \\\n    ".join(str(value) for value in values)


def tcl_list(values):
    return "{" + " ".join(str(value) for value in values) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--layer-rc", type=Path, default=Path("flow/layer_rc.csv"))
    parser.add_argument("--out", type=Path, default=Path("build/tech"))
    arguments = parser.parse_args()

    platform = arguments.platform
    libraries = platform / "lib" / "NLDM"
    lefs = platform / "lef"
    tech_lef = lefs / "asap7_tech_1x_201209.lef"
    if not tech_lef.is_file():
        fail(f"no technology LEF at {tech_lef}")

    # Liberty of the chosen flavors
    liberty = {corner: [] for corner in CORNERS}
    for tag, flavor in VTS.items():
        for corner in CORNERS:
            for kind in LIBRARY_KINDS:
                liberty[corner].append(one_file(libraries, f"asap7sc7p5t_{kind}_{flavor}_{corner}_nldm_*.lib*"))
    macro_liberty = [one_file(libraries, f"{macro}.lib") for macro in MACROS]
    macro_lefs = [one_file(lefs, f"{macro}.lef") for macro in MACROS]
    cell_lefs = [one_file(lefs, f"asap7sc7p5t_28_{tag}_1x_*.lef") for tag in VTS]
    cell_gds = [one_file(platform / "gds", f"asap7sc7p5t_28_{tag}_*.gds") for tag in VTS]

    cells = sorted({name for path in liberty["SS"] for name in liberty_cells(path)})
    for path in liberty["SS"]:
        foreign = [name for name in liberty_cells(path) if DRIVE.match(name) and DRIVE.match(name)["vt"] not in VTS]
        if foreign:
            fail(f"{path} holds cells of another flavor: {foreign[:3]}")

    # usable cells: the platform's own bar, then every logic cell below x1
    kit_patterns = platform_dont_use(platform / "config.mk")
    kit_barred = {name for name in cells if any(fnmatch.fnmatchcase(name, pattern) for pattern in kit_patterns)}
    weak = {name for name in cells if drive_of(name) is not None and drive_of(name) < 1.0}
    undriven = [name for name in cells if drive_of(name) is None and not name.startswith("TIE")]
    if undriven:
        fail(f"cells without a drive strength in their name: {undriven[:5]}")
    barred = kit_barred | weak
    usable = [name for name in cells if name not in barred]

    # synthesis also leaves out flops that have no scan twin
    flops = {name for name in cells if name.startswith("DFF")}
    no_scan_twin = sorted(name for name in flops if not name.startswith(SCAN_TWINS))
    synth_barred = sorted(barred | set(no_scan_twin))

    clock_buffers = sorted(
        (name for name in usable
         if name.startswith("BUF") and name.endswith("_ASAP7_75t_L") and drive_of(name) >= CLOCK_BUFFER_MIN_DRIVE),
        key=drive_of)
    if not clock_buffers:
        fail("no clock buffer of x4 or above is usable")
    for needed in ("BUFx2_ASAP7_75t_L", "TIEHIx1_ASAP7_75t_L", "TIELOx1_ASAP7_75t_L"):
        if needed not in usable:
            fail(f"{needed} is not usable")

    layer_rc = read_layer_rc(arguments.layer_rc, tech_lef)

    out = arguments.out
    out.mkdir(parents=True, exist_ok=True)
    header = f"Generated by scripts/techsetup.py from {platform} and {arguments.layer_rc}. Do not edit."

    (out / "usable_cells.txt").write_text("\n".join(usable) + "\n")
    (out / "dont_use.txt").write_text("".join(
        f"{name} {'below_x1' if name in weak else 'platform'}\n" for name in sorted(barred)))

    fill_cells = [f"{cell}_ASAP7_75t_L" for cell in
                  ("FILLERxp5", "FILLER", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")]
    settings = [
        ("platform", [platform]),
        ("vts", list(VTS)),
        ("lef_tech", [tech_lef]),
        ("lef_cells", cell_lefs),
        ("lef_macros", macro_lefs),
        ("gds_cells", cell_gds),
        ("lib_ss", liberty["SS"]),
        ("lib_tt", liberty["TT"]),
        ("lib_ff", liberty["FF"]),
        ("lib_macros", macro_liberty),
        ("dont_use", sorted(barred)),
        ("synth_dont_use", synth_barred),
        ("cts_buffers", clock_buffers),
        ("cts_root_buffer", [clock_buffers[-1]]),
        ("hold_buffer", ["BUFx2_ASAP7_75t_L"]),
        ("tie_high", ["TIEHIx1_ASAP7_75t_L", "H"]),
        ("tie_low", ["TIELOx1_ASAP7_75t_L", "L"]),
        ("tap_cell", ["TAPCELL_ASAP7_75t_L"]),
        ("fill_cells", fill_cells),
        ("site", ["asap7sc7p5t"]),
        ("rcx_rules", [platform / "rcx_patterns.rules"]),
        ("layer_rc", [(out / "layer_rc.tcl").resolve()]),
        ("slvt_max_pct", [SLVT_MAX_PCT]),
    ]

    with open(out / "tech.mk", "w") as handle:
        handle.write(f"# {header}\n")
        for name, values in settings:
            handle.write(f"TECH_{name.upper()} := {make_list(values)}\n")

    with open(out / "tech.tcl", "w") as handle:
        handle.write(f"# {header}\n")
        for name, values in settings:
            handle.write(f"set tech_{name} {tcl_list(values)}\n")

    with open(out / "layer_rc.tcl", "w") as handle:
        handle.write(f"# {header}\n")
        for kind, name, resistance, capacitance in layer_rc:
            if kind == "layer":
                handle.write(f"set_layer_rc -layer {name} -resistance {resistance:.6E} -capacitance {capacitance:.6E}\n")
            elif kind == "via":
                handle.write(f"set_layer_rc -via {name} -resistance {resistance:.6E}\n")
            else:
                handle.write(f"set_wire_rc -{name} -resistance {resistance:.6E} -capacitance {capacitance:.6E}\n")

    print(f"techsetup: {len(usable)} of {len(cells)} cells usable "
          f"({len(weak)} below x1, {len(kit_barred - weak)} more barred by the platform), "
          f"{len(no_scan_twin)} flops without a scan twin left out of synthesis, "
          f"clock buffers {clock_buffers[0]} to {clock_buffers[-1]}")


if __name__ == "__main__":
    main()
