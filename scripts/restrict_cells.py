#!/usr/bin/env python3

import argparse
import concurrent.futures
import gzip
import hashlib
import io
import json
import os
import re
import sys

VT_BY_FILE = {"RVT": "R", "LVT": "L", "SLVT": "SL", "SRAM": "SRAM"}
FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
CORNERS = ("SS", "TT", "FF")

LIB_NAME = re.compile(
    r"^asap7sc7p5t_(?P<family>AO|INVBUF|OA|SEQ|SIMPLE)_(?P<vt>RVT|LVT|SLVT|SRAM)_"
    r"(?P<corner>SS|TT|FF)_nldm_(?P<date>\d+)\.lib(?:\.gz)?$")
LEF_NAME = re.compile(r"^asap7sc7p5t_28_(?P<vt>R|L|SL|SRAM)_1x_\d+a?\.lef$")
CELL_NAME = re.compile(r"^(?P<base>.+?)_ASAP7_75t_(?P<vt>R|L|SL|SRAM)$")

# Not logic cells: they stay whatever their drive suffix says.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL|TIEHI|TIELO)")
# Drive suffix of an ASAP7 base name: x<digits>[p<digits>] or xp<digits>, then
# optional letters (f, DC, b); fractional drive is the 'xp' form.
DRIVE = re.compile(r"x(?P<int>\d*)(?:p(?P<frac>\d+))?(?P<tail>[A-Za-z]*)$")
AOI_OAI = re.compile(r"^(AOI|OAI)(?P<groups>\d+)x")

RULES = ("fractional_drive", "aoi_oai_3group", "slvt_sequential")
RULE_TEXT = {
    "fractional_drive": "logic cell with a drive below x1 (the 'xp' suffix)",
    "aoi_oai_3group": "AOI or OAI with a three-input group (a 3 among its group digits)",
    "slvt_sequential": "SLVT flip-flop, latch or clock gate",
}


class KitError(Exception):
    """A kit file that can't be read as expected."""


# ---------------------------------------------------------------- Liberty

# Strings and comments are tokens of their own so that braces inside them do
# not count; a lone quote or comment start is an unterminated one.
LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}]|"|/\*', re.S)
GROUP_HEAD = re.compile(r'([A-Za-z_][\w.]*)\s*\(\s*"?([^")]*?)"?\s*\)\s*$', re.S)
SEQUENTIAL = re.compile(r"(?:^|[\s;{}])(?:ff|ff_bank|latch|latch_bank)\s*\(|clock_gating_integrated_cell\s*:")


def line_of(text, pos):
    return text.count("\n", 0, pos) + 1


def parse_liberty(path, text):
    """Returns (library name, [(cell, start, end, sequential)]) for the cells of
    the one library group; spans cover whole lines."""
    depth = 0
    library = None
    lib_end = None
    cells = []
    open_cell = None            # (name, start)
    last_delim = 0               # end of the last brace token at depth <= 1
    for m in LIB_TOKEN.finditer(text):
        tok = m.group()
        if tok == '"' or tok == "/*":
            raise KitError(f"{path}:{line_of(text, m.start())}: unterminated "
                           f"{'string' if tok == chr(34) else 'comment'}")
        if tok[0] in '"/':
            continue
        if tok == "{":
            if depth == 0:
                if library is not None:
                    raise KitError(f"{path}:{line_of(text, m.start())}: a second top-level group")
                head = strip_comments(text[last_delim:m.start()])
                hm = GROUP_HEAD.search(head)
                if not hm or hm.group(1) != "library":
                    raise KitError(f"{path}:{line_of(text, m.start())}: expected 'library (NAME) {{'")
                library = hm.group(2)
            elif depth == 1:
                start = group_start(text, last_delim, m.start())
                head = strip_comments(text[start:m.start()])
                hm = GROUP_HEAD.search(head)
                if not hm:
                    raise KitError(f"{path}:{line_of(text, m.start())}: a group without a header")
                if hm.group(1) == "cell":
                    if not hm.group(2):
                        raise KitError(f"{path}:{line_of(text, m.start())}: a cell without a name")
                    open_cell = (hm.group(2), line_start(text, start))
            depth += 1
        else:
            depth -= 1
            if depth < 0:
                raise KitError(f"{path}:{line_of(text, m.start())}: '}}' without a group")
            if depth == 1 and open_cell is not None:
                name, start = open_cell
                end = line_end(text, m.end())
                body = text[start:end]
                cells.append((name, start, end, bool(SEQUENTIAL.search(body))))
                open_cell = None
            if depth == 0:
                lib_end = m.end()
        if depth <= 1:
            last_delim = m.end()
    if library is None:
        raise KitError(f"{path}: no library group")
    if depth != 0:
        raise KitError(f"{path}: the library group is not closed ({depth} open)")
    rest = strip_comments(text[lib_end:]).strip()
    if rest:
        raise KitError(f"{path}:{line_of(text, lib_end)}: text after the library group")
    if not cells:
        raise KitError(f"{path}: the library holds no cell")
    return library, cells


