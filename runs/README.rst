Runs
====

Each row is one run of the flow, at 115 MHz unless it names the 130 MHz grade. Up to stitching, timing is at
the slow corner (1.08 V, 125 C) with 5% derates, ideal clocks and parasitics
estimated from the placement, and hold, overflow and DRC are blank. For
routed runs, WNS and TNS are sign-off's setup figures at the slow corner on
extracted parasitics, hold is the worst hold slack over both modes and all
corners, overflow is that of global routing and DRC counts sign-off's
markers. Area is the standard-cell area of the placed or routed design,
without fill.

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

   * - first full
     - stitch
     - -0.828
     - -6.515
     -
     -
     -
     - not kept
     - below
   * - tree trials
     - clock tree
     - +1.009
     - 0
     - +0.100
     -
     -
     - 787,344
     - ``clock_tree.rst``
   * - routed 0
     - GDS
     - not kept
     -
     -
     -
     -
     - not kept
     - ``first_signoff.rst``
   * - routed 1
     - sign-off
     - +1.319
     - 0
     - +0.090
     - 0
     - 0
     - 784,742
     - ``first_signoff.rst``
   * - routed 2
     - sign-off
     - +1.710
     - 0
     - +0.084
     - 0
     - 0
     - 802,450
     - ``first_signoff.rst``
   * - routed 3
     - sign-off
     - +1.646
     - 0
     - +0.090
     - 0
     - 0
     - 802,467
     - ``first_signoff.rst``
   * - routed 4
     - sign-off
     - +0.165
     - 0
     - +0.089
     - 0
     - 0
     - 813,524
     - ``first_signoff.rst``
   * - routed 5
     - sign-off
     - +0.165
     - 0
     - +0.089
     - 0
     - 0
     - 813,524
     - ``first_signoff.rst``
   * - routed 6
     - sign-off
     - +0.165
     - 0
     - +0.089
     - 0
     - 0
     - 813,524
     - ``first_signoff.rst``
   * - closing 1
     - sign-off slack
     - +1.231
     - 0
     - +0.090
     -
     -
     - not kept
     - ``closure.rst``
   * - closing 2
     - sign-off slack
     - +1.475
     - 0
     - +0.105
     -
     -
     - not kept
     - ``closure.rst``
   * - closing 3
     - sign-off
     - +1.173
     - 0
     - +0.101
     - 0
     - 0
     - 807,733
     - ``closure.rst``
   * - closing 4
     - sign-off
     - +1.173
     - 0
     - +0.101
     - 0
     - 0
     - 807,733
     - ``closure.rst``
   * - closing 5
     - sign-off
     - +1.173
     - 0
     - +0.101
     - 0
     - 0
     - 807,733
     - ``closure.rst``
   * - release 1.0
     - sign-off, release
     - +1.173
     - 0
     - +0.101
     - 0
     - 0
     - 807,733
     - ``release.rst``
   * - rate 1
     - stitch
     - -0.219
     - -0.273
     -
     -
     -
     - not kept
     - ``rebuild_rate.rst``
   * - rate 3
     - sign-off
     - +1.226
     - 0
     - +0.107
     - 0
     - 0
     - 797,841
     - ``rate_closure.rst``
   * - keep ECO
     - sign-off
     - +1.225
     - 0
     - +0.107
     -
     - 0
     - 798,655
     - ``keep_eco.rst``
   * - spare cells
     - sign-off
     - +1.225
     - 0
     - +0.107
     -
     - 0
     - 806,339
     - ``spare_cells.rst``
   * - revision 3
     - sign-off
     - +1.225
     - 0
     - +0.107
     -
     - 0
     - 806,339
     - ``apb_error_eco.rst``
   * - 130 MHz trial
     - ECO stage
     - +0.478
     - 0
     - +0.104
     - 0
     - 0
     - not kept
     - ``grade_130.rst``
   * - 130 MHz grade
     - sign-off
     - +0.472
     - 0
     - +0.102
     - 0
     - 0
     - 818,210
     - ``grade_130.rst``
   * - 130 MHz grade, release 1.5
     - sign-off
     - +0.238
     - 0
     - +0.096
     - 0
     - 0
     - 828,843
     - ``grade_130.rst``
   * - 130 MHz grade, release 1.5, second recording
     - sign-off
     - +0.378
     - 0
     - +0.100
     - 0
     - 0
     - 832,835
     - ``grade_130.rst``
   * - low-power trial 1
     - final
     - +0.600
     - 0
     - +0.101
     - 0
     -
     - 779,795
     - ``low_power.rst``
   * - low-power trial 2
     - final
     - +0.832
     - 0
     - +0.094
     - 0
     -
     - 766,528
     - ``low_power.rst``
   * - low-power trial 3
     - final
     - +0.260
     - 0
     - +0.098
     - 0
     -
     - not kept
     - ``low_power.rst``
   * - low-power layout
     - sign-off
     - +0.979
     - 0
     - +0.096
     - 0
     - 0
     - 790,244
     - ``low_power.rst``
   * - low-power layout, second recording
     - sign-off
     - +0.840
     - 0
     - +0.094
     - 0
     - 0
     - 787,000
     - ``low_power.rst``
   * - compact layout, placement trial
     - stitch
     - +1.039
     - 0
     -
     -
     -
     - 745,020
     - ``compact.rst``
   * - compact layout, working build
     - sign-off
     - +1.297
     - 0
     - +0.091
     - 0
     - 0
     - 790,300
     - ``compact.rst``
   * - revision 4, first layout (box-centre cuts)
     - electrical, stopped
     -
     -
     -
     -
     -
     -
     - ``rev4.rst``
   * - revision 4, root buffers beside the mux
     - electrical, stopped
     -
     -
     -
     -
     -
     -
     - ``rev4.rst``
   * - revision 4, cuts beside the driver
     - spare stage, 4 tie markers
     -
     -
     -
     -
     -
     -
     - ``rev4.rst``
   * - revision 4, stitching
     - stitch
     - -0.700
     - -10.999
     -
     -
     -
     -
     - ``rev4.rst``
   * - revision 4, release 1.7
     - sign-off
     - +0.798
     - 0
     - +0.107
     - 0
     - 0
     - 827,726
     - ``rev4.rst``
   * - 130 MHz grade on revision 4, two spare-room rows
     - spare stage, 21 tie markers
     -
     -
     -
     -
     -
     -
     - ``rev4.rst``
   * - 130 MHz grade, release 1.7
     - sign-off
     - +0.358
     - 0
     - +0.095
     - 0
     - 0
     - 839,980
     - ``rev4.rst``
   * - low-power layout on revision 4, no early repair
     - stitch, gate check failed
     - -0.460
     - -15.727
     -
     -
     -
     -
     - ``rev4.rst``
   * - low-power layout, release 1.7
     - sign-off
     - +1.102
     - 0
     - +0.105
     - 0
     - 0
     - 800,361
     - ``rev4.rst``
   * - compact layout, early repair
     - final, clk arrival 2.106 ns
     -
     -
     -
     -
     -
     -
     - ``rev4.rst``
   * - compact layout, release 1.7
     - sign-off
     - +1.096
     - 0
     - +0.095
     - 0
     - 0
     - 799,688
     - ``rev4.rst``
   * - 130 MHz grade on revision 5, cuts beside the driver
     - electrical, stopped
     -
     -
     -
     -
     -
     -
     - ``rev5.rst``
   * - revision 5's four layouts, cuts halfway below the root
     - electrical, low-power and compact stopped
     -
     -
     -
     -
     -
     -
     - ``rev5.rst``
   * - compact layout on revision 5, no leaf change
     - final, clk arrival 2.014 ns
     -
     -
     -
     -
     -
     -
     - ``rev5.rst``
   * - compact layout, two rounds of leaf changes
     - final, clk arrival 2.000 ns
     -
     -
     -
     -
     -
     -
     - ``rev5.rst``
   * - revision 5, release 1.8
     - sign-off
     - +1.278
     - 0
     - +0.101
     - 0
     - 0
     - 833,058
     - ``rev5.rst``
   * - 130 MHz grade, release 1.8
     - sign-off
     - +0.274
     - 0
     - +0.099
     - 0
     - 0
     - 833,604
     - ``rev5.rst``
   * - low-power layout, release 1.8
     - sign-off, OPEN (mutants)
     - +0.996
     - 0
     - +0.095
     - 0
     - 0
     - 798,768
     - ``rev5.rst``
   * - compact layout, release 1.8
     - sign-off, OPEN (mutants)
     - +0.931
     - 0
     - +0.097
     - 0
     - 0
     - 798,574
     - ``rev5.rst``

