#!/usr/bin/env python3
"""Copies a flat Verilog netlist with some output ports turned into plain wires, for the equivalence job."""
import argparse
import re


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("out")
    args = parser.parse_args()
    text = open(args.netlist).read()
    for port in args.port:
        name = re.escape(port)
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        ports = [p.strip() for p in header.group(1).split(",")]
        kept = [p for p in ports if p != port]
        if len(kept) == len(ports):
            raise SystemExit(f"port {port} is not in the module header")
        text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
        text, count = re.subn(rf"\boutput(\s*\[[^\]]*\])?\s+{name}\s*;", lambda m: f"wire{m.group(1) or ''} {port};", text)
        if count != 1:
            raise SystemExit(f"port {port}: {count} output declarations")
    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
