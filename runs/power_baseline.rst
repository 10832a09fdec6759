Power of the revision 3 baseline
================================

The baseline draws 108.14 mW at the peak workload: the top's sign-off power
over the steady state of its workload run (run ``t47``), with each of the four
slices at the 25.36 mW of the slice's own windowed run (``r29``). Over the
whole workload run the same layouts draw 91.48 and 21.27 mW (``t48`` and
``r30``, ``make whole-run``), so the steady state is 18% above the average
that releases 1.0 to 1.3 reported. The power work's target is 10% under the
windowed figure, 97.3 mW, with the same workload, window, corner and activity
method.

``make power-breakdown`` evaluated every cell's power again from each sign-off
run's database, typical-corner parasitics, port loads and activity file, that
is, the corner (typ_1p20V_25C) and the activity (the workload run on the final
netlist, inside the window) of sign-off's own figure, and grouped it. Its
totals equal sign-off's to 0.0001 mW at both levels; the target allows 0.5%.
The figures below come from those two runs of the breakdown, on ``r29`` and
``t47`` of the clean checkout's ``make signoff``.

By group
--------

.. list-table::
   :header-rows: 1

   * - Group
     - Slice: cells
     - Slice (mW)
     - Top's own: cells
     - Top's own (mW)
   * - SRAM macros
     - 3
     - 6.197
     - 2
     - 0.157
   * - the four slices, at their own run's power
     -
     -
     - 4
     - 101.424
   * - clock tree buffers and inverters
     - 669
     - 3.844
     - 583
     - 2.597
   * - clock gates
     - 42
     - 0.109
     - 19
     - 0.040
   * - registers' clock pins
     - 2,685
     - 5.654
     - 1,686
     - 3.106
   * - registers apart from their clock pins
     - 2,685
     - 4.295
     - 1,686
     - 0.176
   * - combinational logic
     - 17,784
     - 5.081
     - 6,853
     - 0.398
   * - hold buffers
     - 1,038
     - 0.175
     - 921
     - 0.243
   * - spares, fill, decap, diodes and taps
     - 47,465
     - 0.000
     - 95,849
     - 0.000
   * - total
     -
     - 25.356
     -
     - 108.143

A register's clock-pin power is its internal power in a second evaluation in
which only its clock pin switches and every other pin keeps its duty. The
clock nets' switching power, the clock pins' capacitance included, counts with
the tree cell or gate that drives them. Hold buffers are the hold repairs'
``hold<N>`` cells. The clock network, tree, gates and clock pins, is 9.61 mW of
the slice (37.9%) and 5.74 mW of the top's own 6.72 mW.

By unit
-------

.. list-table::
   :header-rows: 1

   * - Slice unit
     - mW
     - Top unit
     - mW
   * - lanes
     - 8.214
     - the four slices, with 0.658 mW of the top's cells that drive them
     - 102.083
   * - corner turn with its banks
     - 5.667
     - reorder with its buffers
     - 2.977
   * - coefficient fetch with its bank
     - 4.203
     - bridge and register file
     - 1.039
   * - velocity estimator
     - 2.437
     - skids
     - 0.817
   * - configuration
     - 1.817
     - MBIST control
     - 0.740
   * - BIST
     - 1.152
     - ensemble control
     - 0.338
   * - power sum
     - 0.954
     - TAP
     - 0.109
   * - slow-time reader
     - 0.464
     - reset synchronizers
     - 0.024
   * - result port
     - 0.328
     - log compressor
     - 0.016
   * - datapath clock gate and reset
     - 0.064
     -
     -
   * - depth smoother
     - 0.056
     -
     -

A cell whose name carries a unit's hierarchy belongs to that unit. The cells
that synthesis and the flow leave without such a name, most combinational
cells and every buffer, tree cell and hold buffer, are shared among the units
of the cells that they drive, so a tree buffer is shared among the units of
the registers below it. In the slice 9.10 mW is placed this way, an
approximation. The log compressor is the logic between
``u_reorder.pick_power_q`` and the upper half of ``u_reorder.din_q``, since it
has no names of its own in the netlist.

The slice's three macros draw 6.197 mW: ``u_coef`` 2.936 mW with its enable
on 49.9% of the window, ``u_bank_a`` and ``u_bank_b`` 1.619 and 1.621 mW with
theirs on 18.7%.

Clock trees
-----------

