Top to GDS and sign-off
=======================

Runs ``t09`` and ``t10`` took the top from placement to GDS on the slice views
and passed sign-off's timing checks, but two checks of the whole run failed.
Gate-level simulation of the top bench failed from two of the three random
starts, and the static drop on VDD was 1.034% against 1.0%. DRC and LVS were
not reached, because the whole run, with the kit's extra rules, was stopped
after 150 minutes.

Gate-level simulation from random starts
----------------------------------------

At the top the slices are simulated from their RTL, not their netlist. Two
things failed there, and neither is a fault of the logic:

* The assertions in the memory wrappers judged the random state at the first
  clock edge, before any reset had reached them. They now wait until the reset
  has been seen at a clock edge.
* Where a reset synchronizer started at 0, the registers behind it saw no
  reset edge. Those on gated clocks then kept their random start values, and
  the bench read nonzero thresholds after reset. Silicon clears them by the
  level. The bench now releases the core reset once and asserts it again
  before a test starts, and judges nothing before that.

With both changes every run of the top bench passes on the synthesized and on
the final netlist, from the three random starts and from all ones.

Static drop
-----------

The vertical feed of the top ran only in TopMetal1 straps in the east column
and along the west edge. A drop analysis of the placed top with the slices at
their measured 20.86 mW showed where the rest of the drop came from: the rows
in the channels between the slices were fed only from the ends of their Metal1
rails, and a buffer 700 um from the east column saw about 11%.

Run ``t11`` widened the east column's straps from 10 to 20 um. Their via
stacks down to the rails took the routing layers under them, and global routing
overflowed (GRT-0116, 2,059 over capacity, the worst spot at 149% beside
``u_reorder_a``). It was stopped there.

Run ``t12`` kept the east column at 10 um and added eight pairs of 10 um
TopMetal1 straps over the slices, each placed in a gap between the slices' own
TopMetal1 pins (:doc:`../doc/physical`, Power grid). They run the full height
of the die, share the vertical feed and supply the channel rows. Global routing
was 978 over its reserved capacity with nothing over the real one, and detailed
routing ended with no violation.

The supply taps file had also to be corrected. The committed taps came from a
trial grid with 16 um TopMetal2 straps that was not kept, so CI's floorplan
check found them moved. The file now holds the taps of the committed grid,
listed in :doc:`../doc/physical`.

.. list-table::
   :header-rows: 1

   * - Figure
     - t09 / t10
     - t12
   * - gate-level simulation, random starts
     - 2 of 3 starts fail
     - pass
   * - static drop VDD / VSS
     - 1.034% / under 1% (t09)
     - 0.401% / 0.390%
   * - setup slack, slow corner (ns)
     - +0.514 (t10)
     - +1.345
   * - hold slack (ns)
     - +0.055 (t10)
     - +0.072
   * - power at the workload (mW)
     - -
     - 89.82
   * - DRC, LVS
     - not reached
     - clean

Setup moved by 0.8 ns with the new grid. The worst setup path of ``t12`` runs
from ``u_skid0`` to the reorder logic, and the worst hold is into
``u_reorder_a``'s data pins (+0.182 ns at the slow corner).

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  clocks       33 of 33 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD 0.40075 % (at most 1), 4.81 mV at u_slice1 (858.77, 1231.27)
   PASS  mutants      2 of 2 items passed
           all 86.667 % (at least 85), 26 of 30 caught
           control 90 % (at least 70), 18 of 20 caught
   PASS  lvs          0 opens, 0 shorts, 0 port faults; 464,858 instances, 10,719 nets and 305 ports compared
   PASS  drc          590 KLayout rules, no marker
   figures: synth_cells=5091 die_area_um2=7.7028e+06 core_area_um2=7.5801e+06
     cell_area_um2=2.0288e+05 power_mw=89.818 setup_slack_ns=1.3453 hold_slack_ns=0.072118

