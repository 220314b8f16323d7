Hebe-HRE verification
=====================

The engine is verified at its ports by a self-checking testbench
(``tb/hebe_hre_tb.sv``), which was written from the block specification and
the interface specification, not from the RTL. A Python reference model
(``model/sldc.py``) encodes and decodes SLDC as the block specification
defines it, and the case generator (``tests/cases/generate.py``) uses it to
write every input and expected stream that the testbench reads.

Reference model
---------------

The model is untimed. Its output depends only on the sequence of records and
commands, so the RTL must match it bit for bit outside an append, whatever
gaps the host leaves and however the output port stalls. The encoder follows
the Encoder section of the block specification pair by pair: pairs and
lookahead, the hash with its lane rule, candidates and their validity, the
four slots with the keep rule three pairs back, known and unknown source
bytes, the greedy parser, the scheme choice at each record end, and the
control tokens with their pads. The decoder applies the five rebuild checks
with the position N.

Where the specification leaves a choice open, the model takes the reading
below. The RTL agrees with the first, second and last readings on cases
where the other reading would change the output. No case yet has a source
at a negative position, and the fourth reading cannot change a choice,
because the symbols it leaves out are the same in both schemes.

- The keep rule reads the results of pair j-3 at that pair's own positions
  q and q+1. Its lookahead result is not used, because the same byte is
  compared again as the first position of the next pair.
- A slot whose distance is under 16 reads no history word, so at the next
  pair it has no previous word.
- A source byte at a negative position is unknown.
- The C1 and C2 counts of a record cover its byte tokens only. The End of
  Record symbol, its pad and the scheme symbol are the same in both schemes.
- A Flush or File Mark command with no record before it in the dataset is
  sent at once, after the Reset and its scheme symbol.

For appends the model also encodes with an ideal rebuild: the whole final
window is landed and hashed before the first host byte. The RTL is not held
to that stream, because it depends on timing. It is used only to test the
testbench's own decoder in loopback.

The model runs on its own:

.. code-block:: sh

   python3 model/sldc.py encode DATA OUT.hex --record-size 4096
   python3 model/sldc.py decode OUT.hex DATA.out --symbols
   python3 model/sldc.py decode READBACK.hex DATA.out --append-n 2000

Testbench
---------

The testbench instantiates ``hebe_hre`` once as ``dut`` and drives it only
at its ports. It drives the host and readback streams with random gaps, the
output ready with random stalls, APB3 through a single bus process, and both
resets. Every input changes on a falling edge, and transfers are recorded by
monitors on the rising edge. This keeps stimulus clear of the gated clocks
inside the design. The clock period comes from ``+period_ns``, and pclk is
20 ns.

Each case is one dataset, read from a file in ``tests/cases`` with
``$readmemh``. The checks are:

- For a new dataset, the output equals the model's stream word for word,
  with ``comp_tlast`` on the same words. A mismatch reports the word, its
  time and the model's symbols around it.
- For every dataset, the output is decoded by an SLDC decoder written in
  SystemVerilog (``tb/sldc_decoder_pkg.sv``). The decoded bytes must equal
  the host bytes. Every record, Flush and File Mark must appear at its byte
  position, each pad must be zero bits, each pad must be followed by a
  scheme symbol, and ``comp_tlast`` must fall on exactly the words that
  complete a pad.
- For an append, the readback is decoded first to rebuild the window, and
  the output is decoded after it from a word-aligned Scheme 1 symbol. The
  testbench decoder must report the same rebuild error as the model.
- After a rebuild error, the host port must stop at a record end, the
  output must end with Flush and ``comp_tlast``, the readback must be taken
  through ``rdbk_tlast``, and ``ERROR``, ``STATUS``, ``IRQ_STATUS`` and
  ``apb_irq`` must agree. Clearing the W1C bits must drop the interrupt.
- While ``rst_n`` is low, and from a core reset until the next start
  command, ``host_tready`` and ``rdbk_tready`` must be low and
  ``comp_tvalid`` must be low. While ``presetn`` is low no APB access may
  complete, and ``apb_pready`` must be low at the first three rising edges
  of ``pclk`` after ``presetn`` rises.
- After each new dataset, ``BYTES_IN`` must equal the host bytes sent and
  ``STATUS`` must show the dataset open in the scheme that the model ends
  in.

