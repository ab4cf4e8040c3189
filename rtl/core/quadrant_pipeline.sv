module quadrant_pipeline #(
  parameter string VARIANT = "A",
  parameter int    QUADRANT = 0
) (
  input  logic              clk,
  input  logic              rst,
  output logic              clearing,

  // link FIFO read port
  input  logic              word_valid,
  output logic              word_ready,
  input  logic [71:0]       word_data,
  input  logic [9:0]        fifo_level,
  output logic [12:0]       free_space,
  output logic              header_taken,
  output logic              marker_taken,

  // configuration copies
  input  logic [10:0]       peak_threshold,
  input  logic [7:0]        window_margin,
  // verilator lint_off UNUSEDSIGNAL
  // variant A only
  input  logic [5:0]        pad_window,
  input  logic [6:0]        time_window,
  input  logic [5:0]        pick_window,
  input  logic [13:0]       time_trim,
  input  logic [13:0]       time_trim_fine,
  input  logic              forward_unassigned,
  // verilator lint_on UNUSEDSIGNAL

  // variant B host rectangles
  output logic              host_start,
  output logic [31:0]       host_event,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0][39:0] host_rects,
  input  logic [15:0]       host_generation,
  // verilator lint_on UNUSEDSIGNAL

  // status for the core registers
  output logic              vote_event_valid,
  output logic [31:0]       vote_event,
  output logic              overflow_event,

  // fragment out
  output logic              fragment_valid,
  input  logic              fragment_ready,
  output logic [31:0]       fragment_data,
  output logic              fragment_marker
);

  localparam int LINK_FIFO_WORDS = 512;
  localparam int BOUNDARY_WORDS = 4;
  localparam int MARKER_DEPTH_LOG2 = 5;

  // link markers
  // The stages pass a marker as one word of zero, so its kind (bit 6 of the
  // link word, set for a relock) waits here and is put back on the way out.
  // A marker is held in the link FIFO while this queue is full, which cannot
  // happen: a marker in flight holds one of the hit list's 16 entries, or a
  // word of variant A's four-word output queue, or B's output slot.
  logic                       marker_word;
  logic                       marker_blocked;
  logic                       list_valid_in;
  logic                       stage_valid;
  logic [31:0]                stage_data;
  logic                       stage_marker;
  logic [MARKER_DEPTH_LOG2:0] marker_head;
  logic [MARKER_DEPTH_LOG2:0] marker_tail;
  logic                       marker_kinds [1 << MARKER_DEPTH_LOG2];
  logic                       marker_full;
  logic [MARKER_DEPTH_LOG2:0] marker_head_next;
  logic [MARKER_DEPTH_LOG2:0] marker_tail_next;

  // full is registered from the next pointers, so the fill compare stays
  // out of the hit list's input valid
  assign marker_word = word_data[71:70] == 2'b11;
  assign marker_blocked = marker_word && marker_full;
  assign list_valid_in = word_valid && !marker_blocked;
  assign marker_tail_next = marker_tail + (MARKER_DEPTH_LOG2 + 1)'(marker_taken);
  assign marker_head_next = marker_head +
                            (MARKER_DEPTH_LOG2 + 1)'(fragment_valid && fragment_ready && fragment_marker);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      marker_head <= '0;
      marker_tail <= '0;
      marker_full <= 1'b0;
    end else begin
      marker_tail <= marker_tail_next;
      marker_head <= marker_head_next;
      marker_full <= marker_tail_next - marker_head_next == (MARKER_DEPTH_LOG2 + 1)'(1 << MARKER_DEPTH_LOG2);
    end

  always_ff @(posedge clk)
    if (marker_taken)
      marker_kinds[marker_tail[MARKER_DEPTH_LOG2-1:0]] <= word_data[6];

  assign fragment_valid = stage_valid;
  assign fragment_marker = stage_marker;
  assign fragment_data = stage_marker ? {31'd0, marker_kinds[marker_head[MARKER_DEPTH_LOG2-1:0]]} : stage_data;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (stage_valid && stage_marker && marker_head == marker_tail)
      $error("quadrant_pipeline: marker leaves the stage without a kind");
    else if (marker_full != (marker_tail - marker_head == (MARKER_DEPTH_LOG2 + 1)'(1 << MARKER_DEPTH_LOG2)))
      $error("quadrant_pipeline: registered full flag differs from the pointers");
    else if (word_valid && marker_blocked)
      $error("quadrant_pipeline: marker held by a full kind queue");
`endif

  // hit list
  logic        vote_valid;
  logic        vote_ready;
  logic        vote_end;
  logic [63:0] vote_word;
  logic        event_valid;
  logic        event_marker;
  logic [63:0] event_header;
  logic [69:0] event_trailer;
  logic [10:0] event_first;
  logic [10:0] event_count;
  logic        event_take;
  logic        event_done;
  logic        read_valid;
  logic        read_ready;
  logic [10:0] read_address;
  logic        data_valid;
  logic [63:0] data_word;
  logic [11:0] list_free;

  hit_list hits (
    .clk,
    .rst,
    .fifo_valid(list_valid_in),
    .fifo_word(word_data),
    .fifo_read(word_ready),
    .free_space(list_free),
    .vote_valid,
    .vote_ready,
    .vote_end,
    .vote_word,
    .event_valid,
    .event_marker,
    .event_header,
    .event_trailer,
    .event_first,
    .event_count,
    .event_take,
    .event_done,
    .read_valid,
    .read_ready,
    .read_address,
    .data_valid,
    .data_word
  );

  // entry pulses for the merge
  always_comb begin
    header_taken = word_valid && word_ready && word_data[71:70] == 2'b01;
    marker_taken = word_valid && word_ready && marker_word;
  end

  // free space toward busy
  // The skid registers on both sides of the core boundary hold up to four
  // words that left the link FIFO but are not yet in the hit list, so they
  // are taken off the free space.
  logic [12:0] space_total;

  assign space_total = 13'(list_free) + 13'(LINK_FIFO_WORDS) - 13'(fifo_level);

  always_ff @(posedge clk or posedge rst)
    if (rst)
      free_space <= '0;
    else
      free_space <= space_total > 13'(BOUNDARY_WORDS) ? space_total - 13'(BOUNDARY_WORDS) : '0;

  // vote stage
  logic        scan_ready;
  logic [31:0] scan_tag;
  logic        scan_start;
  logic        scan_valid;
  logic [9:0]  scan_address;
  logic [87:0] scan_cells;
  logic        scan_done;

  vote_engine #(.QUADRANT(QUADRANT)) votes (
    .clk,
    .rst,
    .clearing,
    .in_valid(vote_valid),
    .in_ready(vote_ready),
    .in_end(vote_end),
    .in_word(vote_word),
    .scan_ready,
    .scan_tag,
    .scan_start,
    .scan_valid,
    .scan_address,
    .scan_cells,
    .scan_done
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      vote_event_valid <= 1'b0;
      vote_event <= '0;
    end else begin
      vote_event_valid <= vote_valid && vote_ready && vote_end;
      if (vote_valid && vote_ready && vote_end)
        vote_event <= vote_word[31:0];
    end

  // peak stage, threshold held for the whole scan
  logic [10:0]       threshold_held;
  logic              list_valid;
  logic              list_ready;
  logic [31:0]       list_tag;
  logic [4:0]        list_count;
  logic [4:0]        list_found;
  logic              list_overflow;
  logic [15:0][12:0] list_peaks;

  always_ff @(posedge clk)
    if (clearing || scan_start)
      threshold_held <= peak_threshold;

  peak_finder peaks (
    .clk,
    .rst,
    .threshold(threshold_held),
    .scan_ready,
    .scan_tag,
    .scan_start,
    .scan_valid,
    .scan_address,
    .scan_cells,
    .scan_done,
    .list_valid,
    .list_ready,
    .list_tag,
    .list_count,
    .list_found,
    .list_overflow,
    .list_peaks
  );

  always_ff @(posedge clk or posedge rst)
    if (rst)
      overflow_event <= 1'b0;
    else
      overflow_event <= list_valid && list_ready && list_overflow;

  // track windows, margin frozen while the store is in use
  logic [7:0]        margin_held;
  logic              win_valid;
  logic              win_release;
  logic [31:0]       win_tag;
  logic [4:0]        win_count;
  logic [4:0]        win_found;
  logic              win_overflow;
  logic [15:0][12:0] win_peaks;
  logic [5:0]        window_row;
  logic [3:0][5:0]   window_row_copy;
  logic              window_upper;
  logic [15:0][13:0] window_centers;
  logic [8:0]        window_half;
  logic [15:0]       window_mask;

  always_ff @(posedge clk)
    if (!win_valid)
      margin_held <= window_margin;

  // variant A compares eight tracks a cycle and reads half a row of the store; the half read
  // is shown in both halves, so the fit selects it by its own compare half
  localparam bit HALF_ROW = VARIANT == "A";
  localparam int READ_SLOTS = HALF_ROW ? 8 : 16;

  logic [READ_SLOTS - 1:0][13:0] window_read;

  assign window_centers = {(16 / READ_SLOTS){window_read}};

  track_windows #(
    .QUADRANT (QUADRANT),
    .HALF_ROW (HALF_ROW)
  ) windows (
    .clk,
    .rst,
    .margin(margin_held),
    .in_valid(list_valid),
    .in_ready(list_ready),
    .in_tag(list_tag),
    .in_count(list_count),
    .in_found(list_found),
    .in_overflow(list_overflow),
    .in_peaks(list_peaks),
    .out_valid(win_valid),
    .out_release(win_release),
    .out_tag(win_tag),
    .out_count(win_count),
    .out_found(win_found),
    .out_overflow(win_overflow),
    .out_peaks(win_peaks),
    .window_row,
    .window_row_copy,
    .window_upper,
    .window_centers(window_read),
    .window_half,
    .window_mask
  );

  // variant stage
  if (VARIANT == "A") begin : g_variant_a
    assign host_start = 1'b0;
    assign host_event = '0;
    assign window_row_copy = {4{window_row}};

    variant_a #(.QUADRANT(QUADRANT)) stage (
      .clk,
      .rst,
      .event_valid,
      .event_marker,
      .event_header,
      .event_trailer,
      .event_first,
      .event_count,
      .event_take,
      .event_done,
      .read_valid,
      .read_ready,
      .read_address,
      .data_valid,
      .data_word,
      .win_valid,
      .win_release,
      .win_tag,
      .win_count,
      .win_found,
      .win_overflow,
      .win_peaks,
      .window_row,
      .window_upper,
      .window_centers,
      .window_half,
      .window_mask,
      .pad_window,
      .time_window,
      .pick_window,
      .time_trim,
      .time_trim_fine,
      .forward_unassigned,
      .fragment_valid(stage_valid),
      .fragment_ready,
      .fragment_data(stage_data),
      .fragment_marker(stage_marker)
    );
  end else begin : g_variant_b
    assign window_upper = 1'b0;
    assign event_take = event_done;

    variant_b #(.QUADRANT(QUADRANT)) stage (
      .clk,
      .rst,
      .event_valid,
      .event_marker,
      .event_header,
      .event_trailer,
      .event_first,
      .event_count,
      .event_done,
      .read_valid,
      .read_ready,
      .read_address,
      .data_valid,
      .data_word,
      .win_valid,
      .win_release,
      .win_tag,
      .win_count,
      .win_found,
      .win_overflow,
      .win_peaks,
      .window_row,
      .window_row_copy,
      .window_centers,
      .window_half,
      .window_mask,
      .host_start,
      .host_event,
      .host_rects,
      .host_generation,
      .fragment_valid(stage_valid),
      .fragment_ready,
      .fragment_data(stage_data),
      .fragment_marker(stage_marker)
    );
  end

endmodule
