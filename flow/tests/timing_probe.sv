module timing_probe (
  input  logic       clk_core,
  input  logic       clk_mem,
  input  logic       clk_ctrl,
  input  logic       rgmii_rxc,
  input  logic [3:0] clk_link,
  input  logic       serial_in,
  output logic [7:0] parity
);

  // clk_core: a 16 by 16 multiply-accumulate, about 140 MHz routed
  logic [15:0] operand;
  logic [31:0] sum;
  logic        sum_parity;

  always_ff @(posedge clk_core) begin
    operand <= {operand[14:0], serial_in};
    sum <= operand * operand + sum;
    sum_parity <= ^sum;
  end

  // the other clocks: one counter each
  logic [6:0] clocks;
  logic [6:0] count_parity;

  assign clocks = {clk_link, rgmii_rxc, clk_ctrl, clk_mem};

  for (genvar i = 0; i < 7; i++) begin : g_counter
    logic [7:0] count;

    always_ff @(posedge clocks[i]) begin
      count <= count + 8'(serial_in);
      count_parity[i] <= ^count;
    end
  end

  assign parity = {count_parity, sum_parity};

endmodule
