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
two reorder buffers (416.64 x 191.34 um each) lie side by side in a band south
of ``u_slice0``, both MX with their pins up, ``u_reorder_b`` flush with the
slice's east edge and ``u_reorder_a`` west of it, 8 um apart. Their read
capture registers stand in the rows between their pins and the slice. A column
east of the slices holds the skid buffers, the top's logic and every wire that
runs north or south, and each skid buffer is held in a region of 85 x 230 um
beside its slice's result pins.

.. code-block:: text

   width  = 40 (west edge, IQ pins and the west strap) + 1,640 + 170 (east column) = 1,850 um
   height = 260.82 (band) + 3 x 865.62 (slice pitch) + 827.82 + 43.78 (north band)   = 3,729.28 um
   band   = 11.34 (core edge, on a row) + 191.34 (buffers) + 58.14 (rows to u_slice0)
   core   = die less 10 um on every side, snapped to the rows and sites

The die is 6,899,168 um2, 10.4% under release 1.0's 2,200 x 3,501.28 um
(7,702,800 um2), against the target of at most 6,900,000 um2. The north band
is one row taller than in run ``t35`` (40 um), because the trunk of ``clk`` to
``u_slice3`` runs along it at twice the default spacing
between the via stacks of the TopMetal1 straps over the slices, and with 40 um
the router took 35 um of it down to Metal3 (run ``t35``), off the trunk's
layers.

The buffers stay flat in the band because turned R90 in the column they would
block it. A turned buffer with its halos is 199 um wide, so in a column of
about 200 um nothing passes it north to south, and each span between two skid
regions holds a channel mouth that a 424.64 um buffer with halos would cover.
Over a buffer only Metal5 is free, and it runs east to west, so a buffer also
gives no north to south route.

The column's width follows from its vertical routing demand at global route.
Only Metal2 and Metal4 run north to south there. ``scripts/column_demand.py``
counts the nets whose global routes cross each horizontal cut of the column on
those layers (``make column-demand``). In run ``t36`` the busiest cut is at
y = 2,350 um, beside ``u_skid2``: the results of ``u_slice3`` coming down to
the band, those of ``u_slice2`` at their skid buffer, and the configuration,
test and BIST nets of ``u_slice0`` and ``u_slice1`` going down from the
north:

.. code-block:: text

   y (um)  Metal2  Metal4  nets         y (um)  Metal2  Metal4  nets
    650.0      91     107   198         2150.0     173     249   422
   1150.0     115     161   276         2350.0     170     254   424
   1650.0     186     232   418         3150.0     142     194   336

The counts include the skid buffers' own local nets. A column of 160 um of
core holds 333 tracks a layer, and the one TopMetal1 pair at its east edge
closes about 42 of them on each layer through its via stacks to Metal1. The column
of 170 um (160 um of core) left global routing with 395 tracks of overflow in
total in run ``t36`` (93 in ``t35``), against 978 in release 1.0, and no gcell
above 100% of what detailed routing can fill; it routed with no violation. The band's rows are 58.14 um
tall because every wire to the buffers' pins, which are spread over their full
width, runs east to west along it: with 46.8 um there global routing
overflowed by 2,135 tracks, most of them along the band (run ``t28``), and
over the buffers no north to south layer lets those wires reach a Metal5 track
above them.

The top's logic is kept in the column by soft placement blockages over the
channels, the north band over the slices and the band west of the reorder
buffers. Left free, the placer spread the test access port and the reorder
logic over those rows, the skid buffers' registers were clocked 5.4 to 5.7 ns
after the port, and their paths to the reorder logic missed setup by 0.43 ns
at global route (run ``t29``). With the blockages the tree of ``clk`` reaches
its registers at 1.76 to 3.96 ns, the slices' clock pins included (run
``t30``). The blockages are soft, so the repair
buffers and the antenna diodes beside the slices' pins are still legalized
into them.

