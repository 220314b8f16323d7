Continuous integration from a clean clone
=========================================

CI runs ``.ci/run`` in a fresh clone of main with an empty home folder. The
script installs the Debian packages that the flow needs where they are
missing and calls ``make ci``. That target runs five steps in order, each
one even after an earlier one failed, and ends with a line such as
``ci: 4 passed, 1 failed``:

- ``mutants``: sign-off's lock, design, bench, coverage and mutant checks
- ``place``: synthesis, floorplan, scan swap, power grid, global placement
  and scan stitching
- ``equiv``: the synthesis netlist and then the stitched netlist proved
  equal to the RTL
- ``early``: the early sign-off run on the stitched DEF
- ``checks``: excluded cells, utilization, hold buffers, and the floorplan
  and scan targets

Every sign-off run is held to four cores. Until the bench passed, the first
step ran lock, design and bench alone. The bench first passed all eleven runs
in a clean clone of ``45b9b56``, so the mutant check joined CI then, and the
coverage check joined at RTL freeze. The runs in this record are from that
commit and from ``ae2813b``. A run on a clean clone of ``fe0ee29``, with the mutant
score still listed in ``signoff/pending``, ended ``ci: 5 passed, 0
failed``. The last one, ``.ci/run`` with an empty home folder on a clean
clone of ``1d6face``, with ``signoff/pending`` empty and the mutant check
passing, ended ``ci: 5 passed, 0 failed`` in 7 min 27 s.

Revision 2 added a sixth step, the lock, design and bench checks of
``signoff/hebe_hre_eco.toml`` on the patched RTL in ``build/rev2``. The
first clean-clone run with it, ``.ci/run`` with an empty home folder on
``c379599`` beside a whole ``make signoff`` on the same machine, ended
``ci: 6 passed, 0 failed`` in 9 min 12 s:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        16 of 16 items passed, 15 s
    SIGNOFF PARTIAL hebe_hre_eco (not signed off): 3 passed; not run: ...
    ci: 6 passed, 0 failed

The keep check testbench's ``full`` run joined the bench step with commit
``fe3c307``. ``.ci/run`` with an empty home folder on a clean clone of
``06ba616``, beside a whole ``make signoff`` on the same machine, ended
``ci: 6 passed, 0 failed`` in 15 min 33 s, with ``PASS bench 16 of 16
items passed, 28 s`` for revision 2.
The same step list alone on a clean clone of ``054bcdb`` took 15 min 45 s,
of which 9 min 5 s went to the first step at four jobs. With eight jobs in
that step (commit ``c243ddc``), ``.ci/run`` with an empty home folder on a
clean clone of ``c243ddc`` ended ``ci: 6 passed, 0 failed`` in 12 min 4 s,
with the first step's mutant check at 321 s.

Release 1.3 added two steps, the lock, design and bench checks of the
spare layout's and revision 3's configurations, on revision 2's patched
RTL and on revision 3's in ``build/rev3``. ``.ci/run`` with an empty home
folder on a clean clone of ``1243d62``, beside the whole ``make signoff``
of release 1.3 on the same machine, ended ``ci: 8 passed, 0 failed`` in
17 min 11 s.
On a clean clone of ``c5a9ff7``, which adds the release 1.3 record, it
ended ``ci: 8 passed, 0 failed`` in 13 min 48 s alone.

Release 1.4 added five steps for the 130 MHz grade: its synthesis, floorplan,
ports stage, scan swap, power grid, global placement, reset trees and
stitching in ``build/g130`` (``g130-place``), the equivalence proofs of its
synthesis and stitched netlists (``g130-equiv``), the early sign-off run on
its stitched DEF (``g130-early``), its cell, utilization, hold-buffer,
floorplan, scan and reset-tree checks (``g130-checks``), and the lock,
design and bench checks of ``signoff/hebe_hre_130.toml``
(``signoff-130-design``). ``.ci/run`` with an empty home folder on a clean
clone of ``c08cd27``, beside a whole sign-off run of the grade on the same
machine, ended ``ci: 13 passed, 0 failed`` in 22 min 10 s. The grade's
checks there read 55.72% starting utilization, the centre column at 58.7%
and both reset trees passing.
On a clean clone of ``650633e``, which declares release 1.4, it ended
``ci: 13 passed, 0 failed`` in 16 min 20 s alone.

