import math
import os
import sys

import klayout.db as db
import klayout.lay as lay

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
MACROS = ("fakeram7_64x256", "fakeram7_256x256", "fakeram_256x64")
PORT = "clk"
WIDTH = 900

# Layer, colour of the trunk on it
TRUNK_COLOURS = (
    ("M1", "#505050"),
    ("M2", "#505050"),
    ("M3", "#505050"),
    ("M4", "#1f4fd8"),
    ("M5", "#14a02c"),
    ("M6", "#ff7f00"),
    ("M7", "#d0103a"),
)
OTHER_COLOUR = "#dcdcdc"
TAP_COLOUR = "#a040c0"
BUFFER_COLOUR = "#000000"
INK = "#202020"


def fail(message):
    sys.exit(f"trunk_picture: {message}")


if len(sys.argv) != 3:
    fail("usage: trunk_picture.py <final.def> <out.png>")
source, target = sys.argv[1], sys.argv[2]
if not source.endswith((".def", ".def.gz")):
    fail(f"{source} is not a DEF (write one from the database with write_def)")
if not os.path.isfile(source):
    fail(f"no DEF at {source}")

# LIBRARY PINS AND SIZES
lef_files = [os.path.join(KIT, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(KIT, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")
] + [os.path.join(KIT, "lef", f"{macro}.lef") for macro in MACROS]
sizes = {}
directions = {}
for path in lef_files:
    if not os.path.isfile(path):
        fail(f"no LEF at {path}")
    macro = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro, pin = words[1], None
            directions[macro] = {}
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "SIZE" and macro and not pin:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[0] == "DIRECTION" and pin:
            directions[macro][pin] = words[1]
        elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
            directions[macro].pop(pin, None)
            pin = None


def is_buffer(master):
    pins = list(directions.get(master, {}).values())
    return pins.count("INPUT") == 1 and pins.count("OUTPUT") == 1 and len(pins) == 2


# DEF CONNECTIVITY
# Only the statement heads are kept: component placements, the clock port and every net's pin list. The routing itself
# is read by KLayout further down.
components = {}
nets = {}
port_point = None
closed = set()
section = None
statement = []
done = False
opener = open
if source.endswith(".gz"):
    import gzip
    opener = gzip.open
try:
    with opener(source, "rt") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                closed.add(section)
                section = None
                continue
            if section is None:
                continue
            if words[0] == "-":
                statement = []
                done = False
            if done:
                continue
            if section == "NETS" and "+" in words:
                words = words[:words.index("+")]
                done = True
            statement += words
            if not (done or statement[-1] == ";"):
                continue
            done = True
            status = [index for index, word in enumerate(statement) if word in ("PLACED", "FIXED", "COVER")]
            if section == "COMPONENTS":
                location = None
                if status:
                    at = status[0]
                    location = (int(statement[at + 2]), int(statement[at + 3]), statement[at + 5])
                components[statement[1]] = (statement[2], location)
            elif section == "PINS" and statement[1] == PORT and status:
                port_point = (int(statement[status[0] + 2]), int(statement[status[0] + 3]))
            elif section == "NETS":
                pins = []
                for index, word in enumerate(statement):
                    if word == "(":
                        pins.append((statement[index + 1], statement[index + 2]))
                nets[statement[1]] = pins
except (OSError, EOFError, ValueError, IndexError) as error:
    fail(f"cannot read {source}: {error}")
for name in ("COMPONENTS", "NETS"):
    if name not in closed:
        fail(f"{source} has no complete {name} section")

# TRUNK BY QUERY
# From the port's net, follow the one buffer (or inverter) that it drives. The first net with more than one load, or
# whose one load is not a buffer, is the tap where the tree starts.
driven_by = {}
loads = {}
port_net = None
for name, pins in nets.items():
    loads[name] = []
    for instance, pin in pins:
        if instance == "PIN":
            if pin == PORT:
                port_net = name
            continue
        master = components.get(instance, (None, None))[0]
        if directions.get(master, {}).get(pin) == "OUTPUT":
            driven_by[instance] = name
        else:
            loads[name].append((instance, pin))
if port_net is None:
    fail(f"no net on port {PORT} in {source}")

trunk = [port_net]
buffers = []
while True:
    net = trunk[-1]
    if len(loads[net]) != 1:
        break
    instance = loads[net][0][0]
    if not is_buffer(components.get(instance, (None, None))[0]) or instance not in driven_by:
        break
    buffers.append(instance)
    trunk.append(driven_by[instance])
    if len(trunk) > 100:
        fail(f"trunk from {PORT} loops or runs past 100 buffers")
tap = trunk.pop()
if not buffers:
    first = ", ".join(f"{instance} ({components.get(instance, ('?',))[0]})" for instance, _ in loads[port_net][:3])
    fail(f"no trunk: {port_net}, the net on {PORT}, drives no single buffer (loads: {first or 'none'})")
print(f"trunk: {len(trunk)} nets, {len(buffers)} buffers, tap {tap} (loads: {len(loads[tap])})")

# ROUTING
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.net_property_name = "net"
config.produce_special_routing = False
config.produce_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.produce_cell_outlines = False
config.produce_labels = False
design = db.Layout()
try:
    design.read(source, options)
except RuntimeError as error:
    fail(f"KLayout cannot read {source}: {error}")
top = design.top_cell()
dbu = design.dbu

# Net names come back from KLayout without the DEF escapes.
groups = {name.replace("\\", ""): "trunk" for name in trunk}
groups[tap.replace("\\", "")] = "tap"
net_of = {}
metal_layers = [name for name, _ in TRUNK_COLOURS]
wires = {(group, layer): db.Region() for group in ("trunk", "tap") for layer in metal_layers}
lengths = {(name, layer): 0.0 for name in trunk for layer in metal_layers}
for layer in metal_layers:
    index = design.find_layer(db.LayerInfo(layer))
    if index is None:
        continue
    for shape in top.shapes(index).each():
        if not shape.prop_id:
            continue
        if shape.prop_id not in net_of:
            net_of[shape.prop_id] = dict(design.properties(shape.prop_id)).get("net", "")
        name = net_of[shape.prop_id]
        if name not in groups:
            continue
        wires[(groups[name], layer)].insert(shape.polygon)
        if groups[name] == "trunk" and shape.is_path():
            points = list(shape.path.each_point())
            run = sum(abs(a.x - b.x) + abs(a.y - b.y) for a, b in zip(points, points[1:]))
            escaped = next(net for net in trunk if net.replace("\\", "") == name)
            lengths[(escaped, layer)] += run * dbu
if all(wires[("trunk", layer)].is_empty() for layer in metal_layers):
    fail(f"the trunk nets have no routing in {source}")

print(f"{'net':<28} {'driver':<20} " + " ".join(f"{layer:>7}" for layer in metal_layers))
for name, driver in zip(trunk, [PORT] + buffers):
    print(f"{name:<28} {driver:<20} " + " ".join(f"{lengths[(name, layer)]:7.1f}" for layer in metal_layers))

# WINDOW
extent = db.Box()
for (group, layer), region in wires.items():
    extent += region.bbox()
outlines = {}
for instance in buffers:
    master, location = components[instance]
    if location is None:
        fail(f"trunk buffer {instance} is not placed in {source}")
    x, y, orientation = location
    width, height = sizes.get(master, (1.0, 1.0))
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    outlines[instance] = db.Box(x, y, x + round(width / dbu), y + round(height / dbu))
    extent += outlines[instance]
if port_point:
    extent += db.Point(*port_point)
margin = max(round(6 / dbu), extent.width() // 12)
window = extent.enlarged(margin, margin)

# The frame around the window is fixed in pixels, and the scale follows from the width.
left, right, bottom, above = 64, 16, 44, 96
per_um = (WIDTH - left - right) / (window.width() * dbu)


def to_dbu(pixels):
    return round(pixels / per_um / dbu)


frame = db.Box(window.left - to_dbu(left), window.bottom - to_dbu(bottom), window.right + to_dbu(right),
               window.top + to_dbu(above))
height = round(WIDTH * frame.height() / frame.width())
text_size = to_dbu(14)

# PICTURE
picture = db.Layout()
picture.dbu = dbu
canvas = picture.create_cell("trunk")
drawn = []  # layer, colour, frame width in pixels, filled


def new_layer(colour, line_width=1, filled=True):
    index = picture.layer(len(drawn), 0)
    drawn.append((len(drawn), colour, line_width, filled))
    return canvas.shapes(index)


others = new_layer(OTHER_COLOUR)
for layer in metal_layers:
    index = design.find_layer(db.LayerInfo(layer))
    if index is not None:
        others.insert(db.Region(top.begin_shapes_rec(index)) & db.Region(window))
die = new_layer("#909090", 1, False)
die.insert(db.Region(top.bbox()) & db.Region(window))
layer_of = {}
for layer, colour in TRUNK_COLOURS:
    layer_of[layer] = new_layer(colour, 3)
tap_shapes = new_layer(TAP_COLOUR, 3)
for layer in metal_layers:
    layer_of[layer].insert(wires[("trunk", layer)])
    tap_shapes.insert(wires[("tap", layer)])
marks = new_layer(BUFFER_COLOUR, 2)
patches = new_layer("#ffffff")
ink = new_layer(INK)
texts = new_layer("#ffffff")

# LABELS
# The view draws text in a stroke font whose width is not known here, so a label's box is estimated at 0.8 of the text
# height per character. Each label takes the first place around its object that stays inside the window, clear of the
# labels before it and off the trunk, or else the place that breaks the fewest of these.
placed = []
alignments = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter, "right": db.HAlign.HAlignRight}


def text_box(text, x, y, anchor):
    width = round(0.8 * text_size * len(text))
    start = {"left": x, "centre": x - width // 2, "right": x - width}[anchor]
    return db.Box(start, y - text_size // 2, start + width, y + text_size // 2)


def put_text(text, x, y, anchor="left"):
    item = db.Text(text, db.Trans(x, y))
    item.size = text_size
    item.halign = alignments[anchor]
    item.valign = db.VAlign.VAlignCenter
    texts.insert(item)


def label(text, target):
    gap = to_dbu(8)
    middle = target.center().y
    upper = target.top + gap + text_size // 2
    lower = target.bottom - gap - text_size // 2
    places = [
        (target.right + gap, middle, "left"),
        (target.left - gap, middle, "right"),
        (target.left, upper, "left"),
        (target.left, lower, "left"),
        (target.right, upper, "right"),
        (target.right, lower, "right"),
        (target.center().x, upper, "centre"),
        (target.center().x, lower, "centre"),
    ]
    best = None
    for x, y, anchor in places:
        box = text_box(text, x, y, anchor).enlarged(to_dbu(3), to_dbu(3))
        score = 0 if window.contains(box.p1) and window.contains(box.p2) else 4
        score += 2 * sum(box.overlaps(other) for other in placed)
        score += 0 if routes.interacting(db.Region(box)).is_empty() else 1
        if best is None or score < best[0]:
            best = (score, x, y, anchor, box)
        if score == 0:
            break
    _, x, y, anchor, box = best
    placed.append(box)
    patches.insert(box)
    put_text(text, x, y, anchor)


routes = db.Region()
for region in wires.values():
    routes += region
port_mark = None
if port_point:
    port_mark = db.Box(db.Point(*port_point), db.Point(*port_point)).enlarged(to_dbu(4), to_dbu(4))
    marks.insert(port_mark)
    placed.append(port_mark)
for outline in outlines.values():
    mark = outline.enlarged(to_dbu(3), to_dbu(3))
    marks.insert(mark)
    placed.append(mark)
for instance, outline in outlines.items():
    label(f"{instance} ({components[instance][0].split('_')[0]})", outline.enlarged(to_dbu(3), to_dbu(3)))
if port_mark:
    label(f"{PORT} pin", port_mark)
tap_box = db.Box()
for layer in metal_layers:
    tap_box += wires[("tap", layer)].bbox()
label(f"tap {tap}, {len(loads[tap])} loads", outlines[buffers[-1]] if tap_box.empty() else tap_box)

# AXES
axis = new_layer(INK, 1, False)
axis.insert(window)
span = max(window.width(), window.height()) * dbu
step = next(value for value in (5, 10, 20, 25, 50, 100) if span / value <= 10)
tick = to_dbu(5)
for value in range(math.ceil(window.left * dbu / step) * step, math.floor(window.right * dbu) + 1, step):
    x = round(value / dbu)
    ink.insert(db.Box(x - to_dbu(0.5), window.bottom - tick, x + to_dbu(0.5), window.bottom))
    put_text(str(value), x, window.bottom - tick - to_dbu(12), "centre")
for value in range(math.ceil(window.bottom * dbu / step) * step, math.floor(window.top * dbu) + 1, step):
    y = round(value / dbu)
    ink.insert(db.Box(window.left - tick, y - to_dbu(0.5), window.left, y + to_dbu(0.5)))
    put_text(str(value), window.left - tick - to_dbu(6), y, "right")
put_text("um", window.left - tick - to_dbu(6), window.bottom - tick - to_dbu(12), "right")

# LEGEND
rows = [[(layer, colour) for layer, colour in TRUNK_COLOURS[3:]]]
if any(not wires[("trunk", layer)].is_empty() for layer in ("M1", "M2", "M3")):
    rows[0].append(("M1 to M3", TRUNK_COLOURS[0][1]))
rows.append([("tap net", TAP_COLOUR), ("trunk buffer", BUFFER_COLOUR), ("other routing", OTHER_COLOUR)])
y = window.top + to_dbu(above - 14)
put_text(f"{top.name}: {PORT} trunk from the pin to the tap, {len(buffers)} buffers", window.left, y)
swatches = {}
for row in rows:
    y -= to_dbu(26)
    x = window.left
    for name, colour in row:
        if colour not in swatches:
            swatches[colour] = new_layer(colour)
        swatches[colour].insert(db.Box(x, y - text_size // 3, x + to_dbu(20), y + text_size // 3))
        put_text(name, x + to_dbu(26), y)
        x += to_dbu(26) + text_box(name, 0, 0, "left").width() + to_dbu(18)

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("text-color", INK)
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().cell("trunk").cell_index(), index)
for number, colour, line_width, filled in drawn:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.width = line_width
    properties.dither_pattern = 0 if filled else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(db.DBox(frame.left * dbu, frame.bottom * dbu, frame.right * dbu, frame.top * dbu))
view.save_image(target, WIDTH, height)
print(f"wrote {target} ({WIDTH} x {height}), window {window.width() * dbu:.1f} x {window.height() * dbu:.1f} um")
