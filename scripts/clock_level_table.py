#!/usr/bin/env python3
"""Clock tree by level from scripts/clock_levels.tcl, with the router's power and, if given, sign-off's."""
import argparse
import collections
import csv
import sys


def read_levels(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"ERROR: {path} holds no tree")
    return rows


def read_signoff_power(path):
    power = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"].replace("\\", "")] = (float(row["internal_w"]), float(row["switching_w"]), float(row["total_w"]))
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels")
    parser.add_argument("--signoff-power", help="instances.tsv of a sign-off run of the same layout")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    rows = [row for row in read_levels(args.levels) if row["cell"] != "port"]
    signoff = read_signoff_power(args.signoff_power) if args.signoff_power else None

    groups = collections.OrderedDict()
    for row in rows:
        leaf = int(row["sinks"]) > 0 and "sdlclkp" not in row["cell"]
        groups.setdefault((row["clock"], int(row["level"])), []).append(row)

    header = "clock     level  cells  kinds                                   fanout  sinks  wire_um  arrival_ns  router_mW (int+sw)"
    if signoff:
        header += "  signoff_mW (int+sw)"
    print(args.title)
    print(header)
    totals = collections.defaultdict(float)
    missing = []
    for (clock, level), members in groups.items():
        kinds = collections.Counter(row["cell"].replace("sky130_fd_sc_hd__", "") for row in members)
        kind_text = " ".join(f"{count} {name}" for name, count in kinds.most_common())
        fanout = sum(int(row["fanout"]) for row in members) / len(members)
        sinks = sum(int(row["sinks"]) for row in members)
        wire = sum(float(row["wire_um"]) for row in members)
        arrivals = [float(row["arrival_ns"]) for row in members if row["arrival_ns"] != "none"]
        arrival = sum(arrivals) / len(arrivals) if arrivals else float("nan")
        internal = sum(float(row["internal_w"]) for row in members) * 1e3
        switching = sum(float(row["switching_w"]) for row in members) * 1e3
        line = (f"{clock:9s} {level:5d}  {len(members):5d}  {kind_text[:38]:38s}  {fanout:6.1f}  {sinks:5d}  "
                f"{wire:7.0f}  {arrival:10.3f}  {internal + switching:6.3f} ({internal:.3f}+{switching:.3f})")
        totals[(clock, "router")] += internal + switching
        if signoff:
            names = [row["instance"].replace("\\", "") for row in members]
            found = [signoff[name] for name in names if name in signoff]
            missing += [name for name in names if name not in signoff]
            s_internal = sum(item[0] for item in found) * 1e3
            s_switching = sum(item[1] for item in found) * 1e3
            line += f"  {s_internal + s_switching:6.3f} ({s_internal:.3f}+{s_switching:.3f})"
            totals[(clock, "signoff")] += s_internal + s_switching
        print(line)
    for (clock, source), value in totals.items():
        print(f"total {clock} {source} {value:.3f} mW")
    if missing:
        print(f"ERROR: {len(missing)} tree cells have no row in the sign-off table, such as {missing[0]}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
