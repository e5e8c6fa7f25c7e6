Read capture against the SRAM's rising edge
===========================================

Each bank's 64 capture flops take the read word from ``dout0`` of its two
macros at the rising edge after the read, through their own gated clock
(``u_capture_gate``). The macro ends that word at the same edge: the kit's
behavioural model drives ``dout0`` unknown a moment after every rising edge of
``clk0``. The kit's timing view has only the falling-edge arc to ``dout0``,
so no mode of 1.0's timing checks the capture flops' hold against that edge
(DR-20 in the design review). For release 1.1 we time it with an estimated
arc and repair it in an ECO stage. Every figure is from the scripts at commit
ca88235, with our own extraction (the PDK's calibre-derived rules, maximum RC at ss,
nominal at tt, minimum at ff) unless a line says otherwise.

The estimated arc
-----------------

The kit gives no figure for how long ``dout0`` holds after the rising edge.
Its Liberty has the falling-edge arc alone (0.383 to 0.529 ns), the macro has
no datasheet in the PDK, and its Verilog model drops the word after
``T_HOLD``, a parameter that the model itself calls arbitrary. The bounding
value is therefore zero: the word may change at the clock pin's own edge.
``eco/estimated_sram_view.py`` copies the flow's run-time view and adds a
``rising_edge`` arc of 0.000 ns to ``dout0`` from ``clk0``, with the falling
arc's output transitions. It adds the same arc to ``dout1`` from ``clk1``,
because the model treats both ports alike and the view should describe the
macro, not our use of it. ``dout1`` is left open, so that arc times nothing.
The constraints' 10% SRAM derate leaves a zero arc at zero. ``make eco-views``
writes the view and a copy of the flow's LEF to ``build/eco/views/``, and both
files say in their header that they are estimates. The flow's own view stays
byte-identical, and the make file stops if the ECO's view folder is pointed at
the flow's.

A path that the new arc launches is captured a whole cycle later for setup, so
the falling-edge arc still sets every setup path. At ss in the functional mode,
the worst setup through ``dout0`` is 11.678 ns from the rising edge and 4.756 ns
from the falling edge. The block's worst setup slack (1.792 ns in that session)
and the worst through ``dout0`` are the same with either view.

Hold on 1.0's routed layout
---------------------------

``make capture-hold`` runs ``eco/capture_hold.tcl`` once for each corner and
mode, with the cell Liberty of that corner, the estimated SRAM view, the
corner's extraction and ``constraints/func.sdc`` or ``constraints/shift.sdc``
on the built tree. It reports the hold slack of the path from ``dout0`` to each
of the 256 capture flops. It first must refuse 1.0's view, which has no
rising-edge arc, and it did. From the fast corner's report::

    hold worst -0.011 failing 126
    setup from rising edge 12.521 from falling edge 5.468

    bank  worst hold  failing  sram clk0 early  capture clk late  sram
       0       0.013        0            1.347             1.422  u_deinterleaver.g_bank[0].u_high.u_macro
       1      -0.011       63            1.287             1.380  u_deinterleaver.g_bank[1].u_low.u_macro
       2      -0.005       63            1.300             1.388  u_deinterleaver.g_bank[2].u_high.u_macro
       3       0.028        0            1.302             1.356  u_deinterleaver.g_bank[3].u_high.u_macro

The shift mode gives the same hold figures as the functional mode at every
corner, because ``scan_en`` is left free in both and the clocks reach these
flops the same way. With sign-off's own extraction of 1.0 the fast corner is
worse by 9 ps (-0.020 ns, the same 126 paths) and the slow corner by 18 ps
(+0.082 ns).

Cause
-----

