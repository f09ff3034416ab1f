#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

TABLE = re.compile(r'((?:cell|rise|fall)_(?:rise|fall|transition)\([^)]*\)\s*\{\s*index_1\("([^"]*)"\);\s*values\(")([^"]*)("\);)')


def fail(message):
    sys.exit(f"handoff_liberty: {message}")


def block_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    fail("unbalanced braces")


def interpolate(index, values, load):
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--area", type=float, required=True)
    parser.add_argument("--port-load", type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("model")
    args = parser.parse_args()
    text = open(args.model).read()

    # OUTLINE AREA
    # write_timing_model gives the standard cells' area, without the semicolon. The chip counts a macro by its outline.
    text, count = re.subn(r"(\n[ \t]*area[ \t]*:[ \t]*)[0-9.]+[ \t]*;?", rf"\g<1>{args.area:.3f} ;", text, count=1)
    if count != 1:
        fail(f"no area in {args.model}")

    # CLOCK TO OUTPUT TABLES
    # write_timing_model takes the arrival at the SDC's port load, takes out the output driver's delay at the wire alone
    # and adds back its delay at the table's load, so the wire between the driver and the pin drops out. It writes
    # that wire as the output pin's capacitance. Each table is read again at its load plus the wire less the port load,
    # which gives the flat arrival at the port load and the driver's slope around it.
    edits = []
    largest = (0.0, "")
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        pin_end = block_end(text, pin.start())
        pin_text = text[pin.start():pin_end]
        if not re.search(r"direction\s*:\s*output\s*;", pin_text):
            continue
        wire = float(re.search(r"\bcapacitance\s*:\s*([0-9.]+)\s*;", pin_text)[1])
        for timing in re.finditer(r"timing\(\)\s*\{", pin_text):
            timing_start = pin.start() + timing.start()
            timing_text = text[timing_start:block_end(text, timing_start)]
            if not re.search(r"timing_type\s*:\s*(rising|falling)_edge\s*;", timing_text):
                continue
            for table in TABLE.finditer(timing_text):
                index = [float(word) for word in table[2].replace(",", " ").split()]
                old = [float(word) for word in table[3].replace(",", " ").split()]
                if len(index) < 2 or len(index) != len(old):
                    fail(f"table of {pin[1]} without a load index")
                new = [interpolate(index, old, load + wire - args.port_load) for load in index]
                shift = max(b - a for a, b in zip(old, new))
                if shift > largest[0]:
                    largest = (shift, pin[1])
                start = timing_start + table.start(3)
                edits.append((start, start + len(table[3]), ",".join(f"{value:.5f}" for value in new)))
    if not edits:
        fail(f"no clock-to-output table in {args.model}")
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(args.out, "w") as stream:
        stream.write(text)
    print(f"handoff_liberty: {len(edits)} tables read at the pin's wire, largest change {largest[0]:.2f} ps ({largest[1]})")


main()
