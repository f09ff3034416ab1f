#!/usr/bin/env python3
import argparse
import bisect
import os
import re
import subprocess
import sys

NAME = "check_handoff_liberty"
LABELS = {"setup": "setup", "hold": "hold", "output": "clock-to-output", "early": "early clock-to-output",
          "output_slew": "output slew", "early_slew": "early output slew"}
RELATIVE = 0.01
ABSOLUTE_PS = 2.0
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def stop(message):
    print(f"FAIL: {NAME}, {message}")
    sys.exit(2)


# LIBERTY READER
# Groups become [name, arguments, attributes, children]. Enough for the views that write_timing_model gives.
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def group_body():
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                attributes[name] = value(tokens[position + 1])
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                continue
            if position >= len(tokens) or tokens[position] != "(":
                raise ValueError(f"unexpected '{name}' near token {position}")
            arguments = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(value(tokens[position]))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                child_attributes, grandchildren = group_body()
                position += 1
                children.append([name, arguments, child_attributes, grandchildren])
            else:
                children.append([name, arguments, {}, []])
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        return attributes, children

    try:
        attributes, children = group_body()
    except (IndexError, ValueError) as error:
        stop(f"{path} does not parse: {error}")
    if len(children) != 1 or children[0][0] != "library":
        stop(f"{path} holds no single library group")
    return children[0]


def numbers(group, name):
    for child in group[3]:
        if child[0] == name:
            return [float(word) for argument in child[1] for word in argument.replace(",", " ").split()]
    return None


