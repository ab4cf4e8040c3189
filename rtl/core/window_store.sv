module window_store #(
  parameter bit HALF_ROW = 1'b0
) (
  input  logic                                  clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                                  rst,
  input  logic                                  ahead_enable,
  input  logic [5:0]                            ahead_row,
  input  logic                                  ahead_upper,
  // verilator lint_on UNUSEDSIGNAL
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
    // one word per row and half, eight 13-bit centres in three block RAMs. A centre shares bytes
    // with its neighbours, so its word is read a cycle ahead of the centre (ahead_*), merged and
    // written back a cycle after it. The fit never reads during a walk, and a word is written
    // again only one peak (38 rows) later.
    logic [7:0]       write_lanes;
    logic             write_upper;
    logic [6:0]       read_address;
    logic [7:0][12:0] read_word;
    logic [12:0]      encoded;

    logic             merge_valid;
    logic [6:0]       merge_address;
    logic [7:0][12:0] merge_word;

    (* ram_style = "block", no_rw_check *)
    logic [7:0][12:0] memory [128];

    assign write_lanes = write_slots[7:0] | write_slots[15:8];
    assign write_upper = write_slots[15:8] != 8'd0;
    assign read_address = ahead_enable ? {ahead_row, ahead_upper} : {read_row, read_upper};

    // saturated at 6,143 and -2,048, more than a half width (at most 511) outside every 12-bit pad,
    // so no window decision changes. Bit 13 is then bit 12 AND bit 11 of the code.
    always_comb begin
      if (!write_center[13] && write_center[12] && write_center[11])
        encoded = 13'h17ff;
      else if (write_center[13] && !(write_center[12] && write_center[11]))
        encoded = 13'h1800;
      else
        encoded = write_center[12:0];
    end

    initial begin
      for (int i = 0; i < 128; i++)
        memory[i] = '0;
    end

    always_ff @(posedge clk or posedge rst) begin
      if (rst)
        merge_valid <= 1'b0;
      else
        merge_valid <= write_enable;
    end

    always_ff @(posedge clk) begin
      merge_address <= {write_row, write_upper};
      for (int lane = 0; lane < 8; lane++)
        merge_word[lane] <= write_lanes[lane] ? encoded : read_word[lane];
    end

    always_ff @(posedge clk) begin
      if (merge_valid)
        memory[merge_address] <= merge_word;
      read_word <= memory[read_address];
    end

`ifndef SYNTHESIS
    logic [6:0] ahead_address;

    always @(posedge clk) begin
      if (write_enable && ahead_address != {write_row, write_upper})
        $error("window_store: word %0d read ahead for word %0d", ahead_address, {write_row, write_upper});
      if (ahead_enable && ((merge_valid && merge_address == {ahead_row, ahead_upper}) ||
                           (write_enable && {write_row, write_upper} == {ahead_row, ahead_upper})))
        $error("window_store: word %0d read while its previous write is pending", {ahead_row, ahead_upper});
      ahead_address <= {ahead_row, ahead_upper};
    end
`endif

    always_comb
      for (int lane = 0; lane < 8; lane++)
        read_centers[lane] = {read_word[lane][12] && read_word[lane][11], read_word[lane]};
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