The run ended in SIGNOFF FAIL only through the pending rows of the checks it
now passed (gate-level simulation, DRC, LVS, levels) and through ``record``,
which had no row yet. Those rows were removed.

Runs ``r13`` and ``t14`` are ``make signoff SIGNOFF_FLAGS=--record`` in a clean
checkout of commit ``f51c4fc``, with an empty build folder. The flow gave the
same layouts, and every figure equals ``r11`` and ``t12``:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1294 s
   PASS  drc          3 of 3 items passed, 1684 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: synth_cells=5091 die_area_um2=7.7028e+06 core_area_um2=7.5801e+06 cell_area_um2=2.0288e+05
     wire_length_um=1.53e+06 power_mw=89.818 period_ns=8.51 setup_slack_ns=1.3453 hold_slack_ns=0.072118
   SIGNOFF PASS pid_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The project's own checks on ``t12``, and again on ``t14``: flat timing of the top with the four
routed slices passes every mode at both corners (worst setup +0.974 ns inside
a slice, worst hold +0.019 ns at the fast corner); the supply current density
is at most 22.8% of the derated limit (a cell's Metal1 pin), with TopMetal2
at 13.4% beside a south tap; the trunks of ``clk``, ``pclk`` and ``tck`` keep
twice the default width and spacing; the MBIST and TAP runs and the scan shift
through all ten chains pass on the final netlists; the four-state reset
simulation of the RTL and of the synthesized netlists leaves no control output
unknown.

The whole run leaves out the kit's extra DRC rules at the top, as a release of
this size does. Run ``t15`` ran them once on the same layout with
``make drc-extra-top`` (the top's configuration with the extra rules on, DRC
alone): no marker, in 78 minutes.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4655 s
   SIGNOFF PARTIAL pid_top_extra (not signed off): 1 passed

Not checked in these runs: density and fill at both levels (see below), and
the insides of the slices and SRAMs, which the top's DRC and LVS take as
black boxes (each slice passed both in its own run).

Fill, density and worst paths (runs ``t20`` to ``t22``)
-------------------------------------------------------

The top's final stage now draws the kit's dummy fill into its GDS, over the
slices' own (:doc:`../doc/physical`, Fill and density). Without more room the
top could not reach the global Activ minimum of 35%: its rows east of the
slices and in the channels hold fill cells with about 29% Activ, and Activ fill
may not be drawn over a cell. After routing, the route stage therefore takes
out the fill cells that stand more than 5 um from any other cell. The routing
is unchanged: the DEF's NETS section is equal to that of ``t14`` byte for
byte, so the strict antenna run ``t16`` holds for it.

Run ``t20`` took out every such fill cell (358,223 of 453,669). Its whole
sign-off was stopped once its DRC had shown 152 NW.b markers (NWell space
0.62 um), each a gap of one site, 0.48 um, between two NWells: a single fill
cell taken out between two kept ones. Every other check that had run passed,
and the kit's density deck on the same GDS gave no marker. Fill cells now go
only in runs of at least 5 um along a row (355,462), and run ``t21`` repeated
the whole sign-off. Every figure equals ``t14``'s, the die area goal of the
lock (7,702,817 um2) holds with 7,702,800 um2, and the slice's run ``r18`` is
the one that the levels check found:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 90 s
   PASS  ir           2 of 2 items passed, 657 s
   PASS  lvs          11 of 11 items passed, 1079 s
   PASS  drc          3 of 3 items passed, 1585 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: synth_cells=5091 die_area_um2=7.7028e+06 core_area_um2=7.5801e+06 cell_area_um2=2.0288e+05
     wire_length_um=1.53e+06 power_mw=89.818 period_ns=8.51 setup_slack_ns=1.3453 hold_slack_ns=0.072118
   SIGNOFF PASS pid_top: 31 passed; not applicable: frozen, rebuilt, faults

Density over the whole die, from the run's density log (global rules; every
800 um window also passed AFil.g2 and g3 and MnFil.h and k):

