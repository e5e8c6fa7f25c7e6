#!/usr/bin/env python3
"""Net connections and instance places of a DEF, one line each, for an ECO to compare against."""
import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(__file__))
from layout_data import Def  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    layout = Def(args.def_file)
    if not layout.nets or not layout.components:
        sys.exit(f"{args.def_file}: no nets or no components")
    lines = []

    # Connections stand before the first '+' of a net; the wiring after it is not read.
    nets = Def._section(Path(args.def_file).read_text(), "NETS")
    count = 0
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", nets, re.S | re.M):
        head = match.group(2).split("+", 1)[0]
        pins = sorted(f"{owner}/{pin}" for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        lines.append(" ".join(["net", match.group(1)] + pins))
        count += 1
    if count != len(layout.nets):
        sys.exit(f"{args.def_file}: {count} nets read, {len(layout.nets)} expected")
    for name, master, x, y, orient in layout.components:
        if x is None:
            sys.exit(f"{args.def_file}: {name} is not placed")
        lines.append(f"inst {name} {round(x * layout.units)} {round(y * layout.units)} {orient} {master}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{args.out}: {len(layout.nets)} nets, {len(layout.components)} instances")


if __name__ == "__main__":
    main()
