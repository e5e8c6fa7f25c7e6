Release 1.0
===========

Release 1.0 is commit 93fbb68. ``make release`` ran on a clean checkout of it,
with an empty home folder and a fresh build folder. The run did the following,
in order:

* the flow from synthesis to rev A's GDS;
* the whole sign-off of rev A and the project's own checks on it;
* rev B cut from rev A, with its sign-off, pin comparison and scan shift;
* the hand-off views of both revisions and their check;
* the sign-off command's release bars on both configurations.

Every step ran. The figures of both sign-off runs equal the recorded ones
(``runs/signoff.csv``, checked by the sign-off command's record check), so the
layout of df91827 came out again bit for bit.

====================================  ======================================================
Step                                  Verdict
====================================  ======================================================
Rev A sign-off                        SIGNOFF OPEN: 28 checks pass, the outline goal open
Own checks on rev A                   floorplan, flow, clock (3 corners), scan shift and
                                      four-state runs pass; utilization, west-arm density
                                      and global-route overflow pending
Rev B sign-off                        SIGNOFF OPEN: 29 checks pass (frozen included), the
                                      outline goal open
Rev B pin comparison, scan shift      PASS (the comparison refused a moved north pin first)
Hand-off check, both revisions        PASS (each refused a LEF without ``rng_strobe`` first)
Release bars, rev A                   SIGNOFF FAIL: goals (die_area_um2)
Release bars, rev B                   SIGNOFF FAIL: goals (die_area_um2)
====================================  ======================================================

The release bars leave nothing open, so the outline goal, which the pending
list carries for both configurations, fails them. From the rev A run::

    fail die_area_um2: 4.0268e+06 (at most 3.87e+06)
    SIGNOFF FAIL anhinga_sdi (not signed off): 28 passed; failed: goals

The block is therefore released with its utilization, outline and
global-route targets open, as the README and ``signoff/pending`` list them.
``make release`` took 2,102 s (35 minutes) and exited with status 2, because the release
bars failed.
