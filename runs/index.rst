Runs
====

One row for each layout or sign-off run that decided something. Figures are at
ss_100C_1v60 in the functional mode unless a row says otherwise. Utilization is
the specification's (standard cells over the core less the macros). Setup and
hold are from the flow's own timing with ideal clocks until the clock tree is
built. A dash is a figure that the run did not produce.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 8 8 8 10 8 22

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - GR overflow
     - DRC
     - Area
   * - size-16-24-32
     - 79f9b56
     - Synthesis
     - -
     - -
     - -
     - -
     - -
     - 9,569 / 10,902 / 12,144 cells at MARKER_TAPS 16 / 24 / 32
   * - first-placement
     - 6c6304c
     - Detailed placement
     - +2.93
     - 0
     - +0.20
     - not run
     - -
     - 0.259 mm2 cells, utilization 24.2% (first-guess outline)

Records
-------

* ``size_marker_taps.rst``: MARKER_TAPS set to 32 from the first synthesis.
