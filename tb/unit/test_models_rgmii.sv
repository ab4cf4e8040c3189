`timescale 1ns/1ps

module test_models_rgmii;
  `include "test_tally.svh"

  bit plant = 0;

  reg        phy_reset_n = 1'b0;
  wire       rxc;
  wire [3:0] rxd;
  wire       rx_ctl;
  reg        txc = 1'b0;
  wire       txc_launch;
  wire [3:0] txd;
  wire       tx_ctl;
  reg        mdc = 1'b0;
  wire       mdio;
  reg        mdio_out = 1'b1;
  reg        mdio_oe = 1'b0;
  real       txc_shift = 0.0;

  assign mdio = mdio_oe ? mdio_out : 1'bz;

  rgmii_phy_model phy (
    .reset_n(phy_reset_n),
    .txc(txc), .txd(txd), .tx_ctl(tx_ctl),
    .rxc(rxc), .rxd(rxd), .rx_ctl(rx_ctl),
    .mdc(mdc), .mdio(mdio)
  );

  // loopback as the device would build it: DDR capture on RXC, DDR launch with an edge-aligned TXC
  wire [4:0] line_in;
  wire [4:0] rise_bits;
  wire [4:0] fall_bits;
  wire [4:0] line_out;

  assign line_in = {rx_ctl, rxd};
  assign {tx_ctl, txd} = line_out;

  for (genvar i = 0; i < 5; i++) begin : g_loop
    IDDRX1F capture (.D(line_in[i]), .SCLK(rxc), .RST(1'b0), .Q0(rise_bits[i]), .Q1(fall_bits[i]));
    ODDRX1F launch (.SCLK(rxc), .RST(1'b0), .D0(rise_bits[i]), .D1(fall_bits[i]), .Q(line_out[i]));
  end
  ODDRX1F clock_launch (.SCLK(rxc), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(txc_launch));

  always @(txc_launch)
    txc <= #(txc_shift) txc_launch;

  // frames sent, kept flat as the model keeps them
  byte unsigned sent_bytes [$];
  int           sent_starts [$];
  int           sent_lengths [$];

  task automatic make_frame(input int length, input logic [15:0] ethertype, input bit bad_fcs);
    byte unsigned value;
    sent_starts.push_back(sent_bytes.size());
    sent_lengths.push_back(length);
    for (int i = 0; i < length; i++) begin
      if (i < 6)
        value = 8'h02;
      else if (i < 12)
        value = 8'h10 + i;
      else if (i == 12)
        value = ethertype[15:8];
      else if (i == 13)
        value = ethertype[7:0];
      else
        value = 8'($urandom);
      sent_bytes.push_back(value);
      phy.add_byte(value);
    end
    phy.send_frame(bad_fcs);
  endtask

  function automatic int frame_differences(input int sent_index, input int received_index);
    int differences;
    if (phy.dut_frame_length(received_index) != sent_lengths[sent_index])
      return -1;
    differences = 0;
    for (int i = 0; i < sent_lengths[sent_index]; i++)
      if (phy.dut_frame_byte(received_index, i) != sent_bytes[sent_starts[sent_index] + i])
        differences++;
    return differences;
  endfunction

  // management master, data changed with MDC low and sampled by the PHY on the rising edge
  task automatic mdio_clock(input bit drive, input bit value, output bit sample);
    mdio_oe = drive;
    mdio_out = value;
    #200;
    mdc = 1'b1;
    sample = mdio;
    #200;
    mdc = 1'b0;
  endtask

  task automatic mdio_header(input logic [1:0] operation, input logic [4:0] phy_address,
                             input logic [4:0] register);
    logic [13:0] header;
    bit sample;
    header = {2'b01, operation, phy_address, register};
    for (int i = 0; i < 32; i++)
      mdio_clock(1, 1, sample);
    for (int i = 13; i >= 0; i--)
      mdio_clock(1, header[i], sample);
  endtask

  task automatic mdio_write(input logic [4:0] phy_address, input logic [4:0] register, input logic [15:0] value);
    bit sample;
    mdio_header(2'b01, phy_address, register);
    mdio_clock(1, 1, sample);
    mdio_clock(1, 0, sample);
    for (int i = 15; i >= 0; i--)
      mdio_clock(1, value[i], sample);
    mdio_clock(0, 1, sample);
  endtask

  task automatic mdio_read(input logic [4:0] phy_address, input logic [4:0] register, output logic [15:0] value,
                           output bit turnaround_zero);
    bit sample;
    mdio_header(2'b10, phy_address, register);
    mdio_clock(0, 1, sample);
    mdio_clock(0, 1, sample);
    turnaround_zero = sample === 1'b0;
    for (int i = 15; i >= 0; i--) begin
      mdio_clock(0, 1, sample);
      value[i] = sample;
    end
    mdio_clock(0, 1, sample);
  endtask

  int      rx_edges = 0;
  realtime rx_first_edge;
  realtime rx_last_edge;
  always @(posedge rxc) begin
    if (rx_edges == 0)
      rx_first_edge = $realtime;
    rx_last_edge = $realtime;
    rx_edges++;
  end

  initial begin
    logic [15:0] value;
    bit turnaround;
    int expected_frames [$];
    int errors;
    int timing_before;
    real period;

    plant = $test$plusargs("plant");
    #100;
    phy_reset_n = 1'b1;
    #200;

    // frames through the loop with one bad FCS, one dropped by number and one by ethertype
    make_frame(60, 16'h0800, plant);
    make_frame(100, 16'h0800, 0);
    make_frame(1514, 16'h0800, 1);
    make_frame(64, 16'h0806, 0);
    make_frame(300, 16'h0800, 0);
    make_frame(60, 16'h88B5, 0);
    make_frame(200, 16'h88B5, 0);
    phy.drop_frame(4);
    phy.drop_matching(12, 32'h88B5_0000, 32'hFFFF_0000, 1);
    expected_frames = '{0, 1, 3, 6};
    wait (phy.frames_sent == 7);
    #1000;
    check(phy.fcs_errors == 1, $sformatf("%0d FCS errors, expected 1", phy.fcs_errors));
    check(phy.frames_dropped == 2, $sformatf("%0d frames dropped, expected 2", phy.frames_dropped));
    check(phy.dut_frame_count() == 4, $sformatf("%0d frames received, expected 4", phy.dut_frame_count()));
    for (int k = 0; k < expected_frames.size() && k < phy.dut_frame_count(); k++) begin
      errors = frame_differences(expected_frames[k], k);
      check(errors == 0, $sformatf("received frame %0d differs from sent frame %0d (%0d)", k, expected_frames[k],
                                   errors));
    end
    check(phy.preamble_errors == 0 && phy.length_errors == 0 && phy.gap_errors == 0 && phy.code_errors == 0 &&
          phy.timing_errors == 0, "preamble, length, gap, code or timing error on a clean loop");

    // jumbo frame under a raised limit, then one byte over the default limit
    phy.max_frame_bytes = 9018;
    make_frame(9014, 16'h0800, 0);
    wait (phy.frames_sent == 8);
    #1000;
    check(phy.dut_frame_count() == 5 && phy.length_errors == 0,
          $sformatf("frame of 9,018 bytes: %0d frames received, %0d length errors", phy.dut_frame_count(),
                    phy.length_errors));
    if (phy.dut_frame_count() == 5)
      check(frame_differences(7, 4) == 0, "jumbo frame differs from the frame sent");
    phy.max_frame_bytes = 1522;
    make_frame(1519, 16'h0800, 0);
    wait (phy.frames_sent == 9);
    #1000;
    check(phy.length_errors == 1, $sformatf("frame of 1,523 bytes gave %0d length errors, expected 1",
                                            phy.length_errors));

    // receive clock offset
    phy.rx_clock_ppm = 100.0;
    #100;
    rx_edges = 0;
    #16100;
    period = (rx_last_edge - rx_first_edge) / (rx_edges - 1);
    check(period > 7.9991 && period < 7.9993, $sformatf("RXC period %0.5f ns at +100 ppm, expected 7.99920", period));
    phy.rx_clock_ppm = 0.0;

    // management registers
    mdio_read(5'd1, 5'd2, value, turnaround);
    check(value == 16'h0000 && turnaround, $sformatf("identifier 1 read %h", value));
    mdio_read(5'd1, 5'd3, value, turnaround);
    check(value == 16'h0010, $sformatf("identifier 2 read %h", value));
    mdio_read(5'd1, 5'd1, value, turnaround);
    check(value[2] && value[5], $sformatf("status %h without link or negotiation complete", value));
    phy.link_up = 0;
    #100;
    phy.link_up = 1;
    mdio_read(5'd1, 5'd1, value, turnaround);
    check(!value[2], "link status did not latch low");
    mdio_read(5'd1, 5'd1, value, turnaround);
    check(value[2], "link status stayed low after it was read");
    mdio_write(5'd1, 5'd4, 16'h0DE1);
    mdio_read(5'd1, 5'd4, value, turnaround);
    check(value == 16'h0DE1, $sformatf("advertisement read back %h", value));
    mdio_write(5'd1, 5'd0, 16'h8000);
    mdio_read(5'd1, 5'd4, value, turnaround);
    check(value == 16'h01E1, $sformatf("advertisement after soft reset %h", value));
    mdio_read(5'd1, 5'd0, value, turnaround);
    check(value == 16'h1140, $sformatf("control after soft reset %h", value));
    mdio_read(5'd7, 5'd1, value, turnaround);
    check(value == 16'hFFFF && !turnaround, $sformatf("another PHY address answered %h", value));

    // late TXC: the setup check must fire
    timing_before = phy.timing_errors;
    txc_shift = 2.5;
    make_frame(64, 16'h0800, 0);
    wait (phy.frames_sent == 10);
    #1000;
    check(phy.timing_errors > timing_before, "TXD setup check did not fire with TXC 2.5 ns late");

    finish("test_models_rgmii");
  end
endmodule
