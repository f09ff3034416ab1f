import argparse
import gzip
import hashlib
import os
import re
import sys
from pathlib import Path

import odb

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB)")
TIE = re.compile(r"^TIE(HI|LO)")
DRIVE = re.compile(r"(x[0-9p]+)?_ASAP7_75t_(L|R|SL)$")
AND_CELLS = {2: "AND2x2_ASAP7_75t_L", 3: "AND3x1_ASAP7_75t_L", 4: "AND4x1_ASAP7_75t_L", 5: "AND5x1_ASAP7_75t_L"}
OR_CELL = "OR2x2_ASAP7_75t_L"
INVERTER = "INVx1_ASAP7_75t_L"

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
NODE_LIMIT = 8_000_000
NET_BUDGET = 100_000
ENDPOINT_BUDGET = 2_000_000
SUPPORT_LIMIT = 48
CUBE_LITERALS = 9

parser = argparse.ArgumentParser()
parser.add_argument("--frozen-synth", required=True)
parser.add_argument("--patched-synth", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--edits", required=True)
parser.add_argument("--max-cells", type=int, default=30)
args = parser.parse_args()
sys.setrecursionlimit(100000)


def fail(reason):
    sys.exit(f"FAIL: eco1_cones, {reason}")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def is_register(inst):
    master = inst.getMaster()
    return master.getType() == "BLOCK" or SEQUENTIAL.match(master.getName()) is not None


def function_of(master_name):
    return DRIVE.sub("", master_name)


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# Synthesis names a register after its signal and the type of flop that it mapped ($_DFFE_PP_, $_SDFFE_PP0P_), so a
# register that gains a reset changes its name. Registers are matched without that suffix.
def register_name(name):
    return re.sub(r"\$_[A-Z0-9_]+$", "", name)


def prefix_of(name):
    return re.split(r"[./]", name, maxsplit=1)[0]


# CELL FUNCTIONS
# Output functions of the LVT cells, from the kit's typical Liberty. Synthesis maps to LVT alone.
def cell_functions():
    functions = {}
    library = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    files = sorted(library.glob("asap7sc7p5t_*_LVT_TT_nldm_*.lib*"))
    if len(files) < 5:
        fail(f"LVT Liberty missing in {library}")
    for path in files:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as channel:
            cell = pin = None
            for line in channel:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
                if found and cell and pin:
                    text = found.group(1).replace("!", " ~").replace("*", "&").replace("+", "|").strip()
                    functions[(function_of(cell), pin)] = compile(text, cell, "eval")
    return functions


def leaf_pattern(leaf):
    seed = hashlib.sha256(repr(leaf).encode()).digest()
    value = 0
    counter = 0
    while value.bit_length() < PATTERNS:
        value = (value << 256) | int.from_bytes(hashlib.sha256(seed + counter.to_bytes(4, "big")).digest(), "big")
        counter += 1
    return value & MASK


# BINARY DECISION DIAGRAMS
# One reduced, ordered diagram manager for both netlists, so that equal functions get the same node.
class TooLarge(Exception):
    pass


class Diagrams:
    def __init__(self):
        self.nodes = [(1 << 30, 0, 0), (1 << 30, 1, 1)]
        self.unique = {}
        self.cache = {}
        self.variables = {}
        self.fractions = {0: 0.0, 1: 1.0}
        self.mark = NET_BUDGET

    # A budget of new nodes for the next diagram, so that one wide function can't fill the manager
    def budget(self, size=NET_BUDGET):
        self.mark = len(self.nodes) + size
        if len(self.cache) > 4_000_000:
            self.cache.clear()

    def variable(self, leaf):
        index = self.variables.setdefault(leaf, len(self.variables))
        key = (index, 0, 1)
        if key not in self.unique:
            self.unique[key] = len(self.nodes)
            self.nodes.append(key)
        return self.unique[key]

    def make(self, index, low, high):
        if low == high:
            return low
        key = (index, low, high)
        node = self.unique.get(key)
        if node is None:
            if len(self.nodes) >= NODE_LIMIT or len(self.nodes) > self.mark:
                raise TooLarge()
            node = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = node
        return node

    def ite(self, f, g, h):
        if f == 1:
            return g
        if f == 0:
            return h
        if g == h:
            return g
        if g == 1 and h == 0:
            return f
        key = (f, g, h)
        found = self.cache.get(key)
        if found is not None:
            return found
        index = min(self.nodes[f][0], self.nodes[g][0], self.nodes[h][0])
        cofactors = []
        for side in (1, 2):
            parts = [self.nodes[x][side] if self.nodes[x][0] == index else x for x in (f, g, h)]
            cofactors.append(self.ite(*parts))
        result = self.make(index, *cofactors)
        self.cache[key] = result
        return result

    def negate(self, f):
        return self.ite(f, 0, 1)

    def conjoin(self, f, g):
        return self.ite(f, g, 0)

    def implies(self, f, g):
        return self.conjoin(f, self.negate(g)) == 0

    def fraction(self, f):
        stack = [f]
        while stack:
            node = stack[-1]
            if node in self.fractions:
                stack.pop()
                continue
            _, low, high = self.nodes[node]
            pending = [x for x in (low, high) if x not in self.fractions]
            if pending:
                stack.extend(pending)
                continue
            self.fractions[node] = (self.fractions[low] + self.fractions[high]) / 2
            stack.pop()
        return self.fractions[f]


diagrams = Diagrams()


class Function:
    def __init__(self, node):
        self.node = node

    def __and__(self, other):
        return Function(diagrams.conjoin(self.node, other.node))

    def __or__(self, other):
        return Function(diagrams.ite(self.node, 1, other.node))

    def __xor__(self, other):
        return Function(diagrams.ite(self.node, diagrams.negate(other.node), other.node))

    def __invert__(self):
        return Function(diagrams.negate(self.node))


# NETLISTS
# Structural keys come from a table shared by both netlists, so two nets carry the same key exactly when their logic is
# the same gates over the same registers, ports and ties. Buffers count as wires.
table = {}


def intern(structure):
    return table.setdefault(structure, len(table))


class Netlist:
    def __init__(self, block):
        self.block = block
        self.keys = {}
        self.signatures = {}
        self.diagrams = {}
        self.supports = {}

    def leaf(self, net):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName())
        iterm = driver_of(net)
        if iterm is None:
            return ("undriven", net.getName())
        inst = iterm.getInst()
        if is_register(inst):
            return ("register", register_name(inst.getName()), iterm.getMTerm().getName())
        if TIE.match(inst.getMaster().getName()):
            return ("tie", function_of(inst.getMaster().getName()))
        return None

    def inputs(self, net):
        inst = driver_of(net).getInst()
        return [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]

    # Post-order walk shared by the three views of a net
    def walk(self, net, memo, at_leaf, at_gate):
        stack = [net]
        while stack:
            current = stack[-1]
            if current.getName() in memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                memo[current.getName()] = at_leaf(leaf)
                stack.pop()
                continue
            pending = [i.getNet() for i in self.inputs(current) if i.getNet().getName() not in memo]
            if pending:
                stack.extend(pending)
                continue
            iterm = driver_of(current)
            master = iterm.getInst().getMaster().getName()
            inputs = {i.getMTerm().getName(): memo[i.getNet().getName()] for i in self.inputs(current)}
            if BUFFER.match(master):
                memo[current.getName()] = next(iter(inputs.values()))
            else:
                memo[current.getName()] = at_gate(master, iterm.getMTerm().getName(), inputs)
            stack.pop()
        return memo[net.getName()]

    def key(self, net):
        return self.walk(net, self.keys, lambda leaf: intern(leaf),
                         lambda master, pin, inputs: intern(("gate", function_of(master), pin,
                                                             tuple(sorted(inputs.items())))))

    def signature(self, net):
        def at_leaf(leaf):
            if leaf[0] == "tie":
                return MASK if leaf[1] == "TIEHI" else 0
            return 0 if leaf[0] == "undriven" else leaf_pattern(leaf)
        return self.walk(net, self.signatures, at_leaf,
                         lambda master, pin, inputs: evaluate(master, pin, inputs) & MASK)

    # None where the diagram would outgrow the manager
    def diagram(self, net):
        def at_leaf(leaf):
            if leaf[0] == "tie":
                return 1 if leaf[1] == "TIEHI" else 0
            return 0 if leaf[0] == "undriven" else diagrams.variable(leaf)

        def at_gate(master, pin, inputs):
            if None in inputs.values():
                return None
            try:
                wrapped = {name: Function(node) for name, node in inputs.items()}
                return evaluate(master, pin, wrapped).node
            except TooLarge:
                return None
        return self.walk(net, self.diagrams, at_leaf, at_gate)

    # Leaves under a net, or None beyond SUPPORT_LIMIT
    def support(self, net):
        def at_gate(master, pin, inputs):
            merged = set()
            for leaves in inputs.values():
                if leaves is None:
                    return None
                merged |= leaves
                if len(merged) > SUPPORT_LIMIT:
                    return None
            return frozenset(merged)
        return self.walk(net, self.supports, lambda leaf: frozenset([leaf]), at_gate)

    def cone(self, net):
        nets = {}
        stack = [net]
        while stack:
            current = stack.pop()
            if current.getName() in nets:
                continue
            nets[current.getName()] = current
            if self.leaf(current) is None:
                stack.extend(i.getNet() for i in self.inputs(current))
        return nets

    def registers(self):
        return {register_name(inst.getName()): inst for inst in self.block.getInsts() if is_register(inst)}

    def endpoints(self):
        found = {}
        for inst in self.block.getInsts():
            if not is_register(inst):
                continue
            for iterm in inst.getITerms():
                if iterm.isInputSignal() and iterm.getNet() is not None:
                    found[(register_name(inst.getName()), iterm.getMTerm().getName())] = iterm.getNet()
        for bterm in self.block.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getNet() is not None:
                found[("port", bterm.getName())] = bterm.getNet()
        return found


