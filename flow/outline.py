#!/usr/bin/env python3
"""Sizes the L-shaped outline of anhinga_sdi from the cell area and the deinterleaver's wire counts."""
import argparse
import math
import sys

SRAM_WIDTH = 683.1
SRAM_HEIGHT = 416.54
COLUMNS = 4
ROW_HEIGHT = 2.72
SITE_WIDTH = 0.46
DIE_MARGIN_X = 2.76
DIE_MARGIN_Y = 2.72
HALO = 2.0

# The ranging unit's notch as the top level's floorplan offers it. The arm takes the width that it
# leaves, and the notch grows taller only if the arm needs more height.
NOTCH_WIDTH = 2149.6
NOTCH_HEIGHT = 429.8

# Both rows face the central strip with their port-0 edge: the lower row MX, the upper row R0. The
# router reached the SRAM pins cleanly where that edge lay 0.8 um from a multiple of 6.9 um (a global
# routing cell), on the strip's side of it.
SRAM_FACE_GRID = 6.9
SRAM_FACE_OFFSET = 0.8

# Columns 0 and 1, and 2 and 3, abut on their port-1 edges (columns 1 and 3 mirrored in x), where
# only the tie wires of addr1[6:2] and csb1 run. The gap has no rows and no straps.
TIE_GAP = 12 * SITE_WIDTH

# Signal tracks per um: met2 and met4 across a vertical channel, met1 (less its rails) and met3
# along a horizontal strip. The met4 pair in every channel (two 1.6 um straps) takes tracks away.
VERTICAL_TRACKS_PER_UM = 1 / 0.46 + 1 / 0.92
HORIZONTAL_TRACKS_PER_UM = (1 / 0.34) * (1 - 0.48 / ROW_HEIGHT) + 1 / 0.68
CHANNEL_STRAP_TRACKS = 5.4 / 0.92

# The strip keeps 4.3 um of met3 tracks in reserve for the pin access at each SRAM face. Without it
# the first field's trial global route overflowed half as much again.
FACES = 2
STRIP_RESERVE_TRACKS = FACES * 4.3 / 0.68

# Share of the free tracks that signals may take, the rest being left for detours, pin access and the
# wiring of the cells placed in the strip. At 70% the shared channel overflowed by a track or two
# where the macros' side pins meet the dec_* wires.
VERTICAL_USE = 0.65
HORIZONTAL_USE = 0.5

# Channels get no rows and carry only wires and the supply pair, which needs about 12 um with the
# halos.
MIN_CHANNEL = 12.0

# Pins on an SRAM's port-0 side edge: addr0[8:2], csb0, web0 and clk0, in the 190 um next to the
# strip. The shared channel between columns 1 and 2 has two such edges.
SIDE_PINS = 10
CLOCK_WIRES = 2

# Wires through each channel in its busier row, besides the side pins and clock. The west channel
# carries the write crossing from the arm down the upper row (align_symbol 64, its valid and start, the
# codeword length 12 and 6 resets, scan and test wires). The bank select sits in the middle of the
# strip, where the read words of both halves meet, and the shared channel takes its dec_* outputs (66)
# down the lower row to the south edge.
THROUGH_WIRES = {"west": 64 + 2 + 12 + 6, "shared": 66, "east": 0}
EDGES = {"west": 1, "shared": 2, "east": 1}

# Wires along the strip at its busiest column: the write word of both rows (64), the read word of the
# banks beyond it on its way to the select (64, each pair of banks merged beside its second bank), the
# pointer and next-pointer trunks (18), the bank selects for reads and writes (8) and the capture
# clocks (2).
STRIP_WIRES = 64 + 64 + 18 + 8

# Rows above and below the field for the tie cells of the outer edges (clk1, addr1[1:0] and csb1)
MARGIN_ROWS = 2


