#!/usr/bin/env python3
# Clock picture of the top level
import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# kind of wire: layer number, width in um, colour
KINDS = {
    "tree": (10, 2.0, 0xb0b0b0),
    "gates": (11, 4.0, 0x40a040),
    "region": (12, 4.0, 0x4080d0),
    "balance": (13, 6.0, 0xe08020),
    "root": (14, 8.0, 0xd02020),
    "trunk": (15, 12.0, 0x202080),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("structure", help="clock structure written by the clock-tree stage")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=2000)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.01
    top = layout.create_cell("clock")
    outline = layout.layer(1, 0)
    blocks = layout.layer(2, 0)
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in KINDS.items()}

    # read the die, the blocks and the wires
    counts = {kind: 0 for kind in KINDS}
    with open(args.structure) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            try:
                if fields[0] == "die":
                    x0, y0, x1, y1 = map(float, fields[1:5])
                    top.shapes(outline).insert(db.DBox(x0, y0, x1, y1))
                elif fields[0] == "block":
                    x0, y0, x1, y1 = map(float, fields[1:5])
                    top.shapes(blocks).insert(db.DBox(x0, y0, x1, y1))
                elif fields[0] == "wire":
                    kind = fields[1]
                    x0, y0, x1, y1 = map(float, fields[2:6])
                    width = KINDS[kind][1]
                    points = [db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1)]
                    top.shapes(layers[kind]).insert(db.DPath(points, width))
                    counts[kind] += 1
                else:
                    raise ValueError(fields[0])
            except (IndexError, KeyError, ValueError):
                sys.exit(f"clock_picture: {args.structure}:{number}: cannot read '{line.strip()}'")
    if not counts["trunk"]:
        sys.exit(f"clock_picture: no trunk in {args.structure}")
    print("clock_picture: " + ", ".join(f"{kind} {count}" for kind, count in counts.items()))

    # draw the blocks pale and the wires by kind, the trunk on top
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.select_cell(view.cellview(index).layout().cell("clock").cell_index(), index)
    view.max_hier()
    styles = [((1, 0), 0x000000, 1), ((2, 0), 0xe0e4f0, 0)]
    styles += [((number, 0), colour, 0) for number, _, colour in KINDS.values()]
    for (layer, datatype), colour, hollow in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/{datatype}@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if hollow else 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    box = layout.top_cell().bbox()
    height = max(200, int(args.width * box.height() / max(box.width(), 1)))
    view.save_image(args.png, args.width, height)
    print(f"clock_picture: wrote {args.png} ({args.width} x {height})")


if __name__ == "__main__":
    main()
