Anhinga-SDI integration notes
=============================

These notes are for the chip's top level. They give what the top must provide
and what it can rely on at the boundary of ``anhinga_sdi``. Port functions and
registers are in the *Anhinga-SDI interface*, and the behaviour behind them in
the *Anhinga-SDI specification*.

Release 1.1 changes no port, pin or timing budget. It adds the read-only
MARKER_SCORE register at 0x04C and moves the ID register's version field to
0x02, so software can tell the releases apart by reading ID. It also carries
spare cells and a delay cell in front of each read capture flop, which the
sections below describe.

Release 1.2 changes no port, pin, cell or timing budget either. It adds a fifth
interrupt cause, ERASURE (IRQ_STATUS and IRQ_ENABLE bit 4), and moves the
version field to 0x03. The change is made in the metal layers alone, on spare
cells of release 1.1, so both revisions keep 1.1's base-layer masks and only
the masks listed under *Masks of release 1.2* are made again.

Release 2.0 is a 100 MHz grade of release 1.2 with the same function, cycle
for cycle, laid out anew in rev A's outline with rev A's pins. It takes rev
A's place with new clock periods and port budgets and nothing else. Release
2.1 is the grade's rev B, which takes the place of 1.2 rev B in the same way.
The last sections describe the grade's releases.

Releases 1.3 and 2.4 change no port, pin, outline or timing budget. They hold
the codeword length in the deinterleaver for the whole lock, so the last two
symbols that a restart still delivers after a FRAME write carry the codeword
starts of their own lock (specification, Deinterleaver). 1.3 takes the place
of 1.2, and 2.4 that of 2.3 and of 2.0 and 2.1, in either revision, and these
four layouts are the only ones handed off (Views). ID still reads 0x53444903,
so software cannot tell them from the earlier releases by reading ID. Behind an
earlier release already built into a chip, a decoder that frames by
``dec_cw_start`` should drop the codeword that is open when software writes
FRAME in lock.

Clocks
------

=========  ===========  ===========================================================
Port       Period       Relation
=========  ===========  ===========================================================
core_clk   13.333 ns    75 MHz, the datapath, SRAMs and registers
axi_clk    26.666 ns    Divided 2:1 from core_clk's source outside the block
=========  ===========  ===========================================================

The rising edges of ``axi_clk`` must coincide with every second rising edge of
``core_clk`` at the block's pins, because every path between the two domains is
timed as synchronous (there are no synchronizers on register traffic). The
block's constraints define both clocks at their ports with this phase, and the
two trees inside the block are built to the same insertion delay. The top must
keep the skew between the two pins within what its own timing of the divider
allows, and the block's timing against it is only valid for that phase. In
scan shift both clocks run at 40 ns.

The mean arrival of each clock at the block's registers, which the top balances
its own trees against, is the same in both revisions of release 1.2 to within
2 ps (sign-off runs of both 1.2 configurations in the release run of 1.2, on
commit d599abc). Release 1.1's were up to 2 ps earlier (3.727, 2.107 and
1.407 ns for ``core_clk``), because 1.2's rerouted nets pass beside the clock
wires, and release 1.0's up to 10 ps earlier (3.719, 2.103 and 1.405 ns).

===============  ========  ========  ========
Clock            ss        tt        ff
===============  ========  ========  ========
``core_clk``     3.729 ns  2.108 ns  1.408 ns
``axi_clk``      3.771 ns  2.024 ns  1.328 ns
===============  ========  ========  ========

The SRAMs are clocked from the same tree, so these arrivals rest in part on the
kit's typical-only SRAM view and are estimates. The project's clock check reads
the same means on each layout's extracted wires, within 1 ps of sign-off's
(*Clock check on extracted parasitics* in ``runs/``).

Resets
------

``core_rst_n`` and ``axi_rst_n`` are active low and asynchronous at the pins.
Each reaches only a two-flop synchronizer on its own clock. Both clocks must run
while a reset is held. The minimum low times are 48 ``core_clk`` cycles for the
core reset and 4 ``axi_clk`` cycles for the AXI reset. The AXI port accepts no
transfer while either domain is in reset.

Marker strobe and latency
-------------------------

``rng_strobe`` is high for one ``core_clk`` cycle exactly 7 cycles after the
cycle in which the last slot of a marker was on ``slot_metric``, at every slot
offset and for every marker. The ranging unit subtracts these 7 cycles from its
time tags. ``rng_lock`` is high while the block is locked. Both are driven from
flops next to their pins on the notch edge.
Their met3 pin shapes (1.0 x 0.3 um) stand 0.5 um inside the notch edge,
because the router treats the notch as an obstruction, so the ranging unit's
wires reach 0.5 um into the block's outline to meet them.

Decoder port
------------

