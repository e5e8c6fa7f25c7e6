Anhinga-SDI specification
=========================

Anhinga-SDI finds the 32-symbol sync marker in the PPM slot stream from the
detector front end, locks to it, aligns the slots to symbol boundaries and
deinterleaves the payload for the SCPPM decoder. It is one flat block,
``anhinga_sdi``, in sky130hd with the kit's 512x32 1RW+1R SRAMs. The core runs
at 75 MHz (``core_clk``, 13.333 ns), one PPM symbol in and at most one symbol
vector out every cycle, and never stalls. Registers are reached over AXI4-Lite
on ``axi_clk`` (37.5 MHz), which is divided 2:1 from the source of ``core_clk``
outside the block. The ports and registers are given in the *Anhinga-SDI
interface* document, cited below as *Interface*. Release 2.0 is the same
function, cycle for cycle, at 100 MHz, and release 2.1 is its rev B. The last
two sections give what that grade and its rev B change.

Stream and frame format
-----------------------

Every ``core_clk`` cycle the front end presents one word of 20 slots on
``slot_metric[79:0]``. Slot ``s`` of the word is ``slot_metric[4*s+3:4*s]``, a
photon metric from 0 to 15, and slot 0 is the earliest in time. A PPM symbol
is 20 consecutive slots: 16 signal slots (symbol slots 0 to 15) followed by 4
guard slots (16 to 19). Symbol boundaries need not fall on word boundaries.

When ``slot_valid`` is low in a cycle, the word of that cycle is an erased
symbol period: its 20 metrics are taken as zero everywhere in the block, and
the frame timing goes on. The block counts every cycle, valid or not, as one
symbol period. While the core domain is in reset the input is ignored and
zero words are shifted in: the words of the cycles from the edge that asserts
the core reset up to the edge that releases it are ignored, and the word of
the cycle that begins at the releasing edge is the first taken (and the first
that ERASURE_COUNT can count).

A frame on the wire is the 32 marker symbols followed by ``CODEWORD_LENGTH``
payload symbols (a multiple of 16 from 16 to 65,520, set in the FRAME
register), so the marker spacing is ``F = 32 + CODEWORD_LENGTH`` symbol
periods. The transmitter inserts the marker after its interleaver.

Slot offset
~~~~~~~~~~~

The slot offset ``o`` (0 to 19) of the stream is the slot of the input word in
which symbols begin. A symbol at offset ``o`` that begins in word ``n`` takes
slots ``o`` to 19 of word ``n`` and then slots 0 to ``o - 1`` of word ``n + 1``.
At offset 0 a symbol is exactly one word. This is the only definition of the
offset; the correlator, the aligner, the registers and the reference model all
use it.

For a marker whose symbol 0 begins in word ``b``, the *marker's last word*
``t`` is the word that holds the last slot of marker symbol 31: ``t = b + 31``
at offset 0 and ``t = b + 32`` at offsets 1 to 19. The cycle in which word
``t`` is on ``slot_metric`` is the marker's *detection cycle*.

The sync marker
~~~~~~~~~~~~~~~

Marker symbol ``k`` (0 to 31) carries its pulse in signal slot ``P[k]``::

   P = 8 7 5 3 0 6 13 1 6 15 15 3 0 10 0 4 7 13 1 10 8 2 13 13 7 15 9 14 15 9 4 2

The sequence was chosen by the reference model's marker search as the
best of 4,000 random draws (seed 7) for low sidelobes. With the marker alone in
an otherwise empty stream, the taps of the last ``MARKER_TAPS`` symbols
coincide with at most 4 pulses at any slot shift other than zero, for every
``MARKER_TAPS`` from 16 to 32, against ``MARKER_TAPS`` at zero shift.

Correlator and peak select
--------------------------

``MARKER_TAPS`` (``T``, 16 to 32) is the number of marker symbols summed: the
last ``T`` symbols, ``k = 32 - T`` to 31. For each cycle ``t`` and offset ``o``
the score ``S(t, o)`` is the sum of the metrics at the pulse slots of a marker
whose last word is ``t``. With ``m(w, s)`` the metric of slot ``s`` of word
``w`` (zero for an erased word)::

   S(t, 0) = sum over k of m(t - 31 + k, P[k])
   S(t, o) = sum over k of m(t - 32 + k + c, (o + P[k]) - 20 c)     for o = 1 .. 19,
             where c = 1 if o + P[k] >= 20, else c = 0

Scores are 9 bits (at most 15 T). MARKER_TAPS is 32, the largest value
allowed: the plan sizes it to bring the synthesized netlist nearest 37,000
cells, and the full function synthesizes to about 12,100 cells (buffers and
ties aside) at 32 and fewer at every smaller value, so the specification's size
is about 12,000 cells and not the estimate. No logic was added to reach a
count. Note that offset 0 is taken one word earlier
than offsets 1 to 19, so that every score is complete in the cycle in which its
own last marker slot arrives, and the latency is the same at every offset. The
20 scores of one cycle therefore cover marker positions one slot apart over
20 consecutive slots (offsets 1 to 19 of a marker that began in word ``t - 32``
and offset 0 of one that began in word ``t - 31``).

Peak select gives, for each cycle, the best score ``B(t)``, the maximum of
``S(t, o)`` over ``o``, and the best offset ``O(t)``, the lowest ``o`` that
reaches it. It also gives the *probe score* ``S(t, q)`` at the offset ``q``
that the lock machine names for that cycle.

Lock machine
------------

The lock machine sees ``B(t)``, ``O(t)`` and the probe score for each cycle
``t`` in order, and decides with the registers DETECT_THRESHOLD, VERIFY_THRESHOLD,
VERIFY_COUNT and MISS_LIMIT (*Interface*, Registers). A value of 0 in
VERIFY_COUNT or MISS_LIMIT acts as 1.

Search and verify
~~~~~~~~~~~~~~~~~

Out of lock the machine keeps a list of up to four candidates. A candidate has
an offset, a score, a due cycle (the next cycle at which its marker is
expected), a hit count and an age.

In each cycle ``t``, in this order:

1. If a candidate is due at ``t``, its probe score ``S(t, offset)`` is compared
   with VERIFY_THRESHOLD. At or above it, the hit count rises by one; if the
   count then reaches VERIFY_COUNT the block locks at that offset with ``t`` as
   the detection cycle, and the list is cleared. Otherwise its due cycle moves
   on by ``F``. Below the threshold the candidate is dropped (a false candidate,
   counted in FALSE_CANDIDATE_COUNT). At most one candidate can be due in a
   cycle.
2. A detection is ``B(t) >= DETECT_THRESHOLD`` in a cycle in which no candidate
   was due. If a *young* candidate exists (hit count 0 and first detected less
   than 32 cycles before ``t``), a detection with a higher score than its own
   replaces its offset, score and due cycle (``t + F``), and any other detection
   is ignored. Otherwise the detection enters the lowest free place of the
   list with hit count 0 and due cycle ``t + F``. With the list full it is
   lost, counted in OVERFLOW_COUNT, and raises the CANDIDATE_OVERFLOW cause.

The young window stops a sidelobe one slot before the true marker, which
completes one cycle earlier, from winning the lock against the higher peak.
Only a surviving candidate can make lock.

Lock and flywheel
~~~~~~~~~~~~~~~~~

