Revision 1.2: capture-start interrupt in metal
==============================================

Revision 1.2 adds ``IRQ_STATUS.START``, ``IRQ_ENABLE[4]`` and version 2 in ``ID`` to release 1.1
as a metal-only change (channel estimator specification, Revision 1.2).
Release 1.1's RTL, testbench, constraints, flow scripts and ``signoff/chest.toml`` are unchanged.
The RTL and testbench change is ``eco/start_irq.patch``, which ``make start-irq-source`` applies
to a copy under ``build/start_irq/source``, failing on any offset or fuzz.
``flow/start_irq.tcl`` reads release 1.1's repaired database, wires 29 spare cells and one spare
tie into the logic, joins the four new flip-flops to their chains, routes the touched nets again
and writes the revision's database, DEF and netlist.
The revision is signed off by ``signoff/chest_start_irq.toml``, which includes the same locked
limits and holds cells added, removed, moved and resized at 0.

Release 1.2 is commit fe4ced4.
A clean clone of that commit, beside the locked limits and with an empty build folder, ran
``make signoff``: release 1.1's whole flow, sign-off run and own checks, then the revision's
patched copy, synthesis, spare wiring, GDS and views, its sign-off run and its own checks.
It ended ``signoff: sign-off runs and own checks of release 1.1 and revision 1.2 passed`` after
51.4 minutes, with ``SIGNOFF PASS chest: 31 passed`` and ``SIGNOFF PASS chest_start_irq: 32
passed``.
``signoff run signoff/chest_start_irq.toml --release`` then passed in the same clone with
nothing pending, ``SIGNOFF PASS chest_start_irq: 32 passed``, in 10.3 minutes (the release bars
leave the kit's extra DRC rules out above 10,000 cells).
The revision's figures were first recorded in ``runs/signoff.csv`` by a whole run with
``--record`` on the working checkout at commit fdd2734, whose layout the clean run rebuilt bit for
bit, and the clean run's ``record`` check held them.
A last whole run with ``--record`` in the clean clone (SIGNOFF PASS, 31 passed, 23.7 minutes)
wrote the same 16 figures again, so ``runs/signoff.csv`` is unchanged.

Release 1.1 rebuilt
-------------------

The revision starts from release 1.1's database as make rebuilds it at eight threads.
In a new checkout the rebuilt synthesized netlist, routed DEF and repaired DEF have the same MD5
sums as those of the clean clone of commit f6b08fd that signed off release 1.1:

.. code-block:: text

   0713d286174506cf6dce5dbcca6fad8e  build/eco/chest.eco.def
   8a4895b40fdcde1763b7caf6a7224b67  build/route/chest.routed.def
   252adfa346644ec0f38dc398e204df18  build/synth/chest.synth.v

The revision's stage is repeatable too: run twice, it wrote the same DEF and netlist.
``make signoff`` still runs release 1.1's configuration and its own checks first, unchanged.

The change
----------

The patch widens the sequencer's event stretch from four events to five, with the capture start
as bit 4, and widens ``irq_status``, ``irq_enable`` and ``irq_clear`` in the register file to five
bits, with ``ID`` reading ``{16'd2, LANES}``.
Synthesis of the patched copy gives 29,043 cells by sign-off's count, 67 more than release 1.1's
28,976, but that netlist only serves equivalence and sign-off's ``equiv`` check: the layout
keeps release 1.1's cells.

The stage finds every net that it taps from a named register of release 1.1 and checks the cells
that it walks through, so a different netlist stops it rather than wiring the wrong net.
It takes the write select of ``IRQ_STATUS`` and the strobe from the clear of event 3, the read
decodes of ``IRQ_STATUS`` and ``IRQ_ENABLE`` from the read multiplexer, the load select of the
enable bits from their next state, the ``ID`` decode from bit 16's read value, the capture start
from the settings snapshot and each reset from a register that it clears.
Where a signal has several buffered copies, each pin takes the nearest copy with room for a load.
Each gate is the free spare of its kind nearest the nets that it taps, and the four flip-flops
come from the sequencer group nearest release 1.1's stretch registers and from the AXI group
nearest the status and enable registers.

The first stretch stage takes the capture start directly, because the start is already low in
core reset, and the second is (start or first stage) and not reset, which is how synthesis maps
the other four stretches.
Bit 4 of ``IRQ_STATUS`` is ``(event or (bit and not clear)) and not reset``, with the clear built
from the existing write select, the strobe and write data bit 4, and ``IRQ_ENABLE[4]`` loads on
the other enable bits' load select, which is also high in reset, so its merged data is forced
low in reset.
The read-back ORs both bits into read data bit 4 with their read decodes, ``irq`` gains bit 4's
term beside the term of events 2 and 3, bit 16 of the ``ID`` value loses the ``ID`` decode to a
spare's high tie, and bit 17 gains it.
Every spare flip-flop's ``RESET_B`` moves from its low tie to its group's high tie.

The stage wrote this mapping (``build/start_irq/layout/spare_mapping.csv``); the nets tapped are
release 1.1's, and the wire is the routed length of the spare's output net.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare
     - Group
     - Nets of release 1.1 tapped or driven
     - Wire (um)
   * - ``start_delayed``
     - ``spare_sequencer_1_flop0``
     - ``spare_sequencer_1``
     - ``SCD`` chain 0 (``u_sequencer.mask1_start[0]``), ``D`` capture start (``net5873``), ``SCE`` scan enable (``net1454``)
     - 32.2
   * - ``start_level``
     - ``spare_sequencer_1_flop1``
     - ``spare_sequencer_1``
     - ``SCE`` scan enable (``net1454``), drives ``u_sequencer.mask0_start[2]/SCD``
     - 26.6
   * - ``irq_status_4``
     - ``spare_axi_2_flop1``
     - ``spare_axi_2``
     - ``SCD`` chain 7 (``u_regs.set_mask1_start[4]``), ``SCE`` scan enable (``net2102``)
     - 246.6
   * - ``irq_enable_4``
     - ``spare_axi_2_flop0``
     - ``spare_axi_2``
     - ``SCE`` scan enable (``net2102``), drives ``u_regs.set_mask0_start[5]/SCD``
     - 316.4
   * - ``start_any_n``
     - ``spare_sequencer_1_nor1``
     - ``spare_sequencer_1``
     - ``A`` capture start (``net9863``)
     - 10.1
   * - ``start_level_next``
     - ``spare_sequencer_1_nor0``
     - ``spare_sequencer_1``
     - ``B`` core reset (``net9624``)
     - 13.1
   * - ``start_crossing_1``
     - ``spare_sequencer_1_buf0``
     - ``spare_sequencer_1``
     - only nets of the change
     - 47.3
   * - ``start_crossing_2``
     - ``spare_axi_2_inv0``
     - ``spare_axi_2``
     - only nets of the change
     - 11.5
   * - ``start_crossing_3``
     - ``spare_axi_2_inv1``
     - ``spare_axi_2``
     - only nets of the change
     - 22.3
   * - ``start_crossing_4``
     - ``spare_axi_2_buf0``
     - ``spare_axi_2``
     - only nets of the change
     - 65.5
   * - ``start_crossing_5``
     - ``spare_sequencer_1_inv1``
     - ``spare_sequencer_1``
     - only nets of the change
     - 7.3
   * - ``start_crossing_6``
     - ``spare_sequencer_1_inv0``
     - ``spare_sequencer_1``
     - only nets of the change
     - 76.7
   * - ``start_crossing_7``
     - ``spare_capture_0_buf0``
     - ``spare_capture_0``
     - only nets of the change
     - 138.0
   * - ``status_write_data_n``
     - ``spare_axi_1_nand1``
     - ``spare_axi_1``
     - ``A`` IRQ_STATUS write select (``_01872_``), ``B`` write data bit 4 (``net6605``)
     - 2.7
   * - ``status_write_data``
     - ``spare_axi_1_inv0``
     - ``spare_axi_1``
     - only nets of the change
     - 13.3
   * - ``status_keep``
     - ``spare_axi_1_nand0``
     - ``spare_axi_1``
     - ``B`` strobe 0 (``net6611``)
     - 168.7
   * - ``status_next_n``
     - ``spare_axi_2_aoi0``
     - ``spare_axi_2``
     - only nets of the change
     - 8.2
   * - ``status_next``
     - ``spare_axi_2_nor0``
     - ``spare_axi_2``
     - ``A`` AXI reset (``net9921``)
     - 11.9
   * - ``enable_merged``
     - ``spare_axi_2_mux0``
     - ``spare_axi_2``
     - ``A1`` write data bit 4 (``net6605``), ``S`` strobe 0 (``net6611``)
     - 119.2
   * - ``enable_merged_n``
     - ``spare_sequencer_0_inv1``
     - ``spare_sequencer_0``
     - only nets of the change
     - 5.2
   * - ``enable_cleared``
     - ``spare_sequencer_0_nor0``
     - ``spare_sequencer_0``
     - ``B`` AXI reset (``net4097``)
     - 12.4
   * - ``enable_next``
     - ``spare_sequencer_0_mux0``
     - ``spare_sequencer_0``
     - ``S`` IRQ_ENABLE load select (``_02036_``)
     - 141.3
   * - ``read_status_n``
     - ``spare_axi_1_aoi0``
     - ``spare_axi_1``
     - ``A1`` IRQ_STATUS read decode (``_00804_``), ``B1`` read value bit 4 (``_00960_``)
     - 161.7
   * - ``read_enable_n``
     - ``spare_axi_2_nand0``
     - ``spare_axi_2``
     - ``A`` IRQ_ENABLE read decode (``_00797_``)
     - 8.6
   * - ``read_value_4``
     - ``spare_axi_2_nand1``
     - ``spare_axi_2``
     - drives ``_25445_/A1``
     - 225.1
   * - ``irq_events_high``
     - ``spare_axi_3_inv0``
     - ``spare_axi_3``
     - ``A`` irq term of events 2 and 3 (``_24971_``)
     - 9.2
   * - ``irq_events_n``
     - ``spare_axi_3_aoi0``
     - ``spare_axi_3``
     - drives ``_49454_/A2``
     - 103.4
   * - ``read_value_16_tie``
     - ``spare_axi_1_tiehi0``
     - ``spare_axi_1``
     - drives ``_25554_/D``
     - 65.8
   * - ``read_value_17_n``
     - ``spare_axi_1_inv1``
     - ``spare_axi_1``
     - ``A`` read value bit 17 (``_01080_``)
     - 137.9
   * - ``read_value_17``
     - ``spare_axi_3_nand0``
     - ``spare_axi_3``
     - ``B`` inverse of the ID decode (``_00773_``), drives ``_25563_/A1``
     - 185.4

The four flip-flops joined their chains in front of their nearest chain member in the same
domain: the stretch pair in front of ``u_sequencer.mask0_start[2]`` in chain 0, now 613
flip-flops long, and the status and enable bits in front of ``u_regs.set_mask0_start[5]`` in
chain 7, now 204.
``make start-irq-scan-shift`` shifts 96 bits through all eight chains of the revision's netlist.

Routing
-------

The stage starts the router's incremental mode before the edits, removes the wires of the 65
nets whose pins changed, and lets the router route them around every other wire.
Two tie nets lost all their loads, so their guides are cleared too.
Global routing had no overflow, and detailed routing ended with 0 markers and 0 antenna
violations.
The whole stage takes about 5 seconds.
Signal wire grows by 3,213 um, from 2,480,923 um to 2,484,136 um (0.13%).
Sign-off's ``frozen`` check counts 0 cells added, removed, moved or resized and 66 nets
rerouted, one more than the stage touched, and keeps the base layers, pins, pin order, outline
and clock tree.

``make start-irq-masks`` compares the two GDS files layer by layer:

.. code-block:: text

   compare_gds_layers: compared 112415 and 112415 placed instances, 0 added and 0 removed
   compare_gds_layers: compared 362 and 362 child cells, 0 differ, in 11.6 s
   compare_gds_layers: PASS, 9 layers differ and none is outside the allowed set, in 32.3 s

The nine are Metal1 to Metal5 and Via1 to Via4 (integration notes, Revision 1.2, gives the shape
counts).
``make start-irq-masks-fault`` adds one TopMetal1 box to a copy of release 1.1's GDS, and the
comparison fails naming TopMetal1 (126/0), as it must.

The crossing's hold
-------------------

The path from the stretch's output, on ``clk``, to ``IRQ_STATUS[4]``, on ``s_axi_aclk``, carries
0.35 ns of hold uncertainty (design review R17).
The stage adds spare buffers and inverter pairs along the line from the stretch to the status
bit and times every new path at the fast corner in both modes before routing.
With two buffers and two inverter pairs a first sign-off run of the timing and layout checks
(commit 086ac49) read 0.1105 ns on that path, the worst hold of the layout, against 0.147 ns in
the stage's own extraction:

.. code-block:: text

   spare_sequencer_1_flop1/Q (sg13g2_sdfrbpq_1)     0.1426    0.7917 v
   spare_sequencer_1_buf0/X (sg13g2_buf_4)          0.0516    0.8433 v
   spare_axi_2_inv0/Y (sg13g2_inv_1)                0.0219    0.8652 ^
   spare_axi_2_inv1/Y (sg13g2_inv_1)                0.0237    0.8889 v
   spare_axi_2_buf0/X (sg13g2_buf_4)                0.0473    0.9362 v
   spare_sequencer_1_inv1/Y (sg13g2_inv_1)          0.0210    0.9573 ^
   spare_sequencer_1_inv0/Y (sg13g2_inv_1)          0.0323    0.9896 v
   spare_axi_2_aoi0/Y (sg13g2_a21oi_1)              0.0331    1.0227 ^
   spare_axi_2_nor0/Y (sg13g2_nor2_1)               0.0238    1.0465 v
   spare_axi_2_flop1/D (sg13g2_sdfrbpq_1)           0.0003    1.0468 v
                              0.3500    1.0293   inter-clock uncertainty
                                        0.1105   slack (MET)

That met the 0.10 ns margin by 10 ps, while sign-off reads this path 0.04 ns lower than the
stage.
A third buffer, ``spare_capture_0_buf0`` (the nearest free buffer, 130 um off the line), raised
it to 0.167 ns on the hand-off parasitics, and the layout's worst hold went back to release
1.1's own path, ``u_sequencer.status_drops[12]`` to ``u_regs.set_sigma2[12]``, at 0.1314 ns
against 0.1317 ns in release 1.1.
The seven delay cells add about 0.25 ns.

New paths
---------

Slack of every new path, setup at the slow corner and hold at the fast one, before routing on
placement estimates (``make start-irq-paths``) and after it on the hand-off parasitics, which
scale capacitance as sign-off does (``make start-irq-paths-routed``).
Shift mode gives the same hold figures; its setup figures are at 50 ns.

.. list-table::
   :header-rows: 1

   * - Path
     - Setup, placed
     - Hold, placed
     - Setup, routed
     - Hold, routed
     - Hold, routed, shift
   * - capture start into the first stretch stage
     - +3.930
     - +0.367
     - +4.013
     - +0.435
     - +0.435
   * - stretch, into the second stage
     - +2.877
     - +0.259
     - +3.004
     - +0.256
     - +0.256
   * - crossing, stretch to ``IRQ_STATUS[4]``
     - +5.727
     - +0.281
     - +5.755
     - +0.167
     - +0.167
   * - every path into ``IRQ_STATUS[4]``
     - +4.919
     - +0.281
     - +4.736
     - +0.167
     - +0.167
   * - every path into ``IRQ_ENABLE[4]``
     - +4.763
     - +0.439
     - +4.631
     - +0.394
     - +0.394
   * - read-back into read data bit 4
     - +2.788
     - +0.724
     - +3.045
     - +0.522
     - +0.522
   * - ``ID`` into read data bit 16
     - +3.255
     - +0.643
     - +3.211
     - +0.523
     - +0.523
   * - ``ID`` into read data bit 17
     - +3.099
     - +0.687
     - +3.242
     - +0.506
     - +0.507
   * - bit 4 into ``irq``
     - +14.276
     - +0.584
     - +14.258
     - +0.512
     - +0.512
   * - scan input of ``spare_sequencer_1_flop0``
     - +7.418
     - +0.188
     - +7.414
     - +0.188
     - +0.188
   * - scan input of ``spare_sequencer_1_flop1``
     - +7.532
     - +0.187
     - +7.532
     - +0.184
     - +0.184
   * - scan input of ``spare_axi_2_flop1``
     - +15.622
     - +0.220
     - +15.607
     - +0.213
     - +0.213
   * - scan input of ``spare_axi_2_flop0``
     - +15.516
     - +0.258
     - +15.536
     - +0.240
     - +0.240
   * - scan input of ``u_sequencer.mask0_start[2]``
     - +7.532
     - +0.188
     - +7.529
     - +0.186
     - +0.186
   * - scan input of ``u_regs.set_mask0_start[5]``
     - +15.416
     - +0.287
     - +15.458
     - +0.256
     - +0.256

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (f6b08fd)
     - Revision 1.2
   * - Setup slack, func, slow
     - +0.761 ns
     - +0.760 ns
   * - Hold slack, func and shift, fast
     - +0.132 ns
     - +0.131 ns, the same path; the change's crossing +0.167 ns
   * - Skew over every sink, slow / typical / fast
     - 0.411 / 0.258 / 0.189 ns
     - 0.411 / 0.258 / 0.189 ns
   * - Power in the virus window
     - 29.15 mW (clock 5.54, sequential 13.31, combinational 4.85, macros 5.45)
     - 29.15 mW (clock 5.55, sequential 13.31, combinational 4.85, macros 5.45)
   * - Static drop at 1.25 times, VDD and VSS
     - 5.01 and 5.87 mV
     - 5.01 and 5.87 mV
   * - Cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - Nets rerouted
     -
     - 66 by sign-off's count; the stage touched 65
   * - Signal wire
     - 2,470,761 um (sign-off)
     - 2,473,968 um (sign-off), +3,207 um
   * - Masks changed
     -
     - 9: Metal1 to Metal5 and Via1 to Via4
   * - Spare cells in use and left
     - 0 of 432
     - 29 and one tie in use, 403 left
   * - Scan chains
     - 7 x 611 and 202
     - 613, 6 x 611 and 204
   * - Bench runs, coverage, mutants
     - 11; 99.82% and 98.91%; 28 of 30 and 15 of 20
     - 12; 99.82% and 98.91%; 28 of 30 and 15 of 20
   * - Run time
     - ``make signoff`` 21.1 minutes
     - stage about 5 seconds; ``make signoff`` of both 51.4 minutes

Sign-off
--------

The revision's sign-off run in the clean clone, shortened:

.. code-block:: text

   signoff 1.6d: chest_start_irq (block, ihp-sg13g2); logs in build/signoff/chest_start_irq
   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 1 s
   PASS  bench        16 of 16 items passed, 40 s
   PASS  slack        30 of 30 items passed, 97 s
   PASS  equiv        6 of 6 items passed, 137 s
   PASS  frozen       5 of 5 items passed, 230 s
   PASS  gatesim      24 of 24 items passed, 374 s
   PASS  mutants      2 of 2 items passed, 388 s
   PASS  ir           2 of 2 items passed, 471 s
   PASS  rtl          7 of 7 items passed, 594 s
           note: not a full proof: 413 of 15923 compare points rest on 20000 random cycles (u_bin.dot[10], ...)
   PASS  lvs          12 of 12 items passed, 613 s
   PASS  drc          3 of 3 items passed, 1313 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=29.153 period_ns=8.51 setup_slack_ns=0.76037 hold_slack_ns=0.13144 ...
   SIGNOFF PASS chest_start_irq: 32 passed; not applicable: levels, faults

.. image:: 09_start_irq_spares_zoom.png

The picture (``make start-irq-spare-map``) shows the part of the layout that holds the change,
from 530 to 850 um east and 40 to 310 um north: the spare groups in their unit's colour with a
yellow ring where cells are in use, each used cell marked, and the placed cells in grey.
``runs/09_start_irq_spares.png`` shows the whole die.

Checks of the revision
----------------------

The revision runs release 1.1's own checks on its own files: skew and clock slew, nothing on
TopMetal2 or in the notch, equivalence with the patched RTL, the abstract, the hand-off
constraints, the drop map, the four-state run, the chip-level trial and its covered-pin variant,
and ``make rules`` with the patched testbench, now eleven runs with ``start_irq``.
Release 1.1's spare check and scan shift would fail on the revision (design review R19), so the
revision runs the full floorplan check with the list of spares in use and the new chain lengths
(``make start-irq-check-spares``), and the scan shift with those lengths.
``make start-irq-spare-fault`` leaves the first spare in use off the list and
``make start-irq-chain-fault`` lengthens chain 0 in the list, and the check fails on each:

.. code-block:: text

   check_floorplan: FAIL spare_sequencer_1_flop0 D is not tied by a tie cell of spare_sequencer_1
   check_floorplan: FAIL spare_sequencer_1_flop0 Q is not open
   start-irq-spare-fault: the check failed on spare_sequencer_1_flop0, left off the list, as it must
   check_floorplan: FAIL chain 0 holds 613 flip-flops, not 614 as build/start_irq/check-faults/chains.txt gives
   start-irq-chain-fault: the check failed on the wrong length of chain 0, as it must

``make start-irq-reset-query`` finds no register with an asynchronous reset in either netlist:
the revision holds 4,483 registers with ``RESET_B`` on a high tie and 68 spare flip-flops held in
reset by a low tie, release 1.1 4,479 and 72.
``make start-irq-reset-query-fault`` puts the AXI domain's synchronized reset on the ``RESET_B``
of the ``irq`` register in a copy of the netlist, and the query fails on it:

.. code-block:: text

   check_async_resets: FAIL u_regs.irq$_DFF_P_, reset by u_axi_reset_sync.u_sync.synchronized_value$_DFF_P_ (sg13g2_sdfrbpq_1), feeds the output irq
   start-irq-reset-query-fault: the query failed on irq, as it must

``make start-irq-source`` fails when the patch does not apply exactly.
In a scratch clone, a changed line inside a hunk of ``rtl/chest_regs.sv`` and, separately, one
added line at its top each stopped it:

.. code-block:: text

   1 out of 7 hunks FAILED -- saving rejects to file rtl/chest_regs.sv.rej
   start-irq: eco/start_irq.patch does not apply cleanly to release 1.1's files
   Hunk #6 succeeded at 149 (offset 1 line).
   start-irq: eco/start_irq.patch does not apply cleanly to release 1.1's files

On the patched RTL the testbench passes its 12 runs, coverage stays at 99.82% of lines and
98.91% of branches, and the mutant check catches 28 of 30 and 15 of 20, release 1.1's rates.
The seven survivors are release 1.1's, and every mutant drawn in the new logic was caught.
The bench also passed on the synthesized and final netlists from random starts (``gatesim``).

Open and unchecked
------------------

- Two faults of the new logic pass the testbench: the stretch's first stage without its reset,
  and a capture start that ignores the core reset. Neither changes a port, because the stretch
  is held in reset in the cycle that matters and the specification lets ``START`` read either
  value when the core reset rises in the cycle after a capture start. Equivalence with the
  patched RTL covers both.
- The capture-unit spare group gave one buffer to the crossing, since it was the nearest free
  buffer; the capture unit keeps 47 of its 48 spare cells.
- The register file's groups are the most used: one ``a21oi`` and three ``nand2`` and
  inverters are left there for the next change.
- Sign-off's ``rtl`` check still leaves 413 compare points of ``u_bin.dot`` to random simulation;
  the project's equivalence job proves them.
- The kit's density rules were not run, as for release 1.1 (no metal fill).
