`timescale 1ns/1ps

module test_models_ecp5;
  `include "test_tally.svh"

  bit plant = 0;

  // oscillator, 25 MHz unless planted
  real oscillator_half = 20.0;
  reg  oscillator = 1'b0;
  bit  oscillator_run = 1;
  reg  pll_reset = 1'b1;

  always begin
    #(oscillator_half);
    if (oscillator_run)
      oscillator = ~oscillator;
  end

  // core PLL as the clock plan sets it: 25 MHz / 5 * 18 = 90 MHz, VCO 630 MHz
  wire core_clock;
  wire control_clock;
  wire core_lock;

  EHXPLLL #(
    .CLKI_DIV(5), .CLKFB_DIV(18), .CLKOP_DIV(7), .CLKOP_CPHASE(3), .FEEDBK_PATH("CLKOP")
  ) core_pll (
    .CLKI(oscillator), .CLKFB(core_clock), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(pll_reset),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(core_clock), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(core_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // memory PLL: 125 MHz from a 500 MHz VCO, CLKOS 7/8 of a VCO period late (78.75 degrees),
  // CLKOS2 50 MHz
  wire memory_clock;
  wire memory_shift_clock;
  wire memory_lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .CLKOP_DIV(4), .CLKOS_DIV(4), .CLKOS2_DIV(10),
    .CLKOP_CPHASE(2), .CLKOS_CPHASE(2), .CLKOS_FPHASE(7), .CLKOS2_CPHASE(2),
    .CLKOS_ENABLE("ENABLED"), .CLKOS2_ENABLE("ENABLED")
  ) memory_pll (
    .CLKI(oscillator), .CLKFB(memory_clock), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(pll_reset),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(memory_clock), .CLKOS(memory_shift_clock), .CLKOS2(control_clock), .CLKOS3(), .LOCK(memory_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // VCO at 25 MHz * 4 * 2 = 200 MHz, out of range on purpose
  wire bad_lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(4), .CLKOP_DIV(2)
  ) bad_pll (
    .CLKI(oscillator), .CLKFB(1'b0), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(pll_reset),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(bad_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // edge counters
  int      core_edges = 0;
  int      control_edges = 0;
  int      memory_edges = 0;
  realtime memory_rise;
  realtime shift_after_memory = -1.0;

  always @(posedge core_clock) core_edges++;
  always @(posedge control_clock) control_edges++;
  always @(posedge memory_clock) begin
    memory_edges++;
    memory_rise = $realtime;
  end
  always @(posedge memory_shift_clock)
    shift_after_memory = $realtime - memory_rise;

  task automatic measure(input real window, output real core_mhz, output real control_mhz,
                         output real memory_mhz);
    int core_start;
    int control_start;
    int memory_start;
    core_start = core_edges;
    control_start = control_edges;
    memory_start = memory_edges;
    #(window);
    core_mhz = 1000.0 * (core_edges - core_start) / window;
    control_mhz = 1000.0 * (control_edges - control_start) / window;
    memory_mhz = 1000.0 * (memory_edges - memory_start) / window;
  endtask

  function automatic bit near(input real value, input real target, input real tolerance);
    return value > target - tolerance && value < target + tolerance;
  endfunction

  // link clocking: edge clock, divider and 4-bit deserializer
  reg  edge_clock = 1'b0;
  bit  edge_run = 1;
  reg  edge_stop = 1'b0;
  reg  divider_reset = 1'b1;
  reg  align_word = 1'b0;
  reg  serial_data = 1'b0;
  wire edge_clock_gated;
  wire link_clock;
  wire [3:0] nibble;
  logic [63:0] pattern = 64'hF0E1_D2C3_B4A5_9687;
  int  pattern_bit = 0;

  always begin
    #2.5;
    if (edge_run)
      edge_clock = ~edge_clock;
  end

  // data changes a quarter period before each edge-clock edge, so the edge is centred
  always begin
    #1.25;
    serial_data = pattern[63 - pattern_bit];
    pattern_bit = (pattern_bit + 1) % 64;
    #1.25;
  end

  ECLKSYNCB edge_sync (.ECLKI(edge_clock), .STOP(edge_stop), .ECLKO(edge_clock_gated));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(edge_clock_gated), .RST(divider_reset), .ALIGNWD(align_word),
                                  .CDIVX(link_clock));
  IDDRX2F deserializer (.D(serial_data), .SCLK(link_clock), .ECLK(edge_clock_gated), .RST(divider_reset),
                        .ALIGNWD(1'b0), .Q0(nibble[0]), .Q1(nibble[1]), .Q2(nibble[2]), .Q3(nibble[3]));

  logic [63:0] received = 64'h0;
  int nibbles = 0;

  always @(posedge link_clock) begin
    received = {received[59:0], nibble[0], nibble[1], nibble[2], nibble[3]};
    nibbles++;
  end

  // the 64-bit pattern must reappear at a fixed rotation
  function automatic int rotation_of(input logic [63:0] value);
    logic [63:0] rotated;
    for (int r = 0; r < 64; r++) begin
      rotated = (pattern << r) | (pattern >> (64 - r));
      if (rotated == value)
        return r;
    end
    return -1;
  endfunction

  int gated_edges = 0;
  realtime gated_rise;
  real shortest_high = 100.0;

  always @(posedge edge_clock_gated) begin
    gated_edges++;
    gated_rise = $realtime;
  end
  always @(negedge edge_clock_gated)
    if ($realtime - gated_rise < shortest_high)
      shortest_high = $realtime - gated_rise;

  // single-rate DDR pair through a quarter-period shifted capture clock
  reg  io_clock = 1'b0;
  reg  capture_clock = 1'b0;
  reg  [1:0] out_pair = 2'b00;
  wire ddr_line;
  wire [1:0] in_pair;
  logic [1:0] sent_pairs [$];
  int  pair_errors = 0;
  int  pairs_checked = 0;
  bit  pair_check_on = 0;

  always #4 io_clock = ~io_clock;
  always @(io_clock) capture_clock <= #2 io_clock;

  ODDRX1F output_ddr (.SCLK(io_clock), .RST(1'b0), .D0(out_pair[0]), .D1(out_pair[1]), .Q(ddr_line));
  IDDRX1F input_ddr (.D(ddr_line), .SCLK(capture_clock), .RST(1'b0), .Q0(in_pair[0]), .Q1(in_pair[1]));

  always @(posedge io_clock) begin
    out_pair <= 2'($urandom);
    sent_pairs.push_back(out_pair);
  end

  // a pair comes out two clock cycles after the ODDRX1F took it
  always @(posedge capture_clock)
    if (pair_check_on && sent_pairs.size() > 3) begin
      pairs_checked++;
      if (in_pair !== sent_pairs[sent_pairs.size() - 3])
        pair_errors++;
    end

  // I/O buffers and the global clock buffer
  reg  buffer_in = 1'b0;
  reg  buffer_tristate = 1'b1;
  wire buffer_out;
  wire buffer_pad;
  wire lvds_out_p;
  wire lvds_out_n;
  wire lvds_in;
  wire bidir_out;
  wire tristate_pad;
  reg  clock_enable = 1'b1;
  wire gated_core_clock;

  // pull-downs show a released pad as low
  pulldown (buffer_pad);
  pulldown (tristate_pad);

  OB  output_buffer (.I(buffer_in), .O(buffer_out));
  BB  bidir_buffer (.I(buffer_in), .T(buffer_tristate), .O(bidir_out), .B(buffer_pad));
  OBZ tristate_buffer (.I(buffer_in), .T(buffer_tristate), .O(tristate_pad));
  OLVDS lvds_output (.A(buffer_in), .Z(lvds_out_p), .ZN(lvds_out_n));
  ILVDS lvds_input (.A(lvds_out_p), .AN(lvds_out_n), .Z(lvds_in));
  DCCA clock_buffer (.CLKI(core_clock), .CE(clock_enable), .CLKO(gated_core_clock));

  wire     delayed_in;
  realtime delayed_rise = 0.0;
  realtime input_rise = 0.0;

  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(40)) input_delay (.A(buffer_in), .Z(delayed_in));

  always @(posedge buffer_in) input_rise = $realtime;
  always @(posedge delayed_in) delayed_rise = $realtime;

  int gated_core_edges = 0;
  always @(posedge gated_core_clock) gated_core_edges++;

  initial begin
    real core_mhz;
    real control_mhz;
    real memory_mhz;
    realtime release_time;
    int rotation;
    int rotation_after;
    int edges_before;

    plant = $test$plusargs("plant");
    if (plant)
      oscillator_half = 19.0;
    core_pll.lock_cycles = 50;
    memory_pll.lock_cycles = 50;
    bad_pll.lock_cycles = 50;

    // lock after the programmed number of input cycles
    #200;
    pll_reset = 1'b0;
    release_time = $realtime;
    wait (core_lock);
    check(near($realtime - release_time, 50 * 40.0, 41.0),
          $sformatf("core PLL locked %0.1f ns after reset, expected about 2000 ns", $realtime - release_time));
    wait (memory_lock);

    // output frequencies over 4 us
    measure(4000.0, core_mhz, control_mhz, memory_mhz);
    check(near(core_mhz, 90.0, 0.3), $sformatf("CLKOP of the core PLL at %0.3f MHz, expected 90", core_mhz));
    check(near(control_mhz, 50.0, 0.3), $sformatf("CLKOS2 of the memory PLL at %0.3f MHz, expected 50", control_mhz));
    check(near(memory_mhz, 125.0, 0.3), $sformatf("CLKOP of the memory PLL at %0.3f MHz, expected 125", memory_mhz));
    check(near(shift_after_memory, 1.75, 0.01),
          $sformatf("CLKOS follows CLKOP by %0.3f ns, expected 1.750 (78.75 degrees)", shift_after_memory));
    check(bad_pll.violations == 1, $sformatf("VCO range check fired %0d times, expected once", bad_pll.violations));

    // reset and loss of reference both drop lock and stop the outputs
    pll_reset = 1'b1;
    #100;
    check(!core_lock && !memory_lock, "LOCK stays high during PLL reset");
    edges_before = core_edges;
    #200;
    check(core_edges == edges_before, "core PLL output runs during reset");
    pll_reset = 1'b0;
    wait (core_lock);
    oscillator_run = 0;
    #200;
    check(!core_lock, "LOCK stays high 200 ns after the reference stopped");
    edges_before = core_edges;
    #200;
    check(core_edges == edges_before, "core PLL output runs without a reference");
    oscillator_run = 1;
    release_time = $realtime;
    wait (core_lock);
    check(near($realtime - release_time, 51 * 40.0, 81.0),
          $sformatf("relock took %0.1f ns after the reference returned", $realtime - release_time));

    // lock lost on command, with the reference running
    core_pll.lose_lock = 1;
    #100;
    check(!core_lock, "LOCK stays high after the command to lose lock");
    edges_before = core_edges;
    #400;
    check(core_edges == edges_before, "core PLL output runs while lock is lost");
    check(memory_lock, "memory PLL lost lock with the core PLL");
    core_pll.lose_lock = 0;
    release_time = $realtime;
    wait (core_lock);
    check(near($realtime - release_time, 51 * 40.0, 81.0),
          $sformatf("relock took %0.1f ns after the command was cleared", $realtime - release_time));

    // deserializer order, then ALIGNWD moves the word by two bits
    #20;
    divider_reset = 1'b0;
    #400;
    rotation = rotation_of(received);
    check(rotation >= 0, $sformatf("IDDRX2F words %h do not contain the sent pattern in order", received));
    @(posedge link_clock);
    align_word = 1'b1;
    @(posedge link_clock);
    align_word = 1'b0;
    #400;
    rotation_after = rotation_of(received);
    check(rotation_after >= 0 && (rotation_after - rotation + 64) % 4 == 2,
          $sformatf("ALIGNWD moved the word boundary from rotation %0d to %0d, expected two bits", rotation,
                    rotation_after));

    // edge clock stop leaves no runt pulse
    shortest_high = 100.0;
    #3.7;
    edge_stop = 1'b1;
    #40;
    edges_before = gated_edges;
    #40;
    check(gated_edges == edges_before, "ECLKSYNCB output runs while STOP is high");
    #1.3;
    edge_stop = 1'b0;
    #40;
    check(shortest_high > 2.4, $sformatf("ECLKSYNCB gave a high pulse of %0.3f ns", shortest_high));

    // ODDRX1F to IDDRX1F
    pair_check_on = 1;
    #800;
    check(pairs_checked > 90 && pair_errors == 0,
          $sformatf("DDR pair loop: %0d of %0d pairs wrong", pair_errors, pairs_checked));

    // buffers
    buffer_in = 1'b1;
    buffer_tristate = 1'b1;
    #2;
    check(near(delayed_rise - input_rise, 1.0, 0.001),
          $sformatf("DELAYG of 40 taps delays by %0.3f ns, expected 1.000", delayed_rise - input_rise));
    check(buffer_out === 1'b1 && tristate_pad === 1'b0 && buffer_pad === 1'b0, "OB, OBZ or BB in high impedance");
    check(lvds_out_p === 1'b1 && lvds_out_n === 1'b0 && lvds_in === 1'b1, "OLVDS to ILVDS");
    buffer_tristate = 1'b0;
    #1;
    check(tristate_pad === 1'b1 && buffer_pad === 1'b1 && bidir_out === 1'b1, "OBZ or BB driving");

    // DCCA gating
    @(posedge core_clock);
    #1.3;
    clock_enable = 1'b0;
    #30;
    edges_before = gated_core_edges;
    #100;
    check(gated_core_edges == edges_before, "DCCA output runs with CE low");
    clock_enable = 1'b1;
    #100;
    check(gated_core_edges > edges_before + 7, "DCCA output stays off with CE high");

    finish("test_models_ecp5");
  end
endmodule
