#!/usr/bin/env python3

import argparse
import collections
import json
import re
import sys

FREE_SHARE = 0.95  # a flop clocked in more cycles counts as free-running
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
GROUPS = ["clock", "sequential", "combinational", "macro"]
PARTS = ["internal", "switching", "leakage"]


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = float(match.group(2))
            elif line.startswith("set "):
                fail(f"unparsed activity line: {line[:80]}")
    if "clk" not in activity:
        fail(f"{path} has no activity for clk")
    return activity


def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            fail(f"{path}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}: unparsed line {line[:80]}")
            rows.append((fields[0], fields[1], [float(x) for x in fields[2:6]]))
    return rows


def read_netlist(path):
    text = open(path).read()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?=,\s*\.|$)", re.S)
    cells = {}
    for match in instance.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, expr in connection.findall(body.strip()):
            expr = expr.strip().strip("{}")
            nets = [n.strip() for n in expr.split(",") if n.strip()]
            pins[pin] = [n.replace("\\", "").split()[0] for n in nets]
        cells[name.lstrip("\\")] = (cell, pins)
    if not cells:
        fail(f"{path}: no instances read")
    return cells


def cell_class(name, cell, clock_cells):
    if cell.startswith("fakeram") or cell.startswith("rsv_"):
        return "macro"
    if cell.startswith("ICG"):
        return "clock gate"
    if name in clock_cells:
        return "clock buffer"
    if cell.startswith(("DFF", "SDF")):
        return "flop"
    if cell.startswith(("TAP", "FILL", "DECAP")):
        return "fill"
    if name.startswith(("hold", "rebuffer", "split", "load_slew", "wire", "max_length")) \
            or name.endswith("_input_buffer"):
        return "repair buffer"
    return "logic"


# Buffers and inverters reached from a clock port through buffers, inverters and clock gates.
def clock_network(cells, loads, ports):
    found = set()
    nets = list(ports)
    while nets:
        for load in loads.get(nets.pop(), []):
            cell, pins = cells[load]
            if load in found or not cell.startswith(("BUF", "INV", "ICG")):
                continue
            found.add(load)
            nets += pins.get("Y", []) + pins.get("GCLK", [])
    return found


def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "(level's own registers)"
    return re.sub(r"\[\d+\]", "[*]", parts[0])


# A cell of logic or repair belongs to the unit that most of its sinks belong to, found through logic.
def attribute(cells, classes, loads):
    units = {}
    for name, kind in classes.items():
        if kind in ("flop", "macro", "clock gate"):
            units[name] = unit_of(name)
    for start in cells:
        if start in units or classes.get(start) not in ("logic", "repair buffer"):
            continue
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if name in units:
                continue
            cell, pins = cells[name]
            sinks = [load for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets
                     for load in loads.get(net, [])]
            if not done:
                stack.append((name, True))
                for sink in sinks:
                    if sink not in units and classes.get(sink) in ("logic", "repair buffer"):
                        stack.append((sink, False))
                continue
            votes = collections.Counter(units.get(sink, "(ports)") for sink in sinks)
            units[name] = votes.most_common(1)[0][0] if votes else "(ports)"
    return units


def table(headers, rows):
    widths = [max(len(str(x)) for x in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(headers, widths)), rule]
    lines += ["  ".join(str(x).ljust(w) for x, w in zip(row, widths)) for row in rows]
    return "\n".join(lines + [rule, ""])


