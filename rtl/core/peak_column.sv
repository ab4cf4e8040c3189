module peak_column (
  input  logic        clk,
  input  logic [6:0]  column,
  input  logic [10:0] count,
  output logic [10:0] center,
  output logic [10:0] window_max,
  output logic        column_winner
);

  // running maxima of two and four cells, never across a group boundary
  logic [10:0] count_previous;
  logic [6:0]  pair_column;
  logic [10:0] pair;
  logic [10:0] pair_delayed [2];
  logic [6:0]  quad_column;
  logic [10:0] quad;

  always_ff @(posedge clk) begin
    count_previous <= count;
    pair_column <= column;
    if (column == 7'd0 || count >= count_previous)
      pair <= count;
    else
      pair <= count_previous;

    pair_delayed[0] <= pair;
    pair_delayed[1] <= pair_delayed[0];
    quad_column <= pair_column;
    if (pair_column < 7'd2 || pair >= pair_delayed[1])
      quad <= pair;
    else
      quad <= pair_delayed[1];
  end

  // align the cell four columns behind the newest quad
  logic [10:0] count_delay [6];
  logic [10:0] quad_delay [5];
  logic [10:0] quad_last;

  always_ff @(posedge clk) begin
    count_delay[0] <= count;
    for (int k = 1; k < 6; k++)
      count_delay[k] <= count_delay[k-1];

    quad_delay[0] <= quad;
    for (int k = 1; k < 5; k++)
      quad_delay[k] <= quad_delay[k-1];

    if (quad_column == 7'd127)
      quad_last <= quad;
  end

  // the last four cells of a group take the quad that ends at n = 127, which may also hold
  // the cell itself and cells below it: harmless, because those pass the strict test first
  logic [6:0]  own_column;
  logic [10:0] own;
  logic [10:0] below;
  logic [10:0] above;
  logic        below_beaten;
  logic [10:0] lower_max;
  logic [10:0] above_held;
  logic [10:0] own_held;

  assign own_column = quad_column - 7'd4;
  assign own = count_delay[5];
  assign below = quad_delay[4];
  assign above = own_column <= 7'd123 ? quad : quad_last;

  always_ff @(posedge clk) begin
    below_beaten <= own_column == 7'd0 || own > below;
    lower_max <= (own_column == 7'd0 || own > below) ? own : below;
    above_held <= above;
    own_held <= own;
  end

  always_ff @(posedge clk) begin
    center <= own_held;
    window_max <= lower_max >= above_held ? lower_max : above_held;
    column_winner <= below_beaten && lower_max >= above_held;
  end

endmodule
