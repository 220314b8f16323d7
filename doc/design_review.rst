Hebe-HRE design review
======================

The plan was reviewed before design work, from the requirements and the
plan alone, by working concrete cases through it and keeping only faults
that a case could show. A second set of cases was found later by reading
the plan against the requirements. Each case of the second set was turned
into a directed test and run on the design. The table
keeps each finding, the fix in this design, and the test or run that covers
it. Test names are the testbench runs of ``doc/verification.rst`` and the
unit tests under ``tests/unit``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - A candidate at distance 1,021 to 1,024 is read after the encoder has
       overwritten it ("AB", 1,022 bytes of "C", "ABAB").
     - high
     - Distances above 1,008 are refused. The write lead is at most 12
       bytes, and the pipeline table gives the write cycle.
     - ``review``
   * - O2
     - A copy runs across End of Record ("ABCDAB", "CDxy").
     - high
     - Every pair carries the record's last-byte flag, and a match ends at
       its record's last byte.
     - ``review``
   * - O3
     - A record's end waits for the next record (one 5-byte record).
     - high
     - The aligner issues the last pair of a record without a lookahead,
       and End of Record rides on that pair.
     - ``review``, ``lengths``
   * - O4
     - The copy expander reads ``hist3`` before its own recent output is
       written.
     - high
     - The last 16 decoded bytes are held in registers, which serve every
       near source and the start of an overlap repeat.
     - ``review``, ``tests/unit/rebuild``
   * - O5
     - One ``hist3`` read port cannot feed four bytes a cycle of short
       copies.
     - medium
     - The expander is rated in copies a cycle, and the specification states
       the measured rebuild time against the planned 4,100 cycles.
     - ``rebuild`` (5,337 cycles for 16 KB, counted cause by cause in the
       block specification: the read port costs 34 of them, short copy
       tokens and the word alignment after them 793)
   * - L1
     - The watermark check covered only a candidate's first byte.
     - high
     - Every source byte that a pair compares is checked in the cycle of its
       read. W moves only after a landing write can be read back, and bytes
       from an earlier read below N are unknown until W reaches N.
     - ``append``, ``scoreboard``, ``model/murphi``
   * - L2
     - Control symbols at full rate do not fit a two-token packer.
     - high
     - End of Record, its pad and the scheme symbol form one control token.
       Commands are tokens of their own, so a cycle never has two control
       tokens.
     - ``lengths``, ``workload``
   * - L3
     - The hash clear cannot take 128 cycles with one write port.
     - medium
     - The clear writes both ports of each bank.
     - ``review``
   * - L4
     - A valid readback was flagged as a late end.
     - medium
     - After byte N, End of Record, File Mark and Flush with their pads are
       accepted, with ``rdbk_tlast`` on the last word.
     - ``closing``
   * - L5
     - After a rebuild error the next append decodes the old stream's words.
     - medium
     - The readback port drains through ``rdbk_tlast``, the staging FIFO is
       emptied at every start, and ``STATUS.DRAINED`` shows the end.
     - ``errors``
   * - B1
     - The centre column could not hold its logic (90% local density).
     - high
     - The rebuild decoder and the packer sit in the south channel, the
       pair channels are about 100 um, and each region is held to 60%.
     - First placement, region density in ``runs/trial_placement.rst``
   * - B2
     - The rebuild cannot use a decoder wider than four bytes.
     - medium
     - DEC_BYTES is 4, within 2 to 4.
     - Count by unit at the first synthesis, in ``runs/trial_placement.rst``
   * - B3
     - The hash banks lacked the ports for two rebuild inserts a cycle.
     - medium
     - Either port of a bank reads or writes. Encoder requests come first,
       and rebuild inserts take what is left.
     - ``rebuild``, ``scoreboard``
   * - B4
     - A straddling candidate booked its read port twice.
     - medium
     - A slot keeps a new distance for at least three pairs, and the next
       pair's read fetches the following word. Bytes not yet read are
       unknown, and the model follows the same rule.
     - ``encode``, ``workload``
   * - B5
     - The early SRAM clock was too small for SRAM hold at real slews.
     - low
     - The SRAM clock branch is planned at about 1.0 ns early.
     - Not run yet. It needs the first clock tree.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At an append, near matches are checked against stale bytes left in
       the recent-byte buffer by an earlier dataset.
     - high
     - A recent byte is known only when its position is at least the
       encoder's first position S. Sources below N come from the SRAM under
       the watermark check.
     - ``append``
   * - R2
     - Start leaves packer bits, and an append has no first symbol.
     - high
     - Start discards all packer bits. A dataset begins with a word-aligned
       Reset and its scheme symbol, and an append with a word-aligned
       Scheme 1 symbol.
     - ``review``, ``append``
   * - R3
     - Back-to-back records of one or two bytes make two output words a
       cycle.
     - high
     - A word queue sits in front of the output FIFO, and the aligner takes
       a pair only while the output side has room for all that is in
       flight.
     - ``lengths``
   * - R4
     - After a rebuild error the rest of the aborted record enters the next
       dataset.
     - high
     - Host beats are discarded through the record's ``host_tlast``, the
       output ends with Flush and ``comp_tlast``, and ``DRAINED`` waits for
       all three ports.
     - ``errors``
   * - R5
     - Encoder hash traffic can block the rebuild without limit, and a
       stalled encoder can deadlock with W.
     - high
     - A rebuild insert that has waited 16 cycles takes the slot of the
       competing encoder lookup. A stalled encoder makes no hash requests.
     - ``scoreboard``, ``append``, ``model/murphi``
   * - R6
     - Encoder output depends on host gaps.
     - high
     - Every rule that links two pairs is defined in pair order, in the RTL
       and in the model.
     - ``gaps``

