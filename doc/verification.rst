Anhinga-SDI verification
========================

The top-level testbench ``anhinga_sdi_tb`` (``tb/anhinga_sdi_tb.sv``) checks
``anhinga_sdi`` at its ports against the *Anhinga-SDI specification* and the
*Anhinga-SDI interface*. It was written from those two documents and not from
the RTL. The block stands once in it as ``dut``, with its default
MARKER_TAPS, and the bench reads MARKER_TAPS back from PARAMS.

Every run starts with both resets asserted from time 0 at their minimum
length (48 core cycles and 4 axi cycles) and judges nothing before they have
acted. It ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line, after a
line with its length in core cycles. A watchdog (``+watchdog``, 200,000 core
cycles by default) fails a run that hangs.

How the bench drives and samples
--------------------------------

``core_clk`` has the period given by ``+period_ns`` and ``axi_clk`` twice that
period, rising with every second core edge. We number the core edges and call
the interval after edge ``n`` cycle ``n``. Every input is driven a quarter
period after an edge and every output is sampled three quarters after it, so
nothing the bench does races a clock edge. An AXI handshake is judged from the
sample just before the ``axi_clk`` edge that takes it.

Expected values come from three places:

* **The model's cases** in ``tests/cases``. The bench applies ``config.txt``
  over AXI after both resets, waits 17 core cycles with ``slot_valid`` low,
  then drives one stimulus line per cycle and compares all 68 output bits with
  ``expected.hex`` in every cycle. Each strobe is measured against the latest
  marker of ``markers.hex``. After the case, STATUS is read at once, a CTRL
  write restarts the lock machine (which counts nothing) so that no later
  marker is judged, and the counters are read and compared with the values
  that the model gives for the case.
* **Bench-made streams** at offset 0, whose markers carry metric 15 on every
  pulse and whose payload carries at most one bit per slot. Every marker then
  scores 15 x MARKER_TAPS and every other score stays below the default
  thresholds for any MARKER_TAPS from 16 to 32. With such streams the lock
  rules of the specification are simple enough for the bench to follow cycle
  by cycle: it predicts every strobe, the lock level, every counter and cause,
  and every deinterleaved symbol from the visit rule of the specification
  (symbol ``v - 256 x (15 - v mod 16)`` leaves 12 cycles after visit ``v``).
* **Trials**, short bench-made streams at any offset with chosen metrics on
  each pulse (see below). The bench scores them with the formula of the
  specification and follows the lock rules on those scores.

An AXI monitor runs in every run. Before each ``axi_clk`` edge it checks the
ready, valid and response signals against the handshake state that it has
followed from the bus:

* idle: ``awready``, ``wready`` and ``arready`` high;
* address held: ``awready`` low and ``wready`` high, and the reverse for data
  held;
* write complete: both write readies low until the response is taken, and
  ``bvalid`` high from the second edge after completion until ``bready``;
* read taken: ``arready`` low until the response is taken, ``rvalid`` high
  from the second edge after acceptance, with ``rdata`` steady until
  ``rready``;
* every response OKAY;
* inside a reset window, every ready low.

Reset windows
~~~~~~~~~~~~~

The windows follow the *Anhinga-SDI specification* (Resets) with a two-flop
synchronizer on each port and the core's reset four core cycles after its
request. For a reset port driven low in cycle ``k`` and high in cycle ``m``:

==========  =======================================  ===============================================
Reset       Ready signals low after edge             Ready signals high again after edge
==========  =======================================  ===============================================
core        first axi edge after ``k + 2``           first axi edge after ``m + 6``
AXI         second axi edge after ``k``              fourth axi edge after ``m``
==========  =======================================  ===============================================

No handshake may complete at the edges in between. A transfer that is held
across a reset must be taken at the first edge after the window, which is how
every run checks an access in the first cycle after each reset. Outputs of the
core are zero from cycle ``k + 6`` of a core reset. The AXI request drops any
response owed at the edge where it rises (the second axi edge after ``k``),
and a write taken at that same edge is never applied.

With ``scan_mode`` high each port drives its domain's resets directly (the
specification, Modes, scan and clock gating). We take that to mean no
synchronizer and no four-cycle core delay, so the windows shrink:

==========  =======================================  ===============================================
Reset       Ready signals low after edge             Ready signals high again after edge
==========  =======================================  ===============================================
core        first axi edge after ``k``               first axi edge after ``m``
AXI         at once (the handshake flops clear)      first axi edge after ``m``
==========  =======================================  ===============================================

Outputs of the core are then zero in cycle ``k`` itself.

Trials
~~~~~~

A trial lays one or more markers over a zero stream, each at a chosen
detection cycle and offset and with its own metric on every pulse. Where
pulses of two markers fall on one slot, the slot keeps the higher metric. The
bench scores every cycle ``t`` and offset ``o`` with the formula for
``S(t, o)``, takes ``B(t)`` and ``O(t)`` from those scores, and runs the lock
rules of the specification over them: the due candidate and its probe score,
detections, the young window and its replacement, overflow, lock, hits and
misses in lock. That gives every strobe, the lock level 7 cycles later, the
counters and causes, and STATUS after the trial. The rules must decide nothing
in the 32 cycles after a trial, so the CTRL write that starts the next one
needs no exact cycle. Each trial also states the lock it was planned for, and
the bench fails if its own rules disagree, so that a trial that tests nothing
is seen.

To give two markers scores a set distance apart, the bench lowers the metric
of pulses that only one of them owns. Each step then moves that marker's score
by exactly one and leaves the other's alone. For example, two markers at
offsets 12 and 13 in one detection cycle that start at 15 on every pulse
score about 480 each plus a few sidelobe pulses of the other. The bench first
lowers offset 12 by a trial-dependent amount, then lowers whichever is higher
until offset 13 scores exactly 0 or 1 more. With DETECT_THRESHOLD and
VERIFY_THRESHOLD at the higher score, lock must come one frame later at
offset 12 for the tie and at offset 13 for the higher score.

Deinterleaver banks
~~~~~~~~~~~~~~~~~~~

The deinterleaver serves each bank on port 0 alone. Branch ``j``'s oldest word
is read in the visit before its own (branch ``j - 1``, or branch 15 for branch
0) and held in that bank's capture flops, and the new word is written at the
same address in branch ``j``'s own visit. None of this shows at the ports, so
the bank test (``+test=banks``) checks the ports in every cycle and the macros
themselves once they are full.

