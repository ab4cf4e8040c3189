module a_coder #(
  parameter int QUADRANT = 0
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              event_valid,
  input  logic              event_marker,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]       event_header,
  input  logic [69:0]       event_trailer,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [10:0]       event_first,
  input  logic [10:0]       event_count,
  output logic              done,

  input  logic              win_valid,
  input  logic [4:0]        win_found,
  input  logic              win_overflow,

  input  logic              tracks_valid,
  output logic              tracks_release,
  input  logic [4:0]        track_count,
  output logic [3:0]        record_track,
  input  logic [82:0]       record_data,
  output logic              table_done,
  output logic [5:0]        predict_row,
  output logic [1:0]        predict_group,
  input  logic [3:0][11:0]  predict_pad,
  input  logic [3:0][13:0]  predict_time,

  output logic              read_valid,
  input  logic              read_ready,
  output logic [10:0]       read_address,
  input  logic              data_valid,
  input  logic [63:0]       data_word,

  input  logic [5:0]        pad_window,
  input  logic [6:0]        time_window,
  input  logic              forward_unassigned,

  output logic              fragment_valid,
  input  logic              fragment_ready,
  output logic [31:0]       fragment_data,
  output logic              fragment_marker
);

  localparam int ROWS = 38;
  localparam int FIRST_ROW = ROWS * QUADRANT;
  localparam int SYMBOLS = 407;
  localparam int BUFFER_WORDS = 512;
  localparam logic [17:0] COUNT_MAX = '1;

  localparam logic [3:0] TYPE_CODED = 4'd0;
  localparam logic [3:0] TYPE_RAW = 4'd1;
  localparam logic [1:0] RAW_PEAKS = 2'd1;
  localparam logic [1:0] RAW_BUFFER = 2'd2;
  localparam logic [1:0] RAW_SIZE = 2'd3;

  typedef enum logic [4:0] {
    RESET_TABLES,
    IDLE,
    MARKER,
    ACTIVATE,
    WINDOW,
    REPEAT,
    TRACKS,
    LENGTHS,
    CODE,
    FLUSH,
    SETTLE,
    DECIDE,
    UNDO,
    HEADER,
    STREAM,
    FORWARD,
    RAW,
    DONE,
    GAP
  } state_t;

  function automatic logic [6:0] charge_symbol(input logic [13:0] charge);
    logic [6:0] symbol;
    symbol = 7'(charge);
    for (int x = 4; x < 14; x++)
      if (charge[x])
        symbol = 7'(16 + 8 * (x - 4)) + 7'((charge >> (x - 3)) & 14'd7);
    return symbol;
  endfunction

  // counters in plain logic, because a carry chain costs more cells at these widths
  function automatic logic [10:0] increment(input logic [10:0] value);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 11; i++) begin
      increment[i] = value[i] ^ carry;
      carry = carry && value[i];
    end
  endfunction

  state_t state;

  // event, sampled when it starts
  logic        window_taken;
  logic [4:0]  peaks_found;
  logic        peaks_overflow;
  logic [31:0] event_number;
  logic [5:0]  receiver_flags;
  logic [10:0] clusters;
  logic [4:0]  tracks;
  logic        forward;
  logic [5:0]  event_pad_window;
  logic [6:0]  event_time_window;

  // table state
  logic [7:0]  generation;
  logic        active_bank;
  logic        counting_bank;
  logic        pending;
  logic [23:0] pending_window;
  logic        histogram_open;
  logic [23:0] histogram_window;
  logic        lengths_due;
  logic [4:0]  since_lengths;
  logic        second_activation;
  logic        pending_due;

  // serial compare with the window start (pending_window + 2) x 256, whose low byte is zero, so only
  // window numbers are subtracted; distance - 2 is not negative exactly for 2 <= distance <= 2^23 + 1
  // verilator lint_off UNUSEDSIGNAL
  logic [23:0] pending_distance;
  // verilator lint_on UNUSEDSIGNAL
  logic        pending_near;

  assign pending_distance = event_number[31:8] - pending_window;
  assign pending_near = pending_distance[22:1] == '0;
  assign pending_due = pending_distance[23] == pending_near;

  // fragment in progress
  logic        send_lengths;
  logic [10:0] coded;
  logic [1:0]  raw_reason;
  logic [15:0] stream_bits;
  logic [11:0] stream_words;
  logic [10:0] forwarded;
  logic [15:0] payload_length;
  logic [2:0]  header_word;
  logic [8:0]  stream_read;

  // memories
  logic        code_enable_a;
  logic [9:0]  code_address_a;
  // verilator lint_off UNUSEDSIGNAL
  logic [17:0] code_data_a;
  // verilator lint_on UNUSEDSIGNAL
  logic        code_enable_b;
  logic        code_write_b;
  logic [9:0]  code_address_b;
  logic [17:0] code_write_data_b;
  logic [17:0] code_data_b;
  logic [17:0] unused_code_write;
  logic [3:0]  length_data_a;

  ram_dp #(
    .WIDTH(18),
    .DEPTH(1024)
  ) code_table (
    .clk          (clk),
    .enable_a     (code_enable_a),
    .write_a      (1'b0),
    .address_a    (code_address_a),
    .write_data_a (unused_code_write),
    .read_data_a  (code_data_a),
    .enable_b     (code_enable_b),
    .write_b      (code_write_b),
    .address_b    (code_address_b),
    .write_data_b (code_write_data_b),
    .read_data_b  (code_data_b)
  );

  assign unused_code_write = '0;

  logic        histogram_read;
  logic [9:0]  histogram_read_address;
  logic [17:0] histogram_read_data;
  logic        histogram_write;
  logic [9:0]  histogram_write_address;
  logic [17:0] histogram_write_data;
  logic [17:0] unused_histogram_read;

  ram_dp #(
    .WIDTH(18),
    .DEPTH(1024)
  ) histogram (
    .clk          (clk),
    .enable_a     (histogram_read),
    .write_a      (1'b0),
    .address_a    (histogram_read_address),
    .write_data_a ('0),
    .read_data_a  (histogram_read_data),
    .enable_b     (histogram_write),
    .write_b      (1'b1),
    .address_b    (histogram_write_address),
    .write_data_b (histogram_write_data),
    .read_data_b  (unused_histogram_read)
  );

  // both histogram banks cleared after reset
  logic [10:0] clear_address;
  logic        clearing;

  assign clearing = !clear_address[10];

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      clear_address <= '0;
    else if (clearing)
      clear_address <= increment(clear_address);
  end

  // table rebuild in the background
  logic        rebuild_init;
  logic        rebuild_start;
  logic        rebuild_busy;
  logic        rebuild_grant;
  logic        rebuild_read;
  logic [9:0]  rebuild_read_address;
  logic        rebuild_write;
  logic [9:0]  rebuild_write_address;
  logic [17:0] rebuild_write_data;
  logic        coder_pass;
  logic        reset_pending;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      reset_pending <= 1'b1;
    else
      reset_pending <= 1'b0;
  end

  assign rebuild_init = reset_pending;
  assign rebuild_start = state == WINDOW && histogram_open && event_number[31:8] != histogram_window &&
                         !rebuild_busy;
  assign rebuild_grant = !coder_pass && !clearing;

  a_coder_rebuild rebuild (
    .clk                     (clk),
    .rst                     (rst),
    .start_init              (rebuild_init),
    .start_build             (rebuild_start),
    .source_bank             (counting_bank),
    .target_bank             (rebuild_init ? 1'b0 : !active_bank),
    .busy                    (rebuild_busy),
    .histogram_grant         (rebuild_grant),
    .histogram_read          (rebuild_read),
    .histogram_read_address  (rebuild_read_address),
    .histogram_read_data     (histogram_read_data),
    .histogram_write         (rebuild_write),
    .histogram_write_address (rebuild_write_address),
    .histogram_write_data    (rebuild_write_data),
    .code_enable             (code_enable_b),
    .code_write              (code_write_b),
    .code_address            (code_address_b),
    .code_write_data         (code_write_data_b),
    .code_read_data          (code_data_b),
    .length_enable           (code_enable_a),
    .length_address          (code_address_a),
    .length_data             (length_data_a)
  );

  // cluster passes over the hit list
  logic        pass_start;
  logic        pass_raw;
  logic        pass_assigned;
  logic        pass_busy;
  logic        cluster_valid;
  logic        cluster_ready;
  logic [3:0]  cluster_track;
  logic [5:0]  cluster_pad;
  logic [5:0]  cluster_time;
  logic [63:0] cluster_word;

  a_coder_assign #(
    .QUADRANT(QUADRANT)
  ) assign_pass (
    .clk             (clk),
    .rst             (rst),
    .start           (pass_start),
    .raw             (pass_raw),
    .select_assigned (pass_assigned),
    .first           (event_first),
    .count           (clusters),
    .tracks          (tracks),
    .pad_window      (event_pad_window),
    .time_window     (event_time_window),
    .busy            (pass_busy),
    .read_valid      (read_valid),
    .read_ready      (read_ready),
    .read_address    (read_address),
    .data_valid      (data_valid),
    .data_word       (data_word),
    .predict_row     (predict_row),
    .predict_group   (predict_group),
    .predict_pad     (predict_pad),
    .predict_time    (predict_time),
    .out_valid       (cluster_valid),
    .out_ready       (cluster_ready),
    .out_track       (cluster_track),
    .out_pad_symbol  (cluster_pad),
    .out_time_symbol (cluster_time),
    .out_word        (cluster_word)
  );

  // symbols of one cluster, one class per cycle
  logic        symbol_valid;
  logic [2:0]  symbol_class;
  logic [3:0]  symbol_track;
  logic [5:0]  symbol_pad;
  logic [5:0]  symbol_time;
  logic [7:0]  symbol_row;
  logic [6:0]  symbol_charge;
  logic [9:0]  symbol_max_charge;
  logic [13:0] charge_input;
  logic [5:0]  symbol_width;
  logic [8:0]  symbol;
  logic        previous_valid;
  logic [3:0]  previous_track;
  logic [5:0]  next_rows [16];
  logic [15:0] next_row_set;
  logic [5:0]  next_row;
  logic [5:0]  symbol_local;
  logic [6:0]  row_step;
  logic [5:0]  row_symbol;
  logic        symbol_last;
  logic        symbol_take;

  assign symbol_local = 6'(symbol_row - 8'(FIRST_ROW));
  assign next_row = next_row_set[symbol_track] ? next_rows[symbol_track] : '0;
  assign row_step = 7'(symbol_local) - 7'(next_row);
  assign symbol_last = symbol_class == 3'd6;
  assign symbol_take = (state == CODE || state == UNDO) && (!symbol_valid || symbol_last);

  // class offset and symbol of the class, one adder for all classes
  logic       same_track;
  logic [8:0] symbol_offset;
  logic [6:0] symbol_value;

  assign same_track = previous_valid && symbol_track == previous_track;

  // one charge unit, the maximum charge follows the total once its symbol has been read
  assign charge_input = symbol_take ? cluster_word[29:16] : {4'd0, symbol_max_charge};
  assign symbol = symbol_offset + 9'(symbol_value);

  always_comb begin
    case (symbol_class)
      3'd0: begin
        symbol_offset = same_track ? 9'd0 : 9'd1;
        symbol_value = same_track ? 7'd0 : 7'(symbol_track);
      end
      3'd1: begin
        symbol_offset = 9'd17;
        symbol_value = 7'(row_symbol);
      end
      3'd2: begin
        symbol_offset = 9'd55;
        symbol_value = 7'(symbol_pad);
      end
      3'd3: begin
        symbol_offset = 9'd119;
        symbol_value = 7'(symbol_time);
      end
      3'd4: begin
        symbol_offset = 9'd183;
        symbol_value = symbol_charge;
      end
      3'd5: begin
        symbol_offset = 9'd279;
        symbol_value = symbol_charge;
      end
      default: begin
        symbol_offset = 9'd343;
        symbol_value = 7'(symbol_width);
      end
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      symbol_valid <= 1'b0;
      symbol_class <= '0;
    end else if (symbol_take) begin
      symbol_valid <= cluster_valid;
      symbol_class <= '0;
    end else if (symbol_valid) begin
      symbol_class <= 3'(increment(11'(symbol_class)));
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_take) begin
      symbol_track <= cluster_track;
      symbol_pad <= cluster_pad;
      symbol_time <= cluster_time;
      symbol_row <= cluster_word[63:56];
      symbol_max_charge <= cluster_word[15:6];
      symbol_width <= cluster_word[5:0];
    end
    if (symbol_take || (symbol_valid && symbol_class == 3'd4))
      symbol_charge <= charge_symbol(charge_input);
    if (pass_start) begin
      previous_valid <= 1'b0;
      next_row_set <= '0;
    end else if (symbol_valid && symbol_last) begin
      previous_valid <= 1'b1;
      previous_track <= symbol_track;
      next_row_set[symbol_track] <= 1'b1;
    end
    if (symbol_valid && symbol_last)
      next_rows[symbol_track] <= 6'(increment(11'(symbol_local)));
  end

  // row step found while the track symbol is read, a cycle before it is needed
  always_ff @(posedge clk)
    row_symbol <= 6'(row_step[6] ? row_step + 7'(ROWS) : row_step);

  // symbol registered in front of the block ram addresses
  logic       lookup_valid;
  logic [8:0] lookup_symbol;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= symbol_valid;
  end

  always_ff @(posedge clk)
    lookup_symbol <= symbol;

  // code one cycle after its read, count written back a cycle later
  logic        count_valid;
  logic [8:0]  count_symbol;
  logic        count_down;
  logic        update_valid;
  logic [8:0]  update_symbol;
  logic        update_down;
  logic [17:0] update_count;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      count_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      count_valid <= lookup_valid;
      update_valid <= count_valid;
    end
  end

  always_ff @(posedge clk) begin
    count_symbol <= lookup_symbol;
    count_down <= state == UNDO;
    update_symbol <= count_symbol;
    update_down <= count_down;
    update_count <= histogram_read_data;
  end

  assign coder_pass = state == CODE || state == FLUSH || state == SETTLE || state == UNDO;

  always_comb begin
    histogram_read = rebuild_read;
    histogram_read_address = rebuild_read_address;
    histogram_write = rebuild_write;
    histogram_write_address = rebuild_write_address;
    histogram_write_data = rebuild_write_data;
    if (clearing) begin
      histogram_write = 1'b1;
      histogram_write_address = clear_address[9:0];
      histogram_write_data = '0;
    end else if (coder_pass) begin
      histogram_read = lookup_valid;
      histogram_read_address = {counting_bank, lookup_symbol};
      histogram_write = update_valid;
      histogram_write_address = {counting_bank, update_symbol};
      if (!update_down && update_count == COUNT_MAX)
        histogram_write_data = COUNT_MAX;
      else
        histogram_write_data = update_count + {{17{update_down}}, 1'b1};
    end
  end

  // track records, code lengths and codes into the packer
  // one bit wider than a track number, so the end of 16 records can be reached
  logic [4:0]  record_index;
  logic [2:0]  record_chunk;
  logic [8:0]  length_symbol;
  logic        length_pending;
  logic        pack_valid;
  logic        pack_clear;
  logic        pack_flush;
  logic [8:0]  pack_words;
  logic [4:0]  pack_fill;
  logic        pack_wrapped;
  logic        buffer_read;
  logic [31:0] buffer_data;

  // the track is addressed a cycle late, so the record is still there when its chunk is packed
  always_ff @(posedge clk)
    record_track <= record_index[3:0];

  always_comb begin
    code_enable_a = 1'b0;
    code_address_a = {active_bank, length_symbol};
    if (state == LENGTHS) begin
      code_enable_a = length_symbol != 9'(SYMBOLS);
    end else if (lookup_valid) begin
      code_enable_a = 1'b1;
      code_address_a = {active_bank, lookup_symbol};
    end
  end

  // track records, then code lengths, then codes, in that order
  logic        literal_valid;
  logic [2:0]  literal_chunk;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      literal_valid <= 1'b0;
    else
      literal_valid <= state == TRACKS && record_index != tracks;
  end

  always_ff @(posedge clk)
    literal_chunk <= record_chunk;

  assign pack_valid = literal_valid || length_pending || (count_valid && !count_down);
  assign pack_flush = state == FLUSH;

  // code table and length outputs registered, and again in front of the packer
  logic        source_valid;
  logic        source_flush;
  logic        source_code;
  logic        source_lengths;
  logic [2:0]  source_chunk;
  logic [15:0] source_literal;
  logic [15:0] source_entry;
  logic [4:0]  source_entry_length;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      source_valid <= 1'b0;
      source_flush <= 1'b0;
    end else begin
      source_valid <= pack_valid;
      source_flush <= pack_flush;
    end
  end

  always_ff @(posedge clk) begin
    source_code <= !literal_valid && !length_pending;
    source_lengths <= length_pending;
    source_chunk <= literal_chunk;
    source_entry <= code_data_a[15:0];
    source_entry_length <= 5'(length_data_a);
  end

  always_comb begin
    case (source_chunk)
      3'd0: source_literal = record_data[82:67];
      3'd1: source_literal = record_data[66:51];
      3'd2: source_literal = record_data[50:35];
      3'd3: source_literal = record_data[34:19];
      3'd4: source_literal = record_data[18:3];
      default: source_literal = 16'(record_data[2:0]);
    endcase
  end

  logic        packer_valid;
  logic [15:0] packer_value;
  logic [4:0]  packer_length;
  logic        packer_flush;
  logic        packer_busy;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      packer_valid <= 1'b0;
      packer_flush <= 1'b0;
    end else begin
      packer_valid <= source_valid;
      packer_flush <= source_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (source_code) begin
      packer_value <= source_entry;
      packer_length <= source_entry_length;
    end else if (source_lengths) begin
      packer_value <= 16'(source_entry_length);
      packer_length <= 5'd4;
    end else begin
      packer_value <= source_literal;
      packer_length <= source_chunk == 3'd5 ? 5'd3 : 5'd16;
    end
  end

  a_packer packer (
    .clk          (clk),
    .rst          (rst),
    .clear        (pack_clear),
    .in_valid     (packer_valid),
    .in_value     (packer_value),
    .in_length    (packer_length),
    .flush        (packer_flush),
    .full_words   (pack_words),
    .fill         (pack_fill),
    .wrapped      (pack_wrapped),
    .busy         (packer_busy),
    .read_enable  (buffer_read),
    .read_address (stream_read),
    .read_data    (buffer_data)
  );

  // fragment words, a short queue in front of the port
  logic [32:0] queue [4];
  logic [2:0]  queue_count;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic        queue_push;
  logic [32:0] queue_data;
  logic        queue_pop;
  logic        buffer_pending;
  logic        queue_free;
  logic        forward_half;

  assign queue_free = !queue_count[2] && !(queue_count == 3'd3 && buffer_pending);
  assign queue_pop = fragment_valid && fragment_ready;
  assign fragment_valid = queue_count != '0;
  assign {fragment_marker, fragment_data} = queue[queue_head];

  logic [9:0]  flags;
  logic [31:0] word0;
  logic [31:0] payload0;
  logic [31:0] payload1;

  assign flags = {3'd0, receiver_flags, raw_reason == RAW_PEAKS || raw_reason == RAW_BUFFER};
  assign word0 = {raw_reason != '0 ? TYPE_RAW : TYPE_CODED, 2'(QUADRANT), flags, payload_length};
  assign payload0 = raw_reason != '0 ? {generation, raw_reason, 1'b0, peaks_found, 5'd0, clusters}
                                     : {generation, send_lengths, forward, 1'b0, tracks, 5'd0, coded};
  assign payload1 = {5'd0, forwarded, stream_bits};

  always_comb begin
    queue_push = 1'b0;
    queue_data = {1'b0, buffer_data};
    case (state)
      MARKER: begin
        queue_push = queue_free;
        queue_data = {1'b1, 32'd0};
      end
      HEADER: begin
        queue_push = queue_free;
        case (header_word)
          3'd0: queue_data = {1'b0, word0};
          3'd1: queue_data = {1'b0, event_number};
          3'd2: queue_data = {1'b0, payload0};
          default: queue_data = {1'b0, payload1};
        endcase
      end
      FORWARD, RAW: begin
        queue_push = cluster_valid && queue_free;
        queue_data = {1'b0, forward_half ? cluster_word[31:0] : cluster_word[63:32]};
      end
      default:
        queue_push = buffer_pending;
    endcase
  end

  assign buffer_read = state == STREAM && 12'(stream_read) != stream_words && queue_free;
  assign cluster_ready = state == FORWARD || state == RAW ? queue_push && forward_half : symbol_take;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      queue_count <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      buffer_pending <= 1'b0;
    end else begin
      buffer_pending <= buffer_read;
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
      if (queue_push)
        queue_tail <= 2'(increment(11'(queue_tail)));
      if (queue_pop)
        queue_head <= 2'(increment(11'(queue_head)));
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push)
      queue[queue_tail] <= queue_data;
  end

  // sizes of the coded fragment against the buffer and the raw fragment
  logic [10:0] unassigned;
  logic [12:0] coded_payload;
  logic [12:0] raw_payload;
  logic        buffer_over;
  logic        size_over;
  logic [1:0]  settle_wait;

  // registered, so the decision waits two cycles once the packer is empty
  always_ff @(posedge clk) begin
    stream_words <= {1'b0, pack_wrapped, 10'(pack_words) + 10'(pack_fill != '0)};
    unassigned <= forward ? clusters - coded : 11'd0;
    coded_payload <= 13'd2 + 13'(stream_words) + {1'b0, unassigned, 1'b0};
    buffer_over <= stream_words[11:9] != '0 || stream_words[8:0] == 9'(BUFFER_WORDS - 1);
  end

  assign raw_payload = {1'b0, clusters, 1'b1};
  assign size_over = coded_payload >= raw_payload;

  // a pass reports busy from the cycle after its start
  logic pass_start_delay;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      pass_start_delay <= 1'b0;
    else
      pass_start_delay <= pass_start;
  end

  // event sequence
  assign pass_start = (state == TRACKS && record_index == tracks) ||
                      (state == DECIDE && raw_reason == '0 && (size_over || buffer_over)) ||
                      (state == STREAM && 12'(stream_read) == stream_words && !buffer_pending && forward) ||
                      (state == HEADER && raw_reason != '0 && header_word == 3'd2 && queue_free);
  assign pass_raw = state == HEADER;
  assign pass_assigned = state == TRACKS || state == DECIDE;

  // the prediction table is read from the first assignment pass to the last, and the forwarding
  // pass of a coded fragment comes after the stream
  always_comb begin
    case (state)
      IDLE:           table_done = !event_valid;
      MARKER, RAW,
      DONE, GAP:      table_done = 1'b1;
      HEADER, STREAM: table_done = !(forward && raw_reason == '0);
      default:        table_done = 1'b0;
    endcase
  end

  assign pack_clear = state == REPEAT;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= RESET_TABLES;
      window_taken <= 1'b0;
      generation <= '0;
      active_bank <= 1'b0;
      counting_bank <= 1'b0;
      pending <= 1'b0;
      histogram_open <= 1'b0;
      lengths_due <= 1'b1;
      since_lengths <= '0;
      done <= 1'b0;
      tracks_release <= 1'b0;
    end else begin
      done <= 1'b0;
      tracks_release <= 1'b0;

      if (state == IDLE && event_valid && !event_marker && win_valid && !window_taken)
        window_taken <= 1'b1;

      case (state)
        RESET_TABLES:
          if (!reset_pending && !rebuild_busy && !clearing)
            state <= IDLE;

        IDLE:
          if (event_valid && event_marker)
            state <= MARKER;
          else if (event_valid && window_taken && tracks_valid) begin
            second_activation <= 1'b0;
            state <= ACTIVATE;
          end

        MARKER:
          if (queue_free)
            state <= DONE;

        // a due table goes live first, so consecutive windows never overwrite each other
        ACTIVATE:
          if (!pending || !pending_due) begin
            state <= second_activation ? REPEAT : WINDOW;
          end else if (!rebuild_busy) begin
            active_bank <= !active_bank;
            generation <= generation == 8'd255 ? 8'd1 : 8'(increment(11'(generation)));
            pending <= 1'b0;
            lengths_due <= 1'b1;
            state <= second_activation ? REPEAT : WINDOW;
          end

        WINDOW:
          if (!histogram_open) begin
            histogram_open <= 1'b1;
            histogram_window <= event_number[31:8];
            state <= REPEAT;
          end else if (event_number[31:8] == histogram_window) begin
            state <= REPEAT;
          end else if (rebuild_start) begin
            counting_bank <= !counting_bank;
            pending <= 1'b1;
            pending_window <= histogram_window;
            histogram_window <= event_number[31:8];
            second_activation <= 1'b1;
            state <= ACTIVATE;
          end

        REPEAT: begin
          if (!since_lengths[4])
            since_lengths <= 5'(increment(11'(since_lengths)));
          if (since_lengths[4] || since_lengths[3:0] == 4'd15)
            lengths_due <= 1'b1;
          send_lengths <= lengths_due || since_lengths[4] || since_lengths[3:0] == 4'd15;
          coded <= '0;
          forwarded <= '0;
          record_index <= '0;
          record_chunk <= '0;
          length_symbol <= '0;
          header_word <= '0;
          stream_read <= '0;
          forward_half <= 1'b0;
          if (peaks_overflow) begin
            raw_reason <= RAW_PEAKS;
            payload_length <= 16'({clusters, 1'b1});
            state <= HEADER;
          end else begin
            raw_reason <= '0;
            state <= TRACKS;
          end
        end

        TRACKS:
          if (record_index == tracks) begin
            state <= send_lengths ? LENGTHS : CODE;
          end else if (record_chunk == 3'd5) begin
            record_chunk <= '0;
            record_index <= 5'(increment(11'(record_index)));
          end else begin
            record_chunk <= 3'(increment(11'(record_chunk)));
          end

        LENGTHS:
          if (length_symbol != 9'(SYMBOLS))
            length_symbol <= 9'(increment(11'(length_symbol)));
          else if (!length_pending)
            state <= CODE;

        CODE: begin
          if (symbol_valid && symbol_last)
            coded <= increment(coded);
          if (!pass_busy && !symbol_valid && !lookup_valid && !count_valid && !update_valid && !pass_start_delay)
            state <= FLUSH;
        end

        FLUSH: begin
          settle_wait <= '0;
          state <= SETTLE;
        end

        SETTLE:
          if (!source_valid && !source_flush && !packer_valid && !packer_flush && !packer_busy) begin
            settle_wait <= 2'(increment(11'(settle_wait)));
            if (settle_wait == 2'd2)
              state <= DECIDE;
          end

        DECIDE: begin
          stream_bits <= 16'({pack_words, pack_fill});
          forwarded <= unassigned;
          if (buffer_over) begin
            raw_reason <= RAW_BUFFER;
            payload_length <= 16'({clusters, 1'b1});
            state <= UNDO;
          end else if (size_over) begin
            raw_reason <= RAW_SIZE;
            payload_length <= 16'({clusters, 1'b1});
            state <= UNDO;
          end else begin
            payload_length <= 16'(coded_payload);
            state <= HEADER;
          end
        end

        UNDO:
          if (!pass_busy && !symbol_valid && !lookup_valid && !count_valid && !update_valid && !pass_start_delay)
            state <= HEADER;

        HEADER:
          if (queue_free) begin
            header_word <= 3'(increment(11'(header_word)));
            if (raw_reason != '0 && header_word == 3'd2)
              state <= RAW;
            else if (header_word == 3'd3)
              state <= STREAM;
          end

        STREAM: begin
          if (buffer_read)
            stream_read <= 9'(increment(11'(stream_read)));
          if (12'(stream_read) == stream_words && !buffer_pending)
            state <= forward ? FORWARD : DONE;
        end

        FORWARD, RAW: begin
          if (queue_push)
            forward_half <= !forward_half;
          if (!pass_busy && !pass_start_delay && !forward_half)
            state <= DONE;
        end

        DONE:
          if (queue_count == '0) begin
            if (!event_marker && raw_reason == '0 && send_lengths) begin
              lengths_due <= 1'b0;
              since_lengths <= '0;
            end
            done <= 1'b1;
            tracks_release <= !event_marker;
            window_taken <= 1'b0;
            state <= GAP;
          end

        GAP:
          state <= IDLE;

        default:
          state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      length_pending <= 1'b0;
    else
      length_pending <= state == LENGTHS && length_symbol != 9'(SYMBOLS);
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && event_valid && !event_marker && win_valid && !window_taken) begin
      peaks_found <= win_found;
      peaks_overflow <= win_overflow;
    end
    if (state == IDLE) begin
      event_number <= event_header[31:0];
      receiver_flags <= event_trailer[21:16];
      clusters <= event_count;
      tracks <= track_count;
      forward <= forward_unassigned;
      event_pad_window <= pad_window;
      event_time_window <= time_window;
    end
  end

endmodule
