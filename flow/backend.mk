# Clock tree, routing, hand-off views and sign-off of chest

CTS_DB := $(BUILD_DIR)/cts/chest.cts.odb
ROUTED_DB := $(BUILD_DIR)/route/chest.routed.odb
ROUTED_DEF := $(BUILD_DIR)/route/chest.routed.def
ROUTED_NETLIST := $(BUILD_DIR)/route/chest.routed.v

# Post-route repair, whose database every later step reads
include flow/eco.mk

# Hand-off folder, its work folder and the prefix of its stages' log folders
FINAL_DIR := $(BUILD_DIR)/final
VIEW_WORK := $(BUILD_DIR)/final-work
VIEW_STAGE := final
GDS := $(FINAL_DIR)/chest.gds
CORNERS := slow typ fast
MODES := func shift
REPORT_CORNERS := slow fast
VIEW_SDC := $(VIEW_WORK)/chest_func.views.sdc
ABSTRACT_RAW := $(VIEW_WORK)/chest.raw.lef
SPEFS := $(foreach corner,$(CORNERS),$(FINAL_DIR)/chest.$(corner).spef)
TIMING_VIEWS := $(foreach corner,$(CORNERS),$(FINAL_DIR)/chest_$(corner).lib)
HANDOFF_SDCS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(FINAL_DIR)/chest_$(mode)_$(corner).sdc))
TIMING_REPORTS := $(foreach mode,$(MODES),$(foreach corner,$(REPORT_CORNERS),$(FINAL_DIR)/timing/$(mode)_$(corner)/summary.rpt))
SDC_CHECKS := $(foreach mode,$(MODES),$(foreach corner,$(REPORT_CORNERS),$(VIEW_WORK)/compare/$(mode)_$(corner)/ports.tsv))
SIGNOFF_OUT := $(BUILD_DIR)/signoff/chest
SIM_DIR := $(BUILD_DIR)/backend/sim
CELL_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_VERILOG := $(foreach macro,$(MACROS) RM_IHPSG13_1P_core_behavioral_bm_bist,$(SRAM_DIR)/verilog/$(macro).v)
export VIEW_SDC FINAL_DIR ABSTRACT_RAW

.PHONY: cts route final gds spef views skew clock-slew topmetal check-spares equivalence-final ir-map ir-picture scan-shift xcheck signoff \
  signoff-config reset-query reset-query-fault sram-branch-paths handoff check-abstract sdc-compare update-views

# Clock tree and the repairs on it
cts: $(CTS_DB)
$(CTS_DB): flow/cts.tcl flow/corners.tcl $(PLACED) $(SDC_FUNC)
	$(call layout_stage,cts,flow/cts.tcl,placement power_grid)
	@grep -E '^cts:' $(BUILD_DIR)/cts/cts.log

# Global and detailed routing
route: $(ROUTED_DEF)
$(ROUTED_DB) $(ROUTED_DEF) $(ROUTED_NETLIST) &: flow/route.tcl flow/corners.tcl $(CTS_DB)
	$(call layout_stage,route,flow/route.tcl,placement power_grid routed route_violations antennas)
	@grep -E '^route:' $(BUILD_DIR)/route/route.log

# GDS of the routed layout with the kit's cells and SRAMs
gds: $(GDS)
$(GDS): flow/gds.py $(LAST_DEF)
	mkdir -p $(FINAL_DIR)
	python3 flow/gds.py --def $(LAST_DEF) --out $@ --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEFS) \
	  --gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  $(foreach macro,$(notdir $(MACRO_LEFS:.lef=.gds)),$(SRAM_DIR)/gds/$(macro)) > $(FINAL_DIR)/gds.log 2>&1 \
	  || { tail -5 $(FINAL_DIR)/gds.log; false; }
	@grep '^gds:' $(FINAL_DIR)/gds.log

# Timing views, parasitics and the raw abstract, one corner a session
$(VIEW_SDC): $(SDC_FUNC)
	mkdir -p $(VIEW_WORK)
	grep -v '^set_driving_cell' $(SDC_FUNC) > $@

