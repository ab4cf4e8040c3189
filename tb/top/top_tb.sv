`timescale 1ns/1ps

module top_tb #(
  parameter string VARIANT = "A"
);
  import top_tb_pkg::*;
  `include "test_tally.svh"

  localparam real PAD_OUT = 4.7;
  localparam real PAD_BACK = 0.7;

  string test_name = "smoke";
  string plant = "none";
  string vector_directory = "build/top_tb/vectors/A/smoke";
  int    timeout_us = 4000;

  // oscillator, off nominal
  real osc_ppm = 25.0;
  reg  osc_25m = 1'b0;

  always begin
    #(20.0 * (1.0 + 1.0e-6 * osc_ppm));
    osc_25m = ~osc_25m;
  end

  // device
  wire [3:0]  link_clk_p;
  wire [7:0]  link_data_p;
  wire [3:0]  link_busy_p;
  wire        sdram_clk;
  wire        sdram_cke;
  wire        sdram_cs_n;
  wire        sdram_ras_n;
  wire        sdram_cas_n;
  wire        sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [3:0]  sdram_dqm;
  wire [31:0] sdram_dq;
  wire        rgmii_rxc;
  wire        rgmii_rx_ctl;
  wire [3:0]  rgmii_rxd;
  wire        rgmii_txc;
  wire        rgmii_tx_ctl;
  wire [3:0]  rgmii_txd;
  wire        phy_mdc;
  wire        phy_mdio;
  wire        phy_reset_n;

  tmc_top #(.VARIANT(VARIANT)) dut (
    .link_clk_p, .link_data_p, .link_busy_p, .osc_25m,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_a,
    .sdram_dqm, .sdram_dq,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .phy_mdc, .phy_mdio, .phy_reset_n, .phy_int_n(1'b1)
  );

  // The PHY reset wait is moved on to its last 500 cycles (10 us) before the control reset ends, so
  // that a run reaches traffic without 10 ms of idle simulation.
  initial begin
    #1000;
    dut.registers.phy_wait = 20'd499_500;
  end

  // stimulus, per link the events still to hand to its front end
  logic [63:0] cluster_words [$];
  logic [31:0] model_number [4][$];
  int          model_first [4][$];
  int          model_count [4][$];

  logic [31:0] send_number [4][$];
  int          send_first [4][$];
  int          send_count [4][$];
  int          send_options [4][$];
  int          events_handed [4];
  int          events_sent [4];
  bit          link_stop [4];

  initial
    for (int q = 0; q < 4; q++) begin
      events_handed[q] = 0;
      events_sent[q] = 0;
      link_stop[q] = 0;
    end

  // front ends with drifting clocks, lane skew and stalls inside frames
  for (genvar q = 0; q < 4; q++) begin : g_link
    link_tx_model #(.QUADRANT(2'(q))) front_end (
      .clock_p(link_clk_p[q]), .clock_n(), .data_p(link_data_p[2*q +: 2]), .data_n(), .busy(link_busy_p[q])
    );

    initial begin
      front_end.ppm_offset = 60.0 * (q - 1.5);
      front_end.wander_ppm = 40.0;
      front_end.wander_period = 37000.0 + 9000.0 * q;
      front_end.lane_skew[1] = 0.35 * q;
      front_end.clock_skew = 0.1 * q;
      front_end.fill_percent = 5;
      forever begin
        #50;
        while (send_number[q].size() > 0) begin
          for (int i = 0; i < send_count[q][0]; i++)
            front_end.queue_cluster(cluster_words[send_first[q][0] + i]);
          front_end.queue_event(send_number[q][0], 16'h0, send_options[q][0]);
          void'(send_number[q].pop_front());
          void'(send_first[q].pop_front());
          void'(send_count[q].pop_front());
          void'(send_options[q].pop_front());
          events_handed[q]++;
        end
        events_sent[q] = front_end.events_sent;
      end
    end

    always @(link_stop[q])
      if (link_stop[q])
        front_end.stop_clock();
      else
        front_end.resume_clock();
  end

  task automatic send_event(input int q, input int index, input int options = 0);
    send_number[q].push_back(model_number[q][index]);
    send_first[q].push_back(model_first[q][index]);
    send_count[q].push_back(model_count[q][index]);
    send_options[q].push_back(options);
  endtask

  // board between the SDRAM pins and the SDRAM, as in the memory budget
  logic        chip_clk = 1'b0;
  logic [19:0] chip_command = '0;
  logic [3:0]  chip_dqm = 4'hf;
  wire  [31:0] chip_dq;
  logic [31:0] chip_write_data = '0;
  logic        chip_write_float = 1'b1;
  logic [31:0] pin_read_data = '0;
  logic [3:0]  pin_read_enable = '0;

  always @(posedge sdram_clk)
    chip_clk <= #(PAD_OUT) 1'b1;

  always @(negedge sdram_clk)
    chip_clk <= #(PAD_OUT) 1'b0;

  always @(sdram_cke or sdram_cs_n or sdram_ras_n or sdram_cas_n or sdram_we_n or sdram_ba or sdram_a)
    chip_command <= #(PAD_OUT) {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a};

  always @(sdram_dqm)
    chip_dqm <= #(PAD_OUT) sdram_dqm;

  // data and enable are delayed apart, because a delayed tristate is not simulated
  always @(dut.sdram_io.dq_out or dut.sdram_io.dq_float) begin
    chip_write_data <= #(PAD_OUT) dut.sdram_io.dq_out;
    chip_write_float <= #(PAD_OUT) dut.sdram_io.dq_float;
  end

  always @(sdram.dq_drive or sdram.dq_enable) begin
    pin_read_data <= #(PAD_BACK) sdram.dq_drive;
    pin_read_enable <= #(PAD_BACK) sdram.dq_enable;
  end

  assign chip_dq = chip_write_float ? 32'hzzzzzzzz : chip_write_data;

  for (genvar lane = 0; lane < 4; lane++) begin : g_return
    assign sdram_dq[8*lane +: 8] = pin_read_enable[lane] ? pin_read_data[8*lane +: 8] : 8'hzz;
  end

  sdram_model #(.COLUMN_BITS(8)) sdram (
    .clk(chip_clk), .cke(chip_command[19]), .cs_n(chip_command[18]), .ras_n(chip_command[17]),
    .cas_n(chip_command[16]), .we_n(chip_command[15]), .ba(chip_command[14:13]), .addr(chip_command[12:0]),
    .dqm(chip_dqm), .dq(chip_dq)
  );

  // Ethernet PHY
  rgmii_phy_model phy (
    .reset_n(phy_reset_n),
    .txc(rgmii_txc), .txd(rgmii_txd), .tx_ctl(rgmii_tx_ctl),
    .rxc(rgmii_rxc), .rxd(rgmii_rxd), .rx_ctl(rgmii_rx_ctl),
    .mdc(phy_mdc), .mdio(phy_mdio)
  );

  initial
    phy.rx_clock_ppm = -45.0;

  // frames from the device, sorted into event datagrams and replies
  UdpFrame     udp = new();
  HostParser   host = new();
  int          frames_taken = 0;
  int          bad_frames = 0;
  byte unsigned got_bytes [$];
  int          got_first [$];
  int          got_length [$];
  logic [31:0] reply_words [$];
  int          reply_first [$];
  int          reply_length [$];
  bit          capture_datagrams = 1;
  bit          got_host [$];
  int          drop_event = -1;

  // A case that moves the stream sets a second event port, whose datagrams go to a parser of their
  // own. Every other port stays a wrong destination.
  logic [15:0] second_port = '0;
  HostParser   second_host = new();
  logic [15:0] got_port [$];

  // frame number at the PHY of every datagram and reply, in the order of the line
  int          got_frame [$];
  int          reply_frame [$];

  task automatic take_frames();
    bytes_t frame;
    while (phy.dut_frame_count() > frames_taken) begin
      frame.delete();
      for (int i = 0; i < phy.dut_frame_length(frames_taken); i++)
        frame.push_back(phy.dut_frame_byte(frames_taken, i));
      frames_taken++;
      udp.parse(frame);
      if (udp.kind == 1 && (udp.destination_port == EVENT_PORT ||
                            second_port != '0 && udp.destination_port == second_port) &&
          udp.destination_mac == 48'h0 && udp.destination_ip == 32'h0) begin
        if (capture_datagrams) begin
          got_first.push_back(got_bytes.size());
          got_length.push_back(udp.payload.size());
          got_frame.push_back(frames_taken - 1);
          got_port.push_back(udp.destination_port);
          foreach (udp.payload[i])
            got_bytes.push_back(udp.payload[i]);

          // the PHY loses the first datagram of one record, so the host never sees it
          if (drop_event >= 0 && get32(udp.payload, 8) == 32'(drop_event) && (udp.payload[1] & 8'h01) != 0) begin
            $display("%t: datagram %0d of event %0d lost before the host", $realtime, got_first.size() - 1,
                     drop_event);
            drop_event = -1;
            got_host.push_back(0);
          end else begin
            got_host.push_back(1);
            if (udp.destination_port == EVENT_PORT)
              host.feed(udp.payload);
            else
              second_host.feed(udp.payload);
          end
        end
      end else if (udp.kind == 2 && (udp.destination_port == HOST_PORT || udp.destination_port == HOST_PORT + 1) &&
                   udp.destination_mac == HOST_MAC &&
                   udp.destination_ip == HOST_IP && udp.payload.size() % 4 == 0) begin
        reply_first.push_back(reply_words.size());
        reply_length.push_back(udp.payload.size() / 4);
        reply_frame.push_back(frames_taken - 1);
        for (int i = 0; i < udp.payload.size(); i += 4)
          reply_words.push_back(get32(udp.payload, i));
      end else begin
        bad_frames++;
        $display("%t: unexpected frame %0d from the device: %s", $realtime, frames_taken - 1,
                 udp.kind == 0 ? udp.error : "wrong destination");
      end
    end
  endtask

  initial forever begin
    #200;
    take_frames();
  end

  // register commands from the host
  logic [15:0] session = 16'h5A17;
  logic [15:0] next_sequence = 16'd1;
  int          replies_used = 0;

  task automatic send_command(input logic [15:0] command_session, input logic [15:0] sequence_number,
                              const ref words_t accesses, input logic [15:0] source_port = HOST_PORT);
    bytes_t frame;
    command_frame(frame, command_session, sequence_number, accesses, HOST_MAC, HOST_IP, source_port);
    foreach (frame[i])
      phy.add_byte(frame[i]);
    phy.send_frame(1'b0);
  endtask

  // waits for the reply of one session and sequence, resending after each silent interval
  task automatic command(input logic [15:0] command_session, input logic [15:0] sequence_number,
                         const ref words_t accesses, output int reply, input int attempts = 20,
                         input real interval = 100000.0, input logic [15:0] source_port = HOST_PORT);
    realtime deadline;
    reply = -1;
    for (int attempt = 0; attempt < attempts && reply < 0; attempt++) begin
      send_command(command_session, sequence_number, accesses, source_port);
      deadline = $realtime + interval;
      while ($realtime < deadline && reply < 0) begin
        #500;
        for (int r = replies_used; r < reply_first.size(); r++)
          if (reply_words[reply_first[r] + 1] == {command_session, sequence_number}) begin
            reply = r;
            replies_used = r + 1;
          end
      end
    end
  endtask

  function automatic logic [31:0] reply_word(input int reply, input int index);
    return index < reply_length[reply] ? reply_words[reply_first[reply] + index] : 32'hxxxx_xxxx;
  endfunction

  function automatic logic [7:0] access_status(input int reply, input int access);
    logic [31:0] word = reply_word(reply, 3 + 2 * access);
    return word[23:16];
  endfunction

  // one command, every access expected to complete; returns the reply index
  task automatic registers(const ref words_t accesses, output int reply, input string what);
    command(session, next_sequence, accesses, reply);
    next_sequence++;
    check(reply >= 0, $sformatf("%s: reply received", what));
    if (reply < 0)
      return;
    check(reply_length[reply] == 3 + accesses.size() && ((reply_word(reply, 2) >> 8) & 32'hFF) == 0,
          $sformatf("%s: reply of %0d words, command status %0d", what, reply_length[reply],
                    (reply_word(reply, 2) >> 8) & 32'hFF));
    for (int a = 0; a < accesses.size() / 2; a++)
      check(access_status(reply, a) == 8'd0,
            $sformatf("%s: access %0d to %h status %0d", what, a, accesses[2*a][15:0], access_status(reply, a)));
  endtask

  // start of every test: read the ID and boot counter, then switch the stream on
  task automatic enable_stream();
    words_t accesses;
    int     reply;
    accesses = '{{16'h0, ID}, 32'h0, {16'h0, BOOT_COUNT}, 32'h0, {16'h8000, STREAM_CONTROL}, 32'h1,
                 {16'h0, STREAM_CONTROL}, 32'h0};
    registers(accesses, reply, "stream enable");
    if (reply < 0)
      return;
    check(reply_word(reply, 4) == {16'h544D, VARIANT == "A" ? 8'h0A : 8'h0B, 8'h01},
          $sformatf("ID reads %h", reply_word(reply, 4)));
    check(reply_word(reply, 6) == 32'd1 && reply_word(reply, 2) >> 16 == 32'd1,
          $sformatf("boot counter %0d, reply carries %0d", reply_word(reply, 6), reply_word(reply, 2) >> 16));
    check(reply_word(reply, 10) == 32'd1, $sformatf("STREAM_CONTROL reads %h", reply_word(reply, 10)));
  endtask

  function automatic logic [31:0] read_register(input int reply, input int access);
    return reply_word(reply, 4 + 2 * access);
  endfunction

  // expected output of the model
  byte unsigned expect_bytes [$];
  int          expect_first [$];
  int          expect_length [$];
  logic [31:0] expect_words [$];
  int          expect_record_first [$];
  int          expect_record_length [$];
  logic [31:0] expect_record_number [$];

  task automatic load_clusters(input string path);
    int          file;
    int          number;
    int          quadrant;
    int          count;
    logic [63:0] word;
    file = $fopen(path, "r");
    if (file == 0) begin
      check(0, $sformatf("cannot read %s", path));
      return;
    end
    while ($fscanf(file, "event %d quadrant %d clusters %d\n", number, quadrant, count) == 3) begin
      model_number[quadrant].push_back(number);
      model_first[quadrant].push_back(cluster_words.size());
      model_count[quadrant].push_back(count);
      for (int i = 0; i < count; i++) begin
        if ($fscanf(file, "%h\n", word) != 1)
          check(0, $sformatf("%s: cluster %0d of event %0d unreadable", path, i, number));
        cluster_words.push_back(word);
      end
    end
    if (!$feof(file))
      check(0, $sformatf("%s: unparsed line after %0d clusters", path, cluster_words.size()));
    $fclose(file);
  endtask

  task automatic load_datagrams(input string path);
    int file;
    int high;
    int low;
    int length;
    file = $fopen(path, "rb");
    if (file == 0) begin
      check(0, $sformatf("cannot read %s", path));
      return;
    end
    forever begin
      high = $fgetc(file);
      if (high < 0)
        break;
      low = $fgetc(file);
      length = 256 * high + low;
      expect_first.push_back(expect_bytes.size());
      expect_length.push_back(length);
      for (int i = 0; i < length; i++)
        expect_bytes.push_back(8'($fgetc(file)));
    end
    $fclose(file);
  endtask

  task automatic load_records(input string path);
    int          file;
    int          value;
    logic [31:0] word;
    int          position = 0;
    int          total = 3;
    file = $fopen(path, "rb");
    if (file == 0) begin
      check(0, $sformatf("cannot read %s", path));
      return;
    end
    forever begin
      word = 0;
      for (int i = 0; i < 4; i++) begin
        value = $fgetc(file);
        if (value < 0)
          break;
        word = {word[23:0], 8'(value)};
      end
      if (value < 0)
        break;
      if (position == 0) begin
        expect_record_first.push_back(expect_words.size());
        total = 3;
      end
      if (position == 1)
        expect_record_number.push_back(word);
      if (position == 2)
        total = word[31:16];
      expect_words.push_back(word);
      position++;
      if (position >= total) begin
        expect_record_length.push_back(position);
        position = 0;
      end
    end
    check(position == 0, $sformatf("%s ends inside a record", path));
    $fclose(file);
  endtask

  // scenario lines of the vector writer: a name and two numbers
  string scenario_kind [$];
  int    scenario_first [$];
  int    scenario_second [$];

  task automatic load_scenario(input string path);
    int    file;
    string kind;
    int    first;
    int    second;
    file = $fopen(path, "r");
    if (file == 0)
      return;
    while ($fscanf(file, "%s %d %d\n", kind, first, second) == 3) begin
      scenario_kind.push_back(kind);
      scenario_first.push_back(first);
      scenario_second.push_back(second);
    end
    if (!$feof(file))
      check(0, $sformatf("%s: unparsed line", path));
    $fclose(file);
  endtask

  function automatic int scenario_value(input string kind, input int which);
    foreach (scenario_kind[i])
      if (scenario_kind[i] == kind)
        return which == 0 ? scenario_first[i] : scenario_second[i];
    return -1;
  endfunction

  task automatic load_vectors();
    load_scenario({vector_directory, "/scenario.txt"});
    load_clusters({vector_directory, "/clusters.txt"});
    load_datagrams({vector_directory, "/datagrams.bin"});
    load_records({vector_directory, "/records.bin"});
    $display("vectors %s: %0d events on link 0, %0d datagrams, %0d records", vector_directory,
             model_number[0].size(), expect_first.size(), expect_record_first.size());
    check(expect_first.size() > 0 && expect_record_first.size() > 0, "model vectors present");

    // the planted fault corrupts one expected byte and one expected record word, which the comparers
    // must report
    if (plant == "compare" && expect_first.size() > 1 && expect_record_first.size() > 1) begin
      expect_bytes[expect_first[1] + expect_length[1] - 5] ^= 8'h10;
      expect_words[expect_record_first[1] + expect_record_length[1] - 1] ^= 32'h0000_1000;
    end
  endtask

  // comparers
  function automatic string datagram_text(input int first, input int length, const ref byte unsigned bytes[$]);
    string text = "";
    for (int i = 0; i < length && i < 24; i++)
      text = {text, $sformatf("%02h", bytes[first + i])};
    return text;
  endfunction

  // datagram i of the device against datagram j of the model, byte for byte
  function automatic bit same_datagram(input int i, input int j, input bit report);
    if (got_length[i] != expect_length[j]) begin
      if (report)
        $display("datagram %0d: %0d bytes, model datagram %0d has %0d", i, got_length[i], j, expect_length[j]);
      return 0;
    end
    for (int k = 0; k < got_length[i]; k++)
      if (got_bytes[got_first[i] + k] != expect_bytes[expect_first[j] + k]) begin
        if (report)
          $display("datagram %0d: byte %0d is %02h, model datagram %0d has %02h (device %s..., model %s...)",
                   i, k, got_bytes[got_first[i] + k], j, expect_bytes[expect_first[j] + k],
                   datagram_text(got_first[i], got_length[i], got_bytes),
                   datagram_text(expect_first[j], expect_length[j], expect_bytes));
        return 0;
      end
    return 1;
  endfunction

  task automatic compare_datagrams(input int first_got, input int first_expected);
    int compared = 0;
    int differing = 0;
    int got_count = got_first.size() - first_got;
    int expected_count = expect_first.size() - first_expected;
    check(got_count == expected_count,
          $sformatf("%0d datagrams from the device, %0d from the model", got_count, expected_count));
    for (int i = 0; i < got_count && i < expected_count; i++) begin
      compared++;
      if (!same_datagram(first_got + i, first_expected + i, differing < 5))
        differing++;
    end
    check(differing == 0, $sformatf("%0d of %0d datagrams differ from the model", differing, compared));
    $display("datagrams compared byte for byte: %0d, differing %0d", compared, differing);
  endtask

  // record r of a host parser (the event port's unless named) against record e of the model, word for word
  function automatic bit same_record(input int r, input int e, input bit report, input HostParser parser = null);
    HostParser source = parser == null ? host : parser;
    if (source.record_length[r] != expect_record_length[e]) begin
      if (report)
        $display("record of event %0d: %0d words, model %0d", source.record_number[r], source.record_length[r],
                 expect_record_length[e]);
      return 0;
    end
    for (int k = 0; k < source.record_length[r]; k++)
      if (source.words[source.record_first[r] + k] != expect_words[expect_record_first[e] + k]) begin
        if (report)
          $display("record of event %0d: word %0d is %h, model %h", source.record_number[r], k,
                   source.words[source.record_first[r] + k], expect_words[expect_record_first[e] + k]);
        return 0;
      end
    return 1;
  endfunction

  // every record the host parsed from first_parsed on, against the model records from first_expected on
  task automatic compare_records(input int first_parsed, input int first_expected);
    int differing = 0;
    int parsed = host.records() - first_parsed;
    int expected = expect_record_first.size() - first_expected;
    check(parsed == expected, $sformatf("%0d records parsed by the host, %0d from the model", parsed, expected));
    for (int i = 0; i < parsed && i < expected; i++)
      if (!same_record(first_parsed + i, first_expected + i, differing < 5))
        differing++;
    check(differing == 0, $sformatf("%0d records differ from the model", differing));
  endtask

  // waits until the device has sent count event datagrams
  task automatic wait_datagrams(input int count, input string what);
    realtime deadline = $realtime + 1000.0 * timeout_us;
    while (got_first.size() < count && $realtime < deadline)
      #1000;
    check(got_first.size() >= count, $sformatf("%s: %0d of %0d datagrams within %0d us", what,
                                               got_first.size(), count, timeout_us));
  endtask

  task automatic wait_events_sent(input string what);
    realtime deadline = $realtime + 1000.0 * timeout_us;
    bit done = 0;
    while (!done && $realtime < deadline) begin
      #1000;
      done = 1;
      for (int q = 0; q < 4; q++)
        if (events_sent[q] < events_handed[q] || send_number[q].size() > 0)
          done = 0;
    end
    check(done, $sformatf("%s: every front end sent its events", what));
  endtask

  // the datagrams the host received, in the model's file format
  string dump_path = "";

  task automatic dump_datagrams();
    int file;
    if (!$value$plusargs("dump=%s", dump_path))
      return;
    file = $fopen(dump_path, "wb");
    foreach (got_first[i]) begin
      if (!got_host[i])
        continue;
      $fwrite(file, "%c%c", 8'(got_length[i] >> 8), 8'(got_length[i]));
      for (int k = 0; k < got_length[i]; k++)
        $fwrite(file, "%c", got_bytes[got_first[i] + k]);
    end
    $fclose(file);
  endtask

  // checks at the end of every test
  task automatic final_checks();
    #20000;
    take_frames();
    dump_datagrams();
    check(bad_frames == 0, $sformatf("%0d unexpected frames from the device", bad_frames));
    check(host.malformed == 0, $sformatf("%0d malformed datagrams (%s)", host.malformed, host.last_error));
    check(phy.violations == 0, $sformatf("%0d RGMII violations at the PHY", phy.violations));
    check(sdram.violations == 0, $sformatf("%0d SDRAM violations", sdram.violations));
    check(dut.pll_core.violations == 0 && dut.pll_mem.violations == 0, "PLL settings");
    for (int q = 0; q < 4; q++)
      check(events_sent[q] == events_handed[q],
            $sformatf("link %0d sent %0d of %0d events", q, events_sent[q], events_handed[q]));
  endtask

  `include "top_tests.svh"
  `include "top_tests_link.svh"
  `include "top_tests_jumbo.svh"
  `include "top_tests_faults.svh"
  `include "top_tests_host.svh"
`ifdef TOP_FULL
  `include "top_tests_full.svh"
`endif

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("vectors=%s", vector_directory));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    $display("top_%s: variant %s, vectors %s%s", test_name, VARIANT, vector_directory,
             plant == "none" ? "" : {", planted ", plant});
`ifdef TOP_FULL
    if (test_name == "full")
      test_full();
    else
`endif
    run_test();
    finish({"top_", test_name});
  end

  // a run that outlives its time limit fails
  initial begin
    #1;
    #(1000.0 * (3 * timeout_us + 2000));
    check(0, $sformatf("test %s did not finish", test_name));
    finish({"top_", test_name});
  end

endmodule
