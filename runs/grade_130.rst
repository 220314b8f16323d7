130 MHz grade layout
====================

The grade is revision 3's RTL laid out afresh with a 7.692 ns core clock on
revision 3's outline, pins and pin order (``make g130-final``,
``flow/grade.mk``). Every stage script of the release runs with the
grade's settings (``flow/level_130.tcl``), which name
``constraints/func_130.sdc`` as the functional SDC. The grade adds four
stages of its own:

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

Reset tree nets and crosstalk (release 1.5)
-------------------------------------------

Release 1.4 held the tree nets from repair but left the tree buffers free.
Timing repair then took 211 of the 233 tree buffers down to
``sg13g2_buf_1``, and the router's crosstalk estimate warned on tree nets at
every stage after the reset stage. A glitch on an asynchronous reset net
clears registers in mid-dataset, so release 1.5 changes the grade's reset
stage. Every other stage and the released builds are unchanged.

Reading the estimate
~~~~~~~~~~~~~~~~~~~~

No command reports the estimate for each net. Repair's crosstalk warning
gives a count and the worst net alone, and prints a given text only once in
a session (``tools/log_excerpts.rst``). We read it one net at a time on a copy of the
database: every tree net held, the warning names the worst net, that net's
loads are taken off in a trial, and the next repair names the next one,
until nothing is named. The lowest figure ever named was 0.62 of the supply.

Repair acts on an ordinary net below that. We freed one tree net at a time,
with every other tree net held, and ran the routing stage's slew and load
repair in a trial. On release 1.4's ECO stage it buffered 10 tree nets, of
which 4 were named (0.62 to 0.73) and 6 read under 0.62, where the estimate
is not printed. The level at which repair acts on an ordinary reset net is
therefore below 0.62 and cannot be read as a number, so repair's own
decision is the test in the tables below. From the extracted SPEF we also
give each net's coupling capacitance against its total
(``report_net_couplings``).

The estimate does not follow the spacing of the wires:

- With the tree routed at double width and spacing, the extracted coupling
  of every tree net fell below 0.4 fF, but the worst named figure stayed at
  0.73 to 0.76.
- Assigning or removing the rule in a session, and scaling the SPEF's
  couplings from 0.5 to 3 times, moved the worst figure by 0.02 at most.
- Moving one tree buffer by 300 um in a session moved it by 0.03.
- With every tree buffer of release 1.4's ECO database swapped to
  ``sg13g2_buf_4``, ``buf_8`` or ``buf_16``, repair acted on 6, 3 or 1 tree
  nets. The strength of the driver and the input capacitance of the loads
  count.

Cause
~~~~~

Repair acted on the nets that were long for their driver. All 10 had at
least 370 um of wire, and 8 of them were driven by ``sg13g2_buf_2`` or
``buf_4``. Part of the length came from the legalizer at stitching, which
moved tree buffers out of the full channels between macros, with the
stage's tie cells and repair buffers added there. In release 1.4 it moved
five tree buffers by 169 to 193 um, and in our first trial with
``sg13g2_buf_16`` it moved ``reset_core_L2_12`` 605 um, to the far side of
a macro.

Fix
~~~

The reset stage (``flow/reset_tree.tcl``) now does the following:

- Every tree buffer is ``sg13g2_buf_16``, the strongest that is not barred.
- The mux drives one root buffer beside it. The first-level buffers stand
  halfway between the root and the middle of what they drive, or beside the
  root where there are only two of them.
- A leaf whose loads span more than 300 um in x and y together is cut in
  halves until each part spans no more or holds one load, and the leaf
  buffer drives a buffer at the middle of each part.
- The tree nets, the muxes and the tree buffers are ``dont_touch``.
- Every tree net has the rule ``reset_tree``, twice the width and spacing of
  each layer.
- A mux input on a port's net moves behind a buffer of its own
  (``reset_apb_port``), since a port net with a ``dont_touch`` load gets no
  port buffer. Without it sign-off failed ``port_buffers`` on ``presetn``.
- The stage legalizes the design and locks the tree buffers, so that no
  later stage moves them.

