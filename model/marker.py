#!/usr/bin/env python3
"""Search for the sync marker and check its sidelobes."""

import argparse
import sys

import numpy as np

SLOTS = 20
SIGNAL_SLOTS = 16
MARKER_LENGTH = 32

MARKER = (8, 7, 5, 3, 0, 6, 13, 1, 6, 15, 15, 3, 0, 10, 0, 4,
          7, 13, 1, 10, 8, 2, 13, 13, 7, 15, 9, 14, 15, 9, 4, 2)

SEARCH_SEED = 7
SEARCH_DRAWS = 4000
SEARCH_TAPS = (16, 24, 32)
SIDELOBE_LIMIT = 4


def sidelobe(pulses, taps):
    """Largest number of tap hits at any nonzero slot shift, marker alone."""
    span = MARKER_LENGTH * SLOTS
    stream = np.zeros(3 * span, dtype=np.int32)
    positions = np.arange(MARKER_LENGTH) * SLOTS + np.asarray(pulses)
    stream[span + positions] = 1

    tapped = positions[MARKER_LENGTH - taps:] + span
    shifts = np.arange(-span + 1, span)
    shifts = shifts[shifts != 0]
    hits = stream[tapped[None, :] + shifts[:, None]].sum(axis=1)
    return int(hits.max())


def search_score(pulses):
    return max(sidelobe(pulses, taps) for taps in SEARCH_TAPS)


def search():
    """Best of the seeded draws; the first draw wins a tie."""
    rng = np.random.default_rng(SEARCH_SEED)
    best = None
    best_score = None
    for _ in range(SEARCH_DRAWS):
        draw = rng.integers(0, SIGNAL_SLOTS, size=MARKER_LENGTH)
        score = search_score(draw)
        if best_score is None or score < best_score:
            best = tuple(int(x) for x in draw)
            best_score = score
    return best, best_score


def check_sidelobes(pulses):
    failures = 0
    for taps in range(16, 33):
        worst = sidelobe(pulses, taps)
        verdict = "ok" if worst <= SIDELOBE_LIMIT else "FAIL"
        if worst > SIDELOBE_LIMIT:
            failures += 1
        print(f"T={taps:2d} peak={taps:2d} sidelobe={worst} {verdict}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", metavar="PULSES",
                        help="check these 32 pulse slots instead of searching")
    args = parser.parse_args()

    if args.check:
        pulses = tuple(int(x) for x in args.check.split())
        if len(pulses) != MARKER_LENGTH or not all(0 <= x < SIGNAL_SLOTS for x in pulses):
            print(f"error: need {MARKER_LENGTH} pulse slots from 0 to {SIGNAL_SLOTS - 1}")
            return 2
        return 1 if check_sidelobes(pulses) else 0

    found, score = search()
    print("marker", " ".join(str(x) for x in found), f"(search score {score})")
    if found != MARKER:
        print("FAIL: the search no longer gives the marker in the specification")
        return 1

    failures = check_sidelobes(found)
    if failures:
        print(f"FAIL: sidelobe above {SIDELOBE_LIMIT} for {failures} values of T")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
