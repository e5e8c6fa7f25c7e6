Releases 1.3 and 2.4
====================

Releases 1.3 and 2.4 are commit 6908bf1, which the tags v1.3 and v2.4 mark: the deinterleaver's
codeword length held from each lock's first visit, made as an ECO on each revision of 1.2 and of
2.3 (*Codeword starts after a FRAME write*). ``make release`` ran on a clean clone of it, with a
fresh build folder, an empty home folder and a bare environment, on 15 cores. It took 7,450 s,
fifteen sign-offs running eight at a time, and exited 2 from the release bars alone.

Verdicts
--------

=========================================  ==========================================================
Layout                                     Sign-off
=========================================  ==========================================================
1.3 and 2.4, rev A and rev B               SIGNOFF OPEN, 30 checks pass, the outline goal open
2.3 rev A and rev B                        SIGNOFF OPEN, the outline goal open; rev B now held to
                                           2.3 rev A's logic, pins and pin order
2.2 rev A and rev B                        SIGNOFF OPEN, the outline and 2.2's power goals open
2.1, 2.0, 1.2 and 1.1 (A and B), 1.0 base  SIGNOFF OPEN, the outline goal open (the 1.0 base with 29
                                           checks, the others with 30)
Release bars of both 2.4 configurations    SIGNOFF FAIL on the outline goal, which is listed
=========================================  ==========================================================

The specification lock check was not applicable in the clone, which has no lock beside it, so each
run passes one check fewer than in release 2.3's run. It passed in the runs of record of 1.3 and 2.4
in the working checkout (*Codeword starts after a FRAME write*). Every record check passes, so every
figure is within 2% of ``runs/signoff.csv``. The figures of 1.3 and 2.4 equal their runs of record:
setup +1.904 and +0.609 ns (rev A, func), hold +0.047 and +0.046 ns, power 65.65 and 88.02 mW.

Every own check passes: the clock checks of 2.3 and 2.4 with no listed miss, those of 2.2 with their
listed misses, scan shift, four-state reset, pins, SRAM ties and tie distance, floorplan and arm, and
1.2's mask lists. The six hand-off checks pass (1.3, 2.0 and 2.1, and 2.4, both revisions of each).
The clock arrival table (``runs/clock_arrivals.txt``) puts every layout's means within 1.1 ps of
sign-off's.

Routed DEFs
-----------

Every routed DEF has the SHA-256 recorded in *Release 2.3* or, for 1.3 and 2.4, that of the
development build of their runs of record:

=================  ==================
Layout             SHA-256 (first 16)
=================  ==================
2.4 rev A          61c6fd904d2ea709
2.4 rev B          f0d9cd73d0f92627
1.3 rev A          ebce38dac9bae978
1.3 rev B          31783d92da9d89eb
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

* 2.4's boundary holds at ff and its timing correlation with sign-off were not measured again. Its
  clock means equal 2.3's within 1 ps.
* The margins of the clock checks are 2.3's: ``core_clk`` of 2.4 rev A is 0.049 ns early at ff
  against 0.05 ns, and rev B is 0.008 ns later than rev A at ss against 0.01 ns.
* ID still reads 0x53444903 in 1.3 and 2.4.
