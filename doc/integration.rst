Integration notes
=================

``pid_top`` is a hard macro of 1,850 x 3,729.28 um for the receive chip. It
contains the four hardened ``pid_slice`` blocks, the two reorder buffers and
the top's own logic. The chip routes nothing over it but the wires to its
supply taps. The beamformer's four lines enter on the west edge and results
leave on the east edge. The APB3 port, the test access port, the scan ports,
the clocks and the resets are on the north edge. Supply enters on TopMetal2 at
five taps a rail, three on the north edge and two on the south.

This tree is revision 3, not a release. It carries release 1.3's function in
the RTL and in every layer, with the fixes at the resets and crossings, and
captures IDCODE 0x35049001. Both levels are laid out anew from that RTL
(section Revision 3 below). The figures outside section Revision 3 are
release 1.2's and 1.3's, but for the supply taps and their corridors, which
section Supply taps gives for this tree.

This page goes with release 1.2 (commit ``e1a50ba``). Its figures come from
the release runs, ``r27`` for ``pid_slice`` and ``t43`` for ``pid_top``
(:doc:`Runs <../runs/runs>`, :doc:`Release 1.2 <../runs/release_1_2>`), and
each table names the run that gave its figures. Release 1.1 keeps release
1.0's function, ports and supply tap x; the outline, the pins' places and
order, the north taps' y and every layout figure changed. ``make handoff`` builds the files
that this page names (section Hand-off).

Release 1.2 adds spare cells, metal-programmable IDCODE bits and antenna
diodes (sections Metal-only changes and Metal-programmable IDCODE fields). Its
release runs reproduced the layouts and sign-off figures of the working
build's runs ``r25`` and ``t40``
(:doc:`Release 1.2 layouts <../runs/base_1_2>`).

Release 1.3 is commit ``75a394c``, built from a clean checkout (runs ``r28``
and ``e5`` with the hand-off of ``e6``, :doc:`Release 1.3 <../runs/release_1_3>`;
the change itself in :doc:`Release 1.3 metal change <../runs/eco_1_3>`). Its
top's sign-off is SIGNOFF OPEN, not PASS: every check passes but two goals,
cells added and removed, which the sign-off command miscounts on the flipped
IDCODE pairs; the project's own count finds no cell added, removed, resized or
moved. It is
release 1.2's ``pid_slice`` with ``pid_top_eco``, release 1.2's top changed in
metal alone. It adds CORE_STATUS.RESULT_STALL (bit 4 of 0x0100, sticky, write 1
to clear; :doc:`interface`, APB register map) and captures IDCODE 0x25049001.
Its outline, pins and their order, taps, grid, macros and every cell are
release 1.2's. Only Metal1 to Metal5 and Via1 to Via4 change, with the metal
fill of Metal2 to Metal5: NWell, Activ, GatPoly, the implants, Cont, the Activ
and GatPoly fill, TopMetal1, TopMetal2 and their vias are release 1.2's. It
takes 21 of the top's 1,273 spare cells, in clusters 05, 09, 15, 19, 20, 21, 22
and 24 of the east column, and leaves 1,252; the slice's 988 are all free.
Setup is +0.760 ns (1.2: +0.766), flat setup +0.792 ns (1.2: +0.798), and hold,
power, drop, current density and the strict antenna ratios are release 1.2's
(see the table in :doc:`Release 1.3 metal change <../runs/eco_1_3>`). The
figures elsewhere on this page are release 1.2's unless marked.

Placing the block
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Outline
     - 1,850 x 3,729.28 um (6,899,168 um2)
   * - Origin
     - south-west corner of the outline, (0, 0) in the LEF and in the GDS
   * - Rows
     - about 10 um inside every edge (core inset 10 um, snapped to the rows
       and sites)
   * - Orientations
     - R0, MX, MY and R180
   * - Placement grid
     - 0.48 um in x and 0.42 um in y, offset by orientation as below

The supply straps and taps are on TopMetal2, which runs horizontally. The pins
are on the layers that cross their edge: Metal3 (horizontal) on the west and
east edges, and Metal2 and Metal4 (vertical) on the north edge. A mirror keeps
every one of these layers in its own direction, so R0, MX, MY and R180 are
allowed. A turn of 90 degrees would lay the TopMetal2 straps and the pins
against their layers' direction and take the pins off the tracks, so R90, R270,
MXR90 and MYR90 are not allowed.

Every pin is centred on a track of the block's grid, counted from its origin.
The north pins sit at multiples of 0.48 um in x (the Metal2 and Metal4 pitch)
and the west and east pins at multiples of 0.42 um in y (the Metal3 pitch).
Place the origin so that these positions fall on your tracks. The outline is
not a whole number of pitches (1,850 um is 3,854 pitches of 0.48 um and
0.08 um more, and 3,729.28 um is 8,879 pitches of 0.42 um and 0.10 um more), so
a mirrored axis moves the grid of the origin. With ``k`` any integer and both
coordinates counted from the origin of your Metal2 to Metal4 tracks:

.. list-table::
   :header-rows: 1

   * - Orientation
     - x of the origin (um)
     - y of the origin (um)
   * - R0
     - 0.48 k
     - 0.42 k
   * - MX
     - 0.48 k
     - 0.42 k + 0.32
   * - MY
     - 0.48 k + 0.40
     - 0.42 k
   * - R180
     - 0.48 k + 0.40
     - 0.42 k + 0.32

Pins
----

Every signal pin is 0.20 um wide along its edge and 0.72 um deep. The south
edge has none. The places below are those of the release layout (run
``t43``), which the floorplan check holds to the pin plan.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
   * - West
     - Metal3
     - 152
     - ``iqN_*`` of the four lines, in four rows of 38 at a pitch of 4.2 um
       from y = 479.64, 1,345.26, 2,210.88 and 3,076.50 um, each level with
       its own slice's IQ pins: ``iqN_valid``, ``iqN_ready``, ``iqN_first``,
       ``iqN_pol``, ``iqN_line[0:1]``, ``iqN_data[0:31]`` from the south
   * - East
     - Metal3
     - 35
     - ``m_axis_tdata[0:31]``, ``m_axis_tlast``, ``m_axis_tvalid``,
       ``m_axis_tready`` from the south, at 4.2 um from y = 60.06 to
       202.86 um, beside the reorder logic
   * - North
     - Metal4
     - 3
     - ``clk``, ``pclk`` and ``tck`` at x = 1,560, 1,584 and 1,608 um
   * - North
     - Metal2
     - 113
     - ``scan_en``, ``scan_in[0:9]``, ``scan_out[0:9]``, ``rst_n``,
       ``presetn``, the TAP, ``s_apb_paddr[0:15]``, ``s_apb_pwdata[0:31]``,
       ``s_apb_prdata[0:31]`` and the APB controls from the west, at 1.92 um
       from x = 1,624.32 to 1,839.36 um, over the east column

