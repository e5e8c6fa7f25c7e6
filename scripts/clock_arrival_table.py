#!/usr/bin/env python3
"""Mean clock arrivals of the clock check beside sign-off's clock_arrival figures of the same layouts."""
import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
CLOCKS = ("core_clk", "axi_clk")
MODE = "func"


def check_means(folder):
    """{(corner, clock): mean} from the clock reports in a folder, which must be of extracted wires."""
    means = {}
    for corner in CORNERS:
        path = Path(folder) / f"clock_{corner}.rpt"
        text = path.read_text() if path.exists() else ""
        if not text.endswith("end\n"):
            raise ValueError(f"{path}: missing or cut short")
        if not re.search(r"^parasitics extracted ", text, re.M):
            raise ValueError(f"{path}: not made on extracted parasitics")
        for clock in CLOCKS:
            match = re.search(rf"^latency {clock} flops \S+ (\S+) \S+$", text, re.M)
            if not match:
                raise ValueError(f"{path}: no flop latency of {clock}")
            means[corner, clock] = float(match.group(1))
    return means


def signoff_means(run):
    path = Path(run) / "report.json"
    figures = json.loads(path.read_text()).get("figures", {}) if path.exists() else {}
    means = {}
    for corner in CORNERS:
        for clock in CLOCKS:
            key = f"clock_arrival_{clock}_{MODE}_{corner}_ns"
            if key not in figures:
                raise ValueError(f"{path}: no {key}")
            means[corner, clock] = figures[key]
    return means


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layouts", nargs="+", metavar="NAME=CLOCK_DIR=SIGNOFF_RUN",
                        help="a layout's name, its clock check folder and its sign-off run folder (or none)")
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    args = parser.parse_args()

    rows = []
    worst = 0.0
    try:
        for entry in args.layouts:
            name, folder, run = entry.split("=")
            check = check_means(folder)
            signoff = signoff_means(run) if run != "none" else {}
            for corner in CORNERS:
                for clock in CLOCKS:
                    ours = check[corner, clock]
                    if signoff:
                        theirs = signoff[corner, clock]
                        difference = (ours - theirs) * 1000
                        worst = max(worst, abs(difference))
                        rows.append(f"{name:16} {corner:13} {clock:9} {ours:9.4f} {theirs:9.4f} {difference:+8.1f}")
                    else:
                        rows.append(f"{name:16} {corner:13} {clock:9} {ours:9.4f} {'none':>9} {'':>8}")
    except (ValueError, OSError) as error:
        print(f"ERROR: {error}")
        sys.exit(2)

    print(f"{'layout':16} {'corner':13} {'clock':9} {'check ns':>9} {'sign-off':>9} {'diff ps':>8}")
    for row in rows:
        print(row)
    print(f"largest difference {worst:.1f} ps against {args.tolerance_ps:.1f} ps")
    if worst > args.tolerance_ps:
        print("clock arrivals: the check and sign-off disagree")
        sys.exit(1)


if __name__ == "__main__":
    main()
