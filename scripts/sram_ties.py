#!/usr/bin/env python3
"""Checks in routed netlists that port 1 of every SRAM is tied off: clk1 and csb1 on a tie cell's
high output, every addr1 bit on a tie cell's low output, and nothing else driving those nets."""
import argparse
import bisect
import re
import sys
from pathlib import Path

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
TIE = "sky130_fd_sc_hd__conb_1"
TIED_PINS = {"clk1": "HI", "csb1": "HI", "addr1": "LO"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=])
  | (?P<other>.)""", re.S | re.X)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class ParseError(Exception):
    pass


def read_lef_pins(paths):
    """Pin directions by master and pin, with the bit indices of every bus pin."""
    masters = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) < 2:
                continue
            if words[0] == "MACRO":
                macro_name = words[1]
                macro = masters.setdefault(macro_name, {})
            elif words[0] == "PIN" and macro is not None:
                base, _, index = words[1].partition("[")
                pin = macro.setdefault(base, {"direction": None, "bits": set()})
                if index:
                    pin["bits"].add(int(index.rstrip("]")))
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "END" and macro is not None:
                if words[1] == macro_name:
                    macro = None
                pin = None
    return masters


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        self.line_starts = [0] + [match.end() for match in re.finditer("\n", self.text)]
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "other":
                self.fail(match.start(), f"unexpected character {match.group()!r}")
            self.tokens.append((kind, match.group(), match.start()))
        self.position = 0
        self.vectors = {}
        self.ports = {}
        self.instances = []
        self.assigns = []
        self.modules = 0
        self.parse()

    def fail(self, offset, message):
        line = bisect.bisect_right(self.line_starts, offset)
        raise ParseError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.position >= len(self.tokens):
            return ("end", "", len(self.text))
        return self.tokens[self.position]

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            self.fail(token[2], "unexpected end of file")
        if expected is not None and token[1] != expected:
            self.fail(token[2], f"expected {expected!r}, found {token[1]!r}")
        self.position += 1
        return token

    def identifier(self):
        kind, text, offset = self.take()
        if kind == "escaped":
            return text[1:] if SIMPLE_NAME.match(text[1:]) else text
        if kind != "name" or text in KEYWORDS:
            self.fail(offset, f"expected a name, found {text!r}")
        return text

    def number(self):
        kind, text, offset = self.take()
        if kind != "constant" or not text.isdigit():
            self.fail(offset, f"expected an index, found {text!r}")
        return int(text)

    def bit_range(self):
        self.take("[")
        high = self.number()
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = self.number()
        self.take("]")
        step = 1 if low >= high else -1
        return list(range(high, low + step, step))

    def expression(self):
        """The bits of a net expression, most significant first: ("net", name) or ("constant", text)."""
        kind, text, _ = self.peek()
        if text == "{":
            self.take("{")
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if kind == "constant":
            self.take()
            width = text.split("'")[0].strip() if "'" in text else "32"
            return [("constant", text)] * int(width or "32")
        name = self.identifier()
        if self.peek()[1] == "[":
            return [("net", f"{name}[{index}]") for index in self.bit_range()]
        if name in self.vectors:
            return [("net", f"{name}[{index}]") for index in self.vectors[name]]
        return [("net", name)]

    def declaration(self, keyword):
        indices = self.bit_range() if self.peek()[1] == "[" else None
        while True:
            name = self.identifier()
            if indices is not None:
                self.vectors[name] = indices
            if keyword != "wire":
                self.ports[name] = keyword
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self):
        master = self.identifier()
        name = self.identifier()
        connections = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(self.peek()[2], "only connections by pin name are read")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            connections[pin] = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append((name, master, connections))

    def parse(self):
        while self.peek()[0] != "end":
            kind, text, offset = self.peek()
            if text == "module":
                self.take()
                self.modules += 1
                if self.modules > 1:
                    self.fail(offset, "a second module, but the check reads flat netlists only")
                self.identifier()
                while self.take()[1] != ";":
                    pass
            elif text == "endmodule":
                self.take()
            elif text in ("input", "output", "inout", "wire"):
                self.take()
                self.declaration(text)
            elif text == "assign":
                self.take()
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                if len(target) != len(source):
                    self.fail(offset, "assign of unequal widths")
                self.assigns.append(target)
            elif kind in ("name", "escaped") and self.modules:
                self.instance()
            else:
                self.fail(offset, f"cannot read a statement starting with {text!r}")
        if not self.modules:
            raise ParseError(f"{self.path}: no module")


def drivers_of(nets, netlist, masters):
    """Every output of a cell, input port or assign on each net, and the pins whose direction is unknown."""
    drivers = {net: [] for net in nets}
    for name, master, connections in netlist.instances:
        for pin, bits in connections.items():
            touched = {value for kind, value in bits if kind == "net" and value in drivers}
            if not touched:
                continue
            direction = masters.get(master, {}).get(pin, {}).get("direction")
            if direction is None:
                for net in touched:
                    drivers[net].append(f"{master} {name}.{pin} of unknown direction")
            elif direction != "INPUT":
                for net in touched:
                    drivers[net].append((master, name, pin))
    for name, kind in netlist.ports.items():
        bits = [f"{name}[{index}]" for index in netlist.vectors[name]] if name in netlist.vectors else [name]
        for bit in bits:
            if bit in drivers and kind != "output":
                drivers[bit].append(f"{kind} port {bit}")
    for target in netlist.assigns:
        for kind, value in target:
            if value in drivers:
                drivers[value].append(f"an assign to {value}")
    return drivers


def check(path, masters):
    """Returns the failures, the SRAMs found and the pins checked in one netlist."""
    if not Path(path).is_file():
        return [f"{path}: no such netlist"], 0, 0
    try:
        netlist = Netlist(path)
    except ParseError as error:
        return [str(error)], 0, 0

    srams = [instance for instance in netlist.instances if instance[1] == SRAM]
    if not srams:
        return [f"{path}: no instance of {SRAM}"], 0, 0

    # Port-1 pins and the net on each bit
    failures = []
    tied = []
    checked = 0
    for name, _, connections in srams:
        for pin, output in TIED_PINS.items():
            indices = sorted(masters[SRAM][pin]["bits"], reverse=True) or [None]
            labels = [pin if index is None else f"{pin}[{index}]" for index in indices]
            checked += len(labels)
            bits = connections.get(pin)
            if bits is None:
                failures.extend(f"{name} {label}: not in the instance" for label in labels)
                continue
            if len(bits) != len(labels):
                failures.extend(f"{name} {label}: unconnected, {len(bits)} of {len(labels)} bits given"
                                for label in labels)
                continue
            for label, (kind, value) in zip(labels, bits):
                if kind == "constant":
                    failures.append(f"{name} {label}: on the constant {value}, not on a tie cell")
                else:
                    tied.append((name, label, value, output))

    # Every driver of those nets
    drivers = drivers_of({net for _, _, net, _ in tied}, netlist, masters)
    for name, label, net, output in tied:
        found = drivers[net]
        wanted = "tie-high" if output == "HI" else "tie-low"
        if not found:
            failures.append(f"{name} {label}: net {net} has no driver")
        elif len(found) > 1:
            failures.append(f"{name} {label}: net {net} has {len(found)} drivers")
        elif isinstance(found[0], str):
            failures.append(f"{name} {label}: net {net} is driven by {found[0]}")
        else:
            master, driver, pin = found[0]
            if master != TIE:
                failures.append(f"{name} {label}: net {net} is driven by {master} {driver}.{pin}, not a tie cell")
            elif pin != output:
                failures.append(f"{name} {label}: net {net} is a {'tie-low' if pin == 'LO' else 'tie-high'} net "
                                f"({driver}.{pin}), {wanted} needed")
    return failures, len(srams), checked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and the SRAM")
    parser.add_argument("netlists", nargs="+", help="routed netlists, one per layout")
    args = parser.parse_args()

    masters = read_lef_pins(args.lef)
    for master, pins in ((SRAM, TIED_PINS), (TIE, ("HI", "LO"))):
        missing = [pin for pin in pins if pin not in masters.get(master, {})]
        if missing:
            sys.exit(f"FAIL: the LEF gives {master} without {', '.join(missing)}")

    status = 0
    for path in args.netlists:
        failures, srams, pins = check(path, masters)
        for failure in failures:
            print(f"FAIL: {failure}")
        result = "FAIL" if failures else "PASS"
        faults = f"{len(failures)} fault" + ("" if len(failures) == 1 else "s")
        print(f"sram ties {result}: {path}: {srams} SRAMs, {pins} port-1 pins checked, {faults}")
        status |= bool(failures)
    sys.exit(status)


if __name__ == "__main__":
    main()
