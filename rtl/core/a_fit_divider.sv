module a_fit_divider (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic [63:0]        dividend,
  input  logic [47:0]        divisor,
  input  logic               negative,
  output logic               done,
  output logic signed [21:0] quotient
);

  // the quotient saturates at 2^20 - 1, every caller clamps to 18 bits or less
  logic [63:0] dividend_hold;
  logic [47:0] divisor_1;
  logic [49:0] divisor_2;
  logic [49:0] divisor_3;
  logic [47:0] remainder;
  logic [19:0] low_bits;
  logic [19:0] bits;
  logic        overflow;
  logic        sign;
  logic        preparing;
  logic        busy;
  logic [3:0]  steps;

  // radix-4 digit, the largest multiple of the divisor that still fits
  function automatic logic [47:0] reduce(input logic [49:0] partial, output logic [1:0] digit);
    // the remainder is below the divisor, so bits 49:48 of a difference are never needed
    // verilator lint_off UNUSEDSIGNAL
    logic [50:0] less_3;
    logic [50:0] less_2;
    logic [50:0] less_1;
    // verilator lint_on UNUSEDSIGNAL
    less_3 = {1'b0, partial} - {1'b0, divisor_3};
    less_2 = {1'b0, partial} - {1'b0, divisor_2};
    less_1 = {1'b0, partial} - {3'b0, divisor_1};
    if (!less_3[50]) begin
      digit = 2'd3;
      return less_3[47:0];
    end else if (!less_2[50]) begin
      digit = 2'd2;
      return less_2[47:0];
    end else if (!less_1[50]) begin
      digit = 2'd1;
      return less_1[47:0];
    end
    digit = 2'd0;
    return partial[47:0];
  endfunction

  // two quotient bits per cycle, because two chained digits do not close at 120 MHz
  logic [47:0] next_remainder;
  logic [1:0]  digit;

  always_comb
    next_remainder = reduce({remainder, low_bits[19:18]}, digit);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy <= 1'b0;
      preparing <= 1'b0;
      done <= 1'b0;
      steps <= '0;
    end else begin
      done <= 1'b0;
      preparing <= start;
      if (start) begin
        busy <= 1'b1;
        steps <= 4'd10;
      end else if (busy && !preparing) begin
        steps <= steps - 4'd1;
        if (steps == 4'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      dividend_hold <= dividend;
      divisor_1 <= divisor;
      sign <= negative;
    end else if (preparing) begin
      divisor_2 <= {1'b0, divisor_1, 1'b0};
      divisor_3 <= {2'b0, divisor_1} + {1'b0, divisor_1, 1'b0};
      remainder <= 48'(dividend_hold[63:20]);
      overflow <= {4'd0, dividend_hold[63:20]} >= divisor_1;
      low_bits <= dividend_hold[19:0];
      bits <= '0;
    end else if (busy) begin
      remainder <= next_remainder;
      low_bits <= {low_bits[17:0], 2'd0};
      bits <= {bits[17:0], digit};
    end
  end

  always_comb begin
    logic [20:0] magnitude;
    magnitude = overflow ? 21'h0fffff : {1'b0, bits};
    quotient = sign ? -22'(signed'({1'b0, magnitude})) : 22'(signed'({1'b0, magnitude}));
  end

endmodule
