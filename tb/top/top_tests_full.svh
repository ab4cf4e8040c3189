// trigger times of the vector writer in ns, and the span that the model's rate is taken over
logic [31:0] trigger_number [$];
longint      trigger_time [$];
longint      trigger_span = 0;

task automatic load_triggers(input string path);
  int     file;
  int     number;
  longint time_ns;
  file = $fopen(path, "r");
  if (file == 0) begin
    check(0, $sformatf("cannot read %s", path));
    return;
  end
  while ($fscanf(file, "trigger %d %d\n", number, time_ns) == 2) begin
    trigger_number.push_back(number);
    trigger_time.push_back(time_ns);
  end
  if ($fscanf(file, "span %d\n", trigger_span) != 1 || !$feof(file))
    check(0, $sformatf("%s: unparsed line after %0d triggers", path, trigger_number.size()));
  $fclose(file);
endtask

// measurement window, from the first trigger to the end of the last event frame
bit      full_measure = 0;
realtime stream_on;
realtime full_start;
realtime full_end;

// bytes at the RGMII pins, sampled where the PHY samples them
longint  pin_bytes = 0;
int      pin_frames = 0;
logic    pin_enable_before = 1'b0;
realtime pin_last_byte;

always @(posedge phy.txc_delayed) begin
  if (full_measure && rgmii_tx_ctl === 1'b1) begin
    pin_bytes++;
    pin_last_byte = $realtime;
    if (pin_enable_before !== 1'b1)
      pin_frames++;
  end
  pin_enable_before = rgmii_tx_ctl;
end

// peak ring fill in words (ring writer, clk_mem)
longint ring_peak = 0;

always @(posedge dut.clk_mem)
  if (full_measure && longint'(dut.writer.used) > ring_peak)
    ring_peak = dut.writer.used;

// peak hit-list fill in clusters, write pointer less tail pointer (clk_core)
int hits_peak [4];

for (genvar q = 0; q < 4; q++) begin : g_hits_probe
  logic [11:0] hits_used;

  initial hits_peak[q] = 0;

  assign hits_used = dut.core.g_quadrant[q].pipeline.hits.write_pointer -
                     dut.core.g_quadrant[q].pipeline.hits.tail_pointer;

  always @(posedge dut.clk_core)
    if (full_measure && int'(hits_used) > hits_peak[q])
      hits_peak[q] = hits_used;
end

// time with busy asserted at each busy pin, and the longest backlog of triggered events at a front end
realtime busy_time [4];
realtime busy_since [4];
int      busy_rises [4];
int      backlog_peak [4];

for (genvar q = 0; q < 4; q++) begin : g_busy_time
  initial begin
    busy_time[q] = 0.0;
    busy_rises[q] = 0;
    backlog_peak[q] = 0;
  end

  always @(link_busy_p[q])
    if (full_measure) begin
      if (link_busy_p[q] === 1'b1) begin
        busy_since[q] = $realtime;
        busy_rises[q]++;
      end else
        busy_time[q] += $realtime - busy_since[q];
    end
end

// busy stays asserted for a while after the stream is switched on, so the triggers wait for it
task automatic wait_busy_low();
  realtime deadline = $realtime + 1000.0 * timeout_us;
  while (link_busy_p !== 4'b0000 && $realtime < deadline)
    #1000;
  check(link_busy_p === 4'b0000, $sformatf("busy %b at every link before the first trigger", link_busy_p));
  $display("full: busy low at every link %0.1f us after the stream was switched on", ($realtime - stream_on) / 1000.0);
endtask

task automatic open_measurement();
  full_start = $realtime;
  full_measure = 1;
  for (int q = 0; q < 4; q++)
    if (link_busy_p[q] === 1'b1) begin
      busy_since[q] = $realtime;
      busy_rises[q]++;
    end
endtask

task automatic close_measurement();
  full_measure = 0;
  full_end = pin_last_byte;
  for (int q = 0; q < 4; q++)
    if (link_busy_p[q] === 1'b1)
      busy_time[q] += $realtime - busy_since[q];
endtask

// line bytes of one datagram: preamble, headers, FCS, padding to the minimum frame and the gap
function automatic longint line_bytes(input int payload);
  int frame = 14 + 20 + 8 + payload + 4;
  return 8 + (frame < 64 ? 64 : frame) + 12;
endfunction

// Every event goes to all four front ends at its trigger time. The front ends honour busy, so a
// triggered event can wait there behind the ones before it. Every datagram is compared with the
// model's, busy must never be asserted, and the bytes at the pins must be those of the model's
// datagrams.
task automatic test_full();
  logic [31:0] values[$];
  longint      model_bytes = 0;
  int          rate_limit = 0;
  int          events;
  int          compared = 0;
  int          differing = 0;
  real         pin_rate;
  real         model_rate;
  string       hits_text = "";
  string       busy_text = "";
  string       holds_text = "";
  int          datagrams_before;

  void'($value$plusargs("rate_limit=%d", rate_limit));
  load_vectors();
  load_triggers({vector_directory, "/triggers.txt"});
  events = trigger_number.size();
  check(events > 0 && trigger_span > 0, "trigger times present");
  for (int q = 0; q < 4; q++)
    check(model_number[q].size() == events, $sformatf("link %0d has %0d events for %0d triggers", q,
                                                      model_number[q].size(), events));
  for (int i = 0; i < events; i++)
    if (model_number[0][i] != trigger_number[i]) begin
      check(0, $sformatf("trigger %0d names event %0d, the vectors event %0d", i, trigger_number[i],
                         model_number[0][i]));
      break;
    end

  enable_stream();
  stream_on = $realtime;
  set_fill(0);
  wait_busy_low();
  datagrams_before = got_first.size();
  open_measurement();

  // triggers
  for (int i = 0; i < events && i < model_number[3].size(); i++) begin
    realtime due = full_start + trigger_time[i];
    if (due > $realtime)
      #(due - $realtime);
    for (int q = 0; q < 4; q++) begin
      send_event(q, i);
      if (events_handed[q] + send_number[q].size() - events_sent[q] > backlog_peak[q])
        backlog_peak[q] = events_handed[q] + send_number[q].size() - events_sent[q];
    end
  end

  wait_datagrams(expect_first.size(), "full");
  wait_events_sent("full");
  #20000;
  take_frames();
  close_measurement();
  final_checks();
  compare_datagrams(datagrams_before, 0);
  for (int i = 0; i + datagrams_before < got_first.size() && i < expect_first.size(); i++) begin
    compared++;
    if (!same_datagram(i + datagrams_before, i, 0))
      differing++;
  end
  compare_records(0, 0);
  read_registers('{16'h1004, 16'h1104, 16'h1204, 16'h1304}, values, "dropped clusters");
  foreach (values[q])
    check(values[q] == 0, $sformatf("link %0d dropped %0d clusters", q, values[q]));

  // rates, over the trigger span for the model and up to the last byte at the pins
  foreach (expect_length[j])
    model_bytes += line_bytes(expect_length[j]);
  pin_rate = 8.0e3 * (pin_bytes + 12 * pin_frames) / (full_end - full_start);
  model_rate = 8.0e3 * model_bytes / trigger_span;
  check(pin_bytes + 12 * pin_frames == model_bytes,
        $sformatf("%0d line bytes in %0d frames at the pins, %0d in the model's %0d datagrams",
                  pin_bytes + 12 * pin_frames, pin_frames, model_bytes, expect_length.size()));
  if (rate_limit > 0)
    check(pin_rate < rate_limit, $sformatf("%0.1f Mb/s at the pins, limit %0d", pin_rate, rate_limit));

  for (int q = 0; q < 4; q++) begin
    check(busy_rises[q] == 0, $sformatf("busy asserted at link %0d %0d times, %0.1f us in all", q, busy_rises[q],
                                        busy_time[q] / 1000.0));
    if (q > 0) begin
      hits_text = {hits_text, ","};
      busy_text = {busy_text, ","};
      holds_text = {holds_text, ","};
    end
    hits_text = {hits_text, $sformatf("%0d", hits_peak[q])};
    busy_text = {busy_text, $sformatf("%0.2f", 100.0 * busy_time[q] / (full_end - full_start))};
    holds_text = {holds_text, $sformatf("%0d", backlog_peak[q])};
  end

  $display("full: %0d events per link, %0.3f ms from the first trigger to the last byte, trigger span %0.3f ms",
           events, (full_end - full_start) / 1.0e6, trigger_span / 1.0e6);
  $display("full: pins %0d bytes in %0d frames, model %0d line bytes in %0d datagrams", pin_bytes, pin_frames,
           model_bytes, expect_length.size());
  $display("summary: variant %s events %0d simulated_ms %0.3f pins_mbps %0.1f model_mbps %0.1f ring_peak_words %0d hits_peak %s busy_percent %s busy_rises %0d,%0d,%0d,%0d backlog_peak %s datagrams %0d failed %0d",
           VARIANT, events, (full_end - full_start) / 1.0e6, pin_rate, model_rate, ring_peak, hits_text, busy_text,
           busy_rises[0], busy_rises[1], busy_rises[2], busy_rises[3], holds_text, compared, differing);
endtask