The reset-tree check needed no change. The check's self-test still fails on
both bad copies.

Estimate on the tree nets
~~~~~~~~~~~~~~~~~~~~~~~~~

The table lists every tree net that was named or that repair acted on in
any of the four readings, with its driver, routed length and coupling share.
The ECO stage is read with its extracted wires, the final layout with the
final extraction and fill.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - Net
     - 1.4, ECO stage
     - 1.4, final
     - 1.5, ECO stage
     - 1.5, final
   * - ``_08087_`` (core mux)
     - ``mux2_2``, 538 um, 0.003, repaired
     - repaired
     - 7 um, not repaired
     - not repaired
   * - ``reset_core_L1_4_net``
     - ``buf_8``, 831 um, 0.070, repaired
     - repaired
     - ``buf_16``, 1,528 um, 0.000, not repaired
     - not repaired
   * - ``reset_core_L2_4_net``
     - ``buf_2``, 370 um, 0.065, repaired
     - repaired
     - ``buf_16``, 513 um, 0.000, not repaired
     - not repaired
   * - ``reset_core_L2_10_net``
     - ``buf_2``, 411 um, 0.218, repaired
     - not repaired
     - ``buf_16``, 646 um, 0.000, not repaired
     - not repaired
   * - ``reset_core_L2_11_net``
     - ``buf_2``, 1,012 um, 0.121, 0.71, repaired
     - 0.70, repaired
     - ``buf_16``, 835 um, 0.000, not repaired
     - not repaired
   * - ``reset_core_L2_12_net``
     - ``buf_4``, 1,528 um, 0.089, 0.73, repaired
     - 0.73, repaired
     - ``buf_16``, 1,308 um, 0.000, not repaired
     - not repaired
   * - ``reset_core_L2_23_net``
     - ``buf_2``, 457 um, 0.038, repaired
     - repaired
     - ``buf_16``, 600 um, 0.000, not repaired
     - not repaired
   * - ``reset_core_L3_78_net``
     - ``buf_4``, 982 um, 0.252, 0.62, repaired
     - repaired
     - ``buf_16``, 1,017 um, 0.000, not repaired
     - not repaired
   * - ``reset_core_L3_81_net``
     - ``buf_4``, 747 um, 0.031, repaired
     - not repaired
     - ``buf_16``, 703 um, 0.000, not repaired
     - not repaired
   * - ``reset_core_L3_193_net``
     - ``buf_4``, 1,482 um, 0.092, 0.66, repaired
     - 0.66, repaired
     - ``buf_16``, 1,214 um, 0.000, repaired
     - repaired
   * - Every other tree net
     - 225 nets, none named or repaired, coupling share up to 0.503
     - 227 nets, none named or repaired
     - 246 nets, none named or repaired, coupling share up to 0.016
     - 246 nets, none named or repaired

A figure such as 0.73 is the named estimate, as a share of the supply. A net
without one read under 0.62. The sums by reading are:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Reading
     - Reset nets
     - Named, worst
     - Repaired
   * - 1.4, ECO stage
     - 235
     - 4, 0.73 on ``reset_core_L2_12_net``
     - 10
   * - 1.4, final
     - 235
     - 3, 0.73 on ``reset_core_L2_12_net``
     - 8
   * - 1.5, ECO stage
     - 256
     - none
     - 1
   * - 1.5, final
     - 256
     - none
     - 1
   * - Revision 3, final
     - 292
     - none
     - none

The warnings of the stages themselves went as follows:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Stage
     - 1.4
     - 1.5
   * - stitching
     - 18 nets, 0.75 on ``reset_core_L1_2_net``
     - none
   * - clock tree and repair
     - 11 nets, 0.76 on ``reset_core_L2_12_net``
     - none
   * - global routing and repair
     - 6 nets, 0.74 on ``reset_core_L2_11_net``
     - none
   * - ECO stage, extracted
     - 4 nets, 0.73 on ``reset_core_L2_12_net``
     - none
   * - electrical, extracted
     - 4 nets, 0.73 on ``reset_core_L2_12_net``
     - none

