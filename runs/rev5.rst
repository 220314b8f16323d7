Revision 5 and the layouts of its function
==========================================

Revision 5 is revision 4 with one mend (block specification, Revision 5).
It changes one gate of the sequencer, and every layout that carries it is
laid out afresh as revision 4's were: revision 5 itself at 115 MHz with the
130 MHz grade's stages in revision 3's frame, and the grade, the
low-power and the compact layouts again on revision 5's function. Revision
3 leaves the release (its layout carries the faults of revisions 4 and 5),
and ``make signoff`` builds its final layout only as the frame of the
frozen checks. The runs here are of the working build with 4 threads to
stitching and 8 after.

The fault
---------

In ``hre_core_ctrl`` a start aborted a running rebuild with
``abort_now = start & rebuild_running & rb_active``. The edge that ends the
append's header token raises ``rebuild_running``, ``rb_start`` and
``al_enable`` together, and the decoder raises ``rb_active`` one edge
later. A start taken in the cycle between, the first cycle in which
``host_tready`` is high, therefore registered no ``rb_abort`` and set no
``drain_pending``. It set ``flush_owed``, since a rebuild was running, and
``flush_now`` followed one cycle later, so ``rb_flush`` stopped the rebuild
that ``rb_start`` had just begun. The readback port was open for two
cycles (its words dropped) and then closed with the rest of the readback
waiting at it. A ``NEW`` then ran its dataset with no error; the next
``APPEND`` read that rest as its own readback and set ``ERROR.FIRST``.

The mend is ``abort_now = start & rebuild_running & (rb_active |
rb_start)``: in that cycle ``rb_start`` stands for the rebuild that the
decoder is about to report. The abort then comes one cycle into the
rebuild, ``drain_pending`` holds the start's flush back, and the readback
drains through ``rdbk_tlast``. Every other event that could meet the
rebuild in that cycle was traced in the RTL:

- Errors. ``error_now`` in ``hre_rebuild`` needs ``rb_active``, and the
  edge that registers ``rb_start`` clears ``rb_err``, so no new error bit
  can appear in the cycle of ``rb_start``; ``error_abort`` needs such a
  bit.
- The rebuild's end. ``rb_done`` comes from ``finish``, which needs
  ``rb_active`` one cycle before, and the header waits for every flush of
  the earlier rebuild (``decoder_ready``), so ``rb_done`` is low there.
- Flushes. ``flush_owed`` is clear when the header is issued, and
  ``rebuild_running`` keeps ``decoder_idle`` low, so ``flush_now`` is low
  in that cycle; after the mend the start's flush waits for the drain.
- A stale drain flag. ``drain_pending`` is cleared by ``rb_drained`` only
  while ``rb_active`` is low, and the edge that registers ``rb_start``
  clears ``rb_drained``, so an earlier drain cannot end the new one.
- The scoreboard. ``enc_restart`` in the next cycle has priority over the
  rise of ``rb_active``, so ``rb_started`` stays low for the new dataset,
  as after an abort one cycle later; the rebuild's copy of N is loaded in
  the cycle of ``rb_start`` from the append's N.
- The low-power function's decoder clock runs while ``start``,
  ``flush_owed`` or ``drain_pending`` is high, so the abort and the drain
  are clocked.

Tests
-----

Six runs added to the level's copy of the rebuild testbench by
``eco/rev5_bench.patch`` reach that cycle and fail on revision 4 and pass
on revision 5 (verification document, Revision 5 tests). Each run below
was made with the simulator on the patched sources of the level named.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Run
     - Revision 4, and the low-power function without the mend
     - Revision 5
     - Low-power function of revision 5
   * - ``open_new``
     - hit at ``NEW`` 115 cycles after the ``APPEND``, phase 1: 2 of 732
       readback words taken, ``rdbk_tready`` low for 20,000 cycles
     - 50 starts, 4 hits, 18 ignored, no error
     - the same
   * - ``open_append``
     - hit at 115 cycles, phase 0: 732 of 1,068 words taken
     - 50 starts, 1 hit, 18 ignored, no error
     - the same
   * - ``drain_new``
     - hit with the held word offered 4 cycles after the reference edge:
       734 of 1,464 words taken
     - 9 starts, 1 hit, 4 ignored, no error
     - the same
   * - ``drain_append``
     - hit at 4 cycles: 1,464 of 1,800 words taken
     - 9 starts, 1 hit, 4 ignored, no error
     - the same
   * - ``drain_new_130``, ``drain_append_130``
     - hit at 4 cycles, as at 115 MHz
     - 9 starts each, 1 hit, 4 ignored, no error
     - the same

