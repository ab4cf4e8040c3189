module arp_answer (
  input  logic        clk_mem,
  input  logic        reset,

  input  logic        request,
  input  logic [47:0] request_mac,
  input  logic [31:0] request_ip,
  output logic        acknowledge,

  output logic        pending,
  output logic [47:0] target_mac,
  output logic [31:0] target_ip,
  input  logic        sent
);

  // A request still high after a reset of this domain is answered again.
  // The answer it replaces was lost with the reset, and a second answer is harmless.
  logic request_seen;

  sync_bit request_sync (
    .clk(clk_mem), .reset(reset), .d(request), .q(request_seen)
  );

  always_ff @(posedge clk_mem or posedge reset)
    if (reset) begin
      pending <= 1'b0;
      acknowledge <= 1'b0;
      target_mac <= '0;
      target_ip <= '0;
    end else begin
      if (request_seen && !pending && !acknowledge) begin
        pending <= 1'b1;
        target_mac <= request_mac;
        target_ip <= request_ip;
      end

      if (pending && sent) begin
        pending <= 1'b0;
        acknowledge <= 1'b1;
      end

      if (acknowledge && !request_seen)
        acknowledge <= 1'b0;
    end

endmodule
