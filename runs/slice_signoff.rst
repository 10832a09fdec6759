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

Fill, density and worst paths (runs ``r17`` and ``r18``)
---------------------------------------------------------

The final stage now draws the kit's dummy fill into the routed GDS
(``scripts/fill.py``; :doc:`../doc/physical`, Fill and density); the routing,
netlist and extraction are those of ``r13``. Fill added 36,164 um2 of Activ
in the macro halos and at the core's edge, 1 um2 of GatPoly (the Activ fill
leaves no other room), and 205,671 to 406,025 um2 on each of Metal1 to Metal5.

Run ``r17`` was the whole sign-off with the kit's density rules on. A first
try of it was stopped once its DRC had shown one GFil.e marker: a GatPoly fill
box 1.0 um from an NWell, for a rule of 1.1 um, which the fill script had taken
from the Activ rule. With that fixed, every rule passed, the kit's extra rules and the fill rules among
them, but two:

.. code-block:: text

   OPEN  drc          3 of 5 items passed, 715 s
           fail rule/TM1.c: 1 of '5.22. TM1.c: Min. global TopMetal1 density [%]: 25.00.' at (820.00, 413.91) in pid_slice
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (820.00, 413.91) in pid_slice
   SIGNOFF OPEN pid_slice (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, faults

The densities were Activ 35.33%, GatPoly 23.87%, Metal1 to Metal5 41.66,
41.38, 42.99, 47.93 and 38.03%, TopMetal1 15.61% and TopMetal2 0%. The slice
cannot meet the two top-metal rules alone, and its open verdict would leave
the top open, so its configuration leaves density to the top's run, which
judges the whole die with the slices merged. Run ``r18`` repeated the whole
sign-off so:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 175 s
   PASS  lvs          11 of 11 items passed, 344 s
   PASS  drc          3 of 3 items passed, 749 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS pid_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

The die area goal of the lock (1,357,625 um2) holds with 1,357,620 um2. The
figures equal those of ``r13``.

The binding corners are the slow one for setup and the fast one for hold;
``func`` and ``bist`` give the same worst paths, and ``shift`` has 15.58 ns of
setup and 0.049 ns of hold. The five worst endpoints of ``func``, as the
sign-off report (``timing/func/CORNER/sta.tsv``) gives them, with slack, end
and start:

.. code-block:: text

   slow, setup
   slack  max  setup  0  0.974418  u_smoother.cutoff_q[2]$_DFF_P_/D   u_velocity.gate_out[5]$_DFF_P_/Q
   slack  max  setup  0  0.976134  u_velocity.y_q[26]$_DFFE_PP_/D     u_velocity.cordic_step_q[1]$_DFFE_PN0P_/Q
   slack  max  setup  0  0.988301  u_velocity.x_q[26]$_DFFE_PP_/D     u_velocity.cordic_step_q[1]$_DFFE_PN0P_/Q
   slack  max  setup  0  0.993921  u_velocity.z_q[16]$_DFFE_PP_/D     u_velocity.cordic_step_q[1]$_DFFE_PN0P_/Q
   slack  max  setup  0  1.001009  u_velocity.y_q[23]$_DFFE_PP_/D     u_velocity.cordic_step_q[1]$_DFFE_PN0P_/Q
   fast, hold
   slack  min  hold   0  0.018870  u_coef.u_macro/A_DIN[0]            u_fetch.data_q[0]$_DFFE_PP_/Q
   slack  min  hold   0  0.022481  u_bank_a.u_macro/A_DIN[3]          u_corner_turn.write_data_q[3]$_DFFE_PP_/Q
   slack  min  hold   0  0.032114  u_bank_a.u_macro/A_DIN[39]         u_corner_turn.write_data_q[7]$_DFFE_PP_/Q
   slack  min  hold   0  0.034486  u_bank_b.u_macro/A_BIST_DIN[21]    u_bist.u_march_bank_b.din_odd_q$_DFFE_PN0P_/Q
   slack  min  hold   0  0.035122  u_bank_b.u_macro/A_BIST_DIN[23]    u_bist.u_march_bank_b.din_odd_q$_DFFE_PN0P_/Q

All five worst hold paths end at an SRAM's data inputs, from the register that
sits at the macro's pins: the coefficient fetch's data into ``u_coef``, the
corner turn's write data into ``u_bank_a`` and the march's data into
``u_bank_b``'s BIST port. The macro's input hold time sets them: 0.38 ns at the
fast corner (``hold.rpt``), plus 0.05 ns of uncertainty. The macro clock comes
off the trunk through its delay cell and clock gate, about 0.15 ns before the
launching register's clock at this corner (0.529 against 0.678 ns at
``u_coef``), which the plan chose for the read path at the slow corner; the
register's clock to output (0.18 ns) and one repair buffer (0.10 ns) are the
rest of the path. The worst setup paths are inside the velocity estimator's
CORDIC and its output into the depth smoother's cutoff.

