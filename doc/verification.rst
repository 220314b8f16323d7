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
window is landed and hashed before the first host byte. While the rebuild
runs, the RTL is not held to that stream, because it depends on timing. Once
the rebuild has ended, every entry of the final window is in the hash and W
is N, so an append whose host data waits for the end must give that stream
bit for bit. The stream also tests the testbench's own decoder in loopback.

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
- For an append whose host data waits for the rebuild to end, the output
  also equals the model's stream with an ideal rebuild, word for word.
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
       ``append_copy_groups`` rebuilds two-byte copies from near sources,
       which land as one-cycle groups back to back, and then repeats pieces
       of the window, bit-exact. ``append_edge`` is the kept-distance edge
       of slot 2 (see below).
   * - ``errors``
     - Each of the five rebuild errors in the middle of host traffic, the
       drain, and a good append after each.
   * - ``closing``
     - Appends whose End of Record ends at each of the 32 bit positions of
       a word, and appends whose readback closes with a File Mark, a Flush,
       or two File Marks and a Flush. In ``closing_copy2_30`` to
       ``closing_copy5_32`` the last data symbol is a copy of 2 or 5 bytes
       that starts a symbol group, and the End of Record ends at bit 30, 31
       or 32, so the bits left in the unpacker are fewer than two copy
       pointers.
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
       no open dataset. Core resets at pairs 11, 61 and 111 of the hash
       clear are each followed by a bit-exact dataset.
   * - ``registers``
     - ``ID``, unlisted addresses, reserved bits, ``APPEND_N``, the
       start-done and rebuild-done interrupts with and without their
       enables, W1C clearing, a command during a start, a command with two
       bits set, ``BYTES_IN`` and ``REBUILD_CYCLES``. 48 writes of
       ``APPEND_N`` start in every phase of the register refresh. Each must
       complete within 10 wait states and be read back at once.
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
       specification's 5,200 cycles. ``rebuild_starved`` is the hash
       starvation case: a final window of 1,024 zeros at N = 1,024 while
       the host sends 24 KB of zeros at full rate, so every key of both
       sides falls in bank 0 and the encoder takes it in every cycle. It
       must rebuild within the specification's 8,704 to 9,266 cycles.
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
     - ``scoreboard``, ``append``, ``rebuild``
     - ``scoreboard_bank``, ``append_stall`` and ``rebuild_starved``, in
       which every rebuild insert waits out its 16 cycles.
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
against the model. ``+test=case +case=NAME`` runs one case alone, after the
case named by ``+first=NAME`` if given, and prints its ``REBUILD_CYCLES``.

After a change to the model or the generator, run ``python3
tests/cases/generate.py`` and commit the cases with the change.

Results
-------

All twelve runs pass on the RTL in Verilator, in about 3 s of simulation
together, and in the four-state simulator. Every run takes under 0.5 s.

The loopback mode had stopped working for every run, not only ``encode``,
``append`` and ``rebuild``: each ended at the watchdog. The host and
readback drivers wait until the design takes each beat, as the rising-edge
monitors see it, but in loopback the testbench never starts the design, so
no beat was ever taken. In loopback every beat now counts as taken in the
cycle it is offered, and the output monitor records nothing, because the
reset run's command crossings write ``NEW`` straight to the design, and the
words it then sent were mixed into the model's stream. All twelve runs pass
in loopback. With one bit flipped in an expected word of ``encode_text`` and
in a loopback word of ``append_n701``, ``encode`` and ``append`` fail in
loopback on the decoded bytes.

The figures below come from the bench check of the whole sign-off run on
commit ``4d344e4`` (``runs/rate_closure.rst``).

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
     - 4,536
     - at most 4,300
   * - ``REBUILD_CYCLES`` of ``rebuild_starved``
     - 8,721
     - 8,704 to 9,266

The encoder rate is the host port's limit at two bytes a cycle. The rebuild
of the workload readback takes 4,536 cycles, 236 over the specification's
reading of the requirement (at most 4,300) and open, against 5,337 in
release 1.0. The probe
``tests/probes/rebuild_cycles.sv`` is bound into the rebuild decoder when the
bench is built with ``BENCH_EXTRA=tests/probes/rebuild_cycles.sv``. It
charges every empty byte slot of a rebuild cycle, four slots a cycle, to one
cause and prints a table at the end of each rebuild. If the causes and the
ideal share do not add up to ``REBUILD_CYCLES`` exactly, it prints
``BENCH FAIL`` and stops the run (it did so when the slots of one cause were
left out). Under hash
starvation the rebuild stays 18 cycles above the least time that the
16-cycle rule allows, the same 18 cycles that it takes to start and finish
with the host idle (1,041 cycles for that readback).

