Release 2.0
===========

Release 2.0, the 100 MHz grade, is commit ccc650c, which the tag v2.0 marks.
``make release`` ran on a clean checkout of it, with an empty home folder and
a fresh build folder, in 3,204 s (exit 2, from the release bars). The
run did the following, in order:

* release 1.0 from synthesis to rev A's GDS, and 1.0's rev B;
* release 1.1: the ECO on 1.0's routed layout and rev B 1.1 cut from it;
* release 1.2: the patched copy and its synthesis, and the metal change on 1.1
  rev A and on 1.1 rev B;
* release 2.0: the grade's copy and design description, and its flow from
  synthesis at the 7.0 ns target to GDS;
* the sign-off runs of the grade, both 1.2 revisions, both 1.1 revisions and
  the 1.0 base, side by side, then the floorplan checks of the base, the own
  checks of every layout, the SRAM tie check of all seven layouts and the 1.2
  mask lists;
* the hand-off views of the grade and of both 1.2 revisions and their checks;
* the sign-off command's release bars on the grade's configuration.

Every step ran. The figures of all six sign-off runs lie within the recorded
ones (``runs/signoff.csv``, held by the sign-off command's record check), so
the 1.0, 1.1 and 1.2 layouts rebuilt by the run are the released ones, and the
grade's layout is the one that its record row was taken from. The mask lists
that the run wrote equal the committed ``masks_1_2_reva.rst`` and
``masks_1_2_revb.rst``.

========================================  ======================================================
Step                                      Verdict
========================================  ======================================================
Sign-off of the 100 MHz grade             SIGNOFF OPEN: 31 checks pass, the outline goal is open
Sign-off of 1.2 rev A and rev B           SIGNOFF OPEN: 31 checks pass, the outline goal is open
Sign-off of 1.1 rev A and rev B           SIGNOFF OPEN: 31 checks pass, the outline goal is open
Sign-off of the 1.0 base                  SIGNOFF OPEN: 30 checks pass, the outline goal is open
Floorplan and flow checks of the base     pass (utilization and overflow listed), after refusing
                                          their bad inputs
Grade, RTL against 1.2's                  EQUIVALENT, register by register, after refusing a copy
                                          whose miss limit resets to 4
Grade, floorplan and flow checks          pass (utilization and overflow listed); arm 66.7%; after
                                          refusing a spare list one flop short and a denser arm
Scan shift, every 1.1, 1.2 and grade      PASS, 8 chains, after refusing a cut chain, the
netlist                                   synchronizer in the path and a short spare list
Clock check, 1.1, 1.2 rev A and grade     PASS at three corners (core_clk skew 0.264 ns at ss in
                                          1.1 and 1.2, 0.094 ns in the grade)
Four-state runs, 1.1, 1.2 and grade       PASS; 1.2's and the grade's after refusing the copy
                                          without bit 4's clear during reset
Pin comparison, 1.1 and 1.2 rev B         PASS (135 north, 81 west, 2 notch, 2 supply identical,
                                          66 south moved north by 27.2 um in order)
Pin comparison, grade against 1.2 rev A   PASS, all 286 pins identical, after refusing a moved pin
SRAM port-1 ties, seven layouts           PASS, 8 SRAMs and 88 pins each, after refusing a copy
                                          with one ``clk1`` tie-low
1.2 mask lists, rev A and rev B           PASS, 8 of 54 layers changed (mcon to met4), no base
                                          layer, after refusing 1.1 against 1.0
Hand-off check, grade and both 1.2        PASS, after refusing an abstract without ``rng_strobe``
revisions
Release bars, the grade                   SIGNOFF FAIL on the outline goal alone (31 pass)
========================================  ======================================================

Figures of the sign-off runs::

                         2.0 grade    1.2 rev A    1.2 rev B    1.1 rev A    1.1 rev B    1.0 base
    period               10.0 ns      13.333 ns    13.333 ns    13.333 ns    13.333 ns    13.333 ns
    setup func ss        +0.431 ns    +1.902 ns    +1.902 ns    +1.902 ns    +1.902 ns    +1.910 ns
    setup shift ss       +0.456 ns    +0.868 ns    +0.880 ns    +1.270 ns    +1.270 ns    +1.273 ns
    hold, worst          +0.049 ns    +0.048 ns    +0.048 ns    +0.048 ns    +0.048 ns    +0.046 ns
    IR drop, worst rail  2.06%        1.40%        1.41%        1.40%        1.41%        1.38%
    power                89.0 mW      65.6 mW      65.6 mW      65.6 mW      65.6 mW      65.3 mW
    cells (synthesis)    13,438       12,481       12,481       12,463       12,463       12,410
    nets rerouted        -            220          271          789          155          -

The grade's power has each SRAM's model at 5.4 mW and the workload at 100 MHz;
the 1.x figures have 4 mW and 75 MHz. Sign-off's SRAM share adds to each model
the power that the kit's SRAM view gives the macro (0.6 to 1.1 mW), so the
SRAMs count for 51.6 mW in the grade and 38.3 mW in 1.x, not 43.2 and 32.0 mW. Its frozen check holds pins, pin order and
outline against 1.2 rev A and passes. The worst setup and hold path of each
mode and corner of the grade and of 1.2 rev A are in
``paths_anhinga_sdi_100mhz.txt`` and ``paths_anhinga_sdi_1_2.txt``, written
from this run by ``make path-excerpt``.

What was not run: 1.0's rev B sign-off (``make revb-signoff``), as in 1.2's
release; it is built for the tie check only.
