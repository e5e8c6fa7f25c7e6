#!/usr/bin/env python3
"""Streams the routed DEF to GDS with the kit's cell layouts and the SRAM's own layout."""
import argparse
import os
import sys

import klayout.db as db

# Metal layers of sky130 as layer number; drawing is datatype 20, pin 16.
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71}
DRAWING = 20
PIN = 16


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # Every cell must have come from a layout, not from its abstract.
    empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()
             and cell.is_empty() and not cell.name.startswith("$")]
    if empty:
        sys.exit(f"{len(empty)} cells have no layout, such as {empty[:5]}")

    # The block's pins lie on the pin datatype alone; a drawing shape is added under each, so that
    # the wires of the level above join them.
    copied = 0
    for number in METALS.values():
        pin_layer = layout.find_layer(number, PIN)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, DRAWING)
        region = db.Region(top.shapes(pin_layer))
        top.shapes(drawing_layer).insert(region)
        copied += region.count()

    layout.write(args.out)
    print(f"{args.out}: {layout.cells()} cells, {copied} pin shapes copied to drawing")


if __name__ == "__main__":
    main()
