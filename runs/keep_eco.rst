Readback keep check ECO
=======================

Revision 2 adds the readback keep check (block specification, Readback
keep check) to release 1.1 as a functional ECO. The RTL change is
``eco/rtl.patch``, and ``flow/keep_eco.tcl`` patches release 1.1's routed
database before fill (``build/eco``) at net level. The release's own finish,
extraction, timing and routed checks then run on the patched database in
``build/rev2`` (``make eco-final``). The figures below are from a whole
``make signoff`` on a clean clone of commit ``73657e8``, whose release
stages gave release 1.1's figures and ended SIGNOFF PASS on the main
configuration, and from ``signoff run --record`` of the ECO's configuration
on the same build, which wrote its rows of ``runs/signoff.csv`` and ended
SIGNOFF PASS. An earlier build of the same scripts in a scratch clone gave
the same DEF. The release run is in ``runs/release.rst``; its build on a
clean clone of ``06ba616`` gave the same sign-off figures and own-check
lines.

Counted patch
-------------

The patch was counted from its list of cells, by purpose:

.. list-table::
   :header-rows: 1
   :widths: 44 14 42

   * - Part
     - Cells
     - What
   * - Keep inputs and ``keep_bad``
     - 4 + 4, 1 flop
     - a pin buffer for each ``rdbk_tkeep`` bit (the master of the
       ``rdbk_tlast`` buffer), two NAND2, an OR2 and an AND3 with
       ``rdbk_tvalid`` and ``rdbk_tready``
   * - Decoder stop
     - 2
     - AND2 of ``rb_active`` and ``keep_bad``, OR2 at the driver of
       ``rb_abort``
   * - ``rb_err[5]``
     - 3, 1 flop
     - OR2, NOR2B with ``rb_start``, MUX2 holding through ``rb_flush``
   * - ``rb_err_seen[5]``, error event
     - 2, 1 flop
     - NOR2B for the new bit's event, OR2 at the error event net
   * - ``ERROR[5]``, ``STATUS.ERROR``
     - 4 + 1, 1 flop
     - a copy of ``ERROR[0]``'s next-state gates, OR2 at the net that ORs
       ``ERROR[4:0]``
   * - Bit 104 of ``write_response``, ``refresh_response``, ``snapshot``
     - 2 + 2 + 3, 3 flops
     - copies of bit 43's next-state gates
   * - APB read data
     - 13
     - the ``ID`` and ``ERROR`` word decode with the load conditions, and
       one gate at the D pin of ``apb_prdata[0]``, ``[1]`` and ``[5]``
   * - Total
     - 40 gates, 7 flops
     - 47 new nets, 65 released nets whose pins change

No clock buffer, tie cell or antenna diode was expected, since each new flop
takes a spare sink of a leaf and the nets are short.

How the nets are found
----------------------

Registers are found by name. The three combinational nets that the patch
joins are not named after synthesis, so the script finds them from the
named registers around them:

- The error event (``error_event`` in the core sequencer) and ``|ERROR``
  by their logic. The script walks forward from the registers and compares
  each net's truth table over them with the wanted function. It found
  ``_04550_`` and ``_28728_``, each alone.
- The decoder's error (``error_now``) is folded into the position checks
  and exists as no single net. The abort net from the core sequencer
  (``rb_abort``, a named register) enters the same stop path and has the
  same effect on every decoder register but ``rb_err``, so the OR gate goes
  at its driver. Its scan output keeps the old net.
- The bit slices copy every gate of the reference bit's next-state logic
  whose cone reaches a substituted register, and share every other net.
  Where a shared net already drove 8 loads, the copy takes a net of the
  same buffer tree with a spare load (4 cases).

Sign-off's ``equiv`` and ``rtl`` checks then proved the ECO's netlist equal
to the synthesis of the patched RTL and to the patched RTL, all 6,610
registers.

Placed and routed
-----------------

The script placed 7 flops and 40 gates, as counted. Each new flop sits next
to the flop whose slice it copies, on a leaf of the same clock root with a
spare sink, and goes into the scan chain just ahead of the nearest flop of
its own clock port. The chain check in the script walked all eight chains
after the patch:

