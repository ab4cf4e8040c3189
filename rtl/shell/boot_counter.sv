module boot_counter (
  input  logic        clk_ctrl,
  input  logic        control_reset,
  output logic [15:0] count
);

  // Neither register has a reset. Both start at zero at configuration, and
  // the count advances on the first cycle after every release of the control reset.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
    count = '0;
  end

  always_ff @(posedge clk_ctrl) begin
    reset_seen <= control_reset;
    if (reset_seen && !control_reset)
      count <= count + 1'b1;
  end

endmodule
