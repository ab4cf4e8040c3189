module reset_probe #(
  parameter string CASE = "clean"
) (
  input  logic clk_a,
  input  logic clk_b,
  input  logic request_a,
  input  logic request_b,
  input  logic data,
  output logic result,
  output logic framed
);

  // lock flag cleared by the clock loss of alpha, as the hold counter behind a PLL lock
  logic lock_seen;

  if (CASE == "loss_count") begin : g_loss_count
    always_ff @(posedge clk_a or posedge request_a)
      if (request_a)
        lock_seen <= 1'b0;
      else
        lock_seen <= 1'b1;
  end else if (CASE == "loss_foreign") begin : g_loss_foreign
    always_ff @(posedge clk_b or posedge request_a)
      if (request_a)
        lock_seen <= 1'b0;
      else
        lock_seen <= 1'b1;
  end else begin : g_no_loss
    assign lock_seen = 1'b1;
  end

  // reset request for alpha from clk_b
  logic hold_a;
  logic reset_a_request;
  logic reset_a_data;

  always_ff @(posedge clk_b)
    hold_a <= data;

  if (CASE == "own_async") begin : g_hold_async
    assign reset_a_request = request_a || hold_a;
    assign reset_a_data = !lock_seen;
  end else if (CASE == "own_sync") begin : g_hold_sync
    assign reset_a_request = request_a;
    assign reset_a_data = hold_a || !lock_seen;
  end else begin : g_no_hold
    assign reset_a_request = request_a;
    assign reset_a_data = !lock_seen;
  end

  // domain resets
  logic reset_a;
  logic reset_b;

  sync_bit #(.RESET_VALUE(1'b1)) reset_a_sync (
    .clk(clk_a), .reset(reset_a_request), .d(reset_a_data), .q(reset_a)
  );

  sync_bit #(.RESET_VALUE(1'b1)) reset_b_sync (
    .clk(clk_b), .reset(request_b), .d(1'b0), .q(reset_b)
  );

  // level on clk_a
  logic level;

  always_ff @(posedge clk_a or posedge reset_a)
    if (reset_a)
      level <= 1'b0;
    else
      level <= data;

  // framer-like register without reset
  always_ff @(posedge clk_a)
    framed <= level;

  // level on clk_b
  logic level_seen;
  logic far_in_reset;
  logic sample_clock;
  logic sample_reset;
  logic sampled;

  if (CASE == "plain") begin : g_plain
    logic first;
    logic second;

    always_ff @(posedge clk_b or posedge reset_b)
      if (reset_b) begin
        first <= 1'b0;
        second <= 1'b0;
      end else begin
        first <= level;
        second <= first;
      end

    assign level_seen = second;
  end else begin : g_synchronized
    sync_bit level_sync (
      .clk(clk_b), .reset(reset_b), .d(level), .q(level_seen)
    );
  end

  // the far reset seen on clk_b through an asynchronous set, as at an asynchronous FIFO
  if (CASE == "planted" || CASE == "shared_reset") begin : g_far
    sync_bit #(.RESET_VALUE(1'b1)) far_reset_sync (
      .clk(clk_b), .reset(reset_a), .d(1'b0), .q(far_in_reset)
    );
  end else begin : g_near
    assign far_in_reset = 1'b0;
  end

  if (CASE == "clock") begin : g_clock
    logic half;

    always_ff @(posedge clk_b)
      half <= !half;

    assign sample_clock = half;
  end else begin : g_clock_b
    assign sample_clock = clk_b;
  end

  if (CASE == "shared_reset") begin : g_shared
    assign sample_reset = reset_b || far_in_reset;
  end else if (CASE == "reset_source") begin : g_port
    assign sample_reset = reset_b || data;
  end else begin : g_own
    assign sample_reset = reset_b;
  end

  always_ff @(posedge sample_clock or posedge sample_reset)
    if (sample_reset)
      sampled <= 1'b0;
    else
      sampled <= level_seen && !far_in_reset;

  assign result = sampled;

endmodule
