BUILD ?= build
VERILATOR ?= verilator
CXX ?= g++

TOP_OUT := $(BUILD)/top_tb
TOP_MODEL := $(BUILD)/model/bin/tmc_model
TOP_VECTOR_TOOL := $(BUILD)/model/bin/top_vectors
TOP_DECODE_TOOL := $(BUILD)/model/bin/top_decode
TOP_MIX := tests/cases/top_mix.txt
TOP_NOMINAL_MIX := tests/cases/nominal_mix.txt
TOP_MARGIN_MIX := tests/cases/margin_mix.txt

TOP_MODELS := tb/models/line_code_pkg.sv tb/models/ecp5_io.sv tb/models/ecp5_ddr.sv tb/models/ecp5_clock.sv \
              tb/models/sdram_model.sv tb/models/rgmii_phy_model.sv tb/models/link_tx_model.sv
TOP_RTL = $(shell cat flow/sources.f)
TOP_TB := tb/top/top_tb_pkg.sv tb/top/top_tb.sv
TOP_INCLUDE := tb/top/top_tests.svh tb/top/top_tests_link.svh tb/top/top_tests_jumbo.svh \
               tb/top/top_tests_faults.svh tb/top/top_tests_host.svh tb/models/test_tally.svh

# width and delay warnings come from the behavioural models and the testbench, not from errors
TOP_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -O2 --MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
                       -Wno-ZERODLY -Wno-INITIALDLY -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-CASEINCOMPLETE
TOP_JOBS ?= 2
TOP_PARALLEL ?= 4
TOP_RUN := +verilator+error+limit+1000000

top_bin = $(TOP_OUT)/verilator_$(1)/top_tb

# a run is variant-test or variant-test-plant; plant runs must report a failure
TOP_SMOKE_RUNS := A-smoke B-smoke A-smoke-compare A-dest_switch B-dest_switch
TOP_LONG_RUNS := A-nominal B-nominal A-mismatched B-mismatched A-core_reset B-core_reset A-link_loss B-link_loss \
                 A-sessions B-sessions A-control_reset B-control_reset \
                 A-vote_reset B-vote_reset A-vote_reset-late A-rare_residual A-rare_residual-switch \
                 A-domain_resets B-domain_resets A-small_large B-small_large A-busy_large \
                 B-commits A-lost_switch A-lost_switch-keep \
                 A-link_clock B-link_clock A-link_symbols B-link_symbols A-link_skew B-link_skew \
                 A-link_clock-stay A-link_symbols-few A-link_skew-early \
                 A-link_stall B-link_stall \
                 A-jumbo B-jumbo \
                 A-pll_core_loss B-pll_core_loss A-pll_core_loss-keep A-pll_mem_loss B-pll_mem_loss A-pll_mem_loss-keep \
                 A-busy_time B-busy_time A-busy_time-slow A-busy_held B-busy_held A-busy_held-timer \
                 A-traffic_resets B-traffic_resets A-traffic_resets-idle A-core_traffic_reset B-core_traffic_reset \
                 A-core_traffic_reset-long \
                 A-a_margin A-window_margin A-a_margin-swap \
                 A-stream_pause B-stream_pause B-stream_pause-stay B-stream_pause-drop \
                 A-dest_switch-port

top_variant = $(word 1,$(subst -, ,$(1)))
top_test = $(word 2,$(subst -, ,$(1)))
top_plant = $(word 3,$(subst -, ,$(1)))
top_vectors = $(TOP_OUT)/vectors/$(call top_variant,$(1))/$(call top_test,$(1))

.PHONY: top-build top-smoke top-long top-clean FORCE

# the top Makefile has the model rules when it includes this file
ifndef MODEL_LIB
$(TOP_MODEL) $(TOP_VECTOR_TOOL) $(TOP_DECODE_TOOL): FORCE
	@$(MAKE) --no-print-directory -f Makefile BUILD=$(BUILD) $@
endif

# vectors: the model's clusters, records and datagrams for each case
$(TOP_OUT)/vectors/%/smoke/stamp: $(TOP_MODEL) $(TOP_MIX)
	@mkdir -p $(dir $@)
	$(TOP_MODEL) --variant $* --mix $(TOP_MIX) --events 6 --clusters $(dir $@)clusters.txt \
	  --records $(dir $@)records.bin --datagrams $(dir $@)datagrams.bin > $(dir $@)model.txt
	@touch $@