Its stream is bench-made at offset 0, but every payload symbol is distinct over
the whole run, and so is each of its 32-bit halves. Every metric is 14 or less
and both thresholds are set to 15 x MARKER_TAPS, so only a clean marker can
reach them. A word from the wrong bank, branch or visit, or a held word that
was overwritten, then shows as a wrong ``dec_symbol`` at once. Marker cycles
are compared like the rest: ``dec_symbol`` zero with ``dec_valid`` and
``dec_cw_start`` low, also in the cycle right after a delivered symbol.

The test runs in this order:

1. CODEWORD_LENGTH 16 (a frame of 48 cycles), lock at the second marker and
   512 frames after it, which is 8,192 visits. Erased payload symbols fall on
   each branch in turn, in a run across a marker (visits 4,271 to 4,275, which
   are branch 15 and then branches 0 to 3), in a run of three and on every
   other symbol. One marker is erased, so its frame is flywheeled.
2. The bank fill, in the marker gap after visit 8,191 (below).
3. CODEWORD_LENGTH 32. Sixteen locks, the one numbered ``r`` restarted by a
   CTRL write in the cycle after its visit ``16 + r``, so that every branch in
   turn is the last visit before a restart. The stream slips one cycle between
   these locks because a write can only land on an ``axi_clk`` edge.
4. A lock of 4,672 visits with erased symbols at visits 511 and 512 (the last
   before a marker and the first after it) and 600 to 604, and one erased
   marker. Two more erased markers then lose the lock (MISS_LIMIT is 2).
5. The next lock, 4,352 visits, and the counters at the end.

The output of locks 4 and 5 is checked from their visit 3,840 on, as in every
lock. The record of the SRAM model (see The SRAM model) gives the bank fill.
After visit 8,191 every branch has wrapped at least twice, and the bench
requires:

* eight macros, each holding words of exactly the branches of one bank as the
  specification assigns them (Deinterleaver), one with bits 63:32 and one with
  bits 31:0 of each bank;
* for branch ``j`` exactly ``(15 - j) x 16`` words, which must be the newest of
  that branch, each written and then read back during the lock, and all at the
  addresses that the specification gives the branch (the next free words of
  its bank in branch order);
* 512 words in banks 0 to 2 and 384 in bank 3, and, where the instance path
  holds ``bank[N]``, N equal to the bank that its branches give;
* both macros of a bank accessed alike at every edge, and at every address the
  two halves of one symbol;
* port 1 never selected, no macro selected on both ports at one edge, and at
  most one bank writing and one bank reading at any edge. This is checked
  again at the end of the test.

MARKER_SCORE
~~~~~~~~~~~~

Release 1.1 adds MARKER_SCORE at 0x04C and ID.VERSION 0x02. Its bench is this
one with ``eco/bench.patch``, which ``make eco-source`` applies to the copy in
``build/eco/src``, so ``tb/`` stays the bench of release 1.0. The patched bench
expects the new ID, takes 0x04C out of the unmapped addresses and reads
MARKER_SCORE as 0 after every reset. Its trials are in runs 9 and 11, because
the design description already has the twelve runs that sign-off allows.

Every trial (runs 9, 10 and 12) now also reads MARKER_SCORE after its STATUS
read and compares it with the last decision that the bench's lock rules made
in lock, with the score that ``S(t, o)`` gives at the lock offset. The
contests at complementary levels thus give every bit of SCORE both values. The
trials written for the register are these:

.. list-table::
   :header-rows: 1
   :widths: 16 6 78

   * - Trial
     - Run
     - What it checks
   * - Lock rules
     - 9
     - At the STATUS reads of the lock test and after its FRAME and CTRL
       writes, against the bench's own lock machine: 0 after hits in verify,
       a miss in flywheel, a hit, the miss that lost the lock still read after
       the loss, a clean marker missed under a raised threshold (SCORE
       15 x MARKER_TAPS, HIT 0), and 0 after each restart until the next lock
   * - Read sweep
     - 9
     - Two locks, one in each phase of ``axi_clk``, in which hits and misses
       alternate. MARKER_SCORE is read at every edge from ``t - 3`` to
       ``t + 14`` of a decision with detection cycle ``t``, and its counter
       (MARKER_COUNT or MISS_COUNT) six edges before and after. The counter
       reads alone give the edge ``c`` at which the decision is counted, and
       MARKER_SCORE must change at exactly that edge (below)
   * - Restart at the count
     - 9
     - A CTRL write and a FRAME write applied at each edge from ``c - 2`` to
       ``c + 2`` of a hit and of a miss, 20 trials. MARKER_SCORE reads 0 after
       each and through the next detection, and the lock after that is
       recorded again. The counter must count the decision when the restart
       applies after ``c``
   * - Read beside a restart
     - 9
     - A read taken one ``axi_clk`` edge before a CTRL or FRAME write returns
       the record, one edge after it 0
   * - Lock story
     - 9
     - Hits, misses in flywheel and three misses that lose the lock at offset
       6, a false candidate, a detection, a hit in verify and a lock at offset
       17, with MARKER_SCORE, MARKER_COUNT and MISS_COUNT read in every frame.
       In two frames a clean marker at another offset outscores the lock
       offset, so a record of the best score is seen
   * - Register
     - 11
     - A lock lost at its first miss, whose record is read back after writes
       of ones and zeros, through address 0x04F and after CTRL and FRAME
       writes with every strobe low, then a core reset alone, after which the
       read held across it returns 0

Hits score 14 a tap and misses 8, each less a step that differs from marker
to marker, against a verify threshold of 10 and a detect threshold of 15 a
tap. Two decisions in a row therefore never read alike, and a restart just
before a decision leaves no candidate.

A read taken at edge ``r`` is answered from the core flops as they stand after
edge ``r + 1``, because the read data register loads at the next ``axi_clk``
edge. MARKER_SCORE is recorded at the edge ``c`` at which the counter counts
the decision, so a read taken in the decision's own core cycle (``r = c``) or
one edge before it must return the new decision, and one taken at ``c - 2``
the one before. Both hits and misses are counted and recorded at ``t + 7``.

ERASURE cause
~~~~~~~~~~~~~

Release 1.2 adds the ERASURE cause, bit 4 of IRQ_STATUS and IRQ_ENABLE, and
ID.VERSION 0x03. Its bench is the 1.1 bench with ``eco/bench_1_2.patch`` on
top, which ``make eco-1-2-source`` applies to the copy in
``build/eco_1_2/src``. Every run expects the new ID and five bits in
IRQ_ENABLE. The bench's own lock machine sets the cause for every erased cycle
of its streams, and after a model case the bench expects bit 4 set, because it
holds ``slot_valid`` low between the resets and the case. The trials are in run
11, after those of MARKER_SCORE, with one check in run 10.

