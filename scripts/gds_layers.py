import argparse
import sys

import klayout.db as db

# Metal and via layers of the kit's layer map (V0 to V9, M1 to M9), which a metal-only change may
# alter; every other layer, and every cell instance, must stay as it was.
METAL_LAYERS = {18, 19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}

parser = argparse.ArgumentParser()
parser.add_argument("before")
parser.add_argument("after")
args = parser.parse_args()

layouts = []
for path in (args.before, args.after):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"FAIL  cannot read {path}: {error}")
    if layout.top_cell() is None:
        sys.exit(f"FAIL  {path} has no single top cell")
    layouts.append(layout)

# CELL INSTANCES
# Base layers live in the cells, so the top cell's instances must be the same cells with the same
# transformations, and each cell the same on every layer.
tops = [layout.top_cell() for layout in layouts]


def placements(top, vias):
    found = []
    for instance in top.each_inst():
        name = top.layout().cell(instance.cell_index).name
        if name.startswith("VIA_") == vias:
            found.append((name, str(instance.cell_inst)))
    return sorted(found)


# Via cells (VIA_*) carry routing; every other cell is a standard cell or a macro.
failures = []
first, second = placements(tops[0], False), placements(tops[1], False)
if first != second:
    failures.append(f"{len(set(first) ^ set(second))} placements of standard cells or macros differ")
vias = [placements(top, True) for top in tops]
print(f"cells and macros: {len(first)} and {len(second)}; via instances: {len(vias[0])} and {len(vias[1])}, "
      f"{len(set(vias[0]) ^ set(vias[1]))} differ")


def layer_indexes(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


indexes = [layer_indexes(layout) for layout in layouts]
layers = sorted(set(indexes[0]) | set(indexes[1]))


def region(layout, cell, key, recursive):
    index = layer_indexes(layout).get(key)
    if index is None:
        return db.Region(), 0
    shapes = db.Region(cell.begin_shapes_rec(index)) if recursive else db.Region(cell.shapes(index))
    texts = db.Texts(cell.begin_shapes_rec(index)) if recursive else db.Texts(cell.shapes(index))
    return shapes, texts.count()


differing = {}
for key in layers:
    own = [region(layout, top, key, False) for layout, top in zip(layouts, tops)]
    count = (own[0][0] ^ own[1][0]).count() + abs(own[0][1] - own[1][1])
    for name in sorted(set(cell.name for cell in layouts[0].each_cell()) - {tops[0].name}):
        if name.startswith("VIA_"):
            continue
        cells = [layout.cell(name) for layout in layouts]
        if cells[1] is None:
            failures.append(f"cell {name} only in {args.before}")
            continue
        inner = [region(layout, cell, key, True) for layout, cell in zip(layouts, cells)]
        count += (inner[0][0] ^ inner[1][0]).count() + abs(inner[0][1] - inner[1][1])
    if count:
        differing[key] = count

for (layer, datatype), count in sorted(differing.items()):
    kind = "metal or via" if layer in METAL_LAYERS else "base"
    print(f"layer {layer}/{datatype} ({kind}): {count} shapes differ")
    if layer not in METAL_LAYERS:
        failures.append(f"layer {layer}/{datatype}")
failures = sorted(set(failures))
if failures:
    print(f"FAIL  gds_layers  {'; '.join(failures)}")
    sys.exit(1)
print(f"PASS  gds_layers  same cells in the same places, {sum(differing.values())} shapes differ on "
      f"{len(differing)} metal and via layers, none on a base layer")
