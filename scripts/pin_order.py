#!/usr/bin/env python3
"""Pin order of each edge of a level, from its DEF.

Writes one line a pin: edge, place along the edge, pin name, layer and the
pin's centre in um. The north and south edges run west to east, the east and
west edges south to north. A pin that is not placed, or whose shape does not
touch the die's edge, stops the script with an error, since the neighbouring
level could not meet it.
"""

import argparse
import re
import sys

EDGES = ("north", "east", "south", "west")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        sys.exit("pin_order: no rectangular DIEAREA in " + path)
    die = tuple(int(value) for value in die.groups())
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        sys.exit("pin_order: no PINS section in " + path)
    count = int(section.group(1))
    pins = []
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry.startswith("-"):
            continue
        name = entry.split()[1]
        if "+ USE POWER" in entry or "+ USE GROUND" in entry or "SPECIAL" in entry:
            count -= 1
            continue
        layer = re.search(r"\+ LAYER (\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not layer or not place:
            sys.exit(f"pin_order: pin {name} has no placed shape")
        pins.append((name, layer.group(1), [int(value) for value in layer.groups()[1:]],
                     int(place.group(1)), int(place.group(2)), place.group(3)))
    if len(pins) != count:
        sys.exit(f"pin_order: {count} signal pins declared, {len(pins)} read")
    return units, die, pins


def shape(offsets, x, y, orient):
    """The pin's rectangle in the die's coordinates."""
    x0, y0, x1, y1 = offsets
    turns = {"N": lambda a, b: (a, b), "S": lambda a, b: (-a, -b),
             "E": lambda a, b: (b, -a), "W": lambda a, b: (-b, a),
             "FN": lambda a, b: (-a, b), "FS": lambda a, b: (a, -b),
             "FE": lambda a, b: (b, a), "FW": lambda a, b: (-b, -a)}
    if orient not in turns:
        sys.exit(f"pin_order: unknown orientation {orient}")
    corners = [turns[orient](a, b) for a, b in ((x0, y0), (x1, y1))]
    xs = sorted(corner[0] + x for corner in corners)
    ys = sorted(corner[1] + y for corner in corners)
    return xs[0], ys[0], xs[1], ys[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--out", help="file to write, standard output if left out")
    args = parser.parse_args()

    units, (die_x0, die_y0, die_x1, die_y1), pins = read_def(args.def_file)
    rows = {edge: [] for edge in EDGES}
    for name, layer, offsets, x, y, orient in pins:
        x0, y0, x1, y1 = shape(offsets, x, y, orient)
        touching = [edge for edge, hit in (("north", y1 == die_y1), ("south", y0 == die_y0),
                                           ("east", x1 == die_x1), ("west", x0 == die_x0)) if hit]
        if len(touching) != 1:
            sys.exit(f"pin_order: pin {name} at ({x0 / units}, {y0 / units}) touches "
                     f"{len(touching)} edges of the die")
        edge = touching[0]
        along = (x0 + x1) / 2 if edge in ("north", "south") else (y0 + y1) / 2
        rows[edge].append((along, name, layer, (x0 + x1) / 2 / units, (y0 + y1) / 2 / units))

    lines = [f"# pin order of {args.def_file}: edge, place, pin, layer, x and y in um",
             "# north and south run west to east, east and west run south to north"]
    for edge in EDGES:
        for place, (along, name, layer, x, y) in enumerate(sorted(rows[edge])):
            lines.append(f"{edge:5} {place:5d} {name:32} {layer:4} {x:10.3f} {y:10.3f}")
    summary = ", ".join(f"{edge} {len(rows[edge])}" for edge in EDGES)
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(text)
    else:
        sys.stdout.write(text)
    print(f"pin_order: {len(pins)} pins, {summary}", file=sys.stderr)


if __name__ == "__main__":
    main()
