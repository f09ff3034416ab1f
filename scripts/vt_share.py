#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a dpd_adapter netlist."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

LIMIT = 0.25
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)", re.M)
CELL = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
MACROS = ("fakeram",)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def fail(message):
    print(f"FAIL: vt_share, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="final Verilog netlist")
    args = parser.parse_args()
    if not args.netlist.is_file():
        fail(f"no netlist {args.netlist}")
    text = args.netlist.read_text()

    # CELLS BY FLAVOUR
    modules = set(MODULE.findall(text))
    flavours = Counter()
    physical = 0
    for master, _ in INSTANCE.findall(text):
        if master in KEYWORDS or master in modules or master.startswith(MACROS):
            continue
        cell = CELL.match(master)
        if not cell:
            fail(f"cell {master} is neither an ASAP7 cell nor a macro")
        if cell.group(1).startswith(PHYSICAL):
            physical += 1
            continue
        flavours[cell.group(2)] += 1
    total = sum(flavours.values())
    if total == 0:
        fail(f"no standard cell found in {args.netlist}")

    # TABLE
    share = flavours["SL"] / total
    print(f"standard cells of {args.netlist.name}, without {physical} tap, fill and decap cells")
    print()
    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    for name, suffix in (("SLVT", "SL"), ("LVT", "L"), ("RVT", "R")):
        print(f"{name:8} {flavours[suffix]:8d} {100 * flavours[suffix] / total:6.1f}%")
    print(f"{'all':8} {total:8d}")
    print()
    if share <= LIMIT:
        print(f"PASS: vt_share, SLVT {100 * share:.1f}% (limit {100 * LIMIT:.0f}%)")
        return
    print(f"FAIL: vt_share, SLVT {100 * share:.1f}% (limit {100 * LIMIT:.0f}%)")
    sys.exit(1)


if __name__ == "__main__":
    main()
