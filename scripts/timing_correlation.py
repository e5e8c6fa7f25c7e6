#!/usr/bin/env python3
"""Tables of the flow's timing of a routed layout beside sign-off's reports of the same layout.

'pairs' reads sign-off's setup report at the slow corner and hold report at the fast one in each mode and
writes the launch and end pin of every path, for the timing sessions to follow. 'table' puts the
sessions' paths, endpoints, clock arrivals and parasitics beside sign-off's and writes the residual of
each path group and the margin that an ECO must take for it."""

import argparse
import hashlib
import json
import math
import re
import statistics
import subprocess
import sys
from pathlib import Path

# Methods by their session folders: label and meaning
METHODS = {
    "eco": ("a", "the router's extraction (corner rules, no via resistances), parasitics before constraints"),
    "eco_order": ("a'", "a with the constraints read before the parasitics, as the ECO stage reads them"),
    "vias": ("b", "a with the kit's via resistances set before extraction"),
    "def": ("c", "OpenROAD's extraction of the routed DEF with via resistances, as sign-off extracts"),
}
SPEF_METHODS = ("eco", "vias", "def")
CORNERS = {"ss_100C_1v60": ("max", "setup"), "ff_n40C_1v95": ("min", "hold")}
MODES = ("func", "shift")
CLOCKS = ("core_clk", "axi_clk")
WORST_COUNT = 20
# Endpoints within this much of a mode's worst sign-off slack count as near-critical, in ns
NEAR_WINDOW = 0.5
# Margins are rounded up to this step, in ns
MARGIN_STEP = 0.01

PIN_LINE = re.compile(r"^\s*(?:[-\d.]+\s+){1,5}[\^v] (\S+) \(([^)]*)\)\s*$")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
TIME_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+data (arrival|required) time\s*$")


class ReportError(Exception):
    pass


def read_lines(path, what):
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{path}: no such {what}")
    return path.read_text().splitlines()


# Sign-off's reports

def parse_paths(path, side):
    """Paths of a report_checks report in full_clock_expanded form, each with its startpoint, launch pin,
    end pin, group, slack, data arrival and required time. A report that ends inside a path, a path
    without one of these or of the other side (max or min), or a report with no path is refused."""
    paths = []
    current = None
    for number, line in enumerate(read_lines(path, "report"), 1):
        where = f"{path}:{number}"
        if line.startswith("Startpoint: "):
            if current is not None:
                raise ReportError(f"{where}: a new path inside an unfinished one")
            fields = line.split(None, 2)
            current = {"start": fields[1], "pins": [], "kind": fields[2] if len(fields) > 2 else None,
                       "times": {}}
            continue
        if current is None:
            if line.startswith("No paths"):
                raise ReportError(f"{where}: the report found no paths")
            continue
        stripped = line.strip()
        if current["kind"] is None and stripped.startswith("("):
            current["kind"] = stripped
        elif line.startswith("Endpoint: "):
            current["end"] = line.split()[1]
        elif line.startswith("Path Group: "):
            current["group"] = line[len("Path Group: "):].strip()
        elif line.startswith("Path Type: "):
            current["type"] = line.split()[2]
        elif TIME_LINE.match(line):
            value, kind = TIME_LINE.match(line).groups()
            current["times"].setdefault(kind, float(value))
        elif "arrival" not in current["times"]:
            match = PIN_LINE.match(line)
            if match:
                current["pins"].append(match.group(1))
        match = SLACK_LINE.match(line)
        if match:
            finish_path(current, float(match.group(1)), where)
            if current["type"] != side:
                raise ReportError(f"{where}: a {current['type']} path in a report of {side} paths")
            paths.append(current)
            current = None
    if current is not None:
        raise ReportError(f"{path}: the report ends inside the path from {current['start']}")
    if not paths:
        raise ReportError(f"{path}: no paths")
    return paths


