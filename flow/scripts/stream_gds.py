import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS and merges the cells' layouts.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' LEFs")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files of the cells and blocks")
    parser.add_argument("--black-boxes", default="^$", help="cells that may stay without a layout")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # KLayout looks for a relative LEF path beside the DEF, so every path is made absolute.
    config.lef_files = [os.path.abspath(lef) for lef in args.lef]
    config.read_lef_with_def = False
    # Every cell is left empty for its GDS to fill, so that a cell without one shows.
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    placed = {layout.cell(index).name for index in top.each_child_cell()}

    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for gds in args.cells:
        layout.read(gds, merge)

    # The cell libraries bring every cell; those that the design does not place are dropped.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    black_boxes = re.compile(args.black_boxes)
    empty = sorted(name for name in placed
                   if layout.cell(name).is_empty() and not black_boxes.match(name))
    if empty:
        sys.exit(f"no layout for {len(empty)} placed cells, such as {', '.join(empty[:5])}")
    if len(layout.top_cells()) != 1:
        names = ", ".join(cell.name for cell in layout.top_cells())
        sys.exit(f"the merged layout has several top cells: {names}")

    layout.write(args.gds_file)
    kept = sorted(name for name in placed if layout.cell(name).is_empty())
    print(f"{args.gds_file}: top cell {top.name}, {len(placed)} cell masters, black boxes: {', '.join(kept) or 'none'}")


if __name__ == "__main__":
    main()
