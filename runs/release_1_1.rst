Release 1.1
===========

Release 1.1 is commit 2578248, which the tag v1.1 marks. ``make release`` ran on
a clean checkout of it, with an empty home folder and a fresh build folder, in
1,881 s. The run did the following, in order:

* release 1.0 from synthesis to rev A's GDS;
* the ECO on 1.0's routed layout (the patched copy, its synthesis, the three
  ECO stages, GDS) and rev B 1.1 cut from it;
* the sign-off runs of the 1.0 base and of both 1.1 configurations, side by
  side, then the floorplan checks of the base and the own checks of both 1.1
  revisions;
* the hand-off views of both 1.1 revisions and their check;
* the sign-off command's release bars on both 1.1 configurations.

Every step ran. The figures of all three sign-off runs equal the recorded ones
(``runs/signoff.csv``, checked by the sign-off command's record check), so
1.0's layout came out bit for bit and 1.1's equals the layout of the recorded
runs.

======================================  ======================================================
Step                                    Verdict
======================================  ======================================================
Sign-off of the 1.0 base                SIGNOFF OPEN: 30 checks pass, the outline goal is open
Sign-off of 1.1 rev A                   SIGNOFF OPEN: 31 checks pass, the outline goal is open
Sign-off of 1.1 rev B                   SIGNOFF OPEN: 31 checks pass, the outline goal is open
Floorplan and flow checks of the base   pass (utilization listed), after refusing their bad inputs
1.1 rev A: scan shift                   PASS, 8 chains, after refusing a cut chain, the
                                        synchronizer in the path and a short spare list
1.1 rev A: clock check, three corners   PASS (core_clk skew 0.264 ns at ss, as in 1.0)
1.1: four-state reset runs              PASS, after refusing checks from reset
1.1 rev B: pin comparison               PASS (135 north, 81 west, 2 notch, 2 supply identical,
                                        66 south moved north by 27.2 um in order)
1.1 rev B: scan shift                   PASS, 8 chains
Hand-off check, both revisions          PASS, after refusing an abstract without ``rng_strobe``
Release bars, 1.1 rev A and rev B       SIGNOFF FAIL on the outline goal alone
======================================  ======================================================

Figures of 1.1 rev A, from its sign-off run::

    setup func ss +1.902 ns, shift ss +1.270 ns (axi_rst_n's 6 ns input bound)
    hold +0.048 ns (ff, both modes), IR drop 1.40% (25.2 mV), power 65.6 mW
    cells_added 383, cells_moved 0, cells_removed 0, nets_rerouted 789
    frozen: placement, pins, pin_order, outline pass; equiv with the resynthesized RTL passes

Rev B 1.1 (``make revb-1-1``) runs rev B's script, ``eco/revb.tcl``, on 1.1 rev
A's routed database. It moved 71 cells (none of them spares) and routed 155
nets again, with hold +0.048 ns and IR drop 1.41%. Its utilization is 35.4%
against 48% by ``scripts/utilization.py`` (record-1-1 run in *Runs*). The worst path of every mode and corner of
1.1 rev A is in ``paths_anhinga_sdi_1_1.txt``, written from this run.

A first clean run, on commit 4cd8a5f, failed: ``make eco`` built the layout but
not the patched copy's design description and synthesis, which existed in the
working build folder from earlier steps, so both 1.1 sign-off runs stopped at
once on the missing design description. ``make eco`` now builds both (commit
2578248), and the run above followed.
