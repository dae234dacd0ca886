# chest

# Configuration
# CONFIG=l4 selects the four-lane derivative. The values that follow from it are assigned here
# rather than taken from the environment, because a make started from another configuration's
# run would otherwise inherit that configuration's files and build folder.
CONFIG ?= main
ifeq ($(CONFIG),main)
DESIGN := design.json
SIGNOFF_CONFIG := signoff/chest.toml
BUILD_DIR := build
FLOORPLAN_SCRIPT := flow/floorplan.tcl
FLOW_SETTINGS := flow/settings.tcl
RELEASE_CHECKS := skew-first-tree
DOC_DIR := doc
VIEWS_DIR := views
POWER_BASE := runs/power_base_1.1.tsv
else ifeq ($(CONFIG),l4)
DESIGN := design_l4.json
SIGNOFF_CONFIG := signoff/chest_l4.toml
BUILD_DIR := build/l4
FLOORPLAN_SCRIPT := flow/l4/floorplan.tcl
FLOW_SETTINGS := flow/l4/settings.tcl
RELEASE_CHECKS :=
DOC_DIR := doc/l4
VIEWS_DIR := views/l4
POWER_BASE := none
else
$(error CONFIG is main or l4, not '$(CONFIG)')
endif

# Build folders of both configurations, for the targets that run one after the other
MAIN_BUILD_DIR := build
L4_BUILD_DIR := build/l4

# Read the sources, macros and lanes of the configuration
design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))$(1)))' $(DESIGN))
RTL_FILES := $(call design_list,["files"])
BENCH_FILES := $(call design_list,["bench"]["files"])
MACROS := $(call design_list,["macros"])
ifeq ($(and $(RTL_FILES),$(BENCH_FILES),$(MACROS)),)
$(error cannot read the files, bench files and macros of $(DESIGN))
endif

# The RTL and the bench are compiled together, so their lanes defines must agree
LANES := $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  lanes = design["defines"]["CHEST_LANES"]; print(lanes if design["bench"]["defines"]["CHEST_LANES"] == lanes else "")' \
  $(DESIGN))
ifneq ($(words $(filter 1 2 4,$(LANES))),1)
$(error $(DESIGN) must set CHEST_LANES to 1, 2 or 4 in its defines and its bench's defines alike)
endif
DEFINES := CHEST_LANES=$(LANES)

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SDC_FUNC := constraints/chest_func.sdc
SDC_SHIFT := constraints/chest_shift.sdc
export BUILD_DIR PLATFORM_DIR SRAM_DIR RTL_FILES SDC_FUNC DEFINES MACROS FLOW_SETTINGS

include tools/tools.mk

NETLIST := $(BUILD_DIR)/synth/chest.synth.v
export NETLIST
FLOORPLAN := $(BUILD_DIR)/floorplan/chest.floorplan.odb
GRID := $(BUILD_DIR)/pdn/chest.pdn.odb
PLACED := $(BUILD_DIR)/place/chest.placed.def
PLACED_NETLIST := $(BUILD_DIR)/place/chest.placed.v
MACRO_LEFS := $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)

.PHONY: synth floorplan pdn place picture check-floorplan check-floorplan-fault equivalence early ci-flow clean-flow \
  cases model-test function bench ci ci-main ci-l4 ci-test pin-order spare-list spare-map

# Synthesis
synth: $(NETLIST)
$(NETLIST): tools/synth.tcl $(RTL_FILES) $(SDC_FUNC)
	mkdir -p $(BUILD_DIR)/synth
	$(call synthesize,$(BUILD_DIR)/synth,$(SDC_FUNC))
	@grep -E '^ +[0-9]+ .* cells$$' $(BUILD_DIR)/synth/cell_counts.rpt

# Floorplan, power grid and placement
floorplan: $(FLOORPLAN)
$(FLOORPLAN): $(FLOORPLAN_SCRIPT) flow/floorplan_steps.tcl flow/common.tcl flow/scan_swap.tcl $(FLOW_SETTINGS) $(NETLIST) $(SDC_FUNC)
	$(call layout_stage,floorplan,$(FLOORPLAN_SCRIPT),)
	@grep '^floorplan:' $(BUILD_DIR)/floorplan/floorplan.log

pdn: $(GRID)
$(GRID): flow/pdn.tcl $(FLOORPLAN)
	$(call layout_stage,pdn,flow/pdn.tcl,power_grid)
	@grep '^pdn:' $(BUILD_DIR)/pdn/pdn.log

