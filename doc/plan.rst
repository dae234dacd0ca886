Channel estimator specification
===============================

The channel estimator ``chest`` measures the channel of an ATSC 8-VSB receiver once per field.
It captures the 832-symbol field sync segment, divides its spectrum by the known reference,
cleans the impulse response, averages the channel spectrum over fields and hands the equalizer
1,024 complex time-domain taps computed by an MMSE rule.
The block is one flat level on IHP SG13G2 with 13 single-port SRAM macros, two related clocks
and full scan.
The bit-exact reference model in ``model/`` implements this document, and the RTL matches it
bit for bit.
On the multipath test case the largest difference between the model's taps and a floating-point
run of the same chain is at least 48 dB below the main tap (52.4 to 53.2 dB measured).

The ports, the register map and what firmware sees are in the interface specification
(Ports, Register map). This document covers what happens inside.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 8.51 ns (117.5 MHz)
     - everything except the AXI4-Lite slave and its registers, all 13 macros
   * - ``s_axi_aclk``
     - 17.02 ns, ``clk`` divided by 2 outside the block
     - AXI4-Lite slave, settings, interrupt

The rising edges of ``s_axi_aclk`` coincide with every other rising edge of ``clk``.
The two clocks are related, so every path between them is timed as a synchronous path and no
synchronizer stands on a data path between them.
The chip must deliver both clocks to their ports within 0.3 ns of each other in either
direction.
The constraints add that offset to the uncertainty of every path between the two clocks.

Each reset pin is sampled by two plain flip-flops clocked by its own domain (``chest_reset_sync``).
Their output is the domain's internal reset, which rises and falls on a clock edge.
Every register that needs a reset is reset synchronously from it, and every clock gate is open
while it is set.
The AXI response valids are the one exception: ``s_axi_aresetn`` also clears their two registers
directly, because the AMBA AXI protocol specification (Reset) wants ``bvalid`` and ``rvalid`` low
throughout a reset, and the internal reset comes two edges late.
The internal reset holds their inputs low until it clears, so their release is safe at any phase
of the pin: ``make axi-release-proof`` proves both valids low while the clear is set and for two
edges after it, with the pin's change reaching the synchronizer and the clear up to an edge apart.
No other register has an asynchronous reset, so a reset cannot change an SRAM pin, another output
port or a signal read by the other domain between clock edges.
Each domain reads the other domain's internal reset as a timed signal and ignores the other side
while it is set.
``test_mode`` bypasses the two flip-flops, so that the tester controls the resets directly, and
holds the valids' clear off, so that scan sees their registers as ordinary ones.

Both clocks must run while a reset pin is low.
The minimum reset lengths follow from the synchronizers and the other domain's view:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Derivation
   * - ``rst_n``
     - 8 ``clk`` cycles
     - 2 cycles through the synchronizer, 1 to reset the registers, 2 so that at least one
       ``s_axi_aclk`` edge sees the core in reset, with 3 cycles of margin
   * - ``s_axi_aresetn``
     - 4 ``s_axi_aclk`` cycles
     - 2 cycles through the synchronizer, 1 to reset the registers, 1 so that ``clk`` sees the
       AXI side in reset

A core reset alone clears the running estimate, the capture, the tap stream, the counters and the
field average (the average is marked empty), but not the reference memory.
Symbols are ignored while the core's internal reset is set, and ``tap_valid`` falls at the third
``clk`` edge that samples ``rst_n`` low and stays low while the core's internal reset is set.
The AXI side keeps its settings, answers every ``REF_DATA`` access with SLVERR and reads the core's
status registers as their reset values.

An AXI reset alone returns every setting to its reset value, so ``CTRL.ENABLE`` is cleared and no
new field sync is accepted.
An estimate that is already running completes with the settings that it sampled, and its taps are
sent, but an event that comes while the AXI internal reset is set is lost.
``bvalid`` and ``rvalid`` are low whenever ``s_axi_aresetn`` is low.
The AXI ready outputs and ``irq`` are low after the third ``s_axi_aclk`` edge that samples the pin
low, one edge after the AXI internal reset is set, and stay low while that reset is set.

Data flow
---------

A field is processed in eight passes over two ping-pong working buffers (buffer 0 and buffer 1),
each of four banks of 256 words of one complex point (16-bit I in bits 15:0, 16-bit Q in
bits 31:16).

.. list-table::
   :header-rows: 1

   * - Pass
     - Reads
     - Writes
     - Cycles at LANES = 1
   * - 1 capture
     - symbol port
     - buffer 0, bit-reversed position
     - one per valid symbol; the zero padding fills idle cycles
   * - 2 forward transform FWD1
     - buffers 0 and 1 in turn
     - ends in buffer 0
     - 10 x (512 + L)
   * - 3 reference multiply
     - buffer 0 natural, reference memory
     - buffer 1, bit-reversed position
     - 1,024 + Lb
   * - 4 inverse transform INV1
     - buffers 1 and 0 in turn
     - ends in buffer 1
     - 10 x (512 + L)
   * - 5 noise floor, threshold
     - buffer 1 window, then buffer 1 natural
     - buffer 0, bit-reversed position
     - 2^W + 1,024 + 2 Lb
   * - 6 forward transform FWD2
     - buffers 0 and 1 in turn
     - ends in buffer 0
     - 10 x (512 + L)
   * - 7 fold and MMSE
     - buffer 0 natural, average memory
     - average memory, buffer 1 bit-reversed position
     - 1,024 + Lb
   * - 8 inverse transform INV2
     - buffers 1 and 0 in turn
     - ends in buffer 1
     - 10 x (512 + L)
   * - 9 tap output
     - buffer 1 natural
     - ``tap_*`` port
     - 1,024 with ``tap_ready`` high

``L`` is the lane's pipeline depth from the bank read to the bank write, and ``Lb`` the per-bin
unit's. Each stage starts after the last write of the stage before it.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Role
     - Clock
   * - ``chest_capture``
     - input registers, symbol count, masks and zero padding, writes buffer 0
     - ``clk``, gated
   * - ``chest_sequencer``
     - the schedule of passes, field sync acceptance, settings snapshot, shift schedules,
       overflow, counters and latency
     - ``clk``
   * - ``chest_agu``
     - stage and group counters, positions of each butterfly, twiddle index
     - ``clk``
   * - ``chest_xbar``
     - bank mapping, read and write crossbars between the lanes, the per-bin unit, the capture,
       the tap output and the eight banks; bank-conflict assertion
     - ``clk``
   * - ``chest_lane``
     - radix-2 butterfly with the twiddle multiply in two stages, shift and saturation
     - ``clk``, gated
   * - ``chest_twiddle``
     - quarter-wave twiddle table, written by ``scripts/gen_twiddle.py``
     - ``clk``
   * - ``chest_bin``, ``chest_recip``, ``chest_bin_round``
     - reference multiply, noise floor and threshold, fold into the average and MMSE with a
       pipelined reciprocal; owns the four average banks
     - ``clk``, gated
   * - ``chest_tap_out``
     - reads buffer 1 through a credit FIFO of eight entries, tap stream
     - ``clk``, gated
   * - ``chest_ref_port``
     - reference memory access, the per-bin unit first and AXI accesses in free cycles
     - ``clk``
   * - ``chest_axi_slave``, ``chest_regs``
     - AXI4-Lite slave, settings, status and interrupt
     - ``s_axi_aclk``
   * - ``chest_bank_ram``, ``chest_avg_ram``, ``chest_ref_ram``
     - wrappers of the 13 macros, with pin flip-flops and read registers beside each macro
     -
   * - ``chest_clock_gate``, ``chest_reset_sync``, ``chest_sync``
     - wrappers of the clock gate cell and of the two-flip-flop reset synchronizers
     -

Positions and bank mapping
~~~~~~~~~~~~~~~~~~~~~~~~~~

