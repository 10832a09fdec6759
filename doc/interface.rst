Metaltail-PID interface
=======================

This page gives every port and register of ``pid_slice`` and ``pid_top``, and
what happens wherever two requests meet on one address or resource. You can
verify the block against it together with the number formats of
:doc:`specification`.

A transfer on a valid/ready port happens at a rising edge of ``clk`` where
both are high. A source that raises valid keeps it high, with its data
unchanged, until the transfer. Every slice port is registered on its own side:
inputs go into a register before any logic, and outputs come from registers.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     - core clock; core reset, active low, asynchronous
   * - ``pclk``, ``presetn``
     - in
     - 1
     -
     - APB clock; APB reset, active low, asynchronous
   * - ``iqN_valid``, ``iqN_ready``
     - in, out
     - 1
     - ``clk``
     - IQ stream of line N (N = 0..3), straight to slice N
   * - ``iqN_data``
     - in
     - 32
     - ``clk``
     - I in 31:16, Q in 15:0, two's complement
   * - ``iqN_pol``
     - in
     - 1
     - ``clk``
     - polarity of the pulse (1 inverted), read on gate 0
   * - ``iqN_line``
     - in
     - 2
     - ``clk``
     - line tag, read on the first sample
   * - ``iqN_first``
     - in
     - 1
     - ``clk``
     - first sample of an ensemble
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1
     - ``clk``
     - AXI4-Stream result handshake
   * - ``m_axis_tdata``
     - out
     - 32
     - ``clk``
     - result word (:doc:`specification`, Output word)
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - gate 127 of a line
   * - ``s_apb_paddr``
     - in
     - 16
     - ``pclk``
     - byte address; bits 1:0 are ignored
   * - ``s_apb_psel``, ``s_apb_penable``, ``s_apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB3 control
   * - ``s_apb_pwdata``, ``s_apb_prdata``
     - in, out
     - 32
     - ``pclk``
     - write and read data
   * - ``s_apb_pready``, ``s_apb_pslverr``
     - out
     - 1
     - ``pclk``
     - wait and error response
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - 1
     - ``tck``
     - IEEE 1149.1 test access port; ``trst_n`` asynchronous
   * - ``tdo``, ``tdo_en``
     - out
     - 1
     - ``tck``
     - test data out and its enable, both change on the falling edge
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10
     - ``clk``, ``pclk``
     - chains 0 to 7 in the slices (two each), 8 the top's ``clk`` chain, 9 its
       ``pclk`` chain

Slice ports
-----------

All slice ports are synchronous to ``clk`` but ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and reset
   * - ``iq_valid``, ``iq_ready``, ``iq_data``, ``iq_pol``, ``iq_line``, ``iq_first``
     - in, out, in, in, in, in
     - 1, 1, 32, 1, 2, 1
     - IQ stream, as ``iqN_*`` at the top
   * - ``res_valid``
     - out
     - 1
     - a result is on ``res_*`` in this cycle (push: no handshake)
   * - ``res_ready``
     - in
     - 1
     - stop: when low the slice launches no new result from the next cycle on
   * - ``res_power``, ``res_velocity``, ``res_cutoff``
     - out
     - 32, 8, 4
     - power ``P``, velocity ``v``, cutoff index
   * - ``res_line``, ``res_gate``, ``res_ensemble``
     - out
     - 2, 7, 2
     - line tag, gate, ensemble number
   * - ``cfg_valid``, ``cfg_ready``
     - in, out
     - 1
     - configuration request handshake
   * - ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 10, 32
     - request: direction, word address, write data
   * - ``cfg_rvalid``, ``cfg_rdata``, ``cfg_error``
     - out
     - 1, 32, 1
     - response: one cycle for every accepted request, reads and writes alike
   * - ``ensemble_wait``
     - out
     - 1
     - a first sample is held at the IQ port and a bank is free
   * - ``ensemble_start``
     - in
     - 1
     - one-cycle pulse: take the held first sample
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable; test mode (static)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - two scan chains
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse: run March C- on the slice's three macros
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 3
     - run finished, three cycles after the last compare (cleared by
       ``bist_start``); sticky fail of ``u_bank_a``, ``u_bank_b``, ``u_coef``
       in bits 0, 1, 2; ``bist_start`` is given only while the slice is idle

