Low-power layout
================

The low-power layout is revision 3's function laid out afresh at 115 MHz on
revision 3's outline, pins and pin order (``make lp-final``,
``flow/lp.mk``), with the workload's power at most 62.4 mW against
revision 3's 69.35 mW. It runs the 130 MHz grade's stages at the released
8.696 ns in ``build/lp`` and the spare stage and finish in
``build/lp_spare``. Two RTL patches follow revision 3's:

- ``eco/clock_gates.patch``: 47 register clock gates behind the clock gate
  wrapper, with ``scan_en`` on every test enable, over 1,409 flops that load
  one entry at a time. The gated registers drop their feedback logic and
  keep their resets. Each entry of the packer's word queue, the mark FIFO,
  the output skid and the scoreboard queue is a register of its own in a
  generate block, read through a net array, so that no variable is written
  from two always blocks.
- ``eco/hash_idle.patch``: the hash ports' REN and WEN held low in idle
  cycles.

The layout's own additions are in ``flow/level_lp.tcl`` (the tree's cells
and cluster span, the spare room) and ``flow/clock_gates.tcl``, whose steps
the stage scripts call: the planned insertion below a gate as a negative
latency on its clock pin before the tree, and a buffer for any gated net
that the tree builder leaves bare. The where-the-power-goes section of the block
specification (Low-power layout) was written from revision 3's sign-off
power alone, before any gated layout was measured. Power below is
sign-off's power check (``signoff run signoff/hebe_hre_lp.toml --only
power``) on each trial's final layout, the workload at the typical corner.
Timing is the flow's final timing on extracted wires, the worst over the
slow and fast corners, except where it names sign-off.

Patches and benches
-------------------

The gated groups:

.. list-table::
   :header-rows: 1
   :widths: 26 30 10 10 24

   * - Module
     - Registers
     - Flops
     - Gates
     - Enable
   * - ``hre_packer``
     - word queue, ``g_queue_bank[b].g_queue_row[r].word``
     - 672
     - 21
     - the entry's write select
   * - ``hre_out_fifo``
     - mark FIFO, ``g_mark[i].address``
     - 144
     - 16
     - ``mark_valid`` at the entry
   * - ``hre_out_fifo``
     - output skid, ``g_skid[i].word``
     - 99
     - 3
     - ``skid_push`` at the entry
   * - ``hre_scoreboard``
     - queue entries, ``first_*`` and ``second_*``
     - 112
     - 2
     - the entry's load
   * - ``hre_cdc_registers``
     - ``write_response``, ``refresh_response`` (clk)
     - 210
     - 2
     - the captures
   * - ``hre_cdc_registers``
     - ``snapshot`` (pclk)
     - 105
     - 1
     - write done or fresh refresh done
   * - ``hre_cdc_handshake``
     - write link ``request_hold`` (pclk)
     - 35
     - 1
     - ``launch``
   * - ``hre_apb_regs``
     - ``apb_prdata`` (pclk)
     - 32
     - 1
     - the read answer

Left on their feedback logic: the refresh link's 2-bit ``request_hold``
and ``irq_enable`` (4 bits), under 8 flops; and groups outside the plan's
list that load rarely (``n_pos``, ``start_pos``, ``append_n``, the write
link's ``request_data``, the scoreboard's ``cur_data``). The verifiers'
read enables are unchanged: they reach ``B_MEN`` of the history copies with
1.452 ns to spare at the slow corner in the trial 2 layout below (hist0,
the worst), a 13-bit subtraction and an 11-bit compare in front of them
would take about that, and the target was met without them.

The released bench passed its twelve runs on the patched RTL, unchanged
(``signoff run ... --only lock,design,bench``: 16 of 16 items, workload
2,000 bytes per 1,000 cycles and 4,536 rebuild cycles, as revision 3), and
the rebuild, keep and APB benches passed 7, 11 and 6 runs under the
coverage check (98.9% of lines, 98.5% of branches). Synthesis of the
patched RTL gave 36,478 cells (1,667,056 um2) against revision 3's 39,982
(1,695,535 um2), with 50 clock gates and the same 6,610 register names. No
gated flop reads its own Q.

