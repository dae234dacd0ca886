# Floorplan headroom, read registers and the first clock tree

CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --def $(1) --netlist $(2) --config $(SIGNOFF_CONFIG) \
  --flow-settings $(SPARE_PLAN) --lef $(CELL_LEF) $(MACRO_LEFS)

.PHONY: floorplan-headroom floorplan-ceiling-fault floorplan-outline-fault read-registers read-registers-final \
  read-registers-cone skew-first-tree

# Copy of the synthesized netlist with more cell area: $(call pad_netlist,UM2,OUT)
# The area comes as NAND gates whose inputs hang on one tie cell and whose outputs are open.
pad_netlist = mkdir -p $(dir $(2)) && python3 -c 'import re, sys; \
  lef, netlist, area, out = sys.argv[1:]; \
  width, height = map(float, re.search(r"^MACRO sg13g2_nand2_1\n.*?SIZE (\S+) BY (\S+)", open(lef).read(), re.M | re.S).groups()); \
  count = int(float(area) / (width * height)) + 1; \
  cells = "  wire headroom_low;\n  sg13g2_tielo headroom_tie (.L_LO(headroom_low));\n" + "".join( \
    f"  sg13g2_nand2_1 headroom_{index} (.A(headroom_low), .B(headroom_low));\n" for index in range(count)); \
  text = open(netlist).read(); end = text.rindex("endmodule"); \
  open(out, "w").write(text[:end] + cells + text[end:]); \
  print(f"headroom: {count} sg13g2_nand2_1 cells, {count * width * height:.0f} um2 more in {out}")' \
  $(CELL_LEF) $(NETLIST) $(1) $(2)

# Sections of a DEF that the frozen floorplan fixes: die, rows, macros, pins and blockages
outline_sections = { grep -E '^(DIEAREA|ROW) ' $(1); grep -E '^ +- [^ ]+ RM_' $(1); \
  sed -n '/^PINS /,/^END PINS/p;/^BLOCKAGES /,/^END BLOCKAGES/p' $(1); }

# Floorplan of a netlist with more cell area, which must keep the outline
# The netlist holds the memory test since release 1.5, at 54.3% of the L in both
# configurations, so 20,000 um2 more stays under the 56% ceiling.
# The floorplan stage runs in a build folder of its own on the padded copy, and its
# die, rows, macros, pins and blockages must equal the configuration's floorplan.
HEADROOM_AREA ?= 20000
HEADROOM_DIR := $(BUILD_DIR)/headroom
floorplan-headroom: $(FLOORPLAN) $(PLACED)
	@rm -rf $(HEADROOM_DIR)
	@$(call pad_netlist,$(HEADROOM_AREA),$(HEADROOM_DIR)/synth/chest.synth.v)
	@$(MAKE) --no-print-directory floorplan BUILD_DIR=$(HEADROOM_DIR) -o $(HEADROOM_DIR)/synth/chest.synth.v
	@$(call outline_sections,$(FLOORPLAN:.odb=.def)) > $(HEADROOM_DIR)/outline_base.txt
	@$(call outline_sections,$(HEADROOM_DIR)/floorplan/chest.floorplan.def) > $(HEADROOM_DIR)/outline_padded.txt
	@if ! cmp -s $(HEADROOM_DIR)/outline_base.txt $(HEADROOM_DIR)/outline_padded.txt || \
	  ! [ -s $(HEADROOM_DIR)/outline_base.txt ]; then \
	  diff $(HEADROOM_DIR)/outline_base.txt $(HEADROOM_DIR)/outline_padded.txt | head -20; \
	  echo "floorplan-headroom: FAIL, the floorplan moved with $(HEADROOM_AREA) um2 more"; false; fi
	@echo "floorplan-headroom: die, $$(grep -c '^ROW ' $(HEADROOM_DIR)/outline_base.txt) rows," \
	  "$$(grep -c ' RM_' $(HEADROOM_DIR)/outline_base.txt) macros, pins and blockages unchanged with $(HEADROOM_AREA) um2 more"
	@$(call FLOORPLAN_CHECK,$(PLACED),$(HEADROOM_DIR)/synth/chest.synth.v) > $(HEADROOM_DIR)/check.txt || \
	  { grep FAIL $(HEADROOM_DIR)/check.txt; echo "floorplan-headroom: FAIL, the floorplan check failed"; false; }
	@grep -E 'utilization|PASS' $(HEADROOM_DIR)/check.txt