The place of every pin is given by the pin plan, written by hand and committed
as ``flow/pid_top/pin_order.txt`` (``flow/pid_slice/pin_order.txt`` for the
slice), and handed over as ``pid_top_pin_order.txt``. Every bus is in bit order
along one edge, with its controls at one end, so your routes from the
beamformer and to the result sink need not cross. Each row holds the pins of one layer
and size along one edge at one pitch. A row gives the edge, the layer, the
offset of its first pin's centre in um from the die's south-west corner along
that edge, the pitch, and the pin's width along the edge and depth into the
die. The ports follow in order of rising offset, and a bus in bit order is
written ``name[a:b]``. For example, the clock pins are one row:

.. code-block:: text

   row north Metal4 offset 1560.000 pitch 24.000 width 0.200 depth 0.720
     clk
     pclk
     tck

The pin scripts of the flow place every pin from this file, and the floorplan
check fails when a placed pin differs from it or a bus is out of bit order, so
the file, the LEF and the GDS agree. The stream pins are ten tracks apart
(4.2 um on Metal3), which leaves room for your via stack beside each pin and a
wire at twice the default width. The 113 north signals are four tracks apart
(1.92 um), so that all of them stand over the block's east column, where their
logic is; each still has its own track and a free track on either side of its
via.

Layers, halo and keep-out
-------------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Inside the block
     - From the chip, over the block
   * - Metal1
     - cell rails and the cells' own shapes
     - nothing
   * - Metal2 to Metal5
     - signal routing of the top and the slices, the SRAMs' Metal4 supply
       pins and the Metal5 straps across them
     - nothing
   * - TopMetal1
     - the slices' supply pins, the top's vertical straps, fill over the
       whole die
     - nothing
   * - TopMetal2
     - the top's horizontal straps across the whole die, the supply taps,
       fill over the whole die
     - only the wires that reach the taps

Signals are routed on Metal2 to Metal5, and sign-off found no signal net above
Metal5 at either level. The slices take their supply on TopMetal1 and the top
on TopMetal2. The LEF blocks every layer from Metal1 to TopMetal2 over the
whole outline. Because the block's own straps and fill cover the die on
TopMetal1 and TopMetal2, the chip cannot route across the block on any layer.

The block asks for no halo of its own. Its rows stop about 10 um inside the
outline and its fill 1 um inside (3 um on TopMetal1 and TopMetal2), so your
cells can be placed against the outline. Leave room along the west, north and
east edges for the wires to the pins.

Supply taps
-----------

Each rail enters at five taps, pins of 30 x 10 um on TopMetal2 that lie on the
outer pairs of the block's TopMetal2 straps. They are listed in
``signoff/pid_top.taps.toml`` and in :doc:`Physical plan <physical>`, section
Power grid. The coordinates are the taps' centres. The two straps of a pair
stand 5 um apart, as the kit's rule TM2.bR asks beside lines this wide; in
releases 1.0 to 1.3 they stood 3 um apart, and the inner taps (VSS north, VDD
south) were 2 um nearer their edge, at y = 3,691.62 and 25.34 um. The outer
taps and every tap's x are unchanged.

.. list-table::
   :header-rows: 1

   * - Rail
     - Edge
     - x (um)
     - y (um)
     - Strap under the taps (y, um)
   * - VDD
     - north
     - 440, 1,100, 1,760
     - 3,704.62
     - 3,699.62 to 3,709.62, the outer strap
   * - VSS
     - north
     - 440, 1,100, 1,760
     - 3,689.62
     - 3,684.62 to 3,694.62, the inner strap
   * - VDD
     - south
     - 660, 1,540
     - 27.34
     - 22.34 to 32.34, the inner strap
   * - VSS
     - south
     - 660, 1,540
     - 12.34
     - 7.34 to 17.34, the outer strap