$(FINAL_DIR)/chest_%.lib $(FINAL_DIR)/chest.%.spef: flow/finish.tcl $(LAST_DB) $(VIEW_SDC)
	mkdir -p $(FINAL_DIR)
	export CORNER=$* LAST_DB=$(LAST_DB); $(call layout_stage,$(VIEW_STAGE)-$*,flow/finish.tcl,)
	@grep -E '^final:' $(BUILD_DIR)/$(VIEW_STAGE)-$*/$(VIEW_STAGE)-$*.log

$(ABSTRACT_RAW): $(FINAL_DIR)/chest_slow.lib

# Abstract of the L, with the notch and TopMetal2 left free
$(FINAL_DIR)/chest.lef: scripts/abstract_lef.py $(ABSTRACT_RAW) $(LAST_DEF) $(SIGNOFF_CONFIG)
	python3 scripts/abstract_lef.py --lef $(ABSTRACT_RAW) --def $(LAST_DEF) \
	  --tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef --config $(SIGNOFF_CONFIG) --out $@

check-abstract: $(FINAL_DIR)/chest.lef $(DOC_DIR)/pin_order.csv
	python3 scripts/check_abstract.py --lef $(FINAL_DIR)/chest.lef --def $(LAST_DEF) \
	  --pins $(DOC_DIR)/pin_order.csv --config $(SIGNOFF_CONFIG)

# Stand-alone constraints of each mode at each corner
handoff_sdc = mkdir -p $(VIEW_WORK) && export MODE=$(1) CORNER=$(2) MODE_SDC=$(3) \
  SPEF=$(FINAL_DIR)/chest.$(2).spef OUT=$(FINAL_DIR)/chest_$(1)_$(2).sdc WORK=$(VIEW_WORK); \
  $(call layout_stage,$(VIEW_STAGE)-sdc-$(1)-$(2),scripts/handoff_sdc.tcl,clocked) && \
  grep -E '^handoff_sdc: .* (mean|wrote)' $(BUILD_DIR)/$(VIEW_STAGE)-sdc-$(1)-$(2)/$(VIEW_STAGE)-sdc-$(1)-$(2).log

$(FINAL_DIR)/chest_func_%.sdc: scripts/handoff_sdc.tcl $(SDC_FUNC) $(FINAL_DIR)/chest.%.spef $(LAST_DB)
	$(call handoff_sdc,func,$*,$(SDC_FUNC))

$(FINAL_DIR)/chest_shift_%.sdc: scripts/handoff_sdc.tcl $(SDC_SHIFT) $(FINAL_DIR)/chest.%.spef $(LAST_DB)
	$(call handoff_sdc,shift,$*,$(SDC_SHIFT))

# Pin order for the hand-off
$(FINAL_DIR)/chest_pins.csv: $(DOC_DIR)/pin_order.csv
	mkdir -p $(FINAL_DIR)
	cp $< $@

spef: $(SPEFS)
views: $(TIMING_VIEWS) $(FINAL_DIR)/chest.lef $(HANDOFF_SDCS) $(FINAL_DIR)/chest_pins.csv

# Copy the views just built into the configuration's views folder, to commit them with a release
update-views: views
	mkdir -p $(VIEWS_DIR)
	cp $(FINAL_DIR)/chest.lef $(TIMING_VIEWS) $(HANDOFF_SDCS) $(FINAL_DIR)/chest_pins.csv $(VIEWS_DIR)/

# Layout views that the sign-off run and the own checks read
final: gds spef views $(FINAL_DIR)/chest.v
	@ls $(FINAL_DIR)

$(FINAL_DIR)/chest.v: $(LAST_NETLIST)
	mkdir -p $(FINAL_DIR)
	cp $< $@

$(FINAL_DIR)/chest.odb: $(LAST_DB)
	mkdir -p $(FINAL_DIR)
	cp $< $@

$(FINAL_DIR)/chest.def: $(LAST_DEF)
	mkdir -p $(FINAL_DIR)
	cp $< $@

