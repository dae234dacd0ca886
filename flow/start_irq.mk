# Revision 1.2 of chest: the capture-start interrupt in metal on release 1.1

# Folders of the revision
# A sub-make that moves BUILD_DIR into the revision's folder is given these,
# so they keep naming release 1.1's database and the revision's own files.
START_IRQ_ROOT ?= $(BUILD_DIR)/start_irq
START_IRQ_BASE ?= $(ECO_DB)
START_IRQ_BASE_DEF ?= $(ECO_DEF)
START_IRQ_SIGNOFF ?= $(BUILD_DIR)/signoff/chest_start_irq
START_IRQ_PATCH := eco/start_irq.patch
START_IRQ_SOURCE := $(START_IRQ_ROOT)/source
START_IRQ_STAMP := $(START_IRQ_SOURCE)/applied
START_IRQ_RTL ?= $(addprefix $(START_IRQ_SOURCE)/,$(RTL_FILES))
START_IRQ_BENCH ?= $(addprefix $(START_IRQ_SOURCE)/,$(shell python3 -c \
  'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))'))
START_IRQ_DESIGN := $(START_IRQ_ROOT)/design.json
START_IRQ_SYNTH := $(START_IRQ_ROOT)/synth/chest.synth.v
START_IRQ_LAYOUT := $(START_IRQ_ROOT)/layout
START_IRQ_DB := $(START_IRQ_LAYOUT)/chest.start_irq.odb
START_IRQ_DEF := $(START_IRQ_LAYOUT)/chest.start_irq.def
START_IRQ_NETLIST := $(START_IRQ_LAYOUT)/chest.start_irq.v
START_IRQ_USED := $(START_IRQ_LAYOUT)/used_spares.txt
START_IRQ_CHAINS := $(START_IRQ_LAYOUT)/chains.txt
START_IRQ_FINAL := $(START_IRQ_ROOT)/final
START_IRQ_SIM := $(START_IRQ_ROOT)/backend/sim
START_IRQ_VIEWS := views/start_irq

.PHONY: start-irq-source start-irq-synth start-irq start-irq-paths start-irq-final start-irq-checks \
  start-irq-check-spares start-irq-spare-fault start-irq-scan-shift start-irq-function start-irq-signoff \
  start-irq-update-views start-irq-equivalence start-irq-chain-fault start-irq-masks start-irq-masks-fault \
  start-irq-spare-map start-irq-paths-routed start-irq-reset-query start-irq-reset-query-fault

