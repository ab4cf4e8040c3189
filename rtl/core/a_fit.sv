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
  output logic              window_upper,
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
  input  logic [3:0]        record_track,
  output logic [82:0]       record_data,
  input  logic              table_free,
  input  logic [5:0]        predict_row,
  input  logic [1:0]        predict_group,
  output logic [3:0][11:0]  predict_pad,
  output logic [3:0][13:0]  predict_time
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
  logic [5:0]        access_limit;
  logic [13:0]       trim [2];

  // track parameters
  logic [12:0] peak_memory [16];
  logic [35:0] line_memory [16];
  logic [33:0] time_memory [16];
  logic [15:0] time_written;
  logic [4:0]  peak_load;
  logic [12:0] peak_read;
  logic [35:0] line_read;
  logic [33:0] time_read;
  logic        time_valid;

  assign idle = phase == IDLE;
  assign tracks_valid = phase == READY;
  assign track_count = tracks;

  // at most one bit set, or two, written without a carry chain
  function automatic logic few_bits(input logic [15:0] mask, input logic two);
    logic any;
    logic pair;
    logic more;
    any = 1'b0;
    pair = 1'b0;
    more = 1'b0;
    for (int k = 0; k < 16; k++) begin
      more = more || (pair && mask[k]);
      pair = pair || (any && mask[k]);
      any = any || mask[k];
    end
    return two ? !more : !pair;
  endfunction

  function automatic logic [3:0] lowest(input logic [15:0] mask);
    for (int k = 0; k < 16; k++)
      if (mask[k])
        return 4'(k);
    return 4'd0;
  endfunction

  // clamps take 21 bits, which holds every sum they see; a value fits when its top bits all
  // equal its sign, which costs no carry chain
  function automatic logic signed [16:0] clamp17(input logic signed [20:0] value);
    if (value[20:16] == {5{value[20]}})
      return value[16:0];
    return value[20] ? -17'sd65536 : 17'sd65535;
  endfunction

  function automatic logic signed [17:0] clamp18(input logic signed [20:0] value);
    if (value[20:17] == {4{value[20]}})
      return value[17:0];
    return value[20] ? -18'sd131072 : 18'sd131071;
  endfunction

  function automatic logic [13:0] clamp_time(input logic signed [20:0] value);
    if (value[20])
      return '0;
    if (value[19:14] != 6'd0)
      return 14'd16383;
    return value[13:0];
  endfunction

  // hit-list reads for both passes
  logic        reader_start;
  logic        reader_valid;
  logic        reader_ready;
  logic [63:0] reader_word;
  logic [10:0] taken;
  logic        all_taken;

  a_fit_reader reader (
    .clk          (clk),
    .rst          (rst),
    .start        (reader_start),
    .first        (first),
    .count        (count),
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

  // multipliers of the prediction. Its first product and the square of e run on multipliers 0 and
  // 5 of pass 1, because pass 1 and the time fit never overlap the prediction.
  logic signed [17:0] mul_a [1:8];
  logic signed [17:0] mul_b [1:8];
  logic signed [35:0] mul_p [1:8];
  logic               predicting;
  logic signed [17:0] q_offset;
  logic [15:0]        q_inverse;
  logic signed [17:0] q_e [3:11];

  always_ff @(posedge clk) begin
    for (int i = 1; i <= 8; i++)
      mul_p[i] <= mul_a[i] * mul_b[i];
  end

  // the select lags the phase by a cycle, which suits the prediction's first operands and its last
  // product
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      predicting <= 1'b0;
    else
      predicting <= phase == PREDICT;
  end

  // picks of every track and row, count in 7:6 and distance in 5:0, then the arc length (26:9) and
  // pad bits 11:9 (29:27) that the prediction leaves for the time fit and final times. The time of
  // the nearest pick is kept in the prediction table.
  logic        picks_read;
  logic [9:0]  picks_read_address;
  // verilator lint_off UNUSEDSIGNAL
  logic [35:0] picks_read_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]  picks_write;
  logic [9:0]  picks_write_address;
  logic [35:0] picks_write_data;

  // no read meets a write of the same word
  (* ram_style = "block", no_rw_check *)
  logic [35:0] picks_memory [1024];

  // words whose row field (48..63) no row of the quadrant uses hold constants: the fallback slope by
  // angle at index 0..63, the gain (28:16) and scale (15:0) of pass 1 by local row at index 64..101,
  // and the fallback offset by curvature at index 128..255
  typedef logic [28:0] spare_words_t [256];

  function automatic spare_words_t spare_words();
    for (int index = 0; index < 256; index++)
      if (index < 64)
        spare_words[index] = 29'(a_tables::fallback_slope(index));
      else if (index < 64 + ROWS)
        spare_words[index] = {vote_tables::row_gain(FIRST_ROW + index - 64),
                                 vote_tables::row_scale(FIRST_ROW + index - 64)};
      else if (index >= 128)
        spare_words[index] = 29'(a_tables::fallback_offset(index - 128));
      else
        spare_words[index] = '0;
  endfunction

  function automatic logic [9:0] spare_address(input logic [7:0] index);
    return {index[7:4], 2'b11, index[3:0]};
  endfunction

  localparam spare_words_t SPARE_WORDS = spare_words();

  initial begin
    for (int index = 0; index < 256; index++)
      if (index < 64 + ROWS || index >= 128)
        picks_memory[spare_address(8'(index))] = 36'(SPARE_WORDS[index]);
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++)
      if (picks_write[b])
        picks_memory[picks_write_address][9 * b +: 9] <= picks_write_data[9 * b +: 9];
    if (picks_read)
      picks_read_data <= picks_memory[picks_read_address];
  end

  // the solves and the time fit share the sums of pass 1
  logic [4:0]         conformal_track;
  logic [4:0]         conformal_next;
  logic               conformal_wait;
  logic               sweep_begin;
  logic [5:1]         w_valid;
  logic signed [17:0] w_length;
  logic [13:0]        sweep_time;
  logic [13:0]        w_time [2:4];
  logic               w_all;

  // pass 1, conformal points and sums

  logic select_advance;
  logic select_start;
  logic select_done;

  logic               s0_valid;
  logic               s0_inside;
  logic [5:0]         s0_local;
  logic [11:0]        s0_pad;
  logic [7:0]         s0_pads;
  logic [12:0]        s0_gain;
  logic [15:0]        s0_scale;
  logic [9:1]         s_valid;
  logic [5:0]         s_local [1:8];
  logic [11:0]        s_pad [1:8];
  logic signed [12:0] s1_offset;
  logic [12:0]        s1_gain;
  logic [15:0]        s_scale [1:5];
  logic signed [16:0] s_tangent [3:6];
  logic signed [16:0] s4_square;
  logic [16:0]        s5_cosine;
  logic signed [17:0] s7_u;
  logic signed [17:0] s_du [8:9];
  logic signed [17:0] s_v [8:9];

  // pass 1 has multipliers of its own, so their operands need no phase select
  logic signed [17:0] point_a [7];
  logic signed [17:0] point_b [7];
  logic signed [35:0] point_p [7];
  logic signed [17:0] update_du;
  logic signed [17:0] update_v;
  logic signed [35:0] update_uu;
  logic signed [35:0] update_uv;

  always_ff @(posedge clk) begin
    if (select_advance)
      for (int i = 0; i < 7; i++)
        point_p[i] <= point_a[i] * point_b[i];
  end

  always_comb begin
    point_a[0] = predicting ? q_offset : 18'(s1_offset);
    point_b[0] = 18'(signed'({1'b0, predicting ? q_inverse : {3'd0, s1_gain}}));
    point_a[1] = 18'(point_p[0] >>> 8);
    point_b[1] = 18'(point_p[0] >>> 8);
    point_a[2] = 18'(point_p[1] >>> 16);
    point_b[2] = 18'(point_p[1] >>> 16);
    point_a[3] = 18'(signed'({1'b0, s_scale[5]}));
    point_b[3] = 18'(signed'({1'b0, s5_cosine}));
    point_a[4] = 18'(s_tangent[6]);
    point_b[4] = 18'(point_p[3] >>> 16);
    point_a[5] = predicting ? q_e[3] : s_du[8];
    point_b[5] = point_a[5];
    point_a[6] = s_du[8];
    point_b[6] = s_v[8];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      s0_valid <= 1'b0;
      s_valid <= '0;
    end else if (select_start) begin
      s0_valid <= 1'b0;
      s_valid <= '0;
    end else if (phase == SELECT && select_advance) begin
      s0_valid <= reader_valid;
      s_valid <= {s_valid[8:1], s0_valid};
    end
  end

  // the row's gain and scale come from the picks memory, which answers as the cluster enters the
  // pipeline
  always_ff @(posedge clk) begin
    if (phase == SELECT && select_advance) begin
      s0_inside <= word_inside;
      s0_local <= word_local;
      s0_pad <= word_pad;
      s0_pads <= word_pads;
    end
  end

  assign s0_gain = picks_read_data[28:16];
  assign s0_scale = picks_read_data[15:0];

  always_ff @(posedge clk) begin
    if (phase == SELECT && select_advance) begin
      s_local[1] <= s0_local;
      s_pad[1] <= s0_pad;
      s_scale[1] <= s0_scale;
      s1_offset <= 13'(signed'({1'b0, s0_pad})) - 13'(signed'({1'b0, s0_pads, 3'd0}));
      s1_gain <= s0_gain;
      for (int i = 2; i <= 8; i++) begin
        s_local[i] <= s_local[i - 1];
        s_pad[i] <= s_pad[i - 1];
      end
      for (int i = 2; i <= 5; i++)
        s_scale[i] <= s_scale[i - 1];
      s_tangent[3] <= 17'(point_p[0] >>> 8);
      s_tangent[4] <= s_tangent[3];
      s_tangent[5] <= s_tangent[4];
      s_tangent[6] <= s_tangent[5];
      s4_square <= 17'(point_p[1] >>> 16);
      s5_cosine <= 17'(32'sd65536 - 32'(s4_square) + 32'(point_p[2] >>> 16));
      s7_u <= 18'(point_p[3] >>> 16);
    end
  end

  // the time fit sends its arc lengths and times through the last stages of pass 1, so its squares
  // use the same multipliers and sum registers
  always_ff @(posedge clk) begin
    if (select_advance) begin
      if (phase == SELECT) begin
        s_du[8] <= s7_u - 18'(signed'(U_CENTER));
        s_v[8] <= 18'(point_p[4] >>> 16);
      end else begin
        s_du[8] <= picks_read_data[26:9];
        s_v[8] <= 18'(sweep_time);
      end
      s_du[9] <= s_du[8];
      s_v[9] <= s_v[8];
      update_du <= s_du[9];
      update_v <= s_v[9];
      update_uu <= point_p[5];
      update_uv <= point_p[6];
    end
  end

  // outside the quadrant or beyond the row's last pad the cluster takes part in nothing
  logic [8:1] s_point;

  always_ff @(posedge clk) begin
    if (phase == SELECT && select_advance) begin
      s_point[1] <= s0_valid && s0_inside && {1'b0, s0_pad} <= {1'b0, s0_pads, 4'd0};
      s_point[8:2] <= s_point[7:1];
    end
  end

  // windows of the row, read one cycle ahead of the compare at stage 8; stage 9 holds the hits, so
  // the advance of the next cycle is decided from registers
  logic        compare_half;
  logic        compare_done;
  logic [7:0]  in_window;
  logic [15:0] window_hits;

  assign window_row = select_advance ? s_local[7] : s_local[8];
  assign compare_done = !s_valid[8] || compare_half || !two_halves;

  // half of the next compare, read together with window_row
  always_comb begin
    window_upper = compare_half;
    if (select_start || (phase == SELECT && select_advance))
      window_upper = 1'b0;
    else if (phase == SELECT && s_valid[8] && two_halves)
      window_upper = 1'b1;
  end

`ifndef SYNTHESIS
  logic upper_read;

  always @(posedge clk) begin
    if (phase == SELECT && s_valid[8] && upper_read != compare_half)
      $error("a_fit: window half %0b read for compare half %0b", upper_read, compare_half);
    upper_read <= window_upper;
  end
`endif

  // |pad - center| <= half as center - (pad - half) >= 0 and (pad + half) - center >= 0, both bounds
  // and the lane enables from registers, so a centre from block RAM meets one carry chain whose sign
  // is a sum output; every difference fits 15 bits signed
  logic signed [13:0] window_low;
  logic signed [13:0] window_high;
  logic [7:0]         window_enable;
  logic [7:0]         window_inside;

  assign window_low = 14'(s_pad[8]) - 14'(window_half);
  assign window_high = 14'(s_pad[8]) + 14'(window_half);

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic signed [13:0] center;
      // verilator lint_off UNUSEDSIGNAL
      logic signed [14:0] above_low;
      logic signed [14:0] below_high;
      // verilator lint_on UNUSEDSIGNAL
      center = signed'(window_centers[{compare_half, 3'(j)}]);
      above_low = 15'(center) - 15'(window_low);
      below_high = 15'(window_high) - 15'(center);
      window_enable[j] = s_point[8] && window_mask[{compare_half, 3'(j)}];
      window_inside[j] = !above_low[14] && !below_high[14];
      in_window[j] = window_enable[j] && window_inside[j];
    end
  end

  // one sum update per cycle, lowest track first
  logic               update_valid;
  logic [15:0]        update_mask;
  logic [7:0]         low_in_window;
  logic               update_free;
  logic [3:0]         update_track;

  logic [142:0] sums [16];
  logic [15:0]  fresh;
  logic [3:0]   sums_address;
  logic [142:0] sums_read;

  assign update_track = lowest(update_mask);
  assign update_free = !update_valid || few_bits(update_mask, 1'b0);
  assign sums_read = fresh[sums_address] ? '0 : sums[sums_address];

  // select_advance enables the whole pass 1 pipeline, so it is a register that equals
  // compare_done && update_free, decided a cycle ahead
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      select_advance <= 1'b1;
    else if (phase != SELECT)
      select_advance <= 1'b1;
    else if (select_advance)
      select_advance <= (!s_valid[7] || !two_halves) && (!s_valid[9] || few_bits(window_hits, 1'b0));
    else
      select_advance <= !update_valid || few_bits(update_mask, 1'b1);
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (phase == SELECT && select_advance != (compare_done && update_free))
      $error("a_fit: select_advance %0b does not match its compare and update state", select_advance);
  end
`endif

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
      else if (s_valid[8] && two_halves)
        compare_half <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == SELECT && s_valid[8] && !compare_half)
      low_in_window <= in_window;
    if (phase == SELECT && select_advance) begin
      // two_halves ? {in_window, low_in_window} : {8'd0, in_window}
      window_hits[15:8] <= (window_enable & {8{two_halves}}) & window_inside;
      window_hits[7:0] <= (low_in_window & {8{two_halves}}) | ((window_enable & {8{!two_halves}}) & window_inside);
      update_mask <= window_hits;
    end else if (update_mask != 16'd0) begin
      update_mask <= update_mask & (update_mask - 16'd1);
    end
  end

  // the add runs one cycle behind the track choice, a repeated track still reads the new sum
  logic               update_issue;
  logic               add_valid;
  logic signed [17:0] add_du;
  logic signed [17:0] add_v;
  logic signed [35:0] add_uu;
  logic signed [35:0] add_uv;
  logic               update_write;

  assign update_issue = phase == SELECT && update_valid && update_mask != 16'd0;
  assign update_write = (phase == SELECT && add_valid) || (phase == TIME_FIT && w_valid[5] && w_all);

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      add_valid <= 1'b0;
    else
      add_valid <= update_issue;
  end

  always_ff @(posedge clk) begin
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
    else if (sweep_begin)
      fresh[0] <= 1'b1;  // a sweep starts from zero
    else if (update_write)
      fresh[sums_address] <= 1'b0;
  end

  assign select_done = all_taken && !s0_valid && s_valid == '0 && !update_valid && !add_valid && peak_load[4];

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
  logic [1:0]         fallback_fetch;
  logic signed [17:0] fallback_slope;
  logic signed [17:0] fallback_offset;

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
    .fallback_slope  (fallback_slope),
    .fallback_offset (fallback_offset),
    .busy            (solve_busy),
    .done            (solve_done),
    .update          (solve_update),
    .slope           (solve_slope),
    .offset          (solve_offset)
  );


  // prediction table and its read port

  logic [11:0]  table_write;
  logic [8:0]   table_write_address;
  logic [107:0] table_write_data;
  logic [8:0]   table_read_address;
  logic [107:0] table_read_data;

  // a lane holds three 9-bit bytes (pad 8:0, then pad 11:9 with time 5:0, then time 13:6), so the
  // final times rewrite the last two bytes and need only pad 11:9
  // a word holds four tracks, because an EBR reads at most 36 bits a cycle in any mode, and three
  // of them in 512 x 36 then give four lanes of 27 bits
  // no read meets a write of the same word, so the read-first bypass is left out
  (* ram_style = "block", no_rw_check *)
  logic [107:0] table_memory [512];

  // the prediction's row constants sit in words whose row field (48..63) no row of the quadrant uses
  typedef logic [52:0] row_constants_t [ROWS];

  function automatic row_constants_t row_constants();
    for (int row = 0; row < ROWS; row++)
      row_constants[row] = {vote_tables::pad_count(FIRST_ROW + row), a_tables::radius_q4(FIRST_ROW + row),
                            a_tables::pad_scale(FIRST_ROW + row), a_tables::inverse_a(FIRST_ROW + row)};
  endfunction

  function automatic logic [8:0] constants_address(input logic [5:0] row);
    return {row[5], 2'b11, row[3:0], row[4], 1'b0};
  endfunction

  // the table functions go through a parameter because yosys evaluates them to zero in an initial block
  localparam row_constants_t ROW_CONSTANTS = row_constants();

  initial begin
    for (int row = 0; row < ROWS; row++)
      table_memory[constants_address(6'(row))] = 108'(ROW_CONSTANTS[row]);
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 12; b++)
      if (table_write[b])
        table_memory[table_write_address][9 * b +: 9] <= table_write_data[9 * b +: 9];
    table_read_data <= table_memory[table_read_address];
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      predict_pad[j] = table_read_data[27 * j +: 12];
      predict_time[j] = table_read_data[27 * j + 12 +: 14];
    end
  end

  // fine prediction, row by row over the tracks

  logic [5:0] predict_issue_row;
  logic [4:0] predict_issue_track;
  logic [4:0] predict_tracks;
  logic       predict_issuing;
  logic       predict_issue;

  logic       predict_row_end;
  logic [5:0] predict_row_next;

  assign predict_tracks = tracks == 5'd1 ? 5'd2 : tracks == 5'd9 ? 5'd10 : tracks;
  assign predict_row_end = predict_issue_track == predict_tracks - 5'd1;
  assign predict_row_next = predict_issue_row + 6'd1;
  assign predict_issue = phase == PREDICT && predict_issuing;

  logic [15:1]        q_valid;
  logic [5:0]         q_row [1:15];
  logic [3:0]         q_track [1:15];
  logic signed [17:0] q_slope [1:3];
  logic [12:0]        q_scale [1:13];
  logic [15:0]        q_radius [1:14];
  logic [7:0]         q_pads [1:14];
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

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if ((q_valid[1] || q_valid[3]) && !predicting)
      $error("a_fit: prediction operands while the shared multipliers serve pass 1 or the time fit");
    if (predicting && (phase == SELECT || phase == TIME_FIT))
      $error("a_fit: shared multipliers on the prediction during pass 1 or the time fit");
  end
`endif

  always_ff @(posedge clk) begin
    q_row[1] <= predict_issue_row;
    q_track[1] <= predict_issue_track[3:0];
    for (int i = 2; i <= 15; i++) begin
      q_row[i] <= q_row[i - 1];
      q_track[i] <= q_track[i - 1];
    end
    q_slope[1] <= line_read[35:18];
    q_offset <= line_read[17:0];
    q_inverse <= table_read_data[15:0];
    q_scale[1] <= table_read_data[28:16];
    q_radius[1] <= table_read_data[44:29];
    q_pads[1] <= table_read_data[52:45];
    for (int i = 2; i <= 13; i++)
      q_scale[i] <= q_scale[i - 1];
    for (int i = 2; i <= 14; i++) begin
      q_radius[i] <= q_radius[i - 1];
      q_pads[i] <= q_pads[i - 1];
    end
    for (int i = 2; i <= 3; i++)
      q_slope[i] <= q_slope[i - 1];

    // e = K 2^14 / A[row], then t = C1 + e (1 + t^2) three times
    q_e[3] <= clamp18(21'(point_p[0] >>> 16));
    for (int i = 4; i <= 11; i++)
      q_e[i] <= q_e[i - 1];
    begin
      logic signed [18:0] sum;
      sum = 19'(q_slope[3]) + 19'(q_e[3]);
      q_sum[4] <= sum;
      q_t0 <= clamp17(21'(sum));
    end
    for (int i = 5; i <= 12; i++)
      q_sum[i] <= q_sum[i - 1];
    q_t1 <= clamp17(21'(q_sum[6]) + 21'(mul_p[2] >>> 16));
    q_t2 <= clamp17(21'(q_sum[9]) + 21'(mul_p[4] >>> 16));
    q_t3 <= clamp17(21'(q_sum[12]) + 21'(mul_p[6] >>> 16));
    q_e2[5] <= 19'(point_p[5] >>> 16);
    for (int i = 6; i <= 12; i++)
      q_e2[i] <= q_e2[i - 1];
    q_s3 <= 17'(mul_p[5] >>> 16);

    // arc length factor less one, R (1 + t^2/2) (1 + e^2/6)
    q_factor <= 18'(q_s3 >> 1) + 18'(q_e2[12] >> 3) + 18'(q_e2[12] >> 5) + 18'(q_e2[12] >> 7) +
                18'(q_e2[12] >> 9);

    begin
      logic signed [20:0] pad_sum;
      pad_sum = 21'(signed'({1'b0, q_pads[14], 3'd0})) + 21'(mul_p[7] >>> 16);
      q_pad <= pad_sum[20] ? 12'd0 : pad_sum[19:12] != 8'd0 ? 12'd4095 : pad_sum[11:0];
    end
    q_length <= 18'(19'(signed'({1'b0, q_radius[14]})) + 19'(mul_p[8] >>> 16) - LENGTH_CENTER);
  end

  // four tracks make one table word, the arc lengths go to the picks memory one by one
  logic [3:0][11:0] pad_lanes;
  logic             group_end;
  logic             group_write;
  logic [7:0]       group_address;

  // groups may end in consecutive cycles (tracks 3 and 4 of five), which the registered write allows
  assign group_end = q_valid[15] && (q_track[15][1:0] == 2'd3 || 5'(q_track[15]) == predict_tracks - 5'd1);

  // the pad word goes out one cycle after the group ends
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      group_write <= 1'b0;
    else
      group_write <= phase == PREDICT && group_end;
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++)
      if (q_valid[15] && q_track[15][1:0] == 2'(j))
        pad_lanes[j] <= q_pad;
    if (group_end)
      group_address <= {q_row[15], q_track[15][3:2]};
  end

  // pass 2, nearest tracks and picks

  // four tracks are compared a cycle, so a cluster takes two steps, or four with more than eight tracks
  logic       picks_take;
  logic [1:0] picks_step;
  logic [1:0] picks_last_step;
  logic       picks_start;
  logic       picks_done;

  assign picks_last_step = two_halves ? 2'd3 : 2'd1;
  assign picks_take = phase == PICKS && picks_step == 2'd0 && reader_valid;
  assign reader_ready = (phase == SELECT && select_advance) || picks_take;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      picks_step <= '0;
    else if (picks_start)
      picks_step <= '0;
    else if (phase == PICKS && (picks_take || picks_step != 2'd0))
      picks_step <= picks_step == picks_last_step ? 2'd0 : picks_step + 2'd1;
  end

  // a step reads the table word of its four tracks, {row, step}, and compares their lanes
  logic        k_valid;
  logic [1:0]  k_step;
  logic        k_last;
  logic        k_point;
  logic [5:0]  k_local;
  logic [11:0] k_pad;
  logic [13:0] k_time;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      k_valid <= 1'b0;
    else
      k_valid <= phase == PICKS && (picks_take || picks_step != 2'd0);
  end

  always_ff @(posedge clk) begin
    k_step <= picks_step;
    k_last <= picks_step == picks_last_step;
    if (picks_take) begin
      k_point <= word_inside && {1'b0, word_pad} <= {1'b0, word_pads, 4'd0};
      k_local <= word_local;
      k_pad <= word_pad;
      k_time <= word_time;
    end
  end

  // keys order by validity, distance and track, so a tie goes to the lower track; every compare
  // below has the lower track in a, so the track field is left out of it
  typedef logic [10:0] key_t;

  function automatic key_t smaller(input key_t a, input key_t b);
    return a[10:4] <= b[10:4] ? a : b;
  endfunction

  function automatic key_t larger(input key_t a, input key_t b);
    return a[10:4] <= b[10:4] ? b : a;
  endfunction

  // the table output is registered once more, its block RAM has no output register here
  logic [107:0] table_data;
  logic         d_valid;
  logic [1:0]   d_step;
  logic         d_last;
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
    d_step <= k_step;
    d_last <= k_last;
    d_point <= k_point;
    d_pad <= k_pad;
    d_local <= k_local;
    d_time <= k_time;
  end

  logic        r_valid;
  logic        r_first;
  logic        r_last;
  logic [5:0]  r_local;
  logic [13:0] r_time;
  key_t        r_keys [4];

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      r_valid <= 1'b0;
    else
      r_valid <= d_valid;
  end

  always_ff @(posedge clk) begin
    r_first <= d_step == 2'd0;
    r_last <= d_last;
    r_local <= d_local;
    r_time <= d_time;
    // keys order every residual below 64, which holds the pad window; the tracks within the pad
    // window come first in that order, so the window is applied to the best two only, together
    // with the pick window
    for (int j = 0; j < 4; j++) begin
      logic signed [12:0] distance;
      logic signed [6:0]  short_distance;
      logic [6:0]         magnitude;
      logic [3:0]         track;
      logic               near;
      track = {d_step, 2'(j)};
      distance = 13'(signed'({1'b0, d_pad})) - 13'(signed'({1'b0, table_data[27 * j +: 12]}));
      short_distance = distance[6:0];
      magnitude = short_distance < 0 ? 7'(-short_distance) : 7'(short_distance);
      near = d_point && 5'(track) < tracks && distance[12:6] == {7{distance[6]}} && !magnitude[6];
      r_keys[j] <= {!near, magnitude[5:0], track};
    end
  end

  // best of each pair, then best two of the four, then merged over the steps of the cluster; the
  // pairs are registered so that no stage chains two key compares
  logic        p_valid;
  logic        p_first_step;
  logic        p_last;
  logic [5:0]  p_local;
  logic [13:0] p_time;
  key_t        p_low [2];
  key_t        p_high [2];

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      p_valid <= 1'b0;
    else
      p_valid <= r_valid;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      p_low[i] <= smaller(r_keys[2 * i], r_keys[2 * i + 1]);
      p_high[i] <= larger(r_keys[2 * i], r_keys[2 * i + 1]);
    end
    p_first_step <= r_first;
    p_last <= r_last;
    p_local <= r_local;
    p_time <= r_time;
  end

  logic        u_valid;
  logic        u_first_step;
  logic        u_last;
  logic [5:0]  u_local;
  logic [13:0] u_time;
  key_t        u_first;
  key_t        u_second;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      u_valid <= 1'b0;
    else
      u_valid <= p_valid;
  end

  always_ff @(posedge clk) begin
    u_first <= smaller(p_low[0], p_low[1]);
    u_second <= (p_low[0][10:4] <= p_low[1][10:4]) ? smaller(p_high[0], p_low[1]) :
                                                      smaller(p_low[0], p_high[1]);
    u_first_step <= p_first_step;
    u_last <= p_last;
    u_local <= p_local;
    u_time <= p_time;
  end

  key_t best_first;
  key_t best_second;
  key_t merged_first;
  key_t merged_second;

  assign merged_first = smaller(best_first, u_first);
  assign merged_second = best_first[10:4] <= u_first[10:4] ? smaller(best_second, u_first) :
                                                            smaller(best_first, u_second);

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
      c_valid <= phase == PICKS && u_valid && u_last;
      c_second <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (u_valid && !u_last) begin
      best_first <= u_first_step ? u_first : merged_first;
      best_second <= u_first_step ? u_second : merged_second;
    end
    if (u_valid && u_last) begin
      c_first_key <= merged_first;
      c_second_key <= merged_second;
      c_local <= u_local;
      c_time <= u_time;
    end
  end

  key_t       access_key;
  logic       access_valid;
  logic [9:0] access_address;

  assign access_key = c_second ? c_second_key : c_first_key;
  assign access_valid = (c_valid || c_second) && !access_key[10] && access_key[9:4] <= access_limit;
  assign access_address = {access_key[3:0], c_local};

  logic        a_valid;
  logic [9:0]  a_address;
  logic [5:0]  a_distance;
  logic [13:0] a_time;
  logic        m_valid;
  logic [9:0]  m_address;
  logic [5:0]  m_distance;
  logic [13:0] m_time;
  logic [7:0]  m_read;
  logic        last_valid;
  logic [9:0]  last_address;
  logic [7:0]  last_entry;
  logic [7:0]  older_entry;
  logic [7:0]  m_entry;
  logic [7:0]  m_update;
  logic        m_last_hit;
  logic        m_older_hit;
  logic        m_nearer;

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
    m_read <= picks_read_data[7:0];
  end

  // the RAM word is registered before use, so the two writes before an access are not yet in it.
  // The address compares are made a stage early, against the accesses then in last and older.
  always_ff @(posedge clk) begin
    m_last_hit <= m_valid && m_address == a_address;
    m_older_hit <= last_valid && last_address == a_address;
  end

  always_comb begin
    logic [1:0] picked;
    if (m_last_hit)
      m_entry = last_entry;
    else if (m_older_hit)
      m_entry = older_entry;
    else
      m_entry = m_read;
    picked = m_entry[7:6];
    m_nearer = picked == 2'd0 || m_distance < m_entry[5:0];
    m_update[5:0] = m_nearer ? m_distance : m_entry[5:0];
    m_update[7:6] = picked == 2'd2 ? 2'd2 : picked + 2'd1;
  end


  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      last_valid <= 1'b0;
    else
      last_valid <= m_valid;
  end

  always_ff @(posedge clk) begin
    last_address <= m_address;
    last_entry <= m_update;
    older_entry <= last_entry;
  end

  // pass 2 ends one stage early, which keeps the pair stage out of its cycle count: it waits for a
  // last step in u, for candidates and for an access in a, and the last pick is written in the cycle
  // that ends pass 2, two cycles before the first sweep reads
  assign picks_done = all_taken && picks_step == 2'd0 && !k_valid && !d_valid && !r_valid && !p_valid &&
                      !(u_valid && u_last) && !c_valid && !access_valid && !a_valid;

  // time fit in three rounds

  logic [1:0] round;
  logic [4:0] sweep_track;
  logic [5:0] sweep_row;
  logic       sweep_active;
  logic       sweep_issue;
  logic       sweeps_left;
  logic       sweep_every;
  logic       sweep_next;
  logic       sweep_again;
  logic signed [17:0] line_slope;
  logic signed [15:0] line_center;
  logic signed [15:0] f_center;

  logic [5:0] sweep_row_next;
  logic [4:0] sweep_track_next;
  logic       sweep_row_last;
  logic       sweep_track_last;

  assign sweep_issue = phase == TIME_FIT && sweep_active;
  assign sweep_row_next = sweep_row + 6'd1;
  assign sweep_track_next = sweep_track + 5'd1;
  assign sweep_row_last = sweep_row == 6'(ROWS - 1);
  assign sweep_track_last = sweep_track == tracks - 5'd1;

  logic [5:1]         w_last;
  logic [3:0]         w_track [1:5];
  logic [1:0]         w_round [1:5];
  logic [5:1]         w_every;
  logic [1:0]         w_count [2:4];
  logic [13:0]        time_expected;
  logic signed [35:0] time_product;

  // the time fit and the final times have a multiplier of their own
  always_ff @(posedge clk)
    time_product <= line_slope * w_length;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      w_valid <= '0;
    else
      w_valid <= {w_valid[4:1], sweep_issue};
  end

  // pick times are read from table word {1, row, group} a cycle ahead of the picks memory, so the
  // track's lane is registered
  always_ff @(posedge clk)
    sweep_time <= table_read_data[27 * sweep_track[1:0] + 12 +: 14];

`ifndef SYNTHESIS
  logic [8:0] ahead_address;

  always @(posedge clk) begin
    if (sweep_issue && ahead_address != {1'b1, sweep_row, sweep_track[3:2]})
      $error("a_fit: pick time of word %0h read ahead for row %0d", ahead_address, sweep_row);
    ahead_address <= table_read_address;
  end
`endif

  always_ff @(posedge clk) begin
    w_last[1] <= sweep_row_last;
    w_track[1] <= sweep_track[3:0];
    w_round[1] <= round;
    w_every[1] <= sweep_every;
    for (int i = 2; i <= 5; i++) begin
      w_last[i] <= w_last[i - 1];
      w_track[i] <= w_track[i - 1];
      w_round[i] <= w_round[i - 1];
      w_every[i] <= w_every[i - 1];
    end
    w_count[2] <= picks_read_data[7:6];
    w_time[2] <= sweep_time;
    w_length <= picks_read_data[26:9];
    for (int i = 3; i <= 4; i++) begin
      w_count[i] <= w_count[i - 1];
      w_time[i] <= w_time[i - 1];
    end
    // the sweeps and the final times share the time line registers, the time multiplier and this
    // clamp; a sweep holds its line from three cycles before its first read, so the delayed centre
    // serves both
    time_expected <= clamp_time(21'(f_center) + 21'(time_product >>> 16));

    // round 0 takes the rows with one pick, or every picked row on its second sweep, later rounds
    // keep picks near the line
    begin
      logic signed [14:0] residual;
      logic [14:0]        magnitude;
      residual = 15'(signed'({1'b0, w_time[4]})) - 15'(signed'({1'b0, time_expected}));
      magnitude = residual < 0 ? -residual : residual;
      w_all <= w_count[4] != 2'd0 && (w_round[4] == 2'd0 ? w_every[4] || w_count[4] == 2'd1 :
                                                             magnitude <= 15'(trim[w_round[4] == 2'd1 ? 0 : 1]));
    end
  end

  // the picks go through the sums of pass 1 in the sums memory, word 0; their count up to three is
  // kept here as well, so the sweep sequence does not wait for a memory read
  logic [1:0] sweep_picks;
  logic [1:0] sweep_total;
  logic       sweep_end;
  logic       sweep_few;
  logic       pending_valid;
  logic [3:0] pending_track;
  logic [1:0] pending_round;

  always_ff @(posedge clk) begin
    if (sweep_begin)
      sweep_picks <= '0;
    else if (w_valid[5] && w_all && sweep_picks != 2'd3)
      sweep_picks <= sweep_picks + 2'd1;
  end

  // the count with the pick that is added in this cycle
  assign sweep_total = w_all && sweep_picks != 2'd3 ? sweep_picks + 2'd1 : sweep_picks;

  // a first sweep of round 0 with fewer than three single picks is not solved, the track is swept
  // again over every picked row instead
  assign sweep_end = w_valid[5] && w_last[5];
  assign sweep_few = w_round[5] == 2'd0 && !w_every[5] && sweep_total != 2'd3;
  assign sweep_again = phase == TIME_FIT && sweep_end && sweep_few;

  logic solve_pending;
  logic pending_take;

  assign pending_take = phase == TIME_FIT && pending_valid && !solve_busy;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      pending_valid <= 1'b0;
    else if (sweep_end && !sweep_few)
      pending_valid <= 1'b1;
    else if (pending_take)
      pending_valid <= 1'b0;
  end

  // the count is taken as the sweep ends, so no memory read sits in front of the solver's start
  logic pending_two;

  always_ff @(posedge clk) begin
    if (w_valid[5] && w_last[5]) begin
      pending_track <= w_track[5];
      pending_round <= w_round[5];
      pending_two <= sweep_total[1];
    end
  end

  // the next sweep starts only after the solver has taken the sums, so word 0 needs no copy
  // later rounds need two picks, a round without them keeps the line
  assign solve_pending = pending_take && (pending_round == 2'd0 || pending_two);

  // final times, one row a cycle, with the arc length and pad bits 11:9 from the picks memory

  logic       times_active;
  logic       times_issue;

  assign times_issue = phase == TIMES && times_active;

  logic               x_valid;
  logic [3:0]         x_track;
  logic [5:0]         x_row;
  logic               e_valid;
  logic [1:0]         e_lane;
  logic [7:0]         e_address;
  logic [2:0]         e_pad_high;
  logic               f_valid;
  logic [1:0]         f_lane;
  logic [7:0]         f_address;
  logic [2:0]         f_pad_high;
  logic               g_valid;
  logic [1:0]         g_lane;
  logic [7:0]         g_address;
  logic [2:0]         g_pad_high;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      x_valid <= 1'b0;
      e_valid <= 1'b0;
      f_valid <= 1'b0;
      g_valid <= 1'b0;
    end else begin
      x_valid <= times_issue;
      e_valid <= x_valid;
      f_valid <= e_valid;
      g_valid <= f_valid;
    end
  end

  always_ff @(posedge clk) begin
    x_track <= sweep_track[3:0];
    x_row <= sweep_row;
    e_lane <= x_track[1:0];
    e_address <= {x_row, x_track[3:2]};
    e_pad_high <= picks_read_data[29:27];
    f_lane <= e_lane;
    f_address <= e_address;
    f_pad_high <= e_pad_high;
    f_center <= line_center;
    g_lane <= f_lane;
    g_address <= f_address;
    g_pad_high <= f_pad_high;
  end

  // table ports and multipliers by phase

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      table_write_data[27 * j +: 9] = pad_lanes[j][8:0];
      table_write_data[27 * j + 9 +: 3] = phase == TIMES ? g_pad_high : pad_lanes[j][11:9];
      table_write_data[27 * j + 12 +: 6] = phase == PICKS ? m_time[5:0] : time_expected[5:0];
      table_write_data[27 * j + 18 +: 9] = {1'b0, phase == PICKS ? m_time[13:6] : time_expected[13:6]};
    end

    // the prediction writes the first two bytes of every lane, the final times the last two of one
    table_write = '0;
    table_write_address = {1'b0, g_address};
    if (phase == PREDICT && group_write) begin
      table_write = {4{3'b011}};
      table_write_address = {1'b0, group_address};
    end else if (phase == TIMES && g_valid) begin
      table_write[3 * g_lane +: 3] = 3'b110;
    end else if (phase == PICKS && m_valid && m_nearer) begin
      // time of a nearer pick
      table_write[3 * m_address[7:6] +: 3] = 3'b110;
      table_write_address = {1'b1, m_address[5:0], m_address[9:8]};
    end
  end

  always_comb begin
    case (phase)
      PICKS:    table_read_address = picks_take ? {1'b0, word_local, 2'd0} : {1'b0, k_local, picks_step};
      SOLVE:    table_read_address = table_free ? constants_address(6'd0) : {1'b0, predict_row, predict_group};
      PREDICT:  table_read_address = constants_address(predict_row_end ? predict_row_next :
                                                                         predict_issue_row);
      TIME_FIT: table_read_address = {1'b1, sweep_active ? sweep_row_next : 6'd0, sweep_track[3:2]};
      default:  table_read_address = {1'b0, predict_row, predict_group};
    endcase
  end

  always_comb begin
    picks_read = 1'b0;
    picks_read_address = '0;
    picks_write = '0;
    picks_write_address = '0;
    // only the prediction writes bytes 1..3, so they need no select, and it clears byte 0
    picks_write_data = {6'd0, q_pad[11:9], q_length, 9'd0};
    case (phase)
      SELECT: begin
        picks_read = select_advance;
        picks_read_address = spare_address({2'b01, word_local});
      end
      PREDICT: begin
        picks_write = {4{q_valid[15]}};
        picks_write_address = {q_track[15], q_row[15]};
      end
      PICKS: begin
        picks_read = access_valid;
        picks_read_address = access_address;
        picks_write = {3'd0, m_valid};
        picks_write_address = m_address;
        picks_write_data[8:0] = {1'b0, m_update};
      end
      TIME_FIT, TIMES: begin
        picks_read = sweep_issue || times_issue;
        picks_read_address = {sweep_track[3:0], sweep_row};
      end
      SOLVE: begin
        picks_read = solve_start || fallback_fetch[0];
        picks_read_address = fallback_fetch[0] ? spare_address({1'b1, peak_read[6:0]}) :
                                                 spare_address({2'b00, peak_read[12:7]});
      end
      default: ;
    endcase
  end

  // the solver uses the fallback line only after its first products, long after these reads
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      fallback_fetch <= '0;
    else
      fallback_fetch <= {fallback_fetch[0], phase == SOLVE && solve_start};
  end

  always_ff @(posedge clk) begin
    if (fallback_fetch[0])
      fallback_slope <= picks_read_data[17:0];
    if (fallback_fetch[1])
      fallback_offset <= picks_read_data[17:0];
  end

  // prediction multiplier operands
  always_comb begin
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

    mul_a[7] = 18'(q_t3);
    mul_b[7] = 18'(signed'({1'b0, q_scale[13]}));
    mul_a[8] = 18'(signed'({1'b0, q_radius[13]}));
    mul_b[8] = 18'(q_factor);
  end

  // both solves read the sums memory
  assign solve_line = phase == TIME_FIT;
  assign solve_count = sums_read[142:132];
  assign solve_x = signed'(sums_read[131:106]);
  assign solve_y = signed'(sums_read[105:80]);
  assign solve_xx = sums_read[79:40];
  assign solve_xy = signed'(sums_read[39:0]);

  assign solve_start = (phase == SOLVE && !conformal_wait && conformal_track < tracks && !solve_busy) ||
                       solve_pending;

  // the sums address is a register, which takes the track one cycle after its choice in pass 1 and
  // conformal_track in every other phase; the time fit sums its picks in word 0 (conformal_track is
  // cleared as it begins), because the solver takes them before the next sweep begins
  always_comb begin
    conformal_next = conformal_track;
    if ((phase == SELECT && select_done) || (phase == PICKS && picks_done))
      conformal_next = '0;
    else if (phase == SOLVE && !solve_start && solve_done)
      conformal_next = conformal_track + 5'd1;
  end

  // the asynchronous reset keeps yosys from merging sums_address into the memory's read port,
  // which would add bypass logic for the write of the same cycle
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      conformal_track <= '0;
      sums_address <= '0;
    end else begin
      conformal_track <= conformal_next;
      sums_address <= select_start || (phase == SELECT && !select_done) ? update_track : conformal_next[3:0];
    end
  end

  // sequence

  logic [4:0] drain;

  // pass 1 reads from the cycle after the start, when the event registers hold the event
  logic select_begin;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      select_begin <= 1'b0;
    else
      select_begin <= select_start;
  end

  // the coder of the event before may read the table during pass 1 and the solves, so the
  // prediction waits until the table is free and the first row's constants have been read
  logic table_taken;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      table_taken <= 1'b0;
    else
      table_taken <= phase == SOLVE && table_free;
  end

  assign reader_start = select_begin || picks_start;
  assign select_start = phase == IDLE && start && !win_overflow && win_count != 5'd0;
  assign picks_start = phase == PREDICT && !predict_issuing && drain == 5'd0 && !group_write &&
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

  // taken == count a cycle ahead, so both pass ends start from a register
  always_ff @(posedge clk) begin
    logic [10:0] taken_next;
    logic [10:0] count_next;
    taken_next = reader_start ? 11'd0 : taken + 11'(reader_valid && reader_ready);
    count_next = phase == IDLE && start ? event_count : count;
    all_taken <= taken_next == count_next;
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (phase != IDLE && all_taken != (taken == count))
      $error("a_fit: all_taken %0b does not match taken %0d and count %0d", all_taken, taken, count);
  end
`endif

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase <= IDLE;
      win_release <= 1'b0;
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
      sweep_every <= 1'b0;
      times_active <= 1'b0;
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
            conformal_wait <= 1'b0;
          end

        // no solve starts or ends once every track is solved, so the move to the prediction does
        // not wait on the solver's state and the issue counters are cleared throughout
        SOLVE: begin
          if (solve_start)
            conformal_wait <= 1'b1;
          else if (solve_done)
            conformal_wait <= 1'b0;
          if (!conformal_wait && conformal_track == tracks && table_taken) begin
            phase <= PREDICT;
            predict_issuing <= 1'b1;
          end
          predict_issue_row <= '0;
          predict_issue_track <= '0;
        end

        PREDICT:
          if (predict_issuing) begin
            if (predict_row_end) begin
              predict_issue_track <= '0;
              predict_issue_row <= predict_row_next;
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
            sweep_every <= 1'b0;
          end

        TIME_FIT: begin
          if (sweep_begin) begin
            sweep_active <= 1'b1;
            sweep_row <= '0;
          end else if (sweep_active) begin
            sweep_row <= sweep_row_next;
            if (sweep_row_last)
              sweep_active <= 1'b0;
          end
          if (sweep_again)
            sweep_every <= 1'b1;
          if (sweep_next) begin
            sweep_every <= 1'b0;
            if (sweep_track_last) begin
              sweep_track <= '0;
              round <= round + 2'd1;
              if (round == 2'd2)
                sweeps_left <= 1'b0;
            end else begin
              sweep_track <= sweep_track_next;
            end
          end
          if (!sweeps_left && !sweep_active && w_valid == '0 && !pending_valid && !solve_busy &&
              !solve_start) begin
            phase <= TIMES;
            times_active <= 1'b1;
            sweep_row <= '0;
            sweep_track <= '0;
          end
        end

        // the final times go over the rows of one track after the other, on the sweep counters
        TIMES:
          if (times_active) begin
            if (sweep_row_last) begin
              sweep_row <= '0;
              sweep_track <= sweep_track_next;
              if (sweep_track_last)
                times_active <= 1'b0;
            end else begin
              sweep_row <= sweep_row_next;
            end
          end else if (!x_valid && !e_valid && !f_valid && !g_valid) begin
            phase <= READY;
          end

        default:
          if (tracks_release)
            phase <= IDLE;
      endcase
    end
  end

  // a first sweep of round 0 moves on only when its picks are counted at the end of the pipeline
  assign sweep_next = phase == TIME_FIT &&
                      ((sweep_issue && sweep_row_last && (round != 2'd0 || sweep_every)) ||
                       (sweep_end && w_round[5] == 2'd0 && !w_every[5] && !sweep_few));

  // a sweep waits for the pending sums to be taken and for its own track's last solve
  assign sweep_begin = phase == TIME_FIT && sweeps_left && !sweep_active && !pending_valid && w_valid == '0 &&
                       !((solve_busy || solve_done) && solve_track == sweep_track[3:0]) &&
                       !(pending_take && pending_track == sweep_track[3:0]);

  always_ff @(posedge clk) begin
    // a sweep takes its track's line once, the final times take one line a cycle
    if (sweep_begin || phase == TIMES) begin
      line_slope <= time_valid ? time_read[33:16] : '0;
      line_center <= time_valid ? time_read[15:0] : '0;
    end
    if (solve_start)
      solve_track <= phase == TIME_FIT ? pending_track : conformal_track[3:0];
  end

  // track parameters

  // the peaks go into their memory one a cycle during pass 1, while the window store still holds them
  always_ff @(posedge clk) begin
    if (select_start)
      peak_load <= '0;
    else if (phase == SELECT && !peak_load[4])
      peak_load <= peak_load + 5'd1;
    if (phase == SELECT && !peak_load[4])
      peak_memory[peak_load[3:0]] <= win_peaks[peak_load[3:0]];
  end

  // the coder's record port reads the memories whenever no phase of the fit needs them
  assign peak_read = peak_memory[phase == SOLVE ? conformal_track[3:0] : record_track];
  assign line_read = line_memory[phase == PREDICT ? predict_issue_track[3:0] : record_track];

  always_comb begin
    logic [3:0] address;
    if (phase == TIME_FIT)
      address = sweep_track[3:0];
    else if (phase == TIMES && x_valid)
      address = x_track;
    else
      address = record_track;
    time_read = time_memory[address];
    time_valid = time_written[address];
  end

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

  always_ff @(posedge clk)
    record_data <= {peak_read, line_read, time_valid ? time_read : 34'd0};

  always_ff @(posedge clk) begin
    if (phase == IDLE && start) begin
      first <= event_first;
      count <= event_count;
      tracks <= win_count;
      two_halves <= win_count > 5'd8;
      access_limit <= pad_window < pick_window ? pad_window : pick_window;
      trim[0] <= time_trim;
      trim[1] <= time_trim_fine;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if ((phase == PREDICT || phase == PICKS || phase == TIME_FIT || phase == TIMES) && !table_free)
      $error("a_fit: prediction table used while the coder still reads it");
  end
`endif

endmodule