A watchdog ends a run that hangs, and every run ends with ``BENCH PASS`` or
``BENCH FAIL``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Covers
   * - ``encode``
     - Text, random and zero-run data in both schemes, a dataset that starts
       with Reset 2, Flush and File Mark commands between records and at the
       start, random host beat sizes, output stalls, and a key whose bucket
       entry lies exactly 4,096 positions back, followed by a copy that slot
       0 alone can start. Bit-exact.
   * - ``lengths``
     - Records of every length from 1 to 9 back to back at full rate, 300
       one-byte and 300 two-byte records at full rate (two output words a
       cycle, so the host must be throttled), and single records of 1 to 8
       bytes each followed by an idle host until its ``comp_tlast``.
   * - ``gaps``
     - One 5,000-byte dataset with random beat sizes under four patterns of
       host gaps and output stalls. Each must give the identical stream.
   * - ``review``
     - The design review cases O1, O2, O3, L3 and O4 as directed tests.
   * - ``append``
     - Appends at N = 0, 701, 1,027 and 5,003, the watermark stall, an
       append after the rebuild has ended, the stale-history case at
       N = 2,000, an append to a dataset that ends with a File Mark,
       with commands in the new data, and an append whose host data
       differs from the landed window only in lane 1 of each source word.
   * - ``errors``
     - Each of the five rebuild errors in the middle of host traffic, the
       drain, and a good append after each.
   * - ``closing``
     - Appends whose End of Record ends at each of the 32 bit positions of
       a word, and appends whose readback closes with a File Mark, a Flush,
       or two File Marks and a Flush.
   * - ``resets``
     - Core reset during host traffic, during the readback and during
       output backpressure, the APB reset during a dataset (which the core
       must finish bit-exactly), both resets together, register accesses
       during a core reset, an access in the first pclk cycle after each
       reset, which after the APB reset may complete no earlier than the
       fourth rising edge, and each reset in each of the first 12 pclk
       cycles of a ``COMMAND`` write. Both resets start at their minimum
       lengths. After a long core reset during a dataset, every read of
       ``STATUS`` from the release on must end with ``apb_pslverr`` or show
       no open dataset.
   * - ``registers``
     - ``ID``, unlisted addresses, reserved bits, ``APPEND_N``, the
       start-done and rebuild-done interrupts with and without their
       enables, W1C clearing, a command during a start, a command with two
       bits set, ``BYTES_IN`` and ``REBUILD_CYCLES``.
   * - ``workload``
     - 64 KB of mixed data in four records at full rate with
       ``comp_tready`` high. It prints ``FIGURE encode_bytes_per_kcycle``,
       measured over 15,360 bytes inside the second record, and gives the
       activity for power.
   * - ``rebuild``
     - Appends that rebuild 16 KB readbacks of literals only, of two-byte
       copies only, of workload data and of 64-byte copies from far
       sources. The workload readback prints ``FIGURE rebuild_cycles_16k``
       from ``REBUILD_CYCLES``, and the far copies must rebuild within the
       specification's 5,200 cycles.
   * - ``scoreboard``
     - The top-level cases of the scoreboard models: the boundary word at
       N = 2,050, dropped landing words at N = 3,001, distances 16 and
       1,008, a stall while a rebuild insert waits on the same bank, and a
       rebuild that stops early.

Each append run prints how many output copies read the rebuilt history, so
that a run which never reaches the watermark can be seen.

