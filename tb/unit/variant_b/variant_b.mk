BUILD ?= build
VERILATOR ?= verilator
VARIANT_B_EVENTS ?= 150

VARIANT_B_OUT := $(BUILD)/variant_b_tb
VARIANT_B_GENERATOR := $(BUILD)/model/bin/b_vectors
VARIANT_B_VECTORS := $(VARIANT_B_OUT)/vectors
VARIANT_B_RTL := rtl/lib/ram_dp.sv rtl/core/b_host_regions.sv rtl/core/variant_b.sv
VARIANT_B_TB := tb/unit/variant_b/test_variant_b.sv
VARIANT_B_BIN := $(VARIANT_B_OUT)/verilator/test_variant_b
VARIANT_B_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps --build-jobs 2 -Wno-fatal -Wno-WIDTHEXPAND \
                             -Wno-WIDTHTRUNC -Wno-ZERODLY -Wno-INITIALDLY -Wno-MULTIDRIVEN -Itb/models -Itb/unit
VARIANT_B_RUN_FLAGS := +verilator+error+limit+1000000

# runs are a case, or plant_<checker>-<case>, which must fail on that checker
VARIANT_B_RUNS := nominal limits bounds commits meet reset
VARIANT_B_PLANTS := plant_fragment-bounds plant_marker-limits plant_hold-limits plant_read-bounds plant_done-bounds \
                    plant_start-bounds plant_register-bounds plant_reset-reset plant_drain-bounds \
                    plant_timeout-bounds plant_vectors-bounds

variant_b_case = $(lastword $(subst -, ,$(1)))
variant_b_checker = $(patsubst plant_%,%,$(firstword $(subst -, ,$(1))))
# the vectors checker is shown on a file cut short; every other plant corrupts what its checker sees
variant_b_arguments = +case=$(call variant_b_case,$(1)) \
	$(if $(filter plant_vectors-%,$(1)),+vectors=$(VARIANT_B_OUT)/vectors_cut,+vectors=$(VARIANT_B_VECTORS)) \
	$(if $(filter plant_%,$(1)),$(if $(filter plant_vectors-%,$(1)),,+plant=$(call variant_b_checker,$(1))))

.PHONY: variant-b-test variant-b-build variant-b-vectors variant-b-logs variant-b-clean FORCE

# the top Makefile has the generator rule when it includes this file
ifndef MODEL_LIB
$(VARIANT_B_GENERATOR): FORCE
	@$(MAKE) --no-print-directory -f Makefile BUILD=$(BUILD) $@
endif

$(VARIANT_B_VECTORS)/stamp: $(VARIANT_B_GENERATOR)
	@mkdir -p $(dir $@) $(VARIANT_B_OUT)/vectors_cut
	$(VARIANT_B_GENERATOR) --out $(dir $@) --events $(VARIANT_B_EVENTS) > $(dir $@)/summary.txt || \
	  (cat $(dir $@)/summary.txt; exit 1)
	head -n 3000 $(dir $@)/bounds.txt > $(VARIANT_B_OUT)/vectors_cut/bounds.txt
	@touch $@

variant-b-vectors: $(VARIANT_B_VECTORS)/stamp

$(VARIANT_B_BIN): $(VARIANT_B_RTL) $(VARIANT_B_TB) tb/models/test_tally.svh tb/unit/stage_common.svh tb/unit/stage_quadrant.svh
	@mkdir -p $(dir $@)
	$(VERILATOR) $(VARIANT_B_VERILATOR_FLAGS) --top-module test_variant_b --Mdir $(dir $@) -o test_variant_b \
	  $(VARIANT_B_RTL) $(VARIANT_B_TB) > $(dir $@)/build.log 2>&1 || (tail -30 $(dir $@)/build.log; exit 1)

variant-b-build: $(VARIANT_B_BIN)

# a run that ends without its closing line (crash, assertion, time-out) counts as failed
$(VARIANT_B_OUT)/logs/%.log: $(VARIANT_B_BIN) $(VARIANT_B_VECTORS)/stamp FORCE
	@mkdir -p $(dir $@)
	-timeout 300 $(VARIANT_B_BIN) $(VARIANT_B_RUN_FLAGS) $(call variant_b_arguments,$*) > $@ 2>&1

variant-b-logs: $(foreach r,$(VARIANT_B_RUNS) $(VARIANT_B_PLANTS),$(VARIANT_B_OUT)/logs/$(r).log)

# a case passes on its closing line with no failure and no simulator error;
# a plant passes only when its run fails on the planted checker
variant-b-test: variant-b-vectors variant-b-build
	@$(MAKE) --no-print-directory -f tb/unit/variant_b/variant_b.mk -j2 BUILD=$(BUILD) variant-b-logs > /dev/null
	@passed=0; failed=0; \
	for run in $(VARIANT_B_RUNS) $(VARIANT_B_PLANTS); do \
	  log=$(VARIANT_B_OUT)/logs/$$run.log; \
	  line=$$(grep -E "^variant_b_tb: [0-9]+ passed, [0-9]+ failed$$" $$log | tail -1); \
	  errors=$$(grep -cE "^%Error|^%Fatal|variant_b: " $$log); \
	  case $$run in \
	    plant_*) checker=$$(echo $$run | sed -e 's/^plant_//' -e 's/-.*//'); \
	      caught=$$(grep -cE "^FAIL: $$checker: " $$log); \
	      echo "$$run: $${line:-no closing line}, $$caught reports of $$checker"; \
	      echo "$$line" | grep -qE ", [1-9][0-9]* failed$$" && [ $$caught -gt 0 ] ;; \
	    *) echo "$$run: $${line:-no closing line}"; \
	      grep -E "^FAIL|^%Error|variant_b: " $$log | head -6 | sed 's/^/    /'; \
	      echo "$$line" | grep -qE ": [1-9][0-9]* passed, 0 failed$$" && [ $$errors -eq 0 ] ;; \
	  esac && passed=$$((passed + 1)) || failed=$$((failed + 1)); \
	done; \
	echo "variant-b-test: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

variant-b-clean:
	rm -rf $(VARIANT_B_OUT)
