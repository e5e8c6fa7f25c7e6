#!/usr/bin/env python3
"""The floorplan check must refuse the bad floorplan of tests/cases for its flipped SRAM and its moved pin."""
import subprocess
import sys

EXPECTED = ["has orientation FS, not R0 (N)", "pin slot_metric[0] is not on the west edge"]


def main():
    command = [sys.executable, "scripts/floorplan_check.py", "--def", "tests/cases/bad_floorplan.def"] + sys.argv[1:]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, end="")
    missing = [text for text in EXPECTED if text not in result.stdout]
    if result.returncode != 1 or missing:
        sys.exit(f"the check passed a bad floorplan or missed {missing} (exit {result.returncode})\n{result.stderr}")
    print("the bad floorplan was refused for both faults")


if __name__ == "__main__":
    main()