# Timing reports of each mode at the slow and fast corners, on the sign-off constraints
timing_report = export MODE=$(1) CORNER=$(2) MODE_SDC=$(3) SPEF=$(FINAL_DIR)/chest.$(2).spef REPORT_DIR=$(4); \
  $(call layout_stage,$(VIEW_STAGE)-$(5)-$(1)-$(2),scripts/timing_report.tcl,clocked) && \
  grep -E '^timing_report: ' $(BUILD_DIR)/$(VIEW_STAGE)-$(5)-$(1)-$(2)/$(VIEW_STAGE)-$(5)-$(1)-$(2).log

$(FINAL_DIR)/timing/func_%/summary.rpt: scripts/timing_report.tcl $(SDC_FUNC) $(FINAL_DIR)/chest.%.spef $(LAST_DB)
	$(call timing_report,func,$*,$(SDC_FUNC),$(FINAL_DIR)/timing/func_$*,timing)

$(FINAL_DIR)/timing/shift_%/summary.rpt: scripts/timing_report.tcl $(SDC_SHIFT) $(FINAL_DIR)/chest.%.spef $(LAST_DB)
	$(call timing_report,shift,$*,$(SDC_SHIFT),$(FINAL_DIR)/timing/shift_$*,timing)

# Port slack under the hand-off constraints, which must equal the sign-off's
$(VIEW_WORK)/compare/%/ports.tsv: scripts/timing_report.tcl $(FINAL_DIR)/chest_%.sdc
	$(call timing_report,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FINAL_DIR)/chest_$*.sdc,$(VIEW_WORK)/compare/$*,compare)

sdc-compare: $(TIMING_REPORTS) $(SDC_CHECKS)
	python3 scripts/compare_port_slack.py --tolerance 0.010 \
	  $(foreach run,$(MODES:%=%_slow) $(MODES:%=%_fast),--pair $(run) $(FINAL_DIR)/timing/$(run)/ports.tsv \
	  $(VIEW_WORK)/compare/$(run)/ports.tsv) > $(FINAL_DIR)/timing/sdc_comparison.txt; \
	  status=$$?; cat $(FINAL_DIR)/timing/sdc_comparison.txt; exit $$status

# Hand-off folder, after a whole sign-off run
handoff: final $(FINAL_DIR)/chest.odb $(FINAL_DIR)/chest.def $(TIMING_REPORTS) check-abstract sdc-compare ir-map \
  $(DOC_DIR)/spares.csv
	@ls -l $(FINAL_DIR) $(FINAL_DIR)/timing

# Skew and insertion delay over every sink, each mode at three corners on their own parasitics
skew clock-slew: $(LAST_DEF) $(SPEFS)
	export CHECK=$@ LAYOUT_DEF=$(LAST_DEF) SPEF=$(FINAL_DIR)/chest.CORNER.spef MODE=func MODE_SDC=$(SDC_FUNC); \
	  $(call layout_stage,$@-func,scripts/check_skew.tcl,)
	@grep -E '^skew:' $(BUILD_DIR)/$@-func/$@-func.log
	export CHECK=$@ LAYOUT_DEF=$(LAST_DEF) SPEF=$(FINAL_DIR)/chest.CORNER.spef MODE=shift MODE_SDC=$(SDC_SHIFT); \
	  $(call layout_stage,$@-shift,scripts/check_skew.tcl,)
	@grep -E '^skew:' $(BUILD_DIR)/$@-shift/$@-shift.log

# Every spare group still whole, tied and clocked in the final layout
check-spares: $(LAST_DEF)
	python3 scripts/check_floorplan.py --def $(LAST_DEF) --netlist $(NETLIST) --config $(SIGNOFF_CONFIG) \
	  --spare-plan $(SPARE_PLAN) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEFS) --spares-only

# Equivalence of the repaired netlist with the RTL
equivalence-final: $(LAST_NETLIST)
	$(call equivalence,final,$(LAST_NETLIST))

# Nothing on TopMetal2 and nothing in the equalizer's notch
topmetal: $(GDS)
	python3 scripts/check_topmetal.py --def $(LAST_DEF) --gds $(GDS)

