Release 2.3
===========

Release 2.3 is commit 2ea3196, which the tag v2.3 marks: both revisions of the 100 MHz grade with
2.2's planned clock tree set again on extracted wires (*The grade's clock tree set on extracted
wires*). ``make release`` ran on a clean clone of it, with a fresh build folder, an empty home
folder and a bare environment, on 15 cores, after the first release run of ade01ce had failed for
lack of memory (*First release run of 2.3*). It took 7,501 s, eleven sign-offs running eight at a
time, and exited 2 from the release bars alone.

Verdicts
--------

=========================================  ==========================================================
Layout                                     Sign-off
=========================================  ==========================================================
2.3 rev A and rev B                        SIGNOFF OPEN, 31 checks pass, the outline goal open
2.2 rev A and rev B                        SIGNOFF OPEN, the outline and 2.2's power goals open
2.1, 2.0, 1.2 and 1.1 (A and B), 1.0 base  SIGNOFF OPEN, the outline goal open (the 1.0 base with 30
                                           checks, the others with 31)
Release bars of both 2.3 configurations    SIGNOFF FAIL on the outline goal, which is listed
=========================================  ==========================================================

Every record check passes, so every figure is within 2% of ``runs/signoff.csv``. 2.3's figures equal
its development build's: setup +0.609 ns (rev A, func) and +0.603 ns (rev B, shift), hold +0.046 and
+0.048 ns, power 87.95 and 88.10 mW.

Every own check passes: the clock checks of 2.3 with no listed miss, those of 2.2 with their listed
misses, scan shift, four-state reset, pins, SRAM ties and tie distance, floorplan and arm. The six
hand-off checks pass (1.2, 2.0 and 2.1, and 2.3, both revisions of each). The clock arrival table
(``runs/clock_arrivals.txt``) puts every layout's means within 1.1 ps of sign-off's.

Routed DEFs
-----------

Every routed DEF has the SHA-256 recorded in *Release 2.2.1* or, for 2.3, that of its development
build and of the first release run:

=================  ==================
Layout             SHA-256 (first 16)
=================  ==================
2.3 rev A          e126f5f5e2c5a313
2.3 rev B          b4ab1c8a6d6d24b0
2.2 rev A          cdb9614431562afa
2.2 rev B          61274bc051b60c15
2.1                b5bfb2ee5b0340f9
2.0                7993335b78f43420
1.2 rev A          b62fb7182bd31de5
1.2 rev B          e1682bdad2e5a01f
1.1 rev A          29b368d3e3a9964d
1.1 rev B          9d38b459159ba332
1.0 rev A          2a0e6cb83dc85c95
1.0 rev B          943aff94bbccb2b6
=================  ==================

Not covered
-----------

* The scan trace test of 2.3 (commit 1d34137) came before 2ea3196 and ran in this release, inside
  ``grade-2-3-scan-shift``.
* Rev B's strip subtree was not rebalanced. Rev B's ``core_clk`` mean is 0.0097 ns later than rev
  A's at ss, inside the 0.01 ns bound by 0.3 ps, and rev A's ``core_clk`` mean at ff is 1 ps inside
  the 0.05 ns bound against 2.0.
* The global router's rounds and the arm's derates were not changed, and 22 and 50 tracks of
  overflow stay listed.
