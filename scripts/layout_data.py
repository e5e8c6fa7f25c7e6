"""Readers for the DEF, LEF and outline figures that the flow's own checks use."""
import re
from pathlib import Path

FILL_OR_DECAP = re.compile(r"__(fill|decap|fakediode)_")


def read_lef_sizes(paths):
    """{master: (width, height, class)} in um."""
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+(\w+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


def read_outline(path):
    """The Tcl variables that flow/outline.py wrote."""
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split(None, 2)
        if len(words) == 3 and words[0] == "set":
            value = words[2].strip("{}").split()
            figures[words[1]] = [float(v) for v in value] if len(value) > 1 else float(value[0])
    return figures


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text).group(1)
        points = [tuple(int(v) / self.units for v in p) for p in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
        if len(points) == 2:
            (x0, y0), (x1, y1) = points
            points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        self.die = points
        self.rows = [(int(x) / self.units, int(y) / self.units) for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+)", text, re.M)]
        self.components = []
        section = self._section(text, "COMPONENTS")
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)([^;]*);", section):
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
            if place:
                self.components.append((match.group(1), match.group(2), int(place.group(2)) / self.units,
                                        int(place.group(3)) / self.units, place.group(4)))
            else:
                self.components.append((match.group(1), match.group(2), None, None, None))
        self.pins = {}
        for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET\s+\S+(.*?)(?=\n\s*-\s|\Z)", self._section(text, "PINS"), re.S):
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2))
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(2))
            if re.search(r"\+\s+(SPECIAL|USE\s+(POWER|GROUND))", match.group(2)):
                continue
            if layer and place:
                x, y = int(place.group(1)) / self.units, int(place.group(2)) / self.units
                box = [int(v) / self.units for v in layer.groups()[1:]]
                self.pins[match.group(1)] = (layer.group(1), x + box[0], y + box[1], x + box[2], y + box[3])
            else:
                self.pins[match.group(1)] = None
        self.nets = {}
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", self._section(text, "NETS"), re.S | re.M):
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
            layers = set(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\w+)", match.group(2)))
            self.nets[match.group(1)] = (connections, layers)
        self.special_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD)\s+(met\d|li1)", self._section(text, "SPECIALNETS")))

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def inset(points, margin_x, margin_y):
    """A rectilinear polygon shrunk by its margins, edge by edge."""
    if sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1])) < 0:
        points = points[::-1]
    edges = []
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if y0 == y1:
            edges.append(("h", y0 + (margin_y if x1 > x0 else -margin_y)))
        else:
            edges.append(("v", x0 + (-margin_x if y1 > y0 else margin_x)))
    corners = []
    for index, edge in enumerate(edges):
        previous = edges[index - 1]
        horizontal, vertical = (edge, previous) if edge[0] == "h" else (previous, edge)
        corners.append((vertical[1], horizontal[1]))
    return corners


def core_polygon(layout):
    margin_x = min(x for x, _ in layout.rows) - min(x for x, _ in layout.die)
    margin_y = min(y for _, y in layout.rows) - min(y for _, y in layout.die)
    return inset(layout.die, margin_x, margin_y)


def point_in_polygon(x, y, points):
    inside = False
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            inside = not inside
    return inside


def areas(layout, sizes):
    """Standard-cell area (taps, tree and repair buffers in, fill and decap out), macro area, core area."""
    cells = macros = 0.0
    for name, master, x, y, orient in layout.components:
        if master not in sizes:
            raise SystemExit(f"no LEF for {master}")
        width, height, kind = sizes[master]
        if kind == "BLOCK":
            macros += width * height
        elif not FILL_OR_DECAP.search(master):
            cells += width * height
    return cells, macros, polygon_area(core_polygon(layout))
