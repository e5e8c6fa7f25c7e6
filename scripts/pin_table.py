#!/usr/bin/env python3
"""Pin placement table of a routed DEF: name, edge, layer and the centre of each pin's shape."""
import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(__file__))
from compare_pins import edge_of, edges_of, read_def  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, pins = read_def(args.def_file)
    edges = edges_of(die)
    rows = []
    for name in sorted(pins, key=lambda pin: (pin.rstrip("]").split("[")[0], len(pin), pin)):
        pin = pins[name]
        if pin["special"]:
            continue
        edge = edge_of(pin["shapes"], edges, units)
        if edge is None:
            sys.exit(f"{args.def_file}: pin {name} lies on no edge of the outline")
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        rows.append([name, pin["direction"].lower(), edge, layer, f"{(x0 + x1) / 2 / units:.3f}",
                     f"{(y0 + y1) / 2 / units:.3f}"])
    if not rows:
        sys.exit(f"{args.def_file}: no signal pins")

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["pin", "direction", "edge", "layer", "x_um", "y_um"])
        writer.writerows(rows)
    counts = {}
    for row in rows:
        counts[row[2]] = counts.get(row[2], 0) + 1
    print(f"{args.out}: {len(rows)} pins, " + ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
