// Receive parser testbench

`timescale 1ns/1ps

module net_rx_tb;

    import rnic_pkg::*;

    parameter logic [1:0] PORT      = 2'd1;
    parameter int         FCS_BYTES = 0;
    parameter bit         ATOMICS   = 1'b0;
    localparam int        BEATS_MAX = 65536;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #5.333 clk = ~clk;

    logic [47:0] port_mac;
    logic [31:0] port_ip;
    logic [15:0] udp_port;
    logic        in_valid;
    logic        in_ready;
    beat_t       in_beat;
    logic        in_trailer_error;
    logic        header_valid;
    logic        header_ready;
    rx_header_t  header;
    logic        payload_valid;
    logic        payload_ready;
    logic [63:0] payload_data;
    logic [7:0]  payload_keep;
    logic        payload_last;
    logic        verdict_valid;
    logic        verdict_ready;
    rx_verdict_t verdict;
    logic        drop;
    logic [3:0]  drop_reason;
    logic [31:0] drop_count;
    logic [31:0] crc_error_count;

    net_rx #(.PORT(PORT), .FCS_BYTES(FCS_BYTES), .ATOMICS(ATOMICS)) dut (.*);

    // Read the settings and the input beats
    logic [79:0] beats [BEATS_MAX];
    int beat_total;
    int in_rate;
    int header_rate;
    int payload_rate;
    int verdict_rate;
    int hold_every;
    int reset_at;
    int log_file;
    string in_name;
    string log_name;

    initial begin
        if (!$value$plusargs("in=%s", in_name) || !$value$plusargs("log=%s", log_name)
            || !$value$plusargs("beats=%d", beat_total)) begin
            $display("net_rx_tb: +in, +log and +beats are required");
            $finish;
        end
        if (!$value$plusargs("port_mac=%h", port_mac)) port_mac = 48'h02_00_00_00_00_01;
        if (!$value$plusargs("port_ip=%h", port_ip)) port_ip = 32'h0A_00_00_01;
        if (!$value$plusargs("udp_port=%h", udp_port)) udp_port = 16'd4792;
        if (!$value$plusargs("in_rate=%d", in_rate)) in_rate = 100;
        if (!$value$plusargs("header_rate=%d", header_rate)) header_rate = 100;
        if (!$value$plusargs("payload_rate=%d", payload_rate)) payload_rate = 100;
        if (!$value$plusargs("verdict_rate=%d", verdict_rate)) verdict_rate = 100;
        if (!$value$plusargs("hold_every=%d", hold_every)) hold_every = 0;
        if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
        $readmemh(in_name, beats, 0, beat_total - 1);
        log_file = $fopen(log_name, "w");
    end

    function automatic logic chance(input int percent);
        return ($urandom % 100) < percent;
    endfunction

    // Feed beats, skipping to the next frame after a reset
    int next_beat = 0;
    int frame_index = 0;
    int accepted_counted = 0;
    int transferred = 0;
    int stall_cycles = 0;
    int cycle = 0;
    int first_cycle = -1;
    int last_cycle = 0;
    logic in_counted;
    logic feed_hold = 1'b1;
    logic resetting = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;

        if (!rst && in_valid && !in_ready)
            stall_cycles <= stall_cycles + 1;

        if (rst)
            accepted_counted <= 0;
        if (in_valid && in_ready) begin
            if (first_cycle < 0)
                first_cycle <= cycle;
            if (in_beat.last)
                frame_index <= frame_index + 1;
            if (in_counted)
                accepted_counted <= accepted_counted + 1;
        end

        if (feed_hold) begin
            in_valid <= 1'b0;
        end else if (!in_valid || in_ready) begin
            if (next_beat < beat_total && chance(in_rate)) begin
                in_valid         <= 1'b1;
                in_beat          <= {beats[next_beat][63:0], beats[next_beat][71:64], beats[next_beat][72],
                                     beats[next_beat][73]};
                in_counted       <= beats[next_beat][74];
                in_trailer_error <= beats[next_beat][75];
                next_beat        <= next_beat + 1;
            end else begin
                in_valid <= 1'b0;
            end
        end
    end

    // Reset in mid-traffic, and offer a beat in the first cycle after it. The reset changes
    // 1 ns after the clock edge, because a change on the edge itself races with the checks below,
    // which Verilator and Icarus resolve in opposite ways.
    initial begin
        repeat (3) @(posedge clk);
        feed_hold <= 1'b0;
        @(posedge clk);
        #1 rst <= 1'b0;
        if (reset_at > 0) begin
            repeat (reset_at) @(posedge clk);
            #1 rst <= 1'b1;
            feed_hold <= 1'b1;
            resetting <= 1'b1;
            repeat (5) @(posedge clk);
            // Drop the rest of the frame in flight, as the receive FIFO would
            while (next_beat > 0 && next_beat < beat_total && !beats[next_beat - 1][72])
                next_beat = next_beat + 1;
            $fdisplay(log_file, "R %0d", next_beat);
            feed_hold <= 1'b0;
            @(posedge clk);
            #1 rst <= 1'b0;
            resetting <= 1'b0;
        end
    end

    // Vary the transport's readiness, with an occasional long hold
    int hold = 0;
    always @(posedge clk) begin
        if (hold_every > 0 && ($urandom % hold_every) == 0)
            hold <= 40;
        else if (hold > 0)
            hold <= hold - 1;
        header_ready  <= chance(header_rate);
        payload_ready <= hold == 0 && chance(payload_rate);
        verdict_ready <= chance(verdict_rate);
    end

    // Log transfers and check the handshakes
    logic        header_stalled = 1'b0;
    logic        payload_stalled = 1'b0;
    logic        verdict_stalled = 1'b0;
    rx_header_t  header_last;
    logic [72:0] payload_held;
    rx_verdict_t verdict_last;

    always @(posedge clk) begin
        if (rst && (in_ready || header_valid || payload_valid || verdict_valid))
            $fdisplay(log_file, "E interface active during reset");
        if (!rst && ((^{in_ready, header_valid, payload_valid, verdict_valid, drop}) === 1'bx))
            $fdisplay(log_file, "E unknown handshake or drop signal");
        if ((header_valid && ((^header) === 1'bx)) || (verdict_valid && ((^verdict) === 1'bx))
            || (payload_valid && ((^{payload_data, payload_keep, payload_last}) === 1'bx))
            || (drop && ((^{drop_reason, drop_count}) === 1'bx)))
            $fdisplay(log_file, "E unknown value on a valid output");

        if (!rst && header_stalled && (!header_valid || header != header_last))
            $fdisplay(log_file, "E header changed while stalled");
        if (!rst && payload_stalled && (!payload_valid || {payload_data, payload_keep, payload_last} != payload_held))
            $fdisplay(log_file, "E payload changed while stalled");
        if (!rst && verdict_stalled && (!verdict_valid || verdict != verdict_last))
            $fdisplay(log_file, "E verdict changed while stalled");

        header_stalled  <= !rst && header_valid && !header_ready;
        payload_stalled <= !rst && payload_valid && !payload_ready;
        verdict_stalled <= !rst && verdict_valid && !verdict_ready;
        header_last     <= header;
        payload_held    <= {payload_data, payload_keep, payload_last};
        verdict_last    <= verdict;

        if (accepted_counted - transferred > 3)
            $fdisplay(log_file, "E %0d payload words held inside the parser",
                      accepted_counted - transferred);

        if (header_valid && header_ready) begin
            $fdisplay(log_file, "H %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                      header.opcode, header.flags, header.qp, header.psn, header.key,
                      header.address, header.length, header.immediate, header.extension,
                      header.extension_key, header.extension_address, header.extension_length,
                      header.source_mac, header.source_ip, header.source_udp_port,
                      header.malformed, header.extension_malformed);
            last_cycle <= cycle;
        end
        if (rst)
            transferred <= 0;
        if (payload_valid && payload_ready) begin
            $fdisplay(log_file, "P %h %h %h", payload_data, payload_keep, payload_last);
            transferred <= transferred + 1;
            last_cycle <= cycle;
        end
        if (verdict_valid && verdict_ready) begin
            $fdisplay(log_file, "V %h %h %h %h %h", verdict.good, verdict.fcs_error,
                      verdict.crc_error, verdict.length_error, verdict.overrun);
            last_cycle <= cycle;
        end
        if (drop) begin
            $fdisplay(log_file, "D %0d %0d", drop_reason, drop_count);
            last_cycle <= cycle;
        end
    end

    // Finish once the input is used up and the outputs are quiet
    initial begin
        int quiet;
        quiet = 0;
        while (quiet < 200) begin
            @(posedge clk);
            if (next_beat >= beat_total && !in_valid && !header_valid && !payload_valid
                && !verdict_valid && !resetting)
                quiet = quiet + 1;
            else
                quiet = 0;
            if (cycle > 4000000) begin
                $fdisplay(log_file, "E timeout");
                quiet = 200;
            end
        end
        $fdisplay(log_file, "C %0d %0d %0d %0d %0d", first_cycle, last_cycle, stall_cycles, frame_index,
                  crc_error_count);
        $fclose(log_file);
        $finish;
    end

endmodule
