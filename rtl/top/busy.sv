module busy (
  input  logic       clk_ctrl,
  input  logic       reset_ctrl,
  input  logic       startup_done,
  input  logic       pll_core_locked,
  input  logic       pll_mem_locked,
  input  logic [3:0] link_up,

  // clk_core, preset by the core reset
  input  logic [3:0] space_busy,
  // clk_mem
  input  logic       ring_busy,
  input  logic       mem_reset,

  output logic [3:0] space_busy_seen,
  output logic       ring_busy_seen,
  output logic [3:0] link_busy
);

  logic       mem_reset_seen;
  logic [1:0] locked_seen;

  sync_bit #(.WIDTH(4), .RESET_VALUE(1'b1)) space_sync (
    .clk(clk_ctrl), .reset(reset_ctrl), .d(space_busy), .q(space_busy_seen)
  );

  sync_bit #(.WIDTH(2), .RESET_VALUE(1'b1)) ring_sync (
    .clk(clk_ctrl), .reset(reset_ctrl), .d({ring_busy, mem_reset}), .q({ring_busy_seen, mem_reset_seen})
  );

  sync_bit #(.WIDTH(2)) lock_sync (
    .clk(clk_ctrl), .reset(reset_ctrl), .d({pll_core_locked, pll_mem_locked}), .q(locked_seen)
  );

  // output registers, preset by the control reset so busy is high while this logic is down
  (* syn_useioff *) logic [3:0] busy_register;

  always_ff @(posedge clk_ctrl or posedge reset_ctrl)
    if (reset_ctrl)
      busy_register <= '1;
    else
      for (int link = 0; link < 4; link++)
        busy_register[link] <= ring_busy_seen || mem_reset_seen || space_busy_seen[link] || !link_up[link] ||
                               !startup_done || locked_seen != 2'b11;

  assign link_busy = busy_register;

endmodule
