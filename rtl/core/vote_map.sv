module vote_map #(
  parameter int QUADRANT = 0
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               in_valid,
  input  logic               in_page,
  input  logic [7:0]         in_row,
  input  logic [11:0]        in_pad,

  output logic               out_valid,
  output logic               out_page,
  output logic [5:0]         out_row_tag,
  output logic               out_in_range,
  output logic signed [9:0]  out_base,
  output logic signed [16:0] out_slope,
  output logic signed [16:0] out_slope_negated
);

  import vote_tables::*;

  localparam int FIRST_ROW = QUADRANT * QUADRANT_ROWS;
  localparam int STAGES = 13;

  logic [STAGES:1] valid;
  logic [STAGES:1] page;
  logic [5:0]      row_tag [1:STAGES];
  logic [STAGES:1] row_ok;
  logic [STAGES:3] pad_ok;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      valid <= '0;
    else
      valid <= {valid[STAGES-1:1], in_valid};
  end

  // local row, rows below the quadrant wrap to large values
  logic [8:0]  local_row;
  logic [5:0]  local_row_1;
  logic [11:0] pad_1;

  assign local_row = {1'b0, in_row} - 9'(FIRST_ROW);

  always_ff @(posedge clk) begin
    page <= {page[STAGES-1:1], in_page};
    row_ok <= {row_ok[STAGES-1:1], local_row < 9'(QUADRANT_ROWS)};
    local_row_1 <= local_row[5:0];
    pad_1 <= in_pad;
  end

  // row tag, local row + 1, so that the cleared value 0 matches no row
  always_ff @(posedge clk) begin
    row_tag[1] <= local_row[5:0] + 6'd1;
    for (int k = 2; k <= STAGES; k++)
      row_tag[k] <= row_tag[k-1];
  end

  // row tables, rows outside the quadrant read entry 0 and cast no vote
  logic [5:0]  table_row;
  logic [12:0] gain_2;
  logic [15:0] scale_2;
  logic [10:0] half_width_2;
  logic [11:0] pad_2;

  assign table_row = row_ok[1] ? local_row_1 : 6'd0;

  always_ff @(posedge clk) begin
    gain_2 <= row_gain(FIRST_ROW + int'(table_row));
    scale_2 <= row_scale(FIRST_ROW + int'(table_row));
    half_width_2 <= {pad_count(FIRST_ROW + int'(table_row)), 3'b000};
    pad_2 <= pad_1;
  end

  // yp = P - 16 * npads / 2, and no vote for a pad beyond the row
  logic signed [12:0] offset_3;
  logic [12:0]        gain_3;
  logic [15:0]        scale_3;

  always_ff @(posedge clk) begin
    pad_ok <= {pad_ok[STAGES-1:3], pad_2 <= {half_width_2, 1'b0}};
    offset_3 <= signed'({1'b0, pad_2}) - signed'({2'b00, half_width_2});
    gain_3 <= gain_2;
    scale_3 <= scale_2;
  end

  // the shifts drop low product bits, so the products carry lint waivers

  // t = (yp * G) >> 8
  // verilator lint_off UNUSEDSIGNAL
  logic signed [26:0] tangent_product_4;
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0]        scale_4;

  always_ff @(posedge clk) begin
    tangent_product_4 <= offset_3 * signed'({1'b0, gain_3});
    scale_4 <= scale_3;
  end

  // chained multipliers can sit in different rows, so a register stage
  // follows each product to carry it across
  logic signed [17:0] tangent_5;
  logic [15:0]        scale_5;

  always_ff @(posedge clk) begin
    tangent_5 <= tangent_product_4[25:8];
    scale_5 <= scale_4;
  end

  // t * t
  // verilator lint_off UNUSEDSIGNAL
  logic signed [35:0] square_6;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [17:0] tangent_6;
  logic [15:0]        scale_6;

  always_ff @(posedge clk) begin
    square_6 <= tangent_5 * tangent_5;
    tangent_6 <= tangent_5;
    scale_6 <= scale_5;
  end

  // t2 = t*t >> 16 is up to 18 bits unsigned, so t2 * t is formed as
  // 2 * (t2 >> 1) * t + t2[0] * t to keep each multiplier at 18 x 18
  logic [16:0]        square_half_7;
  logic               square_odd_7;
  logic signed [17:0] cosine_7;
  logic signed [17:0] tangent_7;
  logic [15:0]        scale_7;

  always_ff @(posedge clk) begin
    square_half_7 <= square_6[33:17];
    square_odd_7 <= square_6[16];
    cosine_7 <= 18'sd65536 - signed'({1'b0, square_6[33:17]});
    tangent_7 <= tangent_6;
    scale_7 <= scale_6;
  end

  // (t2 >> 1) * t and A * c
  logic signed [35:0] cube_half_8;
  logic               square_odd_8;
  logic signed [17:0] tangent_8;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [33:0] slope_product_8;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk) begin
    cube_half_8 <= signed'({1'b0, square_half_7}) * tangent_7;
    square_odd_8 <= square_odd_7;
    tangent_8 <= tangent_7;
    slope_product_8 <= signed'({1'b0, scale_7}) * cosine_7;
  end

  // t3 and s = (A * c) >> 16
  // verilator lint_off UNUSEDSIGNAL
  logic signed [36:0] cube_sum;
  // verilator lint_on UNUSEDSIGNAL
  assign cube_sum = {cube_half_8, 1'b0} + (square_odd_8 ? 37'(tangent_8) : 37'sd0);

  logic signed [19:0] cube_9;
  logic signed [17:0] tangent_9;
  logic signed [16:0] slope_9;
  logic signed [16:0] slope_negated_9;

  always_ff @(posedge clk) begin
    cube_9 <= cube_sum[35:16];
    tangent_9 <= tangent_8;
    slope_9 <= slope_product_8[32:16];
    slope_negated_9 <= -slope_product_8[32:16];
  end

  // atan(t) ~ t - t^3/3 as four shifted terms
  logic signed [17:0] terms_low_10;
  logic signed [17:0] terms_high_10;
  logic signed [17:0] tangent_10;
  logic signed [16:0] slope_10;
  logic signed [16:0] slope_negated_10;

  always_ff @(posedge clk) begin
    terms_low_10 <= 18'(cube_9 >>> 2) + 18'(cube_9 >>> 4);
    terms_high_10 <= 18'(cube_9 >>> 6) + 18'(cube_9 >>> 8);
    tangent_10 <= tangent_9;
    slope_10 <= slope_9;
    slope_negated_10 <= slope_negated_9;
  end

  logic signed [17:0] correction_11;
  logic signed [17:0] tangent_11;
  logic signed [16:0] slope_11;
  logic signed [16:0] slope_negated_11;

  always_ff @(posedge clk) begin
    correction_11 <= terms_low_10 + terms_high_10;
    tangent_11 <= tangent_10;
    slope_11 <= slope_10;
    slope_negated_11 <= slope_negated_10;
  end

  logic signed [18:0] angle_12;
  logic signed [16:0] slope_12;
  logic signed [16:0] slope_negated_12;

  always_ff @(posedge clk) begin
    angle_12 <= 19'(tangent_11) - 19'(correction_11);
    slope_12 <= slope_11;
    slope_negated_12 <= slope_negated_11;
  end

  // J + 63
  always_ff @(posedge clk) begin
    out_base <= 10'(angle_12 >>> 8) + 10'sd63;
    out_slope <= slope_12;
    out_slope_negated <= slope_negated_12;
  end

  assign out_valid = valid[STAGES];
  assign out_page = page[STAGES];
  assign out_row_tag = row_tag[STAGES];
  assign out_in_range = row_ok[STAGES] && pad_ok[STAGES];

endmodule
