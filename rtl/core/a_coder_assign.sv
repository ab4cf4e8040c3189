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
  output logic             predict_half,
  input  logic [7:0][11:0] predict_pad,
  input  logic [7:0][13:0] predict_time,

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

  // key is the distance with an invalid flag above it
  typedef struct packed {
    logic [6:0]  key;
    logic [3:0]  track;
    logic        negative;
    logic [13:0] predicted;
  } candidate_t;

  // left operand holds the lower track numbers, so it wins a tie
  function automatic logic better(input logic [6:0] left, input logic [6:0] right);
    return !left[6] && left <= right;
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
  logic [4:0]  track_limit;
  logic        two_beats;
  logic [5:0]  pad_limit;
  logic [6:0]  time_limit;
  logic [4:0]  credits;
  logic        accepted;
  logic        pushed;
  logic        dropped;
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
      track_limit <= raw ? 5'd0 : tracks;
      two_beats <= !raw && tracks > 5'd8;
      pad_limit <= pad_window > 6'd62 ? 6'd62 : pad_window;
      time_limit <= time_window > 7'd125 ? 7'd125 : time_window;
    end
  end

  // a credit per cluster from its read until it leaves, so the record store never overflows
  assign read_valid = active && issued != total && credits != 5'(DEPTH) && !(two_beats && accepted);
  assign read_address = base + issued;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      credits <= '0;
      accepted <= 1'b0;
    end else begin
      accepted <= read_valid && read_ready;
      credits <= credits + 5'(read_valid && read_ready) - 5'(dropped) - 5'(popped);
    end
  end

  // row of the arriving cluster, held while its second half is read
  logic [5:0] data_row;
  logic [5:0] held_row;
  logic       s1_valid;
  logic       s1_half;

  assign data_row = 6'(data_word[63:56] - 8'(FIRST_ROW));
  assign predict_row = data_valid ? data_row : held_row;
  assign predict_half = data_valid ? 1'b0 : s1_valid && !s1_half;

  always_ff @(posedge clk) begin
    held_row <= predict_row;
  end

  // stage 1: pad residuals of eight tracks
  logic [63:0] s1_word;
  logic        s1_point;
  logic [7:0]  s1_local;
  logic [11:0] s1_pad;
  logic [11:0] s1_pad_limit;

  assign s1_local = s1_word[63:56] - 8'(FIRST_ROW);
  assign s1_pad = s1_word[55:44];
  assign s1_pad_limit = {vote_tables::pad_count(FIRST_ROW + int'(s1_local[5:0])), 4'd0};
  assign s1_point = s1_local < 8'(ROWS) && s1_pad <= s1_pad_limit;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_half <= 1'b0;
    end else if (data_valid) begin
      s1_valid <= 1'b1;
      s1_half <= 1'b0;
    end else if (s1_valid && two_beats && !s1_half) begin
      s1_half <= 1'b1;
    end else begin
      s1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid)
      s1_word <= data_word;
  end

  candidate_t [7:0] s2_entry;
  logic        s2_valid;
  logic        s2_half;
  logic        s2_last;
  logic [63:0] s2_word;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    s2_half <= s1_half;
    s2_last <= !two_beats || s1_half;
    s2_word <= s1_word;
    for (int j = 0; j < 8; j++) begin
      automatic logic [3:0] track = {s1_half, 3'(j)};
      automatic logic signed [12:0] residual = 13'(s1_pad) - 13'(predict_pad[j]);
      automatic logic [12:0] magnitude = residual < 0 ? 13'(-residual) : 13'(residual);
      s2_entry[j].key <= {!(s1_point && 5'(track) < track_limit && magnitude <= 13'(pad_limit)), magnitude[5:0]};
      s2_entry[j].track <= track;
      s2_entry[j].negative <= residual < 0;
      s2_entry[j].predicted <= predict_time[j];
    end
  end

  // stage 2: the two nearest of eight, one merge level per cycle
  candidate_t [1:0] pair [4];
  candidate_t [1:0] eight;

  always_comb
    for (int p = 0; p < 4; p++)
      pair[p] = better(s2_entry[2 * p].key, s2_entry[2 * p + 1].key) ? {s2_entry[2 * p + 1], s2_entry[2 * p]}
                                                                : {s2_entry[2 * p], s2_entry[2 * p + 1]};

  logic             pair_valid;
  logic             pair_half;
  logic             pair_last;
  logic [63:0]      pair_word;
  candidate_t [1:0] pair_best [4];
  logic             quad_valid;
  logic             quad_half;
  logic             quad_last;
  logic [63:0]      quad_word;
  candidate_t [1:0] quad_best [2];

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
    pair_half <= s2_half;
    pair_last <= s2_last;
    pair_word <= s2_word;
    pair_best <= pair;
    quad_half <= pair_half;
    quad_last <= pair_last;
    quad_word <= pair_word;
    quad_best[0] <= merge(pair_best[0], pair_best[1]);
    quad_best[1] <= merge(pair_best[2], pair_best[3]);
  end

  assign eight = merge(quad_best[0], quad_best[1]);

  logic             s3_valid;
  logic             s3_half;
  logic             s3_last;
  logic [63:0]      s3_word;
  candidate_t [1:0] s3_best;
  candidate_t [1:0] s3_held;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      s3_valid <= 1'b0;
    else
      s3_valid <= quad_valid;
  end

  always_ff @(posedge clk) begin
    s3_half <= quad_half;
    s3_last <= quad_last;
    s3_word <= quad_word;
    s3_best <= eight;
    if (s3_valid && !s3_last)
      s3_held <= s3_best;
  end

  // stage 3: both halves together, then the time residuals
  candidate_t [1:0] s3_merged;

  assign s3_merged = s3_half ? merge(s3_held, s3_best) : s3_best;

  logic                    s4_valid;
  logic [63:0]             s4_word;
  candidate_t [1:0]        s4_candidate;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      s4_valid <= 1'b0;
    else
      s4_valid <= s3_valid && s3_last;
  end

  always_ff @(posedge clk) begin
    s4_word <= s3_word;
    s4_candidate <= s3_merged;
  end

  logic                    s5_valid;
  logic [63:0]             s5_word;
  candidate_t [1:0]        s5_candidate;
  logic signed [14:0]      s5_time_residual [2];

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      s5_valid <= 1'b0;
    else
      s5_valid <= s4_valid;
  end

  always_ff @(posedge clk) begin
    s5_word <= s4_word;
    s5_candidate <= s4_candidate;
    for (int c = 0; c < 2; c++)
      s5_time_residual[c] <= 15'(s4_word[43:30]) - 15'(s4_candidate[c].predicted);
  end

  // stage 5: window checks and quantized residuals of both candidates
  logic               in_window [2];
  logic signed [6:0]  pad_residual [2];
  logic signed [6:0]  pad_rounded [2];
  logic signed [14:0] time_rounded [2];

  always_comb
    for (int c = 0; c < 2; c++) begin
      in_window[c] = !s5_candidate[c].key[6] && !raw_pass &&
                     (s5_time_residual[c] < 0 ? -s5_time_residual[c] : s5_time_residual[c]) <= 15'(time_limit);
      pad_residual[c] = s5_candidate[c].negative ? -7'(s5_candidate[c].key[5:0]) : 7'(s5_candidate[c].key[5:0]);
      pad_rounded[c] = (pad_residual[c] + 7'sd1) >>> 1;
      time_rounded[c] = (s5_time_residual[c] + 15'sd2) >>> 2;
    end

  logic        s6_valid;
  logic [63:0] s6_word;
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
    s6_word <= s5_word;
    for (int c = 0; c < 2; c++) begin
      s6_in_window[c] <= in_window[c];
      s6_track[c] <= s5_candidate[c].track;
      s6_pad_symbol[c] <= 6'(pad_rounded[c] + 7'sd32);
      s6_time_symbol[c] <= 6'(time_rounded[c] + 15'sd32);
    end
  end

  // stage 6: first candidate inside the time window
  logic assigned;
  logic chosen;

  assign assigned = s6_in_window != '0;
  assign chosen = !s6_in_window[0];
  assign pushed = s6_valid && assigned == select;
  assign dropped = s6_valid && assigned != select;

  // record store
  logic [79:0] records [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [4:0]  stored;
  logic [79:0] head;

  always_ff @(posedge clk) begin
    if (pushed)
      records[write_pointer] <= {s6_track[chosen], s6_pad_symbol[chosen], s6_time_symbol[chosen], s6_word};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (pushed)
        write_pointer <= write_pointer + 4'd1;
      if (popped)
        read_pointer <= read_pointer + 4'd1;
      stored <= stored + 5'(pushed) - 5'(popped);
    end
  end

  assign popped = out_valid && out_ready;
  assign out_valid = stored != '0;
  assign head = records[read_pointer];
  assign {out_track, out_pad_symbol, out_time_symbol, out_word} = head;

endmodule
