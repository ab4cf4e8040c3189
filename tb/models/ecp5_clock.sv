`timescale 1ns/1ps

module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);
  reg stopped;

  initial stopped = 1'b0;

  // stop and restart only while the clock is low, so no runt pulse leaves
  always @(negedge ECLKI)
    stopped <= STOP;

  assign ECLKO = ECLKI & ~stopped;
endmodule

module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);
  reg enabled;

  initial enabled = 1'b1;

  always @(negedge CLKI)
    enabled <= CE;

  assign CLKO = CLKI & enabled;
endmodule

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input      CLKI,
  input      RST,
  input      ALIGNWD,
  output reg CDIVX
);
  reg align_last;
  reg slip;

  initial begin
    CDIVX = 1'b0;
    align_last = 1'b0;
    slip = 1'b0;
    if (DIV != "2.0")
      $fatal(1, "%m: CLKDIVF is modelled for DIV \"2.0\" only");
  end

  // a rising ALIGNWD swallows one input cycle, which moves the word boundary by two bits
  always @(posedge CLKI or posedge RST)
    if (RST) begin
      CDIVX <= 1'b0;
      align_last <= 1'b0;
      slip <= 1'b0;
    end else begin
      align_last <= ALIGNWD;
      if (ALIGNWD && !align_last)
        slip <= 1'b1;
      if (slip && CDIVX)
        slip <= 1'b0;
      else
        CDIVX <= ~CDIVX;
    end
endmodule

module EHXPLLL #(
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input      CLKI,
  input      CLKFB,
  input      PHASESEL1,
  input      PHASESEL0,
  input      PHASEDIR,
  input      PHASESTEP,
  input      PHASELOADREG,
  input      STDBY,
  input      PLLWAKESYNC,
  input      RST,
  input      ENCLKOP,
  input      ENCLKOS,
  input      ENCLKOS2,
  input      ENCLKOS3,
  output reg CLKOP,
  output reg CLKOS,
  output reg CLKOS2,
  output reg CLKOS3,
  output     LOCK,
  output     INTLOCK,
  output     REFCLK,
  output     CLKINTFB
);
  // lock time in input cycles, far shorter than the device needs so that tests stay short
  int lock_cycles = 200;
  int violations = 0;

  // a testbench sets this to make the PLL lose lock, and clears it to let the PLL lock again
  bit lose_lock = 0;

  realtime input_period;
  realtime last_input_edge;
  realtime vco_period;
  realtime lock_time;
  int stable_cycles;
  int lock_generation;
  reg locked;
  reg reference_lost;

  assign LOCK = locked & ~reference_lost;
  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = CLKOP;

  function automatic int feedback_divider();
    if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS")
      return CLKOS_DIV;
    if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2")
      return CLKOS2_DIV;
    if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3")
      return CLKOS3_DIV;
    return CLKOP_DIV;
  endfunction

  function automatic real feedback_phase();
    if (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS")
      return CLKOS_CPHASE + CLKOS_FPHASE / 8.0;
    if (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2")
      return CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0;
    if (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3")
      return CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0;
    return CLKOP_CPHASE + CLKOP_FPHASE / 8.0;
  endfunction

  initial begin
    {CLKOP, CLKOS, CLKOS2, CLKOS3} = 4'b0;
    locked = 1'b0;
    reference_lost = 1'b0;
    input_period = 0.0;
    last_input_edge = -1.0;
    stable_cycles = 0;
    lock_generation = 0;
    if ($value$plusargs("ehxplll_lock_cycles=%d", lock_cycles))
      $display("%m: lock after %0d input cycles", lock_cycles);
  end

  // input monitor and lock, which a jump of the input period by more than 1 % drops
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      if (locked)
        lock_generation++;
      locked <= 1'b0;
      stable_cycles = 0;
    end else begin
      if (last_input_edge >= 0.0) begin
        if (input_period > 0.0 && ($realtime - last_input_edge > 1.01 * input_period ||
                                   $realtime - last_input_edge < 0.99 * input_period)) begin
          stable_cycles = 0;
          if (locked) begin
            locked <= 1'b0;
            lock_generation++;
          end
        end
        input_period = $realtime - last_input_edge;
        stable_cycles++;
      end
      last_input_edge = $realtime;

      if (lose_lock) begin
        stable_cycles = 0;
        if (locked) begin
          locked <= 1'b0;
          lock_generation++;
        end
      end

      if (!lose_lock && !locked && stable_cycles >= lock_cycles) begin
        vco_period = input_period * CLKI_DIV / (CLKFB_DIV * feedback_divider());
        if (vco_period < 1.25 || vco_period > 2.5) begin
          $error("%m: VCO at %0.1f MHz is outside 400 to 800 MHz", 1000.0 / vco_period);
          violations++;
        end
        if (input_period * CLKI_DIV > 320.0) begin
          $error("%m: phase detector at %0.3f MHz is below 3.125 MHz",
                 1000.0 / (input_period * CLKI_DIV));
          violations++;
        end
        lock_time = $realtime;
        locked <= 1'b1;
        lock_generation++;
      end
    end
  end

  // a stopped reference drops lock within four of its periods
  always begin
    if (locked) begin
      #(input_period);
      reference_lost = last_input_edge >= 0.0 && $realtime - last_input_edge > 4.0 * input_period;
    end else begin
      reference_lost = 1'b0;
      @(posedge locked);
      #(input_period / 2.0);
    end
  end

  // one output: rising edges at the lock time plus its phase offset, 50 % duty
  task automatic run_output(input int output_index, input int divider, input real phase);
    realtime period;
    realtime offset;
    realtime next_edge;
    int generation;
    forever begin
      wait (LOCK);
      generation = lock_generation;
      period = vco_period * divider;
      offset = (phase - feedback_phase()) * vco_period;
      while (offset < 0.0)
        offset += period;
      while (offset >= period)
        offset -= period;
      next_edge = lock_time + offset;
      while (LOCK && generation == lock_generation) begin
        if (next_edge > $realtime)
          #(next_edge - $realtime);
        if (!LOCK || generation != lock_generation)
          break;
        set_output(output_index, 1'b1);
        if (next_edge + period / 2.0 > $realtime)
          #(next_edge + period / 2.0 - $realtime);
        set_output(output_index, 1'b0);
        next_edge += period;
      end
      set_output(output_index, 1'b0);
      if (LOCK && generation == lock_generation)
        @(negedge LOCK);
    end
  endtask

  task automatic set_output(input int output_index, input logic level);
    case (output_index)
      0: CLKOP = level;
      1: CLKOS = level;
      2: CLKOS2 = level;
      default: CLKOS3 = level;
    endcase
  endtask

  initial if (CLKOP_ENABLE == "ENABLED")
    run_output(0, CLKOP_DIV, CLKOP_CPHASE + CLKOP_FPHASE / 8.0);
  initial if (CLKOS_ENABLE == "ENABLED")
    run_output(1, CLKOS_DIV, CLKOS_CPHASE + CLKOS_FPHASE / 8.0);
  initial if (CLKOS2_ENABLE == "ENABLED")
    run_output(2, CLKOS2_DIV, CLKOS2_CPHASE + CLKOS2_FPHASE / 8.0);
  initial if (CLKOS3_ENABLE == "ENABLED")
    run_output(3, CLKOS3_DIV, CLKOS3_CPHASE + CLKOS3_FPHASE / 8.0);
endmodule
