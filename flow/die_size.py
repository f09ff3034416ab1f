import math
import sys

import odb

GRID = 0.54      # um, two rows, so that 1.5 times the height is a whole number of sites
MARGIN = 2.16    # um, die edge to core edge on every side
ASPECT = 1.5

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
# Either a utilization (release 1.0: 0.54), or --max-area AREA, which takes the largest outline on the grid whose die
# area is at most AREA um2 (the compact derivative: 44000).
if len(sys.argv) > 3 and sys.argv[2] == "--max-area":
    utilization, max_area = None, float(sys.argv[3])
else:
    utilization, max_area = (float(sys.argv[2]) if len(sys.argv) > 2 else 0.54), None
block = db.getChip().getBlock()
scale = block.getDbUnitsPerMicron()

cells = macros = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / scale**2
    if master.isBlock():
        macros += area
    else:
        cells += area

if max_area is None:
    core = (cells + macros) / utilization
    linear = 2 * MARGIN * (ASPECT + 1)
    height = (linear + math.sqrt(linear**2 - 4 * ASPECT * (4 * MARGIN**2 - core))) / (2 * ASPECT)
    steps = math.ceil(height / GRID - 1e-9)
else:
    steps = math.floor(math.sqrt(max_area / ASPECT) / GRID + 1e-9)
    core = max_area
    utilization = (cells + macros) / ((steps * GRID * ASPECT - 2 * MARGIN) * (steps * GRID - 2 * MARGIN))
die_h = steps * GRID
die_w = die_h * ASPECT
core_w, core_h = die_w - 2 * MARGIN, die_h - 2 * MARGIN

print(f"cells     {cells:10.1f} um2")
print(f"macros    {macros:10.1f} um2")
print(f"needed    {core:10.1f} um2 at {utilization:.0%}" if max_area is None else f"die area  at most {max_area:.1f} um2")
print(f"core      {core_w:.2f} x {core_h:.2f} = {core_w * core_h:.1f} um2, {(cells + macros) / (core_w * core_h):.1%}")
print(f"die       {die_w:.2f} x {die_h:.2f} = {die_w * die_h:.1f} um2")
print(f"export DIE_AREA  = 0 0 {die_w:.2f} {die_h:.2f}")
print(f"export CORE_AREA = {MARGIN:.2f} {MARGIN:.2f} {die_w - MARGIN:.2f} {die_h - MARGIN:.2f}")
