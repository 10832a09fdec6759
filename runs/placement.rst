Placement of both levels
========================

Slice
-----

Run ``r02`` placed the scan-swapped slice on the 1,640 x 880.74 um outline
with timing-driven placement off. Slow-corner setup after ``repair_design`` was
-0.733 ns (TNS -12.6 ns) in ``func``, with the worst endpoint at
``u_velocity.x_q[23]``. The cause was placement, not logic depth: the same
netlist on the same outline meets the period once placement is timing-driven.

Run ``r03`` turned timing-driven placement on and kept each macro's 64 capture
registers in a six-row band along its pin edge. Nothing else changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - setup WNS, ``func`` and ``bist`` (ns)
     - -0.733
     - +0.777
   * - setup TNS (ns)
     - -12.6
     - 0
   * - setup WNS, ``shift`` (ns)
     - -
     - +15.5
   * - read path slack ``u_bank_a`` / ``u_bank_b`` / ``u_coef`` (ns)
     - - / 0.965 / -
     - 1.149 / 1.030 / 2.103
   * - placed utilization (projected with 18% growth)
     - 51.7% (56.0%)
     - 51.7% (56.0%)

The worst paths of ``r03`` are the CORDIC step and the R1 products in
``u_velocity``:

.. code-block:: text

   u_velocity.cordic_step_q[1]  -> u_velocity.z_q[16]        49 cells  7.141 ns  +0.777
   u_velocity.product_real_q    -> u_velocity.r1_imag_q[33]  40 cells  7.112 ns  +0.790

They use about 7.1 of the 8.25 ns left after uncertainty, so the tree and the
routed wire have about 0.8 ns to spend. No RTL change was needed at placement.

In ``shift`` the capture registers behind ``A_DOUT`` first had no launching
clock, because test mode stops the macro clocks (832 unconstrained endpoints).
The shift constraints now hold the macro outputs by case analysis with the
reason written beside it: the macros take no clock edge in test mode, so their
outputs stand still while the capture registers shift.

Top
---

Run ``r04`` placed the top with the four slice abstracts and timing-driven
placement off: -2.87 ns, on paths from ``u_skid2`` through the reorder's pick
logic into ``u_reorder.pick_power_q``, which cross the east column from the
slices' result pins to the reorder buffers. Run ``r05`` turned timing-driven
placement on and gave the layout a 0.75 ns slew limit, so that repair buffers
the long wires in the east column.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - setup WNS, ``func`` and ``bist`` (ns)
     - -2.87
     - +0.424
   * - setup WNS, ``shift`` (ns)
     - -
     - +2.338
   * - worst path
     - ``u_skid2`` to ``u_reorder.pick_power_q``
     - ``u_reorder_b.u_macro/A_DOUT[20]`` to its capture register

In ``r05`` the worst path is the reorder buffer's read, 6.77 ns clock to output
plus 0.72 ns of wire; the worst logic path has +0.68 ns.

Not checked at placement: hold (no clock tree yet), the macros' early clocks,
routing congestion.