The cause is set at the edge at which ERASURE_COUNT counts the erased cycle.
That edge is not a port property, so run 11 finds it first: with
``slot_valid`` low in every cycle from ``e`` on, a read taken at edge ``r``
returns ``r + 2 - e - L`` for a count at edge ``e + L``, whatever ``L`` is.
With the erasure of cycle ``e`` counted at ``c = e + L``, a clear applied at
``w`` and ``irq`` as an ``axi_clk`` flop, the trials are these:

.. list-table::
   :header-rows: 1
   :widths: 22 6 72

   * - Trial
     - Run
     - What it checks
   * - Counting edge
     - 11
     - One read of ERASURE_COUNT inside a run of 24 erasures gives ``L``
       (2 now). Then ERASURE_COUNT reads 24 and IRQ_STATUS 0x10, with ``irq``
       low under IRQ_ENABLE 0xF
   * - Set at the count
     - 11
     - Single erasures counted at an odd and at an even edge. A read whose
       data is taken at ``c`` or ``c + 1`` sees the cause, one taken at
       ``c - 1`` or ``c - 2`` does not
   * - ``irq``
     - 11
     - Up within two core cycles of a write that enables bit 4 with the cause
       set, and of an erasure counted in either phase of ``axi_clk``. Down
       within two core cycles of a write that disables it or clears it. Low
       with the cause set and IRQ_ENABLE 0xF
   * - Strobes
     - 11
     - No clear by a write of 0x10 with byte 0 not strobed or by ones on every
       other bit. Every clear uses byte 0 alone
   * - Clear beside an erasure
     - 11
     - Clears applied at ``w`` with an erasure counted at ``w - 1``, ``w`` and
       ``w + 1``, with bit 4 enabled and disabled. The bit reads 0, 1 and 1.
       When enabled, ``irq`` falls, stays high, or falls for one ``axi_clk``
       cycle and rises within two core cycles of ``w + 1``
   * - Clear in a run
     - 11
     - A run of erasures across the clear and a read taken with the clearing
       write. The read returns 0x10 whatever ``L`` is, and ``irq`` stays high
   * - Core reset
     - 11
     - ``slot_valid`` low from the start of a core reset until its release,
       with both bits set. The read held across it returns 0, then IRQ_ENABLE
       and ERASURE_COUNT read 0 and ``irq`` is low
   * - Saturated
     - 10
     - With ERASURE_COUNT at 65,535 and ``slot_valid`` still low, bit 4 is set
       again after a clear

Runs
----

Sign-off runs the bench once for each of these entries, from the top of the
checkout, with ``+period_ns=13.333`` added last.

.. list-table::
   :header-rows: 1
   :widths: 4 34 46 16

   * - Run
     - Plusargs
     - What it checks
     - Rules covered
   * - 1
     - ``+test=workload +case=workload +registers_workload=706/1/24/0/0/0/0 +taps=32``
     - Every output bit of the sustained workload. Prints ``FIGURE symbols_per_cycle`` over the codewords between the first and last ``dec_cw_start``, and fails below 1 or if a symbol was not offered in every cycle of that window
     - Throughput; Output framing
   * - 2
     - ``+case=offset_0,offset_1,offset_4,offset_5,offset_19`` with ``+registers_NAME`` for each and ``+taps=32``
     - Lock and aligned symbols at offsets 0, 1, 4, 5 and 19, both resets again before each case
     - Slot offset; Slot aligner; DR-2
   * - 3
     - ``+case=erasures +axi_reset_at=3001 +registers_erasures=306/5/8/1/0/0/0 +taps=32``
     - Erasures in and around markers with lock and frame timing kept. An AXI reset alone at case cycle 3,001, with a read in flight whose response must be dropped, leaves every output and the configuration unchanged
     - Stream format; Resets; DR-3; DR-12
   * - 4
     - ``+case=noise +registers_noise=606/9/10/0/0/10/187 +taps=32``
     - False candidates and a full candidate list: FALSE_CANDIDATE_COUNT 10 and OVERFLOW_COUNT 187 exactly
     - Search and verify
   * - 5
     - ``+case=relock +registers_relock=d06/7/19/3/1/0/0 +taps=32``
     - Flywheel, lock loss and lock again at another offset
     - Lock and flywheel
   * - 6
     - ``+case=straddle +lock_offset=1 +registers_straddle=106/1/4/0/0/0/0 +taps=32``
     - Lock at offset 1 through the young-candidate rule, LOCK_OFFSET read back
     - Search and verify; DR-11
   * - 7
     - ``+case=branches +core_reset_at=5950 +taps=32``
     - Distinct symbols on every branch (the last branch of each bank run included), then a core reset alone at case cycle 5,950: outputs zero, registers at their reset values, the port usable without an AXI reset
     - Deinterleaver; Resets; DR-5
   * - 8
     - ``+test=framing,banks``
     - Bench-made stream at CODEWORD_LENGTH 256: lock, priming, first ``dec_valid`` at visit 3,840 (cycle ``c + 12``), ``dec_cw_start`` every codeword, every symbol against the visit rule (at least 16 checks on each branch). An AXI reset alone during priming keeps lock and framing. A CTRL write restarts framing. A core reset alone in mid-traffic ends it. Then the bank test: distinct symbols at CODEWORD_LENGTH 16 and 32, erasures, a restart after each branch, a lost lock and a new one, every output in every cycle, and the fill of every bank at the macros. From release 1.3, four more locks write FRAME in lock so that the last symbols that the restart delivers carry the old length's codeword starts (table below)
     - Output framing; Deinterleaver; DR-1; DR-3; DR-5
   * - 9
     - ``+test=lock,scores``
     - Frame spacing 48: VERIFY_COUNT lowered during verify, MISS_LIMIT lowered in flywheel, an erased marker, misses in both phases of ``axi_clk`` (a one-cycle slip between two locks), VERIFY_THRESHOLD raised in lock, FRAME written in lock, CTRL.ENABLE low, one false candidate. Every strobe and lock level by cycle, every counter and IRQ_STATUS exactly. Then 224 trials: at every offset a marker with 15 on every pulse locks with both thresholds at exactly 15 x MARKER_TAPS, and four markers with one bit out of every tap do not detect at one above their score; contests of two offsets, tied and one apart at two levels with complementary bits, for every pair inside each group of five and six pairs across groups (LOCK_OFFSET and the strobe cycle show the winner). In release 1.1, MARKER_SCORE after every trial and the MARKER_SCORE trials (see MARKER_SCORE)
     - Lock machine; Registers; Correlator and peak select; DR-4
   * - 10
     - ``+test=overflow,candidates``
     - A full list, the overflow cause's latency measured through ``irq`` in both phases, then RW1C clears applied at the event's edge, one edge before it and one edge after. A CTRL write in verify. ERASURE_COUNT cleared inside a run of erasures (see below). Then trials with a young candidate in each of the four places of the list, met by a detection of equal score (kept) or one more (replaced) at both parities, a full list and a lock lost at its first miss; every counter exactly, each cleared by a write with one strobe and kept by a write with none; OVERFLOW_COUNT and ERASURE_COUNT held at 65,535 after 65,800 cycles of events
     - Registers (IRQ_STATUS, counters); Search and verify; DR-4; DR-13
   * - 11
     - ``+test=registers``
     - Reset values, unused bits, read-only registers, unmapped and aliased addresses, address bits 1:0, byte strobes on RW, RW1C and WC registers, a read and a write of one register at one edge, a read one edge before a write and one after, address and data apart in both orders, late ``bready`` and ``rready``. In release 1.1, MARKER_SCORE holding a miss, read-only and cleared by a core reset alone
     - AXI4-Lite slave; Registers
   * - 12
     - ``+test=resets,scan +verilator+rand+reset+2 +verilator+seed+7``
     - From a random start state: core, AXI and both resets at their minimum length asserted in each of the 15 cycles from 8 before a write or read until its response, 90 trials. Checks the windows, that a response owed is given through a core reset and dropped by an AXI reset, and the register afterwards (reset value, old value or the written one, as the table above decides). Then, with ``scan_mode`` high and ``scan_en`` low, a core reset, an AXI reset and both against the scan-mode windows, ``rng_lock`` low in the first cycle of the core reset, and the configuration kept through the AXI reset alone
     - Resets; Modes, scan and clock gating; AXI4-Lite slave; DR-3; DR-14

