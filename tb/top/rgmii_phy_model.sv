// RGMII PHY model

`timescale 1ns/1ps

module rgmii_phy_model
  import top_tb_pkg::*;
#(
    parameter int  PORT      = 0,
    parameter real PPM       = 0.0,
    parameter real START_NS  = 0.0,
    // Largest offset of a TXD or TX_CTL change from a TXC edge at the pins
    parameter real SKEW_NS   = 0.5
) (
    output logic       rxc,
    output logic       rx_ctl,
    output logic [3:0] rxd,
    input  logic       txc,
    input  logic       tx_ctl,
    input  logic [3:0] txd
);

    localparam real NOMINAL_NS = 8.0;
    localparam int  GAP_BYTES  = 12;
    localparam int  PREAMBLE   = 7;

    // In-band status nibble: link, 1000 Mb/s, full duplex
    localparam logic [3:0] STATUS_UP   = 4'b1101;
    localparam logic [3:0] STATUS_DOWN = 4'b1100;

    string name;
    real   period;
    int    ppm_override;

    // A plusarg such as +phy2_ppm=-35 overrides the drift of one port
    initial begin
        name   = $sformatf("phy%0d", PORT);
        period = NOMINAL_NS / (1.0 + PPM * 1.0e-6);
        if ($value$plusargs({name, "_ppm=%d"}, ppm_override))
            period = NOMINAL_NS / (1.0 + ppm_override * 1.0e-6);
    end

    // Receive side: symbols are {data valid, byte}, idle ones carry the status
    logic [8:0]   symbols[$];
    logic [7:0]   staged[$];
    bit           clock_running = 1'b1;
    bit           link_up       = 1'b1;
    longint       frames_sent   = 0;
    longint       frames_refused = 0;

    function automatic real backlog_ns();
        return symbols.size() * period;
    endfunction

    task automatic stage_byte(input logic [7:0] value);
        staged.push_back(value);
    endtask

    // Queue the staged frame behind whatever is still being sent
    task automatic send_staged();
        if (!clock_running || !link_up) begin
            frames_refused++;
            bench_record($sformatf("{\"kind\": \"phy\", \"t\": %0d, \"port\": %0d, \"note\": \"frame not sent, link down\"}",
                                   now_ns(), PORT));
            staged.delete();
            return;
        end
        for (int index = 0; index < PREAMBLE; index++)
            symbols.push_back({1'b1, 8'h55});
        symbols.push_back({1'b1, 8'hD5});
        foreach (staged[index])
            symbols.push_back({1'b1, staged[index]});
        for (int index = 0; index < GAP_BYTES; index++)
            symbols.push_back({1'b0, 8'h00});
        staged.delete();
        frames_sent++;
    endtask

    // Drop the frame in progress, as a PHY does when it loses the link
    task automatic abort_frames();
        if (symbols.size() != 0)
            bench_record($sformatf("{\"kind\": \"phy\", \"t\": %0d, \"port\": %0d, \"note\": \"%0d symbols cut by link loss\"}",
                                   now_ns(), PORT, symbols.size()));
        symbols.delete();
    endtask

    task automatic stop_clock();
        clock_running = 1'b0;
        abort_frames();
    endtask

    task automatic report_link_down();
        link_up = 1'b0;
        abort_frames();
    endtask

    task automatic restore_link();
        link_up       = 1'b1;
        clock_running = 1'b1;
    endtask

    task automatic wait_until(input real when);
        if (when > $realtime)
            #(when - $realtime);
    endtask

    // Drive each nibble a quarter period ahead of its RXC edge, as RGMII-ID does
    logic [8:0] symbol;
    logic [3:0] status;
    real        edge_at;

    initial begin
        rxc    = 1'b0;
        rx_ctl = 1'b0;
        rxd    = STATUS_UP;
        wait_until(START_NS);
        edge_at = $realtime;
        forever begin
            if (!clock_running) begin
                rxc    = 1'b0;
                rx_ctl = 1'b0;
                wait (clock_running);
                edge_at = $realtime;
            end

            status = link_up ? STATUS_UP : STATUS_DOWN;
            symbol = (symbols.size() != 0) ? symbols.pop_front() : 9'd0;

            wait_until(edge_at);
            rxd    = symbol[8] ? symbol[3:0] : status;
            rx_ctl = symbol[8];
            wait_until(edge_at + period / 4.0);
            rxc    = 1'b1;
            wait_until(edge_at + period / 2.0);
            rxd    = symbol[8] ? symbol[7:4] : status;
            rx_ctl = symbol[8];
            wait_until(edge_at + 3.0 * period / 4.0);
            rxc    = 1'b0;
            edge_at = edge_at + period;
        end
    end

    // Transmit side: edge alignment at the pins
    real last_txc_edge = -1.0e9;
    real last_rise     = -1.0e9;
    bit  txc_period_told = 1'b0;
    bit  skew_told       = 1'b0;
    int  txc_edges       = 0;

    always @(posedge txc) begin
        if (txc_edges > 4 && !txc_period_told
            && ($realtime - last_rise > NOMINAL_NS + 0.01 || $realtime - last_rise < NOMINAL_NS - 0.01)) begin
            bench_error(name, $sformatf("TXC period %0.3f ns", $realtime - last_rise));
            txc_period_told = 1'b1;
        end
        last_rise = $realtime;
        txc_edges++;
    end

    // Written with both edges, because a bare @(txc) is taken as combinational logic
    always @(posedge txc or negedge txc)
        last_txc_edge = $realtime;

    always @(txd or tx_ctl) begin
        real since;
        since = $realtime - last_txc_edge;
        if (txc_edges > 4 && !skew_told && since > SKEW_NS && since < NOMINAL_NS / 2.0 - SKEW_NS) begin
            bench_error(name, $sformatf("TXD or TX_CTL changes %0.3f ns after a TXC edge", since));
            skew_told = 1'b1;
        end
    end

    // Sample 2 ns after each TXC edge, where the PHY's own clock delay puts it
    logic       rise_ctl;
    logic [3:0] rise_data;
    real        rise_time;

    always @(posedge txc) begin
        #2.0;
        rise_ctl  = tx_ctl;
        rise_data = txd;
        rise_time = $realtime - 2.0;
    end

    // A transmit reset cuts the frame on the wire, which is then dropped here as the far end would
    real        cut_from     = -1.0;
    real        cut_until    = -1.0;

    function automatic bit cut_allowed();
        return $realtime >= cut_from && $realtime <= cut_until;
    endfunction

    logic [7:0] received[$];
    bit         in_frame     = 1'b0;
    int         gap_count    = GAP_BYTES;
    bit         seen_frame   = 1'b0;
    bit         unknown_told = 1'b0;
    real        last_byte_at;
    longint     frames_received = 0;
    longint     read_answers    = 0;

    always @(negedge txc) begin
        logic [7:0] value;
        #2.0;
        value = {txd, rise_data};
        if ($isunknown({rise_ctl, tx_ctl})) begin
            if (txc_edges > 4 && !unknown_told) begin
                bench_error(name, "TX_CTL is unknown");
                unknown_told = 1'b1;
            end
        end else begin
            if (rise_ctl != tx_ctl && !cut_allowed())
                bench_error(name, "TX_ER asserted");
            if (rise_ctl) begin
                if (!in_frame) begin
                    if (seen_frame && gap_count < GAP_BYTES)
                        bench_error(name, $sformatf("inter-frame gap of %0d bytes", gap_count));
                    in_frame = 1'b1;
                    received.delete();
                end
                if ($isunknown(value))
                    bench_error(name, "TXD is unknown inside a frame");
                received.push_back(value);
                last_byte_at = rise_time + NOMINAL_NS;
            end else if (in_frame) begin
                in_frame   = 1'b0;
                seen_frame = 1'b1;
                gap_count  = 1;
                finish_frame();
            end else if (gap_count < 1000000) begin
                gap_count++;
            end
        end
    end

    // Check preamble, SFD and FCS, then log the frame
    logic [7:0] frame[$];

    task automatic finish_frame();
        logic [31:0] crc;
        logic [31:0] sent;
        int          length;
        int          start;
        string       text;
        string       fault;

        frames_received++;
        // Count the preamble up to the SFD
        start = 0;
        while (start < received.size() && received[start] == 8'h55)
            start++;
        if (start == received.size() || received[start] != 8'hD5) begin
            fault = $sformatf("frame of %0d bytes has no SFD", received.size());
            if (cut_allowed())
                bench_record($sformatf("{\"kind\": \"phy\", \"t\": %0d, \"port\": %0d, \"note\": \"cut frame dropped: %s\"}",
                                       now_ns(), PORT, fault));
            else
                bench_error(name, fault);
            return;
        end

        frame.delete();
        for (int index = start + 1; index < received.size(); index++)
            frame.push_back(received[index]);
        length = frame.size();
        fault = "";
        if (start != PREAMBLE)
            fault = $sformatf("preamble of %0d bytes", start);
        if (length < 64) begin
            fault = $sformatf("frame of %0d bytes is below 64", length);
        end else begin
            crc = 32'hFFFFFFFF;
            for (int index = 0; index < length - 4; index++)
                crc = crc32_update(crc, frame[index]);
            crc  = ~crc;
            sent = {frame[length - 1], frame[length - 2], frame[length - 3], frame[length - 4]};
            if (crc != sent)
                fault = $sformatf("FCS 0x%08x, computed 0x%08x", sent, crc);
        end
        if (fault != "" && cut_allowed()) begin
            bench_record($sformatf("{\"kind\": \"phy\", \"t\": %0d, \"port\": %0d, \"note\": \"cut frame dropped: %s\"}",
                                   now_ns(), PORT, fault));
            return;
        end
        if (fault != "")
            bench_error(name, fault);
        // Count READ_RESPONSE, ATOMIC_ACK and NAK frames, which end a requester's read or atomic
        if (length > 42 && (frame[42] == 8'h04 || frame[42] == 8'h06 || frame[42] == 8'h09))
            read_answers++;

        text = "";
        foreach (frame[index])
            text = {text, hex_byte(frame[index])};
        observe($sformatf("{\"t\": %0d, \"kind\": \"tx_frame\", \"port\": %0d, \"bytes\": \"%s\"}",
                          longint'(last_byte_at), PORT, text));
    endtask

endmodule
