#!/usr/bin/env python3

import argparse
import collections
import glob
import os
import re
import sys

VTS = ("R", "L", "SL", "SRAM")
CELL_NAME = re.compile(r"^(?P<base>.+?)_ASAP7_75t_(?P<vt>R|L|SL|SRAM)$")

TOKEN = re.compile(r"""
    (?P<ws>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attr>\(\*.*?\*\))
  | (?P<esc>\\\S+)
  | (?P<id>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<num>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d[\d_]*)
  | (?P<str>"(?:[^"\\]|\\.)*")
  | (?P<dir>`[^\n]*)
  | (?P<punct>[()\[\]{};,.#:=?+\-*/&|^~!<>@$'])
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "tri0", "tri1", "wand",
                "wor", "supply0", "supply1", "assign", "parameter", "localparam", "defparam", "genvar",
                "integer", "real", "time", "specparam", "timeunit", "timeprecision", "import"}
PRIMITIVES = {"and", "nand", "or", "nor", "xor", "xnor", "buf", "not", "bufif0", "bufif1", "notif0",
              "notif1", "pullup", "pulldown"}


class NetlistError(Exception):
    pass


def tokenize(text, path):
    tokens = []
    pos = 0
    n = len(text)
    while pos < n:
        m = TOKEN.match(text, pos)
        if not m:
            line = text.count("\n", 0, pos) + 1
            raise NetlistError(f"{path}:{line}: cannot read {text[pos:pos + 20]!r}")
        kind = m.lastgroup
        if kind not in ("ws", "comment", "attr", "dir"):
            tok = m.group()
            if kind == "esc":
                tok = tok[1:]
            tokens.append((kind, tok, pos))
        pos = m.end()
    return tokens


def parse_netlist(path):
    """{module: [(cell, instance)]} for every module of the file."""
    try:
        with open(path, encoding="utf-8", errors="replace") as f:
            text = f.read()
    except OSError as e:
        raise NetlistError(f"{path}: {e}")
    tokens = tokenize(text, path)
    modules = {}
    i = 0
    n = len(tokens)

    def line(k):
        return text.count("\n", 0, tokens[min(k, n - 1)][2]) + 1

    def skip_group(k, open_, close):
        depth = 0
        while k < n:
            t = tokens[k][1]
            if t == open_:
                depth += 1
            elif t == close:
                depth -= 1
                if depth == 0:
                    return k + 1
            k += 1
        raise NetlistError(f"{path}: unbalanced '{open_}'")

    def statement_end(k):
        depth = 0
        while k < n:
            t = tokens[k][1]
            if t in "([{":
                depth += 1
            elif t in ")]}":
                depth -= 1
            elif t == ";" and depth == 0:
                return k
            k += 1
        raise NetlistError(f"{path}: statement without ';'")

    while i < n:
        kind, tok, _ = tokens[i]
        if tok in ("module", "macromodule") and kind == "id":
            if i + 1 >= n:
                raise NetlistError(f"{path}: module without a name")
            name = tokens[i + 1][1]
            if name in modules:
                raise NetlistError(f"{path}:{line(i)}: module {name} defined twice")
            k = statement_end(i + 2) + 1          # the header ends at its ';'
            insts = []
            while True:
                if k >= n:
                    raise NetlistError(f"{path}: module {name} has no endmodule")
                kind, tok, _ = tokens[k]
                if tok == "endmodule":
                    k += 1
                    break
                if tok in ("specify", "generate"):
                    end = "endspecify" if tok == "specify" else "endgenerate"
                    while k < n and tokens[k][1] != end:
                        k += 1
                    k += 1
                    continue
                if tok == ";":
                    k += 1
                    continue
                end = statement_end(k)
                if kind in ("id", "esc") and tok not in DECLARATIONS:
                    if tok in PRIMITIVES:
                        insts.append((tok, f"(primitive at line {line(k)})"))
                    else:
                        insts.extend(instances(tokens, k, end, tok, path, line))
                k = end + 1
            modules[name] = insts
            i = k
        else:
            i += 1
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def instances(tokens, k, end, cell, path, line):
    """The instances of one statement 'CELL [#(..)] NAME [range] (..) [, NAME (..)]* ;'."""
    found = []
    j = k + 1
    if j < end and tokens[j][1] == "#":
        j = skip_parens(tokens, j + 1, end, path, line)
    while j < end:
        if tokens[j][0] not in ("id", "esc"):
            raise NetlistError(f"{path}:{line(j)}: expected an instance name of {cell}")
        name = tokens[j][1]
        j += 1
        if j < end and tokens[j][1] == "[":
            while j < end and tokens[j][1] != "]":
                j += 1
            j += 1
        if j >= end or tokens[j][1] != "(":
            raise NetlistError(f"{path}:{line(j)}: expected '(' after instance {name}")
        j = skip_parens(tokens, j, end, path, line)
        found.append((cell, name))
        if j < end and tokens[j][1] == ",":
            j += 1
        elif j < end:
            raise NetlistError(f"{path}:{line(j)}: unexpected {tokens[j][1]!r} after instance {name}")
    return found


def skip_parens(tokens, j, end, path, line):
    if j >= end or tokens[j][1] != "(":
        raise NetlistError(f"{path}:{line(j)}: expected '('")
    depth = 0
    while j < end:
        t = tokens[j][1]
        if t == "(":
            depth += 1
        elif t == ")":
            depth -= 1
            if depth == 0:
                return j + 1
        j += 1
    raise NetlistError(f"{path}:{line(j)}: unbalanced '('")


def parse_def(path):
    """[(cell, instance)] of the COMPONENTS section of a DEF, physical cells included."""
    found = []
    inside = False
    try:
        with open(path, encoding="utf-8", errors="replace") as f:
            for raw in f:
                words = raw.split()
                if not words:
                    continue
                if words[0] == "COMPONENTS":
                    inside = True
                elif words[:2] == ["END", "COMPONENTS"]:
                    return found
                elif inside and words[0] == "-":
                    if len(words) < 3:
                        raise NetlistError(f"{path}: component line without a master: {raw.strip()}")
                    found.append((words[2], words[1]))
    except OSError as e:
        raise NetlistError(f"{path}: {e}")
    raise NetlistError(f"{path}: no complete COMPONENTS section")


def lef_macros(path):
    names = set()
    try:
        with open(path, encoding="utf-8", errors="replace") as f:
            for line in f:
                words = line.split("#", 1)[0].split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    except OSError as e:
        raise NetlistError(f"{path}: {e}")
    return names


def load_views(folder):
    off = {}
    kept = {}
    try:
        with open(os.path.join(folder, "offlist.txt")) as f:
            for line in f:
                line = line.split("#", 1)[0].strip()
                if line:
                    cell, *rule = line.split()
                    off[cell] = rule[0] if rule else "?"
        with open(os.path.join(folder, "cells.tsv")) as f:
            header = f.readline().split()
            if header[:3] != ["cell", "vt", "kind"]:
                raise NetlistError(f"{folder}/cells.tsv: unexpected header {header}")
            for line in f:
                cell, vt, kind = line.split()[:3]
                kept[cell] = (vt, kind)
    except OSError as e:
        raise NetlistError(f"{folder}: not a folder of restricted views ({e}); run 'make lib'")
    lefs = sorted(glob.glob(os.path.join(folder, "*.lef")))
    if not lefs:
        raise NetlistError(f"{folder}: no LEF view")
    in_lef = set()
    for p in lefs:
        in_lef |= lef_macros(p)
    both = set(off) & set(kept)
    if both:
        raise NetlistError(f"{folder}: cells both kept and removed: {sorted(both)[:5]}")
    return off, kept, in_lef


def main():
    ap = argparse.ArgumentParser(description='Instance census of one Fisher-RSV level from its gate-level netlist.')
    ap.add_argument("--netlist", required=True)
    ap.add_argument("--def", dest="def_file", help="count the placed layout's components instead, fill and taps included")
    ap.add_argument("--top", required=True)
    ap.add_argument("--level", help="name of the level in the table (default: the top)")
    ap.add_argument("--views", required=True, help="folder of the restricted views (build/lib)")
    ap.add_argument("--macro", action="append", default=[],
                    help="NAME=LEF of a macro that may stand at this level")
    ap.add_argument("--block", action="append", default=[], help="a hardened block at this level")
    ap.add_argument("--block-netlist", action="append", default=[],
                    help="NAME=NETLIST of a hardened block whose own cells are counted in its place")
    ap.add_argument("--block-def", action="append", default=[],
                    help="NAME=DEF of a hardened block whose placed components are counted in its place")
    ap.add_argument("--max-slvt", type=float, default=25.0, help="largest SLVT share, percent")
    ap.add_argument("--out", required=True)
    args = ap.parse_args()
    level = args.level or args.top

    try:
        off, kept, in_lef = load_views(args.views)
        macros = {}
        for spec in args.macro:
            name, _, lef = spec.partition("=")
            if lef and name not in lef_macros(lef):
                raise NetlistError(f"{lef}: no MACRO {name}")
            macros[name] = lef
        if args.def_file:
            modules = {args.top: parse_def(args.def_file)}
        else:
            modules = parse_netlist(args.netlist)
        for spec in args.block_netlist + args.block_def:
            name, _, path = spec.partition("=")
            if not path:
                raise NetlistError(f"{spec}: give NAME=FILE")
            if name in args.block:
                raise NetlistError(f"{name}: both a block and a block's own view")
            if spec in args.block_def:
                block_modules = {name: parse_def(path)}
            else:
                block_modules = parse_netlist(path)
            if name not in block_modules:
                raise NetlistError(f"{path}: no module {name}")
            for module, insts in block_modules.items():
                # The level's own netlist may hold an empty stub of the block; any other module that both
                # netlists define must be the same, or the count would depend on the order read.
                if module in modules and modules[module] and module != name and modules[module] != insts:
                    raise NetlistError(f"{path}: module {module} differs from the one in {args.netlist}")
                modules[module] = insts
    except NetlistError as e:
        sys.exit(f"census: {e}")
    if args.top not in modules:
        sys.exit(f"census: {args.netlist}: no module {args.top} (modules: {', '.join(sorted(modules))})")

    # Leaf instances under the top, through the netlist's own modules.
    counts = collections.Counter()
    path_of = {}
    stack = [(args.top, 1, (), "")]
    while stack:
        module, mult, trail, where = stack.pop()
        if module in trail:
            sys.exit(f"census: module {module} instantiates itself")
        for cell, inst in modules[module]:
            if cell in modules and cell not in args.block:
                stack.append((cell, mult, trail + (module,), where + inst + "/"))
            else:
                counts[cell] += mult
                path_of.setdefault(cell, where + inst)

    classes = collections.Counter()
    logic = collections.Counter()
    problems = []
    by_base = collections.defaultdict(collections.Counter)
    for cell, n in counts.items():
        if cell in off:
            classes["off-list"] += n
            problems.append(f"OFF-LIST {cell} x{n} ({off[cell]}), e.g. {path_of[cell]}")
            continue
        if cell in kept:
            vt, kind = kept[cell]
            if cell not in in_lef:
                problems.append(f"NO VIEW {cell} x{n}: in cells.tsv but in no LEF view")
            classes[vt] += n
            if kind == "logic":
                logic[vt] += n
            by_base[CELL_NAME.match(cell).group("base") if CELL_NAME.match(cell) else cell][vt] += n
            continue
        if cell in macros:
            classes["macro"] += n
            by_base[cell]["macro"] += n
            continue
        if cell in args.block:
            classes["block"] += n
            by_base[cell]["block"] += n
            continue
        classes["unknown"] += n
        problems.append(f"NO VIEW {cell} x{n}: in no restricted view, macro or block, e.g. {path_of[cell]}")

    total = sum(counts.values())
    std = sum(classes[v] for v in VTS)
    std_logic = sum(logic.values())
    slvt_all = 100.0 * classes["SL"] / total if total else 0.0
    slvt_logic = 100.0 * logic["SL"] / std_logic if std_logic else 0.0
    if slvt_all > args.max_slvt:
        problems.append(f"SLVT {slvt_all:.2f}% of all instances, above {args.max_slvt:g}%")
    if slvt_logic > args.max_slvt:
        problems.append(f"SLVT {slvt_logic:.2f}% of the logic cells, above {args.max_slvt:g}%")

    out = []
    out.append(f"census of {level} (top {args.top}) from {args.def_file or args.netlist}")
    for spec in args.block_netlist + args.block_def:
        name, _, path = spec.partition("=")
        out.append(f"block {name} counted from its own {'layout' if spec in args.block_def else 'netlist'} {path}")
    out.append(f"views: {os.path.abspath(args.views)}")
    out.append("")
    out.append(f"{'class':<22}{'instances':>10}{'share':>9}")
    rows = [("R (RVT)", classes["R"]), ("L (LVT)", classes["L"]), ("SL (SLVT)", classes["SL"]),
            ("SRAM (SRAM Vt)", classes["SRAM"]), ("SRAM macros", classes["macro"]),
            ("hardened blocks", classes["block"]), ("off-list", classes["off-list"]),
            ("in no view", classes["unknown"])]
    for label, n in rows:
        out.append(f"{label:<22}{n:>10}{(100.0 * n / total if total else 0):>8.2f}%")
    out.append(f"{'total':<22}{total:>10}")
    out.append(f"{'  standard cells':<22}{std:>10}  (logic {std_logic}, fill/tap/decap {std - std_logic})")
    out.append("")
    out.append(f"SLVT share: {slvt_all:.2f}% of all instances, {slvt_logic:.2f}% of logic cells "
               f"(limit {args.max_slvt:g}%)")
    out.append(f"off-list instances: {classes['off-list']}; instances in no view: {classes['unknown']}")
    out.append("")
    out.append(f"{'cell':<18}" + "".join(f"{v:>8}" for v in VTS + ("macro", "block")) + f"{'all':>8}")
    for base in sorted(by_base, key=lambda b: (-sum(by_base[b].values()), b)):
        c = by_base[base]
        out.append(f"{base:<18}" + "".join(f"{c[v]:>8}" if c[v] else f"{'.':>8}"
                                           for v in VTS + ("macro", "block")) + f"{sum(c.values()):>8}")
    out.append("")
    if problems:
        out.extend(problems)
        out.append(f"CENSUS FAIL {level}: {len(problems)} problem(s)")
    else:
        out.append(f"CENSUS PASS {level}")
    text = "\n".join(out) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as f:
        f.write(text)
    sys.stdout.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