The first form of the patch wrote each of those four groups as one array
from one always block per entry. The simulator warned that each array had
several drivers, synthesis made each a memory cell with several write
ports, and sign-off's whole run on trial 1 below failed on it twice: its
RTL reading stopped on the memory cells (``read_slang: these cells are in no
Liberty file and no [[macro]]: $mem_v2``), and the mutant check could try no
survivor for equivalence and read 83.3% (25 of 30, at least 85). With one
register for each entry the arrays are gone, the lint shows no multiple
driver in the RTL, and the mutant check alone passed: 86.7% (26 of 30, two
more proved equivalent: the skid entry 2 select with ``skid_write[0]``
stuck at 0, and the refresh link's acknowledge synchronizer without reset)
and 90% on the control draw (18 of 20). Two of the survivors differ at an
output by proof and are misses of the benches: the clock inverted at one
packer queue entry's gate (the entry then loads half a cycle early), and
``refresh_send`` stuck at 1, a survivor since release 1.1
(``doc/verification.rst``). The first has no test yet and is listed there.
Trials 1 to 3 ran on the first form, whose synthesis had the same 36,478
cells and 50 gates.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 10 10 10 12 12

   * - Layout
     - Power (mW)
     - Clock (mW)
     - Flops (mW)
     - SRAMs (mW)
     - Logic (mW)
     - Setup, hold (ns)
     - Hold buffers
   * - Revision 3, release 1.4 sign-off
     - 69.354
     - 9.875
     - 27.141
     - 26.701
     - 5.638
     - +1.225, +0.107 (sign-off)
     - 1.46%
   * - Trial 1: gates and hash enables
     - 56.095
     - 8.034
     - 21.978
     - 20.529
     - 5.553
     - +0.600, +0.101
     - 1.13%
   * - Trial 2: trial 1 and the tree build
     - 54.736
     - 7.176
     - 21.984
     - 20.526
     - 5.049
     - +0.832, +0.094
     - 0.33%
   * - Trial 3: trial 1 and downsizing
     - 56.012
     - 8.054
     - 21.959
     - 20.528
     - 5.470
     - +0.260, +0.098
     - 1.09%

Trial 1 holds both patches. By unit against revision 3, every figure from
``flow/power_breakdown.py`` on the two power checks:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Group
     - Revision 3 (mW)
     - Trial 1 (mW)
     - Change (mW)
   * - Hash SRAMs, hash0 to hash3
     - 10.937
     - 4.772
     - -6.165
   * - Packer word queue flops
     - 2.568
     - 0.322
     - -2.246
   * - Mark FIFO flops
     - 0.713
     - 0.044
     - -0.669
   * - Output skid flops
     - 0.492
     - 0.068
     - -0.424
   * - Scoreboard queue flops
     - 0.556
     - 0.004
     - -0.552
   * - ``write_response``, ``refresh_response``
     - 1.023
     - 0.056
     - -0.967
   * - ``snapshot`` (pclk)
     - 0.222
     - 0.046
     - -0.176
   * - ``u_out_cg`` domain, flops and clock cells
     - 7.328
     - 2.770
     - -4.558
   * - Clock tree and clock gates
     - 9.875
     - 8.034
     - -1.841

The hash enables saved 6.17 mW in the check where the specification
expected 0.23 mW. The four banks now read 0.55 to 2.50 mW each. The SRAM
Liberty charges the reads and writes on the clock pins, in one entry for
each state of MEN, WEN and REN, and the check weighs each entry by the
product of the three pins' duties. After the patch REN of port A and WEN
of port B follow MEN, so the check counts far fewer reads and writes than
the banks make, although the patch removes none. About 0.23 mW of the
saving is the idle-edge energy, and the other 5.94 mW is this weighting.
The banks would take about 10.7 mW on the same tables. The specification,
Low-power layout, gives the entries and the arithmetic. The gated groups'
flops fell by 5.03 mW, and the output domain's clock cells from 2.13 to
0.90 mW. Both measures were kept.

Trial 2 builds the tree from trial 1's power by cell size. There, 226
``sg13g2_buf_8`` drove 1.2 sinks each and 46 ``sg13g2_buf_16`` 2 sinks
(1.95 mW), and the leaves drove 3.1 sinks on average. With
``sg13g2_buf_2`` and ``sg13g2_buf_4`` alone and clusters up to 100 um
across (60 um in the release), the clock cells fell from 2,325 to 1,668
and their power from 8.03 to 7.18 mW. Skew fell as well, and hold repair
needed 341 buffers where trial 1 needed 1,157. Sign-off's clocks, slack
and electrical checks passed on the trial's layout (16, 39 and 19 items).
Kept.

Trial 3 ran repair's power recovery (``repair_timing -recover_power 100``)
after the ECO stage's repairs. It resized 1,203 cells (1,155 down), rerouted
2,602 nets and took 0.083 mW off trial 1, against 0.34 ns of setup slack.
Logic is nearly all at drive 1 already, as the specification found. Not
kept.

Final layout
------------

The released layout takes both patches in their final form, trial 2's
tree, the reset stage of this release (``grade_130.rst``, Reset tree nets
and crosstalk) and four rows at each spare cluster (below). Figures are
from ``make lp-final`` and sign-off's power check on its final layout in
the working build of ``e6154b4``.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Revision 3
     - Low-power layout
   * - Power on the workload, typical corner
     - 69.354 mW
     - 55.699 mW
   * - Clock network, flops, SRAMs, logic (mW)
     - 9.875, 27.141, 26.701, 5.638
     - 8.089, 22.114, 20.527, 4.969
   * - Setup, slow corner, func and shift
     - +1.225 ns, +5.570 ns (sign-off)
     - +0.978 ns, +5.753 ns
   * - Hold, fast corner
     - +0.107 ns (sign-off)
     - +0.096 ns
   * - Cells in the routed netlist (function, spare)
     - 50,220 (49,555, 665)
     - 47,107 (46,442, 665)
   * - Scan netlist on the fixed outline
     - 55.09%
     - 52.95%
   * - Hold buffers
     - 1.46% (1,563)
     - 1.06% (1,124)
   * - Routed cells outside the SRAMs
     - 61.12%
     - 59.89%
   * - Clock cells (buffers and gates)
     - 1,241
     - 2,121

Power fell by 13.66 mW (19.7%), 6.70 mW under the 62.4 mW goal. The
clock network reads more than in trial 2 (8.09 against 7.18 mW): its
buffers are the same kinds, but the reset trees of ``sg13g2_buf_16`` and
the larger spare rooms moved the placement, and 453 more clock cells stand
below the register gates, where they run only while a gate is open.

In the release 1.5 run on a clean clone of ``e6154b4`` (``release.rst``)
the layout, byte for byte this one, ended ``SIGNOFF PASS hebe_hre_lp: 30
passed`` in ``make signoff`` and 31 at the release bars, with
``power_mw 55.699 (at most 62.4)`` among its goals, setup +0.979 ns and hold
+0.096 ns, and sign-off's equivalence of the final netlist passed. Its
clock reaches the port registers later than revision 3's (3.134 ns against
1.803 ns at the slow corner), since the tree of ``sg13g2_buf_2`` and
``buf_4`` takes more levels. The port budgets count from that arrival, and
the integration notes say what a top must allow for.

