Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and again later from the plan alone. Each row below
is a fault that was shown with a concrete failing case, the change made, and the
bench run, layout run or CI target that covers it. Bench runs are named by their
plusargs (``test=NAME``) in the slice bench (``pid_slice_tb``) and the top bench
(``pid_top_tb``), and layout and sign-off runs by their names in *Runs*. Where
no run covers a case or part of it, the row says so and gives the reason.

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
     - top ``test=enable`` and ``test=offset``, which check the line order
       and ensemble number of every result. No run makes the numbers
       disagree, so ENSEMBLE_ERROR is only seen to stay clear.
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
     - slice and top ``test=workload``, which print ``cycles_per_gate``
       (32), and the goal check of runs ``r18`` and ``t21``, which holds
       ``cycles_per_gate * lanes`` to at most 64
   * - O4
     - A bench with ``iq_valid`` held high hides the ping-pong margin; releasing
       a bank at the last result costs about 40 cycles an ensemble.
     - medium
     - Release each bank right after the slow-time read of gate 127; pace the
       workload at exactly the gate rate.
     - slice and top ``test=workload``, paced at the gate rate, and
       ``test=burst`` with ``iq_valid`` held high
   * - O5
     - A valid/ready result port with a registered ready takes a result twice.
     - medium
     - Push with stop. ``res_valid`` alone marks a transfer, and the top
       lowers the registered ``res_ready`` once its four-entry skid buffer has
       room for only the two results that the round trip can still bring.
     - slice ``test=stalls`` (random stops on ``res_ready``) and top
       ``test=stalls`` (random stops on ``m_axis_tready``), which check every
       result in order
   * - E1
     - Test mode passed through scanned synchronizer flops on which the reset
       bypass also depended, so shifting could drop the bypass and clear the
       chains, and formed a loop.
     - high
     - Test mode comes from the TAP's SCAN_SETUP update register, which is
       kept out of the chains and crosses as a static signal. Case analysis
       sits on its output.
     - scan shift of all ten chains on the final netlists of runs ``t21`` and
       ``t23``, with the reset synchronizers held at 0 and then at 1 (it
       fails with test mode left off, as it must), and the structure check
       (combinational loops) and crossings check of run ``t21``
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
     - The guard assertion in every SRAM wrapper checks every RTL run of
       both benches and, with the slices from RTL, the top's gate-level runs
       in ``t21``. Top ``test=tap`` (MBIST refused while enabled), top
       ``test=mbist_fault`` and slice ``test=mbist`` change ``A_BIST_EN``.
       The shift case is not covered, because the scan shift runs on
       netlists, which carry no assertion, and no RTL run clocks the block in
       test mode. The stopped macro clock shows at no port (record *Mutants
       of the slice bench*).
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
     - The first outline was sized from the scan-inserted area plus 18%
       (1,640 x 880.74 um). The routed slice grew by only 4.0% and reached
       52.7%, so the outline was sized again from the routed area, to
       1,640 x 827.82 um. Utilization is measured on the placed design.
     - ``make check-floorplan`` in CI on the placed slice (56% within 2
       points, with the measured growth), and runs ``r07`` (52.7%) and
       ``r08`` (56.1%)
   * - B2
     - The top's ``pclk`` chain was budgeted on ``clk``.
     - medium
     - Each scan port is budgeted on its own chain's clock (``scan_in[9]``
       and ``scan_out[9]`` on ``pclk``).
     - the ``shift`` timing and the constrained and crossings checks of run
       ``t21``. The sign-off command's early check runs in CI (``make
       early``) and is not a recorded run.

