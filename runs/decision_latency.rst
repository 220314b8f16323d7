Decision latency
================

The requirements ask for a match decision at most 8 cycles after a byte is
accepted at the host port, without contention. We counted in the RTL,
under Verilator, the cycles from each byte's host handshake (the cycle with
``host_tvalid`` and ``host_tready`` high, as cycle 0) to its decision. The
decision is the parser's cycle 7, the cycle in which the pair that holds
the byte is in the cycle 7 registers (``c7_valid``) and the parser settles
literal, copy start or continuation. Both ends are counted as the block
specification counts its cycle 0 and cycle 7.

Measurement
-----------

A probe bound into the top of revision 3's RTL followed every stored byte
through the beat register, the byte queue, the pair register and the
pipeline, checked its value at the decision, and left out every byte that
a hold, a missing output credit or a host port left idle inside its record
reached, with every byte queued behind one. Besides the bench's encode,
lengths, gaps and workload runs, we ran datasets with every beat of 1, 2, 3
or 4 bytes at full rate and the output always ready, with records back to
back and with the host idle after each record. Every such byte was decided
7 cycles after its pair left cycle 0, so the spread comes from the aligner.
The port takes a beat every second cycle at most, so beats shorter than 4
bytes leave the queue waiting for the lookahead byte. Revision 4 changes
nothing ahead of the parser.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Host beats
     - Cycles from the handshake
   * - 4 bytes at full rate: first two bytes, last two
     - 11, 12
   * - First beat of a record after an idle port (4 bytes)
     - 10, 12
   * - 3 bytes (keep 0111)
     - 10 to 12
   * - 2 bytes (keep 0011)
     - 12
   * - 1 byte (keep 0001): first byte of a pair, second
     - 14, 12
   * - Last beat of a record, any size
     - 10 to 12
   * - Bench runs encode and gaps; lengths and workload
     - 10 to 14; 10 to 12

The decision therefore comes 10 to 14 cycles after the handshake, against
8. The miss stands in ``signoff/pending`` as ``decision_latency``.

Assertion
---------

The parser's assertion checks this figure in every run (revision 4's
patch). The aligner tags each stored byte with its handshake cycle, and
when a token leaves cycle 0 it writes the first byte's age and a quiet flag
into a table by token number. The parser adds the cycles since cycle 0 at
the decision and fails above 14. A hold, a missing output credit or an idle
port inside a record clears the flag of every byte in the aligner, a byte
stored behind one without it gets none, and a hold in cycles 1 to 4 takes
a token out. A second assertion checks that the tags follow the bytes of
the beat register and the queue. A synthesis with the units' borders kept
gives the same netlist, byte for byte, as without the check.

With the limit lowered to 13, the encode and gaps runs and the 1-byte
datasets stop at the assertion ("byte decided 14 cycles after its host
handshake"). Lengths and workload pass, because their bytes never take more
than 12, and fail with a limit of 11. With 14 all twelve runs of the locked
bench pass, and so do sign-off's bench runs on revision 4.

Not run: the probe datasets are not kept as tests, and no change of the
pipeline was tried.
