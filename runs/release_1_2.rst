Release 1.2
===========

Release 1.2 is commit ``e1a50ba``. It was built from a clean clone of that
commit with an empty build folder: ``make signoff``, then ``signoff run
--release`` on ``pid_slice`` and on ``pid_top``, ``make drc-extra-top``,
``make fill-steps FILL_STEPS_LEVEL=pid_top`` and ``make handoff``. The slice is
run ``r27``, the top ``t43``, and the extra DRC, the top's fill steps and the
hand-off ``t44``. Every figure that the sign-off reports give equals that of
the working build's runs ``r25`` and ``t40`` (:doc:`base_1_2`): slacks to
five digits, power, cell area, wire length, the diode stage's 11 and 32
diodes, the spare counts and distances, the IDCODE pairs' places and the
strict antenna ratios. The DEFs were not compared byte by byte, because the
working build was no longer on the machine.

``make signoff`` ran at eight threads; the release runs, started beside it
once each level's sign-off was done, at six, the extra DRC at four and the
top's fill steps at three. CI ran at four threads beside the first 20 minutes
of ``make signoff``, on a clean clone of the same commit with an empty HOME,
and passed in 19.6 minutes.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Step
     - ``pid_slice``
     - ``pid_top``
     - Time
   * - ``make signoff`` (layout of both levels from an empty build folder,
       the views, the whole sign-off of each level and the own checks with
       their bad inputs)
     - SIGNOFF PASS, 29 passed (``r27``)
     - SIGNOFF PASS, 30 passed (``t43``)
     - 228 min, with CI beside it in its first 20 minutes and the runs
       below from its 118th
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
     - 16 and 52 min
   * - ``make drc-extra-top`` on the same GDS (``t44``)
     -
     - the kit's extra rules: drc passed
     - 41 min
   * - ``make fill-steps FILL_STEPS_LEVEL=pid_top`` (``t44``)
     -
     - front end then metal equal to one run on every layer; a second
       front-end run refused
     - 1,116 s
   * - ``make handoff`` (``t44``)
     - built
     - built
     - 5.5 min

``make signoff`` ran the whole sign-off of both levels with ``lock`` not
applicable, since the clone had no locked copy beside it. The locked files
were then placed beside the clone, ``signoff lock`` passed (12 files, no
pending row), and both ``--release`` runs passed ``lock`` with every other
check. Not applicable in every run: ``frozen`` and ``rebuilt`` (nothing is
frozen or committed as a view), ``faults`` (no project fault is listed), and
at the slice ``levels`` (it holds no hardened block). The release runs' last
lines::

   figures: ... cell_area_um2=3.6938e+05 wire_length_um=1.0555e+06 power_mw=21.265 period_ns=8.51 setup_slack_ns=0.94113 hold_slack_ns=0.11514 ...
   SIGNOFF PASS pid_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... die_area_um2=6.8992e+06 ... cell_area_um2=2.2437e+05 wire_length_um=1.481e+06 power_mw=91.772 period_ns=8.51 setup_slack_ns=0.76569 hold_slack_ns=0.10177 ...
   SIGNOFF PASS pid_top: 31 passed; not applicable: frozen, rebuilt, faults

Both reports have ``release`` = true, and ``record`` passed in both. Every
figure of the release reports equals ``runs/signoff.csv``, which ``--record``
wrote from ``r25`` and ``t40``, to the six significant digits that the file
keeps, so a ``--record`` run would write the same file and none was made. The top met the goal of
at most 6,900,000 um2 on ``die_area_um2``.

