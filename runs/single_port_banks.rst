Deinterleaver on port 0 of its SRAMs
====================================

The first full pass routed at 32.2%, and most of the SRAM field went to three
strips and five channels because every macro was used on both ports. We moved
the deinterleaver to port 0 alone, so that port 1 carries nothing and both
rows can later face one central strip. Each branch is now a buffer of exactly
``(15 - j) x 16`` words. Its oldest word is read in the visit before its own
and held in the bank's read capture, and its own visit writes the new word at
the same address. The branches moved to the banks 0, 1, 0, 1, 2, 3, 2, 3, 2,
1, 2, 3, 0, 3, 0, so that no two consecutive branches share a bank. Each bank's
capture follows its own read as driven to the pins, and port 1 is tied off
(``csb1`` and ``clk1`` high, ``addr1`` low, ``dout1`` open). The latency at the
ports is unchanged. The layout has not been rebuilt.

The first version tied ``clk1`` low, as the plan had it, and took the capture
enable from the read before the scan-mode mask. The second review of the
revision showed from the kit's netlist that a low ``clk1`` can leave a port-1
wordline on from power-up (DR-19), and that the unmasked enable loads unknowns
in scan capture (DR-22). Both were changed, and the runs below were made
again. Nothing at the ports moved.

Synthesis adds 162 cells, mostly the second pointer lookup for the read
address and the address multiplexer in front of each bank::

   Note: [FLOW-040] 12418 cells, 4694 of them registers, area 2455040.4; the
   clock of 13.33 ns is met with 0.93 ns to spare, by an estimate of the layout

==================================  ============  ============
Figure                              Before        After
==================================  ============  ============
Cells                               12,256        12,418
Cells without buffers and ties      12,242        12,404
Registers                           4,686         4,694
Cell area, SRAMs aside (um2)        177,665       178,733
Slack by the synthesis estimate     0.40 ns       0.93 ns
Bench runs passed                   12 of 12      12 of 12
Lines covered                       517 of 517    529 of 529
Branches covered                    229 of 230    235 of 236
Mutants caught, all                 28 of 30      28 of 30
Mutants caught, control logic       19 of 20      19 of 20
==================================  ============  ============

The figures after the change are from ``make synth`` and ``make
signoff-function`` on the changed RTL, those before from the same runs on
e44fd3b. No mutant in the new logic survived. One draw in the new address
path (an address bit inverted at every access) was set aside by the sign-off
command's rule and redrawn, and the three survivors are the ones from before
(``payload_q`` without a reset, ``align_valid`` stuck at 1 in the codeword
block count, and a saturation compare of one ``core_regs`` counter). The branch left uncovered is the same ``else`` in ``core_regs``.

A copy of the first version with the capture also enabled after a write
failed bench runs 1, 2, 3, 5, 7 and 8 at the first delivered symbol, as the
review of the revision predicted (DR-16). The synthesized netlist was proved
equal to the RTL by the equivalence checker, with the macros compared at their
pins. The same check failed on a copy of the netlist with one macro's ``clk1``
tied low.

The first version synthesized to 12,441 cells with 0.44 ns of estimated slack.
The second is 23 cells smaller with more slack, because synthesis chose
differently on unchanged logic (the latest path moved from the lock machine to
the codeword block count), so the slack estimate says little here.

What was not run: the layout, timing, gate-level simulation, the structure
check, and a circuit simulation of port 1's control with ``clk1`` high.
``make equivalence`` stops at global placement, because the region script
finds the read capture flops by the ``dout1`` pins that they no longer use
(``region high_capture_0 has no members``). The floorplan scripts must follow
the change before the layout is rebuilt.
