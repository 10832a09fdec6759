Strict antenna check of the top
===============================

The slice's LEF carries no antenna areas, so the router of the top cannot see
the gates behind a slice input or the drivers behind a slice output. The flow
places an ``sg13g2_antennanp`` beside every slice input and beside every gate
that a slice output drives, before global routing. Sign-off's DRC cannot show
whether those diodes are enough, because the kit's antenna deck takes a net as
protected as soon as any diffusion joins it, even through the top metal.

The routed top of run ``t14`` was therefore checked once with the stricter copy
of the kit's antenna deck that the sign-off tool's notes give (``signoff help
closing``, section ihp-sg13g2). In that copy a layer's area counts for as long
as no diffusion of more than 0.16 um2 is joined to the net through that layer
or a lower one, and no net is taken as protected. Every net is then judged
against the kit's limits without a diode, which the deck reads from the kit's
rule values:

.. list-table::
   :header-rows: 1

   * - Rule
     - Ratio to the gate area
     - Kit's limit
     - Bar of the check
   * - Ant.b
     - cumulative metal, Metal1 to TopMetal2
     - 200
     - 220
   * - Ant.d
     - cumulative via, Via1 to TopVia2
     - 20
     - 20

The notes let a metal ratio up to 220 stand. They give no allowance for vias,
so the via bar is the kit's limit.

Run
---

