Reference model
===============

The reference model in ``model/`` gives, for any slot stream and register
configuration, the outputs that ``anhinga_sdi`` must show at its ports in every
``core_clk`` cycle: ``rng_strobe``, ``rng_lock``, ``dec_valid``,
``dec_cw_start`` and ``dec_symbol``. It follows the *Anhinga-SDI
specification* bit for bit and is written in plain Python 3.11 with NumPy. It
does not copy the RTL pipeline. Instead it applies the specification's
definitions directly (scores, decisions per detection cycle, visit counts) and
places each result in the port cycle that the specification gives. The same
model writes the testbench's datapath cases.

==========================  ==========================================================
File                        Contents
==========================  ==========================================================
``model/marker.py``         Marker search and sidelobe check, and the marker itself
``model/anhinga_model.py``  Scores, lock machine, aligner, deinterleaver and its banks, registers
``model/transmitter.py``    Frames, the transmitter's interleaver, PPM slots and noise
``model/make_cases.py``     Writes ``tests/cases`` and checks it against the model
``model/test_model.py``     Self-test against properties of the specification
``model/acquisition.py``    Detection and false-candidate rates at the default thresholds
==========================  ==========================================================

Running
-------

Every command runs from the top of the checkout and uses one thread::

   python3 model/marker.py                        # search again and check the sidelobes
   python3 -m unittest discover -s model          # self-test, under a second
   python3 model/make_cases.py                    # write tests/cases
   python3 model/make_cases.py --check            # compare tests/cases with the model
   python3 model/acquisition.py                   # the acquisition table, about 45 s

Each exits non-zero on a failure. ``marker.py --check "P0 ... P31"`` checks the
sidelobes of any other sequence.

How the model works
-------------------

The words of the stimulus are numbered from cycle 0. Words before cycle 0 are
zero, as the testbench flushes the window with zero words, and a word with
``slot_valid`` low is taken as zero. ``scores()`` computes ``S(t, o)`` for every
cycle and offset at once, with offset 0 one word later than the others, and
peak select takes the best score and the lowest offset that reaches it.

The lock machine then runs once per detection cycle ``t``, in order, with the
rules of the specification's *Lock machine* section. A strobe decided for
``t`` is placed in port cycle ``t + 7``, and ``rng_lock`` in cycle ``t + 7``
shows whether the machine is in LOCKED or FLYWHEEL after that decision.

In lock, payload symbol ``i`` of a frame whose marker was due at ``t`` is taken
from words ``t + i`` and ``t + 1 + i`` (slots ``r`` to ``r + 15`` of the pair,
with ``r = 20`` at offset 0). Every such symbol is one visit of the
deinterleaver. The model builds the 15 circular buffers of ``(15 - j) x 16 + 1``
words and the pass-through branch 15, so the delay comes out of the structure
and is not a formula. The symbol read at visit ``v >= 3840`` goes out in cycle
``c + 12``, where ``c`` is the cycle of the visit's word, with ``dec_cw_start``
when ``v - 3840`` is a multiple of CODEWORD_LENGTH. The model stops with an
error if such a read meets a word that was never written.

These simple buffers give the ports. Beside them, ``BankedDeinterleaver``
builds the deinterleaver as the RTL does, cycle by cycle from the aligner's
output. It places the 15 branches in four banks of 512 words with the
specification's assignment and first addresses, reads each branch's oldest
word in the visit before its own, and keeps one read capture per bank, loaded
at the edge after that bank's read. A bank that is accessed twice in one cycle
stops the model with ``BankConflict``. The self-test runs both deinterleavers
on one stream and compares them. The cases do not use the banked one.

Register writes go through ``write(address, data, strobes)`` with the effects
of the *Anhinga-SDI interface* register table, and ``read()`` returns the
registers. The cases write only before cycle 0.

