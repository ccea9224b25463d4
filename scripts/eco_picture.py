#!/usr/bin/env python3
"""Picture of an ECO's wiring: the touched nets in colour by layer over the
cells of one area of a routed DEF, the spare cells in yellow."""

import argparse
import os
import sys

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_def  # noqa: E402

COLOURS = {"M2": 0x2060ff, "M3": 0x00a060, "M4": 0xe03030, "M5": 0xc040c0}


def log(message):
    print("eco_picture: " + message, flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--nets", required=True, help="touched nets, the last word of each line")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"),
                        help="area in um")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    touched = set()
    for line in open(arguments.nets):
        words = line.split("#")[0].split()
        if words:
            touched.add(words[-1])
    if not touched:
        sys.exit("eco_picture: no touched net")

    # Collect shapes inside the area
    library = eco_def.Library(arguments.lef)
    rules = eco_def.header(arguments.def_path, library)
    scale = 1000
    x1, y1, x2, y2 = (round(value * scale) for value in arguments.area)

    def inside(box):
        return box[1] < x2 and box[3] > x1 and box[2] < y2 and box[4] > y1

    layout = kdb.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell("eco")
    cells_layer = layout.layer(1, 0, "cells")
    spares_layer = layout.layer(2, 0, "spares")
    touched_layers = {name: layout.layer(10 + index, 0, name) for index, name in enumerate(COLOURS)}
    found = set()
    counts = {"cells": 0, "touched": 0}
    for kind, section, payload in eco_def.records(arguments.def_path):
        if kind != "record":
            continue
        if section == "COMPONENTS":
            words = eco_def.tokens(payload)
            macro = library.macros.get(words[2])
            if macro is None or "(" not in words:
                continue
            at = words.index("(")
            box = eco_def.place(("", 0, 0) + macro["size"], (int(words[at + 1]), int(words[at + 2])),
                                words[at + 4], macro["size"])
            if not inside(box) or macro["size"][0] > 20000:
                continue
            name = words[1]
            spare = name.startswith("spare_") or name.startswith("u_ahb.error_seen")
            target = spares_layer if spare else cells_layer
            if words[2].startswith(("FILLER", "DECAP", "TAP")):
                continue
            top.shapes(target).insert(kdb.Box(*box[1:]))
            counts["cells"] += 1
        elif section == "NETS":
            name = eco_def.record_name(payload)
            head, wiring = eco_def.split_net(payload)
            ndr = eco_def.net_ndr(head, rules)
            if name not in touched:
                continue
            found.add(name)
            for element in eco_def.elements(wiring, library):
                for shape in eco_def.shapes(element, library, ndr):
                    if shape[0] in COLOURS and inside(shape):
                        top.shapes(touched_layers[shape[0]]).insert(kdb.Box(*shape[1:]))
                        counts["touched"] += 1
    missing = touched - found
    if missing:
        sys.exit("eco_picture: %d touched nets are not in %s, first %s" % (len(missing), arguments.def_path,
                                                                          sorted(missing)[0]))
    log("%d cells and %d wire shapes of touched nets" % (counts["cells"], counts["touched"]))

    # Draw the cells faint under the touched nets
    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    scratch = arguments.out + ".oas"
    layout.write(scratch)
    index = view.load_layout(scratch, True)
    styles = [(cells_layer, 0xe4e4e4, 0xc0c0c0, 1), (spares_layer, 0xffd040, 0xa08000, 0)]
    styles += [(touched_layers[name], colour, colour, 0) for name, colour in COLOURS.items()]
    view.clear_layers()
    for layer_index, fill, frame, pattern in styles:
        properties = klay.LayerPropertiesNode()
        info = layout.get_info(layer_index)
        properties.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(kdb.DBox(*arguments.area))
    height = round(arguments.width * (arguments.area[3] - arguments.area[1]) / (arguments.area[2] - arguments.area[0]))
    view.save_image(arguments.out, arguments.width, height)
    os.unlink(scratch)
    log("wrote %s, %d x %d" % (arguments.out, arguments.width, height))
    return 0


if __name__ == "__main__":
    sys.exit(main())