``dec_symbol[63:0]``, ``dec_valid`` and ``dec_cw_start`` leave on met2 pins at
a 0.92 um pitch on the south edge, 1,413 to 1,474 um from the west edge, at the
mouth of the channel that brings them down from the output registers. There
is no ready, because the decoder buffers whole codewords. After each new lock,
``dec_valid`` stays low for the first 3,840 payload symbols, then marks every
payload symbol, and ``dec_cw_start`` marks the first symbol of each codeword
of ``CODEWORD_LENGTH`` symbols. ``dec_valid`` is low in the 32 marker cycles of every frame, and
``dec_symbol`` is zero whenever ``dec_valid`` is low. A symbol leaves 12
cycles after the last slot of the payload symbol that made its visit arrived,
so the decoder sees a fixed pipeline with gaps at the markers.

Supplies and power grid
-----------------------

The supplies are ``vccd1`` and ``vssd1``, shared with the SRAMs. The block's
metal stops at met4. Its vertical met4 straps are its supply pins, and the top
level's met5 grid must cross them and drop vias onto them. The block's IR-drop
analysis assumes horizontal met5 straps every 180 um, feeding the block only
where they cross the met4 straps (24 points on each rail,
``signoff/anhinga_sdi.feeds.toml``), and each SRAM at 4 mW. The met4 pairs
stand in the three channels beside the SRAMs' port-0 edges and twice over the
west arm. The central strip's rails are fed only from the west and east
pairs, so the worst drop lies in the middle of the strip: 1.38% (24.8 mV) on
``vccd1`` and 1.33% (23.9 mV) on ``vssd1`` in the sign-off run on the layout of
df91827, and 1.38% (24.8 mV) and 1.32% (23.8 mV) in rev B, fed at its own 24
points (``signoff/anhinga_sdi_revb.feeds.toml``). Release 1.1 leaves the grid
as it is and adds about 3,800 um2 of cells: its worst drop is 1.40% (25.2 mV)
in rev A and 1.41% (25.4 mV) in rev B, in the release run of 1.1, and release
1.2, which adds no cell, gives the same in the release run of 1.2. These
figures count each SRAM at the assumed 4 mW, so they are estimates. Sign-off
adds that model to the power that the kit's SRAM view gives each macro (0.64
to 0.85 mW), so of release 1.2's 65.6 mW in the release 2.0 run, 38.3 mW is
the SRAMs, 32.0 mW of model and 6.3 mW of view. If the top's met5 pitch is
wider, the block's drop must be analysed again. The block takes the whole 3% limit of each rail. A top level that adds
its own drop must share that limit with the block.

Outline and pins
----------------

The outline is an L whose notch at the northeast corner holds the ranging
unit. Pins are placed by interface:

================================================  ====================================
Interface                                         Edge
================================================  ====================================
``slot_metric``, ``slot_valid``                   West
AXI4-Lite, ``irq``, clocks, resets, scan          North edge of the west arm
``rng_strobe``, ``rng_lock``                      West-facing edge of the notch
``dec_symbol``, ``dec_valid``, ``dec_cw_start``   South
================================================  ====================================

Every pin's edge, layer and centre is listed in the pin table of each
revision's views (``pins/anhinga_sdi_pins.csv``): 81 pins on the west edge, 135
on the north edge of the west arm, 2 on the notch and 66 on the south edge.

Rev B takes a strip of 27.2 um off the south edge for the decoder
(2,852.46 x 1,384.48 um, 3,949,174 um2). Its south pins keep their order and x
positions and move north with the edge, and every other pin stays where it is
in rev A. Rev B's DEF and GDS keep rev A's coordinates, so its die starts at
y = 27.2 um there, and placed at rev A's origin its north edge stays where rev
A's is. Rev B's LEF has its origin at its own lower-left corner, so placed from
the LEF, rev B goes 27.2 um higher than rev A to keep its north edge in place.
The outline's dimensions are given in the specification (Floorplan).

Timing budgets at the boundary
------------------------------

The port budgets of both grades, with the drivers and loads that they assume,
are given in the interface (*Anhinga-SDI interface*, Port timing). Each is held
against the mean arrival of its clock at the block's registers (Clocks,
above), with a minimum delay of 0, so the top times its own side of every port
to that arrival.

Spare cells
-----------

Release 1.1 placed twelve spare clusters for later changes in the metal layers
alone. Each held two scan flops of the design's own type, a nand2, a nor2, an
AND-OR (a21oi), an OR-AND (o21ai), a mux2, an xor2, two inverters and a buffer,
144 cells in all with the clusters' tie cells, or about 1% of the block's logic
cells. Every unused data and scan input is tied low by the cluster's own tie
cell, and the flops are clocked from the ``core_clk`` leaf of their nearest flop
so that a change needs no clock wire. Unused spare flops stand on no scan chain.
The clusters stand in threes where changes are likely: the register block, the
lock machine, the deinterleaver's control and the output stage.

