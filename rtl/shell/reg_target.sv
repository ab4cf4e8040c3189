module reg_target #(
  parameter int ADDRESS_WIDTH = 8
) (
  input  logic                     clk,
  input  logic                     reset,

  input  logic                     request,
  input  logic                     write,
  input  logic [ADDRESS_WIDTH-1:0] address,
  input  logic [31:0]              write_data,
  output logic                     acknowledge,
  output logic [31:0]              read_data,
  output logic [2:0]               status,

  output logic                     local_request,
  output logic                     local_write,
  output logic [ADDRESS_WIDTH-1:0] local_address,
  output logic [31:0]              local_write_data,
  input  logic                     local_done,
  input  logic [31:0]              local_read_data,
  input  logic [2:0]               local_status
);

  // The synchronizer resets high and the target arms only after it has seen
  // the request low, so a request still high from before a reset of this
  // domain is never performed a second time.
  logic request_seen;
  logic armed;
  logic busy;

  sync_bit #(.RESET_VALUE(1'b1)) request_sync (
    .clk(clk), .reset(reset), .d(request), .q(request_seen)
  );

  // the bus has been stable for two cycles when the synchronized request rises
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      armed <= 1'b0;
      busy <= 1'b0;
      local_request <= 1'b0;
      local_write <= 1'b0;
      local_address <= '0;
      local_write_data <= '0;
      acknowledge <= 1'b0;
      read_data <= '0;
      status <= '0;
    end else begin
      local_request <= 1'b0;

      if (!request_seen && !busy) begin
        armed <= 1'b1;
        acknowledge <= 1'b0;
      end

      if (request_seen && armed && !busy && !acknowledge) begin
        busy <= 1'b1;
        local_request <= 1'b1;
        local_write <= write;
        local_address <= address;
        local_write_data <= write_data;
      end

      if (busy && local_done) begin
        busy <= 1'b0;
        acknowledge <= 1'b1;
        read_data <= local_read_data;
        status <= local_status;
      end
    end

endmodule
