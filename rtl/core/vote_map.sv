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
  output logic signed [16:0] out_slope
);

  import vote_tables::*;

  localparam int FIRST_ROW = QUADRANT * QUADRANT_ROWS;
  localparam int STAGES = 12;

  logic [STAGES:1] valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      valid <= '0;
    else
      valid <= {valid[STAGES-1:1], in_valid};
  end

  // clusters enter at least eight cycles apart, so a value that is used fewer than eight
  // cycles after it is formed is held in one register loaded by the stage valid, not shifted
  // down the pipeline; the row tag, page and range flags take two such registers

  // local row, rows below the quadrant wrap to large values
  logic [8:0]  local_row;
  logic [5:0]  local_row_1;
  logic        row_ok_1;
  logic        page_1;
  logic [5:0]  row_tag_1;
  logic [11:0] pad_1;

  assign local_row = {1'b0, in_row} - 9'(FIRST_ROW);

  // row tag, local row + 1, so that the cleared value 0 matches no row
  always_ff @(posedge clk) begin
    if (in_valid) begin
      local_row_1 <= local_row[5:0];
      row_ok_1 <= local_row < 9'(QUADRANT_ROWS);
      page_1 <= in_page;
      row_tag_1 <= local_row[5:0] + 6'd1;
      pad_1 <= in_pad;
    end
  end

  // row tables, rows outside the quadrant read entry 0 and cast no vote
  logic [5:0]  table_row;
  logic [12:0] gain_2;
  logic [15:0] scale_2;
  logic [10:0] half_width_2;

  assign table_row = row_ok_1 ? local_row_1 : 6'd0;

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      gain_2 <= row_gain(FIRST_ROW + int'(table_row));
      scale_2 <= row_scale(FIRST_ROW + int'(table_row));
      half_width_2 <= {pad_count(FIRST_ROW + int'(table_row)), 3'b000};
    end
  end

  // yp = P - 16 * npads / 2, and no vote for a pad beyond the row
  logic               pad_ok_3;
  logic signed [12:0] offset_3;

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      pad_ok_3 <= pad_1 <= {half_width_2, 1'b0};
      offset_3 <= signed'({1'b0, pad_1}) - signed'({2'b00, half_width_2});
    end
  end

  // the shifts drop low product bits, so the products carry lint waivers

  // t = (yp * G) >> 8
  // verilator lint_off UNUSEDSIGNAL
  logic signed [26:0] tangent_product_4;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk) begin
    tangent_product_4 <= offset_3 * signed'({1'b0, gain_2});
  end

  // chained multipliers can sit in different rows, so a register stage
  // follows each product to carry it across
  logic signed [17:0] tangent_5;

  always_ff @(posedge clk) begin
    if (valid[4])
      tangent_5 <= tangent_product_4[25:8];
  end

  // t * t
  // verilator lint_off UNUSEDSIGNAL
  logic signed [35:0] square_6;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk) begin
    square_6 <= tangent_5 * tangent_5;
  end

  // t2 = t*t >> 16 is up to 18 bits unsigned, so t2 * t is formed as
  // 2 * (t2 >> 1) * t + t2[0] * t to keep each multiplier at 18 x 18
  logic [16:0]        square_half_7;
  logic               square_odd_7;
  logic signed [17:0] cosine_7;

  always_ff @(posedge clk) begin
    square_half_7 <= square_6[33:17];
    square_odd_7 <= square_6[16];
    cosine_7 <= 18'sd65536 - signed'({1'b0, square_6[33:17]});
  end

  // (t2 >> 1) * t and A * c
  logic signed [35:0] cube_half_8;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [33:0] slope_product_8;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk) begin
    cube_half_8 <= signed'({1'b0, square_half_7}) * tangent_5;
    slope_product_8 <= signed'({1'b0, scale_2}) * cosine_7;
  end

  // t3 and s = (A * c) >> 16
  // verilator lint_off UNUSEDSIGNAL
  logic signed [36:0] cube_sum;
  // verilator lint_on UNUSEDSIGNAL
  logic               square_odd_8;

  always_ff @(posedge clk) begin
    if (valid[7])
      square_odd_8 <= square_odd_7;
  end

  assign cube_sum = {cube_half_8, 1'b0} + (square_odd_8 ? 37'(tangent_5) : 37'sd0);

  logic signed [19:0] cube_9;
  logic signed [16:0] slope_9;

  always_ff @(posedge clk) begin
    cube_9 <= cube_sum[35:16];
    if (valid[8])
      slope_9 <= slope_product_8[32:16];
  end

  // atan(t) ~ t - t^3/3 as four shifted terms
  logic signed [17:0] terms_low_10;
  logic signed [17:0] terms_high_10;

  always_ff @(posedge clk) begin
    terms_low_10 <= 18'(cube_9 >>> 2) + 18'(cube_9 >>> 4);
    terms_high_10 <= 18'(cube_9 >>> 6) + 18'(cube_9 >>> 8);
  end

  logic signed [17:0] correction_11;

  always_ff @(posedge clk) begin
    correction_11 <= terms_low_10 + terms_high_10;
  end

  // J + 63
  logic signed [18:0] angle;

  assign angle = 19'(tangent_5) - 19'(correction_11);

  always_ff @(posedge clk) begin
    out_base <= 10'(angle >>> 8) + 10'sd63;
  end

  // second copies of the row fields for the end of the pipeline
  logic       page_late;
  logic [5:0] row_tag_late;
  logic       in_range_late;

  always_ff @(posedge clk) begin
    if (valid[6]) begin
      page_late <= page_1;
      row_tag_late <= row_tag_1;
      in_range_late <= row_ok_1 && pad_ok_3;
    end
  end

  assign out_valid = valid[STAGES];
  assign out_page = page_late;
  assign out_row_tag = row_tag_late;
  assign out_in_range = in_range_late;
  assign out_slope = slope_9;

endmodule