In lock the list is not used and detections are ignored. The marker is due every
``F`` cycles at the lock offset. At each due cycle the probe score at the lock
offset is compared with VERIFY_THRESHOLD. A hit clears the miss count and the
state is LOCKED. A miss raises the miss count (MISS_COUNT, MARKER_MISSED) and
the state is FLYWHEEL, and the frame timing goes on unchanged. When the miss
count reaches MISS_LIMIT the lock is lost (LOCK_LOST_COUNT, LOCK_LOST) and the
machine returns to search with an empty list.

From release 1.1, MARKER_SCORE keeps the last of these decisions: the probe
score at the lock offset, whether it was a hit, and a valid bit. The lock
machine registers the probe score with its events in cycle ``t + 6``, and the
register block loads it in ``t + 7``, the cycle in which MARKER_COUNT or
MISS_COUNT counts the decision, so a read always finds the register and the
counters telling of the same decision. The hit that acquires lock is the first
decision kept, because MARKER_COUNT counts it as well. A restart or a core reset
clears the register, and a loss of lock leaves it showing the miss that ended
the lock.

The STATUS register shows SEARCH (empty list), VERIFY (one or more candidates),
LOCKED or FLYWHEEL. A write to CTRL or FRAME restarts the machine in search with
an empty list and drops any lock without counting it as lost. The restart
reaches the machine one cycle after the write is applied, in cycle ``R``, and
takes precedence over the decision of that cycle (detection cycle ``R - 6``),
which is not made. With CTRL.ENABLE low the machine stays in search and takes
no detections.

Marker strobe and its latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rng_strobe`` is high for one cycle for the marker that makes lock and for
every hit in lock or flywheel. ``rng_lock`` rises with the strobe of the marker
that makes lock and falls in the cycle in which the strobe of the losing
marker would have been. Both are high in cycle ``t + 7`` for a marker whose
detection cycle is ``t``, at every offset and for every marker. The ranging
unit subtracts these 7 cycles from its time tags.

============  ===========================================================
Cycle         Stage
============  ===========================================================
t             Last marker word on ``slot_metric``
t + 1         Word captured in window word 0
t + 2         Segment sums: each offset's taps summed within each window quarter
t + 3         Tree sums: the four segment sums of each offset give its score
t + 4         Peak select, best of each group of five offsets, and the probe score
t + 5         Peak select, best offset and score, ties to the lower offset
t + 6         Lock machine state and candidate list
t + 7         ``rng_strobe`` and ``rng_lock`` output flops
============  ===========================================================

Slot aligner
------------

In lock, payload symbol ``i`` of a frame whose marker has detection cycle ``t``
ends in word ``t + 1 + i``, at every offset, for ``i`` from 0 to
``CODEWORD_LENGTH - 1``. The aligner takes that word and the one before it as a
40-slot pair (older word first) and takes slots ``r`` to ``r + 19`` of the pair,
with ``r = o`` for offsets 1 to 19 and ``r = 20`` for offset 0. It drops the
four guard slots and gives a 64-bit symbol vector in which bits
``4*s+3:4*s`` are signal slot ``s``. Marker symbols are removed here. Out of
lock nothing goes on to the deinterleaver.

Deinterleaver
-------------

The deinterleaver advances only on payload symbols. It counts *visits* ``v``
from 0 at the first payload symbol after the marker that made lock, and the
count goes on across frames (flywheeled frames included) until the lock is
lost or the machine restarts. Visit ``v`` goes to branch ``j = v mod 16``.
Branch ``j`` delays by exactly ``(15 - j) x 16`` of its own visits, the
transmitter's interleaver by ``j x 16``, so every symbol is delayed by 240
visits, which is 3,840 payload symbols. The storage is 1,920 symbol vectors.

Branches 0 to 14 are circular buffers of exactly ``(15 - j) x 16`` words, and
each keeps a pointer to its oldest word. That word is read in the visit of the
payload symbol before branch ``j``'s own (branch ``j - 1``, or branch 15 for
branch 0). In branch ``j``'s visit the new vector is written at the same
address and the pointer moves on. Between the two visits the word waits in its
bank's read capture, so marker cycles between them change nothing and the
buffer needs no spare word. Branch 15 has no delay and goes through a flop that
matches the read pipeline.

The codeword position counts blocks of 16 visits from visit 3,840 on, against
the codeword length that the deinterleaver takes from FRAME at the lock's first
visit and holds for the whole lock (from release 1.3 and 2.4).

Banks
~~~~~

The branches sit in four banks of two macros (bits 63:32 in the upper macro,
31:0 in the lower), and every macro is used on port 0 alone. No two
consecutive branches (``j`` and ``j + 1`` for ``j`` = 0 to 13) share a bank.
In the cycle in which visit ``j`` reaches the macros, bank(``j``) writes and
bank(``j + 1``) reads, so no bank has more than one access in a cycle. Each
branch takes the next free words of its bank in branch order:

====  ==========================================  =====
Bank  Branches (first address)                    Words
====  ==========================================  =====
0     0 (0), 2 (240), 12 (448), 14 (496)          512
1     1 (0), 3 (224), 9 (416)                     512
2     4 (0), 6 (176), 8 (320), 10 (432)           512
3     5 (0), 7 (160), 11 (288), 13 (352)          384
====  ==========================================  =====

For example, in the visit of branch 4 bank 2 writes branch 4's new word and
bank 3 reads branch 5's oldest word. In the visit of branch 14 bank 0 writes
and nothing is read, because branch 15 is in flops. In the visit of branch 15
bank 0 reads branch 0's oldest word and nothing is written.

=====  ===========================  ===========================  =====
Pin    Write, bank(``j``)           Read, bank(``j + 1``)        Idle
=====  ===========================  ===========================  =====
csb0   0                            0                            1
web0   0                            1                            1
addr0  pointer of branch ``j``      pointer of branch ``j + 1``  any
=====  ===========================  ===========================  =====

The write and the read of one cycle go to different addresses, so the field
carries two 9-bit address buses, and each bank takes ``addr0`` from one of them
under its write select. ``wmask0`` is tied to all ones. Each bank's clock gate
is enabled in a cycle in which the bank reads or writes. In scan mode every
bank is deselected.

Port 1 carries nothing: ``csb1`` and ``clk1`` are tied high, ``addr1`` low,
and ``dout1`` is left open. Note that ``clk1`` must not be tied low. The port
registers its chip select on ``clk1``, and while ``clk1`` is low its wordline
enable follows that register, which then never loads. A register that powers
up selected would hold one row's port-1 wordline on, against every port-0
write to that row. With ``clk1`` high the wordline enable and sense enable are
off whatever the register holds.

Read capture and output select
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A visit takes five cycles from the aligner's output to the ``dec_*``
registers:

=====  ==========================================================================
Cycle  Stage
=====  ==========================================================================
1      Visit count and branch registered, pointers of ``j`` and ``j + 1`` looked up
2      SRAM pins: bank(``j``) writes, bank(``j + 1``) reads
3      Read data after the falling edge, captured at the next rising edge
4      One-hot 4:1 select by bank(``j``), or the branch 15 flop
5      ``dec_symbol``, ``dec_valid`` and ``dec_cw_start`` registered
=====  ==========================================================================

Each macro's ``dout0`` is captured by flops beside its pins. A bank's capture
is enabled only by that bank's own read as driven to its pins (chip select on,
write enable off), delayed one cycle. It must not load after a write, because
every bank is selected in two consecutive visits, once to read and once to
write, and the macro does not drive its read data after a write. In scan mode
no bank is selected, so the captures take nothing from the macros.

