Compact layout
==============

The compact layout is the low-power layout's function and synthesis laid
out on an outline of its own at 56% starting utilization, with revision
3's pins in revision 3's order and a trunk of strong buffers in the clock
tree (``make compact-final``, ``flow/compact.mk``). It runs the low-power
layout's stages at 8.696 ns in ``build/compact`` and the spare stage and
finish in ``build/compact_spare``. The settings that differ from the
low-power layout's are in ``flow/level_compact.tcl``: the outline and
channels, the pin file, the spare plan's port areas and the tree builder's
trunk options. The sources are patched and synthesized in the compact
layout's own folder, and the netlist came out byte for byte as the
low-power layout's (``cmp`` of the two ``synth/hebe_hre.v``).

Figures below are from the working build on the commits of this record
unless a run names its own. Sign-off is ``signoff run -j 8
signoff/hebe_hre_compact.toml`` on that build. The release 1.6 build of
``e8ea27b`` made the same final DEF, byte for byte, and its sign-off run
read the same figures (``release.rst``).

Outline and floorplan
---------------------

The outline comes from 56% on the low-power scan netlist (691,818 um2 of
cells, 1,071,433 um2 of SRAM) at 1.45:1, drawn on the site grid. The
derivation and the channels that give up the height are in the
specification, Compact layout. The floorplan and the placement trial read:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Low-power layout
     - Compact layout
   * - Die, core
     - 2,515,178 um2; 1,823.52 x 1,304.10 um
     - 2,443,329 um2; 1,827.84 x 1,262.52 um
   * - Starting utilization (floorplan, utilization check)
     - 52.95%
     - 55.96%
   * - Pair channels, gap, south channel
     - 100, 20, 316.5 um
     - 92, 10, 300.9 um
   * - Centre column, stitched placement
     - 56.0% of 320,866 um2
     - 59.3% of 313,207 um2
   * - South region
     - 55.4% of 676,508 um2
     - 58.3% of 650,346 um2
   * - Pair channels
     - 39.7% to 43.0% of 70,283 um2
     - 41.2% to 41.9% of 64,660 um2
   * - Worst setup slack after placement, estimated wires
     - +0.807 ns
     - +1.039 ns
   * - Port front regions (cells, density)
     - as revision 3's pins
     - north 113 (8%), readback 127 (10%), compressed 191 (16%)

The floorplan check passed on the placement trial (floorplan and scan
targets met), with every region at 60% or less. The placement picture
shows the port front regions (grey boxes at the north and south pins), the
rooms kept for the 35 spare clusters (dark red) and the power stripes:

.. image:: ../doc/placement_compact.png
   :width: 600
   :alt: Compact layout after placement and stitching, with port regions and spare rooms

 Placement moved cells out