Closure review
--------------

The routed block of RTL freeze was read again against its sign-off results
before closure. Each finding below was shown on that layout or on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The scoreboard's last-word push (``push_last``) can never fire, and
       ``hre_verify`` keeps an unused ``start_pos`` input, so some cells
       serve no function.
     - low
     - A probe bound into the scoreboard showed over all twelve runs that no
       landing group crosses a word (the copy expander writes each group to
       ``hist3`` in one write) and that ``push_last`` never fires. The whole
       next-word landing path and the unused input were then removed.
     - ``tests/probes/landing_groups.sv`` with every run, and the bench
   * - C2
     - Flow and sign-off disagree on the worst path by 0.456 ns: sign-off
       +0.165 ns, the flow's last stage +0.340 ns and the hand-off slow
       session -0.291 ns, on the hash clear path.
     - high
     - Each hash bank keeps its own copy of the clear state. The flow takes
       the technology LEF's cut resistances and sign-off's corner
       capacitance scales, extracts with OpenRCX as sign-off does, and reads
       its SDC after the parasitics. The flow now agrees within 6 ps.
     - ``runs/closure.rst``
   * - C3
     - The slow-corner margin rests on one extraction, and the hand-off views
       disagree with it.
     - medium
     - The hand-off sessions read the same per-corner SPEF files as the
       flow's last timing, one corner a session, and the model's arcs are
       compared with the block's own timing.
     - ``runs/closure.rst``, ``runs/handoff.rst``
   * - C4
     - No top-level run makes a rebuild insert wait out its 16 cycles, so
       the hash-starvation bound of R5 is never exercised.
     - medium
     - The specification states the bound under a busy encoder, and a run
       rebuilds a final window of zeros while the host sends zeros at full
       rate, held to 8,704 to 9,266 cycles.
     - ``rebuild`` (``rebuild_starved``)

Rebuild rate review
-------------------