Revision 3's reset nets were ordinary nets, so repair buffered them as it
went. On its final database none of its 292 reset nets is named or
repaired. The longest is 429 um, and their coupling share is up to 0.577
(median 0.156). The price is the long chains of small buffers, mostly
``sg13g2_buf_1`` (204) and ``buf_2`` (75).

One grade net was still over the level in the first recording of release
1.5. ``reset_core_L3_193`` is a leaf of seven loads in three far parts, so
its own net runs 1,214 um to three part buffers. A part limit of 200 um
cleared it in one trial but left two other part nets over the level, whose
loads lay on both sides of a macro. Its coupling on the extracted wires is
0.00 fF, and the warning does not name it. The section "Every tree net
under the level" below changes the flow so that no tree net is over it.

Buffer sizes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Tree
     - 1.4, chosen and final
     - 1.5, chosen and final
   * - Core
     - 214 ``buf_2``, 6 ``buf_4``, 2 ``buf_8``, then 202 ``buf_1``, 13
       ``buf_2``, 6 ``buf_4``, 1 ``buf_8``
     - 242 ``buf_16`` (1 root, 4, 25, 193 and 19 part buffers), unchanged
   * - APB
     - 11 ``buf_2``, then 9 ``buf_1``, 2 ``buf_2``
     - 12 ``buf_16`` (1 root, 2, 9), unchanged
   * - Muxes
     - core ``mux2_2``, APB ``mux2_2`` then ``mux2_1``
     - core ``mux2_2``, APB ``mux2_1``, unchanged

Figures that moved
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - 1.4
     - 1.5
   * - Setup, slow, func (flow)
     - +0.471 ns
     - +0.238 ns
   * - Hold, fast, func (flow)
     - +0.102 ns
     - +0.096 ns
   * - Setup and hold, shift
     - +5.740 ns and +0.102 ns
     - +5.785 ns and +0.096 ns
   * - Core recovery, slow and fast
     - +4.756 ns, +6.393 ns
     - +5.325 ns, +6.472 ns
   * - Core removal, slow and fast
     - +1.526 ns, +0.549 ns
     - +1.151 ns, +0.443 ns
   * - APB recovery, slow and fast
     - +18.322 ns, +19.175 ns
     - +18.392 ns, +19.134 ns
   * - APB removal, slow and fast
     - +0.990 ns, +0.358 ns
     - +1.064 ns, +0.438 ns
   * - Power (sign-off)
     - 78.87 mW, 11.51 mW of it clock
     - 78.70 mW, 11.44 mW of it clock
   * - Placed cells, cell area (sign-off)
     - 51,366, 818,205 um2
     - 51,689, 828,843 um2
   * - Hold buffers
     - 1,677 cells, 12,586 um2, 1.55%
     - 1,256 cells, 9,477 um2, 1.15%
   * - Routed utilization without fill
     - 62.03%
     - 62.85%
   * - Core tree, levels, in series
     - 3 (4/25/193), 3
     - 5 (1/4/25/193/19), 4 to 5
   * - APB tree, levels, in series
     - 2 (2/9), 2
     - 3 (1/2/9), 3
   * - Core insertion delay, skew (stitched, estimate)
     - 1.645 ns, 0.848 ns
     - 1.165 ns, 0.404 ns
   * - APB insertion delay, skew (stitched, estimate)
     - 0.435 ns, 0.062 ns
     - 0.506 ns, 0.011 ns
   * - Core insertion delay, skew (final, extracted)
     - 1.457 ns, 0.575 ns
     - 1.232 ns, 0.509 ns
   * - APB insertion delay, skew (final, extracted)
     - 0.548 ns, 0.137 ns
     - 0.530 ns, 0.034 ns

Recovery and removal are the worst from each synchronizer's clock pin on
the final layout's extracted wires. The worst setup path moved to
``u_verify.c7_start1``, away from the reset trees. Its slack varied from
+0.24 to +0.65 ns between our layouts of nearly the same trees, so we take
it as the draw of this layout, not as a cost of the trees.

Sign-off
~~~~~~~~

