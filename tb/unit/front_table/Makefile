ROOT   := $(abspath ../../..)
RTL    ?= $(ROOT)/rtl
BUILD  ?= $(ROOT)/build/front_table
SEED   ?= 1
SOURCES = $(RTL)/flatey_pkg.sv $(RTL)/front_table/front_table_ram.sv \
          $(RTL)/front_table/front_table_bitmap.sv $(RTL)/front_table/front_table_slot.sv \
          $(RTL)/front_table.sv

.PHONY: test lint

test:
	verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-lint -Wno-style \
	  --top-module front_table_tb -Mdir $(BUILD)/sim \
	  $(SOURCES) front_table_tb.sv
	$(BUILD)/sim/Vfront_table_tb +verilator+seed+$(SEED)

lint:
	verilator --lint-only -Wall $(SOURCES) --top-module front_table
	iverilog -g2012 -o $(BUILD)/front_table.vvp $(SOURCES)
