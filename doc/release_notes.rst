Release notes
=============

Each release of Hebe-HRE rests on one commit. A clean clone of that
commit, or of an earlier one with the same build inputs, is built from the
sources to GDS and signed off, and the commands with their output are
recorded in ``runs/release.rst``.

Release 1.8
-----------

Release 1.8 rests on commit ``2c68fbd``, which adds the record rows to
``73a7adf`` and changes no build input. It adds revision 5, revision 4's
function with one more mend laid out afresh, lays out the 130 MHz grade,
the low-power layout and the compact layout again on it, and takes
revision 3 out of the release (block specification, Revision 5;
``runs/rev5.rst``):

- A ``NEW`` or ``APPEND`` taken in the first cycle of an append's open host
  port aborts the append's rebuild as one cycle later does: the rest of
  its readback is taken and dropped through ``rdbk_tlast``, no ``ERROR``
  bit is set, and an ``APPEND`` rebuilds from its own readback. Every
  earlier revision stopped the rebuild there without its drain and left
  the readback waiting at the port for the next append.

``ID`` reads 0x48524505. Six runs that the bench patch adds to the rebuild
testbench reach that cycle after the hash clear and after an earlier
readback's drain, at 115 and 130 MHz; each fails on revision 4 and passes
on revision 5, on the released and the low-power function (verification
document, Revision 5 tests).

.. image:: layout_rev5.png
   :width: 480
   :alt: Revision 5's routed layout, hash banks west, history copies east,
         staging FIFOs on the south edge

Revision 5 is laid out at 115 MHz with the 130 MHz grade's stages in
revision 3's frame. Setup at the slow corner is +1.278 ns, the workload
takes 69.44 mW, and the core reset reaches its registers through 4 to 5
buffers. The grade, the low-power layout and the compact layout are laid
out again on revision 5's function (+0.274, +0.996 and +0.931 ns; 55.25
and 56.00 mW against 62.4 and 56.5 mW). The grade's reset tree cuts place
the second buffer halfway to its loads below the root (a level setting),
and the compact layout's electrical stage takes the clock leaves of its
latest readback port registers a size up, so that clk reaches them at
1.981 ns against 2.0 ns. Every reset tree net of the four layouts is under
the crosstalk repair level. The compact layout's starting utilization is
56.48% against 56% and its pclk arrival 1.061 ns against 0.8 ns, both in
``signoff/pending``.

Revision 3, the layout of the current mask set, carries the faults that
revisions 4 and 5 mend and leaves ``make signoff``, ``make handoff`` and
CI; ``make signoff`` builds its final layout only as the frame of the
frozen checks, and its targets stay. Revision 4's level became revision
5's.

A clean clone of ``fdb33f8``, pulled to ``73a7adf``, ran ``make signoff
SIGNOFF_ARGS=--record``: SIGNOFF PASS on revision 5 and the grade, and
SIGNOFF OPEN on the low-power and compact layouts, whose only open item is
the mutant check's draw at 25 of 30. One survivor there differs from the
design only while the output FIFO's skid pointer holds 3, which it never
does, and the command's proof of it stops at a fixed 20 s of CPU; it
stands in ``signoff/pending`` with a ``tool:`` reason, and ``make
skid-write-proof`` proves that the pointer never holds 3. The four final
DEFs are byte for byte the working build's, on whose GDS the extra DRC
rules ran clean, and revision 3's frame is release 1.3's layout. Two
earlier recordings are in ``runs/release.rst``. On the same build
``signoff run --release`` passed on revision 5 (31 checks), and ``make
handoff`` built and read back the views of the four layouts. CI ended
``ci: 24 passed, 0 failed`` on a clean clone of ``73a7adf``.

Release 1.7
-----------

Release 1.7 rests on commit ``f62a5ed``, which adds the record rows to
``2a29bac`` and changes no build input. It adds revision 4,
revision 3's function with three mends laid out afresh, and lays out the
130 MHz grade, the low-power layout and the compact layout again on it
(block specification, Revision 4; ``runs/rev4.rst``):

