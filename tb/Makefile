SHELL := /bin/bash
ROOT := $(abspath ..)
BUILD := $(ROOT)/build/tb
JOBS ?= 4
CASES ?= $(sort $(wildcard $(ROOT)/tests/cases/*.case))
SUITE ?= all
RUN_JOBS ?= 2
SIM_PARAMS ?=
RUN_FLAGS ?=
TRACE ?=
COVERAGE ?=
OBJ := $(BUILD)/obj$(if $(TRACE),_trace)$(if $(COVERAGE),_cov)

REFMODEL := $(wildcard $(ROOT)/refmodel/*.cpp)
HARNESS := $(filter-out %/main.cpp,$(wildcard $(ROOT)/tb/harness/*.cpp))
PRIMS := $(wildcard $(ROOT)/tb/prims/*.v)
PROBES := $(wildcard $(ROOT)/tb/probes/*.sv)
RTL_LIST := $(ROOT)/flow/rtl.f
CXXFLAGS := -std=c++17 -O2 -I$(ROOT)/refmodel -I$(ROOT)/tb/harness
VFLAGS := --cc --exe --build -j $(JOBS) --vpi --no-timing --pins-inout-enables --prefix Vcard \
  -Wno-fatal -Wno-lint -Wno-style -O3 --x-assign fast --x-initial unique \
  -CFLAGS "$(CXXFLAGS)" -LDFLAGS "-lpthread" -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2"

.PHONY: tb run coverage icarus refmodel-test selftest clean

# reference model unit tests
refmodel-test: $(BUILD)/refmodel/refmodel_test
	$(BUILD)/refmodel/refmodel_test

$(BUILD)/refmodel/refmodel_test: $(REFMODEL) $(wildcard $(ROOT)/refmodel/*.h) $(ROOT)/refmodel/test/refmodel_test.cpp
	@mkdir -p $(dir $@)
	g++ $(CXXFLAGS) -Wall -Wextra -o $@ $(REFMODEL) $(ROOT)/refmodel/test/refmodel_test.cpp

# harness around flatey_top
tb: $(OBJ)/tb

RTL_FILES := $(wildcard $(addprefix $(ROOT)/,$(shell grep -hoE '[^ ]+\.s?v$$' $(RTL_LIST) 2>/dev/null)))

$(OBJ)/tb: $(REFMODEL) $(HARNESS) $(ROOT)/tb/harness/main.cpp $(wildcard $(ROOT)/tb/harness/*.h) $(PRIMS) $(PROBES) \
    $(RTL_FILES) $(wildcard $(RTL_LIST))
	@test -f $(RTL_LIST) || { echo "tb: $(RTL_LIST) is missing"; exit 1; }
	@mkdir -p $(OBJ)
	cd $(ROOT) && verilator $(VFLAGS) $(if $(TRACE),$(if $(filter vcd,$(TRACE)),--trace,--trace-fst) --trace-structs) \
	  $(if $(COVERAGE),--coverage-line) \
	  --Mdir $(OBJ) -o tb \
	  --top-module flatey_top $(SIM_PARAMS) \
	  $(PRIMS) -f $(RTL_LIST) $(PROBES) $(REFMODEL) $(HARNESS) $(ROOT)/tb/harness/main.cpp

LOGS_DIR ?= $(BUILD)/logs

run: tb
	$(OBJ)/tb --jobs $(RUN_JOBS) --suite $(SUITE) --logs $(LOGS_DIR) $(RUN_FLAGS) $(CASES)

# line coverage of the RTL over every case, CI and release
COV_DIR := $(BUILD)/coverage

coverage:
	rm -rf $(COV_DIR) && mkdir -p $(COV_DIR)
	-$(MAKE) run COVERAGE=1 SUITE=all BUILD=$(BUILD) RUN_FLAGS="$(RUN_FLAGS)" LOGS_DIR=$(COV_DIR)/logs >$(COV_DIR)/cases.log 2>&1
	grep -E "^(PASS|FAIL) |passed, .* failed" $(COV_DIR)/cases.log || true
	verilator_coverage --write-info $(COV_DIR)/lines.info $(COV_DIR)/logs/*.cov
	python3 $(ROOT)/scripts/coverage_report.py $(COV_DIR)/lines.info $(ROOT)/flow/rtl.f

# harness self-test on a loop-back stand-in for the card
selftest: $(BUILD)/selftest/selftest
	$(BUILD)/selftest/selftest
	$(BUILD)/selftest/selftest --cases $(CASES)

$(BUILD)/selftest/selftest: $(REFMODEL) $(HARNESS) $(ROOT)/tb/selftest/selftest_main.cpp \
    $(ROOT)/tb/selftest/selftest_top.sv $(wildcard $(ROOT)/tb/harness/*.h) $(PRIMS)
	@mkdir -p $(BUILD)/selftest
	cd $(ROOT) && verilator $(VFLAGS) --Mdir $(BUILD)/selftest -o selftest --top-module selftest_top \
	  $(PRIMS) tb/selftest/selftest_top.sv $(REFMODEL) $(HARNESS) $(ROOT)/tb/selftest/selftest_main.cpp

# four-state run of flatey_top after reset
icarus:
	$(MAKE) -C $(ROOT)/tb/icarus run

clean:
	rm -rf $(BUILD)/obj $(BUILD)/obj_trace $(BUILD)/selftest $(BUILD)/refmodel $(BUILD)/logs $(BUILD)/icarus
