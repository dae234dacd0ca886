Interface specification
=======================

This document gives everything that can be seen at the ports of ``chest``: the symbol and tap
streams, the AXI4-Lite registers and the interrupt.
It is complete enough to build a testbench from.
The processing itself is in the channel estimator specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 8.51 ns
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous to ``clk``
   * - ``sym_valid``
     - in
     - 1
     - ``clk``
     - a symbol is present; may be high in every cycle, no back-pressure
   * - ``sym_first``
     - in
     - 1
     - ``clk``
     - with ``sym_valid``, the symbol is the first of a field sync segment
   * - ``sym_i``, ``sym_q``
     - in
     - 12 each
     - ``clk``
     - symbol, two's complement
   * - ``tap_valid``
     - out
     - 1
     - ``clk``
     - a tap is present
   * - ``tap_ready``
     - in
     - 1
     - ``clk``
     - the equalizer takes the tap in a cycle with both high
   * - ``tap_data``
     - out
     - 32
     - ``clk``
     - I in bits 15:0, Q in bits 31:16, two's complement
   * - ``tap_index``
     - out
     - 10
     - ``clk``
     - tap number, 0 to 1023
   * - ``s_axi_aclk``
     - in
     - 1
     -
     - AXI clock, ``clk`` divided by 2, rising edges on rising edges of ``clk``
   * - ``s_axi_aresetn``
     - in
     - 1
     -
     - AXI reset, active low, asynchronous to ``s_axi_aclk``
   * - ``s_axi_aw*``, ``w*``, ``b*``, ``ar*``, ``r*``
     - both
     -
     - ``s_axi_aclk``
     - AXI4-Lite slave without PROT: 12-bit address, 32-bit data, ``wstrb[3:0]``
   * - ``irq``
     - out
     - 1
     - ``s_axi_aclk``
     - interrupt, level, high while an enabled status bit is set
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in normal operation; 1 bypasses the reset synchronizers, holds off the clear of
       ``s_axi_bvalid`` and ``s_axi_rvalid``, and enables the scan outputs
   * - ``scan_en``
     - in
     - 1
     -
     - 0 in normal operation; 1 shifts the scan chains and opens every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     -
     - scan chains; ``scan_out`` is 0 while ``test_mode`` is 0

Every output comes from a register.
No output depends combinationally on an input, but ``s_axi_aresetn`` clears the registers of
``s_axi_bvalid`` and ``s_axi_rvalid`` directly while it is low.

Symbol stream
-------------

A symbol is taken in every ``clk`` cycle with ``sym_valid`` high.
A field sync segment starts with ``sym_first`` high on its first valid symbol and continues over
the next 831 valid symbols, which may have gaps.
``sym_first`` is ignored while ``sym_valid`` is low.
Symbols outside a capture are ignored.
What happens to a field sync that arrives while the block is busy is given in the channel
estimator specification (Field sync acceptance): it restarts a capture in progress, is dropped
while buffer 0 is in use, and is ignored while ``CTRL.ENABLE`` is clear.

Tap stream
----------

Each estimate sends 1,024 taps in order, ``tap_index`` 0 to 1023.
The stream follows the usual valid and ready rules.
Once ``tap_valid`` is high, ``tap_valid``, ``tap_data`` and ``tap_index`` hold until the cycle in
which ``tap_ready`` is high.
``tap_ready`` may be high or low in any cycle, before or during ``tap_valid``.
``tap_valid`` falls at the third ``clk`` edge that samples ``rst_n`` low and stays low while the
core's internal reset is set, and a tap not yet accepted when the core reset arrives is lost.
With ``tap_ready`` high, the last tap is accepted a fixed number of ``clk`` cycles after the field
sync segment's symbol 831, which the specification's Latency section gives from the settings and
the symbol gaps (25,412 cycles at the reset settings with no gaps), and never more than 28,000.

AXI4-Lite slave
---------------

