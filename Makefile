# flatey-mfc flow; every stage reads and writes under build/
SHELL := /bin/bash
export TMPDIR := /tmp

RTL := $(shell sed -e 's/\#.*//' flow/rtl.f)
LPF := constraints/flatey.lpf
# the committed seed: the bitstream and the flash images are made from its route
RELEASE_SEED := 2
SEED ?= $(RELEASE_SEED)
ROUTER ?= router1
DEVICE := --85k --package CABGA554 --speed 8
PNR_DIR := build/pnr/$(ROUTER)-seed$(SEED)

.PHONY: checks ci lint unit sim icarus synth pack pnr bit bitstream images release seeds model pins derive mutants ooc sram-ports clean

# synthesis starts first, in the background, and the other stages run in turn beside it.
# A failed stage does not stop the rest, and the last line counts the stages.
CI_STAGES := lint sram-ports pins derive unit checks mutants sim icarus
CI_LOG := build/ci
CI_TIMEOUT ?= 1800
SIM_JOBS ?= 4

ci:
	@rm -rf $(CI_LOG) && mkdir -p $(CI_LOG)
	@{ start=$$SECONDS; timeout -k 20 $(CI_TIMEOUT) $(MAKE) --no-print-directory synth >$(CI_LOG)/synth.log 2>&1; \
	  echo "$$? $$((SECONDS - start))" >$(CI_LOG)/synth.result; } & \
	for stage in $(CI_STAGES); do \
	  echo "=== $$stage"; \
	  start=$$SECONDS; \
	  timeout -k 20 $(CI_TIMEOUT) $(MAKE) --no-print-directory $$stage 2>&1 | tee $(CI_LOG)/$$stage.log; \
	  echo "$${PIPESTATUS[0]} $$((SECONDS - start))" >$(CI_LOG)/$$stage.result; \
	done; \
	echo "=== synth (background)"; \
	wait; \
	tail -20 $(CI_LOG)/synth.log; \
	echo "=== pack"; \
	start=$$SECONDS; \
	if [ "$$(cut -d' ' -f1 $(CI_LOG)/synth.result)" = 0 ]; then \
	  timeout -k 20 $(CI_TIMEOUT) $(MAKE) --no-print-directory pack 2>&1 | tee $(CI_LOG)/pack.log; \
	  echo "$${PIPESTATUS[0]} $$((SECONDS - start))" >$(CI_LOG)/pack.result; \
	else \
	  echo "pack: not run because synthesis failed" | tee $(CI_LOG)/pack.log; \
	  echo "1 0" >$(CI_LOG)/pack.result; \
	fi; \
	passed=0; failed=0; \
	for stage in $(CI_STAGES) synth pack; do \
	  read -r code seconds <$(CI_LOG)/$$stage.result || code=1; \
	  if [ "$$code" = 0 ]; then \
	    passed=$$((passed + 1)); printf 'stage %-8s pass  %5s s\n' $$stage "$$seconds"; \
	  else \
	    failed=$$((failed + 1)); printf 'stage %-8s FAIL  %5s s  %s\n' $$stage "$$seconds" $(CI_LOG)/$$stage.log; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ "$$failed" -eq 0 ]

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP --top-module flatey_top \
	  -f flow/lint.f -f flow/rtl.f

pins:
	python3 scripts/pinplan.py --check

derive:
	python3 scripts/derive.py --check

unit:
	bash tests/run_unit.sh

sim:
	@mkdir -p build/sim
	-$(MAKE) -C tb run SUITE=ci RUN_JOBS=$(SIM_JOBS) >build/sim/cases.log 2>&1
	@grep -E "^(PASS|FAIL) |passed, .* failed" build/sim/cases.log || true
	python3 scripts/judge_cases.py ci build/sim/cases.log

checks:
	$(MAKE) -C tb refmodel-test selftest
	$(MAKE) -C tb/icarus selftest
	bash tests/pll_config_test.sh

icarus:
	$(MAKE) -C tb icarus

synth: build/synth/flatey_top.json
	python3 scripts/check_merged.py build/synth/flatey_top.json

# The recipe always runs and the content stamp decides, since a source
# edited while yosys runs is older than the netlist. The stamp is taken
# before yosys reads the sources for the same reason.
SYNTH_INPUTS := $(RTL) flow/rtl.f flow/synth.tcl

build/synth/flatey_top.json: $(SYNTH_INPUTS) FORCE
	@mkdir -p build/synth
	@if python3 scripts/stamp.py check synth $(SYNTH_INPUTS) && [ -f $@ ]; then \
	  echo "synth: inputs unchanged, kept $@"; else \
	  python3 scripts/stamp.py write synth-next $(SYNTH_INPUTS) && \
	  yosys -l build/synth/yosys.log -q -c flow/synth.tcl && \
	  mv build/synth-next.stamp build/synth.stamp; fi
	@grep -A60 "=== flatey_top ===" build/synth/stat.txt | grep -E "LUT4|TRELLIS_FF|DP16KD|MULT18|EHXPLLL" || true

pack: synth
	@mkdir -p build/pack
	nextpnr-ecp5 $(DEVICE) --json build/synth/flatey_top.json --lpf $(LPF) --pack-only --quiet \
	  --log build/pack/nextpnr.log
	python3 scripts/check_pack.py build/pack/nextpnr.log

# a seed must route within 100 minutes; the time limit only stops a run that
# would fail anyway, and check_timing reads how far the router got
PNR_TIMEOUT ?= 8400

