ROOT    := $(abspath ../../..)
BUILD   ?= $(ROOT)/build/netlist_bram

.PHONY: test

test: | $(BUILD)
	iverilog -g2012 -o $(BUILD)/bram_tb.vvp $(ROOT)/tb/netlist/DP16KD.v bram_tb.sv
	vvp -n $(BUILD)/bram_tb.vvp | tee $(BUILD)/bram_tb.log
	grep -q "^[0-9]* passed, 0 failed" $(BUILD)/bram_tb.log

$(BUILD):
	mkdir -p $(BUILD)