of the south region into the centre column against the estimate of the
specification (57.6% and 57.4% with the low-power layout's cells), which
leaves the centre column 0.7 points under its budget. The layout picture
below is the final layout.

.. image:: ../doc/layout_compact.png
   :width: 600
   :alt: Compact layout, hash banks west, history copies east, staging FIFOs on the south edge

Pins
----

``flow/pins_compact.py`` writes ``flow/pins_compact.tcl`` from revision
3's pin list (``make compact-pins``): host and south pins +1.92 um with the
centre column, APB pins and pclk -14.70 um to the middle of the lower west
pair channel (691.32 to 761.04 um in a channel of 680.29 to 772.29 um),
scan pins scaled into the south channel (252.84 to 521.64 um). Sign-off's
frozen check against revision 3's final DEF found 0 changes of ports and
0 of pin order. The floorplan check found every pin on its edge and the
south pins in the order readback, clock and reset, compressed.

Clock trunk
-----------

The first trial that reached a clock tree took the stitched placement of
the compact outline through the clock stage with each set of tree cells
(``flow/cts.tcl`` in a folder of its own), and read the arrival at the port
registers with the clock arrival check on wires estimated from placement.
Trial 0 is the low-power layout's tree. Arrivals are late at the slow
corner and early at the fast corner, in ns. The cell counts are the tree
builder's buffers; the SRAM branch and the roots add 7 ``sg13g2_buf_16``
to each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 10 10 14 16

   * - Trial
     - Tree cells (root, trunk, clusters)
     - clk
     - pclk
     - clk fast
     - Latency, skew (ps)
     - Buffers
   * - 0
     - ``buf_2``, ``buf_4``, builder's choice
     - 3.206
     - 1.701
     - 1.149
     - 2,926-2,999, 73
     - 1,536 ``buf_2``, 700 ``buf_4``
   * - 2
     - ``buf_16``; ``buf_8``; ``buf_2``, ``buf_4``
     - 2.104
     - 1.034
     - 0.778
     - 1,781-1,905, 124
     - 38 ``buf_16``, 360 ``buf_8``, 129 ``buf_4``, 1,481 ``buf_2``
   * - 3
     - as 2, clusters ``buf_4`` only
     - 2.069
     - 1.144
     - 0.754
     - 1,753-1,859, 106
     - 35 ``buf_16``, 322 ``buf_8``, 1,127 ``buf_4``
   * - 4
     - ``buf_16``; ``buf_16``; ``buf_2``, ``buf_4``
     - 1.940
     - 1.061
     - 0.731
     - 1,590-1,737, 147
     - 289 ``buf_16``, 568 ``buf_4``, 660 ``buf_2``
   * - 5
     - as 2, slew aim 250 ps
     - 1.970
     - 1.056
     - 0.700
     - 1,594-1,841, 247
     - 36 ``buf_16``, 286 ``buf_8``, 31 ``buf_4``, 1,093 ``buf_2``
   * - 6
     - as 2, at most 400 um between tree cells
     - 2.546
     - 1.034
     - 0.917
     - 2,178-2,321, 143
     - 37 ``buf_16``, 362 ``buf_8``, 567 ``buf_4``, 664 ``buf_2``
   * - 7
     - ``buf_16``; ``buf_8`` or ``buf_16`` by wire; ``buf_2``, ``buf_4``
     - 1.963
     - 1.043
     - 0.742
     - 1,670-1,789, 119
     - 60 ``buf_16``, 238 ``buf_8``, 899 ``buf_4``, 224 ``buf_2``
   * - 8
     - as 2, at most 250 um between tree cells
     - 2.743
     - 1.132
     - 0.996
     - 2,430-2,610, 179
     - 34 ``buf_16``, 494 ``buf_8``, 888 ``buf_4``, 245 ``buf_2``

The low-power tree's trunk ran 20 levels of ``buf_2`` and ``buf_4`` from
the clock pin to the last leaves. A trunk of ``buf_8`` took clk's arrival
from 3.21 to 2.10 ns, and one of ``buf_16`` alone to 1.94 ns for 289
``buf_16``, which would spend about 3.6 mW. Trial 7 lets the builder pick
``buf_8`` or ``buf_16`` by the wire each drives, and reached 1.96 ns with
60 ``buf_16`` and 238 ``buf_8``. A tighter distance between tree cells
(trials 6 and 8) added levels, and a slower slew aim (trial 5) doubled the
skew. Letting the tree builder copy the clock gates on trial 7 changed
nothing. Trial 7's cells are the layout's.

The final layout's tree, by sign-off's power on the workload at the typical
corner (``flow/power_breakdown.py``), against the low-power layout's in
the second recording of release 1.5:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Clock cells
     - Low-power layout
     - Compact layout
   * - ``sg13g2_buf_16``
     - 7, 0.257 mW
     - 67, 0.882 mW
   * - ``sg13g2_buf_8``
     - none
     - 238, 2.263 mW
   * - ``sg13g2_buf_4``
     - 881, 6.058 mW
     - 899, 4.710 mW
   * - ``sg13g2_buf_2``
     - 919, 1.054 mW
     - 224, 0.119 mW
   * - Register and coarse gates (``sg13g2_slgcp_1``)
     - 50, 0.092 mW
     - 50, 0.099 mW
   * - Clock network
     - 7.462 mW
     - 8.073 mW
   * - Levels from the clk pin to the last leaf
     - 20 (leaf levels 14 to 20)
     - 11 (leaf levels 9 to 11)

By level from the clk pin, the compact tree spends 1.85 mW in levels 1 to
8 (the trunk to the coarse gates, the register gates and the cluster
roots, ``buf_8`` and ``buf_16``) and 6.11 mW in levels 9 to 11, where the
leaves sit. The low-power tree spent 1.16 mW in levels 1 to 13 and 6.24 mW
in levels 14 to 20. The ``buf_4`` leaves drive 6.6 sinks each where the
low-power tree's drove 4.3, so the leaf levels cost a little less, and the
trunk 0.69 mW more. pclk's tree takes 0.11 mW. The clock network takes
0.61 mW more in all.

Clock arrival at the port registers
-----------------------------------

``flow/checks/clock_arrival.tcl`` (``make clock-arrival`` in
``build/compact_spare``, run by ``make compact-final``) reads the final
layout with its extracted wires, one corner a session, and finds the
registers that a stream or APB port reaches or that drive one (SRAMs
left out). It gives the earliest and latest arrival of each clock and
fails when the latest late arrival at the slow corner is over the level's
goal, unless the goal stands in ``signoff/pending``, where it reports the
miss as open. On the low-power layout's final database, read with the
compact layout's goals, it gave clk 3.333 ns and pclk 1.273 ns (the views
gave 3.249 and 1.213 ns at the register nearest the mean).

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Clock, corner
     - Goal
     - Low-power layout
     - Compact layout
   * - clk, late at the slow corner
     - 2.0 ns
     - 3.333 ns
     - 1.878 ns
   * - pclk, late at the slow corner
     - 0.8 ns
     - 1.273 ns
     - 1.039 ns (open)
   * - clk, early at the fast corner
     -
     - 1.128 ns
     - 0.704 ns
   * - pclk, early at the fast corner
     -
     - 0.420 ns
     - 0.385 ns

