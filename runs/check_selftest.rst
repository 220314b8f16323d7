Own checks on bad inputs
========================

``make check-selftest`` makes one bad input for each of the project's own
checks from the placed design, runs the check on it and passes only when
the check fails with its own verdict. It was run on the third trial
placement, and every check failed as it should.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Check
     - Bad input
     - Verdict
   * - Excluded cells
     - The placed netlist with one ``sg13g2_nand2_1`` renamed to
       ``sg13g2_nand4_1``
     - ``43243 cells, 1 excluded``
   * - Utilization
     - The scan-stage DEF with ``sg13g2_inv_1`` and ``sg13g2_buf_1`` swapped
       for their 16-drive twins
     - ``FAIL: utilization is off its target``
   * - Utilization
     - A DEF that does not exist
     - ``missing.def is missing``
   * - Hold buffers
     - The placed DEF with every synthesized cell renamed ``hold...``
     - ``FAIL: hold buffers over their share``
   * - Floorplan and scan
     - The placed DEF with ``hash0`` turned from R0 to MX
     - ``FAIL: hash0 is MX, not R0``

On the unchanged inputs the same checks pass: 0 excluded cells, 55.86%
utilization on the scan netlist, no hold buffers yet, and every floorplan and
scan target met.
