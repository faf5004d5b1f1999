#!/usr/bin/env python3
"""Before-and-after table of two releases of one revision

Each release is given as LABEL=FOLDER, where FOLDER holds the files of its
layout and runs under these names:

    report.json       sign-off's report of the whole run
    scr_top.def       the final layout
    clock_report.txt  the project's clock report on that run's parasitics
    paths_slow.summary.tsv, paths_slow.sram.tsv
                      make timing-paths at the slow corner (at 6.666 ns)

    release_table.py "2.0 (A27)=DIR" "3.0 (A34)=DIR"
"""

import csv
import json
import re
import sys
from pathlib import Path


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def layout_counts(path):
    counts = {"flip-flops": 0, "clock buffers": 0, "of which tree pads": 0, "hold buffers": 0, "clock gates": 0}
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if not match:
                continue
            name, master = match.groups()
            if name.startswith("spare_"):
                continue
            if master.startswith(("sg13g2_sdf", "sg13g2_dfr", "sg13g2_dll")):
                counts["flip-flops"] += 1
            elif "lgcp" in master:
                counts["clock gates"] += 1
            elif name.startswith(("clkbuf", "clock_")):
                counts["clock buffers"] += 1
                if name.startswith("clock_pad_"):
                    counts["of which tree pads"] += 1
            elif name.startswith("hold"):
                counts["hold buffers"] += 1
    return counts


def clock_figures(path):
    text = Path(path).read_text()
    figures = {}
    match = re.search(r"^slow core_clk registers: \d+ pins, insertion delay min ([\d.]+) mean ([\d.]+) max ([\d.]+) ns, skew ([\d.]+)", text, re.M)
    if not match:
        sys.exit(f"{path}: no slow core_clk register line")
    figures["core_clk skew (ns)"] = match.group(4)
    figures["core_clk insertion, min (ns)"] = match.group(1)
    figures["core_clk insertion, mean (ns)"] = match.group(2)
    figures["core_clk insertion, max (ns)"] = match.group(3)
    match = re.search(r"^slow fs_clk registers: .* skew ([\d.]+)", text, re.M)
    figures["fs_clk skew (ns)"] = match.group(1) if match else "-"
    leads = [float(value) for value in re.findall(r"^slow SRAM \S+: clock [\d.]+ ns, \d+ read-data registers at [\d.]+ ns mean, lead ([-\d.]+) ns", text, re.M)]
    arrivals = [float(value) for value in re.findall(r"^slow SRAM \S+: clock ([\d.]+) ns", text, re.M)]
    macros = len(re.findall(r"^slow SRAM ", text, re.M))
    if not leads or len(leads) != macros or len(arrivals) != macros:
        sys.exit(f"{path}: {len(leads)} SRAM leads and {len(arrivals)} SRAM clocks of {macros} SRAM lines")
    figures["SRAM clock arrivals (ns)"] = f"{min(arrivals):.3f} to {max(arrivals):.3f}"
    figures["SRAM leads (ns)"] = f"{min(leads):.3f} to {max(leads):.3f} ({macros} SRAMs)"
    match = re.search(r"^Utilization: cells (\d+) um2, macros (\d+) um2, outline (\d+) um2: ([\d.]+) %", text, re.M)
    if not match:
        sys.exit(f"{path}: no utilization line")
    figures["Die area (mm2)"] = f"{int(match.group(3)) / 1e6:.3f}"
    figures["Macro area (mm2)"] = f"{int(match.group(2)) / 1e6:.3f}"
    figures["Utilization, cells and macros"] = f"{match.group(4)}%"
    return figures


def class_slacks(folder):
    slacks = {}
    with open(Path(folder) / "paths_slow.summary.tsv", newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            slacks[row["class"]] = (row["worst_ns"], row["failing"])
    return slacks


def hold_slacks(report):
    slacks = {}
    for item in report["checks"].get("slack", {}).get("items", []):
        check, mode, corner = item["name"].split("/")
        if ("hold" in check or check == "removal") and corner.startswith("fast"):
            match = re.match(r"([-\d.]+) ns", item["text"])
            if not match:
                sys.exit(f"unreadable slack item {item['name']}: {item['text']}")
            slacks[f"Hold, {check.replace('_', ' ')}, {mode} mode, fast (ns)"] = f"{float(match.group(1)):+.3f}"
    return slacks


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    releases = [argument.split("=", 1) for argument in sys.argv[1:]]
    columns = []
    for label, folder in releases:
        folder = Path(folder)
        report = json.loads((folder / "report.json").read_text())
        figures = report["figures"]
        column = {
            "Cells (placed)": f"{figures['placed_cells']:,}",
            "Cell area (um2)": f"{figures['cell_area_um2']:,.0f}",
            "Wire length (mm)": f"{figures['wire_length_um'] / 1000:,.0f}",
        }
        column.update({key.capitalize(): f"{value:,}" for key, value in layout_counts(folder / "scr_top.def").items()})
        column.update(clock_figures(folder / "clock_report.txt"))
        for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
            name = "Power, " + key.replace("_power_mw", "").replace("power_mw", "total") + " (mW)"
            column[name.replace("Power, total", "Power, total")] = f"{figures[key]:.2f}"
        for name, (worst, failing) in class_slacks(folder).items():
            column[f"Setup at 6.666 ns, {name} (ns)"] = f"{float(worst):+.3f} ({failing} failing)" if worst != "-" else "-"
        column.update(hold_slacks(report))
        columns.append(column)
    keys = list(dict.fromkeys(key for column in columns for key in column))
    rows = [[key] + [column.get(key, "-") for column in columns] for key in keys]
    print(f".. Generated by flow/scripts/release_table.py from the runs' reports: {releases[0][0]} against {releases[1][0]}")
    print()
    print(table(["Figure"] + [label for label, _ in releases], rows))


if __name__ == "__main__":
    main()