In the second recording of release 1.5, on a clean clone of ``33eee1f``,
the layout with its reset tree nets under the crosstalk level (section
"Reset trees and crosstalk" below) ended ``SIGNOFF PASS hebe_hre_lp: 30
passed`` in ``make signoff`` and 31 at the release bars, with ``power_mw
55.078 (at most 62.4)``, setup +0.840 ns and hold +0.094 ns. Power by kind:
SRAMs 20.53 mW, clock network 7.46 mW. The clock reaches the port
registers 3.249 ns late at the slow corner in its views. The gating slack
after the tree is +0.898 ns (``u_scoreboard.u_second_entry_gate``), hold
buffers 765 cells (0.72%), routed utilization 59.64%. The moved placement
is a new draw of the same flow; the worst setup endpoint moved to
``u_rebuild.u_fifo.rdbk_tready``.

Clock gates
~~~~~~~~~~~

``flow/checks/gate_trees.tcl`` reports each of the 47 gates below the
coarse ones: its registers, the buffers and levels below it, the insertion
below the gate, the skew among its registers and the setup slack of its
enable. It fails on a gated net over 8 loads, on registers hung on a gate's
own output and on an enable that misses, and it failed on a copy of the
clock stage's DEF with one leaf buffer's registers moved onto its gate's
net (``make check-selftest-lp``):

::

    FAIL: u_control.u_apb_regs.u_read_data_gate.u_icg clocks registers with no buffer between

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Reading
     - Stitched, ideal clocks
     - After the tree
     - Final, extracted
   * - Worst enable slack
     - +0.456 ns
     - +0.778 ns
     - +1.220 ns
   * - Gate with the worst enable
     - ``u_scoreboard.u_second_entry_gate``
     - the same
     - the same

