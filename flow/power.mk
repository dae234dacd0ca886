# Power per register group of chest

# The mainline is compared with release 1.1's table. The derivative has no earlier release, so
# its POWER_BASE is none and its run is tabulated alone.
POWER_BASE_FILE := $(filter-out none,$(POWER_BASE))
POWER_DIR := $(BUILD_DIR)/power
POWER_FAULT_DIR := $(BUILD_DIR)/power-fault
POWER_FAULT_MACRO := u_buf1_bank2.u_sram
POWER_FAULT_COLUMN := total_w

.PHONY: power-groups power-groups-fault

# Compare the sign-off run's power with release 1.1's, or tabulate it alone
power-groups: scripts/power_groups.py $(POWER_BASE_FILE)
	python3 scripts/power_groups.py --lanes $(LANES) --base $(POWER_BASE) --run $(SIGNOFF_OUT) --out $(POWER_DIR)/groups.rst

# Build a copy of the run with a broken instance table
# Every other input is a link to the run itself. The first argument names the copy, the second
# is the command that writes its instance table.
power_fault_run = rm -rf $(POWER_FAULT_DIR)/$(1) && mkdir -p $(POWER_FAULT_DIR)/$(1)/power && \
  for part in activity layout report.json; do ln -s $(abspath $(SIGNOFF_OUT))/$$part $(POWER_FAULT_DIR)/$(1)/$$part; done && \
  $(2) $(SIGNOFF_OUT)/power/instances.tsv > $(POWER_FAULT_DIR)/$(1)/power/instances.tsv

# Require the comparison to fail on the copy and to name the fault
power_fault_check = if python3 scripts/power_groups.py --lanes $(LANES) --base $(POWER_BASE) --run $(POWER_FAULT_DIR)/$(1) \
  --out $(POWER_FAULT_DIR)/$(1)/groups.rst > $(POWER_FAULT_DIR)/$(1)/output.txt 2>&1; then \
  echo "power-groups-fault: the comparison passed $(3)"; exit 1; fi; \
  if ! grep -q 'FAIL.*$(2)' $(POWER_FAULT_DIR)/$(1)/output.txt; then \
  tail -n 3 $(POWER_FAULT_DIR)/$(1)/output.txt; echo "power-groups-fault: the failure did not name $(2)"; exit 1; fi; \
  grep 'FAIL' $(POWER_FAULT_DIR)/$(1)/output.txt; \
  echo "power-groups-fault: the comparison failed on $(3), as it must"

power-groups-fault: scripts/power_groups.py $(POWER_BASE_FILE)
	@$(call power_fault_run,missing-macro,grep -v '^$(POWER_FAULT_MACRO)	')
	@$(call power_fault_check,missing-macro,$(POWER_FAULT_MACRO),a table without $(POWER_FAULT_MACRO))
	@$(call power_fault_run,renamed-column,sed '1s/	$(POWER_FAULT_COLUMN)/	total_mw/')
	@$(call power_fault_check,renamed-column,$(POWER_FAULT_COLUMN),a table whose $(POWER_FAULT_COLUMN) column is renamed)
