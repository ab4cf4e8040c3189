VARIANT ?= A
SEED ?= 1
THREADS ?= 2
BUILD ?= build
export TMPDIR ?= /tmp

TOP_DIR := $(BUILD)/top/$(VARIANT)
PNR_DIR := $(TOP_DIR)/seed$(SEED)
NETLIST := $(TOP_DIR)/tmc_top.json
LPF := constraints/tmc.lpf
DEVICE := --85k --package CABGA554 --speed 8
SOURCES := $(shell cat flow/sources.f)
YOSYS_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v

.PHONY: synth pack pnr bitstream lint lpf lpf-check floorplan-check core-pack
.DELETE_ON_ERROR:

# synthesis
synth: $(NETLIST)

$(NETLIST): flow/sources.f $(SOURCES) flow/synth.tcl flow/io_registers.py
	@case "$(VARIANT)" in A|B) ;; *) echo "flow: VARIANT must be A or B"; exit 1;; esac
	@mkdir -p $(TOP_DIR)
	VARIANT=$(VARIANT) SYNTH_DIR=$(TOP_DIR) yosys -q -l $(TOP_DIR)/yosys.log -c flow/synth.tcl
	python3 flow/io_registers.py $(TOP_DIR)/synth.json $@

# constraints
lpf: $(LPF)

$(LPF): constraints/pins.lpf flow/tmc_lpf.py
	python3 flow/tmc_lpf.py

lpf-check:
	python3 flow/tmc_lpf.py --check

# packing only, for CI
pack: $(NETLIST) $(LPF)
	nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $(NETLIST) --pack-only --log $(TOP_DIR)/pack.log > /dev/null
	python3 flow/check_pack.py $(TOP_DIR)/pack.log

# full place and route of one seed, checked against the clock plan
pnr: $(NETLIST) $(LPF)
	@mkdir -p $(PNR_DIR)
	nextpnr-ecp5 $(DEVICE) --lpf $(LPF) --json $(NETLIST) --placer static --seed $(SEED) --threads $(THREADS) \
	  --report $(PNR_DIR)/report.json --write $(PNR_DIR)/placed.json --textcfg $(PNR_DIR)/tmc_top.config \
	  --log $(PNR_DIR)/nextpnr.log > /dev/null
	python3 flow/check_timing.py $(PNR_DIR)/report.json

bitstream: $(PNR_DIR)/tmc_top.config
	ecppack $(PNR_DIR)/tmc_top.config $(PNR_DIR)/tmc_top.bit

# lint of both variants
lint:
	verilator --lint-only -Wall -GVARIANT='"A"' flow/lint.vlt $(YOSYS_CELLS) $(SOURCES) --top-module tmc_top
	verilator --lint-only -Wall -GVARIANT='"B"' flow/lint.vlt $(YOSYS_CELLS) $(SOURCES) --top-module tmc_top

# core region and shell strips against the core; CORE_LOG is the packing log of the core alone
CORE_LOG ?=
floorplan-check:
	python3 flow/floorplan.py $(if $(CORE_LOG),--core $(CORE_LOG))

# the core alone, synthesized and packed apart from the shell
CORE_DIR := $(BUILD)/core/$(VARIANT)
core-pack: $(CORE_DIR)/pack.log

$(CORE_DIR)/core.json: flow/sources.f $(SOURCES)
	@mkdir -p $(CORE_DIR)
	yosys -q -l $(CORE_DIR)/yosys.log -p "read_slang $(YOSYS_CELLS) $(SOURCES) --top core_top -G VARIANT=\"$(VARIANT)\"; \
	  synth_ecp5 -top core_top -json $@; tee -o $(CORE_DIR)/core_stat.txt stat"

$(CORE_DIR)/pack.log: $(CORE_DIR)/core.json
	nextpnr-ecp5 $(DEVICE) --json $< --pack-only --threads 1 --log $@ > /dev/null
