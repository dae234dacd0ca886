Release 1.5.1: the mainline signed off again
============================================

Release 1.5 left the mainline at SIGNOFF OPEN: sign-off's mutant check caught 24 of its 30
drawn mutants, where 26 are needed.
Three survivors (24, 26 and 29) changed only the lowest failing bit that ``MBIST_FAIL`` reports,
which only a failing memory fills, and the sign-off bench had no failing memory.
Release 1.5.1 gives the bench one through the SRAMs' simulation models, and states the stuck-at
figures by the usual definitions.
The RTL, the netlists, the layouts and the mutant draw are release 1.5's.
Release 1.5.1 is commit 14ed02c.

SRAM models with stuck cells
----------------------------

``tb/sram/`` holds a model for each macro kind (256x32, 256x48, 512x64 and 256x64), under the
macro's own name and ports.
Each instantiates the kit's core behavioural model, read from the kit by its path as the kit's
functional view does, and adds an overlay that forces stuck cells on reads.
``+sram_defect=PART:WORD:BIT:VALUE`` (entries separated by commas) plants a cell in every
instance whose path contains ``PART``.
The part reads the same in the RTL and in both netlists: the simulators print the escaped netlist
name ``\u_buf1_bank2.u_sram`` as ``u_buf1_bank2.u_sram``, and sign-off's flattened gate-level
runs as ``u_u_buf1_bank2.u_sram``.
Every overlay variable is set in its declaration (design review, R36), and both sign-off
configurations name the models under ``[[macro]]``, so the bench, the gate-level runs and the
mutant check all use them.

``make sram-model-check`` runs each model beside the kit's view of the same name (a renamed copy
in the build folder) on random accesses: reads, writes, masked writes, write-through reads, idle
cycles and the BIST port with its own clock.
Both start from the same contents, which the bench copies in at time 0, and ``A_DOUT`` is
compared before and after every clock edge.
The table gives the totals over the four kinds from the clean-clone run (Release run, below).

.. list-table::
   :header-rows: 1

   * - Run
     - Start of unset variables
     - Reads
     - Compares
     - Mismatches
   * - zero
     - 0
     - 21,231
     - 160,000
     - 0
   * - ones
     - 1
     - 21,231
     - 160,000
     - 0
   * - random
     - random
     - 21,231
     - 160,000
     - 0
   * - defect, 15 cells planted
     - random
     - 21,231
     - 160,000
     - 0 (every planted cell seen forced)

``make sram-model-fault`` applies three deliberate faults to a copy of the models, and the
check fails on each: a 256x48 that writes bit 0 whatever the mask says (about 5,500 mismatches
in every run), a cell flag without an initial value (8,663 mismatches from the all-ones start and
8,649 from the random one, none from zero) and an overlay that ignores the BIST clock (18,410
mismatches in the defect run).

Defect runs
-----------

Each start of the memory test clears the report and keeps one first failure, so each defect has
a start of its own (design review, R32).
A stuck cell fails the first read that expects the other value: a cell stuck at 1 fails element
1, which reads the solid background upwards, and a cell stuck at 0 fails element 2.
The ``mbist_defect`` test tests each planted memory alone, requires ``MBIST_STATUS`` to show
exactly that memory failed and ``MBIST_FAIL`` to hold the first failure that the March order
gives, and then tests every other memory, which must pass.
It runs no estimate (R34).

.. list-table::
   :header-rows: 1

   * - Run
     - Planted cell
     - ``MBIST_STATUS``
     - ``MBIST_FAIL`` (memory, word, element, bit)
     - Survivor that it catches
   * - ``mbist_defect``, first
     - memory 6 (``u_buf1_bank2``), word 44, bit 0 stuck at 1
     - 0x0040_0002
     - 0x8001_602C (6, 44, 1, 0)
     - 29 (``lowest[2]`` stuck at 1)
   * - ``mbist_defect``, first
     - memory 8 (``u_ref_ram``), word 347, bit 6 stuck at 0
     - 0x0100_0002
     - 0x8602_815B (8, 347, 2, 6)
     - 26 (``index[402]`` stuck at 1)
   * - ``mbist_defect``, second
     - memory 8, word 167, bit 12 stuck at 1
     - 0x0100_0002
     - 0x8C01_80A7 (8, 167, 1, 12)
     - 24 (``found[70]`` stuck at 0), and control mutant 100

