Metaltail-PID specification
===========================

Metaltail-PID is the pulse-inversion Doppler harmonic combiner of an ultrasound
receive chip. The beamformer forms four receive lines for each transmit, and
each line is an ensemble of eight pulses of alternating polarity with 128 range
gates a pulse. For every gate of every line the block estimates the tissue
velocity from the polarity-demodulated ensemble, picks one of 16 slow-time
filters by the smoothed velocity, applies it to the raw ensemble and sums the
output power. Results leave on one AXI4-Stream port, log-compressed and ordered
line by line.

The block is built in IHP SG13G2 at 117.5 MHz as two levels. ``pid_slice``
processes one line and is hardened once and placed four times (``u_slice0`` to
``u_slice3``). ``pid_top`` holds the slices, the result reorder, the APB3
register file, the test access port (TAP) and the top's memory BIST.

Ports, registers and the outcome of every collision are in
:doc:`interface`. This document gives the function, the number formats, the
timing and the physical plan. The Python reference model in ``model/`` is
bit-exact to it.

Signal processing in a slice
----------------------------

Corner turn
~~~~~~~~~~~

Samples arrive in fast-time order: pulse 0 gates 0 to 127, then pulse 1, up to
pulse 7, which is 1,024 samples an ensemble. Sample ``i`` of an ensemble
(counted from 0 at the sample marked ``iq_first``) belongs to pulse
``p = i / 128`` and gate ``g = i % 128``. It is written into word
``(p / 2) * 128 + g`` of the ensemble's bank, into bits 31:0 when ``p`` is even
and bits 63:32 when ``p`` is odd, with the bank's bit mask selecting that half.
Each 32-bit half holds I in bits 31:16 and Q in bits 15:0, as on ``iq_data``.

Two banks, ``u_bank_a`` and ``u_bank_b``, alternate by ensemble: the ensemble
accepted with an even ensemble number goes to ``u_bank_a``, an odd one to
``u_bank_b``.

The polarity of pulse ``p`` is ``iq_pol`` of that pulse's gate-0 sample, and
the line tag of the ensemble is ``iq_line`` of its first sample. Both are held
beside the bank. ``iq_pol`` and ``iq_line`` of other samples are not used.

Once a bank holds a whole ensemble it is read in slow time, gate by gate in
ascending order. Gate ``g`` takes the four words ``g``, ``128 + g``,
``256 + g`` and ``384 + g``, which give the eight samples ``x[0]`` to ``x[7]``
of that gate.

Velocity estimator
~~~~~~~~~~~~~~~~~~

Each sample is multiplied by the sign of its pulse's polarity,
``sgn[n] = -1`` when the polarity bit is 1 and ``+1`` otherwise, which moves
the tissue fundamental to zero Doppler. The lag-one autocorrelation of the
demodulated ensemble is formed exactly, without rounding:

.. code-block:: text

   c[n]   = sgn[n] * sgn[n+1]                              n = 0..6
   pr[n]  = xI[n+1] * xI[n] + xQ[n+1] * xQ[n]
   pi[n]  = xQ[n+1] * xI[n] - xI[n+1] * xQ[n]
   R1re   = sum of c[n] * pr[n]
   R1im   = sum of c[n] * pi[n]

``R1re`` and ``R1im`` fit in 36-bit two's complement. This equals the sum of
``d[n+1] * conj(d[n])`` with ``d[n] = sgn[n] * x[n]``.

The phase of R1 is found by a vectoring CORDIC in units of pi. All shifts are
arithmetic (rounding toward minus infinity).

1. Inputs: ``X0 = R1re >>> 12`` and ``Y0 = R1im >>> 12`` (24-bit).
2. Quadrant: if ``X0 < 0`` and ``Y0 >= 0`` then ``X = Y0``, ``Y = -X0``,
   ``Z = 16384``. If ``X0 < 0`` and ``Y0 < 0`` then ``X = -Y0``, ``Y = X0``,
   ``Z = -16384``. Otherwise ``X = X0``, ``Y = Y0``, ``Z = 0``.
