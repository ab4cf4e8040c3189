module link_rx_status #(
  parameter int COUNTERS = 6,
  parameter int WIDTH = 32,
  parameter int STATE_WIDTH = 11
) (
  input  logic                           link_clk,
  input  logic [COUNTERS-1:0]            increment,
  input  logic [STATE_WIDTH-1:0]         link_state,

  input  logic                           control_clk,
  input  logic                           control_reset,
  output logic [COUNTERS-1:0][WIDTH-1:0] count,
  output logic [STATE_WIDTH-1:0]         state
);

  // Counts cross as a snapshot under a toggle handshake. The snapshot is
  // loaded in the cycle the acknowledge toggles and is held until the next
  // request, so the control side copies it on a seen acknowledge edge only.
  // Counters, snapshot and copies have no reset, so they start at zero at
  // configuration and keep counting through every domain reset.
  logic                           request;
  logic                           request_seen;
  logic                           acknowledge;
  logic                           acknowledge_seen;
  logic                           acknowledge_before;
  logic [COUNTERS-1:0][WIDTH-1:0] running;
  logic [COUNTERS-1:0][WIDTH-1:0] snapshot;
  logic [COUNTERS-1:0][WIDTH-1:0] copy;
  logic [STATE_WIDTH-1:0]         state_snapshot;
  logic [STATE_WIDTH-1:0]         state_copy;

  initial begin
    acknowledge = 1'b0;
    running = '0;
    snapshot = '0;
    copy = '0;
    state_snapshot = '0;
    state_copy = '0;
  end

  assign count = copy;
  assign state = state_copy;

  // link side
  sync_bit request_sync (
    .clk(link_clk), .reset(1'b0), .d(request), .q(request_seen)
  );

  always_ff @(posedge link_clk) begin
    for (int i = 0; i < COUNTERS; i++)
      if (increment[i])
        running[i] <= running[i] + 1'b1;
    if (request_seen != acknowledge) begin
      snapshot <= running;
      state_snapshot <= link_state;
      acknowledge <= request_seen;
    end
  end

  // control side
  sync_bit acknowledge_sync (
    .clk(control_clk), .reset(control_reset), .d(acknowledge), .q(acknowledge_seen)
  );

  always_ff @(posedge control_clk or posedge control_reset)
    if (control_reset) begin
      request <= 1'b0;
      acknowledge_before <= 1'b0;
    end else begin
      acknowledge_before <= acknowledge_seen;
      if (acknowledge_seen == request)
        request <= ~request;
    end

  always_ff @(posedge control_clk)
    if (acknowledge_seen != acknowledge_before) begin
      copy <= snapshot;
      state_copy <= state_snapshot;
    end

endmodule
