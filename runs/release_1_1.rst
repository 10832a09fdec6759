Release 1.1
===========

Release 1.1 is commit ``a25ae76``. It was built from a clean clone of that
commit with an empty build folder: ``make signoff``, then ``signoff run
--release`` on ``pid_slice`` and then on ``pid_top``, then ``make handoff``
and ``make drc-extra-top``. The layouts are those of runs ``r22`` and ``t37``
of the working build: the slice's placed and routed DEF and the top's final
DEF are byte-equal to them (:doc:`outline_1_1`).

A first clean run, of commit ``773c235``, passed both sign-off runs and every
own check, and failed the last bad input: ``make tap-access-bad`` drew its box
at the y of release 1.0's north taps, outside every corridor of the taller
die, so the tap check passed that copy. Commit ``a25ae76`` draws the box below
the GDS's top edge, and changes nothing else. The release run was then made
again from a new clone with an empty build folder.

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
     - SIGNOFF PASS, 30 passed (``r23``)
     - SIGNOFF PASS, 31 passed (``t38``)
     - 60 min
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
     - 6 and 27 min
   * - ``make handoff``
     - built
     - built
     - 3 min
   * - ``make drc-extra-top`` on the same GDS (``t39``)
     -
     - the kit's extra rules: drc passed
     - 21 min

Not applicable in every run: ``frozen`` and ``rebuilt`` (nothing is frozen
or committed as a view), ``faults`` (no project fault is listed), and at the
slice ``levels`` (it holds no hardened block). The release runs' last lines::

   figures: ... power_mw=21.016 period_ns=8.51 setup_slack_ns=1.0083 hold_slack_ns=0.092994 ...
   SIGNOFF PASS pid_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... die_area_um2=6.8992e+06 ... power_mw=90.602 period_ns=8.51 setup_slack_ns=1.024 hold_slack_ns=0.089742 ...
   SIGNOFF PASS pid_top: 31 passed; not applicable: frozen, rebuilt, faults

Both reports have ``release`` = true. Every figure equals that of the
``make signoff`` run before them. The top's run also met the goal of at most
6,900,000 um2 on ``die_area_um2`` beside the locked ceiling of 1.0's outline.

Both levels' figures against release 1.0:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (``r21``, ``t25``)
     - 1.1 (``r23``, ``t38``)
   * - top die
     - 2,200 x 3,501.28 um (7,702,800 um2)
     - 1,850 x 3,729.28 um (6,899,168 um2), goal at most 6,900,000 um2
   * - top utilization
     - 76.4%
     - 85.5%
   * - placed cells, slice / top
     - 21,584 / 11,183
     - 22,247 / 12,144
   * - setup, slow corner, slice / top (ns)
     - +0.974 / +1.345
     - +1.008 / +1.024
   * - hold, fast corner, slice / top (ns)
     - +0.019 / +0.072
     - +0.093 / +0.090
   * - flat timing of the top, setup / hold (ns)
     - +0.974 / +0.019
     - +1.008 / +0.090
   * - power at the workload, slice / top (mW)
     - 20.86 / 89.82
     - 21.02 / 90.60
   * - static drop at 1x, slice / top (VDD)
     - 0.022% / 0.401%
     - 0.020% / 0.635%
   * - static drop at 1.25x, slice / top (VDD)
     - 0.027% / 0.501%
     - 0.025% / 0.794%
   * - worst current density, slice / top
     - 13.3% / 22.76%
     - 15.09% / 38.45%
   * - top's wire length (um)
     - 1,530,002
     - 1,460,608
   * - narrowest tap corridor
     - 9.52 um (north VSS tap at x 1,760)
     - 30 um at every tap
   * - worst strict antenna ratio (metal)
     - 199.3 (``t16``)
     - 199.4 (``t36``, same routing)