def finish_path(path, slack, where):
    for key in ("end", "group", "type", "kind"):
        if path.get(key) is None:
            raise ReportError(f"{where}: the path from {path['start']} has no {key} line")
    for kind in ("arrival", "required"):
        if kind not in path["times"]:
            raise ReportError(f"{where}: the path from {path['start']} has no data {kind} time")
    if not path["pins"]:
        raise ReportError(f"{where}: the path from {path['start']} lists no pins")
    path["slack"] = slack
    path["arrival"] = path["times"]["arrival"]
    path["required"] = path["times"]["required"]
    path["end_pin"] = path["pins"][-1]
    if path["kind"].startswith("(input port"):
        path["launch"] = path["start"]
    else:
        own = [pin for pin in path["pins"] if pin.rsplit("/", 1)[0] == path["start"]]
        if not own:
            raise ReportError(f"{where}: no pin of the startpoint {path['start']} in its path")
        path["launch"] = own[0]


def parse_facts(path, side):
    """Sign-off's table of one timing session: worst slack by endpoint (the table has a row for each
    group that times an endpoint), clock arrival by register and the reference pin of each clock. Each
    kind must be there, and every row of it readable."""
    endpoints = {}
    sinks = {}
    references = {}
    for number, line in enumerate(read_lines(path, "table"), 1):
        fields = line.split("\t")
        where = f"{path}:{number}"
        try:
            if fields[0] == "slack":
                if len(fields) != 7:
                    raise ValueError(f"{len(fields)} fields")
                slack = float(fields[4])
                if fields[1] == side and (fields[5] not in endpoints or slack < endpoints[fields[5]][0]):
                    endpoints[fields[5]] = (slack, instance_of(fields[6]))
            elif fields[0] == "sink":
                if len(fields) != 4:
                    raise ValueError(f"{len(fields)} fields")
                sinks[(fields[1], fields[2])] = float(fields[3])
            elif fields[0] == "reference":
                if len(fields) != 4:
                    raise ValueError(f"{len(fields)} fields")
                references[fields[1]] = (fields[2], float(fields[3]))
        except ValueError as error:
            raise ReportError(f"{where}: unreadable {fields[0]} row ({error})") from None
    for kind, found in (("endpoint slack", endpoints), ("register clock arrival", sinks)):
        if not found:
            raise ReportError(f"{path}: no {kind} rows")
    for clock in CLOCKS:
        if clock not in references:
            raise ReportError(f"{path}: no reference pin of {clock}")
    return endpoints, sinks, references


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


# The flow's sessions

def parse_rows(path):
    """Paths of a session as group, slack, start pin, end pin, arrival and required time."""
    rows = []
    for number, line in enumerate(read_lines(path, "table"), 1):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError(f"{len(fields)} fields")
            rows.append({"group": fields[0], "slack": float(fields[1]), "start": instance_of(fields[2]),
                         "end_pin": fields[3], "arrival": float(fields[4]), "required": float(fields[5])})
        except ValueError as error:
            raise ReportError(f"{path}:{number}: unreadable row ({error})") from None
    if not rows:
        raise ReportError(f"{path}: no paths")
    return rows


def parse_sinks(path):
    sinks = {}
    for number, line in enumerate(read_lines(path, "table"), 1):
        fields = line.split("\t")
        if len(fields) != 3:
            raise ReportError(f"{path}:{number}: unreadable row")
        sinks[(fields[0], fields[1])] = float(fields[2])
    if not sinks:
        raise ReportError(f"{path}: no registers")
    return sinks


