# Clock gate check of chest

GATE_FAULT_DIR := $(BUILD_DIR)/gate-fault
GATE_FAULT_BANK := u_buf0_bank0

.PHONY: gate-check gate-check-fault

# Gate test inputs, gated subtrees, macro control registers and spare clocks
gate-check: $(LAST_NETLIST)
	python3 scripts/check_clock_gates.py --lanes $(LANES) --netlist $(LAST_NETLIST)

# Run the check on a faulty copy and require a failure that names the fault
# The first argument names the copy, the second is the expected failure and the
# third describes the fault. The planted names are read from the copy's .target file.
gate_fault_check = read gate register < $(GATE_FAULT_DIR)/$(1).target; \
  if python3 scripts/check_clock_gates.py --lanes $(LANES) --netlist $(GATE_FAULT_DIR)/$(1).v > $(GATE_FAULT_DIR)/$(1).txt 2>&1; then \
  cat $(GATE_FAULT_DIR)/$(1).txt; echo "gate-check-fault: the check passed $(3)"; exit 1; fi; \
  if ! grep -F "$(2)" $(GATE_FAULT_DIR)/$(1).txt; then \
  tail -n 8 $(GATE_FAULT_DIR)/$(1).txt; echo "gate-check-fault: the failure did not name $(3)"; exit 1; fi; \
  echo "gate-check-fault: the check failed on $(3), as it must"

gate-check-fault: $(LAST_NETLIST)
	mkdir -p $(GATE_FAULT_DIR)

# Tie the first gate's test input to a new tie-low cell
	@echo "gate-check-fault: tying the first gate's SCE low in $(GATE_FAULT_DIR)/tie_low.v"
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  gate = re.search(r"sg13g2_slgcp_1\s+\\?(\S+)\s*\(.*?\);", text, re.S); \
	  block = re.sub(r"\.SCE\([^)]*\)", ".SCE(gate_fault_low)", gate.group(0)); \
	  text = text[:gate.start()] + block + text[gate.end():]; end = text.rindex("endmodule"); \
	  tie = " wire gate_fault_low;\n sg13g2_tielo gate_fault_tielo (.L_LO(gate_fault_low));\n"; \
	  open(sys.argv[2], "w").write(text[:end] + tie + text[end:]); print(gate.group(1), "-")' \
	  $< $(GATE_FAULT_DIR)/tie_low.v > $(GATE_FAULT_DIR)/tie_low.target
	@$(call gate_fault_check,tie_low,FAIL $$gate SCE is driven by gate_fault_tielo (sg13g2_tielo),$$gate with SCE on a tie-low)

# Move one bank's memory enable register onto the first gate's output
	@echo "gate-check-fault: moving the A_MEN register of $(GATE_FAULT_BANK) behind the first gate in $(GATE_FAULT_DIR)/gated_enable.v"
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  gate = re.search(r"sg13g2_slgcp_1\s+\\?(\S+)\s*\((.*?)\);", text, re.S); \
	  clock = re.search(r"\.GCLK\(\s*([^)]*?)\s*\)", gate.group(2)).group(1); \
	  register = re.search(r"sg13g2_s?df\w*\s+\\(" + re.escape(sys.argv[3]) + r"\.enable_pin\$$\S*)\s*\(.*?\);", text, re.S); \
	  block = re.sub(r"\.CLK\([^)]*\)", ".CLK(" + clock + " )", register.group(0)); \
	  open(sys.argv[2], "w").write(text[:register.start()] + block + text[register.end():]); \
	  print(gate.group(1), register.group(1))' \
	  $< $(GATE_FAULT_DIR)/gated_enable.v $(GATE_FAULT_BANK) > $(GATE_FAULT_DIR)/gated_enable.target
	@$(call gate_fault_check,gated_enable,FAIL $(GATE_FAULT_BANK).u_sram A_MEN from $$register clocked through $$gate,$$register behind $$gate)