3. Iterations ``i = 0`` to 13: if ``Y >= 0`` then
   ``X, Y, Z = X + (Y >>> i), Y - (X >>> i), Z + A[i]``, else
   ``X, Y, Z = X - (Y >>> i), Y + (X >>> i), Z - A[i]``. X and Y are held in
   27 bits and Z in 18 bits, so nothing overflows.
4. Output: ``v = (Z + 128) >>> 8``, saturated to -128 and 127.

The angle table ``A[i] = round(atan(2^-i) / pi * 2^15)`` is:

.. code-block:: text

   8192 4836 2555 1297 651 326 163 81 41 20 10 5 3 1

``v`` is the velocity as a signed fraction of the Nyquist velocity, in units of
1/128 (``res_velocity``). When ``X0`` and ``Y0`` are both 0 the iterations are
skipped and ``v`` is 0.

Depth smoother and cutoff
~~~~~~~~~~~~~~~~~~~~~~~~~

The smoother runs across the gates of one line. With ``a[g] = |v[g]|``
(0 to 128), a 16-bit unsigned state ``s`` in units of 1/256 and the smoothing
shift ``k`` (0 to 7):

.. code-block:: text

   prev  = 0 for gate 0, else s[g-1]
   s[g]  = prev + (((a[g] << 8) - prev) >>> k)

The difference is a 17-bit signed value and the shift rounds toward minus
infinity, so ``s`` stays between 0 and 32768. The cutoff index is the number of
the 15 thresholds ``t[0]`` to ``t[14]`` (16-bit unsigned) with
``s[g] >= t[j]``. The thresholds are meant to ascend, but the count is defined
for any order. The recursion and the count close in one cycle, so a gate's
cutoff is registered together with ``s[g]``.

Slow-time filter and power
~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_coef`` holds 16 real filters of 8 x 8 signed 16-bit coefficients
``h[c][k][n]`` (Q1.15). Filter ``c`` takes words ``16 * c`` to ``16 * c + 15``.
Word ``16 * c + 2 * k + j`` holds ``h[c][k][4 * j + m]`` in bits
``16 * m + 15`` to ``16 * m`` for ``m = 0..3``, so row ``k`` is two words.

The filter applies to the raw samples, where the second harmonic sits at zero
Doppler. For each output row ``k``:

.. code-block:: text

   yI[k] = sum over n of h[c][k][n] * xI[n]        exact, 35-bit
   yQ[k] = sum over n of h[c][k][n] * xQ[n]
   rI[k] = yI[k] >>> 15, saturated to -32768..32767 (rQ alike)
   p[k]  = rI[k]^2 + rQ[k]^2                        32-bit unsigned
   P     = sum over k of p[k], saturated to 2^32 - 1

``P`` is ``res_power``. The slice has ``LANES`` multiply-accumulate lanes, set
to 2 in ``pid_slice`` (1, 2 and 4 are legal). Lane ``l`` computes rows
``l``, ``l + LANES`` and so on, one complex-by-real product a cycle, so a gate
takes ``64 / LANES`` cycles (32 at ``LANES = 2``).

Results
~~~~~~~

Each gate gives one result with the fields ``res_power`` (``P``),
``res_velocity`` (``v``), ``res_cutoff``, ``res_line`` (the ensemble's line
tag), ``res_gate`` and ``res_ensemble`` (the ensemble number). Results of one
line leave in gate order.

Ensembles and throughput
------------------------

Every slice counts ensembles from reset in a 2-bit ensemble number, which
starts at 0 and steps by one for each ensemble that the slice accepts. The four
slices start each ensemble together, so their numbers always agree.

Start barrier
~~~~~~~~~~~~~

A slice that is waiting for an ensemble looks at the sample held at its IQ
port. A sample with ``iq_first = 0`` is dropped. A sample with
``iq_first = 1`` is held at the port, and once the bank for the next ensemble
number is free the slice raises ``ensemble_wait``. The top registers the four
waits. When all four are high, the block is enabled and no memory BIST is
running, the top pulses ``ensemble_start`` for one cycle to every slice. Each
slice then takes the held sample as sample 0 of the ensemble, lowers
``ensemble_wait`` and accepts the other 1,023 samples. A sample with
``iq_first = 1`` never transfers before its ``ensemble_start``, so a reset of
the slice can never lose a first sample that has already been taken.