The select in cycle 4 is driven by bank(``j``) from visit ``j``'s own pipeline,
with no extra register, so the latency at the ports is the one given under
Output framing. It picks the word that visit ``j - 1`` read. That word is
loaded at the edge after the read and is next overwritten at the edge after
bank(``j``)'s next read. Because bank(``j + 1``) differs from bank(``j``), that
read is in visit ``j + 1`` at the earliest, and its capture edge is at the
latest the edge at which the ``dec_*`` registers take visit ``j``'s word. The
held word is therefore still sampled. Marker cycles only lengthen the hold:
with CODEWORD_LENGTH 16, branch 0's word is read in the last payload cycle of a
frame and waits in bank 0's capture through the 32 marker cycles.

Inside a codeword the capture edge of branch ``j``'s word is also the edge at
which bank(``j``) is clocked for the write, and ``dout0`` starts to change a
short internal delay after a rising ``clk0``. The capture's clock must
therefore not arrive later than the bank's clock by more than that delay less
the flop's hold time. The kit's timing view has no arc from the rising edge to
``dout0``, so timing analysis does not see this window by itself. The bank and
capture clock gates must be driven from one clock buffer, and the run-time
timing view of the SRAM must carry a minimum arc from the rising edge to
``dout0`` for the hold check. Its value is an estimate until it is
characterized from the kit's netlist.

Restarts
~~~~~~~~

A restart in lock still delivers the payload symbols whose last slot was on
``slot_metric`` by cycle ``R - 6`` (``R`` as in Lock and flywheel), with the
codeword starts of their own lock, and no later ones. The symbol of the last of
them leaves in cycle ``R + 6``. A FRAME write therefore changes the codeword
starts only from the next lock on. Releases before 1.3 and 2.4 framed the last
two of those symbols by the new length.

A restart sets the visit count to 0 and keeps the pointers and the SRAM
contents. The read that belongs to the first visit after a restart was not
made, so that visit selects whatever bank 0's capture holds. This is harmless,
because ``dec_valid`` stays low for the first 3,840 payload symbols of a lock.
A core reset returns every pointer to its branch's first address. SRAM
contents are never reset.

Output framing
~~~~~~~~~~~~~~

Let ``c`` be the cycle in which the last slot of visit ``v``'s payload symbol
is on ``slot_metric``. In cycle ``c + 12``:

* ``dec_valid`` is high if ``v >= 3840``, and ``dec_symbol`` then carries the
  deinterleaved symbol ``v - 3840``, which is the payload symbol of visit
  ``v - 256 x (15 - j)`` with ``j = v mod 16``;
* ``dec_cw_start`` is high if ``v >= 3840`` and ``(v - 3840)`` is a multiple of
  ``CODEWORD_LENGTH``.

In every other cycle ``dec_valid`` and ``dec_cw_start`` are low and
``dec_symbol`` is zero. The marker cycles of each frame are such cycles. SRAM
contents are never reset, which is safe because no read before visit 3,840
reaches the output.

Throughput: every cycle is one symbol period accounted for, either a payload
symbol (delivered with a delay) or a marker symbol (removed), so the block
accounts for one symbol per cycle at 75 MHz: 1.5 Gslot/s in and 300 Mb/s of
coded symbols out (4 bits for each symbol of 16 signal slots). The marker
periods carry no payload, so the decoder receives ``CODEWORD_LENGTH / F`` of
that rate.

Clocks, resets and modes
------------------------

=========  ===========  ==========  ==============================================
Clock      Port         Period      Use
=========  ===========  ==========  ==============================================
core_clk   core_clk     13.333 ns   Datapath, SRAMs, lock machine, registers
axi_clk    axi_clk      26.666 ns   AXI4-Lite handshake, read data, ``irq``
=========  ===========  ==========  ==============================================

The rising edges of ``axi_clk`` coincide with every second rising edge of
``core_clk``. Every path between the two is timed, and the two trees are built
to the same insertion delay.

Register transfers between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Configuration, status, counters and interrupt causes are ``core_clk`` flops in
``core_regs``. ``axi_regs`` holds the AXI handshake, the held write address,
data and strobes, a write toggle and the read data register. A write accepted
at an ``axi_clk`` edge flips the write toggle at that edge; ``core_regs``
compares the toggle with its own copy at each ``core_clk`` edge and applies the
write at the first edge that sees them differ, one core period after the
accepting edge, exactly once. A read accepted at an ``axi_clk`` edge loads the read data
register at the next ``axi_clk`` edge from the core flops. A read accepted in
the same cycle as a write, or later, therefore returns the value after the
write. While either domain is in reset, the core's copy follows the toggle, so
no write is applied from a toggle that a reset left behind.

Resets
~~~~~~

Each domain has its own active-low reset port, which reaches only a two-flop
synchronizer (``reset_sync``) on its own clock. The synchronizer's output is
the domain's *reset request*, asserted and released on the domain's clock edge.

* AXI domain: the request resets the AXI handshake flops directly. An AXI
  reset alone clears only the handshake; the configuration, counters and lock
  are kept.
* Core domain: the request drops the AXI ready signals at the next
  ``axi_clk`` edge, and the core's own reset is asserted at the fourth
  ``core_clk`` edge after the edge that asserts the request, so that every
  write accepted before the ready signals fell has reached ``core_regs``.
  Every ``core_clk`` output is low from that edge. The core reset returns the
  configuration to its defaults, clears the counters and causes, and restarts
  the lock machine, aligner and deinterleaver. It is released four cycles after
  the request is released, and the ready signals rise again at the first
  ``axi_clk`` edge after that. A write accepted before the request is applied
  and then cleared by the reset, and its response is OKAY.
* The AXI port accepts no transfer while either domain is in reset (its reset
  request or the core reset asserted). A response owed before a core reset is
  still given.

=============  ====================  ===================================================
Reset          Minimum low time      What it must clear
=============  ====================  ===================================================
core_rst_n     48 core_clk cycles    Synchronizer (2), request delay (4), the window and
                                     detection pipeline, aligner and deinterleaver pipes
                                     (at most 45 cycles of flops without reset, flushed
                                     with zeros)
axi_rst_n      4 axi_clk cycles      Synchronizer (2) and the AXI handshake
=============  ====================  ===================================================

The datapath flops (window, correlator, peak select, aligner) have no reset.
They are flushed with zero words while the core reset is held, which is why
the core reset has its long minimum length. The read capture flops have no
reset either, and they are not flushed, because their clock gates stay closed
while the selects are in reset. No output takes them before they are loaded,
because the output select is reset and follows delivery.

Modes, scan and clock gating
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======  ==============================================  ================================
Mode    Clocks                                          Held by case analysis
======  ==============================================  ================================
func    core_clk 13.333 ns, axi_clk 26.666 ns           ``scan_mode`` = 0, ``scan_en`` = 0
shift   both 40 ns (25 MHz)                             ``scan_mode`` = 1
======  ==============================================  ================================

``scan_mode`` is set before a test and held through it. ``scan_en`` changes
between shift and capture under the 25 MHz test clock, so the shift mode times
it as an input of ``core_clk`` with the same 40% budget as the other ports,
through its buffer tree to every scan flop and clock gate.

