100 MHz grade: synthesis at 10 ns
=================================

The grade is release 1.2's RTL synthesized again against the grade's functional constraints
(``constraints/func_100mhz.sdc``, core_clk at 10.0 ns). We judged it on the synthesized netlist
before any floorplan work, as the design review asks for the correlator (G-1). Slack here is the
synthesis timing report: ideal clocks, wire loads by fan-out, the netlist as built and before any
repair or buffering, at ss_100C_1v60 with the constraints' 0.4 ns uncertainty and 5% derate.

Both runs read the same RTL (release 1.2's patched copy), the same script and libraries. The
*before* run is the synthesis of releases 1.0 to 1.2, only with the grade's constraints. The *after*
run gives synthesis a target period of 7.0 ns for every clock, in place of the constraints' clocks,
which is the grade's setting (``GRADE_SYNTH_PERIOD`` in ``grade/grade.mk``). Run on the working
tree before the first grade layout, 2026-12-26.

Cause
-----

With the clock at 10 ns, synthesis built both correlator stages as ripple adders of ``fa_1`` cells,
the structure that the 1.0 base's sign-off showed failing at 10 ns. ``segment[309]`` to
``score[106]`` was 0.62 ns of clock-to-output, two ``fa_1`` sums, a ``nor2b`` and six ``fa_1``
carries, 9.35 ns to the D pin. Synthesis reported the clock met with 6 ps to spare by its own layout
estimate, so it had no reason to build a faster adder. Every later step, scan muxes, wire and the
clock tree, then comes on top of 8.7 ns of cells.

Fix
---

A tighter target period is the synthesis setting that restructures the adders between the same
registers. At 7.0 ns the score stage is an ``and2``, ``o21ai`` and ``nand2`` lookahead on the low
bits, one ``fa_1`` sum, five carries in the larger ``fa_2`` and an ``o21ai``/``nand2`` select at the
top, 7.17 ns to the D pin, and the segment stage comes to 7.39 ns. That is about 6.6 ns of cells per
stage against the 8.0 ns budget. No register was added, removed or moved (the register policy keeps
every register, 4,716 in both runs).

========================================  ===================  ===================
Path group                                Before: worst slack   After: worst slack
                                          ns (failing ends)     ns (failing ends)
========================================  ===================  ===================
Into the core registers (marker_count)    -2.60 (6)             +0.48 (0)
``align_valid`` to the block counter      -2.40 (12)            +1.05 (0)
Core registers to the lock machine        -2.35 (3)             +0.83 (0)
Inside the lock machine                   -2.30 (134)           +0.41 (0)
Peak select to the lock machine           -0.32 (4)             above +4 (0)
Segment sums to scores                    -0.08 (2)             +2.12 (0)
Other paths into the deinterleaver         0.00 (0)             +1.77 (0)
Window to segment sums                    +0.01 (0)             +1.90 (0)
Scores to peak select                     +1.22 (0)             +1.80 (0)
Inside the peak select                    +1.58 (0)             +2.77 (0)
Every other path                          +2.36 (0)             +2.45 (0)
========================================  ===================  ===================

=======================  =========  =========
Figure                   Before     After
=======================  =========  =========
Cells                    12,586     13,446
Worst slack, ns          -2.60      +0.41
Failing endpoints        161        0
Score stage, ns to D     9.35       7.17
Segment stage, ns to D   9.26       7.39
=======================  =========  =========

Other settings tried on the same netlist, from the same run set:

=====================================  ======  ===========  ====================
Setting                                Cells   Worst slack  Correlator, ns to D
=====================================  ======  ===========  ====================
Target period 8.0 ns                   13,046  -0.89        7.97 / 8.19
Target 7.5 ns, built for speed         13,358  -0.09        7.80 / 7.72
Target period 7.0 ns (chosen)          13,446  +0.41        7.17 / 7.39
Target 7.0 ns at high effort           13,378  +0.14        7.23 / 7.40
Built for speed, free period           19,324  +2.45        5.44 / 5.78
=====================================  ======  ===========  ====================

Building for speed without a period took the correlator to 5.4 ns for 54% more cells, which the
west arm, already at 65% density, has no room for. Of the targets tried, 7.0 ns was the loosest that left no
failing endpoint.

The fan-out paths that the review names, ``align_valid`` into the block counter and the core
registers into the lock machine, pass at 7.0 ns without a register copy. The layout showed the
long path to the block counter (see *100 MHz grade: placement and global-route trials*), and a
copy of the codeword-length register placed beside the counter was tried there and dropped.

What this does not show: these slacks have no wire, no scan mux and no clock tree. The grade's
placement, route and sign-off figures are in the layout and release records.