A buffer holds 1,024 points at positions 0 to 1023.
Position ``p`` lies in bank ``(d0 + d1 + d2 + d3 + d4) mod 4``, where ``d0`` to ``d4`` are the
base-4 digits of ``p`` (``d0 = p[1:0]``), at word ``p >> 2``.
Every group of four positions that differ only in one base-4 digit therefore lies in four
different banks, and so do the four positions ``4w`` to ``4w+3``.
At ``LANES = 4`` a word holds two points and the mapping differs (Four-lane derivative).
A bank is enabled only in a cycle in which it is written or read for a point that is used (a
transform operand, a point of a per-bin pass or a tap).

``bitrev(n)`` reverses the 10 bits of ``n``.
The transforms are decimation in time: they read their input at bit-reversed positions and leave
their output at natural positions.
So the capture writes symbol ``n`` at position ``bitrev(n)``, and every per-bin pass reads bin or
time index ``k`` at position ``k`` and writes its result at position ``bitrev(k)``.

Arithmetic notation
~~~~~~~~~~~~~~~~~~~

All values are two's complement integers.

- ``sat(x, n)`` clamps ``x`` to ``[-2^(n-1), 2^(n-1) - 1]``. Whenever it clamps a value, the
  overflow flag of the estimate is set. The flag is cleared in the cycle in which the estimate's
  FWD1 starts, and otherwise only by the core reset.
- ``rsh(x, s)`` is ``floor((x + 2^(s-1)) / 2^s)`` for ``s > 0`` (round half up), and ``x`` for
  ``s = 0``.
- A complex value is written ``(re, im)``.

Capture
~~~~~~~

The capture starts at a valid symbol with ``sym_first`` high, which is symbol 0, and takes the
next 831 valid symbols as symbols 1 to 831.
Symbol ``n`` is ``x[n] = (sym_i, sym_q)``, sign-extended from 12 to 16 bits without scaling.
If ``MASK0.START <= n <= MASK0.END`` or ``MASK1.START <= n <= MASK1.END``, ``x[n]`` is zero
(a range with START greater than END masks nothing).
Positions ``bitrev(832)`` to ``bitrev(1023)`` are written with zeros in the cycles of the capture
that carry no valid symbol, and the rest after symbol 831.
The masks cover the symbols that no single reference can match: by default the middle PN63
(symbols 578 to 640), which is inverted in every other field, and the reserved and precode
symbols (728 to 831).

Transforms
~~~~~~~~~~

Each transform has 10 stages ``s = 0`` to ``9``.
Stage ``s`` takes every pair of positions ``p`` and ``p + 2^s`` with bit ``s`` of ``p`` clear,
with ``a`` at ``p`` and ``b`` at ``p + 2^s``, and computes

- twiddle index ``k = (p mod 2^s) * 2^(9 - s)``
- ``t = rsh(b * w(k), 14)`` per component, with the complex product
  ``(br*wr - bi*wi, br*wi + bi*wr)`` formed exactly before the shift
- ``a' = sat(rsh(a + t, sh), 16)`` and ``b' = sat(rsh(a - t, sh), 16)`` per component,
  written at ``p`` and ``p + 2^s`` of the other buffer

where ``sh`` is bit ``s`` of the pass's shift schedule.

The twiddle ``w(k)`` comes from a quarter-wave table ``c[m] = round(16384 * cos(2*pi*m/1024))``
for ``m = 0`` to ``256`` (no value lies on a rounding tie):

- for ``k <= 256``: ``cos = c[k]``, ``sin = c[256 - k]``
- for ``256 < k < 512``: ``cos = -c[512 - k]``, ``sin = c[k - 256]``
- forward transforms use ``w = (cos, -sin)``, inverse transforms ``w = (cos, sin)``

.. list-table::
   :header-rows: 1

   * - Transform
     - Shift schedule (bit s = stage s)
     - Reason
   * - FWD1
     - ``0x3F8``: stages 3 to 9 halve
     - a 12-bit input grows to at most ``1024 * 2047 * sqrt(2)``, about 2^21.5; three free
       stages reach at most ``8 * 2895``, and each halving stage keeps that bound, so a 12-bit
       input never saturates
   * - INV1, INV2
     - ``0x3FF``: every stage halves
     - the inverse keeps the scale of the spectrum (a flat spectrum ``c`` gives ``c`` at time 0)
   * - FWD2
     - ``0x000``: no stage halves
     - the thresholded response holds a few taps, and its spectrum is bounded by their magnitude sum

A shift schedule is a constant, so the field average keeps one scale from field to field.
Saturation cannot occur in FWD1.
It can occur in the other transforms, in the reference multiply and in the MMSE output, for
example on full-scale random symbols, with a large ``SCALE.REF_SHIFT`` reduction, or at a channel
null with a small ``SIGMA2``, and it sets the overflow flag.

Butterfly lanes
~~~~~~~~~~~~~~~

The parameter ``LANES`` sets the number of butterflies that run in each cycle.
It is 1 in the mainline: ``LANES = 1`` synthesizes to 29,130 cells and ``LANES = 2`` to 37,303,
and the first lies nearer the planned 31,000 while its latency stays within the bound.
The four-lane derivative sets it to 4 (Four-lane derivative).

With ``LANES = 1`` one butterfly runs per cycle, so a stage takes 512 cycles plus the pipeline
depth.
With ``LANES = 2`` two butterflies take the four positions that differ only in the base-4 digit
``d = s >> 1`` that holds bit ``s``.
For even ``s`` the pairs are digit values (0, 1) and (2, 3), for odd ``s`` (0, 2) and (1, 3).
The four reads and the four writes each hit four different banks, so a stage takes 256 cycles
plus the pipeline depth.
An assertion in ``chest_xbar`` fails if any bank is addressed twice in one cycle.
Every lane write belongs to a group whose operands were read after the last core reset.
The stage and buffer of the lane writes are taken as each result reaches the last pipeline
stage, and they change only while results are in flight.
``LANES = 4`` needs banks of two points a word (256x64 macros), so it has a word mapping and a
grouping of its own, which the section Four-lane derivative gives.

Reference multiply
~~~~~~~~~~~~~~~~~~

For each bin ``k`` in natural order, ``Y[k]`` is read at position ``k`` of buffer 0 and ``R[k]``
from the reference memory, and

``H[k] = sat(rsh(Y[k] * R[k], SCALE.REF_SHIFT), 16)`` per component

is written at position ``bitrev(k)`` of buffer 1.
``R`` is the regularized inverse of the masked reference spectrum, which firmware computes and
loads (see the interface specification).
The reference memory holds bins ``2m`` (bits 31:0) and ``2m+1`` (bits 63:32) in word ``m``.
The per-bin unit reads word ``m`` once, in the cycle of bin ``2m``, and keeps the whole word for
bin ``2m+1``, so the reference is read at most every other cycle and AXI accesses take the free
cycles.
The per-bin unit reads the memory in no other pass, and a ``REF_DATA`` write does not read it.
A reference write that completes before the word's read is seen by both its bins, and one that
completes after it by neither.

Noise floor and threshold
~~~~~~~~~~~~~~~~~~~~~~~~~

The inverse transform leaves the impulse response ``h[n]`` at position ``n`` of buffer 1.
With ``W = min(NOISE.WIN_LOG2, 10)``, the window is ``n = (NOISE.WIN_START + j) mod 1024`` for
``j = 0`` to ``2^W - 1``, and

- ``P[n] = hr^2 + hi^2`` (unsigned, 32 bits, since ``hr = hi = -32768`` gives ``2^31``)
- ``mean = floor(sum of P over the window / 2^W)``
- ``g[n] = h[n]`` if ``16 * P[n] > NOISE.THRESHOLD * mean``, else zero, for every ``n``

