Hebe-HRE block specification
============================

Hebe-HRE is the SLDC compression engine of an LTO formatter. It encodes host
records at two bytes per cycle, and it supports appends: when the host adds
data to a partly written dataset, the engine reads the dataset back from its
last history reset point, decodes it to rebuild the 1,024-byte history window
and the hash table, and encodes the new host data while the rebuild runs. The
block is built flat on IHP SG13G2 with the yield-approved cell list, at
115 MHz, with about 31,000 standard cells and ten two-port SRAMs.

This document is the plan of record. The ports and registers, and every case
where two requests meet on one resource, are in the interface specification
(``doc/interface.rst``). Integration notes are in ``doc/integration.rst``, and
the review of this plan is in ``doc/design_review.rst``.

It describes revision 5. Revision 2 is release 1.1 with a check of the
readback keep (see Readback keep check), built as a functional ECO on
release 1.1's routed layout. Revision 3 is revision 2 with an error answer
for unlisted APB addresses (see Revision 3), built as a metal-only ECO on
spare cells that were added to revision 2's layout (see Spare cells).
Revision 4 is revision 3 with three mends (see Revision 4), laid out
afresh, and revision 5 is revision 4 with one more (see Revision 5), laid
out afresh again. Where an earlier revision behaves differently, each is
given.

SLDC format
-----------

The format is ECMA-321, *Streaming Lossless Data Compression Algorithm
(SLDC)*. The figures below are the only parts of the standard that the
design depends on. The standard's text was not available to this project, so
they are taken from the architecture as stated and have not been checked
against the standard's clauses. A decoder written to the standard is the
check that closes this, and it stays open in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Encoding
   * - History window
     - 1,024 bytes at addresses 0 to 1,023. Every output byte is written at
       the current address, which then increments modulo 1,024. A Reset sets
       it to 0.
   * - Scheme 1 literal
     - Bit 0, then the byte (9 bits).
   * - Scheme 1 copy pointer
     - Bit 1, the match count field, and a 10-bit displacement that is the
       absolute window address of the first source byte (13 to 23 bits).
   * - Match count field
     - ``0x`` for 2 to 3, ``10xx`` for 4 to 7, ``110xxx`` for 8 to 15,
       ``1110xxxx`` for 16 to 31, ``1111`` and 8 bits for 32 to 271.
   * - Scheme 2 byte
     - The byte (8 bits). After a byte 0xFF a 0 bit follows.
   * - Control symbol
     - Nine 1 bits and a 4-bit code: Flush 0, Scheme 1 1, Scheme 2 2, File
       Mark 3, End of Record 4, Reset 1 5, Reset 2 6, End Marker 15. Codes 7
       to 14 are reserved.

Bits are sent most significant first. The bit stream is cut into bytes, and
byte k of a 32-bit word travels in ``tdata[8k+7:8k]``, so the first bit of a
word is ``tdata[7]``. Copies are byte-serial, so a copy whose displacement is
closer than its length repeats its own output. Both schemes write every byte
into the window. Because 271 is the largest count, nine 1 bits never occur
inside a copy pointer.

Padding follows the architecture. After End of Record, Flush and File Mark
the encoder pads with 0 bits to the next 32-bit boundary of the stream and
then sends the scheme symbol of the scheme that applies next. A decoder skips
to the next 32-bit boundary after each of these three symbols, and then
accepts data or a control symbol. Reset 1 and Reset 2 reset the history and
are followed here by a Scheme 1 or Scheme 2 symbol, so the scheme after a
Reset never depends on how a decoder reads the Reset codes. The rebuild
decoder takes Reset 1 as selecting Scheme 1 and Reset 2 as selecting Scheme
2, so in a readback a Reset needs no scheme symbol after it.

Operation
---------

Datasets and appends
~~~~~~~~~~~~~~~~~~~~

Software starts every dataset with an APB command. A *new dataset* command
names Reset 1 or Reset 2. An *append* command carries the append offset N,
the number of bytes from the reset point to the append point. Both commands
run the same start sequence while the host port is held:

1. The hash banks are cleared in 128 cycles, writing both ports of each bank.
2. The readback staging FIFO is emptied, and the encoder and output packer
   drop all state, including packer bits left after the last pad. A word
   already offered at the compressed port stays there until it is taken.
3. A new dataset begins with a word-aligned Reset symbol and its scheme
   symbol. An append begins with a word-aligned Scheme 1 symbol, because the
   readback ends at the last pad and the scheme symbol after it is not part
   of the kept stream.
4. The host port opens. For an append, the rebuild starts one cycle later.

Positions count bytes from the reset point. The encoder's first position is
S, which is 0 for a new dataset and N for an append.

The readback ends with the word that completes the last pad, so the scheme
symbol after that pad is not part of it. A readback for N = 0 is the Reset,
its scheme symbol, and a Flush with its pad. The scheme symbol after the
last pad of a dataset stays in the packer and is dropped at the next start.

Records and commands
~~~~~~~~~~~~~~~~~~~~

Each host record ends at ``host_tlast``. The encoder sends End of Record, the
pad and the scheme symbol without waiting for the next record, and it ends
the record's output with ``comp_tlast`` on the word that completes the pad.
Flush and File Mark are APB commands. Each enters the stream at the next
record boundary, as its own token, and also ends with ``comp_tlast``. While
a command waits at a boundary the host port is held, so a command goes
ahead of the next record. A Flush or File Mark with no record before it
is sent at once, after the Reset and its scheme symbol.

Append and rebuild
~~~~~~~~~~~~~~~~~~

The readback stream starts at the reset point's Reset symbol. The rebuild
decoder decodes it into its own window, which is ``hist3``, and lands every
decoded byte of the final window [N-1,024, N) in ``hist0`` to ``hist2``. It
also inserts the hash entries of the final window. After byte N only End of
Record, File Mark and Flush symbols with their pads may follow, and
``rdbk_tlast`` comes on the last word of the last of them.

The rebuild stops with an error, sets a bit in ``ERROR`` and raises the
interrupt (if enabled) on any of these:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bit
     - Cause
   * - ``FIRST``
     - The first symbol is not Reset 1 or Reset 2, or a later Reset or an End
       Marker appears.
   * - ``RESERVED``
     - A control code from 7 to 14.
   * - ``DISP``
     - A copy reads an address not written since the reset.
   * - ``AFTER_N``
     - A data symbol (literal, copy byte or Scheme 2 byte) at position N or
       later.
   * - ``EARLY_END``
     - ``rdbk_tlast`` before position N is reached.
   * - ``KEEP``
     - Revision 2 only. A readback beat is taken with any bit of
       ``rdbk_tkeep`` clear (see Readback keep check).

After an error the engine aborts the dataset. The host port discards beats
through the end of the current host record, and the output ends with a Flush
token and its ``comp_tlast``. The readback port takes and drops words through
``rdbk_tlast``. ``STATUS.DRAINED`` rises when all three ports are done, and
software then starts a new dataset.

Readback keep check
~~~~~~~~~~~~~~~~~~~

The readback is whole words, so a good readback has ``rdbk_tkeep`` at 1111
on every beat. Revision 1 (release 1.1) ignores ``rdbk_tkeep``. A beat with
missing bytes is decoded as a whole word, the history is rebuilt wrong
without an error, and the records appended after it decode wrongly on the
medium.

Revision 2 checks every beat that the readback port takes. The port
registers hold one more flop, ``keep_bad``, which is loaded in every cycle
with "a beat is taken in this cycle (``rdbk_tvalid`` and ``rdbk_tready``)
and not all four bits of ``rdbk_tkeep`` are set". While a rebuild runs,
``keep_bad`` stops it as a decoder error does, and sets ``KEEP``.

``KEEP`` is raised at acceptance, in the cycle after the beat is taken, and
not when the decoder reaches the word. The 512x32 staging FIFO has no spare
bit to carry a flag with its word, and every rebuild error aborts the
dataset anyway, so the early report loses nothing. The words taken before
the bad beat and not yet decoded are dropped with the rest, so ``ERROR``
can show ``KEEP`` alone where the decoder would later have found another
error in one of them.

From there ``KEEP`` takes the existing error path unchanged:

- the rebuild stops,
- the watermark moves to N once no landing write is in flight,
- the host port drops data through the end of its record,
- the output ends with a Flush and its ``comp_tlast``,
- the readback port takes and drops words through ``rdbk_tlast``,
- ``STATUS.DRAINED`` rises when all three are done.

``ERROR[5]``, ``STATUS.ERROR`` and ``IRQ_STATUS[0]`` are set, and
``apb_irq`` rises when ``IRQ_ENABLE[0]`` is set. ``KEEP`` is RW1C like the
other bits, clears with ``rst_n`` and survives ``presetn``.

``KEEP`` counts only while a rebuild runs. The cases at the edges are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Revision 2
   * - A bad keep on the beat with ``rdbk_tlast``
     - Counts like any other beat. ``KEEP`` is set and the rebuild stops.
   * - A bad keep while the readback drains after another error or an
       abort
     - Nothing is set. This includes a bad beat taken in the very cycle of
       a decoder error, because that error has already stopped the rebuild
       when ``keep_bad`` rises.
   * - A bad keep after the rebuild has ended
     - The readback port is closed (``rdbk_tready`` low), so the beat is not
       taken and nothing is set.
   * - A bad keep offered before the rebuild starts
     - The beat waits at the closed port and is checked when it is taken.
   * - ``keep_bad`` and a decoder error (``DISP`` or ``AFTER_N``, for
       example) in the same cycle
     - Both bits are set.

Software tells the revisions apart by ``ID``. What revision 2 needs on
``rdbk_tkeep`` is given in the interface specification (Ports).

Encoder
-------

The encoder is defined below in the order of its pairs, not of its cycles.
Every rule names the pair it depends on, so its output depends only on its
input, whatever gaps the host leaves and however the output port stalls.
The reference model applies the same rules and must match the RTL bit for
bit outside an append.

Pairs
~~~~~

The host input aligner packs bytes across beats into pairs. Within a record,
bytes pair up in order from the record's first byte, and an odd last byte
forms a one-byte pair. A pair at position q has bytes B[q] and, when it has
two, B[q+1]. It also carries the lookahead byte B[q+2] when that byte
belongs to the same record, and a flag that marks the pair that holds the
record's last byte. A Flush or File Mark command is a command token in the
same stream, between records. Command tokens do not count as pairs below.

Hash
~~~~

A position x has a key when B[x+1] belongs to the same record. With
a = B[x] and c = B[x+1]:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Value
   * - bank (2 bits)
     - ``a[1:0] ^ c[1:0]``
   * - row (8 bits)
     - ``a ^ {c[5:0], c[7:6]}``
   * - check (8 bits)
     - ``c``

A bucket word is ``{check, pos1, pos0}`` in bits [31:24], [23:12] and [11:0],
and a cleared bucket is all zeros. Positions are stored modulo 4,096.
Inserting x writes ``{check(x), pos0, x mod 4096}``. A lookup of x returns
the bucket as it is after all inserts of earlier positions and before the
insert of x. Its candidates are A = pos0, when the stored check equals
check(x), and B = pos1.