The model is that of release 1.1 unless it is made with ``release="1.2"``.
Release 1.2 adds the ERASURE cause, which every cycle with ``slot_valid`` low
sets in IRQ_STATUS bit 4 (also with ERASURE_COUNT saturated), IRQ_ENABLE bit 4,
and ID.VERSION 0x03. The property ``irq`` gives the OR over the enabled causes.
The cases and their register values are written with release 1.1, so they are
the same for both releases. Note that the testbench holds ``slot_valid`` low
before cycle 0, so in release 1.2 it expects bit 4 set after every case.

Where the specification is silent
---------------------------------

We made these choices, and the RTL must agree with them for the cases to pass:

* The young window of a candidate runs for 31 cycles after the cycle in which
  it entered the list. Replacing its offset and score does not restart it.
* A write to CTRL or FRAME with every byte strobe low changes nothing and does
  not restart the lock machine, because the interface says that such a write
  changes nothing.
* MARKER_COUNT counts every strobe, so the marker that makes lock is counted.
* The cycle in which lock is made or lost takes no detection. Search starts
  with the next cycle.
* The payload after the marker that loses lock is not delivered. The payload of
  a flywheeled frame is delivered.
* The cases use MARKER_TAPS = 32, the value fixed from the first synthesis.
  The case files carry no MARKER_TAPS, so the cases must be generated again if
  it changes.

Transmitter and channel
-----------------------

The transmitter sends a marker and then CODEWORD_LENGTH payload symbols in
every frame. Payload symbols come from a seeded generator and pass through the
transmitter's convolutional interleaver, in which branch ``j`` delays by
``j x 16`` of its own visits and starts with empty (all-zero) delay lines. A
symbol is normally a PPM pulse in one of 16 signal slots. The ``pattern``
source puts distinct 2-bit metrics in all 16 signal slots instead, so that
every symbol vector differs from every other.

The channel places the symbols at the chosen slot offset and can insert a slip
of any number of slots. A pulse's photon count is Poisson with the signal mean,
every slot adds a Poisson background, and the metric is the count clipped at
15. A straddled pulse puts one amount into its slot and another into the slot
before it. Erased cycles keep the channel's metrics in the stimulus, so the
block must ignore a word with ``slot_valid`` low rather than rely on zeros.

Self-test
---------

======================================================  ==============================================================
Test                                                    What it shows
======================================================  ==============================================================
``test_sidelobes``                                      Sidelobe at most 4 for every MARKER_TAPS from 16 to 32
``test_scores_match_the_slot_stream``                   ``scores()`` equals a sum taken straight from the flat slot stream
``test_strobe_at_t_plus_7_every_offset``                Offsets 0 to 19 on a clean stream: lock at the third marker, every strobe at ``t + 7``, ``rng_lock`` from then on
``test_delay_is_3840_payload_symbols``                  First ``dec_valid`` 12 cycles after visit 3,840, none before
``test_codewords_recovered``                            Every output symbol equals the transmitted data symbol (offsets 0, 5, 19)
``test_codeword_start_every_codeword_length``           ``dec_cw_start`` on output symbols 0, CODEWORD_LENGTH, 2 x CODEWORD_LENGTH and so on
``test_quiet_outputs_are_zero``                         ``dec_symbol`` and ``dec_cw_start`` are zero without ``dec_valid``
``test_banks_hold_the_branches``                        Banks 0 to 2 hold 512 words and bank 3 holds 384, at the specification's first addresses
``test_equal_to_simple_from_visit_3840``                The banked and simple deinterleavers agree on all 2,183 symbols from visit 3,840 on (see below)
``test_consecutive_branches_in_one_bank_conflict``      With branches 13 and 14 in one bank, the same stream stops on a bank conflict
``test_capture_on_write_gives_wrong_symbols``           With the capture also loaded after a write, every branch but 15 goes wrong
``test_locks_at_offset_1``                              The straddle stream locks at offset 1
``test_without_the_rule_locks_at_offset_0``             With the young-candidate rule switched off the same stream locks at offset 0, one cycle earlier
======================================================  ==============================================================

