First release run of 2.3 (ade01ce)
==================================

``make release`` ran on a clean clone of commit ade01ce, with a fresh build folder, an empty home
folder and a bare environment, on 15 cores. It took 6,006 s and exited 2, so 2.3 is not released
and no tag was set.

Verdicts
--------

=========================  ===========================================================================
Layout                     Sign-off
=========================  ===========================================================================
2.3 rev A and rev B        SIGNOFF OPEN, 31 checks pass (record included), the outline goal open
2.2, 2.1, 2.0 rev A and B  SIGNOFF OPEN, as recorded (2.2 also its power goals)
1.2 rev A, 1.1 rev A and   SIGNOFF OPEN, 31 checks pass (the 1.0 base 30), the outline goal open
B, 1.0 base
1.2 rev B                  SIGNOFF FAIL on routing: ``openroad exited with -9`` in one tile of the
                           routing check
=========================  ===========================================================================

The kernel log shows the out-of-memory killer taking an ``openroad.bin`` of 4.2 GB. ``make signoff``
started all eleven sign-offs side by side at three jobs each, two more than in 2.2.1's run, which
fitted in the machine's 47 GB. Nothing in 1.2 rev B changed: its routed DEF has its recorded
SHA-256. ``make signoff`` now starts at most eight runs at a time (``SIGNOFF_WAVE``, commit
e557466), and the release run must be made again.

Everything else passed:

* Every own check, with the clock checks of 2.2 passing on their listed misses and those of 2.3
  with none.
* The six hand-off checks (1.2, 2.0, 2.1 and 2.3, both revisions of each where there are two).
* The clock arrival table (``runs/clock_arrivals.txt``), largest difference 1.1 ps from sign-off.
* The release bars of both 2.3 configurations fail on the outline goal alone, which is listed.

Routed DEFs
-----------

Every released layout's routed DEF has the SHA-256 on record in *Release 2.2.1*, and 2.3's equal
the development build's:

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

The scan trace test of 2.3 (commit 1d34137) came after this run's commit and did not run in it.
