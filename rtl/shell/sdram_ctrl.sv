module sdram_ctrl #(
  parameter int INIT_CYCLES = 12500,
  parameter int REFRESH_CYCLES = 960,
  parameter int READ_LATENCY = 7,
  parameter int T_RCD = 3,
  parameter int T_RP = 3,
  parameter int T_WR = 2,
  parameter int T_RAS = 6,
  parameter int T_RFC = 9,
  parameter int T_MRD = 2
) (
  input  logic        clk_mem,
  input  logic        reset,  // asserted and released on clk_mem
  output logic        ready,

  // ring writer, write_data follows write_fetch by two cycles
  input  logic        write_request,
  input  logic [22:0] write_address,
  input  logic [8:0]  write_count,
  output logic        write_accept,
  output logic        write_fetch,
  input  logic [31:0] write_data,
  output logic        write_done,

  // ring reader
  input  logic        read_request,
  input  logic [22:0] read_address,
  input  logic [8:0]  read_count,
  output logic        read_accept,
  output logic        read_valid,
  output logic [31:0] read_data,
  output logic        read_done,

  // phy
  output logic        command_cke,
  output logic        command_cs_n,
  output logic        command_ras_n,
  output logic        command_cas_n,
  output logic        command_we_n,
  output logic [1:0]  command_ba,
  output logic [12:0] command_a,
  output logic [3:0]  command_dqm,
  output logic [31:0] phy_write_data,
  output logic        phy_write_enable,
  input  logic [31:0] phy_read_data
);

  localparam logic [3:0] INHIBIT = 4'b1111;
  localparam logic [3:0] NOP = 4'b0111;
  localparam logic [3:0] ACTIVE = 4'b0011;
  localparam logic [3:0] READ = 4'b0101;
  localparam logic [3:0] WRITE = 4'b0100;
  localparam logic [3:0] TERMINATE = 4'b0110;
  localparam logic [3:0] PRECHARGE = 4'b0010;
  localparam logic [3:0] REFRESH = 4'b0001;
  localparam logic [3:0] LOAD_MODE = 4'b0000;

  // full page, sequential, CAS latency 3, burst writes
  localparam logic [12:0] MODE = 13'h037;

  // A restart waits tRFC or tRAS before its precharge, because the reset can cut a refresh or an
  // open row short.
  localparam int RESTART_CYCLES = T_RFC > T_RAS ? T_RFC : T_RAS;

  typedef enum logic [3:0] {
    INIT_WAIT, INIT_PRECHARGE, INIT_REFRESH, INIT_MODE, IDLE, GRANT, ACTIVATE, BURST, CLOSE
  } state_t;

  state_t      state;
  logic        idle;
  logic [13:0] timer;
  logic        timer_zero;
  logic        timer_low;
  logic [1:0]  init_refreshes;
  logic [3:0]  command;
  logic [4:0]  ras_timer;
  logic [2:0]  recovery_timer;
  logic        writing;
  logic        prefer_read;
  logic [7:0]  column;
  logic [8:0]  beats_left;
  logic [8:0]  fetch_left;

  assign {command_cs_n, command_ras_n, command_cas_n, command_we_n} = command;
  assign write_fetch = fetch_left != '0;

  // power-up done, cleared only by configuration
  // The SDRAM stays powered through every later reset, which therefore skips the power-up wait
  // and keeps CKE high.
  logic initialized;

  initial initialized = 1'b0;

  always_ff @(posedge clk_mem)
    if (ready)
      initialized <= 1'b1;

  // refresh owed
  // refresh_tick and refresh_due are the zero tests of the refresh timer and of the owed count,
  // taken a cycle ahead.
  logic [9:0] refresh_timer;
  logic       refresh_tick;
  logic [3:0] refresh_owed;
  logic [3:0] refresh_owed_next;
  logic       refresh_due;
  logic       refresh_issue;

  always_comb begin
    refresh_owed_next = refresh_owed;
    if (refresh_tick && ready && !refresh_issue && refresh_owed != 4'hf)
      refresh_owed_next = refresh_owed + 1'b1;
    else if (refresh_issue && !refresh_tick)
      refresh_owed_next = refresh_owed - 1'b1;
  end

  always_ff @(posedge clk_mem)
    if (reset) begin
      refresh_timer <= 10'(REFRESH_CYCLES - 1);
      refresh_tick <= REFRESH_CYCLES == 1;
      refresh_owed <= '0;
      refresh_due <= 1'b0;
    end else begin
      if (refresh_tick) begin
        refresh_timer <= 10'(REFRESH_CYCLES - 1);
        refresh_tick <= REFRESH_CYCLES == 1;
      end else begin
        refresh_timer <= refresh_timer - 1'b1;
        refresh_tick <= refresh_timer == 10'd1;
      end
      refresh_owed <= refresh_owed_next;
      refresh_due <= refresh_owed_next != '0;
    end

  // arbitration, alternating when both wait
  // The choice is made while the timer still reads 1 and is held in GRANT, where the accept
  // leaves a register and ACTIVE is issued. ACTIVE therefore keeps its cycle after a precharge or
  // refresh, and a request that arrives at an idle controller waits one cycle longer.
  logic        choose_write;
  logic        arbitrate;
  logic [1:0]  next_bank;
  logic [12:0] next_row;
  logic [7:0]  next_column;
  logic [8:0]  next_count;

  assign choose_write = write_request && !(read_request && prefer_read);
  assign arbitrate = idle && timer_low && !refresh_due && (write_request || read_request);
  assign refresh_issue = idle && timer_zero && refresh_due;

  always_ff @(posedge clk_mem) begin
    next_bank <= choose_write ? write_address[9:8] : read_address[9:8];
    next_row <= choose_write ? write_address[22:10] : read_address[22:10];
    next_column <= choose_write ? write_address[7:0] : read_address[7:0];
    next_count <= choose_write ? write_count : read_count;
  end

  // a timer load with its zero and low flags, which must track the timer
  function automatic logic [15:0] timer_load(input int value);
    return {14'(value), value == 0, value <= 1};
  endfunction

  // command sequence
  always_ff @(posedge clk_mem)
    if (reset) begin
      state <= INIT_WAIT;
      {timer, timer_zero, timer_low} <= timer_load(initialized ? RESTART_CYCLES : INIT_CYCLES);
      idle <= 1'b0;
      write_accept <= 1'b0;
      read_accept <= 1'b0;
      init_refreshes <= '0;
      ready <= 1'b0;
      command <= INHIBIT;
      command_cke <= initialized;
      command_ba <= '0;
      command_a <= '0;
      command_dqm <= 4'hf;
      phy_write_enable <= 1'b0;
      phy_write_data <= '0;
      ras_timer <= '0;
      recovery_timer <= '0;
      writing <= 1'b0;
      prefer_read <= 1'b0;
      column <= '0;
      beats_left <= '0;
      fetch_left <= '0;
      write_done <= 1'b0;
    end else begin
      command <= NOP;
      command_cke <= 1'b1;
      phy_write_enable <= 1'b0;
      phy_write_data <= write_data;
      write_done <= 1'b0;
      write_accept <= 1'b0;
      read_accept <= 1'b0;
      if (!timer_zero)
        timer <= timer - 1'b1;
      timer_zero <= timer[13:1] == '0;
      timer_low <= timer[13:2] == '0 && timer[1:0] != 2'b11;
      if (ras_timer != '0)
        ras_timer <= ras_timer - 1'b1;
      if (recovery_timer != '0)
        recovery_timer <= recovery_timer - 1'b1;
      if (fetch_left != '0)
        fetch_left <= fetch_left - 1'b1;

      case (state)
        INIT_WAIT:
          if (timer_zero) begin
            command <= PRECHARGE;
            command_a <= 13'h0400;
            {timer, timer_zero, timer_low} <= timer_load(T_RP - 1);
            state <= INIT_PRECHARGE;
          end

        INIT_PRECHARGE, INIT_REFRESH:
          if (timer_zero) begin
            if (init_refreshes == 2'd2) begin
              command <= LOAD_MODE;
              command_ba <= '0;
              command_a <= MODE;
              {timer, timer_zero, timer_low} <= timer_load(T_MRD - 1);
              state <= INIT_MODE;
            end else begin
              command <= REFRESH;
              init_refreshes <= init_refreshes + 1'b1;
              {timer, timer_zero, timer_low} <= timer_load(T_RFC - 1);
              state <= INIT_REFRESH;
            end
          end

        // DQM is high until here, which masks a write burst that a reset cut short
        INIT_MODE:
          if (timer_zero) begin
            ready <= 1'b1;
            command_dqm <= 4'h0;
            idle <= 1'b1;
            state <= IDLE;
          end

        IDLE:
          if (refresh_issue) begin
            command <= REFRESH;
            {timer, timer_zero, timer_low} <= timer_load(T_RFC - 1);
          end else if (arbitrate) begin
            write_accept <= choose_write;
            read_accept <= !choose_write;
            idle <= 1'b0;
            state <= GRANT;
          end

        GRANT: begin
          command <= ACTIVE;
          command_ba <= next_bank;
          command_a <= next_row;
          column <= next_column;
          beats_left <= next_count;
          fetch_left <= write_accept ? next_count : '0;
          writing <= write_accept;
          prefer_read <= write_accept;
          ras_timer <= 5'(T_RAS - 1);
          {timer, timer_zero, timer_low} <= timer_load(T_RCD - 1);
          state <= ACTIVATE;
        end

        // the bus is driven one cycle early and one cycle late, to give the
        // tristate control, which sits in the fabric, a cycle of slack
        ACTIVATE:
          if (!timer_zero) begin
            phy_write_enable <= writing && timer_low;
          end else begin
            command <= writing ? WRITE : READ;
            command_a <= {5'b00000, column};
            phy_write_enable <= writing;
            beats_left <= beats_left - 1'b1;
            state <= BURST;
          end

        BURST:
          if (beats_left == '0) begin
            // full-page bursts never end on their own
            command <= TERMINATE;
            phy_write_enable <= writing;
            recovery_timer <= writing && T_WR > 2 ? 3'(T_WR - 2) : '0;
            write_done <= writing;
            state <= CLOSE;
          end else begin
            phy_write_enable <= writing;
            beats_left <= beats_left - 1'b1;
          end

        CLOSE:
          if (ras_timer == '0 && recovery_timer == '0) begin
            command <= PRECHARGE;
            command_a <= 13'h0400;
            {timer, timer_zero, timer_low} <= timer_load(T_RP - 1);
            idle <= 1'b1;
            state <= IDLE;
          end

        default: begin
          idle <= 1'b1;
          state <= IDLE;
        end
      endcase
    end

  // read data return
  logic [READ_LATENCY-1:0] beat_pipe;
  logic [READ_LATENCY-1:0] last_pipe;
  logic                    read_beat;

  assign read_beat = !writing && (state == ACTIVATE && timer_zero || state == BURST && beats_left != '0);

  always_ff @(posedge clk_mem)
    if (reset) begin
      beat_pipe <= '0;
      last_pipe <= '0;
    end else begin
      beat_pipe <= {beat_pipe[READ_LATENCY-2:0], read_beat};
      last_pipe <= {last_pipe[READ_LATENCY-2:0], read_beat && beats_left == 9'd1};
    end

  assign read_valid = beat_pipe[READ_LATENCY-1];
  assign read_done = last_pipe[READ_LATENCY-1];
  assign read_data = phy_read_data;

endmodule
