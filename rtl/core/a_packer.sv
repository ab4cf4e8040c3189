module a_packer (
  input  logic        clk,
  input  logic        rst,

  input  logic        clear,
  input  logic        in_valid,
  input  logic [15:0] in_value,
  input  logic [4:0]  in_length,
  input  logic        flush,
  output logic [8:0]  full_words,
  output logic [4:0]  fill,
  output logic        wrapped,
  output logic        busy,

  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  // the stream length is full_words 32 + fill, and a flush leaves fill in place for it;
  // in_value holds no bit at or above in_length
  function automatic logic [8:0] increment(input logic [8:0] value);
    logic carry;
    carry = 1'b1;
    for (int i = 0; i < 9; i++) begin
      increment[i] = value[i] ^ carry;
      carry = carry && value[i];
    end
  endfunction

  // stage 1: the code's lsb goes to window bit 48 - joined, a coarse shift by 16 bits and a fine one
  logic        align_valid;
  logic        align_flush;
  logic        align_carry;
  logic        align_tail;
  logic [15:0] align_value;
  logic [3:0]  align_shift;
  logic [1:0]  align_coarse;
  logic [5:0]  joined;
  logic [5:0]  offset;

  assign joined = 6'(fill) + 6'(in_length);
  assign offset = 6'd48 - joined;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      align_valid <= 1'b0;
      align_flush <= 1'b0;
      fill <= '0;
      full_words <= '0;
      wrapped <= 1'b0;
    end else if (clear) begin
      align_valid <= 1'b0;
      align_flush <= 1'b0;
      fill <= '0;
      full_words <= '0;
      wrapped <= 1'b0;
    end else begin
      align_valid <= in_valid;
      align_flush <= flush && !in_valid;
      if (in_valid) begin
        fill <= joined[4:0];
        if (joined[5]) begin
          full_words <= increment(full_words);
          if (full_words == '1)
            wrapped <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    align_value <= in_value;
    align_shift <= offset[3:0];
    align_coarse <= offset[5:4];
    align_carry <= joined[5];
    align_tail <= fill != '0;
  end

  // stage 2: fine shift
  logic        place_valid;
  logic        place_flush;
  logic        place_carry;
  logic        place_tail;
  logic [31:0] shifted;
  logic [1:0]  place_coarse;
  logic [47:0] placed;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      place_valid <= 1'b0;
      place_flush <= 1'b0;
    end else begin
      place_valid <= align_valid;
      place_flush <= align_flush;
    end
  end

  always_ff @(posedge clk) begin
    shifted <= 32'(align_value) << align_shift;
    place_coarse <= align_coarse;
    place_carry <= align_carry;
    place_tail <= align_tail;
  end

  // the code never reaches above window bit 47, so with a coarse shift by 32 the product is below bit 16
  always_comb
    case (place_coarse)
      2'd0: placed = 48'(shifted);
      2'd1: placed = {shifted, 16'd0};
      default: placed = {shifted[15:0], 32'd0};
    endcase

  // stage 3: join with the partial word, full words to the buffer
  logic [31:0] partial;
  logic [8:0]  word_address;
  logic [47:0] window;
  logic        write;
  logic [31:0] write_data;

  assign window = {partial, 16'd0} | placed;
  assign busy = align_valid || align_flush || place_valid || place_flush;

  always_comb begin
    write = 1'b0;
    write_data = window[47:16];
    if (place_valid && place_carry)
      write = 1'b1;
    else if (place_flush && place_tail) begin
      write = 1'b1;
      write_data = partial;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      partial <= '0;
      word_address <= '0;
    end else if (clear) begin
      partial <= '0;
      word_address <= '0;
    end else begin
      if (place_valid)
        partial <= place_carry ? {window[15:0], 16'd0} : window[47:16];
      else if (place_flush)
        partial <= '0;
      if (write)
        word_address <= word_address + 9'd1;
    end
  end

  // an overflowing stream wraps here, but its fragment is then sent raw
  logic [31:0] unused_read;

  ram_dp #(
    .WIDTH(32),
    .DEPTH(512)
  ) buffer (
    .clk          (clk),
    .enable_a     (write),
    .write_a      (1'b1),
    .address_a    (word_address),
    .write_data_a (write_data),
    .read_data_a  (unused_read),
    .enable_b     (read_enable),
    .write_b      (1'b0),
    .address_b    (read_address),
    .write_data_b ('0),
    .read_data_b  (read_data)
  );

endmodule
