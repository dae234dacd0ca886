# Gate-level validation of the stuck-at patterns

ATPG_NETLIST ?= $(FINAL_DIR)/chest.v
ATPG_PATTERNS ?= $(BUILD_DIR)/atpg/run/chest.patterns
ATPG_DETECTED ?= $(BUILD_DIR)/atpg/run/detected.txt
ATPG_VALIDATE_DIR := $(BUILD_DIR)/atpg-validate
ATPG_VALIDATE_PATTERNS := 32
ATPG_VALIDATE_FAULTS := 64
ATPG_VALIDATE_MINIMUM := 50
ATPG_VALIDATE_JOBS := 8
ATPG_CELL_MODELS := $(CELL_VERILOG)/sg13g2_stdcell.v $(SRAM_VERILOG)
ATPG_INPUTS := $(ATPG_NETLIST) $(ATPG_PATTERNS) $(SIM_DIR)/cells.v scripts/plant_fault.py tests/atpg_tb.sv

.PHONY: atpg-validate atpg-validate-good atpg-validate-faults atpg-validate-flush atpg-validate-bad

atpg-validate: atpg-validate-good atpg-validate-faults atpg-validate-flush atpg-validate-bad

# Netlist tool: $(call plant_fault,NETLIST) followed by its options
plant_fault = python3 scripts/plant_fault.py $(1) --models $(ATPG_CELL_MODELS)

# Simulator file list of a netlist: $(call atpg_file_list,NETLIST,LIST)
atpg_file_list = printf '%s\n' $(CELL_VERILOG)/sg13g2_udp.v $(SIM_DIR)/cells.v $(SRAM_VERILOG) $(1) > $(2)

# Pattern run that prints PASS N, FAIL N or BROKEN: $(call atpg_simulate,LIST,LOG,PLUSARGS)
# BROKEN stands for a run that ended without the verdict that its exit status implies.
atpg_simulate = if { $(call gate_simulation,$(1),tests/atpg_tb.sv,atpg_tb,$(2),$(3)); } > /dev/null 2>&1; then \
  sed -n 's/^ATPG_TB PASS \([0-9]*\) .*/PASS \1/p' $(2) | grep . || echo BROKEN; \
  else sed -n 's/^ATPG_TB FAIL \([0-9]*\) mismatches$$/FAIL \1/p' $(2) | grep . || echo BROKEN; fi

# Shift test run that prints PASS, FAIL or BROKEN: $(call shift_simulate,LIST,LOG)
shift_simulate = if { $(call gate_simulation,$(1),tests/scan_shift_tb.sv,scan_shift_tb,$(2),\
  $$(sed -n 's/^chain \([0-9]*\) \([0-9]*\) .*/+length\1=\2/p' $(ATPG_PATTERNS))); } > /dev/null 2>&1; then \
  grep -qx 'scan: pass' $(2) && echo PASS || echo BROKEN; \
  else grep -qE 'scan: (chain [0-9]+ FAIL|chain [0-9]+ shows|FAIL)' $(2) && echo FAIL || echo BROKEN; fi

# Chain and cell lines of a pattern file against the netlist: $(call atpg_chain_check,PATTERNS,FOLDER)
atpg_chain_check = $(call plant_fault,$(ATPG_NETLIST)) --chains > $(2)/chains.txt && \
  grep -E '^(chain|cell) ' $(1) | diff $(2)/chains.txt - > $(2)/chains.diff

