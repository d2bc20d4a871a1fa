#!/usr/bin/env python3
"""Utilization of each level and the engine's M7 reservation, measured on the layouts' DEF files."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import InputError, core_box, read_def, read_lef_sizes, read_settings, read_text  # noqa: E402

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
ROUTE_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


# TECHNOLOGY

def read_tech(path):
    """Default widths of the routing layers and the shapes of the fixed vias, in microns."""
    text = read_text(path)
    widths = {}
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\b", text, re.S | re.M):
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if not width:
                raise InputError(f"{path}: routing layer {name} has no WIDTH")
            widths[name] = float(width.group(1))
    vias = {}
    for name, body in re.findall(r"^VIA\s+(\S+)[^\n]*$(.*?)^END\s+\1\b", text, re.S | re.M):
        shapes = []
        layer = None
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer:
                shapes.append((layer, tuple(float(v) for v in words[-4:])))
        if not shapes:
            raise InputError(f"{path}: via {name} has no shapes")
        vias[name] = shapes
    if not widths or not vias:
        raise InputError(f"{path}: no routing layers or vias")
    return widths, vias


def read_def_vias(text, path, dbu):
    """The DEF's own vias, fixed or made by a via rule, as {via: [(layer, box)]} around their origin."""
    vias = {}
    match = re.search(r"^VIAS\s+\d+\s*;(.*?)^END\s+VIAS\b", text, re.S | re.M)
    if not match:
        return vias
    for entry in match.group(1).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        name = re.match(r"-\s+(\S+)", entry)
        if not name:
            raise InputError(f"{path}: unparsed via: {entry[:80]}")
        shapes = [(layer, tuple(int(v) / dbu for v in box)) for layer, *box in
                  re.findall(r"\+\s+RECT\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)]
        for layer, points in re.findall(r"\+\s+POLYGON\s+(\S+)((?:\s+\(\s*-?\d+\s+-?\d+\s*\))+)", entry):
            values = [int(v) / dbu for v in re.findall(r"-?\d+", points)]
            shapes.append((layer, (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))))
        if "+ VIARULE" in entry:
            shapes += generated_via(entry, path, dbu)
        if not shapes:
            raise InputError(f"{path}: via {name.group(1)} has no shapes")
        vias[name.group(1)] = shapes
    return vias


def generated_via(entry, path, dbu):
    def values(keyword, count):
        found = re.search(rf"\+\s+{keyword}((?:\s+-?\d+){{{count}}})", entry)
        return [int(v) / dbu for v in found.group(1).split()] if found else None

    layers = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
    cut = values("CUTSIZE", 2)
    spacing = values("CUTSPACING", 2)
    enclosure = values("ENCLOSURE", 4)
    if not layers or not cut or not spacing or not enclosure:
        raise InputError(f"{path}: unparsed via rule: {entry[:80]}")
    rows, columns = (int(v * dbu) for v in (values("ROWCOL", 2) or [1 / dbu, 1 / dbu]))
    origin = values("ORIGIN", 2) or [0.0, 0.0]
    offset = values("OFFSET", 4) or [0.0, 0.0, 0.0, 0.0]
    half_width = (columns * cut[0] + (columns - 1) * spacing[0]) / 2
    half_height = (rows * cut[1] + (rows - 1) * spacing[1]) / 2
    bottom, cut_layer, top = layers.groups()
    ox, oy = origin
    return [
        (cut_layer, (ox - half_width, oy - half_height, ox + half_width, oy + half_height)),
        (bottom, (ox + offset[0] - half_width - enclosure[0], oy + offset[1] - half_height - enclosure[1],
                  ox + offset[0] + half_width + enclosure[0], oy + offset[1] + half_height + enclosure[1])),
        (top, (ox + offset[2] - half_width - enclosure[2], oy + offset[3] - half_height - enclosure[3],
               ox + offset[2] + half_width + enclosure[2], oy + offset[3] + half_height + enclosure[3])),
    ]


def turn(box, orient):
    """A box around a via's origin, turned by a DEF orientation."""
    lx, ly, ux, uy = box
    move = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x),
            "E": lambda x, y: (y, -x), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
            "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}[orient]
    corners = [move(lx, ly), move(ux, uy)]
    return (min(c[0] for c in corners), min(c[1] for c in corners),
            max(c[0] for c in corners), max(c[1] for c in corners))