Design review coverage
----------------------

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Finding
     - Run
     - Case
   * - O1
     - ``review``
     - ``review_o1``, bit-exact.
   * - O2
     - ``review``
     - ``review_o2``, bit-exact.
   * - O3
     - ``review``, ``lengths``
     - ``review_o3`` and ``lengths_single``, each record checked for
       ``comp_tlast`` with the host idle.
   * - O4
     - ``review``
     - ``review_o4_0`` to ``review_o4_2``, copies at distances 1 to 20 from
       each alignment after a literal. Each follows a dataset that leaves
       other bytes at the same addresses, and the host sends both, so a
       stale byte in the rebuilt window gives a copy that decodes wrongly.
   * - O5
     - ``rebuild``
     - Literal-only, copy-only and workload readbacks of 16 KB.
   * - L1
     - ``append``, ``scoreboard``
     - ``append_stall`` holds the host until 80% of a throttled readback is
       taken and then repeats the bytes just below the decode point.
   * - L2
     - ``lengths``, ``workload``
     - ``lengths_mod`` and ``lengths_short`` at full rate.
   * - L3
     - ``review``
     - ``review_l3_new`` after the full dataset ``review_l3_full``,
       bit-exact, and ``review_l3_append`` to it.
   * - L4
     - ``closing``
     - All 35 closing cases.
   * - L5
     - ``errors``
     - Each error followed by ``errors_good``.
   * - B3
     - ``rebuild``, ``scoreboard``
     - ``REBUILD_CYCLES`` of the three 16 KB readbacks, and
       ``scoreboard_bank``.
   * - B4
     - ``encode``, ``workload``
     - The bit-exact comparison over every new dataset.
   * - R1
     - ``append``
     - ``append_stale`` after ``append_stale_previous``.
   * - R2
     - ``review``, ``append``
     - A new dataset after a full one, and every append's first symbol.
   * - R3
     - ``lengths``
     - ``lengths_short``.
   * - R4
     - ``errors``
     - The host port must stop at a record end after each error.
   * - R5
     - ``scoreboard``, ``append``
     - ``scoreboard_bank`` and ``append_stall``.
   * - R6
     - ``gaps``
     - Four gap and stall patterns, one stream.

B1, B2 and B5 are layout and synthesis findings, and the testbench does not
cover them.

Scoreboard model cases
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Testbench case
   * - Boundary word (1)
     - ``scoreboard_boundary``: N = 2,050, readback throttled, host data
       at distance 24 whose sources reach the word that holds N - 1, and
       whose second copy reads the encoder's own bytes in that word.
   * - Dropped landing words (2)
     - ``scoreboard_dropped``: N = 3,001, readback throttled to 5%, 2,400
       random host bytes at full rate.
   * - Edge distances (3, 4)
     - ``scoreboard_distance16`` with three-byte records at N = 1,999, and
       ``scoreboard_distance1008`` at N = 2,222 at full rate.
   * - Stall and insert (7)
     - ``scoreboard_bank``: every key falls in bank 0, and the host repeats
       the readback while the rebuild runs.
   * - Rebuild stops early
     - ``scoreboard_early_stop``: the readback ends at position 3,000 with
       N = 3,333, and a good append follows.

Running
-------

``make bench`` runs ``tb/run.sh``, which builds the testbench with Verilator
(``--binary --timing``) into ``build/bench/`` and runs every run, with a log
for each in ``build/bench/``. Extra arguments go to every run. The output of
a run can be listed with ``+dump`` and read with ``model/sldc.py decode
--symbols``. With ``+loopback`` the testbench checks the model's own streams
instead of the design's output, which tests its decoder and stream checks
against the model.

After a change to the model or the generator, run ``python3
tests/cases/generate.py`` and commit the cases with the change.

Results
-------

All twelve runs pass on the RTL in Verilator, in about 1.5 s together, and
in the four-state simulator. In loopback all twelve passed at commit
``5ec38ae``. Since the cases added for the mutant survivors, the ``encode``,
``append`` and ``rebuild`` runs end at the watchdog in loopback, which has
not been looked into. The runs on the RTL are not affected.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Measured
     - Goal
   * - ``encode_bytes_per_kcycle``
     - 2,000
     - at least 2,000
   * - ``rebuild_cycles_16k`` (workload readback)
     - 5,337
     - about 4,100

The encoder rate is the host port's limit at two bytes a cycle. The rebuild
of the workload readback takes 5,337 cycles, which is 30% over the
requirement's figure of about 4,100 at four bytes a cycle.

When host data arrives while the rebuild is running, the engine finds fewer
copies in the rebuilt history than the model's ideal rebuild, because the
hash entries and landing writes come later. Once the rebuild has ended,
the output equals the ideal stream (``append_after_rebuild``).

Not covered
-----------

- Scan shift. ``scan_en`` and ``test_mode`` stay low in every run.
- Gate-level runs have not been made by us. They come from the sign-off
  command, from random start states.
- The testbench does not check the watermark stall itself, only that the
  output decodes and how many copies read the rebuilt history.
