Hebe-HRE unit interfaces
========================

The block is flat, but its RTL is split into units with the interfaces
below. All signals are in the clk domain unless marked, active high unless
their name ends in ``_n``, and registered at the output of the unit that
drives them unless marked *comb*. Every unit takes ``clk`` and ``rst_n``
(the synchronized core reset, asserted asynchronously). ``enc_restart`` is
a one-cycle pulse from the core control that returns every encoder and
packer register to its idle value, synchronously.

Positions are 32-bit byte counts from the reset point. A window address is
a position modulo 1,024 and a window word is ``address >> 2``.

Modules
-------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Module
     - Contents
   * - ``hebe_hre``
     - Top. Ten SRAM wrappers (``hist0`` to ``hist3``, ``hash0`` to
       ``hash3``, ``rdbk_stage``, ``out_stage``), the units, clock gates,
       reset synchronizers, the ``hist3`` read-port multiplexer, scan ports.
   * - ``hre_sram_256x32``, ``hre_sram_512x32``
     - SRAM wrappers. Ports ``a_men a_wen a_ren a_addr a_din a_bm a_dout``
       and the same for ``b_``. DLY tied to 1, BIST tied off.
   * - ``hre_clock_gate``
     - Wrapper of sg13g2_slgcp_1: ``clk``, ``enable``, ``test_enable``,
       ``gclk``.
   * - ``hre_sync2``
     - Two-flop synchronizer: ``clk``, ``rst_n``, ``d``, ``q``.
   * - ``hre_reset_sync``
     - Reset synchronizer with ``test_mode`` bypass: ``clk``,
       ``rst_in_n``, ``test_mode``, ``rst_out_n``.
   * - ``hre_host_align``
     - Host AXI side, pairs and lookahead, command tokens, positions.
   * - ``hre_hash`` and its submodules
     - Cycles 0 to 3: hash, lane rule and bank arbitration in cycle 0 with
       registered bank requests, then the bypass, insert words and the clear
       sequencer.
   * - ``hre_verify`` and its submodules
     - Cycles 4 to 6: four slots, recent-byte buffer, watermark stall. It
       holds the parser and drives the packer's inputs.
   * - ``hre_parser``
     - Cycle 7: greedy parser, scheme choice, token encoding.
   * - ``hre_packer``, ``hre_out_fifo``
     - Bit packer, word queue, output staging FIFO, comp AXI side, output
       credit.
   * - ``hre_rebuild``, ``hre_rdbk_fifo``, ``hre_bit_unpack``,
       ``hre_symbol_queue``, ``hre_copy_expand``, ``hre_rebuild_out``
     - Rebuild decoder with its staging FIFO and readback AXI side: bit
       unpacker, symbol queue, planner and assembly, word queue with the
       landing stream, the key window and the four bank inserts.
   * - ``hre_scoreboard``
     - History write ports, encoder write merge, landing, watermark.
   * - ``hre_apb_regs`` (pclk), ``hre_core_ctrl``, ``hre_cdc_*``
     - APB3 slave, core-side command sequencer, crossings, interrupt.

Pair bundle
-----------

The aligner's output register (cycle 0) and the bundle that the hash unit
hands to the verifiers at the start of cycle 4 carry the same fields, with
prefixes ``p0_`` and ``s4_``.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Field
     - Width
     - Meaning
   * - ``valid``
     - 1
     - A pair or a command token is present.
   * - ``cmd``
     - 1
     - Command token; the byte fields are don't-care.
   * - ``code``
     - 4
     - Command: 5 Reset 1, 6 Reset 2, 1 Scheme 1 (append start), 0 Flush,
       3 File Mark.
   * - ``two``
     - 1
     - The pair has two bytes.
   * - ``b0``, ``b1``, ``b2``
     - 8 each
     - B[q], B[q+1], lookahead B[q+2].
   * - ``la``
     - 1
     - The lookahead is present (same record).
   * - ``last``
     - 1
     - The pair holds the record's last byte.
   * - ``pos``
     - 32
     - q.

