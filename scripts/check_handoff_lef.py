import argparse
import collections
import os
import re
import sys

import odb

NAME = "check_handoff_lef"
OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYER = "M9"


def stop(message):
    print(f"FAIL: {NAME}, {message}")
    sys.exit(2)


# LEF READER
# Enough of LEF for OpenROAD's abstract: the macro's size, its pins with their ports, and the obstructions.
def statements(text):
    text = re.sub(r"#.*", "", text)
    for raw in re.split(r";|\n", text):
        words = raw.split()
        if words:
            yield words


def read_lef(path, macro_name, dbu):
    macro = None
    pin = None
    in_port = False
    in_obs = False
    layer = None
    for words in statements(open(path).read()):
        key = words[0]
        if key == "MACRO":
            if words[1] == macro_name:
                macro = {"size": None, "pins": {}, "obs": collections.defaultdict(list)}
            continue
        if macro is None:
            continue
        if key == "SIZE":
            macro["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
        elif key == "PIN" and pin is None and not in_obs:
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": set()}
            macro["pins"][pin["name"]] = pin
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "PORT":
            in_port = True
        elif key == "OBS":
            in_obs = True
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            numbers = [float(word) for word in words[1:] if word != "MASK" and re.fullmatch(r"-?[\d.]+", word)]
            rect = tuple(round(number * dbu) for number in numbers[-4:])
            if in_port and pin is not None:
                pin["shapes"].add((layer, rect))
            elif in_obs:
                macro["obs"][layer].append(rect)
            else:
                stop(f"RECT outside a pin port or OBS in {path}")
        elif key == "END":
            if in_port and len(words) == 1:
                in_port = False
            elif in_obs and len(words) == 1:
                in_obs = False
            elif pin is not None and len(words) == 2 and words[1] == pin["name"]:
                pin = None
            elif len(words) == 2 and words[1] == macro_name:
                return macro
    if macro is None:
        stop(f"no MACRO {macro_name} in {path}")
    stop(f"MACRO {macro_name} is not closed in {path}")


# ROUTED DATABASE
def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None:
        stop(f"no design in {path}")
    return db.getChip().getBlock()


def edges(rect, die):
    found = set()
    x_min, y_min, x_max, y_max = rect
    if x_min == die[0]:
        found.add("west")
    if x_max == die[2]:
        found.add("east")
    if y_min == die[1]:
        found.add("south")
    if y_max == die[3]:
        found.add("north")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("lef")
    args = parser.parse_args()
    for path in (args.odb, args.lef):
        if not os.path.isfile(path):
            stop(f"no file {path}")

    block = read_block(args.odb)
    dbu = block.getDbUnitsPerMicron()
    die_box = block.getDieArea()
    die = (die_box.xMin(), die_box.yMin(), die_box.xMax(), die_box.yMax())
    macro = read_lef(args.lef, block.getName(), dbu)
    errors = []

    # SIZE
    size = (die[2] - die[0], die[3] - die[1])
    if macro["size"] != size:
        errors.append(f"size {macro['size']} against the die's {size} (dbu)")

    # PINS
    rows = collections.Counter()
    seen = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        seen.add(name)
        pin = macro["pins"].get(name)
        if pin is None:
            errors.append(f"{name}: no pin in the LEF")
            continue
        supply = bterm.getSigType() in ("POWER", "GROUND")
        direction = bterm.getIoType()
        if pin["direction"] != direction:
            errors.append(f"{name}: direction {pin['direction']} against {direction}")
        if supply and pin["use"] != bterm.getSigType():
            errors.append(f"{name}: use {pin['use']} against {bterm.getSigType()}")
        routed = set()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                routed.add((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        if not routed:
            errors.append(f"{name}: no pin shape in the database")
            continue
        for layer, rect in sorted(routed - pin["shapes"]):
            errors.append(f"{name}: {layer} {rect} of the database is not in the LEF")
        for layer, rect in sorted(pin["shapes"] - routed):
            errors.append(f"{name}: {layer} {rect} in the LEF is not in the database")
        if supply:
            layers = {layer for layer, rect in pin["shapes"]}
            if layers != {SUPPLY_LAYER}:
                errors.append(f"{name}: supply pin on {sorted(layers)}, not on {SUPPLY_LAYER} alone")
            rows[(bterm.getSigType().lower(), SUPPLY_LAYER, "inside")] += len(pin["shapes"])
            continue
        routed_edges = set().union(*(edges(rect, die) for layer, rect in routed))
        lef_edges = set().union(*(edges(rect, die) for layer, rect in pin["shapes"])) if pin["shapes"] else set()
        if len(routed_edges) != 1:
            errors.append(f"{name}: on edges {sorted(routed_edges)} in the database")
        if lef_edges != routed_edges:
            errors.append(f"{name}: on edges {sorted(lef_edges)} in the LEF, {sorted(routed_edges)} in the database")
        for layer, rect in pin["shapes"]:
            rows[("signal", layer, "/".join(sorted(lef_edges)) or "none")] += 1
    for name in sorted(set(macro["pins"]) - seen):
        errors.append(f"{name}: pin in the LEF but no port in the database")

    # OBSTRUCTIONS
    for layer in OBSTRUCTED:
        rects = macro["obs"].get(layer, [])
        if not rects:
            errors.append(f"no obstruction on {layer}")
        elif not any(r[0] <= die[0] and r[1] <= die[1] and r[2] >= die[2] and r[3] >= die[3] for r in rects):
            errors.append(f"the obstruction on {layer} does not cover the die")

    # REPORT
    print(f"abstract {args.lef} against {args.odb}")
    print(f"size {size[0] / dbu:.3f} x {size[1] / dbu:.3f} um, {len(seen)} ports, {len(macro['pins'])} LEF pins")
    print("")
    print(f"{'use':8} {'layer':6} {'edge':8} {'shapes':>6}")
    for (use, layer, edge), count in sorted(rows.items()):
        print(f"{use:8} {layer:6} {edge:8} {count:6}")
    print("obstructions: " + ", ".join(f"{layer} {len(rects)}" for layer, rects in sorted(macro["obs"].items())))
    print("")
    for error in errors[:40]:
        print(f"MISS {error}")
    if len(errors) > 40:
        print(f"MISS and {len(errors) - 40} more")
    if errors:
        print(f"FAIL: {NAME}, {len(errors)} difference(s) between the abstract and the routed database")
        sys.exit(1)
    print(f"PASS: {NAME}")


main()
