Revision 3 baseline
===================

Revision 3 folds release 1.3's change into the RTL and the bench, so that the
RTL, the bench and the layout agree again without a patch, and measures power
over the workload's steady state. Its layout is the baseline of the power
work. It changes no function beyond release 1.3's, no flow script, no
constraint and no slice RTL: ``constraints/``, ``designs/``, ``flow/``, the
slice's RTL and the bench's masters and models stay locked as release 1.2 has
them. The tree is not a release.

The RTL
-------

``rtl/`` takes release 1.3's RTL patch (``eco/release_1_3/rtl.patch``:
``pid_bridge_core``, ``pid_idcode_fields`` and ``pid_top``), and
``pid_idcode_fields`` gives version 3, so that IDCODE captures 0x35049001.
``make revision-3-diff`` extracts ``rtl/``, ``tb/`` and ``eco/`` of release
1.3's commit (``75a394c``) from the clone's history, applies both patches as
that commit's ``make eco-sources`` did, and compares the result with this
tree's ``rtl/`` with the version set back to 2 on a copy::

  revision_3_diff: release 1.3's rtl/ and tb/ from 75a394c, with eco/rtl.patch and eco/bench.patch applied
  revision_3_diff: this tree's rtl/ and tb/, with the IDCODE version set back to 2 in the copy
  revision_3_diff: rtl/ is line for line release 1.3's patched copy
  revision_3_diff: PASS

The diff of ``rtl/`` is empty. Release 1.3's sign-off proved its final netlist
equal to that patched copy, so the fold needs no new proof. On a copy of
``rtl/`` in which the RESULT_STALL set was changed to a clear, the same script
printed the two changed lines and ``FAIL rtl/ is not release 1.3's patched
copy``.

The bench
---------

``tb/`` takes release 1.3's bench patch. Against release 1.3's patched bench
it differs in 82 lines of three files, and in nothing else:

- ``pid_top_tb_pkg.sv``: the expected IDCODE, ``32'h25049001`` before, is
  ``32'h35049001``. It was set from the interface specification's TAP section
  and version table, apart from the RTL change, and stays a constant of the
  bench.
- ``pid_top_tb_tests.svh``: the task ``time_peak`` and its call, forked beside
  the workload's ``drain``, and the two FIGURE lines of the window.
- ``pid_slice_tb.sv``: the same task for the slice, called between the
  workload's ``play`` and ``wait_quiet``, and the two FIGURE lines.

``make tap-version`` runs the bench's TAP run on ``rtl/`` (BENCH PASS), and
``make tap-version-bad`` runs it on a copy of ``rtl/`` whose version is still 2,
where it must fail::

  [2834000] ERROR: IDCODE 25049001 after reset, expected 35049001
  tap-version rejected an RTL that gives IDCODE version 2, as it must

The directed simulation of the bridge's core side, in which a set of
RESULT_STALL must win over a clear in the same cycle, runs on
``rtl/pid_bridge_core.sv`` itself (``make bridge-sim``, 237 checks passed), and
``make bridge-sim-bad`` fails on a copy in which the clear wins
(``pulse 1 cycles after the request: ENSEMBLE_ERROR 1 but RESULT_STALL 0``).
All four run in CI.

Sign-off's bench, coverage and mutant checks passed on both levels with the
revision 3 RTL and bench. At the top, all twelve runs passed. The mutant draw
over all modules caught 26 of 30 and the control draw 18 of 20. The one
mutant drawn in the new logic (``pid_top.sv`` line 676, ``&res_ready``
inverted) was caught by the workload run. The survivors lie in
``pid_clock_gate``, ``pid_ensemble_control``, ``pid_reorder``,
``pid_apb_registers``, ``pid_slice_config`` and ``pid_march`` (a register
that is never reset), none in code that the change added. At the slice the
draws caught 27 of 30 and 19 of 20.

The peak window
---------------

Both workload runs print the start and the end of their steady state, and both
levels' ``[power]`` tables take ``from_ns`` and ``to_ns`` from them. The start
is the clock edge at which the second ensemble's first sample is taken (on all
four lines at once at the top): the first ensemble's bank is full and its
processing begins. The end is the edge at which the first line takes the
1,024th sample of the last ensemble, after which only the drain is left. Both
are taken at the ports, because the power's activity comes from the workload
run on the flattened final netlist. The bench fails the run when the window
does not end, is shorter than one ensemble (4,096 cycles), took longer than
the gate rate allows, holds an APB transfer (top) or a configuration response
(slice), or when, at either edge, the ensembles read out are not the ensembles
started less two.

.. list-table::
   :header-rows: 1

   * - Event
     - Top, ``+test=workload`` (us)
     - Slice, ``+test=workload`` (us)
   * - configuration writes
     - before 105.6
     - before cycle 2,203
   * - first ensemble's fill (lanes idle)
     - 105.6 to 140.5
     - cycles 2,203 to 6,298
   * - ``peak_start_ns``
     - 140.506
     - 53.609 (cycle 6,299)
   * - ensembles read out inside the window
     - 1 to 3 (181.2, 216.0, 250.9)
     - 1 to 3
   * - ``peak_end_ns``
     - 279.857
     - 192.960 (cycle 22,674)
   * - last two ensembles' drain
     - read out at 285.7 and 320.6
     - last results at cycles 22,717 and 26,813
   * - end of the run
     - 322.5
     -

Each window spans 16,375 cycles (139.35 us at 8.51 ns), the fills of the
second to fifth ensembles, four ensembles of 4,096 cycles less one cycle. At
the top the RESULT_STALL read that follows the workload lies after it.

