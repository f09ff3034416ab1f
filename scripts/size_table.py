#!/usr/bin/env python3
"""Logic cells of each unit of the hierarchical dpd_adapter netlist, against the plan's first estimates."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TOP = "dpd_adapter"
LANES = 4
PLAN_LANES = 8

# Label, instances in the top, first estimate at eight lanes, scales with the lane count
UNITS = [
    ("APB registers", ["u_apb"], 1500, False),
    ("crossings", ["u_cfg", "u_rst_core", "u_rst_apb"], 300, False),
    ("capture", ["u_capture"], 1500, False),
    ("conversion", ["u_convert", "u_invsqrt"], 6000, False),
    ("lanes", [f"g_lane[{lane}].u_lane" for lane in range(LANES)], 4500 * PLAN_LANES, True),
    ("adder tree", ["u_tree"], 3000, False),
    ("selector", ["u_select"], 2000, False),
    ("sequencer", ["u_seq"], 2000, False),
    ("back-substitution", ["u_backsub"], 2000, False),
    ("coefficient output", ["u_coef"], 300, False),
]
GLUE = "top-level selects"

EXCLUDED = ("BUF", "HB", "TIE")
MACROS = ("fakeram",)
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "L", "H", "CON", "SN"}
CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
MODULE = re.compile(rf"^module\s+({NAME})\s*\((.*?)\);(.*?)^endmodule", re.M | re.S)
ATTRIBUTE = re.compile(r"\(\*.*?\*\)", re.S)
DECLARATION = re.compile(rf"^(input|output|inout|wire|reg)\s+(?:signed\s+)?(?:\[(\d+):(\d+)\]\s+)?({NAME})\s*$")
INSTANCE = re.compile(rf"^({NAME})\s+({NAME})\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_]\w*)\s*\(")
BIT = re.compile(r"^([^\[\s]+)(?:\[(\d+)(?::(\d+))?\])?$")
CONSTANT = re.compile(r"^(\d+)'[bhdo][0-9a-fA-FxXzZ_]+$")


def fail(message):
    print(f"FAIL: size_table, {message}")
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def split_pins(body):
    """Split '.A(x), .B({ y , z })' into pin names and their expressions."""
    pins = {}
    position = 0
    while True:
        match = PIN.search(body, position)
        if not match:
            break
        depth = 1
        index = match.end()
        while depth:
            if index >= len(body):
                fail(f"unbalanced connection in '{body[:80]}'")
            if body[index] == "(":
                depth += 1
            elif body[index] == ")":
                depth -= 1
            index += 1
        pins[match.group(1)] = body[match.end():index - 1].strip()
        position = index
    return pins


def expand(expression, widths):
    """Bits of a connection, most significant first; None stands for a constant bit."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            fail(f"unparsed concatenation '{expression[:80]}'")
        bits = []
        for part in re.split(r",(?![^\[]*\])", expression[1:-1]):
            bits.extend(expand(part, widths))
        return bits
    constant = CONSTANT.match(expression)
    if constant:
        return [None] * int(constant.group(1))
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    bit = BIT.match(expression)
    if not bit:
        fail(f"unparsed connection '{expression}'")
    name, high, low = bit.groups()
    if high is None:
        if name not in widths:
            fail(f"undeclared net '{name}'")
        msb, lsb = widths[name]
        if msb is None:
            return [name]
        high, low = msb, lsb
    elif low is None:
        return [f"{name}[{high}]"]
    high, low = int(high), int(low)
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def parse(text):
    modules = {}
    for match in MODULE.finditer(text):
        name = plain(match.group(1))
        body = ATTRIBUTE.sub("", match.group(3))
        widths = {}
        directions = {}
        instances = []
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, msb, lsb, net = declaration.groups()
                net = plain(net)
                widths[net] = (int(msb), int(lsb)) if msb is not None else (None, None)
                if kind in ("input", "output", "inout"):
                    directions[net] = kind
                continue
            if statement.startswith("assign "):
                fail(f"assign in module {name} is not handled: '{statement[:80]}'")
            instance = INSTANCE.match(statement)
            if not instance:
                fail(f"unparsed statement in module {name}: '{statement[:80]}'")
            master, instance_name, connections = instance.groups()
            instances.append((plain(master), plain(instance_name), split_pins(connections)))
        modules[name] = {"widths": widths, "directions": directions, "instances": instances}
    return modules


