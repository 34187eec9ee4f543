// Top-level testbench

`timescale 1ns/1ps

module top_tb #(
    parameter bit ATOMICS = 1'b0
);
    import top_tb_pkg::*;

    localparam logic [27:0] REGISTER_BASE    = 28'hC000000;
    localparam logic [27:0] CONTROL          = REGISTER_BASE + 28'h004;
    localparam logic [27:0] COMPLETION       = REGISTER_BASE + 28'h200;
    localparam logic [27:0] EVENT            = REGISTER_BASE + 28'h300;
    localparam real         LATE_NS          = 1000.0;
    localparam real         CORE_RESET_QUIET = 12000.0;
    localparam real         DRAIN_LIMIT      = 200000.0;
    localparam real         GATE_LIMIT       = 200000.0;
    // About 1 us of a builder's frame, against 0.1 to 0.3 us from the reset request to the FIFOs
    localparam int          TX_GATE_BEATS    = 100;

    // Pins
    logic        clk_osc_25 = 1'b0;
    wire  [3:0]  rgmii_rxc;
    wire  [3:0]  rgmii_rx_ctl;
    wire  [15:0] rgmii_rxd;
    wire  [3:0]  rgmii_txc;
    wire  [3:0]  rgmii_tx_ctl;
    wire  [15:0] rgmii_txd;
    wire         phy_mdc;
    wire         phy_mdio;
    wire  [1:0]  phy_reset_n;
    wire  [2:0]  sdram_clk;
    wire  [2:0]  sdram_cke;
    wire  [2:0]  sdram_ras_n;
    wire  [2:0]  sdram_cas_n;
    wire  [2:0]  sdram_we_n;
    wire  [5:0]  sdram_ba;
    wire  [38:0] sdram_a;
    wire  [11:0] sdram_dqm;
    wire  [95:0] sdram_dq;
    logic        host_clk = 1'b0;
    logic        host_rst_n = 1'b0;
    wire  [31:0] host_d;
    wire  [27:2] host_a;
    wire  [3:0]  host_be_n;
    wire         host_cs_n;
    wire         host_we_n;
    wire         host_rdy_n;
    wire         host_irq_n;

    // Oscillator and host clock, each with its own drift
    initial begin
        int  ppm;
        real edge_at;
        ppm = 0;
        void'($value$plusargs("osc_ppm=%d", ppm));
        edge_at = 0.0;
        forever begin
            edge_at = edge_at + 20.0 / (1.0 + ppm * 1.0e-6);
            #(edge_at - $realtime);
            clk_osc_25 = ~clk_osc_25;
        end
    end

    initial begin
        int  ppm;
        real edge_at;
        ppm = 0;
        void'($value$plusargs("host_ppm=%d", ppm));
        edge_at = 0.0;
        forever begin
            edge_at = edge_at + (500.0 / 66.0) / (1.0 + ppm * 1.0e-6);
            #(edge_at - $realtime);
            host_clk = ~host_clk;
        end
    end

`ifdef TOP_NETLIST
    caragana_top dut (
`else
    caragana_top #(.ATOMICS(ATOMICS)) dut (
`endif
        .clk_osc_25   (clk_osc_25),
        .rgmii_rxc    (rgmii_rxc),
        .rgmii_rx_ctl (rgmii_rx_ctl),
        .rgmii_rxd    (rgmii_rxd),
        .rgmii_txc    (rgmii_txc),
        .rgmii_tx_ctl (rgmii_tx_ctl),
        .rgmii_txd    (rgmii_txd),
        .phy_mdc      (phy_mdc),
        .phy_mdio     (phy_mdio),
        .phy_reset_n  (phy_reset_n),
        .sdram_clk    (sdram_clk),
        .sdram_cke    (sdram_cke),
        .sdram_ras_n  (sdram_ras_n),
        .sdram_cas_n  (sdram_cas_n),
        .sdram_we_n   (sdram_we_n),
        .sdram_ba     (sdram_ba),
        .sdram_a      (sdram_a),
        .sdram_dqm    (sdram_dqm),
        .sdram_dq     (sdram_dq),
        .host_clk     (host_clk),
        .host_rst_n   (host_rst_n),
        .host_d       (host_d),
        .host_a       (host_a),
        .host_be_n    (host_be_n),
        .host_cs_n    (host_cs_n),
        .host_we_n    (host_we_n),
        .host_rdy_n   (host_rdy_n),
        .host_irq_n   (host_irq_n)
    );

    // PHYs, each starting at its own phase
    rgmii_phy_model #(.PORT(0), .START_NS(0.3)) phy0 (
        .rxc(rgmii_rxc[0]), .rx_ctl(rgmii_rx_ctl[0]), .rxd(rgmii_rxd[3:0]),
        .txc(rgmii_txc[0]), .tx_ctl(rgmii_tx_ctl[0]), .txd(rgmii_txd[3:0]));
    rgmii_phy_model #(.PORT(1), .START_NS(1.9)) phy1 (
        .rxc(rgmii_rxc[1]), .rx_ctl(rgmii_rx_ctl[1]), .rxd(rgmii_rxd[7:4]),
        .txc(rgmii_txc[1]), .tx_ctl(rgmii_tx_ctl[1]), .txd(rgmii_txd[7:4]));
    rgmii_phy_model #(.PORT(2), .START_NS(3.7)) phy2 (
        .rxc(rgmii_rxc[2]), .rx_ctl(rgmii_rx_ctl[2]), .rxd(rgmii_rxd[11:8]),
        .txc(rgmii_txc[2]), .tx_ctl(rgmii_tx_ctl[2]), .txd(rgmii_txd[11:8]));
    rgmii_phy_model #(.PORT(3), .START_NS(6.1)) phy3 (
        .rxc(rgmii_rxc[3]), .rx_ctl(rgmii_rx_ctl[3]), .rxd(rgmii_rxd[15:12]),
        .txc(rgmii_txc[3]), .tx_ctl(rgmii_tx_ctl[3]), .txd(rgmii_txd[15:12]));

    // Wire logs at the pins, written with +wire_log
    rgmii_wire_monitor #(.PORT(0)) wire0 (
        .rxc(rgmii_rxc[0]), .rx_ctl(rgmii_rx_ctl[0]), .rxd(rgmii_rxd[3:0]),
        .txc(rgmii_txc[0]), .tx_ctl(rgmii_tx_ctl[0]), .txd(rgmii_txd[3:0]));
    rgmii_wire_monitor #(.PORT(1)) wire1 (
        .rxc(rgmii_rxc[1]), .rx_ctl(rgmii_rx_ctl[1]), .rxd(rgmii_rxd[7:4]),
        .txc(rgmii_txc[1]), .tx_ctl(rgmii_tx_ctl[1]), .txd(rgmii_txd[7:4]));
    rgmii_wire_monitor #(.PORT(2)) wire2 (
        .rxc(rgmii_rxc[2]), .rx_ctl(rgmii_rx_ctl[2]), .rxd(rgmii_rxd[11:8]),
        .txc(rgmii_txc[2]), .tx_ctl(rgmii_tx_ctl[2]), .txd(rgmii_txd[11:8]));
    rgmii_wire_monitor #(.PORT(3)) wire3 (
        .rxc(rgmii_rxc[3]), .rx_ctl(rgmii_rx_ctl[3]), .rxd(rgmii_rxd[15:12]),
        .txc(rgmii_txc[3]), .tx_ctl(rgmii_tx_ctl[3]), .txd(rgmii_txd[15:12]));