Every flop except the synchronizers' first stages is a scan flop. There are
eight chains, split by clock so that no lockup latch is needed: chains 0 to 6
on ``core_clk`` and chain 7 on ``axi_clk``, from ``scan_in[k]`` to
``scan_out[k]``. They are stitched by location after the first global
placement. In scan mode each reset port bypasses its synchronizer and drives
the domain's resets directly, so shifting through the synchronizer resets
nothing, and the SRAMs are deselected.

Release 1.1 adds 20 scan flops (the MARKER_SCORE path) to chain 5, which
grows from 658 to 678 flops, and 24 spare flops that stand on no chain, with
their data and scan inputs tied low. Release 1.2 links two of those spare flops
into chain 6 in metal (659 to 661 flops). The chain list and the spare list of
each release are written by its ECO, and the scan shift test reads both.

Clock gates (``sky130_fd_sc_hd__sdlclkp`` behind ``clock_gate``, with
``scan_en`` on the test enable) sit on each SRAM bank and its read capture
(the bank's own access), the candidate list, and the register groups that have a write
enable. The window has no clock gate: it shifts in every cycle, because an
erased symbol period must still move the frame timing on.

Power grid
----------

The block's metal stops at met4. The grid has met1 rails and vertical met4
straps, which are the block's supply pins for the top level's met5 grid, with
met3 where the channels need it. The SRAMs' supply rings lie inside their
outline on met3 and met4, walled off in the kit's abstract view by a thin
obstruction. The macro's layout has no metal between its edge and the rings at
the ring corners, so the flow reads a run-time copy of the abstract view that
opens those corridors only, and met3 stubs from our met4 straps in the side
channels reach the rings (``vssd1`` also directly on met4). DRC and LVS on the
real layout check every join. For static IR drop each SRAM is modelled at
4 mW, and the supplies are fed only where the top level's met5 straps cross
ours (horizontal met5 straps every 180 um are assumed). The limit is 3% of the
supply on each rail. This block has no lower level to share it with.

Floorplan
---------

Utilization, here and in the targets, is the standard-cell area (taps, clock
tree and repair buffers included, fill and decap excluded) over the core area
that the macros do not cover: 42% in rev A and 48% in rev B. The sign-off
command's own utilisation figure counts macros over the bounding box and is not
this target. The project's script measures ours.

The outline is an L whose notch at the northeast holds the ranging unit. The
eight macros form four columns by two rows across the south arm, one bank per
column, with the high word in the upper row. Port 1 carries only ties, so both
rows turn their port-0 edge (``din0``, ``dout0``, ``wmask0`` and the low
address bits) to one central strip: the upper row stands in R0 and the lower
row in MX. Columns 1 and 3 are mirrored in x (MY above, R180 below), so that
columns 0 and 1, and 2 and 3, abut on their port-1 edges across a tie gap of
5.52 um. The port-0 side edges (``csb0``, ``web0``, ``clk0`` and
``addr0[8:2]``, within 190 um of the strip) face a channel: column 0's the
west channel, columns 1 and 2 the shared channel between them, and column 3's
the east channel. The outer edges of both rows need only their tie cells, so a
margin of two rows above and below the field serves them, and rev B's strip
lies in the south margin.

The west arm stands over column 0 and holds the window, correlator and peak
select, the aligner at its foot above the west channel, the lock machine at the
notch corner beside the ``rng_*`` pins, and the registers and reset
synchronizers under the north pins. The write word crosses down the west
channel into the strip, where the write register sits at the west end. Each
bank's read capture lies beside its ``dout0`` pins, half in the upper half of
the strip and half in the lower. The bank select and the output registers sit
in the lower part of the strip at the shared channel, where the read words of
both halves meet, and the ``dec_*`` outputs run down that channel to pins at
its mouth. The deinterleaver's pointers and address logic sit at the strip's
east end, beyond bank 3's pins, where few wires pass.

The strip is sized from its busiest column: the write word of both rows (64),
the read word of the banks beyond it (64), the two address trunks (18), the
bank selects (8) and the capture clocks, 156 wires at 45% of its met1 and met3
tracks, plus room for pin access at both faces. Channels are sized from the
wires that cross them, at 65% of their vertical tracks (met2 and met4, less the
met4 supply pair), with 12 um at least. The port-0 faces lie 0.8 um from a
multiple of 6.9 um on the strip's side, which is where the router reaches the
SRAM pins cleanly. *Single-port field: floorplan trials at global routing*
records how these shares were found.

=========  =====  ========  ==============  =====  ========
Channel    Wires  Width um  Strip           Wires  Height um
=========  =====  ========  ==============  =====  ========
west       96     47.38     central         156    95.0
shared     88     43.70     south margin    -      9.7
east       12     12.42     north margin    -      8.7
tie gaps   -      5.52      rev B           -      27.2
=========  =====  ========  ==============  =====  ========

The outline is derived from the placed cell area at RTL freeze (251,000 um2)
plus 13,000 um2 for the clock tree and hold buffers, 264,000 um2 in all. The
routed layout measured 251,200 um2, inside the allowance. Rev B's strip is the
difference between the core area free of macros at 42% and at 48%, over the
full width: (264,000 / 0.42 - 264,000 / 0.48) / 2,846.9 um = 27.6 um, which is
27.2 um on the row grid (ten rows).

The 42% target cannot be met by this netlist. At 42% the core free of macros
is 628,600 um2. The south arm takes 495,900 um2 of that to route (rev B's strip
included), which leaves the west arm 132,700 um2 for about 195,000 um2 of
detection datapath, a density of 147%. The west arm is sized for 65% instead,
as wide as a notch of at least 2,149.6 x 429.8 um (the room that the top level
offers the ranging unit) allows: 195,000 / 0.65 + 495,900 = 795,900 um2 free
of macros, a utilization of 33.2% by the outline's arithmetic
and 31.6% on the routed layout. The utilization target stays open with that
figure. The plan's 42% assumed 0.45 mm2 of standard cells, where the same
channels are a far smaller share.

The 65% is the outline model's input, not a bound that routing has shown. In
the arm study no density from 45% to 90% routed the arm without global-route
overflow (*West-arm density, with and without a placement plan*, section
Results), so the arm has no routable density in that sense. Its budget is what
detailed routing has finished with no violation: the arm at 65.1% in the
layout of df91827, which is release 1.0's (*Single-port field: floorplan
trials at global routing*, section Result). ``scripts/west_arm.py`` fails a
placed arm denser than that. A denser arm is not known to fail. The first
field's arm went through detailed routing at 65.7%, with only two router
markers on the ``rng_*`` pin shapes, which sign-off's own check did not count
(*Rev A to GDS and the whole sign-off run*, section Routing).

=================================  ===============================
Rev A figure                       Value
=================================  ===============================
Die (bounding box)                 2,852.46 x 1,411.68 um (4,026,761 um2)
Core                               2,846.94 x 1,406.24 um
West arm                           693.7 x 432.5 um
Notch                              from x = 699.2 um, y = 979.2 um to the die corner
SRAM columns (x of lower left)     50.14, 738.76, 1,465.56, 2,154.18 um
SRAM rows (y of lower left)        39.66, 551.20 um
=================================  ===============================

RTL freeze
----------

The RTL is frozen at the commit that the README names for it, and the outline
above is derived from its placed netlist. From here on, an RTL change needs a
reason from a report, a review or a failing test, and each one is recorded in
the run records.

Release 1.1
-----------

