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

======  ==========================================================  ========  =======
Trial   Change                                                      Overflow  WNS ns
======  ==========================================================  ========  =======
1       Release 1.0's floorplan and layout constraints at 10 ns     343       -0.00
2       ``scan_mode`` timed from the clock edge in the layout's     129       -0.22
        constraints
3       A copy of the codeword-length register for the              66        +0.08
        deinterleaver, placed with the registers
4       As 3, routability-driven global placement                   52        +0.35
5, 6    The copy placed with the deinterleaver's counters           681, 511  +0.34,
        (routability on, off)                                                 +0.15
7, 8    As 6 with the copy's input logic held in the arm, and 8     1,354,    -1.02,
        with the lower SRAM row one grid step south                 1,067     -0.63
9, 10   As 5 and 6 with the lower row two steps south and the       199, 108  -0.21,
        upper row one (routability off, on)                                   +0.02
11, 12  Rows moved, the copy with the registers (off, on)           33, 24    +0.15,
                                                                              +0.33
13, 14  Rows moved, the copy with the counters and its input        621, 429  +0.50,
        logic in the arm (on, off)                                            -0.13
15      Rows moved, no copy, routability on                         23        +0.40
16      As 15 with met2 capacity given back in the shared channel   146       +0.51
17      No row moved, no copy, routability on                       449       +0.81
18      As 15 with the shared channel's supply pair cut where rev   32        +0.28
        A's rows stand
19      As 18 without rev B's soft blockage under the lower row     6         +0.68
20      As 19 with the pair drawn down to the upper row, for its    135       +0.57
        supply stubs
21      As 20 with 30% of met2 held back at global routing, not     14        +0.78
        35%
22, 23  As 21 and 20 with a full global route after the last        1, 9      +0.78,
        repairs                                                               +0.53
24      As 22 with the SRAM ties held through global placement      13        +0.31
        (chosen)
25      As 24 with a target density of 0.68                         29        +0.11
======  ==========================================================  ========  =======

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
routes is +0.31 ns and hold +0.05 ns. ``make grade-picture`` draws it into
``doc/anhinga_sdi_100mhz_layout.png``, committed with this record.

What is left
------------

Trial 24 leaves 13 tracks over capacity on 13 gcell edges, each by one track, all in the west arm
between x = 317 and 380 um, where the window and correlator nets meet at 66.7% density. The flow
check's trial route on the placed design finds 3. The specification asks for none before detailed
routing, so the item stays open in the pending list with this cause. The arm keeps rev A's
placement plan, since the three plans by window quarter below were worse at stage 12.

Arm plan by window quarter
--------------------------

The arm's remaining overflow lies where the segment sums of all four quarters meet the tree sums, so
we tried placing the arm by the correlator's structure. Each window quarter gets a group with its
window words and the segment flops that read them, and the logic between them follows by the flow's
usual rule. A window flop ``u_window.window[N]`` belongs to word N / 80, and a segment flop
``u_correlator.segment[N]`` to quarter (N mod 28) / 7. The quarters stand in columns under the
registers, in chain order from the slot pins on the west edge (quarter 3 with words 0 to 7, then
quarter 2, quarter 1 and quarter 0 with words 24 to 32), each as wide as its cells need at a common
fill. The plan is chosen by ``ARM_PLAN`` (``GRADE_ARM_PLAN`` for the grade) and is off by default.
With it off, release 1.0's ``7_global_place.odb`` and the grade's ``7_global_place.odb`` and
``12_global_route.odb`` have the same SHA-256 before and after the change.

Each run went through stage 12 at eight threads on one machine, the baseline (trial 24) included.
The arm's share counts the report's gcell edges with x below 700 um and y above 960 um.

=================  ========  ======  =====  ======  =======
Plan               Overflow  In arm  Edges  WNS ns  Hold ns
=================  ========  ======  =====  ======  =======
Trial 24           13        13      13     +0.31   +0.05
quarters           63        48      59     +0.09   +0.01
quarters-open      2,211     2,129   1,506  +0.20   +0.05
quarters-column    284       284     247    +0.12   +0.05
=================  ========  ======  =====  ======  =======

Each plan is rebuilt by ``make grade-route-global GRADE_ARM_PLAN=quarters
GRADE_DIR=build/grade_quarters``, and likewise for the other two with a folder of their own.

In ``quarters`` the scores and the peak select keep the arm's two lower boxes beside the notch, on the
way to the lock machine, and the quarters fill the band above at 64%::

    region arm              269 flops,  911 other cells,  13385 um2,  41% of its boxes
    region arm_glue           0 flops, 1476 other cells,  13948 um2,   5% of its boxes
    region quarter_3        780 flops, 1091 other cells,  33411 um2,  64% of its boxes
    region quarter_2        780 flops,  677 other cells,  31411 um2,  64% of its boxes
    region quarter_1        780 flops,  659 other cells,  31291 um2,  64% of its boxes
    region quarter_0        824 flops,  817 other cells,  33216 um2,  64% of its boxes

The window was placed as planned, with words 8, 16 and 24 at x = 184, 357 and 522 um, each at the
west edge of its column. The scores, however, spread along the lower boxes from x = 3 to 437 um
(237 um on average), so the segment sums of quarters 1 and 0 run west across the arm. 41 of the arm's
48 tracks lie between x = 297 and 352 um, on the edge between quarters 2 and 1, and 10 of them in
the registers' band. The tree sums' adders read all four quarters, so they became glue (13,948 um2
against 4,499 um2 in trial 24) and were placed wherever there was room. The worst setup path is
still a reset path into the core registers, now at +0.09 ns. The 15 tracks outside the arm lie in
the strip beside the select registers, which no plan touches, and we did not look into them.

``quarters-open`` leaves the scores and the peak select free in the whole arm, as in trial 24. Their
region then overlaps the quarter columns, which are already at 64%. The placer put the scores at
x = 183 to 517 um and the peak select as high as y = 1314 um, inside the columns, and the middle
of the arm overflowed by 2,129 tracks.

``quarters-column`` gives the scores and their adders a column of their own between quarters 2 and 1
(x = 305 to 391 um), and only the peak select stays in the lower boxes. The placed wire length fell
slightly below trial 24's (1.155 m against 1.163 m). But every column came to 71% while the lower
boxes stood at 10%, and all 560 segment-sum bits now end in one 86 um column. 219 of the 284
tracks lie between x = 300 and 400 um, 51 of them on vertical edges.

In trial 24 the placer forms the same west-to-east order by itself (word 8 at x = 131 um, word 24
at 516 um), but it lets each quarter's segment sums drift toward the middle, where the scores lie
from x = 293 to 408 um over the arm's full height. That spreads the meeting of the sums over some
120 um and keeps the arm's fill even, which a fixed column cannot. No plan beat trial 24, which stays
the grade's layout.

No plan went past stage 12, and each ran with the flow's one placer seed. The correlator's two
stages were not compared on their own, since the worst path of every run is a reset path. Quarters
stacked partly in y, which spread the crossing over both directions in *West-arm density, with and
without a placement plan*, were not tried.