The check failed as it should on a copy of the final layout whose 280
trunk buffers were all made ``sg13g2_buf_1`` (``flow/checks/weak_trunk.tcl``,
``make check-selftest-compact``): clk 4.355 ns, over the goal.

The pclk goal is missed after three trunk builds (trials 2, 4 and 7: 1.034,
1.061 and 1.043 ns on estimated wires, 1.039 ns on the final layout). The
APB side's register gates set the floor: the worst pclk port registers
(the write link's held request data, and the snapshot that drives
``apb_prdata``) sit below a gate, and the snapshot gate's 208 flops need
26 leaf buffers, so two buffer levels below the gate. Pin, root buffer,
gate and two levels take about 0.75 ns at the slow corner before any trunk
wire, and the pclk pin lies about 300 um of wire from the APB registers in
the south-west corner, which the tree builds with one or two repeaters of
``buf_16``. The miss stands in ``signoff/pending`` as
``clock_arrival_pclk``. Revision 3, with no gates on pclk, read 0.639 ns.

A further trial, outside the release, kept the registers on pclk's own
net and the APB gates in a region of 370 x 72 um beside the pclk pin, to
take the trunk's wire out. The gates then lay far from the 208 snapshot
registers that they clock, the gate's own net grew to 0.055 pF, and pclk's
latest arrival rose to 1.930 ns on estimated wires, with setup after
stitching at -0.605 ns. It was not kept.

