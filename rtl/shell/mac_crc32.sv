module mac_crc32 (
  input  logic [31:0] crc,
  input  logic [7:0]  data,
  output logic [31:0] next
);

  // reflected CRC-32, one byte, least significant bit first as on the line
  always_comb begin
    next = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++)
      next = next[0] ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
  end

endmodule