After the 1,024th sample the slice looks at the next sample before it takes
it, as above. ``iq_first`` on samples 1 to 1,023 of an ensemble is ignored. A
slice is waiting for an ensemble after reset, after each complete ensemble,
and at no other time.

Pacing
~~~~~~

At the full gate rate the beamformer offers eight samples every
``64 / LANES`` cycles, so a bank fills in 4,096 cycles at plan, as long as the
lanes take to process an ensemble. A bank is released to the writer right after
the slow-time read of its gate 127, not at the last result, so the ping-pong
needs no spare ensemble. The writer's look at each first sample and the
``iq_ready`` round trip must fit in what is left: at plan the bank is free 29
cycles before the next ensemble's first sample is due. The look costs about six
cycles at each first sample, and a source at the full rate makes them up during
the fill, where ``iq_ready`` stays high. The paced source of the workload
therefore offers each sample at its slot, or at once when it is late. At the full rate the
sustained result interval is exactly ``64 / LANES`` cycles a gate. When samples
arrive faster, ``iq_ready`` stays low while both banks are busy.

The throughput figure is measured by the benches as the interval between the
last results of one line in successive ensembles, divided by 128 (at the top,
between successive ``tlast`` of one line). A burst of results inside a line
does not count. The specification's goal is ``cycles_per_gate * LANES <= 64``.

Block enable
~~~~~~~~~~~~

There is one enable for the whole block (``CTRL.ENABLE``). It acts only at the
start barrier: while it is 0 no ``ensemble_start`` is given. Clearing it lets
every ensemble already started finish. The block is idle when it is disabled,
no ensemble is started but unfinished, every result has left the block on the
result stream and no memory BIST runs. Coefficient accesses and threshold and smoothing writes are
accepted only while the block is idle, so configuration never meets the lanes'
coefficient fetch on the single-port ``u_coef`` bank.

Top
---

Result path
~~~~~~~~~~~

Each slice's result port feeds a skid buffer at the top. The result port is
push with stop: ``res_valid`` alone marks a transfer, and the top lowers its
registered ``res_ready`` while its skid buffer has room for no more than the
two results that the round trip can still bring. A result is never lost or
taken twice.

Results are log-compressed and written into one of two 512 x 32 reorder
buffers, ``u_reorder_a`` for even and ``u_reorder_b`` for odd ensemble
numbers, at word ``slice * 128 + gate``, where ``slice`` is the slice's index
(0 to 3). The stored word is the ``tdata`` word below. When a buffer holds all
512 results of its ensemble it is read out on the AXI4-Stream master, line 0
gates 0 to 127 first, then lines 1, 2 and 3, with ``tlast`` on gate 127 of each
line. Ensembles are read out in the order they were started. A buffer takes
results of the next ensemble of its parity only once its read-out has ended; a
slice whose next result belongs to a buffer that is not free is stopped through
``res_ready``.

The top assigns each ensemble number to its buffer when it gives
``ensemble_start``. A result whose ``res_ensemble`` differs from the number
assigned to the buffer it selects is still written, and sets the sticky bit
``CORE_STATUS.ENSEMBLE_ERROR``.

Log compression
~~~~~~~~~~~~~~~

Power is compressed to a 16-bit log2 with a linear fraction. For ``P = 0`` the
result is 0. Otherwise, with ``e`` the position of the leading one of ``P``
(0 to 31) and ``f`` the 11 bits that follow it (zero-filled below bit 0):

.. code-block:: text

   L = e * 2048 + f

Output word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``tdata`` bits
     - Field
   * - 31:16
     - ``L``, log2 power
   * - 15:8
     - velocity ``v``
   * - 7:6
     - line tag ``res_line``
   * - 5:2
     - cutoff index
   * - 1:0
     - ensemble number ``res_ensemble``

Configuration path
~~~~~~~~~~~~~~~~~~

