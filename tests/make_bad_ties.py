#!/usr/bin/env python3
"""Writes a copy of a routed netlist with the first SRAM's clk1 moved onto its own addr1 tie-low
net, a bad input that the SRAM tie check must refuse."""
import argparse
import re
import sys
from pathlib import Path

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
NET = r"(\\\S+ |[A-Za-z_][\w$]*(?:\[\d+\])?)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    start = text.find(f" {SRAM} ")
    if start < 0:
        sys.exit(f"no {SRAM} in {args.netlist}")
    end = text.index(";", start)
    statement = text[start:end]

    low = re.search(r"\.addr1\(\{?\s*" + NET, statement)
    clock = re.search(r"\.clk1\(\s*" + NET + r"\s*\)", statement)
    if low is None or clock is None:
        sys.exit(f"the first SRAM in {args.netlist} has no addr1 or clk1 net to move")
    name = statement.split()[1]
    changed = statement[:clock.start()] + f".clk1({low.group(1)})" + statement[clock.end():]
    Path(args.out).write_text(text[:start] + changed + text[end:])
    print(f"{args.out}: {name} clk1 moved from {clock.group(1).strip()} to {low.group(1).strip()}")


if __name__ == "__main__":
    main()