Insertion delay is the arrival at each register's clock pin, with the
propagated tree, the func constraints and the corner's parasitics, without
the derates. Skew is its spread over the registers. Levels count the buffers,
inverters and gates from the clock port to a register.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice ``clk``
     - Top ``clk``
     - Top ``pclk``
     - Top ``tck``
   * - registers
     - 2,685
     - 1,531
     - 100
     - 55
   * - tree buffers and inverters
     - 669
     - 510
     - 30
     - 43
   * - clock gates
     - 42
     - 18
     - 1
     - 0
   * - levels
     - 18 to 22
     - 39 to 43
     - 9 to 11
     - 15 to 16
   * - insertion delay, typical, min / max (ns)
     - 1.190 / 1.276
     - 2.367 / 2.629
     - 0.592 / 0.611
     - 0.717 / 0.732
   * - skew, typical (ns)
     - 0.086
     - 0.262
     - 0.019
     - 0.015
   * - insertion delay, slow, min / max (ns)
     - 1.920 / 2.076
     - 3.773 / 4.268
     - 0.940 / 0.957
     - 1.154 / 1.177
   * - skew, slow (ns)
     - 0.156
     - 0.495
     - 0.018
     - 0.023
   * - tree power (mW)
     - 3.844
     - 2.465
     - 0.078
     - 0.054
   * - hold buffers in front of its registers
     - 984
     - 778
     - 51
     - 2

The slice's SRAM clock pins are reached at 0.863 to 0.873 ns (typical), ahead
of the registers on purpose. At the top, the SRAMs' clock pins are reached at
2.206 to 2.231 ns and the slices' at 1.152 to 1.201 ns (typical), so the
top's registers sit about 1.3 ns deeper in the tree than the slices' clock
pins.

.. list-table::
   :header-rows: 1

   * - Tree cell
     - Slice ``clk``
     - Top ``clk``
   * - ``sg13g2_inv_1`` / ``_2`` / ``_4`` / ``_8`` / ``_16``
     - 18 / 57 / 268 / 114 / 10
     - 18 / 26 / 135 / 41 / 13
   * - ``sg13g2_buf_1`` / ``_2`` / ``_4`` / ``_8`` / ``_16``
     - 9 / 8 / 79 / 81 / 19
     - 45 / 149 / 47 / 27 / 9
   * - ``sg13g2_dlygate4sd2_1`` / ``sd3_1``
     - 3 / 3
     - 0 / 0
   * - ``sg13g2_slgcp_1`` (gates)
     - 42
     - 18

.. list-table::
   :header-rows: 1

   * - Hold buffer cell
     - Slice
     - Top
   * - ``sg13g2_buf_1``
     - 683
     - 373
   * - ``sg13g2_dlygate4sd3_1``
     - 126
     - 357
   * - ``sg13g2_dlygate4sd1_1``
     - 83
     - 111
   * - ``sg13g2_dlygate4sd2_1``
     - 53
     - 58
   * - ``sg13g2_buf_2``
     - 26
     - 11
   * - ``sg13g2_buf_4``
     - 13
     - 11
   * - total (of them at output ports)
     - 1,038 (54)
     - 921 (90)

The top's 156 hold buffers at the slices' inputs draw 0.212 mW, most of the
top's hold buffer power, because the IQ inputs switch at the sample rate.

Neither tree builder log holds a note that the tree kept to the narrow
buffers' families or that those families lengthened it
(``tools/README.rst`` names the notes). The slice's log warns three times:
that the clock reaches a gate 768.6 ps before its last register, that two
registers' paths from the clock differ by 19 cells, and that the timer puts
the registers 231.1 ps apart with derates. The top's warns that the buffer
distance of 151.2 um was not kept and cells stand up to 478 um apart, and that
two paths differ by 23 cells.

Clock gating
------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers behind a gate
     - Registers without
     - Macros behind a gate
   * - slice ``clk``
     - 1,972
     - 713
     - 3 of 3
   * - top ``clk``
     - 880
     - 651
     - 2 of 6 (the slices have their own)
   * - top ``pclk``
     - 47
     - 53
     -
   * - top ``tck``
     - 0
     - 55
     -