Only the outer taps (VDD on the north edge, VSS on the south edge) can be
reached on TopMetal2 from outside the outline. An inner tap lies behind the
other rail's strap, so reach it on TopMetal1 under the outer strap and drop
TopVia2 cuts up into the tap. The block keeps a corridor free for each tap,
from the tap to the die edge: no fill on TopMetal1 or TopMetal2, and the LEF
leaves the corridor open in its TopMetal1 and TopMetal2 blockages. The free
width is checked on the filled GDS (``make tap-access``, ``pid_top_tap_access.txt``
in the hand-off, run ``t55``; release 1.2's run ``t43`` gave the same but for
the inner taps' corridors, 2 um shorter):

.. list-table::
   :header-rows: 1

   * - Taps
     - Reach on
     - Free x (um)
     - Corridor length (um)
   * - VDD north, x 440, 1,100, 1,760
     - TopMetal2
     - the tap's whole 30 um
     - 19.66
   * - VSS north, x 440, 1,100, 1,760
     - TopMetal1
     - the tap's whole 30 um
     - 44.66
   * - VSS south, x 660 and 1,540
     - TopMetal2
     - the tap's whole 30 um
     - 7.34
   * - VDD south, x 660 and 1,540
     - TopMetal1
     - the tap's whole 30 um
     - 32.34

The free width keeps the layer's spacing (TopMetal1 1.64 um, TopMetal2 2.0 um)
from every shape of the other rail. Every tap keeps its whole 30 um: the east
column's TopMetal1 pair now stands at x = 1,809.84 to 1,832.84 um, east of the
north taps, where release 1.0 had a VDD strap under the VSS tap at 1,760 um.

Your grid must give the taps:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - Voltage
     - 1.20 V nominal. Timing is signed off from 1.08 V (slow corner) to
       1.32 V (fast corner) at the cells, so the supply's tolerance and the
       whole static drop must stay within that range.
     -
   * - Current of each rail
     - 76.5 mA at 1.20 V and the peak workload's 91.77 mW, 95.6 mA at 1.25
       times that power
     - ``t43``
   * - Taps
     - every one of the ten joined to its rail; sign-off's drop analysis
       fed all ten at once
     - ``t43``

The block's own drop, from the taps to the cells, is 0.84% on VDD and 0.81% on
VSS at 1.25 times the peak workload's power, against the 2% that the
specification gives the block (next section). That limit covers the block
alone: the drop of your grid up to the taps comes on top of it and is yours to
budget, as long as the cells see no less than the 1.08 V of the slow corner.
Sign-off fed each rail's five taps as ideal sources at 1.20 V, so it gives no
split of the current between them, and the figures hold only with all ten
taps connected.

Power, drop and current density
-------------------------------

Power is that of the peak workload, the top bench's ``test=workload`` run in
mode ``func`` (five ensembles of the four lines at the full gate rate, 322.5 us
in all with the configuration before them), at the typical corner. Its
activity comes from a simulation without cell delays, so glitch power is left
out. Each slice counts with the power of its own run.

.. list-table::
   :header-rows: 1

   * - Part
     - Power (mW)
     - Run
   * - Four slices, 21.27 mW each
     - 85.06
     - ``r27``
   * - Reorder buffers (two SRAMs)
     - 0.07
     - ``t43``
   * - Top's clock network
     - 2.87
     - ``t43``
   * - Top's registers
     - 3.19
     - ``t43``
   * - Top's combinational logic
     - 0.58
     - ``t43``
   * - ``pid_top`` in all
     - 91.77
     - ``t43``

A slice's 21.27 mW divides into 3.67 mW of clock network, 8.59 mW of
registers, 4.09 mW of combinational logic and 4.91 mW in its three SRAMs
(run ``r27``). Leakage is 0.006 mW in a slice and 0.003 mW in the top's own
cells.

The static drop of the two levels adds up, because the top's analysis ends at
the slices' TopMetal1 pins and the slice's analysis starts there. The
physical plan divides the 2% into 0.75% in a slice and 1.25% at the top at
1.25 times the power, which is 0.6% and 1.0% at the workload's own power.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Drop at peak power
     - At 1.25 times the power
     - Share at 1.25 times
     - Run
   * - ``pid_slice``
     - VDD
     - 0.030% (0.36 mV)
     - 0.037%
     - 0.75%
     - ``r27``
   * - ``pid_slice``
     - VSS
     - 0.025% (0.30 mV)
     - 0.031%
     - 0.75%
     - ``r27``
   * - ``pid_top``
     - VDD
     - 0.644% (7.72 mV)
     - 0.804%
     - 1.25%
     - ``t43``
   * - ``pid_top``
     - VSS
     - 0.625% (7.50 mV)
     - 0.781%
     - 1.25%
     - ``t43``
   * - Block, both levels
     - VDD
     - 0.673%
     - 0.842%
     -
     - ``r27``, ``t43``
   * - Block, both levels
     - VSS
     - 0.650%
     - 0.812%
     -
     - ``r27``, ``t43``

The worst points of the top are on the Metal1 rails of the east column's rows
at its west edge, beside ``u_slice1``, at (1,687.20, 1,368.36) um on VDD and
(1,684.32, 1,372.14) um on VSS.

Supply current density is held to 0.42 of the technology LEF's DC limit (70%
of 0.6 times it) in every wire and via at peak power. The limits by layer are
in :doc:`Physical plan <physical>`, Power grid.

.. list-table::
   :header-rows: 1

   * - Level
     - Worst, of the derated limit
     - Where
     - Run
   * - ``pid_slice``
     - 11.99%
     - an inverter's Metal1 supply pin on VSS
     - ``r27``
   * - ``pid_top``
     - 40.21%
     - a flip-flop's Metal1 supply pin on VSS, just north of ``u_reorder_b``
     - ``t43``

At the top, TopMetal2 reaches 11.60% beside the north VDD tap at x = 440 um
and TopVia2 5.74%. The Via4 cuts onto the reorder buffers' Metal4 supply pins
reach at most 2.66% (VDD, ``u_reorder_b``).

Fill and density
----------------

The GDS of ``pid_top`` carries the kit's dummy fill on every layer from Activ
to TopMetal2, its own and the slices', and meets the kit's density rules by
itself, every global rule and every 800 um window (run ``t43``, the figures by
layer in :doc:`Physical plan <physical>`, Fill and density). You need to draw
no fill over the block. Fill stops 1 um inside the outline (3 um on TopMetal1
and TopMetal2), so your own fill must keep the rules' spacing from the edge as
it would from any drawn shape. Density windows of the chip that straddle the
edge see the block's densities as given in that table.

The fill is drawn in the GDS only. The database, the netlist and the SPEF hold
no fill, so the block's timing views leave out its coupling. Fill keeps at
least 0.42 um from every wire.

Antennas at the pins
--------------------

Sign-off's antenna check passed at both levels. Because the kit's deck takes
a net as protected as soon as any diffusion joins it, the routed top was also
checked with a strict copy of the deck that counts no protection through the
top metal (:doc:`Strict antenna check of the top <../runs/antenna_top>`,
``make antenna-ratios-top`` in run ``t43``). No net of the top, of the slices
or of the SRAMs is over the kit's limits of 200 (cumulative metal) and 20
(cumulative via). The worst top net reaches 179.3 and the worst slice net
176.1.

The LEF gives each pin's antenna data: the gate area behind every input (but
``s_apb_paddr[1:0]``, which drive nothing inside), the diffusion area of the 84
outputs, the metal and cut areas inside the block and the cumulative ratio that
the block's own wire already reaches. Your wire to a pin adds to that ratio, so
let your router's antenna check read these figures. The inputs closest to the
limit have no diode:

.. list-table::
   :header-rows: 1

   * - Input
     - Ratio inside the block
     - Layer
     - Your metal before 200
   * - ``scan_in[0]``
     - 174.1
     - Metal5
     - about 12.5 um2
   * - ``iq3_first``
     - 164.4
     - Metal4
     - about 3.9 um2
   * - ``scan_in[4]``
     - 145.3
     - Metal5
     - about 11.7 um2

