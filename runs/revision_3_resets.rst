Revision 3: resets, crossings and the slice's clock trunk
=========================================================

Five faults of the top's RTL at its resets and crossings, and a slice clock
trunk that ended at the tree root, were found in revision 3's baseline (runs
``r29`` and ``t47``). This record gives the cause and fix of each, the tests
that show them, and the new layout of both levels that carries the fixes.
The slice's RTL is unchanged, so its layout differs from the baseline only in
the trunk rule. The top was synthesized and laid out anew from the changed
RTL with the locked top flow.

Faults and fixes
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause
     - Fix
   * - A core reset shorter than a few ``pclk`` cycles restarts the block
       with undefined coefficients
     - ``u_enable_sync`` restarts with the core and takes CTRL.ENABLE again
       two edges after the release, while the APB side clears it only once
       the core reset state has crossed into ``pclk``
     - ``pid_ensemble_control`` honours the enable only once it has seen it
       at 0 after the synchronizer's first two cycles (``enable_low_seen_q``);
       the honoured enable also gives idle, CORE_STATUS.ENABLED and
       RESULT_STALL
   * - A read cut by a core reset returns 0 without ``pslverr``
     - ``pid_bridge_core`` cleared ``rdata_q`` and ``error_q`` on ``rst_n``
       while the acknowledge was still in its ``pclk`` synchronizer
     - both registers have no reset and change only at decode and in the
       slice phase, so the APB side takes the answer given before the reset,
       or ends with ``pslverr`` and STATUS.ABORTED
   * - A core reset turns the TAP's MBIST answer into 0x0001
     - the TAP captured the live ``clk``-domain status and cleared its done
       flag only on ``trst_n``, in Test-Logic-Reset or at a new start
     - the TAP keeps the 15 status bits when the synchronized done is high,
       sets its flag two edges later if done is still high, shows the status
       only while both are high, and clears the flag when done falls
   * - ``trst_n`` brings back the last MBIST answer
     - ``u_bist_done_sync`` was reset by the TAP reset and read 0 for two
       edges, which the TAP took as done seen low
     - the synchronizer has no reset, as ``u_core_state_sync``
   * - An MBIST start given while ``rst_n`` is low is never answered
     - the TAP dropped its request as soon as done read 0, and done is 0
       while the core is in reset
     - ``pid_mbist_control`` returns a take acknowledge (``taken_q``),
       synchronized into ``tck`` with done; the TAP holds its request until
       it sees the take, and the controller takes any high request whose take
       is low
   * - The slice's clock trunk ends at the tree root
     - ``cts_trunk.tcl`` gave the rule to the port net and the ``clk_trunk``
       nets only, and the slice's trunk check ended at the first tree buffer
     - the rule follows the tree from the port through its buffers,
       inverters and delay cells to every ``sg13g2_slgcp`` net, on Metal2 to
       Metal5, and one check with the top's definition serves both levels

The other crossings into a domain with a reset of its own were read: the
bridge request into ``clk`` is taken only after it has been seen low, the
acknowledge into ``pclk`` waits for its settle after ``presetn``, and the core
reset state into ``pclk`` is stretched and has no reset. Sign-off's crossing
list names ``u_mbist_control.taken_q`` among the synchronized signals, and the
status bits' crossing is qualified into ``u_tap.status_q`` (scheme
``qualified``; it was ``other`` into the TAP's shift register).

Two behaviours remain and are documented in the interface, not mended:

- A run that the controller has already taken when a core reset comes is
  ended by the reset without an answer, and the MBIST register reads 0x0000
  until a new start is answered. A start taken less than about 50 ns before the
  reset is run again after it, with one answer. Running every cut start again
  would make the core reset unable to abort a run.
- A CTRL.ENABLE write that lands in the two to three ``pclk`` edges before the
  APB side has seen a core reset, after a reset short enough that the core is
  already out of it, is honoured by the core until the APB side clears
  CTRL.ENABLE, and an ensemble that it starts runs to its end. This was found
  by reasoning over the RTL and has no test.

The tests
---------

