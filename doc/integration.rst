Hebe-HRE integration notes
==========================

Hebe-HRE is delivered as one hardened block, 1,863.84 by 1,349.46 um, with
its own power grid up to TopMetal2. Release 1.8 delivers revision 5 and the
layouts of its function (the 130 MHz grade, the low-power layout and the
compact layout), each for a new mask set. Revision 3, the layout of the
current mask set, is out of the release: it carries the faults that
revisions 4 and 5 mend. These notes are for the chip team that places the
block beside the formatter. The views, how they are made and how each is
read back are listed in Hand-off views. Figures that name no other source
come from the build in the run record Hand-off build, on the closing
layout, and move a little with each new layout.

Pins
----

Every signal pin is a 0.2 by 0.72 um rectangle that touches the outline, on
Metal2 on the north and south edges and on Metal3 on the west and east
edges. The abstract gives each pin's place.

.. list-table::
   :header-rows: 1
   :widths: 10 22 38 10 20

   * - Edge
     - Interface
     - Ports
     - Layer
     - Span along the edge (um)
   * - north
     - host stream (clk)
     - ``host_tdata[31:0]``, ``host_tkeep[3:0]``, ``host_tlast``,
       ``host_tvalid``, ``host_tready``
     - Metal2
     - x 734 to 1,128
   * - south
     - readback stream (clk)
     - ``rdbk_tdata[31:0]``, ``rdbk_tkeep[3:0]``, ``rdbk_tlast``,
       ``rdbk_tvalid``, ``rdbk_tready``
     - Metal2
     - x 716 to 851
   * - south
     - core clock and reset
     - ``clk``, ``rst_n``
     - Metal2
     - x 861 and 986
   * - south
     - compressed stream (clk)
     - ``comp_tdata[31:0]``, ``comp_tkeep[3:0]``, ``comp_tlast``,
       ``comp_tvalid``, ``comp_tready``
     - Metal2
     - x 1,005 to 1,142
   * - west
     - APB (pclk), APB clock and reset
     - ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``, ``apb_irq``, ``pclk``, ``presetn``
     - Metal3
     - y 706 to 776
   * - east
     - scan and test
     - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``
     - Metal3
     - y 253 to 548

``comp_tkeep`` is always 1111, and the block ignores ``host_tkeep[0]`` and
``apb_paddr[1:0]``, as the interface specification says. The top may tie
those inputs off.

Revision 2 reads ``rdbk_tkeep``, which release 1.1 ignored, and needs the
source's real keep on it, or 1111 from a source that can only send whole
words. A top that ties it to 0000 fails every append at its first beat
with ``ERROR.KEEP``. The ports and registers that revision 2 changes are:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port or register
     - Revision 1 (release 1.1)
     - Revision 2
   * - ``rdbk_tkeep[3:0]``
     - Ignored, connected to nothing.
     - Each bit has a pin buffer. The four feed the ``keep_bad`` flop with
       the take strobe, and a beat taken with any bit clear during a rebuild
       is a rebuild error.
   * - ``ERROR`` (0x010)
     - Bits [4:0].
     - Bits [5:0], with [5] ``KEEP``, RW1C like the others.
   * - ``ID`` (0x000)
     - 0x48524501.
     - 0x48524502.

Revision 3 answers an APB access to a word address that is not listed
(0x024 to 0xFFC) with ``apb_pslverr`` in the transfer's ``apb_pready``
cycle. It still reads 0 and has no effect. ``apb_paddr[1:0]`` stay ignored,
so 0x001 to 0x003 read ``ID`` without an error. Firmware that reads an
unlisted address on purpose, to probe the block, sees the error where
revision 2 answered without one.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port or register
     - Revision 2
     - Revision 3
   * - ``apb_pslverr``
     - Only for a core register accessed during a core reset.
     - Also for every access to an unlisted word address.
   * - ``ID`` (0x000)
     - 0x48524502.
     - 0x48524503.

Revision 3 is a metal-only change of the spare layout, which is revision 2
with 35 spare clusters (revision 3's views list them in
``build/rev3/handoff/spare_cells.csv``). Sign-off's frozen check of
``hebe_hre_rev3`` holds its cells, their places, the fill cells, the ports,
pins, outline and clock tree, and every shape of Via3 to TopMetal2, to the
spare layout's. The masks that change
are Metal1, Via1, Metal2, Via2 and Metal3 (``runs/apb_error_eco.rst``). The
pins, the abstract's obstructions and the port timing apart from the APB
outputs are the spare layout's, and those are revision 2's.

Every other port and its pin are those of release 1.1, and so is its
function in revision 3. Revisions 4 and 5 mend four faults at the ports
(see Revision 5).

Port paths
----------

