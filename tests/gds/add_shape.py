"""Copy of a GDS with one box added to the top cell on a given layer."""

import sys

import klayout.db as db

source, target, layer, datatype = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
box = top.bbox()
top.shapes(layout.layer(layer, datatype)).insert(db.Box(box.left + 10000, box.bottom + 10000, box.left + 12000, box.bottom + 12000))
layout.write(target)
print(f"Wrote {target} with a box on {layer}/{datatype}")