Final layout
------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Low-power layout
     - Compact layout
   * - Setup, slow corner; hold, fast corner (sign-off)
     - +0.840 ns; +0.094 ns
     - +1.297 ns; +0.091 ns
   * - Power, workload at the typical corner (sign-off)
     - 55.08 mW (goal 62.4)
     - 56.10 mW (goal 56.5)
   * - Clock network; sequential; combinational; SRAMs
     - 7.46; 22.12; 4.97; 20.53 mW
     - 8.07; 22.04; 5.45; 20.53 mW
   * - Die area (sign-off's goal at most 2,450,000 um2)
     - 2,515,178 um2
     - 2,443,329 um2
   * - Static IR drop, VDD and VSS (block alone)
     - 1.39 mV, 1.64 mV
     - 1.52 mV, 1.72 mV
   * - Supply pin shapes on TopMetal2 (IR check)
     - VDD 19, VSS 20
     - VDD 19, VSS 19
   * - Hold buffers, share of cell area
     - 0.72%, 765 cells
     - 1.20%, 1,228 cells
   * - Routed cells outside the SRAMs
     - 59.64%
     - 63.31%
   * - Register gates' enable slack after the tree
     - +0.898 ns
     - +1.871 ns
   * - Reset tree nets over the crosstalk level
     - 0 of 264
     - 0 of 263
   * - Spare stage
     - 35 clusters, 665 cells
     - 35 clusters, 665 cells, 0 router violations on the tie nets
   * - Scan flush and reset-known checks, routed netlist
     - pass
     - pass

The stronger trunk brings the clock to the port registers 1.4 ns earlier,
which gives the input ports that much more of their budgets: the worst
stream port is ``rdbk_tvalid`` at +1.437 ns (low-power layout +0.847 ns).
Sign-off passed every check of this run but ``record``, which asks for the
configuration's row in ``runs/signoff.csv``; the row comes with the
release's recording. Its bench, coverage (99.3% of lines, 99.0% of
branches) and mutant draw (26 of 30 general, 18 of 20 control) match the
low-power layout's, as the RTL and netlist are the same.

The hand-off lists each abstract's supply pins in ``power_pins.csv``
(``flow/power_pins.py``): 19 VDD and 19 VSS stripes on TopMetal2 and 26
of each on TopMetal1 in the compact layout, against 19, 20 and 26 in the
low-power layout. The script failed as it should on a copy of the
low-power layout's LEF with ``USE POWER`` made ``USE SIGNAL`` (no power
pin).

Ten worst setup and five worst hold endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the flow's final timing on the extracted wires (``worst_paths.txt``):

::

    worst slack max 1.293
    worst max slow  1 +1.293 u_hash         u_hash.s4_result[44]$_DFFE_PP_/D
    worst max slow  2 +1.428 u_rebuild      u_rebuild.u_unpack.window[65]$_DFF_PP0_/D
    worst max slow  3 +1.437 u_rebuild      u_rebuild.u_fifo.rdbk_tready$_DFF_PP0_/D
    worst max slow  4 +1.440 u_rebuild      u_rebuild.u_unpack.window[45]$_DFF_PP0_/D
    worst max slow  5 +1.450 hist3          hist3.u_macro/A_DIN[29]
    worst max slow  6 +1.454 u_rebuild      u_rebuild.u_unpack.window[88]$_DFF_PP0_/D
    worst max slow  7 +1.478 hist3          hist3.u_macro/A_MEN
    worst max slow  8 +1.479 u_rebuild      u_rebuild.u_unpack.window[67]$_DFF_PP0_/D
    worst max slow  9 +1.482 u_rebuild      u_rebuild.u_unpack.window[87]$_DFF_PP0_/D
    worst max slow 10 +1.483 u_rebuild      u_rebuild.u_unpack.window[94]$_DFF_PP0_/D
    worst slack min 0.091
    worst min fast  1 +0.091 u_control      u_control.u_cdc_registers.u_write_link.request_hold[4]$_DFF_P_/D
    worst min fast  2 +0.097 u_control      u_control.u_cdc_registers.u_write_link.request_hold[27]$_DFF_P_/D
    worst min fast  3 +0.099 u_rebuild      u_rebuild.u_fifo.rdbk_stage_a_din[7]$_DFFE_PP_/D
    worst min fast  4 +0.100 u_rebuild      u_rebuild.u_fifo.rdbk_stage_a_din[11]$_DFFE_PP_/D
    worst min fast  5 +0.100 u_rebuild      u_rebuild.u_fifo.rdbk_stage_a_din[16]$_DFFE_PP_/D