IQ port
~~~~~~~

``iq_ready`` comes from a register and the IQ inputs go into registers, so the
slice sees a sample one cycle after the port shows it. While an ensemble is
being filled (samples 1 to 1,023) ``iq_ready`` may stay high and samples
transfer at the source's rate. Wherever the slice must look at a sample before
taking it (the first sample of an ensemble, and every sample while it drops)
``iq_ready`` rises for one cycle only after the slice has seen that sample held
at the port. A sample with ``iq_first = 1`` transfers only in the cycle that
follows the slice's ``ensemble_start``, at the earliest. While ``rst_n`` is
low, and until its synchronizer has released the slice, ``iq_ready`` is 0.

Result port
~~~~~~~~~~~

``res_valid`` marks a result in the cycle it is high, and the receiver must
take it. ``res_ready`` is sampled into a register; a low ``res_ready`` seen in
cycle t stops results from cycle t + 2 on, so up to two results can follow the
cycle in which the top lowers it. While ``rst_n`` is low ``res_valid`` is 0.

Configuration port
~~~~~~~~~~~~~~~~~~

A request transfers when ``cfg_valid`` and ``cfg_ready`` are both high. Each
accepted request gets exactly one response cycle with ``cfg_rvalid`` high,
within 8 cycles. Only one request is outstanding at a time: the requester
raises ``cfg_valid`` again only after the response. Writes report only
``cfg_error``; reads return ``cfg_rdata`` and ``cfg_error``. A request with
``cfg_error`` set changed nothing. ``cfg_ready`` is high whenever the slice is
out of reset and no coefficient read is under way, so the four slices accept a
broadcast in the same cycle.

.. list-table:: Slice configuration space (word addresses)
   :header-rows: 1

   * - ``cfg_addr``
     - Name
     - Access
     - Reset
     - Description
   * - 0x000-0x1FF
     - COEF
     - RW, idle only
     - undefined
     - ``u_coef`` word ``cfg_addr[8:1]``, bits 31:0 when ``cfg_addr[0]`` is 0,
       bits 63:32 when it is 1
   * - 0x200
     - SMOOTH
     - RW, writes idle only
     - 0
     - bits 2:0 smoothing shift ``k``
   * - 0x201-0x20F
     - THRESHOLD0-14
     - RW, writes idle only
     - 0
     - bits 15:0 threshold ``t[cfg_addr - 0x201]``
   * - 0x210
     - SLICE_STATUS
     - RO
     -
     - bit 0 idle, bit 1 ``ensemble_wait``, bits 3:2 the number that the
       next ``ensemble_start`` gives, bit 4 BIST busy

Other addresses, writes to SLICE_STATUS, and accesses marked idle only while
the slice is not idle end with ``cfg_error``. A slice is idle when it holds no
accepted sample of an unfinished ensemble, has no gate in processing, has no
result waiting and runs no BIST. Unused register bits read 0.

APB register map
----------------

``s_apb_paddr`` is a byte address. Registers are 32 bits wide, and unused
bits read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Description
   * - 0x0000
     - CTRL
     - RW
     - ``pclk``
     - bit 0 ENABLE. Reset 0 by ``presetn``; cleared and held at 0 while the
       core is in reset, so a write then has no effect. After its own reset
       the core takes ENABLE only once it has seen it at 0
   * - 0x0004
     - STATUS
     - RO, W1C
     - ``pclk``
     - bit 0 CORE_RESET, sticky, set while the core is in reset (so it reads 1
       after power-up, with ``presetn`` released first), write 1 to clear; bit
       1 CORE_IN_RESET, live; bit 2 ABORTED, sticky, set when an access
       (waiting or new) ended with ``pslverr`` because of a core reset, write 1
       to clear
   * - 0x0100
     - CORE_STATUS
     - RO, W1C
     - ``clk``
     - bit 0 IDLE, which a disabled block sets at the ``clk`` edge that
       transfers its last result word; bit 1 ENSEMBLE_ERROR, sticky, write 1
       to clear; bit 2 MBIST_BUSY; bit 3 ENABLED, the enable as the core sees
       it, which follows CTRL.ENABLE within three ``clk`` cycles of the
       ``pclk`` edge that writes it; bit 4 RESULT_STALL (from release 1.3 on),
       sticky, write 1 to clear
   * - 0x1000 + 0x1000 * s + 4 * a
     - slice s
     - as the slice space
     - ``clk``
     - slice ``s`` (0 to 3), configuration word ``a``
   * - 0x8000 + 4 * a
     - broadcast
     - as the slice space
     - ``clk``
     - writes go to all four slices in the same cycle; reads go to all four
       and return slice 0's data; the error is that of any slice

