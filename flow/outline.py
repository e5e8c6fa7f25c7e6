#!/usr/bin/env python3
"""Sizes the L-shaped outline of anhinga_sdi and writes it as Tcl variables for the floorplan."""
import argparse
import math

SRAM_WIDTH = 683.1
SRAM_HEIGHT = 416.54
COLUMNS = 4
ROW_HEIGHT = 2.72
SITE_WIDTH = 0.46
DIE_MARGIN_X = 2.76
DIE_MARGIN_Y = 2.72

# The router's 6.9 um rule for SRAM top edges, and the offset above a grid line that routed.
SRAM_TOP_GRID = 6.9
SRAM_TOP_OFFSET = 0.8

# Signal tracks per um: met2 and met4 across a vertical channel, met1 (less its rails) and met3
# along a horizontal strip.
VERTICAL_TRACKS_PER_UM = 1 / 0.46 + 1 / 0.92
HORIZONTAL_TRACKS_PER_UM = (1 / 0.34) * (1 - 0.48 / ROW_HEIGHT) + 1 / 0.68

# Share of the tracks that signals may take where cells and supply straps sit too.
VERTICAL_USE = 0.7
HORIZONTAL_USE = 0.6

# Narrowest channel: 14 um of rows to get taps, plus the 2 um halo on each side.
MIN_CHANNEL = 18.0

# Wires each channel carries, from the data flow of the deinterleaver (bank b, macros MX).
#   west   low-word write bus to the lower row (32 data, 9 address, 4 mask, 4 selects) and 2 clock trunks
#   col01  selected high read word to the south strip (32), lower-row read address and selects (13), 2 clock
#   col12, col23, east  side pins of the macros on both sides (8) and 2 clock
#   north  high-word write bus along the upper row (49) and the read address's top bit (1), 2 clock
#   central  low-word write bus (49), high read word to col01 (32), read address (14), 2 clock
#   south  read address along the lower row (13), high word from col01 (32), low word to the output flops (32), 64 dec pins' feeds
CHANNEL_WIRES = {"west": 51, "col01": 47, "col12": 10, "col23": 10, "east": 10}
STRIP_WIRES = {"north": 52, "central": 97, "south": 141}

WEST_ARM_WIDTH = 1000.0


def snap(value, grid):
    return round(math.ceil(value / grid - 1e-9) * grid, 4)


def outline(cell_area_um2, utilization, revb_utilization):
    channels = {name: max(MIN_CHANNEL, wires / (VERTICAL_TRACKS_PER_UM * VERTICAL_USE))
                for name, wires in CHANNEL_WIRES.items()}
    channels = {name: snap(width, SITE_WIDTH) for name, width in channels.items()}
    strips = {name: wires / (HORIZONTAL_TRACKS_PER_UM * HORIZONTAL_USE) for name, wires in STRIP_WIRES.items()}

    macro_area = 2 * COLUMNS * SRAM_WIDTH * SRAM_HEIGHT
    core_area = macro_area + cell_area_um2 / utilization
    revb_core_area = macro_area + cell_area_um2 / revb_utilization
    core_width = COLUMNS * SRAM_WIDTH + sum(channels.values())
    revb_strip = snap((core_area - revb_core_area) / core_width, ROW_HEIGHT)

    # Lower row: south strip and rev B's strip below it, top edge on the SRAM grid.
    lower_y = DIE_MARGIN_Y + strips["south"] + revb_strip
    lower_top = SRAM_TOP_GRID * math.ceil((lower_y + SRAM_HEIGHT - SRAM_TOP_OFFSET) / SRAM_TOP_GRID) + SRAM_TOP_OFFSET
    lower_y = round(lower_top - SRAM_HEIGHT, 3)
    upper_y = lower_y + SRAM_HEIGHT + strips["central"]
    upper_top = SRAM_TOP_GRID * math.ceil((upper_y + SRAM_HEIGHT - SRAM_TOP_OFFSET) / SRAM_TOP_GRID) + SRAM_TOP_OFFSET
    upper_y = round(upper_top - SRAM_HEIGHT, 3)
    south_arm_top = snap(upper_top + strips["north"] - DIE_MARGIN_Y, ROW_HEIGHT) + DIE_MARGIN_Y

    south_arm_area = core_width * (south_arm_top - DIE_MARGIN_Y)
    west_area = core_area - south_arm_area
    west_height = snap(west_area / WEST_ARM_WIDTH, ROW_HEIGHT)
    west_width = snap(WEST_ARM_WIDTH, SITE_WIDTH)

    die_width = round(core_width + 2 * DIE_MARGIN_X, 3)
    die_height = round(south_arm_top + west_height + DIE_MARGIN_Y, 3)
    notch_x = round(DIE_MARGIN_X + west_width + DIE_MARGIN_X, 3)
    notch_y = round(south_arm_top + DIE_MARGIN_Y, 3)

    columns = []
    x = DIE_MARGIN_X
    names = list(CHANNEL_WIRES)
    for column in range(COLUMNS):
        x += channels[names[column]]
        columns.append(round(x, 3))
        x += SRAM_WIDTH
    return {
        "cell_area_um2": cell_area_um2, "utilization": utilization, "macro_area_um2": macro_area,
        "core_area_um2": core_area, "free_area_um2": core_area - macro_area,
        "channels": channels, "strips": strips, "revb_strip": revb_strip,
        "south_arm_area_um2": south_arm_area, "channel_area_um2": south_arm_area - macro_area,
        "west_area_um2": west_area, "west_width": west_width, "west_height": west_height,
        "die_width": die_width, "die_height": die_height, "notch_x": notch_x, "notch_y": notch_y,
        "columns_x": columns, "lower_y": lower_y, "upper_y": upper_y,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell-area-um2", type=float, required=True,
                        help="placed standard-cell area with taps, tree and repair")
    parser.add_argument("--utilization", type=float, default=0.42)
    parser.add_argument("--revb-utilization", type=float, default=0.48)
    parser.add_argument("--west-cell-share", type=float, default=0.93,
                        help="share of the cell area that lies in the west arm")
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()
    size = outline(args.cell_area_um2, args.utilization, args.revb_utilization)

    print(f"core {size['core_area_um2'] / 1e6:.3f} mm2, free of macros {size['free_area_um2'] / 1e6:.3f} mm2")
    print("channels " + ", ".join(f"{k} {v:.1f} um" for k, v in size["channels"].items()))
    print("strips " + ", ".join(f"{k} {v:.1f} um" for k, v in size["strips"].items()) + f", rev B {size['revb_strip']:.1f} um")
    print(f"south arm channels {size['channel_area_um2'] / 1e6:.3f} mm2, west arm {size['west_area_um2'] / 1e6:.3f} mm2")
    if size["west_height"] <= 0:
        raise SystemExit("the channels take more than the free area; no west arm is left at this cell area")
    west_density = args.west_cell_share * args.cell_area_um2 / size["west_area_um2"]
    print(f"die {size['die_width']:.1f} x {size['die_height']:.1f} um, notch from x {size['notch_x']:.1f} y {size['notch_y']:.1f}")
    print(f"west arm {size['west_width']:.1f} x {size['west_height']:.1f} um, cell density {west_density:.0%}")

    lines = [
        f"# Generated by flow/outline.py from {args.cell_area_um2:.0f} um2 of cells at {args.utilization:.0%}",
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
        "array set channel_width {" + " ".join(f"{k} {v}" for k, v in size["channels"].items()) + "}",
    ]
    open(args.tcl, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