The 15 metal-programmable IDCODE bits stand in the column beside the TAP's
logic, as 15 pairs of tie cells locked in three rows of five from
(1,719.84, 2,199.96) um, one tie cell apart (``IDCODE_TIE_ORIGIN``). Each pair
is the bit's driver and an unconnected tie cell of the other value, edge to edge
(:doc:`Integration notes <integration>`, Metal-programmable IDCODE fields). The
drivers, the added cells and the bit nets are made dont_touch in the
floorplan step before its tie fanout repair, which would otherwise replace
each driver by new tie cells at its loads. The pairs are placed only after the
rows under the macros are cut, because a row that holds a placed cell is not
cut, and placed at the floorplan step the pairs kept three rows whole, whose
Metal1 rails then shorted to ``u_slice2`` four times at detailed routing.
Placement is sensitive to these few cells. In trials on release 1.1's slice
views, with the pairs at y = 2,050 to 2,200 um and placed at the floorplan
step, the placed top's setup ranged from -0.515 ns (at 2,150 um, on the core
reset's recovery paths to ``u_march_a``, under the placed bound of -0.43 ns)
to +0.300 ns. The origin of 2,200 um was chosen from those trials, not
derived. With the spares and the pairs placed after the row cut, the top of
run ``t40`` reads +0.325 ns at placement and +0.766 ns at sign-off.

Counting the slices and the reorder buffers as macros, the top's utilization
is 85.5% of the core (run ``t36``). The slices are placed on the row grid, so
each channel, measured by the floorplan check as the gap between two slices'
outlines, is 37.80 um against the limit of 40 um.

Pin plan
--------

Both levels place every pin from a pin plan written by hand
(``flow/pid_slice/pin_order.txt``, ``flow/pid_top/pin_order.txt``). Each row
gives an edge, a layer, the first pin's offset from the die's south-west
corner, one pitch and the pin size, then the ports in order, with buses as
``name[a:b]``. The floorplan checks fail on any pin that differs from the
plan and on any bus whose bits are not in order along one edge, and each was
seen to fail on a copy with one pin moved and on one with two bits swapped.

.. list-table::
   :header-rows: 1

   * - Level and edge
     - Layer and pitch
     - Order, rising offset
   * - slice west, from 218.82 um
     - Metal3, 4.2 um
     - ``iq_valid``, ``iq_ready``, ``iq_first``, ``iq_pol``,
       ``iq_line[0:1]``, ``iq_data[0:31]``
   * - slice east, from 288.96 um
     - Metal3, 4.2 um
     - ``res_power[0:31]``, ``res_velocity[0:7]``, ``res_cutoff[0:3]``,
       ``res_gate[0:6]``, ``res_line[0:1]``, ``res_ensemble[0:1]``,
       ``res_ready``, ``res_valid``
   * - slice north, from 944.16 um
     - Metal2, 4.8 um
     - ``bist_start``, ``bist_done``, ``bist_fail[0:2]``, ``ensemble_wait``,
       ``ensemble_start``
   * - slice north, at 977.76 um
     - Metal4
     - ``clk``
   * - slice north, from 982.56 um
     - Metal2, 4.8 um
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[0:1]``,
       ``scan_out[0:1]``, ``cfg_valid``, ``cfg_ready``, ``cfg_write``,
       ``cfg_addr[0:9]``, ``cfg_wdata[0:31]``, ``cfg_rvalid``, ``cfg_error``,
       ``cfg_rdata[0:31]``
   * - top west, four rows from 479.64, 1,345.26, 2,210.88 and 3,076.50 um
     - Metal3, 4.2 um
     - as the slice's west row, ``iqN_`` for ``u_sliceN``
   * - top east, from 60.06 um
     - Metal3, 4.2 um
     - ``m_axis_tdata[0:31]``, ``m_axis_tlast``, ``m_axis_tvalid``,
       ``m_axis_tready``
   * - top north, from 1,560 um
     - Metal4, 24 um
     - ``clk``, ``pclk``, ``tck``
   * - top north, from 1,624.32 um
     - Metal2, 1.92 um
     - ``scan_en``, ``scan_in[0:9]``, ``scan_out[0:9]``, ``rst_n``,
       ``presetn``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``,
       ``s_apb_paddr[0:15]``, ``s_apb_pwdata[0:31]``, ``s_apb_prdata[0:31]``,
       ``s_apb_psel``, ``s_apb_penable``, ``s_apb_pwrite``, ``s_apb_pready``,
       ``s_apb_pslverr``

Each slice row keeps about the span that the I/O placer gave it in release 1.0, so
the logic behind the pins did not move, and each control sits at the end of
its bus where the placer had put most of that interface's controls. Each top
IQ row is the slice's row moved up by its slice's place (260.82 + 865.62 x N
um), so every IQ pin of the top is level with its slice pin, which the top's
floorplan check also holds within 1 um.