- ``comp_tkeep`` is checked as 1111 and ``rdbk_tkeep`` is always driven
  1111. Host beats with a ``tkeep`` that is not filled from byte 0 are not
  sent, because their output is undefined.
- ``NEW`` or ``APPEND`` written in the middle of a transfer is covered only
  at the reset run's command crossings, with no host traffic.
- A ``FLUSH`` or ``FILE_MARK`` written in the middle of a record is not
  sent. The testbench writes commands between records, so that the model
  knows where they enter.

Mutant survivors
----------------

Sign-off's mutant check draws 30 mutants over the whole RTL and 20 more in
control logic. The cases ``append_landed_lanes``, ``rebuild_far``, the
reads after a long core reset and the check of ``apb_pready`` after the APB
reset were added for survivors of that draw. The survivors below remain.
We found no input sequence that shows them at the ports or in an
assertion, except the one in slot 2, which only a case that we have not
been able to build can show.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Mutant
     - Reason
   * - ``hre_scoreboard.v:240``, ``~push_word`` stuck at 0 in
       ``push_last``
     - Unreachable. The copy expander never gives a group that crosses a
       word, so the landing never holds a full last word in ``cur_full``
       and ``push_last`` never fires.
   * - ``hre_bit_unpack.v:82``, bit 4 of the fourth copy length stuck at 1
       in ``copy_fits``
     - A short copy after three literals then waits for 16 more bits in the
       window, and goes out alone in the next cycle. That happens only with
       40 to 55 bits in the window, when the unpacker is waiting on the
       readback, and the expander spends the same cycles on the literals and
       the copy in one group or in two. On 16 KB readbacks of three
       literals and a copy of 2 to 7 bytes repeated, near and far, and on
       30 readbacks that mix literal runs and short copies, the mutant
       changed ``REBUILD_CYCLES`` by at most one cycle. No rate that the
       design meets with margin can show that.
   * - ``hre_verify_slot.v:119``, bit 6 of slot 2's ``load_base`` stuck
       at 0
     - The kept distance's watermark edge moves 64 bytes too low, so a
       pair whose source lies in the last 64 bytes below N can read a word
       in [W, N) without a hold. A stale word equal to the host's bytes then
       gives a copy that decodes wrongly. But lane 0's candidate at the next
       pair gives slot 0 the same distance, and slot 0's correct hold holds
       the whole pair. Appends that copy from 70 to 126 bytes below N, with
       stale bytes of an earlier dataset in the last 64, decode correctly
       under the mutant. A case needs slot 0 to hold another distance
       meanwhile, which takes a hash collision built for each lane 0 key.
   * - ``hre_cdc_registers.v:69``, ``refresh_send`` stuck at 1
     - Refreshes go on during a write. One sent with or after the write is
       served after it, and one sent before it is marked stale, so every
       read after the write still shows it. Only the time at which
       ``apb_irq`` follows an event changes, within the allowed lag.
   * - ``hre_hash_clear.v:11``, ``clr_busy`` not reset
     - A flag left set by a core reset during a clear only writes zeros to
       hash rows while the encoder clock is stopped, and the next start's
       clear writes them again before any lookup or insert.
   * - ``hre_clock_gate.v:9``, the output gate's test enable stuck at 1
     - The output clock then also runs while no dataset is open and the
       packer is idle, a state in which every output register holds.

In the control draw, ``encode_wrapped_key`` catches ``cand_diff != 0``
stuck at 1 in slot 0's ``cand_limit``. The distance of 0 gives no match,
but it holds slot 0 for three pairs, so the copy that the model starts in
slot 0 at the next pair becomes a literal. The survivors left there are
``starved0`` inverted in the hash arbiter, ``stage_done`` and
``give1_first`` inverted in the rebuild output, and ``enc_ce`` not reset.

The mutant check simulates Yosys's reading of the RTL. In that reading the
scoreboard of commit ``f32bcfd`` wrote only byte 0 of each landing word into
``hist0`` to ``hist2``, while the RTL in Verilator wrote all four. The cause
was a loop that chose the destination lane with a variable index, which one
front end read as lane 0. Each lane now picks its source byte with a
constant index (commit ``b43987a``), and the scoreboard unit test passes on
both readings. The whole bench was also run on Yosys's reading of the full
RTL (read_slang, written back as Verilog), and all twelve runs pass with
the same counts of copies from the rebuilt history as the RTL.
