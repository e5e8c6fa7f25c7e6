#!/usr/bin/env python3
"""Holds the clock reports of scripts/clock_report.tcl to the insertion-delay and skew limits below, and
their mean arrivals to those of an earlier release or of another revision of the same layout."""
import argparse
import re
import sys
from pathlib import Path

# Limits in ns
# Paths between the clocks are timed at core_clk's period, so the means get sign-off's port-register allowance of 300 ps (2% of 13.333 ns is less).
TREE_MEAN_DIFFERENCE = 0.300
# Every flop within that 300 ps of its tree's mean puts the earliest and latest at most 600 ps apart.
TREE_SKEW = 0.600
# An SRAM clock pin gets sign-off's allowance beside macros, 500 ps from its flops' mean (3% of 13.333 ns is less).
SRAM_OFFSET = 0.500

CLOCKS = ("axi_clk", "core_clk")
SRAM_CLOCK = "core_clk"
SRAM_PINS = 8

NUMBER = r"(-?\d+\.\d+)"
LINES = {
    "corner": re.compile(r"corner (\S+)$"),
    "database": re.compile(r"database (\S+)$"),
    "routed": re.compile(r"routed (yes|no)$"),
    "parasitics": re.compile(r"parasitics (placement|extracted \S+ spef \S+)$"),
    "clock": re.compile(rf"clock (\S+) period {NUMBER} flops (\d+) gates (\d+) sram (\d+)$"),
    "latency": re.compile(rf"latency (\S+) (flops|gates|sram) {NUMBER} {NUMBER} {NUMBER}$"),
    "skew": re.compile(rf"skew (\S+) {NUMBER}$"),
    "shared": re.compile(rf"shared (\S+) {NUMBER} (\d+)$"),
    "sram": re.compile(rf"sram (\S+) clock (\S+) latency {NUMBER} launch (\d+) capture (\d+) flops_mean (-?\d+\.\d+|none)$"),
}


class ReportError(Exception):
    pass