Every pin is on a routing track: Metal2 and Metal4 pins on the 0.48 um grid in
x, Metal3 pins on the 0.42 um grid in y. The stream and slice rows are at ten
tracks a pin (4.2 um on Metal3, 4.8 um on Metal2), which leaves a router that
comes from outside room for a via stack beside each pin and a wire at twice
the default width, with the next pin's tracks free. The top's 113 north
signals are at four tracks a pin (1.92 um), so that all of them stand over the
east column, where their logic is; spread at ten tracks they took 540 um of
the north band, and the horizontal wires from the pins to the column
overflowed global routing there (run ``t27``). Four tracks still give each pin
its own track and one free track on either side of its via. The top's clocks
are 24 um apart on Metal4, as their trunks are routed at twice the default
width and spacing.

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

``clk`` enters each slice on its north edge. A trunk runs from the port
through the tree's buffers to every first clock gate, the three macro clock
gates included, at twice the default width and spacing. The rule covers
Metal2 to Metal5, and global routing keeps clock nets on Metal4 and Metal5, so
the trunk leaves them only to reach its pins. The nets below the gates are at
the default width. The macro clocks branch off the trunk ahead of the register
tree, so each macro is clocked about 0.5 ns before its registers. ``pclk`` and
``tck`` exist only at the top.

Power grid
----------

A slice has Metal1 rails, Metal5 straps that cross the macros' Metal4 supply
pins, and TopMetal1 straps, which are its supply pins. The top adds TopMetal2
straps across the die, joined to the slices' TopMetal1, and takes its supply
from five taps a rail on TopMetal2: three on the north edge and two on the
south.

The vertical feed at the top runs in top-owned TopMetal1 straps, 10 um wide:
one pair along the west edge, one pair at the east edge of the east column, and
eight over the slices, ten pairs in all against seventeen in release 1.0. A
slice has nothing on TopMetal1 but its own supply pins, 4 um wide at a pitch of
50.4 um, so the straps over the slices are placed in the gaps between those
pins and run the full height of the die, across the band of the reorder
buffers too, whose Metal5 straps they join. They are also the supply of the
rows in the channels between the slices. Without them the Metal1 rails of a
channel are fed only from its ends, and a cell 700 um from the east column saw
a drop of about 11% in a drop analysis of the placed top.

The east column of release 1.1 keeps one pair where release 1.0 had eight.
Each strap drops to the Metal1 rails through via stacks that close Metal2 and
Metal4 under its whole width, and those are the only layers that run north to
south in the column: three pairs cost it about 125 of its 333 tracks a layer,
and its global route overflowed by 6,451 tracks (run ``t27``). The one pair
stands at the column's east edge, so that the TopMetal2 straps reach past the
north tap at x = 1,760 um to a TopMetal1 strap; with the pair at the column's
west edge, pdngen ended the TopMetal2 straps there and the tap was left on a
piece joined to nothing (run ``t28``, PSM-0069). The drop against the top's
share with these ten pairs is given below.
Widening the east column's straps to 20 um instead was tried in release 1.0
and overflowed global routing, for the same reason.

The TopMetal2 straps come in pairs of 10 um, at a pitch that puts the outer
pairs at the north and south edges of the core. The grid lays the two straps
of a pair 3 um apart, and they run side by side across the whole die, while
the kit's layout rules (TopMetal2, rule TM2.bR) ask for 5.0 um beside a
TopMetal2 line wider than 5.0 um over a parallel run of more than 50 um. The
top's flow is locked, so the eco stage widens the pairs on the routed
database (``scripts/topmetal2_pairs.tcl``): in each of the 38 pairs it moves
the inner strap, the one farther from the nearer of the north and south
edges, 2 um away from its partner, with its TopVia2 cuts and the supply taps
on it, and it fails if a cut would leave the TopMetal1 strap or slice pin
under it, if a pair is still under 5.0 um apart, or if a tap then differs
from ``signoff/pid_top.taps.toml``. Every earlier layout of the top, up to run
``t53``, had the 3 um pairs, which break the rule along each pair. The
sign-off's DRC runs the kit's deck, this rule included, and did not show it:
that deck marks a narrow TopMetal2 line beside a wide one but not two wide
lines side by side. The top's sign-off now also runs the rule as an own deck
(``signoff/rules/topmetal2_wide.drc``, item ``own/topmetal2_wide/TM2.bR``)
that checks both (``runs/revision_3_topmetal2.rst``). TopMetal1 has no such rule, and its pairs keep 3 um. The
taps sit on the outer pairs. The chip's grid is planned on the taps' x, so
the settings give them as absolute positions (``TAPS_NORTH``, ``TAPS_SOUTH``),
the same on the narrower die of release 1.1 as in 1.0. The north taps' y
follows the die height, and the pair step moved the inner taps, VSS on the
north edge and VDD on the south, 2 um farther from their edge; the outer
taps, which a chip reaches on TopMetal2, did not move:

