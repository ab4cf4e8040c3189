BUILD ?= build
IVERILOG ?= iverilog
VVP ?= vvp
VERILATOR ?= verilator

MODELS_OUT := $(BUILD)/tb_models
MODELS_SUITES := line_code ecp5 sdram rgmii link

MODELS_COMMON := tb/models/line_code_pkg.sv
MODELS_ECP5 := tb/models/ecp5_io.sv tb/models/ecp5_ddr.sv tb/models/ecp5_clock.sv
MODELS_SRC := $(MODELS_COMMON) $(MODELS_ECP5) tb/models/sdram_model.sv tb/models/rgmii_phy_model.sv \
              tb/models/link_tx_model.sv
MODELS_INCLUDE := tb/models/test_tally.svh

# width and delay warnings come from the behavioural style of the models, not from errors
MODELS_VERILATOR_FLAGS := --binary --timing --build-jobs 2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
                          -Wno-ZERODLY -Wno-INITIALDLY -Wno-MULTIDRIVEN
MODELS_VERILATOR_RUN := +verilator+error+limit+1000000

models_icarus = $(MODELS_OUT)/icarus/test_models_$(1).vvp
models_verilator = $(MODELS_OUT)/verilator/test_models_$(1)/test_models_$(1)

MODELS_ICARUS_BINS := $(foreach s,$(MODELS_SUITES),$(call models_icarus,$(s)))
MODELS_VERILATOR_BINS := $(foreach s,$(MODELS_SUITES),$(call models_verilator,$(s)))

.PHONY: models-test models-plant models-build models-clean

$(MODELS_OUT)/icarus/test_models_%.vvp: tb/unit/test_models_%.sv $(MODELS_SRC) $(MODELS_INCLUDE)
	@mkdir -p $(dir $@)
	$(IVERILOG) -g2012 -Itb/models -o $@ $(MODELS_SRC) $<

$(MODELS_OUT)/verilator/test_models_%: tb/unit/test_models_%.sv $(MODELS_SRC) $(MODELS_INCLUDE)
	@mkdir -p $@
	$(VERILATOR) $(MODELS_VERILATOR_FLAGS) -Itb/models --Mdir $@ --top-module test_models_$* \
	  -o test_models_$* $(MODELS_SRC) $< > $@/build.log 2>&1 || (tail -20 $@/build.log; exit 1)
	@touch $@

models-build: $(MODELS_ICARUS_BINS) $(foreach s,$(MODELS_SUITES),$(MODELS_OUT)/verilator/test_models_$(s))

# every suite under both simulators; a run without its closing line counts as failed
models-test: models-build
	@passed=0; failed=0; \
	for s in $(MODELS_SUITES); do \
	  for sim in icarus verilator; do \
	    log=$(MODELS_OUT)/$$sim/test_models_$$s.log; \
	    if [ $$sim = icarus ]; then \
	      $(VVP) -n $(call models_icarus,$$s) > $$log 2>&1; \
	    else \
	      $(call models_verilator,$$s) $(MODELS_VERILATOR_RUN) > $$log 2>&1; \
	    fi; \
	    line=$$(grep -E "^test_models_$$s: [0-9]+ passed, [0-9]+ failed$$" $$log | tail -1); \
	    echo "$$sim $${line:-test_models_$$s: no closing line}"; \
	    if echo "$$line" | grep -qE ": [1-9][0-9]* passed, 0 failed$$"; then \
	      passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  done; \
	done; \
	echo "models-test: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# every suite with its planted fault must report a failure
models-plant: models-build
	@passed=0; failed=0; \
	for s in $(MODELS_SUITES); do \
	  for sim in icarus verilator; do \
	    log=$(MODELS_OUT)/$$sim/test_models_$$s.plant.log; \
	    if [ $$sim = icarus ]; then \
	      $(VVP) -n $(call models_icarus,$$s) +plant > $$log 2>&1; \
	    else \
	      $(call models_verilator,$$s) $(MODELS_VERILATOR_RUN) +plant > $$log 2>&1; \
	    fi; \
	    line=$$(grep -E "^test_models_$$s: [0-9]+ passed, [0-9]+ failed$$" $$log | tail -1); \
	    echo "$$sim planted $${line:-test_models_$$s: no closing line}"; \
	    if echo "$$line" | grep -qE ", [1-9][0-9]* failed$$"; then \
	      passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  done; \
	done; \
	echo "models-plant: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

models-clean:
	rm -rf $(MODELS_OUT)
