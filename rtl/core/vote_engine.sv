module vote_engine #(
  parameter int QUADRANT = 0
) (
  input  logic        clk,
  input  logic        rst,
  output logic        clearing,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_end,
  // verilator lint_off UNUSEDSIGNAL
  // only the row, the pad and, on an end marker, bits 31:0 are used
  input  logic [63:0] in_word,
  // verilator lint_on UNUSEDSIGNAL

  output logic        scan_ready,
  output logic [31:0] scan_tag,
  input  logic        scan_start,
  output logic        scan_valid,
  output logic [9:0]  scan_address,
  output logic [87:0] scan_cells,
  output logic        scan_done
);

  localparam int BANKS = 8;
  localparam int SLOTS = 8;

  // cycles from a cluster's acceptance to the write of its last vote, through
  // the map (12), seven more slots, the lanes (6) and the accumulator (6)
  localparam int DRAIN_CYCLES = 31;

  typedef enum logic [1:0] {
    FREE,
    DRAINING,
    FULL,
    SCANNING
  } page_state_t;

  // input handshake
  logic       entry_page;
  logic [2:0] gap;
  logic [4:0] drain;
  logic [4:0] full_wait;
  page_state_t other_state;
  logic       cluster_accept;
  logic       marker_accept;

  assign in_ready = !clearing && (in_end ? other_state == FREE : gap == 3'd0);
  assign cluster_accept = in_valid && in_ready && !in_end;
  assign marker_accept = in_valid && in_ready && in_end;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      gap <= '0;
      drain <= '0;
    end else begin
      if (cluster_accept)
        gap <= 3'(SLOTS - 1);
      else if (gap != 3'd0)
        gap <= gap - 3'd1;

      if (cluster_accept)
        drain <= 5'(DRAIN_CYCLES);
      else if (drain != 5'd0)
        drain <= drain - 5'd1;
    end
  end

  // page swap on every end marker
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      entry_page <= 1'b0;
      other_state <= FREE;
      full_wait <= '0;
      scan_tag <= '0;
    end else begin
      case (other_state)
        FREE:
          if (marker_accept) begin
            entry_page <= !entry_page;
            other_state <= DRAINING;
            full_wait <= drain;
            scan_tag <= in_word[31:0];
          end
        DRAINING:
          if (full_wait == 5'd0)
            other_state <= FULL;
          else
            full_wait <= full_wait - 5'd1;
        FULL:
          if (scan_start)
            other_state <= SCANNING;
        SCANNING:
          if (scan_done)
            other_state <= FREE;
      endcase
    end
  end

  assign scan_ready = other_state == FULL;

  // cluster fields
  logic        cluster_valid;
  logic        cluster_page;
  logic [7:0]  cluster_row;
  logic [11:0] cluster_pad;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      cluster_valid <= 1'b0;
    else
      cluster_valid <= cluster_accept;
  end

  always_ff @(posedge clk) begin
    cluster_page <= entry_page;
    cluster_row <= in_word[63:56];
    cluster_pad <= in_word[55:44];
  end

  // per-cluster mapping
  logic               mapped_valid;
  logic               mapped_page;
  logic [5:0]         mapped_row_tag;
  logic               mapped_in_range;
  logic signed [9:0]  mapped_base;
  logic signed [16:0] mapped_slope;

  vote_map #(
    .QUADRANT(QUADRANT)
  ) map (
    .clk               (clk),
    .rst               (rst),
    .in_valid          (cluster_valid),
    .in_page           (cluster_page),
    .in_row            (cluster_row),
    .in_pad            (cluster_pad),
    .out_valid         (mapped_valid),
    .out_page          (mapped_page),
    .out_row_tag       (mapped_row_tag),
    .out_in_range      (mapped_in_range),
    .out_base          (mapped_base),
    .out_slope         (mapped_slope)
  );

  // eight slots per cluster, one vote per bank in each
  logic       first;
  logic       burst;
  logic [2:0] slot_counter;
  logic       issue;
  logic [2:0] slot;

  assign first = mapped_valid && mapped_in_range;
  assign issue = first || burst;
  assign slot = first ? 3'd0 : slot_counter;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      burst <= 1'b0;
      slot_counter <= '0;
    end else if (first) begin
      burst <= 1'b1;
      slot_counter <= 3'd1;
    end else if (burst) begin
      slot_counter <= slot_counter + 3'd1;
      if (slot_counter == 3'(SLOTS - 1))
        burst <= 1'b0;
    end
  end

  logic [BANKS-1:0]      vote_valid;
  logic [BANKS-1:0]      vote_page;
  logic [BANKS-1:0][5:0] vote_row_tag;
  logic [BANKS-1:0][9:0] vote_address;

  // lanes 0 to 3 read one block RAM, two lanes to a port, and lanes 4 to 7 use logic tables.
  // The word at address m holds E[m] = 128 m - S[m] and the step E[m] - E[m - 2], so the odd
  // lane of a pair, two bins further on, forms its S from its neighbour's word. The address
  // has nine bits because that lane still votes when its neighbour's m is 128 or 129.
  localparam int RAM_LANES = 4;

  function automatic int sine_signed(int m);
    return m < 0 ? -int'(vote_tables::sine(-m)) : int'(vote_tables::sine(m));
  endfunction

  function automatic int excess(int m);
    return 128 * m - sine_signed(m);
  endfunction

  function automatic logic [512*16-1:0] sine_words();
    sine_words = '0;
    for (int address = 0; address < 512; address++) begin
      int m;
      m = address < 256 ? address : address - 512;
      if (m >= -126 && m <= 127)
        sine_words[16*address +: 16] = {5'(excess(m) - excess(m - 2)), 11'(excess(m))};
      else if (m >= -128 && m <= 127)
        sine_words[16*address +: 16] = {5'd0, 11'(excess(m))};
      else if (m == 128 || m == 129)
        sine_words[16*address +: 16] = {5'd0, 11'(excess(m - 2))};
    end
  endfunction

  localparam logic [512*16-1:0] SINE_WORDS = sine_words();

  logic [BANKS-1:0][8:0]  sine_index;
  logic [BANKS-1:0][15:0] sine_read;
  logic [15:0]            sine_table [512];
  logic [15:0]            read_first;
  logic [15:0]            read_second;

  initial begin
    for (int address = 0; address < 512; address++)
      sine_table[address] = SINE_WORDS[16*address +: 16];
  end

  always_ff @(posedge clk) begin
    read_first <= sine_table[sine_index[0]];
    read_second <= sine_table[sine_index[2]];
  end

  assign sine_read[0] = read_first;
  assign sine_read[1] = read_first;
  assign sine_read[2] = read_second;
  assign sine_read[3] = read_second;
  assign sine_read[BANKS-1:RAM_LANES] = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic [6*9-1:0] unused_index;
  // verilator lint_on UNUSEDSIGNAL

  assign unused_index = {sine_index[1], sine_index[3], sine_index[BANKS-1:RAM_LANES]};

  logic [BANKS-1:0][10:0] partner;

  for (genvar b = 0; b < BANKS; b++) begin : lane
    vote_lane #(
      .BANK          (b),
      .SINE_FROM_RAM (b < RAM_LANES),
      .SINE_PARTNER  (b % 2 == 1)
    ) lane (
      .clk           (clk),
      .rst           (rst),
      .issue         (issue),
      .first         (first),
      .slot          (slot),
      .page          (mapped_page),
      .row_tag       (mapped_row_tag),
      .base          (mapped_base),
      .slope         (mapped_slope),
      .sine_index    (sine_index[b]),
      .sine_read     (sine_read[b]),
      .partner_out   (partner[b]),
      .partner_in    (partner[b ^ 1]),
      .vote_valid    (vote_valid[b]),
      .vote_page     (vote_page[b]),
      .vote_row_tag  (vote_row_tag[b]),
      .vote_address  (vote_address[b])
    );
  end

  accumulator accumulator (
    .clk          (clk),
    .rst          (rst),
    .clearing     (clearing),
    .vote_valid   (vote_valid),
    .vote_page    (vote_page),
    .vote_row_tag (vote_row_tag),
    .vote_address (vote_address),
    .scan_start   (scan_start && scan_ready),
    .scan_page    (!entry_page),
    .scan_valid   (scan_valid),
    .scan_address (scan_address),
    .scan_cells   (scan_cells),
    .scan_done    (scan_done)
  );

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (first && burst)
      $error("vote_engine: cluster mapped while the previous one still votes");
  end
`endif

endmodule
