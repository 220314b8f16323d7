Hebe-HRE integration notes
==========================

Hebe-HRE is delivered as one hardened block with its own power grid. These
notes are for the chip team that places it beside the formatter.

Views
-----

``make handoff`` writes the views from the routed database to
``build/handoff/`` and reads each one back once.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Use
   * - GDS
     - The routed block, merged with the kit's cell and SRAM layouts.
   * - LEF
     - Abstract with signal pins on Metal2 and Metal3 at the block edges and
       power pins on the TopMetal2 straps and ring, with the TopMetal1
       straps and ring listed as well. Every layer from Metal1 to TopMetal2 is
       obstructed over the whole outline, so nothing routes across the
       block.
   * - Liberty
     - Timing model for slow_1p08V_125C, typ_1p20V_25C and
       fast_1p32V_m40C, each written in a session of its own from the
       functional constraints without input drivers. The fast model uses
       the SRAMs' -55 C view, the nearest that the kit has.
   * - Netlist
     - The routed netlist without fill cells.
   * - SPEF
     - Parasitics for each of the three corners. The slow and fast files
       state their capacitance unit as 1.12 pF and 0.88 pF, because the
       kit's extraction rules are nominal only.
   * - SDC
     - The constraints of the functional and scan shift modes. They source
       the sign-off command's helper for the port budgets, which a top
       without it must replace with its own delays.

Clocks and resets
-----------------

The block takes two clocks with no fixed phase, ``clk`` at 115 MHz and
``pclk`` at 50 MHz. Both are single-ended and need no relation at the top.
Both resets are asserted asynchronously and released inside the block
through synchronizers, so the top can drive them from any source. ``rst_n``
must stay low for at least 8 clk cycles and ``presetn`` for at least 4 pclk
cycles, with the clock running.

Ports
-----

Every port is registered next to its pin. Port budgets assume an outside
delay of 3.9 ns on host pins, 3.5 ns on readback pins, 4.3 ns on compressed
pins and 10 ns on APB pins, counted from the mean clock arrival at the
block's registers, with a driver like sg13g2_buf_2 and 15 fF of load. The
host pins are on the north edge, the readback and compressed pins on the
south edge, APB on the west edge and scan on the east edge.

Test
----

In scan shift mode ``scan_en`` and ``test_mode`` are both 1 and both clocks
run at 25 MHz. Chains 0 to 6 hold clk registers and chain 7 holds pclk
registers. ``test_mode`` bypasses the reset synchronizers, so the resets are
driven straight from their pins during test.

Power
-----

The block has one supply, VDD, and ground VSS, on TopMetal2 pins. Both SRAM
supplies are joined to VDD inside the block. The static IR drop inside the
block counts against the chip's share of the 3% budget, so the top must
leave the rest for its own grid.
