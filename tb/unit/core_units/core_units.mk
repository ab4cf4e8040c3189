BUILD ?= build
IVERILOG ?= iverilog
VVP ?= vvp
VERILATOR ?= verilator
CORE_UNITS_EVENTS ?= 16

CORE_UNITS_OUT := $(BUILD)/core_units
CORE_UNITS_GENERATOR := $(BUILD)/model/bin/core_vectors
CORE_UNITS_VECTORS := $(CORE_UNITS_OUT)/vectors

CORE_UNITS_COMMON := tb/models/test_tally.svh tb/unit/core_units/core_units_common.svh
PEAK_FINDER_RTL := rtl/lib/ram_dp.sv rtl/core/peak_column.sv rtl/core/peak_store.sv rtl/core/peak_finder.sv
HIT_LIST_RTL := rtl/lib/ram_dp.sv rtl/core/hit_list.sv
TRACK_WINDOWS_RTL := rtl/lib/ram_dp.sv rtl/core/window_rom.sv rtl/core/window_walk.sv rtl/core/window_store.sv \
                     rtl/core/track_windows.sv
TRACK_WINDOWS_TABLES := $(wildcard rtl/core/tables/*.mem)

QUADRANT_RTL := rtl/lib/ram_dp.sv rtl/core/vote_tables.sv rtl/core/vote_map.sv rtl/core/vote_lane.sv \
                rtl/core/accumulator.sv rtl/core/vote_engine.sv rtl/core/hit_list.sv rtl/core/peak_column.sv \
                rtl/core/peak_store.sv rtl/core/peak_finder.sv rtl/core/window_rom.sv rtl/core/window_store.sv \
                rtl/core/window_walk.sv rtl/core/track_windows.sv rtl/core/a_tables.sv rtl/core/a_coder_tables.sv \
                rtl/core/a_fit_reader.sv rtl/core/a_fit_product.sv rtl/core/a_fit_divider.sv rtl/core/a_fit_solve.sv \
                rtl/core/a_fit.sv rtl/core/a_coder_rebuild.sv rtl/core/a_coder_assign.sv rtl/core/a_packer.sv \
                rtl/core/a_coder.sv rtl/core/variant_a.sv rtl/core/b_host_regions.sv rtl/core/variant_b.sv \
                rtl/core/quadrant_pipeline.sv

peak_finder_SOURCES := $(PEAK_FINDER_RTL) tb/unit/core_units/test_peak_finder.sv
hit_list_SOURCES := $(HIT_LIST_RTL) tb/unit/core_units/test_hit_list.sv
track_windows_SOURCES := $(TRACK_WINDOWS_RTL) tb/unit/core_units/test_track_windows.sv
marker_kinds_SOURCES := $(QUADRANT_RTL) tb/unit/core_units/test_marker_kinds.sv

CORE_UNITS_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps --build-jobs 1 -Wno-fatal -Wno-WIDTHEXPAND \
                              -Wno-WIDTHTRUNC -Wno-ZERODLY -Wno-INITIALDLY -Itb/models -Itb/unit/core_units

# runs are <simulator>-<unit>-<test>; plants are <simulator>-<unit>-<test>-plant-<checker>
CORE_UNITS_RUNS := \
	verilator-peak_finder-model verilator-peak_finder-directed verilator-peak_finder-reset \
	verilator-hit_list-stream verilator-hit_list-full verilator-hit_list-reset verilator-hit_list-held \
	verilator-hit_list-queue verilator-hit_list-markers \
	verilator-track_windows-model verilator-track_windows-reset \
	verilator-track_windows_half-model verilator-track_windows_half-reset \
	verilator-marker_kinds-held verilator-marker_kinds_a-held \
	icarus-peak_finder-reset icarus-hit_list-reset

CORE_UNITS_PLANTS := \
	$(foreach c,peak_list peak_count peak_tag peak_hold peak_latency peak_drain,verilator-peak_finder-model-plant-$(c)) \
	verilator-peak_finder-reset-plant-peak_reset icarus-peak_finder-reset-plant-unknown \
	$(foreach c,vote_cluster vote_end event_entry event_first read_data read_timing free_space capacity drain, \
	  verilator-hit_list-stream-plant-$(c)) \
	verilator-hit_list-full-plant-backpressure verilator-hit_list-reset-plant-reset_quiet \
	verilator-hit_list-queue-plant-queue_busy \
	icarus-hit_list-reset-plant-unknown \
	$(foreach c,window_center window_half window_mask window_echo window_latency window_drain window_reset, \
	  verilator-track_windows-model-plant-$(c)) \
	verilator-track_windows_half-model-plant-window_center \
	verilator-marker_kinds-held-plant-kind_order verilator-marker_kinds-held-plant-kind_bound

core_simulator = $(word 1,$(subst -, ,$(1)))
core_unit = $(word 2,$(subst -, ,$(1)))
core_test = $(word 3,$(subst -, ,$(1)))
core_plant = $(word 5,$(subst -, ,$(1)))

# Icarus runs are short and four-state; the peak finder there scans seven pages
core_arguments = +test=$(call core_test,$(1)) +vectors=$(CORE_UNITS_VECTORS) \
	$(if $(call core_plant,$(1)),+plant=$(call core_plant,$(1)) $(if $(filter peak_finder-model,$(call core_unit,$(1))-$(call core_test,$(1))),+pages=4)) \
	$(if $(filter icarus,$(call core_simulator,$(1))),+four_state $(if $(filter peak_finder,$(call core_unit,$(1))),+pages=7))

.PHONY: core-units-test core-units-build core-units-vectors core-units-logs core-units-clean FORCE

ifndef MODEL_LIB
$(CORE_UNITS_GENERATOR): FORCE
	@$(MAKE) --no-print-directory -f Makefile BUILD=$(BUILD) $@
endif

# expected peak lists and windows come from the model at every run
$(CORE_UNITS_VECTORS)/stamp: $(CORE_UNITS_GENERATOR)
	@mkdir -p $(dir $@)
	$(CORE_UNITS_GENERATOR) --out $(dir $@) --events $(CORE_UNITS_EVENTS) > $(dir $@)/summary.txt
	@touch $@

core-units-vectors: $(CORE_UNITS_VECTORS)/stamp

define core_units_build
$(CORE_UNITS_OUT)/verilator/$(1)/test_$(1): $$($(1)_SOURCES) $(CORE_UNITS_COMMON)
	@mkdir -p $$(dir $$@)
	$(VERILATOR) $(CORE_UNITS_VERILATOR_FLAGS) --top-module test_$(1) --Mdir $$(dir $$@) -o test_$(1) \
	  $$($(1)_SOURCES) > $$(dir $$@)/build.log 2>&1 || (tail -30 $$(dir $$@)/build.log; exit 1)

$(CORE_UNITS_OUT)/icarus/$(1)/test_$(1).vvp: $$($(1)_SOURCES) $(CORE_UNITS_COMMON)
	@mkdir -p $$(dir $$@)
	$(IVERILOG) -g2012 -Itb/models -Itb/unit/core_units -s test_$(1) -o $$@ $$($(1)_SOURCES) \
	  > $$(dir $$@)/build.log 2>&1 || (cat $$(dir $$@)/build.log; exit 1)
endef

$(foreach u,peak_finder hit_list track_windows marker_kinds,$(eval $(call core_units_build,$(u))))

# the quadrant pipeline's marker test runs variant B by default and A with its top parameter set
$(CORE_UNITS_OUT)/verilator/marker_kinds_a/test_marker_kinds_a: $(marker_kinds_SOURCES) $(CORE_UNITS_COMMON)
	@mkdir -p $(dir $@)
	$(VERILATOR) $(CORE_UNITS_VERILATOR_FLAGS) -GVARIANT='"A"' --top-module test_marker_kinds --Mdir $(dir $@) \
	  -o test_marker_kinds_a $(marker_kinds_SOURCES) > $(dir $@)/build.log 2>&1 || (tail -30 $(dir $@)/build.log; exit 1)

# variant A's half-row store runs the track windows testbench with its top parameter set
$(CORE_UNITS_OUT)/verilator/track_windows_half/test_track_windows_half: $(track_windows_SOURCES) $(CORE_UNITS_COMMON)
	@mkdir -p $(dir $@)
	$(VERILATOR) $(CORE_UNITS_VERILATOR_FLAGS) -GHALF_ROW=1 --top-module test_track_windows --Mdir $(dir $@) \
	  -o test_track_windows_half $(track_windows_SOURCES) > $(dir $@)/build.log 2>&1 || (tail -30 $(dir $@)/build.log; exit 1)

.SECONDEXPANSION:

core_binary = $(if $(filter icarus,$(call core_simulator,$(1))),$(VVP) -n $(CORE_UNITS_OUT)/icarus/$(call core_unit,$(1))/test_$(call core_unit,$(1)).vvp,$(CORE_UNITS_OUT)/verilator/$(call core_unit,$(1))/test_$(call core_unit,$(1)))
core_target = $(if $(filter icarus,$(call core_simulator,$(1))),$(CORE_UNITS_OUT)/icarus/$(call core_unit,$(1))/test_$(call core_unit,$(1)).vvp,$(CORE_UNITS_OUT)/verilator/$(call core_unit,$(1))/test_$(call core_unit,$(1)))

# a run that ends without its closing line (crash, assertion, time-out) counts as failed
$(CORE_UNITS_OUT)/logs/%.log: $$(call core_target,$$*) $(CORE_UNITS_VECTORS)/stamp FORCE
	@mkdir -p $(dir $@)
	-timeout 120 $(call core_binary,$*) $(call core_arguments,$*) > $@ 2>&1

# Icarus 13 does not elaborate the four window benches of the track windows testbench
core-units-build: $(foreach u,peak_finder hit_list track_windows track_windows_half marker_kinds marker_kinds_a,$(CORE_UNITS_OUT)/verilator/$(u)/test_$(u)) \
	$(foreach u,peak_finder hit_list,$(CORE_UNITS_OUT)/icarus/$(u)/test_$(u).vvp)

core-units-logs: $(foreach r,$(CORE_UNITS_RUNS) $(CORE_UNITS_PLANTS),$(CORE_UNITS_OUT)/logs/$(r).log)

# a run passes on its closing line with no failure; a plant passes only when its checker reports it
core_units_summary = \
	passed=0; failed=0; \
	for run in $(1); do \
	  log=$(CORE_UNITS_OUT)/logs/$$run.log; test=$$(echo $$run | cut -d- -f3); plant=$$(echo $$run | cut -d- -f5); \
	  line=$$(grep -E "^$$test: [0-9]+ passed, [0-9]+ failed$$" $$log | tail -1); \
	  errors=$$(grep -cE "^%Error|^ERROR" $$log); \
	  if [ -n "$$plant" ]; then \
	    caught=$$(grep -cE "^FAIL: .*$$plant: " $$log); \
	    echo "$$line" | grep -qE ", [1-9][0-9]* failed$$" && [ $$caught -gt 0 ] && ok=1 || ok=0; \
	    echo "$$run: $${line:-no closing line}, $$caught reports of $$plant"; \
	  else \
	    echo "$$line" | grep -qE ": [1-9][0-9]* passed, 0 failed$$" && [ $$errors -eq 0 ] && ok=1 || ok=0; \
	    echo "$$run: $${line:-no closing line}"; \
	    [ $$ok -eq 1 ] || grep -E "^FAIL: [a-z_]+: [0-9]+ " $$log | head -8 | sed 's/^/    /'; \
	  fi; \
	  if [ $$ok -eq 1 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

core-units-test: core-units-vectors
	@$(MAKE) --no-print-directory -f tb/unit/core_units/core_units.mk -j2 BUILD=$(BUILD) core-units-logs > /dev/null
	@$(call core_units_summary,$(CORE_UNITS_RUNS) $(CORE_UNITS_PLANTS))

core-units-clean:
	rm -rf $(CORE_UNITS_OUT)