The strict deck is written into the build folder from the kit's deck at run
time. It ran on copies of the ``t14`` layout in ``build/antenna_top`` (GDS
sha256 ``b2f0a208bf3e03f973c778d12986b30fba9fd62bc52cbddb8ad96c57817deb72``,
which the top's sign-off report also lists for its GDS input):

.. code-block:: text

   make antenna-strict-top ANTENNA_GDS=build/antenna_top/pid_top.gds \
     ANTENNA_DEF=build/antenna_top/pid_top.def ANTENNA_SLICE_DEF=build/antenna_top/pid_slice.def \
     ANTENNA_SLICE_LEF=build/antenna_top/pid_slice.lef

KLayout read the merged GDS with the slices and SRAMs in full (185 million
polygons) and took 1,250 s with two threads allowed (about 3 GB), keeping one
core busy nearly throughout. The whole target took 21 minutes. The summary
maps each marker to its gate, the gate to its pin (through the cell's own
layout) and the pin to its net in the DEF. Gates inside a slice or SRAM are
followed through the slice's DEF or the SRAM's layout to the block's pin.

Result
------

The report holds no marker. Every net of the top, and every net inside the
slices and SRAMs, is under the kit's limits of 200 (metal) and 20 (via), so no
net needs a fix and the flow needs no change.

.. code-block:: text

   Strict antenna rules on pid_top: 0 markers
   Kit limits in the report: Ant.b 200 (metal), Ant.d 20 (via); bars: metal 220, via 20
   class                                     markers  nets  worst metal  net                                worst via  net
   (a) top nets into slice inputs                  0     0        < 200  -                                       < 20  -
   (b) top nets driven by slice outputs            0     0        < 200  -                                       < 20  -
   (c) top-only nets                               0     0        < 200  -                                       < 20  -
   (d) clock nets (clk, pclk, tck trees)           0     0        < 200  -                                       < 20  -
   antenna: PASS, no top net over the bars

A marker names only a net over the limit. To read the worst ratio of each
class, the same deck ran once more on the same GDS with Ant.b and Ant.d
lowered to 50 and 5, through a run-time copy of the kit's rule values
(``-rd drc_json_default``), in 824 s. It gave 11,250 markers: 7,742 on top
nets, 3,484 in the slice's own cell and 24 in the SRAMs' own cells. No net of
any class reached a via ratio of 5.

.. list-table::
   :header-rows: 1

   * - Net class
     - Nets over 50
     - Worst metal ratio
     - Net
   * - (a) top nets into slice inputs
     - 47
     - 172.9
     - ``cfg_wdata[28]`` of each slice (``net2541``, ``net2549``, ``net4580``,
       ``net5201``), at gates inside the slice
   * - (b) top nets driven by slice outputs
     - 42
     - 197.6
     - ``_00087_`` (``u_slice0`` ``res_cutoff[3]`` to ``hold6253``)
   * - (c) top-only nets
     - 550
     - 199.3
     - ``net3694`` (``rebuffer3696`` to ``_05365_`` pin C)
   * - (d) clock nets
     - 11
     - 155.3
     - ``clknet_23_0_0_clk`` (``clk`` tree)
   * - slice's own nets (for all four slices)
     - 300
     - 196.2
     - ``clk_trunk5080``
   * - SRAMs' own layouts
     - 2 SRAMs
     - 122.0
     - inside ``RM_IHPSG13_1P_512x64_c2_bm_bist``

Of the markers on top nets, 362 (on 43 nets of class (a)) lie inside a slice
outline, at the slice's gates behind its inputs. The worst nets of classes (b)
and (c) are within 1.5% of the limit. They reach their ratio on Metal4, so
neither the driver nor a diode joins them through Metal4 or below. A change of
their routing should be followed by this check again.

Failing inputs
--------------

``make antenna-strict-top-bad`` runs the summary on four bad inputs, each of
which must fail: a marker of 250 on the gate of the first upright
``sg13g2_inv_1``, a marker at a corner of the die outside the core, a cut
report and a missing one.

.. code-block:: text

   FAIL: _00481_: metal ratio 250.0 over the bar of 220
   FAIL: marker of Ant.b_Metal3 at (1.065, 1.370) in pid_top maps to no net (no instance)
   FAIL: build/antenna_top/bad/cut.lyrdb is unreadable: no element found: line 84, column 0
   FAIL: build/antenna_top/bad/missing.lyrdb is missing

The net of the first case is the one on that inverter's pin A in the DEF. The
report of the run at 50 also fails with the bar lowered to 190, on 18 nets.

Not checked
-----------

A ratio below the reporting limit of a run is not seen, so the figures above
are the worst ratios over 50 only. The strict deck counts only a diffusion of
more than 0.16 um2 (the kit's smallest diode, Ant.g) as protection, so a net
whose drains are all smaller is judged as if it had no driver. The deck's
other rules (Ant.a, Ant.c, Ant.g to Ant.i) gave no marker either.

Release 1.1 (runs ``t35`` and ``t36``)
--------------------------------------

The routing of the top changed with its outline, so the strict deck ran again.
On the routed top of run ``t35`` it took 687 s and gave 0 markers. Run ``t36``
is the released layout (its DEF is byte-equal to the release run's); the deck
took 573 s on its GDS (sha256 ``f90b96f2f2f2...``, ``make antenna-strict-top``)
and gave 0 markers, so no net of any class is over the kit's limits. The run
at 50 and 5 is now a target of its own (``make antenna-ratios-top``), which
writes the lowered copy of the kit's rule values at run time and checks that
the deck read it. On ``t36`` it gave 11,909 markers: 8,792 on top nets, 3,093
in the slice's own cell and 24 in the SRAMs' own cells. No net of any class
reached a via ratio of 5.

.. code-block:: text

   class                                     markers  nets  worst metal  net                                worst via  net
   (a) top nets into slice inputs                376    45        190.6  net5278                                  < 5  -
   (b) top nets driven by slice outputs          408    38        195.8  _00236_                                  < 5  -
   (c) top-only nets                            7854   612        199.4  net6538                                  < 5  -
   (d) clock nets (clk, pclk, tck trees)         154    12        149.6  clknet_31_2_0_clk                        < 5  -
   Markers on the slice's own nets (each stands for all four slices): 3093 on 276 nets, worst 195.9 on pid_slice/net3119
   Markers in the SRAMs' own layouts: 24 on 2 SRAMs, worst 122.0 on RM_IHPSG13_1P_512x64_c2_bm_bist

.. list-table::
   :header-rows: 1

   * - Net class
     - Worst metal ratio, 1.0 (``t16``)
     - 1.1 (``t36``)
   * - (a) top nets into slice inputs
     - 172.9
     - 190.6 (``net5278``, ``cfg_wdata[30]`` of ``u_slice2``)
   * - (b) top nets driven by slice outputs
     - 197.6
     - 195.8 (``_00236_``, ``cfg_rdata[10]`` of ``u_slice1``)
   * - (c) top-only nets
     - 199.3
     - 199.4 (``net6538``, on Metal4)
   * - (d) clock nets
     - 155.3
     - 149.6
   * - slice's own nets
     - 196.2
     - 195.9
   * - SRAMs' own layouts
     - 122.0
     - 122.0

The worst top-only net is within 0.3% of the limit of 200. Class (a) came
nearer to it than in release 1.0 (190.6 against 172.9), on a configuration net
into a slice's north pin; which part of its new route adds the area was not
traced. Every net passes the kit's limit and the bar of 220. A change of the top's routing needs
both targets again.
