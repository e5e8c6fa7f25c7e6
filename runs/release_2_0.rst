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


Figures against the grade's targets
-----------------------------------

The grade's figures in this run, beside the targets of its locked limits and
the specification's section *100 MHz grade*, which derives the budgets:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Target
     - Figure in the run
   * - core_clk setup at 10.0 ns, ss, 0.4 ns uncertainty, 5% derates
     - +0.431 ns func, a correlator stage (``segment[105]`` to ``score[35]``)
   * - Shift mode setup at 40 ns, ss
     - +0.456 ns, the 6 ns input bound of ``axi_rst_n``, not a register path
   * - Hold, every corner, 50 ps uncertainty
     - +0.049 ns at ff, in both modes
   * - Read capture hold against the SRAM's rising edge (DR-20)
     - included in the hold above, since every layout stage and sign-off read the estimated SRAM view
   * - axi_clk at 20.0 ns, port budgets (slot 4.5, AXI and irq 9.0, dec 4.0, rng 3.6 ns)
     - timed in the same run against the mean clock arrival, all met
   * - Throughput, marker-detect latency
     - 1.0000 symbol per cycle in the bench's workload at 10 ns, and 7 cycles at every strobe of every run
   * - Function as 1.2, cycle for cycle
     - 12 runs pass on the RTL and both netlists, and 4,728 registers pair with 1.2's RTL
   * - Scan, clock gating, coverage, mutants
     - 8 chains shift intact, clock gates proved, coverage passes, 28 of 30 and 19 of 20 mutants caught
   * - Static IR drop per rail, SRAMs at 5.4 mW
     - 2.06% (37.0 mV), fed at the assumed met5 crossings
   * - Routing layers, DRC, LVS, antennas
     - met1 to met4 with the supply pins on met4, 0 DRC, LVS clean, 0 antenna, 0 router violations
   * - Cells, at most 74,000 synthesized
     - 13,446 synthesized (13,438 by sign-off's count)
   * - Utilization, 42%
     - 33.1% routed, by ``scripts/utilization.py``
   * - Global routing before detailed routing, no overflow
     - 13 tracks on 13 gcell edges, one each, in the west arm, cleared by detailed routing

The design is not signed off against the specification. The utilization and
outline targets stay missed for rev A's reasons (the specification's section
*Floorplan*), and the global route before detailed routing keeps its small
overflow in the west arm. SRAM timing and power rest on the kit's
typical-only SRAM view, and the read capture's hold on an estimated arc, so
those figures are estimates.

What was not run: 1.0's rev B sign-off (``make revb-signoff``), as in 1.2's
release; it is built for the tie check only.

How the grade is built
----------------------

The grade's RTL is release 1.2's patched copy, unchanged. ``make grade-source``
copies ``build/eco_1_2/src`` into ``build/grade/src`` and applies the patches in
``grade/``, of which there are none. After that step each module of the grade
stands whole in ``build/grade/src/rtl/``. It is ``rtl/`` with ``eco/rtl.patch``
(release 1.1, on ``core_regs.sv``, ``lock_fsm.sv`` and ``anhinga_sdi.sv``) and
``eco/rtl_1_2.patch`` (release 1.2, on ``core_regs.sv``) applied, and every other
module is the file in ``rtl/``. ``make grade-design`` derives the grade's design
description from the locked one (G-3), and ``make grade`` runs the flow of
``flow/`` into ``build/grade`` with the settings of ``grade/grade.mk``:

* synthesis to a 7.0 ns target period, which restructures the correlator's
  adders between the same registers (G-1, *100 MHz grade: synthesis at 10 ns*);
* the layout constraints ``flow/anhinga_sdi_100mhz.sdc`` over
  ``constraints/func_100mhz.sdc``, with ``scan_mode`` timed from the clock edge;
* both SRAM rows moved south into rev B's strip, the lower by 13.8 um and the
  upper by 6.9 um, which widens the central strip and the north margin, with
  the supply pins kept at rev A's;
* routability-driven global placement with the SRAM ties held, 30% of met2 held
  back at global routing, and a full global route after the last repairs;
* release 1.1's twelve spare clusters, placed by the flow before repair;
* the estimated SRAM view in every layout stage, for the read capture's hold
  (DR-20).

*100 MHz grade: placement and global-route trials* gives the trials behind
these settings. The grade's configuration (``signoff/anhinga_sdi_100mhz.toml``)
includes its locked limits, holds pins, pin order and outline to 1.2 rev A's
routed layout with a frozen table (G-2), and compares its committed feed
points with the layout's.
