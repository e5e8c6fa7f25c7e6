Timing correlation of 2.2 rev A with sign-off
==============================================

The ECO stage on routed wires (``flow/13_eco.tcl``) judges its repairs on the router's own
extraction. On 2.2 rev A it read the shift-mode reset path from ``core_rst_n`` to
``dec_symbol[13]`` at 0.63 ns where sign-off reads 0.483 ns, and its worst correlator path at
0.60 ns where sign-off's worst is 0.655 ns (*Design review*, PR-4). PR-5 put the gap down to the
via resistances, which sign-off's extraction sets and the flow's does not. We timed the released
layout again with and without them, and on sign-off's own extraction, to find the cause and the
margin that an ECO on a released layout must take.

What was run
------------

``make grade-2-2-timing-correlation`` at commit 61756c3 timed 2.2 rev A's routed database
(``14_finish.odb``) in 16 sessions of the router's timer, one mode at one corner each, as sign-off
times: setup at ss_100C_1v60 and hold at ff_n40C_1v95, in the functional mode
(``constraints/func_100mhz.sdc``) and in scan shift (``constraints/shift.sdc``), with the ECO
stage's cell libraries and estimated SRAM view. Each mode and corner was timed on four sets of
parasitics:

======  ============================================================  ======================
Method  Parasitics                                                    Constraints read
======  ============================================================  ======================
a       The router's extraction with the corner's calibre rules and   After the parasitics,
        no via resistances, as the ECO stage extracts                 as sign-off reads them
a'      As a                                                          Before the parasitics,
                                                                      as the ECO stage does
b       As a, with the kit's via resistances set first                After
        (``scripts/cut_resistance.tcl``)
c       OpenROAD's extraction of the routed DEF with the corner's     After
        rules and the via resistances (``scripts/extract_spef.tcl``,
        as sign-off extracts)
======  ============================================================  ======================

The database and routed DEF were those of the release 2.2 build, and the sign-off run was the one
of 2.2 rev A in release 2.2's release run (commit 5049424). Both were given on the command line
(``CORRELATION_DB``, ``CORRELATION_DEF``, ``CORRELATION_SIGNOFF``, with the SRAM views of the same
build), since this worktree had not built them. The table checks that the run timed the same DEF
(SHA-256 ``cdb96146...``). The run took under a minute with two sessions side by side at four
threads. Its output is ``runs/timing_correlation_2_2.txt``, which holds every session's worst
paths and sign-off's reported paths timed again in each session, the worst slack at every endpoint
against sign-off's endpoint table, the clock arrival at every register, the port budgets'
reference pins, and the parasitics.

Result
------

Worst slack of each mode and corner, in ns:

===========================  =======  =======  =======  =======  ========
Check                        a        a'       b        c        Sign-off
===========================  =======  =======  =======  =======  ========
Setup, func, ss_100C_1v60    +0.601   +0.601   +0.601   +0.655   +0.655
Setup, shift, ss_100C_1v60   +0.624   +0.624   +0.622   +0.487   +0.483
Hold, func, ff_n40C_1v95     +0.035   +0.035   +0.035   +0.047   +0.047
Hold, shift, ff_n40C_1v95    +0.035   +0.035   +0.035   +0.047   +0.047
===========================  =======  =======  =======  =======  ========

The paths of PR-4 and the mean clock arrivals at ss_100C_1v60, in ns:

