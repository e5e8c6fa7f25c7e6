"""Bit-accurate reference model of anhinga_sdi, cycle by cycle at its ports."""

from dataclasses import dataclass, field

import numpy as np

from marker import MARKER, MARKER_LENGTH, SIGNAL_SLOTS, SLOTS

STROBE_LATENCY = 7
OUTPUT_LATENCY = 12
YOUNG_CYCLES = 32
CANDIDATE_PLACES = 4
BRANCHES = 16
BRANCH_STEP = 16
PRIMING_VISITS = (BRANCHES - 1) * BRANCH_STEP * BRANCHES

# SRAM banks on port 0 alone. Branch 15 stays in flops.
BANK_WORDS = 512
BRANCH_BANKS = (0, 1, 0, 1, 2, 3, 2, 3, 2, 1, 2, 3, 0, 3, 0)

# Deinterleaver pipeline, in cycles after the visit's symbol is on align_*
ACCESS_STAGE = 2
SELECT_STAGE = 4

SEARCH, VERIFY, LOCKED, FLYWHEEL = 0, 1, 2, 3

# Register offsets
ID = 0x000
CTRL = 0x004
FRAME = 0x008
DETECT_THRESHOLD = 0x00C
VERIFY_THRESHOLD = 0x010
COUNTS = 0x014
STATUS = 0x020
IRQ_STATUS = 0x024
IRQ_ENABLE = 0x028
MARKER_COUNT = 0x030
MISS_COUNT = 0x034
LOCK_LOST_COUNT = 0x038
FALSE_CANDIDATE_COUNT = 0x03C
OVERFLOW_COUNT = 0x040
ERASURE_COUNT = 0x044
PARAMS = 0x048
MARKER_SCORE = 0x04C

# ID.VERSION by release: 1.1 added MARKER_SCORE and 1.2 the ERASURE cause. The model is 1.1's
# unless it is made for 1.2.
BLOCK_ID = 0x534449 << 8
VERSIONS = {"1.1": 0x02, "1.2": 0x03}
ID_VALUE = BLOCK_ID | VERSIONS["1.1"]
COUNTERS = (MISS_COUNT, LOCK_LOST_COUNT, FALSE_CANDIDATE_COUNT,
            OVERFLOW_COUNT, ERASURE_COUNT)

# Interrupt causes
LOCK_ACQUIRED = 1 << 0
LOCK_LOST = 1 << 1
MARKER_MISSED = 1 << 2
CANDIDATE_OVERFLOW = 1 << 3
ERASURE = 1 << 4


def merge(old, data, strobes):
    for lane in range(4):
        if strobes >> lane & 1:
            mask = 0xFF << (8 * lane)
            old = (old & ~mask) | (data & mask)
    return old


def scores(metrics, marker_taps):
    """S(t, o) for every cycle t and offset o, shape (cycles, 20)."""
    cycles = metrics.shape[0]
    lead = MARKER_LENGTH + 1
    padded = np.zeros((cycles + lead, SLOTS), dtype=np.int32)
    padded[lead:] = metrics
    result = np.zeros((cycles, SLOTS), dtype=np.int32)

    for k in range(MARKER_LENGTH - marker_taps, MARKER_LENGTH):
        pulse = MARKER[k]

        # Offset 0 is one word later than the others
        start = lead - 31 + k
        result[:, 0] += padded[start:start + cycles, pulse]

        for offset in range(1, SLOTS):
            slot = offset + pulse
            carry = 1 if slot >= SLOTS else 0
            start = lead - 32 + k + carry
            result[:, offset] += padded[start:start + cycles, slot - SLOTS * carry]

    return result


def pack(slots):
    value = 0
    for s, metric in enumerate(slots):
        value |= int(metric) << (4 * s)
    return value


@dataclass
class Candidate:
    offset: int
    score: int
    due: int
    first: int
    hits: int = 0


@dataclass
class Result:
    rng_strobe: np.ndarray
    rng_lock: np.ndarray
    dec_valid: np.ndarray
    dec_cw_start: np.ndarray
    dec_symbol: list
    events: list = field(default_factory=list)
    locks: list = field(default_factory=list)
    visits: list = field(default_factory=list)


