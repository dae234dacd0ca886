Release 1.5: production test
============================

Release 1.5 makes both configurations testable in production.
A memory test (``chest_mbist``) runs March C- on every word and bit of the 13 SRAMs through their
functional ports, and the project's own stuck-at generator (``atpg/``) writes scan patterns for
the logic and measures their coverage.
Both configurations were laid out again on their frozen outlines, pins, grids and feed points.
Release 1.5 is commit c77d8af.
Its clean-clone run (section Release run) rebuilt both layouts byte for byte as the working build
had them, so the figures below hold for the release.

Memory test
-----------

The controller broadcasts one request to every memory, and each wrapper takes it ahead of its
own gates and pin registers, so the clock gates, the mask and the read flags follow the test
(design review, R27).
Each wrapper compares its read register with the expected word three cycles after the read and
registers the result beside the macro.
The specification's Memory test section has the algorithm, the groups and the registers.

The first groups (four banks at a time in the mainline) were sized from the macros' access
energy alone.
A power run of each group's window (``make mbist-power``: the group run alone on the final
netlist, its window dumped and its power taken by the layout tool and by OpenROAD on the typical
parasitics) read 31 to 34 mW in the mainline, against a virus power of 23.97 mW.
About 10 mW of it was the per-bin unit's 2,100 flip-flops, whose gate the test held open because
the average banks' pin registers live there.
The average banks, their pin registers and their read registers now have a gate of their own,
which the controller opens only for the start and while an average bank's group runs, and the
mainline tests two banks, the reference or one average bank at a time.

OpenROAD gives an idle clocked ``sg13g2_sdfrbpq_1`` about twice the layout tool's power (4.9
against 2.4 uW), and the sign-off virus power is OpenROAD's, so the check takes the larger of
the two engines' figures, with each member macro counted at its Liberty access energy.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Groups
     - Test time
     - Heaviest group
     - Judged power
     - Virus power
   * - mainline, four banks a group (first RTL)
     - 4
     - 30,727 cycles
     - buffer 1 banks
     - 33.79 mW (layout tool 31.55)
     - 23.97 mW
   * - mainline
     - 9
     - 61,447 cycles, 522.9 us
     - reference
     - 17.39 mW
     - 24.77 mW
   * - derivative
     - 3
     - 18,439 cycles, 156.9 us
     - reference and average banks
     - 45.44 mW
     - 64.68 mW

The check reads the virus power from the sign-off report of the same layout, and falls back to
release 1.4's figure (23.97 and 63.35 mW) when there is none, as for the first row.

Fault runs
~~~~~~~~~~

``make mbist-faults`` forces every pin net of all 13 macros to 0 and to 1, one at a time, with
the test limited to that macro, and plants a stuck cell, a coupling fault and an address fault in
each macro kind's array, every read gate held shut (R27) and the mask nets held at 1 (R29).
Each run must report the right memory, and where the fault decides it the exact element, word
and lowest failing bit.
A forced value equal to a pin's tie is no fault and is not run.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Runs
     - Detected
     - Missed, undetectable by design
     - Tied, not run
     - Time (8 at a time)
   * - mainline
     - 4,165
     - 2,944
     - 1,221
     - 1,655
     - 20.4 minutes
   * - derivative
     - 6,485
     - 4,736
     - 1,749
     - 1,919
     - 21.1 minutes

The missed faults are the ``A_BIST_*`` pins held at 1 while ``A_BIST_EN`` is low (1,181 and
1,693), ``A_DLY`` at 0, which changes only timing, ``A_MEN`` and ``A_REN`` at 1, ``A_WEN`` at 1 where
a read drives ``A_BM`` low, and the derivative's tied address bit 7 at 1, which moves every
access into an upper half that works alike.
Both full sets ran again on the release's RTL in its clean clone and gave the figures above
(1,223 s and 1,264 s at 8 at a time).

Mutants
~~~~~~~