$(TOP_OUT)/vectors/%/nominal/stamp: $(TOP_MODEL) $(TOP_NOMINAL_MIX)
	@mkdir -p $(dir $@)
	$(TOP_MODEL) --variant $* --mix $(TOP_NOMINAL_MIX) --events 8 --clusters $(dir $@)clusters.txt \
	  --records $(dir $@)records.bin --datagrams $(dir $@)datagrams.bin > $(dir $@)model.txt
	@touch $@

$(TOP_OUT)/vectors/%/mismatched/stamp: $(TOP_VECTOR_TOOL) $(TOP_MIX)
	@mkdir -p $(dir $@)
	$(TOP_VECTOR_TOOL) --variant $* --mix $(TOP_MIX) --events 6 --skip 2:2 --skip 1:4 --out $(dir $@) \
	  > $(dir $@)model.txt
	@touch $@

$(TOP_OUT)/vectors/%/core_reset/stamp: $(TOP_VECTOR_TOOL) $(TOP_MIX)
	@mkdir -p $(dir $@)
	$(TOP_VECTOR_TOOL) --variant $* --mix $(TOP_MIX) --events 6 --core-reset 2 --out $(dir $@) > $(dir $@)model.txt
	@touch $@

$(TOP_OUT)/vectors/%/link_loss/stamp: $(TOP_VECTOR_TOOL) $(TOP_MIX)
	@mkdir -p $(dir $@)
	$(TOP_VECTOR_TOOL) --variant $* --mix $(TOP_MIX) --events 6 --link-down 0:2 --out $(dir $@) > $(dir $@)model.txt
	@touch $@

# link 0 is lost after event 2 and relocks before event 5, or loses event 3 alone
$(TOP_OUT)/vectors/%/link_clock/stamp: $(TOP_VECTOR_TOOL) $(TOP_MIX)
	@mkdir -p $(dir $@)
	$(TOP_VECTOR_TOOL) --variant $* --mix $(TOP_MIX) --events 8 --relock 0:2:5 --out $(dir $@) > $(dir $@)model.txt
	@touch $@

$(TOP_OUT)/vectors/%/link_symbols/stamp: $(TOP_VECTOR_TOOL) $(TOP_MIX)
	@mkdir -p $(dir $@)
	$(TOP_VECTOR_TOOL) --variant $* --mix $(TOP_MIX) --events 8 --relock 0:2:5 --out $(dir $@) > $(dir $@)model.txt
	@touch $@

$(TOP_OUT)/vectors/%/link_skew/stamp: $(TOP_VECTOR_TOOL) $(TOP_MIX)
	@mkdir -p $(dir $@)
	$(TOP_VECTOR_TOOL) --variant $* --mix $(TOP_MIX) --events 6 --lost 0:3 --out $(dir $@) > $(dir $@)model.txt
	@touch $@

# link 0's front end stops inside event 3 with 200 of its 300 clusters written
$(TOP_OUT)/vectors/%/link_stall/stamp: $(TOP_VECTOR_TOOL) $(TOP_MIX)
	@mkdir -p $(dir $@)
	$(TOP_VECTOR_TOOL) --variant $* --mix $(TOP_MIX) --events 6 --sizes 40,40,40,300,40,40 --stall 3:200 \
	  --out $(dir $@) > $(dir $@)model.txt
	@touch $@

$(TOP_OUT)/vectors/%/vote_reset/stamp: $(TOP_VECTOR_TOOL) $(TOP_NOMINAL_MIX)
	@mkdir -p $(dir $@)
	$(TOP_VECTOR_TOOL) --variant $* --mix $(TOP_NOMINAL_MIX) --events 6 --vote-reset 3 --out $(dir $@) \
	  > $(dir $@)model.txt
	@touch $@

