#!/usr/bin/env python3
"""Simulation models of the kit's cells for every Vt, and a netlist copy without physical cells."""

import argparse
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;\s*$")
CELL_FILES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")


def write_cell_models(platform, vts, path):
    """The kit ships RVT models only, so each module is copied once for every Vt asked for."""
    stdcell = platform / "verilog" / "stdcell"
    seen = set()
    parts = ["`timescale 1ns/10ps\n"]
    for group in CELL_FILES:
        files = sorted(stdcell.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))
        if len(files) != 1:
            sys.exit(f"cell_models: expected one {group} model file in {stdcell}, found {len(files)}")
        text = re.sub(r"`(timescale|celldefine|endcelldefine)[^\n]*", "", files[0].read_text())
        # The primitives are repeated within and across the files, and are written once.
        for kind, name, body in re.findall(r"^(primitive|module)\s+(\w+)(.*?)^end\1", text, re.MULTILINE | re.DOTALL):
            if kind == "primitive":
                if name not in seen:
                    seen.add(name)
                    parts.append(f"primitive {name}{body}endprimitive\n")
                continue
            for vt in vts:
                parts.append(f"module {name.replace('_ASAP7_75t_R', '_ASAP7_75t_' + vt)}{body}endmodule\n")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("".join(parts))


def write_netlist(source, path, drop_outputs=()):
    """Copy the netlist without fill, decap and tap cells, and return its top ports, Vts and scan flops.
    A dropped output leaves the port list and stays as a wire."""
    ports = []
    vts = set()
    flops = set()
    header = True
    path.parent.mkdir(parents=True, exist_ok=True)
    with source.open() as text, path.open("w") as out:
        for line in text:
            if PHYSICAL.match(line):
                continue
            if header:
                header = ");" not in line
                for name in drop_outputs:
                    line = re.sub(rf"(?<![\w\\]){name}\s*,\s*", "", line)
                    line = re.sub(rf",\s*{name}\s*\)", ")", line)
            for name in drop_outputs:
                line = re.sub(rf"^(\s*)output(\s+(?:\[\d+:0\]\s+)?{name}\s*;)", r"\1wire\2", line)
            match = re.match(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;", line)
            if match:
                ports.append((match[1], match[3], int(match[2]) + 1 if match[2] else 1))
            match = re.match(r"^\s*(\w+)_ASAP7_75t_(L|SL|R)\s+\\?(\S+)", line)
            if match:
                vts.add(match[2])
                if match[1].startswith("SDF"):
                    flops.add(match[3])
            out.write(line)
    return ports, sorted(vts), flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", type=Path, help="the kit's platform folder")
    parser.add_argument("--out", type=Path, help="model file to write")
    parser.add_argument("--vts", nargs="*", default=["L", "SL"], help="Vt suffixes to model")
    parser.add_argument("--netlist", type=Path, help="netlist to copy without physical cells")
    parser.add_argument("--netlist-out", type=Path, help="where the copy goes")
    parser.add_argument("--drop-output", nargs="*", default=[], help="outputs that the copy leaves out")
    arguments = parser.parse_args()

    vts = arguments.vts
    if arguments.netlist:
        if not arguments.netlist.is_file() or not arguments.netlist_out:
            sys.exit(f"cell_models: {arguments.netlist} is missing, or no --netlist-out")
        _, used, _ = write_netlist(arguments.netlist, arguments.netlist_out, arguments.drop_output)
        vts = sorted(set(vts) | set(used))
    if arguments.out:
        if not arguments.platform:
            sys.exit("cell_models: --out needs --platform")
        write_cell_models(arguments.platform, vts, arguments.out)


if __name__ == "__main__":
    main()