Nearly every signal port has a buffer of its own, mostly ``sg13g2_buf_1``,
placed 20 to 60 um inside its pin at the core edge. The exceptions are
``test_mode``, which runs straight to the two reset bypass multiplexers, and
``scan_in[5]`` and ``scan_in[6]``, whose first cells lie 270 um and 1.5 mm
away. The ignored inputs connect to nothing. In release 1.1 these include
``rdbk_tkeep``. In revision 2 its four inputs each have a buffer beside
their pins and feed the ``keep_bad`` flop through a reduction of the four
bits and an AND with the take strobe. Behind the buffer every output but
``host_tready`` comes straight from a register, while most inputs pass
through logic before their first register. The port registers are placed
with the logic they serve, not at the pins. On the stream ports the
register of a port's worst path lies 30 to 650 um from its pin along the
axes, and the byte counter behind ``host_tkeep`` 1,260 um.

The table gives each port group's worst path in the functional mode on
revision 2's layout, setup at the slow corner and hold at the fast corner,
with the logic cells (other than buffers, inverters and flops) on the
worst setup path. The figures are the flow's last timing on the extracted
final layout (``flow/port_paths.tcl``, written by ``make eco-final`` to
``build/rev2/final/port_paths_slow.txt`` and ``port_paths_fast.txt``), which
reads within 1 ps of sign-off. A bus or group gives its worst member.

.. list-table::
   :header-rows: 1
   :widths: 26 40 10 12 12

   * - Ports
     - Between the pin buffer and the first register
     - Logic cells
     - Setup (ns)
     - Hold (ns)
   * - ``host_tdata`` (in)
     - load select of the beat register
     - 1
     - +3.410
     - +0.137
   * - ``host_tkeep[3:1]`` (in)
     - byte count into the beat and taken counts
     - 4
     - +2.054
     - +0.157
   * - ``host_tlast`` (in)
     - record state and the ready logic
     - 3
     - +2.719
     - +0.128
   * - ``host_tvalid`` (in)
     - take strobe, buffered out to the load enables of the 36 beat
       registers, and the ready logic
     - 3
     - +1.260
     - +0.190
   * - ``host_tready`` (out)
     - an AND of the aligner's ready register with ``al_enable`` and the
       inverse of ``enc_restart`` from the core sequencer
     - 2
     - +1.644
     - +0.217
   * - ``rdbk_tdata`` (in)
     - load select of the staging SRAM's write data register
     - 1
     - +3.592
     - +0.109
   * - ``rdbk_tkeep`` (in, revision 2)
     - two NANDs and an OR of the four bits, and the AND with the take
       strobe into ``keep_bad``
     - 3
     - +3.379
     - +0.289
   * - ``rdbk_tlast`` (in)
     - last-word flag and the ready logic
     - 2
     - +3.468
     - +0.200
   * - ``rdbk_tvalid`` (in)
     - take strobe, buffered out to the write side, then the write pointer
       increment and the FIFO's full compare into the ``rdbk_tready``
       register
     - 12
     - +1.334
     - +0.176
   * - ``rdbk_tready`` (out)
     - none
     - 0
     - +3.588
     - +0.284
   * - ``comp_tdata``, ``comp_tlast``, ``comp_tvalid`` (out)
     - none
     - 0
     - +3.205
     - +0.144
   * - ``comp_tready`` (in)
     - output-free term, skid buffer push and pop, into the load enables
       of the output word, ``comp_tlast``, ``comp_tvalid`` and the skid
       entries
     - 5
     - +1.258
     - +0.185
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite`` (in)
     - address decode and answer select into ``apb_prdata``,
       ``apb_pready``, ``apb_pslverr`` and the write request
     - 11
     - +4.275
     - +0.275
   * - ``apb_pwdata`` (in)
     - load select of the write request and ``IRQ_ENABLE`` registers
     - 1
     - +7.667
     - +0.128
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``apb_irq`` (out)
     - none
     - 0
     - +7.697
     - +0.215
   * - ``scan_in``, ``scan_out``
     - none, the first and last flop of each chain
     - 0
     - +4.046
     - +0.139
   * - ``rst_n``, ``presetn`` (in)
     - none, the asynchronous reset of the synchronizer flops, and the
       ``test_mode`` bypass multiplexer
     - 0
     - +3.216 (recovery)
     - not checked

The handshake inputs ``comp_tready``, ``host_tvalid`` and ``rdbk_tvalid``
carry the most logic, and it follows the specification's input budgets of
4.3, 3.9 and 3.5 ns. They are the worst port paths, at +1.258, +1.260 and
+1.334 ns. The block's worst setup path (+1.225 ns) lies inside the rebuild
decoder, from the unpacker's group count to the landing queue. The worst
hold path of a port is ``rdbk_tdata`` into the staging SRAM's write data
register (+0.109 ns), and the block's worst hold at the fast corner is
+0.107 ns. A top that drives these inputs later or earlier than the
specification's budgets takes the difference off these margins.

``scan_en`` and ``test_mode`` are held constant in each mode by case
analysis and are not timed. ``scan_en`` drives the scan-enable tree and the
test enables of the clock gates, and ``test_mode`` the reset bypass
multiplexers. ``comp_tkeep`` carries a constant and is not timed.

