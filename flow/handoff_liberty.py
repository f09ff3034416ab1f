#!/usr/bin/env python3
import argparse
import bisect
import math
import re
import sys

KINDS = ("setup", "hold", "late", "early", "late_slew", "early_slew")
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


def read_figures(path):
    figures = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 5 or words[0] not in KINDS or words[3] not in ("rise", "fall"):
            fail(f"{path} line {number} does not read: {line.strip()}")
        try:
            figures[tuple(words[:4])] = float(words[4])
        except ValueError:
            fail(f"{path} line {number} has no number: {line.strip()}")
    if not figures:
        fail(f"no figure in {path}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--area", type=float, required=True)
    parser.add_argument("--port-load", type=float, required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--early-out", required=True)
    parser.add_argument("model")
    args = parser.parse_args()
    text = open(args.model).read()
    figures = read_figures(args.figures)

    # OUTLINE AREA
    # write_timing_model gives the standard cells' area, without the semicolon. The chip counts a macro by its outline.
    text, count = re.subn(r"(\n[ \t]*area[ \t]*:[ \t]*)[0-9.]+[ \t]*;?", rf"\g<1>{args.area:.3f} ;", text, count=1)
    if count != 1:
        fail(f"no area in {args.model}")

    # CLOCK TO OUTPUT, SETUP AND HOLD
    # write_timing_model writes the wire between an output's last buffer and its pin as the pin's capacitance, and a
    # timer adds that to the load it reads the table at. Each delay table keeps the buffer's slope over the load and is
    # moved to give the flat arrival exactly at the port load plus that capacitance, late in the view and early in its
    # twin. The slew tables are the buffer's own, and the wire to the pin slows the edge further. That part is added
    # in quadrature, as timers add wire degradation, so each table gives the flat slew at the same load. Where the flat
    # slew is the smaller, by about a picosecond at a few pins, the table is only scaled down.
    # The setup and hold constraints are replaced by the derated figures of the views stage.
    late_edits = []
    early_edits = []
    counts = {"table": 0, "slew": 0, "setup": 0, "hold": 0}
    used = set()
    moves = {kind: (0.0, "") for kind in KINDS}
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        pin_end = block_end(text, pin.start())
        pin_text = text[pin.start():pin_end]
        output = re.search(r"direction\s*:\s*output\s*;", pin_text) is not None
        pin_cap = float(re.search(r"\bcapacitance\s*:\s*([0-9.]+)\s*;", pin_text)[1])
        for timing in re.finditer(r"timing\(\)\s*\{", pin_text):
            timing_start = pin.start() + timing.start()
            timing_text = text[timing_start:block_end(text, timing_start)]
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", timing_text)
            related = re.search(r'related_pin\s*:\s*"?(\w+)"?\s*;', timing_text)
            kind = kind[1] if kind else "combinational"
            if output and kind in ("rising_edge", "falling_edge"):
                for table in TABLE.finditer(timing_text):
                    name = table[0].split("(")[0]
                    slew = name.endswith("_transition")
                    edge = name.split("_")[0 if slew else 1]
                    sides = ("late_slew", "early_slew") if slew else ("late", "early")
                    keys = [(side, pin[1], related[1], edge) for side in sides]
                    if any(key not in figures for key in keys):
                        fail(f"no flat {edge} arrival of {pin[1]} from {related[1]} in {args.figures}")
                    late, early = (figures[key] for key in keys)
                    used.update(keys)
                    if early > late and not slew:
                        fail(f"early {edge} arrival of {pin[1]} ({early:.2f} ps) after the late one ({late:.2f} ps)")
                    index = [float(word) for word in table[2].replace(",", " ").split()]
                    old = [float(word) for word in table[3].replace(",", " ").split()]
                    if len(index) < 2 or len(index) != len(old):
                        fail(f"table of {pin[1]} without a load index")
                    anchor = interpolate(index, old, args.port_load + pin_cap)
                    if slew and anchor <= 0:
                        fail(f"{name} of {pin[1]} not positive at the port load")
                    start = timing_start + table.start(3)
                    counts["slew" if slew else "table"] += 1
                    for side, flat, edits in zip(sides, (late, early), (late_edits, early_edits)):
                        if not slew:
                            new = [value - anchor + flat for value in old]
                        else:
                            wire = max(flat * flat - anchor * anchor, 0.0)
                            new = [math.sqrt(value * value + wire) for value in old]
                            # Between two loads the timer interpolates, so the table is scaled to hit the flat slew.
                            new = [value * flat / interpolate(index, new, args.port_load + pin_cap) for value in new]
                        edits.append((start, start + len(table[3]), ",".join(f"{value:.5f}" for value in new)))
                        if abs(flat - anchor) > abs(moves[side][0]):
                            moves[side] = (flat - anchor, pin[1])
            elif not output and kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                for constraint in re.finditer(r'(rise|fall)_constraint\(scalar\)\s*\{\s*values\("([^"]*)"\);', timing_text):
                    key = (check, pin[1], related[1], constraint[1])
                    if key not in figures:
                        fail(f"no flat {constraint[1]} {check} figure of {pin[1]} against {related[1]} in {args.figures}")
                    used.add(key)
                    value = figures[key]
                    if abs(value - float(constraint[2])) > abs(moves[check][0]):
                        moves[check] = (value - float(constraint[2]), pin[1])
                    start = timing_start + constraint.start(2)
                    edit = (start, start + len(constraint[2]), f"{value:.5f}")
                    late_edits.append(edit)
                    early_edits.append(edit)
                    counts[check] += 1
    if not late_edits:
        fail(f"no clock-to-output table or check constraint in {args.model}")
    unused = sorted(set(figures) - used)
    if unused:
        fail(f"{len(unused)} flat figure(s) without an arc in {args.model}, the first {' '.join(unused[0])}")

    # VIEW AND EARLY TWIN
    # The early twin is read with read_liberty -min. OpenSTA keeps one timing group for each pair of pins and type,
    # so the early tables can't sit beside the late ones in one file.
    name = re.match(r"\s*library\s*\(\s*(\w+)\s*\)", text)
    if not name:
        fail(f"no library name in {args.model}")
    for path, edits, library in ((args.out, late_edits, name[1]), (args.early_out, early_edits, name[1] + "_early")):
        view = text
        for start, end, replacement in sorted(edits, reverse=True):
            view = view[:start] + replacement + view[end:]
        view = view[:name.start(1)] + library + view[name.end(1):]
        with open(path, "w") as stream:
            stream.write(view)
    print(f"handoff_liberty: {counts['table']} clock-to-output, {counts['slew']} slew tables, {counts['setup']} setup "
          f"and {counts['hold']} hold constraints replaced")
    for kind in KINDS:
        print(f"handoff_liberty: largest {kind.replace('_', ' ')} change {moves[kind][0]:.2f} ps ({moves[kind][1]})")


main()