Each fault has a step in an existing run of the top bench, since the runs are
fixed. All drive the top's ports only.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Run
     - Step
     - On the RTL before the fix
   * - ``test=reset_core``
     - ``rst_n`` pulses of 2, 20, 40 and 1,000 ns with the third ensemble's
       first samples waiting at all four ports; no start and no result until
       CTRL.ENABLE is written, CTRL 0, STATUS.CORE_RESET 1, coefficient and
       threshold writes without ``pslverr``
     - ``short core reset of 2 ns: ensemble started without CTRL.ENABLE``
   * - ``test=reset_core``
     - reads of CORE_STATUS and slice 3's SMOOTH with ``rst_n`` falling every
       2.5 ns across the wait, low 5 to 45 ns
     - ``CORE_STATUS read cut by a core reset 68.8 ns into its wait, rst_n
       low 25 ns: pslverr 0 with 00000000, expected pslverr or 00000001``
   * - ``test=tap``, both ``test=mbist_fault``
     - a refused start (0x8001) or a failing run, then a core reset of 20,
       200 or 500 ns; no poll may show done with a changed status, the last
       must read 0x0000
     - ``MBIST status 0001 on poll 1 shows done with the status changed from
       8001``
   * - ``test=tap``
     - ``trst_n`` of 23.9 and 67.3 ns and five ``tms`` cycles after a
       finished run, and five ``tms`` cycles during a run
     - ``trst_n low for 23.9 ns: MBIST status 0001 on poll 1 shows done with
       no run since``
   * - ``test=tap``
     - a start given while ``rst_n`` is low, released 3,000 cycles later;
       done within one March C- run and a fifth
     - ``no MBIST answer 12695 clk cycles later (status 0000)``

The four changed runs fail on the RTL before the fix and pass after it; the
other eight runs pass on both. At the bench's ``pclk`` of 20 ns only the 2 ns
pulse restarts the unfixed block; the wider failing pulses at slower ``pclk``
were shown by the RTL's own directed runs outside the bench (at 27 ns, 50 ns,
100 ns and 1 us, pulses up to 30, 100, 220 and 1,500 ns restarted it), which
the bench cannot repeat with its fixed clock. A write cut by a core reset is
not tested. Sign-off's coverage of the top in ``t50`` (98.1% of lines and 97.4% of
branches) showed that the bench did not reach the TAP's new phases for a start
updated while the previous take is still visible (``pid_tap.sv`` lines 208 to
217) nor a failed confirmation (lines 247 and 251). Two more steps of the
``tap`` run reach them: a second start updated with ``clk`` stopped after the
first has been judged, which must be held, refused once ``clk`` runs again and
answered 0x8001 once when the first run ends; and a 20 ns ``rst_n`` at 15
offsets from -23.7 to +151.3 ns around the rise of done at the end of a run,
where no poll may show done with a changed status. A copy of the TAP with
``$display`` at the branches showed both reached, and copies without the held
phase and without the two-edge confirmation failed the run. The held start is
judged a few ``tck`` cycles after ``clk`` runs again, not within four ``clk``
cycles of its update, and the specification says so. With them the top's
sign-off (``t52``) leaves only the phases' default uncovered in the TAP's new
logic. The mutant draws at sign-off drew no mutant in the new logic;
their survivors are those of ``runs/mutants.rst``, with
``pid_ensemble_control.sv:42`` now at line 62.

The slice's trunk
-----------------

The check on the slice as the previous flow routes it (its route stage, in a
clean clone of ``bac2931``)::

  clk: 94 trunk nets to 22 nets of gates and slices
  clk: deepest trunk net to a clock gate: clknet_leaf_18_clk at 18 nets from the port
  trunks: 86 of 94 nets without a non-default rule, with 8050.1 um of wire
  check_clock_trunks: 363 failures