The APB3 register file runs on ``pclk``. Its own registers answer directly.
Accesses to the core registers and to the slices cross to ``clk`` through a
four-phase request and acknowledge bridge: the APB side loads address and data,
raises the request, and holds both stable until the acknowledge. The bridge's
address, data and direction registers have no reset, so ``presetn`` cannot
change them while the core side may still read them. The core side issues the
access to one slice or, for a broadcast, to all four in the same cycle, and
returns read data and an error flag with the acknowledge.

Memory BIST
~~~~~~~~~~~

Memory BIST runs March C- through each macro's BIST port, first with a solid
background (all zeros) and then with a checkerboard (``0101...`` at even
addresses and ``1010...`` at odd ones, bit 0 being the rightmost). One
controller in each slice tests its three macros in parallel, and one at the
top tests the two reorder buffers. March C- is
``up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)``, where 0 stands
for the background and 1 for its complement. Reads go through the functional
capture register at the macro pins. A compare that fails sets the macro's
sticky fail bit. The controller leaves one cycle with ``A_MEN`` and
``A_BIST_MEN`` both low before and after every change of ``A_BIST_EN``, as the
macro's datasheet asks.

The TAP's MBIST instruction starts a run. The TAP raises its start request at
the rising ``tck`` edge that leaves Update-DR and holds it until the
controller's take acknowledge comes back. The start crosses from ``tck`` to
``clk`` and is accepted only while the block is disabled and idle; otherwise it
is refused and the refusal is reported as a status bit. Outside a core reset
the start is judged against the block's state within four ``clk`` cycles of
that ``tck`` edge. A start updated before the TAP has seen the previous
start's take acknowledge fall, which only a ``clk`` stopped or far slower than
``tck`` allows, is held until it has, and is judged a few ``tck`` cycles
after ``clk`` runs again. A March C- run lasts 10,253 ``clk`` cycles from the
edge at which its start is judged to done. While a run is busy the block reports not
idle, holds off ``ensemble_start`` and ends every access that the idle rule
guards with ``pslverr``. A run overwrites every memory, so the coefficients
must be loaded again after it.

Done is set no earlier than two cycles after the last compare, with the 14 fail
bits and the refused bit held stable behind it. A start that comes while a run
is busy is refused, and its answer (done with the refused bit) comes when the
run ends. The TAP keeps the 15 status bits at the first ``tck`` edge at which
it sees the synchronized done high, and sets its own done flag two edges later
if done is still high. It shows the kept status only while the flag and the
synchronized done are both high, and clears the flag when the synchronized done
falls. The flag is also cleared when a start is updated, and is set again only
after the synchronized done has been seen low and then high, so a status read
right after a new start never returns the previous run's result.

A core reset clears the controller's done, fail and refused bits, and the MBIST
register captures 0x0000 from then until a new start is answered. ``trst_n``
and the Test-Logic-Reset state act alike. After either with no run under way,
done reads 0 until a start is answered, and a run under way when the TAP is
reset still reports done when it ends.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Used by
     - Reset
   * - ``clk``
     - 8.51 ns (117.5 MHz); 40 ns in ``shift``
     - slices, reorder, bridge core side, BIST
     - ``rst_n``
   * - ``pclk``
     - 20 ns (50 MHz); 40 ns in ``shift``
     - APB register file, bridge APB side
     - ``presetn``
   * - ``tck``
     - 50 ns (20 MHz)
     - TAP
     - ``trst_n``

The three clocks are asynchronous to each other. Each reset is asserted
asynchronously and released through a two-flop synchronizer in its own domain
(``pid_reset_sync``). What each reset does alone is stated in
:doc:`interface`.

Crossings use the synchronizer wrapper ``pid_sync``:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Scheme
   * - ``pclk``
     - ``clk``
     - bridge request; ``CTRL.ENABLE``
     - synchronizer; address, data and direction held stable behind the request
   * - ``clk``
     - ``pclk``
     - bridge acknowledge; core reset state
     - synchronizer; read data and error, which have no reset, held stable
       behind the acknowledge
   * - ``tck``
     - ``clk``
     - MBIST start request
     - synchronizer
   * - ``clk``
     - ``tck``
     - MBIST done and take acknowledge
     - synchronizer without reset; 15 status bits held stable behind done and
       kept in the TAP

