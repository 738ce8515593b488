#!/usr/bin/env python3
"""Which of the die's DRC windows each sign-off draw covered, and how many the draws cover together."""

import argparse
import collections
import glob
import os
import re
import sys

import klayout.db as db


def window_of(path, columns, rows, boundary_layer):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    votes = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == boundary_layer:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        # Straps and rails that cross the window keep their full length, so only layers whose shapes stay
        # within about three windows vote, each with its count of shapes.
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() > 3 * die.width() / columns or box.height() > 3 * die.height() / rows:
            continue
        column = int((box.center().x - die.left) / die.width() * columns)
        row = int((box.center().y - die.bottom) / die.height() * rows)
        votes[(min(column, columns - 1), min(row, rows - 1))] += region.count()
    if not votes:
        sys.exit(f"drc_windows: {path} holds no shapes")
    (window, count), = votes.most_common(1)
    return window, count, sum(votes.values()), die


def macros(def_file, lef_files):
    sizes = {}
    for lef in lef_files:
        text = open(lef).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    text = open(def_file).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    boxes = []
    for master, x, y, orient in re.findall(r"-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height))
    if not boxes:
        sys.exit(f"drc_windows: no SRAM of the LEF files is placed in {def_file}")
    return boxes


def macro_share(window, args, boxes):
    die_width, die_height = args.die
    width = die_width / args.columns
    height = die_height / args.rows
    x0, y0 = window[0] * width, window[1] * height
    area = 0.0
    for left, bottom, right, top in boxes:
        overlap_x = max(0.0, min(right, x0 + width) - max(left, x0))
        overlap_y = max(0.0, min(top, y0 + height) - max(bottom, y0))
        area += overlap_x * overlap_y
    return area / (width * height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("draws", nargs="+", help="sign-off output folders of drc runs")
    parser.add_argument("--columns", type=int, default=25)
    parser.add_argument("--rows", type=int, default=18)
    parser.add_argument("--boundary", default="235/0")
    parser.add_argument("--def", dest="def_file", help="routed DEF, to count the windows left over SRAMs")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files with the SRAMs' sizes")
    args = parser.parse_args()
    boundary = tuple(int(value) for value in args.boundary.split("/"))

    covered = set()
    first_draw = {}
    args.die = None
    for number, draw in enumerate(args.draws, start=1):
        files = glob.glob(os.path.join(draw, "drc", "window*.gds"))
        if not files:
            sys.exit(f"drc_windows: no window GDS in {draw}/drc")
        violations = os.path.join(draw, "drc", "violations.txt")
        if not os.path.exists(violations):
            sys.exit(f"drc_windows: {violations} is missing")
        windows = set()
        weak = 0
        for path in sorted(files, key=lambda name: int(re.findall(r"\d+", os.path.basename(name))[0])):
            window, count, total, die = window_of(path, args.columns, args.rows, boundary)
            args.die = (die.width(), die.height())
            if window in windows:
                sys.exit(f"drc_windows: {path} falls in window {window} twice")
            windows.add(window)
            weak += count * 2 <= total
        new = windows - covered
        covered |= windows
        for window in new:
            first_draw[window] = number
        print(f"drc_windows: {draw}: {len(windows)} windows, {len(new)} new, "
              f"{len(covered)} of {args.columns * args.rows} covered so far"
              + (f", {weak} placed by a weak vote" if weak else ""))
    print(f"drc_windows: {len(covered)} of {args.columns * args.rows} windows covered by {len(args.draws)} draws")

    if args.def_file:
        left = set((column, row) for column in range(args.columns) for row in range(args.rows)) - covered
        over = sum(1 for window in left if macro_share(window, args, macros(args.def_file, args.lef)) > 0.5)
        print(f"drc_windows: of the {len(left)} windows not covered, {over} lie mostly over SRAMs")

    # Map of the die, north up: the first draw that covered each window, or a dot
    for row in reversed(range(args.rows)):
        print("drc_windows: " + "".join(str(first_draw.get((column, row), "."))[-1] for column in range(args.columns)))


if __name__ == "__main__":
    main()
