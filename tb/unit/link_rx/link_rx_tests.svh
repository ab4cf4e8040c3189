localparam logic [5:0] CUT_MASK = 6'b110111;

task automatic test_drift_frames();
  tx.wander_ppm = 100.0;
  tx.wander_period = 40000.0;
  send_events(40, 0, 40);
  wait_started(20);
  tx.ppm_offset = -250.0;
  wait_idle();
  settle();
  expect_events(0, 39);
  compare_all();
  check_counters(0, 0, 0, 0, 0);
endtask

task automatic test_idle_fill();
  int gaps [0:4];
  gaps = '{8, 40, 9, 150, 12};
  tx.fill_percent = 50;
  for (int b = 0; b < 5; b++) begin
    tx.event_gap = gaps[b];
    send_events(6, 0, 30);
    wait_idle();
  end
  settle();
  expect_events(0, 29);
  compare_all();
  check_counters(0, 0, 0, 0, 0);
endtask

task automatic test_skew_within();
  send_events(20, 0, 40);
  wait_idle();
  settle();
  expect_events(0, 19);
  compare_all();
  check_counters(0, 0, 0, 0, 0);
endtask

// every start fails to deskew, and the gap lets the link relock before the next start
task automatic test_skew_beyond();
  tx.event_gap = 200;
  send_events(6, 10, 10);
  wait_idle();
  settle();
  for (int e = 0; e < 6; e++) begin
    expect_marker(6'h08, 6'h3F);
    expect_relock();
  end
  compare_all();
  check_counters(0, 0, 0, 6, -1);
endtask

task automatic test_event_sizes();
  int index;
  send_event(0, 0, index);
  send_event(1, 0, index);
  send_event(1024, 0, index);
  send_event(1025, 0, index);
  send_event(3, 0, index);
  wait_idle();
  settle();
  expect_events(0, 4);
  compare_all();
  check_counters(0, 0, 0, 0, 1);
endtask

task automatic test_crc_error();
  int index;
  for (int e = 0; e < 8; e++)
    send_event(5 + 3 * e, e == 2 || e == 5 ? tx.OPTION_BAD_CRC : 0, index);
  wait_idle();
  settle();
  expect_events(0, 7);
  compare_all();
  check_counters(0, 0, 2, 0, 0);
endtask

task automatic test_count_mismatch();
  int index;
  for (int e = 0; e < 8; e++)
    send_event(4 + 2 * e, e == 1 || e == 6 ? tx.OPTION_COUNT_PLUS_ONE :
                          e == 4 ? tx.OPTION_COUNT_PLUS_ONE | tx.OPTION_BAD_CRC : 0, index);
  wait_idle();
  settle();
  expect_events(0, 7);
  compare_all();
  check_counters(0, 0, 1, 0, 0);
endtask

task automatic test_missing_header();
  int index;
  for (int e = 0; e < 8; e++)
    send_event(6 + e, e == 2 || e == 5 ? tx.OPTION_NO_START : 0, index);
  wait_idle();
  settle();
  expect_events(0, 7);
  compare_all();
  check_counters(0, 0, 0, 0, 0);
endtask

// a header of another quadrant is not written, and its frame's clusters are dropped
task automatic test_wrong_quadrant();
  int clusters;
  check(TX_QUADRANT != QUADRANT, "this run needs a front end on another quadrant (TX_QUADRANT)");
  send_events(5, 0, 20);
  wait_idle();
  settle();
  compare_all();
  clusters = 0;
  for (int e = 0; e < 5; e++)
    clusters += sent_count[e];
  check_counters(0, 0, 0, 0, clusters);
endtask

