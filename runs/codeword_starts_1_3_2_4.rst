Codeword starts after a FRAME write (releases 1.3 and 2.4)
==========================================================

Cause
-----

A FRAME write in lock restarts the lock machine one cycle after the write
applies (cycle ``R``), and the block still delivers the payload symbols whose
last slot arrived by ``R - 6``. Up to release 1.2 and 2.3 the deinterleaver
compared its block count with the live FRAME register, which the write changes
at ``R - 1``. A branch-15 visit of the old lock still on its way wrapped the
block count by the new length, and the branch-0 visit after it took the new
length's flag. So the last two symbols delivered (cycles ``R + 5`` and
``R + 6``) could carry a codeword start too many (64 to 32 symbols, visit
4,064) or one too few (112 to 48, visit 4,400). The symbols and ``dec_valid``
were right.

The lock machine reads the same register for its frame spacing and payload
count, but there the restart is seen in the same cycle as the new length and
takes precedence, so no path is left where a lock's frames are counted with a
length read after they were accepted.

Fix
---

``eco/rtl_1_3.patch`` loads a twelve-bit ``visit_length`` at the lock's first
visit and compares the block count with it. The bench patch adds four locks to
the framing run (two cases, each with the write in both parities of the
stream). ``make bench-1-3-test`` shows the run failing on 1.2's RTL with all
four misses and passing on the 1.3 copy:

::

  FRAME write from CODEWORD_LENGTH 64 to 32, visit 4064 out in R + 5: visit 4064 in cycle 17952 (R + 5): dec_valid 1 dec_cw_start 1 dec_symbol 0111000000100000, expected 1 0 0111000000100000
  FRAME write from CODEWORD_LENGTH 112 to 48, visit 4400 out in R + 6: visit 4400 in cycle 36171 (R + 6): dec_valid 1 dec_cw_start 0 dec_symbol 0001100001010000, expected 1 1 0001100001010000

The change is an ECO on the routed layout of each handed-off revision
(``eco/release_1_3/``): 1.2 rev A and rev B give 1.3, and 2.3 rev A and rev B
give 2.4. The synthesized comparator shares its inverters and buffers of the
length with the lock machine and the register read mux, so the stage finds the
block count's own gates (those whose every path ends at a block count D pin)
and copies the shared gates that feed them, with the held bits in place of the
live ones. Six layouts went wrong before the one released:

==  ===========================================  ===============================================
#   What the layout did                          What showed it
==  ===========================================  ===============================================
1   Copies placed where their originals stood    -3.35 ns on the block count at ss (stage's own
    (the live bits' buffer trees), so the        timing): the copies drew the trees again from
    held bits ran to the register block and      the deinterleaver to the register block and
    back                                         back
2   Buffers passed over and inverters made       DRT-0073, no access to 12 rewired pins: the old
    locally; old nets left without loads kept    nets' wires still covered them
    their wires
3   Rev B took rev A's chain list                Sign-off's structure check of both rev Bs:
                                                 12 undriven SCD pins (the order was emptied by
                                                 each chain header)
4   New flops lent the scan enable of their      Sign-off's frozen logic check of 2.4 rev B:
    nearest flop                                 that flop was a spare, with its SCE tied low
5   Live bits tapped at their registers, 45 to   Slew 3.3 ns on the taps (stage's report), then
    53 repeaters on the new nets                 the clock check: the nets ran beside
                                                 ``core_clk``'s root (+11 fF), every flop 0.02 ns
                                                 later at ss, 2.4 rev B +0.0138 ns on rev A
6   ``bufinv`` taken for a buffer                Sign-off's equiv check of 2.4: the twelve block
                                                 count registers differ (2.3's repairs put a
                                                 ``bufinv_8`` on one bit)
==  ===========================================  ===============================================

In the layouts released, each live bit and the aligner's valid and start are
taken from the net of their existing buffer tree nearest the block count (10
to 600 um away), with a local inverter where that net is inverted. The change
adds 47 cells to 1.3 rev A and to 2.4 rev A: twelve flops, twelve load muxes,
the restart gate and 21 copied gates and local inverters, with one repeater in
1.3 and one cell of the router's antenna repair in 2.4. Sign-off counts 138
and 86 nets rerouted. The incremental global
route's congestion report lists 11, 6, 22 and 5 overflowed edges in 1.3 A,
1.3 B, 2.4 A and 2.4 B, and detailed routing clears them with no violation.

Results
-------

Sign-off runs with ``--record`` on the layouts of commit 8e4e5e4, beside the
release runs of 1.2 (d599abc) and 2.3 (2ea3196). Setup at ss, hold the least
over corners, power at tt on the bench workload.

===============================  =========  =========  =========  =========
Figure                           1.2 A      1.3 A      1.2 B      1.3 B
===============================  =========  =========  =========  =========
Setup, functional (ns)           +1.902     +1.904     +1.902     +1.903
Setup, scan shift (ns)           +0.868     +0.870     +0.880     +0.879
Hold (ns)                        +0.048     +0.047     +0.048     +0.047
Power (mW)                       65.60      65.65      65.60      65.65
Static IR drop                   1.40%      1.40%      1.41%      1.41%
Clock-pin slew, tt (ps)          132.9      132.9      132.8      132.8
core_clk mean at ss (ns)         3.729      3.728      3.729      3.727
===============================  =========  =========  =========  =========

===============================  =========  =========  =========  =========
Figure                           2.3 A      2.4 A      2.3 B      2.4 B
===============================  =========  =========  =========  =========
Setup, functional (ns)           +0.609     +0.609     +0.609     +0.609
Setup, scan shift (ns)           +0.670     +0.644     +0.603     +0.603
Hold (ns)                        +0.046     +0.046     +0.048     +0.047
Power (mW)                       87.95      88.02      88.10      88.17
Static IR drop                   1.72%      1.73%      2.00%      2.00%
Clock-pin slew, tt (ps)          139.3      139.3      143.5      143.5
core_clk mean at ss (ns)         3.941      3.942      3.951      3.951
===============================  =========  =========  =========  =========

Every 1.2 and 2.3 instance keeps its place and master (``cells_moved`` and
``cells_removed`` 0, held by the frozen placement check). Each rev B holds its
own rev A's logic, pins and pin order: 1.3 rev B with 71 cells moved against a
goal of 8,832, and 2.4 rev B with 1,076 against 9,303. 2.3 rev B, now held the
same way to 2.3 rev A, passes with 1,033 cells moved against 9,269 and 2,309
nets rerouted (sign-off run on 3e21a43's configuration, SIGNOFF OPEN on the
outline goal alone). The clock checks of 2.4 pass at three corners with 2.3's
margins: ``core_clk`` of rev A 0.049 ns early at ff, rev B 0.008 ns later than
rev A at ss.

Not run
-------

No release run was made. The boundary holds at ff and the timing correlation
were not measured again for 2.4. The hand-off views of 1.3 and 2.4 were not
written in this work. ID still reads 0x53444903, so software cannot tell 1.3 and
2.4 from 1.2 and 2.3.
