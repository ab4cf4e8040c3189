BUILD ?= build
IVERILOG ?= iverilog
VVP ?= vvp

LINK_RX_OUT := $(BUILD)/link_rx_tb
LINK_RX_SRC := tb/models/line_code_pkg.sv tb/models/ecp5_io.sv tb/models/ecp5_ddr.sv tb/models/ecp5_clock.sv \
               tb/models/link_tx_model.sv rtl/lib/sync_bit.sv rtl/lib/async_fifo.sv rtl/lib/ram_dp.sv \
               $(wildcard rtl/shell/link_rx*.sv) rtl/shell/link_clock_monitor.sv
LINK_RX_TB := tb/unit/link_rx/test_link_rx.sv tb/unit/link_rx/link_rx_expect.svh \
              tb/unit/link_rx/link_rx_tests.svh tb/models/test_tally.svh

LINK_RX_TESTS := drift_frames idle_fill skew_within skew_beyond event_sizes crc_error count_mismatch \
                 missing_header wrong_quadrant code_errors_below_limit loss_lane_mid_frame \
                 loss_clock_mid_frame loss_clock_mid_frame_at50 loss_clock_mid_frame_at90 \
                 loss_clock_mid_frame_at95 loss_after_trailer_lane loss_after_trailer_clock core_reset core_reset_link_down \
                 link_reset core_stall_busy core_stall_overflow counter_ports relock_clock_phase relock_twice \
                 relock_marker_room loss_fill_mid_frame header_version front_end_stall front_end_stall_resume \
                 loss_after_start

# the wrong-quadrant test needs a front end built for quadrant 2 against the receiver of quadrant 1
link_rx_image = $(LINK_RX_OUT)/test_link_rx$(if $(filter wrong_quadrant,$(1)),_q2).vvp

.PHONY: link-rx-build link-rx-test link-rx-plant link-rx-clean link-rx-logs FORCE

$(LINK_RX_OUT)/test_link_rx.vvp: $(LINK_RX_SRC) $(LINK_RX_TB)
	@mkdir -p $(dir $@)
	$(IVERILOG) -g2012 -Itb/models -Itb/unit/link_rx -o $@ $(LINK_RX_SRC) tb/unit/link_rx/test_link_rx.sv \
	  > $(LINK_RX_OUT)/build.log 2>&1 || (grep -v "sorry: constant selects" $(LINK_RX_OUT)/build.log; exit 1)

$(LINK_RX_OUT)/test_link_rx_q2.vvp: $(LINK_RX_SRC) $(LINK_RX_TB)
	@mkdir -p $(dir $@)
	$(IVERILOG) -g2012 -Itb/models -Itb/unit/link_rx -Ptest_link_rx.TX_QUADRANT=2 -o $@ $(LINK_RX_SRC) \
	  tb/unit/link_rx/test_link_rx.sv > $(LINK_RX_OUT)/build_q2.log 2>&1 || \
	  (grep -v "sorry: constant selects" $(LINK_RX_OUT)/build_q2.log; exit 1)

link-rx-build: $(LINK_RX_OUT)/test_link_rx.vvp $(LINK_RX_OUT)/test_link_rx_q2.vvp

# a run that ends without its closing line (crash, time-out) counts as failed
$(LINK_RX_OUT)/%.log: link-rx-build FORCE
	-timeout 300 $(VVP) -n $(call link_rx_image,$*) +test=$* > $@ 2>&1

link-rx-logs: $(foreach t,$(LINK_RX_TESTS),$(LINK_RX_OUT)/$(t).log)

link-rx-test: link-rx-build
	@$(MAKE) --no-print-directory -f tb/unit/link_rx/link_rx.mk -j2 BUILD=$(BUILD) link-rx-logs > /dev/null
	@passed=0; failed=0; \
	for t in $(LINK_RX_TESTS); do \
	  log=$(LINK_RX_OUT)/$$t.log; \
	  line=$$(grep -E "^$$t: [0-9]+ passed, [0-9]+ failed$$" $$log | tail -1); \
	  echo "$${line:-$$t: no closing line}"; \
	  grep -E "^FAIL: " $$log | head -5 | sed 's/^/    /'; \
	  if echo "$$line" | grep -qE ": [1-9][0-9]* passed, 0 failed$$"; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# the expected list altered by one bit must fail the check
link-rx-plant: link-rx-build
	@-timeout 300 $(VVP) -n $(LINK_RX_OUT)/test_link_rx.vvp +test=drift_frames +plant \
	  > $(LINK_RX_OUT)/plant.log 2>&1
	@line=$$(grep -E "^drift_frames: [0-9]+ passed, [0-9]+ failed$$" $(LINK_RX_OUT)/plant.log | tail -1); \
	echo "planted $${line:-drift_frames: no closing line}"; \
	grep -E "^(planted|FAIL): " $(LINK_RX_OUT)/plant.log | head -3 | sed 's/^/    /'; \
	if echo "$$line" | grep -qE ", [1-9][0-9]* failed$$"; then \
	  echo "1 passed, 0 failed"; else echo "0 passed, 1 failed"; exit 1; fi

link-rx-clean:
	rm -rf $(LINK_RX_OUT)
