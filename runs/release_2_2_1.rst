Release 2.2.1
=============

Release 2.2.1 corrects 2.2's hand-off without changing a layout: the clock check reads every routed
layout's extracted wires, its misses against 2.0 and between the 2.2 revisions are listed, the
published clock figures come from extraction, the flow's timing of 2.2 rev A is correlated with
sign-off's, and the README is short. It is commit e9b9ec0, which the tag v2.2.1 marks.
``make release`` ran on a clean clone of it, with an empty home folder, a fresh build folder and a
bare environment (``env -i`` with ``PATH`` and ``LANG`` alone), in 5,421 s by its own timer, and
exited 2 from the release bars alone. The landing check of the same commit ran beside it in its
first 11 minutes, on a machine with 15 cores; release 2.2's run, with nothing beside it, took
4,454 s.

The run did, in order, what the run of release 2.2 did (*Release 2.2*): releases 1.0 to 2.2 from
RTL to their routed layouts and GDS, the sign-off runs of the nine configurations side by side,
the floorplan checks of the base and the own checks of every layout, the SRAM tie check of all
ten layouts and the 1.2 mask lists, then the clock arrival table, the hand-off views of six
layouts with their checks, and the release bars of both 2.2 configurations side by side. New in
this release, every clock check read the layout's wires as extracted by OpenROAD with each
corner's rules, and the hand-off's parasitics and timing views of 2.2 came from the same
extraction.

========================================  ======================================================
Step                                      Verdict
========================================  ======================================================
Sign-off of 2.2 rev A and rev B           SIGNOFF OPEN: 31 checks pass, the outline goal of the
                                          grade's limits and each revision's power goal open
Sign-off of both grade revisions          SIGNOFF OPEN: 31 checks pass, the outline goal is open
Sign-off of 1.2 rev A and rev B           SIGNOFF OPEN: 31 checks pass, the outline goal is open
Sign-off of 1.1 rev A and rev B           SIGNOFF OPEN: 31 checks pass, the outline goal is open
Sign-off of the 1.0 base                  SIGNOFF OPEN: 30 checks pass, the outline goal is open
Floorplan and flow checks of the base     pass (utilization and overflow listed), after refusing
                                          their bad inputs
Clock check, 1.0 to 2.1, ten layouts'     PASS at every corner on extracted wires, after refusing
worth of reports                          a report cut short, one without its shared root, a
                                          routed one on placement estimates, a reference 0.08 ns
                                          off, a revision 0.02 ns off, and a listed key with no
                                          miss or a miss under an unlisted key
Clock check, 2.2 rev A                    PASS with 3 listed misses (``clock-reference-2-2``):
                                          ``core_clk`` +0.138 ns and ``axi_clk`` +0.152 ns from
                                          2.0's means at ss, ``axi_clk`` +0.069 ns at tt
Clock check, 2.2 rev B                    PASS with 4 listed misses: +0.151 and +0.155 ns from
                                          2.0's at ss, +0.071 ns at tt
                                          (``clock-reference-revb-2-2``), ``core_clk`` +0.013 ns
                                          from rev A's at ss (``clock-match-revb-2-2``)
Grade, RTL and netlist against 1.2's RTL  EQUIVALENT both, after refusing a copy whose miss limit
                                          resets to 4 (not equivalent, exit 1)
Pin comparisons, 1.1 to 2.2               PASS, after refusing moved and unmoved pins
SRAM tie distance, both rev B of grade    PASS, 40 ties each within 75 um, after refusing a tie
                                          moved 30 um north
Scan shift, every 1.1, 1.2, grade and     PASS, 8 chains, after refusing a cut chain, the
2.2 netlist                               synchronizer in the path and a short spare list
Four-state runs, 1.1, 1.2 and grade       PASS, after refusing their faulty copies
SRAM port-1 ties, ten layouts             PASS, 8 SRAMs and 88 pins each, after refusing a copy
                                          with one ``clk1`` tie-low
1.2 mask lists, rev A and rev B           PASS, 8 of 54 layers changed, no base layer
Clock arrival table                       Written, after refusing a report cut short; every
                                          layout with a sign-off run within 1.1 ps of sign-off
Hand-off check, six layouts               PASS, after refusing an abstract without ``rng_strobe``
Release bars, both 2.2 revisions          SIGNOFF FAIL on the outline and power goals alone
                                          (31 pass each)
========================================  ======================================================

