Release 1.3 metal change (runs e1 to e3)
========================================

Release 1.3 adds CORE_STATUS.RESULT_STALL and raises the IDCODE version to 2
with the spare cells and the IDCODE tie pairs of release 1.2, on release 1.2's
final top. The base was the working build copied from release 1.2's clean
release build (runs ``r27`` and ``t43``); ``make eco-digest-check`` passed on
it against ``eco/base_digest.txt`` on all 93 lines. Both runs used
``make eco-layout`` at 5 threads.

Patch list
----------

``eco/metal_patch.txt`` takes 21 spares in 8 of the east column's clusters and
moves 57 pins. The four ``res_ready`` conditions are combined up the column,
each cluster near a skid buffer adding its slice, with a ``buf_4`` repeater
ahead of each long run and a spare diode at the far end. The set, the clear and
the sticky register sit at the bridge's core side.

.. list-table::
   :header-rows: 1

   * - Cluster (y, um)
     - Spares taken
     - Function
   * - 05 (816)
     - ``buf_4_0``
     - repeats slice 0's ``res_ready`` up to slice 1
   * - 09 (1,395)
     - ``nand2_1_0``, ``inv_2_0``, ``buf_4_0``, ``antennanp_0``
     - slices 0 and 1 ready, repeated up to slice 2
   * - 15 (2,258)
     - ``nand2_1_0``, ``inv_2_0``, ``buf_4_0``, ``antennanp_0``
     - slices 0 to 2 ready, repeated up to slice 3
   * - 22 (3,266)
     - ``nand2_1_0``, ``antennanp_0``
     - a stall of any slice
   * - 21 (3,126)
     - ``nand2_1_0``
     - the set, while ``u_enable_sync`` shows the block enabled
   * - 24 (3,559)
     - ``nand2_1_0``
     - a write with data bit 4
   * - 20 (2,982)
     - ``inv_2_0``, ``nor2_1_0``, ``antennanp_1``
     - CORE_STATUS in the decode state (from ``_02845_``), and the clear
   * - 19 (2,835)
     - ``sdfrbp_1_0``, ``o21ai_1_0``, ``inv_2_0``, ``mux2_1_0``, ``antennanp_0``
     - the register, its next state, its true output, and read data bit 4

The register is on ``clknet_leaf_76_clk`` (the leaf of ``rdata_q[4]``, now 7
sinks), the reset net and scan enable of its chain neighbours, and stands
ahead of ``rdata_q[4]`` in the ``clk`` chain of ``scan_in[8]``, which grows to
1,531 flops. ``rdata_q[4]`` takes its next state from the multiplexer, which
selects the register in the CORE_STATUS decode, where the old next state is 0.
The IDCODE nets of bits 29 and 28 move to the other cell of their pairs.

Run e1: two pins shut in
------------------------

The first route found no way into two pins of the patch: the Q output of
cluster 19's flop and the pin of cluster 20's first diode, both covered by the
held wiring of neighbouring nets. Releasing those nets would have rerouted
nets outside the patch, so the patch was changed instead: the register is read
from Q_N through cluster 19's spare inverter, and cluster 20's second diode is
used. No other net was touched.

Run e2: the change
------------------

All 49 nets of the patch (33 changed, 16 new) were routed in 51 s with no
routing violation, with the other 11,555 nets held as special wiring
(218,087 shapes). The splice kept 11,559 nets line for line. The final stage
took 718 s, 454 s of it for the metal fill.

.. list-table::
   :header-rows: 1

   * - Wire
     - um
   * - on the 49 nets after the change
     - 7,596.6
   * - on the 33 changed nets before it
     - 2,604.9
   * - added
     - 4,991.7
   * - of it on the 16 new nets
     - 4,280.6

Among the changed nets, ``clknet_leaf_76_clk`` grew from 102.2 to 210.8 um,
the reset net ``net4567`` from 75.6 to 181.0 um, and ``u_bridge_core.write_q``
from 3.9 to 150.0 um. The longest new nets are the three repeated ready nets
(599, 910 and 1,093 um).

The change's paths, at the fast corner for hold and the slow one for setup,
the worst of ``func`` and ``bist`` (ns):

.. list-table::
   :header-rows: 1

   * - End
     - Hold before routing
     - Hold, routed
     - Setup, routed
   * - ``spare_19_sdfrbp_1_0/D``
     - 0.208
     - 0.213
     - 3.778
   * - ``spare_19_sdfrbp_1_0/SCD`` (from ``rdata_q[16]``)
     - 0.182
     - 0.193
     - 7.188
   * - ``spare_19_sdfrbp_1_0/RESET_B``
     - 0.689
     - 0.688
     - 5.463
   * - ``rdata_q[4]/D``
     - 0.316
     - 0.321
     - 1.857
   * - ``rdata_q[4]/SCD`` (from the register)
     - 0.204
     - 0.205
     - 7.438

In ``shift`` the hold figures are the same. The routed clock arrives at the
register at 2.032 ns (fast) and 4.317 ns (slow), with ``rdata_q[4]`` at 2.032
and 4.316 and ``rdata_q[16]`` at 2.027 and 4.300.

Picture
-------

The patch's 49 nets (green) over the changed top's east column, from the
spares' box widened by 40 um, in four panels from north (left) to south
(right), x 1,703.4 to 1,832.3 um, y 3,608.3 down to 772.7 um. The other nets
are hidden; the rest is the column's cells as the layout viewer draws them. ``make eco-picture`` (``eco/picture.tcl``) writes them from the final
DEF; the files in ``doc/images`` are copies of its output for run ``e5``,
whose DEF is ``e2``'s.

