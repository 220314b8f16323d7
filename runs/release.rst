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

Release 1.2 runs
================

Release 1.2 is revision 2, the readback keep check as an ECO on release
1.1's routed database (``keep_eco.rst``). It rests on commit ``06ba616``,
which carries the ECO, its configuration, its record in ``signoff.csv``,
the keep check testbench with its ``full`` run, and ``make handoff``
building both revisions' views. On a clean clone of ``06ba616``, with an
empty build folder, these ran on one build.

``make signoff SIGNOFF_ARGS=--record`` rebuilt release 1.1 and revision 2
from the sources and took 59.6 minutes, beside a CI run on the same
machine. Both configurations passed, and the figures it wrote left
``runs/signoff.csv`` unchanged (``git status`` clean after the run):

::

    SIGNOFF PASS hebe_hre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  bench        16 of 16 items passed, 48 s
    PASS  frozen       7 of 7 items passed, 410 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS hebe_hre_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff run --release signoff/hebe_hre_eco.toml`` took 23.4 minutes,
beside the extra rules and the density deck below, and compared the
record:

::

    PASS  frozen       7 of 7 items passed, 474 s
            note: clock_tree: frozen.except allows 7 changes
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hebe_hre_eco: 31 passed; not applicable: rebuilt, levels, faults

``make handoff`` then copied the release run's reports beside release
1.1's views, which ``make signoff`` had built, and built, read back and
checked revision 2's views from the same layout, in 6.0 minutes. Revision
2's view sessions and its test top, whose 20 signal nets include
``rdbk_tkeep[3:0]``:

::

    slack slow_1p08V_125C setup +1.225 ns hold +0.328 ns
    slack typ_1p20V_25C setup +2.403 ns hold +0.180 ns
    slack fast_1p32V_m40C setup +3.026 ns hold +0.105 ns
    20 signal nets routed to the block, 0 router violations
    sign-off run of hebe_hre_eco: PASS

Its summary of the sign-off report said that the run had read a different
final DEF. ``flow/handoff_signoff.tcl`` looked the DEF up under release
1.1's path, which the ECO's report holds as the frozen check's start. The
script now looks it up under the path it is given; run again by hand on
the same build, it gave "layout: the run read the final DEF of these
views", and on a copy of the DEF with one line added it gave the
"different" line. The hashes agree: the report's
``build/rev2/final/hebe_hre.def`` and the file both begin ``0bf7d3621ee1``.

At the release bars coverage and mutants count the locked testbench alone:
lines 98.9%, branches 98.5%, 27 of 30 general and 17 of 20 control mutants
(85%). With the rebuild and keep check testbenches beside it they are 99.3%,
98.9%, 27 of 30 and 18 of 20; the keep check testbench's ``full`` run
changed none of these figures.

The same commands had run before on a clean clone of ``c379599``, which
lacks the ``full`` run and built revision 2's views with ``make
eco-handoff``: ``make signoff`` (30.6 minutes, the record compared, SIGNOFF
PASS on both configurations, 30 and 31 checks), ``signoff run --release``
(12.1 minutes, SIGNOFF PASS) and ``make eco-handoff`` (4.7 minutes). They
gave the same figures and own-check lines as this run.

Own checks of the run
---------------------

::

    build/synth/hebe_hre.v: 40010 cells, 0 excluded
    build/stitch/hebe_hre.v: 46605 cells, 0 excluded
    build/final/hebe_hre.v: 49508 cells, 0 excluded
    build/rev2/synth/hebe_hre.v: 39964 cells, 0 excluded
    build/rev2/final/hebe_hre.v: 49555 cells, 0 excluded
    utilization 55.09% (cells 719834 um2, core 2378052 um2, SRAM 1071433 um2), target 56%
    release 1.1: hold buffers: 1563 cells, 11690 um2, 1.47% of 797824 um2 of cells, limit 8%
    release 1.1: routed utilization 61.06% (cells 797824 um2 without fill, ...)
    release 1.1: chain 0: 914 flops ... chain 7: 201 flops, SCAN FLUSH PASS
    release 1.1: RESET KNOWN PASS
    revision 2:  hold buffers: 1563 cells, 11690 um2, 1.46% of 798639 um2 of cells, limit 8%
    revision 2:  routed utilization 61.12% (cells 798639 um2 without fill, ...)
    revision 2:  chain 0: 914 flops ... chain 7: 202 flops, SCAN FLUSH PASS
    revision 2:  RESET KNOWN PASS

The utilization check runs on release 1.1's scan netlist, which the ECO
keeps. The counts of the synthesis netlists are the checker's own, which
counts a few cells more than sign-off's size check (39,954 for revision 2).
The flow's last timing on revision 2's final layout gave +1.225 ns setup
and +0.107 ns hold, against sign-off's +1.225 and +0.107.

Extra rules and density
-----------------------

The release bar leaves the kit's extra DRC rules out at this size.
``make eco-drc-extra`` ran the drc check alone with them on revision 2's
GDS of the same build, beside the release run, in 43 minutes (15.9
minutes alone on the build of ``c379599``, with the same result):

::

    PASS  drc          3 of 3 items passed, 2602 s
    Number of DRC errors for maximum rule set: 0

