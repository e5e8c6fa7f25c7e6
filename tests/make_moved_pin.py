#!/usr/bin/env python3
"""Writes a copy of a routed DEF with one pin moved, a bad input that the pin comparison must refuse:
east by one met2 track, or south by a given distance (a south pin left where rev A had it)."""
import argparse
import re
import sys
from pathlib import Path

TRACK = 460


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pin", default="s_axi_awvalid", help="a pin on the north edge, or any other pin")
    parser.add_argument("--south-um", type=float, help="move the pin south by this much instead of east by a track")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    entry = re.compile(r"(^\s*-\s+" + re.escape(args.pin) + r"\s.*?\+ FIXED \(\s*)(-?\d+)(\s+)(-?\d+)(\s*\))", re.S | re.M)
    match = entry.search(text)
    if match is None:
        sys.exit(f"no placed pin {args.pin} in {args.def_file}")
    dx, dy = (0, -round(args.south_um * units)) if args.south_um else (TRACK, 0)

    def move(found):
        x, y = int(found.group(2)) + dx, int(found.group(4)) + dy
        return f"{found.group(1)}{x}{found.group(3)}{y}{found.group(5)}"
    moved = entry.sub(move, text, count=1)
    Path(args.out).write_text(moved)
    print(f"{args.out}: {args.pin} moved from ({match.group(2)} {match.group(4)}) by ({dx} {dy}) database units")


if __name__ == "__main__":
    main()
