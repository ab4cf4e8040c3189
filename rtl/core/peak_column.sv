module peak_column (
  input  logic        clk,
  input  logic        column_first,
  input  logic        column_first_1,
  input  logic        column_early_1,
  input  logic        column_inside_1,
  input  logic [10:0] count,
  output logic [10:0] window_max,
  output logic        column_winner
);

  // running maxima of two and four cells, never across a group boundary
  logic [10:0] count_previous;
  logic [10:0] pair;
  logic [10:0] pair_delayed [2];
  logic [10:0] quad_next;
  logic [10:0] quad;
  logic [10:0] above;

  always_ff @(posedge clk) begin
    count_previous <= count;
    if (column_first || count >= count_previous)
      pair <= count;
    else
      pair <= count_previous;

    pair_delayed[0] <= pair;
    pair_delayed[1] <= pair_delayed[0];
    quad <= quad_next;
  end

  assign quad_next = column_early_1 || pair >= pair_delayed[1] ? pair : pair_delayed[1];

  // the cell against the four below it, as soon as it arrives
  logic        beaten;
  logic [10:0] lower;

  always_ff @(posedge clk) begin
    beaten <= column_first_1 || quad < count_previous;
    lower <= (column_first_1 || quad < count_previous) ? count_previous : quad;
  end

  // hold that result until the four cells above have arrived
  localparam int HOLD = 4;

  logic [HOLD-1:0]  beaten_delayed;
  logic [10:0]      lower_delayed [HOLD];

  always_ff @(posedge clk) begin
    beaten_delayed <= {beaten_delayed[HOLD-2:0], beaten};
    lower_delayed[0] <= lower;
    for (int k = 1; k < HOLD; k++)
      lower_delayed[k] <= lower_delayed[k-1];
  end

  // the four cells above, a copy of the quad that keeps the quad ending at n = 127 through the
  // four columns after it, so the last four cells of a group take that quad. It may also hold
  // the cell itself and cells below it, which is harmless because those pass the strict test
  // first.
  always_ff @(posedge clk) begin
    if (column_inside_1)
      above <= quad_next;
  end

  logic [10:0] held;
  logic        held_beaten;

  assign held = lower_delayed[HOLD-1];
  assign held_beaten = beaten_delayed[HOLD-1];

  always_ff @(posedge clk) begin
    window_max <= held >= above ? held : above;
    column_winner <= held_beaten && held >= above;
  end

endmodule