`ifdef TOP_DIRECTORY_METADATA
    // Port-loss probe, written with +loss_probe: each use count a transport releases, each event it
    // posts and each change of a port's open state. It reads the RTL hierarchy, so it is left out
    // wherever the metadata read is.
    bit loss_probe = 1'b0;
    initial loss_probe = $test$plusargs("loss_probe");

    logic [3:0] probe_open = '0;
    always @(posedge dut.clk_core) begin
        if (loss_probe) begin
            for (int port = 0; port < 4; port++) begin
                if (dut.dir_release_valid[port] && dut.dir_release_ready[port])
                    bench_record($sformatf("{\"kind\": \"release\", \"port\": %0d, \"t\": %0d}", port, now_ns()));
                if (dut.event_valid[port] && dut.event_ready[port])
                    bench_record($sformatf("{\"kind\": \"posted\", \"port\": %0d, \"t\": %0d, \"word0\": %0d, \"word1\": %0d}",
                                           port, now_ns(), dut.events[port].word0, dut.events[port].word1));
                if (dut.port_open[port] !== probe_open[port])
                    bench_record($sformatf("{\"kind\": \"port_open\", \"port\": %0d, \"t\": %0d, \"open\": %0d}",
                                           port, now_ns(), dut.port_open[port] === 1'b1));
            end
            probe_open <= dut.port_open;
        end
    end

    // Directory probe, written with +lookup_probe: each LOOKUP that a transport hands to the directory
    // and its answer. With +watch_set=N it also logs how many ways of set N hold a use count.
    bit         lookup_probe = 1'b0;
    int         watch_set    = -1;
    int         watch_held   = -1;
    logic [3:0] lookup_open  = '0;

    initial begin
        lookup_probe = $test$plusargs("lookup_probe");
        void'($value$plusargs("watch_set=%d", watch_set));
    end

    always @(posedge dut.clk_core) begin
        logic [395:0] row;
        logic [98:0]  way;
        int           held;
        if (lookup_probe) begin
            for (int port = 0; port < 4; port++) begin
                if (dut.dir_request_valid[port] && dut.dir_request_ready[port]
                        && dut.dir_request[port].op == rnic_pkg::DIR_LOOKUP) begin
                    bench_record($sformatf("{\"kind\": \"lookup\", \"port\": %0d, \"t\": %0d, \"region\": %0d, \"offset\": %0d}",
                                           port, now_ns(), dut.dir_request[port].region, dut.dir_request[port].offset));
                    lookup_open[port] <= 1'b1;
                end else if (dut.dir_response_valid[port] && lookup_open[port]) begin
                    bench_record($sformatf("{\"kind\": \"lookup_answer\", \"port\": %0d, \"t\": %0d, \"status\": %0d}",
                                           port, now_ns(), dut.dir_response[port].status));
                    lookup_open[port] <= 1'b0;
                end
            end
        end

        // Count the ways of the watched set that hold a use count
        if (watch_set >= 0) begin
            row  = `TOP_DIRECTORY_METADATA[watch_set];
            held = 0;
            for (int index = 0; index < 4; index++) begin
                way = row[99 * index +: 99];
                if (way[0] && (way[74:68] != 7'd0 || way[81:75] != 7'd0))
                    held++;
            end
            if (held != watch_held)
                bench_record($sformatf("{\"kind\": \"set_held\", \"set\": %0d, \"t\": %0d, \"held\": %0d}",
                                       watch_set, now_ns(), held));
            watch_held = held;
        end
    end
`endif

    // SDRAM channels
    for (genvar c = 0; c < 3; c++) begin : channel
        // Icarus cannot pass a conditional string to a parameter, so its channels share one name
        sdram_model #(
`ifdef __ICARUS__
            .NAME("sdram")