- The output credit counts the ten pairs that can still reach the packer
  after it is computed, eight in the pair registers of cycles 0 to 7 and two
  that the aligner takes before it sees the credit fall. With nine, a run of
  one-byte records against a slow output overwrote a ``comp_tlast`` mark and
  left the host port closed.
- The rebuild decoder keeps its own copy of N, so a rebuild that ``NEW`` or
  ``APPEND`` aborts no longer checks its last symbol against the next
  dataset's N and sets ``ERROR.AFTER_N``.
- A start keeps a word on offer at the compressed port until it is taken,
  as the AXI4-Stream handshake requires.

``ID`` reads 0x48524504. Each mend has a test that fails on revision 3 and
passes on revision 4 (verification document, Revision 4 tests): the new
output testbench ``tests/hebe_hre_output_tb.sv`` and two abort runs that the
bench patch adds to the rebuild testbench.

.. image:: layout_rev4.png
   :width: 480
   :alt: Revision 4's routed layout, hash banks west, history copies east,
         staging FIFOs on the south edge

Revision 4 is laid out at 115 MHz with the 130 MHz grade's stages in
revision 3's frame: planned reset trees, spare rooms of four rows and the
spare stage. Setup at the slow corner is +0.798 ns, the workload
takes 69.25 mW, and the core reset reaches its registers through 4
to 5 buffers. The grade, the low-power layout and the compact layout are
laid out again on revision 4's function (+0.358, +1.102 and
+1.096 ns; 55.71 and 56.14 mW against 62.4 and 56.5
mW). The reset tree cuts now place the second buffer beside its driver, the
low-power layout repairs setup at stitching without rebuilding logic, and
the electrical stage buffers a reset port whose synchronizer hangs on the
port net. Every reset tree net of the five layouts is under the crosstalk
repair level, revision 3's included (0 of 292).

The compact layout's starting utilization is 56.79% against 56%, since
revision 4's function is larger and the die bar leaves room for about
56.5%; the miss stands in ``signoff/pending``. The decision latency is now
counted from the host handshake: 10 to 14 cycles against the requirements'
8, listed as open (``runs/decision_latency.rst``). The interface
specification gives the first-copy bounds of the register crossing, the
reset values, the end of a drain and the other points that a reader had to
guess.

Revision 3 stays the layout of the current mask set and keeps the three
faults. Release 1.1, revision 2 and the spare layout leave ``make
signoff``, ``make handoff`` and CI, and are built only under revision 3.

A clean clone of ``2a29bac`` ran ``make signoff SIGNOFF_ARGS=--record``,
which rebuilt revision 3 (with release 1.1, revision 2 and the spare
layout under it), revision 4, the grade, the low-power layout and the
compact layout from the sources to GDS, and ended SIGNOFF PASS on all five
configurations (``runs/release.rst``). Revision 3's final DEF is byte for
byte release 1.3's, and the other four final DEFs are byte for byte the
working build's, on whose GDS the extra DRC rules ran clean
(``runs/layout_checks.rst``). Two earlier clean-clone runs failed and are
recorded there: revision 4 and the grade on a reset port without a buffer,
and then the low-power layout's mutant check on a proof that ran out of
time on a loaded machine. On the same build ``signoff run --release``
passed on revision 4 (31 checks), and ``make handoff`` built and read back
the views of all five layouts.

Release 1.6
-----------