def snap(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


def face_above(bottom):
    """The lowest y at or above the given one for an SRAM face that looks down (upper row, R0)."""
    return round(SRAM_FACE_GRID * math.ceil((bottom + SRAM_FACE_OFFSET) / SRAM_FACE_GRID - 1e-9) - SRAM_FACE_OFFSET, 3)


def face_below_bottom(bottom):
    """The lowest bottom edge at or above the given one whose top face (lower row, MX) lies 0.8 um
    above a multiple of 6.9 um."""
    top = SRAM_FACE_GRID * math.ceil((bottom + SRAM_HEIGHT - SRAM_FACE_OFFSET) / SRAM_FACE_GRID - 1e-9)
    return round(top + SRAM_FACE_OFFSET - SRAM_HEIGHT, 3)


def channel_width(name):
    wires = EDGES[name] * SIDE_PINS + CLOCK_WIRES + THROUGH_WIRES[name]
    tracks = wires / VERTICAL_USE + CHANNEL_STRAP_TRACKS
    width = tracks / VERTICAL_TRACKS_PER_UM
    return wires, snap(max(width, MIN_CHANNEL), SITE_WIDTH)


def strip_height(use):
    wires = STRIP_WIRES + CLOCK_WIRES
    tracks = wires / use + STRIP_RESERVE_TRACKS
    return wires, tracks / HORIZONTAL_TRACKS_PER_UM


def field(revb_strip, strip_use):
    """The south arm: margins, both rows and the strip from the south, columns from the west."""
    channels = {name: channel_width(name) for name in THROUGH_WIRES}
    strip_wires, strip_from_wires = strip_height(strip_use)
    margin = HALO + MARGIN_ROWS * ROW_HEIGHT

    columns = []
    x = DIE_MARGIN_X + channels["west"][1]
    for column in range(COLUMNS):
        columns.append(round(x, 3))
        x += SRAM_WIDTH + (channels["shared"][1] if column == 1 else TIE_GAP)
    core_width = snap(columns[-1] + SRAM_WIDTH + channels["east"][1] - DIE_MARGIN_X, SITE_WIDTH)

    lower_y = face_below_bottom(DIE_MARGIN_Y + revb_strip + margin)
    upper_y = face_above(lower_y + SRAM_HEIGHT + strip_from_wires)
    top = snap(upper_y + SRAM_HEIGHT + margin - DIE_MARGIN_Y, ROW_HEIGHT) + DIE_MARGIN_Y
    return {
        "channels": channels, "columns_x": columns, "core_width": core_width,
        "lower_y": lower_y, "upper_y": upper_y, "south_arm_top": round(top, 3),
        "strip": (strip_wires, strip_from_wires, upper_y - lower_y - SRAM_HEIGHT),
        "south_margin": lower_y - DIE_MARGIN_Y - revb_strip, "north_margin": top - upper_y - SRAM_HEIGHT,
    }


def outline(cell_area_um2, west_cell_area_um2, arm_density, strip_use, revb_utilization, reva_utilization=0.42):
    macro_area = 2 * COLUMNS * SRAM_WIDTH * SRAM_HEIGHT
    width = field(0.0, strip_use)["core_width"]
    revb_area = cell_area_um2 / reva_utilization - cell_area_um2 / revb_utilization
    revb_strip = round(round(revb_area / width / ROW_HEIGHT) * ROW_HEIGHT, 3)
    size = field(revb_strip, strip_use)

    south_arm_area = size["core_width"] * (size["south_arm_top"] - DIE_MARGIN_Y)
    field_free = south_arm_area - macro_area
    die_width = round(size["core_width"] + 2 * DIE_MARGIN_X, 3)
    # The arm is as wide as the notch allows and as tall as its area needs, but never less tall than
    # the notch; a denser arm then gets narrower and leaves the notch wider.
    widest = snap_down(die_width - NOTCH_WIDTH - 2 * DIE_MARGIN_X, SITE_WIDTH)
    arm_height = snap(max(west_cell_area_um2 / arm_density / widest, NOTCH_HEIGHT - ROW_HEIGHT), ROW_HEIGHT)
    arm_width = min(widest, snap(west_cell_area_um2 / arm_density / arm_height, SITE_WIDTH))
    arm_area = arm_width * arm_height
    free_area = field_free + arm_area

    size.update({
        "cell_area_um2": cell_area_um2, "macro_area_um2": macro_area, "revb_area_um2": revb_area,
        "revb_strip": revb_strip, "field_free_um2": field_free, "free_area_um2": free_area,
        "utilization": cell_area_um2 / free_area, "west_width": arm_width, "west_height": arm_height,
        "west_area_um2": arm_area, "die_width": die_width,
        "die_height": round(size["south_arm_top"] + arm_height + DIE_MARGIN_Y, 3),
        "notch_x": round(DIE_MARGIN_X + arm_width + DIE_MARGIN_X, 3),
        "notch_y": round(size["south_arm_top"] + DIE_MARGIN_Y, 3),
    })
    size["die_area_um2"] = size["die_width"] * size["die_height"]
    return size


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell-area-um2", type=float, required=True,
                        help="placed standard-cell area, taps and repair included")
    parser.add_argument("--allowance-um2", type=float, required=True,
                        help="clock tree and hold buffers still to come")
    parser.add_argument("--west-cell-area-um2", type=float, required=True,
                        help="placed cell area of the detection datapath that the west arm holds")
    parser.add_argument("--arm-density", type=float, default=0.65,
                        help="placed density of the west arm that routes")
    parser.add_argument("--strip-use", type=float, default=HORIZONTAL_USE,
                        help="share of the strip's horizontal tracks that its through wires may take")
    parser.add_argument("--revb-utilization", type=float, default=0.48)
    parser.add_argument("--lower-row-drop", type=int, default=0,
                        help="grid steps by which the lower row moves south into rev B's strip, for a layout "
                             "that has no rev B; the outline stays")
    parser.add_argument("--upper-row-drop", type=int, default=0,
                        help="grid steps by which the upper row moves south, widening the north margin")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()
    cell_area = args.cell_area_um2 + args.allowance_um2
    size = outline(cell_area, args.west_cell_area_um2, args.arm_density, args.strip_use, args.revb_utilization)
    # The supply pins stay those of the rows as planned, wherever the rows move.
    grid_strip = (round(size["lower_y"] + SRAM_HEIGHT, 3), size["upper_y"])
    if args.lower_row_drop or args.upper_row_drop:
        lower_drop = args.lower_row_drop * SRAM_FACE_GRID
        upper_drop = args.upper_row_drop * SRAM_FACE_GRID
        if size["lower_y"] - lower_drop < DIE_MARGIN_Y + HALO + MARGIN_ROWS * ROW_HEIGHT:
            sys.exit(f"outline: a drop of {lower_drop:.1f} um leaves the lower row no south margin")
        size["lower_y"] = round(size["lower_y"] - lower_drop, 3)
        size["upper_y"] = round(size["upper_y"] - upper_drop, 3)
        wires, from_wires, placed = size["strip"]
        size["strip"] = (wires, from_wires, placed + lower_drop - upper_drop)
        size["south_margin"] -= lower_drop
        size["north_margin"] += upper_drop

    print(f"cells {args.cell_area_um2:.0f} um2 placed + {args.allowance_um2:.0f} um2 tree and hold = {cell_area:.0f} um2")
    print("channel  wires  width um")
    for name, (wires, width) in size["channels"].items():
        print(f"{name:8} {wires:5d} {width:9.2f}")
    print(f"tie gap         {TIE_GAP:9.2f} (two)")
    wires, from_wires, placed = size["strip"]
    print(f"strip {wires} wires, {from_wires:.1f} um from wires, {placed:.1f} um as placed")
    print(f"margins south {size['south_margin']:.1f} um, north {size['north_margin']:.1f} um")
    print(f"rev B    {size['revb_area_um2']:.0f} um2 over {size['core_width']:.1f} um = {size['revb_strip']:.2f} um")
    print(f"south arm {size['core_width']:.1f} um wide, {size['field_free_um2']:.0f} um2 free of macros "
          f"(rev B's strip {size['revb_strip'] * size['core_width']:.0f} um2 of it)")
    density = args.west_cell_area_um2 / size["west_area_um2"]
    print(f"west arm {size['west_width']:.1f} x {size['west_height']:.1f} um = {size['west_area_um2']:.0f} um2, "
          f"detection datapath {args.west_cell_area_um2:.0f} um2, density {density:.1%}")
    print(f"free of macros {size['free_area_um2']:.0f} um2, macros {size['macro_area_um2']:.0f} um2, "
          f"utilization {size['utilization']:.1%}")
    print(f"die {size['die_width']:.1f} x {size['die_height']:.1f} um = {size['die_area_um2']:.0f} um2, "
          f"notch from x {size['notch_x']:.1f} y {size['notch_y']:.1f} "
          f"({size['die_width'] - size['notch_x']:.1f} x {size['die_height'] - size['notch_y']:.1f} um)")

    lines = [
        f"# Generated by flow/outline.py from {cell_area:.0f} um2 of cells, the arm at {args.arm_density:.0%}",
        f"set die_width {size['die_width']}",
        f"set die_height {size['die_height']}",
        f"set notch_x {size['notch_x']}",
        f"set notch_y {size['notch_y']}",
        f"set margin_x {DIE_MARGIN_X}",
        f"set margin_y {DIE_MARGIN_Y}",
        f"set column_x {{{' '.join(str(x) for x in size['columns_x'])}}}",
        f"set lower_row_y {size['lower_y']}",
        f"set upper_row_y {size['upper_y']}",
        f"set revb_strip {size['revb_strip']}",
        f"set tie_gap {round(TIE_GAP, 3)}",
        f"set arm_density {args.arm_density}",
        f"set allowance {args.allowance_um2:.0f}",
        "array set channel_width {" + " ".join(f"{k} {v[1]}" for k, v in size["channels"].items()) + "}",
    ]
    if args.lower_row_drop or args.upper_row_drop:
        lines.append(f"set grid_strip {{{grid_strip[0]} {grid_strip[1]}}}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
