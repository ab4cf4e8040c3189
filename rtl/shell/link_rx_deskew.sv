module link_rx_deskew #(
  parameter int SKEW_LIMIT = 2,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        flush,

  input  logic [1:0]  char_valid,
  input  logic [1:0]  char_control,
  input  logic [15:0] char_data,
  input  logic [1:0]  char_error,

  output logic        pair_valid,
  output logic        pair_idle,
  output logic        pair_start,
  output logic        pair_end,
  output logic        pair_word,
  output logic        pair_error,
  output logic [15:0] pair_data,
  output logic        skew_fault
);

  localparam logic [7:0] K27_7 = 8'hFB;
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K29_7 = 8'hFD;

  // lane FIFOs, entry is {error, control, data}; bytes and bits are indexed by lane
  logic [9:0]          head [2];
  logic [1:0]          empty;
  logic [1:0]          full;
  logic [1:0]          head_start;
  logic [1:0]          head_idle;
  logic [1:0]          head_end;
  logic [1:0]          pop;
  logic                discard;
  logic                fault;
  logic [$clog2(SKEW_LIMIT+1)-1:0] discards;

  for (genvar lane = 0; lane < 2; lane++) begin : lane_fifo
    logic [9:0]          entries [1 << DEPTH_LOG2];
    logic [DEPTH_LOG2:0] write_pointer;
    logic [DEPTH_LOG2:0] read_pointer;

    assign head[lane] = entries[read_pointer[DEPTH_LOG2-1:0]];
    assign empty[lane] = write_pointer == read_pointer;
    assign full[lane] = write_pointer == {~read_pointer[DEPTH_LOG2], read_pointer[DEPTH_LOG2-1:0]};
    assign head_start[lane] = head[lane] == {2'b01, K27_7};
    assign head_idle[lane] = head[lane] == {2'b01, K28_5};
    assign head_end[lane] = head[lane] == {2'b01, K29_7};

    always_ff @(posedge clk)
      if (char_valid[lane])
        entries[write_pointer[DEPTH_LOG2-1:0]] <= {char_error[lane], char_control[lane], char_data[8 * lane +: 8]};

    always_ff @(posedge clk or posedge reset)
      if (reset) begin
        write_pointer <= '0;
        read_pointer <= '0;
      end else if (flush) begin
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        if (char_valid[lane])
          write_pointer <= write_pointer + 1'b1;
        if (pop[lane])
          read_pointer <= read_pointer + 1'b1;
      end
  end

  // alignment on the start character
  // A lane whose head is a start waits while the other lane drops its idles,
  // at most SKEW_LIMIT of them. Anything else is a loss of framing.
  always_comb begin
    pop = 2'b00;
    discard = 1'b0;
    fault = (char_valid[0] && full[0]) || (char_valid[1] && full[1]);
    if (empty == 2'b00) begin
      if (head_start[0] == head_start[1]) begin
        pop = 2'b11;
      end else begin
        discard = 1'b1;
        pop = head_start[0] ? 2'b10 : 2'b01;
        if (discards == SKEW_LIMIT[$bits(discards)-1:0] || !(head_start[0] ? head_idle[1] : head_idle[0]))
          fault = 1'b1;
      end
    end
  end

  // pair decode, registered for the framer
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      discards <= '0;
      pair_valid <= 1'b0;
      pair_idle <= 1'b0;
      pair_start <= 1'b0;
      pair_end <= 1'b0;
      pair_word <= 1'b0;
      pair_error <= 1'b0;
      pair_data <= '0;
      skew_fault <= 1'b0;
    end else begin
      pair_valid <= !flush && pop == 2'b11;
      pair_idle <= &head_idle;
      pair_start <= &head_start;
      pair_end <= &head_end;
      pair_word <= head[0][9] || head[1][9] || (!head[0][8] && !head[1][8]);
      pair_error <= head[0][9] || head[1][9];
      pair_data <= {head[1][7:0], head[0][7:0]};
      skew_fault <= !flush && fault;
      if (flush || pop == 2'b11)
        discards <= '0;
      else if (discard)
        discards <= discards + 1'b1;
    end

endmodule