def table_value(group, load):
    values = numbers(group, "values")
    index = numbers(group, "index_1")
    if values is None:
        return None
    if index is None or len(values) == 1:
        return values[0]
    # Linear between the two nearest points, and beyond the ends along the last segment, as a timer does.
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def liberty_figures(path, cell_name):
    library = parse_liberty(path)
    cells = [child for child in library[3] if child[0] == "cell" and child[1] == [cell_name]]
    if not cells:
        stop(f"no cell {cell_name} in {path}")
    cell = cells[0]
    pins = []
    for child in cell[3]:
        if child[0] == "pin":
            pins.append(child)
        elif child[0] == "bus":
            pins.extend(grandchild for grandchild in child[3] if grandchild[0] == "pin")
    figures = {}
    for pin in pins:
        name = pin[1][0]
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            kind = timing[2].get("timing_type", "combinational")
            related = timing[2].get("related_pin")
            tables = {child[0]: child for child in timing[3]}
            if kind in ("setup_rising", "hold_rising"):
                values = [table_value(tables[edge], 0) for edge in ("rise_constraint", "fall_constraint") if edge in tables]
                figures[(kind.split("_")[0], name, related)] = ("scalar", max(values))
            elif kind == "rising_edge":
                # A timer reads the table at the net's load plus the pin's own capacitance.
                pin_cap = float(pin[2].get("capacitance", "0"))
                for figure, edges in (("output", ("cell_rise", "cell_fall")),
                                      ("output_slew", ("rise_transition", "fall_transition"))):
                    figures[(figure, name, related)] = ("table", [tables[edge] for edge in edges if edge in tables], pin_cap)
    return cell, pins, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--early", help="the early twin of the view, by default NAME_early.lib beside it")
    parser.add_argument("liberty")
    args = parser.parse_args()
    if args.early is None:
        args.early = os.path.splitext(args.liberty)[0] + "_early.lib"
    for path in (args.odb, args.spef, args.liberty, args.early):
        if not os.path.isfile(path):
            stop(f"no file {path}")
    os.makedirs(args.work, exist_ok=True)

    # FLAT FIGURES
    flat_path = os.path.join(args.work, f"flat_{args.corner.lower()}.tsv")
    if os.path.exists(flat_path):
        os.remove(flat_path)
    environment = dict(os.environ, CORNER=args.corner, ODB=args.odb, SPEF=args.spef, LIBERTY=args.liberty,
                       EARLY_LIBERTY=args.early, FIGURES=flat_path)
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    log_path = os.path.join(args.work, f"flat_{args.corner.lower()}.log")
    with open(log_path, "w") as log:
        run = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4",
                              os.path.join(ROOT, "scripts", "check_handoff_liberty.tcl")],
                             env=environment, stdout=log, stderr=subprocess.STDOUT)
    verdicts = [line for line in open(log_path) if line.startswith("FAIL: ")]
    if verdicts:
        print(verdicts[-1].rstrip())
        sys.exit(2)
    if run.returncode != 0 or not os.path.exists(flat_path):
        stop(f"flat timing stopped (exit {run.returncode}), see {log_path}")

    flat = {}
    others = {}
    for number, line in enumerate(open(flat_path), 1):
        words = line.rstrip("\n").split("\t")
        try:
            if words[0] == "other":
                others.setdefault(words[1], set()).add(words[2])
            elif words[0] in ("output", "early", "output_slew", "early_slew"):
                flat[(words[0], words[1], words[2])] = (float(words[3]), float(words[4]))
            elif words[0] in ("setup", "hold"):
                flat[(words[0], words[1], words[2])] = (float(words[3]), None)
            else:
                raise ValueError(words[0])
        except (IndexError, ValueError):
            stop(f"{flat_path} line {number} does not read: {line.strip()}")

    # VIEW FIGURES
    # The early twin gives the early clock-to-output. Everything else in it must be the view's own.
    cell, pins, view = liberty_figures(args.liberty, "dpd_adapter")
    area = float(cell[2].get("area", "0"))
    clock_caps = {pin[1][0]: float(pin[2].get("capacitance", "0")) for pin in pins if pin[2].get("clock") == "true"}
    rows = []
    misses = []
    _, _, twin = liberty_figures(args.early, "dpd_adapter")
    for key in sorted(set(view) | set(twin)):
        if key not in view or key not in twin:
            misses.append(("views", f"{LABELS[key[0]]} of {key[1]} against {key[2]} is in only one of the two views"))
        elif key[0] == "output_slew":
            view["early_slew", key[1], key[2]] = twin[key]
            if twin[key][2] != view[key][2]:
                misses.append(("views", f"pin capacitance of {key[1]} differs between the two views"))
        elif key[0] == "output":
            view["early", key[1], key[2]] = twin[key]
            for late, early in zip(view[key][1], twin[key][1]):
                late_values = numbers(late, "values")
                early_values = numbers(early, "values")
                if len(late_values) != len(early_values) or any(a < b for a, b in zip(late_values, early_values)):
                    misses.append(("views", f"early {early[0]} of {key[1]} above the late one at some load"))
        elif twin[key] != view[key]:
            misses.append(("views", f"{LABELS[key[0]]} of {key[1]} against {key[2]} differs between the two views"))

    # COMPARISON
    for key in sorted(set(flat) | set(view)):
        kind, port, clock = key
        if key not in flat:
            if port in others:
                rows.append((kind, port, clock, None, view[key][1], None, "not compared"))
                continue
            misses.append((kind, f"{LABELS[kind]} of {port} against {clock} is in the view but not in flat timing"))
            continue
        if key not in view:
            misses.append((kind, f"{LABELS[kind]} of {port} against {clock} is in flat timing but not in the view"))
            continue
        measured, load = flat[key]
        content = view[key][1]
        if kind in ("output", "output_slew"):
            modelled = max(table_value(table, load + view[key][2]) for table in content)
        elif kind in ("early", "early_slew"):
            modelled = min(table_value(table, load + view[key][2]) for table in content)
        else:
            modelled = content
        difference = modelled - measured
        bound = max(ABSOLUTE_PS, RELATIVE * abs(measured))
        verdict = "ok" if abs(difference) <= bound else "MISS"
        if verdict == "MISS":
            misses.append((kind, f"{LABELS[kind]} of {port} against {clock}: view {modelled:.2f} ps, flat {measured:.2f} ps"))
        rows.append((kind, port, clock, measured, modelled, difference, verdict))
    for name in ("clk", "pclk"):
        if clock_caps.get(name, 0) <= 0:
            misses.append(("views", f"clock pin {name} has no capacitance"))
    if area <= 0:
        misses.append(("views", "the cell has no area"))

    # REPORT
    compared = [row for row in rows if row[5] is not None]
    print(f"{os.path.basename(args.liberty)} and {os.path.basename(args.early)} against flat timing at {args.corner}, "
          f"parasitics {args.spef}")
    print(f"area {area:.3f} um2, clock pins " + ", ".join(f"{name} {cap:.4f} fF" for name, cap in sorted(clock_caps.items())))
    print("")
    print(f"{'figure':11} {'ports':>5} {'worst difference ps':>20}  {'port':24} {'clock':5}")
    for kind in LABELS:
        group = [row for row in compared if row[0] == kind]
        if not group:
            misses.append((kind, f"no {LABELS[kind]} figure compared"))
            continue
        worst = max(group, key=lambda row: abs(row[5]))
        print(f"{kind:11} {len(group):5} {worst[5]:20.2f}  {worst[1]:24} {worst[2]:5}")
    print("")
    print(f"{'figure':11} {'port':24} {'clock':5} {'flat ps':>9} {'view ps':>9} {'diff':>7}  result")
    for row in rows:
        if row[1].startswith(("cap_tdata", "coef_tdata")) or row[6] != "ok":
            flat_text = f"{row[3]:9.2f}" if row[3] is not None else f"{'-':>9}"
            view_text = f"{row[4]:9.2f}" if isinstance(row[4], float) else f"{'-':>9}"
            difference_text = f"{row[5]:7.2f}" if row[5] is not None else f"{'-':>7}"
            print(f"{row[0]:11} {row[1]:24} {row[2]:5} {flat_text} {view_text} {difference_text}  {row[6]}")
    print("")
    # At most 20 lines of each kind, so that every kind that missed shows.
    for group in ["views"] + list(LABELS):
        for _, miss in [miss for miss in misses if miss[0] == group][:20]:
            print(f"MISS {miss}")
    if misses:
        print(f"FAIL: {NAME}, {len(misses)} figure(s) of the {args.corner} view off flat timing by more than "
              f"{ABSOLUTE_PS:.0f} ps and {100 * RELATIVE:.0f}%, or missing")
        sys.exit(1)
    print(f"PASS: {NAME}")


main()
