#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

RESULT = re.compile(r"^(VIEWS|CENSUS|EQUIV) (PASS|FAIL)\b(.*)$")


def file_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        # Read-only: the tree is shared, and a status that refreshes the index would write it.
        changed = subprocess.run(["git", "--no-optional-locks", "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.split("\n")
    except (OSError, subprocess.CalledProcessError) as error:
        return {"commit": None, "error": str(error)}
    return {"commit": head, "modified": sorted(line[3:] for line in changed if line.strip())}


def stage_of(stamp):
    """Name and digest of the stage that wrote a file, from its content stamp."""
    try:
        with open(stamp) as f:
            record = json.load(f)
        return {"stage": record["name"], "digest": record["digest"], "stamp": stamp}, None
    except (OSError, ValueError, KeyError) as error:
        return None, f"no readable stamp {stamp} ({error})"


def last_result(path):
    """(PASS or FAIL, line) from the last result line of a check's report."""
    try:
        with open(path, encoding="utf-8", errors="replace") as f:
            lines = [line.rstrip("\n") for line in f]
    except OSError as error:
        return None, f"no result ({error})"
    for line in reversed(lines):
        m = RESULT.match(line)
        if m:
            return m.group(2), line
    return None, f"{path}: no PASS or FAIL line"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="the hand-off folder")
    parser.add_argument("--file", action="append", default=[],
                        help="DEST=SOURCE[@STAMP]: copy SOURCE to DEST in the folder, from the stage of STAMP")
    parser.add_argument("--check", action="append", default=[], help="NAME=REPORT of a check that must pass")
    parser.add_argument("--proof", action="append", default=[],
                        help="LEVEL=RESULT@NETLIST: the equivalence proof must pass on exactly this netlist")
    args = parser.parse_args()

    problems = []
    files = []
    os.makedirs(args.dir, exist_ok=True)

    # VIEWS
    for spec in args.file:
        dest, _, source = spec.partition("=")
        source, _, stamp = source.partition("@")
        entry = {"file": dest, "source": source}
        if not os.path.isfile(source) or os.path.getsize(source) == 0:
            problems.append(f"{dest}: no view {source}")
            files.append(entry)
            continue
        if stamp:
            stage, error = stage_of(stamp)
            if error:
                problems.append(f"{dest}: {error}")
            else:
                entry.update(stage)
        target = os.path.join(args.dir, dest)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        entry["bytes"] = os.path.getsize(target)
        entry["sha256"] = file_sum(target)
        files.append(entry)

    # RESTRICTED VIEWS
    # Every view that the cell-list script wrote must stand in the folder unchanged.
    listed = os.path.join(args.dir, "lib", "manifest.json")
    if any(entry["file"] == "lib/manifest.json" for entry in files):
        try:
            with open(listed) as f:
                views = json.load(f)
            written = views["lef"] + views["liberty"]
        except (OSError, ValueError, KeyError) as error:
            written = []
            problems.append(f"lib/manifest.json: cannot read the views it lists ({error})")
        sums = {entry["file"]: entry.get("sha256") for entry in files}
        for view in written:
            name = "lib/" + os.path.basename(view["path"])
            if sums.get(name) != view["sha256"]:
                problems.append(f"{name}: {'differs from' if name in sums else 'missing, though listed in'} "
                                f"the cell-list script's manifest")

    # CHECKS
    checks = []
    for spec in args.check:
        name, _, report = spec.partition("=")
        status, line = last_result(report)
        checks.append({"check": name, "report": report, "result": status or "none", "line": line})
        if status != "PASS":
            problems.append(f"check {name}: {line}")

    # EQUIVALENCE
    # The proof's result names the sum of the netlist it proved.
    for spec in args.proof:
        level, _, rest = spec.partition("=")
        report, _, netlist = rest.partition("@")
        status, line = last_result(report)
        proved = None
        try:
            with open(report) as f:
                found = re.search(r"^netlist sha256 ([0-9a-f]{64})$", f.read(), re.M)
            proved = found.group(1) if found else None
        except OSError:
            pass
        current = file_sum(netlist) if os.path.isfile(netlist) else None
        checks.append({"check": f"equiv-{level}", "report": report, "result": status or "none", "line": line,
                       "netlist": netlist, "netlist_sha256": current, "proved_sha256": proved})
        if status != "PASS":
            problems.append(f"proof of {level}: {line}")
        elif proved is None or proved != current:
            problems.append(f"proof of {level}: the proof was of netlist {proved}, {netlist} is now {current}")

    source = commit()
    if not source["commit"]:
        problems.append(f"no commit for the manifest: {source['error']}")
    manifest = {"source": source, "files": files, "checks": checks, "problems": problems,
                "result": "FAIL" if problems else "PASS"}
    with open(os.path.join(args.dir, "manifest.json"), "w") as f:
        json.dump(manifest, f, indent=1)
        f.write("\n")

    size = sum(entry.get("bytes", 0) for entry in files)
    print(f"handoff: {len(files)} files, {size / 1e6:.1f} MB, in {args.dir}")
    for check in checks:
        print(f"  {check['check']:<26} {check['result']}")
    for problem in problems:
        print(f"  {problem}")
    print(f"HANDOFF {'FAIL' if problems else 'PASS'}: {len(problems)} problem(s), manifest {args.dir}/manifest.json")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
