West-arm density, with and without a placement plan
====================================================

The outline sizes the west arm for 65% density, and no run had measured what the
arm's detection datapath (window, correlator and peak select, about 195,000 um2
of cells) can take on met1 to met4. We placed the design at arm densities from
45% to 90% and judged each layout by the flow's trial global route (``make
congestion``) and the layout picture, once with the placer on its own and once
with a placement plan for the window and correlator. Runs are from commit
e44fd3b (the first field, before the single-port revision) with the plan,
kept here as ``runs/arm_plan.tcl``, sourced at the end of ``flow/regions.tcl``. The arm's density was set by ``OUTLINE_UTILIZATION`` on
make's command line (0.3306 gives the present outline).

Neither layout routes the arm without global-route overflow at any density we
tried. The placer on its own is the better of the two up to 65%, and above
about 72% it no longer keeps the arm's logic in the arm.

Method
------

The arm's overflow is the sum over the congestion report's gcell edges whose
centre lies in the arm (x from 2.76 to 702.86 um, above the notch's y).
``scripts/west_arm.py`` gives only the die's total, so the arm's share was
summed by a one-off script. The arm's placed density is the one that
``scripts/west_arm.py`` reports. Setup slack is the trial route's worst slack
at ss_100C_1v60 with ideal clocks.

The plan finds its groups by name and connectivity. Window words are numbered
by their place in the shift chain from the slot inputs, and each segment flop
joins the quarter whose words its adders read. Each quarter's group holds its
window words and its segment sums with their adders. The quarters stand in
columns from the west edge in chain order (quarter 3, at the slot pins, to
quarter 0), so the window runs with symbols along x and slots along y, and each
correlator quarter is placed with its window quarter. The tree sums stand in a
column between quarters 2 and 1, where the segment sums of all four quarters
meet, and the peak select is placed at the south edge beside the lock machine's
notch box. Every group is filled to the same share of the arm below the
registers (61% at the present outline):

::

    region peak              896 cells,   7835 um2,  61% of (325.1 976.5 452.9 1076.5)
    region quarter_3        1455 cells,  32962 um2,  61% of (2.8 976.5 140.7 1366.2)
    region quarter_2        1400 cells,  31323 um2,  61% of (140.7 976.5 271.7 1366.2)
    region scores            640 cells,  12891 um2,  61% of (271.7 976.5 325.1 1366.2) (325.1 1076.5 325.9 1366.2)
    region quarter_1        1402 cells,  31325 um2,  61% of (325.9 1076.5 502.2 1366.2)
    region quarter_0        1354 cells,  30223 um2,  61% of (502.2 1076.5 672.2 1366.2)
    region glue              759 cells,   5443 um2,   2% of (2.8 976.5 702.9 1366.2)

Two faults of the first plan were found on the way. With the arm covered by
regions, the placer threw 675 cells of no group (4,765 um2, mostly the logic
between the lock machine and the registers and the aligner's rotation) into the
SRAM field and the notch, and the placed wire length went from 1.09 m to
3.19 m. Every cell whose neighbours reach the arm now joins a glue group whose
box is the whole arm, which brought the wire length back to 1.23 m. The peak
select first stood in a column beside the tree sums, but some 300 nets join
its logic to the lock machine's, and they crossed half the arm. Beside the
notch box it took the arm's overflow at 65% from 2,906 to 2,792 tracks.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 12 13 14 12

   * - Arm by outline
     - Utilization
     - Placement
     - Arm as placed
     - Arm overflow
     - Total overflow
     - Setup (ns)
   * - 45%
     - 28.3%
     - placer
     - 46.0%
     - 100
     - 826
     - +1.85
   * - 55%
     - 30.9%
     - placer
     - 55.8%
     - 113
     - 1,014
     - +1.27
   * - 60%
     - 32.1%
     - placer
     - 60.9%
     - 162
     - 1,225
     - +1.46
   * - 65%
     - 33.1%
     - placer
     - 65.7%
     - 443
     - 1,358
     - +1.48
   * - 75%
     - 34.8%
     - placer
     - 72.0%
     - 2,616
     - 38,846
     - +0.18
   * - 85%
     - 36.3%
     - placer
     - 72.6%
     - 2,385 at least
     - 91,610
     - -0.89
   * - 90%
     - 36.9%
     - placer
     - 75.9%
     - 4,309 at least
     - 85,242
     - +0.22
   * - 55%
     - 30.9%
     - plan
     - 56.1%
     - 515
     - 3,924
     - +1.44
   * - 65%
     - 33.1%
     - plan
     - 66.1%
     - 2,792
     - 7,284
     - +1.03
   * - 75%
     - 34.8%
     - plan
     - 75.7%
     - 4,875
     - 10,616
     - +1.63
   * - 85%
     - 36.3%
     - plan
     - 84.7%
     - 7,777
     - 15,556
     - +1.83
   * - 90%
     - 36.9%
     - plan
     - 88.6%
     - 9,716
     - 21,669
     - +1.54

Overflow is in tracks over capacity. At 85% and 90% without the plan the
report stops at 20,000 gcell edges, so the arm's figure is a lower bound. At
65%, with the clock tree built and the flow's repairs done (``make
route-global``), setup is +1.82 ns without the plan and +1.76 ns with it, and
hold +0.07 and +0.05 ns.

Lines from ``scripts/west_arm.py`` at 85% show where the cells went::

    placer:  west arm 700.1 x 329.1 um, cells 167394 um2, density 72.6 %
             global routing: at least 65394 tracks over capacity on at least 20000 gcell edges
    plan:    west arm 700.1 x 329.1 um, cells 195137 um2, density 84.7 %
             global routing: 15556 tracks over capacity on 6737 gcell edges

Cause
-----

Below 70% the arm's outline hardly sets the density at which the cells sit.
The placer packs them to its 0.7 target and leaves the rest of the arm empty,
so the overflow without the plan stays between 100 and 160 tracks from 45% to
60%. With the target set to the arm's density (``PLACE_DENSITY=0.45`` at 45%,
0.55 at 55%) the arm still kept 60 and 167 tracks. The overflowing horizontal
edges have 10 to 17 tracks, and in the congestion map they line up with the
arm's met4 strap pairs, every 60 um, where the via stacks down to the met1
rails take met2 and met3 tracks. Every wire that crosses the arm from west to east passes one of these
columns.

