The grade's clock tree (release 2.2)
====================================

Release 2.2 replaces the grade's stock clock tree with one planned from the floorplan. Synthesis,
floorplan, scan and placement are 2.0's: ``make grade-2-2`` starts from the grade's stage-10
database and runs its own tree stage (``flow/11_clock_plan.tcl``), the grade's routing stages, an
ECO on the extracted wires (``flow/13_eco.tcl``) and the finish, in ``build/grade_2_2``. Rev B is
2.1's rev B script on that layout (``make grade-revb-2-2``). Every run below was made on 2026-12-26
at eight threads. Power is sign-off's at tt with the bench's workload unless a line says the router's,
which is the place-and-route tool's report on placement estimates at tt, where every clock net
toggles each cycle.

2.0's tree
----------

The grade's tree is one call of the tree builder with a root buffer, ``clkbuf_4``, ``_8`` and
``_16``, 0.25 ns of skew and 0.2 ns of sink slew. By level (``runs/clock_levels_2_2.txt``, the first
and third tables):

=====================================  ======================================================
Item                                   2.0
=====================================  ======================================================
core_clk buffers                       621 (484 ``clkbuf_4``, 44 ``clkbuf_8``, 93 ``clkbuf_16``)
Levels                                 12; 529 leaves of 8.8 flops each
Shared root (clock check)              2 ``clkbuf_16``, 1.018 ns at ss, the first reaching
                                       974 um to the die's middle
Mean arrival at the flops (ss/tt/ff)   core_clk 3.898, 2.240, 1.545 ns; axi_clk 4.083, 2.210,
                                       1.467 ns; core_clk skew 0.094, 0.066, 0.057 ns
Router's clock power, tree stage       10.44 mW core_clk (3.86 in levels 1 to 10, 6.58 in the
                                       leaves), 0.17 mW axi_clk
Sign-off's clock power, routed         9.93 mW: leaves 6.72 (2.55 internal, 4.17 switching),
                                       upper tree 3.03 (1.22, 1.81), gates 0.05, axi_clk 0.13
=====================================  ======================================================

The leaves hold the flops' clock pins (1.78 fF each, 4,740 flops) and about 36 mm of wire, so most
of their power cannot go. Each ``clkbuf`` costs a fixed energy a cycle whatever its load in the
kit's tables (``clkbuf_4`` 44 fJ, ``_8`` 85 fJ, ``_16`` 170 fJ at tt), and the sign-off slew limit
of 150 ps at tt allows a ``clkbuf_4`` leaf about 45 fF, which is 9 to 13 flops with their wire. The
saving therefore had to come from the upper tree's 92 buffers and their 24 mm of wire.

Plans
-----

Each plan was judged at the tree stage by the router's clock power, the arrivals and skew, and the
flow's timing, and the better ones at global route and by sign-off. The tree stage's trials ran
alone on the grade's stage-10 database in a scratch folder, on states of ``flow/11_clock_plan.tcl``
between commits 0dda095 and bb17fe4.

