"""Draw a level's global-route use against the adjusted capacity as a PNG.

usage: congestion_picture.py DEF ROUTE_USE ROUTER PICTURE LEF...

ROUTE_USE is the folder that scripts/route_use.tcl wrote. ROUTER is open where OpenROAD's global route
gave the level's guides, or own where the layout tool's route in the stage's database did.

The router keeps a layer's whole track count as its capacity and counts the layer adjustment and the
blockages as used. Both are the same in every route of one placement by one router, so a route's grid
less its own wires gives them, and the adjusted capacity is the whole count less them. Each gcell is
drawn in the band of its worst routing layer. A gcell where no layer has adjusted capacity is grey.
"""
import bisect
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

BANDS = ((0.70, "70 to 85%", 0xF2E14C), (0.85, "85 to 100%", 0xF29A2E), (1.0, "over 100%", 0xD7301F))
BLOCKED = 0xC8C8C8


def read_grid(path):
    dbu = columns = rows = None
    cells = {}
    for line in open(path):
        fields = line.split()
        if fields[0] == "dbu":
            dbu = int(fields[1])
        elif fields[0] == "columns":
            columns = [int(value) for value in fields[1:]]
        elif fields[0] == "rows":
            rows = [int(value) for value in fields[1:]]
        elif len(fields) == 5:
            cells[(fields[0], int(fields[1]), int(fields[2]))] = (int(float(fields[3])), int(float(fields[4])))
        else:
            raise SystemExit(f"{path}: unread line: {line.strip()}")
    if dbu is None or not columns or not rows or not cells:
        raise SystemExit(f"{path}: no grid")
    return dbu, columns, rows, cells


def gcell_index(coordinates, value):
    return max(bisect.bisect_right(coordinates, value) - 1, 0)


def read_wires(path, columns, rows):
    """Tracks that the route's wires take at each gcell edge, by layer."""
    use = collections.Counter()
    wires = 0
    for line in open(path):
        fields = line.split()
        if len(fields) in (0, 1) or fields == ["("] or fields == [")"]:
            continue
        if len(fields) != 6:
            raise SystemExit(f"{path}: unread line: {line.strip()}")
        x1, y1, layer1, x2, y2, layer2 = fields
        x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
        if layer1 != layer2:
            continue
        wires += 1
        if y1 == y2 and x1 != x2:
            first, last = sorted((gcell_index(columns, x1), gcell_index(columns, x2)))
            row = gcell_index(rows, y1)
            for column in range(first, last):
                use[(layer1, column, row)] += 1
        elif x1 == x2 and y1 != y2:
            first, last = sorted((gcell_index(rows, y1), gcell_index(rows, y2)))
            column = gcell_index(columns, x1)
            for row in range(first, last):
                use[(layer1, column, row)] += 1
    if wires == 0:
        raise SystemExit(f"{path}: no wire")
    return use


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