Power
-----

The block has one supply, VDD, and ground VSS. Both SRAM supplies are joined
to VDD inside it. Its grid has Metal1 rails, vertical TopMetal1 straps and
horizontal TopMetal2 straps 2.2 um wide at a pitch of 75.6 um, and a ring of
5 um on both layers, 2 um apart, 4.5 um outside the core. Over the SRAMs,
Metal5 straps 2 um wide at a 20 um pitch take the macros' supplies up to
TopMetal1.

The top connects on TopMetal2 only. The block's pins there are 17 VDD and
18 VSS straps that run from x = 3.66 to 1,860.18 um, VDD and VSS 37.8 um
apart, with the first VSS strap centred 36.28 um and the first VDD strap
74.08 um above the block's lower edge. No layer lies above them, so the top
lays its own TopMetal2 straps of the same width on them, on the same lines,
and runs them across the block into its own grid at both sides. The
abstract leaves TopMetal2 open along each strap, 2 um wider on each side,
and obstructs it everywhere else, so the top's straps over the block must
lie exactly on the block's. The TopMetal1 pins in the abstract lie under
the obstruction and take no connection. OpenROAD's grid generator stops its
straps short of a block's outline, so the test top lays the straps over the
block by script after it.

The static IR drop inside the block is 0.13% of the supply on the worse
rail (1.6 mV) in the closing run, fed over the block's own TopMetal2 pins
with the workload's activity at the typical corner. The specification's
limit of 3% covers the whole path from the supply, and the drop in the top's
grid and package above the block adds to the block's. The top therefore has
2.87% per rail for its own part.

Clocks
------

``clk`` (115 MHz, 8.696 ns) and ``pclk`` (50 MHz, 20 ns) are asynchronous
to each other and need no relation at the top. In scan shift both run at
25 MHz (40 ns). Each has one tree inside the block. The table gives the
insertion delay from the clock pin, with an ideal edge at the pin, to the
register clock pins, the mean over all registers, and the arrival at the
SRAM clock pins, which an early branch of the tree drives ahead of the
registers so that the SRAM inputs meet hold without delay cells.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Figure (ns)
     - clk slow
     - clk typ
     - clk fast
     - pclk slow
     - pclk typ
     - pclk fast
   * - Registers, earliest to latest
     - 1.645 to 1.896
     - 1.036 to 1.198
     - 0.698 to 0.801
     - 0.568 to 0.588
     - 0.359 to 0.381
     - 0.245 to 0.266
   * - Mean over the registers
     - 1.729
     - 1.092
     - 0.731
     - 0.578
     - 0.369
     - 0.255
   * - Port registers, from the mean
     - -0.055 to +0.166
     - -0.046 to +0.106
     - -0.033 to +0.070
     - -0.004 to +0.010
     - -0.005 to +0.012
     - -0.005 to +0.012
   * - SRAM clock pins
     - 0.483 to 0.700
     - 0.333 to 0.519
     - 0.247 to 0.404
     - 
     - 
     - 
   * - SRAM clock pins ahead of the mean
     - 1.03 to 1.25
     - 0.57 to 0.76
     - 0.33 to 0.48
     - 
     - 
     - 

The timing models carry the same tree as the clock pins' minimum and maximum
clock tree path, so a top can balance its own registers against the block's.
The port registers are the 243 registers behind the clk ports and the 85
behind the pclk ports in release 1.1. Revision 2 adds ``keep_bad`` behind
``rdbk_tkeep``.

Port budgets
------------

The specification's budgets are 3.9 ns on the host pins, 3.5 ns on the
readback pins, 4.3 ns on the compressed pins and 10 ns on the APB pins,
with a minimum of 0, a driver like sg13g2_buf_2 and 15 fF of load. Sign-off
counts each from the clock arrival at the register nearest the mean, with
the sg13g2_buf_2 driver on the clock pin as well, and takes that arrival
afresh at every corner. The hand-off SDCs give the same budgets as numbers
against the clock ports, from the arrival at that register at the corner
where each side of the check matters:

- a setup budget (``-max``) moves by the late arrival at the slow corner,
  added on inputs and taken off outputs;
- a hold budget (``-min``) moves by the early arrival at the fast corner,
  in the same way.

The arrivals follow the layout, and ``make handoff`` takes them afresh from
each layout's final extraction with the committed SDCs. Two builds of the
115 MHz block give:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Layout and build
     - clk late, slow
     - pclk late, slow
     - clk early, fast
     - pclk early, fast
   * - Revision 3, final layout of release 1.3, unchanged in the views
       of release 1.7
     - 1.803 ns
     - 0.639 ns
     - 0.702 ns
     - 0.250 ns
   * - Release 1.0, closing layout, in the run record Hand-off build
       (commit ``09ef2dd``)
     - 1.983 ns
     - 0.674 ns
     - 0.752 ns
     - 0.263 ns