A first version of ``open_new`` counted the host port's opening from the
open dataset that the point before had left, and saw no hit; the rise is
now counted only after the port has been seen closed. A sweep of the
write alone found no hit at 130 MHz: 20 ns is 2.6 clk cycles, and with
both starts through the same crossing the take moved in steps of 2 or 3
cycles past the opening. The held-word runs therefore move the opening
instead, from a clk edge that follows a pclk fall by less than a fifth of
a clk period, since the two clocks drift by about 8 ps every 200 ns.

Reset tree cuts
---------------

The reset stage plans the trees as on revision 4's function (core: 1, 4,
25 and 197 buffers on the first four levels and 20 to 26 leaf parts), but
on revision 5's placements the
first-level net ``reset_core_L1_2`` held six loads of which one, ``L2_12``,
stood 400 to 560 um north of the rest, and it read over the crosstalk
level on the grade (2,184 um routed), the low-power layout (2,035 um) and
the compact layout (1,917 um). Its sisters with six or seven loads read
under at 824 to 1,629 um: repair's estimate follows the wire per load more
than the length. The tree nets read over carried 268 um of wire a load or
more, those read under at most 233 um.

With the second buffer of each cut beside its driver, each half kept the
whole way on fewer loads and went over again. The cuts went down to
single loads, whose drivers then moved beside their loads; each of those
added a far load to the root's net, ``reset_core_L0_1`` went over with
seven, and its own cuts ended in a single far load beside the reset mux.
On the low-power and compact layouts that chain closed in four rounds. On
the grade the root's last single-load net (1,189 um) and the mux's net took
turns over the level: moving the root buffer beside its load lengthened
the mux's net, and moving it back beside the mux lengthened its own. Six
rounds ran out, and a trial with ten changed nothing (readings 8 to 11
alternate).

Two placements of the second buffer below the root were tried on copies
of the grade's ECO database, three threads each:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Second buffer
     - Grade's electrical stage
   * - at the middle of its loads
     - reading 3: 4 nets over; stopped
   * - halfway between the driver and the middle of its loads
     - reading 4: 0 over after three rounds of cuts

Taken for every level, the halfway placement left the low-power and
compact layouts with the same climb to the root, ending after six rounds
with ``reset_core_L0_1_cut_net`` over, where the driver placement closes
them. The placement is therefore a level setting, ``cut_buffer_at``: the
grade takes ``midpoint``, and revision 5, the low-power and the compact
layouts keep ``driver``. Rounds of cuts on the final layouts: revision 5
two, the grade three, the low-power and compact layouts four.

Clock arrival at the compact layout's port registers
----------------------------------------------------

On revision 5's function the compact layout's clock arrival check failed:
clk reached 19 readback port registers at 2.010 to 2.014 ns against the
goal of 2.0 ns, all behind three ``sg13g2_buf_4`` leaves
(``clkbuf_leaf_51`` to ``53``) of the readback FIFO's gated clock, each
with eight registers, under one ``sg13g2_buf_8`` branch buffer. In a
session on that final layout ``sg13g2_buf_8`` in place of the three leaves
took the registers 33 ps earlier (2.014 to 1.981 ns).

The electrical stage now reads, for a level that names
``arrival_repair_clocks`` (the compact layout, clk only), the slow-corner
arrival at each port register on its extraction and takes each leaf that
drives one within ``arrival_margin`` of the goal one size up, once. That
extraction writes no coupling capacitance and read the latest arrival at
1.975 ns where the final layout reads 2.014 ns, so the compact layout sets
the margin at 60 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Electrical stage's reading
     - Final layout
   * - no leaf changed
     - 1.975 ns
     - 2.014 ns (check failed)
   * - nine leaves to ``sg13g2_buf_8``, then three of them to
       ``sg13g2_buf_16``
     - 1.942 ns, then 1.962 ns
     - 2.000 ns
   * - nine leaves to ``sg13g2_buf_8``, one round (kept)
     - 1.942 ns
     - 1.981 ns

The second round made the arrival later, since the larger inputs loaded
the branch buffer above the leaves, so the stage runs one round. pclk's
arrival (1.061 ns against 0.8 ns) is the register gates' floor and stays
in ``signoff/pending``.

The gated function's undecided mutant
-------------------------------------

The mutant check draws 30 mutants of the general kind from each
configuration's RTL, and revision 5's sources gave the low-power and
compact configurations (whose sources are the same) a draw with one more
survivor than release 1.7's: number 13, ``skid_write[0]`` stuck at 0 in
skid entry 2's load compare in ``hre_out_fifo`` (line 201). The compare
then also matches ``skid_write`` = 3, but the pointer counts 0, 1, 2 and
wraps, so no state reached from reset holds 3 and the mutant is
equivalent. No test can catch it. The command's proof of it ran under
``prlimit --cpu=20`` and ended without a verdict in both recordings
(``proof13.log`` empty, its ``pdr`` spread cut off after about 14 s), at
patience 2 in the first, beside the extra DRC runs, and at patience 3 in
the second, alone, so the limit does not follow patience and the load was
not the cause. With it the draw reads 25 of 30 (83.3%) against 85%, and 25
of 29 (86.2%) with it counted as equivalent.

