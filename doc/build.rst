Hebe-HRE build targets
======================

The block is built with make, from a clean checkout to GDS, hand-off views
and sign-off. Each layout has targets of its own and builds in folders of
its own under ``build/``.

Stages and locks
----------------

Each stage is rebuilt only when the hashes of its inputs change, and the
stamps that hold them live in the build folder. Each make call therefore
takes a lock on its build folder (``build/.make.lock``) for its whole run,
and a second call in the same folder waits for the first. Calls in
different build folders (``BUILD_DIR=...``) run side by side.

Continuous integration
----------------------

The test command is ``make ci``, which ``.ci/run`` calls on a clean clone.
It prints one line for each step, then a count of passed and failed steps.
The steps run in three lanes side by side, each in build folders of its
own:

- For revision 5, the sign-off command's lock, design, bench, coverage and
  mutant checks, the flow through global placement and scan stitching in
  ``build/rev5``, the equivalence proof of that netlist against the RTL,
  the early sign-off run on the placed design, and the project's
  floorplan, scan, cell and reset-tree checks.
- For the low-power layout, the flow through stitching in ``build/lp``,
  the equivalence proof, the early sign-off run, the floorplan, scan, cell
  and reset-tree checks and the clock gate report, its lock, design and
  bench checks, the gated packer's entry edge test and the skid pointer
  proof of the gated output FIFO (``make skid-write-proof``), each with its
  failure on a bad copy.
- The same for the 130 MHz grade in ``build/g130`` and then for the compact
  layout in ``build/compact``.

The crosstalk check of the reset tree nets and the compact layout's clock
arrival check need a final layout, so they run in ``make rev5-final``,
``make g130-final``, ``make lp-final`` and ``make compact-final`` (and so
in ``make signoff``), not in CI.

Release layout
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``make place``
     - Synthesis through scan stitching, a database and DEF per stage.
   * - ``make final``
     - Clock tree, routing, extraction, the ECO stage, fill, the GDS and the
       flow's last timing, one mode and corner a session.
   * - ``make drc-extra``
     - The drc check alone with the kit's extra rules, on the final GDS.

ECO layouts
-----------

Revision 2 is built on release 1.1's routed database, the spare layout on
revision 2's, and revision 3 as a metal-only ECO on the spare layout.
These layouts are out of the release. Their targets stay, and ``make
signoff`` builds revision 3's final layout (with the others under it) only
as the frame that the later layouts' frozen checks compare with.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``make eco-final``, ``make signoff-eco``, ``make eco-handoff``
     - Revision 2 in ``build/rev2``, from the patched RTL through the ECO on
       release 1.1's routed database, its finish, checks and pictures; its
       sign-off run; its views in ``build/rev2/handoff`` with the reports of
       ``build/signoff/hebe_hre_eco``.
   * - ``make spare-final``, ``make signoff-spare``, ``make spare-handoff``
     - The spare layout in ``build/spare``, with the spare list; its
       sign-off run; its views with ``spare_cells.csv``.
   * - ``make rev3-final``, ``make signoff-rev3``, ``make rev3-handoff``
     - Revision 3 in ``build/rev3``, from the patched RTL through the
       metal-only ECO on the spare layout; its sign-off run; its views.

Fresh layouts
-------------

Revision 5, the 130 MHz grade, the low-power layout and the compact
layout are built through stitching in one folder and from the clock tree
to the finish in a second, where the spare stage runs. Each level's
settings file (``flow/level_rev5.tcl``, ``flow/level_130.tcl``,
``flow/level_lp.tcl``, ``flow/level_compact.tcl``) holds what its stages do
differently from release 1.1's. Their sources are revision 3's with
``eco/rev4.patch``, ``eco/rev5.patch`` and their bench patches, which also
change the copies of the rebuild and APB testbenches in each level's
source folder.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``make rev5-place``, ``make rev5-final``, ``make signoff-rev5``,
       ``make rev5-handoff``, ``make rev5-mutants``
     - Revision 5, through stitching in ``build/rev5`` and from the clock
       tree to the finish in ``build/rev5_spare``; its sign-off run; its
       views with ``spare_cells.csv``; the lock to mutant checks of CI.
   * - ``make g130-place``, ``make g130-final``, ``make signoff-130``,
       ``make g130-handoff``
     - The 130 MHz grade, through stitching in ``build/g130`` and from the
       clock tree to the finish in ``build/g130_spare``; its sign-off run;
       its views with ``spare_cells.csv``.
   * - ``make lp-place``, ``make lp-final``, ``make signoff-lp``,
       ``make lp-handoff``
     - The low-power layout, through stitching in ``build/lp`` and from the
       clock tree to the finish in ``build/lp_spare``, with the clock gate
       report and the worst endpoints; its sign-off run; its views.
   * - ``make compact-place``, ``make compact-final``,
       ``make signoff-compact``, ``make compact-handoff``
     - The compact layout, through stitching in ``build/compact`` and from
       the clock tree to the finish in ``build/compact_spare``, with the
       clock gate report, the clock arrival check and the worst endpoints;
       its sign-off run; its views with ``spare_cells.csv`` and
       ``power_pins.csv``.
   * - ``make compact-pins``
     - Writes ``flow/pins_compact.tcl`` from revision 3's pins and the two
       outlines.

Sign-off and hand-off
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``make signoff``
     - Everything from a clean checkout to GDS for revision 5, the 130 MHz
       grade, the low-power layout and the compact layout, with revision 3's
       final layout as their frame, the project's own checks and the four
       whole sign-off runs side by side (``SIGNOFF_ARGS=--record`` writes
       ``runs/signoff.csv``).
   * - ``make handoff``
     - The hand-off views of revision 5, the grade, the low-power and the
       compact layout, each in its folder's ``handoff``:
       GDS, LEF, a Liberty model and SPEF per corner, the routed netlist and
       a stand-alone SDC of each mode, each read back, the test top, the
       supply pins of the LEF (``power_pins.csv``), the spare list, the
       cell-list script and its list, and the reports of the level's sign-off
       run. ``make handoff-views`` builds release 1.1's.
   * - ``make drc-extra-NAME``
     - The drc check alone with the kit's extra rules, on the final GDS of
       ``signoff/hebe_hre_NAME.toml``.

Whole sign-off runs leave the kit's extra DRC rules out, so the
``drc-extra`` targets run them in a drc check of their own.

Models and self-tests
---------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Result
   * - ``make model``
     - The Murphi models (needs the Debian package rumur; not part of CI).
   * - ``make check-selftest``
     - Each own check run once on a bad input, which it must fail.
