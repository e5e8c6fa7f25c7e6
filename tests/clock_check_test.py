#!/usr/bin/env python3
"""The clock check must refuse the typed-in bad report for each of its three faults, and a report cut short."""
import os
import subprocess
import sys
import tempfile

BAD_REPORT = "tests/cases/clock_bad.rpt"
EXPECTED = [
    "mean latency of core_clk 3.490 ns and axi_clk 2.590 ns differ by 0.900 ns",
    "skew of core_clk 0.750 ns, over",
    "u_deinterleaver.g_bank[2].u_low.u_macro/clk0 at 4.200 ns is +0.720 ns off",
]


def run_check(path):
    result = subprocess.run([sys.executable, "scripts/clock_check.py", path], capture_output=True, text=True)
    print(result.stdout, end="")
    return result


def main():
    result = run_check(BAD_REPORT)
    missing = [text for text in EXPECTED if text not in result.stdout]
    if result.returncode != 1 or missing:
        sys.exit(f"the check passed a bad report or missed {missing} (exit {result.returncode})\n{result.stderr}")

    # The same report without its last line must be refused as unreadable, not judged.
    with open(BAD_REPORT) as handle:
        lines = handle.read().splitlines()
    with tempfile.TemporaryDirectory() as folder:
        cut = os.path.join(folder, "cut.rpt")
        with open(cut, "w") as handle:
            handle.write("\n".join(lines[:-1]) + "\n")
        result = run_check(cut)
    if result.returncode != 2 or "cut short" not in result.stdout:
        sys.exit(f"the check judged a report cut short (exit {result.returncode})\n{result.stderr}")
    print("the bad clock report was refused for all three faults, and the cut one as unreadable")


if __name__ == "__main__":
    main()