The kit's density deck ran by hand on the same GDS (``run_drc.py
--density_only --density_thr=4``, 11 minutes beside the other runs). Only
the global Metal2 rule fails, as on release 1.0's layout:

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Layer
     - Density (%)
     - Limits (%)
   * - Activ
     - 35.03
     - 35 to 55
   * - GatPoly
     - 18.04
     - at least 15
   * - Metal1
     - 39.43
     - 35 to 60
   * - Metal2
     - 33.49
     - 35 to 60 (fails, M2.j)
   * - Metal3
     - 35.48
     - 35 to 60
   * - Metal4
     - 44.38
     - 35 to 60
   * - Metal5
     - 36.12
     - 35 to 60
   * - TopMetal1
     - 35.50
     - 25 to 70
   * - TopMetal2
     - 35.82
     - 25 to 70

Metal2 stays for the chip's fill outside the block to make up, as the
README says.

Release 1.3 runs
================

Release 1.3 adds the spare layout and revision 3, the APB decode error as a
metal-only ECO on it (``spare_cells.rst``, ``apb_error_eco.rst``). It rests
on commit ``10b3674``. A clean clone of ``40bd22f``, with an empty build
folder, ran ``make signoff SIGNOFF_ARGS=--record``, which rebuilt release
1.1, revision 2, the spare layout and revision 3 from the sources and ran
the four sign-off configurations two at a time. It took 93.6 minutes, the
first 40 beside a CI run, with 7.5 GB of memory at most:

::

    SIGNOFF PASS hebe_hre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hebe_hre_spare: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hebe_hre_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       14 of 14 items passed
    FAIL  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 10 (at most 9)
    SIGNOFF FAIL hebe_hre_rev3 (not signed off): 29 passed; failed: goals; not applicable: rebuilt, levels, faults, record

Revision 3's configuration at ``40bd22f`` bounded the rerouted nets by the
nine counted ones, which the working build had already shown to read 10
(``apb_error_eco.rst``). Commit ``1243d62`` set the bound to 10 with its
reason, and ``10b3674`` committed the record rows of the working build's
runs. The clone was then brought to ``10b3674``, which changes no build
input (only ``signoff/hebe_hre_rev3.toml``, ``runs/`` and the README), and
the figures that ``make signoff`` had written to ``runs/signoff.csv`` were
identical to that commit's. On the same build, three runs then went side
by side, four cores each:

- ``signoff run --record signoff/hebe_hre_rev3.toml``, 41.9 minutes,
  wrote the same figures again (``git status`` clean after it):

  ::

      PASS  frozen       14 of 14 items passed, 606 s
      PASS  goals        7 of 7 items passed, 0 s
      SIGNOFF PASS hebe_hre_rev3: 30 passed; not applicable: rebuilt, levels, faults, record

- ``signoff run --release signoff/hebe_hre_spare.toml``, 33.7 minutes:

  ::

      PASS  frozen       7 of 7 items passed, 680 s
              note: clock_tree: frozen.except allows 35 changes
      PASS  goals        6 of 6 items passed, 0 s
      PASS  record       17 of 17 items passed, 0 s
      SIGNOFF PASS hebe_hre_spare: 31 passed; not applicable: rebuilt, levels, faults

- ``signoff run --release signoff/hebe_hre_rev3.toml``, 33.3 minutes:

  ::

      PASS  frozen       14 of 14 items passed, 679 s
      PASS  goals        7 of 7 items passed, 0 s
      PASS  record       17 of 17 items passed, 0 s
      SIGNOFF PASS hebe_hre_rev3: 31 passed; not applicable: rebuilt, levels, faults

At the release bars coverage and mutants count the locked testbench alone:
lines 98.9%, branches 98.5%, 27 of 30 general and 17 of 20 control mutants,
on both configurations. The frozen check of revision 3 found no change on
the base layers and on each of Via3, Metal4, Via4, Metal5, TopVia1,
TopMetal1, TopVia2 and TopMetal2. Cells added, removed, moved and resized
read 0, and nets rerouted 10 (176 for the spare layout).

``make handoff`` then built and read back the views of release 1.1,
revision 2, the spare layout and revision 3 from the same build:

It took 21.2 minutes, beside the last sign-off run. Release 1.1's views
had been built by ``make signoff``, and the run's reports were copied
beside them. Revision 2's, the spare layout's and revision 3's view
sessions gave the same slacks, and each test top routed 20 signal nets,
``rdbk_tkeep[3:0]`` among them:

::

    slack slow_1p08V_125C setup +1.225 ns hold +0.328 ns
    slack typ_1p20V_25C setup +2.403 ns hold +0.180 ns
    slack fast_1p32V_m40C setup +3.026 ns hold +0.105 ns
    20 signal nets routed to the block, 0 router violations
    sign-off run of hebe_hre_rev3: PASS
    layout: the run read the final DEF of these views

``build/spare/handoff/spare_cells.csv`` and
``build/rev3/handoff/spare_cells.csv`` list the 665 spare and tie cells.
In revision 3's list the two used gates show their nets:

::

    spare_apb_control_2_nor3,sg13g2_nor3_1,117.60,461.16,R0,A=_07583_ B=_07585_ C=_07593_,Y=eco_apb_unlisted
    spare_apb_control_2_or2,sg13g2_or2_1,123.36,464.94,MX,B=eco_apb_unlisted A=_07615_,X=eco_apb_answer_error

