#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts, each cell kept as an instance."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def lef_macros(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*MACRO\s+(\S+)", path.read_text(), re.MULTILINE))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lyt", type=Path, required=True, help="the kit's KLayout technology, with its layer map")
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="LEF of the cells and macros")
    parser.add_argument("--gds", type=Path, nargs="+", required=True, help="GDS of the cells")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    # The technology names its LEF files relative to the DEF's folder, and a DEF read from elsewhere
    # would lose its vias with only a warning. We give every LEF by its full path instead.
    technology = db.Technology()
    technology.load(str(arguments.lyt))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [str(path.resolve()) for path in [arguments.tech_lef, *arguments.lef]]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(str(arguments.def_file), options)
    top = layout.top_cell()

    # Cells keep their instances but lose the abstract that the LEF gave them, so the GDS fills them
    masters = lef_macros(arguments.lef)
    used = {layout.cell(index).name for index in top.each_child_cell()}
    for name in used & masters:
        layout.cell(name).clear()
    for path in arguments.gds:
        layout.read(str(path))

    # Cells of the libraries that the design does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    empty = sorted(name for name in used & masters
                   if layout.cell(name).is_empty() and not (allowed and allowed.fullmatch(name)))
    if empty:
        sys.exit(f"gds_merge: no layout for {len(empty)} cells: {empty[:10]}")
    missing = sorted(name for name in used - masters if layout.cell(name).is_empty())
    if missing:
        sys.exit(f"gds_merge: empty cells that no LEF names: {missing[:10]}")

    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(arguments.out), save)
    print(f"gds_merge: wrote {arguments.out}, top cell {top.name}, {len(used)} cells under it")


if __name__ == "__main__":
    main()