# Chains of the pattern file against the netlist, then the first patterns on the netlist
atpg-validate-good: $(ATPG_INPUTS)
	@mkdir -p $(ATPG_VALIDATE_DIR)/good
	@echo "atpg-validate-good: chains of $(ATPG_PATTERNS) against $(ATPG_NETLIST)"
	@$(call atpg_chain_check,$(ATPG_PATTERNS),$(ATPG_VALIDATE_DIR)/good) || \
	  { head -8 $(ATPG_VALIDATE_DIR)/good/chains.diff; \
	  echo "atpg-validate-good: FAIL, the chain and cell lines differ from the netlist's chains"; false; }
	@grep '^chain ' $(ATPG_VALIDATE_DIR)/good/chains.txt | sed 's/^/atpg-validate-good: /'
	@echo "atpg-validate-good: first $(ATPG_VALIDATE_PATTERNS) patterns, log in $(ATPG_VALIDATE_DIR)/good/atpg.log"
	@$(call atpg_file_list,$(ATPG_NETLIST),$(ATPG_VALIDATE_DIR)/good/netlist.f)
	@verdict=$$($(call atpg_simulate,$(ATPG_VALIDATE_DIR)/good/netlist.f,$(ATPG_VALIDATE_DIR)/good/atpg.log,\
	  +patterns=$(ATPG_PATTERNS) +limit=$(ATPG_VALIDATE_PATTERNS))); \
	  grep -E '^atpg: (mismatch|[0-9]+ of)' $(ATPG_VALIDATE_DIR)/good/atpg.log | head -20; \
	  case "$$verdict" in \
	  PASS*) echo "atpg-validate-good: pass, no mismatch in $${verdict#PASS } patterns";; \
	  FAIL*) echo "atpg-validate-good: FAIL, $${verdict#FAIL } mismatches"; false;; \
	  *) tail -5 $(ATPG_VALIDATE_DIR)/good/atpg.log; echo "atpg-validate-good: FAIL, the run gave no verdict"; false;; esac

# One sampled fault: plant it, keep only its detecting pattern and run that
# The stem names a fault list's folder and the fault's line in it. The copy of
# the netlist is removed afterwards, because 64 copies of the derivative take
# over half a gigabyte.
$(ATPG_VALIDATE_DIR)/%/result: $(ATPG_INPUTS)
	@mkdir -p $(@D)
	@set -f; set -- $$(sed -n '$(notdir $*)p' $(@D)/../list.txt); \
	  if ! $(call plant_fault,$(ATPG_NETLIST)) --instance "$$1" --pin "$$2" --value "$$3" --out $(@D)/chest.v \
	    > $(@D)/plant.log 2>&1; then echo "BROKEN $$*" > $@; cat $(@D)/plant.log; exit 0; fi; \
	  awk -v wanted="$$4" '$$1 == "pattern" {body = 1; keep = ($$2 == wanted)} \
	    !body {print ($$1 == "patterns" ? "patterns 1" : $$0); next} keep' $(ATPG_PATTERNS) > $(@D)/one.patterns; \
	  if ! grep -qx "pattern $$4" $(@D)/one.patterns; then echo "BROKEN $$*" > $@; \
	    echo "atpg-validate: no pattern $$4 in $(ATPG_PATTERNS)"; exit 0; fi; \
	  $(call atpg_file_list,$(@D)/chest.v,$(@D)/netlist.f); \
	  verdict=$$($(call atpg_simulate,$(@D)/netlist.f,$(@D)/atpg.log,+patterns=$(@D)/one.patterns)); \
	  rm -f $(@D)/chest.v; \
	  echo "$$verdict $$*" > $@; \
	  case "$$verdict" in PASS*) outcome="no mismatch";; FAIL\ 1) outcome="1 mismatch";; FAIL*) outcome="$${verdict#FAIL } mismatches";; \
	  *) outcome="no verdict";; esac; \
	  echo "atpg-validate: fault $(notdir $*): $$1 $$2 stuck at $$3, pattern $$4: $$outcome"

# Verdict over a folder of fault results: $(call atpg_fault_verdict,FOLDER,TARGET)
atpg_fault_verdict = cat $(1)/*/result > $(1)/results.txt; \
  detected=$$(grep -c '^FAIL ' $(1)/results.txt); total=$$(wc -l < $(1)/results.txt); \
  echo "$(2): $$detected of $$total planted faults gave a mismatch"; \
  grep -v '^FAIL ' $(1)/results.txt | sed 's/^PASS [0-9]*/no mismatch:/; s/^BROKEN/no verdict:/; s/^/$(2): /'; \
  [ "$$detected" -eq "$$total" ]

