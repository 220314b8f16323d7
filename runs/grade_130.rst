130 MHz grade layout
====================

The grade is revision 3's RTL laid out afresh with a 7.692 ns core clock on
revision 3's outline, pins and pin order (``make g130-final``,
``flow/grade.mk``). Every stage script of the release runs unchanged in a
session of the grade (``flow/grade.tcl``), which reads
``constraints/func_130.sdc`` where a script names the released SDC. The
grade adds four stages of its own:

.. list-table::
   :header-rows: 1
   :widths: 20 24 56

   * - Stage
     - Script
     - Work
   * - ports, after the floorplan
     - ``flow/grade_ports.tcl``
     - revision 3's pins from ``flow/pins_rev3.tcl``, the port front logic
       held to regions at its pins, room kept for the spare clusters
   * - resets, after global placement
     - ``flow/reset_tree.tcl``
     - both reset trees from their mux outputs, nets kept from repair
   * - electrical, after the ECO stage
     - ``flow/grade_electrical.tcl``
     - slew, capacitance and fanout misses repaired on the ECO stage's
       extracted wires
   * - spare room, before the spare stage
     - ``flow/spare_room.tcl``
     - the room at the cluster centres freed, the port regions taken off

The spare stage of release 1.3 and the release's finish stage then run in
``build/g130_spare``. The plan is in the block specification (130 MHz
grade). Every figure below is the flow's own timing at the slow corner
with 5% derates unless named otherwise. Up to stitching, clocks are ideal
and wires are estimated from the placement.

First synthesis and floorplan
-----------------------------

Synthesis of revision 3's RTL with the grade's SDC and the project's area
settings gave 40,716 cells (6,610 registers), 706 more than release 1.1's
40,010 and 734 more than revision 3's 39,982 (synthesis logs). Its own
estimate met 7.69 ns with 0.10 ns to spare. The floorplan measured the scan
netlist at 728,023 um2 of standard cells, 55.72% of the free core, against
release 1.1's 719,834 um2 (55.09%) on the same outline. The grade takes
8,189 um2 of the 11,873 um2 up to 56%. After stitching the centre column
holds 58.7% and the south channel 58.2%, under the cap of 60%, with the
port regions in place and the room for the spares kept empty (59.5% and
58.2% in the trial below, which had neither). The specification's section records both headrooms.

First placement
---------------

A trial before the grade's own stages were written ran the released stage
scripts alone at 7.692 ns, from the grade's synthesis, through the ECO
stage (about 2 minutes from placement). Its global placement had the
worst path at -0.481 ns (TNS -2.375 ns, ideal clocks, before any repair),
all of the misses in the rebuild decoder (``u_expand.partial``, the
unpacker window) and the parser's ``margin``, with long unrepaired wires
of 1.2 ns slew behind a register output. No port path came near. After the
clock tree and repair the estimate read +0.474 ns, and on the ECO stage's
extracted wires +0.478 ns with hold +0.104 ns. The specification's section
was written after this trial and before the grade's first placement with
its own stages. The trial showed that the flow meets 7.692 ns without an
RTL change, so none was made.

The grade's own placement, with the ports stage and the room for the
spares, read:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Stage
     - Setup
     - Hold
     - Notes
   * - global placement
     - -0.179 ns
     -
     - TNS -0.584 ns; routing estimate, top 1% of bins at 1.124 of the
       target
   * - reset trees
     - -0.179 ns
     -
     - 251 and 11 placement buffers taken off the reset nets
   * - stitching
     - -1.001 ns
     -
     - scan chains and the enable tree, before repair
   * - clock tree and repair
     - +0.592 ns
     - +0.100 ns
     - -1.175 ns before repair
   * - global routing and repair
     - +0.345 ns
     - +0.108 ns
     - +0.088 ns before repair; 163 gcell edges over the adjusted capacity
       by 328 tracks, all with free tracks; 0 router violations
   * - ECO stage, extracted
     - +0.472 ns
     - +0.088 ns
     - 6 nets touched by the repair
   * - electrical, extracted
     - +0.472 ns
     - +0.101 ns
     - one capacitance miss, 17 nets touched
   * - final, extracted
     - +0.471 ns
     - +0.102 ns (fast)
     - after the spares and fill; ``build/g130_spare/final/timing``

Global routing left 163 gcell edges over the adjusted capacity, all with
free tracks, and detailed routing ended with no violation, so the
congestion asked for no change. The picture after
stitching shows the three port regions as dense patches at the north pins
and between the staging FIFOs.