Run ``r19`` is the slice's part of ``make signoff`` in a clean checkout of
commit ``6c82bd7`` with an empty build folder. Its DEF is equal byte for byte
to ``r18``'s and its GDS equal in content (KLayout's layout compare; the files
differ only in their time stamps); every figure is the same, and the verdict
is SIGNOFF PASS with 29 checks passed (the lock check was not applicable in
that checkout, which had no locked copy beside it).

Release 1.1 (runs ``r22`` and ``r23``)
--------------------------------------

Run ``r22`` laid the slice out again on its unchanged outline with the pin plan
of release 1.1 (:doc:`../doc/physical`, Pin plan) and a hold margin of
0.18 ns, and ran the whole sign-off in the working build: SIGNOFF PASS with 30
checks passed. Run ``r23`` is the slice's part of the release run
(:doc:`release_1_1`).

.. code-block:: text

   figures: synth_cells=18286 die_area_um2=1.3576e+06 core_area_um2=1.3248e+06 cell_area_um2=3.5669e+05
     wire_length_um=1.0483e+06 power_mw=21.016 period_ns=8.51 setup_slack_ns=1.0083 hold_slack_ns=0.092994
   SIGNOFF PASS pid_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

The five worst endpoints of ``func`` at the binding corners
(``timing/func/CORNER/sta.tsv``):

.. code-block:: text

   slow, setup
   slack  max  setup  0  1.008259  u_velocity.y_q[17]$_DFFE_PP_/D   u_velocity.cordic_step_q[2]$_DFFE_PN0P_/Q
   slack  max  setup  0  1.011755  u_velocity.y_q[26]$_DFFE_PP_/D   u_velocity.cordic_step_q[2]$_DFFE_PN0P_/Q
   slack  max  setup  0  1.022343  u_velocity.y_q[11]$_DFFE_PP_/D   u_velocity.cordic_step_q[2]$_DFFE_PN0P_/Q
   slack  max  setup  0  1.034667  u_velocity.y_q[23]$_DFFE_PP_/D   u_velocity.cordic_step_q[2]$_DFFE_PN0P_/Q
   slack  max  setup  0  1.087125  u_velocity.y_q[20]$_DFFE_PP_/D   u_velocity.cordic_step_q[2]$_DFFE_PN0P_/Q
   fast, hold
   slack  min  hold   0  0.092994  u_bank_b.u_macro/A_DIN[58]       u_corner_turn.write_data_q[26]$_DFFE_PP_/Q
   slack  min  hold   0  0.095613  u_bank_b.u_macro/A_DIN[26]       u_corner_turn.write_data_q[26]$_DFFE_PP_/Q
   slack  min  hold   0  0.097672  u_coef.u_macro/A_DIN[38]         u_fetch.data_q[6]$_DFFE_PP_/Q
   slack  min  hold   0  0.103580  u_bank_a.u_macro/A_DIN[14]       u_corner_turn.write_data_q[14]$_DFFE_PP_/Q
   slack  min  hold   0  0.106004  u_coef.u_macro/A_DIN[3]          u_fetch.data_q[3]$_DFFE_PP_/Q

The worst hold paths still end at the SRAMs' data inputs, now 0.07 ns further
from the limit than in release 1.0: the repair adds delay up to 0.18 ns
beyond the 50 ps uncertainty on the global routes, and about half of that
margin stays once routed and extracted. ``shift`` keeps 15.47 ns of setup and
0.109 ns of hold (``ensemble_start`` into ``u_corner_turn``).

Hold in the flow's stage report
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final stage's report (``flow/scripts/stage_timing.tcl``) times the routed
slice with the layout's merged constraints, in which ``scan_en`` and the BIST
enable are free, and with both corners loaded in one session. In release 1.0
(``r18``) it gave hold -0.013 ns on two paths, ``cfg_wdata[17]`` into
``u_config.wdata_q[17]`` and ``scan_in[1]`` into the scan input of
``u_lanes.samples_q[185]``; in ``r22`` it gives +0.028 ns on the second. Both
start at an input port, whose budget counts from the tree's reference
register. With both corners loaded that register's latency is the slow
corner's, so the report sets the port's fast-corner arrival too late and its
hold too small, while sign-off loads one corner a session, as the chip's
timing does. Sign-off's figures for the same endpoints:

.. list-table::
   :header-rows: 1

   * - Path
     - Stage report, ``r18``
     - Sign-off, ``r21``
     - Stage report, ``r22``
     - Sign-off, ``r22``
   * - ``cfg_wdata[17]`` to ``u_config.wdata_q[17]/D`` (``func``)
     - -0.013
     - +0.049
     - above +0.065
     - +0.163
   * - ``scan_in[1]`` to ``u_lanes.samples_q[185]/SCD`` (``shift``)
     - -0.013
     - +0.075
     - +0.028
     - +0.119