class Deinterleaver:
    """Branches 0 to 14 as circular buffers, branch 15 straight through."""

    def __init__(self):
        self.buffers = [[None] * ((BRANCHES - 1 - j) * BRANCH_STEP + 1)
                        for j in range(BRANCHES - 1)]
        self.pointers = [0] * (BRANCHES - 1)
        self.visit = 0

    def restart(self):
        # Memory contents are kept, as in the macros
        self.pointers = [0] * (BRANCHES - 1)
        self.visit = 0

    def step(self, symbol):
        branch = self.visit % BRANCHES
        if branch == BRANCHES - 1:
            out = symbol
        else:
            buffer = self.buffers[branch]
            pointer = self.pointers[branch]
            buffer[pointer] = symbol
            pointer = (pointer + 1) % len(buffer)
            out = buffer[pointer]
            self.pointers[branch] = pointer
        visit = self.visit
        self.visit += 1
        return visit, out


class BankConflict(AssertionError):
    pass


UNDRIVEN = "undriven"


class Bank:
    """Two macros on port 0: one access a cycle, read data captured at the next edge."""

    def __init__(self, number, capture_on_write=False):
        self.number = number
        self.capture_on_write = capture_on_write
        self.words = [None] * BANK_WORDS
        self.last = None
        self.capture = None

    def access(self, cycle, address, data=None):
        if self.last is not None and self.last[0] == cycle:
            raise BankConflict(f"bank {self.number} accessed twice in cycle {cycle}")
        if data is None:
            self.last = (cycle, "read", self.words[address])
        else:
            self.words[address] = data
            self.last = (cycle, "write", UNDRIVEN)

    def edge(self, cycle):
        """Rising edge at the end of cycle: the capture takes the data of an access one cycle earlier."""
        if self.last is None or self.last[0] != cycle - 1:
            return
        _, kind, value = self.last
        if kind == "read" or self.capture_on_write:
            self.capture = value


def bank_regions(branch_banks=BRANCH_BANKS):
    """Base address of each branch, in branch order within its bank."""
    used = [0] * (max(branch_banks) + 1)
    bases = []
    for branch, bank in enumerate(branch_banks):
        bases.append(used[bank])
        used[bank] += (BRANCHES - 1 - branch) * BRANCH_STEP
    assert max(used) <= BANK_WORDS, f"banks hold {used} words"
    return bases, used


class BankedDeinterleaver:
    """The deinterleaver as the RTL builds it, cycle by cycle.

    Branch j's oldest word is read in the visit before its own and captured per bank. Its own visit
    writes the new word at the same address and selects that capture two cycles after the access.
    """

    def __init__(self, branch_banks=BRANCH_BANKS, capture_on_write=False):
        self.branch_banks = branch_banks
        self.bases, self.used = bank_regions(branch_banks)
        self.banks = [Bank(number, capture_on_write) for number in range(len(self.used))]
        self.pointers = list(self.bases)
        self.bypass = None
        self.visit = 0
        self.cycle = 0
        self.accesses = {}
        self.selects = {}

    def advance(self, branch):
        pointer = self.pointers[branch] + 1
        if pointer == self.bases[branch] + (BRANCHES - 1 - branch) * BRANCH_STEP:
            pointer = self.bases[branch]
        self.pointers[branch] = pointer

    def step(self, valid=False, start=False, symbol=None):
        """One cycle of align_*; returns (visit, symbol) selected for output in this cycle, or None."""
        cycle = self.cycle
        self.cycle += 1

        # Output select of a visit whose access was two cycles ago
        out = None
        if cycle in self.selects:
            visit, branch = self.selects.pop(cycle)
            if branch == BRANCHES - 1:
                out = (visit, self.bypass)
            else:
                out = (visit, self.banks[self.branch_banks[branch]].capture)

        # Capture edge at the end of the cycle sees the accesses of the cycle before
        for bank in self.banks:
            bank.edge(cycle)

        # Bank pins: write of this visit's branch, read of the next branch's oldest word
        if cycle in self.accesses:
            visit, branch, word = self.accesses.pop(cycle)
            following = (branch + 1) % BRANCHES
            if branch < BRANCHES - 1:
                self.banks[self.branch_banks[branch]].access(cycle, self.pointers[branch], word)
                self.advance(branch)
            else:
                self.bypass = word
            if following < BRANCHES - 1:
                self.banks[self.branch_banks[following]].access(cycle, self.pointers[following])
            self.selects[cycle + SELECT_STAGE - ACCESS_STAGE] = (visit, branch)

        if valid:
            if start:
                self.visit = 0
            self.accesses[cycle + ACCESS_STAGE] = (self.visit, self.visit % BRANCHES, symbol)
            self.visit += 1

        return out


