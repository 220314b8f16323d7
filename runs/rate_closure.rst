Layout of the rebuild rate change
=================================

The RTL of the rate change (design 3 of ``runs/rebuild_rate.rst``) went
through the whole flow and the sign-off command in one ``make signoff`` on
a clean clone of ``4d344e4``, in 17.6 minutes. The outline, floorplan,
power grid, clock and closure scripts are those of release 1.0. Nothing in
the floorplan had to move: the decoder and the packer stay in the south
channel, and the regions after stitching stand at 58.7% (centre) and 57.5%
(south) against their 60%.

Every check passed but the record, whose figures moved with the new RTL as
expected. The record is written again by the release run.

::

    PASS  slack        39 of 39 items passed, 85 s
    PASS  mutants      2 of 2 items passed, 217 s
    PASS  lvs          11 of 11 items passed, 581 s
            fail synth_cells: 40000, recorded as 39203 (within 784)
            fail timed_endpoints: 30678, recorded as 32012 (within 640)
    SIGNOFF FAIL hebe_hre (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The worst setup path at the slow corner runs from the unpacker's check
stage (``check_count``) through the position checks and the stop that they
raise into the clear of the key window's ``below_high``, with +1.226 ns. The
flow's own last timing read +1.225 ns on that path and +0.107 ns of hold at
the fast corner, against sign-off's +1.2258 and +0.10705, so flow and
sign-off agree within 1 ps. At the stitching stage, on placement estimates
with ideal clocks, the worst path read -0.382 ns, which the clock tree
stage and its repair cleared as in release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Figure
     - Release 1.0
     - Rate change
   * - Cells after synthesis
     - 39,203
     - 40,000
   * - Scan-netlist cells at the floorplan (um2)
     - 728,763
     - 719,834
   * - Utilization at the floorplan
     - 55.77%
     - 55.09%
   * - Cells after routing (um2, without fill)
     - 807,733
     - 797,841
   * - Hold buffers (share of cell area)
     - 1.14%
     - 1.47% (1,563 cells)
   * - Setup, func, slow (ns)
     - +1.173
     - +1.226
   * - Hold, func, fast (ns)
     - +0.101
     - +0.107
   * - Global route overflow
     - 0
     - 0
   * - Router and DRC violations
     - 0
     - 0
   * - Static IR drop, VDD
     - 0.13%
     - 0.14%
   * - Power on the workload, typical corner (mW)
     - 70.6
     - 69.3
   * - Wire length (um)
     - 2,542,340
     - 2,555,463
   * - Line and branch coverage
     - 99.1%, 98.5%
     - 98.9%, 98.5%
   * - Mutants caught, general and control
     - 27 of 30, 19 of 20
     - 27 of 30, 17 of 20
   * - ``rebuild_cycles_16k``
     - 5,337
     - 4,536

The project's own checks passed on this layout: 0 excluded cells of 40,010
after synthesis, hold buffers 1.47% against 8%, routed utilization 61.06%,
the scan flush through every chain and the four-state reset check.

The mutant draw of this run, with the locked bench alone, left three
general survivors (the register crossing's ``refresh_send``, the hash
clear's ``clr_busy`` reset and the output clock gate's test enable, as in
release 1.0) and three control ones: ``enc_ce`` and ``al_discard`` left
without reset, and ``last_word`` stuck at 0 in the expander's write
enable. The last one is new with this change. It keeps the partial word at
N out of ``hist3`` and the landing, which no locked run notices because no
append of the locked bench reads the last bytes below a non-aligned N; the
rebuild bench's cases of N mod 4 = 1 to 3 with host data that repeats those
bytes answer it (``doc/verification.rst``).
