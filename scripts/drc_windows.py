#!/usr/bin/env python3
"""DRC windows judged by sign-off draws"""

import argparse
import csv
import glob
import json
import math
import os
import re
import sys

import klayout.db as db
import numpy


def fail(message):
    print(f"drc_windows: FAIL, {message}")
    sys.exit(1)


# Read the die and the boxes of the macros, placement blockages and cell rows from the DEF
def read_def(path, lef_dir):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    sizes = {}
    macros = []
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (fake\S+)\s.*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
        if master not in sizes:
            lef = open(os.path.join(lef_dir, master + ".lef")).read()
            sizes[master] = [float(v) for v in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef).groups()]
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        left, bottom = int(x) / units, int(y) / units
        macros.append((name, left, bottom, left + width, bottom + height))
    areas = [("placement blockage", *(int(v) / units for v in box)) for box in re.findall(
        r"- PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    rows = [(int(x), int(y), int(count) * int(step)) for x, y, count, step in re.findall(
        r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
    heights = sorted({y for _, y, _ in rows})
    pitch = min(b - a for a, b in zip(heights, heights[1:]))
    areas += [("cell rows", x / units, y / units, (x + length) / units, (y + pitch) / units) for x, y, length in rows]
    return die, macros + areas


# Place one window file on the die's grid
# The file holds every shape that touches the window, enlarged by its margin, whole, and the
# shapes of the nearest tap. The window is the square whose enlarged box the most shapes touch,
# tried round the shapes' median centre; a file where that square is not clear of the next best,
# or leaves over 5% of the shapes out, fails.
def place_window(path, columns, lines, die, margin=0.6):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each():
            box = shape.dbbox()
            boxes.append((box.left, box.bottom, box.right, box.top))
    if not boxes:
        fail(f"{path} holds no shapes")
    boxes = numpy.array(boxes)
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / lines
    centre_column = int((numpy.median((boxes[:, 0] + boxes[:, 2]) / 2) - die[0]) // width)
    centre_line = int((numpy.median((boxes[:, 1] + boxes[:, 3]) / 2) - die[1]) // height)
    touching = []
    for column in range(max(0, centre_column - 2), min(columns, centre_column + 3)):
        for line in range(max(0, centre_line - 2), min(lines, centre_line + 3)):
            left = die[0] + column * width - margin
            bottom = die[1] + line * height - margin
            right = left + width + 2 * margin
            top_edge = bottom + height + 2 * margin
            inside = numpy.count_nonzero((boxes[:, 2] >= left) & (boxes[:, 0] <= right) &
                                         (boxes[:, 3] >= bottom) & (boxes[:, 1] <= top_edge))
            touching.append((inside / len(boxes), column, line))
    touching.sort(reverse=True)
    share, column, line = touching[0]
    if share < 0.95 or touching[1][0] > 0.8 * share:
        fail(f"{path} can't be placed: {share:.1%} of its shapes touch column {column}, row {line}, "
             f"{touching[1][0]:.1%} the next best")
    return column, line


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--draw", action="append", required=True, metavar="NAME=FOLDER",
                        help="a sign-off run folder that holds drc/window*.gds and report.json")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    die, areas = read_def(args.def_file, args.lef_dir)
    columns = math.ceil((die[2] - die[0]) / 10)
    lines = math.ceil((die[3] - die[1]) / 10)
    width = (die[2] - die[0]) / columns
    height = (die[3] - die[1]) / lines
    print(f"drc_windows: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {columns} x {lines} windows")

    # Place each draw's windows
    judged = {}
    rows = []
    for entry in args.draw:
        name, folder = entry.split("=", 1)
        if not os.path.isfile(os.path.join(folder, "report.json")):
            fail(f"draw {name} has no report.json in {folder}")
        report = json.load(open(os.path.join(folder, "report.json")))
        drc = report["checks"].get("drc")
        if drc is None or drc.get("status") != "pass":
            fail(f"draw {name} has no passed drc check in {folder}/report.json")
        stated = re.search(r"ran on (\d+) of the die's (\d+) windows", " ".join(drc.get("notes", [])))
        if not stated:
            fail(f"draw {name}: no window count in its drc check")
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")),
                       key=lambda path: int(re.search(r"window(\d+)", path).group(1)))
        if len(files) != int(stated.group(1)) or int(stated.group(2)) != columns * lines:
            fail(f"draw {name}: {len(files)} window files, the check states {stated.group(0)}")
        places = set()
        for path in files:
            place = place_window(path, columns, lines, die)
            if place in places:
                fail(f"draw {name}: two windows placed on column {place[0]}, row {place[1]}")
            places.add(place)
            judged.setdefault(place, []).append(name)
            rows.append([name, os.path.basename(path), place[0], place[1],
                         f"{die[0] + place[0] * width:.3f}", f"{die[1] + place[1] * height:.3f}"])
        new = sum(1 for place in places if judged[place] == [name])
        print(f"drc_windows: draw {name}, {len(places)} windows, {new} not judged by an earlier draw, "
              f"{len(judged)} judged so far")

    # Write the windows of every draw
    with open(args.csv, "w", newline="") as handle:
        handle.write(f"# DRC windows judged by each draw, written by scripts/drc_windows.py from {args.def_file}\n")
        writer = csv.writer(handle)
        writer.writerow(["draw", "file", "column", "row", "x_um", "y_um"])
        writer.writerows(rows)

    # List the windows that no draw judged, with what lies under them
    with open(args.report, "w") as handle:
        handle.write(f"# DRC windows that no draw judged, written by scripts/drc_windows.py from {args.def_file}\n")
        handle.write(f"{len(judged)} of {columns * lines} windows judged by {len(args.draw)} draws\n")
        handle.write("column row  x_um     y_um     under the window's centre\n")
        missing = 0
        for column in range(columns):
            for line in range(lines):
                if (column, line) in judged:
                    continue
                missing += 1
                x = die[0] + (column + 0.5) * width
                y = die[1] + (line + 0.5) * height
                under = [name for name, left, bottom, right, top in areas if left <= x <= right and bottom <= y <= top]
                handle.write(f"{column:6d} {line:3d}  {x - width / 2:7.3f}  {y - height / 2:7.3f}  "
                             f"{under[0] if under else 'outside the cell rows'}\n")
    print(f"drc_windows: {len(judged)} of {columns * lines} windows judged, {missing} not judged; "
          f"{args.csv}, {args.report}")


if __name__ == "__main__":
    main()