The values in ``+registers_NAME`` are STATUS and IRQ_STATUS in hex, then
MARKER_COUNT, MISS_COUNT, LOCK_LOST_COUNT, FALSE_CANDIDATE_COUNT and
OVERFLOW_COUNT in decimal, as the reference model gives them for the case.
``+taps`` is the MARKER_TAPS for which the cases were generated, and a design
with another value fails every case run at once. Every run that detects a
marker prints ``FIGURE marker_latency_cycles`` for each strobe, and fails on
any value other than 7.

Codeword starts after a FRAME write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3 run 8 ends with four locks, each after both resets, with
COUNTS 0x201 and a clean stream at offset 0. Past visit 3,840 the bench writes
FRAME so that the restart reaches the lock machine in cycle ``R`` and the
visit below leaves in ``R + 5``, then in a second lock with the stream one
cycle later, in ``R + 6``, the last cycle in which a symbol leaves. Every
output of each lock is compared in every cycle, and a miss names the case, the
visit and the cycle from ``R``.

==============  =======  ===============  ====================================
Lengths         Visit    Leaves in        ``dec_cw_start``
==============  =======  ===============  ====================================
64, then 32     4,064    R + 5 and R + 6  0 (mid-codeword of 64, a multiple of 32)
112, then 48    4,400    R + 5 and R + 6  1 (560 = 5 x 112)
==============  =======  ===============  ====================================

``make bench-1-3-test`` runs this run of the 1.3 bench on 1.2's RTL, which
must fail with all four misses, and then on the 1.3 copy, which must pass.

Counters cleared while they count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The counters' own latency is not a port property, so run 10 measures the
clear rule without it. ``slot_valid`` is held low for 40 cycles, so that
ERASURE_COUNT counts in every cycle. A read taken at edge ``r`` returns the
count before edge ``r + 2``, and a clear written at edge ``w`` applies at
``w + 1``. The two values read must add up to ``40 + (r + 2) - (w + 1)``
whatever the latency. They add up to one less if the clear loses the increment
of its own cycle. In the current run, 10 and 21 were read with ``r + 2 = 969``
and ``w + 1 = 978``.

For IRQ_STATUS the latency is measured instead. ``irq`` rises at the first
``axi_clk`` edge after the cause, so two overflows one cycle apart in phase
give the cause's edge exactly (7 edges after the detection cycle now). The
clearing writes are then placed on that edge, one before and one after it.

Where the specification leaves a choice
---------------------------------------

* After a CTRL or FRAME write in lock, ``rng_lock`` may fall in any cycle from
  the edge that applies the write until 7 cycles after the bench's next
  decision. No marker is due in that interval in any run.
* A read taken one edge before a write returns the old value, because the read
  data register is loaded at the next ``axi_clk`` edge and the write applies
  one core cycle after that.
* A write taken at the edge where the AXI reset request rises is not applied,
  because the core's copy of the write toggle follows the toggle while the AXI
  domain is in reset.
* The interface states that the restart reaches the lock machine and
  MARKER_SCORE one core cycle after the write applies, so a read taken at the
  same ``axi_clk`` edge as the write may return the record from before the
  restart. The RTL returns that old record there, and the bench takes either
  value at that one edge. A decision counted one edge after the write applies
  is counted but not recorded, which is where the restart takes precedence
  over a count.

The SRAM model
--------------

``tb/sram_model.v`` is a quiet model of ``sky130_sram_2kbyte_1rw1r_32x512_8``
with the kit's port list (power pins under ``USE_POWER_PINS``) and parameters.
Inputs are registered at the rising edge, writes are byte-masked at the
falling edge, and read data appears 3 ns after the falling edge. Read data
turns unknown 1 ns after every rising edge of the port's clock, as in the
kit's model. It prints nothing and is named as the macro's model for sign-off.

The same file holds a package, ``sram_record``, that the model fills and the
testbench reads, so the bench itself reaches nothing inside ``dut``. Each
instance enrolls with its path at time 0. Once the bench arms the record, each
instance keeps a written flag, a read-back flag and the last word written for
every address, counts its port-1 selections and the edges at which both ports
are selected, and folds every port-0 selection (time, address, read or write)
into a signature. The record also counts the edges at which more than two
macros write or more than two read.

Simulators
----------

The runs build in Verilator (``--binary --timing``) and run unchanged under
the project's four-state simulator (see tools/), where the known-output rule
is checked on every sample after the first reset: no control output (``rng_*``, ``dec_valid``,
``dec_cw_start``, ``irq``, the AXI ready, valid and response signals,
``scan_out``) may be unknown.

