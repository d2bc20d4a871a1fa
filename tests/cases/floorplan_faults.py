#!/usr/bin/env python3
"""Each fault below, made from the placed slice, must fail scripts/check_floorplan.py on its own check.

    python3 tests/cases/floorplan_faults.py [--build DIR]
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
SETTINGS = os.path.join(ROOT, "flow", "rsv_slice", "config.tcl")


def turn_first_bank(text):
    """Bank 0 of slot A turned R0, its pins toward the west edge."""
    pattern = re.compile(r"^(\s*-\s+g_bank\\\[0\\\]\S*\s+fakeram7_128x64\s+\+\s+FIXED\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)FN(\s*;)",
                         re.M)
    changed, count = pattern.subn(r"\1N\2", text)
    return changed if count == 1 else None


def move_pin_north(text):
    """tile_valid moved from the south edge to the north edge."""
    die = re.search(r"^DIEAREA\s+\(\s*-?\d+\s+-?\d+\s*\)\s+\(\s*-?\d+\s+(-?\d+)\s*\)", text, re.M)
    pattern = re.compile(r"(-\s+tile_valid\s+\+\s+NET.*?\+\s+FIXED\s+\(\s*-?\d+\s+)(-?\d+)(\s*\)\s+)N(\s*;)", re.S)
    if not die:
        return None
    top = int(die.group(1))
    changed, count = pattern.subn(lambda m: f"{m.group(1)}{top - int(m.group(2))}{m.group(3)}S{m.group(4)}", text)
    return changed if count == 1 else None


def raise_top_layer(text):
    """The flow's top routing layer raised to M7."""
    changed, count = re.subn(r"^set max_routing_layer M6$", "set max_routing_layer M7", text, flags=re.M)
    return changed if count == 1 else None


def lengthen_chain(text):
    """Chain 7 merged into chain 6, which then passes 1,500 flops and leaves seven chains."""
    lines = text.splitlines()
    out = [lines[0]]
    offset = sum(1 for line in lines[1:] if line.startswith("6\t"))
    for line in lines[1:]:
        fields = line.split("\t")
        if fields[0] == "7":
            fields = ["6", str(int(fields[1]) + offset)] + fields[2:]
        out.append("\t".join(fields))
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    placed_def = os.path.join(build, "rsv_slice", "placed.def")
    chains = os.path.join(build, "rsv_slice", "scan_chains.txt")

    with open(placed_def) as f:
        def_text = f.read()
    with open(SETTINGS) as f:
        settings_text = f.read()
    with open(chains) as f:
        chain_text = f.read()

    faults = [
        ("macros", "def", turn_first_bank(def_text)),
        ("pins", "def", move_pin_north(def_text)),
        ("top_layer", "settings", raise_top_layer(settings_text)),
        ("scan_chains", "chains", lengthen_chain(chain_text)),
        ("aspect_ratio", "def", ""),
    ]
    passed = failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        for check, kind, content in faults:
            name = f"{check} ({'missing' if content == '' else 'faulty'} {kind})"
            if content is None:
                print(f"FAIL {name}: the fault could not be made from the inputs")
                failed += 1
                continue
            inputs = {"def": placed_def, "settings": SETTINGS, "chains": chains}
            path = os.path.join(scratch, f"{check}.{kind}")
            if content:
                with open(path, "w") as f:
                    f.write(content)
            inputs[kind] = path
            run = subprocess.run([sys.executable, CHECK, "rsv_slice", "--build", build, "--def", inputs["def"],
                                  "--settings", inputs["settings"], "--chains", inputs["chains"]],
                                 capture_output=True, text=True)
            caught = run.returncode == 1 and re.search(rf"^FAIL rsv_slice:{check}:", run.stdout, re.M)
            line = next((l for l in run.stdout.splitlines() if l.startswith(f"FAIL rsv_slice:{check}:")), "")
            print(f"{'PASS' if caught else 'FAIL'} {name}: exit {run.returncode}; {line or run.stdout[-200:]}")
            passed += bool(caught)
            failed += not caught
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
