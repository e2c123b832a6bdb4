"""Merge a routed DEF with the cells' GDS into the level's GDS, by KLayout."""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file of the platform")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF files")
    parser.add_argument("--gds", action="append", default=[], help="GDS files of the cells")
    parser.add_argument("--block-gds", action="append", default=[], help="GDS files of hardened blocks")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("def_file")
    parser.add_argument("out_file")
    arguments = parser.parse_args()

    # READ THE DEF
    # The LEF files are named in full, because the reader counts relative
    # names from the DEF's folder. It would lose the vias, and it would make
    # an empty macro of a block whose abstract it cannot find and place a
    # mirrored block one height too low.
    technology = db.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"ERROR: {arguments.def_file} has no cell {arguments.top}")

    # CELLS FROM THEIR GDS
    # The LEF views of the cells are emptied and filled from the cells' own
    # layouts, so each stays an instance. Vias made from the DEF stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in arguments.gds:
        layout.read(path)

    # A block's GDS holds its own copies of the cells and its vias. Each cell
    # it names is taken from it whole, so that the block's abstract is
    # replaced and no cell gets its shapes twice.
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in arguments.block_gds:
        layout.read(path, block_options)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(arguments.top)
    merged_top.copy_tree(top)

    # CHECKS
    errors = 0
    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index():
            continue
        if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
        if cell.parent_cells() == 0:
            print(f"ERROR: cell {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(1)

    # No dates in the file, so that the same layout gives the same bytes.
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    merged.write(arguments.out_file, save_options)
    print(f"wrote {arguments.out_file}: {merged.cells()} cells")


if __name__ == "__main__":
    main()
