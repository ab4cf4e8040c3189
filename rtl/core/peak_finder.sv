module peak_finder (
  input  logic             clk,
  input  logic             rst,
  input  logic [10:0]      threshold,

  input  logic             scan_ready,
  input  logic [31:0]      scan_tag,
  output logic             scan_start,
  input  logic             scan_valid,
  input  logic [9:0]       scan_address,
  input  logic [87:0]      scan_cells,
  // verilator lint_off UNUSEDSIGNAL
  // the scan is timed by its own counter, the done pulse only checks it
  input  logic             scan_done,
  // verilator lint_on UNUSEDSIGNAL

  output logic             list_valid,
  input  logic             list_ready,
  output logic [31:0]      list_tag,
  output logic [4:0]       list_count,
  output logic [4:0]       list_found,
  output logic             list_overflow,
  output logic [15:0][12:0] list_peaks
);

  localparam int BANKS = 8;
  localparam int CELLS = 1024;

  // groups 0 to 7 come from the scan, a ninth group of zeros decides group 7
  localparam int POSITIONS = 9 * 128;
  localparam int COLUMN_LATENCY = 7;
  localparam int CHAIN_STEPS = 6;

  typedef enum logic [1:0] {
    IDLE,
    ARMED,
    RUN,
    DONE
  } state_t;

  state_t      state;
  logic [10:0] position;
  logic        feeding;
  logic        finished;

  assign scan_start = state == IDLE && scan_ready;

  // scan input, zero after the last address
  logic        input_valid;
  logic [9:0]  input_address;
  logic [87:0] input_cells;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      input_valid <= 1'b0;
    else
      input_valid <= scan_valid;
  end

  always_ff @(posedge clk) begin
    input_address <= scan_address;
    input_cells <= scan_valid ? scan_cells : '0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state <= IDLE;
      position <= '0;
      list_tag <= '0;
    end else begin
      case (state)
        IDLE:
          if (scan_ready) begin
            state <= ARMED;
            list_tag <= scan_tag;
          end
        ARMED:
          if (input_valid) begin
            state <= RUN;
            position <= 11'd1;
          end
        RUN: begin
          if (position != 11'(POSITIONS))
            position <= position + 11'd1;
          if (finished)
            state <= DONE;
        end
        DONE:
          if (list_ready)
            state <= IDLE;
      endcase
    end
  end

  assign feeding = (state == ARMED && input_valid) || (state == RUN && position != 11'(POSITIONS));

  // column maxima per bank
  logic [6:0]             feed_column;
  logic [BANKS-1:0][10:0] column_max;
  logic [BANKS-1:0]       column_winner;

  assign feed_column = state == ARMED ? 7'd0 : position[6:0];

  // column flags, shared by the banks and registered to keep them off the compare paths
  logic       first_1;
  logic       early_1;
  logic       inside_1;

  always_ff @(posedge clk) begin
    first_1 <= feed_column == 7'd0;
    early_1 <= feed_column[6:1] == 6'd0;
    inside_1 <= feed_column[6:2] != 5'd0;
  end

  for (genvar b = 0; b < BANKS; b++) begin : bank
    peak_column maxima (
      .clk             (clk),
      .column_first    (feed_column == 7'd0),
      .column_first_1  (first_1),
      .column_early_1  (early_1),
      .column_inside_1 (inside_1),
      .count           (input_cells[11*b +: 11]),
      .window_max      (column_max[b]),
      .column_winner   (column_winner[b])
    );
  end

  logic delay_valid [COLUMN_LATENCY];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int k = 0; k < COLUMN_LATENCY; k++)
        delay_valid[k] <= 1'b0;
    end else begin
      delay_valid[0] <= feeding;
      for (int k = 1; k < COLUMN_LATENCY; k++)
        delay_valid[k] <= delay_valid[k-1];
    end
  end

  // prefix maxima from bank 0 and suffix maxima from bank 7, one step per bank and two steps
  // per register stage; a winner's own count equals its column maximum, so only maxima travel
  typedef struct packed {
    logic [BANKS-1:0][10:0] max;
    logic [BANKS-1:0]       winner;
    logic [BANKS-1:0][10:0] prefix;
    logic [BANKS-1:0][10:0] suffix;
    logic [BANKS-1:0]       above;
    logic [BANKS-1:0]       at;
    logic                   first;
    logic                   last;
  } chain_t;

  chain_t chain_start;

  always_comb begin
    chain_start = '0;
    chain_start.max = column_max;
    chain_start.winner = column_winner;
    chain_start.prefix[0] = column_max[0];
    chain_start.suffix[7] = column_max[7];
    chain_start.first = 1'b1;
    chain_start.last = 1'b1;
  end

  for (genvar k = 1; k <= CHAIN_STEPS; k++) begin : chain
    localparam int UP = k;
    localparam int DOWN = 7 - k;

    logic   previous_valid;
    chain_t previous;
    chain_t next;
    logic   valid;
    chain_t after;

    if (k == 1) begin : from_columns
      assign previous_valid = delay_valid[COLUMN_LATENCY-1];
      assign previous = chain_start;
    end else begin : from_step
      assign previous_valid = chain[k-1].valid;
      assign previous = chain[k-1].after;
    end

    logic up_greater;
    logic down_at_least;

    assign up_greater = previous.prefix[UP-1] < previous.max[UP];
    assign down_at_least = previous.max[DOWN] >= previous.suffix[DOWN+1];

    always_comb begin
      next = previous;
      if (UP <= 5)
        next.prefix[UP] = up_greater ? previous.max[UP] : previous.prefix[UP-1];
      if (DOWN >= 2)
        next.suffix[DOWN] = down_at_least ? previous.max[DOWN] : previous.suffix[DOWN+1];
      next.above[UP] = up_greater;
      next.at[DOWN] = down_at_least;
      next.first = previous.first && !up_greater;
      next.last = previous.last && !down_at_least;
    end

    if (k % 2 == 0) begin : held
      always_ff @(posedge clk or posedge rst) begin
        if (rst)
          valid <= 1'b0;
        else
          valid <= previous_valid;
      end

      always_ff @(posedge clk) begin
        after <= next;
      end
    end else begin : passed
      assign valid = previous_valid;
      assign after = next;
    end
  end

  // the prefix maxima are used only inside the chain
  // verilator lint_off UNUSEDSIGNAL
  chain_t                 chain_end;
  // verilator lint_on UNUSEDSIGNAL
  logic [BANKS-1:0][10:0] end_max;

  assign chain_end = chain[CHAIN_STEPS].after;
  assign end_max = chain_end.max;

  // positions run without a gap from 0 during a scan, so a counter in the chain
  // replaces a delayed copy of the feed position
  logic [10:0] read_position;
  logic [10:0] held_position;
  logic [10:0] chain_position;

  always_ff @(posedge clk) begin
    read_position <= chain[2].valid ? read_position + 11'd1 : 11'd0;
    held_position <= read_position;
    chain_position <= held_position;
  end

  // previous group's suffix maxima and candidate, one word per column
  localparam int STORE_WIDTH = 6 * 11 + 5;

  logic [6:0]             store_read_address;
  logic [STORE_WIDTH-1:0] store_read;
  logic [STORE_WIDTH-1:0] store_held;
  logic [STORE_WIDTH-1:0] store_write;
  logic                   store_enable;
  logic [6:0]             store_address;

  // read two stages early and register the word, the block RAM output is too slow for a compare
  assign store_read_address = read_position[6:0];

  peak_store store (
    .clk           (clk),
    .read_address  (store_read_address),
    .read_data     (store_read),
    .write_enable  (store_enable),
    .write_address (store_address),
    .write_data    (store_write)
  );

  always_ff @(posedge clk) begin
    store_held <= store_read;
  end

  logic [5:0][10:0] stored_suffix;
  logic             stored_first;
  logic             stored_valid;
  logic [2:0]       stored_bank;
  logic [10:0]      threshold_floor;

  assign stored_suffix = store_held[70:5];
  assign stored_first = store_held[4];
  assign stored_valid = store_held[3];
  assign stored_bank = store_held[2:0];

  // a cell of count zero is never a peak, so a zero threshold acts as one
  assign threshold_floor = threshold == 11'd0 ? 11'd1 : threshold;

  // banks 1 to 7 hold at most one candidate, and its count is the largest of those banks, so
  // one threshold compare on that largest count serves all seven
  logic [10:0] other_max;

  assign other_max = chain_end.at[1] ? end_max[1] : chain_end.suffix[2];

  // comparisons against the stored group and the threshold
  logic                   decide_valid;
  logic [10:0]            decide_position;
  logic [BANKS-1:0]       decide_winner;
  logic [7:2][10:0]       decide_suffix;
  logic [BANKS-1:0]       decide_above;
  logic [BANKS-1:0]       decide_at;
  logic                   decide_first;
  logic                   decide_last;
  logic                   decide_threshold_first;
  logic                   decide_threshold_other;
  logic [5:0]             decide_left;
  logic                   decide_stored_first;
  logic                   decide_stored_valid;
  logic [2:0]             decide_stored_bank;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      decide_valid <= 1'b0;
    else
      decide_valid <= chain[CHAIN_STEPS].valid;
  end

  always_ff @(posedge clk) begin
    decide_position <= chain_position;
    decide_winner <= chain_end.winner;
    decide_suffix <= chain_end.suffix[7:2];
    decide_above <= chain_end.above;
    decide_at <= chain_end.at;
    decide_first <= chain_end.first;
    decide_last <= chain_end.last;
    decide_stored_first <= stored_first;
    decide_stored_valid <= stored_valid;
    decide_stored_bank <= stored_bank;
    decide_threshold_first <= end_max[0] >= threshold_floor;
    decide_threshold_other <= other_max >= threshold_floor;
    for (int b = 0; b < 6; b++)
      decide_left[b] <= stored_suffix[b] < end_max[b];
  end

  // the previous group's candidate in bank s is above every cell of its group left of it and at
  // least every cell right of it, so the stored suffix of every bank up to s - 2 equals its
  // count. It then beats the current banks 0 to s - 2 exactly when none of their left tests hold.
  logic [BANKS-1:0] decide_right;

  assign decide_right[1:0] = 2'b11;

  for (genvar b = 2; b < BANKS; b++) begin : right
    assign decide_right[b] = decide_left[b-2:0] == '0;
  end

  // candidates of the current group, peaks of the previous one
  logic [3:0]       decide_group;
  logic [BANKS-1:0] candidate;
  logic             other_valid;
  logic [2:0]       other_bank;

  assign decide_group = decide_position[10:7];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      candidate[b] = decide_winner[b] && (b == 0 ? decide_threshold_first : decide_threshold_other);
      if (b < 6 && decide_group != 4'd0)
        candidate[b] = candidate[b] && decide_left[b];
    end
    candidate[0] = candidate[0] && decide_first;
    for (int b = 1; b < 7; b++)
      candidate[b] = candidate[b] && decide_above[b] && decide_at[b];
    candidate[7] = candidate[7] && decide_last;

    other_valid = 1'b0;
    other_bank = '0;
    for (int b = 1; b < BANKS; b++) begin
      if (candidate[b]) begin
        other_valid = 1'b1;
        other_bank = 3'(b);
      end
    end
  end

  assign store_enable = decide_valid && decide_group != 4'd8;
  assign store_address = decide_position[6:0];
  assign store_write = {decide_suffix, candidate[0], other_valid, other_bank};

  logic       emit_valid;
  logic       emit_first;
  logic       emit_other;
  logic [2:0] emit_group;
  logic [6:0] emit_column;
  logic [2:0] emit_bank;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      emit_valid <= 1'b0;
      emit_first <= 1'b0;
      emit_other <= 1'b0;
    end else begin
      emit_valid <= decide_valid && decide_group != 4'd0;
      emit_first <= decide_valid && decide_group != 4'd0 && decide_stored_first;
      emit_other <= decide_valid && decide_group != 4'd0 && decide_stored_valid &&
                    decide_right[decide_stored_bank];
    end
  end

  always_ff @(posedge clk) begin
    emit_group <= 3'(decide_group - 4'd1);
    emit_column <= decide_position[6:0];
    emit_bank <= decide_stored_bank;
  end

  assign finished = emit_valid && emit_group == 3'd7 && emit_column == 7'd127;

  // peak list in scan order, up to two entries per column
  logic [4:0] kept;
  logic [4:0] found_next;

  always_comb begin
    found_next = list_found;
    if (emit_first && found_next != 5'd31)
      found_next = found_next + 5'd1;
    if (emit_other && found_next != 5'd31)
      found_next = found_next + 5'd1;
  end

  assign kept = list_overflow ? 5'd16 : list_found;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      list_found <= '0;
    end else if (scan_start) begin
      list_found <= '0;
    end else begin
      list_found <= found_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (emit_first && kept == 5'(k))
        list_peaks[k] <= {emit_group, 3'd0, emit_column};
      else if (emit_other && kept + 5'(emit_first) == 5'(k))
        list_peaks[k] <= {emit_group, emit_bank, emit_column};
    end
  end

  assign list_valid = state == DONE;
  assign list_count = kept;
  assign list_overflow = list_found[4] && list_found[3:0] != 4'd0;

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (state == RUN && input_valid && input_address != position[9:0])
      $error("peak_finder: scan address %0d where %0d was due", input_address, position);
    if (state == RUN && position < 11'(CELLS) && !input_valid)
      $error("peak_finder: scan stopped at address %0d", position);
    if (decide_valid && $countones(candidate[7:1]) > 1)
      $error("peak_finder: two candidates in banks 1 to 7 of one column");
    if (decide_valid && candidate[0] && |candidate[6:1])
      $error("peak_finder: bank 0 candidate beside a near candidate");
  end
`endif

endmodule
