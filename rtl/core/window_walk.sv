module window_walk (
  input  logic              clk,
  input  logic              load_start,
  input  logic              load_step,
  input  logic [5:0]        row,
  input  logic [17:0]       rom_data,
  output logic signed [13:0] value
);

  // every sixth row brings a word of six second differences, read two rows ahead
  logic [17:0]        rom_held;
  logic signed [13:0] start_next;
  logic signed [8:0]  step_next;
  logic signed [8:0]  step;
  logic [14:0]        bends;
  logic signed [2:0]  bend;
  logic               fresh_word;
  logic signed [8:0]  step_bent;

  assign fresh_word = row inside {6'd2, 6'd8, 6'd14, 6'd20, 6'd26, 6'd32};
  assign bend = fresh_word ? rom_held[2:0] : bends[2:0];
  assign step_bent = step + 9'(bend);

  always_ff @(posedge clk) begin
    rom_held <= rom_data;

    if (load_start)
      start_next <= rom_held[13:0];
    if (load_step)
      step_next <= rom_held[8:0];

    if (fresh_word)
      bends <= rom_held[17:3];
    else
      bends <= bends >> 3;

    if (row == 6'd0) begin
      value <= start_next;
      step <= step_next;
    end else if (row == 6'd1) begin
      value <= value + 14'(step);
    end else begin
      value <= value + 14'(step_bent);
      step <= step_bent;
    end
  end

endmodule