def read_report(path):
    """The report as a dictionary; any line out of place makes it unreadable."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error}") from None
    if not lines or lines[-1] != "end":
        raise ReportError(f"{path}: no 'end' line, so the report is cut short")
    report = {"clocks": {}, "sram": []}
    for number, line in enumerate(lines[:-1], 1):
        if line.startswith("#"):
            continue
        kind = line.split(" ", 1)[0]
        match = LINES[kind].match(line) if kind in LINES else None
        if not match:
            raise ReportError(f"{path}:{number}: unreadable line: {line}")
        fields = match.groups()
        if kind in ("corner", "database", "routed", "parasitics"):
            report[kind] = fields[0]
        elif kind == "clock":
            name, period, flops, gates, sram = fields
            report["clocks"][name] = {"period": float(period), "flops": int(flops), "gates": int(gates),
                                      "sram": int(sram), "latency": {}}
        elif kind == "latency":
            name, sinks, low, mean, high = fields
            clock_entry(report, path, name)["latency"][sinks] = (float(low), float(mean), float(high))
        elif kind == "skew":
            clock_entry(report, path, fields[0])["skew"] = float(fields[1])
        elif kind == "shared":
            clock_entry(report, path, fields[0])["shared"] = (float(fields[1]), int(fields[2]))
        else:
            pin, clock, latency, launch, capture, mean = fields
            report["sram"].append({"pin": pin, "clock": clock, "latency": float(latency),
                                   "flops": int(launch) + int(capture), "mean": None if mean == "none" else float(mean)})
    complete(report, path)
    return report


def clock_entry(report, path, name):
    if name not in report["clocks"]:
        raise ReportError(f"{path}: figures for {name} ahead of its clock line")
    return report["clocks"][name]


def complete(report, path):
    """Every figure that the check needs must be present."""
    for key in ("corner", "database", "routed", "parasitics"):
        if key not in report:
            raise ReportError(f"{path}: no {key} line")
    # The arrivals of a routed layout are those of its extracted wires, as sign-off times them.
    if report["routed"] == "yes" and not report["parasitics"].startswith("extracted "):
        raise ReportError(f"{path}: the layout is routed, and the report was made on {report['parasitics']} "
                          f"in place of its extracted parasitics")
    for name in CLOCKS:
        clock = report["clocks"].get(name)
        if clock is None:
            raise ReportError(f"{path}: no figures for {name}")
        if clock["flops"] == 0 or "flops" not in clock["latency"] or "skew" not in clock:
            raise ReportError(f"{path}: {name} has no flop latency or skew")
        if "shared" not in clock:
            raise ReportError(f"{path}: no shared line for {name}, so its shared root is unknown")
    if report["clocks"][SRAM_CLOCK]["sram"] != SRAM_PINS or len(report["sram"]) != SRAM_PINS:
        raise ReportError(f"{path}: {len(report['sram'])} SRAM clock pins reported, not {SRAM_PINS}")
    for sram in report["sram"]:
        if sram["clock"] != SRAM_CLOCK or sram["mean"] is None:
            raise ReportError(f"{path}: {sram['pin']} is on {sram['clock']} with {sram['flops']} flops beside it")


def violations(report):
    corner = report["corner"]
    found = []
    means = {name: report["clocks"][name]["latency"]["flops"][1] for name in CLOCKS}
    difference = abs(means["core_clk"] - means["axi_clk"])
    if difference > TREE_MEAN_DIFFERENCE:
        found.append(f"{corner}: mean latency of core_clk {means['core_clk']:.3f} ns and axi_clk "
                     f"{means['axi_clk']:.3f} ns differ by {difference:.3f} ns, over {TREE_MEAN_DIFFERENCE:.3f}")
    for name in CLOCKS:
        skew = report["clocks"][name]["skew"]
        if skew > TREE_SKEW:
            found.append(f"{corner}: skew of {name} {skew:.3f} ns, over {TREE_SKEW:.3f}")
    for sram in report["sram"]:
        offset = sram["latency"] - sram["mean"]
        if abs(offset) > SRAM_OFFSET:
            found.append(f"{corner}: {sram['pin']} at {sram['latency']:.3f} ns is {offset:+.3f} ns off its "
                         f"{sram['flops']} flops' mean {sram['mean']:.3f} ns, over {SRAM_OFFSET:.3f}")
    return found


def summary(report):
    clocks = report["clocks"]
    offsets = [sram["latency"] - sram["mean"] for sram in report["sram"]]
    parts = [f"{name} mean {clocks[name]['latency']['flops'][1]:.3f} skew {clocks[name]['skew']:.3f}"
             for name in CLOCKS]
    parts.append(f"SRAM pins off their flops {min(offsets):+.3f} to {max(offsets):+.3f}")
    lines = [f"{report['corner']}: " + ", ".join(parts) + " (ns)"]

    # Insertion below the shared root of each tree
    parts = []
    for name in CLOCKS:
        arrival, cells = clocks[name]["shared"]
        below = clocks[name]["latency"]["flops"][1] - arrival
        parts.append(f"{name} {below:.3f} (root {arrival:.3f} in {cells} cells)")
    lines.append(f"{report['corner']}: insertion below the shared root, " + ", ".join(parts) + " (ns)")
    return lines


def by_corner(paths, role):
    reports = {}
    for path in paths:
        report = read_report(path)
        if report["corner"] in reports:
            raise ReportError(f"{path}: a second {role} report at {report['corner']}")
        reports[report["corner"]] = report
    return reports


def comparison(report, role, others, tolerance):
    """The line and the violations of one report against the other layout's at the same corner, which
    must be given."""
    corner = report["corner"]
    if corner not in others:
        raise ReportError(f"no {role} report at {corner}")
    means = {name: report["clocks"][name]["latency"]["flops"][1] for name in CLOCKS}
    offsets = {name: means[name] - others[corner]["clocks"][name]["latency"]["flops"][1] for name in CLOCKS}
    line = f"{corner}: mean against the {role}, " + ", ".join(f"{name} {offsets[name]:+.3f}" for name in CLOCKS)
    line += " (ns)"
    found = []
    for name in CLOCKS:
        # Means are reported to 0.1 ps, so the offset is rounded to that before the comparison.
        if round(abs(offsets[name]), 4) > tolerance:
            found.append(f"{corner}: mean latency of {name} {means[name]:.3f} ns is {offsets[name]:+.3f} ns off the "
                         f"{role}, over {tolerance:.3f}")
    return line, found


def listed_keys(path):
    """Keys of the pending list; a missing list holds none."""
    if not Path(path).exists():
        return set()
    return {line.split()[0] for line in Path(path).read_text().splitlines() if line.strip() and not line.startswith("#")}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--reference", nargs="+", default=[], metavar="REPORT",
                        help="reports of an earlier release of the same layout, one per corner")
    parser.add_argument("--reference-tolerance", type=float, default=0.05, metavar="NS")
    parser.add_argument("--reference-key", metavar="KEY",
                        help="pending-list key under which misses against the reference may stand")
    parser.add_argument("--match", nargs="+", default=[], metavar="REPORT",
                        help="reports of another revision whose arrivals must equal these, one per corner")
    parser.add_argument("--match-tolerance", type=float, default=0.01, metavar="NS")
    parser.add_argument("--match-key", metavar="KEY",
                        help="pending-list key under which misses against the matched revision may stand")
    parser.add_argument("--pending", default="signoff/pending", metavar="FILE")
    args = parser.parse_args()

    # Every report is read, and every corner found in the others, before anything is judged.
    try:
        reports = [read_report(path) for path in args.reports]
        others = [(role, by_corner(paths, role), tolerance, key)
                  for role, paths, tolerance, key in (
                      ("reference", args.reference, args.reference_tolerance, args.reference_key),
                      ("matched revision", args.match, args.match_tolerance, args.match_key))
                  if paths]
        compared = [[comparison(report, role, found, tolerance) for role, found, tolerance, _ in others]
                    for report in reports]
        pending = listed_keys(args.pending)
    except ReportError as error:
        print(f"ERROR: {error}")
        sys.exit(2)

    # Limits of each layout fail outright; a comparison's misses may stand under their listed key.
    failed = []
    by_role = {role: [] for role, *_ in others}
    for report, results in zip(reports, compared):
        for line in summary(report):
            print(line)
        failed += violations(report)
        for (role, *_), (line, differences) in zip(others, results):
            print(line)
            by_role[role] += differences
    listed = []
    for role, _, _, key in others:
        if key and key in pending:
            if by_role[role]:
                listed += [(key, line) for line in by_role[role]]
            else:
                failed.append(f"{key} is listed as pending, but nothing against the {role} fails; remove the row")
        else:
            failed += by_role[role]
    for line in failed:
        print(f"VIOLATION: {line}")
    for key, line in listed:
        print(f"PENDING {key}: {line}")
    if failed:
        print(f"clock check: FAIL, {len(failed)} violations")
        sys.exit(1)
    tail = f", {len(listed)} misses listed as pending" if listed else ""
    print(f"clock check: PASS at {len(reports)} corners{tail}")


if __name__ == "__main__":
    main()
