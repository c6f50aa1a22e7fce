ROOT    := $(abspath ../../..)
RTL     ?= $(ROOT)/rtl
BUILD   ?= $(ROOT)/build/io/sram_ctrl
SEED    ?= 1
SOURCES  = $(RTL)/cdc/cdc_sync.sv $(RTL)/cdc/cdc_reset.sv $(RTL)/cdc/cdc_fifo.sv $(RTL)/megaflow_engine/megaflow_skid.sv \
           $(RTL)/sram_ctrl/sram_ctrl_seq.sv $(RTL)/sram_ctrl/sram_ctrl_io.sv $(RTL)/sram_ctrl.sv
IVFLAGS  = -g2012 -Wno-sensitivity-entire-vector -Wno-sensitivity-entire-array

.PHONY: test lint ooc

test: lint | $(BUILD)
	iverilog $(IVFLAGS) -o $(BUILD)/tb.vvp -s tb_sram_ctrl ../io/io_prims.sv $(SOURCES) sram_model.sv tb_sram_ctrl.sv
	vvp -n $(BUILD)/tb.vvp | tee $(BUILD)/tb.log
	grep -q '^PASS' $(BUILD)/tb.log

lint:
	verilator --lint-only -Wall --top-module sram_ctrl $(SOURCES) ../io/io_prims_lint.sv

# the I/O cells become fabric flops here, since an out-of-context run has no pads
ooc: | $(BUILD)
	cd $(BUILD) && TMPDIR=/tmp yosys -q -l yosys.log \
	  -p "read_slang $(ROOT)/scripts/ooc/io_cells_fabric.sv $(SOURCES) --top sram_ctrl" \
	  -p "synth_ecp5 -nowidelut -top sram_ctrl -json sram_ctrl.json" \
	  -p "tee -o stat.txt stat"
	cd $(BUILD) && nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 \
	  --placer static --seed $(SEED) --pre-pack $(CURDIR)/ooc_clocks.py --json sram_ctrl.json \
	  --report report_seed$(SEED).json -l nextpnr_seed$(SEED).log

$(BUILD):
	mkdir -p $(BUILD)