Layouts
-------

Every figure of the nine sign-off runs equals the one in release 2.2's record (*Release 2.2*),
and the record check of each run passed against ``runs/signoff.csv``. ``sha256sum`` of each routed
DEF that the run wrote, against the digest that an earlier record gives (the header of a path
excerpt in ``runs/``, or the feed-point record for 1.0 rev B):

================  ===================================  ==================================
Layout            SHA-256 in this run (first 16)       Earlier record
================  ===================================  ==================================
1.0 rev A         2a0e6cb83dc85c95                     equal (``paths_anhinga_sdi.txt``)
1.0 rev B         943aff94bbccb2b6                     equal (first 8, *Supply feed points
                                                       held to the routed layouts*)
1.1 rev A         29b368d3e3a9964d                     equal (``paths_anhinga_sdi_1_1.txt``)
1.1 rev B         9d38b459159ba332                     none before this record
1.2 rev A         b62fb7182bd31de5                     equal (``paths_anhinga_sdi_1_2.txt``)
1.2 rev B         e1682bdad2e5a01f                     none before this record
2.0               7993335b78f43420                     equal (``paths_anhinga_sdi_100mhz.txt``)
2.1 rev B         b5bfb2ee5b0340f9                     equal
                                                       (``paths_anhinga_sdi_revb_100mhz.txt``)
2.2 rev A         cdb9614431562afa                     equal
                                                       (``paths_anhinga_sdi_100mhz_2_2.txt``)
2.2 rev B         61274bc051b60c15                     equal
                                                       (``paths_anhinga_sdi_revb_100mhz_2_2.txt``)
================  ===================================  ==================================

The two rev B layouts of 1.1 and 1.2 had no digest on record; their sign-off figures equal their
rows in ``runs/signoff.csv``, and the digests above are now their record. The sign-off runs'
``inputs`` give the same digests.

Figures of the sign-off runs, the same as in release 2.2::

                       2.2 rev B  2.2 rev A  2.1 rev B  2.0 grade  1.2 rev B  1.2 rev A  1.1 rev B  1.1 rev A  1.0 base
    setup func ss      +0.726 ns  +0.655 ns  +0.431 ns  +0.431 ns  +1.902 ns  +1.902 ns  +1.902 ns  +1.902 ns  +1.910 ns
    setup shift ss     +0.632 ns  +0.483 ns  +0.457 ns  +0.456 ns  +0.880 ns  +0.868 ns  +1.270 ns  +1.270 ns  +1.273 ns
    hold, worst        +0.042 ns  +0.047 ns  +0.047 ns  +0.049 ns  +0.048 ns  +0.048 ns  +0.048 ns  +0.048 ns  +0.046 ns
    IR drop, worst     2.02%      1.72%      2.22%      2.06%      1.41%      1.40%      1.41%      1.40%      1.38%
    power              88.11 mW   87.93 mW   89.18 mW   89.04 mW   65.60 mW   65.60 mW   65.59 mW   65.60 mW   65.33 mW
    clock power        8.89 mW    8.83 mW    9.97 mW    9.93 mW    6.81 mW    6.81 mW    6.81 mW    6.81 mW    6.76 mW
    clock-pin slew tt  148.4 ps   148.8 ps   104.4 ps   104.4 ps   132.8 ps   132.9 ps   132.8 ps   132.9 ps   104.8 ps

Clock arrivals
--------------

``runs/clock_arrivals.txt`` is the table that this run wrote (``make clock-arrival-table``): the
clock check's mean flop arrivals of every layout at each corner beside sign-off's
``clock_arrival_*`` figures of the same layout. It equals the development table that it replaces
but for its header. The largest difference is 1.1 ps, at ss on 2.0 and 2.1; at tt and ff none is
over 0.3 ps. The mean arrivals of 2.2 at ss are 4.077 ns (``core_clk``) and 4.259 ns
(``axi_clk``) in rev A and 4.090 and 4.262 ns in rev B, against 3.939 and 4.107 ns in 2.0; the
integration notes carry them.

What was not run
----------------

1.0's rev B sign-off (``make revb-signoff``), as in the releases before: it is built for the tie
check and the clock table only, so its clock figures have no sign-off figure beside them. The
timing correlation (``make grade-2-2-timing-correlation``) is not part of ``make release``; its
record (*Timing correlation of 2.2 rev A with sign-off*) ran on release 2.2's build of the same
layout.
