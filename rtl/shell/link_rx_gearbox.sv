module link_rx_gearbox (
  input  logic       clk,
  input  logic       reset,
  input  logic [3:0] bits,
  input  logic       hunt,
  output logic       symbol_valid,
  output logic [9:0] symbol,
  output logic [9:0] symbol_next,
  output logic       comma_found,
  output logic [3:0] offset
);

  localparam logic [9:0] COMMA_NEGATIVE = 10'b0011111010;
  localparam logic [8:0] COMMA_EDGES = COMMA_NEGATIVE[9:1] ^ COMMA_NEGATIVE[8:0];

  // bits[0] is the earliest; the window keeps the earliest bit at the top
  logic [3:0]  bits_q;
  logic [8:0]  window;
  logic [12:0] shifted;
  logic [12:0] arriving;
  logic [3:0]  fill;
  logic [3:0]  total;

  assign shifted = {window[8:0], bits_q[0], bits_q[1], bits_q[2], bits_q[3]};
  assign arriving = {shifted[8:0], bits[0], bits[1], bits[2], bits[3]};
  assign total = fill + 4'd4;

  // comma search, one new end position per new bit
  // The two commas are complements, so a window holds one of them exactly
  // when its nine bit transitions match those of the negative comma.
  // The search runs on the bits as they arrive, one cycle before they reach
  // shifted, and its result is registered. The selector and the offset enable
  // then start at flip-flops, and the character timing is unchanged.
  logic [11:0] edges;
  logic [3:0]  hits;
  logic [1:0]  search_position;
  logic        hit;
  logic [1:0]  hit_position;

  assign edges = arriving[12:1] ^ arriving[11:0];

  always_comb begin
    search_position = 2'd0;
    for (int e = 0; e < 4; e++)
      hits[e] = edges[e +: 9] == COMMA_EDGES;
    for (int e = 3; e >= 0; e--)
      if (hits[e])
        search_position = 2'(e);
  end

  // character boundary within the five-cycle pattern, for the link state
  logic [2:0] phase;
  logic [2:0] phase_next;
  logic [4:0] boundary;
  logic [3:0] hit_offset;

  assign phase_next = phase == 3'd4 ? 3'd0 : phase + 3'd1;
  assign boundary = {phase_next, 2'b00} + {3'b000, search_position};

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      phase <= '0;
      hit <= 1'b0;
      hit_position <= '0;
      hit_offset <= '0;
    end else begin
      phase <= phase_next;
      hit <= hits != 4'b0;
      hit_position <= search_position;
      hit_offset <= 4'(boundary >= 5'd10 ? boundary - 5'd10 : boundary);
    end

  // one selector for both a found comma and the running alignment
  logic       take_hit;
  logic [1:0] position;
  logic [1:0] left_over;
  logic [9:0] selected;

  // The lane sees a taken comma one cycle later than the selector, because
  // of the output stage below. The selector therefore skips the hit in the
  // cycle when the comma reaches the lane, in which the lane still hunts.
  assign take_hit = hunt && hit && !comma_found;
  assign left_over = 2'(total - 4'd10);
  assign position = take_hit ? hit_position : left_over;

  assign selected = shifted[{2'b0, position} +: 10];

  always_ff @(posedge clk or posedge reset)
    if (reset)
      offset <= '0;
    else if (take_hit)
      offset <= hit_offset;

  // output stage
  // The lane decodes a character from a register, so the characters leave
  // through a second register and symbol_next shows each one a cycle early.
  logic selected_valid;
  logic selected_comma;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      bits_q <= '0;
      window <= '0;
      fill <= '0;
      selected_valid <= 1'b0;
      symbol_next <= '0;
      selected_comma <= 1'b0;
      symbol_valid <= 1'b0;
      symbol <= '0;
      comma_found <= 1'b0;
    end else begin
      bits_q <= bits;
      window <= shifted[8:0];
      selected_valid <= take_hit || total >= 4'd10;
      symbol_next <= selected;
      selected_comma <= take_hit;
      symbol_valid <= selected_valid;
      symbol <= symbol_next;
      comma_found <= selected_comma;
      if (take_hit || total >= 4'd10)
        fill <= {2'b0, position};
      else
        fill <= total;
    end

endmodule
