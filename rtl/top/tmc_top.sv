module tmc_top #(
  parameter string VARIANT = "A"
) (
  // front-end links
  input  logic [3:0]  link_clk_p,
  input  logic [7:0]  link_data_p,
  output logic [3:0]  link_busy_p,

  input  logic        osc_25m,

  // SDRAM
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  // Ethernet PHY
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,
  input  logic        phy_int_n
);

  localparam logic [3:0] VARIANT_CODE = VARIANT == "A" ? 4'd1 : 4'd2;
  localparam int RING_LOG2 = 23;

  // clocks
  logic clk_core;
  logic clk_mem;
  logic clk_mem_shift;
  logic clk_ctrl;
  logic clk_rx;
  logic pll_core_locked;
  logic pll_mem_locked;

  // verilator lint_off PINCONNECTEMPTY
  (* BEL = "X1/Y4/EHXPLL_UL", FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "90" *)
  EHXPLLL #(
    .CLKI_DIV(5), .CLKFB_DIV(18), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(7), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0)
  ) pll_core (
    .CLKI(osc_25m), .CLKFB(clk_core), .CLKOP(clk_core), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(pll_core_locked), .INTLOCK(), .REFCLK(), .CLKINTFB(),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  // CLKOS is 7/8 of a VCO period (78.75 degrees at 125 MHz) behind CLKOP for the SDRAM read capture
  (* BEL = "X2/Y94/EHXPLL_LL", FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125",
     FREQUENCY_PIN_CLKOS = "125", FREQUENCY_PIN_CLKOS2 = "50" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(2), .CLKOS_FPHASE(7),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(10), .CLKOS2_CPHASE(2), .CLKOS2_FPHASE(0)
  ) pll_mem (
    .CLKI(osc_25m), .CLKFB(clk_mem), .CLKOP(clk_mem), .CLKOS(clk_mem_shift), .CLKOS2(clk_ctrl), .CLKOS3(),
    .LOCK(pll_mem_locked), .INTLOCK(), .REFCLK(), .CLKINTFB(),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );
  // verilator lint_on PINCONNECTEMPTY

  // reset sequencer
  logic       reset_ctrl;
  logic       startup_reset;
  logic       hold_core;
  logic       hold_mem;
  logic       hold_rx;
  logic [3:0] hold_link;
  logic       startup_done;
  logic [6:0] reset_request;
  logic       sdram_ready;

  reset_sequencer sequencer (
    .clk_ctrl,
    .pll_mem_locked,
    .pll_core_locked,
    .sdram_ready,
    .request(reset_request),
    .ctrl_reset(reset_ctrl),
    .startup_reset,
    .hold_core,
    .hold_mem,
    .hold_rx,
    .hold_link,
    .startup_done
  );

  // clock monitors, reset at configuration only so a control reset does not restart the links
  logic [3:0] link_toggle;
  logic [3:0] clock_absent;
  logic [3:0] monitor_reset;
  logic [3:0] eclk_stop;
  logic [3:0] divider_reset;
  logic       rx_toggle;
  logic       rx_present;

  // verilator lint_off PINCONNECTEMPTY
  for (genvar q = 0; q < 4; q++) begin : g_monitor
    link_clock_monitor monitor (
      .clk(clk_ctrl),
      .reset(startup_reset),
      .clock_toggle(link_toggle[q]),
      .clock_present(),
      .clock_absent(clock_absent[q]),
      .link_reset(monitor_reset[q]),
      .eclk_stop(eclk_stop[q]),
      .divider_reset(divider_reset[q])
    );
  end
  // verilator lint_on PINCONNECTEMPTY

  logic [3:0] rx_toggle_count;

  initial rx_toggle_count = '0;

  always_ff @(posedge clk_rx)
    rx_toggle_count <= rx_toggle_count + 4'd1;

  assign rx_toggle = rx_toggle_count[3];

  // verilator lint_off PINCONNECTEMPTY
  link_clock_monitor rx_monitor (
    .clk(clk_ctrl),
    .reset(startup_reset),
    .clock_toggle(rx_toggle),
    .clock_present(rx_present),
    .clock_absent(),
    .link_reset(),
    .eclk_stop(),
    .divider_reset()
  );
  // verilator lint_on PINCONNECTEMPTY

  // domain resets
  // A request from the control domain asserts a domain reset on the domain's own clock edge, so
  // registers without that reset never see its registers change part way through a cycle. Only
  // the loss of the domain's clock (PLL lock, clock presence) asserts it asynchronously.
  logic reset_mem;
  logic reset_rx;
  logic reset_core;

  sync_bit #(.RESET_VALUE(1'b1)) mem_reset_sync (
    .clk(clk_mem), .reset(!pll_mem_locked), .d(hold_mem), .q(reset_mem)
  );

  // memory reset per area
  // Each area of the memory domain gets its own copy of the reset, asserted with it and released
  // one cycle later, all in the same cycle, so that no single reset net spans the device.
  logic reset_mem_ring;
  logic reset_mem_reader;
  logic reset_mem_mac;
  logic reset_mem_control;

  (* keep *)
  always_ff @(posedge clk_mem or posedge reset_mem)
    if (reset_mem)
      reset_mem_ring <= 1'b1;
    else
      reset_mem_ring <= 1'b0;

  (* keep *)
  always_ff @(posedge clk_mem or posedge reset_mem)
    if (reset_mem)
      reset_mem_reader <= 1'b1;
    else
      reset_mem_reader <= 1'b0;

  (* keep *)
  always_ff @(posedge clk_mem or posedge reset_mem)
    if (reset_mem)
      reset_mem_mac <= 1'b1;
    else
      reset_mem_mac <= 1'b0;

  (* keep *)
  always_ff @(posedge clk_mem or posedge reset_mem)
    if (reset_mem)
      reset_mem_control <= 1'b1;
    else
      reset_mem_control <= 1'b0;

  // SDRAM reset, asserted and released on clk_mem
  // The SDRAM pin registers must change only on their launching edge. The memory reset, asserted
  // from hold_mem, can arrive on a falling clk_mem edge, where the SDRAM samples its inputs.
  (* async_reg = "true" *) logic sdram_reset_meta;
  (* async_reg = "true" *) logic reset_sdram;

  initial begin
    sdram_reset_meta = 1'b1;
    reset_sdram = 1'b1;
  end

  always_ff @(posedge clk_mem) begin
    sdram_reset_meta <= reset_mem;
    reset_sdram <= sdram_reset_meta;
  end

  sync_bit #(.RESET_VALUE(1'b1)) rx_reset_sync (
    .clk(clk_rx), .reset(!rx_present), .d(hold_rx), .q(reset_rx)
  );

  // A loss of pll_core lock holds the core reset for 16 clk_core cycles after
  // the lock returns. Without it a short loss would give a reset of two
  // clk_core cycles, which the synchronizers on clk_ctrl could miss.
  logic [4:0] core_lock_count;

  initial core_lock_count = '0;

  always_ff @(posedge clk_core or negedge pll_core_locked)
    if (!pll_core_locked)
      core_lock_count <= '0;
    else if (!core_lock_count[4])
      core_lock_count <= core_lock_count + 5'd1;

  sync_bit #(.RESET_VALUE(1'b1)) core_reset_sync (
    .clk(clk_core), .reset(!pll_core_locked), .d(!core_lock_count[4] || hold_core), .q(reset_core)
  );

  // configuration
  logic             stream_enable;
  logic [3:0][5:0]  peak_threshold;
  logic [7:0]       window_margin;
  logic [7:0]       fit_margin;
  logic [5:0]       pad_window;
  logic [6:0]       time_window;
  logic [5:0]       pick_window;
  logic [13:0]      time_trim;
  logic [13:0]      time_trim_fine;
  logic             forward_unassigned;
  logic [19:0]      fragment_timeout;
  logic [11:0]      busy_space;
  logic [3:0]       busy_ring;
  logic [13:0]      mtu;
  logic [47:0]      destination_mac;
  logic [31:0]      destination_ip;
  logic [15:0]      destination_port;
  logic [47:0]      own_mac;
  logic [31:0]      own_ip;

  localparam int CORE_CONFIG_WIDTH = 24 + 8 + 6 + 7 + 6 + 14 + 14 + 1 + 20 + 12;
  localparam int MEM_CONFIG_WIDTH = 4 + 14 + 48 + 32 + 16 + 48 + 32 + 1;
  localparam int RX_CONFIG_WIDTH = 48 + 32;

  localparam logic [CORE_CONFIG_WIDTH-1:0] CORE_CONFIG_RESET = {
    6'd33, 6'd33, 6'd32, 6'd30, 8'd2, 6'd40, 7'd96, 6'd20, 14'd512, 14'd64, 1'b0, 20'd45_000, 12'd1_088
  };
  localparam logic [MEM_CONFIG_WIDTH-1:0] MEM_CONFIG_RESET = {
    4'd12, 14'd1_500, 48'd0, 32'd0, 16'd7_200, 48'h0200_0000_0001, 32'hC0A8_010A, 1'b0
  };
  localparam logic [RX_CONFIG_WIDTH-1:0] RX_CONFIG_RESET = {48'h0200_0000_0001, 32'hC0A8_010A};

  // the window stage takes A_MARGIN in variant A and WINDOW_MARGIN in variant B
  logic [7:0]       stage_margin;

  assign stage_margin = VARIANT == "A" ? fit_margin : window_margin;

  logic [3:0][5:0]  core_peak_threshold;
  logic [7:0]       core_window_margin;
  logic [5:0]       core_pad_window;
  logic [6:0]       core_time_window;
  logic [5:0]       core_pick_window;
  logic [13:0]      core_time_trim;
  logic [13:0]      core_time_trim_fine;
  logic             core_forward_unassigned;
  logic [19:0]      core_fragment_timeout;
  logic [11:0]      core_busy_space;
  logic             core_config_loaded;

  config_copy #(.WIDTH(CORE_CONFIG_WIDTH), .RESET_VALUE(CORE_CONFIG_RESET)) core_config (
    .clk_ctrl,
    .reset_ctrl,
    .value({peak_threshold, stage_margin, pad_window, time_window, pick_window, time_trim, time_trim_fine,
            forward_unassigned, fragment_timeout, busy_space}),
    .clk(clk_core),
    .reset(reset_core),
    .copy({core_peak_threshold, core_window_margin, core_pad_window, core_time_window, core_pick_window,
           core_time_trim, core_time_trim_fine, core_forward_unassigned, core_fragment_timeout, core_busy_space}),
    .loaded(core_config_loaded)
  );

  logic [3:0]  mem_busy_ring;
  logic [13:0] mem_mtu;
  logic [47:0] mem_destination_mac;
  logic [31:0] mem_destination_ip;
  logic [15:0] mem_destination_port;
  logic [47:0] mem_own_mac;
  logic [31:0] mem_own_ip;
  logic        mem_stream_enable;

  // verilator lint_off PINCONNECTEMPTY
  config_copy #(.WIDTH(MEM_CONFIG_WIDTH), .RESET_VALUE(MEM_CONFIG_RESET)) mem_config (
    .clk_ctrl,
    .reset_ctrl,
    .value({busy_ring, mtu, destination_mac, destination_ip, destination_port, own_mac, own_ip, stream_enable}),
    .clk(clk_mem),
    .reset(reset_mem_control),
    .copy({mem_busy_ring, mem_mtu, mem_destination_mac, mem_destination_ip, mem_destination_port, mem_own_mac,
           mem_own_ip, mem_stream_enable}),
    .loaded()
  );

  logic [47:0] rx_own_mac;
  logic [31:0] rx_own_ip;

  config_copy #(.WIDTH(RX_CONFIG_WIDTH), .RESET_VALUE(RX_CONFIG_RESET)) rx_config (
    .clk_ctrl,
    .reset_ctrl,
    .value({own_mac, own_ip}),
    .clk(clk_rx),
    .reset(reset_rx),
    .copy({rx_own_mac, rx_own_ip}),
    .loaded()
  );
  // verilator lint_on PINCONNECTEMPTY

  // link receivers
  // verilator lint_off UNUSEDSIGNAL
  // named for the frequency constraints only
  logic [3:0]              clk_link;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]              core_ready;
  logic [3:0]              word_valid;
  logic [3:0]              word_ready;
  logic [3:0][71:0]        word_data;
  logic [3:0][9:0]         fifo_level;
  logic [3:0]              link_active;
  // verilator lint_off UNUSEDSIGNAL
  // lane locks appear in LINK_STATE
  logic [3:0][1:0]         lane_locked;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]              link_up;
  logic [3:0][1:0][31:0]   code_error_count;
  logic [3:0][31:0]        crc_error_count;
  logic [3:0][31:0]        relock_count;
  logic [3:0][31:0]        discard_count;
  logic [3:0][31:0]        frame_count;
  logic [3:0][10:0]        link_state;

  for (genvar q = 0; q < 4; q++) begin : g_link
    link_rx #(.QUADRANT(2'(q))) receiver (
      .clock_pad(link_clk_p[q]),
      .lane_pad(link_data_p[2 * q +: 2]),
      .eclk_stop(eclk_stop[q]),
      .divider_reset(divider_reset[q]),
      .reset_link(monitor_reset[q] || hold_link[q]),
      .clk_link(clk_link[q]),
      .clock_toggle(link_toggle[q]),
      .clk_core,
      .reset_core,
      .core_ready(core_ready[q]),
      .clock_absent(clock_absent[q]),
      .word_valid(word_valid[q]),
      .word_ready(word_ready[q]),
      .word_data(word_data[q]),
      .fifo_level(fifo_level[q]),
      .link_active(link_active[q]),
      .clk_ctrl,
      .reset_ctrl,
      .lane_locked(lane_locked[q]),
      .link_up(link_up[q]),
      .code_error_count(code_error_count[q]),
      .crc_error_count(crc_error_count[q]),
      .relock_count(relock_count[q]),
      .discard_count(discard_count[q]),
      .frame_count(frame_count[q]),
      .link_state(link_state[q])
    );
  end

  // core
  logic [3:0]       space_busy;
  logic             core_busy;
  logic [3:0]       fragment_valid;
  logic [3:0]       fragment_ready;
  logic [3:0][31:0] fragment_data;
  logic [3:0]       fragment_marker;
  logic [3:0]       header_taken;
  logic [3:0]       marker_taken;
  logic [31:0]      late_fragments;
  logic [31:0]      missing_fragments;

  logic [5:0]       target_request;
  logic             target_write;
  logic [11:0]      target_address;
  logic [31:0]      target_write_data;
  logic [5:0]       target_acknowledge;
  logic [5:0][31:0] target_read_data;
  logic [5:0][2:0]  target_status;

  // core boundary, shell side
  // Every core port has a register here and one inside the core. The register
  // request comes from clk_ctrl, so its register here is the second stage of a
  // synchronizer. It resets high, as on the core side, so a request from
  // before a core reset is not performed again. The read data and status have
  // no reset, because the register master samples them on clk_ctrl.
  logic [3:0]       to_core_word_valid;
  logic [3:0]       from_core_word_ready;
  logic [3:0][71:0] to_core_word_data;
  logic [3:0][9:0]  to_core_fifo_level;
  logic [3:0]       from_core_ready;
  logic             from_core_busy;
  logic [3:0]       from_core_space_busy;
  logic [3:0]       from_core_fragment_valid;
  logic [3:0]       to_core_fragment_ready;
  logic [3:0][31:0] from_core_fragment_data;
  logic [3:0]       from_core_fragment_marker;
  logic [3:0]       from_core_header_taken;
  logic [3:0]       from_core_marker_taken;
  logic             to_core_config_loaded;
  logic [3:0][5:0]  to_core_peak_threshold;
  logic [7:0]       to_core_window_margin;
  logic [5:0]       to_core_pad_window;
  logic [6:0]       to_core_time_window;
  logic [5:0]       to_core_pick_window;
  logic [13:0]      to_core_time_trim;
  logic [13:0]      to_core_time_trim_fine;
  logic             to_core_forward_unassigned;
  logic [11:0]      to_core_busy_space;
  logic [31:0]      to_core_late_fragments;
  logic [31:0]      to_core_missing_fragments;
  logic             to_core_request;
  logic             to_core_write;
  logic [11:0]      to_core_address;
  logic [31:0]      to_core_write_data;
  logic             from_core_acknowledge;
  logic [31:0]      from_core_read_data;
  logic [2:0]       from_core_status;
  logic             core_acknowledge;
  logic [31:0]      core_read_data;
  logic [2:0]       core_status;

  for (genvar q = 0; q < 4; q++) begin : g_boundary
    skid #(.WIDTH(72)) word_skid (
      .clk(clk_core),
      .reset(reset_core),
      .flush(1'b0),
      .in_valid(word_valid[q]),
      .in_ready(word_ready[q]),
      .in_data(word_data[q]),
      .out_valid(to_core_word_valid[q]),
      .out_ready(from_core_word_ready[q]),
      .out_data(to_core_word_data[q])
    );

    skid #(.WIDTH(33)) fragment_skid (
      .clk(clk_core),
      .reset(reset_core),
      .flush(1'b0),
      .in_valid(from_core_fragment_valid[q]),
      .in_ready(to_core_fragment_ready[q]),
      .in_data({from_core_fragment_marker[q], from_core_fragment_data[q]}),
      .out_valid(fragment_valid[q]),
      .out_ready(fragment_ready[q]),
      .out_data({fragment_marker[q], fragment_data[q]})
    );
  end

  always_ff @(posedge clk_core or posedge reset_core)
    if (reset_core) begin
      to_core_fifo_level <= '0;
      core_ready <= '0;
      core_busy <= 1'b1;
      space_busy <= '1;
      header_taken <= '0;
      marker_taken <= '0;
      to_core_config_loaded <= 1'b0;
      core_acknowledge <= 1'b0;
    end else begin
      to_core_fifo_level <= fifo_level;
      core_ready <= from_core_ready;
      core_busy <= from_core_busy;
      space_busy <= from_core_space_busy;
      header_taken <= from_core_header_taken;
      marker_taken <= from_core_marker_taken;
      to_core_config_loaded <= core_config_loaded;
      core_acknowledge <= from_core_acknowledge;
    end

  sync_bit #(.RESET_VALUE(1'b1)) core_request_sync (
    .clk(clk_core), .reset(reset_core), .d(target_request[4]), .q(to_core_request)
  );

  assign target_acknowledge[4] = core_acknowledge;
  assign target_read_data[4] = core_read_data;
  assign target_status[4] = core_status;

  always_ff @(posedge clk_core) begin
    to_core_peak_threshold <= core_peak_threshold;
    to_core_window_margin <= core_window_margin;
    to_core_pad_window <= core_pad_window;
    to_core_time_window <= core_time_window;
    to_core_pick_window <= core_pick_window;
    to_core_time_trim <= core_time_trim;
    to_core_time_trim_fine <= core_time_trim_fine;
    to_core_forward_unassigned <= core_forward_unassigned;
    to_core_busy_space <= core_busy_space;
    to_core_late_fragments <= late_fragments;
    to_core_missing_fragments <= missing_fragments;
    to_core_write <= target_write;
    to_core_address <= target_address;
    to_core_write_data <= target_write_data;
    core_read_data <= from_core_read_data;
    core_status <= from_core_status;
  end

  core_top #(.VARIANT(VARIANT)) core (
    .clk(clk_core),
    .rst(reset_core),
    .config_loaded(to_core_config_loaded),
    .core_ready(from_core_ready),
    .core_busy(from_core_busy),
    .word_valid(to_core_word_valid),
    .word_ready(from_core_word_ready),
    .word_data(to_core_word_data),
    .fifo_level(to_core_fifo_level),
    .peak_threshold(to_core_peak_threshold),
    .window_margin(to_core_window_margin),
    .pad_window(to_core_pad_window),
    .time_window(to_core_time_window),
    .pick_window(to_core_pick_window),
    .time_trim(to_core_time_trim),
    .time_trim_fine(to_core_time_trim_fine),
    .forward_unassigned(to_core_forward_unassigned),
    .busy_space(to_core_busy_space),
    .space_busy(from_core_space_busy),
    .fragment_valid(from_core_fragment_valid),
    .fragment_ready(to_core_fragment_ready),
    .fragment_data(from_core_fragment_data),
    .fragment_marker(from_core_fragment_marker),
    .header_taken(from_core_header_taken),
    .marker_taken(from_core_marker_taken),
    .late_fragments(to_core_late_fragments),
    .missing_fragments(to_core_missing_fragments),
    .reg_request(to_core_request),
    .reg_write(to_core_write),
    .reg_address(to_core_address),
    .reg_write_data(to_core_write_data),
    .reg_acknowledge(from_core_acknowledge),
    .reg_read_data(from_core_read_data),
    .reg_status(from_core_status)
  );

  // event builder
  logic [3:0]  link_busy;
  logic        record_valid;
  logic        record_ready;
  logic [31:0] record_data;
  logic [1:0]  record_tag;
  logic        record_late;

  event_builder merge (
    .clk_core,
    .reset(reset_core),
    .fragment_timeout(core_fragment_timeout),
    .fragment_valid,
    .fragment_ready,
    .fragment_data,
    .fragment_marker,
    .header_taken,
    .marker_taken,
    .link_busy,
    .link_active,
    .record_valid,
    .record_ready,
    .record_data,
    .record_tag,
    .record_late,
    .late_fragments,
    .missing_fragments
  );

  logic        ring_word_valid;
  logic        ring_word_ready;
  logic [31:0] ring_word_data;
  logic [1:0]  ring_word_tag;
  logic        ring_word_late;
  logic        core_in_reset;

  core_to_mem crossing (
    .clk_core,
    .core_reset(reset_core),
    .core_valid(record_valid),
    .core_ready(record_ready),
    .core_data(record_data),
    .core_tag(record_tag),
    .core_late(record_late),
    .clk_mem,
    .mem_reset(reset_mem_ring),
    .mem_valid(ring_word_valid),
    .mem_ready(ring_word_ready),
    .mem_data(ring_word_data),
    .mem_tag(ring_word_tag),
    .mem_late(ring_word_late),
    .core_in_reset
  );

  // ring in SDRAM
  logic [RING_LOG2:0] ring_read_pointer;
  logic [RING_LOG2:0] ring_visible_pointer;
  logic               ring_busy;
  logic [15:0]        ring_fill_rows;
  logic [31:0]        aborted_records;
  logic               write_request;
  logic [22:0]        write_address;
  logic [8:0]         write_count;
  logic               write_accept;
  logic               write_fetch;
  logic [31:0]        write_data;
  logic               write_done;
  logic               read_request;
  logic [22:0]        read_address;
  logic [8:0]         read_count;
  logic               read_accept;
  logic               read_valid;
  logic [31:0]        read_data;
  logic               read_done;

  ring_writer #(.VARIANT_CODE(VARIANT_CODE), .RING_LOG2(RING_LOG2)) writer (
    .clk_mem,
    .reset(reset_mem_ring),
    .word_valid(ring_word_valid),
    .word_ready(ring_word_ready),
    .word_data(ring_word_data),
    .word_tag(ring_word_tag),
    .word_late(ring_word_late),
    .core_in_reset,
    .read_pointer(ring_read_pointer),
    .visible_pointer(ring_visible_pointer),
    .busy_threshold(mem_busy_ring),
    .ring_busy,
    .ring_fill_rows,
    .aborted_records,
    .write_request,
    .write_address,
    .write_count,
    .write_accept,
    .write_fetch,
    .write_data,
    .write_done
  );

  logic        stream_valid;
  logic        stream_ready;
  logic [31:0] stream_data;
  logic        stream_start;
  logic [31:0] stream_event;
  logic [3:0]  stream_variant;
  logic        stream_abort;
  logic [15:0] stream_length;
  // verilator lint_off UNUSEDSIGNAL
  // the count of bad record headers has no register
  logic [31:0] bad_headers;
  // verilator lint_on UNUSEDSIGNAL

  ring_reader #(.RING_LOG2(RING_LOG2)) reader (
    .clk_mem,
    .reset(reset_mem_reader),
    .visible_pointer(ring_visible_pointer),
    .read_pointer(ring_read_pointer),
    .read_request,
    .read_address,
    .read_count,
    .read_accept,
    .read_valid,
    .read_data,
    .read_done,
    .record_valid(stream_valid),
    .record_ready(stream_ready),
    .record_data(stream_data),
    .record_start(stream_start),
    .record_event(stream_event),
    .record_variant(stream_variant),
    .record_abort(stream_abort),
    .record_length(stream_length),
    .bad_headers
  );

  logic        command_cke;
  logic        command_cs_n;
  logic        command_ras_n;
  logic        command_cas_n;
  logic        command_we_n;
  logic [1:0]  command_ba;
  logic [12:0] command_a;
  logic [3:0]  command_dqm;
  logic [31:0] phy_write_data;
  logic        phy_write_enable;
  logic [31:0] phy_read_data;

  sdram_ctrl controller (
    .clk_mem,
    .reset(reset_sdram),
    .ready(sdram_ready),
    .write_request,
    .write_address,
    .write_count,
    .write_accept,
    .write_fetch,
    .write_data,
    .write_done,
    .read_request,
    .read_address,
    .read_count,
    .read_accept,
    .read_valid,
    .read_data,
    .read_done,
    .command_cke,
    .command_cs_n,
    .command_ras_n,
    .command_cas_n,
    .command_we_n,
    .command_ba,
    .command_a,
    .command_dqm,
    .phy_write_data,
    .phy_write_enable,
    .phy_read_data
  );

  sdram_phy sdram_io (
    .clk_mem,
    .clk_mem_shift,
    .reset(reset_sdram),
    .command_cke,
    .command_cs_n,
    .command_ras_n,
    .command_cas_n,
    .command_we_n,
    .command_ba,
    .command_a,
    .command_dqm,
    .write_data(phy_write_data),
    .write_enable(phy_write_enable),
    .read_data(phy_read_data),
    .sdram_clk,
    .sdram_cke,
    .sdram_cs_n,
    .sdram_ras_n,
    .sdram_cas_n,
    .sdram_we_n,
    .sdram_ba,
    .sdram_a,
    .sdram_dqm,
    .sdram_dq
  );

  // Ethernet and register bus
  logic [31:0] arp_answers;
  logic [31:0] replies_sent;
  logic [31:0] datagrams_sent;
  logic [15:0] boot_count;
  logic [31:0] bad_commands;
  logic        control_request;
  logic        control_write;
  logic [7:0]  control_address;
  logic [31:0] control_write_data;
  logic        control_done;
  logic [31:0] control_read_data;
  logic [2:0]  control_status;

  mac_top mac (
    .rgmii_rxc,
    .rgmii_rx_ctl,
    .rgmii_rxd,
    .rgmii_txc,
    .rgmii_tx_ctl,
    .rgmii_txd,
    .clk_rx,
    .rx_reset(reset_rx),
    .receive_own_mac(rx_own_mac),
    .receive_own_ip(rx_own_ip),
    .clk_mem,
    .mem_reset(reset_mem_mac),
    // the register master watches the reset itself, which leads every copy by one clk_mem cycle
    // and reaches the master through two clk_ctrl stages, so the targets are out of reset first
    .mem_domain_reset(reset_mem),
    .transmit_own_mac(mem_own_mac),
    .transmit_own_ip(mem_own_ip),
    .destination_mac(mem_destination_mac),
    .destination_ip(mem_destination_ip),
    .destination_port(mem_destination_port),
    .mtu(mem_mtu),
    .stream_enable(mem_stream_enable),
    .record_valid(stream_valid),
    .record_ready(stream_ready),
    .record_data(stream_data),
    .record_start(stream_start),
    .record_event(stream_event),
    .record_variant(stream_variant),
    .record_abort(stream_abort),
    .record_length(stream_length),
    .arp_answers,
    .replies_sent,
    .datagrams_sent,
    .clk_ctrl,
    .ctrl_reset(reset_ctrl),
    .boot_count,
    .bad_commands,
    .control_request,
    .control_write,
    .control_address,
    .control_write_data,
    .control_done,
    .control_read_data,
    .control_status,
    .link_reset(hold_link),
    .core_reset(reset_core),
    .target_request,
    .target_write,
    .target_address,
    .target_write_data,
    .target_acknowledge,
    .target_read_data,
    .target_status
  );

  // link registers
  // The counters and the link state already cross into clk_ctrl inside the
  // receiver, so the link targets run on clk_ctrl. An access sees the link in
  // reset only while the reset register or the sequencer holds it.
  for (genvar q = 0; q < 4; q++) begin : g_link_target
    logic        local_request;
    logic        local_write;
    logic [7:0]  local_address;
    // verilator lint_off UNUSEDSIGNAL
    logic [31:0] local_write_data;
    // verilator lint_on UNUSEDSIGNAL
    logic [31:0] local_read_data;
    logic [2:0]  local_status;

    reg_target #(.ADDRESS_WIDTH(8)) target (
      .clk(clk_ctrl),
      .reset(reset_ctrl),
      .request(target_request[q]),
      .write(target_write),
      .address(target_address[7:0]),
      .write_data(target_write_data),
      .acknowledge(target_acknowledge[q]),
      .read_data(target_read_data[q]),
      .status(target_status[q]),
      .local_request,
      .local_write,
      .local_address,
      .local_write_data,
      .local_done(local_request),
      .local_read_data,
      .local_status
    );

    always_comb begin
      local_status = local_write ? 3'd4 : 3'd0;
      case (local_address)
        8'h00: local_read_data = code_error_count[q][0];
        8'h01: local_read_data = code_error_count[q][1];
        8'h02: local_read_data = crc_error_count[q];
        8'h03: local_read_data = relock_count[q];
        8'h04: local_read_data = discard_count[q];
        8'h05: local_read_data = frame_count[q];
        8'h06: local_read_data = {21'd0, link_state[q]};
        default: begin
          local_read_data = '0;
          local_status = 3'd3;
        end
      endcase
      if (local_write)
        local_read_data = '0;
    end
  end

  // memory registers
  logic        mem_local_request;
  logic        mem_local_write;
  logic [7:0]  mem_local_address;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] mem_local_write_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0] mem_local_read_data;
  logic [2:0]  mem_local_status;

  reg_target #(.ADDRESS_WIDTH(8)) mem_target (
    .clk(clk_mem),
    .reset(reset_mem_control),
    .request(target_request[5]),
    .write(target_write),
    .address(target_address[7:0]),
    .write_data(target_write_data),
    .acknowledge(target_acknowledge[5]),
    .read_data(target_read_data[5]),
    .status(target_status[5]),
    .local_request(mem_local_request),
    .local_write(mem_local_write),
    .local_address(mem_local_address),
    .local_write_data(mem_local_write_data),
    .local_done(mem_local_request),
    .local_read_data(mem_local_read_data),
    .local_status(mem_local_status)
  );

  always_comb begin
    mem_local_status = mem_local_write ? 3'd4 : 3'd0;
    case (mem_local_address)
      8'h00: mem_local_read_data = aborted_records;
      8'h01: mem_local_read_data = arp_answers;
      8'h02: mem_local_read_data = {16'd0, ring_fill_rows};
      8'h03: mem_local_read_data = datagrams_sent;
      8'h04: mem_local_read_data = replies_sent;
      default: begin
        mem_local_read_data = '0;
        mem_local_status = 3'd3;
      end
    endcase
    if (mem_local_write)
      mem_local_read_data = '0;
  end

  // busy per link
  logic [3:0] space_busy_seen;
  logic       ring_busy_seen;

  busy busy_outputs (
    .clk_ctrl,
    .reset_ctrl,
    .startup_done,
    .pll_core_locked,
    .pll_mem_locked,
    .link_up,
    .space_busy,
    .ring_busy,
    .mem_reset(reset_mem_control),
    .space_busy_seen,
    .ring_busy_seen,
    .link_busy
  );

  assign link_busy_p = link_busy;

  // control registers and PHY management
  logic mdio_out;
  logic mdio_enable;

  control_registers #(.VARIANT(VARIANT)) registers (
    .clk_ctrl,
    .reset(reset_ctrl),
    .request(control_request),
    .write(control_write),
    .address(control_address),
    .write_data(control_write_data),
    .done(control_done),
    .read_data(control_read_data),
    .status(control_status),
    .pll_core_locked,
    .pll_mem_locked,
    .link_up,
    .link_busy,
    .ring_busy(ring_busy_seen),
    .space_busy(space_busy_seen),
    .core_busy,
    .mem_reset(reset_mem_control),
    .rx_reset(reset_rx),
    .clock_absent,
    .sdram_ready,
    .boot_count,
    .bad_commands,
    .reset_request,
    .stream_enable,
    .peak_threshold,
    .window_margin,
    .fit_margin,
    .pad_window,
    .time_window,
    .pick_window,
    .time_trim,
    .time_trim_fine,
    .forward_unassigned,
    .fragment_timeout,
    .busy_space,
    .busy_ring,
    .mtu,
    .destination_mac,
    .destination_ip,
    .destination_port,
    .own_mac,
    .own_ip,
    .phy_mdc,
    .mdio_out,
    .mdio_enable,
    .mdio_in(phy_mdio),
    .phy_reset_n,
    .phy_int_n
  );

  assign phy_mdio = mdio_enable ? mdio_out : 1'bz;

endmodule