The release commit ``10b3674`` is the one whose ``make handoff`` ran in
this build. Later commits change the README and the run records only.

Own checks of the run
---------------------

::

    build/synth/hebe_hre.v: 40010 cells (40010 of the function, 0 spare), 0 excluded
    build/stitch/hebe_hre.v: 46605 cells (46605 of the function, 0 spare), 0 excluded
    build/final/hebe_hre.v: 49508 cells (49508 of the function, 0 spare), 0 excluded
    build/rev2/final/hebe_hre.v: 49555 cells (49555 of the function, 0 spare), 0 excluded
    build/spare/final/hebe_hre.v: 50220 cells (49555 of the function, 665 spare), 0 excluded
    build/rev3/synth/hebe_hre.v: 39982 cells (39982 of the function, 0 spare), 0 excluded
    build/rev3/final/hebe_hre.v: 50220 cells (49555 of the function, 665 spare), 0 excluded
    utilization 55.09% (cells 719834 um2, core 2378052 um2, SRAM 1071433 um2), target 56%
    release 1.1, revision 2, spare layout and revision 3:
        hold buffers: 1563 cells, 11690 um2, 1.47% / 1.46% / 1.46% / 1.46%, limit 8%
        routed utilization 61.06% / 61.12% / 61.12% / 61.12%
        spare cells: 0 / 0 / 665 cells, 7684 um2 / 665 cells, 7684 um2, not counted above
        SCAN FLUSH PASS (four times), chain 7: 201 / 202 / 202 / 202 flops
        RESET KNOWN PASS (four times)
    spares: 35 clusters, 490 spare cells, 175 tie cells, 665 cells added, 175 tie nets
    0 of 49555 released cells moved
    patch: spare cells 2, new nets 2, nets gaining pins 5, nets losing pins 1, nets removed 1, tie inputs freed 5
    0 router violations (tie nets and patch nets), held layers unchanged

The flow's last timing on revision 3's final layout gave +1.225 ns setup
and +0.107 ns hold, against sign-off's +1.225 and +0.107.

Density
-------

The kit's density deck ran by hand on revision 3's GDS of the same build
(``run_drc.py --density_only --density_thr=4``, 12.8 minutes beside the
sign-off runs). Only the global Metal2 rule fails, as before. Metal2 reads
33.36% against 33.49% on revision 2's GDS, since the spares' tie wires took
room from the Metal2 fill, and every other layer is within 0.13 points of
revision 2's figures above (Activ 35.07%, GatPoly 17.96%, Metal1 39.30%,
Metal3 to TopMetal2 unchanged). The kit's extra DRC rules were not run on
the spare layout or on revision 3.

Release 1.4 runs
================

Release 1.4 adds the 130 MHz grade, revision 3's RTL laid out afresh with a
7.692 ns core clock on revision 3's outline and pins (``grade_130.rst``).
It rests on commit ``38bbd59``. A clean clone of ``53b2db2``, with an empty
build folder, ran ``make signoff SIGNOFF_ARGS=--record``, which rebuilt
release 1.1, revision 2, the spare layout, revision 3 and the grade from
the sources and ran the five sign-off configurations, three and then two
at a time on five cores each. It took 108.9 minutes, the last 35 beside
the grade's release run, with 8.0 GB of memory at most:

::

    SIGNOFF PASS hebe_hre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hebe_hre_spare: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hebe_hre_130: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hebe_hre_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       14 of 14 items passed, 429 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS hebe_hre_rev3: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: 0 of 5 configurations failed

The record that the run wrote differs from the committed one by the
grade's 15 new rows alone, so the four released configurations kept their
figures, and their final DEFs are byte for byte those of the working
build. Commit ``38bbd59`` adds the grade's rows and changes no build input
(only ``runs/``). The clone was brought to it, and on the same build
``signoff run -j 4 --release signoff/hebe_hre_130.toml`` took 30.0 minutes:

::

    PASS  frozen       4 of 4 items passed, 427 s
    PASS  slack        39 of 39 items passed, 429 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hebe_hre_130: 31 passed; not applicable: rebuilt, levels, faults

The frozen check found no change of ports, pins, pin order or outline
against revision 3's final DEF. At the release bars coverage and mutants
count the locked testbench alone: lines 98.9%, branches 98.5%, 27 of 30
general and 17 of 20 control mutants, as for revision 3. The grade's
equivalence check proved all 6,610 registers, 75 outputs and 3,088 macro
inputs of the final netlist against its synthesis.

``make handoff`` then built and read back the views of release 1.1,
revision 2, the spare layout, revision 3 and the grade from the same
build. It took 23.4 minutes, alone. Release 1.1's views had been built by
``make signoff``. The released views gave the slacks of release 1.3, and
the grade's view sessions at 7.692 ns gave:

::

    slack slow_1p08V_125C setup +0.471 ns hold +0.291 ns
    slack typ_1p20V_25C setup +1.797 ns hold +0.166 ns
    slack fast_1p32V_m40C setup +2.264 ns hold +0.093 ns
    20 signal nets routed to the block, 0 router violations
    sign-off run of hebe_hre_130: PASS
    layout: the run read the final DEF of these views

