Design review
=============

The plan was read against the requirements before design work, in two rounds,
by readers who had no part in it. Each row is a fault that they could show with
a concrete failing case, the fix now in the specification, and the test or run
that covers it. Results are those of the runs named in the last column at the
commit that the README gives. A run that has not been made yet says so.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Branch buffers of (15 - j) x 16 + 2 words gave an end-to-end delay of
       3,856 symbols, and framing built for 4,096 put every codeword 240 symbols
       late.
     - High
     - Exact branch delays, (15 - j) x 16 + 1 words, branch 15 in flops; 1,920
       words of storage, 3,840 symbols end to end; the model derives the framing.
     - Bench runs 1 (workload, every bit against the model) and 8
       (framing: first ``dec_valid`` at visit 3,840, every ``dec_cw_start``,
       every symbol against the visit rule). Both pass.
   * - DR-2
     - A fixed rotation by the offset made offset 0 pass the last marker symbol
       as payload and drop one payload symbol in every frame.
     - High
     - One offset definition (specification, Slot offset); at offset 0 the first
       payload symbol is the whole next word (rotation of 20 over the pair).
     - Bench run 2 at offsets 0, 1, 4, 5 and 19 against the model. Passes.
   * - DR-3
     - Configuration in ``axi_clk`` flops reverted on an AXI reset alone, and
       lock was lost; asynchronous clears landed mid-cycle in the other domain.
     - High
     - Configuration, status and counters in ``core_clk`` flops; each reset
       synchronized on its own clock; an AXI reset clears only the handshake.
     - Bench runs 3 (AXI reset alone in mid-traffic), 7 (core reset alone)
       and 12 (each reset and both at minimum length from a random start, in
       each cycle of a transfer). All pass.
   * - DR-4
     - A one-cycle core event was lost by an ``axi_clk`` counter when it fell in
       the wrong phase, so a miss counter counted all misses or none.
     - High
     - Counters and causes on ``core_clk``; ``irq`` follows a level.
     - Bench runs 9 (misses in both phases of ``axi_clk``, every counter
       exactly) and 10 (clears at, before and after an event). Both pass.
   * - DR-5
     - Read capture enabled by the same-cycle bank select lost the last read of
       each bank run, so 6 of every 16 symbols were wrong.
     - High
     - Capture enabled by the bank select delayed one cycle, the 4:1 select by
       it delayed two.
     - Bench run 7 (distinct symbols, 288 on branches 1, 3, 5, 9, 11 and 13)
       and every symbol of runs 1 and 8. All pass.
   * - DR-6
     - The SRAM supply rings are walled off on met3 and met4 in the kit's
       abstract view and met1 and met2 are blocked, so no grid wire could reach
       them.
     - High
     - A run-time copy of the abstract view opens the corridors at the ring
       corners, where the layout has no metal; met3 stubs join the rings.
     - Sign-off's grid and macros checks pass (7 of 7 items each), and DRC
       and LVS pass on the routed GDS, which holds every join.
   * - DR-7
     - The channels took 0.50 mm2 for 0.03 mm2 of cells, leaving the west arm at
       about 73% density, which does not route on four metals.
     - Medium
     - Channels sized from a wire count, at most about 0.43 mm2, with the
       deinterleaver datapath placed in them by region; west arm near 65%.
     - The project's density and channel wire-count scripts (``make
       flow-checks``). Every channel is within its tracks. The west arm is at
       65.7%, but only because the layout leaves 42% (DR-15).
   * - DR-8
     - Sign-off's utilisation counts macros over the bounding box, so no report
       would show 42% or 48%.
     - Medium
     - Utilization defined as standard-cell area over the core less the macros,
       measured by the project's own script.
     - The utilization script on every placed and routed layout: 32.2% on
       the routed layout, against 42% (DR-15).
   * - DR-9
     - Choosing MARKER_TAPS by cell count moves acquisition sensitivity for an
       area reason.
     - Medium
     - No change: any value from 16 to 32 is accepted and adds no logic beyond
       the function. Thresholds default from the chosen value.
     - The model's acquisition figures at MARKER_TAPS = 32 and the cell counts
       at 16, 24 and 32 (9,569, 10,902 and 12,144), recorded with the choice.
   * - DR-10
     - A synchronizer whose second stage is a scan flop resets the domain while
       data shifts through it.
     - Medium
     - In scan mode the reset port bypasses the synchronizer.
     - The scan shift simulation through every chain (``make scan-shift``)
       passes on the routed netlist, with zeros shifted through both
       synchronizers.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-11
     - A true marker at offset 1 whose pulses spill half their energy into the
       slot before also scores at offset 0 one cycle earlier. Peak select never
       compares the two, offset 0 verifies first, and the block locks one slot
       early for good.
     - High
     - In search, a detection with a higher score within 32 cycles of a young
       candidate (no hits yet) replaces it; only a surviving candidate can make
       lock. The strobe latency in lock is unchanged.
     - Bench run 6 (locks at offset 1) and the model's self-test, which shows
       the wrong lock with the rule switched off. Both pass.
   * - DR-12
     - Gating the window with ``slot_valid`` deleted a symbol period, so every
       later payload symbol went to the wrong branch and the next marker was
       missed until the lock dropped.
     - High
     - The window shifts in every cycle; a word with ``slot_valid`` low is an
       erased symbol of zero metrics, and frame position is counted in core
       cycles.
     - Bench run 3: erased words in the payload, inside and next to a marker,
       with lock and framing kept. Passes.
   * - DR-13
     - A write strobe held in an ``axi_clk`` flop is seen at two core edges, so
       clearing a cause or a counter lost an event that came in the first core
       cycle.
     - High
     - Writes cross as a toggle; the core applies each write at exactly one
       edge, and follows the toggle while either domain is in reset.
     - Bench run 10: a cause cleared at the event's edge and one edge either
       side, and a counter cleared while it counts. Passes.
   * - DR-14
     - A core reset asserted midway between two ``axi_clk`` edges let the next
       edge accept a write into registers already in reset, answered OKAY and
       lost.
     - High
     - The synchronized reset request drops the ready signals first; the core
       reset follows four core cycles later, once accepted writes have landed.
       The minimum core reset length covers the delay.
     - Bench run 12: the core reset asserted in each of 15 cycles around a
       register transfer, 90 trials. Passes.

From the first layout
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - The netlist is 12,200 cells (0.26 mm2), a third of the estimate. At 42%
       the core free of macros is 0.63 mm2, of which the SRAM field's channels
       and strips take 0.50 mm2 once sized to route, so the west arm would be
       148% dense. Trials at 42% overflowed at global routing or did not place.
     - High
     - None within the target: no arrangement of the eight macros, whose pins
       sit on all four edges, saves enough. The west arm is sized for 65% and
       the layout is at 33.1% (32.2% routed). The utilization target stays
       open with that figure.
     - The floorplan trials in the run records, and the utilization and
       west-arm checks on every layout.
