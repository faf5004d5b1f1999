"""TopMetal2 of the final layout"""

import sys

import klayout.db as db

SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0


def topmetal2_layers(layer_map):
    """Every layer and datatype that the kit's map gives TopMetal2."""
    layers = set()
    with open(layer_map) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) >= 4 and "TopMetal2" in (fields[0], fields[1].split("/")[0]):
                layers.add((int(fields[2]), int(fields[3])))
    if (134, 0) not in layers:
        sys.exit(f"{layer_map}: no TopMetal2 drawing layer 134/0")
    return sorted(layers)


def wide_space_pairs(metal, dbu):
    """Pairs of TopMetal2 edges closer than 5 um that run side by side for
    more than 50 um, one of them along a part wider than 5 um."""
    to_dbu = lambda um: int(round(um / dbu))
    half = to_dbu(WIDE_UM / 2)
    wide = metal.sized(-half).sized(half) & metal
    wide_edges = wide.edges()
    pairs = metal.space_check(to_dbu(SPACE_UM), False, db.Metrics.Projection, None,
                              to_dbu(RUN_UM) + 1, None)
    found = []
    for pair in pairs.each():
        along = max((db.Edges([edge]) & wide_edges).length() for edge in (pair.first, pair.second))
        if along > to_dbu(RUN_UM):
            found.append(pair)
    return found


def main(gds, top_name, layer_map, report_path):
    report = []

    def note(text):
        print(text)
        report.append(text)

    # Read the layout
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"{gds}: no cell {top_name}")
    dbu = layout.dbu
    note(f"Layout: {gds}, cell {top.name}")

    # Count shapes and labels on every TopMetal2 layer of the map
    shapes = 0
    metal = db.Region()
    for layer, datatype in topmetal2_layers(layer_map):
        index = layout.find_layer(layer, datatype)
        count = 0
        if index is not None:
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                count += 1
                iterator.next()
            if datatype == 0:
                metal = db.Region(top.begin_shapes_rec(index))
        note(f"TopMetal2 {layer}/{datatype}: {count} shapes")
        shapes += count

    # Measure TM2.bR on the drawn layer
    metal.merge()
    pairs = wide_space_pairs(metal, dbu)
    for pair in pairs:
        box = pair.bbox()
        note(f"TM2.bR: {pair.distance() * dbu:.3f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f})"
             f" to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    note(f"TM2.bR violations: {len(pairs)} (space under {SPACE_UM} um beside a line wider than {WIDE_UM} um,"
         f" side by side over more than {RUN_UM} um)")

    # Write the report
    passed = shapes == 0 and not pairs
    note("TM2 PASS" if passed else f"TM2 FAIL: {shapes} TopMetal2 shapes, {len(pairs)} TM2.bR violations")
    with open(report_path, "w") as stream:
        stream.write("\n".join(report) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