The rebuild decoder and the hash unit have unit tests of their own
(``tests/unit/rebuild`` and ``tests/unit/hash``). The rebuild unit test
grants the decoder's bank heads by the hash unit's rule, with an idle
encoder, one that claims banks at random, one that claims bank 0 in every
cycle, and a hash clear during the final window. It checks every landed word,
``hist3`` write and inserted key against a reference decoder, and that:

- landing words and ``hist3`` writes are whole words, with a partial word
  only at N,
- the keys of one bank go in position order, and a bank head holds until its
  grant,
- a bank head is starved by its 16th waiting cycle, and never before its bank
  has held a key for 16 cycles since the grant before last, with the cycles
  of a hash clear not counted,
- a bank claimed in every cycle takes two keys every 17 cycles,
- a stop leaves no key waiting.

Its copies run at every distance from 1 to 26, after 0 to 3 literals of
their own entry, at every source and destination lane, also straight after
full groups. They fail when far reads start at distance 17 instead of 19.
The hash unit test drives the four bank heads and checks every grant against
the rule, that nothing is granted while the clear runs, that a starved head
takes its bank from an encoder lane, and the lookups that follow. Both tests
failed on copies of the RTL that broke each of these rules.

When host data arrives while the rebuild is running, the engine finds fewer
copies in the rebuilt history than the model's ideal rebuild, because the
hash entries and landing writes come later. Once the rebuild has ended, the
output equals the ideal stream bit for bit (``append_after_rebuild``,
``append_landed_lanes`` and ``append_copy_groups``).

Rebuild decoder testbench
-------------------------

A second testbench of the same top, ``tests/hebe_hre_rebuild_tb.sv``, holds
the directed tests of the rebuild decoder's groups, near and far copies,
insert queues, errors and resets. It was written from the block
specification and the interface specification, reuses the decoder and the
stream checks of ``tb/``, and drives the ports in the same way. Its cases
are the ``decoder_*`` files of ``tests/cases``, several datasets to a file.

For a good append the host waits until ``STATUS.REBUILT`` and the output
must then equal the model's stream with an ideal rebuild, word for word,
and decode to the host bytes. The history and the hash state after the
rebuild are seen through two kinds of host data. The last 1,000 bytes of
the window are copied by the encoder from the landed window at one
distance, and at least 90% of them are read (the generator checks this with
the model). Three-byte pieces of the window, each after four bytes whose
keys the window does not hold, start fresh lookups of the newest entry of
many buckets, so a lost or misplaced insert changes the stream. After an
error the checks are those of the ``errors`` run above, and the host port
must take no beat after ``DRAINED``.

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - Run
     - Covers
     - Appends
   * - ``lanes``
     - Final windows in which literal runs of 1 to 7 bytes and copies of 2
       to 7 bytes start tokens in every lane, N at each residue modulo 4,
       a last copy ending at N, a record end and a Scheme 2 record in the
       window.
     - 8
   * - ``near``
     - Copies at every distance from 1 to 26, of 2 to 8 bytes and of 64
       bytes, each in each destination lane after 0 to 3 literals.
     - 58
   * - ``far``
     - Far copies of 2 to 9 bytes back to back, in pairs at every source and
       destination lane and in runs of 3 to 8.
     - 8
   * - ``queues``
     - Copies of 2 and 3 bytes, four keys a cycle, all in bank 0, spread,
       or in bursts on one bank after another, and a rebuild while the host
       takes bank 1 in every cycle (decoded only).
     - 7
   * - ``errors``
     - ``DISP``, ``AFTER_N`` and ``EARLY_END`` right after a copy that leaves
       part of a word, each followed by a good append.
     - 24
   * - ``reset``
     - Core resets early, in the middle and at the end of a rebuild, during
       a readback pause and under a busy host, each followed at once by an
       append whose readback is offered before the command.
     - 10
   * - ``pause``
     - N = 1,026, the readback paused for 700 cycles right before its
       closing word, and before the word that holds byte N-1, with the last
       data symbol a literal, a near or a far copy. Hosts that copy the 12
       bytes below N start in the pause, and eight datasets leave the
       previous stream's bytes in the word at 1,024, so that a read made
       before the landing decodes wrongly.
     - 125

For a fixed distance the source lane follows from the destination lane, so
``near`` covers four lane pairs a distance. The count of 0 to 3 literals
before each copy moves where the copy falls in the decoder's groups, which
gives 16 variants a distance. The starved insert case stays in ``rebuild``
of the released testbench.

The testbench is built like the released one, with its own top:

.. code-block:: sh

   verilator --binary --timing --top-module hebe_hre_rebuild_tb ... \
       tb/sldc_decoder_pkg.sv tb/hebe_bench_pkg.sv tests/hebe_hre_rebuild_tb.sv
   obj/bench +test=near +period_ns=8.696

``+dataset=K`` runs only dataset K of each file. Sign-off runs all seven as
an extra bench.

On the release 1.0 RTL all six runs pass in about 1.6 s of simulation
together. A probe outside the repository saw the rebuild still running at
each of the five resets. With one bit
flipped in an expected word, ``lanes`` fails on that word. The released
testbench passes the two RTL faults below and this testbench catches them:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Fault
     - Runs that fail
   * - Near sources only up to distance 12 (13 to 16 read from ``hist3``)
     - ``near`` (7 datasets)
   * - Lane 2 of some landing words dropped by the scoreboard's
       landing mask
     - ``lanes``, ``near``, ``queues``, ``errors``

With near sources up to distance 15 (16 read from ``hist3``) every run
gives the same output as the RTL. Reading 15 and 16 from ``hist3`` is caught
in one dataset of 64-byte copies only. These three faults were made on the
release 1.0 RTL, whose near reach is 16.

On the RTL of the rate change all six runs pass as well (1.9 s). They catch
the control mutant that the locked bench leaves, ``last_word`` stuck at 0
in the copy expander's write enable, which keeps the partial word below N
out of ``hist3`` and the landing: every run fails on it, because the host
data of every good append reads the last bytes below N. The locked bench's
runs alone still reach the bars, as a release requires (27 of 30 general
and 17 of 20 control mutants in ``runs/rate_closure.rst``).

The ``pause`` run covers finding E2 of the design review. It passes on
release 1.1's RTL and on revision 2's. With the partial word at N made to
wait for the closing symbols, and the rebuild ending one cycle before that
word is pushed (a fault made in a scratch copy of the RTL), the six older
runs pass and ``pause`` fails on four of its traps, for example:

::

    FAIL [pause] case decoder_pause #14: decoded byte 18 is d3, sent 71

A rebuild that ends in the very cycle that pushes the word passes every run,
because the watermark does not move while a word is still offered for
landing.

Keep check testbench
--------------------

Revision 2's keep check has a testbench of its own,
``tests/hebe_hre_keep_tb.sv``, listed in ``signoff/hebe_hre_eco.toml`` beside
the locked testbench (with its ``ID`` value patched) and the rebuild decoder
testbench. It reuses the same packages and drives the ports in the same
way, and reads the ``decoder_errors``, ``decoder_queues`` and
``rebuild_workload`` cases.

After every keep error it checks ``ERROR`` exactly (0x20, or with the
decoder's bit where both are expected), ``STATUS`` (``ERROR`` and
``DRAINED``), ``IRQ_STATUS`` and ``apb_irq`` with the error interrupt
enabled, the drain's end (the readback taken through ``rdbk_tlast``, the
output ending with a Flush and ``comp_tlast``, the host stopped at a record
end), and then clears the bits and starts a new ``APPEND`` at once, which
must encode bit-exact.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Covers
   * - ``first``, ``middle``, ``last``, ``at_n``
     - All fifteen patterns other than 1111 on the first beat (offered
       before the command), a middle beat, the beat with ``rdbk_tlast`` and
       the first beat whose symbols reach N.
   * - ``streaming``
     - Keep errors while the host streams a 6 KB record set at full rate.
   * - ``gaps``
     - Keep errors with 0 to 85% ``rdbk_tvalid`` gaps, and good appends
       with a bad keep in every gap cycle, which must count for nothing.
   * - ``same_cycle``
     - The bad beat swept across the words around a ``DISP`` or
       ``AFTER_N`` error: ``KEEP`` alone, then one position with both
       bits, then the decoder's bit alone.
   * - ``drain``
     - Bad keeps while the readback drains after a decoder error and after
       an abort, and a bad beat offered after the rebuild has ended, which
       is not taken. Nothing is set.
   * - ``reset``
     - An 8-cycle core reset at 0, 1, 2, 6 and 60 cycles after the bad
       beat and during a held drain, each followed at once by an append.
   * - ``id``
     - ``ID`` reads 0x48524502, ``presetn`` leaves ``KEEP`` set, and
       ``KEEP`` clears only with a 1 in bit 5.
   * - ``full``
     - The 16 KB readback (2,063 words) at full rate with the host
       streaming, which fills the 512-word staging FIFO: a good pass finds
       the beats that wait at the closed port (108 of the 1,551 from word
       512 on, the first at word 985 for 86 cycles), then bad keeps on the
       first, a middle and the last of them, each seen to wait again in its
       own run. Last, a beat with keep 0000 offered from the cycle after
       ``rdbk_tlast`` is taken, while ``STATUS`` still shows the rebuild
       running on the FIFO's words: it is not taken and nothing is set.

