Release 1.1
===========

Release 1.1 is commit f6b08fd, a layout revision of release 1.0 with the RTL and the locked
limits unchanged.
It adds 36 groups of spare cells, puts every signal pin on the edge that it faces and on a track
of its layer, routes the abstract in a chip-level trial, and states the latency exactly, which the
testbench now checks.

A clean clone of that commit, with an empty build folder, ran ``make signoff``: synthesis,
floorplan, grid, placement with scan chains and spares, clock tree, routing, the post-route
repair, GDS, views, the whole sign-off run with the kit's extra DRC rules, the hand-off folder and
the project's own checks, now with the spare check, equivalence of the repaired netlist and the
chip trial.
It ended ``signoff: sign-off run and own checks passed`` after 21.1 minutes on the machine's 15
cores.
``signoff run signoff/chest.toml --release`` then passed in the same checkout in 8.3 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        30 of 30 items passed, 77 s
   PASS  mutants      2 of 2 items passed, 330 s
   PASS  ir           2 of 2 items passed, 370 s
   PASS  drc          3 of 3 items passed, 494 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=29.15 period_ns=8.51 setup_slack_ns=0.76089 hold_slack_ns=0.13168 ...
   SIGNOFF PASS chest: 31 passed; not applicable: frozen, levels, faults

An earlier clean clone of the same commit, made outside the workspace, gave the same verdicts and
figures in 21.9 and 8.4 minutes, with the lock check not applicable there because it found no
locked files beside the clone.

Nothing is pending: the project has no pending list, and no check failed.
The figures were recorded in ``runs/signoff.csv`` (commit cd728a8) by a whole sign-off run with
``--record`` on the same layout, built in the working checkout at commit b0d944a, which also
rebuilt ``views/``; the release commit after it adds only the equivalence target.
The clean runs' ``record`` and ``rebuilt`` checks held both.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (1bd8003)
     - Release 1.1 (f6b08fd)
   * - Synthesized cells
     - 28,976
     - 28,976, and 432 spare cells with 144 ties
   * - Placed instances, without fill and macros
     - 36,904
     - 37,563
   * - Utilization over the L, synthesized and placed
     - 52.4% and 58.0%
     - 52.4% and 58.4%
   * - Setup slack, func, slow
     - +0.914 ns
     - +0.761 ns
   * - Hold slack, func and shift, fast
     - +0.152 ns
     - +0.132 ns
   * - Hold buffers in the final layout, and those of the repair stage
     - 2,006, 641
     - 1,922, 678
   * - Power in the virus window
     - 28.33 mW (clock 5.09, sequential 12.95, combinational 4.83, macros 5.45)
     - 29.15 mW (clock 5.53, sequential 13.31, combinational 4.87, macros 5.45)
   * - Static drop at 1.25 times, VDD and VSS
     - 4.62 and 6.11 mV
     - 5.01 and 5.87 mV
   * - Skew over every sink, slow / typical / fast
     - 0.419 / 0.276 / 0.204 ns
     - 0.411 / 0.258 / 0.189 ns
   * - Clock slew, worst pin, slow
     - 0.208 ns
     - 0.179 ns
   * - Clock tree sinks, ``clk`` (13 SRAMs among them) and ``s_axi_aclk``
     - 4,290 and 202
     - 4,354 and 210
   * - Mutants caught, all and control
     - 27 of 30, 15 of 20
     - 28 of 30, 15 of 20
   * - Latency of the workload run
     - 25,405 cycles, bounded
     - 25,405 cycles, checked exactly
   * - Run time, ``make signoff`` and ``--release``
     - 20.1 and 7.4 minutes
     - 21.1 and 8.3 minutes

Routing overflow, router markers, DRC (main and extra rules), LVS, antennas and parasitics are
clean in both.
Coverage stays at 99.82% of lines and 98.91% of branches, the die at 3,053,018 um2, and the cell
area moves from 587,956 to 596,606 um2.

Spares
------

The 36 groups hold 432 spare cells, 1.5% of the synthesized cells, and 144 tie cells, and take
9,080 um2 (floorplan document, Spare cells).
The picture shows them over the placed cells (grey, darker where denser) and the macros (blue),
with the notch in dark grey: per-bin unit red, butterfly lane blue, sequencer orange, register file
and AXI slave purple, tap output green, capture cyan and address generator brown.