The slice's largest gates, with their registers and the share of the window
in which each gate's enable is on (the duty of its enable pin in the
activity):

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable on
   * - ``u_datapath_clock_gate``
     - 522
     - 100.0%
   * - ``u_lanes.u_sample_clock_gate``
     - 256
     - 3.1%
   * - ``u_velocity.u_rotate_clock_gate``
     - 73
     - 25.0%
   * - ``u_reader.g_word[0..3].u_word_clock_gate`` (each)
     - 64
     - 3.1%
   * - ``u_velocity.u_operand_clock_gate``, ``u_product_clock_gate``
     - 64 each
     - 43.8%
   * - ``u_result.g_entry[0..2].u_entry_clock_gate`` (each)
     - 55
     - 1.0%
   * - ``u_result.u_result_clock_gate``
     - 55
     - 3.1%
   * - ``u_smoother.u_state_clock_gate``
     - 39
     - 3.1%
   * - ``u_velocity.u_imag_clock_gate``, ``u_real_clock_gate``
     - 36 each
     - 21.9%
   * - ``u_power.u_row_clock_gate``, ``u_sum_clock_gate``
     - 32 each
     - 25.0%, 24.9%
   * - ``u_velocity.u_result_clock_gate``
     - 27
     - 3.1%
   * - ``u_power.u_tag_clock_gate``
     - 23
     - 3.1%

At the top, the twenty largest gates are the skids' 16 entry gates (55
registers each, enable on 0.8% of the window) and the rest of the skids' and
the reorder's. The registers without a gate and their clock pins' power:

.. list-table::
   :header-rows: 1

   * - Slice unit
     - Without a gate
     - Clock pins (mW)
     - Top unit
     - Without a gate
     - Clock pins (mW)
   * - corner turn with its banks
     - 267
     - 1.079
     - reorder with its buffers
     - 359
     - 1.492
   * - BIST
     - 144
     - 0.726
     - bridge and register file
     - 155
     - 0.636
   * - coefficient fetch with its bank
     - 124
     - 0.521
     - MBIST control
     - 105
     - 0.521
   * - configuration
     - 84
     - 0.371
     - ensemble control
     - 51
     - 0.220
   * - slow-time reader
     - 28
     - 0.117
     - TAP
     - 53
     - 0.057
   * - other units
     - 66
     - 0.293
     - skids and reset synchronizers
     - 36
     - 0.155

Of the slice's, the memories' capture registers (``u_bank_a.dout_q``,
``u_bank_b.dout_q`` and ``u_coef.dout_q``, 64 each) take 0.757 mW, and
``u_fetch.data_q``, ``u_corner_turn.write_data_q`` and ``iq_data_q``,
``u_config.wdata_q`` and ``rdata_q`` 32 each.

Levers
------

These are estimates from the breakdown, for the power work to measure. Each
slice's saving counts four times at the top.

.. list-table::
   :header-rows: 1

   * - Lever
     - What the breakdown shows
     - Estimate
   * - Gate the clock of registers that hold through the window: the slice's
       BIST, the configuration registers without a gate, the memories' capture
       registers (on only when their macro is read), and the top's MBIST
       control
     - BIST 144 registers, 0.726 mW of clock pins and 0.401 mW of tree by
       share, idle at the workload; configuration 84 registers, 0.371 and
       0.105 mW; the three capture banks 0.757 and 0.574 mW, with reads on
       18.7%, 18.7% and 49.9% of the window; the top's MBIST control 105
       registers, 0.521 mW of clock pins
     - up to 2.5 mW a slice, 10.2 mW for four, and 0.6 mW at the top:
       10.8 mW, 10.0% of 108.14 mW. The tree's share is an upper bound,
       since a gate stops only the tree below it.
   * - A shallower slice tree from a fixed list of cells
     - 669 cells in 18 to 22 levels, 3.844 mW (1.656 internal, 2.188
       switching), 1.24 ns typical and 2.0 ns slow insertion; 1,038 hold
       buffers
     - about 1.0 mW a slice (half the cells' internal power and the
       intermediate nets), 4.0 mW for four, 3.7%; fewer hold buffers add
       little (0.175 mW a slice in all)
   * - Fewer coefficient reads, holding the fetched filter while the next
       gate takes the same one
     - ``u_coef`` draws 2.936 mW a slice with its enable on 49.9% of the
       window
     - up to 1.5 mW a slice if half the reads repeat the last filter, 5.9 mW
       for four, 5.4%; how often the filter repeats at the workload is not
       measured
   * - A shallower top ``clk`` tree
     - 510 cells in 39 to 43 levels, 2.465 mW, 2.46 ns typical insertion
       and 0.50 ns slow skew
     - about 1.0 mW, 0.9%

The first two together reach the target on this estimate. Downsizing on the
routed database is not among them: combinational logic is 5.08 mW a slice and
0.40 mW at the top, and the antenna and hold floors bound it (design review
case G5).

What was not run
----------------

The levers are estimates, not runs. The breakdown's split of a flop's
clock-pin power assumes that it does not depend on D and Q switching, and the
share of unnamed cells by connection is an approximation. The activity comes
from a run without cell delays, so glitch power is left out, as in sign-off's
figure.
