"""Transmitter and channel: frames, interleaver, PPM slots, noise and erasures."""

from dataclasses import dataclass

import numpy as np

from marker import MARKER, MARKER_LENGTH, SIGNAL_SLOTS, SLOTS

BRANCHES = 16
BRANCH_STEP = 16
METRIC_MAX = 15


@dataclass
class Channel:
    signal: float = 12.0
    background: float = 0.3
    poisson: bool = True
    straddle: tuple = None


class Transmitter:
    """Codewords from a seeded generator through the convolutional interleaver.

    A symbol is ("pulse", slot) for a PPM pulse, ("pattern", metrics) for a
    fixed 16-slot test pattern, or ("empty", None) for the zeros that fill the
    interleaver's delay lines at start.
    """

    def __init__(self, codeword_length, seed, payload="ppm"):
        if codeword_length % 16 or not 16 <= codeword_length <= 65520:
            raise ValueError("CODEWORD_LENGTH must be a multiple of 16 from 16 to 65,520")
        self.codeword_length = codeword_length
        self.rng = np.random.default_rng(seed)
        self.payload = payload
        self.data = []

    def data_symbol(self, index):
        if self.payload == "ppm":
            return ("pulse", int(self.rng.integers(0, SIGNAL_SLOTS)))

        # Distinct 2-bit metrics in every signal slot, an odd multiplier keeps them unique
        value = (index * 0x9E3779B1 + 0x7F4A7C15) & 0xFFFFFFFF
        return ("pattern", tuple((value >> (2 * s)) & 3 for s in range(SIGNAL_SLOTS)))

    def interleaved(self, index):
        """Symbol sent at payload index n: branch n mod 16 delays by j x 16 of its visits."""
        while len(self.data) <= index:
            self.data.append(self.data_symbol(len(self.data)))
        source = index - (index % BRANCHES) * BRANCH_STEP * BRANCHES
        return self.data[source] if source >= 0 else ("empty", None)

    def filler(self):
        return ("pulse", int(self.rng.integers(0, SIGNAL_SLOTS)))


class Stream:
    """The slot stream on the wire, built symbol by symbol."""

    def __init__(self, channel, seed):
        self.channel = channel
        self.rng = np.random.default_rng(seed)
        self.symbols = []
        self.marker_starts = []
        self.payload_sent = 0

    @property
    def slot_count(self):
        return sum(20 if kind != "gap" else value for kind, value in self.symbols)

    def gap(self, slots):
        if slots:
            self.symbols.append(("gap", slots))

    def filler(self, transmitter, count):
        for _ in range(count):
            self.symbols.append(transmitter.filler())

    def frame(self, transmitter, with_marker=True):
        """Marker then one codeword's worth of interleaved payload."""
        if with_marker:
            self.marker_starts.append(self.slot_count)
            for k in range(MARKER_LENGTH):
                self.symbols.append(("pulse", MARKER[k]))
        else:
            self.filler(transmitter, MARKER_LENGTH)

        for _ in range(transmitter.codeword_length):
            self.symbols.append(transmitter.interleaved(self.payload_sent))
            self.payload_sent += 1

    def detection_cycles(self):
        """Word t that holds the last slot of each marker."""
        cycles = []
        for start in self.marker_starts:
            word, offset = divmod(start, SLOTS)
            cycles.append(word + 31 if offset == 0 else word + 32)
        return cycles

    def render(self):
        """Returns metrics of shape (words, 20); the last word is padded with background."""
        total = self.slot_count
        words = -(-total // SLOTS)
        amplitude = np.zeros(words * SLOTS)
        exact = np.zeros(words * SLOTS, dtype=bool)
        signal = self.channel.signal

        position = 0
        for kind, value in self.symbols:
            if kind == "gap":
                position += value
                continue
            if kind == "pulse":
                slot = position + value
                if self.channel.straddle:
                    inside, before = self.channel.straddle
                    amplitude[slot] += inside
                    if slot > 0:
                        amplitude[slot - 1] += before
                else:
                    amplitude[slot] += signal
            elif kind == "pattern":
                amplitude[position:position + SIGNAL_SLOTS] = value
                exact[position:position + SIGNAL_SLOTS] = True
            position += SLOTS

        if self.channel.poisson:
            counts = np.where(exact, amplitude, self.rng.poisson(amplitude))
        else:
            counts = amplitude.copy()
        if self.channel.background > 0:
            counts = counts + self.rng.poisson(self.channel.background, size=counts.shape)

        metrics = np.clip(np.rint(counts), 0, METRIC_MAX).astype(np.int32)
        return metrics.reshape(words, SLOTS)


def clean_vector(symbol, signal):
    """64-bit symbol vector of a symbol through a noiseless channel."""
    kind, value = symbol
    if kind == "pulse":
        return min(int(signal), METRIC_MAX) << (4 * value)
    if kind == "pattern":
        return sum(metric << (4 * s) for s, metric in enumerate(value))
    return 0
