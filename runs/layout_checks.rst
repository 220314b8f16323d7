Extra DRC rules and metal density
=================================

Whole sign-off runs keep the kit's extra DRC rules out, as the command's own
release bar does above 10,000 cells. We ran the drc check with them, and the
kit's density deck by hand, first on the layout of closing 3 (the final GDS
of commit ``c947d53``) and again after the fill was changed.

Extra rules
-----------

``make drc-extra`` writes a copy of the sign-off configuration with
``extra_rules = true`` into the build folder and runs only the drc check
from it, with its own output folder. The run took 23 minutes, most of it in
the maximum rule set on one core:

::

    Number of DRC errors for maximum rule set: 0
    PASS  drc          3 of 3 items passed, 1392 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)

The previous run with the extra rules was made before the metal fill. This
one includes the fill. After the fill was changed (below), the same target
ran again on the final GDS of the closing run, commit ``a90a384``, and
passed in 1,233 s with no marker in any part of the maximum rule set.

Density
-------

The kit's density deck ran by hand on the same GDS:

.. code-block:: sh

   $PYTHON_EXE $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
       --path=hebe_hre.gds --topcell=hebe_hre --density_only --density_thr=4

It took 8 minutes and failed on the global minimum of Metal1 to Metal4 and
on the windowed fill rules of Metal2 and Metal3 (M1.j, M2.j, M3.j, M4.j,
M2Fil.h, M3Fil.h). A short KLayout script then measured each layer's drawn
and fill shapes inside and outside the ten SRAM outlines, which cover
1.07 mm2 of the 2.52 mm2 die.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 26 26

   * - Layer
     - Deck (%)
     - Limits (%)
     - Inside the SRAMs (um2)
     - Outside the SRAMs (%)
   * - Activ
     - 35.08
     - 35 to 55
     - 437,572
     - 30.8
   * - GatPoly
     - 17.99
     - at least 15
     - 207,805
     - 17.0
   * - Metal1
     - 33.37
     - 35 to 60
     - 405,807
     - 39.6
   * - Metal2
     - 24.24
     - 35 to 60
     - 432,226
     - 13.3
   * - Metal3
     - 29.27
     - 35 to 60
     - 482,951
     - 18.2
   * - Metal4
     - 32.85
     - 35 to 60
     - 494,330
     - 23.1
   * - Metal5
     - 36.59
     - 35 to 60
     - 544,396
     - 30.0
   * - TopMetal1
     - 35.50
     - 25 to 70
     - 386,520
     - 36.6
   * - TopMetal2
     - 35.82
     - 25 to 70
     - 391,032
     - 35.7

The deck's figures and the script's differ a little, most on Metal1, where
the deck does not count all of the fill that the script counts (datatypes 0
and 22). Inside their outlines the SRAM layouts read 40% to 46% on Metal2 to
Metal4, so the kit's SRAM views are not what held the block under its
minimum, and the earlier note that blamed their placeholders was wrong. The
shortfall lay in the standard-cell area, where the flow's fill used the
platform's 2 by 5 um shapes with 1 um of space to any wire, and the routing
at 62% utilization left few places where one fits.

Own fill rules
--------------

The fill now comes from ``flow/metal_fill.json``. On Metal1 to Metal4 it
tries shapes of 2 by 5 um, then 1 by 5, 1 by 2 and 1 by 1 um, with 0.45 um
of space to fill and to any other shape, just over the kit's 0.42 um for
fill. Metal5 and the top metals keep the platform's shapes. Trials on the
closing layout, measured with the script:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Fill on Metal1 to Metal4
     - Metal1
     - Metal2
     - Metal3
     - Metal4
   * - 2 by 5 um, 1.2 and 1.0 um space (platform)
     - 38.9
     - 24.8
     - 29.6
     - 32.9
   * - 2 by 5 to 1 by 1 um, 0.6 and 0.5 um space
     - 44.4
     - 32.9
     - 35.5
     - 43.0
   * - the same with 0.45 um space, and 1 by 5 um shapes
     - 45.0
     - 34.1
     - 36.3
     - 44.9
   * - the same with 0.42 um space on Metal2
     - 
     - 34.3
     - 
     - 