.. list-table::

   * - .. image:: ../doc/images/pid_top_eco_change_0.png
          :width: 160
     - .. image:: ../doc/images/pid_top_eco_change_1.png
          :width: 160
     - .. image:: ../doc/images/pid_top_eco_change_2.png
          :width: 160
     - .. image:: ../doc/images/pid_top_eco_change_3.png
          :width: 160
   * - y 2,899 to 3,608 um
     - y 2,191 to 2,899 um
     - y 1,482 to 2,191 um
     - y 773 to 1,482 um

Masks
-----

``make eco-gds-compare`` on the changed top GDS against the base's: the slice
cells, every front-end layer and the Activ and GatPoly fill are the same, and
the change's masks are Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4
and Metal5 (with the Metal2 to Metal5 fill redrawn). TopMetal1, TopVia1,
TopMetal2, TopVia2 and the Metal1 fill are unchanged.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes added
     - Removed
   * - Metal1 8/0
     - 108
     - 68
   * - Via1 19/0
     - 108
     - 68
   * - Metal2 10/0
     - 671
     - 481
   * - Via2 29/0
     - 332
     - 222
   * - Metal3 30/0
     - 700
     - 357
   * - Via3 49/0
     - 164
     - 30
   * - Metal4 50/0
     - 351
     - 75
   * - Via4 66/0
     - 86
     - 20
   * - Metal5 67/0
     - 111
     - 25

Cell counts
-----------

Sign-off's frozen check passes (base_layers, pins, pin order, outline,
TopMetal1 and TopMetal2 with 0 changes) and counts 49 nets rerouted, the
patch's own. It also gives 2 cells added and 2 removed. On copies of the
changed DEF run through the frozen check alone, undoing the IDCODE flip gave 0
and 0, and one dangling net on ``bit29_hi`` alone gave 1 added: sign-off counts
a cell as added when its first pin is connected and as removed when its last
pin is freed, so ``bit29_hi`` and ``bit28_lo`` count as added and ``bit29_lo``
and ``bit28_hi`` as removed, although all four stay where they were. Listing
them under the frozen table's ``except`` does not change the counts. The two
goals stand open in ``signoff/pending`` as a fault of the command, and
``make eco-cells`` stands in: 0 cells added, removed, resized or moved, with
the four tie cells and five diodes listed as connected or freed.

Run ``e4`` tried the two rows again on the ``e2`` layout with the same
sign-off version (1.6d): ``signoff run signoff/pid_top_eco.toml --only frozen``
passed frozen (6 of 6) and gave the same figures, 2 cells added, 2 removed, 0
resized, 0 moved and 49 nets rerouted, so both rows stay.

Sign-off
--------

``signoff run signoff/pid_top_eco.toml --record`` on the ``e2`` layout gave
SIGNOFF OPEN, with every check passed and the goals open on the two rows of
``signoff/pending``:

.. code-block:: text

   PASS  bench        17 of 17 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  slack        72 of 72 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   OPEN  goals        6 of 8 items passed
   SIGNOFF OPEN pid_top_eco (not signed off): 30 passed; open: goals; not applicable: rebuilt, faults, record

The RTL check proved the final netlist against the patched RTL with no point
left to random cycles, and equivalence proved it against the patched
synthesis. ``make eco-checks`` then passed all 12 of the top's own checks on
the changed top, and ``make eco-checks-bad`` rejected every bad input. The
kit's extra DRC rules passed on the same GDS (run ``e3``, 42 minutes).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (``t43``)
     - 1.3 (``e2``)
   * - Setup, slow corner
     - +0.766 ns
     - +0.760 ns
   * - Hold, fast corner
     - +0.102 ns
     - +0.102 ns
   * - Power at the peak workload
     - 91.77 mW
     - 91.78 mW
   * - Static drop, VDD, at the workload and 1.25 times it
     - 0.644% / 0.804%
     - 0.644% / 0.804%
   * - Worst current density of the derated limit; Via4 onto the buffers
     - 40.21%; 2.66%
     - 40.21%; 2.66%
   * - Strict antenna ratio, classes (a) to (d)
     - 84.7, 133.8, 179.3, 167.1
     - 84.7, 133.8, 179.3, 167.1
   * - Flat timing with the routed slices, setup / hold
     - +0.798 / +0.102 ns
     - +0.792 / +0.102 ns
   * - Wire length
     - 1,481,043 um
     - 1,486,030 um
   * - Trunks, tap corridors
     - 173 nets on Metal4 and Metal5; 30 um free at every tap
     - the same
   * - Scan chains
     - chain 8 of 1,530 flops
     - chain 8 of 1,531 flops, the new register at place 1,069

The worst setup path is release 1.2's, from the core reset synchronizer to
``u_reorder_b`` ``A_MEN``, 6 ps later: the reset net of the new register
(``net4567``) grew by 105 um on that reset tree. The next paths, from
``u_skid3`` into the reorder's pick registers, lost 9 to 28 ps beside the new
wires in the column. Of the new nets only ``result_stall`` passes 50 in the
strict antenna run, at 69.1 (class c).

Release
-------

The base here was a copy of release 1.2's release build. Release 1.3 was
then built from a clean checkout with an empty build folder (runs ``r28``,
``t45``, ``e5`` and ``e6``, :doc:`release_1_3`): the rebuilt base matched the
digest, and the changed top's DEF came out byte for byte as ``e2``'s.
