localparam logic [15:0] MTU = 16'h001C;

// one access of a command, with its expected status
task automatic expect_access(input logic [31:0] address_word, input logic [31:0] data, input logic [7:0] status,
                             input string what);
  words_t accesses;
  int     reply;
  accesses = '{address_word, data};
  command(session, next_sequence, accesses, reply);
  next_sequence++;
  check(reply >= 0, $sformatf("%s: reply received", what));
  if (reply >= 0)
    check(access_status(reply, 0) == status, $sformatf("%s: status %0d, expected %0d", what,
                                                       access_status(reply, 0), status));
endtask

// The host raises the MTU to 9,000 and every datagram must equal the model's at that MTU. A register
// read sent as the largest datagram starts must be answered right after that frame.
task automatic test_jumbo();
  logic [31:0] values[$];
  words_t      accesses;
  int          largest = 0;
  int          reply;
  int          frame_bytes;
  realtime     sent_time;
  realtime     latency;

  load_vectors();
  foreach (expect_length[j])
    if (expect_length[j] > expect_length[largest])
      largest = j;
  $display("largest model datagram %0d, %0d bytes of UDP payload", largest, expect_length[largest]);
  check(expect_length[largest] > 1472, "the vectors hold a datagram above the reset MTU");

  enable_stream();
  expect_access({16'h8000, MTU}, 32'd9_001, 8'd5, "MTU of 9,001");
  expect_access({16'h8000, MTU}, 32'd575, 8'd5, "MTU of 575");
  expect_access({16'h8000, MTU}, 32'd9_000, 8'd0, "MTU of 9,000");
  read_registers('{MTU}, values, "MTU read back");
  check(values[0] == 32'd9_000, $sformatf("MTU reads %0d", values[0]));
  phy.max_frame_bytes = 9_018;

  for (int q = 0; q < 4; q++)
    for (int e = 0; e < model_number[q].size(); e++)
      send_event(q, e);

  // every frame before the largest datagram has ended when the next one starts
  do begin
    @(posedge rgmii_tx_ctl);
    take_frames();
  end while (got_first.size() < largest);
  check(got_first.size() == largest, $sformatf("%0d datagrams ended before the read, expected %0d",
                                               got_first.size(), largest));
  sent_time = $realtime;
  accesses = '{{16'h0, MTU}, 32'h0};
  command(session, next_sequence, accesses, reply, 1, 200_000.0);
  next_sequence++;
  latency = $realtime - sent_time;
  frame_bytes = 8 + 14 + 20 + 8 + expect_length[largest] + 4 + 12;
  $display("reply to a read sent as datagram %0d started: %0.0f ns, the frame takes %0d ns", largest, latency,
           8 * frame_bytes);
  check(reply >= 0, "read during the largest datagram: reply received");
  check(latency <= 8.0 * frame_bytes + 10_000.0,
        $sformatf("reply after %0.0f ns, more than one frame of %0d bytes and 10 us", latency, frame_bytes));
  if (reply >= 0)
    check(read_register(reply, 0) == 32'd9_000, $sformatf("MTU reads %0d during the stream", read_register(reply, 0)));

  wait_datagrams(expect_first.size(), "jumbo");
  wait_events_sent("jumbo");
  final_checks();
  check(dut.mac.fabric.transmitter.underruns == 0,
        $sformatf("%0d transmit buffer words loaded before they were written", dut.mac.fabric.transmitter.underruns));
  compare_datagrams(0, 0);
  compare_records(0, 0);
endtask
