Rev B of the 100 MHz grade: row split and the cut
====================================================

Rev B of the grade is made by the stages in ``grade/revb/`` on the grade's routed database, as
``make grade`` builds release 2.0. The grade's lower SRAM row stands 13.8 um into rev B's strip,
so every rev B raises it by two face-grid steps to y = 39.66 um. The upper row was the choice.
Every run below was made on 2026-12-26 at eight threads.

Row split at stage 12
---------------------

Before the script was written, the grade's flow ran through stage 12 with each split, in rev A's
outline and with every other setting of trial 24 (*100 MHz grade: placement and global-route
trials*). Overflow is the sum of the stage's congestion report, by where the gcell edge lies. WNS
is the flow's setup figure at ss on the global routes. Both trials ran at commit 5fd8ab2
(``make grade-route-global GRADE_DIR=build/grade_t26 GRADE_LOWER_ROW_DROP=0
GRADE_UPPER_ROW_DROP=1``, and ``0`` and ``0`` for trial 27).

=========  ============================================  ========  =======  =======  =======  =====  ======
Trial      Rows                                          Overflow  Shared   Central  North    West   WNS ns
                                                                   channel  strip    margin   arm
=========  ============================================  ========  =======  =======  =======  =====  ======
24 (2.0)   lower 25.86, upper 544.3 um                   13        0        0        2        11     +0.31
26         lower 39.66, upper 544.3 um (strip 88.1 um,   157       78       53       0        26     +0.49
           margin 15.6 um)
27         lower 39.66, upper 551.2 um (strip 95.0 um,   243       17       0        216      10     +0.91
           margin 8.7 um)
=========  ============================================  ========  =======  =======  =======  =====  ======

Trial 26 pays for the smaller strip at the shared channel's mouth and along the strip, where the
write and read words of both rows cross, as the outline model foretold. Trial 27 gives the margin's
overflow of trial 17 back (216 tracks under the notch, against 426 in trial 17 before the channel
and tie fixes). The first split is the better one by 86 tracks and keeps the upper row, its stubs,
ties and margin as they are in 2.0, so rev B raises the lower row alone.

The script
----------

Stage 1 (``1_cut.tcl``) works on the routed DEF with the strip cut off, as release 1.0's rev B does,
and logs each step. From the run at commit 2d0393d:

========================================================  ======================================
Step                                                      Result
========================================================  ======================================
Row and tap rule held against 2.0's floorplan             equal to all 206 rows and 9,459 taps
Lower row raised                                          4 SRAMs, y 25.86 to 39.66 um
Tie gap obstructions and soft blockages moved             17
Rows removed and added                                    12 and 2 (the two rows under the
                                                          lower row; the five rows under its
                                                          new top halo go)
Taps removed and added                                    1,545 and 515 (the first strip row
                                                          becomes a boundary row)
Rails removed with their via stacks, and added            5 and 3
Grid shapes removed below the cut, straps shortened       128 and 6
SRAM supply stubs of the moved macros                     8 wires removed, 16 stubs drawn
Shared channel pair                                       lower piece to 470.0 um, 4 via stacks
South pins moved north                                    66
SRAM ties and their diodes placed again                   44, each tie at most 73.1 um from
                                                          its nearest pin (2.0: 73.2 um)
Cells displaced and legalized, the rest locked            1,045 (at most 49.2 um, 13 cells over
                                                          12 rows)
Nets left without wires for stage 2                       1,664
========================================================  ======================================

The sign-off command's grid, macros and IR checks ran on that database before any routing
(``signoff run signoff/anhinga_sdi_revb_100mhz.toml -D stage=cut --only grid,macros,ir``): all
pass, with IR at 1.87% on vccd1 and 1.68% on vssd1 (run at 2d0393d).

Stage 2 (``2_route.tcl``) routes the touched nets with every other net's wires in place, and stage
3 (``3_eco.tcl``) times the extracted routes at both corners before any repair:

.. code-block:: text

   before: setup 0.336 ns, hold 0.292 ns slow, 0.050 ns fast, 0 slew and load misses
   ECO: nothing to repair

So the ECO stage changed nothing, and stage 4 fills the rows and writes the views.

Routing attempts
----------------

==========  ============================================================  ==========  ===========
Attempt     Global routing of the touched nets                            Overflow    Detailed
==========  ============================================================  ==========  ===========
1           Incremental: every net routed, then the touched nets          29 on 27    0 after 10
            reconnected and routed again in the router's incremental      edges       antenna
            passes                                                                    diodes
1b          As 1, then the nets listed at each overflowing edge           166, 523    not run
            reconnected, in further incremental rounds
2           A full global route of the touched nets, 2.0's wires in       7 on 7      0, no
            place, 200 rounds                                             edges       diode
