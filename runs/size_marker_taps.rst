Sizing MARKER_TAPS from the first synthesis
===========================================

The plan sets MARKER_TAPS, within the accepted 16 to 32, to the value whose
synthesized cell count (buffers and ties aside) comes nearest the 37,000 cells
planned. We synthesized the full RTL of commit 79f9b56 at the slow corner with
the project's synthesis script, changing only the top's parameter, three
times:

===========  ============  =========  =======  ================================
MARKER_TAPS  Cells         Registers  Buffers  Cells without buffers and ties
===========  ============  =========  =======  ================================
16           9,583         3,410      12       9,569
24           10,916        4,054      12       10,902
32           12,158        4,686      12       12,144
===========  ============  =========  =======  ================================

The count rises by about 160 cells for each marker symbol summed (80 window
flops and the correlator's adders), so no value in range comes near 37,000:
the full function at the largest MARKER_TAPS is about a third of the estimate.
We chose MARKER_TAPS = 32, the value nearest the plan, and added no logic.
The specification now states the synthesized size in place of the estimate,
and the outline is sized from this netlist.

The counts are from synthesis runs whose log notes that no path was timed
(the constraint file was read without the sign-off command's SDC procedures), so they are
area-driven. A timed run adds sizing and buffering but does not move the
choice, since every value is far below the target.
