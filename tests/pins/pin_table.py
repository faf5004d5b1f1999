#!/usr/bin/env python3
"""Signal pins of a DEF, one line each in the DEF's order.

Each line gives the pin's name, direction, layer, shape, place and
orientation in database units. Supply pins are left out, since they belong
to the power grid.

  pin_table.py LAYOUT.def > PINS.txt
"""
import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_table.py LAYOUT.def")
    entries = []
    in_pins = False
    entry = ""
    with open(sys.argv[1]) as stream:
        for line in stream:
            if line.startswith("PINS "):
                in_pins = True
                continue
            if not in_pins:
                continue
            if line.startswith("END PINS"):
                break
            entry += " " + line.strip()
            if not line.rstrip().endswith(";"):
                continue
            entries.append(entry.strip())
            entry = ""
    if not entries:
        sys.exit(f"error: no PINS section in {sys.argv[1]}")
    for text in entries:
        name = re.match(r"- (\S+) ", text)
        if name is None:
            sys.exit(f"error: unreadable pin: {text[:100]}")
        if re.search(r"\+ USE (POWER|GROUND)", text):
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", text)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if direction is None or len(shapes) != 1 or place is None:
            sys.exit(f"error: pin {name.group(1)} is not one placed shape: {text[:160]}")
        layer, x0, y0, x1, y1 = shapes[0]
        print(name.group(1), direction.group(1), layer, x0, y0, x1, y1, place.group(2), place.group(3), place.group(4))


if __name__ == "__main__":
    main()