All eleven runs pass on revision 2 in about 9 s together. On release 1.1's
RTL ten fail, and ``drain`` passes, as it must, since it expects nothing to
be set. The first failing line of ``first`` there is the case that takes a
bad keep as data:

::

    decoder_errors #1, first keep 0000 on word 0 of 108: ERROR reads 00000000, expected 00000020

Three faults made in scratch copies of revision 2 were caught: a keep
check that ignores ``rdbk_tkeep[3]`` (seven runs fail, on pattern 0111),
``KEEP`` counted outside a rebuild (``same_cycle`` and ``drain`` fail), and
``keep_bad`` loaded from ``rdbk_tvalid`` without ``rdbk_tready``, which
only ``full`` catches: the beat offered after ``rdbk_tlast`` then sets
``KEEP`` while the rebuild still runs (six failures). The ten earlier runs
all pass on that fault, since none offers a bad beat at a closed port
while a rebuild runs. The five timed resets also pass on release 1.1,
because the reset clears what they would show.

The ``id`` run expects the ``ID`` of the revision it runs on, from the
define ``HEBE_REVISION`` (2 when it is not set), so revision 3's
configuration runs the same eleven runs with ``HEBE_REVISION=3``.

APB decode testbench
--------------------

Revision 3's APB decode error has a testbench of its own,
``tests/hebe_hre_apb_tb.sv``, listed in ``signoff/hebe_hre_rev3.toml``
beside the locked testbench (with the third bench patch), the rebuild
decoder testbench and the keep check testbench. Two monitors run in every
run: ``apb_pslverr`` may be high only with ``apb_psel``, ``apb_penable``
and ``apb_pready``, and ``apb_pready`` stays low at the first three pclk
edges after ``presetn`` rises. The resets are held for their specified
lengths, 8 clk cycles and 4 pclk cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Covers
   * - ``unlisted``
     - Every unlisted word address, 0x024 to 0xFFC, read (0 and
       ``apb_pslverr``) and written with 0xFFFFFFF1 (``apb_pslverr``), and
       after each write every listed register read back unchanged. The run
       starts from an append that ended with ``KEEP``, so that ``ERROR``,
       ``STATUS`` and ``IRQ_STATUS`` hold values that a stray write would
       change.
   * - ``offsets``
     - Every listed register read at byte offsets 1, 2 and 3 without
       ``apb_pslverr`` and with the data of offset 0, and the writable ones
       written at an offset with the effect of offset 0.
   * - ``alternate``
     - 400 transfers back to back, listed and unlisted in turn, reads and
       writes, each answer checked.
   * - ``resets``
     - An unlisted access during a core reset, one in the first cycle
       after ``rst_n`` rises and one in the first cycle after ``presetn``
       rises, each followed by listed accesses that behave normally.
   * - ``ready``
     - Core register accesses with wait states between unlisted ones,
       which load ``apb_pslverr`` only with ``apb_pready``.
   * - ``id``
     - ``ID`` reads 0x48524503 at 0x000 to 0x003.

All six runs pass on revision 3's RTL, in well under a second each. On
revision 2's RTL five fail, and ``offsets`` passes, as it must, since it
covers behaviour that revision 3 keeps:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - On revision 2
   * - ``unlisted``
     - 2,030 accesses end without ``apb_pslverr``
   * - ``alternate``
     - 200 unlisted accesses without the error
   * - ``resets``
     - 6 accesses without the error, 4 reads of the old ``ID``
   * - ``ready``
     - 120 failures
   * - ``id``
     - ``ID`` reads 0x48524502

Six faults made in scratch copies of revision 3's APB block were caught,
each by at least two runs: the error on reads only, ``IRQ_ENABLE`` left out
of the listed words, a decode of four address bits (so that high addresses
alias listed registers), ``apb_pslverr`` never cleared, a wait state before
the answer, and no error from a core register during a core reset. The last
is caught only by ``resets`` (the access in the first cycle after ``rst_n``
rises) and ``ready``, because the APB side sees a core reset two to three
pclk cycles late, after an 8-cycle reset has already ended.

The locked testbench with the third bench patch passes its twelve runs on
revision 3's RTL. With revision 2's patches alone it fails ``registers``
(``ID`` at 0x000 and 0x003 and the five unlisted accesses) and ``resets``
(two ``ID`` reads), which is finding S3 of the design review.

