#!/usr/bin/env python3

import argparse
import re
import sys

TOLERANCE_UM = 0.0005


class ViewError(Exception):
    pass


# LEF AND DEF

def def_pins(path):
    """Die box and {pin: (direction, use, [(layer, box)])} of a DEF, boxes in microns."""
    try:
        with open(path, encoding="utf-8", errors="replace") as f:
            text = f.read()
    except OSError as e:
        raise ViewError(f"{path}: {e}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        raise ViewError(f"{path}: no UNITS, DIEAREA or complete PINS section")
    scale = float(units.group(1))
    die_box = tuple(int(v) / scale for v in die.groups())
    pins = {}
    for entry in section.group(2).split(";"):
        words = entry.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise ViewError(f"{path}: cannot read pin entry {' '.join(words[:6])}")
        name = words[1]
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        pin = pins.setdefault(name, (direction, use, []))
        shapes = []
        i = 2
        while i < len(words):
            if words[i] == "LAYER":
                try:
                    x1, y1, x2, y2 = (int(words[i + k]) for k in (3, 4, 7, 8))
                except (ValueError, IndexError):
                    raise ViewError(f"{path}: pin {name}: cannot read its LAYER shape")
                shapes.append((words[i + 1], (x1, y1, x2, y2)))
                i += 10
            elif words[i] in ("PLACED", "FIXED", "COVER"):
                try:
                    x, y, orient = int(words[i + 2]), int(words[i + 3]), words[i + 5]
                except (ValueError, IndexError):
                    raise ViewError(f"{path}: pin {name}: cannot read its placement")
                for layer, box in shapes:
                    pin[2].append((layer, placed(box, x, y, orient, scale)))
                shapes = []
                i += 6
            else:
                i += 1
        if shapes:
            raise ViewError(f"{path}: pin {name} has shapes without a placement")
    if len(pins) != int(section.group(1)):
        raise ViewError(f"{path}: PINS {section.group(1)} announced, {len(pins)} read")
    return die_box, pins


def placed(box, x, y, orient, scale):
    transforms = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b), "W": lambda a, b: (-b, a),
                  "E": lambda a, b: (b, -a), "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
                  "FW": lambda a, b: (b, a), "FE": lambda a, b: (-b, -a)}
    if orient not in transforms:
        raise ViewError(f"unknown orientation {orient}")
    x1, y1 = transforms[orient](box[0], box[1])
    x2, y2 = transforms[orient](box[2], box[3])
    return (round((min(x1, x2) + x) / scale, 4), round((min(y1, y2) + y) / scale, 4),
            round((max(x1, x2) + x) / scale, 4), round((max(y1, y2) + y) / scale, 4))


def lef_macro(path, name):
    """Size, {pin: (direction, use, [(layer, box)])} and [(layer, box)] of obstructions of one MACRO."""
    try:
        with open(path, encoding="utf-8", errors="replace") as f:
            lines = [line.split("#", 1)[0].split() for line in f]
    except OSError as e:
        raise ViewError(f"{path}: {e}")
    size = None
    pins = {}
    obstructions = []
    inside = False
    pin = None
    in_obs = False
    layer = None
    found = False
    for words in lines:
        if not words:
            continue
        key = words[0]
        if key == "MACRO":
            inside = words[1] == name
            found = found or inside
            continue
        if not inside:
            continue
        if key == "END" and len(words) > 1 and words[1] == name:
            inside = False
        elif key == "SIZE":
            try:
                size = (float(words[1]), float(words[3]))
            except (ValueError, IndexError):
                raise ViewError(f"{path}: cannot read SIZE {' '.join(words)}")
        elif key == "PIN":
            pin = [words[1], "INPUT", "SIGNAL", []]
        elif pin and key == "DIRECTION":
            pin[1] = words[1]
        elif pin and key == "USE":
            pin[2] = words[1]
        elif key == "OBS":
            in_obs = True
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            numbers = [w for w in words[1:] if w != ";"]
            if numbers and numbers[0] == "MASK":
                numbers = numbers[2:]
            try:
                box = tuple(float(v) for v in numbers[:4])
            except ValueError:
                raise ViewError(f"{path}: cannot read RECT {' '.join(words)}")
            if len(box) != 4:
                raise ViewError(f"{path}: cannot read RECT {' '.join(words)}")
            box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
            if in_obs:
                obstructions.append((layer, box))
            elif pin:
                pin[3].append((layer, box))
        elif key in ("POLYGON", "PATH"):
            raise ViewError(f"{path}: {key} shapes are not read")
        elif key == "END" and pin and len(words) > 1 and words[1] == pin[0]:
            pins[pin[0]] = tuple(pin[1:])
            pin = None
        elif key == "END" and in_obs and len(words) == 1:
            in_obs = False
    if not found:
        raise ViewError(f"{path}: no MACRO {name}")
    if size is None:
        raise ViewError(f"{path}: MACRO {name} has no SIZE")
    return size, pins, obstructions


