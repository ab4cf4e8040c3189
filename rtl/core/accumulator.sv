module accumulator (
  input  logic             clk,
  input  logic             rst,
  output logic             clearing,

  input  logic [7:0]       vote_valid,
  input  logic [7:0]       vote_page,
  input  logic [7:0][9:0]  vote_address,
  input  logic [7:0][5:0]  vote_row_tag,

  input  logic             scan_start,
  input  logic             scan_page,
  output logic             scan_valid,
  output logic [9:0]       scan_address,
  output logic [7:0][10:0] scan_cells,
  output logic             scan_done
);

  localparam int BANKS = 8;
  localparam int PAGES = 2;
  localparam int CELLS = 1024;
  localparam int COUNT_BITS = 11;
  localparam int WORD_BITS = COUNT_BITS + 6;

  // clear both pages after reset, then scan; one address counter serves both
  logic       clear_active;
  logic       clear_last;
  logic       scan_active;
  logic       scan_page_held;
  logic [9:0] sweep_address;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      clear_active <= 1'b1;
      clear_last <= 1'b0;
      clearing <= 1'b1;
      scan_active <= 1'b0;
      sweep_address <= '0;
    end else begin
      if (clear_active || scan_active)
        sweep_address <= sweep_address + 10'd1;

      if (clear_active && sweep_address == 10'(CELLS - 1))
        clear_active <= 1'b0;
      clear_last <= clear_active && sweep_address == 10'(CELLS - 1);
      if (clear_last)
        clearing <= 1'b0;

      if (scan_active) begin
        if (sweep_address == 10'(CELLS - 1))
          scan_active <= 1'b0;
      end else if (scan_start && !clearing) begin
        scan_active <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_start && !scan_active)
      scan_page_held <= scan_page;
  end

  // scan tracking, stage k is loaded k cycles after the read is requested
  logic       scan_stage_valid [1:5];
  logic       scan_stage_last [1:5];
  logic [9:0] scan_stage_address [1:3];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int k = 1; k <= 5; k++) begin
        scan_stage_valid[k] <= 1'b0;
        scan_stage_last[k] <= 1'b0;
      end
    end else begin
      scan_stage_valid[1] <= scan_active;
      scan_stage_last[1] <= scan_active && sweep_address == 10'(CELLS - 1);
      for (int k = 2; k <= 5; k++) begin
        scan_stage_valid[k] <= scan_stage_valid[k-1];
        scan_stage_last[k] <= scan_stage_last[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    scan_stage_address[1] <= sweep_address;
    for (int k = 2; k <= 3; k++)
      scan_stage_address[k] <= scan_stage_address[k-1];
  end

  logic [10:0] cells [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic       vote_stage_valid [1:4];
    logic       vote_stage_page [1:4];
    logic [9:0] vote_stage_address [1:4];
    logic [5:0] vote_stage_row_tag [1:3];

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        for (int k = 1; k <= 4; k++)
          vote_stage_valid[k] <= 1'b0;
      end else begin
        vote_stage_valid[1] <= vote_valid[b];
        for (int k = 2; k <= 4; k++)
          vote_stage_valid[k] <= vote_stage_valid[k-1];
      end
    end

    always_ff @(posedge clk) begin
      vote_stage_page[1] <= vote_page[b];
      vote_stage_address[1] <= vote_address[b];
      vote_stage_row_tag[1] <= vote_row_tag[b];
      for (int k = 2; k <= 4; k++) begin
        vote_stage_page[k] <= vote_stage_page[k-1];
        vote_stage_address[k] <= vote_stage_address[k-1];
      end
      for (int k = 2; k <= 3; k++)
        vote_stage_row_tag[k] <= vote_stage_row_tag[k-1];
    end

    // block RAM per page, word {row tag, count}; port a reads the votes and, reading
    // before writing, zeroes the cells of the clear and the scan; port b writes the votes back
    logic [WORD_BITS-1:0] stored [PAGES];
    logic [WORD_BITS-1:0] updated;
    logic [9:0]           vote_write_address;
    logic [WORD_BITS-1:0] vote_write_data;

    always_ff @(posedge clk) begin
      vote_write_address <= vote_stage_address[4];
      vote_write_data <= updated;
    end

    for (genvar p = 0; p < PAGES; p++) begin : page
      logic                 scan_here;
      logic                 vote_here;
      logic                 sweep_here;
      logic                 read_enable;
      logic                 read_write;
      logic [9:0]           read_address;
      logic [WORD_BITS-1:0] read_data;
      logic                 write_enable;
      logic [WORD_BITS-1:0] unused_read_data;

      assign scan_here = scan_active && scan_page_held == 1'(p);
      assign vote_here = vote_valid[b] && vote_page[b] == 1'(p);
      assign sweep_here = clear_active || scan_here;

      always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
          read_enable <= 1'b0;
          read_write <= 1'b0;
          write_enable <= 1'b0;
        end else begin
          read_enable <= sweep_here || vote_here;
          read_write <= sweep_here;
          write_enable <= vote_stage_valid[4] && vote_stage_page[4] == 1'(p);
        end
      end

      always_ff @(posedge clk) begin
        read_address <= sweep_here ? sweep_address : vote_address[b];
        stored[p] <= read_data;
      end

      ram_dp #(
        .WIDTH(WORD_BITS),
        .DEPTH(CELLS)
      ) ram (
        .clk          (clk),
        .enable_a     (read_enable),
        .write_a      (read_write),
        .address_a    (read_address),
        .write_data_a ('0),
        .read_data_a  (read_data),
        .enable_b     (write_enable),
        .write_b      (1'b1),
        .address_b    (vote_write_address),
        .write_data_b (vote_write_data),
        .read_data_b  (unused_read_data)
      );

`ifndef SYNTHESIS
      // a read must never meet a pending write to the same cell
      always @(posedge clk) begin
        if (read_enable && !read_write) begin
          for (int k = 2; k <= 4; k++) begin
            if (vote_stage_valid[k] && vote_stage_page[k] == 1'(p) &&
                vote_stage_address[k] == read_address)
              $error("accumulator: page %0d bank %0d reads cell %0d with a vote write pending",
                     p, b, read_address);
          end
          if (write_enable && vote_write_address == read_address)
            $error("accumulator: page %0d bank %0d reads and writes cell %0d in one cycle",
                   p, b, read_address);
        end
        if (read_enable && read_write && write_enable)
          $error("accumulator: page %0d bank %0d sweeps under a vote write", p, b);
      end
`endif
    end

    // one vote per cell and row
    // a cell whose last vote came from the same row is written back unchanged
    // rather than skipped, so every read still has its write within the loop
    logic [WORD_BITS-1:0] voted;
    logic                 new_row;

    assign voted = stored[vote_stage_page[3]];
    assign new_row = voted[WORD_BITS-1:COUNT_BITS] != vote_stage_row_tag[3];

    always_ff @(posedge clk) begin
      updated <= {vote_stage_row_tag[3], voted[COUNT_BITS-1:0] + COUNT_BITS'(new_row)};
      cells[b] <= stored[scan_page_held][COUNT_BITS-1:0];
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
      if (vote_valid[b] && (clearing || scan_active && vote_page[b] == scan_page_held))
        $error("accumulator: bank %0d votes into a page under clear or scan", b);
      if (scan_start && !scan_active) begin
        for (int k = 1; k <= 4; k++)
          if (vote_stage_valid[k] && vote_stage_page[k] == scan_page)
            $error("accumulator: scan of page %0d starts with bank %0d votes in flight",
                   scan_page, b);
      end
    end
`endif
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      scan_cells[b] = cells[b];
  end

  always_ff @(posedge clk) begin
    scan_address <= scan_stage_address[3];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      scan_valid <= 1'b0;
      scan_done <= 1'b0;
    end else begin
      scan_valid <= scan_stage_valid[3];
      scan_done <= scan_stage_last[5];
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (scan_start && (scan_active || clearing))
      $error("accumulator: scan start while busy");
  end
`endif

endmodule
