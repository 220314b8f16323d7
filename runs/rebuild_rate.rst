Rebuild rate
============

Release 1.0 rebuilds the bench's 16 KB workload readback in 5,337 cycles,
and the requirement reads as at most 4,300. Before the RTL we wrote a cycle
model of the decoder, ``model/rebuild_cycles.py``, which follows the
unpacker, the planner, the hist3 read and write timing, the assembly, the
word queue and the hash insert path cycle by cycle, without data. It runs a
readback from ``tests/cases`` and reports the cycles and the lost byte
slots by cause:

::

    python3 model/rebuild_cycles.py tests/cases/rebuild_workload.hex --design released --design window

Calibration
-----------

The model of the released decoder gives 5,331 cycles for the workload, 4,967
for literals, 8,424 for two-byte copies, 4,726 for far copies and 8,716 for
the starved case, against 5,337, 4,973, 8,430, 4,724 and 8,722 on the
released RTL. A first version of the model was 48 cycles short on the
workload. The probe in the bench showed why: the model decided the
unpacker's refill after the cycle's symbols where the RTL decides it
before, and it left stage 3 and the word stage out of the credit. Both were
mended before the figures below were taken.

The model also checks every far byte: the word that it is read from must
have been written at an earlier edge than the one that samples the read.
With the built design's near reach lowered from 18 to 16 bytes it reports
an unsafe read and exits with 1:

::

    rebuild_workload.hex     window               cycles   4525  unsafe reads 1  (...)
      unsafe: byte 804 read in cycle 233 for position 821, its word written at the edge after cycle 234

Attempts
--------

Three designs were built in RTL and run on the locked bench, each a change
of the one before on what the model and the area showed.

.. list-table::
   :header-rows: 1
   :widths: 32 12 12 12 32

   * - Design
     - Model
     - Bench
     - Utilization
     - Limit found
   * - Release 1.0
     - 5,331
     - 5,337
     - 55.77%
     - One token a group, groups inside a word, two insert ports
   * - 1: queues of two per bank, free entries from registers
     - 4,677
     - 4,681
     - 59.31%
     - Area; a starved bank took two keys per 18 cycles (9,233 of the bound's 9,266)
   * - 2: the same, a grant frees its entry in the same cycle, symbol room after the planner's pops
     - 4,549
     - 4,550
     - 58.39%
     - Area, mostly the queues' four-key push
   * - 3: one key register per bank, the next key waits in a window of two words, hist3 written from the assembly
     - 4,525
     - 4,536
     - 55.09%
     - Built; the busiest bank and the unpacker's one entry a cycle

Design 3 also needed the output packer's queue cut from 27 to 21 words
(``runs/rebuild_area.rst``). The bench figures come from ``tb/run.sh`` on
each design's RTL, the utilizations from ``make place`` on the same RTL.

The first design pushed up to four keys a cycle into four queues of two
entries. Synthesis put its hash unit 2,600 cells over release 1.0, because
every entry bit chose among holding, moving up and four key lanes, and the
whole change came to 59.31%. With the free count taken from registers, a
key could not enter an entry that a grant emptied in the same cycle, which
cost 90 cycles on every readback and an eighteenth cycle per starved pair.
The second design fixed both of those at no area.

In the third design each bank keeps one key register for the hash unit. The
bank's next key stays in the word queue, whose two oldest words form a
window of eight keys, and it counts its wait there, so the two oldest keys
of a bank still count as the two released ports did. The window gives each
bank its oldest pending key, one a cycle. hist3 is written from the
assembly in the cycle a word completes rather than from a register, which
brings the reach of near copies from 22 down to 18 bytes, and the landing
takes its word straight from the queue. A window of three words was built
too: 4,526 cycles at 55.59%, 10 cycles for 6,500 um2, and not kept.

Where the cycles go
-------------------

Lost cycles of the built design on the workload, from the model:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Cause
     - Cycles
   * - Ideal, four bytes a cycle
     - 4,096.00
   * - Start
     - 7.00
   * - Symbol queue empty or with one entry (the unpacker gives one entry a cycle)
     - 148.00
   * - First far read without an early read
     - 30.25
   * - Second far copy held for the read port
     - 39.50
   * - Both visible entries used and slots left
     - 9.25
   * - Word queue full while keys wait for their banks
     - 187.00
   * - End
     - 8.00
   * - Total
     - 4,525.00

The final window's keys fall unevenly on the banks. In the workload bank 0
takes 337 of the 1,023 keys, and a bank takes one insert a cycle, so the
last 1,024 bytes cannot finish in fewer than 337 cycles against 256 for
their decoding. That alone is 81 cycles over the floor.

Variants that were weighed and not built, on the workload:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Model design
     - Cycles
   * - Built (``window``)
     - 4,525
   * - Window of three words (``window-three-words``)
     - 4,505
   * - Symbol queue of five entries (``window-symbols-5``)
     - 4,501
   * - A second copy per unpacker entry (``window-second-copy``)
     - 4,501
   * - Queues of four per bank (``queues-4``)
     - 4,491
   * - Queues of 64, word queue of 16, symbol queue of 16 (``unbounded``)
     - 4,288
   * - No final-window keys at all (``no-keys``)
     - 4,347

The model reads 11 cycles under the bench on the built design. With every
queue unbounded it comes to 4,288, and the planner alone, with no keys to
insert, to 4,347, so within this architecture no affordable depth brings
the bench's figure to 4,300. The rebuild time therefore stays open with the
built design's figure, and the specification states it with its causes.
