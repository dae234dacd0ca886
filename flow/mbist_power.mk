# Power of the memory test groups

# The final views are read from MBIST_POWER_FINAL, so that a run can write its results into a
# build folder of its own while it reads another folder's layout. The sign-off report beside
# those views gives the virus power once it is of the same layout.
MBIST_POWER_FINAL ?= $(FINAL_DIR)
MBIST_POWER_REPORT ?= $(MBIST_POWER_FINAL:%/final=%)/signoff/chest/report.json
MBIST_POWER_NETLIST := $(MBIST_POWER_FINAL)/chest.v
MBIST_POWER_SPEF := $(MBIST_POWER_FINAL)/chest.typ.spef
MBIST_POWER_DIR := $(BUILD_DIR)/mbist-power
MBIST_POWER_TABLE ?= $(MBIST_POWER_DIR)/groups.rst
MBIST_POWER_LIMIT_MW ?=
MBIST_POWER_GROUPS := $(if $(filter 4,$(LANES)),0 1 2,0 1 2 3 4 5 6 7 8)
MBIST_POWER_ENGINES := layout openroad
MBIST_POWER_RUNS := $(foreach group,$(MBIST_POWER_GROUPS),$(foreach engine,$(MBIST_POWER_ENGINES),\
  $(MBIST_POWER_DIR)/group$(group)/$(engine)/power.json))
MBIST_POWER_SCOPE := mbist_power_tb/dut

.PHONY: mbist-power mbist-power-fault

# Keep each group's log, which make would otherwise take for an intermediate file
.PRECIOUS: $(MBIST_POWER_DIR)/group%/sim.log

# Gate-level file list of the final netlist
$(MBIST_POWER_DIR)/netlist.f: $(SIM_DIR)/cells.v $(MBIST_POWER_NETLIST)
	mkdir -p $(@D)
	printf '%s\n' $(CELL_VERILOG)/sg13g2_udp.v $(SIM_DIR)/cells.v $(SRAM_VERILOG) $(MBIST_POWER_NETLIST) > $@

# Run one group's memories alone and dump the window from its first access to DONE
# The log takes its final name only after a passing run, so a failed run is never taken for done.
$(MBIST_POWER_DIR)/group%/sim.log: tests/mbist_power_tb.sv $(MBIST_POWER_DIR)/netlist.f
	rm -f $@ && mkdir -p $(@D)
	$(call gate_simulation,$(MBIST_POWER_DIR)/netlist.f,tests/mbist_power_tb.sv,mbist_power_tb,$(@D)/simulation.log,\
	  +group=$* +lanes=$(LANES) +vcd=$(abspath $(@D))/window.vcd)
	@grep -E '^mbist_power:' $(@D)/simulation.log
	mv $(@D)/simulation.log $@

# Power of one group's window on the typical parasitics, in the layout tool and in OpenROAD
# The virus power comes from OpenROAD's power engine, which draws about twice the layout tool's
# power for an idle clocked flip-flop, so both engines run on the same inputs.
# Arguments: group, dump, scope, output folder and stage name
mbist_power_inputs = export MBIST_GROUP=$(1) MBIST_NETLIST=$(MBIST_POWER_NETLIST) MBIST_SPEF=$(MBIST_POWER_SPEF) \
  MBIST_VCD=$(2) MBIST_SCOPE=$(3) MBIST_POWER_OUT=$(4)
mbist_power_stage = $(call mbist_power_inputs,$(1),$(2),$(3),$(4)); \
  $(call layout_stage,$(5),scripts/mbist_power.tcl,)
mbist_power_openroad = $(call mbist_power_inputs,$(1),$(2),$(3),$(4)); mkdir -p $(BUILD_DIR)/$(5) && \
  openroad -threads $(THREADS) -no_splash -exit scripts/mbist_power.tcl > $(BUILD_DIR)/$(5)/$(5).log 2>&1 || \
  { grep -E 'ERROR|Error|error' $(BUILD_DIR)/$(5)/$(5).log | tail -20; false; }

$(MBIST_POWER_DIR)/group%/layout/power.json: scripts/mbist_power.tcl $(MBIST_POWER_DIR)/group%/sim.log $(MBIST_POWER_SPEF) $(SDC_FUNC)
	rm -rf $(@D)
	$(call mbist_power_stage,$*,$(MBIST_POWER_DIR)/group$*/window.vcd,$(MBIST_POWER_SCOPE),$(@D),mbist-power-group$*)
	@grep -E '^mbist_power:' $(BUILD_DIR)/mbist-power-group$*/mbist-power-group$*.log

