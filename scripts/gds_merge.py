#!/usr/bin/env python3
"""GDS of a finished level: the DEF's wiring with the kit's cells and the hardened blocks' layouts."""

import argparse
import os
import re
import sys

import klayout.db as db

# The platform's layer map puts pin shapes on datatype 251 of each metal and drawn metal
# on datatype 0, and the rule deck reads only the latter
PIN_DATATYPE = 251


def read_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer-map", required=True, help="the platform's KLayout technology (.lyt)")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="the kit's cell layouts")
    parser.add_argument("--block", action="append", default=[], help="GDS of a hardened block, its top cell named as the block")
    parser.add_argument("--allow-empty", default="", help="regular expression for cells that may stay without layout")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


def load_options(technology_file, lef_files):
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    # The technology names its LEF relative to the DEF's folder. Every LEF is given here
    # with its full path, since a missing technology LEF loses the vias with only a warning.
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False
    # Cells stay empty until their layouts are read, and the LEF's abstracts never stand in
    config.macro_resolution_mode = 2
    config.produce_placement_blockages = False
    config.produce_regions = False
    return technology, options


def draw_pins(layout, cell):
    """Draws metal under the cell's own pin shapes wherever no wire covers them."""
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawing = layout.layer(info.layer, 0)
        pins = db.Region(cell.shapes(index))
        uncovered = pins - db.Region(cell.begin_shapes_rec(drawing))
        cell.shapes(drawing).insert(uncovered)


def merge_block(layout, path, kit_cells):
    block = db.Layout()
    block.read(path)
    top = block.top_cell()
    target = layout.cell(top.name)
    if target is None:
        sys.exit(f"{path}: its top cell {top.name} is not placed in the DEF")
    if abs(block.dbu - layout.dbu) > 1e-12:
        sys.exit(f"{path}: database unit {block.dbu} um, the level's is {layout.dbu} um")

    # Kit cells are shared with the level and keep the kit's layout. The block's own
    # cells, vias among them, get its name in front, since the level's DEF may use the
    # same via names for other shapes.
    layer_mapping = db.LayerMapping()
    layer_mapping.create_full(layout, block)
    cell_mapping = {}
    for index in top.called_cells():
        cell = block.cell(index)
        if cell.name in kit_cells:
            cell_mapping[index] = layout.cell(cell.name).cell_index()
        else:
            copy = layout.create_cell(f"{top.name}_{cell.name}")
            copy.copy_tree(cell)
            cell_mapping[index] = copy.cell_index()

    target.copy_shapes(top, layer_mapping)
    for instance in top.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = cell_mapping[instance.cell_index]
        if instance.prop_id:
            target.insert(array, layout.properties_id(block.properties(instance.prop_id)))
        else:
            target.insert(array)
    target.ghost_cell = False
    return target


def main():
    arguments = read_arguments()
    technology, options = load_options(arguments.layer_map, arguments.lef)

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    design = layout.top_cell()
    print(f"{arguments.def_file}: top cell {design.name}, {layout.cells()} cells")

    # A pin may reach beyond the wire that ends on it. Its metal is drawn, so that the
    # level above, whose wires end anywhere on the pin, always meets this level's metal.
    draw_pins(layout, design)

    # The kit's cells fill the empty cells of the DEF, and every other cell of the kit is
    # kept until the blocks have taken theirs
    kit_cells = set()
    for path in arguments.gds:
        library = db.Layout()
        library.read(path)
        kit_cells.update(cell.name for cell in library.each_cell())
        layout.read(path)
    blocks = [merge_block(layout, path, kit_cells) for path in arguments.block]

    # Unused cells of the kit's libraries are dropped
    for cell in list(layout.top_cells()):
        if cell.cell_index() != design.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    allowed = re.compile(arguments.allow_empty) if arguments.allow_empty else None
    missing = []
    empty = []
    for index in design.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            if allowed and allowed.fullmatch(cell.name):
                empty.append(cell.name)
                cell.clear()
                cell.ghost_cell = False
            else:
                missing.append(cell.name)
    if missing:
        sys.exit("no layout for: " + " ".join(sorted(missing)))

    # No dates in the header, so that a rebuild of the same layout gives the same file
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(arguments.output, save_options)
    print(f"{arguments.output}: {len(design.called_cells()) + 1} cells, {len(blocks)} blocks, "
          f"empty by choice: {' '.join(sorted(empty)) or 'none'}")


if __name__ == "__main__":
    main()