Before the tree each gate's clock pin takes the planned insertion below it
as a negative latency, 0.25 ns for each level of eight (one level up to 8
registers, two up to 64, three above), so the stitched figure is the
stricter one. The tree builder put a tree below every gate, 2 to 4 levels
deep with an insertion of 0.27 to 0.67 ns, so no gated net was left bare
and the clock stage's buffers below bare gates were not needed (``0
buffers below bare clock gates`` in the clock stage's log). No group was
left ungated for its enable.

Reset trees and crosstalk
~~~~~~~~~~~~~~~~~~~~~~~~~

The reset stage builds the same trees as in the grade: the core tree 5
levels of 1, 4, 25, 193 and 27 ``sg13g2_buf_16``, 4 to 5 in series,
1.562 ns of insertion and 0.802 ns of skew on the final extracted wires;
the APB tree 3 levels of 1, 2 and 9, 0.605 ns and 0.013 ns. The router's
crosstalk warning names one tree net at the ECO and
electrical stages, ``reset_core_L4_1_net`` at 0.69 of the supply, a leaf
split off a long one. That net stays over the level at which repair acts
on an ordinary net, as one grade net does.

That was the first recording of release 1.5. Read net by net with the
crosstalk check of the second recording, the same layout had four tree
nets over the level, the APB mux output among them, since stitching had
moved the mux 330 um from its root buffer. In the second recording the
reset stage locks the muxes, the electrical stage moves far loads to nearer
drivers of their tree and depth in four rounds (seven moves, no buffer
added), and the check reads 0 of 264 tree nets over the level on the final
layout. The core tree has 1.506 ns of insertion and 0.760 ns of skew, the
APB tree 0.512 ns and 0.015 ns (``grade_130.rst``, "Every tree net under
the level", which gives the cause, the fix and the rounds of both fresh
layouts).

Spare stage
~~~~~~~~~~~

With two rows kept at each cluster centre, as in the grade, the tie routing
of release 1.3's spare stage stopped with 17 markers between the ties of
``spare_south_channel_3``, whose cells had spread over 28 um of rows, and
with 4 after the router was called three more times. The low-power layout
keeps four rows at each centre and Metal2 clear above them until the spare
stage (``flow/level_lp.tcl``, ``flow/grade_ports.tcl``,
``flow/spare_room.tcl``). The 665 cells then went in with no released cell
moved, and the ties routed with no marker on Metal1 and Metal2 alone
(3,301.6 um, 18.9 um a net, 1,155 tie inputs each on a branch of its own).

Worst endpoints
~~~~~~~~~~~~~~~

``make worst-paths`` on the final layout of the second recording of
release 1.5, functional mode (the first recording's worst setup endpoint
was ``u_rebuild.u_unpack.fill[6]`` at +0.978 ns, its worst hold +0.096 ns):

::

    worst max slow  1 +0.847 u_rebuild      u_rebuild.u_fifo.rdbk_tready$_DFF_PP0_/D
    worst max slow  2 +0.877 hist0          hist0.u_macro/B_ADDR[5]
    worst max slow  3 +0.898 u_scoreboard   u_scoreboard.u_second_entry_gate.u_icg/GATE
    worst max slow  4 +0.923 hist3          hist3.u_macro/A_MEN
    worst max slow  5 +0.931 hist3          hist3.u_macro/A_WEN
    worst max slow  6 +0.933 u_rebuild      u_rebuild.u_unpack.position[26]$_DFFE_PP0P_/D
    worst max slow  7 +0.939 u_rebuild      u_rebuild.u_expand.source[5]$_DFFE_PP0P_/D
    worst max slow  8 +0.942 u_packer       u_packer.credit_ok$_DFF_PP1_/D
    worst max slow  9 +0.946 u_scoreboard   u_scoreboard.u_first_entry_gate.u_icg/GATE
    worst max slow 10 +0.958 hist3          hist3.u_macro/A_DIN[29]
    worst min fast  1 +0.094 u_control      u_control.u_cdc_registers.u_write_link.request_hold[8]$_DFF_P_/D
    worst min fast  2 +0.095 u_packer       u_packer.g_queue_bank[2].g_queue_row[5].word[25]$_DFF_P_/SCD
    worst min fast  3 +0.095 u_control      u_control.u_cdc_registers.u_write_link.request_hold[4]$_DFF_P_/D
    worst min fast  4 +0.096 u_control      u_control.u_cdc_registers.u_write_link.request_hold[9]$_DFF_P_/D
    worst min fast  5 +0.096 u_packer       u_packer.g_queue_bank[0].g_queue_row[4].word[7]$_DFF_P_/SCD
