#!/usr/bin/env python3
"""Bump sources of the top's power grid."""

import argparse
import os
import re
import sys

NETS = ("VDD", "VSS")
PAD_LAYER = "M9"
CROSS_LAYER = "M8"

WIRE = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)\s+(\d+)\b(.*)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def report(message):
    print(f"bump_sources: {message}", file=sys.stderr)


def fail(message):
    report(f"FAIL {message}")
    sys.exit(1)


class Strap:
    def __init__(self, width, x0, y0, x1, y1):
        self.width = width
        self.x0, self.x1 = min(x0, x1), max(x0, x1)
        self.y0, self.y1 = min(y0, y1), max(y0, y1)

    @property
    def vertical(self):
        return self.x0 == self.x1


def read_def(path):
    """Units, die box and the supply straps on the pad and crossing layers."""
    if not os.path.isfile(path):
        fail(f"no file {path}")
    units = None
    die = None
    straps = {(net, layer): [] for net in NETS for layer in (PAD_LAYER, CROSS_LAYER)}
    net = None
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
                found = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found:
                    die = tuple(int(value) for value in found.groups())
                inside = line.startswith("SPECIALNETS")
                continue
            if line.startswith("END SPECIALNETS"):
                break

            found = re.match(r"\s*-\s+(\S+)", line)
            if found:
                net = found.group(1)
            found = WIRE.search(line)
            if not found or net not in NETS:
                continue
            layer, width, rest = found.group(1), int(found.group(2)), found.group(3)
            if layer not in (PAD_LAYER, CROSS_LAYER) or width == 0:
                continue

            # Expand each leg of the path, where '*' repeats the last value
            points = []
            for x, y in POINT.findall(rest):
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                strap = Strap(width, x0, y0, x1, y1)
                if strap.vertical == (layer == PAD_LAYER):
                    straps[(net, layer)].append(strap)

    if units is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if not inside:
        fail(f"{path} has no SPECIALNETS")
    return units, die, straps


def bump_sites(origin, pitch, half, low, high):
    """Centres along one axis whose pads lie wholly between low and high."""
    span = (high - low) // pitch + 2
    sites = []
    for step in range(-span, span + 1):
        centre = origin + step * pitch
        if centre - half >= low and centre + half <= high:
            sites.append(centre)
    return sites


def pad_points(strap, bottom, top):
    """Centres of the strap's squares under the pad, spread evenly over the overlap."""
    low, high = max(bottom, strap.y0), min(top, strap.y1)
    count = (high - low) // strap.width if high > low else 0
    start = low + (high - low - count * strap.width) / 2 + strap.width / 2
    return [(strap.x0, start + number * strap.width) for number in range(int(count))]


def um(value, units):
    text = f"{value / units:.6f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="power stage DEF of the top, e.g. build/amo_slice/2_power.def")
    parser.add_argument("--pitch", type=float, default=54.0, help="bump pitch on each rail in um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad side in um")
    parser.add_argument("--vdd-x", type=float, default=49.95, help="x of a VDD bump in um")
    parser.add_argument("--vdd-y", type=float, default=29.628, help="y of a VDD bump in um")
    parser.add_argument("--vss-shift", type=float, default=27.0,
                        help="VSS bumps sit this far from the VDD ones in x and y, in um")
    parser.add_argument("--out", help="file to write, standard output if left out")
    args = parser.parse_args()

    units, (die_x0, die_y0, die_x1, die_y1), straps = read_def(args.def_file)
    summary = ", ".join(f"{len(found)} {net} on {layer}" for (net, layer), found in straps.items())
    report(f"read {args.def_file}: {summary}")
    empty = [f"{net} on {layer}" for (net, layer), found in straps.items() if not found]
    if empty:
        fail(f"{args.def_file} has no straps of {', '.join(empty)}")

    # Convert the bump figures to database units
    pitch = round(args.pitch * units)
    half = round(args.pad * units) / 2
    shift = round(args.vss_shift * units)
    origins = {"VDD": (round(args.vdd_x * units), round(args.vdd_y * units))}
    origins["VSS"] = (origins["VDD"][0] + shift, origins["VDD"][1] + shift)

    tables = {}
    problems = []
    for net in NETS:
        columns = bump_sites(origins[net][0], pitch, half, die_x0, die_x1)
        rows = bump_sites(origins[net][1], pitch, half, die_y0, die_y1)
        if not columns or not rows:
            fail(f"no {net} pad lies wholly on the die")
        groups = []
        for x in columns:
            for y in rows:
                left, right, bottom, top = x - half, x + half, y - half, y + half
                where = f"{net} pad at ({um(x, units)}, {um(y, units)})"

                # Collect the straps that the pad covers
                covered = []
                for strap in straps[(net, PAD_LAYER)]:
                    if strap.x0 - strap.width / 2 < left or strap.x0 + strap.width / 2 > right:
                        continue
                    points = pad_points(strap, bottom, top)
                    if points:
                        covered.append(points)
                if not covered:
                    problems.append(f"{where} covers no {PAD_LAYER} strap of {net}")
                    continue

                # Require an own-net crossing under the pad
                crossing = any(bottom <= strap.y0 <= top
                               and any(strap.x0 <= points[0][0] <= strap.x1 for points in covered)
                               for strap in straps[(net, CROSS_LAYER)])
                if not crossing:
                    problems.append(f"{where} has no {CROSS_LAYER} strap of {net} crossing under it")
                groups.extend(covered)
        groups.sort()
        tables[net] = groups
        report(f"{net}: {len(columns)} x {len(rows)} pads, {len(groups)} straps under them, "
               f"{sum(len(points) for points in groups)} points")

    for problem in problems:
        report(f"FAIL {problem}")
    if problems:
        sys.exit(1)

    # Write one line for each strap under a pad
    lines = ["[power]"]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        entries = [", ".join(f'["{PAD_LAYER}", {um(x, units)}, {um(y, units)}]' for x, y in points)
                for points in tables[net]]
        lines.append(",\n".join(f"  {entry}" for entry in entries))
        lines.append("]")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(text)
        report(f"wrote {args.out}")
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