Each bank starts at most one read-modify-write a cycle. It reads on port A
and writes the new bucket on port B two cycles later, and an in-flight
bypass merges every write that a read cannot see yet, so a lookup always
sees every earlier insert. The clear writes both ports.

The banks are arbitrated while a pair is in cycle 0, and the requests are
registered as the pair moves on, so the hash SRAM pins are driven from
registers. A pair requests its banks exactly once. Once issued, a lookup
runs to its end whatever the hold does, and when the pair is held its
result waits with it in cycle 1, 2 or 3.

Lane 0 of a pair is position q and lane 1 is q+1. When both lanes have keys
and they fall in the same bank but in different rows, lane 1 has neither a
lookup nor an insert. When they fall in the same bucket, lane 1's lookup
sees lane 0's insert, and one write carries both.

The rebuild decoder keeps one insert for each bank, the oldest key of that
bank that is not yet in the table. A bank takes its rebuild insert in a
cycle that no encoder request needs. An insert that has waited 16 cycles
takes the bank, and the competing encoder lane loses both its lookup and
its insert (both lanes, when they share a bucket). The arbiter sees the
watermark hold one cycle late, so in the first cycle after a hold a rebuild
insert can take a bank that the encoder needs. This happens only during an
append.

The two oldest keys of each bank count their waits, each in the cycles in
which it is one of the two and not granted, up to 16 and not while the
hash clear runs. When the oldest is granted, the second becomes the bank's
insert in the same cycle with the wait it has counted, and the next key
starts from zero. Under an encoder that wants a bank in every cycle, that
bank therefore takes two rebuild inserts every 17 cycles, as the two ports
of release 1.0 did. Keys of one bank are inserted in position order, so the
order of inserts into a bucket is the order of the model. A lookup sees
every insert that has been granted, through the bypass, and a key that is
still waiting is not yet in the table.

Candidates and slots
~~~~~~~~~~~~~~~~~~~~

A candidate c for lane position x has the distance d = (x - c) mod 4,096. It
is valid when 1 <= d <= 1,008 and d <= x. The largest distance leaves 16
bytes for the write lead, which is at most 12 bytes (see the pipeline
table), so no candidate reads an address that the encoder may already have
overwritten.

Four verifier slots hold one distance each. Slot 0 takes lane 0's candidate
A, slot 1 lane 0's B, slot 2 lane 1's A and slot 3 lane 1's B. A candidate
becomes a distance for the whole pair. For a slot at pair j, with a the
number of pairs since it loaded its distance:

- A slot with a distance keeps it when a <= 2, or when pair j-3 shows no
  known mismatch in this slot at its present positions (q, and q+1 with two
  bytes), which applies when a >= 3.
- Otherwise the slot loads its candidate from pair j when that candidate is
  valid, with a = 0, and is empty when it is not.

A slot therefore holds each new distance for at least three pairs, and
keeps it while the results three pairs back still match. During an append
slot 3 is empty from the start until ``hist3`` holds 1,024 encoder bytes
(see Append below). A Start empties every slot.

Source bytes
~~~~~~~~~~~~

For a slot with distance d at pair j, the sources of positions q, q+1 and
the lookahead q+2 are q-d, q+1-d and q+2-d. Each source byte is *known* or
*unknown*, and a source at a position below 0 is always unknown.

- For d < 16 the bytes come from the recent-byte buffer, which holds the
  last 16 bytes that the encoder accepted. A source byte is known when its
  position is at least S. The pair's own bytes count, so a distance of 1 or
  2 compares the pair with itself.
- For d >= 16 the slot reads one word of its history copy at each pair. At
  the pair that loads the distance it reads the word of lane 0's source
  (slots 0 and 1) or of lane 1's source (slots 2 and 3). At later pairs it
  reads the word of the last source the pair needs: q+2-d with a lookahead,
  else q+1-d with two bytes, else q-d. The slot keeps the word it read at
  its previous pair. A source byte is known when its window word is one of
  these two. A word of the previous pair counts whatever distance it was
  read for, and an empty slot reads nothing.

A straddling candidate therefore needs no extra read: the slot keeps its
distance for the next pair, whose read fetches the following word, and the
bytes it cannot see yet are unknown.

A slot with d < 16 reads no word, so the next pair has no previous word
from it. Positions are full 32-bit counts, and lane 1's position is q+1.

The history macro of a slot is enabled at every pair for which the slot
holds a distance or is offered a candidate, before the distance is checked,
so that its enable does not wait for the checks. A word that the rules
above do not read is not used.

For every position x of the pair and the lookahead, slot s gives MATCH when
its source byte is known and equal to B[x], MISMATCH when it is known and
differs, and UNKNOWN otherwise. An empty slot gives UNKNOWN.

Parser
~~~~~~

The parser takes the positions of each pair in order, q and then q+1. It
holds at most one active match (slot s, distance d, first position x0,
length L). Let M(x+1) mean that, at the current pair, slot s holds the same
distance d (a reload of the same distance counts) and gives MATCH for
x+1. For x = q that is lane 1's result, and for
x = q+1 it is the lookahead's.

- If x is covered by the active match, L grows by one. The match continues
  to x+1 when x is not the last byte of its record, L < 271 and M(x+1).
  Otherwise the parser emits the copy pointer (L, (x0 - d) mod 1,024) and
  the match ends.
- If x is not covered, a match starts at x in the lowest-numbered slot that
  gives MATCH for x and for x+1 at the current pair, when x is not the last
  byte of its record. It then covers x with L = 1. With no such slot, x is a
  literal.

Every position gives at most one token, so a pair gives at most two byte
tokens. A match never runs past its record, and a started match has at
least two bytes. The pair that holds a record's last byte also gives the
End of Record token after its byte tokens.

Scheme choice
~~~~~~~~~~~~~

The parser runs the same way in both schemes. In Scheme 2 every position
gives a Scheme 2 byte token, and copy pointers are not sent. Over each
record the parser counts the Scheme 1 bits of the tokens it would send in
Scheme 1 (C1) and the Scheme 2 bits of the record's bytes (C2). Only byte
tokens count. The parser keeps one 24-bit signed difference C1 - C2 that
saturates at -2^23 and 2^23 - 1, which is exact for every record of up to
512 KiB. At the record's end the next scheme is 2 when C2 < C1, 1 when C1 < C2, and
unchanged when they are equal. The End of Record token carries that scheme,
so its scheme symbol after the pad is the switch. Both counts then restart.
A scheme never changes inside a record. A new dataset starts in the scheme
that its Reset names, and an append starts in Scheme 1.

Append rules
~~~~~~~~~~~~

During an append the encoder's window below N comes from the rebuild. The
dependency scoreboard lands decoded bytes of [N-1,024, N) in ``hist0`` to
``hist2`` and keeps the watermark W. Every byte below W can be read back,
and W moves only after a landing write that can be read in the next cycle.
W moves in whole words except at N.

- A source byte below N with d < 16 is unknown, because the recent-byte
  buffer holds only bytes accepted since Start.
- A source byte below N in the slot's previous word is known only if W
  had reached N when that word was read, because the word may have been
  read before the byte landed.
- The encoder holds when W < N and the source of a present position (q,
  q+1 with two bytes, q+2 with a lookahead) lies in the slot's current read
  word and in [W, N). A slot with d < 16 never holds. The check compares
  N - source with N - W, an 11-bit compare. N - W is taken from the
  previous cycle. W only rises within a dataset, so an older W can only
  hold a pair longer. While a pair is held its read is issued again each
  cycle, and only the read of the cycle in which it moves on is used.
- After a rebuild error or an abort the scoreboard sets W to N, so a held
  pair moves on and the closing Flush can reach the packer. The output of
  the aborted dataset is not valid and is ended by that Flush.
- A stalled encoder makes no hash requests, because a pair makes them only
  in the cycle in which it leaves cycle 0.

Output during an append is checked by decoding it, not against the model,
because the stall and the rebuild's timing change which candidates are
seen.

Rebuild decoder
---------------

The decoder produces up to DEC_BYTES = 4 bytes a cycle. Its bit unpacker
takes the readback words from the staging FIFO and decodes symbols from a
bit window, and its copy expander writes the output into ``hist3`` in whole
words. The words also go to the scoreboard for landing, and the final
window's hash keys go to the hash banks.

Unpacker
~~~~~~~~

The unpacker issues one entry a cycle: up to four literals (or Scheme 2
bytes), then at most one copy, or a control symbol alone. An entry passes a
check stage, where the position rules are applied, and enters a symbol
queue of four entries. The unpacker issues only while the queue, less the
entries that the planner takes in the same cycle, holds two or fewer, since
the check stage holds one more. A copy is near when its distance is 18 or
less. A near copy carries its distance and a far one its source address,
in one field.

Planner
~~~~~~~

The planner sees the two oldest queue entries, E0 and E1, and plans a group
of up to four bytes a cycle, taking in order:

- E0's remaining literals, which always fit, since an entry has at most four,
- E0's copy, as many bytes as fit and are available,
- when E0 ends in the group, E1's literals and then E1's copy in the same way.

It pops zero, one or two entries. When E1 does not end, its progress
becomes E0's. A near copy has four bytes available in every cycle. A far
copy has four when the word holding its next source byte was read in the
cycle before (the word is reused), else 4 - (source mod 4) from the word
read in its own cycle. One ``hist3`` read is issued a cycle at most:

- for a reused word, the word of the copy's next source byte after the
  group, when the copy spills into it or goes on in the next cycle,
- otherwise the word of the copy's source.

E1's far copy joins the group only when E0 issued no read, so a group may
take far bytes from two copies when the first of them needs no new word.
When a cycle issues no read and the next cycle's E0 (E0 if it goes on, else
E1) holds a far copy that has not started, with at most three literals
before it, that copy's first word is read at once. Its first group then
reuses the word and has four bytes available.

A group is planned only while the word queue plus the groups in flight hold
fewer than five entries, because each group completes at most one word.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - t
     - Plan the group, and register the ``hist3`` read address.
   * - t+1
     - ``hist3`` read.
   * - t+2
     - Capture of the read word.
   * - t+3
     - Byte select from the literals, the recent bytes, the group's own bytes
       and the words read in t-1 and t. Assembly, the ``hist3`` write of a
       completed word at the end of the cycle, and the push into the word
       queue.

Near reach and safe read distance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A word is written to ``hist3`` only when it is complete, or at position N.
A group planned in cycle t' completes its word at the edge that ends t'+3.
A read issued in cycle t is sampled at the edge that ends t+1, and a word
written at that same edge is not used. A word read in the group's own cycle
is therefore current only when a group planned in t-3 or earlier completed
it, and a reused or early word only when a group planned in t-4 or earlier
did. Before the byte that a group produces lie, not yet written, the
group's own earlier bytes (3), the groups of the cycles in between (8 or 12)
and the incomplete word before them (3). A read in the group's own cycle is
therefore safe from distance 15, and a reused or early word from distance
19.

Every source at distance 18 or less comes from a register of the last 18
decoded bytes, or from the group itself for an overlap repeat. Far copies
(distance 19 or more) are always read from ``hist3``. The cycle model
``model/rebuild_cycles.py`` checks every far byte's read against its word's
write, and reports unsafe reads when the reach is cut to 16.

