Hand-off of 1.3 and 2.4 alone
=============================

Until commit ccdb2cf, ``make handoff`` wrote the views of 2.0 and 2.1 beside those of 1.3 and 2.4.
2.0 and 2.1 are laid out from 1.2's RTL, whose deinterleaver compares the block count with the live
FRAME register, so they give the last two symbols that a restart delivers after a FRAME write the
new length's codeword starts (*Codeword starts after a FRAME write*). The integration notes also
still described the hand-off folders of 1.2, 2.0, 2.1 and 2.2.

What changed
------------

* ``make handoff`` and ``make handoff-check`` take both revisions of 1.3 and of 2.4 alone, into
  ``reva``, ``revb``, ``grade_2_4`` and ``grade_revb_2_4``. ``make handoff`` removes any other
  folder under ``build/handoff`` and fails unless those four are there. On the development build it
  removed a ``grade`` folder left from an earlier build.
* ``make release`` runs the release bars of the same four configurations, four side by side at
  ``-j 3``, where it ran those of 2.4 alone.
* The pin comparison also compares the outline: a rev B's must be its rev A's with the south edge
  moved north by the strip, and a drop-in's must be equal. Before, it compared only the height of the
  south edge. 2.4's pin test refuses a copy of 2.4 rev A with the notch moved 1 um east.
* The integration notes give the four layouts in one table under Views, with the layouts that each
  takes the place of and its sign-off configuration, and drop the sections on the views of 2.0, 2.1
  and 2.2.

No layout, constraint or sign-off configuration changed.

2.4 in place of 2.0 and 2.1
---------------------------

* Pins and outline: the pin comparison finds every pin and the outline of 2.4 rev A identical to
  2.0's (``make grade-2-4-compare-pins``), and of 2.4 rev B identical to 2.1's (rev B's pin check
  with strip 0), on the development build with the script of commit 18c64c6 and in the release run
  below. 2.4 rev
  A's sign-off holds pins, pin order and outline to 2.3 rev A, and 2.3 rev A's to 2.0.
* Clock arrivals: the clock checks of 2.4 hold both revisions within 0.05 ns of 2.0 at ss, tt and ff.
  In the release run's clock arrival table the largest gaps are ``core_clk`` at ff, 0.049 ns early in
  rev A (1.442 against 1.491 ns) and 0.046 ns in rev B. Against 2.1, rev B's ``core_clk`` at ff is
  0.049 ns early (1.445 against 1.494 ns).

Release run
-----------

``make release`` ran on a clean clone of ccdb2cf under ``/work``, with a fresh build folder, an
empty home folder and a bare environment, on 15 cores. The landing check ran beside it for its first
21 minutes. It took 8,195 s and exited 2 from the release bars alone.

=========================================  ==========================================================
Step                                       Result
=========================================  ==========================================================
Fifteen sign-offs                          SIGNOFF OPEN, the outline goal open (2.2's power goals
                                           too); 31 checks pass in each, 30 in the 1.0 base
Specification lock check                   passes in every run, since the clone lay beside the lock
Record checks                              pass in every run
Own checks of every layout                 pass, 2.2's clock checks with their listed misses
Clock arrival table                        identical to that of release 1.3 and 2.4's run, within
                                           1.1 ps of sign-off
``make handoff``                           writes ``reva``, ``revb``, ``grade_2_4`` and
                                           ``grade_revb_2_4``, and nothing else
Hand-off check                             passes on all four
Release bars, 1.3 rev A and rev B          SIGNOFF FAIL on the outline goal alone, which is listed
Release bars, 2.4 rev A and rev B          SIGNOFF FAIL on the outline goal alone, which is listed
=========================================  ==========================================================

The last lines of the four release bars' logs (``build/signoff-runs/release*.log``):

.. code-block:: text

   SIGNOFF FAIL anhinga_sdi_1_3 (not signed off): 31 passed; failed: goals; not applicable: levels, faults
   SIGNOFF FAIL anhinga_sdi_revb_1_3 (not signed off): 31 passed; failed: goals; not applicable: levels, faults
   SIGNOFF FAIL anhinga_sdi_100mhz_2_4 (not signed off): 31 passed; failed: goals; not applicable: levels, faults
   SIGNOFF FAIL anhinga_sdi_revb_100mhz_2_4 (not signed off): 31 passed; failed: goals; not applicable: levels, faults

In each, the one failed goal is ``die_area_um2`` (4.0268e+06 for rev A and 3.9492e+06 for rev B,
at most 3.87e+06), which ``signoff/pending`` lists.

Every routed DEF has the SHA-256 recorded in *Releases 1.3 and 2.4*, and the figures of the four
handed-off layouts equal theirs: setup (least over both modes) +0.870, +0.879, +0.609 and
+0.603 ns, hold +0.047, +0.047, +0.046 and +0.047 ns, power 65.65, 65.65, 88.02 and 88.17 mW for
1.3 rev A, 1.3 rev B, 2.4 rev A and 2.4 rev B.

Not covered
-----------

* The views of 2.0 and 2.1 are still made by ``make handoff-grade`` and ``make handoff-grade-revb``,
  as those of 2.2 and 2.3 by their own targets, for a top that must rebuild an earlier chip. No
  hand-off, release or check target calls them.
* The release run's time includes the landing check that shared the machine for its first 21
  minutes.
