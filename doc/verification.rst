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

Expected values come from two places:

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
     - ``+test=framing``
     - Bench-made stream at CODEWORD_LENGTH 256: lock, priming, first ``dec_valid`` at visit 3,840 (cycle ``c + 12``), ``dec_cw_start`` every codeword, every symbol against the visit rule (at least 16 checks on each branch). An AXI reset alone during priming keeps lock and framing. A CTRL write restarts framing. A core reset alone in mid-traffic ends it
     - Output framing; DR-1; DR-3; DR-5
   * - 9
     - ``+test=lock``
     - Frame spacing 48: VERIFY_COUNT lowered during verify, MISS_LIMIT lowered in flywheel, an erased marker, misses in both phases of ``axi_clk`` (a one-cycle slip between two locks), VERIFY_THRESHOLD raised in lock, FRAME written in lock, CTRL.ENABLE low, one false candidate. Every strobe and lock level by cycle, every counter and IRQ_STATUS exactly
     - Lock machine; Registers; DR-4
   * - 10
     - ``+test=overflow``
     - A full list, the overflow cause's latency measured through ``irq`` in both phases, then RW1C clears applied at the event's edge, one edge before it and one edge after. A CTRL write in verify. ERASURE_COUNT cleared inside a run of erasures (see below)
     - Registers (IRQ_STATUS, counters); DR-4; DR-13
   * - 11
     - ``+test=registers``
     - Reset values, unused bits, read-only registers, unmapped and aliased addresses, address bits 1:0, byte strobes on RW, RW1C and WC registers, a read and a write of one register at one edge, a read one edge before a write and one after, address and data apart in both orders, late ``bready`` and ``rready``
     - AXI4-Lite slave; Registers
   * - 12
     - ``+test=resets +verilator+rand+reset+2 +verilator+seed+7``
     - From a random start state: core, AXI and both resets at their minimum length asserted in each of the 15 cycles from 8 before a write or read until its response, 90 trials. Checks the windows, that a response owed is given through a core reset and dropped by an AXI reset, and the register afterwards (reset value, old value or the written one, as the table above decides)
     - Resets; AXI4-Lite slave; DR-3; DR-14

The values in ``+registers_NAME`` are STATUS and IRQ_STATUS in hex, then
MARKER_COUNT, MISS_COUNT, LOCK_LOST_COUNT, FALSE_CANDIDATE_COUNT and
OVERFLOW_COUNT in decimal, as the reference model gives them for the case.
``+taps`` is the MARKER_TAPS for which the cases were generated, and a design
with another value fails every case run at once. Every run that detects a
marker prints ``FIGURE marker_latency_cycles`` for each strobe, and fails on
any value other than 7.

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
* ``bvalid`` and ``rvalid`` rise at the second ``axi_clk`` edge after the
  write completes or the read is taken, from "rises at the next edge" and
  "one axi_clk cycle after the address is accepted".
* A read taken one edge before a write returns the old value, because the read
  data register is loaded at the next ``axi_clk`` edge and the write applies
  one core cycle after that.
* A write taken at the edge where the AXI reset request rises is not applied,
  because the core's copy of the write toggle follows the toggle while the AXI
  domain is in reset.

The SRAM model
--------------

``tb/sram_model.v`` is a quiet model of ``sky130_sram_2kbyte_1rw1r_32x512_8``
with the kit's port list (power pins under ``USE_POWER_PINS``) and parameters.
Inputs are registered at the rising edge, writes are byte-masked at the
falling edge, and read data appears 3 ns after the falling edge. Read data
turns unknown 1 ns after every rising edge of the port's clock, as in the
kit's model. It prints nothing and is named as the macro's model for sign-off.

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

On the RTL of commit ``336bd32`` every run passes in both simulators.
Verilator needs about 0.6 s for all twelve and the four-state simulator
about 3 s.

====  ===========  =============  ======
Run   Core cycles  Verilator (s)  Result
====  ===========  =============  ======
1     7,737        0.04           pass
2     30,879       0.18           pass
3     6,233        0.04           pass
4     2,455        0.02           pass
5     7,737        0.06           pass
6     1,989        0.02           pass
7     6,251        0.04           pass
8     11,639       0.07           pass
9     1,541        0.02           pass
10    1,049        0.01           pass
11    821          0.01           pass
12    6,623        0.04           pass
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
IRQ_STATUS) failed run 10.

What is not covered
-------------------

* Scan mode is held off throughout. Scan shift has its own bench.
* The young-candidate rule is only met in the straddle case, and replacement
  of a young candidate by a higher detection only as far as that case goes.
* Bench-made streams use offset 0 and clean markers only. Other offsets,
  noise and partial erasures of a marker come from the model's cases alone.
* ERASURE_COUNT is not compared after a case, because the cycles before cycle
  0 (``slot_valid`` held low) add to it by an amount that depends on the
  reset's release. It is checked exactly in runs 9 to 11.
* Counter saturation at 65,535 and the wrap of MARKER_COUNT are not reached.
* A CTRL or FRAME write with every byte strobe low is not checked for the
  absence of a restart.
* The exact cycle in which a threshold or count write takes effect is not
  probed: every such write lands at least 20 cycles from a decision.
* ``irq`` is checked at quiet moments and through the overflow cause only.
* The four-state runs use behavioural models of the two kit cells, so an
  unknown that only the netlist's cells would produce is left to sign-off's
  netlist runs.