Release 1.2 used 14 cells of the register block's three clusters: two flops
(IRQ_STATUS[4] and IRQ_ENABLE[4], now on scan chain 6) and twelve gates. The
record of release 1.2 in ``runs/`` lists each with its function and the nets
it drives. The table below lists what is left in both revisions. It is written
by ``scripts/spare_table.py`` from the spare list and routed layout of release
1.2, and rev B's strip moves none of the spares. The register block has one
nand2, one nor2, no a21oi, two o21ai, one mux2, three xor2, four inverters and
three buffers left, with four flops.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Cells
     - Place (um, x by y, lower left corners)
   * - spare_registers_0
     - conb_1, sdfxtp_1, o21ai_0, xor2_1, 2 inv_1, buf_1
     - 379.0 to 411.7 by 1343.7 to 1403.5
   * - spare_registers_1
     - conb_1, sdfxtp_1, xor2_1, inv_1, buf_1
     - 327.5 to 339.5 by 1354.6 to 1365.4
   * - spare_registers_2
     - conb_1, 2 sdfxtp_1, nand2_1, nor2_1, o21ai_0, mux2_1, xor2_1, inv_1, buf_1
     - 406.6 to 440.7 by 1368.2 to 1403.5
   * - spare_lock_0
     - conb_1, 2 sdfxtp_1, nand2_1, nor2_1, a21oi_1, o21ai_0, mux2_1, xor2_1, 2 inv_1, buf_1
     - 476.6 to 561.7 by 1033.6 to 1060.8
   * - spare_lock_1
     - conb_1, 2 sdfxtp_1, nand2_1, nor2_1, a21oi_1, o21ai_0, mux2_1, xor2_1, 2 inv_1, buf_1
     - 486.2 to 506.9 by 992.8 to 1030.9
   * - spare_lock_2
     - conb_1, 2 sdfxtp_1, nand2_1, nor2_1, a21oi_1, o21ai_0, mux2_1, xor2_1, 2 inv_1, buf_1
     - 531.3 to 596.6 by 1049.9 to 1112.5
   * - spare_deinterleaver_control_0
     - conb_1, 2 sdfxtp_1, nand2_1, nor2_1, a21oi_1, o21ai_0, mux2_1, xor2_1, 2 inv_1, buf_1
     - 2557.1 to 2582.9 by 484.2 to 497.8
   * - spare_deinterleaver_control_1
     - conb_1, 2 sdfxtp_1, nand2_1, nor2_1, a21oi_1, o21ai_0, mux2_1, xor2_1, 2 inv_1, buf_1
     - 2539.2 to 2545.6 by 465.1 to 476.0
   * - spare_deinterleaver_control_2
     - conb_1, 2 sdfxtp_1, nand2_1, nor2_1, a21oi_1, o21ai_0, mux2_1, xor2_1, 2 inv_1, buf_1
     - 2598.1 to 2609.6 by 505.9 to 516.8
   * - spare_output_0
     - conb_1, 2 sdfxtp_1, nand2_1, nor2_1, a21oi_1, o21ai_0, mux2_1, xor2_1, 2 inv_1, buf_1
     - 1428.3 to 1441.2 by 473.3 to 497.8
   * - spare_output_1
     - conb_1, 2 sdfxtp_1, nand2_1, nor2_1, a21oi_1, o21ai_0, mux2_1, xor2_1, 2 inv_1, buf_1
     - 1386.9 to 1410.8 by 459.7 to 478.7
   * - spare_output_2
     - conb_1, 2 sdfxtp_1, nand2_1, nor2_1, a21oi_1, o21ai_0, mux2_1, xor2_1, 2 inv_1, buf_1
     - 1455.0 to 1473.4 by 492.3 to 497.8

Masks of release 1.2
--------------------

``make mask-list-1-2`` compares the GDS of each 1.2 revision with the same
revision of 1.1, layer by layer, and fails if any base layer differs. Every
base layer and li1 are unchanged in both revisions. The masks that release 1.2
needs are those of the eight layers below, from mcon to met4. The router moved
wires of neighbouring nets on every metal layer, so no metal mask could be
kept (*Release 1.2: the metal-only ECO on 1.1's spare cells* in
``runs/``). The full lists are
``runs/masks_1_2_reva.rst`` and ``runs/masks_1_2_revb.rst``.

================  =========  ================  ================
Layer             GDS layer  Rev A XOR (um2)   Rev B XOR (um2)
================  =========  ================  ================
mcon.drawing      67/44      4.160             4.901
met1.drawing      68/20      221.047           293.673
via.drawing       68/44      17.122            22.046
met2.drawing      69/20      329.618           425.836
via2.drawing      69/44      13.400            17.840
met3.drawing      70/20      346.917           421.675
via3.drawing      70/44      11.040            14.040
met4.drawing      71/20      352.381           572.351
================  =========  ================  ================

Views
-----

``make handoff`` writes the views of the four layouts below, each into its own
folder under ``build/handoff/``, and nothing else is left there. These are the
layouts that are handed off: both revisions of 1.3 and of 2.4, which carry the
deinterleaver's repair (Releases 1.3 and 2.4, below). ``make handoff-check``
holds each layout's views to each other, and ``make release`` runs the hand-off
check and the sign-off command's release bars on the same four layouts.

