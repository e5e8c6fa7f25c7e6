#!/usr/bin/env python3
"""Picture of the block: SRAMs, standard cells and placement regions."""
import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

OUTLINE = (235, 4)
MACROS = (250, 0)
REGIONS = (251, 0)
CELLS = (252, 0)
MARKED = (253, 0)


def regions_of(def_file):
    """Region boxes of a DEF, in um."""
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.S | re.M)
    boxes = []
    for match in re.finditer(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", section.group(1) if section else ""):
        boxes.append(tuple(int(v) / units for v in match.groups()))
    return boxes


def add_layer(view, source, frame, fill, dither, name):
    node = lay.LayerPropertiesNode()
    node.source = f"{source[0]}/{source[1]}@1"
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = dither
    node.name = name
    view.insert_layer(view.end_layers(), node)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--regions-def", required=True, help="a DEF from before the regions were dropped")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="the part of the block to draw, in um")
    parser.add_argument("--highlight", help="instances to mark, a regular expression on their names")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.macro_resolution_mode = 1
    name_key = config.instance_property_name
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)

    # Macros and cells are drawn flat from their outlines, the regions from the earlier DEF.
    outline = layout.find_layer(*OUTLINE)
    macros = top.shapes(layout.layer(*MACROS))
    cells = top.shapes(layout.layer(*CELLS))
    marked = top.shapes(layout.layer(*MARKED))
    pattern = re.compile(args.highlight) if args.highlight else None
    for instance in top.each_inst():
        if re.search(r"__(fill|tapvpwrvgnd|decap)_", instance.cell.name):
            continue
        box = instance.bbox_per_layer(outline) if outline is not None else instance.bbox()
        if box.empty():
            continue
        (macros if box.width() > 100000 else cells).insert(box)
        # Marked cells are drawn 5 um larger all round, or they would not show at this scale.
        if pattern and pattern.search(str(instance.property(name_key))):
            marked.insert(box.enlarged(5000, 5000))
    regions = top.shapes(layout.layer(*REGIONS))
    for x0, y0, x1, y1 in regions_of(args.regions_def):
        regions.insert(db.DBox(x0, y0, x1, y1))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    add_layer(view, MACROS, 0x505050, 0xc8c8c8, 0, "SRAMs")
    add_layer(view, CELLS, 0x2060c0, 0x4080e0, 0, "standard cells")
    add_layer(view, REGIONS, 0xd02020, 0xd02020, 1, "regions")
    if pattern:
        add_layer(view, MARKED, 0xe07000, 0xf09020, 0, "marked cells")
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    if args.window:
        box = db.DBox(*args.window)
        view.zoom_box(box)
    view.save_image(args.out, args.width, int(args.width * box.height() / box.width()) + 20)
    print(f"{args.out}: {len(regions_of(args.regions_def))} regions, {macros.size()} SRAMs, {cells.size()} cells")


if __name__ == "__main__":
    main()
