#!/usr/bin/env python3
"""Compares rev B's pins and outline with rev A's: every pin off the south edge is unchanged, the
south pins keep their layer, shape, x and order and move north by the strip, and the outline is rev A's
with its south edge moved north by the strip. With a strip of 0 it holds a drop-in to the layout that
it takes the place of: the same pins and the same outline."""
import argparse
import re
import sys
from pathlib import Path


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_text = re.search(r"^DIEAREA(.*?);", text, re.M).group(1)
    die = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die_text)]
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    section = re.search(r"^PINS \d+ ;\s*$(.*?)^END PINS", text, re.S | re.M)
    if section is None:
        sys.exit(f"{path}: no PINS section")
    pins = {}
    for entry in re.split(r"^\s*-\s+", section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        shapes = []
        for port in re.split(r"\+ PORT\b", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if place is None:
                sys.exit(f"{path}: pin {name} is not placed")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient != "N":
                sys.exit(f"{path}: pin {name} has orientation {orient}, which this script does not turn")
            for layer, x0, y0, x1, y1 in re.findall(
                    r"\+ LAYER (\S+)(?: \+ \w+ \d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                shapes.append((layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
        if not shapes:
            sys.exit(f"{path}: pin {name} has no shape that this script reads")
        pins[name] = {"direction": direction.group(1) if direction else None, "shapes": sorted(shapes),
                      "special": "+ SPECIAL" in entry}
    return units, die, pins


def edges_of(die):
    """Each edge of the die polygon as (name, vertical, fixed coordinate, low, high)."""
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    edges = []
    for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
        if x0 == x1:
            name = "west" if x0 == min(xs) else "east" if x0 == max(xs) else "notch"
            edges.append((name, True, x0, min(y0, y1), max(y0, y1)))
        else:
            name = "south" if y0 == min(ys) else "north" if y0 == max(ys) else "notch"
            edges.append((name, False, y0, min(x0, x1), max(x0, x1)))
    return edges


def edge_of(shapes, edges, units):
    """The die edge that a pin's shapes touch, or None for a pin inside the outline. The notch pins
    stand 0.5 um inside their edge, clear of the notch that the router obstructs, so a notch edge
    takes shapes within 1 um of it."""
    for layer, x0, y0, x1, y1 in shapes:
        for name, vertical, fixed, low, high in edges:
            reach = units if name == "notch" else 0
            if vertical and x0 <= fixed <= x1 + reach and low <= y0 and y1 <= high:
                return name
            if not vertical and y0 <= fixed <= y1 + reach and low <= x0 and x1 <= high:
                return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="rev A's routed DEF")
    parser.add_argument("--after", required=True, help="rev B's routed DEF")
    parser.add_argument("--strip-um", type=float, required=True, help="height of the strip cut at the south")
    args = parser.parse_args()

    units, die_a, pins_a = read_def(args.before)
    units_b, die_b, pins_b = read_def(args.after)
    if units != units_b:
        sys.exit(f"FAIL: DEF units differ ({units} and {units_b})")
    strip = round(args.strip_um * units)
    edges_a = edges_of(die_a)
    edges_b = edges_of(die_b)
    failures = []

    south_a = min(y for _, y in die_a)
    south_b = min(y for _, y in die_b)
    if south_b - south_a != strip:
        failures.append(f"the south edge moved by {(south_b - south_a) / units} um, not {args.strip_um} um")
    expected_die = [(x, y + strip if y == south_a else y) for x, y in die_a]
    if die_b != expected_die:
        def corners(die):
            return " ".join(f"({x / units:g} {y / units:g})" for x, y in die)
        failures.append(f"the outline is {corners(die_b)}, not {corners(expected_die)}")

    for name in sorted(set(pins_a) ^ set(pins_b)):
        failures.append(f"{name}: only in {'rev A' if name in pins_a else 'rev B'}")

    counts = {}
    south = []
    for name in sorted(set(pins_a) & set(pins_b)):
        before, after = pins_a[name], pins_b[name]
        edge = None if before["special"] else edge_of(before["shapes"], edges_a, units)
        kind = edge or ("supply" if before["special"] else "inner")
        counts[kind] = counts.get(kind, 0) + 1
        if before["direction"] != after["direction"]:
            failures.append(f"{name}: {kind} pin changed direction")
        if edge == "south":
            moved = [(layer, x0, y0 + strip, x1, y1 + strip) for layer, x0, y0, x1, y1 in before["shapes"]]
            if after["shapes"] != moved:
                failures.append(f"{name}: south pin is {after['shapes']}, not rev A's moved north by the strip")
            elif edge_of(after["shapes"], edges_b, units) != "south":
                failures.append(f"{name}: south pin does not lie on rev B's south edge")
            south.append(name)
        elif kind == "supply":
            # A strap pin whose foot lay in the strip keeps everything but that foot, which moves
            # north by the strip.
            allowed = [(layer, x0, y0 + strip if y0 < south_a + strip else y0, x1, y1)
                       for layer, x0, y0, x1, y1 in before["shapes"]]
            if after["shapes"] != sorted(allowed):
                failures.append(f"{name}: supply pin shapes differ from rev A's beyond the strip")
        elif before["shapes"] != after["shapes"]:
            changed = sorted(set(before["shapes"]) ^ set(after["shapes"]))
            failures.append(f"{name}: {kind} pin differs from rev A: {changed[:2]}")

    def order(pins):
        return [name for name in sorted(south, key=lambda pin: (pins[pin]["shapes"][0][1], pin))]
    if order(pins_a) != order(pins_b):
        failures.append("south pins are in another order along the edge")

    summary = ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"pin comparison: {len(failures)} failures over {summary}")
        sys.exit(1)
    outline = "the outline equal" if strip == 0 else "the outline equal but for the strip"
    print(f"pin comparison: PASS over {summary}; south pins moved north by {args.strip_um} um in their order, "
          f"{outline}")


if __name__ == "__main__":
    main()
