`timescale 1ns/1ps

module test_models_link;
  import line_code_pkg::*;

  `include "test_tally.svh"

  bit plant = 0;

  wire       clock_p;
  wire       clock_n;
  wire [1:0] data_p;
  wire [1:0] data_n;
  reg        busy = 1'b0;

  link_tx_model #(.QUADRANT(2'd2)) transmitter (
    .clock_p(clock_p), .clock_n(clock_n), .data_p(data_p), .data_n(data_n), .busy(busy)
  );

  // decoder table from both disparity columns: {valid, control, byte}
  logic [9:0] decode_table [0:1023];

  initial begin
    logic [10:0] result;
    logic [7:0] control_list [0:11];
    control_list = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC, 8'hF7, 8'hFB, 8'hFD, 8'hFE};
    for (int c = 0; c < 1024; c++)
      decode_table[c] = 10'h0;
    for (int r = 0; r < 2; r++) begin
      for (int d = 0; d < 256; d++) begin
        result = encode_8b10b(8'(d), 1'b0, r[0]);
        decode_table[result[9:0]] = {2'b10, 8'(d)};
      end
      for (int k = 0; k < 12; k++) begin
        result = encode_8b10b(control_list[k], 1'b1, r[0]);
        decode_table[result[9:0]] = {2'b11, control_list[k]};
      end
    end
  end

  // receiver: both clock edges, comma alignment, one frame buffer per lane
  logic [9:0] window [0:1];
  bit         locked [0:1];
  int         phase [0:1];
  int         code_errors [0:1];
  bit         lane_in_frame [0:1];
  bit         lane_frame_error [0:1];
  int         lane_cut [0:1];
  realtime    last_clock_edge = 0.0;
  int         clock_edges = 0;

  byte unsigned lane0_current [$];
  byte unsigned lane1_current [$];
  byte unsigned lane0_bytes [$];
  byte unsigned lane1_bytes [$];
  int           lane0_lengths [$];
  int           lane1_lengths [$];
  bit           lane0_errors [$];
  bit           lane1_errors [$];
  int           lane0_start = 0;
  int           lane1_start = 0;

  initial
    for (int lane = 0; lane < 2; lane++) begin
      window[lane] = 10'h0;
      locked[lane] = 0;
      phase[lane] = 0;
      code_errors[lane] = 0;
      lane_in_frame[lane] = 0;
      lane_frame_error[lane] = 0;
      lane_cut[lane] = 0;
    end

  task automatic lane_push(input int lane, input byte unsigned value);
    if (lane == 0)
      lane0_current.push_back(value);
    else
      lane1_current.push_back(value);
  endtask

  task automatic lane_close(input int lane);
    if (lane == 0) begin
      lane0_lengths.push_back(lane0_current.size());
      lane0_errors.push_back(lane_frame_error[0]);
      while (lane0_current.size() > 0)
        lane0_bytes.push_back(lane0_current.pop_front());
    end else begin
      lane1_lengths.push_back(lane1_current.size());
      lane1_errors.push_back(lane_frame_error[1]);
      while (lane1_current.size() > 0)
        lane1_bytes.push_back(lane1_current.pop_front());
    end
  endtask

  task automatic lane_character(input int lane, input logic [9:0] code);
    logic [9:0] entry;
    entry = decode_table[code];
    if (!entry[9]) begin
      code_errors[lane]++;
      if (lane_in_frame[lane])
        lane_frame_error[lane] = 1;
      if (lane_in_frame[lane])
        lane_push(lane, 8'h00);
    end else if (entry[8] && entry[7:0] == K27_7) begin
      if (lane_in_frame[lane])
        lane_cut[lane]++;
      if (lane == 0)
        lane0_current.delete();
      else
        lane1_current.delete();
      lane_in_frame[lane] = 1;
      lane_frame_error[lane] = 0;
    end else if (entry[8] && entry[7:0] == K29_7) begin
      if (lane_in_frame[lane])
        lane_close(lane);
      lane_in_frame[lane] = 0;
    end else if (!entry[8] && lane_in_frame[lane])
      lane_push(lane, entry[7:0]);
  endtask

  always @(clock_p) begin
    last_clock_edge = $realtime;
    clock_edges++;
    for (int lane = 0; lane < 2; lane++) begin
      window[lane] = {window[lane][8:0], data_p[lane]};
      if (!locked[lane]) begin
        if (window[lane] == 10'b0011111010 || window[lane] == 10'b1100000101) begin
          locked[lane] = 1;
          phase[lane] = 0;
        end
      end else begin
        phase[lane]++;
        if (phase[lane] == 10) begin
          phase[lane] = 0;
          lane_character(lane, window[lane]);
        end
      end
    end
  end

  // a stopped forwarded clock drops lock, and a frame in progress is cut
  always begin
    #20;
    if ($realtime - last_clock_edge > 20.0)
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_in_frame[lane])
          lane_cut[lane]++;
        locked[lane] = 0;
        lane_in_frame[lane] = 0;
      end
  end

  // frames from both lanes
  logic [31:0] received_numbers [$];
  logic [63:0] received_headers [$];
  logic [63:0] received_trailers [$];
  bit          received_crc_good [$];
  bit          received_error [$];
  int          received_starts [$];
  int          received_counts [$];
  logic [63:0] received_clusters [$];
  int          lane_mismatches = 0;

  always @(clock_p)
    if (lane0_lengths.size() > 0 && lane1_lengths.size() > 0)
      assemble_frame();

  task automatic assemble_frame();
    int length0;
    int length1;
    int words;
    logic [63:0] word;
    logic [15:0] crc;
    length0 = lane0_lengths.pop_front();
    length1 = lane1_lengths.pop_front();
    if (length0 != length1 || length0 % 4 != 0 || length0 < 8) begin
      lane_mismatches++;
      lane0_start += length0;
      lane1_start += length1;
      void'(lane0_errors.pop_front());
      void'(lane1_errors.pop_front());
      return;
    end
    words = length0 / 4;
    crc = 16'hFFFF;
    received_starts.push_back(received_clusters.size());
    received_counts.push_back(words - 2);
    received_error.push_back(lane0_errors.pop_front() | lane1_errors.pop_front());
    for (int j = 0; j < words; j++) begin
      for (int t = 0; t < 4; t++) begin
        word[63 - 16*t -: 8] = lane0_bytes[lane0_start + 4*j + t];
        word[55 - 16*t -: 8] = lane1_bytes[lane1_start + 4*j + t];
      end
      for (int k = 0; k < (j == words - 1 ? 6 : 8); k++)
        crc = crc16_ccitt_byte(crc, word[63 - 8*k -: 8]);
      if (j == 0) begin
        received_headers.push_back(word);
        received_numbers.push_back(word[31:0]);
      end else if (j == words - 1) begin
        received_trailers.push_back(word);
        received_crc_good.push_back(crc == word[15:0]);
      end else
        received_clusters.push_back(word);
    end
    lane0_start += length0;
    lane1_start += length1;
  endtask

  // events as queued
  logic [31:0] sent_numbers [$];
  logic [15:0] sent_flags [$];
  int          sent_options [$];
  int          sent_starts [$];
  int          sent_counts [$];
  logic [63:0] sent_clusters [$];

  task automatic send_event(input logic [31:0] number, input int count, input int options);
    logic [63:0] word;
    logic [15:0] flags;
    flags = 16'(number * 3);
    sent_numbers.push_back(number);
    sent_flags.push_back(flags);
    sent_options.push_back(options);
    sent_starts.push_back(sent_clusters.size());
    sent_counts.push_back(count);
    for (int i = 0; i < count; i++) begin
      word = {8'(i % 38 + 76), 12'(16 * i + 5), 14'(number + i), 14'(i * 7), 10'(i), 3'(i % 5), 3'(i % 3)};
      sent_clusters.push_back(word);
      transmitter.queue_cluster(word);
    end
    transmitter.queue_event(number, flags, options);
  endtask

  function automatic int find_received(input logic [31:0] number);
    for (int i = 0; i < received_numbers.size(); i++)
      if (received_numbers[i] == number)
        return i;
    return -1;
  endfunction

  function automatic bit cut_by_link(input logic [31:0] number);
    for (int i = 0; i < transmitter.cut_numbers.size(); i++)
      if (transmitter.cut_numbers[i] == number)
        return 1;
    return 0;
  endfunction

  task automatic compare_events();
    int r;
    int differences;
    logic [63:0] header;
    logic [63:0] trailer;
    for (int s = 0; s < sent_numbers.size(); s++) begin
      r = find_received(sent_numbers[s]);
      if (cut_by_link(sent_numbers[s])) begin
        check(r < 0, $sformatf("event %0d was cut by the clock stop but arrived whole", sent_numbers[s]));
        continue;
      end
      check(r >= 0, $sformatf("event %0d not received", sent_numbers[s]));
      if (r < 0)
        continue;
      header = received_headers[r];
      trailer = received_trailers[r];
      check(header[63:58] == {4'd1, 2'd2} && header[57:32] == 26'd0,
            $sformatf("event %0d header %h", sent_numbers[s], header));
      check(received_crc_good[r] == ((sent_options[s] & transmitter.OPTION_BAD_CRC) == 0),
            $sformatf("event %0d CRC %0s", sent_numbers[s], received_crc_good[r] ? "good" : "bad"));
      check(trailer[63:48] ==
            16'(sent_counts[s] + ((sent_options[s] & transmitter.OPTION_COUNT_PLUS_ONE) != 0 ? 1 : 0)) &&
            trailer[47:32] == sent_flags[s] && trailer[31:16] == 16'h0,
            $sformatf("event %0d trailer %h", sent_numbers[s], trailer));
      check(!received_error[r], $sformatf("event %0d arrived with a code error", sent_numbers[s]));
      differences = received_counts[r] == sent_counts[s] ? 0 : -1;
      for (int i = 0; i < sent_counts[s] && differences >= 0; i++)
        if (received_clusters[received_starts[r] + i] != sent_clusters[sent_starts[s] + i])
          differences++;
      check(differences == 0, $sformatf("event %0d clusters differ (%0d)", sent_numbers[s], differences));
    end
  endtask

  initial begin
    int edges;
    int started;
    int errors_before [0:1];
    realtime start_time;
    real half_period;

    plant = $test$plusargs("plant");
    transmitter.ppm_offset = 150.0;
    transmitter.lane_skew[0] = 0.2;
    transmitter.lane_skew[1] = 7 * 2.5 + 0.3;

    // forwarded clock at +150 ppm
    #2000;
    edges = clock_edges;
    start_time = last_clock_edge;
    #8000;
    half_period = (last_clock_edge - start_time) / (clock_edges - edges);
    check(half_period > 2.5 / (1.0 + 152.0e-6) && half_period < 2.5 / (1.0 + 148.0e-6),
          $sformatf("clock half period %0.6f ns, expected %0.6f", half_period, 2.5 / 1.00015));
    check(locked[0] && locked[1], "receiver did not find commas on both lanes");

    // events with wander, idle fill, a bad CRC and a wrong count
    transmitter.wander_ppm = 100.0;
    transmitter.wander_period = 20000.0;
    transmitter.fill_percent = 20;
    for (int e = 0; e < 10; e++)
      send_event(100 + e, e == 3 ? 0 : 4 * e + 1,
                 e == 5 ? transmitter.OPTION_BAD_CRC : e == 7 ? transmitter.OPTION_COUNT_PLUS_ONE : 0);
    if (plant) begin
      wait (transmitter.events_started == 2);
      #200;
      transmitter.inject_code_error(0);
    end
    wait (transmitter.events_sent == 10);
    #500;
    check(received_numbers.size() == 10, $sformatf("%0d of 10 frames received", received_numbers.size()));

    // code errors while idle
    errors_before[0] = code_errors[0];
    errors_before[1] = code_errors[1];
    transmitter.inject_code_error(1);
    #100;
    transmitter.inject_code_error(1);
    #500;
    check(code_errors[1] - errors_before[1] == 2 && code_errors[0] == errors_before[0],
          $sformatf("code errors seen %0d and %0d, injected 0 and 2", code_errors[0] - errors_before[0],
                    code_errors[1] - errors_before[1]));

    // busy during an event: it finishes, then nothing starts
    send_event(200, 120, 0);
    send_event(201, 10, 0);
    send_event(202, 10, 0);
    wait (transmitter.in_frame);
    #300;
    busy = 1'b1;
    wait (!transmitter.in_frame);
    started = transmitter.events_started;
    #5000;
    check(transmitter.events_started == started, "a frame started while busy was asserted");
    check(find_received(200) >= 0, "the event in flight at busy did not complete");
    check(find_received(201) < 0, "an event arrived while busy was asserted");
    busy = 1'b0;
    wait (transmitter.events_sent == 13);
    #500;

    // forwarded clock stops in the middle of an event, then resumes
    send_event(300, 200, 0);
    send_event(301, 5, 0);
    wait (transmitter.in_frame);
    #1000;
    transmitter.stop_clock();
    #100;
    edges = clock_edges;
    #1000;
    check(clock_edges == edges, "clock edges while the clock is stopped");
    transmitter.resume_clock();
    wait (transmitter.events_sent == 14);
    #1000;
    check(transmitter.cut_numbers.size() == 1 && transmitter.cut_numbers[0] == 300,
          "the transmitter did not record event 300 as cut");
    check(lane_cut[0] == 1 && lane_cut[1] == 1,
          $sformatf("receiver saw %0d and %0d cut frames, expected 1 each", lane_cut[0], lane_cut[1]));
    check(lane_mismatches == 0, $sformatf("%0d frames with different lane lengths", lane_mismatches));

    compare_events();
    finish("test_models_link");
  end
endmodule