::

    scan chain 0: 914 flops on clk
    ...
    scan chain 6: 915 flops on clk
    scan chain 7: 202 flops on pclk

Legalization moved no released cell. The 47 new cells moved 726 um in all
from their starting points, four of them over more than 12 rows, the
furthest ``eco_apb_waiting`` by 79 um, because the control area has few
free sites.

::

    [WARNING DPL-9537] On the routed layout 4 cell(s) moved over 12 rows, eco_apb_waiting by 79.0 um, since no place was free nearer.
    112 nets routed again
        Completing 100% with 37 violations.
        Completing 100% with 0 violations.
    [INFO ANT-0002] Found 0 net violations.

The 37 violations of the router's first pass (shorts and spacing on
Metal2) were gone after its repair passes, and no antenna rule was broken,
so no diode went in.

.. image:: ../doc/eco_region.png
   :width: 600
   :alt: The ECO's cells and the wires of the nets that reach them, over
         the macros

The picture shows the 47 new cells and the wires of every net that reaches
them (``flow/keep_picture.tcl``). The keep inputs sit at the readback pins
on the south edge, the decoder and register cells in the control area, and
the APB decode near the APB pins on the west edge.

Frozen check
------------

The first run of the frozen check failed on its own exceptions. The
patterns ``rb_err?5?*`` did not match, because the check prints the names
with their brackets escaped, and ``FILLER_*`` matched nothing, because the
check does not count the renewed fill as a change of placement. The
patterns became ``rb_err*5*`` and so on, and the fill entry went:

::

    pass placement: 0 changes
    fail clock_tree: 6 changes: u_control.u_cdc_registers.refresh_response[104]$_DFFE_PP_ (added), ...
    fail listed: 7 frozen.except names that match no change: FILLER_*, u_rebuild.rb_err?5?*, ...
    figures: cells_added=47 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=136

With the corrected list, all seven items passed, the clock tree's with
the seven new sinks allowed:

::

    PASS  frozen       7 of 7 items passed, 185 s
    PASS  goals        6 of 6 items passed, 0 s
            cells_added 47 (at most 47), nets_rerouted 136 (at most 140),
            cells_moved 0 (at most 0), cells_removed 0 (at most 0)

The router rerouted 136 nets, 24 more than the script's 112, because it
moves neighbours at the pins it reaches. The goals in ``signoff/hebe_hre_eco.toml`` hold cells
added to the counted 47, cells moved and removed to 0, and nets rerouted
to 140.

Timing before and after
-----------------------

Sign-off's figures on release 1.1 and on revision 2, both from this build:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Release 1.1
     - Revision 2
   * - Setup, func, slow
     - +1.226 ns
     - +1.225 ns
   * - Setup, shift, slow
     - +5.570 ns
     - +5.570 ns
   * - Hold, fast
     - +0.107 ns
     - +0.107 ns
   * - Hold, slow
     - +0.350 ns
     - +0.350 ns
   * - Port register skew
     - 0.049 ns
     - 0.049 ns
   * - Clock pin slew at typical
     - 63.5 ps
     - 69.7 ps
   * - Cell area after routing
     - 797,841 um2
     - 798,655 um2
   * - Hold buffers
     - 1.47%
     - 1.46%
   * - Power (workload)
     - 69.3 mW
     - 69.3 mW

The new paths have several nanoseconds of setup slack. The slowest is
``rdbk_tkeep`` into ``keep_bad`` at +3.379 ns against the readback input
budget of 3.5 ns, and the worst hold among them is ``keep_bad``'s own at
+0.156 ns in the ECO's estimate, +0.289 ns from the port on the extracted
layout. No repair was needed, so none ran.

Not run here
------------

- The equivalence checker did not decide the routed netlist within its
  budget, for release 1.1 as for revision 2 (``tools/README.rst``), so
  sign-off's equivalence checks stand for it. It proved the synthesis of
  the patched RTL.
- The kit's extra DRC rules are not run by this build, nor by
  ``signoff run --release``, whose bar leaves them out at this size
  (``extra_rules = false`` in the configuration). ``make eco-drc-extra``
  runs the drc check alone with them on revision 2's GDS.
- The clock pin slew rose by 6 ps, because the new sinks load leaves that
  had spare places. Sign-off's limit is 150 ps.