def parse_session(path):
    lines = read_lines(path, "summary")
    if not lines or lines[-1] != "end":
        raise ReportError(f"{path}: the summary is cut short")
    session = {"reference": {}, "mean": {}}
    for line in lines[:-1]:
        fields = line.split()
        if fields[0] == "reference" and len(fields) == 4:
            session["reference"][fields[1]] = (fields[2], float(fields[3]))
        elif fields[0] == "mean" and len(fields) == 3:
            session["mean"][fields[1]] = float(fields[2])
        elif fields[0] == "worst" and len(fields) == 3:
            session["worst"] = float(fields[2])
        elif fields[0] in ("database", "spef", "constraints", "order", "counts"):
            session[fields[0]] = " ".join(fields[1:])
        else:
            raise ReportError(f"{path}: unreadable line: {line}")
    for clock in CLOCKS:
        if clock not in session["reference"] or clock not in session["mean"]:
            raise ReportError(f"{path}: no reference pin or mean arrival of {clock}")
    if "worst" not in session:
        raise ReportError(f"{path}: no worst slack")
    return session


def load_session(folder):
    session = parse_session(folder / "session.txt")
    session["worst_paths"] = parse_rows(folder / "worst.tsv")
    session["pairs"] = parse_rows(folder / "pairs.tsv")
    session["sinks"] = parse_sinks(folder / "sinks.tsv")
    endpoints = {}
    for row in parse_rows(folder / "endpoints.tsv"):
        if row["end_pin"] not in endpoints or row["slack"] < endpoints[row["end_pin"]]["slack"]:
            endpoints[row["end_pin"]] = row
    session["endpoints"] = endpoints
    return session


def spef_nets(path):
    """Wire capacitance (pF) and resistance (ohm) of every net of a SPEF, by name without escapes."""
    lines = read_lines(path, "SPEF")
    units = {line.split()[0]: line.split()[1:] for line in lines[:20] if line.startswith(("*C_UNIT", "*R_UNIT"))}
    if units.get("*C_UNIT") != ["1", "PF"] or units.get("*R_UNIT") != ["1", "OHM"]:
        raise ReportError(f"{path}: units {units}, expected 1 PF and 1 OHM")
    names = {}
    nets = {}
    current = None
    in_resistance = False
    for line in lines:
        if line.startswith("*D_NET"):
            key, capacitance = line.split()[1:3]
            current = [float(capacitance), 0.0]
            nets[names.get(key, key).replace("\\", "")] = current
            in_resistance = False
        elif line.startswith("*RES"):
            in_resistance = True
        elif line.startswith("*END"):
            current = None
            in_resistance = False
        elif line.startswith("*") and line[1:2].isdigit() and current is None:
            key, name = line.split(None, 1)
            names[key] = name.strip()
        elif line.startswith("*"):
            in_resistance = False
        elif in_resistance and current is not None:
            fields = line.split()
            if len(fields) >= 4:
                current[1] += float(fields[3])
    if not nets:
        raise ReportError(f"{path}: no nets")
    return nets


def spef_differences(first, second):
    """Lines that differ between two SPEFs, the date line aside."""
    one = [line for line in read_lines(first, "SPEF") if not line.startswith("*DATE")]
    two = [line for line in read_lines(second, "SPEF") if not line.startswith("*DATE")]
    return sum(1 for a, b in zip(one, two) if a != b) + abs(len(one) - len(two))


# Tables

def signed(value):
    return "-" if value is None else f"{value:+.4f}"


def plain(value):
    return "-" if value is None else f"{value:.4f}"


def render(header, rows, aligns=None):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    aligns = aligns or ["<"] + [">"] * (len(header) - 1)
    lines = []
    for row in [header] + rows:
        cells = [f"{str(cell):{align}{width}}" for cell, align, width in zip(row, aligns, widths)]
        lines.append("  " + "  ".join(cells).rstrip())
    return lines


def module_of(pin):
    name = instance_of(pin)
    if name.startswith("spare_"):
        return "spare flops"
    return re.split(r"[.\[]", name)[0]


def margin_of(worst):
    if worst <= 0:
        return 0.0
    return math.ceil(round(worst / MARGIN_STEP, 6)) * MARGIN_STEP


def git_commit():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "outside a git checkout"
    return commit + (" with uncommitted changes" if changed else "")


