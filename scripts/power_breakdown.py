#!/usr/bin/env python3
"""Power of a sign-off run by unit and by kind of cell, from the run's power/instances.tsv."""
import argparse
import collections
import csv
import re
import sys

KINDS = [
    ("macro", re.compile(r"^fakeram")),
    ("clock gate", re.compile(r"^ICG")),
    ("register", re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")),
]
CLOCK_NAME = re.compile(r"^(clk|clkbuf|clkload|clock_gate_copy|clk_trunk|clk_macro|clk_match)")


def kind_of(name, cell):
    for kind, pattern in KINDS:
        if pattern.match(cell):
            return kind
    if CLOCK_NAME.match(name.split("/")[-1]):
        return "clock buffer"
    if cell.startswith("TAPCELL") or cell.startswith("FILLER") or cell.startswith("DECAP"):
        return "physical"
    return "logic"


UNIT = re.compile(r"^\\?(g_lane\[\d+\]\.u_lane|u_[a-z0-9_]+?)(?=[./]|$)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\?\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def unit_of(name):
    match = UNIT.match(name)
    return match.group(1) if match else "(top)"


def gated_share(netlist):
    """Register clock pins of each unit, and how many of them a clock gate drives."""
    text = open(netlist).read()
    gated_nets = set()
    registers = []
    for cell, name, body in INSTANCE.findall(text):
        pins = dict((pin, net.strip()) for pin, net in PIN.findall(body))
        if cell.startswith("ICG"):
            gated_nets.add(pins.get("GCLK"))
        elif re.match(r"(DFF|SDF|DHL|DLL)", cell):
            if "CLK" not in pins:
                sys.exit(f"FAIL: register {name} has no CLK pin")
            registers.append((name, pins["CLK"]))
    if not registers or not gated_nets:
        sys.exit("FAIL: no registers or no clock gates in the netlist")
    counts = collections.defaultdict(lambda: [0, 0])
    for name, clock in registers:
        entry = counts[unit_of(name)]
        entry[0] += 1
        entry[1] += clock in gated_nets
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a signoff run")
    parser.add_argument("--total-mw", type=float, required=True,
                        help="power_mw of the same run, which includes the fixed macro figures")
    parser.add_argument("--netlist", help="the run's final netlist, for the share of gated register clock pins")
    args = parser.parse_args()

    by_unit = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    by_kind = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    count = 0
    with open(args.instances) as table:
        rows = csv.reader(table, delimiter="\t")
        header = next(rows, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"FAIL: unexpected header {header}")
        for row in rows:
            if len(row) != 6:
                sys.exit(f"FAIL: unparsed line {row}")
            name, cell = row[0], row[1]
            try:
                parts = [float(value) * 1e3 for value in row[2:5]]
            except ValueError:
                sys.exit(f"FAIL: unparsed figures {row}")
            for table_row in (by_unit[unit_of(name)], by_kind[kind_of(name, cell)]):
                for index in range(3):
                    table_row[index] += parts[index]
            count += 1
    if count == 0:
        sys.exit("FAIL: no instances")

    liberty = sum(sum(row) for row in by_kind.values())
    print(f"instances {count}, Liberty power {liberty:.2f} mW, fixed macro figures {args.total_mw - liberty:.2f} mW")
    shares = gated_share(args.netlist) if args.netlist else {}
    for title, table in (("kind", by_kind), ("unit", by_unit)):
        extra = "  registers  gated" if shares and title == "unit" else ""
        print(f"\n{title:<18} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}  (mW){extra}")
        for key, row in sorted(table.items(), key=lambda item: -sum(item[1])):
            line = f"{key:<18} {row[0]:9.3f} {row[1]:9.3f} {row[2]:9.3f} {sum(row):9.3f}"
            if extra:
                registers, gated = shares.get(key, (0, 0))
                line += f"       {registers:9d} {100.0 * gated / registers if registers else 0.0:5.1f}%"
            print(line)


if __name__ == "__main__":
    main()
