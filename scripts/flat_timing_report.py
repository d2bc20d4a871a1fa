#!/usr/bin/env python3
"""Tables and verdict of the engine's flat timing, from the record of each mode and corner."""

import argparse
import sys


class InputError(Exception):
    pass


# Record lines: key, then the number of fields after it (None: at least one).
FIELDS = {
    "session": 2, "input": 2, "engine_parasitics": 1, "timer_settings": 1, "libraries": 3, "slices": None,
    "unannotated": None, "exceptions": 4, "budget_reference": 1, "sram_derate": 2, "unit": 1, "slack": 4, "path": 5,
    "crossing": 5, "clock": 6, "port_registers": 6, "end": 0,
}


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}:{line_number}: '{text}' is no number")


def read_part(path):
    try:
        with open(path) as f:
            lines = f.read().splitlines()
    except OSError as error:
        raise InputError(f"can't read {path}: {error.strerror}")
    part = {"path": path, "inputs": {}, "slack": {}, "paths": [], "crossings": [], "clocks": [], "ports": [],
            "derates": [], "ended": False}
    for line_number, line in enumerate(lines, 1):
        fields = line.split("\t")
        key, values = fields[0], fields[1:]
        if key not in FIELDS:
            raise InputError(f"{path}:{line_number}: unparsed line: {line}")
        wanted = FIELDS[key]
        if (wanted is None and not values) or (wanted is not None and len(values) != wanted):
            raise InputError(f"{path}:{line_number}: {key} has {len(values)} fields: {line}")
        if part["ended"]:
            raise InputError(f"{path}:{line_number}: a line after the end")
        if key == "session":
            part["mode"], part["corner"] = values
        elif key == "input":
            part["inputs"][values[0]] = values[1]
        elif key == "engine_parasitics":
            if values[0] not in ("extracted", "estimated"):
                raise InputError(f"{path}:{line_number}: engine parasitics '{values[0]}'")
            part["engine_parasitics"] = values[0]
        elif key == "timer_settings":
            part["timer_settings"] = values[0]
        elif key == "libraries":
            part["libraries"] = values
        elif key == "slices":
            part["slices"] = (int(number(values[0], path, line_number)), values[1:])
        elif key == "unannotated":
            part["unannotated"] = (int(number(values[0], path, line_number)), values[1:])
        elif key == "exceptions":
            part["exceptions"] = dict(zip(values[0::2], (int(number(v, path, line_number)) for v in values[1::2])))
        elif key == "budget_reference":
            part["budget_reference"] = values[0]
        elif key == "sram_derate":
            part["derates"].append(values)
        elif key == "unit":
            part["unit"] = values[0] + "s"
        elif key == "slack":
            check, worst, total, failing = values
            if check not in ("setup", "hold"):
                raise InputError(f"{path}:{line_number}: slack of '{check}'")
            part["slack"][check] = (number(worst, path, line_number), number(total, path, line_number),
                                    int(number(failing, path, line_number)))
        elif key in ("path", "crossing"):
            check, slack, partitions, start, end = values
            part["paths" if key == "path" else "crossings"].append(
                (check, number(slack, path, line_number), partitions, start, end))
        elif key == "clock":
            clock, group, count, first, last, mean = values
            part["clocks"].append((clock, group, int(number(count, path, line_number)),
                                   number(first, path, line_number), number(last, path, line_number),
                                   number(mean, path, line_number)))
        elif key == "port_registers":
            clock, group, count, first, last, furthest = values
            count = int(number(count, path, line_number))
            part["ports"].append((clock, group, count) + (tuple(number(v, path, line_number) for v in (first, last, furthest))
                                                          if count else (None, None, None)))
        elif key == "end":
            part["ended"] = True
    if not part["ended"]:
        raise InputError(f"{path}: the record stops before its end")
    for key in ("mode", "engine_parasitics", "timer_settings", "slices", "unannotated", "exceptions", "budget_reference",
                "unit"):
        if key not in part:
            raise InputError(f"{path}: no {key} line")
    for check in ("setup", "hold"):
        if check not in part["slack"]:
            raise InputError(f"{path}: no {check} slack")
    if not part["clocks"]:
        raise InputError(f"{path}: no clock arrivals")
    return part


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def report(parts, slice_count, timer, source):
    out = []
    misses = []
    first = parts[0]
    unit = first["unit"]
    estimated = any(p["engine_parasitics"] == "estimated" for p in parts)
    out.append("Flat timing of rsv_engine with every rsv_slice copy timed through its routed netlist")
    out.append("")
    if estimated:
        out.append("ENGINE NETS ARE PLACEMENT ESTIMATES: no extracted SPEF of the engine was read, so the engine's")
        out.append("wires are priced from the placed layout, and every figure below is an estimate.")
        if source:
            out.append(f"Engine netlist and estimate written from {source}.")
    else:
        out.append("Engine nets: extracted SPEF. Slice nets: the slice's extracted SPEF, read once for each copy.")
    if timer:
        out.append(f"Timer: {timer}")
    out.append("")
    out.append("Inputs")
    for part in parts:
        out.append(f"  {part['mode']} {part['corner']}: " + ", ".join(f"{k} {v}" for k, v in part["inputs"].items()))
    out.append("")

    rows = []
    for part in parts:
        count, names = part["slices"]
        if count != slice_count:
            misses.append(f"{part['mode']} {part['corner']}: {count} copies of rsv_slice, not {slice_count}")
        missing, examples = part["unannotated"]
        if missing:
            misses.append(f"{part['mode']} {part['corner']}: {missing} loaded drivers without parasitics, "
                          f"such as {', '.join(examples[:3])}")
        setup, hold = part["slack"]["setup"], part["slack"]["hold"]
        rows.append((part["mode"], part["corner"], f"{setup[0]:.1f}", f"{setup[1]:.1f}", setup[2],
                     f"{hold[0]:.1f}", f"{hold[1]:.1f}", hold[2], count, missing))
        for check, figures in (("setup", setup), ("hold", hold)):
            if figures[0] < 0:
                misses.append(f"{part['mode']} {part['corner']} {check}: worst {figures[0]:.1f} {unit}, "
                              f"{figures[2]} failing endpoints")
    out.append(f"Slack ({unit})")
    out += table(("mode", "corner", "setup worst", "setup total", "failing", "hold worst", "hold total", "failing",
                  "slices", "unannotated"), rows)
    out.append("")

    for title, key in (("Worst paths", "paths"), ("Worst paths across a slice boundary", "crossings")):
        rows = [(p["mode"], p["corner"], check, f"{slack:.1f}", partitions, start, end)
                for p in parts for check, slack, partitions, start, end in p[key]]
        out.append(f"{title} ({unit}; partitions in the order the path visits them)")
        out += table(("mode", "corner", "check", "slack", "partitions", "start", "end"), rows) if rows else ["  none"]
        out.append("")

    rows = []
    for part in parts:
        engine = {c[0]: c for c in part["clocks"] if c[1] == "engine"}
        for clock, group, count, low, high, mean in part["clocks"]:
            offset = f"{mean - engine[clock][5]:+.1f}" if clock in engine and group != "engine" else ""
            rows.append((part["mode"], part["corner"], clock, group, count, f"{low:.1f}", f"{high:.1f}",
                         f"{high - low:.1f}", f"{mean:.1f}", offset))
    out.append(f"Clock arrival at the register clock pins ({unit}, midway between early and late; SRAMs left out)")
    out += table(("mode", "corner", "clock", "registers", "count", "earliest", "latest", "skew", "mean",
                  "mean - engine mean"), rows)
    out.append("")

    rows = []
    for part in parts:
        for clock, group, count, low, high, furthest in part["ports"]:
            rows.append((part["mode"], part["corner"], clock, group, count, "-" if low is None else f"{low:.1f}",
                         "-" if high is None else f"{high:.1f}", "-" if high is None else f"{high - low:.1f}",
                         "-" if furthest is None else f"{furthest:.1f}"))
    out.append(f"Registers on port paths ({unit}; furthest from the mean arrival at the engine's own registers, "
               f"from which the port budgets count)")
    out += table(("mode", "corner", "clock", "registers", "count", "earliest", "latest", "skew", "furthest from mean"),
                 rows)
    out.append("")

    notes = []
    for part in parts:
        derates = ", ".join(f"{side} {value}" for side, value in part["derates"])
        exceptions = ", ".join(f"{k} {v}" for k, v in part["exceptions"].items())
        notes.append(f"  {part['mode']} {part['corner']}: port budgets from the mean of the "
                     f"{part['budget_reference'].replace('_', ' ')}; SRAM cell derate {derates}; "
                     f"SDC matched {exceptions}; timer settings: {part['timer_settings']}")
    out.append("Constraints")
    out += notes
    out.append("")

    if misses:
        out.append("Misses")
        out += [f"  {miss}" for miss in misses]
        out.append("")
    verdict = "FAIL" if misses else "PASS"
    out.append(f"FLAT TIMING {verdict}" + (" (engine nets estimated)" if estimated else ""))
    return out, not misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", action="append", required=True, help="record of one mode and corner")
    parser.add_argument("--slices", type=int, default=6, help="copies of rsv_slice the engine holds")
    parser.add_argument("--timer", default="", help="the timer's name and version, for the report")
    parser.add_argument("--estimated-from", default="", help="the engine layout the estimate was made from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        parts = [read_part(path) for path in args.part]
        sessions = [(p["mode"], p["corner"]) for p in parts]
        if len(set(sessions)) != len(sessions):
            raise InputError(f"a mode and corner recorded twice: {sessions}")
        lines, passed = report(parts, args.slices, args.timer, args.estimated_from)
    except InputError as error:
        lines, passed = [f"FLAT TIMING ERROR: {error}"], None
    with open(args.out, "w") as f:
        f.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else (2 if passed is None else 1)


if __name__ == "__main__":
    sys.exit(main())