The slave handles one transfer at a time.
A write needs both its address and its data: ``s_axi_awready`` and ``s_axi_wready`` are raised
together, for one cycle, once ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high.
A read raises ``s_axi_arready`` for one cycle once ``s_axi_arvalid`` is high.
When a write and a read are both waiting in the same cycle, the write is taken first.
The response (``bvalid`` or ``rvalid``) follows and holds until it is accepted, and no new
transfer is taken before then.
``bvalid`` and ``rvalid`` are low whenever ``s_axi_aresetn`` is low, as the AMBA AXI protocol
specification (Reset) requires of a slave.
The ready outputs and ``irq`` are low after the third ``s_axi_aclk`` edge that samples the pin
low, one edge after the AXI internal reset is set, and stay low while that reset is set.

Responses are OKAY (0), SLVERR (2) or DECERR (3):

- an address that no register occupies answers DECERR, with no effect and read data 0
- a write to a read-only register answers SLVERR, with no effect
- an access to ``REF_DATA`` while the core's internal reset is set answers SLVERR, with no effect
  and no change of ``REF_INDEX``
- the read data of an error response is 0, but undefined for a ``REF_DATA`` read that the core
  reset ends
- address bits 1:0 are ignored

Register writes honour ``wstrb`` byte by byte, and read-only fields and reserved bits read 0.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x0003_0001
     - [31:16] version 3, [15:0] ``LANES`` (1 in the mainline, 4 in the four-lane derivative)
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0000
     - [0] ``ENABLE``: field syncs are accepted only while set
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_0002 with the core in reset, else 0
     - [0] ``BUSY``: a capture, a pass or the tap output is running or a capture is waiting;
       [1] ``CORE_RESET``: the core's internal reset is set;
       [2] ``AVG_FULL``: the field average holds a folded field;
       [31:16] ``FIELDS``: estimates completed since the core reset, wrapping
   * - 0x00C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``DONE``: the last tap of an estimate was accepted;
       [1] ``OVERRUN``: a field sync was dropped;
       [2] ``RESTART``: a partial capture was discarded by a new field sync;
       [3] ``OVERFLOW``: an estimate saturated a value (channel estimator specification,
       Arithmetic notation), set when that estimate's last tap is accepted;
       [4] ``START``: a capture started, a restart included
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [4:0], one bit for each ``IRQ_STATUS`` bit
   * - 0x014
     - ``COUNTS``
     - RO
     - 0
     - [15:0] ``DROPS``, [31:16] ``RESTARTS``, each saturating at 0xFFFF, cleared by the core reset
   * - 0x018
     - ``MASK0``
     - RW
     - 0x0280_0242
     - [9:0] ``START`` (578), [25:16] ``END`` (640), first masked range of symbols
   * - 0x01C
     - ``MASK1``
     - RW
     - 0x033F_02D8
     - [9:0] ``START`` (728), [25:16] ``END`` (831), second masked range
   * - 0x020
     - ``NOISE``
     - RW
     - 0xA008_0180
     - [9:0] ``WIN_START`` (384), [19:16] ``WIN_LOG2`` (8; values above 10 act as 10),
       [31:24] ``THRESHOLD`` (160, in sixteenths of the noise floor)
   * - 0x024
     - ``AVG``
     - RW
     - 0x0000_0002
     - [2:0] ``SHIFT``: the fold's weight is 2^-SHIFT; 0 replaces the average
   * - 0x028
     - ``SIGMA2``
     - RW
     - 0x0002_0000
     - [31:0] noise term of the MMSE rule; at the reset value the MMSE output stays below
       ``2^23 / sqrt(SIGMA2)``, about 23,170, so it cannot saturate
   * - 0x02C
     - ``SCALE``
     - RW
     - 0x0000_000A
     - [3:0] ``REF_SHIFT``: right shift of the reference product (10)
   * - 0x030
     - ``REF_INDEX``
     - RW
     - 0
     - [9:0] bin of the next ``REF_DATA`` access
   * - 0x034
     - ``REF_DATA``
     - RW
     - (memory)
     - [15:0] I, [31:16] Q of reference bin ``REF_INDEX``; every access that answers OKAY then
       adds 1 to ``REF_INDEX``, from 1023 to 0
   * - 0x038
     - ``LATENCY``
     - RO
     - 0
     - [15:0] latency of the last estimate in ``clk`` cycles, saturating at 0xFFFF, cleared by
       the core reset
   * - 0x040
     - ``MBIST_CTRL``
     - RW
     - 0x1FFF_0000
     - [0] ``START``: write 1 to start a memory test, reads 0;
       [28:16] ``MEMORIES``: one bit for each memory to test (Memory test)
   * - 0x044
     - ``MBIST_STATUS``
     - RO
     - 0
     - [0] ``BUSY``: a memory test is running;
       [1] ``DONE``: the last memory test ended;
       [2] ``PASS``: the last memory test ended with no failure;
       [3] ``REFUSED``: the last start was refused;
       [28:16] ``FAIL``: one bit for each memory that failed in the last test
   * - 0x048
     - ``MBIST_FAIL``
     - RO
     - 0
     - the first failure of the last memory test: [8:0] ``ADDRESS``, [15:12] ``MEMORY``,
       [19:16] ``ELEMENT``, [29:24] ``BIT`` (the lowest failing bit of the word), [31] ``VALID``