The view session's fast hold reads 9 ps below sign-off's +0.102 ns
(2 ps for revision 3). Its SDC has no set_driving_cell, and the cause of
the gap was not traced further.
``build/g130_spare/handoff/spare_cells.csv`` lists the grade's 665 spare
and tie cells. Its hand-off SDC of the func mode has clk at 7.692 ns, and
its budgets count from the grade's clock arrivals (1.781 ns late at the
slow corner, 0.700 ns early at the fast corner, against revision 3's 1.983
and 0.752 ns).

The release commit ``38bbd59`` is the one whose ``make handoff`` ran in
this build. Later commits change the README and the run records only.

Own checks of the run
---------------------

The released four gave the figures of release 1.3 above. The grade's:

::

    build/g130/synth/hebe_hre.v: 40716 cells (40716 of the function, 0 spare), 0 excluded
    build/g130_spare/final/hebe_hre.v: 51376 cells (50711 of the function, 665 spare), 0 excluded
    utilization 55.72% (cells 728023 um2, core 2378052 um2, SRAM 1071433 um2), target 56%
    region centre 58.7% of 320866 um2, floorplan and scan targets met
    PASS: core reset tree (3 levels of 4/25/193 buffers, 3 in series)
    PASS: apb reset tree (2 levels of 2/9 buffers, 2 in series)
    35 spare rooms freed, 3 port regions taken off
    spares: 35 clusters, 490 spare cells, 175 tie cells, 665 cells added, 175 tie nets
    0 of 50711 released cells moved
    hold buffers: 1677 cells, 12586 um2, 1.55% of 810511 um2 of cells, limit 8%
    routed utilization 62.03% (cells 810511 um2 without fill, core 2378052 um2, SRAM 1071433 um2)
    SCAN FLUSH PASS, RESET KNOWN PASS

The flow's last timing on the grade's final layout gave +0.471 ns setup
and +0.102 ns hold, against sign-off's +0.472 and +0.102.

Density
-------