Release 1.5 added five steps for the low-power layout in ``build/lp``: its
synthesis through stitching (``lp-place``), the proofs of its synthesis and
stitched netlists (``lp-equiv``), the early run (``lp-early``), the own
checks with the reset trees and the clock gate report at placement
(``lp-checks``), and the lock, design and bench checks of
``signoff/hebe_hre_lp.toml`` (``signoff-lp-design``). To stay near 20
minutes the steps now run in two lanes side by side: the release and ECO
steps in one, the grade's and the low-power layout's in the other, each in
its own build folders. Each step's output goes to ``build/ci/STEP.log``, and
the last 30 lines of a failed step are printed. ``.ci/run`` with an empty
home folder on a clean clone of ``e2a15c9``, beside a drc run with the extra
rules and a layout run of the grade, ended ``ci: 18 passed, 0 failed`` in
16 min 29 s (989 s). The longest steps were the mutants (368 s) and the
release's, grade's and low-power layout's own checks (331, 325 and 261 s).
On a clean clone of ``e6154b4``, the release 1.5 build's commit, beside
the start of that release's ``make signoff`` and two drc runs with the
extra rules, it ended ``ci: 18 passed, 0 failed`` in 15 min 5 s (905 s).
The low-power layout's checks read 52.95% starting utilization, the centre
column at 56.3% and the south channel at 55.4%, eight chains, both reset
trees passing and every gate's enable met at placement (+0.456 ns with the
planned latencies).
On a clean clone of ``d9f1e2b``, which carries the release 1.5 records and
changes no build input since ``e6154b4``, it ended ``ci: 18 passed, 0
failed`` in 10 min 55 s (655 s) alone.

On a clean clone of ``33eee1f``, which reads the reset tree nets in the
electrical stage and locks the reset muxes, it ended ``ci: 18 passed, 0
failed`` in 16 min 18 s (978 s) beside the release run of the second
recording of release 1.5. The low-power layout's reset stage (``lp-place``)
took 42 s. ``dfbdd6f`` adds two steps to the second lane, the gated
packer's entry edge test and its failure on a bad copy. On a clean clone of
``b2bc5c1``, which carries the second recording's records and changes no
build input since ``cf892f0``, CI ended ``ci: 20 passed, 0 failed`` in 12
min 1 s (721 s) alone; the two new steps took 10 s and 8 s.

Release 1.6 added five steps for the compact layout in ``build/compact``:
its synthesis through stitching (``compact-place``), the proofs
(``compact-equiv``), the early run (``compact-early``), the own checks
with the reset trees and the clock gate report at placement
(``compact-checks``), and the lock, design and bench checks of
``signoff/hebe_hre_compact.toml`` (``signoff-compact-design``). The steps
now run in three lanes: the release and ECO steps, the low-power layout's,
and the grade's followed by the compact layout's. On a clean clone of
``a535549`` with the compact steps in the grade's lane, beside a sign-off
run and the hand-off of the compact layout, CI ended ``ci: 25 passed, 0
failed`` in about 28 minutes, the second lane the longest. With three
lanes, ``.ci/run`` with an empty home folder on a clean clone of
``e8ea27b``, beside the release 1.6 build's ``make signoff`` and a drc run
with the extra rules, ended ``ci: 25 passed, 0 failed`` in 13 min 35 s
(815 s). The longest steps were the mutants (338 s) and the grade's, the
low-power layout's and the compact layout's own checks (267, 233 and
204 s). The compact layout's checks read 55.96% starting
utilization, every region at 60% or less, eight chains and both reset
trees passing.
On a clean clone of ``6fdd835``, which carries the release 1.6 records and
changes no build input since ``e8ea27b``, CI ended ``ci: 25 passed, 0
failed`` in 15 min 31 s (931 s) alone; the third lane, the grade's and the
compact layout's steps, was the longest.

Release 1.7 takes release 1.1's steps and those of revision 2 and the
spare layout out of CI and runs revision 4's in the first lane: its lock,
design, bench, coverage and mutant checks (``rev4-mutants``), the flow
through stitching in ``build/rev4``, the proof, the early run and the own
checks, then revision 3's lock, design and bench checks; 23 steps. On a
clean clone of ``fbc8d55`` CI ended ``ci: 22 passed, 1 failed``: the
gated packer's unit test (``lp-unit-edges``) expected every word to drop
at a restart, which was revision 3's fault, and its reference now keeps a
word on offer (``rev4.rst``). On a clean clone of ``8f933c1``, beside the
second ``make signoff``, CI ended ``ci: 23 passed, 0 failed`` in 13 min
58 s (838 s); the mutant step took 587 s and the low-power packer's test
passed all seven phases with its entry edge check.
On a clean clone of ``bcbdb2a``, which carries the release 1.7 record
and changes no build input since ``2a29bac``, beside the end of the
release build's ``make handoff`` and two drc runs, CI ended ``ci: 23
passed, 0 failed`` in 13 min 7 s (787 s).

