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


def def_placements(path):
    """Location and orientation of each component of a DEF, in microns"""
    placements = {}
    units = 1000.0
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match:
                name, _, x, y, orientation = match.groups()
                placements[name] = (int(x) / units, int(y) / units, orientation)
    return placements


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

    # Fill each partition from its own GDS, cell for cell as drawn there.
    # The top's vias take a prefix first, so that a partition's vias of the
    # same name keep theirs, and the kit's cells, read already, are skipped.
    # The DEF's copy of the partition is swapped for the GDS's.
    if arguments.blocks:
        for cell in layout.each_cell():
            if cell.name.startswith("VIA_"):
                cell.name = f"{arguments.top}_{cell.name}"
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    placements = def_placements(arguments.def_file)
    for gds in arguments.blocks:
        block = db.Layout()
        block.read(gds)
        name = block.top_cell().name
        placeholder = layout.cell(name)
        if placeholder is None:
            print(f"stream: FAIL {name} of {gds} is not placed in {arguments.top}")
            return 1
        placeholder.name = f"{name}_placeholder"
        layout.read(gds, block_options)
        drawn = layout.cell(name)
        width, height = drawn.dbbox().width(), drawn.dbbox().height()

        # Place each copy as its DEF line says: a flipped copy (FS) is
        # mirrored about its own lower edge
        for instance in list(top.each_inst()):
            if instance.cell_index != placeholder.cell_index():
                continue
            instance_name = instance.property("NAME") or instance.property(1)
            x, y, orientation = placements[instance_name] if instance_name in placements else (None, None, None)
            if orientation == "N":
                trans = db.DCplxTrans(1.0, 0.0, False, x, y)
            elif orientation == "FS":
                trans = db.DCplxTrans(1.0, 0.0, True, x, y + height)
            else:
                print(f"stream: FAIL {instance_name or name}: orientation {orientation} is not handled")
                return 1
            instance.cell_index = drawn.cell_index()
            instance.dcplx_trans = trans
        layout.delete_cell(placeholder.cell_index())
        print(f"stream: {gds} merged into {name}")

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

    # Write no time stamps, so that streaming the same layout again gives
    # the same file, which sign-off's levels check compares by content
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    result.write(arguments.out, options)
    print(f"stream: {arguments.out} written, {result.cells()} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