Give these a diode next to the pin. ``scan_in[1]`` (215.3), ``s_apb_psel``
(215.0), ``iq3_valid`` (208.4) and ``scan_in[2]`` (97.8) have a diode inside
the block. The figures are from the release LEF (``pid_top.lef`` of run
``t43``).

Timing
------

Views by mode and corner
~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off holds, for each level, each mode ``m`` (``func``, ``shift``,
``bist``) and each corner ``c`` (``slow``, ``typ``, ``fast``):

* ``LEVEL_m_c.sdc``, standalone constraints: the clocks, uncertainty and
  derates, the mode's case analysis, the port delays with the routed clock
  latency of that corner written in as numbers, and every exception.
* ``LEVEL_m_c.lib``, the timing view written from that SDC without
  ``set_driving_cell``, with only its own corner loaded.
* ``LEVEL_c.spef``, the extraction of the routed level.

.. list-table::
   :header-rows: 1

   * - Corner
     - Library corner
     - Extraction
     - Signed off for
   * - ``slow``
     - ``slow_1p08V_125C``
     - maximum RC
     - setup
   * - ``typ``
     - ``typ_1p20V_25C``
     - nominal RC
     - power and clock slew
   * - ``fast``
     - ``fast_1p32V_m40C``
     - minimum RC
     - hold

The kit's extraction rules are nominal only, and sign-off takes the maximum and
minimum RC as the nominal capacitance times 1.12 and 0.88. The kit's SRAM views
for the fast corner are at -55 C and stand in for -40 C.

To time the chip with the block as a black box, read ``pid_top_m_c.lib`` with
``pid_top.lef`` for every mode and corner. To time the block's insides with
your own boundary, read ``pid_top.v`` and ``pid_slice.v`` (the top instantiates
the slice four times), the SPEF of each level for the corner, and the SDC of
the mode and corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks (ns)
     - Case analysis
     - Purpose
   * - ``func``
     - ``clk`` 8.51, ``pclk`` 20, ``tck`` 50
     - ``scan_en`` 0, test mode 0, BIST enable 0
     - normal operation
   * - ``shift``
     - ``clk`` 40, ``pclk`` 40, ``tck`` 50
     - ``scan_en`` 1, test mode 1
     - scan shift at 25 MHz
   * - ``bist``
     - ``clk`` 8.51, ``pclk`` 20, ``tck`` 50
     - ``scan_en`` 0, test mode 0, BIST enable 1
     - March C- of all 14 SRAMs at core speed

Every mode uses 0.26 ns of setup and 0.05 ns of hold uncertainty and derates of
0.95 and 1.05 on cells and wires. Sign-off drove every input, clocks and resets
among them, from an ``sg13g2_buf_4`` and loaded every output with 10 fF. Drive
the pins at least as hard and load the outputs no more, or time the block again
with your own drivers and loads.

Port budgets
~~~~~~~~~~~~

A budget is the share of the period that the chip's path outside the pin may
take. An input budget of 3.0 ns means that the data reaches the pin at most
3.0 ns after the clock edge reaches the block's registers. An output budget is
the time your path from the pin to your register may take, setup included. A
minimum of 0.0 ns means that an input never changes before that clock edge and
that your path from an output needs no hold margin beyond the edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - ``func``, ``bist``: max / min (ns)
     - ``shift``: max / min (ns)
   * - ``iqN_valid``, ``iqN_data``, ``iqN_pol``, ``iqN_line``, ``iqN_first``
     - in
     - ``clk``
     - 3.0 / 0.0
     - 3.0 / 0.0
   * - ``iqN_ready``
     - out
     - ``clk``
     - 3.0 / 0.0
     - 3.0 / 0.0
   * - ``m_axis_tready``
     - in
     - ``clk``
     - 3.8 / 0.0
     - 3.8 / 0.0
   * - ``m_axis_tvalid``, ``m_axis_tdata``, ``m_axis_tlast``
     - out
     - ``clk``
     - 3.8 / 0.0
     - 3.8 / 0.0
   * - ``s_apb_paddr``, ``s_apb_psel``, ``s_apb_penable``, ``s_apb_pwrite``,
       ``s_apb_pwdata``
     - in
     - ``pclk``
     - 10.0 / 0.0
     - 10.0 / 0.0
   * - ``s_apb_prdata``, ``s_apb_pready``, ``s_apb_pslverr``
     - out
     - ``pclk``
     - 10.0 / 0.0
     - 10.0 / 0.0
   * - ``tms``, ``tdi``
     - in
     - ``tck``
     - 22.0 / 0.0
     - 22.0 / 0.0
   * - ``tdo``, ``tdo_en``
     - out
     - ``tck``
     - 22.0 / 0.0
     - 22.0 / 0.0
   * - ``scan_en``, ``scan_in[8:0]``
     - in
     - ``clk``
     - 3.0 / 0.0
     - 22.0 / 0.0
   * - ``scan_out[8:0]``
     - out
     - ``clk``
     - 3.0 / 0.0
     - 22.0 / 0.0
   * - ``scan_in[9]``
     - in
     - ``pclk``
     - 3.0 / 0.0
     - 22.0 / 0.0
   * - ``scan_out[9]``
     - out
     - ``pclk``
     - 3.0 / 0.0
     - 22.0 / 0.0
   * - ``rst_n``, ``presetn``, ``trst_n``
     - in
     -
     - one period of the reset's own clock (exceptions below)
     - as ``func``, with ``clk`` and ``pclk`` at 40 ns

The budgets count from the mean arrival of the clock at the block's registers,
which sign-off takes from the register nearest that mean (a reference pin).
The standalone SDC of each corner writes this as numbers: an input delay is
the budget plus the reference register's late arrival (max) or early arrival
(min), and an output delay is the budget less its early arrival (max) or late
arrival (min). A timer also gives a reference pin credit for the clock path
that it shares with the port's own register (clock reconvergence), which a
number cannot carry, so each port's delay is then moved by the credit of its
worst path in that corner. The header of each file lists the arrivals and the
range of credits that it holds. Read back alone with the final netlist and the
SPEF, every one of the 36 files gives sign-off's worst setup and hold to within
0.8 ps, and each of the top's 18 to within 0.1 ps (``LEVEL_sdc_check.txt``,
runs ``r27`` and ``t43``).

