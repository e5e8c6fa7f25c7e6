Clock check on extracted parasitics
===================================

Until release 2.2 the project's clock check timed every routed layout on wire
parasitics estimated from placement. It passed 2.2 rev A within 0.05 ns of
2.0's mean arrivals, while sign-off's extraction of the same layouts read
``core_clk`` 0.138 ns later at ss. We moved the check onto each layout's
extracted wires, compared it with sign-off on all nine signed-off layouts, and
listed what it then finds.

Which extractor
---------------

The first trial extracted each corner inside the clock report with the
router's own extractor, the corner's rules and the kit's via resistances (an
uncommitted state of ``scripts/clock_report.tcl``, on 2.0 and 2.2 rev A). It
did not agree with sign-off:

==================  =================  ===========  =======================
Layout, ss          Router's extractor  Sign-off    Difference
==================  =================  ===========  =======================
2.0 ``core_clk``    3.813 ns           3.938 ns     -0.125 ns
2.0 ``axi_clk``     4.136 ns           4.106 ns     +0.030 ns
2.2 ``core_clk``    3.993 ns           4.076 ns     -0.083 ns
2.2 ``axi_clk``     4.303 ns           4.258 ns     +0.045 ns
==================  =================  ===========  =======================

The extractor's options for coupling threshold, resistance limit, neighbour
reach, context depth and exact pricing changed none of these figures. The same
clock report reading sign-off's own SPEF of 2.0 gave 3.9394 and 4.1069 ns
against sign-off's 3.9383 and 4.1061 ns, so the extraction and not the timing
made the gap. Net by net against sign-off's SPEF of 2.0 at ss, the router's
extractor gives a median 1.16 times the capacitance and 0.97 times the
resistance, but less on the clock nets, for example 0.131 against 0.158 pF on
``clknet_0_core_clk``.

The check now extracts each corner with OpenROAD's extractor from the layout's
DEF, with the views, rules and via resistances that sign-off uses
(``scripts/extract_spef.tcl``, ``scripts/cut_resistance.tcl``), and the clock
report reads that SPEF. On 2.0 at ss the SPEF has exactly sign-off's total
capacitance and resistance (273.99 pF, 2.6247 Mohm summed over nets). The
hand-off's parasitics and timing models are now written from the same
extraction.

Agreement with sign-off
-----------------------

``make clock-arrival-table`` at commit ba90f97, on the clock checks of this
build and the sign-off runs of release 2.2's release run (commit 5049424, the
same layouts), gives every layout's mean flop arrival beside sign-off's
``clock_arrival`` figure (``clock_arrivals.txt`` in ``runs/``). The largest
difference is 1.1 ps, at ss:

==============  ==========  ==========  ==========  ==========
Layout          ss          tt          ff          Largest
==============  ==========  ==========  ==========  ==========
1.0 to 1.2      +1.0 ps     +0.2 ps     -0.1 ps     1.0 ps
2.0, 2.1        +1.1 ps     +0.3 ps     +0.1 ps     1.1 ps
2.2 rev A, B    +0.9 ps     +0.2 ps     +0.2 ps     0.9 ps
==============  ==========  ==========  ==========  ==========

The residual is between the router's timer and sign-off's on the same
parasitics. Reading the SPEF before the constraints, as sign-off does, changed
nothing. We did not trace it further. 1.0 rev B has no sign-off run and is
checked without a comparison.

What extraction finds
---------------------

Every layout of 1.0 to 2.1 passes the check's own limits and comparisons
unchanged. 2.2 misses its comparisons:

=======================  ==========  ==========  ==========  ========
``core_clk``, ``axi_clk``  ss          tt          ff          Bound
=======================  ==========  ==========  ==========  ========
2.2 rev A less 2.0       +0.138,     +0.035,     -0.023,     0.05 ns
                         +0.152      +0.069      +0.019
2.2 rev B less 2.0       +0.151,     +0.042,     -0.018,     0.05 ns
                         +0.155      +0.071      +0.020
2.2 rev B less rev A     +0.013,     +0.007,     +0.004,     0.01 ns
                         +0.003      +0.002      +0.001
=======================  ==========  ==========  ==========  ========

The three misses stand in the open items (``clock-reference-2-2``,
``clock-reference-revb-2-2``, ``clock-match-revb-2-2``) and the check reports
them as pending. Its bounds are unchanged.

**2.2 against 2.0.** The root delay of 2.2 was chosen by trial at the tree
stage on placement estimates, where 2.2's ``core_clk`` mean at ss read
3.886 ns. Extracted, it reads 4.077 ns. We followed one aligner flop in the
arm on both parasitics (late arrivals at ss, ns):

=========================  ===========  ==========  ==========
Pin on the path            Estimates    Extracted   Difference
=========================  ===========  ==========  ==========
``clk_root_core_clk/A``    0.564        0.567       +0.004
``clk_pad_514732/A``       1.179        1.216       +0.037
``clk_pad_504731/A``       1.460        1.515       +0.054
``clk_trunk_arm/A``        1.695        1.750       +0.055
``clk_pad_384719/A``       2.231        2.332       +0.101
``clk_branch_aligner_0/A`` 3.408        3.536       +0.128
flop ``CLK``               4.166        4.290       +0.123
=========================  ===========  ==========  ==========

Most of the difference comes on the trunk: the root buffer and its net across
the arm (+0.033 ns), the first pad after it (+0.017 ns), and the corner tap and
its net back into the arm (+0.046 ns). The seven balance pads after that add
0.027 ns together, 0.020 ns of it on the first, and the leaf gives a little
back. A deinterleaver flop in the strip gains
0.052 ns on the root's net and ends 4 ps earlier than estimated. In 2.0's stock
tree the same aligner flop's upper levels read up to 0.05 ns faster on
extraction and its lower levels slower, and 2.0's mean moved only 0.040 ns
(3.898 to 3.939 ns). Setting 2.2's roots again would take a new tree stage,
routing and ECO for both revisions, so 2.2's arrivals are published as an
interface change instead (integration notes).

The insertion below the shared root, by the same extraction, is 2.972 ns in
2.2 rev A and 2.983 ns in rev B against the target of 3.0 ns, and 2.951 ns in
2.0. The earlier 2.795 ns of 2.2 was an estimate.

**Rev B against rev A.** Comparing every sink of both revisions at ss
(``sinks_ss_100C_1v60.txt`` beside each report), the flops of the strip's
lowest rows carry the difference:

===================  =======  =========================
Flops by y (um)      Count    Rev B less rev A, mean
===================  =======  =========================
400 to 600           747      +66.9 ps (131.2 ps at most)
800 to 1,000         199      +0.9 ps
1,000 to 1,200       1,828    +2.9 ps
1,200 to 1,400       1,899    +3.4 ps
1,400 and above      79       +7.0 ps
===================  =======  =========================

The 747 give 10.5 ps of the 13.2 ps. On the path to ``branch_count[2]`` of the
deinterleaver the difference grows at each level below the strip's trunk
buffer (+0.021 ns after it, +0.053 at the branch, +0.138 at the flop), because
rev B's cut moves and reroutes those cells and nets, and rev B's stages keep
rev A's tree without trimming it.

Not checked
-----------

The per-pin tables above were made by short scripts run by hand on the
clock check's databases and SPEFs; only the per-sink lists are written by the
check itself. The 1.1 ps residual at ss was not traced. The clock check
still compares only each clock's mean over its flops.
