module rgmii_tx (
  input  logic       clk_mem,
  input  logic       reset,
  input  logic [7:0] tx_data,
  input  logic       tx_valid,
  input  logic       tx_error,
  output logic       txc_pad,
  output logic [3:0] txd_pad,
  output logic       tx_ctl_pad
);

  // a register stage beside the pins, so the MAC's own registers are not pulled towards the top edge
  logic [7:0] data_held;
  logic       valid_held;
  logic       error_held;

  always_ff @(posedge clk_mem) begin
    data_held <= tx_data;
    valid_held <= tx_valid;
    error_held <= tx_valid ^ tx_error;
  end

  // clock and data leave edge aligned, the PHY's internal delay centers the clock
  ODDRX1F #(.GSR("DISABLED")) clock_out (
    .SCLK(clk_mem),
    .RST(reset),
    .D0(1'b1),
    .D1(1'b0),
    .Q(txc_pad)
  );

  for (genvar i = 0; i < 4; i++) begin : data
    ODDRX1F #(.GSR("DISABLED")) data_out (
      .SCLK(clk_mem),
      .RST(reset),
      .D0(data_held[i]),
      .D1(data_held[i+4]),
      .Q(txd_pad[i])
    );
  end

  ODDRX1F #(.GSR("DISABLED")) control_out (
    .SCLK(clk_mem),
    .RST(reset),
    .D0(valid_held),
    .D1(error_held),
    .Q(tx_ctl_pad)
  );

endmodule
