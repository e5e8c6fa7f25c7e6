Release 2.1
===========

Release 2.1, rev B of the 100 MHz grade, is commit b459957, which the tag v2.1 marks. ``make
release`` ran on a clean checkout of it, with an empty home folder and a fresh build folder, in
3,455 s (exit 2, from the release bars). The run did the following, in order:

* release 1.0 from synthesis to rev A's GDS, and 1.0's rev B;
* release 1.1: the ECO on 1.0's routed layout and rev B 1.1 cut from it;
* release 1.2: the patched copy and its synthesis, and the metal change on 1.1 rev A and on 1.1
  rev B;
* release 2.0: the grade's copy and design description, and its flow from synthesis at the
  7.0 ns target to GDS;
* release 2.1: the four stages of rev B on the grade's routed database, its GDS and feed points;
* the sign-off runs of both revisions of the grade, both 1.2 revisions, both 1.1 revisions and
  the 1.0 base, side by side, then the floorplan checks of the base, the own checks of every
  layout, the SRAM tie check of all eight layouts and the 1.2 mask lists;
* the hand-off views of both revisions of the grade and of both 1.2 revisions and their checks;
* the sign-off command's release bars on both configurations of the grade, side by side.

Every step ran. The figures of all seven sign-off runs lie within the recorded ones
(``runs/signoff.csv``, held by the sign-off command's record check), so the 1.0 to 2.0 layouts
rebuilt by the run are the released ones. Rev B's routed DEF and database have the same SHA-256 as
those of the development build that its record row was taken from. A run of ``make release`` on a
checkout stopped earlier went on writing to the same log for a moment after the new run began.
Lines 39 to 42 of the log (a failed mask list test and its message) are that run's, whose folder
had been removed. The run of record passed its mask list test and both mask lists.

========================================  ======================================================
Step                                      Verdict
========================================  ======================================================
Sign-off of rev B of the grade            SIGNOFF OPEN: 31 checks pass, the outline goal of the
                                          grade's limits is open
Sign-off of the grade                     SIGNOFF OPEN: 31 checks pass, the outline goal is open
Sign-off of 1.2 rev A and rev B           SIGNOFF OPEN: 31 checks pass, the outline goal is open
Sign-off of 1.1 rev A and rev B           SIGNOFF OPEN: 31 checks pass, the outline goal is open
Sign-off of the 1.0 base                  SIGNOFF OPEN: 30 checks pass, the outline goal is open
Floorplan and flow checks of the base     pass (utilization and overflow listed), after refusing
                                          their bad inputs
Grade, RTL and netlist against 1.2's RTL  EQUIVALENT both, 4,728 registers paired, after refusing
                                          a copy whose miss limit resets to 4
Grade, floorplan and flow checks          pass (utilization and overflow listed), after their
                                          bad-input tests
Rev B, pin comparisons                    PASS against 2.0 (66 south pins 27.2 um north in order)
                                          and against 1.2 rev B (all 286 identical), after
                                          refusing a moved north pin, an unmoved south pin and a
                                          moved supply pin
Rev B, floorplan, arm and channel checks  pass, 36.4% listed against 48%, after refusing a flipped
                                          SRAM, an unmoved south pin and a denser arm
Scan shift, every 1.1, 1.2 and grade      PASS, 8 chains, after refusing a cut chain, the
netlist, both grade revisions             synchronizer in the path and a short spare list
Clock check, 1.1, 1.2 rev A, both grade   PASS at three corners (core_clk skew 0.264 ns at ss in
revisions                                 1.1 and 1.2, 0.094 ns in the grade, 0.077 ns in rev B)
Four-state runs, 1.1, 1.2 and grade       PASS, after refusing their faulty copies
SRAM port-1 ties, eight layouts           PASS, 8 SRAMs and 88 pins each, after refusing a copy
                                          with one ``clk1`` tie-low
1.2 mask lists, rev A and rev B           PASS, 8 of 54 layers changed, no base layer, after
                                          refusing 1.1 against 1.0
Hand-off check, both grade revisions and  PASS, after refusing an abstract without ``rng_strobe``
both 1.2 revisions
Release bars, both grade revisions        SIGNOFF FAIL on the outline goal alone (31 pass each)
========================================  ======================================================

Figures of the sign-off runs::

                         2.1 rev B    2.0 grade    1.2 rev A    1.2 rev B    1.1 rev A    1.1 rev B    1.0 base
    period               10.0 ns      10.0 ns      13.333 ns    13.333 ns    13.333 ns    13.333 ns    13.333 ns
    setup func ss        +0.431 ns    +0.431 ns    +1.902 ns    +1.902 ns    +1.902 ns    +1.902 ns    +1.910 ns
    setup shift ss       +0.457 ns    +0.456 ns    +0.868 ns    +0.880 ns    +1.270 ns    +1.270 ns    +1.273 ns
    hold, worst          +0.047 ns    +0.049 ns    +0.048 ns    +0.048 ns    +0.048 ns    +0.048 ns    +0.046 ns
    IR drop, worst rail  2.22%        2.06%        1.40%        1.41%        1.40%        1.41%        1.38%
    power                89.2 mW      89.0 mW      65.6 mW      65.6 mW      65.6 mW      65.6 mW      65.3 mW
    cells (synthesis)    13,438       13,438       12,481       12,481       12,463       12,463       12,410
    cells moved          1,014        -            0            0            0            71           -
    nets rerouted        1,673        -            220          271          789          155          -

Rev B's frozen check holds logic, pins and pin order against the grade's routed layout and
passes, and its goals of 1.2 rev B's outline and at most 9,259 cells moved are met. The worst
setup and hold path of each mode and corner of rev B are in ``paths_anhinga_sdi_revb_100mhz.txt``,
written from this run by ``make path-excerpt``. Its worst hold path at ff is a read capture flop
behind a raised SRAM (+0.047 ns).

Among rev B's 31 passing checks, its IR drop is 2.22% (40.0 mV) on vccd1 and
1.92% on vssd1 with 1.2 rev B's feed points, against 1.87% on the cut database
before routing (*Rev B of the 100 MHz grade: row split and the cut*), and DRC,
LVS and the antenna check are clean. The frozen logic check accepts the 3 diodes
and 4 antenna loads of the router's antenna repair, and no other cell is added.
Rev B routes at 36.4% by ``scripts/utilization.py``, against a bound of about
36.7% for the grade's cells in rev B's free area and the specification's 48%,
and draws 89.2 mW, of which 51.6 mW is sign-off's figure for the SRAMs, as in
2.0. The design is not signed off, with the outline goal, the utilization and
the global route's 6 tracks of overflow open as for 2.0.

What was not run: 1.0's rev B sign-off (``make revb-signoff``), as in the releases before; it is
built for the tie check only.