Release 1.6 rests on commit ``a53f906``. It adds the compact layout: the
low-power layout's function and synthesis laid out on an outline of its
own at 56% starting utilization, for a chip floorplan that takes a smaller
block (block specification, Compact layout; ``runs/compact.rst``). The
RTL, the patches, the netlist and ``ID`` are the low-power layout's. The
die is 1,868.16 x 1,307.88 um, 2,443,329 um2, 2.9% under revision 3's, at
1.45:1 so that the centre column keeps its width; the pair channels, the
gap between the pairs and the south channel give up the 41.58 um of
height, and the placement trial read every region at 60% or less (centre
column 59.3%). Revision 3's pins keep their edges, layers, shapes and
order and move with the columns and channels they face. The clock tree
keeps ``sg13g2_buf_2`` and ``buf_4`` at its leaves and builds the trunk
from each clock pin to the gates and cluster roots of ``sg13g2_buf_8`` and
``buf_16`` (67 and 238), so clk reaches the port registers at 1.878 ns at
the slow corner against 3.333 ns in the low-power layout, and the clock
network takes 0.61 mW more. The workload's power is 56.10 mW against the
goal of 56.5 mW, and setup at the slow corner is +1.297 ns.

.. image:: layout_compact.png
   :width: 480
   :alt: The compact layout's routed layout, hash banks west, history copies east,
         staging FIFOs on the south edge

pclk reaches its port registers at 1.039 ns against the goal of 0.8 ns
after three trunk builds, and the miss stands in ``signoff/pending``
(``clock_arrival_pclk``): the register gates on pclk put a gate and two
buffer levels between the pin and the APB registers.

The review findings on release 1.5 are fixed. Each level's stage settings
(functional SDC, the stage that scan and stitching start from, tree cells
and cluster span, gate steps, held routing calls) are in a settings file of
its own that the stage scripts read, and no tool command is renamed; the
released layouts' final DEFs came out byte for byte as in the second
recording of release 1.5. The hash SRAMs' idle-enable saving is traced to
the SRAM Liberty's clock-pin entries: 0.23 mW of the 6.17 mW is the
idle-edge energy, and the rest comes from the power check's weighting of
the entries by independent pin duties (block specification, Low-power
layout). The integration notes give revision 3's clock arrival as 1.803 ns
in both tables, and the README has one targets table, with the make
targets in the build document.

A clean clone of ``e8ea27b`` ran ``make signoff SIGNOFF_ARGS=--record``
(149.1 minutes), which rebuilt release 1.1, revision 2, the spare layout,
revision 3, the 130 MHz grade, the low-power layout and the compact layout
from the sources to GDS, ended SIGNOFF PASS on all seven configurations and
wrote the compact layout's rows to ``runs/signoff.csv``, with the released
rows unchanged. The six released final DEFs are byte for byte those of
release 1.5's second recording. Brought to ``a53f906``, which adds those
rows and changes no build input, the same build ran ``signoff run
--release`` on the compact layout (SIGNOFF PASS, 31 checks; ports and pin
order unchanged against revision 3; outline and power goals met) and
``make handoff``, which built all seven sets of views from that build, with
the supply pins of each abstract listed beside its LEF
(``runs/release.rst``). The kit's extra DRC rules ran clean on the compact
layout's GDS. CI on a clean clone of ``e8ea27b`` ended ``ci: 25 passed, 0
failed`` in 13 min 35 s beside the release build (``runs/ci.rst``). The
rebuild time stays open in ``signoff/pending`` at 4,536 cycles against
4,300, with the compact layout's pclk arrival.

Release 1.5
-----------