The tree balances the SRAM clock pins against the capture flops, and with a
zero-delay arc the word reaches the flop exactly when the SRAM pin sees its
edge. In bank 1 both clocks leave the tree at ``clkbuf_leaf_3_core_clk``. The
SRAM's branch then runs through one more leaf buffer, the bank gate
(``sdlclkp_1``) and one ``clkbuf_16`` to ``clk0``, arriving at 1.287 ns early.
The capture branch runs through the capture gate (``sdlclkp_4``) and two levels
of ``clkbuf_16`` for its 64 flops, arriving at 1.380 ns late. Reconvergence
takes 0.097 ns back on the common part, so the two edges meet within 4 ps. What
the path lacks is the 50 ps hold uncertainty less the flop's own hold time,
which is -0.036 ns at ff against -0.139 ns at ss. That is why the fast corner
fails and the slow one passes. Banks 1 and 2 have the fastest SRAM branches.
In each of them the one flop that passes has a 1.0 repair buffer on its
``dout0`` net.

Moving the SRAM clock later instead would need about 0.06 ns at ff, which is
about 0.15 ns at ss on top of the SRAM pins' present 0.26 ns over their flops'
mean, close to the clock check's 0.5 ns limit, and it would take as much from
the hold of the SRAMs' own inputs. The repair is therefore on the data side.

Fix
---

``eco/2_hold.tcl`` is stage 2 of the 1.1 ECO. It reads the functional change's
database (``ECO_HOLD_INPUT``, by default ``build/eco/1_change.odb``), both
corners with the estimated SRAM view, and the flow's constraints. Every routed
net is extracted at each corner. A net without wires keeps the placement
estimate. Each capture flop whose hold slack at either corner is under 50 ps
gets a delay cell in front of its D pin (``insert_buffer -load_pins``). The
margin is the flow's own hold margin. It covers the 9 to 18 ps between our
extraction and sign-off's and the routes that the new nets still need. A flop
that stays under the margin would take the next longer delay cell. None did.
``repair_timing -hold`` was not used, because it also resizes cells and mends
every other hold path in the block. Every instance of the input is locked
while the new cells are legalized and gets its own status back afterwards. The
fill is taken out first and laid again at the end.

The stage was run on a copy of 1.0's ``14_finish.odb``, because the functional
change's database does not exist yet:

==========================================  ================================
Figure                                      Result
==========================================  ================================
Delay cells added                           157 ``dlygate4sd1_1`` (1,375 um2)
Existing cells moved                        0 (legalizer displacement 0.0 um)
Distance from delay cell to its flop        7.4 um mean, 18.3 um at most
Nets split, whose wires the change removed  157
New nets                                    157
Fill cells                                  57,820 before, 57,734 after
Incremental global route                    every one of the 314 nets routed,
                                            no new congestion
Worst hold of the block, flow constraints   -0.011 ns before, +0.061 ns after
Worst setup of the block, flow constraints  +1.171 ns before and after
Slew, load and fanout violations            none
==========================================  ================================

Its output, ``2_hold.odb``, was then reported again with ``make capture-hold``.
The 314 nets without wires are on placement estimates and every other net is
extracted:

=============  ==============  ==========  =============  ==========
Corner, mode   Before (ns)     Failing     After (ns)     Failing
=============  ==============  ==========  =============  ==========
ss, func       +0.100          0           +0.401         0
ss, shift      +0.100          0           +0.401         0
tt, func       +0.014          0           +0.182         0
tt, shift      +0.014          0           +0.182         0
ff, func       -0.011          126         +0.089         0
ff, shift      -0.011          126         +0.089         0
=============  ==============  ==========  =============  ==========

The worst setup through ``dout0`` at ss went from 4.756 ns to 4.720 ns.

What was not run
----------------

The stage has not run on the functional change's layout, which is not built
yet, so its cell count will be set again there. The 314 nets have global
routes only. Detailed routing, the after-figures on extracted wires, sign-off
with the estimated view, the scan shift through the changed netlist and rev B
1.1 are later steps. The stage loads the slow and fast corners only, and the
typical corner was checked by the report alone. The arc's zero delay is an
estimate, not a characterized figure, and every hold figure above rests on it.
The parasitics that an earlier whole sign-off run left in the build folder
belong to the layout before the single-port field (83,210 instances against
83,831), so the cross-check used sign-off's extraction of 1.0's own routed
DEF, which has no typical corner.