=========  ========  ===================  ============================  ===================================
Release    Revision  Folder               Takes the place of            Sign-off configuration
=========  ========  ===================  ============================  ===================================
1.3        rev A     ``reva``             1.2, 1.1 and 1.0 rev A        ``anhinga_sdi_1_3``
1.3        rev B     ``revb``             1.2, 1.1 and 1.0 rev B        ``anhinga_sdi_revb_1_3``
2.4        rev A     ``grade_2_4``        2.3 rev A, 2.2 rev A and 2.0  ``anhinga_sdi_100mhz_2_4``
2.4        rev B     ``grade_revb_2_4``   2.3 rev B, 2.2 rev B and 2.1  ``anhinga_sdi_revb_100mhz_2_4``
=========  ========  ===================  ============================  ===================================

Each layout takes the place of those in the fourth column at the top level
without a change of pins, pin order or outline, and the 100 MHz layouts with
clock arrivals within 0.05 ns of 2.0's (Releases 1.3 and 2.4, below). The
sign-off of each rev A holds its pins, pin order and outline to its start (1.2
rev A, 2.3 rev A), and 2.3 rev A's sign-off holds 2.3's to 2.0's. The project's
pin comparison finds every pin and the outline of 2.4 rev A identical to 2.0's,
those of 2.4 rev B identical to 2.1's, and those of each rev B equal to its rev
A's but for the strip. The 100 MHz layouts need the top's clock periods and port
budgets of the grade (What the top changes, under 100 MHz grade). Every
layout's sign-off gives SIGNOFF OPEN, so none of them is signed off, and its
open items stand in ``signoff/pending``.

The layouts that these take the place of, 1.0 to 1.2 and 2.0 to 2.3, are no
longer handed off, because they frame the last symbols that a restart
delivers after a FRAME write by the new length (specification, Deinterleaver,
Restarts). ``make signoff`` still builds them, since every release rebuilds
as released and 1.3 and 2.4 are made from 1.2 and 2.3. The views of the 75 MHz layouts come from 1.1's estimated SRAM view
and those of the 100 MHz layouts from the same view with the grade's
functional constraints at 10.0 and 20.0 ns. The LEF of each rev A has rev A's
size and signal pins (2,852.46 x 1,411.68 um), and that of each rev B rev B's
(2,852.46 x 1,384.48 um). Each 2.4 folder also holds ``clocks/README.rst``,
2.4's mean clock arrivals beside 2.0's and 2.3's.

================  ==============================================  ==========================================
Folder            File                                            Contents
================  ==============================================  ==========================================
``gds/``          ``anhinga_sdi.gds``                             Routed and filled layout, merged with the
                                                                  cells and SRAMs
``lef/``          ``anhinga_sdi.lef``                             Abstract with pins on met1 to met4 and the
                                                                  supply pins on met4
``lib/``          ``anhinga_sdi_<corner>.lib``                    Timing model, one per corner (below)
``spef/``         ``anhinga_sdi_<corner>.spef``                   Extracted parasitics, one per corner
``netlist/``      ``anhinga_sdi.v``                               Routed netlist, without taps and fill
``def/``          ``anhinga_sdi.def``                             Routed layout with the pin placement
``odb/``          ``anhinga_sdi.odb``                             Routed layout database
``pins/``         ``anhinga_sdi_pins.csv``                        Pin placement table: name, direction,
                                                                  edge, layer, x and y of the centre
``sdc/``          ``func.sdc``, ``shift.sdc``, ``README.rst``     Constraints of both modes
================  ==============================================  ==========================================

==================  =====================  =============================  ==========================
Corner              Cells                  Extraction rules               Used for
==================  =====================  =============================  ==========================
``ss_100C_1v60``    ss, 1.60 V, 100 C      calibre-derived, maximum RC    Setup
``tt_025C_1v80``    tt, 1.80 V, 25 C       calibre-derived, nominal RC    Power and typical timing
``ff_n40C_1v95``    ff, 1.95 V, -40 C      calibre-derived, minimum RC    Hold
==================  =====================  =============================  ==========================

The extraction rules are the PDK's calibre-derived sets, the same that sign-off
extracts with. We don't use the platform's single rule set, because it would
put the slow and fast corners on nominal wires.

Each timing model is written in a session with only its own corner loaded, so
the fast model carries the fast clock-to-output (for example 1.65 ns from
``core_clk`` to ``dec_symbol[63]`` at ff against 4.65 ns at ss, at the smallest
load of each table, in the views of the layout of df91827). The models
describe the functional mode, with ``scan_mode`` and ``scan_en`` held at 0, so
those two ports carry no arcs and must be timed in the shift mode at the top.
The models are written from ``func.sdc`` without its ``set_driving_cell`` line,
so the top's own drivers set the input slews.

