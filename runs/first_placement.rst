First placement on the architecture's outline
=============================================

Commit 6c6304c, MARKER_TAPS 32, flow from synthesis to detailed placement in
about 15 s on 8 threads. The outline was the architecture's first guess, sized
for 0.45 mm2 of standard cells at 42%.

The netlist came out much smaller than that guess: 12,256 cells, 4,686 of them
registers, and 0.259 mm2 of placed cells with scan flops, taps and repair
buffers. On an outline made for 0.45 mm2 the utilization was therefore 24.2%,
and the west arm (1,000 x 476 um) only 46.6% dense. Timing was easy: func at
ss_100C_1v60 with ideal clocks met with 2.93 ns to spare, the worst path being
a window flop through a segment sum (12 cells, 8 of them full adders, arrival
9.51 ns). Hold was +0.20 ns before any repair.

The wire count in the side channels was the real finding:

=========  ========  =====  ======  =====
Channel    Width um  Wires  Tracks  Use
=========  ========  =====  ======  =====
west       22.5      62     73      85%
col01      20.7      196    67      293%
col12      18.4      131    59      222%
col23      18.4      8      60      13%
east       18.4      6      60      10%
=========  ========  =====  ======  =====

The deinterleaver's buses and read data went down col01 and col12 because the
placer put their drivers and capture flops in the west arm. Sized to the
measured area, the same 4x2 field would leave the west arm about 76 um tall,
since its channels alone take 0.54 mm2 of the 0.62 mm2 free of macros at 42%.

What followed: the deinterleaver datapath is placed by region beside the pins
that it serves, the channels are sized from the wires that the data flow needs,
and the outline is derived from the placed area plus an allowance for the
clock tree and hold buffers (next records).

Sign-off's grid and macros checks passed on this floorplan (7 of 7 items each),
with every SRAM supply ring joined by met3 stubs through the opened corridors.
The early check passed on the placed DEF, and the stitched netlist was proved
equal to the RTL.
