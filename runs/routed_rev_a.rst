Rev A to GDS and the whole sign-off run
=======================================

Commits 27c8d9f to 6fe758d added the stages from the clock tree to the GDS
and took the layout at 33.1% utilization (*Floorplan trials at the specification's 42%*) to a
clean route. The whole flow takes under two minutes on 8 threads and gives a
byte-identical database for the same settings.

Routing
-------

The first detailed route, at 37.7%, left 4,554 violations, mostly on met3 in
the strips, and 390 antenna nets. The strips were then sized for 50% of their
horizontal tracks, which left 561 at 34.8%. The rest went in steps:

==============================================================  ==========
Change                                                          Violations
==============================================================  ==========
Strips sized for 50% of their tracks                            561
No rows in the side channels, no met3 supply pairs in strips     194
SRAM supply stubs as tall as the rings, corridors 0.4 um wider   24
The west arm's straps ended at the arm                           2
Port buffers and a second antenna repair on the detailed wires   0 by sign-off
==============================================================  ==========

The two markers that the router still reports are the ``rng_*`` pin shapes
touching the notch edge. Sign-off's own router check counts none. The flow's
global route after the tree still leaves about 1,380 tracks over capacity in the
central strip and at the channel mouths, which detailed routing clears, so the
rule of no overflow before detailed routing is not met and stays listed.

Constraints
-----------

After the tree the reset ports' input delay, counted from the mean arrival,
added the whole insertion delay to their 6 ns bound and failed by 1.01 ns,
although the wire takes 3.4 ns. The reset delays now count from the clock's
own edge. The flow's multicycle on ``scan_en`` and ``scan_mode`` had moved the
hold check of the ``axi_clk`` registers a whole period late (-26 ns); it now
applies to setup into ``core_clk`` registers only. Sign-off's constraints hold
both test inputs by case analysis and carry no multicycle.

Clock trees
-----------

``axi_clk`` is delayed at its root by eight delay buffers so that its mean
latency meets ``core_clk``'s. At ss_100C_1v60 the means are 3.978 ns
(``core_clk``, skew 153 ps) and 4.021 ns (``axi_clk``), and the SRAM clock
pins arrive 0.21 to 0.32 ns after their own flops' mean. ``scan_en`` drives
4,696 pins through a tree of about 470 buffers.

Sign-off
--------

The whole run (``signoff run signoff/anhinga_sdi.toml --record``, 12 cores)
took 5 minutes and gave SIGNOFF PASS: 29 checks passed, and frozen, rebuilt,
levels, faults and record had nothing to judge.

==========================  ========  =================================
Figure                      Value     Note
==========================  ========  =================================
Setup slack                 +1.880    shift, ss_100C_1v60 (func +2.135)
Hold slack                  +0.055    ff_n40C_1v95
Clock skew                  0.250     at the port registers
Port skew                   0.086     from the mean arrival
IR drop                     0.59%     fed at the met5 crossings
Power                       66.8 mW   38.4 mW of it the SRAMs (4 mW model each plus the view's own)
DRC                         0
Router violations           0
Utilization (own script)    32.2%     against 42%, open
==========================  ========  =================================

Lines from the report::

    PASS  slack        45 of 45 items passed, 55 s
    PASS  clocks       16 of 16 items passed, 114 s
    PASS  ir           2 of 2 items passed, 206 s
    PASS  lvs          10 of 10 items passed, 231 s
    PASS  drc          3 of 3 items passed, 301 s
    SIGNOFF PASS anhinga_sdi: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on the same layout: the scan shift simulation on the
routed netlist passes on all eight chains (657 or 658 flops on ``core_clk``, 84
on ``axi_clk``), the four-state run finds no unknown control output, the
clock-tree check passes at all three corners, and the floorplan check passes
but for the utilization, which stays open with the west-arm density and the
global-route overflow. SRAM timing and power rest on its typical-only view.

From a clean checkout
---------------------

``make signoff`` on a fresh clone of commit ac9a8ca (no build folder) ran
synthesis, the layout to GDS, the whole sign-off and the project's own checks
in 416 s of wall time on this machine. It gave SIGNOFF PASS, with the record
check passing (18 of 18 figures within 2% of ``runs/signoff.csv``), every own
check passed after refusing its bad input, and the target exited 0. The open
rows of ``signoff/pending`` (utilization, west-arm density, global-route
overflow) are reported as pending by the checks and do not fail the target. The lock check had nothing to compare there, because the clone had
no copy of the locked limits beside it.

A second clean run of ``make signoff``, on commit 71439c5 with rev B added to
the target, took 1,263 s at a lowered process priority. Rev A gave SIGNOFF
PASS and passed its own checks as before, rev B gave SIGNOFF PASS (30 checks
passed, the lock had nothing to compare), the pin comparison passed over 135
north, 2 notch, 81 west and 2 supply pins and the 66 south pins moved north by
27.2 um in their order, and the target exited 0.