The rebuild rate change of release 1.1 was reviewed as a plan, and the
detailed design that departed from it was reviewed once more before its
RTL. Both reviews worked cases against the released specification and the
plan of the change.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Landing puts group byte k in lane (position + k) mod 4 of one word,
       so a group at 4w+2 to 4w+5 would overwrite lanes 0 and 1 of word w
       and never land word w+1.
     - high
     - Landing is fed from the assembly's whole words at lane 0, with a
       partial word only at N.
     - rebuild bench ``lanes`` (tokens starting in every lane, N mod 4 = 0
       to 3), the rebuild unit test's whole-word checks
   * - D2
     - One queue per bank whose head alone counts its wait takes one key per
       17 cycles, 17,391 cycles for the starved case against its bound of
       9,266.
     - high
     - The two oldest keys of a bank count their waits. The second moves
       into the bank's insert with its count when the first is granted, so
       a starved bank takes two keys every 17 cycles.
     - ``rebuild`` (``rebuild_starved``, 8,721 cycles), the rebuild and hash
       unit tests
   * - D3
     - With the write four cycles after the plan, a read can miss 15 recent
       bytes, and a reused word 19, so a register of 16 bytes is short.
     - high
     - The write comes from the assembly in the group's fourth cycle, and
       with the incomplete word the reach is 14 bytes for an own read and 18
       for a reused or early word. Sources at distance 18 or less come from
       an 18-byte register. The specification derives the safe distance.
     - rebuild bench ``near`` (distances 1 to 26 in every destination lane,
       copies of 2 to 8 and 64 bytes), the rebuild unit test, the model's
       read check
   * - D4
     - The queues, the second assembly word and the wider register need
       about five times the 2,900 um2 left under 56%.
     - high
     - Trial synthesis by unit first, then a design of one insert per bank
       with a two-word key window, and the packer's word queue cut from 27
       to 21 entries. The floorplan measures 55.09%.
     - ``runs/rebuild_area.rst``, ``runs/rebuild_rate.rst``, the utilization
       check
   * - D5
     - About 115 cycles are left for new losses, and back-to-back far copies
       and full queues lose cycles for good.
     - medium
     - A far copy's first read is issued early when the port is free, and
       the cycle model fixed the depths and the stated time before the RTL.
       The time stays open at 4,536 cycles with its causes.
     - rebuild bench ``far`` (back-to-back far copies at every source and
       destination lane), ``runs/rebuild_rate.rst``, ``rebuild``
   * - E1
     - With four words queued and four groups in flight, the partial word
       at N is pushed into a full word queue.
     - high
     - The partial word is pushed only while the queue has room, and the
       queue holds five words against at most four in flight.
     - rebuild bench ``lanes`` and ``queues`` (N mod 4 = 1 to 3, the host
       reading the last bytes below N)
   * - E2
     - The partial word at N waits for the closing symbols, and the rebuild
       could end in the cycle that pushes it, so W reaches N before its
       bytes land (N = 1,026 with the readback paused before its last word).
     - high
     - The partial word is written as soon as every byte below N is decoded,
       and the decoder stays busy while its assembly register holds bytes.
     - rebuild bench ``lanes`` (the host reads the last bytes below N once
       the rebuild has ended) and ``pause`` (N = 1,026, the readback paused
       right before its closing word)
   * - E3
     - Free entries taken from registers miss a grant of the same cycle, so a
       starved bank takes two keys per 18 cycles and the workload loses 90
       cycles.
     - medium
     - A bank's insert register is free when it is empty or granted in the
       same cycle.
     - ``rebuild`` (``rebuild_starved``), the hash unit test
   * - E4
     - The design as reviewed states no rebuild time, and the model with
       its own rules gives 4,645 cycles against 4,300.
     - medium
     - The specification states 4,536 cycles with the probe's split and
       leaves the figure open under its own key.
     - ``rebuild`` with ``tests/probes/rebuild_cycles.sv``
   * - E5
     - A far copy that goes on within the same word reads the next word and
       loses its reuse (three literals and a copy from 4w).
     - low
     - The read fetches the word of the copy's next source byte.
     - The rebuild unit test, ``runs/rebuild_rate.rst`` (first far reads)

Readback keep check review
--------------------------

