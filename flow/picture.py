#!/usr/bin/env python3
# Layout picture of a placed or routed level
import argparse
from pathlib import Path

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--wires", action="store_true", help="draw the signal wiring over the cells")
    args = parser.parse_args()

    # Read the placed DEF with the cells' and blocks' LEF, leaving out the
    # supply grid, which would hide the cells.
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    lefdef.produce_cell_outlines = True
    lefdef.cell_outline_layer = "OUTLINE (0/0)"
    lefdef.macro_resolution_mode = 1
    lefdef.produce_special_routes = False
    options.lefdef_config = lefdef

    # draw the whole level
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.def_file, options, True)
    view.max_hier()
    view.min_hier_levels = 1

    # Show cell and block outlines, filled, and with --wires the signal
    # wiring, one colour a layer; hide the rest.
    colours = {"Metal1": 0x808080, "Metal2": 0xd04040, "Metal3": 0x40a040, "Metal4": 0xd0a020,
               "Metal5": 0xa040c0, "TopMetal1": 0x20a0c0}
    for layer in view.each_layer():
        outline = layer.source_layer == 0 and layer.source_datatype == 0
        wiring = args.wires and layer.source_name in colours
        layer.visible = outline or wiring
        if outline:
            layer.dither_pattern = 0
            layer.fill_color = 0xb0c0e0 if args.wires else 0x4060c0
            layer.frame_color = 0x8090b0 if args.wires else 0x203060
        elif wiring:
            layer.dither_pattern = 0
            layer.fill_color = colours[layer.source_name]
            layer.frame_color = colours[layer.source_name]
    view.zoom_fit()
    box = view.cellview(0).layout().top_cell().bbox()
    height = max(200, int(args.width * box.height() / max(box.width(), 1)))
    view.save_image(args.png, args.width, height)
    print(f"picture: wrote {args.png} ({args.width} x {height})")


if __name__ == "__main__":
    main()