Note that the setup and hold checks of the models already contain the block's
derates, while the clock-to-output arcs come out the same either way.
The SRAM arcs at every corner come from the kit's typical-only view, so they
are estimates.
From release 1.1 on, the views also rest on an estimated arc that the kit's
view lacks: the SRAM's read word is taken to change at the rising edge of its
clock, with zero delay, so that the read capture's hold is timed against that
edge. The hold figures of 1.1 and its delay cells at the read capture depend on
this estimate (*Read capture against the SRAM's rising edge*).

The LEF is closed on every layer up to met4 over the L-shaped outline. The
notch and met5 are left open, and so is a met3 corridor from each ``rng_*``
pin out to the notch edge, 0.3 um wider than the pin on each side. LEF has no
way to give a block an L-shaped outline, so ``SIZE`` is the bounding box
(2,852.46 x 1,411.68 um) and the top must let the ranging unit overlap that box
in the notch.

Both SDC files source ``/opt/signoff/sdc.tcl``, a Tcl file of the sign-off
command, for the port budgets against the mean clock arrival. ``sdc/README.rst``
describes what a top without that file must replace.

``make handoff-check`` compares the views of each revision with each other:

* the LEF's signal pins equal the netlist's ports and the DEF's pins, with the
  same directions, its supply pins equal the DEF's and lie on met4 alone, and
  its size is the DEF's die,
* every model has each netlist port with its direction, ``core_clk`` and
  ``axi_clk`` as its only clock pins, and the temperature and voltage of its
  corner,
* every SPEF has parasitics for each net of the netlist that has routed wire.

Before that, it must refuse a copy of the LEF without ``rng_strobe``.

100 MHz grade
-------------

Release 2.0 is the 100 MHz grade of release 1.2 and takes the place of 1.2 rev
A at the top level. Every port carries the same values in the same cycles as in
1.2, the registers read the same, and ID reads 0x53444903, so software and the
units around the block see no difference but the clock. The grade is told
apart from 1.2 by its part number alone.

Drop-in for rev A
~~~~~~~~~~~~~~~~~

The grade has rev A's outline, the same L of 2,852.46 x 1,411.68 um with the
notch in the same place, and every pin on the same edge and layer, at the same
centre and in the same order. Two checks hold this. The grade's sign-off
configuration has a frozen table against 1.2 rev A's routed layout that keeps
the pins, the pin order and the outline, and ``make grade-compare-pins``
compares every pin of the grade with 1.2 rev A's and fails on any difference.
Inside the outline the layout is new from synthesis. Cells and clock trees
stand elsewhere than in rev A, and the lower and upper SRAM rows stand 13.8 um
and 6.9 um further south (SRAM rows, under Rev B of the 100 MHz grade), the
lower one partly in the strip that rev B cuts off. The module keeps its name,
``anhinga_sdi``.

What the top changes
~~~~~~~~~~~~~~~~~~~~

The top changes its clock periods and its own side of the port budgets, and
nothing else. ``core_clk`` becomes 10.0 ns and ``axi_clk`` 20.0 ns, still
divided 2:1 from the same source with their rising edges together, and the
shift mode stays at 40 ns. Each external delay shrinks with the period
(*Anhinga-SDI interface*, Port timing). For example, the decoder now has
4.0 ns from the ``dec_*`` pins to its own flops, where it had 5.3 ns.

Whatever is counted in cycles stays as it is: the marker strobe 7 cycles after
the marker (70 ns), each symbol at the decoder 12 cycles after its last slot
(120 ns), and the minimum reset lengths of 48 ``core_clk`` and 4 ``axi_clk``
cycles. The ranging unit, which subtracts 7 cycles from its time tags, needs no
change. A unit that subtracts the latency as a time must use 70 ns. Note that
the decoder receives up to one symbol per 10 ns cycle, a third more than from
the 75 MHz grade.

Clocks, power and supplies
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's clock trees are built anew, so the mean arrivals at its registers
are its own. On the routed layout's extracted wires (``make grade-clock-check``
at commit ba90f97, equal to sign-off's figures within 1.1 ps) core_clk arrives
at 3.94 ns at ss_100C_1v60, 2.22 ns at tt_025C_1v80 and 1.49 ns at
ff_n40C_1v95, and axi_clk at 4.11, 2.21 and 1.45 ns. The top balances its trees
against these, as it does against rev A's. 2.4, the grade's layout that is
handed off, arrives within 0.05 ns of them, and its timing models carry its own
arrivals (Releases 1.3 and 2.4, below).

In the testbench's workload at 100 MHz the grade draws 89.0 mW at
tt_025C_1v80 in its sign-off of the release 2.0 run. Of that, 51.6 mW is
sign-off's figure for the eight SRAMs, which adds the 5.4 mW model to the power
that the kit's SRAM view gives each macro, so it holds 43.2 mW of model and
8.4 mW of view (0.84 mW in each macro of bank 1 and 1.12 mW in the others). Each SRAM
therefore counts for 6.2 to 6.5 mW, more than the model alone. Scaling 1.2's
65.6 mW with the clock gives about 88 mW, so the block needs about a third
more power than rev A.

The supply pins are still the vertical met4 straps, and the top's met5 grid
drops its vias where it crosses them. The grade's SRAM rows stand further
south than rev A's, but its shared channel pair is cut where rev A's rows
stand, so its supply pins and feed points are exactly rev A's. The
grade's IR-drop analysis assumes the same met5 straps every 180 um and each
SRAM at 5.4 mW, and its worst drop is 2.06% (37.0 mV) against the 3%
limit. As for rev A, the power and drop rest on the assumed SRAM power and the
clock arrivals on the kit's typical-only SRAM view, so they are estimates.

Spare cells of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The grade has release 1.1's twelve spare clusters, each of eleven cells and a tie
cell, placed by the flow after global placement around the same four places,
each the mean place of the registers it serves. The flops hang on core_clk's
tree like every other register and stand on no scan chain. ``make grade``
writes the list to ``build/grade/spare_cells.txt``.

=======================  ======================  ==========================================
Place                    Centre (um)             Registers it serves
=======================  ======================  ==========================================
registers                (345.7, 1390.1)         ``u_core_regs``, ``u_axi_regs``
lock                     (552.9, 1026.1)         ``u_lock_fsm``
deinterleaver_control    (2561.7, 491.7)         the deinterleaver's counters and addresses
output                   (1440.7, 456.9)         the ``dec_*`` registers
=======================  ======================  ==========================================

Three clusters stand at each centre and 30 um west and 20 um south, and 30 um
east and 20 um north of it, before legalization.


Rev B of the 100 MHz grade
--------------------------

Release 2.1 is rev B of the 100 MHz grade, cut from the grade's routed layout
by the same kind of script as 1.x's rev B. It is a drop-in for 1.2 rev B: the
top level has one rev B outline and pin placement for both grades, and
changes only its clock periods and its side of the port budgets, exactly as
for 2.0 (What the top changes, above). The function, registers, latencies in
cycles and ID are 2.0's.

Outline, pins and supplies
~~~~~~~~~~~~~~~~~~~~~~~~~~

The outline is 1.2 rev B's: 2,852.46 x 1,384.48 um with the notch,
3,949,174 um2. The pins are exactly 1.2 rev B's, so the pin table of 1.2 rev B
serves both. Against 2.0 rev A every pin on the west, north and notch edges is
identical, and the 66 ``dec_*`` pins on the south edge keep their x, layer,
shape and order and stand 27.2 um further north. As for 1.x rev B, the DEF and
GDS keep rev A's coordinates, so the die starts at y = 27.2 um there, while
the LEF's origin is rev B's own lower-left corner (Outline and pins, above).
The supply pins are 1.2 rev B's met4 straps, with the grid trimmed in the
strip.

SRAM rows
~~~~~~~~~

The SRAM columns stand at the same x in every layout (50.14, 738.76,
1,465.56 and 2,154.18 um from the west edge). The rows stand at these heights
of their lower edges, in rev A's coordinates and, for rev B, also from rev B's
own south edge:

========================  =========  =========  ==================  ==================
Layout                    Lower row  Upper row  Lower row, from     Upper row, from
                          (um)       (um)       rev B's edge (um)   rev B's edge (um)
========================  =========  =========  ==================  ==================
1.x rev A                 39.66      551.20     -                   -
1.x rev B                 39.66      551.20     12.46               524.00
2.0, grade rev A          25.86      544.30     -                   -
2.1, grade rev B          39.66      544.30     12.46               517.10
========================  =========  =========  ==================  ==================

In the grade's rev B the lower row moves 13.8 um north to 1.x's place, so that
its tie cells stay inside the cut outline, and the upper row stays where 2.0
has it. The specification derives these places (Rev B of the 100 MHz grade,
SRAM rows), and the routed layout of release 2.1 has them.

Clocks, power and supplies
~~~~~~~~~~~~~~~~~~~~~~~~~~

Rev B keeps the grade's clock trees, with the SRAMs' clock wires routed again
to the raised row. On its routed layout's extracted wires (``make
grade-revb-clock-check`` at commit ba90f97) core_clk arrives at 3.95 ns at
ss_100C_1v60, 2.23 ns at tt_025C_1v80 and 1.49 ns at ff_n40C_1v95, and axi_clk
at 4.11, 2.21 and 1.45 ns, as in 2.0 to within 10 ps, so a top balanced for either revision of the grade serves both.
In the sign-off run that took rev B's record row (commit 2d0393d) it draws
89.2 mW at tt_025C_1v80, with the SRAMs' share as in 2.0, and its worst IR drop
is 2.22% (40.0 mV) with 1.2 rev B's feed points. The shared channel's pair
reaches 13.8 um further into the central strip than in 2.0, to 470.0 um, but
its pin keeps its end, so the supply pins are 1.2 rev B's. ``make
grade-revb-compare-pins`` finds all 286 pins, supply pins included, identical
to 1.2 rev B's.