# Patched copy of release 1.1's RTL and testbench
# The patch must apply exactly, without offset or fuzz, to release 1.1's files.
start-irq-source: $(START_IRQ_STAMP)
$(START_IRQ_STAMP): $(START_IRQ_PATCH) $(RTL_FILES) $(wildcard tb/*.sv) design.json
	rm -rf $(START_IRQ_SOURCE)
	mkdir -p $(START_IRQ_SOURCE)
	cp -r rtl tb design.json $(START_IRQ_SOURCE)/
	@if ! patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(START_IRQ_SOURCE) -i $(abspath $<) \
	  > $(START_IRQ_SOURCE)/patch.log 2>&1 || grep -qiE 'offset|fuzz|reject|reversed' $(START_IRQ_SOURCE)/patch.log; then \
	  cat $(START_IRQ_SOURCE)/patch.log; echo "start-irq: $< does not apply cleanly to release 1.1's files"; false; fi
	@sed 's/^/start-irq: /' $(START_IRQ_SOURCE)/patch.log
	touch $@

$(START_IRQ_RTL) $(START_IRQ_BENCH) $(START_IRQ_SOURCE)/design.json: $(START_IRQ_STAMP)

# Design description of the revision, with the patched files under the build folder
$(START_IRQ_DESIGN): $(START_IRQ_SOURCE)/design.json
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); folder = sys.argv[2]; \
	  design["files"] = [folder + "/" + name for name in design["files"]]; \
	  design["bench"]["files"] = [folder + "/" + name for name in design["bench"]["files"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $< $(START_IRQ_SOURCE) $@

# Synthesis of the patched copy, for equivalence and the sign-off run
start-irq-synth: $(START_IRQ_SYNTH)
$(START_IRQ_SYNTH): tools/synth.tcl $(START_IRQ_RTL) $(SDC_FUNC)
	mkdir -p $(START_IRQ_ROOT)/synth
	export RTL_FILES="$(START_IRQ_RTL)"; $(call synthesize,$(START_IRQ_ROOT)/synth,$(SDC_FUNC))
	@grep -E '^ +[0-9]+ .* cells$$' $(START_IRQ_ROOT)/synth/cell_counts.rpt

# Spares wired on release 1.1's repaired layout and the touched nets routed again
start-irq: $(START_IRQ_DEF)
$(START_IRQ_DB) $(START_IRQ_DEF) $(START_IRQ_NETLIST) $(START_IRQ_USED) $(START_IRQ_CHAINS) &: flow/start_irq.tcl \
    flow/start_irq_paths.tcl flow/corners.tcl flow/common.tcl $(START_IRQ_BASE)
	export START_IRQ_BASE=$(START_IRQ_BASE) START_IRQ_DIR=$(START_IRQ_LAYOUT); \
	  $(call layout_stage,start_irq,flow/start_irq.tcl,placement power_grid routed route_violations antennas)
	@grep -E '^start_irq(_placed|_routed)?: ' $(START_IRQ_ROOT)/start_irq.log
	python3 flow/def_order.py --def $(START_IRQ_DEF)

# New paths in both modes on placement estimates, before routing
start-irq-paths: $(START_IRQ_DB)
	export START_IRQ_DIR=$(START_IRQ_LAYOUT) MODE=func MODE_SDC=$(SDC_FUNC); \
	  $(call layout_stage,start_irq-paths-func,flow/start_irq_timing.tcl,placement)
	export START_IRQ_DIR=$(START_IRQ_LAYOUT) MODE=shift MODE_SDC=$(SDC_SHIFT); \
	  $(call layout_stage,start_irq-paths-shift,flow/start_irq_timing.tcl,placement)
	@cat $(START_IRQ_LAYOUT)/new_paths_placed_func.rpt $(START_IRQ_LAYOUT)/new_paths_placed_shift.rpt

# New paths in both modes on the hand-off parasitics of the routed revision
start-irq-paths-routed: $(START_IRQ_DB) $(START_IRQ_FINAL)/chest.slow.spef $(START_IRQ_FINAL)/chest.fast.spef
	export START_IRQ_DIR=$(START_IRQ_LAYOUT) START_IRQ_DB=$(START_IRQ_DB) SPEF_DIR=$(START_IRQ_FINAL) MODE=func \
	  MODE_SDC=$(SDC_FUNC); $(call layout_stage,start_irq-paths-routed-func,flow/start_irq_timing.tcl,placement)
	export START_IRQ_DIR=$(START_IRQ_LAYOUT) START_IRQ_DB=$(START_IRQ_DB) SPEF_DIR=$(START_IRQ_FINAL) MODE=shift \
	  MODE_SDC=$(SDC_SHIFT); $(call layout_stage,start_irq-paths-routed-shift,flow/start_irq_timing.tcl,placement)
	@cat $(START_IRQ_LAYOUT)/new_paths_routed_func.rpt $(START_IRQ_LAYOUT)/new_paths_routed_shift.rpt

# Targets of release 1.1's flow, run on the revision's files
start_irq_make = $(MAKE) --no-print-directory BUILD_DIR=$(START_IRQ_ROOT) START_IRQ_ROOT=$(START_IRQ_ROOT) \
  START_IRQ_BASE=$(START_IRQ_BASE) START_IRQ_BASE_DEF=$(START_IRQ_BASE_DEF) START_IRQ_SIGNOFF=$(START_IRQ_SIGNOFF) \
  LAST_DB=$(START_IRQ_DB) LAST_DEF=$(START_IRQ_DEF) LAST_NETLIST=$(START_IRQ_NETLIST) \
  RTL_FILES="$(START_IRQ_RTL)" START_IRQ_RTL="$(START_IRQ_RTL)" START_IRQ_BENCH="$(START_IRQ_BENCH)" \
  SIGNOFF_OUT=$(START_IRQ_SIGNOFF)

# GDS, parasitics, views and netlist of the revision
start-irq-final: $(START_IRQ_DEF) $(START_IRQ_SYNTH) $(START_IRQ_DESIGN)
	$(start_irq_make) final

# Copy the revision's views into views/start_irq, to commit them with the release
start-irq-update-views: start-irq-final
	mkdir -p $(START_IRQ_VIEWS)
	cp $(START_IRQ_FINAL)/chest.lef $(START_IRQ_FINAL)/chest_*.lib $(START_IRQ_FINAL)/chest_*_*.sdc \
	  $(START_IRQ_FINAL)/chest_pins.csv $(START_IRQ_VIEWS)/

# Equivalence of the revision's netlist with the patched RTL
start-irq-equivalence: $(START_IRQ_NETLIST) $(START_IRQ_SYNTH)
	$(start_irq_make) equivalence-final

# Scan shift through every chain with the revision's chain lengths
start-irq-scan-shift: $(START_IRQ_NETLIST) $(START_IRQ_CHAINS) tests/scan_shift_tb.sv
	$(start_irq_make) $(START_IRQ_SIM)/netlist.f
	$(call gate_simulation,$(START_IRQ_SIM)/netlist.f,tests/scan_shift_tb.sv,scan_shift_tb,$(START_IRQ_SIM)/scan_shift.log,\
	  $(shell sed -n 's/^scan: chain \([0-9]\) on .* holds \([0-9]*\) flip-flops$$/+length\1=\2/p' $(START_IRQ_CHAINS)))
	@grep -E '^scan:' $(START_IRQ_SIM)/scan_shift.log

# Floorplan check of the revision, with the spares in use exempt and the chains traced through them
START_IRQ_CHECK := python3 scripts/check_floorplan.py --netlist $(NETLIST) --config signoff/chest.toml \
  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEFS)
START_IRQ_FAULTS := $(START_IRQ_ROOT)/check-faults

start-irq-check-spares: $(START_IRQ_DEF) $(START_IRQ_USED) $(START_IRQ_CHAINS)
	$(START_IRQ_CHECK) --def $(START_IRQ_DEF) --used-spares $(START_IRQ_USED) --chains $(START_IRQ_CHAINS)

# The same check with the first spare in use left off the list, which must fail on that spare
start-irq-spare-fault: $(START_IRQ_DEF) $(START_IRQ_USED) $(START_IRQ_CHAINS)
	@mkdir -p $(START_IRQ_FAULTS)
	@spare=$$(awk '!/^#/ && NF { print $$1; exit }' $(START_IRQ_USED)); \
	  [ -n "$$spare" ] || { echo "start-irq-spare-fault: $(START_IRQ_USED) lists no spare"; exit 1; }; \
	  awk -v spare=$$spare '$$1 != spare' $(START_IRQ_USED) > $(START_IRQ_FAULTS)/used_spares.txt; \
	  if $(START_IRQ_CHECK) --def $(START_IRQ_DEF) --used-spares $(START_IRQ_FAULTS)/used_spares.txt \
	    --chains $(START_IRQ_CHAINS) > $(START_IRQ_FAULTS)/unlisted.txt 2>&1; then \
	    echo "start-irq-spare-fault: the check passed with $$spare left off the list"; exit 1; fi; \
	  grep -F "FAIL $$spare " $(START_IRQ_FAULTS)/unlisted.txt || \
	    { cat $(START_IRQ_FAULTS)/unlisted.txt; echo "start-irq-spare-fault: $$spare was not named"; exit 1; }; \
	  echo "start-irq-spare-fault: the check failed on $$spare, left off the list, as it must"

# The same check with chain 0 one flip-flop longer in the list, which must fail on that chain
start-irq-chain-fault: $(START_IRQ_DEF) $(START_IRQ_USED) $(START_IRQ_CHAINS)
	@mkdir -p $(START_IRQ_FAULTS)
	@awk '/^scan: chain 0 / { $$(NF - 1) += 1 } { print }' $(START_IRQ_CHAINS) > $(START_IRQ_FAULTS)/chains.txt
	@if $(START_IRQ_CHECK) --def $(START_IRQ_DEF) --used-spares $(START_IRQ_USED) \
	  --chains $(START_IRQ_FAULTS)/chains.txt > $(START_IRQ_FAULTS)/length.txt 2>&1; then \
	  echo "start-irq-chain-fault: the check passed with a wrong length for chain 0"; false; fi
	@grep -E '^check_floorplan: FAIL chain 0 holds [0-9]+ flip-flops, not [0-9]+ as ' $(START_IRQ_FAULTS)/length.txt || \
	  { cat $(START_IRQ_FAULTS)/length.txt; echo "start-irq-chain-fault: chain 0 was not named"; false; }
	@echo "start-irq-chain-fault: the check failed on the wrong length of chain 0, as it must"

# Masks changed by the revision, layer by layer against release 1.1
start-irq-masks: $(GDS) $(START_IRQ_FINAL)/chest.gds
	python3 scripts/compare_gds_layers.py --before $(GDS) --after $(START_IRQ_FINAL)/chest.gds \
	  --map $(PLATFORM_DIR)/sg13g2.map --out $(START_IRQ_FINAL)/masks.rst

# The comparison on a copy of release 1.1 with one TopMetal1 box added
# It passes only if the comparison fails and names TopMetal1.
START_IRQ_MASK_FAULT := $(START_IRQ_FINAL)/masks_fault
start-irq-masks-fault: $(GDS)
	mkdir -p $(START_IRQ_MASK_FAULT)
	python3 -c 'import sys, klayout.db as kdb; layout = kdb.Layout(); layout.read(sys.argv[1]); \
	  layout.top_cell().shapes(layout.layer(126, 0)).insert(kdb.DBox(100, 100, 110, 102)); \
	  layout.write(sys.argv[2])' $(GDS) $(START_IRQ_MASK_FAULT)/chest.gds
	python3 scripts/compare_gds_layers.py --before $(GDS) --after $(START_IRQ_MASK_FAULT)/chest.gds \
	  --map $(PLATFORM_DIR)/sg13g2.map > $(START_IRQ_MASK_FAULT)/compare.log 2>&1; status=$$?; \
	  cat $(START_IRQ_MASK_FAULT)/compare.log; \
	  if [ $$status -ne 1 ] || ! grep -q '^compare_gds_layers: FAIL, layers outside the allowed set differ: TopMetal1 (126/0)$$' \
	    $(START_IRQ_MASK_FAULT)/compare.log; then \
	    echo "start-irq-masks-fault: the comparison passed a TopMetal1 box or failed for another reason"; false; fi
	@echo "start-irq-masks-fault: the comparison failed on TopMetal1 as required"

# No asynchronously reset register feeding another domain, a macro pin or an output, in the
# revision's netlist and in release 1.1's
start-irq-reset-query: $(START_IRQ_NETLIST) $(ECO_NETLIST)
	python3 scripts/check_async_resets.py --netlist $(START_IRQ_NETLIST)
	python3 scripts/check_async_resets.py --netlist $(ECO_NETLIST)

# The query on a copy of the revision's netlist whose irq register takes the AXI domain's
# synchronized reset on its asynchronous reset pin, which must fail on irq
START_IRQ_RESET_FAULT := $(START_IRQ_ROOT)/reset-fault
start-irq-reset-query-fault: $(START_IRQ_NETLIST)
	mkdir -p $(START_IRQ_RESET_FAULT)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); start = text.index("\\u_regs.irq$$_DFF_P_ "); \
	  end = text.index(");", start); \
	  block = re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B(\\\\u_axi_reset_sync.u_sync.synchronized_value )", text[start:end]); \
	  open(sys.argv[2], "w").write(text[:start] + block + text[end:])' $< $(START_IRQ_RESET_FAULT)/chest.v
	@if python3 scripts/check_async_resets.py --netlist $(START_IRQ_RESET_FAULT)/chest.v > $(START_IRQ_RESET_FAULT)/query.txt; then \
	  cat $(START_IRQ_RESET_FAULT)/query.txt; echo "start-irq-reset-query-fault: the query passed an asynchronous reset on irq"; false; fi
	@grep -F 'FAIL u_regs.irq$$_DFF_P_, reset by u_axi_reset_sync.u_sync.synchronized_value' $(START_IRQ_RESET_FAULT)/query.txt || \
	  { cat $(START_IRQ_RESET_FAULT)/query.txt; echo "start-irq-reset-query-fault: irq was not named"; false; }
	@echo "start-irq-reset-query-fault: the query failed on irq, as it must"

# Spares of the revision over the layout, whole and around the change
start-irq-spare-map: $(START_IRQ_DEF) $(START_IRQ_USED)
	python3 scripts/spare_map.py --def $(START_IRQ_DEF) --used $(START_IRQ_USED) --png runs/09_start_irq_spares.png \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEFS)
	python3 scripts/spare_map.py --def $(START_IRQ_DEF) --used $(START_IRQ_USED) --window 530 40 850 310 \
	  --png runs/09_start_irq_spares_zoom.png --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEFS)

# Testbench and rules of the revision in the sign-off command's checks and the simulator
start-irq-function: $(START_IRQ_DESIGN)
	signoff run signoff/chest_start_irq.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	  --out $(BUILD_DIR)/signoff/start_irq_function

# Own checks of the revision, after its sign-off run
# Release 1.1's checks run on the revision's files, except the spare check and
# the scan shift, which take the spares used and the new chain lengths.
start-irq-checks:
	$(start_irq_make) -k skew clock-slew topmetal equivalence-final check-abstract sdc-compare ir-map xcheck \
	  $(START_IRQ_FINAL)/chest.odb $(START_IRQ_FINAL)/chest.def \
	  chip-trial chip-trial-bad rules TRIAL_ABSTRACT=$(START_IRQ_FINAL)/chest.lef \
	  RULES_BENCH="$(START_IRQ_BENCH) tb/chest_rules.sv" RULES_RUNS="$(RULES_RUNS) start_irq"
	$(MAKE) --no-print-directory -k start-irq-paths start-irq-check-spares start-irq-spare-fault start-irq-chain-fault \
	  start-irq-scan-shift start-irq-masks start-irq-masks-fault start-irq-paths-routed start-irq-reset-query \
	  start-irq-reset-query-fault

# Sign-off of the revision and its own checks
start-irq-signoff: start-irq-final
	signoff run signoff/chest_start_irq.toml --out $(START_IRQ_SIGNOFF) || echo "revision sign-off run" >> $(BUILD_DIR)/signoff.failed
	$(MAKE) --no-print-directory -k start-irq-checks || echo "revision's own checks" >> $(BUILD_DIR)/signoff.failed