Test mode comes from the TAP's SCAN_SETUP update register. It is not scanned,
is cleared by ``trst_n`` and in the Test-Logic-Reset state, and is static while
the core clock runs, so it crosses as a static signal without a synchronizer.
``clk`` must be stopped while test mode changes. In test mode the reset
synchronizers of ``clk`` and ``pclk`` are bypassed, so ``rst_n`` and
``presetn`` drive the reset pins directly, and the macro clocks are stopped. The
``tck`` reset synchronizer is never bypassed, because the TAP is not scanned and
holds test mode itself.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks (ns)
     - Case analysis
     - Purpose
   * - ``func``
     - ``clk`` 8.51, ``pclk`` 20, ``tck`` 50
     - ``scan_en = 0``, test mode 0, BIST enable 0
     - normal operation
   * - ``shift``
     - ``clk`` 40, ``pclk`` 40, ``tck`` 50
     - ``scan_en = 1``, test mode 1
     - scan shift at 25 MHz
   * - ``bist``
     - as ``func``
     - ``scan_en = 0``, BIST enable 1
     - March C- of all 14 macros at core speed

Test
----

Every flip-flop outside the ``tck`` domain is a mux-D scan flop, swapped after
the floorplan and stitched by placement after global placement. The TAP, its
reset synchronizer and the MBIST done synchronizer into ``tck`` stay out of the
chains, because they hold test mode during shift. Each slice has two
chains (``scan_in[1:0]``, ``scan_out[1:0]``). The top has one ``clk`` chain
(``scan_in[8]``) and one ``pclk`` chain (``scan_in[9]``), and passes
``scan_in[2s+1:2s]`` and ``scan_out[2s+1:2s]`` to slice ``s``. A chain holds
one clock only and never ends on a synchronizer's first stage. Release 1.3
added the RESULT_STALL register to the top's ``clk`` chain in metal, ahead of
``u_bridge_core.rdata_q[4]``. In revision 3 the register is in the RTL and is
stitched by placement like every other. Clock gates
(``pid_clock_gate``, on ``sg13g2_slgcp_1``) take ``scan_en`` as their test
enable. In the RTL the scan outputs are driven low; the layout stitches them.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Clock to output, slow
   * - ``u_bank_a``, ``u_bank_b`` (each slice)
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 6.48 ns
   * - ``u_coef`` (each slice)
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 784.48 x 118.78
     - 5.22 ns
   * - ``u_reorder_a``, ``u_reorder_b``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - 6.45 ns

Each macro sits behind a wrapper (``pid_sram_512x64``, ``pid_sram_256x64``,
``pid_sram_512x32``) that ties ``A_DLY`` high, brings out the BIST port, forces
``A_MEN`` and ``A_BIST_MEN`` low in test mode and in reset, and stops the macro
clock in test mode. ``A_DOUT`` goes straight into a capture register with no
logic in front.

The read path sets the memory timing. At the slow corner the 6.48 ns clock to
output plus the 5% derate is 6.80 ns. With 0.26 ns of uncertainty and about
0.3 ns of scan-flop setup, about 1.15 ns of the 8.51 ns period is left for wire
and skew, so the capture registers sit at the macro pins. The macros' inputs
need up to 1.05 ns of hold at the slow corner (0.85 ns on ``A_ADDR``) at a
small clock slew, so the macro clock pins need a sharp edge. Clocking each
macro about 0.5 ns ahead of the registers around it eases both.

``rst_n`` leaves every memory's contents undefined: a reset that lands during
an access can damage the word being accessed. The coefficients must be loaded
again after a core reset and after memory BIST, before the block is enabled.

Metal-only changes
------------------

From release 1.2 on, the base layers of both levels carry what a later fix
needs, so that the fix changes only Metal1 to TopMetal2, the vias and the metal
fill, and the base masks (NWell, Activ, GatPoly, the implants, Cont and their
fill) are kept.

