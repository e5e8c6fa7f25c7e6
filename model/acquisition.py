#!/usr/bin/env python3
"""Detection and false-candidate rates at the default thresholds."""

import os

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import argparse
import sys

import numpy as np

from anhinga_model import AnhingaModel, FRAME, scores
from transmitter import Channel, Stream, Transmitter

CODEWORD_LENGTH = 256
FRAMES_PER_TRIAL = 8
CONDITIONS = ((5, 0.5), (6, 0.5), (7, 0.5), (8, 0.5), (10, 0.5),
              (8, 2.0), (8, 4.0), (8, 5.0), (8, 6.0))


def trial(signal, background, taps, seed):
    rng = np.random.default_rng(seed)
    offset = int(rng.integers(0, 20))
    transmitter = Transmitter(CODEWORD_LENGTH, seed=seed)
    stream = Stream(Channel(signal=signal, background=background), seed=seed + 1)
    stream.gap(offset)
    stream.filler(transmitter, 20)
    for _ in range(FRAMES_PER_TRIAL):
        stream.frame(transmitter)
    metrics = stream.render()
    markers = stream.detection_cycles()

    model = AnhingaModel(taps)
    model.write(FRAME, CODEWORD_LENGTH)
    table = scores(metrics, taps)
    best = table.max(axis=1)
    best_offset = table.argmax(axis=1)

    detected = sum(int(best[t] >= model.detect_threshold and best_offset[t] == offset) for t in markers)
    verified = sum(int(table[t, offset] >= model.verify_threshold) for t in markers)
    others = np.ones(len(best), dtype=bool)
    others[markers] = False
    false_detections = int((best[others] >= model.detect_threshold).sum())

    result = model.run(np.ones(len(metrics), dtype=np.int32), metrics)
    false_candidates = sum(1 for _, event, _, _ in result.events if event == "false_candidate")
    lock = result.locks[0] if result.locks else None
    right = lock is not None and lock[1] == offset and lock[0] in markers
    markers_to_lock = markers.index(lock[0]) + 1 if right else None

    return {
        "markers": len(markers),
        "detected": detected,
        "verified": verified,
        "false_detections": false_detections,
        "false_candidates": false_candidates,
        "locked": int(right),
        "wrong_lock": int(lock is not None and not right),
        "markers_to_lock": markers_to_lock,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", type=int, default=32, help="MARKER_TAPS")
    parser.add_argument("--trials", type=int, default=250)
    args = parser.parse_args()

    frames = args.trials * FRAMES_PER_TRIAL
    print(f"MARKER_TAPS {args.taps}, thresholds {8 * args.taps} and {6 * args.taps}, "
          f"CODEWORD_LENGTH {CODEWORD_LENGTH}, "
          f"{args.trials} trials of {FRAMES_PER_TRIAL} frames in each row")
    print(f"{'signal':>6s} {'backgr':>6s} {'detect':>7s} {'verify':>7s} {'false det':>10s} "
          f"{'false cand':>11s} {'locked':>7s} {'wrong':>6s} {'markers':>8s}")

    for row, (signal, background) in enumerate(CONDITIONS):
        rows = [trial(signal, background, args.taps, 100000 * row + k) for k in range(args.trials)]
        total = {key: sum(r[key] for r in rows if r[key] is not None) for key in rows[0]}
        lock_times = [r["markers_to_lock"] for r in rows if r["markers_to_lock"]]
        mean_markers = f"{np.mean(lock_times):8.2f}" if lock_times else f"{'-':>8s}"
        print(f"{signal:6d} {background:6.1f} {total['detected'] / total['markers']:7.3f} "
              f"{total['verified'] / total['markers']:7.3f} "
              f"{1000 * total['false_detections'] / frames:10.2f} "
              f"{1000 * total['false_candidates'] / frames:11.2f} "
              f"{total['locked'] / args.trials:7.3f} {total['wrong_lock']:6d} {mean_markers}")

    print("signal and background in mean photons a slot; detect, verify: share of markers "
          "reaching each threshold at the true offset; false det, false cand: per 1,000 frames; "
          "locked: share of trials locked on the true marker; markers: mean count up to the lock")
    return 0


if __name__ == "__main__":
    sys.exit(main())
