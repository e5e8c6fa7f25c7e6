Runs
====

One row for each layout or sign-off run that decided something. Figures are at
ss_100C_1v60 in the functional mode unless a row says otherwise. Utilization is
the specification's (standard cells over the core less the macros). Setup and
hold are from the flow's own timing with ideal clocks until the clock tree is
built. A dash is a figure that the run did not produce.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 8 8 8 10 8 22

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - GR overflow
     - DRC
     - Area
   * - size-16-24-32
     - 79f9b56
     - Synthesis
     - -
     - -
     - -
     - -
     - -
     - 9,569 / 10,902 / 12,144 cells at MARKER_TAPS 16 / 24 / 32
   * - first-placement
     - 6c6304c
     - Detailed placement
     - +2.93
     - 0
     - +0.20
     - not run
     - -
     - 0.259 mm2 cells, utilization 24.2% (first-guess outline)
   * - outline-42-trials
     - e9ca5de, 3fc800a, 27c8d9f
     - Global routing
     - +2.43
     - 0
     - -
     - 25,700 to 257,800 at 42%; 7,224 at 37.7%
     - 4,554 at 37.7%, 561 at 34.8%
     - 42% does not place or route
   * - arm-at-65
     - 8fc932a
     - Detailed routing
     - +2.00
     - 0
     - +0.06
     - 1,380 (1% of the die)
     - 8, then 2 after trimming the arm's straps
     - utilization 33.1% by the outline
   * - routed-rev-a
     - 6fe758d
     - GDS, whole sign-off
     - +1.88
     - 0
     - +0.055
     - 1,380, cleared by detailed routing
     - 0 (sign-off DRC and router checker)
     - die 4,022,891 um2, cells 245,812 um2, utilization 32.2%
   * - revb
     - aff3075
     - GDS, whole sign-off
     - +1.88
     - 0
     - +0.013
     - incremental reroute of 378 nets
     - 0
     - die 3,945,230 um2, 198 cells moved, utilization 35.5%
   * - single-port-banks
     - 7ce74c8
     - Synthesis, function sign-off
     - -
     - -
     - -
     - -
     - -
     - 12,418 cells (12,256 before)
   * - arm-density
     - e44fd3b
     - Global routing (trial), 12 layouts
     - +1.85 to -0.89
     - -
     - -
     - arm 100 to 9,716, die 826 to 91,610
     - -
     - arm at 45% to 90%, with and without a placement plan
   * - single-port-field
     - 4832e23
     - Global routing, 12 trials
     - -4.45 to +3.20
     - -
     - -
     - 31,704 down to 16
     - -
     - strip 88 to 102 um, utilization by the outline 32.2% to 34.4%
   * - routed-single-port
     - df91827
     - GDS, whole sign-off
     - +1.27
     - 0
     - +0.046
     - 42 (23 over capacity), cleared by detailed routing
     - 0 (sign-off DRC and router checker)
     - die 4,026,761 um2, cells 251,212 um2, utilization 31.6%
   * - clean-signoff-a6da2d1
     - a6da2d1
     - make signoff from a clean checkout, 1,294 s
     - +1.27
     - 0
     - +0.046
     - 42 (23 over capacity)
     - 0
     - rev A SIGNOFF OPEN (outline goal); rev B SIGNOFF FAIL on ir, whose committed feed points were the first field's (fixed in 93fbb68); own checks pass
   * - release-93fbb68
     - 93fbb68
     - make release from a clean checkout, 2,102 s
     - +1.27
     - 0
     - +0.046
     - 42 (23 over capacity)
     - 0
     - both revisions SIGNOFF OPEN (outline goal); own checks, pin comparison, rev B scan shift and hand-off checks pass; release bars FAIL on the outline goal
   * - feed-points
     - 4df7d45
     - sign-off's rebuilt check on release 1.0's layouts
     - -
     - -
     - -
     - -
     - -
     - committed feed points equal the built ones on both revisions; a point moved by 10 um fails
   * - timing-paths
     - 86c0a7f
     - sign-off's timing checks on release 1.0's layout
     - +1.91 func, +1.27 shift
     - 0
     - +0.046
     - -
     - -
     - worst paths by mode and corner in ``paths_anhinga_sdi.txt``; setup and hold reports identical to an earlier whole run on the same routed DEF
   * - capture-hold-dr20
     - ca88235
     - Read-capture hold on 1.0's routed layout with the estimated SRAM arc; ECO stage 2 on a copy of it, global routing of its nets
     - +1.17 (flow constraints), unchanged
     - 0
     - capture paths -0.011 at ff (126 failing), +0.089 after
     - no new overflow on 314 nets
     - not routed
     - 157 delay cells (1,375 um2) added, 0 cells moved
   * - eco-trials-1-1
     - 6d3d2b3 to 96c680c
     - Release 1.1's ECO to GDS on 1.0's routed layout, sign-off with ``--only`` on the failing checks, the own clock check
     - +1.27 shift, +1.90 func
     - 0
     - +0.047
     - 17 gcell edges in the incremental route, all with free tracks
     - 0
     - 57 slew misses, 24 unclocked spare flops and a core_clk skew of 1.03 ns found and fixed; 383 cells added, 0 moved, 0 removed
   * - record-1-1
     - b98e2d0
     - whole sign-off of both 1.1 configurations with ``--record``
     - +1.27 shift, +1.90 func
     - 0
     - +0.048
     - -
     - 0
     - both SIGNOFF OPEN (outline goal); cell area 244,339 um2, utilization 32.2% routed (35.4% rev B)
   * - release-1-1-2578248
     - 2578248
     - make release from a clean checkout, 1,881 s
     - +1.27 shift, +1.90 func
     - 0
     - +0.048
     - -
     - 0
     - 1.0 base and both 1.1 revisions SIGNOFF OPEN (outline goal); own checks, pin comparison, scan shift of both 1.1 revisions and hand-off checks pass; release bars FAIL on the outline goal; a first run on 4cd8a5f stopped on the missing design description of 1.1
   * - eco-trials-1-2
     - 4e785fa to d599abc
     - Release 1.2's metal change on both 1.1 revisions to GDS, sign-off with ``--only`` on logic, layout and timing, then whole runs
     - +0.868 shift, +1.90 func
     - 0
     - +0.048
     - 2 antenna nets in the incremental route, cured by bridges
     - 0
     - IRQ_ENABLE read select at 0.797 ns with a fifth load, fixed by a spare copy of the select; two other gate assignments over the slew limit; 0 cells added, moved, removed or resized; li1 held by the GDS but not by the frozen check
   * - record-1-2
     - 295a6a2
     - whole sign-off of both 1.2 configurations, rows added to ``signoff.csv``
     - +0.868 shift, +1.90 func
     - 0
     - +0.048
     - -
     - 0
     - both pass every check but the outline goal and the then missing record rows; frozen base layers pass; 220 and 271 nets rerouted
   * - release-1-2-d599abc
     - d599abc
     - make release from a clean checkout, 2,684 s
     - +0.868 shift, +1.90 func
     - 0
     - +0.048
     - -
     - 0
     - 1.0 base, both 1.1 and both 1.2 revisions SIGNOFF OPEN (outline goal), record checks pass; own checks, SRAM ties on six layouts, mask lists, pin comparisons, scan shift and hand-off checks pass; release bars FAIL on the outline goal
   * - grade-synthesis
     - aae5d84
     - Synthesis of 1.2's RTL at 10 ns, before and after a 7.0 ns target (*100 MHz grade: synthesis at 10 ns*)
     - -2.60 before, +0.41 after (synthesized netlist)
     - -212 before, 0 after
     - -
     - -
     - -
     - 12,586 and 13,446 cells; correlator stages 9.35 and 9.26 ns to D before, 7.17 and 7.39 after
   * - grade-layout-trials
     - 3b16bfe to 0674680
     - 25 trials of the grade through stage 12, the chosen one to GDS and sign-off (*100 MHz grade: placement and global-route trials*)
     - +0.31 (chosen, global routes)
     - 0
     - +0.05
     - 343 in the first trial, 13 in the chosen
     - 0
     - scan_mode chains, the block counter's compare and misplaced SRAM ties overflowed the north margin; rows moved south with rev A's supply pins; 33.1% routed
   * - grade-arm-plans
     - 6a602a6
     - Three arm plans by window quarter through stage 12 (*Arm plan by window quarter*)
     - +0.09, +0.20, +0.12
     - -
     - +0.01, +0.05, +0.05
     - 63, 2,211, 284 against 13
     - -
     - every plan worse than the flow's own regions; not kept
   * - record-2-0
     - aee21f8
     - whole sign-off of the grade, rows added to ``signoff.csv``
     - +0.431 func, +0.456 shift
     - 0
     - +0.049
     - -
     - 0
     - every check passes but the outline goal; frozen pins, pin order and outline pass; IR 2.06%; 89.0 mW
   * - release-2-0-ccc650c
     - ccc650c
     - make release from a clean checkout, 3,204 s
     - +0.431 func, +0.456 shift (grade)
     - 0
     - +0.049
     - 13 (grade, stage 12)
     - 0
     - the grade, both 1.2, both 1.1 revisions and the 1.0 base SIGNOFF OPEN (outline goal), record checks pass; own checks, SRAM ties on seven layouts, mask lists, pin comparisons, scan shift and hand-off checks pass; release bars FAIL on the outline goal
   * - grade-revb-row-split
     - 5fd8ab2
     - The grade's flow through stage 12 with the lower row alone at 1.x's place, and with both rows there (*Rev B of the 100 MHz grade: row split and the cut*)
     - +0.49, +0.91
     - -
     - -
     - 157, 243 against 13
     - -
     - the lower row alone costs 131 tracks at the shared channel and in the strip, both rows 216 in the north margin; the lower row alone is chosen
   * - grade-revb-cut
     - a5aa20e to 2d0393d
     - rev B's stages on the grade's routed database, six routing attempts, sign-off of each kept layout
     - +0.431 func (sign-off)
     - 0
     - +0.043 to +0.047
     - 29 incremental, 7 full, 43 to 655 with 2.0's nets freed; 9 with the shared pair grown, 6 with the ties placed first
     - 0
     - the first sign-off failed IR at 3.55% on the strip's first rows; the shared pair grown with the row gave 2.21%; the ties stood 75.8 um from their pins until placed first (73.1 um); 1,014 cells moved, 36.4% routed
   * - record-2-1
     - 2d0393d
     - whole sign-off of rev B of the grade with --record, rows added to ``signoff.csv`` (taken first at 178cad7, again after the ties moved)
     - +0.431 func, +0.457 shift
     - 0
     - +0.047
     - 6 (stage 2)
     - 0
     - SIGNOFF OPEN: 30 checks pass, the outline goal of the grade's limits open; frozen logic, pins and pin order pass; IR 2.22%; 89.2 mW; 1,673 nets rerouted
   * - release-2-1-b459957
     - b459957
     - make release from a clean checkout, 3,455 s
     - +0.431 func, +0.457 shift (rev B of the grade)
     - 0
     - +0.047
     - 6 (rev B, stage 2)
     - 0
     - both grade revisions, both 1.2, both 1.1 revisions and the 1.0 base SIGNOFF OPEN (outline goal), record checks pass; own checks, SRAM ties on eight layouts, mask lists, pin comparisons, scan shift, both netlist proofs and hand-off checks pass; release bars FAIL on the outline goal for both grade revisions
   * - grade-2-2-plan-1
     - uncommitted script, after 0dda095
     - 2.2's tree stage alone on 2.0's stage-10 database: seven groups, count-based leaves, median nodes, three-repeater trunk (*The grade's clock tree*)
     - -
     - -
     - -
     - -
     - -
     - router's clock power 10.15 mW against 2.0's 10.44 mW; the strip's flops 4.6 ns from the pin; arm groups padded to the limit
   * - grade-2-2-plan-2
     - 203a399
     - tree stage trials, then make grade-2-2 to GDS with merged groups, load-sized leaves split for slew, two roots at the pin, balance from the leaves up
     - +0.17 (stage 12)
     - -
     - -0.24 (stage 12)
     - -
     - 0
     - router 9.1 mW; read capture 1.0 ns after its SRAMs; skew 0.49 ns; nets named as their drivers stopped sign-off's power check
   * - grade-2-2-plan-3
     - bb17fe4 to 9cc5d91
     - one root and a shared trunk to the corner and the channel, gates high, SRAM clocks after their capture, ECO after routing; eleven layouts to GDS with partial sign-offs
     - +0.357 to +0.655 (sign-off)
     - 0
     - +0.038 to +0.047
     - 11 (rev A)
     - 0
     - fixes for the clock slew (152.7 ps), a weak gate (0.83 ns), the shift-mode reset path (0.357 ns) and the ECO's dont_touch nets; diodes alone gave 1,499 diodes and were dropped
   * - record-2-2
     - 9cc5d91
     - whole sign-off of both 2.2 revisions with --record, rows added to ``signoff.csv``
     - +0.655 func, +0.483 shift (A); +0.726, +0.632 (B)
     - 0
     - +0.047 (A), +0.042 (B)
     - 11 (A), 32 (B)
     - 0
     - both fail only the outline goal and their power goals (87.93 and 88.11 mW against 87.0 and 87.2); clock power 8.83 and 8.89 mW against 9.93; arrivals within 0.05 ns of 2.0's by the clock check
   * - release-2-2-5049424
     - 5049424
     - make release from a clean checkout, 4,454 s
     - +0.655 func, +0.483 shift (2.2 rev A)
     - 0
     - +0.047 (A), +0.042 (B)
     - 11 (A), 32 (B)
     - 0
     - both 2.2 revisions SIGNOFF OPEN (outline and power goals), both grade, both 1.2, both 1.1 revisions and the 1.0 base SIGNOFF OPEN (outline goal), record checks pass; 2.0, 2.1 and 2.2 routed DEFs as recorded bit for bit; own checks, SRAM ties on ten layouts, mask lists, hand-off checks pass; release bars FAIL on the outline and power goals
   * - clock-check-extraction
     - ba90f97
     - Clock check of all ten routed layouts on extracted parasitics
     - -
     - -
     - -
     - -
     - -
     - means equal sign-off's within 1.1 ps on nine layouts; 2.2 rev A +0.138 ns core_clk, +0.152 ns axi_clk against 2.0 at ss, rev B +0.013 ns against rev A (listed)
   * - timing-correlation-2-2
     - 61756c3
     - timing of 2.2 rev A's routed database in the router's timer on four sets of parasitics, beside sign-off's reports (make grade-2-2-timing-correlation)
     - +0.601 func, +0.624 shift (router's extraction); +0.655, +0.487 (OpenROAD's)
     - -
     - +0.035 (router's), +0.047 (OpenROAD's)
     - -
     - -
     - the gap is the router's own extraction, not the via resistances; OpenROAD's extraction in the router's timer reads every endpoint within 5.4 ps of sign-off; ECO margins by path group
   * - release-2-2-1-e9b9ec0
     - e9b9ec0
     - make release from a clean checkout, 5,421 s (the landing check beside it for its first 11 minutes)
     - +0.655 func, +0.483 shift (2.2 rev A)
     - 0
     - +0.047 (A), +0.042 (B)
     - 11 (A), 32 (B)
     - 0
     - verdicts and figures as release 2.2; all ten routed DEFs as recorded where a digest was on record (eight), the other two recorded; clock checks on extracted wires pass with 2.2's listed misses; clock table within 1.1 ps of sign-off; release bars FAIL on the outline and power goals
   * - grade-2-3-trees
     - 6ac5ad9
     - thirteen layouts of 2.3 rev A's tree through detailed routing, extracted at ss, tt and ff (runs/grade_2_3_clock_tree.rst)
     - -
     - -
     - -
     - 7 to 22
     - 0
     - the trunk's rule on met3 and met4 moves the tree's split between corners by about 0.03 ns; repeated and split trunks go over 3.0 ns of insertion; v11's settings committed
   * - grade-2-3-6fb9a37
     - 6fb9a37
     - make grade-2-3 and grade-revb-2-3, sign-off of both, then again with --record
     - +0.609 (A), +0.603 (B)
     - 0
     - +0.046 (A), +0.048 (B)
     - 22 (A), 50 (B)
     - 0
     - first runs SIGNOFF FAIL on the outline goal (then not listed) and the record check (no rows yet); the runs with --record SIGNOFF OPEN, 30 checks pass, only the outline goal open; power 87.95 and 88.10 mW; clock checks pass at three corners with no listed miss, core_clk -0.049 ns at ff (A) and rev B +0.0097 ns on rev A at ss
   * - timing-correlation-2-3
     - 7a5375f
     - timing of 2.3 rev A's routed database in the router's timer on four sets of parasitics, beside sign-off's first run of it (make grade-2-3-timing-correlation)
     - +0.609 func (OpenROAD's extraction)
     - -
     - +0.046 (OpenROAD's)
     - -
     - -
     - OpenROAD's extraction with the constraints read after it, as 2.3's ECO times, is within 6.6 ps of sign-off for setup and 4.5 ps for hold at every endpoint
   * - release-2-3-run1-ade01ce
     - ade01ce
     - make release from a clean checkout, 6,006 s, exit 2 (not released)
     - +0.609 func, +0.670 shift (2.3 rev A)
     - 0
     - +0.046 (A), +0.048 (B)
     - 22 (A), 50 (B)
     - 0
     - both 2.3 revisions SIGNOFF OPEN (outline goal); 1.2 rev B SIGNOFF FAIL on routing, one tile's check killed by the kernel when eleven sign-offs ran side by side; every routed DEF at its recorded SHA-256; own checks, hand-off checks and clock table pass; make signoff now runs eight at a time
   * - release-2-3-2ea3196
     - 2ea3196
     - make release from a clean checkout, 7,501 s, eleven sign-offs eight at a time
     - +0.609 func, +0.670 shift (2.3 rev A)
     - 0
     - +0.046 (A), +0.048 (B)
     - 22 (A), 50 (B)
     - 0
     - all eleven sign-offs SIGNOFF OPEN (2.3 on the outline goal alone), record checks pass; every routed DEF at its recorded SHA-256; own checks, six hand-off checks and clock table pass; release bars FAIL on the outline goal
   * - revb-2-3-held-3e21a43
     - 3e21a43
     - sign-off of 2.3 rev B with its logic, pins and pin order held to 2.3 rev A's routed layout
     - +0.603 (shift)
     - 0
     - +0.048
     - -
     - 0
     - SIGNOFF OPEN on the outline goal alone; frozen logic passes; 1,033 cells moved against a goal of 9,269, 2,309 nets rerouted
   * - eco-1-3-2-4-trials
     - 3e21a43 to 7502f2e
     - six ECO layouts of 1.3 and 2.4 on each revision of 1.2 and 2.3, to routing and sign-off
     - -3.35 to +0.78 (stage's own timing)
     - -
     - -
     - -
     - 0
     - copies at their originals' places (-3.35 ns), old wires blocking pin access, rev B's chain order lost (12 undriven SCD), a spare's tied scan enable, taps at the registers (3.3 ns slew, then core_clk +0.02 ns at ss from coupling to the root and 2.4 rev B +0.0138 ns on rev A), a bufinv taken for a buffer (equiv fails on 2.4); runs/codeword_starts_1_3_2_4.rst
   * - eco-1-3-2-4-8e4e5e4
     - 8e4e5e4
     - make eco-1-3 revb-1-3 grade-2-4 grade-revb-2-4, sign-off of all four, then again with --record
     - +1.904 (1.3 A), +0.609 (2.4 A)
     - 0
     - +0.047 (1.3 A), +0.046 (2.4 A)
     - 11, 6, 22, 5 edges
     - 0
     - first runs SIGNOFF FAIL on the record check (no rows yet) with the outline goal open; the runs with --record SIGNOFF OPEN, 30 checks pass, only the outline goal open; 47 cells added to each rev A, none moved or removed; power 65.65, 65.65, 88.02 and 88.17 mW; 2.4's clock means equal 2.3's within 1 ps
   * - release-1-3-2-4-6908bf1
     - 6908bf1
     - make release from a clean checkout, 7,450 s, fifteen sign-offs eight at a time
     - +0.609 func, +0.644 shift (2.4 rev A)
     - 0
     - +0.046 (A), +0.047 (B)
     - 22 (A), 5 (B) edges
     - 0
     - all fifteen sign-offs SIGNOFF OPEN (1.3 and 2.4 on the outline goal alone), record checks pass, the lock check not applicable in the clone; every routed DEF at its recorded SHA-256; own checks, six hand-off checks and clock table (within 1.1 ps) pass; release bars FAIL on the outline goal

Records
-------

* *Sizing MARKER_TAPS from the first synthesis*: MARKER_TAPS set to 32.
* *First placement on the architecture's outline*: the first placement.
* *Floorplan trials at the specification's 42%*: why 42% does not route.
* *Rev A to GDS and the whole sign-off run*: the routing fixes and the whole
  sign-off run, also from a clean checkout.
* *Rev B: the decoder's strip cut off rev A*: the scripted change and its
  sign-off.
* *Deinterleaver on port 0 of its SRAMs*: the RTL change for single-port banks,
  before the layout follows it.
* *West-arm density, with and without a placement plan*: what the arm routes
  at, on the first field.
* *Single-port field: floorplan trials at global routing*: the outline model
  on the revised field, the trials that led to the kept layout, and its
  sign-off figures.
* *Release 1.0*: the release run and its verdicts.
* *Supply feed points held to the routed layouts*: the built feed points
  and sign-off's rebuilt check of the committed ones.
* ``paths_anhinga_sdi.txt``: the worst setup and hold path of each mode and
  corner in the timing-paths run, written by ``scripts/path_excerpt.py``.
* *Read capture against the SRAM's rising edge*: the estimated arc, the hold
  that it shows on 1.0, and the ECO stage that repairs it.
* *Release 1.1: the ECO on 1.0's routed layout*: the ECO's stages, the faults
  its first trials found, and the kept layout's figures.
* *Release 1.1*: the release run and its verdicts.
* ``paths_anhinga_sdi_1_1.txt``: the worst setup and hold path of each mode and
  corner of 1.1 rev A in the release 1.1 run.
* *Release 1.2: the metal-only ECO on 1.1's spare cells*: the spares used,
  the tapped nets' slews, the trials, the figures of both revisions and the
  cells that 1.1's legalizer moved.
* ``masks_1_2_reva.rst`` and ``masks_1_2_revb.rst``: the GDS layers that 1.2
  changes against 1.1 in each revision, written by ``scripts/mask_list.py``.
* *Release 1.2*: the release run and its verdicts.
* ``paths_anhinga_sdi_1_2.txt``: the worst setup and hold path of each mode and
  corner of 1.2 rev A in the release 1.2 run.
* *100 MHz grade: synthesis at 10 ns*: the correlator's adder depth and the
  fan-out paths by path group, before and after the synthesis target period.
* *100 MHz grade: placement and global-route trials*: the grade's layout
  settings, the trials behind them, and the arm plans by window quarter.
* *Release 2.0*: the release run and its verdicts.
* *Rev B of the 100 MHz grade: row split and the cut*: the stage-12 trials of
  the two row splits, the cut's stages, the routing attempts, the IR fix, the
  ties and the result against 2.0 rev A.
* *Release 2.1*: the release run and its verdicts.
* ``paths_anhinga_sdi_revb_100mhz.txt``: the worst setup and hold path of each
  mode and corner of rev B of the grade in the release 2.1 run.
* ``paths_anhinga_sdi_100mhz.txt``: the worst setup and hold path of each mode
  and corner of the grade in the release 2.0 run; ``paths_anhinga_sdi_1_2.txt``
  is written again from the same run.
* *The grade's clock tree (release 2.2)*: 2.0's tree by level, the three tree
  plans with their figures and causes, the fixes of plan 3, and the result of
  both revisions against 2.0 and 2.1.
* ``clock_levels_2_2.txt``: the clock trees of 2.0 and 2.2 rev A by level at
  their tree stage and routed, with the router's and sign-off's power.
* ``paths_anhinga_sdi_100mhz_2_2.txt`` and
  ``paths_anhinga_sdi_revb_100mhz_2_2.txt``: the worst setup and hold path of
  each mode and corner of both 2.2 revisions in their runs of record
  (9cc5d91).
* *Release 2.2*: the release run and its verdicts.
* *Clock check on extracted parasitics*: why the clock check's extractor is
  OpenROAD's, its agreement with sign-off on nine layouts, and the misses of
  2.2 that it finds, with their causes.
* ``clock_arrivals.txt``: the clock check's mean arrivals of every layout
  beside sign-off's (``make clock-arrival-table``).
* *Timing correlation of 2.2 rev A with sign-off*: the flow's timing of the
  released layout on the router's extraction, with and without the via
  resistances, and on sign-off's extraction, beside sign-off's reports, the
  cause of the gap and the margin that an ECO must take.
* ``timing_correlation_2_2.txt``: the tables of that run, written by ``make
  grade-2-2-timing-correlation``.
* *Release 2.2.1*: the release run, its verdicts and the digest of every
  released routed DEF.
* *The grade's clock tree set on extracted wires*: release 2.3's trunk and root
  delays, each layout of the iteration with its arrivals at three corners, the
  ECO on OpenROAD's extraction, its margin and what was not run.
* ``timing_correlation_2_3.txt``: the tables of the timing correlation of 2.3
  rev A, written by ``make grade-2-3-timing-correlation``.
* *First release run of 2.3*: the release run of ade01ce, which one sign-off
  killed for lack of memory failed.
* *Release 2.3*: the release run of 2ea3196 (tag v2.3), its verdicts and the
  digest of every released routed DEF.
* *Codeword starts after a FRAME write (releases 1.3 and 2.4)*: the fault, the
  repair in the RTL and bench, the ECO on each revision of 1.2 and 2.3, the six
  layouts that went wrong, and the figures against 1.2 and 2.3.
* ``paths_anhinga_sdi_1_3.txt`` and ``paths_anhinga_sdi_100mhz_2_4.txt``: the
  worst setup and hold path of each mode and corner of 1.3 rev A and 2.4 rev A
  in their runs of record (8e4e5e4).
* *Releases 1.3 and 2.4*: the release run of 6908bf1 (tags v1.3 and v2.4), its
  verdicts and the digest of every released routed DEF.
* ``clock_arrivals.txt`` is written again from that run, with the four new
  layouts.
* *Hand-off of 1.3 and 2.4 alone*: the hand-off reduced to the four layouts
  with the repair, the pin comparison's outline check, and the release run of
  ccdb2cf, whose digests, figures and clock arrival table equal those of
  release 1.3 and 2.4's run.
