#!/usr/bin/env python3
# DEF passes of a metal-only ECO

import argparse
import hashlib
import os
import re
import sys
import tempfile
from collections import defaultdict

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
HELD_LAYERS = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]


def log(message):
    print("eco_def: " + message, flush=True)


# Technology and cell views

class Library:
    def __init__(self, paths):
        self.width = {}
        self.direction = {}
        self.vias = {}
        self.macros = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        scale = 1000
        macro = pin = via = layer = None
        shapes_layer = None
        in_port = False
        for raw in open(path):
            words = raw.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if macro is None and via is None and layer is None and raw.startswith("LAYER "):
                layer = words[1]
                continue
            if layer is not None:
                if key == "WIDTH" and layer not in self.width:
                    self.width[layer] = round(float(words[1]) * scale)
                elif key == "DIRECTION":
                    self.direction[layer] = words[1]
                elif key == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
                continue
            if raw.startswith("VIA ") and macro is None:
                via = words[1]
                self.vias[via] = {"layers": [], "rects": []}
                continue
            if via is not None:
                if key == "LAYER":
                    shapes_layer = words[1]
                    self.vias[via]["layers"].append(shapes_layer)
                elif key == "RECT":
                    x1, y1, x2, y2 = (round(float(v) * scale) for v in words[1:5])
                    self.vias[via]["rects"].append((shapes_layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                elif key == "END" and len(words) > 1 and words[1] == via:
                    via = None
                continue
            if key == "MACRO":
                macro = words[1]
                self.macros[macro] = {"size": (0, 0), "pins": defaultdict(list)}
                continue
            if macro is None:
                continue
            if key == "SIZE":
                self.macros[macro]["size"] = (round(float(words[1]) * scale), round(float(words[3]) * scale))
            elif key == "PIN":
                pin = words[1]
            elif key == "PORT" and pin:
                in_port = True
            elif key == "LAYER" and in_port:
                shapes_layer = words[1]
            elif key == "RECT" and in_port:
                x1, y1, x2, y2 = (round(float(v) * scale) for v in words[1:5])
                self.macros[macro]["pins"][pin].append((shapes_layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif key == "POLYGON" and in_port:
                values = [round(float(v) * scale) for v in words[1:] if v != ";"]
                xs, ys = values[0::2], values[1::2]
                self.macros[macro]["pins"][pin].append((shapes_layer, min(xs), min(ys), max(xs), max(ys)))
            elif key == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                    in_port = False
                elif words[1] == macro:
                    macro = None
            elif key == "END" and in_port:
                in_port = False

    def add_def_vias(self, lines):
        for line in lines:
            words = line.replace("(", " ( ").replace(")", " ) ").split()
            if len(words) < 2 or words[0] != "-":
                continue
            name = words[1]
            entry = {"layers": [], "rects": []}
            if "LAYERS" in words:
                at = words.index("LAYERS")
                entry["layers"] = words[at + 1:at + 4]
                cut = [int(v) for v in words[words.index("CUTSIZE") + 1:words.index("CUTSIZE") + 3]]
                spacing = [int(v) for v in words[words.index("CUTSPACING") + 1:words.index("CUTSPACING") + 3]]
                enclosure = [int(v) for v in words[words.index("ENCLOSURE") + 1:words.index("ENCLOSURE") + 5]]
                rows, cols = [int(v) for v in words[words.index("ROWCOL") + 1:words.index("ROWCOL") + 3]]
                half_x = (cols * cut[0] + (cols - 1) * spacing[0]) // 2
                half_y = (rows * cut[1] + (rows - 1) * spacing[1]) // 2
                bottom, cut_layer, top = entry["layers"]
                entry["rects"] = [
                    (bottom, -half_x - enclosure[0], -half_y - enclosure[1], half_x + enclosure[0], half_y + enclosure[1]),
                    (cut_layer, -half_x, -half_y, half_x, half_y),
                    (top, -half_x - enclosure[2], -half_y - enclosure[3], half_x + enclosure[2], half_y + enclosure[3]),
                ]
            else:
                for at in [i for i, w in enumerate(words) if w == "RECT"]:
                    layer = words[at + 1]
                    x1, y1, x2, y2 = int(words[at + 3]), int(words[at + 4]), int(words[at + 7]), int(words[at + 8])
                    entry["rects"].append((layer, x1, y1, x2, y2))
                    if layer not in entry["layers"]:
                        entry["layers"].append(layer)
            self.vias[name] = entry

    def via_cut(self, name):
        layers = self.vias.get(name, {}).get("layers", [])
        cuts = [layer for layer in layers if layer.startswith("V")]
        return cuts[0] if cuts else name

    def via_ends(self, name):
        layers = sorted((layer for layer in self.vias.get(name, {}).get("layers", []) if layer.startswith("M")),
                        key=lambda layer: int(re.sub(r"\D", "", layer) or 0))
        return (layers[0], layers[-1]) if layers else (None, None)


def place(rect, origin, orient, size):
    layer, x1, y1, x2, y2 = rect
    x, y = origin
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    corners = []
    for px, py in ((x1, y1), (x2, y2)):
        if orient == "N":
            qx, qy = px, py
        elif orient == "S":
            qx, qy = width - px, height - py
        elif orient == "FN":
            qx, qy = width - px, py
        elif orient == "FS":
            qx, qy = px, height - py
        elif orient == "E":
            qx, qy = py, width - px
        elif orient == "W":
            qx, qy = height - py, px
        elif orient == "FE":
            qx, qy = py, px
        else:
            qx, qy = height - py, width - px
        corners.append((qx + x, qy + y))
    (ax, ay), (bx, by) = corners
    return (layer, min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


# DEF reading

def records(path):
    section = None
    record = []
    with open(path) as handle:
        for line in handle:
            if section is None:
                words = line.split()
                if words and words[0] in ("NETS", "SPECIALNETS", "COMPONENTS", "PINS", "VIAS") and len(words) > 2:
                    section = words[0]
                    yield ("begin", section, line)
                else:
                    yield ("text", None, line)
                continue
            if line.startswith("END " + section):
                section_done = section
                section = None
                yield ("end", section_done, line)
                continue
            if not record and not line.lstrip().startswith("- "):
                yield ("text", section, line)
                continue
            record.append(line)
            if line.rstrip().endswith(";"):
                yield ("record", section, "".join(record))
                record = []


def header(path, library):
    rule_lines = []
    via_lines = []
    in_rules = False
    for kind, section, payload in records(path):
        if kind == "text" and payload.startswith("NONDEFAULTRULES"):
            in_rules = True
        elif kind == "text" and payload.startswith("END NONDEFAULTRULES"):
            in_rules = False
        elif in_rules:
            rule_lines.append(payload)
        elif kind == "record" and section == "VIAS":
            via_lines.append(payload)
        elif kind == "begin" and section == "COMPONENTS":
            break
    library.add_def_vias(via_lines)
    return read_rules(rule_lines)


def record_name(text):
    return text.split(None, 2)[1]


def split_net(text):
    match = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD|SHIELD|RECT|POLYGON|VIA)\b", text)
    if not match:
        body = text.rstrip()
        return body[:-1].rstrip(), ""
    return text[:match.start()].rstrip(), text[match.start():].rstrip().rstrip(";").rstrip()


def net_pins(head):
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def tokens(text):
    return text.replace("(", " ( ").replace(")", " ) ").split()


def parse_point(words, at, last):
    end = words.index(")", at)
    values = words[at + 1:end]
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    ext = int(values[2]) if len(values) > 2 and values[2] != "*" else None
    return (x, y), ext, end + 1


def elements(wiring, library, special=False):
    words = tokens(wiring)
    found = []
    at = 0
    layer = None
    width = ""
    last = None
    last_ext = None
    while at < len(words):
        word = words[at]
        if word == "+":
            nxt = words[at + 1] if at + 1 < len(words) else ""
            if nxt in ("SHAPE", "MASK", "STYLE"):
                at += 3
                continue
            if nxt == "RECT":
                layer_name = words[at + 2]
                first, _, at2 = parse_point(words, at + 3, (0, 0))
                second, _, at2 = parse_point(words, at2, first)
                found.append(("r", layer_name, min(first[0], second[0]), min(first[1], second[1]),
                              max(first[0], second[0]), max(first[1], second[1])))
                at = at2
                continue
            if nxt == "POLYGON":
                end = at + 3
                points = []
                point = (0, 0)
                while end < len(words) and words[end] == "(":
                    point, _, end = parse_point(words, end, point)
                    points.append(point)
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                found.append(("r", words[at + 2], min(xs), min(ys), max(xs), max(ys)))
                at = end
                continue
            if nxt == "VIA":
                name = words[at + 2]
                at += 3
                if at < len(words) and words[at] in ORIENTS:
                    at += 1
                point = (0, 0)
                while at < len(words) and words[at] == "(":
                    point, _, at = parse_point(words, at, point)
                    found.append(("v", name, point[0], point[1]))
                continue
            at += 1
            continue
        if word in WIRING or word == "NEW":
            layer = words[at + 1]
            at += 2
            width = ""
            if special and at < len(words) and re.fullmatch(r"-?\d+", words[at]):
                width = words[at]
                at += 1
            if at < len(words) and words[at] == "TAPER":
                width = "taper"
                at += 1
            elif at < len(words) and words[at] == "TAPERRULE":
                width = "taper:" + words[at + 1]
                at += 2
            last = None
            last_ext = None
            continue
        if word == "(":
            point, ext, at = parse_point(words, at, last or (0, 0))
            if at < len(words) and words[at] == "RECT":
                offsets = [int(v) for v in words[at + 2:at + 6]]
                found.append(("r", layer, point[0] + offsets[0], point[1] + offsets[1],
                              point[0] + offsets[2], point[1] + offsets[3]))
                at += 7
                last = point
                continue
            if last is not None:
                (ax, ay), (bx, by) = last, point
                if (ax, ay) > (bx, by):
                    (ax, ay), (bx, by), first_ext, second_ext = (bx, by), (ax, ay), ext, last_ext
                else:
                    first_ext, second_ext = last_ext, ext
                found.append(("w", layer, ax, ay, bx, by, width, first_ext, second_ext))
            last = point
            last_ext = ext
            continue
        if word == "VIRTUAL":
            point, ext, at = parse_point(words, at + 1, last or (0, 0))
            last = point
            continue
        if word == "MASK":
            at += 2
            continue
        if word in ORIENTS:
            at += 1
            continue
        if word == "RECT":
            at += 6
            continue
        found.append(("v", word, last[0], last[1]))
        bottom, top = library.via_ends(word)
        layer = top if layer == bottom else bottom
        at += 1
    return found


def element_layers(element, library):
    if element[0] == "v":
        return library.via_cut(element[1])
    return element[1]


def shapes(element, library, ndr_width):
    kind = element[0]
    if kind == "r":
        return [element[1:6]]
    if kind == "v":
        name, x, y = element[1:4]
        rects = library.vias.get(name, {}).get("rects", [])
        return [(layer, x + a, y + b, x + c, y + d) for layer, a, b, c, d in rects if layer.startswith("M")]
    layer, x1, y1, x2, y2, width, ext1, ext2 = element[1:9]
    if width == "" and ndr_width.get(layer):
        size = ndr_width[layer]
    elif width.lstrip("-").isdigit():
        size = int(width)
    else:
        size = library.width.get(layer, 20)
    half = size // 2
    # Special wires end flush with their points
    end = 0 if width.lstrip("-").isdigit() else half
    ext1 = end if ext1 is None else ext1
    ext2 = end if ext2 is None else ext2
    if y1 == y2:
        return [(layer, x1 - ext1, y1 - half, x2 + ext2, y2 + half)]
    return [(layer, x1 - half, y1 - ext1, x2 + half, y2 + ext2)]


def touching(first, second):
    return first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3] \
        and first[2] <= second[4] and second[2] <= first[4]


def net_ndr(head, rules):
    match = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", head)
    return rules.get(match.group(1), {}) if match else {}


def read_rules(lines):
    rules = {}
    name = None
    for line in lines:
        words = line.split()
        if words[:1] == ["-"]:
            name = words[1]
            rules[name] = {}
        elif name and words[:2] == ["+", "LAYER"] and "WIDTH" in words:
            rules[name][words[2]] = int(words[words.index("WIDTH") + 1])
    return rules


def write_wiring(found, library):
    lines = []
    for element in found:
        if element[0] == "w":
            layer, x1, y1, x2, y2, width, ext1, ext2 = element[1:9]
            taper = " TAPER" if width == "taper" else (" TAPERRULE " + width[6:] if width.startswith("taper:") else "")
            first = "( %d %d%s )" % (x1, y1, "" if ext1 is None else " %d" % ext1)
            second = "( %d %d%s )" % (x2, y2, "" if ext2 is None else " %d" % ext2)
            lines.append("%s%s %s %s" % (layer, taper, first, second))
        elif element[0] == "r":
            layer, x1, y1, x2, y2 = element[1:6]
            lines.append("%s ( %d %d ) RECT ( 0 0 %d %d )" % (layer, x1, y1, x2 - x1, y2 - y1))
        else:
            lines.append("%s ( %d %d ) %s" % (library.via_ends(element[1])[0], element[2], element[3], element[1]))
    if not lines:
        return ""
    return "\n      + ROUTED " + "\n      NEW ".join(lines)


# Pin shapes of a net and of its neighbours

class Placement:
    def __init__(self, library):
        self.library = library
        self.cells = {}
        self.ports = defaultdict(list)

    def add_component(self, text, box):
        words = tokens(text)
        if "(" not in words:
            return
        at = words.index("(")
        x, y = int(words[at + 1]), int(words[at + 2])
        name, master = words[1], words[2]
        macro = self.library.macros.get(master)
        if macro is None:
            return
        width, height = macro["size"]
        if box and (x + max(width, height) < box[0] or x - max(width, height) > box[2]
                    or y + max(width, height) < box[1] or y - max(width, height) > box[3]):
            return
        self.cells[name] = (master, (x, y), words[at + 4])

    def add_port(self, text):
        words = tokens(text)
        name = words[1]
        layer_rects = []
        at = 0
        while at < len(words):
            if words[at] == "LAYER":
                skip = at + 2
                if words[skip] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    skip += 2
                first, _, skip = parse_point(words, skip, (0, 0))
                second, _, skip = parse_point(words, skip, first)
                layer_rects.append((words[at + 1], first[0], first[1], second[0], second[1]))
                at = skip
                continue
            if words[at] in ("PLACED", "FIXED", "COVER") and at + 1 < len(words) and words[at + 1] == "(":
                origin, _, at = parse_point(words, at + 1, (0, 0))
                for layer, x1, y1, x2, y2 in layer_rects:
                    self.ports[name].append((layer, origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2))
                layer_rects = []
                continue
            at += 1

    def pin_shapes(self, inst, pin):
        if inst == "PIN":
            return self.ports.get(pin, [])
        cell = self.cells.get(inst)
        if cell is None:
            return None
        master, origin, orient = cell
        macro = self.library.macros[master]
        return [place(rect, origin, orient, macro["size"]) for rect in macro["pins"].get(pin, [])]

    def foreign_shapes(self, own, box):
        found = []
        for inst, (master, origin, orient) in self.cells.items():
            macro = self.library.macros[master]
            width, height = macro["size"]
            if origin[0] > box[2] or origin[0] + max(width, height) < box[0] \
                    or origin[1] > box[3] or origin[1] + max(width, height) < box[1]:
                continue
            for pin, rects in macro["pins"].items():
                if (inst, pin) in own or pin in ("VDD", "VSS"):
                    continue
                for rect in rects:
                    placed = place(rect, origin, orient, macro["size"])
                    if placed[1] <= box[2] and placed[3] >= box[0] and placed[2] <= box[3] and placed[4] >= box[1]:
                        found.append((placed, inst, pin))
        return found


def bounding(found, library, ndr_width, margin=0):
    boxes = [s for e in found for s in shapes(e, library, ndr_width)]
    if not boxes:
        return None
    return (min(b[1] for b in boxes) - margin, min(b[2] for b in boxes) - margin,
            max(b[3] for b in boxes) + margin, max(b[4] for b in boxes) + margin)


def adjacency(found, library, ndr_width):
    geometry = [shapes(e, library, ndr_width) for e in found]
    neighbours = [set() for _ in found]
    for i in range(len(found)):
        for j in range(i + 1, len(found)):
            if any(touching(a, b) for a in geometry[i] for b in geometry[j]):
                neighbours[i].add(j)
                neighbours[j].add(i)
    return geometry, neighbours


def trim(name, found, pins, placement, library, ndr_width):
    geometry, neighbours = adjacency(found, library, ndr_width)
    own = set(pins)
    own_shapes = []
    for inst, pin in pins:
        own_shapes.extend(placement.pin_shapes(inst, pin) or [])
    anchored = {i for i, g in enumerate(geometry) if any(touching(a, b) for a in g for b in own_shapes)}
    box = bounding(found, library, ndr_width)
    if box is None:
        return found, []
    foreign = placement.foreign_shapes(own, box)
    removed = set()
    lost = set()
    for i, g in enumerate(geometry):
        for shape, inst, pin in foreign:
            if any(touching(a, shape) for a in g):
                removed.add(i)
                lost.add("%s/%s" % (inst, pin))
    removed -= anchored
    pin_touch = [{p for p, (inst, pin) in enumerate(pins)
                  if any(touching(a, b) for a in geometry[i] for b in (placement.pin_shapes(inst, pin) or []))}
                 for i in range(len(found))]

    def pin_groups(gone):
        seen = set()
        groups = set()
        for start in range(len(found)):
            if start in gone or start in seen:
                continue
            stack = [start]
            seen.add(start)
            reached = set()
            while stack:
                i = stack.pop()
                reached |= pin_touch[i]
                for j in neighbours[i]:
                    if j not in gone and j not in seen:
                        seen.add(j)
                        stack.append(j)
            if reached:
                groups.add(frozenset(reached))
        return {group for group in groups if len(group) > 1}

    # Walk back from the lost pins while the pins stay joined as before
    if removed:
        joined = pin_groups(removed)
        growing = True
        while growing:
            growing = False
            for i in range(len(found)):
                if i in removed or not neighbours[i] & removed:
                    continue
                if pin_groups(removed | {i}) == joined:
                    removed.add(i)
                    growing = True
        # Drop what is left joining fewer than two pins next to the cut
        seen = set(removed)
        for first in range(len(found)):
            if first in seen:
                continue
            part = {first}
            stack = [first]
            seen.add(first)
            while stack:
                i = stack.pop()
                for j in neighbours[i]:
                    if j not in seen:
                        seen.add(j)
                        part.add(j)
                        stack.append(j)
            reached = set().union(*(pin_touch[i] for i in part))
            if len(reached) < 2 and any(neighbours[i] & removed for i in part):
                removed |= part
    kept = [e for i, e in enumerate(found) if i not in removed]
    if removed:
        log("%s: trimmed %d of %d wire pieces off %s" % (name, len(removed), len(found), ", ".join(sorted(lost))))
    return kept, sorted(lost)


def open_pins(found, pins, placement, library, ndr_width):
    geometry, neighbours = adjacency(found, library, ndr_width)
    pin_shapes = []
    for inst, pin in pins:
        placed = placement.pin_shapes(inst, pin)
        pin_shapes.append(placed if placed is not None else [])
    if len(pins) < 2:
        return []
    reach = [{i for i, g in enumerate(geometry) if any(touching(a, b) for a in g for b in s)} for s in pin_shapes]
    parent = list(range(len(found) + len(pins)))

    def root(k):
        while parent[k] != k:
            parent[k] = parent[parent[k]]
            k = parent[k]
        return k

    for i in range(len(found)):
        for j in neighbours[i]:
            parent[root(i)] = root(j)
    for p, elements_reached in enumerate(reach):
        for i in elements_reached:
            parent[root(len(found) + p)] = root(i)
    groups = defaultdict(list)
    for p, (inst, pin) in enumerate(pins):
        groups[root(len(found) + p)].append("%s/%s" % (inst, pin))
    if len(groups) <= 1:
        return []
    largest = max(groups.values(), key=len)
    return [pin for group in groups.values() if group is not largest for pin in group]


# Layers closed to new wiring

def closed_layers(layers, area, metal, library, tracks):
    # Each free track gets a blockage of wire width, so that it keeps the
    # narrow spacing to the metal beside it; one wide blockage would need
    # 0.072 um to it on M6 and M7 and leave single tracks open.
    blockages = []
    for layer in layers:
        width = library.width.get(layer, 32)
        half = width // 2
        vertical = library.direction.get(layer) == "VERTICAL"
        start, count, step = tracks[layer]
        low, high = (area[0], area[2]) if vertical else (area[1], area[3])
        along_low, along_high = (area[1], area[3]) if vertical else (area[0], area[2])
        shapes_here = []
        for name, x1, y1, x2, y2 in metal:
            if name != layer:
                continue
            cross = (x1, x2) if vertical else (y1, y2)
            along = (y1, y2) if vertical else (x1, x2)
            if along[1] < along_low or along[0] > along_high or cross[1] < low - 200 or cross[0] > high + 200:
                continue
            spacing = width * 9 // 4 if min(x2 - x1, y2 - y1) > width + 1 else width
            shapes_here.append((cross[0] - spacing, cross[1] + spacing, along[0] - 3 * width, along[1] + 3 * width))
        shapes_here.sort()
        first = max(0, -(-(low - start) // step))
        last = min(count - 1, (high - start) // step)
        rects = 0
        for index in range(first, last + 1):
            centre = start + index * step
            spans = sorted((a0, a1) for c0, c1, a0, a1 in shapes_here if c0 < centre + half and c1 > centre - half)
            position = along_low
            for span_low, span_high in spans + [(along_high, along_high)]:
                if span_low - position >= 2 * width:
                    if vertical:
                        rect = (centre - half, position, centre + half, span_low)
                    else:
                        rect = (position, centre - half, span_low, centre + half)
                    blockages.append("    - LAYER %s RECT ( %d %d ) ( %d %d ) ;\n" % ((layer,) + rect))
                    rects += 1
                position = max(position, span_high)
        log("%s closed in %s: %d blockages on %d tracks around %d shapes" % (
            layer, " ".join(map(str, area)), rects, last - first + 1, len(shapes_here)))
    return blockages


# Touched nets

def read_touched(path):
    kinds = {}
    for line in open(path):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 2 or words[0] not in ("new", "branch", "reroute"):
            sys.exit("eco_def: bad line in %s: %s" % (path, line.strip()))
        kinds[words[1]] = words[0]
    return kinds


def special_text(head, found, library, ndr_width):
    name_and_pins = head.split("+", 1)
    use = re.search(r"\+\s+USE\s+(\S+)", head)
    lines = []
    for element in found:
        if element[0] == "v":
            lines.append("NEW %s 0 ( %d %d ) %s" % (library.via_ends(element[1])[0], element[2], element[3], element[1]))
        else:
            for layer, x1, y1, x2, y2 in shapes(element, library, ndr_width):
                lines.append("+ RECT %s ( %d %d ) ( %d %d )" % (layer, x1, y1, x2, y2))
    vias = [line for line in lines if line.startswith("NEW")]
    rects = [line for line in lines if line.startswith("+")]
    body = name_and_pins[0].rstrip()
    body += " + USE %s" % (use.group(1) if use else "SIGNAL")
    if vias:
        body += "\n      + ROUTED " + vias[0][4:] + "".join("\n      " + v for v in vias[1:])
    body += "".join("\n      " + r for r in rects)
    return body + " ;\n"


# Scratch design

def make_scratch(args):
    library = Library(args.lef)
    kinds = read_touched(args.nets)
    held_path = tempfile.NamedTemporaryFile("w", delete=False, dir=os.path.dirname(os.path.abspath(args.output)),
                                            prefix="held_", suffix=".def")
    held = 0
    touched = {}
    metal = []
    rules = header(args.input, library)

    # Hold every untouched net
    log("holding untouched nets as special wiring")
    for kind, section, payload in records(args.input):
        if kind != "record" or section != "NETS":
            continue
        name = record_name(payload)
        head, wiring = split_net(payload)
        if name in kinds:
            touched[name] = (head, wiring)
            continue
        found = elements(wiring, library)
        ndr_width = net_ndr(head, rules)
        held_path.write(special_text(head, found, library, ndr_width))
        held += 1
        if args.close:
            metal.extend(shape for element in found for shape in shapes(element, library, ndr_width)
                         if shape[0] in args.close)
    held_path.close()
    missing = sorted(set(kinds) - set(touched))
    if missing:
        sys.exit("eco_def: touched nets not in %s: %s" % (args.input, " ".join(missing)))

    # Find the pins around the kept wiring
    boxes = []
    for name, (head, wiring) in touched.items():
        if kinds[name] == "branch":
            box = bounding(elements(wiring, library), library, net_ndr(head, rules), 20000)
            if box:
                boxes.append(box)
    wiring_area = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes),
                   max(b[3] for b in boxes)) if boxes else None
    placement = Placement(library)
    touched_insts = {inst for head, _ in touched.values() for inst, _ in net_pins(head)}
    corners = []
    die = None
    for kind, section, payload in records(args.input):
        if kind == "text" and payload.startswith("DIEAREA"):
            values = [int(v) for v in re.findall(r"-?\d+", payload)]
            die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
        if kind == "record" and section == "COMPONENTS" and args.close:
            words = tokens(payload)
            macro = library.macros.get(words[2])
            if macro and max(macro["size"]) > 20000 and "(" in words:
                at = words.index("(")
                outline = place(("", 0, 0) + macro["size"], (int(words[at + 1]), int(words[at + 2])), words[at + 4],
                                macro["size"])
                metal.extend((layer,) + outline[1:] for layer in args.close)
        if kind == "record" and section == "COMPONENTS" and record_name(payload) in touched_insts:
            words = tokens(payload)
            if "(" in words:
                at = words.index("(")
                corners.append((int(words[at + 1]), int(words[at + 2])))
        if kind == "record" and section == "SPECIALNETS" and args.close:
            head, wiring = split_net(payload)
            metal.extend(shape for element in elements(wiring, library, special=True)
                         for shape in shapes(element, library, {}) if shape[0] in args.close)
        if kind == "record" and section == "COMPONENTS" and wiring_area:
            placement.add_component(payload, wiring_area)
        elif kind == "record" and section == "PINS":
            if any(("PIN", record_name(payload)) in net_pins(h) for h, _ in touched.values()):
                placement.add_port(payload)

    # Write the scratch DEF
    routable = []
    lost_report = []
    for name, (head, wiring) in touched.items():
        if kinds[name] == "branch":
            found, lost = trim(name, elements(wiring, library), net_pins(head), placement, library,
                               net_ndr(head, rules))
            lost_report.extend("%s %s" % (name, pin) for pin in lost)
            routable.append(head + write_wiring(found, library) + " ;\n")
            metal.extend(shape for element in found for shape in shapes(element, library, net_ndr(head, rules))
                         if shape[0] in args.close)
        else:
            if wiring and kinds[name] == "new":
                log("%s: new net has wiring already, dropped" % name)
            routable.append(head + " ;\n")
    blockages = []
    if args.close:
        margin = 10000
        region = (max(min(c[0] for c in corners) - margin, die[0]), max(min(c[1] for c in corners) - margin, die[1]),
                  min(max(c[0] for c in corners) + margin, die[2]), min(max(c[1] for c in corners) + margin, die[3]))
        tracks = {}
        for kind, section, payload in records(args.input):
            words = payload.split()
            if kind == "text" and words[:1] == ["TRACKS"] and words[-2] in args.close:
                if (words[1] == "X") == (library.direction.get(words[-2]) == "VERTICAL"):
                    tracks[words[-2]] = (int(words[2]), int(words[4]), int(words[6]))
            if kind == "begin" and section == "COMPONENTS":
                break
        blockages = closed_layers(args.close, region, metal, library, tracks)
    with open(args.output, "w") as out:
        for kind, section, payload in records(args.input):
            if kind == "text" and payload.startswith("BLOCKAGES") and blockages:
                out.write("BLOCKAGES %d ;\n" % (int(payload.split()[1]) + len(blockages)))
                out.writelines(blockages)
                blockages = []
                continue
            if kind == "begin" and section == "SPECIALNETS" and blockages:
                out.write("BLOCKAGES %d ;\n" % len(blockages))
                out.writelines(blockages)
                out.write("END BLOCKAGES\n")
                blockages = []
            if kind == "begin" and section == "SPECIALNETS":
                count = int(payload.split()[1])
                out.write("SPECIALNETS %d ;\n" % (count + held))
            elif kind == "end" and section == "SPECIALNETS":
                with open(held_path.name) as extra:
                    for line in extra:
                        out.write(line)
                out.write(payload)
            elif kind == "begin" and section == "NETS":
                out.write("NETS %d ;\n" % len(routable))
                for text in routable:
                    out.write(text)
            elif section == "NETS" and kind != "end":
                continue
            else:
                out.write(payload)
    os.unlink(held_path.name)
    if args.lost:
        with open(args.lost, "w") as out:
            out.write("".join(line + "\n" for line in lost_report))
    counts = defaultdict(int)
    for kind in kinds.values():
        counts[kind] += 1
    log("scratch %s: %d nets held, %s" % (args.output, held,
                                          ", ".join("%d %s" % (n, k) for k, n in sorted(counts.items()))))


# Splice

def splice(args):
    kinds = read_touched(args.nets)
    routed = {}
    for kind, section, payload in records(args.routed):
        if kind == "record" and section == "NETS":
            name = record_name(payload)
            if name in kinds:
                routed[name] = split_net(payload)[1]
    missing = sorted(set(kinds) - set(routed))
    if missing:
        sys.exit("eco_def: touched nets missing from %s: %s" % (args.routed, " ".join(missing)))
    replaced = 0
    with open(args.output, "w") as out:
        for kind, section, payload in records(args.input):
            if kind == "record" and section == "NETS" and record_name(payload) in kinds:
                head, _ = split_net(payload)
                wiring = routed[record_name(payload)]
                out.write(head + ("\n      " + wiring if wiring else "") + " ;\n")
                replaced += 1
            else:
                out.write(payload)
    log("spliced the wiring of %d nets into %s" % (replaced, args.output))


# Compare

def digest_def(path, library):
    digests = {}
    cells = hashlib.sha1()
    rules = header(path, library)
    nets = {}
    for kind, section, payload in records(path):
        if section == "COMPONENTS" and kind == "record":
            cells.update(payload.encode())
            continue
        if kind != "record" or section not in ("NETS", "SPECIALNETS"):
            continue
        name = record_name(payload)
        head, wiring = split_net(payload)
        layers = defaultdict(list)
        for element in elements(wiring, library, special=(section == "SPECIALNETS")):
            layers[element_layers(element, library)].append(element)
        key = ("special " if section == "SPECIALNETS" else "") + name
        digests[key] = {layer: hashlib.sha1(repr(sorted(found, key=repr)).encode()).hexdigest()
                        for layer, found in layers.items()}
        if section == "NETS":
            nets[name] = (head, wiring)
    return digests, cells.hexdigest(), rules, nets


def covered(rect, cover):
    layer, x1, y1, x2, y2 = rect
    horizontal = x2 - x1 >= y2 - y1
    spans = sorted((c[1], c[3]) if horizontal else (c[2], c[4]) for c in cover
                   if c[0] == layer and (c[2] <= y1 and c[4] >= y2 if horizontal else c[1] <= x1 and c[3] >= x2))
    reach = x1 if horizontal else y1
    for start, end in spans:
        if start > reach:
            break
        reach = max(reach, end)
    return reach >= (x2 if horizontal else y2)


def compare(args):
    library = Library(args.lef)
    kinds = read_touched(args.nets) if args.nets else {}
    log("reading %s" % args.base)
    base, base_cells, _, base_nets = digest_def(args.base, library)
    log("reading %s" % args.changed)
    changed, changed_cells, rules, changed_nets = digest_def(args.changed, library)
    failures = []

    # Check the upper layers
    for layer in HELD_LAYERS:
        moved = sorted(net for net in set(base) | set(changed)
                       if base.get(net, {}).get(layer) != changed.get(net, {}).get(layer))
        allowed = [net for net in moved if kinds.get(net) == "reroute"]
        status = "unchanged" if not moved else "CHANGED on %d nets: %s" % (len(moved), " ".join(moved[:10]))
        if moved and len(allowed) == len(moved):
            status += " (listed for reroute)"
        log("%-3s %s" % (layer, status))
        if len(allowed) < len(moved):
            failures.append("%s changed" % layer)

    # Check that every net with new pins is listed
    for net in sorted(set(base_nets) | set(changed_nets)):
        if net in kinds:
            continue
        old_pins = sorted(net_pins(base_nets.get(net, ("", ""))[0]))
        new_pins = sorted(net_pins(changed_nets.get(net, ("", ""))[0]))
        if old_pins != new_pins:
            failures.append("%s changed its pins but is not listed" % net)
            log("  %-28s UNLISTED, pins changed" % net)

    # List the nets whose wiring changed
    differing = sorted(net for net in set(base) | set(changed) if base.get(net) != changed.get(net))
    unexpected = [net for net in differing if net not in kinds]
    log("%d nets changed their wiring: %s" % (len(differing), " ".join(differing)))
    for net in differing:
        layers = sorted(set(base.get(net, {})) | set(changed.get(net, {})))
        moved = [layer for layer in layers if base.get(net, {}).get(layer) != changed.get(net, {}).get(layer)]
        log("  %-28s %-8s layers %s" % (net, kinds.get(net, "UNLISTED"), " ".join(moved)))
    if unexpected:
        failures.append("%d unlisted nets changed: %s" % (len(unexpected), " ".join(unexpected[:20])))

    # Check the cells by name. A cell that only took a new name, with its
    # master, place and orientation kept, is listed as renamed.
    if base_cells != changed_cells:
        def component_table(path):
            table = {}
            for kind, section, payload in records(path):
                if kind == "record" and section == "COMPONENTS":
                    name = record_name(payload)
                    table[name] = payload.split(None, 2)[2]
            return table
        old_table = component_table(args.base)
        new_table = component_table(args.changed)
        moved = [name for name in old_table if name in new_table and old_table[name] != new_table[name]]
        gone = {name: old_table[name] for name in old_table if name not in new_table}
        added = {name: new_table[name] for name in new_table if name not in old_table}
        renamed = []
        for name, body in sorted(added.items()):
            match = [old for old, old_body in gone.items() if old_body == body]
            if len(match) == 1:
                renamed.append((match[0], name))
                del gone[match[0]]
        for old, name in renamed:
            del added[name]
            log("cells: %s renamed %s, master and place kept" % (old, name))
        differ = moved + sorted(gone) + sorted(added)
        if differ:
            log("cells: CHANGED, %d differ: %s" % (len(differ), " ".join(differ[:10])))
            failures.append("%d cells differ" % len(differ))
        else:
            log("cells: unchanged but for %d renamed" % len(renamed))
    else:
        log("cells: unchanged")

    # Check the touched nets for opens
    if kinds and args.lef:
        placement = Placement(library)
        wanted = {inst for net in kinds for inst, _ in net_pins(changed_nets.get(net, ("", ""))[0])}
        for kind, section, payload in records(args.changed):
            if kind == "record" and section == "COMPONENTS":
                if record_name(payload) in wanted:
                    placement.add_component(payload, None)
            elif kind == "record" and section == "PINS":
                placement.add_port(payload)
            elif kind == "begin" and section == "SPECIALNETS":
                break
        for net in sorted(kinds):
            head, wiring = changed_nets.get(net, ("", ""))
            pins = net_pins(head)
            found = elements(wiring, library)
            unknown = [p for p in pins if placement.pin_shapes(*p) is None]
            apart = open_pins(found, pins, placement, library, net_ndr(head, rules))
            if apart:
                failures.append("%s open at %s" % (net, " ".join(apart)))
            old = elements(base_nets.get(net, ("", ""))[1], library)
            ndr_width = net_ndr(head, rules)
            cover = [shape for element in found for shape in shapes(element, library, ndr_width)]
            kept = sum(1 for element in old if all(covered(shape, cover) for shape in shapes(element, library, ndr_width)))
            log("  %-28s %d pins, %d pieces, %d of %d old pieces kept, %s" % (
                net, len(pins), len(found), kept, len(old), "open at " + " ".join(apart) if apart else "connected"))
            if unknown:
                log("  %-28s pins without shapes: %s" % (net, " ".join("%s/%s" % p for p in unknown)))

    if failures:
        for failure in failures:
            log("FAIL " + failure)
        sys.exit(1)
    log("PASS")


def main():
    parser = argparse.ArgumentParser(description="DEF passes of a metal-only ECO")
    commands = parser.add_subparsers(dest="command", required=True)
    scratch_command = commands.add_parser("scratch")
    scratch_command.add_argument("input")
    scratch_command.add_argument("output")
    scratch_command.add_argument("--nets", required=True)
    scratch_command.add_argument("--lef", action="append", default=[])
    scratch_command.add_argument("--lost")
    scratch_command.add_argument("--close", action="append", default=[])
    splice_command = commands.add_parser("splice")
    splice_command.add_argument("input")
    splice_command.add_argument("routed")
    splice_command.add_argument("output")
    splice_command.add_argument("--nets", required=True)
    compare_command = commands.add_parser("compare")
    compare_command.add_argument("base")
    compare_command.add_argument("changed")
    compare_command.add_argument("--nets")
    compare_command.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    {"scratch": make_scratch, "splice": splice, "compare": compare}[args.command](args)


if __name__ == "__main__":
    main()
