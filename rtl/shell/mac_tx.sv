module mac_tx (
  input  logic       clk,
  input  logic       reset,

  input  logic       frame_valid,
  input  logic [7:0] frame_data,
  input  logic       frame_last,
  output logic       frame_ready,

  output logic [7:0] tx_data,
  output logic       tx_valid,
  output logic       tx_error
);

  localparam int MINIMUM_BYTES = 60;
  localparam int GAP_BYTES = 12;

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, PAD, FCS, GAP} state_t;
  state_t state;

  logic [3:0]  count;
  logic [5:0]  length;
  logic        short_frame;
  logic [7:0]  held;
  logic        held_last;
  logic [31:0] crc;
  logic [31:0] crc_next;

  // one byte is held ahead of the output so the CRC starts from a register
  mac_crc32 crc_step (.crc(crc), .data(held), .next(crc_next));

  assign short_frame = length < 6'(MINIMUM_BYTES - 1);

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      state <= IDLE;
      count <= '0;
      length <= '0;
      held <= '0;
      held_last <= 1'b0;
      frame_ready <= 1'b0;
      crc <= '1;
      tx_data <= '0;
      tx_valid <= 1'b0;
      tx_error <= 1'b0;
    end else begin
      tx_error <= 1'b0;

      // ready is registered from the next state, so the source pops its
      // FIFO without a path through this state machine
      frame_ready <= (state == PREAMBLE && count == 4'd6) ||
                     (state == PREAMBLE && count == 4'd7 && !frame_last) ||
                     (state == DATA && !held_last && frame_valid && !frame_last);

      case (state)
        IDLE: begin
          tx_valid <= 1'b0;
          count <= '0;
          if (frame_valid)
            state <= PREAMBLE;
        end

        PREAMBLE: begin
          tx_valid <= 1'b1;
          tx_data <= count == 4'd7 ? 8'hD5 : 8'h55;
          count <= count + 1'b1;
          crc <= '1;
          length <= '0;
          if (count == 4'd7) begin
            held <= frame_data;
            held_last <= frame_last;
            state <= DATA;
          end
        end

        DATA: begin
          tx_data <= held;
          crc <= crc_next;
          if (short_frame)
            length <= length + 1'b1;
          count <= '0;
          if (held_last) begin
            held <= '0;
            if (short_frame)
              state <= PAD;
            else
              state <= FCS;
          end else if (frame_valid) begin
            held <= frame_data;
            held_last <= frame_last;
          end else begin
            // the source fell behind, so the frame is ended with an error
            tx_error <= 1'b1;
            state <= GAP;
          end
        end

        PAD: begin
          tx_data <= held;
          crc <= crc_next;
          length <= length + 1'b1;
          if (!short_frame)
            state <= FCS;
        end

        FCS: begin
          tx_data <= ~crc[8*count[1:0] +: 8];
          count <= count + 1'b1;
          if (count == 4'd3) begin
            count <= '0;
            state <= GAP;
          end
        end

        GAP: begin
          tx_valid <= 1'b0;
          count <= count + 1'b1;
          if (count == 4'(GAP_BYTES - 2))
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end

endmodule