# Drop map at 1.25 times the power-virus power, after a whole sign-off run
ir-map:
	mkdir -p $(FINAL_DIR)
	python3 scripts/ir_map.py --ir $(SIGNOFF_OUT)/ir --netlist $(LAST_NETLIST) --def $(LAST_DEF) \
	  --png $(FINAL_DIR)/chest_ir.png > $(FINAL_DIR)/chest_ir.txt; \
	  status=$$?; cat $(FINAL_DIR)/chest_ir.txt; exit $$status

# Drop map for the documents, from the last ir-map run
ir-picture: $(DOC_DIR)/ir_map.png
$(DOC_DIR)/ir_map.png: $(FINAL_DIR)/chest_ir.png
	mkdir -p $(@D)
	cp $< $@

# Gate-level simulations of the routed netlist
# The cell models are copied with a 1 ns clock-to-output delay on every
# flip-flop, because in zero-delay simulation the clock tree's buffers would
# otherwise let a flip-flop see its neighbour's new value.
$(SIM_DIR)/cells.v: $(CELL_VERILOG)/sg13g2_stdcell.v
	mkdir -p $(SIM_DIR)
	awk '/^module /{flop = ($$2 ~ /^sg13g2_s?df/)} flop && /^[ \t]*buf \(Q(_N)?,/{sub(/buf \(/, "buf #1 (")} {print}' $< > $@

$(SIM_DIR)/netlist.f: $(SIM_DIR)/cells.v $(LAST_NETLIST)
	printf '%s\n' $(CELL_VERILOG)/sg13g2_udp.v $(SIM_DIR)/cells.v $(SRAM_VERILOG) $(LAST_NETLIST) > $@

scan-shift: $(SIM_DIR)/netlist.f tests/scan_shift_tb.sv
	@echo "scan-shift: $(LAST_NETLIST) at LANES $(LANES), chain lengths from $(BUILD_DIR)/place/place.log"
	$(call gate_simulation,$(SIM_DIR)/netlist.f,tests/scan_shift_tb.sv,scan_shift_tb,$(SIM_DIR)/scan_shift.log,\
	  $(shell sed -n 's/^scan: chain \([0-9]\) on .* holds \([0-9]*\) flip-flops$$/+length\1=\2/p' $(BUILD_DIR)/place/place.log))
	@grep -E '^scan:' $(SIM_DIR)/scan_shift.log

xcheck: $(SIM_DIR)/netlist.f tests/xcheck_tb.sv
	@echo "xcheck: $(LAST_NETLIST) at LANES $(LANES)"
	$(call gate_simulation,$(SIM_DIR)/netlist.f,tests/xcheck_tb.sv,xcheck_tb,$(SIM_DIR)/xcheck.log,)
	@grep -E '^xcheck:' $(SIM_DIR)/xcheck.log

# Setup from the fold's blended word and hold into the average memories' data branches
sram-branch-paths: scripts/sram_branch_report.tcl $(LAST_DB) $(FINAL_DIR)/chest.slow.spef $(FINAL_DIR)/chest.fast.spef
	mkdir -p $(FINAL_DIR)/timing
	export CORNER=slow SPEF=$(FINAL_DIR)/chest.slow.spef REPORT=$(FINAL_DIR)/timing/sram_branch_slow.rpt; \
	  $(call layout_stage,sram-branch-slow,scripts/sram_branch_report.tcl,clocked)
	export CORNER=fast SPEF=$(FINAL_DIR)/chest.fast.spef REPORT=$(FINAL_DIR)/timing/sram_branch_fast.rpt; \
	  $(call layout_stage,sram-branch-fast,scripts/sram_branch_report.tcl,clocked)
	@grep -hE '^sram_branch: (slow|fast) ' $(BUILD_DIR)/sram-branch-slow/sram-branch-slow.log \
	  $(BUILD_DIR)/sram-branch-fast/sram-branch-fast.log

# Asynchronous resets: only the response valids, cleared from s_axi_aresetn and feeding their own outputs
reset-query: $(LAST_NETLIST)
	python3 scripts/check_async_resets.py --netlist $(LAST_NETLIST)

