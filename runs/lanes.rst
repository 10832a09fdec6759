Lane count from the first synthesis
===================================

Run ``r01`` synthesized ``pid_slice`` at 8.51 ns, slow corner, with the
technology, cell and SRAM LEF files for the wire estimate, once for each legal
lane count. Counts are logic cells without buffers; the three macros are not
counted.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - All cells
     - Buffers
     - Logic cells
     - Registers
     - Clock gates
   * - 1
     - 14,991
     - 487
     - 14,501
     - 2,387
     - 41
   * - 2
     - 17,894
     - 492
     - 17,399
     - 2,678
     - 42
   * - 4
     - 23,913
     - 639
     - 23,271
     - 3,462
     - 44

The specification plans 18,000 cells a slice and accepts 1 to 4 lanes.
``LANES = 2`` comes nearest (3.3% under), so it is set in ``pid_slice``. One
gate then takes 32 cycles, and the throughput goal
(``cycles_per_gate * LANES <= 64``) is met with nothing to spare, as planned.

The estimate trades area for slack: the synthesis estimate met 8.51 ns with
0.06 ns left, and a trial at 7.0 ns was limited only by the macro read into
the capture register, so the logic paths have about 1.5 ns of margin before
placement.