def check_layout(args, signoff):
    report = json.loads(read_text(signoff / "report.json"))
    if report.get("name") != args.signoff_name:
        raise ReportError(f"{signoff}/report.json: a run of {report.get('name')}, not of {args.signoff_name}")
    if not Path(args.def_file).is_file():
        raise ReportError(f"{args.def_file}: no such DEF")
    digest = hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest()
    inputs = report.get("inputs", {})
    if inputs.get(args.def_key) != digest:
        raise ReportError(f"{signoff}/report.json: {args.def_key} has SHA-256 {inputs.get(args.def_key)}, "
                          f"the routed DEF {args.def_file} {digest}: not the same layout")
    return report, digest


def figure(figures, name):
    if not isinstance(figures.get(name), (int, float)):
        raise ReportError(f"sign-off's report.json has no figure {name}")
    return figures[name]


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{path}: no such file")
    return path.read_text()


def table(args):
    signoff = Path(args.signoff)
    sessions_dir = Path(args.sessions)
    report, digest = check_layout(args, signoff)
    figures = report.get("figures", {})

    data = {}
    for corner, (side, check) in CORNERS.items():
        for mode in MODES:
            folder = signoff / "timing" / mode / corner
            endpoints, sinks, references = parse_facts(folder / "sta.tsv", side)
            data[mode, corner] = {
                "paths": parse_paths(folder / f"{check}.rpt", side),
                "endpoints": endpoints, "sinks": sinks, "references": references,
                "sessions": {method: load_session(sessions_dir / method / f"{mode}_{corner}") for method in METHODS},
            }

    out = [f"# Timing correlation of {args.layout} with sign-off, written by make {args.target} at commit "
           f"{git_commit()} from {args.database} and the sign-off run {signoff}; write it again, never edit it.",
           ""]
    out += layout_section(args, report, digest, figures)
    out += methods_section(args)
    out += parasitics_section(sessions_dir, signoff)
    out += clocks_section(data, figures)
    residuals = {}
    for corner, (side, check) in CORNERS.items():
        for mode in MODES:
            out += paths_section(data[mode, corner], mode, corner, check)
    out += residual_section(data, residuals)
    out += extreme_section(data)
    out += margin_section(residuals)
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"wrote {args.out}")


def layout_section(args, report, digest, figures):
    lines = ["Layout", "------", ""]
    lines.append(f"  database     {args.database}")
    lines.append(f"  routed DEF   {args.def_file}, SHA-256 {digest}, the DEF that the sign-off run timed")
    lines.append(f"  sign-off     {report.get('name')} {report.get('verdict')}; setup "
                 f"{figure(figures, 'setup_slack_func_ss_100C_1v60_ns'):.6f} ns func and "
                 f"{figure(figures, 'setup_slack_shift_ss_100C_1v60_ns'):.6f} ns shift at ss_100C_1v60, hold "
                 f"{figure(figures, 'hold_slack_func_ff_n40C_1v95_ns'):.6f} ns at ff_n40C_1v95")
    return lines + [""]


def methods_section(args):
    lines = ["Methods", "-------", ""]
    lines += [f"  {label:3s} {text}" for label, text in METHODS.values()]
    lines += ["", "  Every session is one mode at one corner in the router's timer, with the ECO stage's cell and",
              "  SRAM views and the mode's constraints. The paths of sign-off's reports are timed again in each",
              "  session from their launch pin to their end pin.", ""]
    return lines


NET_CLASSES = ((0.005, "under 5 fF"), (0.020, "5 to 20 fF"), (0.060, "20 to 60 fF"), (None, "over 60 fF"))


