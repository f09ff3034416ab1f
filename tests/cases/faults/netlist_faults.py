#!/usr/bin/env python3
"""Plants one fault in a final dpd_adapter netlist, in place, for the faults check of signoff."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
FLOP = ("SDFH", "SDFL", "DFF")


def stop(message):
    print(f"netlist_faults: {message}")
    sys.exit(1)


def instances(text):
    """Name, master and pins of each cell, with the span of each pin's net in the text."""
    found = {}
    for match in INSTANCE.finditer(text):
        master, name, _ = match.groups()
        pins = {}
        for pin in PIN.finditer(match.group(3)):
            start = match.start(3) + pin.start(2)
            pins[pin.group(1)] = (pin.group(2).strip(), start, start + len(pin.group(2)))
        found[name.lstrip("\\")] = (master, pins)
    return found


def replace(text, edits):
    for start, end, new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]
    return text


def net_text(net):
    return f"{net} " if net.startswith("\\") else net


# SLVT SHARE
def more_slvt(text, args):
    count = 0

    def swap(match):
        nonlocal count
        count += 1
        return f"{match.group(1)}_SL" if count % args.every == 0 else match.group(0)

    text = re.sub(r"^([ \t]*\w+_ASAP7_75t)_L(?=[ \t])", swap, text, flags=re.M)
    print(f"every {args.every} of {count} LVT cells moved to SLVT")
    return text


# FANOUT
def merged_register(text, args):
    cells = instances(text)
    loads = Counter()
    for _, pins in cells.values():
        for net, _, _ in pins.values():
            loads[net] += 1
    lane_flops = []
    for name, (master, pins) in cells.items():
        if name.startswith("g_lane") and master.startswith(FLOP):
            output = pins.get("QN") or pins.get("Q")
            if output:
                lane_flops.append((loads[output[0]] - 1, name, output[0]))
    if len(lane_flops) < 2:
        stop("fewer than two lane flops in the netlist")
    lane_flops.sort(reverse=True)
    (kept_loads, kept, kept_net), (moved_loads, moved, moved_net) = lane_flops[0], lane_flops[1]

    # Every input on the second flop's net moves to the first, as if the two copies had been merged back.
    edits = []
    for name, (_, pins) in cells.items():
        for net, start, end in pins.values():
            if net == moved_net and name != moved:
                edits.append((start, end, net_text(kept_net)))
    print(f"{len(edits)} loads of {moved} ({moved_loads} direct) moved to {kept} ({kept_loads} direct)")
    return replace(text, edits)


# SCAN CHAIN
def skipped_flop(text, args):
    chain = []
    inside = False
    for line in args.chains.read_text().splitlines():
        if not line.strip():
            continue
        if not line.startswith((" ", "\t")):
            inside = line.split()[:2] == ["chain", str(args.chain)]
        elif inside:
            chain.append(line.strip().replace("\\", ""))
    if len(chain) < 3:
        stop(f"chain {args.chain} has {len(chain)} flops in {args.chains}")
    cells = instances(text)
    middle = len(chain) // 2
    before, skipped, after = chain[middle - 1:middle + 2]
    if before not in cells or after not in cells:
        stop(f"{before} or {after} of chain {args.chain} is not in the netlist")
    output = cells[before][1].get("QN") or cells[before][1].get("Q")
    if not output or "SI" not in cells[after][1]:
        stop(f"{before} has no output or {after} no scan input")
    _, start, end = cells[after][1]["SI"]
    print(f"chain {args.chain}: {after} now shifts from {before}, which leaves out {skipped}")
    return replace(text, [(start, end, net_text(output[0]))])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    faults = parser.add_subparsers(dest="fault", required=True)
    slvt = faults.add_parser("slvt", help="move every Nth LVT cell to SLVT")
    slvt.add_argument("--every", type=int, default=3)
    slvt.set_defaults(plant=more_slvt)
    fanout = faults.add_parser("fanout", help="merge the loads of two lane flops onto one")
    fanout.set_defaults(plant=merged_register)
    scan = faults.add_parser("scan", help="stitch one flop of a chain out of the shift path")
    scan.add_argument("chains", type=Path, help="scan_chains.txt of the scan stitch step")
    scan.add_argument("--chain", type=int, default=3)
    scan.set_defaults(plant=skipped_flop)
    for fault in (slvt, fanout, scan):
        fault.add_argument("netlist", type=Path, help="netlist to change in place")
    args = parser.parse_args()
    if not args.netlist.is_file():
        stop(f"no netlist {args.netlist}")
    text = args.netlist.read_text()
    changed = args.plant(text, args)
    if changed == text:
        stop("the netlist is unchanged")
    args.netlist.write_text(changed)


if __name__ == "__main__":
    main()
