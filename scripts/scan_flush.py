#!/usr/bin/env python3
"""Scan flush of a layout netlist: the testbench and its expected lengths, then the verdict per chain."""

import argparse
import random
import re
import sys
from pathlib import Path

PERIOD_NS = 10.0
WALK = "0000000010000000" "1111111101111111" "0011001100110011"
MIN_WINDOW = 64


# CHAIN TABLES
def read_table(path):
    """Chain number to its flops' instance names, in order."""
    chains = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:4] != ["chain", "position", "instance", "inverted_from_scan_in"]:
            raise SystemExit(f"{path}: not a chain table (header {header})")
        for number, line in enumerate(table, 2):
            if not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4:
                raise SystemExit(f"{path}:{number}: unparsed line")
            chain, position, instance, inverted = fields[:4]
            try:
                chain, position, inverted = int(chain), int(position), int(inverted)
            except ValueError:
                raise SystemExit(f"{path}:{number}: unparsed line")
            if inverted != position % 2:
                raise SystemExit(f"{path}:{number}: inversion {inverted} at position {position}")
            chains.setdefault(chain, []).append((position, instance))
    for chain, flops in chains.items():
        positions = sorted(position for position, _ in flops)
        if positions != list(range(len(positions))):
            raise SystemExit(f"{path}: chain {chain} has gaps or repeats in its positions")
    return {chain: [instance for _, instance in sorted(flops)] for chain, flops in chains.items()}


def table_spec(spec):
    """PATH, or PATH@A,B,... to place the table's chains once at each base (a block placed several times)."""
    path, _, bases = spec.partition("@")
    bases = [int(base) for base in bases.split(",")] if bases else [0]
    return path, bases


# TOP PORTS
def top_ports(netlist, top):
    ports = []
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(\[(\d+):(\d+)\]\s*)?(.*?);")
    with open(netlist) as text:
        for line in text:
            if not inside:
                if re.match(rf"^\s*module\s+{re.escape(top)}\b", line):
                    inside = True
                continue
            if re.match(r"^\s*endmodule\b", line):
                break
            found = declaration.match(line)
            if found:
                direction, _, msb, lsb, names = found.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                for name in names.split(","):
                    ports.append((name.strip(), direction, width))
            elif ports and re.match(r"^\s*(wire|reg|[A-Za-z_]\w*\s+[\\A-Za-z_])", line):
                break
    if not inside:
        raise SystemExit(f"{netlist}: no module {top}")
    if not ports:
        raise SystemExit(f"{netlist}: no port declarations in {top}")
    return ports


# NETLIST ORDER
# Each chain is traced back from its scan_out port through buffers and inverters (pin A) and scan flops
# (pin SI) to a scan_in port. The flush proves length and polarity, the trace that the table names the
# flops in the netlist's order.
def netlist_chains(netlist, top):
    text = Path(netlist).read_text()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        raise SystemExit(f"{netlist}: no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    drivers = {}
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        connections = {pin: net.strip().lstrip("\\").strip()
                       for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins)}
        for output in ("QN", "Y"):
            if connections.get(output):
                drivers[connections[output]] = (name.lstrip("\\"), cell, connections)
    for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", body, re.M):
        drivers[target.lstrip("\\")] = ("assign", "assign", {"A": source.lstrip("\\"), "Y": target})
    return drivers


def trace(drivers, chain):
    flops = []
    net = f"scan_out[{chain}]"
    while not net.startswith("scan_in["):
        if net not in drivers:
            return flops[::-1], f"stops at net {net}"
        name, cell, connections = drivers[net]
        if "SI" in connections:
            flops.append(name)
            net = connections["SI"]
        elif "A" in connections and len(connections) == 2:
            net = connections["A"]
        else:
            return flops[::-1], f"stops at {cell} {name}"
        if len(flops) > 100000:
            return flops[::-1], "loops"
    if net != f"scan_in[{chain}]":
        return flops[::-1], f"starts at {net}"
    return flops[::-1], None


def order_note(table_order, drivers, chain):
    flops, problem = trace(drivers, chain)
    if problem:
        return f"netlist chain {problem}"
    if flops == table_order:
        return "agrees"
    for position, (netlist_flop, table_flop) in enumerate(zip(flops, table_order)):
        if netlist_flop != table_flop:
            return f"differs at position {position} (netlist {netlist_flop})"
    return f"netlist chain has {len(flops)} flops"


