module mdio_master #(
  parameter int HALF_PERIOD = 10
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        start,
  input  logic        read,
  input  logic [4:0]  phy_address,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,

  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_enable,
  input  logic        mdio_in
);

  localparam int FRAME_BITS = 64;
  localparam int ADDRESS_BITS = 46;

  logic [$clog2(HALF_PERIOD)-1:0] phase;
  logic                           half_done;
  logic [5:0]                     bit_index;
  logic [63:0]                    frame;
  logic                           reading;
  logic                           mdio_seen;

  sync_bit input_sync (.clk, .reset, .d(mdio_in), .q(mdio_seen));

  assign half_done = phase == ($bits(phase))'(HALF_PERIOD - 1);

  // clause 22 frame: preamble, start, opcode, addresses, turnaround, data
  // Data changes after the falling edge of mdc. A read bit is taken at the
  // rising edge from the synchronized input, so the PHY has had almost a whole
  // period since the edge it drives on.
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      busy <= 1'b0;
      phase <= '0;
      bit_index <= '0;
      frame <= '0;
      reading <= 1'b0;
      read_data <= '0;
      mdc <= 1'b0;
      mdio_out <= 1'b1;
      mdio_enable <= 1'b0;
    end else if (!busy) begin
      mdc <= 1'b0;
      mdio_enable <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        phase <= '0;
        bit_index <= '0;
        reading <= read;
        frame <= {32'hffff_ffff, 2'b01, read ? 2'b10 : 2'b01, phy_address, register_address, 2'b10, write_data};
      end
    end else begin
      phase <= half_done ? '0 : phase + 1'b1;
      if (half_done) begin
        mdc <= !mdc;
        if (mdc) begin
          frame <= {frame[62:0], 1'b0};
          bit_index <= bit_index + 6'd1;
          if (bit_index == 6'(FRAME_BITS - 1)) begin
            busy <= 1'b0;
            mdio_enable <= 1'b0;
          end
        end else if (reading && bit_index >= 6'(FRAME_BITS - 16)) begin
          read_data <= {read_data[14:0], mdio_seen};
        end
      end
      if (phase == '0 && !mdc) begin
        mdio_out <= frame[63];
        mdio_enable <= !reading || bit_index < 6'(ADDRESS_BITS);
      end
    end

endmodule