.. code-block:: text

   Activ      Density % = 43.36%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 18.73%  [Min = 15.00%]
   Metal1     Density % = 42.37%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 45.99%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 47.55%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 50.54%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 44.62%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 44.14%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % = 49.02%  [Min = 25.00%,  Max = 70.00%]

Run ``t22`` ran the kit's extra rules, the fill rules among them, on the same
layout with ``make drc-extra-top``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1290 s
   SIGNOFF PARTIAL pid_top_extra (not signed off): 1 passed

The binding corners are the slow one for setup and the fast one for hold;
``func`` and ``bist`` give the same worst paths, and ``shift`` has 2.374 ns of
setup and 0.108 ns of hold. The five worst endpoints of ``func``, as the
sign-off report (``timing/func/CORNER/sta.tsv``) gives them:

.. code-block:: text

   slow, setup
   slack  max  setup  0  1.345320  u_reorder.pick_power_q[2]$_DFFE_PP_/D    u_skid0.read_pointer_q[1]$_DFFE_PN0P_/Q
   slack  max  setup  0  1.462428  u_reorder.pick_power_q[31]$_DFFE_PP_/D   u_skid2.read_pointer_q[0]$_DFFE_PN0P_/Q
   slack  max  setup  0  1.468432  u_reorder.pick_power_q[10]$_DFFE_PP_/D   u_skid2.read_pointer_q[0]$_DFFE_PN0P_/Q
   slack  max  setup  0  1.468862  u_reorder.pick_power_q[16]$_DFFE_PP_/D   u_skid2.read_pointer_q[0]$_DFFE_PN0P_/Q
   slack  max  setup  0  1.475523  u_reorder.pick_power_q[15]$_DFFE_PP_/D   u_skid0.read_pointer_q[1]$_DFFE_PN0P_/Q
   fast, hold
   slack  min  hold   0  0.072118  u_reorder_a.u_macro/A_DIN[28]            u_reorder.din_q[28]$_DFFE_PP_/Q
   slack  min  hold   0  0.076668  u_reorder_b.u_macro/A_DIN[28]            u_reorder.din_q[28]$_DFFE_PP_/Q
   slack  min  hold   0  0.081384  u_reorder_b.u_macro/A_BIST_DIN[20]       u_march_b.din_even_q$_DFFE_PN0P_/Q
   slack  min  hold   0  0.081645  u_reorder_b.u_macro/A_BIST_DIN[22]       u_march_b.din_even_q$_DFFE_PN0P_/Q
   slack  min  hold   0  0.081846  u_reorder_b.u_macro/A_BIST_DIN[24]       u_march_b.din_even_q$_DFFE_PN0P_/Q

No marker, fill rules included, in 21 minutes at six threads.

The project's own checks on ``t21``, with ``r18``: flat timing of the top with
the four routed slices passes every mode at both corners (worst setup
+0.974 ns, worst hold +0.019 ns, as before), the supply current density is at
most 22.76% of the derated limit (a cell's Metal1 pin on VDD), the trunks of
``clk``, ``pclk`` and ``tck`` pass, the MBIST and TAP runs and the scan shift
through all ten chains pass on the final netlists, the four-state reset leaves
no control output unknown, and each check rejects its bad input.

The worst setup paths run from the result skid buffers' read pointers into
the reorder's pick register, and the worst hold paths end at the reorder
buffers' data and BIST data inputs, from the registers at their pins, as in
the slice.

Run ``t23`` is the top's part of the same ``make signoff`` in a clean checkout
of commit ``6c82bd7`` with an empty build folder, which took 62 minutes with
the slice's. Its DEF is equal byte for byte to ``t21``'s, every figure and
density is the same, the verdict is SIGNOFF PASS with 30 checks passed (lock
not applicable there, as for ``r19``), and every own check and each of their
bad inputs passed.

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1206 s
   PASS  drc          3 of 3 items passed, 1744 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS pid_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