Utilization
~~~~~~~~~~~

Rev B carries the grade's cells in less area, so its utilization is bounded
at about 36.7% against the specification's 48%. It routes at 36.4%. The
outline goal of 3,870,000 um2 stays open, as for 1.x rev B. Both are listed
among the open items.

Release 2.2: the grade with a planned clock tree
------------------------------------------------

Release 2.2 is the 100 MHz grade, both revisions, with clock trees that were
planned from the floorplan instead of built by the flow's tree stage. It is a
drop-in for 2.0 (rev A) and 2.1 (rev B). The function, registers, latencies in
cycles, ID, outline, pins and supply pins are those of 2.0 and 2.1, and
``make grade-2-2-compare-pins`` and the rev B pin comparison find every pin of
2.2 rev A identical to 2.0's and every pin of 2.2 rev B identical to 2.1's.
Synthesis, floorplan, scan and placement are 2.0's. The tree, the repairs
after it and the routing are 2.2's own, so the cells are placed and sized
differently from 2.0 inside the same outline.

Clock arrivals
~~~~~~~~~~~~~~

Each tree has a delay at its root that is shared by every register and built
from clock buffers and delay cells. It was set by trial at the tree stage, on
placement estimates, so that the mean arrival at the registers would stay that
of 2.0 at the slow and the fast corner. On the routed layouts' extracted wires
the means are later. The project's clock check reads each routed layout's
parasitics as sign-off extracts them (``make grade-2-2-clock-check`` and
``grade-revb-2-2-clock-check`` at commit ba90f97), and its means equal
sign-off's ``clock_arrival`` figures of the same layouts within 1.1 ps:

