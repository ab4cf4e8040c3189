`timescale 1ns/1ps

module test_variant_a;
  `include "test_tally.svh"

  localparam int ROWS = 38;
  localparam int DEPTH = 2048;
  localparam int REPORTS = 6;
  localparam int REPEAT_EVENTS = 16;
  int wait_limit = 200000;
  longint cycle_limit = 40000000;

  logic   clk = 1'b0;
  logic   rst = 1'b1;
  longint cycle = 0;

  always #5.555 clk = !clk;

  // counted on the falling edge, so every process sees one value at a rising edge
  always @(negedge clk)
    cycle <= cycle + 1;

  // planted faults and failure reports
  string test_case = "";
  string plant = "";
  bit    plant_used = 1'b0;
  int    errors [string];
  int    transfers [string];

  function automatic bit planted(input string name);
    if (plant != name || plant_used)
      return 1'b0;
    plant_used = 1'b1;
    $display("planted: %s at cycle %0d", name, cycle);
    return 1'b1;
  endfunction

  function automatic void report(input string name, input string what);
    if (!errors.exists(name))
      errors[name] = 0;
    errors[name]++;
    if (errors[name] <= REPORTS)
      $display("FAIL: %s: cycle %0d: %s", name, cycle, what);
  endfunction

  // the last cycle in which any port moved, so a wait fails only on a stage that stopped
  longint last_progress = 0;

  function automatic void note(input string what, input int amount = 1);
    if (what != "held cycles" && what != "reset cycles")
      last_progress = cycle;
    if (!transfers.exists(what))
      transfers[what] = 0;
    transfers[what] += amount;
  endfunction

  // one xorshift stream per agent, so the order of agents within an edge cannot change them
  logic [63:0] random_state [16];

  initial
    for (int i = 0; i < 16; i++)
      random_state[i] = 64'h9e3779b97f4a7c15 * 64'(i + 1);

  function automatic logic [63:0] random_word(input int stream);
    logic [63:0] state;
    state = random_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    random_state[stream] = state;
    return state;
  endfunction

  function automatic int random_below(input int stream, input int limit);
    logic [63:0] state;
    state = random_word(stream);
    return limit <= 1 ? 0 : int'(state[62:32] % 31'(limit));
  endfunction

  // items from the vector file
  typedef struct {
    logic [31:0]       number;
    bit                marker;
    logic [63:0]       header;
    logic [69:0]       trailer;
    int                count;
    int                cluster_base;
    logic [4:0]        win_count;
    logic [4:0]        win_found;
    bit                overflow;
    logic [15:0][12:0] peaks;
    int                window_base;
    int                expect_base;
    int                expect_length;
  } item_t;

  item_t       items [$];
  logic [63:0] clusters [$];
  logic [13:0] centers [$];
  logic [8:0]  halves [$];
  logic [31:0] expected [$];

  // configuration registers, changed only while every stage is idle
  logic [5:0]  pad_window = 6'd40;
  logic [6:0]  time_window = 7'd96;
  logic [5:0]  pick_window = 6'd20;
  logic [13:0] time_trim = 14'd512;
  logic [13:0] time_trim_fine = 14'd64;
  logic        forward_unassigned = 1'b0;

  // stage ports, one set per quadrant
  logic [3:0]        event_valid;
  logic [3:0]        event_marker;
  logic [63:0]       event_header [4];
  logic [69:0]       event_trailer [4];
  logic [10:0]       event_first [4];
  logic [10:0]       event_count [4];
  logic [3:0]        event_take;
  logic [3:0]        event_done;
  logic [3:0]        read_valid;
  logic [3:0]        read_ready;
  logic [10:0]       read_address [4];
  logic [3:0]        data_valid;
  logic [63:0]       data_word [4];
  logic [3:0]        win_valid;
  logic [3:0]        win_release;
  logic [31:0]       win_tag [4];
  logic [4:0]        win_count [4];
  logic [4:0]        win_found [4];
  logic [3:0]        win_overflow;
  logic [15:0][12:0] win_peaks [4];
  logic [5:0]        window_row [4];
  logic [15:0][13:0] window_centers [4];
  logic [8:0]        window_half [4];
  logic [15:0]       window_mask [4];
  logic [3:0]        fragment_valid;
  logic [3:0]        fragment_ready;
  logic [31:0]       fragment_data [4];
  logic [3:0]        fragment_marker;

  // agent state, per quadrant
  int     offer_queue [4][$];
  int     window_queue [4][$];
  int     expect_queue [4][$];
  int     event_gap [4] = '{4, 4, 4, 4};
  int     window_gap [4] = '{20, 20, 20, 20};
  int     read_percent [4] = '{80, 80, 80, 80};
  int     ready_percent [4] = '{80, 80, 80, 80};
  int     stall_percent [4] = '{0, 0, 0, 0};
  bit     presenting [4];
  int     taken [4];
  int     write_pointer [4];
  bit     windows_on [4];
  int     store_item [4] = '{-1, -1, -1, -1};
  int     position [4];
  int     stage_length [4];
  bit     held_valid [4];
  logic [31:0] held_data [4];
  bit     held_marker [4];
  logic [31:0] received [4][$];
  logic [63:0] hit_memory [4][DEPTH];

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

  // fragments as sent, for the host decoder
  int dump = 0;

  // the hit list and the window stage share the core reset and drop their valids with it; a case
  // may keep them offering instead, to show that the stage takes nothing while rst is high
  bit offer_in_reset = 1'b0;

  function automatic void flush();
    for (int q = 0; q < 4; q++) begin
      offer_queue[q].delete();
      window_queue[q].delete();
      expect_queue[q].delete();
      received[q].delete();
      presenting[q] = 1'b0;
      taken[q] = 0;
      slot_first[q].delete();
      slot_passes[q].delete();
      slot_position[q].delete();
      slot_offered[q].delete();
      last_done[q] = -1;
      write_pointer[q] = 0;
      windows_on[q] = 1'b0;
      store_item[q] = -1;
      position[q] = 0;
      held_valid[q] = 1'b0;
      after_reset[q] = 1'b1;
      last_generation[q] = -1;
      since_lengths[q] = 0;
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

    initial begin
      event_valid[q] = 1'b0;
      read_ready[q] = 1'b0;
      data_valid[q] = 1'b0;
      win_valid[q] = 1'b0;
      fragment_ready[q] = 1'b0;
      for (int i = 0; i < DEPTH; i++)
        hit_memory[q][i] = random_word(q);
    end

    // hit list: one event offered at a time, the taken ones held until done, reads answered two
    // cycles after acceptance
    int          gap = 0;
    bit          in_flight = 1'b0;
    logic [10:0] flight_address;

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

      data_valid[q] <= in_flight && !rst;
      data_word[q] <= hit_memory[q][flight_address];
      in_flight = read_valid[q] && read_ready[q] && !rst;
      flight_address = read_address[q];
      read_ready[q] <= random_below(q + 4, 100) < read_percent[q];

      if (!presenting[q] && offer_queue[q].size() > taken[q]) begin
        if (gap > 0) begin
          gap--;
        end else begin
          item = items[offer_queue[q][taken[q]]];
          for (int i = 0; i < item.count; i++)
            hit_memory[q][(write_pointer[q] + i) % DEPTH] = clusters[item.cluster_base + i];
          event_first[q] <= 11'(write_pointer[q]);
          event_count[q] <= 11'(item.count);
          event_marker[q] <= item.marker;
          event_header[q] <= item.header;
          event_trailer[q] <= item.trailer;
          slot_first[q].push_back(write_pointer[q]);
          slot_passes[q].push_back(0);
          slot_position[q].push_back(0);
          slot_offered[q].push_back(cycle);
          write_pointer[q] = (write_pointer[q] + item.count) % DEPTH;
          presenting[q] = 1'b1;
        end
      end
      event_valid[q] <= presenting[q];
    end

    // peak list and window store; after a release the store answers junk until the next list
    int window_wait = 0;

    always @(posedge clk) begin : windows
      item_t item;
      int    store_base;
      int    read_row;
      logic [15:0]       next_mask;
      logic [15:0][13:0] next_centers;
      logic [8:0]        next_half;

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

      // the store answers a row one cycle after it is asked, as the window stage does
      store_base = store_item[q] >= 0 ? items[store_item[q]].window_base : 0;
      read_row = int'(window_row[q]);
      for (int k = 0; k < 16; k++) begin
        next_mask[k] = windows_on[q] && read_row < ROWS && k < int'(win_count[q]);
        next_centers[k] = 14'(random_word(q + 8));
        if (store_item[q] >= 0 && read_row < ROWS)
          next_centers[k] = centers[store_base + 16 * read_row + k];
      end
      next_half = 9'(random_word(q + 8));
      if (store_item[q] >= 0 && read_row < ROWS)
        next_half = halves[store_base / 16 + read_row];
      window_mask[q] <= next_mask;
      window_centers[q] <= next_centers;
      window_half[q] <= next_half;

      if (!windows_on[q] && window_queue[q].size() > 0) begin
        if (window_wait > 0) begin
          window_wait--;
        end else begin
          store_item[q] = window_queue[q][0];
          item = items[store_item[q]];
          win_tag[q] <= item.number;
          win_count[q] <= item.win_count;
          win_found[q] <= item.win_found;
          win_overflow[q] <= item.overflow;
          win_peaks[q] <= item.peaks;
          windows_on[q] = 1'b1;
        end
      end
      win_valid[q] <= windows_on[q];
    end

    // fragment sink with back-pressure
    int stall = 0;

    always @(posedge clk) begin : sink
      item_t       item;
      logic [31:0] observed;
      bit          marker;

      if (held_valid[q] && (fragment_valid[q] !== 1'b1 || fragment_data[q] !== held_data[q] ||
                            fragment_marker[q] !== held_marker[q]))
        report("hold", $sformatf("q%0d held transfer changed from %08h/%0d to %0d %08h/%0d", q, held_data[q],
                                 held_marker[q], fragment_valid[q], fragment_data[q], fragment_marker[q]));

      if (fragment_valid[q] && fragment_ready[q] && !rst) begin
        observed = fragment_data[q];
        marker = fragment_marker[q];
        if (expect_queue[q].size() == 0) begin
          report("fragment", $sformatf("q%0d transfer %08h with no fragment expected", q, observed));
        end else begin
          item = items[expect_queue[q][0]];
          if (item.marker) begin
            if (planted("marker"))
              marker = 1'b0;
            if (!marker || observed !== 32'd0)
              report("marker", $sformatf("q%0d marker after event %08h seen as %08h with marker %0d", q,
                                         item.number, observed, marker));
            note("markers");
            void'(expect_queue[q].pop_front());
          end else begin
            if (position[q] == 0 && planted("fragment"))
              observed = observed ^ 32'h0000_0400;
            if (position[q] == 0)
              stage_length[q] = int'(observed[15:0]) + 2;
            if (marker)
              report("marker", $sformatf("q%0d marker flag on word %0d of event %08h", q, position[q],
                                         item.number));
            if (position[q] >= item.expect_length)
              report("fragment", $sformatf("q%0d event %08h word %0d is %08h, past the model's %0d words", q,
                                           item.number, position[q], observed, item.expect_length));
            else if (observed !== expected[item.expect_base + position[q]])
              report("fragment", $sformatf("q%0d event %08h word %0d is %08h, model %08h", q, item.number,
                                           position[q], observed, expected[item.expect_base + position[q]]));
            received[q].push_back(observed);
            note("words");
            position[q]++;
            if (position[q] == stage_length[q] || (position[q] >= 3 && position[q] == item.expect_length &&
                                                    stage_length[q] < 3)) begin
              if (position[q] != item.expect_length)
                report("fragment", $sformatf("q%0d event %08h has %0d words, model %0d", q, item.number,
                                             position[q], item.expect_length));
              close_fragment(q, item);
              position[q] = 0;
              note("fragments");
              void'(expect_queue[q].pop_front());
            end
          end
        end
      end

      held_valid[q] = fragment_valid[q] && !fragment_ready[q] && !rst;
      held_data[q] = fragment_data[q];
      held_marker[q] = fragment_marker[q];
      if (held_valid[q]) begin
        note("held cycles");
        if (planted("hold"))
          held_data[q] = held_data[q] ^ 32'h1;
      end

      if (stall > 0) begin
        stall--;
        fragment_ready[q] <= 1'b0;
      end else if (random_below(q + 12, 1000) < stall_percent[q]) begin
        stall = random_below(q + 12, 400);
        fragment_ready[q] <= 1'b0;
      end else begin
        fragment_ready[q] <= random_below(q + 12, 100) < ready_percent[q];
      end
    end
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
  function automatic bit all_done();
    for (int q = 0; q < 4; q++)
      if (expect_queue[q].size() != 0 || offer_queue[q].size() != 0 || window_queue[q].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_for(input int kind, input int quadrant, input int reads, input string what);
    longint waited;
    last_progress = cycle;
    forever begin
      waited = cycle - last_progress;
      case (kind)
        1: if (all_done()) return;
        3: if (held_valid[quadrant]) return;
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

  // vector file
  int vectors = 0;

  function automatic bit read_item(input int quadrant);
    item_t       item;
    int          fields;
    int          marker;
    int          overflow;
    int          clusters_in;
    int          win_count_in;
    int          win_found_in;
    int          length;
    logic [5:0]  trailer_high;
    logic [63:0] trailer_low;
    logic [63:0] word;
    logic [15:0] peak;
    logic [8:0]  half;
    logic [15:0] center;
    logic [31:0] expected_word;

    fields = $fscanf(vectors, " %h %d %h %h %h %d %d %d %d", item.number, marker, item.header, trailer_high,
                     trailer_low, clusters_in, win_count_in, win_found_in, overflow);
    if (fields != 9)
      return 1'b0;
    item.marker = marker != 0;
    item.trailer = {trailer_high, trailer_low};
    item.count = clusters_in;
    item.win_count = 5'(win_count_in);
    item.win_found = 5'(win_found_in);
    item.overflow = overflow != 0;
    for (int k = 0; k < 16; k++) begin
      if ($fscanf(vectors, " %h", peak) != 1)
        return 1'b0;
      item.peaks[k] = peak[12:0];
    end
    item.cluster_base = clusters.size();
    for (int i = 0; i < clusters_in; i++) begin
      if ($fscanf(vectors, " %h", word) != 1)
        return 1'b0;
      clusters.push_back(word);
    end
    item.window_base = centers.size();
    if (!item.marker)
      for (int row = 0; row < ROWS; row++) begin
        if ($fscanf(vectors, " %h", half) != 1)
          return 1'b0;
        halves.push_back(half);
        for (int k = 0; k < 16; k++) begin
          if ($fscanf(vectors, " %h", center) != 1)
            return 1'b0;
          centers.push_back(center[13:0]);
        end
      end
    if ($fscanf(vectors, " %d", length) != 1)
      return 1'b0;
    item.expect_base = expected.size();
    item.expect_length = length;
    for (int i = 0; i < length; i++) begin
      if ($fscanf(vectors, " %h", expected_word) != 1)
        return 1'b0;
      expected.push_back(expected_word);
    end

    items.push_back(item);
    offer_queue[quadrant].push_back(items.size() - 1);
    expect_queue[quadrant].push_back(items.size() - 1);
    if (!item.marker)
      window_queue[quadrant].push_back(items.size() - 1);
    note("items");
    return 1'b1;
  endfunction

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
    if (!$value$plusargs("case=%s", test_case)) begin
      $display("FAIL: vectors: no +case given");
      finish("variant_a_tb");
    end
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("wait_limit=%d", wait_limit));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    begin
      string path;
      if (!$value$plusargs("vectors=%s", path))
        path = "build/variant_a_tb/vectors";
      vectors = $fopen({path, "/", test_case, ".txt"}, "r");
      if (vectors == 0) begin
        $display("FAIL: vectors: cannot open %s/%s.txt", path, test_case);
        finish("variant_a_tb");
      end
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

    for (int i = 0; i < 10; i++) begin
      string name;
      name = i == 0 ? "fragment" : i == 1 ? "marker" : i == 2 ? "hold" : i == 3 ? "read" : i == 4 ? "done" :
                i == 5 ? "repeat" : i == 6 ? "reset" : i == 7 ? "drain" : i == 8 ? "timeout" : "vectors";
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
