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

Not checked: density and fill at both levels,
and the insides of the slices and SRAMs, which the top's DRC and LVS take as
black boxes (each slice passed both in its own run).