$(MBIST_POWER_DIR)/group%/openroad/power.json: scripts/mbist_power.tcl $(MBIST_POWER_DIR)/group%/sim.log $(MBIST_POWER_SPEF) $(SDC_FUNC)
	rm -rf $(@D)
	$(call mbist_power_openroad,$*,$(MBIST_POWER_DIR)/group$*/window.vcd,$(MBIST_POWER_SCOPE),$(@D),mbist-power-openroad-group$*)
	@grep -E '^mbist_power:' $(BUILD_DIR)/mbist-power-openroad-group$*/mbist-power-openroad-group$*.log

# Compare every group with the virus power and write the table
# Arguments: limit, table and, to judge other runs, their folder and groups
mbist_power_judge = python3 scripts/mbist_power.py --design $(DESIGN) --lanes $(LANES) --groups $(or $(4),$(MBIST_POWER_GROUPS)) \
  --runs $(or $(3),$(MBIST_POWER_DIR)) --liberty-dir $(SRAM_DIR)/lib --macros "$(MACROS)" --signoff-report $(MBIST_POWER_REPORT) \
  --final $(MBIST_POWER_FINAL) $(if $(1),--limit $(1)) --out $(2)

mbist-power: scripts/mbist_power.py $(MBIST_POWER_RUNS)
	$(call mbist_power_judge,$(MBIST_POWER_LIMIT_MW),$(MBIST_POWER_TABLE))