In each run the remaining memories then pass (``MBIST_STATUS`` 0x0000_0006, ``MBIST_FAIL`` 0).
The derivative's bench takes the same runs, since its memory 6 is also ``u_buf1_bank2`` and its
reference ``u_ref_ram``, and word 44 lies within the 128 words that its banks test.

Bench
-----

The bench still has twelve runs.
``reset_core`` and ``reset_axi`` share one run, as do ``axi`` and ``start_irq``, each pair one
test after the other with both resets between them; the workload run is unchanged, and so is its
power window (294,077 to 731,941 ns).
The two reset sweeps took 33.5 of release 1.5's 42.3 seconds, so time was found in how the
bench waits.
Its handshake processes waited on levels (``wait (axi_busy)``), which the simulator evaluates
again about three times a cycle whether or not the level changed, and the ``tap_ready`` driver ran
in every cycle even when its mode was fixed.
They now wait on edges and value changes, and the driver sleeps until its mode changes.
On the ``ref_data`` sweep cut to two of its nine release offsets, the simulator executed 14,747
million instructions before, 11,881 million with the driver change and 9,561 million with both
(35% fewer, counted with callgrind).
The ``mbist`` run's second test, which checks a refused start, ``REF_DATA`` accesses and a field
sync during a test, now covers the reference's group alone instead of all 13 memories.
Every check of every run stays.

.. list-table:: Mainline bench runs in the clean-clone sign-off runs (simulator CPU seconds)
   :header-rows: 1

   * - Run
     - Release 1.5 (c77d8af)
     - Release 1.5.1 (14ed02c)
   * - ``workload +activity=full``
     - 0.85
     - 0.58
   * - ``multipath``
     - 0.67
     - 0.73
   * - ``backpressure``
     - 0.64
     - 0.52
   * - ``overrun``
     - 1.05
     - 0.77
   * - ``axi`` and ``start_irq``
     - 0.39 and 0.05
     - 0.30 in one run
   * - ``refmul,saturate``
     - 0.65
     - 0.38
   * - ``reset_core`` and ``reset_axi``
     - 0.73 and 1.27
     - 1.67 in one run
   * - ``reset_both +sweep=ref_data``
     - 18.60
     - 12.28
   * - ``reset_both +sweep=status``
     - 19.65
     - 17.08
   * - ``mbist``
     - 1.68
     - 1.32
   * - ``mbist_defect``, memory 6 and the reference at bit 6
     - not run
     - 0.72
   * - ``mbist_defect``, the reference at bit 12
     - not run
     - 0.58
   * - all runs
     - 46.2
     - 36.9

The runs share the machine with sign-off's other checks, so their times vary by about a fifth
from run to run: on an idle machine the same bench took 33.7 seconds, and with another
sign-off run beside it 40.5.
The derivative's bench took 25.8 seconds in its clean-clone run.

Mutants
-------

Sign-off's mutant check draws the same mutants as in release 1.5, since neither the RTL nor the
seed changed.
The defect runs catch the three lowest-bit survivors and control mutant 100 (the first failure's
condition stuck at 0) in the mainline, and their counterparts 25, 28, 29 and 98 in the
derivative.
No setting of the check was changed (design review, R35).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Drawn over all modules
     - Drawn in control logic
   * - mainline, release 1.5
     - 24 of 30 caught
     - 14 of 20
   * - mainline, release 1.5.1
     - 27 of 30 caught
     - 15 of 20 (one more proved to change no output and redrawn)
   * - derivative, release 1.5
     - 26 of 30
     - 14 of 20
   * - derivative, release 1.5.1
     - 29 of 30
     - 15 of 20 (one more set aside by rule and redrawn)

Every survivor of both lists, with its verdict:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Verdict and reason
   * - mainline 14, derivative 15
     - ``bin_enable || mbist_average`` stuck at 1 (the average banks' clock gate)
     - survives within the bar: the gate stays open, which changes power alone
   * - mainline 9
     - ``u_xbar.read_point[1]`` stuck at 1
     - survives within the bar: adds bank reads that no output uses; a rule assertion catches it
       (``tests/faults/mutant06.patch``)
   * - mainline 19
     - bit 3 of ``u_agu.pipe_valid``'s reset value inverted
     - survives within the bar: one write into a working bank after reset, which every estimate
       overwrites before it reads; a rule assertion catches it (``mutant15.patch``)
   * - mainline 94, derivative 92 (control)
     - ``u_ref_port.memory_read`` also on host writes
     - survives within the bar; ``mutant92.patch``
   * - mainline 98, derivative 96 (control)
     - ``u_bin.read_bank`` stuck at 1
     - survives within the bar; ``mutant95.patch``
   * - mainline 101, derivative 99 (control)
     - ``u_agu.write_stage`` loaded without a valid result
     - survives within the bar; ``mutant97.patch``
   * - mainline 103, derivative 101 (control)
     - ``u_sequencer.estimate_start`` inverted on ``pass != FWD1``
     - survives within the bar; ``mutant98.patch``
   * - mainline 104, derivative 102 (control)
     - ``u_bin.read_now`` stuck at 1
     - survives within the bar; ``mutant99.patch``
   * - mainline 105 (control)
     - ``u_agu.reset`` inverted in a bank's check clock gate enable
     - proved to change no output, and redrawn
   * - derivative 103 (control)
     - ``request_load[1]`` stuck at 1 in a bank's clock gate enable
     - set aside without proof by the check's rule (a RAM's idle pins, unused reads, word order
       or scan mode), and redrawn

