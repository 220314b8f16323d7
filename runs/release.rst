Release 1.0 runs
================

Release 1.0 rests on commit ``4fcdae6``. On a clean clone of it, with an
empty build folder, three commands ran one after the other on the same
build:

.. code-block:: sh

   make signoff
   signoff run signoff/hebe_hre.toml --release --out build/signoff/release
   make handoff SIGNOFF_RUN=build/signoff/hebe_hre

make signoff
------------

The flow rebuilt the block from the sources to GDS, the project's own checks
and the hand-off views ran, and then the whole sign-off command, with its
record check against ``runs/signoff.csv``. It took 18.5 minutes on the
machine's cores, with four and eight threads for the layout steps.

::

    PASS  slack        39 of 39 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hebe_hre: 30 passed; not applicable: frozen, rebuilt, levels, faults

The own checks in the same run:

::

    build/final/hebe_hre.v: 48420 cells, 0 excluded
    hold buffers: 1229 cells, 9201 um2, 1.14% of 807722 um2 of cells, limit 8%
    utilization 55.77% (cells 728763 um2, core 2378052 um2, SRAM 1071433 um2), target 56%
    routed utilization 61.82% (cells 807722 um2 without fill, core 2378052 um2, SRAM 1071433 um2)
    floorplan and scan targets met
    SCAN FLUSH PASS
    RESET KNOWN PASS

signoff run --release
---------------------

The release bars, on the same build, with nothing open in
``signoff/pending``. It took 10.7 minutes.

::

    PASS  drc          3 of 3 items passed, 638 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hebe_hre: 30 passed; not applicable: frozen, rebuilt, levels, faults

The extra rules ran in a drc check of their own on the same layout
(``layout_checks.rst``, commit ``a90a384``, whose final DEF and GDS the
release commit rebuilds unchanged).

make handoff
------------

The views were built from the same final layout, and the report of the
``make signoff`` run above was copied beside them. The view sessions and
their checks:

::

    slack slow_1p08V_125C setup +1.226 ns hold +0.280 ns
    slack typ_1p20V_25C setup +2.514 ns hold +0.159 ns
    slack fast_1p32V_m40C setup +3.098 ns hold +0.097 ns
    16 signal nets routed to the block, 0 router violations
    sign-off run of hebe_hre: PASS
    layout: the run read the final DEF of these views

The arc comparison and the hand-off SDCs gave the figures of
``handoff.rst``.

Not run
-------

- The kit's density deck is not part of sign-off. It ran by hand on the
  closing GDS and leaves Metal2's global minimum 1.3 points short
  (``layout_checks.rst``).
- We made no gate-level simulation with back-annotated delays.

Release 1.1 runs
================

Release 1.1 rests on commit ``5fb9b90``, which carries the rebuild rate
change and the sign-off record written by a whole ``make signoff
SIGNOFF_ARGS=--record`` on a clean clone of ``7cfac1c`` (SIGNOFF PASS, 29
passed). On a clean clone of ``5fb9b90``, with an empty build folder, the
same three commands as for release 1.0 ran on one build.

``make signoff`` took 18.4 minutes:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hebe_hre: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run --release`` took 10.2 minutes, with the rebuild time as the
project's own open row in ``signoff/pending``:

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hebe_hre: 30 passed; not applicable: frozen, rebuilt, levels, faults

At the release bars coverage and mutants count the locked testbench alone:
lines 98.9%, branches 98.5%, 27 of 30 general mutants. With the rebuild
testbench beside it they are 99.0%, 98.7%, 27 of 30 and 18 of 20. ``make
handoff`` then built the views from the same layout. The kit's extra DRC
rules ran in ``make drc-extra`` on the GDS of the same layout, built on a
clean clone of ``7cfac1c`` (20 minutes):

::

    PASS  drc          3 of 3 items passed, 1221 s

The density deck was not run again for this layout.
