# Memory test with the macro probe, and planted macro faults

MBIST_DIR = $(BUILD_DIR)/mbist
MBIST_RTL = $(RTL_FILES)
MBIST_LIBRARY = $(CELL_VERILOG)/sg13g2_stdcell.v
MBIST_MODELS = $(CELL_VERILOG)/sg13g2_udp.v $(SRAM_VERILOG)
MBIST_BENCH = $(BENCH_FILES) tb/chest_mbist_probe.sv
MBIST_ID = $(shell printf '0x0003%04x' $(LANES))
MBIST_JOBS ?= 8

.PHONY: mbist-groups mbist-faults mbist-faults-ci

# List the faults, and write the simulator's rows and the module that plants each fault
# The full set goes to faults/ and the short set for CI to faults-ci/.
$(MBIST_DIR)/faults/chest_mbist_nets.sv: scripts/mbist_faults.py $(DESIGN) $(RTL_FILES)
	python3 scripts/mbist_faults.py plan --design $(DESIGN) --models $(SRAM_DIR)/verilog --out $(@D)

$(MBIST_DIR)/faults-ci/chest_mbist_nets.sv: scripts/mbist_faults.py $(DESIGN) $(RTL_FILES)
	python3 scripts/mbist_faults.py plan --design $(DESIGN) --models $(SRAM_DIR)/verilog --out $(@D) --subset

# Run the memory test with the probe on the macro pins, which checks the groups and the accesses
mbist-groups: $(MBIST_DIR)/faults-ci/chest_mbist_nets.sv
	@echo "mbist-groups: the memory test run of $(DESIGN) with the macro probe, expecting ID $(MBIST_ID)"
	@start=$$(date +%s); \
	  $(call rule_simulation,$(MBIST_LIBRARY),$(MBIST_MODELS) $(MBIST_RTL) $(MBIST_BENCH) $<,chest_tb,$(MBIST_DIR)/groups.log,+test=mbist,$(DEFINES)); \
	  status=$$?; grep -E '^chest_tb: ID|probe:|ERROR' $(MBIST_DIR)/groups.log; \
	  id=$$(echo $$(sed -n 's/^chest_tb: ID \([^ ]*\).*/\1/p' $(MBIST_DIR)/groups.log | sort -u)); \
	  if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(MBIST_DIR)/groups.log || grep -q 'BENCH FAIL' $(MBIST_DIR)/groups.log \
	    || [ "$$id" != "$(MBIST_ID)" ] || ! grep -q 'probe: group' $(MBIST_DIR)/groups.log; then \
	    echo "mbist-groups: FAILED, exit $$status, ID $${id:-none}, see $(MBIST_DIR)/groups.log"; false; \
	  else \
	    echo "mbist-groups: passed in $$(( $$(date +%s) - start )) s"; \
	  fi

# Run every fault of a set from one build and credit the macro pins
# The credit fails on a run without a verdict and on a missed fault not listed as undetectable.
mbist_fault_runs = start=$$(date +%s); rows=$$(wc -l < $(MBIST_DIR)/$(1)/rows.txt); \
  echo "$(2): $$rows runs of $(DESIGN), $(MBIST_JOBS) at a time"; \
  $(call batch_simulation,$(MBIST_LIBRARY),$(MBIST_MODELS) $(MBIST_RTL) $(MBIST_BENCH) $(MBIST_DIR)/$(1)/chest_mbist_nets.sv,chest_tb,$(MBIST_DIR)/$(1)/rows.txt,$(MBIST_DIR)/$(1)/logs,$(DEFINES),$(MBIST_JOBS)); \
  echo "$(2): $$rows runs took $$(( $$(date +%s) - start )) s"; \
  python3 scripts/mbist_faults.py credit --out $(MBIST_DIR)/$(1) --logs $(MBIST_DIR)/$(1)/logs

mbist-faults: $(MBIST_DIR)/faults/chest_mbist_nets.sv
	@$(call mbist_fault_runs,faults,mbist-faults)

mbist-faults-ci: $(MBIST_DIR)/faults-ci/chest_mbist_nets.sv
	@$(call mbist_fault_runs,faults-ci,mbist-faults-ci)
