#!/usr/bin/env python3
"""Result of a level's routed layout, for CI: fails on a net without wiring, a router DRC violation or
negative slack that the pending list does not name (a row LEVEL:slack, or route:LEVEL where the flow's own
extraction reads a miss that sign-off's does not).

Inputs are the level's final DEF, the router's DRC reports (one for each detailed route the layout went
through) and the final stage's timing reports as the flow writes them:

    slow   setup worst     -6.8  total      -13.5  (ps)
    func  slow setup worst     -6.8  total      -13.5  (ps)
    slow setup target -10.0: met

A line of a timing report that matches neither form, a DRC report that is not empty but lists no
violation, and a file that can't be read are failures, never a pass.
"""
import argparse
import re
import sys

SLACK = re.compile(r"^(?:(?P<mode>[A-Za-z_]\w*)\s+)?(?P<corner>[A-Za-z_]\w*)\s+(?P<check>setup|hold)\s+worst\s+"
                   r"(?P<worst>-?\d+(?:\.\d+)?)\s+total\s+(?P<total>-?\d+(?:\.\d+)?)\s+\(ps\)$")
TARGET = re.compile(r"^\w+ setup target -?\d+(?:\.\d+)?: (met|missed)$")
VIOLATION = re.compile(r"^\s*violation type:", re.IGNORECASE)


def read_text(path, problems):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        problems.append(f"can't read {path}: {error.strerror}")
        return None


def pending_checks(path, level, problems):
    """The checks of LEVEL that the pending list names: rows 'LEVEL:check reason', and 'route:LEVEL reason'
    for the flow's own slack, which the sign-off command reads as another configuration's row."""
    text = read_text(path, problems)
    checks = set()
    if text is None:
        return checks
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        name = line.split()[0]
        if ":" not in name:
            continue
        row_level, check = name.split(":", 1)
        if row_level == level:
            checks.add(check)
        elif row_level == "route" and check == level:
            checks.add("route")
    return checks


def unrouted_nets(def_path, problems):
    """Nets of the NETS section with two or more connections and no wiring; None if unreadable."""
    text = read_text(def_path, problems)
    if text is None:
        return None
    match = re.search(r"^NETS\s+(\d+)\s*;(.*?)^END NETS", text, re.MULTILINE | re.DOTALL)
    if not match:
        problems.append(f"{def_path}: no NETS section")
        return None
    declared = int(match.group(1))
    statements = [s for s in re.split(r";\s*\n", match.group(2)) if s.strip()]
    seen = 0
    unrouted = []
    for statement in statements:
        body = statement.strip()
        if not body.startswith("-"):
            problems.append(f"{def_path}: unparsed net statement '{body[:60]}'")
            continue
        seen += 1
        head = body.split("+", 1)[0]
        name = head.split()[1]
        connections = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", head))
        wired = re.search(r"\+\s*(ROUTED|FIXED|COVER)\b", body)
        if connections >= 2 and not wired:
            unrouted.append(name)
    if seen != declared:
        problems.append(f"{def_path}: NETS declares {declared} nets, {seen} were read")
    return unrouted


def drc_violations(paths, problems):
    total = 0
    for path in paths:
        text = read_text(path, problems)
        if text is None:
            continue
        count = sum(1 for line in text.splitlines() if VIOLATION.match(line))
        if text.strip() and count == 0:
            problems.append(f"{path}: not empty, yet no violation could be read from it")
        total += count
    return total


def slacks(paths, problems):
    rows = []
    for path in paths:
        text = read_text(path, problems)
        if text is None:
            continue
        read = 0
        for line in text.splitlines():
            line = line.strip()
            if not line:
                continue
            match = SLACK.match(line)
            if match:
                rows.append((path, match.group("mode") or "-", match.group("corner"), match.group("check"),
                             float(match.group("worst")), float(match.group("total"))))
                read += 1
            elif not TARGET.match(line):
                problems.append(f"{path}: unparsed line '{line}'")
        if read == 0:
            problems.append(f"{path}: no slack line")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--drc-report", action="append", default=[], required=True)
    parser.add_argument("--timing-report", action="append", default=[], required=True)
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    problems = []
    misses = []
    listed = []
    unrouted = unrouted_nets(args.def_path, problems)
    if unrouted:
        misses.append(f"{len(unrouted)} nets without wiring, first {', '.join(unrouted[:5])}")
    violations = drc_violations(args.drc_report, problems)
    if violations:
        misses.append(f"{violations} router DRC violations")
    pending = pending_checks(args.pending, args.level, problems)
    rows = slacks(args.timing_report, problems)
    for path, mode, corner, check, worst, total in rows:
        if worst < 0:
            text = f"{mode} {corner} {check} {worst:+.1f} ps (total {total:.1f} ps) in {path}"
            (listed if pending & {"slack", "route"} else misses).append(text)

    print(f"route check of {args.level}")
    print(f"  nets without wiring: {'unread' if unrouted is None else len(unrouted)}")
    print(f"  router DRC violations: {violations} in {len(args.drc_report)} reports")
    print(f"  slack lines read: {len(rows)}")
    for text in listed:
        print(f"  listed in pending: {text}")
    for text in misses:
        print(f"  MISS: {text}")
    for text in problems:
        print(f"  ERROR: {text}")
    if misses or problems:
        print("ROUTE CHECK FAIL")
        return 1
    print("ROUTE CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
