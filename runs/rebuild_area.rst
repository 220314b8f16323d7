Area for the rebuild rate
=========================

The faster rebuild adds per-bank insert queues, a two-word assembly register
and a wider recent-byte register. Utilization is the cell area of the scan
netlist over the core less the SRAM macros, so the budget is set by the
synthesis netlist with every flop counted as its scan twin, before
placement repair, clock tree and hold buffers. The core less the SRAMs is
2,378,052 - 1,071,433 = 1,306,619 um2, and 56% of it is 731,707 um2.
Release 1.0 holds 728,763 um2, which leaves about 2,900 um2:

::

    utilization 55.77% (cells 728763 um2, core 2378052 um2, SRAM 1071433 um2), target 56%

The utilization check passes within one point of its target, so it fails
below 55.00% (718,640 um2) as well as above 57.00% (744,773 um2). Every
region is held to 60% at placement, and in release 1.0 the centre column
stands at 59.7% and the south channel at 58.0%.

Area by unit
------------

Release 1.0 was synthesized again with the flow's settings and don't-use
list at the slow corner, keeping the borders of the units below. Areas are
of the scan netlist: each ``sg13g2_dfrbpq_1`` counts as ``sg13g2_sdfrbpq_1``
(63.504 against 48.989 um2 in the Liberty) and each ``sg13g2_dfrbpq_2`` as
``sg13g2_sdfrbpq_2`` (72.576 against 50.803 um2). SRAM macros are left out.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Unit
     - Cells
     - Flops
     - Area (um2)
   * - Readback FIFO (``hre_rdbk_fifo``)
     - 993
     - 252
     - 22,473
   * - Bit unpacker (``hre_bit_unpack``)
     - 3,644
     - 203
     - 42,704
   * - Copy expander (``hre_copy_expand``)
     - 4,161
     - 730
     - 77,241
   * - Landing and insert ports (``hre_rebuild_out``)
     - 2,532
     - 468
     - 47,966
   * - Decoder top (``hre_rebuild``)
     - 217
     - 34
     - 3,752
   * - **Rebuild decoder**
     - **11,547**
     - **1,687**
     - **194,136**
   * - Packer (``hre_packer``)
     - 7,196
     - 1,024
     - 117,364
   * - Output FIFO and AXI side (``hre_out_fifo``)
     - 1,510
     - 360
     - 32,959
   * - **Output packer**
     - **8,706**
     - **1,384**
     - **150,323**
   * - Hash (``hre_hash``)
     - 4,946
     - 1,420
     - 121,863
   * - Aligner (``hre_host_align``)
     - 1,633
     - 250
     - 27,701
   * - Verifiers and parser (``hre_verify``, ``hre_parser``)
     - 7,713
     - 1,109
     - 134,432
   * - Scoreboard (``hre_scoreboard``)
     - 2,556
     - 485
     - 48,877
   * - APB and control (``hre_control``)
     - 2,306
     - 603
     - 53,342
   * - Top (resets, clock gates)
     - 141
     - 4
     - 1,386
   * - **Total with borders**
     - **39,548**
     - **6,942**
     - **732,060**
   * - Flat synthesis
     - 39,203
     - 6,942
     - 728,740

The flat netlist is 3,320 um2 smaller than the sum of the units, since
synthesis merges logic across the borders there. Its own figure at the
floorplan, from the LEF sizes, is the 728,763 um2 above.

Sketches of the additions
-------------------------

Each addition was written as a small stand-alone module, outside the RTL of
the design, and synthesized with the same library, don't-use list and
register settings on the 8.696 ns clock, with inputs and outputs at 1.0 ns
and a late derate of 5%.

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 15

   * - Sketch
     - Cells
     - Flops
     - Area (um2)
   * - Insert queue, depth 2
     - 612
     - 68
     - 9,118
   * - Insert queue, depth 3
     - 856
     - 96
     - 12,736
   * - Insert queue, depth 4
     - 1,090
     - 125
     - 16,460
   * - Assembly register, two words
     - 683
     - 120
     - 12,576
   * - Recent-byte register, 22 bytes, four selects
     - 2,470
     - 176
     - 31,868
   * - The same at 16 bytes, for comparison
     - 1,857
     - 128
     - 23,968

An insert queue holds entries of 28 bits (row, check and position), takes
up to four keys a cycle in lane order and gives one to the bank. It
compacts after a take, and its two oldest entries count their waits in
5-bit counters, the one that waited longer taking the bank after 16
cycles. Four banks need four queues, 36,472 um2 at depth 2 and 50,944 um2
at depth 3. The flops are less than half of that, because every entry bit
chooses among holding, moving up and four key lanes. Taking at most two
keys a cycle would bring a queue of depth 2 to 7,931 um2.

The assembly register holds eight bytes with a 3-bit fill and a word
address, places a group of 0 to 4 bytes at the fill and writes the low word
with its address and mask when it is whole or flushed. Its 45 output flops
stand in for the present hist3 write registers.

The recent-byte register shifts by 0 to 4 bytes a cycle, and each of its
four outputs selects among 22 recent bytes, the earlier bytes of its own
group, the 8 bytes of two read words and its literal. Growing it from 16 to
22 bytes adds about 7,900 um2.

Recovered area
--------------

Output packer queue
~~~~~~~~~~~~~~~~~~~