The first full run took every unit of the RTL (39,389 cells after
synthesis, 713,836 um2 of scan-netlist cells, 55.8% utilization, core
1812.5 x 1296.5 um). After global placement the slow corner met with
+0.970 ns. After stitching, the enable tree and repair, the worst paths run
from the cycle-4 pair register through the verifiers' ``hold`` to the hash
banks' memory enables (-0.83 ns) and to the hash banks' read valid
(-0.61 ns), then to the parser's match start (-0.38 ns) and the core
control's command code (-0.18 ns). Every region stayed at or under 60%.

The tree trials ran on the RTL of the first full run and stopped after the
clock tree and its repair, with timing on placement estimates at both
corners. The routed runs each start from a fresh clone of the committed
state, and routed 1 is the first whole sign-off run. Routed 4 and 5 carry
the metal fill. Routed 5 is the run of record, whose figures stand in
``signoff.csv``, with its verdict OPEN on the one miss in
``signoff/pending``. Routed 6 repeated the whole run on a clean clone of
``fe0ee29`` and met the record.

The trials ran on the RTL as it stood before the scoreboard was written, with
a throwaway scoreboard that only registers its inputs in its place. Their
figures are estimates of the full design and are kept only for the decisions
they led to.

The closing runs each changed one thing, as ``closure.rst`` describes.
Closing 1 and 2 ran only sign-off's slack check. Closing 3 was a whole run on
a clean clone of ``ddcb310``. It passed every check but two: the record,
whose figures had moved with the new layout, and the mutant score, 25 of 30
before the new tests. Closing 4 was a whole ``make signoff`` with ``--record`` on a clean clone of
``75319e8``, which ended SIGNOFF PASS. Closing 5 repeated it on
``a90a384`` after the metal fill was made finer, and is the run of record of
this layout, with the same figures in ``signoff.csv`` and its lines in
``signoff_excerpt.txt``. Hold buffers took 1.14% of the cell area in closing
3 to 5 (1,229 cells).