def mw(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--result", required=True, help="sign-off result folder of the level")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--registers", type=int, default=25, help="free-running registers to list")
    parser.add_argument("--clocks", default="clk,clk_reg", help="clock ports, by comma")
    args = parser.parse_args()

    report = json.load(open(f"{args.result}/report.json"))
    figures = report.get("figures", {})
    for key in ["power_mw", "macro_power_mw"] + [f"{g}_power_mw" for g in GROUPS + PARTS]:
        if key not in figures:
            fail(f"report.json has no {key}")
    activity = read_activity(f"{args.result}/activity/activity.tcl")
    clock_rate = activity["clk"]
    rows = read_instances(f"{args.result}/power/instances.tsv")
    cells = read_netlist(args.netlist)
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                for net in nets:
                    loads[net].append(name)
    clock_cells = clock_network(cells, loads, args.clocks.split(","))
    if not clock_cells:
        fail(f"no clock buffer or gate found behind {args.clocks}")
    classes = {name: cell_class(name, cell, clock_cells) for name, cell in ((r[0], r[1]) for r in rows)}
    missing = [name for name, kind in classes.items() if kind != "fill" and name not in cells]
    if missing:
        fail(f"{len(missing)} powered instances are not in the netlist, first {missing[0]}")
    units = attribute(cells, classes, loads)
    drivers = {}
    for name, (cell, pins) in cells.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[net] = name
    trees = {}
    for name, kind in classes.items():
        if kind == "clock buffer":
            source = name
            while classes.get(source) == "clock buffer":
                source = drivers.get(cells[source][1].get("A", [""])[0], "")
            trees[name] = "clock buffer, behind a gate" if classes.get(source) == "clock gate" \
                else "clock buffer, root tree"
    classes.update(trees)

    print(table(["figure", "mW"], [[k, f"{figures[k]:.3f}"] for k in
                ["power_mw"] + [f"{g}_power_mw" for g in GROUPS + PARTS]]))
    print(f"Standard cells: {figures['power_mw'] - figures['macro_power_mw']:.3f} mW\n")

    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0])
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, cell, (internal, switching, leakage, total) in rows:
        kind = classes[name]
        if kind in ("fill", "macro"):
            continue
        if kind == "flop":
            share = activity.get(f"{name}.CLK", 0.0) / clock_rate
            kind = "flop, free-running" if share > FREE_SHARE else "flop, gated"
            if share > FREE_SHARE:
                base = re.sub(r"\$.*", "", re.sub(r"\[\d+\]", "[]", name))
                entry = registers[base]
                entry[0] += 1
                entry[1] += total
                entry[2] += activity.get(f"{name}.QN", activity.get(f"{name}.Q", 0.0)) / clock_rate
        entry = by_class[kind]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total)):
            entry[index + 1] += value
        unit = "(clock tree)" if kind.startswith("clock") else units.get(name, "(ports)")
        by_unit[unit][0] += 1
        by_unit[unit][1] += total

    print(table(["cell class", "cells", "internal mW", "switching mW", "leakage mW", "total mW"],
                [[k, v[0], mw(v[1]), mw(v[2]), mw(v[3]), mw(v[4])]
                 for k, v in sorted(by_class.items(), key=lambda x: -x[1][4])]))
    print(table(["unit", "cells", "mW"],
                [[k, v[0], mw(v[1])] for k, v in sorted(by_unit.items(), key=lambda x: -x[1][1])]))

    gated = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for name, cell, values in rows:
        if classes[name] != "clock gate":
            continue
        sinks = []
        nets = list(cells[name][1].get("GCLK", []))
        while nets:
            for load in loads.get(nets.pop(), []):
                if classes.get(load, "").startswith("clock buffer"):
                    nets += cells[load][1].get("Y", [])
                else:
                    sinks.append(load)
        votes = collections.Counter(unit_of(sink) for sink in sinks)
        entry = gated[votes.most_common(1)[0][0] if votes else "(none)"]
        entry[0] += 1
        entry[1] += len(sinks)
        entry[2] += activity.get(f"{name}.GCLK", 0.0) / clock_rate
        entry[3] += sum(activity.get(f"{name}.GCLK", 0.0) / clock_rate for _ in sinks)
    print(table(["unit of the gated registers", "gates", "registers", "mean gate enable",
                 "enable weighted by registers"],
                [[k, v[0], v[1], f"{v[2] / v[0]:.3f}", f"{v[3] / max(v[1], 1):.3f}"]
                 for k, v in sorted(gated.items(), key=lambda x: -x[1][1])]))

    print(table(["free-running register", "bits", "mW", "output changes a cycle"],
                [[k, v[0], mw(v[1]), f"{v[2] / v[0]:.4f}"] for k, v in
                 sorted(registers.items(), key=lambda x: -x[1][1])[:args.registers]]))


if __name__ == "__main__":
    main()
