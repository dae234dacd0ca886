Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
Each finding below has the case that failed, its severity, the fix that the specification now
carries (or the reason for none) and the test or run that covers it.
A second review of the plan added findings S1 to S4.
Revision 1.2 was reviewed in the same way against its plan and the design as built, which added
findings R17 to R19, and release 1.3's power recovery added R20 to R23.
The four-lane derivative was reviewed against its plan and the design as built, which added
findings R24 to R26, release 1.5's production test added R27 to R31, and release 1.5.1, which
signs the mainline off again, added R32 to R36, and release 1.5.2 added R37.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The middle PN63 flips in every other field and the reserved and precode symbols are
       unknown, so a reference over all 832 symbols gave false taps near -23 dB and echoes at
       plus and minus 63 symbols.
     - high
     - Two settable masked symbol ranges (``MASK0``, ``MASK1``, by default 578 to 640 and 728 to
       831), with the reference computed from the same masked template.
     - model test on both parities at 25 dB SNR (floor -43.3 to -44.3 dB, no tap kept at plus
       or minus 63); bench run ``multipath`` (both parities, bit-exact)
   * - R2
     - 1,024 reference points of 4 bytes fill the whole 12-bit address space.
     - high
     - Indirect access through ``REF_INDEX`` (incrementing) and ``REF_DATA``; unmapped addresses
       answer DECERR.
     - bench run ``axi`` (all 1,024 bins loaded and read back, every setting, unmapped address)
   * - R3
     - A pre-echo at -32 symbols wraps to point 992 and raised a tail-based noise floor by 15 dB.
     - medium
     - Settable noise window (``NOISE.WIN_START``, ``NOISE.WIN_LOG2``), by default 256 points from
       384.
     - model test: the window mean lies within 1 dB of the mean over all taps away from the
       paths, the echo at 992 is kept, and the old tail window reads 6.9 dB higher. The review's
       own bound (within 1 dB of the echo-free run) is a listed miss, because any echo raises
       the floor through the mask edges (-49.6 against -42.7 dB). Bench run ``multipath``
   * - R4
     - An AXI access in the free cycle replaced the word that the odd bin still needed.
     - high
     - The per-bin unit keeps the whole 64-bit word, and a write affects every word read after
       it completes.
     - bench run ``refmul`` (writes and reads at both phases of the multiply, bit-exact)
   * - R5
     - The next field's forward transform overwrote taps still waiting behind ``tap_ready``.
     - high
     - The forward transform of a waiting capture starts only after the last tap is accepted.
     - bench run ``backpressure`` (next sync early in the tap output, long stall near tap 900)
   * - R6
     - One scaling rule cannot serve the forward transform of the field and that of the cleaned
       response.
     - medium
     - A fixed shift schedule for each transform, saturation with a sticky overflow flag.
     - model test against floating point; bench run ``saturate``
   * - R7
     - A two-entry skid buffer lost taps in flight when ``tap_ready`` fell.
     - medium
     - A credit-based FIFO deeper than the read pipeline.
     - bench run ``backpressure`` (valid and ready assertions in every run)
   * - R8
     - An asynchronous reset assertion reached the other domain, a macro pin or an output between
       clock edges.
     - high
     - Each reset pin passes two plain flip-flops, and every register is reset synchronously
       from them (S1 extends this to the assertion edge), but the two AXI response valids of
       R37, which feed only their own outputs.
     - netlist query for asynchronous resets (``make reset-query`` on the final netlist, which
       accepts exactly those two registers, and ``make reset-query-fault``, which must fail);
       bench runs ``reset_core``, ``reset_axi``
   * - R9
     - A core reset during a reference write could corrupt a reference word.
     - high
     - As R8: the SRAM pins change only on clock edges.
     - bench run ``reset_core`` (reset during reference writes, read-back of all bins)
   * - R10
     - The core saw the AXI side leave reset before it could take an interrupt event.
     - medium
     - Each domain reads the other's internal reset as a timed signal.
     - bench run ``reset_axi`` (overrun in each of the six core cycles after the release)
   * - R11
     - A second capture overwrote a capture still waiting for its transform.
     - high
     - A field sync while buffer 0 holds a waiting capture is dropped, counted and reported.
     - bench run ``overrun``
   * - R12
     - The macro rows did not fit the first outline.
     - high
     - The outline is derived from the macro rows with 80 um channels, in the floorplan document.
     - floorplan run with all 13 macros placed; floorplan check in CI (52.9% over the L)
   * - R13
     - IR drop judged on power averaged over the whole run, reference load included, understates
       the peak.
     - high
     - The workload run prints ``FIGURE virus_start_ns`` and ``FIGURE virus_end_ns`` around its
       two estimates, and the power window uses them.
     - bench run ``workload``; first whole sign-off run: 26.58 mW in the window against 23.75 mW
       over the whole run, and 4.97 mV of static drop
   * - R14
     - Sign-off's skew figure leaves out the macros' clock pins.
     - high
     - The project's own skew script measures every sink, macros included, at each corner and mode.
     - ``make skew`` on the routed layout: 0.422 ns at the slow corner over 4,290 sinks with the
       13 SRAMs, seen to fail on a layout with no tree
   * - R15
     - 40 um channels between macros failed global routing on this kit.
     - medium
     - 80 um channels, rows on the core edges and back to back.
     - global route of the routed layout: no overflow once the average and buffer 1 rows got a
       seam of eight rows between them
   * - R16
     - The cell limit is twice the estimate.
     - medium, not adopted
     - The limit is a ceiling on the synthesized size; the size is held by the choice of
       ``LANES`` and the count is reported.
     - first synthesis counts in ``runs/``
   * - S1
     - A reset that is asserted asynchronously reaches the D logic of synchronously reset flops,
       so a core reset just before a clock edge can write a reference word at a mixed address.
     - high
     - Both edges of every internal reset are synchronous (two plain flip-flops on each pin),
       and each domain reads the other's internal reset.
     - bench run ``reset_core`` (reset during reference writes at every phase)
   * - S2
     - The two clock ports had no allowed arrival offset, so hold between the domains was closed
       on 50 ps alone.
     - high
     - The chip must deliver both clocks within 0.3 ns of each other, and the constraints add
       0.3 ns to the setup and hold uncertainty between the two clocks.
     - timing in both modes at both corners
   * - S3
     - Field syncs were accepted before the reference was loaded and while it was changed.
     - high
     - ``CTRL.ENABLE`` resets to 0, field syncs are accepted only while it is set, and the
       firmware sequence loads the reference with it clear.
     - bench runs ``overrun`` (sync ignored while clear) and ``axi``
   * - S4
     - A new field sync during an interrupted capture was dropped, so the old capture was
       completed from the new field's symbols.
     - high
     - A field sync during a capture discards it and restarts at symbol 0; the discard is counted
       and reported.
     - bench run ``overrun`` (restart after 300 symbols, taps equal to the new field's)
   * - R17
     - The new crossing from the event stretch in the sequencer's spares to the ``START`` bit in
       the AXI spares, about two gates and 100 um, arrives about 0.24 ns after the clock at the
       fast corner against 0.35 ns of hold uncertainty between the clocks, in both modes. The
       capture start, taken ahead of the settings snapshot's hold buffers, is as short, and a
       metal-only change cannot add a repair buffer.
     - high
     - About 0.2 ns of delay on each such path from spare buffers and inverter pairs, counted
       among the spares that the change uses and timed at the fast corner in both modes before
       routing. The crossing got three buffers and two inverter pairs, about 0.25 ns, and holds
       +0.167 ns. The capture start, tapped on its buffer tree beside the stretch, holds
       +0.435 ns without added delay.
     - sign-off hold at the fast corner in both modes on revision 1.2's configuration at release
       1.2 (commit fe4ced4), with the slack of each new path listed in ``runs/09_start_irq.rst``
   * - R18
     - A capture starts in cycle c and the core's internal reset is set from cycle c+1. The reset
       clears the stretch at the end of c+1, so ``START`` is set only when that edge is an
       ``s_axi_aclk`` edge, in one phase of two, although the capture did start and sampled the
       settings. The other four events behave the same.
     - medium
     - None in the logic, since the loss matches that of the other events. The interface
       specification states that such a reset may lose ``START`` and that the capture did start
       and sampled the settings.
     - bench run ``start_irq`` (core reset asserted in each cycle around a capture start, at both
       ``s_axi_aclk`` phases), on the RTL and on both netlists since release 1.3
   * - R19
     - Release 1.1's own checks fail on the revision's layout: the spare check wants every spare
       input tied and every output open, and the scan shift takes release 1.1's chain lengths
       (7 x 611 and 202). The floorplan check's chain tracer would also stop at a wired spare,
       but it reads release 1.1's placement, which the revision does not change.
     - medium
     - The change's script writes the spares that it used and the new chain lengths. The revision
       runs the spare check on the untouched groups and the scan shift with the new lengths,
       while release 1.1's checks stay as they are and pass on its own database.
     - at release 1.2 (commit fe4ced4): the revision's spare check and scan shift with the new
       lengths, and the spare check seen to fail on a used spare left off the list, all in its
       ``make signoff``; release 1.3 is a new layout whose spares are all unused again
   * - R20
     - The eight address registers of one bank sit behind one gate cell of drive 1. The tree
       builder leaves a clock net of ten registers or fewer without a tree, so the gate drives
       about 24 fF of clock pins and wire, near 0.16 ns of slew, and nine or ten sinks would break
       the kit's fanout limit of 8.
     - high
     - No gate drives more than eight sinks directly. The clock tree stage puts leaf buffers of
       eight registers at most behind every gate that the tree builder leaves bare. On release
       1.3's layout the builder gave each of the 37 gates a buffer of its own, so none was left
       bare. The skew check lists every gated subtree.
     - sign-off ``clocks`` and ``electrical``; ``make skew`` (gated subtrees per corner);
       ``make gate-check``, which fails on a flip-flop or more than eight loads on a gate's output
   * - R21
     - A gate that synthesis infers has its test input tied off, because scan replacement wires
       the test inputs of flip-flops only. The capture start is low in shift, so the chain behind
       such a gate breaks, while sign-off's ``rtl`` and ``equiv`` and the equivalence job hold
       ``scan_en`` low and pass.
     - high
     - Every gate is instantiated in the RTL through ``chest_clock_gate`` with its test input on
       ``scan_en``, and synthesis keeps the gate cell barred, so it infers none. A netlist check
       after scan insertion follows every gate's test input back to ``scan_en`` through buffers
       and inverter pairs and fails on any other driver.
     - ``make gate-check`` (37 gates on ``scan_en``) and ``make gate-check-fault``, which must fail
       on a gate whose test input is tied low; ``make scan-shift`` over all eight chains; all in
       CI and ``make signoff``
   * - R22
     - The bank wrappers load their enable, write and read pins in every cycle so that they fall
       after an access. Gated with the access, the write pin would stay high until the next access
       and the macro would rewrite the same word in every idle cycle, about 3.9 mW a macro at full
       rate. The data does not change, so the testbench passes.
     - high
     - Only the address, write data and read data registers are gated. The control registers of
       the bank wrappers and of the reference port, and the new read-complete flip-flops, stay on
       the free-running clock.
     - the power of each macro instance against release 1.1's in ``runs/10_power.rst`` (every bank
       macro within 0.5%); ``make gate-check``, which traces each macro's enable, write and read
       pins to a register on the free-running clock independently of the testbench, and its fault
       target, which moves one bank's enable register behind a gate and must fail
   * - R23
     - The plan counted on the macro enables and on empty butterfly slots, but the macros already
       enable only on an access and the single lane has no empty slot. Registers counted as quiet
       include counters and a pipeline of group counts that load in every cycle. Without the bank
       wrappers the cut is about 2.3 mW, to near 26.8 mW.
     - medium
     - The two empty levers are dropped. Each group is sized from the enables in the RTL and the
       activity of release 1.1's power run, and its gain is estimated before it is added (the
       specification's Register clock gates section).
     - the per-group table before and after, with the share of clock edges stopped, in
       ``runs/10_power.rst`` (``make power-groups``)
   * - R24
     - Release 1.3 reaches 0.537 ns of skew at the slow corner with a macro clock pin as the
       earliest sink. In the derivative one gate for a bank's whole 64-bit write data or read
       register would drive 64 flip-flops over 763 um of pin edge instead of 32 over 395 um,
       about one more buffer level (near 0.1 ns) in 16 groups, while the trunk grows with the
       larger die, so the 0.6 ns bound would break.
     - high
     - One gate per half word on the write data and read registers, so each group matches
       release 1.3's and a one-point access clocks only its own half. The clock stage puts
       buffers in front of every SRAM clock pin that the tree reaches more than 0.10 ns before
       the mean register, and the first tree aims at 0.45 ns at the slow corner.
     - ``make CONFIG=l4 skew`` at every corner in both modes, with every gated subtree and macro
       pin listed. The first tree with the mainline's settings read 0.556 ns at the slow corner,
       with ``u_buf1_bank0.u_sram/A_CLK`` earliest at 1.780 ns against a mean of 2.190 ns. With
       35 buffers in front of 12 SRAM clock pins the repaired layout reads 0.235, 0.176 and
       0.169 ns at the slow, typical and fast corners, and 0.321 ns at the slow corner with
       ``s_axi_aclk``, in both modes
   * - R25
     - ``make rules`` and ``make rules-faults`` compiled the RTL and the testbench with no define,
       so for the derivative both took ``LANES = 1``, ``ID`` read 0x0002_0001 as the testbench
       expected, and all eleven rule runs passed without running the four-lane crossbar, word
       mapping, bit-mask writes or half-word reads.
     - medium
     - Every own check takes ``LANES`` from its configuration's design description through one
       make variable that reaches the RTL and the testbench alike, and make stops if the design
       description's RTL and bench defines differ. Every testbench run prints the ``ID`` that it
       reads, and a rule run of the derivative fails unless that is 0x0002_0004.
     - ``make CONFIG=l4 rules``: all eleven runs pass, each with ID 0x0002_0004 in its log.
       ``make CONFIG=l4 rules-define-fault``: the ``start_irq`` run compiled without the define
       reads ID 0x0002_0001 and fails, as it must. Both run in CI
   * - R26
     - At the mainline's proportions a box of 4.8 mm2 is about 2,510 by 1,915 um, so the west arm
       is about 1,505 um wide, where two 256x64 banks with their channel need 1,649 um. Only three
       of the eight banks face the spine, and five buses (about 690 nets) cross another macro row,
       where the mainline's first placement already overflowed 1,886 gcell edges with 150
       crossing nets.
     - medium
     - The width comes from the banks that must face the spine: two in the west arm and three in
       the south arm, for a die of 3,119.52 x 1,527.12 um. A channel that buses cross is sized
       from the bus's 148 nets and 2.5 tracks per um (108.96 um for one bus, 197.76 um for two),
       and the openings below the spine are aligned through both rows that they cross (floorplan
       document, Four-lane derivative).
     - the placement stage's global route (``make CONFIG=l4 place``) on seven layouts in turn.
       The kept layout leaves 149 tracks over the reduced capacity on 143 edges, each within its
       full capacity, with the tightest area (102%) in the west arm's spine. The routing stage's
       global route has no overflow, and detailed routing ends with no violations
   * - R27
     - A multiplexer ahead of the pin registers does not reach most of them: the bank wrappers'
       address and data registers sit behind gates enabled by the functional read and write,
       the reference port's pin gate opens only on a bin read or a host access, the
       derivative's read registers load on a flag that follows the functional read, and the
       average memories run on the per-bin unit's gate. With the function idle, every test
       access would use the last functional address and data, and the derivative's test could
       pass without reading a word.
     - high
     - The controller drives each memory's request inputs (read, write of each half, address,
       data) ahead of the wrapper's logic, so gates, mask and read flags follow the test. The
       average banks and their pin and read registers have a gate of their own. Each wrapper
       compares its read register with the expected word on the controller's strobe three
       cycles after the read, so a register that does not load fails.
     - ``make mbist-faults`` in both configurations: every read gate held shut (``read_clk``,
       ``read_low_clk``, ``read_high_clk``, ``word_clk``) is reported on its memory; the bench
       run ``mbist`` passes on the kit's SRAM models
   * - R28
     - An access costs 30 pJ (256x32) to 75 pJ (512x64) in the typical Liberty, so all 13
       macros at once draw about 57 mW in the mainline and 82 mW in the derivative, against
       virus powers of 23.97 and 63.35 mW, and the sign-off power run would average it away.
     - high
     - The memories run in groups, each judged by its access energy times 117.5 MHz plus a
       power run of its window. The first groups of four banks drew 31 to 34 mW in the
       mainline, because the per-bin unit's gate was open through the test; the per-bin unit now
       stays stopped, and the mainline tests two banks, the reference or one average bank at a
       time (nine groups, 522.9 us); the derivative keeps three groups (156.9 us).
     - ``make mbist-power``: every group run on the final netlist and its power taken by the
       layout tool and by OpenROAD; heaviest group 17.60 mW in the mainline (against 24.55 mW)
       and 45.43 mW in the derivative (against 63.78 mW); ``make mbist-power-fault``
   * - R29
     - The derivative writes single points through the two halves of ``A_BM``, and every
       reference write goes through the byte mask, while the test wrote with every mask bit high,
       so a mask bit stuck at 1 passed.
     - high
     - Element 12 writes the complement of what each half holds through the first half of the
       mask and then the second, reading the whole word after each, with alternate bytes for the
       reference.
     - ``make mbist-faults``: the derivative's ``mask_pin[0]`` and ``mask_pin[1]`` and the
       reference's ``byte_enable[0]`` and ``byte_enable[1]`` held at 1 are reported on their
       memories, as is every ``A_BM`` pin net forced to 0
   * - R30
     - The mainline's floorplan fixed 402 rows and stopped once cells and macros passed 53% of
       the L, which left about 7,500 um2 for about 35,000 um2 of test logic, and the derivative's
       script added rows, which would have broken its frozen outline.
     - medium
     - Both floorplans take the frozen die and notch from the flow settings and report the
       utilization over the L, failing above 56%.
     - ``make floorplan-headroom``, ``floorplan-ceiling-fault`` and ``floorplan-outline-fault``
       in CI; the outlines equal release 1.1's and 1.4's, at 54.6% (mainline) and 54.3% (derivative)
   * - R31
     - With ``scan_en`` low in capture, no capture pattern detects a scan data pin stuck, a scan
       enable pin stuck at 0 or a fault in the ``scan_en`` tree, so a search under the capture
       constraints would call about 13,700 mainline and 20,000 derivative faults redundant.
     - medium
     - Scan-path faults are detected by fault simulation of the chain flush, and a fault is
       redundant only when its proof holds with ``test_mode`` and ``scan_en`` free, confirmed
       by a second solver.
     - the ATPG report's flush class; ``make atpg-validate-flush`` plants a stuck buffer of the
       ``scan_en`` tree and requires the chain flush to fail on it
   * - R32
     - Each start of the memory test clears the report and keeps one first failure, and a stuck
       cell fails at the first read element that expects the other value, so one start shows one
       lowest-bit tree. Mutant 29 shows only when memory 6 fails at a bit whose index bit 2 is
       clear, 26 only when the reference fails at bit 6 and 24 only at bit 12 or 13, so defects
       spread over kinds and word ends would have left the mainline at about 25 of 30.
     - high
     - The defects come from the survivors' places, each shown by a start of its own: memory 6
       at bit 0 and the reference at bit 6 in one run, the reference at bit 12 in a second.
     - bench runs ``mbist_defect``; sign-off's mutant list shows 24, 26 and 29 caught by them,
       27 of 30 in the mainline and 29 of 30 in the derivative
   * - R33
     - Counting the tied faults, fault coverage is 92.52% in the mainline and 93.81% in the
       derivative, and tied plus redundant faults bound it at 93.54% and 94.65%, so the 95%
       target is missed in both configurations.
     - high
     - Both configurations report fault coverage over every fault and test coverage over all but
       the tied and redundant ones, with the bound and its causes; ``atpg/misses.txt`` lists the
       fault-coverage miss of each, and the README gives it beside the sign-off verdict.
     - ``make atpg`` judges the targets from the report and fails on test coverage under 98% or
       on an unlisted miss; ``make atpg-targets-test`` shows both failures on bad figures lines
   * - R34
     - A defect given by plusarg stays planted through every reset of its run, while every
       estimate addresses every word of the banks, the reference and the average memories, and
       the bench already had twelve runs, the most that sign-off takes.
     - medium
     - Defect runs run no estimate. ``reset_core`` and ``reset_axi`` share one run, as do
       ``axi`` and ``start_irq``, and the workload run stays as it was. The bench's processes
       wait on edges and value changes instead of level waits, and the ``mbist`` run's second
       test covers the reference's group alone.
     - sign-off's bench check in release 1.5.1's clean-clone runs: twelve runs, 36.9 s together
       in the mainline (release 1.5: 46.2 s) and 25.8 s in the derivative, the power windows
       in ``runs/signoff.csv`` unchanged
   * - R35
     - The set-aside analysis has its own budget of about a minute a mutant, so a larger
       ``patience`` would not decide survivors 9 and 14, while every hung tool would wait
       longer before failing.
     - medium
     - No setting is changed. Survivors 9, 14 and 19 stay within the bar, each with its reason in
       the record.
     - sign-off's mutant list of the release run, in ``runs/13_mainline_signoff.rst``
   * - R36
     - The project's simulations start from zeros, while sign-off's bench and gate-level runs
       start from random and all-ones states, so an overlay flag without an initial value would
       plant stuck cells in every macro without a plusarg.
     - medium
     - Every overlay variable is set in its declaration.
     - ``make sram-model-check`` compares the models with the kit's views from zero, all-ones and
       random starts; ``make sram-model-fault`` shows a model whose cell flag has no initial value
       failing from the all-ones and random starts
   * - R37
     - A write or read response that waited with its ready low stayed valid at the first three
       ``s_axi_aclk`` edges that sampled ``s_axi_aresetn`` low, because only the synchronized
       reset cleared it, while the AXI protocol wants ``bvalid`` and ``rvalid`` low throughout
       a reset.
     - high
     - The pin clears the two valid registers directly, and ``test_mode`` holds that clear off.
       The synchronized reset holds their inputs low for two edges after the release, so the
       release is safe at any phase, and the constraints bound the pin to one ``s_axi_aclk``
       period with no removal check.
     - bench run ``reset_core,reset_axi,reset_response`` (four resets with a response waiting,
       both ``clk`` phases) and the AXI checker at every edge with the pin low; ``make
       axi-release-proof`` with its two planted faults; ``make reset-query``