# WIRING

def net_entries(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}\b", text, re.S | re.M)
    if not match:
        return None
    return match.group(1).split(";")


def wiring_shapes(text, path, dbu, layers, widths, vias):
    """Every wire, via, patch and shape of the nets and special nets on the given layers, as
    [(net, layer, box)] in microns. Nets that name none of those layers, nor a via with a shape on them,
    are passed over unparsed."""
    layer_vias = [name for name, shapes in vias.items() if any(layer in layers for layer, _ in shapes)]
    wanted = re.compile(r"(?<![\w\[\]])(" + "|".join(re.escape(n) for n in sorted(set(layers) | set(layer_vias),
                                                                               key=len, reverse=True)) + r")(?![\w\[\]])")
    rules = {}
    rule_section = re.search(r"^NONDEFAULTRULES\s+\d+\s*;(.*?)^END\s+NONDEFAULTRULES\b", text, re.S | re.M)
    if rule_section:
        for entry in rule_section.group(1).split(";"):
            name = re.match(r"\s*-\s+(\S+)", entry)
            if name:
                rules[name.group(1)] = {layer: int(width) / dbu for layer, width in
                                        re.findall(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)", entry)}
    found = []
    for section in ("SPECIALNETS", "NETS"):
        entries = net_entries(text, section)
        if entries is None:
            raise InputError(f"{path}: no {section} section")
        for entry in entries:
            if not entry.strip() or not wanted.search(entry):
                continue
            found += net_shapes(entry, section == "SPECIALNETS", path, dbu, layers, widths, vias, rules)
    return found


def net_shapes(entry, special, path, dbu, layers, widths, vias, rules):
    tokens = entry.replace("(", " ( ").replace(")", " ) ").split()
    if not tokens or tokens[0] != "-":
        raise InputError(f"{path}: unparsed net: {entry.strip()[:80]}")
    net = tokens[1]
    rule = {}
    shapes = []
    position = tokens.index("+") if "+" in tokens else len(tokens)

    def fail(why):
        raise InputError(f"{path}: net {net}: {why}")

    def point(at, last):
        if tokens[at] != "(":
            fail(f"a point was expected at '{tokens[at]}'")
        end = tokens.index(")", at)
        values = tokens[at + 1:end]
        if len(values) not in (2, 3):
            fail(f"unparsed point ( {' '.join(values)} )")
        x = last[0] if values[0] == "*" else int(values[0]) / dbu
        y = last[1] if values[1] == "*" else int(values[1]) / dbu
        extension = None if len(values) == 2 else (None if values[2] == "*" else int(values[2]) / dbu)
        return (x, y), extension, end + 1

    def add(layer, box):
        if layer in layers:
            shapes.append((net, layer, box))

    def route(at):
        layer = tokens[at]
        at += 1
        width = None
        if special and at < len(tokens) and re.fullmatch(r"\d+", tokens[at]):
            width = int(tokens[at]) / dbu
            at += 1
        if width is None:
            width = max(widths.get(layer, 0.0), rule.get(layer, 0.0))
        last = None
        last_via = None
        while at < len(tokens):
            word = tokens[at]
            if word in ("NEW", "+", ";") and not (word == "+" and tokens[at + 1] in ("SHAPE", "STYLE", "MASK")):
                return at
            if word == "+":
                at += 3
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                at += 2
            elif word == "TAPER":
                at += 1
            elif word == "(":
                here, extension, at = point(at, last or (0.0, 0.0))
                if last is not None:
                    reach = width / 2 if extension is None else extension
                    half = width / 2
                    (x1, y1), (x2, y2) = last, here
                    horizontal = y1 == y2
                    add(layer, (min(x1, x2) - (reach if horizontal else half), min(y1, y2) - (half if horizontal else reach),
                                max(x1, x2) + (reach if horizontal else half), max(y1, y2) + (half if horizontal else reach)))
                last = here
                last_via = None
            elif word == "VIRTUAL":
                last, _, at = point(at + 1, last or (0.0, 0.0))
            elif word == "RECT":
                if last is None or tokens[at + 1] != "(" or tokens[at + 6] != ")":
                    fail("unparsed RECT")
                dx1, dy1, dx2, dy2 = (int(v) / dbu for v in tokens[at + 2:at + 6])
                add(layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                at += 7
            elif word == "DO":
                if last_via is None or tokens[at + 2] != "BY" or tokens[at + 4] != "STEP":
                    fail("unparsed via array")
                columns, rows = int(tokens[at + 1]), int(tokens[at + 3])
                step_x, step_y = int(tokens[at + 5]) / dbu, int(tokens[at + 6]) / dbu
                name, orient = last_via
                for column in range(columns):
                    for row in range(rows):
                        if column or row:
                            place_via(name, orient, (last[0] + column * step_x, last[1] + row * step_y))
                at += 7
            elif word in vias:
                if last is None:
                    fail(f"via {word} before any point")
                orient = tokens[at + 1] if at + 1 < len(tokens) and tokens[at + 1] in ORIENTS else "N"
                place_via(word, orient, last)
                last_via = (word, orient)
                at += 2 if at + 1 < len(tokens) and tokens[at + 1] in ORIENTS else 1
            else:
                fail(f"unknown word '{word}' (a via without a definition?)")
        return at

    def place_via(name, orient, where):
        for layer, box in vias[name]:
            lx, ly, ux, uy = turn(box, orient)
            add(layer, (where[0] + lx, where[1] + ly, where[0] + ux, where[1] + uy))

    while position < len(tokens):
        word = tokens[position]
        if word in ROUTE_KEYWORDS:
            fail(f"{word} outside a statement")
        if word != "+" and word != "NEW":
            position += 1
            continue
        keyword = tokens[position + 1] if position + 1 < len(tokens) else ""
        if word == "NEW":
            position = route(position + 1)
        elif keyword in ROUTE_KEYWORDS:
            position = route(position + 2)
        elif keyword == "SHIELD":
            position = route(position + 3)
        elif keyword == "NONDEFAULTRULE":
            rule = rules.get(tokens[position + 2])
            if rule is None:
                fail(f"no rule {tokens[position + 2]}")
            position += 3
        elif keyword == "RECT" and special:
            layer = tokens[position + 2]
            (x1, y1), _, after = point(position + 3, (0.0, 0.0))
            (x2, y2), _, after = point(after, (x1, y1))
            add(layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            position = after
        elif keyword == "POLYGON" and special:
            layer = tokens[position + 2]
            points = []
            after = position + 3
            while after < len(tokens) and tokens[after] == "(":
                here, _, after = point(after, points[-1] if points else (0.0, 0.0))
                points.append(here)
            add(layer, (min(p[0] for p in points), min(p[1] for p in points),
                        max(p[0] for p in points), max(p[1] for p in points)))
            position = after
        elif keyword == "VIA" and special:
            name = tokens[position + 2]
            if name not in vias:
                fail(f"no via {name}")
            after = position + 3
            orient = "N"
            if tokens[after] in ORIENTS:
                orient = tokens[after]
                after += 1
            while after < len(tokens) and tokens[after] == "(":
                here, _, after = point(after, (0.0, 0.0))
                place_via(name, orient, here)
            position = after
        else:
            position += 2
    return shapes


def pin_shapes(text, path, dbu, layers):
    """Pin shapes of the PINS section on the given layers, as [(pin, layer, box)] in microns."""
    match = re.search(r"^PINS\s+\d+\s*;(.*?)^END\s+PINS\b", text, re.S | re.M)
    if not match:
        raise InputError(f"{path}: no PINS section")
    found = []
    for entry in match.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        for port in re.split(r"\+\s+PORT\b", entry):
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            for layer, *box in re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+|\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)*"
                                          r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                if layer not in layers:
                    continue
                if not place:
                    raise InputError(f"{path}: pin {name.group(1)} on {layer} is not placed")
                lx, ly, ux, uy = turn(tuple(int(v) / dbu for v in box), place.group(3))
                x, y = int(place.group(1)) / dbu, int(place.group(2)) / dbu
                found.append((name.group(1), layer, (x + lx, y + ly, x + ux, y + uy)))
    return found


# FIGURES

def utilization(design, sizes, sites, blocks):
    core = core_box(design, sizes, sites, blocks)
    cells = macros = 0.0
    macro_count = 0
    for comp in design["components"].values():
        master = comp["master"]
        if master not in sizes:
            raise InputError(f"{design['path']}: no LEF for master {master}")
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        if master in blocks:
            macros += width * height
            macro_count += 1
        else:
            cells += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return cells, macros, macro_count, core_area, 100 * (cells + macros) / core_area


def bands_of(die, width, pitch):
    lx, _, ux, _ = die
    bands = []
    x = lx
    while x < ux - 1e-9:
        bands.append((x, min(x + width, ux)))
        x += pitch
    return bands


def reservation(text, path, design, settings, layer_widths, vias, dbu):
    width = float(settings["band_width"])
    pitch = float(settings["band_pitch"])
    band_layers = settings["band_layers"].strip("{}").split()
    track_layer = band_layers[0]
    tracks = []
    for start, count, step in re.findall(rf"^TRACKS\s+X\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+{track_layer}\b",
                                         text, re.M):
        tracks += [(int(start) + i * int(step)) / dbu for i in range(int(count))]
    if not tracks:
        raise InputError(f"{path}: no north-south {track_layer} tracks")
    tracks = sorted(set(tracks))
    bands = bands_of(design["die"], width, pitch)
    shapes = wiring_shapes(text, path, dbu, band_layers, layer_widths, vias)
    shapes += pin_shapes(text, path, dbu, band_layers)
    intruders = [s for s in shapes if any(s[2][2] > low + 1e-9 and s[2][0] < high - 1e-9 for low, high in bands)]
    half = layer_widths[track_layer] / 2
    spans = sorted((s[2][0], s[2][2]) for s in shapes)
    in_bands = [t for t in tracks if any(low <= t <= high for low, high in bands)]
    free = [t for t in in_bands if not any(x1 < t + half and x2 > t - half for x1, x2 in spans)]
    return {"bands": bands, "width": width, "pitch": pitch, "layers": band_layers, "tracks": len(tracks),
            "in_bands": len(in_bands), "free": len(free), "share": 100 * len(free) / len(tracks),
            "shapes": len(shapes), "intruders": intruders}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-def", required=True, help="the slice layout judged against its target")
    parser.add_argument("--slice-final-def", help="a later slice layout, reported only")
    parser.add_argument("--engine-def", required=True, help="the engine layout of the M7 check")
    parser.add_argument("--engine-placed-def", help="an earlier engine layout, reported only")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", action="append", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--slice-config", required=True, help="the slice's flow settings (core_utilization)")
    parser.add_argument("--engine-config", required=True, help="the engine's flow settings (band_*)")
    parser.add_argument("--points", type=float, default=2.0, help="allowed distance from the slice's target")
    parser.add_argument("--share", type=float, default=100 / 3, help="least M7 share kept free, percent")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    misses = []
    try:
        for path in [args.slice_def, args.engine_def, args.tech_lef, args.slice_lef] + args.cell_lef + args.macro_lef:
            if not os.path.isfile(path):
                raise InputError(f"can't read {path}")
        sizes, sites = read_lef_sizes(args.cell_lef + args.macro_lef + [args.slice_lef])
        _, slice_settings = read_settings(args.slice_config)
        _, engine_settings = read_settings(args.engine_config)
        for key in ("band_width", "band_pitch", "band_layers"):
            if key not in engine_settings:
                raise InputError(f"{args.engine_config}: no {key}")
        if "core_utilization" not in slice_settings:
            raise InputError(f"{args.slice_config}: no core_utilization")
        target = 100 * float(slice_settings["core_utilization"])
        layer_widths, tech_vias = read_tech(args.tech_lef)
        slice_text = read_text(args.slice_lef)
        slice_master = re.search(r"^MACRO\s+(\S+)", slice_text, re.M).group(1)
        macro_masters = [name for path in args.macro_lef for name in re.findall(r"^MACRO\s+(\S+)", read_text(path), re.M)]

        rows = []
        layouts = [("rsv_slice", args.slice_def, macro_masters, True), ("rsv_slice", args.slice_final_def, macro_masters, False),
                   ("rsv_engine", args.engine_placed_def, [slice_master], False), ("rsv_engine", args.engine_def, [slice_master], False)]
        for level, path, blocks, judged in layouts:
            if path is None:
                continue
            design = read_def(path)
            cells, macros, count, core, measured = utilization(design, sizes, sites, blocks)
            if judged:
                ok = abs(measured - target) <= args.points
                verdict = "met" if ok else "MISSED"
                goal = f"{target:.1f} +/- {args.points:.1f}"
                if not ok:
                    misses.append(f"{level} utilization {measured:.2f}% in {path}, target {goal}%")
            else:
                verdict, goal = "reported", "-"
            rows.append((level, os.path.basename(path), f"{cells:.1f}", f"{macros:.1f} ({count})", f"{core:.1f}",
                         f"{measured:.2f}%", goal, verdict))
        lines.append("Utilization: standard cells and taps with the macros (the slices at the engine) over the core; "
                     "fill and decap cells left out")
        lines += table(("level", "layout", "cells um2", "macros um2 (count)", "core um2", "utilization", "target %",
                        "verdict"), rows)
        lines.append("")
        lines += [f"  {level} {os.path.basename(path)}: {path}" for level, path, _, _ in layouts if path]
        lines.append("")

        text = read_text(args.engine_def)
        dbu = float(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M).group(1))
        vias = dict(tech_vias)
        vias.update(read_def_vias(text, args.engine_def, dbu))
        design = read_def(args.engine_def)
        figures = reservation(text, args.engine_def, design, engine_settings, layer_widths, vias, dbu)
        band_layers = "/".join(figures["layers"])
        abstract_layers = sorted(set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", slice_text, re.M)) & set(figures["layers"]))
        share_ok = figures["share"] >= args.share - 1e-9
        if not share_ok:
            misses.append(f"M7 share kept free {figures['share']:.2f}%, below {args.share:.1f}%")
        if figures["intruders"]:
            net, layer, box = figures["intruders"][0]
            misses.append(f"{len(figures['intruders'])} engine shapes on {band_layers} in the bands, such as {net} "
                          f"on {layer} at x {box[0]:.3f} to {box[2]:.3f}")
        if abstract_layers:
            misses.append(f"the slice's abstract has shapes on {', '.join(abstract_layers)}")
        lines.append(f"M7 reservation of rsv_engine in {args.engine_def}")
        lines.append(f"  {len(figures['bands'])} north-south bands of {figures['width']} um at {figures['pitch']} um "
                     f"from the die's west edge (from {args.engine_config}), kept free on {band_layers}")
        lines += table(("figure", "value", "target", "verdict"), [
            (f"{figures['layers'][0]} tracks over the outline", figures["tracks"], "-", "-"),
            ("tracks inside the bands", figures["in_bands"], "-", "-"),
            ("tracks inside the bands and free of every engine shape", figures["free"], "-", "-"),
            ("share kept free", f"{figures['share']:.2f}%", f">= {args.share:.1f}%", "met" if share_ok else "MISSED"),
            (f"engine shapes on {band_layers} (wires, vias, pins)", figures["shapes"], "-", "-"),
            ("of them inside a band", len(figures["intruders"]), "0", "met" if not figures["intruders"] else "MISSED"),
            (f"slice abstract shapes on {band_layers}", len(abstract_layers), "0", "met" if not abstract_layers else "MISSED"),
        ])
        lines.append("")
        if misses:
            lines.append("Misses")
            lines += [f"  {miss}" for miss in misses]
            lines.append("")
        lines.append(f"LEVEL FIGURES {'FAIL' if misses else 'PASS'}")
        status = 1 if misses else 0
    except (InputError, AttributeError, KeyError, ValueError, IndexError) as error:
        lines = [f"LEVEL FIGURES ERROR: {type(error).__name__}: {error}"]
        status = 2
    with open(args.out, "w") as f:
        f.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    out = ["  " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    out.append("  " + "  ".join("-" * width for width in widths))
    out += ["  " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return out


if __name__ == "__main__":
    sys.exit(main())
