"""Compare a metal-only change's DEF with its start, net by net."""

import re
import sys


def read_def(path):
    sections = {}
    current = None
    name = None
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            start = re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s", text)
            if current is None and text.startswith("DIEAREA"):
                sections.setdefault("DIEAREA", {})["die"] = [text]
                continue
            if current is None and start:
                current = start.group(1)
                sections[current] = {}
                name = None
                continue
            if current and text.startswith("END " + current):
                current = None
                continue
            if current:
                if text.startswith("- "):
                    name = text.split()[1]
                    sections[current][name] = [text]
                elif name is not None:
                    sections[current][name].append(text)
    return sections


def wire_length(lines):
    """Manhattan length in DEF units of the wire segments of a net."""
    total = 0
    for text in lines:
        route = re.search(r"(?:ROUTED|FIXED|COVER|^NEW)\s+(.*)$", text)
        if not route:
            continue
        text = route.group(1).split("RECT")[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", text)
        previous = None
        for x, y in points:
            if previous is not None:
                px, py = previous
                x_value = px if x == "*" else int(x)
                y_value = py if y == "*" else int(y)
                total += abs(x_value - px) + abs(y_value - py)
                previous = (x_value, y_value)
            elif x != "*" and y != "*":
                previous = (int(x), int(y))
    return total


def main():
    start_path, new_path, touched_path = sys.argv[1:4]
    print(f"Comparing {new_path} with {start_path}")
    start = read_def(start_path)
    new = read_def(new_path)
    touched = set(open(touched_path).read().split())
    faults = 0
    for section in ("DIEAREA", "COMPONENTS", "PINS", "SPECIALNETS"):
        before = start.get(section, {})
        after = new.get(section, {})
        changed = sorted(n for n in set(before) | set(after) if before.get(n) != after.get(n))
        print(f"{section}: {len(before)} in the start, {len(after)} now, {len(changed)} differ")
        for name in changed[:10]:
            print(f"  differs: {name}")
        faults += len(changed)
    before = start["NETS"]
    after = new["NETS"]
    removed = sorted(set(before) - set(after))
    added = sorted(set(after) - set(before))
    changed = sorted(n for n in set(before) & set(after) if before[n] != after[n])
    untouched = [n for n in removed + changed if n not in touched] + [n for n in added if n not in touched]
    print(f"NETS: {len(before)} in the start, {len(after)} now, {len(added)} added, {len(removed)} removed, {len(changed)} changed")
    for name in untouched[:20]:
        print(f"  not a touched net, but differs: {name}")
    faults += len(untouched)
    rerouted = sorted(set(changed) | set(added))
    scale = 1000.0
    length_before = sum(wire_length(before[n]) for n in rerouted if n in before) / scale
    length_after = sum(wire_length(after[n]) for n in rerouted) / scale
    print(f"Nets routed again: {len(rerouted)} (touched {len(touched)})")
    print(f"Wire of those nets: {length_before:.1f} um before, {length_after:.1f} um after, {length_after - length_before:+.1f} um")
    if faults:
        print(f"FAIL: {faults} differences outside the touched nets")
        sys.exit(1)
    print("PASS: cells, pins, supplies and every untouched net as in the start")


if __name__ == "__main__":
    main()
