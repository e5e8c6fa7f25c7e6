Release 2.2
===========

Release 2.2, both revisions of the 100 MHz grade with a planned clock tree, is commit 5049424, which
the tag v2.2 marks. ``make release`` ran on a clean checkout of it, with an empty home folder and a
fresh build folder, in 4,454 s (exit 2, from the release bars). The run did the following, in
order:

* release 1.0 from synthesis to rev A's GDS, and 1.0's rev B;
* release 1.1: the ECO on 1.0's routed layout and rev B 1.1 cut from it;
* release 1.2: the patched copy and its synthesis, and the metal change on 1.1 rev A and on 1.1
  rev B;
* release 2.0: the grade's copy and design description, and its flow from synthesis to GDS;
* release 2.1: the four stages of rev B on the grade's routed database;
* release 2.2: the planned tree, routing, ECO and finish stages from the grade's placed database,
  and rev B's four stages on 2.2's routed database;
* the sign-off runs of both 2.2 revisions, both revisions of the grade, both 1.2 and both 1.1
  revisions and the 1.0 base, side by side, then the floorplan checks of the base, the own checks
  of every layout, the SRAM tie check of all ten layouts and the 1.2 mask lists;
* the hand-off views of both 2.2 revisions, both revisions of the grade and both 1.2 revisions, and
  their checks;
* the sign-off command's release bars on both 2.2 configurations, side by side.

Every step ran. The figures of all nine sign-off runs lie within the recorded ones
(``runs/signoff.csv``, held by the record check), so the 1.0 to 2.1 layouts rebuilt by the run are
the released ones. The routed DEFs of 2.0 and 2.1 rev B have the same SHA-256 as in their releases,
and those of 2.2 rev A and rev B the same as the development builds that their record rows were
taken from (commit 9cc5d91). The first ``make release`` of this release, at commit 1e74254,
stopped in the grade's tree stage: the flow exported the tree stage's start database from the top
make, so the grade's stage 11 waited on 1.0's placement instead of its own. Commit 5049424 keeps
that variable out of the environment.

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
Grade, RTL and netlist against 1.2's RTL  EQUIVALENT both, 4,728 registers paired, after refusing
                                          a copy whose miss limit resets to 4
2.2, pin comparisons                      PASS: rev A every pin as 2.0's, rev B as 2.2 rev A with
                                          the south pins 27.2 um north and as 2.1 rev B, after
                                          refusing moved and unmoved pins
2.2, clock check at three corners         PASS on placement estimates: core_clk -0.012, -0.033
                                          and -0.045 ns from 2.0's means, rev B within 1 ps of
                                          rev A, after refusing a reference 0.08 ns off and a
                                          revision 0.02 ns off. On extracted wires (release
                                          2.2.1) both comparisons miss at ss
SRAM tie distance, both rev B of grade    PASS, 40 ties each within 75 um, after refusing a tie
                                          moved 30 um north
Scan shift, every 1.1, 1.2, grade and     PASS, 8 chains, after refusing a cut chain, the
2.2 netlist                               synchronizer in the path and a short spare list
Four-state runs, 1.1, 1.2 and grade       PASS, after refusing their faulty copies
SRAM port-1 ties, ten layouts             PASS, 8 SRAMs and 88 pins each, after refusing a copy
                                          with one ``clk1`` tie-low
1.2 mask lists, rev A and rev B           PASS, 8 of 54 layers changed, no base layer
Hand-off check, six layouts               PASS, after refusing an abstract without ``rng_strobe``
Release bars, both 2.2 revisions          SIGNOFF FAIL on the outline and power goals alone
                                          (31 pass each)
========================================  ======================================================

