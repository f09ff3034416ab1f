import argparse
import re
import sys

import odb
from flow_settings import settings

ASPECT = 1.5
GRID_Y = 2.16
PAIR_CHANNEL = 25.0
CLOCK_CORNER = 10.0
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_LAYERS = ["M8", "M9"]
CHAINS = 8
WEST = ("cap_", "coef_")

# MACRO ARRANGEMENTS
# Each rule takes the macro boxes by wrapper (m), the core box (c), the site width and the row step, all in database
# units, and holds when the arrangement is kept. The Q row and its channels are common to both plans and checked in
# line.
PLANS = {
    "release": {
        "utilization": (0.52, 0.56),
        "die_area": None,
        "orientations": {"u_mem_q0": "MY", "u_mem_q1": "R0", "u_mem_q2": "MY", "u_mem_q3": "R0",
                         "u_mem_tx": "MY", "u_mem_obs": "MY", "u_mem_work": "MY", "u_mem_r": "R0"},
        "rules": [
            ("tx, obs and work are not a column on the west edge, working memory on top",
             lambda m, c, site, step: all(m[name][0] == c[0] for name in ("u_mem_tx", "u_mem_obs", "u_mem_work"))
             and m["u_mem_tx"][3] <= m["u_mem_obs"][1] <= m["u_mem_obs"][3] <= m["u_mem_work"][1]),
            ("u_mem_r is not on the south edge",
             lambda m, c, site, step: m["u_mem_r"][1] == c[1]),
        ],
    },
    "compact": {
        "utilization": (0.64, 0.70),
        "die_area": 44000.0,
        "orientations": {"u_mem_q0": "MY", "u_mem_q1": "R0", "u_mem_q2": "MY", "u_mem_q3": "R0",
                         "u_mem_tx": "MY", "u_mem_obs": "MY", "u_mem_work": "R0", "u_mem_r": "MY"},
        "rules": [
            ("u_mem_q3 is not flush with the east edge",
             lambda m, c, site, step: c[2] - m["u_mem_q3"][2] < site),
            ("tx and obs are not a column on the west edge, tx on top",
             lambda m, c, site, step: m["u_mem_obs"][0] == c[0] == m["u_mem_tx"][0]
             and m["u_mem_obs"][3] <= m["u_mem_tx"][1]),
            ("u_mem_tx is not flush with the north edge",
             lambda m, c, site, step: c[3] - m["u_mem_tx"][3] < step),
            ("u_mem_work is not flush with the east edge below u_mem_q3",
             lambda m, c, site, step: c[2] - m["u_mem_work"][2] < site and m["u_mem_work"][3] <= m["u_mem_q3"][1]),
            ("u_mem_r is not on the south edge",
             lambda m, c, site, step: m["u_mem_r"][1] == c[1]),
            ("u_mem_r does not start a column width and 2.16 um east of the west core edge",
             lambda m, c, site, step: m["u_mem_r"][0] - c[0]
             == (m["u_mem_tx"][2] - m["u_mem_tx"][0] + step) // site * site),
        ],
    },
}


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def area(master):
    return master.getWidth() * master.getHeight()


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def macro(block, wrapper):
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and re.fullmatch(wrapper + r"[./]u_macro", inst.getName()):
            return inst
    return None


def outputs(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]


def single_input(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return inputs[0] if len(inputs) == 1 else None


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return ""
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [one for one in net.getITerms() if one.isOutputSignal()]
        if not drivers:
            return ""
        inst = drivers[0].getInst()
        through = inst.findITerm("CLK") if inst.getMaster().getName().startswith("ICG") else single_input(inst)
        if through is None:
            return ""
        net = through.getNet()
    return ""


def scan_loads(net, seen=0):
    """Scan flops whose SI the net reaches, through repair buffers and inverters, and any scan output."""
    flops, ports = [], [bterm.getName() for bterm in net.getBTerms() if bterm.getName().startswith("scan_out")]
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal():
            continue
        if iterm.getMTerm().getName() == "SI" and inst.getMaster().getName().startswith("SDF"):
            flops.append(inst)
        elif single_input(inst) and len(outputs(inst)) == 1 and seen < 16:
            more_flops, more_ports = scan_loads(outputs(inst)[0], seen + 1)
            flops += more_flops
            ports += more_ports
    return flops, ports


def second_stage(flop):
    """The next stage, where the flop is a synchronizer's first: its output feeds, scan aside, only that stage's D."""
    sinks = []
    for iterm in flop.findITerm("QN").getNet().getITerms():
        inst = iterm.getInst()
        if not iterm.isInputSignal() or iterm.getMTerm().getName() == "SI":
            continue
        if not inst.getMaster().getName().startswith("SDF") and single_input(inst) and len(outputs(inst)) == 1:
            sinks += [one for one in outputs(inst)[0].getITerms() if one.isInputSignal() and one.getMTerm().getName() != "SI"]
        else:
            sinks.append(iterm)
    if "sync" not in flop.getName() or len(sinks) != 1:
        return None
    stage = sinks[0].getInst()
    if (sinks[0].getMTerm().getName() == "D" and "sync" in stage.getName()
            and clock_port(stage.findITerm("CLK")) == clock_port(flop.findITerm("CLK"))):
        return stage
    return None


def check(args):
    failures = []
    plan = PLANS[args.plan]
    config = settings(args.config)
    block = load(args.placed)
    dbu = block.getDbUnitsPerMicron()
    die, core = box(block.getDieArea()), box(block.getCoreArea())
    width, height = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # OUTLINE AND UTILIZATION
    if abs(width / height - ASPECT) > 0.001:
        failures.append(f"outline {width:.2f} x {height:.2f} um is not 3:2")
    if plan["die_area"] and width * height > plan["die_area"]:
        failures.append(f"die area {width * height:,.0f} um2 is over {plan['die_area']:,.0f} um2")
    synth = load(args.synth)
    start = sum(area(inst.getMaster()) for inst in synth.getInsts()) / (synth.getDbUnitsPerMicron() / dbu) ** 2 / core_area
    print(f"outline {width:.2f} x {height:.2f} um, starting utilization {start:.1%}")
    low, high = plan["utilization"]
    if not low <= start <= high:
        failures.append(f"starting utilization {start:.1%} outside {low:.0%} to {high:.0%}")

    # MACROS
    halo_x, halo_y = (round(float(config.get(name, "0")) * dbu) for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"))
    placed = {}
    site = block.getRows()[0].getSite().getWidth()
    step = round(GRID_Y * dbu)
    for wrapper, orientation in plan["orientations"].items():
        inst = macro(block, wrapper)
        if inst is None:
            failures.append(f"{wrapper}: no macro")
            continue
        placed[wrapper] = box(inst.getBBox())
        if inst.getOrient() != orientation:
            failures.append(f"{wrapper}: {inst.getOrient()}, not {orientation}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            failures.append(f"{wrapper}: not fixed")
        if (placed[wrapper][0] - core[0]) % site or (placed[wrapper][1] - die[1]) % step:
            failures.append(f"{wrapper}: off the placement grid")
    if len(placed) == 8:
        banks = [placed[f"u_mem_q{bank}"] for bank in range(4)]
        if any(core[3] - bank[3] >= step for bank in banks) or sorted(banks) != banks:
            failures.append("the Q banks are not in order along the north edge")
        for left, right in [(banks[0], banks[1]), (banks[2], banks[3])]:
            if abs((right[0] - left[2]) / dbu - PAIR_CHANNEL) > 0.5:
                failures.append(f"a Q pair channel is {(right[0] - left[2]) / dbu:.2f} um, not {PAIR_CHANNEL} um")
        failures += [message for message, rule in plan["rules"] if not rule(placed, core, site, step)]

    # KEEP-OUTS
    keepouts = [(one[0] - halo_x, one[1] - halo_y, one[2] + halo_x, one[3] + halo_y) for one in placed.values()]
    for row in block.getRows():
        if any(overlaps(box(row.getBBox()), keepout) for keepout in keepouts):
            failures.append(f"row {row.getName()} runs into a macro halo")
    if not (args.global_placement or args.floorplan):
        inside = [inst.getName() for inst in block.getInsts() if not inst.getMaster().isBlock()
                  and any(overlaps(box(inst.getBBox()), keepout) for keepout in keepouts)]
        if inside:
            failures.append(f"{len(inside)} cells inside macro halos, such as {inside[0]}")
    soft = [box(one.getBBox()) for one in block.getBlockages() if one.isSoft()]
    if len(placed) == 8 and len([one for one in soft if placed["u_mem_q0"][2] <= one[0] < one[2] <= placed["u_mem_q1"][0]
                                 or placed["u_mem_q2"][2] <= one[0] < one[2] <= placed["u_mem_q3"][0]]) != 2:
        failures.append("the two Q pair channels have no soft blockage at their mouths")

    # PINS
    for bterm in block.getBTerms():
        name, net = bterm.getName(), bterm.getNet()
        if net and net.getSigType() in ("POWER", "GROUND"):
            continue
        pins = [pin for pin in bterm.getBPins() if pin.getPlacementStatus() != "NONE"]
        if not pins:
            failures.append(f"pin {name} is not placed")
            continue
        shape = pins[0].getBoxes()[0]
        edge = "west" if shape.xMin() <= die[0] else "south" if shape.yMin() <= die[1] else "other"
        wanted = "west" if name.startswith(WEST) else "south"
        if edge != wanted:
            failures.append(f"pin {name} is on the {edge} edge, not the {wanted}")
        if shape.getTechLayer().getName() not in SIGNAL_LAYERS:
            failures.append(f"pin {name} is on {shape.getTechLayer().getName()}")
        if name == "clk" and (shape.xMin() - die[0]) / dbu > CLOCK_CORNER:
            failures.append(f"clk is {(shape.xMin() - die[0]) / dbu:.1f} um from the southwest corner")

    # ROUTING LAYERS
    if config.get("MAX_ROUTING_LAYER") != SIGNAL_LAYERS[-1]:
        failures.append(f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, not {SIGNAL_LAYERS[-1]}")
    if config.get("MIN_ROUTING_LAYER") not in SIGNAL_LAYERS:
        failures.append(f"MIN_ROUTING_LAYER is {config.get('MIN_ROUTING_LAYER')}")
    supply_layers = {wire.getTechLayer().getName() for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")
                     for swire in net.getSWires() for wire in swire.getWires() if wire.getTechLayer()}
    if not set(POWER_LAYERS) <= supply_layers:
        failures.append(f"the grid has no straps on {sorted(set(POWER_LAYERS) - supply_layers)}")
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND") and net.getWire():
            layers = {shape.getTechLayer().getName() for shape in net.getWire().getGeometry(True) if shape.getTechLayer()}
            if layers - set(SIGNAL_LAYERS) - {None}:
                failures.append(f"signal net {net.getName()} is routed on {sorted(layers - set(SIGNAL_LAYERS))}")
                break
    supply_pins = {shape.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
                   for pin in bterm.getBPins() for shape in pin.getBoxes()}
    if supply_pins != {POWER_LAYERS[-1]}:
        failures.append(f"supply pins on {sorted(supply_pins)}, not {POWER_LAYERS[-1]} alone")

    # SCAN CHAINS
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    unscanned = [inst.getName() for inst in block.getInsts() if re.match(r"DFF|DHL", inst.getMaster().getName())]
    if unscanned:
        failures.append(f"{len(unscanned)} flops are not scan flops, such as {unscanned[0]}")
    if args.floorplan:
        print("scan chains not checked: they are stitched after global placement")
        return failures
    chained, lengths = set(), {}
    for chain in range(CHAINS):
        start = block.findBTerm(f"scan_in[{chain}]")
        flops, ports = scan_loads(start.getNet()) if start and start.getNet() else ([], [])
        members = []
        while len(flops) == 1 and not ports and len(members) <= len(scan_flops):
            members.append(flops[0])
            flops, ports = scan_loads(flops[0].findITerm("QN").getNet())
        if ports != [f"scan_out[{chain}]"] or flops:
            failures.append(f"chain {chain} breaks after {len(members)} flops")
            continue
        domains = {clock_port(flop.findITerm("CLK")) for flop in members}
        if len(domains) != 1:
            failures.append(f"chain {chain} mixes the clocks {sorted(domains)}")
        if second_stage(members[-1]):
            failures.append(f"chain {chain} ends on the first synchronizer stage {members[-1].getName()}")
        for flop, following in zip(members, members[1:]):
            stage = second_stage(flop)
            if stage and stage.getName() != following.getName():
                failures.append(f"chain {chain} runs from the first synchronizer stage {flop.getName()} to another flop")
        chained |= {flop.getName() for flop in members}
        lengths.setdefault(domains.pop() if len(domains) == 1 else "mixed", []).append(len(members))
        print(f"chain {chain}: {len(members)} flops")
    if scan_flops - chained:
        failures.append(f"{len(scan_flops - chained)} scan flops are on no chain")
    for domain, counts in lengths.items():
        if max(counts) - min(counts) > 2:
            failures.append(f"the {domain} chains run from {min(counts)} to {max(counts)} flops")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Holds a placed database and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--config", required=True, action="append", help="flow settings, later files override")
    parser.add_argument("--synth", required=True)
    parser.add_argument("--plan", choices=sorted(PLANS), default="release", help="macro arrangement and targets")
    stage = parser.add_mutually_exclusive_group()
    stage.add_argument("--global-placement", action="store_true", help="cells are not legalized yet")
    stage.add_argument("--floorplan", action="store_true", help="cells are not placed and the chains not stitched yet")
    parser.add_argument("placed")
    args = parser.parse_args()
    failures = check(args)
    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check failed" if failures else "floorplan check passed")
    sys.exit(1 if failures else 0)


main()
