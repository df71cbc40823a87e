"""Draw a level's global-route congestion over its outline as a PNG.

usage: congestion_picture.py DEF CONGESTION_REPORT PICTURE LEF...

Each gcell edge that the router reported over its adjusted capacity is filled in a shade that grows
with the overflow in tracks (vertical edges red, horizontal blue). The die, the SRAMs and the
partition instances are drawn as outlines with their names.
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay


def read_def(path, lef_sizes):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    blocks = []
    for name, master, x, y, orient in re.findall(
            r"^\s+- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM)? ?\(? ?(\d+) (\d+) \)? ?(\w+)", text, re.M):
        if master in lef_sizes:
            width, height = lef_sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            blocks.append((name, int(x) / units, int(y) / units, width, height))
    return die, blocks


def read_congestion(path):
    text = open(path).read()
    found = re.findall(r"violation type: (\w+) congestion.*?comment: capacity:(\d+) usage:(\d+) (?:congestion|overflow):(\d+)"
                       r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text, re.S)
    if "violation type" in text and not found:
        raise SystemExit(f"{path}: no congestion entry could be read")
    return [(kind, int(over), *map(float, box)) for kind, _, _, over, *box in found]


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    def_path, report_path, picture = sys.argv[1:4]
    width = 900

    # BLOCK SIZES
    lef_sizes = {}
    for path in sys.argv[4:]:
        for macro in re.findall(r"^MACRO (\S+)(.*?)^END \1", open(path).read(), re.S | re.M):
            name, body = macro
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size and re.search(r"CLASS BLOCK", body):
                lef_sizes[name] = (float(size.group(1)), float(size.group(2)))

    die, blocks = read_def(def_path, lef_sizes)
    edges = read_congestion(report_path)

    # LAYOUT
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("CONGESTION")
    outline = layout.layer(1, 0)
    shades = {kind: [layout.layer(10 + 10 * index + level, 0) for level in range(4)]
              for index, kind in enumerate(("Vertical", "Horizontal"))}
    labels = layout.layer(2, 0)
    top.shapes(outline).insert(db.DBox(*die))
    for name, x, y, w, h in blocks:
        top.shapes(outline).insert(db.DBox(x, y, x + w, y + h))
        top.shapes(labels).insert(db.DText(name.split(".")[0], db.DTrans(db.DVector(x + w / 2, y + h / 2))))
    for kind, over, x0, y0, x1, y1 in edges:
        level = 0 if over <= 1 else 1 if over <= 3 else 2 if over <= 6 else 3
        top.shapes(shades[kind][level]).insert(db.DBox(x0, y0, x1, y1))

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "30")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for layer, colour in ((outline, 0x000000), (labels, 0x000000)):
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layer).layer}/0@1"
        props.frame_color = colour
        props.fill_color = colour
        props.dither_pattern = 1
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    for kind, base in (("Vertical", (255, 0, 0)), ("Horizontal", (0, 0, 255))):
        for level, layer in enumerate(shades[kind]):
            strength = 0.3 + 0.23 * level
            colour = tuple(int(255 - (255 - c) * strength) for c in base)
            props = lay.LayerPropertiesNode()
            props.source = f"{layout.get_info(layer).layer}/0@1"
            props.fill_color = (colour[0] << 16) | (colour[1] << 8) | colour[2]
            props.frame_color = props.fill_color
            props.dither_pattern = 0
            view.insert_layer(view.end_layers(), props)
    view.zoom_box(db.DBox(*die).enlarged(20, 20))
    height = int(width * (die[3] - die[1] + 40) / (die[2] - die[0] + 40))
    view.save_image(picture, width, height)
    print(f"congestion_picture: {len(edges)} edges over capacity, {len(blocks)} blocks drawn, {picture}")


if __name__ == "__main__":
    main()
