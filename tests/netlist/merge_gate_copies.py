#!/usr/bin/env python3
"""Copy of a flat netlist with the layout's clock gate copies merged back.

The clock tree stage copies a clock gate once for each further tap group of
its registers (instance and gated net named after the original with the
group appended, such as ``..._lane0_east0``). The equivalence checker finds
no partner in the RTL for a copy. A copy is merged back into its original
only where both are the same cell and their GATE, SCE and CLK pins trace
back, through buffers and inverters, to the same net with the same number
of inversions; the copy's registers then take the original's gated net, and
the copy is removed.

  merge_gate_copies.py INPUT.v OUTPUT.v
"""
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
GROUP = re.compile(r"^(.*)_(lane\d_(?:west|east)\d)$")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: merge_gate_copies.py INPUT.v OUTPUT.v")
    text = open(sys.argv[1]).read()

    # Instances: cell, name, pins, and where each statement lies
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    instances = {}
    for match in pattern.finditer(text):
        cell, name, body = match.group(1), match.group(2), match.group(3)
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body))
        pins = {pin: net.strip() for pin, net in pins.items()}
        instances[name.lstrip("\\")] = (cell, pins, match.start(), match.end())
    if not instances:
        sys.exit(f"error: no instance read from {sys.argv[1]}")
    print(f"Read {len(instances)} instances")

    # The buffer or inverter driving each net, to trace pins back
    driver_input = {}
    for name, (cell, pins, _, _) in instances.items():
        if re.match(r"sg13g2_(buf|dlygate)", cell) and "X" in pins and "A" in pins:
            driver_input[pins["X"]] = (pins["A"], 0)
        elif re.match(r"sg13g2_inv_", cell) and "Y" in pins and "A" in pins:
            driver_input[pins["Y"]] = (pins["A"], 1)

    def root(net):
        seen = set()
        inversions = 0
        while net in driver_input and net not in seen:
            seen.add(net)
            net, inverted = driver_input[net]
            inversions += inverted
        return net, inversions % 2

    # Pair each copy with its original and check that they are alike
    renames = {}
    removed = []
    refused = 0
    for name, (cell, pins, start, end) in instances.items():
        if cell != GATE_CELL:
            continue
        match = GROUP.match(name)
        if not match or match.group(1) not in instances:
            continue
        original = instances[match.group(1)]
        if original[0] != cell:
            print(f"REFUSED {name}: its original is a {original[0]}")
            refused += 1
            continue
        differ = [pin for pin in ("GATE", "SCE", "CLK") if root(pins[pin]) != root(original[1][pin])]
        if differ:
            print(f"REFUSED {name}: {', '.join(differ)} trace to other nets than its original's")
            refused += 1
            continue
        renames[pins["GCLK"]] = original[1]["GCLK"]
        removed.append((start, end))
    if refused:
        print(f"FAIL: {refused} copies differ from their originals")
        sys.exit(1)

    # Cut the copies out and move their registers to the original nets
    pieces = []
    last = 0
    for start, end in sorted(removed):
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)
    net_pattern = re.compile(r"\(\s*(" + "|".join(re.escape(net) for net in renames) + r")\s*\)") if renames else None
    if net_pattern:
        text, count = net_pattern.subn(lambda m: "(" + renames[m.group(1)] + ")", text)
    else:
        count = 0
    with open(sys.argv[2], "w") as stream:
        stream.write(text)
    print(f"Merged {len(removed)} clock gate copies, {count} pins moved to their originals' gated nets")
    print(f"Wrote {sys.argv[2]}")


if __name__ == "__main__":
    main()
