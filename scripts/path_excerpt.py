#!/usr/bin/env python3
"""Worst setup and hold path of each mode and corner in a sign-off run's timing reports."""
import argparse
import json
import os
import re
import sys
from pathlib import Path

CHECKS = (("setup", "setup.rpt", "max"), ("hold", "hold.rpt", "min"))
DATA_LINES = 6

POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$")
NOTE = re.compile(r"^\s+\((.*)\)$")
FIELD = re.compile(r"^Path (Group|Type): (.+)$")
HEADER = re.compile(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$")
RULE = re.compile(r"^-+$")
ROW = re.compile(r"^(?P<numbers>(?:\s+-?\d+(?:\.\d+)?){1,5})(?:\s+(?P<edge>[\^v]))?\s+(?P<text>[^\s\d-].*)$")
SLACK = re.compile(r"^slack \((MET|VIOLATED)\)$")


class ReportError(Exception):
    pass


def read_paths(report):
    """Every path of a report, each a dict of its points, group, type, rows and slack."""
    if not report.is_file():
        raise ReportError(f"{report}: missing")
    paths = []
    path = None
    last = None
    for number, line in enumerate(report.read_text().splitlines(), 1):
        where = f"{report}:{number}"
        match = POINT.match(line)
        if match:
            kind = match.group(1).lower()
            if kind == "startpoint":
                if path is not None:
                    raise ReportError(f"{where}: new path before the slack of the one at line {path['line']}")
                path = {"file": report, "line": number, "arrival": [], "required": [], "section": "head"}
            elif path is None or "startpoint" not in path:
                raise ReportError(f"{where}: endpoint without a startpoint")
            path[kind] = match.group(2)
            path[kind + "_note"] = match.group(3) or ""
            last = kind
            continue
        match = NOTE.match(line)
        if match and path is not None and last in ("startpoint", "endpoint") and not path[last + "_note"]:
            path[last + "_note"] = match.group(1)
            continue
        last = None
        if not line.strip():
            if path is not None and path["section"] == "arrival" and path["arrival"]:
                raise ReportError(f"{where}: arrival section ends without a data arrival time")
            continue
        if path is None:
            raise ReportError(f"{where}: outside a path: {line.strip()[:60]}")
        match = FIELD.match(line)
        if match:
            path[match.group(1).lower()] = match.group(2)
            continue
        if HEADER.match(line):
            path["section"] = "arrival"
            continue
        if RULE.match(line):
            continue
        match = ROW.match(line)
        if not match or path["section"] == "head":
            raise ReportError(f"{where}: not understood: {line.strip()[:60]}")
        numbers = [float(value) for value in match.group("numbers").split()]
        row = {"delay": numbers[-2] if len(numbers) > 1 else None, "time": numbers[-1],
               "edge": match.group("edge") or "", "text": match.group("text")}
        if SLACK.match(row["text"]):
            missing = [key for key in ("endpoint", "group", "type", "arrived", "required_time") if key not in path]
            if missing:
                raise ReportError(f"{where}: slack of a path without {', '.join(missing)}")
            path["slack"] = row["time"]
            path["state"] = SLACK.match(row["text"]).group(1)
            path["slack_row"] = row
            paths.append(path)
            path = None
        elif row["text"] == "data arrival time":
            if path["section"] == "arrival":
                path["arrived"] = row["time"]
                path["section"] = "required"
        elif row["text"] == "data required time":
            if path["section"] == "required":
                path["required_time"] = row["time"]
                path["section"] = "summary"
        elif path["section"] in ("arrival", "required"):
            path[path["section"]].append(row)
        else:
            raise ReportError(f"{where}: row after the required time: {line.strip()[:60]}")
    if path is not None:
        raise ReportError(f"{report}: the path at line {path['line']} has no slack (truncated report?)")
    if not paths:
        raise ReportError(f"{report}: no path")
    return paths


def row_text(row):
    delay = f"{row['delay']:9.4f}" if row["delay"] is not None else " " * 9
    return f"    {delay} {row['time']:9.4f} {row['edge'] or ' '} {row['text']}"


def excerpt(path):
    """A few lines of a path: launch, first and last stages, capture clock and the required time."""
    start = path["startpoint"]
    launch = next((index for index, row in enumerate(path["arrival"]) if row["text"].startswith(start)), None)
    if launch is None:
        raise ReportError(f"{path['file']}:{path['line']}: no row of the startpoint {start}")
    data = path["arrival"][launch:]
    if len(data) > DATA_LINES:
        skipped = len(data) - DATA_LINES + 1
        data = data[:3] + [None] + data[-(DATA_LINES - 4):]
    lines = [row_text(row) if row else f"    {'':9} {'':9}   ... {skipped} more" for row in data]
    lines.append(f"    {'':9} {path['arrived']:9.4f}   data arrival time")

    # Capture edge, the endpoint's clock pin and what the check takes off
    required = path["required"]
    pins = [index for index, row in enumerate(required) if row["edge"]]
    kept = required[:1] + ([required[pins[-1]]] if pins else [])
    kept += [row for row in required[(pins[-1] + 1 if pins else 1):]]
    lines += [row_text(row) for row in kept]
    lines.append(f"    {'':9} {path['required_time']:9.4f}   data required time")
    lines.append(row_text(path["slack_row"]))
    return lines


def checkout_path(folder):
    """A folder as seen from the checkout's root, so that the header names no scratch folder."""
    relative = os.path.relpath(Path(folder).absolute(), Path.cwd())
    if relative.startswith(".."):
        raise ReportError(f"{folder}: the run lies outside the checkout")
    return relative


def modes_and_corners(run, figures):
    """(mode, corner) of every timing folder and every slack figure, in the order of the figures."""
    folders = sorted((folder.parent.name, folder.name) for folder in (run / "timing").glob("*/*") if folder.is_dir())
    named = [name[len("setup_slack_"):-len("_ns")] for name in figures
             if name.startswith("setup_slack_") and name.endswith("_ns") and name != "setup_slack_ns"]
    pairs = []
    for name in named:
        match = [pair for pair in folders if f"{pair[0]}_{pair[1]}" == name]
        if not match:
            raise ReportError(f"{run}: figure setup_slack_{name}_ns has no timing folder")
        pairs += [pair for pair in match if pair not in pairs]
    pairs += [pair for pair in folders if pair not in pairs]
    if not pairs:
        raise ReportError(f"{run}/timing: no mode and corner")
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="a sign-off run's folder, holding report.json and timing/")
    parser.add_argument("--commit", required=True, help="the commit that the run was made at")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    run = Path(args.run)

    try:
        report = run / "report.json"
        if not report.is_file():
            raise ReportError(f"{report}: missing")
        summary = json.loads(report.read_text())
        layouts = [name for name in summary.get("inputs", {}) if name.endswith(".def")]
        if not layouts:
            raise ReportError(f"{report}: names no layout")

        header = ["# Worst setup and hold path of each mode and corner in a sign-off run's timing reports.",
                  "# Generated by scripts/path_excerpt.py (make path-excerpt); write it again, never edit it.",
                  f"# Run: {checkout_path(args.run)}, signoff {summary['version']}, configuration {summary['name']}, "
                  f"verdict {summary['verdict']}, at commit {args.commit}",
                  f"# Checks run: {', '.join(summary.get('checks', {})) or 'none'}",
                  *(f"# Layout: {name}, sha256 {summary['inputs'][name][:16]}" for name in layouts),
                  "# Paths: delay and time in ns, edge, pin or step, as the report gives them.",
                  ""]
        lines = []
        table = []
        for mode, corner in modes_and_corners(run, summary.get("figures", {})):
            for check, name, kind in CHECKS:
                report_file = run / "timing" / mode / corner / name
                paths = read_paths(report_file)
                wrong = [path["line"] for path in paths if path["type"] != kind]
                if wrong:
                    raise ReportError(f"{report_file}:{wrong[0]}: path type is not {kind}")
                worst = min(paths, key=lambda path: path["slack"])
                table.append((mode, corner, check, worst))
                lines.append(f"{mode} {corner} {check}: {worst['slack']:+.4f} ns ({worst['state']}), "
                             f"path group {worst['group']}")
                lines.append(f"  from {worst['startpoint']}" + (f" ({worst['startpoint_note']})" if worst["startpoint_note"] else ""))
                lines.append(f"  to   {worst['endpoint']}" + (f" ({worst['endpoint_note']})" if worst["endpoint_note"] else ""))
                lines += excerpt(worst)
                lines.append("")
    except (ReportError, ValueError, KeyError) as error:
        sys.exit(f"ERROR: {error}")

    summary_lines = ["Mode   Corner         Check  Slack ns  Group         Startpoint -> Endpoint"]
    for mode, corner, check, path in table:
        summary_lines.append(f"{mode:6} {corner:14} {check:6} {path['slack']:+8.4f}  {path['group']:13} "
                             f"{path['startpoint']} -> {path['endpoint']}")
    text = "\n".join(header + summary_lines + [""] + lines).rstrip("\n") + "\n"
    Path(args.out).write_text(text)
    print("\n".join(summary_lines))
    print(f"{args.out}: {len(table)} paths")


if __name__ == "__main__":
    main()