# A sample of the faults that the engine reports detected by capture, each planted and run
atpg-validate-faults: $(ATPG_INPUTS) $(ATPG_DETECTED)
	@rm -rf $(ATPG_VALIDATE_DIR)/faults
	@mkdir -p $(ATPG_VALIDATE_DIR)/faults

# Read the engine's list and sample it evenly
	@grep -v '^#' $(ATPG_DETECTED) | awk 'NF' > $(ATPG_VALIDATE_DIR)/faults/detected.txt
	@awk 'NF != 4 || $$3 !~ /^[01]$$/ || $$4 !~ /^[0-9]+$$/ {print "atpg-validate-faults: line " NR " is not INSTANCE PIN VALUE PATTERN: " $$0; bad = 1} \
	  END {exit bad}' $(ATPG_VALIDATE_DIR)/faults/detected.txt
	@total=$$(wc -l < $(ATPG_VALIDATE_DIR)/faults/detected.txt); \
	  awk -v total=$$total -v sample=$(ATPG_VALIDATE_FAULTS) 'int(NR * sample / total) != int((NR - 1) * sample / total)' \
	    $(ATPG_VALIDATE_DIR)/faults/detected.txt > $(ATPG_VALIDATE_DIR)/faults/list.txt; \
	  count=$$(wc -l < $(ATPG_VALIDATE_DIR)/faults/list.txt); \
	  echo "atpg-validate-faults: $$count of $$total detected faults, $(ATPG_VALIDATE_JOBS) runs at a time"; \
	  if [ "$$count" -lt $(ATPG_VALIDATE_MINIMUM) ]; then \
	    echo "atpg-validate-faults: FAIL, fewer than $(ATPG_VALIDATE_MINIMUM) faults to sample"; false; fi

# Run the sampled faults side by side
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(ATPG_VALIDATE_JOBS) \
	  $$(seq -f '$(ATPG_VALIDATE_DIR)/faults/%g/result' 1 $$(wc -l < $(ATPG_VALIDATE_DIR)/faults/list.txt))
	@$(call atpg_fault_verdict,$(ATPG_VALIDATE_DIR)/faults,atpg-validate-faults) || \
	  { echo "atpg-validate-faults: FAIL"; false; }
	@echo "atpg-validate-faults: pass"

# A stuck-at on one scan_en tree buffer must break the chain flush
# The buffer is the non-inverting one with the most scan enable pins on its
# output, and it is stuck at the value that turns those pins to capture.
atpg-validate-flush: $(ATPG_INPUTS)
	@rm -rf $(ATPG_VALIDATE_DIR)/flush
	@mkdir -p $(ATPG_VALIDATE_DIR)/flush

# Find the buffer and plant the fault
	@$(call plant_fault,$(ATPG_NETLIST)) --tree scan_en > $(ATPG_VALIDATE_DIR)/flush/tree.txt
	@set -- $$(awk '$$3 !~ /_inv_/ && $$10 > 0 {print $$10, $$5, $$2, $$6}' $(ATPG_VALIDATE_DIR)/flush/tree.txt | \
	  sort -k1,1nr -k2,2n -k3,3 | head -1); \
	  [ -n "$$3" ] || { echo "atpg-validate-flush: FAIL, no buffer of the scan_en tree drives a scan enable pin"; exit 1; }; \
	  value=$$([ "$$4" = same ] && echo 0 || echo 1); \
	  echo "atpg-validate-flush: $$(wc -l < $(ATPG_VALIDATE_DIR)/flush/tree.txt) cells in the scan_en tree;" \
	    "$$3 drives $$1 scan enable pins and is stuck at $$value"; \
	  $(call plant_fault,$(ATPG_NETLIST)) --instance "$$3" --pin X --value $$value --out $(ATPG_VALIDATE_DIR)/flush/chest.v

