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

  // row tables by local row. A row outside the quadrant casts no vote, so its entries are free
  // and repeat the last row, which gives smaller tables than a forced entry 0.
  function automatic int table_source(int local_index);
    return FIRST_ROW + (local_index < QUADRANT_ROWS ? local_index : QUADRANT_ROWS - 1);
  endfunction

  function automatic logic [64*37-1:0] row_words();
    for (int r = 0; r < 64; r++)
      row_words[37*r +: 37] = {row_gain(table_source(r)), row_scale(table_source(r)),
                               pad_count(table_source(r))};
  endfunction

  localparam logic [64*37-1:0] ROW_WORDS = row_words();

  (* rom_style = "logic" *)
  logic [36:0] row_rom [64];

  initial begin
    for (int r = 0; r < 64; r++)
      row_rom[r] = ROW_WORDS[37*r +: 37];
  end

  logic [12:0] gain_2;
  logic [15:0] scale_2;
  logic [10:0] half_width_2;

  always_ff @(posedge clk) begin
    if (valid[1]) begin
      gain_2 <= row_rom[local_row_1][36:24];
      scale_2 <= row_rom[local_row_1][23:8];
      half_width_2 <= {row_rom[local_row_1][7:0], 3'b000};
    end
  end

  // yp = P - 16 * npads / 2, and no vote for a pad beyond the row
  logic               pad_ok_3;
  logic signed [12:0] offset_3;

  always_ff @(posedge clk) begin
    if (valid[2]) begin
      pad_ok_3 <= !({half_width_2, 1'b0} < pad_1);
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

  // t2 = t*t >> 16 reaches 2,037 for a cluster that votes, so t2 * t takes one multiplier.
  // A cluster that casts no vote may overflow it, and its results are never used.
  logic [16:0]        square_7;
  logic signed [17:0] cosine_7;

  always_ff @(posedge clk) begin
    square_7 <= square_6[32:16];
    cosine_7 <= 18'sd65536 - signed'({1'b0, square_6[33:17]});
  end

  // t2 * t and A * c
  // verilator lint_off UNUSEDSIGNAL
  logic signed [35:0] cube_8;
  logic signed [33:0] slope_product_8;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk) begin
    cube_8 <= signed'({1'b0, square_7}) * tangent_5;
    slope_product_8 <= signed'({1'b0, scale_2}) * cosine_7;
  end

  // t3 = t2 * t >> 16 and s = (A * c) >> 16, t3 within 10 bits for a voting cluster
  logic signed [11:0] cube_9;
  logic signed [16:0] slope_9;

  always_ff @(posedge clk) begin
    cube_9 <= cube_8[27:16];
    if (valid[8])
      slope_9 <= slope_product_8[32:16];
  end

  // atan(t) ~ t - t^3/3 as four shifted terms
  logic signed [11:0] terms_low_10;
  logic signed [11:0] terms_high_10;

  always_ff @(posedge clk) begin
    terms_low_10 <= (cube_9 >>> 2) + (cube_9 >>> 4);
    terms_high_10 <= (cube_9 >>> 6) + (cube_9 >>> 8);
  end

  logic signed [11:0] correction_11;

  always_ff @(posedge clk) begin
    correction_11 <= terms_low_10 + terms_high_10;
  end

  // J, the lanes add 63, and phi fits 16 bits for a voting cluster
  logic signed [15:0] angle;

  assign angle = 16'(tangent_5) - 16'(correction_11);

  always_ff @(posedge clk) begin
    out_base <= 10'(angle >>> 8);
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