``g[n]`` is written at position ``bitrev(n)`` of buffer 0.
The sum is cleared as the window pass starts and changes in no other pass.
The default window, 256 points from 384, lies after any post-echo and before any pre-echo within
384 symbols, since a pre-echo wraps to the end of the buffer.

Fold and MMSE
~~~~~~~~~~~~~

FWD2 leaves the cleaned channel spectrum ``F[k]`` at position ``k`` of buffer 0.
The field average ``A[k]`` holds 24-bit I and Q in four average banks (bank ``k mod 4``, word
``k >> 2``, I in bits 23:0, Q in bits 47:24).
For each bin:

- ``f = F[k] * 256`` per component
- if the average was empty before the pass or ``AVG.SHIFT`` is 0: ``A'[k] = f``;
  otherwise ``A'[k] = A[k] + rsh(f - A[k], AVG.SHIFT)`` per component
- ``A'[k]`` is written back to the average memory, and the average is marked full at the start
  of the pass
- ``a = sat(rsh(A'[k], 8), 16)`` per component
- ``D = ar^2 + ai^2 + SIGMA2`` (unsigned, 33 bits)
- if ``D = 0``: ``G[k] = 0``
- otherwise, with ``e = floor(log2(D))``: ``m = D >> (e - 15)`` for ``e >= 15`` and
  ``m = D << (15 - e)`` otherwise (so ``2^15 <= m < 2^16``), ``q = floor((2^31 - 1) / m)``
  (16 bits unsigned), and ``G[k] = (sat(v(ar * q), 16), sat(v(-ai * q), 16))`` with
  ``v(x) = rsh(x, e - 8)`` for ``e > 8`` and ``v(x) = x * 2^(8 - e)`` otherwise

``G[k]`` approximates ``2^24 * conj(a) / (|a|^2 + SIGMA2)`` and is written at position
``bitrev(k)`` of buffer 1.
A unit channel scaled to ``a = (2048, 0)`` with ``SIGMA2 = 0`` gives ``G = (8192, 0)``, and INV2
turns a flat ``G`` into a single tap of 8192 at time 0.
The average banks are read only when the fold blends (the average was full and ``AVG.SHIFT`` is
not 0), one bank in a cycle.
The fold writes each bin back 3 cycles after it reads it, and bins arrive in natural order, so
the read and the write-back of any cycle fall in different banks even when the input has gaps.
A larger spacing would not be safe with gaps, since any spacing of 4 or more can bring a read
and a write-back onto one bank.

Tap output
~~~~~~~~~~

INV2 leaves the taps ``g[n]`` at position ``n`` of buffer 1, and they are sent in the order
``n = 0`` to ``1023`` with ``tap_index = n`` and ``tap_data = {Q, I}``.
A credit-based FIFO deeper than the read pipeline lets the stream stop and start on ``tap_ready``
in any cycle without losing a tap.

Field sync acceptance
---------------------

A valid symbol with ``sym_first`` high is a field sync.
It is handled as follows, in this order:

.. list-table::
   :header-rows: 1

   * - State when the field sync arrives
     - Outcome
   * - core or AXI internal reset set, or ``CTRL.ENABLE`` clear
     - ignored, not counted; a capture in progress takes it as its next symbol
   * - a capture in progress, before symbol 831
     - the partial capture is discarded and the capture restarts at symbol 0 with a new settings
       snapshot; counted in ``COUNTS.RESTARTS`` and reported by ``IRQ_STATUS.RESTART``
   * - buffer 0 holds a capture whose forward transform has not started (its zero padding may
       still be running), or any pass other than the tap output is running
     - dropped; counted in ``COUNTS.DROPS`` and reported by ``IRQ_STATUS.OVERRUN``
   * - idle, or tap output of the previous field
     - a capture starts, and the settings are sampled

In revision 1.2 every capture start, a restart included, also sets ``IRQ_STATUS.START``.
A field sync that is ignored or dropped does not.

The forward transform of a capture starts once the previous field's last tap has been accepted,
since it writes buffer 1, which the tap output reads.
A field's latency therefore includes any back-pressure on the previous field's taps.
A captured field is never overwritten.

Settings are sampled into the core when a capture starts, so a setting written during an estimate
affects the next capture.
The reference memory is not sampled: firmware clears ``CTRL.ENABLE``, waits for ``STATUS.BUSY``
to clear, and only then changes the reference and the masks.

Events and interrupt
--------------------

The sequencer raises each interrupt event as a one-cycle ``clk`` pulse: ``DONE``, ``OVERRUN``,
``RESTART``, ``OVERFLOW`` and ``START`` from the capture start (since revision 1.2).
It stretches every pulse to two ``clk`` cycles (``event_delayed`` and ``event_level``), so the
AXI domain sees it on one ``s_axi_aclk`` edge whichever phase the pulse falls in.
On that edge the register file sets the event's ``IRQ_STATUS`` bit.
A write of 1 clears the bit, except in a cycle in which its event sets it, and ``irq`` is
registered from ``IRQ_STATUS & IRQ_ENABLE``.

The core's internal reset clears the stretch.
An event in the cycle before that reset is therefore seen only when the end of the next cycle is
an ``s_axi_aclk`` edge, and ``START`` is no exception (interface specification, Register map).

Latency
-------

The latency of an estimate counts core cycles from the cycle that takes symbol 831 at the port to
the cycle in which the last tap is accepted, and must not exceed 28,000 cycles with ``tap_ready``
high.
The estimate takes over the count from symbol 831 in the cycle in which its FWD1 starts, so that a
capture during its tap output does not disturb it.

The schedule has no free choice once a capture ends, so with ``tap_ready`` high from FWD1 to the
last tap the latency is fixed by three things: the zero padding still to be written when symbol
831 arrives, the window length, and the bit length of ``NOISE.THRESHOLD``.
Each pass lasts exactly the cycles below, counted from the cycle in which the sequencer enters it
to the cycle in which it enters the next.

.. list-table::
   :header-rows: 1

   * - Pass
     - Cycles at LANES = 1
   * - FWD1, INV1, FWD2, INV2, each
     - 5,193: 10 stages of 512 + L with L = 7, and 3 to start and finish the pass
   * - reference multiply, threshold, each
     - 1,041: 1,024 bins and the per-bin unit's depth of 17
   * - window
     - 2^W + 16 + max(1, b), with W = ``NOISE.WIN_LOG2`` (at most 10) and b the bit length of
       ``NOISE.THRESHOLD``, because the floor is multiplied by the threshold one bit a cycle
   * - fold and MMSE
     - 1,052: 1,024 bins and a depth of 28 through the reciprocal
   * - tap output
     - 1,031: 1,024 taps and the read pipeline of 7

The passes after the capture therefore take 24,937 + 2^W + 16 + max(1, b) cycles.
The capture needs 3 cycles from symbol 831 at the port to its last write, and then writes the
padding points that are still left, ``P = max(0, 192 - G)``, where G counts the cycles without
a valid symbol between the field sync and symbol 831.
FWD1 starts once the capture has ended and the previous field's last tap has been accepted, so

``latency = max(3 + P, T_prev - S) + 24,953 + 2^W + max(1, b)``

where ``S`` is the cycle of symbol 831 and ``T_prev`` the cycle in which the previous estimate's
last tap was accepted (the second term counts only when that tap comes late).
At the reset settings (W = 8, THRESHOLD = 160, so b = 8), with symbols in every cycle and no
previous tap output running, the latency is 25,412 cycles.
The workload run's settings of highest activity (THRESHOLD = 0) give 25,405 cycles.
With ``tap_ready`` high the latency is at most 26,184 cycles, within the bound: W = 10 and b = 8
give 25,985, and the first term is at most 199, since a field sync is taken at the earliest as
the previous tap output starts, 1,030 cycles before its last tap, and symbol 831 follows 831
cycles later.
The testbench checks this figure exactly in every estimate that it runs with ``tap_ready`` high.
At ``LANES = 2`` the transforms halve, to about 15,200 cycles in all.
The four-lane derivative's exact latency is given in Four-lane derivative, Schedule and latency.

Scan and clock gating
---------------------

Scan uses eight chains, seven in the ``clk`` domain and one in the ``s_axi_aclk`` domain,
stitched by placement after global placement. No chain ends on a synchronizer's first stage.
Each ``scan_out`` is gated by ``test_mode``.
In shift mode both clock ports carry the tester's 20 MHz clock in phase and ``scan_en`` opens
every clock gate.

Clock gates (``chest_clock_gate``) stop each lane, the per-bin unit, the capture unit and the tap
output while they are idle.
Since release 1.3 further gates stop register groups that load rarely (Register clock gates).
Every gate is open while ``scan_en`` is high and while its domain's reset is set.

Register clock gates
--------------------

Release 1.3 keeps the function of revision 1.2 and cuts the power in the power-virus window
(``workload`` with ``+activity=full``) from release 1.1's 29.15 mW to at most 25.5 mW at the same
clock.
A flip-flop that holds its value on a running clock draws about 4.7 uW, and release 1.1 clocked
the bank wrappers, the sequencer, the reference port, the address generator and the crossbar in
every cycle.
Each group below loads only on its enable, and its gate stops the clock of the group and of the
subtree below it otherwise.
The groups were sized from the enables in the RTL and from the activity of release 1.1's power
run, and the gain of each was estimated before it was added as the flip-flops times the share of
cycles without a load times 4.7 uW.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
     - Flip-flops
     - Loads (release 1.1)
     - Estimated gain
   * - bank address, one a bank
     - ``address_pin``
     - ``read`` or ``write``
     - 8 x 8
     - 44% of cycles
     - 0.17 mW
   * - bank write data, one a bank
     - ``data_pin``
     - ``write``
     - 8 x 32
     - 22%
     - 0.94 mW
   * - bank read data, one a bank
     - ``read_data``
     - ``read_done``, the read pin one cycle later
     - 8 x 32
     - 22%
     - 0.94 mW
   * - sequencer settings
     - the snapshot of ``MASK0``, ``MASK1``, ``NOISE``, ``AVG``, ``SIGMA2`` and the reference
       shift
     - capture start
     - 101
     - under 0.1%
     - 0.47 mW
   * - sequencer schedule
     - ``inverse``, ``schedule``, the buffer selects, ``bin_mode``, ``perbin_base``,
       ``perbin_log2``
     - a change of pass
     - 29
     - under 0.1%
     - 0.14 mW
   * - sequencer status
     - ``status_fields``, ``status_drops``, ``status_restarts``, ``status_latency``
     - last tap, drop or restart
     - 64
     - under 0.1%
     - 0.30 mW
   * - reference pins
     - ``memory_address``, ``memory_data``, ``memory_mask``
     - a bin read or a host access
     - 49
     - 2%
     - 0.23 mW
   * - reference read word
     - ``read_word``
     - ``read_done``, the read pin one cycle later
     - 64
     - 2%
     - 0.29 mW
   * - reference host data
     - ``host_rdata``
     - ``read_returned``
     - 32
     - under 0.1%
     - 0.15 mW
   * - crossbar per-bin stream
     - ``bin_index_tag``, ``bin_index``, ``bin_data``
     - a per-bin read issued or in flight
     - 72
     - 13%
     - 0.29 mW
   * - address generator bins
     - ``perbin_count``, ``perbin_last``
     - idle or per-bin pass
     - 20
     - 19%
     - 0.08 mW
   * - address generator pipeline
     - ``pipe_count``
     - a group issued or in flight
     - 72
     - 81%
     - 0.06 mW

Together the estimate is 4.06 mW of flip-flop power, and the leaf buffers of each stopped subtree
stop with it.
The macro control registers (``enable_pin``, ``write_pin``, ``read_pin`` and the reference port's
``memory_enable``, ``memory_write`` and ``memory_read``) stay on the free-running clock, because
they must fall in the cycle after an access.
Gated, they would keep a macro enabled and rewrite a word in every idle cycle, which no port shows
(design review, R22).
The macros already enable only on an access, and the single lane has no empty butterfly slot, so
neither is a lever (R23).
The spare flip-flops stay on the free-running tree, because a metal change needs them clocked.

A gated register holds its last value where release 1.1 reloaded the same value in every cycle,
so the outputs are unchanged.
The read data registers hold the last read word between reads, which is the only word that the
crossbar, the per-bin unit and the host take from them.
The schedule registers load as the pass changes, so reset gives them the idle pass's values,
which release 1.1 loaded in the first cycle after reset.
The settings, the bank address and data pins and the reference pins load while reset is set,
which nothing reads before the next capture or access loads them again.

Memory test
-----------

Since release 1.5 a memory built-in self-test (``chest_mbist``, in the ``clk`` domain) tests the
13 macros through their functional ports, at 117.5 MHz in the functional mode.
Firmware starts it through ``MBIST_CTRL`` and reads the result from ``MBIST_STATUS`` and
``MBIST_FAIL`` (interface specification, Memory test).
The macros' own BIST ports stay tied off.
They have a clock pin of their own (``A_BIST_CLK``), which would add 13 clock sinks beside the
macro clock pins that already set the skew, and a test through them would reach neither the pin
registers nor the read registers.

Memories and groups
~~~~~~~~~~~~~~~~~~~

The controller numbers the memories as follows, and ``MBIST_CTRL.MEMORIES``,
``MBIST_STATUS.FAIL`` and ``MBIST_FAIL.MEMORY`` use the same numbers.

.. list-table::
   :header-rows: 1

   * - Number
     - Memory
     - Words tested (mainline, derivative)
     - Halves of the masked write
   * - 0 to 3
     - buffer 0, banks 0 to 3
     - 256, 128
     - none in the mainline (mask tied high); bits 31:0 and 63:32 in the derivative
   * - 4 to 7
     - buffer 1, banks 0 to 3
     - 256, 128
     - as buffer 0
   * - 8
     - reference
     - 512, 512
     - even bytes and odd bytes
   * - 9 to 12
     - average, banks 0 to 3
     - 256, 256
     - none (mask tied high)

Every word that the function can address is tested, so the derivative's banks are tested at
addresses 0 to 127, where address bit 7 is tied low.

The memories run in groups, one group after the other, because all 13 at once would draw about
57 mW of macro power in the mainline and 82 mW in the derivative, more than the power-virus power
of either configuration (design review, R28).
A group sweeps the addresses of its deepest member, and a shallower member takes part only at its
own addresses.
A group's power is counted as if all its members were accessed in every cycle: the access energy
from the typical Liberty (the mean of the clock pin's read and write energy: 29.7 pJ for a 256x32,
43.1 pJ for a 256x48, 56.5 pJ for a 256x64 and 74.5 pJ for the 512x64) times 117.5 MHz, plus the
clock tree, flip-flops and logic from a power run of the group's window.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Group
     - Memories
     - Cycles
     - Macro power
   * - mainline
     - 0
     - 0 and 1
     - 6,144
     - 7.0 mW
   * - mainline
     - 1
     - 2 and 3
     - 6,144
     - 7.0 mW
   * - mainline
     - 2
     - 4 and 5
     - 6,144
     - 7.0 mW
   * - mainline
     - 3
     - 6 and 7
     - 6,144
     - 7.0 mW
   * - mainline
     - 4
     - 8
     - 12,288
     - 8.7 mW
   * - mainline
     - 5
     - 9
     - 6,144
     - 5.1 mW
   * - mainline
     - 6
     - 10
     - 6,144
     - 5.1 mW
   * - mainline
     - 7
     - 11
     - 6,144
     - 5.1 mW
   * - mainline
     - 8
     - 12
     - 6,144
     - 5.1 mW
   * - derivative
     - 0
     - 0 to 3
     - 3,072
     - 26.6 mW
   * - derivative
     - 1
     - 4 to 7
     - 3,072
     - 26.6 mW
   * - derivative
     - 2
     - 8 to 12
     - 12,288
     - 29.0 mW

The groups are small in the mainline because the rest of the block draws 9 to 12 mW while the
test runs (clock tree and free-running flip-flops), against a virus power of about 24 mW.
The per-bin unit stays stopped through the test, and the average banks, their pin registers and
their read registers have a clock gate of their own, which opens only in the first cycle of a run
(to clear ``AVG_FULL``) and while an average bank's group runs, until five cycles after its last
request.
With the per-bin unit's 2,100 flip-flops clocked, every group of four banks in the mainline drew
over 30 mW.

A group whose memories are all cleared in ``MBIST_CTRL.MEMORIES`` is skipped, and a cleared
memory in a running group is not accessed.
A running group sweeps the addresses of its deepest member whether that member is selected or
not, so the derivative's group 2 takes 12,288 cycles even without the reference.
The whole test takes 61,440 cycles of memory operations in the mainline and 18,432 in the
derivative, with no cycle between groups.
Counted from the ``s_axi_aclk`` edge at which the starting write's ``bvalid`` rises, ``DONE`` is
set after the run's cycles of memory operations and 7 more (5 in the derivative when group 2 runs
without the reference): 61,447 ``clk`` cycles (522.9 us) in the
mainline and 18,439 (156.9 us) in the derivative when all 13 memories are tested.
A start with no memory selected sets ``DONE`` and ``PASS`` 2 cycles after that edge.

Algorithm
~~~~~~~~~

Each group runs March C- (ten operations a word) with a solid background and then with a
checkerboard, and ends with one element that tests the write mask.
Word ``D`` is the background at address ``a``: all zeros for the solid background, and bit ``j``
equal to ``j[0] XOR a[0]`` for the checkerboard.

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations at each address
   * - 0 and 6
     - up
     - write ``D``
   * - 1 and 7
     - up
     - read ``D``, write ``~D``
   * - 2 and 8
     - up
     - read ``~D``, write ``D``
   * - 3 and 9
     - down
     - read ``D``, write ``~D``
   * - 4 and 10
     - down
     - read ``~D``, write ``D``
   * - 5 and 11
     - up
     - read ``D``
   * - 12
     - up
     - write ``~D`` through the first half of the mask, read, write ``~D`` through the second
       half, read ``~D``

Elements 0 to 5 use the solid background and 6 to 12 the checkerboard.
Every operation takes one cycle, so a group of depth ``N`` takes ``24 N`` cycles.
In element 12 the first read expects ``~D`` in the first half and ``D`` in the second.
Each write of the element drives the masked half's data with the complement of what that half
holds, ``~D`` in the first write and ``D`` in the second, so a mask bit stuck at 1 fails the first
read in the second half and the second read in the first half (design review, R29).
A memory whose mask is tied high writes the whole word, and its first read expects ``~D``.

Controller and wrappers
~~~~~~~~~~~~~~~~~~~~~~~

The controller broadcasts one request to every memory: a select for each memory, read, write, the
address, the background, the polarity of each half and the mask halves.
Each wrapper multiplexes this request in front of its own request inputs (read, write of each
half, address, write data, byte or half mask) while the test runs, so the clock gates, the mask
registers, the pin registers and the read flags follow the test as they follow the function
(design review, R27).
The average memories' pin registers live in the per-bin unit but share the average banks' own
clock gate, which the controller opens while an average bank's group runs (Memories and groups).
Each wrapper forms its expected word from a compare strobe and the expected background, polarity
and address parity, which the controller sends three cycles after the read, the read latency of
every memory kind.
It compares the word in its read register with the expected word, so a read register that does
not load fails.
It registers the result and the lowest failing bit, and the controller sets the memory's sticky
fail bit one cycle later and keeps the first failure: memory, address, element and lowest
failing bit.
When two memories fail in the same cycle, the lower number is kept.

Control
~~~~~~~

A write of 1 to ``MBIST_CTRL.START`` asks for a run of the memories that ``MBIST_CTRL.MEMORIES``
holds after the same write.
The run starts when ``CTRL.ENABLE`` is clear, ``STATUS.BUSY`` is clear, no run is going on and
the core's internal reset is clear.
Otherwise the start is refused: ``MBIST_STATUS.REFUSED`` is set and nothing else changes but
``MBIST_CTRL.MEMORIES``, which takes the written value either way.
A run that starts clears the fail bits, ``DONE``, ``PASS``, ``REFUSED``, ``MBIST_FAIL`` and
``STATUS.AVG_FULL``, and sets ``BUSY``.
When it ends, ``BUSY`` clears, ``DONE`` is set and ``PASS`` is set if no fail bit is.

While a run goes on, field syncs are ignored as if ``CTRL.ENABLE`` were clear, and ``REF_DATA``
accesses answer SLVERR with no effect.
A run overwrites every memory that it tests.
The next estimate therefore starts a new field average, and firmware must load the reference
again before it sets ``CTRL.ENABLE``.
The core's internal reset stops a run and clears ``MBIST_FAIL`` and every field of
``MBIST_STATUS`` but ``REFUSED``.
``REFUSED`` is held on the AXI side, so that a start refused during the core reset shows, and the
AXI reset clears it.
The AXI reset does not stop a run, and ``MBIST_CTRL.MEMORIES`` returns to its reset value.

The controller's registers sit behind a clock gate that opens while a run goes on and for the
start request, so an idle test draws no flip-flop power.
With the test idle the block behaves exactly as release 1.4: the taps, the latencies (25,405
cycles at one lane and 10,045 at four in the workload run) and every register other than ``ID``
and the three new ones.

Four-lane derivative
--------------------

The four-lane derivative is a second configuration of the same RTL with ``LANES = 4``, for a
demodulator that needs its taps sooner.
You select it with the define ``CHEST_LANES``, which the derivative's design description sets to
4 for the RTL and for the testbench alike.
Without the define, ``LANES`` is 1 and you get the mainline.
``ID[15:0]`` reads 4, so ``ID`` reads 0x0003_0004 (0x0002_0004 in release 1.4).
The ports, the registers and the taps are the mainline's bit for bit, because a butterfly
computes the same result whichever lane runs it.
The model and the test cases therefore serve both configurations, and only the working banks and
the schedule change.

Working banks
~~~~~~~~~~~~~

Each working buffer has four RM_IHPSG13_1P_256x64_c2_bm_bist banks, eight in all, and the
reference and average memories stay as they are, for 13 macros.
Word ``w`` (0 to 511) holds position ``2w`` in bits 31:0 and position ``2w + 1`` in bits 63:32,
each point as in the mainline (16-bit I in the low half, 16-bit Q in the high half).
Word ``w`` lies in bank ``(w[1:0] + w[3:2] + w[5:4] + w[7:6] + w[8]) mod 4``, the sum of its
base-4 digits, at address ``w >> 2``.
Each bank therefore uses addresses 0 to 127, and address bit 7 is tied low.
At ``LANES = 1`` and 2 the banks keep the mapping of Positions and bank mapping.

Transform cycles
~~~~~~~~~~~~~~~~

In each cycle of a stage the four lanes take the eight positions that differ in bit 0, in the
stage's bit ``s`` and in one more bit.
Lane ``l`` takes the pair whose bit ``a`` equals ``l[0]`` and whose bit ``b`` equals ``l[1]``, with
its upper point at bit ``s`` clear and its lower point at bit ``s`` set.
The group count ``g`` (7 bits, cycles 0 to 127 of the stage) fills the other seven position bits
in ascending order, with ``g[0]`` in the lowest.

.. list-table::
   :header-rows: 1

   * - Stage ``s``
     - Varying position bits
     - ``a``
     - ``b``
     - The four words differ in
     - Bank of each word
   * - 0
     - 0, 1, 2
     - 1
     - 2
     - ``w[1:0]``
     - ``c + w[1:0]``
   * - 1
     - 0, 1, 2
     - 0
     - 2
     - ``w[1:0]``
     - ``c + w[1:0]``
   * - 2
     - 0, 1, 2
     - 0
     - 1
     - ``w[1:0]``
     - ``c + w[1:0]``
   * - 3
     - 0, 3, 4
     - 0
     - 4
     - ``w[3:2]``
     - ``c + w[3:2]``
   * - 4
     - 0, 3, 4
     - 0
     - 3
     - ``w[3:2]``
     - ``c + w[3:2]``
   * - 5
     - 0, 5, 6
     - 0
     - 6
     - ``w[5:4]``
     - ``c + w[5:4]``
   * - 6
     - 0, 5, 6
     - 0
     - 5
     - ``w[5:4]``
     - ``c + w[5:4]``
   * - 7
     - 0, 7, 8
     - 0
     - 8
     - ``w[7:6]``
     - ``c + w[7:6]``
   * - 8
     - 0, 7, 8
     - 0
     - 7
     - ``w[7:6]``
     - ``c + w[7:6]``
   * - 9
     - 0, 8, 9
     - 0
     - 8
     - ``w[8]`` and ``w[7]``
     - ``c + w[8] + 2 w[7]``

Here ``c`` is the sum of the other digits of ``w``, which the group count sets and the four
words of a cycle share, and bank numbers are taken modulo 4.
The four words of a cycle therefore lie in four different banks.
Every word that a cycle touches holds two of its eight positions, so a transform reads and writes
whole words.
Stage 0's butterflies lie inside a word.
Each lane's twiddle index comes from its upper position by the rule of Transforms, so every stage
has exactly the butterflies and twiddles of the one-lane schedule, in another order.

To check the mapping, run ``python3 model/check_mapping.py``.
For every stage and cycle it checks the eight positions, the pairs, the four whole words in four
banks and each lane's twiddle against the one-lane schedule, and it checks that every bank uses
addresses 0 to 127 once.
It prints one line per stage and ends with ``check_mapping: PASS`` or ``check_mapping: FAIL``,
exiting with 1 on a failure.
With ``--fault stage3-b5`` (``b = 5`` at stage 3, so two words share a bank) or
``--fault position-bank`` (the bank taken from the position rather than the word, which splits
every word over two banks) it must fail, and the model tests (``make model-test``) run all three.
In simulation the bank-conflict assertion in ``chest_xbar`` checks the same, with the two halves
of one word counted as one access.

One-point accesses
~~~~~~~~~~~~~~~~~~

The capture, the per-bin passes and the tap output move one point a cycle, as in the mainline.
A one-point write drives the bit mask (``A_BM``) high on its point's half of the word and low on
the other half, so the other point of the word keeps its value.
A one-point read takes its half, chosen by bit 0 of the position, from the bank's read register.

The write data and read registers of each bank wrapper have one clock gate per half word, so a
one-point access clocks only the 32 flip-flops of its half and a transform access clocks both.
The macro control pins, the bit mask included, stay on the free-running clock as the mainline's
control pins do (Register clock gates).

Schedule and latency
~~~~~~~~~~~~~~~~~~~~

A stage takes 128 cycles plus the lane's pipeline depth of 7, so a transform takes
10 x (128 + 7) + 3 = 1,353 cycles against 10 x (512 + 7) + 3 = 5,193 at ``LANES = 1``.
Every other pass keeps its length:

.. list-table::
   :header-rows: 1

   * - Pass
     - Cycles at LANES = 1
     - Cycles at LANES = 4
   * - FWD1, INV1, FWD2, INV2, each
     - 5,193
     - 1,353
   * - reference multiply, threshold, each
     - 1,041
     - 1,041
   * - window
     - 2^W + 16 + max(1, b)
     - 2^W + 16 + max(1, b)
   * - fold and MMSE
     - 1,052
     - 1,052
   * - tap output
     - 1,031
     - 1,031

With ``T = 10 x (512 / LANES + 7) + 3`` cycles a transform, the formula of Latency becomes

``latency = max(3 + P, T_prev - S) + 4 T + 4,181 + 2^W + max(1, b)``

which is ``max(3 + P, T_prev - S) + 9,593 + 2^W + max(1, b)`` at ``LANES = 4``.
The first term keeps its bound of 199, because the capture and the tap output do not change.

.. list-table::
   :header-rows: 1

   * - Conditions
     - Latency at LANES = 1
     - Latency at LANES = 4
   * - reset settings (W = 8, b = 8), symbols in every cycle, ``tap_ready`` high, no previous tap
       output running
     - 25,412
     - 10,052
   * - the same at the ``workload`` run's settings of highest activity (THRESHOLD = 0, b = 0)
     - 25,405
     - 10,045
   * - largest with ``tap_ready`` high (W = 10, b = 8, first term 199)
     - 26,184
     - 10,824

The testbench checks the latency exactly in every estimate that it runs with ``tap_ready`` high,
at either lane count.
Both transform lengths are odd and differ by 3,840 cycles a transform, so every pass after FWD1
starts at the same ``s_axi_aclk`` phase in both configurations.

Size
~~~~

The derivative's first synthesis (``make CONFIG=l4 synth``) gives 58,329 cells, 6,674 of them
registers, 8% more than the estimate of about 54,000.
Cells and macros take 1,996,010 um2, of which the 13 macros take 1,178,946 um2.
The synthesis estimate of the layout meets 8.51 ns at the slow corner with 0.02 ns to spare.
By ideal clocks before any repair, the worst path runs from ``u_sequencer.bin_mode`` to
``u_bin.third_high`` at -1.52 ns, the same kind of path as the mainline's -1.24 ns, and placement
closes it.
At ``LANES = 1`` the netlist is byte for byte release 1.3's, apart from the synthesis tool's stamp
line, so the mainline does not move.

Each unit was also synthesized alone at ``LANES = 4`` with the same script and settings:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Estimate
   * - butterfly lanes (``chest_lane``)
     - 4 x 5,193 = 20,772
     - about 6,700 a lane with its twiddle table
   * - twiddle tables (``chest_twiddle``)
     - 4 x 1,161 = 4,644
     -
   * - crossbar (``chest_xbar``)
     - 12,454
     - a crossbar for eight points and 64-bit words
   * - per-bin unit with its four average memories
     - 13,323
     -
   * - bank wrappers with their macros
     - 8 x 167 = 1,336
     - 64-bit pin and read registers
   * - tap output
     - 1,347
     -
   * - register file (``chest_regs``)
     - 930
     -
   * - address generator
     - 848
     -
   * - sequencer
     - 700
     -
   * - capture unit
     - 499
     -
   * - reference port
     - 329
     -
   * - AXI slave
     - 167
     -
   * - sum of the units
     - 57,349
     -
   * - whole block, flat
     - 58,329
     - about 54,000

The flat netlist holds 980 cells more than the sum, from the top level and from optimization
across the units.
A lane with its twiddle table takes 6,354 cells, fewer than planned.
The difference lies in the crossbar, which at eight points of 64-bit words is far larger than the
mainline's and is the unit furthest from its estimate.
The planned size of the derivative is therefore corrected to about 58,000 cells, and the floorplan
document derives the derivative's outline from this synthesis.

Clock gates
~~~~~~~~~~~

The derivative has 56 clock gates under the rules of Register clock gates, the half-word gates of
One-point accesses included.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Registers
   * - butterfly lanes
     - 4
     - one a lane, as in the mainline
   * - capture unit, tap output, per-bin unit
     - 3
     - one a unit, as in the mainline
   * - bank wrappers
     - 40
     - in each of the 8: address (7 flip-flops, with address bit 7 tied low), write data low
       and high, read data low and high (32 flip-flops each)
   * - sequencer
     - 3
     - settings, schedule, status
   * - reference port
     - 3
     - pins, read word, host data
   * - address generator
     - 2
     - bins, pipeline
   * - crossbar
     - 1
     - per-bin stream

RTL freeze
----------

The RTL is frozen at commit 1a1f10e.
At 53% utilization over the L, the synthesized cells (449,899 um2) and the macros (829,410 um2)
give an outline of 1,999.20 x 1,527.12 um, a bounding box of 3.053 mm2, with a notch of
799.68 x 763.56 um and an L of 2.419 mm2.
A later change of the RTL needs a reason from a report, a review or a failing test, written in
its commit.
Commit d05681b is the first such change: the equivalence job found an open multiplexer default in
the logic of ``u_agu.read_buffer`` and ``u_capture.point_index``, and both registers are now
written without one, with the same priority.
Release 1.3 merges revision 1.2's change and adds the register clock gates, whose reason is the
power target of 25.5 mW.
Its netlist is smaller (445,326 um2, since gated registers need no load multiplexer), and the
outline stays at release 1.1's 402 rows because the chip keeps release 1.1's abstract.

Revision 1.2
------------

Revision 1.2 added the capture-start interrupt (``IRQ_STATUS.START``, ``IRQ_ENABLE[4]`` and
version 2 in ``ID``) to release 1.1 as a metal-only change, made on release 1.1's routed layout
from its spare groups, and was released as release 1.2 (commit fe4ced4).
There its RTL and testbench changes were a patch applied to a copy of release 1.1's sources.
Release 1.3 applies that patch to the RTL and testbench as it stood and lays the block out anew,
so the revision's function is now the mainline's, ``ID`` keeps version 2, and the patch flow and
the revision's own configuration are gone.

Verification
------------

The reference model (``model/``) implements this document bit for bit.
Its generator writes the test cases into ``tests/cases/``, and its own tests
(``tests/test_model.py``) hold the model to a floating-point run, to ``numpy.fft`` and to the
design review's figures.
Run ``make model-test``.

The testbench (``tb/``) is written from the interface specification and this document.
It reads the cases, checks every tap bit for bit, asserts the stream and AXI rules in every run,
checks the latency of every estimate that runs with ``tap_ready`` high from its FWD1 exactly
(Latency), and has twelve runs:

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``workload``
     - two back-to-back estimates on full-scale random symbols with ``tap_ready`` high, the
       latency figure and the power-virus window, at the reset settings or, with
       ``+activity=full``, at the settings of highest activity
   * - ``multipath``
     - four fields through a multipath channel on both field-sync parities, with averaging, and
       symbol gaps of 20, 10, 20 and 5% so that the padding left at symbol 831 varies
   * - ``backpressure``
     - random and long ``tap_ready`` stalls, the next field sync early in the tap output
   * - ``overrun``
     - a dropped field sync, a restarted capture, a field sync with ``CTRL.ENABLE`` clear
   * - ``axi,start_irq``
     - the register map, responses, strobes, and the reference loaded and read back, then the
       ``start_irq`` test below in the same run
   * - ``refmul``
     - reference writes and reads during the reference multiply
   * - ``saturate``
     - a run that saturates and sets ``IRQ_STATUS.OVERFLOW``
   * - ``reset_core,reset_axi,reset_response``
     - each reset alone in mid-traffic and at its minimum length, and an access in the first
       cycle after each reset ends, then four AXI resets at the minimum length with a write or
       a read response waiting (``bready`` or ``rready`` low), the pin falling in each ``clk``
       period of an ``s_axi_aclk`` cycle, both response valids checked at every edge with the
       pin low and an access at once after the release, the three tests one after the other in
       one run
   * - ``reset_both +sweep=ref_data``, seed 3
     - both resets released at their minimum lengths from a random start state, in which the
       simulator randomizes every register and memory from the run's seed, then asserted
       together in each of the 8 ``clk`` cycles of a ``REF_DATA`` write during FWD1, with
       ``s_axi_aresetn`` released from 4 ``clk`` cycles before to 4 after ``rst_n`` (72 resets).
       Each reset is followed by a ``REF_DATA`` read in the first ``s_axi_aclk`` cycle after
       ``s_axi_aresetn`` rises and by a whole estimate, during whose taps the field for the next
       reset is sent.
   * - ``reset_both +sweep=status``, seed 4
     - the same in each of the 6 ``clk`` cycles of a ``STATUS`` read during the tap output,
       after 300 taps (54 resets)
   * - ``start_irq`` (in the ``axi,start_irq`` run)
     - ``IRQ_STATUS.START`` on a capture and on a restart, ``IRQ_ENABLE[4]`` with and without
       ``wstrb[0]``, ``irq`` on bit 4 alone, the clearing write placed from two ``s_axi_aclk``
       edges before the event to two after, and ``rst_n`` or ``s_axi_aresetn`` asserted from 4
       ``clk`` cycles before a field sync to 6 after, each at both ``s_axi_aclk`` phases of the
       sync
   * - ``mbist``
     - the memory test's registers, refused starts (``CTRL.ENABLE`` set, an estimate running, a
       test running, a held core reset), every memory tested with its exact run time, the
       reference tested again with ``REF_DATA`` accesses and a field sync during the run, single
       banks, a start with no memory, a core reset and an AXI reset during a test, and estimates
       before and after the tests
   * - ``mbist_defect`` with memory 6 stuck at bit 0 and the reference at bit 6
     - the memory models plant the cells (``+sram_defect=``), the test runs on each planted
       memory alone and must report exactly that memory with the first failure that the March
       order gives, and then on every other memory, which must pass
   * - ``mbist_defect`` with the reference stuck at bit 12
     - the same with one cell of the reference

