#!/usr/bin/env python3
"""Which of a die's 10 um windows each sign-off DRC run drew, and their union.

Each run's folder holds one GDS a window (drc/window*.gds), which keeps the
die's outline and whole the shapes that reach into the window. Cells are kept
whole, so only wires and vias place a window, and they must fit exactly one
window of the die's grid, with 1 um to spare.
"""

import argparse
import json
import math
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
MARGIN_UM = 1.0
# M2 to M9 and V1 to V8 in the kit's layer map
ROUTING_LAYERS = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90}


def die_of(gds):
    layout = db.Layout()
    layout.read(str(gds))
    box = layout.top_cell().dbbox()
    return box.width(), box.height()


def window_of(gds, columns, rows, pitch_x, pitch_y):
    layout = db.Layout()
    layout.read(str(gds))
    top = layout.top_cell()
    die = top.dbbox()
    if die != db.DBox(0, 0, pitch_x * columns, pitch_y * rows):
        raise ValueError(f"{gds}: outline {die} is not the die's")

    # every wire reaches into the window, so the window lies right of the leftmost right edge and so on
    left = bottom = math.inf
    right = top_edge = -math.inf
    wires = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in ROUTING_LAYERS or info.datatype != 0:
            continue
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            left = min(left, box.right)
            right = max(right, box.left)
            bottom = min(bottom, box.top)
            top_edge = max(top_edge, box.bottom)
            wires += 1
    if not wires:
        raise ValueError(f"{gds}: no wires")
    fits = [(column, row) for column in range(columns) for row in range(rows)
            if column * pitch_x <= left + MARGIN_UM and (column + 1) * pitch_x >= right - MARGIN_UM
            and row * pitch_y <= bottom + MARGIN_UM and (row + 1) * pitch_y >= top_edge - MARGIN_UM]
    if len(fits) != 1:
        raise ValueError(f"{gds}: {wires} wires fit {len(fits)} windows of the {columns} x {rows} grid")
    column, row = fits[0]
    return row * columns + column


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", nargs="+", required=True, help="sign-off output folders, as LABEL=FOLDER")
    parser.add_argument("--out", required=True, help="table of the windows that each run drew")
    args = parser.parse_args()

    first = sorted(Path(args.runs[0].partition("=")[2], "drc").glob("window*.gds"))
    if not first:
        print(f"MISS drc windows: no window GDS in {args.runs[0]}")
        return 1
    width, height = die_of(first[0])
    columns = math.ceil(width / WINDOW_UM - 1e-6)
    rows = math.ceil(height / WINDOW_UM - 1e-6)
    pitch_x, pitch_y = width / columns, height / rows
    total = columns * rows

    union = set()
    lines = []
    for entry in args.runs:
        label, _, folder = entry.partition("=")
        # a draw counts only once its deck has run through every window and passed
        try:
            status = json.loads(Path(folder, "report.json").read_text())["checks"]["drc"]["status"]
        except (OSError, ValueError, KeyError, TypeError):
            status = None
        if status != "pass":
            print(f"MISS drc windows: {label} has no passing drc check in {folder}/report.json")
            return 1
        files = sorted(Path(folder, "drc").glob("window*.gds"))
        if not files:
            print(f"MISS drc windows: no window GDS in {folder}/drc")
            return 1
        try:
            drawn = sorted({window_of(gds, columns, rows, pitch_x, pitch_y) for gds in files})
        except ValueError as error:
            print(f"MISS drc windows: {error}")
            return 1
        if len(drawn) != len(files):
            print(f"MISS drc windows: {label} has {len(files)} window files for {len(drawn)} windows")
            return 1
        new = len(set(drawn) - union)
        union.update(drawn)
        lines.append(f"{label} {len(drawn)} {new} {len(union)} {' '.join(map(str, drawn))}")
        print(f"drc windows {label}: {len(drawn)} of {total}, {new} new, union {len(union)} of {total}")

    never = sorted(set(range(total)) - union)
    with open(args.out, "w") as table:
        table.write("# written by scripts/drc_windows.py (make drc-windows)\n")
        table.write(f"# die {width:.3f} x {height:.3f} um, {columns} x {rows} windows, numbered by row from the south-west\n")
        table.write("# run drawn new union windows\n")
        table.write("\n".join(lines) + "\n")
        table.write(f"never {len(never)} {' '.join(map(str, never))}\n")
    print(f"drc windows: union {len(union)} of {total} ({100 * len(union) / total:.1f}%), never drawn {len(never)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