Release 1.5 rests on commit ``cf892f0``, its second recording (below). It
was first recorded on ``f024e50``, whose layouts left reset tree nets over
the level at which repair acts against crosstalk. The release adds the
low-power layout:
revision 3's function laid out afresh at 115 MHz on revision 3's outline,
pins and pin order, for a new mask set (block specification, Low-power
layout; ``runs/low_power.rst``). Two RTL patches follow revision 3's.
``eco/clock_gates.patch`` puts 47 register clock gates behind the clock
gate wrapper over 1,409 flops that load one entry at a time (the packer's
word queue, the mark FIFO, the output skid, the scoreboard queue and the
register crossing's copies), each with ``scan_en`` on its test enable, and
``eco/hash_idle.patch`` holds the hash ports' REN and WEN low in idle
cycles. The locked benches pass on them unchanged, and registers, register
map and ``ID`` are revision 3's. The layout runs the 130 MHz grade's stages
at 8.696 ns, with the gates' planned insertion as a latency before the
tree, a clock tree of ``sg13g2_buf_2`` and ``buf_4`` chosen from its power
by cell size, and four rows kept at each spare cluster. Power on the
sustained workload at the typical corner fell from 69.35 to 55.70 mW,
6.70 mW under the goal of 62.4 mW. Downsizing on paths with slack gained
0.08 mW in a trial and was not kept.

The reset stage that the grade and the low-power layout share now builds
its trees of ``sg13g2_buf_16`` held at size, on nets at double width and
spacing, with long leaves split and a port buffer ahead of the APB reset
mux. The router's crosstalk warning named 18 tree nets of release 1.4's
grade at stitching and names none now. In the first recording tree nets
stayed over the level at which repair acts on an ordinary net (1 in the
grade, 4 in the low-power layout, read net by net); the second recording
brings every one under it. The 130 MHz grade
is laid out again with this stage (``runs/grade_130.rst``), and release
1.4's grade stays buildable from its commit.

.. image:: layout_lp.png
   :width: 480
   :alt: The low-power layout's routed layout, with the same macro places as
         revision 3

The review findings on release 1.4 are fixed. The kit's extra DRC rules
ran clean on revision 3's, the grade's and the low-power layout's GDS, the run
records give the ten worst setup and five worst hold endpoints of the grade
and the low-power layout (``make worst-paths``), and the README is short,
with the release sections moved here.

A clean clone of ``e6154b4`` ran ``make signoff SIGNOFF_ARGS=--record``
(102.5 minutes), which rebuilt release 1.1, revision 2, the spare layout,
revision 3, the 130 MHz grade and the low-power layout from the sources to
GDS, ended SIGNOFF PASS on all six configurations and wrote the low-power
layout's rows and the grade's renewed rows to ``runs/signoff.csv``, with
the released rows unchanged. Brought to ``f024e50``, which adds those rows
and changes no build input, the same build ran ``signoff run --release`` on
the low-power layout and on the grade (SIGNOFF PASS, 31 checks each, ports,
pins, pin order and outline unchanged against revision 3) and ``make
handoff``, which built all six sets of views from that build
(``runs/release.rst``). CI on a clean clone of ``e6154b4`` ended ``ci: 18
passed, 0 failed`` in 15 min 5 s beside the release run (``runs/ci.rst``).
The rebuild time stays open in ``signoff/pending`` at 4,536 cycles against
4,300.

Second recording
~~~~~~~~~~~~~~~~

A check of its own reads every reset tree net of a final layout alone by
repair's crosstalk count on the extracted wires (``make reset-crosstalk``,
``flow/checks/reset_crosstalk.tcl``). On the layouts of ``f024e50`` it found
one tree net of the grade and four of the low-power layout over the level,
one of them the APB mux output, which stitching had moved 330 um from its
root buffer. Timing repair moves registers after the reset stage, so the
electrical stage now reads the tree nets on the ECO stage's extracted wires
and moves a far load to a nearer driver of its tree and depth (or adds a
second buffer on the driver's input) in rounds, each routed and extracted
in the session, until none is over the level, and the reset stage locks
both muxes. The grade closed in three rounds and the low-power layout in
four, each by moving loads alone, with no buffer added and no load deeper
in the tree. The check reads 0 of 256 and 0 of 264 tree nets over the level
on the final layouts, and fails on a copy whose longest tree net has the
weakest driver (``make check-selftest-crosstalk-130``, ``-lp``). The runs
are in ``runs/grade_130.rst`` ("Every tree net under the level").

The gated packer also has an entry edge test (``tests/unit/pack_lp``, in
CI) that catches the register gate with its clock inverted, a survivor of
the low-power layout's mutant draw that no port shows.

A clean clone of ``33eee1f`` ran ``make signoff SIGNOFF_ARGS=--record``
(103.8 minutes), which rebuilt all six configurations and ended SIGNOFF
PASS on each. The released records of release 1.1, revision 2, the spare
layout and revision 3 were unchanged, and the grade's and the low-power
layout's rows were renewed: setup +0.378 and +0.840 ns, hold +0.100 and
+0.094 ns, power 78.84 and 55.08 mW (goal at most 62.4 mW). Brought to
``cf892f0``, which adds those rows and changes no build input, the same
build ran ``signoff run --release`` on the low-power layout and on the
grade (SIGNOFF PASS, 31 checks each, ports, pins, pin order and outline
unchanged against revision 3) and ``make handoff``, which built all six
sets of views (``runs/release.rst``). The kit's extra DRC rules
ran clean on both changed layouts' final GDS (``runs/layout_checks.rst``). CI on a clean clone of
``b2bc5c1`` ended ``ci: 20 passed, 0 failed`` in 12 min 1 s
(``runs/ci.rst``).

Release 1.4
-----------

Release 1.4 rests on commit ``38bbd59`` and adds the 130 MHz grade:
revision 3's RTL, ``ID`` and benches laid out afresh with a 7.692 ns core
clock on revision 3's outline, pins and pin order (block specification, 130
MHz grade; ``runs/grade_130.rst``). The port budgets stay in ns, so every
port path lost 1.004 ns against revision 3, and the plan listed the four
that came within 0.7 ns. The released stage scripts run unchanged at the
new period in build folders of the grade's own, with four stages added: a
ports stage that places revision 3's pins, holds the stream ports' front
logic in regions at their pins and keeps room for the spare clusters, a
reset stage that builds both reset trees after global placement (3 and 2
levels, fanout 8 and 7 at the leaves, kept from repair), a repair of slew,
capacitance and fanout on the ECO stage's extracted wires, and the spare
room stage before release 1.3's spare stage. The flow met 130 MHz without
an RTL change, with +0.472 ns of setup and +0.102 ns of hold, and every
stream port path gained over revision 3's layout at the new period
(``rdbk_tvalid`` +0.684 ns, ``comp_tready`` +0.828 ns). Power is 78.9 mW
with the workload's activity at the typical corner.