`else
            .NAME(c == 0 ? "sdram0" : c == 1 ? "sdram1" : "sdram2")
`endif
        ) memory (
            .clk   (sdram_clk[c]),
            .cke   (sdram_cke[c]),
            .ras_n (sdram_ras_n[c]),
            .cas_n (sdram_cas_n[c]),
            .we_n  (sdram_we_n[c]),
            .ba    (sdram_ba[2*c +: 2]),
            .a     (sdram_a[13*c +: 13]),
            .dqm   (sdram_dqm[4*c +: 4]),
            .dq    (sdram_dq[32*c +: 32])
        );

        sdram_pin_monitor #(.CHANNEL(c)) monitor (
            .clk   (sdram_clk[c]),
            .cke   (sdram_cke[c]),
            .ras_n (sdram_ras_n[c]),
            .cas_n (sdram_cas_n[c]),
            .we_n  (sdram_we_n[c]),
            .ba    (sdram_ba[2*c +: 2]),
            .a     (sdram_a[13*c +: 13]),
            .dqm   (sdram_dqm[4*c +: 4])
        );

        initial begin
            wait (memory.initialized);
            bench_record($sformatf("{\"kind\": \"sdram_ready\", \"t\": %0d, \"channel\": %0d}", now_ns(), c));
        end
    end

    // Log every fall of HIRQ_n at the pin
    always @(host_irq_n)
        if (host_irq_n === 1'b0 && host_rst_n === 1'b1)
            observe($sformatf("{\"t\": %0d, \"kind\": \"irq\"}", now_ns()));

    host_bus_model host (
        .host_clk   (host_clk),
        .host_d     (host_d),
        .host_a     (host_a),
        .host_be_n  (host_be_n),
        .host_cs_n  (host_cs_n),
        .host_we_n  (host_we_n),
        .host_rdy_n (host_rdy_n),
        .host_irq_n (host_irq_n)
    );

    // Address map of the channels
    function automatic int channel_of(input logic [27:0] address);
        return (int'(address[27:26]) + int'(address[25:6]) % 3) % 3;
    endfunction

    function automatic logic [27:0] global_address(input int channel_index, input logic [25:0] local_address);
        int segment;
        segment = (channel_index + 3 - int'(local_address[25:6]) % 3) % 3;
        return {2'(segment), local_address};
    endfunction

    // Backdoor of the SDRAM models
    task automatic load_word(input logic [27:0] address, input logic [31:0] value, input logic [3:0] enables);
        case (channel_of(address))
            0: channel[0].memory.write_word(address[25:0], value, enables);
            1: channel[1].memory.write_word(address[25:0], value, enables);
            default: channel[2].memory.write_word(address[25:0], value, enables);
        endcase
    endtask

    function automatic logic [31:0] peek_word(input int channel_index, input logic [25:0] local_address);
        case (channel_index)
            0: return channel[0].memory.read_word(local_address);
            1: return channel[1].memory.read_word(local_address);
            default: return channel[2].memory.read_word(local_address);
        endcase
    endfunction

    // PHY controls
    task automatic phy_stage(input int port, input logic [7:0] value);
        case (port)
            0: phy0.stage_byte(value);
            1: phy1.stage_byte(value);
            2: phy2.stage_byte(value);
            default: phy3.stage_byte(value);
        endcase
    endtask

    task automatic phy_send(input int port, output real backlog);
        case (port)
            0: begin backlog = phy0.backlog_ns(); phy0.send_staged(); end
            1: begin backlog = phy1.backlog_ns(); phy1.send_staged(); end
            2: begin backlog = phy2.backlog_ns(); phy2.send_staged(); end
            default: begin backlog = phy3.backlog_ns(); phy3.send_staged(); end
        endcase
    endtask

    task automatic phy_link(input int port, input string how);
        case (port)
            0: if (how == "clock") phy0.stop_clock(); else if (how == "status") phy0.report_link_down(); else phy0.restore_link();
            1: if (how == "clock") phy1.stop_clock(); else if (how == "status") phy1.report_link_down(); else phy1.restore_link();
            2: if (how == "clock") phy2.stop_clock(); else if (how == "status") phy2.report_link_down(); else phy2.restore_link();
            default: if (how == "clock") phy3.stop_clock(); else if (how == "status") phy3.report_link_down(); else phy3.restore_link();
        endcase
    endtask

    function automatic real phy_backlog(input int port);
        case (port)
            0: return phy0.backlog_ns();
            1: return phy1.backlog_ns();
            2: return phy2.backlog_ns();
            default: return phy3.backlog_ns();
        endcase
    endfunction

    function automatic real phy_period(input int port);
        case (port)
            0: return phy0.period;
            1: return phy1.period;
            2: return phy2.period;
            default: return phy3.period;
        endcase
    endfunction

    function automatic longint phy_answers(input int port);
        case (port)
            0: return phy0.read_answers;
            1: return phy1.read_answers;
            2: return phy2.read_answers;
            default: return phy3.read_answers;
        endcase
    endfunction

    // Requester of the rate runs, switched on by +read_credit=N. Each port sends its frames back to
    // back from the first one's stimulus time on, and a frame that carries a read waits until fewer
    // than N reads and atomics of the port are unanswered. The log gets the time at which each frame starts.
    localparam int GAP_BYTES = 12;

    function automatic bit carries_read(input string text);
        string field;
        int    opcode;
        int    flags;
        if (text.len() < 88)
            return 1'b0;
        field  = text.substr(84, 85);
        opcode = field.atohex();
        field  = text.substr(86, 87);
        flags  = field.atohex();
        // Atomics reserve a read slot, so they take the read credit as well
        return opcode == 3 || opcode == 7 || opcode == 8 || ((opcode == 1 || opcode == 2) && flags[1]);
    endfunction

    task automatic stage_hex(input int port, input string text);
        string pair;
        int    value;
        for (int index = 0; index + 1 < text.len(); index += 2) begin
            pair  = text.substr(index, index + 1);
            value = pair.atohex();
            phy_stage(port, value[7:0]);
        end
    endtask

    for (genvar p = 0; p < 4; p++) begin : requester
        string  frames[$];
        int     lines[$];
        longint dues[$];
        longint reads_sent = 0;
        event   pushed;

        task automatic push(input int line, input longint due, input string text);
            frames.push_back(text);
            lines.push_back(line);
            dues.push_back(due);
            -> pushed;
        endtask

        initial begin : send
            int     credit;
            bit     started;
            string  text;
            real    wait_ns;
            real    backlog;
            credit  = 0;
            started = 1'b0;
            void'($value$plusargs("read_credit=%d", credit));
            if (credit > 0) begin
                forever begin
                    while (frames.size() == 0)
                        @(pushed);
                    text = frames[0];

                    // Hold the first frame to its stimulus time
                    if (!started && real'(dues[0]) > $realtime)
                        #(real'(dues[0]) - $realtime);
                    started = 1'b1;

                    // Wait for the read credit
                    if (carries_read(text)) begin
                        while (reads_sent - phy_answers(p) >= longint'(credit))
                            #8.0;
                        reads_sent++;
                    end

                    // Follow the frame before once only its gap is left
                    wait_ns = phy_backlog(p) - GAP_BYTES * phy_period(p);
                    while (wait_ns > 0.0) begin
                        #(wait_ns);
                        wait_ns = phy_backlog(p) - GAP_BYTES * phy_period(p);
                    end

                    stage_hex(p, text);
                    phy_send(p, backlog);
                    bench_record($sformatf("{\"kind\": \"sent\", \"port\": %0d, \"line\": %0d, \"t\": %0d}",
                                           p, lines[0], now_ns() + longint'(backlog)));
                    void'(frames.pop_front());
                    void'(lines.pop_front());
                    void'(dues.pop_front());
                end
            end
        end
    end

    function automatic void log_first_cycle(input string domain, input int unit, input real ready_at, input int line,
                                            input longint start, input int offset, input bit waiting);
        observe($sformatf("{\"t\": %0d, \"kind\": \"first_cycle\", \"domain\": \"%s\", \"unit\": %0d, \"line\": %0d, \"start\": %0d, \"offset\": %0d, \"waiting\": %0d}",
                          longint'(ready_at * ns_per_unit), domain, unit, line, start, offset, waiting));
        progress($sformatf("first %s %0d cycle at %0d ns, access %0d edges after it", domain, unit,
                           longint'(ready_at * ns_per_unit), offset));
    endfunction

    // Receive domains: the next frame of the port is held and sent to start on the first edge after
    // the MAC's receive reset is released
    function automatic bit rx_reset(input int port);
`ifdef TOP_DIRECTORY_METADATA
        case (port)
            0: return dut.g_port[0].mac.rx_rst === 1'b1;
            1: return dut.g_port[1].mac.rx_rst === 1'b1;
            2: return dut.g_port[2].mac.rx_rst === 1'b1;
            default: return dut.g_port[3].mac.rx_rst === 1'b1;
        endcase
`else
        return 1'b0;
`endif
    endfunction

    for (genvar p = 0; p < 4; p++) begin : port_gate
        bit    armed = 1'b0;
        bit    held  = 1'b0;
        string frame;
        int    line;

        initial forever begin : watch
            real limit;
            real ready_at;
            real backlog;
            bit  seen;
            int  offset;
            int  edges;
            longint start;
            wait (armed);
            limit = $realtime + GATE_LIMIT;

            seen = 1'b0;
            while (!seen && $realtime < limit) begin
                @(posedge rgmii_rxc[p]);
                #0.5;
                seen = rx_reset(p);
            end
            while (rx_reset(p) && $realtime < limit) begin
                @(posedge rgmii_rxc[p]);
                #0.5;
            end
            if ($realtime >= limit)
                bench_error("bench", $sformatf("port %0d receive reset never seen or never released", p));
            ready_at = $realtime - 0.5;
            while (!held && $realtime < limit)
                @(posedge rgmii_rxc[p]);

            // The PHY puts the next symbol out a quarter period ahead of the coming edge
            stage_hex(p, frame);
            phy_send(p, backlog);
            start = now_ns() + longint'(backlog);

            offset = -1;
            edges  = 0;
            while (offset < 0 && edges < 100000) begin
                @(posedge rgmii_rxc[p]);
                #0.5;
                if (rgmii_rx_ctl[p] === 1'b1)
                    offset = edges;
                edges++;
            end
            log_first_cycle("port", p, ready_at, line, start, offset, 1'b1);
            held  = 1'b0;
            armed = 1'b0;
        end
    end

    function automatic bit hold_frame(input int port, input int number, input string text);
        case (port)
            0: if (port_gate[0].armed && !port_gate[0].held) begin
                   port_gate[0].frame = text; port_gate[0].line = number; port_gate[0].held = 1'b1; return 1'b1;
               end
            1: if (port_gate[1].armed && !port_gate[1].held) begin
                   port_gate[1].frame = text; port_gate[1].line = number; port_gate[1].held = 1'b1; return 1'b1;
               end
            2: if (port_gate[2].armed && !port_gate[2].held) begin
                   port_gate[2].frame = text; port_gate[2].line = number; port_gate[2].held = 1'b1; return 1'b1;
               end
            default: if (port_gate[3].armed && !port_gate[3].held) begin
                   port_gate[3].frame = text; port_gate[3].line = number; port_gate[3].held = 1'b1; return 1'b1;
               end
        endcase
        return 1'b0;
    endfunction

    task automatic arm_port_gate(input int port);
        case (port)
            0: port_gate[0].armed = 1'b1;
            1: port_gate[1].armed = 1'b1;
            2: port_gate[2].armed = 1'b1;
            default: port_gate[3].armed = 1'b1;
        endcase
    endtask

    task automatic queue_frame(input int port, input int line, input longint due, input string text);
        case (port)
            0: requester[0].push(line, due, text);
            1: requester[1].push(line, due, text);
            2: requester[2].push(line, due, text);
            default: requester[3].push(line, due, text);
        endcase
    endtask

    function automatic int frames_queued();
        return requester[0].frames.size() + requester[1].frames.size() + requester[2].frames.size()
               + requester[3].frames.size();
    endfunction

    // Bus cycles through the host model, noting those that HRST_n cuts
    int     host_resets = 0;
    real    released_at = -1.0e9;
    bit     host_busy   = 1'b0;
    bit     host_hold   = 1'b0;
    longint cut_cycles  = 0;
    bit     unknown_told = 1'b0;

    task automatic bus_cycle(input bit write, input logic [27:0] address, input logic [31:0] data,
                             input logic [3:0] enables, output logic [31:0] result, output bit ok);
        int resets;
        resets    = host_resets;
        host_busy = 1'b1;

        // Meet the first edge after HRST_n, which the model would otherwise let pass
        if ($realtime - released_at < 16.0)
            host.last_end = $realtime;
        host.bus_cycle(write, address, data, ~enables, result);

        ok = (resets == host_resets && host_rst_n === 1'b1);
        if (!ok) begin
            cut_cycles++;
            result = 32'hFFFFFFFF;
        end else if (!write && $isunknown(result) && !unknown_told) begin
            bench_error("host", $sformatf("read of 0x%07x returns unknown bits", address));
            unknown_told = 1'b1;
        end
        host_busy = 1'b0;
    endtask

    // Host requests from the stimulus, run in order by the host process
    typedef struct packed {
        bit          gated;
        bit          write;
        logic [27:0] address;
        logic [31:0] value;
        logic [3:0]  enables;
        longint      due;
        int          line;
    } host_request_t;

    // Icarus keeps no queue of structs, so requests wait as plain vectors
    logic [$bits(host_request_t)-1:0] host_requests[$];

    function automatic real next_due();
        host_request_t request;
        request = host_requests[0];
        return real'(request.due);
    endfunction

    function automatic bit next_gated();
        host_request_t request;
        request = host_requests[0];
        return request.gated;
    endfunction

    // First ready cycle after a reset. A stimulus line "first DOMAIN UNIT" makes the testbench find
    // the first clock edge after which the domain reports ready and start the next access of the
    // domain in the cycle that follows, so the design samples it at the first edge out of reset.
    // Each search is logged as a first_cycle record with the edges between the two.
    string  host_gate_domain = "";
    int     host_gate_unit   = 0;
    bit     host_gate_wanted = 1'b0;
    bit     host_gate_armed  = 1'b0;
    bit     host_gate_open   = 1'b0;
    int     host_gate_line   = 0;
    longint host_gate_start  = 0;

    function automatic bit host_gate_ready();
`ifdef TOP_DIRECTORY_METADATA
        if (host_gate_domain == "core")
            return dut.host.bus.core_ready_sync === 1'b1;
        if (host_gate_domain == "channel")
            return dut.host.bus.channel_ready_sync[host_gate_unit] === 1'b1;
        return dut.host.host_rst === 1'b0;
`else
        return 1'b1;
`endif
    endfunction

    initial forever begin : host_gate
        real limit;
        real ready_at;
        bit  seen;
        int  offset;
        int  edges;
        wait (host_gate_armed);
        limit = $realtime + GATE_LIMIT;

        // Wait for the reset to take the domain out of ready, then for its first ready edge
        seen = 1'b0;
        while (!seen && $realtime < limit) begin
            @(posedge host_clk);
            #0.5;
            seen = !host_gate_ready();
        end
        while (!host_gate_ready() && $realtime < limit) begin
            @(posedge host_clk);
            #0.5;
        end
        if ($realtime >= limit)
            bench_error("bench", $sformatf("%s %0d never left or regained ready", host_gate_domain, host_gate_unit));
        ready_at = $realtime - 0.5;

        // Open the gate where the bus model would drive its outputs after that edge
        #1.5;
        host_gate_open = 1'b1;

        // Count the edges up to the one that samples HCS_n low
        offset = -1;
        edges  = 0;
        while (offset < 0 && edges < 100000) begin
            @(posedge host_clk);
            #0.5;
            if (host_cs_n === 1'b0)
                offset = edges;
            edges++;
        end
        log_first_cycle(host_gate_domain, host_gate_unit, ready_at, host_gate_line, host_gate_start, offset, 1'b1);
        host_gate_armed = 1'b0;
    end

    // Transmit FIFOs: the builders offer their frames by themselves, so the reset request is held
    // until every chosen builder is early in a long frame and will still be offering it when the reset
    // arrives. Each port's first handshake after the FIFO's write side leaves reset is then timed, and
    // whether a frame was waiting for it.
    bit tx_gate_armed = 1'b0;
    bit [3:0] tx_gate_ports = 4'b0000;

    function automatic bit tx_write_reset(input int port);
`ifdef TOP_DIRECTORY_METADATA
        case (port)
            0: return dut.g_port[0].mac.engine.tx_fifo_write_reset === 1'b1;
            1: return dut.g_port[1].mac.engine.tx_fifo_write_reset === 1'b1;
            2: return dut.g_port[2].mac.engine.tx_fifo_write_reset === 1'b1;
            default: return dut.g_port[3].mac.engine.tx_fifo_write_reset === 1'b1;
        endcase
`else
        return 1'b0;
`endif
    endfunction

    task automatic phy_cut_window(input real first, input real last);
        phy0.cut_from = first; phy0.cut_until = last;
        phy1.cut_from = first; phy1.cut_until = last;
        phy2.cut_from = first; phy2.cut_until = last;
        phy3.cut_from = first; phy3.cut_until = last;
    endtask

    // The transmit gate reads the RTL hierarchy, so it is left out wherever the metadata read is
`ifdef TOP_DIRECTORY_METADATA
    real core_rise = 0.0;

    always @(posedge dut.clk_core)
        core_rise = $realtime;

    // Beats of the frame that each builder is offering, and the beats still to come. The IPv4 total
    // length sits in bytes 16 and 17, the low half of the third beat.
    int tx_beats_taken [4];
    int tx_beats_left  [4];

    initial
        for (int port = 0; port < 4; port++) begin
            tx_beats_taken[port] = 0;
            tx_beats_left[port]  = 0;
        end

    always @(negedge dut.clk_core)
        for (int port = 0; port < 4; port++) begin
            rnic_pkg::beat_t beat;
            int total_length;
            beat = dut.mac_tx_beat[port];
            if (dut.mac_tx_valid[port] === 1'b1 && tx_beats_taken[port] == 2) begin
                total_length = {beat.data[7:0], beat.data[15:8]};
                tx_beats_left[port] = (14 + total_length + 7) / 8 - 2;
            end
            if (dut.mac_tx_valid[port] === 1'b1 && dut.mac_tx_ready[port] === 1'b1) begin
                tx_beats_taken[port]++;
                tx_beats_left[port] = (tx_beats_left[port] > 0) ? tx_beats_left[port] - 1 : 0;
                if (beat.last === 1'b1) begin
                    tx_beats_taken[port] = 0;
                    tx_beats_left[port]  = 0;
                end
            end
        end

    function automatic bit tx_gate_met();
        for (int port = 0; port < 4; port++)
            if (tx_gate_ports[port] && tx_beats_left[port] < TX_GATE_BEATS)
                return 1'b0;
        return 1'b1;
    endfunction

    initial forever begin : tx_gate
        real limit;
        real requested;
        bit  was_reset [4];
        bit  found [4];
        bit  done [4];
        bit  waiting [4];
        bit  offered [4];
        int  cycles [4];
        real ready_at [4];
        int  found_count;
        int  done_count;
        wait (tx_gate_armed);
        limit = $realtime + GATE_LIMIT;
        for (int port = 0; port < 4; port++) begin
            was_reset[port] = 1'b0;
            found[port]     = 1'b0;
            done[port]      = 1'b0;
            offered[port]   = 1'b0;
            waiting[port]   = 1'b0;
            cycles[port]    = -1;
            ready_at[port]  = 0.0;
        end
        found_count = 0;
        done_count  = 0;

        // Release the reset request once every chosen builder has a long frame under way
        while (!tx_gate_met() && $realtime < limit)
            @(negedge dut.clk_core);
        if ($realtime >= limit)
            bench_error("bench", $sformatf("the builders of ports %b never offered frames of %0d beats at once",
                                           tx_gate_ports, TX_GATE_BEATS));
        progress($sformatf("builders have %0d %0d %0d %0d beats to go, requesting the transmit reset",
                           tx_beats_left[0], tx_beats_left[1], tx_beats_left[2], tx_beats_left[3]));
        requested = $realtime;
        phy_cut_window($realtime, 1.0e18);
        host_gate_open = 1'b1;

        // Sample mid-cycle, where the values are those that the next edge takes
        while (done_count < 4 && $realtime < limit) begin
            @(negedge dut.clk_core);
            for (int port = 0; port < 4; port++) begin
                if (!found[port]) begin
                    if (tx_write_reset(port)) begin
                        if (!was_reset[0] && !was_reset[1] && !was_reset[2] && !was_reset[3])
                            progress($sformatf("transmit FIFOs in reset %0.0f ns after the request, builders 3 to 0 valid %b",
                                               $realtime - requested, dut.mac_tx_valid));
                        was_reset[port] = 1'b1;
                        offered[port]   = dut.mac_tx_valid[port];
                    end else if (was_reset[port]) begin
                        found[port]    = 1'b1;
                        waiting[port]  = offered[port];
                        ready_at[port] = core_rise;
                        cycles[port]   = 0;
                        found_count++;
                        if (found_count == 4)
                            phy_cut_window(phy0.cut_from, $realtime + 200.0);
                    end
                end
                if (found[port] && !done[port]) begin
                    if (dut.mac_tx_valid[port] && dut.mac_tx_ready[port]) begin
                        done[port] = 1'b1;
                        done_count++;
                    end else begin
                        cycles[port]++;
                    end
                end
            end
        end
        if (found_count < 4)
            bench_error("bench", "a transmit FIFO never left or regained ready");
        for (int port = 0; port < 4; port++)
            log_first_cycle("tx", port, ready_at[port], host_gate_line, host_gate_start,
                            done[port] ? cycles[port] : -1, waiting[port]);
        tx_gate_armed = 1'b0;
    end
`endif

    longint        requests_run   = 0;
    real           core_reset_at  = -1.0e9;
    bit            draining       = 1'b0;

    function automatic void log_late(input int line, input longint started);
        observe($sformatf("{\"t\": %0d, \"kind\": \"late\", \"line\": %0d}", started, line));
        bench_error("bench", $sformatf("stimulus line %0d started %0d ns late", line, started));
    endfunction

    task automatic run_request(input host_request_t request);
        logic [31:0] result;
        bit          ok;
        longint      started;

        started = now_ns();
        if (!request.gated && real'(started - request.due) > LATE_NS)
            log_late(request.line, started);
        // A core reset empties the transmit FIFOs, which cuts a frame on the wire
        if (request.write && request.address == CONTROL && request.value[0] && request.enables == 4'hF) begin
            core_reset_at = $realtime;
            phy_cut_window($realtime, $realtime + CORE_RESET_QUIET);
        end
        bus_cycle(request.write, request.address, request.value, request.enables, result, ok);
        requests_run++;
        if (!request.write) begin
            if (!ok)
                bench_record($sformatf("{\"kind\": \"host\", \"t\": %0d, \"note\": \"read of line %0d cut by HRST_n\"}",
                                       now_ns(), request.line));
            observe($sformatf("{\"t\": %0d, \"kind\": \"host_read\", \"addr\": %0d, \"data\": %0d, \"start\": %0d}",
                              now_ns(), request.address, result, started));
        end else if (!ok) begin
            bench_record($sformatf("{\"kind\": \"host\", \"t\": %0d, \"note\": \"write of line %0d cut by HRST_n\"}",
                                   now_ns(), request.line));
        end
    endtask

    // Queue draining: one register read a step, so stimulus lines wait little
    int          pop_interval_ns = 0;
    int          poll_ns         = 5000;
    real         last_pop        = -1.0e9;
    real         next_poll       = 0.0;
    int          drain_queue     = 0;
    int          drain_word      = 0;
    logic [31:0] drain_words [4];
    longint      drain_mark      = 0;
    bit          queue_empty [2];
    int          drain_passes    = 0;

    function automatic bit request_soon();
        return host_requests.size() != 0 && next_due() < $realtime + 400.0;
    endfunction

    function automatic bit drain_wanted();
        if (host_rst_n !== 1'b1 || $realtime - core_reset_at < CORE_RESET_QUIET)
            return 1'b0;
        if (!draining && request_soon())
            return 1'b0;
        if ($realtime - last_pop < real'(pop_interval_ns))
            return 1'b0;
        // Leave the queues alone until the stimulus has made its first access
        if (requests_run == 0)
            return 1'b0;
        return draining || host_irq_n === 1'b0 || $realtime >= next_poll;
    endfunction

    task automatic drain_step();
        logic [31:0] value;
        bit          ok;
        int          words;

        // An entry read apart by other requests is read again from word 0
        if (drain_mark != requests_run)
            drain_word = 0;
        words = (drain_queue == 0) ? 4 : 2;
        bus_cycle(1'b0, (drain_queue == 0 ? COMPLETION : EVENT) + 28'(4 * drain_word), 32'd0, 4'hF, value, ok);
        drain_mark = requests_run;
        if (!ok) begin
            drain_word = 0;
            return;
        end

        // An unknown or refused head word counts as an empty queue
        if ($isunknown(value) && !unknown_told) begin
            bench_error("host", $sformatf("queue register read returns 0x%08x", value));
            unknown_told = 1'b1;
        end
        if (drain_word == 0 && ($isunknown(value) || value[7:0] == 8'd0 || value == 32'hFFFFFFFF)) begin
            queue_empty[drain_queue] = 1'b1;
            drain_queue = 1 - drain_queue;
            if (queue_empty[0] && queue_empty[1]) begin
                queue_empty[0] = 1'b0;
                queue_empty[1] = 1'b0;
                next_poll = $realtime + poll_ns;
                drain_passes++;
            end
            return;
        end

        drain_words[drain_word] = value;
        drain_word++;
        if (drain_word == words) begin
            if (drain_queue == 0)
                observe($sformatf("{\"t\": %0d, \"kind\": \"completion\", \"words\": [%0d, %0d, %0d, %0d]}",
                                  now_ns(), drain_words[0], drain_words[1], drain_words[2], drain_words[3]));
            else
                observe($sformatf("{\"t\": %0d, \"kind\": \"event\", \"words\": [%0d, %0d]}",
                                  now_ns(), drain_words[0], drain_words[1]));
            drain_word = 0;
            last_pop   = $realtime;
            queue_empty[0] = 1'b0;
            queue_empty[1] = 1'b0;
        end
    endtask

    // Back-to-back reads of one address through a window, from the bench plan
    typedef struct packed {
        longint      start;
        longint      stop;
        logic [27:0] address;
    } hammer_t;

    logic [$bits(hammer_t)-1:0] hammers[$];
    hammer_t                    hammer;
    longint  hammer_reads = 0;

    function automatic bit hammer_over();
        hammer = hammers[0];
        return real'(hammer.stop) <= $realtime;
    endfunction

    function automatic bit hammer_wanted();
        if (host_rst_n !== 1'b1 || request_soon() || hammers.size() == 0)
            return 1'b0;
        hammer = hammers[0];
        return real'(hammer.start) <= $realtime && $realtime < real'(hammer.stop);
    endfunction

    task automatic hammer_step();
        logic [31:0] value;
        bit          ok;
        hammer = hammers[0];
        bus_cycle(1'b0, hammer.address, 32'd0, 4'hF, value, ok);
        hammer_reads++;
        bench_record($sformatf("{\"kind\": \"hammer\", \"t\": %0d, \"addr\": %0d, \"data\": %0d, \"ok\": %0d}",
                               now_ns(), hammer.address, value, ok));
    endtask

    task automatic read_plan();
        string   path;
        string   line;
        string   kind;
        int      fd;
        hammer_t window;
        longint  start;
        longint  stop;
        logic [27:0] address;
        if (!$value$plusargs("plan=%s", path))
            return;
        fd = $fopen(path, "r");
        if (fd == 0) begin
            bench_error("bench", {"cannot open plan ", path});
            return;
        end
        while (!$feof(fd)) begin
            line = "";
            if ($fgets(line, fd) == 0)
                break;
            if ($sscanf(line, "%s %d %d %h", kind, start, stop, address) == 4 && kind == "hammer") begin
                window.start   = start;
                window.stop    = stop;
                window.address = address;
                hammers.push_back(window);
            end else if (line.len() > 1) begin
                bench_error("bench", "plan line does not parse");
            end
        end
        $fclose(fd);
    endtask

    initial begin : host_process
        host_request_t request;
        read_plan();
        queue_empty[0] = 1'b0;
        queue_empty[1] = 1'b0;
        void'($value$plusargs("pop_interval_ns=%d", pop_interval_ns));
        void'($value$plusargs("poll_ns=%d", poll_ns));
        forever begin
            if (host_rst_n !== 1'b1) begin
                wait (host_rst_n === 1'b1);
                released_at = $realtime;
                drain_word  = 0;
            end else if (host_hold) begin
                @(posedge host_clk);
            end else if (host_requests.size() != 0 && next_gated()) begin
                // Drive the held access onto the pins in the first ready cycle
                wait (host_gate_open);
                host_gate_open = 1'b0;
                request = host_requests.pop_front();
                host_gate_line  = request.line;
                host_gate_start = now_ns();
                host.last_end   = $realtime;
                run_request(request);
            end else if (host_requests.size() != 0 && next_due() <= $realtime) begin
                request = host_requests.pop_front();
                run_request(request);
            end else if (hammers.size() != 0 && hammer_over()) begin
                void'(hammers.pop_front());
            end else if (hammer_wanted()) begin
                hammer_step();
            end else if (drain_wanted()) begin
                drain_step();
            end else if (host_requests.size() != 0 && $realtime - released_at < 16.0
                         && next_due() < released_at + 16.0) begin
                // Start the first request after HRST_n in the first cycle it can
                #(next_due() - $realtime);
            end else begin
                @(posedge host_clk);
            end
        end
    end

    // Stimulus player
    string  stimulus_path;
    longint end_time = -1;

    // Bytes of the current stimulus line
    logic [7:0] data[$];

    task automatic hex_to_bytes(input string text);
        string pair;
        int    value;
        data.delete();
        for (int index = 0; index + 1 < text.len(); index += 2) begin
            pair  = text.substr(index, index + 1);
            value = pair.atohex();
            data.push_back(value[7:0]);
        end
    endtask

    task automatic load_bytes(input logic [27:0] address);
        logic [27:0] byte_address;
        foreach (data[index]) begin
            byte_address = address + 28'(index);
            load_word({byte_address[27:2], 2'b00}, {4{data[index]}}, 4'b0001 << byte_address[1:0]);
        end
    endtask

    task automatic play();
        int          fd;
        int          number;
        string       line;
        string       kind;
        string       text;
        string       how;
        longint      due;
        int          port;
        logic [27:0] address;
        logic [31:0] value;
        logic [3:0]  enables;
        real         backlog;
        int          length;
        int          credit;
        host_request_t request;

        credit = 0;
        void'($value$plusargs("read_credit=%d", credit));
        fd = $fopen(stimulus_path, "r");
        if (fd == 0) begin
            bench_error("bench", {"cannot open stimulus ", stimulus_path});
            $finish;
        end
        number = 0;
        while (!$feof(fd)) begin
            line = "";
            if ($fgets(line, fd) == 0)
                break;
            number++;
            if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
                continue;
            if ($sscanf(line, "%d %s", due, kind) != 2) begin
                bench_error("bench", $sformatf("stimulus line %0d does not parse", number));
                continue;
            end

            // Hand frames to the requester at once, and hold every other line until they are sent
            if (credit > 0 && kind == "frame") begin
                void'($sscanf(line, "%d %s %d %s", due, kind, port, text));
                queue_frame(port, number, due, text);
                continue;
            end
            while (credit > 0 && frames_queued() != 0)
                #100.0;

            if (real'(due) > $realtime)
                #(real'(due) - $realtime);

            // Icarus mishandles a case on strings, so the kinds go through if and else
            if (kind == "param") begin
            end else if (kind == "load") begin
                void'($sscanf(line, "%d %s %h %s", due, kind, address, text));
                hex_to_bytes(text);
                load_bytes(address);
            end else if (kind == "frame") begin
                void'($sscanf(line, "%d %s %d %s", due, kind, port, text));
                if (hold_frame(port, number, text))
                    continue;
                hex_to_bytes(text);
                foreach (data[index])
                    phy_stage(port, data[index]);
                phy_send(port, backlog);
                if (backlog > LATE_NS)
                    log_late(number, now_ns() + longint'(backlog));
            end else if (kind == "write" || kind == "read") begin
                value   = '0;
                enables = 4'hF;
                if (kind == "write")
                    void'($sscanf(line, "%d %s %h %h %h", due, kind, address, value, enables));
                else
                    void'($sscanf(line, "%d %s %h", due, kind, address));
                request         = '0;
                request.write   = (kind == "write");
                request.address = address;
                request.value   = value;
                request.enables = enables;
                request.due     = due;
                request.line    = number;
                request.gated   = host_gate_wanted;
                host_gate_wanted = 1'b0;
                host_requests.push_back(request);
            end else if (kind == "link") begin
                void'($sscanf(line, "%d %s %d %s", due, kind, port, how));
                progress($sformatf("port %0d link %s", port, how));
                phy_link(port, how);
                bench_record($sformatf("{\"kind\": \"link\", \"port\": %0d, \"how\": \"%s\", \"line\": %0d, \"t\": %0d}",
                                       port, how, number, now_ns()));
            end else if (kind == "host_reset") begin
                how = "";
                void'($sscanf(line, "%d %s %d %s", due, kind, length, how));

                // Let the bus cycle in progress end and start no other, so HRST_n meets an idle bus
                if (how == "idle") begin
                    host_hold = 1'b1;
                    while (host_busy)
                        @(posedge host_clk);
                    if (real'(now_ns() - due) > LATE_NS)
                        log_late(number, now_ns());
                end
                progress($sformatf("HRST_n low for %0d ns%s", length, how == "idle" ? " on an idle bus" : ""));
                fork
                    begin
                        host_rst_n = 1'b0;
                        host_resets++;
                        #(real'(length));
                        host_rst_n = 1'b1;
                        host_hold  = 1'b0;
                    end
                    host.bus_reset();
                join_none
            end else if (kind == "first") begin
                void'($sscanf(line, "%d %s %s %d", due, kind, how, port));
                progress($sformatf("waiting for the first ready cycle of %s %0d", how, port));
                if (how == "tx") begin
                    tx_gate_ports    = 4'(port);
                    host_gate_wanted = 1'b1;
                    tx_gate_armed    = 1'b1;
                end else if (how == "port") begin
                    arm_port_gate(port);
                end else begin
                    host_gate_domain = how;
                    host_gate_unit   = port;
                    host_gate_wanted = 1'b1;
                    host_gate_armed  = 1'b1;
                end
            end else if (kind == "end") begin
                end_time = due;
                break;
            end else begin
                bench_error("bench", $sformatf("stimulus line %0d has unknown kind %s", number, kind));
            end
        end
        $fclose(fd);
        if (end_time < 0)
            bench_error("bench", "stimulus has no end line");
    endtask

    // Final records
    task automatic dump_sdram();
        logic [31:0] words [16];
        string       text;
        bit          used;
        longint      records;
        records = 0;
        for (int channel_index = 0; channel_index < 3; channel_index++) begin
            for (int chunk = 0; chunk < (1 << 20); chunk++) begin
                used = 1'b0;
                for (int word = 0; word < 16; word++) begin
                    words[word] = peek_word(channel_index, 26'(chunk * 64 + word * 4));
                    used |= (words[word] != 32'd0);
                end
                if (used) begin
                    text = "";
                    for (int word = 0; word < 16; word++)
                        for (int lane = 0; lane < 4; lane++)
                            text = {text, hex_byte(words[word][8 * lane +: 8])};
                    observe($sformatf("{\"kind\": \"sdram\", \"addr\": %0d, \"data\": \"%s\"}",
                                      global_address(channel_index, 26'(chunk * 64)), text));
                    records++;
                end
            end
        end
        progress($sformatf("SDRAM dump: %0d chunks hold data", records));
    endtask

    task automatic report_models();
        bench_record($sformatf("{\"kind\": \"sdram_errors\", \"channel\": 0, \"count\": %0d}", channel[0].memory.error_count));
        bench_record($sformatf("{\"kind\": \"sdram_errors\", \"channel\": 1, \"count\": %0d}", channel[1].memory.error_count));
        bench_record($sformatf("{\"kind\": \"sdram_errors\", \"channel\": 2, \"count\": %0d}", channel[2].memory.error_count));
        bench_record($sformatf("{\"kind\": \"phy_frames\", \"sent\": [%0d, %0d, %0d, %0d], \"received\": [%0d, %0d, %0d, %0d]}",
                               phy0.frames_sent, phy1.frames_sent, phy2.frames_sent, phy3.frames_sent,
                               phy0.frames_received, phy1.frames_received, phy2.frames_received, phy3.frames_received));
        bench_record($sformatf("{\"kind\": \"host_cycles\", \"cycles\": %0d, \"cut\": %0d, \"hung\": %0d, \"protocol_errors\": %0d}",
                               host.cycles, cut_cycles, host.hung, host.protocol_errors));
    endtask

`ifdef TOP_DIRECTORY_METADATA
    // Use counts and pending invalidations, 99 bits a way
    task automatic report_use_counts();
        logic [395:0] row;
        logic [98:0]  way;
        int           held;
        int           pending;
        held    = 0;
        pending = 0;
        for (int set = 0; set < 256; set++) begin
            row = `TOP_DIRECTORY_METADATA[set];
            for (int index = 0; index < 4; index++) begin
                way = row[99 * index +: 99];
                if (way[0] && (way[74:68] != 7'd0 || way[81:75] != 7'd0)) begin
                    held++;
                    bench_error("use_count", $sformatf("set %0d way %0d holds counts %0d and %0d at the end",
                                                       set, index, way[74:68], way[81:75]));
                end
                if (way[0] && way[82])
                    pending++;
            end
        end
        bench_record($sformatf("{\"kind\": \"use_counts\", \"available\": 1, \"held\": %0d, \"pending\": %0d}", held, pending));
    endtask
`else
    task automatic report_use_counts();
        bench_record("{\"kind\": \"use_counts\", \"available\": 0}");
    endtask
`endif

    // Run
    string  observation_path;
    string  bench_path;
    longint timeout_ns = 0;

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_path)
            || !$value$plusargs("observations=%s", observation_path)
            || !$value$plusargs("bench=%s", bench_path)) begin
            $display("ERROR bench: +stimulus, +observations and +bench are required");
            $finish;
        end
        observation_fd = $fopen(observation_path, "w");
        bench_fd       = $fopen(bench_path, "w");
        void'($value$plusargs("timeout_ns=%d", timeout_ns));

        // Hold HRST_n through power-up
        fork
            begin
                #1.0;
                ns_per_unit = 1.0 / package_time();
            end
            begin
                #1000.0;
                host_rst_n = 1'b1;
            end
        join_none

        progress({"playing ", stimulus_path});
        play();
        progress("stimulus played, draining the queues");

        while (host_requests.size() != 0 || host_busy)
            #100.0;
        draining = 1'b1;
        begin
            int  passes;
            real started;
            passes  = drain_passes;
            started = $realtime;
            while ((drain_passes < passes + 2 || host_irq_n === 1'b0) && $realtime - started < DRAIN_LIMIT)
                #100.0;
            if ($realtime - started >= DRAIN_LIMIT)
                bench_error("host", "completion and event queues still not empty, or HIRQ_n still low");
        end
        draining = 1'b0;

        progress("writing the final records");
        report_models();
        report_use_counts();
        // A four-state run may leave out the scan of 192 MB
        if ($test$plusargs("skip_dump"))
            bench_record("{\"kind\": \"sdram_dump\", \"skipped\": 1}");
        else
            dump_sdram();
        observe($sformatf("{\"t\": %0d, \"kind\": \"end\"}", now_ns()));
        bench_record($sformatf("{\"kind\": \"bench_errors\", \"count\": %0d}", bench_errors));
        $fclose(observation_fd);
        $fclose(bench_fd);
        progress("done");
        $finish;
    end

    // Time-out
    initial begin
        wait (timeout_ns > 0);
        #(real'(timeout_ns));
        bench_error("bench", "simulation time-out");
        $fflush(observation_fd);
        $fflush(bench_fd);
        $finish;
    end

    // Progress every 50 us
    initial forever begin
        #50000.0;
        progress($sformatf("%0d host requests run, frames in %0d %0d %0d %0d, out %0d %0d %0d %0d",
                           requests_run, phy0.frames_sent, phy1.frames_sent, phy2.frames_sent, phy3.frames_sent,
                           phy0.frames_received, phy1.frames_received, phy2.frames_received,
                           phy3.frames_received));
    end

endmodule
