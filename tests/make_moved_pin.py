#!/usr/bin/env python3
"""Writes a copy of rev B's DEF with one north pin moved east by one met2 track, a bad input that
the pin comparison must refuse."""
import argparse
import re
import sys
from pathlib import Path

TRACK = 460


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pin", default="s_axi_awvalid", help="a pin on the north edge")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    entry = re.compile(r"(^\s*-\s+" + re.escape(args.pin) + r"\s.*?\+ FIXED \(\s*)(-?\d+)(\s+-?\d+\s*\))", re.S | re.M)
    match = entry.search(text)
    if match is None:
        sys.exit(f"no placed pin {args.pin} in {args.def_file}")
    moved = entry.sub(lambda found: f"{found.group(1)}{int(found.group(2)) + TRACK}{found.group(3)}", text, count=1)
    Path(args.out).write_text(moved)
    print(f"{args.out}: {args.pin} moved from x = {match.group(2)} by {TRACK} database units")


if __name__ == "__main__":
    main()
