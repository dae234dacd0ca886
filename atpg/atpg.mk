# Stuck-at test generation

BUILD_DIR ?= build
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

ATPG_BUILD ?= $(BUILD_DIR)/atpg
ATPG_NETLIST ?= $(BUILD_DIR)/final/chest.v
ATPG_CREDIT ?=
ATPG_CREDIT_REASONS ?= $(if $(ATPG_CREDIT),$(wildcard $(dir $(ATPG_CREDIT))faults.txt))
ATPG_THREADS ?= 8
ATPG_SEED ?= 1
ATPG_CELL_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ATPG_LIBERTY := $(ATPG_CELL_LIBERTY) $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)

ATPG_CXX ?= g++
ATPG_CXXFLAGS := -std=c++17 -O2 -Wall -Wextra -pthread
ATPG_SOURCES := $(filter-out atpg/src/engine.cpp,$(wildcard atpg/src/*.cpp))
ATPG_OBJECTS := $(patsubst atpg/src/%.cpp,$(ATPG_BUILD)/obj/%.o,$(ATPG_SOURCES))
ATPG_BIN := $(ATPG_BUILD)/bin/atpg
ATPG_UNIT_TESTS := $(ATPG_BUILD)/bin/atpg_unit_tests

ATPG_TEST_TARGET := 98
ATPG_FAULT_TARGET := 95
ATPG_MISSES ?= atpg/misses.txt
ATPG_TARGETS = python3 atpg/targets.py --config $(CONFIG) --test-target $(ATPG_TEST_TARGET) \
  --fault-target $(ATPG_FAULT_TARGET)

.PHONY: atpg atpg-build atpg-test atpg-targets atpg-targets-test

# Engine and unit tests
atpg-build: $(ATPG_BIN) $(ATPG_UNIT_TESTS)

$(ATPG_BUILD)/obj/%.o: atpg/src/%.cpp $(wildcard atpg/src/*.hpp)
	@mkdir -p $(dir $@)
	$(ATPG_CXX) $(ATPG_CXXFLAGS) -c $< -o $@

$(ATPG_BIN): $(ATPG_OBJECTS) $(ATPG_BUILD)/obj/engine.o
	@mkdir -p $(dir $@)
	$(ATPG_CXX) $(ATPG_CXXFLAGS) $^ -o $@

$(ATPG_UNIT_TESTS): atpg/tests/unit_tests.cpp $(ATPG_OBJECTS) $(wildcard atpg/src/*.hpp)
	@mkdir -p $(dir $@)
	$(ATPG_CXX) $(ATPG_CXXFLAGS) -Iatpg/src atpg/tests/unit_tests.cpp $(ATPG_OBJECTS) -o $@

# Unit tests, the hand-written circuits, the bad inputs and the target judgement
atpg-test: $(ATPG_BIN) $(ATPG_UNIT_TESTS) atpg-targets-test
	$(ATPG_UNIT_TESTS) $(ATPG_CELL_LIBERTY) $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib atpg/tests
	bash atpg/tests/run_tests.sh $(ATPG_BIN) $(ATPG_BUILD)/tests $(ATPG_CELL_LIBERTY)

# Patterns and coverage of the configuration's final netlist
atpg: $(ATPG_BIN) $(ATPG_NETLIST)
	$(ATPG_BIN) $(foreach lib,$(ATPG_LIBERTY),--liberty $(lib)) --netlist $(ATPG_NETLIST) \
	  --out $(ATPG_BUILD)/run --threads $(ATPG_THREADS) --seed $(ATPG_SEED) $(if $(ATPG_CREDIT),--credit $(ATPG_CREDIT)) \
	  $(if $(ATPG_CREDIT_REASONS),--credit-reasons $(ATPG_CREDIT_REASONS))
	@$(ATPG_TARGETS) --misses $(ATPG_MISSES) --report $(ATPG_BUILD)/run/atpg_report.txt > $(ATPG_BUILD)/run/targets.txt; \
	  status=$$?; cat $(ATPG_BUILD)/run/targets.txt; exit $$status

# Targets of the last run, judged again from its report
atpg-targets:
	$(ATPG_TARGETS) --misses $(ATPG_MISSES) --report $(ATPG_BUILD)/run/atpg_report.txt

# The judgement on both configurations' figures and on bad ones
atpg-targets-test:
	bash atpg/tests/targets_tests.sh $(ATPG_BUILD)/tests/targets atpg/misses.txt $(ATPG_TEST_TARGET) $(ATPG_FAULT_TARGET)
