Rev B: the decoder's strip cut off rev A
========================================

Rev B is a scripted change on rev A's routed layout (commits ef04342 to
aff3075). The script reads rev A's routed DEF with its die area cut by the
27.2 um strip at the south edge, because the L outline can be stored only as a
polygon and the database's Tcl cannot build one. It deletes the ten rows in the
strip with their 1,133 taps, moves the 199 cells that stood there north (96
clock buffers, 98 buffers, 4 flops and a diode) and legalizes only those with
every other cell locked, moves the 66 ``dec_*`` pins north with the edge at
their x, trims the power grid in the strip and lands the channel straps on the
new first rail, and reroutes the touched nets incrementally. Rev A's
coordinates are kept, so rev B's die starts at y = 27.2 um.

Two faults of the first trial were fixed before the run that counts. The first
test for wires in the strip read every net's first point as y = 0 and put all
19,433 nets on the reroute list, where global routing stopped (GRT-0232); the
wire decoding was mended, and 378 nets remain on the list. The fill cells lost
their supply connections, because the connection rules are not carried in a
DEF (ODB-0378); the script sets them again.

============================  =================  =================
Figure                        Rev A              Rev B
============================  =================  =================
Die area                      4,022,891 um2      3,945,230 um2
Cells moved                   -                  198 of 26,075 (0.8%)
Cells added, removed, resized -                  0
Nets rerouted (sign-off)      -                  654
Setup slack, ss               +1.880 ns          +1.881 ns
Hold slack, ff                +0.055 ns          +0.013 ns
DRC, LVS, antennas            0, clean, 0        0, clean, 0
Utilization (own script)      32.2% (42%)        35.5% (48%)
============================  =================  =================

The whole sign-off of ``signoff/anhinga_sdi_revb.toml`` gave SIGNOFF PASS (31
checks), with its frozen checks (logic, pins and pin order against rev A's
routed DEF, the ``dec_*`` pin shapes excepted because they move north) and its
goals (die area, at most a third of instances moved) passing. The project's pin
comparison passes: every pin on the west, north, east and notch edges is
identical, and every south pin keeps its x, layer, shape and order with its y
moved up by the strip. It refuses a copy of rev B's DEF with one north pin
moved by one track.

Rev B's utilization misses 48% for the same reason that rev A misses 42%: the
strip takes exactly the difference between the two targets from an outline
that had to be larger than the target. It stands in ``signoff/pending``. The
clock tree was not rebuilt, and no repair was needed. A moved south pin was
never fed to the pin comparison as a bad input.
