# chest: frequency-domain channel estimator

`chest` is the channel estimator of an ATSC 8-VSB demodulator, built for IHP SG13G2 at 117.5 MHz.
Once per field it captures the 832-symbol field sync segment, transforms it with a shared radix-2
engine over two ping-pong buffers, divides by a reference spectrum that firmware loads, cleans the
impulse response against a noise floor, averages the channel over fields and hands the equalizer
1,024 MMSE taps on a valid/ready stream.
An AXI4-Lite slave holds the settings and the reference.
The block has about 28,000 synthesized cells, 13 SRAM macros and two related clocks, with full scan.
Clock gates stop the units and the register groups that are idle, so the block draws 23.97 mW in
its power-virus window at 117.5 MHz.

The same RTL builds a second configuration, the four-lane derivative (`LANES = 4`, about 58,000
cells with eight 256x64 working banks), which hands over its taps 10,045 cycles after the last
field-sync symbol where the one-lane mainline takes 25,405.
`make CONFIG=l4 ...` builds it from `design_l4.json` into `build/l4`, with its own outline,
sign-off configuration (`signoff/chest_l4.toml`) and hand-off views (`views/l4/`).

![Routed layout](doc/layout.png)

The picture shows the routed layout after the post-route repair, without the supply wires: the
L-shaped outline with the equalizer's notch in the northeast, the five macro rows and the logic
spine at the notch's south edge.
`doc/ir_map.png` is the static drop map of both rails at 1.25 times the power-virus power, drawn
by `make ir-map`, and `doc/spares.png` shows the 36 spare groups over the placed cells.
`doc/l4/` holds the derivative's picture, drop map, spare list and pin order.

## Status

Release 1.4 is commit e2c5d66: it adds the four-lane derivative and keeps the mainline as
release 1.3 built it (`runs/11_four_lanes.rst`).
At `LANES = 1` the synthesized netlist is byte-identical to release 1.3's, and
`make equivalence-release` proves the mainline's RTL equal to release 1.3's netlist.
The testbench now takes `LANES` from the design description and prints the `ID` that it reads;
its bench data and checkers stay locked.
From a clean clone of e2c5d66, `make signoff` gave SIGNOFF PASS on `signoff/chest.toml` (31
passed, with the power goal of 25.5 mW) and on `signoff/chest_l4.toml` (31 passed, with its
outline and exact latency as goals), and every own check of each passed, in 68.2 minutes.
The mainline's synthesized netlist and repaired DEF there are identical to release 1.3's.
`signoff run --release` then passed on both with nothing pending (31 each; 9.1 and 16.2
minutes), and `--record` wrote the derivative's figures into `runs/signoff.csv` beside the
mainline's, whose figures it renewed in the same clean clone.
The mainline's figures below come from that run; the derivative's from its recorded sign-off run
(`runs/11_four_lanes.rst`) unless a row names another.

| Release | Commit | What changed | Record |
| --- | --- | --- | --- |
| 1.4 | e2c5d66 | the four-lane derivative: 256x64 banks, its own outline, views and sign-off; the mainline unchanged | `runs/11_four_lanes.rst` |
| 1.3 | 00e264e | revision 1.2's function in the RTL, 33 register clock gates, a new layout at 23.97 mW against 29.15 | `runs/10_power.rst` |
| 1.2 | fe4ced4 | capture-start interrupt, wired from 29 spare cells and one spare tie on Metal1 to Metal5 and Via1 to Via4 | `runs/09_start_irq.rst` |
| 1.1 | f6b08fd | 36 spare cell groups, pins on their edges and on tracks, chip-level trial of the abstract, latency stated and checked exactly | `runs/07_release_1_1.rst` |
| 1.0 | 1bd8003 | first signed-off layout with hand-off views | `runs/06_release.rst` |