.. list-table::
   :header-rows: 1

   * - Rail
     - North edge (x, y in um)
     - South edge (x, y in um)
   * - VDD
     - (440, 3704.62), (1100, 3704.62), (1760, 3704.62)
     - (660, 27.34), (1540, 27.34)
   * - VSS
     - (440, 3689.62), (1100, 3689.62), (1760, 3689.62)
     - (660, 12.34), (1540, 12.34)

The top's floorplan check holds every tap to ``signoff/pid_top.taps.toml``:
the placed top with its inner taps 2 um nearer their edge, and the final top
as the file gives them (``check-floorplan-top-final``). It fails on a tap
moved in x (``check-floorplan-top-bad`` moves the VDD tap at x = 1,100 um by
10 um), and on the placed top's taps held to the file as final ones.

The static drop limit is 2% at 1.25 times the peak workload's power. Drop
scales with current, so at the workload's own power the total is 1.6%, shared
as 0.6% in the slice and 1.0% at the top. The top's share is the larger
because its vertical feed over nearly 4 mm from taps on two edges dominates,
while each slice is covered by its own TopMetal1 pins.

With ten TopMetal1 pairs, one of them in the east column, the top's drop in
the release run of 1.1 (``t38``, ``make ir-report``) is:

.. list-table::
   :header-rows: 1

   * - Rail
     - Peak workload
     - 1.25 times it
     - Top's share (1x / 1.25x)
     - Release 1.0 (1x / 1.25x, ``t25``)
   * - VDD
     - 0.635%
     - 0.794%
     - 1.0% / 1.25%
     - 0.401% / 0.501%
   * - VSS
     - 0.593%
     - 0.741%
     - 1.0% / 1.25%
     - 0.390% / 0.488%

The worst points are Metal1 rails of the column's rows at its west edge,
beside ``u_slice1`` (x = 1,684.32 um, y = 1,345.68 um on VDD and 1,719.90 um on
VSS), 150 um of rail from the column's one TopMetal1 pair. The drop grew from
release 1.0's with the straps taken out of the column, and it stays within
the top's share with 0.37 points to spare at the peak workload.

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
* The top's rows in the channels and the bands are mostly empty, and the fill
  cells there carry less Activ than the global minimum asks for. After
  routing, the fill cells more than 5 um from any other cell are taken out
  where they stand in runs of at least 5 um along a row
  (``flow/pid_top/thin_fillers.tcl``), and the GDS fill draws Activ and metal
  fill in their place. The rows' Metal1 rails stay. A shorter run stays, since
  a gap of one site between two NWells breaks NW.b (run ``t20``). An upright
  row and the flipped row above it share one NWell, so both lose their fill
  cells over the same intervals only, and a fill cell that straddles an
  interval's end is replaced by one-site cells outside it: where the two rows'
  runs ended one site apart, the NWell kept a step of under 0.62 um and NW.b
  failed (run ``t36``). In run ``t37`` 153,735 of 234,992 fill cells were taken
  out and 460 one-site cells put back.

Density of each layer in % of the die, from sign-off's density run (rules
AFil.g, GFil.g, M1.j to M5.k, TM1.c to TM2.d; every 800 x 800 um window is also
held to AFil.g2 and g3 and MnFil.h and k):