def parasitics_section(sessions_dir, signoff):
    lines = ["Parasitics", "----------", ""]
    rows = []
    class_rows = []
    differences = {}
    for corner in CORNERS:
        nets = {method: spef_nets(sessions_dir / "spef" / f"{method}_{corner}.spef") for method in SPEF_METHODS}
        nets["signoff"] = spef_nets(signoff / "parasitics" / f"{corner}.spef")
        reference = [sum(values[index] for values in nets["signoff"].values()) for index in (0, 1)]
        for method, found in nets.items():
            label = METHODS[method][0] if method in METHODS else "sign-off"
            capacitance, resistance = [sum(values[index] for values in found.values()) for index in (0, 1)]
            rows.append([corner, label, len(found), f"{capacitance:.3f}", f"{resistance / 1000:.3f}",
                         f"{100 * (capacitance / reference[0] - 1):+.2f}%",
                         f"{100 * (resistance / reference[1] - 1):+.2f}%"])
        differences[corner] = spef_differences(sessions_dir / "spef" / f"def_{corner}.spef",
                                               signoff / "parasitics" / f"{corner}.spef")
        low = 0.0
        for high, title in NET_CLASSES:
            names = [name for name, (capacitance, resistance) in nets["def"].items()
                     if capacitance >= low and (high is None or capacitance < high) and resistance > 0]
            row = [corner, title, len(names)]
            for method in ("eco", "vias"):
                shared = [name for name in names if name in nets[method]]
                if len(shared) != len(names):
                    raise ReportError(f"{METHODS[method][0]}'s SPEF at {corner} lacks {len(names) - len(shared)} "
                                      f"nets of c's")
                for index in (0, 1):
                    row.append(f"{statistics.median(nets[method][n][index] / nets['def'][n][index] for n in names):.3f}")
            class_rows.append(row)
            low = high
    lines += ["  Every net of each SPEF:", ""]
    lines += render(["corner", "method", "nets", "C pF", "R kohm", "C vs so", "R vs so"], rows,
                    ["<", "<", ">", ">", ">", ">", ">"])
    lines.append("")
    for corner, count in differences.items():
        lines.append(f"  c's SPEF and sign-off's, the date line aside, differ in {count} lines at {corner}.")
    lines += ["", "  Each net against c, median ratio by the net's capacitance in c:", ""]
    lines += render(["corner", "nets of c", "count", "a C", "a R", "b C", "b R"], class_rows,
                    ["<", "<", ">", ">", ">", ">", ">"])
    return lines + [""]


