`timescale 1ns/1ps

// timing figures are assumed values for a 32-bit SDR SDRAM of the 143 MHz class
module sdram_model #(
  parameter int  COLUMN_BITS = 9,
  parameter real T_RCD = 18.0,
  parameter real T_RP = 18.0,
  parameter real T_RAS = 42.0,
  parameter real T_RAS_MAX = 100000.0,
  parameter real T_RC = 60.0,
  parameter real T_RRD = 12.0,
  parameter real T_WR = 15.0,
  parameter real T_RFC = 66.0,
  parameter int  T_MRD_CYCLES = 2,
  parameter real T_CK_MIN_CL2 = 10.0,
  parameter real T_CK_MIN_CL3 = 7.0,
  parameter real T_AC_CL2 = 6.0,
  parameter real T_AC_CL3 = 5.4,
  parameter real T_OH = 2.7,
  parameter real T_IS = 1.5,
  parameter real T_IH = 0.8,
  parameter real T_INIT = 100000.0,
  parameter int  INIT_REFRESHES = 2,
  parameter real REFRESH_INTERVAL = 7812.5,
  parameter int  REFRESH_POSTPONE_MAX = 8,
  parameter bit  CHECK_INPUT_TIMING = 1
) (
  input        clk,
  input        cke,
  input        cs_n,
  input        ras_n,
  input        cas_n,
  input        we_n,
  input  [1:0] ba,
  input [12:0] addr,
  input  [3:0] dqm,
  inout [31:0] dq
);
  localparam int ROWS = 8192;
  localparam int PAGE = 1 << COLUMN_BITS;
  localparam int SLOTS = 16;

  // violation kinds
  localparam int V_INIT = 0;
  localparam int V_TRCD = 1;
  localparam int V_TRP = 2;
  localparam int V_TRAS = 3;
  localparam int V_TRC = 4;
  localparam int V_TWR = 5;
  localparam int V_TRFC = 6;
  localparam int V_REFRESH = 7;
  localparam int V_TMRD = 8;
  localparam int V_CAS_LATENCY = 9;
  localparam int V_TRRD = 10;
  localparam int V_COMMAND = 11;
  localparam int V_INPUT_TIMING = 12;
  localparam int V_CONTENTION = 13;
  localparam int V_TRAS_MAX = 14;
  localparam int V_MODE = 15;
  localparam int V_DATA = 16;
  localparam int V_KINDS = 17;

  int violation_count [0:V_KINDS-1];
  int violations = 0;

  // storage, one page of the pool per row that has been written
  int row_page [0:4*ROWS-1];
  logic [31:0] pool [];

  // bank state
  bit      bank_active [0:3];
  int      bank_row [0:3];
  realtime bank_activate_time [0:3];
  realtime bank_precharge_time [0:3];
  realtime bank_write_time [0:3];
  bit      bank_ras_max_flagged [0:3];

  // mode register
  bit mode_loaded = 0;
  int cas_latency = 3;
  int burst_length = 1;
  bit write_single = 0;
  bit cas_latency_flagged = 0;

  // initialization
  realtime first_edge = -1.0;
  bit init_precharged = 0;
  int init_refreshes = 0;
  bit init_done = 0;
  bit cke_low_flagged = 0;

  // refresh bookkeeping
  realtime refresh_time = -1.0e9;
  realtime refresh_epoch;
  int refreshes = 0;
  bit refresh_flagged = 0;

  realtime activate_any_time = -1.0e9;
  int mode_cycle = -1000;

  // clock
  int cycle = 0;
  realtime last_edge = -1.0;
  realtime clock_period = 0.0;
  logic cke_previous = 1'b0;

  // burst in progress
  bit      burst_active = 0;
  bit      burst_write = 0;
  int      burst_bank;
  int      burst_row;
  int      burst_column;
  int      burst_index;
  int      burst_count;
  bit      burst_auto_precharge;
  bit      auto_precharge_pending [0:3];

  // read data pipeline, indexed by the cycle at whose edge the data is valid
  bit          slot_valid [0:SLOTS-1];
  logic [31:0] slot_data [0:SLOTS-1];
  logic [3:0]  slot_mask [0:SLOTS-1];

  logic [31:0] dq_drive = 32'h0;
  logic [3:0]  dq_enable = 4'h0;

  realtime input_change_time = -1.0;
  realtime dq_change_time = -1.0;
  realtime write_beat_time = -1.0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign dq[8*lane +: 8] = dq_enable[lane] ? dq_drive[8*lane +: 8] : 8'hzz;
  end

  initial begin
    for (int i = 0; i < 4 * ROWS; i++)
      row_page[i] = -1;
    for (int i = 0; i < V_KINDS; i++)
      violation_count[i] = 0;
    for (int b = 0; b < 4; b++) begin
      bank_active[b] = 0;
      bank_row[b] = 0;
      bank_activate_time[b] = -1.0e9;
      bank_precharge_time[b] = -1.0e9;
      bank_write_time[b] = -1.0e9;
      bank_ras_max_flagged[b] = 0;
      auto_precharge_pending[b] = 0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_valid[s] = 0;
      slot_mask[s] = 4'h0;
      slot_data[s] = 32'h0;
    end
  end

  task automatic flag(input int kind, input string message);
    violation_count[kind]++;
    violations++;
    $error("%m: %s", message);
  endtask

  function automatic int page_index(input int bank, input int row);
    return bank * ROWS + row;
  endfunction

  function automatic logic [31:0] read_word(input int bank, input int row, input int column);
    int page;
    page = row_page[page_index(bank, row)];
    if (page < 0)
      return 32'hxxxxxxxx;
    return pool[page * PAGE + column];
  endfunction

  task automatic write_word(input int bank, input int row, input int column,
                            input logic [31:0] data, input logic [3:0] mask);
    int page;
    int base;
    logic [31:0] word;
    page = row_page[page_index(bank, row)];
    if (page < 0) begin
      page = pool.size() / PAGE;
      pool = new[pool.size() + PAGE](pool);
      row_page[page_index(bank, row)] = page;
    end
    base = page * PAGE + column;
    word = pool[base];
    for (int lane = 0; lane < 4; lane++)
      if (!mask[lane])
        word[8*lane +: 8] = data[8*lane +: 8];
    pool[base] = word;
  endtask

  // sequential burst order, wrapping inside the burst
  function automatic int burst_address(input int start, input int index, input int length);
    if (length >= PAGE)
      return (start + index) % PAGE;
    return (start & ~(length - 1)) | ((start + index) & (length - 1));
  endfunction

  // input setup and hold
  always @(cs_n or ras_n or cas_n or we_n or ba or addr or dqm or cke) begin
    if (CHECK_INPUT_TIMING && last_edge >= 0.0 && $realtime - last_edge < T_IH)
      flag(V_INPUT_TIMING, $sformatf("command or address input changed %0.3f ns after the clock edge (hold %0.2f ns)",
                                     $realtime - last_edge, T_IH));
    input_change_time = $realtime;
  end

  always @(dq) begin
    if (CHECK_INPUT_TIMING && dq_enable == 4'h0 && write_beat_time >= 0.0 &&
        $realtime - write_beat_time < T_IH)
      flag(V_INPUT_TIMING, $sformatf("write data changed %0.3f ns after the clock edge (hold %0.2f ns)",
                                     $realtime - last_edge, T_IH));
    dq_change_time = $realtime;
  end

  task automatic check_since(input int kind, input realtime since, input real minimum, input string name);
    if ($realtime - since < minimum - 0.001)
      flag(kind, $sformatf("%s violated: %0.3f ns, minimum %0.3f ns", name, $realtime - since, minimum));
  endtask

  task automatic end_burst();
    if (burst_active && burst_auto_precharge)
      auto_precharge_pending[burst_bank] = 1;
    burst_active = 0;
  endtask

  task automatic start_precharge(input int bank);
    if (!bank_active[bank])
      return;
    check_since(V_TRAS, bank_activate_time[bank], T_RAS, $sformatf("tRAS (bank %0d)", bank));
    check_since(V_TWR, bank_write_time[bank], T_WR, $sformatf("tWR (bank %0d)", bank));
    bank_active[bank] = 0;
    bank_precharge_time[bank] = $realtime;
  endtask

  task automatic check_all_idle(input string command);
    for (int b = 0; b < 4; b++) begin
      if (bank_active[b])
        flag(V_COMMAND, $sformatf("%s with bank %0d active", command, b));
      check_since(V_TRP, bank_precharge_time[b], T_RP, $sformatf("tRP before %s (bank %0d)", command, b));
    end
  endtask

  task automatic require_init(input string command);
    if (!init_done)
      flag(V_INIT, $sformatf("%s before the initialization sequence completed", command));
  endtask

  task automatic check_refresh_debt();
    int owed;
    if (!init_done)
      return;
    owed = int'(($realtime - refresh_epoch) / REFRESH_INTERVAL) - refreshes;
    if (owed < -REFRESH_POSTPONE_MAX) begin
      refreshes = int'(($realtime - refresh_epoch) / REFRESH_INTERVAL) + REFRESH_POSTPONE_MAX;
      owed = -REFRESH_POSTPONE_MAX;
    end
    if (owed > REFRESH_POSTPONE_MAX && !refresh_flagged) begin
      refresh_flagged = 1;
      flag(V_REFRESH, $sformatf("refresh behind by %0d intervals of %0.1f ns", owed, REFRESH_INTERVAL));
    end else if (owed <= REFRESH_POSTPONE_MAX)
      refresh_flagged = 0;
  endtask

  task automatic check_clock_for_latency();
    real minimum;
    minimum = cas_latency == 2 ? T_CK_MIN_CL2 : T_CK_MIN_CL3;
    if (clock_period > 0.0 && clock_period < minimum - 0.001 && !cas_latency_flagged) begin
      cas_latency_flagged = 1;
      flag(V_CAS_LATENCY, $sformatf("CAS latency %0d needs a clock period of %0.2f ns, clock is %0.3f ns",
                                    cas_latency, minimum, clock_period));
    end
  endtask

  task automatic load_mode(input logic [12:0] value);
    check_all_idle("LOAD MODE");
    mode_loaded = 1;
    mode_cycle = cycle;
    cas_latency_flagged = 0;
    case (value[2:0])
      3'b000: burst_length = 1;
      3'b001: burst_length = 2;
      3'b010: burst_length = 4;
      3'b011: burst_length = 8;
      3'b111: burst_length = PAGE;
      default: begin
        burst_length = 1;
        flag(V_MODE, $sformatf("reserved burst length code %b", value[2:0]));
      end
    endcase
    if (value[3])
      flag(V_MODE, "interleaved bursts are not modelled");
    case (value[6:4])
      3'b010: cas_latency = 2;
      3'b011: cas_latency = 3;
      default: begin
        cas_latency = 3;
        flag(V_MODE, $sformatf("reserved CAS latency code %b", value[6:4]));
      end
    endcase
    if (value[8:7] != 2'b00 || value[12:10] != 3'b000)
      flag(V_MODE, $sformatf("reserved mode bits set in %h", value));
    write_single = value[9];
    if (!init_done && init_precharged && init_refreshes >= INIT_REFRESHES) begin
      init_done = 1;
      refresh_epoch = $realtime;
      refreshes = 0;
    end
  endtask

  task automatic start_burst(input bit write, input int bank, input int column, input bit auto_precharge);
    end_burst();
    if (!bank_active[bank]) begin
      flag(V_COMMAND, $sformatf("%s to idle bank %0d", write ? "WRITE" : "READ", bank));
      return;
    end
    check_since(V_TRCD, bank_activate_time[bank], T_RCD, $sformatf("tRCD (bank %0d)", bank));
    burst_active = 1;
    burst_write = write;
    burst_bank = bank;
    burst_row = bank_row[bank];
    burst_column = column;
    burst_index = 0;
    burst_count = (write && write_single) ? 1 : burst_length;
    burst_auto_precharge = auto_precharge;
    if (auto_precharge && burst_count >= PAGE)
      flag(V_COMMAND, "auto precharge with a full-page burst");
  endtask

  task automatic run_beat();
    int column;
    int slot;
    logic [31:0] data;
    logic [31:0] lanes;
    if (!burst_active)
      return;
    column = burst_address(burst_column, burst_index, burst_count);
    if (burst_write) begin
      lanes = {{8{~dqm[3]}}, {8{~dqm[2]}}, {8{~dqm[1]}}, {8{~dqm[0]}}};
      if ((^(dq & lanes)) === 1'bx)
        flag(V_DATA, $sformatf("unknown write data %h at bank %0d row %0d column %0d",
                               dq, burst_bank, burst_row, column));
      if (CHECK_INPUT_TIMING && $realtime - dq_change_time < T_IS && dqm != 4'hf)
        flag(V_INPUT_TIMING, $sformatf("write data changed %0.3f ns before the clock edge (setup %0.2f ns)",
                                       $realtime - dq_change_time, T_IS));
      write_word(burst_bank, burst_row, column, dq, dqm);
      write_beat_time = $realtime;
      if (dqm != 4'hf)
        bank_write_time[burst_bank] = $realtime;
    end else begin
      data = read_word(burst_bank, burst_row, column);
      slot = int'((cycle + cas_latency) % SLOTS);
      slot_valid[slot] = 1;
      slot_data[slot] = data;
    end
    burst_index++;
    if (burst_index >= burst_count && burst_count < PAGE)
      end_burst();
  endtask

  always @(posedge clk) begin
    logic [3:0] command;
    int bank;
    int slot;

    cycle++;
    if (last_edge >= 0.0)
      clock_period = $realtime - last_edge;
    if (first_edge < 0.0)
      first_edge = $realtime;

    if (CHECK_INPUT_TIMING && last_edge >= 0.0 && $realtime - input_change_time < T_IS)
      flag(V_INPUT_TIMING, $sformatf("command or address input changed %0.3f ns before the clock edge (setup %0.2f ns)",
                                     $realtime - input_change_time, T_IS));
    last_edge = $realtime;

    // finish auto precharges from the previous cycle
    for (int b = 0; b < 4; b++)
      if (auto_precharge_pending[b]) begin
        auto_precharge_pending[b] = 0;
        if (bank_active[b]) begin
          bank_active[b] = 0;
          bank_precharge_time[b] = bank_write_time[b] + T_WR > $realtime ?
                                   bank_write_time[b] + T_WR : $realtime;
        end
      end

    check_refresh_debt();
    for (int b = 0; b < 4; b++)
      if (bank_active[b] && !bank_ras_max_flagged[b] && $realtime - bank_activate_time[b] > T_RAS_MAX) begin
        bank_ras_max_flagged[b] = 1;
        flag(V_TRAS_MAX, $sformatf("bank %0d open longer than %0.0f ns", b, T_RAS_MAX));
      end
    if (init_done && !cke && !cke_low_flagged) begin
      cke_low_flagged = 1;
      flag(V_COMMAND, "CKE low: power-down and self refresh are not modelled");
    end

    // read DQM acts two cycles later
    slot_mask[int'((cycle + 2) % SLOTS)] = dqm;

    command = cs_n ? 4'b1111 : {1'b0, ras_n, cas_n, we_n};
    bank = ba;
    if (cke_previous === 1'b1 && (^command) === 1'bx)
      flag(V_COMMAND, $sformatf("unknown command inputs %b", {cs_n, ras_n, cas_n, we_n}));
    else if (cke_previous === 1'b1 && command != 4'b1111 && command != 4'b0111) begin
      if (first_edge >= 0.0 && $realtime - first_edge < T_INIT)
        flag(V_INIT, $sformatf("command %b issued %0.1f ns after power-up, before %0.1f ns",
                               command[2:0], $realtime - first_edge, T_INIT));
      if (cycle - mode_cycle < T_MRD_CYCLES)
        flag(V_TMRD, $sformatf("command %0d cycles after LOAD MODE, minimum %0d",
                               cycle - mode_cycle, T_MRD_CYCLES));
      if (command != 4'b0001)
        check_since(V_TRFC, refresh_time, T_RFC, "tRFC");

      case (command)
        // active
        4'b0011: begin
          require_init("ACTIVE");
          if (bank_active[bank])
            flag(V_COMMAND, $sformatf("ACTIVE to bank %0d, which is already active", bank));
          check_since(V_TRP, bank_precharge_time[bank], T_RP, $sformatf("tRP (bank %0d)", bank));
          check_since(V_TRC, bank_activate_time[bank], T_RC, $sformatf("tRC (bank %0d)", bank));
          check_since(V_TRRD, activate_any_time, T_RRD, "tRRD");
          bank_active[bank] = 1;
          bank_row[bank] = addr;
          bank_activate_time[bank] = $realtime;
          bank_ras_max_flagged[bank] = 0;
          activate_any_time = $realtime;
        end
        // read
        4'b0101: begin
          require_init("READ");
          check_clock_for_latency();
          start_burst(0, bank, addr[COLUMN_BITS-1:0], addr[10]);
        end
        // write
        4'b0100: begin
          require_init("WRITE");
          slot = int'(cycle % SLOTS);
          if (slot_valid[slot] && slot_mask[slot] != 4'hf)
            flag(V_CONTENTION, "WRITE while read data is driven; DQM must mask it two cycles ahead");
          for (int s = 1; s < SLOTS; s++)
            slot_valid[int'((cycle + s) % SLOTS)] = 0;
          start_burst(1, bank, addr[COLUMN_BITS-1:0], addr[10]);
        end
        // burst terminate
        4'b0110: begin
          if (burst_active && burst_auto_precharge)
            flag(V_COMMAND, "BURST TERMINATE of a burst with auto precharge");
          burst_auto_precharge = 0;
          end_burst();
        end
        // precharge
        4'b0010: begin
          for (int b = 0; b < 4; b++)
            if (addr[10] || b == bank) begin
              if (burst_active && burst_bank == b)
                end_burst();
              start_precharge(b);
            end
          if (addr[10] && !init_done && $realtime - first_edge >= T_INIT)
            init_precharged = 1;
        end
        // auto refresh
        4'b0001: begin
          check_all_idle("AUTO REFRESH");
          check_since(V_TRFC, refresh_time, T_RFC, "tRFC between refreshes");
          refresh_time = $realtime;
          refreshes++;
          if (!init_done && init_precharged) begin
            init_refreshes++;
            if (mode_loaded && init_refreshes >= INIT_REFRESHES) begin
              init_done = 1;
              refresh_epoch = $realtime;
              refreshes = 0;
            end
          end else if (!init_done)
            flag(V_INIT, "AUTO REFRESH before PRECHARGE ALL");
        end
        // load mode
        4'b0000: begin
          if (!init_precharged)
            flag(V_INIT, "LOAD MODE before PRECHARGE ALL");
          load_mode(addr);
        end
        default: ;
      endcase
    end
    cke_previous = cke;

    run_beat();

    // output for the next edge, invalid from tOH after this edge until tAC
    slot = int'((cycle + 1) % SLOTS);
    if (slot_valid[slot] && slot_mask[slot] != 4'hf) begin
      dq_drive <= #(T_OH) 32'hxxxxxxxx;
      dq_enable <= #(T_OH) ~slot_mask[slot];
      dq_drive <= #(cas_latency == 2 ? T_AC_CL2 : T_AC_CL3) slot_data[slot];
    end else
      dq_enable <= #(T_OH) 4'h0;
    slot_valid[int'(cycle % SLOTS)] = 0;
  end

  function automatic int violations_of(input int kind);
    return violation_count[kind];
  endfunction
endmodule
