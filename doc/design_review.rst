Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again later from the plan alone. Each row below
is a fault that was shown with a concrete failing case, the change made, and the
bench run or layout run that covers it. Bench runs are named by their plusargs
(``test=NAME``) in the slice bench (``pid_slice_tb``) and the top bench
(``pid_top_tb``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - One slice disabled, or slices enabled apart, lets the lines drift by an
       ensemble; the first reorder buffer never completes and every stop falls
       within two ensembles, with nothing in ``tdata`` to show it.
     - high
     - One enable for the block, acting only at the start barrier
       (``ensemble_wait``, ``ensemble_start``); a 2-bit ensemble number on the
       results selects the reorder buffer; a mismatch sets
       ENSEMBLE_ERROR.
     - top ``test=disable``, ``test=offset``
   * - O2
     - Configuration meets the lanes' coefficient fetch on the single-port
       ``u_coef``: a read stretches or starves a gate, and a late write changes
       a filter that a gate in flight still reads.
     - medium
     - Coefficient accesses and threshold and smoothing writes only while the
       block is idle; otherwise ``pslverr`` and no change.
     - slice ``test=config``, top ``test=config``
   * - O3
     - The top's throughput figure passed whatever the slices did, because a
       buffer is read out at one beat a cycle.
     - medium
     - ``cycles_per_gate`` is the interval between successive ``tlast`` of one
       line divided by 128.
     - top ``test=workload``
   * - O4
     - A bench with ``iq_valid`` held high hides the ping-pong margin; releasing
       a bank at the last result costs about 40 cycles an ensemble.
     - medium
     - Release each bank right after the slow-time read of gate 127; pace the
       workload at exactly the gate rate.
     - slice and top ``test=workload`` (paced), ``test=burst``
   * - O5
     - A valid/ready result port with a registered ready takes a result twice.
     - medium
     - Push with stop: ``res_valid`` alone marks a transfer; the top lowers
       ``res_ready`` while two skid entries remain.
     - slice ``test=stalls``, top ``test=stalls``
   * - E1
     - Test mode passed through scanned synchronizer flops on which the reset
       bypass also depended, so shifting could drop the bypass and clear the
       chains, and formed a loop.
     - high
     - Test mode comes from the TAP's SCAN_SETUP update register, which is not
       scanned and crosses as a static signal.
     - scan shift simulation of every chain; sign-off crossings and structure
   * - E2
     - After ``rst_n`` one line locks onto another ensemble than the rest.
     - high
     - The start barrier and the ensemble number of O1.
     - top ``test=reset_core`` with offset lines
   * - E3
     - ``A_BIST_EN`` changed next to an access in shift, on reset and at BIST
       start in mid-traffic.
     - medium
     - The wrapper forces the enables low in test mode and in reset, macro
       clocks stop in test mode, the controller leaves a guard cycle, and BIST
       starts only while the block is idle.
     - assertion in every SRAM wrapper, in every run; top ``test=tap`` and
       ``test=mbist_fault``
   * - E4
     - A core reset was invisible from the APB side: an access waits forever
       and the enable stays set over cleared thresholds.
     - high
     - The core reset state is synchronized into ``pclk``; pending and new
       accesses end with ``pslverr`` and a sticky bit, and the enable is
       cleared.
     - top ``test=reset_core``
   * - E5
     - BIST status crossed bit by bit, so done could be read with a fail bit
       still 0.
     - medium
     - Done alone is synchronized, two cycles after the last compare, with the
       status held behind it.
     - top ``test=mbist_fault`` with a fault at the last address of
       ``u_slice2.u_bank_b``
   * - B1
     - The first outline did not hold 56% once scan, tree and repair were
       counted.
     - high
     - The outline is sized from the scan-inserted area plus 18% growth, and
       utilization is measured on the placed design.
     - floorplan check in CI on every placement
   * - B2
     - The top's ``pclk`` chain was budgeted on ``clk``.
     - medium
     - Each scan port is budgeted on its own chain's clock.
     - ``signoff run --early`` and the timing run in ``shift``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A core reset during a coefficient fetch can damage ``u_coef``, while the
       plan said that ``rst_n`` keeps memory contents, so the host reloads only
       the thresholds.
     - high
     - ``rst_n`` leaves every memory's contents undefined, and the
       coefficients must be loaded again after it.
     - slice and top reset runs reload a different filter set after the reset
       and expect its results
   * - R2
     - With a registered ``iq_ready`` a line's first sample of the next
       ensemble has already transferred when ``rst_n`` comes, is lost, and the
       line stays a transmit out of step with matching ensemble numbers.
     - high
     - A first sample transfers only after ``ensemble_start``; where the slice
       must look at a sample it raises ``iq_ready`` only for a sample already
       seen, and ``ensemble_wait`` only with a free bank.
     - the slice bench's monitor in every run, slice ``test=barrier`` and
       ``test=reset``, top ``test=reset_core``
   * - R3
     - ``presetn`` alone during an APB write clears the bridge's address and
       data while the request is still crossing, and the core writes wrong data
       to every slice.
     - high
     - The bridge's address, data and direction registers have no reset; the
       core side finishes the access it has taken; the APB side waits until the
       old acknowledge is low.
     - top ``test=reset_apb``
   * - R4
     - Nothing keeps traffic off the memories once MBIST has started: a
       coefficient write is accepted and lost, or an enable starts an ensemble
       over march data.
     - high
     - From an accepted start until done the block is not idle,
       ``ensemble_start`` is held off, and guarded accesses end with
       ``pslverr``.
     - top ``test=tap`` (status, refused accesses and no start while MBIST
       runs)
   * - R5
     - A repeated MBIST polled right after its start returns the previous
       run's pass.
     - high
     - The TAP clears its own done flag when a start is updated and sets it
       only after the synchronized done has been seen low and then high.
     - top ``test=tap`` and ``test=mbist_fault`` (status polled right after a
       second start)
   * - R6
     - A five-TMS reset leaves test mode set, so the macro clocks stay stopped
       and the block computes from stale memory outputs.
     - high
     - Test-Logic-Reset clears the SCAN_SETUP update register, as ``trst_n``
       does.
     - top ``test=tap``

Closure cases
-------------

Cases found in reading the first full pass (runs ``r13`` and ``t14``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The slice's abstract carries no antenna areas, and the kit's antenna
       deck passes a net as soon as any diffusion joins it, even through a
       higher metal. A top net into a slice input, or out of a slice output,
       could break the antenna rule in the GDS while sign-off's DRC passes,
       and nothing would show whether the diodes beside the slices are enough.
     - medium
     - None needed: the strict form of the kit's deck, which counts a driver
       only through a diode, finds no net over the kit's limits of 200
       (metal) and 20 (via) on the routed top. The worst metal ratios over
       50 are 172.9 into slice inputs, 197.6 out of slice outputs, 199.3 on
       top-only nets and 155.3 on clocks.
     - run ``t16``, ``make antenna-strict-top`` (record *Strict antenna
       check of the top*)
   * - C2
     - No top test holds one line back at an ensemble boundary for long, so
       a fault in the barrier's armed bits (the surviving top mutant
       ``armed_q[1]`` stuck at 1 in ``pid_ensemble_control.sv``) would go
       unseen.
     - medium
     - A directed top test, ``late_line``, holds each line in turn 300 to 700
       cycles late at an ensemble start and later stalls it inside an
       ensemble for longer than an ensemble takes; it checks that no line
       starts without it, SLICE_STATUS on every slice, and every result in
       line order with its ensemble number. The mutant still survives: every
       slice lowers its wait two cycles after the start pulse, so the mutated
       bit is never the one that opens the barrier, and no test at the top's
       ports can show it. A barrier that ignores slice 1's wait fails the
       test.
     - top ``test=late_line``; the top's mutants drawn again (record
       *Mutants of the top bench*)
   * - C3
     - The records give the worst slack of each level but no path, so the
       slice's fast-corner hold of +0.019 ns cannot be traced or judged.
     - low
     - The five worst setup and hold endpoints of each level at its binding
       corner stand in its sign-off record as the sign-off report's lines,
       with where the slice's worst hold paths are and what sets them.
     - runs ``r18`` and ``t21`` (records of the slice's and the top's
       sign-off)