The plan of revision 2, the readback keep check made as a functional ECO on
release 1.1's routed database, was read against the released RTL and
scripts by working cases through it. The function held in the cases that
were traced: the first beat, the beat with ``rdbk_tlast``, the same cycle
as a decoder error, the drains, the end of the rebuild, both resets and the
register crossing. The faults were in the ECO build and in the integration
notes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The final database has filler cells in every empty site and metal
       fill on Metal1 to Metal5, so new cells find no site and new wires
       meet fill.
     - high
     - The ECO starts from the routed database before fill, with every
       released cell fixed, and reroutes only the changed nets. The
       release's finish stage (fillers, metal fill, GDS) then runs again in
       the revision's build folder. The frozen check does not count the
       renewed fill as a change of placement, so it needs no exception.
     - ``flow/keep_eco.tcl`` from the routed database before fill
       (``build/eco``), ``flow/finish.tcl`` again in ``build/rev2`` (``make
       eco-final``), the frozen check of ``signoff/hebe_hre_eco.toml``
       (no released cell moved or removed), ``runs/keep_eco.rst``
   * - K2
     - ``KEEP`` must reach the decoder's ``stop``, which clears several
       hundred flops (unpacker window, planner, queues), so copying the
       fan-in cones of the changed registers copies most of the decoder
       and its long path. The register crossing needs two clk copies and a
       pclk bit, so seven flops are new, not three to six.
     - high
     - The patch is made at net level: the new flops, and gates at named
       nets. The decoder's error net has no name after synthesis, because
       it is folded into the position checks, so the OR gate goes on the
       abort net from the core sequencer, which enters the same stop path
       with the same effect on every decoder register but ``rb_err``. The
       patch is proved by equivalence against the synthesis of the patched
       RTL. The new snapshot bit is bit 104, so no field moves.
     - the net-level patch in ``flow/keep_eco.tcl``, the equivalence check
       of ``hebe_hre_eco`` (the ECO netlist against the synthesis of the
       patched RTL), the patch counted against what was placed in
       ``runs/keep_eco.rst``
   * - K3
     - Stitching to the nearest chain can put the pclk snapshot bit on a
       clk chain, or the clk flops on the pclk chain. There are no lockup
       latches, the shift SDC checks no hold across the two clocks and the
       scan flush bench drives pclk from clk, so only a tester would see it.
     - high
     - Each new flop goes on a chain of its own clock, and the stitching's
       clock-domain check runs on the ECO netlist.
     - the stitching's clock-domain check on the ECO netlist in
       ``flow/keep_eco.tcl``, the scan flush through every chain of the ECO
       netlist (``make eco-final``)
   * - K4
     - The clock tree's leaves carry up to 8 sinks, the SDC's fanout limit.
       A ninth sink on a full leaf fails the fanout check and moves the
       clock arrival of the port registers.
     - medium
     - A new flop's clock pin goes to a nearby leaf of its own gated clock
       that has a spare sink, or to one new leaf buffer under a parent with
       a spare output. Slew and port register skew are checked again.
     - the leaf choice in ``flow/keep_eco.tcl``, the electrical (fanout 8)
       and clocks (slew, port register skew) checks of ``hebe_hre_eco``
   * - K5
     - Release 1.1's integration notes let a top tie ``rdbk_tkeep`` off.
       Tied to 0000, revision 2 fails every append at its first beat, and
       no test would show it.
     - high
     - The interface specification and the integration notes require the
       source's real keep (or 1111), the hand-off test top connects it, and
       the unread-input allowance for ``rdbk_tkeep`` goes.
     - ``doc/interface.rst``, ``doc/integration.rst``, the hand-off test
       top of revision 2 with ``rdbk_tkeep`` connected, no
       ``unread_input`` allowance for ``rdbk_tkeep`` in
       ``signoff/hebe_hre_eco.toml`` (structure check), the keep bench
       ``tests/hebe_hre_keep_tb.sv`` run ``first`` (keep 0000 on the first
       beat, among its fifteen patterns)

Spare cells and metal-only ECO review
-------------------------------------