Assembly and landing
~~~~~~~~~~~~~~~~~~~~

An assembly register holds the bytes of the incomplete word (0 to 3). A
group's bytes join them, and when a word completes it is written to
``hist3`` with all four byte masks and pushed into a word queue of five
entries. A group completes at most one word. Once every byte below N has
been decoded and nothing is in flight, the incomplete word at N is written
with the mask of its bytes and pushed. It does not wait for the closing
symbols, so the last bytes land early.

The oldest word of the queue is offered to the scoreboard's landing input
at lane 0 (position 4w, count 4, or N - 4w for the word at N), straight
from the queue. The scoreboard's rule that a landing write is one word
therefore holds for every word.

Final-window keys
~~~~~~~~~~~~~~~~~

Byte y of a word gives the key of position y-1 for max(1, N-1,023) <= y <=
N-1, with key B[y-1], B[y]. Each word carries a mask of its keys that are
not yet inserted. The two oldest words of the queue form a window of eight
keys, whose first key takes B[y-1] from the last byte of the word before.
For each bank the decoder holds one insert for the hash unit. When that
register is empty, or granted in this cycle, the bank's oldest pending key
in the window moves into it. The bank's next pending key counts its wait in
the window. A word leaves the queue once the landing has taken it and none
of its keys is pending, so a bank that lags holds the planner through the
queue's credit.

End of the rebuild
~~~~~~~~~~~~~~~~~~

The rebuild ends when the closing symbols up to ``rdbk_tlast`` have been
checked, the symbol queue, the stages and the assembly register are empty,
and the word queue and the four bank inserts are empty. ``STATUS.REBUILT``
then rises, and ``REBUILD_CYCLES`` holds the cycles from the start of the
rebuild to its end. An error, an abort, a flush or a Start clears the
decoder, its queues and its bank inserts in the same cycle. A word
completed in that cycle is still written to ``hist3``. This is harmless
because the next rebuild writes every word again before it reads it.

The decoder keeps its own copy of N, which follows the dataset's N while
no rebuild is active and holds while one is. A start loads the next
dataset's N at the edge that registers the abort, so a rebuild that
``NEW`` or ``APPEND`` aborts checks, lands and inserts its last cycle
against its own N and sets no ``ERROR`` bit.

A start aborts a running rebuild from the cycle in which ``rb_start`` is
high, the first cycle of the append's open host port: the decoder raises
``rb_active`` one cycle after ``rb_start``, so the sequencer counts
``rb_start`` as a running rebuild in that cycle. The abort comes one cycle
into the rebuild, the readback drains through ``rdbk_tlast``, and the
start's flush waits for the drain. Nothing else meets the rebuild in that
cycle: the decoder sets an error bit or its end only while active, and the
edge that registers ``rb_start`` clears its error bits and drain flag.

Pipeline
--------

Cycle 0 is the cycle in which a pair is accepted at the aligner output.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - 0
     - Hash and check of both lanes, the lane rule and the bank arbitration.
       The bank requests are registered as the pair moves on.
   * - 1
     - The request registers drive the hash SRAM pins. The pair's bytes go
       to the scoreboard's write merge.
   * - 2
     - Hash SRAM read.
   * - 3
     - Capture at the macro pins, in-flight bypass, candidates and the insert
       word, which is written at the end of the cycle.
   * - 4
     - Distances, slot update, window and watermark check with stall gating,
       and the history read, issued at the end of the cycle.
   * - 5
     - History SRAM read.
   * - 6
     - Capture, byte select and compare for every slot and position.
   * - 7
     - Parser decision and tokens to the output packer.

The match decision for both lanes of a pair is made in cycle 7. Counted from
the cycle of a byte's host handshake (``host_tvalid`` and ``host_tready``
high), the decision comes 10 to 14 cycles later when nothing stalls the
byte. Beats of 4 bytes at full rate give 11 and 12 cycles, and beats of 1
byte give up to 14, because a pair then waits two more beats for its second
byte and the lookahead byte. The requirements allow 8 cycles, so this target
is not met. The beat register at the pins, the byte queue and the pair
register with its lookahead wait lie ahead of the aligner output.

An assertion in the parser checks the 14 cycles for every byte in every
run. A byte is left out when a hold, a missing output credit or a host
port left idle inside its record falls between its handshake and its
decision, and so is every byte that waits in the aligner behind such a
byte. The scoreboard writes a
pair's bytes into all encoder copies by the end of cycle 3. A read in cycle
4 therefore sees every byte at least 16 positions back, and no more than 12
newer bytes (those of the pairs in cycles 0 to 3 and the lookahead) can
have overwritten the window ahead of it, which sets the write lead.

The encoder is never stalled by its own resources. Its only stalls are the
watermark, which holds cycles 0 to 4 and sends bubbles on, and the output
credit, which holds the host port. The aligner accepts a pair only while the
output side has room for everything in flight, so tokens are never lost when
many short records produce several words a cycle.

Output packer
-------------

The packer takes up to two byte tokens and one control token a cycle, in
that order. A control token is one of:

- Reset 1 or Reset 2 with the scheme symbol after it,
- Scheme 1 alone (the start of an append),
- End of Record, Flush or File Mark with the pad and the scheme symbol.

The packer writes whole words into the output staging FIFO through a word
queue of 21 entries, and the AXI side sends them with ``comp_tkeep`` all
ones. A record end can give three words in one cycle, and long runs of one-
and two-byte records give two words a cycle, while the FIFO takes one.

The output credit is derived as follows. When ``credit_ok`` is computed,
the words of the pair on the packer inputs are known, and ten more pairs
can still arrive. Eight of them lie in the pair registers of cycles 0 to 7
(the aligner's pair register, the hash registers of cycles 1 to 4 and the
verifier registers of cycles 5 to 7). The other two are the pair that the
aligner takes at the end of the same cycle and the one it takes a cycle
later, before it sees the credit fall. Each carries at most one
``comp_tlast`` mark. ``credit_ok`` is therefore high only while the queue
holds at most 11 words, the queue and FIFO together at most 512 - 3 x 10 =
482 words, and the 16-entry mark FIFO at most 6 marks, each less what the
pair on the inputs brings. A run of one-byte records against a slow output
fills the mark FIFO to exactly 16 marks. With long records the queue stays
near one word and the credit stays high.

The queue depth follows from what a pair can bring. The parser's second
byte token is always a literal of 8 or 9 bits, so a pair holds at most 32
bits of byte tokens and gives three words only at a pad that follows a fill
of 20 bits or more. A pad leaves a fill of 13, and raising it to 20 takes a
pair of one word or none. Ten pairs therefore give at most 21 words, and
with the queue at 11 words and one word a cycle passed to the FIFO it
peaks at 11 - 1 + 21 - 10 = 21 entries, the depth of the queue. The packer
asserts in every run that the second byte token is at most 9 bits and that
the queue stays within its depth, and the staging FIFO asserts that it
never holds more than 512 words or 16 marks.

Size
----

The plan put the logic at about 30,000 cells at DEC_BYTES = 4, and the
requirements at about 31,000. The first synthesis of the whole RTL at the
slow corner, with the approved cells and every register kept, gave 39,389
cells. A second synthesis that keeps the unit borders gives the count by
unit below (38,889 cells, a little less because nothing is shared across a
border). After the changes of closure, the per-bank copies of the hash clear
state and the removal of the scoreboard's dead landing path, the whole RTL
gives 39,213 cells.

.. list-table::
   :header-rows: 1
   :widths: 24 10 12 12 42

   * - Unit
     - Plan
     - Synthesis
     - Release 1.1
     - Main cause of the difference
   * - Rebuild decoder
     - 8,000
     - 11,305
     - 13,504
     - Symbol queue, planner over two entries, word queue with its key
       window, the recent-byte register and the landing and insert logic.
   * - Output packer
     - 3,500
     - 8,630
     - 7,519
     - The word queue (27 entries, 21 in release 1.1) and the 16-entry mark
       FIFO that the output credit needs for three words a cycle.
   * - Verifiers and parser
     - 7,500
     - 7,872
     - 7,666
     - Close to plan.
   * - Hash and aligner
     - 3,800
     - 5,833
     - 6,290
     - Per-bank read-modify-write pipelines with their bypass, and the pair
       registers that a hold must keep.
   * - Scoreboard
     - 2,500
     - 2,770
     - 2,496
     - Close to plan.
   * - APB registers and control
     - 2,000
     - 2,286
     - 2,301
     - The 104-bit register copies on both sides of the crossing.
   * - Top and wrappers
     - 2,500
     - 193
     - 156
     - The wrappers hold almost no logic.

The rebuild rate change of release 1.1 brings the whole RTL to 40,010
cells, 6,603 of them registers. Its added area is paid by the packer's
shorter word queue (see Output packer), and the scan netlist measures
719,834 um2 at the floorplan, 55.09% against the 56% of the requirements
(``runs/rebuild_area.rst`` and ``runs/rebuild_rate.rst``).

DEC_BYTES hardly moves the count. The rebuild decoder alone synthesizes to
10,645 cells at DEC_BYTES = 2, 10,798 at 3 and 11,173 at 4, because most of
its logic is the bit window, the queues and the copy planner, which do not
scale with the output width. DEC_BYTES therefore stays at 4, which gives the
fastest rebuild, and the planned size is corrected to about 39,000 cells.
Nothing was added to reach a size and no function was cut. Since release
1.1 the width is fixed at 4 in the RTL, because the assembly completes at
most one word a group only for groups of up to four bytes.

Revision 2 adds seven flops to release 1.1 with the gates that drive them:
``keep_bad``, bit 5 of ``rb_err``, of ``rb_err_seen`` and of ``ERROR`` in
clk, bit 104 of both core copies of the registers in clk, and bit 104 of
the pclk copy. Six of them are clocked by clk and one by pclk.

Rebuild time
~~~~~~~~~~~~

The requirements plan about 4,100 cycles for a 16 KB run at four bytes a
cycle, which we read as at most 4,300 cycles for the bench's 16 KB workload
readback, start, end and insert drain included. The floor is 4,096 cycles,
one whole ``hist3`` word a cycle. The top-level ``rebuild`` run measures,
with the real hash arbiter and landing:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Readback of 16 KB
     - Release 1.0
     - Release 1.1
     - Limit
   * - Literals only
     - 4,973
     - 4,720
     - The 32-bit readback, 4,610 words.
   * - Two-byte copies
     - 8,430
     - 8,307
     - One copy an unpacker entry, one ``hist3`` read a cycle.
   * - Workload (``rebuild_cycles_16k``)
     - 5,337
     - 4,536
     - The unpacker's one entry a cycle and the busiest bank.
   * - 64-byte copies from far sources
     - 4,724
     - 4,431
     - Start and the copies' first reads.

A far copy uses each ``hist3`` word twice. The word read in one cycle gives
the first bytes of the next cycle's group, and that cycle's read fetches the
word after it, so a copy from a far source moves four bytes a cycle after
its first read, whatever the alignment of source and destination. A 16 KB
readback of 64-byte copies from far sources at random alignments must
rebuild in at most 5,200 cycles at the top level.

