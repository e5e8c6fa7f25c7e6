#!/usr/bin/env python3
"""Holds the hand-off views to each other: pins, ports, directions, clocks, corners and extracted nets."""
import argparse
import re
import sys
from pathlib import Path

ROUTING_LAYERS = ("met1", "met2", "met3", "met4")
SUPPLY_LAYER = "met4"


class Failed(Exception):
    pass


def plain(name):
    """A name with the escapes of Verilog, DEF and SPEF taken off."""
    return name.replace("\\", "").strip()


def expand(name, width):
    if not width:
        return [name]
    high, low = (int(bit) for bit in width.split(":"))
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


def read_netlist(path, top):
    """Port directions by bit, and every net of the top module."""
    text = Path(path).read_text()
    module = re.search(rf"^module {re.escape(top)}\b.*?^endmodule", text, re.S | re.M)
    if not module:
        raise Failed(f"{path}: no module {top}")
    ports = {}
    nets = set()
    declaration = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+:\d+)\]\s+)?(\\\S+|[\w$]+)\s*;")
    for line in module.group(0).splitlines():
        found = declaration.match(line)
        if not found:
            if re.match(r"^\s*(input|output|inout|wire)\b", line):
                raise Failed(f"{path}: declaration not understood: {line.strip()}")
            continue
        kind, width, name = found.groups()
        for bit in expand(plain(name), width):
            nets.add(bit)
            if kind != "wire":
                ports[bit] = kind
    if not ports:
        raise Failed(f"{path}: {top} has no ports")
    return ports, nets


def read_def(path):
    """Pins by use, the die's bounding box in um, and the nets that carry routed wire."""
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    corners = [(int(x), int(y)) for x, y in
               re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"^DIEAREA (.*?);", text, re.M).group(1))]
    box = tuple(value / units for value in (min(x for x, _ in corners), min(y for _, y in corners),
                                            max(x for x, _ in corners), max(y for _, y in corners)))
    pins = {}
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise Failed(f"{path}: no PINS section")
    for entry in re.split(r"\n(?=\s*- )", section.group(1).strip()):
        found = re.match(r"\s*- (\S+) .*?\+ USE (\w+)", entry, re.S)
        if not found:
            raise Failed(f"{path}: pin not understood: {entry[:80]}")
        pins[plain(found.group(1))] = found.group(2)
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise Failed(f"{path}: no NETS section")
    wired = set()
    for entry in re.split(r";\s*\n(?=\s*- )", section.group(1)):
        found = re.match(r"\s*- (\S+)", entry)
        if not found:
            raise Failed(f"{path}: net not understood: {entry[:80]}")
        if re.search(r"\+ (ROUTED|FIXED|COVER) ", entry):
            wired.add(plain(found.group(1)))
    return pins, box, wired


def read_lef(path, top):
    """Pins with their use and layers, the obstructed layers and the size of the block."""
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {re.escape(top)}\n(.*?)^END {re.escape(top)}", text, re.S | re.M)
    if not macro:
        raise Failed(f"{path}: no MACRO {top}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    if not size:
        raise Failed(f"{path}: no SIZE")
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.S | re.M):
        use = re.search(r"^\s*USE (\w+) ;", pin, re.M)
        direction = re.search(r"^\s*DIRECTION (\w+) ;", pin, re.M)
        layers = set(re.findall(r"^\s*LAYER (\S+) ;", pin, re.M))
        if not use or not direction or not layers:
            raise Failed(f"{path}: pin {name} lacks a use, a direction or a shape")
        pins[plain(name)] = (use.group(1), direction.group(1), layers)
    if len(pins) != len(re.findall(r"^  PIN ", body, re.M)):
        raise Failed(f"{path}: some PIN sections are not closed by their own END")
    obstruction = re.search(r"^  OBS\n(.*?)^  END", body, re.S | re.M)
    obstructed = set(re.findall(r"^\s*LAYER (\S+) ;", obstruction.group(1), re.M)) if obstruction else set()
    return pins, obstructed, (float(size.group(1)), float(size.group(2)))