def clocks_section(data, figures):
    lines = ["Clock arrival at the registers and the port budgets' reference pin (ns)",
             "-----------------------------------------------------------------------", ""]
    rows = []
    for corner in CORNERS:
        for mode in MODES:
            entry = data[mode, corner]
            for clock in CLOCKS:
                signoff_mean = figure(figures, f"clock_arrival_{clock}_{mode}_{corner}_ns")
                row = [corner, mode, clock]
                for method in METHODS:
                    row.append(f"{entry['sessions'][method]['mean'][clock] - signoff_mean:+.4f}")
                row.append(f"{signoff_mean:.4f}")
                rows.append(row)
    lines += ["  Mean arrival, each method less sign-off's:", ""]
    lines += render(["corner", "mode", "clock"] + [METHODS[m][0] for m in METHODS] + ["sign-off"], rows,
                    ["<", "<", "<"] + [">"] * (len(METHODS) + 1))
    rows = []
    for corner in CORNERS:
        entry = data["func", corner]
        for clock in CLOCKS:
            pin, arrival = entry["references"][clock]
            rows.append([corner, clock, "sign-off", pin, f"{arrival:.4f}", ""])
            for method in METHODS:
                session = entry["sessions"][method]
                own_pin, own_arrival = session["reference"][clock]
                rows.append([corner, clock, METHODS[method][0], own_pin, f"{own_arrival:.4f}",
                             f"{own_arrival - session['mean'][clock]:+.4f}"])
    lines += ["", "  Reference pin of the port budgets (functional constraints), its arrival and its offset from",
              "  the same session's mean; the shift constraints choose the same pins:", ""]
    lines += render(["corner", "clock", "method", "reference pin", "arrival", "off mean"], rows,
                    ["<", "<", "<", "<", ">", ">"])
    for corner in CORNERS:
        for mode in MODES:
            entry = data[mode, corner]
            for method in METHODS:
                for clock in CLOCKS:
                    if entry["sessions"][method]["reference"][clock][0] != \
                            data["func", corner]["sessions"][method]["reference"][clock][0]:
                        lines.append(f"  note: {METHODS[method][0]} chooses another {clock} pin in {mode} at {corner}")
    rows = []
    for corner in CORNERS:
        entry = data["func", corner]
        groups = {}
        for key, arrival in entry["sinks"].items():
            groups.setdefault((key[0], module_of(key[1])), []).append(key)
        for (clock, module), keys in sorted(groups.items()):
            row = [corner, clock, module, len(keys)]
            for method in METHODS:
                sinks = entry["sessions"][method]["sinks"]
                missing = [key for key in keys if key not in sinks]
                if missing:
                    raise ReportError(f"{METHODS[method][0]} at {corner} has no arrival at {missing[0][1]}")
                offsets = [sinks[key] - entry["sinks"][key] for key in keys]
                row.append(f"{statistics.mean(offsets):+.4f}")
            rows.append(row)
    lines += ["", "  Arrival at each register's clock pin, each method less sign-off's, mean by module:", ""]
    lines += render(["corner", "clock", "module", "registers"] + [METHODS[m][0] for m in METHODS], rows,
                    ["<", "<", "<"] + [">"] * (len(METHODS) + 1))
    rows = []
    for corner in CORNERS:
        entry = data["func", corner]
        for clock in CLOCKS:
            keys = [key for key in entry["sinks"] if key[0] == clock]
            row = [corner, clock, len(keys)]
            for method in METHODS:
                sinks = entry["sessions"][method]["sinks"]
                offsets = [sinks[key] - entry["sinks"][key] for key in keys]
                row.append(f"{min(offsets):+.4f} {max(offsets):+.4f}")
            rows.append(row)
    lines += ["", "  The same, least and most over every register of the clock:", ""]
    lines += render(["corner", "clock", "registers"] + [METHODS[m][0] for m in METHODS], rows,
                    ["<", "<", ">"] + [">"] * len(METHODS))
    return lines + [""]


def path_key(start, end_pin):
    return start, end_pin


def paths_section(entry, mode, corner, check):
    """Sign-off's paths and the worst of every method, with each method's slack where it has one."""
    signoff_paths = entry["paths"]
    sessions = entry["sessions"]
    rows = {}
    for path in signoff_paths:
        key = path_key(path["start"], path["end_pin"])
        rows[key] = {"group": path["group"], "signoff": path["slack"], "reported": True}
    for method, session in sessions.items():
        ranked = sorted(session["worst_paths"], key=lambda row: row["slack"])[:WORST_COUNT]
        for row in ranked:
            rows.setdefault(path_key(row["start"], row["end_pin"]), {"group": row["group"], "reported": False})
    for index, path in enumerate(signoff_paths):
        key = path_key(path["start"], path["end_pin"])
        for method, session in sessions.items():
            pair = session["pairs"][index]
            if path_key(pair["start"], pair["end_pin"]) != key:
                raise ReportError(f"{METHODS[method][0]}'s path {index + 1} in {mode} at {corner} runs from "
                                  f"{pair['start']} to {pair['end_pin']}, not from {key[0]} to {key[1]}")
            rows[key][method] = pair["slack"]
    for key, row in rows.items():
        for method, session in sessions.items():
            if method in row:
                continue
            found = [path for path in session["worst_paths"] if path_key(path["start"], path["end_pin"]) == key]
            endpoint = session["endpoints"].get(key[1])
            if found:
                row[method] = found[0]["slack"]
            elif endpoint is not None and endpoint["start"] == key[0]:
                row[method] = endpoint["slack"]
        if not row["reported"]:
            slack, start = entry["endpoints"].get(key[1], (None, None))
            if start == key[0]:
                row["signoff"] = slack
    ordered = sorted(rows.items(), key=lambda item: min(value for name, value in item[1].items()
                                                         if name in METHODS or name == "signoff"))
    table_rows = []
    for (start, end_pin), row in ordered:
        signoff_slack = row.get("signoff")
        table_rows.append([row["group"]] + [plain(row.get(method)) for method in METHODS] +
                          [plain(signoff_slack) + ("*" if row["reported"] else ""),
                           signed(None if signoff_slack is None or "eco" not in row else row["eco"] - signoff_slack),
                           signed(None if signoff_slack is None or "def" not in row else row["def"] - signoff_slack),
                           f"{start} -> {end_pin}"])
    title = f"{check.capitalize()} paths, {mode} at {corner} (slack in ns)"
    lines = [title, "-" * len(title), ""]
    lines += [f"  Sign-off's reported paths (*), timed again in every session, and the {WORST_COUNT} worst of each",
              "  method. A method's figure or sign-off's for another's path is the worst path to that endpoint",
              "  where it starts at the same point, else '-'.", ""]
    lines += render(["group"] + [METHODS[m][0] for m in METHODS] + ["sign-off", "a-so", "c-so", "path"],
                    table_rows, ["<"] + [">"] * (len(METHODS) + 3) + ["<"])
    worst = [f"{METHODS[m][0]} {sessions[m]['worst']:+.4f}" for m in METHODS]
    signoff_worst = min(path["slack"] for path in signoff_paths)
    lines += ["", f"  Worst {check} slack: " + ", ".join(worst) + f", sign-off {signoff_worst:+.4f}", ""]
    return lines