=============  ======================  ======================
Layout         ``core_clk`` ss/tt/ff   ``axi_clk`` ss/tt/ff
=============  ======================  ======================
2.0            3.94, 2.22, 1.49 ns     4.11, 2.21, 1.45 ns
2.1            3.95, 2.23, 1.49 ns     4.11, 2.21, 1.45 ns
2.2 rev A      4.08, 2.26, 1.47 ns     4.26, 2.28, 1.47 ns
2.2 rev B      4.09, 2.27, 1.47 ns     4.26, 2.28, 1.47 ns
=============  ======================  ======================

2.2 rev A's ``core_clk`` arrives 0.138 ns and its ``axi_clk`` 0.152 ns later
than 2.0's at ss, and ``axi_clk`` 0.069 ns later at tt. At ff, and for
``core_clk`` at tt, the change is within 0.04 ns. Rev B's ``core_clk`` arrives
0.013 ns later than rev A's at ss. These miss the specification's 0.05 ns
against 2.0 and 0.01 ns between the revisions, and stand in the open items.
The earlier figures of 2.2 (3.89, 2.21 and 1.50 ns for ``core_clk``) were
placement estimates of the tree stage and are withdrawn.

2.2's arrivals are therefore an interface change at the slow corner, and for
``axi_clk`` at tt as well: a top balanced to 2.0's or 2.1's arrivals does not
take 2.2 as it is, and a top balanced to 2.2 rev A serves its rev B within
0.013 ns. 2.3 and 2.4 bring 2.0's arrivals back (below), and 2.2 is no longer
handed off (Views, above).

Power
~~~~~

In the testbench's workload at 100 MHz, 2.2 draws 87.9 mW (rev A) and
88.1 mW (rev B) at tt_025C_1v80 in the sign-off runs of record (commit
9cc5d91), against 89.0 and 89.2 mW for 2.0 and 2.1. The clock trees draw
8.8 mW where 2.0's drew 9.9 mW, and the SRAMs' 51.6 mW is unchanged. The worst
IR drop is 1.72% in rev A and 2.02% in rev B with the same feed points as 2.0
and 2.1.

Antenna repair
~~~~~~~~~~~~~~

Where a long net breaks the antenna rule, the router's repair may put the
input of a spare gate on the net in place of several diodes, since one gate's
input adds as much gate area as many diodes add diffusion. The gate's output is
left open. It adds no logic, so the equivalence check and LVS pass, and it
costs only its input's share of the net's power. The repair
added 16 such gates to 2.2 rev A and two more to its rev B (2.0 has 21, and
2.1 four more). We left the router's
choice in place: keeping the repair to diodes alone gave 2.2 rev A 1,499
diodes, where the router's own repair uses 61, and we did not want that many
cells in the arm.

ECOs on a released layout
-------------------------

