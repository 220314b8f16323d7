Scoreboard models
=================

The dependency scoreboard owns port A of the four history copies. It merges
encoder bytes into masked word writes, lands the final window of a rebuild
in the free write slots, and keeps the watermark W that the verifiers check
before every history read. Its ordering rules were checked in two Murphi
models before the RTL was written. This note gives their results, the
decisions they forced, and the directed cases that the testbench takes from
them.

The models are run with ``make -f model/murphi/model.mk model``. The target
builds each model with rumur, compiles it with ``cc -O2 -mcx16``, runs it
under a five-minute limit, and fails on an error, a deadlock or a time-out.
It is not part of CI.

Models
------

``landing.m`` is the message model. The decoder hands landing bytes and an
end-of-rebuild message to the scoreboard, the encoder hands it bytes, the
scoreboard queues masked writes to the history copies, and the copies
acknowledge each landing write, which moves W. Any interleaving is allowed.
A message that the receiving state does not expect is an error, such as an
acknowledge with no landing write in flight, an acknowledge for the wrong
word or a landing byte after the end of the rebuild. The model also holds
``hist3``, written by the decoder during the rebuild and by the encoder
after it, the slot 3 return after one window of encoder bytes, and the
hash arbiter's rule for a waiting rebuild insert.

``pipeline.m`` is the cycle model. One rule is one clock cycle. It holds
encoder cycles 1 to 4, the merge register, the landing assembly word and
its two-entry queue, the write port register, the channel register at the
macro pins, the SRAM, W, and the watermark check and stall in cycle 4. A
read of a word that port A writes in the same cycle returns undefined
data.

Both models check the same properties:

- ownership: no byte is ever written over a newer byte at its address,
- data: every byte that a verifier uses holds the position it stands for,
- order: landing writes complete in position order, and W never passes a
  byte that is neither landed nor superseded,
- deadlock: the message model has no stuck state, and the cycle model has
  no state that only steps to itself, short of the end of the run.

Results
-------

Both runs use four threads.

.. list-table::
   :header-rows: 1
   :widths: 20 20 15 45

   * - Model
     - States
     - Time
     - Size
   * - ``landing.m``
     - 181,148
     - 1 s
     - Window 8 bytes, words of 2 bytes, N of 5, 11 and 12, 12 encoder
       bytes, distances 2 to 5.
   * - ``pipeline.m``
     - 3,058,814
     - 111 s
     - Window 16 bytes, words of 4 bytes, N of 0, 6, 18 and 20, 18 encoder
       bytes, distances 4 and 5.

The first full cycle model, with every distance from 4 to 8, landing groups
of 1 to 4 bytes, the insert arbiter and a liveness property, had not
finished after five minutes. It was cut down to the size above, and the
arbiter moved to the message model.

Findings
--------

Each finding came from a counterexample of a model or of a deliberate
change to one, and each has a directed case below.

1. **The boundary word.** When N is not a multiple of 4, the word that
   holds N - 1 also holds the encoder's first bytes. The encoder can read
   those bytes (they lie above N, so the byte rule lets them through) in
   the cycle in which the last landing write reaches that word, and the
   read returns undefined data. The pipeline model found this at N = 6. We
   fixed it in the stall rule: while W is below N, a needed source byte in
   the word that holds N - 1 stalls the encoder, as if it lay in [W, N).
   This changes the verifier, which must compare against N rounded up to a
   word while ``landed`` is low.
2. **A landing word dropped whole.** When the encoder has already written
   every byte 1,024 above a landing word, that word's mask is empty. Its
   address holds the encoder's newest bytes, which the verifiers read, so a
   write with an empty mask would still meet those reads. The message model
   found this. The scoreboard passes such a word down the write pipe to move
   W, with the macro enables low.
3. **The write lead is counted in words.** A read meets a write whenever
   both address the same word, so the largest distance must leave the write
   lead plus the rest of a word. The lead is 7 bytes (the pairs in cycles 1
   to 3 behind the pair that reads), so 10 bytes must be left. The
   specification's limit of 1,008 leaves 16. In the model the largest
   distance that passed was the window less 11.
4. **A merged word is not written by the end of cycle 3.** A partial word
   waits in the merge register while pairs keep coming, so a byte is
   written by the end of cycle 3 of the pair that completes its word, or by
   the end of cycle 4 of its own pair when no pair follows at once. Every byte is then
   readable by the cycle-4 read of the pair that completes its word and of
   every later pair. The smallest SRAM distance that this allows is 4 in
   the model, and a distance of 3 fails. The recent-byte buffer covers the
   specification's 16.