The first review also recorded two concerns without a failing case.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Concern
     - Detail
     - Design
     - Covered by
   * - Macro input hold
     - The macros' input hold reaches about 1.2 ns (``A_DIN``) and 1.4 ns
       (``A_ADDR``) at a large clock slew.
     - Each macro's clock branches off the trunk ahead of the registers at
       its pins (*Physical plan*, Memory timing budget), planned at about
       0.5 ns; the routed slice clocks ``u_coef`` 0.15 ns ahead at the fast
       corner (*Slice to GDS and sign-off*).
     - hold at every corner in runs ``r18`` (+0.019 ns, ``u_coef``
       ``A_DIN[0]``) and ``t21`` (+0.072 ns, ``u_reorder_a`` ``A_DIN[28]``)
   * - Top drop share
     - The static-drop shares were moved to 0.6% in the slice and 1.0% at the
       top. The top's share holds only while its vertical feed is sized for
       the full current.
     - TopMetal1 straps over the slices share the vertical feed (*Physical
       plan*, Power grid).
     - drop analysis of runs ``t09`` (1.034%, failed), ``t12`` and ``t21``
       (0.401% on VDD), and ``r08`` (0.022% in the slice)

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
     - slice ``test=reset``, which loads filter set B after the reset and
       expects its results. Top ``test=reset_core`` loads the same set A
       again, so it shows only the reload. The memory models keep their
       contents through ``rst_n``, so no run shows a damaged word.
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
     - top ``test=late_line`` and the mutants check of run ``t21`` (record
       *Mutants of the slice bench*, section *Mutants of the top bench*)
   * - C3
     - The records give the worst slack of each level but no path, so the
       slice's fast-corner hold of +0.019 ns cannot be traced or judged.
     - low
     - The five worst setup and hold endpoints of each level at its binding
       corner stand in its sign-off record as the sign-off report's lines,
       with where the slice's worst hold paths are and what sets them.
     - runs ``r18`` and ``t21`` (records *Slice to GDS and sign-off* and
       *Top to GDS and sign-off*)

Release 1.1 cases
-----------------

Cases found in reading the plan for release 1.1, the top on a smaller outline
with a pin plan, against the requirements and the released design.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The reorder buffers turned R90 in a column of about 210 um take
       199.34 um with their halos, so nothing passes them north to south, and
       each 635.6 um span between two skid regions holds a channel mouth that
       a 424.64 um buffer would cover. About 150 nets of ``u_slice0`` would be
       left 16 to 77 vertical tracks on Metal2 and Metal4.
     - high
     - The buffers stay flat, side by side in a band south of ``u_slice0``,
       and the column's width follows from its vertical demand at global
       route.
     - the top's floorplan check, which holds both buffers MX, south of
       ``u_slice0`` and within its width; the global route of run ``t36``:
       395 tracks of overflow in all and no gcell over 100%, the busiest cut
       of the column 424 nets (``make column-demand``, *Physical plan*,
       section Top floorplan)
   * - D2
     - The settings gave the supply taps as fractions of the die width, so a
       die of 1,850 um would move them to 370, 925 and 1,480 um north and 555
       and 1,295 um south, off the chip's grid.
     - medium
     - The taps are set at absolute x (north 440, 1,100 and 1,760 um, south
       660 and 1,540 um), and only the north taps' y follows the height.
     - the top's floorplan check against the taps file, seen failing on a
       VDD tap moved 10 um in x (``check-floorplan-top-bad``), and the tap
       corridor check on the filled GDS (``make tap-access``), runs ``t36``
       and the release runs ``t38`` and ``t43``
   * - D3
     - A buffer turned R90 has its Metal4 supply bars east to west, as the
       Metal5 straps run, so no strap crosses them, and the ``VDD!`` bars may
       meet no TopMetal1 strap.
     - medium
     - None needed: resolved by D1, the buffers keep the orientation of
       release 1.0 and its Metal5 straps across their Metal4 pins.
     - the current density check of the top, which reports the Via4 cuts
       onto the buffers' supply pins (``make current-density-top``, release
       runs ``t38`` and ``t43``)
   * - D4
     - A narrower column holds fewer of the TopMetal1 straps that carry the
       vertical feed to the middle slices.
     - low
     - The column keeps one pair, at its east edge, since each strap's via
       stacks close Metal2 and Metal4 tracks that its routes need; the west
       pair and the eight pairs over the slices stay. The power grid section
       of *Physical plan* gives the count and the drop against the top's
       share.
     - the top's static drop report at the peak workload and at 1.25 times
       it (``make ir-report``, release runs ``t38`` and ``t43``)

Release 1.2 cases
-----------------

