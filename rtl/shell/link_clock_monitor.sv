module link_clock_monitor #(
  parameter int TIMEOUT_CYCLES = 50,
  parameter int PRESENT_EDGES = 8,
  parameter int STEP_CYCLES = 4
) (
  input  logic clk,
  input  logic reset,
  input  logic clock_toggle,
  output logic clock_present,
  output logic clock_absent,
  output logic link_reset,
  output logic eclk_stop,
  output logic divider_reset
);

  typedef enum logic [2:0] {
    WATCH,
    STOP_EDGE,
    RESET_DIVIDER,
    RELEASE_DIVIDER,
    START_EDGE,
    RUN
  } monitor_state_t;

  monitor_state_t state;

  logic toggle_seen;
  logic toggle_last;
  logic edge_seen;
  logic [$clog2(TIMEOUT_CYCLES+1)-1:0] quiet;
  logic [$clog2(PRESENT_EDGES+1)-1:0]  edges;
  logic [$clog2(STEP_CYCLES+1)-1:0]    step;
  logic timed_out;
  logic step_done;

  sync_bit toggle_sync (
    .clk, .reset, .d(clock_toggle), .q(toggle_seen)
  );

  assign edge_seen = toggle_seen != toggle_last;
  assign timed_out = quiet == ($bits(quiet))'(TIMEOUT_CYCLES);
  assign step_done = step == ($bits(step))'(STEP_CYCLES - 1);

  // quiet time since the last toggle edge, not counted while the edge clock
  // is stopped on purpose
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      toggle_last <= 1'b0;
      quiet <= '0;
    end else begin
      toggle_last <= toggle_seen;
      if (edge_seen || (state != WATCH && state != RUN))
        quiet <= '0;
      else if (!timed_out)
        quiet <= quiet + 1'b1;
    end

  // start-up of the edge clock and divider
  // The edge clock is stopped around the divider reset so that the divided
  // clock and the IDDRX2F word boundary start from one known edge.
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      state <= WATCH;
      edges <= '0;
      step <= '0;
    end else begin
      step <= step_done ? '0 : step + 1'b1;
      case (state)
        WATCH: begin
          step <= '0;
          if (timed_out)
            edges <= '0;
          else if (edge_seen)
            edges <= edges + 1'b1;
          if (edges == ($bits(edges))'(PRESENT_EDGES))
            state <= STOP_EDGE;
        end
        STOP_EDGE:
          if (step_done)
            state <= RESET_DIVIDER;
        RESET_DIVIDER:
          if (step_done)
            state <= RELEASE_DIVIDER;
        RELEASE_DIVIDER:
          if (step_done)
            state <= START_EDGE;
        START_EDGE:
          if (step_done) begin
            state <= RUN;
            edges <= '0;
          end
        default:
          if (timed_out)
            state <= WATCH;
      endcase
    end

  // clock_absent follows the timeout alone, so the restart sequence and a
  // control reset never make the read side close a frame
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      clock_present <= 1'b0;
      clock_absent <= 1'b0;
      link_reset <= 1'b1;
      eclk_stop <= 1'b0;
      divider_reset <= 1'b0;
    end else begin
      clock_present <= state == RUN && !timed_out;
      clock_absent <= timed_out;
      link_reset <= !(state == RUN && !timed_out);
      eclk_stop <= state == STOP_EDGE || state == RESET_DIVIDER || state == RELEASE_DIVIDER;
      divider_reset <= state == RESET_DIVIDER;
    end

endmodule