Under a busy encoder the 16-cycle rule bounds the rebuild. While the host
sends at full rate data whose keys all fall in one bank, the encoder
requests that bank in every cycle. The bank's oldest key then takes the bank
in the 17th cycle of its wait, and the second in the next cycle, with the
wait that it counted meanwhile, so the bank takes two keys every 17 cycles.
A final window whose 1,023 keys all fall in that bank, with N = 1,024 so
that no byte lies below it, must therefore rebuild in 512 x 17 = 8,704 to
512 x 18 = 9,216 cycles, plus at most 50 cycles to start and finish. The
starved case takes 8,721 cycles.

The probe ``tests/probes/rebuild_cycles.sv``, bound into the decoder with
the bench, charges every empty byte slot of every rebuild cycle to one
cause. Its counts must add up to ``REBUILD_CYCLES`` exactly, or the run
fails. On the ``rebuild`` run it gives:

.. list-table::
   :header-rows: 1
   :widths: 46 11 11 11 11 11

   * - Cause
     - Literals
     - Copies
     - Workload
     - Far
     - Starved
   * - Ideal, four bytes a cycle
     - 4,096
     - 4,096
     - 4,096
     - 4,096
     - 256
   * - Start latency
     - 11
     - 11
     - 11
     - 11
     - 11
   * - Readback bits short of a group
     - 481.25
     - 0.25
     - 94.25
     - 32
     - 0
   * - Unpacker, one entry a cycle
     - 0
     - 3,845.75
     - 45.25
     - 0
     - 0
   * - Symbol queue room
     - 0.25
     - 1.5
     - 1.25
     - 0
     - 0
   * - Control symbols
     - 0
     - 0
     - 4
     - 0
     - 0
   * - Two entries a group
     - 0
     - 0
     - 9
     - 0
     - 0
   * - First far read, not early
     - 0
     - 0
     - 28.75
     - 88.5
     - 0
   * - Far read again after a stall
     - 0
     - 0
     - 0.5
     - 0
     - 0
   * - Second far copy, read port taken
     - 0
     - 238
     - 40
     - 89.5
     - 0
   * - Word queue held by the bank inserts
     - 122
     - 107
     - 197
     - 107
     - 8,268
   * - Word queue held by the landing
     - 0
     - 0
     - 0
     - 0
     - 0
   * - End latency
     - 9.5
     - 7.5
     - 9
     - 7
     - 186
   * - Total
     - 4,720
     - 8,307
     - 4,536
     - 4,431
     - 8,721

The cycle model ``model/rebuild_cycles.py`` gives 4,525 cycles for the
workload with the same causes (``runs/rebuild_rate.rst``).

The final window's keys fall unevenly on the banks, and a bank takes one
insert a cycle. In the workload bank 0 takes 337 of the 1,023 keys, so the
last 1,024 bytes take at least 337 cycles against 256 for their decoding.
With every queue of the model unbounded the workload takes 4,288 cycles,
and with no keys at all 4,347, so no affordable depth of this design brings
the bench's figure to 4,300. The rebuild time stays open at 4,536 cycles.

Memories
--------

All ten SRAMs are RM_IHPSG13_2P macros behind one wrapper module per size.
``A_DLY`` and ``B_DLY`` are tied to 1, the BIST inputs are tied off, and a
read of a word that the other port writes in the same cycle is never used.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Instance
     - Macro
     - Use
   * - ``hist0`` to ``hist2``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - Encoder history copies. Port A writes (scoreboard), port B reads for
       verifier slots 0 to 2.
   * - ``hist3``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - Slot 3's copy, and during an append the rebuild's own window. Port B
       reads for slot 3 or the copy expander.
   * - ``hash0`` to ``hash3``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - Hash banks. Either port reads or writes as the bank arbiter assigns.
   * - ``rdbk_stage``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - Readback staging FIFO.
   * - ``out_stage``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - Output staging FIFO.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 50

   * - Clock
     - Port
     - Period
     - Notes
   * - clk
     - ``clk``
     - 8.696 ns
     - Core, 115 MHz. Setup uncertainty 0.26 ns, hold 0.05 ns.
   * - pclk
     - ``pclk``
     - 20 ns
     - APB, 50 MHz, asynchronous to clk. Same uncertainties.

In scan shift mode (``scan_en`` = 1, ``test_mode`` = 1) both clocks run at
40 ns. Only the APB register block crosses between the clocks, by request
and acknowledge handshakes through two-flop synchronizers with held data.

Both resets are asserted asynchronously and released through synchronizers,
which ``test_mode`` bypasses. The minimum lengths are 8 clk cycles for
``rst_n`` and 4 pclk cycles for ``presetn``.

- ``rst_n`` alone returns the whole core to idle: no dataset is open, the
  host and readback ports are not ready, ``comp_tvalid`` is low, and the
  sticky errors clear. The APB side sees the core in reset, answers every
  access to a core register with ``apb_pslverr``, and drops a command
  waiting for the core. An unlisted address is answered as at any other
  time, with ``apb_pslverr`` in revision 3 and without it in revision 2.
- ``presetn`` alone clears the APB registers (``IRQ_ENABLE``, pending
  commands) and drives ``apb_irq`` low. The core finishes its dataset. A
  command that the core has already taken is not pending, so a waiting
  ``FLUSH`` or ``FILE_MARK`` still enters the stream.
- No port accepts a transfer while the logic behind it is in reset.

Clock gates with a test enable (sg13g2_slgcp_1, behind a wrapper) sit on
the rebuild decoder, the encoder and the output side. Each gated clock stops
while its unit is idle, and ``scan_en`` opens all three.

- The encoder clock runs while the core sequencer is not idle, which is from
  the cycle after a ``NEW`` or ``APPEND`` command is taken until a core reset
  or the end of the drain after a rebuild error (``STATUS.DRAINED``).
- The decoder clock runs while a start empties the readback staging FIFO,
  through the start of an append, while a rebuild runs or a readback drains,
  and for three cycles after the last of these.
- The output clock runs while the encoder clock runs and while the packer
  still holds bits, words or staging FIFO entries (``pk_idle`` low).

The enables are registered in clk, so each clock starts and stops one cycle
after its condition.

Timing plan
-----------

Setup is met at the slow corner (1.08 V, 125 C) with 5% OCV, and hold at the
slow and fast corners. Port delays count from the mean clock arrival. Input
and output delays are host 3.9 ns, readback 3.5 ns, compressed 4.3 ns and
APB 10 ns, with a minimum of 0. Every port is driven by sg13g2_buf_2, loaded
with 15 fF, and registered next to its pin.

An SRAM read takes about 5.3 ns (256x32) or 6.6 ns (512x32) at the slow
corner, so every DOUT is captured in the channel at the macro pins with no
logic in front. SRAM inputs need up to about 1.04 ns of hold at the slow
corner, and delay cells are excluded, so the SRAM clock pins hang on an
early branch of the tree, about 1.0 ns ahead of the register leaves.
After routing the SRAM clock pins arrive 0.98 to 1.19 ns ahead of the
registers at the slow corner and 0.29 to 0.47 ns at the fast corner. The
setup into the SRAMs, negative in their Liberty, absorbs this, and the read
paths gain the same time.

The core reset of the 115 MHz releases is not a planned tree. From the
synchronizer's ``u_core_rst.stage2`` and the ``test_mode`` mux behind it,
the path to hash bank 0's clear flops (``u_hash.u_bank0.clr_pair`` and
``clr_busy``) runs through 21 buffers in series, 14 of them driving a net
with a single sink (15 was given in release 1.3; a recount on revision 3's
final DEF finds 14), which timing repair left as ``rebuffer`` and
``load_slew`` cells. In revision 2's routed layout, at the slow corner, it
takes 4.90 ns from the synchronizer's output to ``RESET_B`` (7.03 ns from
the clock edge), and the recovery check passes with +2.80 ns. It meets
timing. The ECO releases keep revision 2's placement, so they leave it as
it is, and the 130 MHz grade builds planned trees at placement (130 MHz
grade, Reset trees).

Floorplan
---------

The outline is about 1.4:1. Utilization is standard-cell area over core area
less SRAM area, measured on the scan netlist and set to 56% at the
floorplan. The hash banks sit in the west column and the history copies in
the east column, each as two pairs facing their pin edges across a shared
channel of about 100 um. The staging FIFOs lie along the south edge with
their pins facing north across a south channel of about 190 um. The centre
column holds the aligner at the top, then the hash front end, parser and
scoreboard. The rebuild decoder sits beside the readback FIFO, and the
packer beside the output FIFO. Each region is held to 60% at the floorplan.

Host pins are on the north edge above the centre column, readback and
compressed pins on the south edge between the FIFOs with ``clk`` and
``rst_n``, APB pins with ``pclk`` and ``presetn`` on the west edge at a
channel, and the scan pins on the east edge. Signals route on Metal2 to
Metal5, because Metal1 carries the cell pins and rails, and TopMetal1 and
TopMetal2 carry power.

Sizes
~~~~~

The scan netlist holds 729,779 um2 of standard cells. At 56% they need
1,303,180 um2, and the ten SRAMs take 1,071,433 um2, so the core needs about
2,374,600 um2. At 1.4:1 that gives a core of 1,823.5 by 1,304.1 um
(2,378,052 um2), and the floorplan measures 55.85%. A 256x32 macro is
702.83 by 136.97 um and a 512x32 macro 685.49 by 219.77 um, so each macro
column is about 703 um wide, and the centre column keeps about 407 um after
10 um halos. Two pairs of 137 um macros with a 100 um channel between each
pair's pin edges and a 20 um gap between pairs take 768 um of height, and
the FIFOs 220 um, which leaves the south channel about 316 um. With these
sizes the centre column came to 60.0% and the south channel to 58.7% at the
floorplan, and the pair channels to about 44%.

This outline was fixed at RTL freeze as a die of 1,863.84 by 1,349.46 um,
and the floorplan no longer sizes it from the cell area. The closing netlist
of release 1.0 holds 728,763 um2 of scan-netlist cells, so the floorplan
measured 55.77%. Release 1.1 holds 719,834 um2 on the same outline, 55.09%,
with the centre column at 58.7% and the south channel at 57.5% after
stitching.

Spare cells
-----------

Revision 2's layout is given spare cells before its base layers are made,
so that a fix found later costs metal masks only. The spares are added to
revision 2's routed database before fill, with every cell of revision 2
locked in place, and the function does not change (``ID`` stays
0x48524502). The count below was fixed before the first run of the stage.

A cluster holds 14 approved cells, the kinds that the keep check ECO and
the control logic use:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Inputs tied
   * - sg13g2_inv_1
     - 2
     - A low
   * - sg13g2_buf_1
     - 1
     - A low
   * - sg13g2_nand2_1, sg13g2_and2_1
     - 1 each
     - A, B high
   * - sg13g2_nor2_1, sg13g2_or2_1
     - 1 each
     - A, B low
   * - sg13g2_nand3_1
     - 1
     - A, B, C high
   * - sg13g2_nor3_1
     - 1
     - A, B, C low
   * - sg13g2_a21oi_1
     - 1
     - A1, A2 high, B1 low
   * - sg13g2_o21ai_1
     - 1
     - A1, A2 low, B1 high
   * - sg13g2_mux2_1
     - 1
     - A0, A1, S low
   * - sg13g2_xor2_1
     - 1
     - A, B low
   * - sg13g2_sdfrbpq_1
     - 1
     - CLK, D, SCD, SCE low, RESET_B high

