#!/usr/bin/env python3
"""Break down the sign-off workload power of a layout.

Reads the sign-off power folder's instances.tsv (power of every instance on
the workload), the activity that the power was computed with, and the final
DEF of the same layout, and writes tables (reStructuredText) of the power by
unit, by clock domain, by kind of cell, of the clock network by part, and of
the register banks whose clock runs while their data stay still.

Usage:
  power_breakdown.py --tsv POWER/instances.tsv --activity ACTIVITY/activity.tcl
                     --def FINAL.def [--label NAME] [--banks N] [--json OUT]

Each table adds up to the sign-off total; a line that can't be read stops
the script with an error.
"""
import argparse
import collections
import json
import re
import sys

CLOCK_ROOTS = ("core_clk", "fs_clk")
FLOP = re.compile(r"^sg13g2_s?dfr")
GATE = re.compile(r"^sg13g2_s?lgcp")
MACRO = re.compile(r"^RM_IHPSG13")
CLOCK_THROUGH = {  # clock cells: input pin -> output pin
    "buf": ("A", "X"), "inv": ("A", "Y"), "dlygate": ("A", "X"),
    "slgcp": ("CLK", "GCLK"), "lgcp": ("CLK", "GCLK"),
}
SEQ_OUT = ("Q", "Q_N", "A_DOUT", "GCLK")


def unescape(name):
    return name.replace("\\", "")


def kind_of(cell):
    m = re.match(r"sg13g2_([a-z]+?)(\d*)_\d+$", cell)
    if not m:
        return None
    base = m.group(1) + m.group(2)
    for key in CLOCK_THROUGH:
        if base.startswith(key) and (key != "inv" or base == "inv"):
            return key
    return None


def read_def(path):
    cells, nets = {}, {}
    section = None
    current = None
    with open(path) as f:
        for line in f:
            s = line.strip()
            if s.startswith("COMPONENTS "):
                section = "comp"
                continue
            if s.startswith("NETS "):
                section = "nets"
                continue
            if s.startswith("END COMPONENTS") or s.startswith("END NETS"):
                section = None
                continue
            if section == "comp" and s.startswith("- "):
                parts = s.split()
                cells[unescape(parts[1])] = parts[2]
            elif section == "nets":
                if s.startswith("- "):
                    parts = s.split()
                    current = unescape(parts[1])
                    nets[current] = []
                    rest = s[len(parts[0]) + len(parts[1]) + 2:]
                else:
                    rest = s
                if current is not None and not s.startswith(("+", "NEW")):
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest):
                        nets[current].append((unescape(inst), pin))
                if s.endswith(";"):
                    current = None
    if not cells or not nets:
        sys.exit(f"error: no COMPONENTS or NETS read from {path}")
    return cells, nets


def read_activity(path):
    act = {}
    pat = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as f:
        for line in f:
            if line.startswith("foreach {objects setter}"):
                break  # the loop that applies the table
            m = pat.match(line.strip())
            if not m:
                sys.exit(f"error: unread activity line: {line.strip()[:120]}")
            act[m.group(1).replace("\\", "")] = float(m.group(2))
    return act


def read_power(path):
    power = {}
    with open(path) as f:
        head = f.readline().rstrip("\n").split("\t")
        if head[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"error: unexpected header in {path}: {head}")
        for line in f:
            p = line.rstrip("\n").split("\t")
            if len(p) != 6:
                sys.exit(f"error: unread power line: {line[:120]}")
            power[p[0]] = (p[1], *map(float, p[2:]))
    return power


def unit_of(inst):
    parts = inst.split(".")
    named = [p for p in parts if p.startswith(("u_", "g_"))]
    if not named:
        return None
    # lanes: g_lane1.u_lane1.u_comb... -> lane1.u_comb ; top units: u_regs
    if named[0].startswith("g_lane") and len(named) > 2:
        return f"{named[1]}.{named[2]}"
    if named[0].startswith("u_lane") and len(named) > 1:
        return f"{named[0]}.{named[1]}"
    return named[0]


