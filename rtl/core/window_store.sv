module window_store (
  input  logic              clk,
  input  logic              write_enable,
  input  logic [3:0]        write_slot,
  input  logic [5:0]        write_row,
  input  logic [13:0]       write_center,
  input  logic [5:0]        read_row,
  output logic [15:0][13:0] read_centers
);

  // one distributed RAM of 38 x 14 bits per peak slot, read together
  for (genvar k = 0; k < 16; k++) begin : slot
    (* ram_style = "distributed" *)
    logic [13:0] centers [38];

    always_ff @(posedge clk) begin
      if (write_enable && write_slot == 4'(k))
        centers[write_row] <= write_center;
      read_centers[k] <= centers[read_row];
    end
  end

endmodule
