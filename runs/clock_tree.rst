Clock tree and the early SRAM clock
===================================

The register tree is built by the tree builder with clusters of at most 8
sinks, a cluster span of 60 um and a skew bound of 0.15 ns, from buffers of
drive 2 to 16. The twenty SRAM clock pins are taken off the clock net before
the tree is built and hung afterwards on a branch of their own from the
clock port, so that the macros are clocked ahead of the registers. The
design review asks for about 1.0 ns at the slow corner, because DIN and BM
need 0.98 to 1.04 ns of hold there and delay cells are excluded. Setup into
the macros is negative in their Liberty and has room for it.

These runs were made on the RTL of the first full run (39,389 cells after
synthesis), from its stitched placement. Offsets are the mean register
arrival less the arrival at the macro clock pin, midway between the early
and the late edge, at the slow corner on placement estimates.

Register tree
-------------

With a buffer distance of 150 um, the builder spaced its buffers at 151 um
and stacked them along every long branch:

::

    [INFO CTS-0017]     Max level of the clock tree: 26.
    [INFO CTS-0901]  Latency 3112.9 - 3157.7 ps, skew 44.9 ps, largest slew at a register 83.4 ps, wire 123718 um

Without the distance the same clusters gave 9 levels, 1.66 to 1.71 ns of
latency and 1,349 buffers instead of 2,084, so the flow leaves the distance
out. The pclk tree went from 15 levels to 4 with it.

SRAM branch
-----------

The core is about 1,810 um wide, and the upper pair channels lie about
1,500 um of wire from the clock port on the south edge. That wire, not the buffers, sets
the branch's latency.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Branch
     - Upper pairs (ns)
     - Lower pairs (ns)
     - FIFOs (ns)
   * - Root, a column buffer, a buffer at each macro
     - 0.77
     - 0.67
     - 1.00
   * - Root, one buffer for each column and for the FIFOs
     - 0.96
     - 0.75
     - 1.16
   * - Root, one buffer in each pair channel and one for the FIFOs
     - 0.76 to 0.78
     - 0.89
     - 1.07
   * - The same, with one buffer at the root of the register tree
     - 0.85 to 0.87
     - 0.98
     - 1.16

The last is kept. The extra buffer delays every register by about 0.12 ns,
which costs nothing at the ports, since their budgets count from the mean
register arrival. The FIFOs stay further ahead, because their read paths
gain from it and their setup has the most room. The buffers of the branch are
held with ``set_dont_touch`` so that repair leaves them as placed.

On the committed RTL after routing and extraction the offsets are:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Corner
     - Upper pairs (ns)
     - Lower pairs (ns)
     - FIFOs (ns)
   * - Slow
     - 1.00 to 1.04
     - 1.04
     - 1.19
   * - Fast
     - 0.30 to 0.34
     - 0.34
     - 0.48

The worst hold into a macro is then +0.437 ns at the slow corner (a readback
FIFO DIN) and +0.151 ns at the fast corner (a hash bank DIN), and the hash
banks' memory enables, which missed by 0.83 ns after stitching with ideal
clocks, meet setup with +1.41 ns.

Clock gates
-----------

The three clock gates (``u_enc_cg``, ``u_dec_cg`` and ``u_out_cg``) sit on
the register tree, and the builder balances the gated branches with the free
ones. Each gate is reached about 1.4 ns before the last register, which the
builder reports as skew, and the registers of clk lie within 0.27 ns of each
other with derates. The gates' enables are timed as setup and hold ends, which
passed in every mode and corner of the run of record.

Hold repair
-----------

Hold is repaired at both corners in one session, to a margin of 0.1 ns. The
flow lets ``scan_en`` switch, which the functional SDC holds at 0, so that
the shift paths between neighbouring flops are repaired too. On the
committed RTL, repair at the tree stage added 1,139 hold buffers and repair
on the global routes 130 more, 1.23% of cell area against the limit of 8%.

Clock slew
----------

Neither SDC limits the slew on clock paths (no ``set_max_transition
-clock_path``), so the project has no own check of it. The tree builder aims
at 83.6 ps at the register clock pins at the slow corner, and sign-off's
clock check, which holds them to 150 ps at the typical corner, read 65.8 ps
at worst in the run of record.
