Metal fill and timing
=====================

The last layout stage places floating metal fill on every metal layer, and
the flow's last timing and sign-off then extract the final DEF with OpenRCX.
We checked whether the fill reaches that extraction and measured its effect
on timing once, on the release layout rebuilt with ``make final`` (1.4
minutes from an empty build folder). The rebuild gave the flow's closing
figures of the record Closure at 115 MHz: +1.175 ns setup at the slow
corner and +0.099 ns hold at the fast corner in the functional mode.

Where the fill goes
-------------------

``flow/finish.tcl`` runs ``density_fill`` with the rules of
``flow/metal_fill.json`` after the filler cells. The shapes are kept in the
database as fill, on no net, and ``write_def`` puts them in the FILLS
section of the final DEF. ``flow/gds.py`` reads that DEF with KLayout, whose
layer map puts fill on datatype 22, and the GDS holds the same number of
shapes on each layer.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - Shapes
     - Area (um2)
     - Share of the die (%)
   * - Metal1
     - 35,581
     - 206,271
     - 8.2
   * - Metal2
     - 62,280
     - 274,617
     - 10.9
   * - Metal3
     - 44,271
     - 230,941
     - 9.2
   * - Metal4
     - 70,214
     - 528,101
     - 21.0
   * - Metal5
     - 60,356
     - 603,560
     - 24.0
   * - TopMetal1
     - 14,500
     - 725,000
     - 28.8
   * - TopMetal2
     - 14,420
     - 721,000
     - 28.7

The extraction reads the same DEF, but OpenRCX builds its model from the
wires of the nets and the special wiring of the supply nets only. With the
FILLS section cut out of the final DEF, ``flow/extract.tcl`` wrote the same
three SPEF files line for line, apart from the date. The flow's last timing,
the hand-off SPEF and Liberty views and sign-off's slack check, which
extracts the same DEF with OpenRCX, therefore all time the layout without
its fill. This agrees with the record Closure at 115 MHz, where closing 4
and 5 differ only in their fill and gave the same figures.

Fill tied to ground
-------------------

To bring the fill into the extraction, a copy of the final DEF got one more
special net, ``FILL_GROUND`` with ``USE GROUND``, holding every fill shape
as a wire of shape FILLWIRE. OpenRCX takes supply wiring as context, and a
coupling to it counts as capacitance to ground. Read back, the net held
301,622 boxes, equal to the fill shapes. The copy was written by an OpenROAD
session that read the LEFs and the final DEF and ran:

.. code-block:: tcl

   set net [odb::dbNet_create $block FILL_GROUND]
   $net setSpecial
   $net setSigType GROUND
   set swire [odb::dbSWire_create $net ROUTED]
   foreach fill [$block getFills] {
       set rect [$fill getRect]
       odb::dbSBox_create $swire [$fill getTechLayer] \
           [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] FILLWIRE
   }
   write_def grounded.def

``flow/extract.tcl`` then ran unchanged with ``EXTRACT_DEF`` set to the
copy, in 24 s against 14 s, on 682,451 wires against 380,829. Each mode and
corner was timed with ``flow/final_timing.tcl`` as ``make final`` runs it,
with ``BUILD_DIR`` set to a folder holding the final database, the
excluded-cell list and the SPEF files of the case. The same was done with
the flow's own SPEF files, and it gave the logs of ``make final``.

Grounding a floating conductor can only raise the capacitance of the wires
around it, so fill tied to ground adds at least as much capacitance as the
real floating fill. The figures below bound the fill's effect from above.

Results
-------

The wire capacitance of the 48,859 signal nets went from 393 pF to 437 pF
at nominal (+11.3%). Per net the median rose by 9.0%, the 95th percentile
by 33% and the largest by 84%.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Mode, corner
     - Setup without fill (ns)
     - Setup, fill grounded (ns)
     - Difference
     - Hold without fill (ns)
     - Hold, fill grounded (ns)
     - Difference
   * - func, slow
     - +1.175
     - +1.040
     - -0.135
     - +0.293
     - +0.288
     - -0.005
   * - func, fast
     - +3.081
     - +3.061
     - -0.020
     - +0.099
     - +0.095
     - -0.004
   * - shift, slow
     - +5.613
     - +5.398
     - -0.215
     - +0.293
     - +0.288
     - -0.005
   * - shift, fast
     - +7.133
     - +7.059
     - -0.074
     - +0.099
     - +0.095
     - -0.004

The worst setup path stays the same, ``rdbk_tvalid`` into the
``rdbk_tready`` register. The clock's mean arrival, from which the input
budget counts, moved by +0.121 ns, the path from the pin by +0.128 ns and
the capture clock by +0.114 ns:

::

    without fill
                         1.983    1.983   clock network delay (propagated)
       0.005    0.035    0.014    5.497 ^ rdbk_tvalid (in)
                                  8.713   data arrival time
                         1.781   10.477   clock network delay (propagated)
                                  1.175   slack (MET)

    fill grounded
                         2.104    2.104   clock network delay (propagated)
       0.006    0.036    0.014    5.618 ^ rdbk_tvalid (in)
                                  8.962   data arrival time
                         1.895   10.591   clock network delay (propagated)
                                  1.040   slack (MET)

The other groups, compared endpoint by endpoint over the 300 worst of each
group in the functional mode at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Endpoints
     - Without fill (ns)
     - Fill grounded (ns)
     - Largest loss (ns)
   * - ``comp_tready`` into the skid entries
     - +1.415
     - +1.342
     - 0.091
   * - hash bank position (``u_hash.bank_pos``), now second
     - +1.613
     - +1.298
     - 0.348
   * - APB read data (``pclk``)
     - +3.205
     - +2.722
     - 0.528
   * - reset recovery
     - +3.010
     - +2.679
     - 0.331

Long wires lose most. In the shift mode the worst path is still the APB
write data crossing into clk, +5.613 ns to +5.398 ns. Hold at the fast
corner stays on ``host_tdata[26]`` into the beat register, and no endpoint
among the 300 worst there lost more than 9 ps of hold (18 ps at the slow
corner, where hold keeps +0.288 ns).

Release 1.0 signed off with +1.173 ns of setup at the slow corner and
+0.101 ns of hold at the fast corner, and the flow reads within 6 ps of
sign-off. With grounded fill that leaves about +1.04 ns and +0.097 ns, so
the release margins cover the fill.

Not checked
-----------

- The floating fill itself. Its effect lies between the two cases above.
- Coupling between signal nets through the fill. Neither the flow nor
  sign-off models crosstalk.
- Sign-off's slack check on the grounded extraction. Sign-off extracts on
  its own, and its figures above are the flow's differences added to the
  release figures.
- The DEF with the ground net served the extraction only and is not part of
  the build.
