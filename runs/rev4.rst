Revision 4 and the layouts of its function
==========================================

Revision 4 is revision 3 with three mends (block specification, Revision
4). Because they change gates across the core, every layout that carries
them is laid out afresh: revision 4 itself at 115 MHz with the 130 MHz
grade's stages, and the grade, the low-power and the compact layouts again
on revision 4's function. The runs here are of the working build with 4
threads to stitching and 8 after, and ``make signoff`` on a clean clone
of ``2a29bac`` repeats them byte for byte (``runs/release.rst``).

Faults and mends
----------------

Each fault was first reproduced at the ports by the project's own
testbenches, which fail on revision 3's RTL and pass on revision 4's
(``doc/verification.rst``, Revision 4 tests).

- Output credit. The credit counted nine pairs that can reach the packer
  after it is computed, but eight sit in the pair registers of cycles 0 to
  7 (``p0``, ``s1`` to ``s4``, ``c5`` to ``c7``) and the aligner takes two
  more. With one-byte records and ``comp_tready`` high one cycle in 11, a
  probe saw ``mark_count`` reach 17 on the 16-entry mark FIFO; the oldest
  mark was overwritten, word 15 left without ``comp_tlast``, and
  ``mark_count`` never fell to the limit again, so the host port stayed
  closed. Ten pairs give a mark peak of exactly 16 and a queue peak of
  11 - 1 + 21 - 10 = 21, the queue's depth.
- Rebuild N. ``n_pos`` takes the next start's N at the edge that registers
  ``rb_abort``, and in that cycle the old rebuild is still active. The
  unpacker checked its symbol against the new N and ``error_now``, which
  has priority over the abort, recorded ``AFTER_N``. The rebuild now keeps
  ``rb_n_pos``, which follows ``n_pos`` while no rebuild is active and
  holds while one is; the unpacker and the rebuild output read it. The
  scoreboard's landing keeps the dataset's N, because ``enc_restart``
  empties its landing input, queue and both landing stages in that same
  cycle, and the verifiers must use the new dataset's N.
- Held word. The output register cleared ``comp_tvalid`` and
  ``comp_tlast`` on ``enc_restart`` whatever ``comp_tready`` was. It now
  clears them only when the register is free. In the low-power function
  the output register runs on ``out_clk``, whose enable holds while
  ``pk_idle`` is low, and a held word keeps it low: a probe counted 16,426
  edges with ``comp_tvalid`` high and none with the enable low.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Run
     - Revision 3
     - Revision 4
     - Low-power function, before and after
   * - ``short_records``
     - FAIL (20)
     - PASS
     - FAIL (20), PASS
   * - ``short_random``
     - FAIL (20)
     - PASS
     - FAIL (20), PASS
   * - ``held_word``
     - FAIL (134)
     - PASS
     - FAIL (134), PASS
   * - ``abort_new``
     - FAIL (52), 26 of 36 moments set ``ERROR``
     - PASS, 0 of 36
     - not run
   * - ``abort_append``
     - FAIL (25), 25 of 37 moments set ``ERROR``
     - PASS, 0 of 37
     - not run

Sign-off's lock, design, bench, coverage and mutant checks on revision 4
(``signoff run --only lock,design,bench,coverage,mutants``) passed: 16 of
16 bench items, lines 98.9% and branches 98.4% by the design's own bench,
mutants 90.0% over all and 85.0% in control. The survivors are of the kinds
listed for revision 3 (verification document, Mutant survivors): a refresh
send stuck at 1, the clear's busy flag and two control flags never reset,
and a clock gate's test enable stuck at 1.

Reset tree cuts
---------------

The first layout of revision 4 failed in the electrical stage. Its core
tree has 1, 4, 25, 197 and 37 buffers by level, with the four level-1
buffers near the middle of the south half and their level-2 loads spread
over the die. The stage cut ``reset_core_L1_2_net`` (6 loads, 1,911 um)
three times, and each cut put the driver and its new buffer at the centres
of their halves. The parent net grew each time, until the root net read
over the level with 7 loads on 2,470 um. Its cut then hung a second root
buffer on the reset mux, whose ``sg13g2_mux2_1`` output then read over the
level on 666 um, and the stage stopped:

