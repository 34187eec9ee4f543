// Clocks and reset synchronizers

module clock_reset (
    input  logic       clk_osc_25,
    input  logic [3:0] rx_clk,
    input  logic       host_clk,
    input  logic       host_rst_n,

    output logic       clk_core,
    output logic       clk_tx,
    output logic       clk_sdram,
    output logic       pll_locked,

    // Requests in the core domain
    input  logic       core_reset_hold,
    input  logic [3:0] rx_reset_request,
    input  logic [2:0] channel_reset_request,
    input  logic       tx_reset_request,

    output logic       rst_global_core,
    output logic       rst_core,
    output logic       rst_tx,
    output logic [3:0] rst_rx,
    output logic [3:0] rst_rx_link,
    output logic [2:0] rst_sdram,
    output logic       rst_sdram_power,
    output logic       rst_host,
    output logic       rst_host_global
);

    logic lock;

    // Set VCO 750 MHz from 25 MHz, feedback on CLKOP
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* FREQUENCY_PIN_CLKOS = "93.75" *)
    (* FREQUENCY_PIN_CLKOS2 = "125" *)
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *) (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .OUTDIVIDER_MUXA("DIVA"),
        .OUTDIVIDER_MUXB("DIVB"),
        .OUTDIVIDER_MUXC("DIVC"),
        .OUTDIVIDER_MUXD("DIVD"),
        .CLKI_DIV(1),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(6),
        .CLKOP_CPHASE(5),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(8),
        .CLKOS_CPHASE(7),
        .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(6),
        .CLKOS2_CPHASE(5),
        .CLKOS2_FPHASE(0),
        .FEEDBK_PATH("CLKOP"),
        .CLKFB_DIV(5)
    ) pll (
        .RST(1'b0),
        .STDBY(1'b0),
        .CLKI(clk_osc_25),
        .CLKOP(clk_tx),
        .CLKOS(clk_core),
        .CLKOS2(clk_sdram),
        .CLKOS3(),
        .CLKFB(clk_tx),
        .PHASESEL0(1'b0),
        .PHASESEL1(1'b0),
        .PHASEDIR(1'b1),
        .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .LOCK(lock),
        .INTLOCK(),
        .REFCLK(),
        .CLKINTFB()
    );

    assign pll_locked = lock;

    // Global reset until the PLL locks
    logic global_reset;
    assign global_reset = !lock;

    reset_sync global_core_sync (.clk(clk_core), .rst_in(global_reset), .rst_out(rst_global_core));
    reset_sync core_sync (.clk(clk_core), .rst_in(global_reset | core_reset_hold), .rst_out(rst_core));
    reset_sync tx_sync (.clk(clk_tx), .rst_in(global_reset | tx_reset_request), .rst_out(rst_tx));
    reset_sync host_sync (.clk(host_clk), .rst_in(global_reset | !host_rst_n), .rst_out(rst_host));

    // Reset the host side of the request crossings with the whole device only. A toggle cleared by
    // HRST_n alone would look like one more request to the core side.
    reset_sync host_global_sync (.clk(host_clk), .rst_in(global_reset), .rst_out(rst_host_global));

    for (genvar port = 0; port < 4; port++) begin : g_rx
        reset_sync rx_sync (
            .clk(rx_clk[port]), .rst_in(global_reset | rx_reset_request[port]), .rst_out(rst_rx[port])
        );

        // Link status and the clock divider restart only with the whole device
        reset_sync rx_link_sync (.clk(rx_clk[port]), .rst_in(global_reset), .rst_out(rst_rx_link[port]));
    end

    reset_sync sdram_power_sync (.clk(clk_sdram), .rst_in(global_reset), .rst_out(rst_sdram_power));

    for (genvar channel = 0; channel < 3; channel++) begin : g_sdram
        reset_sync sdram_sync (
            .clk(clk_sdram), .rst_in(global_reset | channel_reset_request[channel]), .rst_out(rst_sdram[channel])
        );
    end

endmodule

// Per-unit reset copies

module reset_copies #(
    parameter int COPIES = 1
) (
    input  logic              clk,
    input  logic              rst_in,
    output logic [COPIES-1:0] rst_out
);

    // Keep one flop per copy, so that each unit's reset net stays short and timed.
    // Without keep, opt_merge folds the identical flops back into one.
    for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
        logic held;

        (* keep *)
        always_ff @(posedge clk or posedge rst_in) begin
            if (rst_in)
                held <= 1'b1;
            else
                held <= 1'b0;
        end

        assign rst_out[copy] = held;
    end

endmodule
