#!/usr/bin/env python3
# ----------------------------------------------------------------
# drc_windows.py    Which windows of the die the sign-off DRC ran on
# ----------------------------------------------------------------
"""Counts the windows of the die that one or more sign-off DRC runs
checked, and how far the runs' draws overlap.

The sign-off DRC cuts the die into a grid of windows of about 10 um and
runs the deck on a drawn share of them, writing one GDS for each window
it runs (drc/windowN.gds in the run's folder). Each such file holds the
die outline and every shape near its window. This script places each
file on the grid by the median centre of its layers that stay local
(extent under 13 um), and fails when a file cannot be placed or two
files of one run fall on one window.

With --def and the macros' LEF files, the windows left unchecked are
split into those wholly inside a macro's outline, those partly over one
and those clear of the macros (outlines of placements N and FN only).

Usage: drc_windows.py [--def DEF --lef LEF [--lef LEF ...]] RUN_FOLDER [RUN_FOLDER ...]
Needs the klayout Python module ($PYTHON_EXE).
"""

import glob
import math
import os
import sys

import re

import klayout.db as db

WINDOW_UM = 10.0
LOCAL_UM = 13.0


def grid_of(outline):
    """(columns, lines, column width, line height) of a die outline."""
    columns = math.ceil(outline.width() / WINDOW_UM)
    lines = math.ceil(outline.height() / WINDOW_UM)
    return columns, lines, outline.width() / columns, outline.height() / lines


def place(path):
    """(outline, column, line) of one window file."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    outline = top.dbbox()
    xs, ys = [], []
    for layer in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(layer))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() < LOCAL_UM and box.height() < LOCAL_UM:
            xs.append(box.center().x)
            ys.append(box.center().y)
    if not xs:
        sys.exit(f"drc_windows: {path} has no local layer to place it by")
    xs.sort()
    ys.sort()
    x, y = xs[len(xs) // 2], ys[len(ys) // 2]
    columns, lines, width, height = grid_of(outline)
    column = int((x - outline.left) // width)
    line = int((y - outline.bottom) // height)
    if not (0 <= column < columns and 0 <= line < lines):
        sys.exit(f"drc_windows: {path} lies outside the die")
    return outline, column, line


def macro_boxes(def_path, lef_paths):
    """Outlines in um of the DEF's components whose master a LEF sizes."""
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, body in re.findall(r"(?ms)^MACRO\s+(\S+)(.*?)^END\s+\1", text):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    if not sizes:
        sys.exit("drc_windows: the LEF files size no macro")
    text = open(def_path).read()
    unit = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not unit:
        sys.exit(f"drc_windows: {def_path} has no UNITS line")
    unit = float(unit.group(1))
    boxes = []
    pattern = r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for name, master, x, y, orient in re.findall(pattern, text):
        if master not in sizes:
            continue
        if orient not in ("N", "FN", "S", "FS"):
            sys.exit(f"drc_windows: {name} is placed {orient}, which this script does not turn")
        width, height = sizes[master]
        left, bottom = int(x) / unit, int(y) / unit
        boxes.append(db.DBox(left, bottom, left + width, bottom + height))
    if not boxes:
        sys.exit(f"drc_windows: {def_path} places none of the LEF's macros")
    return boxes


def main():
    args = sys.argv[1:]
    def_path, lef_paths, folders = None, [], []
    while args:
        arg = args.pop(0)
        if arg == "--def" and args:
            def_path = args.pop(0)
        elif arg == "--lef" and args:
            lef_paths.append(args.pop(0))
        elif arg.startswith("--"):
            sys.exit(__doc__)
        else:
            folders.append(arg)
    if not folders or (def_path is None) != (not lef_paths):
        sys.exit(__doc__)
    union = set()
    grid = None
    outline = None
    print(f"{'run':<24} {'windows':>7} {'new':>5} {'checked so far':>15}")
    for folder in folders:
        files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not files:
            sys.exit(f"drc_windows: {folder} holds no drc/window*.gds")
        squares = set()
        for path in files:
            outline, column, line = place(path)
            this_grid = grid_of(outline)[:2]
            if grid is None:
                grid = this_grid
            elif grid != this_grid:
                sys.exit(f"drc_windows: {path} has another die outline")
            if (column, line) in squares:
                sys.exit(f"drc_windows: two files of {folder} fall on window {column},{line}")
            squares.add((column, line))
        new = squares - union
        union |= squares
        print(f"{os.path.basename(folder.rstrip('/')):<24} {len(squares):>7} {len(new):>5} {len(union):>15}")
    columns, lines = grid
    total = columns * lines
    split = None
    if def_path is not None:
        macros = db.Region([box.to_itype(0.001) for box in macro_boxes(def_path, lef_paths)])
        _, _, width, height = grid_of(outline)
        inside = partly = clear = 0
        for column in range(columns):
            for line in range(lines):
                if (column, line) in union:
                    continue
                window = db.DBox(outline.left + column * width, outline.bottom + line * height,
                                 outline.left + (column + 1) * width, outline.bottom + (line + 1) * height)
                over = (db.Region(window.to_itype(0.001)) & macros).area() * 1e-6
                if over >= window.area() * 0.999:
                    inside += 1
                elif over > 0:
                    partly += 1
                else:
                    clear += 1
        split = f"unchecked: {inside} wholly inside a macro, {partly} partly over one, {clear} clear of the macros"
    print(f"checked {len(union)} of {total} windows ({100.0 * len(union) / total:.1f}%), "
          f"grid {columns} x {lines}; map from the top edge, # checked, . not checked:")
    for line in range(lines - 1, -1, -1):
        print("  " + "".join("#" if (column, line) in union else "." for column in range(columns)))
    if split:
        print(split)


if __name__ == "__main__":
    main()
