module reset_sequencer #(
  parameter int STRETCH_CYCLES = 16
) (
  input  logic       clk_ctrl,
  input  logic       pll_mem_locked,
  input  logic       pll_core_locked,
  input  logic       sdram_ready,

  // 0 core, 1 memory, 2 receive, 3 to 6 link q
  input  logic [6:0] request,

  output logic       ctrl_reset,
  output logic       startup_reset,
  output logic       hold_core,
  output logic       hold_mem,
  output logic       hold_rx,
  output logic [3:0] hold_link,
  output logic       startup_done
);

  localparam int COUNT_WIDTH = $clog2(STRETCH_CYCLES + 1);

  // Nothing here is reset by the control reset. Every register starts from
  // its configuration value, so a control reset alone leaves the other
  // domains running.

  // control reset, released 16 cycles after pll_mem locks
  logic [4:0] lock_count;

  initial lock_count = '0;

  always_ff @(posedge clk_ctrl or negedge pll_mem_locked)
    if (!pll_mem_locked)
      lock_count <= '0;
    else if (!lock_count[4])
      lock_count <= lock_count + 5'd1;

  assign ctrl_reset = !lock_count[4];

  // lock and SDRAM state
  logic core_locked_seen;
  logic sdram_ready_seen;

  sync_bit #(.WIDTH(2)) state_sync (
    .clk(clk_ctrl), .reset(1'b0), .d({pll_core_locked, sdram_ready}), .q({core_locked_seen, sdram_ready_seen})
  );

  // start-up order: control, memory, receive, then core and links together
  typedef enum logic [1:0] {
    WAIT_CONTROL,
    RELEASE_MEMORY,
    RELEASE_RECEIVE,
    RUNNING
  } step_t;

  step_t step;
  logic  started;

  initial begin
    step = WAIT_CONTROL;
    started = 1'b0;
  end

  always_ff @(posedge clk_ctrl) begin
    if (lock_count[4])
      started <= 1'b1;
    case (step)
      WAIT_CONTROL:    if (lock_count[4]) step <= RELEASE_MEMORY;
      RELEASE_MEMORY:  step <= RELEASE_RECEIVE;
      RELEASE_RECEIVE: if (core_locked_seen && sdram_ready_seen) step <= RUNNING;
      default:         step <= RUNNING;
    endcase
  end

  assign startup_reset = !started;

  // requested resets, each held for at least STRETCH_CYCLES
  // A core reset is released only once pll_core is locked and the SDRAM is
  // ready, as at start-up.
  logic [6:0][COUNT_WIDTH-1:0] stretch;
  logic [6:0]                  stretching;

  initial stretch = '0;

  always_ff @(posedge clk_ctrl)
    for (int domain = 0; domain < 7; domain++) begin
      if (request[domain])
        stretch[domain] <= COUNT_WIDTH'(STRETCH_CYCLES);
      else if (stretch[domain] != '0 && (domain != 0 || (core_locked_seen && sdram_ready_seen)))
        stretch[domain] <= stretch[domain] - 1'b1;
    end

  for (genvar domain = 0; domain < 7; domain++) begin : g_stretching
    assign stretching[domain] = stretch[domain] != '0;
  end

  // registered holds, they enter other domains' reset synchronizers
  initial begin
    hold_core = 1'b1;
    hold_mem = 1'b1;
    hold_rx = 1'b1;
    hold_link = '1;
    startup_done = 1'b0;
  end

  always_ff @(posedge clk_ctrl) begin
    hold_mem <= step == WAIT_CONTROL || stretching[1];
    hold_rx <= step == WAIT_CONTROL || step == RELEASE_MEMORY || stretching[2];
    hold_core <= step != RUNNING || stretching[0];
    for (int link = 0; link < 4; link++)
      hold_link[link] <= step != RUNNING || stretching[3 + link];
    startup_done <= step == RUNNING;
  end

endmodule
