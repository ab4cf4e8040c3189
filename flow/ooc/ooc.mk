UNIT ?= vote_engine
BUILD ?= build
OOC_DIR := $(BUILD)/ooc/$(UNIT)
OOC_FREQ ?= 120
OOC_SEEDS ?= 1 2 3
OOC_SYNTH_OPTIONS ?=
export TMPDIR ?= /tmp

OOC_SOURCES := $(shell cat flow/ooc/$(UNIT).f 2>/dev/null)

.PHONY: ooc ooc-synth ooc-clean

ooc: $(OOC_DIR)/pnr.done

ooc-synth: $(OOC_DIR)/$(UNIT).json

$(OOC_DIR)/$(UNIT).json: flow/ooc/$(UNIT).f $(OOC_SOURCES) flow/ooc/synth.tcl
	@test -n "$(OOC_SOURCES)" || { echo "ooc: no source list flow/ooc/$(UNIT).f"; exit 1; }
	@mkdir -p $(OOC_DIR)
	OOC_UNIT=$(UNIT) OOC_DIR=$(OOC_DIR) OOC_SYNTH_OPTIONS="$(OOC_SYNTH_OPTIONS)" \
	  yosys -q -l $(OOC_DIR)/yosys.log -c flow/ooc/synth.tcl

# one nextpnr per seed, side by side
$(OOC_DIR)/pnr.done: $(OOC_DIR)/$(UNIT).json flow/ooc/check_report.py
	@rm -f $@
	@pids=""; for seed in $(OOC_SEEDS); do \
	  mkdir -p $(OOC_DIR)/seed$$seed; \
	  rm -f $(OOC_DIR)/seed$$seed/report.json; \
	  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
	    --freq $(OOC_FREQ) --placer static --seed $$seed --threads 1 \
	    --json $< --report $(OOC_DIR)/seed$$seed/report.json \
	    --log $(OOC_DIR)/seed$$seed/nextpnr.log > /dev/null 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for seed in $(OOC_SEEDS); do \
	  echo "== seed $$seed"; \
	  python3 flow/ooc/check_report.py $(OOC_FREQ) $(OOC_DIR)/seed$$seed/report.json || status=1; \
	done; \
	test $$status -eq 0 && touch $@

ooc-clean:
	rm -rf $(OOC_DIR)
