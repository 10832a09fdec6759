Physical plan
=============

The slice is hardened once and placed four times in the top. This page derives
the outlines, the memory and port timing budgets, the clock structure and the
power grid from the specification's targets. Figures that come from a layout
run name that run; the run records are in ``runs/``.

Slice floorplan
---------------

The three macros of a slice take 393,385 um2:

.. list-table::
   :header-rows: 1

   * - Instance
     - Size (um)
     - Area (um2)
     - Place
     - Orientation
   * - ``u_bank_a``
     - 784.48 x 191.34
     - 150,102
     - south-west corner
     - MX, pins up
   * - ``u_bank_b``
     - 784.48 x 191.34
     - 150,102
     - north-west corner
     - R0, pins down
   * - ``u_coef``
     - 784.48 x 118.78
     - 93,180
     - south-east corner
     - MX, pins up

All macro pins are on one long edge, with data spread over the full width and
address and controls at the centre, and the macros block Metal1 to Metal4. The
two banks face each other across a west band, which holds the corner-turn
writer, the read capture registers and the read control, and IQ enters that
band from the west edge. ``u_coef`` faces the processing region above it,
where the velocity estimator, the smoother and the lanes sit. Results leave on
the east edge at mid-height, and configuration, test, clock and reset pins sit
on the north edge east of ``u_bank_b``, nearest the top's logic. No signal has
to cross a macro.

Every pin of both levels is placed from a committed pin order file
(``flow/pid_slice/pin_order.txt``, ``flow/pid_top/pin_order.txt``), which
lists the ports in order along each edge with layer, offset, pitch and size.
The files were written once from the routed layouts of runs ``r18`` and
``t21`` by ``scripts/write_pin_order.py``, and the floorplan checks fail on any
pin that differs from them. The top's IQ pins sit level with the slices' own,
so a change to the slice's order needs the same change in the top's file.

Utilization counts cells and macros over the core, on the final placed
design. The south edge holds ``u_bank_a`` and ``u_coef`` side by side (1,569 um
plus a halo between them), which fixes the die width at 1,640 um (core
1,630.08 um); the height follows from the area.

The first outline was sized from the scan-inserted cell area plus 18% for the
clock tree and timing repair, as the plan estimated:

.. code-block:: text

   core area = (393,385 + 1.18 * 336,002) / 0.56 = 1,410,477 um2
   die       = 1,640 x 880.74 um

The routed slice on that outline (run ``r06``) grew by only 4.0% after
placement, to 349,591 um2 of cells, and reached 52.7%. The outline was then
sized from the routed figures:

.. code-block:: text

   core area   = (393,385 + 349,591) / 0.56 = 1,326,743 um2
   core height = 1,326,743 / 1,630.08 = 813.9 um -> 215 rows of 3.78 um = 812.70 um
   die         = 1,640 x (7.56 + 812.70 + 7.56) = 1,640 x 827.82 um

The floorplan check projects the placed cell area with the measured 4% growth
and holds it to 56% within 2 points; on the routed design it compares the area
as it is.

Top floorplan
-------------

The four slices are stacked on the west side of the top, ``u_slice0`` at the
south, all R0, so each slice's north pins open into the channel above it. The
top's logic, the skid buffers and the two reorder buffers form a column east
of the slices. The reorder buffers (416.64 x 191.34 um each) sit at the south
end of that column, ``u_reorder_a`` MX below ``u_reorder_b`` R0, with a band of
240 um between them for their pins, the logic at those pins and the result
port. Each skid buffer is held in a region of 85 x 230 um beside its slice's
result pins.

.. code-block:: text

   width  = 40 (west edge, IQ pins and the west strap) + 1,640 + 520 (east column) = 2,200 um
   height = 30 (south band) + 4 x 827.82 + 3 x 40 (channels) + 40 (north band)     = 3,501.28 um
   core   = die less 10 um on every side

The east column's width follows from the reorder buffers and the skid regions,
not from its cell area: the top's 5,091 cells take 202,880 um2, about 12% of
the column. Counting the slices and the reorder buffers as macros, the top's
utilization is 76.4% of the core (run ``t12``). The slices are placed on the
row grid, so each channel, measured by the floorplan check as the gap between
two slices' outlines, is 37.80 um against the limit of 40 um.

Memory timing budget
--------------------

At the slow corner the read path of ``u_bank_a`` and ``u_bank_b`` leaves:

.. code-block:: text

   8.51 ns period
   - 6.80 ns clock to output (6.48 ns plus the 5% derate)
   - 0.26 ns setup uncertainty
   - 0.30 ns scan flop setup
   = 1.15 ns for the wire to the capture register and clock skew

``A_DOUT`` therefore goes straight into a capture register placed at the pins.
``u_coef`` (5.22 ns) leaves 2.47 ns, and ``u_reorder_a`` and ``u_reorder_b``
(6.45 ns) 1.18 ns. The macros' inputs need up to 1.05 ns of hold at the slow
corner at a small clock slew and about 1.4 ns at a large one. Clocking each
macro about 0.5 ns ahead of the registers around it takes 0.5 ns off the hold
need and gives it to the read path.

Slice port budgets
------------------

Every slice port is registered on its own side, so each budget is the share of
the period that the path outside the slice takes. The top's budgets are the
specification's; the slice's follow from them and from the floorplan of the
top.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (ns)
     - Derivation
   * - ``iq_*``
     - 3.5 in and out
     - the top's 3.0 ns at its west edge plus 0.5 ns for its port buffer and
       the wire to the slice's west edge
   * - ``res_*``
     - 2.0 in and out
     - the top's skid registers stand beside the slice's east edge
   * - ``cfg_*``, ``ensemble_*``, ``bist_*``
     - 3.0 in and out
     - the top's logic lies in the channel and the east column, up to about
       1.5 mm of wire from the north pins
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - 23 in ``shift``
     - the top's 22 ns plus 1 ns of wire and buffering

Clocks
------

``clk`` enters each slice on its north edge. A trunk runs from the port to the
first level of clock gates at twice the default width and spacing on Metal4
and Metal5; the tree builder makes the tree below the gates. The macro clocks
branch off the trunk ahead of the register tree, so each macro is clocked
about 0.5 ns before its registers. ``pclk`` and ``tck`` exist only at the top.

Power grid
----------

A slice has Metal1 rails, Metal5 straps that cross the macros' Metal4 supply
pins, and TopMetal1 straps, which are its supply pins. The top adds TopMetal2
straps across the die, joined to the slices' TopMetal1, and takes its supply
from five taps a rail on TopMetal2: three on the north edge and two on the
south.

The vertical feed at the top runs in top-owned TopMetal1 straps, 10 um wide:
one pair along the west edge, eight pairs in the east column, and eight over the
slices. A slice has nothing on TopMetal1 but its own supply pins, 4 um wide
at a pitch of 50.4 um, so the straps over the slices are placed in the gaps
between those pins and run the full height of the die. They are also the
supply of the rows in the channels between the slices. Without them the
Metal1 rails of a channel are fed only from its ends, and a cell 700 um from
the east column saw a drop of about 11% in a drop analysis of the placed top.
Widening the east column's straps to 20 um instead was tried and overflowed
global routing, because their via stacks down to Metal1 block the routing
layers under them.

The TopMetal2 straps come in pairs of 10 um with 3 um between them, at a pitch
that puts the outer pairs at the north and south edges of the core. The taps
sit on those outer pairs:

.. list-table::
   :header-rows: 1

   * - Rail
     - North edge (x, y in um)
     - South edge (x, y in um)
   * - VDD
     - (440, 3477.74), (1100, 3477.74), (1760, 3477.74)
     - (660, 25.34), (1540, 25.34)
   * - VSS
     - (440, 3464.74), (1100, 3464.74), (1760, 3464.74)
     - (660, 12.34), (1540, 12.34)

The static drop limit is 2% at 1.25 times the peak workload's power. Drop
scales with current, so at the workload's own power the total is 1.6%, shared
as 0.6% in the slice and 1.0% at the top. The top's share is the larger
because its vertical feed over nearly 4 mm from taps on two edges dominates,
while each slice is covered by its own TopMetal1 pins.

Supply current density must stay under 70% of 0.6 times the technology LEF's
DC limit, which is 0.42 of that limit, in every wire and via at peak workload:

.. list-table::
   :header-rows: 1

   * - Layer
     - LEF limit
     - Derated limit (0.42)
   * - Metal1
     - 1 mA/um
     - 0.42 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
     - 0.84 mA/um
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.168 mA a cut
   * - TopVia1
     - 1.4 mA a cut
     - 0.588 mA a cut
   * - TopMetal1
     - 15 mA/um
     - 6.3 mA/um
   * - TopVia2
     - 10 mA a cut
     - 4.2 mA a cut
   * - TopMetal2
     - 16 mA/um
     - 6.72 mA/um

