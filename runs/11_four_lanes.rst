Release 1.4: the four-lane derivative
=====================================

Release 1.4 adds a second configuration of the block, ``LANES = 4``, built from the same RTL with
eight RM_IHPSG13_1P_256x64_c2_bm_bist working banks, an outline of its own and its own hand-off
views under ``views/l4/``.
Its taps leave 10,045 cycles after the last field-sync symbol in the workload run, against
25,405 at one lane.
``make CONFIG=l4 ...`` builds it (``design_l4.json``, ``signoff/chest_l4.toml``, ``build/l4``),
and ``make signoff`` now signs off the mainline and then the derivative.

RTL and function
----------------

``LANES`` comes from the define ``CHEST_LANES``, which each design description sets (1 for the
mainline, 4 for the derivative) for the RTL and the testbench alike.
At four lanes the address generator issues eight points a cycle, the crossbar steers whole
64-bit words for the transforms and one half word for the capture, the per-bin passes and the
tap output, and ``rtl/l4/chest_bank_ram.sv`` is the 256x64 wrapper: bit mask and macro controls
on the free-running clock, one clock gate per half word on the write data and read registers.
At ``LANES = 1`` the synthesized netlist is byte-identical to release 1.3's, and
``make equivalence-release`` proves the mainline's RTL equal to release 1.3's netlist,
synthesized afresh from commit 00e264e (it fails against release 1.1's, as it must), so the
mainline's layout did not move (its repaired DEF is compared in the release's clean run, ``runs/README.rst``).

``python3 model/check_mapping.py`` checks every stage and cycle of the four-lane mapping and
passes:

.. code-block:: text

   check_mapping: PASS, 10 stages x 128 cycles, four whole words in four banks in every cycle,
   5120 butterflies with the one-lane twiddles, 1024 points on their own bank, address and half

It fails on its two planted mappings (``--fault stage3-b5``: 128 faults, first at stage 3
cycle 0 with words 0, 4, 16 and 20 in banks 0, 1, 1 and 2; ``--fault position-bank``: 5,120
faults), and the model tests run all three.

