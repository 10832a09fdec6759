Release 1.0
===========

Release 1.0 is commit ``3ef504b``. It was built from a clean clone of that
commit with an empty build folder: ``make signoff``, then ``signoff run
--release`` on ``pid_slice`` and then on ``pid_top``, then ``make handoff``.
The layouts are those of runs ``r18`` and ``t21``, with every pin now placed
from the committed pin order and the top's TopMetal1 and TopMetal2 fill kept
out of the supply taps' corridors.

Pin order (runs ``r20`` and ``t24``)
------------------------------------

``scripts/write_pin_order.py`` wrote ``flow/pid_slice/pin_order.txt`` and
``flow/pid_top/pin_order.txt`` once from the routed DEFs of ``r18`` and
``t21``, and the pin scripts now place every pin from them. Both levels were
then laid out again in the working build:

.. list-table::
   :header-rows: 1

   * - Level
     - Placed DEF
     - Routed DEF
     - GDS (``strmcmp``)
   * - ``pid_slice`` (``r20``)
     - byte-equal to ``r18``
     - byte-equal to ``r18``
     - equal
   * - ``pid_top`` (``t24``)
     - equal to ``t21`` but for 148 pins now ``FIXED`` instead of ``PLACED``
     - the same
     - equal

The 148 pins are the result, APB, TAP and scan pins that the I/O placer had
placed; their places are unchanged. The floorplan checks compare every placed
pin with the file and reject a copy with one pin moved by 4.2 um
(``check-floorplan-bad``, ``check-floorplan-top-bad``)::

   FAIL: iq_data[0] is at (0.500 315.420) on Metal3, 1.000 x 0.200 um, where the pin order puts it at (0.500 311.220) on Metal3, 1.000 x 0.200 um
   FAIL: m_axis_tvalid is at (2199.640 443.940) on Metal3, 0.720 x 0.200 um, where the pin order puts it at (2199.640 439.740) on Metal3, 0.720 x 0.200 um

Supply taps
-----------

Both rails have their taps at the same x on each edge, so an inner tap (VSS
on the north edge, VDD on the south) can be reached only on TopMetal1 under
the outer strap. With the fill of ``t21``, ``scripts/check_tap_access.py``
failed 7 of the 10 taps, on TopMetal2 fill in front of the north VDD taps and
on TopMetal1 fill under the inner ones. The fill now keeps 3 um clear of each
tap's band to the die edge; TopMetal1 density went from 44.14% to 44.28% and
TopMetal2 stayed at 49.02%. In ``t25`` every tap passes::

   net  edge   tap                tap x  layer                 free x   width  corridor
   VDD  north  outer      425.00-455.00  TopMetal2      425.00-455.00   30.00     18.54
   VSS  north  inner      425.00-455.00  TopMetal1      425.00-455.00   30.00     41.54
   VDD  north  outer    1085.00-1115.00  TopMetal2    1085.00-1115.00   30.00     18.54
   VSS  north  inner    1085.00-1115.00  TopMetal1    1085.00-1115.00   30.00     41.54
   VDD  north  outer    1745.00-1775.00  TopMetal2    1745.00-1775.00   30.00     18.54
   VSS  north  inner    1745.00-1775.00  TopMetal1    1765.48-1775.00    9.52     41.54
   VSS  south  outer      645.00-675.00  TopMetal2      645.00-675.00   30.00      7.34
   VDD  south  inner      645.00-675.00  TopMetal1      645.00-675.00   30.00     30.34
   VSS  south  outer    1525.00-1555.00  TopMetal2    1525.00-1555.00   30.00      7.34
   VDD  south  inner    1525.00-1555.00  TopMetal1    1525.00-1555.00   30.00     30.34
   TAP_ACCESS PASS

The check rejects a TopMetal2 box drawn across the corridor of the north VDD
tap at x 1,100 um, a cut GDS and a missing one (``tap-access-bad``).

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
     - SIGNOFF PASS, 30 passed (``r21``)
     - SIGNOFF PASS, 31 passed (``t25``)
     - 55 min
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 31 passed
     - 7 and 30 min
   * - ``make handoff``
     - built
     - built
     - 2 min
   * - ``make drc-extra-top`` on the same GDS (``t26``)
     -
     - the kit's extra rules: drc passed
     - 24 min

Not applicable in every run: ``frozen`` and ``rebuilt`` (nothing is frozen
or committed as a view), ``faults`` (no project fault is listed), and at the
slice ``levels`` (it holds no hardened block). The release runs' last lines::

   figures: ... power_mw=20.865 period_ns=8.51 setup_slack_ns=0.97442 hold_slack_ns=0.01887 ...
   SIGNOFF PASS pid_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... power_mw=89.818 period_ns=8.51 setup_slack_ns=1.3453 hold_slack_ns=0.072118 ...
   SIGNOFF PASS pid_top: 31 passed; not applicable: frozen, rebuilt, faults

