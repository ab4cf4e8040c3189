module io_top (
  input  logic osc_25m,
  output logic sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
  output logic [1:0] sdram_ba, output logic [12:0] sdram_a, output logic [3:0] sdram_dqm,
  inout  wire [31:0] sdram_dq
);
  logic clk_mem, clk_mem_shift, locked;
  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "125" *)
  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(2), .CLKOS_FPHASE(7)
  ) pll (.CLKI(osc_25m), .CLKFB(clk_mem), .CLKOP(clk_mem), .CLKOS(clk_mem_shift), .LOCK(locked),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0));
  logic [63:0] state;
  logic [31:0] read_data;
  always_ff @(posedge clk_mem) state <= {state[62:0], state[63] ^ state[62] ^ ^read_data} ;
  sdram_phy phy (.clk_mem, .clk_mem_shift, .reset(!locked),
    .command_cke(state[0]), .command_cs_n(state[1]), .command_ras_n(state[2]), .command_cas_n(state[3]),
    .command_we_n(state[4]), .command_ba(state[6:5]), .command_a(state[19:7]), .command_dqm(state[23:20]),
    .write_data(state[55:24]), .write_enable(state[56]), .read_data,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_a,
    .sdram_dqm, .sdram_dq);
endmodule