.. code-block:: text

   electrical stage, reading 4: 277 tree nets, 1 over the crosstalk level (count with every tree net held: 0)
     core reset: reset_core_L0_1_net, driver reset_core_L0_1 sg13g2_buf_16, 7 loads, 2470 um routed
   electrical stage, reading 5: 278 tree nets, 2 over the crosstalk level (count with every tree net held: 0)
     core reset: _08406_, driver _41622_ sg13g2_mux2_1, 2 loads, 666 um routed
   Error: grade_electrical.tcl, 106 reset mux _41622_ drives 2 loads, not its root buffer alone

A second trial kept both root buffers beside the mux. The root halves
still read over (4 loads on 2,254 um, then 2 loads on 1,494 um), and the
stage ran out of rounds. The cause is the placement of the cuts, not the
root: the long haul moved up the tree with every cut. The stage now puts
the second buffer beside the driver, so the input net keeps its length
and each half is read again from the same point, and a mux that drives
several root buffers keeps them all beside it. The block specification
already described the second buffer so.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - Layout
     - Readings
     - Tree nets over at each reading
     - Final check (``reset_crosstalk.tcl``)
   * - Revision 4
     - 2
     - 1, 0
     - 0 of 278 over
   * - 130 MHz grade
     - 6
     - 4, 2, 2, 2, 1, 0
     - 0 of 276 over
   * - Low-power layout
     - 5
     - 2, 1, 1, 1, 0
     - 0 of 272 over
   * - Compact layout
     - 2
     - 3, 0
     - 0 of 268 over
   * - Revision 3 (its own ECO layout, check only)
     - none
     - none
     - 0 of 292 over

The grade took all six rounds that the stage allows. Revision 3's check
reads the tree nets that repair built; none is over, so it needs no mend.

Spare rooms
-----------

With two spare-room rows at each cluster centre, the spare stage's tie
routing stopped with 4 markers on revision 4 and 21 on the grade, as it had
on the low-power layout's first build. Both now keep four rows, with
Metal2 clear above them until the spare stage, as the low-power and compact
layouts do, and both routed their ties without a marker.

Early setup repair
------------------

The gate check of the low-power layout failed at stitching, where it reads
each gate's enable against the planned insertion below the gate before any
setup repair:

.. code-block:: text

   FAIL: u_scoreboard.u_first_entry_gate.u_icg: the enable misses its gate by 0.166 ns
   FAIL: u_scoreboard.u_second_entry_gate.u_icg: the enable misses its gate by 0.106 ns

The path runs from ``u_rebuild.u_out.head_pos`` through the landing count
into the scoreboard's entry enables, 36 cells and 7.95 ns with ideal clocks
against 7.78 ns. After the clock tree stage's repair the same gates read
+0.993 and +0.808 ns. Setup at stitching was -0.46 ns in that layout and
-0.70 to -2.18 ns in the others, since no layout repairs setup before the
clock tree.

The low-power layout now repairs setup at stitching too
(``stitch_setup_repair``). A first trial ran the repair with every move:
it rebuilt 709 cones of logic, the gates read +1.390 ns, and the
equivalence proof of the stitched netlist in ``make signoff`` ended
undecided when its 500 s were used up (the checker's verdict is in
``tools/log_excerpts.rst``).

The repair now keeps the logic as it is (no pin swaps or rebuilt cones,
failing paths only). It moved 17,199 cells and added 9 hold buffers, and
changed no cell's size: stitching's setup went from -0.460 to +0.126 ns,
the gates read +0.785 ns there, +1.046 ns after the tree and +1.439 ns on
the final layout, and the stitched netlist is proved equal to the RTL.

The compact layout's gates met at stitching without it (+0.305 ns). With
the repair, clk reached its port registers at 2.106 ns against the goal of
2.0 ns, through seven buffer levels below the encoder gate, one of them of
fanout 1. Without it the arrival is 1.983 ns, so the compact layout keeps
the repair off.

Reset port buffers
------------------