3           As 2, then 2.0's nets through each overflowing edge lose      43, 411,    not run
            their wires and everything is routed again, three rounds      655
2 + pair    As 2, with the shared pair grown (see IR below)               9 on 8      0, no
                                                                          edges       diode
2 + ties    As 2 + pair, with the ties placed before the other            6 on 6      0 after 7
            displaced cells (see Ties below), chosen                      edges       diodes
==========  ============================================================  ==========  ===========

Attempts 1, 1b and 3 ran on working copies of ``2_route.tcl`` that were not committed; attempt 2
is commit a5aa20e, the one with the grown pair ebacc92 and the chosen one 2d0393d. The incremental passes of attempt 1 stop after
three rounds, and the full route of attempt 2 negotiates the touched nets against each other for
as long as it needs. Freeing 2.0's nets through the overflowing edges (1b and 3) made it worse
each round: those nets had been fitted by the detailed router into tracks that global routing's
adjusted capacity does not grant, so every net that lost its wire added demand that the estimate
could not place.

What is left is 6 tracks on 6 gcell edges, one each, all in the central strip: four in one column
at x = 1,753 to 1,760 um above bank 2's lower macro, where the read data select (``a22o`` cells)
stands and 2.0's through wires of the strip stay in place and take nearly every horizontal track,
and two at the shared channel. Detailed
routing ends with no violation and no antenna. The specification asks for no overflow before
detailed routing, so this stays open in ``signoff/pending`` beside 2.0's 13 tracks, with this
cause.

IR drop
-------

The first whole sign-off of rev B (attempt 2, commit a5aa20e) failed IR at 3.55% on vccd1 and
3.31% on vssd1, at cells of the strip's first row near the shared channel (``(1504.4, 462.4)``).
2.0's worst drop lies in the same place (2.06% at ``(1496.8, 462.4)``). In 2.0 the shared channel's
supply pair ends at rev A's row edge, 13.8 um above the grade's lower row, and its via stacks feed
the strip's first four rails in their middle. Raised to that edge, the lower row left the strip's
first rows fed only from the west and east pairs, 1.4 mm away, while the 1,045 displaced cells
moved into them. Stage 1 now grows the pair's lower piece with the row, to 470.0 um, with via
stacks on the four rails that it reaches, copied from those on the same strap below. Its pin keeps
rev A's end, so the supply pins stay 1.2 rev B's. IR then came to 2.21% on vccd1 and 2.00% on
vssd1 in the routed layout's sign-off (commit 178cad7), and global routing gave 9 tracks in place
of 7. With the ties placed first (commit 2d0393d) it reads 2.22% and 1.92%.

Ties
----

After the first routed sign-offs, the moved row's ties were measured against their pins with a
short script on the databases (not a standing check). In 2.0 every tie stands within 73.2 um of
the nearest pin that it drives. In rev B the four ties of the lower row's ``addr1[6:2]`` groups
stood 75.8 um away: their rule places them 3 um above the raised macro, on the strip's first row,
but 2.0's cells already stood there and the placer pushed the ties a row further up once the
displaced cells had taken the free sites. Stage 1 now gives each tie and diode the free site
nearest its place in that row, up to 30 um along it, before the other displaced cells are placed,
which puts every tie within 73.1 um, and logs that figure. The stage also turns each displaced
cell to its row before placing it, where it used to turn it after.

Result
------

Sign-off of the chosen layout (commit 2d0393d, ``signoff run signoff/anhinga_sdi_revb_100mhz.toml --record``, build/signoff-runs/
grade_revb_record) against 2.0 rev A in the release 2.0 run:

===========================  =====================  =====================
Figure                       2.0 rev A              Rev B of the grade
===========================  =====================  =====================
Setup at ss, func and shift  +0.431, +0.456 ns      +0.431, +0.457 ns
Hold, worst corner           +0.049 ns              +0.047 ns
IR drop, vccd1 and vssd1     2.06%, 1.85%           2.22%, 1.92%
Power at tt                  89.0 mW                89.2 mW
Cells moved                  -                      1,014 of 27,778 (goal 9,259)
Cells added                  -                      4 antenna loads (and 3 diodes)
Nets rerouted                -                      1,673
Utilization                  33.1% routed           36.4% against 48%
Global-route overflow        13 tracks              6 tracks
DRC, LVS, antennas           clean                  clean
===========================  =====================  =====================

Every check of the sign-off passes but two: the outline goal, which stays open against the
limits' 3,870,000 um2 as for 1.x rev B, and the record check, which failed until the record row
was taken (see *Runs*). ``make grade-revb-picture`` draws this layout into
``doc/anhinga_sdi_revb_100mhz_layout.png``.