Above about 72% the placer can no longer hold the datapath in the arm at its
target. At 85% it left 28,000 um2 of it in the north and central strips, whose
overflow then ran to tens of thousands of tracks and took setup to -0.89 ns.

The plan holds the arm at its density and keeps most of the SRAM field clear,
but it puts more wire across the arm than the placer does. Counted by net
bounding boxes, about 1,060 nets cross a north-south line through the middle
of the arm at 65% with the plan, against 870 without it. In a row of four
quarters, each quarter's 640 taps cross its own column, the 560 segment sums
converge on the tree sums from both sides, and the 80 bits of the shift chain
run the whole width. The arm is 430 um high at 65% and 329 um at 85%, which at
the strap columns is not enough for that crossing. The placer on its own
stacks the quarters partly in y (quarter 3 along the south edge, quarters 2 and
1 above), which spreads the crossing over both directions. With the plan the
overflow sits over the tree sums and quarter 1, between x = 250 and 450 um,
and the two outer quarters route almost clean.

The outline therefore keeps the arm at 65%. There the placer on its own gives
the least overflow, and it is below the density at which the placer starts to
push the datapath into the field.

Not checked
-----------

No run went to detailed routing, so whether the router clears the arm's 443
tracks at 65% is taken from the routed rev A layout (*Rev A to GDS and the whole
sign-off run*), where it cleared the die's 1,380. The placer's seed is fixed,
and we ran one seed, so differences of a few hundred tracks between runs are
within what another seed may give. With the plan, the overflow outside the arm
rose from about 900 to 4,500 tracks at 65%, mostly on the deinterleaver's
bank-select and address nets in the central strip, and we did not find why.
The plan was not one of the inputs that ``flow/flow.mk`` lists for global
placement, so a change to it alone did not rerun that stage. We removed the
stage's ``.inputs`` file before each run.

What followed
-------------

The flow did not take up the plan. The strap columns that this study found
became a fix in the single-port field (*Single-port field: floorplan trials
at global routing*), where the arm's pairs went from every 60 um to two pairs
500 um apart, and a region now holds the arm's datapath in the arm.