``ErasureCauseTest`` holds release 1.2's cause to the interface on an idle
stream: set by one erased cycle anywhere and by a run of them, and not without
one, set with the counter saturated, cleared only by a 1 in bit 4 with byte 0
strobed, gating ``irq`` by IRQ_ENABLE bit 4, cleared with the enable by a reset,
and absent in release 1.1. With the line that sets the cause taken out of a copy
of the model, four of its six tests fail.

The switch ``young_rule=False`` exists only for the last test, and
``branch_banks`` and ``capture_on_write`` of ``BankedDeinterleaver`` only for
the two tests that show the comparison failing.

The stream for the banked deinterleaver has four locks with CODEWORD_LENGTH
16, 16, 256 and 48, and 32 marker cycles after every frame. They last 4,500,
37, 5,003 and 4,200 visits, so each ends inside a round of 16 and the next
restart does not follow branch 15. Every symbol is a different number.

Datapath cases
--------------

Each case is a folder in ``tests/cases`` that holds four files. The first line
of each is ``// generated by model/make_cases.py, do not edit``.

================  ===============================================================================
File              Contents
================  ===============================================================================
``config.txt``    Register writes before cycle 0, one per line as ``AAA DDDDDDDD`` (hex address and data)
``stimulus.hex``  One line per cycle: one digit with ``slot_valid`` in bit 0, then ``slot_metric[79:0]`` as 20 digits
``expected.hex``  One line per cycle: one digit with ``{rng_strobe, rng_lock, dec_valid, dec_cw_start}``, then ``dec_symbol[63:0]`` as 16 digits
``markers.hex``   Detection cycle of every marker in the stimulus, in order
================  ===============================================================================

Every stimulus ends with 16 idle cycles (zero metrics, ``slot_valid`` high), so
the last strobe and the last symbol are inside the file.

=============  ======  ====================  =========================================================================
Case           Cycles  Configuration         What it exercises
=============  ======  ====================  =========================================================================
workload       7,525   CODEWORD_LENGTH 256   A symbol every cycle at offset 7 with mild noise, 9 codewords delivered after priming
offset_0       6,020   CODEWORD_LENGTH 512   Lock and 768 aligned symbols out at offset 0
offset_1       6,021   CODEWORD_LENGTH 512   The same at offset 1
offset_4       6,021   CODEWORD_LENGTH 512   The same at offset 4
offset_5       6,021   CODEWORD_LENGTH 512   The same at offset 5
offset_19      6,021   CODEWORD_LENGTH 512   The same at offset 19
erasures       6,021   CODEWORD_LENGTH 512   136 erased cycles inside markers, next to markers and in the payload. Lock and frame timing are kept, one marker is flywheeled, and 20 erased symbols (at least one on every branch) reach the output as zeros
noise          2,237   CODEWORD_LENGTH 128,  Background of 3 photons a slot and a lowered detect threshold: 56 overflows and 7 false candidates before lock at offset 6
                       DETECT_THRESHOLD 110
relock         7,525   CODEWORD_LENGTH 256   Lock at offset 2 with output, three markers removed (two flywheels, then loss), a slip of 11 slots, lock again at offset 13
straddle       1,765   CODEWORD_LENGTH 256,  Offset 1 with every pulse split 10 into its slot and 5 into the slot before, no noise. Locks at offset 1 through the young-candidate rule
                       both thresholds 100
branches       6,021   CODEWORD_LENGTH 512   Distinct ``pattern`` symbols at offset 9, 768 out, 288 of them on branches 1, 3, 5, 9, 11 and 13
=============  ======  ====================  =========================================================================

The last branch of each bank run is covered with certainty by ``branches``,
whose output symbols are all distinct, so a stale read capture always gives a
wrong symbol. In ``workload`` no output on those branches equals the symbol
before it either, so it covers them as well for this seed.

The register values after the decisions of every cycle of a case are below.
The block takes its decision for cycle ``t`` in cycle ``t + 6``, so they are
reached 7 cycles after the last stimulus line. ERASURE_COUNT counts only the
stimulus. The cycles before cycle 0, in which ``slot_valid`` is held low, add
to it in the block.

