#!/usr/bin/env python3
"""Writes the 100 MHz grade's design description from the locked one, and refuses it unless it
matches release 1.2's in everything but the file paths, the clocks and the bench period."""
import argparse
import copy
import difflib
import json
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"ERROR: {message}")


def moved(path, source):
    """A path of the locked description moved into a patched copy; other paths stay."""
    for folder in ("rtl/", "tb/"):
        if path.startswith(folder):
            return f"{source}/{path}"
    return path


def derive(locked, source, periods):
    design = copy.deepcopy(locked)
    design["files"] = [moved(path, source) for path in design["files"]]
    design["bench"]["files"] = [moved(path, source) for path in design["bench"]["files"]]

    for clock in design["clocks"]:
        if clock["port"] not in periods:
            fail(f"clock {clock['port']} has no period for the grade")
        clock["period_ns"] = periods[clock["port"]]
        clock["target_ns"] = periods[clock["port"]]
    missing = set(periods) - {clock["port"] for clock in design["clocks"]}
    if missing:
        fail(f"no clock port {', '.join(sorted(missing))} in the locked description")

    # The grade's period on every bench run
    suffix = f" +period_ns={design['clocks'][0]['period_ns']}"
    design["bench"]["plusargs"] = [run + suffix for run in design["bench"]["plusargs"]]
    return design, suffix


def relative(paths, source):
    prefix = source.rstrip("/") + "/"
    return [path[len(prefix):] if path.startswith(prefix) else path for path in paths]


def compare_runs(grade_runs, release_runs, suffix):
    bare = []
    for number, run in enumerate(grade_runs, 1):
        if not run.endswith(suffix):
            fail(f"bench run {number} of the grade does not end in '{suffix.strip()}': {run}")
        bare.append(run[:-len(suffix)])
    if bare == release_runs:
        return
    if sorted(bare) == sorted(release_runs):
        fail("bench runs: release 1.2's runs in another order")
    for tag, i1, i2, j1, j2 in difflib.SequenceMatcher(a=release_runs, b=bare, autojunk=False).get_opcodes():
        if tag == "equal":
            continue
        for number in range(i1, i2):
            print(f"ERROR: bench run {number + 1} of release 1.2 is not in the grade: {release_runs[number]}",
                  file=sys.stderr)
        for number in range(j1, j2):
            print(f"ERROR: bench run {number + 1} of the grade is not in release 1.2: {bare[number]}",
                  file=sys.stderr)
    fail(f"the grade has {len(bare)} bench runs and release 1.2 {len(release_runs)}, "
         f"which differ as listed above")


def compare(grade, release, grade_source, release_source, suffix):
    if relative(grade["files"], grade_source) != relative(release["files"], release_source):
        fail("files: the RTL files differ from release 1.2's once the copies' folders are taken off")
    if relative(grade["bench"]["files"], grade_source) != relative(release["bench"]["files"], release_source):
        fail("bench.files: the bench files differ from release 1.2's once the copies' folders are taken off")
    if [clock["port"] for clock in grade["clocks"]] != [clock["port"] for clock in release["clocks"]]:
        fail("clocks: the clock ports differ from release 1.2's")
    compare_runs(grade["bench"]["plusargs"], release["bench"]["plusargs"], suffix)

    # Every other key must be equal
    def walk(ours, theirs, where):
        if isinstance(ours, dict) and isinstance(theirs, dict):
            for key in sorted(set(ours) | set(theirs)):
                name = f"{where}.{key}" if where else key
                if name in ("files", "clocks", "bench.files", "bench.plusargs"):
                    continue
                if key not in ours or key not in theirs:
                    fail(f"{name}: only {'the grade' if key in ours else 'release 1.2'} has this key")
                walk(ours[key], theirs[key], name)
        elif ours != theirs:
            fail(f"{where}: {json.dumps(ours)} in the grade, {json.dumps(theirs)} in release 1.2")

    walk(grade, release, "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--locked", required=True, help="the locked design description")
    parser.add_argument("--release", required=True, help="release 1.2's design description")
    parser.add_argument("--release-source", required=True, help="folder of release 1.2's patched copy")
    parser.add_argument("--source", required=True, help="folder of the grade's copy")
    parser.add_argument("--period", action="append", required=True, metavar="CLOCK=NS",
                        help="the grade's period of a clock")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    periods = {}
    for entry in args.period:
        clock, _, value = entry.partition("=")
        periods[clock] = float(value)

    locked = json.loads(Path(args.locked).read_text())
    release = json.loads(Path(args.release).read_text())
    grade, suffix = derive(locked, args.source, periods)
    compare(grade, release, args.source, args.release_source, suffix)

    for path in grade["files"] + grade["bench"]["files"]:
        if not Path(path).is_file():
            fail(f"{path} is not in the grade's copy")
    Path(args.out).write_text(json.dumps(grade, indent=2) + "\n")
    clocks = ", ".join(f"{clock['port']} {clock['period_ns']} ns" for clock in grade["clocks"])
    print(f"{args.out}: {len(grade['bench']['plusargs'])} bench runs as release 1.2's, clocks {clocks}")


if __name__ == "__main__":
    main()