Release 1.1 adds MARKER_SCORE, moves the ID register's version to 0x02 and adds
spare cells, as an ECO on release 1.0's routed layout. The 1.0 RTL, bench and
flow stay as they are and still rebuild 1.0's database. The change to the RTL
and to the bench is a pair of patches in ``eco/`` that make applies to a copy
in the ECO's build folder, and synthesis of that copy gives the netlist that
equivalence holds the ECO's layout to.

The ECO is a script in three stages on 1.0's routed database:

1. The new logic. Twenty flops and about sixty gates are added in front of the
   D pins that change: the read data flops take the old read mux's output
   through one gate each, so no 1.0 cell is removed. The read index, the lock
   machine's events, restart and the resets reach the new logic through a
   buffer beside their 1.0 driver, so that each of those nets gains one short
   load. Twelve spare clusters
   are placed in the register block, the lock machine, the deinterleaver's
   control and the output stage. The new cells are legalized with every 1.0
   instance locked in place.
2. The read capture's hold against the SRAM's rising edge (DR-20), timed with
   an estimated SRAM view that adds a zero-delay rising-edge arc to ``dout0``.
   A delay cell goes in front of every capture flop whose hold is short at the
   slow or fast corner.
3. Routing of every net whose pins differ from 1.0's, antenna repair, fill and
   the files that sign-off reads.

Rev B of 1.1 is 1.0's strip script run on the ECO's routed layout. Each 1.1
revision has its own sign-off configuration, with the same limits as 1.0 and a
frozen table against its starting layout: the ECO against 1.0's rev A
(placement, pins, pin order and outline, with no cell moved or removed) and rev
B against 1.1's rev A (logic, pins and pin order).


Release 1.2
-----------

Release 1.2 adds the ERASURE interrupt cause and moves the ID register's
version to 0x03, in the metal layers alone, so that the base-layer masks of
1.1 are kept. The RTL and bench changes are patches applied on top of 1.1's
patched copy. The flops of the new cause and its enable are spare flops without
a reset pin, so the RTL clears both on the clock while the core reset is held,
which is what the spares build.

The ECO is a script in two stages, run on 1.1 rev A's routed database for rev A
and on 1.1 rev B's for rev B, so each revision keeps its own base layers:

1. The rewiring. Fourteen spares of the register block's clusters are
   connected to 1.0 nets that already decode the two registers (the clear
   and write selects, the read selects, write data bit 4 behind its hold
   cells, the erasure event and the core reset), and 1.1's bit-0 read patch
   has its version input tied low. The two flops join chain 6. The stage
   logs the load and slew of every tapped net and stops if any instance
   differs from 1.1's.
2. The routing of every net whose pins changed, with no filler removal,
   placement, buffering or diode. The router cures antennas with bridges of
   metal. The stage logs the slew of every touched net, stops over the 0.75 ns
   limit, and stops if any instance differs.

Each 1.2 revision has its own sign-off configuration with the same limits,
frozen against the same revision of 1.1 on base layers, pins, pin order and
outline, with goals of no cell added, removed, moved or resized. A mask list
of each revision names the GDS layers that differ from 1.1's.


Releases 1.3 and 2.4
--------------------

Releases 1.3 and 2.4 hold the codeword length in the deinterleaver from each
lock's first visit (Deinterleaver, Restarts), as an ECO on the last layouts of
each grade: 1.3 on each revision of 1.2, and 2.4 on each revision of 2.3. These
four layouts are the only ones handed off, and 2.4 takes the place of 2.0 and
2.1 as well as of 2.3, with their pins and outline and with clock arrivals
within 0.05 ns of 2.0's. The RTL
and bench changes are patches applied on top of 1.2's patched copy, which the
grade's 2.4 copy takes with its own clocks and bench period. Nothing else
changes, and ID still reads 0x53444903.

The ECO is a script in two stages, run on each revision's routed database:

1. The new logic. Twelve flops of ``visit_length`` and their load muxes are
   placed beside the block count, with a gate for the lock's first visit. The
   live length bits and the aligner's valid and start are taken from the nets
   of their existing buffer trees nearest the block count (within 0.6 mm),
   with a local inverter where such a net is inverted, so that no new wire
   crosses the die beside the clock trunks. The gates that brought the live
   length into the block count's next state, where shared with other logic,
   are copied with the held bits in their place. The buffer trees that carried the length
   across the die are passed over, and the block count's own buffers on them
   are left without loads. The new flops take the nearest deinterleaver leaf,
   at most two to a leaf, and join chain 0 after ``block_count[5]`` (1.3) or
   ``block_count[3]`` (2.4). Rev B takes rev A's chain order. Every start
   instance keeps its place and master.
2. The routing of every net whose pins changed, antenna repair, fill, and the
   files that sign-off reads.

Each revision has its own sign-off configuration with the same limits. Rev A
is frozen against the same revision of its start on placement, pins, pin order
and outline, with no cell moved or removed. Rev B is frozen against its own
rev A on logic, pins and pin order, with at most a third of rev A's placed
instances moved, as for every earlier rev B.


100 MHz grade
-------------

Release 2.0 is a 100 MHz speed grade of release 1.2. It takes 2.0 Gslot/s
where the 75 MHz grade takes 1.5 Gslot/s, and it does what 1.2 does, cycle for
cycle: every port sees the same values in the same cycles, the registers read
the same, and ID reads 0x53444903. The grades are told apart by the part
number, not by a register. The grade is laid out anew from synthesis in rev
A's outline, with rev A's pins and pin order, so the top level takes it in
place of rev A. It is signed off as ``anhinga_sdi_100mhz``
(``signoff/anhinga_sdi_100mhz.toml``) with its own locked limits, and released
as 2.0. Its rev B is release 2.1 (Rev B of the 100 MHz grade, below), and
release 2.2 is both revisions with a planned clock tree (Clock tree, below).
Releases 1.0, 1.1 and 1.2 are left as they are and still rebuild as released.

Clocks
~~~~~~

===============================  ============  =============
Clock                            75 MHz grade  100 MHz grade
===============================  ============  =============
``core_clk``                     13.333 ns     10.0 ns
``axi_clk`` (2:1, in phase)      26.666 ns     20.0 ns
Both clocks in the shift mode    40 ns         40 ns
===============================  ============  =============