Each input is tied to its non-controlling value, so that a gate used with
fewer inputs needs no new tie: an AOI21 used as a NAND2 keeps B1 low, and
one used as a NOR2 keeps A2 high. A cluster has 11 inputs tied high and 22
tied low. A tie cell drives at most 8 loads, the fanout limit, so each
cluster has two ``sg13g2_tiehi`` and three ``sg13g2_tielo`` cells next to
its gates. The spare flop is on no scan chain and no clock leaf, its reset
is inactive, and every spare output is left open. Should a later change
need the flop, its reset goes to a reset buffer of its own domain with a
spare load, and it joins a scan chain of its own clock and a clock leaf
with a spare sink.

Late changes land in three places: the control logic and the APB
registers at the west end of the south channel, the host port registers at
the top of the centre column, and the readback and compressed port
registers between the two staging FIFOs. These get a cluster every 150 um.
The rest of the standard-cell area (the south channel, the centre column
and the four pair channels) gets one every 250 um, so no cell is more than
about 180 um from a cluster. Each region is divided into round(size /
pitch) parts on each axis, with a cluster at the centre of each part.

.. list-table::
   :header-rows: 1
   :widths: 28 30 12 30

   * - Region
     - Extent (um)
     - Pitch
     - Clusters
   * - APB and control
     - x 20 to 520, y 242 to 559
     - 150 um
     - 6 (3 by 2)
   * - North port registers
     - x 723 to 1,141, y 1,190 to 1,323
     - 150 um
     - 3
   * - South port registers
     - x 706 to 1,158, y 26 to 242
     - 150 um
     - 3
   * - South channel, east of the APB area
     - x 520 to 1,844, y 242 to 559
     - 250 um
     - 5
   * - Centre column
     - x 723 to 1,141, y 559 to 1,190
     - 250 um
     - 6 (2 by 3)
   * - Pair channels (four)
     - 703 by 100 um each
     - 250 um
     - 12 (3 each)

That makes 35 clusters, 490 spare cells and 175 tie cells, 665 cells
added. The spares take about 6,600 um2 and the ties about 1,270 um2,
near 1% of the cell area, against some 508,000 um2 of free sites in
revision 2's rows, so the clusters find room close to their centres even
in the control area, where the keep check ECO found few free sites next
to the registers that it changed.

The tie nets are short and routed on Metal1 and Metal2 only, each input on
a branch of its own, so that a metal-only change frees an input by cutting
one branch below Via2. A routed database cannot be lowered in place, since
the router stops at the old guides, and the router would also move
neighbouring nets. So the tie nets are routed in a separate session from
the DEF in which every other net is held as special wiring, and their
wiring is copied back into the DEF. The stage fails on any tie-net shape
on Via2 or above.

Revision 3
----------

Revision 3 adds the APB decode error and is made as a metal-only ECO on the
spare layout (see the interface specification, Registers). It uses spare
cells only, rewired on Metal1 to Metal3 and Via1 to Via2: no cell is
added, moved, removed or resized, the fill cells stay, and Via3 and above,
with their fill, are unchanged.

The function changes in ``hre_apb_regs`` alone. An access outside the nine
listed words sets the registered error answer that the core reset already
uses, and ``ID`` reads 0x48524503 (unit interfaces, APB decode). No flop
is added, and ``apb_pready`` rises in the same cycle as in revision 2.

Revision 4
----------

Revision 4 mends three faults of revision 3's function and was laid out
afresh at 115 MHz with the 130 MHz grade's stages, on revision 3's outline,
pins and pin order (release 1.7). ``ID`` reads 0x48524504.

- The output credit counts ten pairs that can still reach the packer (see
  Output packer). With nine, one-byte records against a slow output could
  push a 17th mark into the 16-entry mark FIFO, send ``comp_tlast`` on the
  wrong word and leave the credit low for good.
- The rebuild decoder keeps its own copy of N (see End of the rebuild).
  With the dataset's N, an aborted rebuild checked its last cycle against
  the next start's N and could set ``ERROR.AFTER_N``.
- A start keeps a word on offer at the compressed port until it is taken
  (interface specification, Ports). Revision 3 withdrew it.

Revision 4's patch also moves the parser's latency assertion to the host
handshake (see Pipeline). Its layout keeps the grade's planned reset trees
and spare rooms of four rows.

Revision 5
----------

Revision 5 mends one fault of revision 4's function and is laid out afresh
in the same way, on revision 3's outline, pins and pin order. The grade,
the low-power and the compact layouts take the same function. ``ID`` reads
0x48524505.

- A start aborts an append's rebuild from the cycle in which the append's
  host port opens (see End of the rebuild). In revision 4 a start in that
  cycle stopped the rebuild without its drain, and the rest of the
  readback waited at the port for the next append, which then set
  ``ERROR.FIRST``.

130 MHz grade
-------------

The 130 MHz grade is revision 5's function laid out afresh with a 7.692 ns
core clock, on revision 3's outline, pins and pin order, so that the chip
floorplan takes either grade. The 16 KB rebuild then takes 34.9 us at its
4,536 cycles, and the encoder takes host data at 260 MB/s. The RTL, the
``ID`` (0x48524505), the benches and the bench patches are revision 5's.
This section is the grade's plan, with the figures of revision 3's routed
layout timed at the new period and the headrooms of the grade's first
synthesis and floorplan.

Clocks and crossings
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Notes
   * - clk
     - 7.692 ns
     - Core, 130 MHz. Setup uncertainty 0.26 ns, hold 0.05 ns, as before.
   * - pclk
     - 20 ns
     - APB, unchanged.

Both clocks run at 40 ns in shift mode, and the shift SDC is the released
one. The grade has its own functional SDC. Each APB handshake holds its
data while its toggle passes a two-flop synchronizer in the receiving
domain, whose second stage takes it one receiving period after the first.
A crossing path therefore only has to arrive within one period of the
faster clock, and the grade bounds each at 7.4 ns, below the 7.692 ns clk
period (the released 8.0 ns would lie above it). Revision 3's worst
crossing paths take 3.50 ns (clk to pclk, the released core reset into the
APB side's synchronizer) and 2.10 ns (pclk to clk). The reset ports keep
their 4.0 ns bound, which covers the wire from the pin to the reset
synchronizers and does not scale with the clock.

Port paths
~~~~~~~~~~

The port budgets stay in ns (host 3.9 ns, readback 3.5 ns, compressed
4.3 ns, APB 10 ns, minimum 0, against the mean clock arrival), since the
formatter's side of each port is a register and a short path whose delay
does not shrink with the period. Every clk port path therefore loses the
whole 1.004 ns. In revision 3's layout at 7.692 ns, at the slow corner,
four port paths come within 0.7 ns. Logic levels do not count buffers and
inverters.

.. list-table::
   :header-rows: 1
   :widths: 16 34 10 10 30

   * - Port
     - Worst path
     - Levels
     - Slack
     - Notes
   * - ``comp_tready``
     - into the output FIFO skid (``skid[2][24]``)
     - 5
     - +0.254 ns
     - 70 endpoints below +0.7 ns, through three fanout-8 buffers
   * - ``host_tvalid``
     - into the aligner's beat register (``beat_data[16]``)
     - 3
     - +0.256 ns
     - 25 endpoints below +0.7 ns, 0.31 ns of hold buffers at the end
   * - ``rdbk_tvalid``
     - into the readback FIFO's ready register
     - 12
     - +0.330 ns
     - one endpoint
   * - ``host_tready``
     - ``ready_q`` AND ``al_enable`` AND NOT ``enc_restart``
     - 2
     - +0.637 ns
     - ``enc_restart`` sits in the control region, 1,069 um from the pin

Every other port group keeps +1.05 ns or more (``host_tkeep``), and the
APB groups do not move. The grade's ports stage bounds the logic between
each stream port and its first or last register to a region at the port's
pins (host on the north edge, readback and compressed on the south edge).
A port path that placement and repair cannot meet is the only reason for
an RTL change at a port: a registered ready with one more skid entry,
which keeps the AXI4-Stream rules, with a directed test at a full skid.

Register paths and SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~

Revision 3's register wall needs 7.47 ns with uncertainty, OCV and setup
counted, so the same delays keep +0.221 ns at 7.692 ns. All of the 20 worst
register paths lie in the rebuild decoder, from the unpacker's
``check_count`` and the symbol queue's ``read_ptr`` into ``u_out``'s
``below_high`` and ``head_wait`` and the unpacker's window, and 240 of its
endpoints keep less than +0.5 ns. The next unit is the hash front end at
+0.346 ns. A new placement can lose these margins, so placement, repair
and the routed ECO stage all run at 7.692 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - SRAM path at 7.692 ns
     - Slack
     - Notes
   * - 256x32 read into its capture register
     - +2.34 ns
     - clock to DOUT 5.6 ns
   * - 512x32 read (staging FIFOs)
     - +1.07 ns
     - clock to DOUT 7.0 ns
   * - 512x32 read, history copy 3 into the rebuild capture
     - +0.765 ns
     - the worst read
   * - into SRAM inputs
     - +0.400 ns
     - history copy 0's ``B_ADDR`` from the hash front end

The SRAM clock pins stay about 1.0 ns ahead of the register leaves at the
slow corner (0.89 to 1.08 ns in revision 3), which the reads gain and the
input paths lose. Hold and the early branch do not depend on the period,
and the SRAMs set no minimum period. Hold buffers stay under 8% of the cell
area.

Area on the fixed outline
~~~~~~~~~~~~~~~~~~~~~~~~~

Starting utilization is measured on the scan netlist at the floorplan, and
the outline is fixed. Synthesis keeps its area settings, and speed comes
from placement, repair and, where they cannot, the RTL. The grade's first
synthesis and floorplan measured both headrooms before placement work.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - Grade
     - Limit
   * - Cells after synthesis (synthesis log)
     - 40,010
     - 40,716
     -
   * - Scan netlist cells
     - 719,834 um2
     - 728,023 um2
     - 731,707 um2 (56%)
   * - Starting utilization
     - 55.09%
     - 55.72%
     - 56%
   * - Centre column after stitching
     - 58.7%
     - 59.5% in a trial, 58.7% with the spare room kept
     - 60%

The grade takes 8,189 um2 of the 11,873 um2 of headroom over release 1.1.
In a trial placement with the released stages alone the centre column took
0.8 of its 1.3 points (about 2,600 of 4,200 um2). The grade's own
placement, with the port regions and the room kept free at the spare
clusters' centres (six of them in the centre column), reads 58.7%.

Reset trees
~~~~~~~~~~~

In revision 3 the core reset reaches hash bank 0 through 21 buffers in
series, and recovery at 7.692 ns would fall from +2.80 to +1.80 ns. The
grade builds both reset trees at placement, in a stage of its own. Each
tree's loads are the loads of its reset mux's output net (``test_mode``
selects the port over the synchronizer): 1,342 core reset pins and 59 APB
reset pins in revision 3, spares left out. The 5,198 flops whose
``RESET_B`` is tied high stay so. Buffers are placed at the centres of
regions and then at groups of reset pins, with a fanout of at most 8 and 7
at the leaves, so that a later change has a spare load. This makes about
three levels for the core reset (about 192, 24 and 3 buffers) and two for
the APB reset. No tree buffer has another tree buffer as its only load.
The tree nets are kept from later repair, which may resize the tree
buffers but not add or remove them. The reset-tree check reports each
tree's levels, its largest count of buffers in series, its insertion delay
and skew at the slow corner, and fails above 5 in series or on a load
whose register has no reset in the synthesis netlist. Recovery and removal
are in sign-off's timing.

A glitch on a tree net would clear registers in mid-dataset. From release
1.5 every tree buffer is ``sg13g2_buf_16`` held at size, the tree nets are
routed at twice the width and spacing, and the muxes and tree buffers are
locked in place. Since timing repair still moves the registers, the
electrical stage reads each tree net with repair's own crosstalk count on
extracted wires and moves a far load to a nearer driver of its tree and
depth, or adds a second buffer for half of its loads, until no tree net
is over the level at which repair acts on an ordinary net. The second
buffer stands beside its driver where the net's input comes from the reset
mux, and halfway between the driver and the middle of its loads where it
comes from a tree buffer, because repair's estimate rises with the wire per
load. The crosstalk
check reads every tree net of the final layout so and fails on any over
that level. The same stage puts a buffer in front of every load of a reset
port whose net holds anything but a single buffer, since the clock tree
stage's repair can take out the port's buffer where the mux's own port
buffer is a held load.

Spare cells and power
~~~~~~~~~~~~~~~~~~~~~

The spare plan of release 1.3 (Spare cells) runs on the grade's routed
database before fill: 35 clusters of 14 cells with five tie cells each,
665 cells, on the same grid, since the grade's regions are revision 3's.
The clusters go into free sites with every other cell locked, the ties are
routed on Metal1 and Metal2 with every other net held, and the same
tie-layer check runs. A main route would take the ties onto Metal2 to
Metal5 through Via2, so they are not routed with the design.

Dynamic power scales with the clock. Revision 3's 69.35 mW at the typical
corner with the workload's activity (58.61 mW internal, 10.74 mW switching,
0.01 mW leakage) gives an estimate of about 78.4 mW at 130 MHz. The static
IR drop stays far inside 3%.