def main():
    if len(sys.argv) < 6:
        raise SystemExit(__doc__)
    def_path, folder, router, picture = sys.argv[1:5]
    if router not in ("open", "own"):
        raise SystemExit(f"router is '{router}', not open or own")
    width = 900

    # ADJUSTED CAPACITY
    # The route made again in the same tool gives the adjustments and blockages at each gcell.
    again = "open" if router == "open" else "again"
    dbu, columns, rows, grid = read_grid(f"{folder}/{again}_grid.txt")
    wires = read_wires(f"{folder}/{again}.segments", columns, rows)
    reserved = {}
    for key, (capacity, usage) in grid.items():
        taken = usage - wires.get(key, 0)
        if taken < 0 or taken > capacity:
            raise SystemExit(f"{key}: the route uses {wires.get(key, 0)} of {usage} with capacity {capacity}")
        reserved[key] = taken
    for key in wires:
        if key not in grid:
            raise SystemExit(f"{key}: a wire outside the grid")

    # USE
    if router == "open":
        use = wires
    else:
        stored_dbu, stored_columns, stored_rows, stored_grid = read_grid(f"{folder}/stored_grid.txt")
        if (stored_dbu, stored_columns, stored_rows) != (dbu, columns, rows):
            raise SystemExit("the stored route's gcells differ from the route made again")
        # A few gcells count fewer tracks in the stored route than the route made again reserves, by a
        # track or two (blockages of the later repair cells, clock wires of the wider rule). They are
        # drawn with no use, and counted.
        use = {}
        short = []
        for key, (capacity, usage) in stored_grid.items():
            if key not in grid or grid[key][0] != capacity:
                raise SystemExit(f"{key}: stored capacity {capacity}, again {grid.get(key)}")
            use[key] = usage - reserved[key]
            if use[key] < 0:
                short.append(-use[key])
                use[key] = 0
        print(f"congestion_picture: {len(short)} gcell layers of the stored route below the reserve, "
              f"by at most {max(short, default=0)} tracks")

    # BANDS
    worst = {}
    layer_counts = collections.defaultdict(lambda: [0, 0, 0, 0, 0])
    for (layer, column, row), (capacity, _) in grid.items():
        if capacity == 0:
            continue
        adjusted = capacity - reserved[(layer, column, row)]
        tracks = use.get((layer, column, row), 0)
        if adjusted == 0 and tracks == 0:
            continue
        ratio = tracks / adjusted if adjusted else float("inf")
        band = sum(ratio > limit if limit == 1.0 else ratio >= limit for limit, _, _ in BANDS)
        layer_counts[layer][band] += 1
        layer_counts[layer][4] += 1
        worst[(column, row)] = max(worst.get((column, row), -1), band)

    die, blocks = read_def(def_path, {name: size for name, size in lef_blocks(sys.argv[5:]).items()})

    # LAYOUT
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("CONGESTION")
    outline = layout.layer(1, 0)
    labels = layout.layer(2, 0)
    grey = layout.layer(3, 0)
    shades = [layout.layer(10 + index, 0) for index in range(len(BANDS))]
    top.shapes(outline).insert(db.DBox(*die))
    for name, x, y, w, h in blocks:
        top.shapes(outline).insert(db.DBox(x, y, x + w, y + h))
        top.shapes(labels).insert(db.DText(name.split(".")[0], db.DTrans(db.DVector(x + w / 2, y + h / 2))))
    bounds = columns + [die[2] * dbu], rows + [die[3] * dbu]
    for column in range(len(columns)):
        for row in range(len(rows)):
            box = db.DBox(bounds[0][column] / dbu, bounds[1][row] / dbu,
                          bounds[0][column + 1] / dbu, bounds[1][row + 1] / dbu)
            band = worst.get((column, row))
            if band is None:
                top.shapes(grey).insert(box)
            elif band > 0:
                top.shapes(shades[band - 1]).insert(box)

    # SCALE
    span = die[2] - die[0]
    key = span / 40
    y = die[1] - 3 * key
    entries = [(grey, "no adjusted capacity")] + [(shades[i], text) for i, (_, text, _) in enumerate(BANDS)]
    for index, (layer, text) in enumerate(entries):
        x = die[0] + index * span / len(entries)
        top.shapes(layer).insert(db.DBox(x, y, x + key, y + key))
        top.shapes(labels).insert(db.DText(text, db.DTrans(db.DVector(x + 1.5 * key, y + key / 2))))
    top.shapes(labels).insert(db.DText(
        f"global-route use over adjusted capacity, worst routing layer of each gcell ({router} route); under 70% blank",
        db.DTrans(db.DVector(die[0], y - 1.5 * key))))

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", str(round(key * 0.8, 1)))
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    fills = [(grey, BLOCKED)] + [(shades[i], colour) for i, (_, _, colour) in enumerate(BANDS)]
    for layer, colour in fills:
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layer).layer}/0@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        props.width = 0
        view.insert_layer(view.end_layers(), props)
    for layer in (outline, labels):
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layer).layer}/0@1"
        props.frame_color = 0x000000
        props.fill_color = 0x000000
        props.dither_pattern = 1
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    frame = db.DBox(die[0] - key, y - 3 * key, die[2] + key, die[3] + key)
    view.zoom_box(frame)
    height = int(width * frame.height() / frame.width())
    view.save_image(picture, width, height)

    # SUMMARY
    for layer in sorted(layer_counts):
        counts = layer_counts[layer]
        print(f"congestion_picture: {layer} {counts[4]} gcells with capacity, under 70% {counts[0]}, "
              f"70 to 85% {counts[1]}, 85 to 100% {counts[2]}, over 100% {counts[3]}")
    print(f"congestion_picture: {router} route, {len(blocks)} blocks drawn, {picture}")


def lef_blocks(paths):
    sizes = {}
    for path in paths:
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", open(path).read(), re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size and re.search(r"CLASS BLOCK", body):
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


if __name__ == "__main__":
    main()