The ``workload`` run is the power virus, so it runs with ``+activity=full``, the case
``workload_full``.
At the reset settings the threshold keeps one to three of the 1,024 taps of a noise-like impulse
response, so FWD2, the fold and INV2 carry mostly zeros.
The full case sets ``NOISE.THRESHOLD`` to 0, so that every tap is kept, and empties both masks,
so that every symbol is captured.
A first estimate before the window fills the average, so that both estimates in the window fold
into it at ``AVG.SHIFT`` 2.
On the routed layout this raises the power in the window from 26.77 to 28.32 mW
(``runs/04_closure.rst``), and the latency figure of the run is 25,405 cycles.
Without ``+activity=full`` the run uses the reset settings and the case ``workload``.

The testbench and the gate-level runs take the SRAMs from ``tb/sram/``, which both sign-off
configurations name under ``[[macro]]``.
Each of these models has the macro's own name and ports, instantiates the kit's core behavioural
model and adds stuck cells.
The plusarg ``+sram_defect=PART:WORD:BIT:VALUE`` (several entries separated by commas) plants a
cell in every macro instance whose path contains ``PART``, such as ``u_buf1_bank2`` or
``u_ref_ram``, which reads the same in the RTL and in the netlists.
A read of that word then returns ``VALUE`` in that bit, whatever was written.
A malformed entry, a word or bit that the macro does not have, or an entry that matches no
instance stops the run with an error.
Without the plusarg the models equal the kit's views from any start state, because every
variable of the overlay is set in its declaration (design review, R36).
Run ``make sram-model-check`` to compare them with the kit's views on random accesses from zero,
all-ones and random starts, and with cells planted, and ``make sram-model-fault`` to see the
check fail on three deliberate model faults.

