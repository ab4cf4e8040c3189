module pinplan_smoke (
    input  logic [3:0]  link_clk_p,
    input  logic [7:0]  link_data_p,
    output logic [3:0]  link_busy_p,
    input  logic        osc_25m,
    inout  wire  [31:0] sdram_dq,
    output logic [3:0]  sdram_dqm,
    output logic [12:0] sdram_a,
    output logic [1:0]  sdram_ba,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic        sdram_cke,
    output logic        sdram_clk,
    output logic        rgmii_txc,
    output logic        rgmii_tx_ctl,
    output logic [3:0]  rgmii_txd,
    input  logic        rgmii_rxc,
    input  logic        rgmii_rx_ctl,
    input  logic [3:0]  rgmii_rxd,
    output logic        phy_mdc,
    inout  wire         phy_mdio,
    output logic        phy_reset_n,
    input  logic        phy_int_n
);

    logic clk_core, clk_mem, clk_mem_shift, clk_ctrl;
    logic core_locked, mem_locked;

    // plls
    (* BEL = "X1/Y4/EHXPLL_UL", FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "90" *)
    EHXPLLL #(
        .CLKI_DIV(5), .CLKFB_DIV(18), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(7), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0)
    ) pll_core (
        .CLKI(osc_25m), .CLKFB(clk_core), .CLKOP(clk_core), .LOCK(core_locked),
        .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0)
    );

    (* BEL = "X2/Y94/EHXPLL_LL", FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "125", FREQUENCY_PIN_CLKOS2 = "50" *)
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(2), .CLKOS_FPHASE(7),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(10), .CLKOS2_CPHASE(2), .CLKOS2_FPHASE(0)
    ) pll_mem (
        .CLKI(osc_25m), .CLKFB(clk_mem), .CLKOP(clk_mem), .CLKOS(clk_mem_shift), .CLKOS2(clk_ctrl),
        .LOCK(mem_locked),
        .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0)
    );

    // link receivers
    logic [3:0] link_seen;

    for (genvar link = 0; link < 4; link++) begin : g_link
        logic eclk, sclk;
        logic [7:0] lanes;
        logic seen;

        ECLKSYNCB sync (.ECLKI(link_clk_p[link]), .STOP(1'b0), .ECLKO(eclk));
        CLKDIVF #(.DIV("2.0")) divide (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk));

        for (genvar lane = 0; lane < 2; lane++) begin : g_lane
            IDDRX2F deserializer (
                .D(link_data_p[2 * link + lane]), .ECLK(eclk), .SCLK(sclk), .RST(1'b0), .ALIGNWD(1'b0),
                .Q0(lanes[4 * lane]), .Q1(lanes[4 * lane + 1]), .Q2(lanes[4 * lane + 2]), .Q3(lanes[4 * lane + 3])
            );
        end

        always_ff @(posedge sclk) seen <= ^lanes;

        logic [1:0] sync_ctrl;
        always_ff @(posedge clk_ctrl) sync_ctrl <= {sync_ctrl[0], seen};
        assign link_seen[link] = sync_ctrl[1];
    end

    // busy
    always_ff @(posedge clk_ctrl or negedge mem_locked)
        if (!mem_locked) link_busy_p <= '1;
        else link_busy_p <= link_seen | {4{~core_locked}};

    // sdram
    logic [31:0] count;
    logic [31:0] captured;
    logic [31:0] read_data;

    always_ff @(posedge clk_mem) count <= count + 1;
    assign sdram_dq = count[31] ? count : 'z;
    always_ff @(posedge clk_mem_shift) captured <= sdram_dq;
    always_ff @(posedge clk_mem) read_data <= captured;

    always_ff @(posedge clk_mem) begin
        sdram_a <= count[12:0] ^ read_data[12:0];
        sdram_ba <= count[14:13];
        sdram_dqm <= read_data[31:28];
        {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_cke} <= count[19:15] ^ read_data[20:16];
    end

    ODDRX1F sdram_clock (.D0(1'b0), .D1(1'b1), .SCLK(clk_mem), .RST(1'b0), .Q(sdram_clk));

    // rgmii
    logic [9:0] receive;

    IDDRX1F rx_ctl_ddr (.D(rgmii_rx_ctl), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(receive[8]), .Q1(receive[9]));
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_rx
        IDDRX1F rxd_ddr (.D(rgmii_rxd[bit_index]), .SCLK(rgmii_rxc), .RST(1'b0),
                         .Q0(receive[bit_index]), .Q1(receive[4 + bit_index]));
    end

    logic [9:0] received;
    always_ff @(posedge rgmii_rxc) received <= receive;

    ODDRX1F txc_ddr (.D0(1'b1), .D1(1'b0), .SCLK(clk_mem), .RST(1'b0), .Q(rgmii_txc));
    ODDRX1F tx_ctl_ddr (.D0(count[4]), .D1(count[5]), .SCLK(clk_mem), .RST(1'b0), .Q(rgmii_tx_ctl));
    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_tx
        ODDRX1F txd_ddr (.D0(count[bit_index]), .D1(count[bit_index + 6]), .SCLK(clk_mem), .RST(1'b0),
                         .Q(rgmii_txd[bit_index]));
    end

    // management
    logic [7:0] core_count;
    always_ff @(posedge clk_core) core_count <= core_count + 1;

    always_ff @(posedge clk_ctrl) begin
        phy_mdc <= ~phy_mdc;
        phy_reset_n <= phy_int_n ^ ^received;
    end
    assign phy_mdio = core_count[7] ? core_count[0] : 1'bz;

endmodule