def strip_comments(text):
    return re.sub(r"/\*.*?\*/", " ", text, flags=re.S)


def group_start(text, lo, brace):
    """Start of the header of the group that opens at brace: after the last
    statement end (';') that lies outside a comment, or at lo."""
    seg = text[lo:brace]
    masked = re.sub(r"/\*.*?\*/", lambda c: " " * len(c.group()), seg, flags=re.S)
    masked = re.sub(r'"(?:[^"\\]|\\.)*"', lambda c: " " * len(c.group()), masked, flags=re.S)
    semi = masked.rfind(";")
    return lo + semi + 1 if semi >= 0 else lo


def line_start(text, pos):
    while pos < len(text) and text[pos] in " \t\r\n":
        pos += 1
    nl = text.rfind("\n", 0, pos)
    head = text[nl + 1:pos]
    return nl + 1 if head.strip() == "" else pos


def line_end(text, pos):
    while pos < len(text) and text[pos] in " \t\r":
        pos += 1
    if pos < len(text) and text[pos] == "\n":
        pos += 1
    return pos


def read_text(path):
    try:
        if path.endswith(".gz"):
            with gzip.open(path, "rb") as f:
                data = f.read()
        else:
            with open(path, "rb") as f:
                data = f.read()
    except (OSError, EOFError, gzip.BadGzipFile) as e:
        raise KitError(f"{path}: cannot read: {e}")
    try:
        return data.decode("utf-8")
    except UnicodeDecodeError:
        return data.decode("latin-1")


def scan_liberty(path):
    """Worker: parse one kit Liberty; returns its cells (name, sequential)."""
    text = read_text(path)
    library, cells = parse_liberty(path, text)
    return path, library, [(c[0], c[3]) for c in cells]


def write_liberty(job):
    """Worker: write one restricted Liberty; returns (out, kept, removed, sha)."""
    src, out, removed = job
    text = read_text(src)
    library, cells = parse_liberty(src, text)
    parts = []
    pos = 0
    kept = []
    gone = []
    for name, start, end, _ in cells:
        if name in removed:
            parts.append(text[pos:start])
            pos = end
            gone.append(name)
        else:
            kept.append(name)
    parts.append(text[pos:])
    if not kept:
        return src, None, kept, gone, None
    result = "".join(parts)
    # The result must parse again and hold exactly the kept cells.
    _, again = parse_liberty(out, result)
    if [c[0] for c in again] != kept:
        raise KitError(f"{out}: the restricted library does not hold the kept cells")
    data = result.encode("utf-8")
    tmp = out + ".tmp"
    if out.endswith(".gz"):
        buf = io.BytesIO()
        with gzip.GzipFile(filename="", mode="wb", fileobj=buf, mtime=0, compresslevel=6) as g:
            g.write(data)
        blob = buf.getvalue()
    else:
        blob = data
    with open(tmp, "wb") as f:
        f.write(blob)
    os.replace(tmp, out)
    return src, out, kept, gone, hashlib.sha256(blob).hexdigest()


# ---------------------------------------------------------------- LEF