Plan 1 followed the draft: the seven register groups of the plan (window, correlator, peak select,
lock machine, aligner, register block, deinterleaver with the banks' gates), leaves of at most ten
flops, ``clkbuf_8`` branches, ``clkbuf_16`` nodes at the median of their loads, and a trunk of three
repeaters through the arm's corner and the north margin to a hub at the foot of the shared channel.
The router read 10.15 mW for core_clk, 0.3 mW under 2.0, and the strip's flops came 4.6 ns after
the pin at ss. Window and correlator flops are interleaved all over the arm, so their two trees
each spanned the arm and their wire was counted twice. The deinterleaver's flops spread along the
2.8 mm strip, and nodes at the median of loads put the group's root at x = 2,509 um, so its tree
doubled back three times. Five of the six arm groups took the limit of 12 pads and still arrived early.

Plan 2 merged the groups that share an area (datapath for window and correlator, detection for
peak select and lock machine), sized leaves by their estimated load and split every leaf whose
flops saw more slew than the limit, put each node at the middle of its loads, gave the strip
``clkbuf_16`` branches, one for each quarter, under a west and an east node, and drove the arm and
the strip from two root buffers at the pin. The tree was then balanced from the leaves up, with
``clkbuf_1`` pads in front of every subtree that came early against its siblings. The router read
9.1 mW, but the layout (run 2, commit 203a399) failed in three ways. The read capture flops came
1.0 ns after their SRAMs, because each capture gate drove ten leaves over 400 um and the repair
buffered the gated nets, so the read capture's hold against the SRAM's rising edge missed by
0.24 ns. A clock gate's subtree has a stage more than a branch's, and balancing padded whole groups
after it, so skew at ss was 0.49 ns against 2.0's 0.09 ns. And the plan named each net after its
driver, which sign-off's netlist reader refuses, so its power check could not run. Its clocks check
also read a mean arrival 0.93 ns below the clock check's, which we put down to the same names and
did not pursue once the nets were renamed.

Plan 3 is the release. One root buffer at the pin drives a trunk through the arm's south-east
corner to a repeater in the north margin above the shared channel, which drives the strip's west
and east nodes. The arm's group roots hang on a second repeater that taps the trunk in the corner.
The part of the tree that every flop shares thus runs from the pin to the corner, and the arm's
detour stands in for most of the delay that would otherwise balance it against the strip. The
gates of the arm's groups hang on that repeater, above their groups, and come early, so pads bring
them level. Each bank's own gate and its capture gate stand side by side at the capture flops and
hang on the strip node beside the branches. Where a gate's output slews over 0.45 ns at ss, a
``clkbuf_16`` branch goes in behind it. Each bank's SRAM clock is padded until it is no earlier
than its latest capture flop. The shared root delay is chosen last, by trial of six cells at the
slow and fast corners. Nets are named apart from their drivers.

At the tree stage (trial 15) the router read 9.22 mW. The first layouts of plan 3 met timing at
sign-off but failed three limits, each with a cause and a fix:

=========  ====================================================  ====================================
Run        Sign-off miss                                         Fix
=========  ====================================================  ====================================
3          Flop clock slew 152.7 ps at tt on 9 pins, and the     Leaves split above 0.205 ns at ss
           lock machine's list gate driving 27 leaves at         (was 0.21); a branch behind any
           0.83 ns slew at ss; data nets in the arm detoured     gate that slews over 0.45 ns; an
           by the router to 0.92 ns of slew                      ECO on the extracted wires
4          Setup 0.357 ns in the shift mode, on the reset        The ECO repairs setup below
           port's path to the core registers, timed by           0.48 ns, later 0.6 ns (below)
           set_max_delay
8 to 11    The ECO could not reroute planned clock nets and      The ECO lifts dont_touch for the
           cells under dont_touch, and its new wires left one    reroute alone, and repairs its new
           antenna violation on a clock branch                   wires' antennas as the routing
                                                                 stages do
=========  ====================================================  ====================================

Keeping the antenna repair to diodes alone (runs 5 and 6) put 1,499 diodes into rev A, where the
router's own repair adds 61 diodes, 19 repeaters and 16 gates whose outputs stay open (rev B adds 3
diodes and 2 gates). We kept the
router's repair, and the integration notes say why a gate serves.

Rev B's first sign-off read 0.384 ns on the same reset path into the ``dec_*`` registers in the
shift mode, where the ECO's timing had read 0.52 ns. The ECO now repairs setup below 0.6 ns in both
revisions, and a setup repair is followed by a load repair with a 10% margin, because sizing for
setup had loaded bank 1's lower SRAM output to 29.2 fF against its 27.6 fF limit.

The result
----------

The layouts of record are those of commit 9cc5d91 (``make grade-2-2`` and ``make
grade-revb-2-2``), signed off with ``--record`` into ``build/signoff-runs/grade_2_2`` and
``grade_revb_2_2``. Both fail only the outline goal of the grade's limits and their own power goals,
which the pending list carries. The clock check's figures are from ``make grade-2-2-own-checks``
and ``make grade-revb-2-2-own-checks`` on the same layouts. At the time the check read placement
estimates. Release 2.2.1 moved it onto the extracted wires, where it equals sign-off's figures
within 1.1 ps: 2.2 misses 2.0's means at ss and rev B misses rev A's, the insertion below the
shared root is 2.951 ns in 2.0 and 2.972 ns in 2.2 rev A, and the skew at ss is 0.222 and
0.539 ns (*Clock check on extracted parasitics*). The rows marked "clock check" below are the
estimates of the 2.2 run.

