`timescale 1ns/1ps

module test_variant_b;
  `include "test_tally.svh"

  localparam int ROWS = 38;
  localparam int DEPTH = 2048;
  localparam int REPORTS = 6;
  int wait_limit = 2000000;
  localparam longint CYCLE_LIMIT = 20000000;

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

  function automatic void note(input string what);
    if (!transfers.exists(what))
      transfers[what] = 0;
    transfers[what]++;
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

  // stage ports, one set per quadrant
  logic [3:0]        event_valid;
  logic [3:0]        event_marker;
  logic [63:0]       event_header [4];
  logic [69:0]       event_trailer [4];
  logic [10:0]       event_first [4];
  logic [10:0]       event_count [4];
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
  logic [3:0][5:0]   window_row_copy [4];
  logic [15:0][13:0] window_centers [4];
  logic [8:0]        window_half [4];
  logic [15:0]       window_mask [4];
  logic [3:0]        host_start;
  logic [3:0][31:0]  host_event;
  logic [3:0][15:0][39:0] host_rects;
  logic [3:0][15:0]  host_generation;
  logic [3:0]        fragment_valid;
  logic [3:0]        fragment_ready;
  logic [31:0]       fragment_data [4];
  logic [3:0]        fragment_marker;
  logic [3:0]        stage_idle;

  // register port of the host block
  logic        reg_request = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_address = '0;
  logic [31:0] reg_write_data = '0;
  logic        reg_done;
  logic [31:0] reg_read_data;
  logic [2:0]  reg_status;

  b_host_regions regions (
    .clk               (clk),
    .rst               (rst),
    .reg_request       (reg_request),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_done          (reg_done),
    .reg_read_data     (reg_read_data),
    .reg_status        (reg_status),
    .event_start       (host_start),
    .event_number      (host_event),
    .active_rects      (host_rects),
    .active_generation (host_generation)
  );

  // agent state, per quadrant
  int     offer_queue [4][$];
  int     window_queue [4][$];
  int     expect_queue [4][$];
  int     start_queue [4][$];
  int     event_gap [4] = '{4, 4, 4, 4};
  int     window_gap [4] = '{20, 20, 20, 20};
  int     read_percent [4] = '{80, 80, 80, 80};
  int     ready_percent [4] = '{80, 80, 80, 80};
  int     stall_percent [4] = '{0, 0, 0, 0};
  bit     presenting [4];
  int     reads_in_event [4];
  int     write_pointer [4];
  bit     windows_on [4];
  int     hold_item [4] = '{-1, -1, -1, -1};
  bit     hold_next [4];
  longint release_at [4];
  int     position [4];
  int     stage_length [4];
  bit     held_valid [4];
  logic [31:0] held_data [4];
  bit     held_marker [4];
  logic [63:0] hit_memory [4][DEPTH];

  function automatic void flush();
    for (int q = 0; q < 4; q++) begin
      offer_queue[q].delete();
      window_queue[q].delete();
      expect_queue[q].delete();
      start_queue[q].delete();
      presenting[q] = 1'b0;
      reads_in_event[q] = 0;
      write_pointer[q] = 0;
      windows_on[q] = 1'b0;
      hold_item[q] = -1;
      hold_next[q] = 1'b0;
      position[q] = 0;
      held_valid[q] = 1'b0;
    end
  endfunction

  for (genvar q = 0; q < 4; q++) begin : quadrant
    variant_b #(
      .QUADRANT(q)
    ) stage (
      .clk             (clk),
      .rst             (rst),
      .event_valid     (event_valid[q]),
      .event_marker    (event_marker[q]),
      .event_header    (event_header[q]),
      .event_trailer   (event_trailer[q]),
      .event_first     (event_first[q]),
      .event_count     (event_count[q]),
      .event_done      (event_done[q]),
      .read_valid      (read_valid[q]),
      .read_ready      (read_ready[q]),
      .read_address    (read_address[q]),
      // the hit list clears its read pipeline asynchronously in reset
      .data_valid      (data_valid[q] && !rst),
      .data_word       (data_word[q]),
      .win_valid       (win_valid[q]),
      .win_release     (win_release[q]),
      .win_tag         (win_tag[q]),
      .win_count       (win_count[q]),
      .win_found       (win_found[q]),
      .win_overflow    (win_overflow[q]),
      .win_peaks       (win_peaks[q]),
      .window_row      (window_row[q]),
      .window_row_copy (window_row_copy[q]),
      .window_centers  (window_centers[q]),
      .window_half     (window_half[q]),
      .window_mask     (window_mask[q]),
      .host_start      (host_start[q]),
      .host_event      (host_event[q]),
      .host_rects      (host_rects[q]),
      .host_generation (host_generation[q]),
      .fragment_valid  (fragment_valid[q]),
      .fragment_ready  (fragment_ready[q]),
      .fragment_data   (fragment_data[q]),
      .fragment_marker (fragment_marker[q])
    );

    // the meet case waits for an idle stage before it lines up a commit with a start
    assign stage_idle[q] = stage.state == 2'd0;

    initial begin
      event_valid[q] = 1'b0;
      read_ready[q] = 1'b0;
      data_valid[q] = 1'b0;
      win_valid[q] = 1'b0;
      fragment_ready[q] = 1'b0;
      for (int i = 0; i < DEPTH; i++)
        hit_memory[q][i] = random_word(q);
    end

    // hit list: one event at a time, reads answered two cycles after acceptance
    int          gap = 0;
    bit          in_flight = 1'b0;
    logic [10:0] flight_address;

    always @(posedge clk) begin : hit_list
      item_t item;
      int    expected_address;

      if (event_done[q] && !rst) begin
        if (!presenting[q] || event_valid[q] !== 1'b1) begin
          report("done", $sformatf("q%0d event_done with no event offered", q));
        end else begin
          item = items[offer_queue[q][0]];
          if (reads_in_event[q] + int'(planted("done")) != item.count)
            report("done", $sformatf("q%0d event %08h done after %0d of %0d reads", q, item.number,
                                     reads_in_event[q], item.count));
          for (int i = 0; i < item.count; i++)
            hit_memory[q][(int'(event_first[q]) + i) % DEPTH] = random_word(q);
          note("events done");
          void'(offer_queue[q].pop_front());
          presenting[q] = 1'b0;
          gap = random_below(q, event_gap[q] + 1);
        end
      end

      if (read_valid[q] && read_ready[q] && !rst) begin
        item = items[offer_queue[q][0]];
        expected_address = (int'(event_first[q]) + reads_in_event[q]) % DEPTH;
        if (!presenting[q] || item.marker || reads_in_event[q] >= item.count ||
            int'(read_address[q] ^ 11'(planted("read"))) != expected_address)
          report("read", $sformatf("q%0d read of %0d, expected %0d (%0d of %0d)", q, read_address[q],
                                   expected_address, reads_in_event[q], item.count));
        reads_in_event[q]++;
        note("reads");
      end

      data_valid[q] <= in_flight && !rst;
      data_word[q] <= hit_memory[q][flight_address];
      in_flight = read_valid[q] && read_ready[q] && !rst;
      flight_address = read_address[q];
      read_ready[q] <= random_below(q + 4, 100) < read_percent[q];

      if (!presenting[q] && offer_queue[q].size() > 0) begin
        if (gap > 0) begin
          gap--;
        end else begin
          item = items[offer_queue[q][0]];
          for (int i = 0; i < item.count; i++)
            hit_memory[q][(write_pointer[q] + i) % DEPTH] = clusters[item.cluster_base + i];
          event_first[q] <= 11'(write_pointer[q]);
          event_count[q] <= 11'(item.count);
          event_marker[q] <= item.marker;
          event_header[q] <= item.header;
          event_trailer[q] <= item.trailer;
          write_pointer[q] = (write_pointer[q] + item.count) % DEPTH;
          reads_in_event[q] = 0;
          presenting[q] = 1'b1;
        end
      end
      event_valid[q] <= presenting[q];
    end

    // peak list and window store
    int window_wait = 0;
    int store_item = -1;

    always @(posedge clk) begin : windows
      item_t item;
      bit    held;
      int    store_base;
      int    read_row;
      logic [15:0]       next_mask;
      logic [15:0][13:0] next_centers;
      logic [8:0]        next_half;

      if (win_release[q] && !rst) begin
        if (!windows_on[q] || win_valid[q] !== 1'b1) begin
          report("done", $sformatf("q%0d win_release with no windows offered", q));
        end else begin
          if (window_queue[q][0] == hold_item[q])
            hold_item[q] = -1;
          void'(window_queue[q].pop_front());
          windows_on[q] = 1'b0;
          window_wait = random_below(q + 8, window_gap[q] + 1);
        end
      end

      // the window store's copies of the row follow the row
      if (window_row_copy[q] != {4{window_row[q]}})
        report("row_copy", $sformatf("q%0d row copies %h, row %0d", q, window_row_copy[q], window_row[q]));

      // the store answers a row one cycle after it is asked, as the window stage does
      store_base = store_item >= 0 ? items[store_item].window_base : 0;
      read_row = int'(window_row[q]);
      for (int k = 0; k < 16; k++) begin
        next_mask[k] = win_valid[q] && read_row < ROWS && k < int'(win_count[q]);
        next_centers[k] = 14'(random_word(q + 8));
        if (store_item >= 0 && read_row < ROWS)
          next_centers[k] = centers[store_base + 16 * read_row + k];
      end
      next_half = 9'(random_word(q + 8));
      if (store_item >= 0 && read_row < ROWS)
        next_half = halves[store_base / 16 + read_row];
      window_mask[q] <= next_mask;
      window_centers[q] <= next_centers;
      window_half[q] <= next_half;

      if (!windows_on[q] && window_queue[q].size() > 0) begin
        held = window_queue[q][0] == hold_item[q] && cycle < release_at[q];
        if (window_wait > 0 && window_queue[q][0] != hold_item[q]) begin
          window_wait--;
        end else if (!held) begin
          store_item = window_queue[q][0];
          item = items[store_item];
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
            note("words");
            position[q]++;
            if (position[q] == stage_length[q] || (position[q] >= 3 && position[q] == item.expect_length &&
                                                    stage_length[q] < 3)) begin
              if (position[q] != item.expect_length)
                report("fragment", $sformatf("q%0d event %08h has %0d words, model %0d", q, item.number,
                                             position[q], item.expect_length));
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

    // event starts in order, with the event number
    always @(posedge clk) begin : starts
      if (host_start[q] && !rst) begin
        if (start_queue[q].size() == 0)
          report("start", $sformatf("q%0d start of %08h with no event offered", q, host_event[q]));
        else if ((host_event[q] ^ 32'(planted("start"))) != items[start_queue[q][0]].number)
          report("start", $sformatf("q%0d start of %08h, expected %08h", q, host_event[q],
                                    items[start_queue[q][0]].number));
        if (start_queue[q].size() > 0)
          void'(start_queue[q].pop_front());
        note("starts");
      end
    end
  end

  // no port takes or gives a transfer while the reset is asserted; the agents keep offering
  // events and windows through the reset on purpose
  int requests = 0;
  int completions = 0;

  // cycles of the last start and the last performed access, seen by one process
  longint start_cycle [4];
  longint perform_cycle = 0;

  always @(posedge clk) begin : alignment
    for (int q = 0; q < 4; q++)
      if (host_start[q])
        start_cycle[q] = cycle;
    if (regions.perform)
      perform_cycle = cycle;
  end

  always @(posedge clk) begin : quiet
    if (rst) begin
      note("reset cycles");
      if ((read_valid | event_done | win_release | fragment_valid | host_start) != 4'd0 || reg_done ||
          planted("reset"))
        report("reset", $sformatf("read_valid %b event_done %b win_release %b fragment_valid %b host_start %b reg_done %b",
                                  read_valid, event_done, win_release, fragment_valid, host_start, reg_done));
    end else if (reg_done) begin
      completions++;
      if (completions > requests)
        report("register", "completion with no access outstanding");
    end
  end

  // register access, started on the edge at which the caller stands
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic [2:0] status, output bit completed);
    int waited;
    requests++;
    reg_request <= 1'b1;
    reg_write <= write;
    reg_address <= address;
    reg_write_data <= data;
    @(posedge clk);
    reg_request <= 1'b0;
    waited = 0;
    completed = 1'b0;
    while (waited < 2000) begin
      @(posedge clk);
      if (reg_done === 1'b1) begin
        completed = 1'b1;
        break;
      end
      waited++;
    end
    read_data = reg_read_data;
    status = reg_status;
    reg_write_data <= 32'(random_word(15));
  endtask

  task automatic register_command(input bit write, input logic [11:0] address, input logic [31:0] data,
                                  input int status);
    logic [31:0] read_data;
    logic [2:0]  got_status;
    bit          completed;
    access(write, address, data, read_data, got_status, completed);
    note("accesses");
    if (!write && planted("register"))
      read_data = read_data ^ 32'h10;
    if (!completed)
      report("register", $sformatf("%s of %03h never completed", write ? "write" : "read", address));
    else if (int'(got_status) != status || (!write && read_data !== data))
      report("register", $sformatf("%s of %03h: status %0d data %08h, model status %0d data %08h",
                                   write ? "write" : "read", address, got_status, read_data, status,
                                   write ? 32'd0 : data));
  endtask

  // waits, each bounded
  function automatic bit all_started();
    for (int q = 0; q < 4; q++)
      if (start_queue[q].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit all_done();
    for (int q = 0; q < 4; q++)
      if (expect_queue[q].size() != 0 || offer_queue[q].size() != 0 || window_queue[q].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_for(input int kind, input int quadrant, input int reads, input string what);
    int waited = 0;
    forever begin
      case (kind)
        0: if (all_started()) return;
        1: if (all_done()) return;
        default: if (presenting[quadrant] && reads_in_event[quadrant] >= reads) return;
      endcase
      if (waited >= wait_limit || planted("timeout")) begin
        report("timeout", $sformatf("%s not reached after %0d cycles", what, waited));
        for (int q = 0; q < 4; q++)
          $display("    q%0d: offered %0d windows %0d expected %0d starts %0d, presenting %0d reads %0d, windows %0d, word %0d",
                   q, offer_queue[q].size(), window_queue[q].size(), expect_queue[q].size(), start_queue[q].size(),
                   presenting[q], reads_in_event[q], windows_on[q], position[q]);
        return;
      end
      @(posedge clk);
      waited++;
    end
  endtask

  // vector file
  int vectors = 0;
  int line_number = 0;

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
    if (!item.marker) begin
      window_queue[quadrant].push_back(items.size() - 1);
      start_queue[quadrant].push_back(items.size() - 1);
      if (hold_next[quadrant]) begin
        hold_item[quadrant] = items.size() - 1;
        hold_next[quadrant] = 1'b0;
        release_at[quadrant] = 64'h7fff_ffff_ffff_ffff;
      end
    end
    note("items");
    return 1'b1;
  endfunction

  task automatic meet(input int quadrant, input int delta, input logic [11:0] address, input logic [31:0] data,
                      input int status);
    int waited = 0;
    while (!(hold_item[quadrant] >= 0 && presenting[quadrant] && offer_queue[quadrant][0] == hold_item[quadrant] &&
             window_queue[quadrant].size() > 0 && window_queue[quadrant][0] == hold_item[quadrant] &&
             !windows_on[quadrant] && stage_idle[quadrant] && event_valid[quadrant])) begin
      if (waited++ >= wait_limit) begin
        report("timeout", $sformatf("q%0d never idle with the held event", quadrant));
        return;
      end
      @(posedge clk);
    end
    release_at[quadrant] = cycle + longint'(delta);
    @(posedge clk);
    register_command(1'b1, address, data, status);
    repeat (4) @(posedge clk);
    // delta 0 starts the event one cycle before the access is performed, 1 in the same cycle, 2 one after
    $display("meet: q%0d start in cycle %0d, access performed in cycle %0d", quadrant, start_cycle[quadrant],
             perform_cycle);
    if (perform_cycle - start_cycle[quadrant] != longint'(1 - delta))
      report("timeout", $sformatf("q%0d start and access %0d cycles apart, not %0d", quadrant,
                                  perform_cycle - start_cycle[quadrant], 1 - delta));
  endtask

  task automatic run_script();
    string keyword;
    int    fields;
    int    quadrant;
    int    values [5];
    logic [11:0] address;
    logic [31:0] data;
    int    status;
    bit    logic_reset;

    forever begin
      fields = $fscanf(vectors, " %s", keyword);
      if (fields != 1) begin
        report("vectors", "file ends without its end line");
        return;
      end
      line_number++;
      if (keyword == "#") begin
        void'($fgets(keyword, vectors));
      end else if (keyword == "end") begin
        return;
      end else if (keyword == "pace") begin
        fields = $fscanf(vectors, " %d %d %d %d %d %d", quadrant, values[0], values[1], values[2], values[3],
                         values[4]);
        event_gap[quadrant] = values[0];
        window_gap[quadrant] = values[1];
        read_percent[quadrant] = values[2];
        ready_percent[quadrant] = values[3];
        stall_percent[quadrant] = values[4];
      end else if (keyword == "event") begin
        fields = $fscanf(vectors, " %d", quadrant);
        if (fields != 1 || !read_item(quadrant)) begin
          report("vectors", $sformatf("unparsed event after item %0d", items.size()));
          return;
        end
      end else if (keyword == "write" || keyword == "read") begin
        fields = $fscanf(vectors, " %h %h %d", address, data, status);
        register_command(keyword == "write", address, data, status);
      end else if (keyword == "sync_start") begin
        wait_for(0, 0, 0, "start of every offered event");
      end else if (keyword == "sync_done") begin
        wait_for(1, 0, 0, "fragment of every offered event");
      end else if (keyword == "reads") begin
        fields = $fscanf(vectors, " %d %d", quadrant, values[0]);
        wait_for(2, quadrant, values[0], $sformatf("read %0d of quadrant %0d", values[0], quadrant));
      end else if (keyword == "hold") begin
        fields = $fscanf(vectors, " %d", quadrant);
        hold_next[quadrant] = 1'b1;
      end else if (keyword == "meet") begin
        fields = $fscanf(vectors, " %d %d %h %h %d", quadrant, values[0], address, data, status);
        meet(quadrant, values[0], address, data, status);
      end else if (keyword == "reset_on") begin
        // asserted between edges, with a request that must be ignored
        #2;
        rst = 1'b1;
        flush();
        @(posedge clk);
        reg_request <= 1'b1;
        reg_write <= 1'b1;
        reg_address <= 12'h100;
        @(posedge clk);
        reg_request <= 1'b0;
        repeat (14) @(posedge clk);
      end else if (keyword == "reset_off") begin
        @(posedge clk);
        rst <= 1'b0;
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
      finish("variant_b_tb");
    end
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("wait_limit=%d", wait_limit));
    begin
      string path;
      if (!$value$plusargs("vectors=%s", path))
        path = "build/variant_b_tb/vectors";
      vectors = $fopen({path, "/", test_case, ".txt"}, "r");
      if (vectors == 0) begin
        $display("FAIL: vectors: cannot open %s/%s.txt", path, test_case);
        finish("variant_b_tb");
      end
    end

    flush();
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    run_script();
    wait_for(1, 0, 0, "fragment of every offered event");
    repeat (20) @(posedge clk);

    begin
      int outstanding = 0;
      for (int q = 0; q < 4; q++)
        outstanding += expect_queue[q].size() + offer_queue[q].size() + start_queue[q].size();
      if (planted("drain"))
        outstanding++;
      if (outstanding != 0)
        report("drain", $sformatf("%0d items offered and not finished", outstanding));
    end

    foreach (transfers[what])
      $display("%s: %0d", what, transfers[what]);
    foreach (errors[name])
      $display("%s: %0d failures", name, errors[name]);

    for (int i = 0; i < 12; i++) begin
      string name;
      name = i == 0 ? "fragment" : i == 1 ? "marker" : i == 2 ? "hold" : i == 3 ? "read" : i == 4 ? "done" :
                i == 5 ? "start" : i == 6 ? "register" : i == 7 ? "reset" : i == 8 ? "drain" : i == 9 ? "timeout" :
                i == 10 ? "vectors" : "row_copy";
      check(!errors.exists(name), $sformatf("%s: %0d failures", name, errors.exists(name) ? errors[name] : 0));
    end
    check(transfers.exists("fragments") || transfers.exists("markers"), "fragment: no fragment compared");
    if (plant != "")
      check(plant_used, $sformatf("plant %s was applied", plant));
    finish("variant_b_tb");
  end

  initial begin
    wait (cycle >= CYCLE_LIMIT);
    $display("FAIL: timeout: case %s still running after %0d cycles", test_case, cycle);
    finish("variant_b_tb");
  end

endmodule