The grade is built by ``flow/grade.mk`` with the constraints in
``constraints/func_130.sdc``, and its reset trees are made by
``flow/reset_tree.tcl`` and checked by ``flow/checks/reset_tree.tcl``. Its
sign-off configuration is ``signoff/hebe_hre_130.toml``.

.. image:: layout_130.png
   :width: 480
   :alt: The 130 MHz grade's routed layout, with the same macro places as
         revision 3

A clean clone of ``53b2db2`` ran ``make signoff SIGNOFF_ARGS=--record``
(108.9 minutes), which rebuilt release 1.1, revision 2, the spare layout,
revision 3 and the 130 MHz grade from the sources to GDS, ended SIGNOFF
PASS on all five configurations and wrote the grade's rows to
``runs/signoff.csv``, with the released rows unchanged. Brought to
``38bbd59``, which adds those rows and changes no build input, the same
build ran ``signoff run --release`` on the grade (SIGNOFF PASS, 31 checks,
the record compared, ports, pins, pin order and outline unchanged against
revision 3) and ``make handoff``, which built all five sets of views from
that layout (``runs/release.rst``). CI on a clean clone of ``c08cd27``
ended ``ci: 13 passed, 0 failed`` in 22 min 10 s beside a sign-off run,
and on ``650633e`` in 16 min 20 s alone (``runs/ci.rst``). The rebuild time
stays open in ``signoff/pending`` at 4,536 cycles against 4,300.

