"""Which 10 um windows of the die a sign-off DRC draw checked.

Reads the clipped layout that sign-off's drc check leaves for each window
(drc/windowN.gds in a run's folder) and places each on the die's window grid.
The grid has ceil(width / 10 um) by ceil(height / 10 um) windows of equal size.
A window's clip keeps a margin of about 0.6 um round it; standard cells, the
die's boundary and some wires that cross the window's edge are kept whole.
Each routing layer whose extent fits in a grid cell with that margin votes
for the cells that hold it; the window is the cell with a clear majority.
With --gds, the run's full layout gives the windows that hold logic: those
that hold the centre of a standard cell other than fill, decap and tap cells
(vias are cells in the layout too and are left out; the SRAMs' layouts are
empty, so windows over them hold no logic).
Prints one line a window (run, file, column, row), a summary, and a map of
the die (top row first; '#' checked by some draw, 'o' a window with logic
that no draw checked, '.' one without logic that no draw checked). Fails when a
file cannot be placed, when a run's report does not state how many windows
its deck ran on, or when the files, their distinct grid cells and the
report's counts disagree.
"""
import argparse
import collections
import glob
import json
import math
import os
import re

import klayout.db as db


# The kit's routing layers from M2 up (GDS layer numbers of M2, V1, V2, M3 to M9 and
# V3 to V8): the clip cuts them at the window's margin. Cells, M1 and V0 belong
# to standard cells, which the clip keeps whole.
ROUTING_LAYERS = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90}
# The clip's margin round a window is about 0.6 um; a clipped layer lies
# within 0.9 um of its window.
MARGIN = 0.9


def containing(low, high, pitch, count):
    """The grid cells that hold the extent [low, high] with the clip's margin."""
    return {index for index in range(count)
            if index * pitch - MARGIN <= low and high <= (index + 1) * pitch + MARGIN}


def place(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    columns = math.ceil(die.width() / 10.0 - 1e-6)
    rows = math.ceil(die.height() / 10.0 - 1e-6)
    pitch_x = die.width() / columns
    pitch_y = die.height() / rows
    boxes = []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer not in ROUTING_LAYERS:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu).moved(-die.left, -die.bottom)
        if box.width() < 2 * pitch_x and box.height() < 2 * pitch_y:
            boxes.append(box)
    if not boxes:
        raise SystemExit(f"{path}: no clipped routing layer, cannot place the window")
    # Some wires that cross a window's edge are kept whole: each layer that
    # fits votes for the cells that hold it, and the window is the one cell
    # with most votes, which must be more than half the layers'.
    def vote(extents, pitch, count):
        votes = {}
        for low, high in extents:
            for index in containing(low, high, pitch, count):
                votes[index] = votes.get(index, 0) + 1
        ranked = sorted(votes.items(), key=lambda item: -item[1])
        if not ranked or ranked[0][1] * 2 <= len(extents) or (len(ranked) > 1 and ranked[1][1] == ranked[0][1]):
            raise SystemExit(f"{path}: no window holds most of the clipped layers (votes {ranked})")
        return ranked[0][0]
    fitting = [box for box in boxes
               if containing(box.left, box.right, pitch_x, columns) and containing(box.bottom, box.top, pitch_y, rows)]
    column = vote([(box.left, box.right) for box in fitting], pitch_x, columns)
    row = vote([(box.bottom, box.top) for box in fitting], pitch_y, rows)
    return column, row, columns, rows


def logic_windows(path, grid):
    """The windows of the full layout that hold the centre of a logic cell."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    pitch_x = die.width() / grid[0]
    pitch_y = die.height() / grid[1]
    counts = collections.Counter()

    def walk(cell, transformation):
        for instance in cell.each_inst():
            child = instance.cell
            placed = transformation * instance.dcplx_trans
            if child.name.startswith(("FILLER", "TAPCELL", "DECAP", "VIA", "fakeram")):
                continue
            if child.name.endswith("_ASAP7_75t_R") or child.name.endswith("_ASAP7_75t_L") \
                    or child.name.endswith("_ASAP7_75t_SL"):
                centre = child.dbbox().transformed(placed).center()
                counts[(int((centre.x - die.left) // pitch_x), int((centre.y - die.bottom) // pitch_y))] += 1
            else:
                walk(child, placed)

    walk(top, db.DCplxTrans())
    if not counts:
        raise SystemExit(f"{path}: no logic cell found")
    return set(counts)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", help="the full layout that the draws were taken from")
    parser.add_argument("runs", nargs="+", help="sign-off run folders")
    runs = parser.parse_args().runs
    gds = parser.parse_args().gds
    union = set()
    grid = None
    for run in runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files:
            raise SystemExit(f"{run}: no drc/window*.gds")
        with open(os.path.join(run, "report.json")) as handle:
            stated = re.findall(r"deck ran on (\d+) of the die's (\d+) windows", json.dumps(json.load(handle)))
        if len(set(stated)) != 1:
            raise SystemExit(f"{run}: report.json states the windows checked {len(stated)} times: {sorted(set(stated))}")
        checked, total = (int(value) for value in stated[0])
        if checked != len(files):
            raise SystemExit(f"{run}: the report states {checked} windows, the folder holds {len(files)}")
        cells = set()
        for path in files:
            column, row, columns, rows = place(path)
            if grid not in (None, (columns, rows)):
                raise SystemExit(f"{path}: grid {columns}x{rows} differs from {grid}")
            grid = (columns, rows)
            print(f"window {os.path.basename(run.rstrip('/'))} {os.path.basename(path)} {column} {row}")
            cells.add((column, row))
        if total != grid[0] * grid[1]:
            raise SystemExit(f"{run}: the report states {total} windows, the grid has {grid[0] * grid[1]}")
        if len(cells) != len(files):
            raise SystemExit(f"{run}: {len(files)} windows fall on {len(cells)} grid cells")
        new = len(cells - union)
        union |= cells
        print(f"draw {run}: {len(cells)} windows, {new} not in an earlier draw, total {len(union)} of {grid[0] * grid[1]}")
    logic = logic_windows(gds, grid) if gds else set()
    for row in reversed(range(grid[1])):
        print("map " + "".join("#" if (column, row) in union else "o" if (column, row) in logic else "."
                               for column in range(grid[0])))
    if gds:
        print(f"logic: {len(logic)} of {grid[0] * grid[1]} windows hold logic; the draws checked"
              f" {len(union & logic)} of them ({100.0 * len(union & logic) / len(logic):.1f}%)")
    print(f"covered {len(union)} of {grid[0] * grid[1]} windows ({100.0 * len(union) / (grid[0] * grid[1]):.1f}%)")


if __name__ == "__main__":
    main()