The last gain was too small to give up the margin, and 0.45 um was kept on
every layer. The fill is not extracted, so the flow's timing did not move.

On the GDS of the closing run (commit ``a90a384``) the deck then read:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - Deck (%)
     - Limits (%)
     - Outside the SRAMs (%)
   * - Metal1
     - 39.47
     - 35 to 60
     - 50.3
   * - Metal2
     - 33.66
     - 35 to 60
     - 29.7
   * - Metal3
     - 35.94
     - 35 to 60
     - 29.8
   * - Metal4
     - 44.80
     - 35 to 60
     - 44.0
   * - Metal5
     - 36.59
     - 35 to 60
     - 30.0

Only M2.j, the global minimum of Metal2, still fails, 1.3 points short. The
windowed fill rules of Metal2 and Metal3 now pass. A global rule is judged
over the whole die, so the chip's fill outside the block can make up the
difference, and the integration notes say so. Metal2 between the cell rows
is mostly pin access and short wires, and no fill shape of 1 um with its
spacing fits there.

Extra rules on revision 3, the grade and the low-power layout
-------------------------------------------------------------

In release 1.5 the drc check ran with the kit's extra rules on revision 3's
final GDS, on the 130 MHz grade's as laid out again and on the low-power
layout's, each from the working build, whose final DEFs are byte for byte
those of the release 1.5 build (``release.rst``). ``make drc-extra-NAME``
holds the commands: a copy of ``signoff/hebe_hre_NAME.toml`` with
``extra_rules = true`` and the drc check alone with its own output folder.
The three ran beside other work, the maximum rule set on one core each:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Layout
     - Verdict
     - Maximum rule set
     - Time
   * - Revision 3
     - PASS, 3 of 3 items
     - 0 errors
     - 7,587 s
   * - 130 MHz grade, release 1.5
     - PASS, 3 of 3 items
     - 0 errors
     - 7,493 s
   * - Low-power layout
     - PASS, 3 of 3 items
     - 0 errors
     - 7,397 s

No violation needed a fix. The SRAMs are black boxes, not checked inside,
and density was not checked, as the command notes. The spare layout's GDS
was not run with the extra rules.

