#!/usr/bin/env python3
# Stream a routed level to GDS
import argparse
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds")
    parser.add_argument("--design", required=True)
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--map", required=True, help="the kit's layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="GDS of every cell and block the DEF places")
    args = parser.parse_args()

    # Read the DEF with absolute LEF paths, since KLayout counts relative ones
    # from the DEF's folder and silently drops the vias it cannot find.
    tech = db.Technology()
    tech.load(str(Path(args.tech).resolve()))
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    lefdef.map_file = str(Path(args.map).resolve())
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.design)
    if top is None:
        sys.exit(f"gds: no cell {args.design} in {args.def_file}")
    print(f"gds: read {args.def_file}")

    # Empty the abstracts, keeping the DEF's own vias, and read the cells'
    # layouts over them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for cells in args.cells:
        layout.read(cells, merge)
        print(f"gds: read {cells}")

    # Keep only what the design uses. Every cell that the level places must
    # have a layout; cells inside a kit's macro may be empty by design.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.design).copy_tree(top)
    placed = {result.cell(index).name for index in result.top_cell().each_child_cell()}
    empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name in placed]
    if empty:
        sys.exit(f"gds: no layout for {', '.join(sorted(empty))}")

    # Give the level's own vias its name, so that they stay apart from a
    # parent's vias of the same name.
    for cell in result.each_cell():
        if cell.name.startswith("VIA_"):
            cell.name = f"{args.design}_{cell.name}"
    result.write(args.gds)
    print(f"gds: wrote {args.gds} with {sum(1 for _ in result.each_cell())} cells")


if __name__ == "__main__":
    main()
