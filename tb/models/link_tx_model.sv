`timescale 1ns/1ps

module link_tx_model #(
  parameter [1:0] QUADRANT = 2'd0,
  parameter real  BIT_PERIOD = 2.5
) (
  output reg       clock_p,
  output           clock_n,
  output reg [1:0] data_p,
  output     [1:0] data_n,
  input            busy
);
  import line_code_pkg::*;

  // testbench controls, times in ns and clock offsets in ppm
  real ppm_offset = 0.0;
  real wander_ppm = 0.0;
  real wander_period = 100000.0;
  real lane_skew [0:1];
  real clock_skew = 0.0;
  real busy_latency = 20.0;
  int  event_gap = 8;
  int  fill_percent = 0;
  int  resume_idles = 16;
  bit  resume_continues = 0;
  real resume_delay = 0.0;

  // while set, a frame in progress pauses at its next word and the link carries K28.5 only
  bit  stall_frame = 0;

  // event options
  localparam int OPTION_BAD_CRC = 1;
  localparam int OPTION_COUNT_PLUS_ONE = 2;
  localparam int OPTION_NO_START = 4;
  localparam int OPTION_BAD_VERSION = 8;

  logic [63:0] pending_clusters [$];
  logic [31:0] pending_numbers [$];
  logic [15:0] pending_flags [$];
  int          pending_counts [$];
  int          pending_options [$];
  int          staged_count = 0;

  // {word start, lane 1 control, lane 1 byte, lane 0 control, lane 0 byte}
  logic [18:0] frame_symbols [$];
  logic [31:0] frame_number;
  bit          in_frame = 0;

  int          events_started = 0;
  int          events_sent = 0;
  int          words_sent = 0;
  int          characters_sent = 0;
  int          busy_holds = 0;
  logic [31:0] cut_numbers [$];
  int          pending_code_errors [0:1];
  bit          corrupting [0:1];

  bit          stop_request = 0;
  bit          busy_seen = 0;
  bit          holding = 0;
  bit          disparity [0:1];
  int          gap_count = 0;
  int          idles_owed = 0;

  assign clock_n = ~clock_p;
  assign data_n = ~data_p;

  initial begin
    clock_p = 1'b0;
    data_p = 2'b00;
    lane_skew[0] = 0.0;
    lane_skew[1] = 0.0;
    pending_code_errors[0] = 0;
    pending_code_errors[1] = 0;
    corrupting[0] = 0;
    corrupting[1] = 0;
    disparity[0] = 0;
    disparity[1] = 0;
  end

  always @(busy)
    busy_seen <= #(busy_latency) busy;

  task automatic queue_cluster(input logic [63:0] word);
    pending_clusters.push_back(word);
    staged_count++;
  endtask

  task automatic queue_event(input logic [31:0] number, input logic [15:0] flags, input int options);
    pending_numbers.push_back(number);
    pending_flags.push_back(flags);
    pending_counts.push_back(staged_count);
    pending_options.push_back(options);
    staged_count = 0;
  endtask

  task automatic inject_code_error(input int lane);
    pending_code_errors[lane]++;
  endtask

  // every character of the lane is an invalid code group while set, with the clock running
  task automatic corrupt_lane(input int lane, input bit on);
    corrupting[lane] = on;
  endtask

  task automatic stop_clock();
    stop_request = 1;
  endtask

  task automatic resume_clock();
    stop_request = 0;
  endtask

  function automatic int events_pending();
    return pending_numbers.size();
  endfunction

  task automatic push_word(input logic [63:0] word, inout logic [15:0] crc, input int crc_bytes);
    for (int t = 0; t < 4; t++)
      frame_symbols.push_back({t == 0, 1'b0, word[63 - 16*t - 8 -: 8], 1'b0, word[63 - 16*t -: 8]});
    for (int k = 0; k < crc_bytes; k++)
      crc = crc16_ccitt_byte(crc, word[63 - 8*k -: 8]);
  endtask

  task automatic build_frame();
    logic [63:0] header;
    logic [63:0] trailer;
    logic [15:0] crc;
    logic [15:0] count_field;
    int count;
    int options;

    frame_number = pending_numbers.pop_front();
    count = pending_counts.pop_front();
    options = pending_options.pop_front();
    header = {(options & OPTION_BAD_VERSION) != 0 ? 4'd0 : 4'd1, QUADRANT, 26'd0, frame_number};
    count_field = 16'((options & OPTION_COUNT_PLUS_ONE) != 0 ? count + 1 : count);
    trailer = {count_field, pending_flags.pop_front(), 16'h0, 16'h0};
    crc = 16'hFFFF;

    if ((options & OPTION_NO_START) == 0)
      frame_symbols.push_back({1'b0, 1'b1, K27_7, 1'b1, K27_7});
    push_word(header, crc, 8);
    for (int i = 0; i < count; i++)
      push_word(pending_clusters.pop_front(), crc, 8);
    for (int k = 0; k < 6; k++)
      crc = crc16_ccitt_byte(crc, trailer[63 - 8*k -: 8]);
    if ((options & OPTION_BAD_CRC) != 0)
      crc = crc ^ 16'h0001;
    trailer[15:0] = crc;
    push_word(trailer, crc, 0);
    frame_symbols.push_back({1'b0, 1'b1, K29_7, 1'b1, K29_7});
    in_frame = 1;
    events_started++;
  endtask

  task automatic abandon_frame();
    if (in_frame) begin
      cut_numbers.push_back(frame_number);
      frame_symbols.delete();
      in_frame = 0;
    end
  endtask

  // symbols for the next character time
  task automatic next_symbols(output logic [17:0] symbols);
    logic [18:0] head;
    symbols = {1'b1, K28_5, 1'b1, K28_5};
    if (idles_owed > 0) begin
      idles_owed--;
      return;
    end
    if (!in_frame) begin
      gap_count++;
      if (busy_seen) begin
        if (!holding && pending_numbers.size() > 0)
          busy_holds++;
        holding = 1;
        return;
      end
      holding = 0;
      if (gap_count < event_gap || pending_numbers.size() == 0)
        return;
      build_frame();
    end
    head = frame_symbols[0];
    if (head[18] && stall_frame)
      return;
    if (head[18] && fill_percent > 0 && $urandom_range(99, 0) < fill_percent)
      return;
    head = frame_symbols.pop_front();
    if (head[18])
      words_sent++;
    symbols = head[17:0];
    if (frame_symbols.size() == 0) begin
      in_frame = 0;
      gap_count = 0;
      events_sent++;
    end
  endtask

  task automatic encode_lane(input int lane, input logic [8:0] symbol, output logic [9:0] code);
    logic [10:0] result;
    result = encode_8b10b(symbol[7:0], symbol[8], disparity[lane]);
    disparity[lane] = result[10];
    code = result[9:0];
    if (pending_code_errors[lane] > 0 || corrupting[lane]) begin
      if (pending_code_errors[lane] > 0)
        pending_code_errors[lane]--;
      code = 10'b0000011111;
    end
  endtask

  // output channels: lane 0, lane 1 and the clock, each a queue in time order
  realtime channel0_times [$];
  realtime channel1_times [$];
  realtime channel2_times [$];
  logic    channel0_values [$];
  logic    channel1_values [$];
  logic    channel2_values [$];

  task automatic schedule(input int channel, input real delay, input logic value);
    case (channel)
      0: begin
        channel0_times.push_back($realtime + delay);
        channel0_values.push_back(value);
      end
      1: begin
        channel1_times.push_back($realtime + delay);
        channel1_values.push_back(value);
      end
      default: begin
        channel2_times.push_back($realtime + delay);
        channel2_values.push_back(value);
      end
    endcase
  endtask

  // A skew longer than a bit keeps several changes in flight, which intra-assignment delays do not
  // order reliably in every simulator. The serializer applies the queued changes itself while it
  // waits, because one process per link simulates much faster than one per output.
  task automatic advance_to(input realtime target, input bit drain);
    realtime next;
    int      channel;
    forever begin
      next = target;
      channel = -1;
      if (channel0_times.size() > 0 && (drain || channel0_times[0] <= next)) begin
        next = channel0_times[0];
        channel = 0;
      end
      if (channel1_times.size() > 0 && (channel < 0 ? drain || channel1_times[0] <= next : channel1_times[0] < next)) begin
        next = channel1_times[0];
        channel = 1;
      end
      if (channel2_times.size() > 0 && (channel < 0 ? drain || channel2_times[0] <= next : channel2_times[0] < next)) begin
        next = channel2_times[0];
        channel = 2;
      end
      if (next > $realtime)
        #(next - $realtime);
      case (channel)
        0: begin
          data_p[0] = channel0_values.pop_front();
          void'(channel0_times.pop_front());
        end
        1: begin
          data_p[1] = channel1_values.pop_front();
          void'(channel1_times.pop_front());
        end
        2: begin
          clock_p = channel2_values.pop_front();
          void'(channel2_times.pop_front());
        end
        default: return;
      endcase
    end
  endtask

  // serializer: ten bits a character, first bit is code bit 9, clock edge in the middle of each bit
  realtime bit_start;
  real     unit_interval;
  logic [9:0] code [0:1];
  logic [17:0] symbols;
  int      bit_index = 10;
  logic    clock_level = 1'b0;

  initial begin
    bit_start = 0.0;
    forever begin
      if (stop_request) begin
        schedule(2, clock_skew, 1'b0);
        if (!resume_continues) begin
          abandon_frame();
          bit_index = 10;
        end
        advance_to($realtime, 1'b1);
        wait (!stop_request);

        // a clock that comes back after resume_delay has another phase than the one that stopped
        if (resume_delay > 0.0)
          #(resume_delay);
        if (!resume_continues)
          idles_owed = resume_idles;
        bit_start = $realtime;
        clock_level = 1'b0;
      end

      if (bit_index == 10) begin
        next_symbols(symbols);
        encode_lane(0, symbols[8:0], code[0]);
        encode_lane(1, symbols[17:9], code[1]);
        characters_sent++;
        bit_index = 0;
      end

      unit_interval = BIT_PERIOD /
                      (1.0 + 1.0e-6 * (ppm_offset + wander_ppm * $sin(6.283185307 * bit_start / wander_period)));
      schedule(0, lane_skew[0], code[0][9 - bit_index]);
      schedule(1, lane_skew[1], code[1][9 - bit_index]);
      clock_level = ~clock_level;
      schedule(2, unit_interval / 2.0 + clock_skew, clock_level);
      bit_index++;
      bit_start += unit_interval;
      advance_to(bit_start, 1'b0);
    end
  end
endmodule
