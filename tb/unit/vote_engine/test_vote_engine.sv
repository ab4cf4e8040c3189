`timescale 1ns/1ps

module vote_bench #(
  parameter int QUADRANT = 0
) (
  input logic clk,
  input logic enable
);
  `include "test_tally.svh"

  localparam int BANKS = 8;
  localparam int PAGES = 2;
  localparam int MONITORS = BANKS * PAGES;
  localparam int CELLS = 1024;
  localparam int SCAN_LATENCY = 5;
  localparam int CLEAR_CYCLES = 1024;
  localparam int CLUSTER_CYCLES = 8;
  localparam int MAX_WORDS = 1 << 19;
  localparam int MAX_MARKERS = 4096;
  localparam int REPORTS = 4;

  // the engine's own limits are not known to the testbench, so these are its own bounds
  localparam int CLEAR_SLACK = 8;
  localparam int DONE_BOUND = 8;
  localparam int READY_BOUND = 64;

  // the stage chapter's vote stage takes 8N + 26 cycles, 26 after the last cluster's slot
  localparam int STAGE_CYCLES = 26;

  string test_name = "nominal";
  string vectors = ".";
  string plant = "";

  // cycle count
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // deterministic random numbers, one stream per agent so that the order of
  // the agents within a clock edge cannot change them
  logic [63:0] random_state [2] = '{64'h9e3779b97f4a7c15, 64'hc2b2ae3d27d4eb4f};

  function automatic int random_below(input int stream, input int limit);
    logic [63:0] state;
    state = random_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    random_state[stream] = state;
    return limit <= 1 ? 0 : int'(state[62:32] % 31'(limit));
  endfunction

  // device under test
  logic        rst = 1'b0;
  logic        clearing;
  logic        in_valid;
  logic        in_ready;
  logic        in_end;
  logic [63:0] in_word;
  logic        scan_ready;
  logic [31:0] scan_tag;
  logic        scan_start;
  logic        scan_valid;
  logic [9:0]  scan_address;
  logic [87:0] scan_cells;
  logic        scan_done;

  vote_engine #(
    .QUADRANT(QUADRANT)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .clearing     (clearing),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_end       (in_end),
    .in_word      (in_word),
    .scan_ready   (scan_ready),
    .scan_tag     (scan_tag),
    .scan_start   (scan_start),
    .scan_valid   (scan_valid),
    .scan_address (scan_address),
    .scan_cells   (scan_cells),
    .scan_done    (scan_done)
  );

  // read-modify-write monitors on every block RAM
  wire [MONITORS-1:0][31:0] monitor_reads;
  wire [MONITORS-1:0][31:0] monitor_hazards;
  wire [MONITORS-1:0][31:0] monitor_late;
  wire [MONITORS-1:0][31:0] monitor_stray;
  wire [MONITORS-1:0][31:0] monitor_longest;

  for (genvar b = 0; b < BANKS; b++) begin : bank_monitor
    for (genvar p = 0; p < PAGES; p++) begin : page_monitor
      rmw_monitor #(
        .BANK(b),
        .PAGE(p)
      ) monitor (
        .clk          (clk),
        .rst          (rst),
        .clearing     (clearing),
        .enable_a     (dut.accumulator.bank[b].page[p].ram.enable_a),
        .write_a      (dut.accumulator.bank[b].page[p].ram.write_a),
        .address_a    (dut.accumulator.bank[b].page[p].ram.address_a),
        .enable_b     (dut.accumulator.bank[b].page[p].ram.enable_b),
        .write_b      (dut.accumulator.bank[b].page[p].ram.write_b),
        .address_b    (dut.accumulator.bank[b].page[p].ram.address_b),
        .reads        (monitor_reads[PAGES * b + p]),
        .hazards      (monitor_hazards[PAGES * b + p]),
        .late_writes  (monitor_late[PAGES * b + p]),
        .stray_writes (monitor_stray[PAGES * b + p]),
        .longest      (monitor_longest[PAGES * b + p])
      );
    end
  end

  // stimulus, bit 64 marks an end marker
  logic [64:0] stimulus [MAX_WORDS];
  int          stimulus_count = 0;
  int          marker_count = 0;

  task automatic load_stimulus(input string path, input int event_limit);
    int file;
    int fields;
    int end_flag;
    logic [63:0] word;

    file = $fopen(path, "r");
    if (file == 0) begin
      check(1'b0, $sformatf("cannot open %s", path));
      finish(test_name);
    end
    while (!$feof(file) && (event_limit == 0 || marker_count < event_limit)) begin
      fields = $fscanf(file, "%d %h\n", end_flag, word);
      if (fields == 2) begin
        if (stimulus_count == MAX_WORDS) begin
          check(1'b0, $sformatf("%s holds more than %0d words", path, MAX_WORDS));
          finish(test_name);
        end
        stimulus[stimulus_count] = {end_flag[0], word};
        stimulus_count++;
        if (end_flag[0])
          marker_count++;
      end else if (fields != -1) begin
        check(1'b0, $sformatf("%s: unparsed line after word %0d", path, stimulus_count));
        finish(test_name);
      end
    end
    $fclose(file);
  endtask

  // input agent, a word once offered stays offered until it is taken
  int next_word = 0;
  bit offer_every_cycle = 1'b1;
  int offer_percent = 100;
  bit agent_enable = 1'b0;
  bit input_hold = 1'b0;
  bit idle_unknown = 1'b0;

  always @(posedge clk) begin : input_agent
    bit accepted;
    bit offer;

    accepted = in_valid === 1'b1 && in_ready === 1'b1;
    if (agent_enable && accepted)
      next_word = next_word + 1;

    if (in_valid === 1'b1 && !accepted)
      offer = next_word < stimulus_count;
    else
      offer = !input_hold && next_word < stimulus_count &&
              (offer_every_cycle || random_below(0, 100) < offer_percent);

    if (agent_enable && offer) begin
      in_valid <= 1'b1;
      in_end <= stimulus[next_word][64];
      in_word <= stimulus[next_word][63:0];
    end else if (agent_enable) begin
      in_valid <= 1'b0;
      in_end <= 1'b0;
      in_word <= idle_unknown ? 'x : '0;
    end
  end

  task automatic skip_to_next_event();
    while (next_word < stimulus_count && !stimulus[next_word][64])
      next_word++;
    if (next_word < stimulus_count)
      next_word++;
  endtask

  // scan agent
  int scan_delay_min = 0;
  int scan_delay_max = 0;
  int stray_percent = 0;
  bit scan_hold = 1'b0;
  bit scan_armed = 1'b0;
  int scan_wait = 0;
  int stray_pulses = 0;

  always @(posedge clk) begin : scan_agent
    if (!agent_enable) begin
      scan_armed = 1'b0;
    end else if (scan_start === 1'b1 && scan_ready === 1'b1) begin
      scan_start <= 1'b0;
      scan_armed = 1'b0;
    end else if (scan_ready === 1'b1 && !scan_hold && rst === 1'b0) begin
      if (!scan_armed) begin
        scan_armed = 1'b1;
        scan_wait = scan_delay_min + random_below(1, scan_delay_max - scan_delay_min + 1);
      end
      if (scan_wait == 0)
        scan_start <= 1'b1;
      else
        scan_wait--;
    end else begin
      scan_armed = 1'b0;
      if (rst === 1'b0 && scan_ready === 1'b0 && random_below(1, 100) < stray_percent) begin
        scan_start <= 1'b1;
        stray_pulses++;
      end else begin
        scan_start <= 1'b0;
      end
    end
  end

  // expected pages, read in marker order
  int          pages_file = 0;
  logic [87:0] expected_page [CELLS];
  logic [31:0] expected_tag;
  bit          skip_allowed = 1'b0;
  int          pages_skipped = 0;

  task automatic load_page(input logic [31:0] tag, output bit found);
    int fields;
    logic [31:0] block_tag;

    found = 1'b0;
    forever begin
      fields = $fscanf(pages_file, "%h\n", block_tag);
      if (fields != 1)
        return;
      for (int address = 0; address < CELLS; address++) begin
        fields = $fscanf(pages_file, "%h\n", expected_page[address]);
        if (fields != 1)
          return;
      end
      if (block_tag == tag) begin
        expected_tag = block_tag;
        found = 1'b1;
        return;
      end
      pages_skipped++;
      if (!skip_allowed)
        check(1'b0, $sformatf("event %08h was never scanned", block_tag));
    end
  endtask

  // monitor state
  logic [31:0] marker_tags [MAX_MARKERS];
  int          markers_accepted = 0;
  int          scans_started = 0;
  int          scans_done = 0;
  int          scans_aborted = 0;
  bit          reset_seen = 1'b0;

  bit     scan_running = 1'b0;
  longint scan_start_cycle = 0;
  longint last_cell_cycle = 0;
  int     scan_index = 0;
  int     scan_errors = 0;
  int     scan_reports = 0;
  int     cell_mismatches = 0;
  int     cell_reports = 0;
  int     pages_compared = 0;
  int     pages_matched = 0;
  int     done_latency_min = 1 << 30;
  int     done_latency_max = 0;
  bit     plant_page = 1'b0;

  longint last_cluster_cycle = -1;
  longint marker_cycle = 0;
  bit     marker_ready_pending = 1'b0;
  bit     cluster_run = 1'b0;
  int     clusters_accepted = 0;
  int     ready_errors = 0;
  int     ready_reports = 0;
  int     unknown_errors = 0;
  int     unknown_reports = 0;
  int     marker_stall_cycles = 0;
  int     interval_min = 1 << 30;
  int     interval_max = 0;
  int     ready_latency_max = 0;
  longint stage_bound = 0;
  int     stage_excess_max = -1000;
  int     stage_over = 0;

  function automatic void scan_error(input string what);
    scan_errors++;
    if (scan_reports < REPORTS)
      $display("FAIL: %0d ns: %s", $time, what);
    scan_reports++;
  endfunction

  function automatic void ready_error(input string what);
    ready_errors++;
    if (ready_reports < REPORTS)
      $display("FAIL: %0d ns: %s", $time, what);
    ready_reports++;
  endfunction

  function automatic void unknown_error(input string what);
    unknown_errors++;
    if (unknown_reports < REPORTS)
      $display("FAIL: %0d ns: unknown %s", $time, what);
    unknown_reports++;
  endfunction

  // $isunknown of a concatenation reports known bits as unknown in Icarus 13
  function automatic bit unknown(input logic [127:0] value);
    return ^value === 1'bx;
  endfunction

  // outputs that must be known from the first reset on
  task automatic check_known();
    if (unknown({clearing, in_ready, scan_ready, scan_valid, scan_done}))
      unknown_error($sformatf("control output: clearing %b in_ready %b scan_ready %b scan_valid %b scan_done %b",
                              clearing, in_ready, scan_ready, scan_valid, scan_done));
    if (scan_ready === 1'b1 && unknown(scan_tag))
      unknown_error("scan_tag while scan_ready");
    if (scan_valid === 1'b1 && unknown({scan_address, scan_cells}))
      unknown_error("scan cells while scan_valid");
  endtask

  // in_ready, marker stalls and scan_ready against the pages the testbench counts
  task automatic check_handshake(input int waiting, input int unscanned);
    bit expected_ready;
    longint since;

    since = last_cluster_cycle < 0 ? 64'd1000 : cycle - last_cluster_cycle;
    if (in_end === 1'b1)
      expected_ready = clearing === 1'b0 && waiting == 0;
    else
      expected_ready = clearing === 1'b0 && since >= CLUSTER_CYCLES;
    if (in_ready !== expected_ready && in_end !== 1'bx)
      ready_error($sformatf("in_ready %b for a %s, expected %b (clearing %b, %0d pages waiting, %0d cycles since the last cluster)",
                            in_ready, in_end === 1'b1 ? "marker" : "cluster", expected_ready, clearing,
                            waiting, since));

    if (clearing === 1'b1 && (scan_ready !== 1'b0 || scan_valid !== 1'b0))
      ready_error("scan port active while clearing");
    if (scan_ready === 1'b1 && unscanned == 0)
      ready_error("scan_ready with no page waiting");

    if (in_valid === 1'b1 && in_end === 1'b1 && in_ready === 1'b0 && clearing === 1'b0)
      marker_stall_cycles++;

    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      if (in_end === 1'b1) begin
        marker_tags[markers_accepted % MAX_MARKERS] = in_word[31:0];
        markers_accepted++;
        marker_cycle = cycle;
        marker_ready_pending = 1'b1;
        stage_bound = (last_cluster_cycle + CLUSTER_CYCLES > cycle ? last_cluster_cycle + CLUSTER_CYCLES : cycle) +
                      STAGE_CYCLES;
        cluster_run = 1'b0;
      end else begin
        if (last_cluster_cycle >= 0) begin
          if (since < interval_min)
            interval_min = int'(since);
          if (cluster_run && since > interval_max)
            interval_max = int'(since);
        end
        clusters_accepted++;
        last_cluster_cycle = cycle;
        cluster_run = 1'b1;
      end
    end else if (in_valid !== 1'b1) begin
      cluster_run = 1'b0;
    end

    if (marker_ready_pending) begin
      if (scan_ready === 1'b1) begin
        if (cycle - marker_cycle > ready_latency_max)
          ready_latency_max = int'(cycle - marker_cycle);
        if (cycle - stage_bound > stage_excess_max)
          stage_excess_max = int'(cycle - stage_bound);
        if (cycle > stage_bound)
          stage_over++;
        marker_ready_pending = 1'b0;
      end else if (unscanned == 1 && cycle - marker_cycle > READY_BOUND) begin
        ready_error($sformatf("scan_ready not raised within %0d cycles of the marker", READY_BOUND));
        marker_ready_pending = 1'b0;
      end
    end
  endtask

  bit planted_page = 1'b0;

  function automatic bit planted_cell(input int address, input int bank);
    return planted_page && address == 100 && bank == 3;
  endfunction

  // scan timing and the page cell by cell against the model
  task automatic check_scan(input int markers_before);
    bit found;

    if (scan_start === 1'b1 && scan_ready === 1'b1) begin
      if (scan_running)
        scan_error("scan taken while the previous scan runs");
      if (scans_started >= markers_before)
        scan_error("scan taken with no page waiting");
      else if (scan_tag !== marker_tags[scans_started % MAX_MARKERS])
        scan_error($sformatf("scan tag %08h, expected %08h", scan_tag, marker_tags[scans_started % MAX_MARKERS]));
      scans_started++;
      scan_running = 1'b1;
      scan_start_cycle = cycle;
      scan_index = 0;
      cell_mismatches = 0;
      load_page(scan_tag, found);
      if (!found) begin
        check(1'b0, $sformatf("no expected page for tag %08h", scan_tag));
        finish(test_name);
      end
      planted_page = plant_page;
      if (plant_page) begin
        expected_page[100][3 * 11] = !expected_page[100][3 * 11];
        plant_page = 1'b0;
        $display("planted: expected cell a=3 n=100 of event %08h altered", scan_tag);
      end
    end

    if (scan_valid === 1'b1) begin
      if (!scan_running || scan_index >= CELLS) begin
        scan_error("scan_valid with no scan taken");
      end else begin
        if (cycle != scan_start_cycle + SCAN_LATENCY + scan_index)
          scan_error($sformatf("cell %0d of event %08h in cycle %0d after scan_start, expected %0d",
                               scan_index, expected_tag, cycle - scan_start_cycle, SCAN_LATENCY + scan_index));
        if (scan_address !== 10'(scan_index))
          scan_error($sformatf("scan_address %0d, expected %0d", scan_address, scan_index));
        for (int b = 0; b < BANKS; b++) begin
          if (scan_cells[11 * b +: 11] !== expected_page[scan_index][11 * b +: 11]) begin
            cell_mismatches++;
            if (cell_reports < REPORTS || planted_cell(scan_index, b))
              $display("FAIL: event %08h cell a=%0d n=%0d is %0d, model %0d", expected_tag,
                       8 * (scan_index >> 7) + b, scan_index % 128, scan_cells[11 * b +: 11],
                       expected_page[scan_index][11 * b +: 11]);
            cell_reports++;
          end
        end
        scan_index++;
        last_cell_cycle = cycle;
      end
    end else if (scan_running && scan_index < CELLS && cycle >= scan_start_cycle + SCAN_LATENCY) begin
      scan_error($sformatf("scan_valid low at cell %0d of event %08h", scan_index, expected_tag));
      scan_index = CELLS;
      last_cell_cycle = cycle;
    end

    if (scan_done === 1'b1) begin
      if (!scan_running || scan_index < CELLS) begin
        scan_error("scan_done before the last cell or with no scan");
      end else begin
        if (cycle - last_cell_cycle < done_latency_min)
          done_latency_min = int'(cycle - last_cell_cycle);
        if (cycle - last_cell_cycle > done_latency_max)
          done_latency_max = int'(cycle - last_cell_cycle);
        pages_compared++;
        if (cell_mismatches == 0)
          pages_matched++;
        else
          $display("FAIL: event %08h differs from the model in %0d cells", expected_tag, cell_mismatches);
        scans_done++;
      end
      scan_running = 1'b0;
    end else if (scan_running && scan_index == CELLS && cycle > last_cell_cycle + DONE_BOUND) begin
      scan_error($sformatf("no scan_done within %0d cycles of the last cell", DONE_BOUND));
      scan_running = 1'b0;
      scans_done++;
    end
  endtask

  always @(posedge rst) begin
    reset_seen = 1'b1;
    if (scan_running)
      scans_aborted++;
    scan_running = 1'b0;
    markers_accepted = 0;
    scans_started = 0;
    scans_done = 0;
    last_cluster_cycle = -1;
    marker_ready_pending = 1'b0;
    cluster_run = 1'b0;
  end

  // one monitor, so that every check of an edge sees the counts from before it
  always @(posedge clk) begin : monitor
    int waiting;
    int unscanned;
    int markers_before;

    if (reset_seen) begin
      check_known();
      if (rst === 1'b1) begin
        if (clearing !== 1'b1 || in_ready !== 1'b0 || scan_ready !== 1'b0 || scan_valid !== 1'b0)
          ready_error($sformatf("in reset: clearing %b in_ready %b scan_ready %b scan_valid %b",
                                clearing, in_ready, scan_ready, scan_valid));
      end else begin
        waiting = markers_accepted - scans_done;
        unscanned = markers_accepted - scans_started;
        markers_before = markers_accepted;
        check_handshake(waiting, unscanned);
        check_scan(markers_before);
      end
    end
  end

  // reset, asserted between clock edges and released just after one
  task automatic assert_reset(input real offset);
    @(posedge clk);
    #(offset);
    rst = 1'b1;
    #1;
    check(clearing === 1'b1 && in_ready === 1'b0,
          $sformatf("clearing %b and in_ready %b right after the asynchronous reset", clearing, in_ready));
  endtask

  // released 1 ns after an edge, as a reset synchronizer does, so every simulator
  // sees the first edge out of reset at the same place
  task automatic release_reset(input int cycles);
    repeat (cycles) @(posedge clk);
    #1;
    rst = 1'b0;
  endtask

  // clear length and the first accesses after the reset and after the clear
  task automatic check_clear();
    int clear_cycles;
    bit first_refused;
    bit first_taken;

    @(posedge clk);
    clear_cycles = 1;
    first_refused = in_valid === 1'b1 && in_ready === 1'b0 && clearing === 1'b1;
    while (clearing === 1'b1 && clear_cycles < 4 * CLEAR_CYCLES) begin
      @(posedge clk);
      clear_cycles++;
    end
    first_taken = in_valid === 1'b1 && in_ready === 1'b1;
    $display("clear: clearing low %0d cycles after the reset release", clear_cycles - 1);
    check(clear_cycles - 1 >= CLEAR_CYCLES && clear_cycles - 1 <= CLEAR_CYCLES + CLEAR_SLACK,
          $sformatf("clearing fell %0d cycles after the release, expected %0d to %0d", clear_cycles - 1,
                    CLEAR_CYCLES, CLEAR_CYCLES + CLEAR_SLACK));
    check(first_refused, "a cluster offered in the first cycle after the reset is refused");
    check(first_taken, "a cluster offered in the first cycle after the clear is taken");
  endtask

  task automatic wait_for_clusters(input int count);
    int start;
    start = clusters_accepted;
    while (clusters_accepted - start < count)
      @(posedge clk);
  endtask

  task automatic wait_for_markers(input int count);
    while (markers_accepted < count)
      @(posedge clk);
  endtask

  // hazard plant, one read of a cell whose write is pending; the block RAM's
  // own input nets are forced, so the fault lasts for exactly one edge
  logic [9:0] plant_address;

  task automatic plant_hazard();
    wait_for_clusters(40);
    while (dut.accumulator.bank[3].page[0].ram.enable_a !== 1'b1)
      @(posedge clk);
    plant_address = dut.accumulator.bank[3].page[0].ram.address_a;
    $display("planted: bank 3 page 0 reads cell %0d again one cycle after its first read", plant_address);
    @(negedge clk);
    force dut.accumulator.bank[3].page[0].ram.enable_a = 1'b1;
    force dut.accumulator.bank[3].page[0].ram.address_a = plant_address;
    @(posedge clk);
    #1;
    release dut.accumulator.bank[3].page[0].ram.enable_a;
    release dut.accumulator.bank[3].page[0].ram.address_a;
  endtask

  function automatic int total(input logic [MONITORS-1:0][31:0] counts);
    int sum = 0;
    for (int i = 0; i < MONITORS; i++)
      sum += int'(counts[i]);
    return sum;
  endfunction

  function automatic int largest(input logic [MONITORS-1:0][31:0] counts);
    int value = 0;
    for (int i = 0; i < MONITORS; i++)
      if (int'(counts[i]) > value)
        value = int'(counts[i]);
    return value;
  endfunction

  // test sequence
  int     event_limit = 0;
  int     seed = 1;
  longint cycle_limit;
  string  case_name;

  initial begin
    #1;
    if (enable)
      run();
  end

  task automatic run();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("vectors=%s", vectors));
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("events=%d", event_limit));
    if ($value$plusargs("seed=%d", seed))
      random_state[0] = random_state[0] ^ 64'(seed);

    case_name = "nominal";
    if (test_name == "nominal") begin
      offer_every_cycle = 1'b0;
      offer_percent = 70;
      scan_delay_max = 300;
    end else if (test_name == "directed") begin
      case_name = "directed";
      scan_delay_max = 20;
    end else if (test_name == "late_scan") begin
      scan_delay_min = 2500;
      scan_delay_max = 3500;
      stray_percent = 2;
    end else if (test_name == "reset_mid_vote") begin
      case_name = "reset";
      skip_allowed = 1'b1;
    end else if (test_name == "four_state") begin
      if (event_limit == 0)
        event_limit = 4;
      offer_every_cycle = 1'b0;
      offer_percent = 50;
      scan_delay_max = 50;
      idle_unknown = 1'b1;
    end else if (test_name != "back_to_back" && test_name != "stage_cycles") begin
      check(1'b0, $sformatf("unknown test %s", test_name));
      finish(test_name);
    end
    plant_page = plant == "page";

    load_stimulus($sformatf("%s/%s_q%0d.stim", vectors, case_name, QUADRANT), event_limit);
    pages_file = $fopen($sformatf("%s/%s_q%0d.pages", vectors, case_name, QUADRANT), "r");
    if (pages_file == 0) begin
      check(1'b0, $sformatf("cannot open %s/%s_q%0d.pages", vectors, case_name, QUADRANT));
      finish(test_name);
    end
    $display("%s: quadrant %0d, %0d words, %0d events", test_name, QUADRANT, stimulus_count, marker_count);

    // inputs stay unknown until the reset in the four-state test
    if (test_name != "four_state") begin
      in_valid = 1'b0;
      in_end = 1'b0;
      in_word = '0;
      scan_start = 1'b0;
      agent_enable = 1'b1;
    end
    input_hold = 1'b1;
    assert_reset(3.0);
    repeat (4) @(posedge clk);
    agent_enable = 1'b1;
    input_hold = 1'b0;
    release_reset(4);
    if (test_name == "reset_mid_vote") begin
      // a reset in the middle of the clear restarts it
      repeat (500) @(posedge clk);
      check(clearing === 1'b1, "clear still running 500 cycles after the release");
      assert_reset(2.0);
      release_reset(3);
    end
    check_clear();

    cycle_limit = cycle + 64'(stimulus_count) * 12 + 64'(marker_count) * 4000 + 20000;

    if (plant == "hazard")
      plant_hazard();

    if (test_name == "reset_mid_vote") begin
      // first reset: the page of event 0 half scanned, event 1 at cluster 200
      scan_hold = 1'b1;
      wait_for_markers(1);
      wait_for_clusters(136);
      scan_hold = 1'b0;
      wait_for_clusters(64);
      check(scan_running && scan_index > 0 && scan_index < CELLS,
            $sformatf("first reset meets a scan in progress (at cell %0d)", scan_index));
      assert_reset(4.5);
      skip_to_next_event();
      release_reset(6);
      check_clear();

      // second reset: event 6 waits for its scan, event 7 at cluster 200
      wait_for_markers(4);
      while (scans_started < 4)
        @(posedge clk);
      scan_hold = 1'b1;
      wait_for_markers(5);
      wait_for_clusters(200);
      check(scan_ready === 1'b1 && !scan_running, "second reset meets a page waiting for its scan");
      assert_reset(7.0);
      skip_to_next_event();
      scan_hold = 1'b0;
      release_reset(10);
      check_clear();
    end

    while (!(next_word >= stimulus_count && markers_accepted == scans_done && !scan_running &&
             scan_ready === 1'b0 && in_valid === 1'b0) && cycle < cycle_limit)
      @(posedge clk);
    repeat (40) @(posedge clk);

    // results
    check(cycle < cycle_limit, $sformatf("run ended before the cycle limit (%0d words of %0d taken)",
                                         next_word, stimulus_count));
    if (test_name == "reset_mid_vote") begin
      check(pages_compared == 8, $sformatf("%0d pages compared after the resets, expected 8", pages_compared));
      check(scans_aborted == 1 && pages_skipped == 3,
            $sformatf("%0d scans cut and %0d pages never scanned, expected 1 and 3", scans_aborted, pages_skipped));
    end else begin
      check(pages_compared == marker_count,
            $sformatf("%0d pages compared, %0d events sent", pages_compared, marker_count));
    end
    check(pages_compared > 0 && pages_matched == pages_compared,
          $sformatf("%0d of %0d pages equal the model", pages_matched, pages_compared));
    check(scan_errors == 0, $sformatf("%0d scan port errors", scan_errors));
    check(ready_errors == 0, $sformatf("%0d handshake errors", ready_errors));
    check(unknown_errors == 0, $sformatf("%0d cycles with unknown outputs", unknown_errors));
    check(total(monitor_reads) > 0, "block RAM reads observed");
    check(total(monitor_hazards) == 0, $sformatf("%0d read-modify-write hazards", total(monitor_hazards)));
    check(total(monitor_late) == 0,
          $sformatf("%0d write-backs later than seven cycles", total(monitor_late)));
    check(total(monitor_stray) == 0, $sformatf("%0d writes without a read", total(monitor_stray)));
    check(interval_min >= CLUSTER_CYCLES,
          $sformatf("clusters taken %0d cycles apart, at least %0d required", interval_min, CLUSTER_CYCLES));
    if (offer_every_cycle && test_name != "reset_mid_vote")
      check(interval_max == CLUSTER_CYCLES,
            $sformatf("clusters offered every cycle taken up to %0d cycles apart", interval_max));
    if (test_name == "stage_cycles")
      check(stage_over == 0, $sformatf("%0d of %0d pages ready up to %0d cycles after the vote stage's 8N + %0d",
                                       stage_over, markers_accepted, stage_excess_max, STAGE_CYCLES));
    if (test_name == "late_scan") begin
      check(marker_stall_cycles > 0, "a late scan stalled an end marker");
      check(stray_pulses > 0, "scan_start pulses without scan_ready were sent");
    end

    $display("%s: %0d cycles, %0d clusters, %0d pages, %0d block RAM reads, write-back at most %0d cycles after the read",
             test_name, cycle, clusters_accepted, pages_compared, total(monitor_reads), largest(monitor_longest));
    $display("%s: scan_done %0d to %0d cycles after the last cell, scan_ready at most %0d cycles after the marker, %0d marker stall cycles",
             test_name, done_latency_min, done_latency_max, ready_latency_max, marker_stall_cycles);
    $display("%s: page ready at most %0d cycles after 8N + %0d", test_name, stage_excess_max, STAGE_CYCLES);
    finish(test_name);
  endtask

endmodule

module test_vote_engine;

  logic       clk = 1'b0;
  int         quadrant = 0;
  logic [3:0] selected = '0;

  initial begin
    void'($value$plusargs("quadrant=%d", quadrant));
    if (quadrant < 0 || quadrant > 3) begin
      $display("FAIL: quadrant %0d", quadrant);
      $display("test_vote_engine: 0 passed, 1 failed");
      $finish;
    end
    selected[quadrant] = 1'b1;
  end

  always #(500.0 / 90.0) clk = ~clk;

  // only the selected engine sees a clock, so the others cost no simulation time
  for (genvar q = 0; q < 4; q++) begin : quadrant_bench
    vote_bench #(
      .QUADRANT(q)
    ) bench (
      .clk    (clk && selected[q]),
      .enable (selected[q])
    );
  end

endmodule
