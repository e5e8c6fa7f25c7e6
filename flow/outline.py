#!/usr/bin/env python3
"""Sizes the L-shaped outline of anhinga_sdi from the cell area and the deinterleaver's wire counts."""
import argparse
import math

SRAM_WIDTH = 683.1
SRAM_HEIGHT = 416.54
COLUMNS = 4
ROWS = 2
ROW_HEIGHT = 2.72
SITE_WIDTH = 0.46
DIE_MARGIN_X = 2.76
DIE_MARGIN_Y = 2.72
HALO = 2.0

# The router's 6.9 um rule for SRAM top edges, and the offset above a grid line that routed.
SRAM_TOP_GRID = 6.9
SRAM_TOP_OFFSET = 0.8
SRAM_GRID_SHORTFALL = 1.0

# Signal tracks per um: met2 and met4 across a vertical channel, met1 (less its rails) and met3
# along a horizontal strip. The met4 pair in every channel (two 1.6 um straps) takes tracks away.
VERTICAL_TRACKS_PER_UM = 1 / 0.46 + 1 / 0.92
HORIZONTAL_TRACKS_PER_UM = (1 / 0.34) * (1 - 0.48 / ROW_HEIGHT) + 1 / 0.68
CHANNEL_STRAP_TRACKS = 5.4 / 0.92

# Each strip keeps 4.3 um of met3 tracks in reserve for the pin access at the SRAM faces. Without
# it the trial global route overflowed half as much again and col01 ran over its tracks.
STRIP_RESERVE_TRACKS = 4.3 / 0.68

# Share of the free tracks that signals may take, the rest being left for detours and pin access.
VERTICAL_USE = 0.7
HORIZONTAL_USE = 0.5

# Channels get no rows and carry only wires and the supply pair, which needs about 12 um with the
# halos.
MIN_CHANNEL = 12.0

# Pins on the SRAM's side edges (MX): addr0[8:2], csb0, web0 and clk0 on the west edge, addr1[6:2]
# and csb1 on the east edge. Every channel between two columns carries both sets.
WEST_SIDE_PINS = 10
EAST_SIDE_PINS = 6
CLOCK_WIRES = 2

# Wires through each channel in its busier row, besides the side pins and clock. The regions put the
# write bus of each row on its north side, the read capture on its south side and the 4:1 select
# between banks 1 and 2, with the decoder pins below col12. Only these then cross a row: in the upper
# row the low write word (32), the four address bits on the macro faces (4) and the deinterleaver's
# controls (16) come down from under the west arm by the west channel, and as many wires again by
# col01 below the arm's east edge, whichever is nearer; in the lower row of col12 the selected high
# word (32), the low bypass word of branch 15 (32) and the two south-face address bits (2) go south.
# A um of channel costs a third of a um of strip, so the crossings are gathered in channels.
THROUGH_WIRES = {"west": 32 + 4 + 16, "col01": 32, "col12": 32 + 32 + 2, "col23": 0, "east": 0}

# Wires along each strip at its worst column, from the same regions: the high write word (32), both
# address trunks (18), the face address bits (4), the aligner's controls (8) and the bank selects
# and clocks (16) in the north strip, beside the deinterleaver's control under the west arm; the low
# write word (32), the high word's select (32: synthesis pairs banks 0 and 1 and banks 2 and 3, and
# with each pair's stage placed beside the select one word passes every column) and the capture
# banks' own clocks and selects (16) in the central strip; the low word's select (32), the lower
# row's south-face pins (2) and the output stage's controls (8) in the south strip.
STRIP_WIRES = {"north": 32 + 18 + 4 + 8 + 16, "central": 32 + 32 + 16, "south": 32 + 2 + 8}

# Rows that the strips' own cells need, in um of height: the high write word and the deinterleaver's
# control in the north strip; the high capture and select over the low write word in the central
# strip; the low capture, select, bypass and output registers in the south strip.
STRIP_ROWS = {"north": 8 * ROW_HEIGHT, "central": 8 * ROW_HEIGHT, "south": 8 * ROW_HEIGHT}