The RTL instantiates two kit cells, ``sky130_fd_sc_hd__dfxtp_1`` in the
synchronizers and ``sky130_fd_sc_hd__sdlclkp_4`` in the clock gates. Note that
the kit's own Verilog models of these cells must not be used for bench runs.
Their zero-delay primitive flop races in Verilator: inside the block both
stages of a synchronizer changed at the same edge, so the port opened one
``axi_clk`` cycle early and the core reset acted two cycles early, and runs 1
to 12 failed on the reset windows. Sign-off models kit cells from their
Liberty as ordinary flops. Our own runs use plain behavioural models of the
two cells, made at run time outside the repository.

Results
-------

On the single-port RTL every run passes in Verilator under sign-off, where all
twelve took 4.6 s. Run 9 took 3.2 s on the same machine before the bank test
was added, against 0.42 s when it was first recorded, so that time belongs to
the machine and not to the bank test. All twelve also pass under the
four-state simulator with the same cycle counts.

====  ===========  =============  ======
Run   Core cycles  Verilator (s)  Result
====  ===========  =============  ======
1     7,737        0.05           pass
2     30,879       0.23           pass
3     6,233        0.04           pass
4     2,455        0.02           pass
5     7,737        0.06           pass
6     1,989        0.01           pass
7     6,251        0.05           pass
8     56,803       0.34           pass
9     37,139       3.11           pass
10    72,799       0.73           pass
11    821          0.00           pass
12    7,075        0.05           pass
====  ===========  =============  ======

The workload gives ``FIGURE symbols_per_cycle 1.0000`` (2,048 payload symbols
and 256 marker symbols over 2,304 cycles) and every strobe gives
``FIGURE marker_latency_cycles 7``.

Each check was also seen to fail. On the RTL, the reset windows failed with the
kit's racing cell models, and the counter reads failed while the bench still
read them after the next marker was due. On bad inputs, a flipped bit in
``expected.hex``, a marker moved by one cycle, a config line ``zz 12``, a
missing ``markers.hex``, a wrong ``+registers_NAME`` value, the workload
window on a case with erasures and a watchdog of 300 cycles each gave
``BENCH FAIL``. Two faults put into a copy of the RTL were caught as well: read
capture enabled by the same-cycle bank select failed runs 1, 7 and 8, and
clears that win over an event of their own cycle (in a counter and in
IRQ_STATUS) failed run 10. Contests planned for the wrong winner failed on the
trials' own plan check, and the new trials failed on the six mutants in the
table below.

Bank test
~~~~~~~~~

On the two-port RTL of commit ``cf5de80`` the bank test fails, which is the
failure it was written to see first. The ports match in every cycle, but every
macro is read on port 1 in the cycle in which port 0 writes it, and each bank
still holds the old pairs of long and short branches, with one word more in
every branch than the delay needs. On the single-port RTL it passes.

===========================================  ============================  ============================
Check                                        Two-port RTL                  Single-port RTL
===========================================  ============================  ============================
Outputs in every cycle (5,712 symbols, 315   pass                          pass
idle cycles right after one)
Counters and STATUS                          pass                          pass
Port 1 never selected                        fail, 1,536 to 2,048          pass
                                             selections per macro by the
                                             fill
Branches of banks 0 to 3                     fail, 0 1 14, 2 3 12 13,      pass, 0 2 12 14, 1 3 9,
                                             4 5 10 11, 6 7 8 9            4 6 8 10, 5 7 11 13
Words of branch ``j``                        fail, ``(15 - j) x 16 + 1``   pass, ``(15 - j) x 16``
Words of banks 0 to 3                        fail, 483, 484, 484, 484      pass, 512, 512, 512, 384
===========================================  ============================  ============================

Four faults put into copies of the single-port RTL leave the ports as they
are, and the bank test catches each of them at the macros:

==============================================  ==================================================
Fault                                           Bank test
==============================================  ==================================================
Address bit 0 inverted at every low-half macro  Both macros of each bank accessed differently, and
                                                halves of different symbols at every address
Banks 2 and 3 exchanged                         ``g_bank[2]`` holds the branches of bank 3, and
                                                the reverse
Each bank also read whenever the next one is    More than one bank reading at 3,072 edges
Bank 1 filled in the order 9, 1, 3              288 words outside their branch's addresses in
                                                both macros of bank 1
==============================================  ==================================================

Release 1.1
~~~~~~~~~~~

On the patched copy of the RTL and bench (``make eco-source`` with the bench
patch of commit ``fd3da1f``) every run passes under the release 1.1
configuration's sign-off (``--only design,bench,coverage,mutants -j 4``, in
``build/signoff-runs/bench11_cov``), where all twelve took 5.3 s. All twelve
also pass under the four-state simulator with the same cycle counts, and the
1.0 bench still passes on the 1.0 RTL (``signoff/anhinga_sdi.toml``, ``--only
design,bench``). Only the runs with new reads changed length:

====  ====================  ====================  =============
Run   Core cycles (1.0)     Core cycles (1.1)     Verilator (s)
====  ====================  ====================  =============
7     6,251                 6,257                 0.05
8     56,803                56,809                0.35
9     37,139                48,503                3.69
10    72,799                72,907                0.85
11    821                   1,263                 0.02
12    7,075                 7,093                 0.05
====  ====================  ====================  =============

The read sweep gives ``marker score: misses counted and recorded at edge t + 7``
and the same for hits. Of the 20 restarts at the count, the 16 from ``c - 1``
on were counted, and the read taken with the restarting write returned the
record from before it. Coverage reaches 100% of lines (545) and 240 of 241
branches, where the branch missed is the same empty else as in 1.0. The mutant
draws catch 28 of 30 and 19 of 20, with the survivors 3, 17 and 100 and the
set-aside 93 and 99 of 1.0 (see Mutant check). No mutant of either draw falls
in the new logic, so the faults below were put by hand into copies of the
patched RTL, and each fails the bench. The 1.0 bench on the patched RTL fails
every run on the ID alone.

=================================================  =====================
Fault                                              Runs that fail
=================================================  =====================
Decision recorded over a restart in its own cycle  9
Restart does not clear the record                  9, 10
Record taken one edge after the count              9
Best score recorded instead of the lock offset's   9
Loss clears the record                             9, 10, 11
False candidate recorded                           9, 10
Record without core reset                          7, 8, 11, 12
ID.VERSION left at 0x01                            1 to 12
Bit 4 of SCORE stuck at 1                          9, 10, 12
=================================================  =====================