The 130 MHz grade has revision 3's RTL, so its configuration
(``signoff/hebe_hre_130.toml``, with ``eco/design_130.json``) lists the
same benches as revision 3's: the locked testbench with its two bench
patches and the rebuild, keep check and APB decode testbenches. Only the
clock period in the design file changes, to 7.692 ns. The benches count
cycles, so their figures do not move with the period, and sign-off runs
them on the grade's RTL and on its netlists. No RTL change was made for the
grade, so no directed test at a full skid was needed.

Revision 4 tests
----------------

Each of revision 4's mends has a test that fails on revision 3's RTL and
passes on revision 4's. ``eco/rev4_bench.patch`` adds two runs to the
level's copy of the rebuild decoder testbench and gives that copy, the
locked testbench and the APB decode testbench the new ``ID``. The output
side has a testbench of its own, ``tests/hebe_hre_output_tb.sv``, built
like the others with top ``hebe_hre_output_tb``. Every sign-off
configuration of revision 4's function runs all of them.

.. list-table::
   :header-rows: 1
   :widths: 18 52 15 15

   * - Run
     - What it drives and checks
     - Revision 3
     - Revision 4
   * - ``short_records``
     - 600 one-byte records back to back, ``comp_tready`` high one cycle in
       11. The output is decoded record by record with ``comp_tlast`` on
       every pad word, every record is taken, and the port never hangs
       for 5,000 cycles.
     - 20 failures (word 15 without ``comp_tlast``, host port closed after
       33 records)
     - pass
   * - ``short_random``
     - Three datasets of 1,500 one- and two-byte records, ``comp_tready``
       high in 30% of cycles at random, the same checks.
     - 20 failures (hang after 432 records)
     - pass
   * - ``held_word``
     - 31 cases of a word held at the port across ``NEW`` (and ``APPEND``
       in four), records of 50 to 1,200 bytes, ``comp_tready`` back after
       2 to 400 cycles. A monitor fails on any change of ``comp_tvalid``,
       ``comp_tdata`` or ``comp_tlast`` while a word waits, the first
       dataset must decode as a prefix and the second whole.
     - 134 failures (26 of 31 cases lose the word)
     - pass
   * - ``abort_new``
     - ``NEW`` at 36 moments from 5 to 390 cycles after the first readback
       word of an append at N = 5,878. ``ERROR``, ``IRQ_STATUS[0]`` and
       ``apb_irq`` stay low, the rest of the readback is taken through
       ``rdbk_tlast`` and the new dataset decodes.
     - 52 failures (26 moments set ``ERROR`` 0x08)
     - pass
   * - ``abort_append``
     - ``APPEND`` at N = 2,120 at 37 moments from 0 to 396 cycles after an
       append at N = 5,878 has taken its whole readback. The second
       rebuild ends with ``REBUILT``, no error, and an exact output.
     - 25 failures (25 moments set ``ERROR`` 0x08)
     - pass

The same verdicts hold on the low-power function's sources before and
after the patch, and in the simulator's four-state runs of the output
testbench. With only the packer's mend the short runs pass and
``held_word`` fails. With only the output register's mend ``held_word``
passes and the short runs stop on the new mark FIFO assertion.

The parser's latency assertion now counts from each byte's host handshake
and fails above 14 cycles (``runs/decision_latency.rst``). With a limit of
13 it fails the ``encode`` and ``gaps`` runs.

The packer's unit test (``tests/unit/pack``, and with the entry edge check
``tests/unit/pack_lp``) runs on revision 4's sources, and its reference
keeps a word on offer at a restart. All seven phases pass there, and on
revision 3's packer the restart phases fail.

Revision 5 tests
----------------

Revision 5's mend has tests that fail on revision 4's RTL and pass on
revision 5's, on the released function and on the low-power function.
``eco/rev5_bench.patch`` adds six runs to the level's copy of the rebuild
decoder testbench and gives that copy, the locked testbench and the APB
decode testbench the new ``ID``; the keep check testbench takes it from
``HEBE_REVISION``. The sign-off configurations of revision 5, the
low-power and the compact layouts run all six. The grade's runs its
benches at its 7.692 ns clock, where the sweep of the write alone cannot
reach the cycle (below), and runs ``drain_new`` and ``drain_append``
there. A point hits the cycle in which the append's host port opens
when ``host_tready`` is high in that cycle alone; a start that meets
``BUSY`` is ignored, the aborted append then runs to its end, and the
start is written again. A readback that stops for 20,000 cycles ends the
run, and a run with no hit fails.

