#!/usr/bin/env python3
"""Run-time copies of the SRAM's LEF and Liberty for the flow and sign-off."""
import argparse
import re
from pathlib import Path

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Each corridor reaches the met3 spacing for wide metal past its ring, so that a stub as tall as the
# ring keeps clear of the obstruction. The kit's GDS has no met3 within 0.7 um of the rings there.
CORRIDOR_MARGIN = 0.4

# Antenna gate area given to every signal input, which the kit's LEF lacks.
INPUT_GATE_AREA = 0.06


def ring_bands(lef_text):
    """Horizontal met3 ring segments of the supply pins: (net, x0, y0, x1, y1)."""
    bands = []
    for net in ("vccd1", "vssd1"):
        body = re.search(rf"PIN {net}\b(.*?)END {net}\b", lef_text, re.S).group(1)
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "met3":
                x0, y0, x1, y1 = map(float, words[1:5])
                if x1 - x0 > y1 - y0:
                    bands.append((net, x0, y0, x1, y1))
    return bands


def subtract(rect, cut):
    """Parts of rect outside cut, as up to four rectangles."""
    x0, y0, x1, y1 = rect
    c0, d0, c1, d1 = cut
    if c0 >= x1 or c1 <= x0 or d0 >= y1 or d1 <= y0:
        return [rect]
    pieces = []
    if d0 > y0:
        pieces.append((x0, y0, x1, d0))
    if d1 < y1:
        pieces.append((x0, d1, x1, y1))
    top, bottom = min(y1, d1), max(y0, d0)
    if c0 > x0:
        pieces.append((x0, bottom, c0, top))
    if c1 < x1:
        pieces.append((c1, bottom, x1, top))
    return [p for p in pieces if p[2] - p[0] > 1e-6 and p[3] - p[1] > 1e-6]


def open_corridors(lef_text):
    """Opens met3 between each side edge and the ring segments at the ring corners."""
    width = float(re.search(r"SIZE\s+([\d.]+)\s+BY", lef_text).group(1))
    corridors = []
    for net, x0, y0, x1, y1 in ring_bands(lef_text):
        corridors.append((0.0, y0 - CORRIDOR_MARGIN, x0, y1 + CORRIDOR_MARGIN))
        corridors.append((x1, y0 - CORRIDOR_MARGIN, width, y1 + CORRIDOR_MARGIN))

    head, obs, tail = re.match(r"(.*?\n\s*OBS\n)(.*?)(\n\s*END\n\s*END\s+" + MACRO + r".*)", lef_text, re.S).groups()
    lines = []
    layer = None
    for line in obs.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            lines.append(line)
            continue
        if words[:1] == ["RECT"] and layer == "met3":
            pieces = [tuple(map(float, words[1:5]))]
            for cut in corridors:
                pieces = [part for piece in pieces for part in subtract(piece, cut)]
            lines += ["      RECT  %.3f %.3f %.3f %.3f ;" % p for p in pieces]
            continue
        lines.append(line)
    return head + "\n".join(lines) + tail, corridors


def add_antenna_area(lef_text):
    def pin(match):
        block = match.group(0)
        if "DIRECTION INPUT" in block and "USE POWER" not in block and "USE GROUND" not in block:
            block = block.replace("DIRECTION INPUT ;", f"DIRECTION INPUT ;\n      ANTENNAGATEAREA {INPUT_GATE_AREA} ;", 1)
        return block
    return re.sub(r"   PIN (\S+)\n.*?   END \1\n", pin, lef_text, flags=re.S)


def drop_slew_limits(lib_text):
    # Only the pin limits go; default_max_transition of the library stays.
    return re.sub(r"^\s*max_transition\s*:\s*[\d.]+\s*;\s*\n", "", lib_text, flags=re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    lef_text = Path(args.lef).read_text()
    opened, corridors = open_corridors(lef_text)
    if len(corridors) != 8:
        raise SystemExit(f"expected 4 met3 ring segments on the SRAM, found {len(corridors) // 2}")
    opened = add_antenna_area(opened)
    header = "# Run-time copy of the kit's SRAM LEF: met3 corridors to the supply rings opened, antenna gate area added.\n"
    (out / f"{MACRO}.lef").write_text(header + opened)

    lib_text = Path(args.lib).read_text()
    limited = len(re.findall(r"^\s*max_transition\s*:\s*[\d.]+\s*;", lib_text, flags=re.M))
    if limited == 0:
        raise SystemExit("the SRAM Liberty has no pin slew limit to remove")
    trimmed = drop_slew_limits(lib_text)
    (out / f"{MACRO}.lib").write_text("/* Run-time copy of the kit's SRAM Liberty without the 0.04 ns pin slew limits. */\n" + trimmed)
    print(f"{MACRO}: {len(corridors)} corridors opened, {limited} pin slew limits removed")


if __name__ == "__main__":
    main()