The grade's own checks (``make g130-checks check-selftest-130``) passed, and
``make g130-equiv`` proved the stitched netlist. Sign-off ran on 6 cores in
27 minutes, and every design check passed:

::

    FAIL  lock         2 of 3 items passed, 3 s
            fail files: 1 of 140 locked files are missing or changed: signoff/hebe_hre_lp.limits.toml
    PASS  electrical   19 of 19 items passed, 555 s
    PASS  slack        39 of 39 items passed, 558 s
    PASS  drc          3 of 3 items passed, 1434 s
    PASS  lvs          11 of 11 items passed, 1256 s
    FAIL  record       16 of 17 items passed, 0 s
            fail setup_slack_ns: 0.23786, recorded as 0.47187 (within 0.154)
    SIGNOFF FAIL hebe_hre_130 (not signed off): 29 passed; failed: lock, record; not applicable: rebuilt, levels, faults

Lock failed because the work tree of this run predated the low-power
layout's limits file, which the lock now lists, and record because
``signoff.csv`` still held release 1.4's setup slack. In the release 1.5
run on a clean clone (``release.rst``) the same layout, byte for byte,
ended ``SIGNOFF PASS hebe_hre_130: 30 passed`` with its record written, and
passed the release bars.

Worst endpoints
~~~~~~~~~~~~~~~

``make worst-paths`` (``flow/worst_paths.mk``) writes
``final/worst_paths.txt`` for the final layout in ``BUILD_DIR``, one corner a
session, and ``make g130-final`` runs it on the grade. The unit is the
endpoint's top-level instance.

.. list-table::
   :header-rows: 1
   :widths: 8 14 18 60

   * - Rank
     - Setup, slow
     - Unit
     - Endpoint
   * - 1
     - +0.238 ns
     - ``u_verify``
     - ``u_verify.c7_start1$_DFF_P_/D``
   * - 2
     - +0.416 ns
     - ``u_hash``
     - ``u_hash.bank_pos[0][11]$_DFF_P_/D``
   * - 3
     - +0.470 ns
     - ``hist3``
     - ``hist3.u_macro/A_MEN``
   * - 4
     - +0.480 ns
     - ``hist3``
     - ``hist3.u_macro/A_WEN``
   * - 5
     - +0.560 ns
     - ``u_rebuild``
     - ``u_rebuild.u_unpack.window[72]$_DFF_PP0_/D``
   * - 6
     - +0.562 ns
     - ``u_rebuild``
     - ``u_rebuild.u_fifo.rdbk_tready$_DFF_PP0_/D``
   * - 7
     - +0.575 ns
     - ``u_rebuild``
     - ``u_rebuild.u_unpack.window[54]$_DFF_PP0_/D``
   * - 8
     - +0.589 ns
     - ``u_verify``
     - ``u_verify.g_slot[2].u_slot.c6_near_match[1]$_DFF_P_/D``
   * - 9
     - +0.600 ns
     - ``u_rebuild``
     - ``u_rebuild.u_unpack.window[81]$_DFF_PP0_/D``
   * - 10
     - +0.602 ns
     - ``u_rebuild``
     - ``u_rebuild.u_out.words[2][15]$_DFFE_PP_/D``

.. list-table::
   :header-rows: 1
   :widths: 8 14 18 60

   * - Rank
     - Hold, fast
     - Unit
     - Endpoint
   * - 1
     - +0.096 ns
     - ``u_hash``
     - ``u_hash.u_bank0.read_check[2]$_DFF_P_/D``
   * - 2
     - +0.098 ns
     - ``u_hash``
     - ``u_hash.u_bank0.write_check[3]$_DFF_P_/D``
   * - 3
     - +0.100 ns
     - ``u_align``
     - ``u_align.beat_data[31]$_DFFE_PP_/D``
   * - 4
     - +0.102 ns
     - ``u_rebuild``
     - ``u_rebuild.u_fifo.rdbk_stage_a_din[11]$_DFFE_PP_/D``
   * - 5
     - +0.103 ns
     - ``u_hash``
     - ``u_hash.u_bank1.read_check[4]$_DFF_P_/D``

