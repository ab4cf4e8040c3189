module ram_dp #(
  parameter int WIDTH = 18,
  parameter int DEPTH = 1024,
  localparam int ADDRESS_WIDTH = $clog2(DEPTH)
) (
  input  logic                     clk,

  input  logic                     enable_a,
  input  logic                     write_a,
  input  logic [ADDRESS_WIDTH-1:0] address_a,
  input  logic [WIDTH-1:0]         write_data_a,
  output logic [WIDTH-1:0]         read_data_a,

  input  logic                     enable_b,
  input  logic                     write_b,
  input  logic [ADDRESS_WIDTH-1:0] address_b,
  input  logic [WIDTH-1:0]         write_data_b,
  output logic [WIDTH-1:0]         read_data_b
);

  // a read and a write of one address on different ports in the same cycle
  // return undefined data, as in the block RAM itself, so users must avoid it
  (* no_rw_check *)
  logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge clk) begin
    if (enable_a) begin
      if (write_a)
        memory[address_a] <= write_data_a;
      read_data_a <= memory[address_a];
    end
  end

  always_ff @(posedge clk) begin
    if (enable_b) begin
      if (write_b)
        memory[address_b] <= write_data_b;
      read_data_b <= memory[address_b];
    end
  end

endmodule
