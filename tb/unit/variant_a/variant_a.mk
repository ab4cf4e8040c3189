BUILD ?= build
VERILATOR ?= verilator
VARIANT_A_EVENTS ?= 30
VARIANT_A_SWITCH ?= 520

VARIANT_A_OUT := $(BUILD)/variant_a_tb
VARIANT_A_GENERATOR := $(BUILD)/model/bin/a_vectors
VARIANT_A_VECTORS := $(VARIANT_A_OUT)/vectors
VARIANT_A_RTL := rtl/lib/ram_dp.sv rtl/core/vote_tables.sv $(sort $(wildcard rtl/core/a_*.sv)) rtl/core/variant_a.sv
VARIANT_A_TB := tb/unit/variant_a/test_variant_a.sv
VARIANT_A_BIN := $(VARIANT_A_OUT)/verilator/test_variant_a
VARIANT_A_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps --build-jobs 2 -O3 -Wno-fatal -Wno-WIDTHEXPAND \
                             -Wno-WIDTHTRUNC -Wno-ZERODLY -Wno-INITIALDLY -Wno-MULTIDRIVEN -Itb/models -Itb/unit
VARIANT_A_RUN_FLAGS := +verilator+error+limit+1000000

# runs are a case, or plant_<checker>-<case>, which must fail on that checker;
# every case but a plant is also decoded by the host decoder (decode-<case>)
VARIANT_A_RUNS := nominal registers switch limits peaks reset offering window_write
VARIANT_A_LONG_RUNS := long
VARIANT_A_PLANTS := plant_fragment-nominal plant_marker-nominal plant_hold-nominal plant_read-nominal \
                    plant_done-nominal plant_repeat-nominal plant_reset-reset plant_drain-nominal \
                    plant_timeout-nominal plant_vectors-nominal plant_window-window_write
VARIANT_A_DECODE_CASE := nominal

variant_a_case = $(lastword $(subst -, ,$(1)))
variant_a_checker = $(patsubst plant_%,%,$(firstword $(subst -, ,$(1))))
# the vectors checker is shown on a file cut short; every other plant corrupts what its checker sees
variant_a_arguments = +case=$(call variant_a_case,$(1)) \
	$(if $(filter plant_vectors-%,$(1)),+vectors=$(VARIANT_A_OUT)/vectors_cut,+vectors=$(VARIANT_A_VECTORS)) \
	$(if $(filter plant_%,$(1)),$(if $(filter plant_vectors-%,$(1)),,+plant=$(call variant_a_checker,$(1))),\
	  +dump=$(VARIANT_A_OUT)/logs/$(1).fragments)

# simulator logs and dumps stay after the decoder has read them
.PRECIOUS: $(VARIANT_A_OUT)/logs/%.log

.PHONY: variant-a-test variant-a-long variant-a-build variant-a-vectors variant-a-logs variant-a-long-logs \
        variant-a-clean FORCE

# the top Makefile has the generator rule when it includes this file
ifndef MODEL_LIB
$(VARIANT_A_GENERATOR): FORCE
	@$(MAKE) --no-print-directory -f Makefile BUILD=$(BUILD) $@
endif

$(VARIANT_A_VECTORS)/stamp: $(VARIANT_A_GENERATOR)
	@mkdir -p $(dir $@) $(VARIANT_A_OUT)/vectors_cut
	$(VARIANT_A_GENERATOR) --out $(dir $@) --events $(VARIANT_A_EVENTS) --switch $(VARIANT_A_SWITCH) \
	  > $(dir $@)/summary.txt || (cat $(dir $@)/summary.txt; exit 1)
	head -n 3000 $(dir $@)/nominal.txt > $(VARIANT_A_OUT)/vectors_cut/nominal.txt
	@touch $@

variant-a-vectors: $(VARIANT_A_VECTORS)/stamp

$(VARIANT_A_BIN): $(VARIANT_A_RTL) $(VARIANT_A_TB) tb/models/test_tally.svh tb/unit/stage_common.svh tb/unit/stage_quadrant.svh
	@mkdir -p $(dir $@)
	$(VERILATOR) $(VARIANT_A_VERILATOR_FLAGS) --top-module test_variant_a --Mdir $(dir $@) -o test_variant_a \
	  $(VARIANT_A_RTL) $(VARIANT_A_TB) > $(dir $@)/build.log 2>&1 || (tail -30 $(dir $@)/build.log; exit 1)

variant-a-build: $(VARIANT_A_BIN)

# a run that ends without its closing line (crash, assertion, time-out) counts as failed
$(VARIANT_A_OUT)/logs/%.log: $(VARIANT_A_BIN) $(VARIANT_A_VECTORS)/stamp FORCE
	@mkdir -p $(dir $@)
	-timeout 600 $(VARIANT_A_BIN) $(VARIANT_A_RUN_FLAGS) $(call variant_a_arguments,$*) > $@ 2>&1

# the host decoder on the fragments that a run dumped, logs kept apart from the simulator's
$(VARIANT_A_OUT)/decode_plant/%.log: $(VARIANT_A_OUT)/logs/%.log FORCE
	@mkdir -p $(dir $@)
	-$(VARIANT_A_GENERATOR) --decode $(VARIANT_A_VECTORS)/$*.txt $(VARIANT_A_OUT)/logs/$*.fragments --corrupt \
	  > $@ 2>&1

