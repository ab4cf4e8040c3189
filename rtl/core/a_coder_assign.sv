module a_coder_assign #(
  parameter int QUADRANT = 0
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             start,
  input  logic             raw,
  input  logic             select_assigned,
  input  logic [10:0]      first,
  input  logic [10:0]      count,
  input  logic [4:0]       tracks,
  input  logic [5:0]       pad_window,
  input  logic [6:0]       time_window,
  output logic             busy,

  output logic             read_valid,
  input  logic             read_ready,
  output logic [10:0]      read_address,
  input  logic             data_valid,
  input  logic [63:0]      data_word,

  output logic [5:0]       predict_row,
  output logic [1:0]       predict_group,
  input  logic [3:0][11:0] predict_pad,
  input  logic [3:0][13:0] predict_time,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [3:0]       out_track,
  output logic [5:0]       out_pad_symbol,
  output logic [5:0]       out_time_symbol,
  output logic [63:0]      out_word
);

  localparam int ROWS = 38;
  localparam int FIRST_ROW = ROWS * QUADRANT;
  localparam int DEPTH = 16;

  // key is the distance, saturated at 63, and 63 for a track that is not there; a key of 63 is
  // outside the largest pad window, so the order among such keys never matters
  typedef struct packed {
    logic [5:0]  key;
    logic [1:0]  lane;
  } entry_t;

  typedef struct packed {
    logic        negative;
    logic [13:0] predicted;
  } payload_t;

  typedef struct packed {
    logic [5:0]  key;
    logic [3:0]  track;
    logic        negative;
    logic [13:0] predicted;
  } candidate_t;

  // small compares and negations in plain logic, because a carry chain costs more cells at these widths
  function automatic logic not_greater(input logic [11:0] left, input logic [11:0] right);
    logic result;
    result = 1'b1;
    for (int i = 0; i < 12; i++)
      result = left[i] == right[i] ? result : right[i];
    return result;
  endfunction

  // left < right, or left == right when equal is set
  function automatic logic ordered(input logic [6:0] left, input logic [6:0] right, input logic equal);
    logic result;
    result = equal;
    for (int i = 0; i < 7; i++)
      result = left[i] == right[i] ? result : right[i];
    return result;
  endfunction

  function automatic logic [7:0] negate(input logic [7:0] value);
    logic below;
    below = 1'b0;
    for (int i = 0; i < 8; i++) begin
      negate[i] = value[i] ^ below;
      below = below || value[i];
    end
  endfunction

  function automatic logic [7:0] increment(input logic [7:0] value, input logic carry);
    logic ones;
    ones = carry;
    for (int i = 0; i < 8; i++) begin
      increment[i] = value[i] ^ ones;
      ones = ones && value[i];
    end
  endfunction

  // left operand holds the lower track numbers, so it wins a tie
  function automatic logic better(input logic [5:0] left, input logic [5:0] right);
    return not_greater(12'(left), 12'(right));
  endfunction

  function automatic entry_t [1:0] merge_entries(input entry_t [1:0] left, input entry_t [1:0] right);
    entry_t [1:0] result;
    if (better(left[0].key, right[0].key)) begin
      result[0] = left[0];
      result[1] = better(left[1].key, right[0].key) ? left[1] : right[0];
    end else begin
      result[0] = right[0];
      result[1] = better(left[0].key, right[1].key) ? left[0] : right[1];
    end
    return result;
  endfunction

  function automatic candidate_t [1:0] merge(input candidate_t [1:0] left, input candidate_t [1:0] right);
    candidate_t [1:0] result;
    if (better(left[0].key, right[0].key)) begin
      result[0] = left[0];
      result[1] = better(left[1].key, right[0].key) ? left[1] : right[0];
    end else begin
      result[0] = right[0];
      result[1] = better(left[0].key, right[1].key) ? left[0] : right[1];
    end
    return result;
  endfunction

  // pass registers
  logic        active;
  logic        raw_pass;
  logic        select;
  logic [10:0] base;
  logic [10:0] total;
  logic [10:0] issued;
  logic [15:0] track_enabled;
  logic [1:0]  last_beat;
  logic [5:0]  pad_limit;
  logic [6:0]  time_limit;
  logic [4:0]  credits;
  logic [1:0]  gap;
  logic        popped;

  assign busy = active;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      active <= 1'b0;
      issued <= '0;
    end else if (start) begin
      active <= 1'b1;
      issued <= '0;
    end else begin
      if (read_valid && read_ready)
        issued <= issued + 11'd1;
      if (active && issued == total && credits == '0)
        active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      raw_pass <= raw;
      select <= !raw && select_assigned;
      base <= first;
      total <= count;
      for (int k = 0; k < 16; k++)
        track_enabled[k] <= !raw && !not_greater(12'(tracks), 12'(k));
      last_beat <= raw ? 2'd0 : tracks > 5'd12 ? 2'd3 : tracks > 5'd8 ? 2'd2 : tracks > 5'd4 ? 2'd1 : 2'd0;
      pad_limit <= pad_window > 6'd62 ? 6'd62 : pad_window;
      time_limit <= time_window > 7'd125 ? 7'd125 : time_window;
    end
  end

  // a credit per cluster from its read until it leaves, so the record store never overflows
  // a cluster takes one table read per four tracks, and the gap holds the next read off until
  // those beats are done
  assign read_valid = active && issued != total && credits != 5'(DEPTH) && gap == 2'd0;
  assign read_address = base + issued;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      credits <= '0;
      gap <= '0;
    end else begin
      gap <= read_valid && read_ready ? last_beat : gap == 2'd0 ? 2'd0 : gap - 2'd1;
      credits <= credits + 5'(read_valid && read_ready) - 5'(popped);
    end
  end

  // row of the arriving cluster, held while its later groups of tracks are read
  logic [5:0] data_row;
  logic [5:0] held_row;
  logic       s1_valid;
  logic [1:0] s1_beat;

  assign data_row = 6'(data_word[63:56] - 8'(FIRST_ROW));
  assign predict_row = data_valid ? data_row : held_row;
  assign predict_group = data_valid ? 2'd0 : s1_beat + 2'd1;

  always_ff @(posedge clk) begin
    held_row <= predict_row;
  end

  // stage 1: pad residuals of four tracks
  logic [63:30] s1_word;  // the word's bits 29:0 are not used here
  logic        s1_point;
  logic [7:0]  s1_local;
  logic [11:0] s1_pad;
  logic [11:0] s1_pad_limit;

  assign s1_local = s1_word[63:56] - 8'(FIRST_ROW);
  assign s1_pad = s1_word[55:44];
  assign s1_pad_limit = {vote_tables::pad_count(FIRST_ROW + int'(s1_local[5:0])), 4'd0};
  assign s1_point = not_greater(12'(s1_local), 12'(ROWS - 1)) && not_greater(s1_pad, s1_pad_limit);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_beat <= '0;
    end else if (data_valid) begin
      s1_valid <= 1'b1;
      s1_beat <= '0;
    end else if (s1_valid && s1_beat != last_beat) begin
      s1_beat <= s1_beat + 2'd1;
    end else begin
      s1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid)
      s1_word <= data_word[63:30];
  end

  // the pad window is applied after the choice, because the two nearest inside it are the
  // two nearest overall with the farther ones dropped
  entry_t [3:0]      s2_entry;
  payload_t [3:0]    s2_payload;
  logic [13:0]       s2_time;
  logic              s2_valid;
  logic [1:0]        s2_beat;
  logic              s2_last;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    s2_beat <= s1_beat;
    s2_last <= s1_beat == last_beat;
    s2_time <= s1_word[43:30];
    for (int j = 0; j < 4; j++) begin
      automatic logic [12:0] residual = 13'(s1_pad) - 13'(predict_pad[j]);
      automatic logic far = residual[12] ? residual[12:6] != '1 || residual[5:0] == '0 : residual[12:6] != '0;
      automatic logic [5:0] magnitude = residual[12] ? 6'(negate(8'(residual[5:0]))) : residual[5:0];
      s2_entry[j].key <= far || !(s1_point && track_enabled[{s1_beat, 2'(j)}]) ? 6'd63 : magnitude;
      s2_entry[j].lane <= 2'(j);
      s2_payload[j].negative <= residual[12];
      s2_payload[j].predicted <= predict_time[j];
    end
  end

  // stage 2: the two nearest of four, one merge level per cycle
  entry_t [1:0] pair [2];

  always_comb
    for (int p = 0; p < 2; p++)
      pair[p] = better(s2_entry[2 * p].key, s2_entry[2 * p + 1].key) ? {s2_entry[2 * p + 1], s2_entry[2 * p]}
                                                                : {s2_entry[2 * p], s2_entry[2 * p + 1]};

  logic             pair_valid;
  logic [1:0]       pair_beat;
  logic             pair_last;
  logic [13:0]      pair_time;
  payload_t [3:0]   pair_payload;
  entry_t [1:0]     pair_best [2];
  logic             quad_valid;
  logic [1:0]       quad_beat;
  logic             quad_last;
  logic [13:0]      quad_time;
  payload_t [3:0]   quad_payload;
  entry_t [1:0]     quad_best;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pair_valid <= 1'b0;
      quad_valid <= 1'b0;
    end else begin
      pair_valid <= s2_valid;
      quad_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_beat <= s2_beat;
    pair_last <= s2_last;
    pair_time <= s2_time;
    pair_payload <= s2_payload;
    pair_best <= pair;
    quad_beat <= pair_beat;
    quad_last <= pair_last;
    quad_time <= pair_time;
    quad_payload <= pair_payload;
    quad_best <= merge_entries(pair_best[0], pair_best[1]);
  end

  logic             s3_valid;
  logic [1:0]       s3_beat;
  logic             s3_last;
  logic [13:0]      s3_time;
  entry_t [1:0]     s3_entry;
  payload_t [3:0]   s3_payload;
  candidate_t [1:0] s3_best;
  candidate_t [1:0] s3_held;
  candidate_t [1:0] s3_merged;
  candidate_t [1:0] s3_earlier;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      s3_valid <= 1'b0;
    else
      s3_valid <= quad_valid;
  end

  always_ff @(posedge clk) begin
    s3_beat <= quad_beat;
    s3_last <= quad_last;
    s3_time <= quad_time;
    s3_entry <= quad_best;
    s3_payload <= quad_payload;
    if (s3_valid && !s3_last)
      s3_held <= s3_beat == 2'd0 ? s3_best : s3_merged;
  end

  // stage 3: sign and predicted time of the two nearest only, then merged with the earlier groups
  // the held pair counts as out of the window in the first group
  always_comb
    for (int c = 0; c < 2; c++) begin
      s3_best[c] = {s3_entry[c].key, s3_beat, s3_entry[c].lane, s3_payload[s3_entry[c].lane]};
      s3_earlier[c] = s3_held[c];
      if (s3_beat == 2'd0)
        s3_earlier[c].key = '1;
    end

  assign s3_merged = merge(s3_earlier, s3_best);

  logic                    s4_valid;
  logic [13:0]             s4_time;
  candidate_t [1:0]        s4_candidate;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid && s3_last;
  end

  always_ff @(posedge clk) begin
    s4_time <= s3_time;
    s4_candidate <= s3_merged;
  end

  logic                    s5_valid;
  candidate_t [1:0]        s5_candidate;
  logic signed [14:0]      s5_time_residual [2];

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      s5_valid <= 1'b0;
    else
      s5_valid <= s4_valid;
  end

  always_ff @(posedge clk) begin
    s5_candidate <= s4_candidate;
    for (int c = 0; c < 2; c++)
      s5_time_residual[c] <= 15'(s4_time) - 15'(s4_candidate[c].predicted);
  end

  // stage 5: window checks and quantized residuals of both candidates
  // a symbol is only used inside both windows, where the low bits of the residuals are enough
  // pad symbol 32 + round(r / 2) from the magnitude m = |r|, time symbol 32 + round(t / 4)
  // a negative t is in the window when its complement, |t| - 1, is below the limit
  logic       in_window [2];
  logic [4:0] pad_half [2];
  logic [5:0] pad_symbol [2];
  logic [6:0] time_magnitude [2];
  logic [5:0] time_symbol [2];

  always_comb
    for (int c = 0; c < 2; c++) begin
      time_magnitude[c] = s5_time_residual[c][6:0] ^ {7{s5_time_residual[c][7]}};
      in_window[c] = not_greater(12'(s5_candidate[c].key), 12'(pad_limit)) &&
                     !raw_pass && (s5_time_residual[c][14:7] == '0 || s5_time_residual[c][14:7] == '1) &&
                     ordered(time_magnitude[c], time_limit, !s5_time_residual[c][7]);
      pad_half[c] = s5_candidate[c].key[5:1];
      if (s5_candidate[c].negative)
        pad_symbol[c] = {pad_half[c] == '0, 5'(negate(8'(pad_half[c])))};
      else
        pad_symbol[c] = {1'b1, 5'(increment(8'(pad_half[c]), s5_candidate[c].key[0]))};
      time_symbol[c] = 6'(increment(8'(s5_time_residual[c][7:2]), s5_time_residual[c][1])) ^ 6'b100000;
    end

  logic        s6_valid;
  logic [1:0]  s6_in_window;
  logic [3:0]  s6_track [2];
  logic [5:0]  s6_pad_symbol [2];
  logic [5:0]  s6_time_symbol [2];

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      s6_valid <= 1'b0;
    else
      s6_valid <= s5_valid;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      s6_in_window[c] <= in_window[c];
      s6_track[c] <= s5_candidate[c].track;
      s6_pad_symbol[c] <= pad_symbol[c];
      s6_time_symbol[c] <= time_symbol[c];
    end
  end

  // stage 6: first candidate inside the time window
  logic assigned;
  logic chosen;

  assign assigned = s6_in_window != '0;
  assign chosen = !s6_in_window[0];
  // record store in arrival order: the word takes its place as it arrives, so it needs no delay line,
  // and the choice follows at stage 6; a cluster that is not selected is let go at the head
  logic [63:0] words [DEPTH];
  logic [16:0] marks [DEPTH];
  logic [3:0]  arrival_pointer;
  logic [3:0]  mark_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  stored;
  logic [16:0] head;

  always_ff @(posedge clk) begin
    if (data_valid)
      words[arrival_pointer] <= data_word;
    if (s6_valid)
      marks[mark_pointer] <= {assigned == select, s6_track[chosen], s6_pad_symbol[chosen], s6_time_symbol[chosen]};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      arrival_pointer <= '0;
      mark_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (data_valid)
        arrival_pointer <= 4'(increment(8'(arrival_pointer), 1'b1));
      if (s6_valid)
        mark_pointer <= 4'(increment(8'(mark_pointer), 1'b1));
      if (popped)
        read_pointer <= 4'(increment(8'(read_pointer), 1'b1));
      stored <= stored + 5'(s6_valid) - 5'(popped);
    end
  end

  assign head = marks[read_pointer];
  assign out_valid = stored != '0 && head[16];
  assign popped = stored != '0 && (!head[16] || out_ready);
  assign {out_track, out_pad_symbol, out_time_symbol} = head[15:0];
  assign out_word = words[read_pointer];

endmodule
