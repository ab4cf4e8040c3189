localparam logic [15:0] WINDOW_MARGIN = 16'h0011;
localparam logic [15:0] A_MARGIN = 16'h0017;

// Variant A selects with its own margin register, so WINDOW_MARGIN leaves its windows unchanged
// (variant A chapter, Registers). Both registers are written before the first event, and every
// datagram and record must equal the model's made with A_MARGIN. The vector writer refuses events
// on which the two margins give the same fragments. The planted run writes the values exchanged.
task automatic test_a_margin();
  words_t accesses;
  int     reply;
  int     a_margin;
  int     window_margin;
  load_vectors();
  a_margin = scenario_value("margins", 0);
  window_margin = scenario_value("margins", 1);
  check(a_margin >= 0 && window_margin >= 0 && a_margin != window_margin,
        $sformatf("scenario names two margins, A_MARGIN %0d and WINDOW_MARGIN %0d", a_margin, window_margin));
  check(scenario_value("margin_changes", 0) > 0 && scenario_value("margin_changes", 1) > 0,
        $sformatf("%0d clusters and %0d fragments of the model change between the two margins",
                  scenario_value("margin_changes", 0), scenario_value("margin_changes", 1)));
  $display("A_MARGIN %0d, WINDOW_MARGIN %0d: %0d clusters and %0d fragments change between them", a_margin,
           window_margin, scenario_value("margin_changes", 0), scenario_value("margin_changes", 1));
  if (plant == "swap") begin
    int held = a_margin;
    a_margin = window_margin;
    window_margin = held;
  end
  enable_stream();

  accesses = '{{16'h8000, A_MARGIN}, 32'(a_margin), {16'h8000, WINDOW_MARGIN}, 32'(window_margin),
               {16'h0, A_MARGIN}, 32'h0, {16'h0, WINDOW_MARGIN}, 32'h0};
  registers(accesses, reply, "margins");
  if (reply >= 0)
    check(read_register(reply, 2) == 32'(a_margin) && read_register(reply, 3) == 32'(window_margin),
          $sformatf("A_MARGIN reads %0d, WINDOW_MARGIN %0d", read_register(reply, 2), read_register(reply, 3)));

  for (int q = 0; q < 4; q++)
    for (int e = 0; e < model_number[q].size(); e++)
      send_event(q, e);
  wait_datagrams(expect_first.size(), "margins");
  wait_events_sent("margins");
  final_checks();
  compare_datagrams(0, 0);
  compare_records(0, 0);
endtask

// stream pauses, one entry per pause; paused_event is -1 for a pause with no record in flight
localparam int PAUSE_MTU = 1292;
localparam int PAUSE_RECORD_BYTES = 1248;

int          paused_frame [$];
int          paused_event [$];
int          off_frame [$];
int          on_started [$];
realtime     paused_for [$];

// Waits for an event datagram on the line that starts a record of two or more datagrams. Its
// header has passed the PHY once 66 bytes of the frame are in. A frame is taken only within its
// first 400 bytes (3.2 us), which leaves the off write 7 us to land before the datagram ends.
task automatic wait_record_start(input int last_datagram, output int frame_number, output int number);
  realtime      deadline = $realtime + 1000.0 * timeout_us;
  int           inspected = -1;
  byte unsigned flags;
  frame_number = -1;
  number = -1;
  while (frame_number < 0 && got_first.size() < last_datagram && $realtime < deadline) begin
    #100;
    if (phy.in_frame && phy.frame.size() >= 66 && phy.frame.size() < 400 && phy.dut_frame_count() != inspected) begin
      flags = phy.frame[51];
      inspected = phy.dut_frame_count();
      if ({phy.frame[42], phy.frame[43]} == EVENT_PORT && flags[0] && !flags[1]) begin
        frame_number = inspected;
        number = {phy.frame[58], phy.frame[59], phy.frame[60], phy.frame[61]};
      end
    end
  end
endtask

// the planted run writes 1, so the stream never goes off
task automatic stream_off(input string what);
  words_t accesses;
  int     reply;
  accesses = '{{16'h8000, STREAM_CONTROL}, plant == "stay" ? 32'h1 : 32'h0};
  registers(accesses, reply, {what, ": stream off"});
  off_frame.push_back(reply >= 0 ? reply_frame[reply] : -1);
endtask

