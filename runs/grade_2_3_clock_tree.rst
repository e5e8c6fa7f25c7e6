The grade's clock tree set on extracted wires (release 2.3)
===========================================================

Release 2.3 keeps 2.2's planned tree below the trunk and sets the trunk and the shared root delays
again, so that the mean arrival of each clock at its flops comes back within 0.05 ns of 2.0's at
ss, tt and ff on the routed layout's extracted wires. ``make grade-2-3`` starts from the grade's
stage-10 database and runs ``flow/11_clock_plan_2_3.tcl``, the grade's routing stages, two passes of
the ECO on routed wires (``flow/13_eco_2_3.tcl``) and the finish, in ``build/grade_2_3``. Every
layout below was built on 2026-12-27 at eight threads from the states of the scripts in commits
6ac5ad9 and 6fb9a37. Arrivals are the clock check's means over the flops, on OpenROAD's extraction
of the routed DEF with each corner's rules and the kit's via resistances (the extraction that
sign-off makes), after detailed routing. Offsets are against 2.0 (3.939, 2.224, 1.491 ns for
core_clk and 4.107, 2.209, 1.448 ns for axi_clk).

Where 2.2's offset came from
----------------------------

Per cell, on 2.2's routed layout, the trunk's stages slow down 2.6 to 2.8 times from ff to ss, as
any clock buffer does. The excess sits in the pads that stand on a slow net. A ``clkbuf_1`` pad
whose input sees a 0.3 to 0.57 ns edge at ss takes 0.25 to 0.40 ns there and 0.06 ns at ff, a
ratio of 4 to 5, where a pad behind another pad (0.065 ns edge) takes 0.15 and 0.05 ns. The nets
that give those edges are the trunk's and the nodes' long nets: the root's (1,571 um), the arm
tap's (1,300 um, seven loads, 0.41 ns at every group's first pad), the strip repeater's (2,003 um)
and the strip nodes' (up to 1,576 um). Every flop of the arm has one such pad between the root and
its group.

Iterations
----------