# STIMULUS
def chain_stream(chain, cycles, seed):
    draw = random.Random(seed * 1000 + chain)
    bits = WALK + "".join(draw.choice("01") for _ in range(cycles))
    return bits[:cycles]


def write_testbench(path, top, ports, cycles, width, stimulus, observed):
    name = {port: (direction, size) for port, direction, size in ports}
    clocks = [port for port in ("clk", "clk_reg") if port in name]
    held = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "rst_reg_n": 1}
    lines = [
        "// Generated by scripts/scan_flush.py: do not edit.",
        "`timescale 1ns/1ps",
        "module rsv_scan_flush_tb;",
        "",
        f"  localparam int CYCLES = {cycles};",
        "",
    ]
    for port, direction, size in ports:
        vector = f"[{size - 1}:0] " if size > 1 else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {vector}{port};")
    lines += [
        f"  logic [{width - 1}:0] stimulus [CYCLES];",
        "  integer record;",
        "",
        "  // CLOCKS",
        "  // Shift runs every clock at 100 MHz, in phase.",
    ]
    for clock in clocks:
        lines.append(f"  initial {clock} = 1'b0;")
        lines.append(f"  always #{PERIOD_NS / 2:g} {clock} = ~{clock};")
    lines += ["", f"  {top} dut ("]
    lines.append(",\n".join(f"    .{port}({port})" for port, _, _ in ports))
    lines += ["  );", "", "  // SHIFT", "  initial begin"]
    for port, direction, size in ports:
        if direction == "input" and port not in clocks and port != "scan_in":
            lines.append(f"    {port} = {held.get(port, 0)};")
    lines += [
        "    scan_in = '0;",
        f'    $readmemh("{stimulus}", stimulus);',
        f'    record = $fopen("{observed}", "w");',
        "",
        "    // scan_in changes in the low phase and scan_out is read after both edges, so every flop delays by",
        "    // one cycle, whichever edge clocks it.",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        f"      @(posedge {clocks[0]});",
        f"      #{PERIOD_NS * 0.55:g};",
        '      $fwrite(record, "%b\\n", scan_out);',
        f"      #{PERIOD_NS * 0.05:g};",
        "      scan_in = stimulus[cycle];",
        "    end",
        "    $fclose(record);",
        '    $display("scan flush: %0d cycles recorded", CYCLES);',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    Path(path).write_text("\n".join(lines))


def generate(args):
    lengths = {}
    sources = {}
    orders = {}
    for spec in args.table:
        path, bases = table_spec(spec)
        table = read_table(path)
        placed = "@" in spec
        if placed and not args.block_netlist:
            raise SystemExit(f"{spec}: a placed table needs --block-netlist")
        drivers = netlist_chains(args.block_netlist if placed else args.netlist,
                                 args.block_top if placed else args.top)
        notes = {chain: order_note(order, drivers, chain) for chain, order in table.items()}
        for base in bases:
            for chain, order in table.items():
                port_bit = base + chain
                if port_bit in lengths:
                    raise SystemExit(f"chain {port_bit} is in more than one table")
                lengths[port_bit] = len(order)
                sources[port_bit] = f"{path} chain {chain}"
                orders[port_bit] = notes[chain]

    ports = top_ports(args.netlist, args.top)
    width = {port: size for port, direction, size in ports}
    for needed in ("scan_in", "scan_out", "scan_en", "test_mode", "clk"):
        if needed not in width:
            raise SystemExit(f"{args.netlist}: {args.top} has no port {needed}")
    chains = width["scan_in"]
    if width["scan_out"] != chains:
        raise SystemExit(f"{args.top}: scan_in and scan_out differ in width")

    # Every port bit is flushed, and a bit without a chain in the tables fails in the check.
    longest = max(lengths.values(), default=0)
    cycles = longest + args.extra
    streams = [chain_stream(chain, cycles, args.seed) for chain in range(chains)]

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    stimulus = out / "scan_flush_stimulus.hex"
    with open(stimulus, "w") as text:
        text.write("// Generated by scripts/scan_flush.py: do not edit.\n")
        for cycle in range(cycles):
            word = "".join(streams[chain][cycle] for chain in reversed(range(chains)))
            text.write(f"{int(word, 2):0{(chains + 3) // 4}x}\n")
    with open(out / "scan_flush_expected.tsv", "w") as text:
        text.write("# Generated by scripts/scan_flush.py: do not edit.\n")
        text.write("chain\tlength\tpolarity\torder\tsource\n")
        for chain in range(chains):
            if chain in lengths:
                text.write(f"{chain}\t{lengths[chain]}\tsame\t{orders[chain]}\t{sources[chain]}\n")
            else:
                text.write(f"{chain}\t-\t-\t-\tno chain in the tables\n")
        for chain in sorted(set(lengths) - set(range(chains))):
            text.write(f"{chain}\t{lengths[chain]}\tsame\t{orders[chain]}\tbeyond scan_in[{chains - 1}:0]\n")
    write_testbench(out / "scan_flush_tb.sv", args.top, ports, cycles, chains,
                    stimulus.resolve(), (out / "scan_flush_observed.txt").resolve())
    print(f"scan flush: {chains} scan ports, {len(lengths)} chains in the tables, longest {longest}, "
          f"{cycles} shift cycles")


# CHECK
def measure(sent, seen):
    """Delay and polarity at which scan_out repeats scan_in over the rest of the record."""
    flipped = sent.translate(str.maketrans("01", "10"))
    for delay in range(len(sent) - MIN_WINDOW + 1):
        window = seen[delay:]
        if window == sent[:len(window)]:
            return delay, "same"
        if window == flipped[:len(window)]:
            return delay, "inverted"
    return None, None


def check(args):
    out = Path(args.dir)
    expected = {}
    with open(out / "scan_flush_expected.tsv") as text:
        for line in text:
            if line.startswith("#") or line.startswith("chain\t"):
                continue
            chain, length, polarity, order, source = line.rstrip("\n").split("\t")
            expected[int(chain)] = (None if length == "-" else int(length), polarity, order, source)

    stimulus = [line.strip() for line in open(out / "scan_flush_stimulus.hex") if not line.startswith("//")]
    observed_path = out / "scan_flush_observed.txt"
    observed = [line.strip().lower() for line in open(observed_path)] if observed_path.exists() else []
    chains = len(observed[0]) if observed else 0
    cycles = len(stimulus)

    rows = []
    failed = 0
    if len(observed) != cycles:
        rows.append(f"RECORD {observed_path}: {len(observed)} cycles of {cycles}")
        failed += 1
    else:
        sent = {}
        for chain in range(chains):
            sent[chain] = "".join(format(int(word, 16), f"0{chains}b")[chains - 1 - chain] for word in stimulus)
        for chain in sorted(expected):
            length, polarity, order, source = expected[chain]
            if chain >= chains:
                rows.append(f"FAIL {chain:3d}  table length {length}, no such scan port ({source})")
                failed += 1
                continue
            seen = "".join(line[chains - 1 - chain] for line in observed)
            delay, got = measure(sent[chain], seen)
            unknown = sum(1 for bit in seen[length or 0:] if bit not in "01")
            ok = length is not None and delay == length and got == polarity and unknown == 0 and order == "agrees"
            failed += not ok
            measured = "no match" if delay is None else f"{delay} {got}"
            note = f", {unknown} X/Z bits after the table length" if unknown else ""
            note += f", order {order}"
            rows.append(f"{'PASS' if ok else 'FAIL'} {chain:3d}  table {length if length else '-'}, "
                        f"measured {measured}{note}  ({source})")

    verdict = "SCAN FLUSH PASS" if failed == 0 else f"SCAN FLUSH FAIL: {failed} of {len(expected)} chains"
    with open(args.result, "w") as text:
        text.write(f"{args.title}\n")
        text.write(f"{cycles} shift cycles at {PERIOD_NS:g} ns; scan_in changes in the low phase, scan_out is "
                   f"read after both edges\n")
        text.write("\n".join(rows) + "\n")
        text.write(verdict + "\n")
    print(verdict)
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("generate")
    make.add_argument("--netlist", required=True)
    make.add_argument("--top", required=True)
    make.add_argument("--table", action="append", required=True, help="PATH or PATH@BASE,BASE,...")
    make.add_argument("--block-netlist", help="netlist of the block whose tables are placed with @")
    make.add_argument("--block-top", default="rsv_slice")
    make.add_argument("--out", required=True)
    make.add_argument("--extra", type=int, default=256, help="shift cycles beyond the longest chain")
    make.add_argument("--seed", type=int, default=1)
    verdict = commands.add_parser("check")
    verdict.add_argument("--dir", required=True)
    verdict.add_argument("--result", required=True)
    verdict.add_argument("--title", default="scan flush")
    args = parser.parse_args()
    if args.command == "generate":
        generate(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