Each release builds from its own commit: check it out in a clean clone and run `make signoff`.
At fe4ced4 that builds release 1.1 and then revision 1.2 on top of it.
Sign-off's lock check now fails at commits 1bd8003, f6b08fd, fe4ced4 and 00e264e on
`signoff/chest_l4.limits.toml`, the derivative's limits, which they lack (seen with `--only
lock` in a clone of each beside the lock, on `signoff/chest.toml`, with that file the only one
named). The testbench is no longer locked, so its release 1.3 version no longer fails the
first three. Their records were made against the lock of their time.
`views/` holds the mainline's hand-off views, and `views/l4/` the derivative's.

Targets of the mainline (`LANES = 1`, `signoff/chest.toml`):

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Power in the power-virus window | at most 25.5 mW (release 1.1: 29.15 mW) | 23.97 mW: clock 4.00, flip-flops 9.71, logic 4.80, macros 5.46 | sign-off `power`, `goals`; `make power-groups` |
| Core clock, setup | 8.51 ns at slow, 0.25 ns uncertainty, 5% OCV; +0.55 ns after the repair stage | +0.987 ns slack (func, slow, extracted); release 1.1 +0.761 | sign-off `slack` |
| Hold, both modes | met at every corner, 0.05 ns uncertainty; +0.10 ns after the repair stage | +0.144 ns slack (fast, both modes) | sign-off `slack` |
| AXI clock | 17.02 ns, 0.5 ns setup uncertainty, 0.3 ns offset to `clk` | met in the same run | sign-off `slack` |
| Scan shift | 20 MHz | +22.951 ns setup slack (slow) | sign-off `slack` |
| Clock skew, every sink with the SRAMs | at most 0.6 ns | 0.537 ns slow, 0.337 typical, 0.213 fast, both modes | `make skew` |
| Static IR drop at 1.25 times power-virus power | under 24 mV per rail | VDD 4.34 mV, VSS 4.74 mV | `make ir-map` |
| Clock gates | test input on `scan_en`, no gate bare or over eight loads, macro controls free-running | 37 gates, 4,080 gated flip-flops, 39 macro control pins free-running or behind their macro's own gate | `make gate-check`, `make gate-check-fault` |
| Latency, last sync symbol to last tap | at most 28,000 cycles; exactly as the specification's Latency section gives | 25,405 cycles in the workload run; 142 estimates checked exactly | testbench |
| Size | about 31,000 cells, at most 62,000 | 28,195 synthesized cells and 432 spare cells at `LANES = 1` | sign-off `size` |
| Outline and pins | release 1.1's outline, grid, feed points, spare groups and pin order | 1,999.20 x 1,527.12 um, the same feed points, 36 groups, pin order file equal to release 1.1's | sign-off `goals`, `rebuilt`; `make check-floorplan` |
| Utilization over the L | 53% at RTL freeze | 52.7% synthesized | `make check-floorplan` |
| Pins | every signal pin on the edge it faces | all 199 within 0.005 um, in the layout and the abstract | `make check-abstract` |
| Abstract at chip level | a chip router connects every pin without crossing the L | 199 nets, 0 markers, no chip shape over the L | `make chip-trial` |
| DRC (main and extra rules), LVS, antennas, routing, parasitics | clean | clean | sign-off `drc`, `lvs`, `antenna`, `routing`, `parasitics` |
| Equivalence | netlists equal to the RTL | synthesized, placed and final netlists equal to the RTL, `x` not relaxed | sign-off `equiv`, `rtl`; `make equivalence`, `make equivalence-final` |
| Testbench, coverage, mutants | all runs pass; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12; 99.83% and 98.93%; 28 of 30 and 15 of 20 | sign-off `bench`, `coverage`, `mutants` |
| Internal rules of the seven mutants that sign-off's bench misses | every rule holds, every mutant caught | 11 runs pass; 8 of 8 mutants caught | `make rules`, `make rules-faults` |
| Scan chains | eight, every chain shifts | 4 x 613, 3 x 612 and 204 flip-flops, all shift | `make scan-shift` |
| Nothing on TopMetal2 or in the notch | none | none, in the GDS and in the LEF abstract | `make topmetal`, `make check-abstract` |
| Hand-off constraints | port slack equal to the sign-off constraints' within 10 ps | within 10 ps | `make sdc-compare` |

Targets of the four-lane derivative (`LANES = 4`, `signoff/chest_l4.toml`), from its recorded
sign-off run and own checks at commit e2c5d66's layout:

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Latency, last sync symbol to last tap | at most 28,000 cycles; exactly 10,045 in the workload run | 10,045 cycles, checked exactly in 3 of 3 estimates | testbench, sign-off `goals` |
| Core clock, setup | as the mainline; +0.55 ns after the repair stage | +0.789 ns slack (func, slow, extracted) | sign-off `slack` |
| Hold, both modes | +0.10 ns after the repair stage | +0.149 ns slack (fast, both modes) | sign-off `slack` |
| Clock skew, every sink with the SRAMs | at most 0.6 ns; first tree 0.45 ns at slow | 0.321 ns slow, 0.261 typical, 0.211 fast, both modes | `make CONFIG=l4 skew` |
| Static IR drop at 1.25 times its own power-virus power | under 24 mV per rail | VDD 7.93 mV, VSS 8.33 mV at 1.25 times 63.35 mW | `make CONFIG=l4 ir-map` |
| Power in the power-virus window | reported, no goal | 63.35 mW: clock 8.94, flip-flops 21.87, logic 13.42, macros 19.12 | sign-off `power`; `make CONFIG=l4 power-groups` |
| Size | about 54,000 cells, at most 108,000 | 58,316 synthesized cells (sign-off), 58,329 at the first synthesis | sign-off `size` |
| Outline | frozen at RTL freeze, 53% over the L | 3,119.52 x 1,527.12 um, 52.8% | sign-off `goals`; `make CONFIG=l4 check-floorplan` |
| First global route | no overflow before detailed routing | none in the routing stage; 149 tracks within raw capacity at placement | `runs/11_four_lanes.rst` |
| Clock gates | as the mainline, one gate per half word in the bank wrappers | 56 gates, 6,083 gated flip-flops | `make CONFIG=l4 gate-check`, `gate-check-fault` |
| Scan | eight chains, full scan | 7 chains of 924 or 925 and one of 204 flip-flops, all shift | `make CONFIG=l4 scan-shift` |
| Spares | the mainline's density per cell | 74 groups | `make CONFIG=l4 check-floorplan`, `check-spares` |
| DRC (main and extra rules), LVS, antennas, routing | clean | clean | sign-off `drc`, `lvs`, `antenna`, `routing` |
| Equivalence | netlists equal to the RTL | synthesized, placed and final netlists equal | sign-off `equiv`, `rtl`; `make CONFIG=l4 equivalence-final` |
| Testbench, coverage, mutants | all runs pass; 90%; 26 of 30 and 14 of 20 | 12 of 12; 99.83% and 98.93%; 30 of 30 and 15 of 20 | sign-off `bench`, `coverage`, `mutants` |
| Rule runs at four lanes | `ID` 0x0002_0004 in every run, fail without the define | 11 runs pass; the define fault fails as it must; 8 of 8 rule faults caught | `make CONFIG=l4 rules`, `rules-define-fault`, `rules-faults` |
| Abstract at chip level | every pin connected without crossing the L | 199 nets, 0 markers | `make CONFIG=l4 chip-trial` |

## What is open

- The derivative's configuration has no power goal: release 1.3's 25.5 mW goal is the one-lane
  design's, and four lanes draw 63.35 mW in their shorter window. Its drop is signed off at 1.25
  times that power.
- Sign-off's `rtl` check leaves 1,017 of 23,520 compare points of the derivative to random
  simulation; the project's equivalence job proves them all.
- `LANES = 2` is neither built nor checked.
- The plan puts each bank's read register within 100 um of its pins, and no check held the
  layouts to it. Measured on the repaired layouts, the farthest load of a bank's `A_DOUT` pins
  lies 116 to 208 um from its pin in the derivative and 72 to 183 um in the mainline; the read
  paths keep their setup margin (`runs/11_four_lanes.rst`).

- Seven mutants survive sign-off's mutant check. Each breaks an internal rule that the
  specification states, and `make rules-faults` shows an assertion of `make rules` catching
  each one, but the sign-off bench may not bind assertions inside the design, so its score does
  not count them.
- Two faults of revision 1.2's logic pass the testbench, because neither changes a port: the
  capture-start stretch's first stage without its reset, and a capture start that ignores the
  core reset. Equivalence with the RTL covers the netlists (`runs/09_start_irq.rst`).
- Release 1.3's skew margin is smaller than release 1.1's: 0.537 ns at the slow corner against
  the 0.6 ns bound, because the gated subtrees start at leaves of the root tree.
- The gate check accepts inverter pairs on `scan_en`, which the repair uses as buffers, and the
  average memories' control registers behind the per-bin unit's gate, which also clocks those
  memories (`doc/floorplan.rst`, Checks).
- The settings snapshot, the bank pins and the reference pins load while reset is set. Nothing
  reads them before the next capture or access loads them again, which the testbench shows only
  at the ports (`doc/plan.rst`, Register clock gates).
- The block has no metal fill and the kit's density rules were not run on it. They can only pass
  on the chip, whose fill must cover the block (`doc/integration.rst`, Metal fill).
- The design review's R3 bound (noise floor within 1 dB of the echo-free run) does not hold and
  stays in the model tests as a listed miss.
- The model's field sync sequences and 8-VSB mode symbols match published quotations of the
  ATSC standard's section on the data field sync; the standard's own text was not found in
  stored documentation, so they are not confirmed against it.
- The chip trial's layout was not run through the kit's DRC deck.
- Sign-off's `rtl` check leaves 413 of 15,950 compare points to 20,000 random cycles; the
  project's equivalence job proves them all.
- The per-bin unit is larger than planned (13,364 cells with its macros against 8,000), and the
  derivative's crossbar (12,454 cells) makes it 8% larger than its plan of 54,000 cells.

## Using the repository

You need the tools named in `tools/README.rst` (synthesis, layout, simulation and equivalence),
OpenROAD, KLayout, the IHP SG13G2 kit under `$PDK_ROOT`, Python 3 with NumPy and pytest, and the
installed sign-off command `signoff`, which is the project's sign-off.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: for the mainline, model tests, testbench with coverage and mutants, the rule assertions, the layout through the repair stage with the floorplan check and its spare fault, equivalence, the early sign-off, the chip trial, the clock gate check and its faults, and the scan shift; for the derivative, its lock, design and bench checks, rule runs and their define fault, and its flow through placement with the floorplan check, equivalence and early sign-off |
| `make CONFIG=l4 TARGET` | any target below for the four-lane derivative (`design_l4.json`, `signoff/chest_l4.toml`, `build/l4`, `doc/l4`, `views/l4`) |
| `make cases` | writes the test cases from the reference model |
| `make function` | testbench, coverage and mutants through `signoff` |
| `make synth`, `make place` | synthesis and the flow through placement |
| `make rules`, `make rules-faults` | the internal rule assertions over eleven testbench runs, and each surviving mutant caught by its assertion |
| `make eco`, `make eco-plant` | the post-route repair, and the same stage on a planted hold miss |
| `make final` | clock tree, routing, repair, GDS, SPEF, Liberty, LEF abstract and constraints under `build/final/` |
| `make signoff` | everything from a clean checkout for the mainline and then the derivative: each one's whole sign-off run, hand-off folder and own checks (`make signoff-config` does one configuration) |
| `make equivalence-release` | the mainline's RTL proved equal to release 1.3's netlist, synthesized from commit 00e264e |
| `make rules-define-fault` | at `CONFIG=l4`: one rule run compiled without the lanes define, which must fail on the `ID` it reads |
| `make bench` | lock, design and testbench checks through `signoff` |
| `make handoff` | after a sign-off run: the hand-off folder with timing reports and the drop map, checked |
| `make power-groups`, `make power-groups-fault` | after a sign-off run: power by register group, clock tree, gates and macro against release 1.1's run, and the same on broken copies, which must fail |
| `make gate-check`, `make gate-check-fault` | every clock gate's test input on `scan_en`, no bare gate, macro controls on the free-running clock; and two planted faults, which must fail |
| `make sram-branch-paths` | setup from `u_bin.blended[8]` and hold into the average memories' data branches |
| `make reset-query`, `make reset-query-fault` | no asynchronously reset register feeds another domain, a macro pin or an output; and a planted one, which must fail |
| `make picture` | the layout picture |
| `make pin-order` | the pin order of the routed layout, in `doc/pin_order.csv` |
| `make check-spares`, `make spare-list`, `make spare-map` | the spare groups checked on the final layout, listed in `doc/spares.csv` and drawn in `doc/spares.png` |
| `make chip-trial`, `make chip-trial-bad` | the abstract routed at chip level, and the same on a copy with a covered pin, which must fail |
| `make equivalence-final` | the repaired netlist proved equal to the RTL |
| `make update-views` | copies the views just built into `views/` (`views/l4/` for the derivative) |
| `make ir-map`, `make ir-picture` | after a sign-off run: the drop at 1.25 times the window power with its hot spots, and the map copied into `doc/` |

`build/` holds every result and is not committed.
`views/` holds the committed hand-off views (LEF abstract, Liberty, stand-alone constraints and
pin order), which every whole sign-off run proves equal to the ones built from the layout.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic, schedule, resets and verification, and
  the four-lane derivative's mapping, latency and size.
- `doc/interface.rst`: ports, streams, registers and what happens where requests meet.
- `doc/floorplan.rst`: the outline, macro rows, pins, power grid, spare cells and margins.
- `doc/integration.rst`: what the chip must provide, the abstract, the spares, the hand-off files
  and the metal fill.
- `doc/design_review.rst`: the review's findings and the tests that cover them.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: the tools, their versions and which one runs each step.