// frames that had begun on the line when the on command was sent
task automatic stream_on(input string what);
  words_t accesses;
  int     reply;
  on_started.push_back(phy.dut_frame_count() + (phy.in_frame ? 1 : 0));
  accesses = '{{16'h8000, STREAM_CONTROL}, 32'h1};
  registers(accesses, reply, {what, ": stream on"});
endtask

function automatic bit datagram_flag(input int i, input int flag);
  return (got_bytes[got_first[i] + 1] & 8'(flag)) != 0;
endfunction

// datagram i of the device against datagram j of the model with the restart flag left out
function automatic bit same_but_restart(input int i, input int j, input bit report);
  if (got_length[i] != expect_length[j]) begin
    if (report)
      $display("datagram %0d: %0d bytes, model datagram %0d has %0d", i, got_length[i], j, expect_length[j]);
    return 0;
  end
  for (int k = 0; k < got_length[i]; k++)
    if (((got_bytes[got_first[i] + k] ^ expect_bytes[expect_first[j] + k]) & (k == 1 ? 8'hFB : 8'hFF)) != 0) begin
      if (report)
        $display("datagram %0d: byte %0d is %02h, model datagram %0d has %02h", i, k, got_bytes[got_first[i] + k],
                 j, expect_bytes[expect_first[j] + k]);
      return 0;
    end
  return 1;
endfunction

// Stream pauses inside records (event builder chapter, Datagrams). Switching the stream off takes
// effect at a record boundary. The record whose first datagram has left is sent whole, no later
// record starts while the stream is off, and the first record start after the stream is on again
// carries the restart flag, a continuation never. The host switches the stream off while the first
// datagram of a record is on the line, waits 5, 20 or 60 us and switches it on, six times. Then,
// with every record sent, it switches off once more, hands the last event to the links and
// switches on after 60 us. The host parser must obtain every record of the model. The planted runs
// never switch the stream off (stay) or lose the first datagram of the second paused record (drop).
task automatic test_stream_pause();
  words_t  accesses;
  int      reply;
  int      events;
  int      before_last = 0;
  int      largest = 0;
  int      frame_number;
  int      number;
  int      differing = 0;
  int      late_starts = 0;
  int      marked_continuations = 0;
  int      unexpected_restarts = 0;
  bit      expect_restart [$];
  realtime pause_times [$];
  pause_times = '{5000.0, 20000.0, 60000.0, 5000.0, 20000.0, 60000.0};
  load_vectors();
  events = number_of_events();
  foreach (expect_first[j]) begin
    if ({expect_bytes[expect_first[j] + 8], expect_bytes[expect_first[j] + 9], expect_bytes[expect_first[j] + 10],
         expect_bytes[expect_first[j] + 11]} != 32'(events - 1))
      before_last++;
    if (expect_length[j] > largest)
      largest = expect_length[j];
  end
  check(largest == 16 + PAUSE_RECORD_BYTES, $sformatf("model datagrams of up to %0d record bytes, %0d expected",
                                                       largest - 16, PAUSE_RECORD_BYTES));
  enable_stream();
  accesses = '{{16'h8000, MTU}, 32'(PAUSE_MTU), {16'h0, MTU}, 32'h0};
  registers(accesses, reply, "MTU");
  if (reply >= 0)
    check(read_register(reply, 1) == 32'(PAUSE_MTU), $sformatf("MTU reads %0d", read_register(reply, 1)));

  // pauses inside records while the ring fills behind them
  for (int e = 0; e < events - 1; e++)
    send_round(e);
  foreach (pause_times[p]) begin
    wait_record_start(before_last, frame_number, number);
    if (frame_number < 0)
      break;
    if (plant == "drop" && p == 1)
      drop_event = number;
    paused_frame.push_back(frame_number);
    paused_event.push_back(number);
    paused_for.push_back(pause_times[p]);
    stream_off($sformatf("pause %0d", p));
    #(pause_times[p]);
    stream_on($sformatf("pause %0d", p));
  end
  check(paused_event.size() == pause_times.size(),
        $sformatf("%0d of %0d pauses made inside a record", paused_event.size(), pause_times.size()));

  // a pause with no record in flight
  wait_datagrams(before_last, "datagrams before the last event");
  #20000;
  take_frames();
  check(got_first.size() == before_last && !phy.in_frame,
        $sformatf("no record in flight before the last pause, %0d datagrams", got_first.size()));
  paused_frame.push_back(-1);
  paused_event.push_back(-1);
  paused_for.push_back(60000.0);
  stream_off("pause with no record in flight");
  send_round(events - 1);
  #60000;
  stream_on("pause with no record in flight");

  wait_datagrams(expect_first.size(), "stream pause");
  wait_events_sent("stream pause");
  final_checks();

  // every datagram equals the model's apart from the restart flag
  check(got_first.size() == expect_first.size(),
        $sformatf("%0d datagrams from the device, %0d from the model", got_first.size(), expect_first.size()));
  for (int i = 0; i < got_first.size() && i < expect_first.size(); i++)
    if (!same_but_restart(i, i, differing < 5))
      differing++;
  check(differing == 0, $sformatf("%0d datagrams differ from the model in more than the restart flag", differing));

  // A record start is late when its frame follows the reply to the off write and begins before the
  // on command is sent (on_started, the number of the first frame to begin after it). The write is
  // done before its reply is built, and the transmitter sends the reply ahead of the next event
  // datagram (interface chapter, When requests meet), so every datagram behind the reply was picked
  // after the write. The copy of the register reaches the memory domain within a few cycles of the
  // reply, well inside the reply's own frame.
  foreach (got_first[i])
    expect_restart.push_back(i == 0);
  foreach (off_frame[p]) begin
    int first_start = -1;
    int first_continuation = -1;
    int after_off = 0;
    foreach (got_first[i]) begin
      if (datagram_flag(i, RECORD_START) && got_frame[i] > off_frame[p] && got_frame[i] < on_started[p]) begin
        late_starts++;
        $display("pause %0d: datagram %0d (event %0d) starts a record at frame %0d, off reply %0d, on command %0d",
                 p, i, get_datagram_word(i, 2), got_frame[i], off_frame[p], on_started[p]);
      end
      if (datagram_flag(i, RECORD_START) && got_frame[i] > off_frame[p] && first_start < 0)
        first_start = i;
      if (paused_event[p] >= 0 && get_datagram_word(i, 2) == 32'(paused_event[p]) &&
          !datagram_flag(i, RECORD_START)) begin
        if (first_continuation < 0)
          first_continuation = i;
        if (got_frame[i] > off_frame[p])
          after_off++;
      end
    end
    $display("pause %0d of %0.0f us: record %0d at frame %0d, off reply %0d, on command %0d, next record start %0d",
             p, paused_for[p] / 1000.0, paused_event[p], paused_frame[p], off_frame[p], on_started[p],
             first_start >= 0 ? got_frame[first_start] : -1);
    if (first_start >= 0) begin
      expect_restart[first_start] = 1;
      check(datagram_flag(first_start, RESTART),
            $sformatf("pause %0d: the first record start after it (datagram %0d, event %0d) carries the restart flag",
                      p, first_start, get_datagram_word(first_start, 2)));
    end
    if (paused_event[p] >= 0) begin
      check(off_frame[p] > paused_frame[p] && after_off > 0,
            $sformatf("pause %0d lies inside record %0d: %0d of its datagrams follow the off reply", p,
                      paused_event[p], after_off));
      // The continuation can leave after the on command when its words are not yet readable in
      // the ring (the ring writer holds a partial row), so only its presence is checked here.
      check(first_continuation >= 0,
            $sformatf("pause %0d: record %0d continues after the off write", p, paused_event[p]));
      $display("pause %0d: record %0d continues at frame %0d, on command before %0d", p, paused_event[p],
               first_continuation >= 0 ? got_frame[first_continuation] : -1, on_started[p]);
    end
  end
  check(late_starts == 0, $sformatf("%0d records start while the stream is off", late_starts));

  // the restart flag only where expected, and never on a continuation
  check(got_first.size() > 0 && datagram_flag(0, RESTART), "first datagram of the run carries the restart flag");
  foreach (got_first[i]) begin
    if (datagram_flag(i, RESTART) && !datagram_flag(i, RECORD_START)) begin
      marked_continuations++;
      $display("datagram %0d of event %0d at offset %0d carries the restart flag", i, get_datagram_word(i, 2),
               get_datagram_word(i, 3));
    end else if (datagram_flag(i, RESTART) && !expect_restart[i])
      unexpected_restarts++;
  end
  check(marked_continuations == 0, $sformatf("%0d continuations carry the restart flag", marked_continuations));
  check(unexpected_restarts == 0, $sformatf("%0d record starts carry the restart flag without a pause before them",
                                            unexpected_restarts));

  compare_records(0, 0);
  $display("host parser: %0d records, %0d partial records discarded, %0d datagrams lost", host.records(),
           host.discarded, host.lost);
endtask

localparam logic [15:0] DEST_PORT = 16'h0023;
localparam logic [15:0] MOVED_PORT = 16'd7300;
localparam int SWITCH_MTU = 692;
localparam int SWITCH_RECORD_BYTES = 648;
localparam int SWITCH_DATAGRAMS = 6;

// Destination written in the command that switches the stream off (interface chapter, Host
// interface, and event builder chapter, Datagrams). Once the datagrams at offsets 0 and 648 of a
// record of six or more datagrams have reached the host, one command writes STREAM_CONTROL 0 and
// then DEST_PORT 7300. Both complete with status 0, because the stream bit is clear when the second
// write executes. The host switches the stream on 60 us later. The record in flight must reach
// the host whole at port 7200 and every later record whole at 7300, the first of them with the
// restart flag. The first record of the run is passed over, so that one whole record precedes the
// switch.
task automatic test_dest_switch();
  words_t  accesses;
  int      reply;
  int      record_datagrams [$];
  int      moved = -1;
  int      inspected = 0;
  int      switch_frame = -1;
  int      on_frame;
  int      after_reply = 0;
  int      differing = 0;
  int      split_records = 0;
  int      misplaced_records = 0;
  int      unexpected_restarts = 0;
  int      restarted = -1;
  int      largest = 0;
  realtime deadline;
  load_vectors();

  // model datagrams per record, records in the order of the stream
  foreach (expect_first[j]) begin
    if ((expect_bytes[expect_first[j] + 1] & 8'(RECORD_START)) != 0)
      record_datagrams.push_back(0);
    if (record_datagrams.size() > 0)
      record_datagrams[record_datagrams.size() - 1]++;
    if (expect_length[j] > largest)
      largest = expect_length[j];
  end
  check(largest == 16 + SWITCH_RECORD_BYTES && record_datagrams.size() == expect_record_first.size(),
        $sformatf("model datagrams of up to %0d record bytes (%0d expected), %0d record starts for %0d records",
                  largest - 16, SWITCH_RECORD_BYTES, record_datagrams.size(), expect_record_first.size()));
  if (record_datagrams.size() != expect_record_first.size())
    return;

  enable_stream();
  accesses = '{{16'h8000, MTU}, 32'(SWITCH_MTU), {16'h0, MTU}, 32'h0};
  registers(accesses, reply, "MTU");
  if (reply >= 0)
    check(read_register(reply, 1) == 32'(SWITCH_MTU), $sformatf("MTU reads %0d", read_register(reply, 1)));
  // the planted run listens at the next port, so the moved datagrams reach a wrong destination
  second_port = plant == "port" ? MOVED_PORT + 16'd1 : MOVED_PORT;
  for (int e = 0; e < number_of_events(); e++)
    send_round(e);

  // the second datagram of a long record, seen at the host
  deadline = $realtime + 1000.0 * timeout_us;
  while (moved < 0 && $realtime < deadline) begin
    #100;
    for (; inspected < got_first.size() && moved < 0; inspected++)
      if (get_datagram_word(inspected, 3) == 32'(SWITCH_RECORD_BYTES))
        for (int r = 1; r < expect_record_number.size() && r < record_datagrams.size(); r++)
          if (expect_record_number[r] == get_datagram_word(inspected, 2) && record_datagrams[r] >= SWITCH_DATAGRAMS)
            moved = r;
  end
  check(moved > 0 && moved + 1 < expect_record_first.size(),
        $sformatf("datagram at offset %0d of a record of %0d or more datagrams, not the last, within %0d us",
                  SWITCH_RECORD_BYTES, SWITCH_DATAGRAMS, timeout_us));
  if (moved < 0 || moved + 1 >= expect_record_first.size())
    return;
  $display("%t: record %0d (event %0d, %0d datagrams) at offset %0d, datagram %0d", $realtime, moved,
           expect_record_number[moved], record_datagrams[moved], SWITCH_RECORD_BYTES, inspected - 1);

  accesses = '{{16'h8000, STREAM_CONTROL}, 32'h0, {16'h8000, DEST_PORT}, 32'(MOVED_PORT)};
  registers(accesses, reply, "stream off and destination port");
  if (reply >= 0)
    switch_frame = reply_frame[reply];
  #60000;
  on_frame = phy.dut_frame_count() + (phy.in_frame ? 1 : 0);
  write_register(STREAM_CONTROL, 32'h1, "stream on");

  wait_datagrams(expect_first.size(), "destination switch");
  wait_events_sent("destination switch");
  final_checks();

  // every datagram equals the model's apart from the restart flag
  check(got_first.size() == expect_first.size(),
        $sformatf("%0d datagrams from the device, %0d from the model", got_first.size(), expect_first.size()));
  for (int i = 0; i < got_first.size() && i < expect_first.size(); i++)
    if (!same_but_restart(i, i, differing < 5))
      differing++;
  check(differing == 0, $sformatf("%0d datagrams differ from the model in more than the restart flag", differing));

  // each record whole at one port, the old one up to the record in flight
  foreach (expect_record_number[r]) begin
    logic [15:0] port = r <= moved ? EVENT_PORT : MOVED_PORT;
    int          count = 0;
    int          at_port = 0;
    int          first = -1;
    foreach (got_first[i])
      if (get_datagram_word(i, 2) == expect_record_number[r]) begin
        count++;
        if (got_port[i] == port)
          at_port++;
        if (first < 0)
          first = i;
        if (r == moved && switch_frame >= 0 && got_frame[i] > switch_frame)
          after_reply++;
      end
    if (count != record_datagrams[r])
      split_records++;
    if (at_port != count)
      misplaced_records++;
    if (count != record_datagrams[r] || at_port != count || r == moved)
      $display("record %0d (event %0d): %0d of %0d datagrams, %0d of them at port %0d, first at frame %0d", r,
               expect_record_number[r], count, record_datagrams[r], at_port, port, first >= 0 ? got_frame[first] : -1);
    if (r == moved + 1)
      restarted = first;
  end
  $display("reply to the off command at frame %0d, %0d datagrams of record %0d after it, on command before frame %0d",
           switch_frame, after_reply, moved, on_frame);
  check(after_reply > 0, $sformatf("record %0d in flight: %0d of its datagrams follow the reply at frame %0d",
                                   moved, after_reply, switch_frame));
  check(split_records == 0, $sformatf("%0d records with datagrams missing or to spare", split_records));
  check(misplaced_records == 0, $sformatf("%0d records not whole at their port", misplaced_records));

  // the restart flag on the first record start after the switch, and elsewhere only on the first datagram
  check(restarted >= 0 && got_frame[restarted] >= on_frame && datagram_flag(restarted, RECORD_START) &&
        datagram_flag(restarted, RESTART),
        $sformatf("record %0d, the first after the stream is on again, starts at frame %0d, on command before %0d",
                  moved + 1, restarted >= 0 ? got_frame[restarted] : -1, on_frame));
  check(got_first.size() > 0 && datagram_flag(0, RESTART), "first datagram of the run carries the restart flag");
  foreach (got_first[i])
    if (datagram_flag(i, RESTART) && i != 0 && i != restarted)
      unexpected_restarts++;
  check(unexpected_restarts == 0, $sformatf("%0d other datagrams carry the restart flag", unexpected_restarts));

  // one parser per port, which together obtain every record of the model
  check(host.records() == moved + 1 && second_host.records() == expect_record_first.size() - moved - 1,
        $sformatf("%0d records parsed at port %0d and %0d at port %0d, %0d and %0d expected", host.records(),
                  EVENT_PORT, second_host.records(), MOVED_PORT, moved + 1, expect_record_first.size() - moved - 1));
  differing = 0;
  for (int r = 0; r < host.records() && r <= moved; r++)
    if (!same_record(r, r, differing < 5))
      differing++;
  for (int r = 0; r < second_host.records() && moved + 1 + r < expect_record_first.size(); r++)
    if (!same_record(r, moved + 1 + r, differing < 5, second_host))
      differing++;
  check(differing == 0, $sformatf("%0d parsed records differ from the model", differing));
  check(second_host.malformed == 0, $sformatf("%0d malformed datagrams at port %0d (%s)", second_host.malformed,
                                              MOVED_PORT, second_host.last_error));
  check(host.discarded + second_host.discarded + host.lost + second_host.lost == 0,
        $sformatf("%0d and %0d partial records discarded, %0d and %0d datagrams lost at ports %0d and %0d",
                  host.discarded, second_host.discarded, host.lost, second_host.lost, EVENT_PORT, MOVED_PORT));
endtask

task automatic run_host_test(output bit found);
  found = 1;
  case (test_name)
    "a_margin", "window_margin": test_a_margin();
    "stream_pause": test_stream_pause();
    "dest_switch": test_dest_switch();
    default: found = 0;
  endcase
endtask