# Floorplan and its check on a netlist above the ceiling, which must both fail on it
CEILING_FAULT_AREA ?= 150000
CEILING_FAULT_DIR := $(BUILD_DIR)/ceiling-fault
floorplan-ceiling-fault: $(PLACED)
	@rm -rf $(CEILING_FAULT_DIR)
	@$(call pad_netlist,$(CEILING_FAULT_AREA),$(CEILING_FAULT_DIR)/synth/chest.synth.v)
	@if $(MAKE) --no-print-directory floorplan BUILD_DIR=$(CEILING_FAULT_DIR) \
	  -o $(CEILING_FAULT_DIR)/synth/chest.synth.v > $(CEILING_FAULT_DIR)/floorplan.txt 2>&1; then \
	  echo "floorplan-ceiling-fault: FAIL, the floorplan passed $(CEILING_FAULT_AREA) um2 more"; false; fi
	@grep -m 1 'above the ceiling' $(CEILING_FAULT_DIR)/floorplan/floorplan.log || \
	  { tail -5 $(CEILING_FAULT_DIR)/floorplan.txt; echo "floorplan-ceiling-fault: FAIL, the floorplan failed on another cause"; false; }
	@if $(call FLOORPLAN_CHECK,$(PLACED),$(CEILING_FAULT_DIR)/synth/chest.synth.v) > $(CEILING_FAULT_DIR)/check.txt; then \
	  echo "floorplan-ceiling-fault: FAIL, the check passed $(CEILING_FAULT_AREA) um2 more"; false; fi
	@grep 'FAIL utilization over the L' $(CEILING_FAULT_DIR)/check.txt || \
	  { grep FAIL $(CEILING_FAULT_DIR)/check.txt; echo "floorplan-ceiling-fault: FAIL, the check failed on another cause"; false; }
	@echo "floorplan-ceiling-fault: the floorplan and its check failed above the ceiling, as they must"

# Floorplan check on a copy of the placement whose die is one site wider, which must fail on the outline
OUTLINE_FAULT_DEF := $(BUILD_DIR)/place/wider_die.def
floorplan-outline-fault: $(PLACED)
	awk '/^DIEAREA /{$$7 = $$7 + 480} {print}' $(PLACED) > $(OUTLINE_FAULT_DEF)
	@if $(call FLOORPLAN_CHECK,$(OUTLINE_FAULT_DEF),$(NETLIST)) > $(OUTLINE_FAULT_DEF:.def=.txt); then \
	  echo "floorplan-outline-fault: FAIL, the check passed a wider die"; false; fi
	@grep 'FAIL the die is' $(OUTLINE_FAULT_DEF:.def=.txt) || \
	  { grep FAIL $(OUTLINE_FAULT_DEF:.def=.txt); echo "floorplan-outline-fault: FAIL, the die was not named"; false; }
	@echo "floorplan-outline-fault: the check failed on the outline, as it must"

# Read registers and comparators within 100 um of their SRAM's read data pins
# The compare result registers are those that the placement stage holds beside
# their SRAMs. Release 1.4's netlists have none, so check them with READ_COMPARE empty.
READ_COMPARE ?= $(shell sed -n 's/^set compare_patterns {\(.*\)}$$/\1/p' flow/read_registers.tcl)
READ_CHECK = python3 scripts/check_read_registers.py --def $(1) --lef $(CELL_LEF) $(MACRO_LEFS) \
  $(foreach pattern,$(READ_COMPARE),--compare '$(pattern)')
read-registers: $(PLACED)
	@$(call READ_CHECK,$(PLACED)) > $(BUILD_DIR)/place/read_registers.txt; \
	  status=$$?; sed -n '/ macro  /,$$p' $(BUILD_DIR)/place/read_registers.txt; exit $$status

read-registers-final: $(LAST_DEF)
	@mkdir -p $(FINAL_DIR)
	@$(call READ_CHECK,$(LAST_DEF)) > $(FINAL_DIR)/read_registers.txt; \
	  status=$$?; sed -n '/ macro  /,$$p' $(FINAL_DIR)/read_registers.txt; exit $$status

# The check on a hand-made layout of two banks with comparators, a shared term and
# a repeater, where one read register and one comparator cell of bank 1 stand far
# from their pins: bank 1 must fail on exactly those and bank 0 pass.
READ_CONE_CASE := tests/cases/read_registers/comparator.def
READ_CONE_OUT := $(BUILD_DIR)/read-registers-cone.txt
read-registers-cone: scripts/check_read_registers.py $(READ_CONE_CASE)
	@mkdir -p $(BUILD_DIR)
	@if python3 scripts/check_read_registers.py --def $(READ_CONE_CASE) --macro-count 2 --compare '*.compare_fail*' \
	  --lef $(CELL_LEF) $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef > $(READ_CONE_OUT); then \
	  cat $(READ_CONE_OUT); echo "read-registers-cone: FAIL, the check passed the planted cells"; false; fi
	@grep -q 'u_bank0.u_sram  *4  *26.2  *6  *63.1  pass' $(READ_CONE_OUT) && \
	  grep -q 'u_bank1.read_data\[3\].*158.5  over' $(READ_CONE_OUT) && \
	  grep -q '_14_ at .* 160.8 um  over' $(READ_CONE_OUT) && \
	  grep -q 'FAIL u_bank1.u_sram: 2 cells more than 100 um' $(READ_CONE_OUT) && \
	  grep -q '1 comparator cells shared between macros and 1 repeaters' $(READ_CONE_OUT) && \
	  grep -q 'FAIL (1 faults)' $(READ_CONE_OUT) || \
	  { cat $(READ_CONE_OUT); echo "read-registers-cone: FAIL, not the expected verdicts"; false; }
	@grep -A3 'macro  ' $(READ_CONE_OUT)
	@echo "read-registers-cone: bank 1 failed on its two planted cells and bank 0 passed, as they must"

# Skew of the first tree, held to 0.45 ns at every corner in both modes
# The configuration's own skew check measures it on the repaired layout's extracted
# parasitics.
skew-first-tree:
	@$(MAKE) --no-print-directory skew SKEW_LIMIT=0.45
