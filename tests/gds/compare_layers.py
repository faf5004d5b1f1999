"""Per-layer comparison of two GDS files of one block."""

import multiprocessing
import os
import re
import sys

import klayout.db as db

old_path, new_path = sys.argv[1:3]
frozen = [name for name in os.environ.get("FROZEN_LAYERS", "").split() if name]

# Layer names of the kit's map, by GDS layer and datatype
names = {}
with open(os.environ["LAYER_MAP"]) as stream:
    for line in stream:
        words = line.split()
        if len(words) == 4 and not line.startswith("#") and words[0] != "NAME":
            key = (int(words[2]), int(words[3]))
            purpose = {0: "drawing", 2: "pin", 22: "fill", 25: "text", 4: "obstruction"}.get(key[1], str(key[1]))
            names.setdefault(key, f"{words[0]}.{purpose}")


def read(path):
    print(f"Reading {path}")
    layout = db.Layout()
    layout.read(path)
    return layout


old = read(old_path)
new = read(new_path)
top_name = os.environ.get("TOP_CELL", "scr_top")
old_top = old.cell(top_name)
new_top = new.cell(top_name)
if old_top is None or new_top is None:
    sys.exit(f"FAIL: no cell {top_name} in both files")

# Cells of the kit are compared as placed instances, the wiring (top shapes
# and via cells) layer by layer
kit_cell = re.compile(r"^(sg13g2_|RM_IHPSG13_)")


def placements(layout, top):
    found = []
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if kit_cell.match(name):
            found.append((name, str(instance.dcplx_trans)))
    return sorted(found)


faults = 0
old_cells = placements(old, old_top)
new_cells = placements(new, new_top)
same_cells = old_cells == new_cells
print(f"Kit cell instances: {len(old_cells)} before, {len(new_cells)} after, {'same' if same_cells else 'DIFFERENT'} names and places")
faults += 0 if same_cells else 1


def wiring(layout, top, layer_index):
    shapes = db.RecursiveShapeIterator(layout, top, layer_index)
    shapes.unselect_cells([cell.cell_index() for cell in layout.each_cell() if kit_cell.match(cell.name)])
    return db.Region(shapes)


def compare_layer(key):
    regions = []
    for layout, top in ((old, old_top), (new, new_top)):
        index = layout.find_layer(key[0], key[1])
        regions.append(wiring(layout, top, index) if index is not None else db.Region())
    difference = regions[0] ^ regions[1]
    return key, regions[0].count(), regions[1].count(), difference.area() / 1e6, not difference.is_empty()


# Compare the layers in worker processes that share the two layouts
layers = sorted({(info.layer, info.datatype) for layout in (old, new) for info in layout.layer_infos()})
with multiprocessing.get_context("fork").Pool(int(os.environ.get("COMPARE_PROCESSES", "4"))) as pool:
    results = pool.map(compare_layer, layers, chunksize=1)
changed = []
print(f"{'layer':24} {'shapes before':>14} {'shapes after':>13} {'area changed um2':>17}")
for key, before, after, area, differs in results:
    name = names.get(key, f"{key[0]}/{key[1]}")
    if differs:
        changed.append(name)
    print(f"{name:24} {before:>14} {after:>13} {area:>17.3f}")

print(f"Layers with changed shapes: {' '.join(changed) if changed else 'none'}")
masks = sorted({name.split('.')[0] for name in changed if name.endswith(".drawing")})
print(f"Masks of a re-spin (drawing layers changed): {' '.join(masks) if masks else 'none'}")
for name in frozen:
    hit = [layer for layer in changed if layer.split('.')[0] == name]
    if hit:
        print(f"FAIL: frozen layer {name} changed ({' '.join(hit)})")
        faults += 1
if faults:
    sys.exit(1)
print(f"PASS: kit cells in place, frozen layers unchanged ({' '.join(frozen) if frozen else 'none given'})")