The ``reset_both`` runs were seen to fail on eleven deliberate faults of a scratch copy of the RTL,
one for each of their new checks.
One probe passed both of them: ``u_regs.host_request`` reset by the AXI reset alone.
The ``reset_core`` run catches it (bin 1000 reads back wrong after a core reset at offset -9).

Run ``make function`` for the testbench, coverage and mutants through the sign-off command.
The mutant check runs the testbench on each mutated RTL without its assertions, so a mutant is
caught only when a run fails at the ports.
In the mainline, 27 of the 30 mutants drawn over all modules are caught, against a bar of 26,
and 15 of the 20 drawn in control logic, against a bar of 14.
One more control mutant, an inverted reset term in a bank's check clock gate, was proved to change
no output and was replaced.
The two draws together give, by module:

.. list-table::
   :header-rows: 1

   * - Module
     - Drawn
     - Caught
     - Survived
     - Proved unobservable
   * - ``chest``
     - 1
     - 0
     - 1
     - 0
   * - ``chest_agu``
     - 3
     - 1
     - 2
     - 0
   * - ``chest_avg_ram``
     - 1
     - 1
     - 0
     - 0
   * - ``chest_axi_slave``
     - 2
     - 2
     - 0
     - 0
   * - ``chest_bank_ram``
     - 3
     - 2
     - 0
     - 1
   * - ``chest_bin``
     - 3
     - 1
     - 2
     - 0
   * - ``chest_bin_round``
     - 1
     - 1
     - 0
     - 0
   * - ``chest_capture``
     - 3
     - 3
     - 0
     - 0
   * - ``chest_clock_gate``
     - 1
     - 1
     - 0
     - 0
   * - ``chest_lane``
     - 1
     - 1
     - 0
     - 0
   * - ``chest_mbist``
     - 5
     - 5
     - 0
     - 0
   * - ``chest_mbist_check``
     - 7
     - 7
     - 0
     - 0
   * - ``chest_recip``
     - 1
     - 1
     - 0
     - 0
   * - ``chest_ref_port``
     - 3
     - 2
     - 1
     - 0
   * - ``chest_ref_ram``
     - 1
     - 1
     - 0
     - 0
   * - ``chest_regs``
     - 5
     - 5
     - 0
     - 0
   * - ``chest_reset_sync``
     - 1
     - 1
     - 0
     - 0
   * - ``chest_sequencer``
     - 4
     - 3
     - 1
     - 0
   * - ``chest_sync``
     - 2
     - 2
     - 0
     - 0
   * - ``chest_tap_out``
     - 1
     - 1
     - 0
     - 0
   * - ``chest_twiddle``
     - 1
     - 1
     - 0
     - 0
   * - ``chest_xbar``
     - 1
     - 0
     - 1
     - 0
   * - total
     - 51
     - 42
     - 8
     - 1