def read_liberty(path, top):
    """Pins of the cell with their attributes, the bus's attributes passed to its bits, and the library's
    nominal conditions."""
    opening = re.compile(r"^\s*(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{\s*$")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    stack = []
    groups = []
    conditions = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        found = opening.match(line)
        if found:
            stack.append({"kind": found.group(1), "name": found.group(2), "attributes": {}, "parent": stack[-1] if stack else None})
            continue
        if line.strip() == "}":
            if not stack:
                raise Failed(f"{path}:{number}: unbalanced brace")
            groups.append(stack.pop())
            continue
        if "{" in line or "}" in line:
            raise Failed(f"{path}:{number}: line not understood: {line.strip()}")
        found = attribute.match(line)
        if found and stack:
            stack[-1]["attributes"][found.group(1)] = found.group(2).strip()
            if stack[-1]["kind"] == "library":
                conditions[found.group(1)] = found.group(2).strip()
    if stack:
        raise Failed(f"{path}: {len(stack)} groups left open")
    cells = [group for group in groups if group["kind"] == "cell"]
    if [cell["name"] for cell in cells] != [top]:
        raise Failed(f"{path}: cells {[cell['name'] for cell in cells]}, expected only {top}")
    pins = {}
    for group in groups:
        if group["kind"] != "pin":
            continue
        attributes = dict(group["attributes"])
        if group["parent"]["kind"] == "bus":
            attributes = {**group["parent"]["attributes"], **attributes}
        pins[group["name"]] = attributes
    return pins, conditions


def corner_conditions(corner):
    """Temperature and supply that a corner's name gives, such as ff_n40C_1v95."""
    found = re.fullmatch(r"[a-z]{2}_(n?)(\d+)C_(\d)v(\d+)", corner)
    if not found:
        raise Failed(f"corner name not understood: {corner}")
    temperature = -float(found.group(2)) if found.group(1) else float(found.group(2))
    return temperature, float(f"{found.group(3)}.{found.group(4)}")


def read_spef_nets(path):
    """Names of the nets that a SPEF gives parasitics for."""
    names = {}
    nets = set()
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) < 3:
                    raise Failed(f"{path}: D_NET line not understood: {line.strip()}")
                nets.add(words[1])
            elif line.startswith("*") and line[1:2].isdigit():
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
    return {plain(names.get(net, net)) for net in nets}


