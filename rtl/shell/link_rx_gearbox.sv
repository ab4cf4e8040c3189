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
  logic [3:0]  fill;
  logic [3:0]  total;
  logic [3:0]  hits;
  logic [1:0]  hit_position;

  assign shifted = {window[8:0], bits_q[0], bits_q[1], bits_q[2], bits_q[3]};
  assign total = fill + 4'd4;

  // comma search, one new end position per new bit
  // The two commas are complements, so a window holds one of them exactly
  // when its nine bit transitions match those of the negative comma.
  logic [11:0] edges;

  assign edges = shifted[12:1] ^ shifted[11:0];

  always_comb begin
    hit_position = 2'd0;
    for (int e = 0; e < 4; e++)
      hits[e] = edges[e +: 9] == COMMA_EDGES;
    for (int e = 3; e >= 0; e--)
      if (hits[e])
        hit_position = 2'(e);
  end

  // one selector for both a found comma and the running alignment
  logic       take_hit;
  logic [1:0] position;
  logic [1:0] left_over;

  assign take_hit = hunt && hits != 4'b0;
  assign left_over = 2'(total - 4'd10);
  assign position = take_hit ? hit_position : left_over;

  assign symbol_next = shifted[{2'b0, position} +: 10];

  // character boundary within the five-cycle pattern, for the link state
  logic [2:0] phase;
  logic [4:0] boundary;

  assign boundary = {phase, 2'b00} + {3'b000, hit_position};

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      phase <= '0;
      offset <= '0;
    end else begin
      phase <= phase == 3'd4 ? 3'd0 : phase + 3'd1;
      if (take_hit)
        offset <= 4'(boundary >= 5'd10 ? boundary - 5'd10 : boundary);
    end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      bits_q <= '0;
      window <= '0;
      fill <= '0;
      symbol_valid <= 1'b0;
      symbol <= '0;
      comma_found <= 1'b0;
    end else begin
      bits_q <= bits;
      window <= shifted[8:0];
      symbol_valid <= take_hit || total >= 4'd10;
      symbol <= symbol_next;
      comma_found <= take_hit;
      if (take_hit || total >= 4'd10)
        fill <= {2'b0, position};
      else
        fill <= total;
    end

endmodule