The plan of release 1.3, spare clusters added to revision 2's layout and
revision 3 made on them as a metal-only ECO, was read against revision 2's
RTL, scripts and testbench and the sign-off command's notes by working
cases through it. The function held in the traced cases (an unlisted
access during a core reset, right after ``presetn``, unlisted writes), a
five-gate build of revision 3 from one cluster was found, and the area fits
(about 6,600 um2 of spares against about 508,000 um2 of free sites). The
faults were in the routing method, the ties and the locked testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The project's ECO routing (the changed nets' wires destroyed, then
       incremental global and detailed routing) also reroutes neighbours
       and clock trunks, as revision 2's ECO rerouted 136 nets for 112
       changed. Wires on Metal4 and Metal5 would then change and land on
       fill that is kept there. Lowering the routing layers on a routed
       database stops at the old guides, and the finish stage refills
       every layer. The held layers, the rerouted-net goal or DRC fails.
     - high
     - The patch nets are routed in a session from the final DEF in which
       every other net is held as special wiring, and their wiring is
       spliced into the patched DEF. The fill comes off and goes back on
       Metal1 to Metal3 only, and the rerouted-net goal is the counted
       patch nets.
     - ``flow/held_route.tcl``, ``flow/splice_def.py``, the frozen check
       of ``hebe_hre_rev3`` with Via3 and above held, its
       ``nets_rerouted`` goal, ``runs/apb_error_eco.rst``
   * - S2
     - Tie nets routed with the project's settings can reach Metal4 in
       crowded rows. When revision 3 frees one input, the whole tie net is
       routed again and its Via3 and Metal4 shapes change.
     - medium
     - Tie nets are routed on Metal1 and Metal2 only, each input on its
       own branch, with the held-net method, and the spare stage fails on
       any tie-net shape on Via2 or above.
     - the tie-layer check in ``flow/spare_check.tcl`` and its failure on
       a raised tie net (``make check-selftest-spare``),
       ``runs/spare_cells.rst``
   * - S3
     - The locked testbench reads 0x024, 0x100 and 0xFFC and writes 0x100,
       and fails on ``apb_pslverr``. It also reads 0x003 and expects
       ``ID``. Revision 3 fails it on RTL and on every netlist.
     - medium
     - ``apb_paddr[1:0]`` stay ignored. A third bench patch sets the
       ``ID`` value and expects the error at the unlisted accesses, and
       changes nothing else. The interface specification states the
       change as revision 3 beside revision 2's behaviour.
     - ``eco/apb_error_bench.patch``, the locked bench on revision 3 in
       ``hebe_hre_rev3``, ``tests/hebe_hre_apb_tb.sv`` runs ``unlisted``
       and ``offsets``, ``doc/interface.rst``
   * - S4
     - A cluster has about 32 tied inputs (27 logic inputs and five flop
       pins), so one tie-high and one tie-low cell would drive 16 or more
       loads against the fanout limit of 8, and the goal on added cells
       would not count the extra ties.
     - medium
     - Each cluster has five tie cells, two high and three low, each with
       at most 8 loads, and they are counted in the goal. Each input is
       tied to its non-controlling value.
     - the cells-added goal of ``hebe_hre_spare`` (665), the electrical
       check's fanout limit, ``doc/spec.rst`` (Spare cells)
   * - S5
     - A spare flop that joins a clock leaf breaks revision 3's own
       ``clock_tree`` keep, and with its reset tied inactive it has no
       reset.
     - low
     - Revision 3's function needs no flop. A later change that uses one
       connects its reset to its own domain's reset buffer, stitches it
       on a chain of its own clock and lists it under the frozen check's
       exceptions.
     - the ``clock_tree`` keep of ``hebe_hre_rev3``, ``doc/spec.rst``
       (Spare cells)

130 MHz speed grade review
--------------------------