Sign-off's figure is the one that counts, because it times each mode with its
own case analysis and port budgets, one corner at a time, and the views and
standalone SDC files of the hand-off are read back against it. The stage
report stays as a quick guide between runs.

What sign-off's equivalence leaves to random simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``equiv`` check proves the final netlist equal to the synthesized
one at every point (2,688 of 2,688 registers' next states, 97 outputs, 850
macro inputs). Its ``rtl`` check against the RTL is not a full proof: in
``r22`` it proved 2,468 of the 2,689 registers' next states, every output,
every clock and reset and every macro input, and left 221 of its 9,004
compare points undecided, which it judged by 64 random runs of 20,000 cycles
with no difference. In release 1.0 (``r21``) it left 195. The undecided
points are the upper bits of the lanes' products (``product_i_q``,
``product_q_q``, 112 points), of the velocity estimator's two products (56),
of the power squares (46), four bits of ``u_smoother.cutoff_q`` and three of
the CORDIC's ``x_q`` and ``y_q`` (``build/signoff/pid_slice/rtl/points.txt``).

.. code-block:: text

   2468 of 2689 registers' next states proved equal to the RTL
   0 differences from the RTL in 64 random runs of 20000 cycles
   note: not a full proof: 221 of 9004 compare points rest on 20000 random cycles
     (u_lanes.g_lane[0].u_lane.product_i_q[10], u_lanes.g_lane[0].u_lane.product_i_q[11], ... and 218 more)

The equivalence job of ``make ci`` (``make equivalence``) does not close those
points. It compares the placed netlist with the synthesis tool's own reading
of the RTL, not with the RTL as sign-off reads it, and it leaves the registers
free rather than pairing them. Both of its jobs end EQUIVALENT with exit 0
and nothing open, on 1,073 compare points, the 97 outputs and the 850 macro
pins among them (run on ``r22``'s placement). The products are proved there
only through those outputs and pins.

Release 1.2 (runs ``r25`` and ``r27``)
--------------------------------------

Run ``r25`` laid the slice out with its 52 spare clusters, the diodes at the
north pins and result outputs and the diode stage, and ran the whole sign-off
in the working build (:doc:`base_1_2`). Run ``r27`` is the slice's part of the
release run, with the same figures (:doc:`release_1_2`).

.. code-block:: text

   figures: synth_cells=18286 die_area_um2=1.3576e+06 core_area_um2=1.3248e+06 cell_area_um2=3.6938e+05
     wire_length_um=1.0555e+06 power_mw=21.265 period_ns=8.51 setup_slack_ns=0.94113 hold_slack_ns=0.11514
   SIGNOFF PASS pid_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

The five worst endpoints of ``func`` at the binding corners (``r27``):

.. code-block:: text

   slow, setup
   slack  max  setup  0  0.941127  u_velocity.y_q[23]$_DFFE_PP_/D   u_velocity.cordic_step_q[2]$_DFFE_PN0P_/Q
   slack  max  setup  0  0.944235  u_velocity.y_q[26]$_DFFE_PP_/D   u_velocity.cordic_step_q[2]$_DFFE_PN0P_/Q
   slack  max  setup  0  0.959870  u_velocity.y_q[17]$_DFFE_PP_/D   u_velocity.cordic_step_q[2]$_DFFE_PN0P_/Q
   slack  max  setup  0  0.984566  u_velocity.x_q[26]$_DFFE_PP_/D   u_velocity.cordic_step_q[1]$_DFFE_PN0P_/Q
   slack  max  setup  0  1.004490  u_velocity.y_q[11]$_DFFE_PP_/D   u_velocity.cordic_step_q[2]$_DFFE_PN0P_/Q
   fast, hold
   slack  min  hold   0  0.115142  u_bank_b.u_macro/A_DIN[61]       u_corner_turn.write_data_q[29]$_DFFE_PP_/Q
   slack  min  hold   0  0.134052  u_bank_b.u_macro/A_BM[22]        u_corner_turn.write_high_q$_DFFE_PP_/Q
   slack  min  hold   0  0.134423  u_bank_b.u_macro/A_BM[23]        u_corner_turn.write_high_q$_DFFE_PP_/Q
   slack  min  hold   0  0.134437  u_bank_b.u_macro/A_BM[21]        u_corner_turn.write_high_q$_DFFE_PP_/Q
   slack  min  hold   0  0.134468  u_bank_b.u_macro/A_BM[20]        u_corner_turn.write_high_q$_DFFE_PP_/Q

The CORDIC step of the velocity estimator still sets setup, 0.067 ns closer
than in release 1.1, and an SRAM data input still sets hold. ``shift`` keeps
15.43 ns of setup and 0.148 ns of hold (``u_config.wdata_q[29]``), ``bist``
the ``func`` figures at the slow corner and 4.18 ns of setup at the fast one.