task automatic test_code_errors_below_limit();
  int index;
  int lane0;
  int sizes [0:7];
  sizes = '{20, 40, 20, 100, 20, 40, 20, 20};
  tx.event_gap = 200;
  for (int e = 0; e < 8; e++)
    send_event(sizes[e], 0, index);

  // three within 256 characters
  wait_started(1);
  corrupt_characters(1, 0, 8, 32, 3);

  // three, then three more after the window has closed
  wait_started(3);
  corrupt_characters(3, 1, 0, 8, 3);
  corrupt_characters(3, 1, 300, 8, 3);

  // three on each lane
  wait_started(5);
  corrupt_characters(5, 0, 4, 30, 3);
  corrupt_characters(5, 1, 6, 30, 3);

  // one invalid code group while idle; the decoder may add a disparity error after it
  wait_sent(7);
  #100;
  tx.inject_code_error(0);

  wait_idle();
  settle();
  expect_events(0, 7);
  compare_all();
  lane0 = counter_delta(code_error_count[0], base_code_errors[0]);
  check(lane0 == 7 || lane0 == 8, $sformatf("lane 0 code errors counted %0d, expected 7 or 8", lane0));
  check_counters(-1, 9, -1, 0, 0);

  // three invalid characters after the last frame must not count as link activity
  repeat (3)
    tx.inject_code_error(1);
  #2000;
  check(!link_active, "link activity after code errors between frames");
endtask

