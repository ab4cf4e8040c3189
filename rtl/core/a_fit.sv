module a_fit #(
  parameter int QUADRANT = 0
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              start,
  output logic              idle,
  input  logic [10:0]       event_first,
  input  logic [10:0]       event_count,
  input  logic [4:0]        win_count,
  input  logic              win_overflow,
  input  logic [15:0][12:0] win_peaks,
  output logic              win_release,

  output logic              read_valid,
  input  logic              read_ready,
  output logic [10:0]       read_address,
  input  logic              data_valid,
  input  logic [63:0]       data_word,

  output logic [5:0]        window_row,
  input  logic [15:0][13:0] window_centers,
  input  logic [8:0]        window_half,
  input  logic [15:0]       window_mask,

  input  logic [5:0]        pad_window,
  input  logic [5:0]        pick_window,
  input  logic [13:0]       time_trim,
  input  logic [13:0]       time_trim_fine,

  output logic              tracks_valid,
  input  logic              tracks_release,
  output logic [4:0]        track_count,
  output logic [15:0][82:0] track_records,
  input  logic [5:0]        predict_row,
  input  logic              predict_half,
  output logic [7:0][11:0]  predict_pad,
  output logic [7:0][13:0]  predict_time
);

  localparam int ROWS = 38;
  localparam int FIRST_ROW = ROWS * QUADRANT;
  localparam int MIDDLE_ROW = FIRST_ROW + ROWS / 2;
  localparam logic [16:0] U_CENTER = {1'b0, vote_tables::row_scale(MIDDLE_ROW)};
  localparam logic signed [18:0] LENGTH_CENTER = 19'(a_tables::radius_q4(MIDDLE_ROW));

  typedef enum logic [2:0] {
    IDLE,
    SELECT,
    SOLVE,
    PREDICT,
    PICKS,
    TIME_FIT,
    TIMES,
    READY
  } phase_t;

  phase_t phase;

  // event and registers, sampled at start
  logic [10:0]       first;
  logic [10:0]       count;
  logic [4:0]        tracks;
  logic              two_halves;
  logic [5:0]        pad_limit;
  logic [5:0]        pick_limit;
  logic [13:0]       trim [2];

  // track parameters
  logic [12:0]        peak [16];
  logic signed [17:0] slope_uv [16];
  logic signed [17:0] offset_uv [16];
  logic signed [17:0] slope_time [16];
  logic signed [15:0] time_center [16];
  logic [35:0]        line_memory [16];
  logic [33:0]        time_memory [16];
  logic [15:0]        time_written;
  logic [35:0]        line_read;
  logic [33:0]        time_read;

  assign idle = phase == IDLE;
  assign tracks_valid = phase == READY;
  assign track_count = tracks;

  always_comb begin
    for (int k = 0; k < 16; k++)
      track_records[k] = {peak[k], slope_uv[k], offset_uv[k], slope_time[k], time_center[k]};
  end

  function automatic logic [3:0] lowest(input logic [15:0] mask);
    for (int k = 0; k < 16; k++)
      if (mask[k])
        return 4'(k);
    return 4'd0;
  endfunction

  // clamps take 21 bits, which holds every sum they see
  function automatic logic signed [16:0] clamp17(input logic signed [20:0] value);
    if (value > 21'sd65535)
      return 17'sd65535;
    if (value < -21'sd65536)
      return -17'sd65536;
    return value[16:0];
  endfunction

  function automatic logic signed [17:0] clamp18(input logic signed [20:0] value);
    if (value > 21'sd131071)
      return 18'sd131071;
    if (value < -21'sd131072)
      return -18'sd131072;
    return value[17:0];
  endfunction

  function automatic logic [13:0] clamp_time(input logic signed [20:0] value);
    if (value > 21'sd16383)
      return 14'd16383;
    if (value < 0)
      return '0;
    return value[13:0];
  endfunction

  // hit-list reads for both passes
  logic        reader_start;
  logic        reader_valid;
  logic        reader_ready;
  logic [63:0] reader_word;
  logic [10:0] taken;

  a_fit_reader reader (
    .clk          (clk),
    .rst          (rst),
    .start        (reader_start),
    .first        (phase == IDLE ? event_first : first),
    .count        (phase == IDLE ? event_count : count),
    .read_valid   (read_valid),
    .read_ready   (read_ready),
    .read_address (read_address),
    .data_valid   (data_valid),
    .data_word    (data_word),
    .out_valid    (reader_valid),
    .out_ready    (reader_ready),
    .out_word     (reader_word)
  );

  // cluster fields and the row constants of its row
  // verilator lint_off UNUSEDSIGNAL
  logic [29:0] word_charges;
  // verilator lint_on UNUSEDSIGNAL
  logic [7:0]  word_row;
  logic [11:0] word_pad;
  logic [13:0] word_time;
  logic        word_inside;
  logic [5:0]  word_local;
  logic [7:0]  word_pads;

  always_comb begin
    word_row = reader_word[63:56];
    word_pad = reader_word[55:44];
    word_time = reader_word[43:30];
    word_charges = reader_word[29:0];
    word_inside = int'(word_row) >= FIRST_ROW && int'(word_row) < FIRST_ROW + ROWS;
    word_local = 6'(word_row - 8'(FIRST_ROW));
    word_pads = vote_tables::pad_count(FIRST_ROW + int'(word_local));
  end

  // shared multipliers, each phase owns its operands
  logic signed [17:0] mul_a [10];
  logic signed [17:0] mul_b [10];
  logic signed [35:0] mul_p [10];
  logic               mul_enable;

  always_ff @(posedge clk) begin
    if (mul_enable)
      for (int i = 0; i < 10; i++)
        mul_p[i] <= mul_a[i] * mul_b[i];
  end

  // pass 1, conformal points and sums

  logic select_advance;
  logic select_start;
  logic select_done;

  logic [9:1]         s_valid;
  logic [5:0]         s_local [1:9];
  logic [11:0]        s_pad [1:9];
  logic signed [12:0] s1_offset;
  logic [12:0]        s1_gain;
  logic [15:0]        s_scale [1:5];
  logic signed [16:0] s_tangent [3:6];
  logic signed [16:0] s4_square;
  logic [16:0]        s5_cosine;
  logic signed [17:0] s7_u;
  logic signed [17:0] s_du [8:9];
  logic signed [17:0] s_v [8:9];


  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      s_valid <= '0;
    else if (select_start)
      s_valid <= '0;
    else if (phase == SELECT && select_advance)
      s_valid <= {s_valid[8:1], reader_valid};
  end

  always_ff @(posedge clk) begin
    if (phase == SELECT && select_advance) begin
      s_local[1] <= word_local;
      s_pad[1] <= word_pad;
      s1_offset <= 13'(signed'({1'b0, word_pad})) - 13'(signed'({1'b0, word_pads, 3'd0}));
      s1_gain <= vote_tables::row_gain(FIRST_ROW + int'(word_local));
      s_scale[1] <= vote_tables::row_scale(FIRST_ROW + int'(word_local));
      for (int i = 2; i <= 9; i++) begin
        s_local[i] <= s_local[i - 1];
        s_pad[i] <= s_pad[i - 1];
      end
      for (int i = 2; i <= 5; i++)
        s_scale[i] <= s_scale[i - 1];
      s_tangent[3] <= 17'(mul_p[0] >>> 8);
      s_tangent[4] <= s_tangent[3];
      s_tangent[5] <= s_tangent[4];
      s_tangent[6] <= s_tangent[5];
      s4_square <= 17'(mul_p[1] >>> 16);
      s5_cosine <= 17'(32'sd65536 - 32'(s4_square) + 32'(mul_p[2] >>> 16));
      s7_u <= 18'(mul_p[3] >>> 16);
      s_du[8] <= s7_u - 18'(signed'(U_CENTER));
      s_v[8] <= 18'(mul_p[4] >>> 16);
      s_du[9] <= s_du[8];
      s_v[9] <= s_v[8];
    end
  end

  // outside the quadrant or beyond the row's last pad the cluster takes part in nothing
  logic [9:1] s_point;

  always_ff @(posedge clk) begin
    if (phase == SELECT && select_advance) begin
      s_point[1] <= reader_valid && word_inside && {1'b0, word_pad} <= {1'b0, word_pads, 4'd0};
      s_point[9:2] <= s_point[8:1];
    end
  end

  // windows of the row, read one cycle ahead of the compare
  logic       compare_half;
  logic       compare_done;
  logic [7:0] in_window;

  assign window_row = select_advance ? s_local[8] : s_local[9];
  assign compare_done = !s_valid[9] || compare_half || !two_halves;

  // the half width is below 512, so only a distance within -512..511 needs its magnitude
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic signed [14:0] distance;
      logic signed [9:0]  near;
      logic [9:0]         magnitude;
      distance = 15'(signed'({1'b0, s_pad[9]})) - 15'(signed'(window_centers[{compare_half, 3'(j)}]));
      near = distance[9:0];
      magnitude = near < 0 ? 10'(-near) : 10'(near);
      in_window[j] = s_point[9] && window_mask[{compare_half, 3'(j)}] && distance[14:9] == {6{distance[9]}} &&
                     magnitude <= 10'(window_half);
    end
  end

  // one sum update per cycle, lowest track first
  logic               update_valid;
  logic [15:0]        update_mask;
  logic [7:0]         low_in_window;
  logic signed [17:0] update_du;
  logic signed [17:0] update_v;
  logic signed [35:0] update_uu;
  logic signed [35:0] update_uv;
  logic               update_free;
  logic [3:0]         update_track;

  logic [142:0] sums [16];
  logic [15:0]  fresh;
  logic [3:0]   sums_address;
  logic [142:0] sums_read;

  assign update_track = lowest(update_mask);
  assign update_free = !update_valid || (update_mask & (update_mask - 16'd1)) == 16'd0;
  assign select_advance = compare_done && update_free;
  assign sums_read = fresh[sums_address] ? '0 : sums[sums_address];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      update_valid <= 1'b0;
      compare_half <= 1'b0;
    end else if (select_start) begin
      update_valid <= 1'b0;
      compare_half <= 1'b0;
    end else if (phase == SELECT) begin
      if (select_advance)
        update_valid <= s_valid[9];
      else if (update_free)
        update_valid <= 1'b0;
      if (select_advance)
        compare_half <= 1'b0;
      else if (s_valid[9] && two_halves)
        compare_half <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == SELECT && s_valid[9] && !compare_half)
      low_in_window <= in_window;
    if (phase == SELECT && select_advance) begin
      update_mask <= two_halves ? {in_window, low_in_window} : {8'd0, in_window};
      update_du <= s_du[9];
      update_v <= s_v[9];
      update_uu <= mul_p[5];
      update_uv <= mul_p[6];
    end else if (update_mask != 16'd0) begin
      update_mask <= update_mask & (update_mask - 16'd1);
    end
  end

  // the add runs one cycle behind the track choice, a repeated track still reads the new sum
  logic               update_issue;
  logic               add_valid;
  logic [3:0]         add_track;
  logic signed [17:0] add_du;
  logic signed [17:0] add_v;
  logic signed [35:0] add_uu;
  logic signed [35:0] add_uv;
  logic               update_write;

  assign update_issue = phase == SELECT && update_valid && update_mask != 16'd0;
  assign update_write = phase == SELECT && add_valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      add_valid <= 1'b0;
    else
      add_valid <= update_issue;
  end

  always_ff @(posedge clk) begin
    add_track <= update_track;
    add_du <= update_du;
    add_v <= update_v;
    add_uu <= update_uu;
    add_uv <= update_uv;
    if (update_write) begin
      sums[sums_address] <= {
        sums_read[142:132] + 11'd1,
        sums_read[131:106] + 26'(add_du),
        sums_read[105:80] + 26'(add_v),
        sums_read[79:40] + 40'(add_uu),
        sums_read[39:0] + 40'(add_uv)
      };
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      fresh <= '1;
    else if (select_start)
      fresh <= '1;
    else if (update_write)
      fresh[sums_address] <= 1'b0;
  end

  assign select_done = taken == count && s_valid == '0 && !update_valid && !add_valid;

  // conformal solve and time solves share one solver

  logic               solve_start;
  logic               solve_line;
  logic [10:0]        solve_count;
  logic signed [25:0] solve_x;
  logic signed [25:0] solve_y;
  logic [39:0]        solve_xx;
  logic signed [39:0] solve_xy;
  logic               solve_busy;
  logic               solve_done;
  logic               solve_update;
  logic signed [17:0] solve_slope;
  logic signed [17:0] solve_offset;
  logic [3:0]         solve_track;
  logic [3:0]         solve_peak_track;

  a_fit_solve #(
    .U_CENTER (U_CENTER)
  ) solver (
    .clk             (clk),
    .rst             (rst),
    .start           (solve_start),
    .time_line       (solve_line),
    .count           (solve_count),
    .sum_x           (solve_x),
    .sum_y           (solve_y),
    .sum_xx          (solve_xx),
    .sum_xy          (solve_xy),
    .fallback_slope  (a_tables::fallback_slope(int'(peak[solve_peak_track][12:7]))),
    .fallback_offset (a_tables::fallback_offset(int'(peak[solve_peak_track][6:0]))),
    .busy            (solve_busy),
    .done            (solve_done),
    .update          (solve_update),
    .slope           (solve_slope),
    .offset          (solve_offset)
  );

  logic [4:0] conformal_track;
  logic       conformal_wait;

  assign sums_address = phase == SELECT ? add_track : conformal_track[3:0];
  assign solve_peak_track = conformal_track[3:0];

  // prediction table and its read port

  logic [23:0]  table_write;
  logic [7:0]   table_write_address;
  logic [215:0] table_write_data;
  logic [7:0]   table_read_address;
  logic [215:0] table_read_data;

  // a lane holds three 9-bit bytes (pad 8:0, then pad 11:9 with time 5:0, then time 13:6), so the
  // final times rewrite the last two bytes and need only pad 11:9
  // no read meets a write of the same word, so the read-first bypass is left out
  (* ram_style = "block", no_rw_check *)
  logic [215:0] table_memory [256];

  // the prediction's row constants sit in words whose row field (48..63) no row of the quadrant uses
  typedef logic [52:0] row_constants_t [ROWS];

  function automatic row_constants_t row_constants();
    for (int row = 0; row < ROWS; row++)
      row_constants[row] = {vote_tables::pad_count(FIRST_ROW + row), a_tables::radius_q4(FIRST_ROW + row),
                            a_tables::pad_scale(FIRST_ROW + row), a_tables::inverse_a(FIRST_ROW + row)};
  endfunction

  function automatic logic [7:0] constants_address(input logic [5:0] row);
    return {row[5], 2'b11, row[3:0], row[4]};
  endfunction

  // the table functions go through a parameter because yosys evaluates them to zero in an initial block
  localparam row_constants_t ROW_CONSTANTS = row_constants();

  initial begin
    for (int row = 0; row < ROWS; row++)
      table_memory[constants_address(6'(row))] = 216'(ROW_CONSTANTS[row]);
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 24; b++)
      if (table_write[b])
        table_memory[table_write_address][9 * b +: 9] <= table_write_data[9 * b +: 9];
    table_read_data <= table_memory[table_read_address];
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      predict_pad[j] = table_read_data[27 * j +: 12];
      predict_time[j] = table_read_data[27 * j + 12 +: 14];
    end
  end

  // picks of every track and row, count in 21:20, distance in 19:14, time in 13:0
  logic        picks_read;
  logic [9:0]  picks_read_address;
  logic [21:0] picks_read_data;
  logic        picks_write;
  logic [9:0]  picks_write_address;
  logic [21:0] picks_write_data;
  logic [21:0] picks_unused;

  ram_dp #(
    .WIDTH (22),
    .DEPTH (1024)
  ) picks (
    .clk          (clk),
    .enable_a     (picks_read),
    .write_a      (1'b0),
    .address_a    (picks_read_address),
    .write_data_a ('0),
    .read_data_a  (picks_read_data),
    .enable_b     (picks_write),
    .write_b      (1'b1),
    .address_b    (picks_write_address),
    .write_data_b (picks_write_data),
    .read_data_b  (picks_unused)
  );

  // fine prediction, row by row over the tracks

  logic [5:0] predict_issue_row;
  logic [4:0] predict_issue_track;
  logic [4:0] predict_tracks;
  logic       predict_issuing;
  logic       predict_issue;

  assign predict_tracks = tracks == 5'd1 ? 5'd2 : tracks == 5'd9 ? 5'd10 : tracks;
  assign predict_issue = phase == PREDICT && predict_issuing;

  logic [15:1]        q_valid;
  logic [5:0]         q_row [1:15];
  logic [3:0]         q_track [1:15];
  logic signed [17:0] q_slope [1:3];
  logic signed [17:0] q_offset;
  logic [15:0]        q_inverse;
  logic [12:0]        q_scale [1:13];
  logic [15:0]        q_radius [1:14];
  logic [7:0]         q_pads [1:14];
  logic signed [17:0] q_e [3:11];
  logic signed [18:0] q_sum [4:12];
  logic signed [16:0] q_t0;
  logic signed [16:0] q_t1;
  logic signed [16:0] q_t2;
  logic signed [16:0] q_t3;
  logic [18:0]        q_e2 [5:12];
  logic [16:0]        q_s3;
  logic [17:0]        q_factor;
  logic [11:0]        q_pad;
  logic signed [17:0] q_length;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      q_valid <= '0;
    else
      q_valid <= {q_valid[14:1], predict_issue};
  end

  always_ff @(posedge clk) begin
    q_row[1] <= predict_issue_row;
    q_track[1] <= predict_issue_track[3:0];
    q_slope[1] <= line_read[35:18];
    q_offset <= line_read[17:0];
    q_inverse <= table_read_data[15:0];
    q_scale[1] <= table_read_data[28:16];
    q_radius[1] <= table_read_data[44:29];
    q_pads[1] <= table_read_data[52:45];
    for (int i = 2; i <= 15; i++) begin
      q_row[i] <= q_row[i - 1];
      q_track[i] <= q_track[i - 1];
    end
    for (int i = 2; i <= 3; i++)
      q_slope[i] <= q_slope[i - 1];
    for (int i = 2; i <= 13; i++)
      q_scale[i] <= q_scale[i - 1];
    for (int i = 2; i <= 14; i++) begin
      q_radius[i] <= q_radius[i - 1];
      q_pads[i] <= q_pads[i - 1];
    end

    // e = K 2^14 / A[row], then t = C1 + e (1 + t^2) three times
    q_e[3] <= clamp18(21'(mul_p[0] >>> 16));
    for (int i = 4; i <= 11; i++)
      q_e[i] <= q_e[i - 1];
    q_sum[4] <= 19'(q_slope[3]) + 19'(q_e[3]);
    q_t0 <= clamp17(21'(q_slope[3]) + 21'(q_e[3]));
    for (int i = 5; i <= 12; i++)
      q_sum[i] <= q_sum[i - 1];
    q_t1 <= clamp17(21'(q_sum[6]) + 21'(mul_p[2] >>> 16));
    q_t2 <= clamp17(21'(q_sum[9]) + 21'(mul_p[4] >>> 16));
    q_t3 <= clamp17(21'(q_sum[12]) + 21'(mul_p[6] >>> 16));
    q_e2[5] <= 19'(mul_p[8] >>> 16);
    for (int i = 6; i <= 12; i++)
      q_e2[i] <= q_e2[i - 1];
    q_s3 <= 17'(mul_p[5] >>> 16);

    // arc length factor less one, R (1 + t^2/2) (1 + e^2/6)
    q_factor <= 18'(q_s3 >> 1) + 18'(q_e2[12] >> 3) + 18'(q_e2[12] >> 5) + 18'(q_e2[12] >> 7) +
                18'(q_e2[12] >> 9);

    begin
      logic signed [36:0] pad_sum;
      pad_sum = 37'(signed'({1'b0, q_pads[14], 3'd0})) + 37'(mul_p[7] >>> 16);
      q_pad <= pad_sum < 0 ? 12'd0 : pad_sum > 37'sd4095 ? 12'd4095 : pad_sum[11:0];
    end
    q_length <= 18'(19'(signed'({1'b0, q_radius[14]})) + 19'(mul_p[9] >>> 16) - LENGTH_CENTER);
  end

  // eight tracks make one word, pad and time in one, arc length in the other
  logic [7:0][11:0] pad_lanes;
  logic [7:0][17:0] length_lanes;
  logic             group_end;
  logic [1:0]       group_write;
  logic [6:0]       group_address;
  logic             length_valid;
  logic [2:0]       length_lane;
  logic [17:0]      length_value;

  assign group_end = q_valid[15] && (q_track[15][2:0] == 3'd7 || 5'(q_track[15]) == predict_tracks - 5'd1);

  // group ends are at least two cycles apart, so the pad word goes out one cycle after the end
  // and the arc lengths, one cycle later in their lanes, the cycle after that
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      group_write <= '0;
      length_valid <= 1'b0;
    end else begin
      group_write <= {group_write[0], phase == PREDICT && group_end};
      length_valid <= q_valid[15];
    end
  end

  always_ff @(posedge clk) begin
    length_lane <= q_track[15][2:0];
    length_value <= q_length;
    for (int j = 0; j < 8; j++) begin
      if (q_valid[15] && q_track[15][2:0] == 3'(j))
        pad_lanes[j] <= q_pad;
      if (length_valid && length_lane == 3'(j))
        length_lanes[j] <= length_value;
    end
    if (group_end)
      group_address <= {q_row[15], q_track[15][3]};
  end

  // pass 2, nearest tracks and picks

  logic picks_take;
  logic picks_phase;
  logic picks_start;
  logic picks_done;

  assign picks_take = phase == PICKS && !picks_phase && reader_valid;
  assign reader_ready = (phase == SELECT && select_advance) || picks_take;

  logic        y_valid;
  logic        y_point;
  logic [5:0]  y_local;
  logic [11:0] y_pad;
  logic [13:0] y_time;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      picks_phase <= 1'b0;
      y_valid <= 1'b0;
    end else if (picks_start) begin
      picks_phase <= 1'b0;
      y_valid <= 1'b0;
    end else if (phase == PICKS) begin
      if (picks_take)
        picks_phase <= 1'b1;
      else
        picks_phase <= 1'b0;
      if (picks_take)
        y_valid <= 1'b1;
      else if (picks_phase)
        y_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (picks_take) begin
      y_point <= word_inside && {1'b0, word_pad} <= {1'b0, word_pads, 4'd0};
      y_local <= word_local;
      y_pad <= word_pad;
      y_time <= word_time;
    end
  end

  // table data of half 0 comes one cycle after the take, half 1 one cycle later
  logic        k_valid;
  logic        k_half;
  logic        k_point;
  logic [5:0]  k_local;
  logic [11:0] k_pad;
  logic [13:0] k_time;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      k_valid <= 1'b0;
    else
      k_valid <= phase == PICKS && (picks_take || (y_valid && picks_phase));
  end

  always_ff @(posedge clk) begin
    k_half <= picks_phase;
    if (picks_take) begin
      k_point <= word_inside && {1'b0, word_pad} <= {1'b0, word_pads, 4'd0};
      k_local <= word_local;
      k_pad <= word_pad;
      k_time <= word_time;
    end else begin
      k_point <= y_point;
      k_local <= y_local;
      k_pad <= y_pad;
      k_time <= y_time;
    end
  end

  // keys order by validity, distance and track, so a tie goes to the lower track
  typedef logic [10:0] key_t;

  function automatic key_t smaller(input key_t a, input key_t b);
    return a < b ? a : b;
  endfunction

  function automatic key_t larger(input key_t a, input key_t b);
    return a < b ? b : a;
  endfunction

  // the table output is registered once more, its block RAM has no output register here
  logic [215:0] table_data;
  logic         d_valid;
  logic         d_half;
  logic         d_point;
  logic [11:0]  d_pad;
  logic [5:0]   d_local;
  logic [13:0]  d_time;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      d_valid <= 1'b0;
    else
      d_valid <= k_valid;
  end

  always_ff @(posedge clk) begin
    table_data <= table_read_data;
    d_half <= k_half;
    d_point <= k_point;
    d_pad <= k_pad;
    d_local <= k_local;
    d_time <= k_time;
  end

  logic        r_valid;
  logic        r_half;
  logic [5:0]  r_local;
  logic [13:0] r_time;
  key_t        r_keys [8];

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      r_valid <= 1'b0;
    else
      r_valid <= d_valid;
  end

  always_ff @(posedge clk) begin
    r_half <= d_half;
    r_local <= d_local;
    r_time <= d_time;
    // the pad window is below 64, so a key outside it keeps only its first bit exact
    for (int j = 0; j < 8; j++) begin
      logic signed [12:0] distance;
      logic signed [6:0]  short_distance;
      logic [6:0]         magnitude;
      logic [3:0]         track;
      logic               near;
      track = {d_half, 3'(j)};
      distance = 13'(signed'({1'b0, d_pad})) - 13'(signed'({1'b0, table_data[27 * j +: 12]}));
      short_distance = distance[6:0];
      magnitude = short_distance < 0 ? 7'(-short_distance) : 7'(short_distance);
      near = d_point && 5'(track) < tracks && distance[12:6] == {7{distance[6]}} && magnitude <= 7'(pad_limit);
      r_keys[j] <= {!near, magnitude[5:0], track};
    end
  end

  // best two of each four, then of eight, then of the two halves
  logic        u_valid;
  logic        u_half;
  logic [5:0]  u_local;
  logic [13:0] u_time;
  key_t        u_first [2];
  key_t        u_second [2];

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      u_valid <= 1'b0;
    else
      u_valid <= r_valid;
  end

  always_ff @(posedge clk) begin
    key_t first_2 [4];
    key_t second_2 [4];
    for (int i = 0; i < 4; i++) begin
      first_2[i] = smaller(r_keys[2 * i], r_keys[2 * i + 1]);
      second_2[i] = larger(r_keys[2 * i], r_keys[2 * i + 1]);
    end
    for (int i = 0; i < 2; i++) begin
      u_first[i] <= smaller(first_2[2 * i], first_2[2 * i + 1]);
      u_second[i] <= first_2[2 * i] < first_2[2 * i + 1] ? smaller(second_2[2 * i], first_2[2 * i + 1])
                                                          : smaller(first_2[2 * i], second_2[2 * i + 1]);
    end
    u_half <= r_half;
    u_local <= r_local;
    u_time <= r_time;
  end

  key_t tree_first;
  key_t tree_second;

  assign tree_first = smaller(u_first[0], u_first[1]);
  assign tree_second = u_first[0] < u_first[1] ? smaller(u_second[0], u_first[1]) : smaller(u_first[0], u_second[1]);

  logic        t_valid;
  logic        t_half;
  logic [5:0]  t_local;
  logic [13:0] t_time;
  key_t        t_first;
  key_t        t_second;
  key_t        half_first;
  key_t        half_second;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      t_valid <= 1'b0;
    else
      t_valid <= u_valid;
  end

  always_ff @(posedge clk) begin
    t_half <= u_half;
    t_local <= u_local;
    t_time <= u_time;
    t_first <= tree_first;
    t_second <= tree_second;
    if (t_valid && !t_half) begin
      half_first <= t_first;
      half_second <= t_second;
    end
  end

  // candidates of one cluster, then one picks access per cycle
  logic        c_valid;
  logic        c_second;
  key_t        c_first_key;
  key_t        c_second_key;
  logic [5:0]  c_local;
  logic [13:0] c_time;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      c_valid <= 1'b0;
      c_second <= 1'b0;
    end else begin
      c_valid <= phase == PICKS && t_valid && t_half;
      c_second <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (t_valid && t_half) begin
      c_first_key <= smaller(half_first, t_first);
      c_second_key <= half_first < t_first ? smaller(half_second, t_first) : smaller(half_first, t_second);
      c_local <= t_local;
      c_time <= t_time;
    end
  end

  key_t       access_key;
  logic       access_valid;
  logic [9:0] access_address;

  assign access_key = c_second ? c_second_key : c_first_key;
  assign access_valid = (c_valid || c_second) && !access_key[10] && access_key[9:4] <= pick_limit;
  assign access_address = {access_key[3:0], c_local};

  logic        a_valid;
  logic [9:0]  a_address;
  logic [5:0]  a_distance;
  logic [13:0] a_time;
  logic        m_valid;
  logic [9:0]  m_address;
  logic [5:0]  m_distance;
  logic [13:0] m_time;
  logic [21:0] m_read;
  logic        last_valid;
  logic [9:0]  last_address;
  logic [21:0] last_entry;
  logic        older_valid;
  logic [9:0]  older_address;
  logic [21:0] older_entry;
  logic [21:0] m_entry;
  logic [21:0] m_update;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      a_valid <= 1'b0;
      m_valid <= 1'b0;
    end else begin
      a_valid <= phase == PICKS && access_valid;
      m_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_address <= access_address;
    a_distance <= access_key[9:4];
    a_time <= c_time;
    m_address <= a_address;
    m_distance <= a_distance;
    m_time <= a_time;
    m_read <= picks_read_data;
  end

  // the RAM word is registered before use, so the two writes before an access are not yet in it
  always_comb begin
    logic [1:0] picked;
    if (last_valid && last_address == m_address)
      m_entry = last_entry;
    else if (older_valid && older_address == m_address)
      m_entry = older_entry;
    else
      m_entry = m_read;
    picked = m_entry[21:20];
    m_update = m_entry;
    if (picked == 2'd0 || m_distance < m_entry[19:14]) begin
      m_update[19:14] = m_distance;
      m_update[13:0] = m_time;
    end
    m_update[21:20] = picked == 2'd2 ? 2'd2 : picked + 2'd1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      last_valid <= 1'b0;
      older_valid <= 1'b0;
    end else begin
      last_valid <= m_valid;
      older_valid <= last_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_address <= m_address;
    last_entry <= m_update;
    older_address <= last_address;
    older_entry <= last_entry;
  end

  assign picks_done = taken == count && !y_valid && !k_valid && !d_valid && !r_valid && !u_valid && !t_valid && !c_valid &&
                      !c_second && !a_valid && !m_valid;

  // time fit in three rounds

  logic [1:0] round;
  logic [4:0] sweep_track;
  logic [5:0] sweep_row;
  logic       sweep_active;
  logic       sweep_issue;
  logic       sweep_begin;
  logic       sweeps_left;
  logic signed [17:0] sweep_slope;
  logic signed [15:0] sweep_center;

  assign sweep_issue = phase == TIME_FIT && sweep_active;

  logic [5:1]         w_valid;
  logic [5:1]         w_last;
  logic [3:0]         w_track [1:5];
  logic [1:0]         w_round [1:5];
  logic [1:0]         w_count [2:4];
  logic [13:0]        w_time [2:4];
  logic signed [17:0] w_length [2:4];
  logic signed [35:0] w_square;
  logic signed [35:0] w_product;
  logic [13:0]        w_expected;
  logic               w_all;
  logic               w_single;
  logic signed [35:0] w5_square;
  logic signed [35:0] w5_product;
  logic [7:0][17:0]   v_length;
  logic [17:0]        lane_length;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      w_valid <= '0;
    else
      w_valid <= {w_valid[4:1], sweep_issue};
  end

  always_ff @(posedge clk) begin
    w_last[1] <= sweep_row == 6'(ROWS - 1);
    w_track[1] <= sweep_track[3:0];
    w_round[1] <= round;
    for (int i = 2; i <= 5; i++) begin
      w_last[i] <= w_last[i - 1];
      w_track[i] <= w_track[i - 1];
      w_round[i] <= w_round[i - 1];
    end
    w_count[2] <= picks_read_data[21:20];
    w_time[2] <= picks_read_data[13:0];
    w_length[2] <= lane_length;
    for (int i = 3; i <= 4; i++) begin
      w_count[i] <= w_count[i - 1];
      w_time[i] <= w_time[i - 1];
      w_length[i] <= w_length[i - 1];
    end
    w_expected <= clamp_time(21'(sweep_center) + 21'(mul_p[7] >>> 16));
    w_square <= mul_p[8];
    w_product <= mul_p[9];
    w5_square <= w_square;
    w5_product <= w_product;

    // round 0 sorts rows with one pick from all, later rounds keep picks near the line
    begin
      logic signed [14:0] residual;
      logic [14:0]        magnitude;
      residual = 15'(signed'({1'b0, w_time[4]})) - 15'(signed'({1'b0, w_expected}));
      magnitude = residual < 0 ? -residual : residual;
      w_all <= w_count[4] != 2'd0 && (w_round[4] == 2'd0 || magnitude <= 15'(trim[w_round[4] == 2'd1 ? 0 : 1]));
      w_single <= w_count[4] == 2'd1;
    end
  end

  logic signed [17:0] w5_length;
  logic [13:0]        w5_time;

  always_ff @(posedge clk) begin
    w5_length <= w_length[4];
    w5_time <= w_time[4];
  end

  // time sums
  typedef struct packed {
    logic [5:0]         count;
    logic signed [25:0] length;
    logic [39:0]        square;
    logic [25:0]        time_sum;
    logic signed [39:0] product;
  } time_sums_t;

  time_sums_t all_sums;
  time_sums_t single_sums;
  time_sums_t pick_sums;
  time_sums_t pending_sums;
  logic       all_two;
  logic       single_three;
  logic       pending_valid;
  logic [3:0] pending_track;
  logic [1:0] pending_round;

  function automatic time_sums_t add_sums(input time_sums_t totals, input time_sums_t pick);
    time_sums_t result;
    result.count = totals.count + pick.count;
    result.length = totals.length + pick.length;
    result.square = totals.square + pick.square;
    result.time_sum = totals.time_sum + pick.time_sum;
    result.product = totals.product + pick.product;
    return result;
  endfunction

  always_comb begin
    pick_sums.count = 6'd1;
    pick_sums.length = 26'(w5_length);
    pick_sums.square = 40'(w5_square);
    pick_sums.time_sum = 26'(w5_time);
    pick_sums.product = 40'(w5_product);
  end

  // a sweep clears its sums as it begins, after the solver has taken the previous ones,
  // so the clear and the pick choice need no gates in front of the adders
  always_ff @(posedge clk) begin
    if (sweep_begin) begin
      all_sums <= '0;
      single_sums <= '0;
      all_two <= 1'b0;
      single_three <= 1'b0;
    end else if (w_valid[5]) begin
      if (w_all) begin
        all_sums <= add_sums(all_sums, pick_sums);
        all_two <= all_two || all_sums.count != 6'd0;
      end
      if (w_all && w_single) begin
        single_sums <= add_sums(single_sums, pick_sums);
        single_three <= single_three || single_sums.count >= 6'd2;
      end
    end
  end

  logic solve_pending;
  logic pending_take;

  assign pending_take = phase == TIME_FIT && pending_valid && !solve_busy;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      pending_valid <= 1'b0;
    else if (w_valid[5] && w_last[5])
      pending_valid <= 1'b1;
    else if (pending_take)
      pending_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (w_valid[5] && w_last[5]) begin
      pending_track <= w_track[5];
      pending_round <= w_round[5];
    end
  end

  // the next sweep starts only after the solver has taken these, so they need no copy
  assign pending_sums = pending_round == 2'd0 && single_three ? single_sums : all_sums;

  // later rounds need two picks, a round without them keeps the line
  assign solve_pending = pending_take && (pending_round == 2'd0 || all_two);

  // final times, one track a cycle

  logic       times_active;
  logic [1:0] times_lead;
  logic [5:0] times_row;
  logic [4:0] times_track;
  logic       times_issue;
  logic       times_group_last;
  logic       times_group_next;
  logic [6:0] times_next;

  assign times_issue = phase == TIMES && times_active && times_lead == 2'd0;
  assign times_group_last = times_track == predict_tracks - 5'd1 || (two_halves && times_track == 5'd7);
  assign times_group_next = times_track == predict_tracks - 5'd2 || (two_halves && times_track == 5'd6);
  assign times_next = !times_track[3] && two_halves ? {times_row, 1'b1} : {times_row + 6'd1, 1'b0};

  // the next group's words are read during the last two tracks of a group (the prediction pads
  // one-track groups, so every group has two), and its pads are used one cycle after its lengths
  logic             length_loaded;
  logic             pads_loaded;
  logic [7:0][2:0]  v_pad_high;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      length_loaded <= 1'b0;
      pads_loaded <= 1'b0;
    end else begin
      length_loaded <= phase == TIMES && (times_lead == 2'd2 || (times_issue && times_group_next));
      pads_loaded <= phase == TIMES && (times_lead == 2'd1 || (times_issue && times_group_last));
    end
  end

  // the time fit reads its arc lengths one row ahead, so they wait here a cycle as well
  always_ff @(posedge clk) begin
    if (length_loaded || phase == TIME_FIT)
      for (int j = 0; j < 8; j++)
        v_length[j] <= table_read_data[27 * j +: 18];
    if (pads_loaded)
      for (int j = 0; j < 8; j++)
        v_pad_high[j] <= table_read_data[27 * j + 9 +: 3];
  end

  assign lane_length = v_length[phase == TIMES ? times_track[2:0] : w_track[1][2:0]];

  logic               e_valid;
  logic [2:0]         e_lane;
  logic [6:0]         e_address;
  logic signed [17:0] e_length;
  logic signed [17:0] e_slope;
  logic signed [15:0] e_center;
  logic               f_valid;
  logic [2:0]         f_lane;
  logic [6:0]         f_address;
  logic [2:0]         f_pad_high;
  logic signed [15:0] f_center;
  logic               g_valid;
  logic [2:0]         g_lane;
  logic [6:0]         g_address;
  logic [2:0]         g_pad_high;
  logic [13:0]        g_time;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      e_valid <= 1'b0;
      f_valid <= 1'b0;
      g_valid <= 1'b0;
    end else begin
      e_valid <= times_issue;
      f_valid <= e_valid;
      g_valid <= f_valid;
    end
  end

  always_ff @(posedge clk) begin
    e_lane <= times_track[2:0];
    e_address <= {times_row, times_track[3]};
    e_length <= lane_length;
    e_slope <= time_written[times_track[3:0]] ? time_read[33:16] : '0;
    e_center <= time_written[times_track[3:0]] ? time_read[15:0] : '0;
    f_lane <= e_lane;
    f_address <= e_address;
    f_pad_high <= v_pad_high[e_lane];
    f_center <= e_center;
    g_lane <= f_lane;
    g_address <= f_address;
    g_pad_high <= f_pad_high;
    g_time <= clamp_time(21'(f_center) + 21'(mul_p[7] >>> 16));
  end

  // table ports and multipliers by phase

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      table_write_data[27 * j +: 9] = group_write[1] ? length_lanes[j][8:0] : pad_lanes[j][8:0];
      table_write_data[27 * j + 9 +: 3] = phase == TIMES ? g_pad_high :
                                          group_write[1] ? length_lanes[j][11:9] : pad_lanes[j][11:9];
      table_write_data[27 * j + 12 +: 6] = group_write[1] ? length_lanes[j][17:12] : g_time[5:0];
      table_write_data[27 * j + 18 +: 9] = {1'b0, g_time[13:6]};
    end

    // the prediction writes the first two bytes of every lane, the final times the last two of one
    table_write = '0;
    table_write_address = {1'b0, g_address};
    if (phase == PREDICT && (group_write[0] || group_write[1])) begin
      table_write = {8{3'b011}};
      table_write_address = {group_write[1], group_address};
    end else if (phase == TIMES && g_valid) begin
      table_write[3 * g_lane +: 3] = 3'b110;
    end
  end

  always_comb begin
    case (phase)
      PICKS:    table_read_address = picks_take ? {1'b0, word_local, 1'b0} : {1'b0, y_local, 1'b1};
      TIME_FIT: table_read_address = {1'b1, sweep_begin ? 6'd0 : sweep_row + 6'd1, sweep_track[3]};
      SOLVE:    table_read_address = constants_address(6'd0);
      PREDICT:  table_read_address = constants_address(predict_issue_track == predict_tracks - 5'd1 ?
                                                       predict_issue_row + 6'd1 : predict_issue_row);
      TIMES:    table_read_address = times_lead != 2'd0 ? {times_lead[1], 7'd0} : {times_group_next, times_next};
      default:  table_read_address = {1'b0, predict_row, predict_half};
    endcase
  end

  always_comb begin
    picks_read = 1'b0;
    picks_read_address = '0;
    picks_write = 1'b0;
    picks_write_address = '0;
    picks_write_data = '0;
    case (phase)
      PREDICT: begin
        picks_write = predict_issue;
        picks_write_address = {predict_issue_track[3:0], predict_issue_row};
      end
      PICKS: begin
        picks_read = access_valid;
        picks_read_address = access_address;
        picks_write = m_valid;
        picks_write_address = m_address;
        picks_write_data = m_update;
      end
      TIME_FIT: begin
        picks_read = sweep_issue;
        picks_read_address = {sweep_track[3:0], sweep_row};
      end
      default: ;
    endcase
  end

  // a product is used only in the phases that drive it, so no operand is forced to zero
  always_comb begin
    mul_enable = phase != SELECT || select_advance;

    if (phase == SELECT) begin
      mul_a[0] = 18'(s1_offset);
      mul_b[0] = 18'(signed'({1'b0, s1_gain}));
      mul_a[1] = 18'(mul_p[0] >>> 8);
      mul_b[1] = 18'(mul_p[0] >>> 8);
      mul_a[2] = 18'(mul_p[1] >>> 16);
      mul_b[2] = 18'(mul_p[1] >>> 16);
      mul_a[3] = 18'(signed'({1'b0, s_scale[5]}));
      mul_b[3] = 18'(signed'({1'b0, s5_cosine}));
      mul_a[4] = 18'(mul_p[3] >>> 16);
      mul_b[4] = 18'(s_tangent[6]);
      mul_a[5] = s_du[8];
      mul_b[5] = s_du[8];
      mul_a[6] = s_du[8];
      mul_b[6] = s_v[8];
    end else begin
      mul_a[0] = q_offset;
      mul_b[0] = 18'(signed'({1'b0, q_inverse}));
      mul_a[1] = 18'(q_t0);
      mul_b[1] = 18'(q_t0);
      mul_a[2] = q_e[5];
      mul_b[2] = 18'(mul_p[1] >>> 16);
      mul_a[3] = 18'(q_t1);
      mul_b[3] = 18'(q_t1);
      mul_a[4] = q_e[8];
      mul_b[4] = 18'(mul_p[3] >>> 16);
      mul_a[5] = 18'(q_t2);
      mul_b[5] = 18'(q_t2);
      mul_a[6] = q_e[11];
      mul_b[6] = 18'(mul_p[5] >>> 16);
    end

    if (phase == TIMES) begin
      mul_a[7] = e_slope;
      mul_b[7] = e_length;
    end else if (phase == TIME_FIT) begin
      mul_a[7] = sweep_slope;
      mul_b[7] = w_length[2];
    end else begin
      mul_a[7] = 18'(q_t3);
      mul_b[7] = 18'(signed'({1'b0, q_scale[13]}));
    end

    if (phase == TIME_FIT) begin
      mul_a[8] = w_length[2];
      mul_b[8] = w_length[2];
      mul_a[9] = w_length[2];
      mul_b[9] = 18'(signed'({1'b0, w_time[2]}));
    end else begin
      mul_a[8] = q_e[3];
      mul_b[8] = q_e[3];
      mul_a[9] = 18'(signed'({1'b0, q_radius[13]}));
      mul_b[9] = 18'(q_factor);
    end
  end

  // solver inputs by phase

  always_comb begin
    solve_line = phase == TIME_FIT;
    if (phase == TIME_FIT) begin
      solve_count = 11'(pending_sums.count);
      solve_x = pending_sums.length;
      solve_y = signed'(pending_sums.time_sum);
      solve_xx = pending_sums.square;
      solve_xy = pending_sums.product;
    end else begin
      solve_count = sums_read[142:132];
      solve_x = signed'(sums_read[131:106]);
      solve_y = signed'(sums_read[105:80]);
      solve_xx = sums_read[79:40];
      solve_xy = signed'(sums_read[39:0]);
    end
  end

  assign solve_start = (phase == SOLVE && !conformal_wait && conformal_track < tracks && !solve_busy) ||
                       solve_pending;

  // sequence

  logic [4:0] drain;

  assign reader_start = select_start || picks_start;
  assign select_start = phase == IDLE && start && !win_overflow && win_count != 5'd0;
  assign picks_start = phase == PREDICT && !predict_issuing && drain == 5'd0 && group_write == 2'd0 &&
                       !q_valid[15] && !group_end;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      taken <= '0;
    end else if (reader_start) begin
      taken <= '0;
    end else if (reader_valid && reader_ready) begin
      taken <= taken + 11'd1;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase <= IDLE;
      win_release <= 1'b0;
      conformal_track <= '0;
      conformal_wait <= 1'b0;
      predict_issuing <= 1'b0;
      predict_issue_row <= '0;
      predict_issue_track <= '0;
      drain <= '0;
      round <= '0;
      sweep_track <= '0;
      sweep_row <= '0;
      sweep_active <= 1'b0;
      sweeps_left <= 1'b0;
      times_active <= 1'b0;
      times_lead <= '0;
      times_row <= '0;
      times_track <= '0;
    end else begin
      win_release <= 1'b0;
      if (drain != 5'd0)
        drain <= drain - 5'd1;

      case (phase)
        IDLE:
          if (start) begin
            win_release <= win_overflow || win_count == 5'd0;
            phase <= win_overflow || win_count == 5'd0 ? READY : SELECT;
          end

        SELECT:
          if (select_done) begin
            win_release <= 1'b1;
            phase <= SOLVE;
            conformal_track <= '0;
            conformal_wait <= 1'b0;
          end

        SOLVE:
          if (solve_start) begin
            conformal_wait <= 1'b1;
          end else if (solve_done) begin
            conformal_wait <= 1'b0;
            conformal_track <= conformal_track + 5'd1;
          end else if (!conformal_wait && conformal_track == tracks) begin
            phase <= PREDICT;
            predict_issuing <= 1'b1;
            predict_issue_row <= '0;
            predict_issue_track <= '0;
          end

        PREDICT:
          if (predict_issuing) begin
            if (predict_issue_track == predict_tracks - 5'd1) begin
              predict_issue_track <= '0;
              predict_issue_row <= predict_issue_row + 6'd1;
              if (predict_issue_row == 6'(ROWS - 1)) begin
                predict_issuing <= 1'b0;
                drain <= 5'd16;
              end
            end else begin
              predict_issue_track <= predict_issue_track + 5'd1;
            end
          end else if (picks_start) begin
            phase <= PICKS;
          end

        PICKS:
          if (picks_done) begin
            phase <= TIME_FIT;
            round <= '0;
            sweep_track <= '0;
            sweep_row <= '0;
            sweep_active <= 1'b0;
            sweeps_left <= 1'b1;
          end

        TIME_FIT: begin
          if (sweep_begin) begin
            sweep_active <= 1'b1;
            sweep_row <= '0;
          end else if (sweep_active) begin
            sweep_row <= sweep_row + 6'd1;
            if (sweep_row == 6'(ROWS - 1)) begin
              sweep_active <= 1'b0;
              if (sweep_track == tracks - 5'd1) begin
                sweep_track <= '0;
                round <= round + 2'd1;
                if (round == 2'd2)
                  sweeps_left <= 1'b0;
              end else begin
                sweep_track <= sweep_track + 5'd1;
              end
            end
          end
          if (!sweeps_left && !sweep_active && w_valid == '0 && !pending_valid && !solve_busy &&
              !solve_start) begin
            phase <= TIMES;
            times_active <= 1'b1;
            times_lead <= 2'd2;
            times_row <= '0;
            times_track <= '0;
          end
        end

        TIMES:
          if (times_lead != 2'd0) begin
            times_lead <= times_lead - 2'd1;
          end else if (times_active) begin
            if (times_track == predict_tracks - 5'd1) begin
              times_track <= '0;
              times_row <= times_row + 6'd1;
              if (times_row == 6'(ROWS - 1))
                times_active <= 1'b0;
            end else begin
              times_track <= times_track + 5'd1;
            end
          end else if (!e_valid && !f_valid && !g_valid) begin
            phase <= READY;
          end

        default:
          if (tracks_release)
            phase <= IDLE;
      endcase
    end
  end

  // a sweep waits for the pending sums to be taken and for its own track's last solve
  assign sweep_begin = phase == TIME_FIT && sweeps_left && !sweep_active && !pending_valid && w_valid == '0 &&
                       !((solve_busy || solve_done) && solve_track == sweep_track[3:0]) &&
                       !(pending_take && pending_track == sweep_track[3:0]);

  always_ff @(posedge clk) begin
    if (sweep_begin) begin
      sweep_slope <= time_written[sweep_track[3:0]] ? time_read[33:16] : '0;
      sweep_center <= time_written[sweep_track[3:0]] ? time_read[15:0] : '0;
    end
    if (solve_start)
      solve_track <= phase == TIME_FIT ? pending_track : conformal_track[3:0];
  end

  // track parameters

  // distributed RAM copies serve the reads by track, the registers feed the records
  assign line_read = line_memory[predict_issue_track[3:0]];
  assign time_read = time_memory[phase == TIMES ? times_track[3:0] : sweep_track[3:0]];

  always_ff @(posedge clk) begin
    if (solve_done && solve_update && phase == SOLVE)
      line_memory[solve_track] <= {solve_slope, solve_offset};
    if (solve_done && solve_update && phase != SOLVE)
      time_memory[solve_track] <= {solve_slope, solve_offset[15:0]};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      time_written <= '0;
    else if (phase == PICKS && picks_done)
      time_written <= '0;
    else if (solve_done && solve_update && phase != SOLVE)
      time_written[solve_track] <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (phase == IDLE && start) begin
      first <= event_first;
      count <= event_count;
      tracks <= win_count;
      two_halves <= win_count > 5'd8;
      pad_limit <= pad_window;
      pick_limit <= pick_window;
      trim[0] <= time_trim;
      trim[1] <= time_trim_fine;
      for (int k = 0; k < 16; k++)
        peak[k] <= win_peaks[k];
    end

    if (phase == PICKS && picks_done)
      for (int k = 0; k < 16; k++) begin
        slope_time[k] <= '0;
        time_center[k] <= '0;
      end

    if (solve_done && solve_update) begin
      if (phase == SOLVE) begin
        slope_uv[solve_track] <= solve_slope;
        offset_uv[solve_track] <= solve_offset;
      end else begin
        slope_time[solve_track] <= solve_slope;
        time_center[solve_track] <= solve_offset[15:0];
      end
    end
  end

endmodule