# The arm is kept narrow and tall, because the correlator trees run along it and a wide arm
# crowds their horizontal tracks (at 900 um, global routing overflowed four times as much).
WEST_ARM_WIDTH = 700.0
WEST_ARM_DENSITY = 0.65


def snap(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def on_sram_grid(bottom):
    """The bottom edge nearest the given one whose top edge meets the router's rule, never more than
    SRAM_GRID_SHORTFALL below it. The 6.9 um grid quantizes the strips, and a full step costs 20,000 um2."""
    top = SRAM_TOP_GRID * math.ceil((bottom + SRAM_HEIGHT - SRAM_TOP_OFFSET - SRAM_GRID_SHORTFALL) / SRAM_TOP_GRID - 1e-9)
    return round(top + SRAM_TOP_OFFSET - SRAM_HEIGHT, 3)


def channel_width(name):
    side = {"west": WEST_SIDE_PINS, "east": EAST_SIDE_PINS}.get(name, WEST_SIDE_PINS + EAST_SIDE_PINS)
    wires = side + CLOCK_WIRES + THROUGH_WIRES[name]
    tracks = wires / VERTICAL_USE + CHANNEL_STRAP_TRACKS
    width = tracks / VERTICAL_TRACKS_PER_UM
    return wires, snap(max(width, MIN_CHANNEL), SITE_WIDTH)


def strip_height(name):
    wires = STRIP_WIRES[name] + CLOCK_WIRES
    tracks = wires / HORIZONTAL_USE + STRIP_RESERVE_TRACKS
    return wires, max(tracks / HORIZONTAL_TRACKS_PER_UM, STRIP_ROWS[name] + HALO)


def outline(cell_area_um2, utilization, revb_utilization, reva_utilization=0.42):
    channels = {name: channel_width(name) for name in THROUGH_WIRES}
    strips = {name: strip_height(name) for name in STRIP_WIRES}

    macro_area = ROWS * COLUMNS * SRAM_WIDTH * SRAM_HEIGHT
    free_area = cell_area_um2 / utilization
    core_area = macro_area + free_area
    core_width = COLUMNS * SRAM_WIDTH + sum(width for _, width in channels.values())
    revb_area = cell_area_um2 / reva_utilization - cell_area_um2 / revb_utilization
    revb_strip = round(round(revb_area / core_width / ROW_HEIGHT) * ROW_HEIGHT, 3)

    # From the south edge: rev B's strip, the south strip, the lower row, the central strip, the
    # upper row and the north strip. Each row is raised to the SRAM grid, which widens the strip below.
    lower_y = on_sram_grid(DIE_MARGIN_Y + revb_strip + strips["south"][1])
    upper_y = on_sram_grid(lower_y + SRAM_HEIGHT + strips["central"][1])
    upper_top = upper_y + SRAM_HEIGHT
    south_arm_top = snap(upper_top + strips["north"][1] - DIE_MARGIN_Y, ROW_HEIGHT) + DIE_MARGIN_Y
    heights = {"south": lower_y - DIE_MARGIN_Y - revb_strip, "central": upper_y - lower_y - SRAM_HEIGHT,
               "north": south_arm_top - upper_top}

    south_arm_area = core_width * (south_arm_top - DIE_MARGIN_Y)
    channel_area = south_arm_area - macro_area
    west_width = snap(WEST_ARM_WIDTH, SITE_WIDTH)
    west_area = core_area - south_arm_area
    west_height = snap(west_area / west_width, ROW_HEIGHT)

    die_width = round(core_width + 2 * DIE_MARGIN_X, 3)
    die_height = round(south_arm_top + west_height + DIE_MARGIN_Y, 3)
    notch_x = round(DIE_MARGIN_X + west_width + DIE_MARGIN_X, 3)
    notch_y = round(south_arm_top + DIE_MARGIN_Y, 3)

    columns = []
    x = DIE_MARGIN_X
    names = list(THROUGH_WIRES)
    for column in range(COLUMNS):
        x += channels[names[column]][1]
        columns.append(round(x, 3))
        x += SRAM_WIDTH
    return {
        "cell_area_um2": cell_area_um2, "utilization": utilization, "macro_area_um2": macro_area,
        "core_area_um2": core_area, "free_area_um2": free_area, "revb_area_um2": revb_area,
        "channels": channels, "strips": strips, "strip_heights": heights, "revb_strip": revb_strip,
        "core_width": core_width, "south_arm_area_um2": south_arm_area, "channel_area_um2": channel_area,
        "west_area_um2": west_width * west_height, "west_width": west_width, "west_height": west_height,
        "die_width": die_width, "die_height": die_height, "notch_x": notch_x, "notch_y": notch_y,
        "columns_x": columns, "lower_y": lower_y, "upper_y": upper_y,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell-area-um2", type=float, required=True,
                        help="placed standard-cell area, taps and repair included")
    parser.add_argument("--allowance-um2", type=float, required=True,
                        help="clock tree and hold buffers still to come")
    parser.add_argument("--west-cell-area-um2", type=float, required=True,
                        help="placed cell area of the detection datapath that the west arm holds")
    parser.add_argument("--utilization", default="0.42",
                        help="a share, or 'arm' to size the free area for the west arm at its density")
    parser.add_argument("--revb-utilization", type=float, default=0.48)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()
    cell_area = args.cell_area_um2 + args.allowance_um2
    if args.utilization == "arm":
        # The channels and strips do not depend on the free area, so the arm takes what is left.
        channels = outline(cell_area, 0.42, args.revb_utilization)["channel_area_um2"]
        args.utilization = cell_area / (channels + args.west_cell_area_um2 / WEST_ARM_DENSITY)
    args.utilization = float(args.utilization)
    size = outline(cell_area, args.utilization, args.revb_utilization)

    print(f"cells {args.cell_area_um2:.0f} um2 placed + {args.allowance_um2:.0f} um2 tree and hold = {cell_area:.0f} um2")
    print(f"free of macros {size['free_area_um2']:.0f} um2 at {args.utilization:.1%}, "
          f"macros {size['macro_area_um2']:.0f} um2, core {size['core_area_um2']:.0f} um2")
    print("channel  wires  width um")
    for name, (wires, width) in size["channels"].items():
        print(f"{name:8} {wires:5d} {width:9.2f}")
    print("strip    wires  from wires um  as placed um")
    for name, (wires, height) in size["strips"].items():
        print(f"{name:8} {wires:5d} {height:14.1f} {size['strip_heights'][name]:13.1f}")
    print(f"rev B    {size['revb_area_um2']:.0f} um2 over {size['core_width']:.1f} um = {size['revb_strip']:.2f} um")
    print(f"south arm {size['core_width']:.1f} um wide, channels and strips {size['channel_area_um2']:.0f} um2 "
          f"(rev B's strip {size['revb_strip'] * size['core_width']:.0f} um2 of it)")
    if size["west_height"] <= 0:
        raise SystemExit("the channels and strips take more than the free area; no west arm is left")
    density = args.west_cell_area_um2 / size["west_area_um2"]
    print(f"west arm {size['west_width']:.1f} x {size['west_height']:.1f} um = {size['west_area_um2']:.0f} um2, "
          f"detection datapath {args.west_cell_area_um2:.0f} um2, density {density:.0%}")
    needed = size["channel_area_um2"] + args.west_cell_area_um2 / WEST_ARM_DENSITY
    print(f"a west arm at {WEST_ARM_DENSITY:.0%} needs {needed:.0f} um2 free of macros, "
          f"which is {cell_area / needed:.1%} utilization")
    print(f"die {size['die_width']:.1f} x {size['die_height']:.1f} um, notch from x {size['notch_x']:.1f} y {size['notch_y']:.1f}")

    lines = [
        f"# Generated by flow/outline.py from {cell_area:.0f} um2 of cells at {args.utilization:.1%}",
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
        f"set allowance {args.allowance_um2:.0f}",
        "array set channel_width {" + " ".join(f"{k} {v[1]}" for k, v in size["channels"].items()) + "}",
    ]
    open(args.tcl, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
