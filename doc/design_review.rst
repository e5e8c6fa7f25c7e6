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

Single-port banks
-----------------

The revision that moves the deinterleaver to port 0 of its SRAMs, so that both
SRAM rows can face one central strip, had two reviews of the revision of its
own, both by reading and calculation. The second also read the RTL as it stood
before the change, the kit's SRAM views and netlist, and a cycle model of the
new deinterleaver. Nothing was run on the layout for either.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-16
     - With the read capture still enabled by the bank select delayed one
       cycle, every bank is selected in two consecutive visits (a read, then a
       write), so the capture reloads after the write with a word that the
       macro does not drive. The select delayed two cycles is then two-hot at
       every visit. An extra output register instead would move branch 0's word
       into a marker cycle at every frame boundary.
     - High
     - Each bank's capture is enabled only by its own port-0 read, delayed one
       cycle. The 4:1 select is one-hot, from the visit's own pipeline at the
       same stage as before, with no extra register. The specification states
       the hold window (Deinterleaver, Read capture and output select).
     - The model's self-test, which compares the banked deinterleaver with the
       simple one from visit 3,840 on and fails with a capture on the write.
       It passes. Bench runs 1, 7 and 8 compare every symbol and pass on the
       new RTL, and fail on a copy with the capture also enabled after a
       write. Runs with CODEWORD_LENGTH 16, distinct symbols on every branch
       and ``dec_symbol`` checked in marker cycles have not been made yet.
   * - DR-17
     - At the busiest column the shared strip carries about 145 wires (the
       write and read words of the columns beyond it, an address and the bank
       controls), 76 um by the strip model. The field then takes about
       0.40 mm2, and the block reaches about 37.6% with the west arm at 65%, or
       38.8% at 70%, not 42%.
     - High
     - None within the target. The outline model is run on the new field
       before the layout is rebuilt, and the change is kept only for a clear
       gain. The 42% target stays open with this cause and the best routed
       figure.
     - The outline model on the new field gave 35.7% before any layout and
       33.2% with the widths that the layouts showed to be needed; the routed
       layout is at 31.6% (*Single-port field: floorplan trials at global
       routing*). The 42% target stays open.
   * - DR-18
     - Rev B's free area is the west arm plus the field less the strip, about
       626,000 um2 at best, so rev B cannot pass about 42%. A strip sized for
       48% from rev A at 37.6% would be 54 um high and cut into the lower SRAM
       row.
     - Medium
     - The strip is sized from the free areas at 42% and 48% (about 27 um),
       and rev B's measured utilization is reported against 48% with this
       bound.
     - Rev B's routed layout on the single-port field and the utilization
       script (the README's Rev B section gives the figure).
   * - DR-19
     - With ``clk1`` tied low, port 1's chip-select register is never clocked
       and keeps its power-up value, and while ``clk1`` is low the port's
       wordline enable follows it. In about half of the power-ups of each
       macro one row's port-1 wordline stays on, against every port-0 write to
       those four words. No simulation model or timing view shows it.
     - High
     - ``clk1`` is tied high with ``csb1``, which holds the port's wordline and
       sense enables off whatever the register holds (read from the kit's
       netlist). ``addr1`` stays low and ``dout1`` open. The specification
       says why ``clk1`` must not be tied low.
     - ``make sram-ties`` reads the routed netlist of every released layout
       and requires each macro's ``clk1`` and ``csb1`` to be driven by a tie
       cell's high output alone and every ``addr1`` bit by a low output. It is
       seen to refuse a copy with one ``clk1`` on a tie-low net. A circuit
       simulation of the port's control block has not been made.
   * - DR-20
     - The kit's timing view gives ``dout0`` only a falling-edge arc, so timing
       analysis takes the read word as stable until the next falling edge. The
       macro changes ``dout0`` a short internal delay after the rising edge of
       the write that follows every read, which is the capture edge. A capture
       clock that arrives late takes a precharged or written value. All 15
       branches now depend on this window, where 8 did before.
     - Medium
     - The specification states the window. Release 1.1 times it: the ECO's
       SRAM view adds a rising-edge arc of zero delay to ``dout0``, marked as
       an estimate because the kit gives no figure. With it, 126 capture paths
       of banks 1 and 2 missed hold at ff by up to 11 ps on 1.0's layout,
       because the tree brings the SRAM pin and its capture flops to the same
       edge and nothing covers the hold uncertainty. The ECO puts a delay cell
       in front of each capture flop whose hold is under 50 ps at the slow or
       fast corner (157 cells). Driving both gates from one clock buffer, as
       first planned, would not have helped, since the two edges already meet
       within 4 ps. Release 1.0 stays untimed against this edge.
     - Hold at every corner in both modes with the arc, in the sign-off of
       both 1.1 revisions in the release 1.1 run (*Release 1.1* in
       ``runs/``): +0.048 ns over the block. ``make capture-hold`` on 1.1's
       routed rev A: capture paths +0.089 ns at ff, +0.182 ns at tt and
       +0.400 ns at ss (*Read capture against the SRAM's rising edge*).
       Closed for 1.1.
   * - DR-21
     - In every payload cycle bank(j) writes at branch j's pointer and
       bank(j + 1) reads at branch j + 1's. A single address bus, with each
       bank writing at the address of its last read, writes the first visit
       after a restart into the wrong branch, and visit 3,840 then delivers a
       stale symbol of the previous lock with ``dec_cw_start`` set. The plan's
       wire count for the shared strip has one address.
     - Medium
     - Both pointers are registered in stage B, and each bank takes its
       ``addr0`` from the write or read bus under its write select. The strip
       must be counted with both buses (about 154 wires, some 5 um higher),
       which lowers the figures of DR-17 by about 0.7 points.
     - The model's self-test, whose locks end inside a round, so that every
       restart follows a branch other than 15. It passes. A bench run that
       compares the first codeword after such a relock has not been made.
   * - DR-22
     - Bank and capture clock gates were not restated for the new access
       pattern. With today's enable a bank gets no clock edge for its read, and
       a capture gate taken from the unmasked read loads an undriven ``dout0``
       into the chains in scan capture.
     - Low
     - Each bank's gate is enabled by its write or its read. The capture gate
       is enabled by the read as driven to the pins, after the scan-mode mask,
       delayed one cycle.
     - Bench runs 1 and 7 for the enables. Both pass. No run checks the
       capture flops for unknowns in a scan capture cycle.
   * - DR-23
     - Text left wrong by the change: the old buffer sizes, port-1 reads and
       bank order, and the claim that the read capture is flushed with zeros in
       reset (its gates are closed then).
     - Low
     - The specification's Deinterleaver section is rewritten, and the Resets
       section says that the read capture is not flushed and why no output
       takes it first.
     - Reading only.
   * - DR-24
     - The lower row is placed MX, so its port-1 tie pins face the south edge
       that rev B moves north. A south margin no higher than rev B's strip
       leaves rev B no row for those tie cells, and macros may not move.
     - Low
     - None in the RTL. The south margin is rev B's strip plus two cell rows
       and the macros' halo (36.9 um), and the lower row's outer tie cells
       stand in those rows, above the strip.
     - Rev B's layout on the single-port field: no tie cell lies in the strip,
       and its sign-off checks placement, routing, DRC and LVS.

Release 1.1
-----------

The job of release 1.1, a functional change made as an ECO on 1.0's routed
layout with the read capture's hold timed, was read before work began, by a
reader given the requirements, the job and the project as released. Nothing
was run for the review. The reader found the rising-edge arc itself sound: a
zero-delay arc from the rising edge to ``dout0`` gives the shortest path that
the capture flop's hold check at that edge times, and its longest path is
always beaten by the falling-edge arc, so setup is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1-1
     - After the scan swap every flop but the two reset first stages is a
       scan flop, and the chain tracer refuses a scan flop on no chain and a
       plain flop that is no first stage. New MARKER_SCORE flops taken from
       synthesis are plain flops, spare flops stand on no chain, and 1.0's
       chain list is fixed, so the scan shift test and ``make signoff`` fail on
       both revisions.
     - High
     - The ECO makes its new flops scan flops and links them into a
       ``core_clk`` chain (chain 5, 678 flops), and writes its own chain list.
       It also writes a spare list, whose flops the tracer passes over. A spare
       list that leaves one spare flop out is refused, which the scan shift
       test shows before each run.
     - The scan shift simulation of both 1.1 revisions, with the refused
       spare list first. Both pass in the release 1.1 run (*Release 1.1* in
       ``runs/``).
   * - E1-2
     - Copying the changed registers' cones from the new netlist and sweeping
       the gates left dead removes 1.0's read mux cells, and the frozen
       placement check allows no start cell moved or removed. New flops also
       add sinks to the clock tree.
     - Medium
     - The change is added in front of the D pins that change: each read data
       flop takes the old read mux's output through one new gate, so no 1.0
       cell is removed. The frozen table keeps placement, pins, pin order and
       outline, with goals of no cell moved and none removed. The clock tree
       is not kept, because the new and spare flops hang on its leaves.
     - The 1.1 rev A configuration's frozen check and goals. In the release
       1.1 run the frozen check passes, with 383 cells added, 0 moved and 0
       removed.
   * - E1-3
     - The strip script reads the flow folder's routed DEF, and rev B's
       configuration names 1.0's netlist, design and start, so rev B 1.1
       would be 1.0's rev B and pass. Writing the ECO back into the flow folder
       would make the ECO's frozen start its own output.
     - High
     - The ECO writes its own build folder, and rev B 1.1 runs the strip
       script on it into a folder of its own, with its own configuration
       (resynthesized netlist, 1.1 rev A as start, patched design description,
       the ECO's chain list and SRAM view). Release and hand-off name the 1.1
       configurations.
     - Rev B 1.1's sign-off, whose equivalence and frozen checks compare with
       1.1 rev A, and its gate-level bench, which reads MARKER_SCORE. All
       pass in the release 1.1 run.
   * - E1-4
     - Editing the view generator in place changes the view's digest, so
       synthesis and every stage of 1.0 run again. A view written elsewhere
       that only the sign-off configuration reads leaves every layout session
       on 1.0's view, so the ECO's hold repair never sees the arc.
     - High
     - A separate target writes the estimated view into the ECO's folder. The
       ECO's stages, rev B 1.1's session, the clock check and hand-off views of
       1.1, and both 1.1 configurations read it. 1.0's view is left as it is.
     - 1.0's sign-off in the same run, whose figures must lie within the
       recorded ones, and hold at every corner in both modes on both 1.1
       revisions with the arc. In the release 1.1 run 1.0's sign-off passes
       its record check, and both 1.1 revisions hold +0.048 ns at every
       corner in both modes.
   * - E1-5
     - The design description already has twelve runs, the sign-off command's
       maximum, and trials in an extra bench count for coverage and mutants
       but not at a release.
     - Medium
     - The MARKER_SCORE trials join the existing lock and register runs, and
       0x04C leaves the bench's list of unmapped addresses.
     - The bench, coverage and mutants of the 1.1 configuration, and its
       release bars. In the release 1.1 run the bench, coverage and mutants
       pass (28 of 30 and 19 of 20 caught), and the release bars fail on the
       outline goal alone.


Release 1.2
-----------

The job of release 1.2, the ERASURE interrupt cause and ID version 0x03 made in
the metal layers alone on 1.1's spare cells, was read before work began, against
the requirements and the project as released at 6c55d62, with a clean build of
it for reading the netlist. Nothing was run for the review. The reading found
that the change fits the register block's three spare clusters only if it
reads 1.0 nets that already decode the two registers, and that the version
field is one rewired input of 1.1's read patch.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E2-1
     - The frozen check holds unchanged what its ``layers`` key names. A
       configuration that listed the routing and via layers that the change
       rewires would fail on the first net routed again.
     - High
     - Both 1.2 configurations keep ``base_layers``, pins, pin order and
       outline, and name no layer. The router moves wires on every metal
       layer, and the one layer that the GDS keeps (li1) carries the pads of
       the new mcon vias, which the check counts (*Release 1.2: the
       metal-only ECO on 1.1's spare cells* in ``runs/``). The mask list names the layers made again.
     - The frozen check of both 1.2 configurations. In the release 1.2 run the frozen check passes on both revisions.
   * - E2-2
     - 1.1's routing stage removes fill, inserts diodes in up to three rounds
       and fills again. The spare table has no diode, and the erasure net
       runs some 300 um from the window to the register block onto small
       spare inputs. Any diode or refill breaks ``base_layers`` and the zero
       goals.
     - High
     - The 1.2 stages run no filler removal, placement, buffering or diode
       insertion. The router cures antennas with metal bridges alone, and each
       stage stops if any instance differs from 1.1's.
     - The frozen check and goals (no cell added, removed, moved or resized)
       and the antenna check of both 1.2 revisions. In the release 1.2 run both revisions add, remove, move and resize no cell, and their antenna checks pass.
   * - E2-3
     - In 1.1, loading 1.0 nets put 57 pins over the 0.75 ns slew limit, and
       buffers fixed them. 1.2 may add none. The IRQ_ENABLE read select is a
       nor2_1 already near the limit at ss with four loads, and a branch of
       25 to 90 um to a far cluster breaks it.
     - Medium
     - The rewiring stage logs each tapped net's load and slew before and
       after at ss, weak drivers take their loads from the nearest cluster,
       and the routing stage logs the slew of every touched net and stops
       over 0.75 ns. The read select, which reached 0.797 ns with a fifth
       load, is copied by a spare nor2 from its two inputs instead.
     - Sign-off's electrical check of both 1.2 revisions, and the stage logs
       (worst touched net 0.694 ns on rev A, 0.721 ns on rev B). Both pass in the release 1.2 run.
   * - E2-4
     - The four-state run is on the RTL only, enables causes 3:0, so ``irq``
       is known even with IRQ_STATUS[4] unknown, and reports only unknown read
       data. The ECO copy takes ``rtl/`` and ``tb/``, so a patch never reaches
       it. Equivalence does not judge the power-up state of spare flops with
       no reset pin.
     - Medium
     - The 1.2 copy also holds the four-state bench, patched to enable all
       five causes, read IRQ_STATUS and IRQ_ENABLE before any write, and fail
       on unknown read data while ``rvalid`` is high. It is seen failing on a
       copy without bit 4's clear during reset. The gate-level bench keeps its
       reset-value reads of both registers from its all-ones start.
     - ``make xprop-1-2`` and the gate-level bench of both 1.2 revisions.
       Both pass in the release 1.2 run, the four-state run after refusing the faulty copy.
   * - E2-5
     - Rev B is cut again by the strip script, which removes fill, moves the
       strip's cells, legalizes and fills. Only rev A would have a
       ``base_layers`` check and a mask list, so nothing would show that 1.2
       rev B keeps 1.1 rev B's masks.
     - Medium
     - The metal change is made on 1.1 rev B's routed database by the same two
       stages, and rev B 1.2's configuration is frozen on ``base_layers``
       against 1.1 rev B with the same zero goals. Rev B has its own mask
       list.
     - Rev B 1.2's frozen check and mask list. Both pass in the release 1.2 run, with the same eight metal and via layers changed as in rev A and no base layer.
   * - F2-1
     - Nothing checked that every SRAM's ``clk1`` and ``csb1`` sit on
       tie-high nets and ``addr1`` on tie-low (DR-19), so a netlist edit or
       an ECO that swapped a tie could turn port 1's wordline on against
       port-0 writes unseen.
     - High
     - ``make sram-ties`` checks the routed netlist of every released layout,
       and is seen to refuse a copy with one ``clk1`` on a tie-low net.
     - ``make sram-ties`` in ``make signoff``. In the release 1.2 run all six layouts (1.0, 1.1 and 1.2, both revisions) pass, 8 SRAMs and 88 pins each.
   * - F2-2
     - 1.1's legalizer moved eight of its new cells more than 12 rows (up to
       66 um), and only one placement was tried.
     - Low
     - Nothing in 1.2 moves a cell. None of the eight is on a path that 1.2
       loads (*Release 1.2: the metal-only ECO on 1.1's spare cells* in
       ``runs/``).
     - The frozen check of both 1.2 revisions (no cell moved).

100 MHz grade
-------------

The plan for release 2.0, the 100 MHz grade, and the grade's limits were read
against the requirements, the 75 MHz constraints and testbench, and the timing
reports of the 1.0 base's sign-off at ss in a clean build of 6e8b6d1. The
budgets were recomputed by hand, and nothing was run for the review. The
reading found that the port budgets, the SRAM's half-cycle read (+3.1 ns
projected at 10 ns), the crossing between ``core_clk`` and ``axi_clk``
(+4.2 ns), the scan shift, which stays at 40 ns, and the static IR drop (about
1.9% at about 88 mW) hold.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G-1
     - The plan counted about 300 endpoints short at 10 ns and treated them as
       placement and replication. In the 1.0 base's sign-off at ss, 242 setup
       endpoints have less than 3.33 ns of slack, and 179 of them are the
       correlator's two stages, which are adder depth and not wire.
       ``segment[533]`` to ``score[178]`` is 0.69 ns of clock-to-output,
       0.95 ns of buffers, eight ``fa_1`` full adders and a ``nor2b``
       (8.42 ns) and a 0.36 ns buffer, -1.42 ns at 10 ns, and still short
       with every buffer removed. ``window[520]`` to ``segment[446]`` is an
       ``and2`` and eight full adders (8.81 ns) with under 5 ps of wire,
       -1.25 ns at 10 ns.
     - High
     - The adders are restructured first, between the same registers, by a
       synthesis setting: a target period of 7.0 ns, under which synthesis
       builds each stage from a lookahead on the low bits, larger full adders
       and a select at the top. Each stage has about 6.6 ns of cells against
       the 8.0 ns budget (specification, 100 MHz grade), judged on the
       synthesized netlist at 10 ns before any floorplan work. The fan-out
       paths meet that target without a register copy, and a copy of the
       codeword-length register for the block counter, tried in layout, was
       dropped. No register moves to another cycle. The plan's counts are
       corrected.
     - The grade's synthesized timing at 10 ns, with the worst slack of each
       path group before and after in *100 MHz grade: synthesis at 10 ns* in
       ``runs/``, and the setup check of the grade's sign-off at
       ss_100C_1v60, +0.43 ns in the functional mode and +0.46 ns in the shift
       mode (*Release 2.0* in ``runs/``).
   * - G-2
     - Rev A's outline is 2,852.46 x 1,411.68 um, 4,026,761 um2, against the
       outline goal of 3,870,000 um2, so the grade fails that goal in every
       run. The goal was also the grade's only outline item, so a grade with
       pins moved or reordered, or in a smaller outline, would still pass it,
       though the plan promises a drop-in for rev A.
     - High
     - The specification carries the outline goal open for the grade, as
       for rev A and with the same cause, and the limits' comment on the goal
       says so. The grade's configuration has a frozen table against 1.2 rev
       A's routed layout that keeps ``pins``, ``pin_order`` and ``outline``.
       ``make grade-compare-pins`` compares every pin of the grade with 1.2
       rev A's.
     - The grade's frozen check, its pending row for the outline goal
       (``anhinga_sdi_100mhz:goals:die_area_um2``) and ``make
       grade-compare-pins``, which finds every pin identical (135 north, 81
       west, 66 south, 2 in the notch and both supply pins).
   * - G-3
     - The twelve runs of the testbench and their register settings are the
       plusargs of the design description, which the lock left out, and the
       grade needs a description of its own for its clocks. A grade
       description with only the workload and register runs passes the
       testbench check (2 of 2), keeps the throughput and latency figures and
       passes the lock, yet drops the only run that tests the resets at their
       minimum length and the scan test.
     - High
     - The design description (``design.json``) is locked with the
       testbench. ``make grade-design`` derives the grade's description from
       it, changing only the RTL files, the clock periods and
       ``+period_ns=10.0`` on every run, and fails if the run list differs
       from 1.2's in anything else.
     - Sign-off's lock check, which fails on any change to the description,
       and ``make grade-design``, which ``make grade-design-test`` shows
       refusing a description with a shortened run list.

Rev B of the 100 MHz grade
--------------------------

The plan for release 2.1, rev B of the grade cut from its rev A, was read
against the requirements, the grade's placement and global-route trials, 1.0's
rev B record and strip script, the outline arithmetic and the sign-off
configurations, with the row places and margins worked out again by hand.
Nothing was run for the review. The rev B outline (2,852.46 x 1,384.48 um),
the row places, the strip and margin heights and the 10 ns budgets of the read
capture and the ports were found to hold. The runs in the last column belong
to release 2.1. Their results are those of rev B's development runs at commit
2d0393d, recorded in *Rev B of the 100 MHz grade: row split and the cut*.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GB-1
     - The grid stage draws each SRAM's met3 stubs to its ring bars at the
       place where the macro stood. Once the lower row is raised by 13.8 um,
       its rings lie 13.8 um above every stub (``vccd1`` stubs at 31.49 and
       436.77 um, rings at 45.29 and 450.57 um). The stub at 28.09 um goes with
       the strip, and the rest end in the open or run into the macro's met3
       wall. No ring is reached, so the SRAM supply pins fail the grid and
       macros checks and IR drop has no path into them. The grade's trial 18
       failed IR at 3.6% with four stubs missing.
     - High
     - After the rows move, the script deletes every stub and via of the
       moved SRAMs and draws them again at the new place by the grid stage's
       own rule. The grid, macros and IR checks, with each SRAM at 5.4 mW, run
       on that database before anything is routed.
     - Rev B's sign-off grid, macros and ir checks on the database after the
       cut and before routing (``signoff -D stage=cut --only
       grid,macros,ir``) and on the routed one, and the cut stage's log of the
       stubs it draws. All pass: 8 stub wires removed and 16 stubs drawn, IR
       1.87% before routing and 2.22% routed. The IR check on the routed
       layout also found the strip's first rows starved once the row moved
       (3.55%), which the shared pair's growth cured.
   * - GB-2
     - Rows are cut 2 um around each macro, so the grade has no row under its
       lower row's old place (23.86 to 444.4 um), and the cut removes every row
       below 29.92 um. After the move the south arm has no row from 29.92 to
       446.08 um. The lower row's south ties (near y = 19 um) can then only
       legalize into the central strip about 420 um from their pins, with tie
       slews of 0.9 to 1.9 ns as in the grade's trial 18, and the rows from
       446.08 to 456.96 um lie under the raised row's halo.
     - High
     - The south arm's rows and taps are built again for the new macro places
       before anything is legalized, and the moved row's tie cells are placed
       again within 75 um of their pins.
     - The SRAM tie check (``make sram-ties``) and the floorplan check on rev
       B, and sign-off's placement check. All pass: 88 port-1 pins of the 8
       SRAMs on their ties, 2 rows and 515 taps built by the rule, which the
       stage first holds against 2.0's own rows and taps.
   * - GB-3
     - The draft put both rows back at 1.x's places. The grade's trials 15 and
       17 differ only in that move and overflowed by 23 and 449 tracks, nearly
       all of the 449 in the 8.7 um north margin, and the fixes that came later
       act on the shared channel, met2 and the ties, not on the margin. The
       draft turned down keeping the upper row because the strip would need
       95.0 um for 145 wires, but the outline model counts 156 wires, which
       need 92.3 um at 45% of the tracks, and 88.1 um gives 47%.
     - High
     - The first trial moves the lower row alone (central strip 88.1 um, north
       margin 15.6 um) and is judged at stage 12 against the grade's trial 24,
       at the shared channel's mouth and in the arm. Both rows moved is the
       second trial.
     - The stage-12 trial record of each split (``runs/grade_revb_layout.rst``):
       157 tracks with the lower row alone, 243 with both rows, so the lower
       row alone was kept.
   * - GB-4
     - The draft let the order within a scan chain change, while rev B's
       configuration holds the logic frozen against 2.0 rev A. A displaced
       capture flop restitched by place gives flop A's Q to flop C's scan
       input, which is a new connection that the frozen check refuses, and the
       scan shift check reads 2.0's chain list.
     - Medium
     - Rev B keeps 2.0's chain order as well as its chain membership.
     - Rev B's frozen logic check and the scan shift run with 2.0's chain
       list. Both pass, the shift through all 8 chains intact.
   * - GB-5
     - If no attempt routed, the draft listed rev B as open and delivered no
       database, GDS or pins. The hand-over asks for both revisions, and the
       sign-off rules carry a missed target on from the best routed database.
     - Medium
     - Rev B is then still cut and routed as far as the best attempt goes,
       and handed off with its database, GDS and pins. It is listed with its
       figure and cause, and the README says that it is not signed off.
     - The hand-off check of rev B (``make handoff-check``) and the pending
       list. Rev B routed, so the last branch was not needed, and its views
       pass the hand-off check.

Two figures of the draft were also corrected. Rev B's utilization bound is
about 36.7%, not 36%, and hold repair after the cut may be needed rather than
expected, since hold at ff was +0.049 ns in 2.0 rev A and fell by 0.042 ns in
1.0's rev B cut.

The grade's clock tree
----------------------

The plan for release 2.2, the grade's clock tree designed for power and
insertion delay, was read against the requirements, the grade's integration
notes, its tree stage and rev B script, the sign-off configurations and the
kit's Liberty, with the arrivals, budgets and buffer energies worked out by
hand. Nothing was run for the review. The read capture's one-buffer rule, scan
shift hold at ff, the rev B script's assumptions on a new rev A and the 3.0 ns
insertion floor were worked through without a fault. The review noted that
3.0 ns may only be reached with skew nearer the clock check's 0.6 ns than
2.0's 0.094 ns. The runs in the last column belong to release 2.2 and are
recorded in *The grade's clock tree (release 2.2)*.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GC-1
     - The draft cut core_clk's insertion from 3.90 to at most 3.0 ns at ss
       and matched axi_clk to it, so both clocks would arrive about 0.9 ns
       earlier. The front end is balanced to 3.90 ns and may present slot data
       4.5 ns later, at 8.40 ns. The window would then capture at
       3.0 + 10.0 - 0.4 = 12.6 ns, leaving 4.2 ns where 5.1 ns is signed off.
       At ff core_clk would fall from 1.55 to about 1.19 ns, a ``dec_*``
       output would change at about 1.45 ns, and the decoder, balanced to
       1.55 ns, would fail hold. The ``rng_*`` and AXI outputs and ``irq``
       would fail the same way.
     - High
     - A delay at the tree's root, shared by every register and built from
       clock buffers and delay cells, keeps 2.0's mean arrivals within
       0.05 ns at ss, tt and ff. Clock reconvergence pessimism removal gives
       it back on internal paths. The insertion target applies below it. If
       it cannot hold the arrivals, the item is listed and the new arrivals
       are published as an interface change.
     - The clock check of both revisions at three corners against 2.0's
       reports and rev B against rev A (``make grade-2-2-clock-check``,
       ``make grade-revb-2-2-clock-check``), and sign-off's port budgets and
       clocks check. The clock check passes at all three corners, with
       core_clk at -0.012, -0.033 and -0.045 ns from 2.0's and rev B within
       1 ps of rev A on placement estimates. Release 2.2.1 moved the check
       onto each layout's extracted wires, where it equals sign-off's means
       within 1.1 ps. There 2.2 misses 2.0's means at ss (core_clk +0.138 ns,
       axi_clk +0.152 ns) and rev B misses rev A's by 0.013 ns. Both misses
       are open items, and the integration notes publish the new arrivals.
   * - GC-2
     - 2.2 rev A starts from 2.0's stage-10 database, and 2.0's setup repairs
       after stage 10 swapped pins and cloned gates against 2.0's tree. 2.2
       repairs against another tree, so its swaps and clones differ, and a
       single swapped input pair fails a frozen logic check against 2.0's
       routed layout.
     - Medium
     - Rev A is frozen on pins, pin order and outline against 2.0, not on
       logic. Its function rests on sign-off's equivalence with the grade's
       synthesized netlist, which the grade's own proof holds to 1.2's RTL.
       Rev B stays frozen on logic against 2.2 rev A.
     - The frozen and equiv checks of both configurations. Both pass: rev A's
       pins, pin order and outline equal 2.0's, its routed netlist is
       equivalent to the grade's synthesized one, and rev B's logic equals
       rev A's.
   * - GC-3
     - The draft called about 7 mW of clock power reducible. The leaf wire
       must reach every register, and a larger buffer costs more energy for
       each femtofarad that it drives at the slew limit (``clkbuf_4`` 1.24,
       ``clkbuf_8`` 1.37 and ``clkbuf_16`` 1.59 fJ/fF), so clusters of 20 to
       30 registers on ``clkbuf_8`` or ``clkbuf_16`` save at most about
       0.3 mW and may cost 0.5 mW. Downsizing flops saves nothing on the clock
       (every flop's clock pin is 1.78 fF). Rev B starts 0.2 mW higher than
       rev A.
     - Medium
     - The plan splits 2.0's clock power by level, plans the saving from the
       upper tree, keeps the leaves near their present load, drops flop
       downsizing and gives rev B its own goal (87.2 mW against rev A's
       87.0 mW).
     - Sign-off's power check of both revisions and the power by level in the
       run record. Clock power fell from 9.93 to 8.83 mW, 0.77 mW of it in
       the upper tree and 0.37 mW in 33 fewer leaves, which stay ``clkbuf_4``
       at 9.6 flops each. Total power is 87.93 and 88.11 mW, so both goals
       are missed by about 0.9 mW and stay open.

Power recovery on the grade
---------------------------

A power recovery on 2.2 rev A's routed database, to reach the 87.0 and
87.2 mW goals by resizing, was planned after release 2.2 and read against the
requirements, 2.2's layouts, scripts and configurations, sign-off's figures and
per-instance power of both 2.2 revisions, and the kit's Liberty. No flow was
run for the review. It found the recovery unable to reach the goal and
withdrew it, and release 2.2.1 corrects 2.2's hand-off instead. The review
found sound that the frozen logic check accepts resized cells and removed
buffers, that flop size barely changes the clock pin's load (1.776 against
1.784 fF) and that ``setup_slack_ns`` is the minimum over modes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - The draft counted 3.79 mW in cells of drive 2 and above, but only
       0.77 mW of it is their own power. The rest is the switching of the
       nets that they drive, which a smaller driver does not change.
       Downsizing every one of them and every ``sdfxtp_2`` with no timing
       limit would save about 0.65 mW, against the 0.93 mW that 2.2 missed.
     - High
     - The recovery is withdrawn, and 2.2's power goals stay open with this
       cause.
     - Both 2.2 power rows of the open items, restated from sign-off's
       per-instance table of release 2.2's release run: in rev A the flops
       take 20.78 mW (18.88 mW internal), the tree 8.75 mW, and the other
       cells of drive 2 and above 3.79 mW with 0.77 mW of their own (rev B
       0.80 mW against 0.91 mW missed).
   * - PR-2
     - The ECO reroutes every net at a changed instance, clock nets included.
       About 297 of the 307 datapath leaves hold an ``sdfxtp_2``, and the
       flop clock slew stands at 149 ps against 150 ps at tt.
     - Medium
     - Withdrawn with PR-1. A later ECO on 2.2 keeps the planned clock nets
       out of its reroute or checks every leaf's slew again.
     - The integration notes' rule for ECOs on a released layout, and
       sign-off's clocks check on any later ECO.
   * - PR-3
     - Sign-off's extracted ``core_clk`` mean of 2.2 rev B is 0.0133 ns
       later than rev A's at ss. The clock check passed the 0.01 ns match only
       on placement estimates.
     - Medium
     - The clock check reads each routed layout's extracted parasitics. The
       0.01 ns bound stays, and rev B's miss is listed with its figure.
     - ``make grade-revb-2-2-clock-check`` on extraction: 4.090 against
       4.077 ns at ss, listed as ``clock-match-revb-2-2``. The cause is the
       cut's reroute of the deinterleaver's subtree in the strip, whose 747
       flops in the strip's lowest rows arrive 67 ps later on average.
   * - PR-4
     - The ECO read ``core_rst_n`` to ``dec_symbol[13]`` in shift mode at
       0.63 ns where sign-off reads 0.483 ns, and the worst correlator path at
       0.60 ns where sign-off reads 0.655 ns. A margin from either path is
       wrong for the other.
     - Medium
     - The correlation is measured, its cause found and recorded with the
       margin that an ECO on a released layout must take, by path group.
     - ``make grade-2-2-timing-correlation`` at 61756c3 and *Timing
       correlation of 2.2 rev A with sign-off*. The ECO's reset path
       reads 0.624 ns on its timing against sign-off's 0.483 ns; its worst
       correlator path was a different one, 0.708 ns at sign-off, so path
       for path the flow reads the correlator 0.02 to 0.14 ns pessimistic.
       Margins by group are in the integration notes (setup 0.16 ns for
       ``core_clk`` and the reset ports, 0.14 ns ``axi_clk``, 0.04 ns
       recovery; hold 0.07, 0.04 and 0.06 ns).
   * - PR-5
     - Sign-off's extraction sets the kit's via resistances and the flow's
       sets none. Changing the shared extraction changes the ECOs of 2.1 and
       2.2, so their routed layouts would no longer rebuild bit for bit.
     - Medium
     - The cause is shown by a timing run on 2.2 rev A's routed layout with
       and without the via resistances, and the stages of released layouts
       are left as they are.
     - The same run. The via resistances move the reset path by 2.5 ps of
       its 142 ps gap and ``core_clk``'s mean by 3.6 ps of 87 ps, so they are
       not the cause. The router's own extractor is: OpenROAD's extraction,
       sign-off's SPEF line for line, read into the router's timer gives
       every endpoint within 5.4 ps of sign-off. The released stages are
       unchanged, and the release 2.2.1 run rebuilt every released routed
       DEF at its recorded SHA-256 (eight layouts had one on record; 1.1
       rev B's and 1.2 rev B's are recorded there for the first time, and
       their sign-off figures equal their record rows).


The grade's clock tree set on extracted wires
---------------------------------------------

The plan for release 2.3, which sets 2.2's tree again so that its arrivals come
back to 2.0's on extracted wires, was read against the requirements, 2.2's
clock records, the clock arrival table of release 2.2.1, the timing correlation
of 2.2 rev A, the tree and ECO stages, the grade's constraints, 2.2's
configuration and open items, the integration notes and the kit's Liberty at ss,
tt and ff. No flow was run for the review. It found sound that the shift-mode
reset path is timed without clock latency, that the read capture's hold shares
its clock path, and that sign-off's port budgets count from the block's own mean
arrival.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CE-1
     - A wire model fitted to 2.2's estimate-to-extraction shift (+0.191 ns
       at ss, where 2.0's stock tree shifted +0.041 ns) would set a redesigned
       trunk's root delay about 0.15 ns short. The kit's clock buffers run 2.9
       to 3.1 times slower at ss than at ff, so pads alone leave no margin,
       and tt is bounded too.
     - High
     - The root delays are set by iteration on the extracted wires of the
       routed layout, at ss, tt and ff.
     - *The grade's clock tree set on extracted wires* in ``runs/``: thirteen
       layouts, each extracted at three corners, and ``make
       grade-2-3-clock-check`` passing on the committed settings (core_clk
       +0.002, -0.033 and -0.049 ns against 2.0). In place, every delay cell
       and inverter pair slows 2.7 to 2.9 times, and the trunk's rule of
       twice the width and spacing moved the split by about 0.03 ns. The
       margin at ff is 1 ps.
   * - CE-2
     - 150 ps of clock-pin slew at every corner would need about 350 more
       leaves, +1.5 mW, against 0.07 mW of headroom.
     - High
     - The slew limits are sign-off's 150 ps at tt and the SDC's 0.75 ns
       everywhere, and the power goal is 2.2's figure plus 0.2 mW (88.1 and
       88.3 mW).
     - Sign-off's clocks and power checks of both 2.3 configurations.
   * - CE-3
     - The 5.4 ps residual of OpenROAD's extraction was measured with the
       constraints read after the parasitics. Read before them, the port
       budgets' reference pin sits 0.097 ns off core_clk's mean at ss and
       the hold of ``s_axi_wdata[9]`` reads 0.020 ns optimistic.
     - Medium
     - 2.3's ECO reads OpenROAD's extraction of its routed DEF and then its
       constraints again, and its margin comes from the residual measured
       on 2.3.
     - ``flow/13_eco_2_3.tcl``, with a second pass on the first pass's
       extraction, since the first pass's new wires lost 0.33 ns on a trial
       layout. ``make grade-2-3-timing-correlation``: timed that way, every
       endpoint of 2.3 rev A is within 7 ps of sign-off (setup) and 5 ps
       (hold), so the ECO's 0.6 ns setup goal and 0.02 ns hold margin cover
       it.
   * - CE-4
     - 2.2's notes told the top level to balance to 4.077, 2.259 and
       1.468 ns. Within 0.05 ns of 2.0, 2.3 is at least 0.088 ns from 2.2
       at ss and may pass 1.519 ns at ff, where the slot metrics' hold at
       the boundary fails for a front end balanced to 2.2.
     - Medium
     - 2.3's arrivals are published as a change from 2.2 as well as from
       2.0, corner by corner, with the boundary holds that depend on them.
     - 2.3's clock note in its hand-off folders (``grade/handoff/clocks_2_3.rst``)
       and the integration notes.
   * - CE-5
     - 2.0's stock tree left 13 tracks of global-route overflow in the west
       arm and 2.2's tree 11, and the rev B cuts 6 and 32. A stronger trunk
       adds wire in the same arm, and the draft named no lever.
     - Medium
     - The levers are named (the tree on met3 and met4 with a non-default
       rule, the global router's rounds and the arm's derates, the cut's
       reroute set). What is left stays in the overflow row, and detailed
       routing must end with no violation.
     - The tree's nets stay on met3 and met4, and the 18 upper nets take
       the rule. 2.3 rev A leaves 22 tracks (20 in the arm) after stage 12
       and rev B's cut 50 tracks in the strip, listed under
       ``global-route-overflow``; detailed routing ends with no violation in
       both. The router's rounds and derates were not changed.