5. **W passes dropped bytes.** W moves over a landing byte that was dropped
   for a newer encoder byte even when that encoder byte is still in the
   merge register or the write pipe. No valid candidate reaches such a
   byte, because its distance would exceed 1,024. The rule "every byte
   below W can be read back" therefore holds for every byte that a valid
   candidate can reach.
6. **W moves with the SRAM write.** W is updated at the clock edge at which
   the macro takes the landing write, so a read issued in the next cycle
   sees the data. Moving W one cycle earlier, when the write leaves the
   central register, makes a read meet the write.
7. **A stalled encoder must free the hash ports.** The decoder stalls when
   a hash insert is not granted, and W then waits for the decoder. If a
   waiting insert were only granted after it had lost its 16 lookups, an
   encoder stalled on W would make no lookups and the insert would wait for
   ever. The message model deadlocks in that case. With the rule that a
   stalled encoder makes no requests, the insert is granted at once.
8. **Slot 3 returns late.** Slot 3 could come back after fewer than 1,024
   encoder bytes in ``hist3`` (the message model passes with two bytes
   less than its window). We keep 1,024, which needs no argument about the
   write lead.

Decisions
---------

- An encoder word is written when its lane 3 arrives, or in the first cycle
  in which no pair arrives. At full rate this is one write every two
  cycles, and at least one cycle in three is free for landing.
- The landing assembly word completes at lane 3 or at N - 1. A group of up
  to 4 bytes can complete one word and, at the end of the window, the last
  word as well. The last word then waits in the assembly register for a
  queue entry. The message model asserts that no other word can complete
  second.
- A landing byte at distance g below N is dropped when g exceeds 1,024 less
  the encoder bytes taken so far, counted at cycle 1 before the current
  pair. Bytes of the current pair are written after the landing write, so
  they win without being counted.
- The decoder's ``hist3`` requests pass straight to the macro while
  ``append`` and ``rb_active`` are high, because the copy expander reads
  its writes in the next cycle. Encoder writes go to ``hist3`` only after
  the rebuild has ended.

What the models leave out
-------------------------

- ``pipeline.m`` has one history copy for ``hist0`` to ``hist2``. It checks
  only the word that a pair reads at its own cycle 4, not the previous word
  that a slot keeps, and leaves out the recent-byte buffer, ``hist3``,
  slot 3 and the hash arbiter. Landing groups are of 1 or 4 bytes, and the
  distances are the smallest and the largest.
- ``landing.m`` has no cycles. It takes from the cycle model that an
  encoder byte at the smallest distance is written and that no encoder
  write to its word is pending. Landing bytes travel one at a time, one
  bank stands for the four, and a waiting insert takes the port after 2
  lost lookups, not 16.
- Neither model covers an aborted rebuild. The RTL moves W to N once an
  aborted rebuild has nothing left in flight, so that no verifier waits on
  a dataset that is being thrown away.

Directed cases
--------------

The scoreboard unit test (``tests/unit/scoreboard``) runs each case. The
cases marked *top* also need the hash unit or the verifiers, and belong in
the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Case
     - Stimulus
     - Expected
   * - Boundary word (1)
     - N = 2,050. The last landing group is held back 300 cycles while the
       encoder reads positions 2,050 and 2,051 at every pair.
     - The encoder stalls on the boundary word, and no used read meets a
       write. With the byte rule the read of 2,051 meets the last landing
       write.
   * - Dropped landing words (2)
     - N = 3,001. Landing trickles in while the encoder runs 2,400 bytes
       at full rate.
     - Words dropped whole move W with no macro write, and no port write
       has an empty mask.
   * - Edge distances (3, 4)
     - N = 1,999 with one-byte pairs, and N = 2,222 at full rate, with
       reads at distances 16 and 1,008 at every pair.
     - Every read returns the expected bytes.
   * - Stall and insert (7), *top*
     - An append whose host data repeats the readback, with the encoder's
       lookups hitting the bank of a waiting rebuild insert at every cycle.
     - The insert is granted while the encoder is stalled, and the append
       completes.
   * - Rebuild stops early
     - N = 3,333. The decoder stops after position 3,000 and drops
       ``rb_active``.
     - W moves to N once nothing is in flight, and ``landed`` rises.
