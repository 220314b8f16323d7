Hebe-HRE interface specification
================================

This is what a user of the block sees at its ports and registers. It is
written to verify from: every rule that a testbench needs is given here or
in the block specification (``doc/spec.rst``), once.

It describes revision 5 (release 1.8). Revisions 1 to 4 are superseded,
because a ``NEW`` or ``APPEND`` taken in the first cycle of an append's
open host port left that append's readback half-taken, so that the next
append read its rest and set ``ERROR.FIRST``. Apart from this, revision 4
differs from revision 5 only in ``ID``. Revisions 1 to 3 are also
superseded because short records against a slow output could lose a
``comp_tlast`` mark and close the host port, a start withdrew a word on
offer at the compressed port, and a rebuild aborted by ``NEW`` or
``APPEND`` could set ``ERROR.AFTER_N``. Apart from these, revision 3
differs from revision 4 only in ``ID``. Revision 3 answers an access to an
unlisted register address with ``apb_pslverr``, and revision 2 differs
from it only in that answer and in ``ID``. Revision 2 adds a check of the
readback keep to release 1.1, and revision 1 (release 1.1) differs from it
only in ``rdbk_tkeep``, ``ERROR`` bit 5 and ``ID``. Each of these places
gives every revision's behaviour.

Ports
-----

All streams are AXI4-Stream. A transfer happens on a rising clock edge with
``tvalid`` and ``tready`` both high. Byte k of a word is ``tdata[8k+7:8k]``
and comes before byte k+1.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 10 50

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 115 MHz.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, at least 8 clk cycles.
   * - ``host_tdata``
     - in
     - 32
     - clk
     - Host data.
   * - ``host_tkeep``
     - in
     - 4
     - clk
     - Valid bytes: 0001, 0011, 0111 or 1111. Bit 0 is ignored.
   * - ``host_tlast``
     - in
     - 1
     - clk
     - Last beat of a record.
   * - ``host_tvalid``, ``host_tready``
     - in, out
     - 1
     - clk
     - Handshake.
   * - ``rdbk_tdata``
     - in
     - 32
     - clk
     - Readback of the dataset from its reset point, whole words.
   * - ``rdbk_tkeep``
     - in
     - 4
     - clk
     - Valid bytes of the beat, the source's real keep. Revision 2 checks
       it on every beat taken (``ERROR.KEEP``). Revision 1 ignores it.
   * - ``rdbk_tlast``
     - in
     - 1
     - clk
     - Last word of the readback.
   * - ``rdbk_tvalid``, ``rdbk_tready``
     - in, out
     - 1
     - clk
     - Handshake.
   * - ``comp_tdata``
     - out
     - 32
     - clk
     - Compressed stream.
   * - ``comp_tkeep``
     - out
     - 4
     - clk
     - Always 1111.
   * - ``comp_tlast``
     - out
     - 1
     - clk
     - Word that completes the pad after End of Record, Flush or File Mark.
   * - ``comp_tvalid``, ``comp_tready``
     - out, in
     - 1
     - clk
     - Handshake.
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, at least 4 pclk cycles.
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Byte address. Bits [1:0] are ignored.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB3 control.
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - pclk
     - Write and read data.
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - pclk
     - Wait state and error response.
   * - ``apb_irq``
     - out
     - 1
     - pclk
     - Interrupt, active high, level.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - Scan shift enable and test mode. Both 0 in function.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     -
     - Scan chains 0 to 6 (clk) and 7 (pclk).

The host stream carries records. ``host_tkeep`` must have its ones from
byte 0 upward, and other patterns of bits 3 to 1 give undefined output.
``comp_tkeep`` is always 1111, because every record and command ends on a
pad.

The readback ends on a pad as well, so every beat of a good readback has
``rdbk_tkeep`` at 1111, the beat with ``rdbk_tlast`` included. Revision 2
needs the source's real keep on ``rdbk_tkeep``, or 1111 from a source that
can only send whole words. With ``rdbk_tkeep`` tied to 0000, revision 2
fails every append at its first beat. The block specification (Readback keep check) gives the check and
what revision 1 does instead.

When the ports are closed
~~~~~~~~~~~~~~~~~~~~~~~~~

The host side, the rebuild decoder and the output side each run on a gated
clock, so a port is closed whenever the logic behind it is idle. A word
offered to a closed port waits there and is not lost.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Signal
     - Low
   * - ``host_tready``
     - In reset, from a core reset or a start until the host port opens
       (``STATUS.OPEN``), while ``FLUSH`` or ``FILE_MARK`` waits at a record
       boundary, and after an error once the current record has been
       dropped.
   * - ``rdbk_tready``
     - Whenever no rebuild is running or draining. That covers reset, the
       time before the first append, the time from a start until the
       append's rebuild starts one cycle after the host port opens, and the
       time after the rebuild ends or its drain has taken ``rdbk_tlast``.
       Readback words offered before the rebuild starts wait at the port.
   * - ``comp_tvalid``
     - In reset, and from a core reset until the first word of the next
       dataset. A word already offered when a start comes stays on the port
       unchanged until it is taken, and the new dataset's words follow it.
       Words of the old dataset not yet offered are dropped.