Release 1.8 runs revision 5's steps in the first lane in place of revision
4's and takes revision 3's lock, design and bench checks out; the second
lane adds the skid pointer proof of the gated output FIFO
(``skid-write-proof``) and its failure on a bad copy
(``check-selftest-skid-write``): 24 steps. On a clean clone of
``73a7adf``, ``.ci/run`` with an empty home folder, beside the release
build's third ``make signoff``, ended ``ci: 24 passed, 0 failed`` in 18
min 13 s (1,093 s). The first lane was the longest: the mutant step took
768 s (its bench and coverage runs include the six new rebuild runs) and
revision 5's own checks 172 s; the two new steps took 2 s and 4 s.
On a clean clone of ``1cdca61``, which carries the release 1.8 record and
documents and changes no build input since ``73a7adf``, CI ended ``ci: 24
passed, 0 failed`` in 13 min 40 s (820 s) alone.
On a clean clone of ``a32b221``, which changes documents and one comment
since ``2e54005``, CI ended ``ci: 24 passed, 0 failed`` in 18 min 12 s
(1,092 s) alone. Every step took about a third longer than on
``1cdca61`` (the mutant step 777 s against 583 s, revision 5's checks
185 s against 144 s), so the first lane, at 1,091 s, sets the time.

Timing
------

The last clean-clone run took 8 min 27 s, on a machine that other runs
shared. The figures below are from its logs.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Step
     - Time
     - Result
   * - Lock, design, bench, mutants
     - 5 min 49 s
     - Bench 16 of 16 items in 19 s. Mutants fail, 20 of 30 caught
       (85% needed) and 16 of 20 in control logic (70% needed).
   * - Flow to stitching
     - 14 s
     - 39,533 cells after synthesis, worst slack +0.341 ns after stitching
   * - Equivalence
     - 12 s
     - Both netlists equivalent
   * - Early sign-off
     - 31 s
     - ``SIGNOFF PARTIAL``, see below
   * - Own checks
     - 1 min 41 s
     - All pass. The halo and region loops of the floorplan check take most
       of it.

Without the core limit the same step took 3 min 51 s. The whole of CI stays
well inside its 20 minutes.

Mutants
-------

The ten survivors of the general draw and four of the control draw are the
next work for the bench. Those of the general draw are:

- ``hre_scoreboard.v:360``, bit 8 of ``queue_data[0]`` stuck at 1
- ``hre_bit_unpack.v:82``, ``copy_bits[19]`` stuck at 1 in ``copy_fits``
- ``hre_copy_expand.v:144``, ``last_read_valid`` stuck at 0
- ``hre_verify_slot.v:129``, ``load_high_hit`` of slot 1 stuck at 0
- ``hre_cdc_registers.v:69``, ``refresh_send`` stuck at 1
- ``hre_hash_clear.v:11``, ``clr_busy`` never reset
- ``hre_clock_gate.v:9``, the decoder gate's test enable stuck at 1
- ``hre_reset_sync.v:12``, ``u_apb_rst.stage1`` never reset
- ``hre_cdc_reset_view.v:37``, ``core_running`` stuck at 1
- ``hre_scoreboard.v:239``, ``~push_word`` stuck at 0 in ``push_last``

In the control draw the survivors are ``cand_diff != 0`` stuck at 1 in slot
0's ``cand_limit``, ``starved0`` inverted in the hash arbiter, and
``stage_done`` and ``give1_first`` inverted in the rebuild output. An
earlier draw on the RTL of ``45b9b56`` caught 21 of 30 and 15 of 20.

Failures of the flow on bad inputs
----------------------------------

