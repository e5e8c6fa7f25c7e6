Release 1.2: the metal-only ECO on 1.1's spare cells
====================================================

Release 1.2 adds the ERASURE interrupt cause (IRQ_STATUS[4] and IRQ_ENABLE[4])
and moves ID.VERSION to 0x03, in the metal layers alone, on release 1.1's
routed databases. The RTL change is ``eco/rtl_1_2.patch``, added in commit
db9f8dd, and the bench change is ``eco/bench_1_2.patch`` with the four-state
run's ``eco/xprop_1_2.patch``, added in commit 3426101. Both apply on top
of 1.1's patched copy. Synthesis of the 1.2 copy gives 12,481 cells against
1.1's 12,463.

The ECO has two stages, run on 1.1 rev A's database for rev A and on 1.1 rev
B's for rev B: ``eco/release_1_2/1_rewire.tcl`` connects the spares and
``eco/release_1_2/2_route.tcl`` routes the nets whose pins changed. Neither
stage removes or places fill, legalizes, buffers or inserts a diode. Each
stops if any instance differs from 1.1's (name, master, place, orientation
and status). The router cures antennas with metal bridges alone
(``-bridge_antennas``). Both revisions take 23 s together.

The change in gates
-------------------

The two flops have no reset pin, so the RTL patch clears them on the clock
while the core reset is held, which is what the gates below build. Both clocks
run during a reset, as the integration notes require. Every input comes from a
1.0 net that already decodes the two registers, so no read decode is rebuilt.

==============================  =======  ===========  ==========================================
Spare                           Cluster  Cell         Function and what it drives
==============================  =======  ===========  ==========================================
spare_registers_1_flop_0        1        sdfxtp_1     IRQ_STATUS[4]; the hold, read and interrupt
                                                      gates, and scan into the next flop
spare_registers_1_inverter_0    1        inv_1        core reset, inverted; both clear gates
spare_registers_1_or_and        1        o21ai_0      clear of bit 4, inverted (both OR inputs on
                                                      write data bit 4, so it acts as a nand)
spare_registers_1_and_or        1        a21oi_1      bit 4 held or set, inverted
spare_registers_0_nor           0        nor2_1       next IRQ_STATUS[4]; the flop's D
spare_registers_0_flop_0        0        sdfxtp_1     IRQ_ENABLE[4]; the load mux, read and
                                                      interrupt gates, and scan into chain 6
spare_registers_1_mux           1        mux2_1       IRQ_ENABLE[4] write (select is 1.0's inverted
                                                      write select)
spare_registers_0_mux           0        mux2_1       IRQ_ENABLE[4] reset; the flop's D
spare_registers_1_nor           1        nor2_1       copy of the IRQ_ENABLE read select
spare_registers_1_nand          1        nand2_1      IRQ_STATUS[4] read, inverted
spare_registers_0_and_or        0        a21oi_1      IRQ_ENABLE[4] read with 1.0's bit 4, inverted
spare_registers_0_nand          0        nand2_1      read data bit 4, into 1.1's bit-4 read patch
spare_registers_2_and_or        2        a21oi_1      interrupt with ERASURE, inverted
spare_registers_2_inverter_0    2        inv_1        interrupt with ERASURE; the irq flop's D
==============================  =======  ===========  ==========================================

ID version 0x03 needs no cell. Release 1.1 cleared read data bit 0 at index 0
through the ``A_N`` pin of ``eco_rdata_0_version`` (and2b_2). That pin now sits
on cluster 2's tie-low net, so 1.0's bit 0 passes again and 1.1's bit 1 stays.
The two flops join scan chain 6 between ``u_peak_select.probe_score[5]`` and
``u_core_regs.detect_threshold[5]`` (661 flops) and take the scan enable of
their nearest flop. Their clocks are the ``core_clk`` leaves that 1.1 gave
them. ``build/eco_1_2/reports/spares_used.txt`` lists every net that each
spare drives. Twelve of the register block's 27 spare gates and two of its six
flops are used.

Tapped nets
-----------

The stage logs each tapped 1.0 net before and after the change on the
placement estimate at ss, and the routing stage logs the slew of every touched
net on extracted parasitics (``touched_slews.txt``, worst over both corners).

====================  ==========  =======  =====================  ===========
Net (what it is)      Driver      Loads    Estimate, before/after  Routed
====================  ==========  =======  =====================  ===========
``_01046_`` (IRQ_     and3_1      4 / 5    0.273 / 0.463 ns       0.652 ns
STATUS clear select)
``_01327_`` (IRQ_     inv_2       4 / 5    0.123 / 0.217 ns       0.306 ns
ENABLE write, inv.)
``net5121``           buf_1       3 / 4    0.270 / 0.440 ns       0.633 ns
(IRQ_STATUS read)
``_00655_``,          nand2_1,    2 / 3,   0.158 / 0.243 ns,      0.368 ns,
``_00715_`` (terms    or4b_1      3 / 4    0.265 / 0.320 ns       0.354 ns
of the IRQ_ENABLE
read select)
``net1271`` (write    buf_2       2 / 5    0.193 / 0.262 ns       0.483 ns
data bit 4, held)
``u_window.erasure``  sdfrtp_2    4 / 5    0.331 / 0.462 ns       0.513 ns
``net2264`` (core     buf_6       12 / 13  0.219 / 0.251 ns       0.296 ns
reset)
``_10577_`` (OR of    a221o_1     1 / 1    0.110 / 0.313 ns       0.606 ns
the four causes)
====================  ==========  =======  =====================  ===========