# The query on two copies of the netlist, which must fail on the register named: in one the
# irq register takes the AXI domain's synchronized reset on its asynchronous reset pin, in the
# other the bvalid register takes it in place of its clear from the pin
RESET_FAULT_DIR := $(BUILD_DIR)/reset-fault
reset-query-fault: $(LAST_NETLIST) scripts/plant_async_reset.py
	mkdir -p $(RESET_FAULT_DIR)
	python3 scripts/plant_async_reset.py --netlist $< --out $(RESET_FAULT_DIR)/irq.v --register u_regs.irq
	@if python3 scripts/check_async_resets.py --netlist $(RESET_FAULT_DIR)/irq.v > $(RESET_FAULT_DIR)/irq.txt; then \
	  cat $(RESET_FAULT_DIR)/irq.txt; echo "reset-query-fault: the query passed an asynchronous reset on irq"; false; fi
	@grep -E 'FAIL u_regs\.irq\S*, reset by u_axi_reset_sync\.u_sync\.synchronized_value' $(RESET_FAULT_DIR)/irq.txt || \
	  { cat $(RESET_FAULT_DIR)/irq.txt; echo "reset-query-fault: irq was not named"; false; }
	@echo "reset-query-fault: the query failed on irq, as it must"
	python3 scripts/plant_async_reset.py --netlist $< --out $(RESET_FAULT_DIR)/bvalid.v --register u_axi_slave.bvalid
	@if python3 scripts/check_async_resets.py --netlist $(RESET_FAULT_DIR)/bvalid.v > $(RESET_FAULT_DIR)/bvalid.txt; then \
	  cat $(RESET_FAULT_DIR)/bvalid.txt; echo "reset-query-fault: the query passed bvalid reset from the synchronizer"; false; fi
	@grep -E 'FAIL u_axi_slave\.bvalid\S*, accepted only with a clear from s_axi_aresetn, test_mode, is reset from u_axi_reset_sync' \
	  $(RESET_FAULT_DIR)/bvalid.txt || { cat $(RESET_FAULT_DIR)/bvalid.txt; echo "reset-query-fault: bvalid was not named"; false; }
	@echo "reset-query-fault: the query failed on bvalid, as it must"

# Both configurations from a clean checkout, the mainline first
# Each runs in a make of its own that is given its build folder, because a
# folder given on this command line would otherwise reach both. Both always
# run, and the target fails if either failed.
signoff:
	@failed=; \
	  $(MAKE) --no-print-directory signoff-config CONFIG=main BUILD_DIR=$(MAIN_BUILD_DIR) || failed="$$failed main"; \
	  $(MAKE) --no-print-directory signoff-config CONFIG=l4 BUILD_DIR=$(L4_BUILD_DIR) || failed="$$failed l4"; \
	  if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; false; fi
	@echo "signoff: the mainline and the four-lane derivative passed"

# One configuration from a clean checkout, then the whole sign-off and the own checks
# SIGNOFF_FLAGS=--record writes the sign-off record of a new layout instead of checking it.
# Every check runs even after one fails, and the target fails if any did. The
# sign-off run stands on a line of its own so that make -n only prints it.
signoff-config: final
	rm -f $(BUILD_DIR)/signoff.failed
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || echo "sign-off run" >> $(BUILD_DIR)/signoff.failed
	$(MAKE) -k skew clock-slew topmetal check-spares equivalence-final handoff chip-trial chip-trial-bad \
	  scan-shift xcheck rules reset-query reset-query-fault power-groups power-groups-fault gate-check gate-check-fault sram-branch-paths \
	  read-registers-final mbist-power mbist-power-fault sram-model-check sram-model-fault mbist-faults atpg-test atpg \
	  atpg-validate axi-release-proof axi-release-proof-fault \
	  $(RELEASE_CHECKS) TRIAL_ABSTRACT=$(FINAL_DIR)/chest.lef ATPG_CREDIT=$(MBIST_DIR)/faults/credit.txt \
	  || echo "own checks" >> $(BUILD_DIR)/signoff.failed
	@if [ -e $(BUILD_DIR)/signoff.failed ]; then echo "signoff: $(CONFIG) failed:" $$(cat $(BUILD_DIR)/signoff.failed); false; fi
	@echo "signoff: $(CONFIG): the sign-off run and every own check passed"