# Run the shift test and the pattern loads on both netlists
	@$(call atpg_file_list,$(ATPG_NETLIST),$(ATPG_VALIDATE_DIR)/flush/good.f)
	@$(call atpg_file_list,$(ATPG_VALIDATE_DIR)/flush/chest.v,$(ATPG_VALIDATE_DIR)/flush/faulty.f)
	@shift_good=$$($(call shift_simulate,$(ATPG_VALIDATE_DIR)/flush/good.f,$(ATPG_VALIDATE_DIR)/flush/shift_good.log)); \
	  echo "atpg-validate-flush: shift test on the netlist: $$shift_good"; \
	  shift_faulty=$$($(call shift_simulate,$(ATPG_VALIDATE_DIR)/flush/faulty.f,$(ATPG_VALIDATE_DIR)/flush/shift_faulty.log)); \
	  echo "atpg-validate-flush: shift test on the faulty copy: $$shift_faulty"; \
	  grep -oE 'scan: chain [0-9]+ (FAIL|shows).*' $(ATPG_VALIDATE_DIR)/flush/shift_faulty.log | head -8; \
	  flush_good=$$($(call atpg_simulate,$(ATPG_VALIDATE_DIR)/flush/good.f,$(ATPG_VALIDATE_DIR)/flush/flush_good.log,\
	    +patterns=$(ATPG_PATTERNS) +limit=2 +flush)); \
	  echo "atpg-validate-flush: pattern loads shifted through the netlist: $$flush_good"; \
	  flush_faulty=$$($(call atpg_simulate,$(ATPG_VALIDATE_DIR)/flush/faulty.f,$(ATPG_VALIDATE_DIR)/flush/flush_faulty.log,\
	    +patterns=$(ATPG_PATTERNS) +limit=2 +flush)); \
	  echo "atpg-validate-flush: pattern loads shifted through the faulty copy: $$flush_faulty"; \
	  rm -f $(ATPG_VALIDATE_DIR)/flush/chest.v; \
	  if [ "$$shift_good" = PASS ] && [ "$$shift_faulty" = FAIL ] && [ "$${flush_good%% *}" = PASS ] && \
	    [ "$${flush_faulty%% *}" = FAIL ]; then echo "atpg-validate-flush: pass, both flushes fail on the fault only"; \
	  else echo "atpg-validate-flush: FAIL"; false; fi

# The checks on bad inputs: two cells swapped, one expected bit flipped, and a
# fault that nothing can observe
# The fault is a D pin of a spare flip-flop, which its tie holds in reset.
atpg-validate-bad: $(ATPG_INPUTS)
	@rm -rf $(ATPG_VALIDATE_DIR)/bad $(ATPG_VALIDATE_DIR)/bad-faults
	@mkdir -p $(ATPG_VALIDATE_DIR)/bad $(ATPG_VALIDATE_DIR)/bad-faults

# Swap the first two cells of chain 0
	@awk 'NR == FNR {if ($$1 == "cell" && $$2 == 0 && $$3 < 2) name[$$3] = $$4; next} \
	  $$1 == "cell" && $$2 == 0 && $$3 < 2 {$$4 = name[1 - $$3]} {print}' $(ATPG_PATTERNS) $(ATPG_PATTERNS) \
	  > $(ATPG_VALIDATE_DIR)/bad/swapped.patterns
	@echo "atpg-validate-bad: cells 0 and 1 of chain 0 swapped in a copy of the patterns"
	@if $(call atpg_chain_check,$(ATPG_VALIDATE_DIR)/bad/swapped.patterns,$(ATPG_VALIDATE_DIR)/bad); then \
	  echo "atpg-validate-bad: FAIL, the chain comparison passed the swapped cells"; false; \
	  elif [ "$$(grep -c '^[<>] cell 0 [01] ' $(ATPG_VALIDATE_DIR)/bad/chains.diff)" = 4 ]; then \
	  echo "atpg-validate-bad: the chain comparison failed on the swapped cells alone, as it must"; \
	  else head -8 $(ATPG_VALIDATE_DIR)/bad/chains.diff; \
	  echo "atpg-validate-bad: FAIL, the chain comparison did not name the swapped cells"; false; fi

