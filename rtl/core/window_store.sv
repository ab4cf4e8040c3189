module window_store #(
  parameter bit HALF_ROW = 1'b0
) (
  input  logic                                  clk,
  input  logic                                  write_enable,
  input  logic [15:0]                           write_slots,
  input  logic [5:0]                            write_row,
  input  logic [13:0]                           write_center,
  // verilator lint_off UNUSEDSIGNAL
  // half rows read at read_row and read_upper, full rows at the copies of the row, one per four slots
  input  logic [5:0]                            read_row,
  input  logic                                  read_upper,
  input  logic [3:0][5:0]                       read_row_copy,
  // verilator lint_on UNUSEDSIGNAL
  output logic [(HALF_ROW ? 8 : 16) - 1:0][13:0] read_centers
);

  if (HALF_ROW) begin : g_half_row
    // one word per row and half, two slots in each 36-bit block RAM; reads and writes never
    // meet, so no collision logic is wanted
    logic [7:0]       write_lanes;
    logic             write_upper;
    logic [7:0][13:0] read_word;

    (* ram_style = "block", no_rw_check *)
    logic [7:0][13:0] memory [128];

    assign write_lanes = write_slots[7:0] | write_slots[15:8];
    assign write_upper = write_slots[15:8] != 8'd0;

    initial begin
      for (int i = 0; i < 128; i++)
        memory[i] = '0;
    end

    always_ff @(posedge clk) begin
      for (int lane = 0; lane < 8; lane++)
        if (write_enable && write_lanes[lane])
          memory[{write_row, write_upper}][lane] <= write_center;
      read_word <= memory[{read_row, read_upper}];
    end

    assign read_centers = read_word;
  end else begin : g_full_row
    // rows 0 to 30 in a RAM of 32 and rows 31 to 37 in a RAM of 16, per peak slot; the
    // last word of each RAM is never written and stays zero, so the RAM that does not hold
    // the row reads zero and an OR replaces the three-way read multiplexer
    logic       low_write;
    logic       high_write;
    logic [4:0] low_write_address;
    logic [3:0] high_write_address;

    // rows 31 to 37 go to words 7 and 0 to 5 of the second RAM, word 15 is the zero word
    logic write_high;

    assign write_high = write_row[5] || write_row[4:0] == 5'd31;

    assign low_write = write_enable && !write_high;
    assign high_write = write_enable && write_high;
    assign low_write_address = write_row[4:0];
    assign high_write_address = write_row[5] ? {1'b0, write_row[2:0]} : 4'd7;

    // read addresses per group of four slots, each from its own copy of the row
    logic [3:0]      read_high;
    logic [3:0][4:0] low_read_address;
    logic [3:0][3:0] high_read_address;

    for (genvar g = 0; g < 4; g++) begin : group
      logic [5:0] row;

      assign row = read_row_copy[g];
      assign read_high[g] = row[5] || row[4:0] == 5'd31;
      assign low_read_address[g] = read_high[g] ? 5'd31 : row[4:0];
      assign high_read_address[g] = !read_high[g] ? 4'd15 : row[5] ? {1'b0, row[2:0]} : 4'd7;
    end

    for (genvar k = 0; k < 16; k++) begin : slot
      (* ram_style = "distributed" *)
      logic [13:0] low [32];
      (* ram_style = "distributed" *)
      logic [13:0] high [16];

      initial begin
        for (int i = 0; i < 32; i++)
          low[i] = '0;
        for (int i = 0; i < 16; i++)
          high[i] = '0;
      end

      always_ff @(posedge clk) begin
        if (low_write && write_slots[k])
          low[low_write_address] <= write_center;
        if (high_write && write_slots[k])
          high[high_write_address] <= write_center;
        read_centers[k] <= low[low_read_address[k / 4]] | high[high_read_address[k / 4]];
      end
    end
  end

endmodule
