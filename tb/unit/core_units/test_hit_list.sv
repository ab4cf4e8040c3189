`timescale 1ns/1ps

module test_hit_list;
  `include "test_tally.svh"
  `include "core_units_common.svh"

  localparam int DEPTH = 2048;
  localparam int MAX_WORDS = 1 << 16;
  localparam int MAX_EVENTS = 256;
  localparam int VOTE_DEPTH = 1 << 16;
  localparam int READ_LATENCY = 2;

  // free_space is taken as a registered output, one cycle behind the words read; the testbench's own bound
  localparam int FREE_LAG = 1;

  // entries in use from which free_space reads zero
  localparam int BUSY_ENTRIES = 6;

  localparam logic [1:0] TAG_CLUSTER = 2'b00;
  localparam logic [1:0] TAG_HEADER = 2'b01;
  localparam logic [1:0] TAG_TRAILER = 2'b10;
  localparam logic [1:0] TAG_MARKER = 2'b11;

  string test_name = "stream";
  string vectors = ".";

  logic clk = 1'b0;
  always #(500.0 / 90.0) clk = ~clk;

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // device under test
  logic        rst = 1'b1;
  logic        fifo_valid = 1'b0;
  logic [71:0] fifo_word = '0;
  logic        fifo_read;
  logic [11:0] free_space;
  logic        vote_valid;
  logic        vote_ready = 1'b0;
  logic        vote_end;
  logic [63:0] vote_word;
  logic        event_valid;
  logic        event_marker;
  logic [63:0] event_header;
  logic [69:0] event_trailer;
  logic [10:0] event_first;
  logic [10:0] event_count;
  logic        event_take = 1'b0;
  logic        event_done = 1'b0;
  logic        read_valid = 1'b0;
  logic        read_ready;
  logic [10:0] read_address = '0;
  logic        data_valid;
  logic [63:0] data_word;

  hit_list dut (
    .clk           (clk),
    .rst           (rst),
    .fifo_valid    (fifo_valid),
    .fifo_word     (fifo_word),
    .fifo_read     (fifo_read),
    .free_space    (free_space),
    .vote_valid    (vote_valid),
    .vote_ready    (vote_ready),
    .vote_end      (vote_end),
    .vote_word     (vote_word),
    .event_valid   (event_valid),
    .event_marker  (event_marker),
    .event_header  (event_header),
    .event_trailer (event_trailer),
    .event_first   (event_first),
    .event_count   (event_count),
    .event_take    (event_take),
    .event_done    (event_done),
    .read_valid    (read_valid),
    .read_ready    (read_ready),
    .read_address  (read_address),
    .data_valid    (data_valid),
    .data_word     (data_word)
  );

  // link FIFO words from the model's stream
  logic [71:0] words [MAX_WORDS];
  int          word_count = 0;

  task automatic load_words(input string path);
    int file;
    int fields;
    logic [71:0] word;
    file = $fopen(path, "r");
    if (file == 0) begin
      check(1'b0, $sformatf("cannot open %s", path));
      finish(test_name);
    end
    forever begin
      fields = $fscanf(file, "%h\n", word);
      if (fields != 1)
        break;
      if (word_count < MAX_WORDS)
        words[word_count] = word;
      word_count++;
    end
    if (fields != -1)
      check(1'b0, $sformatf("%s: unparsed line after word %0d", path, word_count));
    $fclose(file);
    check(word_count > 0 && word_count <= MAX_WORDS, $sformatf("%s holds %0d words", path, word_count));
  endtask

  // expected state, built from the accepted FIFO words
  logic [63:0] event_clusters [MAX_EVENTS][1024];
  logic [63:0] entry_header [MAX_EVENTS];
  logic [69:0] entry_trailer [MAX_EVENTS];
  logic [63:0] entry_marker [MAX_EVENTS];
  bit          entry_is_marker [MAX_EVENTS];
  int          entry_count [MAX_EVENTS];
  bit          entry_voted [MAX_EVENTS];
  int          entry_written = 0;
  int          entry_presented = 0;
  int          open_entry = -1;

  logic [64:0] vote_expected [VOTE_DEPTH];
  int          vote_entry [VOTE_DEPTH];
  int          vote_written = 0;
  int          vote_taken = 0;

  int live = 0;
  int clusters_accepted = 0;
  int clusters_freed = 0;

  function automatic logic [63:0] end_word(input logic [63:0] header);
    return {header[63:58], 26'b0, header[31:0]};
  endfunction

  // FIFO agent, a word once offered stays offered until it is read
  int  next_word = 0;
  int  fifo_percent = 90;
  bit  fifo_hold = 1'b0;
  int  capacity_errors = 0;
  int  full_stall_cycles = 0;

  always @(posedge clk) begin : fifo_agent
    bit taken;
    logic [71:0] word;
    int slot;

    taken = rst === 1'b0 && fifo_valid === 1'b1 && fifo_read === 1'b1;
    if (taken) begin
      word = words[next_word];
      next_word++;
      case (word[71:70])
        TAG_HEADER: begin
          open_entry = entry_written % MAX_EVENTS;
          entry_header[open_entry] = word[63:0];
          entry_is_marker[open_entry] = 1'b0;
          entry_count[open_entry] = 0;
          entry_voted[open_entry] = 1'b0;
        end
        TAG_CLUSTER: begin
          if (live >= DEPTH || planted("capacity")) begin
            capacity_errors++;
            report(capacity_errors, $sformatf("capacity: cluster read from the FIFO with %0d clusters stored", live));
          end
          slot = open_entry < 0 ? 0 : open_entry;
          event_clusters[slot][entry_count[slot] % 1024] = word[63:0];
          entry_count[slot]++;
          live++;
          clusters_accepted++;
          vote_expected[vote_written % VOTE_DEPTH] = {1'b0, word[63:0]};
          vote_entry[vote_written % VOTE_DEPTH] = slot;
          vote_written++;
        end
        TAG_TRAILER: begin
          slot = open_entry < 0 ? 0 : open_entry;
          entry_trailer[slot] = word[69:0];
          vote_expected[vote_written % VOTE_DEPTH] = {1'b1, end_word(entry_header[slot])};
          vote_entry[vote_written % VOTE_DEPTH] = slot;
          vote_written++;
          entry_written++;
          open_entry = -1;
        end
        default: begin
          slot = entry_written % MAX_EVENTS;
          entry_is_marker[slot] = 1'b1;
          entry_marker[slot] = word[63:0];
          entry_count[slot] = 0;
          entry_voted[slot] = 1'b1;
          entry_written++;
        end
      endcase
    end

    if (rst === 1'b0 && fifo_valid === 1'b1 && fifo_read !== 1'b1 && live >= DEPTH &&
        words[next_word][71:70] == TAG_CLUSTER)
      full_stall_cycles++;

    if (rst === 1'b1) begin
      fifo_valid <= 1'b0;
    end else if (fifo_valid === 1'b1 && !taken) begin
      fifo_valid <= 1'b1;
    end else if (!fifo_hold && next_word < word_count && random_below(0, 100) < fifo_percent) begin
      fifo_valid <= 1'b1;
      fifo_word <= words[next_word];
    end else begin
      fifo_valid <= 1'b0;
      fifo_word <= {8'hff, random_word(0)};
    end
  end

  // after a reset the receiver starts again at the next frame
  task automatic skip_to_header();
    while (next_word < word_count && words[next_word][71:70] != TAG_HEADER)
      next_word++;
    fifo_word = words[next_word];
  endtask

  // vote stream
  int vote_percent = 80;
  int vote_errors = 0;
  int end_errors = 0;

  always @(posedge clk) begin : vote_agent
    logic [64:0] expected;
    logic [63:0] observed;
    if (rst === 1'b1) begin
      vote_ready <= 1'b0;
    end else begin
      if (vote_valid === 1'b1 && vote_ready === 1'b1) begin
        observed = vote_word;
        if (vote_taken >= vote_written) begin
          vote_errors++;
          report(vote_errors, $sformatf("vote_cluster: word %016h before it was written", vote_word));
        end else begin
          expected = vote_expected[vote_taken % VOTE_DEPTH];
          if (expected[64] && planted("vote_end"))
            observed[40] = ~observed[40];
          if (!expected[64] && planted("vote_cluster"))
            observed[0] = ~observed[0];
          if (vote_end !== expected[64]) begin
            vote_errors++;
            report(vote_errors, $sformatf("vote_cluster: word %0d vote_end %b, expected %b", vote_taken, vote_end,
                                          expected[64]));
          end else if (expected[64] && observed !== expected[63:0]) begin
            end_errors++;
            report(end_errors, $sformatf("vote_end: end word %016h, expected %016h", observed, expected[63:0]));
          end else if (!expected[64] && observed !== expected[63:0]) begin
            vote_errors++;
            report(vote_errors, $sformatf("vote_cluster: word %0d is %016h, expected %016h", vote_taken, observed,
                                          expected[63:0]));
          end
          if (expected[64])
            entry_voted[vote_entry[vote_taken % VOTE_DEPTH]] = 1'b1;
          vote_taken++;
        end
      end
      vote_ready <= random_below(1, 100) < vote_percent;
    end
  end

  // variant stage stand-in: checks the presented event, reads it back, then takes and frees it; in
  // the held test it takes the event and frees it only after it has read the next one and read the
  // held one back, as variant A does
  localparam int READER_IDLE = 0;
  localparam int READER_READ = 1;
  localparam int READER_WAIT = 2;
  localparam int READER_DONE = 3;
  localparam int READER_HELD = 4;

  int          reader_state = READER_IDLE;
  int          reader_entry = 0;
  int          reader_issued = 0;
  int          reader_passes = 0;
  int          reader_pass = 0;
  int          reader_delay = 0;
  int          read_percent = 70;
  bit          done_only_when_full = 1'b0;
  int          done_interval = 0;
  longint      last_done = 0;
  int          entry_errors = 0;
  int          first_errors = 0;
  int          read_errors = 0;
  int          timing_errors = 0;
  int          events_freed = 0;
  int          entries_freed = 0;
  int          markers_freed = 0;
  int          clusters_read = 0;
  int          chain_address = -1;
  bit          hold_taken = 1'b0;
  bit          held_valid = 1'b0;
  int          held_slot = 0;
  int          held_first = 0;
  int          held_issued = 0;
  int          held_events = 0;

  logic [10:0] observed_first_hold;

  // reads in flight, by acceptance edge
  logic [63:0] pending_word [READ_LATENCY + 1];
  bit          pending_valid [READ_LATENCY + 1];

  always @(posedge clk) begin : reader
    bit accepted;
    int slot;
    logic [63:0] observed;

    accepted = rst === 1'b0 && read_valid === 1'b1 && read_ready === 1'b1;

    // data returns two edges after acceptance
    for (int stage = READ_LATENCY; stage > 0; stage--) begin
      pending_word[stage] = pending_word[stage - 1];
      pending_valid[stage] = pending_valid[stage - 1];
    end
    pending_valid[0] = 1'b0;
    if (rst === 1'b0) begin
      observed = data_word;
      if (pending_valid[READ_LATENCY] && planted("read_data"))
        observed[5] = ~observed[5];
      if (planted("read_timing") || data_valid !== pending_valid[READ_LATENCY]) begin
        timing_errors++;
        report(timing_errors, $sformatf("read_timing: data_valid %b, a read was accepted %0d edges ago: %b",
                                        data_valid, READ_LATENCY, pending_valid[READ_LATENCY]));
      end else if (pending_valid[READ_LATENCY] && observed !== pending_word[READ_LATENCY]) begin
        read_errors++;
        report(read_errors, $sformatf("read_data: %016h, expected %016h", observed, pending_word[READ_LATENCY]));
      end
    end

    slot = entry_presented % MAX_EVENTS;
    if (accepted && reader_state == READER_HELD) begin
      pending_valid[0] = 1'b1;
      pending_word[0] = event_clusters[held_slot][held_issued];
      held_issued++;
      clusters_read++;
    end else if (accepted) begin
      pending_valid[0] = 1'b1;
      pending_word[0] = event_clusters[slot][reader_issued];
      reader_issued++;
      clusters_read++;
    end

    event_take <= 1'b0;
    event_done <= 1'b0;
    if (rst === 1'b1) begin
      read_valid <= 1'b0;
      held_valid = 1'b0;
      reader_state = READER_IDLE;
      for (int stage = 0; stage <= READ_LATENCY; stage++)
        pending_valid[stage] = 1'b0;
    end else case (reader_state)
      READER_IDLE:
        if (held_valid && event_valid !== 1'b1 && next_word >= word_count) begin
          held_issued = 0;
          reader_state = READER_HELD;
        end else if (event_valid === 1'b1) begin
          if (entry_presented >= entry_written) begin
            entry_errors++;
            report(entry_errors, "event_entry: event presented before its trailer or marker was read");
          end else begin
            check_entry(slot);
            reader_issued = 0;
            reader_pass = 0;
            reader_passes = entry_is_marker[slot] ? 0 : 1 + random_below(2, 3);
            reader_delay = random_below(2, 20);
            reader_state = reader_passes > 0 && entry_count[slot] > 0 ? READER_READ : READER_WAIT;
          end
        end
      READER_READ: begin
        if (reader_issued == entry_count[slot]) begin
          reader_pass++;
          reader_issued = 0;
        end
        if (reader_pass == reader_passes) begin
          read_valid <= 1'b0;
          reader_state = READER_WAIT;
        end else if (random_below(2, 100) < read_percent || (read_valid === 1'b1 && !accepted)) begin
          read_valid <= 1'b1;
          read_address <= 11'(event_first + 11'(reader_issued));
        end else begin
          read_valid <= 1'b0;
          read_address <= 11'(random_below(2, DEPTH));
        end
      end
      READER_WAIT:
        if (pending_valid[0] || pending_valid[1] || pending_valid[2]) begin
        end else if (reader_delay > 0) begin
          reader_delay--;
        end else if (held_valid) begin
          held_issued = 0;
          reader_state = READER_HELD;
        end else if (entry_voted[slot] && cycle - last_done >= longint'(done_interval) &&
                     (!done_only_when_full || live >= DEPTH || next_word >= word_count || entry_is_marker[slot])) begin
          if (event_valid !== 1'b1 || event_first !== observed_first_hold ||
              event_count !== 11'(entry_count[slot]) || event_marker !== entry_is_marker[slot]) begin
            entry_errors++;
            report(entry_errors, "event_entry: presented event changed before event_done");
          end
          event_take <= 1'b1;
          event_done <= !hold_taken;
          last_done = cycle;
          if (hold_taken) begin
            held_valid = 1'b1;
            held_slot = slot;
            held_first = int'(event_first);
            held_events++;
          end
          reader_state = READER_DONE;
        end
      READER_HELD: begin
        // the held event read back once more while the next one is offered, then freed
        if (held_issued == entry_count[held_slot]) begin
          read_valid <= 1'b0;
          if (!(read_valid === 1'b1 && !accepted) && !pending_valid[0] && !pending_valid[1] && !pending_valid[2]) begin
            event_done <= 1'b1;
            free_entry(held_slot);
            held_valid = 1'b0;
            reader_state = event_valid === 1'b1 ? READER_WAIT : READER_IDLE;
          end
        end else if (random_below(2, 100) < read_percent || (read_valid === 1'b1 && !accepted)) begin
          read_valid <= 1'b1;
          read_address <= 11'((held_first + held_issued) % DEPTH);
        end else begin
          read_valid <= 1'b0;
        end
      end
      default: begin
        if (!hold_taken)
          free_entry(slot);
        entry_presented++;
        reader_state = READER_IDLE;
      end
    endcase
  end

  function automatic void free_entry(input int slot);
    entries_freed++;
    if (entry_is_marker[slot])
      markers_freed++;
    else
      events_freed++;
    live -= entry_count[slot];
    clusters_freed += entry_count[slot];
  endfunction

  task automatic check_entry(input int slot);
    logic [63:0] header;
    logic [10:0] first;
    bit ok;
    header = event_header;
    first = event_first;
    if (planted("event_entry"))
      header = ~header;
    if (!entry_is_marker[slot] && chain_address >= 0 && planted("event_first"))
      first = first + 11'd1;
    observed_first_hold = event_first;

    // header bits 57:32 are reserved, so only the defined fields are compared
    ok = event_marker === entry_is_marker[slot];
    if (ok && !entry_is_marker[slot])
      ok = header[63:58] === entry_header[slot][63:58] && header[31:0] === entry_header[slot][31:0] &&
           event_trailer === entry_trailer[slot] &&
           event_count === 11'(entry_count[slot]);
    if (!ok) begin
      entry_errors++;
      if (entry_is_marker[slot])
        report(entry_errors, $sformatf("event_entry: entry %0d is a link-down marker, event_marker %b",
                                       entry_presented, event_marker));
      else
        report(entry_errors, $sformatf("event_entry: entry %0d marker %b header %016h trailer %018h count %0d, expected marker 0 header %016h trailer %018h count %0d",
                                       entry_presented, event_marker, header, event_trailer, event_count,
                                       entry_header[slot], entry_trailer[slot], entry_count[slot]));
    end

    // the buffer is circular, so each event starts where the previous one ended
    if (!entry_is_marker[slot]) begin
      if (chain_address >= 0 && int'(first) != chain_address) begin
        first_errors++;
        report(first_errors, $sformatf("event_first: event %0d starts at %0d, previous event ended at %0d",
                                       entry_presented, first, chain_address));
      end
      chain_address = (int'(event_first) + entry_count[slot]) % DEPTH;
    end
  endtask

  // free space and quiet reset
  int free_errors = 0;
  int free_settle_errors = 0;
  int free_lag_seen = 0;
  int quiet_errors = 0;
  int quiet_first_errors = 0;
  int unknown_errors = 0;
  int reset_cycles = 0;
  bit reset_seen = 1'b0;
  bit previous_reset = 1'b0;
  int stable_key = -1;
  int stable_cycles = 0;
  int behind_cycles = 0;
  int bound_history [FREE_LAG + 1];

  always @(posedge clk) begin : reset_monitor
    bit active;

    if (reset_seen && four_state && (planted("unknown") ||
        unknown({fifo_read, vote_valid, event_valid, read_ready, data_valid, free_space}))) begin
      unknown_errors++;
      report(unknown_errors, $sformatf("unknown: fifo_read %b vote_valid %b event_valid %b read_ready %b data_valid %b free_space %h",
                                       fifo_read, vote_valid, event_valid, read_ready, data_valid, free_space));
    end

    // the first edge in reset is counted apart, because a synchronous reset shows there; the power-up
    // edge is not checked
    if (rst === 1'b1 && reset_seen) begin
      reset_cycles++;
      active = planted("reset_quiet") || fifo_read !== 1'b0 || vote_valid !== 1'b0 || event_valid !== 1'b0 ||
               read_ready !== 1'b0 || data_valid !== 1'b0 || free_space !== 12'd0;
      if (active && !previous_reset)
        quiet_first_errors++;
      else if (active)
        quiet_errors++;
      if (active)
        report(quiet_errors + quiet_first_errors,
               $sformatf("reset_quiet: %s reset edge fifo_read %b vote_valid %b event_valid %b read_ready %b data_valid %b free_space %0d",
                         previous_reset ? "later" : "first", fifo_read, vote_valid, event_valid, read_ready,
                         data_valid, free_space));
    end
    previous_reset = rst === 1'b1;
    if (rst === 1'b1)
      reset_seen = 1'b1;
  end

  // sampled between edges, when every agent has counted the words of the last edge; a word read from
  // the FIFO is owed its place within FREE_LAG cycles, and a freed event may show late
  always @(negedge clk) begin : space_monitor
    int observed;
    int bound;
    if (rst === 1'b1) begin
      stable_key = -1;
      stable_cycles = 0;
      behind_cycles = 0;
      for (int k = 0; k <= FREE_LAG; k++)
        bound_history[k] = 0;
    end else begin
      observed = int'(free_space);
      if (observed == DEPTH - live && live > 0 && planted("free_space"))
        observed = observed + 1;
      for (int k = FREE_LAG; k > 0; k--)
        bound_history[k] = bound_history[k - 1];
      bound_history[0] = DEPTH - live;
      bound = 0;
      for (int k = 0; k <= FREE_LAG; k++)
        if (bound_history[k] > bound)
          bound = bound_history[k];
      if (observed > bound) begin
        free_errors++;
        report(free_errors, $sformatf("free_space: %0d with %0d clusters stored or read from the FIFO, at most %0d",
                                      observed, live, bound));
      end
      bound = entry_written - entries_freed >= BUSY_ENTRIES ? 0 : DEPTH - live;
      behind_cycles = observed < bound ? behind_cycles + 1 : 0;
      if (behind_cycles > free_lag_seen)
        free_lag_seen = behind_cycles;
      if (live * 256 + entry_written - entries_freed == stable_key)
        stable_cycles++;
      else
        stable_cycles = 0;
      stable_key = live * 256 + entry_written - entries_freed;
      if (stable_cycles == 8 && observed != bound) begin
        free_settle_errors++;
        report(free_settle_errors, $sformatf("free_space: %0d after 8 quiet cycles with %0d entries in use, %0d expected",
                                             observed, entry_written - entries_freed, bound));
      end
    end
  end

  // front end and link FIFO for the queue test
  // Words written here are the link FIFO, read by the FIFO agent. The front end sees busy one latency
  // late, finishes its frame and then holds, and the link takes one word per 9 cycles and a start or
  // end character per 2.25.
  localparam int LINK_FIFO_WORDS = 512;
  localparam int BOUNDARY_WORDS = 4;
  localparam int BUSY_SPACE = 1088;
  localparam int BUSY_LATENCY = 121;

  bit     queue_test = 1'b0;
  bit     busy_history [BUSY_LATENCY];
  bit     busy_seen = 1'b0;
  longint busy_cycles = 0;
  int     lost_clusters = 0;
  int     level_peak = 0;
  int     entries_peak = 0;
  int     events_sent = 0;

  always @(posedge clk) begin : busy_path
    int space;
    bit busy_now;
    if (queue_test && rst === 1'b0) begin
      space = int'(free_space) + LINK_FIFO_WORDS - (word_count - next_word);
      space = space > BOUNDARY_WORDS ? space - BOUNDARY_WORDS : 0;
      busy_now = space < BUSY_SPACE;
      busy_seen = busy_history[cycle % BUSY_LATENCY];
      busy_history[cycle % BUSY_LATENCY] = busy_now;
      if (busy_now)
        busy_cycles++;
      if (word_count - next_word > level_peak)
        level_peak = word_count - next_word;
      if (entry_written - entries_freed > entries_peak)
        entries_peak = entry_written - entries_freed;
    end
  end

  // the receiver keeps four places free for a trailer and a marker behind the word
  function automatic void link_write(input logic [71:0] word);
    if (word[71:70] == TAG_CLUSTER && word_count - next_word > LINK_FIFO_WORDS - 4) begin
      lost_clusters++;
      return;
    end
    words[word_count] = word;
    word_count++;
  endfunction

  task automatic send_frames(input int small_events, input int small_size, input int large_size);
    longint quarter;
    int     size;
    quarter = cycle * 4;
    for (int k = 0; k <= small_events; k++) begin
      size = k < small_events ? small_size : large_size;
      while (busy_seen || cycle * 4 < quarter)
        @(posedge clk);
      quarter = cycle * 4 + 9;
      for (int w = 0; w < size + 2; w++) begin
        quarter += 36;
        while (cycle * 4 < quarter)
          @(posedge clk);
        if (w == 0)
          link_write({TAG_HEADER, 6'd0, 6'd3, 26'd0, 32'(events_sent)});
        else if (w == size + 1)
          link_write({TAG_TRAILER, 38'(size), 32'(events_sent)});
        else
          link_write({TAG_CLUSTER, 6'd0, random_word(3)});
      end
      quarter += 9;
      events_sent++;
    end
  endtask

  // sequences
  task automatic reset_pulse(input int cycles);
    @(posedge clk);
    #1;
    rst = 1'b1;
    repeat (cycles) @(posedge clk);
    #1;
    flush_expected();
    skip_to_header();
    fifo_valid = next_word < word_count;
    vote_ready = 1'b1;
    rst = 1'b0;
  endtask

  task automatic flush_expected();
    live = 0;
    open_entry = -1;
    entry_written = 0;
    entries_freed = 0;
    entry_presented = 0;
    vote_written = 0;
    vote_taken = 0;
    chain_address = -1;
  endtask

  task automatic wait_until_drained(input longint limit);
    longint start;
    start = cycle;
    while ((next_word < word_count || entry_presented < entry_written || vote_taken < vote_written ||
            open_entry >= 0 || held_valid) && cycle - start < limit)
      @(posedge clk);
    repeat (8) @(posedge clk);
  endtask

  task automatic wait_clusters(input int count);
    int target;
    target = clusters_accepted + count;
    while (clusters_accepted < target && next_word < word_count)
      @(posedge clk);
  endtask

  int first_cycle_fifo = 0;
  int first_cycle_vote = 0;
  int resets = 0;

  // edges from the release to the first FIFO word read, offered from the first cycle on
  task automatic reset_and_watch(input int cycles);
    int accepted_before;
    int edges;
    reset_pulse(cycles);
    resets++;
    accepted_before = next_word;
    edges = 0;
    while (next_word == accepted_before && edges < 64) begin
      @(posedge clk);
      edges++;
    end
    if (edges > first_cycle_fifo)
      first_cycle_fifo = edges;
    check(next_word > accepted_before, $sformatf("reset: FIFO word offered after reset %0d read", resets));
  endtask

  initial begin
    string file_name;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("vectors=%s", vectors));
    void'($value$plusargs("plant=%s", plant));
    four_state = $test$plusargs("four_state");

    case (test_name)
      "stream": file_name = "stream_main.vec";
      "full": file_name = "stream_full.vec";
      "reset": file_name = "stream_reset.vec";
      "held": file_name = "stream_main.vec";
      "queue": file_name = "";
      "markers": file_name = "";
      default: begin
        check(1'b0, $sformatf("unknown test %s", test_name));
        finish(test_name);
      end
    endcase
    if (file_name != "")
      load_words({vectors, "/", file_name});

    hold_taken = test_name == "held";

    if (test_name == "full") begin
      done_only_when_full = 1'b1;
      fifo_percent = 100;
    end

    // one entry leaves per peak scan of 1,176 cycles, the fastest the stages behind the list can go
    if (test_name == "queue" || test_name == "markers") begin
      queue_test = 1'b1;
      fifo_percent = 100;
      done_interval = 1176;
    end

    repeat (4) @(posedge clk);
    #1;
    rst = 1'b0;

    if (test_name == "queue") begin
      // empty events back to back ahead of a full event, twice
      int small_events = 36;
      int second_events = 40;
      int small_size = 0;
      void'($value$plusargs("small=%d", small_events));
      void'($value$plusargs("second=%d", second_events));
      void'($value$plusargs("small_size=%d", small_size));
      send_frames(small_events, small_size, 1024);
      wait_until_drained(2_000_000);
      if (second_events > 0)
        send_frames(second_events, small_size, 1024);
    end

    // link-down and relock markers written by the receiver whatever busy says, one every 200
    // cycles while the stage holds its entries, then a full event from the front end
    if (test_name == "markers") begin
      int markers = 36;
      void'($value$plusargs("markers=%d", markers));
      for (int k = 0; k < markers; k++) begin
        repeat (200) @(posedge clk);
        link_write({TAG_MARKER, 63'd0, k % 2 == 1, 6'd0});
      end
      send_frames(0, 0, 1024);
    end

    if (test_name == "reset") begin
      // mid-event, with the vote stream and a read-back in the same event
      wait_clusters(450);
      reset_and_watch(3);

      // while an event waits for event_done with reads in flight
      for (int wait_cycles = 0; wait_cycles < 100000 && !(reader_state == READER_READ && reader_issued > 100);
           wait_cycles++)
        @(posedge clk);
      reset_and_watch(1);

      // with the vote stream held and the buffer partly full
      vote_percent = 0;
      wait_clusters(700);
      reset_and_watch(6);
      vote_percent = 80;
    end

    wait_until_drained(2_000_000);

    check(next_word == word_count, $sformatf("drain: %0d of %0d FIFO words read", next_word, word_count));
    check(vote_taken == vote_written && vote_written > 0,
          $sformatf("drain: %0d of %0d vote words taken", vote_taken, vote_written));
    if (hold_taken)
      check(held_events > 0 && !held_valid, $sformatf("held: %0d events held past their take, %0d left held",
                                                     held_events, held_valid));
    check(entry_presented == entry_written && open_entry < 0 && !planted("drain"),
          $sformatf("drain: %0d of %0d events and markers freed", entry_presented, entry_written));
    check(int'(free_space) == DEPTH, $sformatf("free_space: %0d with the buffer empty", free_space));
    check(vote_errors == 0, $sformatf("vote_cluster: %0d mismatches", vote_errors));
    check(end_errors == 0, $sformatf("vote_end: %0d mismatches", end_errors));
    check(entry_errors == 0, $sformatf("event_entry: %0d mismatches", entry_errors));
    check(first_errors == 0, $sformatf("event_first: %0d breaks", first_errors));
    check(read_errors == 0, $sformatf("read_data: %0d mismatches", read_errors));
    check(timing_errors == 0, $sformatf("read_timing: %0d cycles", timing_errors));
    check(free_errors == 0, $sformatf("free_space: %0d cycles above the space left", free_errors));
    check(free_settle_errors == 0, $sformatf("free_space: %0d quiet periods not settled", free_settle_errors));
    check(capacity_errors == 0, $sformatf("capacity: %0d clusters past the depth", capacity_errors));
    check(quiet_first_errors == 0, $sformatf("reset_quiet: %0d first reset edges with an output active",
                                             quiet_first_errors));
    check(quiet_errors == 0, $sformatf("reset_quiet: %0d later reset edges with an output active", quiet_errors));
    check(unknown_errors == 0, $sformatf("unknown: %0d cycles", unknown_errors));
    if (test_name == "full")
      check(full_stall_cycles > 100 && !planted("backpressure"),
            $sformatf("backpressure: %0d cycles with a cluster held at the full buffer", full_stall_cycles));
    if (test_name == "reset")
      check(resets == 3, $sformatf("reset: %0d resets", resets));
    if (queue_test) begin
      check(lost_clusters == 0 && !planted("queue_busy"),
            $sformatf("queue_busy: %0d clusters lost at the link FIFO, peak level %0d words, peak %0d entries in use",
                      lost_clusters, level_peak, entries_peak));
      check(events_freed == events_sent, $sformatf("queue_busy: %0d of %0d events freed", events_freed, events_sent));
      $display("queue figures: %0d events, %0d clusters lost, link FIFO peak %0d words, %0d entries in use at most, busy %0d cycles",
               events_sent, lost_clusters, level_peak, entries_peak, busy_cycles);
    end
    $display("figures: events %0d, markers %0d, clusters %0d, read back %0d, full stall cycles %0d, free space below the bound for at most %0d cycles, edges to the first FIFO read after reset at most %0d",
             events_freed, markers_freed, clusters_accepted, clusters_read, full_stall_cycles, free_lag_seen,
             first_cycle_fifo);
    plant_finish();
    finish(test_name);
  end

  initial if ($test$plusargs("trace"))
    forever begin
      repeat (500) @(posedge clk);
      $display("trace %0d: rst %b word %0d/%0d tag %b valid %b read %b live %0d free %0d vote %0d/%0d entries %0d/%0d reader %0d ev_valid %b",
               cycle, rst, next_word, word_count, words[next_word][71:70], fifo_valid, fifo_read, live, free_space,
               vote_taken, vote_written, entry_presented, entry_written, reader_state, event_valid);
    end

  initial begin
    #(64'd25_000_000);
    $display("time-out: word %0d of %0d, vote %0d of %0d, entries %0d of %0d, live %0d, reader %0d",
             next_word, word_count, vote_taken, vote_written, entry_presented, entry_written, live, reader_state);
    check(1'b0, "drain: time-out");
    finish(test_name);
  end
endmodule