.. list-table::
   :header-rows: 1
   :widths: 18 52 15 15

   * - Run
     - What it drives and checks
     - Revision 4
     - Revision 5
   * - ``open_new``
     - An append at N = 5,878 (732 readback words, offered from before
       the command at full rate), and ``NEW`` written 112 to 121 cycles
       after the ``APPEND`` write, each from five pclk phases: 50 points
       around the port's opening after the hash clear. The rest of the
       readback is taken through ``rdbk_tlast``, the new dataset decodes,
       ``STATUS`` reads ``OPEN`` alone, and ``ERROR``, ``IRQ_STATUS`` and
       ``apb_irq`` stay low.
     - stops at the first hit (2 of 732 words taken)
     - pass: 4 hits, 18 ignored
   * - ``open_append``
     - The same, with ``APPEND`` at N = 2,120 in place of ``NEW`` and its
       own 336 words behind the first readback. The second rebuild ends
       with ``REBUILT`` from its own readback, no error, and an exact
       output.
     - stops at the first hit (732 of 1,068 words taken)
     - pass: 1 hit, 18 ignored
   * - ``drain_new``
     - An append A0 with the last word of its readback held back, an
       ``APPEND`` A1 that aborts it and waits for the drain, and ``NEW``
       written at a fixed moment while the held word is offered 0 to 8
       cycles after one clk edge: A1's host port opens one cycle later at
       each point. The same checks over A0's and A1's readbacks.
     - stops at the hit (734 of 1,464 words taken)
     - pass: 1 hit, 4 ignored
   * - ``drain_append``
     - The same with ``APPEND`` at N = 2,120, its readback behind A1's.
     - stops at the hit (1,464 of 1,800 words taken)
     - pass: 1 hit, 4 ignored
   * - ``drain_new_130``, ``drain_append_130``
     - ``drain_new`` and ``drain_append`` with a 7.692 ns clk. A sweep of
       the write alone cannot reach the cycle there, since 20 ns is 2.6
       clk cycles and both starts take the same crossing.
     - stop at the hit, as at 115 MHz
     - pass: 1 hit each, 4 ignored

The same verdicts hold on the low-power function's sources with and
without the mend. The sweep of the write alone hits the cycle at 4 of its
50 points with ``NEW`` and at 1 with ``APPEND``, and the held-word runs at
one point of nine at either clock ratio.

Not covered
-----------

- Scan shift. ``scan_en`` and ``test_mode`` stay low in every run.
- Gate-level runs have not been made by us. They come from the sign-off
  command, from random start states.
- The testbench does not check the watermark stall itself, only that the
  output decodes and how many copies read the rebuilt history.
- The testbench reaches nothing inside ``dut``, so it does not check the
  gated clocks. An assertion in the clock gate wrapper does instead: an edge
  of a gated clock may pass only while its enable or its test enable is
  high. It runs in every RTL run of the testbench, and it failed at the
  first clock edge of every run with the test enable of all three gates
  tied high. Synthesis and Yosys's reading of the RTL leave it out, so
  sign-off's netlist runs and mutant runs do not have it.
- ``comp_tkeep`` is checked as 1111, and ``rdbk_tkeep`` is driven 1111
  outside the keep check testbench. Host beats with a ``tkeep`` that is not filled from byte 0 are not
  sent, because their output is undefined.
- ``NEW`` or ``APPEND`` written in the middle of a transfer is covered only
  at the reset run's command crossings, with no host traffic.
- A ``FLUSH`` or ``FILE_MARK`` written in the middle of a record is not
  sent. The testbench writes commands between records, so that the model
  knows where they enter.

Mutant survivors
----------------