Release 1.2
~~~~~~~~~~~

On the 1.2 copy (``make eco-1-2-source``) every run passes under the release
1.2 configuration's sign-off (``--only lock,design,bench,coverage,mutants -j
4``, in ``build/signoff-runs/function_1_2``), where all twelve took 3.3 s of
simulation. Only runs 10 and 11 changed length, run 10 from 72,907 to 72,927
core cycles and run 11 from 1,263 to 1,981. Run 11 prints ``erasures: counted
2 edges after the erased cycle``. Coverage reaches 100% of lines (553) and 244
of 245 branches, missing the same empty else as before. The mutant draws again
catch 28 of 30 and 19 of 20, with the survivors 3, 17 and 100 and the
set-aside 93 and 99 of 1.1. Two mutants now fall in the new logic and are
caught: the hold term of the cause stuck at 0 (all modules, 26, by run 6's
IRQ_STATUS after the case) and the reset value of the enable inverted (control,
106, by run 11).

The 1.1 RTL fails all twelve runs of this bench, every one on the ID and runs
1 to 6 and 9 to 11 also on bit 4. The faults below were put by hand into copies
of the 1.2 RTL, and each fails run 11 alone.

=================================================  ==========================================================
Fault                                              First error (run 11)
=================================================  ==========================================================
A clear wins over an erasure in its own cycle      ``erasure counted 0 edges from the clear``: IRQ_STATUS reads 0
Bit 4 of IRQ_ENABLE does not gate ``irq``          ``irq high with the erasure cause set and no cause enabled``
Clear taken from byte strobe 1                     IRQ_STATUS still 0x10 after a clear with byte 0 alone
Cause set one edge after the count                 a read whose data is taken at ``c`` does not see it
Enable not cleared by a core reset                 IRQ_ENABLE reads 0x10 after a core reset
=================================================  ==========================================================

The 100 MHz grade
~~~~~~~~~~~~~~~~~

The grade's RTL is the 1.2 copy unchanged, and the bench, its cases and the
design description are locked, so the grade is judged by exactly the runs
that 1.2 passed. ``make grade-design`` derives its description from the locked
one with only the file paths, the clocks (10 ns and 20 ns) and ``+period_ns=10.0``
on every run changed, and refuses a description whose run list is one run
short of 1.2's (``make grade-design-test``). Under the grade's configuration
(``make signoff-function-2-0``) all twelve runs pass at 10 ns with one symbol
per cycle and a marker latency of 7 cycles, coverage reaches 553 of 553 lines
and 244 of 245 branches, and the mutant draws catch 28 of 30 and 19 of 20 with
the same survivors 3, 17 and 100, so ``tb/pending`` lists nothing. In the
grade's whole sign-off the same runs pass on its synthesized and routed
netlists (gatesim).

``make grade-rtl-equivalence`` proves the grade's RTL equal to 1.2's, register
by register: it synthesizes the grade's copy with the grade's constraints and
proves that netlist against 1.2's RTL, after refusing a copy whose miss limit
resets to 4. 4,728 registers pair, and the 52 that do not are unread bits that
synthesis drops (``u_axi_regs.write_data[31:16]`` and
``u_window.window[2595:2560]``). The checker pairs no copied register, so a
grade that duplicates a register in its RTL would end this proof as
undecided, which counts as a failure. The grade has no such copy.

A weakness of the refusal test: its proof of the planted copy runs under a
wall-clock budget. In one development run of the grade's own checks, with the
landing check and other checks loading the machine, the planted copy's proof
ended undecided for lack of time, so the test failed, as an undecided proof
must. In release 2.2.1's run, with the checks run one after another, it
ended as not equivalent and the test passed. The test's verdict can therefore
depend on the machine's load; it fails rather than passes when the proof is
cut short.

The grade's own checks run on its routed netlist: the scan shift through all
eight chains with the flow's chain and spare lists (661 or 662 flops on each
core_clk chain, 84 on the axi_clk chain), the four-state reset run of the 1.2
copy's testbench with all five causes, the clock check at three corners, the
SRAM port-1 ties, and the pin comparison with 1.2 rev A.

Mutant check
------------

Sign-off's mutant check puts one fault at a time into the RTL and runs all
twelve runs. Its first draw over all modules caught 22 of 30 and its draw in
control logic 19 of 20. The survivors, and the tests added for them:

======  ==================================================================  ========================================
Mutant  Fault                                                               Answer
======  ==================================================================  ========================================
0       Bit 0 of one tap of offset 1, quarter 3, stuck at 0                 Run 9: exact score at every offset
4       MISS_COUNT's clear decode reads address bit 10 as 1                 Run 10: every counter cleared by a write
6       Bit 5 of offset 12's score inverted in one compare                  Run 9: contests at complementary levels
9       Core reset synchronizer not bypassed in scan mode                   Run 12: reset windows in scan mode
15      Bit 0 of candidate 2's score inverted                               Run 10: young candidate in each place
26      Bit 0 of candidate 1's score stuck at 0 in the replacement compare  Run 10: young candidate in each place
3       ``payload_q`` in the aligner not reset                              None, no output can change (below)
17      Block count advanced in a cycle without a payload symbol            None, no output can change (below)
100     No saturation in LOCK_LOST_COUNT (control draw)                     None within the time budget (below)
======  ==================================================================  ========================================

The first contests, one tie and one a point apart for each pair, still let
mutant 6 through. Whether a flipped bit moves the winner depends on that bit
of the two scores, and in both of offset 12's trials it had the harmless
value. Each pair now meets at a level and at its complement as well.

Three survivors are left, each for a reason:

* Mutant 3 (``payload_q`` without reset) cannot reach a port. The flop loads
  the lock machine's payload flag at every edge, and that flag is reset. Every
  core reset spans at least one ``core_clk`` edge with the clock running (the
  minimum is 48 cycles, and the window is flushed on that clock), so the flop
  holds 0 before the reset ends, in scan mode as well. Only a reset pulse
  between two clock edges, which the specification excludes, could show it.
* Mutant 17 (block count advanced while ``align_valid`` is low) cannot reach
  a port either. The extra step needs the next visit's branch to be 15 in a
  cycle without a payload symbol. In lock, such cycles are the 32 marker
  cycles of each frame, and every frame carries a multiple of 16 payload
  symbols counted from the codeword start, so the next branch there is 0.
  The count stops at another branch only when a CTRL or FRAME write or a core
  reset ends the lock, and the next payload symbol is then the first of a new
  lock, whose codeword start sets the count to zero.
