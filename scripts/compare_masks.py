#!/usr/bin/env python3
"""Lists the GDS layers on which a layout differs from its base, and fails if any is not a metal or via layer."""
import collections
import hashlib
import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: compare_masks.py BASE.gds NEW.gds")

# ASAP7 LAYERS
NAMES = {1: "well", 2: "fin", 3: "P_SUB", 7: "Gate", 8: "Dummy", 10: "GCut", 11: "Active", 12: "Nselect",
         13: "Pselect", 16: "LIG", 17: "LISD", 18: "V0", 19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3",
         35: "V3", 40: "M4", 45: "V4", 50: "M5", 55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8",
         85: "V8", 90: "M9", 95: "V9", 88: "SDT", 97: "SLVT", 98: "LVT", 99: "SRAMDRC", 100: "BOUNDARY",
         101: "TEXT", 110: "SRAMVT", 235: "Die Area"}
ROUTING = {19, 20, 30, 40, 50, 60, 70, 80, 90, 21, 25, 35, 45, 55, 65, 75, 85, 95}


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL masks: {path} has {len(tops)} top cells")
    return layout, tops[0]


def shape_text(shape):
    return str(shape.polygon if shape.is_polygon() or shape.is_box() or shape.is_path() else shape)


def cell_layers(layout, cell, memo):
    """Every layer that a cell holds, its children's included."""
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    found = set()
    for index in layout.layer_indexes():
        if not cell.shapes(index).is_empty():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    for child in cell.each_child_cell():
        found |= cell_layers(layout, layout.cell(child), memo)
    memo[cell.cell_index()] = found
    return found


def cell_digest(layout, cell):
    """A hash of each layer's own shapes and the child instances, for one cell."""
    digest = {}
    for index in layout.layer_indexes():
        texts = sorted(shape_text(shape) for shape in cell.shapes(index).each())
        if texts:
            info = layout.get_info(index)
            digest[(info.layer, info.datatype)] = hashlib.sha256("\n".join(texts).encode()).hexdigest()
    children = sorted(f"{layout.cell(inst.cell_index).name} {inst.trans}" for inst in cell.each_inst())
    digest["instances"] = hashlib.sha256("\n".join(children).encode()).hexdigest()
    return digest


base, base_top = load(sys.argv[1])
new, new_top = load(sys.argv[2])
differ = collections.defaultdict(list)

# TOP CELL SHAPES
top_shapes = []
for layout, top in ((base, base_top), (new, new_top)):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes[(info.layer, info.datatype)] = collections.Counter(shape_text(shape) for shape in top.shapes(index).each())
    top_shapes.append(shapes)
for key in set(top_shapes[0]) | set(top_shapes[1]):
    old = top_shapes[0].get(key, collections.Counter())
    now = top_shapes[1].get(key, collections.Counter())
    if old != now:
        differ[key].append(f"top shapes {sum((old - now).values())} removed, {sum((now - old).values())} added")

# INSTANCES OF THE TOP CELL
# An instance that moved, appeared or went away changes every layer of its cell.
memo_base, memo_new = {}, {}
instances = []
for layout, top in ((base, base_top), (new, new_top)):
    instances.append(collections.Counter(f"{layout.cell(inst.cell_index).name} {inst.trans}" for inst in top.each_inst()))
changed_cells = collections.Counter()
for key, count in (instances[0] - instances[1]).items():
    changed_cells[key.split(" ")[0]] += count
for key, count in (instances[1] - instances[0]).items():
    changed_cells[key.split(" ")[0]] += count
for name, count in changed_cells.items():
    layout, memo = (new, memo_new) if new.cell(name) is not None else (base, memo_base)
    for key in cell_layers(layout, layout.cell(name), memo):
        differ[key].append(f"{count} instances of {name} moved, added or removed")

# CELL DEFINITIONS
for cell in base.each_cell():
    if cell.cell_index() == base_top.cell_index():
        continue
    other = new.cell(cell.name)
    if other is None:
        continue
    old, now = cell_digest(base, cell), cell_digest(new, other)
    for key in set(old) | set(now):
        if old.get(key) != now.get(key):
            for layer in ([key] if key != "instances" else cell_layers(new, other, memo_new)):
                differ[layer].append(f"cell {cell.name} differs")

# RESULT
failures = 0
for key in sorted(differ, key=lambda item: (item[0], item[1])):
    layer, datatype = key
    kind = "metal or via" if layer in ROUTING else "BASE"
    failures += layer not in ROUTING
    print(f"differs {layer}/{datatype} {NAMES.get(layer, '?')} ({kind}): {'; '.join(sorted(set(differ[key])))}")
routing = sorted({NAMES[layer] for layer, datatype in differ if layer in ROUTING}, key=lambda name: (name[0], int(name[1:])))
print(f"masks: {len(instances[0])} and {len(instances[1])} top-cell instances, "
      f"{len(instances[0] - instances[1]) + len(instances[1] - instances[0])} instance differences")
if failures:
    print(f"FAIL masks: {failures} layers other than metal and via differ")
    sys.exit(1)
print(f"PASS masks: only metal and via layers differ: {' '.join(routing) if routing else 'none'}")