task automatic test_loss_lane_mid_frame();
  int index;
  int sizes [0:4];
  sizes = '{20, 20, 60, 20, 20};
  tx.event_gap = 200;
  for (int e = 0; e < 5; e++)
    send_event(sizes[e], 0, index);
  wait_started(2);
  corrupt_characters(2, 1, 40, 8, 4);
  wait_idle();
  settle();
  expect_events(0, 1);
  expect_event_cut(2, 6'b000110, CUT_MASK);
  expect_marker(6'h04, 6'h3F);
  expect_relock();
  expect_events(3, 4);
  compare_all();
  check_counters(0, 4, -1, 1, -1);
endtask

task automatic test_loss_clock_mid_frame();
  int index;
  int stop_index;
  real stop_time;
  real marker_time;
  int sizes [0:4];
  sizes = '{20, 20, 200, 20, 20};
  tx.event_gap = 40;
  tx.resume_idles = 200;
  for (int e = 0; e < 5; e++)
    send_event(sizes[e], 0, index);
  wait_started(2);
  #(1000 + clock_stop_delay);
  stop_index = rx_word.size();
  stop_time = $realtime;
  tx.stop_clock();
  #6000;

  // the read side must close the frame while the clock is still stopped
  marker_time = -1.0;
  for (int i = stop_index; i < rx_word.size(); i++)
    if (rx_tag(i) == TAG_MARKER && marker_time < 0.0)
      marker_time = rx_time[i];
  check(marker_time >= 0.0, "no link-down marker within 6 us of the clock stop");
  if (marker_time >= 0.0)
    $display("marker %0.0f ns after the clock stop", marker_time - stop_time);

  tx.resume_clock();
  $display("clock stopped at %0.0f ns, resumed at %0.0f ns", stop_time, $realtime);
  wait_idle();
  settle();
  expect_events(0, 1);
  expect_event_cut(2, 6'b000100, CUT_MASK);
  expect_marker(6'h21, 6'h3F);
  expect_relock();
  expect_events(3, 4);
  compare_all();
  check_counters(0, 0, -1, 1, -1);
endtask

task automatic test_loss_after_trailer_lane();
  int index;
  int lane0;
  tx.event_gap = 200;
  for (int e = 0; e < 4; e++)
    send_event(20 + 10 * e, 0, index);

  // the characters right after K29.7 are invalid
  wait_sent(2);
  repeat (6)
    tx.inject_code_error(0);
  wait_idle();
  settle();
  expect_events(0, 1);
  expect_marker(6'h02, 6'h3F);
  expect_relock();
  expect_events(2, 3);
  compare_all();
  lane0 = counter_delta(code_error_count[0], base_code_errors[0]);
  check(lane0 >= 4 && lane0 <= 12, $sformatf("lane 0 code errors counted %0d, expected 4 to 12", lane0));
  check_counters(-1, 0, 0, 1, 0);
endtask

// eight character times after K29.7 leave the receiver 20 link-clock cycles to write the trailer
task automatic test_loss_after_trailer_clock();
  int index;
  tx.event_gap = 200;
  tx.resume_idles = 200;
  for (int e = 0; e < 4; e++)
    send_event(20 + 10 * e, 0, index);
  wait_sent(2);
  #200;
  tx.stop_clock();
  $display("clock stopped at %0.0f ns", $realtime);
  #5000;
  tx.resume_clock();
  wait_idle();
  settle();
  expect_events(0, 1);
  expect_marker(6'h21, 6'h3F);
  expect_relock();
  expect_events(2, 3);
  compare_all();
  check_counters(0, 0, 0, 1, 0);
endtask

task automatic test_core_reset();
  int total;
  int reset_index;
  int last_before;
  int first_after;
  int first_accepted;
  int lower;
  int upper;
  int delta;
  bit first_cycle_valid;
  real reset_time;
  real ready_time;
  total = 40;
  send_events(total, 20, 40);
  wait_started(12);
  #600;

  @(posedge clk_core);
  reset_time = $realtime;
  reset_index = rx_word.size();
  reset_core <= 1'b1;
  core_ready <= 1'b0;
  repeat (40) @(posedge clk_core);
  reset_core <= 1'b0;

  // word read in the first cycle after the reset
  @(posedge clk_core);
  first_cycle_valid = word_valid;
  check(!first_cycle_valid && word_ready, "word offered in the first cycle after the core reset");
  check(rx_word.size() == reset_index, $sformatf("%0d words read during the core reset",
                                                 rx_word.size() - reset_index));

  // page clear
  repeat (PAGE_CLEAR_CYCLES) @(posedge clk_core);
  core_ready <= 1'b1;
  ready_time = $realtime;
  wait_idle();
  settle();

  check(valid_in_reset == 0, $sformatf("word valid in %0d cycles of the core reset", valid_in_reset));
  check(level_in_reset == 0, $sformatf("FIFO level not zero in %0d cycles of the core reset", level_in_reset));

  // before the reset, a prefix of the expected stream
  last_before = -1;
  for (int i = 0; i < reset_index; i++)
    if (rx_tag(i) == TAG_HEADER)
      last_before = event_by_number(rx_body(i) & 64'hFFFF_FFFF);
  check(last_before >= 0, "no event delivered before the core reset");
  if (last_before >= 0) begin
    expect_events(0, last_before);
    compare_range(0, reset_index, 1);
  end

  // after the reset, whole events from a header on
  first_after = -1;
  if (rx_word.size() > reset_index && rx_tag(reset_index) == TAG_HEADER)
    first_after = event_by_number(rx_body(reset_index) & 64'hFFFF_FFFF);
  check(first_after > last_before, $sformatf("first word after the core reset is %s",
                                             rx_text(reset_index)));
  if (first_after > last_before) begin
    expect_events(first_after, total - 1);
    compare_range(reset_index, rx_word.size(), 0);
  end

  // events that start once the core accepts again are delivered
  first_accepted = total;
  for (int e = total - 1; e >= 0; e--)
    if (sent_start[e] > ready_time + 1000.0)
      first_accepted = e;
  check(first_after >= 0 && first_after <= first_accepted,
        $sformatf("first event after the reset is %0d, event %0d started 1 us after the core accepted",
                  first_after, first_accepted));

  // frames started during the reset are counted whole, the frame cut by it perhaps in part
  lower = 0;
  upper = 0;
  if (last_before >= 0 && first_after > last_before)
    for (int e = last_before; e < first_after; e++) begin
      if (e > last_before && sent_start[e] > reset_time)
        lower += sent_count[e];
      upper += sent_count[e];
    end
  delta = counter_delta(discard_count, base_discards);
  check(delta >= lower && delta <= upper && upper > 0,
        $sformatf("dropped clusters counted %0d, expected %0d to %0d", delta, lower, upper));
  check_counters(0, 0, 0, 0, -1);
endtask

// lane 0 is fed invalid characters, so the link is down when the core leaves reset
task automatic test_core_reset_link_down();
  int index;
  tx.event_gap = 40;
  send_event(20, 0, index);
  wait_idle();
  settle();
  repeat (1600)
    tx.inject_code_error(0);
  #3000;
  check(!link_up, "link still up with lane 0 fed invalid characters");

  @(posedge clk_core);
  reset_core <= 1'b1;
  core_ready <= 1'b0;
  repeat (40) @(posedge clk_core);
  reset_core <= 1'b0;
  repeat (PAGE_CLEAR_CYCLES) @(posedge clk_core);
  core_ready <= 1'b1;

  while (tx.pending_code_errors[0] > 0)
    #100;
  wait (link_up);
  #1000;
  send_event(20, 0, index);
  send_event(30, 0, index);
  wait_idle();
  settle();
  expect_event_whole(0);
  expect_marker(6'h02, 6'h3F);
  expect_marker(6'h10, 6'h10);
  expect_relock();
  expect_events(1, 2);
  compare_all();
  check_counters(-1, 0, 0, 1, 0);
endtask

task automatic test_link_reset();
  tx.event_gap = 100;
  send_events(12, 30, 30);
  wait_started(5);
  #1000;
  pulse_link_reset(16);
  wait_idle();
  settle();
  expect_events(0, 4);
  expect_event_cut(5, 6'b000100, CUT_MASK);
  expect_marker(6'h01, 6'h3F);
  expect_relock();
  expect_events(6, 11);
  compare_all();
  check_counters(0, 0, -1, 1, -1);
endtask

// words written by the receiver, once the front end holds and the level has crossed over
task automatic check_level(input string when);
  int written;
  check(!tx.in_frame, {"front end still inside a frame ", when});
  written = 0;
  for (int e = 0; e < tx.events_sent; e++)
    written += written_count(e) + 2;
  check(fifo_level == written - rx_word.size(),
        $sformatf("FIFO level %0d %s, %0d words written and %0d read", fifo_level, when, written,
                  rx_word.size()));
endtask

task automatic test_core_stall_busy();
  busy_from_level = 1;
  busy_level = 256;
  send_events(40, 0, 60);
  word_ready <= 1'b0;
  #50000;
  check_level("after the first stall");
  word_ready <= 1'b1;
  #5000;
  word_ready <= 1'b0;
  #50000;
  check_level("after the second stall");
  word_ready <= 1'b1;
  wait_idle();
  settle();
  expect_events(0, 39);
  compare_all();
  check(level_max >= busy_level && level_max <= 512,
        $sformatf("largest FIFO level %0d, expected %0d to 512", level_max, busy_level));
  check(tx.busy_holds >= 2, $sformatf("front end held %0d times by busy", tx.busy_holds));
  check_counters(0, 0, 0, 0, 0);
endtask

// no busy: the FIFO fills, clusters are dropped and flagged, and the trailers still fit
task automatic test_core_stall_overflow();
  int total;
  int r;
  int s;
  int k;
  int dropped;
  int delta;
  bit ok;
  string note;
  logic [71:0] trailer;
  total = 30;
  send_events(total, 20, 40);
  word_ready <= 1'b0;
  #80000;
  word_ready <= 1'b1;
  wait_idle();
  settle();

  r = 0;
  dropped = 0;
  for (int e = 0; e < total; e++) begin
    if (r < rx_word.size() && rx_word[r] == header_word(e)) begin
      ok = 1;
      note = "";
      r++;
      s = 0;
      k = 0;
      while (r < rx_word.size() && rx_tag(r) == TAG_CLUSTER) begin
        while (s < sent_count[e] && rx_body(r) != sent_clusters[sent_first[e] + s])
          s++;
        if (s >= sent_count[e] && ok) begin
          ok = 0;
          note = $sformatf(": cluster %0d (%s) not among those sent, in order", k, word_text(rx_word[r]));
        end
        s++;
        k++;
        r++;
      end
      dropped += sent_count[e] - k;
      if (r < rx_word.size()) begin
        trailer = rx_word[r];
        if (ok && !(trailer[71:70] == TAG_TRAILER && trailer[63:48] == 16'(k) &&
                    trailer[47:32] == sent_front_flags[e] && trailer[15:0] == 16'(sent_count[e] - k) &&
                    trailer[31:16] == (k < sent_count[e] ? 16'h0040 : 16'h0000) &&
                    trailer[69:64] == trailer[21:16])) begin
          ok = 0;
          note = $sformatf(": %0d of %0d clusters written, trailer %s", k, sent_count[e], word_text(trailer));
        end
        r++;
      end else begin
        ok = 0;
        note = ": no trailer";
      end
      check(ok, {$sformatf("event %0d after the overflow", sent_number[e]), note});
    end else begin
      dropped += sent_count[e];
      if (r < rx_word.size())
        check(rx_tag(r) == TAG_HEADER,
              $sformatf("event %0d not written, but the next word is %s", sent_number[e], word_text(rx_word[r])));
    end
  end
  check(r == rx_word.size(), $sformatf("%0d words left over", rx_word.size() - r));
  check(level_max <= 512, $sformatf("largest FIFO level %0d", level_max));
  delta = counter_delta(discard_count, base_discards);
  check(delta == dropped, $sformatf("dropped clusters counted %0d, %0d not written", delta, dropped));
  check(dropped > 0, "nothing was dropped, so the overflow was not reached");
endtask

task automatic test_counter_ports();
  int index;
  send_event(4, tx.OPTION_BAD_CRC, index);
  send_event(4, 0, index);
  wait_idle();
  settle();
  expect_events(0, 1);
  compare_all();
  check_counters(0, 0, 1, 0, 0);
  check($bits(code_error_count[0]) == 32, $sformatf("code error counters are %0d bits wide, not 32",
                                                    $bits(code_error_count[0])));
  check($bits(crc_error_count) == 32, $sformatf("CRC error counter is %0d bits wide, not 32", $bits(crc_error_count)));
  check($bits(relock_count) == 32, $sformatf("relock counter is %0d bits wide, not 32", $bits(relock_count)));
  check($bits(discard_count) == 32, $sformatf("dropped-cluster counter is %0d bits wide, not 32",
                                              $bits(discard_count)));
endtask

// The clock stops between frames and comes back with another phase. The link relocks on its own and
// writes the relock marker before the first frame. link_active must be low while the clock is away.
task automatic test_relock_clock_phase();
  int index;
  tx.event_gap = 40;
  tx.resume_idles = 200;
  tx.resume_delay = 1.3;
  for (int e = 0; e < 6; e++)
    send_event(20 + 5 * e, 0, index);
  wait_sent(2);
  #200;
  check(active_cycles > 0, "link activity seen while frames arrive");
  tx.stop_clock();
  #5000;
  check(!link_up, "link still up 5 us after the clock stopped");
  check(!link_active, "link activity with the clock stopped and the frame closed");
  tx.resume_clock();
  wait_idle();
  settle();
  check(!link_active, "link activity while idle with the FIFO empty");
  expect_events(0, 1);
  expect_marker(6'h21, 6'h3F);
  expect_relock();
  expect_events(2, 5);
  compare_all();
  check_counters(0, 0, 0, 1, 0);
endtask

// The clock stops again after the relock marker and before any frame. The read side must insert a
// new link-down marker, because the last word it passed was a relock marker.
task automatic test_relock_twice();
  int index;
  tx.event_gap = 200;
  tx.resume_idles = 200;
  for (int e = 0; e < 4; e++)
    send_event(20 + 10 * e, 0, index);
  wait_sent(2);
  #200;
  tx.stop_clock();
  #5000;
  tx.resume_clock();
  wait (link_up);
  #600;
  tx.stop_clock();
  #5000;
  tx.resume_clock();
  wait_idle();
  settle();
  expect_events(0, 1);
  expect_marker(6'h21, 6'h3F);
  expect_relock();
  expect_marker(6'h21, 6'h3F);
  expect_relock();
  expect_events(2, 3);
  compare_all();
  check_counters(0, 0, 0, 2, 0);
endtask

// The core stalls until the FIFO is full, and lane 1 is corrupted so that the link is lost and
// relocks. The relock marker must wait for room, and no frame may be taken before it.
task automatic test_relock_marker_room();
  int total;
  int downs;
  int relocks;
  int after;
  int r;
  int e;
  int level_before;
  bit ok;
  total = 60;
  tx.event_gap = 8;
  send_events(total, 20, 20);
  word_ready <= 1'b0;
  wait_sent(30);
  tx.corrupt_lane(1, 1);
  #2000;
  tx.corrupt_lane(1, 0);
  wait (link_up);
  #20000;
  level_before = fifo_level;
  check(level_before >= 510, $sformatf("FIFO level %0d when the core resumes, a full FIFO expected", level_before));
  word_ready <= 1'b1;
  wait_idle();
  settle();

  // one link-down marker, the relock marker right behind it
  downs = 0;
  relocks = 0;
  after = -1;
  for (int i = 0; i < rx_word.size(); i++)
    if (rx_tag(i) == TAG_MARKER) begin
      if (rx_body(i) == 64'h40) begin
        relocks++;
        if (after < 0)
          after = i + 1;
        check(i > 0 && rx_tag(i - 1) == TAG_MARKER && rx_body(i - 1) != 64'h40,
              $sformatf("relock marker at word %0d follows %s", i, rx_text(i - 1)));
      end else begin
        downs++;
        check(rx_body(i) == 64'h04, $sformatf("link-down marker %s, lane 1 cause expected", rx_text(i)));
      end
    end
  check(downs == 1 && relocks == 1, $sformatf("%0d link-down and %0d relock markers, 1 and 1 expected", downs,
                                              relocks));

  // whole events behind the relock marker, in order, up to the last one sent
  if (after > 0) begin
    ok = 1;
    r = after;
    e = -1;
    if (r < rx_word.size() && rx_tag(r) == TAG_HEADER)
      e = event_by_number(rx_body(r) & 64'hFFFF_FFFF);
    check(e > 30, $sformatf("first word after the relock marker is %s", rx_text(r)));
    if (e > 30) begin
      expect_events(e, total - 1);
      compare_range(after, rx_word.size(), 0);
    end
  end
  check_counters(0, -1, 0, 1, -1);
endtask

// The frame carries fill, lane 1 is lost inside it and the lanes relock on that fill before the
// frame ends. The rest of the frame has no start, so it must be dropped and counted, and must never
// reach the FIFO as a frame of its own.
task automatic test_loss_fill_mid_frame();
  int index;
  int sizes [0:4];
  int after;
  int delta;
  sizes = '{20, 20, 300, 20, 20};
  tx.event_gap = 200;
  tx.fill_percent = 50;
  for (int e = 0; e < 5; e++)
    send_event(sizes[e], 0, index);
  wait_started(2);
  corrupt_characters(2, 1, 40, 8, 4);
  wait_sent(3);
  after = relock_words.size() > 0 ? tx.words_sent - relock_words[0] : 0;
  wait_idle();
  settle();
  check(relock_in_frame.size() == 1 && relock_in_frame[0] && after > 100,
        $sformatf("%0d relocks, the first %0d words before the end of frame 2", relock_in_frame.size(), after));
  expect_events(0, 1);
  expect_event_cut(2, 6'b000110, CUT_MASK);
  expect_marker(6'h04, 6'h3F);
  expect_relock();
  expect_events(3, 4);
  compare_all();

  // every word after the relock but the trailer, give or take the relock marker's delay and the
  // word still on its way through the receiver at the relock
  delta = counter_delta(discard_count, base_discards);
  check(delta >= after - 3 && delta <= after + 1,
        $sformatf("dropped clusters counted %0d, %0d words sent after the relock", delta, after));
  check_counters(0, 4, -1, 1, -1);
endtask

// a header whose version is not 1 is not written, and its frame's clusters are dropped
task automatic test_header_version();
  int index;
  int clusters;
  clusters = 0;
  for (int e = 0; e < 8; e++) begin
    send_event(6 + e, e == 2 || e == 5 ? tx.OPTION_BAD_VERSION : 0, index);
    if (e == 2 || e == 5)
      clusters += 6 + e;
  end
  wait_idle();
  settle();
  expect_events(0, 1);
  expect_events(3, 4);
  expect_events(6, 7);
  compare_all();
  check_counters(0, 0, 0, 0, clusters);
endtask

// The front end stops after the header and 500 clusters of a 600-cluster event and sends K28.5 only.
// The receiver must close the frame with a trailer after 64 word times and stop reporting activity,
// with the link still up. The front end then either drops the frame or resumes it.
task automatic test_front_end_stall(input bit resume);
  int index;
  int sizes [0:4];
  int first_word;
  int kept;
  int delta;
  logic [71:0] trailer;
  sizes = '{20, 20, 600, 20, 20};
  tx.event_gap = 40;
  for (int e = 0; e < 5; e++)
    send_event(sizes[e], 0, index);
  wait_sent(2);
  first_word = tx.words_sent;
  wait (tx.words_sent >= first_word + 501);
  tx.stall_frame = 1;
  #4000;
  check(link_active, "no link activity 4 us into the stall, the frame is still open");
  #6000;
  check(!link_active, "link activity 10 us into the stall");
  check(link_up, "link down during the stall");
  if (!resume)
    tx.abandon_frame();
  tx.stall_frame = 0;
  wait_idle();
  settle();
  // the cluster held when the front end stopped is counted as not written
  expect_events(0, 1);
  expect_event_cut_dropped(2, 6'b000100, CUT_MASK, 1);
  expect_events(3, 4);
  compare_all();

  // the clusters after the last one written are dropped, the held one included
  kept = -1;
  for (int i = 0; i < rx_word.size(); i++)
    if (rx_tag(i) == TAG_TRAILER && kept < 0) begin
      trailer = rx_word[i];
      if (trailer[18])
        kept = trailer[63:48];
    end
  check(kept >= 498 && kept <= 500, $sformatf("%0d clusters written before the stall, 498 to 500 expected", kept));
  delta = counter_delta(discard_count, base_discards);
  if (resume)
    check(delta == 600 - kept, $sformatf("dropped clusters counted %0d, %0d not written", delta, 600 - kept));
  else
    check(delta == 1, $sformatf("dropped clusters counted %0d, the held cluster expected", delta));
  check_counters(0, 0, -1, 0, -1);
endtask

// The link reset is raised at steps of 10 ns after the framer sees a start, so the loss lands between
// K27.7 and the header write. A trailer may follow only a header or a cluster, with the link-down
// marker behind it.
task automatic test_loss_after_start();
  int index;
  int events;
  int r;
  bit open;
  bit ok;
  string note;
  events = 18;
  tx.event_gap = 200;
  for (int e = 0; e < events; e++)
    send_event(20, 0, index);
  for (int e = 1; e < events - 1; e++) begin
    wait_started(e);
    do
      @(posedge clk_link);
    while (!(dut.fabric.pair_valid && dut.fabric.pair_start));
    #(10 * (e - 1) + 3);
    link_reset_register = 1'b1;
    #50;
    link_reset_register = 1'b0;
    wait_sent(e + 1);
  end
  wait_idle();
  settle();

  open = 0;
  ok = 1;
  note = "";
  for (r = 0; r < rx_word.size() && ok; r++) begin
    case (rx_tag(r))
      TAG_HEADER: begin
        ok = !open;
        open = 1;
      end
      TAG_CLUSTER:
        ok = open;
      TAG_TRAILER: begin
        ok = open;
        open = 0;
      end
      default:
        ok = !open;
    endcase
    if (!ok)
      note = $sformatf(": word %0d is %s after %s", r, rx_text(r), rx_text(r - 1));
  end
  check(ok, {"frame order", note});
  check(rx_word.size() > 0 && rx_word[0] == header_word(0) && rx_tag(rx_word.size() - 1) == TAG_TRAILER,
        "first and last event not written");
  check_counters(0, 0, 0, events - 2, -1);
endtask
