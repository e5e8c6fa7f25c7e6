#!/usr/bin/env python3
"""Writes a floorplan that the floorplan check must refuse: the placed outline, rows, SRAMs and pins,
with one SRAM left unmirrored and one slot pin moved to the south edge. Cells and nets are left out."""
import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed_def")
    parser.add_argument("out")
    args = parser.parse_args()
    text = Path(args.placed_def).read_text()
    head = text[:text.index("\nROW ")]
    rows = "\n".join(re.findall(r"^ROW .*$", text, re.M)[:2])

    components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    macros = [line for line in components.splitlines() if "sky130_sram_" in line]
    macros[0] = macros[0].replace(" FS ;", " N ;")

    pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M).group(1)
    entries = re.split(r"\n(?=    - )", pins.rstrip("\n"))
    moved = []
    for entry in entries:
        if entry.lstrip().startswith("- slot_metric[0] "):
            entry = re.sub(r"\+ (FIXED|PLACED) \( -?\d+ -?\d+ \) \w+", r"+ \1 ( 1500000 245 ) N", entry)
            entry = entry.replace("LAYER met3", "LAYER met2")
        moved.append(entry)

    body = [head, rows,
            f"COMPONENTS {len(macros)} ;", *macros, "END COMPONENTS",
            f"PINS {len(moved)} ;", *moved, "END PINS",
            "END DESIGN", ""]
    Path(args.out).write_text("\n".join(body))


if __name__ == "__main__":
    main()