Sign-off's mutant check catches 26 of 30 and 14 of 20 in the derivative, and 24 of 30 and 14 of
20 in the mainline, where 26 of 30 are needed.
Three of the mainline's survivors change only the lowest failing bit that a failure reports, and
one control survivor never records the first failure: a fault-free memory never fails, and the
sign-off bench may not reach inside the design to plant a fault.
``make mbist-mutants`` applies each of these as a patch and runs 26 fault runs on it; each is
caught, and the unpatched RTL passes the same runs.
The three other survivors change only power (the average gate held open), add reads that no
output uses, or put one write into a working bank after reset that every estimate overwrites;
``make rules-faults`` already catches the last two by their rule assertions.
Three attempts went at the report's survivors with the sign-off bench.
The ``mbist`` run reads ``MBIST_STATUS`` and ``MBIST_FAIL`` after every test, at reset, after
refused starts and after a core reset in a test, which catches the controller's and the
comparators' other mutants of the draw but not a report that only a failing memory fills.
It then goes at a running test through every port: ``REF_DATA`` reads and writes (SLVERR, no
effect), a field sync (ignored), a second start (refused) and an AXI reset (the test runs on).
As the specification requires, none of them reaches a memory, so a fault-free run never fails.
Last, the fault runs plant the memory faults that the report needs, and catch all four, but
they stand outside the sign-off bench, which may not reach inside the design, and do not count.
Survivors 9 and 14 are of the kinds that sign-off sets aside by rule (reads that no output
uses, a power-saving enable); its analysis set aside one such control mutant in the
derivative's draw but did not decide these two in the mainline's.
The row stands in ``tb/pending`` with 24 of 30 and these causes, and the release went on.

Stuck-at patterns
-----------------

The generator reads the final netlist and the kit's Liberty, collapses the stuck-at faults on
every cell pin, simulates random patterns three-valued, 64 at a time, searches the rest with its
own SAT solver and proves a fault redundant only with ``test_mode`` and ``scan_en`` free, each
proof confirmed by z3 (R31).
Scan-path and clock-tree faults are judged by fault simulation of the chain flush.
A fault on a macro pin net counts as detected only where the fault runs above report it.
A fault whose site a tie cell holds at the stuck value (the ``RESET_B`` pins of flip-flops
without a reset, which every scan flip-flop of the kit has, and the tied macro pins) leaves the
netlist as it is and is left out of the universe; the report gives the fault coverage with those
counted as undetected as well.

The first engine could not reach 95% of fault coverage in either configuration: 4,465 and 6,650
``RESET_B`` faults held by their ties, 1,655 and 1,919 tied macro pins and the spare cells were all
proved redundant, 6.1% and 5.0% of the faults.
Its flush also traced the shift's constants through the whole netlist and took 43 minutes on the
derivative; it now follows only the inputs that hold each constant (57 s and 146 s on 8 threads).
The ``A_BIST_*`` pins reach a macro only while ``A_BIST_EN`` is 1, as the kit's model shows, so the
engine observes each pin through that selection and proves the 1,181 and 1,693 faults that the
memory test cannot see redundant.

Runs of ``make atpg`` in the release's clean clone, on the final netlists (``build/final/chest.v``
and ``build/l4/final/chest.v``), each with the credit file of its configuration's full fault runs:

.. list-table::
   :header-rows: 1

   * - Collapsed faults
     - Mainline
     - Derivative
   * - detected by capture
     - 124,934
     - 256,882
   * - detected by the flush
     - 35,439
     - 51,633
   * - credited by the memory test
     - 3,029
     - 5,025
   * - macro pin faults the memory test misses
     - 40
     - 56
   * - redundant, proved and confirmed by z3
     - 3,035
     - 5,486
   * - undetected
     - 1,793
     - 2,728
   * - aborted
     - 0
     - 0
   * - fault list
     - 168,270
     - 321,810
   * - tied, left out
     - 8,425
     - 12,394
   * - test coverage (at least 98%)
     - 98.89%
     - 99.12%
   * - fault coverage (at least 95%)
     - 97.11%
     - 97.43%
   * - without the memory test's credit
     - 97.06% and 95.31%
     - 97.53% and 95.87%
   * - with the tied faults counted as undetected
     - 94.09% and 92.48%
     - 95.38% and 93.82%
   * - patterns
     - 1,703
     - 2,322
   * - test time at 20 MHz over the longest chain
     - 55.7 ms
     - 112.3 ms

