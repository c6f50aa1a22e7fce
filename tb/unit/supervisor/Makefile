ROOT    := $(abspath ../../..)
RTL     ?= $(ROOT)/rtl
BUILD   ?= $(ROOT)/build/supervisor
SOURCES  = $(RTL)/cdc/cdc_sync.sv $(RTL)/cdc/cdc_reset.sv \
           $(RTL)/supervisor/supervisor_clock_monitor.sv $(RTL)/supervisor/supervisor_mdio.sv \
           $(RTL)/supervisor/supervisor_flash.sv $(RTL)/supervisor.sv
PRIMS    = $(ROOT)/tb/prims/BB.v $(ROOT)/tb/prims/USRMCLK.v
IVFLAGS  = -g2012 -Wno-sensitivity-entire-vector -Wno-sensitivity-entire-array

.PHONY: test lint ooc

test: | $(BUILD)
	iverilog $(IVFLAGS) -o $(BUILD)/supervisor_tb.vvp $(SOURCES) $(PRIMS) phy_model.sv flash_model.sv \
	  $(ROOT)/tb/probes/bridge_hold_probe.sv supervisor_tb.sv
	vvp -n $(BUILD)/supervisor_tb.vvp | tee $(BUILD)/supervisor_tb.log
	grep -q "^[0-9]* passed, 0 failed" $(BUILD)/supervisor_tb.log

$(BUILD):
	mkdir -p $(BUILD)

lint:
	verilator --lint-only -Wall lint.vlt $(PRIMS) $(SOURCES) --top-module supervisor

# the pad and configuration clock cells are left to the device library, as in the full design
ooc: | $(BUILD)
	cd $(BUILD) && TMPDIR=/tmp yosys -q -l yosys.log \
	  -p "read_verilog -lib -specify +/ecp5/cells_sim.v +/ecp5/cells_bb.v" \
	  -p "read_slang $(SOURCES) --top supervisor" \
	  -p "synth_ecp5 -nowidelut -top supervisor -json supervisor.json" \
	  -p "tee -o stat.txt stat"
	cd $(BUILD) && nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 \
	  --placer static --freq 40 --json supervisor.json --report report.json \
	  -l nextpnr.log
