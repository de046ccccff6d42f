#!/usr/bin/env python3
# ==============================================================================
# gds.py    GDS of the routed block from its DEF
# ==============================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF with the cells' layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--map", required=True, help="LEF/DEF layer map of the kit")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and macros")
    args = parser.parse_args()

    # --------------------------------------------------------------------------
    # Routed block
    # --------------------------------------------------------------------------

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.dbu = 0.001

    # Cells stay empty here and take their shapes from the kit's GDS below,
    # so the stream holds the drawn cells rather than their LEF abstracts.
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"error: the DEF gave {len(tops)} top cells")
    top = tops[0]

    # --------------------------------------------------------------------------
    # Cell layouts
    # --------------------------------------------------------------------------

    used = {layout.cell(index).name for index in top.each_child_cell()}
    for path in args.gds:
        layout.read(path)

    missing = []
    for name in sorted(used):
        cell = layout.cell(name)
        if cell is None or cell.is_ghost_cell() or cell.is_empty():
            missing.append(name)
    if missing:
        sys.exit(f"error: no layout for {len(missing)} cells, such as {missing[0]}")

    # Only the block and what it instantiates are written.
    extra = [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    for index in extra:
        layout.prune_cell(index, -1)

    layout.write(args.out)
    print(f"wrote {args.out}: top cell {top.name}, {len(used)} cell masters")


if __name__ == "__main__":
    main()