Most undetected faults are scan enable pins of flip-flops whose data input is a macro's output,
unknown in capture, so neither the capture nor the flush sees them.
``make atpg-validate`` passed on both configurations' patterns in the clean clone: the first 32
patterns through the real chains with no mismatch, 64 of 64 planted detected faults mismatching,
a stuck ``scan_en`` buffer failing both flushes, and the three bad inputs failing.
The working build's runs had given the same figures.
``make atpg-test`` passes: 21 unit tests and 15 circuit checks, among them a hand-written circuit
with the expected class of every fault, a circuit with a tied and a free ``A_BIST_EN``, and bad
inputs that must fail.

Layout
------

Cells and utilization
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Mainline, release 1.4
     - Mainline, release 1.5
     - Derivative, release 1.4
     - Derivative, release 1.5
   * - Synthesized cells, with the 13 macros
     - 28,208
     - 31,704
     - 58,329
     - 62,675
   * - Synthesized cell area, macros aside
     - 444,461 um2
     - 491,696 um2
     - 817,064 um2
     - 872,153 um2
   * - Utilization over the frozen L at the floorplan
     - 52.7%
     - 54.6%
     - 52.8%
     - 54.3%

The release 1.5 columns come from the synthesis reports and floorplan logs of the clean-clone
run (below), and the release 1.4 columns from the same reports in a clean clone of e2c5d66.
The test logic takes 47,200 um2 in the mainline, over the plan's 35,000 um2 (R30), and 55,100 um2
in the derivative.
At its first synthesis, with four banks a group, it took 39,400 um2 in the mainline, about half of
it the 13 comparators with their lowest-bit trees, and 57,700 um2 in the derivative; the average
banks' own gate and the nine groups of the mainline added the rest.
Both floorplans keep their released outlines under the new 56% ceiling, and the pin order files
equal release 1.1's and 1.4's.

Read registers
~~~~~~~~~~~~~~

``make read-registers-final`` failed on release 1.4's routed layouts, as it must: the registers
stood 70 to 1,404 um (mainline) and 264 to 1,598 um (derivative) from their pins, the placer
having pulled them toward the logic that they feed.
With the registers fixed in front of their pins and each comparator held in a region along
them, the farthest read register is 19.8 um from its pin and the farthest comparator cell
64.9 um (mainline) and 65.7 um (derivative), measured on the release's routed layouts.
Setup margins held (below).

Routing
~~~~~~~