.. list-table::
   :header-rows: 1

   * - Layer
     - Kit's global range
     - ``pid_slice`` alone (``r17``)
     - ``pid_top`` (``t25``, release 1.0)
     - ``pid_top`` (``t38``, release 1.1)
     - ``pid_top`` (``t43``, release 1.2)
   * - Activ
     - 35 to 55
     - 35.33
     - 43.36
     - 39.47
     - 39.24
   * - GatPoly
     - at least 15
     - 23.87
     - 18.73
     - 20.61
     - 20.58
   * - Metal1
     - 35 to 60
     - 41.66
     - 42.37
     - 42.17
     - 42.09
   * - Metal2
     - 35 to 60
     - 41.38
     - 45.99
     - 43.71
     - 42.99
   * - Metal3
     - 35 to 60
     - 42.99
     - 47.55
     - 45.54
     - 45.25
   * - Metal4
     - 35 to 60
     - 47.93
     - 50.54
     - 48.62
     - 48.68
   * - Metal5
     - 35 to 60
     - 38.03
     - 44.62
     - 42.53
     - 42.30
   * - TopMetal1
     - 25 to 70
     - 15.61 (not met)
     - 44.28
     - 41.94
     - 41.94
   * - TopMetal2
     - 25 to 70
     - 0.00 (not met)
     - 49.02
     - 47.65
     - 47.65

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
is only the halos and the core's edge. The run was repeated with the density rules on
release 1.1's slice (``r24``, Activ 35.38%) and on release 1.2's (``r26``,
Activ 35.53%): in both only TM1.c and TM2.c fail.

Spare cells
-----------

Both levels carry clusters of spare cells in their base layers, so that a
later fix can be made in Metal1 to TopMetal2 alone. Every cluster holds the
same cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs held at
   * - ``sg13g2_sdfrbp_1``
     - 1
     - 0, ``RESET_B`` at 1
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_2``
     - 2 each
     - 0
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``,
       ``sg13g2_xor2_1``, ``sg13g2_buf_4``
     - 1 each
     - 0
   * - ``sg13g2_antennanp``
     - 2
     - pin left open
   * - ``sg13g2_tielo``
     - 4
     - drive the 26 inputs held at 0, 6 or 7 each
   * - ``sg13g2_tiehi``
     - 1
     - drives the flop's ``RESET_B``

A cluster takes 225 um2: 178 um2 of logic, 36 um2 of tie cells and 11 um2 of
diodes. The flop's reset is held high, so each cluster also carries a constant
one for a later change. Liberty limits every net to a fanout of 8, which sets
the four tie cells for the low inputs. Every input of a spare is on a tie net
of its own cluster and every output is open, so no spare is on a scan chain
or a clock tree. The scan flop lets a register added later be stitched into a
chain in metal.

The cells of cluster ``NN`` are named ``spare_NN_CELL_K`` (for example
``spare_07_nand2_1_1``) and its tie nets ``spare_NN_low_K`` and
``spare_NN_high_0``. The prefix, the mix, the grids and the expected number of
clusters are the ``SPARE_*`` settings of each level's ``config.mk``.

``flow/scripts/spares.tcl`` runs after global placement, before repair,
detailed placement and the tree. It drops every grid point that lies over no
row, which is every point in a macro or its halo, and stops unless the grid
gives the planned number of clusters. The cells are stacked in three rows
centred on the point and legalized by detailed placement. All spares but the
flops are set dont_touch, and so are the tie nets, so that repair neither
resizes, buffers nor removes them. The flops stay free, because a dont_touch
flop stops the tree builder (ODB-0370). At the top the spares are locked
after detailed placement (``flow/scripts/spare_lock.tcl``). The tree, the hold
repair and the diodes at the slices' pins are legalized later, and each pass
pushed free spares aside, until a cluster in a channel spanned 400 um.

Slice grid
~~~~~~~~~~

The slice's grid is 11 x 7 points at 150 x 129 um from (80, 15) um. The
points in the two banks, in ``u_coef`` and in their halos are dropped, which
leaves 52 clusters. On a full grid no cell is farther than half of each
pitch, 75 + 64.5 = 139.5 um, from a cluster. Beside a dropped point the
nearest cluster is farther. Clusters also settle a few microns off their
points, so the worst distance on the routed slice is 152.3 um (a capture
register of ``u_bank_b`` at (304.08, 610.47) um).

The tree builder answers small changes of the placement with quite different
trees, and the hold repair after it with up to 380 more buffers. The grid was
therefore chosen by its routed result among these, all placed and built to the
tree on the same netlist:

.. list-table::
   :header-rows: 1

   * - Grid (x y columns rows pitch_x pitch_y)
     - Clusters
     - Tree latency (ns)
     - Hold buffers at the tree
     - Routed result
   * - none (release 1.1)
     - 0
     - 1.53 to 1.60
     - 877
     - 56.6%
   * - ``{80 20 11 7 150 130}``
     - 52
     - 1.50 to 1.58
     - 813
     - clock trunk check fails: the route from the ``clk`` pin to its
       trunk driver took Metal4 at the default width beside the cluster at
       (980, 800) um
   * - ``{80 20 11 6 150 130} {905 800 5 1 150 0}``
     - 51
     - 2.16 to 2.23
     - 1,193
     - 58.0%, outside the band of 56% +/- 2 points
   * - ``{80 20 11 6 150 130} {880 800 5 1 160 0}``
     - 51
     - 2.08 to 2.15
     - 1,059
     - not routed
   * - ``{80 20 11 6 150 130} {830 790 6 1 150 0}``
     - 52
     - 1.89 to 1.96
     - 1,075
     - not routed
   * - ``{80 20 11 6 150 130} {905 795 5 1 150 0}``
     - 51
     - 1.43 to 1.52
     - 1,062
     - not routed
   * - ``{75 20 11 7 150 130}``
     - 52
     - 2.07 to 2.16
     - 1,125
     - not routed
   * - ``{80 15 11 7 150 130}``
     - 52
     - 1.52 to 1.60
     - 1,097
     - not routed
   * - ``{85 20 11 7 150 130}``
     - 52
     - 1.39 to 1.47
     - 999
     - not routed
   * - ``{80 15 11 7 150 129}``
     - 52
     - 1.68 to 1.74
     - 889
     - 57.5%, every check passes

The late trees (2.1 ns and more) are built from a narrower choice of cells
(``tools/README.rst``). The spares themselves do not cause them: with every spare taken out of the same placed database, the tree and its
hold buffers came out the same (1,171 against 1,193). Locking the slice's spares after detailed
placement, as the top does, also moved its tree (2.39 to 2.45 ns, 1,099 hold
buffers, 57.8% routed). Without the lock they stay within 50 um of their
points, so only the top locks them. A later change of the slice's placement
can move the tree again, and it needs the routed utilization checked against
the band.

Top grid
~~~~~~~~

The top's placer and repair put cells in every part of its rows: the east
column holds the top's logic, the band of the reorder buffers their capture
registers, the west margin the IQ port buffers and their hold delays, and the
channels and the north band buffers on the slices' pins and, in the layout of
this change, a few of the top's own gates. Cells in the channels'
west halves did not appear in release 1.1. The grids therefore cover every row
but the band west of the reorder buffers, which its soft blockage keeps empty:

.. list-table::
   :header-rows: 1

   * - Part
     - Grid (x y columns rows pitch_x pitch_y)
     - Clusters
   * - east column
     - ``{1760 97.65 1 26 0 144.27}``
     - 26
   * - band of the reorder buffers
     - ``{930 232 4 1 200 0}``
     - 4
   * - west margin
     - ``{23 271.46 1 12 0 288.54}``
     - 12
   * - channels
     - ``{285 1107.54 6 3 262 865.62}``
     - 18
   * - north band
     - ``{180 3704 7 1 230 0}``
     - 7

The column's pitch is a sixth of the slice pitch (865.62 um) and the west
margin's a third, so that a column point stands level with the middle of each
channel (1,107.54 um and every slice pitch above it). The 67 clusters take
15,074 um2, 0.22 points of the top's core.

Checks
~~~~~~

The slice's floorplan check counts the spares apart from the scan flops. It
fails if a cell under the prefix is not in the plan, if a planned one is
missing and if a spare is on a chain. ``make check-floorplan-bad`` shows it
failing on a copy with ``spare_00_sdfrbp_1_0`` stitched into a chain and on one
without ``spare_51_buf_4_0``.