def inside(box, outer):
    return all(abs(a - b) <= TOLERANCE_UM or (a > b if i < 2 else a < b)
               for i, (a, b) in enumerate(zip(box, outer)))


def bands(die, width, pitch):
    found = []
    x = die[0]
    while x < die[2]:
        found.append((x, min(x + width, die[2])))
        x += pitch
    return found


def check_lef(args):
    die, def_side = def_pins(args.def_file)
    size, lef_side, obstructions = lef_macro(args.lef, args.top)
    problems = []
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(size[0] - width) > TOLERANCE_UM or abs(size[1] - height) > TOLERANCE_UM:
        problems.append(f"SIZE {size[0]:g} BY {size[1]:g}, the DEF's die is {width:g} by {height:g}")
    for name in sorted(set(def_side) - set(lef_side)):
        problems.append(f"pin {name} is in the DEF and not in the abstract")
    for name in sorted(set(lef_side) - set(def_side)):
        problems.append(f"pin {name} is in the abstract and not in the DEF")
    shapes = 0
    for name in sorted(set(def_side) & set(lef_side)):
        def_dir, def_use, def_shapes = def_side[name]
        lef_dir, lef_use, lef_shapes = lef_side[name]
        if (def_dir, def_use) != (lef_dir, lef_use):
            problems.append(f"pin {name}: {lef_dir} {lef_use} in the abstract, {def_dir} {def_use} in the DEF")
        # The abstract's origin is the die's lower left corner.
        moved = [(layer, (b[0] - die[0], b[1] - die[1], b[2] - die[0], b[3] - die[1])) for layer, b in def_shapes]
        for layer, box in moved:
            shapes += 1
            if not any(l == layer and inside(box, b) for l, b in lef_shapes):
                problems.append(f"pin {name}: DEF shape on {layer} at {box} has no match in the abstract")
        for layer, box in lef_shapes:
            if not any(l == layer and inside(box, b) for l, b in moved):
                problems.append(f"pin {name}: abstract shape on {layer} at {box} has no match in the DEF")
    if args.band_layer:
        free = bands((0.0, 0.0, width, height), args.band_width, args.band_pitch)
        for layer, box in obstructions + [(l, b) for p in lef_side.values() for l, b in p[2]]:
            if layer != args.band_layer:
                continue
            for low, high in free:
                if box[2] > low + TOLERANCE_UM and box[0] < high - TOLERANCE_UM:
                    problems.append(f"{layer} shape {box} reaches into the band from {low:g} to {high:g} um")
    report(f"abstract {args.lef} against {args.def_file}",
           [f"size {size[0]:g} by {size[1]:g} um, {len(lef_side)} pins, {shapes} pin shapes compared"]
           + ([f"{args.band_layer} kept out of {len(bands((0.0, 0.0, width, height), args.band_width, args.band_pitch))} "
               f"bands of {args.band_width:g} um at {args.band_pitch:g} um"] if args.band_layer else []),
           problems, args)


# TIMING REPORTS

NUMBERS = re.compile(r"^\s*((?:-?\d+\.\d+\s+)+)(?:[v^]\s+)?(\S.*?)\s*$")


def port_paths(path):
    """{(port, max|min, rise|fall): [path]} of a report with a 'PORT NAME DELAY TRANSITION' header before each
    report_checks."""
    try:
        with open(path, encoding="utf-8", errors="replace") as f:
            text = f.read()
    except OSError as e:
        raise ViewError(f"{path}: {e}")
    parts = re.split(r"^PORT (\S+) (max|min) (rise|fall)\s*$", text, flags=re.M)
    if len(parts) < 5:
        raise ViewError(f"{path}: no PORT section")
    paths = {}
    for k in range(1, len(parts), 4):
        port, delay, transition, body = parts[k:k + 4]
        where = f"{path}: {port} {delay} {transition}"
        found = [read_path("Startpoint:" + chunk, port, where) for chunk in body.split("Startpoint:")[1:]]
        if not found:
            raise ViewError(f"{where}: no path")
        paths[(port, delay, transition)] = found
    return paths