The second recording of release 1.5 changed the grade's and the low-power
layout's layouts, so ``make drc-extra-lp`` and the commands of ``make
drc-extra-130`` ran again on their final GDS in the working build, whose
final DEFs are byte for byte those of the second recording's release build
(the GDS files differ only in their header's date). Each ran the deck in
six parts at four jobs, beside other work:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Layout, second recording
     - Verdict
     - Maximum rule set
     - Time
   * - 130 MHz grade
     - PASS, 3 of 3 items
     - 0 errors in each of the six parts
     - 2,645 s
   * - Low-power layout
     - PASS, 3 of 3 items
     - 0 errors in each of the six parts
     - 2,584 s

The deck ran 862 rules on each, and ``gds/wires`` and ``gds/cells`` found
the GDS equal to the database.

Extra rules on the compact layout
---------------------------------

The commands of ``make drc-extra-compact`` (a copy of
``signoff/hebe_hre_compact.toml`` with ``extra_rules = true`` and the drc
check alone with its own output folder) ran on the compact layout's final
GDS in the working build, beside the release 1.6 build and CI. Its final
DEF (SHA-256 ``013a22f1...``) is compared with the release build's in
``release.rst``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Layout
     - Verdict
     - Maximum rule set
     - Time
   * - Compact layout
     - PASS, 3 of 3 items
     - 0 errors in each of the six parts
     - 2,314 s

The deck ran 862 rules, and ``gds/wires`` and ``gds/cells`` found the GDS
equal to the database. The SRAMs are black boxes, and density was not
checked, as the command notes.

Extra rules on the layouts of release 1.7
-----------------------------------------

The commands of ``make drc-extra-NAME`` ran on the final GDS of revision 4,
the grade, the low-power layout and the compact layout in the working
build, whose final DEFs are byte for byte those of the release 1.7 build
(``release.rst``). The low-power and compact runs went beside the second
clean-clone ``make signoff``, the other two beside the last one,
``make handoff`` and a release run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Layout
     - Verdict
     - Maximum rule set
     - Time
   * - Revision 4
     - PASS, 3 of 3 items
     - 0 errors
     - 3,353 s
   * - 130 MHz grade
     - PASS, 3 of 3 items
     - 0 errors
     - 3,329 s
   * - Low-power layout
     - PASS, 3 of 3 items
     - 0 errors
     - 3,306 s
   * - Compact layout
     - PASS, 3 of 3 items
     - 0 errors
     - 3,208 s

The SRAMs are black boxes, and density was not checked, as the command
notes. Revision 3's GDS is release 1.3's, whose extra rules ran clean in
release 1.5.

Extra rules on the layouts of release 1.8
-----------------------------------------

The commands of ``make drc-extra-NAME`` ran on the final GDS of revision 5,
the grade, the low-power layout and the compact layout in the working
build, whose final DEFs are byte for byte those of both clean-clone
``make signoff`` runs of release 1.8 (``release.rst``). The four ran side
by side, beside the first of those runs.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Layout
     - Verdict
     - Maximum rule set
     - Time
   * - Revision 5
     - PASS, 3 of 3 items
     - 0 errors, 862 rules
     - 1,980 s
   * - 130 MHz grade
     - PASS, 3 of 3 items
     - 0 errors, 862 rules
     - 1,979 s
   * - Low-power layout
     - PASS, 3 of 3 items
     - 0 errors, 862 rules
     - 1,957 s
   * - Compact layout
     - PASS, 3 of 3 items
     - 0 errors, 862 rules
     - 1,912 s

``gds/wires`` and ``gds/cells`` found each GDS equal to its database. The
SRAMs are black boxes, and density was not checked, as the command notes.
Revision 3's GDS is release 1.3's, whose extra rules ran clean in release
1.5.

Density of the layouts of release 1.8
-------------------------------------

The kit's density deck (``run_drc.py --density_only --density_thr=4``)
ran by hand on the four final GDS of the working build, byte for byte
those of the release 1.8 build, side by side in 410 to 438 s each. On each
only the global Metal2 rule (M2.j) fails, as on every earlier layout:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Layer
     - Limits (%)
     - Revision 5
     - 130 MHz grade
     - Low-power layout
     - Compact layout
   * - Activ
     - 35 to 55
     - 35.31
     - 35.33
     - 35.11
     - 35.44
   * - GatPoly
     - at least 15
     - 17.82
     - 17.84
     - 18.12
     - 17.80
   * - Metal1
     - 35 to 60
     - 39.40
     - 39.41
     - 39.67
     - 39.20
   * - Metal2
     - 35 to 60
     - 33.66 (fails)
     - 33.59 (fails)
     - 34.38 (fails)
     - 33.68 (fails)
   * - Metal3
     - 35 to 60
     - 35.81
     - 35.68
     - 36.44
     - 35.94
   * - Metal4
     - 35 to 60
     - 44.18
     - 44.11
     - 44.14
     - 43.89
   * - Metal5
     - 35 to 60
     - 35.96
     - 36.04
     - 35.49
     - 35.42
   * - TopMetal1
     - 25 to 70
     - 35.50
     - 35.50
     - 35.50
     - 35.63
   * - TopMetal2
     - 25 to 70
     - 35.82
     - 35.82
     - 35.82
     - 35.86