The 8 nets with the rule had it on Metal4 and Metal5 only. With the fix
(``cts_trunk.tcl``: ``rule clock_trunk on 94 nets to 22 nets of clock
gates``), on the final slice::

  clk: 94 trunk nets to 22 nets of gates and slices
  clk: deepest trunk net to a clock gate: clknet_leaf_18_clk at 18 nets from the port
  trunks: 0 of 94 nets without a non-default rule, with 0.0 um of wire
  trunks: 94 nets, 9355.5 um on Metal4 Metal5, 716.6 um below them to reach pins, 588 tapered pieces at pins
  trunks: 0 places closer than twice the default spacing
  check_clock_trunks: passed

The check now also holds other nets' vias to twice the spacing, and the top's
routed layout passes it as it passed the top's own check before (136 nets,
14,014.9 um on Metal4 and Metal5, no place under twice the spacing, on the
baseline's layout). ``make check-clock-trunks-bad`` takes the rule off the
deepest trunk net and is rejected (``FAIL: clknet_leaf_18_clk has no
non-default rule``). The rule met the slice's density: no routing or DRC
violation, and the slice's figures hardly moved.

Sign-off
--------

``make signoff`` ran at eight threads in a clean clone of commit ``977cb34``
with an empty build folder and the locked files beside it, with
``SIGNOFF_FLAGS=--record``: the working build's run of the same commit's code
(``t49``) had passed every check but the record, on the top's cell area
(+5.6%), wire length (-5.0%) and excepted endpoints (-3.4%). The layouts took
26 minutes, the sign-off of the slice 12 and of the top 24, and the own checks
with their bad inputs 18. Both final DEFs are byte for byte the working
build's (``r31``, ``t49``).

.. list-table::
   :header-rows: 1

   * - Figure, slice / top
     - baseline (``r29``, ``t47``)
     - this layout (``r32``, ``t50``)
   * - Verdict
     - SIGNOFF PASS, 29 / 30 passed
     - SIGNOFF PASS, 29 / 30 passed (record written)
   * - Setup, slow corner
     - +0.941 / +1.045 ns
     - +0.993 / +0.989 ns
   * - Hold, fast corner, func and bist / shift
     - +0.115, +0.148 / +0.097, +0.107 ns
     - +0.108, +0.150 / +0.081, +0.105 ns
   * - Flat timing of the top, setup / hold
     - +0.940 / +0.097 ns
     - +0.416 / +0.081 ns
   * - Power over the peak window
     - 25.36 / 108.14 mW
     - 25.36 / 108.38 mW
   * - Power over the whole run (``r30``, ``t48``; ``r33``, ``t51``)
     - 21.27 / 91.48 mW
     - 21.27 / 91.72 mW
   * - Static drop at the window, at 1 and 1.25 times
     - 0.038%, 0.048% / 0.757%, 0.946%
     - 0.038%, 0.048% / 0.770%, 0.962%
   * - Worst current density at the window, of the derated limit
     - 12.98% / 29.27%
     - 12.95% / 31.83%
   * - Strict antenna, worst metal ratio of classes (a) to (d)
     - 172.4, <50, 176.1, 104.0 / 169.1, 157.0, 178.8, 160.6
     - 172.4, <50, 170.4, 112.8 / 88.1, 154.8, 179.9, 154.5
   * - Top's synthesis cells, placed cells, cell area
     - 5,122, -, 211,853 um2
     - 5,195, 13,346, 223,712 um2
   * - Top's wire length
     - 1,474,240 um
     - 1,399,787 um

The slice's worst setup path is in the velocity estimator
(``u_velocity.cordic_step_q[1]`` to ``u_velocity.x_q[25]``, +0.993 ns) and its
worst hold at ``u_bank_b``'s data (+0.108 ns). The trunk rule moved the
slice's figures by at most 0.05 ns and 0.01 mW.

