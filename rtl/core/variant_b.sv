module variant_b #(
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
  output logic              event_done,

  output logic              read_valid,
  input  logic              read_ready,
  output logic [10:0]       read_address,
  input  logic              data_valid,
  input  logic [63:0]       data_word,

  input  logic              win_valid,
  output logic              win_release,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]       win_tag,
  input  logic [4:0]        win_found,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [4:0]        win_count,
  input  logic              win_overflow,
  input  logic [15:0][12:0] win_peaks,
  output logic [5:0]        window_row,
  output logic [3:0][5:0]   window_row_copy,
  input  logic [15:0][13:0] window_centers,
  input  logic [8:0]        window_half,
  input  logic [15:0]       window_mask,

  output logic              host_start,
  output logic [31:0]       host_event,
  input  logic [15:0][39:0] host_rects,
  input  logic [15:0]       host_generation,

  output logic              fragment_valid,
  input  logic              fragment_ready,
  output logic [31:0]       fragment_data,
  output logic              fragment_marker
);

  localparam int KEPT_DEPTH = 1024;
  localparam logic [7:0] FIRST_ROW = 8'(38 * QUADRANT);

  typedef enum logic [1:0] {
    IDLE,
    MARKER,
    PASS,
    CLOSE
  } state_t;

  state_t state;
  logic   take_event;
  logic   take_marker;
  logic   slot_valid;
  logic   load_slot;

  // The state reads IDLE while rst is high and the offers can stay up, so both takes are gated
  // with the reset to keep host_start low.
  assign take_marker = !rst && state == IDLE && event_valid && event_marker && !slot_valid;
  assign take_event = !rst && state == IDLE && event_valid && !event_marker && win_valid;

  // event taken for the pass
  logic [31:0]  event_number;
  logic [5:0]   receiver_flags;
  logic         overflow;
  logic [4:0]   peak_count;
  logic [6:0][31:0] peak_words;
  logic [10:0]  first;
  logic [10:0]  count;
  logic [207:0] peak_bits;
  logic [223:0] peak_list;
  logic [2:0]   list_words;
  logic [2:0]   list_size;

  // ceil(13 p / 32) words of peak list
  always_comb begin
    case (win_count)
      5'd0:                      list_size = 3'd0;
      5'd1, 5'd2:                list_size = 3'd1;
      5'd3, 5'd4:                list_size = 3'd2;
      5'd5, 5'd6, 5'd7:          list_size = 3'd3;
      5'd8, 5'd9:                list_size = 3'd4;
      5'd10, 5'd11, 5'd12:       list_size = 3'd5;
      5'd13, 5'd14:              list_size = 3'd6;
      default:                   list_size = 3'd7;
    endcase
  end

  always_comb begin
    for (int k = 0; k < 16; k++)
      peak_bits[207 - 13 * k -: 13] = 5'(k) < win_count ? win_peaks[k] : 13'd0;
  end

  assign peak_list = {peak_bits, 16'd0};

  // The fields follow the offer in every IDLE cycle and hold from the take on, so the take
  // decision does not reach the enables and resets of these 300 flip-flops.
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      event_number <= event_header[31:0];
      receiver_flags <= event_trailer[21:16];
      overflow <= win_overflow;
      peak_count <= win_count;
      list_words <= list_size;
      for (int i = 0; i < 7; i++)
        peak_words[i] <= peak_list[223 - 32 * i -: 32];
      first <= event_first;
      count <= event_count;
    end
  end

  assign host_start = take_event;
  assign host_event = event_header[31:0];

  // read side, reads only what the kept buffer can still take
  logic [10:0] issued;
  logic [10:0] outstanding;
  logic [10:0] kept_used;
  logic        room;
  logic        read_accept;
  logic        retire;
  logic        pass_end;

  assign room = 12'(kept_used) + 12'(outstanding) < 12'(KEPT_DEPTH);
  assign read_valid = state == PASS && issued != count && room;
  assign read_address = first + issued;
  assign read_accept = read_valid && read_ready;
  assign pass_end = state == PASS && issued == count && outstanding == 11'd0;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= IDLE;
      issued <= '0;
      outstanding <= '0;
      event_done <= 1'b0;
      win_release <= 1'b0;
    end else begin
      event_done <= take_marker || pass_end;
      win_release <= pass_end;
      outstanding <= outstanding + 11'(read_accept) - 11'(retire);
      if (read_accept)
        issued <= issued + 11'd1;

      case (state)
        IDLE:
          if (take_marker)
            state <= MARKER;
          else if (take_event) begin
            state <= PASS;
            issued <= '0;
          end
        MARKER:
          state <= IDLE;
        PASS:
          if (pass_end)
            state <= CLOSE;
        CLOSE:
          if (load_slot)
            state <= IDLE;
      endcase
    end
  end

  // check pipeline
  logic        valid_1, valid_2, valid_3, valid_4, valid_5;
  logic [63:0] word_1, word_2, word_3, word_4, word_5;
  logic        inside_3;
  logic        local_1, local_2;
  logic [15:0] host_hit_2, host_hit_3, host_hit_4;
  logic [15:0] window_hit_4;
  logic [15:0][14:0] offset_3;
  logic [8:0]  half_3;
  logic [15:0] mask_3;
  logic        keep_5;

  assign retire = valid_5;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
    end else begin
      valid_1 <= data_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
    end
  end

  // row of the quadrant, an outside row reads no window
  logic [7:0] local_row;
  logic       local_0;

  assign local_row = data_word[63:56] - FIRST_ROW;
  assign local_0 = local_row < 8'd38;

  always_ff @(posedge clk) begin
    word_1 <= data_word;
    local_1 <= local_0;
    if (data_valid)
      window_row <= local_0 ? local_row[5:0] : 6'd63;
  end

  // The window store reads its 192 distributed RAMs at this row, so each group of four slots gets
  // its own copy of the row register. The copies are kept, because synthesis would merge them.
  for (genvar g = 0; g < 4; g++) begin : g_row_copy
    (* keep *)
    always_ff @(posedge clk)
      if (data_valid)
        window_row_copy[g] <= local_0 ? local_row[5:0] : 6'd63;
  end

  // The host set of a new event settles three cycles after host_start, and the first cluster
  // reaches this stage four cycles after it at the earliest, so the pass needs no wait.
  logic [7:0]  row_1;
  logic [11:0] pad_1;

  assign row_1 = word_1[63:56];
  assign pad_1 = word_1[55:44];

  always_ff @(posedge clk) begin
    word_2 <= word_1;
    local_2 <= local_1;
  end

  for (genvar k = 0; k < 16; k++) begin : host
    logic [39:0] rect;

    assign rect = host_rects[k];

    always_ff @(posedge clk) begin
      host_hit_2[k] <= row_1 >= rect[39:32] && row_1 <= rect[31:24] && pad_1 >= rect[23:12] &&
                       pad_1 <= rect[11:0];
    end
  end

  // pad against window centres, which arrive now
  logic [11:0] pad_2;

  assign pad_2 = word_2[55:44];

  always_ff @(posedge clk) begin
    word_3 <= word_2;
    inside_3 <= local_2;
    host_hit_3 <= host_hit_2;
    half_3 <= window_half;
    mask_3 <= window_mask;
    for (int k = 0; k < 16; k++)
      offset_3[k] <= 15'({3'd0, pad_2}) - 15'(signed'(window_centers[k]));
  end

  always_ff @(posedge clk) begin
    word_4 <= word_3;
    host_hit_4 <= host_hit_3;
    for (int k = 0; k < 16; k++)
      window_hit_4[k] <= inside_3 && mask_3[k] && $signed(offset_3[k]) <= $signed({6'd0, half_3}) &&
                         $signed(offset_3[k]) >= -$signed({6'd0, half_3});
  end

  always_ff @(posedge clk) begin
    word_5 <= word_4;
    keep_5 <= overflow || |window_hit_4 || |host_hit_4;
  end

  // kept clusters, a FIFO shared by the fragment in output and the event in the pass
  logic [9:0]  kept_write;
  logic [9:0]  kept_read;
  logic [10:0] kept_count;
  logic        kept_push;
  logic        kept_fetch;
  logic [63:0] kept_word;
  logic [63:0] unused_kept_read;

  assign kept_push = valid_5 && keep_5;

  ram_dp #(
    .WIDTH(64),
    .DEPTH(KEPT_DEPTH)
  ) kept (
    .clk          (clk),
    .enable_a     (kept_push),
    .write_a      (1'b1),
    .address_a    (kept_write),
    .write_data_a (word_5),
    .read_data_a  (unused_kept_read),
    .enable_b     (kept_fetch),
    .write_b      (1'b0),
    .address_b    (kept_read),
    .write_data_b ('0),
    .read_data_b  (kept_word)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      kept_write <= '0;
      kept_read <= '0;
      kept_used <= '0;
    end else begin
      if (kept_push)
        kept_write <= kept_write + 10'd1;
      if (kept_fetch)
        kept_read <= kept_read + 10'd1;
      kept_used <= kept_used + 11'(kept_push) - 11'(kept_fetch);
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE)
      kept_count <= '0;
    else if (kept_push)
      kept_count <= kept_count + 11'd1;
  end

  // fragment header of the finished pass
  logic [15:0] length;
  logic [31:0] word0;
  logic [31:0] payload0;

  assign length = 16'd1 + 16'(list_words) + {4'd0, kept_count, 1'b0};
  assign word0 = {overflow ? 4'd3 : 4'd2, 2'(QUADRANT), 3'd0, receiver_flags, overflow, length};
  assign payload0 = {host_generation, peak_count, kept_count};

  // output slot, one fragment or marker at a time
  logic             slot_marker;
  logic [9:0][31:0] slot_words;
  logic [3:0]       slot_last;
  logic [10:0]      slot_clusters;
  logic [10:0]      slot_fetches;
  logic [3:0]       head_index;
  logic             in_body;
  logic             body_valid;
  logic             body_low;
  logic [63:0]      body_word;
  logic             fetched;
  logic             load_body;
  logic             transfer;
  logic             last_transfer;

  // An empty event reaches CLOSE two cycles after host_start, before its host set and generation
  // have settled. The slot load waits for them. No later swap can reach this quadrant before the
  // load, because the next event is taken only after it.
  localparam int HOST_LATENCY = 3;

  logic [HOST_LATENCY-2:0] host_settling;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      host_settling <= '0;
    else
      host_settling <= {host_settling[HOST_LATENCY-3:0], take_event};
  end

  assign load_slot = state == CLOSE && !slot_valid && host_settling == '0;
  assign transfer = fragment_valid && fragment_ready;
  assign last_transfer = transfer && (slot_marker ||
                         (!in_body && head_index == slot_last && slot_clusters == 11'd0) ||
                         (in_body && body_low && slot_clusters == 11'd1));

  // body words come from a one-entry prefetch behind the block RAM output
  assign load_body = fetched && (!body_valid || (in_body && body_low && transfer));
  assign kept_fetch = slot_valid && !slot_marker && slot_fetches != 11'd0 && (!fetched || load_body);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      slot_valid <= 1'b0;
      slot_marker <= 1'b0;
      slot_clusters <= '0;
      slot_fetches <= '0;
      head_index <= '0;
      in_body <= 1'b0;
      body_valid <= 1'b0;
      body_low <= 1'b0;
      fetched <= 1'b0;
    end else begin
      if (take_marker) begin
        slot_valid <= 1'b1;
        slot_marker <= 1'b1;
        slot_clusters <= '0;
        slot_fetches <= '0;
      end else if (load_slot) begin
        slot_valid <= 1'b1;
        slot_marker <= 1'b0;
        slot_clusters <= kept_count;
        slot_fetches <= kept_count;
        head_index <= '0;
        in_body <= 1'b0;
      end else if (last_transfer) begin
        slot_valid <= 1'b0;
      end else if (transfer) begin
        if (!in_body) begin
          head_index <= head_index + 4'd1;
          if (head_index == slot_last)
            in_body <= 1'b1;
        end else if (body_low) begin
          slot_clusters <= slot_clusters - 11'd1;
        end
      end

      if (kept_fetch) begin
        slot_fetches <= slot_fetches - 11'd1;
        fetched <= 1'b1;
      end else if (load_body) begin
        fetched <= 1'b0;
      end

      if (load_body) begin
        body_valid <= 1'b1;
        body_low <= 1'b0;
      end else if (in_body && transfer) begin
        if (body_low)
          body_valid <= 1'b0;
        body_low <= !body_low;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_slot) begin
      slot_words <= {peak_words, payload0, event_number, word0};
      slot_last <= 4'd2 + 4'(list_words);
    end
    if (load_body)
      body_word <= kept_word;
  end

  always_comb begin
    fragment_valid = 1'b0;
    fragment_data = '0;
    if (slot_valid) begin
      if (slot_marker) begin
        fragment_valid = 1'b1;
      end else if (!in_body) begin
        fragment_valid = 1'b1;
        fragment_data = slot_words[head_index];
      end else begin
        fragment_valid = body_valid;
        fragment_data = body_low ? body_word[31:0] : body_word[63:32];
      end
    end
  end

  assign fragment_marker = slot_valid && slot_marker;

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (take_event && win_tag != event_header[31:0])
      $error("variant_b: window tag %0d for event %0d", win_tag, event_header[31:0]);
    if (kept_fetch && kept_used == 11'd0)
      $error("variant_b: kept buffer read while empty");
    if (data_valid && !(state == PASS))
      $error("variant_b: hit-list data outside the pass");
  end
`endif

endmodule