The map is that of release 1.5 (version 3).
Releases 1.2 to 1.4 read version 2 in ``ID[31:16]`` and have no memory test registers.
Releases 1.0 and 1.1 read version 1, and there bit 4 of ``IRQ_STATUS`` and of ``IRQ_ENABLE``
reads 0 and ignores writes.

``IRQ_STATUS`` bits are set by the event and cleared by writing 1.
An event sets its bit on the ``s_axi_aclk`` edge two or three ``clk`` cycles after the ``clk``
edge that takes its field sync (``START``, ``RESTART``, ``OVERRUN``) or accepts its last tap
(``DONE``, ``OVERFLOW``), and a clearing write whose handshake is on that edge leaves the bit set.
``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero, one ``s_axi_aclk`` cycle after the
change.

``START`` is set by every capture start, whether the block was idle, was sending the previous
field's taps or restarted a capture (channel estimator specification, Field sync acceptance).
A field sync that is dropped or ignored does not set it.
The settings are sampled as a capture starts, and ``START`` marks that moment for firmware.

When the core's internal reset is set in the cycle after an event, the event may be lost, because
the reset can clear it before an ``s_axi_aclk`` edge has seen it (in one phase of two).
This holds for ``START`` as for the other four events.
A capture whose ``START`` is lost this way did start and sampled the settings before the reset
cleared it.

Reference memory access
~~~~~~~~~~~~~~~~~~~~~~~

The 1,024 reference bins are reached through ``REF_INDEX`` and ``REF_DATA``.
To load the reference, write 0 to ``REF_INDEX`` and then write ``REF_DATA`` 1,024 times.
To read it back, write 0 to ``REF_INDEX`` and read ``REF_DATA`` 1,024 times.
A ``REF_DATA`` write honours ``wstrb`` byte by byte, and the other bytes of the bin keep their
value.
An access to ``REF_DATA`` waits for a free cycle of the reference memory before its response.
The reference multiply reads the memory in every other cycle, so the wait is at most two ``clk``
cycles, and a ``REF_DATA`` access answers within 8 ``s_axi_aclk`` cycles of the first edge at which its
request is complete (address, and data for a write) and no earlier response waits, when its
response is accepted at once.
During the reference multiply a write affects the bins of every word that the multiply reads after
the write completes (channel estimator specification, Reference multiply).
The reference memory keeps its contents through both resets; its contents after power-up are
undefined.

Memory test
~~~~~~~~~~~

The memory test writes and reads every word of the selected memories and reports each memory
that fails.
Memories are numbered 0 to 3 for buffer 0's banks, 4 to 7 for buffer 1's banks, 8 for the
reference and 9 to 12 for the average's banks.
The algorithm, the groups and the run time are in the channel estimator specification (Memory
test).

To run it:

1. Clear ``CTRL.ENABLE`` and wait for ``STATUS.BUSY`` to read 0.
2. Write ``MBIST_CTRL`` with ``START`` set and the memories to test in ``MEMORIES``
   (0x1FFF_0001 tests all 13).
3. Poll ``MBIST_STATUS`` until ``DONE`` reads 1, which takes about 523 us in the mainline and
   157 us in the four-lane derivative.