The twelve testbench runs pass at four lanes with bit-exact taps on the locked cases, on the RTL
and both netlists, and the workload run checks the latency exactly in 3 of 3 estimates.
The eleven rule runs pass with ``ID`` 0x0002_0004 in every log, all eight rule faults are caught
at four lanes (``mutant06`` fires ``bank_read_used`` and the crossbar's ``bank_single_access``),
and the start_irq run compiled without the define reads 0x0002_0001 and fails, as it must.

.. list-table::
   :header-rows: 1

   * - Latency, workload run
     - LANES = 1
     - LANES = 4
   * - transform
     - 5,193 cycles
     - 1,353 cycles
   * - last sync symbol to last tap
     - 25,405 cycles
     - 10,045 cycles

Size
----

The first synthesis gave 58,329 cells and 6,674 registers (1,996,010 um2 with the macros)
against the plan's 54,000.
Each unit synthesized alone:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - lane, with its twiddle table, each of four
     - 6,354 (5,193 and 1,161)
     - about 6,700
   * - crossbar
     - 12,454
     - part of the rest
   * - per-bin unit, with its four average memories
     - 13,323
     - unchanged from the mainline
   * - bank wrappers, with their macros
     - 8 x 167
     -
   * - tap output, capture, address generation, sequencer
     - 1,347, 499, 848, 700
     -
   * - reference port, registers, AXI slave
     - 329, 930, 167
     -

The crossbar for eight points and 64-bit words is the difference, and the specification now
gives about 58,000 cells.

Floorplan and first global routes
---------------------------------

The floorplan document's Four-lane derivative section derives the outline: 3,119.52 x
1,527.12 um at 52.8% over the L, the width set by two banks facing the spine from the west arm
with a 197.76 um channel between them, channels sized from a bank's 148 bus nets, and openings
aligned through both rows below the spine.
The first global route after placement (the placement stage's layer adjustments) went through
seven layouts:

.. list-table::
   :header-rows: 1

   * - Layout
     - Overflow (tracks)
     - Where
   * - first floorplan, upper band 384 um
     - 14,507
     - upper band, which drew half the logic, its channel and a 20 um gap at the notch
   * - upper band cut to 98 um, spine 422 um above the waist
     - 66
     - mouth of the lower channel at the inner corner
   * - lower channel moved west of the corner
     - 512
     - that channel, which now carried the per-bin band's nets too
   * - openings aligned through both lower rows, 80 um and 109 um
     - 279
     - the 80 um opening
   * - both lower openings 197.76 um
     - 480
     - west arm: the 20 um gap at the notch and the upper channel
   * - west arm with an 80 um gap and the wide channel at the notch
     - 1,436
     - the 80 um gap, on the way to the crossbar in the middle of the spine
   * - wide channel between the west arm's banks, 80 um passage at the notch
     - 149, all within the raw capacity, tightest gcell 102%
     - spread, no channel mouth or corner above 102%

A placement density of 0.50 instead of 0.60 (721 tracks) and routability-driven placement (no
change) were tried on the last layout and dropped.
The routing stage's global route had no overflow in either pass, and detailed routing ended with
no violation.

Timing and clock
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, clk (slow)
     - Hold, clk (fast)
   * - placement (scan, gates, OCV, uncertainty)
     - +0.884 ns, no failing endpoint
     - not repaired yet
   * - clock tree
     - +0.833 ns
     - +0.150 ns
   * - repair stage, sign-off
     - +0.789 ns (func; shift +23.154 ns)
     - +0.149 ns (fast, both modes)

The first tree, built with the mainline's settings, read 0.556 ns of skew at the slow corner on
extracted parasitics, with an SRAM clock pin earliest (``u_buf1_bank0.u_sram/A_CLK`` at 1.780 ns
against a mean of 2.190 ns).
The SRAM clock pins came out of the tree about 0.35 ns before the mean register.
The clock stage now buffers each SRAM clock pin that the tree reaches more than 0.10 ns before
the mean register (a setting of the derivative alone), which put 35 buffers in front of 12
SRAMs:

.. code-block:: text

   cts: u_buf0_bank1.u_sram/A_CLK at 2.079 ns after 3 buffers, registers at 2.084 ns
   cts: u_buf1_bank3.u_sram/A_CLK at 2.087 ns after 0 buffers, registers at 2.084 ns
   skew: func slow clk, 6623 sinks (13 SRAMs), insertion 2.121 to 2.356 ns, mean 2.234, skew 0.235 ns pass
   skew: func slow both clocks, skew 0.321 ns pass
   skew: func typ both clocks, skew 0.261 ns pass
   skew: func fast both clocks, skew 0.211 ns pass

The shift mode reads the same.
Of the 56 gated subtrees the gates' clock pins arrive between 0.950 ns (the per-bin unit's, 2,074
registers) and 1.886 ns at the slow corner, and every gated register between 2.126 and 2.326 ns.
The bank wrappers' half-word groups each hold 32 registers (for example buffer 1 bank 3: read
data 2.242 to 2.265 and 2.250 to 2.287 ns).

Power and drop
--------------

The sign-off power run of the same window as the mainline's (the two back-to-back estimates of
the workload run, here 163,363 to 339,801 ns) reads 63.35 mW: clock 8.94, flip-flops 21.87,
logic 13.42 and macros 19.12 mW.
The window is 2.5 times shorter than at one lane for the same work, and the eight working banks
(2.35 to 2.39 mW each) are accessed in every cycle of a transform.
``make CONFIG=l4 power-groups`` gives the table by register group without a baseline, since the
derivative has no earlier release:

.. list-table::
   :header-rows: 1

   * - Group
     - Flip-flops
     - Clock on
     - mW
   * - lanes
     - 2,020
     - 52.2%
     - 8.99
   * - per-bin unit
     - 2,070
     - 32.9%
     - 5.24
   * - bank wrappers
     - 1,152
     - 33.4%
     - 3.92
   * - crossbar
     - 187
     - 73.9%
     - 0.87
   * - address generation
     - 186
     - 80.0%
     - 0.80
   * - sequencer
     - 247
     - 21.5%
     - 0.26
   * - reference port
     - 154
     - 9.5%
     - 0.10
   * - spares
     - 148
     - 100%
     - 0.71

The 56 gates stop 58.5% of all flip-flop clock edges and 61.6% of the gated groups' edges; the
clock tree of 1,459 cells draws 8.77 mW.