Cases found in reading the plan for release 1.2, spare cells,
metal-programmable IDCODE fields and the antenna margin, against the
requirements, the released design and its flow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The floorplan step's tie fanout repair replaces every tie cell that
       is not dont_touch by new ones at its loads, so the IDCODE's 15 driving
       tie cells would be deleted and their opposite cells left without a
       net, wherever placement drops them. IDCODE still reads 0x15049001 and
       every check passes, but no bit can be flipped by a local metal edit.
     - high
     - The unit's tie cells, the added opposite cells and the bit nets are
       made dont_touch in the floorplan step before the repair
       (``flow/pid_top/idcode_ties.tcl``); the pairs are placed abutting and
       locked after the row cut (``flow/pid_top/idcode_place.tcl``).
     - the read-back of the final database (``make check-idcode``), seen
       failing on a pair pulled apart, a value that the ties do not give and
       a missing database (``check-idcode-bad``), release run ``t43``
   * - E2
     - The slice's floorplan check counts every ``sdf*`` instance and fails
       unless the traced chains hold them all, so the spare flops, on no chain
       by design, would fail it in CI.
     - high
     - The spares carry the prefix ``spare_``; the check leaves them out of
       the chain count and fails on a spare on a chain, a missing one or one
       that the plan does not list.
     - ``make check-floorplan`` in CI, seen failing on a spare flop stitched
       into a chain and on a missing spare (``check-floorplan-bad``)
   * - E3
     - The strict antenna run of release 1.1 read 199.4, 195.8, 190.6 and
       195.9 in its classes although both levels repair with a 30% margin,
       because the router's repair takes a driver joined above Metal4 as
       protection and sees no antenna area through the slice's abstract.
     - high
     - A diode beside every gate of a north input and every driver of a
       north or result output of the slice before global routing, and a
       diode stage at both levels that puts a diode at every gate that the
       strict deck marks at 180 and 18, then routes those nets again; two
       spare diodes in every spare cluster.
     - the strict runs and their ratios per class at both levels
       (``make antenna-ratios-slice``, ``make antenna-ratios-top``,
       ``runs/antenna_margin.rst``), release runs ``r27`` and ``t43``
   * - E4
     - A dont_touch flop stops the tree builder (ODB-0370), so keeping
       every spare dont_touch would stop both levels at the tree stage.
     - high
     - Dont_touch on the combinational spares, the tie cells and the spare
       tie nets only; the flops are left free, with their inputs on tie nets
       and their outputs open, so that no path leads repair to them.
     - the read-back of each level's final layout (``make check-spares``,
       ``make check-spares-top``), which fails on a missing, resized or
       connected spare, seen failing on four planted faults
       (``check-spares-bad``), release runs ``r27`` and ``t43``
   * - E5
     - The fill script stopped on any input that held fill on a layer it
       knows, so a second step or a later metal-only redraw would stop it,
       and sign-off's frozen check compares databases, which hold no fill.
     - medium
     - The script refuses only existing fill on the layers that it is asked
       to draw, with Activ and GatPoly in one step; a later metal-only change
       redraws the metal fill alone and compares the base layers and their
       fill in the GDS with this release's.
     - ``make fill-steps`` on the slice in ``make signoff`` (front end then
       metal equals one run, a second front-end run refused) and on the top's
       release GDS (``t44``), with its bad inputs (``fill-steps-bad``)

Release 1.3 cases
-----------------