The release run is ``make signoff`` and ``signoff run --release`` on a clean
clone of ``4fcdae6``, both SIGNOFF PASS, with the hand-off views built after
them from the same layout.

The rate runs carry the rebuild rate change. Rate 1 is the first of its
three designs, stopped after stitching at 59.31% utilization, and the second
design was judged at the floorplan alone (58.39%). Rate 3 is the built
design in a whole ``make signoff`` on a clean clone of ``4d344e4``, which
passed every check but the record. The metal fill's effect on timing was
measured once on release 1.0's layout (``metal_fill_timing.rst``).

The keep ECO run is revision 2, the readback keep check patched into release
1.1's routed database before fill, in a whole ``make signoff`` on a clean
clone of ``73657e8``. Release 1.1's configuration passed with its record,
and the ECO's failed only for want of its record, which ``signoff run
--record`` on the same build then wrote. The incremental global route of
its 112 changed nets prints no overflow figure, so that column is blank. The release 1.2 run is in
``release.rst``.

The spare cells run is revision 2's routed database before fill with the
35 spare clusters and their tie nets, and the revision 3 run is the
metal-only ECO on its final layout, both in the working build, on the
sources of commits up to ``40bd22f``. The spare run's first whole sign-off
failed the grid, frozen and goal checks, and passed after the fixes in its
record. Revision 3's failed only its own rerouted-net goal (10 against 9). Neither routes
globally with overflow to report, since only the tie nets and the patch
nets are routed. Area is sign-off's cell area with the spares. The
release 1.3 run is in ``release.rst``.

The 130 MHz runs are at 7.692 ns. The trial ran the released stage scripts
alone on the grade's synthesis, without the grade's ports, reset and
electrical stages or the spares, and its figures are the flow's own on the
ECO stage's extracted wires. The grade's row is its first whole sign-off
run, in the working build on the sources of commit ``c08cd27``, which
passed every check but the record, for which the configuration had no row
yet. Its routed run passed the spare stage at the third attempt
(``grade_130.rst``). The release 1.4 run is in ``release.rst``.

The low-power runs are at 8.696 ns. Trials 1 to 3 are the flow's own final
timing on extracted wires, each measured by sign-off's power check alone
(``low_power.rst``), and their area is the routed cells without fill. The
low-power layout's row and the grade's release 1.5 row are the release 1.5
sign-off runs (``release.rst``). The rows of the second recording are the sign-off runs of
``make signoff`` on a clean clone of ``33eee1f``, after the electrical
stage brought every reset tree net under the crosstalk level.

The release 1.7 runs build revision 4's function. The trials are the
working build's, on the way to commit ``8f933c1``; a stopped run names the
stage where it stopped, and the stitching rows give the flow's own
estimate there. The release 1.7 rows are the sign-off runs of ``make
signoff`` on a clean clone (``release.rst``), whose final DEFs are byte for
byte the working build's, and their area is sign-off's cell area with the
spares (``rev4.rst``).

The release 1.8 runs build revision 5's function. The trials are the
working build's, on the way to commit ``73a7adf``; a stopped run names the
stage where it stopped. The release 1.8 rows are the sign-off runs of
``make signoff`` on a clean clone of ``fdb33f8`` pulled to ``73a7adf``
(``release.rst``), whose final DEFs are byte for byte the working
build's, and their area is sign-off's cell area with the spares
(``rev5.rst``).