.. list-table:: Mean clock arrival at the registers (ns), every mode
   :header-rows: 1

   * - Level
     - Clock
     - ``slow``
     - ``typ``
     - ``fast``
     - Run
   * - ``pid_top``
     - ``clk``
     - 4.127
     - 2.623
     - 1.806
     - ``t43``
   * - ``pid_top``
     - ``pclk``
     - 0.729
     - 0.455
     - 0.303
     - ``t43``
   * - ``pid_top``
     - ``tck``
     - 1.219
     - 0.770
     - 0.518
     - ``t43``
   * - ``pid_slice``
     - ``clk``
     - 1.999
     - 1.236
     - 0.815
     - ``r27``

The clock tree's buffers and wires are slowest at the slow corner (1.08 V,
125 C, maximum RC) and fastest at the fast one, so the same routed tree brings
the edge of ``clk`` to the registers 4.13 ns after the pin at the slow corner
and 1.81 ns after it at the fast corner (3.59 and 1.59 ns in release 1.0). Because every budget counts from that
arrival, each corner's SDC carries its own latency in the port delays, while
the budget itself stays the same.

The Liberty views are written with the routed tree, so their arcs count from
the clock pins and carry this latency. The port registers of ``clk`` are
within 0.243 ns of the mean at the top (run ``t43``, 0.065 ns in release 1.0)
and 0.079 ns in a slice (run ``r27``).

Exceptions
~~~~~~~~~~

The SDC of ``pid_top`` holds these exceptions in every mode. The periods in
them follow the mode, so in ``shift`` every bound on ``clk`` or ``pclk`` is
40 ns.

.. list-table::
   :header-rows: 1

   * - Exception
     - Reason
   * - ``set_max_delay`` of one ``clk`` period from ``rst_n``, clock latency
       ignored
     - ``rst_n`` is asserted asynchronously and released through the ``clk``
       reset synchronizer, so its paths are bounded to one period instead of
       being timed to a clock edge. In test mode the synchronizer is bypassed
       and ``rst_n`` drives the reset pins directly.
   * - ``set_false_path -hold`` from ``rst_n``
     - The release is resynchronized, so there is no hold relation to any
       clock edge.
   * - ``set_max_delay`` of one ``pclk`` period from ``presetn``
     - As ``rst_n``, through the ``pclk`` reset synchronizer.
   * - ``set_false_path -hold`` from ``presetn``
     - As ``rst_n``.
   * - ``set_max_delay`` of 50 ns from ``trst_n``
     - ``trst_n`` is asserted asynchronously and released through the
       ``tck`` reset synchronizer, which is never bypassed, so its paths are
       bounded to one ``tck`` period.
   * - ``set_false_path -hold`` from ``trst_n``
     - The release is resynchronized in ``tck``, so there is no hold relation
       to any clock edge.
   * - ``set_max_delay`` of the shorter of the ``clk`` and ``pclk`` periods,
       from ``clk`` to ``pclk`` and from ``pclk`` to ``clk``
     - The two clocks meet only at two-flop synchronizers (bridge request,
       block enable, bridge acknowledge and core reset state), with address,
       data and read data held stable behind request and acknowledge.
   * - ``set_false_path -hold`` from ``clk`` to ``pclk`` and from ``pclk`` to
       ``clk``
     - The synchronizers' first stages resolve the crossing, so no hold
       relation exists.
   * - ``set_max_delay`` of one ``clk`` period from ``tck`` to ``clk``
     - The MBIST start crosses through a synchronizer.
   * - ``set_max_delay`` of one ``clk`` period from ``clk`` to ``tck``
     - The BIST done flag and the take acknowledge cross through a
       synchronizer, and the 15 status bits, held stable behind done, are kept
       in the TAP once it has seen done high.
   * - ``set_false_path -hold`` from ``tck`` to ``clk`` and from ``clk`` to
       ``tck``
     - The synchronizers' first stages resolve the crossing, so no hold
       relation exists.