The kit's density deck ran by hand on the grade's GDS from the working
build, byte for byte the release build's layout (``run_drc.py
--density_only --density_thr=4``, 11.4 minutes). Only the global Metal2
rule fails, as in every release. Metal2 reads 33.48% (33.36% on revision
3's GDS), Activ 35.16%, GatPoly 17.88%, Metal1 39.31%, Metal3 35.68%,
Metal4 43.87%, Metal5 35.80%, TopMetal1 35.50% and TopMetal2 35.82%. The
kit's extra DRC rules were not run on the grade.

Release 1.5 runs
================

Release 1.5 adds the low-power layout (``low_power.rst``) and lays the
130 MHz grade out again with the reset stage of this release
(``grade_130.rst``). A clean clone of ``e6154b4``, with an empty build
folder and an empty home folder, ran ``make signoff
SIGNOFF_ARGS=--record``, which rebuilt release 1.1, revision 2, the spare
layout, revision 3, the grade and the low-power layout from the sources to
GDS and ran the six sign-off configurations three at a time on five cores
each. It took 102.5 minutes (6,149 s), the first 15 beside a CI run and
all of it beside two drc runs with the extra rules:

::

    SIGNOFF PASS hebe_hre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hebe_hre_spare: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hebe_hre_130: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hebe_hre_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hebe_hre_rev3: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS hebe_hre_lp: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: 0 of 6 configurations failed

The low-power layout's goals are the workload's throughput, the outline and
power (``power_mw 55.699 (at most 62.4)``). The record that the run wrote
differs from the committed one by the low-power layout's 15 new rows and
five renewed rows of the grade (setup slack 0.472 to 0.238 ns, hold 0.102
to 0.096 ns, power 78.87 to 78.70 mW, cell area and wire length), so the
four released configurations kept their figures. The final DEFs of the
grade, the low-power layout and revision 3 are byte for byte those of the
working build. Commit ``f024e50`` adds the rows and changes no build input
(only ``runs/``).
The clone was brought to it, and on the same build ``signoff run -j 5
--release`` ran on the low-power layout and on the grade side by side,
beside ``make handoff``. They took 22.5 and 24.1 minutes:

::

    PASS  frozen       4 of 4 items passed, 413 s
    PASS  power        4 of 4 items passed, 760 s
    PASS  mutants      2 of 2 items passed, 1344 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hebe_hre_lp: 31 passed; not applicable: rebuilt, levels, faults

    SIGNOFF PASS hebe_hre_130: 31 passed; not applicable: rebuilt, levels, faults

The frozen check found no change of ports, pins, pin order or outline in
either layout against revision 3's final DEF, and sign-off's equivalence
check proved each final netlist against its synthesis. At the release bars
the low-power layout's mutants count its locked bench alone: 26 of 30 in
the general draw (86.7%, two more proved equivalent) and 17 of 20 in the
control draw (85%), and its coverage reads 99.3% of lines and 99.0% of
branches.

``make handoff`` then built and read back the views of release 1.1,
revision 2, the spare layout, revision 3, the grade and the low-power
layout from the same build, in 31.2 minutes beside the two release runs.
The released views gave the slacks of release 1.3. The grade's and the
low-power layout's view sessions gave:

::

    130 MHz grade, at 7.692 ns
    slack slow_1p08V_125C setup +0.238 ns hold +0.292 ns
    slack typ_1p20V_25C setup +1.687 ns hold +0.157 ns
    slack fast_1p32V_m40C setup +2.205 ns hold +0.090 ns
    20 signal nets routed to the block, 0 router violations
    sign-off run of hebe_hre_130: PASS

    low-power layout, at 8.696 ns
    slack slow_1p08V_125C setup +0.978 ns hold +0.305 ns
    slack typ_1p20V_25C setup +2.498 ns hold +0.171 ns
    slack fast_1p32V_m40C setup +3.073 ns hold +0.096 ns
    20 signal nets routed to the block, 0 router violations
    sign-off run of hebe_hre_lp: PASS

The grade's fast hold in its views reads 6 ps below sign-off's, as in
release 1.4, and the low-power layout's equals it.
``build/lp_spare/handoff/spare_cells.csv`` lists the low-power layout's
665 spare and tie cells. Its hand-off SDC of the func mode has clk at
8.696 ns, and its budgets count from its clock arrivals (3.134 ns late at
the slow corner, 1.140 ns early at the fast corner, against revision 3's
1.803 and 0.702 ns), as the integration notes say.

The release commit ``f024e50`` is the one whose ``make handoff`` ran in
this build. Later commits change the documents and the run records only.

Release 1.5, second recording
=============================

The first recording left reset tree nets over the level at which repair
acts against crosstalk (one in the grade, four in the low-power layout, by
the crosstalk check of ``33eee1f``). Commit ``33eee1f`` locks the reset
muxes, reads and changes the tree nets in the electrical stage and checks
every tree net of each final layout (``grade_130.rst``, "Every tree net
under the level"). It changes the build of the grade and the low-power
layout only.

A clean clone of ``33eee1f``, with an empty build folder and an empty home
folder, ran ``make signoff SIGNOFF_ARGS=--record`` in 103.8 minutes (6,226
s), the first 16 beside a CI run:

::

    SIGNOFF PASS hebe_hre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hebe_hre_spare: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hebe_hre_130: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hebe_hre_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hebe_hre_rev3: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hebe_hre_lp: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: 0 of 6 configurations failed

The record that it wrote differs from the committed one in ten rows, five
of the grade (setup 0.238 to 0.378 ns, hold 0.096 to 0.100 ns, power 78.70
to 78.84 mW, cell area, wire length) and five of the low-power layout
(setup 0.979 to 0.840 ns, hold 0.096 to 0.094 ns, power 55.699 to 55.078
mW, cell area, wire length); the rows of release 1.1, revision 2, the spare
layout and revision 3 are unchanged. The final DEFs of the grade, the
low-power layout and revision 3 are byte for byte those of the working
build, and in that build the crosstalk check read 0 of 256 and 0 of 264
tree nets over the level. Commit ``cf892f0`` adds the rows and changes no
build input. The clone was brought to it, and on the same build ``signoff
run -j 5 --release`` ran on the low-power layout and on the grade, each
with its own output folder, side by side and beside ``make handoff``. They
took 30.1 and 29.0 minutes:

::

    PASS  frozen       4 of 4 items passed, 424 s
    PASS  power        4 of 4 items passed, 1103 s
    PASS  mutants      2 of 2 items passed, 1797 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hebe_hre_lp: 31 passed; not applicable: rebuilt, levels, faults

    SIGNOFF PASS hebe_hre_130: 31 passed; not applicable: rebuilt, levels, faults

The frozen check found no change of ports, pins, pin order or outline in
either layout against revision 3's final DEF. At the release bars the
low-power layout's mutants count 26 of 30 in the general draw (86.7%, two
more proved equivalent) and 17 of 20 in the control draw (85%), the grade's
27 of 30 (90%) and 17 of 20 (85%), with the survivors of the first
recording; coverage by the locked bench alone reads 98.9% of lines and
98.5% of branches in each.

``make handoff`` built and read back the views of all six configurations
from the same build in 38.1 minutes (2,287 s) beside the two release runs.
The released views gave the slacks of release 1.3. The grade's and the
low-power layout's view sessions gave:

::

    130 MHz grade, at 7.692 ns
    slack slow_1p08V_125C setup +0.377 ns hold +0.289 ns
    slack typ_1p20V_25C setup +1.836 ns hold +0.154 ns
    slack fast_1p32V_m40C setup +2.305 ns hold +0.087 ns
    20 signal nets routed to the block, 0 router violations
    sign-off run of hebe_hre_130: PASS

    low-power layout, at 8.696 ns
    slack slow_1p08V_125C setup +0.894 ns hold +0.264 ns
    slack typ_1p20V_25C setup +2.470 ns hold +0.154 ns
    slack fast_1p32V_m40C setup +3.062 ns hold +0.087 ns
    20 signal nets routed to the block, 0 router violations
    sign-off run of hebe_hre_lp: PASS

The views' fast hold reads 13 ps (grade) and 7 ps (low-power layout) below
sign-off's, and the low-power layout's slow setup 54 ps above it; a top
should keep that margin on hold. The hand-off SDCs count the budgets from
the clock arrivals, 1.766 ns (grade) and 3.249 ns (low-power layout) late
at the slow corner (integration notes).

The release commit ``cf892f0`` is the one whose ``make handoff`` ran in
this build. Later commits change the documents and the run records only.

Final DEFs of the second recording
----------------------------------

The final DEFs of the six configurations, as ``make signoff`` built them
from ``33eee1f`` in the second recording of release 1.5 (SHA-256):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Configuration and DEF
     - SHA-256
   * - release 1.1, ``build/final/hebe_hre.def``
     - ``800930c2a9f5a41e0f5f749292a4604422a354b87650b31048b11dae5e81fc0a``
   * - revision 2, ``build/rev2/final/hebe_hre.def``
     - ``0bf7d3621ee1a15ed592810d6676d67243a6937bbf126b0445a928d5d5bbb5df``
   * - spare layout, ``build/spare/final/hebe_hre.def``
     - ``b0bb247c12c8e43dcf1a30d6bac9ecfdb2ddac6c26b51a607f2a85e4ee4ef994``
   * - revision 3, ``build/rev3/final/hebe_hre.def``
     - ``4cf1a80221ac68c72b7b100f72e27223c69535398e8c237abff6a8692110bc32``
   * - 130 MHz grade, ``build/g130_spare/final/hebe_hre.def``
     - ``f4eb46b7701af0a0fc03635d6ffa2c207c9108d1a5e94304d349be0fd3b05835``
   * - low-power layout, ``build/lp_spare/final/hebe_hre.def``
     - ``beb0fc1c7bcc9f4c3bb2dfb6182dbeaf91eddb0b9855e94484d2e15e0e890acf``

Level settings in place of renamed commands
-------------------------------------------

The grade's and the low-power layout's sessions had changed tool commands
by renaming them: a session file replaced ``read_sdc``, ``read_db`` and
``detailed_route``, and the gate hooks replaced ``read_sdc`` and
``clock_tree_synthesis`` and rewrote the latter's options by position. Each
level now has a settings file (``flow/level_130.tcl``,
``flow/level_lp.tcl``) that ``flow/settings.tcl`` reads after the release's
values: the functional SDC, the stage that scan and stitching start from,
the tree's cells and cluster span, whether the level has register clock
gates, the spare room and the number of held routing calls. The stage
scripts read these settings and call the gate steps of
``flow/clock_gates.tcl`` as plain steps (gate latencies in placement, the
reset stage and stitching, buffers below bare gates after the tree). No
command is renamed.

The grade and the low-power layout were built again with the new scripts
from their synthesis (``make g130-final``, ``make lp-final``, floorplan to
final layout). Both final DEFs came out byte for byte as in the table above.
In the release 1.6 build all six final DEFs came out byte for byte as in
the table above (next section).

Release 1.6
===========

Release 1.6 adds the compact layout (``compact.rst``) and moves each
level's stage settings into a settings file of its own. Commit ``e8ea27b``
holds every build input of the release.

A clean clone of ``e8ea27b``, with an empty build folder, ran ``make
signoff SIGNOFF_ARGS=--record`` in 149.1 minutes (8,946 s), beside a CI
run (14 minutes) and, for its first 28 minutes, a drc run with the kit's
extra rules on the working build. The seven runs went three, three and one at a
time:

::

    SIGNOFF PASS hebe_hre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS hebe_hre_spare: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hebe_hre_130: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hebe_hre_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hebe_hre_rev3: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hebe_hre_lp: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hebe_hre_compact: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: 0 of 7 configurations failed

The record that it wrote adds the compact layout's 15 rows, and the rows of
the six released configurations are unchanged. The final DEFs of the six
released configurations are byte for byte those of the second recording of
release 1.5 (table above), and the compact layout's (SHA-256
``013a22f1d9398b534567f3d858f7dc19254d268d49b456b670ccc4f5f12eddcc``) is
byte for byte the working build's, on whose GDS the extra DRC rules ran
clean (``layout_checks.rst``). The compact layout's synthesized netlist is
byte for byte the low-power layout's (``cmp``), and its clock arrival check
read clk 1.878 ns and pclk 1.039 ns (open) at the slow corner, as in the
working build. Commit ``a53f906`` adds the rows and changes no build input.
The clone was brought to it, and on the same build ``signoff run -j 8
--release`` ran on the compact layout with its own output folder, beside
``make handoff``:

::

    PASS  frozen       2 of 2 items passed, 461 s
    PASS  power        4 of 4 items passed, 618 s
    PASS  mutants      2 of 2 items passed, 1142 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hebe_hre_compact: 31 passed; not applicable: rebuilt, levels, faults

It took 24.2 minutes (1,449 s). The frozen check found no change of ports
or pin order against revision 3's final DEF, and the goals held the die at
2,443,329 um2 (at most 2,450,000), the power at 56.095 mW (at most 56.5)
and the throughput at 2,000 bytes per 1,000 cycles. At the release bars the
mutants count 26 of 30 in the general draw (86.7%, two more proved
equivalent) and 17 of 20 in the control draw (85%), and coverage by the
locked bench alone reads 98.9% of lines and 98.5% of branches, as in the
low-power layout.

``make handoff`` built and read back the views of all seven configurations
from the same build in 43.0 minutes (2,579 s), with the supply pins of each
LEF in ``power_pins.csv``. The released views gave the slacks of release
1.5's second recording. The compact layout's view sessions gave:

::

    compact layout, at 8.696 ns
    slack slow_1p08V_125C setup +1.293 ns hold +0.282 ns
    slack typ_1p20V_25C setup +2.750 ns hold +0.154 ns
    slack fast_1p32V_m40C setup +3.228 ns hold +0.085 ns
    20 signal nets routed to the block, 0 router violations
    sign-off run of hebe_hre_compact: PASS