Cases found in reading the plan for release 1.3, a metal-only change on
release 1.2's base, against the requirements, the released design, its flow
and benches and sign-off's notes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The base is not tied to release 1.2's layout. With version 2 written
       into ``rtl/pid_idcode_fields.sv``, as the integration notes said, the
       rebuilt base drives bits 29 and 28 from their other cells and the pair
       placement swaps four base cells. The frozen check and the GDS
       comparison still pass, because both compare with that same rebuilt
       base.
     - high
     - The base's ``rtl/``, ``constraints/``, ``designs/`` and ``flow/`` are
       locked as release 1.2 has them. A digest of the base (each GDS layer of
       both levels, the final DEFs' cells and places) is committed from a
       base whose figures equal 1.2's and checked before the change's stage
       runs. The new IDCODE value is in the change's patch, and the note is
       corrected.
     - ``make eco-digest-check`` before the change's stage, seen failing on
       a base built with the IDCODE version changed in the RTL, on 13 of 93
       lines, since that rebuild drew the whole top anew
       (``runs/base_digest.rst``), and on a moved cell (``eco-digest-bad``);
       it passed on the base that release 1.3's ``make signoff`` rebuilt from
       a clean checkout (run ``t45``)
   * - F2
     - A plain detailed route on the routed top also reroutes neighbouring
       nets and the clock trunks. The worst strict antenna net is 179.3
       against 180, and a rerouted neighbour with no diode near its gate can
       pass it. Nearly every metal layer would then count as changed.
     - high
     - The change's nets alone are routed, in a scratch session from the DEF
       in which every other net is held as special wiring, and their stanzas
       are spliced into the base DEF, so every other net keeps its wiring line
       for line. The change's targets bound nets_rerouted to the patch's 49
       nets.
     - sign-off's nets_rerouted (49, the patch's 49), the strict antenna
       run (every class as in release 1.2, worst 179.3) and the trunk check
       (173 nets on Metal4 and Metal5) on the changed layout (runs ``e2`` and,
       from a clean checkout, ``e5``)
   * - F3
     - The lock does not cover the bench that signs off the change, so the
       new checks could be written by the RTL patch's author or weaken an
       existing expectation unseen.
     - high
     - The bench change is a patch of its own, written from the
       specification apart from the RTL patch. It adds checks and changes no
       expectation but the IDCODE value, and is locked after the release.
     - the bench patch read against the register map and the TAP section of
       the interface specification; the lock from release 1.3 on
   * - F4
     - The top bench has its twelve runs, the most that sign-off takes, and a
       set beating a clear in the same cycle cannot be seen at the ports.
     - medium
     - The checks go into the stall, workload, core reset, enable, MBIST and
       TAP runs. A directed simulation of the bridge's core side checks that
       the set wins.
     - ``make eco-bridge-sim``, seen failing on a copy in which the clear
       wins (``eco-bridge-sim-bad``), and the mutants of the patched copy;
       from revision 3 on the same simulation runs on ``rtl/`` as
       ``make bridge-sim`` and ``bridge-sim-bad``, in CI
   * - F5
     - The new register's clock leaf could be chosen by fanout alone. The new
       chain link is a bare wire, the top's ``clk`` leaves spread from 1.76 to
       3.96 ns, its hold slack is +0.102 ns, and a metal-only change can add
       no delay cell.
     - medium
     - The register takes the leaf of ``rdata_q[4]``, the chain place ahead
       of it and the reset of both (7 sinks of 8 on the leaf), and its paths
       are timed at both corners before routing.
     - the change's paths timed on the unrouted and the routed layout (hold
       at least +0.182 and +0.193 ns), and sign-off's hold in every mode at
       the fast corner, +0.102 ns as in release 1.2 (runs ``e2`` and ``e5``)

Revision 3 cases
----------------

Cases found in reading the plan for revision 3, which folds release 1.3's
change into the RTL and then recovers power, against the requirements, the
released design, its benches, sign-off configurations and run records, and
sign-off's notes. G4 and G5 belong to the power work and are open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The lock of release 1.2's base is never lifted, so the first landing
       that edits the RTL of the change or the bench fails the lock check.
     - high
     - For the fold, the three RTL files of the change and both benches
       leave the lock and the rest of the base stays locked. Before the
       power work the bench is locked as the fold leaves it, and ``rtl/``,
       ``constraints/``, ``designs/`` and ``flow/`` leave the lock.
     - sign-off's lock check in CI (``make ci``) on every landing
   * - G2
     - An expected IDCODE taken from the design, changed with the RTL, cannot
       fail: the tie-pair read-back already takes its value from the RTL.
     - high
     - The expected value stays a constant of the bench, 0x35049001, set
       from the interface specification's version table by the bench's
       writer and not by the author of the RTL change.
     - ``make tap-version`` on ``rtl/`` and ``tap-version-bad``, seen failing
       on a copy whose RTL gives version 2 (IDCODE 25049001, expected
       35049001), both in CI; the TAP run on the final netlist
       (``make netlist-bist``) in ``make signoff``
   * - G3
     - Power is averaged over the whole workload run, reset, the
       configuration writes, the first fill with the lanes idle and the last
       drain with the writer idle included, so gating that stops idle units
       lowers the figure without saving anything at the peak, and the drop
       and current density are scaled from the same average.
     - high
     - Both benches print the start and end of the steady state (every line
       filling one bank and processing the other at the gate rate) as FIGURE
       lines, and both levels' power tables take that window. The whole-run
       figures of releases 1.0 to 1.3 are marked as such.
     - the windowed sign-off of both levels (runs ``r29`` and ``t47``) beside
       the whole-run figures of the same layouts (``make whole-run``, runs
       ``r30`` and ``t48``)
   * - G4
     - Two runs of the slice's tree that agree with each other do not show
       that the tree is stable: release 1.2's late trees agreed within 0.1 ns
       and 6% in hold buffers while early trees of the same latency differed
       by 25%.
     - medium
     - A fixed list of tree buffer and gate cells, and five placements that
       differ only in the placer's seed, each inside a planned insertion
       delay window, under a planned hold buffer ceiling, inside the
       utilization band and with no narrow-cell note from the tree builder.
     - open, for the power work
   * - G5
     - Downsizing after the diode stage undoes the antenna margin (worst
       strict ratios 179.3 and 176.1 against 180), and faster drivers can eat
       the +0.05 ns hold floor.
     - medium
     - The downsizing stage runs before the diode stage, or the strict run
       and the diode stage run again after it, and keeps the hold floor as
       well as the setup floor.
     - open, for the power work


