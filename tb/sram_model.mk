# SRAM models against the kit's functional views

SRAM_MODEL_DIR = $(BUILD_DIR)/sram-model
SRAM_MODEL_KINDS := 256x32 256x48 512x64 256x64
SRAM_MODEL_KIT := $(foreach kind,$(SRAM_MODEL_KINDS),$(SRAM_DIR)/verilog/RM_IHPSG13_1P_$(kind)_c2_bm_bist.v) \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SRAM_MODEL_PATCH_DIR ?= tests/faults/sram_model
SRAM_MODEL_FAULTS = $(patsubst $(SRAM_MODEL_PATCH_DIR)/%.patch,%,$(sort $(wildcard $(SRAM_MODEL_PATCH_DIR)/*.patch)))

# Cells of the defect run, in the renamed copies: eight in one 256x32, some at the ends of the others
SRAM_MODEL_CELL_LIST := u_256x32.g_sram.u_model:0:0:1 u_256x32.g_sram.u_model:0:31:0 \
  u_256x32.g_sram.u_model:3:5:1 u_256x32.g_sram.u_model:3:6:0 u_256x32.g_sram.u_model:128:9:1 \
  u_256x32.g_sram.u_model:255:0:0 u_256x32.g_sram.u_model:255:17:1 u_256x32.g_sram.u_model:254:30:1 \
  u_256x48.g_sram.u_model:1:47:1 u_256x48.g_sram.u_model:128:24:0 u_512x64.g_sram.u_model:0:6:1 \
  u_512x64.g_sram.u_model:511:12:0 u_512x64.g_sram.u_model:256:63:1 u_256x64.g_sram.u_model:2:0:0 \
  u_256x64.g_sram.u_model:129:32:1
SRAM_MODEL_CELLS := $(words $(SRAM_MODEL_CELL_LIST))
sram_model_comma := ,
sram_model_space := $(subst ,, )
SRAM_MODEL_DEFECTS := $(subst $(sram_model_space),$(sram_model_comma),$(strip $(SRAM_MODEL_CELL_LIST)))

.PHONY: sram-model-check sram-model-fault

# Judge one run's log: $(call sram_model_judge,LOG,START,CELLS)
# It fails unless all four kinds report from the named start with every access class, no compare
# differs, each planted cell was seen forced, and the overlay listed exactly the planted cells.
sram_model_judge = grep "^sram_model: [0-9x]*, $(2) start: " $(1) \
  | sed -n 's/^sram_model: \([0-9x]*\), [a-z]* start: [0-9]* steps, \([0-9]*\) reads, \([0-9]*\) on the BIST port, \([0-9]*\) write-through, \([0-9]*\) masked writes, \([0-9]*\) compares, [0-9]* forced reads, \([0-9]*\) mismatches, \([0-9]*\) of \([0-9]*\) planted cells forced$$/\1 \2 \3 \4 \5 \6 \7 \8 \9/p' \
  > $(1).summary; \
  awk -v cells=$(3) -v lines=$$(grep -c '^sram_model: [0-9x]*, ' $(1)) -v listed=$$(grep -c '^sram_defect: ' $(1)) \
    -v ended=$$(grep -c '^sram_model_tb: done$$' $(1)) -v errors=$$(grep -c '^ERROR' $(1)) ' \
    NF == 9 { if (!($$1 in kinds)) distinct++; kinds[$$1] = 1; reads += $$2; compares += $$6; mismatches += $$7; \
      planted += $$9; if ($$2 == 0 || $$3 == 0 || $$4 == 0 || $$5 == 0 || $$8 != $$9) thin++ } \
    END { verdict = (distinct == 4 && lines == 4 && thin == 0 && mismatches == 0 && planted == cells \
            && listed == cells && ended == 1 && errors == 0) ? "passed" : "FAILED"; \
          printf "%s, %d kinds, %d reads, %d compares, %d mismatches, %d of %d cells planted and seen, %d errors%s\n", \
            verdict, distinct, reads, compares, mismatches, planted, cells, errors, ended ? "" : ", no end"; \
          exit verdict != "passed" }' $(1).summary

# One run of the bench: $(call sram_model_run,SOURCE_DIR,OUT_DIR,START,RUN,PLUSARGS,CELLS,LABEL)
sram_model_run = $(call model_simulation,tests/sram_model_tb.sv $(2)/renamed.sv $(1)/chest_sram_defect.sv $(SRAM_MODEL_KIT),sram_model_tb,$(3),$(2)/$(4).log,$(5),FUNCTIONAL); \
  status=$$?; \
  result=$$($(call sram_model_judge,$(2)/$(4).log,$(3),$(6))) && [ $$status -eq 0 ] \
    || { failed=1; result="$$result, exit $$status"; }; \
  echo "$(7): $(4) run $$result"

# Check the models in a folder: $(call sram_model_runs,SOURCE_DIR,OUT_DIR,LABEL)
# The bench compares each wrapper, renamed, with the kit's view of the same name.
sram_model_runs = rm -rf $(2) && mkdir -p $(2) && \
  for wrapper in $(1)/RM_IHPSG13_1P_*_c2_bm_bist.sv; do \
    sed 's/^module \(RM_IHPSG13_1P_[0-9x]*_c2_bm_bist\) (/module \1_model (/' $$wrapper; \
  done > $(2)/renamed.sv; \
  failed=0; \
  $(call sram_model_run,$(1),$(2),zero,zero,,0,$(3)); \
  $(call sram_model_run,$(1),$(2),ones,ones,,0,$(3)); \
  $(call sram_model_run,$(1),$(2),random,random,,0,$(3)); \
  $(call sram_model_run,$(1),$(2),random,defect,+sram_defect=$(SRAM_MODEL_DEFECTS),$(SRAM_MODEL_CELLS),$(3)); \
  [ $$failed -eq 0 ]

sram-model-check: tests/sram_model_tb.sv $(wildcard tb/sram/*.sv)
	@echo "sram-model-check: $(words $(SRAM_MODEL_KINDS)) kinds against the kit's views, zero, ones and random starts and a run with $(SRAM_MODEL_CELLS) cells planted"
	@start=$$(date +%s); \
	  if $(call sram_model_runs,tb/sram,$(SRAM_MODEL_DIR)/check,sram-model-check); then \
	    echo "sram-model-check: PASS, the models equal the kit's views in $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "sram-model-check: FAILED, see $(SRAM_MODEL_DIR)/check"; false; \
	  fi

# Apply each deliberate model fault to a copy of tb/sram and require the check to fail on it
# A fault counts as caught only where a run ends with a compare that differs, so a copy that
# does not build is a failure of this target.
sram-model-fault: tests/sram_model_tb.sv $(wildcard tb/sram/*.sv)
	@if [ -z "$(SRAM_MODEL_FAULTS)" ]; then echo "sram-model-fault: FAILED, no patch in $(SRAM_MODEL_PATCH_DIR)"; false; fi
	@echo "sram-model-fault: $(words $(SRAM_MODEL_FAULTS)) faults of the models"
	@start=$$(date +%s); missed=0; \
	  for fault in $(SRAM_MODEL_FAULTS); do \
	    copy=$(SRAM_MODEL_DIR)/fault/$$fault; \
	    rm -rf $$copy && mkdir -p $$copy/tb && cp -r tb/sram $$copy/tb/ \
	      && patch -s -p1 -d $$copy < $(SRAM_MODEL_PATCH_DIR)/$$fault.patch \
	      || { echo "sram-model-fault: $$fault does not apply"; missed=1; continue; }; \
	    if ( $(call sram_model_runs,$$copy/tb/sram,$$copy/runs,sram-model-fault: $$fault) ) > $$copy/check.txt; then \
	      cat $$copy/check.txt; echo "sram-model-fault: $$fault MISSED, the check passed"; missed=1; \
	    elif grep -q ' run FAILED, 4 kinds, [0-9]* reads, [0-9]* compares, [1-9][0-9]* mismatches' $$copy/check.txt; then \
	      grep ' run FAILED' $$copy/check.txt; echo "sram-model-fault: $$fault caught"; \
	    else \
	      cat $$copy/check.txt; echo "sram-model-fault: $$fault gave no mismatch, so it was not judged"; missed=1; \
	    fi; \
	  done; \
	  if [ $$missed -eq 0 ]; then \
	    echo "sram-model-fault: PASS, all $(words $(SRAM_MODEL_FAULTS)) faults caught in $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo "sram-model-fault: FAILED"; false; \
	  fi
