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
  // verilator lint_off UNUSEDSIGNAL
  logic [49:0] difference;
  // verilator lint_on UNUSEDSIGNAL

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

  // after an overflow the remainder may leave its 48 bits, which no longer matters
  always_ff @(posedge clk) begin
    if (start) begin
      divisor_hold <= divisor;
      sign <= negative;
      remainder <= 48'(dividend[63:21]);
      low_bits <= dividend[20:0];
    end else if (busy) begin
      remainder <= difference[49] ? {remainder[46:0], low_bits[20]} : difference[47:0];
      low_bits <= {low_bits[19:0], !difference[49]};
    end
  end

  always_comb begin
    logic [20:0] magnitude;
    magnitude = low_bits[20] ? 21'h0fffff : {1'b0, low_bits[19:0]};
    quotient = sign ? -22'(signed'({1'b0, magnitude})) : 22'(signed'({1'b0, magnitude}));
  end

endmodule
