Anhinga-SDI interface
=====================

This is what is seen at the ports and registers of ``anhinga_sdi``. Timing of
the datapath (marker strobe latency, output framing) and the lock rules are
given in the specification (*Anhinga-SDI specification*); the numbers needed to
verify the ports are repeated here only where they belong to a port.

The block comes in two speed grades: 75 MHz (releases 1.0 to 1.3) and 100 MHz
(release 2.0, its rev B, release 2.1, releases 2.2 and 2.3, both revisions with
a planned clock tree, and release 2.4, which takes 1.3's repair). Both have the same ports, register
map and behaviour in either revision, cycle for cycle, and ID reads the same.
Only the clock periods and the port budgets differ (Port timing). Where this document gives a time for the 75 MHz grade,
the 100 MHz grade takes the same number of cycles.

Ports
-----

=======================  ===  =====  ========  ==========================================================
Port                     Dir  Width  Clock     Function
=======================  ===  =====  ========  ==========================================================
``core_clk``             in   1                Core clock, period by grade (Port timing)
``axi_clk``              in   1                AXI clock, twice the core period, rising edges on every second core edge
``core_rst_n``           in   1      async     Core domain reset, active low, at least 48 core_clk cycles
``axi_rst_n``            in   1      async     AXI domain reset, active low, at least 4 axi_clk cycles
``slot_metric``          in   80     core_clk  One word of 20 slots, slot ``s`` in bits ``4s+3:4s``
``slot_valid``           in   1      core_clk  Low marks the word as an erased symbol period (taken as zeros)
``rng_strobe``           out  1      core_clk  One-cycle pulse 7 cycles after the detection cycle of each marker hit in lock
``rng_lock``             out  1      core_clk  High while locked (LOCKED or FLYWHEEL)
``dec_symbol``           out  64     core_clk  Deinterleaved symbol vector, signal slot ``s`` in bits ``4s+3:4s``; zero when ``dec_valid`` is low
``dec_valid``            out  1      core_clk  ``dec_symbol`` carries a symbol
``dec_cw_start``         out  1      core_clk  First symbol of a codeword (only with ``dec_valid``)
``s_axi_*``              i/o         axi_clk   AXI4-Lite slave, 12-bit address, 32-bit data (names in the table below)
``irq``                  out  1      axi_clk   Interrupt, high while any enabled cause is set
``scan_mode``            in   1      static    Test mode: reset synchronizers bypassed, SRAMs deselected
``scan_en``              in   1      both      Scan shift enable, also the clock gates' test enable
``scan_in``              in   8      both      Chain inputs, chains 0 to 6 on core_clk, chain 7 on axi_clk
``scan_out``             out  8      both      Chain outputs (driven low until the chains are stitched)
=======================  ===  =====  ========  ==========================================================

AXI4-Lite signals: ``s_axi_awaddr[11:0]``, ``s_axi_awprot[2:0]``, ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``,
``s_axi_wready``, ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``,
``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid``, ``s_axi_rready``.

Every output is driven from a flop. After both resets have been released every
control output (``rng_*``, ``dec_valid``, ``dec_cw_start``, ``irq``, the AXI
ready, valid and response signals, ``scan_out``) is 0 or 1, never unknown.

Port timing
-----------

=========================  ========================  ==============  ===============
Clock                      Relation                  75 MHz grade    100 MHz grade
=========================  ========================  ==============  ===============
``core_clk``                                         13.333 ns       10.0 ns
``axi_clk``                2:1 from core_clk's       26.666 ns       20.0 ns
                           source, in phase
Both, in the shift mode                              40 ns           40 ns
=========================  ========================  ==============  ===============

The budgets below are the delays that each port leaves outside the block. In
the functional mode the test ports get 40% of their clock's period, and in the
shift mode every port but the resets gets 40% of 40 ns.

================================================  ========  ======  ======  =========  ==========
Ports                                             Clock     Mode    Delay   75 MHz     100 MHz
================================================  ========  ======  ======  =========  ==========
``slot_metric``, ``slot_valid``                   core_clk  func    input   6.0 ns     4.5 ns
``s_axi_*`` inputs                                axi_clk   func    input   12.0 ns    9.0 ns
``s_axi_*`` outputs, ``irq``                      axi_clk   func    output  12.0 ns    9.0 ns
``rng_strobe``, ``rng_lock``                      core_clk  func    output  4.7 ns     3.6 ns
``dec_symbol``, ``dec_valid``, ``dec_cw_start``   core_clk  func    output  5.3 ns     4.0 ns
``scan_in[6:0]``                                  core_clk  func    input   5.333 ns   4.0 ns
``scan_out[6:0]``                                 core_clk  func    output  5.333 ns   4.0 ns
``scan_in[7]``                                    axi_clk   func    input   10.666 ns  8.0 ns
``scan_out[7]``                                   axi_clk   func    output  10.666 ns  8.0 ns
Every input and output but the resets             its own   shift   both    16.0 ns    16.0 ns
================================================  ========  ======  ======  =========  ==========

Every budget is held against the mean arrival of its clock at the block's
registers, with a minimum delay of 0 on every input and output. The
integration notes give the mean arrivals of every handed-off layout by corner,
and its timing models carry them. Those of 2.3 and 2.4 are within 0.05 ns of
2.0's, and 2.2's are later than 2.0's at the slow corner (core_clk 0.14 ns,
axi_clk 0.15 ns). Inputs are
driven by ``sky130_fd_sc_hd__buf_4``, and every port, the clocks included,
loads 15 fF. ``scan_mode`` and ``scan_en`` are held at 0 in the functional
mode. In the shift mode they are timed as inputs of ``core_clk``, although they
reach flops of both clocks. The resets are asynchronous and have no budget.