The first ``make signoff`` of the four layouts on a clean clone
(``fbc8d55``) passed the low-power layout, the compact layout and revision
3, and failed revision 4 and the grade on one electrical item, a reset port
with no buffer (``tools/log_excerpts.rst``). In both, global placement had
left the core reset mux's input on the ``rst_n`` net, so the reset stage
put it behind ``reset_core_port``, a held load. The clock tree stage's port
buffering skips a port whose net has a held load, and its setup repair
took out the buffer that stitching had put on ``rst_n``, so both
synchronizer flops hung on the port net. In the low-power and compact
layouts a placement buffer stood between the port and the mux, and the
port kept its buffer.

The electrical stage, after which no repair runs, now puts a
``sg13g2_buf_2`` (``reset_core_input``) in front of every load of a reset
port whose net holds anything but a single buffer: three loads on revision
4, two on the grade, none on the others. Port buffering for all inputs was
tried there first and also buffered scan inputs whose nets hold an
antenna diode, which would have changed the two layouts that had passed.
Their final DEFs are byte for byte those of the first run. On revision 4
and the grade the flow's setup and hold are unchanged to the ps, and the
crosstalk check still reads no tree net over the level.

The grade's electrical stage then stopped twice in the same place: the
crosstalk count's sixth reading got no closing line from a trial repair.
Run by hand on the same database, and in the clean clone, the stage
passed. The count now runs such a trial once more and gives up only if
the second also lacks the line. The runs after that did not need it.

Starting utilization
--------------------

Revision 4's function is larger. With the units' borders kept, synthesis
puts 2,012 um2 more in the rebuild unit (the copy of N) and leaves the
other units within 300 um2. The flat synthesis of the gated function grew
by 9,766 um2 (1,667,056 to 1,676,822 um2 with the SRAMs), the rest being
the synthesis's own draw of a changed netlist. On the scan netlists:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Layout
     - Release 1.6
     - Revision 4's function
     - Check
   * - Revision 3 frame: revision 3, revision 4
     - 55.09%
     - 55.54%
     - PASS
   * - 130 MHz grade
     - 55.72%
     - 55.69%
     - PASS
   * - Low-power layout
     - 52.95%
     - 53.73%
     - PASS
   * - Compact layout
     - 55.96%
     - 56.79%
     - OPEN (``utilization_compact``)

The compact outline was cut for 56% on revision 3's gated netlist
(691,818 um2), and its locked die bar of 2,450,000 um2 is 6,671 um2 above
it. Grown to the bar, the core would give about 56.5%. A synthesis of the
gated function for area gave 1,672,848 um2, 3,974 um2 less, about 56.5%
as well, and was not kept, since it still misses and would part the
compact netlist from the low-power layout's. The miss stands in
``signoff/pending``. The utilization check reports it as open while that
row stands, and was seen to fail on the compact layout without the row and
on revision 4's scan netlist (55.54%) with the compact layout's key set.

Results
-------

Own checks on the final layouts of the working build. Setup and hold are
the flow's timing on the extracted wires, worst over both modes at the
slow and fast corners.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Check
     - Revision 4
     - 130 MHz grade
     - Low-power layout
     - Compact layout
   * - Setup (func, slow); hold (fast)
     - +0.797; +0.107 ns
     - +0.358; +0.092 ns
     - +1.110; +0.105 ns
     - +1.095; +0.095 ns
   * - Hold buffers, share of cell area
     - 0.69%, 748 cells
     - 1.00%, 1,095 cells
     - 1.29%, 1,394 cells
     - 0.87%, 901 cells
   * - Core reset tree, buffers by level
     - 1/4/25/197/37, 4 to 5 in series
     - 1/7/25/197/32, 4 to 5 in series
     - 1/7/25/197/28, 4 to 5 in series
     - 1/4/25/197/27, 4 to 5 in series
   * - Worst register gate enable, final
     - n/a
     - n/a
     - +1.439 ns
     - +1.401 ns
   * - Latest clock arrival at the port registers, slow: clk; pclk
     - not a goal
     - not a goal
     - not a goal
     - 1.983; 1.031 ns (pclk open)

Not run on these layouts: the kit's extra DRC rules.
