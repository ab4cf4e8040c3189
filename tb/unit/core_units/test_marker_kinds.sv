`timescale 1ns/1ps

module test_marker_kinds;
  `include "test_tally.svh"
  `include "core_units_common.svh"

  parameter string VARIANT = "B";

  // markers in flight: 16 hit-list entries and A's output queue of four words (stages chapter, Busy)
  localparam int IN_FLIGHT_BOUND = 20;
  localparam int HELD_CYCLES = 20000;
  localparam int FREE_CYCLES = 20000;

  string test_name = "held";

  logic clk = 1'b0;
  always #(500.0 / 90.0) clk = ~clk;

  // device under test
  logic        rst = 1'b1;
  logic        clearing;
  logic        word_valid = 1'b0;
  logic        word_ready;
  logic [71:0] word_data = '0;
  logic [12:0] free_space;
  logic        header_taken;
  logic        marker_taken;
  logic        host_start;
  logic [31:0] host_event;
  logic        vote_event_valid;
  logic [31:0] vote_event;
  logic        overflow_event;
  logic        fragment_valid;
  logic        fragment_ready = 1'b0;
  logic [31:0] fragment_data;
  logic        fragment_marker;

  quadrant_pipeline #(
    .VARIANT  (VARIANT),
    .QUADRANT (0)
  ) dut (
    .clk,
    .rst,
    .clearing,
    .word_valid,
    .word_ready,
    .word_data,
    .fifo_level         (10'd0),
    .free_space,
    .header_taken,
    .marker_taken,
    .peak_threshold     (11'd30),
    .window_margin      (8'd4),
    .pad_window         (6'd8),
    .time_window        (7'd8),
    .pick_window        (6'd8),
    .time_trim          (14'd0),
    .time_trim_fine     (14'd0),
    .forward_unassigned (1'b0),
    .host_start,
    .host_event,
    .host_rects         ('0),
    .host_generation    ('0),
    .vote_event_valid,
    .vote_event,
    .overflow_event,
    .fragment_valid,
    .fragment_ready,
    .fragment_data,
    .fragment_marker
  );

  // markers offered back to back, kinds at random
  bit offering = 1'b0;
  bit kinds_sent [$];
  int taken = 0;
  int left = 0;
  int in_flight_peak = 0;
  int kind_errors = 0;
  int fragment_errors = 0;

  always @(posedge clk) begin : link_side
    logic [63:0] draw;
    if (rst === 1'b0 && word_valid === 1'b1 && word_ready === 1'b1) begin
      kinds_sent.push_back(word_data[6]);
      taken++;
    end
    if (offering && !(word_valid === 1'b1 && word_ready !== 1'b1)) begin
      draw = random_word(0);
      word_valid <= 1'b1;
      word_data <= {2'b11, 63'd0, draw[0], 6'd0};
    end else if (!offering && word_ready === 1'b1) begin
      word_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin : fragment_side
    logic observed;
    if (rst === 1'b0 && fragment_valid === 1'b1 && fragment_ready === 1'b1) begin
      if (fragment_marker !== 1'b1) begin
        fragment_errors++;
        report(fragment_errors, $sformatf("kind_order: fragment word %08h where only markers were sent", fragment_data));
      end else if (kinds_sent.size() == 0) begin
        kind_errors++;
        report(kind_errors, "kind_order: marker out before one was taken");
      end else begin
        observed = fragment_data[0];
        if (planted("kind_order"))
          observed = ~observed;
        if (fragment_data[31:1] !== '0 || observed !== kinds_sent[0]) begin
          kind_errors++;
          report(kind_errors, $sformatf("kind_order: marker %0d word %08h, kind %0d sent", left, fragment_data,
                                        kinds_sent[0]));
        end
        void'(kinds_sent.pop_front());
      end
      left++;
    end
    if (taken - left > in_flight_peak)
      in_flight_peak = taken - left;
  end

  initial begin
    int bound;
    int held_space;
    int held_in_flight;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("plant=%s", plant));
    if (test_name != "held") begin
      check(1'b0, $sformatf("unknown test %s", test_name));
      finish(test_name);
    end

    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;
    while (clearing !== 1'b0)
      @(posedge clk);

    // output held, so every marker taken stays in flight
    offering = 1'b1;
    repeat (HELD_CYCLES) @(posedge clk);
    held_space = int'(free_space);
    held_in_flight = taken - left;

    // output taken at random, then the link falls silent and the pipeline drains
    for (int cycle = 0; cycle < FREE_CYCLES; cycle++) begin
      fragment_ready <= random_below(1, 2) == 0;
      @(posedge clk);
    end
    offering = 1'b0;
    fragment_ready <= 1'b1;
    for (int cycle = 0; cycle < 2000 && (taken != left || word_valid === 1'b1); cycle++)
      @(posedge clk);

    bound = planted("kind_bound") ? 15 : IN_FLIGHT_BOUND;
    check(in_flight_peak <= bound, $sformatf("kind_bound: %0d markers in flight, at most %0d", in_flight_peak, bound));
    check(held_space == 508, $sformatf("kind_busy: free space %0d with the output held, 508 expected", held_space));
    check(taken == left && taken > 1000, $sformatf("kind_drain: %0d markers taken, %0d out", taken, left));
    check(kind_errors == 0, $sformatf("kind_order: %0d markers with the wrong kind", kind_errors));
    check(fragment_errors == 0, $sformatf("kind_order: %0d fragment words", fragment_errors));
    $display("figures: variant %s, %0d markers, %0d in flight with the output held, %0d at most", VARIANT, taken,
             held_in_flight, in_flight_peak);
    plant_finish();
    finish(test_name);
  end

  initial begin
    #(64'd25_000_000);
    check(1'b0, "kind_drain: time-out");
    finish(test_name);
  end
endmodule