Both levels' figures against release 1.1:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (``r23``, ``t38``)
     - 1.2 (``r27``, ``t43``)
   * - placed cells, slice / top's own
     - 22,247 / 12,144
     - 23,370 / 13,331
   * - slice utilization
     - 56.6%
     - 57.6%
   * - spare clusters (cells), slice / top
     - none
     - 52 (988) / 67 (1,273)
   * - worst distance from a logic cell to a spare cluster, slice / top
     - -
     - 152.3 / 158.7 um
   * - IDCODE bits on locked tie pairs
     - none
     - 15
   * - setup, slow corner, slice / top (ns)
     - +1.008 / +1.024
     - +0.941 / +0.766
   * - hold, fast corner, slice / top (ns)
     - +0.093 / +0.090
     - +0.115 / +0.102
   * - flat timing of the top, setup / hold (ns)
     - +1.008 / +0.090
     - +0.798 / +0.102
   * - power at the workload, slice / top (mW)
     - 21.02 / 90.60
     - 21.27 / 91.77
   * - static drop at 1x, slice / top (VDD)
     - 0.020% / 0.635%
     - 0.030% / 0.644%
   * - static drop at 1.25x, slice / top (VDD)
     - 0.025% / 0.794%
     - 0.037% / 0.804%
   * - top's wire length (um)
     - 1,460,608
     - 1,481,043
   * - worst strict antenna ratio (metal), slice / top
     - - / 199.4 (``t36``, same routing)
     - 176.1 / 179.3

The five worst endpoints of the top's ``func`` at the binding corners
(``timing/func/CORNER/sta.tsv``):

.. code-block:: text

   slow, setup
   slack  max  setup  0  0.765689  u_reorder_b.u_macro/A_MEN               u_core_reset_sync.sync_q$_DFF_PN0_/Q
   slack  max  setup  0  1.044398  u_reorder.pick_power_q[25]$_DFFE_PP_/D  u_skid3.read_pointer_q[0]$_DFFE_PN0P_/Q
   slack  max  setup  0  1.145673  u_reorder.pick_cutoff_q[3]$_DFFE_PP_/D  u_skid3.read_pointer_q[0]$_DFFE_PN0P_/Q
   slack  max  setup  0  1.156603  u_reorder.pick_line_q[0]$_DFFE_PP_/D    u_skid3.read_pointer_q[0]$_DFFE_PN0P_/Q
   slack  max  setup  0  1.157106  u_reorder.pick_power_q[16]$_DFFE_PP_/D  u_skid3.read_pointer_q[0]$_DFFE_PN0P_/Q
   fast, hold
   slack  min  hold   0  0.101766  u_reorder_a.u_macro/A_BIST_DIN[23]     u_march_a.din_odd_q$_DFFE_PN0P_/Q
   slack  min  hold   0  0.102388  u_reorder_a.u_macro/A_BIST_DIN[22]     u_march_a.din_even_q$_DFFE_PN0P_/Q
   slack  min  hold   0  0.103606  u_reorder_a.u_macro/A_BIST_DIN[24]     u_march_a.din_even_q$_DFFE_PN0P_/Q
   slack  min  hold   0  0.104276  u_reorder_a.u_macro/A_BIST_DIN[26]     u_march_a.din_even_q$_DFFE_PN0P_/Q
   slack  min  hold   0  0.104405  u_reorder_a.u_macro/A_BIST_DIN[28]     u_march_a.din_even_q$_DFFE_PN0P_/Q

The top's worst setup path runs from the core reset synchronizer's output to
the memory enable of ``u_reorder_b``; in release 1.1 its slack was at least
+1.024 ns, that release's worst. The skid-to-reorder paths follow at
+1.04 ns. Hold is set by the reorder buffer's data inputs from the march
unit, as in 1.1.

Own checks
----------

Every own check of ``make signoff`` passed, and each rejected its bad
input:

.. code-block:: text

   FLAT func slow setup_wns 0.798 setup_tns 0.000 hold_wns 0.313 hold_tns 0.000
   FLAT func fast setup_wns 2.550 setup_tns 0.000 hold_wns 0.102 hold_tns 0.000
   FLAT shift slow setup_wns 2.273 setup_tns 0.000 hold_wns 0.325 hold_tns 0.000
   netlist_bist: 2 passed, 0 failed
   scan_shift: PASS pid_slice: every chain, 5 s
   scan_shift: PASS pid_top: every chain, 22 s
   reset_x: 4 passed, 0 failed
   check_clock_trunks_top: passed
   ir_report: pid_slice PASS, worst VDD drop 0.0297% of 0.6% at the workload's power, 0.0371% of 0.75% at 1.25 times
   ir_report: pid_top PASS, worst VDD drop 0.6435% of 1% at the workload's power, 0.8044% of 1.25% at 1.25 times
   TAP_ACCESS PASS
   fill-steps: pid_slice filled in two steps as in one, second front-end run refused, 288 s
   idcode tie check passed: 15 bits, each on a locked tie cell of its value with the other value abutting
   spares: worst distance 152.3 um over 21707 logic cells, from u_bank_b.dout_q\[25\]$_DFF_P_ (sg13g2_sdfrbpq_1) at (304.08, 610.47) to cluster 08
   spares: worst distance 158.7 um over 10271 logic cells, from input1623 (sg13g2_buf_1) at (32.64, 3014.55) to cluster 39
   check_spares: passed