RESULT_STALL is set in every ``clk`` cycle in which some slice's skid buffer
holds that slice's ``res_ready`` low while ENABLED is 1. It shows that the
result stream's consumer fell behind, so that the slices stopped and held the
beamformer back. The skid buffers' reset state, MBIST (which runs only while the
block is disabled) and a disable never set it, and with the paced workload and
a consumer that keeps ``m_axis_tready`` high it stays 0. The core reset clears
it. A write of 1 to bit 4 clears it, and a set in the same cycle wins, as for
ENSEMBLE_ERROR. Release 1.2 has no RESULT_STALL and reads bit 4 as 0. Release
1.3 added it as a change in metal alone, and revision 3 has it in the RTL and in
every layer, with the same function.

Any other address ends with ``pslverr``. A ``pclk``-domain register answers with
``pready`` high in the first access cycle. A ``clk``-domain access crosses the
bridge and waits at most 6 ``pclk`` cycles and 16 ``clk`` cycles, and ``pready``
rises with the result. The first one after ``presetn`` can wait up to 8
``pclk`` cycles more.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Coefficient read or write, or a SMOOTH or THRESHOLD write, while the
       block is not idle (enabled, an ensemble unfinished, or MBIST busy)
     - ``pslverr``; nothing changes; the lanes' fetch from ``u_coef`` is never
       disturbed. The check is made on the core side for the block and again
       by each slice for itself.
   * - Broadcast write
     - reaches all four slices in the same cycle; it is done in all of them or
       in none, and ends with ``pslverr`` if any slice refuses it
   * - APB access to a ``clk``-domain address while ``rst_n`` is low, or while
       the core reset state is still crossing
     - ``pslverr``; STATUS.CORE_RESET is set and CTRL.ENABLE is cleared. An
       access already waiting on the bridge when the core enters reset ends
       with ``pslverr`` and sets STATUS.ABORTED, or, if the core side answered
       it before the reset, can return that answer instead.
   * - APB access in the first ``pclk`` cycle after the core reset state has
       crossed back to 0
     - served normally
   * - ``presetn`` while a bridge access is in flight
     - the core side finishes the access that it has already taken, with the
       address and data that were loaded (they have no reset); its response is
       discarded. After ``presetn`` the APB side starts no new bridge access
       until the acknowledge has been low for eight ``pclk`` cycles, holding
       ``pready`` low meanwhile.
   * - MBIST start while the block is enabled or not idle
     - refused: the MBIST status shows refused and done with the last run's
       fail bits, and no macro is touched
   * - MBIST start while MBIST is busy
     - refused; done with the refused bit comes when the running march ends
   * - MBIST start while ``rst_n`` is low
     - held by the TAP and judged when the core reset ends. The block leaves a
       core reset disabled and idle, so the run is made and done comes at its
       end.
   * - ``rst_n`` during an MBIST run
     - the reset ends the run without an answer, and done reads 0 until a
       new start is answered
   * - CTRL.ENABLE set while MBIST is busy
     - accepted, but no ``ensemble_start`` is given until the run is done
   * - Bank swap against the writer
     - a bank is given to the writer right after the slow-time read of its gate
       127. If the writer needs it earlier, ``ensemble_wait`` stays low and the
       first sample waits at the port
   * - A result for a reorder buffer that is still being read or waiting for
       read-out (a late or early line)
     - the slice's skid buffer holds it and ``res_ready`` stops the slice; the
       result is written once the buffer is free
   * - ``m_axis_tready`` low
     - ``tvalid`` and ``tdata`` hold; the reorder waits; slices stop through
       their skid buffers once both buffers are full
   * - CORE_STATUS.ENSEMBLE_ERROR or RESULT_STALL set in the cycle in which a
       write of 1 to the same bit clears it
     - the set wins, and the bit reads 1 afterwards
   * - ``res_ready`` low in cycle t
     - up to two more results can arrive (cycles t and t + 1); the skid buffer
       has four entries and keeps ``res_ready`` high only while at most one is
       in use, so none is lost or taken twice

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
   * - ``rst_n`` (core)
     - slice configuration (SMOOTH, thresholds), writers, processing,
       ensemble numbers, skid and reorder state, CORE_STATUS, the core side of
       the bridge (its state and acknowledge, not its read data and error),
       BIST controllers and their results. The APB side sees it and clears
       CTRL.ENABLE, and no ensemble starts until CTRL.ENABLE is written 1
       again, whatever the width of the reset.
     - nothing in the memories is guaranteed: every memory's contents are
       undefined afterwards, and the coefficients must be loaded again
   * - ``presetn`` (APB)
     - CTRL, STATUS, the APB side of the bridge (its request and state, not its
       address and data)
     - everything in ``clk`` and ``tck``: slice configuration, ensembles in
       flight, an access the core side has already taken
   * - ``trst_n`` (TAP)
     - TAP controller (to Test-Logic-Reset, IDCODE selected), test mode, the
       TAP's MBIST done flag and a start that it still holds
     - a March C- run in progress, which ends normally
   * - Test-Logic-Reset state (five ``tck`` with ``tms`` high)
     - as ``trst_n``
     - as ``trst_n``