Every tree net under the level (release 1.5, second recording)
--------------------------------------------------------------

The first recording of release 1.5 (``f024e50``) left tree nets over the
level at which repair acts on an ordinary net. A check of its own now reads
every tree net of a final layout alone (``make reset-crosstalk``,
``flow/checks/reset_crosstalk.tcl``): with every tree net held, one net is
freed in a trial, slew and load repair runs on the extracted wires, and the
trial is taken back. The net is over the level when repair's count of nets
ahead of set or reset pins that neighbours could flip rises above the count
with every tree net held. It reads each net with one repair, about 80 s for
a layout. On the layouts of ``f024e50`` it gave:

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Layout (``f024e50``)
     - Tree nets
     - Over the level
   * - 130 MHz grade
     - 256
     - 1: ``reset_core_L3_193_net`` (three part buffers, 1,214 um)
   * - Low-power layout
     - 264
     - 4: ``reset_core_L3_85_net`` (two part buffers, 1,092 um),
       ``reset_core_L4_1_net`` (three flops, 1,088 um),
       ``reset_core_L4_4_net`` (four flops, 852 um) and the APB mux output
       ``_25953_`` (``sg13g2_mux2_1`` to its root buffer, 388 um)

The low-power layout's run record of that recording named one net, since
repair's warning names only the worst held net.

Cause
~~~~~

- Timing repair moves registers after the reset stage. ``reset_core_L4_1``
  drove three flops within 300 um when the stage built it; on the final
  layout they stood 1,088 um of wire apart (``u_hash.u_bank3.last_valid``,
  ``u_hash.u_bank3.use_last``, ``u_rebuild.u_out.head_wait[1][4]``).
- Stitching moved the low-power layout's APB mux from (24.96, 771.12) to
  (56.64, 472.50) while its root buffer stayed locked beside the old place.
- Leaves whose loads fall in far parts drive part buffers far apart
  (``reset_core_L3_193``, ``reset_core_L3_85``).

The count does not follow a rule of length, loads or macros that we could
use in its place. On the low-power layout of ``f024e50``,
``reset_core_L2_12_net`` (eight ``buf_16`` loads, 2,335 um) read under the
level and ``reset_core_L3_85_net`` (two, 1,092 um) over it, while
``reset_core_L3_192_net`` (three, 1,083 um) read under; neither
``reset_core_L3_85_net`` nor ``reset_core_L4_1_net`` runs over a macro.
Read with wires estimated from placement, the same database put none of the
four nets over. The flow therefore reads the count itself, on extracted
wires.

Fix
~~~

- The reset stage locks both reset muxes with the tree buffers.
- The electrical stage (``flow/grade_electrical.tcl``) reads every tree net
  on the ECO stage's extracted wires (``flow/reset_nets.tcl``; the stage
  frees a group of nets at once and halves it while its count rises, so a
  clean reading takes one repair). A net over the level is changed in the
  first of these ways that applies: a mux output net gets its root buffer
  beside the mux, and a buffer with one load stands beside it; the load
  farthest from the others moves to a net of the same tree and depth whose
  driver stands nearer to it, which adds no load upstream and no buffer in
  series; a second buffer of the driver's size on the driver's input takes
  the loads on one side; where the input net is full, the far load moves to
  the nearest driver of its depth with room. A net that was ever over the
  level takes no load. Each round is legalized, routed and extracted in the
  session before the next reading, up to six rounds, and the stage fails if
  nets are still over. Its repair then runs on that extraction.
- The check above runs on each final layout (``make g130-final``, ``make
  lp-final``) and fails on any net over the level. ``make
  check-selftest-crosstalk-130`` and ``check-selftest-crosstalk-lp`` give
  the longest tree net's driver the weakest buffer in a copy of the final
  database and expect the check to name that net.

Two trials did not serve. Cutting every net over the level by a second
buffer lengthened the input net each time: on the grade, after four rounds
the root net (seven loads, 2,378 um) and then the core mux output were
over. Reading and cutting at the reset stage, on wires estimated from
placement, took about four minutes a reading and, as above, does not
foretell the final layout. In one layout a far load moved to a driver of
the other tree; the move now keeps to the load's own tree, and the
reset-tree check would have failed such a layout against the synthesis
netlist.