The setup and hold uncertainties (0.4 and 0.05 ns) and the derates (5% on cells
and wires, 10% on the SRAM's typical-only arcs) are unchanged. ``axi_clk``
keeps its rising edges on every second rising edge of ``core_clk``, so a path
between the two clocks is still timed in one core period, now 10.0 ns. The
scan shift stays at 25 MHz.

Clock tree
~~~~~~~~~~

Release 2.2 builds the grade's clock trees to a plan, in both revisions, where
2.0 and 2.1 used the flow's tree stage. The plan follows the floorplan. The
clock pin sits on the arm's north edge at x = 310.7 um, the arm holds 85% of
the flops, and the strip's flops lie along 2.8 mm of the central strip,
reached only through the north margin and the shared channel.

=====================  ========================================================
Part                   2.2
=====================  ========================================================
Shared root            Delay cells at the pin (two for ``core_clk``, 13 for
                       ``axi_clk``), then the root buffer (``clkbuf_16``, and
                       ``clkbuf_8`` for ``axi_clk``)
Trunk                  The root drives met3 and met4 through the arm's
                       south-east corner to a ``clkbuf_16`` in the north
                       margin above the shared channel, which drives the
                       strip's west and east nodes. A second ``clkbuf_16``
                       taps the trunk in the corner and drives the arm's
                       group roots back into the arm.
Groups                 Datapath (window and correlator), detection (peak
                       select and lock machine), aligner, register block and
                       deinterleaver, found by instance name
Branches               ``clkbuf_8`` in the arm, ``clkbuf_16`` in the strip,
                       one for each quarter of it
Leaves                 ``clkbuf_4``, clustered by place within a group and
                       split until the flops see at most 0.205 ns at ss
                       (about 149 ps at tt)
Clock gates            The register block's and the lock machine's on the arm's
                       tap, above their groups; each bank's own gate and its
                       capture gate side by side at the capture flops, on
                       the strip's node; a ``clkbuf_16`` behind a gate whose
                       output slews over 0.45 ns at ss
SRAM clocks            One ``clkbuf_16`` after each bank gate, at the upper
                       macro's pin, padded until the SRAMs' clock is no
                       earlier than their latest capture flop
Balance                ``clkbuf_1`` pads in front of each subtree that comes
                       early against its siblings, from the leaves up, by the
                       mean late arrival at ss of its ungated flops
=====================  ========================================================

The shared root delay keeps the block's mean clock arrivals, which are part of
its interface, near 2.0's. It was chosen last by trial among clock buffers and
delay cells, on placement estimates at the tree stage, so that the means at ss
and ff both came within reach of 2.0's. Clock reconvergence pessimism removal
gives the shared part back on every internal path.

Mean arrival at the flops, by the project's clock check on each routed layout's
extracted wires (``make grade-clock-check``, ``grade-revb-clock-check``,
``grade-2-2-clock-check`` and ``grade-revb-2-2-clock-check`` at commit ba90f97,
which agree with sign-off's ``clock_arrival`` figures of the same layouts
within 1.1 ps, *Clock check on extracted parasitics* in ``runs/``):

=================  ======================  ======================  ==============
Layout             ``core_clk`` ss/tt/ff   ``axi_clk`` ss/tt/ff    Skew at ss
=================  ======================  ======================  ==============
2.0                3.939, 2.224, 1.491 ns  4.107, 2.209, 1.448 ns  0.222 ns
2.1                3.949, 2.229, 1.494 ns  4.107, 2.209, 1.448 ns  0.184 ns
2.2 rev A          4.077, 2.259, 1.468 ns  4.259, 2.278, 1.467 ns  0.539 ns
2.2 rev B          4.090, 2.266, 1.473 ns  4.262, 2.280, 1.468 ns  0.465 ns
=================  ======================  ======================  ==============

2.2 misses 2.0's means by more than 0.05 ns at ss (``core_clk`` +0.138 ns,
``axi_clk`` +0.152 ns) and, for ``axi_clk``, at tt (+0.069 ns), and rev B misses
rev A's ``core_clk`` mean at ss by 0.013 ns against 0.01 ns. Both stand in the
open items. The cause of the first is the trunk. Its long nets, from the
root buffer across the arm to the corner tap and the strip's repeater and from
the corner tap back into the arm, read 30 to 50 ps slower each on their
extracted wires than on the placement estimates that the root delay was chosen
on, so 2.2's ``core_clk`` mean at ss moved 0.191 ns from the estimate (3.886 to
4.077 ns). In 2.0's stock tree the upper levels read faster on extraction and
the lower levels slower, and its mean moved 0.040 ns (3.898 to 3.939 ns). Rev
B's cut moves and reroutes the deinterleaver's subtree under the strip's trunk,
whose 747 flops in the strip's lowest rows arrive 67 ps later on average. The
earlier figures of 2.2 (3.886, 2.207, 1.500 ns for ``core_clk``, insertion
2.795 ns) were placement estimates and are no longer used.

The insertion below the shared root is 2.972 ns at ss in rev A and 2.983 ns in
rev B, against 2.2's target of at most 3.0 ns, and 2.951 ns below 2.0's own
two-buffer root by the same measure. The planned tree therefore saves power, not
insertion delay. The 75 MHz grade's arrivals are in the integration notes. The
skew at ss rose from 0.22 to 0.54 ns, within the clock check's 0.6 ns and
sign-off's limits for registers on port paths, because a clock gate's subtree
has one stage more than its neighbours and is not padded back.

Clock power at tt in the bench's workload, from sign-off's power of each
instance (``runs/clock_levels_2_2.txt``):

=============  ===================  ===================
Part           2.0                  2.2 rev A
=============  ===================  ===================
Leaves         6.72 mW (529 cells)  6.35 mW (496 cells)
Upper tree     3.03 mW (92 cells)   2.26 mW (106 cells)
Clock gates    0.05 mW              0.08 mW
``axi_clk``    0.13 mW              0.14 mW
Total          9.93 mW              8.83 mW
=============  ===================  ===================

The leaves carry every flop's 1.78 fF clock pin and some 38 mm of wire, and
the slew limit keeps each to about nine or ten flops, so the upper tree is
where the saving lies. Rev B keeps rev A's tree and draws 8.89 mW. The goals
of 87.0 and 87.2 mW total power are missed by about 0.9 mW, as the open items
list.

Release 2.3 sets the tree again so that the means come back within 0.05 ns of
2.0's at every corner. Below the trunk the plan is 2.2's. What changes:

* The trunk's three nets, the nodes' and the strip branches' (18 nets) take a
  non-default rule of twice the width and spacing on met3 and met4. 2.2's
  excess at ss sat in the ``clkbuf_1`` pads behind those nets' slow edges,
  which run 4 to 5 times slower at ss than at ff, and the rule moved the tree's
  split between corners by about 0.03 ns.
* ``core_clk``'s shared delay is six ``clkinv_2``, and ``axi_clk``'s 2.2's
  cells less one ``clkbuf_1``. Both lists are set by iteration on the routed
  layout's extraction, not on placement estimates.