The queue depth follows from the credit. When ``credit_ok`` is computed,
nine more pairs can still reach the packer, and the queue passes one word a
cycle to the staging FIFO. The credit stays high while the queue, with the
pair now on the inputs, holds at most 10 words, which is what keeps the
FIFO's write port busy through the credit's round trip under long runs of
one- and two-byte records. The queue count two cycles later is then at most
9, and nine pairs of three words each, less nine pops, bring it to
9 + 27 - 9 = 27. A smaller limit would shrink the queue, but the packer's
unit test would then see the output port idle under short records.

Three words per pair is the bound of the packer's ports, where both byte
tokens may be 23 bits. The parser's second byte token is always a literal
of 8 or 9 bits, so a pair holds at most 32 bits of byte tokens. A pair then
gives three words only at a pad that follows a fill of 20 bits or more, and
a pad leaves a fill of 13. Raising the fill from 13 to 20 takes a pair of
one word or none, so nine pairs give at most 19 words and the queue peaks at
9 + 19 - 9 = 19. An exhaustive search over the packer's fill and queue
count for nine pairs gave 27 at the ports' bound and 19 at the parser's.

The queue now has 21 entries, three banks of seven rows. The credit limits
are unchanged (10 words in the queue, 485 in queue and FIFO, 7 marks), so
``credit_ok``, the staging writes and the ``comp_`` port follow the same
cycles as before. The packer asserts that the second byte token is at most
9 bits and that the queue count stays within its depth. The unit test's
tokens keep the second byte token a literal, its worst case now mixes lone
literals between pads so that three-word pads occur, and the File Mark sweep
reaches all 32 pad lengths with byte tokens of up to 32 bits.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Figure
     - Release 1.0
     - 21-entry queue
   * - Output packer cells (borders kept)
     - 8,706
     - 7,513
   * - Output packer area (um2)
     - 150,323
     - 130,012
   * - Flat cells after synthesis
     - 39,203
     - 38,130
   * - Scan netlist at the floorplan (um2)
     - 728,763
     - 708,884
   * - Utilization
     - 55.77%
     - 54.25%
   * - Centre and south regions after stitching
     - 59.7%, 58.0%
     - 58.3%, 56.7%
   * - WNS after stitching (ns)
     - +0.108
     - -2.207
   * - WNS and hold after the clock tree (ns)
     - +1.327, +0.100
     - +0.998, +0.100
   * - Cells after the clock tree (um2)
     - 803,179
     - 779,951

The change saves 19,879 um2 of scan-netlist cells, 196 flops among them.
The violation after stitching is in the parser's scheme path
(``u_verify.u_parser.pk_ctl_scheme2``), which the change does not touch.
Any change of the RTL draws the flat netlist anew, and the repair of the
clock tree stage clears the path. At 54.25% the utilization check fails
until the rebuild change adds at least 9,756 um2:

::

    INFO worst case: queue peak 17 of 21, staging peak 34 of 512, marks peak 15 of 16
    INFO short records: 10000 words in 10000 cycles
    utilization 54.25% (cells 708884 um2, core 2378052 um2, SRAM 1071433 um2), target 56%
    FAIL: utilization is off its target

The 16-entry mark FIFO stays. Each of the nine pairs can bring a mark, and
a smaller FIFO would lower the mark limit of the credit.

Mapping of logic with slack
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The synthesis script maps for the clock and gives all spare time back as
area, so logic with large slack is already built small. The area goal gave
the same netlist, cell for cell. A higher effort gave a smaller scan
netlist, but placement repair took the gain back:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure (21-entry queue)
     - Default effort
     - Higher effort
   * - Cells after synthesis
     - 38,130
     - 36,971
   * - Scan netlist (um2)
     - 708,884
     - 703,846
   * - WNS after stitching (ns)
     - -2.207
     - -2.942
   * - WNS after the clock tree (ns)
     - +0.998
     - +1.126
   * - Cells after the clock tree (um2)
     - 779,951
     - 782,217
   * - Synthesis time
     - 13 s
     - 42 s

The higher effort lowers the counted area by 5,038 um2 but leaves 2,266
um2 more in the rows after repair, so it recovers nothing that placement
keeps.

Decoder symbol queue
~~~~~~~~~~~~~~~~~~~~

The copy expander's symbol queue holds four entries of 61 bits. Synthesized
alone, the register queue takes 23,073 um2 at depth 4, 17,734 um2 at depth
3 and 11,942 um2 at depth 2. A near copy's distance and a far copy's
displacement can share one field, which makes the entry 56 bits and saves
about 1,900 um2 at depth 4.

What was run
------------

- Synthesis of release 1.0 and of the 21-entry queue, flat and with the
  unit borders kept, and the sketches alone.
- Floorplan, scan swap, power grid, placement, stitching and the clock tree
  for release 1.0, the 21-entry queue, and the 21-entry queue at the higher
  effort. The utilization check on the scan DEF and the floorplan and region
  check on the stitched layout.
- The locked bench on the 21-entry queue, all twelve runs and again with
  ``+loopback``, every run BENCH PASS with ``encode_bytes_per_kcycle`` 2000
  and ``rebuild_cycles_16k`` 5337. A copy of both packers that printed
  ``credit_ok``, the ``comp_`` port, ``pk_idle`` and every staging write each
  cycle gave the same lines in all twelve runs. In release 1.0 the credit
  never fell in any run, and the queue and the words due never passed 4.
- The sign-off command with ``--only design,bench``, PASS on 14 and 16 items.
- The packer unit test, 7 of 7 phases. With 23-bit second tokens in its
  worst case it stopped on the packer's assertion, and with that assertion
  taken out it stopped on the queue overflow.
- Equivalence of the new synthesis netlist with the RTL.

Not run: routing, extraction, the final layout and its checks, the whole
sign-off, the mutants and coverage, and the check self-test.
