Runs
====

Each row is one run of the flow or of the sign-off command. Slack is setup at
the slow corner (worst of ``func`` and ``bist``) and hold at the fast corner,
in ns; TNS in ns; area is the placed cell area without macros. A dash means
that the run did not reach the stage that gives the figure. Records of the
runs that decided something are linked from the last column.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - ``pid_slice``
     - synthesis, ``LANES`` 1, 2, 4
     - estimate only
     - -
     - -
     - -
     - -
     - -
     - :doc:`lanes`
   * - r02
     - ``pid_slice``
     - global placement, not timing-driven
     - -0.733
     - -12.6
     - -
     - -
     - -
     - -
     - :doc:`placement`
   * - r03
     - ``pid_slice``
     - global placement and repair, timing-driven
     - +0.777
     - 0
     - -
     - -
     - -
     - 336,002 (scan swapped, before repair)
     - :doc:`placement`
   * - r04
     - ``pid_top``
     - global placement, not timing-driven
     - -2.87
     - -
     - -
     - -
     - -
     - -
     - :doc:`placement`
   * - r05
     - ``pid_top``
     - global placement and repair, timing-driven, layout slew limit
     - +0.424
     - 0
     - -
     - -
     - -
     - -
     - :doc:`placement`
   * - r06
     - ``pid_slice``
     - routed, GDS, quick sign-off (1,640 x 880.74 um)
     - +1.301
     - 0
     - +0.040
     - 0
     - 0
     - 349,591
     - :doc:`slice_signoff`
   * - r07
     - ``pid_slice``
     - whole sign-off of r06
     - +1.301
     - 0
     - +0.040
     - 0
     - 0
     - 349,591
     - :doc:`slice_signoff`
   * - r08
     - ``pid_slice``
     - routed on the 1,640 x 827.82 um outline, whole sign-off: SIGNOFF PASS
     - +0.974
     - 0
     - +0.019
     - 0
     - 0
     - 349,827
     - :doc:`slice_signoff`
   * - t09
     - ``pid_top``
     - routed on the first slice views, whole sign-off stopped before DRC
     - +1.268
     - 0
     - +0.069
     - 0
     - 0
     - -
     - failed gatesim and ir (VDD 1.034%)
   * - t10
     - ``pid_top``
     - routed on the 827.82 um slice views, quick sign-off
     - +0.514
     - 0
     - +0.055
     - 1,085 over reserve at global route
     - 0
     - 197,350
     - slack, electrical, clocks pass
   * - r11
     - ``pid_slice``
     - rebuilt from the committed files on a new machine, whole sign-off: SIGNOFF PASS
     - +0.974
     - 0
     - +0.019
     - 0
     - 0
     - 349,827
     - :doc:`slice_signoff`
   * - t11
     - ``pid_top``
     - east column TopMetal1 straps 20 um wide; stopped at global routing
     - -
     - -
     - -
     - 2,059 (GRT-0116)
     - -
     - -
     - :doc:`top_signoff`
   * - t12
     - ``pid_top``
     - TopMetal1 straps over the slices, routed, whole sign-off; fails only on pending rows and record
     - +1.345
     - 0
     - +0.072
     - 978 over reserve at global route
     - 0
     - 202,880
     - :doc:`top_signoff`
   * - r13
     - ``pid_slice``
     - ``make signoff`` from a clean checkout, whole sign-off recorded: SIGNOFF PASS
     - +0.974
     - 0
     - +0.019
     - 0
     - 0
     - 349,827
     - :doc:`slice_signoff`
   * - t14
     - ``pid_top``
     - ``make signoff`` from a clean checkout, whole sign-off recorded: SIGNOFF PASS
     - +1.345
     - 0
     - +0.072
     - 978 over reserve at global route
     - 0
     - 202,883
     - :doc:`top_signoff`
   * - t15
     - ``pid_top``
     - DRC of the ``t14`` layout with the kit's extra rules (``make drc-extra-top``), 78 minutes
     - -
     - -
     - -
     - -
     - 0
     - -
     - :doc:`top_signoff`
   * - t16
     - ``pid_top``
     - strict antenna rules on the ``t14`` GDS (``make antenna-strict-top``): no net over the kit's limits
     - -
     - -
     - -
     - -
     - 0
     - -
     - :doc:`antenna_top`
   * - r17
     - ``pid_slice``
     - ``r13`` layout with dummy fill, whole sign-off with the density rules: SIGNOFF OPEN on TM1.c and TM2.c only
     - +0.974
     - 0
     - +0.019
     - 0
     - 2 (TM1.c, TM2.c)
     - 349,827
     - :doc:`slice_signoff`
   * - r18
     - ``pid_slice``
     - as ``r17``, density left to the top's run: SIGNOFF PASS
     - +0.974
     - 0
     - +0.019
     - 0
     - 0
     - 349,827
     - :doc:`slice_signoff`
   * - t20
     - ``pid_top``
     - ``t14`` routing with fill cells thinned and dummy fill, whole sign-off stopped in DRC: 152 NW.b markers at one-site gaps
     - +1.345
     - 0
     - +0.072
     - 978 over reserve at global route
     - 152 (NW.b)
     - 202,883
     - :doc:`top_signoff`
   * - t21
     - ``pid_top``
     - as ``t20`` with fill cells taken out only in runs of 5 um, whole sign-off with the density rules: SIGNOFF PASS
     - +1.345
     - 0
     - +0.072
     - 978 over reserve at global route
     - 0
     - 202,883
     - :doc:`top_signoff`
   * - t22
     - ``pid_top``
     - DRC of the ``t21`` layout with the kit's extra rules (``make drc-extra-top``)
     - -
     - -
     - -
     - -
     - 0
     - -
     - :doc:`top_signoff`
   * - r19
     - ``pid_slice``
     - ``make signoff`` in a clean checkout of ``6c82bd7``, empty build folder: SIGNOFF PASS, layout equal to ``r18``
     - +0.974
     - 0
     - +0.019
     - 0
     - 0
     - 349,827
     - :doc:`slice_signoff`
   * - t23
     - ``pid_top``
     - the top's part of the same ``make signoff``: SIGNOFF PASS, layout equal to ``t21``, own checks and their bad inputs pass
     - +1.345
     - 0
     - +0.072
     - 978 over reserve at global route
     - 0
     - 202,883
     - :doc:`top_signoff`
   * - r20
     - ``pid_slice``
     - layout from the pin order file (``make final``): placed and routed DEF byte-equal to ``r18``, GDS equal in content
     - -
     - -
     - -
     - 0
     - -
     - 349,827
     - :doc:`release`
   * - t24
     - ``pid_top``
     - layout from the pin order file (``make final-top``): DEFs equal to ``t21`` but for 148 pins now FIXED instead of PLACED, GDS equal in content
     - -
     - -
     - -
     - 978 over reserve at global route
     - -
     - 202,883
     - :doc:`release`
   * - r21
     - ``pid_slice``
     - release 1.0: ``make signoff`` in a clean checkout of ``3ef504b``, empty build folder, then ``signoff run --release`` and ``make handoff``: SIGNOFF PASS in both runs, layout equal to ``r18``
     - +0.974
     - 0
     - +0.019
     - 0
     - 0
     - 349,827
     - :doc:`release`
   * - t25
     - ``pid_top``
     - the top's part of release 1.0: SIGNOFF PASS in both runs, routing equal to ``t21``, fill kept out of the taps' corridors, own checks and their bad inputs pass, hand-off built
     - +1.345
     - 0
     - +0.072
     - 978 over reserve at global route
     - 0
     - 202,883
     - :doc:`release`
   * - t26
     - ``pid_top``
     - DRC of the ``t25`` GDS with the kit's extra rules (``make drc-extra-top``)
     - -
     - -
     - -
     - -
     - 0
     - -
     - :doc:`release`
   * - r22
     - ``pid_slice``
     - release 1.1: pin plan and hold margin 0.18 ns, to GDS, whole sign-off in the working build: SIGNOFF PASS
     - +1.008
     - 0
     - +0.093
     - -
     - 0
     - 356,693
     - :doc:`outline_1_1`
   * - t27
     - ``pid_top``
     - release 1.1 outline, 1,850 x 3,716.60 um, three TopMetal1 pairs in the column, to global route
     - +0.060
     - -
     - +0.078
     - 6,451
     - -
     - -
     - :doc:`outline_1_1`
   * - t28
     - ``pid_top``
     - one TopMetal1 pair at the column's east edge, north signals over the column, to global route
     - -0.008
     - -
     - +0.095
     - 2,135
     - -
     - -
     - :doc:`outline_1_1`
   * - t29
     - ``pid_top``
     - ``u_slice0`` 260.82 um up, north band 40 um, to global route
     - -0.433
     - -
     - +0.086
     - 412
     - -
     - -
     - :doc:`outline_1_1`
   * - t30
     - ``pid_top``
     - soft blockages over the channels and the free band, to GDS
     - +1.095 (routed, flow timing)
     - 0
     - -0.026
     - 93
     - 0
     - -
     - :doc:`outline_1_1`
   * - t31
     - ``pid_top``
     - hold repaired with the fast corner alone, routed
     - +0.915 (routed, flow timing)
     - 0
     - -0.041
     - 93
     - 0
     - -
     - :doc:`outline_1_1`
   * - t32
     - ``pid_top``
     - hold repaired one corner a session, inputs into the slices 0.15 ns early, routed
     - +1.080 (routed, flow timing)
     - 0
     - +0.022
     - 93
     - 0
     - -
     - :doc:`outline_1_1`
   * - t33
     - ``pid_top``
     - as ``t32`` with a hold margin of 0.15 ns, stopped at global route
     - -6.241
     - -
     - +0.119
     - 93
     - -
     - -
     - :doc:`outline_1_1`
   * - t34
     - ``pid_top``
     - both corners again, margin 0.15 ns, inputs 0.2 ns early, routed
     - +0.905 (routed, flow timing)
     - 0
     - +0.008 (slow -0.055)
     - 93
     - 0
     - -
     - :doc:`outline_1_1`
   * - t35
     - ``pid_top``
     - margin 0.1 ns, 0.2 ns more hold uncertainty at the slices' and buffers' clock pins, to GDS, whole sign-off in the working build: all checks pass but ``record``, renewed
     - +1.019
     - 0
     - +0.095
     - 93
     - 0
     - 211,113
     - :doc:`outline_1_1`
   * - t36
     - ``pid_top``
     - north band one row taller, die 1,850 x 3,729.28 um, to GDS, whole sign-off in the working build: every check but ``drc`` (one NW.b marker from the fill thinning)
     - +1.024
     - 0
     - +0.090
     - 395
     - 1
     - 208,456
     - :doc:`outline_1_1`
   * - t37
     - ``pid_top``
     - fill cells thinned over the same intervals in the two rows of an NWell, routing of ``t36``; DRC alone in the working build passed
     - +1.024
     - 0
     - +0.090
     - 395
     - 0
     - 208,456
     - :doc:`outline_1_1`
   * - r23
     - ``pid_slice``
     - release 1.1: ``make signoff`` in a clean checkout of ``a25ae76``, empty build folder, then ``signoff run --release`` and ``make handoff``: SIGNOFF PASS in both runs, layout equal to ``r22``
     - +1.008
     - 0
     - +0.093
     - -
     - 0
     - 356,693
     - :doc:`release_1_1`
   * - t38
     - ``pid_top``
     - the top's part of release 1.1: SIGNOFF PASS in both runs, layout equal to ``t37``, own checks and their bad inputs pass, hand-off built
     - +1.024
     - 0
     - +0.090
     - 395
     - 0
     - 208,456
     - :doc:`release_1_1`
   * - t39
     - ``pid_top``
     - DRC of the ``t38`` GDS with the kit's extra rules (``make drc-extra-top``)
     - -
     - -
     - -
     - -
     - 0
     - -
     - :doc:`release_1_1`
   * - r24
     - ``pid_slice``
     - release 1.1's slice (``r23`` layout) alone with the density rules, ``--only drc``: only TM1.c and TM2.c fail
     - -
     - -
     - -
     - -
     - 2 (TM1.c, TM2.c)
     - -
     - :doc:`base_1_2`
   * - r25
     - ``pid_slice``
     - release 1.2 working build: 52 spare clusters, 152 diodes at the north pins and result outputs, diode stage (11 diodes); whole sign-off with ``--record``: SIGNOFF PASS
     - +0.941
     - 0
     - +0.115
     - -
     - 0
     - 369,377
     - :doc:`base_1_2`
   * - r26
     - ``pid_slice``
     - the ``r25`` slice alone with the density rules, ``--only drc``: only TM1.c and TM2.c fail
     - -
     - -
     - -
     - -
     - 2 (TM1.c, TM2.c)
     - -
     - :doc:`base_1_2`
   * - t40
     - ``pid_top``
     - release 1.2 working build: 67 spare clusters, 15 IDCODE pairs, diode stage (32 diodes), on the ``r25`` views; whole sign-off with ``--record``: SIGNOFF PASS; own checks and their bad inputs pass
     - +0.766
     - 0
     - +0.102
     - -
     - 0
     - 224,365
     - :doc:`base_1_2`
   * - t41
     - ``pid_top``
     - ``t40`` with no extra hold uncertainty at the slices' and buffers' clock pins in the hold repair, routed, flow timing: fast hold -0.029 ns at the slices' inputs
     - -
     - -
     - -0.029
     - -
     - 0
     - -
     - :doc:`base_1_2`
   * - t42
     - ``pid_top``
     - DRC of the ``t40`` GDS with the kit's extra rules (``make drc-extra-top``): passed; ``make handoff`` built from ``r25`` and ``t40``
     - -
     - -
     - -
     - -
     - 0
     - -
     - :doc:`base_1_2`
   * - r27
     - ``pid_slice``
     - release 1.2: ``make signoff`` in a clean checkout of ``e1a50ba``, empty build folder, then ``signoff run --release`` and ``make handoff``: SIGNOFF PASS in both runs, figures equal to ``r25``
     - +0.941
     - 0
     - +0.115
     - -
     - 0
     - 369,377
     - :doc:`release_1_2`
   * - t43
     - ``pid_top``
     - the top's part of release 1.2: SIGNOFF PASS in both runs, figures equal to ``t40``, own checks and their bad inputs pass
     - +0.766
     - 0
     - +0.102
     - -
     - 0
     - 224,365
     - :doc:`release_1_2`
   * - t44
     - ``pid_top``
     - DRC of the ``t43`` GDS with the kit's extra rules (``make drc-extra-top``): passed; ``make fill-steps`` on the ``t43`` GDS: equal, second front-end run refused; ``make handoff`` built from ``r27`` and ``t43``
     - -
     - -
     - -
     - -
     - 0
     - -
     - :doc:`release_1_2`
   * - e1
     - ``pid_top_eco``
     - metal change on release 1.2's top, working build: routing stopped before it began, on two pins of the patch with no way in under the held wiring
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`eco_1_3`
   * - e2
     - ``pid_top_eco``
     - metal change routed (49 nets, 0 violations) and signed off: SIGNOFF OPEN, 30 checks passed, open only the goals on cells added and removed (a fault of the command); ``make eco-checks`` passed
     - +0.760
     - 0
     - +0.102
     - -
     - 0
     - 224,365
     - :doc:`eco_1_3`
   * - e3
     - ``pid_top_eco``
     - DRC of the ``e2`` GDS with the kit's extra rules (``make drc-extra-eco``): passed in 42 minutes
     - -
     - -
     - -
     - -
     - 0
     - -
     - :doc:`eco_1_3`
   * - e4
     - ``pid_top_eco``
     - the two ``tool:`` rows tried again: ``--only frozen`` on the ``e2`` layout, sign-off 1.6d: frozen passed, cells added 2, removed 2, resized 0, moved 0, nets rerouted 49, as in ``e2``
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`eco_1_3`
   * - r28
     - ``pid_slice``
     - release 1.3: ``make signoff`` in a clean checkout of ``75a394c``, empty build folder, then ``signoff run --release``: SIGNOFF PASS in both runs, DEF equal to ``r27``'s byte for byte
     - +0.941
     - 0
     - +0.115
     - -
     - 0
     - 369,377
     - :doc:`release_1_3`
   * - t45
     - ``pid_top``
     - the base top of release 1.3, rebuilt by the same ``make signoff``: SIGNOFF PASS, DEF equal to ``t43``'s byte for byte, matched the committed digest
     - +0.766
     - 0
     - +0.102
     - -
     - 0
     - 224,365
     - :doc:`release_1_3`
   * - e5
     - ``pid_top_eco``
     - release 1.3's change on ``t45`` in the same ``make signoff``: SIGNOFF OPEN, 31 passed, open only the goals on cells added and removed; DEF equal to ``e2``'s byte for byte; own checks and their bad inputs pass; ``--release``: SIGNOFF FAIL on the same two goals alone, 31 passed
     - +0.760
     - 0
     - +0.102
     - -
     - 0
     - 224,365
     - :doc:`release_1_3`
   * - e6
     - ``pid_top_eco``
     - DRC of the ``e5`` GDS with the kit's extra rules (``make drc-extra-eco``): passed in 37 minutes; ``make handoff HANDOFF_TOP=pid_top_eco`` built from ``r28`` and ``e5``
     - -
     - -
     - -
     - -
     - 0
     - -
     - :doc:`release_1_3`
   * - t46
     - ``pid_top``
     - revision 3's top in the working build, from the folded RTL with release 1.2's flow; sign-off ``--only slack``: setup +1.045, hold +0.097; final DEF equal to ``t47``'s byte for byte
     - +1.045
     - 0
     - +0.097
     - -
     - -
     - 211,853
     - :doc:`revision_3`
   * - r29
     - ``pid_slice``
     - revision 3's baseline: ``make signoff`` in a clean checkout of ``7d6ef84``, empty build folder, with ``--record``: SIGNOFF PASS, 29 passed; DEF equal to ``r27``'s byte for byte; power over the peak window 25.36 mW
     - +0.941
     - 0
     - +0.115
     - -
     - 0
     - 369,377
     - :doc:`revision_3`
   * - t47
     - ``pid_top``
     - revision 3's baseline top in the same ``make signoff``: SIGNOFF PASS, 30 passed; power over the peak window 108.14 mW; own checks and bad inputs pass but ``check-spares-top`` (4 cells beyond the spares' reach)
     - +1.045
     - 0
     - +0.097
     - -
     - 0
     - 211,853
     - :doc:`revision_3`
   * - r30
     - ``pid_slice``
     - ``make whole-run`` on the working build's slice (equal to ``r29``'s): ``--only power,ir`` without the window, 21.27 mW, drop 0.030% and 0.037% at 1.25 times, current density 11.99%
     - -
     - -
     - -
     - -
     - -
     - 369,377
     - :doc:`power_baseline`
   * - t48
     - ``pid_top``
     - the same on the working build's top (equal to ``t47``'s), each slice at 21.27 mW: 91.48 mW, drop 0.656% and 0.820% at 1.25 times, current density 29.19%
     - -
     - -
     - -
     - -
     - -
     - 211,853
     - :doc:`power_baseline`
   * - r31
     - ``pid_slice``
     - the slice with the clock trunk rule to every first clock gate, working build at eight threads: SIGNOFF PASS, 30 passed, record within 2% of ``r29``; trunk check 94 nets, all on the rule
     - +0.993
     - 0
     - +0.108
     - -
     - 0
     - 369,466
     - :doc:`revision_3_resets`
   * - t49
     - ``pid_top``
     - the top with the five reset and crossing fixes on ``r31``'s views, working build: 30 passed, record failed on cell area (+5.6%), wire length (-5.0%) and excepted endpoints (-3.4%)
     - +0.989
     - 0
     - +0.081
     - -
     - 0
     - 223,712
     - :doc:`revision_3_resets`
   * - r32
     - ``pid_slice``
     - ``make signoff`` in a clean checkout of ``977cb34``, empty build folder, with ``--record``: SIGNOFF PASS, 29 passed; final DEF equal to ``r31``'s byte for byte
     - +0.993
     - 0
     - +0.108
     - -
     - 0
     - 369,466
     - :doc:`revision_3_resets`
   * - t50
     - ``pid_top``
     - the top in the same ``make signoff``: SIGNOFF PASS, 30 passed; final DEF equal to ``t49``'s; own checks and bad inputs pass but ``check-spares-top`` (6 cells beyond the spares' reach)
     - +0.989
     - 0
     - +0.081
     - -
     - 0
     - 223,712
     - :doc:`revision_3_resets`
   * - r33
     - ``pid_slice``
     - ``make whole-run`` on ``r32``'s layout: ``--only power,ir`` without the window, 21.27 mW, drop 0.030% and 0.037% at 1.25 times, current density 12.06%
     - -
     - -
     - -
     - -
     - -
     - 369,466
     - :doc:`revision_3_resets`
   * - t51
     - ``pid_top``
     - the same on ``t50``'s layout, each slice at 21.27 mW: 91.72 mW, drop 0.670% and 0.837% at 1.25 times, current density 30.59%
     - -
     - -
     - -
     - -
     - -
     - 223,712
     - :doc:`revision_3_resets`
   * - t52
     - ``pid_top``
     - ``t50``'s layout (the working build's, equal byte for byte) signed off again with the bench of ``74ceca6``, whose ``tap`` run reaches the TAP's held start and failed confirmation: SIGNOFF PASS, 31 passed, record within 2% of ``t50``; coverage 98.8% of lines and 98.5% of branches
     - +0.989
     - 0
     - +0.081
     - -
     - 0
     - 223,712
     - :doc:`revision_3_resets`
   * - t53
     - ``pid_top``
     - DRC of the working build's top GDS, whose final DEF is ``t50``'s byte for byte, with the kit's extra rules (``make drc-extra-top``, 8 threads, sign-off 1.6d): passed, 3 of 3 items, 22 minutes
     - -
     - -
     - -
     - -
     - 0
     - -
     - :doc:`revision_3_resets`
   * - r34
     - ``pid_slice``
     - the slice rebuilt from ``e3c0cc8``'s code in a new working build (``make views``) and signed off there: SIGNOFF PASS, 30 passed, record compared
     - +0.993
     - 0
     - +0.108
     - -
     - 0
     - 369,466
     - :doc:`revision_3_topmetal2`
   * - t54
     - ``pid_top``
     - the top on ``r34``'s views with the eco stage's TopMetal2 pair step, working build: 38 straps and 5 taps moved, 1,458 TopVia2 arrays; the project's TM2.bR deck gave 38 markers on the routed top before the step and none on the final one; SIGNOFF PASS, 31 passed, record compared
     - +0.989
     - 0
     - +0.081
     - -
     - 0
     - 223,712
     - :doc:`revision_3_topmetal2`
   * - t56
     - ``pid_top``
     - DRC of ``t54``'s filled top GDS with the kit's extra rules (``make drc-extra-top``, 4 threads, sign-off 1.6d): passed, 4 of 4 items (the project's TM2.bR deck, the GDS against the database, and the deck's 862 rules with density), 18 minutes
     - -
     - -
     - -
     - -
     - 0
     - -
     - :doc:`revision_3_topmetal2`
   * - r35
     - ``pid_slice``
     - ``make signoff`` in a clean checkout of ``178a1a5``, empty build folder, locked files beside it: SIGNOFF PASS, 30 passed, record compared; final DEF equal to ``r34``'s byte for byte
     - +0.993
     - 0
     - +0.108
     - -
     - 0
     - 369,466
     - :doc:`revision_3_topmetal2`
   * - t55
     - ``pid_top``
     - the top in the same ``make signoff``: SIGNOFF PASS, 31 passed, record compared, ``own/topmetal2_wide/TM2.bR`` passed; final DEF equal to ``t54``'s; every own check and bad input passed but ``check-spares-top`` (the same 6 cells as ``t50``), ``topmetal2-wide-top-bad`` with 38 markers on 38 gaps
     - +0.989
     - 0
     - +0.081
     - -
     - 0
     - 223,712
     - :doc:`revision_3_topmetal2`