place: $(PLACED)
$(PLACED) $(PLACED_NETLIST) &: flow/place.tcl flow/read_registers.tcl flow/scan_stitch.tcl flow/spares.tcl $(GRID)
	$(call layout_stage,place,flow/place.tcl,placement power_grid clocked)
	@grep '^place:' $(BUILD_DIR)/place/place.log

# Floorplan and scan targets
# The spare plan is the flow's default, or the one that the configuration's settings give.
SPARE_PLAN := flow/spares.tcl $(FLOW_SETTINGS)
check-floorplan: $(PLACED)
	python3 scripts/check_floorplan.py --def $(PLACED) --netlist $(NETLIST) --config $(SIGNOFF_CONFIG) \
	  --spare-plan $(SPARE_PLAN) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEFS)

# Floorplan check on a copy of the placement with one spare input left open, which must fail
OPEN_SPARE_DEF := $(BUILD_DIR)/place/open_spare.def
check-floorplan-fault: $(PLACED)
	sed 's/ ( spare_bin_0_nor0 A )//' $(PLACED) > $(OPEN_SPARE_DEF)
	@if python3 scripts/check_floorplan.py --def $(OPEN_SPARE_DEF) --netlist $(NETLIST) --config $(SIGNOFF_CONFIG) \
	  --spare-plan $(SPARE_PLAN) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEFS) > $(OPEN_SPARE_DEF:.def=.txt); then \
	  echo "check-floorplan-fault: the check passed a spare group with an open input"; false; fi
	@grep -q 'FAIL spare_bin_0_nor0 A is not tied' $(OPEN_SPARE_DEF:.def=.txt) || \
	  { cat $(OPEN_SPARE_DEF:.def=.txt); echo "check-floorplan-fault: the open input was not named"; false; }
	@grep 'FAIL' $(OPEN_SPARE_DEF:.def=.txt)

# Equivalence of the synthesized and placed netlists with the RTL
equivalence: $(NETLIST) $(PLACED_NETLIST)
	$(call equivalence,synth,$(NETLIST))
	$(call equivalence,place,$(PLACED_NETLIST))

# Equivalence of the mainline's RTL with release 1.3's synthesized netlist
# Release 1.3 is unpacked from its commit and synthesized in a folder of its own, and the
# configuration's RTL, with its define, is proved equal to that netlist. Release 1.5 adds the
# memory test's registers, so the proof fails from then on and make signoff no longer runs it.
RELEASE_BASE ?= 00e264e
RELEASE_BASE_DIR := $(BUILD_DIR)/release-base
.PHONY: equivalence-release
equivalence-release:
	rm -rf $(RELEASE_BASE_DIR) && mkdir -p $(RELEASE_BASE_DIR)/tree
	git archive $(RELEASE_BASE) | tar -x -C $(RELEASE_BASE_DIR)/tree
	$(MAKE) --no-print-directory -C $(RELEASE_BASE_DIR)/tree synth BUILD_DIR=build THREADS=$(THREADS)
	python3 tools/equivalence.py --name release --work $(BUILD_DIR)/equivalence/release \
	  --netlist $(RELEASE_BASE_DIR)/tree/build/synth/chest.synth.v --stages $(RELEASE_BASE_DIR)/tree/build/synth/stages \
	  --rtl "$(RTL_FILES)" --defines "$(DEFINES)" --macros "$(MACROS)" --threads $(THREADS)

# Constraints and taps on the placed layout
early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED) --out $(BUILD_DIR)/signoff/$(notdir $(SIGNOFF_CONFIG:.toml=.early))

# Synthesis through placement, as CI runs it
ci-flow: place check-floorplan check-floorplan-fault equivalence early

clean-flow:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/floorplan $(BUILD_DIR)/pdn $(BUILD_DIR)/place $(BUILD_DIR)/equivalence

# Test cases from the reference model
cases:
	python3 model/gen_cases.py

# Model tests, including a check that the committed cases are current
model-test:
	python3 -m pytest -q tests/test_model.py

# Testbench, coverage and mutants through the sign-off command
SIGNOFF_JOBS ?= 12
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out $(BUILD_DIR)/signoff/function

# Testbench alone, as CI runs it on the derivative
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(BUILD_DIR)/signoff/function