def evaluate(master, pin, inputs):
    code = functions.get((function_of(master), pin))
    if code is None:
        fail(f"no Liberty function for {master}/{pin}")
    return eval(code, {"__builtins__": {}}, inputs)


functions = cell_functions()
frozen = Netlist(load(args.frozen_synth))
patched = Netlist(load(args.patched_synth))
routed = load(args.routed)

routed_registers = Netlist(routed).registers()
frozen_registers = frozen.registers()
patched_registers = patched.registers()
frozen_endpoints = frozen.endpoints()
patched_endpoints = patched.endpoints()
removed = sorted(set(frozen_endpoints) - set(patched_endpoints))
if removed:
    fail(f"endpoints of the frozen netlist are gone from the patched one: {removed}")
new_registers = sorted(set(patched_registers) - set(frozen_registers))


def reaches_new_register(net):
    for current in patched.cone(net).values():
        leaf = patched.leaf(current)
        if leaf is not None and leaf[0] == "register" and leaf[1] in new_registers:
            return True
    return False


# CHANGED ENDPOINTS
# Synthesis of the patched copy restructures logic that the patch never touched, so a different structure alone is
# not a change. An endpoint has changed when its cone reaches a new register or its simulated values differ; the
# equivalence check of sign-off then proves every endpoint of the result against the patched netlist.
changed = []
restructured = 0
for endpoint, net in sorted(patched_endpoints.items()):
    if endpoint[0] in new_registers:
        if endpoint[1] != "CLK":
            changed.append(endpoint)
        continue
    if frozen.key(frozen_endpoints[endpoint]) == patched.key(net):
        continue
    if reaches_new_register(net) or frozen.signature(frozen_endpoints[endpoint]) != patched.signature(net):
        changed.append(endpoint)
    else:
        restructured += 1