def read_path(body, port, where):
    start = re.search(r"^Startpoint: (\S+)\s+\(([^)]*)\)", body, re.M)
    end = re.search(r"^Endpoint: (\S+)\s+\(([^)]*)\)", body, re.M)
    if not (start and end):
        raise ViewError(f"{where}: no path (no Startpoint and Endpoint)")
    path = {"edges": [], "uncertainty": 0.0, "crpr": 0.0}
    if start.group(1) == port and "input port" in start.group(2):
        path["side"] = "input"
        path["clock"] = start.group(2).rsplit(" ", 1)[-1]
    elif end.group(1) == port and "output port" in end.group(2):
        path["side"] = "output"
        path["clock"] = end.group(2).rsplit(" ", 1)[-1]
    else:
        raise ViewError(f"{where}: the path neither starts nor ends at {port}")
    for line in body.splitlines():
        m = NUMBERS.match(line)
        if not m:
            continue
        numbers = [float(v) for v in m.group(1).split()]
        what = m.group(2)
        time = numbers[-1]
        step = numbers[-2] if len(numbers) > 1 else 0.0
        clock_edge = re.match(r"clock (\S+) \((rise|fall) edge\)", what)
        if clock_edge:
            path["edges"].append((clock_edge.group(1), time))
        elif what == f"{port} (in)":
            path["port_time"] = time
        elif what == "data arrival time" and "arrival" not in path:
            path["arrival"] = time
        elif what == "data required time" and "required" not in path:
            path["required"] = time
        elif what == "clock uncertainty" and "required" not in path:
            path["uncertainty"] = step
        elif what == "clock reconvergence pessimism" and "required" not in path:
            path["crpr"] = step
    needed = ["arrival", "required"] + (["port_time"] if path["side"] == "input" else [])
    missing = [k for k in needed if k not in path]
    if missing or len(path["edges"]) < 2:
        raise ViewError(f"{where}: the report has no {', '.join(missing) or 'launch and capture edge'}")
    return path


def port_value(paths, delay):
    """The figure that the timing view holds for a port, the worst over its paths: setup or hold at an input,
    clock to output at an output. The view carries neither the clock uncertainty nor the reconvergence
    credit, so both come off."""
    values = []
    for path in paths:
        if path["side"] == "output":
            values.append(("clock to output", path["arrival"] - path["edges"][0][1]))
            continue
        capture = path["required"] - path["uncertainty"] - path["crpr"] - path["edges"][1][1]
        data = path["arrival"] - path["port_time"]
        values.append(("setup", data - capture) if delay == "max" else ("hold", capture - data))
    kinds = {kind for kind, _ in values}
    if len(kinds) != 1:
        raise ViewError(f"paths of both an input and an output under one header: {sorted(kinds)}")
    numbers = [value for _, value in values]
    worst = min(numbers) if values[0][0] == "clock to output" and delay == "min" else max(numbers)
    return values[0][0], worst


def model_setup(args):
    paths = port_paths(args.flat)
    ports = {}
    periods = {}
    for (port, delay, _), found in sorted(paths.items()):
        path = found[0]
        ports[port] = path["clock"]
        (launch, launch_time), (capture, capture_time) = path["edges"][0], path["edges"][1]
        if delay == "max" and launch == capture == path["clock"]:
            periods[path["clock"]] = capture_time - launch_time
    unknown = sorted(set(ports.values()) - set(periods))
    if unknown:
        raise ViewError(f"{args.flat}: no period for clock(s) {' '.join(unknown)}")
    declarations = top_ports(args.netlist, args.top)
    names = [name for _, _, name in declarations]
    lines = [f"module {args.top}_model_top ({', '.join(names)});"]
    lines += [f"  {kind} {width + ' ' if width else ''}{name};" for kind, width, name in declarations]
    lines.append(f"  {args.top} u_model ({', '.join(f'.{n}({n})' for n in names)});")
    lines.append("endmodule")
    with open(args.wrapper, "w") as f:
        f.write("\n".join(lines) + "\n")
    with open(args.settings, "w") as f:
        f.write(f"set model_top {args.top}_model_top\n")
        f.write("set model_clocks {" + " ".join(f"{c} {p:g}" for c, p in sorted(periods.items())) + "}\n")
        f.write("set model_ports {" + " ".join(f"{{{p}}} {c}" for p, c in sorted(ports.items())) + "}\n")
    print(f"model setup: {len(names)} ports in the wrapper, {len(ports)} ports timed")