The views' fast hold reads 6 ps below sign-off's (+0.091 ns), which a top
should keep as margin. The hand-off SDC counts the budgets from the clock
arrivals at the register nearest the mean, 1.838 ns (clk) and 1.015 ns
(pclk) late at the slow corner and 0.721 and 0.397 ns early at the fast
corner (integration notes). The compact layout's abstract lists 19 VDD and
19 VSS stripes on TopMetal2 and 26 of each on TopMetal1.

The release commit ``a53f906`` is the one whose ``make handoff`` ran in
this build. Later commits change the documents and the run records only.

Release 1.7
===========

Release 1.7 adds revision 4 and lays out the grade, the low-power layout
and the compact layout again on its function (``rev4.rst``). Commit
``2a29bac`` holds every build input of the release.

Runs on clean clones
--------------------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone with an empty
build folder five times; only the last passed, and each failure led to a
change recorded in ``rev4.rst``:

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Commit
     - Time
     - Outcome
   * - ``afd88db``
     - 814 s
     - Stopped in the layouts: the low-power layout's stitched netlist was
       left undecided by the equivalence proof after its repair at
       stitching rebuilt logic.
   * - ``5a344c7``
     - 691 s
     - Stopped in the layouts: the compact layout's utilization check
       failed at 56.79%.
   * - ``fbc8d55``
     - 4,241 s
     - Five runs; revision 4 and the grade failed the electrical check
       (``rst_n`` without a port buffer), the others passed.
   * - ``8f933c1``
     - 4,153 s
     - Five runs beside CI, two drc runs with the extra rules and ``make
       handoff`` in the working build; the low-power layout failed the
       mutant check (25 of 30), the others passed.
   * - ``2a29bac``
     - 4,154 s
     - SIGNOFF PASS on all five.

The last run, alone on the machine for its first 46 minutes and beside the
drc runs of revision 4 and the grade after that, went three and then two
at a time:

::

    SIGNOFF PASS hebe_hre_rev4: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hebe_hre_130: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hebe_hre_lp: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hebe_hre_compact: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hebe_hre_rev3: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: 0 of 5 configurations failed

The record that it wrote adds revision 4's 15 rows, renews the grade's,
the low-power layout's and the compact layout's, and leaves revision 3's
and the rows of release 1.1, revision 2 and the spare layout unchanged.
The final DEFs (SHA-256) are byte for byte the working build's, and
revision 3's is release 1.3's:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Configuration and DEF
     - SHA-256
   * - revision 3, ``build/rev3/final/hebe_hre.def``
     - ``4cf1a80221ac68c72b7b100f72e27223c69535398e8c237abff6a8692110bc32``
   * - revision 4, ``build/rev4_spare/final/hebe_hre.def``
     - ``4791217dbac777513a2f74dc9f5bca997185328f6738f4ea2dd711fdc6e267e4``
   * - 130 MHz grade, ``build/g130_spare/final/hebe_hre.def``
     - ``c262972584b84b32a89098ce8115ab4eb31200325ca4a4205c397bcb01de51ba``
   * - low-power layout, ``build/lp_spare/final/hebe_hre.def``
     - ``735498def3c9f4954ca6bbf665f2db8de174dede4b8d104c72102907dcb16ef9``
   * - compact layout, ``build/compact_spare/final/hebe_hre.def``
     - ``be44e440a5c54ca2def3c5a7c3f35756bc6df2c8a9895a9a52b79d12094fa448``

The own checks in the same run read revision 3's reset tree nets and every
tree net of the four new layouts under the crosstalk level, the compact
layout's starting utilization as open (56.79%, ``utilization_compact``)
and its pclk arrival as open (1.031 ns), and passed every other check.

On the same build, with the rows that the run had recorded (those of
``f62a5ed``), ``signoff run -j 5 --release`` ran on revision 4 with its own
output folder, beside ``make handoff`` and the drc runs of revision 4 and
the grade:

::

    PASS  frozen       4 of 4 items passed, 272 s
    PASS  drc          3 of 3 items passed, 736 s
    PASS  lvs          11 of 11 items passed, 854 s
    PASS  mutants      2 of 2 items passed, 914 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hebe_hre_rev4: 31 passed; not applicable: rebuilt, levels, faults

The grade, the low-power layout and the compact layout were not run with
``--release`` in this release. ``make handoff`` on the same build (1,363 s)
built and read back the views of revision 3, revision 4, the grade, the
low-power layout and the compact layout, each with its level's sign-off
reports. The views' timing models read:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Layout
     - Slow setup
     - Fast hold
     - Sign-off's fast hold
   * - Revision 3
     - +1.225 ns
     - +0.105 ns
     - +0.107 ns
   * - Revision 4
     - +0.815 ns
     - +0.100 ns
     - +0.107 ns
   * - 130 MHz grade
     - +0.358 ns
     - +0.082 ns
     - +0.095 ns
   * - Low-power layout
     - +1.151 ns
     - +0.096 ns
     - +0.105 ns
   * - Compact layout
     - +1.095 ns
     - +0.091 ns
     - +0.095 ns

