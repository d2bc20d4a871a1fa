#!/usr/bin/env python3
"""Holds a placed level to its floorplan targets.

    check_floorplan.py [LEVEL ...] [--def FILE] [--settings FILE] [--chains FILE] [--build DIR]

An input that is missing or can't be read fails the checks that need it: nothing passes unread.
"""

import argparse
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
LAYER_ORDER = {"M1": 1, "M2": 2, "M3": 3, "M4": 4, "M5": 5, "M6": 6, "M7": 7, "M8": 8, "M9": 9, "Pad": 10}


class InputError(Exception):
    """An input that is missing or can't be read as expected."""


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, level, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {level}:{name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# READERS

def display_path(path):
    relative = os.path.relpath(path, ROOT)
    return path if relative.startswith("..") else relative


def read_text(path):
    try:
        with open(path) as f:
            return f.read()
    except OSError as error:
        raise InputError(f"can't read {path}: {error.strerror}")


def read_lef_sizes(paths):
    """Cell and site sizes in microns from LEF files: ({macro: (w, h)}, {site: (w, h)})."""
    macros, sites = {}, {}
    for path in paths:
        text = read_text(path)
        for kind, name, body in re.findall(r"^\s*(MACRO|SITE)\s+(\S+)(.*?)^\s*END\s+\2\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if not size:
                raise InputError(f"{path}: {kind} {name} has no SIZE")
            (macros if kind == "MACRO" else sites)[name] = (float(size.group(1)), float(size.group(2)))
    return macros, sites


def def_section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise InputError(f"{path}: no {name} section")
    return int(match.group(1)), match.group(2)


def def_unescape(name):
    return name.replace("\\", "")


def transform(orient, x, y, width, height):
    """A point of a master's or pin's own frame, moved by a DEF orientation of a w x h shape."""
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def read_def(path):
    text = read_text(path)
    design = {"path": path}
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or rectangular DIEAREA")
    dbu = float(units.group(1))
    design["die"] = tuple(int(v) / dbu for v in die.groups())

    rows = []
    for line in re.findall(r"^ROW\s.*$", text, re.M):
        row = re.match(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                       r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", line)
        if not row:
            raise InputError(f"{path}: unparsed row: {line}")
        site, x, y, _, nx, ny, sx, sy = row.groups()
        rows.append((site, int(x) / dbu, int(y) / dbu, int(nx), int(ny), int(sx or 0) / dbu, int(sy or 0) / dbu))
    if not rows:
        raise InputError(f"{path}: no rows")
    design["rows"] = rows

    count, body = def_section(text, "COMPONENTS", path)
    components = {}
    for entry in body.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        head = re.match(r"-\s+(\S+)\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not head:
            raise InputError(f"{path}: unparsed component: {entry[:80]}")
        name, master = head.groups()
        components[def_unescape(name)] = {
            "master": master,
            "placed": bool(place),
            "x": int(place.group(2)) / dbu if place else None,
            "y": int(place.group(3)) / dbu if place else None,
            "orient": place.group(4) if place else None,
        }
    if len(components) != count:
        raise InputError(f"{path}: COMPONENTS says {count}, {len(components)} read")
    design["components"] = components

    count, body = def_section(text, "PINS", path)
    pins = []
    for entry in body.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        name = re.match(r"-\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not name:
            raise InputError(f"{path}: unparsed pin: {entry[:80]}")
        pin = {"name": def_unescape(name.group(1)), "use": use.group(1) if use else "SIGNAL",
               "special": "+ SPECIAL" in entry, "layer": None, "box": None}
        if layer and place:
            lx, ly, ux, uy = (int(v) for v in layer.groups()[1:])
            px, py, orient = int(place.group(2)), int(place.group(3)), place.group(4)
            corners = [transform(orient, cx, cy, 0, 0) for cx, cy in ((lx, ly), (ux, uy))]
            xs = [px + c[0] for c in corners]
            ys = [py + c[1] for c in corners]
            pin["layer"] = layer.group(1)
            pin["box"] = (min(xs) / dbu, min(ys) / dbu, max(xs) / dbu, max(ys) / dbu)
        pins.append(pin)
    if len(pins) != count:
        raise InputError(f"{path}: PINS says {count}, {len(pins)} read")
    design["pins"] = pins

    layers = set()
    for section in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}\b", text, re.S | re.M)
        if match:
            layers.update(re.findall(r"(?:NEW|ROUTED|FIXED|COVER|SHIELD\s+\S+)\s+(\w+)\s", match.group(1)))
    design["wire_layers"] = layers
    return design


def read_settings(path):
    """The literal values of a flow settings file: {name: text} from its 'set NAME VALUE' lines."""
    text = read_text(path)
    values = {}
    for line in text.splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*(?:;\s*#.*)?$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return text, values


def read_chains(path):
    text = read_text(path)
    lines = text.splitlines()
    if not lines or lines[0].split("\t")[:3] != ["chain", "position", "instance"]:
        raise InputError(f"{path}: no chain table header")
    chains = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or fields[3] not in ("0", "1"):
            raise InputError(f"{path}:{number}: unparsed line: {line}")
        chain, position = int(fields[0]), int(fields[1])
        flops = chains.setdefault(chain, [])
        if position != len(flops):
            raise InputError(f"{path}:{number}: chain {chain} position {position} out of order")
        flops.append(fields[2])
    return chains


def layout_views(lib_dir):
    lefs = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    if not lefs:
        raise InputError(f"no restricted cell LEF in {lib_dir}")
    return lefs


# CHECKS OF EVERY LEVEL

def core_box(design, macros, sites, block_masters):
    """The core as the bounding box of the rows and the macros, which stand flush with its edges."""
    boxes = []
    for site, x, y, nx, ny, sx, sy in design["rows"]:
        if site not in sites:
            raise InputError(f"{design['path']}: row site {site} has no LEF")
        width, height = sites[site]
        boxes.append((x, y, x + max(nx - 1, 0) * sx + width, y + max(ny - 1, 0) * sy + height))
    for name, comp in design["components"].items():
        if comp["master"] in block_masters and comp["placed"]:
            boxes.append(component_box(comp, macros))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def component_box(comp, macros):
    width, height = macros[comp["master"]]
    if comp["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (comp["x"], comp["y"], comp["x"] + width, comp["y"] + height)


def inside(box, outer, tolerance=1e-6):
    return (box[0] >= outer[0] - tolerance and box[1] >= outer[1] - tolerance
            and box[2] <= outer[2] + tolerance and box[3] <= outer[3] + tolerance)


def check_outline(report, level, design, ratio, tolerance):
    lx, ly, ux, uy = design["die"]
    measured = (ux - lx) / (uy - ly)
    report.check(level, "aspect_ratio", abs(measured / ratio - 1) <= tolerance,
                 f"die {ux - lx:.3f} x {uy - ly:.3f} um, width to height {measured:.4f} "
                 f"(target {ratio} within {tolerance:.0%})")


def check_utilization(report, level, design, macros, core, target, points):
    area = 0.0
    for comp in design["components"].values():
        if comp["master"] not in macros:
            raise InputError(f"{design['path']}: no LEF for master {comp['master']}")
        if comp["master"].startswith(("FILLER", "DECAP")):
            continue
        width, height = macros[comp["master"]]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    measured = 100 * area / core_area
    report.check(level, "utilization", abs(measured - target) <= points,
                 f"{area:.1f} um2 of cells, taps and macros in a core of {core_area:.1f} um2: "
                 f"{measured:.2f}% (target {target}% within {points} points)")


def check_pins_on_edge(report, level, design, edge, layers):
    lx, ly, ux, uy = design["die"]
    signal = [p for p in design["pins"] if p["use"] not in ("POWER", "GROUND") and not p["special"]]
    wrong = []
    for pin in signal:
        box = pin["box"]
        if box is None:
            wrong.append(f"{pin['name']} (not placed)")
            continue
        on_edge = {"south": abs(box[1] - ly) < 1e-6, "north": abs(box[3] - uy) < 1e-6,
                   "west": abs(box[0] - lx) < 1e-6, "east": abs(box[2] - ux) < 1e-6}[edge]
        if not on_edge or pin["layer"] not in layers:
            wrong.append(f"{pin['name']} ({pin['layer']} at {box[0]:.3f} {box[1]:.3f})")
    report.check(level, "pins", bool(signal) and not wrong,
                 f"{len(signal) - len(wrong)} of {len(signal)} signal pins on the {edge} edge on "
                 f"{'/'.join(sorted(layers))}" + (f"; off: {', '.join(wrong[:5])}" if wrong else ""))


def check_top_layer(report, level, settings_path, settings_text, settings, design, top):
    limit = LAYER_ORDER[top]
    named = sorted({t for t in re.findall(r"\b(M\d+|Pad)\b", settings_text) if t in LAYER_ORDER},
                   key=LAYER_ORDER.get)
    above = [t for t in named if LAYER_ORDER[t] > limit]
    routing = settings.get("max_routing_layer")
    problems = []
    if routing is None:
        problems.append("no max_routing_layer setting")
    elif routing not in LAYER_ORDER:
        problems.append(f"max_routing_layer {routing} is no layer")
    elif LAYER_ORDER[routing] > limit:
        problems.append(f"max_routing_layer {routing}")
    if above:
        problems.append(f"settings name {', '.join(above)}")
    wires = sorted(l for l in design["wire_layers"] if LAYER_ORDER.get(l, 0) > limit)
    pins = sorted({p["layer"] for p in design["pins"] if p["layer"] and LAYER_ORDER.get(p["layer"], 0) > limit})
    if wires:
        problems.append(f"wires on {', '.join(wires)}")
    if pins:
        problems.append(f"pins on {', '.join(pins)}")
    report.check(level, "top_layer", not problems,
                 f"routing to {routing} in {display_path(settings_path)}, wires on "
                 f"{', '.join(sorted(design['wire_layers'], key=lambda l: LAYER_ORDER.get(l, 99)))} "
                 f"(limit {top})" + (f"; over it: {'; '.join(problems)}" if problems else ""))


def check_scan_chains(report, level, chains, design, count, max_flops):
    lengths = [len(chains[c]) for c in sorted(chains)]
    scan_flops = {n for n, c in design["components"].items() if c["master"].startswith("SDF")}
    listed = [f for c in chains.values() for f in c]
    problems = []
    if sorted(chains) != list(range(count)):
        problems.append(f"chains {sorted(chains)}, not 0..{count - 1}")
    if any(n > max_flops for n in lengths):
        problems.append(f"longest {max(lengths)} flops")
    if len(listed) != len(set(listed)):
        problems.append(f"{len(listed) - len(set(listed))} flops listed twice")
    missing = scan_flops - set(listed)
    unknown = set(listed) - scan_flops
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    if unknown:
        problems.append(f"{len(unknown)} listed flops not in the layout, such as {sorted(unknown)[0]}")
    report.check(level, "scan_chains", not problems,
                 f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops "
                 f"(target {count}, at most {max_flops} each)" + (f"; {'; '.join(problems)}" if problems else ""))


# RSV_SLICE

SLICE = {
    "aspect_ratio": 1.2, "aspect_tolerance": 0.01,
    "utilization_pct": 63.0, "utilization_points": 2.0,
    "bank_master": "fakeram7_128x64", "queue_master": "fakeram7_256x32",
    "pin_edge": "south", "pin_layers": {"M3", "M5"},
    "top_layer": "M6",
    "chains": 8, "chain_max_flops": 1500,
    # pins of the queue RAMs face the core, at least this far from the die's west and east edges
    "queue_pin_clearance": 10.0,
}


def check_slice_macros(report, level, design, macros, core):
    die = design["die"]
    banks = sorted((n for n, c in design["components"].items() if c["master"] == SLICE["bank_master"]),
                   key=natural_key)
    queues = sorted((n for n, c in design["components"].items() if c["master"] == SLICE["queue_master"]),
                    key=natural_key)
    problems = []
    if len(banks) != 8 or len(queues) != 2:
        problems.append(f"{len(banks)} banks and {len(queues)} queue RAMs, not 8 and 2")
    for index, name in enumerate(banks):
        comp = design["components"][name]
        box = component_box(comp, macros) if comp["placed"] else None
        west = index < 4
        want = "MY" if west else "R0"
        if box is None:
            problems.append(f"bank {index} not placed")
            continue
        if not inside(box, core):
            problems.append(f"bank {index} outside the core")
        if DEF_ORIENT.get(comp["orient"]) != want:
            problems.append(f"bank {index} {DEF_ORIENT.get(comp['orient'], comp['orient'])}, not {want}")
        if west and abs(box[0] - core[0]) > 1e-3:
            problems.append(f"bank {index} {box[0] - core[0]:.3f} um off the west edge")
        if not west and abs(box[2] - core[2]) > 1e-3:
            problems.append(f"bank {index} {core[2] - box[2]:.3f} um off the east edge")
    for index, name in enumerate(queues):
        comp = design["components"][name]
        if not comp["placed"]:
            problems.append(f"queue RAM {index} not placed")
            continue
        box = component_box(comp, macros)
        pin_face = {"N": box[0], "FN": box[2]}.get(comp["orient"])
        if not inside(box, core):
            problems.append(f"queue RAM {index} outside the core")
        if pin_face is None:
            problems.append(f"queue RAM {index} {DEF_ORIENT.get(comp['orient'], comp['orient'])}, not R0 or MY")
        elif min(pin_face - die[0], die[2] - pin_face) < SLICE["queue_pin_clearance"]:
            problems.append(f"queue RAM {index} has its pins {min(pin_face - die[0], die[2] - pin_face):.1f} um "
                            f"from the die edge")
        if box[1] - core[1] > 5.0:
            problems.append(f"queue RAM {index} {box[1] - core[1]:.2f} um above the south edge")
    orientation_text = ", ".join(f"{i} {DEF_ORIENT.get(design['components'][n]['orient'])}" for i, n in enumerate(banks))
    report.check(level, "macros", not problems,
                 f"banks {orientation_text}; queues "
                 + ", ".join(f"{DEF_ORIENT.get(design['components'][n]['orient'])}" for n in queues)
                 + (f"; {'; '.join(problems)}" if problems else ""))


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check_rsv_slice(report, paths):
    level = "rsv_slice"
    checks = ("aspect_ratio", "utilization", "macros", "pins", "top_layer", "scan_chains")
    try:
        design = read_def(paths["def"])
        lefs = layout_views(paths["lib_dir"])
        lefs += [os.path.join(KIT, "lef", f"{SLICE[m]}.lef") for m in ("bank_master", "queue_master")]
        macros, sites = read_lef_sizes(lefs)
        core = core_box(design, macros, sites, (SLICE["bank_master"], SLICE["queue_master"]))
        settings_text, settings = read_settings(paths["settings"])
    except InputError as error:
        for name in checks:
            report.check(level, name, False, f"not checked: {error}")
        return

    check_outline(report, level, design, SLICE["aspect_ratio"], SLICE["aspect_tolerance"])
    try:
        check_utilization(report, level, design, macros, core, SLICE["utilization_pct"], SLICE["utilization_points"])
    except InputError as error:
        report.check(level, "utilization", False, f"not checked: {error}")
    check_slice_macros(report, level, design, macros, core)
    check_pins_on_edge(report, level, design, SLICE["pin_edge"], SLICE["pin_layers"])
    check_top_layer(report, level, paths["settings"], settings_text, settings, design, SLICE["top_layer"])
    try:
        chains = read_chains(paths["chains"])
        check_scan_chains(report, level, chains, design, SLICE["chains"], SLICE["chain_max_flops"])
    except InputError as error:
        report.check(level, "scan_chains", False, f"not checked: {error}")


# RSV_ENGINE

ENGINE = {
    "aspect_ratio": 1.5, "aspect_tolerance": 0.01,
    "slice_master": "rsv_slice",
    # u_slice_0, 2, 4 west to east in the north row, upright; 1, 3, 5 in the south row, mirrored
    "north_row": (("u_slice_0", "N"), ("u_slice_2", "N"), ("u_slice_4", "N")),
    "south_row": (("u_slice_1", "FS"), ("u_slice_3", "FS"), ("u_slice_5", "FS")),
    "channel_max": 10.0,
    "south_prefixes": ("rdreq_", "rdret_", "wr_"), "south_names": ("clk", "rst_n"), "south_layers": {"M7"},
    "west_prefixes": ("reg_", "scan_in", "scan_out"), "west_names": ("clk_reg", "rst_reg_n", "scan_en", "test_mode"),
    "west_layers": {"M4", "M6"},
    "band_layer": "M7", "band_cut_layers": ("V6", "V7"), "band_width": 8.0, "band_pitch": 24.0,
    "band_share": 1 / 3, "band_share_points": 2.0,
    "top_layer": "M7", "power_only_layers": ("M8", "M9"), "power_section": "POWER",
    "first_chain": 48, "chains": 31, "chain_max_flops": 1500, "sync_stage": "sync_stage",
}


def read_def_blockages(text, path, dbu):
    """Routing blockages as {layer: [box]} and placement blockages as [box], in microns."""
    _, body = def_section(text, "BLOCKAGES", path)
    routing, placement = {}, []
    for entry in body.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"-\s+(LAYER\s+(\S+)|PLACEMENT)\b.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)$", entry, re.S)
        if not match:
            raise InputError(f"{path}: unparsed blockage: {entry[:80]}")
        box = tuple(int(v) / dbu for v in match.groups()[2:])
        if match.group(2):
            routing.setdefault(match.group(2), []).append(box)
        else:
            placement.append(box)
    return routing, placement


def read_def_tracks(text, path, layer, axis, dbu):
    """Track coordinates of one layer along one axis, in microns."""
    tracks = []
    for start, count, step in re.findall(rf"^TRACKS\s+{axis}\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+{layer}\b",
                                         text, re.M):
        tracks += [(int(start) + i * int(step)) / dbu for i in range(int(count))]
    if not tracks:
        raise InputError(f"{path}: no {axis} tracks on {layer}")
    return tracks


def read_def_via_shapes(text, path, dbu):
    """The shapes of each via of the VIAS section, as {via: [(layer, box)]} around its origin, in microns."""
    vias = {}
    match = re.search(r"^VIAS\s+\d+\s*;(.*?)^END\s+VIAS\b", text, re.S | re.M)
    if not match:
        return vias
    for entry in match.group(1).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        name = re.match(r"-\s+(\S+)", entry).group(1)
        shapes = [(layer, tuple(int(v) / dbu for v in box)) for layer, *box in
                  re.findall(r"\+\s+RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)]
        rule = re.search(r"\+\s+CUTSIZE\s+(\d+)\s+(\d+).*?\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+).*?"
                         r"\+\s+CUTSPACING\s+(\d+)\s+(\d+).*?\+\s+ROWCOL\s+(\d+)\s+(\d+)", entry, re.S)
        if rule:
            cut_x, cut_y, _, cut, _, space_x, space_y, rows, columns = rule.groups()
            if re.search(r"\+\s+(ORIGIN|OFFSET)\b", entry):
                raise InputError(f"{path}: via {name} has an origin or offset, which this check does not read")
            width = (int(columns) * int(cut_x) + (int(columns) - 1) * int(space_x)) / dbu
            height = (int(rows) * int(cut_y) + (int(rows) - 1) * int(space_y)) / dbu
            shapes.append((cut, (-width / 2, -height / 2, width / 2, height / 2)))
        if not shapes:
            raise InputError(f"{path}: unparsed via: {entry[:80]}")
        vias[name] = shapes
    return vias


def read_def_wiring(text, path, section, dbu, vias, layers, default_widths):
    """Wires and vias of a nets section that touch the given layers, as [(net, layer, box)] in microns."""
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}\b", text, re.S | re.M)
    if not match:
        return []
    found = []
    for entry in match.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        for statement in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", entry)[1:]:
            tokens = statement.split()
            if not tokens:
                continue
            layer = tokens[0]
            width = int(tokens[1]) / dbu if len(tokens) > 1 and tokens[1].isdigit() else None
            points = []
            via = None
            for point, name in re.findall(r"\(\s*([-\d*]+\s+[-\d*]+)(?:\s+-?\d+)?\s*\)|(?<=\)\s)([A-Za-z_]\w*)",
                                          statement):
                if point:
                    x, y = point.split()
                    last = points[-1] if points else (None, None)
                    points.append((last[0] if x == "*" else int(x) / dbu, last[1] if y == "*" else int(y) / dbu))
                elif name in vias:
                    via = name
            if layer in layers and len(points) >= 2:
                half = (width if width else default_widths.get(layer, 0.0)) / 2
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    found.append((head.group(1), layer, (min(x1, x2) - half, min(y1, y2) - half,
                                                         max(x1, x2) + half, max(y1, y2) + half)))
            if via and points:
                x, y = points[-1]
                for shape_layer, (lx, ly, ux, uy) in vias[via]:
                    if shape_layer in layers:
                        found.append((head.group(1), shape_layer, (x + lx, y + ly, x + ux, y + uy)))
    return found


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_engine_slices(report, level, design, macros):
    die = design["die"]
    slices = {n: c for n, c in design["components"].items() if c["master"] == ENGINE["slice_master"]}
    problems = []
    boxes = {}
    for row in ("north_row", "south_row"):
        for name, orient in ENGINE[row]:
            comp = slices.get(name)
            if comp is None or not comp["placed"]:
                problems.append(f"{name} missing or not placed")
                continue
            if comp["orient"] != orient:
                problems.append(f"{name} {DEF_ORIENT.get(comp['orient'], comp['orient'])}, "
                                f"not {DEF_ORIENT[orient]}")
            boxes[name] = component_box(comp, macros)
            if not inside(boxes[name], die):
                problems.append(f"{name} outside the die")
    if len(slices) != 6:
        problems.append(f"{len(slices)} slices, not 6")
    channels = []
    if len(boxes) == 6:
        north = [boxes[n] for n, _ in ENGINE["north_row"]]
        south = [boxes[n] for n, _ in ENGINE["south_row"]]
        for row_name, row in (("north", north), ("south", south)):
            if len({round(b[1], 3) for b in row}) != 1:
                problems.append(f"the {row_name} row is not level")
            for west, east in zip(row, row[1:]):
                channels.append(east[0] - west[2])
        if min(b[1] for b in north) < max(b[3] for b in south):
            problems.append("the north row does not stand above the south row")
    report.check(level, "slices", not problems,
                 "two rows of three: " + ", ".join(f"{n} {DEF_ORIENT.get(slices[n]['orient'], '?')}"
                                                   for n, _ in ENGINE["north_row"] + ENGINE["south_row"] if n in slices)
                 + (f"; {'; '.join(problems)}" if problems else ""))
    return boxes, channels


def check_engine_channels(report, level, boxes, channels, placement_blockages):
    problems = []
    if len(channels) != 4:
        problems.append("the slices were not found in two rows of three")
    for width in channels:
        if width <= 0 or width > ENGINE["channel_max"]:
            problems.append(f"a channel {width:.3f} um wide")
    if len(boxes) == 6:
        for row in ("north_row", "south_row"):
            row_boxes = [boxes[n] for n, _ in ENGINE[row]]
            for west, east in zip(row_boxes, row_boxes[1:]):
                channel = (west[2], max(west[1], east[1]), east[0], min(west[3], east[3]))
                if channel[2] > channel[0] and not any(inside(channel, b) for b in placement_blockages):
                    problems.append(f"no placement blockage covers the {row.split('_')[0]} row's channel at "
                                    f"x {channel[0]:.3f}")
    report.check(level, "channels", not problems,
                 "channels " + ", ".join(f"{w:.3f}" for w in channels) + f" um (at most {ENGINE['channel_max']})"
                 + (f"; {'; '.join(problems)}" if problems else ""))


def engine_pin_side(name):
    if name in ENGINE["south_names"] or name.startswith(ENGINE["south_prefixes"]):
        return "south"
    if name in ENGINE["west_names"] or name.startswith(ENGINE["west_prefixes"]):
        return "west"
    return None


def check_engine_pins(report, level, design, bands):
    lx, ly, ux, uy = design["die"]
    signal = [p for p in design["pins"] if p["use"] not in ("POWER", "GROUND") and not p["special"]]
    counts = {"south": 0, "west": 0}
    wrong = []
    for pin in signal:
        side = engine_pin_side(pin["name"])
        box = pin["box"]
        if side is None:
            wrong.append(f"{pin['name']} (no side for it)")
            continue
        if box is None:
            wrong.append(f"{pin['name']} (not placed)")
            continue
        if side == "south":
            ok = abs(box[1] - ly) < 1e-6 and pin["layer"] in ENGINE["south_layers"]
            if ok and any(overlaps(box, band) for band in bands):
                wrong.append(f"{pin['name']} (in a band at x {box[0]:.3f})")
                continue
        else:
            ok = abs(box[0] - lx) < 1e-6 and pin["layer"] in ENGINE["west_layers"]
        if not ok:
            wrong.append(f"{pin['name']} ({pin['layer']} at {box[0]:.3f} {box[1]:.3f}, wants {side})")
            continue
        counts[side] += 1
    report.check(level, "pins", bool(signal) and not wrong,
                 f"{counts['south']} fabric, clock and reset pins on the south edge on M7 outside the bands, "
                 f"{counts['west']} register and test pins on the west edge on M4/M6"
                 + (f"; off: {', '.join(wrong[:5])}" + (f" and {len(wrong) - 5} more" if len(wrong) > 5 else "")
                    if wrong else ""))


def check_engine_bands(report, level, design, routing_blockages, tracks, intruders):
    lx, ly, ux, uy = design["die"]
    bands = sorted(routing_blockages.get(ENGINE["band_layer"], []))
    problems = []
    expected = []
    x = lx
    while x < ux - 1e-6:
        expected.append((x, min(x + ENGINE["band_width"], ux)))
        x += ENGINE["band_pitch"]
    found = [(b[0], b[2]) for b in bands]
    for start, end in expected:
        if not any(abs(b[0] - start) < 1e-3 and abs(b[2] - end) < 1e-3 and b[1] <= ly + 1e-6 and b[3] >= uy - 1e-6
                   for b in bands):
            problems.append(f"no {ENGINE['band_layer']} blockage over the band {start:.3f}..{end:.3f} from "
                            f"south to north")
    extra = [f for f in found if not any(abs(f[0] - s) < 1e-3 for s, _ in expected)]
    if extra:
        problems.append(f"{len(extra)} {ENGINE['band_layer']} blockages off the band pitch")
    for cut in ENGINE["band_cut_layers"]:
        cut_bands = routing_blockages.get(cut, [])
        if not all(any(inside(b, c) for c in cut_bands) for b in bands):
            problems.append(f"{cut} is not blocked in every band")
    reserved = sum(1 for t in tracks if any(b[0] <= t <= b[2] for b in bands))
    share = reserved / len(tracks)
    if abs(share - ENGINE["band_share"]) * 100 > ENGINE["band_share_points"]:
        problems.append(f"the bands hold {100 * share:.1f}% of the tracks")
    if intruders:
        net, layer, box = intruders[0]
        problems.append(f"{len(intruders)} shapes of the engine in the bands, such as {net} on {layer} at "
                        f"x {box[0]:.3f}..{box[2]:.3f}")
    report.check(level, "m7_bands", not problems,
                 f"{len(bands)} bands blocking {reserved} of {len(tracks)} {ENGINE['band_layer']} tracks "
                 f"({100 * share:.1f}%, target {100 * ENGINE['band_share']:.1f}% within "
                 f"{ENGINE['band_share_points']} points)" + (f"; {'; '.join(problems)}" if problems else ""))


def settings_sections(text):
    """The settings file's lines by the capitals heading above them."""
    sections, heading = {}, ""
    for line in text.splitlines():
        match = re.match(r"#\s+([A-Z0-9][A-Z0-9 ]+)$", line)
        if match:
            heading = match.group(1).strip()
        sections.setdefault(heading, []).append(line)
    return sections


def check_engine_top_layer(report, level, settings_path, settings_text, settings, design, signal_layers):
    limit = LAYER_ORDER[ENGINE["top_layer"]]
    problems = []
    for name in ("min_routing_layer", "max_routing_layer"):
        value = settings.get(name)
        if value is None or value not in LAYER_ORDER:
            problems.append(f"no layer in {name}")
        elif LAYER_ORDER[value] > limit:
            problems.append(f"{name} {value}")
    for heading, lines in settings_sections(settings_text).items():
        if heading == ENGINE["power_section"]:
            continue
        for line in lines:
            named = [t for t in re.findall(r"\b(M\d+|Pad)\b", line) if LAYER_ORDER.get(t, 0) > limit]
            if named and not line.lstrip().startswith("#"):
                problems.append(f"{', '.join(named)} outside the {ENGINE['power_section']} settings: {line.strip()}")
    above = sorted({l for l in signal_layers if LAYER_ORDER.get(l, 0) > limit}, key=LAYER_ORDER.get)
    if above:
        problems.append(f"signal wires on {', '.join(above)}")
    pins = sorted({p["layer"] for p in design["pins"]
                   if p["layer"] and not p["special"] and LAYER_ORDER.get(p["layer"], 0) > limit})
    if pins:
        problems.append(f"signal pins on {', '.join(pins)}")
    report.check(level, "top_layer", not problems,
                 f"signal routing {settings.get('min_routing_layer')} to {settings.get('max_routing_layer')} in "
                 f"{display_path(settings_path)}, {'/'.join(ENGINE['power_only_layers'])} named only in its "
                 f"{ENGINE['power_section']} settings (limit {ENGINE['top_layer']})"
                 + (f"; {'; '.join(problems[:3])}" if problems else ""))


def check_engine_chains(report, level, chains, design):
    first, count = ENGINE["first_chain"], ENGINE["chains"]
    lengths = [len(chains[c]) for c in sorted(chains)]
    scan_flops = {n for n, c in design["components"].items() if c["master"].startswith("SDF")}
    listed = [f for c in chains.values() for f in c]
    problems = []
    if sorted(chains) != list(range(first, first + count)):
        problems.append(f"chains {min(chains, default='-')}..{max(chains, default='-')} ({len(chains)}), "
                        f"not {first}..{first + count - 1}")
    if any(n > ENGINE["chain_max_flops"] for n in lengths):
        problems.append(f"longest {max(lengths)} flops")
    if len(listed) != len(set(listed)):
        problems.append(f"{len(listed) - len(set(listed))} flops listed twice")
    missing = scan_flops - set(listed)
    unknown = set(listed) - scan_flops
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    if unknown:
        problems.append(f"{len(unknown)} listed flops not in the layout, such as {sorted(unknown)[0]}")
    ends = [f"{c}:{f}" for c in sorted(chains) for f in (chains[c][0], chains[c][-1]) if ENGINE["sync_stage"] in f]
    if ends:
        problems.append(f"chains end on synchroniser stages: {', '.join(ends[:3])}")
    report.check(level, "scan_chains", not problems,
                 f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops "
                 f"(target {count} from {first}, at most {ENGINE['chain_max_flops']} each)"
                 + (f"; {'; '.join(problems)}" if problems else ""))


def check_rsv_engine(report, paths):
    level = "rsv_engine"
    checks = ("aspect_ratio", "slices", "channels", "pins", "m7_bands", "top_layer", "scan_chains")
    build = os.path.dirname(paths["lib_dir"])
    try:
        design = read_def(paths["def"])
        text = read_text(paths["def"])
        dbu = float(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M).group(1))
        macros, _ = read_lef_sizes([os.path.join(build, "rsv_slice", "rsv_slice.lef")])
        routing_blockages, placement_blockages = read_def_blockages(text, paths["def"], dbu)
        tracks = read_def_tracks(text, paths["def"], ENGINE["band_layer"], "X", dbu)
        vias = read_def_via_shapes(text, paths["def"], dbu)
        band_layers = (ENGINE["band_layer"],) + ENGINE["band_cut_layers"]
        wiring = []
        for section in ("SPECIALNETS", "NETS"):
            wiring += read_def_wiring(text, paths["def"], section, dbu, vias, band_layers,
                                      {ENGINE["band_layer"]: 0.032})
        signal_layers = set()
        nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS\b", text, re.S | re.M)
        if not nets:
            raise InputError(f"{paths['def']}: no NETS section")
        signal_layers.update(re.findall(r"(?:NEW|ROUTED|FIXED|COVER)\s+(\w+)\s", nets.group(1)))
        settings_text, settings = read_settings(paths["settings"])
    except InputError as error:
        for name in checks:
            report.check(level, name, False, f"not checked: {error}")
        return

    bands = [b for b in routing_blockages.get(ENGINE["band_layer"], [])]
    intruders = [w for w in wiring if any(overlaps(w[2], b) for b in bands)]
    check_outline(report, level, design, ENGINE["aspect_ratio"], ENGINE["aspect_tolerance"])
    boxes, channels = check_engine_slices(report, level, design, macros)
    check_engine_channels(report, level, boxes, channels, placement_blockages)
    check_engine_pins(report, level, design, bands)
    check_engine_bands(report, level, design, routing_blockages, tracks, intruders)
    check_engine_top_layer(report, level, paths["settings"], settings_text, settings, design, signal_layers)
    try:
        chains = read_chains(paths["chains"])
        check_engine_chains(report, level, chains, design)
    except InputError as error:
        report.check(level, "scan_chains", False, f"not checked: {error}")


# LEVELS

LEVELS = {
    "rsv_slice": {
        "check": check_rsv_slice,
        "def": "{build}/rsv_slice/placed.def",
        "settings": "flow/rsv_slice/config.tcl",
        "chains": "{build}/rsv_slice/scan_chains.txt",
    },
    "rsv_engine": {
        "check": check_rsv_engine,
        "def": "{build}/rsv_engine/placed.def",
        "settings": "flow/rsv_engine/config.tcl",
        "chains": "{build}/rsv_engine/scan_chains.txt",
    },
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("levels", nargs="*", default=list(LEVELS), help="levels to check (default: all)")
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--settings")
    parser.add_argument("--chains")
    args = parser.parse_args()
    unknown = [l for l in args.levels if l not in LEVELS]
    if unknown:
        parser.error(f"no such level: {', '.join(unknown)}")
    if len(args.levels) > 1 and (args.def_file or args.settings or args.chains):
        parser.error("--def, --settings and --chains need a single level")

    report = Report()
    for level in args.levels:
        spec = LEVELS[level]
        paths = {key: os.path.join(ROOT, spec[key].format(build=args.build)) for key in ("def", "settings", "chains")}
        paths["lib_dir"] = os.path.join(args.build, "lib")
        for key, value in (("def", args.def_file), ("settings", args.settings), ("chains", args.chains)):
            if value:
                paths[key] = os.path.abspath(value)
        spec["check"](report, paths)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed or not report.passed else 0


if __name__ == "__main__":
    sys.exit(main())
