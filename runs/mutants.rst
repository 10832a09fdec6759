Mutants of the slice bench
==========================

The sign-off mutants check draws 30 mutants over all modules and 20 more in
control logic. The first draw on the slice caught 26 of 30 and 18 of 20,
above both bars, and left six survivors. Each was worked through to the slice
ports; where a port behaviour could show it, the bench got a check.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Outcome
   * - ``pid_march.sv:109``, background not cleared at start
     - caught: a second BIST run now must repeat the first run's fail timing
   * - ``pid_march.sv:126``, guard cycle skipped in ``u_march_coef``
     - caught: every macro's fail bit must rise at the same operation
   * - ``pid_slow_time_reader.sv:50``, ``slot_q`` never reset
     - not visible at the ports: the counter reaches 0 within 31 cycles and
       nothing is read until a bank is full, at least 1,024 samples after reset
   * - ``pid_sram_512x64.sv:41``, ``write_high_q`` stuck at 1 at ``A_BM``
     - not visible: the odd pulse always overwrites that half before the bank
       is read
   * - ``pid_sram_256x64.sv:32``, ``~test_mode`` in the macro clock gate
     - not visible: the wrapper forces ``A_MEN`` and ``A_BIST_MEN`` low in test
       mode, so a running macro clock does nothing; it costs only power
   * - ``pid_lanes.sv:51``, ``active_q`` stuck at 1 for the lane counter
     - not visible: the counter is cleared before every gate and idle sums are
       never read

Three more draws (``--seed 1``, ``2``, ``3``) caught 28, 30 and 27 of 30, all
above the bars. Their survivors are of the same kinds (registers whose every
input comes from reset logic, write-through reads that no output uses, clock
enables that only save power), with one exception: ``pid_march.sv:74``
(``write_now`` inverted) was hidden by the SRAM model, which applied a planted
fault to write-through reads as well. The model now returns the written data on
a write-through read, as the macro does.

Coverage of the slice bench: 99.7% of lines (641 of 643) and 99.2% of
branches (254 of 256). The two lines not reached cannot be: the march's
``default`` state and the estimator's rotate register edge with neither of its
enables, which only scan shift gives.

Mutants of the top bench
========================

The first draw on the top caught 23 of 30 (bar 26) and passed the control
draw. The top bench then got a tiny-signal ensemble at the CORDIC's zero rule,
a test-mode check of the reset bypass, an earliest time for MBIST done, fail
bits cleared by a core reset, and a bridging fault between neighbouring bits
of ``u_slice3.u_bank_a``. Only the checkerboard background can find a bridge,
so a march that ends after the solid background misses it: this caught the
survivor in ``pid_march.sv:79`` that the stuck-at plants could not. The same
draw then caught 26 of 30 and passes.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no top output shows it
   * - ``pid_clock_gate.sv:10``, clock inverted at a threshold register's gate
     - the register loads the same registered data half a cycle earlier, and
       threshold writes happen only while the block is idle
   * - ``pid_ensemble_control.sv:42``, ``armed_q[1]`` stuck at 1
     - the bit differs only between a start and the cycle in which slice 1's
       lowered wait is registered, and there the other three armed bits hold
       the barrier shut
   * - ``pid_reorder.sv:166``, buffer 1 claimed before its start
     - the number it is given is always the next odd ensemble, so neither the
       order nor ENSEMBLE_ERROR can change
   * - ``pid_apb_registers.sv:127``, a state bit inverted while the core is in
       reset
     - the affected flag only gates CTRL and STATUS writes, and in that state
       the address is a core address

The top bench has a ``late_line`` run (``+test=late_line +seed=2``) for the
``armed_q[1]`` survivor. Each line in turn begins an ensemble 300 to 700 cycles
after the other three, and then stops inside that ensemble until the others
have held their next first sample for longer than an ensemble takes to fill at
plan (4,096 cycles). While a line is held, the run checks that no line takes a
first sample, that SLICE_STATUS shows ``ensemble_wait`` on every other slice
and the same next ensemble number on all four, and that the held ensemble is
not read out early. Every result is compared with the reference, in line order
and with its ensemble number. The seed sets the order of the lines, the filter
set and the lengths, and every seed holds back each line once.

The run does not catch the mutant, and no top test can. Every slice lowers its
wait two cycles after the start pulse and raises it again only after 1,024
more samples, so the mutated bit is never the one that opens the barrier. With
the mutant planted, the run's log is the same cycle for cycle for seeds 1 to 4.
A barrier that ignores slice 1's wait fails it at the first late start of
line 1 (``first samples taken on 3 lines only in one cycle (1101)``).

The bench takes at most twelve runs, so this run replaces the second
``stalls`` seed. Line and branch coverage stay at 1,095 of 1,107 and 496 of
503, with the same points uncovered. The draw was run again with the new list:

.. code-block:: sh

   signoff run signoff/pid_top.toml --only lock,design,bench,mutants --out build/tb_late/mutants -j 4

It gave the same verdicts as before, 26 of 30 caught (bar 26, with 2 proved
equivalent and 1 set aside) and 18 of 20 in control logic (bar 14). The four
survivors of the first draw are those in the table, and the control draw
keeps its two, in ``pid_slice_config.sv:75`` and ``pid_march.sv:86``.