Registers
---------

Registers are 32 bits wide, one to a word address. ``apb_paddr[1:0]`` are
ignored, so a register answers at byte offsets 1 to 3 as it does at offset
0. Reserved bits read 0 and ignore writes.

From revision 3 an access to a word address that is not listed (0x024 to
0xFFC) ends with ``apb_pslverr``. It reads 0, has no effect and is answered
at once, as ``ID`` is. Revision 2 answers the same access in the same cycle
without ``apb_pslverr``.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x48524505 in revision 5, 0x48524504 in revision 4 (release 1.7),
       0x48524503 in revision 3, 0x48524502 in revision 2 (release 1.2),
       0x48524501 in revision 1 (release 1.1).
   * - 0x004
     - ``COMMAND``
     - WO
     - [0] ``NEW``: start a new dataset. [1] ``APPEND``: start an append at
       ``APPEND_N``. [2] ``FLUSH``. [3] ``FILE_MARK``. [8] ``RESET_KIND``:
       with ``NEW``, 0 for Reset 1 and 1 for Reset 2. Reads 0.
   * - 0x008
     - ``STATUS``
     - RO
     - [0] ``BUSY``: a start or a command is in progress. [1] ``OPEN``: a
       dataset is open and the host port can take data. [2] ``REBUILDING``.
       [3] ``REBUILT``: the last append's rebuild has ended. [4]
       ``DRAINED``: after an error, all three ports are done. [5]
       ``ERROR``: any bit of ``ERROR`` is set. [6] ``SCHEME``: 1 when the
       encoder is in Scheme 2.
   * - 0x00C
     - ``APPEND_N``
     - RW
     - [31:0] Append offset N in bytes.
   * - 0x010
     - ``ERROR``
     - RW1C
     - [0] ``FIRST``, [1] ``RESERVED``, [2] ``DISP``, [3] ``AFTER_N``,
       [4] ``EARLY_END``, [5] ``KEEP`` (see the block specification). In
       revision 1 bit 5 is reserved.
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - [0] error, [1] rebuild done, [2] drain done, [3] start done.
   * - 0x018
     - ``IRQ_STATUS``
     - RW1C
     - Same bits as ``IRQ_ENABLE``, set by the event whether enabled or not.
       ``apb_irq`` is high while any enabled bit is set.
   * - 0x01C
     - ``REBUILD_CYCLES``
     - RO
     - [23:0] Core cycles of the last rebuild, saturating.
   * - 0x020
     - ``BYTES_IN``
     - RO
     - [31:0] Host bytes taken since the last start, wrapping.

``ID`` and ``IRQ_ENABLE`` are held in the APB domain. All other registers
are core registers, and an access to one of them while the core is in reset
ends with ``apb_pslverr`` and has no effect. After ``rst_n`` every core
register reads 0, and after ``presetn`` ``IRQ_ENABLE`` reads 0. An access
to an unlisted address is answered in the APB domain as well, so its answer
does not depend on the core's reset.

A write to ``COMMAND``, ``APPEND_N`` or a W1C register is carried to the
core by a handshake. ``apb_pready`` stays low until the core has taken the
write, which takes at most 10 wait states when the core is running, apart
from the first accesses after a reset (below), and the registers read
afterwards show the write. A read of a core register is answered from a
copy that the core refreshes continuously, and shows the core registers as
they stood at most 14 pclk cycles before the read completes. ``apb_irq`` is
registered from the same copy, so it changes one pclk cycle before a read
can show the change. A read has no wait state once the APB side holds a
copy. Writes to the read-only core registers complete at once and have no
effect.

The APB side sees ``rst_n`` fall by the third rising edge of ``pclk`` after
it, and rise by the fifth. An access that starts within 4 pclk cycles after
``rst_n`` rises can still end with ``apb_pslverr``. A read that ends without
``apb_pslverr`` after a core reset shows the core as it is after that reset,
never a copy taken before it. The APB side leaves reset at the second rising
edge of ``pclk`` at which ``presetn`` is high, and its answer is registered,
so ``apb_pready`` is low at the first three of these edges. An access that
starts in the first cycle after ``presetn`` rises therefore completes no
earlier than the fourth. An access to a core register also waits for the
crossing to settle and, for a read, for the first copy, so a read completes
by the 16th of these edges and a write by the 15th. After ``rst_n`` rises,
a read of a core register that starts in the first cycle and is repeated
after each ``apb_pslverr`` completes without it by the 18th rising edge of
``pclk`` after the rise, and a write by the 17th. A write that ``presetn``
cuts is either taken once or dropped, never taken twice. ``IRQ_STATUS``
and ``ERROR`` survive ``presetn`` and clear with ``rst_n``, and ``apb_irq``
is low while ``IRQ_ENABLE`` is clear.

