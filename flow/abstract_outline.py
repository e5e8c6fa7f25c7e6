#!/usr/bin/env python3
"""Fits the abstract's obstructions to the block's L-shaped outline and the layers that it owns."""
import argparse
import re
import sys
from pathlib import Path


def die_polygon(def_path):
    """The DIEAREA corners of a DEF, in um."""
    text = Path(def_path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not units or not area:
        sys.exit(f"{def_path}: no UNITS or DIEAREA")
    points = [(int(x) / int(units.group(1)), int(y) / int(units.group(1)))
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return points


def rectangles(polygon):
    """Cuts a rectilinear polygon into horizontal bands, joining bands that span the same x."""
    edges = [(a, b) for a, b in zip(polygon, polygon[1:] + polygon[:1]) if a[0] == b[0]]
    levels = sorted({y for _, y in polygon})
    bands = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(a[0] for a, b in edges if min(a[1], b[1]) < middle < max(a[1], b[1]))
        spans = list(zip(crossings[0::2], crossings[1::2]))
        if bands and bands[-1][1] == low and bands[-1][2] == spans:
            bands[-1][1] = high
        else:
            bands.append([low, high, spans])
    return [(x0, low, x1, high) for low, high, spans in bands for x0, x1 in spans]


def notch_corridors(text, polygon, reach=1.0, spacing=0.3):
    """Openings in the obstruction from each pin that stands just inside a notch edge out to that
    edge, on the pin's own layer, so that the top's wire can reach it."""
    xs = [x for x, _ in polygon]
    edges = [(a[0], min(a[1], b[1]), max(a[1], b[1])) for a, b in zip(polygon, polygon[1:] + polygon[:1])
             if a[0] == b[0] and min(xs) < a[0] < max(xs)]
    corridors = []
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M):
        for layer, body in re.findall(r"LAYER (\S+) ;\s*((?:RECT[^;]*;\s*)+)", pin.group(2)):
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body):
                x0, y0, x1, y1 = map(float, rect)
                for x, low, high in edges:
                    if x - reach <= x1 < x and low <= y0 and y1 <= high:
                        corridors.append((layer, (x0, y0 - spacing, x, y1 + spacing)))
    return corridors


def subtract(shape, hole):
    """The parts of a rectangle outside another one."""
    x0, y0, x1, y1 = shape
    hx0, hy0, hx1, hy1 = hole
    if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
        return [shape]
    parts = [(x0, y0, x1, max(y0, hy0)), (x0, min(y1, hy1), x1, y1),
             (x0, max(y0, hy0), max(x0, hx0), min(y1, hy1)), (min(x1, hx1), max(y0, hy0), x1, min(y1, hy1))]
    return [part for part in parts if part[2] > part[0] and part[3] > part[1]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract as written, with every layer closed")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top-layer", required=True, help="highest layer that the block owns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.lef).read_text()
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not obstruction:
        sys.exit(f"{args.lef}: no OBS section")
    layers = re.findall(r"^\s*LAYER (\S+) ;", obstruction.group(1), re.M)
    if args.top_layer not in layers:
        sys.exit(f"{args.lef}: {args.top_layer} is not obstructed")
    kept = layers[:layers.index(args.top_layer) + 1]

    # The notch belongs to the top level's neighbour, and the layers above the block's own are
    # the top's grid, so neither may be closed.
    polygon = die_polygon(args.def_file)
    shapes = rectangles(polygon)
    corridors = notch_corridors(text, polygon)
    lines = ["  OBS"]
    for layer in kept:
        layer_shapes = shapes
        for corridor_layer, corridor in corridors:
            if corridor_layer == layer:
                layer_shapes = [part for shape in layer_shapes for part in subtract(shape, corridor)]
        lines.append(f"    LAYER {layer} ;")
        lines += [f"      RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in layer_shapes]
    lines.append("  END\n")
    text = text[:obstruction.start()] + "\n".join(lines) + text[obstruction.end():]

    # A die that does not start at the origin (rev B keeps rev A's coordinates, its south edge cut)
    # gets an abstract whose origin is its own lower-left corner, and the bounding box as its size.
    x_low = min(x for x, _ in polygon)
    y_low = min(y for _, y in polygon)
    width = max(x for x, _ in polygon) - x_low
    height = max(y for _, y in polygon) - y_low
    text = re.sub(r"^(\s*SIZE) [\d.]+ BY [\d.]+ ;", lambda match: f"{match.group(1)} {width:.3f} BY {height:.3f} ;",
                  text, count=1, flags=re.M)
    if x_low or y_low:
        def shifted(match):
            x0, y0, x1, y1 = (float(value) for value in match.groups())
            return f"RECT {x0 - x_low:.3f} {y0 - y_low:.3f} {x1 - x_low:.3f} {y1 - y_low:.3f}"
        text = re.sub(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", shifted, text)
        print(f"origin moved to the die's lower-left corner at ({x_low:.3f}, {y_low:.3f}) um")
    Path(args.out).write_text(text)
    print(f"obstructions on {' '.join(kept)}: {len(shapes)} rectangles each, "
          f"{len(corridors)} pin corridors to the notch; dropped {' '.join(layers[len(kept):]) or 'none'}")


if __name__ == "__main__":
    main()