The plan of release 1.4, revision 3's function laid out afresh at 130 MHz
on revision 3's outline and pins, was read against revision 3's RTL, SDC,
flow scripts, final netlist and timing reports, the Liberty files and the
sign-off command's notes by working cases through it. These held with the
same delays: the register wall keeps about +0.22 ns at 7.692 ns, the SRAM
reads keep about +1.1 ns (512x32) and +2.3 ns (256x32) into their capture
registers, recovery falls from +2.80 to +1.80 ns, hold and the SRAM early
branch do not depend on the period, and the SRAMs set no minimum period.
The faults were in the reset tree, the spare ties, the port paths, the area
and CI.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A reset tree with a fanout of 16 breaks the fanout limit of 8 (the
       Liberty default, ``set_max_fanout 8`` in the SDC and sign-off's
       electrical check) on every one of its nets. If repair may split
       them, its single-load buffering is how revision 3's chain of 21
       buffers to hash bank 0 arose.
     - high
     - Fanout at most 8, and 7 at the leaves so that a later change has a
       spare load, in about three levels for the core reset. The tree
       nets are kept from repair, which may resize the tree buffers but
       not add or remove them. The reset-tree check fails above 5 buffers
       in series.
     - the grade's reset stage (``flow/reset_tree.tcl``), the reset-tree
       check (``flow/checks/reset_tree.tcl``) and its failure on a bad
       input (``make check-selftest-130``), the electrical check of
       ``hebe_hre_130``, ``runs/grade_130.rst``
   * - G2
     - Spare ties cannot stay on Metal1 and Metal2 in a fresh flow. Placed
       before the clock tree, they join the main route on Metal2 to Metal5
       and reach Metal3 through Via2, which the tie-layer check fails.
       Routed early as held wiring, they lie under cells that later
       repair places.
     - high
     - Release 1.3's spare stage runs on the grade's routed database
       before fill: clusters in free sites with every other cell locked,
       ties routed with every other net held, and the same tie-layer
       check.
     - the grade's spare stage with its tie-layer check,
       ``runs/grade_130.rst``
   * - G3
     - Half of the wall is input port paths with logic before the first
       register (``comp_tready`` 5 levels to the output FIFO skid,
       ``host_tvalid`` 3 to the aligner, ``rdbk_tvalid`` 12 to the
       readback ready register, ``host_tready`` an AND of three
       registers). With the port budgets kept in ns, each loses the whole
       1.004 ns and keeps +0.25 to +0.62 ns before any new placement. An
       RTL change inside the block does not reach them.
     - medium
     - The specification lists them with the wall, the grade's ports
       stage bounds the port front logic to regions at its pins, and a
       registered ready with one more skid entry is the allowed port-side
       change, keeping the AXI4-Stream rules, with a directed test at a
       full skid.
     - the port path reports of the grade at placement and after
       routing (``port_paths_slow.txt``), sign-off's port budgets in
       ``hebe_hre_130``, ``doc/spec.rst`` (130 MHz grade)
   * - G4
     - The reset trees have 1,401 loads, not about 6,600. Of 6,603 scan
       flops, 5,198 have ``RESET_B`` tied high, 1,342 take the core reset,
       59 the APB reset and 4 are synchronizer flops. A stage that
       collects reset pins by name gives resets to registers that have
       none, one of which launches the worst path, and fails equivalence.
       One sized for 6,600 loads adds about 750 buffers.
     - medium
     - Each tree's loads are the loads of its reset mux's output net,
       spares left out, and the reset-tree check fails on a load whose
       register has no reset in the synthesis netlist.
     - the reset-tree check and its failure on a bad input, sign-off's
       equivalence in ``hebe_hre_130``
   * - G5
     - CI would not build the grade's layout. With only its lock, design
       and bench checks, an SDC line of the grade that matches nothing, or
       a scan netlist that passes 56% on the fixed outline (about
       11,900 um2 of headroom over release 1.1, 4,200 um2 in the centre
       column under its 60% cap), stays green until ``make signoff``.
     - medium
     - CI builds the grade through scan stitching, proves that netlist,
       runs sign-off's early check on it and the floorplan, scan and cell
       checks. Synthesis keeps its area settings, and the first synthesis
       and floorplan measure both headrooms.
     - CI (``make ci``, ``runs/ci.rst``), the headrooms in
       ``doc/spec.rst`` (130 MHz grade)

The plan's crossing bound of 8.0 ns lies above the grade's 7.692 ns clk
period. The handshake captures its data two clk edges after the first
synchronizer stage, so the bound would hold, but the grade's SDC bounds
each crossing at 7.4 ns, below one core period, with its reason derived
again.

Low-power layout review
-----------------------

