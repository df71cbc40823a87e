#!/usr/bin/env python3
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = []
    for block in section.split("\n    - ")[1:]:
        name = block.split()[0]
        if "USE POWER" in block or "USE GROUND" in block:
            continue
        direction = re.search(r"DIRECTION (\w+)", block).group(1)
        layer = re.search(r"LAYER (\w+)", block).group(1)
        placed = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if not placed:
            sys.exit(f"pin_order: {name} is not placed")
        x, y = int(placed.group(1)), int(placed.group(2))
        pins.append((name, direction, layer, x, y))
    return units, die, pins


def edge_of(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_order.py FINAL.def OUT.csv")
    units, die, pins = read_pins(sys.argv[1])
    if not pins:
        sys.exit("pin_order: no signal pins found")

    # Edges in order round the die, pins along each edge from its start
    rows = []
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    for name, direction, layer, x, y in pins:
        edge = edge_of(x, y, die)
        along = y if edge in ("west", "east") else x
        rows.append((order[edge], along, edge, name, direction, layer, x / units, y / units))
    rows.sort()

    with open(sys.argv[2], "w") as out:
        out.write("edge,pin,direction,layer,x_um,y_um\n")
        for _, _, edge, name, direction, layer, x, y in rows:
            out.write(f"{edge},{name},{direction},{layer},{x:.3f},{y:.3f}\n")
    print(f"pin_order: {len(rows)} signal pins written to {sys.argv[2]}")


main()
