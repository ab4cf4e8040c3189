`timescale 1ns/1ps

module rmw_monitor #(
  parameter int BANK = 0,
  parameter int PAGE = 0,
  parameter int BOUND = 7
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        clearing,

  input  logic        enable_a,
  input  logic        write_a,
  input  logic [9:0]  address_a,
  input  logic        enable_b,
  input  logic        write_b,
  input  logic [9:0]  address_b,

  output logic [31:0] reads,
  output logic [31:0] hazards,
  output logic [31:0] late_writes,
  output logic [31:0] stray_writes,
  output logic [31:0] longest
);

  localparam int CELLS = 1024;
  localparam int REPORTS = 4;

  // edge of the read whose write-back is pending, per cell, or -1
  longint     read_edge [CELLS];
  logic [9:0] ring_address [BOUND + 1];
  bit         ring_valid [BOUND + 1];
  longint     edge_count = 0;
  int         reported = 0;
  bit         reset_seen = 1'b0;

  initial begin
    reads = 0;
    hazards = 0;
    late_writes = 0;
    stray_writes = 0;
    longest = 0;
  end

  function automatic void report(input string what);
    if (reported < REPORTS)
      $display("FAIL: %0d ns: bank %0d page %0d %s", $time, BANK, PAGE, what);
    reported++;
  endfunction

  always @(posedge clk or posedge rst) begin
    if (rst) begin
      reset_seen = 1'b1;
      for (int i = 0; i < CELLS; i++)
        read_edge[i] = -1;
      for (int i = 0; i <= BOUND; i++)
        ring_valid[i] = 1'b0;
    end else if (reset_seen) begin : edge_step
      bit read_now;
      bit write_now;
      int slot;

      read_now = enable_a === 1'b1 && write_a === 1'b0;
      write_now = enable_b === 1'b1 && write_b === 1'b1;
      if (enable_a === 1'bx || enable_b === 1'bx || (read_now && ^address_a === 1'bx) ||
          (write_now && ^address_b === 1'bx)) begin
        report("port control or address unknown");
        read_now = 1'b0;
        write_now = 1'b0;
      end

      // the read of BOUND + 1 edges ago must have been written back by now
      edge_count++;
      slot = int'(edge_count % (BOUND + 1));
      if (ring_valid[slot] && read_edge[ring_address[slot]] == edge_count - (BOUND + 1)) begin
        late_writes = late_writes + 1;
        report($sformatf("cell %0d not written back within %0d cycles of its read", ring_address[slot], BOUND));
        read_edge[ring_address[slot]] = -1;
      end
      ring_valid[slot] = 1'b0;

      // a read of a cell whose write is still pending, a write at this edge included
      if (read_now) begin
        reads = reads + 1;
        if (read_edge[address_a] >= 0) begin
          hazards = hazards + 1;
          report($sformatf("reads cell %0d while its write from %0d cycles ago is pending", address_a,
                           edge_count - read_edge[address_a]));
        end
      end

      if (write_now) begin
        if (read_edge[address_b] >= 0) begin
          if (edge_count - read_edge[address_b] > longint'(longest))
            longest = 32'(edge_count - read_edge[address_b]);
          read_edge[address_b] = -1;
        end else if (clearing !== 1'b1) begin
          stray_writes = stray_writes + 1;
          report($sformatf("writes cell %0d with no read pending outside the clear", address_b));
        end
      end

      if (read_now) begin
        read_edge[address_a] = edge_count;
        ring_address[slot] = address_a;
        ring_valid[slot] = 1'b1;
      end
    end
  end

endmodule
