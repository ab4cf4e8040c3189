// helpers of the named cases

// hands event number e to every link in the mask that has it in its list
task automatic send_round(input int number, input logic [3:0] mask = 4'hF);
  for (int q = 0; q < 4; q++)
    if (mask[q])
      foreach (model_number[q][i])
        if (model_number[q][i] == number)
          send_event(q, i);
endtask

function automatic bit record_seen(input int number);
  foreach (host.record_number[i])
    if (host.record_number[i] == number)
      return 1;
  return 0;
endfunction

task automatic wait_record(input int number);
  realtime deadline = $realtime + 1000.0 * timeout_us;
  while (!record_seen(number) && $realtime < deadline)
    #1000;
  check(record_seen(number), $sformatf("record of event %0d within %0d us", number, timeout_us));
endtask

// reads registers in one command; values in access order
task automatic read_registers(input logic [15:0] addresses[$], output logic [31:0] values[$],
                             input string what);
  words_t accesses;
  int     reply;
  foreach (addresses[i]) begin
    accesses.push_back({16'h0, addresses[i]});
    accesses.push_back(32'h0);
  end
  registers(accesses, reply, what);
  values.delete();
  foreach (addresses[i])
    values.push_back(reply >= 0 ? read_register(reply, i) : 32'hxxxx_xxxx);
endtask

task automatic write_register(input logic [15:0] address, input logic [31:0] value, input string what);
  words_t accesses;
  int     reply;
  accesses = '{{16'h8000, address}, value};
  registers(accesses, reply, what);
endtask

function automatic int number_of_events();
  int last = -1;
  for (int q = 0; q < 4; q++)
    foreach (model_number[q][i])
      if (int'(model_number[q][i]) > last)
        last = model_number[q][i];
  return last + 1;
endfunction

// the device's datagrams from first on against the model's, for as many as the model has
task automatic compare_datagram_prefix(input int count);
  int differing = 0;
  check(got_first.size() >= count, $sformatf("%0d datagrams from the device, at least %0d expected",
                                             got_first.size(), count));
  for (int i = 0; i < count && i < got_first.size(); i++)
    if (!same_datagram(i, i, differing < 5))
      differing++;
  check(differing == 0, $sformatf("%0d of the first %0d datagrams differ from the model", differing, count));
endtask

// four links send every event of the vectors with the same event numbers, and every datagram of
// the device must equal the model's
task automatic test_smoke();
  load_vectors();
  enable_stream();
  for (int q = 0; q < 4; q++)
    for (int e = 0; e < model_number[q].size(); e++)
      send_event(q, e);
  wait_datagrams(expect_first.size(), "smoke");
  wait_events_sent("smoke");
  final_checks();
  compare_datagrams(0, 0);
  compare_records(0, 0);
endtask

// Links skip events, so records follow the merge rule: a quadrant whose next fragment is a later
// event is missing (skipped). Each round waits for the previous record, so the order is fixed.
task automatic test_mismatched();
  logic [31:0] values[$];
  int events;
  load_vectors();
  events = number_of_events();
  enable_stream();
  for (int e = 0; e < events; e++) begin
    send_round(e);
    if (e > 0)
      wait_record(e - 1);
  end
  wait_record(events - 1);
  wait_events_sent("mismatched");
  final_checks();
  compare_datagrams(0, 0);
  compare_records(0, 0);
  read_registers('{MISSING_FRAGMENTS, LATE_FRAGMENTS}, values, "counters");
  check(values[0] == 32'(scenario_kind.size()) && values[1] == 0,
        $sformatf("missing fragments %0d, late %0d, expected %0d and 0", values[0], values[1], scenario_kind.size()));
endtask

// Core reset while record N waits on quadrant 3, after quadrants 0 to 2 have been merged. Link 3 sends
// event N after the reset. The ring must hold exactly one record N, aborted, and every later record
// must match the model.
task automatic test_core_reset();
  logic [31:0] values[$];
  int events;
  int reset_event;
  int records_before;
  int aborted = 0;
  int later = 0;
  realtime deadline;
  load_vectors();
  events = number_of_events();
  reset_event = scenario_value("core_reset", 0);
  check(reset_event > 0, "scenario names the reset event");
  enable_stream();

  for (int e = 0; e < reset_event; e++) begin
    send_round(e);
    wait_record(e);
  end
  records_before = host.records();
  send_round(reset_event, 4'b0111);
  #150000;
  check(host.records() == records_before, "record of the reset event still open");
  write_register(RESET_CONTROL, 32'h1, "core reset");

  deadline = $realtime + 1000.0 * timeout_us;
  do begin
    #20000;
    read_registers('{STATUS}, values, "status");
  end while (values[0][15] !== 1'b0 && $realtime < deadline);
  check(values[0][15] === 1'b0, "core out of reset and pages cleared");

  send_round(reset_event, 4'b1000);
  #150000;
  for (int e = reset_event + 1; e < events; e++) begin
    send_round(e);
    wait_record(e);
  end
  wait_events_sent("core reset");
  final_checks();

  compare_datagram_prefix(expect_first.size());
  foreach (host.record_number[i]) begin
    if (host.record_number[i] == reset_event) begin
      aborted++;
      check(host.record_aborted[i] && host.words[host.record_first[i] + 2][0],
            $sformatf("record %0d of event %0d carries the abort flag", i, reset_event));
    end
  end
  check(aborted == 1, $sformatf("%0d records of event %0d, exactly one expected", aborted, reset_event));
  for (int i = 0; i < host.records() && i < records_before; i++)
    if (!same_record(i, i, 1))
      check(0, $sformatf("record %0d before the reset", i));
  for (int i = 0; i < host.records(); i++)
    if (host.record_number[i] > reset_event)
      later++;
  check(later == expect_record_first.size() - records_before,
        $sformatf("%0d records after the reset, model %0d", later, expect_record_first.size() - records_before));
  for (int i = 0, j = records_before; i < host.records(); i++)
    if (host.record_number[i] > reset_event) begin
      if (j < expect_record_first.size() && !same_record(i, j, 1))
        check(0, $sformatf("record of event %0d after the reset", host.record_number[i]));
      j++;
    end

  read_registers('{ABORTED_RECORDS, LATE_FRAGMENTS}, values, "counters");
  check(values[0] == 1 && values[1] == 1,
        $sformatf("aborted records %0d, late fragments %0d, expected 1 and 1", values[0], values[1]));
endtask

// Link 0 is lost right after the trailer of event N, while its pipeline still holds that event. Record
// N must hold quadrant 0's fragment, and only later records mark it missing (link down).
task automatic test_link_loss();
  realtime deadline;
  int events;
  int last;
  int down;
  load_vectors();
  events = number_of_events();
  down = scenario_value("link_down", 0);
  last = scenario_value("link_down", 1);
  check(down >= 0 && last >= 0, "scenario names the lost link");
  enable_stream();

  for (int e = 0; e <= last; e++) begin
    send_round(e);
    if (e < last)
      wait_record(e);
  end
  deadline = $realtime + 1000.0 * timeout_us;
  while (events_sent[down] < last + 1 && $realtime < deadline)
    #20;

  // the front end counts a frame as sent when its end character leaves the encoder, so ten idle
  // characters are let through to flush the receiver's deserializer before the clock stops
  #400;
  link_stop[down] = 1;
  check(!record_seen(last), $sformatf("record %0d still in the pipeline when the link is lost", last));

  for (int e = last + 1; e < events; e++) begin
    send_round(e);
    wait_record(e - 1);
  end
  wait_record(events - 1);
  wait_events_sent("link loss");
  final_checks();
  compare_datagrams(0, 0);
  compare_records(0, 0);
endtask

// Two host programs both start at sequence 1. Each command is executed, a retry of the same program
// is answered from the stored reply, and the event stream is untouched.
task automatic test_sessions();
  words_t accesses;
  int     reply;
  int     repeat_reply;
  logic [31:0] values[$];
  load_vectors();
  enable_stream();

  accesses = '{{16'h8000, FRAGMENT_TIMEOUT}, 32'd40_000, {16'h0, FRAGMENT_TIMEOUT}, 32'h0};
  command(16'h1111, 16'd1, accesses, reply);
  check(reply >= 0 && ((reply_word(reply, 2) >> 8) & 32'hFF) == 0 && read_register(reply, 1) == 32'd40_000,
        "first program, sequence 1, executed");
  command(16'h1111, 16'd1, accesses, repeat_reply);
  check(repeat_reply >= 0 && ((reply_word(repeat_reply, 2) >> 8) & 32'hFF) == 1,
        "retry of the first program answered from the stored reply");

  accesses = '{{16'h8000, FRAGMENT_TIMEOUT}, 32'd45_000, {16'h0, FRAGMENT_TIMEOUT}, 32'h0};
  command(16'h2222, 16'd1, accesses, reply, 20, 100000.0, HOST_PORT + 1);
  check(reply >= 0 && ((reply_word(reply, 2) >> 8) & 32'hFF) == 0 && read_register(reply, 1) == 32'd45_000,
        "second program, sequence 1, executed");
  read_registers('{FRAGMENT_TIMEOUT}, values, "timeout read back");
  check(values[0] == 32'd45_000, $sformatf("FRAGMENT_TIMEOUT reads %0d", values[0]));

  for (int q = 0; q < 4; q++)
    for (int e = 0; e < model_number[q].size(); e++)
      send_event(q, e);
  wait_datagrams(expect_first.size(), "sessions");
  wait_events_sent("sessions");
  final_checks();
  compare_datagrams(0, 0);
  compare_records(0, 0);
endtask

// Control reset alone in mid-traffic. Every busy output stays asserted while the domain is in reset,
// the boot counter advances, and after the stream is switched on again every record matches.
task automatic test_control_reset();
  words_t accesses;
  int     reply;
  int     events;
  int     busy_low = 0;
  int     samples = 0;
  int     first_after;
  logic [31:0] values[$];
  load_vectors();
  events = number_of_events();
  enable_stream();

  for (int e = 0; e < 3; e++) begin
    send_round(e);
    wait_record(e);
  end
  send_round(3);
  #3000;

  // the sequencer's control reset is forced, because no register or pin resets that domain alone
  force dut.reset_ctrl = 1'b1;
  repeat (40) begin
    #100;
    samples++;
    if (link_busy_p !== 4'hF)
      busy_low++;
  end
  release dut.reset_ctrl;
  check(busy_low == 0, $sformatf("busy low in %0d of %0d samples during the control reset", busy_low, samples));

  first_after = got_first.size();
  accesses = '{{16'h0, BOOT_COUNT}, 32'h0, {16'h0, STREAM_CONTROL}, 32'h0, {16'h8000, STREAM_CONTROL}, 32'h1};
  registers(accesses, reply, "stream on again");
  if (reply >= 0) begin
    check(read_register(reply, 0) == 32'd2 && reply_word(reply, 2) >> 16 == 32'd2,
          $sformatf("boot counter %0d after the control reset", read_register(reply, 0)));
    check(read_register(reply, 1) == 32'd0, "stream off after the control reset");
  end
  wait_record(3);
  for (int e = 4; e < events; e++) begin
    send_round(e);
    wait_record(e);
  end
  wait_events_sent("control reset");
  final_checks();
  compare_records(0, 0);
  check(first_after < got_first.size() && (got_bytes[got_first[first_after] + 1] & 8'h04) != 0,
        "first datagram after the stream is on again carries the restart flag");
endtask

task automatic run_test();
  case (test_name)
    "smoke", "nominal": test_smoke();
    "mismatched": test_mismatched();
    "core_reset": test_core_reset();
    "link_loss": test_link_loss();
    "sessions": test_sessions();
    "control_reset": test_control_reset();
    default: check(0, $sformatf("no test named %s", test_name));
  endcase
endtask
