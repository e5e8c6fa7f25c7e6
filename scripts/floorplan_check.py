#!/usr/bin/env python3
"""Holds a placed layout and the flow's settings to the floorplan and scan targets of rev A."""
import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(__file__))
from layout_data import Def, areas, core_polygon, point_in_polygon, read_lef_sizes, read_outline  # noqa: E402

UTILIZATION = 42.0
UTILIZATION_TOLERANCE = 1.0
HALO = 2.0
PIN_LAYERS = {"met2", "met3"}
ROUTING_LAYERS = {"li1", "met1", "met2", "met3", "met4"}
CHAIN_CLOCKS = ["core_clk"] * 7 + ["axi_clk"]
# The router counts the notch as an obstruction, so the notch pins stand 0.5 um inside it.
NOTCH_PIN_CLEARANCE = 0.5
SYNCHRONIZER_FIRST_STAGES = 2


def pin_edge(name):
    if name.startswith("slot_"):
        return "west"
    if name.startswith("rng_"):
        return "notch"
    if name.startswith("dec_"):
        return "south"
    return "north"


def check_utilization(layout, sizes, allowance, target):
    """Before the clock tree, the outline's allowance for the tree and hold buffers is counted in."""
    cells, macros, core = areas(layout, sizes)
    value = 100 * (cells + allowance) / (core - macros)
    if abs(value - target) > UTILIZATION_TOLERANCE:
        counted = f" with the {allowance:.0f} um2 allowed for the tree and hold" if allowance else ""
        return [f"utilization {value:.1f} %{counted}, target {target:.0f} %"]
    return []


def check_keepouts(layout, sizes, outline):
    faults = []
    macros = [(x - HALO, y - HALO, x + sizes[m][0] + HALO, y + sizes[m][1] + HALO)
              for _, m, x, y, _ in layout.components if sizes[m][2] == "BLOCK"]
    core = core_polygon(layout)
    for name, master, x, y, _ in layout.components:
        width, height, kind = sizes[master]
        if kind == "BLOCK":
            continue
        if x is None:
            faults.append(f"{name} is not placed")
            continue
        centre = (x + width / 2, y + height / 2)
        if not point_in_polygon(*centre, core):
            faults.append(f"{name} lies outside the core, in the notch or a margin")
        for x0, y0, x1, y1 in macros:
            if x < x1 and x + width > x0 and y < y1 and y + height > y0:
                faults.append(f"{name} lies within {HALO} um of an SRAM")
                break
    return faults[:20]


def check_pins(layout, outline):
    """A rev B layout keeps rev A's coordinates, so its south edge is read from the die, not taken as y = 0."""
    faults = []
    width, height = outline["die_width"], outline["die_height"]
    south = min(y for _, y in layout.die)
    notch_x, notch_y = outline["notch_x"], outline["notch_y"]
    for name, shape in layout.pins.items():
        if shape is None:
            faults.append(f"pin {name} is not placed")
            continue
        layer, x0, y0, x1, y1 = shape
        if layer not in PIN_LAYERS:
            faults.append(f"pin {name} is on {layer}")
        edge = pin_edge(name)
        on_edge = {
            "west": x0 <= 0.001 and y0 >= notch_y,
            "north": abs(y1 - height) <= 0.001 and x1 <= notch_x,
            "notch": notch_x - NOTCH_PIN_CLEARANCE - 0.001 <= x1 <= notch_x and y0 >= notch_y,
            "south": abs(y0 - south) <= 0.001,
        }[edge]
        if not on_edge:
            faults.append(f"pin {name} is not on the {edge} edge")
    return faults


# DEF orientation of each SRAM by column parity and row: both rows face the central strip with their
# port-0 edge, and the odd columns are mirrored in x so that each pair abuts on its port-1 edges.
ORIENTATIONS = {(0, True): "N", (0, False): "FS", (1, True): "FN", (1, False): "S"}
DEF_NAMES = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
SRAM_HEIGHT = 416.54
FACE_GRID = 6.9
FACE_OFFSET = 0.8


def check_macros(layout, sizes, outline):
    faults = []
    macros = [(n, x, y, o) for n, m, x, y, o in layout.components if sizes[m][2] == "BLOCK"]
    if len(macros) != 8:
        faults.append(f"{len(macros)} SRAMs, not 8")
    for name, x, y, orient in macros:
        bank = int(re.search(r"g_bank\D*(\d+)", name).group(1))
        high = "u_high" in name
        expected = ORIENTATIONS[(bank % 2, high)]
        if orient != expected:
            faults.append(f"{name} has orientation {orient}, not {DEF_NAMES[expected]} ({expected})")
        face = y + FACE_OFFSET if high else y + SRAM_HEIGHT - FACE_OFFSET
        steps = face / FACE_GRID
        if abs(steps - round(steps)) > 0.001:
            faults.append(f"{name} has its port-0 edge at {y if high else y + SRAM_HEIGHT:.2f} um, "
                          f"not {FACE_OFFSET} um from the 6.9 um grid on the strip's side")
        if abs(y - (outline["upper_row_y"] if high else outline["lower_row_y"])) > 0.001:
            faults.append(f"{name} is not in the {'upper' if high else 'lower'} row")
        if abs(x - outline["column_x"][bank]) > 0.001:
            faults.append(f"{name} is not in column {bank}")
    return faults


BUFFER = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|inv|clkinv)[a-z0-9]*_\d+$")