.. image:: ../doc/spares.png

``make check-spares`` on the final layout:

.. code-block:: text

   check_floorplan: 36 spare groups, 432 spare cells with 72 flip-flops, 4 groups on s_axi_aclk
   check_floorplan: PASS (0 faults)

``make check-floorplan-fault``, which leaves the A input of ``spare_bin_0_nor0`` open in a copy of
the placement, fails as it must, in CI too:

.. code-block:: text

   check_floorplan: FAIL spare_bin_0_nor0 A is not tied by a tie cell of spare_bin_0
   check_floorplan: FAIL (1 faults)

The 72 spare flip-flops add 64 ``clk`` and 8 ``s_axi_aclk`` sinks and 12 clock buffers.
They draw 0.34 mW in the virus window, all of it clock pin power since they hold 0, and the
clock tree, with its 12 more buffers, draws 0.44 mW more, which together make the 0.82 mW of
added power.
The spares, the placed netlist and the repaired netlist are proved equal to the RTL by the
equivalence job (``make equivalence equivalence-final``), and the scan shift of all eight chains
(7 x 611 and 202 flip-flops, spares in none) and the four-state reset run pass.

Setup
-----

The first whole run of the new layout, with the post-route stage's setup margin still at 0.70 ns,
read +0.680 ns at the slow corner:

.. code-block:: text

   setup/func/slow_1p08V_125C  0.68042 ns, u_bin.blended[8]$_DFFE_PP_/Q to u_bin.first_right[10]$_DFF_P_/D

The stage itself read +0.953 ns on its nominal extraction.
On that path an ``sg13g2_a221oi_1`` drives 63 fF with a 1.3 ns slew at the slow corner, and the 12%
of capacitance that sign-off adds there costs it 0.3 ns, twice the gap seen in release 1.0.
The path also carries a 0.62 ns hold delay cell behind its start flip-flop, placed by the route
stage's hold repair for a short path from the same flip-flop.
With the stage's setup margin raised to 0.95 ns (commit 5a409ac) sign-off reads +0.761 ns on the
same path, within the record's 2% of the period of release 1.0's +0.914 ns, and hold is unchanged.

Hold is 20 ps lower than in release 1.0 but keeps the 0.10 ns target.
Its worst path, ``u_sequencer.status_drops[12]`` to ``u_regs.set_sigma2[12]``, crosses from
``clk`` to ``s_axi_aclk``, as in release 1.0.

Metal fill margin
-----------------

The integration notes' fill margin was measured again on this layout, with the hand-off SPEF's
capacitance raised by a further 10% (1.232 times nominal at the slow corner, 0.968 at the fast
one) and the sign-off constraints, through the hand-off timing script:

.. code-block:: text

   slow, +10%:  clk setup 0.397 ns   (0.698 ns on the hand-off SPEF)
   fast, +10%:  s_axi_aclk hold 0.153 ns, clk hold 0.155 ns   (0.132 and 0.154 ns)

Setup loses 0.3 ns for 10% of wire capacitance, as in release 1.0, so the sign-off's 0.761 ns
keeps 0.55 ns under a fill that adds about 7%.

Pins
----

The tap pins end on the notch's edges and every pin's centre line is a track of its layer; the
floorplan document (Pins) gives the rule, and ``runs/08_chip_trial.rst`` the chip trial that
needed it.
``make check-abstract`` and ``make check-floorplan`` fail on release 1.0's views and placed layout
(88 and 44 findings, every tap pin 0.5 um short) and pass on release 1.1's:

.. code-block:: text

   check_abstract: 199 signal pins end on their edges in the layout and the abstract, with holes open to them, 10 feed points, nothing in the notch or on the chip's layers: pass

Not run or not checked
----------------------

- The kit's density rules were not run, since the block has no metal fill, and the release run
  leaves the extra DRC rules out at this size; the ``make signoff`` run before it ran them clean.
- The spares have not yet served a metal-only change, so no fix has been routed to one.
- The chip trial's routed layout was checked by the router and the project's script, not by the
  kit's DRC deck.
