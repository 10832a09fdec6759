Release 1.1 layouts
===================

Release 1.1 keeps the RTL, the slice's outline and its macros, places every
pin of both levels from a pin plan, and narrows the top from 2,200 x 3,501.28
um to 1,850 x 3,729.28 um. The runs below were made in the working build, one
change at a time where a run showed a cause. Timing in this page is the flow's
own: each mode alone at one corner, on the global routes or on the routed
extraction. Sign-off's figures for the released layouts are in
:doc:`release_1_1`.

Slice with its pin plan (``r22``)
---------------------------------

The slice was laid out again on its unchanged outline with the hand-written
pin plan and a hold margin of 0.18 ns in place of 0.1 ns, because release 1.0
kept only +0.019 ns at the fast corner (``u_coef`` ``A_DIN[0]``) against the
aim of +0.05 ns. Sign-off's timing groups on the routed slice:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (``r21``)
     - ``r22``
   * - setup, slow corner (ns)
     - +0.974
     - +1.008
   * - hold, fast corner (ns)
     - +0.019
     - +0.093
   * - cells placed (final)
     - 21,584
     - 22,247
   * - cell area (um2)
     - 349,827
     - 356,693
   * - utilization
     - 56.1%
     - 56.6%

The worst hold is now at ``u_bank_b`` (``u_corner_turn.write_data_q[26]`` into
``A_DIN``), +0.0930 ns, where the macro's own hold time sets the figure.

Top on the smaller outline
--------------------------

Each run placed, built the tree and routed globally in about two minutes, so
every outline was judged at global route before it was routed.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow at global route (tracks)
     - Setup at global route (ns)
     - Result
   * - ``t27``
     - 1,850 x 3,716.60 um, ``u_slice0`` 241.92 um up, three TopMetal1 pairs
       in the column, north signals at 4.8 um from x 1,152 um
     - 6,451 (Metal2 1,899, Metal3 2,782, Metal4 804, Metal5 966)
     - +0.060
     - vertical overflow in the column beside the skid buffers, horizontal
       overflow along the band and in the north band where the north pins'
       wires run to the column; the router dropped the trunk rule on 212
       clock nets
   * - ``t28``
     - one TopMetal1 pair in the column, at its east edge; north signals at
       1.92 um over the column; ``u_slice0`` 249.48 um up
     - 2,135 (Metal3 1,438, Metal5 569)
     - -0.008
     - the column's overflow gone (Metal2 93, Metal4 35); the band still
       overflowed, tightest at 131% above ``u_reorder_a``
   * - ``t29``
     - ``u_slice0`` 260.82 um up, north band 40 um
     - 412
     - -0.433
     - the top's logic spread into the channels and the band (the TAP from
       x 14 to 1,772 um), the skid buffers clocked 5.4 to 5.7 ns after the
       port, ``u_skid2`` to ``u_reorder.pick_power_q[16]`` short
   * - ``t30``
     - soft placement blockages over the channels, the north band over the
       slices and the band west of the buffers
     - 93 (Metal2 55, Metal3 3, Metal4 33, Metal5 2), tightest 111%
     - +0.464
     - routed with no violation; setup +1.095 ns extracted; fast hold -0.026
       ns at the IQ inputs into ``u_slice3``
   * - ``t31``
     - hold repaired with the fast corner alone
     - 93
     - +0.521
     - fast hold -0.041 ns once routed (``iq3_first``)
   * - ``t32``
     - hold repaired one corner a session, inputs into the slices 0.15 ns early
     - 93
     - +0.486
     - fast hold +0.022 ns (``scan_in[7]`` into ``u_slice3``), slow hold
       +0.044 ns at ``u_reorder_a`` ``A_DIN``
   * - ``t33``
     - as ``t32`` with a hold margin of 0.15 ns
     - 93
     - -6.241
     - stopped at global route: the fast corner's session put hold buffers on
       paths that are critical at the slow corner
   * - ``t34``
     - both corners in one session again, margin 0.15 ns, inputs into the
       slices 0.2 ns early
     - 93
     - +0.187
     - slow hold -0.055 ns at ``u_reorder_a`` ``A_DIN[19]`` once routed, which
       the repair had left within its margin (RSZ-0064)
   * - ``t35``
     - margin 0.1 ns, both corners, and 0.2 ns more hold uncertainty at the
       clock pins of the slices and the reorder buffers in the repair session
     - 93
     - +0.482
     - routed with no violation; setup +1.097 ns, hold +0.080 ns fast and
       +0.255 ns slow (flow timing, extracted); 862 hold buffers
   * - ``t36``
     - north band one row taller (43.78 um), die 1,850 x 3,729.28 um
     - 395 (Metal2 178, Metal3 77, Metal4 113, Metal5 27), no gcell over 100%
     - +0.464
     - routed with no violation; the clock trunks on Metal4 and Metal5 only;
       sign-off's DRC found one NW.b marker
   * - ``t37``
     - fill cells thinned over the same intervals in the two rows that share
       an NWell
     - 395
     - +0.464
     - the routing of ``t36``; the release layout

