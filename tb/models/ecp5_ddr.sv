`timescale 1ns/1ps

module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input      D,
  input      SCLK,
  input      RST,
  output reg Q0,
  output reg Q1
);
  reg rise_sample;
  reg fall_sample;

  initial begin
    Q0 = 1'b0;
    Q1 = 1'b0;
    rise_sample = 1'b0;
    fall_sample = 1'b0;
  end

  // Q0 holds the bit taken on the rising edge, Q1 the bit of the falling edge after it
  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_sample <= 1'b0;
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      rise_sample <= D;
      Q0 <= rise_sample;
      Q1 <= fall_sample;
    end

  always @(negedge SCLK or posedge RST)
    if (RST)
      fall_sample <= 1'b0;
    else
      fall_sample <= D;
endmodule

module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input      D,
  input      SCLK,
  input      ECLK,
  input      RST,
  input      ALIGNWD,
  output reg Q0,
  output reg Q1,
  output reg Q2,
  output reg Q3
);
  reg [3:0] shift;

  initial begin
    shift = 4'b0;
    {Q3, Q2, Q1, Q0} = 4'b0;
  end

  // bits enter at the top, so shift[0] is the oldest of the last four
  always @(posedge ECLK or negedge ECLK or posedge RST)
    if (RST)
      shift <= 4'b0;
    else
      shift <= {D, shift[3:1]};

  // word boundary follows the CLKDIVF phase, which ALIGNWD on the divider moves
  always @(posedge SCLK or posedge RST)
    if (RST)
      {Q3, Q2, Q1, Q0} <= 4'b0;
    else
      {Q3, Q2, Q1, Q0} <= shift;
endmodule

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);
  reg first;
  reg second;

  initial begin
    first = 1'b0;
    second = 1'b0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= D0;
      second <= D1;
    end

  assign Q = SCLK ? first : second;
endmodule
