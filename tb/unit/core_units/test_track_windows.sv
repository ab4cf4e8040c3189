`timescale 1ns/1ps

module window_bench #(
  parameter int QUADRANT = 0,
  parameter bit HALF_ROW = 1'b0
) (
  input  logic   clk,
  input  logic   rst,
  input  longint cycle
);
  `define CORE_UNITS_NO_TALLY
  `include "core_units_common.svh"
  `undef CORE_UNITS_NO_TALLY
  localparam int ROWS = 38;
  localparam int PEAKS = 16;
  localparam int EXPECTED_DEPTH = 4;

  // the stage chapter's window stage takes 8 + 38 cycles per peak
  localparam int BASE_CYCLES = 8;
  localparam int PEAK_CYCLES = 38;

  logic              in_valid = 1'b0;
  logic              in_ready;
  logic [7:0]        margin = 8'd2;
  logic [31:0]       in_tag = '0;
  logic [4:0]        in_count = '0;
  logic [4:0]        in_found = '0;
  logic              in_overflow = 1'b0;
  logic [15:0][12:0] in_peaks = '0;
  logic              out_valid;
  logic              out_release = 1'b0;
  logic [31:0]       out_tag;
  logic [4:0]        out_count;
  logic [4:0]        out_found;
  logic              out_overflow;
  logic [15:0][12:0] out_peaks;
  logic [5:0]        window_row = '0;
  logic              window_upper = 1'b0;
  logic [(HALF_ROW ? 8 : 16) - 1:0][13:0] window_centers;
  logic [8:0]        window_half;
  logic [15:0]       window_mask;

  track_windows #(
    .QUADRANT(QUADRANT),
    .HALF_ROW(HALF_ROW)
  ) dut (
    .clk             (clk),
    .rst             (rst),
    .margin          (margin),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_tag          (in_tag),
    .in_count        (in_count),
    .in_found        (in_found),
    .in_overflow     (in_overflow),
    .in_peaks        (in_peaks),
    .out_valid       (out_valid),
    .out_release     (out_release),
    .out_tag         (out_tag),
    .out_count       (out_count),
    .out_found       (out_found),
    .out_overflow    (out_overflow),
    .out_peaks       (out_peaks),
    .window_row      (window_row),
    .window_row_copy ({4{window_row}}),
    .window_upper    (window_upper),
    .window_centers  (window_centers),
    .window_half     (window_half),
    .window_mask     (window_mask)
  );

  // list file, one list ahead
  int          lists_file = 0;
  bit          lists_left = 1'b0;
  int          lists_read = 0;
  logic [31:0] next_tag;
  int          next_margin;
  int          next_count;
  int          next_found;
  int          next_overflow;
  logic [15:0][12:0] next_peaks;
  int          next_low [ROWS][PEAKS];
  int          next_high [ROWS][PEAKS];

  task automatic read_list();
    logic [63:0] keyword;
    int fields;
    logic [15:0] word;
    lists_left = 1'b0;
    fields = $fscanf(lists_file, "%s %h %d %d %d %d", keyword, next_tag, next_margin, next_count, next_found,
                     next_overflow);
    if (fields == -1)
      return;
    if (fields != 6 || keyword != "list") begin
      $root.test_track_windows.fail_line($sformatf("vectors: q%0d unparsed list after list %0d", QUADRANT, lists_read));
      return;
    end
    for (int k = 0; k < PEAKS; k++) begin
      fields = $fscanf(lists_file, " %h", word);
      next_peaks[k] = word[12:0];
    end
    for (int row = 0; row < ROWS; row++) begin
      fields = $fscanf(lists_file, "%s", keyword);
      for (int k = 0; k < PEAKS; k++)
        fields = $fscanf(lists_file, " %d %d", next_low[row][k], next_high[row][k]);
      if (keyword != "row") begin
        $root.test_track_windows.fail_line($sformatf("vectors: q%0d list %08h row %0d unparsed", QUADRANT, next_tag,
                                                     row));
        return;
      end
    end
    lists_left = 1'b1;
    lists_read++;
  endtask

  // lists in flight
  logic [31:0]       expected_tag [EXPECTED_DEPTH];
  int                expected_count [EXPECTED_DEPTH];
  int                expected_found [EXPECTED_DEPTH];
  int                expected_overflow [EXPECTED_DEPTH];
  logic [15:0][12:0] expected_peaks [EXPECTED_DEPTH];
  int                expected_low [EXPECTED_DEPTH][ROWS][PEAKS];
  int                expected_high [EXPECTED_DEPTH][ROWS][PEAKS];
  longint            expected_start [EXPECTED_DEPTH];
  int                expected_margin [EXPECTED_DEPTH];
  int                expected_head = 0;
  int                expected_size = 0;

  // input agent; a list is offered early only with the margin of the list in flight
  int  offer_wait = 0;
  int  accepted = 0;
  int  early_percent = 30;
  int  budget = 1 << 30;

  always @(posedge clk) begin : input_agent
    int slot;
    if (rst === 1'b1) begin
      in_valid <= 1'b0;
    end else if (in_valid === 1'b1 && in_ready === 1'b1) begin
      slot = (expected_head + expected_size) % EXPECTED_DEPTH;
      expected_tag[slot] = next_tag;
      expected_count[slot] = next_count;
      expected_found[slot] = next_found;
      expected_overflow[slot] = next_overflow;
      expected_peaks[slot] = next_peaks;
      expected_low[slot] = next_low;
      expected_high[slot] = next_high;
      expected_start[slot] = expected_size == 0 ? cycle : -1;
      expected_margin[slot] = next_margin;
      expected_size++;
      accepted++;
      budget--;
      in_valid <= 1'b0;
      read_list();
      offer_wait = random_below(0, 30);
    end else if (in_valid !== 1'b1 && lists_left && budget > 0 && expected_size < 2) begin
      if (offer_wait > 0) begin
        offer_wait--;
      end else if (expected_size == 0 ||
                   (int'(margin) == next_margin && random_below(0, 100) < early_percent)) begin
        in_valid <= 1'b1;
        in_tag <= next_tag;
        in_count <= 5'(next_count);
        in_found <= 5'(next_found);
        in_overflow <= next_overflow[0];
        in_peaks <= next_peaks;
        margin <= 8'(next_margin);
      end
    end
  end

  // variant stage stand-in: reads every row in a random order, some twice, then releases; with
  // the half-row store every half of every row
  localparam int READS = HALF_ROW ? 2 * ROWS : ROWS;

  // centres at which the store saturates, each more than a half width outside every pad
  localparam int SATURATED_HIGH = HALF_ROW ? 6143 : 8191;
  localparam int SATURATED_LOW = HALF_ROW ? -2048 : -8192;

  int  row_order [READS * 2];
  int  row_reads = 0;
  int  row_total = 0;
  // a row asked for after edge k is sampled at edge k + 1 and its windows at edge k + 2
  bit  read_pending = 1'b0;
  int  read_row = 0;
  bit  read_upper = 1'b0;
  bit  request_pending = 1'b0;
  int  request_row = 0;
  bit  request_upper = 1'b0;
  int  release_wait = 0;
  int  lists_checked = 0;
  int  lists_matched = 0;
  int  center_errors = 0;
  int  half_errors = 0;
  int  mask_errors = 0;
  int  echo_errors = 0;
  int  latency_errors = 0;
  int  latency_max = 0;
  int  latency_max_count = 0;
  int  quiet_errors = 0;
  int  extra_errors = 0;
  int  list_errors_before = 0;
  int  unknown_errors = 0;
  bit  previous_valid = 1'b0;
  bit  released_last = 1'b0;
  bit  reset_seen = 1'b0;
  int  reports = 0;
  int  saturated = 0;

  // a centre held at the 14-bit limit is accepted when it selects the same pads (0 to 4095) as the model
  function automatic bit same_pads(input int low, input int high, input int model_low, input int model_high);
    int clip_low;
    int clip_high;
    int model_clip_low;
    int model_clip_high;
    clip_low = low < 0 ? 0 : low;
    clip_high = high > 4095 ? 4095 : high;
    model_clip_low = model_low < 0 ? 0 : model_low;
    model_clip_high = model_high > 4095 ? 4095 : model_high;
    if (clip_low > clip_high && model_clip_low > model_clip_high)
      return 1'b1;
    return clip_low == model_clip_low && clip_high == model_clip_high;
  endfunction

  // reports are limited per checker, by the checker's own count at the call
  function automatic void fail(input string what);
    reports++;
    if (reports <= 4 * REPORTS)
      $display("FAIL: %0d ns: q%0d %s", $time, QUADRANT, what);
  endfunction

  function automatic int errors_now();
    return center_errors + half_errors + mask_errors + echo_errors;
  endfunction

  always @(posedge clk) begin : reader
    int slot;
    int center;
    int half;
    int latency;
    int bound;
    logic [15:0] mask;
    logic [15:0] expected_mask;
    logic [31:0] observed_tag;

    if (reset_seen && $root.test_track_windows.four_state &&
        (unknown({in_ready, out_valid}) || $root.test_track_windows.plant_here("unknown", QUADRANT))) begin
      unknown_errors++;
      fail($sformatf("unknown: in_ready %b out_valid %b", in_ready, out_valid));
    end

    out_release <= 1'b0;
    if (rst === 1'b1) begin
      if (reset_seen && (in_ready !== 1'b0 || out_valid !== 1'b0 ||
          $root.test_track_windows.plant_here("window_reset", QUADRANT))) begin
        quiet_errors++;
        fail($sformatf("window_reset: in reset in_ready %b out_valid %b", in_ready, out_valid));
      end
      expected_size = 0;
      read_pending = 1'b0;
      request_pending = 1'b0;
      row_reads = 0;
      release_wait = 0;
      previous_valid = 1'b0;
      released_last = 1'b0;
    end else if (released_last) begin
      // out_valid still shows the released list on the edge that samples the release
      released_last = 1'b0;
      previous_valid = 1'b0;
    end else begin
      slot = expected_head;

      // the row asked for on the last edge
      if (read_pending && out_valid === 1'b1 && expected_size > 0) begin
        mask = window_mask;
        half = int'(window_half);
        if ($root.test_track_windows.plant_here("window_half", QUADRANT))
          half = half + 1;
        if ($root.test_track_windows.plant_here("window_mask", QUADRANT))
          mask = ~mask;
        expected_mask = 16'((32'd1 << expected_count[slot]) - 1);
        if (mask !== expected_mask) begin
          mask_errors++;
          fail($sformatf("window_mask: list %08h row %0d mask %04h, %0d peaks", expected_tag[slot], read_row, mask,
                         expected_count[slot]));
        end
        for (int k = 0; k < PEAKS; k++)
          if (k < expected_count[slot] && (!HALF_ROW || (k >= 8) == read_upper)) begin
            center = int'($signed(window_centers[HALF_ROW ? k % 8 : k]));
            if (k == 0 && $root.test_track_windows.plant_here("window_center", QUADRANT))
              center = center - 1;
            if (expected_high[slot][read_row][k] - expected_low[slot][read_row][k] != 2 * half) begin
              half_errors++;
              if (half_errors <= 3)
                fail($sformatf("window_half: list %08h row %0d peak %0d half %0d, model window %0d to %0d",
                               expected_tag[slot], read_row, k, half, expected_low[slot][read_row][k],
                               expected_high[slot][read_row][k]));
            end else if ((center == SATURATED_HIGH || center == SATURATED_LOW) &&
                         same_pads(center - half, center + half, expected_low[slot][read_row][k],
                                   expected_high[slot][read_row][k])) begin
              saturated++;
            end else if (center - half != expected_low[slot][read_row][k] ||
                         center + half != expected_high[slot][read_row][k]) begin
              center_errors++;
              if (center_errors <= 3)
                fail($sformatf("window_center: list %08h row %0d peak (%0d,%0d) window %0d to %0d, model %0d to %0d",
                               expected_tag[slot], read_row, expected_peaks[slot][k][12:7],
                               expected_peaks[slot][k][6:0], center - half, center + half,
                               expected_low[slot][read_row][k], expected_high[slot][read_row][k]));
            end
          end
      end
      read_pending = request_pending;
      read_row = request_row;
      read_upper = request_upper;
      request_pending = 1'b0;

      if (out_valid === 1'b1 && expected_size == 0) begin
        if (!previous_valid) begin
          extra_errors++;
          fail($sformatf("window_drain: out_valid with list %08h never accepted", out_tag));
        end
      end else if (out_valid === 1'b1) begin
        if (!previous_valid) begin
          list_errors_before = errors_now();
          if (expected_start[slot] >= 0) begin
            latency = int'(cycle - expected_start[slot]) - 1;
            if ($root.test_track_windows.plant_here("window_latency", QUADRANT))
              latency = latency + 1000;
            bound = BASE_CYCLES + PEAK_CYCLES * expected_count[slot];
            if (latency > latency_max) begin
              latency_max = latency;
              latency_max_count = expected_count[slot];
            end
            if (latency > bound) begin
              latency_errors++;
              if (latency_errors <= 3)
                fail($sformatf("window_latency: list %08h of %0d peaks after %0d cycles, stage chapter %0d",
                               expected_tag[slot], expected_count[slot], latency, bound));
            end
          end
          row_total = READS + random_below(0, READS);
          for (int k = 0; k < READS; k++)
            row_order[k] = k;
          for (int k = READS - 1; k > 0; k--) begin
            int other;
            int swap;
            other = random_below(0, k + 1);
            swap = row_order[k];
            row_order[k] = row_order[other];
            row_order[other] = swap;
          end
          for (int k = READS; k < READS * 2; k++)
            row_order[k] = random_below(0, READS);
          row_reads = 0;
          release_wait = 2 + random_below(0, 12);
        end

        observed_tag = out_tag;
        if ($root.test_track_windows.plant_here("window_echo", QUADRANT))
          observed_tag = ~observed_tag;
        if (observed_tag !== expected_tag[slot] || int'(out_count) != expected_count[slot] ||
            int'(out_found) != expected_found[slot] || int'(out_overflow) != expected_overflow[slot] ||
            !peaks_equal(out_peaks, expected_peaks[slot], expected_count[slot])) begin
          echo_errors++;
          fail($sformatf("window_echo: list %08h count %0d found %0d overflow %b, expected %08h %0d %0d %0d",
                         observed_tag, out_count, out_found, out_overflow, expected_tag[slot],
                         expected_count[slot], expected_found[slot], expected_overflow[slot]));
        end

        if (row_reads < row_total) begin
          request_row = HALF_ROW ? row_order[row_reads] / 2 : row_order[row_reads];
          request_upper = HALF_ROW && row_order[row_reads] % 2 == 1;
          window_row <= 6'(request_row);
          window_upper <= request_upper;
          request_pending = 1'b1;
          row_reads++;
        end else if (release_wait > 0 || read_pending) begin
          if (release_wait > 0)
            release_wait--;
          window_row <= 6'(random_below(0, 64));
          if (HALF_ROW)
            window_upper <= random_below(0, 2) == 1;
        end else begin
          out_release <= 1'b1;
          released_last = 1'b1;
          lists_checked++;
          if (errors_now() == list_errors_before)
            lists_matched++;
          expected_head = (expected_head + 1) % EXPECTED_DEPTH;
          expected_size--;
          if (expected_size > 0)
            expected_start[expected_head] = -1;
        end
      end
      previous_valid = out_valid === 1'b1 && !released_last;
    end
    if (rst === 1'b1)
      reset_seen = 1'b1;
  end

  function automatic bit peaks_equal(input logic [15:0][12:0] observed, input logic [15:0][12:0] expected,
                                     input int count);
    for (int k = 0; k < PEAKS; k++)
      if (k < count && observed[k] !== expected[k])
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    string directory;
    directory = ".";
    void'($value$plusargs("vectors=%s", directory));
    lists_file = $fopen($sformatf("%s/windows_q%0d.vec", directory, QUADRANT), "r");
    if (lists_file == 0)
      $root.test_track_windows.fail_line($sformatf("cannot open %s/windows_q%0d.vec", directory, QUADRANT));
    else
      read_list();
  end
endmodule

module test_track_windows #(
  parameter bit HALF_ROW = 1'b0
);
  `include "test_tally.svh"
  `include "core_units_common.svh"

  string test_name = "model";
  string vectors = ".";
  int    plant_quadrant = 0;

  logic   clk = 1'b0;
  logic   rst = 1'b1;
  longint cycle = 0;

  always #(500.0 / 90.0) clk = ~clk;
  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail_line(input string what);
    check(1'b0, what);
  endtask

  function automatic bit plant_here(input string name, input int quadrant);
    return quadrant == plant_quadrant && planted(name);
  endfunction

  window_bench #(.QUADRANT(0), .HALF_ROW(HALF_ROW)) bench0 (.clk(clk), .rst(rst), .cycle(cycle));
  window_bench #(.QUADRANT(1), .HALF_ROW(HALF_ROW)) bench1 (.clk(clk), .rst(rst), .cycle(cycle));
  window_bench #(.QUADRANT(2), .HALF_ROW(HALF_ROW)) bench2 (.clk(clk), .rst(rst), .cycle(cycle));
  window_bench #(.QUADRANT(3), .HALF_ROW(HALF_ROW)) bench3 (.clk(clk), .rst(rst), .cycle(cycle));

  function automatic bit benches_idle();
    return !bench0.lists_left && bench0.expected_size == 0 && !bench1.lists_left && bench1.expected_size == 0 &&
           !bench2.lists_left && bench2.expected_size == 0 && !bench3.lists_left && bench3.expected_size == 0;
  endfunction

  task automatic pulse_reset(input int cycles);
    @(posedge clk);
    #1;
    rst = 1'b1;
    repeat (cycles) @(posedge clk);
    #1;
    rst = 1'b0;
  endtask

  task automatic set_budget(input int lists);
    bench0.budget = lists;
    bench1.budget = lists;
    bench2.budget = lists;
    bench3.budget = lists;
  endtask

  task automatic summary(input int quadrant, input int lists_read, input int checked, input int matched,
                         input int centers, input int halves, input int masks, input int echoes,
                         input int latencies, input int latency_max, input int latency_count, input int quiet,
                         input int extra, input int unknowns, input int accepted, input int saturated);
    check(checked > 0 && matched == checked,
          $sformatf("q%0d: %0d of %0d lists with every window equal to the model", quadrant, matched, checked));
    check(centers == 0, $sformatf("window_center: q%0d %0d windows off", quadrant, centers));
    check(halves == 0, $sformatf("window_half: q%0d %0d windows off", quadrant, halves));
    check(masks == 0, $sformatf("window_mask: q%0d %0d rows off", quadrant, masks));
    check(echoes == 0, $sformatf("window_echo: q%0d %0d cycles off", quadrant, echoes));
    check(latencies == 0, $sformatf("window_latency: q%0d %0d lists late", quadrant, latencies));
    check(quiet == 0, $sformatf("window_reset: q%0d %0d cycles active in reset", quadrant, quiet));
    check(extra == 0, $sformatf("window_drain: q%0d %0d lists never accepted", quadrant, extra));
    check(unknowns == 0, $sformatf("unknown: q%0d %0d cycles", quadrant, unknowns));
    $display("figures: q%0d lists %0d accepted %0d checked %0d, longest latency %0d cycles (%0d peaks), saturated centres %0d",
             quadrant, lists_read, accepted, checked, latency_max, latency_count, saturated);
  endtask

  initial begin
    longint start;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("vectors=%s", vectors));
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("plant_quadrant=%d", plant_quadrant));
    four_state = $test$plusargs("four_state");
    if (test_name != "model" && test_name != "reset") begin
      check(1'b0, $sformatf("unknown test %s", test_name));
      finish(test_name);
    end

    repeat (4) @(posedge clk);
    if (test_name == "reset") begin
      // the first list is offered on the first cycle after the reset
      set_budget(2);
      #1;
      rst = 1'b0;
      bench0.in_valid = 1'b1;
      bench0.in_tag = bench0.next_tag;
      bench0.in_count = 5'(bench0.next_count);
      bench0.in_found = 5'(bench0.next_found);
      bench0.in_overflow = bench0.next_overflow[0];
      bench0.in_peaks = bench0.next_peaks;
      bench0.margin = 8'(bench0.next_margin);
      repeat (200) @(posedge clk);

      // in mid-walk, then while the windows wait for their release
      set_budget(1);
      repeat (20) @(posedge clk);
      pulse_reset(2);
      set_budget(1);
      for (int wait_cycles = 0; wait_cycles < 20000 && bench1.out_valid !== 1'b1; wait_cycles++)
        @(posedge clk);
      pulse_reset(3);
    end else begin
      #1;
      rst = 1'b0;
    end
    set_budget(1 << 30);

    start = cycle;
    while (!benches_idle() && cycle - start < 2_000_000)
      @(posedge clk);
    repeat (20) @(posedge clk);
    check(benches_idle() && !planted("window_drain"), "window_drain: every list accepted and released");

    summary(0, bench0.lists_read, bench0.lists_checked, bench0.lists_matched, bench0.center_errors,
            bench0.half_errors, bench0.mask_errors, bench0.echo_errors, bench0.latency_errors, bench0.latency_max,
            bench0.latency_max_count, bench0.quiet_errors, bench0.extra_errors, bench0.unknown_errors,
            bench0.accepted, bench0.saturated);
    summary(1, bench1.lists_read, bench1.lists_checked, bench1.lists_matched, bench1.center_errors,
            bench1.half_errors, bench1.mask_errors, bench1.echo_errors, bench1.latency_errors, bench1.latency_max,
            bench1.latency_max_count, bench1.quiet_errors, bench1.extra_errors, bench1.unknown_errors,
            bench1.accepted, bench1.saturated);
    summary(2, bench2.lists_read, bench2.lists_checked, bench2.lists_matched, bench2.center_errors,
            bench2.half_errors, bench2.mask_errors, bench2.echo_errors, bench2.latency_errors, bench2.latency_max,
            bench2.latency_max_count, bench2.quiet_errors, bench2.extra_errors, bench2.unknown_errors,
            bench2.accepted, bench2.saturated);
    summary(3, bench3.lists_read, bench3.lists_checked, bench3.lists_matched, bench3.center_errors,
            bench3.half_errors, bench3.mask_errors, bench3.echo_errors, bench3.latency_errors, bench3.latency_max,
            bench3.latency_max_count, bench3.quiet_errors, bench3.extra_errors, bench3.unknown_errors,
            bench3.accepted, bench3.saturated);
    plant_finish();
    finish(test_name);
  end

  initial begin
    #(64'd25_000_000);
    check(1'b0, "window_drain: time-out");
    finish(test_name);
  end
endmodule