pnr: synth
	@mkdir -p $(PNR_DIR)
	timeout -k 20 $(PNR_TIMEOUT) nextpnr-ecp5 $(DEVICE) --json build/synth/flatey_top.json --lpf $(LPF) \
	  --placer static --router $(ROUTER) --seed $(SEED) --threads 1 --pre-place constraints/floorplan.py \
	  --report $(PNR_DIR)/report.json --detailed-timing-report \
	  --textcfg $(PNR_DIR)/flatey_top.config --write $(PNR_DIR)/routed.json \
	  --log $(PNR_DIR)/nextpnr.log || true
	-python3 scripts/placement_png.py $(PNR_DIR)/routed.json $(PNR_DIR)/placement.png
	python3 scripts/check_timing.py $(PNR_DIR)
	python3 scripts/check_pll.py $(PNR_DIR)/flatey_top.config

# one unit alone, at the out-of-context clock of constraints/ooc_units.csv.
# nextpnr is told to write its report even on a missed clock, and the judge gives the verdict.
# A run stopped by the time limit leaves no report, which the judge fails.
# OOC_PARAM sets one top parameter (PORT=4 for the ingress of the agent link).
UNIT ?=
OOC_PARAM ?=
OOC_DIR := build/ooc/$(if $(OOC_PARAM),$(subst =,,$(OOC_PARAM))/)$(UNIT)
OOC_CLOCK = $(shell awk -F, '$$1 == "$(UNIT)" {print $$2}' constraints/ooc_units.csv)
OOC_MHZ = $(shell awk -F, '$$1 == "$(UNIT)" {print $$3}' constraints/ooc_units.csv)
OOC_TIMEOUT ?= 2400

ooc:
	@test -n "$(OOC_CLOCK)" || { echo "ooc: unit '$(UNIT)' is not in constraints/ooc_units.csv"; exit 1; }
	@rm -rf $(OOC_DIR) && mkdir -p $(OOC_DIR)
	UNIT=$(UNIT) OOC_DIR=$(OOC_DIR) OOC_PARAM=$(OOC_PARAM) yosys -l $(OOC_DIR)/yosys.log -q -c flow/ooc.tcl
	OOC_CLOCK=$(OOC_CLOCK) OOC_MHZ=$(OOC_MHZ) timeout -k 20 $(OOC_TIMEOUT) nextpnr-ecp5 $(DEVICE) --out-of-context --json $(OOC_DIR)/$(UNIT).json \
	  --placer static --seed $(SEED) --threads 1 --freq $(OOC_MHZ) --pre-pack flow/ooc_clock.py --timing-allow-fail \
	  --report $(OOC_DIR)/report.json --detailed-timing-report --log $(OOC_DIR)/nextpnr.log --quiet || true
	python3 scripts/ooc_judge.py $(OOC_DIR) $(OOC_CLOCK) $(OOC_MHZ)

# sram_ctrl has three clocks, so make ooc cannot place it alone. Its clk_core
# ports are judged on its own synthesis, which takes seconds. clk_sram_rd
# drives nothing there, because the stand-in of its SRAM clock cell has
# constant halves.
SRAM_PORTS_DIR := build/ooc/sram_ctrl

sram-ports:
	@rm -rf $(SRAM_PORTS_DIR) && mkdir -p $(SRAM_PORTS_DIR)
	UNIT=sram_ctrl OOC_DIR=$(SRAM_PORTS_DIR) OOC_PARAM= yosys -l $(SRAM_PORTS_DIR)/yosys.log -q -c flow/ooc.tcl
	python3 scripts/port_judge.py $(SRAM_PORTS_DIR) clk_core clk_sram_rd

bit: pnr
	$(MAKE) --no-print-directory bitstream SEED=$(SEED)

bitstream:
	ecppack --compress $(PNR_DIR)/flatey_top.config $(PNR_DIR)/flatey_top.bit

# golden and field images of the committed seed, joined at their flash addresses.
# Both are packed uncompressed, because the check reads the boot address from the frames.
IMAGE_CONFIG ?= build/pnr/$(ROUTER)-seed$(RELEASE_SEED)/flatey_top.config
GOLDEN_CONFIG ?= $(IMAGE_CONFIG)
FIELD_CONFIG ?= $(IMAGE_CONFIG)
IMAGE_DIR ?= build/images

images:
	@mkdir -p $(IMAGE_DIR)
	start=$$(python3 scripts/flash_image.py field-start) && \
	  ecppack --bootaddr $$start $(GOLDEN_CONFIG) $(IMAGE_DIR)/golden.bit
	ecppack $(FIELD_CONFIG) $(IMAGE_DIR)/field.bit
	python3 scripts/flash_image.py join $(IMAGE_DIR)/golden.bit $(IMAGE_DIR)/field.bit $(IMAGE_DIR)/flash.bin
	python3 scripts/flash_image.py check $(IMAGE_DIR)/golden.bit $(IMAGE_DIR)/field.bit $(IMAGE_DIR)/flash.bin

# two seeds at a time, since each nextpnr takes a core for over an hour
seeds: synth
	@for pair in "1 2" "3 4"; do \
	  for seed in $$pair; do $(MAKE) --no-print-directory pnr SEED=$$seed >build/pnr-seed$$seed.out 2>&1 & done; wait; \
	done
	python3 scripts/check_timing.py --seeds build/pnr/$(ROUTER)-seed1 build/pnr/$(ROUTER)-seed2 build/pnr/$(ROUTER)-seed3 build/pnr/$(ROUTER)-seed4

release:
	RELEASE_SEED=$(RELEASE_SEED) ROUTER=$(ROUTER) bash flow/release.sh

model:
	bash model/run_models.sh

mutants:
	python3 scripts/mutate.py run

clean:
	rm -rf build/*

FORCE:
