// Transmit builder testbench

`timescale 1ns/1ps

module net_tx_tb #(
    parameter bit ATOMICS = 1'b0
);

    import rnic_pkg::*;

    localparam int REQUESTS_MAX = 4096;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #5.333 clk = ~clk;

    logic [47:0] port_mac;
    logic [31:0] port_ip;
    logic [15:0] udp_port;
    logic        request_valid;
    logic        request_ready;
    tx_request_t request;
    logic        read_buffer_enable;
    logic [1:0]  read_buffer_slot;
    logic [6:0]  read_buffer_word;
    logic [63:0] read_buffer_data;
    logic        slot_done_valid;
    logic [1:0]  slot_done_slot;
    logic        out_valid;
    logic        out_ready;
    beat_t       out_beat;

    net_tx #(.ATOMICS(ATOMICS)) dut (.*);

    // Responses that take their payload from a read slot
    function automatic logic from_slot(input logic [7:0] opcode);
        return opcode == OP_READ_RESPONSE || (ATOMICS && opcode == OP_ATOMIC_ACK);
    endfunction

    // Read the settings, the requests and the buffer contents
    tx_request_t requests [REQUESTS_MAX];
    logic [63:0] buffer [512];
    int request_total;
    int request_rate;
    int out_rate;
    int reset_at;
    int log_file;
    string request_name;
    string buffer_name;
    string log_name;

    initial begin
        int file;
        int fields;
        logic [7:0]  opcode;
        logic [7:0]  flags;
        logic [47:0] mac;
        logic [31:0] ip;
        logic [15:0] udp;
        logic [23:0] qpn;
        logic [23:0] psn;
        logic [7:0]  syndrome;
        logic [23:0] acknowledged;
        logic [10:0] length;
        logic [1:0]  slot;
        tx_request_t entry;

        if (!$value$plusargs("requests=%s", request_name) || !$value$plusargs("buffer=%s", buffer_name)
            || !$value$plusargs("log=%s", log_name)) begin
            $display("net_tx_tb: +requests, +buffer and +log are required");
            $finish;
        end
        if (!$value$plusargs("port_mac=%h", port_mac)) port_mac = 48'h02_00_00_00_00_02;
        if (!$value$plusargs("port_ip=%h", port_ip)) port_ip = 32'h0A_00_00_02;
        if (!$value$plusargs("udp_port=%h", udp_port)) udp_port = 16'd4792;
        if (!$value$plusargs("request_rate=%d", request_rate)) request_rate = 100;
        if (!$value$plusargs("out_rate=%d", out_rate)) out_rate = 100;
        if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
        $readmemh(buffer_name, buffer);

        // Take one request a line: opcode, flags, MAC, IP, port, QPN, PSN, syndrome,
        // acknowledged PSN, length and slot
        request_total = 0;
        file = $fopen(request_name, "r");
        while (!$feof(file) && request_total < REQUESTS_MAX) begin
            fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h\n", opcode, flags, mac, ip, udp,
                             qpn, psn, syndrome, acknowledged, length, slot);
            if (fields == 11) begin
                entry.opcode               = opcode;
                entry.flags                = flags;
                entry.destination_mac      = mac;
                entry.destination_ip       = ip;
                entry.destination_udp_port = udp;
                entry.destination_qpn      = qpn;
                entry.psn                  = psn;
                entry.syndrome             = syndrome;
                entry.acknowledged_psn     = acknowledged;
                entry.length               = length;
                entry.read_slot            = slot;
                requests[request_total]    = entry;
                request_total = request_total + 1;
            end
        end
        $fclose(file);
        log_file = $fopen(log_name, "w");
    end

    function automatic logic chance(input int percent);
        return ($urandom % 100) < percent;
    endfunction

    // Offer requests
    int next_request = 0;
    int cycle = 0;
    logic feed_hold = 1'b1;
    logic resetting = 1'b0;
    tx_request_t current;
    logic current_known = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;

        if (request_valid && request_ready) begin
            current <= request;
            current_known <= 1'b1;
        end

        if (feed_hold) begin
            request_valid <= 1'b0;
        end else if (!request_valid || request_ready) begin
            if (next_request < request_total && chance(request_rate)) begin
                request_valid <= 1'b1;
                request       <= requests[next_request];
                next_request  <= next_request + 1;
            end else begin
                request_valid <= 1'b0;
            end
        end
    end

    // Reset in mid-traffic, and offer a request in the first cycle after it. The reset changes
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
            $fdisplay(log_file, "R %0d", next_request);
            feed_hold <= 1'b0;
            @(posedge clk);
            #1 rst <= 1'b0;
            resetting <= 1'b0;
        end
    end

    // Model the read buffer, with noise when no word was asked for
    int words_read = 0;
    always @(posedge clk) begin
        if (request_valid && request_ready)
            words_read <= 0;
        else if (read_buffer_enable)
            words_read <= words_read + 1;
        if (slot_done_valid && (!from_slot(current.opcode) || slot_done_slot != current.read_slot
                                || words_read * 8 < current.length || read_buffer_enable))
            $fdisplay(log_file, "E slot %0d released after %0d of its words", slot_done_slot, words_read);

        if (read_buffer_enable) begin
            read_buffer_data <= buffer[{read_buffer_slot, read_buffer_word}];
            if (!current_known || !from_slot(current.opcode) || read_buffer_slot != current.read_slot
                || 11'({read_buffer_word, 3'd0}) >= current.length)
                $fdisplay(log_file, "E read of slot %0d word %0d outside the payload",
                          read_buffer_slot, read_buffer_word);
        end else begin
            read_buffer_data <= {$urandom, $urandom};
        end
    end

    // Log the frames and check the output handshake
    logic  out_stalled = 1'b0;
    beat_t out_held;

    always @(posedge clk) begin
        out_ready <= chance(out_rate);

        if (rst && (request_ready || out_valid))
            $fdisplay(log_file, "E interface active during reset");
        if (!rst && ((^{request_ready, out_valid, read_buffer_enable, slot_done_valid}) === 1'bx))
            $fdisplay(log_file, "E unknown handshake or strobe");
        if ((out_valid && ((^out_beat) === 1'bx))
            || (read_buffer_enable && ((^{read_buffer_slot, read_buffer_word}) === 1'bx))
            || (slot_done_valid && ((^slot_done_slot) === 1'bx)))
            $fdisplay(log_file, "E unknown value on a valid output");
        if (!rst && out_stalled && (!out_valid || out_beat != out_held))
            $fdisplay(log_file, "E output changed while stalled");
        out_stalled <= !rst && out_valid && !out_ready;
        out_held    <= out_beat;

        if (out_valid && out_ready)
            $fdisplay(log_file, "B %h %h %h %h", out_beat.data, out_beat.keep, out_beat.last, out_beat.error);
        if (slot_done_valid)
            $fdisplay(log_file, "S %0d", slot_done_slot);
    end

    // Finish once every request is taken and the output is quiet
    initial begin
        int quiet;
        quiet = 0;
        while (quiet < 100) begin
            @(posedge clk);
            if (next_request >= request_total && !request_valid && !out_valid && request_ready
                && !resetting)
                quiet = quiet + 1;
            else
                quiet = 0;
            if (cycle > 2000000) begin
                $fdisplay(log_file, "E timeout");
                quiet = 100;
            end
        end
        $fdisplay(log_file, "C %0d", cycle);
        $fclose(log_file);
        $finish;
    end

endmodule