The bad inputs, one line each::

   check-clock-trunks rejected the trunk at three times the width, as it must
   check-clock-trunks-top rejected a clk trunk without its rule, as it must
   current-density rejected a 10% limit, six times the current, a moved segment and a missing file, as it must
   flat-timing rejected a 5 ns clock and a missing sign-off run, as it must
   netlist-bist rejected a planted memory fault and a tied fail flag, as it must
   ir-report rejected a 0.01% share, a damaged line, an empty file, a missing column and a missing file, as it must
   tap-access rejected a TopMetal2 box in a tap's corridor, a cut GDS and a missing one, as it must
   fill-steps rejected a moved fill box, a cut GDS, a missing one and Activ fill without GatPoly, as it must
   check-idcode rejected a pair pulled apart, a version that the ties do not give and a missing database, as it must
   check-spares rejected a resized, a rewired, a loaded and a missing spare, as it must
   antenna-strict-slice rejected a ratio over the bar, an unmapped marker, a cut report and a missing one, as it must
   antenna-strict-top rejected a ratio over the bar, an unmapped marker, a cut report and a missing one, as it must
   the diode stage rejected a missing instance, a wrong net, a cut line and a missing list, as it must

Strict antenna deck
-------------------

At the kit's bars (200 metal, 20 via) the strict deck gave no marker at
either level. At bars of 50 and 5, read against 180 and 18:

.. list-table::
   :header-rows: 1

   * - Class
     - ``pid_slice`` (``r27``)
     - ``pid_top`` (``t43``)
   * - (a) into the slice's inputs
     - 172.4 (``iq_data[28]``)
     - 84.7
   * - (b) from the slice's outputs
     - under 50
     - 133.8
   * - (c) one level's own nets
     - 176.1 (``u_velocity.line_out[0]``)
     - 179.3 (``net2766``)
   * - (d) clock nets
     - 104.0
     - 167.1

No net reached a via ratio of 5. The worst top-only net stays within 0.4% of
the bar, as in ``t40``. The deck took 692 and 1,685 s on the final GDS at
these bars; the diode stages' own runs, at 180 and 18, took 759 and 1,361 s.

Hand-off
--------

``make handoff`` built ``build/handoff/pid_slice`` and
``build/handoff/pid_top`` with release 1.1's set of files and three more: the
spare lists (``pid_slice_spares.txt``, 988 cells, and ``pid_top_spares.txt``,
1,273 cells) and ``pid_top_idcode_bits.txt`` (15 bits). All 36 standalone SDC
read-backs gave sign-off's worst setup and hold within 0.8 ps (the bar is
10 ps), and the read-back rejected the slice's ``func`` SDC with the clock 0.1 ns short::

   sdc_check: pid_slice func slow setup 0.8411 ns, sign-off 0.9411 ns, difference -0.1000 ns, FAIL
   the SDC read-back rejected a clock 0.1 ns short, as it must

Not checked, or weak
--------------------

* The DEFs were not compared byte by byte with ``r25`` and ``t40``; the
  release rests on its own sign-off runs, and the equal figures only show
  that the layouts are very likely the same.
* ``make signoff`` ran without ``lock``; only the ``--release`` runs
  compared the locked files.
* The Liberty views of the top leave out the exceptions that end at a clock,
  as in releases 1.0 and 1.1.
* No chip router has been run against the LEF's pins or opened corridors.
