"""GDS of a routed level, merged with the cells' layouts."""

import argparse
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
    options.lefdef_config.lef_files = args.lef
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