$(VARIANT_A_OUT)/decode/%.log: $(VARIANT_A_OUT)/logs/%.log FORCE
	@mkdir -p $(dir $@)
	-$(VARIANT_A_GENERATOR) --decode $(VARIANT_A_VECTORS)/$*.txt $(VARIANT_A_OUT)/logs/$*.fragments > $@ 2>&1

variant-a-logs: $(foreach r,$(VARIANT_A_RUNS),$(VARIANT_A_OUT)/decode/$(r).log) \
                $(foreach r,$(VARIANT_A_PLANTS),$(VARIANT_A_OUT)/logs/$(r).log) \
                $(VARIANT_A_OUT)/decode_plant/$(VARIANT_A_DECODE_CASE).log

# a case passes on its closing line with no failure and no simulator error;
# a plant passes only when its run fails on the planted checker
variant_a_summary = passed=0; failed=0; \
	for run in $(1); do \
	  case $$run in \
	    decode-*) suite=variant_a_decode; log=$(VARIANT_A_OUT)/decode/$$(echo $$run | sed 's/^decode-//').log ;; \
	    plant_decode-*) suite=variant_a_decode; log=$(VARIANT_A_OUT)/decode_plant/$$(echo $$run | sed 's/^plant_decode-//').log ;; \
	    *) suite=variant_a_tb; log=$(VARIANT_A_OUT)/logs/$$run.log ;; \
	  esac; \
	  line=$$(grep -E "^$$suite: [0-9]+ passed, [0-9]+ failed$$" $$log 2>/dev/null | tail -1); \
	  errors=$$(grep -cE "^%Error|^%Fatal|variant_a: " $$log 2>/dev/null); \
	  case $$run in \
	    plant_*) checker=$$(echo $$run | sed -e 's/^plant_//' -e 's/-.*//'); \
	      caught=$$(grep -cE "^FAIL: $$checker: " $$log 2>/dev/null); \
	      echo "$$run: $${line:-no closing line}, $$caught reports of $$checker"; \
	      echo "$$line" | grep -qE ", [1-9][0-9]* failed$$" && [ $$caught -gt 0 ] ;; \
	    *) echo "$$run: $${line:-no closing line}"; \
	      grep -E "^FAIL|^%Error|variant_a: " $$log 2>/dev/null | head -6 | sed 's/^/    /'; \
	      echo "$$line" | grep -qE ": [1-9][0-9]* passed, 0 failed$$" && [ "$$errors" = 0 ] ;; \
	  esac && passed=$$((passed + 1)) || failed=$$((failed + 1)); \
	done

variant-a-test: variant-a-vectors variant-a-build
	@$(MAKE) --no-print-directory -f tb/unit/variant_a/variant_a.mk -j2 BUILD=$(BUILD) variant-a-logs > /dev/null
	@$(call variant_a_summary,$(foreach r,$(VARIANT_A_RUNS),$(r) decode-$(r)) $(VARIANT_A_PLANTS) \
	  plant_decode-$(VARIANT_A_DECODE_CASE)); \
	echo "variant-a-test: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# outside CI: 600 events of the nominal mix in every quadrant, all of them past the first table switch
VARIANT_A_LONG_EVENTS ?= 600

$(VARIANT_A_OUT)/long/stamp: $(VARIANT_A_GENERATOR)
	@mkdir -p $(dir $@)
	$(VARIANT_A_GENERATOR) --out $(dir $@) --events $(VARIANT_A_LONG_EVENTS) --switch $(VARIANT_A_SWITCH) \
	  > $(dir $@)/summary.txt || (cat $(dir $@)/summary.txt; exit 1)
	@touch $@

$(VARIANT_A_OUT)/logs/long.log: $(VARIANT_A_BIN) $(VARIANT_A_OUT)/long/stamp FORCE
	@mkdir -p $(dir $@)
	-timeout 3600 $(VARIANT_A_BIN) $(VARIANT_A_RUN_FLAGS) +case=nominal +vectors=$(VARIANT_A_OUT)/long \
	  +cycle_limit=400000000 +dump=$(VARIANT_A_OUT)/logs/long.fragments > $@ 2>&1

$(VARIANT_A_OUT)/decode/long.log: $(VARIANT_A_OUT)/logs/long.log FORCE
	@mkdir -p $(dir $@)
	-$(VARIANT_A_GENERATOR) --decode $(VARIANT_A_OUT)/long/nominal.txt $(VARIANT_A_OUT)/logs/long.fragments > $@ 2>&1

variant-a-long: $(VARIANT_A_OUT)/long/stamp variant-a-build
	@$(MAKE) --no-print-directory -f tb/unit/variant_a/variant_a.mk BUILD=$(BUILD) \
	  $(VARIANT_A_OUT)/decode/long.log > /dev/null
	@$(call variant_a_summary,long decode-long); \
	echo "variant-a-long: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

variant-a-clean:
	rm -rf $(VARIANT_A_OUT)
