import argparse
import math
import os
import sys

import odb
from flow_settings import settings

BINS_ACROSS = 50


def fail(message):
    print(f"ERROR {message}")
    sys.exit(1)


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(rect, holes):
    pieces = [rect]
    for hole in holes:
        remaining = []
        for piece in pieces:
            if not overlaps(piece, hole):
                remaining.append(piece)
                continue
            x0, y0, x1, y1 = piece
            left, bottom, right, top = max(x0, hole[0]), max(y0, hole[1]), min(x1, hole[2]), min(y1, hole[3])
            cuts = [(x0, y0, x1, bottom), (x0, top, x1, y1), (x0, bottom, left, top), (right, bottom, x1, top)]
            remaining += [cut for cut in cuts if cut[0] < cut[2] and cut[1] < cut[3]]
        pieces = remaining
    return pieces


class Bins:
    def __init__(self, core):
        self.core = core
        self.size = (core[2] - core[0]) / BINS_ACROSS
        self.columns = BINS_ACROSS
        self.rows = math.ceil((core[3] - core[1]) / self.size - 1e-9)
        self.free = [[0.0] * self.columns for _ in range(self.rows)]
        self.cells = [[0.0] * self.columns for _ in range(self.rows)]

    def edges(self, index, axis):
        low = self.core[axis] + index * self.size
        return low, min(low + self.size, self.core[axis + 2])

    def add(self, grid, rect, sign=1):
        first_column = max(0, int((rect[0] - self.core[0]) // self.size))
        last_column = min(self.columns - 1, int((rect[2] - self.core[0]) // self.size))
        first_row = max(0, int((rect[1] - self.core[1]) // self.size))
        last_row = min(self.rows - 1, int((rect[3] - self.core[1]) // self.size))
        for row in range(first_row, last_row + 1):
            bottom, top = self.edges(row, 1)
            height = min(top, rect[3]) - max(bottom, rect[1])
            if height <= 0:
                continue
            for column in range(first_column, last_column + 1):
                left, right = self.edges(column, 0)
                width = min(right, rect[2]) - max(left, rect[0])
                if width > 0:
                    grid[row][column] += sign * width * height

    def inside(self, window):
        """Bins whose centre lies in the window."""
        return [(row, column) for row in range(self.rows) for column in range(self.columns)
                if window[0] <= sum(self.edges(column, 0)) / 2 <= window[2]
                and window[1] <= sum(self.edges(row, 1)) / 2 <= window[3]]


def measure(path, halo_x, halo_y):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock() if db.getChip() else None
    if block is None:
        fail(f"{path} holds no block")
    dbu = block.getDbUnitsPerMicron()
    bins = Bins(box(block.getCoreArea()))

    # FREE ROWS
    keepouts = [(one[0] - halo_x * dbu, one[1] - halo_y * dbu, one[2] + halo_x * dbu, one[3] + halo_y * dbu)
                for one in (box(inst.getBBox()) for inst in block.getInsts()
                            if inst.getMaster().isBlock() and inst.getPlacementStatus() != "NONE")]
    for row in block.getRows():
        for piece in subtract(box(row.getBBox()), keepouts):
            bins.add(bins.free, piece)

    # CELLS
    # Taps and endcaps have no signal pins. They take row area like a keep-out and are not counted as cells.
    placed, unplaced = 0, 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if not any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms()):
            bins.add(bins.free, box(inst.getBBox()), -1)
        elif inst.getPlacementStatus() == "NONE":
            unplaced += 1
        else:
            bins.add(bins.cells, box(inst.getBBox()))
            placed += 1
    if placed + unplaced == 0:
        fail(f"{path} has no standard cells")
    if unplaced:
        fail(f"{unplaced:,} of {placed + unplaced:,} standard cells in {path} are not placed")
    return bins, dbu


def main():
    parser = argparse.ArgumentParser(description="Cell area against free row area per region, in bins of a fiftieth "
                                                 "of the core width.")
    parser.add_argument("--config", required=True, action="append", help="flow settings, later files override")
    parser.add_argument("--region", nargs=5, action="append", default=[], metavar=("NAME", "X0", "Y0", "X1", "Y1"),
                        help="a window in um, which takes the bins whose centre lies in it")
    parser.add_argument("databases", nargs="+")
    args = parser.parse_args()

    config = settings(args.config)
    for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        if name not in config:
            fail(f"{name} is not set in {', '.join(args.config)}")
    halo_x, halo_y = float(config["MACRO_ROWS_HALO_X"]), float(config["MACRO_ROWS_HALO_Y"])
    measured = [(path, *measure(path, halo_x, halo_y)) for path in args.databases]
    bins, dbu = measured[0][1], measured[0][2]
    for path, other, _ in measured[1:]:
        if other.core != bins.core:
            fail(f"{path} has another core than {measured[0][0]}")

    # REGIONS
    core = tuple(value / dbu for value in bins.core)
    regions = [("core", core)]
    for name, *corners in args.region:
        try:
            window = tuple(float(value) for value in corners)
        except ValueError:
            fail(f"region {name}: {' '.join(corners)} are not four numbers")
        if not (window[0] < window[2] and window[1] < window[3]):
            fail(f"region {name}: {' '.join(corners)} is not lower left and upper right")
        if (round(window[0] * dbu) < bins.core[0] or round(window[1] * dbu) < bins.core[1]
                or round(window[2] * dbu) > bins.core[2] or round(window[3] * dbu) > bins.core[3]):
            fail(f"region {name} reaches outside the core ({core[0]:g} {core[1]:g} {core[2]:g} {core[3]:g} um)")
        regions.append((name, window))

    # TABLES
    tables = []
    for name, window in regions:
        chosen = bins.inside(tuple(value * dbu for value in window))
        free = [sum(grid.free[row][column] for row, column in chosen) for _, grid, _ in measured]
        if not chosen or min(free) < dbu ** 2:
            fail(f"region {name} has no free rows")
        cells = [sum(grid.cells[row][column] for row, column in chosen) for _, grid, _ in measured]
        rows, columns = [row for row, _ in chosen], [column for _, column in chosen]
        extent = (bins.edges(min(columns), 0)[0], bins.edges(min(rows), 1)[0],
                  bins.edges(max(columns), 0)[1], bins.edges(max(rows), 1)[1])
        tables.append((name, extent, free, cells))

    width = max(len(path) for path in args.databases)
    print(f"bins of {bins.size / dbu:.3f} um, {bins.columns} x {bins.rows} over the core")
    for name, extent, free, cells in tables:
        print()
        print(f"{name}: bins from x {extent[0] / dbu:.2f} y {extent[1] / dbu:.2f} to x {extent[2] / dbu:.2f} "
              f"y {extent[3] / dbu:.2f} um")
        print(f"{'database':<{width}}  {'free rows um2':>13}  {'cells um2':>10}  {'fill':>6}")
        for path, free_area, cell_area in zip(args.databases, free, cells):
            print(f"{path:<{width}}  {free_area / dbu ** 2:>13,.0f}  {cell_area / dbu ** 2:>10,.0f}  "
                  f"{cell_area / free_area:>6.1%}")


main()