Release 1.1's RTL, changed for the rebuild rate, went through the whole
flow again, so its clock tree is new. Revision 2, the spare layout and
revision 3 are ECOs on that layout, and their clk arrivals read release
1.1's, 1.803 ns late and 0.702 ns early. The 1.983 ns of release 1.0 is in
no layout of the current mask set.

With revision 3's arrivals the host input budget of 3.9 ns reads ``-max
5.703`` and ``-min 0.702`` against ``clk``, and the compressed output budget
of 4.3 ns reads ``-max 2.497`` and ``-min -0.702``. In the Hand-off build
the port paths timed within 1 ps of the committed SDCs in setup at the slow
corner and in hold at the fast corner, in both modes. At the other corner
of each check the arrival differs, and the SDCs misstate the budget by the
difference. Timed with them at the slow corner, input hold read 1.04 ns
short and output hold 0.55 ns long, and at the fast corner input setup read
1.15 ns short and output setup as much long. Those checks are to be taken
from the timing models, whose arcs hold the tree of each corner.

Resets
------

Both resets are active low, asserted asynchronously and released inside the
block through two-flop synchronizers, so the top can drive them from any
source. ``rst_n`` must stay low for at least 8 clk cycles and ``presetn``
for at least 4 pclk cycles, with the clock running.

- ``rst_n`` alone returns the whole core to idle: no dataset is open, the
  host and readback ports are not ready, ``comp_tvalid`` is low and the
  sticky errors clear. The APB side sees ``rst_n`` fall by the third rising
  edge of ``pclk`` after it and rise by the fifth. While it sees the core in
  reset, it answers every access to a core register with ``apb_pslverr``
  and drops a command that waits for the core.
- ``presetn`` alone clears the APB registers (``IRQ_ENABLE`` and pending
  commands) and drives ``apb_irq`` low. The core finishes its dataset, and
  ``IRQ_STATUS`` and ``ERROR`` survive. A command that the core has already
  taken is not pending, so a waiting ``FLUSH`` or ``FILE_MARK`` still enters
  the stream.
- No port accepts a transfer while the logic behind it is in reset.

``test_mode`` takes the synchronizers out, so in test both resets act
straight from their pins.

Scan
----

The block has full scan with eight chains, stitched by location in bands
across the core. A chain never crosses clocks, and none ends on the first
stage of a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Clock
     - Flops in each
   * - 0 to 6
     - ``clk``
     - 963
   * - 7
     - ``pclk``
     - 201

These are release 1.1's lengths. Revision 2 adds six scan flops on clk and
one on pclk, each on a chain of its own clock.