AXI4-Lite slave
---------------

* The slave takes one write and one read at a time, independently. A write
  address and its data can arrive in either order or together: the slave holds
  whichever arrives first (its ready then stays low) until the other arrives.
  ``s_axi_awready`` and ``s_axi_wready`` are high while the slave is idle and
  not in reset. The write completes at the ``axi_clk`` edge that accepts the
  second of address and data (or both together), and ``s_axi_bvalid`` rises at
  the next ``axi_clk`` edge and stays until ``s_axi_bready``. A new write is
  taken only after the response has been accepted.
* ``s_axi_arready`` is high while no read is outstanding and the port is not in
  reset. ``s_axi_rvalid`` rises one ``axi_clk`` cycle after the address is
  accepted, and ``s_axi_rdata`` holds the register's value at that edge until
  ``s_axi_rready``.
* Responses are always OKAY (``2'b00``). ``awprot`` and ``arprot`` are ignored.
  Addresses are byte addresses of 32-bit registers; bits 1:0 are ignored.
  Unmapped addresses read as zero and ignore writes.
* Byte strobes are honored: each byte lane whose strobe is high writes its
  bits, also of a field that spans two lanes (CODEWORD_LENGTH, the thresholds,
  COUNTS), and a lane whose strobe is low is not written. A CODEWORD_LENGTH
  field of 0 that results is stored as 1. A write with every strobe low
  changes nothing, and a counter is cleared only if some strobe is high.
* A write is applied in the core exactly once, on the first ``core_clk`` edge
  after the edge that completes it (one core period later). A read accepted in
  the same cycle as a write, or later, returns the value after the write.
  Between a write and a read that are accepted together the order is therefore
  write first.
* No handshake completes while either domain is in reset: every ready signal is
  low from the ``axi_clk`` edge that asserts the AXI reset request, or from the
  first ``axi_clk`` edge after the core's reset request is asserted, until the
  first ``axi_clk`` edge after both are released (see the specification,
  Resets). A response owed before a core reset is still given.
  The AXI reset returns the handshake to idle and drops any response owed.

Registers
---------

Offsets are from the block's base. Reset values are those after a core reset;
an AXI reset alone changes no register.

======  ======================  ======  ===========  =================================================
Offset  Name                    Access  Reset        Fields
======  ======================  ======  ===========  =================================================
0x000   ID                      RO      0x53444903   [31:8] 0x534449 (block), [7:0] VERSION
0x004   CTRL                    RW      0x00000001   [0] ENABLE: the lock machine searches
0x008   FRAME                   RW      0x00000800   [15:4] CODEWORD_LENGTH / 16 (bits 3:0 read 0)
0x00C   DETECT_THRESHOLD        RW      8 x T        [8:0] score that makes a candidate
0x010   VERIFY_THRESHOLD        RW      6 x T        [8:0] score that verifies a candidate or keeps lock
0x014   COUNTS                  RW      0x00000302   [3:0] VERIFY_COUNT, [11:8] MISS_LIMIT
0x020   STATUS                  RO      0            [1:0] STATE, [2] LOCKED, [12:8] LOCK_OFFSET, [18:16] CANDIDATES
0x024   IRQ_STATUS              RW1C    0            [0] LOCK_ACQUIRED, [1] LOCK_LOST, [2] MARKER_MISSED, [3] CANDIDATE_OVERFLOW, [4] ERASURE
0x028   IRQ_ENABLE              RW      0            [4:0] one bit for each cause
0x030   MARKER_COUNT            RO, WC  0            [31:0] markers hit in lock (strobes), wraps
0x034   MISS_COUNT              RO, WC  0            [15:0] markers missed in lock, saturates
0x038   LOCK_LOST_COUNT         RO, WC  0            [15:0] locks lost by misses, saturates
0x03C   FALSE_CANDIDATE_COUNT   RO, WC  0            [15:0] candidates dropped at a failed verify, saturates
0x040   OVERFLOW_COUNT          RO, WC  0            [15:0] detections lost to a full candidate list, saturates
0x044   ERASURE_COUNT           RO, WC  0            [15:0] cycles with ``slot_valid`` low, saturates
0x048   PARAMS                  RO      T            [5:0] MARKER_TAPS
0x04C   MARKER_SCORE            RO      0            [8:0] SCORE, [16] HIT, [31] VALID
======  ======================  ======  ===========  =================================================

``T`` is MARKER_TAPS. RW1C bits are cleared by writing 1. WC counters are cleared
by any write with a strobe set. Unused bits read 0.

* CTRL and FRAME: any write (even of the same value) restarts the lock machine
  in search with an empty candidate list and drops a lock without counting it
  as lost. A CODEWORD_LENGTH field of 0 is stored as 1 (16 symbols).
* DETECT_THRESHOLD, VERIFY_THRESHOLD and COUNTS take effect at the next
  decision of the lock machine. A VERIFY_COUNT or MISS_LIMIT of 0 acts as 1. A
  candidate whose hit count already reaches a lowered VERIFY_COUNT locks at its
  next hit, and a lock whose miss count reaches a lowered MISS_LIMIT is lost at
  its next miss.
* STATUS.STATE: 0 SEARCH (no candidate), 1 VERIFY (one or more candidates),
  2 LOCKED, 3 FLYWHEEL. LOCKED equals ``rng_lock``'s state in the lock machine,
  which the port shows one cycle later. LOCK_OFFSET is the offset of the
  current lock (held after a loss or a restart). CANDIDATES is the number in
  the list.
* IRQ_STATUS: a cause set by an event in the same core cycle as a write that
  clears it stays set (set wins). ``irq`` is an ``axi_clk`` flop that follows
  the OR over the five causes of IRQ_STATUS and IRQ_ENABLE, so it rises within
  two core cycles of the cause and falls within two core cycles of the write
  that clears the last enabled cause or disables it. ``irq`` is low while the
  AXI reset request is asserted, and follows the kept causes again from the
  first ``axi_clk`` edge after its release.
* IRQ_STATUS.ERASURE is set in every core cycle in which ERASURE_COUNT counts,
  that is each cycle with ``slot_valid`` low while the core is out of reset,
  also when the counter is saturated. Release 1.2 added it and IRQ_ENABLE bit 4.
  Both read 0 after a core reset. In releases 1.0 and 1.1 bit 4 of both
  registers reads 0 and the cause does not exist.
* Counters: every counter and cause of the lock machine's decision for
  detection cycle ``t`` (the five lock counters and the LOCK_ACQUIRED,
  LOCK_LOST, MARKER_MISSED and CANDIDATE_OVERFLOW causes) changes in cycle
  ``t + 7``. An event in the same core cycle as a clear is counted after the
  clear (the counter reads 1). Events are counted on ``core_clk``, so events in
  adjacent cycles and in either phase of ``axi_clk`` are all counted.
* ERASURE_COUNT counts cycles with ``slot_valid`` low while the core is out of
  reset, locked or not. A cycle ``c`` with ``slot_valid`` low is counted, and
  sets the ERASURE cause, in cycle ``c + 2``.
* ID.VERSION is 0x01 in release 1.0, 0x02 in release 1.1, which added
  MARKER_SCORE, and 0x03 in release 1.2, which added the ERASURE cause.
  Release 1.3 and releases 2.0 to 2.4, the 100 MHz grade in rev A and rev B,
  also read 0x53444903. Software tells the grades and releases apart by the
  part number.
* MARKER_SCORE holds the lock machine's most recent marker decision in lock:
  SCORE is the score at the lock offset that the decision compared with
  VERIFY_THRESHOLD, HIT is 1 for a hit and 0 for a miss, and VALID is 1 once a
  decision has been recorded. Every decision that MARKER_COUNT or MISS_COUNT
  counts is recorded, in the same core cycle as the count, so a read returns
  the decision that those counters last counted. The hit that acquires lock is
  the first such decision (MARKER_COUNT counts it too). Flywheel misses are
  recorded like any other decision, and a loss of lock leaves the register as
  it is, so after a loss it shows the miss that ended the lock.
* MARKER_SCORE reads 0 after a core reset and after a restart (any CTRL or
  FRAME write). The restart reaches the lock machine, STATUS and MARKER_SCORE
  one core cycle after the write is applied. A read accepted at the same
  ``axi_clk`` edge as the restarting write may therefore still return the
  record from before the restart, and every later read returns 0 until the
  next decision. A decision counted in the cycle in which the restart arrives
  is counted but not recorded, because the restart takes precedence.

Decoder port
------------

``dec_symbol``, ``dec_valid`` and ``dec_cw_start`` have no ready: the decoder
buffers whole codewords. After a lock, ``dec_valid`` stays low until the first
full codeword leaves, 3,840 payload symbols after the first payload symbol,
and then is high for every payload symbol, low for every marker symbol period.
``dec_cw_start`` marks the first symbol of each codeword. The exact cycle is
given in the specification (Output framing): the symbol of visit ``v`` leaves
12 cycles after the last slot of the payload symbol of visit ``v`` arrives.
