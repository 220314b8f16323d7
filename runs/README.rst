Runs
====

Each row is one run of the flow at 115 MHz. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates, ideal clocks and parasitics estimated from
the placement. Hold, overflow and DRC are blank until the clock tree and
routing stages exist. Area is the standard-cell area of the placed design.

.. list-table::
   :header-rows: 1
   :widths: 18 14 9 9 7 9 7 12 15

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - trial 1
     - stitch
     - -0.098
     - -0.352
     -
     -
     -
     - 735,636
     - ``trial_placement.rst``
   * - trial 2
     - stitch
     - -1.382
     - -43.714
     -
     -
     -
     - not kept
     - ``trial_placement.rst``
   * - trial 3
     - stitch
     - -0.174
     - -0.177
     -
     -
     -
     - 726,981
     - ``trial_placement.rst``

The trials ran on the RTL as it stood before the scoreboard was written, with
a throwaway scoreboard that only registers its inputs in its place. Their
figures are estimates of the full design and are kept only for the decisions
they led to.
