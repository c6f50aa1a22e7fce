ROOT   := $(abspath ../../..)
RTL    ?= $(ROOT)/rtl
BUILD  ?= $(ROOT)/build/host_ctrl
SOURCES = $(RTL)/flatey_pkg.sv $(RTL)/cdc/cdc_sync.sv $(RTL)/cdc/cdc_reset.sv \
          $(RTL)/host_ctrl/host_ctrl_stats.sv $(RTL)/host_ctrl/host_ctrl_bridge.sv \
          $(RTL)/host_ctrl/host_ctrl_rx.sv $(RTL)/host_ctrl/host_ctrl_tx.sv \
          $(RTL)/host_ctrl/host_ctrl_records.sv $(RTL)/host_ctrl.sv
SUPERVISOR = $(RTL)/supervisor/supervisor_clock_monitor.sv $(RTL)/supervisor/supervisor_mdio.sv \
          $(RTL)/supervisor/supervisor_flash.sv $(RTL)/supervisor.sv
PRIMS   = $(ROOT)/tb/unit/supervisor/prims.sv
MODELS  = $(ROOT)/tb/unit/supervisor/phy_model.sv $(ROOT)/tb/unit/supervisor/flash_model.sv

.PHONY: test profile lint

# the statistics test runs in Icarus, the whole-unit test in Verilator for speed
test: $(BUILD) profile
	iverilog -g2012 -Wno-sensitivity-entire-vector -Wno-sensitivity-entire-array -o $(BUILD)/stats_tb.vvp \
	  $(RTL)/host_ctrl/host_ctrl_stats.sv stats_tb.sv
	vvp -n $(BUILD)/stats_tb.vvp | tee $(BUILD)/stats_tb.log
	grep -q "^[0-9]* passed, 0 failed" $(BUILD)/stats_tb.log
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module host_ctrl_tb \
	  -Mdir $(BUILD)/vsim $(SOURCES) $(SUPERVISOR) $(PRIMS) $(MODELS) host_ctrl_tb.sv > $(BUILD)/vsim.log
	$(BUILD)/vsim/Vhost_ctrl_tb | tee $(BUILD)/host_ctrl_tb.log
	grep -q "^[0-9]* passed, 0 failed" $(BUILD)/host_ctrl_tb.log
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module records_batch_tb \
	  -Mdir $(BUILD)/records $(RTL)/flatey_pkg.sv $(RTL)/host_ctrl/host_ctrl_records.sv records_batch_tb.sv \
	  > $(BUILD)/records.log
	$(BUILD)/records/Vrecords_batch_tb | tee $(BUILD)/records_batch_tb.log
	grep -q "^[0-9]* passed, 0 failed" $(BUILD)/records_batch_tb.log
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module records_credit_tb \
	  -Mdir $(BUILD)/credit $(RTL)/flatey_pkg.sv $(RTL)/host_ctrl/host_ctrl_records.sv records_credit_tb.sv \
	  > $(BUILD)/credit.log
	$(BUILD)/credit/Vrecords_credit_tb | tee $(BUILD)/records_credit_tb.log
	grep -q "^[0-9]* passed, 0 failed" $(BUILD)/records_credit_tb.log

profile: $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module host_profile_tb \
	  -Mdir $(BUILD)/profile $(SOURCES) host_profile_tb.sv > $(BUILD)/profile.log
	$(BUILD)/profile/Vhost_profile_tb | tee $(BUILD)/host_profile_tb.log
	grep -q "^[0-9]* passed, 0 failed" $(BUILD)/host_profile_tb.log

$(BUILD):
	mkdir -p $(BUILD)

lint:
	verilator --lint-only -Wall lint.vlt $(SOURCES) --top-module host_ctrl
