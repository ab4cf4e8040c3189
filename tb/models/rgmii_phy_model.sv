`timescale 1ns/1ps

// setup and hold figures are assumed values for a PHY with internal clock delays
module rgmii_phy_model #(
  parameter real         TX_CLOCK_DELAY = 2.0,
  parameter real         TX_SETUP = 1.0,
  parameter real         TX_HOLD = 1.0,
  parameter real         RX_CLOCK_DELAY = 2.0,
  parameter [4:0]        PHY_ADDRESS = 5'd1,
  parameter [31:0]       PHY_IDENTIFIER = 32'h0000_0010,
  parameter real         MDIO_DELAY = 10.0
) (
  input            reset_n,

  input            txc,
  input      [3:0] txd,
  input            tx_ctl,

  output reg       rxc,
  output reg [3:0] rxd,
  output reg       rx_ctl,

  input            mdc,
  inout            mdio
);
  import line_code_pkg::crc32_byte;

  // testbench controls
  bit  link_up = 1;
  real rx_clock_ppm = 0.0;
  int  rx_gap_bytes = 12;
  int  max_frame_bytes = 1522;

  // frames from the device, payload from destination address to the end of data, without FCS
  byte unsigned dut_bytes [$];
  int           dut_starts [$];
  int           dut_lengths [$];

  // frames the testbench queues for the device
  byte unsigned pending_bytes [$];
  int           pending_lengths [$];
  bit           pending_bad_fcs [$];
  int           staged_length = 0;

  // drop hook, by frame number or by a pattern at a byte offset
  int           drop_numbers [$];
  int           drop_pattern_offset = -1;
  logic [31:0]  drop_pattern_value;
  logic [31:0]  drop_pattern_mask;
  int           drop_pattern_remaining = 0;

  int frames_seen = 0;
  int frames_received = 0;
  int frames_dropped = 0;
  int frames_sent = 0;
  int fcs_errors = 0;
  int preamble_errors = 0;
  int length_errors = 0;
  int gap_errors = 0;
  int code_errors = 0;
  int timing_errors = 0;
  int violations = 0;

  function automatic int dut_frame_count();
    return dut_lengths.size();
  endfunction

  function automatic int dut_frame_length(input int index);
    return dut_lengths[index];
  endfunction

  function automatic byte unsigned dut_frame_byte(input int index, input int offset);
    return dut_bytes[dut_starts[index] + offset];
  endfunction

  task automatic add_byte(input byte unsigned value);
    pending_bytes.push_back(value);
    staged_length++;
  endtask

  task automatic send_frame(input bit bad_fcs);
    pending_lengths.push_back(staged_length);
    pending_bad_fcs.push_back(bad_fcs);
    staged_length = 0;
  endtask

  task automatic drop_frame(input int number);
    drop_numbers.push_back(number);
  endtask

  task automatic drop_matching(input int offset, input logic [31:0] value, input logic [31:0] mask,
                               input int count);
    drop_pattern_offset = offset;
    drop_pattern_value = value;
    drop_pattern_mask = mask;
    drop_pattern_remaining = count;
  endtask

  // transmit path from the device: sample with the internal clock delay
  reg txc_delayed = 1'b0;
  realtime tx_change_time = -1.0;
  realtime tx_sample_time = -1.0;

  always @(txc)
    txc_delayed <= #(TX_CLOCK_DELAY) txc;

  always @(txd or tx_ctl) begin
    if (reset_n && tx_sample_time >= 0.0 && $realtime - tx_sample_time < TX_HOLD) begin
      timing_errors++;
      violations++;
      $error("%m: TXD or TX_CTL changed %0.3f ns after the delayed TXC edge (hold %0.2f ns)",
             $realtime - tx_sample_time, TX_HOLD);
    end
    tx_change_time = $realtime;
  end

  task automatic check_tx_setup();
    if (reset_n && tx_change_time >= 0.0 && $realtime - tx_change_time < TX_SETUP) begin
      timing_errors++;
      violations++;
      $error("%m: TXD or TX_CTL changed %0.3f ns before the delayed TXC edge (setup %0.2f ns)",
             $realtime - tx_change_time, TX_SETUP);
    end
    tx_sample_time = $realtime;
  endtask

  logic [3:0] low_nibble;
  logic       tx_enable;
  byte unsigned frame [$];
  bit  frame_error = 0;
  bit  in_frame = 0;
  int  idle_bytes = 1000;

  always @(posedge txc_delayed) begin
    check_tx_setup();
    low_nibble = txd;
    tx_enable = tx_ctl;
  end

  always @(negedge txc_delayed) begin
    logic tx_error;
    check_tx_setup();
    tx_error = tx_enable ^ tx_ctl;
    if (!reset_n) begin
      in_frame = 0;
      frame.delete();
    end else if (tx_enable === 1'b1) begin
      if (!in_frame) begin
        if (idle_bytes < 12) begin
          gap_errors++;
          violations++;
          $error("%m: inter-frame gap of %0d bytes, minimum 12", idle_bytes);
        end
        in_frame = 1;
        frame_error = 0;
        frame.delete();
      end
      frame.push_back({txd, low_nibble});
      if (tx_error)
        frame_error = 1;
      if ((^{txd, low_nibble}) === 1'bx) begin
        frame_error = 1;
        code_errors++;
        violations++;
        $error("%m: unknown TXD inside a frame");
      end
    end else begin
      if (tx_enable !== 1'b0 && tx_enable !== 1'b1) begin
        code_errors++;
        violations++;
        $error("%m: TX_CTL unknown");
      end
      if (in_frame) begin
        in_frame = 0;
        idle_bytes = 0;
        finish_frame();
      end
      idle_bytes++;
    end
  end

  function automatic bit should_drop(input int number, input int start);
    logic [31:0] window;
    for (int i = 0; i < drop_numbers.size(); i++)
      if (drop_numbers[i] == number)
        return 1;
    if (drop_pattern_remaining > 0 && drop_pattern_offset >= 0 &&
        frame.size() >= start + drop_pattern_offset + 4) begin
      for (int i = 0; i < 4; i++)
        window[31 - 8*i -: 8] = frame[start + drop_pattern_offset + i];
      if (((window ^ drop_pattern_value) & drop_pattern_mask) == 32'h0) begin
        drop_pattern_remaining--;
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic finish_frame();
    int n;
    logic [31:0] crc;
    logic [31:0] fcs;
    n = frame.size();
    if (frame_error) begin
      code_errors++;
      violations++;
      $error("%m: TX_ER asserted inside frame %0d", frames_seen);
    end
    if (n < 8 + 64 || n > 8 + max_frame_bytes) begin
      length_errors++;
      violations++;
      $error("%m: frame of %0d bytes after the SFD, allowed 64 to %0d", n - 8, max_frame_bytes);
      if (n < 12)
        return;
    end
    for (int i = 0; i < 7; i++)
      if (frame[i] != 8'h55) begin
        preamble_errors++;
        violations++;
        $error("%m: preamble byte %0d is %h", i, frame[i]);
        return;
      end
    if (frame[7] != 8'hD5) begin
      preamble_errors++;
      violations++;
      $error("%m: SFD is %h", frame[7]);
      return;
    end
    crc = 32'hFFFFFFFF;
    for (int i = 8; i < n - 4; i++)
      crc = crc32_byte(crc, frame[i]);
    crc = ~crc;
    fcs = {frame[n-1], frame[n-2], frame[n-3], frame[n-4]};
    if (fcs !== crc) begin
      fcs_errors++;
      violations++;
      $error("%m: FCS %h, expected %h, frame %0d", fcs, crc, frames_seen);
      frames_seen++;
      return;
    end
    if (should_drop(frames_seen, 8)) begin
      frames_dropped++;
      frames_seen++;
      return;
    end
    dut_starts.push_back(dut_bytes.size());
    dut_lengths.push_back(n - 12);
    for (int i = 8; i < n - 4; i++)
      dut_bytes.push_back(frame[i]);
    frames_seen++;
    frames_received++;
  endtask

  // receive path to the device: data changes on the internal clock, RXC follows by a quarter period
  realtime next_edge;
  bit      rising_phase = 0;
  logic    [7:0] rx_byte;
  bit      rx_valid;
  int      rx_gap = 0;
  int      rx_position = 0;
  int      rx_length = 0;
  logic    [31:0] rx_crc;
  byte unsigned rx_fcs [0:3];
  int      rx_state = 0;

  initial begin
    rxc = 1'b0;
    rxd = 4'h0;
    rx_ctl = 1'b0;
    next_edge = 0.0;
  end

  // in-band status while idle: full duplex, 125 MHz, link state
  function automatic logic [3:0] idle_status();
    return {1'b1, 2'b10, link_up};
  endfunction

  task automatic next_rx_byte();
    logic [31:0] crc;
    rx_valid = 0;
    rx_byte = {idle_status(), idle_status()};
    case (rx_state)
      0: begin
        rx_gap++;
        if (rx_gap >= rx_gap_bytes && pending_lengths.size() > 0 && link_up) begin
          rx_state = 1;
          rx_position = 0;
          rx_length = pending_lengths[0];
          rx_crc = 32'hFFFFFFFF;
        end
      end
      1: begin
        rx_valid = 1;
        rx_byte = rx_position == 7 ? 8'hD5 : 8'h55;
        rx_position++;
        if (rx_position == 8) begin
          rx_state = 2;
          rx_position = 0;
        end
      end
      2: begin
        rx_valid = 1;
        rx_byte = pending_bytes.pop_front();
        rx_crc = crc32_byte(rx_crc, rx_byte);
        rx_position++;
        if (rx_position == rx_length) begin
          crc = ~rx_crc;
          if (pending_bad_fcs[0])
            crc = crc ^ 32'h0000_0001;
          for (int i = 0; i < 4; i++)
            rx_fcs[i] = crc[8*i +: 8];
          rx_state = 3;
          rx_position = 0;
        end
      end
      default: begin
        rx_valid = 1;
        rx_byte = rx_fcs[rx_position];
        rx_position++;
        if (rx_position == 4) begin
          rx_state = 0;
          rx_gap = 0;
          void'(pending_lengths.pop_front());
          void'(pending_bad_fcs.pop_front());
          frames_sent++;
        end
      end
    endcase
  endtask

  always begin
    next_edge += 4.0 / (1.0 + rx_clock_ppm * 1.0e-6);
    if (next_edge > $realtime)
      #(next_edge - $realtime);
    if (!reset_n) begin
      rising_phase = 0;
      rx_state = 0;
      rx_gap = 0;
      rxd <= 4'h0;
      rx_ctl <= 1'b0;
      rxc <= #(RX_CLOCK_DELAY) 1'b0;
    end else begin
      rising_phase = !rising_phase;
      if (rising_phase) begin
        next_rx_byte();
        rxd <= rx_byte[3:0];
        rx_ctl <= rx_valid;
      end else begin
        rxd <= rx_byte[7:4];
        rx_ctl <= rx_valid;
      end
      rxc <= #(RX_CLOCK_DELAY) rising_phase;
    end
  end

  // management registers
  localparam logic [15:0] CONTROL_DEFAULT = 16'h1140;
  localparam logic [15:0] ADVERTISE_DEFAULT = 16'h01E1;
  localparam logic [15:0] GIGABIT_CONTROL_DEFAULT = 16'h0300;

  logic [15:0] control_register = CONTROL_DEFAULT;
  logic [15:0] advertise_register = ADVERTISE_DEFAULT;
  logic [15:0] gigabit_control_register = GIGABIT_CONTROL_DEFAULT;
  bit          link_latched_low = 0;
  int          management_reads = 0;
  int          management_writes = 0;

  always @(negedge link_up)
    link_latched_low = 1;

  always @(negedge reset_n) begin
    control_register = CONTROL_DEFAULT;
    advertise_register = ADVERTISE_DEFAULT;
    gigabit_control_register = GIGABIT_CONTROL_DEFAULT;
    link_latched_low = 0;
  end

  function automatic logic [15:0] register_value(input logic [4:0] address);
    case (address)
      5'd0: return control_register;
      5'd1: return 16'h7909 | {10'h0, link_up, 2'b00, link_up && !link_latched_low, 2'b00};
      5'd2: return PHY_IDENTIFIER[31:16];
      5'd3: return PHY_IDENTIFIER[15:0];
      5'd4: return advertise_register;
      5'd5: return link_up ? 16'hC1E1 : 16'h0000;
      5'd9: return gigabit_control_register;
      5'd10: return link_up ? 16'h3C00 : 16'h0000;
      5'd15: return 16'h3000;
      default: return 16'h0000;
    endcase
  endfunction

  task automatic write_register(input logic [4:0] address, input logic [15:0] value);
    management_writes++;
    case (address)
      5'd0: begin
        if (value[15]) begin
          control_register = CONTROL_DEFAULT;
          advertise_register = ADVERTISE_DEFAULT;
          gigabit_control_register = GIGABIT_CONTROL_DEFAULT;
        end else
          control_register = value & 16'h7DC0;
      end
      5'd4: advertise_register = value;
      5'd9: gigabit_control_register = value;
      default: ;
    endcase
  endtask

  // clause 22 management frames, sampled on the rising MDC edge
  reg  mdio_drive = 1'b0;
  reg  mdio_enable = 1'b0;
  int  preamble_ones = 0;
  int  bit_count = 0;
  logic [13:0] header;
  logic [15:0] read_value;
  logic [17:0] write_bits;
  bit  reading = 0;
  bit  in_management_frame = 0;

  assign mdio = mdio_enable ? mdio_drive : 1'bz;
  pullup (mdio);

  always @(posedge mdc) begin
    logic sample;
    sample = mdio;
    if (!reset_n) begin
      in_management_frame = 0;
      preamble_ones = 0;
      mdio_enable <= #(MDIO_DELAY) 1'b0;
    end else if (!in_management_frame) begin
      if (sample === 1'b1)
        preamble_ones++;
      else if (sample === 1'b0 && preamble_ones >= 32) begin
        in_management_frame = 1;
        bit_count = 1;
        header = 14'h0;
        reading = 0;
      end else
        preamble_ones = 0;
    end else begin
      bit_count++;
      if (bit_count <= 14) begin
        header = {header[12:0], sample};
        // start 01, op, phy address, register address
        if (bit_count == 2 && sample !== 1'b1) begin
          in_management_frame = 0;
          preamble_ones = 0;
        end
        if (bit_count == 14) begin
          if (header[9:5] != PHY_ADDRESS) begin
            in_management_frame = 0;
            preamble_ones = 0;
          end else if (header[11:10] == 2'b10) begin
            reading = 1;
            read_value = register_value(header[4:0]);
            management_reads++;
            if (header[4:0] == 5'd1)
              link_latched_low = 0;
          end else if (header[11:10] != 2'b01) begin
            in_management_frame = 0;
            preamble_ones = 0;
          end
        end
      end else if (reading) begin
        // turnaround: release, then drive zero, then sixteen data bits
        if (bit_count == 15) begin
          mdio_drive <= #(MDIO_DELAY) 1'b0;
          mdio_enable <= #(MDIO_DELAY) 1'b1;
        end else if (bit_count <= 31)
          mdio_drive <= #(MDIO_DELAY) read_value[31 - bit_count];
        else begin
          mdio_enable <= #(MDIO_DELAY) 1'b0;
          in_management_frame = 0;
          preamble_ones = sample === 1'b1 ? 1 : 0;
        end
      end else begin
        write_bits = {write_bits[16:0], sample};
        if (bit_count == 32) begin
          if (write_bits[17:16] == 2'b10)
            write_register(header[4:0], write_bits[15:0]);
          in_management_frame = 0;
          preamble_ones = 0;
        end
      end
    end
  end
endmodule