Eight mutants survive.
Mutant 14 holds the average banks' clock gate open, which changes power alone.
Each of the other seven breaks a rule of this document that holds inside the block, and none
changes a port in a way that the specifications bound.
The derivative's draw catches 29 of 30 and 15 of 20, with the same kinds of survivors.
Mutant 29 of an earlier draw survived until the testbench checked the latency exactly, and its
rule stays in the table below.
The testbench sees only the ports, so these rules are checked by assertions that
``tb/chest_rules.sv`` binds into ``chest_xbar``, ``chest_agu``, ``chest_bin``, ``chest_ref_port``
and ``chest_sequencer``.

Run ``make rules`` to check them.
It simulates the RTL with the testbench and these assertions over thirteen runs: each test of the
table above in a run of its own (``workload`` with ``+activity=full``), but the two ``reset_both``
sweeps and the ``mbist_defect`` runs, and an ``overflow`` run.
No run of the testbench has a saturating estimate followed by another one, so the ``overflow``
run is the ``workload`` run with ``+cases`` set to a case that ``tests/rule_cases.py`` writes
from the model.
It holds two fields at the settings of the ``saturate`` case, so the second estimate clears the
overflow flag that the first one set.
A run passes only when the simulator exits cleanly, no assertion fails and the last line is
``BENCH PASS``.
The runs go two at a time.
The two ``reset_both`` sweeps are left out, because they take half a minute together and their
random start state is a feature of the sign-off's simulator, and so are the ``mbist_defect`` runs,
because the rule simulation reads the kit's SRAM views, which plant no cells.
The ``reset_core`` and ``reset_axi`` runs still reset the block in mid-traffic.