The control survivors change logic inside the block that no port shows; ``make rules-faults``
shows a rule assertion catching each (``tests/faults/``).
``make mbist-mutants`` still catches the four failure-report mutants with the project's own
fault runs.

Stuck-at figures
----------------

Release 1.5's report left the faults that a tie cell holds at their stuck value out of both
coverage figures.
Fault coverage now counts every collapsed fault of the list, tied, redundant and macro faults
included, and test coverage all but the tied and redundant ones.
The patterns, the detected faults and the fault list are release 1.5's, byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Mainline
     - Derivative
   * - Collapsed faults (uncollapsed)
     - 176,695 (284,896)
     - 334,204 (541,450)
   * - Detected: capture + flush + memory test credit
     - 163,402 = 124,934 + 35,439 + 3,029
     - 313,540 = 256,882 + 51,633 + 5,025
   * - Macro without credit, redundant, undetected, aborted
     - 40, 3,035, 1,793, 0
     - 56, 5,486, 2,728, 0
   * - Tied
     - 8,425
     - 12,394
   * - Test coverage (without the credit)
     - 98.89% (97.06%)
     - 99.12% (97.53%)
   * - Fault coverage (without the credit)
     - 92.48% (90.76%)
     - 93.82% (92.31%)
   * - Over the untied faults (release 1.5's figure)
     - 97.11%
     - 97.43%
   * - Bound: 1 - (tied + redundant) / all
     - 93.51%
     - 94.65%

The tied faults come from the kit and the design's ties (collapsed groups, each tie's buffer tree
counted with the pins that it holds):

.. list-table::
   :header-rows: 1

   * - Cause
     - Mainline
     - Derivative
   * - ``RESET_B`` of registers without a reset, tied high
     - 5,689
     - 8,248
   * - The 13 macros' tied ``A_BIST_*`` ports
     - 1,194
     - 1,706
   * - Other tied macro pins (``A_BM``, ``A_DLY``, ``A_ADDR``)
     - 461
     - 213
   * - Spare cells
     - 1,080
     - 2,220
   * - Other
     - 1
     - 7

Every scan flip-flop of the kit has ``RESET_B``, so each register without a reset carries a
tied pin: 4,787 in the mainline, one for each chain flip-flop, against the 4,465 that the plan
estimated.
The 95% fault-coverage target is therefore missed in both configurations.
``atpg/misses.txt`` lists the miss with its best figure and bound, and ``make atpg`` prints it as
a listed miss and fails on test coverage under 98% or on any miss that the file does not list
(``make atpg-targets-test`` shows both failures on bad figures lines).

Release run
-----------

A clean clone of 14ed02c beside the lock ran the two halves of ``make signoff``, each
``make signoff-config`` with every own check: the full fault runs, the generator with their
credit and its validation, the SRAM model check and its faults and, for the mainline,
``make skew-first-tree``.
The derivative's layout was built while the mainline's flow ran, and its sign-off run started
once the mainline's had ended.
Both passed, in 122 minutes for the two (70 for the mainline).
The run changed no committed file in the clone.

.. list-table::
   :header-rows: 1

   * - Run in the clean clone
     - Mainline
     - Derivative
   * - ``make signoff-config``
     - SIGNOFF PASS, 31 passed; every own check passed
     - SIGNOFF PASS, 31 passed; every own check passed
   * - ``signoff run --release``
     - SIGNOFF PASS, 31 passed, 10.5 minutes; bench 33.2 s
     - SIGNOFF PASS, 31 passed, 18.9 minutes; bench 23.8 s
   * - ``signoff run --record``
     - SIGNOFF PASS, 30 passed (the record written, not checked), 25.4 minutes; ``runs/signoff.csv`` unchanged
     - SIGNOFF PASS, 30 passed (the record written, not checked), 51.9 minutes; ``runs/signoff.csv`` unchanged

