#!/usr/bin/env python3
"""Writes a copy of a routed DEF with one SRAM tie cell moved away from its pins, a bad input that the
tie distance check must refuse."""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tie", default="u_deinterleaver.g_bank[3].u_low.u_macro_tie1",
                        help="a tie of the lower row that stands in the central strip")
    parser.add_argument("--north-um", type=float, default=30.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    name = args.tie.replace("[", "\\[").replace("]", "\\]")
    entry = re.compile(r"(^\s*-\s+" + re.escape(name) + r"\s+\S+\s+\+ PLACED \(\s*)(-?\d+)(\s+)(-?\d+)(\s*\))", re.M)
    match = entry.search(text)
    if match is None:
        sys.exit(f"no placed cell {args.tie} in {args.def_file}")
    dy = round(args.north_um * units)
    moved = f"{match.group(1)}{match.group(2)}{match.group(3)}{int(match.group(4)) + dy}{match.group(5)}"
    Path(args.out).write_text(text[:match.start()] + moved + text[match.end():])
    print(f"{args.out}: {args.tie} moved from ({match.group(2)} {match.group(4)}) by (0 {dy}) database units")


if __name__ == "__main__":
    main()