# Internal rules in RTL simulation
# The rule assertions are bound into the RTL, which the sign-off bench may not do, so they run
# here on the testbench's own runs. The overflow run gives the workload run two saturating fields.
RULES_OUT := $(BUILD_DIR)/rules
RULES_CASES := $(BUILD_DIR)/rules-cases
RULES_FAULT_OUT := $(BUILD_DIR)/rules-faults
RULES_RTL := $(RTL_FILES)
RULES_BENCH := $(BENCH_FILES) tb/chest_rules.sv
RULES_DEFINES := $(DEFINES)
RULES_LIBRARY = $(CELL_VERILOG)/sg13g2_stdcell.v
RULES_MODELS = $(CELL_VERILOG)/sg13g2_udp.v $(SRAM_VERILOG)
RULES_RUNS := workload multipath backpressure overrun axi refmul saturate reset_core reset_axi reset_response start_irq \
  overflow mbist
rules_plusargs_workload := +test=workload +activity=full
rules_plusargs_overflow := +test=workload +cases=$(RULES_CASES)
RULES_FAULTS := $(patsubst tests/faults/%.patch,%,$(sort $(wildcard tests/faults/*.patch)))

# ID that every run must read, version 3 and the lanes of the configuration
RULES_ID := $(shell printf '0x0003%04x' $(LANES))

# Run two at a time, since every run of the simulator takes two threads
RULES_JOBS := 2

.PHONY: rules rule-runs rules-faults rules-define-fault

rules: $(RULES_CASES)/workload/taps.hex
	@rm -rf $(RULES_OUT)
	@echo "rules: $(words $(RULES_RUNS)) runs of $(DESIGN) at LANES $(LANES), each reading ID $(RULES_ID)"
	@$(MAKE) --no-print-directory -k -j $(RULES_JOBS) rule-runs
	@echo "rules: $(words $(RULES_RUNS)) runs passed"

$(RULES_CASES)/workload/taps.hex: tests/rule_cases.py $(wildcard model/*.py)
	python3 tests/rule_cases.py --out $(RULES_CASES)

rule-runs: $(RULES_RUNS:%=$(RULES_OUT)/%.log)

# Pass a run only on a clean exit, BENCH PASS as its last line, no failed assertion and the
# configuration's ID in every ID line, so that a run that fell back to one lane fails
$(RULES_OUT)/%.log:
	@mkdir -p $(@D)
	@start=$$(date +%s%N); \
	  $(call rule_simulation,$(RULES_LIBRARY),$(RULES_MODELS) $(RULES_RTL) $(RULES_BENCH),chest_tb,$@,$(or $(rules_plusargs_$*),+test=$*),$(RULES_DEFINES)); \
	  status=$$?; milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  fired=$$(echo $$($(call failed_assertions,$@))); last=$$(tail -n 1 $@); \
	  id=$$(echo $$(sed -n 's/^chest_tb: ID \([^ ]*\).*/\1/p' $@ | sort -u)); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ -z "$$fired" ] && [ "$$id" = "$(RULES_ID)" ]; then \
	    printf 'rules: %-13s passed in %d.%d s, ID %s\n' $* $$((milliseconds / 1000)) $$((milliseconds % 1000 / 100)) $$id; \
	  else \
	    printf 'rules: %-13s FAILED, exit %d, assertions: %s, ID: %s (expected $(RULES_ID)), last line: %s\n' \
	      $* $$status "$${fired:-none}" "$${id:-none}" "$$last"; \
	    false; \
	  fi

# Apply each fault to a copy of the RTL and require its named assertions to fire
rules-faults: $(RULES_CASES)/workload/taps.hex
	@rm -rf $(RULES_FAULT_OUT)
	@$(MAKE) --no-print-directory -k -j 1 $(RULES_FAULTS:%=rules-fault-%)
	@echo "rules-faults: all $(words $(RULES_FAULTS)) faults caught by their assertions"

rules-fault-%: tests/faults/%.patch
	@mkdir -p $(RULES_FAULT_OUT)/$* && cp -r rtl $(RULES_FAULT_OUT)/$*/ && patch -s -p1 -d $(RULES_FAULT_OUT)/$* < $<
	@if $(MAKE) --no-print-directory -k -j $(RULES_JOBS) rule-runs RULES_OUT=$(RULES_FAULT_OUT)/$*/logs \
	  RULES_RTL="$(addprefix $(RULES_FAULT_OUT)/$*/,$(RTL_FILES))" > $(RULES_FAULT_OUT)/$*/runs.txt 2>&1; then \
	  echo "rules-faults: $* FAILED, every run passed"; false; fi
	@named=$$(sed -n 's/^Assertion: //p' $<); \
	  fired=$$($(call failed_assertions,$(RULES_FAULT_OUT)/$*/logs/*.log)); \
	  missing=$$(for name in $$named; do echo "$$fired" | grep -qx "$$name" || echo "$$name"; done); \
	  if [ -z "$$named" ] || [ -n "$$missing" ]; then \
	    echo "rules-faults: $* FAILED, expected" $${missing:-an Assertion line} "to fire, fired:" $${fired:-none}; false; \
	  else \
	    echo "rules-faults: $* caught by" $$named "(fired:" $$fired")"; \
	  fi

# One rule run compiled without the lanes define, which must fail on the ID that it reads
# Without the define the RTL and the bench fall back to one lane and agree with each other,
# so only the ID check can tell.
RULES_DEFINE_FAULT_OUT := $(BUILD_DIR)/rules-define-fault
RULES_DEFINE_FAULT_RUN := start_irq

rules-define-fault: $(RULES_CASES)/workload/taps.hex
	@if [ $(LANES) -eq 1 ]; then \
	  echo "rules-define-fault: $(DESIGN) sets LANES 1, the default, so a run without the define cannot fail"; false; fi
	@rm -rf $(RULES_DEFINE_FAULT_OUT) && mkdir -p $(RULES_DEFINE_FAULT_OUT)
	@echo "rules-define-fault: $(RULES_DEFINE_FAULT_RUN) without CHEST_LANES, expecting ID $(RULES_ID)"
	@if $(MAKE) --no-print-directory $(RULES_DEFINE_FAULT_OUT)/$(RULES_DEFINE_FAULT_RUN).log \
	  RULES_OUT=$(RULES_DEFINE_FAULT_OUT) RULES_DEFINES= > $(RULES_DEFINE_FAULT_OUT)/runs.txt 2>&1; then \
	  cat $(RULES_DEFINE_FAULT_OUT)/runs.txt; echo "rules-define-fault: FAILED, the run passed without the define"; false; fi
	@cat $(RULES_DEFINE_FAULT_OUT)/runs.txt
	@grep -m 1 '^chest_tb: ID ' $(RULES_DEFINE_FAULT_OUT)/$(RULES_DEFINE_FAULT_RUN).log || \
	  { echo "rules-define-fault: FAILED, the run printed no ID"; false; }
	@if grep -q '^chest_tb: ID $(RULES_ID) ' $(RULES_DEFINE_FAULT_OUT)/$(RULES_DEFINE_FAULT_RUN).log; then \
	  echo "rules-define-fault: FAILED, the run read ID $(RULES_ID) without the define"; false; fi
	@echo "rules-define-fault: the run failed on its ID, as it must"

# Everything CI runs on a landing: the mainline's checks, then the derivative's quick ones
# Each configuration runs in a make of its own that is given its build folder.
ci:
	$(MAKE) --no-print-directory ci-main CONFIG=main BUILD_DIR=$(MAIN_BUILD_DIR)
	$(MAKE) --no-print-directory ci-l4 CONFIG=l4 BUILD_DIR=$(L4_BUILD_DIR)

ci-main: model-test function rules ci-flow chip-trial gate-check gate-check-fault scan-shift ci-test

ci-l4: bench rules rules-define-fault ci-flow ci-test

# Memory test and production test checks that CI runs in each configuration
ci-test: atpg-test sram-model-check sram-model-fault mbist-groups mbist-faults-ci mbist-mutants read-registers \
  read-registers-cone floorplan-headroom floorplan-ceiling-fault floorplan-outline-fault axi-release-proof \
  axi-release-proof-fault

# Clock tree, routing, GDS, views and sign-off
include flow/backend.mk

# Power per register group against release 1.1
include flow/power.mk

# Clock gates, gated subtrees and macro control registers in the netlist
include flow/gates.mk

# Floorplan headroom, read registers beside their SRAMs and the first clock tree
include flow/release15.mk

# Memory test runs with the macro probe, and planted macro faults
include tb/mbist.mk

# SRAM models with stuck cells against the kit's views
include tb/sram_model.mk

# Stuck-at test generation of the final netlist, and its gate-level validation
include atpg/atpg.mk
include atpg/validate.mk

# Power of the memory test groups against the virus power
include flow/mbist_power.mk

# Release proof of the AXI response valids
include tests/formal/formal.mk


# Pin order of the routed layout, for the hand-off
pin-order: $(DOC_DIR)/pin_order.csv
$(DOC_DIR)/pin_order.csv: scripts/pin_order.py $(LAST_DEF)
	mkdir -p $(@D)
	python3 scripts/pin_order.py --def $(LAST_DEF) --out $@

# Spare groups of the routed layout, for the hand-off
spare-list: $(DOC_DIR)/spares.csv
$(DOC_DIR)/spares.csv: scripts/spare_list.py $(LAST_DEF)
	mkdir -p $(@D)
	python3 scripts/spare_list.py --def $(LAST_DEF) --out $@

# Picture of the spare groups over the routed layout
spare-map: $(DOC_DIR)/spares.png
$(DOC_DIR)/spares.png: scripts/spare_map.py $(LAST_DEF)
	mkdir -p $(@D)
	python3 scripts/spare_map.py --def $(LAST_DEF) --png $@ \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEFS)

# Picture of the routed layout
picture: $(DOC_DIR)/layout.png
$(DOC_DIR)/layout.png: flow/picture.tcl $(LAST_DEF)
	mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAST_DEF) PICTURE=$(abspath $@) \
	  openroad -exit -no_splash flow/picture.tcl > $(BUILD_DIR)/eco/picture.log 2>&1

# Chip-level trial of the abstract
# The trial reads the kit and the abstract alone. chip-trial-bad covers one pin
# of a copy with an obstruction, and passes only if the trial fails on that pin.
TRIAL_ABSTRACT ?= $(VIEWS_DIR)/chest.lef
TRIAL_COVERED_PIN ?= tap_valid
TRIAL_INPUTS := scripts/chip_trial.tcl scripts/check_chip_trial.py $(TRIAL_ABSTRACT)

.PHONY: chip-trial chip-trial-bad

# Check the routed DEF even when the router fails, so that both verdicts show
chip_trial = rm -rf $(BUILD_DIR)/$(1) && export TRIAL_DIR=$(BUILD_DIR)/$(1) TRIAL_ABSTRACT=$(2) && \
  { $(call layout_stage,$(1),scripts/chip_trial.tcl,routed route_violations); routed=$$?; \
  grep -E '^chip_trial:' $(BUILD_DIR)/$(1)/$(1).log; \
  python3 scripts/check_chip_trial.py --def $(BUILD_DIR)/$(1)/chip_trial.def --abstract $(2) \
    --tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef --cells $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    > $(BUILD_DIR)/$(1)/check.txt 2>&1; checked=$$?; cat $(BUILD_DIR)/$(1)/check.txt; \
  [ $$routed -eq 0 ] && [ $$checked -eq 0 ]; }

chip-trial: $(TRIAL_INPUTS)
	@$(call chip_trial,chip-trial,$(TRIAL_ABSTRACT))

chip-trial-bad: $(TRIAL_INPUTS) scripts/cover_pin.py
	@mkdir -p $(BUILD_DIR)/chip-trial-covered
	@python3 scripts/cover_pin.py --lef $(TRIAL_ABSTRACT) --pin $(TRIAL_COVERED_PIN) \
	  --out $(BUILD_DIR)/chip-trial-covered/chest.lef
	@if ( $(call chip_trial,chip-trial-bad,$(BUILD_DIR)/chip-trial-covered/chest.lef) ); then \
	  echo "chip-trial-bad: FAIL, the trial passed with $(TRIAL_COVERED_PIN) under an obstruction"; false; \
	elif ! { grep -qE '^chip_trial: [1-9][0-9]* violation markers' $(BUILD_DIR)/chip-trial-bad/chip-trial-bad.log && \
	  grep -qsF -- 'net:$(TRIAL_COVERED_PIN) ' $(BUILD_DIR)/chip-trial-bad/drc.rpt; } && \
	  ! grep -qF -- 'check_chip_trial:   $(TRIAL_COVERED_PIN) on ' $(BUILD_DIR)/chip-trial-bad/check.txt; then \
	  echo "chip-trial-bad: FAIL, the trial failed but not on $(TRIAL_COVERED_PIN)"; false; \
	else \
	  echo "chip-trial-bad: the trial failed on $(TRIAL_COVERED_PIN) under an obstruction, as it must"; \
	fi
