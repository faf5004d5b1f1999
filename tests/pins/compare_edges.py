#!/usr/bin/env python3
"""Signal pins of a layout against a pin table of release 1.1, by edge.

A revision on an outline of its own keeps every pin's name, direction,
layer, shape and orientation, its edge, and its order along that edge;
only the positions along the edges change. Exits 1 on a difference and 2
on an unreadable input.

  compare_edges.py RELEASE_1_1_PINS.txt WIDTH HEIGHT LAYOUT.def

WIDTH and HEIGHT give the release 1.1 outline in database units.
"""
import re
import subprocess
import sys


def die_area(path):
    with open(path) as stream:
        for line in stream:
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                return [int(value) for value in found.groups()]
    sys.exit(2)


def pins_of(lines):
    pins = []
    for line in lines:
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 10:
            print(f"unreadable pin line: {line.strip()}")
            sys.exit(2)
        pins.append(fields)
    return pins


def edge_of(x, y, box):
    x0, y0, x1, y1 = box
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= 1000 else "inside"


def by_edge(pins, box):
    edges = {}
    for pin in pins:
        x, y = int(pin[7]), int(pin[8])
        edge = edge_of(x, y, box)
        along = x if edge in ("north", "south") else y
        edges.setdefault(edge, []).append((along, pin[0]))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()}


def main():
    if len(sys.argv) != 5:
        print("usage: compare_edges.py RELEASE_1_1_PINS.txt WIDTH HEIGHT LAYOUT.def")
        sys.exit(2)
    reference_path, width, height, layout_path = sys.argv[1:]
    release_box = [0, 0, int(width), int(height)]
    with open(reference_path) as stream:
        reference = pins_of(stream.read().splitlines())
    table = subprocess.run([sys.executable, "tests/pins/pin_table.py", layout_path],
                           capture_output=True, text=True, check=False)
    if table.returncode:
        print(table.stderr.strip())
        sys.exit(2)
    layout = pins_of(table.stdout.splitlines())
    layout_box = die_area(layout_path)

    # Name, direction, layer, shape and orientation
    differences = 0
    theirs = {pin[0]: pin for pin in layout}
    for pin in reference:
        other = theirs.get(pin[0])
        if other is None:
            print(f"missing: {pin[0]}")
            differences += 1
        elif pin[1:7] + pin[9:] != other[1:7] + other[9:]:
            print(f"differs: {pin[0]}: {' '.join(pin[1:7] + pin[9:])} against {' '.join(other[1:7] + other[9:])}")
            differences += 1
    for name in sorted(set(theirs) - {pin[0] for pin in reference}):
        print(f"extra: {name}")
        differences += 1

    # Edge and order along it
    ours = by_edge(reference, release_box)
    new = by_edge(layout, layout_box)
    for edge in sorted(set(ours) | set(new)):
        if ours.get(edge, []) != new.get(edge, []):
            before, after = ours.get(edge, []), new.get(edge, [])
            place = next((index for index, (a, b) in enumerate(zip(before, after)) if a != b), min(len(before), len(after)))
            print(f"{edge} edge: {len(after)} pins against {len(before)}, first difference at place {place}: "
                  f"{after[place] if place < len(after) else '-'} where release 1.1 has {before[place] if place < len(before) else '-'}")
            differences += 1
    print(f"{len(reference)} signal pins against release 1.1: {differences} differences; "
          + ", ".join(f"{edge} {len(names)}" for edge, names in sorted(new.items())))
    sys.exit(1 if differences else 0)


if __name__ == "__main__":
    main()
