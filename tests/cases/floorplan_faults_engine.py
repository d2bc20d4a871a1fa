#!/usr/bin/env python3
"""Each fault below, made from the placed engine, must fail scripts/check_floorplan.py on its own check.

    python3 tests/cases/floorplan_faults_engine.py [--build DIR]
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
SETTINGS = os.path.join(ROOT, "flow", "rsv_engine", "config.tcl")
NUMBER = r"-?\d+"


def one(pattern, replacement, text, flags=re.M):
    changed, count = re.subn(pattern, replacement, text, flags=flags)
    return changed if count == 1 else None


def stretch_die(text):
    """The die made 10% taller, which takes the ratio to 1.36."""
    def taller(match):
        return f"{match.group(1)}{int(int(match.group(2)) * 1.1)} ) ;"
    return one(rf"^(DIEAREA\s+\(\s*{NUMBER}\s+{NUMBER}\s*\)\s+\(\s*{NUMBER}\s+)({NUMBER})\s*\)\s*;", taller, text)


def turn_slice(text):
    """u_slice_3 upright in the south row, its pins facing the die's edge."""
    return one(rf"^(\s*-\s+u_slice_3\s+rsv_slice\s+\+\s+FIXED\s+\(\s*{NUMBER}\s+{NUMBER}\s*\)\s+)FS(\s*;)",
               r"\1N\2", text)


def widen_channel(text):
    """The east column moved 4 um east, which widens both its channels past 10 um."""
    for name in ("u_slice_4", "u_slice_5"):
        text = one(rf"^(\s*-\s+{name}\s+rsv_slice\s+\+\s+FIXED\s+\(\s*)({NUMBER})",
                   lambda m: f"{m.group(1)}{int(m.group(2)) + 4000}", text) if text else None
    return text


def pin_into_band(text):
    """rdret_data[0] moved into the band at 24..32 um."""
    return one(rf"(-\s+rdret_data\[0\]\s+\+\s+NET.*?\+\s+FIXED\s+\(\s*)({NUMBER})", lambda m: f"{m.group(1)}28000",
               text, re.S)


def drop_band(text):
    """The M7 blockage of the band at 48..56 um left out."""
    return one(r"^\s*-\s+LAYER\s+M7\s+RECT\s+\(\s*48000\s+0\s*\).*\n", "", text)


def strap_in_band(text):
    """A VDD strap on M7 laid through the band at 24..32 um."""
    return one(r"^(\s*-\s+VDD\s+.*?\+\s+ROUTED\s)", r"\1M7 544 + SHAPE STRIPE ( 28000 6222 ) ( 28000 294288 )\n      NEW ",
               text, re.M | re.S)


def raise_top_layer(text):
    """The flow's top routing layer raised to M8."""
    return one(r"^set max_routing_layer M7$", "set max_routing_layer M8", text)


def merge_chains(text):
    """Chain 78 (clk_reg) appended to chain 77, which passes 1,500 flops and leaves 30 chains."""
    lines = text.splitlines()
    offset = sum(1 for line in lines[1:] if line.startswith("77\t"))
    out = [lines[0]]
    for line in lines[1:]:
        fields = line.split("\t")
        if fields[0] == "78":
            fields = ["77", str(int(fields[1]) + offset)] + fields[2:]
        out.append("\t".join(fields))
    return "\n".join(out) + "\n" if offset else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    args = parser.parse_args()
    build = os.path.abspath(args.build)
    placed_def = os.path.join(build, "rsv_engine", "placed.def")
    chains = os.path.join(build, "rsv_engine", "scan_chains.txt")

    with open(placed_def) as f:
        def_text = f.read()
    with open(SETTINGS) as f:
        settings_text = f.read()
    with open(chains) as f:
        chain_text = f.read()

    faults = [
        ("aspect_ratio", "def", stretch_die(def_text)),
        ("slices", "def", turn_slice(def_text)),
        ("channels", "def", widen_channel(def_text)),
        ("pins", "def", pin_into_band(def_text)),
        ("m7_bands", "def", drop_band(def_text)),
        ("m7_bands", "def", strap_in_band(def_text)),
        ("top_layer", "settings", raise_top_layer(settings_text)),
        ("scan_chains", "chains", merge_chains(chain_text)),
        ("m7_bands", "def", ""),
    ]
    passed = failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        for number, (check, kind, content) in enumerate(faults):
            name = f"{check} ({'missing' if content == '' else 'faulty'} {kind})"
            if content is None:
                print(f"FAIL {name}: the fault could not be made from the inputs")
                failed += 1
                continue
            inputs = {"def": placed_def, "settings": SETTINGS, "chains": chains}
            path = os.path.join(scratch, f"{number}_{check}.{kind}")
            if content:
                with open(path, "w") as f:
                    f.write(content)
            inputs[kind] = path
            run = subprocess.run([sys.executable, CHECK, "rsv_engine", "--build", build, "--def", inputs["def"],
                                  "--settings", inputs["settings"], "--chains", inputs["chains"]],
                                 capture_output=True, text=True)
            line = next((l for l in run.stdout.splitlines() if l.startswith(f"FAIL rsv_engine:{check}:")), "")
            caught = run.returncode == 1 and bool(line)
            print(f"{'PASS' if caught else 'FAIL'} {name}: exit {run.returncode}; {line or run.stdout[-200:]}")
            passed += caught
            failed += not caught
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