* Mutant 100 needs 65,535 lost locks. One lock and its loss take at least two
  frames of 48 cycles, about 6.4 million cycles in all, which is beyond the
  40 seconds that all runs may take. The control draw passes without it.

With these tests the draw over all modules catches 28 of 30 and the control
draw 19 of 20 (bars 26 and 14), coverage still passes, and every run passes
with no mutant.

On the single-port RTL, with the bank test in run 8, the draws again catch 28
of 30 and 19 of 20, and the survivors are the same three. Mutant 17 keeps its
reason, because a restart after any branch is followed by the codeword start
of a new lock. Two control mutants were set aside by sign-off's rule and
redrawn: 93 (the stage-A valid of the read address stuck at 1, which only
moves a deselected bank's address) and 99 (the write apply of the
configuration stuck at 1 in its own if, whose clock gate lets it act only when
a write applies anyway). Coverage reaches 100% of lines (529) and 235 of 236
branches. The branch missed is the same if's empty else, which that clock gate
never clocks out of reset.

What is not covered
-------------------

* Scan mode is only entered in run 12, with ``scan_en`` low, for the reset
  bypass. Scan shift has its own bench.
* Trials place markers at any offset with chosen metrics, but noise, partial
  erasures of a marker and payload under a lock at offsets other than 0 come
  from the model's cases alone.
* ERASURE_COUNT is not compared after a case, because the cycles before cycle
  0 (``slot_valid`` held low) add to it by an amount that depends on the
  reset's release. It is checked exactly in runs 9 to 11.
* Saturation at 65,535 is reached only by OVERFLOW_COUNT and ERASURE_COUNT.
  MISS_COUNT, LOCK_LOST_COUNT and FALSE_CANDIDATE_COUNT need at least a frame
  of 48 cycles for each event, so about 3 million cycles or more, and the wrap
  of MARKER_COUNT needs 2^32 strobes.
* A CTRL or FRAME write with every byte strobe low is checked for the absence
  of a restart only in release 1.1, where MARKER_SCORE shows it (run 11).
* The exact cycle in which a threshold or count write takes effect is not
  probed: every such write lands at least 20 cycles from a decision.
* ``irq`` is checked at quiet moments and through the overflow cause only,
  and in release 1.2 also through the erasure cause.
* The four-state runs use behavioural models of the two kit cells, so an
  unknown that only the netlist's cells would produce is left to sign-off's
  netlist runs.
* CODEWORD_LENGTH is a multiple of 16, so in lock every frame ends on branch
  15 and the only read held across marker cycles is branch 0's. A held read of
  another branch meets a gap only at a restart, which the bank test places
  after each branch, but the word held then is never delivered.
* The bank test checks how many macros are selected at each edge, not the
  cycle in which a given visit reads or writes, and it looks at the contents
  only once, after the fill.
* The correlator's segment sums are proved register by register only in the
  grade's netlist, which both revisions of the grade are held to, and in the
  ECO layouts not at all (Equivalence, below).

Scan shift and reset state
--------------------------

``make scan-shift`` simulates the netlist written after scan stitching. A script
first traces every chain from ``scan_in[k]`` to ``scan_out[k]`` in the netlist
and checks it against the chain list of the stitch stage (order, clock, and that
every scan flop is on one chain). The testbench then holds both resets inactive
in shift mode at 40 ns and shifts a random pattern through all eight chains at
once. Each chain must return the pattern whole, in order, delayed by exactly its
listed length. Zeros pass both synchronizers' second stages during the shift, so
an intact pattern also shows that shifting through them resets nothing
(DR-10). Before the real run, the same testbench must refuse a netlist with
chain 3 cut and a shift with ``scan_mode`` low, and it does.

``make xprop`` runs the RTL in four states from an unknown start, SRAM contents
included, with each reset at its minimum length. From the first cycle after both
resets are released, every control output is checked in every core cycle through
lock and the first codewords. Unknown data outputs are reported only. One run
releases the AXI reset first and one releases it after the core reset. A run
that checks from the first cycle of reset must fail, and it does.

In release 1.2, ``make xprop-1-2`` runs the 1.2 copy with its own four-state
testbench (``eco/xprop_1_2.patch``). It reads IRQ_STATUS and IRQ_ENABLE before
any write, enables all five causes, and fails on unknown read data while
``s_axi_rvalid`` is high. It must first refuse a copy of the 1.2 RTL whose
erasure cause is not cleared during reset, and it does: the first read returns
0x000000X0. The 1.1 testbench passes on that copy, because it enables causes
3:0 only and reports unknown read data without failing. Both runs of the 1.2
copy pass, with no unknown read data.

==========  ============================================================
Check       Result on the netlist through global placement
==========  ============================================================
Chains      657, 657, 657, 657, 657, 657, 658 (core_clk) and 84 (axi_clk)
Shift       all eight intact, no reset during the shift
Xprop       no unknown control output in about 5,900 cycles per run
==========  ============================================================

Scan capture and the SRAM deselection in scan mode are not simulated. The
four-state run uses ordinary simulation semantics, which can hide an unknown at
an ``if`` or ``case``.

Clock trees
-----------

``make clock-check`` reports, at each corner in a session of its own, both
trees' insertion delay and skew at the flops and each SRAM clock pin's latency
against the flops that launch its inputs and capture its read data, and fails
when the two trees' mean insertion delays differ by more than 300 ps, a tree's
skew exceeds 600 ps, or an SRAM clock pin lies more than 500 ps from its flops'
mean. The limits come from sign-off's allowance for registers on port paths
(300 ps from the mean, 500 ps beside macros). The check must first refuse a
typed-in report with all three faults, and it does.

The check times each routed layout on its extracted wires. Each corner is
extracted from the layout's DEF with OpenROAD's extractor, the corner's rules
(maximum RC at ss, nominal at tt, minimum at ff) and the kit's via resistances,
as sign-off extracts, and the report names the parasitics that it read. The
router's own extractor read 2.0's ``core_clk`` mean 0.125 ns earlier than
sign-off at ss, so it is not used here. The check refuses a routed layout's
report that was made on placement estimates, and it does so on a typed-in
report. ``make clock-arrival-table`` puts every layout's means beside
sign-off's ``clock_arrival`` figures of the same layout, and fails when they
differ by more than 5 ps. On release 2.2's sign-off runs they agree within
1.1 ps on all nine layouts (*Clock check on extracted parasitics* in
``runs/``). The check covers every routed layout, both revisions of 1.0 to 2.2.