The cycle counts of this section hold for clk at 115 MHz or faster and
pclk at 50 MHz or slower. They allow each synchronizer one cycle more than
its two flops, which a metastable first flop can take.

Commands
~~~~~~~~

``NEW`` and ``APPEND`` are taken at any time except while ``BUSY`` is high,
and also during an error drain. They abort an open dataset without ending
its output, and run the start sequence of the block specification.
``STATUS.BUSY`` is high during a start and from a ``FLUSH`` or
``FILE_MARK`` until its token has entered the stream, at the next record
boundary and once the output has room. The start-done interrupt bit
is set when the host port opens. ``FLUSH`` and ``FILE_MARK`` are taken while
a dataset is open and enter the stream at the next record boundary, and are
ignored when no dataset is open. One that has not entered the stream when a
rebuild error comes is dropped, so the output ends with the closing Flush
alone, and one written during the error drain is ignored. A command
written while ``BUSY`` is high is ignored. A ``COMMAND`` write with more
than one of bits [3:0] set is ignored. ``REBUILT`` and ``DRAINED`` clear
at each start. ``ERROR`` bits are set when a rebuild error is found and
clear only by a write of 1 or by ``rst_n``.

After an error the host port takes and drops beats through the end of the
current record. When the host is between records at that moment, nothing
is dropped. While ``FLUSH`` or ``FILE_MARK`` waits at a record boundary,
``host_tready`` stays low.

After an error the watermark moves to N as soon as no landing write is in
flight, so the encoder never waits for the stopped rebuild and the closing
Flush reaches the output. The closing Flush follows the end of the host
record in progress, so ``DRAINED`` also waits for that record's
``host_tlast``. ``DRAINED`` rises after the word with the closing Flush's
``comp_tlast`` has been transferred and the readback port has taken
``rdbk_tlast``, in either order, once the readback words still staged have
been dropped at one word a cycle. That is at most 520 clk cycles after the
later of the two.

Requests that meet
------------------

These are the cases where two requests can meet on one address or resource,
with the outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A bucket insert and a lookup of the same bucket in the next cycle
     - The lookup sees the insert, through the in-flight bypass.
   * - Two lanes of one pair in one bucket
     - Lane 1 sees lane 0's insert, and one write carries both.
   * - Two lanes of one pair in one bank, different rows
     - Lane 1 has no lookup and no insert.
   * - A rebuild insert against encoder requests to one bank
     - Encoder requests are served first. A rebuild insert that has waited
       16 cycles is served in place of the competing encoder lookup, which
       is dropped. The order of rebuild and encoder entries in a bucket is
       free.
   * - A landing write and an encoder write to one word
     - Both land, each with its own byte mask. A landing byte is dropped
       when the encoder has already written, or merged for writing, the
       position 1,024 above it.
   * - A verifier read and a landing write to one word
     - The read's bytes at or above W are not used. W moves only after the
       landing write can be read back.
   * - A verifier read of bytes in [W, N)
     - The encoder stalls until W passes them.
   * - An APB access to a core register during a core reset
     - ``apb_pslverr``, no effect.
   * - An APB access to an unlisted address during a core reset
     - As at any other time. Revisions 3 to 5 answer with
       ``apb_pslverr``, and revision 2 without it. Either reads 0 and has no effect.
   * - A command during a start
     - Ignored.
   * - ``FLUSH`` or ``FILE_MARK`` in the middle of a record
     - Taken at the record's end.
   * - ``NEW`` or ``APPEND`` during a transfer on any port
     - The open dataset is aborted at once. Host beats that were taken
       before the command are lost, and the output restarts with the new
       dataset's first symbol after the word on offer, if any, has been
       taken. A ``NEW`` that aborts an append's running
       rebuild, from the cycle in which the append's host port opens,
       takes the rest of its readback and drops it through ``rdbk_tlast``,
       while the new dataset runs. A ``NEW`` written earlier in the start
       is ignored, because ``BUSY`` is high.
   * - ``APPEND`` while the readback of an earlier append still runs or
       drains
     - The earlier readback is taken and dropped through its
       ``rdbk_tlast``. The new start waits with ``BUSY`` high until then,
       and its rebuild reads only the words that follow.
