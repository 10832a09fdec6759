Release 1.3
===========

Release 1.3 is commit ``75a394c``: ``pid_slice`` of release 1.2 with
``pid_top_eco``, release 1.2's top changed in metal alone
(:doc:`eco_1_3`). It was built from a clean clone of that commit with an
empty build folder and the locked files beside it: ``make signoff`` (all three
levels and every own check), then ``signoff run --release`` on ``pid_slice``
and on ``pid_top_eco``, ``make handoff HANDOFF_TOP=pid_top_eco``, ``make
drc-extra-eco`` and ``signoff run --record`` on ``pid_top_eco``. The slice is
run ``r28``, the base top ``t45``, the change ``e5``, and the extra DRC and the
hand-off ``e6``. Later commits change records and docs, and add ``make
eco-picture``, which draws the change.

``make signoff`` ran at eight threads. The release runs started beside it, at
six threads, once each level's sign-off was done; the extra DRC ran at four,
and the hand-off at two. CI ran at four threads beside the first 16 minutes of
``make signoff``, on a clean clone of the same commit with an empty HOME and
an empty environment but ``PATH``, and passed in 955 s.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Step
     - ``pid_slice``
     - ``pid_top`` (the base)
     - ``pid_top_eco``
     - Time
   * - ``make signoff`` (both levels laid out from an empty build folder, the
       views, the change made on the base, the sign-off of the three levels,
       the own checks with their bad inputs)
     - SIGNOFF PASS, 30 passed (``r28``)
     - SIGNOFF PASS, 31 passed (``t45``)
     - SIGNOFF OPEN, 31 passed, open only the goals on cells added and
       removed (``e5``)
     - 241 min
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 passed
     -
     - SIGNOFF FAIL, 31 passed, failed only the goals on cells added and removed
     - 15 and 48 min
   * - ``signoff run --record``
     - SIGNOFF PASS, 29 passed (``record`` writes); ``runs/signoff.csv`` written unchanged
     -
     - SIGNOFF OPEN, 30 passed, the same two goals open; ``runs/signoff.csv`` written unchanged
     - 30 and 49 min
   * - ``make drc-extra-eco`` on the same GDS (``e6``)
     -
     -
     - the kit's extra rules: drc passed
     - 37 min
   * - ``make handoff HANDOFF_TOP=pid_top_eco`` (``e6``)
     - built
     -
     - built
     - 3.8 min

The time of ``make signoff`` divides as: slice layout and views 31 minutes,
the top's layout 49 (its diode stage 22), the slice's sign-off 14, the base
top's 54, the change with its synthesis about 3, the sign-off of ``pid_top_eco``
59, and the own checks with their bad inputs 71.

Every check of ``pid_top_eco`` passed in ``make signoff`` but the goals
``cells_added`` and ``cells_removed``, 2 each, which stand in
``signoff/pending`` as faults of the command (:doc:`eco_1_3`, Cell counts);
``make eco-cells`` stands in and gave 0 added, removed, resized or moved. A
``--release`` run allows no open item, so it cannot pass while the two rows
stand: it gave SIGNOFF FAIL with 31 checks passed (``lock``,
``frozen`` and ``record`` among them) and ``goals`` failed on those two items
alone, each printed with its ``tool:`` reason::

   FAIL  goals        6 of 8 items passed, 0 s
           fail cells_added: 2 (at most 0) [open: tool: sign-off counts a cell as added when its first pin is connected: ...]
           fail cells_removed: 2 (at most 0) [open: tool: sign-off counts a cell as removed when its last pin is freed: ...]
   SIGNOFF FAIL pid_top_eco (not signed off): 31 passed; failed: goals; not applicable: rebuilt, faults

The last lines of the runs::

   figures: ... cell_area_um2=3.6938e+05 wire_length_um=1.0555e+06 power_mw=21.265 period_ns=8.51 setup_slack_ns=0.94113 hold_slack_ns=0.11514 ...
   SIGNOFF PASS pid_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... die_area_um2=6.8992e+06 ... cell_area_um2=2.2437e+05 wire_length_um=1.481e+06 power_mw=91.772 period_ns=8.51 setup_slack_ns=0.76569 hold_slack_ns=0.10177 ...
   SIGNOFF PASS pid_top: 31 passed; not applicable: frozen, rebuilt, faults
   figures: ... die_area_um2=6.8992e+06 ... cell_area_um2=2.2437e+05 wire_length_um=1.486e+06 power_mw=91.782 period_ns=8.51 setup_slack_ns=0.75974 hold_slack_ns=0.10177 ...
   SIGNOFF OPEN pid_top_eco (not signed off): 31 passed; open: goals; not applicable: rebuilt, faults

``lock`` passed in every run (the locked files lay beside the clone), and so
did ``record``: the figures of all three levels equal ``runs/signoff.csv`` to
its six digits.

