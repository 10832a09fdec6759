Integration notes
=================

``pid_top`` is a hard macro for the receive chip. It takes the four lines of
the beamformer on its west edge, sends results from its east edge, and has its
APB3 port, test access port, scan ports, clocks and resets on its north edge.
Supply enters on TopMetal2 at five taps a rail, three on the north edge and two
on the south.

Clocks and resets
-----------------

Drive ``clk`` at 117.5 MHz, ``pclk`` at up to 50 MHz and ``tck`` at up to
20 MHz; the three are asynchronous to each other and need no phase relation.
Each reset may be asserted at any time without a clock; each is released
inside the block through a two-flop synchronizer in its own domain, so allow
two edges of the domain's clock after release before the first access.

Keep ``rst_n`` low until the beamformer's streams are quiet or valid: the
slices drop every sample before the first ``iqN_first`` after a reset, and the
start barrier aligns the four lines from there.

Bring-up sequence
-----------------

1. Release ``trst_n`` (or give five ``tck`` cycles with ``tms`` high), then
   ``presetn`` and ``rst_n``.
2. Optionally run memory BIST through the TAP (MBIST instruction, Update-DR
   with bit 0 set; poll until bit 0 of the captured value is 1; bits 14:1 are
   the fail bits of the 14 macros, bit 15 a refusal).
3. Load the 16 filters into every slice with broadcast writes to
   0x8000 + 4 * a (:doc:`interface`, Slice configuration space), then SMOOTH
   and the 15 thresholds.
4. Set ``CTRL.ENABLE``.

Coefficients must be loaded again after every core reset and every MBIST run,
because neither keeps memory contents.

Changing configuration
----------------------

Clear ``CTRL.ENABLE``, wait until ``CORE_STATUS.IDLE`` reads 1 (every started
ensemble has left on the result stream, so ``m_axis_tready`` must let it
drain), write the new values, and set ``CTRL.ENABLE`` again. Coefficient
accesses and threshold or smoothing writes made while the block is not idle end
with ``pslverr`` and change nothing.

Test
----

Scan: select SCAN_SETUP through the TAP and update it with 1 while ``clk`` and
``pclk`` are stopped; test mode then bypasses the core and APB reset
synchronizers and stops the macro clocks. Hold ``scan_en`` high to shift at
25 MHz on ``clk`` and ``pclk`` (chains 0 to 7 run through the slices, 8 is the
top's ``clk`` chain, 9 its ``pclk`` chain). Leave test mode with ``trst_n`` or
Test-Logic-Reset, again with the clocks stopped.

The TAP's own registers are not in any chain. No boundary-scan register is
built: the chip's pad ring provides it.

Hand-off views
--------------

``make views-top`` builds the views of ``pid_top`` in
``build/flow/pid_top/views``: the GDS with the slices merged and the dummy
fill drawn, a LEF abstract,
one Liberty view and one SPEF for each of the slow, typical and fast corners,
the final netlist, and the functional SDC. Each Liberty view is written in a
session that has only its own corner loaded, from the functional constraints
without the driving cells. ``make views`` builds the same for ``pid_slice`` in
``build/flow/pid_slice/views``, which the top's layout uses.

The supply tap coordinates are in ``signoff/pid_top.taps.toml`` and in
:doc:`physical`, Power grid. ``make signoff`` rebuilds both levels from a clean
checkout, runs the sign-off command on the slice and then on the top, and runs
the project's own checks on the routed layouts.

Fill and density
----------------

``pid_top``'s GDS carries the kit's dummy fill on every layer from Activ to
TopMetal2, its own and the slices', and meets the kit's density rules by
itself: every global rule and every 800 um window (run ``t21``; figures in
:doc:`physical`, Fill and density). The chip needs to draw no fill over the
block. Fill stops 1 um inside the block's edge (3 um on TopMetal1 and
TopMetal2), so the chip's own fill must keep the rules' spacing from the edge
as it would from any drawn shape. The fill is not in the extraction: the
block's timing views leave out its coupling. Chip-level density windows that
straddle the block's edge see its densities as given in that table.