# a switch at event 512 from a window 0 of eight events, which leaves rare residuals uncounted
$(TOP_OUT)/vectors/%/rare_residual/stamp: $(TOP_VECTOR_TOOL) $(TOP_NOMINAL_MIX)
	@mkdir -p $(dir $@)
	$(TOP_VECTOR_TOOL) --variant $* --mix $(TOP_NOMINAL_MIX) --numbers 248-256,511-515 --rare-residual \
	  --out $(dir $@) > $(dir $@)model.txt
	@touch $@

$(TOP_OUT)/vectors/%/domain_resets/stamp: $(TOP_VECTOR_TOOL) $(TOP_MIX)
	@mkdir -p $(dir $@)
	$(TOP_VECTOR_TOOL) --variant $* --mix $(TOP_MIX) --events 8 --idle-reset 4 --out $(dir $@) > $(dir $@)model.txt
	@touch $@

$(TOP_OUT)/vectors/%/small_large/stamp: $(TOP_VECTOR_TOOL) $(TOP_NOMINAL_MIX)
	@mkdir -p $(dir $@)
	$(TOP_VECTOR_TOOL) --variant $* --mix $(TOP_NOMINAL_MIX) --numbers 0-5 --sizes 10,10,10,10,10,1024 \
	  --out $(dir $@) > $(dir $@)model.txt
	@touch $@

# the table rebuild started at event 256 holds event 512 in variant A while 513 and 514 arrive
$(TOP_OUT)/vectors/%/busy_large/stamp: $(TOP_VECTOR_TOOL) $(TOP_NOMINAL_MIX)
	@mkdir -p $(dir $@)
	$(TOP_VECTOR_TOOL) --variant $* --mix $(TOP_NOMINAL_MIX) --numbers 254-256,512-514 \
	  --sizes 10,10,10,1024,1024,1024 --out $(dir $@) > $(dir $@)model.txt
	@touch $@

$(TOP_OUT)/vectors/%/commits/stamp: $(TOP_VECTOR_TOOL) $(TOP_MIX)
	@mkdir -p $(dir $@)
	$(TOP_VECTOR_TOOL) --variant $* --mix $(TOP_MIX) --events 8 --commit 4 --out $(dir $@) > $(dir $@)model.txt
	@touch $@

# the host decoder runs from the testbench on the datagrams that the host received
$(TOP_OUT)/vectors/%/lost_switch/stamp: $(TOP_VECTOR_TOOL) $(TOP_DECODE_TOOL) $(TOP_NOMINAL_MIX)
	@mkdir -p $(dir $@)
	$(TOP_VECTOR_TOOL) --variant $* --mix $(TOP_NOMINAL_MIX) --numbers 248-256,511-530 --out $(dir $@) \
	  > $(dir $@)model.txt
	@touch $@

# events near the nominal size and full ones at the jumbo MTU, so that B splits records at 8,956 bytes
$(TOP_OUT)/vectors/%/jumbo/stamp: $(TOP_VECTOR_TOOL) $(TOP_NOMINAL_MIX)
	@mkdir -p $(dir $@)
	$(TOP_VECTOR_TOOL) --variant $* --mix $(TOP_NOMINAL_MIX) --numbers 0-5 --sizes 380,1024,10,380,1024,1 \
	  --mtu 9000 --out $(dir $@) > $(dir $@)model.txt
	@touch $@

# events of 0 to 3 peaks a quadrant, whose fragments change between A_MARGIN and WINDOW_MARGIN
$(TOP_OUT)/vectors/%/a_margin/stamp: $(TOP_VECTOR_TOOL) $(TOP_MARGIN_MIX)
	@mkdir -p $(dir $@)
	$(TOP_VECTOR_TOOL) --variant $* --mix $(TOP_MARGIN_MIX) --events 10 --a-margin 19 --window-margin 2 \
	  --out $(dir $@) > $(dir $@)model.txt
	@touch $@

$(TOP_OUT)/vectors/%/window_margin/stamp: $(TOP_VECTOR_TOOL) $(TOP_MARGIN_MIX)
	@mkdir -p $(dir $@)
	$(TOP_VECTOR_TOOL) --variant $* --mix $(TOP_MARGIN_MIX) --events 10 --a-margin 2 --window-margin 45 \
	  --out $(dir $@) > $(dir $@)model.txt
	@touch $@