Verification
------------

A Python reference model of the encoder and decoder (``model/``) makes the
test inputs in ``tests/cases/``. The self-checking top-level testbench is
written from this specification. It checks every output stream by decoding
it, and bit for bit against the model's encoder outside an append. One run
is the sustained workload, which prints ``FIGURE encode_bytes_per_kcycle N``
(bytes taken by the encoder per 1,000 cycles in steady state with
``comp_tready`` high) and gives the activity for power.

Low-power layout
----------------

The low-power layout is the function of revision 5 (revision 3 with the
mends of Revisions 4 and 5) laid out again with register clock gates to take
62.4 mW or less on the sustained workload at the typical corner, 6.95 mW
under the 69.35 mW of revision 3. This section records, before any change,
where the power of revision 3 goes and what each planned measure can save.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The figures come from the sign-off run of revision 3 in release 1.4, from
its power check at the typical corner (1.20 V, 25 C). The check reads the
final layout with its extracted wires, and takes the activity of each pin
from a simulation of the final netlist on the sustained workload
(``test=workload``, 288.8 us, clk at 8.696 ns and pclk at 20 ns). Glitch
power is not counted, as that simulation has no cell delays. The tables
below are generated by ``flow/power_breakdown.py`` from the instance table
of the check, the activity of the workload and the final netlist, with this
command::

   python3 flow/power_breakdown.py build/signoff/hebe_hre_rev3/power build/rev3/final/hebe_hre.v

The script stops with an error on a missing file, on a line it cannot parse
and on an instance of the power table that the netlist lacks (fill cells,
which have no pins, aside). Each total is checked against the sign-off
figure. The check itself is a typical-corner model, and the savings derived
from it are marked as estimates.

.. list-table:: Sign-off's power figures
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - mW
     - Share
   * - Total
     - 69.354
     - 100.0%
   * - Internal
     - 58.605
     - 84.5%
   * - Switching
     - 10.737
     - 15.5%
   * - Leakage
     - 0.012
     - 0.0%
   * - Clock network
     - 9.875
     - 14.2%
   * - Sequential (flops)
     - 27.141
     - 39.1%
   * - Combinational
     - 5.638
     - 8.1%
   * - SRAM macros
     - 26.701
     - 38.5%

The SRAMs and the flops take 78% of the power between them. Combinational
logic takes 5.64 mW, less than the clock network's 9.87 mW.

.. list-table:: Power by unit
   :header-rows: 1
   :widths: 34 12 14 14 14 12

   * - Unit
     - Cells
     - Named cells (mW)
     - Unnamed logic (mW)
     - Total (mW)
     - Share
   * - ``u_hash``
     - 4,606
     - 8.083
     - 0.733
     - 8.816
     - 12.7%
   * - ``u_verify``
     - 6,639
     - 6.586
     - 1.331
     - 7.918
     - 11.4%
   * - ``u_packer``
     - 5,726
     - 5.199
     - 0.305
     - 5.504
     - 7.9%
   * - ``u_scoreboard``
     - 2,225
     - 3.355
     - 0.144
     - 3.499
     - 5.0%
   * - ``u_control``
     - 2,146
     - 2.432
     - 0.009
     - 2.441
     - 3.5%
   * - ``u_align``
     - 1,593
     - 1.408
     - 0.309
     - 1.717
     - 2.5%
   * - ``u_rebuild``
     - 12,100
     - 0.064
     - 0.001
     - 0.065
     - 0.1%
   * - History SRAMs (hist0 to hist3)
     - 892
     - 14.955
     - -
     - 14.955
     - 21.6%
   * - Hash SRAMs (hash0 to hash3)
     - 1,020
     - 10.937
     - -
     - 10.937
     - 15.8%
   * - Output staging FIFO (out_stage)
     - 257
     - 0.809
     - -
     - 0.809
     - 1.2%
   * - Readback staging FIFO (rdbk_stage)
     - 257
     - 0.000
     - -
     - 0.000
     - 0.0%
   * - Clock tree and clock gates
     - 1,241
     - 9.875
     - -
     - 9.875
     - 14.2%
   * - Repair and hold buffers
     - 9,291
     - 2.591
     - -
     - 2.591
     - 3.7%
   * - The rest
     - 2,227
     - 0.033
     - 0.195
     - 0.228
     - 0.3%
   * - Total
     - 50,220
     - 66.326
     - 3.028
     - 69.354
     - 100.0%

A unit's named cells are those whose names begin with its instance name.
Synthesis leaves most gates unnamed (``_12345_``). The column of unnamed
logic charges each of them to the unit whose cells it feeds, the nearest one
where it feeds several. Clock cells, repair buffers and hold buffers keep
rows of their own. The rebuild decoder takes 0.07 mW because the workload
has no append, and its clock gate stays closed.

.. list-table:: Flops and clock cells by clock-gate domain
   :header-rows: 1
   :widths: 30 12 12 14 14 14

   * - Domain
     - Gate open
     - Flops
     - Flops (mW)
     - Clock cells
     - Clock cells (mW)
   * - ``u_enc_cg``
     - 99.8%
     - 3,254
     - 19.432
     - 595
     - 6.207
   * - ``u_out_cg``
     - 99.8%
     - 1,188
     - 5.199
     - 201
     - 2.129
   * - ``u_dec_cg``
     - 0.0%
     - 1,556
     - 0.064
     - 290
     - 0.001
   * - clk, free-running
     - -
     - 410
     - 2.013
     - 113
     - 1.259
   * - pclk
     - -
     - 202
     - 0.433
     - 42
     - 0.279
   * - no clock (spare flops)
     - -
     - 35
     - 0.000
     - 0
     - 0.000
   * - Total
     -
     - 6,645
     - 27.141
     - 1,241
     - 9.875

Each flop and clock cell is placed by following its clock pin back through
the clock buffers to the first clock gate or clock port. The encoder and
output gates are open in 99.8% of the cycles of the workload and save
nothing on it. The 4,442 flops under them take 24.63 mW.

.. list-table:: Clock pin of an idle sg13g2_sdfrbpq_1 at 8.696 ns
   :header-rows: 1
   :widths: 50 14 36

   * - Figure
     - uW
     - Notes
   * - Sign-off's reading, internal power
     - 4.930
     - median of 1,232 idle flops
   * - Liberty, CLK entry for D = Q = 0, SCE = 0
     - 2.420
     - 0.0210 pJ a cycle at 70 ps
   * - Liberty, CLK entry without a condition
     - 2.461
     - 0.0214 pJ a cycle
   * - Both entries added
     - 4.882
     -

The clock pin of an idle scan flop reads 4.93 uW in the check, close to the
sum of the Liberty's entry for its state and its entry without a condition.
A flop whose D and Q move reads less (3.70 uW for a flop of the packer's
word queue). The savings below are taken against the check's reading, since
the target is measured by it.

A register group is the name of a register without its bit indices and the
synthesis suffix. Synthesis builds the hold paths of AND-OR gates, and the
netlist has no sg13g2_mux2 in front of a flop. Its 38 mux2 cells are the 35
spares, the two reset muxes and one cell of the keep check ECO. The script
therefore reads the gates between the Q and D of a flop as one function:

- Where a single net decides between holding Q and taking new data, as a
  mux select would, the static probability of that net in the workload
  gives the share of cycles with a load (``select net``, 3,031 flops).
- Where the hold condition spreads over several nets, the share is
  estimated from their static probabilities taken as independent
  (``gate estimate``, 1,356 flops).
- A flop with no path from Q to D loads in every cycle (``no feedback``,
  2,214 flops).

The 35 spare flops and 9 flops whose hold logic has more than 14 inputs are
not read. The share counts all cycles of the workload, also those in which
the clock of the group is stopped.