Sign-off's mutant check draws 30 mutants over the whole RTL and 20 more in
control logic. The cases ``append_landed_lanes``, ``rebuild_far`` and
``encode_wrapped_key``, the reads after a long core reset and the check of
``apb_pready`` after the APB reset were added earlier for survivors of that
draw. After the RTL changes of commit ``8bf77b0`` the draw left the
survivors below, named as sign-off names them. Five are now caught, and four
still survive.

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - Mutant
     - Draw
     - Caught by, or why it survives
   * - ``rtl/hre_bit_unpack.v:82: u_rebuild.u_unpack.copy_bits[19] stuck
       at 1`` in ``copy_fits``
     - all
     - ``closing``, in ``closing_copy2_30`` and the five cases like it.
       ``copy_bits[19]`` is bit 4 of the first copy's bit count, because
       the flattened array holds copy 0 at the top. A group that starts
       with a copy of 2 to 7 bytes then needs 29 or 31 bits in the window
       instead of 13 or 15. When that copy is the last data symbol and its
       End of Record ends at bit 30 to 32, the window never holds that
       many, and the rebuild ends with ``EARLY_END``. An earlier note took
       the mutant for the fourth copy of a group, where it changes the
       rebuild time by one cycle at most.
   * - ``rtl/hre_verify_slot.v:119``: bit 6 of ``cand_distance - gap +
       n_pad`` stuck at 0 in ``u_verify.g_slot[2].u_slot.load_base``
     - all
     - ``append``, in ``append_edge`` (see below).
   * - ``rtl/hre_hash_arbiter.v:20: u_hash.u_arbiter.starved0 inverted``
     - control
     - ``rebuild``, in ``rebuild_starved``. Inserts on port 0 then take the
       bank at once, and the rebuild ends after 1,055 cycles, far under the
       least time of 8,704.
   * - ``rtl/hre_rebuild_out.v:198: u_rebuild.u_out.stage_done inverted``
       as the condition of the ``prev_byte`` update
     - control
     - ``append``, in ``append_copy_groups``. When groups finish in one
       cycle back to back, ``prev_byte`` stays a group behind, the first
       insert of the next group is made with a wrong key, and a copy of the
       host data after the rebuild loses its candidate.
   * - ``rtl/hre_rebuild_out.v:204: u_rebuild.u_out.give1_first inverted``
       as the condition of the ``rb_ins_key1`` update
     - control
     - ``append``, by the bit-exact check after the rebuild in
       ``append_after_rebuild``, ``append_landed_lanes`` and
       ``append_copy_groups``. Port 1's key changes while its insert waits,
       so entries go in under wrong keys.
   * - ``rtl/hre_cdc_registers.v:69:
       u_control.u_cdc_registers.refresh_send stuck at 1``
     - all
     - Survives. The refresh then goes on during a write. In simulation both
       links of the crossing have the same latency, so a refresh sent with
       or after the write is served after it and carries it, and one sent
       before it is dropped as stale. Every read still shows the write, and
       only ``apb_irq`` follows an event sooner, which no limit forbids. In
       silicon the two links' synchronizers can resolve a cycle apart, and a
       refresh sent with the write could then be served before it and
       arrive after it, which pausing the refresh during a write prevents. We tried the 48 writes of
       the ``registers`` run in every phase of the refresh, each read back
       at once. A crossing that also ignores the stale mark passes them
       too.
   * - ``rtl/hre_hash_clear.v:12: u_hash.u_clear.clr_busy is never reset``
     - all
     - Survives. After a core reset in a clear the flag stays set, but it
       only gates encoder lookups and rebuild inserts, and the encoder clock
       stops with the reset. At the next start the encoder clock's first
       edge comes one cycle before the clear request restarts the
       sequencer, in a cycle with no pair and no insert, so from the clear
       on both designs agree. The copy of the clear state in each bank,
       which drives the macro, is reset. We tried core resets at pairs 11,
       61 and 111 of a clear, each followed by a bit-exact dataset
       (``resets``).
   * - ``rtl/hre_clock_gate.v:9: u_dec_cg.test_enable stuck at 1 at pin
       SCE of u_out_cg.u_icg``
     - all
     - Survives in sign-off's draw. The output clock then also runs while
       the output side is idle, which the block specification rules out,
       but every output register holds in that state, so no port shows it.
       The assertion in the clock gate wrapper (see above) catches the same
       fault in the RTL runs, but sign-off simulates its mutants on Yosys's
       reading of the RTL, which drops assertions.
   * - ``rtl/hre_core_ctrl.v:379: u_control.u_core_ctrl.enc_ce is never
       reset``
     - control
     - Survives. Without its reset the enable stays high until the first
       clk edge of a core reset, so the encoder clock makes one more edge
       while every encoder register with a reset is held. The registers
       without a reset that take that edge hold pipeline data behind valid
       bits that the reset clears, and the next start writes them before
       they are used. We tried the core resets during full-rate host
       traffic in ``resets``, each with a bit-exact dataset after it.

The mutant run on commit ``89dba7b`` (``signoff run --only
lock,design,bench,coverage,mutants``) caught 27 of 30 mutants in the general
draw (90%, the bar is 85%) and 19 of 20 in the control draw (95%, the bar is
70%), and the mutants check passed. The general draw's row in
``signoff/pending`` was removed before it.

The rebuild rate change moved the draw. In the whole sign-off run on commit
``4d344e4``, with the locked bench alone, 27 of 30 general mutants (90%) and
17 of 20 control mutants (85%) were caught. The three general survivors are
the three above. The control survivors are ``enc_ce`` as above and two new
ones:

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - Mutant
     - Draw
     - Caught by, or why it survives
   * - ``rtl/hre_copy_expand.v:418: u_rebuild.u_expand.last_word stuck at
       0`` in ``whole | last_word``
     - control
     - The rebuild bench, in all six runs. The partial word below N is then
       never written to ``hist3`` or landed, so the host's copies of the
       last bytes below a non-aligned N decode to stale bytes. No locked
       append reads those bytes.
   * - ``rtl/hre_core_ctrl.v:202: u_control.u_core_ctrl.al_discard is never
       reset``
     - control
     - Survives. The register is loaded in every clock cycle from the
       sequencer state, which the reset sets to idle, so without its reset
       it falls at the first clk edge of the reset instead of at its start.
       In that part of a cycle the aligner it drives is itself held in
       reset, and ``host_tready`` is low because ``al_enable`` is reset.
       The core resets of ``resets`` and of the rebuild bench's ``reset``
       run do not show it. None of them falls in a discard after an error,
       the only state in which the register is high, so that case rests on
       this reasoning alone.

