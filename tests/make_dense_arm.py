#!/usr/bin/env python3
"""Writes a copy of a placed DEF with cells from the SRAM field moved into the west arm's middle, an
arm denser than any that has routed, which the west-arm check must refuse."""
import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))
from layout_data import FILL_OR_DECAP, read_lef_sizes, read_outline  # noqa: E402

ENTRY = re.compile(r"^(\s*-\s+\S+\s+(\S+)\s.*?\+\s+PLACED\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\).*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--area-um2", type=float, default=6000.0, help="cell area to move into the arm")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    sizes = read_lef_sizes(args.lef)
    outline = read_outline(args.outline)
    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # Cells below the arm go to its middle
    arm_bottom = outline["notch_y"] - outline["margin_y"]
    arm_x = outline["notch_x"] / 2
    arm_y = (arm_bottom + outline["die_height"]) / 2
    moved = 0.0
    lines = text.split("\n")
    for index, line in enumerate(lines):
        if moved >= args.area_um2:
            break
        match = ENTRY.match(line)
        if not match or FILL_OR_DECAP.search(match.group(2)) or match.group(2) not in sizes:
            continue
        width, height, kind = sizes[match.group(2)]
        if kind == "BLOCK" or (int(match.group(4)) / units) + height >= arm_bottom:
            continue
        x, y = round(arm_x * units), round(arm_y * units)
        lines[index] = f"{match.group(1)}{x} {y}{match.group(5)}"
        moved += width * height
    if moved < args.area_um2:
        sys.exit(f"only {moved:.0f} um2 of cells stand in the field")
    Path(args.out).write_text("\n".join(lines))
    print(f"{args.out}: {moved:.0f} um2 of cells moved into the west arm")


if __name__ == "__main__":
    main()
