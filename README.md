# chest: frequency-domain channel estimator

`chest` is the channel estimator of an ATSC 8-VSB demodulator, built for IHP SG13G2 at 117.5 MHz.
Once per field it captures the 832-symbol field sync segment, transforms it with a shared radix-2
engine over two ping-pong buffers, divides by a reference spectrum that firmware loads, cleans the
impulse response against a noise floor, averages the channel over fields and hands the equalizer
1,024 MMSE taps on a valid/ready stream.
An AXI4-Lite slave holds the settings and the reference.
The block has about 29,000 synthesized cells, 13 SRAM macros and two related clocks, with full scan.
Revision 1.2 adds an interrupt on each capture start, made in metal from the block's spare cells.

![Routed layout](doc/layout.png)

The picture shows the routed layout after the post-route repair, without the supply wires: the
L-shaped outline with the equalizer's notch in the northeast, the five macro rows and the logic
spine at the notch's south edge.
`doc/ir_map.png` is the static drop map of both rails at 1.25 times the power-virus power, drawn
by `make ir-map`, and `doc/spares.png` shows the 36 spare groups over the placed cells.

## Status

Release 1.2 is commit fe4ced4, revision 1.2 of release 1.1: it adds the capture-start interrupt
(`IRQ_STATUS.START`, `IRQ_ENABLE[4]` and version 2 in `ID`) as a metal-only change, made from
release 1.1's spare cells on its rebuilt routed database.
The commits after fe4ced4 change only documents and run records.
Release 1.1's RTL, testbench, constraints and flow scripts are unchanged, and the change's RTL and
testbench are a patch, `eco/start_irq.patch`, which make applies to a copy.
From a clean checkout of that commit, `make signoff` rebuilt release 1.1 exactly, gave SIGNOFF PASS
on release 1.1's configuration and on revision 1.2's, both with the kit's extra DRC rules, and
every own check of both passed; `signoff run signoff/chest_start_irq.toml --release` then passed
with nothing pending (`runs/09_start_irq.rst`).
Release 1.1's figures are in `runs/07_release_1_1.rst`.
The RTL is frozen at commit 1a1f10e with an outline of 1,999.20 x 1,527.12 um (3.053 mm2); one
later change (commit d05681b) removed two open multiplexer defaults so that equivalence is
proved without relaxing `x`.
The figures below come from revision 1.2's sign-off run unless the row names another.

| Release | Commit | What changed | Record |
| --- | --- | --- | --- |
| 1.2 | fe4ced4 | capture-start interrupt, wired from 29 spare cells and one spare tie on Metal1 to Metal5 and Via1 to Via4 | `runs/09_start_irq.rst` |
| 1.1 | f6b08fd | 36 spare cell groups, pins on their edges and on tracks, chip-level trial of the abstract, latency stated and checked exactly | `runs/07_release_1_1.rst` |
| 1.0 | 1bd8003 | first signed-off layout with hand-off views | `runs/06_release.rst` |

Each release builds from its own commit with `make signoff`, and at commit fe4ced4 or later
`make signoff` builds and signs off release 1.1 and revision 1.2 in turn.
`views/` holds release 1.1's hand-off views and `views/start_irq/` those of revision 1.2.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup | 8.51 ns at slow, 0.25 ns uncertainty, 5% OCV; +0.55 ns after the repair stage | +0.760 ns slack (func, slow, extracted) | sign-off `slack` |
| Hold, both modes | met at every corner, 0.05 ns uncertainty; +0.10 ns after the repair stage | +0.131 ns slack (fast); the change's crossing +0.167 ns | sign-off `slack`; `make start-irq-paths-routed` |
| AXI clock | 17.02 ns, 0.5 ns setup uncertainty, 0.3 ns offset to `clk` | met in the same run | sign-off `slack` |
| Scan shift | 20 MHz | +22.702 ns setup slack (slow) | sign-off `slack` |
| Clock skew, every sink with the SRAMs | at most 0.6 ns | 0.411 ns slow, 0.258 typical, 0.189 fast | `make skew` |
| Static IR drop at 1.25 times power-virus power | under 24 mV per rail | VDD 5.01 mV, VSS 5.87 mV | `make ir-map` |
| Power in the power-virus window | | 29.15 mW at the settings of highest activity | sign-off `power` |
| Latency, last sync symbol to last tap | at most 28,000 cycles; exactly as the specification's Latency section gives | 25,405 cycles in the workload run; 142 estimates checked exactly | testbench |
| Size | about 31,000 cells, at most 62,000 | release 1.1's 28,976 synthesized cells and 432 spare cells at `LANES = 1`; the patched copy synthesizes to 29,043 for equivalence | sign-off `size` |
| Metal-only change | no cell added, removed, moved or resized; only Metal1 to Metal5 and Via1 to Via4 change | 0 of each; 9 masks change, Metal1 to Metal5 and Via1 to Via4 | sign-off `frozen`, `goals`; `make start-irq-masks` |
| Spare cells | 30 to 40 groups beside the units, inputs tied in the group | 36 groups; 29 cells and one tie in use, 403 cells left | `make start-irq-check-spares` |
| Utilization over the L | 53% at RTL freeze | 52.4% synthesized, 58.4% placed | `make check-floorplan` |
| Pins | every signal pin on the edge it faces | all 199 within 0.005 um, in the layout and the abstract | `make check-abstract` |
| Abstract at chip level | a chip router connects every pin without crossing the L | 199 nets, 0 markers, no chip shape over the L | `make chip-trial` |
| DRC (main and extra rules), LVS, antennas, routing, parasitics | clean | clean | sign-off `drc`, `lvs`, `antenna`, `routing`, `parasitics` |
| Equivalence | netlists equal to the RTL | the revision's netlist equal to the patched RTL and to its synthesis, `x` not relaxed | sign-off `equiv`, `rtl`; `make start-irq-equivalence` |
| Testbench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12 on the patched RTL; 99.82% and 98.91%; 28 of 30 and 15 of 20 | sign-off `bench`, `coverage`, `mutants` |
| Internal rules of the eight mutants that release 1.0's sign-off missed | every rule holds, every mutant caught | 11 runs pass on the patched RTL; 8 of 8 mutants caught | `make rules`; `make rules-faults` at commit f6b08fd |
| Scan chains | eight, every chain shifts | 613, 6 x 611 and 204 flip-flops, all shift | `make start-irq-scan-shift` |
| Nothing on TopMetal2 or in the notch | none | none, in the GDS and in the LEF abstract | `make topmetal`, `make check-abstract` |
| Hand-off constraints | port slack equal to the sign-off constraints' within 10 ps | within 1 ps | `make sdc-compare` |