Rounds
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Layout
     - Reading
     - Nets over the level and the change
   * - Grade
     - 1
     - ``reset_core_L1_2_net`` (six loads, 2,072 um): ``reset_core_L2_7``
       moved to ``reset_core_L1_1_net`` (538 um from its driver, 553 from
       its own); ``reset_core_L3_78_net`` (seven, 1,121 um):
       ``u_hash.u_clear.clr_busy`` moved to ``reset_core_L3_73_net`` (34
       um, 181)
   * - Grade
     - 2
     - ``reset_core_L3_193_net`` (three, 1,131 um): ``reset_core_L4_19`` to
       ``reset_core_L3_191_net`` (469 um, 415: no nearer driver had room and the
       input net was full)
   * - Grade
     - 3
     - ``reset_core_L3_191_net`` (three, 1,423 um): ``reset_core_L4_19`` to
       ``reset_core_L3_176_net`` (650 um, 469)
   * - Grade
     - 4
     - none
   * - Low-power
     - 1
     - ``reset_core_L3_85_net`` (two, 1,092 um): ``reset_core_L4_1`` to
       ``reset_core_L3_80_net`` (35 um, 188); ``reset_core_L3_192_net``
       (three, 1,120 um): ``reset_core_L4_23`` to ``reset_core_L3_187_net``
       (72 um, 464); ``reset_core_L4_1_net`` (three, 1,157 um):
       ``u_hash.u_bank3.use_last`` to ``reset_core_L4_8_net`` (71 um, 185)
   * - Low-power
     - 2
     - ``reset_core_L3_187_net`` (eight, 1,235 um):
       ``u_packer.queue_count[4]`` to ``reset_core_L3_182_net`` (45 um,
       204); ``reset_core_L4_4_net`` (four, 746 um):
       ``u_rebuild.u_out.head_wait[2][4]`` to ``reset_core_L4_3_net`` (41
       um, 167)
   * - Low-power
     - 3
     - ``reset_core_L3_187_net`` (seven, 1,113 um): ``reset_core_L4_23`` to
       ``reset_core_L3_189_net`` (128 um, 72)
   * - Low-power
     - 4
     - ``reset_core_L3_187_net`` (six, 1,063 um):
       ``u_packer.u_out_fifo.stored[4]`` to ``reset_core_L3_183_net`` (69
       um, 187)
   * - Low-power
     - 5
     - none

No buffer was added and no load gained a buffer in series. The moves used
the spare load of some leaves: 2 of the grade's 193 leaf nets and 4 of the
low-power layout's now carry 8 loads, the fanout limit; every other leaf
keeps at least one spare load.

On the final layouts the check read ``reset tree nets: 256 read, 0 over``
(grade) and ``264 read, 0 over`` (low-power layout), and the reset-tree
check passed on both:

::

    core reset: mux _42168_, 1347 loads, 1347 in synthesis, 5 levels of 1/4/25/193/19 buffers, 4 to 5 in series
    core reset: insertion delay 1.117 ns, skew 0.357 ns at the slow corner, extracted wires
    apb reset: mux _63476_, 59 loads, 59 in synthesis, 3 levels of 1/2/9 buffers, 3 to 3 in series
    apb reset: insertion delay 0.506 ns, skew 0.020 ns at the slow corner, extracted wires

    core reset: mux _38282_, 1347 loads, 1347 in synthesis, 5 levels of 1/4/25/193/27 buffers, 4 to 5 in series
    core reset: insertion delay 1.506 ns, skew 0.760 ns at the slow corner, extracted wires
    apb reset: mux _55749_, 59 loads, 59 in synthesis, 3 levels of 1/2/9 buffers, 3 to 3 in series
    apb reset: insertion delay 0.512 ns, skew 0.015 ns at the slow corner, extracted wires

Worst endpoints of the second recording
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make worst-paths`` on the grade's final layout, functional mode (the
tables above are the first recording's):

