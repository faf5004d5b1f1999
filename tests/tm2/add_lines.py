"""Copy of a GDS with TopMetal2 lines added"""

import sys

import klayout.db as db


def main(source, top_name, lines_path, target):
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"{source}: no cell {top_name}")
    layer = layout.layer(134, 0)
    count = 0
    with open(lines_path) as stream:
        for line in stream:
            if line.strip() and not line.startswith("#"):
                x0, y0, x1, y1 = (float(value) for value in line.split())
                top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))
                count += 1
    layout.write(target)
    print(f"Added {count} TopMetal2 lines from {lines_path} to {target}")


if __name__ == "__main__":
    main(*sys.argv[1:])