The review findings on release 1.3 are fixed. Revision 3's rerouted-net
goal is bounded below as well (10), the ECO stage's truth-table check fails
on a bad input in ``make check-selftest``, and
``doc/apb_error_region.png`` is labelled.

Release 1.3
-----------

Release 1.3 rests on commit ``10b3674``. Revision 2's routed layout gets 35
spare clusters before its base layers are made (block specification, Spare
cells): 490 spare cells of the kinds that the control logic uses and 175
tie cells, placed in free sites with every cell of revision 2 in its place,
and 175 tie nets routed on Metal1 and Metal2 only, with every other net held
as special wiring (``flow/spare_cells.tcl``, ``runs/spare_cells.rst``). The
function and ``ID`` stay revision 2's. The spare layout is signed off by
``signoff/hebe_hre_spare.toml``.

Revision 3 answers an APB access to an unlisted word address (0x024 to
0xFFC) with ``apb_pslverr`` and reads ``ID`` as 0x48524503 (interface
specification, Registers). The RTL change is ``eco/apb_error.patch`` after
revision 2's, and the locked testbench takes a third patch,
``eco/apb_error_bench.patch``, that sets ``ID`` and expects the error at
its five unlisted accesses. The layout change is metal-only: two spare
gates of the cluster by the APB registers (a NOR3 of revision 2's three
decode nets and an OR2 into the error answer) and ``ID`` bit 0 back on its
old net, nine nets routed on Metal1 to Metal3 with every other net held, and
the fill of those layers renewed. No cell is added, moved, removed or
resized, and sign-off's frozen check finds no change on the base layers
or on Via3 to TopMetal2, so the masks that change are Metal1 to Metal3 and
Via1 to Via2 (``flow/apb_error_eco.tcl``, ``runs/apb_error_eco.rst``,
integration notes). Revision 3 is signed off by
``signoff/hebe_hre_rev3.toml``. The new testbench
``tests/hebe_hre_apb_tb.sv`` passes its six runs on revision 3, and five of
them fail on revision 2.

A clean clone of ``40bd22f`` ran ``make signoff SIGNOFF_ARGS=--record``
(93.6 minutes), which rebuilt release 1.1, revision 2, the spare layout and
revision 3 from the sources to GDS and ended SIGNOFF PASS on release 1.1,
revision 2 and the spare layout. Revision 3's configuration there still
bounded the rerouted nets at the nine counted ones and failed that goal
alone (10). Brought to ``10b3674``, which changes no build input and whose
record equals what that run wrote, the same build ran revision 3's
sign-off again (SIGNOFF PASS, 30 checks, the record unchanged), ``signoff
run --release`` on the spare layout's and revision 3's configurations
(SIGNOFF PASS, 31 checks each, the record compared) and ``make handoff``,
which built all four sets of views from that layout
(``runs/release.rst``). CI on a clean clone of ``1243d62`` ended ``ci: 8
passed, 0 failed`` (``runs/ci.rst``).

This release gave 15 of the 21 buffers on the core reset's path to hash
bank 0's clear flops as driving a single sink. A recount on revision 3's
final DEF finds 14.

Release 1.2
-----------

Release 1.2 rests on commit ``06ba616`` and is revision 2 of the block. A
readback beat taken during a rebuild with ``rdbk_tkeep`` other than 1111
raises ``ERROR[5]`` ``KEEP`` and stops the rebuild by the existing error
path, and ``ID`` reads 0x48524502 (block specification, Readback keep
check). The top must now drive ``rdbk_tkeep`` with the source's keep
(integration notes). The RTL change is ``eco/rtl.patch`` on release
1.1's locked RTL, and the layout is release 1.1's routed database patched
at net level by ``flow/keep_eco.tcl``: 7 scan flops on chains of their own
clocks and 40 gates in free sites, no released cell moved, 136 nets routed
again, then the release's own finish stage (``runs/keep_eco.rst``).

