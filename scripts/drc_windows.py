#!/usr/bin/env python3
"""Which 10 um windows of a die the sign-off DRC runs checked.

Each sign-off run's drc folder holds one GDS clip for each window that its
deck ran on. The script finds each clip's window from the layers that the
clip cut to about one window, places it on the die's grid of windows, and prints, for each run and for all of them together, how
many windows were checked, with a map of the die (north up): '.' for a
window no run checked, or the number of the first run that checked it.
It fails on a run folder without clips, a clip with no layer cut to one
window or that lies off the die's grid, and a die without a window.

With --def and --nets it also lists the windows that the wires of the named
nets cross in that DEF, and which of them no run checked. It fails on a
named net that the DEF lacks or that has no wiring there.
"""

import argparse
import glob
import math
import os
import re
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
    # the centre of all the layers that the clip cut to about one window:
    # at most 1.5 and at least half a window in each direction. The largest
    # such layer alone put two clips of the ordering partition, whose windows
    # are 9.5 um tall, on one window; without the lower bound a cell's small
    # shapes 13 um east of a top clip's window put two clips on one window.
    cut = None
    for layer in layout.layer_indexes():
        box = tops[0].dbbox_per_layer(layer)
        if box.empty():
            continue
        if 0.5 * width <= box.width() <= 1.5 * width and 0.5 * height <= box.height() <= 1.5 * height:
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


def read_net_names(path):
    """Net names of a touched net list: one net a line, after its kind."""
    names = []
    for line in open(path):
        words = line.split("#")[0].split()
        if words:
            names.append(words[-1])
    if not names:
        fail(f"{path} names no net")
    return names


def net_segments(def_path, names):
    """Wire segments, in um, of each named net of a DEF."""
    wanted = set(names)
    found = {}
    scale = None
    in_nets = False
    record = []
    with open(def_path) as handle:
        for line in handle:
            if not in_nets:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = float(words[3])
                elif words[:1] == ["NETS"]:
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            record.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(record)
            record = []
            name = text.split(None, 2)[1]
            if name in wanted:
                found[name] = wiring_segments(text, scale)
    if scale is None:
        fail(f"{def_path} has no distance units")
    missing = [name for name in names if name not in found]
    if missing:
        fail(f"{len(missing)} nets are not in {def_path}, first {missing[0]}")
    empty = [name for name in names if not found[name]]
    if empty:
        fail(f"{len(empty)} nets have no wiring in {def_path}, first {empty[0]}")
    return found


def wiring_segments(text, scale):
    """Segments of one net record's routing statements, a via as a point."""
    match = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b", text)
    if not match:
        return []
    words = text[match.start():].replace("(", " ( ").replace(")", " ) ").split()
    segments = []
    last = None
    at = 0
    while at < len(words):
        word = words[at]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            last = None
            at += 2
        elif word == "RECT":
            at = words.index(")", at) + 1
        elif word in ("MASK", "STYLE", "TAPERRULE", "SHAPE", "USE", "SOURCE", "WEIGHT"):
            at += 2
        elif word == "VIRTUAL":
            last = None
            at = words.index(")", at) + 1
        elif word == "(":
            end = words.index(")", at)
            values = words[at + 1:end]
            if len(values) < 2 or last is None and "*" in values[:2]:
                fail(f"unread point {' '.join(words[at:end + 1])}")
            x = last[0] if values[0] == "*" else float(values[0]) / scale
            y = last[1] if values[1] == "*" else float(values[1]) / scale
            segments.append((last or (x, y), (x, y)))
            last = (x, y)
            at = end + 1
        else:
            at += 1
    return segments


def segment_windows(segments, width, height, columns, rows):
    """Windows that any segment's box touches."""
    windows = set()
    for (ax, ay), (bx, by) in segments:
        first_column = max(0, int(math.floor(min(ax, bx) / width)))
        last_column = min(columns - 1, int(math.floor(max(ax, bx) / width)))
        first_row = max(0, int(math.floor(min(ay, by) / height)))
        last_row = min(rows - 1, int(math.floor(max(ay, by) / height)))
        for column in range(first_column, last_column + 1):
            for row in range(first_row, last_row + 1):
                windows.add((column, row))
    return windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, required=True, help="die width in um")
    parser.add_argument("--height", type=float, required=True, help="die height in um")
    parser.add_argument("--def", dest="def_path", help="DEF whose nets' windows are listed")
    parser.add_argument("--nets", help="file of touched nets, the last word of each line")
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

    if bool(arguments.def_path) != bool(arguments.nets):
        fail("--def and --nets go together")
    if arguments.def_path:
        names = read_net_names(arguments.nets)
        segments = net_segments(arguments.def_path, names)
        width = arguments.width / columns
        height = arguments.height / rows
        crossed = set()
        for name in names:
            crossed |= segment_windows(segments[name], width, height, columns, rows)
        unchecked = sorted(place for place in crossed if place not in covered)
        print(f"drc_windows: {len(names)} nets cross {len(crossed)} windows, "
              f"{len(crossed) - len(unchecked)} checked, {len(unchecked)} not checked")
        for column, row in unchecked:
            print(f"  not checked: window ({column}, {row}), x {column * width:.1f} to {(column + 1) * width:.1f} um, "
                  f"y {row * height:.1f} to {(row + 1) * height:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
