module peak_store (
  input  logic        clk,
  input  logic [6:0]  read_address,
  output logic [70:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [70:0] write_data
);

  // two block RAMs of 512 x 36, a quarter used, to keep the LUTs for the comparators;
  // a column is written three cycles after it is read, never in the same cycle, so
  // no bypass is built for a read and a write of one address
  (* ram_style = "block", no_rw_check *)
  logic [70:0] memory [128];

  always_ff @(posedge clk) begin
    if (write_enable)
      memory[write_address] <= write_data;
    read_data <= memory[read_address];
  end

endmodule
