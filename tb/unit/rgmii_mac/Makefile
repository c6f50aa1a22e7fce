ROOT    := $(abspath ../../..)
RTL     ?= $(ROOT)/rtl
BUILD   ?= $(ROOT)/build/io/rgmii_mac
SEED    ?= 1
SOURCES  = $(RTL)/cdc/cdc_sync.sv $(RTL)/cdc/cdc_reset.sv $(RTL)/cdc/cdc_fifo.sv $(RTL)/megaflow_engine/megaflow_skid.sv \
           $(RTL)/rgmii_mac/rgmii_mac_crc.sv $(RTL)/rgmii_mac/rgmii_mac_rx.sv \
           $(RTL)/rgmii_mac/rgmii_mac_rx_pack.sv $(RTL)/rgmii_mac/rgmii_mac_tx_split.sv \
           $(RTL)/rgmii_mac/rgmii_mac_tx.sv $(RTL)/rgmii_mac/rgmii_mac_txc.sv $(RTL)/rgmii_mac.sv
IVFLAGS  = -g2012 -Wno-sensitivity-entire-vector -Wno-sensitivity-entire-array

.PHONY: test lint ooc core-reset-cut rewrite rewrite-error-10m

# the second run takes the longest frame of the agent link (port 4)
test: lint | $(BUILD)
	iverilog $(IVFLAGS) -o $(BUILD)/tb.vvp -s tb_rgmii_mac ../io/io_prims.sv $(SOURCES) tb_rgmii_mac.sv
	vvp -n $(BUILD)/tb.vvp | tee $(BUILD)/tb.log
	grep -q '^PASS' $(BUILD)/tb.log
	iverilog $(IVFLAGS) -Ptb_rgmii_mac.MAX_LEN=1548 -o $(BUILD)/tb_agent.vvp -s tb_rgmii_mac ../io/io_prims.sv $(SOURCES) tb_rgmii_mac.sv
	vvp -n $(BUILD)/tb_agent.vvp | tee $(BUILD)/tb_agent.log
	grep -q '^PASS' $(BUILD)/tb_agent.log
	$(MAKE) --no-print-directory core-reset-cut
	$(MAKE) --no-print-directory rewrite

# header rewrite at each speed, all run before the verdict
REWRITE_SPEEDS ?= 10 100 1000

rewrite: | $(BUILD)
	iverilog $(IVFLAGS) -o $(BUILD)/tb_rewrite.vvp -s tb_rgmii_mac_rewrite ../io/io_prims.sv $(SOURCES) tb_rgmii_mac_rewrite.sv
	status=0; \
	for mbps in $(REWRITE_SPEEDS); do \
	  vvp -n $(BUILD)/tb_rewrite.vvp +mbps=$$mbps | tee $(BUILD)/rewrite_$$mbps.log; \
	  grep -q '^PASS' $(BUILD)/rewrite_$$mbps.log || status=1; \
	done; \
	exit $$status

# the transmit error of a frame ended early, checked at 10 Mb/s, a listed miss kept out of the test target
rewrite-error-10m: | $(BUILD)
	iverilog $(IVFLAGS) -o $(BUILD)/tb_rewrite.vvp -s tb_rgmii_mac_rewrite ../io/io_prims.sv $(SOURCES) tb_rgmii_mac_rewrite.sv
	vvp -n $(BUILD)/tb_rewrite.vvp +mbps=10 +error_10m | tee $(BUILD)/rewrite_error_10m.log
	grep -q '^PASS' $(BUILD)/rewrite_error_10m.log

# a core reset during a transmission, a listed miss kept out of the test target
core-reset-cut: lint | $(BUILD)
	iverilog $(IVFLAGS) -o $(BUILD)/tb.vvp -s tb_rgmii_mac ../io/io_prims.sv $(SOURCES) tb_rgmii_mac.sv
	vvp -n $(BUILD)/tb.vvp +core_reset_cut | tee $(BUILD)/tb_core_reset_cut.log
	grep -q '^PASS' $(BUILD)/tb_core_reset_cut.log

lint:
	verilator --lint-only -Wall --top-module rgmii_mac $(SOURCES) ../io/io_prims_lint.sv

# the I/O cells become fabric flops here, since an out-of-context run has no pads
ooc: | $(BUILD)
	cd $(BUILD) && TMPDIR=/tmp yosys -q -l yosys.log \
	  -p "read_slang $(ROOT)/scripts/ooc/io_cells_fabric.sv $(SOURCES) --top rgmii_mac" \
	  -p "synth_ecp5 -nowidelut -top rgmii_mac -json rgmii_mac.json" \
	  -p "tee -o stat.txt stat"
	cd $(BUILD) && nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 8 --threads 1 \
	  --placer static --seed $(SEED) --pre-pack $(CURDIR)/ooc_clocks.py --json rgmii_mac.json \
	  --report report_seed$(SEED).json -l nextpnr_seed$(SEED).log

$(BUILD):
	mkdir -p $(BUILD)
