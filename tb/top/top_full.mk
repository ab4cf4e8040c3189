TOP_FULL_OUT := $(TOP_OUT)/full
TOP_FULL_RATE := 7.5e6
TOP_FULL_EVENTS ?= 1000
TOP_FULL_CYCLE_EVENTS ?= 300
TOP_FULL_TRACKS_EVENTS ?= 200
TOP_FULL_SHARED_EVENTS ?= 100
TOP_FULL_PARALLEL ?= 4
TOP_FULL_TIMEOUT ?= 14400
TOP_FULL_PLANT ?=

TOP_FULL_CASES := nominal cycle tracks shared
TOP_FULL_RUNS ?= $(foreach c,$(TOP_FULL_CASES),A-$(c) B-$(c))

# the long runs pay for a slower C++ build
TOP_FULL_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -O3 --MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" \
                            -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-ZERODLY -Wno-INITIALDLY -Wno-MULTIDRIVEN \
                            -Wno-TIMESCALEMOD -Wno-CASEINCOMPLETE +define+TOP_FULL

top_full_vectors = $(TOP_FULL_OUT)/vectors/$(call top_variant,$(1))/$(call top_test,$(1))

.PHONY: top-full top-full-build

$(TOP_FULL_OUT)/verilator_%/top_tb: flow/sources.f $(TOP_RTL) $(TOP_MODELS) $(TOP_TB) $(TOP_INCLUDE) tb/top/top_tests_full.svh
	@mkdir -p $(dir $@)
	$(VERILATOR) $(TOP_FULL_VERILATOR_FLAGS) --build-jobs $(TOP_JOBS) -GVARIANT='"$*"' -Itb/models -Itb/top \
	  --Mdir $(dir $@) --top-module top_tb -o top_tb $(TOP_MODELS) $(TOP_RTL) $(TOP_TB) \
	  > $(dir $@)build.log 2>&1 || (tail -30 $(dir $@)build.log; exit 1)
	@touch $@

top-full-build: $(TOP_FULL_OUT)/verilator_A/top_tb $(TOP_FULL_OUT)/verilator_B/top_tb

# nominal mix under random triggers; the other cases are the worst legal sequences, paced
$(TOP_FULL_OUT)/vectors/%/nominal/stamp: $(TOP_VECTOR_TOOL) $(TOP_NOMINAL_MIX)
	@mkdir -p $(dir $@)
	$(TOP_VECTOR_TOOL) --variant $* --mix $(TOP_NOMINAL_MIX) --events $(TOP_FULL_EVENTS) --rate $(TOP_FULL_RATE) \
	  --triggers random --out $(dir $@) > $(dir $@)model.txt
	@touch $@

$(TOP_FULL_OUT)/vectors/%/cycle/stamp: $(TOP_VECTOR_TOOL) $(TOP_NOMINAL_MIX)
	@mkdir -p $(dir $@)
	$(TOP_VECTOR_TOOL) --variant $* --mix $(TOP_NOMINAL_MIX) --events $(TOP_FULL_CYCLE_EVENTS) \
	  --cycle-sizes 1024,1,100 --rate $(TOP_FULL_RATE) --triggers paced --out $(dir $@) > $(dir $@)model.txt
	@touch $@

$(TOP_FULL_OUT)/vectors/%/tracks/stamp: $(TOP_VECTOR_TOOL) $(TOP_NOMINAL_MIX)
	@mkdir -p $(dir $@)
	$(TOP_VECTOR_TOOL) --variant $* --mix $(TOP_NOMINAL_MIX) --events $(TOP_FULL_TRACKS_EVENTS) --tracks 16 \
	  --rate $(TOP_FULL_RATE) --triggers paced --out $(dir $@) > $(dir $@)model.txt
	@touch $@

$(TOP_FULL_OUT)/vectors/%/shared/stamp: $(TOP_VECTOR_TOOL) $(TOP_NOMINAL_MIX)
	@mkdir -p $(dir $@)
	$(TOP_VECTOR_TOOL) --variant $* --mix $(TOP_NOMINAL_MIX) --events $(TOP_FULL_SHARED_EVENTS) --shared-windows 30 \
	  --rate $(TOP_FULL_RATE) --triggers paced --out $(dir $@) > $(dir $@)model.txt
	@touch $@

# Only the nominal mix is held to the 800 Mb/s limit. The simulator's own time limit is three
# times the wait limit, so it lies above every case here.
$(TOP_FULL_OUT)/logs/%.log: FORCE
	@mkdir -p $(dir $@)
	-timeout $(TOP_FULL_TIMEOUT) $(TOP_FULL_OUT)/verilator_$(call top_variant,$*)/top_tb $(TOP_RUN) +test=full \
	  +vectors=$(call top_full_vectors,$*) +timeout_us=100000 $(if $(filter nominal,$(call top_test,$*)),+rate_limit=800) \
	  $(if $(TOP_FULL_PLANT),+plant=$(TOP_FULL_PLANT)) > $@ 2>&1

# a run passes with its closing line at 0 failed and its summary line; the summaries go to one file
top-full:
	@$(MAKE) --no-print-directory -f tb/top/top.mk -j2 BUILD=$(BUILD) top-full-build
	@$(MAKE) --no-print-directory -f tb/top/top.mk -j$(TOP_FULL_PARALLEL) BUILD=$(BUILD) \
	  $(sort $(foreach r,$(TOP_FULL_RUNS),$(call top_full_vectors,$(r))/stamp)) > /dev/null
	@$(MAKE) --no-print-directory -f tb/top/top.mk -j$(TOP_FULL_PARALLEL) BUILD=$(BUILD) \
	  $(foreach r,$(TOP_FULL_RUNS),$(TOP_FULL_OUT)/logs/$(r).log) > /dev/null
	@passed=0; failed=0; : > $(TOP_FULL_OUT)/summary.txt; \
	for r in $(TOP_FULL_RUNS); do \
	  log=$(TOP_FULL_OUT)/logs/$$r.log; \
	  line=$$(grep -E "^top_full: [0-9]+ passed, [0-9]+ failed$$" $$log | tail -1); \
	  summary=$$(grep -E "^summary: " $$log | tail -1); \
	  wall=$$(grep -oE "walltime [0-9.]+ s" $$log | tail -1); \
	  echo "$$r: $${line:-no closing line}$${wall:+, $$wall}"; \
	  grep -E "^FAIL: " $$log | head -8 | sed 's/^/    /'; \
	  echo "$$r $${summary:-no summary line}" >> $(TOP_FULL_OUT)/summary.txt; \
	  if [ -n "$$summary" ] && echo "$$line" | grep -qE ": [1-9][0-9]* passed, 0 failed$$"; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	cat $(TOP_FULL_OUT)/summary.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
