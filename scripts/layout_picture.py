import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
MACROS = ("fakeram7_64x256", "fakeram7_256x256", "fakeram_256x64")

# Instance name prefix, colour
GROUPS = (
    ("macro", "#404040"),
    ("g_lane", "#1f77b4"),
    ("u_tree", "#17becf"),
    ("u_convert", "#ff7f0e"),
    ("u_invsqrt", "#ffbb78"),
    ("u_select", "#2ca02c"),
    ("u_backsub", "#d62728"),
    ("u_seq", "#9467bd"),
    ("u_capture", "#8c564b"),
    ("u_apb", "#e377c2"),
    ("u_cfg", "#e377c2"),
    ("u_coef", "#bcbd22"),
    ("other", "#c7c7c7"),
)

source, target = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 900

# LEF AND DEF
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(KIT, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(KIT, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")
] + [os.path.join(KIT, "lef", f"{macro}.lef") for macro in MACROS]
config.read_lef_with_def = False
config.produce_cell_outlines = True
design = db.Layout()
design.read(source, options)
top = design.top_cell()

# Cell sizes come from the LEF, since the reader draws no outline for a library cell.
sizes = {}
for path in config.lef_files:
    name = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
        elif words[:1] == ["SIZE"] and name:
            sizes[name] = (float(words[1]), float(words[3]))

# BOXES BY UNIT
picture = db.Layout()
picture.dbu = design.dbu
canvas = picture.create_cell("placement")
layers = {name: picture.layer(index, 0) for index, (name, _) in enumerate(GROUPS)}
canvas.shapes(picture.layer(100, 0)).insert(top.bbox())
for instance in top.each_inst():
    name = instance.property(1) or ""
    master = instance.cell.name
    if master not in sizes:
        continue
    if master in MACROS:
        group = "macro"
    elif master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    else:
        match = re.match(r"\\?(g_lane|u_\w+?)(?:[\[./]|$)", name)
        group = match.group(1) if match and match.group(1) in layers else "other"
    cell_width, cell_height = sizes[master]
    outline = db.DBox(0, 0, cell_width, cell_height).to_itype(design.dbu)
    canvas.shapes(layers[group]).insert(outline.transformed(instance.trans))

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.select_cell(view.cellview(index).layout().cell("placement").cell_index(), index)
for number, (name, colour) in enumerate(GROUPS):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/0@{index + 1}"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
outline = lay.LayerPropertiesNode()
outline.source = f"100/0@{index + 1}"
outline.frame_color = 0x000000
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(target, width, height)
print(f"wrote {target} ({width} x {height})")
