"""Copy of a GDS with one box added to the top cell on a given layer.

The box lies just outside the cell's bounding box, where no other shape can
cover it."""

import sys

import klayout.db as db

source, target, layer, datatype = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
top_name = sys.argv[5] if len(sys.argv) > 5 else "scr_top"
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
box = top.bbox()
top.shapes(layout.layer(layer, datatype)).insert(db.Box(box.left - 5000, box.bottom - 5000, box.left - 3000, box.bottom - 3000))
layout.write(target)
print(f"Wrote {target} with a box on {layer}/{datatype}")
