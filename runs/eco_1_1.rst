Release 1.1: the ECO on 1.0's routed layout
===========================================

Release 1.1 adds MARKER_SCORE, moves ID.VERSION to 0x02 and adds twelve spare
clusters, on release 1.0's routed database (layout of df91827, rebuilt bit for
bit by make). The RTL change is ``eco/rtl.patch``, added in commit 0ee91d8 and
unchanged since, and the bench change is ``eco/bench.patch``, added in commit
fd3da1f. Synthesis of the patched copy gives 12,463 cells against 1.0's 12,418, with the new registers named
``u_lock_fsm.event_score[*]`` and ``u_core_regs.marker_score*``. The ECO's stages
are ``eco/1_change.tcl`` (new logic and spares), ``eco/2_hold.tcl`` (read
capture hold, *Read capture against the SRAM's rising edge*) and
``eco/3_route.tcl`` (routing of the touched nets, antennas, fill). A whole ECO
takes about 20 s, so every trial below was laid out to GDS and judged by
sign-off runs of the 1.1 configuration with ``--only`` on the checks that
had failed.

Trials
------

The first trials found five faults, each fixed at its cause before the next.

1. The netlist reader refused the layout: a new net and a new cell had the
   same name (``eco_rdata_0``). New nets now take an ``eco_net_`` prefix.
2. The structure check found 24 undriven pins, the spare flops' clocks, which
   the tie loop skipped because their pins are of the clock type. The
   constrained check then found those flops clocked in no mode. Spare flops are
   now clocked from the ``core_clk`` leaf of their nearest flop, and their data
   and scan inputs stay tied.
3. The electrical check found 57 pins over the 0.75 ns slew limit at ss, all on
   nets that the change had loaded: the read index flops (``sdfxtp_1``) driving
   the new decode some 50 um away, a reset buffer driving eleven new reset
   pins, and the four-high ``nor4_1`` and ``nor3_1`` of the first decode. The
   1.0 nets that the new logic reads now reach it through a buffer beside
   their driver (``buf_2``, ``buf_8`` for the resets), the decode is built
   from or gates with strong select drivers (``and2b_4``, ``nor2_4``), and
   the new flops are ``sdfrtp_2``.
4. Two 1.0 read mux gates (``o2111ai_1``, ``nand4_1``) were still over the slew
   limit, because their patch gates had been legalized up to 66 um away, where
   the rows near the AXI registers had room. Each patch gate now starts beside
   the 1.0 gate that drove the read data flop, and the buffers and patch gates
   are legalized while the other new cells are still unplaced, so that they
   take the free sites next to the cells they load. The electrical check then
   passed. A trial that legalized all new cells in one pass also passed it,
   but the legalizer moved 59 cells more than 12 rows (a ``marker_score`` flop
   by 219 um) against 8 cells and 66 um, so the two passes stay.
5. The project's clock check found the skew of ``core_clk`` at 1.028 ns at ss
   (0.264 ns in 1.0). Two spare flops had taken their clock from a clock gate
   that stood nearest to them, whose clock net lies higher in the tree
   (2.98 ns against 3.66 ns mean). New and spare flops now take the clock leaf
   of the nearest flop, never a gate's, and the skew is 1.0's again.

======================================  ==========================  ====================
Check at ss, 1.1 rev A                  First whole trial            Kept layout
======================================  ==========================  ====================
Slew over 0.75 ns                       57 pins (worst 1.327 ns)    0
Registers with no clock                 24                          0
core_clk skew (own clock check)         1.028 ns                    0.264 ns
Frozen placement, pins, outline         pass                        pass
Cells added / moved / removed           210 / 0 / 0                 383 / 0 / 0
======================================  ==========================  ====================

The kept layout adds 78 functional cells (20 flops, 15 tap buffers, 43 gates), 144
spare cells, 157 delay cells at the read capture and 4 antenna diodes, moves
no 1.0 cell and removes none. The routing stage routes again the 493 nets whose
pins differ from 1.0's or that have no wire. Sign-off counts 759 nets rerouted,
because the router also rips up and restores wires next to the changed ones.

``doc/anhinga_sdi_layout.png`` is a picture of the kept layout, 1.1 rev A,
drawn by ``flow/picture.py`` (commit 51917a3). Release 1.2 changes metal alone,
so it shows 1.2 rev A's cells and macros as well. Note that ``make picture``
writes 1.0's layout into the same file.

What was not done
-----------------

The legalizer still moves eight new cells more than 12 rows from their start,
up to 66 um, in the dense rows near the AXI registers and the lock machine. Every path through
them meets setup and hold at every corner, so no cell was moved further by
hand. Only one placement of the new cells was tried after the fixes above.