Weak drivers take their loads from the nearest cluster: cluster 1 lies 25 to
70 um from the write decode, the read selects and the reset buffer, and the
write data tap is the third hold cell that 1.0 put on bit 4, so the new
paths keep 1.0's hold margin. ``_10577_`` drove only the irq flop and now
drives the interrupt gate in cluster 2 instead, 95 um away (trial 3).

Trials
------

1. The first routed layout had the IRQ_ENABLE read select (``_00716_``, a
   nor2_1 with four loads) at 0.797 ns with a fifth load, over the 0.75 ns
   limit, although the placement estimate gave 0.723 ns. A spare nor2 beside
   its driver now copies the select from its two inputs (``_00655_``,
   ``_00715_``), which leaves ``_00716_`` as 1.1 had it. The worst touched net
   is then an ECO net at 0.694 ns.
2. To find whether a metal mask could be kept, the routing stage was run with
   every untouched net under ``dont_touch`` and the touched nets held to met1
   to met3. The router still moved the wires of 215 untouched nets, on every
   metal layer, to make way, so no metal layer can be held this way.
   Holding one would need the other nets' wiring made fixed special wiring
   outside the database, which was not tried.
3. Two other assignments of the three a21oi gates were routed. With the
   interrupt OR in cluster 1, the IRQ_STATUS hold in cluster 0 and the
   IRQ_ENABLE read in cluster 2, the clear gate (``o21ai_0``) reached
   1.198 ns and the select copy 0.832 ns over their longer wires. With the
   interrupt OR in cluster 0 and the read gate and select copy in cluster 2,
   ``_10577_`` fell to 0.427 ns, but the IRQ_ENABLE[4] flop's output reached
   0.794 ns. The first assignment stays (worst 0.694 ns), although it
   leaves ``_10577_`` on cluster 2, 95 um away, where cluster 1 is 72 um away.
4. The GDS comparison finds li1 unchanged, because every new mcon via lands
   inside a cell pin. A trial configuration with ``layers = ["li1"]`` failed the
   frozen check with 74 changes, all new ``L1M1_PR`` vias, whose li1 pads the
   check counts. The configurations therefore name no layer, and the mask
   list is the record of the masks kept.

Figures
-------

The figures are those of whole sign-off runs of both 1.2 configurations on
commit 295a6a2, against 1.1's in a sign-off run of 1.1 rev A at the same time.
Both 1.2 runs passed every check but the outline goal, which is listed, and
the record check, which had no row for the new configurations until these runs
gave them.

======================================  ==============  ==============  ==============
Figure (sign-off)                       1.1 rev A       1.2 rev A       1.2 rev B
======================================  ==============  ==============  ==============
Setup, func, ss                         +1.902 ns       +1.902 ns       +1.902 ns
Setup, shift, ss                        +1.270 ns       +0.868 ns       +0.880 ns
Hold, worst over modes and corners      +0.048 ns       +0.048 ns       +0.048 ns
Clock skew (sign-off's figure)          0.338 ns        0.340 ns        0.341 ns
IR drop, worst rail                     1.40%           1.40%           1.41%
Power, workload at tt                   65.6 mW         65.6 mW         65.6 mW
Cells added / removed / moved / resized  -              0 / 0 / 0 / 0   0 / 0 / 0 / 0
Nets rerouted                           789 (vs 1.0)    220             271
Frozen base layers, pins, outline       -               pass            pass
DRC, LVS, antennas                      clean           clean           clean
======================================  ==============  ==============  ==============

The shift mode's worst path is now ``axi_rst_n`` through the write decode and
the two muxes into the IRQ_ENABLE[4] flop, against the reset port's 6 ns input
bound. In scan mode the reset port bypasses its synchronizer, so the reset
that feeds the new clear gates is timed from the port there. Our own routing
stage routes 31 nets again in each revision. Sign-off counts 220 and 271,
because the router also moves neighbouring wires to make way. The worst
touched net is 0.694 ns in rev A and 0.721 ns in rev B (``touched_slews.txt``).


Cells moved by 1.1's legalizer
------------------------------

Release 1.1's legalizer moved eight of its new cells more than 12 rows:
``eco_tap_read_index_2`` (66.1 um), ``_6`` (56.5), ``_9`` (56.4), ``_0``
(43.7), ``_5`` (38.7), ``_4`` (34.5), ``_3`` (34.1) and ``eco_rdata_3``
(44.0). They were found by running 1.1's first stage again with each new
cell's place recorded before legalization. None of them is on a path that
1.2 loads. The forward cone of each of the seven index taps, traced on the
1.2 rev A netlist up to the registers, reaches one touched net,
``eco_net_select_id``, which 1.2 relieves of a load (the version gate's
``A_N``). ``eco_rdata_3`` reaches no touched net, and no input of the eight is
on a touched net. Nothing in 1.2 moves a cell.

What was not done
-----------------

* No metal mask is kept, because the router moves neighbouring wires on every
  metal layer. Holding whole layers by turning the other nets' wiring into
  fixed special wiring was not tried.
* Three assignments of the a21oi gates were routed. Other placements of the
  two flops were not tried, so the flops' outputs stay the worst touched nets
  (0.694 and 0.684 ns on rev A, 0.721 ns on rev B).
* The register block has no a21oi and one nand2, one nor2 and one mux2 left,
  so a later change there has fewer gates to work with.
* No circuit simulation of the spare flops' power-up state was made. The RTL
  clears them on the clock during a reset, the four-state run and the
  gate-level bench from all ones show them cleared, and equivalence does not
  judge the power-up state.
