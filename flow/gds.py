import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream the final DEF to GDS with the kit's cell layouts.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # The .lyt resolves LEF paths from the DEF's folder, so every LEF is given
    # here with its absolute path and nothing else is read beside the DEF.
    technology = db.Technology()
    technology.load(os.path.abspath(args.lyt))
    options = technology.load_layout_options
    options.lefdef_config.map_file = os.path.abspath(args.map)
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.def_file} has no cell {args.top}")

    # cells from the kit's layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.top)
    result_top.copy_tree(top)

    # The SRAM layouts hold empty structural cells of their own, so only the
    # cells that the DEF places are checked.
    errors = []
    vias = 0
    for index in result_top.each_child_cell():
        cell = result.cell(index)
        if cell.name.startswith("VIA_"):
            vias += 1
        elif cell.is_empty():
            errors.append(f"cell {cell.name} has no layout")
    for cell in result.top_cells():
        if cell.name != args.top:
            errors.append(f"cell {cell.name} is not placed")
    if vias == 0:
        errors.append("no via cells, so the LEF vias were not found")
    for error in errors:
        print(error)
    if errors:
        sys.exit(1)

    result.write(args.out)
    print(f"{args.out}: {result_top.child_cells()} cells under {args.top}, {vias} of them vias")


if __name__ == "__main__":
    main()