The plan of release 1.5, revision 3's function laid out afresh at 115 MHz
with register clock gates, was read against revision 3's RTL, SDC, flow
scripts, run records, the cell and SRAM Liberty files and the sign-off
command's notes by working cases through it. These held: the clock pin
figures (0.025 pJ a cycle, 2.9 uW at 115 MHz for ``sg13g2_sdfrbpq_1`` at
the typical corner), the area (one 30.8 um2 gate replaces at least eight
muxes, so the scan netlist shrinks), ``scan_en`` on every gate's test
enable as on the coarse gates, a coarse gate closed above a fine gate,
hold into the SRAMs from gated launch registers and into gated capture
registers, enable paths at 115 MHz against +1.225 ns of slack, equivalence
with the gates in the netlist, and CI at about 19 minutes. The faults were
in the power target, the SRAM enables, the trees below the gates, the
shared reset stage and the gating checks before the tree.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The 62.4 mW target was fixed before the measurement, and the named
       measures fall short of it. In the workload the decoder clock is
       stopped, so the register and rebuild insert queues already take no
       clock. The groups that run and load one entry at a time hold 1,237
       flops, about 3.6 mW of clock pins and 1.2 mW of leaf buffers. About
       2.2 mW of the 6.95 mW has no named source.
     - high
     - The target is carried by the level's configuration as a goal and
       is not locked. The specification first gives each measure's
       expected saving from revision 3's per-instance power and says
       before layout work whether they add up. The clock tree's build and
       cell sizes are named sources, and a miss after three attempts is
       listed with its best figure.
     - ``doc/spec.rst`` (Low-power layout), sign-off's power on each
       trial in ``runs/low_power.rst``
   * - P2
     - The SRAM enable measure has almost no target. Idle hash ports with
       REN or WEN high take at most 0.37 mW. Gating the verifiers' read
       enables puts a 13-bit subtraction and a compare in front of a pin
       that is clocked 1.0 ns early, on the path that is already the
       worst SRAM input.
     - medium
     - The patch holds only the hash ports' idle REN and WEN low. The
       verifier enables change only if a placed report shows that path
       meeting with the compare in front of it.
     - the locked benches on ``eco/hash_idle.patch``, the placed SRAM
       input report in ``runs/low_power.rst``
   * - P3
     - Gated groups of 8 to 10 flops get no clock tree, since the tree
       builder may leave ten registers or fewer without one, which
       sign-off fails. A gate over 8 sinks breaks the fanout limit of 8.
     - medium
     - The clock stage buffers every gated net that the tree builder left
       bare, no gated net drives more than 8 sinks, and a report lists
       each gate's sinks, levels and skew.
     - sign-off's clock and electrical checks in ``hebe_hre_lp``, the gate
       report in ``runs/low_power.rst``
   * - P4
     - The reset-tree crosstalk fix in the shared reset stage changes the
       released 130 MHz grade with no record, and its record rows and
       views would stay those of the released layout.
     - medium
     - The grade is laid out again in this release with the fixed stage,
       its record rows and views renewed with the reason, and release
       1.4's grade stays buildable from its commit.
     - the grade's sign-off and the router's crosstalk estimate on every
       tree net before and after, ``runs/grade_130.rst``; the crosstalk
       check on both fresh layouts' final databases (``make
       reset-crosstalk``, 0 of 256 and 0 of 264 tree nets over the level
       in the second recording of release 1.5) and its failure on a bad
       copy (``make check-selftest-crosstalk-130``)
   * - P5
     - Gating checks read at placement cannot show the insertion delay
       below a gate, since clocks are ideal until the tree is built and
       the gates are fixed in the netlist by then.
     - low
     - At placement the flow sets a latency on the gates' clock pins equal
       to the planned insertion below a gate, the checks are read again
       after the clock tree, and a group whose enable cannot meet is left
       ungated, with the reason.
     - the gating checks at placement and after the clock tree in
       ``runs/low_power.rst``, sign-off's gating slack in ``hebe_hre_lp``

Compact layout review
---------------------

The plan of release 1.6, the low-power layout's function on an outline of
its own at 56% starting utilization with a trunk of strong buffers in the
clock tree, was read against the low-power layout's floorplan, region
report, pin list, clock tree and the SRAM LEF sizes by working cases
through it. These held: the SRAM area (1,071,433 um2 from the LEF sizes),
the 56% core (2,306,822 um2) and the 2.9% saving, the macro stack's height
at every aspect from 1.35 to 1.45, the pin counts on each edge (host 39,
south 80, west 84 at two Metal3 tracks in about 71 um, scan 18 on the
east), and the reach of the clk goal with strong trunk buffers. A risk, not
a fault: about 55 ``sg13g2_buf_16`` in the trunk would spend the power
goal's margin, so the trunk is measured in the first trial. The faults
were in the aspect ratio, the utilization window, the power pins and the
pclk goal.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The centre column goes over its 60% region budget at 1.4:1. Its
       gross width falls from 418 to 391 um, so the low-power layout's
       56.3% there becomes 60.5%, or 61.9% if the lost height also comes
       off it. Moving the verifiers and insert pipelines into the channels
       is already the released floorplan and moves nothing.
     - medium
     - The core is 1.45:1 (1,827.84 x 1,262.52 um), the centre column keeps
       its width, and the specification names the channels that give up
       the height with their densities from the low-power layout's region
       report before placement. The aspect ratio stays between 1.40 and
       1.45.
     - the specification, Compact layout; the floorplan check's region
       densities on the placement trial (centre 59.3%, south 58.3%, pair
       channels 41.2% to 41.9%), ``runs/compact.rst``
   * - C2
     - The plan stated a utilization window of 55.8% to 56% under the die
       bar of 2,450,000 um2. At that die the core reads 55.65% (1.4:1) or
       55.67% (1.45:1).
     - low
     - The window is 55.65% to 56%, and the bar stays. The utilization
       check holds the layout at or under 56%, and sign-off's outline goal
       at or under the bar.
     - the utilization check (55.96%), sign-off's ``die_area_um2`` goal
       (2,443,329 um2)
   * - C3
     - The integration notes were to call the power pins unchanged, but
       the ring and TopMetal2 stripes are rebuilt on a die whose edges
       move by 20 to 40 um, so the pins move and their count can change.
       A top that keeps the low-power layout's straps lands off them.
     - low
     - The power pins' positions and count are listed among the
       differences, and the hand-off lists the supply pins of the LEF
       (``power_pins.csv``).
     - ``make handoff``'s LEF and supply pin list, the integration notes,
       Compact layout
   * - C4
     - Only clk's arrival had a goal, though the trunk rule covers each
       clock pin. A pclk tree left at 1.213 ns would pass, and the top's
       unshared OCV on the APB paths doubles.
     - low
     - Late pclk arrival at its port registers at most 0.8 ns, read by the
       same script as clk's 2.0 ns.
     - ``flow/checks/clock_arrival.tcl`` on the final layout (``make
       compact-final``) and its failure on a bad copy (``make
       check-selftest-compact``); the pclk goal is missed and listed in
       ``signoff/pending``

