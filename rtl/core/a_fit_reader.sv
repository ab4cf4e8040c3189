module a_fit_reader (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [10:0] first,
  input  logic [10:0] count,

  output logic        read_valid,
  input  logic        read_ready,
  output logic [10:0] read_address,
  input  logic        data_valid,
  input  logic [63:0] data_word,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_word
);

  // four credits cover the two-cycle read latency at one word per cycle
  logic [10:0] address;
  logic [10:0] left;
  logic [2:0]  credits;
  logic [63:0] buffer [4];
  logic [1:0]  write_slot;
  logic [1:0]  read_slot;
  logic [2:0]  stored;
  logic        pop;

  // the oldest word waits in a register of its own, so no multiplexer sits in front of the user
  assign read_valid = left != 11'd0 && credits != 3'd0;
  assign read_address = address;
  assign pop = stored != 3'd0 && (!out_valid || out_ready);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      left <= '0;
      credits <= 3'd4;
      write_slot <= '0;
      read_slot <= '0;
      stored <= '0;
      out_valid <= 1'b0;
    end else begin
      if (pop)
        out_valid <= 1'b1;
      else if (out_ready)
        out_valid <= 1'b0;
      if (start) begin
        left <= count;
      end else if (read_valid && read_ready) begin
        left <= left - 11'd1;
      end
      credits <= credits - 3'(read_valid && read_ready) + 3'(pop);
      stored <= stored + 3'(data_valid) - 3'(pop);
      if (data_valid)
        write_slot <= write_slot + 2'd1;
      if (pop)
        read_slot <= read_slot + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      address <= first;
    else if (read_valid && read_ready)
      address <= address + 11'd1;
    if (data_valid)
      buffer[write_slot] <= data_word;
    if (pop)
      out_word <= buffer[read_slot];
  end

endmodule
