#!/usr/bin/env python3
"""Spare cell groups of a placed level"""

import argparse
import gzip
import math
import re
import sys

SPARE_PREFIX = "spare_"
# Masters of cells that carry no logic of the level
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def read_components(path):
    """Yield (name, master, x, y) in database units, with the DEF's units"""
    units = None
    components = []
    inside = False
    statement = []
    with open_text(path) as deffile:
        for line in deffile:
            words = line.split()
            if not inside:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if not statement or statement[-1] != ";":
                continue
            if statement[0] == "-":
                name, master = statement[1], statement[2]
                place = None
                for index, word in enumerate(statement):
                    if word in ("PLACED", "FIXED", "COVER") and statement[index + 1] == "(":
                        place = (int(statement[index + 2]), int(statement[index + 3]))
                if place:
                    components.append((name.replace("\\", ""), master, place[0], place[1]))
            statement = []
    if units is None or not inside:
        raise ValueError(f"{path} has no UNITS or COMPONENTS section")
    return units, components


def group_of(name):
    """spare_<group>_<kind>_<n> and spare_<group>_tielo name group <group>"""
    match = re.match(rf"^{SPARE_PREFIX}([^_]+)_", name)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description="List the spare cell groups of a DEF and check their reach")
    parser.add_argument("def_file", help="placed DEF of the level")
    parser.add_argument("--limit", type=float, default=50.0,
                        help="largest distance (um) allowed from a logic cell to the nearest group centre")
    parser.add_argument("--lef", action="append", default=[],
                        help="cell LEF, for cell centres; without it, cell origins are used")
    args = parser.parse_args()

    print(f"spare_cells: reading {args.def_file}")
    try:
        sizes = read_macro_sizes(args.lef)
        units, components = read_components(args.def_file)
    except (OSError, ValueError) as problem:
        print(f"spare_cells: FAIL {problem}")
        return 1

    def centre(master, x, y):
        width, height = sizes.get(master, (0.0, 0.0))
        return x / units + width / 2, y / units + height / 2

    # Collect groups and logic cells
    groups = {}
    logic = []
    skipped = {"partition": 0, "physical": 0}
    for name, master, x, y in components:
        if name.startswith(SPARE_PREFIX):
            group = group_of(name)
            if group is None:
                print(f"spare_cells: FAIL {name} names no group")
                return 1
            groups.setdefault(group, []).append((name, master, *centre(master, x, y)))
        elif not STANDARD_CELL.search(master):
            skipped["partition"] += 1
        elif PHYSICAL.match(master):
            skipped["physical"] += 1
        else:
            logic.append((name, *centre(master, x, y)))

    if not groups:
        print(f"spare_cells: FAIL no {SPARE_PREFIX}* cells in {args.def_file}")
        return 1
    if not logic:
        print(f"spare_cells: FAIL no logic cells in {args.def_file}")
        return 1

    # List the groups
    centres = []
    kinds = {}
    print(f"{'group':>6} {'x_um':>8} {'y_um':>8} {'cells':>5}  make-up")
    for group in sorted(groups, key=lambda key: (len(key), key)):
        cells = groups[group]
        x = sum(cell[2] for cell in cells) / len(cells)
        y = sum(cell[3] for cell in cells) / len(cells)
        centres.append((group, x, y))
        count = {}
        for cell in cells:
            master = re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell[1])
            count[master] = count.get(master, 0) + 1
            kinds[master] = kinds.get(master, 0) + 1
        makeup = " ".join(f"{master}:{number}" for master, number in sorted(count.items()))
        print(f"{group:>6} {x:8.2f} {y:8.2f} {len(cells):5d}  {makeup}")
    total = sum(len(cells) for cells in groups.values())
    print(f"spare_cells: {len(groups)} groups, {total} spare cells, {len(logic)} logic cells, "
          f"{skipped['partition']} partitions and {skipped['physical']} physical cells left out")
    print("spare_cells: by master " + " ".join(f"{master}:{number}" for master, number in sorted(kinds.items())))

    # Measure the reach from every logic cell to its nearest group
    worst = (-1.0, None, 0.0, 0.0, None)
    beyond = 0
    for name, x, y in logic:
        distance, group = min((math.hypot(x - gx, y - gy), key) for key, gx, gy in centres)
        if distance > args.limit:
            beyond += 1
        if distance > worst[0]:
            worst = (distance, name, x, y, group)
    distance, name, x, y, group = worst
    print(f"spare_cells: largest distance {distance:.1f} um, from {name} at ({x:.1f}, {y:.1f}) to group {group}")
    if beyond:
        print(f"spare_cells: FAIL {beyond} logic cells lie further than {args.limit:g} um from every group")
        return 1
    print(f"spare_cells: pass, every logic cell within {args.limit:g} um of a group")
    return 0


if __name__ == "__main__":
    sys.exit(main())
