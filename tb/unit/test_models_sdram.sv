`timescale 1ns/1ps

module test_models_sdram;
  `include "test_tally.svh"

  localparam logic [3:0] NOP = 4'b0111;
  localparam logic [3:0] ACTIVE = 4'b0011;
  localparam logic [3:0] READ = 4'b0101;
  localparam logic [3:0] WRITE = 4'b0100;
  localparam logic [3:0] TERMINATE = 4'b0110;
  localparam logic [3:0] PRECHARGE = 4'b0010;
  localparam logic [3:0] REFRESH = 4'b0001;
  localparam logic [3:0] LOAD_MODE = 4'b0000;

  bit plant = 0;

  real clock_period = 10.0;
  reg  clk = 1'b0;
  always begin
    #(clock_period / 2.0);
    clk = ~clk;
  end

  reg        cke = 1'b0;
  reg        cs_n = 1'b1;
  reg        cold_cs_n = 1'b1;
  reg        ras_n = 1'b1;
  reg        cas_n = 1'b1;
  reg        we_n = 1'b1;
  reg  [1:0] ba = 2'b00;
  reg [12:0] addr = 13'h0;
  reg  [3:0] dqm = 4'h0;
  reg [31:0] dq_out = 32'h0;
  reg        dq_oe = 1'b0;
  wire [31:0] dq;
  wire [31:0] cold_dq;

  assign dq = dq_oe ? dq_out : 32'hzzzzzzzz;

  sdram_model #(.T_INIT(1000.0), .REFRESH_INTERVAL(4000.0)) memory (
    .clk(clk), .cke(cke), .cs_n(cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n),
    .ba(ba), .addr(addr), .dqm(dqm), .dq(dq)
  );

  sdram_model #(.T_INIT(1000.0), .T_RAS_MAX(1.0e9), .CHECK_INPUT_TIMING(0)) cold_memory (
    .clk(clk), .cke(cke), .cs_n(cold_cs_n), .ras_n(ras_n), .cas_n(cas_n), .we_n(we_n),
    .ba(ba), .addr(addr), .dqm(dqm), .dq(cold_dq)
  );

  // expected count of each violation kind
  int expected [0:16];

  logic [31:0] burst_data [0:1023];
  logic [3:0]  burst_mask [0:1023];
  logic [31:0] captured [0:1023];
  logic [3:0]  captured_enable [0:1023];
  int          read_mask_beat = -1;

  task automatic issue(input logic [3:0] command, input logic [1:0] bank, input logic [12:0] address);
    @(negedge clk);
    {cs_n, ras_n, cas_n, we_n} = command;
    ba = bank;
    addr = address;
    dq_oe = 1'b0;
    dqm = 4'h0;
  endtask

  task automatic nop(input int cycles);
    for (int i = 0; i < cycles; i++)
      issue(NOP, 2'b00, 13'h0);
  endtask

  task automatic mode(input int latency, input logic [2:0] length_code, input bit single_write);
    issue(LOAD_MODE, 2'b00, {3'b000, single_write, 2'b00, 3'(latency), 1'b0, length_code});
    nop(2);
  endtask

  task automatic reopen(input int latency, input logic [2:0] length_code, input bit single_write,
                        input logic [1:0] bank, input logic [12:0] row);
    precharge_all();
    mode(latency, length_code, single_write);
    activate(bank, row);
  endtask

  task automatic refresh();
    issue(REFRESH, 2'b00, 13'h0);
    nop(7);
  endtask

  task automatic activate(input logic [1:0] bank, input logic [12:0] row);
    issue(ACTIVE, bank, row);
    nop(1);
  endtask

  task automatic precharge_all();
    issue(PRECHARGE, 2'b00, 13'h0400);
    nop(2);
  endtask

  // write data goes out with the command and on the following edges
  task automatic write_burst(input logic [1:0] bank, input int column, input bit auto_precharge,
                             input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      {cs_n, ras_n, cas_n, we_n} = i == 0 ? WRITE : NOP;
      ba = bank;
      addr = {2'b00, auto_precharge, 10'(column)};
      dq_oe = 1'b1;
      dq_out = burst_data[i];
      dqm = burst_mask[i];
    end
  endtask

  // capture count beats, and end a full-page burst with BURST TERMINATE if asked
  task automatic read_burst(input logic [1:0] bank, input int column, input bit auto_precharge,
                            input int count, input int latency, input bit terminate);
    issue(READ, bank, {2'b00, auto_precharge, 10'(column)});
    @(posedge clk);
    for (int i = 0; i < count + latency - 1; i++) begin
      @(negedge clk);
      {cs_n, ras_n, cas_n, we_n} = (terminate && i == count - 1) ? TERMINATE : NOP;
      dqm = (i == latency + read_mask_beat - 3 && read_mask_beat >= 0) ? 4'hf : 4'h0;
      @(posedge clk);
      if (i >= latency - 1) begin
        captured[i - latency + 1] = dq;
        captured_enable[i - latency + 1] = memory.dq_enable;
      end
    end
  endtask

  function automatic int sequential(input int start, input int index, input int length);
    return (start & ~(length - 1)) | ((start + index) & (length - 1));
  endfunction

  task automatic fill(input int count, input logic [31:0] seed);
    for (int i = 0; i < count; i++) begin
      burst_data[i] = seed ^ (32'h01010101 * i) ^ (i << 24);
      burst_mask[i] = 4'h0;
    end
  endtask

  task automatic check_quiet(input string step);
    check(memory.violations == total_expected(),
          $sformatf("%s: %0d violations, expected %0d", step, memory.violations, total_expected()));
  endtask

  function automatic int total_expected();
    int sum;
    sum = 0;
    for (int k = 0; k < 17; k++)
      sum += expected[k];
    return sum;
  endfunction

  task automatic expect_violation(input int kind, input string step);
    expected[kind]++;
    check(memory.violation_count[kind] == expected[kind] && memory.violations == total_expected(),
          $sformatf("%s: kind %0d seen %0d times, expected %0d; total %0d, expected %0d", step, kind,
                    memory.violation_count[kind], expected[kind], memory.violations, total_expected()));
  endtask

  initial begin
    logic [31:0] first_write [0:7];
    int errors;

    plant = $test$plusargs("plant");
    for (int k = 0; k < 17; k++)
      expected[k] = 0;

    // power-up and initialization
    #20;
    cke = 1'b1;
    nop(110);
    precharge_all();
    refresh();
    refresh();
    mode(3, 3'b011, 0);
    check(memory.init_done, "initialization sequence not accepted");
    check_quiet("initialization");

    // CAS 3, burst of 8, sequential wrap
    if (plant)
      issue(ACTIVE, 2'd1, 13'h155A);
    else
      activate(2'd1, 13'h155A);
    fill(8, 32'hA5000000);
    write_burst(2'd1, 'h10, 0, 8);
    nop(2);
    for (int i = 0; i < 8; i++)
      first_write[i] = burst_data[i];
    read_burst(2'd1, 'h10, 0, 8, 3, 0);
    errors = 0;
    for (int i = 0; i < 8; i++)
      if (captured[i] !== first_write[i])
        errors++;
    check(errors == 0, $sformatf("CAS 3 burst of 8: %0d words differ", errors));
    read_burst(2'd1, 'h13, 0, 8, 3, 0);
    errors = 0;
    for (int i = 0; i < 8; i++)
      if (captured[i] !== first_write[sequential(3, i, 8)])
        errors++;
    check(errors == 0, $sformatf("burst of 8 from column 0x13 does not wrap in order: %0d words differ", errors));

    // write DQM masks bytes 0 and 2 of beat 2, read DQM masks beat 4
    fill(8, 32'h3C000000);
    burst_mask[2] = 4'b0101;
    write_burst(2'd1, 'h10, 0, 8);
    nop(2);
    read_mask_beat = 4;
    read_burst(2'd1, 'h10, 0, 8, 3, 0);
    read_mask_beat = -1;
    check(captured[2] === {burst_data[2][31:24], first_write[2][23:16], burst_data[2][15:8], first_write[2][7:0]},
          $sformatf("masked write gave %h", captured[2]));
    check(captured_enable[4] == 4'h0, $sformatf("read DQM left lanes %b driven", captured_enable[4]));
    check(captured[5] === burst_data[5] && captured[3] === burst_data[3], "read DQM masked a neighbour beat");
    nop(2);
    precharge_all();
    check_quiet("CAS 3 bursts");

    // CAS 2, burst of 4
    refresh();
    mode(2, 3'b010, 0);
    activate(2'd2, 13'h0007);
    fill(4, 32'h5A000000);
    write_burst(2'd2, 'h1FC, 0, 4);
    nop(2);
    read_burst(2'd2, 'h1FE, 0, 4, 2, 0);
    errors = 0;
    for (int i = 0; i < 4; i++)
      if (captured[i] !== burst_data[sequential(2, i, 4)])
        errors++;
    check(errors == 0, $sformatf("CAS 2 burst of 4: %0d words differ", errors));

    // bursts of 2 and 1, and single-location writes
    reopen(3, 3'b001, 0, 2'd2, 13'h0007);
    fill(2, 32'h11000000);
    write_burst(2'd2, 'h20, 0, 2);
    nop(2);
    read_burst(2'd2, 'h21, 0, 2, 3, 0);
    check(captured[0] === burst_data[1] && captured[1] === burst_data[0], "burst of 2 from an odd column");
    reopen(3, 3'b000, 0, 2'd2, 13'h0007);
    fill(1, 32'h22000000);
    write_burst(2'd2, 'h30, 0, 1);
    nop(2);
    read_burst(2'd2, 'h30, 0, 1, 3, 0);
    check(captured[0] === burst_data[0], "burst of 1");
    reopen(3, 3'b010, 1, 2'd2, 13'h0007);
    fill(4, 32'h77000000);
    write_burst(2'd2, 'h1FC, 0, 1);
    nop(2);
    read_burst(2'd2, 'h1FC, 0, 4, 3, 0);
    check(captured[0] === burst_data[0] && captured[1] === (32'h5A000000 ^ 32'h01010101 ^ (1 << 24)),
          "single-location write mode wrote more than one word");
    nop(1);
    precharge_all();
    check_quiet("short bursts");

    // full page from column 0x1F0, ended by BURST TERMINATE after 40 words
    refresh();
    mode(3, 3'b111, 0);
    activate(2'd0, 13'h1FFF);
    fill(1, 32'hC0FFEE00);
    write_burst(2'd0, 'h18, 0, 1);
    issue(TERMINATE, 2'b00, 13'h0);
    fill(40, 32'hF0000000);
    write_burst(2'd0, 'h1F0, 0, 40);
    issue(TERMINATE, 2'b00, 13'h0);
    nop(2);
    read_burst(2'd0, 'h1F0, 0, 40, 3, 1);
    errors = 0;
    for (int i = 0; i < 40; i++)
      if (captured[i] !== burst_data[i])
        errors++;
    check(errors == 0, $sformatf("full-page burst: %0d words differ", errors));
    check(memory.read_word(0, 'h1FFF, 5) === burst_data[21], "full-page burst did not wrap to column 0");
    check(memory.read_word(0, 'h1FFF, 'h18) === 32'hC0FFEE00, "BURST TERMINATE did not stop the write");
    nop(2);
    precharge_all();
    check_quiet("full-page burst");

    // auto precharge, then 125 MHz with CAS 3
    refresh();
    mode(3, 3'b010, 0);
    activate(2'd3, 13'h0100);
    fill(4, 32'h99000000);
    write_burst(2'd3, 'h40, 1, 4);
    nop(4);
    check(!memory.bank_active[3], "WRITE with auto precharge left the bank open");
    activate(2'd3, 13'h0100);
    read_burst(2'd3, 'h40, 1, 4, 3, 0);
    errors = 0;
    for (int i = 0; i < 4; i++)
      if (captured[i] !== burst_data[i])
        errors++;
    check(errors == 0 && !memory.bank_active[3], "READ with auto precharge");
    nop(2);
    clock_period = 8.0;
    nop(4);
    activate(2'd3, 13'h0101);
    nop(1);
    fill(4, 32'h12000000);
    write_burst(2'd3, 'h44, 0, 4);
    nop(2);
    read_burst(2'd3, 'h44, 0, 4, 3, 0);
    errors = 0;
    for (int i = 0; i < 4; i++)
      if (captured[i] !== burst_data[i])
        errors++;
    check(errors == 0, "CAS 3 at 125 MHz");
    nop(4);
    precharge_all();
    check_quiet("auto precharge and 125 MHz");
    clock_period = 10.0;
    nop(2);

    // each check must fire once on its own fault
    refresh();
    issue(ACTIVE, 2'd0, 13'h0001);
    issue(READ, 2'd0, 13'h0000);
    nop(6);
    expect_violation(memory.V_TRCD, "READ one cycle after ACTIVE");
    issue(PRECHARGE, 2'd0, 13'h0000);
    issue(ACTIVE, 2'd0, 13'h0001);
    nop(1);
    expect_violation(memory.V_TRP, "ACTIVE one cycle after PRECHARGE");
    nop(4);
    issue(PRECHARGE, 2'd0, 13'h0000);
    nop(2);
    issue(ACTIVE, 2'd0, 13'h0002);
    nop(1);
    issue(PRECHARGE, 2'd0, 13'h0000);
    nop(2);
    expect_violation(memory.V_TRAS, "PRECHARGE two cycles after ACTIVE");
    nop(4);
    mode(3, 3'b000, 0);
    activate(2'd1, 13'h0003);
    nop(4);
    fill(1, 32'h0);
    write_burst(2'd1, 'h0, 0, 1);
    issue(PRECHARGE, 2'd1, 13'h0000);
    nop(2);
    expect_violation(memory.V_TWR, "PRECHARGE one cycle after a write");
    issue(REFRESH, 2'd0, 13'h0000);
    nop(1);
    issue(ACTIVE, 2'd0, 13'h0004);
    nop(6);
    expect_violation(memory.V_TRFC, "ACTIVE two cycles after AUTO REFRESH");
    precharge_all();
    issue(LOAD_MODE, 2'b00, 13'h0032);
    issue(ACTIVE, 2'd0, 13'h0005);
    issue(ACTIVE, 2'd1, 13'h0006);
    nop(6);
    expected[memory.V_TRRD]++;
    expect_violation(memory.V_TMRD, "ACTIVE one cycle after LOAD MODE");
    check(memory.violation_count[memory.V_TRRD] == 1, "two ACTIVE commands a cycle apart not flagged once");
    precharge_all();

    // read followed by write: without DQM the bus is driven from both sides
    refresh();
    mode(3, 3'b010, 1);
    activate(2'd0, 13'h0010);
    issue(READ, 2'd0, 13'h0000);
    nop(3);
    fill(1, 32'h0);
    write_burst(2'd0, 'h8, 0, 1);
    nop(4);
`ifdef VERILATOR
    // two-state simulation cannot show the unknown data that the contention leaves
`else
    expected[memory.V_DATA]++;
`endif
    expect_violation(memory.V_CONTENTION, "WRITE during read data without DQM");
    issue(READ, 2'd0, 13'h0000);
    nop(1);
    @(negedge clk);
    dqm = 4'hf;
    @(negedge clk);
    dqm = 4'hf;
    write_burst(2'd0, 'h8, 0, 1);
    nop(4);
    check_quiet("WRITE during read data with DQM");

    // hold time on the command inputs
    @(posedge clk);
    #0.3;
    addr = 13'h1555;
    nop(2);
    expect_violation(memory.V_INPUT_TIMING, "address change 0.3 ns after the clock edge");
    precharge_all();

    // CAS 2 is too fast for 125 MHz
    clock_period = 8.0;
    nop(2);
    mode(2, 3'b010, 0);
    activate(2'd0, 13'h0020);
    nop(2);
    read_burst(2'd0, 'h0, 0, 4, 2, 0);
    nop(6);
    expect_violation(memory.V_CAS_LATENCY, "CAS 2 at 125 MHz");
    precharge_all();
    clock_period = 10.0;
    nop(2);
    mode(3, 3'b010, 0);

    // ACTIVE to a device that was never initialized
    cs_n = 1'b1;
    @(negedge clk);
    cold_cs_n = 1'b0;
    {ras_n, cas_n, we_n} = ACTIVE[2:0];
    @(negedge clk);
    cold_cs_n = 1'b1;
    nop(2);
    check(cold_memory.violation_count[cold_memory.V_INIT] == 1 && cold_memory.violations == 1,
          $sformatf("ACTIVE before initialization flagged %0d times, %0d violations in all",
                    cold_memory.violation_count[cold_memory.V_INIT], cold_memory.violations));

    // refresh starvation, flagged once
    check_quiet("before the refresh gap");
    for (int i = 0; i < 12; i++)
      refresh();
    nop(7000);
    expect_violation(memory.V_REFRESH, "no AUTO REFRESH for 70 us");
    for (int i = 0; i < 12; i++)
      refresh();
    nop(400);
    check_quiet("refresh caught up");

    finish("test_models_sdram");
  end
endmodule