if not changed:
    fail("the patched netlist changes no endpoint")
for endpoint in changed:
    print(f"changed endpoint {endpoint[0]}/{endpoint[1]}")


# REUSE POOL
# Nets of the routed database that the frozen netlist has in the cones of registers of the same unit, by diagram
def routed_net(name):
    net = routed.findNet(name)
    if net is None or driver_of(net) is None and not net.getBTerms():
        return None
    return net


pools = {}


def pool_for(prefix):
    if prefix in pools:
        return pools[prefix]
    nets = {}
    for (name, pin), net in frozen_endpoints.items():
        if name != "port" and prefix_of(name) == prefix:
            nets.update(frozen.cone(net))
    pool = {}
    for name, net in sorted(nets.items()):
        if routed_net(name) is None or frozen.leaf(net) is not None and frozen.leaf(net)[0] == "register":
            continue
        if frozen.support(net) is None:
            continue
        diagrams.budget()
        node = frozen.diagram(net)
        if node is not None and node not in pool:
            pool[node] = name
    pools[prefix] = pool
    return pool


# CELLS
cells = []


def new_cell(source, master, pins):
    reference = f"new {len(cells)}"
    cells.append((source, master, pins + [("Y", reference)]))
    return reference


def net_reference(name):
    return f"net {name}"


