#!/usr/bin/env python3
"""Prints what an equivalence run paired and what it left unpaired, from its report, its log and
the register record (ladder.txt) of the synthesis that it checked."""
import argparse
import json
import re
from collections import defaultdict
from pathlib import Path


def removed_registers(ladder):
    """Registers of the RTL that synthesis removed, grouped by name and reason."""
    groups = defaultdict(list)
    for line in Path(ladder).read_text().splitlines():
        fields = line.split("\t")
        if len(fields) < 6 or fields[0] in ("stage", "# source") or line.startswith("#"):
            continue
        if fields[1] not in ("kept", "moved", "copied", "made"):
            name = re.match(r"(.*?)(\[(\d+)\])?$", fields[0])
            groups[(name.group(1), fields[1], fields[5])].append(name.group(3))
    return groups


def bits(indexes):
    numbers = sorted(int(index) for index in indexes if index is not None)
    if not numbers:
        return ""
    runs, start = [], numbers[0]
    for previous, number in zip(numbers, numbers[1:] + [None]):
        if number != previous + 1:
            runs.append(f"{previous}:{start}" if previous != start else f"{start}")
            start = number
    return "[" + ",".join(reversed(runs)) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--ladder", required=True)
    args = parser.parse_args()

    for line in Path(args.log).read_text().splitlines():
        if "diagnosis:" in line or "Verdict:" in line or "Found difference" in line:
            print(re.sub(r"^\[[^]]*\] \[info\] \[eqcheck\] ", "", line))

    report = json.loads(Path(args.report).read_text())
    registers = report.get("registers")
    if registers:
        golden, candidate = registers["unpaired"]
        print(f"registers paired {registers['paired']}, clones {registers['clones']}, "
              f"unpaired {golden} in 1.2's RTL and {candidate} in the grade's netlist")

    groups = removed_registers(args.ladder)
    removed = sum(len(indexes) for indexes in groups.values())
    print(f"registers of the grade's RTL that synthesis left out: {removed}")
    for (name, fate, detail), indexes in sorted(groups.items()):
        print(f"  {name}{bits(indexes)}  {fate}, {detail}")


if __name__ == "__main__":
    main()
