`timescale 1ns/1ps

module test_variant_b;
  `include "test_tally.svh"

  int wait_limit = 2000000;
  localparam longint CYCLE_LIMIT = 20000000;

  `include "stage_common.svh"

  // ports of variant B only
  logic [3:0]        host_start;
  logic [3:0][31:0]  host_event;
  logic [3:0][15:0][39:0] host_rects;
  logic [3:0][15:0]  host_generation;
  logic [3:0][5:0]   window_row_copy [4];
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

  // agent state of variant B, per quadrant
  int     start_queue [4][$];
  int     reads_in_event [4];
  int     hold_item [4] = '{-1, -1, -1, -1};
  bit     hold_next [4];
  longint release_at [4];

  function automatic void flush();
    for (int q = 0; q < 4; q++) begin
      flush_quadrant(q);
      start_queue[q].delete();
      reads_in_event[q] = 0;
      hold_item[q] = -1;
      hold_next[q] = 1'b0;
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

    // hit list: one event at a time
    int gap = 0;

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

      answer_read(q);

      if (!presenting[q] && offer_queue[q].size() > 0) begin
        if (gap > 0) begin
          gap--;
        end else begin
          offer_event(q, offer_queue[q][0]);
          reads_in_event[q] = 0;
        end
      end
      event_valid[q] <= presenting[q];
    end

    // peak list and window store
    int window_wait = 0;

    always @(posedge clk) begin : windows
      bit held;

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

      answer_row(q, win_valid[q]);

      if (!windows_on[q] && window_queue[q].size() > 0) begin
        held = window_queue[q][0] == hold_item[q] && cycle < release_at[q];
        if (window_wait > 0 && window_queue[q][0] != hold_item[q]) begin
          window_wait--;
        end else if (!held) begin
          offer_windows(q);
        end
      end
      win_valid[q] <= windows_on[q];
    end

    `include "stage_quadrant.svh"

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

  // the fragment is compared word by word, and variant B has no rule across fragments
  function automatic void close_fragment(input int q, input item_t item);
    received[q].delete();
  endfunction

  // every event that is not a marker also starts, and the first after a hold line is held back
  function automatic bit read_event(input int quadrant);
    if (!read_item(quadrant))
      return 1'b0;
    if (!items[$].marker) begin
      start_queue[quadrant].push_back(items.size() - 1);
      if (hold_next[quadrant]) begin
        hold_item[quadrant] = items.size() - 1;
        hold_next[quadrant] = 1'b0;
        release_at[quadrant] = 64'h7fff_ffff_ffff_ffff;
      end
    end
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
        if (fields != 1 || !read_event(quadrant)) begin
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
    open_vectors("variant_b_tb");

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