def parse_lef(path, text):
    """Returns [(macro, start, end)] with spans over whole lines; checks that
    every MACRO closes and that the file ends with END LIBRARY."""
    lines = text.splitlines(keepends=True)
    macros = []
    offset = 0
    current = None
    ended = False
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if words:
            if ended:
                raise KitError(f"{path}:{number}: text after END LIBRARY")
            if current is None:
                if words[0] == "MACRO":
                    if len(words) != 2:
                        raise KitError(f"{path}:{number}: malformed MACRO line")
                    current = (words[1], offset, number)
                elif words[:2] == ["END", "LIBRARY"]:
                    ended = True
            elif words[0] == "END" and len(words) == 2 and words[1] == current[0]:
                macros.append((current[0], current[1], offset + len(line)))
                current = None
            elif words[0] == "MACRO":
                raise KitError(f"{path}:{number}: MACRO {words[1]} inside MACRO {current[0]} "
                               f"(line {current[2]})")
        offset += len(line)
    if current is not None:
        raise KitError(f"{path}:{current[2]}: MACRO {current[0]} has no END")
    if not ended:
        raise KitError(f"{path}: no END LIBRARY")
    if not macros:
        raise KitError(f"{path}: no MACRO")
    return macros


def write_lef(src, out, removed):
    text = read_text(src)
    macros = parse_lef(src, text)
    parts, pos, kept, gone = [], 0, [], []
    for name, start, end in macros:
        if name in removed:
            parts.append(text[pos:start])
            pos = end
            gone.append(name)
        else:
            kept.append(name)
    parts.append(text[pos:])
    result = "".join(parts)
    if [m[0] for m in parse_lef(out, result)] != kept:
        raise KitError(f"{out}: the restricted LEF does not hold the kept macros")
    blob = result.encode("utf-8")
    with open(out + ".tmp", "wb") as f:
        f.write(blob)
    os.replace(out + ".tmp", out)
    return kept, gone, [m[0] for m in macros], hashlib.sha256(blob).hexdigest()


# ---------------------------------------------------------------- rules

def rules_for(name, vt, sequential):
    """The rules that remove this cell (empty: it stays)."""
    m = CELL_NAME.match(name)
    base = m.group("base") if m else name
    hits = []
    if PHYSICAL.match(base):
        return hits
    d = DRIVE.search(base)
    if d and d.group("int") in ("", "0") and d.group("frac"):
        hits.append("fractional_drive")
    a = AOI_OAI.match(base)
    if a and "3" in a.group("groups"):
        hits.append("aoi_oai_3group")
    if vt == "SL" and sequential:
        hits.append("slvt_sequential")
    return hits


