#!/usr/bin/env python3
"""Estimated SRAM Liberty for release 1.1: the flow's run-time copy with a rising-edge arc to dout0 and dout1.

This view is an estimate. The kit's Liberty times the read word only from the falling edge of the
clock, so no timing mode sees that the word ends at the next rising edge, where the capture flops
take it. The kit gives no figure for how long the outputs hold after that edge: its behavioural
model drives them unknown after T_HOLD, which it calls arbitrary. The bounding value is therefore
zero, the word changing at the clock pin's own edge, and the added arc has zero delay. The arc's
longest path starts half a cycle before the falling-edge arc's, so it never sets up a path.
"""
import argparse
import re
from pathlib import Path

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
PORTS = (("dout0", "clk0"), ("dout1", "clk1"))
ARC_DELAY_NS = 0.0

HEADER = f"""/* Estimated view made by eco/estimated_sram_view.py from the flow's run-time copy, for release 1.1.
   It adds a rising-edge arc from clk0 to dout0 and from clk1 to dout1 with {ARC_DELAY_NS:.3f} ns delay. This is an
   estimate: the kit gives no hold time of the outputs after the rising edge, and its behavioural model
   drives them unknown a moment after every rising edge (T_HOLD, which it calls arbitrary), so the word
   is taken to change at the clock pin's edge. The falling-edge read arcs are the kit's. */
"""


def closing_brace(text, opening):
    """Index just past the brace that closes the one at text[opening]."""
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit("unbalanced braces in the Liberty")


def timing_groups(body):
    """Text of every timing() group in a pin body."""
    return [body[match.start():closing_brace(body, match.end() - 1)]
            for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body)]


def rising_arc(falling):
    """The falling-edge group turned into a rising-edge one with every delay at ARC_DELAY_NS."""
    arc, count = re.subn(r"timing_type\s*:\s*falling_edge\s*;", "timing_type : rising_edge;", falling)
    if count != 1:
        raise SystemExit("the read arc has no single falling_edge timing type")

    def zero(match):
        rows = re.findall(r'"([^"]*)"', match.group(2))
        zeros = ['"' + ", ".join(f"{ARC_DELAY_NS:.3f}" for _ in row.split(",")) + '"' for row in rows]
        return match.group(1) + ",\\\n                   ".join(zeros) + match.group(3)

    arc, count = re.subn(r"(cell_(?:rise|fall)\s*\(\s*\w+\s*\)\s*\{\s*values\s*\()(.*?)(\);)", zero, arc, flags=re.S)
    if count != 2:
        raise SystemExit("the read arc lacks its cell_rise and cell_fall tables")
    return arc


def add_arc(lib_text, output, clock):
    pin = re.search(rf"pin\s*\(\s*{output}\[31:0\]\s*\)\s*\{{", lib_text)
    if not pin:
        raise SystemExit(f"no pin group {output}[31:0] in the Liberty")
    end = closing_brace(lib_text, pin.end() - 1) - 1
    related = [arc for arc in timing_groups(lib_text[pin.end():end])
               if re.search(rf'related_pin\s*:\s*"?{clock}"?\s*;', arc)]
    kinds = [re.search(r"timing_type\s*:\s*(\w+)", arc).group(1) for arc in related]
    if kinds != ["falling_edge"]:
        raise SystemExit(f"{output}: expected one falling_edge arc from {clock}, found {kinds}")
    body = lib_text[:end].rstrip()
    return body + "\n        " + rising_arc(related[0]) + "\n        " + lib_text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", required=True, help="the flow's run-time SRAM Liberty")
    parser.add_argument("--out", required=True, help="the estimated Liberty to write")
    args = parser.parse_args()
    source = Path(args.lib)
    out = Path(args.out)
    if out.resolve() == source.resolve() or out.resolve().parent == source.resolve().parent:
        raise SystemExit(f"{out}: the estimated view must not be written beside or over {source}")

    lib_text = source.read_text()
    if f"cell ({MACRO})" not in lib_text:
        raise SystemExit(f"{source} has no cell {MACRO}")
    for output, clock in PORTS:
        lib_text = add_arc(lib_text, output, clock)

    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(HEADER + lib_text)
    print(f"{MACRO}: rising-edge arcs of {ARC_DELAY_NS:.3f} ns added to "
          + " and ".join(f"{output} from {clock}" for output, clock in PORTS) + f", written to {out}")


if __name__ == "__main__":
    main()