Release 1.3's three south and two west feed points gave 12.10 mV (``VDD``) and 11.97 mV
(``VSS``) at 1.25 times the window power, over the drop map's hot-spot level of 12 mV, at the
south arm's east end.
Four south points and one west point give the drop below, with no hot spot (floorplan document,
Four-lane derivative).

.. list-table::
   :header-rows: 1

   * - Rail
     - Sign-off drop at 63.35 mW
     - At 1.25 times (``make CONFIG=l4 ir-map``)
     - Limit
   * - ``VDD``
     - 6.34 mV (0.53%)
     - 7.93 mV
     - 24 mV
   * - ``VSS``
     - 6.67 mV (0.56%)
     - 8.33 mV
     - 24 mV

The worst spot of both rails lies in the west arm's spine beside lane 2, about 460 um west and
560 um north of the inner corner, below the hot-spot level.

Sign-off
--------

``signoff run signoff/chest_l4.toml --record`` on the working build wrote the derivative's 16
figures into ``runs/signoff.csv`` (37.3 minutes):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 292 s
   PASS  drc          3 of 3 items passed, 2228 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_latency_cycles=10045 synth_cells=58316 die_area_um2=4.7639e+06 power_mw=63.347
     setup_slack_ns=0.7889 hold_slack_ns=0.1494
   SIGNOFF PASS chest_l4: 30 passed; not applicable: frozen, levels, faults, record

Mutants: 30 of 30 and 15 of 20 in control logic; coverage 99.83% of lines and 98.93% of
branches.
The first whole run before it failed only ``rebuilt`` (no committed views yet) and ``record``
(no rows yet).
Every own check of the derivative passed on that layout: skew and clock slew, top metal, spares,
final equivalence, the hand-off folder and its constraint comparison, the chip trial of the
abstract (199 nets, 0 markers) and its covered-pin fault, the scan shift of all eight chains,
the four-state run, the rule runs, the reset query and its fault, the power table and its
faults, the gate check (56 gates, 6,083 gated flip-flops) and its faults, and the SRAM branch
paths (+0.929 ns setup, +0.281 ns hold).
A clean clone of commit e2c5d66 then ran ``make signoff`` for both configurations: SIGNOFF PASS
on ``signoff/chest.toml`` and on ``signoff/chest_l4.toml`` (31 passed each, ``record`` within
2%), and every own check of each, ``make equivalence-release`` included, in 68.2 minutes.
There the mainline's synthesized netlist and repaired DEF had the same MD5 sums as release
1.3's (c49d3079 and 15e5dc5f), and the derivative's repaired DEF the same as the recorded build's
(6bd52f36).
``signoff run --release`` passed on both with nothing pending (9.1 and 16.2 minutes), and
``--record`` renewed the mainline's rows in the same clone.

``doc/l4/layout.png`` is the routed layout and ``doc/l4/ir_map.png`` the drop map.

Failed or unchecked
-------------------

- The derivative's configuration has no power goal: release 1.3's 25.5 mW is the one-lane
  design's, and four lanes draw 63.35 mW in the shorter window.
- Sign-off's ``rtl`` check leaves 1,017 of 23,520 compare points of the derivative to random
  simulation; the project's equivalence job proves the synthesized, placed and final netlists.
- The chip trial's layout was not run through the kit's DRC deck, as for the mainline.
- ``LANES = 2`` is neither built nor checked.
- The plan puts each bank's read register within 100 um of its pins, and nothing checks it.
  Measured afterwards on the repaired layouts (a session of the layout tool over each ``A_DOUT`` net), the
  farthest load of a bank's read data pins lies 116 to 208 um from its pin in the derivative
  (buffer 1 bank 0 farthest) and 72 to 183 um in the mainline, whose layout is release 1.3's.
  The placer keeps the 64 read registers of a 784 um pin edge in a cluster rather than along the
  edge; the macro read paths still meet setup with the block's margin. No fix was made.
  These distances are wrong: they are those of the direct loads, which are repair buffers. Release
  1.5's read register check, run on release 1.4's routed layouts, puts the registers themselves
  264 to 1,598 um from their pins in the derivative and 70 to 1,404 um in the mainline (13 of 13
  and 12 of 13 memories over 100 um); ``runs/12_production_test.rst`` has the fix.
