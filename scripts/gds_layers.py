import argparse
import collections
import os
import re
import sys
import xml.etree.ElementTree

import klayout.db as db

parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer.")
parser.add_argument("before")
parser.add_argument("after")
parser.add_argument("--layers", help="the kit's layer properties (.lyp); by default sg13g2.lyp under $PDK_ROOT")
parser.add_argument("--name", action="append", default=[], metavar="LAYER/DATATYPE=NAME",
                    help="a name for a layer that the kit's table lacks")
parser.add_argument("--cells", type=int, default=20, help="changed cells listed at most")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"gds_layers: FAIL {message}")


# LAYER NAMES
layer_file = arguments.layers
if layer_file is None:
    if "PDK_ROOT" not in os.environ:
        fail("no --layers given and PDK_ROOT is not set")
    layer_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
try:
    properties = xml.etree.ElementTree.parse(layer_file).getroot()
except (OSError, xml.etree.ElementTree.ParseError) as error:
    fail(f"cannot read the layer table {layer_file}: {error}")

names = {}
for entry in properties.iter("properties"):
    name = entry.findtext("name")
    source = entry.findtext("source")
    match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source or "")
    if name and match:
        names[(int(match.group(1)), int(match.group(2)))] = name.strip()
if not names:
    fail(f"{layer_file} names no layer")
for given in arguments.name:
    match = re.fullmatch(r"(\d+)/(\d+)=(\S+)", given)
    if not match:
        fail(f"--name {given} is not LAYER/DATATYPE=NAME")
    names[(int(match.group(1)), int(match.group(2)))] = match.group(3)


# LAYOUTS
def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is no file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {str(error).splitlines()[0]}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            layers[(info.layer, info.datatype)] = index
    if layout.cells() == 0 or not layers:
        fail(f"{path} holds no shapes")
    return layout, layers


before, before_layers = read(arguments.before)
after, after_layers = read(arguments.after)
if before.dbu != after.dbu:
    fail(f"database units differ: {before.dbu} um against {after.dbu} um")

keys = sorted(set(before_layers) | set(after_layers))
unnamed = []
for key in keys:
    if key in names:
        continue
    layout, layers = (before, before_layers) if key in before_layers else (after, after_layers)
    cells = sorted(cell.name for cell in layout.each_cell() if not cell.shapes(layers[key]).is_empty())
    unnamed.append(f"{key[0]}/{key[1]} (cells {', '.join(cells[:3])}{' ...' if len(cells) > 3 else ''})")
if unnamed:
    fail(f"no name in {layer_file} for {'; '.join(unnamed)}")


# CELL CONTENTS
def shape_key(shape):
    if shape.is_text():
        text = shape.text
        key = ("text", text.string, str(text.trans), text.size, text.font, int(text.halign), int(text.valign))
    else:
        key = (str(shape),)
    if shape.has_prop_id():
        key += (tuple(sorted(shape.properties().items(), key=str)),)
    return key


def shapes(layout, layers, cell, key):
    if cell is None or key not in layers:
        return collections.Counter()
    return collections.Counter(shape_key(shape) for shape in cell.shapes(layers[key]).each())


def instance_key(layout, instance):
    array = (instance.na, instance.nb, str(instance.a), str(instance.b)) if instance.is_regular_array() else None
    properties = tuple(sorted(instance.properties().items(), key=str)) if instance.has_prop_id() else None
    return (layout.cell(instance.cell_index).name, str(instance.cplx_trans), array, properties)


def instances(layout, cell):
    if cell is None:
        return collections.Counter()
    return collections.Counter(instance_key(layout, instance) for instance in cell.each_inst())


# Shapes of a cell with everything below it, on each layer.
def flat_counts(layout, layers, name, memo):
    if name in memo:
        return memo[name]
    cell = layout.cell(name)
    counts = collections.Counter({key: cell.shapes(index).size() for key, index in layers.items()})
    for instance in cell.each_inst():
        child = flat_counts(layout, layers, layout.cell(instance.cell_index).name, memo)
        for key, count in child.items():
            counts[key] += count * instance.cell_inst.size()
    memo[name] = counts
    return counts


# COMPARISON
# Each cell is compared by its own shapes and its placements, so a shape changed inside any cell shows
# in that cell, and a cell placed, moved or removed shows with all its shapes in its parent.
differing = collections.Counter()
changed_cells = []
before_names = {cell.name for cell in before.each_cell()}
after_names = {cell.name for cell in after.each_cell()}
memos = ({}, {})

for name in sorted(before_names | after_names):
    before_cell = before.cell(name) if name in before_names else None
    after_cell = after.cell(name) if name in after_names else None
    if before_cell is None or after_cell is None:
        layout, layers, memo, cell = (after, after_layers, memos[1], after_cell) if before_cell is None \
            else (before, before_layers, memos[0], before_cell)
        if cell.parent_cells() == 0:
            counts = flat_counts(layout, layers, name, memo)
            differing.update({key: count for key, count in counts.items() if count})
            changed_cells.append(f"{name}: top cell only in {'after' if before_cell is None else 'before'}")
        continue

    cell_shapes = 0
    for key in keys:
        old = shapes(before, before_layers, before_cell, key)
        new = shapes(after, after_layers, after_cell, key)
        if old != new:
            count = sum((old - new).values()) + sum((new - old).values())
            differing[key] += count
            cell_shapes += count

    old = instances(before, before_cell)
    new = instances(after, after_cell)
    cell_instances = 0
    if old != new:
        for (layout, layers, memo), extra in (((before, before_layers, memos[0]), old - new),
                                              ((after, after_layers, memos[1]), new - old)):
            for key, count in extra.items():
                cell_instances += count
                child = flat_counts(layout, layers, key[0], memo)
                size = key[2][0] * key[2][1] if key[2] else 1
                for layer, shape_count in child.items():
                    differing[layer] += shape_count * count * size
    if cell_shapes or cell_instances:
        changed_cells.append(f"{name}: {cell_shapes} shapes and {cell_instances} placements differ")


# REPORT
print(f"before {arguments.before}")
print(f"after  {arguments.after}")
print(f"layer names from {layer_file}" + (f" and {', '.join(arguments.name)}" if arguments.name else ""))
print(f"{'layer':<22} {'gds':>7}  {'state':<8} {'shapes differing':>16}")
for key in keys:
    state = "changed" if differing[key] else "equal"
    print(f"{names[key]:<22} {key[0]:>3}/{key[1]:<3}  {state:<8} {differing[key]:>16}")
for line in changed_cells[:arguments.cells]:
    print(f"cell {line}")
if len(changed_cells) > arguments.cells:
    print(f"cell ... and {len(changed_cells) - arguments.cells} more changed cells")
changed = [names[key] for key in keys if differing[key]]
print(f"changed layers: {', '.join(changed) if changed else 'none'}")