The views' fast hold reads 2 to 13 ps under sign-off's, which a top keeps
as margin, as in earlier releases. The LEF and Liberty views are byte for
byte those of the working build, from which the integration notes take
their figures.

Release 1.8
===========

Release 1.8 adds revision 5, lays out the grade, the low-power layout and
the compact layout again on its function, and takes revision 3 out of the
release (``rev5.rst``). Commit ``73a7adf`` holds every build input of the
release.

Runs on clean clones
--------------------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone with an empty
build folder twice, and the second clone ran it again after one commit
that changed only the sign-off configurations, ``signoff/pending`` and the
proof that stands in for the pending item; each failure led to a change
recorded in ``rev5.rst``:

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Commit
     - Time
     - Outcome
   * - ``86b6dcf``
     - 4,994 s
     - Four runs beside the extra DRC runs of the four layouts in the
       working build; revision 5 passed, the grade failed the coverage and
       mutant checks (``open_new`` found no hit at the grade's clock), and
       the low-power and compact layouts failed the mutant check (25 of
       30).
   * - ``fdb33f8``
     - 4,068 s
     - Alone on the machine; revision 5 and the grade passed, and the
       low-power and compact layouts failed the mutant check again (25 of
       30, the same undecided equivalent mutant).
   * - ``73a7adf``
     - 3,151 s
     - On the clone of ``fdb33f8`` pulled to ``73a7adf``: revision 5 and the grade passed, and the low-power and
       compact layouts ended OPEN on the pending mutant item; the
       layouts were up to date, and CI ran beside for its first 18
       minutes.

The last run ended:

::

    SIGNOFF PASS hebe_hre_rev5: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS hebe_hre_130: 30 passed; not applicable: rebuilt, levels, faults, record
    OPEN  mutants      1 of 2 items passed, 2596 s
    SIGNOFF OPEN hebe_hre_lp (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
    OPEN  mutants      1 of 2 items passed, 2524 s
    SIGNOFF OPEN hebe_hre_compact (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record
    signoff: 0 of 4 configurations failed

The record that it wrote adds revision 5's 15 rows, renews the grade's,
the low-power layout's and the compact layout's, and leaves the rows of
revision 4, revision 3 and the earlier layouts unchanged. The final DEFs
(SHA-256) are byte for byte those of the first two recordings and of the
working build, and revision 3's, the frame of the frozen checks, is
release 1.3's:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Configuration and DEF
     - SHA-256
   * - revision 3 (frame), ``build/rev3/final/hebe_hre.def``
     - ``4cf1a80221ac68c72b7b100f72e27223c69535398e8c237abff6a8692110bc32``
   * - revision 5, ``build/rev5_spare/final/hebe_hre.def``
     - ``2cf8ac4392befd3a3a4010e71fbc14614298d70347d81f0037d9db9d093a0e98``
   * - 130 MHz grade, ``build/g130_spare/final/hebe_hre.def``
     - ``c9f6559585b3aed0bddec88e31ec21af421c07ead4f93bf8b30e21fcba9dd28c``
   * - low-power layout, ``build/lp_spare/final/hebe_hre.def``
     - ``7fbbcae47df88a5edf265afaf3ba282adb637f3824d639e55bdc87cec524102e``
   * - compact layout, ``build/compact_spare/final/hebe_hre.def``
     - ``97937ddeaf72362b36884d64df37a3c75b645daeb3e34ca9da0e0c0badd58742``

The own checks in the same runs read every tree net of the four layouts
under the crosstalk level, the compact layout's starting utilization as
open (56.48%, ``utilization_compact``) and its pclk arrival as open
(1.061 ns), its clk arrival at 1.981 ns against 2.0 ns, and passed every
other check.

On the same build, with the rows that the run had recorded, ``signoff run
-j 5 --release`` ran on revision 5 with its own output folder, beside
``make handoff``:

::

    PASS  frozen       4 of 4 items passed, 209 s
    PASS  lvs          11 of 11 items passed, 756 s
    PASS  drc          3 of 3 items passed, 908 s
    PASS  mutants      2 of 2 items passed, 983 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS hebe_hre_rev5: 31 passed; not applicable: rebuilt, levels, faults

The grade, the low-power layout and the compact layout were not run with
``--release`` in this release; the latter two would stop on the pending
item, which a release run does not allow. ``make handoff`` on the same build
(1,113 s) built and read back the views of revision 5, the grade, the
low-power layout and the compact layout, each with its level's sign-off
reports. The views' timing models read:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Layout
     - Slow setup
     - Fast hold
     - Sign-off's fast hold
   * - Revision 5
     - +1.277 ns
     - +0.085 ns
     - +0.101 ns
   * - 130 MHz grade
     - +0.275 ns
     - +0.090 ns
     - +0.099 ns
   * - Low-power layout
     - +0.995 ns
     - +0.088 ns
     - +0.095 ns
   * - Compact layout
     - +0.936 ns
     - +0.086 ns
     - +0.097 ns

The views' fast hold reads 7 to 16 ps under sign-off's, which a top keeps
as margin, as in earlier releases.
