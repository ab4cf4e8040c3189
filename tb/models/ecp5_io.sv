`timescale 1ns/1ps

module IB (
  input  I,
  output O
);
  assign O = I;
endmodule

module OB (
  input  I,
  output O
);
  assign O = I;
endmodule

module OBZ (
  input  I,
  input  T,
  output O
);
  assign O = T ? 1'bz : I;
endmodule

module BB (
  input  I,
  input  T,
  output O,
  inout  B
);
  assign B = T ? 1'bz : I;
  assign O = B;
endmodule

// an input pair whose legs agree is not a valid level, so it reads as unknown
module ILVDS (
  input  A,
  input  AN,
  output Z
);
  assign Z = (A === ~AN) ? A : 1'bx;
endmodule

module OLVDS (
  input  A,
  output Z,
  output ZN
);
  assign Z = A;
  assign ZN = ~A;
endmodule

// a tap is taken as 25 ps, and the preset modes other than USER_DEFINED add no delay
module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input      A,
  output reg Z
);
  localparam real TAP = 0.025;
  localparam real DELAY = DEL_MODE == "USER_DEFINED" ? DEL_VALUE * TAP : 0.0;

  initial Z = 1'b0;

  always @(A)
    Z <= #(DELAY) A;
endmodule