A change to a released layout is made as an ECO on its routed database, and the
released stages are left as they are so that every release still rebuilds bit
for bit. The flow's ECO stage on routed wires times its repairs on the router's
own extraction, which reads long wires faster and short nets slower than
sign-off's extraction of the same layout. On 2.2 rev A it reads the reset ports'
shift-mode paths into the ``dec_*`` registers 0.14 ns better than sign-off and
the correlator's paths 0.02 to 0.14 ns worse (``make
grade-2-2-timing-correlation`` at commit 61756c3, *Timing correlation of 2.2 rev
A with sign-off* in runs/). An ECO that times this way must therefore aim above
its goal by the margin of each path group:

=====  ======================================  =======
Check  Path group                              Margin
=====  ======================================  =======
Setup  ``core_clk``                            0.16 ns
Setup  ``axi_clk``                             0.14 ns
Setup  Reset ports (``set_max_delay``)         0.16 ns
Setup  Recovery from the reset synchronizers   0.04 ns
Hold   ``core_clk``                            0.07 ns
Hold   ``axi_clk``                             0.04 ns
Hold   Removal from the reset synchronizers    0.06 ns
=====  ======================================  =======

For example, an ECO that must keep 2.2's setup goal of 0.431 ns repairs every
``core_clk`` path below 0.59 ns on its own timing, and repairs ``core_clk``
hold to 0.07 ns where the ECO stage uses 0.02 ns. An ECO that instead times on
OpenROAD's extraction of its own routed DEF (``scripts/extract_spef.tcl``, as
the clock check does) reads no path more than 0.006 ns better than sign-off and
needs a margin of 0.01 ns.

An ECO must also keep the planned clock nets out of the nets that it routes
again, or check the slew at every leaf again afterwards. The ECO stage reroutes
every net at a resized cell, clock nets included, and 2.2's flop clock slew
already stands at 149 ps against sign-off's 150 ps at tt_025C_1v80 (148.8 ps in
the sign-off run of 2.2 rev A in release 2.2's release run).

Release 2.3: the grade's clock tree set on extracted wires
----------------------------------------------------------

Release 2.3 is 2.2 with its clock trees set again so that each clock's mean
arrival at the registers is back within 0.05 ns of 2.0's at ss, tt and ff on
extracted wires, and rev B's within 0.01 ns of rev A's. Pins, pin order,
outline, function and port budgets are 2.0's (rev B's 2.1's). The figures
here come from the clock check of the release run of 2.3 (commit 2ea3196).

=====================  =====  =========  =========  =========
Clock, corner          2.0    2.2 rev A  2.3 rev A  2.3 rev B
=====================  =====  =========  =========  =========
core_clk, ss_100C_1v60 3.939  4.077      3.941      3.951
core_clk, tt_025C_1v80 2.224  2.259      2.191      2.196
core_clk, ff_n40C_1v95 1.491  1.468      1.442      1.445
axi_clk, ss_100C_1v60  4.107  4.259      4.091      4.099
axi_clk, tt_025C_1v80  2.209  2.278      2.188      2.192
axi_clk, ff_n40C_1v95  1.448  1.467      1.411      1.413
=====================  =====  =========  =========  =========

A top that is balanced to 2.0's or 2.1's arrivals takes 2.3 and 2.4 as they
are. A top that was balanced to 2.2's arrivals must go back, because 2.3 is
0.136 ns earlier than 2.2 at ss for ``core_clk`` and 0.168 ns for ``axi_clk``.
The inputs whose hold at the boundary depends on the arrival at ff are the slot
metrics (0.063 ns in rev A, 0.065 ns in rev B, against 0.051 ns in 2.2) and the
AXI inputs (0.076 and 0.079 ns). The clock note in each 2.4 folder
(``clocks/README.rst``) gives these figures with their sources, since they were
not measured again for 2.4.

The ECO stage of 2.3 times on OpenROAD's extraction of the routed DEF with the
constraints read after it, which is within 7 ps of sign-off at every endpoint
of 2.3 rev A, so the margins of the table under *ECOs on a released layout*
do not apply to it, and 0.01 ns serves.

Releases 1.3 and 2.4: the change on the released layouts
--------------------------------------------------------

1.3 and 2.4 are ECOs on the routed layouts of 1.2 and 2.3, each revision on its
own, so every instance of those layouts keeps its place, and pins, pin order
and outline are unchanged. They are the layouts that are handed off (Views,
above), and 2.4 takes the place of 2.0 and 2.1 as well as of 2.3. 47 cells are added near the deinterleaver's
control in each rev A, and sign-off counts 138 nets rerouted in 1.3 and 86 in
2.4. The new flops hang on the nearest deinterleaver leaves, and the new nets
stay within 0.6 mm of the block count, away from the trunks. The mean arrivals
of 2.4 equal 2.3's within 1 ps at ss, tt and ff in both revisions (make
grade-2-4-clock-check and grade-revb-2-4-clock-check on the development build
of commit 85a33d1), and 2.4's ``clocks/README.rst`` gives them. Those of 1.3
are within 1.3 ps of 1.2's (sign-off's clock arrivals in the runs of record of
1.3 at 8e4e5e4 against release 2.3's clock arrival table).
