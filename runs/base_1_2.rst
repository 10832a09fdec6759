Release 1.2 layouts
===================

Release 1.2 adds spare cells and metal-programmable IDCODE fields to the base
layers of both levels, draws the fill as front-end and metal steps on request,
and adds diodes where the strict antenna deck finds a net over 180. These are
the working build's layouts of that change. Release 1.2's run from a clean
checkout of commit ``e1a50ba`` (runs ``r27``, ``t43`` and ``t44``) gave the
same figures (:doc:`release_1_2`).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - What ran
     - Result
   * - ``r24``
     - ``pid_slice``
     - release 1.1's slice (``r23`` layout) judged alone with the density
       rules (``density = true`` in a copy of the configuration,
       ``--only drc``)
     - only TM1.c and TM2.c fail, as in ``r17``; Activ 35.38%
   * - ``r25``
     - ``pid_slice``
     - spares, the diodes at the north pins and result outputs, the diode
       stage; ``make views``, whole sign-off with ``--record``
     - SIGNOFF PASS, setup +0.941 ns, hold +0.115 ns
   * - ``r26``
     - ``pid_slice``
     - the ``r25`` slice judged alone with the density rules
     - only TM1.c and TM2.c fail; Activ 35.53%
   * - ``t40``
     - ``pid_top``
     - spares, IDCODE pairs, the diode stage, on the ``r25`` slice views;
       ``make views-top``, whole sign-off with ``--record``, own checks
     - SIGNOFF PASS, setup +0.766 ns, hold +0.102 ns; every own check and
       its bad input passed
   * - ``t42``
     - ``pid_top``
     - ``make drc-extra-top`` on the ``t40`` GDS, and ``make handoff`` from
       the ``r25`` and ``t40`` sign-off runs, in the working build
     - the kit's extra rules: drc passed (28 min at six threads); hand-off
       built, with 988 and 1,273 spare cells listed, the 15 IDCODE bits and
       all 36 SDC read-backs passing
   * - ``t41``
     - ``pid_top``
     - ``t40`` from its tree, hold repaired on the global routes without the
       extra 0.2 ns at the slices' and buffers' clock pins
       (``TOP_HOLD_PIN_EXTRA=0``), routed, flow timing only
     - fast hold -0.029 ns at the slices' inputs once routed

The layouts ran in the working build at eight threads for the slice and five
for the top; the diode stage always routes at three.

Slice
-----

The slice carries 52 spare clusters (988 cells, 11,699 um2) and 152 diodes
placed before global routing: beside the gates of its 52 north inputs, the
drivers of its 42 north outputs and the drivers of its 56 result outputs. Its
diode stage found 11 gates over the bars and gave each a diode:

.. code-block:: text

   (a) nets from the slice's inputs               18     3        195.7  iq_valid                                < 18  -
   (c) slice-only nets                            66     8        195.9  net3250                                 < 18  -
   antenna eco: 11 marked gates in build/flow/pid_slice/eco/gates.txt
   antenna eco: 0 routing violations left
   stage eco (extracted): setup WNS 0.640 ns, TNS 0.000 ns; hold WNS 0.068 ns, TNS 0.000 ns

Sign-off of ``r25`` passed every check, with the record renewed:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 218 s
   hold/func/fast_1p32V_m40C 0.11514 ns, u_corner_turn.write_data_q[29] to u_bank_b.u_macro/A_DIN[61]
   setup 0.94113 ns, u_velocity.cordic_step_q[2] to u_velocity.y_q[23]
   SIGNOFF PASS pid_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (``r23``)
     - 1.2 (``r25``)
   * - Placed cells
     - 22,247
     - 23,370
   * - Cell area
     - 356,693 um2
     - 369,377 um2
   * - Utilization
     - 56.6%
     - 57.6%
   * - Setup, hold
     - +1.008, +0.093 ns
     - +0.941, +0.115 ns
   * - Power at the workload
     - 21.02 mW
     - 21.27 mW
   * - Static drop, worse rail
     - 0.021%
     - 0.030%
   * - Worst current density
     - 15.09%
     - 11.99% (Metal1, VSS)
   * - Worst distance to a spare cluster
     - -
     - 152.3 um
   * - Wire length
     - -
     - 1,055,498 um

Judged alone with the density rules, the slice fails only TM1.c and TM2.c
(TopMetal1 15.61%, TopMetal2 0%), which the top's grid and fill own, in both
``r24`` and ``r26``:

.. code-block:: text

   Activ      Density % = 35.53%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 23.55%  [Min = 15.00%]
   Metal1     Density % = 41.56%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 37.68%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 15.61%  [Min = 25.00%,  Max = 70.00%]

Activ is the tightest figure, 0.53 points over the minimum.

Top
---

The top carries 67 spare clusters (1,273 cells, 15,074 um2) and the 15 IDCODE
pairs. Its diode stage found 32 gates over the bars on 31 nets and gave each a
diode:

