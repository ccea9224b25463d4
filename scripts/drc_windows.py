#!/usr/bin/env python3
"""Which 10 um windows of a die the sign-off DRC runs checked.

Each sign-off run's drc folder holds one GDS clip for each window that its
deck ran on. The script finds each clip's window from the layers that the
clip cut to about one window, places it on the die's grid of windows, and prints, for each run and for all of them together, how
many windows were checked, with a map of the die (north up): '.' for a
window no run checked, or the number of the first run that checked it.
It fails on a run folder without clips, a clip with no layer cut to one
window or that lies off the die's grid, and a die without a window.
"""

import argparse
import glob
import math
import os
import sys

import klayout.db as kdb

WINDOW_UM = 10.0


def fail(message):
    print(f"drc_windows: FAIL {message}")
    sys.exit(1)


def window_of(path, columns, rows, width, height):
    """Grid place (column, row) of one clip, from its centre. The die parts
    into columns and rows of equal windows of about 10 um."""
    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    # The clip keeps whole rails and straps that cross the window, and whole
    # cells that stand across its edge, so the window is the one that holds
    # the centre of all the layers that the clip cut to about one window.
    # The largest such layer alone put two clips of the ordering partition,
    # whose windows are 9.5 um tall, on one window.
    cut = None
    for layer in layout.layer_indexes():
        box = tops[0].dbbox_per_layer(layer)
        if not box.empty() and box.width() <= 1.5 * width and box.height() <= 1.5 * height:
            cut = box if cut is None else cut + box
    if cut is None:
        fail(f"{path} has no layer cut to one window")
    x = cut.center().x
    y = cut.center().y
    column = int(math.floor(x / width))
    row = int(math.floor(y / height))
    if not (0 <= column < columns and 0 <= row < rows):
        fail(f"{path} lies off the die's grid, centre ({x:.1f}, {y:.1f}) um")
    return column, row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
    arguments = parser.parse_args()

    columns = math.ceil(arguments.width / WINDOW_UM - 1e-6)
    rows = math.ceil(arguments.height / WINDOW_UM - 1e-6)
    if columns <= 0 or rows <= 0:
        fail("the die has no window")
    total = columns * rows
    covered = {}
    for number, folder in enumerate(arguments.runs, start=1):
        clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not clips:
            fail(f"{folder} holds no window clip")
        places = [window_of(clip, columns, rows, arguments.width / columns, arguments.height / rows)
                  for clip in clips]
        if len(set(places)) != len(places):
            fail(f"{folder}: {len(places) - len(set(places))} clips fall on a window that another clip took")
        for place in places:
            covered.setdefault(place, number)
        print(f"drc_windows: run {number} ({folder}): {len(places)} of {total} windows")
    print(f"drc_windows: all runs: {len(covered)} of {total} windows ({100.0 * len(covered) / total:.1f}%), "
          f"{total - len(covered)} not checked")
    for row in reversed(range(rows)):
        line = "".join(str(covered[(column, row)]) if (column, row) in covered else "." for column in range(columns))
        print(f"  {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
