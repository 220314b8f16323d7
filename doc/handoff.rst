Hand-off views
==============

``make handoff`` writes the views of each released layout into the
``handoff`` folder of its final build folder: revision 5 into
``build/rev5_spare/handoff/``, and the 130 MHz grade, the low-power layout
and the compact layout into
``build/g130_spare/handoff/``, ``build/lp_spare/handoff/`` and
``build/compact_spare/handoff/``. Each view is read back once, the abstract
is placed in a small test top, and the cell list and the reports of the
level's sign-off run (``build/signoff/hebe_hre_NAME``) are copied beside
the views. The test top also routes ``rdbk_tkeep[3:0]`` to top pins, which
every revision from revision 2 reads. Nothing in the folders is committed.

Beside each set lies ``spare_cells.csv``, one line for each spare and tie
cell: its name, cell, place in um, orientation, the tie value of each
input, and for a spare that a later revision uses, the nets that took its
inputs and output. ``make handoff-views``, ``make eco-handoff``, ``make
spare-handoff`` and ``make rev3-handoff`` still write the views of release
1.1, revision 2, the spare layout and revision 3 into ``build/handoff/``,
``build/rev2/handoff/``, ``build/spare/handoff/`` and
``build/rev3/handoff/``, outside ``make handoff``.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - File
     - Made by
     - Read back by
   * - ``hebe_hre.gds``
     - A copy of the final GDS, the routed block merged with the kit's cell
       and SRAM layouts.
     - KLayout: one top cell with the outline of the abstract, a label for
       each of its pins, and shapes in every cell but the bit-cell
       placeholders of the kit's SRAM layouts.
   * - ``hebe_hre.lef``
     - ``write_abstract_lef`` with every layer that the block uses
       obstructed over the outline, except that TopMetal2 is left open along
       each supply strap, one spacing wider on each side.
     - OpenROAD: one pin for each port of the netlist, each reaching the
       outline, TopMetal2 shapes on VDD and VSS, and every layer obstructed.
       The test top below.
   * - ``power_pins.csv``
     - The supply pins of ``hebe_hre.lef``, one shape a row: pin, use,
       layer and corners in um (``flow/power_pins.py``), so that a top can
       place its straps on them. The compact layout's differ from the
       other layouts'.
     - The script itself, which fails on a LEF without a power or a ground
       pin and on a pin line it cannot read.
   * - ``hebe_hre.v``
     - A copy of the final netlist, without fill cells.
     - OpenSTA, which links it with the kit's Liberty in the checks below.
   * - ``hebe_hre_<corner>.spef``
     - The final stage's extraction, which is sign-off's: the kit's nominal
       rules with the technology LEF's cut resistances, under a capacitance
       unit of 1.12 pF (slow), 1 pF (typical) or 0.88 pF (fast).
     - OpenSTA on the netlist: every driver that has a load is annotated.
   * - ``hebe_hre_<corner>.lib``
     - ``write_timing_model`` in one session a corner, on that corner's SPEF
       and the functional SDC without input drivers. The session stops the
       build when the block's own setup or hold slack is negative.
     - OpenSTA: each model alone in a wrapper, with clock-to-output delays
       that fall from slow to fast. At the slow and fast corners twenty arcs
       are compared with the flat netlist.
   * - ``hebe_hre_func.sdc``, ``hebe_hre_shift.sdc``
     - ``flow/handoff_sdc.tcl`` from the committed SDCs, with the port
       budgets written as numbers against the clock ports.
     - OpenSTA without sign-off's SDC procedures, at the slow and fast corners.
       The port paths must time as with the committed SDC, within 2 ps, in
       setup at the slow corner and in hold at the fast corner.

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. The fast sessions read the SRAMs' -55 C view, the
nearest that the kit has.

Beside the views
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Folder
     - Contents
   * - ``cells/``
     - ``flow/dont_use.tcl``, and the list of excluded cells that it wrote
       from the installed slow Liberty for this build, with the reason for
       each.
   * - ``signoff/``
     - ``report.json`` of the sign-off run in ``SIGNOFF_RUN`` (default
       ``build/signoff/hebe_hre``), a summary of the run and one short file
       for each check. The summary says whether the run read the final DEF
       of these views. Without that report the target fails.
   * - ``top/``
     - The test top: its generated netlist, log, database and router report.
   * - ``check/``
     - The logs of the read-back checks and the table of model arcs against
       the flat netlist.
   * - ``sdc/``
     - The port-path slack and the budget reference of the committed SDCs,
       from which the hand-off SDCs are written.

The test top places the block from its abstract in a die 60 um larger on
each side, lays a TopMetal2 strap on each of the block's supply straps and
joins them to a ring, and routes four signal pins of each edge to pins of
the top. It fails on an unrouted net, a router violation or a supply that
does not reach the block.

The figures of the last build stand in the run record Hand-off build, and
how to use the views in the Hebe-HRE integration notes.