## What is open

- Seven mutants survive sign-off's mutant check. Each breaks an internal rule that the
  specification states, and `make rules-faults` shows an assertion of `make rules` catching
  each one, but the sign-off bench may not bind assertions inside the design, so its score does
  not count them.
- Two faults of revision 1.2's new logic pass the testbench, because neither changes a port:
  the capture-start stretch's first stage without its reset, and a capture start that ignores
  the core reset. Equivalence with the patched RTL covers both (`runs/09_start_irq.rst`).
- The block has no metal fill and the kit's density rules were not run on it. They can only pass
  on the chip, whose fill must cover the block (`doc/integration.rst`, Metal fill).
- The design review's R3 bound (noise floor within 1 dB of the echo-free run) does not hold and
  stays in the model tests as a listed miss.
- The model's field sync sequences and 8-VSB mode symbols match published quotations of the
  ATSC standard's section on the data field sync; the standard's own text was not found in
  stored documentation, so they are not confirmed against it.
- The chip trial's layout was not run through the kit's DRC deck.
- The register file's spare groups are the most used after revision 1.2: one `a21oi` and three
  each of `nand2` and inverters are left there (`doc/integration.rst`, Revision 1.2).
- `LANES = 4` is not built, and the per-bin unit is larger than planned (13,364 cells with its
  macros against 8,000).

## Using the repository

You need the tools named in `tools/README.rst` (synthesis, layout, simulation and equivalence),
OpenROAD, KLayout, the IHP SG13G2 kit under `$PDK_ROOT`, Python 3 with NumPy and pytest, and the
installed sign-off command `signoff`, which is the project's sign-off.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model tests, testbench with coverage and mutants, the rule assertions, synthesis through placement, floorplan check and its spare fault, equivalence, the early sign-off, the chip trial, and revision 1.2's patch with its lock, design and bench checks |
| `make cases` | writes the test cases from the reference model |
| `make function` | testbench, coverage and mutants through `signoff` |
| `make synth`, `make place` | synthesis and the flow through placement |
| `make rules`, `make rules-faults` | the internal rule assertions over ten testbench runs (eleven on revision 1.2), and each surviving mutant caught by its assertion |
| `make eco`, `make eco-plant` | the post-route repair, and the same stage on a planted hold miss |
| `make final` | clock tree, routing, repair, GDS, SPEF, Liberty, LEF abstract and constraints under `build/final/` |
| `make signoff` | everything from a clean checkout, the whole sign-off runs of release 1.1 and revision 1.2, their hand-off folders and the project's own checks |
| `make handoff` | after a sign-off run: the hand-off folder with timing reports and the drop map, checked |
| `make picture` | the layout picture |
| `make pin-order` | the pin order of the routed layout, in `doc/pin_order.csv` |
| `make check-spares`, `make spare-list`, `make spare-map` | the spare groups checked on the final layout, listed in `doc/spares.csv` and drawn in `doc/spares.png` |
| `make chip-trial`, `make chip-trial-bad` | the abstract routed at chip level, and the same on a copy with a covered pin, which must fail |
| `make equivalence-final` | the repaired netlist proved equal to the RTL |
| `make update-views` | copies the views just built into `views/` |
| `make start-irq-source`, `make start-irq-synth` | revision 1.2: the patch applied to a copy of the sources, and its synthesis |
| `make start-irq`, `make start-irq-final` | revision 1.2: the spares wired on release 1.1's database, then its GDS, parasitics and views under `build/start_irq/final/` |
| `make start-irq-function`, `make start-irq-signoff` | revision 1.2: lock, design and bench checks of its configuration (in CI), and its whole sign-off with its own checks |
| `make start-irq-paths`, `make start-irq-paths-routed` | revision 1.2: the new paths timed before routing and on the hand-off parasitics |
| `make start-irq-masks`, `make start-irq-check-spares`, `make start-irq-scan-shift` | revision 1.2: masks changed against release 1.1, the spare and chain check, and the scan shift with the new lengths |
| `make start-irq-reset-query` | no asynchronously reset register feeds another domain, a macro pin or an output, in both releases' netlists |
| `make start-irq-update-views` | copies the revision's views into `views/start_irq/` |

`build/` holds every result and is not committed.
`views/` holds the committed hand-off views (LEF abstract, Liberty, stand-alone constraints and
pin order), which every whole sign-off run proves equal to the ones built from the layout.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, schedule, resets and verification.
- `doc/interface.rst`: ports, streams, registers and what happens where requests meet.
- `doc/floorplan.rst`: the outline, macro rows, pins, power grid, spare cells and margins.
- `doc/integration.rst`: what the chip must provide, the abstract, the spares, the hand-off files
  and the metal fill.
- `doc/design_review.rst`: the review's findings and the tests that cover them.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: the tools, their versions and which one runs each step.
