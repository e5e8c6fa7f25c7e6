"""Self-test of the reference model against properties of the specification."""

import os

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from anhinga_model import (AnhingaModel, BankConflict, BankedDeinterleaver, COUNTS, CTRL,
                           Deinterleaver, DETECT_THRESHOLD, ERASURE, ERASURE_COUNT, FRAME, ID,
                           ID_VALUE, IRQ_ENABLE, IRQ_STATUS, MARKER_COUNT, MARKER_SCORE,
                           PRIMING_VISITS, VERIFY_THRESHOLD, bank_regions, scores)
from marker import MARKER, SIDELOBE_LIMIT, sidelobe
from transmitter import Channel, Stream, Transmitter, clean_vector

SIGNAL = 12
TAPS = 32


def clean_run(offset, codeword_length, frames, seed=1, young_rule=True, channel=None, config=()):
    transmitter = Transmitter(codeword_length, seed=seed)
    stream = Stream(channel or Channel(signal=SIGNAL, background=0.0, poisson=False), seed=seed)
    stream.gap(offset)
    stream.filler(transmitter, 20)
    for _ in range(frames):
        stream.frame(transmitter)
    metrics = np.vstack((stream.render(), np.zeros((16, 20), dtype=np.int32)))

    model = AnhingaModel(TAPS, young_rule=young_rule)
    model.write(FRAME, codeword_length)
    for address, data in config:
        model.write(address, data)
    result = model.run(np.ones(len(metrics), dtype=np.int32), metrics)
    return transmitter, stream, result


class MarkerTest(unittest.TestCase):

    def test_sidelobes(self):
        for taps in range(16, 33):
            self.assertLessEqual(sidelobe(MARKER, taps), SIDELOBE_LIMIT, f"T={taps}")


class ScoreTest(unittest.TestCase):

    def test_scores_match_the_slot_stream(self):
        # Marker at slot position 20 b + o, summed straight from the flat slot stream
        rng = np.random.default_rng(3)
        metrics = rng.integers(0, 16, size=(120, 20)).astype(np.int32)
        table = scores(metrics, TAPS)
        flat = np.concatenate((np.zeros(40 * 20, dtype=np.int32), metrics.reshape(-1)))
        for t in range(40, 120):
            for offset in range(20):
                first_word = t - 31 if offset == 0 else t - 32
                base = 40 * 20 + first_word * 20 + offset
                expected = sum(int(flat[base + 20 * k + MARKER[k]]) for k in range(32 - TAPS, 32))
                self.assertEqual(table[t, offset], expected, f"t={t} o={offset}")


class StrobeTest(unittest.TestCase):

    def test_strobe_at_t_plus_7_every_offset(self):
        for offset in range(20):
            with self.subTest(offset=offset):
                _, stream, result = clean_run(offset, 64, 8)
                markers = stream.detection_cycles()
                strobes = [int(c) - 7 for c in np.nonzero(result.rng_strobe)[0]]
                self.assertEqual(result.locks, [(markers[2], offset)])
                self.assertEqual(strobes, markers[2:])
                lock_cycles = np.nonzero(result.rng_lock)[0]
                self.assertEqual(lock_cycles[0], markers[2] + 7)
                self.assertTrue(result.rng_lock[markers[2] + 7:].all())


class DeinterleaverTest(unittest.TestCase):
    codeword_length = 256

    @classmethod
    def setUpClass(cls):
        cls.runs = {offset: clean_run(offset, cls.codeword_length, 22) for offset in (0, 5, 19)}

    def each_run(self):
        runs = []
        for offset, (transmitter, stream, result) in self.runs.items():
            lock_cycle, _ = result.locks[0]
            lock_frame = stream.detection_cycles().index(lock_cycle)
            out = np.nonzero(result.dec_valid)[0]
            runs.append((offset, transmitter, result, lock_cycle, lock_frame, out))
        return runs

    def test_delay_is_3840_payload_symbols(self):
        for offset, _, result, lock_cycle, _, out in self.each_run():
            with self.subTest(offset=offset):
                visit_cycle = {v: c for c, v, _ in result.visits}
                self.assertEqual(visit_cycle[0], lock_cycle + 1)
                self.assertEqual(out[0], visit_cycle[3840] + 12)
                self.assertFalse(result.dec_valid[:out[0]].any())

    def test_codewords_recovered(self):
        # Output n is data symbol n of the frame that made lock, 3,840 payload symbols on
        for offset, transmitter, result, _, lock_frame, out in self.each_run():
            with self.subTest(offset=offset):
                first_data = lock_frame * self.codeword_length
                self.assertGreaterEqual(len(out), 4 * self.codeword_length)
                got = [result.dec_symbol[cycle] for cycle in out]
                sent = [clean_vector(transmitter.data[first_data + n], SIGNAL) for n in range(len(out))]
                wrong = [n for n in range(len(out)) if got[n] != sent[n]]
                self.assertEqual(wrong, [], f"{len(wrong)} symbols wrong")

    def test_codeword_start_every_codeword_length(self):
        for offset, _, result, _, _, out in self.each_run():
            with self.subTest(offset=offset):
                starts = [n for n, cycle in enumerate(out) if result.dec_cw_start[cycle]]
                self.assertEqual(starts, list(range(0, len(out), self.codeword_length)))

    def test_quiet_outputs_are_zero(self):
        for offset, _, result, _, _, _ in self.each_run():
            with self.subTest(offset=offset):
                quiet = result.dec_valid == 0
                self.assertFalse(result.dec_cw_start[quiet].any())
                self.assertTrue(all(result.dec_symbol[c] == 0 for c in np.nonzero(quiet)[0]))