=========  ======  ==========  ======  ====  ====  =====  ========  =======
Case       STATUS  IRQ_STATUS  MARKER  MISS  LOST  FALSE  OVERFLOW  ERASURE
=========  ======  ==========  ======  ====  ====  =====  ========  =======
workload   0x706   1           24      0     0     0      0         0
offset_0   0x006   1           9       0     0     0      0         0
offset_1   0x106   1           9       0     0     0      0         0
offset_4   0x406   1           9       0     0     0      0         0
offset_5   0x506   1           9       0     0     0      0         0
offset_19  0x1306  1           9       0     0     0      0         0
erasures   0x306   5           8       1     0     0      0         136
noise      0x606   9           10      0     0     10     187       0
relock     0xd06   7           19      3     1     0      0         0
straddle   0x106   1           4       0     0     0      0         0
branches   0x906   1           9       0     0     0      0         0
=========  ======  ==========  ======  ====  ====  =====  ========  =======

``make_cases.py`` stops without writing if a case no longer does what the table
says (lock offsets, event counts, distinct symbols, erased symbols at the
output), if a strobe falls on no marker, or if the folder grows past 3 MB.
The whole folder is 2.45 MB. Generation is seeded and gives byte-identical
files, and ``--check`` fails on any difference.

Acquisition
-----------

The table was made by ``python3 model/acquisition.py`` at MARKER_TAPS = 32
with the default thresholds (detect 256, verify 192, VERIFY_COUNT 2,
MISS_LIMIT 3) and CODEWORD_LENGTH 256. Each row is 250 seeded trials of 8
frames at a random offset, 2,000 frames in all. Signal and background are mean
photons a slot. Detect and verify are the shares of markers whose score at the
true offset reaches each threshold (detect also needs the best offset to be the
true one). False detections and false candidates are counted per 1,000 frames.
Locked is the share of trials that locked on a true marker, and the last column
is the mean number of markers up to and including the one that made lock.

======  ==========  ======  ======  ==========  ===========  ======  ==========  =======
Signal  Background  Detect  Verify  False det.  False cand.  Locked  Wrong lock  Markers
======  ==========  ======  ======  ==========  ===========  ======  ==========  =======
5       0.5         0.000   0.123   0           0            0.000   0           none
6       0.5         0.001   0.879   0           0            0.004   0           3.00
7       0.5         0.160   0.999   0           0            0.668   0           5.01
8       0.5         0.839   1.000   0           0            1.000   0           3.18
10      0.5         1.000   1.000   0           0            1.000   0           3.00
8       2.0         1.000   1.000   0           0            1.000   0           3.00
8       4.0         1.000   1.000   0           0            1.000   0           3.00
8       5.0         1.000   1.000   0           0            1.000   0           3.00
8       6.0         1.000   1.000   660         2.5          1.000   0           3.00
======  ==========  ======  ======  ==========  ===========  ======  ==========  =======

The detect threshold of 8 a tap sets the sensitivity: a pulse of 7 photons on
average locks within 8 frames in about two thirds of trials, and 8 photons always
does. The verify threshold of 6 a tap holds lock down to about 6 photons. A
false candidate needs a background near 6 photons a slot, and even there every
trial locks on the true marker, because a noise candidate fails its verify one
frame later. Most false detections at that background fall while the block is
locked, where they are ignored, and the young window absorbs most of the rest.

Limits
------

* The model gives the ports, not the pipeline. Register writes during a run
  are applied between two decisions, and their port cycle is not modelled. The
  cases make no such writes.
* Resets, the AXI handshake, ``irq`` and scan are not modelled.
* The noise is a Poisson photon model clipped at 15, not the front end's own
  metric.
* The relock case does not reach the output after its second lock, because
  priming again would take the case far past 10,000 cycles. It checks that
  ``dec_valid`` stays low after the loss.
* Apart from the score check, the self-test compares the model with
  properties of itself. The cases are checked against the RTL only by the
  testbench.
