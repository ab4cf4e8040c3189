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
  logic [47:0] divisor_hold;
  logic [47:0] remainder;
  logic [20:0] low_bits;
  logic        sign;
  logic        busy;
  logic [4:0]  steps;

  // one quotient bit per cycle, the dividend bits leave low_bits at the top as the quotient bits enter
  // at the bottom; the first bit compares dividend 63:20 with the divisor and marks an overflow
  logic [49:0] difference;

  assign difference = {1'b0, remainder, low_bits[20]} - {2'b0, divisor_hold};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      steps <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        steps <= 5'd21;
      end else if (busy) begin
        steps <= steps - 5'd1;
        if (steps == 5'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // a negative dividend comes in less one, so its quotient is one more when the last remainder is
  // the divisor less one; a step leaves that remainder when its difference is -1, or when it had it
  // already and shifts in a one
  logic last_below;

  // after an overflow the remainder may leave its 48 bits, which no longer matters
  always_ff @(posedge clk) begin
    if (start) begin
      divisor_hold <= divisor;
      sign <= negative;
      remainder <= 48'(dividend[63:21]);
      low_bits <= dividend[20:0];
      last_below <= 1'b0;
    end else if (busy) begin
      remainder <= difference[49] ? {remainder[46:0], low_bits[20]} : difference[47:0];
      low_bits <= {low_bits[19:0], !difference[49]};
      last_below <= difference == '1 || (last_below && low_bits[20]);
    end
  end

  // -(m + 1) is ~m, and a saturated quotient stays saturated
  always_comb begin
    logic [21:0] magnitude;
    logic        one_more;
    magnitude = low_bits[20] ? 22'h0fffff : {2'b0, low_bits[19:0]};
    one_more = last_below && !low_bits[20] && low_bits[19:0] != 20'hfffff;
    quotient = signed'((magnitude ^ {22{sign}}) + 22'(sign && !one_more));
  end

endmodule