def align_stream(seed):
    """align_* of several locks, each frame's payload followed by 32 marker cycles.

    Locks end at any branch, and one lasts only 37 visits. Symbols are numbered, so every one differs.
    """
    rng = np.random.default_rng(seed)
    cycles = []
    number = 0
    for visits, codeword_length in ((4_500, 16), (37, 16), (5_003, 256), (4_200, 48)):
        for visit in range(visits):
            if visit and visit % codeword_length == 0:
                cycles.extend([(False, False, None)] * 32)
            cycles.append((True, visit == 0, number))
            number += 1
        cycles.extend([(False, False, None)] * int(rng.integers(1, 90)))
    return cycles


def compare_with_simple(banked, cycles):
    """Runs both deinterleavers; returns the visits compared and those that differ."""
    simple = Deinterleaver()
    expected = []
    for valid, start, symbol in cycles:
        if valid and start:
            simple.restart()
        if valid:
            expected.append(simple.step(symbol))

    got = []
    for valid, start, symbol in cycles + [(False, False, None)] * 8:
        out = banked.step(valid, start, symbol)
        if out is not None:
            got.append(out)

    assert [visit for visit, _ in got] == [visit for visit, _ in expected]
    compared = [n for n, (visit, _) in enumerate(expected) if visit >= PRIMING_VISITS]
    wrong = [n for n in compared if got[n][1] != expected[n][1]]
    return len(compared), wrong