``signoff run --record`` on ``pid_slice`` and on ``pid_top_eco`` in the clone
then wrote ``runs/signoff.csv``, and the file came out the same, byte for byte, as the
committed one (``git status`` clean), which ``--record`` had written from the
working build's ``e2``, ``r25`` and ``t40``.

The same layouts
----------------

The base that ``make signoff`` rebuilt matched the committed digest in the
change's first step (``digest: PASS: all 93 lines equal eco/base_digest.txt``).
Its final DEF, and the slice's, are byte for byte the DEFs of release
1.2's release build (``t43``, ``r27``), and the changed top's final DEF is byte for byte that of the
working build's run ``e2``. The changed GDS differs from ``e2``'s only in its
header: ``scripts/compare_gds.py`` found both the same on all 48 layers, with
no instance placed otherwise. The patch step printed what it printed in
``e2``: 21 spares, 57 pins moved, 33 nets changed and 16 new, 11,555 nets
held as special wiring with 218,087 shapes, 0 routing violations, 7,596.4 um
of wire on the 49 patch nets. Sign-off figures of ``r28`` and ``t45`` equal
release 1.2's ``r27`` and ``t43`` to five digits, and those of ``e5`` equal
``e2``'s.

Own checks
----------

Every own check of ``make signoff`` passed, and each rejected its bad input.
On the changed top (``make eco-checks``, 12 of 12)::

   PASS eco-cells, PASS eco-spares, PASS eco-idcode, PASS eco-clock-trunks,
   PASS eco-scan-shift, PASS eco-netlist-bist, PASS eco-reset-x,
   PASS eco-tap-access, PASS eco-antenna-ratios, PASS eco-ir-report,
   PASS eco-current-density, PASS eco-flat-timing
   eco cells: added: 0
   spares: 21 used and 1252 tied, 1273 of them in the cell list
   idcode ties: version 0x2, manufacturer 0x000, from build/eco/src/rtl/pid_idcode_fields.sv
   scan_shift: chain 8 length 1531: 4610 outputs compared, 0 wrong; 4593 flop states probed, 0 wrong
   FLAT func slow setup_wns 0.792 setup_tns 0.000 hold_wns 0.313 hold_tns 0.000
   FLAT func fast setup_wns 2.550 setup_tns 0.000 hold_wns 0.102 hold_tns 0.000
   eco_bridge: 237 passed, 0 failed

The strict antenna deck at the bars of 50 and 5 gave the changed top the
classes of release 1.2, table for table: (a) 84.7, (b) 133.8, (c) 179.3
(``net2766``), (d) 167.1, no via ratio over 5; at the kit's bars no marker.
The static drop at the top stays 0.6435% and 0.8044% (VDD) and the current
density 40.21% of the derated limit.

The bad inputs of the changed top, one line each::

   check-idcode rejected the base's version on the changed top and a pair pulled apart, as it must
   check-spares-top rejected a used spare's pin put back on its tie net, one moved elsewhere and the changed top read without its patch, as it must
   eco-bridge-sim rejected a bridge whose clear of RESULT_STALL wins, as it must
   eco-cells rejected a moved and a resized cell, as it must
   eco-digest-check rejected a top DEF with one cell moved, as it must
   eco-digest-check rejected a top GDS with one Metal3 shape moved, as it must
   eco-gds-compare rejected a top with a standard cell moved by one site, as it must
   flat-timing rejected a missing final DEF of the top, as it must
   netlist-bist rejected the changed netlist with the base's bench, as it must
   scan-shift rejected the changed top with the base's chain list, as it must

Those of the slice and the base top gave release 1.2's lines
(:doc:`release_1_2`).

Hand-off
--------

``make handoff HANDOFF_TOP=pid_top_eco`` built ``build/handoff/pid_slice``
(release 1.2's files) and ``build/handoff/pid_top`` from the changed top. It
took the ``OPEN`` run only because both open rows start with ``tool:``, and
it rejected an open item of the design, a failed check, a pending row not of
the command and a missing pending list. All 36 standalone SDC read-backs
gave sign-off's worst setup and hold within 0.8 ps (the bar is 10 ps), the
changed top's 18 within 0.1 ps. The top's
spare list holds the 1,252 free spares and no used one, and the IDCODE bit
list gives bit 29 on ``bit29_hi`` and bit 28 on ``bit28_lo``.

Not checked, or weak
--------------------

* ``pid_top_eco`` is not SIGNOFF PASS: the two ``tool:`` rows stand, and were
  tried again with the same sign-off version in run ``e4``.
* The Liberty views of the top leave out the exceptions that end at a clock,
  as in the earlier releases.
* No chip router has been run against the LEF's pins or opened corridors.