============================================  =======  =======  =======  =======  ========
Path or figure                                a        a'       b        c        Sign-off
============================================  =======  =======  =======  =======  ========
Setup, shift, ``core_rst_n`` to               +0.624   +0.624   +0.622   +0.487   +0.483
``dec_symbol[13]`` (sign-off's worst)
Setup, func, ``window[133]`` to               +0.637   +0.637   +0.637   +0.655   +0.655
``segment[333]`` (sign-off's worst)
Setup, func, ``window[1453]`` to              +0.601   +0.601   +0.601   +0.708   +0.708
``segment[377]`` (the ECO's worst)
``core_clk`` mean arrival                     3.989    3.989    3.993    4.077    4.076
``axi_clk`` mean arrival                      4.303    4.303    4.304    4.259    4.258
============================================  =======  =======  =======  =======  ========

Method a reproduces the ECO's own reports: its worst functional setup is the ECO's 0.601 ns, and
the reset path reads 0.624 ns where the ECO stage, which times both modes at once with scan left
free, printed 0.63 ns. PR-4's reset figures are thus one path seen two ways, but its correlator
figures are two different paths. Path for path, the flow reads the correlator 0.02 to 0.14 ns
worse than sign-off, and the reset path 0.14 ns better. The reset path's arrival at a few stages,
in the ECO's report and in sign-off's::

    ECO stage, after_setup.rpt
         1    0.05    0.11    0.25    4.53 ^ load_slew4777/X (sky130_fd_sc_hd__buf_12)
         4    0.11    0.19    0.31    4.83 ^ rebuffer4145/X (sky130_fd_sc_hd__buf_16)
                                      5.78   data arrival time
    sign-off, timing/shift/ss_100C_1v60/setup.rpt
         1   63.7557    0.1307    0.2687    4.6455 ^ load_slew4777/X (sky130_fd_sc_hd__buf_12)
         4  124.1525    0.2092    0.3313    4.9768 ^ rebuffer4145/X (sky130_fd_sc_hd__buf_16)
                                            5.9244   data arrival time

Cause
-----

The via resistances are not the cause. Setting them moves the reset path by 2.5 ps of its 142 ps,
``core_clk``'s mean by 3.6 ps of 87 ps, and any module's mean clock arrival by 4.3 ps at most.
They add 1.2% to the resistance of the router's extraction at ss, which still reads 2.5% less than
sign-off's.

The router's extractor is. Method c's SPEF equals sign-off's in every line but the date, and read
into the router's timer it gives every register's clock arrival within 1.6 ps of sign-off's and
every endpoint's slack within 5.4 ps on the optimistic side. Against c, the router's extraction
gives short nets more capacitance and long nets less, and every size of net 3 to 4% less
resistance (median ratios at ss_100C_1v60):

============  ======  ============  ============
Net in c      Nets    C, a over c   R, a over c
============  ======  ============  ============
Under 5 fF    10,892  1.276         0.967
5 to 20 fF    5,961   1.125         0.968
20 to 60 fF   2,781   1.024         0.962
Over 60 fF    1,033   0.970         0.974
============  ======  ============  ============

Long wires therefore come out fast and local logic slow. The planned trunk to the strip is long, so
the deinterleaver's registers see ``core_clk`` 0.188 ns early at ss on average (0.237 ns at most),
against 0.046 to 0.071 ns for the other modules, and ``axi_clk``'s tree reads 0.045 ns late. The
reset net runs from its pin on the arm's north edge along the north margin and back through the
strip between the SRAM rows, over 4 mm through a chain of large buffers, whose loads method a reads
up to 20% low (``load_slew4777`` 50.9 fF against 63.8 fF in c, ``rebuffer4145`` 109.8 fF against 124.2
fF), and it arrives 0.136 ns early. The correlator's short nets read heavy, so its paths come out
pessimistic. On 2.0 the same extractor put ``core_clk``'s mean 0.125 ns early at ss, and OpenROAD's
extraction in the router's timer matched sign-off within 1.1 ps, as it does here.

The port budgets' reference pin lands at the mean of whichever extraction is read before the
constraints, within 2 ps in a, b and c, so it moves the budgets with the mean, ``core_clk``'s 0.087
ns early under a. Method c takes sign-off's own pins at ss, and ``axi_clk``'s at ff. The ECO stage
reads its constraints before any wire, and its pin (a') then sits 0.097 ns after the extracted mean
of ``core_clk`` at ss and 0.014 ns after ``axi_clk``'s, which moves only paths from and to ports:
``scan_en`` to the AXI clock gates reads 0.10 ns less slack in a' than in a, and the AXI inputs'
hold 0.02 ns more.

What is left between c and sign-off is the timers'. The reset path's 4.7 ps come from one stage,
the inverter behind the scan mux ``_11512_``, whose falling output slew the router's timer reads
0.111 ns against sign-off's 0.121 ns on the same load. The router's timer also reads the output
ports ``dec_symbol[*]`` 0.30 ns worse than sign-off in setup and 0.11 ns worse in hold, which is
pessimistic and takes no margin.

Residual and margin
-------------------

The flow's slack less sign-off's at every endpoint of both modes, by path group, where positive is
optimistic. Worst is the most optimistic endpoint of a or a', typical the median of a, and c the
most optimistic of c. The margin covers the worst and is rounded up to 10 ps.

=====  ============  =========  ======  ========  ======  ======
Check  Group         Endpoints  Worst   Typical   c       Margin
=====  ============  =========  ======  ========  ======  ======
Setup  core_clk      23,754     +0.157  -0.015    +0.001  0.16
Setup  axi_clk       501        +0.138  -0.013    +0.002  0.14
Setup  path delay    938        +0.155  -0.018    +0.005  0.16
Setup  asynchronous  684        +0.035  -0.031    +0.001  0.04
Hold   core_clk      23,997     +0.067  +0.005    +0.001  0.07
Hold   axi_clk       504        +0.037  -0.003    +0.000  0.04
Hold   asynchronous  684        +0.060  +0.003    +0.004  0.06
=====  ============  =========  ======  ========  ======  ======

The path delay group holds the reset ports' paths under ``set_max_delay``. The near-critical
endpoints of ``core_clk`` setup, the correlator's, read pessimistic (-0.003 ns at worst within
0.5 ns of the worst slack), and its +0.157 ns lies in paths with 5 to 8 ns of slack, such as the
aligner's scan data pins and the SRAMs' data inputs. We still take it, since an ECO can bring any
path to its target. The reset paths near the worst read +0.150 ns.

The released stages stay as they are, so every release still rebuilds bit for bit. The integration
notes carry the margins for any ECO on a released layout. 2.2's own ECO repaired setup to 0.6 ns
on its own timing, 0.169 ns above the 0.431 ns goal, which covers every setup margin above. Its
hold target of 0.02 ns is below the 0.07 ns that ``core_clk`` needs, which did not matter there
because it found nothing to repair (0.035 ns at ff on its own timing). An ECO timed on OpenROAD's
extraction of its own routed DEF, as method c and the clock check do, needs only 0.01 ns.

What went unchecked
-------------------

* The ECO stage's own session, with both corners at once and the flow's constraints, which leave
  scan free, was not repeated. Its reports agree with method a within 0.006 ns (0.63 against
  0.624 ns on the reset path, 0.601 ns on both for the functional worst).
* Only setup at ss and hold at ff were compared, not the typical corner, hold at ss or setup at ff.
* Rev B and the other layouts were not timed, so the margins rest on 2.2 rev A alone.
* We did not find why the router's extractor weighs short and long nets differently, nor why its
  timer reads the output ports worse than sign-off.
* Sign-off's endpoint table (``timing/MODE/CORNER/sta.tsv``) is read as sign-off's record of the
  worst slack at every endpoint. Its help does not describe the file, so the reader refuses any row
  that it cannot read, and the table test refuses a short one.
