Single-port field: floorplan trials at global routing
=====================================================

With the deinterleaver on port 0 alone (*Deinterleaver on port 0 of its
SRAMs*), port 1 of every macro carries only ties, so the two SRAM rows can turn
their port-0 edges to one central strip and the columns can abut in pairs on
their port-1 edges. This record is the fourth floorplan trial after the three
in *Floorplan trials at the specification's 42%*. Every layout below was judged
by its global route, the trial route of the placed design (``make
congestion``) and the route of stage 12 after the clock tree and the repairs,
with the congestion map and the layout picture. All runs used 8 threads and
one placer seed.

The outline model on the revised field
--------------------------------------

``flow/outline.py`` was rewritten for the new field before any layout: one
strip sized from its busiest column (the write word of both rows, the read word
of the banks beyond it, both address trunks and the bank selects, 156 wires at
50% of the met1 and met3 tracks), the tie gaps, a west channel for the write
crossing and, at first, the ``dec_*`` outputs, margins of two rows for the
outer ties, and rev B's strip in the south margin. Its first figure was 35.7%
with the arm at 65% (36.8% at 70%), against 33.1% for the first field. That
was a clear gain, so the RTL change went ahead. The layouts then showed the
model short in four places, and each was put back into it with the measured
figure. Its figure for the layout that was kept is 33.2%.

================================  ==============  ==============
Field (um)                        First estimate  As laid out
================================  ==============  ==============
Strip                             88.1            95.0
West channel                      44.2            47.4
Shared channel (columns 1 and 2)  12.4            43.7
East channel, tie gaps            12.4, 5.5       12.4, 5.5
Margins south, north              9.7, 7.5        9.7, 8.7
Utilization by the outline        35.7%           33.2%
Die (um2)                         4,016,382       4,026,761
================================  ==============  ==============

Trials
------

=====  =================================================  ===========  ===========  ======
Trial  Change                                             Trial route  Stage 12     WNS ns
=====  =================================================  ===========  ===========  ======
1      New field, first regions                           31,704       not run      -
2      Arm datapath held in the arm by a region, glue     24,769       not run      -
       regions, arm pairs 120 um apart
3      Write register's enable multiplexers with its      14,976       not run      -0.38
       flops
4      Bank select in the middle, ``dec_*`` down the      1,469        not run      -4.45
       shared channel
5      Logic shared with the lock machine kept in the     949          not run      -0.72
       arm
6      Tie gaps obstructed, SRAM ties grouped             796          726          -1.74
7      Deinterleaver control at the strip's east end      70           145          +2.03
8      Strip 95 um, channels at 65% of their tracks       8            157          +3.20
9      Arm pairs 200 um apart, full route after repairs   14           25           +2.42
10     Arm pairs 500 um apart, shared pair cut at the     -            30           +1.53
       strip
11     Select in the lower 40% of the strip               23           23           +0.98
12     As 11 with a 101.9 um strip                        -            16           +0.80
=====  =================================================  ===========  ===========  ======

Trials 1 to 6 ran on a prototype of the RTL change with the same structure
(``clk1`` tied low, no scan-mode mask on the capture), the rest on the RTL of
7ce74c8. WNS is the flow's own figure at ss_100C_1v60 on the global routes.
The -1.74 ns of trial 6 was scan_en launched by axi_clk into core_clk clock
gates, which the constraints then fixed by timing scan_en against core_clk
alone.

Overflow is the congestion report's sum, in tracks. Each fix came from the map:

* In trial 1 the placer spread the arm's window and correlator into the strip,
  whose rows stood empty, and their nets crossed the upper SRAM row. The
  arm's flops now have a region of their own, and logic between groups is kept
  on the side of its neighbours (the arm or the strip).
* In trial 2 the write register's enable multiplexers sat in the arm and its
  flops in the strip, so every bit crossed twice. In trial 3, with the bank
  select at the strip's west end, all four read words ran to it, 192 data
  wires at the busiest column instead of 64. The select went to the middle,
  where the read words of both halves meet, and the ``dec_*`` outputs to the
  channel between columns 1 and 2.
* The worst path of trial 4 ran from the registers to the lock machine through
  a codeword-length compare that synthesis shares with the deinterleaver, and
  which had been placed in the strip. Logic in front of the arm's flops now
  never goes to the strip.
* In trial 5 the router took the arm's wires to the strip down the tie gap
  nearest to them, which has room for a dozen. The gaps' met2 and met4 are now
  obstructed 15 um clear of the tie pins, and each group of tied pins gets one
  tie cell and one diode instead of a tie cell each.
* The deinterleaver's pointers and address logic made a dense cluster in the
  strip, which overflowed by about 600 tracks wherever it stood among the
  strip's through wires (west end, beside bank 0 or bank 1). At the strip's
  east end, beyond bank 3's pins, the through traffic is small, and the trial
  route fell to 70.
* After the clock tree, the overflow lay along the met4 pairs. Their via
  stacks to every rail take met3 tracks, and the arm's pairs at 120 to 200 um
  always crossed its busy middle. The arm now has two pairs 500 um apart, and
  the shared channel's pair stops at the strip. Stage 12 routes every net again
  after the repairs, since incremental routing keeps the overflow it finds.
* A select region as tall as the strip became a wall for the through wires;
  in the lower 40% of the strip they pass above it.

Trial 12 cleared the shared channel's mouth with a strip one grid step taller,
but left the arm's 16 and costs a point of utilization. Trial 11 was kept, with
one more repair of the slews that the last full route's detours bring (sign-off
found 12 pins over 0.75 ns without it), which left 42 in the report.

Result
------

The kept layout (commit df91827 for the flow) routes globally with 42 tracks in
stage 12's congestion report, which counts an edge at its capacity too; 23
tracks are over capacity, on 21 gcell edges, at the mouth of the shared channel
and in the arm's south-west. Detailed routing clears them with no violation.
From ``scripts/west_arm.py`` on stage 12's report, the router's log and
``scripts/utilization.py`` on the routed layout::

    west arm 693.7 x 432.5 um, cells 195319 um2, density 65.1 %
    global routing: 42 tracks over capacity on 40 gcell edges
    [INFO DRT-0199]   Number of violations = 0.
    cells 251212 um2, macros 2276308 um2, core 3072239 um2
    utilization 31.56 %

=================================  =============  ==============
Figure                             First field    Single-port
=================================  =============  ==============
Die (um2)                          4,022,891      4,026,761
Utilization by the outline         33.1%          33.2%
Utilization, routed                32.2%          31.6%
Global routing before detailed     1,380          42
West arm density                   65.7%          65.1%
=================================  =============  ==============

The revision does not raise the utilization. The central strip carries the
write and read words of both rows past every column, 95 um high where the
three strips of the first field were 114 um together, but the write crossing
and the ``dec_*`` outputs each need a channel of about 45 um, and the margins
for the outer ties take 18 um. The routed figure fell because the clock tree
and repairs took 12,800 um2 less than the allowance that sizes the outline.
The specification's 42% stays open with this cause.

Not checked: other placer seeds, a denser arm with the flow's regions (the arm
study used the first field), and a strip below 95 um with the control away
from the busiest columns.
