// PLL loss, busy timing and domain resets in traffic

// busy at the pins and the held domain reset, sampled every 100 ns while loss_watch is set
bit loss_watch = 0;
int loss_samples = 0;
int loss_busy_low = 0;
int loss_reset_low = 0;
int core_writes = 0;

initial forever begin
  #100;
  if (loss_watch) begin
    loss_samples++;
    if (link_busy_p !== 4'hF)
      loss_busy_low++;
    if (dut.pll_core.lose_lock && dut.reset_core !== 1'b1)
      loss_reset_low++;
    if (dut.pll_mem.lose_lock && (dut.reset_mem !== 1'b1 || dut.reset_ctrl !== 1'b1))
      loss_reset_low++;
  end
end

// writes performed by the core's register target
always @(posedge dut.clk_core)
  if (dut.core.target.local_request && dut.core.target.local_write)
    core_writes++;

task automatic start_loss_watch();
  loss_samples = 0;
  loss_busy_low = 0;
  loss_reset_low = 0;
  loss_watch = 1;
endtask

task automatic stop_loss_watch(input string what);
  loss_watch = 0;
  check(loss_samples > 20 && loss_busy_low == 0,
        $sformatf("%s: busy low in %0d of %0d samples", what, loss_busy_low, loss_samples));
  check(loss_reset_low == 0, $sformatf("%s: domain out of reset in %0d samples of the loss", what, loss_reset_low));
endtask

// The core PLL loses lock while every quadrant votes event N. Busy stays high at every link, the
// core is held in reset, and an access to the core completes with status 1 and performs nothing.
// After the relock the record of event N has four quadrants missing and every record and datagram
// equals the model's, which drops event N in every pipeline. The planted run keeps the PLL locked.
task automatic test_pll_core_loss();
  words_t      accesses;
  int          reply;
  int          events;
  int          loss_event;
  int          writes_before;
  bit          voting;
  realtime     deadline;
  realtime     unlock_time;
  logic [31:0] values[$];
  load_vectors();
  events = number_of_events();
  loss_event = scenario_value("vote_reset", 0);
  check(loss_event > 0, "scenario names the event of the loss");
  enable_stream();

  for (int e = 0; e < loss_event; e++) begin
    send_round(e);
    wait_record(e);
  end
  set_fill(50);
  send_round(loss_event);
  deadline = $realtime + 1000.0 * timeout_us;
  do begin
    #100;
    voting = 1;
    for (int q = 0; q < 4; q++)
      if (vote_clusters[q] < 16 || vote_header[q] != loss_event)
        voting = 0;
  end while (!voting && $realtime < deadline);
  check(voting, $sformatf("every quadrant votes event %0d", loss_event));

  // loss
  reset_armed = 1;
  writes_before = core_writes;
  if (plant != "keep")
    dut.pll_core.lose_lock = 1;
  unlock_time = $realtime;
  #1000;
  start_loss_watch();
  accesses = '{{16'h0, STATUS}, 32'h0, {16'h8000, 16'h2000}, 32'h5, {16'h0, LATE_FRAGMENTS}, 32'h0};
  command(session, next_sequence, accesses, reply);
  next_sequence++;
  check(reply >= 0, "reply during the loss");
  if (reply >= 0) begin
    values = '{read_register(reply, 0)};
    $display("%t: STATUS during the loss %h, core accesses status %0d and %0d", $realtime, values[0],
             access_status(reply, 1), access_status(reply, 2));
    check(access_status(reply, 0) == 0 && values[0][0] == 1'b0 && values[0][1] == 1'b1 && values[0][15] == 1'b1 &&
          values[0][9:6] == 4'hF,
          $sformatf("STATUS during the loss: pll_core unlocked, core in reset, busy on every link (%h)", values[0]));
    check(access_status(reply, 1) == 8'd1 && access_status(reply, 2) == 8'd1 && read_register(reply, 2) == 0,
          $sformatf("core accesses during the loss complete with status 1 (%0d, %0d)", access_status(reply, 1),
                    access_status(reply, 2)));
  end
  #2000;
  stop_loss_watch("core PLL loss");
  dut.pll_core.lose_lock = 0;
  $display("%t: core PLL unlocked for %0.1f us", $realtime, ($realtime - unlock_time) / 1000.0);
  check(reset_seen, "core reset seen");
  if (reset_seen)
    for (int q = 0; q < 4; q++)
      check(reset_header[q] == loss_event && reset_clusters[q] > 0,
            $sformatf("quadrant %0d in mid-vote of event %0d at the loss (header %0d, %0d clusters)", q, loss_event,
                      reset_header[q], reset_clusters[q]));

  // relock
  wait_core_ready();
  check(core_writes == writes_before, $sformatf("%0d core writes performed since the loss",
                                                core_writes - writes_before));
  read_registers('{STATUS}, values, "status after the relock");
  check(values[0][0] == 1'b1 && values[0][15] == 1'b0, $sformatf("STATUS after the relock %h", values[0]));
  if (VARIANT == "B") begin
    read_registers('{16'h2000}, values, "shadow entry after the relock");
    check(values[0] == 32'hFF, $sformatf("shadow entry 0 of quadrant 0 reads %h after the relock", values[0]));
  end
  wait_events_sent("core PLL loss");
  set_fill(5);
  #20000;
  for (int e = loss_event + 1; e < events; e++) begin
    send_round(e);
    wait_record(e);
  end
  wait_events_sent("core PLL loss");
  final_checks();
  compare_datagrams(0, 0);
  compare_records(0, 0);
  read_registers('{ABORTED_RECORDS, LATE_FRAGMENTS, MISSING_FRAGMENTS}, values, "counters");
  check(values[0] == 0 && values[1] == 0 && values[2] == 4,
        $sformatf("aborted records %0d, late fragments %0d, missing fragments %0d, expected 0, 0 and 4",
                  values[0], values[1], values[2]));
endtask

// The memory PLL, which also clocks the control domain, loses lock while frames are on the links and
// no frame leaves the PHY. Busy stays high at every link. A command sent during the loss is never
// answered and never executed. After the relock the boot counter reads 2, the configuration is
// back at its reset values, the retry is executed once, and when the stream is switched on again
// its first datagram carries the restart flag and sequence 0. Every record the host parses equals
// the model's, and only the event in flight may have none. The planted run keeps the PLL locked.
task automatic test_pll_mem_loss();
  words_t      accesses;
  words_t      lost_accesses;
  int          reply;
  int          events;
  int          lost_sequence;
  int          first_after;
  int          differing = 0;
  int          seen;
  realtime     deadline;
  realtime     unlock_time;
  logic [31:0] values[$];
  load_vectors();
  events = number_of_events();
  enable_stream();
  for (int e = 0; e < 3; e++) begin
    send_round(e);
    wait_record(e);
  end

  // loss with frames on the links, between two frames at the PHY
  send_round(3);
  #3000;
  deadline = $realtime + 100000.0;
  do
    #20;
  while ((phy.in_frame || rgmii_tx_ctl !== 1'b0) && $realtime < deadline);
  take_frames();
  first_after = got_first.size();
  if (plant != "keep")
    dut.pll_mem.lose_lock = 1;
  unlock_time = $realtime;
  #500;
  start_loss_watch();
  lost_sequence = next_sequence++;
  lost_accesses = '{{16'h8000, FRAGMENT_TIMEOUT}, 32'd40_000, {16'h0, FRAGMENT_TIMEOUT}, 32'h0};
  send_command(session, lost_sequence, lost_accesses);
  #20000;
  stop_loss_watch("memory PLL loss");
  dut.pll_mem.lose_lock = 0;
  $display("%t: memory PLL unlocked for %0.1f us", $realtime, ($realtime - unlock_time) / 1000.0);

  // relock
  deadline = $realtime + 50000.0;
  while (dut.reset_ctrl !== 1'b0 && $realtime < deadline)
    #100;
  check(dut.reset_ctrl === 1'b0, "control domain out of reset after the relock");
  #100000;
  seen = 0;
  for (int r = replies_used; r < reply_first.size(); r++)
    if (reply_words[reply_first[r] + 1] == {session, 16'(lost_sequence)})
      seen++;
  check(seen == 0, $sformatf("%0d replies to the command sent during the loss", seen));
  accesses = '{{16'h0, BOOT_COUNT}, 32'h0, {16'h0, STATUS}, 32'h0, {16'h0, FRAGMENT_TIMEOUT}, 32'h0,
               {16'h0, STREAM_CONTROL}, 32'h0};
  registers(accesses, reply, "state after the relock");
  if (reply >= 0) begin
    $display("%t: after the relock boot counter %0d, STATUS %h, FRAGMENT_TIMEOUT %0d", $realtime,
             read_register(reply, 0), read_register(reply, 1), read_register(reply, 2));
    check(read_register(reply, 0) == 32'd2 && reply_word(reply, 2) >> 16 == 32'd2,
          $sformatf("boot counter %0d after the relock", read_register(reply, 0)));
    check((read_register(reply, 1) & 32'h3) == 32'h3, "both PLLs locked after the relock");
    check(read_register(reply, 2) == 32'd45_000, "FRAGMENT_TIMEOUT at its reset value, the lost write not performed");
    check(read_register(reply, 3) == 32'd0, "stream off after the relock");
  end
  command(session, lost_sequence, lost_accesses, reply);
  check(reply >= 0 && ((reply_word(reply, 2) >> 8) & 32'hFF) == 0 && read_register(reply, 1) == 32'd40_000 &&
        access_status(reply, 0) == 0,
        "retry of the lost command executed after the relock");
  wait_status(23, 1'b1, "SDRAM ready after the relock");

  write_register(STREAM_CONTROL, 32'h1, "stream on again");
  for (int e = 4; e < events; e++) begin
    send_round(e);
    wait_record(e);
  end
  wait_events_sent("memory PLL loss");
  final_checks();
  check(first_after < got_first.size() && (got_bytes[got_first[first_after] + 1] & 8'h04) != 0 &&
        get_datagram_word(first_after, 1) == 0,
        "first datagram after the relock carries the restart flag and sequence 0");

  // records by event number, where the event in flight may be lost with the ring
  for (int e = 0; e < events; e++) begin
    int copies = 0;
    foreach (host.record_number[r])
      if (host.record_number[r] == e) begin
        copies++;
        foreach (expect_record_number[j])
          if (expect_record_number[j] == e && !same_record(r, j, 1))
            differing++;
      end
    check(copies == 1 || (e == 3 && copies == 0), $sformatf("%0d records of event %0d", copies, e));
    if (e == 3)
      $display("event in flight at the loss: %0d records", copies);
  end
  check(differing == 0, $sformatf("%0d records differ from the model", differing));
  read_registers('{16'h4003, 16'h3000}, values, "receive and memory counters");
  $display("commands dropped %0d, aborted records %0d", values[0], values[1]);
endtask

// Busy timing at the pins. Monitor k (quadrants 0 to 3, the ring as 4) is below its threshold
// while the quadrant's free space, counted from the link FIFO's write pointer and the hit list as
// the budgets chapter counts it, is under BUSY_SPACE, or while the ring holds more than BUSY_RING
// sixteenths. Busy must be high at every link that the threshold reaches once the monitor has been
// below for the allowed time less the 5 ns LVDS output buffer. The planted run measures busy
// through an added delay.
localparam real BUSY_ALLOWED = 1000.0;
localparam real BUSY_OUTPUT_BUFFER = 5.0;

bit          busy_timing = 0;
int          busy_space_threshold = 1088;
int          busy_ring_threshold = 12;
logic [3:0]  busy_measured;
logic [3:0]  busy_delayed = '1;
bit          monitor_below [5];
realtime     monitor_since [5];
int          monitor_crossings [5];
int          monitor_busy_low [5];
real         monitor_worst [5];
int          monitor_violations [5];
int          monitor_free [4];

initial
  for (int k = 0; k < 5; k++) begin
    monitor_below[k] = 0;
    monitor_crossings[k] = 0;
    monitor_busy_low[k] = 0;
    monitor_worst[k] = 0.0;
    monitor_violations[k] = 0;
  end

always @(link_busy_p)
  busy_delayed <= #(1200.0) link_busy_p;

assign busy_measured = plant == "slow" ? busy_delayed : link_busy_p;

// links that monitor k must reach
function automatic logic [3:0] monitor_links(input int k);
  return k == 4 ? 4'hF : 4'(1) << k;
endfunction

// one evaluation of monitor k against its count
function automatic void monitor_step(input int k, input bit below);
  logic [3:0] links = monitor_links(k);
  if (!busy_timing) begin
    monitor_below[k] = 0;
    return;
  end
  if (below && !monitor_below[k]) begin
    monitor_below[k] = 1;
    monitor_since[k] = $realtime;
    monitor_crossings[k]++;
    if ((busy_measured & links) != links)
      monitor_busy_low[k]++;
  end else if (!below)
    monitor_below[k] = 0;
  if (monitor_below[k]) begin
    real waited = $realtime - monitor_since[k];
    if ((busy_measured & links) == links) begin
      if (waited > monitor_worst[k])
        monitor_worst[k] = waited;
      monitor_since[k] = $realtime;
    end else if (waited > BUSY_ALLOWED - BUSY_OUTPUT_BUFFER) begin
      if (monitor_violations[k] < 3)
        $display("%t: monitor %0d below its threshold for %0.1f ns with busy %b at the pins", $realtime, k,
                 waited, busy_measured);
      monitor_violations[k]++;
      monitor_since[k] = $realtime;
    end
  end
endfunction

// words held by quadrant q, counted like the pipeline's free space but with the FIFO's own pointers
function automatic int quadrant_free(input int q);
  int fifo_words;
  int list_words;
  bit queue_full;
  case (q)
    0: begin
      fifo_words = 10'(dut.g_link[0].receiver.fabric.link_fifo.write_pointer -
                       dut.g_link[0].receiver.fabric.link_fifo.shown_pointer);
      list_words = 2048 - int'({!dut.core.g_quadrant[0].pipeline.hits.space[11],
                                dut.core.g_quadrant[0].pipeline.hits.space[10:0]});
      queue_full = dut.core.g_quadrant[0].pipeline.hits.queue_full;
    end
    1: begin
      fifo_words = 10'(dut.g_link[1].receiver.fabric.link_fifo.write_pointer -
                       dut.g_link[1].receiver.fabric.link_fifo.shown_pointer);
      list_words = 2048 - int'({!dut.core.g_quadrant[1].pipeline.hits.space[11],
                                dut.core.g_quadrant[1].pipeline.hits.space[10:0]});
      queue_full = dut.core.g_quadrant[1].pipeline.hits.queue_full;
    end
    2: begin
      fifo_words = 10'(dut.g_link[2].receiver.fabric.link_fifo.write_pointer -
                       dut.g_link[2].receiver.fabric.link_fifo.shown_pointer);
      list_words = 2048 - int'({!dut.core.g_quadrant[2].pipeline.hits.space[11],
                                dut.core.g_quadrant[2].pipeline.hits.space[10:0]});
      queue_full = dut.core.g_quadrant[2].pipeline.hits.queue_full;
    end
    default: begin
      fifo_words = 10'(dut.g_link[3].receiver.fabric.link_fifo.write_pointer -
                       dut.g_link[3].receiver.fabric.link_fifo.shown_pointer);
      list_words = 2048 - int'({!dut.core.g_quadrant[3].pipeline.hits.space[11],
                                dut.core.g_quadrant[3].pipeline.hits.space[10:0]});
      queue_full = dut.core.g_quadrant[3].pipeline.hits.queue_full;
    end
  endcase
  if (queue_full)
    list_words = 2048;
  return 512 - fifo_words + 2048 - list_words - 4;