.. image:: ../doc/placement_130.png
   :width: 600
   :alt: The grade after stitching, with the port regions at the north pins
         and between the staging FIFOs

.. image:: ../doc/layout_130.png
   :width: 600
   :alt: The grade's final layout

Port paths
----------

The grade's regions hold 110 cells (947 um2) of the host front logic in
192 by 60 um at the north pins, 130 cells (1,156 um2) of the readback
front logic and 427 cells (3,683 um2) of the compressed stream's in 174
and 183 by 60 um at the south pins. No cell lies in the cones of two
regions. APB is left free, since its paths have half of pclk's period.
Against revision 3's layout timed at 7.692 ns, every stream port gained
(``port_paths_slow.txt``, slow corner, levels without buffers and
inverters):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Port
     - Revision 3 at 7.692 ns
     - Grade, final
     - Endpoint in the grade
   * - ``comp_tready``
     - +0.254 ns, 5 levels
     - +0.828 ns, 5 levels
     - ``u_out_fifo.out_word[1]``
   * - ``host_tvalid``
     - +0.256 ns, 3 levels
     - +1.230 ns, 3 levels
     - ``u_align.beat_data[24]``
   * - ``rdbk_tvalid``
     - +0.330 ns, 12 levels
     - +0.684 ns, 13 levels
     - the readback FIFO's ready register
   * - ``host_tready``
     - +0.637 ns, 2 levels
     - +1.096 ns, 1 level
     - the port
   * - ``host_tkeep``
     - +1.050 ns
     - +1.520 ns
     - ``u_align.taken_count[0]``

Hold at the fast corner keeps at least +0.104 ns on every port group. No
port path needed the registered ready with one more skid entry.

Reset trees
-----------

