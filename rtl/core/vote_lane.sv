module vote_lane #(
  parameter int BANK = 0,
  parameter bit SINE_FROM_RAM = 1'b0,
  parameter bit SINE_PARTNER = 1'b0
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

  // word of the shared block RAM, {E[m] - E[m - 2], E[m]} with E[m] = 128 m - S[m], addressed
  // a stage early; an odd lane takes the word of its neighbour at m + 2
  output logic [8:0]         sine_index,
  input  logic [15:0]        sine_read,

  // signed deficit for the odd logic lane beside it
  output logic [10:0]        partner_out,
  input  logic [10:0]        partner_in,

  output logic               vote_valid,
  output logic               vote_page,
  output logic [5:0]         vote_row_tag,
  output logic [9:0]         vote_address
);

  import vote_tables::sine;

  // S[m] = 128 m - D[m] for m >= 0 and 128 m + D[-m] below zero, with D[k] = 128 k - SINE[k];
  // D needs 10 bits where SINE needs 14, so its table is about half the size, and the table
  // stage inverts it for m >= 0 so that one adder with a carry-in forms S[m]
  localparam int MAGNITUDES = 129;

  function automatic logic [MAGNITUDES*10-1:0] deficit_table();
    for (int k = 0; k < MAGNITUDES; k++)
      deficit_table[10*k +: 10] = 10'(128 * k - int'(sine(k)));
  endfunction

  localparam logic [MAGNITUDES*10-1:0] DEFICIT = deficit_table();

  // in logic, a block RAM per lane would exceed the budget
  (* rom_style = "logic" *)
  logic [9:0] deficit_rom [MAGNITUDES];

  initial begin
    for (int k = 0; k < MAGNITUDES; k++)
      deficit_rom[k] = DEFICIT[10*k +: 10];
  end

  // step E[m + 2] - E[m], 0 to 31, by the lane's own m. The neighbour at m + 2 clamps its
  // magnitude at 128, so E[129] reads as E[128].
  function automatic int excess(int m);
    return m < 0 ? -(128 * -m - int'(sine(-m))) : 128 * m - int'(sine(m));
  endfunction

  function automatic logic [256*5-1:0] step_table();
    for (int i = 0; i < 256; i++) begin
      int m;
      m = i < 128 ? i : i - 256;
      step_table[5*i +: 5] = 5'(excess(m + 2 > 128 ? 128 : m + 2) - excess(m));
    end
  endfunction

  localparam logic [256*5-1:0] STEP = step_table();

  (* rom_style = "logic" *)
  logic [4:0] step_rom [256];

  initial begin
    for (int i = 0; i < 256; i++)
      step_rom[i] = STEP[5*i +: 5];
  end

  logic [5:1] valid;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      valid <= '0;
    else
      valid <= {valid[4:1], issue};
  end

  // m = J + 63 - 2a with a = 8 * slot + BANK
  logic signed [9:0]  index_1;
  logic signed [16:0] slope_1;
  logic               page_1;
  logic [5:0]         row_tag_1;
  logic [2:0]         slot_1;

  // one adder for both cases
  always_ff @(posedge clk) begin
    index_1 <= (first ? base : index_1) + (first ? 10'(63 - 2 * BANK) : -10'sd16);
    if (first) begin
      slope_1 <= slope;
      page_1 <= page;
      row_tag_1 <= row_tag;
    end
    slot_1 <= slot;
  end

  logic               in_table_2;
  logic               negative_2;
  logic [7:0]         index_2;
  logic [7:0]         magnitude_2;
  logic signed [16:0] slope_2;
  logic               page_2;
  logic [5:0]         row_tag_2;
  logic [2:0]         slot_2;

  always_ff @(posedge clk) begin
    in_table_2 <= index_1[9:7] == 3'b000 || index_1[9:7] == 3'b111;
    negative_2 <= index_1[9];
    index_2 <= index_1[7:0];
    magnitude_2 <= index_1[9] ? 8'(-index_1) : 8'(index_1);
    slope_2 <= slope_1;
    page_2 <= page_1;
    row_tag_2 <= row_tag_1;
    slot_2 <= slot_1;
  end

  logic [7:0]         magnitude_clamped;
  logic               in_table_3;
  logic               negative_3;
  logic [7:0]         index_3;
  logic [9:0]         deficit_3;
  logic signed [16:0] slope_3;
  logic               page_3;
  logic [5:0]         row_tag_3;
  logic [2:0]         slot_3;

  assign magnitude_clamped = magnitude_2[7] ? 8'd128 : {1'b0, magnitude_2[6:0]};
  assign sine_index = index_1[8:0];

  logic [15:0] sine_word_3;
  logic [4:0]  step_3;

  always_ff @(posedge clk) begin
    sine_word_3 <= sine_read;
    step_3 <= step_rom[index_2];
  end

  assign partner_out = {negative_3, deficit_3};

  always_ff @(posedge clk) begin
    in_table_3 <= in_table_2;
    negative_3 <= negative_2;
    index_3 <= index_2;
    deficit_3 <= negative_2 ? deficit_rom[magnitude_clamped] : ~deficit_rom[magnitude_clamped];
    slope_3 <= slope_2;
    page_3 <= page_2;
    row_tag_3 <= row_tag_2;
    slot_3 <= slot_2;
  end

  logic               in_table_4;
  logic signed [14:0] sine_4;
  logic signed [16:0] slope_4;
  logic               page_4;
  logic [5:0]         row_tag_4;
  logic [2:0]         slot_4;

  always_ff @(posedge clk) begin
    in_table_4 <= in_table_3;
    if (SINE_FROM_RAM && SINE_PARTNER)
      sine_4 <= {index_3, 2'b00, sine_word_3[15:11]} - 15'(signed'(sine_word_3[10:0]));
    else if (SINE_FROM_RAM)
      sine_4 <= {index_3, 7'd0} - 15'(signed'(sine_word_3[10:0]));
    else if (SINE_PARTNER)
      sine_4 <= {index_3, 2'b00, step_3} + {{5{!partner_in[10]}}, partner_in[9:0]} + 15'(!partner_in[10]);
    else
      sine_4 <= {index_3, 7'd0} + {{5{!negative_3}}, deficit_3} + 15'(!negative_3);
    slope_4 <= slope_3;
    page_4 <= page_3;
    row_tag_4 <= row_tag_3;
    slot_4 <= slot_3;
  end

  // p = s * S[m]
  // the shifts drop the low product bits
  // verilator lint_off UNUSEDSIGNAL
  logic signed [31:0] product_5;
  // verilator lint_on UNUSEDSIGNAL
  logic               in_table_5;
  logic               page_5;
  logic [5:0]         row_tag_5;
  logic [2:0]         slot_5;

  always_ff @(posedge clk) begin
    product_5 <= slope_4 * sine_4;
    in_table_5 <= in_table_4;
    page_5 <= page_4;
    row_tag_5 <= row_tag_4;
    slot_5 <= slot_4;
  end

  // n = (p >> 23) + 64, kept when 0 <= n < 128
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      vote_valid <= 1'b0;
    else
      vote_valid <= valid[5] && in_table_5 &&
                    (product_5[31:29] == 3'b000 || product_5[31:29] == 3'b111);
  end

  always_ff @(posedge clk) begin
    vote_page <= page_5;
    vote_row_tag <= row_tag_5;
    vote_address <= {slot_5, ~product_5[29], product_5[28:23]};
  end

endmodule
