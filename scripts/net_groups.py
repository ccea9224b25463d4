#!/usr/bin/env python3
"""Repeaters on the routed top's net groups, in place and needed"""

import argparse
import bisect
import gzip
import heapq
import math
import os
import re
import shlex
import sys
import time
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_breakdown import ADDED, PHYSICAL  # noqa: E402  the project's name-to-step table

PLATFORM = "/opt/orfs/flow/platforms/asap7"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
SYNTHESIZED = re.compile(r"^_\d+_$|^u_[A-Za-z0-9_]+\.")
REMAP = re.compile(r"^remap\d+$")
PARTITION = re.compile(r"^u_(bank\d+|order)$")
PLAN_BUFFERS = ["BUFx4", "BUFx8", "BUFx12", "BUFx16f"]
VTS = [("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")]
DEFAULT_PIN_CAP = 0.6  # fF, for load pins whose cell is not in the INVBUF/SEQ libraries


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def progress(message, started=[time.time()]):
    print(f"net_groups: [{time.time() - started[0]:6.1f} s] {message}", flush=True)


def clean(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Kit data


def read_setrc(path):
    """Per-layer r (kohm/um) and c (fF/um), and via resistance (kohm per cut)."""
    layer_r, layer_c, via_r = {}, {}, {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            line = line.strip()
            if not line.startswith("set_layer_rc"):
                continue
            words = line.split()
            options = dict(zip(words[1::2], words[2::2]))
            if "-layer" in options:
                if "-resistance" not in options or "-capacitance" not in options:
                    fail(f"{path}:{number}: layer without R or C: {line}")
                layer_r[options["-layer"]] = float(options["-resistance"])
                layer_c[options["-layer"]] = float(options["-capacitance"])
            elif "-via" in options:
                via_r[options["-via"]] = float(options["-resistance"])
            else:
                fail(f"{path}:{number}: cannot read {line}")
    for layer in LAYERS:
        if layer not in layer_r:
            fail(f"{path}: no R and C for {layer}")
    for cut in CUTS:
        if cut not in via_r:
            fail(f"{path}: no resistance for {cut}")
    return layer_r, layer_c, via_r


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def library_files(lib_dir, kind, vt):
    found = sorted(name for name in os.listdir(lib_dir)
                   if name.startswith(f"asap7sc7p5t_{kind}_{vt}_SS_") and ".lib" in name)
    if not found:
        fail(f"no {kind} {vt} SS library in {lib_dir}")
    return [os.path.join(lib_dir, name) for name in found]


def read_liberty(path, wanted_tables):
    """Units, input pin capacitances of every cell, and the tables of the wanted cells."""
    units = {}
    caps = {}
    tables = {}
    cell = pin = table = None
    index1 = index2 = None
    values = []
    depth = 0
    cell_depth = pin_depth = None
    with open_text(path) as lines:
        for line in lines:
            text = line.strip()
            if depth == 1:
                found = re.match(r"(capacitive_load_unit)\s*\(\s*1\s*,\s*(\w+)\s*\)", text)
                if found:
                    units["cap"] = found.group(2).lower()
                found = re.match(r"(time_unit|pulling_resistance_unit)\s*:\s*\"(\w+)\"", text)
                if found:
                    units[found.group(1)] = found.group(2).lower()
            found = re.match(r"cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text)
            if found:
                cell, cell_depth = found.group(1), depth
            found = re.match(r"pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text)
            if found and cell:
                pin, pin_depth = found.group(1), depth
            if cell and pin:
                found = re.match(r"capacitance\s*:\s*([-\d.eE+]+)", text)
                if found:
                    caps.setdefault((cell, pin), float(found.group(1)))
                if cell in wanted_tables:
                    found = re.match(r"(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(", text)
                    if found:
                        table, values, index1, index2 = found.group(1), [], None, None
                    elif table:
                        found = re.match(r"index_(\d)\s*\(\s*\"([^\"]+)\"", text)
                        if found:
                            numbers = [float(v) for v in found.group(2).split(",")]
                            if found.group(1) == "1":
                                index1 = numbers
                            else:
                                index2 = numbers
                        for row in re.findall(r"\"([-\d.,\seE+]+)\"", text) if "index" not in text else []:
                            values.append([float(v) for v in row.split(",")])
                        if text.startswith(");"):
                            if not index1 or not index2 or len(values) != len(index1) \
                                    or any(len(row) != len(index2) for row in values):
                                fail(f"{path}: cannot read {cell} {table}")
                            tables[(cell, table)] = (index1, index2, values)
                            table = None
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    if units.get("cap") != "ff" or units.get("time_unit") != "1ps" \
            or units.get("pulling_resistance_unit") != "1kohm":
        fail(f"{path}: units {units}, expected 1ff, 1ps and 1kohm")
    return caps, tables


def fit_buffer(tables, cell, target):
    """Intrinsic slew t0 (ps) and drive resistance (kohm) from the transition tables at an
    input slew of the target: transition = t0 + 2.2 Rd C (worse of rise and fall); the
    delay slope over ln 2 is kept as a cross-check."""
    result = {}
    for kind, names in (("slew", ("rise_transition", "fall_transition")),
                        ("delay", ("cell_rise", "cell_fall"))):
        slopes, intercepts = [], []
        for name in names:
            if (cell, name) not in tables:
                fail(f"no {name} table for {cell}")
            index1, index2, values = tables[(cell, name)]
            position = bisect.bisect_left(index1, target)
            position = min(max(position, 1), len(index1) - 1)
            low, high = index1[position - 1], index1[position]
            weight = min(max((target - low) / (high - low), 0.0), 1.0)
            row = [a + weight * (b - a) for a, b in zip(values[position - 1], values[position])]
            count = len(index2)
            mean_x = sum(index2) / count
            mean_y = sum(row) / count
            slope = sum((x - mean_x) * (y - mean_y) for x, y in zip(index2, row)) \
                / sum((x - mean_x) ** 2 for x in index2)
            slopes.append(slope)
            intercepts.append(mean_y - slope * mean_x)
        result[kind] = (max(slopes), max(intercepts))
    slope, t0 = result["slew"]
    return {"Rd": slope / 2.2, "t0": t0, "Rd_delay": result["delay"][0] / math.log(2)}


# ----------------------------------------------------------------------------
# LEF


def read_lef(path, macros, vias):
    """Macro sizes and pins (direction, bounding box of the first port in um), and vias
    (layers and number of cuts)."""
    macro = pin = via = None
    layer = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {"size": None, "pins": {}, "class": None}
            elif words[0] == "VIA" and macro is None and len(words) >= 2:
                via = words[1]
                vias[via] = {"layers": [], "cuts": 0}
            elif via is not None:
                if words[0] == "LAYER":
                    layer = words[1]
                    vias[via]["layers"].append(layer)
                elif words[0] == "RECT" and layer and layer.startswith("V"):
                    vias[via]["cuts"] += 1
                elif words[0] == "END" and len(words) > 1 and words[1] == via:
                    via = layer = None
            elif macro is not None:
                if words[0] == "SIZE":
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macros[macro]["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[macro]["pins"][pin] = {"direction": None, "box": None, "done": False}
                elif pin is not None and words[0] == "DIRECTION":
                    macros[macro]["pins"][pin]["direction"] = words[1]
                elif pin is not None and words[0] == "RECT":
                    entry = macros[macro]["pins"][pin]
                    if not entry["done"]:
                        x1, y1, x2, y2 = (float(v) for v in words[1:5])
                        box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                        if entry["box"] is None:
                            entry["box"] = box
                        else:
                            old = entry["box"]
                            entry["box"] = (min(old[0], box[0]), min(old[1], box[1]),
                                            max(old[2], box[2]), max(old[3], box[3]))
                elif pin is not None and words[0] == "END" and len(words) == 1:
                    macros[macro]["pins"][pin]["done"] = True  # first PORT only
                elif pin is not None and words[0] == "END" and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None


def transform(orient, origin, size, box, dbu):
    """A LEF box (um) of a macro placed at origin (dbu) with orient, in dbu."""
    w, h = size
    x, y = origin
    corners = []
    for px, py in ((box[0], box[1]), (box[2], box[3])):
        if orient == "N":
            tx, ty = px, py
        elif orient == "S":
            tx, ty = w - px, h - py
        elif orient == "FN":
            tx, ty = w - px, py
        elif orient == "FS":
            tx, ty = px, h - py
        elif orient == "E":
            tx, ty = py, w - px
        elif orient == "W":
            tx, ty = h - py, px
        elif orient == "FE":
            tx, ty = py, px
        elif orient == "FW":
            tx, ty = h - py, w - px
        else:
            fail(f"unknown orientation {orient}")
        corners.append((x + round(tx * dbu), y + round(ty * dbu)))
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


# ----------------------------------------------------------------------------
# DEF


class Lines:
    """A file's lines with the number of the last one read."""

    def __init__(self, handle):
        self.handle = handle
        self.number = 0

    def __iter__(self):
        for line in self.handle:
            self.number += 1
            yield line


def statements(lines):
    """Statements of a DEF section, each a list of tokens with its first line number."""
    tokens = []
    start = None
    first_number = lines.number + 1
    for line in lines:
        number = lines.number
        if start is None:
            stripped = line.strip()
            if not stripped:
                continue
            if stripped.startswith("END "):
                yield number, None
                return
            start = number
        tokens.extend(line.split())
        if tokens and tokens[-1] == ";":
            yield start, tokens
            tokens = []
            start = None
    fail(f"section starting at line {first_number} has no END (truncated file?)")


class Net:
    __slots__ = ("name", "use", "driver", "loads", "dist", "layers", "horizontal", "vertical",
                 "cuts", "fallback", "routed")


def process_routing(name, tokens, start, via_layers):
    """Wire segments and vias of a net's routing, from the token after ROUTED/FIXED/COVER."""
    segments = []  # (layer index, x1, y1, x2, y2)
    vias = []  # (lower layer index, x, y)
    i = start
    n = len(tokens)
    layer = None
    point = None
    while i < n:
        token = tokens[i]
        if token in ("+", ";"):
            return i, segments, vias
        if token == "NEW":
            layer = point = None
            i += 1
            continue
        if layer is None:
            if token not in LAYER_INDEX:
                fail(f"net {name}: unknown routing layer {token}")
            layer = LAYER_INDEX[token]
            i += 1
            continue
        if token == "TAPER":
            i += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            i += 2
        elif token == "(":
            close = tokens.index(")", i)
            values = tokens[i + 1:close]
            if len(values) not in (2, 3):
                fail(f"net {name}: cannot read point {' '.join(tokens[i:close + 1])}")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None and (x, y) != point:
                if x != point[0] and y != point[1]:
                    fail(f"net {name}: diagonal wire {point} to {(x, y)}")
                segments.append((layer, point[0], point[1], x, y))
            point = (x, y)
            i = close + 1
        elif token == "RECT":
            if point is None or tokens[i + 1] != "(" or tokens[i + 6] != ")":
                fail(f"net {name}: cannot read RECT")
            i += 7
        elif token == "VIRTUAL":
            close = tokens.index(")", i)
            values = tokens[i + 2:close]
            point = (point[0] if values[0] == "*" else int(values[0]),
                     point[1] if values[1] == "*" else int(values[1]))
            i = close + 1
        elif token in via_layers:
            if point is None:
                fail(f"net {name}: via {token} without a point")
            low, high = via_layers[token]
            if layer == low:
                layer = high
            elif layer == high:
                layer = low
            else:
                fail(f"net {name}: via {token} on layer {LAYER_NAMES[layer]}")
            vias.append((low, point[0], point[1]))
            i += 1
        else:
            fail(f"net {name}: cannot read routing token {token!r}")
    fail(f"net {name}: routing without end")


LAYER_NAMES = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
LAYER_INDEX = {name: index for index, name in enumerate(LAYER_NAMES)}


def graph_distances(name, segments, vias, sources, targets):
    """Route length (dbu) from any of the source boxes to each target box, along the net's
    wires (vias count zero). Boxes are (x1, y1, x2, y2) in dbu; a box takes every routing
    node inside it (within a 100 dbu halo), or else the node nearest to it."""
    ids = {}
    coords = []

    def node(layer, x, y):
        key = (layer, x, y)
        found = ids.get(key)
        if found is None:
            found = ids[key] = len(coords)
            coords.append(key)
        return found

    for layer, x1, y1, x2, y2 in segments:
        node(layer, x1, y1)
        node(layer, x2, y2)
    for low, x, y in vias:
        node(low, x, y)
        node(low + 1, x, y)
    rows = defaultdict(list)
    columns = defaultdict(list)
    for layer, x, y in coords:
        rows[(layer, y)].append(x)
        columns[(layer, x)].append(y)
    for values in rows.values():
        values.sort()
    for values in columns.values():
        values.sort()
    edges = defaultdict(list)
    for layer, x1, y1, x2, y2 in segments:
        if y1 == y2:
            xs = rows[(layer, y1)]
            low, high = min(x1, x2), max(x1, x2)
            stops = xs[bisect.bisect_left(xs, low):bisect.bisect_right(xs, high)]
            chain = [ids[(layer, x, y1)] for x in stops]
            lengths = [b - a for a, b in zip(stops, stops[1:])]
        else:
            ys = columns[(layer, x1)]
            low, high = min(y1, y2), max(y1, y2)
            stops = ys[bisect.bisect_left(ys, low):bisect.bisect_right(ys, high)]
            chain = [ids[(layer, x1, y)] for y in stops]
            lengths = [b - a for a, b in zip(stops, stops[1:])]
        direction = 0 if y1 == y2 else 1
        for a, b, length in zip(chain, chain[1:], lengths):
            edges[a].append((b, length, layer, direction))
            edges[b].append((a, length, layer, direction))
    for low, x, y in vias:
        a, b = ids[(low, x, y)], ids[(low + 1, x, y)]
        edges[a].append((b, 0, low, 2))
        edges[b].append((a, 0, low, 2))

    buckets = defaultdict(list)
    for index, (layer, x, y) in enumerate(coords):
        buckets[(x // 2000, y // 2000)].append(index)

    def nodes_in(box):
        x1, y1, x2, y2 = box[0] - 100, box[1] - 100, box[2] + 100, box[3] + 100
        found = []
        for bx in range(x1 // 2000, x2 // 2000 + 1):
            for by in range(y1 // 2000, y2 // 2000 + 1):
                for index in buckets.get((bx, by), ()):
                    _, x, y = coords[index]
                    if x1 <= x <= x2 and y1 <= y <= y2:
                        found.append(index)
        if found:
            return found, 0
        best, best_gap = None, None
        for index, (_, x, y) in enumerate(coords):
            gap = max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])
            if best_gap is None or gap < best_gap:
                best, best_gap = index, gap
        return [best], best_gap

    if not coords:
        return None, 0
    distance = {}
    previous = {}
    heap = []
    worst_gap = 0
    for box in sources:
        found, gap = nodes_in(box)
        worst_gap = max(worst_gap, gap)
        for index in found:
            if distance.get(index, gap + 1) > gap:
                distance[index] = gap
                heapq.heappush(heap, (gap, index))
    while heap:
        length, index = heapq.heappop(heap)
        if length > distance[index]:
            continue
        for other, step, layer, direction in edges[index]:
            total = length + step
            if total < distance.get(other, total + 1):
                distance[other] = total
                previous[other] = (index, step, layer, direction)
                heapq.heappush(heap, (total, other))
    result = []
    for box in targets:
        found, gap = nodes_in(box)
        worst_gap = max(worst_gap, gap)
        reached = [(distance[index] + gap, index) for index in found if index in distance]
        if not reached:
            result.append(None)
            continue
        length, index = min(reached)
        # the path's wire by layer, and its horizontal and vertical parts
        layers = [0] * len(LAYERS)
        parts = [0, 0, 0]
        while index in previous:
            index, step, layer, direction = previous[index]
            if step:
                layers[layer] += step
                parts[direction] += step
        result.append((length, layers, parts[0], parts[1]))
    return result, worst_gap


def read_def(path, macros, via_layers):
    progress(f"reading {path}")
    dbu = None
    components = {}
    ports = {}
    nets = {}
    sections_seen = set()
    pin_gap = 0
    ended = False
    with open(path) as raw:
        handle = Lines(raw)
        for line in handle:
            number = handle.number
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "UNITS":
                dbu = int(words[3])
                if dbu != 1000:
                    fail(f"{path}:{number}: {dbu} units per um; this script reads 1000")
                DBU[0] = dbu
            elif head == "COMPONENTS":
                sections_seen.add(head)
                for start, tokens in statements(handle):
                    if tokens is None:
                        break
                    if tokens[0] != "-" or len(tokens) < 4:
                        fail(f"{path}:{start}: cannot read component {' '.join(tokens[:6])}")
                    name, master = clean(tokens[1]), tokens[2]
                    placed = None
                    for k, token in enumerate(tokens):
                        if token in ("PLACED", "FIXED", "COVER"):
                            placed = ((int(tokens[k + 2]), int(tokens[k + 3])), tokens[k + 5])
                    if PHYSICAL.match(master):
                        continue
                    if placed is None:
                        fail(f"{path}:{start}: component {name} is not placed")
                    if master not in macros:
                        fail(f"{path}:{start}: no LEF for master {master} of {name}")
                    components[name] = (master, placed[0], placed[1])
                progress(f"{len(components)} placed cells (fill, decap and taps left out)")
            elif head == "PINS":
                sections_seen.add(head)
                for start, tokens in statements(handle):
                    if tokens is None:
                        break
                    name = clean(tokens[1])
                    options = {}
                    box = place = None
                    for k, token in enumerate(tokens):
                        if token == "+" and k + 2 < len(tokens):
                            options.setdefault(tokens[k + 1], tokens[k + 2])
                        if token == "LAYER" and box is None:
                            rect = tokens[k + 2:k + 10]
                            if rect[0] != "(" or rect[3] != ")" or rect[4] != "(" or rect[7] != ")":
                                fail(f"{path}:{start}: cannot read the shape of port {name}")
                            box = (int(rect[1]), int(rect[2]), int(rect[5]), int(rect[6]))
                        if token in ("PLACED", "FIXED", "COVER") and place is None:
                            place = (int(tokens[k + 2]), int(tokens[k + 3]))
                    if options.get("USE") in ("POWER", "GROUND"):
                        continue
                    if box is None or place is None or "DIRECTION" not in options:
                        fail(f"{path}:{start}: port {name} has no shape, place or direction")
                    ports[name] = {"direction": options["DIRECTION"],
                                   "box": (place[0] + box[0], place[1] + box[1],
                                           place[0] + box[2], place[1] + box[3])}
                progress(f"{len(ports)} signal ports")
            elif head == "NETS":
                sections_seen.add(head)
                if dbu is None or "COMPONENTS" not in sections_seen or "PINS" not in sections_seen:
                    fail(f"{path}: NETS before UNITS, COMPONENTS or PINS")
                declared = int(words[1])
                count = 0
                for start, tokens in statements(handle):
                    if tokens is None:
                        break
                    count += 1
                    net, gap = read_net(path, start, tokens, components, ports, macros, via_layers)
                    pin_gap = max(pin_gap, gap)
                    nets[net.name] = net
                    if count % 5000 == 0:
                        progress(f"{count} of {declared} nets")
                if count != declared:
                    fail(f"{path}: NETS declares {declared} nets, read {count}")
                progress(f"{count} nets read")
            elif head == "END" and len(words) > 1 and words[1] == "DESIGN":
                ended = True
    if not ended:
        fail(f"{path}: no END DESIGN (truncated file?)")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in sections_seen:
            fail(f"{path}: no {section} section")
    return dbu, components, ports, nets, pin_gap


def pin_box(instance, pin, components, ports, macros, dbu):
    if instance == "PIN":
        return ports[pin]["box"]
    master, origin, orient = components[instance]
    entry = macros[master]["pins"].get(pin)
    if entry is None or entry["box"] is None:
        fail(f"pin {pin} of {instance} ({master}) is not in its LEF")
    return transform(orient, origin, macros[master]["size"], entry["box"], dbu)


DBU = [1000]


def read_net(path, start, tokens, components, ports, macros, via_layers):
    if tokens[0] != "-":
        fail(f"{path}:{start}: cannot read net statement {' '.join(tokens[:4])}")
    net = Net()
    net.name = clean(tokens[1])
    net.use = "SIGNAL"
    net.driver = None
    net.loads = []
    net.layers = [0] * len(LAYER_NAMES)
    net.horizontal = net.vertical = 0
    net.cuts = Counter()
    net.fallback = 0
    net.routed = False
    i = 2
    pins = []
    while i < len(tokens) and tokens[i] == "(":
        if tokens[i + 3] != ")":
            fail(f"{path}:{start}: net {net.name}: cannot read pin {' '.join(tokens[i:i + 4])}")
        pins.append((clean(tokens[i + 1]), clean(tokens[i + 2])))
        i += 4
    segments, vias = [], []
    while i < len(tokens):
        token = tokens[i]
        if token == ";":
            break
        if token != "+":
            fail(f"{path}:{start}: net {net.name}: unexpected {token!r}")
        keyword = tokens[i + 1]
        if keyword == "USE":
            net.use = tokens[i + 2]
            i += 3
        elif keyword == "NONDEFAULTRULE":
            i += 3
        elif keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            i, more_segments, more_vias = process_routing(net.name, tokens, i + 2, via_layers)
            segments += more_segments
            vias += more_vias
        else:
            fail(f"{path}:{start}: net {net.name}: unknown keyword + {keyword}")
    net.routed = bool(segments or vias)
    for layer, x1, y1, x2, y2 in segments:
        length = abs(x2 - x1) + abs(y2 - y1)
        net.layers[layer] += length
        if y1 == y2:
            net.horizontal += length
        else:
            net.vertical += length
    for low, x, y in vias:
        net.cuts[low] += 1
    for layer in range(len(LAYERS), len(LAYER_NAMES)):
        if net.layers[layer]:
            fail(f"net {net.name} routes on {LAYER_NAMES[layer]}, which has no R and C here")

    # Driver and loads
    drivers, loads = [], []
    for instance, pin in pins:
        if instance == "PIN":
            if pin not in ports:
                fail(f"net {net.name}: port {pin} is not in PINS")
            direction = ports[pin]["direction"]
            role = {"INPUT": "driver", "OUTPUT": "load"}.get(direction)
        else:
            if instance not in components:
                fail(f"net {net.name}: instance {instance} is not a placed component")
            master = components[instance][0]
            entry = macros[master]["pins"].get(pin)
            if entry is None:
                fail(f"net {net.name}: {master} has no pin {pin}")
            direction = entry["direction"]
            role = {"INPUT": "load", "OUTPUT": "driver"}.get(direction)
        if role is None:
            fail(f"net {net.name}: pin {instance}/{pin} has direction {direction}")
        (drivers if role == "driver" else loads).append((instance, pin))
    if len(drivers) > 1:
        fail(f"net {net.name}: {len(drivers)} drivers {drivers}")
    if loads and not drivers:
        fail(f"net {net.name}: loads but no driver")
    net.driver = drivers[0] if drivers else None
    net.loads = loads
    net.dist = []
    gap = 0
    if net.driver and loads:
        boxes = [pin_box(i_, p_, components, ports, macros, DBU[0]) for i_, p_ in loads]
        source = pin_box(net.driver[0], net.driver[1], components, ports, macros, DBU[0])
        if not net.routed:
            fail(f"net {net.name}: {len(loads)} loads but no routing")
        result, gap = graph_distances(net.name, segments, vias, [source], boxes)
        for box, found in zip(boxes, result):
            if found is None:
                net.fallback += 1
                dx = abs((box[0] + box[2]) // 2 - (source[0] + source[2]) // 2)
                dy = abs((box[1] + box[3]) // 2 - (source[1] + source[3]) // 2)
                found = (dx + dy, [0] * len(LAYERS), dx, dy)
            net.dist.append(found)
    return net, gap


# ----------------------------------------------------------------------------
# Steps and groups


def is_repeater(name, master):
    """A buffer, inverter or delay cell on a connection; spare cells are loads."""
    return bool(REPEATER.match(master)) and not name.startswith("spare_")


def step_of(name, master):
    """The layout step that added a cell, by the project's name table."""
    for step, pattern in ADDED:
        if pattern.match(name):
            return {"hold buffer": "hold", "timing repair": "timing repair",
                    "slew and length repair": "slew and length repair",
                    "port buffer": "port buffer", "clock tree": "clock tree",
                    "scan": "scan", "tap": "tap", "spare cell": "spare"}[step]
    if REMAP.match(name):
        return "timing repair"
    if SYNTHESIZED.match(name):
        return "synthesized"
    if PARTITION.match(name):
        return "partition"
    fail(f"cannot tell which step added cell {name} ({master})")


COLUMN_OF_STEP = {"slew and length repair": "slew/length", "timing repair": "timing",
                  "hold": "hold", "port buffer": "port", "clock tree": "other",
                  "scan": "other", "synthesized": "other", "tap": "other", "spare": "other"}

GROUPS = ["ring in -> stage1", "ring stage1 -> ring_out reg", "ring_out reg -> ports"] \
    + ["issue bus (all banks)", "request (req_*)", "responses (rsp_*)"] \
    + [f"records bank{n} -> order" for n in range(4)] \
    + ["reissue (order)", "events", "scan enable", "resets", "clocks", "other"]


def group_rules(root, loads, components):
    """Every group whose rule the connection matches, in priority order."""
    kind, instance, pin = root
    matches = []
    bare = re.sub(r"\[\d+\]$", "", pin) if pin else pin
    if kind == "port" and pin in ("core_clk", "hclk"):
        matches.append("clocks")
    if kind == "port" and pin == "scan_en":
        matches.append("scan enable")
    if (kind == "port" and pin in ("core_rst_n", "hresetn")) or \
            (kind != "port" and instance.startswith("u_reset.")):
        matches.append("resets")
    if kind == "port" and bare == "ring_in":
        matches.append("ring in -> stage1")
    if kind == "cell" and instance.startswith("u_ring.stage1["):
        matches.append("ring stage1 -> ring_out reg")
    if kind == "cell" and instance.startswith("u_ring.ring_out["):
        matches.append("ring_out reg -> ports")
    found = re.match(r"^u_bank(\d)$", instance or "")
    if kind == "macro" and found and pin.startswith("rec_"):
        matches.append(f"records bank{found.group(1)} -> order")
    if kind == "macro" and instance == "u_order" and pin.startswith("rsp_"):
        matches.append("responses (rsp_*)")
    if kind == "macro" and instance == "u_order" and pin.startswith("reissue_"):
        matches.append("reissue (order)")
    if (kind == "macro" and (pin in ("park_event", "wake_event") or bare == "sweep_busy")) or \
            (kind == "cell" and re.match(r"^u_\w+\.\w*_event\W", instance)):
        matches.append("events")
    if kind == "port" and bare.startswith("req_"):
        matches.append("request (req_*)")
    banks = sorted({load_instance for load_instance, load_pin in loads
                    if re.match(r"^u_bank\d$", load_instance) and load_pin.startswith("issue_")})
    if banks:
        matches.append("issue bus (all banks)")
    if any(i_ == "PIN" and p_.startswith("rsp_") for i_, p_ in loads):
        matches.append("responses (rsp_*)")
    if any(i_ == "PIN" and p_.startswith("req_") for i_, p_ in loads):
        matches.append("request (req_*)")
    unique = []
    for match in matches:
        if match not in unique:
            unique.append(match)
    return unique


def scan_data(root, loads):
    """Whether a connection of 'other' carries scan data between ports and partitions."""
    kind, instance, pin = root
    if pin and re.match(r"^scan_(in|out)(\[\d+\])?$", pin):
        return True
    return any(re.match(r"^scan_(in|out)(\[\d+\])?$", p_) and (i_ == "PIN" or i_.startswith("u_"))
               and not i_.startswith("u_ring") for i_, p_ in loads)


# ----------------------------------------------------------------------------
# Model


def stage_limits(r, c, rv, buffer, target):
    """Longest stage (um) and largest load (fF) one buffer drives within the target slew:
    slew = t0 + 2.2 (Rd + Rv)(c L + Cin) + 2.2 r L (c L / 2 + Cin)."""
    rd, t0, cin = buffer["Rd"], buffer["t0"], buffer["Cin"]
    budget = (target - t0) / 2.2
    a = r * c / 2
    b = (rd + rv) * c + r * cin
    k = (rd + rv) * cin - budget
    if k >= 0:
        fail(f"target slew {target} ps is below what {buffer['name']} reaches unloaded")
    length = (-b + math.sqrt(b * b - 4 * a * k)) / (2 * a)
    capacitance = budget / (rd + rv)
    return length, capacitance


def needed(path_um, wire_cap, pin_cap, r, c, rv, buffers, target):
    """Fewest repeaters over the plan buffers: enough stages for the longest route from the
    driver, and enough drivers for the connection's whole capacitance."""
    best = None
    for buffer in buffers:
        length, capacitance = stage_limits(r, c, rv, buffer, target)
        by_length = math.ceil(path_um / length) - 1 if path_um > 0 else 0
        by_load = math.ceil((wire_cap + pin_cap) / capacitance) - 1
        count = max(by_length, by_load, 0)
        if best is None or count < best[0]:
            best = (count, buffer["name"])
    return best


def via_stack(top_layer, via_r):
    """Resistance (kohm) of one cut per layer from M1 up to the top layer and back down."""
    return 2 * sum(via_r[CUTS[k]] for k in range(top_layer))


# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file", help="routed DEF of the top")
    parser.add_argument("output", help="reStructuredText table to write")
    parser.add_argument("--run", default=None, help="name of the layout run, for the title")
    parser.add_argument("--platform", default=PLATFORM, help="ORFS ASAP7 platform directory")
    parser.add_argument("--lef", action="append", default=[],
                        help="extra LEF (partitions); default: <build>/<master>/<master>.lef "
                             "beside the DEF's directory for every block master")
    parser.add_argument("--target-slew", type=float, default=250.0,
                        help="slew planned for at the far pin, ps (default 250)")
    parser.add_argument("--slew-limit", type=float, default=320.0)
    parser.add_argument("--plan-vt", default="R", choices=[vt for vt, _ in VTS],
                        help="threshold flavour of the planning buffers (default R, the slowest)")
    arguments = parser.parse_args()
    command = "python3 " + " ".join(shlex.quote(word) for word in sys.argv)

    try:
        return run(arguments, command)
    except Failure as error:
        print(f"net_groups: FAIL {error}", file=sys.stderr)
        return 1


def run(arguments, command):
    target = arguments.target_slew
    if not os.path.isfile(arguments.def_file):
        fail(f"no DEF {arguments.def_file}")

    # Kit
    setrc = os.path.join(arguments.platform, "setRC.tcl")
    layer_r, layer_c, via_r = read_setrc(setrc)
    progress(f"read R and C of {len(layer_r)} layers and {len(via_r)} cut layers from {setrc}")
    lib_dir = os.path.join(arguments.platform, "lib", "NLDM")
    pin_caps = {}
    buffers_by_vt = {}
    for vt, long_vt in VTS:
        wanted = {f"{name}_ASAP7_75t_{vt}" for name in PLAN_BUFFERS}
        for kind in ("INVBUF", "SEQ"):
            for path in library_files(lib_dir, kind, long_vt):
                if "SRAM" in path:
                    continue
                caps, tables = read_liberty(path, wanted if kind == "INVBUF" else set())
                pin_caps.update(caps)
                if kind == "INVBUF":
                    found = []
                    for name in PLAN_BUFFERS:
                        cell = f"{name}_ASAP7_75t_{vt}"
                        fit = fit_buffer(tables, cell, target)
                        fit["Cin"] = caps.get((cell, "A"))
                        if fit["Cin"] is None:
                            fail(f"{path}: no capacitance for {cell}/A")
                        fit["name"] = name
                        fit["cell"] = cell
                        found.append(fit)
                    buffers_by_vt[vt] = (path, found)
        progress(f"fitted {', '.join(PLAN_BUFFERS)} from {os.path.basename(buffers_by_vt[vt][0])}")
    buffers = buffers_by_vt[arguments.plan_vt][1]

    macros, vias = {}, {}
    lef_dir = os.path.join(arguments.platform, "lef")
    tech = [name for name in os.listdir(lef_dir) if name.startswith("asap7_tech") and name.endswith(".lef")]
    if len(tech) != 1:
        fail(f"expected one tech LEF in {lef_dir}, found {tech}")
    lefs = [os.path.join(lef_dir, tech[0])]
    lefs += sorted(os.path.join(lef_dir, name) for name in os.listdir(lef_dir)
                   if re.match(r"asap7sc7p5t_(28_(R|L|SL)_1x_.*|DFF.*|DFH.*)\.lef$", name))
    for path in lefs:
        read_lef(path, macros, vias)
    build = os.path.dirname(os.path.dirname(os.path.abspath(arguments.def_file)))
    with open(arguments.def_file) as handle:
        blocks = set()
        for line in handle:
            if line.startswith("COMPONENTS"):
                for line in handle:
                    if line.startswith("END COMPONENTS"):
                        break
                    found = re.match(r"\s*- \S+ (\S+)", line)
                    if found and found.group(1) not in macros:
                        blocks.add(found.group(1))
                break
    extra = list(arguments.lef)
    for block in sorted(blocks):
        if not any(os.path.basename(path) == f"{block}.lef" for path in extra):
            extra.append(os.path.join(build, block, f"{block}.lef"))
    for path in extra:
        if not os.path.isfile(path):
            fail(f"no LEF {path} for a block of the top (give it with --lef)")
        read_lef(path, macros, vias)
    progress(f"read {len(macros)} LEF macros from {len(lefs) + len(extra)} LEFs "
             f"(blocks: {', '.join(sorted(blocks)) or 'none'})")
    via_layers = {}
    for name, via in vias.items():
        metals = [LAYER_INDEX[layer] for layer in via["layers"] if layer in LAYER_INDEX]
        if len(metals) != 2 or abs(metals[0] - metals[1]) != 1:
            continue
        if via["cuts"] != 1:
            fail(f"via {name} has {via['cuts']} cuts; the model counts one per via")
        via_layers[name] = (min(metals), max(metals))

    # DEF
    dbu, components, ports, nets, pin_gap = read_def(arguments.def_file, macros, via_layers)

    # Follow every connection from its logic driver through repeaters
    driven_by = {}
    input_net = {}
    for net in nets.values():
        if net.driver:
            driven_by[net.driver] = net
        for instance, pin in net.loads:
            if instance != "PIN" and is_repeater(instance, components[instance][0]):
                input_net[instance] = net
    for instance, (master, _, _) in components.items():
        if REPEATER.match(master):
            pins = {pin for pin, entry in macros[master]["pins"].items()
                    if entry["direction"] in ("INPUT", "OUTPUT")}
            if pins != {"A", "Y"}:
                fail(f"repeater master {master} has pins {sorted(pins)}, expected A and Y")
    steps_of_cell = {name: step_of(name, master) for name, (master, _, _) in components.items()}
    progress("every cell's step is known")

    roots = [net for net in nets.values()
             if net.driver and (net.driver[0] == "PIN"
                                or not is_repeater(net.driver[0], components[net.driver[0]][0]))]
    visited = set()
    connections = []
    for root in roots:
        kind = "port" if root.driver[0] == "PIN" else \
            ("macro" if macros[components[root.driver[0]][0]]["class"] == "BLOCK" else "cell")
        entry = {"root": (kind, None if kind == "port" else root.driver[0], root.driver[1]),
                 "nets": [], "loads": [], "repeaters": [], "fallback": 0}
        zero = (0, (0,) * len(LAYERS), 0, 0, ())
        stack = [(root, zero)]
        while stack:
            net, (offset, layers, horizontal, vertical, chain) = stack.pop()
            if net.name in visited:
                fail(f"net {net.name} is reached twice (repeater loop?)")
            visited.add(net.name)
            entry["nets"].append(net)
            entry["fallback"] += net.fallback
            for (instance, pin), (length, more, h, v) in zip(net.loads, net.dist):
                path = (offset + length, tuple(a + b for a, b in zip(layers, more)),
                        horizontal + h, vertical + v, chain)
                if instance != "PIN" and is_repeater(instance, components[instance][0]):
                    entry["repeaters"].append(instance)
                    following = driven_by.get((instance, "Y"))
                    path = path[:4] + (chain + (instance,),)
                    if following is None:
                        entry["loads"].append(((instance, pin),) + path)
                        continue
                    stack.append((following, path))
                else:
                    entry["loads"].append(((instance, pin),) + path)
        connections.append(entry)
    counted = Counter(r_ for entry in connections for r_ in entry["repeaters"])
    repeaters = [name for name, (master, _, _) in components.items() if is_repeater(name, master)]
    twice = [name for name, count in counted.items() if count > 1]
    if twice:
        fail(f"{len(twice)} repeaters counted on more than one connection, e.g. {twice[:5]}")
    left = [name for name in repeaters if name not in counted]
    if left:
        fail(f"{len(left)} repeaters are on no connection (input unconnected?), e.g. {left[:5]}")
    missed = [net.name for net in nets.values() if net.driver and net.name not in visited]
    if missed:
        fail(f"{len(missed)} driven nets are not reached from a logic driver, e.g. {missed[:5]}")
    progress(f"{len(connections)} connections from logic drivers, ports and partition pins")

    # Groups
    grouped = defaultdict(list)
    conflicts = Counter()
    dangling = Counter()
    for entry in connections:
        terminal = [load[0] for load in entry["loads"]]
        matches = group_rules(entry["root"], terminal, components)
        group = matches[0] if matches else "other"
        if len(matches) > 1:
            conflicts[" / ".join(matches)] += 1
        for net in entry["nets"]:
            if net.use == "CLOCK" and group != "clocks":
                fail(f"clock net {net.name} falls in group {group}")
        if group == "ring in -> stage1" and not any(i_.startswith("u_ring.stage1[") for i_, _ in terminal):
            fail(f"ring input {entry['root'][2]} reaches no first-stage register")
        if group == "ring stage1 -> ring_out reg" and \
                not any(i_.startswith("u_ring.ring_out[") for i_, _ in terminal):
            fail(f"ring stage {entry['root'][1]} reaches no second-stage register")
        if group == "ring_out reg -> ports" and not any(i_ == "PIN" for i_, _ in terminal):
            fail(f"ring register {entry['root'][1]} reaches no port")
        if not terminal:
            dangling[group] += 1
            continue
        entry["group"] = group
        if group == "other" and scan_data(entry["root"], terminal):
            entry["sub"] = "scan data"
        grouped[group].append(entry)
    progress("grouped: " + ", ".join(f"{g} {len(grouped[g])}" for g in GROUPS if grouped[g]))

    # Measures and model
    cap_per_um = {k: layer_c[name] for k, name in enumerate(LAYERS)}
    r_per_um = {k: layer_r[name] for k, name in enumerate(LAYERS)}
    top_m7 = LAYER_INDEX["M7"]

    def plans(layers, horizontal, vertical):
        """r, c and via stack of the layers used (M2-M7, length-weighted) and of M6/M7."""
        upper = sum(layers[1:])
        if upper > 0:
            r_used = sum(layers[k] * r_per_um[k] for k in range(1, len(LAYERS))) / upper
            c_used = sum(layers[k] * cap_per_um[k] for k in range(1, len(LAYERS))) / upper
            top_used = max(k for k in range(len(LAYERS)) if layers[k] > 0)
        else:
            r_used, c_used, top_used = r_per_um[1], cap_per_um[1], 1
        share = horizontal / (horizontal + vertical) if horizontal + vertical > 0 else 0.5
        r_best = share * r_per_um[LAYER_INDEX["M6"]] + (1 - share) * r_per_um[top_m7]
        c_best = share * cap_per_um[LAYER_INDEX["M6"]] + (1 - share) * cap_per_um[top_m7]
        return ((r_used, c_used, via_stack(top_used, via_r)),
                (r_best, c_best, via_stack(top_m7, via_r)))

    def measure(entries, bank=None):
        """A group's row. With a bank, the view along the paths to that bank's issue pins:
        the longest path to the bank, its wire, and the repeaters on the paths to it."""
        row = {"nets": len(entries), "layers": [0.0] * len(LAYERS), "columns": Counter(),
               "steps": Counter(), "need_used": 0, "need_best": 0, "lengths": [],
               "buffers_used": Counter(), "buffers_best": Counter(), "fallback": 0, "loads": 0}
        for entry in entries:
            loads = entry["loads"]
            if bank is not None:
                loads = [load for load in loads if load[0][0] == f"u_bank{bank}"
                         and load[0][1].startswith("issue_")]
                farthest = max(loads, key=lambda load: load[1])
                layers = [v / 1000.0 for v in farthest[2]]
                horizontal, vertical = farthest[3] / 1000.0, farthest[4] / 1000.0
                repeaters = sorted({r_ for load in loads for r_ in load[5]})
            else:
                layers = [sum(net.layers[k] for net in entry["nets"]) / 1000.0
                          for k in range(len(LAYERS))]
                horizontal = sum(net.horizontal for net in entry["nets"]) / 1000.0
                vertical = sum(net.vertical for net in entry["nets"]) / 1000.0
                repeaters = entry["repeaters"]
            total = sum(layers)
            path = max(load[1] for load in loads) / 1000.0
            row["lengths"].append(path)
            row["fallback"] += entry["fallback"]
            row["loads"] += len(loads)
            for k in range(len(LAYERS)):
                row["layers"][k] += layers[k]
            for instance in repeaters:
                master = components[instance][0]
                step = steps_of_cell[instance]
                # the hold column takes every delay cell, whatever step named it
                row["columns"]["hold" if master.startswith("HB") else COLUMN_OF_STEP[step]] += 1
                row["steps"][step + (", HB" if master.startswith("HB") else "")] += 1
            pin_cap = 0.0
            if bank is None:
                for (instance, pin), *_ in loads:
                    if instance == "PIN" or macros[components[instance][0]]["class"] == "BLOCK":
                        pin_cap += DEFAULT_PIN_CAP
                    else:
                        pin_cap += pin_caps.get((components[instance][0], pin), DEFAULT_PIN_CAP)
            used, best = plans(layers, horizontal, vertical)
            for plan, count_key, buffer_key in ((used, "need_used", "buffers_used"),
                                                (best, "need_best", "buffers_best")):
                r, c, rv = plan
                wire_cap = c * total if bank is None else 0.0
                count, name = needed(path, wire_cap, pin_cap, r, c, rv, buffers, target)
                row[count_key] += count
                if count:
                    row[buffer_key][name] += 1
        return row

    rows = {}
    for group in GROUPS:
        if grouped[group]:
            rows[group] = measure(grouped[group])
        if group == "issue bus (all banks)":
            for bank in range(4):
                entries = [e for e in grouped[group]
                           if any(load[0][0] == f"u_bank{bank}" and load[0][1].startswith("issue_")
                                  for load in e["loads"])]
                if entries:
                    rows[f"  issue bus: path to bank{bank}"] = measure(entries, bank)
        if group == "other":
            entries = [e for e in grouped["other"] if e.get("sub") == "scan data"]
            if entries:
                rows["  other: of which scan data"] = measure(entries)
    progress("measured every group and applied the model")

    fanout = Counter()
    for entry in grouped["issue bus (all banks)"]:
        fanout[len({load[0][0] for load in entry["loads"]
                    if re.match(r"^u_bank\d$", load[0][0]) and load[0][1].startswith("issue_")})] += 1
    families = Counter()
    for entry in grouped["other"]:
        kind, instance, pin = entry["root"]
        if kind == "port":
            families["port " + re.sub(r"\[\d+\]$", "", pin)] += 1
        elif kind == "macro":
            families[instance + " " + re.sub(r"\[.*$", "", pin)] += 1
        elif re.match(r"^u_\w+\.", instance):
            families[instance.split(".")[0] + " registers"] += 1
        else:
            families["unnamed top logic"] += 1
    write_table(arguments, command, rows, conflicts, dangling, layer_r, layer_c,
                via_r, buffers_by_vt, target, pin_gap, fanout, families)
    progress(f"wrote {arguments.output}")
    return 0


def write_table(arguments, command, rows, conflicts, dangling, layer_r, layer_c,
                via_r, buffers_by_vt, target, pin_gap, fanout, families):
    lines = []
    title = "Net groups of the routed top" + (f": {arguments.run}" if arguments.run else "")
    lines += [title, "=" * len(title), ""]
    lines += [f"Generated by ``{command}`` from ``{arguments.def_file}``; do not edit by hand.", ""]
    buffers = buffers_by_vt[arguments.plan_vt][1]
    lines += wrap(
        "Every top-level connection is followed from its logic driver (a cell output, an "
        "input port or a partition output pin) through the repeaters on it (masters BUF*, "
        "INV*, CKINV* and the delay cells HB*) to its logic loads (cell inputs, output ports, "
        "partition input pins); a net here is that whole repeated connection. Wire length is "
        "the routed DEF's wire centre lines by layer, summed over every net of the connection. "
        "The path length is the route length along the wires from the driver's pin to each "
        "load's pin through the repeaters (vias count zero); \"longest\" is the longest such "
        "path of a net, \"mean\" the mean of the nets' longest paths. Repeaters are counted by "
        "the step that put them in, from their names (``scripts/cell_breakdown.py``'s table); "
        "the hold column counts delay cells (HB*) under any name and ``hold*`` buffers, "
        "\"other\" counts clock tree, scan and synthesized buffers and inverters (an inverter "
        "of synthesis on a flop's QN output is one of these).")
    lines.append("")
    lines += wrap(
        f"The model: a repeater stage of length L (um) on wire of r (kohm/um) and c (fF/um), "
        f"driven by a buffer of drive resistance Rd and intrinsic output slew t0 and loaded by "
        f"the next buffer's input Cin, has a far-end 10-90 slew of "
        f"t0 + 2.2 ((Rd + Rv)(c L + Cin) + r L (c L / 2 + Cin)), with Rv one cut per via layer "
        f"from M1 up to the top layer used and back down (V1-V3 {via_r['V1'] * 1000:.1f}, "
        f"V4-V5 {via_r['V4'] * 1000:.1f}, V6 {via_r['V6'] * 1000:.1f} ohm, from the kit's "
        f"setRC.tcl, whose R is in kohm/um and C in fF/um: the Liberty units are 1 kohm and 1 fF). "
        f"Rd and t0 are a straight-line fit of the SS Liberty's rise and fall transition "
        f"tables against load at an input slew of {target:.0f} ps, the worse of rise and fall, "
        f"so 2.2 Rd is the table's slope. The plan is for {target:.0f} ps at the far pin, "
        f"{arguments.slew_limit - target:.0f} ps under the {arguments.slew_limit:.0f} ps "
        f"limit: the model leaves out coupling to neighbouring wires, the slew a repeater "
        f"passes on from its own input, branches off the longest path, and detours, and the "
        f"flow's own repair keeps a margin too. The buffers planned with are the "
        f"{dict(VTS)[arguments.plan_vt]} ones, the slowest of the three flavours in use.")
    lines.append("")
    lines += wrap(
        "Repeaters needed for a net is the fewest over BUFx4, BUFx8, BUFx12 and BUFx16f of "
        "the larger of ceil(longest path / longest stage) - 1, for the longest route from the "
        "driver, and ceil(total capacitance / largest load of one buffer) - 1, for the nets "
        "whose wire and pins load one driver beyond what it can drive within the slew (the "
        "trees of clocks, scan enable and resets); the capacitance is the connection's whole "
        f"wire at its c plus its load pins (the SS Liberty's pin capacitance for buffers, "
        f"inverters, delay cells and flops, {DEFAULT_PIN_CAP} fF for other cells and for "
        f"ports and partition pins). \"Used layers\" takes a net's length-weighted r and c over "
        f"M2-M7 (M1's C is the kit's placeholder 1e-10) and vias up to its top layer; "
        f"\"M6/M7\" puts its horizontal wire on M6 and its vertical wire on M7 with vias up to "
        f"M7. The counts needed are estimates from this model, not from timing; the wire, path "
        f"and repeaters in place are measured from the layout.")
    lines.append("")

    # Model table
    lines += ["Kit and buffers", "---------------", ""]
    header = ["layer", "r ohm/um", "c fF/um"]
    table = []
    for name in LAYERS:
        table.append([name, f"{layer_r[name] * 1000:.2f}", f"{layer_c[name]:.4f}"])
    lines += simple_table(header, table) + [""]
    header = ["buffer", "Cin fF", "Rd kohm", "t0 ps", "Rd from delay", "Lmax M4", "Lmax M5",
              "Lmax M6", "Lmax M7", "Cmax fF"]
    table = []
    for vt, long_vt in VTS:
        for buffer in buffers_by_vt[vt][1]:
            cells = [buffer["cell"], f"{buffer['Cin']:.3f}", f"{buffer['Rd']:.3f}",
                     f"{buffer['t0']:.1f}", f"{buffer['Rd_delay']:.3f}"]
            for name in ("M4", "M5", "M6", "M7"):
                k = LAYER_INDEX[name]
                length, capacitance = stage_limits(layer_r[name], layer_c[name],
                                                   via_stack(k, via_r), buffer, target)
                cells.append(f"{length:.0f}")
            cells.append(f"{capacitance:.0f}")
            table.append(cells)
    lines += wrap(f"Longest stage Lmax (um) at {target:.0f} ps on one layer with vias up to it, "
                  f"and the largest load Cmax one buffer drives within it (with the M7 via stack).")
    lines.append("")
    lines += simple_table(header, table) + [""]

    # Main table
    lines += ["Groups", "------", ""]
    header = ["group", "nets", "wire um"] + [f"{name} um" for name in LAYERS] + \
        ["mean um", "longest um", "slew/len", "timing", "hold", "port", "other",
         "need used", "need M6/M7"]
    table = []
    totals = Counter()
    total_layers = [0.0] * len(LAYERS)
    columns = ("slew/length", "timing", "hold", "port", "other")
    for group, row in rows.items():
        wire = sum(row["layers"])
        cells = [group, str(row["nets"]), f"{wire:.0f}"] + [f"{v:.0f}" for v in row["layers"]]
        cells += [f"{sum(row['lengths']) / len(row['lengths']):.0f}", f"{max(row['lengths']):.0f}"]
        cells += [str(row["columns"][c]) for c in columns]
        cells += [str(row["need_used"]), str(row["need_best"])]
        table.append(cells)
        if not group.startswith(" "):
            totals["nets"] += row["nets"]
            totals["wire"] += wire
            for k in range(len(LAYERS)):
                total_layers[k] += row["layers"][k]
            for c in columns:
                totals[c] += row["columns"][c]
            totals["need_used"] += row["need_used"]
            totals["need_best"] += row["need_best"]
    table.append(["all", str(totals["nets"]), f"{totals['wire']:.0f}"]
                 + [f"{v:.0f}" for v in total_layers] + ["", ""]
                 + [str(totals[c]) for c in columns]
                 + [str(totals["need_used"]), str(totals["need_best"])])
    lines += simple_table(header, [[cell.strip() for cell in cells] for cells in table])
    lines.append("")
    lines += wrap(
        "Rows named \"issue bus: ...\" and \"other: ...\" are views inside the row above and are not added into \"all\". The "
        "issue bus is one connection per bit from the issue multiplexer to the issue pins of "
        "all four banks (see the notes), so the banks cannot be told apart by connection: "
        "\"issue bus: path to bankN\" takes, for each bit that reaches bank N, the route from "
        "the driver to that bank's pin only: its wire by layer, its length, the repeaters on "
        "it (a repeater of the shared trunk counts for every bank it serves) and the "
        "repeaters that path alone needs (length only, no load). \"other: of which scan data\" is the "
        "part of \"other\" that carries scan data between the scan ports and the partitions' "
        "scan pins.")
    lines.append("")

    # Repeaters by step in detail
    lines += ["Repeaters by step", "-----------------", ""]
    steps = sorted({step for row in rows.values() for step in row["steps"]})
    header = ["group"] + steps + ["plan buffer, used", "plan buffer, M6/M7"]
    table = []
    for group, row in rows.items():
        table.append([group.strip()]
                     + [str(row["steps"][s_]) for s_ in steps]
                     + [", ".join(f"{n} {c}" for n, c in row["buffers_used"].most_common(2)) or "-",
                        ", ".join(f"{n} {c}" for n, c in row["buffers_best"].most_common(2)) or "-"])
    lines += simple_table(header, table)
    lines.append("")
    lines += wrap("The plan buffer columns count, among the nets that need any repeater, the "
                  "buffer that needs the fewest.")
    lines.append("")

    # Notes
    lines += ["Notes", "-----", ""]
    notes = []
    fallback = sum(row["fallback"] for group, row in rows.items() if not group.startswith(" "))
    loads = sum(row["loads"] for group, row in rows.items() if not group.startswith(" "))
    notes.append(f"{loads} loads in all; {fallback} of them could not be reached along the "
                 f"routed wires from their driver (a wire that joins another mid-span with no "
                 f"shared point, or a pin reached through its own shape), and take the Manhattan "
                 f"distance between the pins instead.")
    notes.append(f"Pins are matched to the routing nodes inside their shapes; the farthest pin "
                 f"without a node inside matched one {pin_gap / 1000:.3f} um away.")
    if dangling:
        notes.append("Connections with no load, left out of the table: "
                     + ", ".join(f"{g} {c}" for g, c in sorted(dangling.items())) + ".")
    notes.append("Issue bits by the number of banks whose issue pins they reach: "
                 + ", ".join(f"{n} bank{'s' if n > 1 else ''}: {c}" for n, c in sorted(fanout.items()))
                 + ".")
    if conflicts:
        notes.append("Connections that match more than one group's rule go to the first: "
                     + "; ".join(f"{k} ({c})" for k, c in sorted(conflicts.items())) + ".")
    else:
        notes.append("No connection matches more than one group's rule.")
    named = Counter()
    for group, row in rows.items():
        if not group.startswith(" "):
            for step, count in row["steps"].items():
                if step.endswith(", HB") and not step.startswith("hold"):
                    named[step[:-4]] += count
    if named:
        notes.append("The hold column counts by master as well as by name (every HB delay cell, and the "
                     "``hold*`` buffers), but part of its delay cells carry another step's name: "
                     + ", ".join(f"{c} {s_}" for s_, c in named.most_common())
                     + " (see \"Repeaters by step\").")
    notes.append("\"other\" by its drivers: " + ", ".join(f"{f} {c}" for f, c in families.most_common(12))
                 + (f", and {len(families) - 12} more kinds" if len(families) > 12 else "") + ".")
    notes.append("Groups are told by the connection's driver (ports, partition pins, the ring "
                 "and reset registers, the event pins and ``u_request.accept_event``), then by "
                 "its loads (the banks' issue pins, the response and request ports); events "
                 "are the order's park and wake events, the banks' sweep_busy and the request "
                 "path's accept event.")
    for note in notes:
        lines += wrap("- " + note, indent="  ")
    lines.append("")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))


def wrap(text, width=90, indent=""):
    words = text.split()
    lines, line = [], ""
    for word in words:
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = indent + word
        else:
            line = f"{line} {word}" if line else word
    if line:
        lines.append(line)
    return lines


def simple_table(header, rows):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        cells = []
        for k, (cell, w) in enumerate(zip(row, widths)):
            cells.append(cell.ljust(w) if k == 0 else cell.rjust(w))
        out.append("  ".join(cells).rstrip())
    out.append(rule)
    return out


if __name__ == "__main__":
    sys.exit(main())
