# GDS merge of the final layout

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", dest="map_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the kit's layer map. Every LEF is named with its full
    # path, because paths in a technology file count from the DEF's folder.
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.map_file = args.map_file
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    lefdef.produce_blockages = False
    lefdef.produce_obstructions = False

    # Take every cell's layout from the kit's GDS, never its LEF abstract
    lefdef.macro_resolution_mode = 2
    lefdef.macro_layout_files = args.cells

    print(f"gds: reading {args.def_file}", flush=True)
    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Fail on a placed cell without a layout
    empty = []
    for index in top.each_child_cell():
        child = layout.cell(index)
        if child.is_empty() and not child.name.startswith("VIA_"):
            empty.append(child.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:10])}")

    # Drop cells that nothing places
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)

    children = sum(1 for _ in top.each_child_cell())
    print(f"gds: {children} cells under {args.top}, writing {args.out}", flush=True)
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    layout.write(args.out, save)


if __name__ == "__main__":
    main()
