Slice to GDS and sign-off
=========================

Run ``r06`` took the slice from placement through the clock tree, global and
detailed routing, fill and the GDS merge on the first outline (1,640 x
880.74 um). The trunk from ``clk`` runs at twice the default width and spacing
on Metal4 and Metal5 through one ``sg13g2_buf_16`` to the tree root, and the
three macro clock gates hang on it behind a delay cell each, so the macros
lead their registers by 0.51 to 0.53 ns at the slow corner (0.18 to 0.21 ns at
the fast one). Global routing left one edge one track over with free tracks
beside it, detailed routing ended with no violation, and antenna repair went
from 21 at global routing to none.

Two things were wrong on the way. The stage reports first read routed hold at
-0.55 ns, because the timer saw the extraction only through a SPEF written and
read again; the scripts now do that, and the same database reads -0.012 ns,
against +0.040 ns at sign-off. The GDS merge first found no macro layouts, until
the flow was given the kit's SRAM GDS.

Run ``r07`` was the whole sign-off of ``r06``. Every check passed but
``record`` (no ``runs/signoff.csv`` yet). Utilization came out at 52.7%: the
tree and repair added 4.0% to the placed cell area, not the 18% the plan
assumed. The outline was therefore sized again from the routed area, to
1,640 x 827.82 um (:doc:`../doc/physical`), and run ``r08`` repeated the flow
and the whole sign-off with ``--record``.

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   figures: synth_cells=18286 die_area_um2=1.3576e+06 core_area_um2=1.3248e+06
     cell_area_um2=3.4983e+05 power_mw=20.865 setup_slack_ns=0.97442 hold_slack_ns=0.01887
   SIGNOFF PASS pid_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - die (um)
     - 1,640 x 880.74
     - 1,640 x 827.82
   * - utilization
     - 52.7%
     - 56.1%
   * - setup slack, slow (ns)
     - +1.301
     - +0.974
   * - hold slack, fast (ns)
     - +0.040
     - +0.019
   * - clock skew / port skew (ns)
     - 0.169 / 0.084
     - 0.208 / 0.085
   * - power at the workload (mW)
     - 20.55
     - 20.86
   * - static drop
     - 0.024%
     - 0.022% (limit 0.6%)
   * - router violations / DRC
     - 0 / 0
     - 0 / 0

The project's own checks on ``r08``: the worst supply current density is 13.3%
of 0.6 times the LEF limit (a Metal1 cell pin on VSS; limit 70%), and the trunk
check passes its 31 segments, with one 0.52 um landing patch of default width
beside the via stack down to the ``u_coef`` delay cell listed as pin access.

Not checked: metal density (sign-off's DRC runs without it and no fill is
drawn), and the insides of the kit's SRAM macros, which DRC and LVS take as
black boxes.

Run ``r11`` rebuilt the slice from the committed files on a new machine, after
the wrappers' assertions had been changed to judge only after reset (the
netlist is unchanged), and repeated the whole sign-off: SIGNOFF PASS with 30
checks passed, ``record`` among them, and every figure equal to ``r08``. The
current density check gives 13.3% again (a cell's Metal1 pin on VSS).

Run ``r13`` is the slice's part of ``make signoff SIGNOFF_FLAGS=--record`` in a
clean checkout of commit ``f51c4fc``: SIGNOFF PASS with the same figures, and
``runs/signoff.csv`` unchanged.
