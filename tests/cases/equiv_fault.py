#!/usr/bin/env python3
"""Copies a netlist with the AND2 gate that feeds one register's D pin, through buffers, made an OR2.

    python3 tests/cases/equiv_fault.py --netlist NETLIST --out COPY [--register tile_valid_in]

The default register is the slice's tile_valid input register, whose D is tile_valid AND the synchronous
reset, so the fault lets tile_valid through in reset and holds it high after.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--register", default="tile_valid_in")
    args = parser.parse_args()
    with open(args.netlist) as f:
        text = f.read()

    # Cells and drivers
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2).strip()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        cells[name] = (master, pins, match.start(1))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name

    flops = [name for name in cells if name.lstrip("\\").split("$")[0] == args.register and "D" in cells[name][1]]
    if len(flops) != 1:
        sys.exit(f"equiv_fault.py: {len(flops)} registers named {args.register}, not one")

    # Back from D through buffers
    net = cells[flops[0]][1]["D"]
    driver = drivers.get(net)
    while driver is not None and cells[driver][0].startswith("BUF"):
        net = cells[driver][1]["A"]
        driver = drivers.get(net)
    if driver is None or not cells[driver][0].startswith("AND2"):
        found = cells[driver][0] if driver else "a port"
        sys.exit(f"equiv_fault.py: {args.register} is fed by {found}, not by an AND2 gate")

    master, _, offset = cells[driver]
    changed = "OR2" + master[len("AND2"):]
    with open(args.out, "w") as f:
        f.write(text[:offset] + changed + text[offset + len(master):])
    print(f"{driver}: {master} made {changed}, feeding {flops[0]}")


if __name__ == "__main__":
    main()
