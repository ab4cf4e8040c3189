module peak_store (
  input  logic        clk,
  input  logic [6:0]  read_address,
  output logic [70:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [70:0] write_data
);

  // two block RAMs of 512 x 36, a quarter used, to keep the LUTs for the comparators
  (* ram_style = "block" *)
  logic [70:0] memory [128];

  always_ff @(posedge clk) begin
    if (write_enable)
      memory[write_address] <= write_data;
    read_data <= memory[read_address];
  end

endmodule