On a clean clone of ``06ba616``, ``make signoff SIGNOFF_ARGS=--record``
ended SIGNOFF PASS on ``signoff/hebe_hre.toml`` (release 1.1) and on
``signoff/hebe_hre_eco.toml`` (revision 2, the frozen layout and the goals
included), and left ``runs/signoff.csv`` unchanged. ``signoff run
--release`` on the ECO's configuration ended SIGNOFF PASS with 31 checks,
the record compared, and ``make handoff`` built and read back both
revisions' views, with a test top for revision 2 that drives
``rdbk_tkeep`` (``runs/release.rst``). The same commands on ``c379599``,
before the keep check testbench's last run was added, gave the same
figures. The keep check testbench ``tests/hebe_hre_keep_tb.sv`` passes its
eleven runs on revision 2, and ten of them fail on release 1.1's RTL, which
takes a bad keep as data. In the kit's density deck, which sign-off does
not run, Metal2 reads 33.49% on revision 2's GDS.

Commit ``06ba616`` builds a hand-off summary of the sign-off report that
names the wrong DEF: it looks up release 1.1's final DEF, which the ECO's
report holds as the frozen start, so revision 2's summary says that its
run read a different DEF. The fix is ``eb4900e``, after the release
commit. The views and the sign-off figures of release 1.2 are not
affected, and the summary reads correctly when built from ``eb4900e`` or
later.

Release 1.1
-----------

Release 1.1 rests on commit ``5fb9b90``. It changes the rebuild decoder for
rate: a planner over two symbol entries with early far reads, whole-word
``hist3`` writes from a two-word assembly, an 18-byte near reach, and bank
inserts fed from a two-word key window, paid for by a 21-word output packer
queue. The workload readback rebuilds in 4,536 cycles against 5,337 in
release 1.0, on the same outline at 55.09% utilization. On a clean clone,
``make signoff`` ended SIGNOFF PASS (30 checks, the record included),
``signoff run --release`` on the same build ended SIGNOFF PASS, and ``make
handoff`` built the views from that layout (``runs/release.rst``). The
kit's extra DRC rules passed on its GDS in a run of their own. A new
testbench beside the locked one (``tests/hebe_hre_rebuild_tb.sv``) holds
the directed tests of the change. Its routed netlist has 49,508 cells, none
of them excluded, and its cells take 61.06% of the area outside the SRAMs
after routing (the routed checks of the release 1.2 build, which rebuilds
release 1.1 unchanged). Until release 1.2 the README gave release 1.0's
figures for these two, 48,420 cells and 61.8%.

Release 1.0
-----------

Release 1.0 rests on commit ``4fcdae6``. On a clean clone of it, ``make
signoff`` rebuilt the block to GDS, passed the project's own checks and ended
SIGNOFF PASS (30 checks, the record included), and ``signoff run
--release`` on the same build ended SIGNOFF PASS. ``make handoff`` then built
the views from that layout with the run's reports (``runs/release.rst``).
Later commits change documents and test probes only.

At this release ``signoff/pending`` was empty. The items still open were
the rebuild time (5,337 cycles against about 4,100), the ECMA-321 facts
that could not be checked against the standard's text, Metal2's global
density (33.66% against 35%, for the chip's fill to make up), the IR drop
above the block, and the surviving mutants (27 of 30 and 19 of 20 caught).

Two of the project's own checks are not needed here. Flat timing across a
hierarchy has nothing to check, because the block is one flat level. The
clock-path slew needs no check of its own, because neither SDC limits it
with ``set_max_transition -clock_path``. The worst clock-pin slew at the
typical corner is 52.0 ps, against sign-off's 150 ps.

RTL freeze was declared at commit ``9bf8151``. Its die outline is now fixed
in the floorplan. Three RTL changes followed, each for a reason recorded in
the design review (C1, C2) or the verification document: a copy of the hash
clear state in each bank, the removal of the scoreboard's dead next-word
path and the verifier's unused input, and an assertion in the clock gate
wrapper.