Spare cells stand in clusters on a grid over the standard-cell rows, so that
every logic cell is within about 150 um (Manhattan) of one. A cluster holds:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Serves
   * - ``sg13g2_sdfrbp_1``
     - 1
     - an added register, with reset, that can be stitched into a scan chain
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - any small function, with the inverters
   * - ``sg13g2_inv_2``
     - 2
     - polarity and small loads
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - a qualifier added to an existing term in one cell
   * - ``sg13g2_mux2_1``
     - 1
     - a select or a bypass
   * - ``sg13g2_xor2_1``
     - 1
     - a compare, a parity or a conditional inversion
   * - ``sg13g2_buf_4``
     - 1
     - a rerouted net that has grown long
   * - ``sg13g2_antennanp``
     - 2
     - a diode for a rerouted net, which a metal-only change cannot add
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4 and 1
     - the spares' inputs, at most eight a tie cell, and a constant of each
       value for a later change

The mix is sized for the usual late fix: a missed condition, a wrong polarity
or a status bit that must be held, which comes to about 20 gates and 4
registers in one unit. A unit of about 300 um across has about four clusters
within reach, so 44 gates and 4 registers, of which about half map onto a given
fix. A cluster takes 225 um2 of cells, 190 um2 of them in the gates and the
flop.

Every spare input is tied to a tie cell of its cluster, never to a rail, and
every output is open. The flop's reset is held at 1 and all its other inputs,
the clock among them, at 0, so it is on no scan chain or clock tree.

The IDCODE's version (bits 31:28) and manufacturer (bits 11:1) are set by
``pid_idcode_fields``, one tie cell a bit with a tie cell of the other value
abutting it, so that each of the 15 bits is flipped by moving its net from one
cell of the pair to the other. The part number (bits 27:12) and bit 0 are
plain logic. The pairs of release 1.2 give 0x15049001, as before. Release 1.3
moves the nets of bits 29 and 28 to the other cells of their pairs and gives
0x25049001. Revision 3 sets version 3 in ``pid_idcode_fields`` and gives
0x35049001 (see the version table in :doc:`interface`).

Release 1.3 is the first such fix. It adds CORE_STATUS.RESULT_STALL (see the
register map in :doc:`interface`) with 21 spares of eight clusters
in the top's east column, on Metal1 to Metal5 and their vias, and changes no
cell, base layer, pin, outline or slice. Its cells and their functions are
listed in ``eco/release_1_3/metal_patch.txt``.

Revision 3
----------

Revision 3 is the next full mask set. It carries release 1.3's change in the
RTL, so that the RTL, the bench and the layout agree again without a patch.
``rtl/`` holds release 1.3's RTL patch with the IDCODE version set to 3 and
the fixes of the top's resets and crossings (sections Memory BIST and Clocks,
resets and modes). The slice's RTL is release 1.2's, and the slice is laid
out anew with the clock trunk rule to every first clock gate. The top is
synthesized and laid out anew from that RTL with release 1.2's flow and
constraints, so its cells and wiring differ from release 1.3's while its
ports, outline, pins, taps and macros are the same.

Power at the peak workload is taken over the workload run's steady state, in
which every line fills one bank while the other is processed at the full gate
rate. Both benches print its start and end (``FIGURE peak_start_ns`` and
``FIGURE peak_end_ns``), and both levels' sign-off configurations take the
power window from them. The configuration writes, the first ensemble's fill
and the last ensemble's drain lie outside it. Releases 1.0 to 1.3 gave power,
drop and current density as averages over the whole workload run.

Size
----

The cell counts planned for the block were estimates: about 18,000 cells a
slice and about 12,000 for the top's own logic, 84,000 in all. A slice
synthesizes to 18,286 standard cells, close to its estimate. The specified
function of the top synthesizes to about 5,100 cells, not 12,000, and nothing
is added to it to reach the estimate. The planned size of the whole design is
therefore about 77,000 cells at synthesis (4 x 18,000 + 5,100).

The tables give the standard cells and their area by unit, at the slow corner.
``make unit-sizes`` synthesizes each level with the libraries, constraints and
settings of ``make synth`` but keeps every module, so each cell belongs to one
unit. Macros are not counted, and at the top the slices are black boxes.

