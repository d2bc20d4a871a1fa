"""GDS of a routed level: its DEF streamed with the platform's layer map, the cells' own layouts merged in."""

import argparse
import os
import sys

import klayout.db as db


def macro_names(lef_path):
    names = set()
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                names.add(words[1])
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology whose LEF/DEF reader settings are used")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--black-box", action="append", default=[], help="cells without a layout, left empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # READ THE DEF
    # The reader takes a LEF path from the DEF's folder, so every LEF is named here in full instead.
    # The reader's settings come back as copies: they are changed and then set again.
    missing = [lef for lef in [args.tech_lef] + args.cell_lef if not os.path.exists(lef)]
    if missing:
        sys.exit(f"gds_merge: no LEF {' '.join(missing)}")
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = [os.path.abspath(lef) for lef in [args.tech_lef] + args.cell_lef]
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_merge: no cell {args.top} in {args.def_file}")

    # CELL LAYOUTS
    # The LEF views of the cells are emptied and the layouts read over them, cell by name.
    cells = set()
    for lef in args.cell_lef:
        cells |= macro_names(lef)
    for cell in layout.each_cell():
        if cell.name in cells:
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    # CHECK
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    vias = sorted(name for name in placed - cells if layout.cell(name).is_empty())
    if vias:
        sys.exit(f"gds_merge: no geometry for {' '.join(vias)}")
    empty = sorted(name for name in placed & cells
                   if layout.cell(name).is_empty() and name not in args.black_box)
    if empty:
        sys.exit(f"gds_merge: no layout for {' '.join(empty)}")

    # WRITE
    # Only the design's own tree goes out; the rest of the cell libraries stays behind.
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    result.write(args.out)
    print(f"gds_merge: {args.out}: {len(placed)} kinds of cell and via, {result.top_cell().child_instances()} "
          f"instances of them in {args.top}")


if __name__ == "__main__":
    main()
