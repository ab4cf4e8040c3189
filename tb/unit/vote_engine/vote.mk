BUILD ?= build
IVERILOG ?= iverilog
VVP ?= vvp
VERILATOR ?= verilator
VOTE_EVENTS ?= 16
VOTE_LONG_EVENTS ?= 1000

VOTE_OUT := $(BUILD)/vote_tb
VOTE_GENERATOR := $(BUILD)/model/bin/vote_vectors
VOTE_RTL := rtl/lib/ram_dp.sv rtl/core/vote_tables.sv rtl/core/vote_map.sv rtl/core/vote_lane.sv \
            rtl/core/accumulator.sv rtl/core/vote_engine.sv
VOTE_TB := tb/unit/vote_engine/rmw_monitor.sv tb/unit/vote_engine/test_vote_engine.sv
VOTE_SOURCES := $(VOTE_RTL) $(VOTE_TB) tb/models/test_tally.svh

VOTE_ICARUS := $(VOTE_OUT)/icarus/test_vote_engine.vvp
VOTE_VERILATOR := $(VOTE_OUT)/verilator/test_vote_engine
VOTE_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps --build-jobs 1 -Wno-fatal -Wno-ZERODLY \
                        -Wno-INITIALDLY

# runs are <simulator>-<test>_q<quadrant>; the two plant runs must fail
VOTE_RUNS := $(foreach q,0 1 2 3,verilator-nominal_q$(q) verilator-directed_q$(q)) \
             verilator-back_to_back_q1 verilator-late_scan_q2 verilator-reset_mid_vote_q3 \
             verilator-reset_mid_vote_q0 verilator-stage_cycles_q0 icarus-four_state_q0 icarus-four_state_q3 icarus-reset_mid_vote_q1
VOTE_PLANTS := icarus-plant_page_q0 icarus-plant_hazard_q2
VOTE_LONG_RUNS := $(foreach q,0 1 2 3,verilator-nominal_q$(q) verilator-back_to_back_q$(q) \
                  verilator-late_scan_q$(q))

vote_test = $(firstword $(subst _q, ,$(1)))
vote_quadrant = $(lastword $(subst _q, ,$(1)))
vote_arguments = $(if $(filter plant_%,$(1)),+test=nominal +events=2 +plant=$(patsubst plant_%,%,$(1)),+test=$(1))

.PHONY: vote-test vote-long vote-build vote-vectors vote-logs vote-long-logs vote-clean FORCE

# vectors from the reference model; the top Makefile has the rule when it includes this file
ifndef MODEL_LIB
$(VOTE_GENERATOR): FORCE
	@$(MAKE) --no-print-directory -f Makefile BUILD=$(BUILD) $@
endif

$(VOTE_OUT)/vectors/stamp: $(VOTE_GENERATOR)
	@mkdir -p $(dir $@)
	$(VOTE_GENERATOR) --out $(dir $@) --events $(VOTE_EVENTS) > $(dir $@)/summary.txt
	@touch $@

$(VOTE_OUT)/vectors_long/stamp: $(VOTE_GENERATOR)
	@mkdir -p $(dir $@)
	$(VOTE_GENERATOR) --out $(dir $@) --events $(VOTE_LONG_EVENTS) > $(dir $@)/summary.txt
	@touch $@

vote-vectors: $(VOTE_OUT)/vectors/stamp

# simulators
$(VOTE_ICARUS): $(VOTE_SOURCES)
	@mkdir -p $(dir $@)
	$(IVERILOG) -g2012 -Itb/models -o $@ $(VOTE_RTL) $(VOTE_TB) > $(dir $@)/build.log 2>&1 || \
	  (cat $(dir $@)/build.log; exit 1)

$(VOTE_VERILATOR): $(VOTE_SOURCES)
	@mkdir -p $(dir $@)
	$(VERILATOR) $(VOTE_VERILATOR_FLAGS) -Itb/models --top-module test_vote_engine --Mdir $(dir $@) \
	  -o test_vote_engine $(VOTE_RTL) $(VOTE_TB) > $(dir $@)/build.log 2>&1 || (tail -30 $(dir $@)/build.log; exit 1)

