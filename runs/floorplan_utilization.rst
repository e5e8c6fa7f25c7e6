Floorplan trials at the specification's 42%
===========================================

After the first placement (*First placement on the architecture's outline*) the outline was derived
from the placed cell area plus an allowance of 13,000 um2 for the clock tree
and hold buffers, about 0.27 mm2 of standard cells. At 42% that leaves
0.63 mm2 of core free of macros. We tried three different floorplans at that
utilization and judged each at global routing (and the last one at detailed
routing). None routed.

=============================  ========  ==========  ===================================  ====================
Trial (commit)                 Util.     Arm dens.   Global routing                       Detailed routing
=============================  ========  ==========  ===================================  ====================
Channels from wire counts,     42%       73%         overflow on 38% of the die           not run
datapath by region (e9ca5de)
Deinterleaver control under    42%       77%         overflow on 42% of the die           not run
the arm (3fc800a)              37.7%     65%         7,224 tracks over, 2.8% of the die   4,554 violations
Strips sized for detailed      42%       120%        does not place                       not run
routing (27c8d9f)              34.8%     65%         clean                                561 violations
No met3 supply pairs in the    33.1%     65%         clean                                8 violations,
strips (8fc932a)                                                                          4 antenna nets
=============================  ========  ==========  ===================================  ====================

The cause is a matter of arithmetic. The eight SRAMs carry pins on all four
edges, so each needs a channel on every side. Sized to route the write buses,
the read capture, the address trunks and the decoder's outputs, the south arm's
strips and channels take about 0.42 mm2 (0.50 mm2 with rev B's strip of 27 um
held in the south strip). The detection datapath (window, correlator and peak
select, about 0.195 mm2) needs about 0.30 mm2 at the 65% that four metals
route. Together that is about 0.80 mm2 free of macros, which puts the
utilization near 33%. The plan's 42% assumed 0.45 mm2 of cells, where the same
channels are a much smaller share. The netlist is a third of that estimate
(*Sizing MARKER_TAPS from the first synthesis*), and no logic is added to reach a size.

A different arrangement of the field does not change the sum, because every
arrangement of eight macros with pins on every edge keeps three full-width
strips and five channels (we worked 2x4, 8x1 and mirrored rows on paper). The
utilization target stays open in ``signoff/pending`` with its best figure, and
the layout goes on at 33.1%, where the west arm is at 65% and the design routes.
