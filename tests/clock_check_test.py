#!/usr/bin/env python3
"""The clock check must refuse the typed-in bad report for each of its three faults, a report cut short,
without a shared root or of a routed layout on placement estimates, and a passing report against a
reference, a matched revision or a missing corner. A miss against the reference stands only under its
listed key, and a listed key that nothing fails is refused."""
import os
import subprocess
import sys
import tempfile

BAD_REPORT = "tests/cases/clock_bad.rpt"
PASS_REPORT = "tests/cases/clock_pass.rpt"
REFERENCE_REPORT = "tests/cases/clock_reference.rpt"
MATCH_REPORT = "tests/cases/clock_match.rpt"
EXPECTED = [
    "mean latency of core_clk 3.490 ns and axi_clk 2.590 ns differ by 0.900 ns",
    "skew of core_clk 0.750 ns, over",
    "u_deinterleaver.g_bank[2].u_low.u_macro/clk0 at 4.200 ns is +0.720 ns off",
]


def run_check(*arguments):
    result = subprocess.run([sys.executable, "scripts/clock_check.py", *arguments], capture_output=True, text=True)
    print(result.stdout, end="")
    return result


def expect(result, status, text, fault):
    if result.returncode != status or text not in result.stdout:
        sys.exit(f"the check missed {fault} (exit {result.returncode}, wanted {status} with '{text}')\n{result.stderr}")


def edited(folder, name, path, change):
    with open(path) as handle:
        lines = handle.read().splitlines()
    copy = os.path.join(folder, name)
    with open(copy, "w") as handle:
        handle.write("\n".join(change(lines)) + "\n")
    return copy


def main():
    result = run_check(BAD_REPORT)
    missing = [text for text in EXPECTED if text not in result.stdout]
    if result.returncode != 1 or missing:
        sys.exit(f"the check passed a bad report or missed {missing} (exit {result.returncode})\n{result.stderr}")

    # The passing report must pass against itself, so that each refusal below is the comparison's.
    expect(run_check(PASS_REPORT, "--reference", PASS_REPORT, "--match", PASS_REPORT), 0, "clock check: PASS",
           "a passing report")
    expect(run_check(PASS_REPORT, "--reference", REFERENCE_REPORT), 1,
           "mean latency of core_clk 3.490 ns is +0.080 ns off the reference, over 0.050",
           "a mean 0.08 ns off its reference")
    expect(run_check(PASS_REPORT, "--match", MATCH_REPORT), 1,
           "mean latency of axi_clk 3.520 ns is -0.020 ns off the matched revision, over 0.010",
           "a mean 0.02 ns off its matched revision")

    # Reports that cannot be judged are refused as unreadable.
    with tempfile.TemporaryDirectory() as folder:
        cut = edited(folder, "cut.rpt", BAD_REPORT, lambda lines: lines[:-1])
        expect(run_check(cut), 2, "cut short", "a report cut short")
        unshared = edited(folder, "unshared.rpt", PASS_REPORT,
                          lambda lines: [line for line in lines if not line.startswith("shared core_clk ")])
        expect(run_check(unshared), 2, "no shared line for core_clk", "a report without its shared root")
        estimated = edited(folder, "estimated.rpt", PASS_REPORT,
                           lambda lines: ["parasitics placement" if line.startswith("parasitics ") else line
                                          for line in lines])
        expect(run_check(estimated), 2, "the layout is routed, and the report was made on placement",
               "a routed layout's report on placement estimates")
        typical = edited(folder, "typical.rpt", REFERENCE_REPORT,
                         lambda lines: ["corner tt_025C_1v80" if line.startswith("corner ") else line for line in lines])
        expect(run_check(PASS_REPORT, "--reference", typical), 2, "no reference report at ss_100C_1v60",
               "a reference without the checked corner")
    # Pending list: a listed miss passes, an unlisted one fails, and a listed key with no miss fails.
    with tempfile.TemporaryDirectory() as folder:
        listed = os.path.join(folder, "listed")
        with open(listed, "w") as handle:
            handle.write("clock-reference-test  0.08 ns off its reference\n")
        unlisted = os.path.join(folder, "unlisted")
        with open(unlisted, "w") as handle:
            handle.write("clock-reference-other  another layout's miss\n")
        key = ["--reference-key", "clock-reference-test"]
        expect(run_check(PASS_REPORT, "--reference", REFERENCE_REPORT, *key, "--pending", listed), 0,
               "PENDING clock-reference-test: ss_100C_1v60: mean latency of core_clk", "a listed miss")
        expect(run_check(PASS_REPORT, "--reference", REFERENCE_REPORT, *key, "--pending", unlisted), 1,
               "is +0.080 ns off the reference, over 0.050", "a miss under a key that is not listed")
        expect(run_check(PASS_REPORT, "--reference", PASS_REPORT, *key, "--pending", listed), 1,
               "clock-reference-test is listed as pending, but nothing against the reference fails",
               "a listed key with nothing failing")

    print("the clock check refused the bad report for all three faults, the report cut short and the one without "
          "its shared root and the routed one on placement estimates, the passing report against a reference 0.08 ns off, a revision 0.02 ns off and a "
          "reference without its corner, and a miss under a key that is not listed or a listed key with no miss")


if __name__ == "__main__":
    main()
