#!/usr/bin/env python3
"""Copy a stitched netlist with one scan chain cut, as a bad input for the scan shift testbench."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list written by the scan stitch stage")
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True, help="flop whose scan input is tied low")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Flop at the given place in the flow's list
    members = []
    current = None
    for line in Path(args.chains).read_text().splitlines():
        header = re.match(r"^chain (\d+) ", line)
        if header:
            current = int(header.group(1))
        elif current == args.chain and line.startswith("  "):
            members.append(line.strip().replace("\\", ""))
    if not 0 <= args.position < len(members):
        sys.exit(f"chain {args.chain} has {len(members)} flops, no position {args.position}")
    flop = members[args.position]

    # Its scan input goes to a constant, which drops every flop upstream from the chain.
    netlist = Path(args.netlist).read_text()
    instance = re.compile(r"(\\" + re.escape(flop) + r"\s+\([^;]*?\.SCD\()([^()]*)(\))", re.S)
    cut, count = instance.subn(r"\g<1>1'b0\g<3>", netlist)
    if count != 1:
        sys.exit(f"{flop}: found {count} times in {args.netlist}")
    Path(args.out).write_text(cut)
    print(f"chain {args.chain} cut at position {args.position}: {flop}")


if __name__ == "__main__":
    main()