def check(args):
    errors = []
    ports, nets = read_netlist(args.netlist, args.top)
    def_pins, die_box, wired = read_def(args.def_file)
    lef_pins, obstructed, size = read_lef(args.lef, args.top)
    print(f"netlist: {len(ports)} port bits, {len(nets)} nets; DEF: {len(def_pins)} pins, {len(wired)} nets with wire; "
          f"LEF: {len(lef_pins)} pins")

    # LEF against the netlist and the DEF
    def_signals = {name for name, use in def_pins.items() if use not in ("POWER", "GROUND")}
    def_supplies = {name for name, use in def_pins.items() if use in ("POWER", "GROUND")}
    lef_signals = {name for name, pin in lef_pins.items() if pin[0] not in ("POWER", "GROUND")}
    lef_supplies = {name for name, pin in lef_pins.items() if pin[0] in ("POWER", "GROUND")}
    for name in sorted(set(ports) - lef_signals):
        errors.append(f"netlist port {name} has no pin in the LEF")
    for name in sorted(lef_signals - set(ports)):
        errors.append(f"LEF pin {name} is no port of the netlist")
    for name in sorted(def_signals ^ lef_signals):
        errors.append(f"pin {name} is in {'the DEF' if name in def_signals else 'the LEF'} only")
    for name in sorted(def_supplies ^ lef_supplies):
        errors.append(f"supply pin {name} is in {'the DEF' if name in def_supplies else 'the LEF'} only")
    if not lef_supplies:
        errors.append("the LEF has no supply pins")
    for name, (use, direction, layers) in sorted(lef_pins.items()):
        if name in ports and direction.lower() != ports[name]:
            errors.append(f"LEF pin {name} is {direction}, the netlist port {ports[name]}")
        if name in lef_supplies and layers != {SUPPLY_LAYER}:
            errors.append(f"supply pin {name} is on {' '.join(sorted(layers))}, not {SUPPLY_LAYER} alone")
        if not layers <= set(ROUTING_LAYERS):
            errors.append(f"LEF pin {name} has shapes on {' '.join(sorted(layers - set(ROUTING_LAYERS)))}")
    for layer in ROUTING_LAYERS:
        if layer not in obstructed:
            errors.append(f"the LEF has no obstruction on {layer}")
    for layer in sorted(obstructed - set(ROUTING_LAYERS) - {"nwell", "pwell", "li1"}):
        errors.append(f"the LEF obstructs {layer}, which the block does not own")
    if abs(size[0] - (die_box[2] - die_box[0])) > 0.005 or abs(size[1] - (die_box[3] - die_box[1])) > 0.005:
        errors.append(f"LEF size {size[0]} x {size[1]} differs from the DEF's die")

    # Each corner's timing model
    for corner, path in args.lib:
        pins, conditions = read_liberty(path, args.top)
        temperature, voltage = corner_conditions(corner)
        try:
            if abs(float(conditions["nom_temperature"]) - temperature) > 0.01 or abs(float(conditions["nom_voltage"]) - voltage) > 0.001:
                errors.append(f"{corner}: the model is for {conditions['nom_temperature']} C and {conditions['nom_voltage']} V")
        except (KeyError, ValueError):
            errors.append(f"{corner}: the model gives no nominal temperature and voltage")
        for name, kind in sorted(ports.items()):
            if name not in pins:
                errors.append(f"{corner}: port {name} is not in the model")
            elif pins[name].get("direction") != kind:
                errors.append(f"{corner}: port {name} has direction {pins[name].get('direction', 'none')}, not {kind}")
        for name in sorted(set(pins) - set(ports)):
            errors.append(f"{corner}: model pin {name} is no port of the netlist")
        for clock in args.clock:
            if pins.get(clock, {}).get("clock") != "true":
                errors.append(f"{corner}: {clock} is not a clock pin")
        for name in sorted(name for name, attributes in pins.items() if attributes.get("clock") == "true"):
            if name not in args.clock:
                errors.append(f"{corner}: {name} is a clock pin but no clock")
        print(f"{corner} model: {len(pins)} pins, clocks {' '.join(sorted(n for n, a in pins.items() if a.get('clock') == 'true'))}")

    # Each corner's parasitics
    required = nets & wired
    if len(required) < len(wired) // 2:
        errors.append(f"only {len(required)} of the DEF's {len(wired)} wired nets are in the netlist")
    for corner, path in args.spef:
        extracted = read_spef_nets(path)
        missing = sorted(required - extracted)
        errors += [f"{corner}: net {name} has wire but no parasitics" for name in missing[:20]]
        if len(missing) > 20:
            errors.append(f"{corner}: {len(missing) - 20} more nets with wire have no parasitics")
        print(f"{corner} parasitics: {len(extracted)} nets, {len(required) - len(missing)} of {len(required)} wired nets")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", nargs=2, action="append", required=True, metavar=("CORNER", "FILE"))
    parser.add_argument("--spef", nargs=2, action="append", required=True, metavar=("CORNER", "FILE"))
    parser.add_argument("--clock", action="append", required=True)
    args = parser.parse_args()
    try:
        errors = check(args)
    except (Failed, OSError, AttributeError, ValueError) as problem:
        errors = [f"could not read the views: {problem}"]
    for error in errors:
        print(f"ERROR: {error}")
    print(f"handoff check: {'FAIL' if errors else 'PASS'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