Faults found after release 1.6
------------------------------

Three faults of revision 3's function were shown at the ports of the
released RTL, and one target was found to be counted from the wrong point.
Revision 4 mends the faults. Each case is a run of the project's own
testbenches, which fails on revision 3 (``doc/verification.rst``, Revision
4 tests).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - One-byte records back to back against ``comp_tready`` high one
       cycle in 11. The credit counted nine pairs in flight, but eight lie
       in the pair registers of cycles 0 to 7 and the aligner takes two
       more. A 17th mark overwrote the oldest, word 15 left without
       ``comp_tlast``, and the host port stayed closed.
     - high
     - The credit counts ten pairs (queue 11, store 482, marks 6). The
       staging FIFO asserts at most 16 marks and 512 words.
     - ``short_records``, ``short_random``
   * - F2
     - ``NEW`` or ``APPEND`` that aborts a running rebuild. The start loads
       the next N at the edge that registers the abort, and the old
       stream's last symbol was checked against it, so ``ERROR.AFTER_N``
       and the error interrupt came on a good readback.
     - high
     - The decoder keeps its own copy of N, held while a rebuild is
       active.
     - ``abort_new``, ``abort_append``
   * - F3
     - ``NEW`` while ``comp_tready`` holds a word on offer: ``comp_tvalid``
       fell without a transfer, against the AXI4-Stream handshake rule.
     - high
     - The output register clears only when it is free.
     - ``held_word``
   * - F4
     - Four-byte host beats at full rate: a byte is decided 11 or 12 cycles
       after its host handshake, and 14 with one-byte beats, against the
       requirements' 8. The specification counted from the aligner output.
     - medium
     - None in this release. The figure is listed as a miss, and the
       parser's assertion checks 14 cycles from the handshake.
     - ``runs/decision_latency.rst``, ``signoff/pending``

Fault found after release 1.7
-----------------------------

One more fault of the released function, revision 4's included, was shown
at the ports. Revision 5 mends it. The case is a run of the project's own
rebuild testbench, which fails on revision 4 and passes on revision 5, on
both functions and at both clock ratios (``doc/verification.rst``,
Revision 5 tests).

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 26 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F5
     - ``NEW`` or ``APPEND`` taken in the first cycle of an append's open
       host port. The decoder reports itself active one cycle after
       ``rb_start``, so the start registered no abort; its flush stopped
       the rebuild without a drain, the readback port closed after two
       words, and the next append read the rest as its own readback and
       set ``ERROR.FIRST``.
     - high
     - A start aborts the rebuild while ``rb_start`` or ``rb_active`` is
       high. The error, end and flush paths cannot meet the rebuild in
       that cycle.
     - ``open_new``, ``open_append``, ``drain_new``, ``drain_append`` and
       the last two at 130 MHz
