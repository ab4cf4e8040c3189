`timescale 1ns/1ps

module test_peak_finder;
  `include "test_tally.svh"
  `include "core_units_common.svh"

  localparam int CELLS = 1024;
  localparam int PEAKS = 16;
  localparam int EXPECTED_DEPTH = 8;

  // the vote engine shows the first cell 5 cycles after scan_start and pulses scan_done 2 cycles
  // after the last one
  localparam int SCAN_LATENCY = 5;
  localparam int DONE_DELAY = 2;

  // the stage chapter's peak scan, from the accepted scan_start to the list
  localparam int STAGE_CYCLES = 1176;

  string test_name = "model";
  string vectors = ".";
  int    page_limit = 0;
  int    ready_percent = 70;
  int    hold_every = 7;

  logic clk = 1'b0;
  always #(500.0 / 90.0) clk = ~clk;

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // device under test
  logic                rst = 1'b1;
  logic [10:0]         threshold = 11'd30;
  logic                scan_ready = 1'b0;
  logic [31:0]         scan_tag = '0;
  logic                scan_start;
  logic                scan_valid = 1'b0;
  logic [9:0]          scan_address = '0;
  logic [87:0]         scan_cells = '0;
  logic                scan_done = 1'b0;
  logic                list_valid;
  logic                list_ready = 1'b0;
  logic [31:0]         list_tag;
  logic [4:0]          list_count;
  logic [4:0]          list_found;
  logic                list_overflow;
  logic [15:0][12:0]   list_peaks;

  peak_finder dut (
    .clk           (clk),
    .rst           (rst),
    .threshold     (threshold),
    .scan_ready    (scan_ready),
    .scan_tag      (scan_tag),
    .scan_start    (scan_start),
    .scan_valid    (scan_valid),
    .scan_address  (scan_address),
    .scan_cells    (scan_cells),
    .scan_done     (scan_done),
    .list_valid    (list_valid),
    .list_ready    (list_ready),
    .list_tag      (list_tag),
    .list_count    (list_count),
    .list_found    (list_found),
    .list_overflow (list_overflow),
    .list_peaks    (list_peaks)
  );

  // page file, read one page ahead of the scan
  int          pages_file = 0;
  int          pages_read = 0;
  bit          pages_left = 1'b1;
  logic [87:0] page [CELLS];
  logic [31:0] page_tag;
  int          page_threshold;
  logic [5:0]  page_count;
  logic [5:0]  page_found;
  logic        page_overflow;
  logic [15:0][12:0] page_peaks;

  task automatic read_page();
    logic [63:0] keyword;
    int fields;
    int count;
    int found;
    int overflow;
    logic [15:0] word;

    pages_left = 1'b0;
    if (page_limit > 0 && pages_read >= page_limit)
      return;
    fields = $fscanf(pages_file, "%s %h %d\n", keyword, page_tag, page_threshold);
    if (fields == -1)
      return;
    if (fields != 3 || keyword != "page") begin
      check(1'b0, $sformatf("vectors: unparsed page header after page %0d", pages_read));
      return;
    end
    for (int address = 0; address < CELLS; address++)
      if ($fscanf(pages_file, "%h\n", page[address]) != 1) begin
        check(1'b0, $sformatf("vectors: page %08h ends at cell %0d", page_tag, address));
        return;
      end
    fields = $fscanf(pages_file, "%s %d %d %d", keyword, count, found, overflow);
    if (fields != 4 || keyword != "list") begin
      check(1'b0, $sformatf("vectors: page %08h has no list", page_tag));
      return;
    end
    page_count = 6'(count);
    page_found = 6'(found);
    page_overflow = overflow[0];
    for (int k = 0; k < PEAKS; k++) begin
      fields = $fscanf(pages_file, " %h", word);
      page_peaks[k] = word[12:0];
    end
    pages_left = 1'b1;
    pages_read++;
  endtask

  // expected lists in scan order
  logic [31:0]       expected_tag [EXPECTED_DEPTH];
  logic [5:0]        expected_count [EXPECTED_DEPTH];
  logic [5:0]        expected_found [EXPECTED_DEPTH];
  logic              expected_overflow [EXPECTED_DEPTH];
  logic [15:0][12:0] expected_peaks [EXPECTED_DEPTH];
  longint            expected_start [EXPECTED_DEPTH];
  int                expected_head = 0;
  int                expected_size = 0;

  // vote engine stand-in: offers a page, then shows its cells on consecutive cycles
  localparam int ENGINE_IDLE = 0;
  localparam int ENGINE_OFFER = 1;
  localparam int ENGINE_LATENCY = 2;
  localparam int ENGINE_CELLS = 3;
  localparam int ENGINE_DONE = 4;

  int  engine_state = ENGINE_IDLE;
  int  engine_wait = 0;
  int  engine_index = 0;
  int  engine_gap_max = 40;
  int  scans_started = 0;
  int  scans_aborted = 0;
  int  scan_budget = 1 << 30;

  function automatic logic [87:0] junk();
    logic [127:0] bits;
    bits = {random_word(1), random_word(1)};
    return bits[87:0];
  endfunction

  task automatic engine_offer();
    scan_ready = 1'b1;
    scan_tag = page_tag;
    threshold = 11'(page_threshold);
    engine_state = ENGINE_OFFER;
  endtask

  always @(posedge clk) begin : engine
    if (rst === 1'b1) begin
      if (engine_state != ENGINE_IDLE && engine_state != ENGINE_OFFER)
        read_page();
      if (engine_state != ENGINE_OFFER || scan_ready !== 1'b1)
        engine_state = ENGINE_IDLE;
      scan_valid <= 1'b0;
      scan_done <= 1'b0;
      scan_cells <= junk();
    end else begin
      scan_done <= 1'b0;
      case (engine_state)
        ENGINE_IDLE: begin
          scan_valid <= 1'b0;
          scan_cells <= junk();
          if (engine_wait > 0)
            engine_wait--;
          else if (pages_left && scan_budget > 0 &&
                   (threshold == 11'(page_threshold) || expected_size == 0)) begin
            scan_ready <= 1'b1;
            scan_tag <= page_tag;
            threshold <= 11'(page_threshold);
            engine_state = ENGINE_OFFER;
          end
        end
        ENGINE_OFFER:
          if (scan_start === 1'b1 && scan_ready === 1'b1) begin
            scan_ready <= 1'b0;
            scan_tag <= 32'(random_word(1));
            push_expected();
            scans_started++;
            scan_budget--;
            engine_wait = SCAN_LATENCY - 2;
            engine_state = ENGINE_LATENCY;
          end
        ENGINE_LATENCY:
          if (engine_wait > 0) begin
            engine_wait--;
          end else begin
            engine_index = 0;
            engine_state = ENGINE_CELLS;
          end
        default: ;
      endcase

      if (engine_state == ENGINE_CELLS) begin
        if (engine_index < CELLS) begin
          scan_valid <= 1'b1;
          scan_address <= 10'(engine_index);
          scan_cells <= page[engine_index];
          engine_index++;
        end else begin
          scan_valid <= 1'b0;
          scan_cells <= junk();
          engine_wait = DONE_DELAY - 1;
          engine_state = ENGINE_DONE;
        end
      end else if (engine_state == ENGINE_DONE) begin
        if (engine_wait > 0) begin
          engine_wait--;
        end else begin
          scan_done <= 1'b1;
          read_page();
          engine_wait = random_below(1, engine_gap_max + 1);
          engine_state = ENGINE_IDLE;
        end
      end
    end
  end

  task automatic push_expected();
    int slot;
    if (expected_size == EXPECTED_DEPTH) begin
      check(1'b0, "peak_drain: more than 8 lists outstanding");
      return;
    end
    slot = (expected_head + expected_size) % EXPECTED_DEPTH;
    expected_tag[slot] = page_tag;
    expected_count[slot] = page_count;
    expected_found[slot] = page_found;
    expected_overflow[slot] = page_overflow;
    expected_peaks[slot] = page_peaks;
    expected_start[slot] = cycle;
    expected_size++;
  endtask

  // list consumer
  always @(posedge clk) begin : consumer
    if (rst === 1'b1)
      list_ready <= 1'b0;
    else if (hold_every > 0 && (cycle / 997) % hold_every == 3)
      list_ready <= 1'b0;
    else
      list_ready <= random_below(0, 100) < ready_percent;
  end

  // checks
  int     lists_checked = 0;
  int     lists_matched = 0;
  int     list_errors = 0;
  int     count_errors = 0;
  int     tag_errors = 0;
  int     hold_errors = 0;
  int     quiet_errors = 0;
  int     extra_lists = 0;
  int     unknown_errors = 0;
  int     latency_max = 0;
  int     latency_over = 0;
  int     quiet_cycles = 0;
  bit     previous_stalled = 1'b0;
  bit     previous_valid = 1'b0;
  longint last_pop = 0;
  bit     reset_seen = 1'b0;

  always @(posedge clk) begin : monitor
    int slot;
    int latency;
    logic [15:0][12:0] observed_peaks;
    logic [4:0] observed_found;
    logic [31:0] observed_tag;
    bit peaks_ok;

    if (reset_seen && four_state &&
        (unknown({scan_start, list_valid}) || (list_valid === 1'b1 &&
         unknown({list_tag, list_count, list_found, list_overflow})) || planted("unknown"))) begin
      unknown_errors++;
      report(unknown_errors, $sformatf("unknown: control output after reset: scan_start %b list_valid %b",
                                       scan_start, list_valid));
    end

    // the power-up edge is not checked, because the reset takes effect there
    if (rst === 1'b1) begin
      quiet_cycles++;
      if (reset_seen && (scan_start !== 1'b0 || list_valid !== 1'b0 || planted("peak_reset"))) begin
        quiet_errors++;
        report(quiet_errors, $sformatf("peak_reset: in reset scan_start %b list_valid %b", scan_start, list_valid));
      end
      scans_aborted += expected_size;
      expected_size = 0;
      previous_stalled = 1'b0;
      previous_valid = 1'b0;
      last_pop = cycle;
    end else begin
      if (previous_stalled && (list_valid !== 1'b1 || planted("peak_hold"))) begin
        hold_errors++;
        report(hold_errors, "peak_hold: list_valid withdrawn before list_ready");
      end

      if (list_valid === 1'b1 && expected_size == 0) begin
        if (!previous_valid) begin
          extra_lists++;
          report(extra_lists, $sformatf("peak_drain: list %08h with no scan outstanding", list_tag));
        end
      end else if (list_valid === 1'b1) begin
        slot = expected_head;
        if (!previous_valid) begin
          // cycles from the accepting edge to the edge that registers list_valid
          latency = int'(cycle - (expected_start[slot] > last_pop ? expected_start[slot] : last_pop)) - 1;
          if (planted("peak_latency"))
            latency += STAGE_CYCLES;
          if (latency > latency_max)
            latency_max = latency;
          if (latency > STAGE_CYCLES) begin
            latency_over++;
            report(latency_over, $sformatf("peak_latency: list %08h after %0d cycles, stage chapter %0d",
                                           expected_tag[slot], latency, STAGE_CYCLES));
          end
        end

        if (list_ready === 1'b1) begin
          observed_peaks = list_peaks;
          observed_found = list_found;
          observed_tag = list_tag;
          if (expected_count[slot] > 0 && planted("peak_list"))
            observed_peaks[0][0] = ~observed_peaks[0][0];
          if (planted("peak_count"))
            observed_found = observed_found + 5'd1;
          if (planted("peak_tag"))
            observed_tag = ~observed_tag;

          peaks_ok = 1'b1;
          for (int k = 0; k < PEAKS; k++)
            if (k < expected_count[slot] && observed_peaks[k] !== expected_peaks[slot][k])
              peaks_ok = 1'b0;
          lists_checked++;
          if (observed_tag !== expected_tag[slot]) begin
            tag_errors++;
            report(tag_errors, $sformatf("peak_tag: list tag %08h, scan tag %08h", observed_tag,
                                         expected_tag[slot]));
          end
          if ({1'b0, list_count} !== expected_count[slot] || {1'b0, observed_found} !== expected_found[slot] ||
              list_overflow !== expected_overflow[slot]) begin
            count_errors++;
            report(count_errors, $sformatf("peak_count: list %08h count %0d found %0d overflow %b, model %0d %0d %b",
                                           expected_tag[slot], list_count, observed_found, list_overflow,
                                           expected_count[slot], expected_found[slot], expected_overflow[slot]));
          end
          if (!peaks_ok) begin
            list_errors++;
            report(list_errors, $sformatf("peak_list: list %08h threshold %0d peaks %s, model %s",
                                          expected_tag[slot], threshold,
                                          peak_text(observed_peaks, list_count),
                                          peak_text(expected_peaks[slot], 5'(expected_count[slot]))));
          end
          if (peaks_ok && observed_tag === expected_tag[slot] && {1'b0, list_count} === expected_count[slot] &&
              {1'b0, observed_found} === expected_found[slot] && list_overflow === expected_overflow[slot])
            lists_matched++;
          expected_head = (expected_head + 1) % EXPECTED_DEPTH;
          expected_size--;
          last_pop = cycle;
        end
      end

      previous_valid = list_valid === 1'b1 && list_ready !== 1'b1;
      previous_stalled = previous_valid;
    end
    if (rst === 1'b1)
      reset_seen = 1'b1;
  end

  function automatic string peak_text(input logic [15:0][12:0] peaks, input logic [4:0] count);
    string text;
    logic [12:0] word;
    text = "none";
    for (int k = 0; k < PEAKS && k < int'(count); k++) begin
      word = peaks >> (13 * k);
      if (k == 0)
        text = $sformatf("(%0d,%0d)", word[12:7], word[6:0]);
      else
        text = {text, $sformatf(" (%0d,%0d)", word[12:7], word[6:0])};
    end
    return text;
  endfunction

  // sequences
  task automatic release_reset(input bit offer_now);
    @(posedge clk);
    #1;
    rst = 1'b0;
    if (offer_now && pages_left) begin
      scan_budget = 1;
      engine_offer();
    end
  endtask

  task automatic pulse_reset(input int cycles, input bit offer_now);
    @(posedge clk);
    #1;
    rst = 1'b1;
    repeat (cycles) @(posedge clk);
    release_reset(offer_now);
  endtask

  task automatic wait_scan_cell(input int target_cell);
    while (!(engine_state == ENGINE_CELLS && engine_index >= target_cell))
      @(posedge clk);
  endtask

  task automatic wait_idle(input longint limit);
    longint start;
    start = cycle;
    while (((pages_left && scan_budget > 0) || engine_state != ENGINE_IDLE || expected_size > 0) &&
           cycle - start < limit)
      @(posedge clk);
  endtask

  string file_name;
  int    reset_first_accepted = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("vectors=%s", vectors));
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("pages=%d", page_limit));
    four_state = $test$plusargs("four_state");

    case (test_name)
      "model": file_name = "peaks_model.vec";
      "directed": file_name = "peaks_directed.vec";
      "reset": file_name = "peaks_reset.vec";
      default: file_name = "";
    endcase
    if (file_name == "") begin
      check(1'b0, $sformatf("unknown test %s", test_name));
      finish(test_name);
    end
    pages_file = $fopen({vectors, "/", file_name}, "r");
    if (pages_file == 0) begin
      check(1'b0, $sformatf("cannot open %s/%s", vectors, file_name));
      finish(test_name);
    end
    read_page();
    check(pages_left, $sformatf("%s holds a page", file_name));

    repeat (4) @(posedge clk);
    if (test_name != "reset") begin
      release_reset(1'b0);
      wait_idle(4_000_000);
    end else begin
      // first scan after the reset starts on its first cycle
      scan_budget = 0;
      release_reset(1'b1);
      for (int wait_cycles = 0; wait_cycles < 8 && scans_started == 0; wait_cycles++) begin
        @(posedge clk);
        reset_first_accepted = wait_cycles + 1;
      end
      wait_idle(20000);

      // reset in mid-scan, then a page offered on the first cycle after it
      scan_budget = 1;
      wait_scan_cell(400);
      pulse_reset(3, 1'b1);
      wait_idle(20000);

      // reset in the tail after the last cell, before the list
      scan_budget = 1;
      wait_scan_cell(CELLS);
      repeat (20) @(posedge clk);
      pulse_reset(1, 1'b1);
      wait_idle(20000);

      // reset while a list waits for list_ready
      ready_percent = 0;
      hold_every = 0;
      scan_budget = 1;
      for (int wait_cycles = 0; wait_cycles < 20000 && list_valid !== 1'b1; wait_cycles++)
        @(posedge clk);
      repeat (5) @(posedge clk);
      pulse_reset(2, 1'b0);
      ready_percent = 70;
      hold_every = 7;
      wait_idle(20000);

      // reset with nothing in flight, then the rest of the pages
      repeat (10) @(posedge clk);
      pulse_reset(5, 1'b0);
      scan_budget = 1 << 30;
      wait_idle(400000);
    end
    repeat (20) @(posedge clk);

    check(!pages_left && expected_size == 0 && engine_state == ENGINE_IDLE,
          $sformatf("peak_drain: %0d pages read, %0d scans, %0d lists outstanding", pages_read, scans_started,
                    expected_size));
    if (planted("peak_drain"))
      check(1'b0, "peak_drain: planted list outstanding");
    check(lists_checked > 0 && lists_matched == lists_checked,
          $sformatf("peak_list: %0d of %0d lists equal to the model", lists_matched, lists_checked));
    check(list_errors == 0 && count_errors == 0 && tag_errors == 0,
          $sformatf("lists: %0d peak, %0d count, %0d tag mismatches", list_errors, count_errors, tag_errors));
    check(hold_errors == 0, $sformatf("peak_hold: %0d withdrawn lists", hold_errors));
    check(extra_lists == 0, $sformatf("peak_drain: %0d lists without a scan", extra_lists));
    check(latency_over == 0, $sformatf("peak_latency: %0d lists later than %0d cycles", latency_over, STAGE_CYCLES));
    check(quiet_errors == 0, $sformatf("peak_reset: %0d cycles active in reset", quiet_errors));
    check(unknown_errors == 0, $sformatf("unknown: %0d cycles", unknown_errors));
    if (test_name == "reset") begin
      check(scans_aborted == 3, $sformatf("reset: %0d scans aborted, 3 planned", scans_aborted));
      check(scans_started > 0 && reset_first_accepted <= 8,
            $sformatf("reset: scan offered on the first cycle after reset started after %0d edges",
                      reset_first_accepted));
    end
    $display("figures: pages %0d, lists %0d, scans aborted %0d, longest list latency %0d cycles, first start %0d",
             pages_read, lists_checked, scans_aborted, latency_max, reset_first_accepted);
    plant_finish();
    finish(test_name);
  end

  initial begin
    #(64'd25_000_000);
    $display("time-out: state %0d index %0d pages %0d scans %0d outstanding %0d list_valid %b",
             engine_state, engine_index, pages_read, scans_started, expected_size, list_valid);
    check(1'b0, "peak_drain: time-out");
    finish(test_name);
  end
endmodule
