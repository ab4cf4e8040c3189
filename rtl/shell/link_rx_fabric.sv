module link_rx_fabric #(
  parameter logic [1:0] QUADRANT = 2'd0,
  parameter int SKEW_LIMIT = 2,
  parameter bit DECODE_TABLE = 1'b0
) (
  input  logic             clk_link,
  input  logic             reset_link,
  input  logic [1:0][3:0]  lane_bits,
  output logic             clock_toggle,

  input  logic             clk_core,
  input  logic             reset_core,
  input  logic             core_ready,
  input  logic             clock_absent,
  output logic             word_valid,
  input  logic             word_ready,
  output logic [71:0]      word_data,
  output logic [9:0]       fifo_level,
  output logic             link_active,

  input  logic             clk_ctrl,
  input  logic             reset_ctrl,
  output logic [1:0]       lane_locked,
  output logic             link_up,
  output logic [1:0][31:0] code_error_count,
  output logic [31:0]      crc_error_count,
  output logic [31:0]      relock_count,
  output logic [31:0]      discard_count,
  output logic [31:0]      frame_count,
  output logic [10:0]      link_state
);

  localparam int RESTART_CYCLES = 4;

  // link domain reset
  // The link reset restarts lane search, deskew and the link state only. The
  // framer has no reset, so it can close the open frame while the link reset
  // is asserted. A request asserts the reset on a clk_link edge, because the
  // framer takes up and the pair signals that it clears. Only the monitor's
  // clock_absent, which rises after clk_link has stopped, asserts it at once.
  logic link_reset_active;

  sync_bit #(.RESET_VALUE(1'b1)) link_reset_sync (
    .clk(clk_link), .reset(clock_absent), .d(reset_link), .q(link_reset_active)
  );

  // clock presence toggle for the control domain
  logic [3:0] toggle_count;

  initial toggle_count = '0;

  always_ff @(posedge clk_link)
    toggle_count <= toggle_count + 4'd1;

  assign clock_toggle = toggle_count[3];

  // lanes
  logic       restart;
  logic [1:0] locked;
  logic [1:0][3:0] offset;
  logic [1:0] char_valid;
  logic [1:0] char_control;
  logic [15:0] char_data;
  logic [1:0] char_error;

  // verilator lint_off UNUSEDSIGNAL
  logic [1:0][9:0]  symbol_next;
  // verilator lint_on UNUSEDSIGNAL
  logic [1:0][12:0] table_entry;

  for (genvar lane = 0; lane < 2; lane++) begin : lanes
    link_rx_lane #(.DECODE_TABLE(DECODE_TABLE)) receiver (
      .clk(clk_link),
      .reset(link_reset_active),
      .restart,
      .bits(lane_bits[lane]),
      .locked(locked[lane]),
      .offset(offset[lane]),
      .char_valid(char_valid[lane]),
      .char_control(char_control[lane]),
      .char_data(char_data[8 * lane +: 8]),
      .char_error(char_error[lane]),
      .symbol_next(symbol_next[lane]),
      .table_entry(table_entry[lane])
    );
  end

  // 8b/10b decode table, one block RAM read by both lanes
  if (DECODE_TABLE) begin : decode_table
    logic [12:0] entries [1024];

    initial
      for (int symbol = 0; symbol < 1024; symbol++)
        entries[symbol] = link_rx_decode8b10b::table_entry(10'(symbol));

    always_ff @(posedge clk_link) begin
      table_entry[0] <= entries[symbol_next[0]];
      table_entry[1] <= entries[symbol_next[1]];
    end
  end else begin : decode_logic
    assign table_entry = '0;
  end

  // deskew
  logic        up;
  logic        pair_valid;
  logic        pair_idle;
  logic        pair_start;
  logic        pair_end;
  logic        pair_word;
  logic        pair_error;
  logic [15:0] pair_data;
  logic        skew_fault;

  link_rx_deskew #(.SKEW_LIMIT(SKEW_LIMIT)) deskew (
    .clk(clk_link),
    .reset(link_reset_active),
    .flush(!up),
    .char_valid,
    .char_control,
    .char_data,
    .char_error,
    .pair_valid,
    .pair_idle,
    .pair_start,
    .pair_end,
    .pair_word,
    .pair_error,
    .pair_data,
    .skew_fault
  );

  // link state
  // Every loss resets both lanes for a few cycles, so each relock starts
  // from a clean search on both lanes.
  logic [$clog2(RESTART_CYCLES+1)-1:0] restart_count;
  logic [2:0] loss_cause;
  logic       loss;

  assign loss = up && (locked != 2'b11 || skew_fault);

  always_ff @(posedge clk_link or posedge link_reset_active)
    if (link_reset_active) begin
      up <= 1'b0;
      restart <= 1'b0;
      restart_count <= '0;
      loss_cause <= '0;
    end else begin
      if (loss) begin
        up <= 1'b0;
        restart <= 1'b1;
        restart_count <= '0;
        loss_cause <= {skew_fault, !locked[1], !locked[0]};
      end else if (restart) begin
        restart_count <= restart_count + 1'b1;
        if (restart_count == ($bits(restart_count))'(RESTART_CYCLES - 1))
          restart <= 1'b0;
      end else if (locked == 2'b11) begin
        up <= 1'b1;
      end
      if (up && !loss)
        loss_cause <= '0;
    end

  // link FIFO
  logic        full_unused;
  logic        fifo_blocked;
  logic        read_blocked_unused;
  logic        fifo_write;
  logic [71:0] fifo_data;
  logic [9:0]  write_level;
  logic        fifo_valid;
  logic        fifo_ready;
  logic [71:0] fifo_word;

  async_fifo #(.WIDTH(72), .DEPTH_LOG2(9)) link_fifo (
    .write_clk(clk_link),
    .write_reset(1'b0),
    .write_enable(fifo_write),
    .write_data(fifo_data),
    .write_full(full_unused),
    .write_blocked(fifo_blocked),
    .write_level,
    .read_clk(clk_core),
    .read_reset(reset_core),
    .read_ready(fifo_ready),
    .read_valid(fifo_valid),
    .read_data(fifo_word),
    .read_level(fifo_level),
    .read_blocked(read_blocked_unused)
  );

  // read side, closes a frame when the forwarded clock stops
  logic        core_running;
  logic        core_accept;
  logic        core_closing;
  logic        core_active;
  logic [30:0] summary;

  link_rx_reader #(.SUMMARY_WIDTH(31)) reader (
    .clk(clk_core),
    .reset(reset_core),
    .core_ready,
    .clock_absent,
    .summary,
    .running(core_running),
    .accept(core_accept),
    .closing(core_closing),
    .active(core_active),
    .fifo_valid,
    .fifo_ready,
    .fifo_data(fifo_word),
    .word_valid,
    .word_ready,
    .word_data
  );

  // core state for the framer
  // The framer also takes the FIFO's own write block as blocked, so it never
  // starts a frame into a blocked FIFO. closing rises only while clk_link is
  // stopped, so its asynchronous set is safe, and it is a register without
  // reset, so the core reset does not reach the framer through it.
  logic accept_seen;
  logic running_seen;
  logic closing_seen;

  sync_bit accept_sync (
    .clk(clk_link), .reset(1'b0), .d(core_accept), .q(accept_seen)
  );

  sync_bit running_sync (
    .clk(clk_link), .reset(1'b0), .d(core_running), .q(running_seen)
  );

  sync_bit #(.RESET_VALUE(1'b1)) closing_sync (
    .clk(clk_link), .reset(core_closing), .d(1'b0), .q(closing_seen)
  );

  logic crc_error;
  logic cluster_dropped;
  logic frame_written;
  logic inside_frame;
  logic frame_in_progress;
  logic frame_seen;

  // link activity for the fragment timeout
  // A frame left open by a stopped clock is ignored once the read side closes
  // it, or the quadrant would never count as silent while the link is down.
  sync_bit frame_sync (
    .clk(clk_core), .reset(reset_core), .d(frame_in_progress), .q(frame_seen)
  );

  assign link_active = (frame_seen && !core_closing) || core_active;

  link_rx_framer #(.QUADRANT(QUADRANT)) framer (
    .clk(clk_link),
    .link_up(up),
    .loss_cause,
    .accept(accept_seen && running_seen),
    .blocked(!running_seen || fifo_blocked),
    .closing(closing_seen),
    .pair_valid,
    .pair_idle,
    .pair_start,
    .pair_end,
    .pair_word,
    .pair_error,
    .pair_data,
    .fifo_level(write_level),
    .fifo_write,
    .fifo_data,
    .inside_frame,
    .frame_in_progress,
    .summary,
    .crc_error,
    .cluster_dropped,
    .frame_written
  );

  // status for the control domain
  logic up_before;
  logic relock;

  initial up_before = 1'b0;

  always_ff @(posedge clk_link)
    up_before <= up;

  assign relock = up && !up_before;

  sync_bit #(.WIDTH(3)) level_sync (
    .clk(clk_ctrl), .reset(reset_ctrl), .d({up, locked}), .q({link_up, lane_locked})
  );

  link_rx_status #(.COUNTERS(6), .WIDTH(32), .STATE_WIDTH(11)) status (
    .link_clk(clk_link),
    .increment({frame_written, cluster_dropped, relock, crc_error, char_valid & char_error}),
    .link_state({inside_frame, offset[1], offset[0], locked}),
    .control_clk(clk_ctrl),
    .control_reset(reset_ctrl),
    .count({frame_count, discard_count, relock_count, crc_error_count, code_error_count}),
    .state(link_state)
  );

endmodule