def chain_loads(layout, net, pin_net, masters):
    """Scan data pins that a net reaches, through buffers and inverters that repair put in."""
    loads, nets = [], [net]
    while nets:
        connections = layout.nets[nets.pop()][0]
        for owner, pin in connections:
            if pin == "SCD":
                loads.append(owner)
            elif owner in masters and BUFFER.search(masters[owner]) and pin == "A":
                output = pin_net.get((owner, "X")) or pin_net.get((owner, "Y"))
                if output:
                    nets.append(output)
    return loads


def reaches_port(layout, net, port, pin_net, masters):
    nets = [net]
    while nets:
        connections = layout.nets[nets.pop()][0]
        if ("PIN", port) in connections:
            return True
        for owner, pin in connections:
            if owner in masters and BUFFER.search(masters[owner]) and pin == "A":
                output = pin_net.get((owner, "X")) or pin_net.get((owner, "Y"))
                if output:
                    nets.append(output)
    return False


def check_chains(layout, spares=frozenset()):
    faults = []
    pin_net = {}
    for net, (connections, _) in layout.nets.items():
        for owner, pin in connections:
            pin_net[(owner, pin)] = net
    masters = {name: master for name, master, *_ in layout.components}
    scan_flops = {n for n, m, *_ in layout.components if re.search(r"__s(e)?df", m)}
    plain_flops = [n for n, m, *_ in layout.components if re.search(r"__(df|edf)", m)]
    if len(plain_flops) != SYNCHRONIZER_FIRST_STAGES:
        faults.append(f"{len(plain_flops)} flops outside the chains, not the {SYNCHRONIZER_FIRST_STAGES} synchronizer first stages")
    seen = set()
    for chain in range(len(CHAIN_CLOCKS)):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        while net is not None:
            if length and reaches_port(layout, net, f"scan_out[{chain}]", pin_net, masters):
                break
            loads = chain_loads(layout, net, pin_net, masters)
            if len(loads) != 1:
                faults.append(f"chain {chain} breaks at net {net}")
                net = None
                break
            if loads[0] in seen:
                faults.append(f"chain {chain} meets {loads[0]} a second time")
                net = None
                break
            seen.add(loads[0])
            length += 1
            net = pin_net.get((loads[0], "Q"))
        if net is None or length == 0:
            faults.append(f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]")
    unknown = spares - scan_flops
    if unknown:
        faults.append(f"{len(unknown)} spare flops not in the layout, such as {sorted(unknown)[0]}")
    missing = scan_flops - seen - spares
    if missing:
        faults.append(f"{len(missing)} scan flops in no chain, such as {sorted(missing)[0]}")
    return faults


def spare_flops(path):
    if not path:
        return frozenset()
    rows = [line.split() for line in Path(path).read_text().splitlines() if line.strip()]
    return frozenset(name for _, name, master in rows if re.search(r"__s(e)?df", master))


def check_chain_clocks(record):
    clocks = re.findall(r"^chain (\d+) (\S+) (\d+)", Path(record).read_text(), re.M)
    found = [clock for _, clock, _ in sorted(clocks, key=lambda c: int(c[0]))]
    if found != CHAIN_CLOCKS:
        return [f"chains by clock are {found}, not seven on core_clk and one on axi_clk"]
    return []


def check_layers(layout, settings):
    faults = []
    used = layout.special_layers | {layer for _, layers in layout.nets.values() for layer in layers}
    if used - ROUTING_LAYERS:
        faults.append(f"wires on {sorted(used - ROUTING_LAYERS)}")
    text = "\n".join(Path(path).read_text() for path in settings)
    match = re.search(r"set_routing_layers\s+-signal\s+(\S+)-(\S+)", text)
    if not match or match.group(2) != "met4" or match.group(1) != "met1":
        faults.append("the flow does not route signals on met1 to met4")
    if not re.search(r"define_pdn_grid[^\n]*-pins met4", text):
        faults.append("the grid's supply pins are not the met4 straps")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--flow-settings", nargs="+", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--before-tree", action="store_true", help="a placed layout, without its clock tree and hold buffers")
    parser.add_argument("--spares", help="spare cell list (cluster, instance, master); its flops stand on no chain")
    parser.add_argument("--utilization", type=float, default=UTILIZATION, help="utilization target in percent")
    parser.add_argument("--utilization-key", default="floorplan-utilization",
                        help="name of the utilization check in the report and the pending list")
    args = parser.parse_args()
    layout = Def(args.def_file)
    sizes = read_lef_sizes(args.lef)
    outline = read_outline(args.outline)

    checks = {
        args.utilization_key: lambda: check_utilization(layout, sizes, outline["allowance"] if args.before_tree else 0.0,
                                                        args.utilization),
        "floorplan-keepouts": lambda: check_keepouts(layout, sizes, outline),
        "floorplan-pins": lambda: check_pins(layout, outline),
        "floorplan-macros": lambda: check_macros(layout, sizes, outline),
        "floorplan-chains": lambda: check_chains(layout, spare_flops(args.spares)) + check_chain_clocks(args.chains),
        "floorplan-layers": lambda: check_layers(layout, args.flow_settings),
    }
    pending = set()
    if Path(args.pending).exists():
        pending = {line.split()[0] for line in Path(args.pending).read_text().splitlines() if line.strip() and not line.startswith("#")}

    failed = False
    for key, check in checks.items():
        faults = check()
        if faults and key in pending:
            state = "PENDING"
        elif faults:
            state, failed = "FAIL", True
        elif key in pending:
            state, failed = "FAIL", True
            faults = ["listed as pending but nothing fails; remove the row"]
        else:
            state = "PASS"
        print(f"{state:8} {key}")
        for fault in faults:
            print(f"         {fault}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