Every figure equals that of ``r18`` and ``t21`` but the top's TopMetal1
density (44.28% against 44.14%), since the routing is the same. The own checks
of ``make signoff`` passed, and each rejected its bad input:

.. code-block:: text

   FLAT func slow setup_wns 0.974 setup_tns 0.000 hold_wns 0.163 hold_tns 0.000
   FLAT func fast setup_wns 2.540 setup_tns 0.000 hold_wns 0.019 hold_tns 0.000
   FLAT shift slow setup_wns 2.321 setup_tns 0.000 hold_wns 0.285 hold_tns 0.000
   netlist_bist: 2 passed, 0 failed
   scan_shift: PASS pid_slice: every chain
   check_clock_trunks_top: passed
   VDD     109398  workload             4.809   0.4008    1.000  PASS
   VDD             1.25 times           6.011   0.5009    1.250  PASS
   VSS     109396  workload             4.681   0.3901    1.000  PASS
   VSS             1.25 times           5.851   0.4876    1.250  PASS
   TAP_ACCESS PASS

The drop lines are the top's (``pid_top_ir.txt``); the slice's are 0.022% at
the workload's power and 0.027% (VDD) and 0.028% (VSS) at 1.25 times it,
against 0.6% and 0.75%.

Hand-off
--------

Each standalone SDC was read back alone with the final netlist and the SPEF of
its corner, and gave sign-off's worst setup and hold; every one of the 36
differences is below 0.05 ps (the files print four decimals). The top's
lines::

   sdc_check: pid_top func slow setup 1.3453 ns, sign-off 1.3453 ns, difference +0.0000 ns, pass
   sdc_check: pid_top func fast hold 0.0721 ns, sign-off 0.0721 ns, difference +0.0000 ns, pass
   sdc_check: pid_top shift slow setup 2.3736 ns, sign-off 2.3736 ns, difference +0.0000 ns, pass
   sdc_check: pid_top shift fast hold 0.1078 ns, sign-off 0.1078 ns, difference +0.0000 ns, pass
   sdc_check: pid_top bist typ setup 2.4921 ns, sign-off 2.4921 ns, difference -0.0000 ns, pass

The read-back rejected a copy of the slice's ``func`` SDC with the clock
0.1 ns short (``sdc_check: pid_slice func slow setup 0.8744 ns, sign-off
0.9744 ns, difference -0.1000 ns, FAIL``). The reference registers' clock
credits that the SDC files carry reach 0.36 ns at the top and 0.18 ns in the
slice.

``build/handoff/pid_top`` (bytes; ``pid_slice`` holds the same set without
the tap report)::

   99182140 pid_top.gds                 1052726 pid_top_func_slow.lib
     159646 pid_top.lef                 1056271 pid_top_func_typ.lib
    1256465 pid_top.v                   1055480 pid_top_func_fast.lib
      94974 pid_top_func_slow.sdc       1054404 pid_top_shift_slow.lib
      94967 pid_top_func_typ.sdc        1057942 pid_top_shift_typ.lib
      94965 pid_top_func_fast.sdc       1057196 pid_top_shift_fast.lib
      94831 pid_top_shift_slow.sdc      1052726 pid_top_bist_slow.lib
      94833 pid_top_shift_typ.sdc       1056271 pid_top_bist_typ.lib
      94831 pid_top_shift_fast.sdc      1055480 pid_top_bist_fast.lib
      94974 pid_top_bist_slow.sdc      14881616 pid_top_slow.spef
      94967 pid_top_bist_typ.sdc       14881613 pid_top_typ.spef
      94965 pid_top_bist_fast.sdc      14881616 pid_top_fast.spef
       7971 pid_top_pin_order.txt          1885 pid_top_ir.txt
       1683 pid_top_sdc_check.txt          7103 pid_top_current_density.txt
       1426 pid_top_tap_access.txt       179544 pid_top_clock_trunks.txt
       2598 contents.txt

The ``func`` and ``bist`` views of the top are equal but for their names: the
SRAMs' BIST enable changes no path at the top's ports.

Not checked, or weak
--------------------

* The Liberty views of the top leave out the exceptions that end at a clock,
  the clock-domain crossings' bounds and hold false paths (the view writer
  warned so), so they time those crossings more tightly than sign-off.
* No chip router has been run against the LEF's opened corridors.
* The strict antenna run (``t16``) was not repeated: the routing is that of
  ``t21``, and the fill is not connected to any net.
