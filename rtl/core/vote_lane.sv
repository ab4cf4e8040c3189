module vote_lane #(
  parameter int BANK = 0
) (
  input  logic               clk,
  input  logic               rst,

  input  logic               issue,
  input  logic               first,
  input  logic [2:0]         slot,
  input  logic               page,
  input  logic [5:0]         row_tag,
  input  logic signed [9:0]  base,
  input  logic signed [16:0] slope,
  input  logic signed [16:0] slope_negated,

  output logic               vote_valid,
  output logic               vote_page,
  output logic [5:0]         vote_row_tag,
  output logic [9:0]         vote_address
);

  import vote_tables::sine;

  logic [4:1] valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      valid <= '0;
    else
      valid <= {valid[3:1], issue};
  end

  // m = J + 63 - 2a with a = 8 * slot + BANK
  logic signed [9:0]  index_1;
  logic signed [16:0] slope_1;
  logic signed [16:0] slope_negated_1;
  logic               page_1;
  logic [5:0]         row_tag_1;
  logic [2:0]         slot_1;

  always_ff @(posedge clk) begin
    if (first) begin
      index_1 <= base - 10'(2 * BANK);
      slope_1 <= slope;
      slope_negated_1 <= slope_negated;
      page_1 <= page;
      row_tag_1 <= row_tag;
    end else begin
      index_1 <= index_1 - 10'sd16;
    end
    slot_1 <= slot;
  end

  // S[m] = sign(m) * SINE[|m|], the sign is moved onto the slope
  logic               in_table_2;
  logic [7:0]         magnitude_2;
  logic signed [16:0] operand_2;
  logic               page_2;
  logic [5:0]         row_tag_2;
  logic [2:0]         slot_2;

  always_ff @(posedge clk) begin
    in_table_2 <= index_1[9:7] == 3'b000 || index_1[9:7] == 3'b111;
    magnitude_2 <= index_1[9] ? 8'(-index_1) : 8'(index_1);
    operand_2 <= index_1[9] ? slope_negated_1 : slope_1;
    page_2 <= page_1;
    row_tag_2 <= row_tag_1;
    slot_2 <= slot_1;
  end

  logic               in_table_3;
  logic [13:0]        sine_3;
  logic signed [16:0] operand_3;
  logic               page_3;
  logic [5:0]         row_tag_3;
  logic [2:0]         slot_3;

  always_ff @(posedge clk) begin
    in_table_3 <= in_table_2;
    sine_3 <= sine(magnitude_2[7] ? 128 : int'(magnitude_2[6:0]));
    operand_3 <= operand_2;
    page_3 <= page_2;
    row_tag_3 <= row_tag_2;
    slot_3 <= slot_2;
  end

  // p = s * S[m]
  // the shifts drop the low product bits
  // verilator lint_off UNUSEDSIGNAL
  logic signed [31:0] product_4;
  // verilator lint_on UNUSEDSIGNAL
  logic               in_table_4;
  logic               page_4;
  logic [5:0]         row_tag_4;
  logic [2:0]         slot_4;

  always_ff @(posedge clk) begin
    product_4 <= operand_3 * signed'({1'b0, sine_3});
    in_table_4 <= in_table_3;
    page_4 <= page_3;
    row_tag_4 <= row_tag_3;
    slot_4 <= slot_3;
  end

  // n = (p >> 23) + 64, kept when 0 <= n < 128
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      vote_valid <= 1'b0;
    else
      vote_valid <= valid[4] && in_table_4 &&
                    (product_4[31:29] == 3'b000 || product_4[31:29] == 3'b111);
  end

  always_ff @(posedge clk) begin
    vote_page <= page_4;
    vote_row_tag <= row_tag_4;
    vote_address <= {slot_4, ~product_4[29], product_4[28:23]};
  end

endmodule