class AnhingaModel:

    def __init__(self, marker_taps=32, young_rule=True, release="1.1"):
        if not 16 <= marker_taps <= 32:
            raise ValueError("MARKER_TAPS must be 16 to 32")
        if release not in VERSIONS:
            raise ValueError(f"no release {release}")
        self.marker_taps = marker_taps
        self.young_rule = young_rule
        self.release = release
        self.id_value = BLOCK_ID | VERSIONS[release]
        self.erasure_cause = release == "1.2"
        self.cause_mask = 0x1F if self.erasure_cause else 0xF
        self.reset()

    # Registers

    def reset(self):
        self.enable = 1
        self.codeword_length = 0x80 * 16
        self.detect_threshold = 8 * self.marker_taps
        self.verify_threshold = 6 * self.marker_taps
        self.verify_count = 2
        self.miss_limit = 3
        self.irq_status = 0
        self.irq_enable = 0
        self.marker_count = 0
        self.lock_offset = 0
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.deinterleaver = Deinterleaver()
        self.restart()

    def restart(self):
        self.state = SEARCH
        self.candidates = [None] * CANDIDATE_PLACES
        self.lock_due = None
        self.frame_marker = None
        self.miss = 0
        self.marker_score = 0
        self.deinterleaver.restart()

    def record(self, score, hit):
        self.marker_score = 1 << 31 | int(hit) << 16 | score

    @property
    def irq(self):
        return int(self.irq_status & self.irq_enable != 0)

    @property
    def frame_spacing(self):
        return MARKER_LENGTH + self.codeword_length

    def read(self, address):
        address &= 0xFFC
        if address == ID:
            return self.id_value
        if address == CTRL:
            return self.enable
        if address == FRAME:
            return (self.codeword_length // 16) << 4
        if address == DETECT_THRESHOLD:
            return self.detect_threshold
        if address == VERIFY_THRESHOLD:
            return self.verify_threshold
        if address == COUNTS:
            return self.verify_count | self.miss_limit << 8
        if address == STATUS:
            locked = 1 if self.state in (LOCKED, FLYWHEEL) else 0
            present = sum(c is not None for c in self.candidates)
            return self.state | locked << 2 | self.lock_offset << 8 | present << 16
        if address == IRQ_STATUS:
            return self.irq_status
        if address == IRQ_ENABLE:
            return self.irq_enable
        if address == MARKER_COUNT:
            return self.marker_count
        if address in self.counters:
            return self.counters[address]
        if address == PARAMS:
            return self.marker_taps
        if address == MARKER_SCORE:
            return self.marker_score
        return 0

    def write(self, address, data, strobes=0xF):
        address &= 0xFFC
        if strobes == 0:
            return

        if address == CTRL:
            self.enable = merge(self.enable, data, strobes) & 1
            self.restart()
        elif address == FRAME:
            field = merge(self.read(FRAME), data, strobes) >> 4 & 0xFFF
            self.codeword_length = max(field, 1) * 16
            self.restart()
        elif address == DETECT_THRESHOLD:
            self.detect_threshold = merge(self.detect_threshold, data, strobes) & 0x1FF
        elif address == VERIFY_THRESHOLD:
            self.verify_threshold = merge(self.verify_threshold, data, strobes) & 0x1FF
        elif address == COUNTS:
            value = merge(self.read(COUNTS), data, strobes)
            self.verify_count = value & 0xF
            self.miss_limit = value >> 8 & 0xF
        elif address == IRQ_STATUS:
            if strobes & 1:
                self.irq_status &= ~data & self.cause_mask
        elif address == IRQ_ENABLE:
            self.irq_enable = merge(self.irq_enable, data, strobes) & self.cause_mask
        elif address == MARKER_COUNT:
            self.marker_count = 0
        elif address in self.counters:
            self.counters[address] = 0

    def count(self, address):
        self.counters[address] = min(self.counters[address] + 1, 0xFFFF)

    # Lock machine, one decision per detection cycle

    def decide(self, t, best, best_offset, row):
        """Returns (strobe, event name or None)."""
        if self.state in (LOCKED, FLYWHEEL):
            return self.decide_locked(t, row)

        due = [c for c in self.candidates if c is not None and c.due == t]
        assert len(due) <= 1, f"two candidates due in cycle {t}"

        if due:
            candidate = due[0]
            place = self.candidates.index(candidate)
            if row[candidate.offset] >= self.verify_threshold:
                candidate.hits += 1
                if candidate.hits >= max(self.verify_count, 1):
                    self.lock(t, candidate.offset)
                    self.record(int(row[candidate.offset]), True)
                    return True, "lock"
                candidate.due += self.frame_spacing
                return False, "hit"
            self.candidates[place] = None
            self.count(FALSE_CANDIDATE_COUNT)
            self.settle_state()
            return False, "false_candidate"

        if not self.enable or best < self.detect_threshold:
            return False, None

        young = [c for c in self.candidates
                 if c is not None and c.hits == 0 and t - c.first < YOUNG_CYCLES]
        if self.young_rule and young:
            assert len(young) == 1
            if best > young[0].score:
                young[0].offset = best_offset
                young[0].score = best
                young[0].due = t + self.frame_spacing
                return False, "replace"
            return False, "ignored"

        if None in self.candidates:
            place = self.candidates.index(None)
            self.candidates[place] = Candidate(best_offset, best, t + self.frame_spacing, t)
            self.state = VERIFY
            return False, "candidate"

        self.count(OVERFLOW_COUNT)
        self.irq_status |= CANDIDATE_OVERFLOW
        return False, "overflow"

    def settle_state(self):
        present = any(c is not None for c in self.candidates)
        self.state = VERIFY if present else SEARCH

    def lock(self, t, offset):
        self.candidates = [None] * CANDIDATE_PLACES
        self.state = LOCKED
        self.lock_offset = offset
        self.lock_due = t + self.frame_spacing
        self.frame_marker = t
        self.miss = 0
        self.deinterleaver.restart()
        self.marker_count = (self.marker_count + 1) & 0xFFFFFFFF
        self.irq_status |= LOCK_ACQUIRED

    def decide_locked(self, t, row):
        if t != self.lock_due:
            return False, None

        self.lock_due += self.frame_spacing
        score = int(row[self.lock_offset])
        self.record(score, score >= self.verify_threshold)
        if row[self.lock_offset] >= self.verify_threshold:
            self.miss = 0
            self.state = LOCKED
            self.frame_marker = t
            self.marker_count = (self.marker_count + 1) & 0xFFFFFFFF
            return True, "marker_hit"

        self.miss += 1
        self.count(MISS_COUNT)
        self.irq_status |= MARKER_MISSED
        if self.miss >= max(self.miss_limit, 1):
            self.count(LOCK_LOST_COUNT)
            self.irq_status |= LOCK_LOST
            self.state = SEARCH
            self.candidates = [None] * CANDIDATE_PLACES
            self.lock_due = None
            self.frame_marker = None
            return False, "lock_lost"

        self.state = FLYWHEEL
        self.frame_marker = t
        return False, "marker_missed"

    # Aligner

    def align(self, metrics, word):
        older = metrics[word - 1] if word >= 1 else np.zeros(SLOTS, dtype=np.int32)
        pair = np.concatenate((older, metrics[word]))
        start = SLOTS if self.lock_offset == 0 else self.lock_offset
        return pack(pair[start:start + SIGNAL_SLOTS])

    # Whole run

    def run(self, valid, metrics):
        """valid: (cycles,) of 0/1, metrics: (cycles, 20) of 0..15."""
        valid = np.asarray(valid, dtype=np.int32)
        metrics = np.where(valid[:, None] != 0, np.asarray(metrics, dtype=np.int32), 0)
        cycles = len(valid)

        table = scores(metrics, self.marker_taps)
        best = table.max(axis=1)
        best_offset = table.argmax(axis=1)

        result = Result(
            rng_strobe=np.zeros(cycles, dtype=np.int32),
            rng_lock=np.zeros(cycles, dtype=np.int32),
            dec_valid=np.zeros(cycles, dtype=np.int32),
            dec_cw_start=np.zeros(cycles, dtype=np.int32),
            dec_symbol=[0] * cycles,
        )

        for t in range(cycles):
            if not valid[t]:
                self.count(ERASURE_COUNT)
                if self.erasure_cause:
                    self.irq_status |= ERASURE

            strobe, event = self.decide(t, int(best[t]), int(best_offset[t]), table[t])
            if event:
                result.events.append((t, event, int(best[t]), int(best_offset[t])))
            if event == "lock":
                result.locks.append((t, self.lock_offset))

            shown = t + STROBE_LATENCY
            if shown < cycles:
                result.rng_strobe[shown] = int(strobe)
                result.rng_lock[shown] = int(self.state in (LOCKED, FLYWHEEL))

            # Payload symbol i of the frame ends in word marker + 1 + i
            if self.frame_marker is None:
                continue
            index = t - self.frame_marker - 1
            if not 0 <= index < self.codeword_length:
                continue

            symbol = self.align(metrics, t)
            visit, out = self.deinterleaver.step(symbol)
            result.visits.append((t, visit, symbol))

            shown = t + OUTPUT_LATENCY
            if visit >= PRIMING_VISITS and shown < cycles:
                assert out is not None, f"visit {visit} reads an unwritten word"
                result.dec_valid[shown] = 1
                result.dec_symbol[shown] = out
                if (visit - PRIMING_VISITS) % self.codeword_length == 0:
                    result.dec_cw_start[shown] = 1

        return result