.. list-table:: ``pid_slice`` by unit
   :header-rows: 1

   * - Unit
     - Modules
     - Cells
     - Area (um2)
   * - Corner-turn writer
     - ``pid_corner_turn``
     - 479
     - 9,791
   * - Bank wrappers (read capture)
     - ``pid_sram_512x64`` x 2, ``pid_sram_256x64``
     - 234
     - 9,787
   * - Slow-time reader
     - ``pid_slow_time_reader``
     - 531
     - 16,916
   * - Velocity estimator
     - ``pid_velocity_estimator``
     - 6,138
     - 72,550
   * - Depth smoother and cutoff
     - ``pid_depth_smoother``
     - 954
     - 10,271
   * - Coefficient fetch
     - ``pid_coef_fetch``
     - 206
     - 4,168
   * - Filter lanes
     - ``pid_lanes``, ``pid_lane`` x 2
     - 6,137
     - 87,822
   * - Output power sum
     - ``pid_power``
     - 1,554
     - 21,402
   * - Result port
     - ``pid_result_port``
     - 460
     - 13,366
   * - Configuration port
     - ``pid_slice_config``
     - 808
     - 20,744
   * - Memory BIST
     - ``pid_slice_bist``, ``pid_march`` x 3
     - 991
     - 15,536
   * - Other
     - own logic of ``pid_slice``, ``pid_reset_sync``, one ``pid_clock_gate``
     - 47
     - 457
   * - Sum of units
     -
     - 18,539
     - 282,810
   * - Flat synthesis (``make synth``)
     -
     - 18,286
     - 281,362

.. list-table:: ``pid_top``'s own logic by unit
   :header-rows: 1

   * - Unit
     - Modules
     - Cells
     - Area (um2)
   * - APB register file and bridge
     - ``pid_apb_registers``, ``pid_bridge_core``, ``pid_sync`` x 4,
       ``pid_reset_sync`` (core reset state)
     - 754
     - 14,676
   * - TAP
     - ``pid_tap``
     - 246
     - 4,129
   * - Memory BIST control and marches
     - ``pid_mbist_control``, ``pid_march`` x 2, ``pid_sync`` x 2
     - 594
     - 9,793
   * - Ensemble start and idle
     - ``pid_ensemble_control``
     - 186
     - 3,848
   * - Result skid buffers
     - ``pid_result_skid`` x 4
     - 1,834
     - 53,808
   * - Reorder control and AXI4-Stream read-out
     - ``pid_reorder``
     - 1,398
     - 24,580
   * - Log compression
     - ``pid_log_compressor``
     - 196
     - 1,696
   * - Reorder buffer wrappers (read capture)
     - ``pid_sram_512x32`` x 2
     - 98
     - 3,433
   * - Other
     - own logic of ``pid_top``, ``pid_reset_sync`` x 3
     - 26
     - 486
   * - Sum of units
     -
     - 5,332
     - 116,448
   * - Flat synthesis (``make synth``)
     -
     - 5,091
     - 114,400

The AXI4-Stream port has no module of its own. Its four-word output queue is
part of ``pid_reorder``. The sums of the units are larger than the flat
synthesis by 253 cells in the slice and 241 at the top, nearly all of them
buffers (245 and 186). With the modules kept, each module is buffered and
optimized on its own, while the flat run shares buffers and merges logic across
module borders. Without buffers and tie cells the sums come within 0.1%
(slice) and 1.2% (top) of the flat counts.

Layout adds cells. The scan flops replace the flops one for one, but the clock
trees, timing, hold and electrical repair, tie cells and antenna diodes add
about 3,300 cells to a slice and 6,100 to the top, most of them buffers and
inverters. Placed counts are those of sign-off, without fill cells and macros.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at synthesis
     - Placed cells
     - Placed cell area (um2)
     - Run
   * - ``pid_slice``
     - 18,286
     - 21,584
     - 349,827
     - ``r13``
   * - ``pid_top``, own logic
     - 5,091
     - 11,183
     - 202,883
     - ``t14``
   * - Whole design (4 slices and the top)
     - 78,235
     - 97,519
     - 1,602,191
     -

The whole design is placed with 97,519 standard cells against the estimate of
84,000, and synthesizes to 78,235.
