#!/usr/bin/env python3
"""Which of the die's DRC windows the sign-off command's drc runs covered.

The drc item of the sign-off command runs the deck on a sample of the die's windows and writes
each one as drc/windowN.gds in its output folder. This reads those clips from the folders of
several runs (each with its own --seed), places each clip on the die's grid of windows, and
prints the windows of each run, the new ones, the union and each run's markers.

usage: drc_windows.py COLUMNS ROWS FOLDER...
       drc_windows.py --plan COLUMNS ROWS FOLDER...

With --plan the folders are runs that were stopped once their clips were written (the drc item
writes every clip before the deck runs on them). It prints, greedily, the folders whose draws
cover the union of all of them, the first folder always first, so that full runs are made only
with the seeds chosen. The draw follows the layout as well as the seed: draws read on a stand-in
of the same die differed from those on the routed layout, so the stopped runs must read the
layout that the full runs will check.
"""

import glob
import json
import os
import sys

import klayout.db as db

# the clip holds the shapes around its window, some of them whole, and the die outline (235/0),
# which spans the whole die in every clip; the window is the grid cell of the middle of the span
# of the clip's short shapes, which long stripes do not widen and whole shapes at its edges move
# by less than half a window. The median centre of those shapes, used before, fell into the
# next window where a window's shapes crowd at one edge (two clips of one draw then fell on one
# window).
OUTLINE_LAYER = (235, 0)
SHORT = 5.0


def fail(message):
    print(f"drc_windows: FAIL, {message}")
    sys.exit(1)


def window_of(path, columns, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    outline = top.dbbox_per_layer(layout.layer(*OUTLINE_LAYER))
    if outline.empty():
        fail(f"{path} has no die outline")
    xs = []
    ys = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == OUTLINE_LAYER:
            continue
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            if box.width() < SHORT and box.height() < SHORT:
                xs.append(box.center().x)
                ys.append(box.center().y)
    if not xs:
        fail(f"{path} holds no short shape")
    middle_x = (min(xs) + max(xs)) / 2.0
    middle_y = (min(ys) + max(ys)) / 2.0
    column = int((middle_x - outline.left) // (outline.width() / columns))
    row = int((middle_y - outline.bottom) // (outline.height() / rows))
    if not (0 <= column < columns and 0 <= row < rows):
        fail(f"{path} lies outside the die")
    return column, row


def markers_of(folder):
    report = os.path.join(folder, "report.json")
    if not os.path.exists(report):
        fail(f"{report} is missing")
    with open(report) as handle:
        checks = json.load(handle)["checks"]
    if "drc" not in checks:
        fail(f"{report} has no drc check")
    drc = checks["drc"]
    figures = drc.get("figures", {})
    if "drc_violations" not in figures:
        fail(f"{report} gives no drc_violations")
    return drc["status"], figures["drc_violations"]["value"]


def windows_of(folder, columns, rows):
    clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not clips:
        fail(f"{folder} holds no drc/window*.gds")
    windows = {window_of(path, columns, rows) for path in clips}
    if len(windows) != len(clips):
        fail(f"{folder}: {len(clips)} clips fall on {len(windows)} windows")
    return windows


def plan(columns, rows, folders):
    draws = {folder: windows_of(folder, columns, rows) for folder in folders}
    union = set().union(*draws.values())
    chosen = [folders[0]]
    covered = set(draws[folders[0]])
    print(f"drc_windows: plan {folders[0]}: {len(covered)} windows, {len(covered)} of {columns * rows} covered")
    while covered != union:
        best = max(folders, key=lambda folder: (len(draws[folder] - covered), -folders.index(folder)))
        new = draws[best] - covered
        covered |= new
        chosen.append(best)
        print(f"drc_windows: plan {best}: {len(new)} new, {len(covered)} of {columns * rows} covered")
    print(f"drc_windows: plan of {len(chosen)} runs covers {len(covered)} of {columns * rows} windows "
          f"({100.0 * len(covered) / (columns * rows):.1f}%), the union of {len(folders)} draws")


def main():
    if len(sys.argv) >= 2 and sys.argv[1] == "--plan":
        if len(sys.argv) < 5:
            fail("usage: drc_windows.py --plan COLUMNS ROWS FOLDER...")
        plan(int(sys.argv[2]), int(sys.argv[3]), sys.argv[4:])
        return
    if len(sys.argv) < 4:
        fail("usage: drc_windows.py COLUMNS ROWS FOLDER...")
    columns = int(sys.argv[1])
    rows = int(sys.argv[2])
    covered = set()
    for folder in sys.argv[3:]:
        windows = windows_of(folder, columns, rows)
        status, markers = markers_of(folder)
        new = windows - covered
        covered |= windows
        print(f"drc_windows: {folder}: drc {status}, {markers} markers, {len(windows)} windows, "
              f"{len(new)} new, {len(covered)} of {columns * rows} covered")
    print(f"drc_windows: {len(covered)} of {columns * rows} windows covered "
          f"({100.0 * len(covered) / (columns * rows):.1f}%)")


if __name__ == "__main__":
    main()