def bank_of(inst):
    name = re.sub(r"\$_.*$", "", inst)
    name = re.sub(r"\[\d+\]", "[*]", name)
    return name


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--tsv", required=True)
    ap.add_argument("--activity", required=True)
    ap.add_argument("--def", dest="deffile", required=True)
    ap.add_argument("--label", default="")
    ap.add_argument("--banks", type=int, default=25)
    ap.add_argument("--json")
    args = ap.parse_args()

    power = read_power(args.tsv)
    act = read_activity(args.activity)
    cells, nets = read_def(args.deffile)

    missing = [i for i in power if i not in cells]
    if missing:
        sys.exit(f"error: {len(missing)} instances of the power table are not in the DEF, e.g. {missing[:3]}")
    total = sum(v[4] for v in power.values())

    # Pin -> net, and the driver of each net
    pin_net, driver = {}, {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            cell = cells.get(inst)
            if cell is None:
                continue
            k = kind_of(cell)
            out = CLOCK_THROUGH[k][1] if k else None
            if pin in SEQ_OUT or pin == out or (k is None and pin in ("X", "Y", "Q", "LO", "HI")):
                driver[net] = inst

    # The clock network: walk from each root port through clock cells
    domain_of, clock_cells, leaf_cells = {}, {}, set()
    sink_flops, sink_macros = {}, {}
    for root in CLOCK_ROOTS:
        if root not in nets:
            sys.exit(f"error: clock net {root} not in the DEF")
        todo = [root]
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in nets[net]:
                cell = cells.get(inst)
                if cell is None:
                    continue
                if FLOP.match(cell) and pin == "CLK":
                    sink_flops[inst] = root
                    if inst in clock_cells:
                        pass
                    drv = driver.get(net)
                    if drv:
                        leaf_cells.add(drv)
                elif MACRO.match(cell) and pin.endswith("CLK"):
                    sink_macros[inst] = root
                    drv = driver.get(net)
                    if drv:
                        leaf_cells.add(drv)
                else:
                    k = kind_of(cell)
                    if k and pin == CLOCK_THROUGH[k][0]:
                        clock_cells[inst] = root
                        out = pin_net.get((inst, CLOCK_THROUGH[k][1]))
                        if out:
                            todo.append(out)
    for inst, root in list(clock_cells.items()):
        domain_of[inst] = root
    domain_of.update(sink_flops)
    domain_of.update(sink_macros)

    # Register clock pins: energy a clock toggle from flops whose data stay still
    per_cell = collections.defaultdict(list)
    for inst, root in sink_flops.items():
        clk = act.get(f"{inst}.CLK")
        q = act.get(f"{inst}.Q")
        if clk is None or q is None:
            sys.exit(f"error: no activity on {inst}.CLK or .Q")
        root_rate = act.get(root, 0.0)
        if root_rate <= 0:
            sys.exit(f"error: no activity on the clock port {root}")
        # Flops clocked at the full rate whose output stays still: their
        # power is that of the clock toggles alone
        if clk >= 0.9 * root_rate and q == 0:
            per_cell[power[inst][0]].append(power[inst][4] / clk)
    e_clk = {c: sorted(v)[len(v) // 2] for c, v in per_cell.items() if v}

    def part_of(inst, cell):
        if inst.startswith("clock_trunk"):
            return "trunk buffers"
        if inst.startswith("clock_delay"):
            return "tap delay buffers"
        if GATE.match(cell) and inst in clock_cells:
            return "clock gates"
        if inst in clock_cells:
            return "leaf buffers" if inst in leaf_cells else "tree buffers"
        return None

    # Units of unnamed cells: forward through their loads to a named instance
    load_of = collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            load_of[net].append(inst)
    out_net = {}
    for net, drv in driver.items():
        out_net.setdefault(drv, net)
    unit_cache = {}

    def unit_for(inst, depth=0):
        if inst in unit_cache:
            return unit_cache[inst]
        u = unit_of(inst)
        if u is None and depth < 40:
            net = out_net.get(inst)
            votes = collections.Counter()
            for load in load_of.get(net, []):
                if load == inst or load not in cells:
                    continue
                lu = unit_for(load, depth + 1)
                if lu:
                    votes[lu] += 1
            u = votes.most_common(1)[0][0] if votes else None
        unit_cache[inst] = u
        return u

    sys.setrecursionlimit(10000)
    rows = collections.defaultdict(lambda: collections.Counter())
    by_unit = collections.defaultdict(collections.Counter)
    by_domain = collections.defaultdict(collections.Counter)
    clock_parts = collections.Counter()
    clock_count = collections.Counter()
    kinds = collections.Counter()
    kind_count = collections.Counter()
    banks = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])  # flops, clock-pin W, total W, q rate
    for inst, (cell, internal, switching, leakage, tot) in power.items():
        if tot == 0.0 and cell.startswith("sg13g2_fill"):
            continue
        part = part_of(inst, cell)
        if part:
            dom = clock_cells[inst]
            clock_parts[(dom, part)] += tot
            clock_count[(dom, part)] += 1
            kind = "clock network"
            unit = "clock network"
        elif FLOP.match(cell):
            kind = "registers"
            unit = unit_for(inst) or "top"
            dom = sink_flops.get(inst, "none")
            clk = act.get(f"{inst}.CLK", 0.0)
            pin_w = min(tot, e_clk.get(cell, 0.0) * clk)
            clock_parts[(dom, "register clock pins")] += pin_w
            clock_count[(dom, "register clock pins")] += 1
            b = banks[bank_of(inst)]
            b[0] += 1
            b[1] += pin_w
            b[2] += tot
            b[3] += act.get(f"{inst}.Q", 0.0) / max(clk, 1.0)
            b.append(clk / act.get(dom, 1.0)) if len(b) == 4 else None
        elif MACRO.match(cell):
            kind = "SRAMs"
            unit = unit_for(inst) or "top"
            dom = sink_macros.get(inst, "none")
        elif inst.startswith("hold") or "dlygate" in cell:
            kind = "hold buffers"
            unit = unit_for(inst) or "top"
            dom = None
        elif inst.startswith("spare"):
            kind = "spare cells"
            unit = "spares"
            dom = None
        elif inst.startswith(("port_diode", "FILLER")) or "tie" in cell or "antenna" in cell:
            kind = "other"
            unit = "top"
            dom = None
        else:
            kind = "logic and repair buffers"
            unit = unit_for(inst) or "top"
            dom = None
        if dom is None:
            dom = "fs_clk" if unit.startswith("u_fsb") else "core_clk"
        kinds[kind] += tot
        kind_count[kind] += 1
        by_unit[unit][kind] += tot
        by_domain[dom][kind] += tot

    mw = lambda w: f"{w * 1000:.3f}"
    out = []
    label = f" ({args.label})" if args.label else ""
    out.append(f"Power breakdown{label}: total {mw(total)} mW on the workload\n")

    def table(title, header, lines):
        widths = [max(len(h), *(len(str(l[i])) for l in lines)) for i, h in enumerate(header)]
        sep = "  ".join("=" * w for w in widths)
        out.append(title)
        out.append("")
        out.append(sep)
        out.append("  ".join(h.ljust(w) for h, w in zip(header, widths)))
        out.append(sep)
        for l in lines:
            out.append("  ".join(str(c).ljust(w) for c, w in zip(l, widths)))
        out.append(sep)
        out.append("")

    kind_order = ["registers", "clock network", "logic and repair buffers", "SRAMs", "hold buffers", "spare cells", "other"]
    table("By kind of cell", ["kind", "cells", "mW", "%"],
          [[k, kind_count[k], mw(kinds[k]), f"{100 * kinds[k] / total:.1f}"] for k in kind_order])
    units = sorted(by_unit, key=lambda u: -sum(by_unit[u].values()))
    table("By unit (clock network apart)", ["unit", "registers", "logic", "SRAMs", "hold", "total mW"],
          [[u, mw(by_unit[u]["registers"]), mw(by_unit[u]["logic and repair buffers"]), mw(by_unit[u]["SRAMs"]),
            mw(by_unit[u]["hold buffers"]), mw(sum(by_unit[u].values()))] for u in units])
    table("By clock domain", ["domain", "registers", "clock network", "logic", "SRAMs", "other", "total mW"],
          [[d, mw(by_domain[d]["registers"]), mw(by_domain[d]["clock network"]),
            mw(by_domain[d]["logic and repair buffers"]), mw(by_domain[d]["SRAMs"]),
            mw(sum(by_domain[d].values()) - sum(by_domain[d][k] for k in ("registers", "clock network", "logic and repair buffers", "SRAMs"))),
            mw(sum(by_domain[d].values()))] for d in sorted(by_domain)])
    parts = ["trunk buffers", "tap delay buffers", "tree buffers", "leaf buffers", "clock gates", "register clock pins"]
    table("Clock network by part (register clock pins: the registers' internal power of their clock toggles, "
          "part of 'registers' above)", ["domain", "part", "cells", "mW"],
          [[d, p, clock_count[(d, p)], mw(clock_parts[(d, p)])] for d in CLOCK_ROOTS for p in parts])
    ranked = sorted(banks.items(), key=lambda kv: -kv[1][1])
    still = [(n, b) for n, b in ranked if b[3] / b[0] < 0.02 and b[4] >= 0.9]
    table(f"Register banks clocked on every edge while still (Q toggles under 2% of their clock edges), first {args.banks} by clock-pin power",
          ["bank", "flops", "clock rate", "clock-pin mW", "total mW", "Q/clock"],
          [[n, b[0], f"{b[4]:.2f}", mw(b[1]), mw(b[2]), f"{b[3] / b[0]:.4f}"] for n, b in still[: args.banks]])
    out.append(f"Banks clocked on every edge while still: {len(still)}, {sum(b[0] for _, b in still)} flops, "
               f"{mw(sum(b[1] for _, b in still))} mW of clock-pin power, {mw(sum(b[2] for _, b in still))} mW in all.")
    rates = collections.Counter()
    for inst, root in sink_flops.items():
        r = act.get(f"{inst}.CLK", 0.0) / act[root]
        rates[(root, "full" if r >= 0.9 else "gated, running" if r > 0 else "gated, stopped")] += 1
    out.append("Registers by clock rate on the workload: " + ", ".join(f"{d} {k} {n}" for (d, k), n in sorted(rates.items())))
    out.append(f"Clock-pin energy a toggle (median over flops clocked at the full rate with a still output): "
               + ", ".join(f"{c} {e * 1e15:.1f} fJ" for c, e in sorted(e_clk.items())))
    print("\n".join(out))
    if args.json:
        with open(args.json, "w") as f:
            json.dump({"total_mw": total * 1000,
                       "kinds_mw": {k: v * 1000 for k, v in kinds.items()},
                       "units_mw": {u: {k: v * 1000 for k, v in c.items()} for u, c in by_unit.items()},
                       "clock_mw": {f"{d}/{p}": v * 1000 for (d, p), v in clock_parts.items()},
                       "banks": {n: b for n, b in ranked}}, f, indent=1)


if __name__ == "__main__":
    main()
