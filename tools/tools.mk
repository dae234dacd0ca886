# Tool commands of the flow

SYNTHESIS_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
SIMULATOR ?= poppy
EQUIVALENCE_TOOL ?= eqcheck
THREADS ?= 8

# Synthesis: $(call synthesize,OUT_DIR,SDC)
synthesize = SYNTH_DIR=$(1) SDC=$(2) THREADS=$(THREADS) \
  $(SYNTHESIS_TOOL) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
  || { tail -20 $(1)/synth.log; false; }

# Messages that a stage lets pass under --no-guess
# The router notes the LEF rules that it does not route by (DRT-9890); the
# DRC deck checks them on the GDS.
layout_allow_route := --allow DRT-9890
layout_allow_eco := --allow DRT-9890
layout_allow_eco-plant := --allow DRT-9890
layout_allow_eco-planted := --allow DRT-9890
layout_allow_chip-trial := --allow DRT-9890
layout_allow_chip-trial-bad := --allow DRT-9890

# Layout stage: $(call layout_stage,STAGE,SCRIPT,CHECKS)
# The run stops at any name that matches nothing and at anything guessed.
layout_stage = mkdir -p $(BUILD_DIR)/$(1) && \
  STAGE_SCRIPT=$(2) STAGE_CHECKS='$(3)' \
  $(LAYOUT_TOOL) -threads $(THREADS) -no_splash -exit --no-guess $(layout_allow_$(1)) \
  --run-record $(BUILD_DIR)/$(1)/run.json -log $(BUILD_DIR)/$(1)/$(1).log tools/layout_stage.tcl \
  > /dev/null 2>&1 || { grep -E 'ERROR|Error|run ends' $(BUILD_DIR)/$(1)/$(1).log | tail -20; false; }

# Equivalence of a netlist with the RTL: $(call equivalence,NAME,NETLIST)
equivalence = python3 tools/equivalence.py --name $(1) --work $(BUILD_DIR)/equivalence/$(1) --netlist $(2) \
  --stages $(BUILD_DIR)/synth/stages --rtl "$(RTL_FILES)" --defines "$(DEFINES)" --macros "$(MACROS)" \
  --threads $(THREADS)

# Gate-level simulation: $(call gate_simulation,FILE_LIST,MODEL,TOP,LOG,EXTRA)
gate_simulation = $(SIMULATOR) sim -f $(1) $(2) --top $(3) -nospecify --timescale 1ns/1ps --seed 1 $(5) > $(4) 2>&1 \
  || { grep -E 'rror|FAIL|atal' $(4) | head -20; false; }

# RTL simulation with the rule assertions: $(call rule_simulation,LIBRARY,FILES,TOP,LOG,PLUSARGS,DEFINES)
# The library files only supply cells, so none of their modules is taken as a top.
rule_simulation = $(SIMULATOR) sim $(addprefix -v ,$(1)) $(addprefix -D ,$(6)) $(2) --top $(3) -nospecify \
  --timescale 1ns/1ps --seed 1 --threads 1 --build-threads 1 $(5) > $(4) 2>&1

# Many runs of one build: $(call batch_simulation,LIBRARY,FILES,TOP,ROWS,LOG_DIR,DEFINES,JOBS)
# Line N of ROWS holds one run's plusargs, and LOG_DIR/N.log receives its output. Every run
# starts with its registers and memories at 0, as a part holds some value in each cell at power-up.
batch_simulation = rm -rf $(5) $(5).batch && mkdir -p $(5) && \
  { while sleep 60; do echo "  $$(ls $(5).batch/rows 2>/dev/null | wc -l) of $$(wc -l < $(4)) runs started"; done & \
  watcher=$$!; \
  $(SIMULATOR) batch --plain --x-initial 0 $(addprefix -v ,$(1)) $(addprefix -D ,$(6)) $(2) --top $(3) -nospecify \
  --timescale 1ns/1ps --seed 1 --threads 1 --lanes $(4) --out $(5).batch -j $(7) > $(5).batch.log 2>&1 \
  || tail -n 5 $(5).batch.log; kill $$watcher; } && \
  for row in $(5).batch/rows/*; do cat $$row/stdout $$row/stderr > $(5)/$${row\#\#*/}.log; done

# Assertions that failed in a simulation log, one name a line: $(call failed_assertions,LOG)
failed_assertions = sed -n 's/^ *Time: [0-9]* *Scope: .*\.\([A-Za-z_][A-Za-z0-9_]*\)$$/\1/p' $(1) | sort -u

# SRAM model check: $(call model_simulation,FILES,TOP,START,LOG,PLUSARGS,DEFINES)
# START (zero, ones or random) is where every variable without an initial value begins, and the
# bench gets it as +start= to check that it does.
model_start_zero := 0
model_start_ones := 1
model_start_random := random:1
model_simulation = $(SIMULATOR) sim $(addprefix -D ,$(6)) $(1) --top $(2) --two-state=$(model_start_$(3)) -nospecify \
  --timescale 1ns/1ps --seed 1 --threads 1 +start=$(3) $(5) > $(4) 2>&1