Means of 2.3 on the same check (development build of commit 6fb9a37, *The
grade's clock tree set on extracted wires* in ``runs/``):

=================  ======================  ======================  ==============
Layout             ``core_clk`` ss/tt/ff   ``axi_clk`` ss/tt/ff    Skew at ss
=================  ======================  ======================  ==============
2.3 rev A          3.941, 2.191, 1.442 ns  4.091, 2.188, 1.411 ns  0.539 ns
2.3 rev B          3.951, 2.196, 1.445 ns  4.099, 2.192, 1.413 ns  0.467 ns
=================  ======================  ======================  ==============

Both revisions are within the clock check's bounds, ``core_clk`` of rev A by
1 ps at ff and rev B's match to rev A by 0.3 ps at ss. The insertion below the
shared root is 2.917 ns at ss in rev A.

Port budgets
~~~~~~~~~~~~

We kept each external delay at its share of its clock's period. The period
shrinks by a quarter, so every delay is scaled by 0.75 and rounded up to the
next 0.1 ns, which never leaves the top level less than its share:

===================================  =======  =========  ========  =============
Ports                                75 MHz   Share      Scaled    100 MHz limit
===================================  =======  =========  ========  =============
``slot_*`` input                     6.0 ns   45%        4.5 ns    4.5 ns
``s_axi_*`` input and output         12.0 ns  45%        9.0 ns    9.0 ns
``irq`` output                       12.0 ns  45%        9.0 ns    9.0 ns
``dec_*`` output                     5.3 ns   39.75%     3.975 ns  4.0 ns
``rng_*`` output                     4.7 ns   35.25%     3.525 ns  3.6 ns
===================================  =======  =========  ========  =============

The test ports keep their rule of 40% of their clock's period, which gives
4.0 ns on ``core_clk`` and 8.0 ns on ``axi_clk`` in the functional mode and
16.0 ns in the shift mode, as before. The interface gives the timing of every
port in both grades (*Interface*, Port timing).

Budgets at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~

==================================  ==============================  =======  =======
Path                                Derivation at 100 MHz           100 MHz  75 MHz
==================================  ==============================  =======  =======
Register to register                (10.0 - 0.4) / 1.05             9.1 ns   12.3 ns
SRAM ``dout0`` to its capture flop  5.0 - 0.58 - 0.4                4.0 ns   5.7 ns
``slot_*`` to window word 0         10.0 - 4.5 - 0.4                5.1 ns   6.9 ns
Flop to ``dec_*``                   10.0 - 4.0 - 0.4                5.6 ns   7.6 ns
Flop to ``rng_*``                   10.0 - 3.6 - 0.4                6.0 ns   8.2 ns
AXI port to flop, flop to AXI port  20.0 - 9.0 - 0.4                10.6 ns  14.3 ns
Cells of one correlator stage       10.0 - 0.4 - 0.8 - 0.5 - 0.3    8.0 ns
==================================  ==============================  =======  =======

A register-to-register path has the period less the setup uncertainty, and the
5% late derate takes its share of what is left, about 9.1 ns for logic, wire
and clock-to-output. The SRAM's read data comes after the falling edge, so it
has half a cycle less 0.58 ns from clock to ``dout0`` (the 10% derate
included) and the uncertainty. The port paths have the period less the
external delay and the uncertainty. For a correlator stage we also take off
0.8 ns of clock-to-output, 0.5 ns of setup and 0.3 ns of skew, which leaves
about 8.0 ns of cells.

The two correlator stages (window words to segment sums, segment sums to
scores) are the paths that do not fit as they stand. In the 1.0 base's
sign-off at ss each is a chain of eight ripple full adders of about 1 ns each,
with almost no wire: ``window[520]`` to ``segment[446]`` takes 8.81 ns of cells
and ``segment[533]`` to ``score[178]`` 8.42 ns, which would miss 10 ns by
1.25 ns and 1.42 ns. Buffering and placement cannot recover that, so the
grade is synthesized to a target period of 7.0 ns, tighter than the clock.
Synthesis then builds each stage from a short lookahead on the low bits, five
or six carries in the larger full adder and a select at the top, about 6.6 ns
of cells in place of 8.7 ns. The adders change between the same registers, and
no register moves to another cycle. The other paths that would be short at
10 ns (inside the lock machine, from the core registers into it, and
``align_valid`` into the deinterleaver's block counter) meet the target
without a register copy. The synthesis record in ``runs/`` gives the slack of
each path group before and after.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

Every figure in cycles is the same in both grades, and only the time per cycle
changes:

========================================  ==================  ==================
Figure                                    75 MHz grade        100 MHz grade
========================================  ==================  ==================
Symbol periods accounted for              1 per cycle         1 per cycle
Slot metrics in                           1.5 Gslot/s         2.0 Gslot/s
Coded bits out (4 for each symbol)        300 Mb/s            400 Mb/s
Marker strobe after the detection cycle   7 cycles, 93.3 ns   7 cycles, 70 ns
Bound on the marker latency               9 cycles, 120 ns    9 cycles, 90 ns
``dec_*`` after its symbol's last slot    12 cycles, 160 ns   12 cycles, 120 ns
Minimum ``core_rst_n`` low time           48 cycles, 640 ns   48 cycles, 480 ns
========================================  ==================  ==================

Note that the ranging unit subtracts the strobe latency in cycles. A unit that
subtracts it as a time must use 70 ns with this grade.

Power, grid and layers
~~~~~~~~~~~~~~~~~~~~~~

For static IR drop each SRAM is modelled at 5.4 mW, the 75 MHz grade's 4 mW
scaled with the clock (5.33 mW) and rounded up. The eight take 43.2 mW. The
limit stays 3% of the supply on each rail, with the supplies fed at
the same assumed met5 crossings. The 1.2 layouts drop 1.40% at 65.6 mW. Scaled
with the clock, the power comes to about 88 mW and the drop to about 1.9%. The
grade's sign-off measures 89.0 mW and 2.06% (release 2.0 run). Note that
sign-off adds the model to the power that the kit's SRAM view gives each macro,
so its SRAM figure is 51.6 mW for the grade (43.2 mW of model and 8.4 mW of
view) and 38.3 mW for 1.2 (32.0 mW and 6.3 mW) in that run. The block's metal
still stops at met4, and the met4 straps remain its supply pins.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps 1.2 rev A's outline (2,852.46 x 1,411.68 um, 4,026,761 um2),
its pins and its pin order. The grade's sign-off holds them with a frozen
table against 1.2 rev A's routed layout. The limits keep the outline goal of
3,870,000 um2, and the grade carries it open as rev A does, with the same
cause: the outline is sized for the west arm at 65%, because the SRAM field
needs 0.50 mm2 free of macros to route (Floorplan). The 42% utilization stays
open for the same reason. The grade's routed layout measures
33.1% routed and 31.6% placed by the project's script, against 31.7% for
rev A, because synthesis at 7.0 ns gives 7% more cells.

What the grade may change
~~~~~~~~~~~~~~~~~~~~~~~~~

* Logic between the existing registers, with every register kept in its
  cycle. Adders and other logic may be restructured, and registers duplicated
  for fan-out.
* Inside rev A's outline, the west arm's placement plan, the macro field and
  its channels, the power grid and the clock tree. Rev A of the grade uses
  part of rev B's strip: its lower SRAM row stands 13.8 um and its upper row
  6.9 um further south than in 1.x. The central strip grows by 6.9 um and the
  north margin, which
  carries the wires from the arm to the field's east end, from 8.7 um to
  15.6 um. The shared channel's supply pair is still cut where rev A's rows
  stand, so the supply pins are rev A's.
* Synthesis and repair settings.

Nothing may move a register to another cycle. That would change what the
testbench sees at the ports and leave equivalence nothing to match the
register against.

What the grade keeps
~~~~~~~~~~~~~~~~~~~~

* The function, latencies and throughput in cycles, and MARKER_TAPS 32.
* The eight SRAMs on port 0, with port 1 tied off as in every release, and
  the deinterleaver's bank assignment.
* Full scan, with the chains stitched again for the new placement, and the
  clock gating.
* The read capture's hold against the SRAM's rising edge, timed with the
  estimated arc of release 1.1 from placement on.
* Twelve spare clusters, as in release 1.1.
* The outline, pins and pin order of 1.2 rev A.

Building the grade
~~~~~~~~~~~~~~~~~~

The grade is judged by exactly the testbench that 1.2 passed, run at 10 ns.
Its design description is derived from the locked one by ``make grade-design``,
which changes only the RTL files, the clock periods and ``+period_ns=10.0`` on
every run. The power figure therefore comes from the workload at 100 MHz. The
derivation fails if the run list differs from 1.2's in anything else, so the
grade cannot drop a run that 1.2 passed.


Rev B of the 100 MHz grade
--------------------------

Release 2.1 is rev B of the grade. The top level takes every grade in both
revisions, so that a grade can go into a stepping whose decoder has the larger
iteration memory. Rev B is made as for 1.x: a script on the grade's rev A
routed database (release 2.0, as ``make grade`` rebuilds it), under the
grade's locked limits. The function, the testbench and the netlist's logic are
2.0's, and 2.0 rev A stays as released. Rev B of the grade takes the place of
1.2 rev B at the top level with the grade's clock periods and port budgets,
as 2.0 takes the place of 1.2 rev A.

Outline, pins and supplies
~~~~~~~~~~~~~~~~~~~~~~~~~~

Rev B of the grade has exactly 1.2 rev B's outline: 2.0 rev A's less the
decoder's 27.2 um strip at the south edge, 2,852.46 x 1,384.48 um with the
notch, or 3,949,174 um2 (4,026,761 um2 less 27.2 x 2,852.46 um). Its pins
are exactly 1.2 rev B's. Against 2.0 rev A, every pin on the west, north and
notch edges is identical, and every ``dec_*`` pin on the south edge keeps its
x, layer, shape and order and moves north by 27.2 um. Its supply pins are
1.2 rev B's met4 straps, because the grid is trimmed in the strip and the
straps land on the new first rail, as in 1.x. The top level then has one rev
B outline and pin placement for both grades.

SRAM rows
~~~~~~~~~

In 1.x the strip was kept free of macros, so rev B only moved the cells that
stood in it. Rev A of the grade uses the strip, and its lower row would be cut
by it. After the cut the core starts at y = 29.92 um (the strip plus the
2.72 um core margin), and a lower row needs 7.44 um below it for its tie
cells, so its bottom must be at y = 37.36 um at least. On the 6.9 um grid of
the SRAM faces that is 39.66 um, which is 1.x's place: the lower row moves
north by two grid steps (13.8 um). The upper row stays at 544.3 um with its
stubs, ties and 15.6 um north margin, because the north margin is the shortest
way from the arm's registers to the field's east end. In the grade's trials at
global routing, the 1.x margin of 8.7 um gave 449 tracks of overflow, nearly
all in the margin, against 23 with the grade's 15.6 um (trials 17 and 15 of
*100 MHz grade: placement and global-route trials*). The central strip is
then 88.1 um high. Its 156 wires take 47% of its horizontal tracks, against
the 45% that the strip was sized for.

Every row stands at the columns' x (50.14, 738.76, 1,465.56 and 2,154.18 um),
in the orientations of every release (upper row R0 and MY, lower row MX and
R180). The table gives the y of each row's lower edge in rev A's coordinates,
which every DEF and GDS of the block keeps (rev B's die starts at y = 27.2 um
there), and in rev B's own, whose origin is its lower-left corner as in its
LEF. Each macro is 416.54 um high.

========================  ==========  ==========  ========  =======  ==========  ==========
Layout                    Lower row   Upper row   Central   North    Core edge   Own
                          (um)        (um)        strip     margin   to lower    coordinates
                                                  (um)      (um)     row (um)    (um)
========================  ==========  ==========  ========  =======  ==========  ==========
1.x rev A                 39.66       551.20      95.0      8.7      36.94       the same
1.x rev B                 39.66       551.20      95.0      8.7      9.74        12.46, 524.00
2.0, grade rev A          25.86       544.30      101.9     15.6     23.14       the same
2.1, grade rev B          39.66       544.30      88.1      15.6     9.74        12.46, 517.10
========================  ==========  ==========  ========  =======  ==========  ==========

The split was chosen at global routing (stage 12, with the grade's settings,
in rev A's outline). The lower row alone left 157 tracks of overflow, at the
shared channel's mouth and along the strip, against 13 for the grade's rev A;
both rows at 1.x's places left 243, 216 of them in the north margin. So rev B
raises the lower row alone (*Rev B of the 100 MHz grade: row split and the
cut* in ``runs/``).

What rev B may change
~~~~~~~~~~~~~~~~~~~~~

The rules of rev B hold as in 1.x. The logic is frozen except for buffering,
sizing and hold fixes. Scan chain membership is frozen, and rev B also keeps
2.0's chain order, because a restitched flop is a new connection that the
frozen logic check refuses, and at the 40 ns shift clock no cell moves far
enough for the order to matter. The pins are frozen as above. Macros and cells
may move, at most a third of the grade's placed instances (fill aside), and
the clock tree may be rebuilt. After the lower row moves, the script:

* rebuilds the south arm's rows and taps by the floorplan's rule for the new
  macro places, because the grade has no row under the lower row's old place,
  the cut removes every row below 29.92 um, and the rows that the raised row's
  halo now covers must go;
* places the moved row's tie cells again in its new south margin and at the
  strip's edge, within 75 um of their pins, and legalizes the other displaced
  cells with the rest locked;
* removes every supply stub and via of the moved SRAMs and draws them again by
  the grid stage's rule at the new place, since the old stubs end 13.8 um from
  the rings or run into the macro, and runs sign-off's grid, macros and IR
  checks at 5.4 mW on that database before any routing;
* trims the power grid in the strip, lands its straps on the new first rail,
  and routes the touched nets again;
* grows the lower piece of the shared channel's supply pair with the row, from
  456.2 to 470.0 um, with via stacks on the four rails that it then reaches.
  In the grade the pair ends 13.8 um above the lower row and feeds the strip's
  first rails in their middle, where the grade's worst IR drop lies. Without
  that feed rev B's first sign-off read 3.55%. The pair's pin keeps its end,
  so the supply pins stay 1.2 rev B's.

Timing is closed in the same stages with the estimated SRAM view, and any
violation left is fixed by a scripted ECO step on the routed database. The
read capture has 4.0 ns from ``dout0`` at 10 ns and the lower row moves by
13.8 um, so its wires change little, and the ``dec_*`` pins come 27.2 um
closer to the lower row. Hold at ff was +0.049 ns in 2.0 rev A and fell by
0.042 ns in 1.0's rev B cut, so hold repair may be needed.

Utilization and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

Rev B keeps the grade's cells in rev A's free area less the strip (27.2 x
2,846.94 um of core, about 77,400 um2), so its utilization is bounded at about
36.7% against the specification's 48%. It is reported against 48% with that
bound and listed under ``revb-utilization``, as for 1.x. The outline goal of
the locked limits (3,870,000 um2) stays open, as for 1.x rev B.

Rev B is signed off as ``anhinga_sdi_revb_100mhz``, which includes the grade's
locked limits and its own feed points. Its frozen table holds logic, pins and
pin order against 2.0 rev A's routed layout, with the ``dec_*`` pin shapes
excepted because they move north. Its own goals are a die area of at most
3,949,174 um2 and at most a third of 2.0 rev A's placed instances moved, and
it records the nets routed again.

Rev B routes in detail with no violation, and its sign-off passes every
check but the outline goal of the limits. In the run that took its record row
(commit 2d0393d) setup was +0.431 ns func and +0.457 ns shift at ss, hold
+0.047 ns at ff, IR 2.22% on vccd1, power 89.2 mW at tt, utilization 36.4%
routed, with 1,014 cells moved and 1,673 nets routed again. Global routing of
the touched nets still leaves 6 tracks of overflow in the central strip, which
stays open as for rev A. Had rev B not routed, a new rev A of the grade laid
out for its rev B would have come next, and failing that a rev B handed off
as far as it routed and not signed off.