The mainline's routing stage overflowed at the south arm's east edge with the memory test's
netlist (4 tracks in 3 gcells, under the per-bin unit's multipliers), and a 12 um strip along
that edge now takes no cells; it then routed with no overflow.
In the derivative the tree builder moved two read gates of buffer 1's banks 1.9 mm from the
scan_en buffers placed for them, and sign-off's electrical check failed on 2.7 ns of slew at
their ``SCE`` pins and 320 fF on two enable buffers.
Each clock gate is now moved to the middle of its registers before the placement repair, the
clock stage repairs with the test controls free, and the derivative's placement repair puts
repeaters every 1,200 um (800 um overflowed 2 gcells in the routing stage's global route).

.. list-table::
   :header-rows: 1

   * - Global route
     - Mainline
     - Derivative
   * - Placement stage, tracks over the reduced capacity
     - 146 (release 1.4: 1,211)
     - 1,233 (release 1.4: 149)
   * - Routing stage
     - no overflow
     - no overflow
   * - Detailed routing
     - 0 violations
     - 0 violations

The derivative's placement-stage figure rose with the fixed read registers, which narrow the
openings below the spine; the routing stage's global route, which keeps more of each layer, has
no overflow.

Timing, skew and power
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Mainline, release 1.4
     - Mainline, release 1.5
     - Derivative, release 1.4
     - Derivative, release 1.5
   * - Setup, slow corner, after the repair stage
     - +0.987 ns
     - +0.920 ns
     - +0.789 ns
     - +0.658 ns
   * - Hold, fast corner, both modes
     - +0.144 ns
     - +0.151 ns
     - +0.149 ns
     - +0.151 ns
   * - Skew over every sink, slow / typical / fast
     - 0.537 / 0.337 / 0.213 ns
     - 0.276 / 0.184 / 0.140 ns
     - 0.321 / 0.261 / 0.211 ns
     - 0.344 / 0.230 / 0.157 ns
   * - Power in the virus window
     - 23.97 mW
     - 24.77 mW
     - 63.35 mW
     - 64.68 mW
   * - Drop at 1.25 times that power, VDD / VSS
     - 4.34 / 4.74 mV
     - 4.59 / 5.95 mV
     - 7.93 / 8.33 mV
     - 8.08 / 8.21 mV
   * - Sign-off verdict
     - SIGNOFF PASS (release)
     - SIGNOFF OPEN, 30 passed, mutants pending; ``--release`` fails on mutants
     - SIGNOFF PASS (release)
     - SIGNOFF PASS, 31 passed; ``--release`` passed

.. code-block:: text

   PASS  power        4 of 4 items passed, 357 s
   PASS  ir           2 of 2 items passed, 432 s
   OPEN  mutants      1 of 2 items passed, 509 s
   PASS  drc          3 of 3 items passed, 1268 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN chest (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, faults

   PASS  mutants      2 of 2 items passed, 601 s
   PASS  drc          3 of 3 items passed, 2730 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS chest_l4: 31 passed; not applicable: frozen, levels, faults

The mainline draws 0.80 mW more in its window, most of it in the clock tree (4.52 against
4.00 mW), which now carries buffers in front of the SRAM clock pins and eleven more gates, and
0.24 mW more in flip-flops; its 25.5 mW goal holds.
The derivative's setup margin fell from +0.789 to +0.658 ns, above the +0.55 ns that the plan
asks after the repair stage.

Skew over every sink with the SRAMs, from ``make skew`` on the extracted parasitics, is the same
in both modes.
The mainline's clock stage now buffers SRAM clock pins that the tree reaches more than 0.10 ns
before the mean register, as the derivative's does, and ``make skew-first-tree`` holds it to
0.45 ns.

Release run
-----------

A clean clone of c77d8af beside the lock ran the two halves of ``make signoff``, each
``make signoff-config`` with every own check: the full fault runs, the generator with their
credit and its validation and, for the mainline, ``make skew-first-tree``.
The derivative's layout was built while the mainline's checks ran, and its sign-off run started
once the mainline's had ended.
Both passed, in 102 minutes for the two (54 for the mainline).
The synthesized netlists, the floorplan, placed and repaired DEFs of both configurations came out
byte for byte as the working build had them (repaired DEFs 5f298339 and ccc7ee44), so the
working build's views, pictures and drop maps stand for the release.
The one file that the run changed in the clone was the mainline's spare list
(``doc/spares.csv``), which ``make handoff`` writes from the routed layout: the committed list
came from an earlier layout, and commit 6e6d170 takes the rebuilt one.
Sign-off's comparison of committed views does not cover that list.

.. list-table::
   :header-rows: 1

   * - Run in the clean clone
     - Mainline
     - Derivative
   * - ``make signoff-config``
     - passed: SIGNOFF OPEN, 30 passed, mutants pending; every own check passed
     - passed: SIGNOFF PASS, 31 passed; every own check passed
   * - ``signoff run --release``
     - SIGNOFF FAIL on mutants alone (30 passed), 11.3 minutes
     - SIGNOFF PASS, 31 passed, 16.6 minutes
   * - ``signoff run --record``
     - SIGNOFF OPEN, 29 passed (the record written, not checked), 21.9 minutes; ``runs/signoff.csv`` unchanged
     - SIGNOFF PASS, 30 passed (the record written, not checked), 55.0 minutes; ``runs/signoff.csv`` unchanged

At a release a pending row no longer excuses a failure, so the mainline's mutant row fails
``--release``; the rest of the mainline's release bars passed.
Above 10,000 cells ``--release`` leaves the kit's extra DRC rules out, and both
``make signoff`` runs had passed them.

What was not run or not met
---------------------------

- The mainline is not signed off: its sign-off mutant check reads 24 of 30 (26 needed) after
  the three attempts above, the row stands in ``tb/pending``, and ``--release`` fails on it.
- The stuck-at figures leave out the tied faults and count the memory test's credit; both
  alternatives are given above. Transition faults are not covered.
- The derivative's placement-stage global route reads 1,233 tracks over the reduced capacity.
- The test logic is larger than the plan's 35,000 um2 (47,200 um2 in the mainline).
