// Four-state reset run of the top level

`timescale 1ns/1ps

module fourstate_tb;

    // A reset synchronizer releases its domain this many edges after its last source
    localparam int RELEASE_EDGES = 3;
    localparam int MARGIN_CYCLES = 16;

    localparam real HOST_RESET_AFTER_LOCK_NS = 1000.0;
    localparam real SDRAM_WAIT_NS            = 100000.0;
    localparam real INITIALIZATION_LIMIT_NS  = 104000.0;
    localparam real RUN_NS                   = 112000.0;

    localparam logic [31:0] ID_VALUE     = 32'hCA7A_0100;
    localparam logic [31:0] STATUS_READY = 32'h0117_0FF1;

    // Board clocks and reset
    logic       clk_osc_25 = 1'b0;
    logic       host_clk   = 1'b0;
    logic       host_rst_n = 1'b0;
    logic [3:0] rgmii_rxc  = '0;

    always #20.0 clk_osc_25 = ~clk_osc_25;
    always #7.576 host_clk = ~host_clk;

    // Start each receive clock at its own phase
    for (genvar port = 0; port < 4; port++) begin : g_receive_clock
        initial begin
            #(0.3 + 1.7 * port);
            forever #4.0 rgmii_rxc[port] = ~rgmii_rxc[port];
        end
    end

    // Pins
    wire [3:0]  rgmii_txc;
    wire [3:0]  rgmii_tx_ctl;
    wire [15:0] rgmii_txd;
    wire        phy_mdc;
    wire        phy_mdio;
    wire [1:0]  phy_reset_n;
    wire [2:0]  sdram_clk;
    wire [2:0]  sdram_cke;
    wire [2:0]  sdram_ras_n;
    wire [2:0]  sdram_cas_n;
    wire [2:0]  sdram_we_n;
    wire [5:0]  sdram_ba;
    wire [38:0] sdram_a;
    wire [11:0] sdram_dqm;
    wire [95:0] sdram_dq;
    wire [31:0] host_d;
    wire [27:2] host_a;
    wire [3:0]  host_be_n;
    wire        host_cs_n;
    wire        host_we_n;
    wire        host_rdy_n;
    wire        host_irq_n;

    // MDIO has its pull-up on the board
    pullup (phy_mdio);

    caragana_top dut (
        .clk_osc_25,
        .rgmii_rxc, .rgmii_rx_ctl(4'b0000), .rgmii_rxd({4{4'hD}}),
        .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
        .phy_mdc, .phy_mdio, .phy_reset_n,
        .sdram_clk, .sdram_cke, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
        .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
        .host_clk, .host_rst_n, .host_d, .host_a, .host_be_n, .host_cs_n, .host_we_n,
        .host_rdy_n, .host_irq_n
    );

    host_bus_model host (
        .host_clk, .host_d, .host_a, .host_be_n, .host_cs_n, .host_we_n, .host_rdy_n, .host_irq_n
    );

    // Windows: in reset from a margin after power-on, and running from a margin after release
    logic sdram_reset_window    = 1'b0;
    logic sdram_window          = 1'b0;
    logic transmit_reset_window = 1'b0;
    logic transmit_window       = 1'b0;
    logic host_reset_window     = 1'b0;
    logic host_window           = 1'b0;
    logic global_reset_window   = 1'b0;
    logic core_window           = 1'b0;

    int release_violations = 0;
    int reset_violations   = 0;

    task automatic flag_release(input string message);
        release_violations++;
        $display("  %s at %0.3f ns", message, $realtime);
    endtask

    task automatic flag_reset(input string message);
        reset_violations++;
        if (reset_violations <= 6)
            $display("  in reset: %s at %0.3f ns", message, $realtime);
    endtask

    initial begin : sdram_domain
        repeat (MARGIN_CYCLES) @(posedge dut.clk_sdram);
        sdram_reset_window  = 1'b1;
        global_reset_window = 1'b1;
        wait (dut.pll_locked === 1'b1);
        global_reset_window = 1'b0;
        repeat (RELEASE_EDGES) @(posedge dut.clk_sdram);
        sdram_reset_window = 1'b0;
        repeat (MARGIN_CYCLES) @(posedge dut.clk_sdram);
        sdram_window = 1'b1;
        if (dut.rst_sdram !== 3'b000 || dut.rst_sdram_power !== 1'b0)
            flag_release($sformatf("channel resets %b, power-up reset %b, still asserted",
                                   dut.rst_sdram, dut.rst_sdram_power));
    end

    initial begin : transmit_domain
        repeat (MARGIN_CYCLES) @(posedge dut.clk_tx);
        transmit_reset_window = 1'b1;
        wait (dut.pll_locked === 1'b1);
        repeat (RELEASE_EDGES) @(posedge dut.clk_tx);
        transmit_reset_window = 1'b0;
        repeat (MARGIN_CYCLES) @(posedge dut.clk_tx);
        transmit_window = 1'b1;
        if (dut.rst_tx !== 1'b0)
            flag_release("transmit reset still asserted");
    end

    initial begin : host_domain
        repeat (MARGIN_CYCLES) @(posedge host_clk);
        host_reset_window = 1'b1;
        wait (dut.pll_locked === 1'b1 && host_rst_n === 1'b1);
        repeat (RELEASE_EDGES) @(posedge host_clk);
        host_reset_window = 1'b0;
        repeat (MARGIN_CYCLES) @(posedge host_clk);
        host_window = 1'b1;
        if (dut.rst_host !== 1'b0)
            flag_release("host reset still asserted");
    end

    initial begin : core_domain
        wait (dut.pll_locked === 1'b1);
        repeat (RELEASE_EDGES + MARGIN_CYCLES) @(posedge dut.clk_core);
        core_window = 1'b1;
        if (dut.rst_core !== 1'b0 || dut.rst_global_core !== 1'b0)
            flag_release("core reset still asserted");
    end

    // Log where each synchronizer actually lets go, counted in edges after PLL lock
    int core_edges     = 0;
    int transmit_edges = 0;
    int sdram_edges    = 0;
    int host_edges     = 0;

    always @(posedge dut.clk_core)  if (dut.pll_locked === 1'b1) core_edges++;
    always @(posedge dut.clk_tx)    if (dut.pll_locked === 1'b1) transmit_edges++;
    always @(posedge dut.clk_sdram) if (dut.pll_locked === 1'b1) sdram_edges++;
    always @(posedge host_clk)      if (dut.pll_locked === 1'b1 && host_rst_n === 1'b1) host_edges++;

    always @(negedge dut.rst_core)
        $display("fourstate: core reset released at %0.3f ns, edge %0d after its last source",
                 $realtime, core_edges);
    always @(negedge dut.rst_tx)
        $display("fourstate: transmit reset released at %0.3f ns, edge %0d after its last source",
                 $realtime, transmit_edges);
    always @(negedge dut.rst_sdram[0])
        $display("fourstate: channel 0 reset released at %0.3f ns, edge %0d after its last source",
                 $realtime, sdram_edges);
    always @(negedge dut.rst_host)
        $display("fourstate: host reset released at %0.3f ns, edge %0d after its last source",
                 $realtime, host_edges);
    for (genvar port = 0; port < 4; port++) begin : g_receive_release
        always @(negedge dut.rst_rx[port])
            $display("fourstate: port %0d receive reset released at %0.3f ns", port, $realtime);
    end

    // Check the documented pin values during each reset, mid-cycle
    always @(negedge dut.clk_sdram) begin
        if (global_reset_window && phy_reset_n !== 2'b00)
            flag_reset($sformatf("phy_reset_n %b", phy_reset_n));
        if (sdram_reset_window) begin
            if (sdram_cke !== 3'b000)
                flag_reset($sformatf("sdram_cke %b", sdram_cke));
            if ({sdram_ras_n, sdram_cas_n, sdram_we_n} !== 9'h1FF)
                flag_reset($sformatf("SDRAM command %b %b %b", sdram_ras_n, sdram_cas_n, sdram_we_n));
            if (sdram_dqm !== 12'hFFF)
                flag_reset($sformatf("sdram_dqm %h", sdram_dqm));
            if (sdram_dq !== {96{1'bz}})
                flag_reset($sformatf("sdram_dq %h", sdram_dq));
            if ((^sdram_clk) === 1'bx)
                flag_reset($sformatf("sdram_clk %b", sdram_clk));
        end
    end

    always @(negedge dut.clk_tx) begin
        if (transmit_reset_window) begin
            if (rgmii_tx_ctl !== 4'b0000 || rgmii_txd !== 16'h0000)
                flag_reset($sformatf("rgmii_tx_ctl %b, rgmii_txd %h", rgmii_tx_ctl, rgmii_txd));
            if ((^rgmii_txc) === 1'bx)
                flag_reset($sformatf("rgmii_txc %b", rgmii_txc));
        end
    end

    always @(negedge host_clk) begin
        if (host_reset_window) begin
            if (host_rdy_n !== 1'b1 || host_irq_n !== 1'b1)
                flag_reset($sformatf("HRDY_n %b, HIRQ_n %b", host_rdy_n, host_irq_n));
            if (host_d !== 32'hzzzz_zzzz)
                flag_reset($sformatf("HD %h", host_d));
            if (phy_mdc !== 1'b0 || phy_mdio !== 1'b1)
                flag_reset($sformatf("MDC %b, MDIO %b", phy_mdc, phy_mdio));
        end
    end

    // SDRAM channels
    for (genvar channel = 0; channel < 3; channel++) begin : g_channel
        known_monitor              cke_known     (.window(sdram_window), .value(sdram_cke[channel]));
        known_monitor #(.WIDTH(3)) command_known (.window(sdram_window),
                                                  .value({sdram_ras_n[channel], sdram_cas_n[channel],
                                                          sdram_we_n[channel]}));
        known_monitor #(.WIDTH(4)) dqm_known     (.window(sdram_window), .value(sdram_dqm[4*channel +: 4]));
        known_monitor              clock_known   (.window(sdram_window), .value(sdram_clk[channel]));
        clock_monitor              clock_period  (.window(sdram_window), .clock(sdram_clk[channel]));

        // Address and bank are don't-care under NOP, so they are only logged
        known_monitor #(.WIDTH(15)) address_known (.window(sdram_window),
                                                   .value({sdram_ba[2*channel +: 2], sdram_a[13*channel +: 13]}));

        // No write is issued in this run, so DQ must stay released throughout
        int dq_violations = 0;

        always @(sdram_dq[32*channel +: 32] or posedge sdram_window) begin
            if (sdram_window === 1'b1 && sdram_dq[32*channel +: 32] !== 32'hzzzz_zzzz) begin
                dq_violations++;
                if (dq_violations <= 3)
                    $display("  sdram_dq[%0d] is %h at %0.3f ns", channel, sdram_dq[32*channel +: 32], $realtime);
            end
        end

        sdram_power_up_monitor #(.WAIT_NS(SDRAM_WAIT_NS)) power_up (
            .locked(dut.pll_locked),
            .clk(sdram_clk[channel]), .cke(sdram_cke[channel]),
            .ras_n(sdram_ras_n[channel]), .cas_n(sdram_cas_n[channel]), .we_n(sdram_we_n[channel]),
            .ba(sdram_ba[2*channel +: 2]), .a(sdram_a[13*channel +: 13]),
            .dqm(sdram_dqm[4*channel +: 4]), .dq(sdram_dq[32*channel +: 32])
        );

        // Icarus cannot pass a conditional string to a parameter, so the models share one name
        sdram_model #(.NAME("sdram")) memory (
            .clk(sdram_clk[channel]), .cke(sdram_cke[channel]),
            .ras_n(sdram_ras_n[channel]), .cas_n(sdram_cas_n[channel]), .we_n(sdram_we_n[channel]),
            .ba(sdram_ba[2*channel +: 2]), .a(sdram_a[13*channel +: 13]),
            .dqm(sdram_dqm[4*channel +: 4]), .dq(sdram_dq[32*channel +: 32])
        );

        initial begin
            cke_known.name     = $sformatf("sdram_cke[%0d]", channel);
            command_known.name = $sformatf("SDRAM command of channel %0d", channel);
            dqm_known.name     = $sformatf("sdram_dqm of channel %0d", channel);
            clock_known.name   = $sformatf("sdram_clk[%0d]", channel);
            clock_period.name  = $sformatf("sdram_clk[%0d]", channel);
            address_known.name = $sformatf("sdram_ba and sdram_a of channel %0d", channel);
            power_up.name      = $sformatf("channel %0d power-up", channel);
        end

        initial begin
            wait (power_up.step == power_up.DONE);
            $display("fourstate: channel %0d precharged at %0.3f ns, mode register set at %0.3f ns",
                     channel, power_up.first_command, power_up.done_time);
        end
    end

    // RGMII transmit
    for (genvar port = 0; port < 4; port++) begin : g_port
        known_monitor control_known (.window(transmit_window), .value(rgmii_tx_ctl[port]));
        known_monitor clock_known   (.window(transmit_window), .value(rgmii_txc[port]));
        clock_monitor clock_period  (.window(transmit_window), .clock(rgmii_txc[port]));

        // TXD is don't-care while TX_CTL is low, so it is only logged
        known_monitor #(.WIDTH(4)) data_known (.window(transmit_window), .value(rgmii_txd[4*port +: 4]));

        initial begin
            control_known.name = $sformatf("rgmii_tx_ctl[%0d]", port);
            clock_known.name   = $sformatf("rgmii_txc[%0d]", port);
            clock_period.name  = $sformatf("rgmii_txc[%0d]", port);
            data_known.name    = $sformatf("rgmii_txd of port %0d", port);
        end
    end

    // Host bus
    known_monitor ready_known     (.window(host_window), .value(host_rdy_n));
    known_monitor interrupt_known (.window(host_window), .value(host_irq_n));

    int data_violations = 0;
    int data_driven     = 0;

    task automatic flag_data(input string message);
        data_violations++;
        if (data_violations <= 3)
            $display("  %s at %0.3f ns", message, $realtime);
    endtask

    // Judge HD mid-period, where the enable and HRDY_n have both settled
    always @(negedge host_clk) begin
        if (host_window) begin
            if (host_rdy_n === 1'b1 && host_d !== 32'hzzzz_zzzz)
                flag_data($sformatf("HD is %h outside a read", host_d));
            if (host_rdy_n === 1'b0) begin
                data_driven++;
                if ((^host_d) === 1'bx)
                    flag_data($sformatf("HD is %h while a read ends", host_d));
            end
        end
    end

    // An unknown enable or a fight shows as X on some bit at any time
    always @(host_d) begin
        if (host_window)
            for (int index = 0; index < 32; index++)
                if (host_d[index] === 1'bx) begin
                    flag_data($sformatf("HD[%0d] is X", index));
                    break;
                end
    end

    // PHY management
    known_monitor #(.WIDTH(2)) phy_reset_known (.window(host_window), .value(phy_reset_n));
    known_monitor              mdc_known       (.window(host_window), .value(phy_mdc));

    int phy_violations = 0;

    // MDIO idles released, so only X from an unknown enable counts
    always @(phy_mdio or phy_reset_n or posedge host_window) begin
        if (host_window === 1'b1 && (phy_mdio === 1'bx || phy_reset_n !== 2'b11)) begin
            phy_violations++;
            if (phy_violations <= 3)
                $display("  MDIO %b, phy_reset_n %b at %0.3f ns", phy_mdio, phy_reset_n, $realtime);
        end
    end

    initial begin
        ready_known.name     = "HRDY_n";
        interrupt_known.name = "HIRQ_n";
        phy_reset_known.name = "phy_reset_n";
        mdc_known.name       = "phy_mdc";
    end

    // Sequence
    logic [31:0] id_value;
    logic [31:0] status_early;
    logic [31:0] status_value = 'x;
    int          passed = 0;
    int          failed = 0;
    bit          initialized_in_time = 1'b0;

    task automatic report(input string group, input int violations, input string detail);
        if (violations == 0) begin
            passed++;
            $display("PASS %s", group);
        end else begin
            failed++;
            $display("FAIL %s (%s, %0d found)", group, detail, violations);
        end
    endtask

    function automatic bit initialized_all();
        return g_channel[0].power_up.step == g_channel[0].power_up.DONE
            && g_channel[1].power_up.step == g_channel[1].power_up.DONE
            && g_channel[2].power_up.step == g_channel[2].power_up.DONE;
    endfunction

    int channel_violations [3];
    int power_up_violations;
    int transmit_violations;
    int host_violations;
    int management_violations;
    int note_count;

    initial begin
        $display("fourstate: power-on with every clock running and HRST_n low");
        wait (dut.pll_locked === 1'b1);
        $display("fourstate: PLL locked at %0.3f ns", $realtime);
        #(HOST_RESET_AFTER_LOCK_NS);
        host_rst_n = 1'b1;
        $display("fourstate: HRST_n released at %0.3f ns", $realtime);

        // Read ID and STATUS once the host domain runs
        wait (host_window === 1'b1);
        host.register_read(12'h000, id_value);
        host.register_read(12'h008, status_early);
        $display("fourstate: ID %h, STATUS %h at %0.3f ns", id_value, status_early, $realtime);

        // Wait out the SDRAM power-up, then read STATUS again
        $display("fourstate: waiting for the SDRAM initialization");
        while (!initialized_all() && $realtime < INITIALIZATION_LIMIT_NS)
            #1000;
        initialized_in_time = initialized_all();
        #1000;
        host.register_read(12'h008, status_value);
        $display("fourstate: STATUS %h at %0.3f ns", status_value, $realtime);

        #(RUN_NS - $realtime);
        $display("fourstate: run ended at %0.3f ns", $realtime);

        // Gather each group
        channel_violations[0] = g_channel[0].cke_known.violations + g_channel[0].command_known.violations
            + g_channel[0].dqm_known.violations + g_channel[0].clock_known.violations
            + g_channel[0].clock_period.violations + g_channel[0].clock_period.missing_edges()
            + g_channel[0].dq_violations;
        channel_violations[1] = g_channel[1].cke_known.violations + g_channel[1].command_known.violations
            + g_channel[1].dqm_known.violations + g_channel[1].clock_known.violations
            + g_channel[1].clock_period.violations + g_channel[1].clock_period.missing_edges()
            + g_channel[1].dq_violations;
        channel_violations[2] = g_channel[2].cke_known.violations + g_channel[2].command_known.violations
            + g_channel[2].dqm_known.violations + g_channel[2].clock_known.violations
            + g_channel[2].clock_period.violations + g_channel[2].clock_period.missing_edges()
            + g_channel[2].dq_violations;

        power_up_violations = g_channel[0].power_up.violations + g_channel[1].power_up.violations
            + g_channel[2].power_up.violations + (initialized_in_time ? 0 : 1)
            + g_channel[0].memory.error_count + g_channel[1].memory.error_count
            + g_channel[2].memory.error_count;
        if (!initialized_in_time)
            $display("  an SDRAM channel had not finished its initialization at %0.1f ns",
                     INITIALIZATION_LIMIT_NS);

        transmit_violations = 0;
        transmit_violations += g_port[0].control_known.violations + g_port[0].clock_known.violations
            + g_port[0].clock_period.violations + g_port[0].clock_period.missing_edges();
        transmit_violations += g_port[1].control_known.violations + g_port[1].clock_known.violations
            + g_port[1].clock_period.violations + g_port[1].clock_period.missing_edges();
        transmit_violations += g_port[2].control_known.violations + g_port[2].clock_known.violations
            + g_port[2].clock_period.violations + g_port[2].clock_period.missing_edges();
        transmit_violations += g_port[3].control_known.violations + g_port[3].clock_known.violations
            + g_port[3].clock_period.violations + g_port[3].clock_period.missing_edges();

        host_violations = ready_known.violations + interrupt_known.violations + data_violations
            + host.protocol_errors + host.hung;
        if (data_driven == 0) begin
            host_violations++;
            $display("  HD was never driven, so its enable went unchecked");
        end

        management_violations = phy_reset_known.violations + mdc_known.violations + phy_violations;

        if (id_value !== ID_VALUE) begin
            release_violations++;
            $display("  ID read %h, expected %h", id_value, ID_VALUE);
        end
        if ((status_value & STATUS_READY) !== STATUS_READY) begin
            release_violations++;
            $display("  STATUS read %h, bits %h expected set", status_value, STATUS_READY);
        end

        // Log unknown don't-care pins without failing on them
        note_count = g_channel[0].address_known.violations + g_channel[1].address_known.violations
            + g_channel[2].address_known.violations + g_port[0].data_known.violations
            + g_port[1].data_known.violations + g_port[2].data_known.violations
            + g_port[3].data_known.violations;
        $display("fourstate: %0d unknown samples on SDRAM address and RGMII data pins, not judged",
                 note_count);

        report("reset_values", reset_violations, "pins off their documented reset values");
        report("sdram_channel0", channel_violations[0], "unknown or floating SDRAM control pins");
        report("sdram_channel1", channel_violations[1], "unknown or floating SDRAM control pins");
        report("sdram_channel2", channel_violations[2], "unknown or floating SDRAM control pins");
        report("sdram_power_up", power_up_violations, "breaks of the power-up rule");
        report("rgmii_transmit", transmit_violations, "unknown TX_CTL or TXC values");
        report("host_bus", host_violations, "unknown HRDY_n or HIRQ_n, or HD driven out of turn");
        report("phy_management", management_violations, "unknown MDC or MDIO, or PHY reset asserted");
        report("domains_ready", release_violations, "domains not released or not ready");
        $display("fourstate: %0d passed, %0d failed, %0.3f us simulated", passed, failed, $realtime / 1000.0);
        $finish;
    end

endmodule