.. code-block:: text

   (b) top nets driven by slice outputs           46     5        195.8  _00425_                                 < 18  -
   (c) top-only nets                             271    26        199.8  net4184                                 < 18  -
   antenna eco: 32 diodes on 31 nets
   antenna eco: 0 routing violations left

The read-backs of the final database passed: 1,273 spares in 67 clusters,
the worst logic cell 158.7 um from a cluster (``input1623`` in the west
margin), utilization 85.8%, and every IDCODE bit on a locked tie cell of its
value with the other value abutting. Sign-off of ``t40`` passed every check:

.. code-block:: text

   hold/func/fast_1p32V_m40C 0.10177 ns, u_march_a.din_odd_q to u_reorder_a.u_macro/A_BIST_DIN[23]
   setup/func/slow_1p08V_125C 0.76569 ns, u_core_reset_sync.sync_q to u_reorder_b.u_macro/A_MEN
   ir 0.6435 % (at most 1), 7.72 mV at load_slew5468 (1697.3, 1367.87)
   SIGNOFF PASS pid_top: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (``t38``)
     - 1.2 (``t40``)
   * - Placed cells of the top's own
     - 12,144
     - 13,331
   * - Utilization (slices and buffers as macros)
     - 85.5%
     - 85.8%
   * - Setup, hold
     - +1.024, +0.090 ns
     - +0.766, +0.102 ns
   * - Flat timing with the routed slices, setup / hold
     - +1.008 / +0.090 ns
     - +0.798 / +0.102 ns
   * - Power at the workload
     - 90.60 mW
     - 91.77 mW
   * - Static drop, worse rail, at the workload / 1.25 times it
     - 0.635% / 0.794%
     - 0.644% / 0.804%
   * - Worst current density
     - 38.45%
     - 40.21% (Metal1)
   * - Worst Via4 onto the reorder buffers
     - 2.62%
     - 2.66%
   * - Wire length
     - 1,460,608 um
     - 1,481,043 um

The own checks of ``make signoff`` were run one by one on both levels, each
with its bad input: trunks, current density, flat timing, the netlist MBIST
and TAP runs, the scan shift on the final netlists, the four-state reset,
the static drop, the tap corridors, the spare and IDCODE read-backs, the fill
steps and the strict antenna ratios. All passed. ``make fill-steps`` also ran
on the top's GDS (891 s, equal on every layer). The setup path that binds at
the top is the core reset's recovery into ``u_reorder_b``; release 1.1's was
+1.024 ns.

Hold repair's extra uncertainty
-------------------------------

The top's hold repair on the global routes gives the checks at the slices'
and the reorder buffers' clock pins 0.2 ns more uncertainty
(``TOP_HOLD_PIN_EXTRA``). Release 1.1 took that figure from runs ``t30`` to
``t35`` (:doc:`outline_1_1`), in which the routed layouts missed hold by up to
0.055 ns where the repair had reached its margin of 0.1 to 0.15 ns. The stage
reports now give the worst hold of each endpoint group, so the gap between the
global routes and the routed extraction is read directly (func mode):

.. list-table::
   :header-rows: 1

   * - Group
     - Layout
     - Global routes, fast / slow
     - Routed, fast / slow
     - Gap, fast / slow
   * - slices' inputs
     - 1.1 (``t38``)
     - 0.341 / 0.892
     - 0.212 / 0.698
     - 0.129 / 0.194
   * - slices' inputs
     - 1.2 (``t40``)
     - 0.297 / 0.891
     - 0.148 / 0.609
     - 0.149 / 0.282
   * - slices' inputs
     - 1.2 without the extra (``t41``)
     - 0.108 / 0.470
     - -0.029 / 0.208
     - 0.137 / 0.262
   * - reorder buffers' inputs
     - 1.1 (``t38``)
     - 0.103 / 0.280
     - 0.097 / 0.262
     - 0.006 / 0.018
   * - reorder buffers' inputs
     - 1.2 (``t40``)
     - 0.099 / 0.264
     - 0.099 / 0.247
     - 0.000 / 0.017
   * - reorder buffers' inputs
     - 1.2 without the extra (``t41``)
     - 0.101 / 0.254
     - 0.097 / 0.178
     - 0.004 / 0.076

The 1.1 figures were read afterwards from the ``t38`` stage databases with the
same report. At the slices the gap is 0.13 to 0.15 ns at the fast corner, so
1.2 still needs the extra there: without it (``t41``) the routed slices' inputs
miss hold by 0.029 ns. At the reorder buffers the gap is at most 0.02 ns, and
the extra does not raise the repaired slack there (0.099 ns with it, 0.101 ns
without), so it neither serves nor costs anything at those pins. ``t41``'s
flow setup was 0.49 ns better (+1.121 against +0.631 ns routed), since the
repair inserts fewer hold buffers.