.. list-table:: Register groups: the 25 largest and the named ones
   :header-rows: 1
   :widths: 36 8 14 10 10 10 16

   * - Group
     - Flops
     - Domain
     - Flops (mW)
     - Clock pins (mW)
     - Cycles with a load
     - Load share from
   * - ``u_packer.queue`` (named)
     - 672
     - ``u_out_cg``
     - 2.568
     - 2.488
     - 1.4%
     - select net (623), gate estimate (49)
   * - ``u_rebuild.u_expand.u_symbols.slots``
     - 224
     - ``u_dec_cg``
     - 0.000
     - 0.000
     - 0.0%
     - select net (223), gate estimate (1)
   * - ``u_rebuild.u_out.words``
     - 160
     - ``u_dec_cg``
     - 0.002
     - 0.000
     - 0.0%
     - select net (151), gate estimate (9)
   * - ``u_packer.u_out_fifo.marks`` (named)
     - 144
     - ``u_out_cg``
     - 0.713
     - 0.693
     - 0.0%
     - select net
   * - ``u_rebuild.u_expand.recent``
     - 144
     - ``u_dec_cg``
     - 0.004
     - 0.000
     - 0.0%
     - gate estimate (128), select net (16)
   * - ``u_verify.u_recent.bytes``
     - 136
     - ``u_enc_cg``
     - 0.917
     - 0.521
     - 98.7%
     - select net
   * - ``u_rebuild.u_fifo.u_buffer.slots``
     - 132
     - ``u_dec_cg``
     - 0.001
     - 0.000
     - 0.0%
     - select net
   * - ``u_rebuild.u_out.bank_entry``
     - 112
     - ``u_dec_cg``
     - 0.003
     - 0.000
     - 0.0%
     - select net (104), gate estimate (8)
   * - ``u_control.u_cdc_registers.refresh_response`` (named)
     - 105
     - clk
     - 0.504
     - 0.496
     - 8.7%
     - select net (102), gate estimate (3)
   * - ``u_control.u_cdc_registers.snapshot``
     - 105
     - pclk
     - 0.222
     - 0.216
     - 19.9%
     - select net
   * - ``u_control.u_cdc_registers.write_response`` (named)
     - 105
     - clk
     - 0.519
     - 0.513
     - 0.0%
     - select net
   * - ``u_packer.u_out_fifo.skid`` (named)
     - 99
     - ``u_out_cg``
     - 0.492
     - 0.482
     - 0.0%
     - select net
   * - ``u_rebuild.u_unpack.window``
     - 96
     - ``u_dec_cg``
     - 0.000
     - 0.000
     - 94.8%
     - no feedback (91), gate estimate (5)
   * - ``u_packer.offset_string``
     - 72
     - ``u_out_cg``
     - 0.383
     - 0.336
     - 100.0%
     - no feedback
   * - ``u_align.queue_data``
     - 64
     - ``u_enc_cg``
     - 0.419
     - 0.266
     - 74.1%
     - select net (41), gate estimate (23)
   * - ``u_hash.s1_pair``
     - 64
     - ``u_enc_cg``
     - 0.354
     - 0.269
     - 100.0%
     - select net (51), gate estimate (13)
   * - ``u_hash.s2_pair``
     - 64
     - ``u_enc_cg``
     - 0.347
     - 0.269
     - 100.0%
     - select net (59), gate estimate (5)
   * - ``u_hash.s3_pair``
     - 64
     - ``u_enc_cg``
     - 0.346
     - 0.269
     - 100.0%
     - select net (58), gate estimate (6)
   * - ``u_hash.s4_pair``
     - 64
     - ``u_enc_cg``
     - 0.360
     - 0.269
     - 100.0%
     - select net (59), gate estimate (4), no feedback (1)
   * - ``u_scoreboard.queue_data`` (named)
     - 64
     - ``u_enc_cg``
     - 0.320
     - 0.312
     - 0.0%
     - select net (61), gate estimate (3)
   * - ``u_hash.s1_result``
     - 50
     - ``u_enc_cg``
     - 0.247
     - 0.244
     - 100.0%
     - gate estimate
   * - ``u_hash.s2_result``
     - 50
     - ``u_enc_cg``
     - 0.246
     - 0.244
     - 100.0%
     - select net (49), gate estimate (1)
   * - ``u_hash.s3_result``
     - 50
     - ``u_enc_cg``
     - 0.249
     - 0.244
     - 100.0%
     - select net (43), gate estimate (7)
   * - ``u_hash.s4_result``
     - 50
     - ``u_enc_cg``
     - 0.356
     - 0.186
     - 100.0%
     - select net
   * - ``u_rebuild.u_unpack.check_bits``
     - 50
     - ``u_dec_cg``
     - 0.000
     - 0.000
     - 0.0%
     - select net (40), gate estimate (10)
   * - ``u_scoreboard.queue_gap`` (named)
     - 24
     - ``u_enc_cg``
     - 0.118
     - 0.117
     - 0.0%
     - select net (19), gate estimate (5)
   * - ``u_scoreboard.queue_addr`` (named)
     - 16
     - ``u_enc_cg``
     - 0.079
     - 0.078
     - 0.0%
     - select net (14), gate estimate (2)
   * - ``u_scoreboard.queue_mask`` (named)
     - 8
     - ``u_enc_cg``
     - 0.039
     - 0.039
     - 0.0%
     - select net

.. list-table:: Clock tree by level from each root
   :header-rows: 1
   :widths: 8 8 8 30 10 12 12 12

   * - Root
     - Level
     - Cells
     - Kinds
     - Sinks
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - clk
     - 1
     - 2
     - 2 buf_16
     - 0
     - 0.035
     - 0.087
     - 0.121
   * - clk
     - 2
     - 6
     - 6 buf_16
     - 20
     - 0.107
     - 0.058
     - 0.165
   * - clk
     - 3
     - 1
     - 1 buf_16
     - 0
     - 0.017
     - 0.011
     - 0.028
   * - clk
     - 4
     - 2
     - 1 buf_16, 1 slgcp_1
     - 0
     - 0.020
     - 0.010
     - 0.030
   * - clk
     - 5
     - 3
     - 1 buf_16, 1 buf_2, 1 buf_8
     - 0
     - 0.028
     - 0.040
     - 0.068
   * - clk
     - 6
     - 6
     - 1 buf_16, 1 buf_2, 2 buf_8, 2 slgcp_1
     - 0
     - 0.041
     - 0.050
     - 0.092
   * - clk
     - 7
     - 7
     - 5 buf_16, 2 buf_8
     - 0
     - 0.094
     - 0.150
     - 0.245
   * - clk
     - 8
     - 22
     - 17 buf_16, 2 buf_2, 3 buf_8
     - 0
     - 0.284
     - 0.359
     - 0.643
   * - clk
     - 9
     - 122
     - 8 buf_16, 6 buf_2, 13 buf_4, 95 buf_8
     - 0
     - 0.902
     - 0.773
     - 1.675
   * - clk
     - 10
     - 671
     - 90 buf_2, 524 buf_4, 57 buf_8
     - 4215
     - 2.589
     - 3.106
     - 5.696
   * - clk
     - 11
     - 357
     - 109 buf_2, 248 buf_4
     - 2193
     - 0.376
     - 0.457
     - 0.833
   * - pclk
     - 1
     - 1
     - 1 buf_8
     - 0
     - 0.004
     - 0.003
     - 0.007
   * - pclk
     - 2
     - 1
     - 1 buf_16
     - 0
     - 0.008
     - 0.011
     - 0.019
   * - pclk
     - 3
     - 6
     - 4 buf_16, 2 buf_8
     - 0
     - 0.037
     - 0.030
     - 0.066
   * - pclk
     - 4
     - 34
     - 34 buf_8
     - 202
     - 0.125
     - 0.062
     - 0.187
   * - Total
     -
     - 1241
     -
     - 6630
     - 4.666
     - 5.209
     - 9.875

.. list-table:: Clock cells by size
   :header-rows: 1
   :widths: 30 12 12 14 14 14

   * - Cell
     - Count
     - Sinks each
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
   * - sg13g2_buf_16
     - 47
     - 0.4
     - 0.636
     - 0.748
     - 1.384
   * - sg13g2_buf_2
     - 209
     - 4.4
     - 0.360
     - 0.516
     - 0.875
   * - sg13g2_buf_4
     - 785
     - 7.0
     - 2.519
     - 2.987
     - 5.506
   * - sg13g2_buf_8
     - 197
     - 1.0
     - 1.142
     - 0.954
     - 2.096
   * - sg13g2_slgcp_1
     - 3
     - 0.0
     - 0.009
     - 0.005
     - 0.013

Levels count clock cells from the port, the three coarse gates included, and
sinks are the flops and SRAM clock pins that a level drives. The leaf
buffers at levels 10 and 11 of clk drive 6,408 flops with 1,028 buffers, 6.2
each, against the fanout limit of 8 that bounds the clusters of the tree
builder. The switching power of the tree, 5.21 mW, is its wires and the pins
it drives. Only its internal power, 4.67 mW, depends on how many buffers
there are and on their size.

.. list-table:: SRAM macros
   :header-rows: 1
   :widths: 16 40 16 20

   * - Macro
     - Cell
     - Power (mW)
     - Clock edges with MEN low (mW)
   * - ``hash0``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 4.162
     - 0.038
   * - ``hash1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 2.438
     - 0.062
   * - ``hash2``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 1.930
     - 0.068
   * - ``hash3``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 2.405
     - 0.062
   * - ``hist0``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 3.322
     - 0.020
   * - ``hist1``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 4.320
     - 0.015
   * - ``hist2``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 3.220
     - 0.020
   * - ``hist3``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 4.093
     - 0.016
   * - ``out_stage``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 0.809
     - 0.020
   * - ``rdbk_stage``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 0.000
     - 0.000
   * - Total
     -
     - 26.701
     - 0.321

The last column is the power of the clock edges at which MEN of a port is
low. The Liberty charges such an edge 0.30 pJ with REN high, 0.50 pJ with
WEN high and nothing with both low.

From these tables we expect the savings below. All of them are estimates.

Register clock gates on the five named groups save 6.60 mW. A gate stops the
clock pins of its flops in the cycles without a load, and the leaf buffers
that drive them move below the gate and run only while it is open. For the
word queue of the packer, 98.6% of the 2.488 mW on its clock pins gives
2.454 mW and its leaf buffers 0.844 mW more, and 21 gates with 84 leaf
buffers below them cost 0.058 mW, which leaves 3.246 mW.

.. list-table:: Register clock gates on the named groups (estimate)
   :header-rows: 1
   :widths: 22 7 9 9 9 9 9 8 9 9

   * - Group
     - Flops
     - Cycles with a load
     - Clock pins (mW)
     - Saved on clock pins (mW)
     - Saved on leaf buffers (mW)
     - Hold logic (mW)
     - Gates, buffers below
     - Cost (mW)
     - Saving (mW)
   * - Packer word queue
     - 672
     - 1.4%
     - 2.488
     - 2.454
     - 0.844
     - 0.006
     - 21, 84
     - 0.058
     - 3.246
   * - Mark FIFO
     - 144
     - 0.0%
     - 0.693
     - 0.693
     - 0.180
     - 0.000
     - 5, 18
     - 0.013
     - 0.861
   * - Output skid
     - 99
     - 0.0%
     - 0.482
     - 0.482
     - 0.126
     - 0.000
     - 4, 13
     - 0.010
     - 0.598
   * - Scoreboard queue
     - 112
     - 0.0%
     - 0.546
     - 0.546
     - 0.148
     - 0.000
     - 4, 14
     - 0.010
     - 0.684
   * - Register crossing, clk-side copies
     - 210
     - 4.4%
     - 1.009
     - 0.965
     - 0.272
     - 0.000
     - 7, 27
     - 0.022
     - 1.214
   * - Total
     - 1237
     -
     -
     -
     -
     -
     -
     -
     - 6.602

