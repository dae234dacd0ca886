# Memory test with the macro probe, and planted macro faults

MBIST_DIR = $(BUILD_DIR)/mbist
MBIST_RTL = $(RTL_FILES)
MBIST_LIBRARY = $(CELL_VERILOG)/sg13g2_stdcell.v
MBIST_MODELS = $(CELL_VERILOG)/sg13g2_udp.v $(SRAM_VERILOG)
MBIST_BENCH = $(BENCH_FILES) tb/chest_mbist_probe.sv
MBIST_ID = $(shell printf '0x0003%04x' $(LANES))
MBIST_JOBS ?= 8

.PHONY: mbist-groups mbist-faults mbist-faults-ci mbist-mutants

# List the faults, and write the simulator's rows and the module that plants each fault
# The full set goes to faults/, the short set for CI to faults-ci/ and the set for the
# failure report's mutants to faults-mutants/.
$(MBIST_DIR)/faults/chest_mbist_nets.sv: scripts/mbist_faults.py $(DESIGN) $(RTL_FILES)
	python3 scripts/mbist_faults.py plan --design $(DESIGN) --models $(SRAM_DIR)/verilog --out $(@D)

$(MBIST_DIR)/faults-ci/chest_mbist_nets.sv: scripts/mbist_faults.py $(DESIGN) $(RTL_FILES)
	python3 scripts/mbist_faults.py plan --design $(DESIGN) --models $(SRAM_DIR)/verilog --out $(@D) --set ci

$(MBIST_DIR)/faults-mutants/chest_mbist_nets.sv: scripts/mbist_faults.py $(DESIGN) $(RTL_FILES)
	python3 scripts/mbist_faults.py plan --design $(DESIGN) --models $(SRAM_DIR)/verilog --out $(@D) --set mutants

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

# Run every fault of a set from one build: $(call mbist_batch,SET,LOG_DIR,RTL)
mbist_batch = $(call batch_simulation,$(MBIST_LIBRARY),$(MBIST_MODELS) $(3) $(MBIST_BENCH) $(MBIST_DIR)/$(1)/chest_mbist_nets.sv,chest_tb,$(MBIST_DIR)/$(1)/rows.txt,$(2),$(DEFINES),$(MBIST_JOBS))

# Run a set and credit the macro pins
# The credit fails on a run without a verdict, on a wrong first failure and on a missed fault
# not listed as undetectable.
mbist_fault_runs = start=$$(date +%s); rows=$$(wc -l < $(MBIST_DIR)/$(1)/rows.txt); \
  echo "$(2): $$rows runs of $(DESIGN), $(MBIST_JOBS) at a time"; \
  $(call mbist_batch,$(1),$(MBIST_DIR)/$(1)/logs,$(MBIST_RTL)); \
  echo "$(2): $$rows runs took $$(( $$(date +%s) - start )) s"; \
  python3 scripts/mbist_faults.py credit --out $(MBIST_DIR)/$(1) --logs $(MBIST_DIR)/$(1)/logs

mbist-faults: $(MBIST_DIR)/faults/chest_mbist_nets.sv
	@$(call mbist_fault_runs,faults,mbist-faults)

mbist-faults-ci: $(MBIST_DIR)/faults-ci/chest_mbist_nets.sv
	@$(call mbist_fault_runs,faults-ci,mbist-faults-ci)

# Apply each failure report mutant to a copy of the RTL and require a fault run to fail on it
# The same runs must first pass on the unpatched RTL. The patches stand apart from those in
# tests/faults/, each of which must fire a rule assertion.
MBIST_PATCH_DIR ?= tests/faults/mbist
MBIST_MUTANT_DIR = $(MBIST_DIR)/mutants
MBIST_MUTANTS = $(patsubst $(MBIST_PATCH_DIR)/%.patch,%,$(sort $(wildcard $(MBIST_PATCH_DIR)/*.patch)))
MBIST_MUTANT_ROWS = $(MBIST_DIR)/faults-mutants/rows.txt

mbist-mutants: $(MBIST_DIR)/faults-mutants/chest_mbist_nets.sv
	@rm -rf $(MBIST_MUTANT_DIR)
	@if [ -z "$(MBIST_MUTANTS)" ]; then echo "mbist-mutants: FAILED, no patch in $(MBIST_PATCH_DIR)"; false; fi
	@echo "mbist-mutants: $(words $(MBIST_MUTANTS)) mutants of $(DESIGN), $$(wc -l < $(MBIST_MUTANT_ROWS)) fault runs each"
	@start=$$(date +%s); \
	  $(call mbist_batch,faults-mutants,$(MBIST_MUTANT_DIR)/unpatched,$(MBIST_RTL)); \
	  if python3 scripts/mbist_faults.py credit --out $(MBIST_DIR)/faults-mutants --logs $(MBIST_MUTANT_DIR)/unpatched; then \
	    echo "mbist-mutants: unpatched RTL passed its runs in $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "mbist-mutants: FAILED, the unpatched RTL fails its own runs"; false; \
	  fi
	@if $(MAKE) --no-print-directory -k $(MBIST_MUTANTS:%=mbist-mutant-%); then \
	  echo "mbist-mutants: PASS, all $(words $(MBIST_MUTANTS)) mutants caught"; \
	else \
	  echo "mbist-mutants: FAILED, a mutant was not caught or its runs gave no verdict"; false; \
	fi

mbist-mutant-%: $(MBIST_PATCH_DIR)/%.patch $(MBIST_DIR)/faults-mutants/chest_mbist_nets.sv
	@rm -rf $(MBIST_MUTANT_DIR)/$* && mkdir -p $(MBIST_MUTANT_DIR)/$* && cp -r rtl $(MBIST_MUTANT_DIR)/$*/ \
	  && patch -s -p1 -d $(MBIST_MUTANT_DIR)/$* < $<
	@echo "mbist-mutants: $* applied, running"
	@start=$$(date +%s); \
	  $(call mbist_batch,faults-mutants,$(MBIST_MUTANT_DIR)/$*/logs,$(addprefix $(MBIST_MUTANT_DIR)/$*/,$(RTL_FILES))); \
	  python3 scripts/mbist_faults.py mutant --name $* --out $(MBIST_DIR)/faults-mutants --logs $(MBIST_MUTANT_DIR)/$*/logs; \
	  status=$$?; echo "mbist-mutants: $* judged in $$(( $$(date +%s) - start )) s"; exit $$status