The binding places are the Via4 cuts onto the macros' Metal4 pins, the Metal1
rails and the TopVia2 cuts at the taps.

Fill and density
----------------

Both levels carry the kit's dummy fill, drawn by ``scripts/fill.py`` into the
routed GDS after the final stage, as plain boxes on the filler datatypes in the
level's own top cell. The database, the netlist and the extraction hold no
fill: timing is signed off without its coupling. The kit's density rules run
in the top's sign-off, over the whole die with the slices merged, and they ran
once on the slice alone (run ``r17``).

* Fill boxes keep to the kit's filler rules: Activ 1.2 to 4.9 um at 0.42 um
  spacing, GatPoly 0.7 to 5 um at 0.8 um, Metal1 to Metal5 1 to 5 um at
  0.42 um, TopMetal1 and TopMetal2 5 to 10 um at 3 um, with the rules'
  spacings to drawn shapes, NWell, Cont and the like.
* No fill is drawn inside an SRAM, on any layer, or within 1 um of one
  (3 um on the top metals, which also keep clear of the slices' SRAMs).
* Activ and GatPoly fill stays off every cell's outline. The rows are full of
  fill cells, so in the slice the front-end fill goes only into the macro
  halos and the core's edge; GatPoly finds almost no room beside the Activ
  fill, and the slice's own poly already stands at 23.9%.
* At the top, Metal1 to Metal5, Activ and GatPoly fill is drawn in the top's
  own areas, 1 um clear of the slices; TopMetal1 and TopMetal2 fill covers the
  whole die, 3 um clear of the slices' TopMetal1 pins and of the top's straps.
* Both rails have their taps at the same x on each edge, so the inner taps
  (VSS on the north edge, VDD on the south) can be reached only on TopMetal1
  under the outer strap. TopMetal1 and TopMetal2 fill keeps 3 um clear of the
  band from each tap to the die edge, and ``make tap-access`` checks on the
  filled GDS that each tap keeps at least 5 um of free width there.
* The top's rows east of the slices and in the channels are mostly empty, and
  the fill cells there carry less Activ than the global minimum asks for. After
  routing, the fill cells more than 5 um from any other cell are taken out
  where they stand in runs of at least 5 um along a row
  (``flow/pid_top/thin_fillers.tcl``, 355,462 of 453,669), and the GDS fill
  draws Activ and metal fill in their place. The rows' Metal1 rails stay. A
  shorter run stays, since a gap of one site between two NWells breaks NW.b
  (run ``t20``).

Density of each layer in % of the die, from sign-off's density run (rules
AFil.g, GFil.g, M1.j to M5.k, TM1.c to TM2.d; every 800 x 800 um window is also
held to AFil.g2 and g3 and MnFil.h and k):

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit's global range
     - ``pid_slice`` alone (``r17``)
     - ``pid_top`` (``t25``, release 1.0)
   * - Activ
     - 35 to 55
     - 35.33
     - 43.36
   * - GatPoly
     - at least 15
     - 23.87
     - 18.73
   * - Metal1
     - 35 to 60
     - 41.66
     - 42.37
   * - Metal2
     - 35 to 60
     - 41.38
     - 45.99
   * - Metal3
     - 35 to 60
     - 42.99
     - 47.55
   * - Metal4
     - 35 to 60
     - 47.93
     - 50.54
   * - Metal5
     - 35 to 60
     - 38.03
     - 44.62
   * - TopMetal1
     - 25 to 70
     - 15.61 (not met)
     - 44.28
   * - TopMetal2
     - 25 to 70
     - 0.00 (not met)
     - 49.02

The slice cannot meet TM1.c and TM2.c by itself: its TopMetal1 is its supply
pins, and TopMetal1 and TopMetal2 over it belong to the top's grid, which lays
its straps in the gaps between those pins and crosses the slice with
TopMetal2 at a pitch that does not repeat from slice to slice. Both rules are
met at the top, where the slices' layouts are merged with the top's straps and
fill. The slice's sign-off therefore leaves the density rules to the top's
run: with them on, the slice is open on those two rules (``r17``), and an open
slice leaves the top open through its check of the hardened block. Every
800 um window over the slices is judged in the top's run. Activ is the
tightest figure in the slice, 0.33 points over the minimum, as its free area
is only the halos and the core's edge.
