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

.PHONY: tb run coverage netlist netlist-fault icarus refmodel-test selftest clean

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

# smoke test of the synthesized netlist, run at release; it reads the JSON that
# place and route reads, and the ECP5 cell models of Yosys stand in for the
# logic, with tb/netlist and tb/prims for the block RAM, PLL, DDR and I/O cells
NETLIST_JSON ?= $(ROOT)/build/synth/flatey_top.json
NETLIST_DIR ?= $(BUILD)/netlist
NETLIST_VERILOG ?= $(NETLIST_DIR)/flatey_top.v
NETLIST_CASES ?= $(ROOT)/tests/cases/netlist_smoke.case
CELLS := $(shell yosys-config --datdir)/ecp5

netlist: $(NETLIST_DIR)/obj/tb
	$(NETLIST_DIR)/obj/tb --jobs 1 --suite netlist --logs $(NETLIST_DIR)/logs $(NETLIST_CASES)

$(NETLIST_DIR)/flatey_top.v: $(NETLIST_JSON) $(ROOT)/tb/netlist/write_netlist.tcl
	@mkdir -p $(NETLIST_DIR)
	NETLIST_JSON=$< NETLIST_VERILOG=$@ yosys -q -l $(NETLIST_DIR)/yosys.log -c $(ROOT)/tb/netlist/write_netlist.tcl

$(NETLIST_DIR)/obj/tb: $(NETLIST_VERILOG) $(ROOT)/tb/netlist/DP16KD.v $(ROOT)/tb/netlist/cells.v $(PRIMS) \
    $(REFMODEL) $(HARNESS) $(ROOT)/tb/harness/main.cpp $(wildcard $(ROOT)/tb/harness/*.h)
	@mkdir -p $(NETLIST_DIR)/obj $(NETLIST_DIR)/logs
	cd $(ROOT) && verilator $(VFLAGS) --Mdir $(NETLIST_DIR)/obj -o tb --top-module flatey_top +incdir+$(CELLS) \
	  $(PRIMS) tb/netlist/DP16KD.v tb/netlist/cells.v $(NETLIST_VERILOG) \
	  $(REFMODEL) $(HARNESS) $(ROOT)/tb/harness/main.cpp

# the smoke test must fail on a copy of the netlist whose LUT before bit 2 of
# port 3's rising-edge transmit data is inverted. The copy starts from the clean
# build, and files that Verilator writes unchanged get their old times back, so
# only the compile units that hold the fault are built again.
NETLIST_FAULT ?= --flip '\u_core.g_port[3].u_rgmii_mac.u_tx.txd_rise_TRELLIS_FF_Q_DI [2]'
FAULT_DIR := $(BUILD)/netlist_fault

netlist-fault: $(NETLIST_DIR)/obj/tb
	rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)/logs && cp -a $(NETLIST_DIR)/obj $(FAULT_DIR)/obj
	python3 $(ROOT)/tb/netlist/plant_fault.py $(NETLIST_VERILOG) $(FAULT_DIR)/faulty.v $(NETLIST_FAULT)
	cd $(ROOT) && verilator $(filter-out --build,$(VFLAGS)) --Mdir $(FAULT_DIR)/obj -o tb --top-module flatey_top \
	  +incdir+$(CELLS) $(PRIMS) tb/netlist/DP16KD.v tb/netlist/cells.v $(FAULT_DIR)/faulty.v \
	  $(REFMODEL) $(HARNESS) $(ROOT)/tb/harness/main.cpp
	cd $(FAULT_DIR)/obj && for file in *; do \
	  if cmp -s $$file $(NETLIST_DIR)/obj/$$file; then touch -r $(NETLIST_DIR)/obj/$$file $$file; fi; done
	$(MAKE) -C $(FAULT_DIR)/obj -f Vcard.mk -j $(JOBS) OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2 tb
	-$(FAULT_DIR)/obj/tb --jobs 1 --suite netlist --logs $(FAULT_DIR)/logs $(NETLIST_CASES) >$(FAULT_DIR)/run.log 2>&1
	@grep -E "^(PASS|FAIL) |^  error:" $(FAULT_DIR)/run.log | head -5
	@grep -q "^FAIL netlist_smoke ([0-9.]* s)" $(FAULT_DIR)/run.log && grep -q "^  error:" $(FAULT_DIR)/run.log || \
	  { echo "netlist-fault: the faulty netlist was not caught by a failing check"; exit 1; }
	@echo "netlist-fault: the smoke test failed on the faulty netlist, as it must"

# four-state run of flatey_top after reset
icarus:
	$(MAKE) -C $(ROOT)/tb/icarus run

clean:
	rm -rf $(BUILD)/obj $(BUILD)/obj_trace $(BUILD)/selftest $(BUILD)/refmodel $(BUILD)/logs $(BUILD)/icarus \
	  $(BUILD)/netlist $(BUILD)/netlist_fault
