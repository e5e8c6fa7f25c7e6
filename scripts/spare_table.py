#!/usr/bin/env python3
"""Spare clusters of an ECO's layout as a reStructuredText table: cells and the cluster's place."""
import argparse
import os
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, os.path.dirname(__file__))
from layout_data import Def  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spares", required=True, help="spare cell list written by the ECO")
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()
    places = {name: (x, y) for name, _, x, y, _ in Def(args.def_file).components}
    clusters = defaultdict(list)
    for number, line in enumerate(Path(args.spares).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"{args.spares}:{number}: unparsed line: {line!r}")
        cluster, name, master = fields
        if name not in places or places[name][0] is None:
            sys.exit(f"{args.def_file}: spare {name} is not placed")
        clusters[cluster].append((master.replace("sky130_fd_sc_hd__", ""), places[name]))
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Cluster\n     - Cells\n     - Place (um, x by y, lower left corners)")
    for cluster, cells in clusters.items():
        counts = Counter(master for master, _ in cells)
        xs = [x for _, (x, _) in cells]
        ys = [y for _, (_, y) in cells]
        listing = ", ".join(f"{count} {master}" if count > 1 else master for master, count in counts.items())
        print(f"   * - {cluster}\n     - {listing}\n"
              f"     - {min(xs):.1f} to {max(xs):.1f} by {min(ys):.1f} to {max(ys):.1f}")


if __name__ == "__main__":
    main()