===================================  ==========================  ==========================  ==========================
Figure                               2.0 / 2.1                   2.2 rev A                   2.2 rev B
===================================  ==========================  ==========================  ==========================
core_clk buffers, levels             621, 12                     602 (60 ``clkbuf_1``), 15   as rev A
Leaves                               529 of 8.8 flops            496 of 9.6 flops            as rev A
Shared root (clock check, ss)        1.018 ns in 2 cells         1.091 ns in 3 cells         as rev A
Insertion below it (clock check,     2.880 ns                    2.795 ns                    2.794 ns
ss)
core_clk mean, ss/tt/ff (clock       3.898, 2.240, 1.545 ns      3.886, 2.207, 1.500 ns      3.885, 2.207, 1.500 ns
check)
axi_clk mean, ss/tt/ff (clock        4.083, 2.210, 1.467 ns      4.083, 2.213, 1.467 ns      4.083, 2.213, 1.467 ns
check)
core_clk skew, ss/tt/ff (clock       0.094, 0.066, 0.057 ns      0.411, 0.213, 0.138 ns      0.420, 0.218, 0.143 ns
check)
core_clk mean, ss/tt/ff (sign-off)   3.938, 2.223, 1.491 ns      4.076, 2.259, 1.468 ns      4.090, 2.266, 1.473 ns
Clock power, sign-off                9.93 mW (2.1: 9.97)         8.83 mW                     8.89 mW
Leaves, upper tree, gates, axi_clk   6.72, 3.03, 0.05, 0.13 mW   6.35, 2.26, 0.08, 0.14 mW   -
Power at tt                          89.04 / 89.18 mW            87.93 mW (goal 87.0)        88.11 mW (goal 87.2)
Setup at ss, func / shift            +0.431 / +0.456 ns          +0.655 / +0.483 ns          +0.726 / +0.632 ns
Hold, worst corner                   +0.049 / +0.047 ns          +0.047 ns                   +0.042 ns
Flop clock slew at tt                104 ps                      149 ps (limit 150)          148 ps
IR drop                              2.06 / 2.22%                1.72%                       2.02%
Global-route overflow                13 / 6 tracks               11 tracks on 11 edges       32 tracks on 24 edges
Cells moved, nets routed again       - / 1,014, 1,673            -                           1,051, 3,063
DRC, LVS, antennas                   clean                       clean                       clean
===================================  ==========================  ==========================  ==========================

The tree saves 1.10 mW of clock power in rev A: 0.77 mW in the upper tree, of which 0.62 mW is the
internal power of 28 ``clkbuf_16`` and 22 ``clkbuf_8`` in place of 93 and 44, and 0.37 mW in 33
fewer leaves. The 2.0 mW goal is missed by 0.93 mW in rev A and 0.91 mW in rev B. The leaves hold
72% of the clock power in 2.2, and their flops, wire and slew limit fix it, as the first part shows.
The upper tree's wire did not shrink (25.0 mm against 23.8 mm routed), because the branches must
still reach every leaf and the trunk crosses the die to the strip.

Setup gained 0.22 ns in the functional mode at ss, from the shared root and from the ECO, whose
repairs also reached the shift-mode reset paths. The mean arrivals stay within 0.05 ns of 2.0's by
the clock check, core_clk at ff by the narrowest margin (-0.045 ns), and rev B equals rev A to
within 1 ps. Sign-off's extracted arrivals differ more: core_clk comes 0.138 ns later than 2.0's at
ss and 0.023 ns earlier at ff, because the planned trunk's long met3 and met4 wires weigh more in
extraction than in the placement estimate with which the root delay was chosen. The skew rose to
0.41 ns, within the clock check's 0.6 ns and sign-off's port-register limits (0.34 ns of 0.5 ns at
ss in rev A, 0.24 ns in rev B), since the gated subtrees keep a stage more than their neighbours.

What went unchecked or failed
-----------------------------

* The power goals of both revisions (pending).
* Insertion below the shared root was 2.880 ns in 2.0 by the same measure, so the 3.0 ns target,
  which took 2.0's as 3.90 ns, was met by both trees. The measure counts the chain of single-load
  buffers from the pin. 2.2's is 0.085 ns shorter than 2.0's. On extracted wires (release 2.2.1)
  2.2's is 2.972 ns and 2.0's 2.951 ns, so 2.2's is not shorter, and the target is met by 28 ps.
* The root delay holds the clock check's means on placement estimates, not on extraction; a top
  that balanced its trees to 2.0's hand-off views sees core_clk 0.14 ns later at ss from 2.2's
  (integration notes). On extraction the clock check finds the same (release 2.2.1).
* The flop clock slew at tt stands at 149 ps against sign-off's 150 ps.
* The tree stage's trials of plans 1 and 2 ran on uncommitted states of the script, and only the
  layouts of run 2 and later were made from commits.
