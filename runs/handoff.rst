Hand-off views
==============

``make handoff`` builds the views for chip integration from the final stage
into ``build/handoff/``, and ``make signoff`` builds them too. The run below
was made on a fresh clone of commit ``c55dd30`` after ``make final``, with
four threads, and took 38 seconds for the views and their checks.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - File
     - Size
     - Made by
   * - ``hebe_hre.gds``
     - 64.3 MB
     - Copy of the final GDS
   * - ``hebe_hre.lef``
     - 105 kB
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``hebe_hre.v``
     - 6.3 MB
     - Copy of the final netlist, without fill cells
   * - ``hebe_hre_slow_1p08V_125C.lib``
     - 702 kB
     - ``write_timing_model``, slow session
   * - ``hebe_hre_typ_1p20V_25C.lib``
     - 700 kB
     - ``write_timing_model``, typical session
   * - ``hebe_hre_fast_1p32V_m40C.lib``
     - 701 kB
     - ``write_timing_model``, fast session
   * - ``hebe_hre_CORNER.spef``
     - 74.1 MB each
     - ``extract_parasitics`` in the same sessions
   * - ``hebe_hre_func.sdc``, ``hebe_hre_shift.sdc``
     - 4.0 kB, 3.4 kB
     - Copies of the committed SDCs

Each corner has a session of its own, with that corner's cell and SRAM
Liberty and its own parasitics. The kit has no SRAM view at -40 C, so the
fast session reads the SRAMs' -55 C view. The extraction rules are nominal
only, so the SPEF of the slow corner states its capacitance unit as 1.12 pF
and that of the fast corner as 0.88 pF, which is how sign-off scales them.
The timing models are written from a copy of the functional SDC without
``set_driving_cell``, because the model would count the clock port's driver
into every arc.

Checks
------

The LEF was read back in OpenROAD with the technology LEF:

::

    macro hebe_hre 1863.84 x 1349.46 um
    221 signal pins, one for each netlist port, on Metal3 Metal2
    VDD POWER, shapes by layer: TopMetal2 19 TopMetal1 26
    VSS GROUND, shapes by layer: TopMetal2 20 TopMetal1 26
    obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2

Every signal pin reaches the outline, and the pins carry the router's
antenna areas. Each layer is obstructed over the whole outline, so the top
cannot route across the block.

Each timing model was read in OpenSTA in a session of its own and placed in
a small top, and the delays from each clock to the outputs were read there
with no load and an ideal clock:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Corner
     - clk, min (ns)
     - clk, max (ns)
     - pclk, min (ns)
     - pclk, max (ns)
   * - slow_1p08V_125C
     - 1.714
     - 2.293
     - 0.741
     - 2.077
   * - typ_1p20V_25C
     - 1.052
     - 1.295
     - 0.438
     - 1.218
   * - fast_1p32V_m40C
     - 0.675
     - 0.768
     - 0.276
     - 0.729

Every figure falls from slow to typical to fast, so no model carries
another corner's delays.

Each SPEF was read back on the netlist with its corner's Liberty. Every
driver is annotated except the 320 read data pins of the SRAM ports that
only write, whose nets have no load and no wire.

Findings
--------

The sessions also report the block's own slack on the scaled parasitics:

::

    slow_1p08V_125C   worst slack max -0.291   worst slack min 0.329
    typ_1p20V_25C     worst slack max  2.385   worst slack min 0.188
    fast_1p32V_m40C   worst slack max  3.020   worst slack min 0.101

The final stage reports +0.340 ns at the slow corner on nominal parasitics.
With 1.12 times the capacitance the path from ``u_hash.u_clear.clr_busy``
to ``u_hash.u_bank3.use_prior`` misses by 0.291 ns, through heavily loaded
inverters of about 1 ns each. Sign-off scales the slow corner the same way,
so setup of this layout needs a sign-off run before it is handed on.

Not checked
-----------

- The router's extraction takes no via resistance from the database, while
  sign-off's extraction uses the technology LEF's cut resistances, so the
  SPEF may read lower resistance than sign-off's. The two were not
  compared.
- The SDCs source the sign-off command's helper for the port budgets, so
  the top needs that helper or must replace those lines with its own
  delays.
- The timing models leave out the clock-crossing bounds, which can only make
  them pessimistic. Their setup and hold arcs were not compared with the
  block's own timing.
- The LEF was not used to place the block in a top design.
