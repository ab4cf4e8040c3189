module a_fit_product (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic signed [51:0] a,
  input  logic signed [34:0] b,
  input  logic [1:0]         chunks,
  output logic               done,
  output logic signed [53:0] product
);

  // a is cut into 17-bit chunks, the top one signed, and the chunks are taken from the top down
  logic signed [51:0] a_hold;
  logic signed [34:0] b_hold;
  logic [1:0]         index;
  logic [1:0]         top;
  logic               running;

  logic signed [17:0] a_chunk;
  logic signed [17:0] b_low;
  logic signed [17:0] b_high;

  always_comb begin
    case (index)
      2'd0:    a_chunk = top == 2'd0 ? a_hold[17:0] : {1'b0, a_hold[16:0]};
      2'd1:    a_chunk = top == 2'd1 ? a_hold[34:17] : {1'b0, a_hold[33:17]};
      default: a_chunk = a_hold[51:34];
    endcase
  end

  assign b_low = {1'b0, b_hold[16:0]};
  assign b_high = b_hold[34:17];

  // partial products, then the running sum shifted by one chunk per step
  logic signed [35:0] partial_low;
  logic signed [35:0] partial_high;
  logic               partial_valid;
  logic               partial_first;
  logic               partial_last;
  logic signed [52:0] term;
  logic               term_valid;
  logic               term_last;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      running <= 1'b0;
      partial_valid <= 1'b0;
      term_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      partial_valid <= running;
      term_valid <= partial_valid;
      done <= term_valid && term_last;
      if (start)
        running <= 1'b1;
      else if (running && index == 2'd0)
        running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      a_hold <= a;
      b_hold <= b;
      index <= chunks - 2'd1;
      top <= chunks - 2'd1;
    end else if (running) begin
      index <= index - 2'd1;
    end

    partial_low <= a_chunk * b_low;
    partial_high <= a_chunk * b_high;
    partial_first <= index == top;
    partial_last <= index == 2'd0;

    term <= 53'(partial_low) + (53'(partial_high) <<< 17);
    term_last <= partial_last;

    // the result is kept modulo 2^54, which holds every product the solver asks for; it is cleared a
    // cycle before its first term, after the solver has taken the last product
    if (partial_valid && partial_first)
      product <= '0;
    else if (term_valid)
      product <= (product <<< 17) + 54'(term);
  end

endmodule
