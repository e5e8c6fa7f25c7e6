#!/usr/bin/env python3
"""Distance of every SRAM tie cell in a routed DEF, in every SRAM row, from the nearest SRAM pin that it
drives."""
import argparse
import math
import os
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(__file__))
from layout_data import Def  # noqa: E402

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
TIE = "sky130_fd_sc_hd__conb_1"
TIE_OUTPUTS = ("HI", "LO")

# A point of a master of the given size in each DEF orientation, measured from the lower left corner
# of the placed outline
ORIENTATIONS = {
    "N": lambda x, y, width, height: (x, y),
    "S": lambda x, y, width, height: (width - x, height - y),
    "FN": lambda x, y, width, height: (width - x, y),
    "FS": lambda x, y, width, height: (x, height - y),
    "W": lambda x, y, width, height: (height - y, x),
    "E": lambda x, y, width, height: (y, width - x),
    "FW": lambda x, y, width, height: (y, x),
    "FE": lambda x, y, width, height: (height - y, width - x),
}


class LayoutError(Exception):
    pass


def read_masters(paths, names):
    """Size and pin centres (the mean of each pin's rectangle centres) of the named masters, in um."""
    masters = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and words[1] in names:
                macro = masters.setdefault(words[1], {"size": None, "origin": (0.0, 0.0), "pins": {}})
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = macro["pins"].setdefault(words[1], [])
            elif words[0] == "RECT" and pin is not None:
                x0, y0, x1, y1 = (float(value) for value in words[-4:])
                pin.append(((x0 + x1) / 2, (y0 + y1) / 2))
            elif words[0] == "END" and len(words) > 1:
                if words[1] in names:
                    macro = None
                pin = None
    for name in names:
        if name not in masters or masters[name]["size"] is None:
            raise LayoutError(f"the LEFs give no size for {name}")
    for macro in masters.values():
        origin_x, origin_y = macro["origin"]
        macro["pins"] = {name: (sum(x for x, _ in centres) / len(centres) + origin_x,
                                sum(y for _, y in centres) / len(centres) + origin_y)
                         for name, centres in macro["pins"].items() if centres}
    return masters


def placed(point, master, component):
    """A point of a master in the layout, by the component's placement and orientation."""
    _, _, x, y, orientation = component
    if x is None or orientation not in ORIENTATIONS:
        raise LayoutError(f"{component[0]} is not placed")
    dx, dy = ORIENTATIONS[orientation](*point, *master["size"])
    return x + dx, y + dy


def tie_distances(layout, masters):
    """Each tie that drives an SRAM pin, with the distance from its centre to the nearest such pin."""
    components = {component[0]: component for component in layout.components}
    srams = {name for name, component in components.items() if component[1] == SRAM}
    if not srams:
        raise LayoutError(f"no instance of {SRAM}")
    tie = masters[TIE]
    nearest = {}
    for net, (connections, _) in layout.nets.items():
        drivers = [owner for owner, pin in connections
                   if pin in TIE_OUTPUTS and owner in components and components[owner][1] == TIE]
        loads = [(owner, pin) for owner, pin in connections if owner in srams]
        for driver in drivers:
            if not loads:
                continue
            centre = placed((tie["size"][0] / 2, tie["size"][1] / 2), tie, components[driver])
            for sram, pin in loads:
                if pin not in masters[SRAM]["pins"]:
                    raise LayoutError(f"the SRAM LEF has no shape for pin {pin} of {sram}")
                x, y = placed(masters[SRAM]["pins"][pin], masters[SRAM], components[sram])
                distance = math.hypot(x - centre[0], y - centre[1])
                if driver not in nearest or distance < nearest[driver][0]:
                    nearest[driver] = (distance, sram, pin)
    untied = srams - {sram for _, sram, _ in nearest.values()}
    if untied:
        raise LayoutError(f"no tie cell drives a pin of {', '.join(sorted(untied))}")
    return nearest, {name: components[name][3] for name in srams}


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and SRAM LEF")
    parser.add_argument("--max-um", type=float, default=75.0)
    args = parser.parse_args()

    try:
        masters = read_masters(args.lef, (SRAM, TIE))
        if not Path(args.def_file).is_file():
            raise LayoutError(f"{args.def_file}: no such DEF")
        nearest, sram_rows = tie_distances(Def(args.def_file), masters)
    except LayoutError as error:
        print(f"ERROR: {error}")
        sys.exit(2)

    # Farthest tie of each row, the rows told apart by the SRAMs' y
    failures = []
    for row in sorted(set(sram_rows.values())):
        ties = sorted((figures + (tie,) for tie, figures in nearest.items() if sram_rows[figures[1]] == row),
                      reverse=True)
        distance, sram, pin, tie = ties[0]
        print(f"SRAM row at y {row:.2f} um: {len(ties)} ties, farthest {plain(tie)} at {distance:.1f} um "
              f"from {pin} of {plain(sram)}")
        for distance, sram, pin, tie in ties:
            if distance > args.max_um:
                failures.append(f"{plain(tie)} at {distance:.1f} um from its nearest pin ({pin} of {plain(sram)}), "
                                f"over {args.max_um:.1f}")
    for failure in failures:
        print(f"FAIL: {failure}")
    result = "FAIL" if failures else "PASS"
    print(f"tie distance {result}: {args.def_file}: {len(nearest)} ties of {len(sram_rows)} SRAMs, "
          f"{len(failures)} over {args.max_um:.1f} um")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
