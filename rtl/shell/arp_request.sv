module arp_request (
  input  logic        clk_rx,
  input  logic        reset,

  input  logic        request_valid,
  input  logic [47:0] sender_mac,
  input  logic [31:0] sender_ip,

  output logic        request,
  output logic [47:0] request_mac,
  output logic [31:0] request_ip,
  input  logic        acknowledge
);

  // the acknowledge counts as high after a reset until it is seen low, so a
  // new request never meets the acknowledge of an old one
  logic acknowledge_seen;

  sync_bit #(.RESET_VALUE(1'b1)) acknowledge_sync (
    .clk(clk_rx), .reset(reset), .d(acknowledge), .q(acknowledge_seen)
  );

  always_ff @(posedge clk_rx or posedge reset)
    if (reset) begin
      request <= 1'b0;
      request_mac <= '0;
      request_ip <= '0;
    end else begin
      if (request && acknowledge_seen)
        request <= 1'b0;

      // a request that meets a pending one is dropped
      if (request_valid && !request && !acknowledge_seen) begin
        request <= 1'b1;
        request_mac <= sender_mac;
        request_ip <= sender_ip;
      end
    end

endmodule