``tests/formal/skid_write`` binds one immediate assertion,
``skid_write != 2'd3``, into ``hre_out_fifo``, takes the RTL's own
assertions out, and proves it by induction with Yosys's ``sat
-tempinduct`` (``make skid-write-proof``): the base case and the
induction step of length 1 hold on the low-power function's sources, whose
``hre_out_fifo.v`` the compact layout's patches make byte for byte the
same, and on revision 5's. On a copy whose pointer wraps at 3 it finds a
base-case trace and fails (``make check-selftest-skid-write``). The entry
gates pass ``clk`` in the proof, since the pointer runs on ``clk``.
``signoff/pending`` lists ``hebe_hre_lp:mutants:all`` and
``hebe_hre_compact:mutants:all`` with a ``tool:`` reason and this proof
standing in.

The grade's benches run at its 7.692 ns clock, which sign-off passes as
``+period_ns``; its coverage and mutant runs of ``open_new`` found no hit
in the first recording, as the simulator had shown at that clock, so the
grade's configuration runs only the held-word runs.

Results
-------

Own checks on the final layouts of the working build, whose final DEFs are
byte for byte those of the release 1.8 build (``release.rst``):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Check
     - Revision 5
     - 130 MHz grade
     - Low-power layout
     - Compact layout
   * - Starting utilization, scan netlist
     - 55.69% (727,623 um2)
     - 55.90% (730,361 um2)
     - 53.44% (698,270 um2)
     - 56.48% (open)
   * - Routed cells outside the SRAMs
     - 63.17%
     - 63.21%
     - 60.54%
     - 63.97%
   * - Hold buffers
     - 1.13%, 1,228 cells
     - 1.18%, 1,297 cells
     - 0.60%, 647 cells
     - 0.90%, 926 cells
   * - Reset buffers in series, core and APB
     - 4 to 5, 3
     - 4 to 5, 3
     - 4 to 5, 3
     - 4 to 5, 3
   * - Reset tree nets over the crosstalk level
     - 0 of 262
     - 0 of 266
     - 0 of 270
     - 0 of 270
   * - Latest clk; pclk arrival at the port registers, slow corner
     - 2.112; 0.679 ns
     - 1.914; 0.652 ns
     - 3.374; 1.258 ns
     - 1.981; 1.061 ns (pclk open)
   * - Clock gate enables after the tree
     - n/a
     - n/a
     - +1.450 ns, 47 gates
     - +1.045 ns, 47 gates
   * - Worst stream port path, slow corner
     - ``rdbk_tvalid`` +1.481 ns
     - ``rdbk_tvalid`` +0.562 ns
     - ``rdbk_tvalid`` +1.079 ns
     - ``rdbk_tvalid`` +1.387 ns
   * - Excluded cells, routed netlist
     - 0 of 50,936
     - 0 of 50,871
     - 0 of 47,098
     - 0 of 46,977

The arrivals of revision 5, the grade and the low-power layout were read
by the clock arrival script with the compact layout's goals, whose
verdicts do not apply to them. The equivalence proofs of the four
synthesized and stitched netlists against revision 5's RTL passed, and the
kit's extra DRC rules ran clean on the four GDS (``layout_checks.rst``).

Sign-off, from ``make signoff`` on the clean clone of ``fdb33f8`` pulled to
``73a7adf`` (``release.rst``):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Revision 5
     - 130 MHz grade
     - Low-power layout
     - Compact layout
   * - Verdict
     - PASS, 30 checks
     - PASS, 30 checks
     - OPEN: mutants (pending)
     - OPEN: mutants (pending)
   * - Setup, slow corner, func
     - +1.278 ns
     - +0.274 ns
     - +0.996 ns
     - +0.931 ns
   * - Hold, fast corner
     - +0.101 ns
     - +0.099 ns
     - +0.095 ns
     - +0.097 ns
   * - Power, workload, typical corner
     - 69.44 mW
     - 78.51 mW
     - 55.25 mW (goal 62.4)
     - 56.00 mW (goal 56.5)
   * - Cells after synthesis
     - 40,577
     - 40,802
     - 37,013
     - 37,013
   * - Mutants, general and control
     - 27 and 18 of 30 and 20
     - 27 and 18 of 30 and 20
     - 25 and 18 of 30 and 20
     - 25 and 18 of 30 and 20

Against revision 4's layouts of release 1.7 the setup slack moved by
+0.480 ns (revision 5), -0.084 ns (grade), -0.106 ns (low-power) and
-0.165 ns (compact) on new placements, and the workload power by at most
0.46 mW.