# Flip the first known bit of the unloads
	@awk '$$1 == "pattern" {count++; index_of = $$2} !done && $$1 == "unload" && match($$3, /[01]/) { \
	    flipped = substr($$3, RSTART, 1) == "0" ? "1" : "0"; \
	    $$3 = substr($$3, 1, RSTART - 1) flipped substr($$3, RSTART + 1); \
	    print count " pattern " index_of ", unload chain " $$2 ", cell " RSTART - 1 " set to " flipped > "/dev/stderr"; \
	    done = 1} {print}' \
	  $(ATPG_PATTERNS) 2> $(ATPG_VALIDATE_DIR)/bad/flipped.txt > $(ATPG_VALIDATE_DIR)/bad/flipped.patterns
	@grep -q unload $(ATPG_VALIDATE_DIR)/bad/flipped.txt || \
	  { echo "atpg-validate-bad: FAIL, no expected unload bit to flip"; false; }
	@echo "atpg-validate-bad: $$(cut -d' ' -f2- $(ATPG_VALIDATE_DIR)/bad/flipped.txt) in a copy of the patterns"
	@$(call atpg_file_list,$(ATPG_NETLIST),$(ATPG_VALIDATE_DIR)/bad/netlist.f)
	@verdict=$$($(call atpg_simulate,$(ATPG_VALIDATE_DIR)/bad/netlist.f,$(ATPG_VALIDATE_DIR)/bad/atpg.log,\
	  +patterns=$(ATPG_VALIDATE_DIR)/bad/flipped.patterns +limit=$$(cut -d' ' -f1 $(ATPG_VALIDATE_DIR)/bad/flipped.txt))); \
	  chain=$$(sed -n 's/.*unload chain \([0-9]*\), cell \([0-9]*\) .*/chain \1, cell \2:/p' $(ATPG_VALIDATE_DIR)/bad/flipped.txt); \
	  grep '^atpg: mismatch' $(ATPG_VALIDATE_DIR)/bad/atpg.log | head -5; \
	  if [ "$$verdict" = "FAIL 1" ] && grep -q "^atpg: mismatch in pattern [0-9]*, $$chain" $(ATPG_VALIDATE_DIR)/bad/atpg.log; then \
	    echo "atpg-validate-bad: the pattern run failed on the flipped bit alone, as it must"; \
	  else echo "atpg-validate-bad: FAIL, the pattern run gave $$verdict on the flipped bit"; false; fi

# Plant a fault on a spare flip-flop and run it with the first pattern
	@spare=$$(sed -n 's/^ *sg13g2_sdfrbpq_[0-9]* \(spare_[A-Za-z0-9_]*\) .*/\1/p' $(ATPG_NETLIST) | head -1); \
	  [ -n "$$spare" ] || { echo "atpg-validate-bad: FAIL, no spare flip-flop in $(ATPG_NETLIST)"; exit 1; }; \
	  echo "$$spare D 1 $$(awk '$$1 == "pattern" {print $$2; exit}' $(ATPG_PATTERNS))" \
	    > $(ATPG_VALIDATE_DIR)/bad-faults/list.txt; \
	  echo "atpg-validate-bad: planting $$spare D stuck at 1, which no pattern can detect"
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(ATPG_VALIDATE_DIR)/bad-faults/1/result
	@if $(call atpg_fault_verdict,$(ATPG_VALIDATE_DIR)/bad-faults,atpg-validate-bad); then \
	  echo "atpg-validate-bad: FAIL, the fault check passed an undetectable fault"; false; \
	  elif grep -q '^PASS ' $(ATPG_VALIDATE_DIR)/bad-faults/results.txt; then \
	  echo "atpg-validate-bad: the fault check failed on the undetectable fault, as it must"; \
	  else echo "atpg-validate-bad: FAIL, the undetectable fault gave no verdict"; false; fi