::

    worst max slow  1 +0.377 u_verify       u_verify.c7_start1$_DFF_P_/D
    worst max slow  2 +0.637 u_rebuild      u_rebuild.u_fifo.rdbk_tready$_DFF_PP0_/D
    worst max slow  3 +0.643 u_rebuild      u_rebuild.u_unpack.window[81]$_DFF_PP0_/D
    worst max slow  4 +0.647 u_rebuild      u_rebuild.u_unpack.window[95]$_DFF_PP0_/D
    worst max slow  5 +0.650 u_rebuild      u_rebuild.u_unpack.window[86]$_DFF_PP0_/D
    worst max slow  6 +0.661 u_rebuild      u_rebuild.u_unpack.window[53]$_DFF_PP0_/D
    worst max slow  7 +0.669 hist3          hist3.u_macro/A_MEN
    worst max slow  8 +0.670 u_rebuild      u_rebuild.u_unpack.window[51]$_DFF_PP0_/D
    worst max slow  9 +0.670 u_rebuild      u_rebuild.u_unpack.window[54]$_DFF_PP0_/D
    worst max slow 10 +0.674 u_rebuild      u_rebuild.u_unpack.window[72]$_DFF_PP0_/D
    worst min fast  1 +0.098 u_align        u_align.beat_data[26]$_DFFE_PP_/D
    worst min fast  2 +0.101 u_rebuild      u_rebuild.u_fifo.rdbk_stage_a_din[31]$_DFFE_PP_/D
    worst min fast  3 +0.103 u_rebuild      u_rebuild.u_fifo.rdbk_stage_a_din[29]$_DFFE_PP_/D
    worst min fast  4 +0.103 u_align        u_align.p0_pos[9]$_DFFE_PP0P_/SCD
    worst min fast  5 +0.105 u_rebuild      u_rebuild.u_fifo.rdbk_stage_a_din[0]$_DFFE_PP_/D

Figures that moved in the second recording
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade ended ``SIGNOFF PASS hebe_hre_130: 30 passed`` in ``make
signoff`` on a clean clone of ``33eee1f`` and 31 at the release bars on
``cf892f0`` (``release.rst``). Sign-off figures are from that run; recovery and removal of the trees are the worst from
each synchronizer's clock pin on the final layout's extracted wires, one
corner a session.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - First recording (``e6154b4``)
     - Second recording (``33eee1f``)
   * - Setup, slow, func; shift
     - +0.238 ns; +5.784 ns
     - +0.378 ns; +5.611 ns
   * - Hold, fast
     - +0.096 ns
     - +0.100 ns
   * - Core recovery, slow and fast
     - +5.325 ns, +6.472 ns
     - +5.411 ns, +6.518 ns
   * - Core removal, slow and fast
     - +1.151 ns, +0.443 ns
     - +1.170 ns, +0.445 ns
   * - APB recovery, slow and fast
     - +18.392 ns, +19.134 ns
     - +18.376 ns, +19.140 ns
   * - APB removal, slow and fast
     - +1.064 ns, +0.438 ns
     - +1.092 ns, +0.443 ns
   * - Core insertion delay, skew (final, extracted)
     - 1.232 ns, 0.509 ns
     - 1.117 ns, 0.357 ns
   * - APB insertion delay, skew (final, extracted)
     - 0.530 ns, 0.034 ns
     - 0.506 ns, 0.020 ns
   * - Power (sign-off)
     - 78.70 mW, 11.44 mW of it clock
     - 78.84 mW, 11.31 mW of it clock
   * - Cell area (sign-off)
     - 828,843 um2
     - 832,835 um2
   * - Hold buffers
     - 1,256 cells, 1.15%
     - 1,770 cells, 1.65%
   * - Routed utilization without fill
     - 62.85%
     - 63.15%

The reset stage's lock on the muxes changed where stitching legalized the
cells around them, so the whole layout is a new draw from there on; the
worst setup endpoint stays ``u_verify.c7_start1``. The hold buffers rose by
514 cells on that draw; they stay far under the 8% limit.
