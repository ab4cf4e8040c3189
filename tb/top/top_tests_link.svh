localparam logic [15:0] LINK0_CODE_ERRORS_1 = 16'h1001;
localparam logic [15:0] LINK0_RELOCKS = 16'h1003;
localparam logic [15:0] LINK0_STATE = 16'h1006;
localparam real         CHARACTER_TIME = 25.0;

int link0_drops = 0;

always @(negedge dut.link_up[0])
  link0_drops++;

// polls STATUS until link 0 reads as up or down, or the limit passes
task automatic wait_link0(input bit up, input real limit_us, input string what, output logic [31:0] status);
  logic [31:0] values[$];
  realtime deadline = $realtime + 1000.0 * limit_us;
  do begin
    read_registers('{STATUS}, values, what);
    status = values[0];
  end while (status[2] !== up && $realtime < deadline);
  check(status[2] === up, $sformatf("%s within %0.0f us (STATUS %h)", what, limit_us, status));
endtask

task automatic wait_link0_sent(input int count);
  realtime deadline = $realtime + 1000.0 * timeout_us;
  while (events_sent[0] < count && $realtime < deadline)
    #20;
  check(events_sent[0] >= count, $sformatf("link 0 sent %0d of %0d events", events_sent[0], count));

  // ten idle characters flush the receiver's deserializer behind the end character
  #400;
endtask

// The forwarded clock of link 0 stops and comes back with another phase (clock), lane 1 of link 0
// carries invalid characters with the clock running (symbols), or the lane skew of link 0 grows by
// one character past the deskew limit for one event and then shrinks back (skew). The link must be
// flagged and counted, relock on its own, miss the events in between for quadrant 0 alone and
// deliver the first event after the relock whole.
task automatic test_link_relock(input string kind);
  logic [31:0] values[$];
  logic [31:0] status;
  logic [31:0] relocks_before;
  logic [31:0] errors_before;
  logic [31:0] h0;
  logic [31:0] h2;
  int          events;
  int          down;
  int          up;
  int          drops_before;
  int          between = 0;
  int          whole_after = 0;
  string       reason;
  realtime     deadline;

  load_vectors();
  events = number_of_events();
  if (kind == "skew") begin
    up = scenario_value("lost", 1) + 1;
    down = up - 2;
    check(scenario_value("lost", 0) == 0 && down >= 0, "scenario names the lost event of link 0");
  end else begin
    down = scenario_value("link_down", 1);
    up = scenario_value("relock", 1);
    check(scenario_value("link_down", 0) == 0 && scenario_value("relock", 0) == 0 && down >= 0 && up > down + 1,
          "scenario names the loss and the relock of link 0");
  end

  // one and a half characters of skew, within the deskew limit of two, set after the front end's own
  // setup at time 0
  if (kind == "skew") begin
    #100;
    g_link[0].front_end.lane_skew[1] = 1.5 * CHARACTER_TIME;
  end
  enable_stream();

  for (int e = 0; e <= down; e++) begin
    send_round(e);
    wait_record(e);
  end
  wait_link0_sent(down + 1);
  read_registers('{LINK0_RELOCKS, LINK0_CODE_ERRORS_1}, values, "link 0 counters before the loss");
  relocks_before = values[0];
  errors_before = values[1];
  drops_before = link0_drops;

  if (kind == "skew") begin
    if (plant != "early")
      g_link[0].front_end.lane_skew[1] = 2.5 * CHARACTER_TIME;
    send_round(down + 1);
    deadline = $realtime + 100000.0;
    while (link0_drops == drops_before && $realtime < deadline)
      #100;
    check(link0_drops > drops_before, "start of the lost event fails to deskew and link 0 goes down");
    wait_link0_sent(down + 2);
    g_link[0].front_end.lane_skew[1] = 1.5 * CHARACTER_TIME;
    wait_record(down + 1);
  end else begin
    if (kind == "clock") begin
      g_link[0].front_end.resume_delay = 1.3;
      link_stop[0] = 1;
    end else if (plant == "few") begin
      g_link[0].front_end.pending_code_errors[1] = 3;
    end else begin
      g_link[0].front_end.corrupting[1] = 1'b1;
    end
    wait_link0(1'b0, 50.0, "STATUS shows link 0 down", status);
    check(status[6] === 1'b1, $sformatf("STATUS shows busy to link 0 while it is down (%h)", status));
    if (kind == "clock")
      check(status[18] === 1'b1, $sformatf("STATUS shows the forwarded clock of link 0 absent (%h)", status));
    else
      check(status[18] === 1'b0, $sformatf("STATUS shows the forwarded clock of link 0 present (%h)", status));

    for (int e = down + 1; e < up; e++) begin
      send_round(e, 4'b1110);
      wait_record(e);
    end
    read_registers('{STATUS}, values, "status before the relock");
    check(values[0][2] === 1'b0, $sformatf("link 0 still down after the events in between (STATUS %h)", values[0]));

    if (kind == "clock" && plant != "stay")
      link_stop[0] = 0;
    g_link[0].front_end.corrupting[1] = 1'b0;
  end

  wait_link0(1'b1, 100.0, "link 0 up again without host action", status);
  read_registers('{LINK0_RELOCKS, LINK0_CODE_ERRORS_1, LINK0_STATE}, values, "link 0 counters after the relock");
  check(values[0] - relocks_before == 1, $sformatf("RELOCKS counted %0d, one expected", values[0] - relocks_before));
  check(values[2][1:0] == 2'b11, $sformatf("LINK_STATE shows both lanes of link 0 locked (%h)", values[2]));
  if (kind == "symbols")
    check(values[1] - errors_before >= 4, $sformatf("CODE_ERRORS_1 counted %0d, at least 4 expected",
                                                    values[1] - errors_before));
  check(link0_drops - drops_before == 1, $sformatf("link 0 went down %0d times, once expected",
                                                   link0_drops - drops_before));

  for (int e = up; e < events; e++) begin
    send_round(e);
    wait_record(e);
  end
  wait_events_sent({"link ", kind});
  final_checks();
  compare_datagrams(0, 0);
  compare_records(0, 0);

  // as the host sees them: quadrant 0 alone missing in between, whole records from the relock on
  reason = kind == "skew" ? "timeout" : "link down";
  foreach (host.record_number[i]) begin
    h0 = host.words[host.record_first[i]];
    h2 = host.words[host.record_first[i] + 2];
    if (host.record_number[i] > down && host.record_number[i] < up) begin
      between++;
      check(h0[3:0] == 4'hE && (kind == "skew" ? h2[15:4] == 12'h010 : h2[15:4] == 12'h001),
            $sformatf("record %0d: present %h, reasons %h, quadrant 0 alone missing (%s)", host.record_number[i],
                      h0[3:0], h2[15:4], reason));
    end else if (host.record_number[i] >= up) begin
      whole_after += h0[3:0] == 4'hF && h2[15:0] == 16'h0;
    end
  end
  check(between == up - down - 1, $sformatf("%0d records between the loss and the relock, %0d expected", between,
                                            up - down - 1));
  check(whole_after == events - up, $sformatf("%0d whole records from event %0d on, %0d expected", whole_after, up,
                                              events - up));
endtask

// Link 0's front end stops inside an event, after the header and n + 1 clusters, and sends K28.5
// only. The receiver must close the frame as cut, so the record resolves while the front end is
// still stopped and the link stays up. When the front end resumes, the rest of that frame is
// dropped and the next events are whole.
task automatic test_link_stall();
  logic [31:0] values[$];
  int          events;
  int          stalled;
  int          written;
  int          first_word;
  realtime     stop_time;
  realtime     deadline;

  load_vectors();
  events = number_of_events();
  stalled = scenario_value("stall", 0);
  written = scenario_value("stall", 1);
  check(stalled >= 1 && written >= 0, "scenario names the stalled event of link 0");
  enable_stream();

  for (int e = 0; e < stalled; e++) begin
    send_round(e);
    wait_record(e);
  end
  wait_link0_sent(stalled);

  first_word = g_link[0].front_end.words_sent;
  send_round(stalled);
  deadline = $realtime + 1000.0 * timeout_us;
  while (g_link[0].front_end.words_sent < first_word + written + 2 && $realtime < deadline)
    #20;
  g_link[0].front_end.stall_frame = 1;
  stop_time = $realtime;

  // within the fragment timeout, which the stopped front end would otherwise hold
  deadline = $realtime + 400000.0;
  while (!record_seen(stalled) && $realtime < deadline)
    #1000;
  check(record_seen(stalled), $sformatf("record of event %0d within 400 us of the front end stopping", stalled));
  $display("record %0d seen %0.1f us after the front end stopped", stalled, ($realtime - stop_time) / 1000.0);
  read_registers('{STATUS}, values, "status with the front end stopped");
  check(values[0][2] === 1'b1, $sformatf("STATUS shows link 0 up while its front end is stopped (%h)", values[0]));
  g_link[0].front_end.stall_frame = 0;

  for (int e = stalled + 1; e < events; e++) begin
    send_round(e);
    wait_record(e);
  end
  wait_events_sent("link stall");
  final_checks();
  compare_datagrams(0, 0);
  compare_records(0, 0);
endtask