The low-power layout's RTL (revision 3's with ``eco/clock_gates.patch``
and ``eco/hash_idle.patch``) draws its own mutants. The mutant check alone
on it caught 26 of 30 in the general draw (86.7%), with two more proved
equivalent, and 18 of 20 in the control draw (90%). ``refresh_send``,
``clr_busy``, ``enc_ce`` and ``al_discard`` survive as above. The two new
survivors:

.. list-table::
   :header-rows: 1
   :widths: 34 8 58

   * - Mutant
     - Draw
     - Caught by, or why it survives
   * - ``hre_clock_gate.v:9``: the clock inverted at pin CLK of
       ``u_packer.g_queue_bank[2].g_queue_row[6].u_entry_gate.u_icg``
     - all
     - Survives the locked bench, and the prover finds an output that
       differs in the first frame. The entry then loads at the falling
       edge, half a cycle early, with the data of the same cycle, and the
       queue reads an entry only in a later cycle. No locked bench checks
       the edge at which a gated entry loads, and the wrapper's assertion,
       which would see an edge with both enables low, is dropped in Yosys's
       reading. The packer's unit test on the gated packer now takes each
       of the 21 entries 1 ns after every rising edge and compares it 1 ns
       after the next falling edge (``tests/unit/pack_lp``, ``make
       lp-unit-edges``, in CI). It passes on the gated packer, every entry
       loading a new word, and fails on a copy whose bank 2, row 6 gate
       takes the inverted clock (``make check-selftest-entry-edges``,
       ``FAIL entry bank 2 row 6 changed after a falling edge``). Sign-off's
       mutant check runs the locked bench alone, so its count still holds
       this survivor.
   * - ``hre_scoreboard.v:227``: bit 0 of ``cur_valid ? cur_mask : 4'b0000``
       inverted in ``landing_mask``
     - all
     - Survives, and the prover did not decide it within its time. We
       have not worked out whether a landing can show it. It has no test
       yet.

The compact layout has the low-power layout's RTL, patches and synthesized
netlist, and its sign-off run drew the same mutants with the same result
(26 of 30 and 18 of 20, ``runs/compact.rst``), so both survivors stand for
it too.

The mutant check simulates Yosys's reading of the RTL. In that reading the
scoreboard of commit ``f32bcfd`` wrote only byte 0 of each landing word into
``hist0`` to ``hist2``, while the RTL in Verilator wrote all four. The cause
was a loop that chose the destination lane with a variable index, which one
front end read as lane 0. Each lane now picks its source byte with a
constant index (commit ``b43987a``), and the scoreboard unit test passes on
both readings. The whole bench was also run on Yosys's reading of the full
RTL (read_slang, written back as Verilog), and all twelve runs pass with
the same counts of copies from the rebuilt history as the RTL.

The slot 2 case
~~~~~~~~~~~~~~~

Slot 2 carries the watermark edge of its kept distance from pair to pair.
When it loads the distance 64 from the first pair at N, the edge of its
next pair lies 62 bytes below N, and the mutant moves it 64 bytes lower, so
that pair and every later one of that distance go without a hold. To show
it, the kept source must lie in [W, N) while no other slot holds the pair,
and its word in ``hist2`` must still hold bytes of an earlier dataset that
match the host.

``append_edge`` is built with the model's own hash. Its readback is 1,116
literals, and it pauses for 1,200 cycles after the word that completes byte
N - 61, so W waits at N - 60 while the host runs. The first pair's lane 1
key is the window key at N - 63, the newest entry of its bucket, so slot 2
loads the distance 64. Every lane 0 key of the first pairs falls, by the
model's hash, in a bucket that neither the rebuild nor the host has used,
and N is above 1,008, so the empty bucket's pos1 of 0 is out of reach.
Slots 0 and 1 therefore get no distance, and no stall of theirs can cover
for slot 2. The host then repeats the bytes that ``append_edge_previous`` left at
N - 60 and N - 59, which differ from the rebuilt ones. The second pair,
whose lookahead source is N - 60, must wait until W passes it. Without the
hold, slot 2 reads the stale word, the third pair starts a copy from it, and
the output decodes wrongly.