vote-build: $(VOTE_ICARUS) $(VOTE_VERILATOR)

# a run that ends without its closing line (crash, assertion, time-out) counts as failed
$(VOTE_OUT)/logs/icarus-%.log: $(VOTE_ICARUS) $(VOTE_OUT)/vectors/stamp FORCE
	@mkdir -p $(dir $@)
	-timeout 600 $(VVP) -n $(VOTE_ICARUS) +quadrant=$(call vote_quadrant,$*) $(call vote_arguments,$(call vote_test,$*)) \
	  +vectors=$(VOTE_OUT)/vectors > $@ 2>&1

$(VOTE_OUT)/logs/verilator-%.log: $(VOTE_VERILATOR) $(VOTE_OUT)/vectors/stamp FORCE
	@mkdir -p $(dir $@)
	-timeout 600 $(VOTE_VERILATOR) +quadrant=$(call vote_quadrant,$*) $(call vote_arguments,$(call vote_test,$*)) \
	  +vectors=$(VOTE_OUT)/vectors > $@ 2>&1

$(VOTE_OUT)/long/verilator-%.log: $(VOTE_VERILATOR) $(VOTE_OUT)/vectors_long/stamp FORCE
	@mkdir -p $(dir $@)
	-timeout 1800 $(VOTE_VERILATOR) +quadrant=$(call vote_quadrant,$*) +test=$(call vote_test,$*) \
	  +vectors=$(VOTE_OUT)/vectors_long > $@ 2>&1

vote-logs: $(foreach r,$(VOTE_RUNS) $(VOTE_PLANTS),$(VOTE_OUT)/logs/$(r).log)

vote-long-logs: $(foreach r,$(VOTE_LONG_RUNS),$(VOTE_OUT)/long/$(r).log)

# a run passes on its closing line with no failure and no assertion message;
# a plant passes only when its run fails with the planted fault
vote_summary = \
	passed=0; failed=0; \
	for run in $(2); do \
	  log=$(VOTE_OUT)/$(1)/$$run.log; test=$${run\#*-}; test=$${test%_q*}; \
	  case $$test in plant_*) suite=nominal ;; *) suite=$$test ;; esac; \
	  line=$$(grep -E "^$$suite: [0-9]+ passed, [0-9]+ failed$$" $$log | tail -1); \
	  echo "$$run: $${line:-no closing line}"; \
	  grep -E "^(FAIL|ERROR|planted)|%Error" $$log | head -6 | sed 's/^/    /'; \
	  case $$test in \
	    plant_page) caught=$$(grep -cE "^FAIL: event [0-9a-f]+ cell a=3 n=100 " $$log) ;; \
	    plant_hazard) caught=$$(grep -cE "^FAIL: .* reads cell [0-9]+ while its write" $$log) ;; \
	    *) caught=0 ;; \
	  esac; \
	  errors=$$(grep -cE "^ERROR|%Error" $$log); \
	  case $$test in \
	    plant_*) echo "$$line" | grep -qE ", [1-9][0-9]* failed$$" && [ $$caught -gt 0 ] ;; \
	    *) echo "$$line" | grep -qE ": [1-9][0-9]* passed, 0 failed$$" && [ $$errors -eq 0 ] ;; \
	  esac && passed=$$((passed + 1)) || failed=$$((failed + 1)); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

vote-test: vote-vectors
	@$(MAKE) --no-print-directory -f tb/unit/vote_engine/vote.mk -j2 BUILD=$(BUILD) vote-logs > /dev/null
	@$(call vote_summary,logs,$(VOTE_RUNS) $(VOTE_PLANTS))

vote-long: $(VOTE_OUT)/vectors_long/stamp
	@$(MAKE) --no-print-directory -f tb/unit/vote_engine/vote.mk -j2 BUILD=$(BUILD) vote-long-logs > /dev/null
	@$(call vote_summary,long,$(VOTE_LONG_RUNS))

vote-clean:
	rm -rf $(VOTE_OUT)