# nominal events at an MTU of 1,292 (1,248 record bytes a datagram), so that most records take two
# or more datagrams
$(TOP_OUT)/vectors/%/stream_pause/stamp: $(TOP_VECTOR_TOOL) $(TOP_NOMINAL_MIX)
	@mkdir -p $(dir $@)
	$(TOP_VECTOR_TOOL) --variant $* --mix $(TOP_NOMINAL_MIX) --numbers 0-13 --mtu 1292 --out $(dir $@) \
	  > $(dir $@)model.txt
	@touch $@

# events of 1,024 clusters at an MTU of 692 (648 record bytes a datagram), so that variant A's records
# too take six or more datagrams
$(TOP_OUT)/vectors/%/dest_switch/stamp: $(TOP_VECTOR_TOOL) $(TOP_NOMINAL_MIX)
	@mkdir -p $(dir $@)
	$(TOP_VECTOR_TOOL) --variant $* --mix $(TOP_NOMINAL_MIX) --numbers 0-5 --sizes 1024,1024,1024,1024,1024,1024 \
	  --mtu 692 --out $(dir $@) > $(dir $@)model.txt
	@touch $@

$(TOP_OUT)/vectors/%/sessions/stamp: $(TOP_OUT)/vectors/%/smoke/stamp
	@mkdir -p $(dir $@)
	cp $(dir $<)clusters.txt $(dir $<)records.bin $(dir $<)datagrams.bin $(dir $@)
	@touch $@

$(TOP_OUT)/vectors/%/pll_core_loss/stamp: $(TOP_OUT)/vectors/%/vote_reset/stamp
	@mkdir -p $(dir $@)
	cp $(dir $<)clusters.txt $(dir $<)records.bin $(dir $<)datagrams.bin $(dir $<)scenario.txt $(dir $@)
	@touch $@

$(TOP_OUT)/vectors/%/pll_mem_loss/stamp: $(TOP_MODEL) $(TOP_MIX)
	@mkdir -p $(dir $@)
	$(TOP_MODEL) --variant $* --mix $(TOP_MIX) --events 8 --clusters $(dir $@)clusters.txt \
	  --records $(dir $@)records.bin --datagrams $(dir $@)datagrams.bin > $(dir $@)model.txt
	@touch $@

$(TOP_OUT)/vectors/%/busy_time/stamp: $(TOP_MODEL) $(TOP_NOMINAL_MIX)
	@mkdir -p $(dir $@)
	$(TOP_MODEL) --variant $* --mix $(TOP_NOMINAL_MIX) --events 8 --clusters $(dir $@)clusters.txt \
	  --records $(dir $@)records.bin --datagrams $(dir $@)datagrams.bin > $(dir $@)model.txt
	@touch $@

# quadrant 0 alone gets an event of 1,024 clusters
$(TOP_OUT)/vectors/%/busy_held/stamp: $(TOP_VECTOR_TOOL) $(TOP_NOMINAL_MIX)
	@mkdir -p $(dir $@)
	$(TOP_VECTOR_TOOL) --variant $* --mix $(TOP_NOMINAL_MIX) --numbers 0-5 --sizes 100,100,100,100,100,100 \
	  --large 0:2 --out $(dir $@) > $(dir $@)model.txt
	@touch $@

$(TOP_OUT)/vectors/%/traffic_resets/stamp: $(TOP_MODEL) $(TOP_NOMINAL_MIX)
	@mkdir -p $(dir $@)
	$(TOP_MODEL) --variant $* --mix $(TOP_NOMINAL_MIX) --events 40 --clusters $(dir $@)clusters.txt \
	  --records $(dir $@)records.bin --datagrams $(dir $@)datagrams.bin > $(dir $@)model.txt
	@touch $@

$(TOP_OUT)/vectors/%/core_traffic_reset/stamp: $(TOP_VECTOR_TOOL) $(TOP_NOMINAL_MIX)
	@mkdir -p $(dir $@)
	$(TOP_VECTOR_TOOL) --variant $* --mix $(TOP_NOMINAL_MIX) --events 23 \
	  $(foreach e,3 5 7 9 11 13 15 17 19 21,--vote-reset $(e)) --out $(dir $@) > $(dir $@)model.txt
	@touch $@

$(TOP_OUT)/vectors/%/control_reset/stamp: $(TOP_OUT)/vectors/%/smoke/stamp
	@mkdir -p $(dir $@)
	cp $(dir $<)clusters.txt $(dir $<)records.bin $(dir $<)datagrams.bin $(dir $@)
	@touch $@

# one simulator build per variant
$(TOP_OUT)/verilator_%/top_tb: flow/sources.f $(TOP_RTL) $(TOP_MODELS) $(TOP_TB) $(TOP_INCLUDE)
	@mkdir -p $(dir $@)
	$(VERILATOR) $(TOP_VERILATOR_FLAGS) --build-jobs $(TOP_JOBS) -GVARIANT='"$*"' -Itb/models -Itb/top \
	  --Mdir $(dir $@) --top-module top_tb -o top_tb $(TOP_MODELS) $(TOP_RTL) $(TOP_TB) \
	  > $(dir $@)build.log 2>&1 || (tail -30 $(dir $@)build.log; exit 1)
	@touch $@

top-build: $(call top_bin,A) $(call top_bin,B)

# a run that ends without its closing line (crash, time-out) counts as failed; binaries and vectors are
# made ahead of the runs, so parallel runs never build the same file
$(TOP_OUT)/logs/%.log: FORCE
	@mkdir -p $(dir $@)
	-timeout 1200 $(call top_bin,$(call top_variant,$*)) $(TOP_RUN) +test=$(call top_test,$*) \
	  +vectors=$(call top_vectors,$*) $(if $(call top_plant,$*),+plant=$(call top_plant,$*)) \
	  +dump=$(TOP_OUT)/logs/$*.datagrams +decoder=$(TOP_DECODE_TOOL) > $@ 2>&1

top_stamps = $(sort $(foreach r,$(1),$(call top_vectors,$(r))/stamp))

define top_tally
	@passed=0; failed=0; \
	for r in $(1); do \
	  t=$$(echo $$r | cut -d- -f2); p=$$(echo $$r | cut -d- -f3); log=$(TOP_OUT)/logs/$$r.log; \
	  line=$$(grep -E "^top_$$t: [0-9]+ passed, [0-9]+ failed$$" $$log | tail -1); \
	  echo "$$r: $${line:-no closing line}"; \
	  if [ -z "$$p" ]; then \
	    grep -E "^FAIL: " $$log | head -5 | sed 's/^/    /'; \
	    if echo "$$line" | grep -qE ": [1-9][0-9]* passed, 0 failed$$"; then \
	      passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  else \
	    grep -E "^FAIL: " $$log | head -2 | sed 's/^/    planted: /'; \
	    if echo "$$line" | grep -qE ", [1-9][0-9]* failed$$"; then \
	      passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

top-smoke:
	@$(MAKE) --no-print-directory -f tb/top/top.mk -j2 BUILD=$(BUILD) top-build
	@$(MAKE) --no-print-directory -f tb/top/top.mk BUILD=$(BUILD) $(call top_stamps,$(TOP_SMOKE_RUNS)) > /dev/null
	@$(MAKE) --no-print-directory -f tb/top/top.mk -j$(TOP_PARALLEL) BUILD=$(BUILD) \
	  $(foreach r,$(TOP_SMOKE_RUNS),$(TOP_OUT)/logs/$(r).log) > /dev/null
	$(call top_tally,$(TOP_SMOKE_RUNS))

top-long:
	@$(MAKE) --no-print-directory -f tb/top/top.mk -j2 BUILD=$(BUILD) top-build
	@$(MAKE) --no-print-directory -f tb/top/top.mk BUILD=$(BUILD) $(call top_stamps,$(TOP_LONG_RUNS)) > /dev/null
	@$(MAKE) --no-print-directory -f tb/top/top.mk -j$(TOP_PARALLEL) BUILD=$(BUILD) \
	  $(foreach r,$(TOP_LONG_RUNS),$(TOP_OUT)/logs/$(r).log) > /dev/null
	$(call top_tally,$(TOP_LONG_RUNS))

top-clean:
	rm -rf $(TOP_OUT)

include tb/top/top_full.mk