At the top, the RTL added 73 cells at synthesis. Against a rebuild of the
baseline's top from ``bac2931`` in a clean clone, the new placement gave a
deeper clock tree (50 levels against 43; the registers' mean arrival at the
tree stage 4.286 ns against 3.985) and 548 hold buffers against 469, which
make most of the added 11,859 um2 of cell area. The top's flow is locked, and
the cause of the deeper tree was not traced. The top's worst setup path is the
output ``m_axis_tdata[23]`` from ``u_reorder.output_read_q[0]`` (+0.989 ns),
which carries three hold delay cells (1.49 ns) for its output hold; the worst
hold is ``u_march_a``'s BIST data into ``u_reorder_a`` (+0.081 ns). Flat timing
with the four routed slices times the same output at +0.416 ns: it takes the
output's reference clock at a register inside ``u_slice3`` (``u_reader``),
whose clock arrives 0.66 ns before that of the top register that the top's
own timing takes (``u_reorder.output_q[3][2]``).
Hold stays above the +0.05 ns floor of the power work in every mode, and
setup above its +0.30 ns.

On the final netlists, in the same ``make signoff``: sign-off's gate-level
simulation passed all twelve top runs, the five new tests among them; ``make
netlist-bist`` passed the TAP run and the planted fault; the scan shift passed
every chain at both levels; the four-state reset passed at every level and
view; the IDCODE read-back found the 15 tie pairs of version 3; the trunk
checks passed at both levels (the slice as above; the top 136 nets). The
slice's trunk report from ``make handoff``::

  clock layer   segments     length  spacing
  clk   Metal2       316      256.3    0.250
  clk   Metal3       305      460.3    0.215
  clk   Metal4       283     4376.1    0.280
  clk   Metal5       138     4979.4    0.420
  clk   all         1042    10072.1    0.215

Every piece at the full rule width keeps twice the default spacing; the
closer figures belong to the 588 tapered pieces at pins (409.2 um in all,
each at most 5 um long), which the check lets stand.

One own check failed, as in the baseline. ``make check-spares-top`` found 6
of the top's 10,280 logic cells beyond the spare plan's reach::

  spares: load_slew4972 (sg13g2_buf_2) at (1491.12, 1098.09) is 161.0 um from cluster 54, beyond the reach
  spares: load_slew4996 (sg13g2_buf_2) at (1505.52, 2836.89) is 164.4 um from cluster 59, beyond the reach
  spares: rebuffer2387 (sg13g2_inv_2) at (1498.08, 1963.71) is 164.3 um from cluster 55, beyond the reach
  spares: rebuffer2388 (sg13g2_inv_2) at (1513.44, 1963.71) is 162.3 um from cluster 58, beyond the reach
  spares: rebuffer4427 (sg13g2_inv_2) at (1499.04, 1101.87) is 165.2 um from cluster 54, beyond the reach
  spares: rebuffer5752 (sg13g2_buf_1) at (1505.28, 1963.71) is 170.5 um from cluster 58, beyond the reach
  FAIL: 6 logic cells are farther than the plan's reach of 160 um from every cluster

They stand in the three channels between the slices, west of the east
column, as the baseline's four did in one of them. The top's flow and spare
plan are locked, so the row in ``signoff/pending`` stays, with these figures.
Because the hand-off writes the spare list through the same check, ``make
handoff`` stops there; the slice's files and the top's views and SDC files
were written before it stopped. Every bad input of ``make signoff`` failed its
check as it must (18 targets).

After the two steps for the TAP's held start and failed confirmation were
added to the bench, the top was signed off again on the working build's
layout, byte for byte ``t50``'s (``t52``): SIGNOFF PASS, 31 passed, with the
record compared to ``t50``'s and passing; coverage 98.8% of lines and 98.5%
of branches, mutants 26 of 30 and 18 of 20 with the same survivors, and every
timing, power and layout figure as ``t50``'s.

The kit's extra DRC rules passed on the working build's top GDS, whose final
DEF is ``t50``'s byte for byte (``make drc-extra-top``, run ``t53``: 3 of 3
items, 22 minutes at eight threads; the slice's report that it names is the
working build's sign-off of the slice, whose final DEF is ``r32``'s)::

  PASS  drc          3 of 3 items passed, 1318 s
          note: black boxes, not checked inside: pid_slice (passed in build/signoff_slice_new/report.json)
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
  SIGNOFF PARTIAL pid_top_extra (not signed off): 1 passed; not run: lock, design, ...

Not run on this layout: the two-step fill on the top, and the release runs.