def kind_of(master, modules):
    if master in modules:
        return "module"
    if master.startswith(MACROS):
        return "macro"
    if not CELL.match(master):
        fail(f"cell {master} is neither an ASAP7 cell, a macro nor a module of the netlist")
    if master.startswith(EXCLUDED):
        return "excluded"
    if master.startswith(("DFF", "SDF")):
        return "flop"
    return "logic"


def module_counts(module, modules):
    counts = Counter()
    for master, _, _ in module["instances"]:
        kind = kind_of(master, modules)
        counts[kind] += 1
        if kind in ("logic", "flop"):
            counts["cells"] += 1
            if kind == "flop":
                counts["flops"] += 1
    return counts


def flat_unit(instance_name, prefixes):
    for prefix in prefixes:
        if instance_name.startswith(prefix + "."):
            return prefix
    return GLUE


def attribute_top(top, modules, prefixes):
    """Unit of every logic cell that synthesis flattened into the top.

    A flop belongs to the instance in its name. A gate belongs to the one unit whose flops its
    fan-out cone reaches, or failing that to the one unit whose flops or outputs feed its fan-in
    cone; the rest are selects written in the top itself.
    """
    widths = top["widths"]
    drivers = {}
    loads = defaultdict(list)
    owner = {}
    gates = []
    for index, (master, name, pins) in enumerate(top["instances"]):
        kind = kind_of(master, modules)
        if kind == "module":
            directions = modules[master]["directions"]
            for pin, expression in pins.items():
                if pin not in directions:
                    fail(f"pin {pin} of {name} is not a port of {master}")
                for bit in expand(expression, widths):
                    if bit is None:
                        continue
                    if directions[pin] == "output":
                        drivers[bit] = ("unit", name)
                    else:
                        loads[bit].append(("port", name))
            continue
        if kind == "macro":
            fail(f"macro {name} sits in the top, outside its wrapper")
        for pin, expression in pins.items():
            for bit in expand(expression, widths):
                if bit is None:
                    continue
                if pin in OUTPUT_PINS:
                    drivers[bit] = ("cell", index)
                else:
                    loads[bit].append(("cell", index))
        if kind == "flop":
            owner[index] = flat_unit(name, prefixes)
        elif kind == "logic":
            gates.append(index)

    outputs = {}
    inputs = {}
    for index, (master, _, pins) in enumerate(top["instances"]):
        if kind_of(master, modules) not in ("logic", "excluded", "flop"):
            continue
        outputs[index] = [bit for pin, expression in pins.items() if pin in OUTPUT_PINS
                          for bit in expand(expression, widths) if bit is not None]
        inputs[index] = [bit for pin, expression in pins.items() if pin not in OUTPUT_PINS
                         for bit in expand(expression, widths) if bit is not None]

    def reach(start, forward):
        found = set()
        seen = {start}
        stack = [start]
        while stack:
            index = stack.pop()
            neighbours = []
            if forward:
                for bit in outputs[index]:
                    neighbours.extend(loads[bit])
            else:
                for bit in inputs[index]:
                    if bit in drivers:
                        neighbours.append(drivers[bit])
            for kind, item in neighbours:
                if kind in ("unit", "port"):
                    if not forward and item in prefixes:
                        found.add(item)
                    continue
                if item in owner:
                    found.add(owner[item])
                    continue
                if item not in seen:
                    seen.add(item)
                    stack.append(item)
        found.discard(GLUE)
        return found

    result = {}
    for index in gates:
        units = reach(index, forward=True)
        if len(units) != 1:
            units = reach(index, forward=False)
        result[index] = units.pop() if len(units) == 1 else GLUE
    return owner, result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="hierarchical netlist from synthesis (1_2_yosys.v)")
    args = parser.parse_args()
    if not args.netlist.is_file():
        fail(f"no netlist {args.netlist}")
    modules = parse(args.netlist.read_text())
    if TOP not in modules:
        fail(f"no module {TOP} in {args.netlist}")
    top = modules[TOP]

    # INSTANCES OF THE TOP
    hierarchy = {}
    for master, name, _ in top["instances"]:
        if master in modules:
            hierarchy[name] = module_counts(modules[master], modules)
            if hierarchy[name]["module"]:
                fail(f"{name} holds a further level of hierarchy")
    prefixes = [name for _, names, _, _ in UNITS for name in names]
    for name in hierarchy:
        if name not in prefixes and not name.startswith("u_mem_"):
            fail(f"instance {name} belongs to no unit")
    for name in prefixes:
        if name in hierarchy:
            continue
        if not any(instance.startswith(name + ".") for _, instance, _ in top["instances"]):
            fail(f"unit instance {name} not found in the netlist")

    # FLATTENED LOGIC OF THE TOP
    flops, gates = attribute_top(top, modules, prefixes)
    flat = defaultdict(Counter)
    for unit in flops.values():
        flat[unit]["cells"] += 1
        flat[unit]["flops"] += 1
    for unit in gates.values():
        flat[unit]["cells"] += 1

    # TOTALS AS THE SIZE CHECK COUNTS THEM
    everything = module_counts(top, modules)
    for name, counts in hierarchy.items():
        everything.update(counts)
    instances = sum(everything[kind] for kind in ("logic", "flop", "excluded", "macro"))
    logic = everything["cells"]

    # TABLE
    rows = []
    for label, names, estimate, scales in UNITS:
        counts = Counter()
        for name in names:
            counts.update(hierarchy.get(name, Counter()))
            counts.update(flat.get(name, Counter()))
        planned = estimate * LANES // PLAN_LANES if scales else estimate
        rows.append((label, names, planned, counts))
    rows.append((GLUE, [TOP], None, flat[GLUE]))
    listed = sum(counts["cells"] for _, _, _, counts in rows)
    planned_total = sum(planned for _, _, planned, _ in rows if planned)

    def instance_list(names):
        if len(names) > 2 and names[0].startswith("g_lane"):
            return f"``g_lane[0..{len(names) - 1}].u_lane``"
        return ", ".join(f"``{name}``" for name in names)

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for heading in ("unit", "instances", f"first estimate ({LANES} lanes)", "synthesized", "flops", "ratio"):
        print(f"   {'*' if heading == 'unit' else ' '} - {heading}")
    for label, names, planned, counts in rows:
        ratio = f"{counts['cells'] / planned:.1f}" if planned else ""
        print(f"   * - {label}")
        print(f"     - {instance_list(names)}")
        print(f"     - {planned:,}" if planned else "     -")
        print(f"     - {counts['cells']:,}")
        print(f"     - {counts['flops']:,}")
        print(f"     - {ratio}" if ratio else "     -")
    print("   * - all")
    print("     -")
    print(f"     - {planned_total:,}")
    print(f"     - {listed:,}")
    print(f"     - {sum(counts['flops'] for _, _, _, counts in rows):,}")
    print(f"     - {listed / planned_total:.1f}")
    print()

    # CROSS-CHECK
    print(f"instances {instances:,}, less {everything['excluded']:,} buffers and ties and "
          f"{everything['macro']} macros: {logic:,} logic cells")
    for name in sorted(hierarchy):
        if not name.startswith("u_mem_"):
            print(f"  {name:24} {hierarchy[name]['cells']:7,}")
    for name in sorted(flat):
        print(f"  {name + ' (flattened)':24} {flat[name]['cells']:7,}")
    if listed != logic:
        fail(f"the units add up to {listed:,}, not {logic:,}")
    print(f"PASS: size_table, the units add up to {logic:,} logic cells")


if __name__ == "__main__":
    main()