class BankedDeinterleaverTest(unittest.TestCase):
    cycles = align_stream(seed=11)

    def test_banks_hold_the_branches(self):
        bases, used = bank_regions()
        self.assertEqual(used, [512, 512, 512, 384])
        self.assertEqual(bases, [0, 0, 240, 224, 0, 0, 176, 160, 320, 416, 432, 288, 448, 352, 496])

    def test_equal_to_simple_from_visit_3840(self):
        compared, wrong = compare_with_simple(BankedDeinterleaver(), self.cycles)
        self.assertEqual(compared, 660 + 1_163 + 360)
        self.assertEqual(wrong, [])

    def test_consecutive_branches_in_one_bank_conflict(self):
        # Branches 13 and 14 both in bank 3
        bad = (0, 1, 0, 1, 2, 3, 2, 3, 2, 1, 2, 3, 0, 3, 3)
        with self.assertRaises(BankConflict):
            compare_with_simple(BankedDeinterleaver(branch_banks=bad), self.cycles)

    def test_capture_on_write_gives_wrong_symbols(self):
        # Every branch but 15 goes wrong
        compared, wrong = compare_with_simple(BankedDeinterleaver(capture_on_write=True), self.cycles)
        self.assertGreaterEqual(len(wrong), compared * 15 // 16)


class YoungCandidateTest(unittest.TestCase):
    """True marker at offset 1 with each pulse split 10 into its slot and 5 before it."""

    def straddle(self, young_rule):
        channel = Channel(background=0.0, poisson=False, straddle=(10, 5))
        config = [(DETECT_THRESHOLD, 100), (VERIFY_THRESHOLD, 100)]
        _, stream, result = clean_run(1, 256, 5, channel=channel, young_rule=young_rule, config=config)
        return stream, result

    def test_locks_at_offset_1(self):
        stream, result = self.straddle(young_rule=True)
        markers = stream.detection_cycles()
        self.assertEqual(result.locks, [(markers[2], 1)])

    def test_without_the_rule_locks_at_offset_0(self):
        stream, result = self.straddle(young_rule=False)
        markers = stream.detection_cycles()
        self.assertEqual(result.locks, [(markers[2] - 1, 0)])


class MarkerScoreTest(unittest.TestCase):
    """Frames of 48 at offset 0, one metric on every pulse of each marker."""

    FRAME_CYCLES = 48
    LEAD = 8

    def run_frames(self, metrics_by_frame, counts=0x0201, writes=()):
        cycles = self.LEAD + len(metrics_by_frame) * self.FRAME_CYCLES + 8
        metrics = np.zeros((cycles, 20), dtype=np.int32)
        for frame, metric in enumerate(metrics_by_frame):
            first = self.LEAD + frame * self.FRAME_CYCLES
            for k, pulse in enumerate(MARKER):
                metrics[first + k, pulse] = metric
        model = AnhingaModel(TAPS)
        model.write(FRAME, 16)
        model.write(COUNTS, counts)
        model.write(DETECT_THRESHOLD, 15 * TAPS)
        model.write(VERIFY_THRESHOLD, 10 * TAPS)
        model.run(np.ones(cycles, dtype=np.int32), metrics)
        for address, data in writes:
            model.write(address, data)
        return model

    @staticmethod
    def record(metric, hit):
        return 1 << 31 | hit << 16 | metric * TAPS

    def test_each_decision_in_lock(self):
        frames = [15, 14, 12, 8, 13, 5, 4, 0]
        expected = [0, self.record(14, 1), self.record(12, 1), self.record(8, 0),
                    self.record(13, 1), self.record(5, 0), self.record(4, 0), self.record(4, 0)]
        for length in range(1, len(frames) + 1):
            with self.subTest(frames=length):
                model = self.run_frames(frames[:length])
                self.assertEqual(model.read(MARKER_SCORE), expected[length - 1])

    def test_hit_in_verify_is_not_recorded(self):
        model = self.run_frames([15, 14], counts=0x0202)
        self.assertEqual(model.read(MARKER_COUNT), 0)
        self.assertEqual(model.read(MARKER_SCORE), 0)
        model = self.run_frames([15, 14, 13], counts=0x0202)
        self.assertEqual(model.read(MARKER_SCORE), self.record(13, 1))

    def test_restart_and_reset_clear_it(self):
        for address, data in ((CTRL, 1), (FRAME, 16)):
            with self.subTest(address=address):
                model = self.run_frames([15, 14, 12], writes=[(address, data)])
                self.assertEqual(model.read(MARKER_SCORE), 0)
        model = self.run_frames([15, 14, 12])
        model.reset()
        self.assertEqual(model.read(MARKER_SCORE), 0)
        self.assertEqual(model.read(ID), ID_VALUE)
        self.assertEqual(ID_VALUE, 0x53444902)


class ErasureCauseTest(unittest.TestCase):
    """Release 1.2's ERASURE cause, bit 4 of IRQ_STATUS and IRQ_ENABLE, on an idle stream."""

    CYCLES = 64

    def run_model(self, erased, release="1.2", enable=0x1F, erasures_before=0):
        valid = np.ones(self.CYCLES, dtype=np.int32)
        valid[list(erased)] = 0
        model = AnhingaModel(TAPS, release=release)
        model.write(IRQ_ENABLE, enable)
        model.counters[ERASURE_COUNT] = erasures_before
        model.run(valid, np.zeros((self.CYCLES, 20), dtype=np.int32))
        return model

    def test_every_erasure_sets_the_cause(self):
        for erased in ([0], [17], [self.CYCLES - 1], range(5, 45)):
            with self.subTest(erased=erased):
                model = self.run_model(erased)
                self.assertEqual(model.read(IRQ_STATUS), ERASURE)
                self.assertEqual(model.irq, 1)
        model = self.run_model([])
        self.assertEqual(model.read(IRQ_STATUS), 0)
        self.assertEqual(model.irq, 0)

    def test_set_with_the_counter_saturated(self):
        model = self.run_model([9], erasures_before=0xFFFF)
        self.assertEqual(model.read(ERASURE_COUNT), 0xFFFF)
        self.assertEqual(model.read(IRQ_STATUS), ERASURE)

    def test_cleared_by_writing_one_to_bit_4(self):
        model = self.run_model([3])
        model.write(IRQ_STATUS, 0xF)
        model.write(IRQ_STATUS, ERASURE, strobes=0xE)
        self.assertEqual(model.read(IRQ_STATUS), ERASURE)
        model.write(IRQ_STATUS, ERASURE)
        self.assertEqual(model.read(IRQ_STATUS), 0)
        self.assertEqual(model.irq, 0)

    def test_enable_bit_4_gates_irq(self):
        model = self.run_model([3], enable=0xF)
        self.assertEqual(model.read(IRQ_ENABLE), 0xF)
        self.assertEqual(model.irq, 0)
        model.write(IRQ_ENABLE, 0xFFFF_FFFF)
        self.assertEqual(model.read(IRQ_ENABLE), 0x1F)
        self.assertEqual(model.irq, 1)

    def test_reset_and_id(self):
        model = self.run_model([3])
        model.reset()
        self.assertEqual(model.read(IRQ_STATUS), 0)
        self.assertEqual(model.read(IRQ_ENABLE), 0)
        self.assertEqual(model.read(ID), 0x53444903)

    def test_release_1_1_has_no_bit_4(self):
        model = self.run_model(range(5, 45), release="1.1")
        self.assertEqual(model.read(ERASURE_COUNT), 40)
        self.assertEqual(model.read(IRQ_STATUS), 0)
        self.assertEqual(model.read(IRQ_ENABLE), 0xF)
        self.assertEqual(model.read(ID), ID_VALUE)


if __name__ == "__main__":
    unittest.main()
