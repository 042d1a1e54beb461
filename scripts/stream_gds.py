#!/usr/bin/env python3
# ----------------------------------------------------------------------
# stream_gds.py
# GDS of the final layout, merged with KLayout
# ----------------------------------------------------------------------

"""Merge the final DEF with the cell layouts into one GDS file.

The DEF is read with the derived seven-layer technology. Every cell that
the DEF places is replaced by its layout from the cell GDS files. Cells
that match --allow-empty (the SRAM views, which have no layout) stay
empty. The result must hold no shape on a layer that the stack drops.

    stream_gds.py --def final.def --tech asap7.lyt --lef TECH.lef ... \\
        --gds CELLS.gds ... --top gatun_sar --out final.gds
"""

import argparse
import os
import re
import sys

import klayout.db as db

# GDS layer and datatype of the layers that the seven-layer stack drops
DROPPED_LAYERS = {
    "M8": (80, 0),
    "M9": (90, 0),
    "V7": (75, 0),
    "V8": (85, 0),
    "V9": (95, 0),
}


def cell_names(path):
    layout = db.Layout()
    layout.read(path)
    return {cell.name for cell in layout.each_cell()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    errors = []

    # ==================================================================
    # DEF with the derived technology
    # ==================================================================

    # The options and their LEF/DEF part come back as copies, so each is
    # assigned back once changed. LEF paths count from the DEF's folder
    # unless they are absolute.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit("stream_gds: %s has no cell %s" % (args.def_file, args.top))

    # ==================================================================
    # Cell layouts
    # ==================================================================

    # The DEF reader builds each placed cell from its LEF abstract. Those
    # are emptied, and the GDS files then fill them under the same names.
    # Via cells made from the DEF stay as they are.
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    replaced = set()
    for path in args.gds:
        replaced |= cell_names(path)
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name in replaced or (allowed and allowed.match(cell.name)):
            cell.clear()
    for path in args.gds:
        layout.read(path)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(args.top)
    merged_top.copy_tree(top)

    # ==================================================================
    # Checks
    # ==================================================================

    empty = []
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
            continue
        if allowed and allowed.match(cell.name):
            empty.append(cell.name)
        else:
            errors.append("cell %s has no layout" % cell.name)
        if cell.parent_cells() == 0:
            errors.append("cell %s is placed nowhere" % cell.name)

    for name, (layer, datatype) in DROPPED_LAYERS.items():
        index = merged.find_layer(layer, datatype)
        if index is not None and not merged_top.begin_shapes_rec(index).at_end():
            errors.append("shapes on %s (%d/%d), which the stack drops" % (name, layer, datatype))

    instances = sum(1 for _ in merged_top.each_inst())
    print("stream_gds: %d cells, %d instances in %s" % (merged.cells(), instances, args.top))
    print("stream_gds: left empty: %s" % (", ".join(sorted(empty)) or "none"))
    if errors:
        for error in errors:
            print("stream_gds: error: %s" % error)
        return 1

    # Written only when clean, so that make does not take a bad file
    merged.write(args.out)
    print("stream_gds: wrote %s, nothing on %s" % (args.out, " ".join(DROPPED_LAYERS)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