Above 10,000 cells ``--release`` leaves the kit's extra DRC rules out, and both ``make signoff``
runs passed them.
A run with both ``--release`` and ``--record`` is refused (SIGNOFF ERROR: the record must be
written in a run of its own), so each was run alone.
Every figure of both sign-off reports equals release 1.5's clean-clone run but the mutant scores,
the bench time and the derivative's branch coverage (99.32% before, 99.05% now): two ``else``
arms of the sequencer's latency counters (``chest_sequencer.sv`` lines 255 and 260), which
release 1.5's derivative bench reached, are no longer reached, and which change of the bench
lost them was not traced.
The own checks gave release 1.5's figures: memory fault runs 2,944 detected, 1,221 undetectable
by design and 1,655 tied in the mainline (4,165 runs, 1,539 s), and 4,736, 1,749 and 1,919 in the
derivative (6,485 runs, 1,247 s); the stuck-at patterns, detected faults and fault lists are equal
by checksum.

The repaired DEFs, the hand-off views and the GDS of both configurations are release 1.5's.
The GDS files differ only in the dates of their library and structure records (495 and 494 of
them), and KLayout's ``strmcmp`` finds no difference between release 1.5's and release 1.5.1's.

.. list-table:: MD5 of release 1.5's and release 1.5.1's clean-clone builds (equal in every row)
   :header-rows: 1

   * - File
     - Mainline
     - Derivative
   * - repaired DEF (``chest.eco.def``)
     - 5f298339c0f701e3e3e7f0b75829a57e
     - ccc7ee44b393debf9952c7dddbc7d92c
   * - ``chest.lef``
     - d7e93761fe6c79c8a3a0215855f0d0b3
     - fad754312913e89106daa238e9d25093
   * - ``chest_fast.lib``
     - 1369ffaff9105b6ce3e2cd5ab42c28af
     - 5397bc50febe85e63912553f53d7eaf0
   * - ``chest_func_fast.sdc``
     - 2bcfe67c2dead7aaf9cad39df4f13b0c
     - 920b11325aed32fdd0b5c4299927b2ca
   * - ``chest_func_slow.sdc``
     - 7be0ef31af7d419f48b645db60f4e93e
     - 0e3057b1c42c774479406b5ea742add7
   * - ``chest_func_typ.sdc``
     - 2e1d6aec1f900ca8d7b09acb100a720a
     - 5f9ee72a420fce7e1d9f37085014bba2
   * - ``chest_pins.csv``
     - c3a10d06407024d205a8e8486c44c243
     - 42397081a96e352fbe08f8f04d4d1ae9
   * - ``chest_shift_fast.sdc``
     - 0aab3cd409693ac41a2b34dd118aa5dc
     - b5d3c456cccfd6c590c21ac8a9f4a74f
   * - ``chest_shift_slow.sdc``
     - 521931cb2c4190eb784c2db4d2dc27fe
     - f5f06e52dab75b4a30505a635fd735a1
   * - ``chest_shift_typ.sdc``
     - ccce891dae64c5c23567c030eff9d4f9
     - a6b3573ad441556fcbd9f4255cc0efcf
   * - ``chest_slow.lib``
     - 4f8c6779845818370ca4667defda5fab
     - e2222ce501e60a25e0d71c1fe2106156
   * - ``chest_typ.lib``
     - d1c7a32cfbea36f8e8005413ae4d2741
     - 5e1d9f5be4af931b9d56208ef7cc984f
   * - GDS with the library and structure dates zeroed
     - 39f49dac7ec183133578a2f2722bf23a
     - df48ef093dcf5d613cd9ebf6425c1586

What was not run or not met
---------------------------

- Stuck-at fault coverage is 92.48% (mainline) and 93.82% (derivative) against a target of 95%,
  bounded at 93.51% and 94.65% by tied and redundant faults; the miss is listed, not met.
- The SRAM model check runs its starts through the simulator's two-state option, which the
  simulator marks as a trial feature; the bench reads the start back from an unset variable.
- The project's own fault runs (``make mbist-faults``, ``make mbist-mutants``) still plant faults
  by forcing nets inside the kit's model; they do not use the new models.
- Transition faults are not covered, and the other items of the README's open list stand.
