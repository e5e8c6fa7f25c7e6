Release 1.2
===========

Release 1.2 is commit d599abc, which the tag v1.2 marks. ``make release`` ran
on a clean checkout of it, with an empty home folder and a fresh build folder,
in 2,684 s (exit 2, from the release bars). The run did the following, in
order:

* release 1.0 from synthesis to rev A's GDS, and 1.0's rev B;
* release 1.1: the ECO on 1.0's routed layout and rev B 1.1 cut from it;
* release 1.2: the patched copy and its synthesis, and the metal change on 1.1
  rev A and on 1.1 rev B;
* the sign-off runs of the 1.0 base, both 1.1 revisions and both 1.2 revisions,
  side by side, then the floorplan checks of the base, the own checks of every
  revision, the SRAM tie check of all six layouts and the 1.2 mask lists;
* the hand-off views of both 1.2 revisions and their check;
* the sign-off command's release bars on both 1.2 configurations.

Every step ran. The figures of all five sign-off runs lie within the recorded
ones (``runs/signoff.csv``, held by the sign-off command's record check), so
the 1.0 and 1.1 layouts rebuilt by the run are the released ones. The mask
lists that the run wrote equal the committed ``masks_1_2_reva.rst`` and
``masks_1_2_revb.rst``.

======================================  ======================================================
Step                                    Verdict
======================================  ======================================================
Sign-off of the 1.0 base                SIGNOFF OPEN: 30 checks pass, the outline goal is open
Sign-off of 1.1 rev A and rev B         SIGNOFF OPEN: 31 checks pass, the outline goal is open
Sign-off of 1.2 rev A and rev B         SIGNOFF OPEN: 31 checks pass, the outline goal is open
Floorplan and flow checks of the base   pass (utilization listed), after refusing their bad inputs
Scan shift, every 1.1 and 1.2 netlist   PASS, 8 chains, after refusing a cut chain, the
                                        synchronizer in the path and a short spare list
Clock check, 1.1 and 1.2 rev A          PASS at three corners (core_clk skew 0.264 ns at ss)
Four-state runs, 1.1 and 1.2            PASS; 1.2's after refusing the copy without bit 4's
                                        clear during reset
Pin comparison, 1.1 and 1.2 rev B       PASS (135 north, 81 west, 2 notch, 2 supply identical,
                                        66 south moved north by 27.2 um in order)
SRAM port-1 ties, six layouts           PASS, 8 SRAMs and 88 pins each, after refusing a copy
                                        with one ``clk1`` tie-low
1.2 mask lists, rev A and rev B         PASS, 8 of 54 layers changed (mcon to met4), no base
                                        layer, after refusing 1.1 against 1.0
Hand-off check, both 1.2 revisions      PASS, after refusing an abstract without ``rng_strobe``
Release bars, 1.2 rev A and rev B       SIGNOFF FAIL on the outline goal alone
======================================  ======================================================

Figures of the sign-off runs::

                         1.2 rev A    1.2 rev B    1.1 rev A    1.1 rev B    1.0 base
    setup func ss        +1.902 ns    +1.902 ns    +1.902 ns    +1.902 ns    +1.910 ns
    setup shift ss       +0.868 ns    +0.880 ns    +1.270 ns    +1.270 ns    +1.273 ns
    hold, worst          +0.048 ns    +0.048 ns    +0.048 ns    +0.048 ns    +0.046 ns
    IR drop, worst rail  1.40%        1.41%        1.40%        1.41%        1.38%
    power                65.6 mW      65.6 mW      65.6 mW      65.6 mW      65.3 mW
    cells added          0            0            383          0            -
    cells moved          0            0            0            71           -
    cells removed        0            0            0            0            -
    cells resized        0            0            -            -            -
    nets rerouted        220          271          789          155          -

The frozen check of both 1.2 revisions passes on base layers, pins, pin order
and outline, and equivalence with the resynthesized 1.2 RTL passes. The 1.2
shift setup is the ``axi_rst_n`` bound into the IRQ_ENABLE[4] flop
(``paths_anhinga_sdi_1_2.txt``, written from this run's 1.2 rev A sign-off; its
header names the scratch folder of the clean checkout). The ERROR lines in the
run's log are those of the refused bad inputs that each own check shows first.

The 31 passing checks of each 1.2 revision include DRC with no violation, LVS
and the antenna check.

How 1.2 is built
----------------

Release 1.2 is made without touching 1.0 or 1.1. The RTL, bench and four-state
patches in ``eco/`` (``*_1_2.patch``) go on top of 1.1's patched copy (``make
eco-1-2-source``), and the two stages in ``eco/release_1_2/`` run on the routed
database of each 1.1 revision (``make eco-1-2`` for rev A, ``make revb-1-2`` for
rev B). ``make revb-1-1`` and ``make revb`` build 1.1's and 1.0's rev B. Each
configuration (``signoff/anhinga_sdi_1_2.toml``,
``signoff/anhinga_sdi_revb_1_2.toml``) has the same limits as 1.0, is frozen on
base layers, pins, pin order and outline against the same 1.1 revision, and has
goals of no cell added, removed, moved or resized. ``make mask-list-1-2`` writes
the layers that differ from 1.1 into ``masks_1_2_reva.rst`` and
``masks_1_2_revb.rst``: mcon, met1 to met4 and their vias, in both revisions.
*Release 1.2: the metal-only ECO on 1.1's spare cells* records the stages and
their trials.
