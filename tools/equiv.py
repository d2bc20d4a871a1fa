#!/usr/bin/env python3

import argparse
import hashlib
import json
import re
import sys


# NETLIST COPY
def remove_ports(args):
    with open(args.netlist) as f:
        text = f.read()
    header = re.compile(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"equiv.py: no module {args.top} in {args.netlist}")
    end = text.find("endmodule", match.end())
    if end < 0:
        sys.exit(f"equiv.py: module {args.top} in {args.netlist} has no end")
    ports = [p.strip() for p in match.group(1).split(",")]
    missing = [p for p in args.port if p not in ports]
    if missing:
        sys.exit(f"equiv.py: {args.top} in {args.netlist} has no port {' '.join(missing)}")

    body = text[match.end():end]
    for name in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + name + ";", body)
        if count != 1:
            sys.exit(f"equiv.py: {count} output declarations of {name} in {args.top}, not one")
    kept = ",\n    ".join(p for p in ports if p not in args.port)
    with open(args.out, "w") as f:
        f.write(text[:match.start()] + f"module {args.top} ({kept});" + body + text[end:])


# RESULT
def file_sum(path):
    h = hashlib.sha256()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            h.update(block)
    return h.hexdigest()


def result(args):
    lines = [f"equivalence of {args.level}: {args.netlist} against the RTL",
             f"netlist sha256 {file_sum(args.netlist)}"]
    passed = False
    try:
        with open(args.report) as f:
            report = json.load(f)
        verdict = report["verdict"]
        lines.append(f"checker exit {args.exit}, {verdict}")
        if report.get("claim"):
            lines.append(f"claim: {report['claim']}")
        if report.get("why"):
            lines.append(f"why: {report['why']}")
        counted = report.get("counted", {})
        lines.append(f"compared: {counted.get('outputs_compared', '?')} outputs, "
                     f"{counted.get('box_pins_compared', '?')} black-box pins")
        resources = report["resources"]
        lines.append(f"wall {resources['wall_s']:.1f} s, cpu {resources['cpu_s']:.1f} s, "
                     f"peak memory {resources['peak_rss_mb']} MB")
        passed = args.exit == 0 and verdict == "EQUIVALENT" and report.get("end") == "pass"
    except (OSError, ValueError, KeyError, TypeError) as error:
        lines.append(f"checker exit {args.exit}, no readable report {args.report} ({error})")
    lines.append(f"EQUIV {'PASS' if passed else 'FAIL'} {args.level}")
    with open(args.out, "w") as f:
        f.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    ports = commands.add_parser("remove-ports", help="copy a netlist with top-level outputs turned into wires")
    ports.add_argument("--netlist", required=True)
    ports.add_argument("--top", required=True)
    ports.add_argument("--port", action="append", required=True)
    ports.add_argument("--out", required=True)

    summary = commands.add_parser("result", help="write the result file from the checker's report")
    summary.add_argument("--level", required=True)
    summary.add_argument("--netlist", required=True)
    summary.add_argument("--exit", type=int, required=True)
    summary.add_argument("--report", required=True)
    summary.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "remove-ports":
        remove_ports(args)
        return 0
    return result(args)


if __name__ == "__main__":
    sys.exit(main())