def top_ports(netlist, top):
    try:
        with open(netlist, encoding="utf-8", errors="replace") as f:
            text = f.read()
    except OSError as e:
        raise ViewError(f"{netlist}: {e}")
    m = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not m:
        raise ViewError(f"{netlist}: no module {top}")
    found = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([A-Za-z_][\w$]*)\s*;", m.group(1), re.M)
    if not found:
        raise ViewError(f"{netlist}: module {top} declares no port")
    return found


def check_liberty(args):
    flat = port_paths(args.flat)
    model = port_paths(args.model)
    problems = []
    rows = []
    for key in sorted(flat):
        port, delay, transition = key
        kind, flat_value = port_value(flat[key], delay)
        if key not in model:
            problems.append(f"{port} {delay} {transition}: no path in the view's report")
            continue
        model_kind, model_value = port_value(model[key], delay)
        if model_kind != kind:
            problems.append(f"{port} {delay} {transition}: {kind} in the flat report, {model_kind} in the view's")
            continue
        # Positive: the view reads worse than the flat timing (pessimistic), negative: better.
        margin = flat_value - model_value if (kind, delay) == ("clock to output", "min") else model_value - flat_value
        rows.append(f"{port:<18} {delay} {transition} {kind:<16} flat {flat_value:9.2f}  view {model_value:9.2f}  "
                    f"pessimism {margin:+7.2f} ps")
        if margin < -args.optimistic or margin > args.pessimistic:
            problems.append(f"{port} {delay} {transition}: {kind} {model_value:.2f} ps in the view, "
                            f"{flat_value:.2f} ps flat, outside -{args.optimistic:g} to +{args.pessimistic:g} ps")
    for key in sorted(set(model) - set(flat)):
        problems.append(f"{' '.join(key)}: in the view's report only")
    report(f"timing view {args.label} against the flat report (at most {args.optimistic:g} ps better, "
           f"{args.pessimistic:g} ps worse)", rows, problems, args)


# RESULT

def report(title, lines, problems, args):
    out = [title] + lines + problems
    out.append(f"VIEWS {'FAIL' if problems else 'PASS'} {args.label}"
               + (f": {len(problems)} problem(s)" if problems else ""))
    text = "\n".join(out) + "\n"
    if args.out:
        with open(args.out, "w") as f:
            f.write(text)
    sys.stdout.write(text)
    if problems:
        raise SystemExit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef", help="an abstract's size, pins and band blockage against the layout's DEF")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--top", required=True)
    lef.add_argument("--band-layer")
    lef.add_argument("--band-width", type=float, default=0.0)
    lef.add_argument("--band-pitch", type=float, default=1.0)
    lef.add_argument("--label", required=True)
    lef.add_argument("--out")

    setup = commands.add_parser("model-setup", help="wrapper and settings for timing the view alone")
    setup.add_argument("--flat", required=True)
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--top", required=True)
    setup.add_argument("--wrapper", required=True)
    setup.add_argument("--settings", required=True)

    liberty = commands.add_parser("liberty", help="port timing of the view against the flat report")
    liberty.add_argument("--flat", required=True)
    liberty.add_argument("--model", required=True)
    liberty.add_argument("--optimistic", type=float, required=True, help="ps the view may read better")
    liberty.add_argument("--pessimistic", type=float, required=True, help="ps the view may read worse")
    liberty.add_argument("--label", required=True)
    liberty.add_argument("--out")

    args = parser.parse_args()
    try:
        {"lef": check_lef, "model-setup": model_setup, "liberty": check_liberty}[args.command](args)
    except ViewError as e:
        label = getattr(args, "label", args.command)
        text = f"check_views: {e}\nVIEWS FAIL {label}: the check could not run\n"
        if getattr(args, "out", None):
            with open(args.out, "w") as f:
                f.write(text)
        sys.stdout.write(text)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