# Runs that must fail: a group run that expects the other configuration's lanes, the comparison
# with a limit just below the heaviest group, which must name that group, the comparison with one
# group's OpenROAD run missing and without the last group, a power run whose dump scope names no
# pin, and a power run in each engine on a copy of the dump whose cell instances are renamed, as a
# dump of another netlist would be, so that only the ports take an activity from it
MBIST_POWER_FAULT_DIR := $(BUILD_DIR)/mbist-power-fault
MBIST_POWER_FAULT_GROUP := 0
MBIST_POWER_OTHER_LANES := $(if $(filter 4,$(LANES)),1,4)
MBIST_POWER_FAULT_VCD := $(MBIST_POWER_DIR)/group$(MBIST_POWER_FAULT_GROUP)/window.vcd
MBIST_POWER_SCOPE_STAGE := mbist-power-fault-scope
MBIST_POWER_SCOPE_OUT := $(MBIST_POWER_FAULT_DIR)/scope
MBIST_POWER_RENAMED_STAGE := mbist-power-fault-renamed
MBIST_POWER_RENAMED_OUT := $(MBIST_POWER_FAULT_DIR)/renamed
MBIST_POWER_OPENROAD_STAGE := mbist-power-fault-renamed-openroad
MBIST_POWER_OPENROAD_OUT := $(MBIST_POWER_FAULT_DIR)/renamed-openroad
MBIST_POWER_MISSING_DIR := $(MBIST_POWER_FAULT_DIR)/missing
MBIST_POWER_LAST_GROUP := $(lastword $(MBIST_POWER_GROUPS))
MBIST_POWER_SHORT_GROUPS := $(filter-out $(MBIST_POWER_LAST_GROUP),$(MBIST_POWER_GROUPS))
mbist-power-fault: scripts/mbist_power.py $(MBIST_POWER_RUNS)
	@rm -rf $(MBIST_POWER_FAULT_DIR) && mkdir -p $(MBIST_POWER_FAULT_DIR)
	@if ( $(call gate_simulation,$(MBIST_POWER_DIR)/netlist.f,tests/mbist_power_tb.sv,mbist_power_tb,$(MBIST_POWER_FAULT_DIR)/lanes.log,+group=0 +lanes=$(MBIST_POWER_OTHER_LANES) +vcd=$(abspath $(MBIST_POWER_FAULT_DIR))/lanes.vcd) ) \
	  > /dev/null; then echo "mbist-power-fault: FAIL, the group run passed at LANES $(MBIST_POWER_OTHER_LANES)"; exit 1; fi
	@grep -o 'mbist_power: ID .* expected version 3 at LANES $(MBIST_POWER_OTHER_LANES)' $(MBIST_POWER_FAULT_DIR)/lanes.log || \
	  { tail -n 5 $(MBIST_POWER_FAULT_DIR)/lanes.log; echo "mbist-power-fault: FAIL, the group run failed on another cause"; exit 1; }
	@echo "mbist-power-fault: the group run failed on the ID at LANES $(MBIST_POWER_OTHER_LANES), as it must"
	@$(call mbist_power_judge,,$(MBIST_POWER_FAULT_DIR)/groups.rst) > $(MBIST_POWER_FAULT_DIR)/figures.txt || true
	@heaviest=$$(sed -n 's/^Heaviest group: \([0-9]*\), \([0-9.]*\) mW.*/\1 \2/p' $(MBIST_POWER_FAULT_DIR)/groups.rst); \
	  if [ -z "$$heaviest" ]; then \
	    cat $(MBIST_POWER_FAULT_DIR)/figures.txt; echo "mbist-power-fault: FAIL, no heaviest group in the table"; exit 1; fi; \
	  set -- $$heaviest; limit=$$(awk -v power=$$2 'BEGIN { printf "%.2f", power - 0.01 }'); \
	  echo "mbist-power-fault: limit $$limit mW, below group $$1 at $$2 mW"; \
	  if $(MAKE) --no-print-directory mbist-power MBIST_POWER_LIMIT_MW=$$limit \
	    MBIST_POWER_TABLE=$(MBIST_POWER_FAULT_DIR)/limited.rst > $(MBIST_POWER_FAULT_DIR)/limited.txt 2>&1; then \
	    echo "mbist-power-fault: FAIL, the comparison passed a limit of $$limit mW"; exit 1; fi; \
	  if ! grep -q "^mbist_power: FAIL group $$1: .* over the virus power of $$limit mW" $(MBIST_POWER_FAULT_DIR)/limited.txt; then \
	    tail -n 5 $(MBIST_POWER_FAULT_DIR)/limited.txt; echo "mbist-power-fault: FAIL, group $$1 was not named"; exit 1; fi; \
	  grep '^mbist_power: FAIL' $(MBIST_POWER_FAULT_DIR)/limited.txt; \
	  echo "mbist-power-fault: the comparison failed on group $$1 at $$limit mW, as it must"
	@for group in $(MBIST_POWER_GROUPS); do \
	  mkdir -p $(MBIST_POWER_MISSING_DIR)/group$$group && \
	  for part in sim.log window.vcd $(MBIST_POWER_ENGINES); do \
	    ln -s $(abspath $(MBIST_POWER_DIR))/group$$group/$$part $(MBIST_POWER_MISSING_DIR)/group$$group/$$part; done; done
	@rm $(MBIST_POWER_MISSING_DIR)/group$(MBIST_POWER_FAULT_GROUP)/openroad
	@if $(call mbist_power_judge,,$(MBIST_POWER_MISSING_DIR)/groups.rst,$(MBIST_POWER_MISSING_DIR)) \
	  > $(MBIST_POWER_FAULT_DIR)/missing.txt 2>&1; then \
	  echo "mbist-power-fault: FAIL, the comparison passed without group $(MBIST_POWER_FAULT_GROUP)'s OpenROAD run"; exit 1; fi
	@grep '^mbist_power: FAIL missing file .*/group$(MBIST_POWER_FAULT_GROUP)/openroad/power.json' \
	  $(MBIST_POWER_FAULT_DIR)/missing.txt || \
	  { tail -n 5 $(MBIST_POWER_FAULT_DIR)/missing.txt; echo "mbist-power-fault: FAIL, the comparison failed on another cause"; exit 1; }
	@echo "mbist-power-fault: the comparison failed without group $(MBIST_POWER_FAULT_GROUP)'s OpenROAD run, as it must"
	@if $(call mbist_power_judge,,$(MBIST_POWER_FAULT_DIR)/short.rst,,$(MBIST_POWER_SHORT_GROUPS)) \
	  > $(MBIST_POWER_FAULT_DIR)/short.txt 2>&1; then \
	  echo "mbist-power-fault: FAIL, the comparison passed without group $(MBIST_POWER_LAST_GROUP)"; exit 1; fi
	@grep '^mbist_power: FAIL memories .* in no group that was run' $(MBIST_POWER_FAULT_DIR)/short.txt || \
	  { tail -n 5 $(MBIST_POWER_FAULT_DIR)/short.txt; echo "mbist-power-fault: FAIL, the comparison failed on another cause"; exit 1; }
	@echo "mbist-power-fault: the comparison failed without group $(MBIST_POWER_LAST_GROUP), as it must"
	@if ( $(call mbist_power_stage,$(MBIST_POWER_FAULT_GROUP),$(MBIST_POWER_FAULT_VCD),mbist_power_tb,$(MBIST_POWER_SCOPE_OUT),$(MBIST_POWER_SCOPE_STAGE)) ) \
	  > $(MBIST_POWER_FAULT_DIR)/scope.txt 2>&1 || [ -e $(MBIST_POWER_SCOPE_OUT)/power.json ]; then \
	  echo "mbist-power-fault: FAIL, the power run passed a dump scope above the design"; exit 1; fi
	@grep -q '^mbist_power: netlist' $(BUILD_DIR)/$(MBIST_POWER_SCOPE_STAGE)/$(MBIST_POWER_SCOPE_STAGE).log && \
	  ! grep -q '^mbist_power: activity read' $(BUILD_DIR)/$(MBIST_POWER_SCOPE_STAGE)/$(MBIST_POWER_SCOPE_STAGE).log || \
	  { tail -n 5 $(MBIST_POWER_FAULT_DIR)/scope.txt; echo "mbist-power-fault: FAIL, the run did not stop at the dump"; exit 1; }
	@echo "mbist-power-fault: the power run stopped at a dump scope above the design, as it must"
	@awk '/^\$$scope/ && ++depth == 3 { $$3 = "renamed_" $$3 } { print } /^\$$upscope/ { depth-- } /^\$$enddefinitions/ { exit }' \
	  $(MBIST_POWER_FAULT_VCD) > $(MBIST_POWER_FAULT_DIR)/renamed.vcd
	@sed '1,/^\$$enddefinitions/d' $(MBIST_POWER_FAULT_VCD) >> $(MBIST_POWER_FAULT_DIR)/renamed.vcd
	@if ( $(call mbist_power_stage,$(MBIST_POWER_FAULT_GROUP),$(MBIST_POWER_FAULT_DIR)/renamed.vcd,$(MBIST_POWER_SCOPE),$(MBIST_POWER_RENAMED_OUT),$(MBIST_POWER_RENAMED_STAGE)) ) \
	  > $(MBIST_POWER_FAULT_DIR)/renamed.txt 2>&1; then \
	  echo "mbist-power-fault: FAIL, the power run passed a dump whose cells are renamed"; exit 1; fi
	@grep -q 'mbist_power: only .* of the pins annotated' $(BUILD_DIR)/$(MBIST_POWER_RENAMED_STAGE)/$(MBIST_POWER_RENAMED_STAGE).log || \
	  { tail -n 5 $(MBIST_POWER_FAULT_DIR)/renamed.txt; echo "mbist-power-fault: FAIL, the run failed on another cause"; exit 1; }
	@grep -h '^mbist_power: .* pins annotated' $(BUILD_DIR)/$(MBIST_POWER_RENAMED_STAGE)/$(MBIST_POWER_RENAMED_STAGE).log
	@echo "mbist-power-fault: the power run failed on a dump whose cells are renamed, as it must"
	@if ( $(call mbist_power_openroad,$(MBIST_POWER_FAULT_GROUP),$(MBIST_POWER_FAULT_DIR)/renamed.vcd,$(MBIST_POWER_SCOPE),$(MBIST_POWER_OPENROAD_OUT),$(MBIST_POWER_OPENROAD_STAGE)) ) \
	  > $(MBIST_POWER_FAULT_DIR)/renamed-openroad.txt 2>&1 || [ -e $(MBIST_POWER_OPENROAD_OUT)/power.json ]; then \
	  echo "mbist-power-fault: FAIL, the OpenROAD run passed a dump whose cells are renamed"; exit 1; fi
	@grep -q 'mbist_power: only .* of the pins annotated' $(BUILD_DIR)/$(MBIST_POWER_OPENROAD_STAGE)/$(MBIST_POWER_OPENROAD_STAGE).log || \
	  { tail -n 5 $(MBIST_POWER_FAULT_DIR)/renamed-openroad.txt; echo "mbist-power-fault: FAIL, the OpenROAD run failed on another cause"; exit 1; }
	@grep -h '^mbist_power: .* pins annotated' $(BUILD_DIR)/$(MBIST_POWER_OPENROAD_STAGE)/$(MBIST_POWER_OPENROAD_STAGE).log
	@echo "mbist-power-fault: the OpenROAD run failed on a dump whose cells are renamed, as it must"
