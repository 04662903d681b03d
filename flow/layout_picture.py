import argparse
import sys

import klayout.db as db
import klayout.lay as lay


# kind, fill colour, dither pattern, drawn in this order
STYLE = [
    ("die", 0xf4f6f6, 0),
    ("channel", 0xd5dbdb, 0),
    ("cell", 0x7f8c8d, 0),
    ("regs", 0x27ae60, 0),
    ("lane0", 0x2e86c1, 0),
    ("lane1", 0xe67e22, 0),
    ("lane2", 0x8e44ad, 0),
    ("lane3", 0xc0392b, 0),
    ("macro", 0x1c2833, 0),
    ("pin", 0xf1c40f, 0),
]

# pins are drawn as marks this long outside the die edge, so they show at this scale
PIN_MARK = 2.5


def read_data(path):
    shapes = {name: [] for name, _, _ in STYLE}
    outline = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            kind, values = fields[0], [float(value) for value in fields[1:]]
            if kind == "die":
                outline = [db.DPoint(values[i], values[i + 1]) for i in range(0, len(values), 2)]
            elif kind in shapes and len(values) == 4:
                shapes[kind].append(db.DBox(*values))
            else:
                sys.exit(f"{path}:{number}: unexpected line: {line.strip()}")
    if outline is None or len(outline) < 4:
        sys.exit(f"{path}: no die outline")
    return outline, shapes


def pin_mark(box, die):
    if box.width() > box.height():
        if box.left <= die.left + 1e-3:
            return db.DBox(box.left - PIN_MARK, box.bottom - 0.15, box.left, box.top + 0.15)
        # notch west edge: the mark points into the notch
        return db.DBox(box.right, box.bottom - 0.15, box.right + PIN_MARK, box.top + 0.15)
    if box.bottom <= die.bottom + 1e-3:
        return db.DBox(box.left - 0.15, box.bottom - PIN_MARK, box.right + 0.15, box.bottom)
    return db.DBox(box.left - 0.15, box.top, box.right + 0.15, box.top + PIN_MARK)


def main():
    parser = argparse.ArgumentParser(description="Write a PNG of the placed design from a shape list.")
    parser.add_argument("--data", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    outline, shapes = read_data(arguments.data)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("lzp_slice")
    die_polygon = db.DPolygon(outline)
    die = die_polygon.bbox()
    layers = {}
    for index, (name, _, _) in enumerate(STYLE):
        layers[name] = layout.layer(index + 1, 0)
    top.shapes(layers["die"]).insert(die_polygon)
    for name, boxes in shapes.items():
        for box in boxes:
            if name == "pin":
                box = pin_mark(box, die)
            elif name == "cell" or name.startswith("lane") or name == "regs":
                # a cell is drawn at least a pixel wide
                box = box.enlarged(0.1, 0.0)
            top.shapes(layers[name]).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for name, colour, dither in STYLE:
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layers[name])
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = 0x1c2833 if name in ("die", "macro") else colour
        properties.dither_pattern = dither
        properties.width = 2 if name == "die" else 0
        view.insert_layer(view.end_layers(), properties)

    view.max_hier()
    margin = 2 * PIN_MARK
    view.zoom_box(die.enlarged(margin, margin))
    height = int(arguments.width * (die.height() + 2 * margin) / (die.width() + 2 * margin)) + 1
    view.save_image(arguments.out, arguments.width, height)
    print(f"wrote {arguments.out} ({arguments.width} x {height})")


if __name__ == "__main__":
    main()
