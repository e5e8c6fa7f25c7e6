#!/usr/bin/env python3
"""West-arm cell density, the wires that each channel beside the SRAMs carries against its tracks, and
the overflow of global routing."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))
from pathlib import Path  # noqa: E402

from layout_data import FILL_OR_DECAP, Def, read_lef_sizes, read_outline  # noqa: E402

SRAM_HEIGHT = 416.54
VERTICAL_TRACKS_PER_UM = 1 / 0.46 + 1 / 0.92
HORIZONTAL_TRACKS_PER_UM = (1 / 0.34) * (1 - 0.48 / 2.72) + 1 / 0.68

# No arm density has routed without global-route overflow (*West-arm density, with and without a
# placement plan*, section Results). The bound is therefore the density at which this floorplan's
# arm went through detailed routing with no violation, 65.1% in the layout of df91827, which is
# release 1.0's (*Single-port field: floorplan trials at global routing*, section Result). It is
# compared at the 0.1 point to which that run gave it. Another layout of the arm can name the density
# at which its own arm routed.
ROUTED_ARM_DENSITY = 65.1


def net_boxes(layout, places):
    """Bounding box of each signal net's pins, cells by their origin and ports by their shape."""
    boxes = {}
    for net, (connections, _) in layout.nets.items():
        points = []
        for owner, pin in connections:
            if owner == "PIN":
                shape = layout.pins.get(pin)
                if shape:
                    points.append(((shape[1] + shape[3]) / 2, (shape[2] + shape[4]) / 2))
            elif owner in places:
                points.append(places[owner])
        if len(points) > 1:
            xs, ys = zip(*points)
            boxes[net] = (min(xs), min(ys), max(xs), max(ys))
    return boxes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--congestion", help="congestion report of global routing")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--routed-density", type=float, default=ROUTED_ARM_DENSITY,
                        help="arm density in percent at which the layout's arm has routed with no violation")
    args = parser.parse_args()
    faults = {"west-arm-density": [], "channel-wires": [], "global-route-overflow": []}
    layout = Def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    outline = read_outline(args.outline)

    # West arm: the core above the south arm and west of the notch
    left, bottom = outline["margin_x"], outline["notch_y"] - outline["margin_y"]
    right, top = outline["notch_x"] - outline["margin_x"], outline["die_height"] - outline["margin_y"]
    cell_area = 0.0
    places = {}
    for name, master, x, y, _ in layout.components:
        width, height, kind = sizes[master]
        places[name] = (x + width / 2, y + height / 2)
        if kind == "BLOCK" or FILL_OR_DECAP.search(master):
            continue
        if left <= x + width / 2 < right and bottom <= y + height / 2 < top:
            cell_area += width * height
    arm_area = (right - left) * (top - bottom)
    density = 100 * cell_area / arm_area
    print(f"west arm {right - left:.1f} x {top - bottom:.1f} um, cells {cell_area:.0f} um2, density {density:.1f} %")
    if round(density, 1) > args.routed_density:
        faults["west-arm-density"].append(f"west arm density {density:.1f} %, above the {args.routed_density} % "
                                          "that has routed")

    # Vertical channels: nets that cross the middle of each SRAM row must pass between the macros.
    boxes = net_boxes(layout, places)
    columns = outline["column_x"]
    edges = [left] + [edge for x in columns for edge in (x, x + 683.1)] + [outline["die_width"] - outline["margin_x"]]
    channels = list(zip(edges[0::2], edges[1::2]))
    names = ["west", "gap01", "shared", "gap23", "east"]
    worst = {}
    for row_y in (outline["lower_row_y"], outline["upper_row_y"]):
        middle = row_y + SRAM_HEIGHT / 2
        counts = [0] * len(channels)
        for x0, y0, x1, y1 in boxes.values():
            if not y0 < middle < y1:
                continue
            centre = (x0 + x1) / 2
            inside = [i for i, (a, b) in enumerate(channels) if x0 <= b and x1 >= a]
            pick = min(inside or range(len(channels)), key=lambda i: abs((channels[i][0] + channels[i][1]) / 2 - centre))
            counts[pick] += 1
        for index, count in enumerate(counts):
            worst[names[index]] = max(worst.get(names[index], 0), count)
    print("vertical channel  width um  wires  tracks  use")
    for index, (a, b) in enumerate(channels):
        tracks = int((b - a) * VERTICAL_TRACKS_PER_UM)
        print(f"{names[index]:17} {b - a:8.1f} {worst[names[index]]:6d} {tracks:7d} {100 * worst[names[index]] / tracks:4.0f} %")
        if worst[names[index]] > tracks:
            faults["channel-wires"].append(f"channel {names[index]}: {worst[names[index]]} wires on {tracks} tracks")

    # Horizontal strips: nets that cross the middle of each SRAM column run along a strip. A rev B
    # layout keeps rev A's coordinates, so the south margin starts from the die's own south edge.
    lower_top = outline["lower_row_y"] + SRAM_HEIGHT
    upper_top = outline["upper_row_y"] + SRAM_HEIGHT
    south = min(y for _, y in layout.die) + outline["margin_y"]
    strips = {"south margin": (south, outline["lower_row_y"]), "central": (lower_top, outline["upper_row_y"]),
              "north margin": (upper_top, outline["notch_y"] - outline["margin_y"])}
    print("strip        height um  wires  tracks  use   (worst column)")
    for name, (a, b) in strips.items():
        most = 0
        for x in columns:
            middle = x + 683.1 / 2
            count = sum(1 for x0, y0, x1, y1 in boxes.values() if x0 < middle < x1 and a <= (y0 + y1) / 2 <= b)
            most = max(most, count)
        tracks = int((b - a) * HORIZONTAL_TRACKS_PER_UM)
        print(f"{name:12} {b - a:7.1f} {most:6d} {tracks:7d} {100 * most / tracks:4.0f} %")
        if most > tracks:
            faults["channel-wires"].append(f"strip {name}: {most} wires on {tracks} tracks")

    # Global routing: every gcell edge over its capacity is one item of the report. Without a report
    # the overflow is not judged.
    if not args.congestion:
        del faults["global-route-overflow"]
        print("global routing: no congestion report given, overflow not judged")
    else:
        report = Path(args.congestion)
        if not report.exists():
            raise SystemExit(f"no congestion report at {report}")
        items = re.findall(r"^violation type: (\w+) congestion\n.*?\n\s*comment: capacity:(\d+) usage:(\d+) congestion:(\d+)",
                           report.read_text(), re.M)
        headers = len(re.findall(r"^violation type:", report.read_text(), re.M))
        if len(items) != headers:
            raise SystemExit(f"{report}: {headers - len(items)} items not understood")
        overflow = sum(int(item[3]) for item in items)
        # The router lists at most 20,000 gcell edges, so a full report gives a lower bound.
        bound = "at least " if len(items) >= 20000 else ""
        print(f"global routing: {bound}{overflow} tracks over capacity on {bound}{len(items)} gcell edges")
        if overflow:
            faults["global-route-overflow"].append(f"{bound}{overflow} tracks over capacity on {bound}{len(items)} gcell edges")

    pending = set()
    if Path(args.pending).exists():
        pending = {line.split()[0] for line in Path(args.pending).read_text().splitlines() if line.strip() and not line.startswith("#")}
    failed = False
    for key, found in faults.items():
        if found and key in pending:
            state = "PENDING"
        elif found or key in pending:
            state, failed = "FAIL", True
            found = found or ["listed as pending but nothing fails; remove the row"]
        else:
            state = "PASS"
        print(f"{state:8} {key}")
        for fault in found:
            print(f"         {fault}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