In scan shift ``scan_en`` and ``test_mode`` are both 1, both clocks run at
25 MHz, and the three clock gates are open. In function both are 0. The SDCs
hold the two by case analysis, so they are not timed: the top sets them
before the clocks run in each mode. In shift every port, the scan ports
included, has a budget of 10 ns, a quarter of the period, from the mean
clock arrival, and the hand-off shift SDC gives it against the clock ports
as above (``scan_in`` ``-max 11.803``, ``-min 0.702`` against ``clk`` in
revision 3's views).
The resets are bounded at 20 ns from their pins in shift.

Layout
------

The kit's density deck, run on the closing GDS, passes every rule but the
global minimum of Metal2, which reads 33.66% against 35%. The block's own
fill takes shapes down to 1 um on Metal1 to Metal4, and the windowed fill
rules pass. A global rule is judged over the whole die, so the chip's fill
outside the block must bring Metal2 up to the minimum, about 1.3 points of
the block's area. The SRAM layouts read 40% to 46% on Metal2 to Metal4
inside their outlines.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - Block (%)
     - Outside the SRAMs (%)
     - Limits (%)
   * - Metal1
     - 39.47
     - 50.3
     - 35 to 60
   * - Metal2
     - 33.66
     - 29.7
     - 35 to 60
   * - Metal3
     - 35.94
     - 29.8
     - 35 to 60
   * - Metal4
     - 44.80
     - 44.0
     - 35 to 60
   * - Metal5
     - 36.59
     - 30.0
     - 35 to 60
   * - TopMetal1
     - 35.50
     - 36.6
     - 25 to 70
   * - TopMetal2
     - 35.82
     - 35.7
     - 25 to 70

The flow and sign-off time the block without its metal fill. The fill is
placed in the last layout stage as floating shapes, 301,622 of them on
Metal1 to TopMetal2, and is written to the final DEF as fill and from there
into the GDS. Both extract that DEF with OpenRCX, which builds its model
from the nets' wires and the supply straps and passes over the fill, so
the SPEF files and the timing models leave it out as well. The final DEF
with its fill and the same DEF without it extract to the same SPEF.

We measured the fill's effect once, with every fill shape tied to ground,
which gives the most capacitance the fill can add (run record Metal fill and
timing). The wire capacitance of the signal nets rose by 11% in total and by
9% on the median net. In the flow's last timing the worst setup slack at the
slow corner fell by 0.135 ns, on the same ``rdbk_tvalid`` path, and the
worst hold slack at the fast corner by 4 ps. Release 1.0 signed off with
+1.173 ns of setup slack at the slow corner and +0.101 ns of hold slack at
the fast corner, so about +1.04 ns and +0.097 ns remain with grounded fill.
Floating fill adds less. Long wires lose most: the hash bank position
paths lost up to 0.35 ns and the APB read data up to 0.53 ns, and they keep
at least +1.30 ns and +2.72 ns.

Whole sign-off runs leave the kit's extra DRC rules out. They last ran, and
passed, on the closing GDS of commit ``a90a384`` with its metal fill, in the
drc check alone. That check takes the SRAMs as black boxes, and the kit's
SRAM layouts hold empty bit-cell placeholders.

The abstract carries antenna figures on its signal pins: the gate area
behind each input that the block reads, the diffusion area behind each
output, and the partial metal and cut areas of the block's own wiring with
their cumulative ratios. The top's antenna check can take the block's side
of each net from them.

Timing models
-------------

- The models are written in the functional mode only. Scan shift is timed
  with the shift SDC.
- The setup and hold arcs hold the block's 5% derates, and the
  clock-to-output arcs are not derated. With the top's own 5% derates on
  cells the models time every compared arc within 6 ps of the flat block.
  Without derates their setup and hold arcs are up to 0.32 ns pessimistic.
- The clock-crossing bounds between clk and pclk (8 ns in both modes) run
  between registers inside the block and have no arc in the models. Their
  slack is the block's own, met in sign-off.
- The reset bounds from ``rst_n`` and ``presetn`` (4 ns in function, 20 ns
  in shift) are not in the models either. Each model holds a setup arc from
  the reset pin to its clock instead, the recovery check of its
  synchronizer, and no hold arc.
- Inputs are characterized with ideal edges at the pins, and outputs over a
  table of loads.
- The models and the SPEF views leave out the metal fill (see Layout). With
  the fill grounded, the stream port paths lost up to 0.16 ns of setup
  slack at the slow corner and the APB and scan port paths up to 0.48 ns,
  and no port path lost more than 4 ps of hold slack at the fast corner.

Revision 5
----------

Revision 5 is revision 3's function with the mends of revisions 4 and 5
(block specification, Revisions 4 and 5), laid out afresh at 115 MHz for a
new mask set with the 130 MHz grade's stages: planned reset trees, spare
rooms and the spare stage. Its views are built from ``build/rev5_spare``
and sign off with ``signoff/hebe_hre_rev5.toml``. Revision 3's ECO layout,
the layout of the current mask set, keeps the four faults.

Figures are from the views of release 1.8. The port paths and the SRAM
clock pins are the flow's last timing on the final layout
(``port_paths_slow.txt`` and the functional timing logs under
``build/rev5_spare/final``), and the power is from the sign-off run of
``make signoff`` on a clean clone of ``fdb33f8`` pulled to ``73a7adf``.
Revision 3's figures are those of its own views and final layout, whose
DEF is release 1.3's.

These are the same as in revision 3:

- the outline, 1,863.84 by 1,349.46 um, and every port and pin, its layer,
  place and order, which sign-off's frozen check holds to revision 3's
  final DEF;
- the power pins on TopMetal1 and TopMetal2 (the two views'
  ``power_pins.csv`` are the same);
- the clocks and their periods, the port budgets in ns, the resets and
  their behaviour, the scan chains' ports and the cell list.

These differ:

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Item
     - Revision 3
     - Revision 5
   * - Function
     - Short records against a slow output can lose a ``comp_tlast`` and
       leave the host port closed. An aborted rebuild can set
       ``ERROR.AFTER_N``. A start withdraws a word on offer at the
       compressed port. A start in the first cycle of an append's open
       host port leaves that append's readback waiting at the port.
       ``ID`` reads 0x48524503.
     - The output credit counts ten pairs in flight. The rebuild decoder
       keeps its own copy of N. A word on offer at the compressed port when
       a start comes stays there until ``comp_tready`` takes it, as
       AXI4-Stream requires. A start aborts an append's rebuild from the
       first cycle of its open host port. ``ID`` reads 0x48524505.
   * - Late clk arrival at the port registers, slow corner
     - 1.803 ns (``-max 5.703`` on host inputs)
     - 2.010 ns (``-max 5.910`` on host inputs, ``-max 2.290`` on the
       compressed outputs)
   * - Early clk arrival, fast corner
     - 0.702 ns (``-min 0.702`` on host inputs)
     - 0.791 ns (``-min 0.791`` on host inputs)
   * - pclk arrival, late and early
     - 0.639 ns, 0.250 ns
     - 0.671 ns, 0.262 ns (``-max 10.671`` and ``-min 0.262`` on APB
       inputs)
   * - SRAM clock pins ahead of the registers, slow and fast
     - 0.89 to 1.08 ns, 0.29 to 0.43 ns
     - 1.00 to 1.25 ns, 0.33 to 0.52 ns
   * - Worst stream port path, slow corner
     - ``comp_tready`` +1.258 ns
     - ``rdbk_tvalid`` +1.481 ns, ``comp_tready`` +1.783 ns
   * - Timing model
     - timed at 8.696 ns, the block's slack at the slow corner +1.225 ns,
       hold at the fast corner +0.105 ns
     - timed at 8.696 ns, the block's slack at the slow corner +1.277 ns,
       hold at the fast corner +0.085 ns
   * - Power, workload at the typical corner
     - 69.35 mW (SRAMs 26.70 mW, clock network 9.87 mW)
     - 69.44 mW (SRAMs 26.69 mW, clock network 9.96 mW)
   * - Reset trees
     - repair's buffering, up to 21 buffers in series
     - planned trees of ``sg13g2_buf_16``, 5 (core) and 3 (APB) levels,
       4 to 5 buffers in series on the core reset. ``rst_n`` drives one
       ``sg13g2_buf_2`` (``reset_core_input``) in front of the core
       reset's synchronizer.
   * - Layout, abstract obstructions and SPEF views
     - the spare layout's, with revision 3's patch on Metal1 to Metal3
     - its own placement, routing and spare clusters
   * - Spare list
     - ``build/rev3/handoff/spare_cells.csv``
     - ``build/rev5_spare/handoff/spare_cells.csv``, 665 spare and tie
       cells in the same 35 clusters as revision 3's

The clocks reach the port registers 0.207 ns later at the slow corner than
in revision 3 and 0.089 ns later at the fast corner. The hand-off SDCs
count the same budgets in ns from these arrivals, so the formatter's side
of every port is unchanged, and a top that balances its tree to the
block's arrival, as the timing models give it, sees the same budgets. In
shift the ``scan_in`` budget reads ``-max 12.010`` and ``-min 0.791``
against ``clk``. Over all port registers at the slow corner, clk arrives
between 1.779 and 2.112 ns (232 registers) and pclk between 0.602 and
0.679 ns (83 registers), by the clock arrival check on the final layout.
The views' fast hold reads 16 ps under sign-off's (+0.101 ns), which a top
keeps as margin.

130 MHz grade
-------------

The 130 MHz grade is revision 5's function laid out afresh with a 7.692 ns
core clock, so a chip floorplan takes either grade. Its views are built
from ``build/g130_spare`` and sign off with ``signoff/hebe_hre_130.toml``.

These are the same as in revision 3:

- the outline, 1,863.84 by 1,349.46 um, and every pin, its layer, place
  and order, which sign-off's frozen check holds to revision 3's final
  DEF;
- the power pins on TopMetal1 and TopMetal2 (the two views'
  ``power_pins.csv`` are the same), the resets, the scan chains' ports and
  the cell list.

These differ:

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Item
     - Revision 3
     - 130 MHz grade
   * - Function
     - revision 3's, ``ID`` 0x48524503
     - revision 5's with its benches (see Revision 5), ``ID`` 0x48524505
   * - ``clk``
     - 8.696 ns (115 MHz)
     - 7.692 ns (130 MHz), and ``pclk`` stays 20 ns
   * - Clock-crossing bound between clk and pclk
     - 8.0 ns
     - 7.4 ns, below the clk period
   * - Late clk arrival at the port registers, slow corner
     - 1.803 ns (``-max 5.703`` on host inputs)
     - 1.874 ns, so the hand-off SDC's host input budget reads
       ``-max 5.774``
   * - Early clk arrival, fast corner
     - 0.702 ns (``-min 0.702`` on host inputs)
     - 0.723 ns (``-min 0.723`` on host inputs)
   * - pclk arrival, late and early
     - 0.639 ns, 0.250 ns
     - 0.648 ns, 0.254 ns
   * - SRAM clock pins ahead of the registers, slow and fast
     - 0.89 to 1.08 ns, 0.29 to 0.43 ns
     - 0.99 to 1.14 ns, 0.34 to 0.45 ns
   * - Worst stream port path, slow corner
     - ``comp_tready`` +1.258 ns at 8.696 ns
     - ``rdbk_tvalid`` +0.562 ns, ``comp_tready`` +0.902 ns,
       ``host_tvalid`` +1.055 ns
   * - Timing models
     - timed at 8.696 ns
     - timed at 7.692 ns, the block's slack at the slow corner +0.275 ns,
       hold at the fast corner +0.090 ns
   * - Power, workload at the typical corner
     - 69.35 mW
     - 78.51 mW, with the workload run at 7.692 ns
   * - Reset trees
     - repair's buffering, up to 21 buffers in series
     - planned trees of ``sg13g2_buf_16``, 5 (core) and 3 (APB) levels,
       4 to 5 buffers in series on the core reset

The grade's figures are from the views of release 1.8, its port paths and
SRAM clock pins from the flow's last timing on its final layout
(``build/g130_spare/final``), and its power from the sign-off run of
``make signoff`` on a clean clone of ``fdb33f8`` pulled to ``73a7adf``.
Revision 3's figures are those of its own views and final layout, as in
Revision 5.

The port budgets are the same in ns in both grades, so the formatter's side
of every port is unchanged, and the block's side has 1.004 ns less for the
same budget. The grade's layout, placement, routing and spare clusters are
its own, so the abstract's obstructions and the SPEF views are not
revision 3's. ``build/g130_spare/handoff/spare_cells.csv`` lists its 665
spare and tie cells, in the same 35 clusters as revision 3's.

Low-power layout
----------------

Figures are from the views of release 1.8, and the power from the sign-off
run of ``make signoff`` on a clean clone of ``fdb33f8`` pulled to
``73a7adf``. Revision 3's figures are those of its own views and final
layout, as in Revision 5, and its clock arrivals are the same measure as
the low-power layout's.

The low-power layout is revision 5's function laid out afresh at 115 MHz
with register clock gates, for a new mask set. Its views are built from
``build/lp_spare`` and sign off with ``signoff/hebe_hre_lp.toml``.
Revision 3's ECO layout stays the layout of the current mask set.

These are the same as in revision 3's ECO layout:

- the outline, 1,863.84 by 1,349.46 um, and every pin, its layer, place and
  order, which sign-off's frozen check holds to revision 3's final DEF;
- the clocks and their periods, the port budgets, the power pins on
  TopMetal1 and TopMetal2 (the two views' ``power_pins.csv`` are the same),
  the resets, the scan chains' ports and the cell list.

The function at every port, cycle for cycle, the registers, the register
map and ``ID`` (0x48524505) are revision 5's, so software cannot tell the
low-power layout from revision 5.

These differ:

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Item
     - Revision 3
     - Low-power layout
   * - Function
     - revision 3's, ``ID`` 0x48524503
     - revision 5's (see Revision 5), ``ID`` 0x48524505
   * - Power, workload at the typical corner
     - 69.35 mW (SRAMs 26.70 mW, clock network 9.87 mW)
     - 55.25 mW (SRAMs 20.53 mW, clock network 7.50 mW)
   * - Clock gates
     - the three coarse gates
     - the three coarse gates and 47 register gates
       (``sg13g2_slgcp_1``) below them or on the free clocks, over 1,409
       flops, each with ``scan_en`` on its test enable
   * - Clock tree
     - ``sg13g2_buf_2`` to ``buf_16``, clusters up to 60 um
     - ``sg13g2_buf_2`` and ``buf_4``, clusters up to 100 um, a tree of 1
       to 4 levels below each register gate, and the SRAM branch as in
       revision 3
   * - Hash SRAM enables
     - REN or WEN high on idle ports
     - REN and WEN low whenever MEN is low
   * - Reset trees
     - repair's buffering, up to 21 buffers in series
     - planned trees of ``sg13g2_buf_16``, 5 (core) and 3 (APB) levels,
       4 to 5 buffers in series on the core reset
   * - Late clk arrival at the port registers, slow corner
     - 1.803 ns, so the hand-off SDC's host input budget reads
       ``-max 5.703``
     - 3.369 ns (``-max 7.269``)
   * - Early clk arrival, fast corner
     - 0.702 ns (``-min 0.702`` on host inputs)
     - 1.190 ns (``-min 1.190``)
   * - pclk arrival, late and early
     - 0.639 ns, 0.250 ns
     - 1.207 ns, 0.435 ns
   * - Timing model
     - timed at 8.696 ns, the block's slack at the slow corner +1.225 ns,
       hold at the fast corner +0.105 ns
     - timed at 8.696 ns, the block's slack at the slow corner +0.995 ns,
       hold at the fast corner +0.088 ns

The tree of ``sg13g2_buf_2`` and ``buf_4`` takes more levels across the
die, so the clocks reach the port registers about 1.7 ns later at the slow
corner than in revision 3. The port budgets count from that arrival, as
in every layout, so a top that balances its tree to the block's arrival,
as the timing models give it, sees the same budgets, and one that does not
must allow for the later arrival. The SRAM clock pins stay on their early
branch from the clock port.

In scan shift every register gate is open, as the coarse gates are, since
``scan_en`` drives their test enables. The chains keep their eight ports,
and their order follows this layout's placement. The layout, placement,
routing and spare clusters are its own, so the abstract's obstructions and
the SPEF views are not revision 3's.
``build/lp_spare/handoff/spare_cells.csv`` lists its 665 spare and tie
cells, in the same 35 clusters as revision 3's.

Compact layout
--------------

Figures are from the views of release 1.8, and the power from the sign-off
run of ``make signoff`` on a clean clone of ``fdb33f8`` pulled to
``73a7adf``. Arrivals are the
hand-off SDC's, at the register nearest the mean clock arrival, as in Port
budgets.

The compact layout is the low-power layout's function and synthesis laid
out on an outline of its own, for a chip floorplan that takes a smaller
block. The outline was cut for 56% starting utilization, and revision 5's
larger function starts at 56.48% on it (``signoff/pending``). Its views
are built from ``build/compact_spare`` and sign off with
``signoff/hebe_hre_compact.toml``. The low-power layout on revision 3's
outline stays released.

These are the same as in the low-power layout:

- the function at every port, cycle for cycle, the registers, the register
  map and ``ID`` (0x48524505), and the synthesized netlist;
- the ports, and the edge and order of every pin, which sign-off's frozen
  check holds to revision 3's final DEF;
- the pin layers (Metal2 on the north and south edges, Metal3 on the west
  and east), pin shapes and pitch, the supply layers (TopMetal1 and
  TopMetal2), the clocks and their periods, the port budgets, the resets,
  the scan ports and the cell list;
- the 47 register clock gates, the coarse gates and the SRAM clock branch.

These differ:

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Item
     - Low-power layout
     - Compact layout
   * - Outline
     - 1,863.84 x 1,349.46 um, 2,515,178 um2
     - 1,868.16 x 1,307.88 um, 2,443,329 um2
   * - Signal pin positions
     - revision 3's
     - host and south pins 1.92 um east; APB pins, ``pclk`` and
       ``presetn`` 14.70 um lower (691.32 to 761.04 um); scan pins and
       ``test_mode`` scaled into the lower south channel (252.84 to
       521.64 um); north and east pins on the new edges
   * - Power pins (``power_pins.csv`` beside the LEF)
     - TopMetal2 stripes across the die, 19 VDD and 20 VSS, 3.66 to
       1,860.18 um; TopMetal1 stripes 26 VDD and 26 VSS, 6.18 to 1,343.28
       um
     - TopMetal2 stripes at the same heights, 19 VDD and 19 VSS (the top
       VSS stripe at 1,320.38 um is gone), 3.66 to 1,864.50 um; TopMetal1
       stripes at the same x, 26 VDD and 26 VSS, 6.18 to 1,301.70 um
   * - Abstract
     - its own placement and routing obstructions
     - its own, on the new outline
   * - Clock tree
     - ``sg13g2_buf_2`` and ``buf_4``, 20 levels from the clk pin
     - a trunk of ``sg13g2_buf_8`` and ``buf_16`` to the gates and
       cluster roots, ``buf_2`` and ``buf_4`` at the leaves, 11 levels
   * - Late clk arrival at the port registers, slow corner
     - 3.369 ns (``-max 7.269`` on host inputs)
     - 1.976 ns (``-max 5.876``)
   * - Early clk arrival, fast corner
     - 1.190 ns
     - 0.769 ns
   * - pclk arrival, late and early
     - 1.207 ns, 0.435 ns
     - 1.048 ns, 0.407 ns
   * - Power, workload at the typical corner
     - 55.25 mW (clock network 7.50 mW)
     - 56.00 mW (clock network 7.92 mW)
   * - Timing model
     - the block's slack at the slow corner +0.995 ns, hold at the fast
       corner +0.088 ns
     - the block's slack at the slow corner +0.936 ns, hold at the fast
       corner +0.086 ns

The clk arrival is near revision 5's 2.010 ns, so a top balances about
1.4 ns less against the block than with the low-power layout. Its leaf
buffers behind the latest readback port registers are ``sg13g2_buf_8``
(the electrical stage's arrival repair). pclk's arrival is 0.41 ns later
than revision 3's 0.639 ns, because the register gates on the APB side add
a gate and two buffer levels below it. Its latest arrival at an APB port
register is 1.061 ns at the slow corner
(clock arrival check on the final layout), so the goal of 0.8 ns is not
met (``signoff/pending``). A top that kept the
low-power layout's straps must move them to the listed supply pins; the
TopMetal2 stripes keep their heights and pitch from the bottom edge, so
straps that follow the pitch land on them. The spare list
``build/compact_spare/handoff/spare_cells.csv`` names the 665 spare and tie
cells in the plan's 35 clusters, whose port areas follow the new columns
and channels.

Cell list
---------

The top must apply the same excluded cells as the block: four-input NAND
and NOR, AND-OR and OR-AND of five or more inputs, the delay cells and the
plain latches. ``flow/dont_use.tcl`` builds the list from the installed
Liberty, and the views hold the script and its list for this build
(``sg13g2_a221oi_1``, ``sg13g2_dlhq_1``, ``sg13g2_dlhr_1``,
``sg13g2_dlhrq_1``, ``sg13g2_dllr_1``, ``sg13g2_dllrq_1``,
``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``,
``sg13g2_dlygate4sd3_1``, ``sg13g2_nand4_1``, ``sg13g2_nor4_1`` and
``sg13g2_nor4_2``). Integrated clock gates, scan
flops, tie, fill and decap cells stay.