Each gate is one sg13g2_slgcp_1 for up to 32 flops, with one leaf buffer
below it per 8 flops, as the fanout limit also binds the gated nets. From
the Liberty the gate takes 0.0147 pJ a cycle on CLK (1.69 uW at 115 MHz) and
0.0149 pJ on GCLK while open. A leaf buffer reads 2.914 uW of internal power
and each of its flops 0.528 uW of net switching. With one gate per 8 flops
(``--flops-per-gate 8``) the five groups save 6.308 mW instead of 6.602 mW.
The feedback gates read only 0.006 mW, because D holds still while a group
does not load. It makes no difference whether synthesis keeps them.

Outside the named groups, 30 groups of 8 flops or more under a running clock
load in fewer than half the cycles. Their 763 flops read 2.405 mW on their
clock pins in the cycles without a load, led by ``snapshot`` on the APB side
(0.173 mW), ``request_data`` of the write link (0.166 mW) and ``n_pos``,
``append_n`` and ``start_pos`` of the core control (0.156 mW each). We count
none of them.

Holding REN and WEN of the hash SRAMs low while MEN is low saves about
0.23 mW (estimate). All four hash banks are RM_IHPSG13_2P_256x32_c2_bm_bist.
In the typical Liberty of that macro in the IHP SG13G2 kit (typ_1p20V_25C),
the energy of an access sits on the rising edge of A_CLK and B_CLK, in one
entry for each state of the port's MEN, WEN and REN. A read
(``MEN & !WEN & REN``) costs 26.006 pJ and a write (``MEN & WEN & !REN``)
33.450 pJ. With MEN low an edge costs 0.3024 pJ with REN high
(``!MEN & !WEN & REN``), 0.5036 pJ with WEN high (``!MEN & WEN & !REN``)
and nothing with all three low.

Port A of each hash bank keeps REN high and port B keeps WEN high whether
the bank is accessed or not. MEN is low only while the clear sequencer is
idle. Every clock edge with MEN low therefore falls in one of the two idle
entries above, and the patch moves it to the entry that costs nothing. The
reads and writes stay in their own entries. In the workload's activity from
the sign-off power run of revision 3 in the second recording of release
1.5, MEN is low at 41% (``hash0``) to 74% (``hash2``) of the edges, with
the same share on both ports. At 115 MHz this gives 0.038 to 0.068 mW a
bank and 0.229 mW for the four, under the 0.37 mW they would give with MEN
low in all cycles. REN of port A and WEN of port B now toggle with MEN,
which costs 0.001 mW in their input entries. The history copies and the
output FIFO would give another 0.091 mW, which we do not count.

Sign-off's power check in the second recording of release 1.5 reads a
saving of 6.17 mW on the same workload, with the hash banks at 10.937 mW in
revision 3 and 4.773 mW in the low-power layout. It reads a copy of the
same Liberty, whose power entries are those of the kit. Only 0.23 mW of the
saving is the idle-edge energy above. The other 5.94 mW comes from the way
the check weighs the state entries. It takes the chance of an entry as the
product of the duties of MEN, WEN and REN, as if the three pins were
independent. In revision 3 REN of port A and WEN of port B are nearly
constant, and the product comes close to the true share of edges. In the
low-power layout both follow MEN. The check then counts a read of
``hash0`` at 35% of the edges where the bank reads at 59%, and a write at
the square of MEN's duty. Weighing the clock-pin entries in this way gives
the check's figure for every bank to within 1 uW.

The patch removes no read or write. On the same Liberty the four banks take
about 10.7 mW in the low-power layout (estimate), and the check's figure
for that layout is about 5.96 mW low on their account. The 0.23 mW itself
rests on the idle-edge energies of the abstract SRAM model, not on a
measurement of the macro.

The same weighting reads every SRAM port low whose REN or WEN follows MEN.
The history copies and the output FIFO do so in every layout, and their
clock-pin entries read about 6.84 mW low in revision 3 and in the
low-power layout alike (estimate, from the Liberty's entries and the
workload's duties in the same runs). On the joint states of the enables,
revision 3 would take about 76.2 mW, the low-power layout about 67.9 mW
and the compact layout about 68.9 mW (estimates). The power goals of both
layouts were set on the check's reading of revision 3 and of the
low-power layout, and every layout is judged on that reading, so they
compare like with like. The absolute figures are the check's and not a
forecast of the silicon.

A leaner leaf level of the clock tree saves 0.444 mW. Once the named groups
are gated, 824 leaf buffers' worth of the tree drive the 5,373 flops left.
At 8 flops each 672 would do, and the 152 buffers taken out read 2.914 uW
each. Instead, the 806 leaf buffers larger than sg13g2_buf_2 could take that
size, which reads 1.706 uW as a leaf, and save 0.836 mW if slew and skew
allow it. We count the first.

.. list-table:: Clock tree options (estimate)
   :header-rows: 1
   :widths: 30 55 15

   * - Option
     - Basis
     - Saving (mW)
   * - Leaf level at the fanout limit
     - 824 leaf buffers for the 5,373 flops left ungated, 672 at 8 flops each
     - 0.444
   * - Leaf buffers at sg13g2_buf_2
     - 806 larger leaf buffers, for their ungated flops, at the 1.706 uW of a buf_2 leaf
     - 0.836

Downsizing on paths with slack saves at most 0.043 mW. Combinational logic
is almost all drive 1 already (29,669 of 30,437 cells), and the 768 larger
cells take 0.114 mW. Taking them and the 1,028 larger repair buffers to
drive 1 saves 0.043 mW of internal power, by the ratio of output energy
between the sizes in the Liberty, and only where the paths have slack. The
repair and hold buffers take 2.59 mW in all, 1.69 mW of it in ``rebuffer``
cells. Fewer of them would need a different placement, which this run cannot
estimate.

.. list-table:: Combinational and repair cells by drive
   :header-rows: 1
   :widths: 30 10 14 14 14 18

   * - Cells
     - Count
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
     - At drive 1 (mW saved)
   * - Combinational, drive 1
     - 29,669
     - 0.986
     - 1.944
     - 2.933
     - -
   * - Combinational, drive 2 and up
     - 768
     - 0.020
     - 0.094
     - 0.114
     - 0.008
   * - Repair buffers, drive 1
     - 8,263
     - 0.503
     - 1.378
     - 1.882
     - -
   * - Repair buffers, drive 2 and up
     - 1,028
     - 0.135
     - 0.573
     - 0.709
     - 0.035

.. list-table:: Expected savings (estimate)
   :header-rows: 1
   :widths: 70 30

   * - Measure
     - mW
   * - Register clock gates on the named groups
     - 6.602
   * - Hash SRAMs' REN and WEN held low while MEN is low
     - 0.230
   * - Clock tree, leaf level at the fanout limit
     - 0.444
   * - Downsizing on paths with slack
     - 0.043
   * - All measures
     - 7.319
   * - With the leaf buffers at sg13g2_buf_2 instead
     - 7.711
   * - Needed for 62.4 mW
     - 6.954
   * - Margin over the target
     - 0.365

On these estimates the set closes the 6.95 mW cut, with 0.37 mW to spare.
The register gates carry 6.60 mW of the 7.32 mW, and without the 0.44 mW of
the clock tree the set would fall 0.08 mW short. With gates of 8 flops the
margin drops to 0.07 mW. Both margins are smaller than the uncertainty of
the estimates, so we take the set as closing only narrowly before any layout
work. The smaller leaf buffers (0.39 mW more) and the further register
groups stay in reserve.

Compact layout
--------------

The compact layout is the low-power layout's function and synthesis on an
outline of its own, for a chip floorplan that takes a smaller block. The
RTL, the patches, the synthesis and the ``ID`` are the low-power layout's,
and the synthesized netlist is the same file. The stages are the low-power
layout's at 8.696 ns. Revision 3's ports stay on revision 3's edges in
revision 3's order. The outline, the pin positions, the power grid and the
clock trunk are new.

Outline
~~~~~~~

The ten SRAMs take 1,071,433 um2 and the low-power scan netlist 691,818
um2 of cells. At 56% the core needs at least 691,818 / 0.56 + 1,071,433 =
2,306,822 um2. The macro columns fix the width: each column is one macro
wide (702.83 um), and any width lost comes out of the centre column, which
at 1.4:1 would lose 27 um of its 418 um and read over its 60% region
budget. The core is therefore 1.45:1, and it is drawn on the site grid
(0.48 um sites, 3.78 um rows):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Low-power layout
     - Compact layout
   * - Die
     - 1,863.84 x 1,349.46 um, 2,515,178 um2
     - 1,868.16 x 1,307.88 um, 2,443,329 um2
   * - Core (ring margin 20.16 and 22.68 um)
     - 1,823.52 x 1,304.10 um, 1.40:1
     - 1,827.84 x 1,262.52 um, 1.45:1
   * - Centre column, clear of the macros
     - 417.9 um
     - 422.2 um
   * - Starting utilization, scan netlist
     - 52.95%
     - 55.96%
   * - Pair channels, gap between the pairs
     - 100 um, 20 um
     - 92 um, 10 um
   * - South channel (minimum 190 um)
     - 316.5 um
     - 300.9 um

The die is 2.9% smaller than revision 3's and under the 2,450,000 um2 bar.
A core one row lower would read 56.19%, over the target.

The core is 41.58 um lower, and the height comes out of the channels. In
the low-power layout's region report (stitched placement) the centre
column read 56.0% of 320,866 um2, the south region 55.4% of 676,508 um2
and the four pair channels 39.7% to 43.0% of 70,283 um2 each. The gap
between the pairs holds no rows, since the two macro halos of 10 um cover
it. Taking all 41.58 um from the south channel would put the south region
at 62.2% with the low-power layout's cells. The split is:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Channel
     - Height given up
     - Density before
     - Density after, same cells
   * - Pair channels, each
     - 8 um (100 to 92)
     - 39.7% to 43.0%
     - 43.2% to 46.7%
   * - Gap between the pairs
     - 10 um (20 to 10)
     - no rows
     - no rows
   * - South channel
     - 15.58 um (316.45 to 300.87)
     - 55.4% (south region)
     - 57.6%
   * - Centre column (shorter by 26 um of channels)
     - none of its width
     - 56.0%
     - 57.4%

The lower west pair channel keeps 92 um, since the 84 APB pins need 70.6
um at two Metal3 tracks, with the 10 um halo above and below them.

Pins
~~~~

Each pin keeps revision 3's edge, layer, shape and place in the order, and
moves with the part of the floorplan that it faces
(``flow/pins_compact.py``): the host pins and the south pins by the centre
column's shift (+1.92 um, four Metal2 tracks), the APB pins and clocks to
the middle of the lower west pair channel (-14.70 um, 35 Metal3 tracks),
and the scan pins with the south channel, whose height they follow by a
factor of 0.951 on the Metal3 grid. The north and east pins sit on the new
edges.

Spare clusters
~~~~~~~~~~~~~~

The spare plan of the Spare cells section holds with the port areas moved
to the new columns and channels: APB and control at x 20 to 520, y 242 to
543; north port registers at x 723 to 1,145, y 1,148 to 1,281; south port
registers at x 706 to 1,163, y 26 to 242. The centre column is 605 um high,
where round(size / pitch) at 250 um gives 2 rows, so it keeps its 2 by 3
clusters and the plan's 35 clusters and 665 cells stand.
