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
  localparam int COLUMN_LATENCY = 8;
  localparam int CHAIN_STAGES = 6;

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
  logic [10:0]      feed_position;
  logic [BANKS-1:0][10:0] own_count;
  logic [BANKS-1:0][10:0] column_max;
  logic [BANKS-1:0] column_winner;

  assign feed_position = state == ARMED ? 11'd0 : position;

  for (genvar b = 0; b < BANKS; b++) begin : bank
    peak_column maxima (
      .clk           (clk),
      .column        (feed_position[6:0]),
      .count         (input_cells[11*b +: 11]),
      .center        (own_count[b]),
      .window_max    (column_max[b]),
      .column_winner (column_winner[b])
    );
  end

  logic        delay_valid [COLUMN_LATENCY];
  logic [10:0] delay_position [COLUMN_LATENCY];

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

  always_ff @(posedge clk) begin
    delay_position[0] <= feed_position;
    for (int k = 1; k < COLUMN_LATENCY; k++)
      delay_position[k] <= delay_position[k-1];
  end

  // prefix maxima from bank 0 and suffix maxima from bank 7, one step per stage
  logic                   chain_valid    [CHAIN_STAGES+1];
  logic [10:0]            chain_position [CHAIN_STAGES+1];
  logic [BANKS-1:0][10:0] chain_own      [CHAIN_STAGES+1];
  logic [BANKS-1:0][10:0] chain_max      [CHAIN_STAGES+1];
  logic [BANKS-1:0]       chain_winner   [CHAIN_STAGES+1];
  logic [BANKS-1:0][10:0] prefix         [CHAIN_STAGES+1];
  logic [BANKS-1:0][10:0] suffix         [CHAIN_STAGES+1];
  logic [BANKS-1:0]       above_prefix   [CHAIN_STAGES+1];
  logic [BANKS-1:0]       at_suffix      [CHAIN_STAGES+1];
  logic                   first_holds    [CHAIN_STAGES+1];
  logic                   last_holds     [CHAIN_STAGES+1];

  always_comb begin
    chain_valid[0] = delay_valid[COLUMN_LATENCY-1];
    chain_position[0] = delay_position[COLUMN_LATENCY-1];
    chain_own[0] = own_count;
    chain_max[0] = column_max;
    chain_winner[0] = column_winner;
    prefix[0] = '0;
    prefix[0][0] = column_max[0];
    suffix[0] = '0;
    suffix[0][7] = column_max[7];
    above_prefix[0] = '0;
    at_suffix[0] = '0;
    first_holds[0] = 1'b1;
    last_holds[0] = 1'b1;
  end

  for (genvar k = 1; k <= CHAIN_STAGES; k++) begin : chain
    localparam int UP = k;
    localparam int DOWN = 7 - k;

    logic up_greater;
    logic down_at_least;

    assign up_greater = chain_max[k-1][UP] > prefix[k-1][UP-1];
    assign down_at_least = chain_max[k-1][DOWN] >= suffix[k-1][DOWN+1];

    always_ff @(posedge clk or posedge rst) begin
      if (rst)
        chain_valid[k] <= 1'b0;
      else
        chain_valid[k] <= chain_valid[k-1];
    end

    always_ff @(posedge clk) begin
      chain_position[k] <= chain_position[k-1];
      chain_own[k] <= chain_own[k-1];
      chain_max[k] <= chain_max[k-1];
      chain_winner[k] <= chain_winner[k-1];

      prefix[k] <= prefix[k-1];
      if (UP <= 5)
        prefix[k][UP] <= up_greater ? chain_max[k-1][UP] : prefix[k-1][UP-1];
      suffix[k] <= suffix[k-1];
      if (DOWN >= 2)
        suffix[k][DOWN] <= down_at_least ? chain_max[k-1][DOWN] : suffix[k-1][DOWN+1];

      above_prefix[k] <= above_prefix[k-1];
      above_prefix[k][UP] <= up_greater;
      at_suffix[k] <= at_suffix[k-1];
      at_suffix[k][DOWN] <= down_at_least;
      first_holds[k] <= first_holds[k-1] && !up_greater;
      last_holds[k] <= last_holds[k-1] && !down_at_least;
    end
  end

  // previous group's suffix maxima and candidate, one word per column
  localparam int STORE_WIDTH = 6 * 11 + 5;

  logic [6:0]             store_read_address;
  logic [STORE_WIDTH-1:0] store_read;
  logic [STORE_WIDTH-1:0] store_held;
  logic [STORE_WIDTH-1:0] store_write;
  logic                   store_enable;
  logic [6:0]             store_address;

  // read one stage early and register the word, the block RAM output is too slow for a compare
  assign store_read_address = chain_position[CHAIN_STAGES-1][6:0];

  peak_store store (
    .clk           (clk),
    .read_address  (store_read_address),
    .read_data     (store_read),
    .write_enable  (store_enable),
    .write_address (store_address),
    .write_data    (store_write)
  );

  // comparisons against the stored group and the threshold
  logic                   compare_valid;
  logic [10:0]            compare_position;
  logic [BANKS-1:0][10:0] compare_own;
  logic [BANKS-1:0]       compare_winner;
  logic [BANKS-1:0][10:0] compare_prefix;
  logic [7:2][10:0]       compare_suffix;
  logic [BANKS-1:0]       compare_above;
  logic [BANKS-1:0]       compare_at;
  logic                   compare_first;
  logic                   compare_last;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      compare_valid <= 1'b0;
    else
      compare_valid <= chain_valid[CHAIN_STAGES];
  end

  always_ff @(posedge clk) begin
    store_held <= store_read;
    compare_position <= chain_position[CHAIN_STAGES];
    compare_own <= chain_own[CHAIN_STAGES];
    compare_winner <= chain_winner[CHAIN_STAGES];
    compare_prefix <= prefix[CHAIN_STAGES];
    compare_suffix <= suffix[CHAIN_STAGES][7:2];
    compare_above <= above_prefix[CHAIN_STAGES];
    compare_at <= at_suffix[CHAIN_STAGES];
    compare_first <= first_holds[CHAIN_STAGES];
    compare_last <= last_holds[CHAIN_STAGES];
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

  logic                   decide_valid;
  logic [10:0]            decide_position;
  logic [BANKS-1:0]       decide_winner;
  logic [7:2][10:0]       decide_suffix;
  logic [BANKS-1:0]       decide_above;
  logic [BANKS-1:0]       decide_at;
  logic                   decide_first;
  logic                   decide_last;
  logic [BANKS-1:0]       decide_threshold;
  logic [5:0]             decide_left;
  logic [BANKS-1:0]       decide_right;
  logic                   decide_stored_first;
  logic                   decide_stored_valid;
  logic [2:0]             decide_stored_bank;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      decide_valid <= 1'b0;
    else
      decide_valid <= compare_valid;
  end

  always_ff @(posedge clk) begin
    decide_position <= compare_position;
    decide_winner <= compare_winner;
    decide_suffix <= compare_suffix;
    decide_above <= compare_above;
    decide_at <= compare_at;
    decide_first <= compare_first;
    decide_last <= compare_last;
    decide_stored_first <= stored_first;
    decide_stored_valid <= stored_valid;
    decide_stored_bank <= stored_bank;
    for (int b = 0; b < BANKS; b++)
      decide_threshold[b] <= compare_own[b] >= threshold_floor;
    for (int b = 0; b < 6; b++)
      decide_left[b] <= compare_own[b] > stored_suffix[b];
    decide_right[1:0] <= 2'b11;
    for (int b = 2; b < BANKS; b++)
      decide_right[b] <= stored_suffix[b-2] >= compare_prefix[b-2];
  end

  // candidates of the current group, peaks of the previous one
  logic [3:0]       decide_group;
  logic [BANKS-1:0] candidate;
  logic             other_valid;
  logic [2:0]       other_bank;

  assign decide_group = decide_position[10:7];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      candidate[b] = decide_winner[b] && decide_threshold[b];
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

  assign kept = list_found > 5'd16 ? 5'd16 : list_found;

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
  assign list_overflow = list_found > 5'd16;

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
