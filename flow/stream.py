"""Stream a level's DEF to GDS."""

import argparse
import re
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--technology", required=True)
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--gds", nargs="+", default=[])
    parser.add_argument("--blocks", nargs="*", default=[])
    parser.add_argument("--empty", default="")
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # Read the DEF with the kit's layer map and every LEF given by its
    # full path, because the technology's own LEF paths count from the
    # DEF's folder
    technology = db.Technology()
    technology.load(arguments.technology)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    print(f"stream: {arguments.def_file} read, {top.child_instances()} instances in {arguments.top}")

    # Empty every cell that the LEFs made, vias apart, to fill it from GDS
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    # Fill the kit's cells
    for gds in arguments.gds:
        layout.read(gds)

    # Fill each partition from its own GDS. Its vias are renamed so that
    # they cannot merge with the top's vias of the same name, and its kit
    # cells take the shapes already read, to avoid doubling them.
    for gds in arguments.blocks:
        block = db.Layout()
        block.read(gds)
        block_top = block.top_cell()
        target = layout.cell(block_top.name)
        if target is None:
            print(f"stream: FAIL {block_top.name} of {gds} is not placed in {arguments.top}")
            return 1
        for cell in block.each_cell():
            if cell.cell_index() == block_top.cell_index():
                continue
            if cell.name.startswith("VIA_"):
                cell.name = f"{block_top.name}_{cell.name}"
            elif layout.cell(cell.name) is not None:
                cell.clear_shapes()
        mapping = db.CellMapping()
        mapping.from_names_full(target, block_top)
        target.copy_tree_shapes(block_top, mapping)
        print(f"stream: {gds} merged into {block_top.name}")

    # Keep the top's tree alone, which drops the kit's unused cells
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(arguments.top)
    result_top.copy_tree(top)

    # Fail on a cell without layout unless its views have none
    allowed = re.compile(arguments.empty) if arguments.empty else None
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and cell.cell_index() != result_top.cell_index():
            if allowed is not None and allowed.fullmatch(cell.name):
                print(f"stream: {cell.name} has no layout, as its views")
            else:
                print(f"stream: FAIL {cell.name} has no layout")
                errors += 1
        elif cell.name != arguments.top and cell.parent_cells() == 0:
            print(f"stream: FAIL {cell.name} is not placed")
            errors += 1
    if errors:
        return 1

    result.write(arguments.out)
    print(f"stream: {arguments.out} written, {result.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
