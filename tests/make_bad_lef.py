#!/usr/bin/env python3
"""Writes a copy of the block's abstract with one pin left out, which the hand-off check must refuse."""
import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = Path(args.lef).read_text()
    pin = re.compile(rf"^  PIN {re.escape(args.pin)}\n.*?^  END {re.escape(args.pin)}\n", re.S | re.M)
    text, removed = pin.subn("", text)
    if removed != 1:
        sys.exit(f"{args.lef}: pin {args.pin} found {removed} times")
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