def residual_section(data, residuals):
    """The flow's slack less sign-off's, by check and group: over sign-off's reported paths and over every
    endpoint of both modes. Positive is optimistic."""
    lines = ["Residual by path group: the flow's slack less sign-off's (ns, positive is optimistic)",
             "--------------------------------------------------------------------------------------", ""]
    rows = []
    for corner, (side, check) in CORNERS.items():
        by_group = {}
        for mode in MODES:
            entry = data[mode, corner]
            for index, path in enumerate(entry["paths"]):
                for method, session in entry["sessions"].items():
                    value = session["pairs"][index]["slack"] - path["slack"]
                    by_group.setdefault((path["group"], method, "paths"), []).append(value)
            near = min(slack for slack, _ in entry["endpoints"].values()) + NEAR_WINDOW
            for method, session in entry["sessions"].items():
                for end_pin, row in session["endpoints"].items():
                    if end_pin not in entry["endpoints"]:
                        raise ReportError(f"sign-off times no {side} check at {end_pin} ({mode}, {corner})")
                    signoff_slack = entry["endpoints"][end_pin][0]
                    value = row["slack"] - signoff_slack
                    by_group.setdefault((row["group"], method, "endpoints"), []).append(value)
                    if signoff_slack <= near:
                        by_group.setdefault((row["group"], method, "near"), []).append(value)
                missing = [pin for pin in entry["endpoints"] if pin not in session["endpoints"]]
                if missing:
                    raise ReportError(f"{METHODS[method][0]} times no {side} check at {missing[0]} ({mode}, {corner})")
        groups = sorted({group for group, _, _ in by_group})
        for group in groups:
            for scope in ("paths", "near", "endpoints"):
                if (group, "eco", scope) not in by_group:
                    continue
                row = [check, group, scope, len(by_group[group, "eco", scope])]
                for method in METHODS:
                    values = by_group[group, method, scope]
                    row += [f"{max(values):+.4f}", f"{statistics.median(values):+.4f}"]
                    residuals.setdefault((check, group, method, scope), values)
                rows.append(row)
    header = ["check", "group", "over", "count"]
    for method in METHODS:
        label = METHODS[method][0]
        header += [f"{label} worst", f"{label} typ"]
    lines += render(header, rows, ["<", "<", "<"] + [">"] * (len(header) - 3))
    lines += ["", "  'paths' are sign-off's reported paths of both modes and 'endpoints' the worst path to every",
              "  endpoint of both modes, grouped as the flow's timer groups them, with set_max_delay paths as",
              f"  sign-off's 'path delay'. 'near' are the endpoints within {NEAR_WINDOW} ns of the mode's worst sign-off",
              "  slack. Worst is the most optimistic residual, typ the median.", ""]
    return lines


