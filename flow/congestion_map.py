"""Congestion map of a global route over the placed partitions."""

import re
import sys

import klayout.db as db
import klayout.lay as lay


def read_markers(report):
    """Return (box, overflow) for each congested gcell edge of the report."""
    markers = []
    text = open(report).read()
    for entry in text.split("violation type:")[1:]:
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", entry)
        overflow = re.search(r"congestion:(\d+)", entry)
        if box and overflow:
            markers.append(([float(value) for value in box.groups()], int(overflow.group(1))))
    return markers


def read_blocks(def_file, lef_files):
    """Return the boxes, in microns, of the hardened blocks placed in a DEF."""
    sizes = {}
    for lef in lef_files:
        macro = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["CLASS"] and macro and words[1] != "BLOCK":
                macro = None
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    units = 1000.0
    boxes = []
    for line in open(def_file):
        found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
        if found:
            units = float(found.group(1))
        found = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if found and found.group(2) in sizes:
            width, height = sizes[found.group(2)]
            if found.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(found.group(3)) / units, int(found.group(4)) / units
            boxes.append((x, y, x + width, y + height))
    return boxes


def main(def_file, report, image, lef_files):
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    placed = db.Layout()
    placed.read(def_file, options)
    top = placed.top_cell()

    # Draw the die, the partitions and the markers in a layout of their own
    drawing = db.Layout()
    drawing.dbu = placed.dbu
    cell = drawing.create_cell(top.name)
    die_layer = drawing.layer(1, 0)
    block_layer = drawing.layer(2, 0)
    levels = [(1, 3, drawing.layer(10, 0)), (4, 6, drawing.layer(11, 0)), (7, 10**6, drawing.layer(12, 0))]

    cell.shapes(die_layer).insert(top.bbox())
    blocks = read_blocks(def_file, lef_files)
    for box in blocks:
        cell.shapes(block_layer).insert(db.DBox(*box).to_itype(drawing.dbu))
    markers = read_markers(report)
    for (x1, y1, x2, y2), overflow in markers:
        box = db.DBox(x1, y1, x2, y2).to_itype(drawing.dbu)
        for low, high, layer in levels:
            if low <= overflow <= high:
                cell.shapes(layer).insert(box)

    # Render with one colour a level
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(drawing, False)
    view.clear_layers()
    colours = {(1, 0): 0x404040, (2, 0): 0x6a9fd8, (10, 0): 0xf2c14e, (11, 0): 0xf07c1f, (12, 0): 0xc0181b}
    for (layer, datatype), colour in colours.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer}/{datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if layer == 1 else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(image, 1600, 800)
    print(f"congestion map: {len(blocks)} partitions, {len(markers)} congested gcell edges, written to {image}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:])