The reset stage finds each reset mux by its connections (select
``test_mode``, inputs from the port and the synchronizer), takes every
sink behind its output and the buffers that global placement had put
there, removes those buffers, and builds the tree top down: the loads are
cut into regions in proportion to the leaves under each part, every
buffer stands at the middle of what it drives, and a point on a macro
blockage moves beside it. The three level-1 buffers of the core tree were
moved a quarter of the way toward the mux, since from the region centres
the mux net's slew read 0.955 ns. The stage sizes the trees to a quarter
of the slow corner's slew and capacitance limits, because repair does not
touch a ``dont_touch`` net's driver, and marks the mux output and every
tree net ``dont_touch`` so that later repair neither buffers nor removes
them. Tree buffers stay free to be resized.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Core reset
     - APB reset
   * - Loads (from the mux output)
     - 1,347 (1,346 ``RESET_B`` and the APB side's synchronizer input)
     - 59
   * - Loads in the synthesis netlist
     - 1,347
     - 59
   * - Levels, buffers by level
     - 3, 4 / 25 / 193
     - 2, 2 / 9
   * - Largest fanout, at the leaves
     - 8, 7
     - 7, 7
   * - Buffers in series
     - 3
     - 2
   * - Insertion delay, skew (stitched, estimate)
     - 1.645 ns, 0.848 ns
     - 0.435 ns, 0.062 ns
   * - Insertion delay, skew (final, extracted)
     - 1.457 ns, 0.575 ns
     - 0.548 ns, 0.137 ns
   * - Recovery, slow and fast
     - +4.756 ns, +6.393 ns
     - +18.322 ns, +19.175 ns
   * - Removal, slow and fast
     - +1.526 ns, +0.549 ns
     - +0.990 ns, +0.358 ns

The tree figures are from the reset-tree check
(``flow/checks/reset_tree.tcl``) on the stitched DEF and on the final DEF
with its extracted slow SPEF. Recovery and removal are the flow's final
timing on extracted wires, from the synchronizer's clock pin, at 7.692 ns.
In revision 3 the core reset ran through 21 buffers in series, with
recovery at +1.80 ns at 7.692 ns. The check fails above 5 buffers in
series and on a load whose register has no reset in the synthesis netlist.
``make check-selftest-130`` runs it on two bad copies of the reset stage's
DEF, one with a tied-high flop's ``RESET_B`` moved onto a leaf net and one
with three leaf buffers chained behind a fourth. It failed on both, with:

::

    FAIL: core reset has 1348 loads, the synthesis netlist 1347
    FAIL: u_rebuild.u_expand.u_symbols.slots[0][53]$_DFFE_PP_/RESET_B takes the core reset, but is on _34735_ in the synthesis netlist
    FAIL: core reset reaches u_rebuild.rb_cycles[14]$_DFFE_PP0P_ through 6 buffers in series, over 5

After repair the router's crosstalk estimate warns on about 20 tree nets
(up to 0.74 of the supply on ``reset_core_L2_12_net``), which it would
repair on a net that is not held. Sign-off does not model crosstalk, and
the warning is left as it is. Timing repair takes most leaf buffers down
to ``sg13g2_buf_1``, an approved cell, and every tree net stays inside the
slew limit at the final layout.

Limits on the extracted wires
-----------------------------

On the ECO stage's extracted wires one net broke the capacitance limit:
``u_control.u_cdc_registers.u_write_link.request_data[30]`` read 0.34 pF
against 0.30 pF (sign-off's 1.12 scale). Its four pins lie within 245 um of
wire length on the bounding box, but one load sits south of the west
column's lowest macro and the route ran 1,374 um round it. The repair at
global routing had not seen that load. The grade's electrical stage runs the
routing stage's repair (15% margins) on the extracted wires, which put one
buffer on the net, and routes the 17 touched nets again. The net is 61 um
long after it, and the final views report no slew, capacitance or fanout
miss.

Spare stage
-----------

The spare stage of release 1.3 ran on the grade's routed database in three
attempts.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Attempt
     - Result
     - Cause and fix
   * - 1
     - No free place within 45 um for the flop of cluster ``pair_ne_1``
       whose pins can be reached. A scratch copy with 60 um failed alike.
     - The grade packs the east pair channel evenly, and no run of free
       sites as long as a flop (16.8 um) is left within 120 by 100 um of
       the centre. The ports stage now keeps two rows of 28.8 um free at
       each cluster centre (``flow/spare_grid.tcl`` draws the centres as
       the spare stage does), and the spare room stage frees them.
   * - 2
     - 38 spares of clusters ``north_ports_1`` and ``_2`` moved by the
       legalizer, and one of them then had a pin under released Metal2.
     - The port region at the north pins had the free sites nearest those
       centres, and the legalizer keeps cells of no group out of a region.
       The spare room stage takes the port regions off, since every cell
       is placed and routed by then.
   * - 3
     - 35 clusters, 490 spares, 175 tie cells, 665 cells added, 175 tie
       nets, 0 of 50,711 released cells moved, 0 spares moved by the
       legalizer, farthest spare 44.8 um from its centre
     -

The tie nets were routed on Metal1 and Metal2 with every other net held,
and the tie-layer check passed. The cluster centres are those of release
1.3, since the grade's macros and regions are revision 3's.

The tie cells sit next to their loads: over the 175 tie nets the farthest
load lies a median of 12.7 um and at most 47.7 um from its tie cell, and
the pins' bounding box is at most 53.5 um across its two sides. The routed
length is a median of 26.0 um, and 18 nets exceed 100 um, the longest
193.5 um (``spare_centre_1_tie_low_1``, 36.3 um on its bounding box). The
long ones are detours of the router, not of placement. A tie net may use
only Metal1 and Metal2, and every released wire is held, so a net whose
loads lie in different rows under released Metal2 goes round it. In the
spare layout of release 1.3 the same figures were 14.1 and 59.6 um from
tie to load, a median routed length of 37.0 um and 17 nets over 100 um, the
longest 357.7 um on a 22.9 um bounding box. Moving the tie cells would not
shorten these detours, and routing the ties on Metal3 would break the
tie-layer rule, so they are left as they are.

Final layout
------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Grade
   * - Setup, slow, func (flow)
     - +0.471 ns, TNS 0
   * - Hold, fast, func (flow)
     - +0.102 ns
   * - Setup and hold, shift
     - +5.740 ns and +0.102 ns
   * - Hold buffers
     - 1,677 cells, 12,586 um2, 1.55% of the cell area
   * - Routed utilization without fill
     - 62.03% (810,511 um2 of cells, spares not counted)
   * - Spare cells
     - 665 cells, 7,684 um2
   * - Rows filled
     - every row, 0 um2 empty
   * - Scan flush, reset-known check
     - SCAN FLUSH PASS (8 chains), RESET KNOWN PASS

The sign-off run is in the runs table (``README.rst``) and
``signoff.csv``.
