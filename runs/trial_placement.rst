Trial placements before the scoreboard
======================================

The first runs of the flow took the RTL of every unit but the scoreboard,
which was not written yet. A throwaway scoreboard that registers the encoder
and landing writes and drives the four history write ports stood in for it
in the build folder. The figures below are therefore estimates of the full
design, and the runs were kept for the floorplan and flow decisions they
forced.

What was run
------------

Synthesis, floorplan, scan swap, power grid, timing-driven global placement,
scan stitching with the enable tree, incremental placement and legal
placement, then the own checks and the early sign-off run. Clock tree,
routing and hold repair were not run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Trial 1
     - Trial 2
     - Trial 3
   * - Halo (um)
     - 12
     - 10
     - 10
   * - Cells after synthesis
     - 38,257
     - 38,257
     - 36,931
   * - Scan netlist cell area (um2)
     - 694,786
     - 694,786
     - 684,423
   * - Core (um)
     - 1799.5 x 1285.2
     - 1799.5 x 1285.2
     - 1792.3 x 1281.4
   * - WNS after global placement (ns)
     - +1.045
     - +0.718
     - -0.076
   * - WNS after stitching (ns)
     - -0.098
     - -1.382
     - -0.174
   * - TNS after stitching (ns)
     - -0.352
     - -43.714
     - -0.177
   * - Densest region at the floorplan
     - centre, 61.3%
     - centre, 59.9%
     - centre, 60.0%

Halos and region density
------------------------

Utilization follows the plan: standard-cell area over core area less SRAM
area, which gave 55.9% on the scan netlist. The halos and the gaps between
the pairs hold no rows, so the same cells fill the rows to about 65%. At a
halo of 12 um the centre column came to 61.3% and missed the 60% that every
region is held to. With a halo of 10 um, the low end of the plan's range,
and a 20 um gap between the back edges of the pairs, the centre came to
60.0% and the south channel to 58.7%, while the pair channels stay near 44%
because their rows lose 20 um of the 100 um to halos.

Region density is measured the way utilization is, over the region's area
less its macros, and counts only the cells of the scan netlist at their
placed sites, since the target holds at the floorplan. Repair then adds
about 6% of area, so the placed design stands at 59.3%.

Worst paths
-----------

Trial 2 and trial 3 fail on the same path, which starts at the cycle-4
register of the pair bundle, runs through the watermark check and the
``hold`` output of the verifiers, and ends at a hash bank's memory enable
or at the core control's command code through the aligner's ``cmd_ready``:

::

    hash0.u_macro/A_MEN (RM_IHPSG13_2P_256x32_c2_bm_bist)    8.02    8.20   -0.17 (VIOLATED)
    u_control.u_core_ctrl.cmd_code[1]$_DFFE_PP0P_/D         8.06    8.07    0.00 (VIOLATED)

Every other unit meets timing at placement, the closest being the hash
bank's read valid (+0.07 ns) and the aligner's queue (+0.12 ns). The RTL of
several units changed between trial 2 and trial 3, and this path moved by
1.2 ns with it, so it has no margin either way. It needs a register stage or
a shorter ``hold`` cone in the RTL rather than a flow setting. The flow itself
repeats: trial 3 run again from the same netlist gave the same slacks.

Views
-----

Sign-off reads the flow's copy of the standard-cell views, whose technology
LEF names its top via rules ``viagen56`` and ``viagen67``. A DEF written with
the kit's own LEF names them ``viaTop1Array`` and ``viaTop2Array``, and
sign-off could not read it. The flow now reads the same views as sign-off.