The flow must stop on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro and an unconnected supply. Each fault was put once
into a copy of the sources in the build folder, and ``make place`` was run
on it. Every copy failed at the step below, with the tool's line kept in the
tools notes (Log excerpts, Layout).

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Fault
     - Bad input
     - Failed step and cause
   * - Unconstrained endpoint
     - The output delays of ``comp_*`` removed
     - Stitching, 34 unconstrained endpoints
   * - Constraint that matches nothing
     - A false path from a port that does not exist
     - Floorplan, port not found and an empty exception
   * - Illegal macro
     - The gap between the macro pairs set to -20 um
     - Floorplan, ``hash2`` overlaps ``hash1``
   * - Unconnected supply
     - The ``VDDARRAY!`` connection of the SRAMs left out
     - Power grid, ``VDDARRAY!`` of every SRAM unconnected

Equivalence
-----------

On the third trial placement the proof of the placed netlist never ended,
with or without the resets in the job, and the checker suspected the
registers ``rb_out_cnt`` and ``rb_out_data`` of the rebuild output. Their
data come from the head of a register queue of five entries whose read
pointer has three bits. The reference leaves a read past the fifth entry as
unknown, and the job asked that the netlist agree with every value of that
unknown. That holds only because the pointer wraps at the fifth entry, a
fact about reachable states that the search did not establish within its
budget.

The job now lets that unknown take any value. It is the only unknown in the
reference, and the RTL never reads it. Both netlists were then proved
within seconds, so the design is proved whole and not unit by unit. A
wrong gate put into a copy of the stitched netlist was found.

.. list-table::
   :header-rows: 1
   :widths: 35 30 20 15

   * - Netlist
     - Job
     - Verdict
     - Time
   * - Trial 3, stitched
     - No reset
     - No answer
     - 5 min
   * - Trial 3, stitched
     - Both resets, 8 cycles
     - No answer
     - 900 s budget
   * - First full run, synthesis
     - Unknown must match every value
     - No answer, stopped
     - 300 s
   * - First full run, synthesis
     - Unknown takes any value
     - Equivalent
     - 7 s
   * - First full run, stitched
     - Unknown takes any value
     - Equivalent
     - 7 s
   * - First full run, stitched, one NAND2 made a NOR2
     - Unknown takes any value
     - Not equivalent
     - 132 s
   * - CI clone, both netlists
     - Unknown takes any value
     - Equivalent
     - 5 s each

The budget is 600 s, so that a design the search cannot close still ends
inside CI's time. With the two clocks the job turns the control rule off,
so glitches and crossings are left to the crossings check.

Early sign-off on the placement
-------------------------------

The early run on the stitched DEF of the last CI run gave:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   placement    an early run judges only taps, and this kit needs none
    PASS  constrained  19 of 19 items passed, 30 s
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  exceptions   3 of 3 items passed, 30 s
    PASS  sdc          21 of 21 items passed, 30 s
    figures: timed_endpoints=31906 exceptions=16 excepted_endpoints=3318 max_delays_ns=32
    SIGNOFF PARTIAL hebe_hre (not signed off): 4 passed; not applicable: placement

The first full run's placement gave the same verdict, with 30,626 timed
endpoints. ``SIGNOFF PARTIAL`` is the best verdict an early run can give.

Crossings
---------

The crossings check needs the final DEF that the configuration names, which
no run had made yet. It was run once with a copy of the configuration that
named the stitched DEF instead. It found 209 crossings without an entry:

::

    fail unlisted/func: 209 crossings with no [[crossing]] entry:
        u_control.u_cdc_registers.refresh_response[9] (clk) to u_control.u_cdc_registers.snapshot[9] (pclk),
        u_control.u_cdc_registers.write_response[9] (clk) to u_control.u_cdc_registers.snapshot[9] (pclk),
        u_core_rst.stage2 (clk) to u_control.u_cdc_registers.u_reset_view.u_core_up_sync.stage1 (pclk)

The existing entries for the toggles and the held request data were all
verified. Two entries were added. The core reset view samples the released
core reset with a two-flop synchronizer, and the 208 response bits are held
from the acknowledge toggle until the next request and copied into the
snapshot after the synchronized acknowledge, which is a qualified crossing.
The check then passed:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Entry
     - Crossings
   * - reset, ``rst_n`` and ``presetn``
     - 4
   * - synchroniser, request and acknowledge toggles
     - 4
   * - qualified, held request data
     - 36
   * - synchroniser, core reset view
     - 1
   * - qualified, held response words
     - 208

The shift mode only shifts the chains and was not searched, and the
``other`` entry for the reset bypass in shift mode is taken on its reason.

Not run
-------

- Coverage, which joins CI at RTL freeze.
- The crossings check in CI, until the flow writes the final DEF.
