`timescale 1ns/1ps

module test_variant_a;
  `include "test_tally.svh"

  localparam int REPEAT_EVENTS = 16;
  int wait_limit = 200000;
  longint cycle_limit = 40000000;

  `include "stage_common.svh"

  // configuration registers, changed while every stage is idle, except the pad and time windows
  // of the window_write keyword
  logic [5:0]  pad_window = 6'd40;
  logic [6:0]  time_window = 7'd96;
  logic [5:0]  pick_window = 6'd20;
  logic [13:0] time_trim = 14'd512;
  logic [13:0] time_trim_fine = 14'd64;
  logic        forward_unassigned = 1'b0;

  // ports of variant A only
  logic [3:0]        event_take;

  // agent state of variant A, per quadrant
  int     taken [4];

  // code-length repeat, per quadrant, from the fragments the stage sends
  bit     after_reset [4] = '{1, 1, 1, 1};
  int     last_generation [4] = '{-1, -1, -1, -1};
  int     since_lengths [4];

  // events the hit list holds, oldest first, the taken ones before the one it offers
  int     slot_first [4][$];
  int     slot_passes [4][$];
  int     slot_position [4][$];
  longint slot_offered [4][$];

  // stage time of every event that is not a marker, from its offer to its done, and the interval
  // between the dones of consecutive events
  longint stage_cycles = 0;
  longint stage_longest = 0;
  int     stage_events = 0;
  longint last_done [4] = '{-1, -1, -1, -1};
  longint interval_cycles = 0;
  longint interval_longest = 0;
  int     intervals = 0;

  // passes of the coder's event, to place a window write between the assignment and forwarding
  // passes and to check afterwards that it landed there
  int          coder_passes [4];
  bit          first_raw [4];
  longint      assignment_end [4] = '{-1, -1, -1, -1};
  longint      forwarding_start [4] = '{-1, -1, -1, -1};
  logic [31:0] coder_number [4];
  bit          write_pending [4];
  longint      write_cycle [4];
  int          write_number [4];

  // fragments as sent, for the host decoder
  int dump = 0;

  // the hit list and the window stage share the core reset and drop their valids with it; a case
  // may keep them offering instead, to show that the stage takes nothing while rst is high
  bit offer_in_reset = 1'b0;

  function automatic void clear_passes(input int q);
    coder_passes[q] = 0;
    first_raw[q] = 1'b0;
    assignment_end[q] = -1;
    forwarding_start[q] = -1;
  endfunction

  function automatic void flush();
    for (int q = 0; q < 4; q++) begin
      flush_quadrant(q);
      taken[q] = 0;
      slot_first[q].delete();
      slot_passes[q].delete();
      slot_position[q].delete();
      slot_offered[q].delete();
      last_done[q] = -1;
      store_item[q] = -1;
      after_reset[q] = 1'b1;
      last_generation[q] = -1;
      since_lengths[q] = 0;
      clear_passes(q);
      write_pending[q] = 1'b0;
    end
    if (dump != 0)
      $fdisplay(dump, "reset");
  endfunction

  for (genvar q = 0; q < 4; q++) begin : quadrant
    variant_a #(
      .QUADRANT(q)
    ) stage (
      .clk                (clk),
      .rst                (rst),
      .event_valid        (event_valid[q] && (!rst || offer_in_reset)),
      .event_marker       (event_marker[q]),
      .event_header       (event_header[q]),
      .event_trailer      (event_trailer[q]),
      .event_first        (event_first[q]),
      .event_count        (event_count[q]),
      .event_take         (event_take[q]),
      .event_done         (event_done[q]),
      .read_valid         (read_valid[q]),
      .read_ready         (read_ready[q]),
      .read_address       (read_address[q]),
      // the hit list clears its read pipeline asynchronously in reset
      .data_valid         (data_valid[q] && !rst),
      .data_word          (data_word[q]),
      .win_valid          (win_valid[q] && (!rst || offer_in_reset)),
      .win_release        (win_release[q]),
      .win_tag            (win_tag[q]),
      .win_count          (win_count[q]),
      .win_found          (win_found[q]),
      .win_overflow       (win_overflow[q]),
      .win_peaks          (win_peaks[q]),
      .window_row         (window_row[q]),
      .window_centers     (window_centers[q]),
      .window_half        (window_half[q]),
      .window_mask        (window_mask[q]),
      .fragment_valid     (fragment_valid[q]),
      .fragment_ready     (fragment_ready[q]),
      .fragment_data      (fragment_data[q]),
      .fragment_marker    (fragment_marker[q]),
      .pad_window         (pad_window),
      .time_window        (time_window),
      .pick_window        (pick_window),
      .time_trim          (time_trim),
      .time_trim_fine     (time_trim_fine),
      .forward_unassigned (forward_unassigned)
    );

    // hit list: one event offered at a time, the taken ones held until done
    int gap = 0;

    always @(posedge clk) begin : hit_list
      item_t item;
      int    expected_address;
      int    offset;
      int    slot;

      if (event_take[q] && !rst) begin
        if (!presenting[q] || event_valid[q] !== 1'b1) begin
          report("done", $sformatf("q%0d event_take with no event offered", q));
        end else begin
          taken[q]++;
          presenting[q] = 1'b0;
          gap = random_below(q, event_gap[q] + 1);
          note("events taken");
        end
      end

      if (event_done[q] && !rst) begin
        if (taken[q] == 0) begin
          report("done", $sformatf("q%0d event_done with no event taken", q));
        end else begin
          item = items[offer_queue[q][0]];
          // every pass over the event ends on its last cluster, and a non-empty event is read at least once
          if ((slot_position[q][0] != 0 && slot_position[q][0] != item.count) ||
              (item.count > 0 && slot_passes[q][0] == 0) || (item.marker && slot_passes[q][0] != 0) ||
              planted("done"))
            report("done", $sformatf("q%0d event %08h done in pass %0d at cluster %0d of %0d", q, item.number,
                                     slot_passes[q][0], slot_position[q][0], item.count));
          for (int i = 0; i < item.count; i++)
            hit_memory[q][(slot_first[q][0] + i) % DEPTH] = random_word(q);
          note("events done");
          note("passes", slot_passes[q][0]);
          if (!item.marker) begin
            stage_cycles += cycle - slot_offered[q][0];
            stage_longest = cycle - slot_offered[q][0] > stage_longest ? cycle - slot_offered[q][0] : stage_longest;
            stage_events++;
            if (last_done[q] >= 0) begin
              interval_cycles += cycle - last_done[q];
              interval_longest = cycle - last_done[q] > interval_longest ? cycle - last_done[q] : interval_longest;
              intervals++;
            end
            last_done[q] = cycle;
          end
          void'(offer_queue[q].pop_front());
          void'(slot_first[q].pop_front());
          void'(slot_passes[q].pop_front());
          void'(slot_position[q].pop_front());
          void'(slot_offered[q].pop_front());
          taken[q]--;
        end
      end

      // passes in address order, each from the first cluster to the last, over one held event
      if (read_valid[q] && read_ready[q] && !rst) begin
        slot = -1;
        offset = -1;
        expected_address = int'(read_address[q] ^ 11'(planted("read")));
        for (int k = 0; k < slot_first[q].size(); k++) begin
          int o;
          o = (expected_address - slot_first[q][k] + DEPTH) % DEPTH;
          if (slot < 0 && o < items[offer_queue[q][k]].count) begin
            slot = k;
            offset = o;
          end
        end
        if (slot < 0) begin
          report("read", $sformatf("q%0d read of %0d outside every held event", q, read_address[q]));
        end else begin
          item = items[offer_queue[q][slot]];
          if (offset == 0 && (slot_position[q][slot] == 0 || slot_position[q][slot] == item.count)) begin
            slot_passes[q][slot]++;
            slot_position[q][slot] = 0;
          end
          expected_address = (slot_first[q][slot] + slot_position[q][slot]) % DEPTH;
          if (item.marker || offset != slot_position[q][slot] || slot_position[q][slot] >= item.count)
            report("read", $sformatf("q%0d read of %0d, expected %0d (pass %0d, %0d of %0d)", q, read_address[q],
                                     expected_address, slot_passes[q][slot], slot_position[q][slot], item.count));
          slot_position[q][slot]++;
        end
        note("reads");
      end

      // the fit and the coder both asking for the read port, so that one of them waits
      if (!rst && stage.fit_read_valid && stage.coder_read_valid)
        note("read port waits");

      answer_read(q);

      if (!presenting[q] && offer_queue[q].size() > taken[q]) begin
        if (gap > 0) begin
          gap--;
        end else begin
          slot_first[q].push_back(write_pointer[q]);
          slot_passes[q].push_back(0);
          slot_position[q].push_back(0);
          slot_offered[q].push_back(cycle);
          offer_event(q, offer_queue[q][taken[q]]);
        end
      end
      event_valid[q] <= presenting[q];
    end

    // peak list and window store; after a release the store answers junk until the next list
    int window_wait = 0;

    always @(posedge clk) begin : windows
      if (win_release[q] && !rst) begin
        if (!windows_on[q] || win_valid[q] !== 1'b1) begin
          report("done", $sformatf("q%0d win_release with no windows offered", q));
        end else begin
          void'(window_queue[q].pop_front());
          windows_on[q] = 1'b0;
          store_item[q] = -1;
          note("releases");
          window_wait = random_below(q + 8, window_gap[q] + 1);
        end
      end

      answer_row(q, windows_on[q]);

      if (!windows_on[q] && window_queue[q].size() > 0) begin
        if (window_wait > 0) begin
          window_wait--;
        end else begin
          offer_windows(q);
        end
      end
      win_valid[q] <= windows_on[q];
    end

    // the first pass of a coded event is its assignment pass, over at the first cycle with no pass
    // busy, and a second pass that is neither an undo nor a raw pass is the forwarding pass
    always @(posedge clk) begin : coder_watch
      if (rst) begin
        clear_passes(q);
      end else if (stage.coder.done) begin
        if (write_pending[q]) begin
          if (write_number[q] != int'(coder_number[q]) || assignment_end[q] < 0 ||
              assignment_end[q] > write_cycle[q] || forwarding_start[q] <= write_cycle[q])
            report("window", {$sformatf("q%0d window write at cycle %0d for event %08h, ", q, write_cycle[q],
                                        write_number[q]),
                              $sformatf("coder event %08h ended its assignment pass at %0d, forwarding began at %0d",
                                        coder_number[q], assignment_end[q], forwarding_start[q])});
          else
            note("window writes between passes");
          write_pending[q] = 1'b0;
        end
        clear_passes(q);
      end else begin
        coder_number[q] = stage.coder.event_number;
        if (stage.coder.pass_start) begin
          coder_passes[q]++;
          if (coder_passes[q] == 1 && !stage.coder.pass_assigned)
            first_raw[q] = 1'b1;
          if (coder_passes[q] == 2 && !first_raw[q] && !stage.coder.pass_assigned && !stage.coder.pass_raw)
            forwarding_start[q] = cycle;
        end else if (coder_passes[q] == 1 && !first_raw[q] && assignment_end[q] < 0 &&
                     !stage.coder.pass_start_delay && !stage.coder.pass_busy) begin
          assignment_end[q] = cycle;
        end
      end
    end

    `include "stage_quadrant.svh"
  end

  // the rule of the code-length repeat on what the stage sent, then the dump for the decoder
  function automatic void close_fragment(input int q, input item_t item);
    logic [31:0] payload;
    bit          coded;
    bit          present;
    int          generation;
    string       line;

    payload = received[q].size() > 2 ? received[q][2] : 32'd0;
    coded = received[q][0][31:28] == 4'd0;
    present = coded && payload[23];
    generation = int'(payload[31:24]);
    if (present && planted("repeat"))
      present = 1'b0;
    since_lengths[q]++;
    if (after_reset[q] && generation != 0)
      report("repeat", $sformatf("q%0d event %08h after a reset has generation %0d", q, item.number, generation));
    if (coded && !present && after_reset[q])
      report("repeat", $sformatf("q%0d event %08h is the first coded fragment after a reset, without lengths", q,
                                 item.number));
    else if (coded && !present && last_generation[q] >= 0 && generation != last_generation[q])
      report("repeat", $sformatf("q%0d event %08h switches to generation %0d without lengths", q, item.number,
                                 generation));
    else if (coded && !present && since_lengths[q] >= REPEAT_EVENTS)
      report("repeat", $sformatf("q%0d event %08h is %0d events after the last lengths, without them", q,
                                 item.number, since_lengths[q]));
    if (present) begin
      after_reset[q] = 1'b0;
      last_generation[q] = generation;
      since_lengths[q] = 0;
      note("length blocks");
    end

    if (dump != 0) begin
      line = $sformatf("fragment %0d %0d", q, received[q].size());
      foreach (received[q][i])
        line = {line, $sformatf(" %08h", received[q][i])};
      $fdisplay(dump, "%s", line);
    end
    received[q].delete();
  endfunction

  // no port takes or gives a transfer while the reset is asserted; the agents keep offering
  // events and windows through the reset on purpose
  always @(posedge clk) begin : quiet
    if (rst) begin
      note("reset cycles");
      if ((read_valid | event_take | event_done | win_release | fragment_valid) != 4'd0 || planted("reset"))
        report("reset", $sformatf("read_valid %b event_take %b event_done %b win_release %b fragment_valid %b",
                                  read_valid, event_take, event_done, win_release, fragment_valid));
    end
  end

  // the first cycle after each release: what the stage does with the event offered through the reset
  longint release_cycle = -1;
  bit     first_read [4];

  always @(posedge clk) begin : after_release
    if (!rst && release_cycle >= 0)
      for (int q = 0; q < 4; q++)
        if (!first_read[q] && read_valid[q] && read_ready[q]) begin
          first_read[q] = 1'b1;
          $display("release: q%0d first read accepted %0d cycles after the release", q, cycle - release_cycle);
        end
  end

  // waits, each bounded
  task automatic wait_for(input int kind, input int quadrant, input int reads, input string what,
                          input int number = 0);
    longint waited;
    last_progress = cycle;
    forever begin
      waited = cycle - last_progress;
      case (kind)
        1: if (all_done()) return;
        3: if (held_valid[quadrant]) return;
        4: if (int'(coder_number[quadrant]) == number && assignment_end[quadrant] >= 0 &&
               forwarding_start[quadrant] < 0) return;
        5: if (int'(coder_number[quadrant]) == number && forwarding_start[quadrant] >= 0) return;
        default: if (presenting[quadrant] && slot_passes[quadrant][taken[quadrant]] >= 1 &&
                     slot_position[quadrant][taken[quadrant]] >= reads) return;
      endcase
      if (waited >= wait_limit || planted("timeout")) begin
        report("timeout", $sformatf("%s not reached, no transfer for %0d cycles", what, waited));
        for (int q = 0; q < 4; q++)
          if (offer_queue[q].size() > 0)
            $display("    q%0d: offered %0d windows %0d expected %0d, event %08h of %0d clusters and %0d peaks, pass %0d at %0d, windows %0d, word %0d",
                     q, offer_queue[q].size(), window_queue[q].size(), expect_queue[q].size(),
                     items[offer_queue[q][0]].number, items[offer_queue[q][0]].count,
                     items[offer_queue[q][0]].win_count, slot_passes[q].size() > 0 ? slot_passes[q][0] : 0,
                     slot_position[q].size() > 0 ? slot_position[q][0] : 0, windows_on[q], position[q]);
        return;
      end
      @(posedge clk);
    end
  endtask

  task automatic run_script();
    string keyword;
    int    fields;
    int    quadrant;
    int    values [6];

    forever begin
      fields = $fscanf(vectors, " %s", keyword);
      if (fields != 1) begin
        report("vectors", "file ends without its end line");
        return;
      end
      if (keyword == "#") begin
        void'($fgets(keyword, vectors));
      end else if (keyword == "end") begin
        return;
      end else if (keyword == "pace") begin
        fields = $fscanf(vectors, " %d %d %d %d %d %d", quadrant, values[0], values[1], values[2], values[3],
                         values[4]);
        fields = fields == 6 ? 1 : 0;
        event_gap[quadrant] = values[0];
        window_gap[quadrant] = values[1];
        read_percent[quadrant] = values[2];
        ready_percent[quadrant] = values[3];
        stall_percent[quadrant] = values[4];
      end else if (keyword == "config") begin
        fields = $fscanf(vectors, " %d %d %d %d %d %d", values[0], values[1], values[2], values[3], values[4],
                         values[5]);
        fields = fields == 6 ? 1 : 0;
        pad_window <= 6'(values[0]);
        time_window <= 7'(values[1]);
        pick_window <= 6'(values[2]);
        time_trim <= 14'(values[3]);
        time_trim_fine <= 14'(values[4]);
        forward_unassigned <= values[5] != 0;
        @(posedge clk);
      end else if (keyword == "event") begin
        fields = $fscanf(vectors, " %d", quadrant);
        if (fields != 1 || !read_item(quadrant)) begin
          report("vectors", $sformatf("unparsed event after item %0d", items.size()));
          return;
        end
      end else if (keyword == "sync_done") begin
        wait_for(1, 0, 0, "fragment of every offered event");
      end else if (keyword == "reads") begin
        fields = $fscanf(vectors, " %d %d", quadrant, values[0]);
        fields = fields == 2 ? 1 : 0;
        wait_for(2, quadrant, values[0], $sformatf("read %0d of quadrant %0d", values[0], quadrant));
      end else if (keyword == "held") begin
        fields = $fscanf(vectors, " %d", quadrant);
        wait_for(3, quadrant, 0, $sformatf("held output of quadrant %0d", quadrant));
      end else if (keyword == "window_write") begin
        // the planted run writes after the forwarding pass has started, which the coder watch must report
        fields = $fscanf(vectors, " %d %d %d %d", quadrant, values[0], values[1], values[2]);
        fields = fields == 4 ? 1 : 0;
        if (fields == 1) begin
          wait_for(planted("window") ? 5 : 4, quadrant, 0,
                   $sformatf("assignment pass of event %08h in quadrant %0d", values[0], quadrant), values[0]);
          pad_window <= 6'(values[1]);
          time_window <= 7'(values[2]);
          write_pending[quadrant] = 1'b1;
          write_cycle[quadrant] = cycle;
          write_number[quadrant] = values[0];
          note("window writes");
        end
      end else if (keyword == "reset_on") begin
        fields = $fscanf(vectors, " %s", keyword);
        offer_in_reset = keyword == "offering";
        // asserted between edges
        #2;
        rst = 1'b1;
        flush();
        repeat (16) @(posedge clk);
      end else if (keyword == "reset_off") begin
        @(posedge clk);
        rst <= 1'b0;
        release_cycle = cycle + 1;
        for (int q = 0; q < 4; q++)
          first_read[q] = 1'b0;
      end else begin
        report("vectors", $sformatf("unknown keyword %s", keyword));
        return;
      end
      if (fields < 1) begin
        report("vectors", $sformatf("unparsed %s line", keyword));
        return;
      end
    end
  endtask

  initial begin
    open_vectors("variant_a_tb");
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    begin
      string path;
      if ($value$plusargs("dump=%s", path)) begin
        dump = $fopen(path, "w");
        if (dump == 0) begin
          $display("FAIL: vectors: cannot write %s", path);
          finish("variant_a_tb");
        end
      end
    end

    flush();
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    run_script();
    wait_for(1, 0, 0, "fragment of every offered event");
    repeat (20) @(posedge clk);

    begin
      int outstanding;
      outstanding = 0;
      for (int q = 0; q < 4; q++)
        outstanding += expect_queue[q].size() + offer_queue[q].size() + window_queue[q].size();
      for (int q = 0; q < 4; q++)
        if (write_pending[q])
          report("window", $sformatf("q%0d window write for event %08h never checked", q, write_number[q]));
      if (planted("drain"))
        outstanding++;
      if (outstanding != 0)
        report("drain", $sformatf("%0d items offered and not finished", outstanding));
    end
    if (dump != 0)
      $fclose(dump);

    $display("cycles: %0d", cycle);
    if (stage_events > 0)
      $display("stage cycles: %0d events, mean %0d, longest %0d", stage_events, stage_cycles / stage_events,
               stage_longest);
    if (intervals > 0)
      $display("stage interval: %0d events, mean %0d, longest %0d", intervals, interval_cycles / intervals,
               interval_longest);
    foreach (transfers[what])
      $display("%s: %0d", what, transfers[what]);
    foreach (errors[name])
      $display("%s: %0d failures", name, errors[name]);

    for (int i = 0; i < 11; i++) begin
      string name;
      name = i == 0 ? "fragment" : i == 1 ? "marker" : i == 2 ? "hold" : i == 3 ? "read" : i == 4 ? "done" :
                i == 5 ? "repeat" : i == 6 ? "reset" : i == 7 ? "drain" : i == 8 ? "timeout" :
                i == 9 ? "window" : "vectors";
      check(!errors.exists(name), $sformatf("%s: %0d failures", name, errors.exists(name) ? errors[name] : 0));
    end
    check(transfers.exists("fragments"), "fragment: no fragment compared");
    if (plant != "")
      check(plant_used, $sformatf("plant %s was applied", plant));
    finish("variant_a_tb");
  end

  initial begin
    wait (cycle >= cycle_limit);
    $display("FAIL: timeout: case %s still running after %0d cycles", test_case, cycle);
    finish("variant_a_tb");
  end

endmodule