``s4_`` adds the lookup results of both lanes L (0, 1): ``s4_lk[L]`` (the
lane had a lookup), ``s4_pos0_lL[11:0]``, ``s4_pos1_lL[11:0]`` and
``s4_chk_lL`` (the stored check equals the lane's check).

``hold`` (comb, from ``hre_verify``) freezes cycles 0 to 4: the aligner, the
hash pipeline and the verifier's cycle-4 register keep their contents. SRAM
data that arrives during a hold is kept in a capture register until the
pipeline moves.

Host aligner
------------

Inputs: ``host_*``, ``al_enable`` (take host data), ``al_discard`` (drop
beats through the next ``host_tlast``, then pulse ``al_discard_done``),
``credit_ok`` (from the packer), ``hold``, ``cmd_valid``, ``cmd_code[3:0]``,
``start_pos[31:0]`` (S, loaded at ``enc_restart``). Outputs: ``host_tready``,
``cmd_ready`` (comb; the command is taken this cycle, only at a record
boundary), the ``p0_`` bundle, ``bytes_in[31:0]``. A pair is issued only
when its lookahead is known: the next byte has arrived or the record ends.
Commands have priority over a new record. ``host_tready`` is low while
``al_enable`` is low, during ``enc_restart`` and in reset.

Hash unit
---------

Inputs: ``p0_`` bundle, ``hold``, ``clr_req`` (pulse), one rebuild insert
for each bank ``b`` (``rb_ins_valid[b]``, ``rb_ins_entry[28*b +: 28]`` as
{position 12, check 8, row 8}, ``rb_ins_starved[b]``, its wait has reached
16). Outputs: ``s4_`` bundle, ``rb_ins_grant[3:0]`` (comb), ``clr_busy``,
``clr_done`` (pulse), and the ports of ``hash0`` to ``hash3``
(``hashK_a_*``, ``hashK_b_*``). Encoder requests come first. A bank's
rebuild insert is granted when no encoder lane claims the bank, or when it
is starved, and the competing encoder lookup is then dropped (its lane has
no candidates). No insert is granted while ``clr_busy`` is high. While
``hold`` is high no encoder request is made.

Verifiers
---------

Inputs: ``s4_`` bundle, ``p0_valid`` (for the latency assertion),
``start_pos`` (S), ``append``, ``n_pos[31:0]`` (N),
``wmark[31:0]`` (W), ``landed`` (W has reached N), ``slot3_enable``, and
``histK_b_dout`` for K = 0 to 3. Outputs: ``hold`` (comb), the read ports
``histK_b_men``, ``histK_b_ren``, ``histK_b_addr[7:0]``, and the parser's
outputs below. The cycle-6 compare gives, for each slot s and each of
positions q, q+1, q+2, a two-bit result (MATCH, MISMATCH, UNKNOWN) with the
slot's distance.

Parser
------

Outputs to the packer, registered at the end of cycle 7:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Signal
     - Width
     - Meaning
   * - ``pk_n``
     - 2
     - Byte tokens this cycle, 0 to 2.
   * - ``pk_len0``, ``pk_len1``
     - 5 each
     - Bits in each token, 8 to 23.
   * - ``pk_bits0``, ``pk_bits1``
     - 23 each
     - Token bits, right-aligned, first bit at ``pk_bitsK[pk_lenK-1]``.
   * - ``pk_ctl``
     - 1
     - A control token follows the byte tokens.
   * - ``pk_ctl_code``
     - 4
     - 5, 6: Reset with scheme symbol. 1, 2: scheme symbol alone. 0, 3, 4:
       Flush, File Mark, End of Record with pad and scheme symbol.
   * - ``pk_ctl_scheme2``
     - 1
     - The scheme symbol after the control symbol is Scheme 2.

Also ``scheme2`` (status) and the decision-latency assertion.

Packer
------

Inputs: the parser bundle, ``enc_restart``, ``comp_tready``. Outputs:
``comp_*``, ``credit_ok`` (the output side can take every token of every
pair that can be in flight), ``pk_idle`` (no bits, words or FIFO entries
left), and the ports of ``out_stage``.

Rebuild decoder
---------------

Inputs: ``rdbk_*``, ``rb_start`` (pulse), ``n_pos``, ``rb_abort`` (pulse),
``rb_flush`` (empty the staging FIFO, pulse), ``rb_ins_grant[3:0]`` and
``clr_busy`` (from the hash unit), ``rb_out_ready`` (comb, from the
scoreboard), ``hist3_b_dout``. Outputs: ``rdbk_tready``, ``rb_active``,
``rb_done`` (pulse), ``rb_err[5:0]`` (``rb_err[4:0]`` in revision 1, held
until the next ``rb_start``),
``rb_drained`` (after an error or abort, the readback has been taken
through ``rdbk_tlast``), ``rb_cycles[23:0]``, the ports of ``rdbk_stage``,
the ``hist3`` read port (``rb_h3_b_*``, from registers), the ``hist3``
write port (``rb_h3_a_wen``, ``rb_h3_a_addr``, ``rb_h3_a_din``,
``rb_h3_a_bm``, driven in the cycle a word is assembled), the four bank
inserts (``rb_ins_valid``, ``rb_ins_entry``, ``rb_ins_starved``), and the
landing stream ``rb_out_valid``, ``rb_out_pos[31:0]`` (a multiple of 4),
``rb_out_cnt[2:0]`` (4, or 1 to 3 for the word at N), ``rb_out_data[31:0]``
(byte k is position ``rb_out_pos + k``). The landing stream comes straight
from the word queue, and each word stays offered until
``rb_out_ready`` takes it. A word that the decoder writes to ``hist3`` in
cycle t can be read by a read issued in cycle t+1 or later.

The bits of ``rb_err`` are those of ``ERROR``. Bits 0 to 4 come from the
bit unpacker's ``err_bits`` and bit 5 (``KEEP``, revision 2) from the
readback FIFO's keep check.

From revision 4 the unpacker and the rebuild output read ``rb_n_pos``, a
copy of ``n_pos`` inside ``hre_rebuild`` that follows ``n_pos`` while
``rb_active`` is low and holds while it is high. The scoreboard and the
verifiers read ``n_pos``.

In revision 2 ``hre_rdbk_fifo`` also takes ``rdbk_tkeep`` and drives
``keep_bad``, a flop among the readback port registers that is loaded in
every cycle with ``take & ~&rdbk_tkeep``. It is high in the cycle after a
beat with a byte missing is taken. In ``hre_rebuild``,
``error_now = rb_active & (err_valid | keep_bad)`` stops the decoder as
before, and ``rb_err`` takes ``rb_err | {keep_bad, err_bits}``, so a
``keep_bad`` and a decoder error in the same cycle set both bits. Revision
1 passes ``rdbk_tkeep`` to the rebuild unit and leaves it unconnected
there, and its ``error_now`` is ``rb_active & err_valid``.

Scoreboard
----------

Inputs: encoder writes at cycle 1 (``ew_valid``, ``ew_pos[31:0]``,
``ew_two``, ``ew_b0``, ``ew_b1``), ``enc_restart``, ``append``, ``n_pos``,
``rb_active``, the ``hist3`` write request and the landing stream of the
decoder. Outputs: ``rb_out_ready`` (comb), ``wmark[31:0]``, ``landed``,
``slot3_enable``, and port A of ``hist0`` to ``hist3``.

Core control and registers
--------------------------

``hre_control`` holds ``hre_apb_regs`` (pclk), the crossings and
``hre_core_ctrl`` (clk). It takes the APB ports, ``pclk``, the synchronized
``presetn`` and both core reset views. Towards the core it drives
``enc_restart``, ``append``, ``n_pos``, ``start_pos``, ``al_enable``,
``al_discard``, ``cmd_valid``, ``cmd_code``, ``clr_req``, ``rb_start``,
``rb_abort``, ``rb_flush`` and the clock-gate enables ``enc_ce``, ``dec_ce``
and ``out_ce``. It takes ``cmd_ready``, ``clr_done``, ``al_discard_done``,
``pk_idle``, ``pk_ctl``, ``pk_ctl_code``, ``scheme2``, ``bytes_in`` and every ``rb_`` status output.

The start sequence is: ``clr_req`` and ``rb_flush`` with ``al_enable`` low,
``enc_restart`` once, wait for ``clr_done``, then the first command token
(Reset 1, Reset 2 or Scheme 1) through ``cmd_valid``, ``rb_start`` for an
append, and ``al_enable`` high. An error sets ``al_discard``, sends a Flush
token once the host record is discarded, and reports ``DRAINED`` when
``al_discard_done`` and ``rb_drained`` have been seen, every command token
has reached the packer, and ``pk_idle`` is high.

A ``NEW`` or ``APPEND`` while a rebuild runs raises ``rb_abort`` in the next
cycle and holds its own ``rb_flush`` until ``rb_drained``. From revision 5
a rebuild counts as running from the cycle of ``rb_start``, one cycle
before ``rb_active`` rises.

``hre_core_ctrl`` keeps ``ERROR`` and the copy ``rb_err_seen``, six bits
each in revision 2 and five in revision 1. ``rb_err_seen`` follows
``rb_err`` every cycle, so ``rb_err & ~rb_err_seen`` gives the bits that
have just been set. They are ORed into ``ERROR`` and raise the error
interrupt bit. A write to ``ERROR`` clears the bits given in
``request_data[5:0]`` (``[4:0]`` in revision 1).

Register crossing
~~~~~~~~~~~~~~~~~

``hre_cdc_registers`` carries the core registers to pclk as one word. The
core side captures ``response_data`` into ``write_response`` when it takes
a write and into ``refresh_response`` at each refresh, both in clk, and the
APB side loads one of them into ``snapshot`` (pclk), from which
``hre_apb_regs`` answers reads. All three are 105 bits in revision 2 and
104 in revision 1. The new bit 104 lies above the existing fields, so no
field moves.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bits
     - Field
   * - [6:0]
     - ``STATUS``
   * - [38:7]
     - ``APPEND_N``
   * - [43:39]
     - ``ERROR[4:0]``
   * - [47:44]
     - ``IRQ_STATUS``
   * - [71:48]
     - ``REBUILD_CYCLES``
   * - [103:72]
     - ``BYTES_IN``
   * - [104]
     - ``ERROR[5]`` (``KEEP``), revision 2 only

``hre_apb_regs`` reads ``ERROR`` as ``{snapshot[104], snapshot[43:39]}``
in bits [5:0] in revision 2 and as ``snapshot[43:39]`` in bits [4:0] in
revision 1. ``ID`` is a constant of the APB side, 0x48524503 in revision 3,
0x48524502 in revision 2 and 0x48524501 in revision 1.

Each link of the crossing sends a toggle through a two-flop synchronizer
in the other domain, and the acknowledge passes one pclk flop more
(``ack_delayed``). The core applies a request in the cycle after its toggle
arrives and captures ``response_data`` in the next, so a request is captured
at the fifth clk edge after it is sent, or the sixth when the synchronizer
takes a cycle more. Six clk cycles at 115 MHz are under three pclk periods,
so the first pclk edge after the capture is at most the third after the
send. A refresh is sent again at the edge at which its answer is taken. A
write pauses the refresh, and a refresh that was in flight when the write
was sent is dropped, since its capture may predate the write's. After a
write the next refresh is sent one pclk cycle after the write's answer.

A read lags the core most after a write whose response is captured just
before a change in the core. The table counts pclk edges from A, the first
after that capture, once in simulation, where each synchronizer takes two
cycles, and once with one cycle more at each of the three synchronizers on
the way.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Simulation
     - Late synchronizers
   * - ``snapshot`` takes the write's response
     - A + 3
     - A + 4
   * - Next refresh sent
     - A + 4
     - A + 5
   * - First pclk edge after the refresh's capture
     - A + 7
     - A + 8
   * - ``snapshot`` takes the refresh
     - A + 10
     - A + 12
   * - Last read that still shows the old copy completes
     - A + 11
     - A + 13

The read's answer is registered, so a read that completes at the edge
after ``snapshot`` loads still carries the old copy. A is at most one pclk
cycle after the capture, so a read shows the core as it stood at most 12
pclk cycles before it completes in simulation and at most 14 with late
synchronizers. A second write sent before that refresh's answer drops it,
but a read between the two writes completes before the answer was due.
Without a write the bound is one cycle shorter.

After either reset both links wait in ``LINK_ALIGN`` until the APB side
sees the core running and the acknowledge equals the toggle. ``presetn``
returns both toggles to 0, and the core adopts that level before the APB
side leaves reset. ``rst_n`` returns the core's acknowledges to 0,
so a link whose toggle is 1 waits until the core has adopted it, at the
third clk edge after the core reset's release, and the acknowledge has come
back. The adoption is at most five clk edges after ``rst_n`` rises, six
with a late reset synchronizer, so the first pclk edge after it is at most
the fourth. The table counts pclk edges from E1, the first at which
``presetn`` is high, and from P1, the first after ``rst_n`` rises. Late
synchronizer figures are in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - After ``presetn``
     - After ``rst_n``
   * - APB side sees the core running
     - E5
     - P3 (P5)
   * - Links leave ``LINK_ALIGN``
     - E6
     - P7 (P8)
   * - Write or first refresh sent
     - E7
     - P8 (P9)
   * - Write completes
     - E14 (E15)
     - P15 (P17)
   * - Read completes
     - E15 (E16)
     - P16 (P18)

APB decode
~~~~~~~~~~

``hre_apb_regs`` decodes the word address ``apb_paddr[11:2]`` into one hit
per listed register, and ``apb_paddr[1:0]`` go nowhere. Every access that
is not to a core register takes the APB-side branch of the answer, which
is ready at once and reads ``ID``, ``IRQ_ENABLE`` or 0.

In revision 3 the wire ``listed`` is the OR of the nine hits, and that
branch sets ``answer_error`` when ``listed`` is low. The error is loaded
into ``apb_pslverr`` with ``apb_pready``, as the error of a core reset is,
so the function adds gates and no flop, and ``apb_pready`` rises in the same
cycle as in revision 2. Revision 2 leaves ``answer_error`` low in that
branch. An unlisted write reaches neither ``irq_enable`` nor the write
link, since both are gated by a hit.
