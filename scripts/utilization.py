#!/usr/bin/env python3
"""Utilization as the specification defines it: standard-cell area over the core area that macros leave free."""
import argparse
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from layout_data import Def, areas, read_lef_sizes  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()
    layout = Def(args.def_file)
    cells, macros, core = areas(layout, read_lef_sizes(args.lef))
    if core <= macros:
        sys.exit("the macros cover the whole core")
    print(f"cells {cells:.0f} um2, macros {macros:.0f} um2, core {core:.0f} um2")
    print(f"utilization {100 * cells / (core - macros):.2f} %")


if __name__ == "__main__":
    main()
