#!/usr/bin/env python3
"""The correlation's reader of sign-off's reports must take a whole run and refuse a report cut short
inside a path, a missing report, a setup report in place of a hold report and an unreadable row of the
endpoint table."""
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

REPORT = Path("tests/cases/correlation_setup.rpt")
FACTS = Path("tests/cases/correlation_facts.tsv")
CORNERS = {"ss_100C_1v60": "setup", "ff_n40C_1v95": "hold"}


def make_run(folder):
    """A sign-off run folder with the typed report and table in every mode and corner."""
    for mode in ("func", "shift"):
        for corner, check in CORNERS.items():
            timing = folder / "timing" / mode / corner
            timing.mkdir(parents=True)
            text = REPORT.read_text()
            facts = FACTS.read_text()
            if check == "hold":
                text = text.replace("Path Type: max", "Path Type: min")
            (timing / f"{check}.rpt").write_text(text)
            (timing / "sta.tsv").write_text(facts)


def pairs(run, out):
    result = subprocess.run([sys.executable, "scripts/timing_correlation.py", "pairs", "--signoff", str(run),
                             "--out-dir", str(out)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def expect_refusal(fault, run, out, message):
    status, text = pairs(run, out)
    if status != 1 or message not in text:
        sys.exit(f"the reader took {fault} (exit {status}, wanted 1 with '{message}')\n{text}")
    print(f"refused {fault}: {text.strip().splitlines()[-1]}")


def main():
    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)

        # The whole run must be read, so that each refusal below is the fault's.
        run = scratch / "whole"
        make_run(run)
        status, text = pairs(run, scratch / "pairs")
        written = sorted(scratch.joinpath("pairs").glob("*.txt"))
        if status != 0 or len(written) != 4 or any(len(path.read_text().splitlines()) != 2 for path in written):
            sys.exit(f"the reader refused the whole run (exit {status})\n{text}")

        cut = scratch / "cut"
        shutil.copytree(run, cut)
        report = cut / "timing/shift/ss_100C_1v60/setup.rpt"
        lines = report.read_text().splitlines()
        report.write_text("\n".join(lines[:-5]) + "\n")
        expect_refusal("a setup report cut short", cut, scratch / "out", "the report ends inside the path")

        missing = scratch / "missing"
        shutil.copytree(run, missing)
        (missing / "timing/func/ff_n40C_1v95/hold.rpt").unlink()
        expect_refusal("a missing hold report", missing, scratch / "out", "no such report")

        swapped = scratch / "swapped"
        shutil.copytree(run, swapped)
        shutil.copy(REPORT, swapped / "timing/func/ff_n40C_1v95/hold.rpt")
        expect_refusal("a setup report as the hold report", swapped, scratch / "out",
                       "a max path in a report of min paths")

        short_row = scratch / "short_row"
        shutil.copytree(run, short_row)
        table = short_row / "timing/func/ss_100C_1v60/sta.tsv"
        table.write_text(table.read_text().replace("\tcore_rst_n\n", "\n"))
        expect_refusal("an endpoint row without its startpoint", short_row, scratch / "out", "unreadable slack row")

    print("timing correlation test: whole run read, four bad inputs refused")


if __name__ == "__main__":
    main()
