100 MHz grade: placement and global-route trials
================================================

The grade is laid out by the stages of release 1.0's flow, from synthesis at a 7.0 ns target
(*100 MHz grade: synthesis at 10 ns*), in rev A's outline with rev A's pins. Each trial below ran
the flow through stage 12 (global routing after the clock tree and repairs) on the grade's RTL, which
is release 1.2's patched copy, with the spare clusters, the estimated SRAM view and the grade's
constraints. Overflow is the sum of the congestion report of stage 12, in tracks. WNS is the flow's
own setup figure at ss_100C_1v60 on the global routes, with every path group included. Every trial
ran at eight threads on 2026-12-26, and each stage's database was kept.

Trials
------

=====  ==========================================================  ========  =======
Trial  Change                                                      Overflow  WNS ns
=====  ==========================================================  ========  =======
1      Release 1.0's floorplan and layout constraints at 10 ns     343       -0.00
2      ``scan_mode`` timed from the clock edge in the layout's     129       -0.22
       constraints
3      A copy of the codeword-length register for the              66        +0.08
       deinterleaver, placed with the registers
4      As 3, routability-driven global placement                   52        +0.35
5, 6   The copy placed with the deinterleaver's counters           681, 511  +0.34,
       (routability on, off)                                                 +0.15
7, 8   As 6 with the copy's input logic held in the arm, and 8     1,354,    -1.02,
       with the lower SRAM row one grid step south                 1,067     -0.63
9, 10  As 5 and 6 with the lower row two steps south and the       199, 108  -0.21,
       upper row one (routability off, on)                                   +0.02
11, 12 Rows moved, the copy with the registers (off, on)           33, 24    +0.15,
                                                                             +0.33
13, 14 Rows moved, the copy with the counters and its input        621, 429  +0.50,
       logic in the arm (on, off)                                            -0.13
15     Rows moved, no copy, routability on                         23        +0.40
16     As 15 with met2 capacity given back in the shared channel   146       +0.51
17     No row moved, no copy, routability on                       449       +0.81
18     As 15 with the shared channel's supply pair cut where rev   32        +0.28
       A's rows stand
19     As 18 without rev B's soft blockage under the lower row     6         +0.68
20     As 19 with the pair drawn down to the upper row, for its    135       +0.57
       supply stubs
21     As 20 with 30% of met2 held back at global routing, not     14        +0.78
       35%
22, 23 As 21 and 20 with a full global route after the last        1, 9      +0.78,
       repairs                                                               +0.53
24     As 22 with the SRAM ties held through global placement      13        +0.31
       (chosen)
25     As 24 with a target density of 0.68                         29        +0.11
=====  ==========================================================  ========  =======

Cause and fix
-------------

In trial 1 the worst paths ran from ``scan_mode`` to the reset pins across the SRAM field. The
layout's constraints leave the test inputs free and time them at the functional clock, and with
10 ns and a 4.0 ns test budget repair built chains of ``inv_8`` to ``inv_16`` from the port past the
reset multiplexers along the north margin, 8.7 um between the upper SRAM row and the notch. Sign-off
holds ``scan_mode`` by case analysis in both modes, so the grade's layout constraints now time it
from the clock edge (``flow/anhinga_sdi_100mhz.sdc``).

The margin still overflowed in trial 2, now with chains from the core registers to the block counter
at the field's east end: ``visit_block + 1 == codeword_length_div16`` compares a counter at the
east end with a register in the arm, 2 mm away, in one cycle. A copy of the register for the
deinterleaver alone was tried in the RTL (trials 3 to 14). Placed with the registers, it changed
nothing in the path, and the margin overflow seen in trial 2 did not come back. Placed with the
counters it moved the long wire in front of itself as planned, but its input logic and its wires
then took the margin, up to 1,354 tracks. The copy was dropped, and the grade's RTL is 1.2's.

The margin is the shortest way from the arm's registers to the field's east end. Trials 9 to 15
moved both SRAM rows south into rev B's strip, which the grade does not have: the lower row by two
grid steps (13.8 um) and the upper row by one, so the strip grows by 6.9 um and the north margin by
6.9 um to 15.6 um. With routability-driven global placement (on from trial 4), that took the
overflow to 23 (trial 15). Without the move it was 449, nearly all in the margin (trial 17).

Moving the rows moved the cut of the shared channel's supply pair at the strip, which changed two
segments of each supply pin and removed one feed point. The pair is now cut where rev A's rows stand
(trial 18), so every pin, supply pins included, is rev A's. The pair then runs 13.8 um into the strip's
bottom, whose via stacks cost 9 tracks at the shared channel's mouth, and the four supply stubs of
the upper SRAMs beside the shared channel that fell below the pair are not drawn (28 stubs against
32).

A region adjustment on met2 in the shared channel (trial 16) was meant to give the channel's tracks
back to the ``dec_*`` bus, but the setting only takes capacity away, from 18 to 10 tracks an edge,
and the overflow rose to 146. It was not kept.

Trial 18 failed sign-off in two ways. Its static IR drop was 3.6% at the
upper SRAM beside the shared channel, because the pair cut at rev A's rows no
longer reached the bottom corners of the two upper SRAMs beside it, and four of
the 32 supply stubs were not drawn. Trial 20 draws the pair's metal down to
the upper row's own edge while the supply pin keeps rev A's end, so every stub
is drawn again and the pins and feed points stay rev A's. The csb1 and clk1 ties
of some SRAMs also had slews of 0.9 to 1.9 ns. Their tie cells, placed 5 um
below the lower row or 3 um above the upper row, ended up to 1.4 mm away: rev
B's soft blockage now lay under the lower row's ties, and routability-driven
placement pushed the upper row's ties out of the north margin's soft blockage.
Rev B's blockage is now left out where the lower row stands in rev B's strip
(trial 19), and the ties are held where they stand through global placement
and legalized after it (trial 24). In trial 24 every tie lies within 75 um of
its pins, as in rev A.

The overflow of stage 12 moved by up to a hundred tracks between trials whose
placement differed only slightly (19 and 20). The shared channel carries the
66 ``dec_*`` wires and the two lower SRAMs' port-0 controls, about 70 wires at
its middle against some 100 tracks of adjusted capacity, and the router's last
incremental pass, after the slew repair on the global routes, kept the
overflow that the repair's buffers brought. Two settings address that. The
channel holds no cells, so holding back 35% of met2 for pin access there takes
tracks that the bus needs, and 30% is held back instead (trial 21). A region
setting that gives the channel its met2 back cannot be used, since it only
takes capacity away. And every net is routed once more after the last repairs
(trial 22), as the router's own guide orders the steps. A target density of
0.68 in place of 0.7 (trial 25) was worse and was not kept.

The chosen layout (trial 24, ``make grade``) routes in detail with no
violation and no antenna, and the flow's setup slack at ss on the global
routes is +0.31 ns and hold +0.05 ns.

What is left
------------

Trial 24 leaves 13 tracks over capacity on 13 gcell edges, each by one track, all in the west arm
between x = 317 and 380 um, where the window and correlator nets meet at 66.7% density. The flow
check's trial route on the placed design finds 3. The specification asks for none before detailed
routing, so the item stays open in the pending list with this cause. Only one arm plan, rev A's,
was routed in these trials.