def leaf_reference(leaf):
    if leaf[0] == "port":
        return net_reference(routed.findBTerm(leaf[1]).getNet().getName())
    if leaf[0] == "register" and leaf[1] in new_registers:
        return f"register {leaf[1]} {leaf[2]}"
    if leaf[0] == "register":
        if leaf[1] not in routed_registers:
            fail(f"register {leaf[1]} of the frozen netlist is not in the routed database")
        iterm = routed_registers[leaf[1]].findITerm(leaf[2])
        if iterm is None or iterm.getNet() is None:
            fail(f"{leaf[1]}/{leaf[2]} has no net in the routed database")
        return net_reference(iterm.getNet().getName())
    fail(f"no net in the routed database for {leaf}")


# An inverter that the routed database already has on the net is used before a new one.
def inverse(reference, cache={}):
    if reference in cache:
        return cache[reference]
    kind, name = reference.split(" ", 1)
    if kind == "net":
        for iterm in routed.findNet(name).getITerms():
            inst = iterm.getInst()
            output = driver_of_inst(inst)
            if iterm.isInputSignal() and function_of(inst.getMaster().getName()) == "INV" and output is not None:
                cache[reference] = net_reference(output.getName())
                return cache[reference]
    cache[reference] = new_cell(f"inverse of {reference}", INVERTER, [("A", reference)])
    return cache[reference]