The five worst endpoints of the top's ``func`` at the binding corners
(``timing/func/CORNER/sta.tsv``; the slice's are in :doc:`slice_signoff`):

.. code-block:: text

   slow, setup
   slack  max  setup  0  1.023994  u_reorder.pick_gate_q[6]$_DFFE_PP_/D    u_skid2.read_pointer_q[0]$_DFFE_PN0P_/Q
   slack  max  setup  0  1.052851  u_slice0/scan_in[0]                     scan_in[0]
   slack  max  setup  0  1.165712  u_reorder.pick_gate_q[5]$_DFFE_PP_/D    u_skid2.read_pointer_q[0]$_DFFE_PN0P_/Q
   slack  max  setup  0  1.171785  u_reorder.pick_power_q[14]$_DFFE_PP_/D  u_skid2.read_pointer_q[0]$_DFFE_PN0P_/Q
   slack  max  setup  0  1.199373  u_reorder.pick_power_q[22]$_DFFE_PP_/D  u_skid2.read_pointer_q[0]$_DFFE_PN0P_/Q
   fast, hold
   slack  min  hold   0  0.089742  u_reorder_a.u_macro/A_BIST_DIN[15]     u_march_a.din_odd_q$_DFFE_PN0P_/Q
   slack  min  hold   0  0.089928  u_reorder_a.u_macro/A_BIST_DIN[13]     u_march_a.din_odd_q$_DFFE_PN0P_/Q
   slack  min  hold   0  0.090539  u_reorder_a.u_macro/A_BIST_DIN[11]     u_march_a.din_odd_q$_DFFE_PN0P_/Q
   slack  min  hold   0  0.103132  u_reorder_a.u_macro/A_BIST_ADDR[7]     u_march_a.addr_q[7]$_DFFE_PN0P_/Q
   slack  min  hold   0  0.107241  u_tap_reset_sync.sync_q$_DFF_PN0_/D     u_tap_reset_sync.meta_q$_DFF_PN0_/Q

The top's setup came down from +1.345 ns to +1.024 ns: its worst path is now
from a skid buffer's read pointer to ``u_reorder.pick_gate_q[6]``, 2 mm down
the narrower column. Its hold rose to +0.090 ns, and the slice's to +0.093 ns,
both beyond the aim of +0.05 ns. The worst fast-corner hold of each level ends
at an SRAM's data input (``u_bank_b`` ``A_DIN[58]`` in the slice,
``u_reorder_a`` ``A_BIST_DIN[15]`` at the top), where the macro's hold time
sets it. The drop and the current density rose with the east column's
TopMetal1 straps cut from eight pairs to one; both stay within their limits.

The own checks of ``make signoff`` passed, and each rejected its bad input:

.. code-block:: text

   FLAT func slow setup_wns 1.008 setup_tns 0.000 hold_wns 0.321 hold_tns 0.000
   FLAT func fast setup_wns 2.491 setup_tns 0.000 hold_wns 0.090 hold_tns 0.000
   FLAT shift slow setup_wns 2.124 setup_tns 0.000 hold_wns 0.321 hold_tns 0.000
   netlist_bist: 2 passed, 0 failed
   scan_shift: PASS pid_top: every chain, 7 s
   check_clock_trunks_top: passed
   VDD      93869  workload             7.623   0.6352    1.000  PASS
   VDD             1.25 times           9.529   0.7941    1.250  PASS
   VSS      93867  workload             7.110   0.5925    1.000  PASS
   VSS             1.25 times           8.887   0.7406    1.250  PASS
   TAP_ACCESS PASS
   tap-access rejected a TopMetal2 box in a tap's corridor, a cut GDS and a missing one, as it must

The drop lines are the top's (``pid_top_ir.txt``); the slice's are 0.020%
(VDD) and 0.021% (VSS) at the workload's power and 0.025% and 0.027% at 1.25
times it, against 0.6% and 0.75%. Every tap keeps its whole 30 um free; the
corridors are 19.66 um (north, TopMetal2), 42.66 um (north, TopMetal1), 7.34 um
(south, TopMetal2) and 30.34 um (south, TopMetal1) long. The floorplan checks
of both levels, the bus order among them, ran in the placement stages and in
``make ci``, and each rejected its bad copies.

Hand-off
--------

``make handoff`` built ``build/handoff/pid_slice`` and
``build/handoff/pid_top`` with the same set of files as release 1.0. Each of
the 36 standalone SDC files, read back alone with the final netlist and the
SPEF of its corner, gave sign-off's worst setup and hold within 0.05 ps:

.. code-block:: text

   sdc_check: pid_top func slow setup 1.0240 ns, sign-off 1.0240 ns, difference +0.0000 ns, pass
   sdc_check: pid_top func fast hold 0.0897 ns, sign-off 0.0897 ns, difference +0.0000 ns, pass
   sdc_check: pid_top shift slow setup 2.1849 ns, sign-off 2.1849 ns, difference -0.0000 ns, pass
   sdc_check: pid_top shift fast hold 0.1072 ns, sign-off 0.1072 ns, difference +0.0000 ns, pass

The read-back rejected the slice's ``func`` SDC with the clock 0.1 ns short,
as it must. The reference registers' clock credits that the SDC files carry
reach 0.42 ns at the top and 0.18 ns in the slice. The top's LEF, its pin
order and ``pid_top_current_density.txt`` (now with the worst Via4, TopVia1
and TopVia2 cut within each reorder buffer) are in the folder, with
``contents.txt`` listing every file's checksum.

Not checked, or weak
--------------------

* The Liberty views of the top leave out the exceptions that end at a clock,
  as in release 1.0.
* No chip router has been run against the LEF's pins or opened corridors.
* The strict antenna runs (``make antenna-strict-top``,
  ``make antenna-ratios-top``) ran on the working build's GDS of run ``t36``,
  whose routing the release keeps; they were not run on the release
  checkout's GDS.