.. list-table:: Case analysis by mode
   :header-rows: 1

   * - Setting
     - Modes
     - Reason
   * - ``scan_en`` held at 0, or at 1 in ``shift``
     - all
     - Capture paths are timed only in ``func`` and ``bist``, and shift paths
       only in ``shift``.
   * - test mode (the output of the TAP's SCAN_SETUP register) held at 0, or
       at 1 in ``shift``
     - all
     - Test mode is static while the core clock runs. Set, it bypasses the
       reset synchronizers of ``clk`` and ``pclk`` and stops the SRAM clocks.
   * - BIST enable of the reorder buffers (``A_BIST_EN``) held at 0 in
       ``func`` and at 1 in ``bist``
     - ``func``, ``bist``
     - It selects the SRAMs' functional or BIST port for the whole mode. It is
       left free in ``shift``, where the SRAMs take no clock.
   * - SRAM outputs held at 0 (``pid_slice`` only)
     - ``shift``
     - Test mode closes the SRAMs' clock gates, so ``A_DOUT`` holds still. The
       capture registers behind it load scan data, and the held value keeps
       their unused data pins from counting as unclocked endpoints.

The slice's SDC holds the same two exceptions on ``rst_n`` and the same case
analysis, on its ``test_mode`` port and its three SRAMs.

Sign-off results
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Run
   * - ``pid_slice``
     - ``func``, ``bist``
     - +0.941
     - +0.115
     - ``r27``
   * - ``pid_slice``
     - ``shift``
     - +15.427
     - +0.148
     - ``r27``
   * - ``pid_top``
     - ``func``, ``bist``
     - +0.766
     - +0.102
     - ``t43``
   * - ``pid_top``
     - ``shift``
     - +2.321
     - +0.108
     - ``t43``

Flat timing of the top with the four routed slices passes every mode at both
corners, with +0.798 ns of setup and +0.102 ns of hold (run ``t43``).

Clocks and resets
-----------------

Drive ``clk`` at 117.5 MHz, ``pclk`` at up to 50 MHz and ``tck`` at up to
20 MHz. The three are asynchronous to each other and need no phase relation.
Each reset can be asserted at any time and for any width, without a clock, and
each is released inside the block through a two-flop synchronizer in its own
domain. Allow two edges of the domain's clock after a release before the first
access.

Keep ``rst_n`` low until the beamformer's streams are quiet or valid. The
slices drop every sample before the first ``iqN_first`` after a reset, and the
start barrier aligns the four lines from there.

Bring-up sequence
-----------------

1. Release ``trst_n`` (or give five ``tck`` cycles with ``tms`` high), then
   ``presetn``, then ``rst_n``.
2. Run memory BIST through the TAP if you need it (see Memory BIST below).
3. Load the 16 filters into every slice with broadcast writes to
   0x8000 + 4 * a (:doc:`Metaltail-PID interface <interface>`, Slice
   configuration space), then SMOOTH and the 15 thresholds.
4. Set ``CTRL.ENABLE``.

The coefficients must be loaded again after every core reset and every MBIST
run, because neither keeps the memories' contents.

Changing configuration
----------------------

Clear ``CTRL.ENABLE`` and wait until ``CORE_STATUS.IDLE`` reads 1. Every
started ensemble must first leave on the result stream, so ``m_axis_tready``
must let it drain. Then write the new values and set ``CTRL.ENABLE`` again.
Coefficient accesses and threshold or smoothing writes made while the block is
not idle end with ``pslverr`` and change nothing.

Test
----

Scan chains
~~~~~~~~~~~

Every flip-flop outside the ``tck`` domain is a mux-D scan flop in one of ten
chains. Each chain holds one clock only. The TAP's own registers, its reset
synchronizer, the BIST done synchronizer into ``tck`` and the spare flops are
in no chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - ``scan_in``, ``scan_out``
     - Clock
     - Flops
     - Contents
   * - 0, 2, 4, 6
     - bits 0, 2, 4, 6
     - ``clk``
     - 1,343 each
     - first chain of ``u_slice0`` to ``u_slice3``
   * - 1, 3, 5, 7
     - bits 1, 3, 5, 7
     - ``clk``
     - 1,342 each
     - second chain of ``u_slice0`` to ``u_slice3``
   * - 8
     - bit 8
     - ``clk``
     - 1,531 (release 1.2: 1,530)
     - the top's ``clk`` flops, with RESULT_STALL's register ahead of
       ``u_bridge_core.rdata_q[4]``
   * - 9
     - bit 9
     - ``pclk``
     - 100
     - the top's ``pclk`` flops (APB register file)

The chains hold 12,371 flops, and a full load takes 1,531 shift cycles
(release 1.2: 12,370 and 1,530). The scan shift simulation on the final
netlists passed through all ten chains (runs ``r27`` and ``t43`` for release
1.2, and ``make eco-checks`` on run ``e2`` for the changed top).

Entering test mode
~~~~~~~~~~~~~~~~~~

1. Stop ``clk`` and ``pclk``.
2. Reset the TAP with ``trst_n`` or five ``tck`` cycles with ``tms`` high.
3. Load the SCAN_SETUP instruction (1000), then shift a 1 into its data
   register and pass Update-DR. Test mode is now set.
4. Leave the TAP in Run-Test/Idle. Test-Logic-Reset would clear test mode.
5. Hold ``rst_n`` and ``presetn`` high. In test mode they drive the flops'
   reset pins directly.
6. Set ``scan_en`` high and shift on ``clk`` and ``pclk`` at up to 25 MHz.
   Lower ``scan_en`` for capture.

Leave test mode with ``trst_n`` or Test-Logic-Reset, again with ``clk`` and
``pclk`` stopped. In test mode the SRAMs take no clock and ``A_MEN`` is held
low, so scan does not test them. Memory BIST does. Sign-off times shift, but
no mode times capture with test mode set. The capture paths are the functional
paths, which ``func`` times at 8.51 ns, so the speed of your capture pulses is
yours to check.

Memory BIST
~~~~~~~~~~~

Memory BIST runs March C- on all 14 SRAMs at core speed, with ``clk`` and
``tck`` running.

1. Clear ``CTRL.ENABLE`` and wait until ``CORE_STATUS.IDLE`` reads 1. A start
   while the block is enabled, not idle or already running BIST is refused.
2. Load the MBIST instruction (1001).
3. Shift 16 bits with bit 0 set and pass Update-DR to start a run.
4. Poll by shifting 16 bits with bit 0 clear, so that Update-DR starts no new
   run, until bit 0 of the captured value (done) is 1.
5. Read bits 14:1, the fail bits of the 14 SRAMs, and bit 15, which is set when
   the start was refused.
6. Load the coefficients again, because the run overwrites every memory.

In the captured value, bits 1 to 3 are slice 0's ``u_bank_a``, ``u_bank_b``
and ``u_coef``, bits 4 to 6 slice 1's, bits 7 to 9 slice 2's, bits 10 to 12
slice 3's, bit 13 ``u_reorder_a`` and bit 14 ``u_reorder_b``
(:doc:`Metaltail-PID interface <interface>`, Test access port).

Test access port
~~~~~~~~~~~~~~~~

The instruction register is 4 bits and captures 0001. ``tdo`` and ``tdo_en``
change on the falling edge of ``tck``, and ``tdo_en`` is high in Shift-IR and
Shift-DR only. Connect ``tdo_en`` to the enable of the ``tdo`` pad.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE (after reset)
     - 0010
     - 32 bits, captures 0x35049001 (release 1.3: 0x25049001; release 1.2:
       0x15049001)
   * - SCAN_SETUP
     - 1000
     - 1 bit, captures test mode, Update-DR loads it
   * - MBIST
     - 1001
     - 16 bits, captures {refused, fail[13:0], done}
   * - BYPASS
     - 1111 and every other code
     - 1 bit, captures 0

The IDCODE holds version 3 (bits 31:28), part number 0x5049 (bits 27:12) and a
manufacturer field of zero (bits 11:1), and captures 0x35049001. Release 1.3
holds version 2 (0x25049001) and release 1.2 version 1 (0x15049001). No boundary-scan register is built, because the
chip's pad ring provides it.

Metal-programmable IDCODE fields
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The version and manufacturer fields can be changed in metal alone, so you can
set your own manufacturer code and a later revision can raise the version
without new base layers. The part number and bit 0 are ordinary logic.

Each of the 15 bits is driven by its own tie cell of its value
(``sg13g2_tiehi`` for 1, ``sg13g2_tielo`` for 0), and a tie cell of the other
value abuts it in the same row, unconnected. Both cells are locked in place
and powered, and both cells and the bit's net are marked dont_touch. To flip a
bit, take the net off the output pin of its driver and route it to the output
pin of the other cell. That changes Metal1 to TopMetal2 and their vias only.
The database refuses to reconnect a dont_touch cell, so the edit lifts
dont_touch from the two cells and the net and sets it again afterwards. A
trial flip of bit 28 on the routed top, followed by an incremental global and
detailed route, moved no cell and left no routing violation, and the check
below then passed against version 0. The cells below are named
``u_tap.u_idcode_fields.NAME``, and the pairs lie in three rows of five from
(1,719.84, 2,199.96) um in the east column, beside the TAP's logic. The table
gives release 1.3's values and drivers; release 1.2 drives bit 29 from
``bit29_lo`` (0) and bit 28 from ``bit28_hi`` (1).

.. list-table::
   :header-rows: 1

   * - Bit
     - Value
     - Driver
     - Other cell
     - Edit that flips it
   * - 31
     - 0
     - ``bit31_lo``
     - ``bit31_hi``
     - move ``u_tap.idcode_version[3]`` from ``bit31_lo/L_LO`` to ``bit31_hi/L_HI``
   * - 30
     - 0
     - ``bit30_lo``
     - ``bit30_hi``
     - move ``u_tap.idcode_version[2]`` from ``bit30_lo/L_LO`` to ``bit30_hi/L_HI``
   * - 29
     - 1
     - ``bit29_hi``
     - ``bit29_lo``
     - move ``u_tap.idcode_version[1]`` from ``bit29_hi/L_HI`` to ``bit29_lo/L_LO``
   * - 28
     - 0
     - ``bit28_lo``
     - ``bit28_hi``
     - move ``u_tap.idcode_version[0]`` from ``bit28_lo/L_LO`` to ``bit28_hi/L_HI``
   * - 11
     - 0
     - ``bit11_lo``
     - ``bit11_hi``
     - move ``u_tap.idcode_manufacturer[10]`` from ``bit11_lo/L_LO`` to ``bit11_hi/L_HI``
   * - 10
     - 0
     - ``bit10_lo``
     - ``bit10_hi``
     - move ``u_tap.idcode_manufacturer[9]`` from ``bit10_lo/L_LO`` to ``bit10_hi/L_HI``
   * - 9
     - 0
     - ``bit9_lo``
     - ``bit9_hi``
     - move ``u_tap.idcode_manufacturer[8]`` from ``bit9_lo/L_LO`` to ``bit9_hi/L_HI``
   * - 8
     - 0
     - ``bit8_lo``
     - ``bit8_hi``
     - move ``u_tap.idcode_manufacturer[7]`` from ``bit8_lo/L_LO`` to ``bit8_hi/L_HI``
   * - 7
     - 0
     - ``bit7_lo``
     - ``bit7_hi``
     - move ``u_tap.idcode_manufacturer[6]`` from ``bit7_lo/L_LO`` to ``bit7_hi/L_HI``
   * - 6
     - 0
     - ``bit6_lo``
     - ``bit6_hi``
     - move ``u_tap.idcode_manufacturer[5]`` from ``bit6_lo/L_LO`` to ``bit6_hi/L_HI``
   * - 5
     - 0
     - ``bit5_lo``
     - ``bit5_hi``
     - move ``u_tap.idcode_manufacturer[4]`` from ``bit5_lo/L_LO`` to ``bit5_hi/L_HI``
   * - 4
     - 0
     - ``bit4_lo``
     - ``bit4_hi``
     - move ``u_tap.idcode_manufacturer[3]`` from ``bit4_lo/L_LO`` to ``bit4_hi/L_HI``
   * - 3
     - 0
     - ``bit3_lo``
     - ``bit3_hi``
     - move ``u_tap.idcode_manufacturer[2]`` from ``bit3_lo/L_LO`` to ``bit3_hi/L_HI``
   * - 2
     - 0
     - ``bit2_lo``
     - ``bit2_hi``
     - move ``u_tap.idcode_manufacturer[1]`` from ``bit2_lo/L_LO`` to ``bit2_hi/L_HI``
   * - 1
     - 0
     - ``bit1_lo``
     - ``bit1_hi``
     - move ``u_tap.idcode_manufacturer[0]`` from ``bit1_lo/L_LO`` to ``bit1_hi/L_HI``

``make check-idcode`` reads the final database of the top and fails unless
every bit's driver is a locked tie cell of the value that
``rtl/pid_idcode_fields.sv`` gives, its net reaches no other driver, and an
unconnected, locked, dont_touch cell of the other value abuts it in its row.
It writes this list, with the place of each pair, to
``build/checks/idcode_ties.txt``. After a flip, put the new value into the
change's RTL patch in ``eco/`` and check the changed database against the
patched copy of ``pid_idcode_fields.sv`` (``IDCODE_FIELDS``). Leave
``rtl/pid_idcode_fields.sv`` as the base has it, because the base is rebuilt
from it. A top rebuilt with version 2 there came out as another layout: its
synthesis gave 5,118 cells for 5,142, only 146 of its 10,300 logic cells that
kept their names stayed in place, and the flipped pairs' cells swapped places
(:doc:`Base digest <../runs/base_digest>`). Release 1.3 puts version 2 into
its patch so for bits 29 and 28.

Metal-only changes
------------------

From release 1.2 on, a fix found after the base masks are made can be done in
Metal1 to TopMetal2, their vias and the metal fill alone. Keep everything else
as this release has it: NWell, Activ, GatPoly, the implants, Cont, the Activ
and GatPoly fill, and every placed cell, fill cells, taps, diodes and spares
included. Sign-off's frozen check holds the base cells, pins and outline of the
database to this release, but the databases hold no fill, so also compare the
base layers with their fill in the new GDS against this release's GDS.

Both levels carry clusters of spare cells for such a fix
(:doc:`Specification <specification>`, section Metal-only changes). Their
places are in ``LEVEL_spares.txt`` of the hand-off. To use one, take its input
off the cluster's tie net and route it to the new logic, and route its output
to its loads. The combinational spares, the tie cells and the tie nets are
dont_touch, so the edit lifts dont_touch from the cells and nets that it
changes. The spare flop's clock and reset are on tie nets, so a flop taken into
use needs its clock from the nearest leaf of the tree and its reset from the
unit's reset. Each cluster also holds two unconnected antenna diodes for nets
that the fix routes anew.

Redraw only the metal fill, on a GDS that keeps this release's front-end fill
(``scripts/fill.py --step metal``). The fill script refuses a second front-end
step.

A change is a folder that holds its RTL patch, its bench patch, its patch list
of cells and connections and its settings, and ``make eco-layout
ECO_CHANGE=FOLDER`` lays it out on the tree's top. Release 1.3's change is
``eco/release_1_3``, kept as its record with its sign-off configuration and
the digest of release 1.2's base. It applies to release 1.2's base and is
built at release 1.3's commit (``75a394c``), not on this tree, whose RTL
already holds it. The digest of revision 3's base is written when it is released
(``make eco-digest``).

Release 1.3 is such a fix, made by ``make eco-layout`` from the patch list
``eco/metal_patch.txt`` at its commit. It routes only the patch's own nets, with every other
net held in place, takes the base's front-end fill and draws new metal fill,
and compares the new GDS with the base's layer by layer. The spare read-back of the changed top
(``make eco-spares``) lists each spare it took as used, with its function, and
can list only the free ones, which is the list that release 1.3's hand-off
carries. ``make handoff HANDOFF_TOP=pid_top_eco`` builds release 1.3's
hand-off: the slice's files as release 1.2's, and the changed top's in
``build/handoff/pid_top``, with 1,252 free spares listed.

Revision 3
----------

Revision 3 carries release 1.3's function in the RTL and in every layer. Its
ports, pin places and order, outline, the taps' x, the outer taps and macro
places are release 1.2's, and so is the slice's RTL. Its top's TopMetal2 pairs
stand 5 um apart, where release 1.2's stood 3 um apart against the kit's rule
TM2.bR, and its inner taps 2 um farther from their edges (section Supply
taps). The slice is laid out anew with
the clock trunk rule to every first clock gate. The top was laid out anew from
the folded RTL with the fixes at its resets and crossings, so its cells, tree
and wiring differ from release 1.3's, and a metal change made for release 1.3
does not apply to it.
IDCODE captures 0x35049001, so that software can tell it from release 1.3
(0x25049001), which has the same registers.

Its figures, from a clean checkout's ``make signoff`` (runs ``r35`` and
``t55``, with the widened TopMetal2 pairs, equal to those of ``r32`` and
``t50`` before them; whole run ``r33`` and ``t51``, on the layouts of ``r32``
and ``t50``), are these. Power is taken over the
workload's steady state, in which every line fills one bank while the other
is processed at the gate rate; the figures of releases 1.0 to 1.3 on this
page are averages over the whole workload run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - Setup, slow corner
     - +0.993 ns
     - +0.989 ns
   * - Hold, fast corner, every mode
     - +0.108 ns
     - +0.081 ns
   * - Power, steady state (whole run)
     - 25.36 mW (21.27 mW)
     - 108.38 mW (91.72 mW)
   * - Static drop (worse rail), steady state, at 1 and 1.25 times its power
     - 0.038%, 0.048%
     - 0.770%, 0.962%
   * - Worst current density, of the derated limit, steady state
     - 12.95%
     - 31.83%