Revision 3, resets and crossings
--------------------------------

Cases found in revision 3's baseline RTL and slice layout (runs ``r29`` and
``t47``), each shown with the input that fails.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - A core reset shorter than a few ``pclk`` cycles, with the third
       ensemble's first samples waiting, restarts the block by itself: the
       enable synchronizer restarts with the core and takes CTRL.ENABLE,
       which the APB side still holds at 1, so an ensemble runs with
       undefined coefficients and its 512 results leave on ``m_axis``.
     - high
     - The core honours CTRL.ENABLE only once it has seen it at 0 after its
       synchronizer's first two cycles.
     - ``test=reset_core`` (pulses of 2, 20, 40 and 1000 ns; the 2 ns pulse
       fails before the fix)
   * - H2
     - A read of CORE_STATUS or SMOOTH cut by a core reset one to three
       ``pclk`` periods before ``pready`` returns 0 without ``pslverr``:
       the bridge cleared its read data while the acknowledge was crossing.
     - high
     - Read data and error have no reset and are held behind the
       acknowledge, so the read ends with ``pslverr`` and STATUS.ABORTED or
       returns the answer given before the reset.
     - ``test=reset_core`` (reads cut every 2.5 ns across the wait)
   * - H3
     - A core reset turns the TAP's MBIST answer 0x8001, or a failing
       0x0011, into 0x0001: the TAP showed the live status and kept its done
       flag after done fell.
     - medium
     - The TAP keeps the status bits when it sees done high and clears its
       flag when done falls, so the register reads 0x0000 after the reset.
     - ``test=tap`` (resets after a refused start, and at 15 offsets around
       the end of a run) and both ``test=mbist_fault`` runs
   * - H4
     - ``trst_n`` brings back the last MBIST answer while Test-Logic-Reset
       does not: the done synchronizer, reset with the TAP, read 0 for two
       edges, which the TAP took as done seen low.
     - medium
     - The done synchronizer has no reset, so both TAP resets act alike.
     - ``test=tap`` (``trst_n`` of 23.9 and 67.3 ns, five ``tms`` cycles,
       and a run under way)
   * - H5
     - An MBIST start given while ``rst_n`` is low is never answered: the
       TAP dropped its request as soon as done read 0, which it already did
       in the reset.
     - medium
     - The controller returns a take acknowledge, and the TAP holds its
       request until it sees it, so the start is judged when the reset ends.
       A run that a core reset cuts is ended without an answer.
     - ``test=tap`` (a start in a reset released 3,000 cycles later, and a
       second start updated with ``clk`` stopped behind the first take)
   * - H6
     - The slice's clock trunk ends at the tree root: 86 of the 94 nets
       from the ``clk`` port to the first clock gates (8,050 um) are at the
       default width and spacing, and the trunk check, which ended at the
       first tree buffer, passes.
     - medium
     - The trunk rule follows the tree from the ``clk`` port to every first
       clock gate, and one trunk check with the top's definition serves
       both levels.
     - ``check-clock-trunks`` in the slice's final stage and in ``make
       signoff``, and ``check-clock-trunks-bad`` (the deepest trunk net
       without its rule)
