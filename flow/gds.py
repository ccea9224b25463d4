"""GDS of a routed level, merged with the cells' layouts."""

import argparse
import os
import re

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for lef in lef_files:
        for line in open(lef):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                names.add(found.group(1))
    return names


def block_sizes(lef_files):
    """SIZE of each macro of CLASS BLOCK, in um."""
    sizes = {}
    for lef in lef_files:
        text = open(lef).read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if re.search(r"\bCLASS\s+BLOCK\b", body) and size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def placed_blocks(def_file, sizes):
    """Each placed block of the DEF as (master, lower left x, y, upper right x, y) in um."""
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    found = []
    pattern = r"^\s*-\s+(\S+)\s+(\S+)\s+[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for name, master, x, y, orient in re.findall(pattern, text, re.M):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / units, int(y) / units
        found.append((name, master, x, y, x + width, y + height))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--empty", default="", help="pattern of macros that may have no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map and the LEFs given here
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    # The reader takes relative LEF paths from the DEF's folder, and makes an
    # empty stand-in for a macro whose LEF it does not find: give it full paths
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"gds: read {args.def_file}, top cell {top.name}")

    # Empty the cells that the LEFs drew, then fill them from the layouts. A
    # partition's GDS holds the kit's cells again, which then replace the
    # copies already read rather than add their shapes twice.
    macros = macro_names(args.lef)
    for cell in layout.each_cell():
        if cell.name in macros:
            cell.clear()
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in args.gds:
        layout.read(gds, merge)
        print(f"gds: merged {gds}")

    # The DEF reader places a mirrored block (MY, FN) with its origin at the
    # DEF's location, which is the corner of its outline: such a block then
    # stands one width west of its place. Put each block where the DEF has it.
    expected = placed_blocks(args.def_file, block_sizes(args.lef))
    for inst in list(top.each_inst()):
        cell = inst.cell
        if cell.name not in {master for _, master, *_ in expected} or cell.bbox().empty():
            continue
        box = inst.dbbox()
        here = [item for item in expected if item[1] == cell.name
                and abs(item[2] - box.left) < 1e-3 and abs(item[3] - box.bottom) < 1e-3
                and abs(item[4] - box.right) < 1e-3 and abs(item[5] - box.top) < 1e-3]
        if here:
            continue
        origin = inst.dcplx_trans.disp
        moved = [item for item in expected if item[1] == cell.name
                 and abs(item[2] - origin.x) < 1e-3 and abs(item[3] - origin.y) < 1e-3]
        if len(moved) != 1:
            raise SystemExit(f"gds: {cell.name} at {box} matches no place of the DEF")
        name, _, left, bottom, right, top_edge = moved[0]
        inst.transform(db.DCplxTrans(left - box.left, bottom - box.bottom))
        print(f"gds: moved {name} ({cell.name}) from x = {box.left:.3f} to {left:.3f} um, where the DEF places it")

    # Check that every placed cell has a layout
    placed = {layout.cell(index).name for index in top.called_cells()}
    missing = sorted(name for name in placed & macros if layout.cell(name).bbox().empty())
    allowed = [name for name in missing if args.empty and re.fullmatch(args.empty, name)]
    if set(missing) - set(allowed):
        raise SystemExit(f"gds: no layout for {sorted(set(missing) - set(allowed))}")
    for name in allowed:
        print(f"gds: {name} stays an empty cell, as no layout of it exists")

    # Copy the pin shapes of the top cell onto the drawn layers, since the
    # DEF reader puts them on the pin datatype alone
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != 251:
            continue
        drawn = layout.layer(info.layer, 0)
        for shape in top.shapes(index).each():
            top.shapes(drawn).insert(shape)
            copied += 1
    print(f"gds: copied {copied} pin shapes to the drawn layers")

    # Drop the top cells that the layouts brought along
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    # No time stamps, so that the same layout always gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