``make check-spares`` and ``make check-spares-top`` read back each level's
final DEF (``scripts/check_spares.tcl``). Each fails if a planned spare is
missing or has another cell than the plan's, if an input is on any net but its
own tie net, if an output or a diode pin is connected, or if a tie net reaches
anything beyond its planned loads. It writes the spare cell list (instance,
cell, x and y of the lower-left corner in um) to
``build/checks/spares/LEVEL_spares.txt``, and reports the utilization and the
worst Manhattan distance from a logic cell to the centre of its nearest
cluster. Fill cells, diodes, tie cells and the spares themselves are left
out of that distance, since a later change takes its constants from the
clusters' tie cells. The check fails where a cell is farther than the level's
``SPARE_REACH`` (160 um at both levels). ``make check-spares-bad`` shows it
failing on a copy of the routed slice with one spare resized, one input moved
onto ``test_mode``, one output joined to ``scan_en`` and one spare taken out.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pid_slice``
     - ``pid_top``
   * - clusters and cells
     - 52, 988
     - 67, 1,273
   * - spare area (um2, points of the core)
     - 11,699 (0.88)
     - 15,074 (0.22)
   * - routed utilization (release 1.1)
     - 57.6% (56.6%)
     - 85.8% (85.5%)
   * - worst distance to a cluster (um)
     - 152.3
     - 158.7
   * - worst setup and hold slack by sign-off (ns; release 1.1)
     - 0.941, 0.115 (1.008, 0.093)
     - 0.766, 0.102 (1.024, 0.090)

The figures are those of runs ``r25`` and ``t40`` (:doc:`Release 1.2 layouts
<../runs/base_1_2>`); the release run gave the same (``r27`` and ``t43``,
:doc:`Release 1.2 <../runs/release_1_2>`). The layouts also carry the diodes of section Antenna
margin and, at the top, the IDCODE pairs. The slack is that of sign-off's timing checks on the routed layouts, over
every mode and corner. The repair after placement reports the diodes' 104
open pins as floating pins, and the scan shift test lists
the spare flops as scan flops outside every chain.

Antenna margin
--------------

Both levels keep 10% under the kit's antenna limits, as judged by the strict
copy of the kit's deck (:doc:`Strict antenna check of the top
<../runs/antenna_top>`). Every net of every class must stay at or under these
bars:

.. list-table::
   :header-rows: 1

   * - Rule
     - Ratio to the gate area
     - Kit's limit
     - Margin bar
   * - Ant.b
     - cumulative metal, Metal1 to TopMetal2
     - 200
     - 180
   * - Ant.d
     - cumulative via, Via1 to TopVia2
     - 20
     - 18

The router's own repair, with its 30% ratio margin, does not reach these bars
for two reasons. It takes a net as protected once any diffusion joins it, even
through a higher metal, and at the top it sees no antenna area through the
slice abstract. Two steps of the flow close the gap.

Before global routing, the slice places an ``sg13g2_antennanp`` beside every
gate that a north input reaches, beside the driver of every north output and
beside the driver of every result output on the east edge, 152 diodes in all
(``flow/pid_slice/route_north_antennas.tcl``). The north pins are those that
the top's wires reach across the channels. The results' top nets end at hold
buffers in the skid regions, whose rows are full, so a diode there lands too
far from its gate to count, and the slice's diode protects the net instead.
The diode goes in before the nets are routed, so that the router joins it low
on the net, next to its gate.

After detailed routing, each level runs a diode stage (``make eco
LEVEL=pid_slice`` and ``make eco-top``) between the route and final stages.
The stage streams a GDS of the routed database and runs the strict deck on it
with Ant.b and Ant.d lowered to the margin bars, through a run-time copy of the
kit's rule values. ``scripts/antenna_summary.py`` maps every marker to its gate
and pin through the cells' own layouts and to its net through the DEF, and
writes the level's own gates over the bars to ``gates.txt``. A marker that
maps to no gate stops the stage. ``flow/scripts/antenna_eco.tcl`` then takes
the fill cells out, places a diode beside each listed gate on the gate's net,
legalizes the diodes with every other cell locked, routes the diodes' nets
again, and fills the rows again. The top then thins its fill cells as after
the route stage. The final stage writes the layout from the stage's database.
The stage routes with a fixed count of three threads, so that it gives the
same layout wherever it runs.

A gate that the top's run marks inside a slice or an SRAM cannot take a diode
at the top. The top's list names it, with ``in its block``, and the fix belongs
to that block's own flow.

``make antenna-ratios-slice`` and ``make antenna-ratios-top`` run the deck
again on the final GDS with Ant.b and Ant.d lowered to 50 and 5, list the worst
net of each class, and fail if any net is over the margin bars.