Run ``make rules-faults`` to see the check fail.
Each surviving mutant is a patch in ``tests/faults/``, which is applied to a copy of the RTL
under ``build/rules-faults/``.
The rule simulation must fail on every copy, and every assertion that the patch names must
fire in it.
This takes about 80 seconds.

The sign-off's mutant score does not count these assertions.
Its design check takes every ``bind`` in a bench file for a reach inside the design, so they
cannot join the sign-off bench, and its mutant check simulates each mutant without assertions.
The mutants keep their numbers from release 1.1's draw, and the patches in ``tests/faults/`` are
named by them. Release 1.3's RTL draws the same seven survivors as 7, 16, 91, 94, 96, 97 and 98,
and every mutant drawn in the new gate logic is caught.
Mutant 29 is the exception: it lengthens the reference multiply by 7 cycles, and the testbench
catches it at the ports by the exact latency (25,419 cycles against 25,412 in the ``refmul``
run).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Rule that it breaks
     - Why no port shows it
     - Failing assertions
   * - 6
     - ``u_xbar.read_point[1]`` stuck at 1
     - a bank is enabled only for a point that is used (Positions and bank mapping)
     - the second read port reads a bank in every cycle, at a word whose data nothing takes
     - ``bank_read_used``, and the RTL's own ``bank_single_access``
   * - 15
     - ``u_agu.pipe_valid`` bit 3 set by reset
     - every lane write belongs to a group read after the last core reset (Butterfly lanes)
     - one stray lane write after reset lands in a buffer that the next capture or transform
       writes in full before it is read
     - ``lane_write_issued``
   * - 29
     - ``u_bin.window_mode`` also on in REFMUL
     - the noise floor sum changes only in the window pass (Noise floor and threshold)
     - the sum is cleared as every window pass starts. The extra threshold multiply after the
       last bin of the reference multiply lengthens that pass by 7 cycles, which the exact
       latency check now sees (Latency).
     - ``noise_sum_in_window``
   * - 92
     - ``u_ref_port.memory_read`` also on writes
     - a ``REF_DATA`` write does not read the memory (Reference multiply)
     - the memory reads the word that it writes, and nothing takes the read data
     - ``reference_write_alone``
   * - 95
     - ``u_bin.read_bank`` stuck at 1
     - the average banks are read only when the fold blends (Fold and MMSE)
     - the banks read words that nothing takes. At the end of a fold such a read meets the last
       write-back of its bank at the same word, so the data written do not change.
     - ``average_read_in_fold``, and the RTL's own ``bank_conflict``
   * - 97
     - ``u_agu.write_stage`` loaded without a valid result
     - the stage and buffer of the lane writes change only while results are in flight
       (Butterfly lanes)
     - every result still takes the stage and buffer of its own group, so no write moves
     - ``write_target_held``
   * - 98
     - ``u_sequencer.estimate_start`` inverted on ``pass != FWD1``
     - the overflow flag is cleared and the latency count taken over as FWD1 starts
       (Arithmetic notation, Latency)
     - both happen one cycle late and again in every later cycle of FWD1. FWD1 cannot
       saturate and the count keeps its value, so ``LATENCY`` and ``IRQ_STATUS.OVERFLOW`` do
       not change.
     - ``latency_taken_at_start`` in every run with an estimate, and
       ``overflow_cleared_at_start`` in the ``overflow`` run
   * - 99
     - ``u_bin.read_now`` stuck at 1 in every mode
     - the per-bin unit reads the reference memory only in the reference multiply (Reference
       multiply)
     - the other per-bin passes read the reference every other cycle too, nothing takes the
       data, and a ``REF_DATA`` access still answers within two core cycles
     - ``reference_read_in_multiply``