Each report also gives the chain of single-load buffers from each clock's pin,
the part of the tree that every register shares, with its arrival, and the
check prints the insertion below it. ``--reference`` holds each clock's mean
at the flops within 0.05 ns of another layout's reports at the same corner,
and ``--match`` within 0.01 ns. Both 2.2 revisions are held to 2.0's reports,
and 2.2 rev B to rev A's. The check refuses a typed-in report 0.08 ns off its
reference, one 0.02 ns off its matched revision, a report without the shared
line and a reference without the corner. Only each clock's mean over its flops
is compared, not the clock gates' or the SRAM pins'. A comparison's misses may
stand under a key of the open items (``--reference-key``, ``--match-key``), as
the floorplan check's listed misses do, and the check then reports them as
pending. It refuses a miss under a key that is not listed and a listed key
under which nothing fails, each on typed-in reports. 2.2's misses against 2.0
and rev B's against rev A are listed so.

SRAM tie distance
-----------------

Rev B raises the lower SRAM row and places its tie cells again. ``make
grade-revb-tie-distance`` (and the same check on 2.2's rev B) measures every
tie cell that drives an SRAM pin, from its centre to the nearest such pin's
centre, and fails over 75 um. Both rows are held, since the upper row's ties
(72.6 um at most) meet the limit too. It must first refuse rev B with one
lower-row tie moved 30 um north (103.1 um), and it does. The distance is a
straight line, not the routed wire.

Equivalence
-----------

Three proofs hold the netlists to the RTL. Sign-off's rtl check compares each
configuration's final netlist with its RTL register by register, and its equiv
check compares the same netlist with the synthesized one. The flow's own proof
(``make equivalence``, and the same target on the grade's flow, both in
``make ci``) compares the netlist after scan stitching and global placement
with the RTL. For the grade, ``make grade-rtl-equivalence`` also proves its
copy of the RTL against 1.2's, and ``make grade-netlist-equivalence`` the
grade's synthesized netlist against 1.2's RTL.

The rtl check leaves part of the correlator's segment sums undecided in every
configuration. There are 560 segment registers (``u_correlator.segment``, 20
offsets by 4 quarters of 7 bits), and the check leaves part of them undecided,
as it does for restructured arithmetic. Each undecided point
rests on 64 random runs of 20,000 cycles, which found no difference, and the
check's ``points.txt`` shows that every one of them is a segment register.
Every other register, every output, clock, reset and SRAM input is proved. The
counts are those of the release 2.0 run (``make release`` at ccc650c, each in
``build/signoff-runs/`` under the folder named):

============  ========  ======================  ===================  ==================
Layout        Folder    Points on random        Registers proved     Segment registers
                        cycles                                       proved
============  ========  ======================  ===================  ==================
1.0 base      base      401 of 14,656           4,313 of 4,714       159 of 560
1.1 rev A     eco       403 of 14,716           4,331 of 4,734       157 of 560
1.1 rev B     revb_1_1  403 of 14,716           4,331 of 4,734       157 of 560
1.2 rev A     eco_1_2   400 of 14,722           4,336 of 4,736       160 of 560
1.2 rev B     revb_1_2  400 of 14,722           4,336 of 4,736       160 of 560
2.0 grade     grade     381 of 14,722           4,355 of 4,736       179 of 560
============  ========  ======================  ===================  ==================

Which proof covers the rest depends on how the layout's netlist was made:

* 1.0 base and the grade. Their netlists come from synthesis, and the flow's
  proof runs on them. In ``make ci`` at commit 4e6ee8a, ``build/flow/eqcheck``
  and ``build/grade/eqcheck`` gave EQUIVALENT on netlists that are byte for
  byte the ones that the release 2.0 run built (``8_scan_stitch.v``). That
  proof holds ``scan_en`` low and leaves registers unpaired. It shows that
  every power-up of the netlist acts as some power-up of the RTL at all 110
  outputs and 472 SRAM input pins, in every cycle. Whatever a segment sum can
  change at the boundary is therefore proved in full, but no segment register
  is proved equal to its RTL register, and the proof is of the netlist before
  repair, clock tree and routing. The final netlist is held to the synthesized
  one by sign-off's equiv check (4,698 of 4,698 registers for 1.0, 4,720 of
  4,720 for the grade, in the release run).
* The grade's RTL. ``make grade-rtl-equivalence`` in the release 2.0 run
  (``build/grade/rtl_equivalence/grade``) pairs all 4,728 registers of its
  netlist with 1.2's RTL and proves each from the first clock, the 560
  segment registers included. Its netlist is a separate synthesis of the
  grade's copy at 10 ns without the 7.0 ns target (12,586 cells), not the
  layout's (13,446 cells), so the adders that it proves are not the layout's.
* The grade's layout netlist. ``make grade-netlist-equivalence`` proves the
  netlist that the grade's flow synthesizes at its 7.0 ns target
  (``build/grade/synth/anhinga_sdi.v``, 13,446 cells) against 1.2's RTL with
  the same job, after the job's refusal of the planted copy above. In the
  development run at commit 178cad7 it paired all 4,728 registers, the 560
  segment registers among them, and proved each from the first clock
  (EQUIVALENT, ``build/grade/rtl_equivalence/netlist``). Sign-off's equiv
  check holds the routed netlists of the grade and of its rev B to that
  netlist, so for both the segment sums rest on a proof as well as on the rtl
  check's random cycles. The target is one of the grade's own checks, which
  ``make signoff`` and ``make release`` run.
* 2.2, both revisions. Their netlists are the grade's synthesized netlist with
  2.2's own tree, repairs and ECO, and sign-off's equiv check holds both to
  that netlist, so their segment sums rest on the same proof as the grade's.
  Rev A is not held to 2.0's routed netlist, since its repairs differ.
* 1.1 and 1.2, both revisions. Their netlists are 1.0's routed layout with
  the ECOs' cells, not a synthesized netlist, and no proof of them against
  the RTL has been run. Sign-off's equiv check holds each to its
  resynthesized RTL (4,718 of 4,718 registers in 1.1, 4,720 of 4,720 in 1.2),
  and nothing proves that netlist against the RTL either.

What no proof covers:

* The segment registers of the four ECO layouts (1.1 and 1.2, rev A and rev
  B). They rest on the rtl check's random cycles and the testbench's netlist
  runs alone.
* The segment registers of the 1.0 base, one by one. Their function at the
  outputs and SRAM pins is proved on the scan-stitched netlist, and no run
  proves that netlist against the synthesized one, to which equiv holds the
  final netlist.