4. Read ``PASS``, ``FAIL`` and ``MBIST_FAIL``.
5. Load the reference again, then set ``CTRL.ENABLE``.

A start is refused while ``CTRL.ENABLE`` is set, while ``STATUS.BUSY`` is set, while a test runs,
and while the core's internal reset is set.
A start whose handshake is on the edge at which the core's internal reset is set is taken and
stopped at once.
A refused start sets ``REFUSED`` and changes nothing else, but ``MEMORIES`` takes the written
value either way.
A start that is taken clears ``DONE``, ``PASS``, ``REFUSED``, ``FAIL``, ``MBIST_FAIL`` and
``STATUS.AVG_FULL``.
While a test runs, field syncs are ignored and ``REF_DATA`` accesses answer SLVERR with no
effect.
A test overwrites the memories that it tests, so the reference must be loaded again and the next
estimate starts a new field average.
The core reset stops a test and clears ``MBIST_FAIL`` and every field of ``MBIST_STATUS`` but
``REFUSED``, so that a start refused during the core reset shows.
The AXI reset leaves a running test alone, returns ``MBIST_CTRL`` to its reset value and clears
``REFUSED``.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI write and read waiting in the same cycle
     - the write is taken first, then the read, which sees the write's result
   * - ``REF_DATA`` access and the reference multiply
     - the multiply has priority; the access waits at most two ``clk`` cycles; the multiply uses a
       word as it was in the cycle that it read it
   * - a setting written during an estimate
     - the estimate keeps the settings of its capture; a capture uses the settings,
       ``CTRL.ENABLE`` and the AXI internal reset as they stand after the ``clk`` edge that takes
       its field sync; a write whose handshake is on that edge or earlier counts
   * - ``CTRL.ENABLE`` cleared during a capture or an estimate
     - the capture and the estimate complete; no new field sync is accepted
   * - a field sync while busy
     - channel estimator specification, Field sync acceptance
   * - an event and a write of 1 to its ``IRQ_STATUS`` bit
     - an event sets its bit on the ``s_axi_aclk`` edge two or three ``clk`` cycles after the
       ``clk`` edge that takes its field sync (``START``, ``RESTART``, ``OVERRUN``) or accepts its
       last tap (``DONE``, ``OVERFLOW``); a clearing write whose handshake is on that edge leaves
       the bit set
   * - core reset during a ``REF_DATA`` access
     - the access answers OKAY if and only if it was done (the write is in the memory, or the
       read data is the bin's); otherwise SLVERR with no effect, and read data that is undefined;
       a write is never partly done
   * - AXI reset during a transfer
     - the transfer is abandoned with no response; a ``REF_DATA`` write that reached the core
       completes there
   * - core reset during the tap stream
     - ``tap_valid`` falls; the estimate is lost; the next estimate starts from a new field sync
   * - ``MBIST_CTRL.START`` while ``CTRL.ENABLE`` or ``STATUS.BUSY`` is set, a test runs or the
       core is in reset
     - the start is refused and ``MBIST_STATUS.REFUSED`` is set
   * - a field sync or a ``REF_DATA`` access while a memory test runs
     - the field sync is ignored; the access answers SLVERR with no effect
   * - ``CTRL.ENABLE`` set while a memory test runs
     - the test completes; field syncs are accepted once it has ended
   * - core reset during a memory test
     - the test stops; ``MBIST_FAIL`` and every field of ``MBIST_STATUS`` but ``REFUSED`` read 0;
       the tested memories hold undefined words

Firmware sequence
~~~~~~~~~~~~~~~~~

1. Clear ``CTRL.ENABLE`` and wait for ``STATUS.BUSY`` to read 0.
2. Write the masks and load the reference for them.
3. Write the other settings, with ``AVG.SHIFT`` 0 for the first field to start a new average.
4. Set ``IRQ_ENABLE`` and ``CTRL.ENABLE``.

The reference is the regularized inverse ``R[k] = conj(P[k]) / (|P[k]|^2 + lambda)`` of the
spectrum ``P`` of the masked field sync template, scaled so that
``rsh(Y * R, REF_SHIFT)`` leaves a unit channel near 2048, and rounded to 16 bits.
