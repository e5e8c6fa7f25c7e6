#!/usr/bin/env python3
"""Trace the scan chains of a stitched netlist and write their lengths for the shift testbench."""

import argparse
import re
import sys
from pathlib import Path

FLOP = re.compile(r"^sky130_fd_sc_hd__(s?)df\w*_\d+$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf)_\d+$")
# Cells that pass their input unchanged, as repair and hold fixing put them into chains
REPEATER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(clk)?inv_\d+$")
CLOCK_CELL = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*|s?dlclkp)_\d+$")
HEADER = re.compile(r"^chain (\d+) (\S+) (\d+) (\S+) (\S+)$")


def net_name(text):
    # Escaped names end at whitespace, so the spacing before a bracket or paren is dropped.
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    cells = {}
    drivers = {}
    aliases = {}
    body = Path(path).read_text()
    start = body.find(");", body.find("module "))
    end = body.rfind("endmodule")
    if start < 0 or end < 0:
        sys.exit(f"{path}: no module found")
    for statement in body[start + 2:end].split(";"):
        if not statement.strip() or DECLARATION.match(statement):
            continue
        assign = ASSIGN.match(statement)
        if assign:
            aliases[net_name(assign.group(1))] = net_name(assign.group(2))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            sys.exit(f"{path}: unparsed statement: {statement.strip()[:120]}")
        cell, name, pins = instance.groups()
        pins = {pin: net_name(net) for pin, net in PIN.findall(pins)}
        for pin in ("Q", "X", "Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = net_name(name)
        cells[net_name(name)] = {"cell": cell, "pins": pins}
    return cells, drivers, aliases


def read_chain_list(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        header = HEADER.match(line)
        if header:
            index, clock, length, scan_in, scan_out = header.groups()
            chains.append({"index": int(index), "clock": clock, "length": int(length),
                           "in": scan_in, "out": scan_out, "members": []})
        elif line.startswith("  ") and line.strip() and chains:
            # The database escapes brackets in names, the netlist does not.
            chains[-1]["members"].append(line.strip().replace("\\", ""))
        else:
            sys.exit(f"{path}:{number}: unparsed line: {line!r}")
    return chains


def repeated(net, repeaters, inverters):
    # The net and every net that a chain of buffers, delay cells and an even number of inverters
    # copies it to, in any order (repair puts buffers between the inverters of a pair)
    seen = {(net, False)}
    queue = [(net, False)]
    for current, inverted in queue:
        steps = [(output, inverted) for output in repeaters.get(current, [])]
        steps += [(output, not inverted) for output in inverters.get(current, [])]
        for step in steps:
            if step not in seen:
                seen.add(step)
                queue.append(step)
    return [current for current, inverted in queue if not inverted]


def trace(chain, flops, by_scan_data, aliases, repeaters, inverters):
    order = []
    net = chain["in"]
    out_net = aliases.get(chain["out"], chain["out"])
    while True:
        nets = repeated(net, repeaters, inverters)
        takers = [flop for each in nets for flop in by_scan_data.get(each, [])]
        if out_net in nets and not takers:
            return order, None
        if len(takers) != 1:
            if out_net in nets:
                return order, f"{net} feeds {chain['out']} and also {len(takers)} scan inputs"
            return order, f"net {net} after {len(order)} flops feeds {len(takers)} scan inputs"
        flop = takers[0]
        if flop in order:
            return order, f"loop at {flop}"
        order.append(flop)
        net = flops[flop]["pins"].get("Q")


def clock_port(net, cells, drivers):
    # A clock that reaches the flop through an odd number of inverters is the port's complement.
    inverted = False
    for _ in range(32):
        driver = cells.get(drivers.get(net))
        if not driver:
            return None if inverted else net
        if INVERTER.match(driver["cell"]):
            inverted = not inverted
        elif not CLOCK_CELL.match(driver["cell"]):
            return None
        net = driver["pins"].get("CLK" if "dlclkp" in driver["cell"] else "A")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list written by the scan stitch stage")
    parser.add_argument("--reset-ports", nargs="+", required=True)
    parser.add_argument("--header", required=True, help="SystemVerilog include to write")
    parser.add_argument("--spares", help="spare cell list of an ECO: its flops stand on no chain")
    args = parser.parse_args()

    cells, drivers, aliases = read_netlist(args.netlist)
    flops = {}
    for name, entry in cells.items():
        match = FLOP.match(entry["cell"])
        if match:
            flops[name] = dict(entry, scan=bool(match.group(1)))
    chains = read_chain_list(args.chains)
    errors = []

    # Chains in the netlist against the flow's list
    if [chain["index"] for chain in chains] != list(range(len(chains))) or not chains:
        sys.exit(f"{args.chains}: chains are not numbered 0 to {len(chains) - 1}")
    by_scan_data = {}
    for name, flop in flops.items():
        if flop["scan"]:
            by_scan_data.setdefault(flop["pins"].get("SCD"), []).append(name)
    repeaters = {}
    inverters = {}
    for entry in cells.values():
        if REPEATER.match(entry["cell"]):
            repeaters.setdefault(entry["pins"].get("A"), []).append(entry["pins"].get("X"))
        if INVERTER.match(entry["cell"]):
            inverters.setdefault(entry["pins"].get("A"), []).append(entry["pins"].get("Y"))
    traced = {}
    for chain in chains:
        order, problem = trace(chain, flops, by_scan_data, aliases, repeaters, inverters)
        traced[chain["index"]] = order
        label = f"chain {chain['index']} ({chain['clock']})"
        if problem:
            errors.append(f"{label}: {problem}")
        if len(chain["members"]) != chain["length"]:
            errors.append(f"{label}: list gives length {chain['length']} but names {len(chain['members'])} flops")
        strays = [flop for flop in order if clock_port(flops[flop]["pins"].get("CLK"), cells, drivers) != chain["clock"]]
        if strays:
            errors.append(f"{label}: {len(strays)} flops not clocked from {chain['clock']}, such as {strays[0]}")
        if order != chain["members"]:
            first = next((i for i, pair in enumerate(zip(order, chain["members"])) if pair[0] != pair[1]),
                         min(len(order), len(chain["members"])))
            errors.append(f"{label}: netlist order departs from the list at position {first} "
                          f"({len(order)} traced, {len(chain['members'])} listed)")
        print(f"{label}: {len(order)} flops traced, {chain['length']} listed")

    # Spare flops, tied off and on no chain, are named by the ECO that placed them
    spares = set()
    if args.spares:
        for number, line in enumerate(Path(args.spares).read_text().splitlines(), 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{args.spares}:{number}: unparsed line: {line!r}")
            if FLOP.match(fields[2]):
                spares.add(fields[1].replace("\\", ""))
        for name in sorted(spares):
            if name not in flops:
                errors.append(f"spare flop {name} is not in the netlist")
        print(f"{len(spares)} spare flops listed")

    # Every scan flop on exactly one chain
    on_chains = [name for order in traced.values() for name in order]
    for name in sorted(spares & set(on_chains)):
        errors.append(f"spare flop {name} stands on a chain")
    scan_flops = {name for name, flop in flops.items() if flop["scan"]} - spares
    missing = scan_flops - set(on_chains)
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")

    # Synchronizer stages: a plain flop sampling a reset port, and the scan flop behind it
    synchronizers = []
    for name, flop in flops.items():
        if flop["scan"] or name in spares:
            continue
        source = flop["pins"].get("D")
        for _ in range(8):
            driver = cells.get(drivers.get(source))
            if source in args.reset_ports or not driver or not BUFFER.match(driver["cell"]):
                break
            source = driver["pins"].get("A")
        if source not in args.reset_ports:
            errors.append(f"plain flop {name} is not a reset synchronizer first stage")
            continue
        first_outputs = repeated(flop["pins"].get("Q"), repeaters, inverters)
        seconds = [other for other, entry in flops.items() if entry["pins"].get("D") in first_outputs]
        if len(seconds) != 1 or not flops[seconds[0]]["scan"]:
            errors.append(f"first stage {name} does not feed exactly one scan flop")
            continue
        chain = next(index for index, order in traced.items() if seconds[0] in order)
        position = traced[chain].index(seconds[0])
        synchronizers.append((source, seconds[0], chain, position))
        print(f"{source} synchronizer second stage {seconds[0]}: chain {chain}, position {position}")
    if sorted(port for port, *_ in synchronizers) != sorted(args.reset_ports):
        errors.append(f"synchronizers found for {[port for port, *_ in synchronizers]}, expected {args.reset_ports}")

    if errors:
        for error in errors:
            print(f"ERROR: {error}")
        sys.exit(1)

    lengths = ", ".join(str(chain["length"]) for chain in chains)
    sync_chains = ", ".join(str(chain) for _, _, chain, _ in synchronizers)
    sync_positions = ", ".join(str(position) for _, _, _, position in synchronizers)
    Path(args.header).write_text(
        f"// written by scripts/scan_chains.py from {args.chains}\n"
        f"localparam int CHAIN_COUNT = {len(chains)};\n"
        f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n"
        f"localparam int SYNC_COUNT = {len(synchronizers)};\n"
        f"localparam int SYNC_CHAIN [SYNC_COUNT] = '{{{sync_chains}}};\n"
        f"localparam int SYNC_POSITION [SYNC_COUNT] = '{{{sync_positions}}};\n")


if __name__ == "__main__":
    main()