def main():
    ap = argparse.ArgumentParser(description='Write the restricted ASAP7 cell views of Fisher-RSV from the installed kit.')
    ap.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                  "platforms", "asap7"),
                    help="the installed platform (default $FLOW_HOME/platforms/asap7)")
    ap.add_argument("--out", required=True, help="output folder, e.g. build/lib")
    ap.add_argument("-j", "--jobs", type=int, default=8, help="worker processes (at most 8)")
    args = ap.parse_args()
    jobs = max(1, min(8, args.jobs))

    lib_dir = os.path.join(args.kit, "lib", "NLDM")
    lef_dir = os.path.join(args.kit, "lef")
    try:
        lib_names = sorted(n for n in os.listdir(lib_dir) if LIB_NAME.match(n))
        lef_names = sorted(n for n in os.listdir(lef_dir) if LEF_NAME.match(n))
    except OSError as e:
        sys.exit(f"restrict_cells: cannot list the kit: {e}")
    # Every family at every corner and Vt must be there.
    have = {(LIB_NAME.match(n).group("family"), LIB_NAME.match(n).group("vt"),
             LIB_NAME.match(n).group("corner")) for n in lib_names}
    missing = [f"{f}_{v}_{c}" for f in FAMILIES for v in VT_BY_FILE for c in CORNERS
               if (f, v, c) not in have]
    if missing:
        sys.exit(f"restrict_cells: the kit lacks Liberty for {', '.join(missing)}")
    if sorted(LEF_NAME.match(n).group("vt") for n in lef_names) != sorted(VT_BY_FILE.values()):
        sys.exit(f"restrict_cells: expected one cell LEF per Vt in {lef_dir}, found {lef_names}")

    os.makedirs(args.out, exist_ok=True)
    lib_paths = [os.path.join(lib_dir, n) for n in lib_names]

    # Pass 1: which cells exist, and which are sequential, in any corner.
    cell_vt = {}
    sequential = {}
    cells_of = {}
    try:
        with concurrent.futures.ProcessPoolExecutor(max_workers=jobs) as pool:
            for path, library, cells in pool.map(scan_liberty, lib_paths):
                vt = VT_BY_FILE[LIB_NAME.match(os.path.basename(path)).group("vt")]
                cells_of[path] = [c for c, _ in cells]
                for name, seq in cells:
                    cm = CELL_NAME.match(name)
                    if not cm or cm.group("vt") != vt:
                        raise KitError(f"{path}: cell {name} does not carry the file's Vt ({vt})")
                    cell_vt[name] = vt
                    sequential[name] = sequential.get(name, False) or seq
    except KitError as e:
        sys.exit(f"restrict_cells: {e}")

    # The cell sets of one family and Vt must agree over the corners.
    groups = {}
    for path in lib_paths:
        m = LIB_NAME.match(os.path.basename(path))
        groups.setdefault((m.group("family"), m.group("vt")), []).append(path)
    for key, paths in sorted(groups.items()):
        first = set(cells_of[paths[0]])
        for p in paths[1:]:
            if set(cells_of[p]) != first:
                sys.exit(f"restrict_cells: {os.path.basename(p)} and {os.path.basename(paths[0])} "
                         f"hold different cells")

    # LEF macros, for the physical-only cells and the cross-check.
    lef_macros = {}
    try:
        for n in lef_names:
            path = os.path.join(lef_dir, n)
            lef_macros[n] = [m[0] for m in parse_lef(path, read_text(path))]
    except KitError as e:
        sys.exit(f"restrict_cells: {e}")
    for n, macros in lef_macros.items():
        vt = LEF_NAME.match(n).group("vt")
        for name in macros:
            cm = CELL_NAME.match(name)
            if not cm or cm.group("vt") != vt:
                sys.exit(f"restrict_cells: {n}: macro {name} does not carry the file's Vt ({vt})")
            cell_vt.setdefault(name, vt)

    # The rules.
    removed = {}
    for name in sorted(cell_vt):
        hits = rules_for(name, cell_vt[name], sequential.get(name, False))
        if hits:
            removed[name] = hits
    by_rule = {r: sorted(c for c, h in removed.items() if r in h) for r in RULES}
    empty = [r for r in RULES if not by_rule[r]]
    if empty:
        sys.exit(f"restrict_cells: rule(s) {', '.join(empty)} match no cell of the kit: "
                 f"the kit or the rule is not what the list was written for")
    only = {r: sorted(c for c, h in removed.items() if h == [r]) for r in RULES}
    # Every SLVT sequential cell must be in the SEQ library, as the list says.
    seq_slvt = set()
    for path in lib_paths:
        m = LIB_NAME.match(os.path.basename(path))
        if m.group("family") == "SEQ" and m.group("vt") == "SLVT":
            seq_slvt.update(cells_of[path])
    stray = [c for c in by_rule["slvt_sequential"] if c not in seq_slvt]
    if stray:
        print(f"restrict_cells: note: SLVT sequential cells outside the SEQ library: {stray}")

    # Pass 2: write the views.
    manifest = {"kit": os.path.abspath(args.kit), "liberty": [], "lef": [], "skipped": []}
    lib_jobs = [(p, os.path.join(args.out, os.path.basename(p)), set(removed)) for p in lib_paths]
    try:
        with concurrent.futures.ProcessPoolExecutor(max_workers=jobs) as pool:
            results = list(pool.map(write_liberty, lib_jobs))
    except KitError as e:
        sys.exit(f"restrict_cells: {e}")
    for src, out, kept, gone, sha in results:
        m = LIB_NAME.match(os.path.basename(src))
        entry = {"family": m.group("family"), "vt": VT_BY_FILE[m.group("vt")],
                 "corner": m.group("corner"), "date": m.group("date"), "source": src,
                 "cells": len(kept), "removed": len(gone)}
        stale = os.path.join(args.out, os.path.basename(src))
        if out is None:
            if os.path.exists(stale):
                os.remove(stale)
            manifest["skipped"].append(entry)
        else:
            entry.update(path=os.path.abspath(out), sha256=sha)
            manifest["liberty"].append(entry)
    liberty_cells = set(cell for c in cells_of.values() for cell in c)
    try:
        for n in lef_names:
            kept, gone, allm, sha = write_lef(os.path.join(lef_dir, n), os.path.join(args.out, n),
                                              set(removed))
            manifest["lef"].append({"vt": LEF_NAME.match(n).group("vt"),
                                    "source": os.path.join(lef_dir, n),
                                    "path": os.path.abspath(os.path.join(args.out, n)),
                                    "macros": len(kept), "removed": len(gone), "sha256": sha})
    except KitError as e:
        sys.exit(f"restrict_cells: {e}")
    all_lef = set(m for ms in lef_macros.values() for m in ms)
    no_lef = sorted(c for c in liberty_cells if c not in all_lef and c not in removed)
    if no_lef:
        print(f"restrict_cells: warning: kept Liberty cells without a LEF macro: {no_lef}")

    # Lists.
    with open(os.path.join(args.out, "offlist.txt"), "w") as f:
        f.write("# Cells removed from the installed kit by scripts/restrict_cells.py; "
                "cell, then the rule(s) that removed it.\n")
        for r in RULES:
            f.write(f"# {r}: {RULE_TEXT[r]}\n")
        for name in sorted(removed):
            f.write(f"{name}\t{','.join(removed[name])}\n")
    with open(os.path.join(args.out, "dont_use.txt"), "w") as f:
        for name in sorted(removed):
            f.write(name + "\n")
    with open(os.path.join(args.out, "cells.tsv"), "w") as f:
        f.write("cell\tvt\tkind\n")
        for name in sorted(cell_vt):
            if name in removed:
                continue
            kind = "logic" if name in liberty_cells else "physical"
            f.write(f"{name}\t{cell_vt[name]}\t{kind}\n")

    # Summary.
    total = len(cell_vt)
    lines = [f"restricted views of {os.path.abspath(args.kit)} in {os.path.abspath(args.out)}",
             f"kit cells (all Vt flavours): {total}; removed: {len(removed)}; kept: {total - len(removed)}",
             f"{'rule':<18} {'matched':>7} {'only this rule':>14}  "
             f"{'R':>4} {'L':>4} {'SL':>4} {'SRAM':>4}"]
    for r in RULES:
        per_vt = [sum(1 for c in by_rule[r] if cell_vt[c] == v) for v in ("R", "L", "SL", "SRAM")]
        lines.append(f"{r:<18} {len(by_rule[r]):>7} {len(only[r]):>14}  "
                     + " ".join(f"{n:>4}" for n in per_vt))
    for r in RULES:
        bases = sorted({CELL_NAME.match(c).group("base") for c in by_rule[r]})
        lines.append(f"  {r}: {' '.join(bases)}")
    lines.append(f"Liberty written: {len(manifest['liberty'])} files; "
                 f"not written (no cell left): "
                 + (", ".join(os.path.basename(e['source']) for e in manifest["skipped"]) or "none"))
    lines.append(f"LEF written: {len(manifest['lef'])} files")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "summary.txt"), "w") as f:
        f.write(text)
    manifest["rules"] = {r: {"text": RULE_TEXT[r], "matched": len(by_rule[r]),
                             "only": len(only[r])} for r in RULES}
    manifest["liberty"].sort(key=lambda e: os.path.basename(e["path"]))
    manifest["skipped"].sort(key=lambda e: os.path.basename(e["source"]))
    with open(os.path.join(args.out, "manifest.json"), "w") as f:
        json.dump(manifest, f, indent=1, sort_keys=True)
        f.write("\n")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
