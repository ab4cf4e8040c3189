module window_rom #(
  parameter int    QUADRANT = 0,
  parameter string TABLE_DIR = "rtl/core/tables"
) (
  input  logic        clk,
  input  logic [9:0]  angle_address,
  output logic [17:0] angle_data,
  input  logic [9:0]  curvature_address,
  output logic [17:0] curvature_data,
  input  logic [5:0]  walk_row,
  output logic [10:0] walk_offset,
  input  logic [5:0]  read_row,
  output logic [6:0]  read_half
);

  // start, step and second differences of both tables, one block RAM
  logic [17:0] walk_table [1024];
  logic [17:0] row_table [38];

  initial begin
    $readmemh($sformatf("%s/window_q%0d.mem", TABLE_DIR, QUADRANT), walk_table);
    $readmemh($sformatf("%s/rows_q%0d.mem", TABLE_DIR, QUADRANT), row_table);
  end

  always_ff @(posedge clk) begin
    angle_data <= walk_table[angle_address];
    curvature_data <= walk_table[curvature_address];
  end

  // centre offset and half width per row, each port uses one field
  // verilator lint_off UNUSEDSIGNAL
  logic [17:0] walk_entry;
  logic [17:0] read_entry;
  // verilator lint_on UNUSEDSIGNAL

  assign walk_entry = walk_row < 6'd38 ? row_table[walk_row] : '0;
  assign read_entry = read_row < 6'd38 ? row_table[read_row] : '0;
  assign walk_offset = walk_entry[17:7];
  assign read_half = read_entry[6:0];

endmodule