Three causes decided the outline. The TopMetal1 straps in the column are fed
down to Metal1 through via stacks that close Metal2 and Metal4 under them, so
three pairs cost the column about 125 of its 333 tracks a layer, and one pair at the
east edge (which also keeps the north tap at x 1,760 um on a TopMetal2 strap
that reaches a TopMetal1 one) left the column within capacity. The band above
the buffers carries every wire to their pins along it, and the area over the
buffers gives those wires no north to south layer to reach a Metal5 track, so
the band needed 58 um of rows. Without blockages the placer filled the free
rows of the channels and the band with the top's logic, which stretched the
clock trees and the paths from the skid buffers.

The hold repair counts the port budgets from the tree's mean latency. With
both corners loaded that latency is the slow corner's, and on the global
routes the slices' and the reorder buffers' clock pins lead the registers
around them by up to 0.2 ns more than the routed extraction shows. A session
with the fast corner alone saw the ports right but not the slow corner's
setup. The released flow therefore repairs with both corners and gives the
checks at those clock pins 0.2 ns more hold uncertainty in that session only.

Sign-off of ``t35`` in the working build passed every check but ``record``,
whose figures had moved as intended and were renewed, and every own check
passed but the trunk check of the top: the trunk of ``clk`` to ``u_slice3``
ran 35.44 um on Metal3 in the north band (``clknet_leaf_0_clk`` at
(867.16, 3708.40) um), where it has to pass the via stacks of the TopMetal1
straps over the slices at twice the default spacing. Global routing had no
overflow there, so the detour came from detailed routing in a band of 30 um of
rows. Run ``t36`` gave the north band one more row, which the area target
still allows (6,899,168 um2), and its trunks are on Metal4 and Metal5 alone.

Sign-off of ``t36`` in the working build (run at six threads beside the
release checkout's flow) passed every check but ``drc``, with setup +1.024 ns
and hold +0.090 ns, and one marker:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1690 s
           fail rule/NW.b: 1 of '5.1.NW.b : Min. NWell space or notch (same net). [...] is 0.62 um'
             at (1756.32, 3402.00) in pid_top

The marker sat on the boundary between an upright row and the flipped row
above it, whose NWells are one. The thinning of fill cells had taken a run out
of the upper row from x = 1,750.08 to 1,756.80 um and one of the lower row
that ended at 1,755.84 um, so the shared NWell stepped by one site there.
Run ``t37`` thins both rows of such a pair over the intersection of their runs
and puts one-site fill cells back where a removed cell straddled an end. A
scan of the routed DEF for an NWell end within 1.5 um of the other row's
found two such places in ``t36`` (the marker's and one at y = 2,029.86 um)
and none in ``t37``; the routing is unchanged.

The column's busiest cut in ``t36`` is at y = 2,350 um, 424 nets with a
global route across it on Metal2 or Metal4 (``make column-demand``, *Physical
plan*, section Top floorplan).