Figures of the sign-off runs::

                       2.2 rev B  2.2 rev A  2.1 rev B  2.0 grade  1.2 rev B  1.2 rev A  1.1 rev B  1.1 rev A  1.0 base
    period             10.0 ns    10.0 ns    10.0 ns    10.0 ns    13.333 ns  13.333 ns  13.333 ns  13.333 ns  13.333 ns
    setup func ss      +0.726 ns  +0.655 ns  +0.431 ns  +0.431 ns  +1.902 ns  +1.902 ns  +1.902 ns  +1.902 ns  +1.910 ns
    setup shift ss     +0.632 ns  +0.483 ns  +0.457 ns  +0.456 ns  +0.880 ns  +0.868 ns  +1.270 ns  +1.270 ns  +1.273 ns
    hold, worst        +0.042 ns  +0.047 ns  +0.047 ns  +0.049 ns  +0.048 ns  +0.048 ns  +0.048 ns  +0.048 ns  +0.046 ns
    IR drop, worst     2.02%      1.72%      2.22%      2.06%      1.41%      1.40%      1.41%      1.40%      1.38%
    power              88.11 mW   87.93 mW   89.18 mW   89.04 mW   65.60 mW   65.60 mW   65.59 mW   65.60 mW   65.33 mW
    clock power        8.89 mW    8.83 mW    9.97 mW    9.93 mW    6.81 mW    6.81 mW    6.81 mW    6.81 mW    6.76 mW
    cells (synthesis)  13,438     13,438     13,438     13,438     12,481     12,481     12,463     12,463     12,410
    cells moved        1,051      -          1,014      -          0          0          71         0          -
    nets rerouted      3,063      -          1,673      -          271        220        155        789        -

The runs of 2.2 rev A and 2.0 report cells moved and nets rerouted against their start layouts (2,553
and 15,395 for 2.2 against 2.0's placement); neither is a goal of theirs. The release bars fail on
the outline goal of the grade's limits and on each revision's power goal (87.93 mW against 87.0 mW,
88.11 mW against 87.2 mW), which the pending list carries with their cause.

Figures against the targets
---------------------------

The 31 passing checks of each 2.2 run include these:

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Check
     - 2.2 rev A
     - 2.2 rev B
   * - Bench, 12 runs at 10 ns
     - pass on the RTL and on the synthesized and routed netlists
     - as rev A
   * - Throughput, marker-detect latency
     - 1.00 symbol per cycle, 7 cycles at every strobe
     - as rev A
   * - Coverage, mutants
     - lines 100%, branches 99.6%, 28 of 30 and 19 of 20 mutants caught
     - as rev A
   * - Equivalence with the grade's synthesized netlist
     - 4,720 of 4,720 registers
     - as rev A
   * - Frozen check
     - pins, pin order and outline against 2.0
     - logic, pins and pin order against 2.2 rev A
   * - Clock-pin slew at tt (sign-off's limit 150 ps)
     - 148.8 ps
     - 148.4 ps
   * - IR drop, vccd1 and vssd1
     - 1.66% and 1.72% (31.0 mV)
     - 1.66% and 2.02% (36.4 mV)
   * - Routing layers, DRC, LVS, antennas
     - met1 to met4, supply pins on met4, 0 DRC, LVS clean, 0 antenna, 0 router violations
     - as rev A

In the same run the clock-pin slew at tt is 132.9 ps in 1.2 rev A, 132.8 ps in
1.2 rev B and 104.4 ps in 2.0 and 2.1.

The sign-off reports hold no utilization in the specification's sense, so
``scripts/utilization.py`` was run afterwards on the routed DEFs that this run
wrote. Against the specification's 42% for rev A and 48% for rev B:

=========  =========  =========  =========  =========  =========
1.2 rev A  1.2 rev B  2.0        2.1        2.2 rev A  2.2 rev B
=========  =========  =========  =========  =========  =========
32.2%      35.4%      33.1%      36.4%      32.6%      36.3%
=========  =========  =========  =========  =========  =========

The worst setup and hold path of each mode and corner of both 2.2 revisions
are in ``paths_anhinga_sdi_100mhz_2_2.txt`` and
``paths_anhinga_sdi_revb_100mhz_2_2.txt``, written from the runs of record at
9cc5d91, whose layouts this run rebuilt bit for bit. In rev A the worst
functional path at ss runs from the window into a correlator segment
(+0.655 ns), and the worst shift-mode path is ``core_rst_n`` into the
``dec_symbol`` registers under its bound (+0.483 ns).
``doc/anhinga_sdi_100mhz_2_2_layout.png`` and
``doc/anhinga_sdi_revb_100mhz_2_2_layout.png`` (``make grade-2-2-picture``,
``make grade-revb-2-2-picture``) are pictures of the same layouts, with the
planned tree's root, trunk, node, branch, SRAM, delay and pad buffers in
orange.

What was not run: 1.0's rev B sign-off (``make revb-signoff``), as in the
releases before. It is built for the tie check only.