The bench checks the window at its edges only. A stop of the result stream
in the middle of the window that recovers before the end is not caught by the
window check. At the top the RESULT_STALL check after the workload catches it
(seen with a 6,000-cycle hold). At the slice a 3,000-cycle stop of
``res_ready`` still gave BENCH PASS, and only the ``cycles_per_gate`` figure
showed it (55.2 instead of 32).

The baseline sign-off
---------------------

``make signoff`` ran at eight threads in a clean clone of commit ``7d6ef84``
with an empty build folder and the locked files beside it. Both layouts took
68 minutes. The first call was stopped as its slice sign-off began and made
again with ``SIGNOFF_FLAGS=--record``, since the new top and the windowed power
move the figures of ``runs/signoff.csv`` by more than the record check's 2%.
The second call found both layouts built, took the sign-off of both levels
(32 and 56 minutes), and wrote the file that this tree commits, so the record
check wrote its figures instead of comparing them.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Figures
   * - ``pid_slice`` (``r29``)
     - SIGNOFF PASS, 29 passed; frozen, rebuilt, levels, faults and record
       not applicable
     - setup +0.941 ns, hold +0.115 ns, 25.36 mW, 17,796 cells
   * - ``pid_top`` (``t47``)
     - SIGNOFF PASS, 30 passed; frozen, rebuilt, faults and record not
       applicable
     - setup +1.045 ns, hold +0.097 ns, 108.14 mW, 4,870 cells

The slice's final DEF is byte for byte release 1.2's (``r27``, from release
1.2's clean build). The top's synthesis, routed DEF and final DEF and netlist
are byte for byte those of the working build's run ``t46``. Hold is +0.097 ns
or more at the fast corner in every mode (top: func and bist +0.097 ns into
``u_reorder_a``'s BIST data, shift +0.107 ns; slice: func and bist +0.115 ns,
shift +0.148 ns). Flat timing of the top with the routed slices gave +0.940 ns
setup and +0.097 ns hold.

The top's worst setup path moved. Release 1.2's, +0.766 ns from the core
reset synchronizer to ``u_reorder_b`` ``A_MEN``, is +2.467 ns here (and +2.437 ns
to ``u_reorder_a``), since the top was placed and its reset buffered anew; the
cause of the gain was not traced further. The worst is now
``u_skid2.read_pointer_q[1]`` to ``u_reorder.pick_power_q[28]``, the log
compressor's path, at +1.045 ns, which release 1.2 had at +1.322 ns and whose
kind was release 1.2's second-worst (+1.044 ns, from ``u_skid3``). No setup
was lost against release 1.2.

On the final netlists, in the same ``make signoff``: sign-off's gate-level
simulation passed all twelve top runs, the RESULT_STALL checks among them;
``make netlist-bist`` passed the TAP run, which reads IDCODE 0x35049001 through
every TAP instruction and runs MBIST of all 14 macros with none failing, and
the planted fault; ``make check-idcode`` read the 15 tie pairs against
``rtl/pid_idcode_fields.sv`` (version 3).

One own check failed. ``make check-spares-top`` found 4 of the top's 9,730
logic cells beyond the spare plan's reach of 160 um::

  spares: rebuffer1974 (sg13g2_inv_2) at (1501.44, 1967.49) is 177.3 um from cluster 58, beyond the reach
  spares: rebuffer1979 (sg13g2_inv_2) at (1505.76, 1971.27) is 169.2 um from cluster 58, beyond the reach
  spares: rebuffer1995 (sg13g2_inv_2) at (1500.48, 1971.27) is 174.5 um from cluster 58, beyond the reach
  spares: rebuffer2002 (sg13g2_inv_2) at (1505.28, 1978.83) is 174.5 um from cluster 58, beyond the reach
  FAIL: 4 logic cells are farther than the plan's reach of 160 um from every cluster

They are the placement repair's inverters, which the new placement put in the
channel between ``u_slice1`` and ``u_slice2``, west of the east column, where
release 1.2 placed none (its worst was 158.7 um). The flow stays release 1.2's
for the fold, so the miss is listed in ``signoff/pending`` and left to the
power work, which may change the placement. The failure stopped the first
call's other own checks. ``make signoff`` now runs every check and bad input
past a failure and fails at the end, and the remaining checks and all bad
inputs were run in the same clone at ``70ede6c``, which changes only that and
the read-back's listing of each cell.
At ``70ede6c`` the tools' include holds the power breakdown's log patterns,
which the synthesis stamps hash, so that call ran both levels' synthesis
again for the reset check; both netlists came out byte for byte as before
(the slice's as ``r27``'s), and no layout stage ran again.

That call ran every own check and bad input. All checks passed but
``check-spares-top`` above, among them the strict antenna runs: the top's
worst metal ratios by class, (a) to (d), are 169.1, 157.0, 178.8 and 160.6
(release 1.2: 84.7, 133.8, 179.3 and 167.1), and the slice's 172.4, under 50,
176.1 and 104.0 as in release 1.2, all under 180 with no via ratio of 5. Of the
18 bad inputs, 17 failed their check as they must. The IDCODE read-back's
could not be made: its wrong value was version 3, which the RTL now gives, so
the copy equalled the RTL. At ``c259ab8`` it asks for version 1, and in the
same clone the read-back then failed on bit 29 (driven by ``bit29_hi``, expected
a ``tielo``), on a pair pulled apart and on a missing database, as it must.

CI (``.ci/run`` with an empty HOME and no environment but ``PATH``) passed on a
clean clone of ``695f316`` in 810 s, beside ``make signoff``: the lock, design,
bench, coverage and mutant checks of both levels side by side at six threads,
the bridge and TAP runs with their bad copies, the slice's placement and
equivalence, the top's placement, the early sign-off, reset and scan shift.
It passed again on ``fa47e48``, which holds every change of this record but
the README's, in 809 s.