endfunction

// the space is evaluated just after every write edge of the link and every core edge
for (genvar q = 0; q < 4; q++) begin : g_space_timing
  always @(posedge dut.clk_link[q]) begin
    #0.05;
    monitor_free[q] = quadrant_free(q);
    monitor_step(q, monitor_free[q] < busy_space_threshold);
  end

  always @(posedge dut.clk_core) begin
    #0.05;
    monitor_free[q] = quadrant_free(q);
    monitor_step(q, monitor_free[q] < busy_space_threshold);
  end
end

always @(posedge dut.clk_mem) begin
  logic [23:0] used;
  #0.05;
  used = 24'(dut.writer.fill_pointer - dut.ring_read_pointer);
  monitor_step(4, used > {1'b0, 4'(busy_ring_threshold), 19'd0});
end

// every expected monitor must have crossed its threshold with busy low, and none may have seen busy late
task automatic busy_timing_checks(input logic [4:0] expected);
  for (int k = 0; k < 5; k++) begin
    $display("busy monitor %0d: %0d crossings, %0d with busy low, longest wait for busy %0.1f ns, %0d late",
             k, monitor_crossings[k], monitor_busy_low[k], monitor_worst[k], monitor_violations[k]);
    if (expected[k])
      check(monitor_busy_low[k] > 0, $sformatf("monitor %0d crossed its threshold with busy low", k));
    check(monitor_violations[k] == 0, $sformatf("monitor %0d: busy later than %0.0f ns after the threshold %0d times",
                                                k, BUSY_ALLOWED, monitor_violations[k]));
  end
endtask

// Every event at the full link rate, first with BUSY_SPACE raised so that each quadrant passes it,
// then with BUSY_RING at zero so that every record passes the ring threshold. Busy must reach the
// links within the allowed time of every crossing, and every datagram equals the model's.
task automatic test_busy_time();
  int events;
  load_vectors();
  events = number_of_events();
  enable_stream();
  wait_status(15, 1'b0, "core out of reset and pages cleared");
  set_fill(0);
  busy_space_threshold = 2300;
  write_register(16'h001A, 32'd2300, "BUSY_SPACE raised");
  #5000;
  busy_timing = 1;
  for (int e = 0; e < events / 2; e++)
    send_round(e);
  wait_record(events / 2 - 1);
  #20000;
  busy_timing = 0;
  busy_space_threshold = 1088;
  write_register(16'h001A, 32'd1088, "BUSY_SPACE back");
  busy_ring_threshold = 0;
  write_register(16'h001B, 32'd0, "BUSY_RING at zero");
  #5000;
  busy_timing = 1;
  for (int e = events / 2; e < events; e++)
    send_round(e);
  wait_datagrams(expect_first.size(), "busy time");
  wait_events_sent("busy time");
  #20000;
  busy_timing = 0;
  final_checks();
  compare_datagrams(0, 0);
  compare_records(0, 0);
  busy_timing_checks(5'b11111);
endtask

// Busy holding back the fragment that the merge waits for. Quadrant 0 receives an event of 1,024
// clusters that holds its space below BUSY_SPACE while the other quadrants' events of 100 clusters
// pass. Busy must rise at link 0 only, and the merge must wait for quadrant 0's fragment for longer
// than FRAGMENT_TIMEOUT without declaring it missing, because the timer stops while link 0 is held.
// The planted run stops the merge from seeing busy, so the timer runs on.
int merge_wait_cycles = 0;
int merge_held_cycles = 0;
int merge_watch_event = -1;

always @(posedge dut.clk_core)
  if (merge_watch_event >= 0 && dut.merge.open && dut.merge.event_number == merge_watch_event &&
      dut.merge.slot[0] == 0) begin
    merge_wait_cycles++;
    if (dut.merge.held[0])
      merge_held_cycles++;
  end

task automatic test_busy_held();
  logic [31:0] values[$];
  int          events;
  int          large_event;
  int          timeout_cycles = 7000;
  int          other_busy = 0;
  int          link0_busy = 0;
  realtime     deadline;
  load_vectors();
  events = number_of_events();
  large_event = scenario_value("large", 1);
  check(scenario_value("large", 0) == 0 && large_event > 0, "scenario names the large event of quadrant 0");
  enable_stream();
  wait_status(15, 1'b0, "core out of reset and pages cleared");
  set_fill(0);
  busy_space_threshold = 1600;
  write_register(16'h001A, 32'd1600, "BUSY_SPACE");
  write_register(FRAGMENT_TIMEOUT, 32'(timeout_cycles), "FRAGMENT_TIMEOUT");
  if (plant == "timer")
    force dut.merge.held = 4'h0;
  #5000;
  busy_timing = 1;
  merge_watch_event = large_event;
  for (int e = 0; e < events; e++)
    send_round(e);
  deadline = $realtime + 1000.0 * timeout_us;
  while (host.records() < expect_record_first.size() && $realtime < deadline) begin
    #100;
    if (link_busy_p[0])
      link0_busy++;
    if (link_busy_p[3:1] != 3'b000 && !dut.ring_busy) begin
      if (other_busy < 3)
        $display("%t: busy %b at the links, space %p, space busy seen %b, link up %b, ring busy seen %b", $realtime,
                 link_busy_p, monitor_free, dut.space_busy_seen, dut.link_up, dut.ring_busy_seen);
      other_busy++;
    end
  end
  wait_events_sent("busy held");
  busy_timing = 0;
  merge_watch_event = -1;
  final_checks();
  compare_datagrams(0, 0);
  compare_records(0, 0);
  busy_timing_checks(5'b00001);
  $display("merge waited %0d core cycles for quadrant 0 of event %0d, %0d of them with link 0 held", merge_wait_cycles,
           large_event, merge_held_cycles);
  check(merge_wait_cycles > timeout_cycles,
        $sformatf("the merge waited %0d cycles for quadrant 0, longer than the timeout of %0d", merge_wait_cycles,
                  timeout_cycles));
  check(link0_busy > 0 && other_busy == 0,
        $sformatf("busy at link 0 in %0d samples, at links 1 to 3 without ring busy in %0d", link0_busy, other_busy));
  check(g_link[0].front_end.busy_holds > 0 && g_link[1].front_end.busy_holds == 0 &&
        g_link[2].front_end.busy_holds == 0 && g_link[3].front_end.busy_holds == 0,
        $sformatf("frames held by busy: %0d %0d %0d %0d", g_link[0].front_end.busy_holds,
                  g_link[1].front_end.busy_holds, g_link[2].front_end.busy_holds, g_link[3].front_end.busy_holds));
  read_registers('{MISSING_FRAGMENTS, LATE_FRAGMENTS}, values, "counters");
  check(values[0] == 0 && values[1] == 0,
        $sformatf("missing fragments %0d, late fragments %0d, expected 0 and 0", values[0], values[1]));
endtask

// front end state at the rise of each link's reset, and the control cycle of each control release
bit link_reset_in_frame [4];
int ctrl_release_cycle = -1;
wire [3:0]  front_in_frame;
wire [31:0] front_frame_number [4];

for (genvar q = 0; q < 4; q++) begin : g_link_reset_probe
  assign front_in_frame[q] = g_link[q].front_end.in_frame;
  assign front_frame_number[q] = g_link[q].front_end.frame_number;

  always @(posedge dut.hold_link[q])
    link_reset_in_frame[q] = g_link[q].front_end.in_frame;
end

always @(negedge dut.reset_ctrl)
  ctrl_release_cycle = ctrl_cycle;

// Every link reset alone while its front end is inside a frame, swept by reads of the link's own
// registers until one starts in the first cycle after the release. Each attempt hands a new event
// to every link first. The event in flight may lose that link's fragment, and every other event
// must have exactly one record equal to the model's. Then the control reset alone during traffic,
// released at 12 points across the arrival of a command that writes FRAGMENT_TIMEOUT. The command
// is executed exactly once, answered directly or through its retry.
task automatic test_traffic_resets();
  words_t      accesses;
  int          reply;
  int          events;
  int          next_event = 0;
  bit          affected [int];
  int          differing = 0;
  int          offset;
  int          earliest = -1;
  logic [15:0] paddings[$];
  logic [15:0] padding[$];
  logic [31:0] values[$];
  load_vectors();
  events = number_of_events();
  enable_stream();
  wait_status(15, 1'b0, "core out of reset and pages cleared");
  send_round(next_event);
  wait_record(next_event);
  next_event++;
  set_fill(50);

  // links
  for (int q = 0; q < 4; q++) begin
    bit done = 0;
    paddings = '{16'h3003, 16'h4002, 16'h2200, ID, 16'h1005 + 16'(256 * ((q + 1) % 4))};
    for (int attempt = 0; attempt < paddings.size() && !done && next_event < events; attempt++) begin
      realtime deadline;
      send_round(next_event);
      affected[next_event] = 1;
      deadline = $realtime + 100000.0;
      while (!(front_in_frame[q] && front_frame_number[q] == next_event) &&
             $realtime < deadline)
        #20;
      #500;

      // the planted fault lets the frame end before the reset
      if (plant == "idle")
        while (front_in_frame[q] && $realtime < deadline + 1000000.0)
          #20;
      padding = '{paddings[attempt]};
      reset_sweep(3 + q, q, 16'h1005 + 16'(256 * q), padding,
                  $sformatf("link %0d reset in traffic, padding %p", q, padding), offset);
      $display("link %0d reset in traffic: front end inside a frame %0d, first read %0d cycles after the release", q,
               link_reset_in_frame[q], offset);
      done = offset == 0 && link_reset_in_frame[q];
      wait_status(2 + q, 1'b1, $sformatf("link %0d up again", q));
      wait_events_sent("link reset");
      next_event++;
    end
    check(done, $sformatf("link %0d reset inside a frame with a read in the first cycle after the release", q));
  end

  // control
  for (int k = 0; k < 12 && next_event < events; k++) begin
    int          sequence_number = next_sequence++;
    int          first_access = -1;
    int          start_before = access_start.size();
    int          seen = 0;
    logic [31:0] value = 32'd30_000 + 32'(k);
    realtime     deadline;
    send_round(next_event);
    next_event++;
    #2000;
    force dut.reset_ctrl = 1'b1;
    accesses = '{{16'h8000, FRAGMENT_TIMEOUT}, value, {16'h0, FRAGMENT_TIMEOUT}, 32'h0};
    send_command(session, sequence_number, accesses);
    deadline = $realtime + 100000.0;
    while (rgmii_rx_ctl !== 1'b1 && $realtime < deadline)
      #1;
    #(520.0 + 20.0 * k);
    release dut.reset_ctrl;
    #40000;
    for (int r = replies_used; r < reply_first.size(); r++)
      if (reply_words[reply_first[r] + 1] == {session, 16'(sequence_number)})
        seen++;
    for (int i = start_before; i < access_start.size(); i++)
      if (access_start[i] >= ctrl_release_cycle && first_access < 0)
        first_access = access_start[i] - ctrl_release_cycle;
    if (first_access >= 0 && (earliest < 0 || first_access < earliest))
      earliest = first_access;
    $display("control release %0.0f ns after the command frame started: %0d replies, first access %0d cycles after it",
             520.0 + 20.0 * k, seen, first_access);
    check(seen <= 1, $sformatf("control attempt %0d: %0d replies to one command", k, seen));
    if (seen == 0) begin
      command(session, sequence_number, accesses, reply);
      check(reply >= 0 && ((reply_word(reply, 2) >> 8) & 32'hFF) <= 1 && read_register(reply, 1) == value,
            $sformatf("control attempt %0d: retry answered with the written value", k));
    end
    read_registers('{FRAGMENT_TIMEOUT, BOOT_COUNT}, values, "timeout after the control reset");
    check(values[0] == value && values[1] == 32'(k + 2),
          $sformatf("control attempt %0d: FRAGMENT_TIMEOUT %0d, boot counter %0d", k, values[0], values[1]));
    write_register(STREAM_CONTROL, 32'h1, "stream on again");
    wait_record(next_event - 1);
  end
  $display("earliest access after a control release: %0d cycles", earliest);
  check(earliest >= 0, "an access after a control release");

  set_fill(5);
  for (; next_event < events; next_event++) begin
    send_round(next_event);
    wait_record(next_event);
  end
  wait_events_sent("traffic resets");
  final_checks();

  // records by event number
  for (int e = 0; e < events; e++) begin
    int copies = 0;
    foreach (host.record_number[r])
      if (host.record_number[r] == e) begin
        copies++;
        if (!affected.exists(e))
          foreach (expect_record_number[j])
            if (expect_record_number[j] == e && !same_record(r, j, 1))
              differing++;
      end
    check(copies == 1 || (affected.exists(e) && copies == 0), $sformatf("%0d records of event %0d", copies, e));
  end
  check(differing == 0, $sformatf("%0d records of events outside the link resets differ from the model", differing));
  $display("%0d events in flight at a link reset left out of the comparison", affected.num());
endtask

// Core reset alone while every quadrant votes an event, once for each event that the scenario
// names, with reads of the core swept across each release. The padding reads of 12 and 11 cycles
// end within a cycle of the release, whose phase against clk_ctrl moves from reset to reset with
// the core clock, so one read must start in the first cycle after one of the releases. Every
// record and datagram equals the model's, in which every pipeline drops the named events.
task automatic test_core_traffic_reset();
  realtime     deadline;
  logic [31:0] values[$];
  logic [15:0] padding[$];
  int          events;
  int          reset_events[$];
  int          offset;
  int          hits = 0;
  bit          voting;
  load_vectors();
  events = number_of_events();
  foreach (scenario_kind[i])
    if (scenario_kind[i] == "vote_reset")
      reset_events.push_back(scenario_first[i]);
  check(reset_events.size() == 10, $sformatf("scenario names %0d reset events, 10 expected", reset_events.size()));
  enable_stream();

  for (int e = 0, attempt = 0; e < events; e++) begin
    if (attempt < reset_events.size() && e == reset_events[attempt]) begin
      set_fill(50);
      send_round(e);
      deadline = $realtime + 1000.0 * timeout_us;
      do begin
        #100;
        voting = 1;
        for (int q = 0; q < 4; q++)
          if (vote_clusters[q] < 16 || vote_header[q] != e)
            voting = 0;
      end while (!voting && $realtime < deadline);
      check(voting, $sformatf("every quadrant votes event %0d", e));
      reset_seen = 0;
      reset_armed = 1;
      padding = '{attempt % 2 == 0 ? 16'h3003 : 16'h4002};

      // the planted fault pads with a read of 15 cycles, which ends after the release
      if (plant == "long")
        padding = '{16'h1005};
      reset_sweep(0, 4, 16'h2200, padding, $sformatf("core reset in traffic at event %0d, padding %p", e, padding),
                  offset);
      if (offset == 0)
        hits++;
      check(reset_seen && reset_merge_open === 1'b0, $sformatf("core reset at event %0d with no record open", e));
      if (reset_seen)
        for (int q = 0; q < 4; q++)
          check(reset_header[q] == e && reset_clusters[q] > 0,
                $sformatf("quadrant %0d in mid-vote of event %0d at the reset (header %0d, %0d clusters)", q, e,
                          reset_header[q], reset_clusters[q]));
      wait_core_ready();
      wait_events_sent("core reset in traffic");
      set_fill(5);
      #20000;
      attempt++;
    end else begin
      send_round(e);
      wait_record(e);
    end
  end
  check(hits > 0, $sformatf("a read started in the first cycle after %0d of %0d core releases", hits,
                            reset_events.size()));
  wait_events_sent("core reset in traffic");
  final_checks();
  compare_datagrams(0, 0);
  compare_records(0, 0);
  read_registers('{ABORTED_RECORDS, LATE_FRAGMENTS, MISSING_FRAGMENTS}, values, "counters");
  check(values[0] == 0 && values[1] == 0 && values[2] == 4 * reset_events.size(),
        $sformatf("aborted records %0d, late fragments %0d, missing fragments %0d, expected 0, 0 and %0d",
                  values[0], values[1], values[2], 4 * reset_events.size()));
endtask

task automatic run_fault_test(output bit found);
  found = 1;
  case (test_name)
    "pll_core_loss": test_pll_core_loss();
    "pll_mem_loss": test_pll_mem_loss();
    "busy_time": test_busy_time();
    "busy_held": test_busy_held();
    "traffic_resets": test_traffic_resets();
    "core_traffic_reset": test_core_traffic_reset();
    default: found = 0;
  endcase
endtask