Plan the chip's supply for the steady state's 108.38 mW, not for the
whole-run figure. Six of the top's logic cells stand 161.0 to 170.5 um from a
spare cluster, beyond the plan's 160 um, in the three channels between the
slices.

Hand-off
--------

``make handoff`` builds ``build/handoff/pid_slice`` and
``build/handoff/pid_top``. Each folder contains:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - the layout with its dummy fill (the top's with the slices and SRAMs
       merged)
   * - ``LEVEL.lef``
     - the abstract: outline, pins with their antenna data, supply pins and
       the blockages over the outline
   * - ``LEVEL.v``
     - the final netlist
   * - ``LEVEL_m_c.sdc``
     - standalone constraints of mode ``m`` at corner ``c``
   * - ``LEVEL_m_c.lib``
     - timing view of mode ``m`` at corner ``c``
   * - ``LEVEL_c.spef``
     - extraction at corner ``c``
   * - ``LEVEL_pin_order.txt``
     - the pin order
   * - ``LEVEL_sdc_check.txt``
     - the worst setup and hold of each SDC read back alone, against
       sign-off's
   * - ``LEVEL_ir.txt``
     - static drop of each rail at the workload's power and at 1.25 times it,
       against the level's share
   * - ``LEVEL_current_density.txt``
     - supply current density by layer against the derated limit
   * - ``LEVEL_clock_trunks.txt``
     - every clock trunk segment from the clock ports to the first clock
       gates, with its width, its rule and its spacing
   * - ``pid_top_tap_access.txt``
     - the free corridor from each supply tap to the die edge
   * - ``LEVEL_spares.txt``
     - the spare cells read back from the final layout: instance, cell and
       the x and y of its lower-left corner in um (section Metal-only changes)
   * - ``pid_top_idcode_bits.txt``
     - the IDCODE's 15 programmable bits read back from the final layout:
       value, driving tie cell, the abutting cell of the other value and the
       edit that flips the bit
   * - ``contents.txt``
     - the list of the files with their checksums

``make handoff`` starts only when both levels' sign-off runs in
``build/signoff`` gave SIGNOFF PASS, and it fails when an SDC read back alone
misses sign-off's worst setup or hold by more than 10 ps. Nothing that it
builds is committed. Release 1.2 built it from a clean checkout of commit
``e1a50ba`` after ``make signoff`` and the release sign-off of both levels
(*Release 1.2* in the run records), as release 1.1 did from ``a25ae76`` and
release 1.0 from ``3ef504b``.