While ``rst_n`` is low and until the core's reset synchronizer releases it,
``iqN_ready`` and ``m_axis_tvalid`` are 0 and no slice accepts a configuration
request. While ``presetn`` is low ``s_apb_pready`` is 0 and the register file
ignores ``s_apb_psel``.

After ``rst_n`` the bridge's core side takes no request until it has seen the
request low, so an access cut off by the reset is never repeated.

Test access port
----------------

The TAP follows the IEEE 1149.1 controller with its 16 states, as described in
"Everything You Need to Know About ScanWorks Interconnect Part 4: The Test
Access Port (TAP) State Machine" and in "ARM JTAG Debugging principle", section
2-2. The instruction register is 4 bits and captures ``0001``. ``tdo`` and
``tdo_en`` change on the falling edge of ``tck``; ``tdo_en`` is high in
Shift-IR and Shift-DR only. No boundary-scan register is built.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE (after reset)
     - 0010
     - 32 bits, captures 0x35049001 (release 1.3: 0x25049001; release 1.2:
       0x15049001)
   * - SCAN_SETUP
     - 1000
     - 1 bit; captures test mode, Update-DR loads it
   * - MBIST
     - 1001
     - 16 bits; captures {refused, fail[13:0], done} (bit 0 is done, shifted
       out first) while the TAP's done flag and the synchronized done are both
       high, and 0x0000 otherwise; Update-DR with bit 0 set starts a run
   * - BYPASS
     - 1111, and every other code
     - 1 bit, captures 0

The IDCODE holds version 3 (bits 31:28), part number 0x5049 (bits 27:12) and a
manufacturer field of zero (bits 11:1), which chip integration replaces, and
captures 0x35049001. The version tells the designs apart:

.. list-table::
   :header-rows: 1

   * - Version
     - IDCODE
     - Design
   * - 1
     - 0x15049001
     - release 1.2 (releases 1.0 and 1.1 have no version field of tie pairs,
       and also capture 0x15049001)
   * - 2
     - 0x25049001
     - release 1.3: RESULT_STALL added on release 1.2's base in metal alone
   * - 3
     - 0x35049001
     - revision 3: release 1.3's function in the RTL and in every layer

MBIST fail bits: bits 0 to 2 are slice 0's ``u_bank_a``, ``u_bank_b`` and
``u_coef``, bits 3 to 5 slice 1's, bits 6 to 8 slice 2's, bits 9 to 11 slice
3's, bit 12 ``u_reorder_a`` and bit 13 ``u_reorder_b``.