def driver_of_inst(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


# A cone of the patched netlist, taken from the routed database wherever a net of the pool has its function (or its
# inverse, behind a new inverter), and copied gate by gate elsewhere
references = {}


def copy_cone(net, pool):
    name = net.getName()
    if name in references:
        return references[name]
    leaf = patched.leaf(net)
    if leaf is not None:
        references[name] = leaf_reference(leaf)
        return references[name]
    diagrams.budget()
    node = patched.diagram(net)
    try:
        inverse_node = None if node is None else diagrams.negate(node)
    except TooLarge:
        node = inverse_node = None
    if node is not None and node in pool:
        references[name] = net_reference(pool[node])
        return references[name]
    if inverse_node is not None and inverse_node in pool:
        references[name] = inverse(net_reference(pool[inverse_node]))
        return references[name]
    inst = driver_of(net).getInst()
    if BUFFER.match(inst.getMaster().getName()):
        references[name] = copy_cone(patched.inputs(net)[0].getNet(), pool)
        return references[name]
    if function_of(inst.getMaster().getName()) == "INV":
        references[name] = inverse(copy_cone(patched.inputs(net)[0].getNet(), pool))
        return references[name]
    pins = [(i.getMTerm().getName(), copy_cone(i.getNet(), pool)) for i in patched.inputs(net)]
    reference = f"new {len(cells)}"
    cells.append((inst.getName(), inst.getMaster().getName(), pins + [(driver_of(net).getMTerm().getName(), reference)]))
    references[name] = reference
    return reference


# A cube of pool nets and new registers that covers every case of needed and stays inside allowed, picked greedily
def find_cube(needed, allowed, pool):
    literals = [(node, net_reference(name), False) for node, name in pool.items()]
    literals += [(diagrams.negate(node), net_reference(name), True) for node, name in pool.items()]
    for name in new_registers:
        node = diagrams.variable(("register", name, "QN"))
        literals.append((node, f"register {name} QN", False))
        literals.append((diagrams.negate(node), f"register {name} QN", True))
    kept = []
    for literal in literals:
        diagrams.budget()
        try:
            if diagrams.implies(needed, literal[0]):
                kept.append(literal)
        except TooLarge:
            continue
    literals = kept
    diagrams.budget(ENDPOINT_BUDGET)
    cube = 1
    chosen = []
    while not diagrams.implies(cube, allowed):
        outside = diagrams.conjoin(cube, diagrams.negate(allowed))
        best = min(literals, key=lambda literal: (diagrams.fraction(diagrams.conjoin(outside, literal[0])), literal[2]))
        if diagrams.conjoin(outside, best[0]) == outside or len(chosen) == CUBE_LITERALS:
            return None
        chosen.append(best)
        cube = diagrams.conjoin(cube, best[0])
    return chosen


def and_of(literals, source):
    inputs = [inverse(reference) if inverted else reference for _, reference, inverted in literals]
    while len(inputs) > 1:
        group = inputs[:5]
        inputs = inputs[5:] + [new_cell(source, AND_CELLS[len(group)],
                                        [(pin, reference) for pin, reference in zip("ABCDE", group)])]
    return inputs[0]


# An endpoint whose new function only adds cases to its old one is patched as old OR a cube, and one that only drops
# cases as old AND NOT a cube. The cube is proved on the diagrams, so the patch is exact.
def cube_patch(endpoint, pool):
    diagrams.budget(ENDPOINT_BUDGET)
    try:
        return try_cube_patch(endpoint, pool)
    except TooLarge:
        return None


def try_cube_patch(endpoint, pool):
    new_node = patched.diagram(patched_endpoints[endpoint])
    old_node = frozen.diagram(frozen_endpoints[endpoint])
    if new_node is None or old_node is None:
        return None
    old_net = net_reference(routed_registers[endpoint[0]].findITerm(endpoint[1]).getNet().getName())
    if diagrams.implies(old_node, new_node):
        chosen = find_cube(diagrams.conjoin(new_node, diagrams.negate(old_node)), new_node, pool)
        if chosen is None:
            return None
        cube = and_of(chosen, f"cube of {endpoint[0]}")
        return new_cell(f"patch of {endpoint[0]}", OR_CELL, [("A", old_net), ("B", cube)])
    if diagrams.implies(new_node, old_node):
        chosen = find_cube(diagrams.conjoin(old_node, diagrams.negate(new_node)), diagrams.negate(new_node), pool)
        if chosen is None:
            return None
        if len(chosen) == 1:
            _, reference, inverted = chosen[0]
            blocked = reference if inverted else inverse(reference)
        else:
            blocked = inverse(and_of(chosen, f"cube of {endpoint[0]}"))
        return new_cell(f"patch of {endpoint[0]}", AND_CELLS[2], [("A", old_net), ("B", blocked)])
    return None


connections = []
for endpoint in changed:
    pool = pool_for(prefix_of(endpoint[0]))
    if endpoint[0] in new_registers:
        continue
    reference = cube_patch(endpoint, pool)
    how = "old function with a cube added or taken away"
    if reference is None:
        reference = copy_cone(patched_endpoints[endpoint], pool)
        how = "cone copied"
    print(f"changed endpoint {endpoint[0]}/{endpoint[1]}: {how}")
    if endpoint[0] == "port":
        connections.append(f"port {{{endpoint[1]}}} {{{reference}}}")
    else:
        connections.append(f"connect {{{routed_registers[endpoint[0]].getName()}}} {endpoint[1]} {{{reference}}}")

registers = []
for name in new_registers:
    pool = pool_for(prefix_of(name))
    inst = patched_registers[name]
    pins = []
    for iterm in inst.getITerms():
        if iterm.getNet() is None or not (iterm.isInputSignal() or iterm.isOutputSignal()):
            continue
        pin = iterm.getMTerm().getName()
        if iterm.isOutputSignal():
            pins.append(f"{pin} {{register {name} {pin}}}")
        elif pin == "CLK":
            pins.append(f"CLK {{clock {iterm.getNet().getName()}}}")
        else:
            pins.append(f"{pin} {{{copy_cone(iterm.getNet(), pool)}}}")
    print(f"new register {name}: cone copied")
    registers.append(f"register {{{inst.getName()}}} {inst.getMaster().getName()} {{{' '.join(pins)}}}")

edits = []
for index, (source, master, pins) in enumerate(cells):
    listed = " ".join(f"{pin} {{{reference}}}" for pin, reference in pins)
    edits.append(f"cell {index} {master} {{{listed}}}")
edits += registers + connections

print(f"{restructured} endpoint(s) restructured by synthesis with the same function, {len(changed)} changed")
print(f"{len(new_registers)} new register(s), {len(cells)} new gate(s)")
for source, master, pins in cells:
    print(f"  {master} from {source}: {' '.join(f'{pin}={reference}' for pin, reference in pins)}")

added = len(new_registers) + len(cells)
if added > args.max_cells:
    fail(f"the patch needs {added} new cells, over {args.max_cells}")

with open(args.edits, "w") as channel:
    for edit in edits:
        channel.write(edit + "\n")
print(f"{len(edits)} edits written to {args.edits}")