def extreme_section(data):
    """The endpoints that a reads furthest above sign-off, and those that c reads furthest below it,
    where both read the same SPEF."""
    lines = ["Endpoints furthest from sign-off (ns)", "-------------------------------------", ""]
    rows = []
    for method, title, sign in (("eco", "above", -1), ("def", "below", 1)):
        for corner, (side, check) in CORNERS.items():
            for mode in MODES:
                entry = data[mode, corner]
                endpoints = entry["sessions"][method]["endpoints"]
                ranked = sorted(endpoints.items(),
                                key=lambda item: sign * (item[1]["slack"] - entry["endpoints"][item[0]][0]))
                for end_pin, row in ranked[:3]:
                    signoff_slack = entry["endpoints"][end_pin][0]
                    rows.append([f"{METHODS[method][0]} {title}", check, mode, row["group"], f"{row['slack']:.4f}",
                                 f"{signoff_slack:.4f}", f"{row['slack'] - signoff_slack:+.4f}", end_pin])
    lines += render(["method", "check", "mode", "group", "slack", "sign-off", "less so", "endpoint"], rows,
                    ["<", "<", "<", "<", ">", ">", ">", "<"])
    return lines + [""]


def margin_section(residuals):
    lines = ["Margin for an ECO on a released layout (ns)", "-------------------------------------------", ""]
    rows = []
    checks = [check for _, check in CORNERS.values()]
    for (check, group, method, scope), values in sorted(residuals.items(), key=lambda item: checks.index(item[0][0])):
        if method != "eco" or scope != "endpoints":
            continue
        worst = max(max(values), max(residuals[check, group, "eco_order", scope]))
        rows.append([check, group, f"{worst:+.4f}", f"{margin_of(worst):.2f}"])
    lines += render(["check", "group", "worst a or a'", "margin"], rows, ["<", "<", ">", ">"])
    lines += ["", f"  The margin is the most optimistic residual of a or a' over every endpoint of the group in",
              f"  both modes, rounded up to {MARGIN_STEP:.2f} ns; a group that the flow reads pessimistic takes none.",
              ""]
    return lines


def write_pairs(args):
    signoff = Path(args.signoff)
    out = Path(args.out_dir)
    out.mkdir(parents=True, exist_ok=True)
    for corner, (side, check) in CORNERS.items():
        for mode in MODES:
            folder = signoff / "timing" / mode / corner
            paths = parse_paths(folder / f"{check}.rpt", side)
            parse_facts(folder / "sta.tsv", side)
            with open(out / f"{mode}_{corner}.txt", "w") as handle:
                for path in paths:
                    handle.write(f"{path['launch']}\t{path['end_pin']}\n")
            print(f"{folder / (check + '.rpt')}: {len(paths)} paths")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    pairs = commands.add_parser("pairs")
    pairs.add_argument("--signoff", required=True, help="sign-off's run folder")
    pairs.add_argument("--out-dir", required=True)
    tables = commands.add_parser("table")
    tables.add_argument("--signoff", required=True, help="sign-off's run folder")
    tables.add_argument("--sessions", required=True, help="folder of the flow's SPEFs and timing sessions")
    tables.add_argument("--database", required=True)
    tables.add_argument("--def-file", required=True, help="the routed DEF")
    tables.add_argument("--def-key", required=True, help="the DEF's name among sign-off's inputs")
    tables.add_argument("--signoff-name", required=True, help="the configuration that the run must be of")
    tables.add_argument("--target", required=True, help="the make target, for the first line")
    tables.add_argument("--layout", default="2.2 rev A", help="the layout's release and revision, for the first line")
    tables.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        {"pairs": write_pairs, "table": table}[args.command](args)
    except ReportError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