Each row is one layout through detailed routing. The root delay column lists the cells from the
pin. "Rule" is a non-default rule of twice the width and spacing on met3 and met4, on the trunk's
nets (root, arm tap, strip repeater) or on those and the nodes' and the strip branches' (18 nets).
Insertion is core_clk's mean at ss below the shared root, by the clock check. Power is the
router's core_clk power at the tree stage, tt, placement estimates, every clock net toggling each
cycle (``make clock-levels`` on each layout's tree-stage database), in mW.

====  ========  ===========  =================================  ====================  ====================  =========  =====  ======
Run   Trunk     Rule         core_clk root delay                core_clk ss/tt/ff     axi_clk ss/tt/ff      Insertion  Skew  Power
====  ========  ===========  =================================  ====================  ====================  =========  =====  ======
2.2   direct    none         ``clkbuf_4 clkbuf_1``              +0.138/+0.035/-0.023  +0.152/+0.069/+0.019  2.972      0.539  9.342
v1    repeated  none         ``clkbuf_4 clkbuf_1``              +0.500/+0.244/+0.126  -0.029/-0.026/-0.041  3.020      0.463  9.387
v2    repeated  trunk        ``clkbuf_4 clkbuf_1``              +0.482/+0.232/+0.126  -0.073/-0.048/-0.054  2.990      0.488  9.386
v3    direct    none         4 ``clkinv_1``                     +0.010/-0.028/-0.062  +0.188/+0.080/+0.026  2.974      0.540  9.342
v5    direct    trunk        4 ``clkinv_1``, nodes 250 fF       +0.115/+0.031/-0.016  +0.182/+0.084/+0.029  3.103      0.510  9.397
v6    direct    trunk        4 ``clkinv_1``                     -0.042/-0.056/-0.071  +0.145/+0.065/+0.019  2.945      0.550  9.338
v7    split     trunk        2 ``clkinv_1``                     -0.017/-0.044/-0.053  +0.175/+0.081/+0.026  3.383      0.645  9.437
v8    direct    trunk        ``clkbuf_4 clkbuf_1``              +0.088/+0.008/-0.032  +0.141/+0.065/+0.015  2.942      0.562  9.338
v9    direct    upper        ``clkbuf_4 clkbuf_1``              +0.032/-0.021/-0.047  +0.071/+0.026/-0.004  2.924      0.583  9.353
v10   direct    upper        ``clkbuf_1`` and 4 ``clkinv_1``    +0.136/+0.032/-0.013  +0.042/+0.008/-0.020  2.947      0.532  9.345
v11   direct    upper        6 ``clkinv_2``                     +0.002/-0.033/-0.049  -0.023/-0.025/-0.039  2.918      0.539  9.349
v12   direct    upper        4 ``clkinv_1``, 2 ``clkinv_2``     +0.109/+0.024/-0.014  -0.129/-0.077/-0.068  2.957      0.539  9.348
v13   direct    upper        ``clkinv_1`` and 5 ``clkinv_2``    +0.075/+0.004/-0.027  +0.169/+0.066/+0.020  2.924      0.624  9.352
====  ========  ===========  =================================  ====================  ====================  =========  =====  ======

axi_clk's root delay was 2.2's 13 cells in v3 to v9 (v3 with its last ``clkbuf_1`` as a pair of
``clkinv_1``), 2.2's less one ``clkbuf_1`` in v1, v2 and v10 to v12, and four ``clkdlybuf4s25_1``,
a ``clkbuf_2`` and two ``clkbuf_1`` in v13.

What each step showed:

* **Repeated trunk (v1, v2).** A repeater at the arm's corner, one at the channel's top and one at
  its foot cut every trunk net below 1,600 um and brought the edges at the trunk's loads to 0.16
  to 0.27 ns, but the two stages added 0.36 ns at ss, more than the whole root delay, and the
  insertion below the shared root went over 3.0 ns. Not kept.
* **Split root (v7).** Two feeds beside the pin, one for the arm and one for the strip, gave the
  arm's pads a fast edge, but the extra stage took the insertion to 3.38 ns and the skew over the
  clock check's 0.6 ns. Not kept.
* **Rule on the trunk (v6 against v3, v8).** Twice the width and spacing took 0.052 ns off core_clk
  at ss, 0.028 at tt and 0.009 at ff, which is what the slow corner's excess on those nets called
  for. Kept.
* **Rule on the nodes and strip branches (v9 against v8).** A further 0.056, 0.029 and 0.015 ns.
  Kept. After stage 12 the congestion report counts 7 to 22 tracks with the rule and 13 and 14
  without it, nearly all in the west arm, so the count moves from layout to layout more than with
  the rule.
* **Smaller node loads (v5).** Nodes of 250 fF gave faster edges but another level, 0.105 ns later at
  ss, for no better split. Not kept.
* **Root delay.** In place, a pair of inverters slows down 2.7 to 2.9 times from ff to ss, about as
  much as a buffer, and not the 1.7 times of a lightly loaded inverter in the Liberty tables,
  because the edges at ss are slower as well. Inverters give finer steps than the kit's smallest
  clock buffers, so the root delay is six ``clkinv_2``.
* **Placement of the root delays.** The same axi_clk list gave -0.129 ns at ss in v12 and +0.042 ns
  in v10, and changing one ``clkinv_2`` to a ``clkinv_1`` moved core_clk 0.073 ns at ss (v13 against
  v11).
  The twelve cells sit in the crowded corner at the pin, and their nets' detours change from
  layout to layout. A layout rebuilds exactly, but a change of settings does not move the means by
  a predictable step.

v11's settings are the committed ones, and ``make grade-2-3`` rebuilds its tree, routes and clock
reports exactly (the clock reports of the two builds are identical).

Result
------

The clock check on 2.3 rev A's finished layout (``make grade-2-3-clock-check``) passes at three
corners:

.. code-block:: text

   ss_100C_1v60: mean against the reference, axi_clk -0.016, core_clk +0.002 (ns)
   tt_025C_1v80: mean against the reference, axi_clk -0.021, core_clk -0.033 (ns)
   ff_n40C_1v95: mean against the reference, axi_clk -0.037, core_clk -0.049 (ns)
   clock check: PASS at 3 corners

core_clk's mean at ff is 1 ps inside the bound. The trunk rule moved the tree's split between
corners by about 0.03 ns, and what is left of 2.2's excess at ss is in the pads behind the arm tap's
slow net. No setting that we tried gave more margin at ff and ss together.

=======================================  ====================  ====================
Item                                     2.2 rev A             2.3 rev A
=======================================  ====================  ====================
core_clk mean, ss/tt/ff (ns)             4.077, 2.259, 1.468   3.941, 2.191, 1.442
axi_clk mean, ss/tt/ff (ns)              4.259, 2.278, 1.467   4.091, 2.188, 1.411
core_clk insertion below the root, ss    2.972                 2.917
core_clk skew, ss                        0.539                 0.539
Root delay                               ``clkbuf_4 clkbuf_1``  6 ``clkinv_2``
Global route overflow after stage 12     11 tracks             22 tracks (20 in the arm)
=======================================  ====================  ====================

The ECO on routed wires
-----------------------

2.3's ECO reads OpenROAD's extraction of the routed DEF at ss and ff, then the constraints again. On
a trial layout (v9) the first pass read 0.360 ns, resized seven cells and reached 0.613 ns on its
own timing, but the 40 nets that it routed again came out longer, and the extraction of the
result read 0.279 ns. A second pass on that extraction resized two cells and left 0.635 ns (func)
and 0.622 ns (shift) at ss. On 2.3 rev A the first pass went from 0.436 ns (12 cells, 32 nets) and
the second pass found 0.608 ns and nothing to repair.

The ECO's margin
----------------

``make grade-2-3-timing-correlation`` times 2.3 rev A's routed database in each mode at ss (setup)
and ff (hold) on the router's extraction and on OpenROAD's, beside sign-off's first run of the same
DEF (``runs/timing_correlation_2_3.txt``). OpenROAD's SPEF equals sign-off's line for line, and with
the constraints read after it, which is how 2.3's ECO times, the worst optimistic residual over
every endpoint is:

=============  ============  ============
Path group     Setup (ns)    Hold (ns)
=============  ============  ============
core_clk       0.0019        0.0005
axi_clk        0.0036        0.0003
recovery       0.0006        0.0045
path delay     0.0066        -
=============  ============  ============

The router's own extraction reads core_clk's mean 0.074 ns late at ss and some endpoints up to
0.126 ns optimistic, so 2.2's margins of 0.04 to 0.16 ns came from it. An ECO on 2.3 that times this
way needs 0.01 ns of setup and hold margin at most. The flow keeps 2.2's setup goal of 0.6 ns and
hold margin of 0.02 ns, which cover it.

What was not run
----------------

* The tree stage's clock power was read after the iterations, from each layout's saved tree-stage
  database. It stays within 9.34 to 9.44 mW, as 2.2's 9.34 mW, so none of the trunks changes the
  power by more than 0.1 mW.
* Rev B's strip subtree was not rebalanced yet. On v9, 2.1's cut made the strip's 764 moved flops
  77 ps later on average at ss (40 ps at tt, 23 ps at ff), so rev B's core_clk mean came out
  0.013 ns later than rev A's, as in 2.2.
