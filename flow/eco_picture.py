#!/usr/bin/env python3
# Picture of a metal-only change
import argparse
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("nets", help="file of the changed nets' names, one a line")
    parser.add_argument("png")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()
    names = {line.strip().replace("\\", "") for line in Path(args.nets).read_text().splitlines() if line.strip()}

    # Read the routed DEF with each wire's net as a property.
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.lef_files = [str(Path(lef).resolve()) for lef in args.lef]
    lefdef.produce_cell_outlines = True
    lefdef.cell_outline_layer = "OUTLINE (0/0)"
    lefdef.macro_resolution_mode = 1
    lefdef.produce_special_routes = False
    lefdef.net_property_name = "net"
    lefdef.instance_property_name = "name"
    options.lefdef_config = lefdef
    source = db.Layout()
    source.read(args.def_file, options)
    top = source.top_cell()
    print(f"picture: read {args.def_file}, {len(names)} changed nets")

    # Copy the cell outlines, the spare islands apart, and the changed nets'
    # wires onto three layers of a flat picture.
    picture = db.Layout()
    picture.dbu = source.dbu
    canvas = picture.create_cell("eco")
    outlines = picture.layer(1, 0)
    spares = picture.layer(2, 0)
    wires = picture.layer(3, 0)
    outline_layer = source.find_layer(0, 0)
    for instance in top.each_inst():
        name = instance.property("name") or ""
        cell = source.cell(instance.cell_index)
        box = cell.bbox_per_layer(outline_layer) if outline_layer is not None else cell.bbox()
        if box.empty():
            box = cell.bbox()
        target = spares if re.match(r"spare_\d+_", str(name)) else outlines
        canvas.shapes(target).insert(box.transformed(instance.trans))
    found = set()
    for index in source.layer_indexes():
        info = source.get_info(index)
        if not re.match(r"(Metal\d|Via\d)", info.name or ""):
            continue
        for shape in top.shapes(index).each():
            net = str(shape.property("net") or "").replace("\\", "")
            if net in names:
                canvas.shapes(wires).insert(shape.bbox())
                found.add(net)
    print(f"picture: drew the wires of {len(found)} of the {len(names)} changed nets")

    # draw
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(picture, False)
    view.max_hier()
    for layer, (fill, frame) in zip((outlines, spares, wires),
                                    ((0xd8dde8, 0xc0c8d8), (0x40a040, 0x208020), (0xd02020, 0xd02020))):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{picture.get_info(layer).layer}/0@{index + 1}"
        properties.dither_pattern = 0
        properties.fill_color = fill
        properties.frame_color = frame
        properties.width = 2 if layer == wires else 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    box = canvas.bbox()
    height = max(200, int(args.width * box.height() / max(box.width(), 1)))
    view.save_image(args.png, args.width, height)
    print(f"picture: wrote {args.png} ({args.width} x {height})")


if __name__ == "__main__":
    main()
