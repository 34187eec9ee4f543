// MAC port testbench

`timescale 1ns/1fs

module mac_tb;

    import rnic_pkg::*;
    import mac_pkg::*;

    localparam real CORE_PERIOD = 1000.0 / 93.75;
    localparam real TX_PERIOD   = 8.0;
    localparam int  IDS         = 4096;

    localparam int GOOD         = 1;
    localparam int BAD_FCS      = 2;
    localparam int SYMBOL       = 3;
    localparam int BAD_PREAMBLE = 4;

    string test_name;
    int    errors = 0;

    // Clocks
    logic clk_core = 1'b0;
    logic clk_tx   = 1'b0;

    always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
    always #(TX_PERIOD / 2.0) clk_tx = ~clk_tx;

    // PHY receive clock, delayed 2 ns inside the PHY so RXC arrives centred
    real     phy_half    = 4.0;
    logic    phy_clock   = 1'b0;
    logic    phy_running = 1'b1;
    logic    rgmii_rxc   = 1'b0;
    realtime last_rxc_edge = 0.0;

    always begin
        #(phy_half);
        if (phy_running)
            phy_clock = ~phy_clock;
    end

    always @(phy_clock) rgmii_rxc <= #2.0 phy_clock;
    always @(rgmii_rxc) last_rxc_edge = $realtime;

    // Resets
    logic global_reset       = 1'b1;
    logic core_reset_request = 1'b0;
    logic tx_reset_request   = 1'b0;
    logic rx_reset_request   = 1'b0;
    logic core_rst;
    logic tx_rst;
    logic rx_rst;
    logic rx_link_rst;

    reset_sync core_reset (.clk(clk_core), .rst_in(global_reset || core_reset_request), .rst_out(core_rst));
    reset_sync tx_reset (.clk(clk_tx), .rst_in(global_reset || tx_reset_request), .rst_out(tx_rst));
    reset_sync rx_reset (.clk(rgmii_rxc), .rst_in(global_reset || rx_reset_request), .rst_out(rx_rst));
    reset_sync rx_link_reset (.clk(rgmii_rxc), .rst_in(global_reset), .rst_out(rx_link_rst));

    // Device under test
    logic        rx_valid;
    logic        rx_ready = 1'b0;
    beat_t       rx_beat;
    logic        rx_trailer_error;
    logic        tx_valid = 1'b0;
    logic        tx_ready;
    beat_t       tx_beat = '0;
    logic        link_up;
    logic        clock_lost;
    logic        port_down;
    logic        statistics_request = 1'b0;
    logic        statistics_busy;
    statistics_t statistics;
    logic [31:0] tx_discards;
    logic [3:0]  rgmii_rxd = 4'd0;
    logic        rgmii_rx_ctl = 1'b0;
    logic [3:0]  rgmii_txd;
    logic        rgmii_tx_ctl;
    logic        rgmii_txc;

    mac_port dut (
        .clk_core(clk_core),
        .core_rst(core_rst),
        .rx_valid(rx_valid),
        .rx_ready(rx_ready),
        .rx_beat(rx_beat),
        .rx_trailer_error(rx_trailer_error),
        .tx_valid(tx_valid),
        .tx_ready(tx_ready),
        .tx_beat(tx_beat),
        .link_up(link_up),
        .clock_lost(clock_lost),
        .port_down(port_down),
        .statistics_request(statistics_request),
        .statistics_busy(statistics_busy),
        .statistics(statistics),
        .tx_discards(tx_discards),
        .rx_clk(rgmii_rxc),
        .rx_rst(rx_rst),
        .rx_link_rst(rx_link_rst),
        .clk_tx(clk_tx),
        .tx_rst(tx_rst),
        .rgmii_rxd(rgmii_rxd),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .rgmii_txd(rgmii_txd),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .rgmii_txc(rgmii_txc)
    );

    // Frame contents
    function automatic logic [7:0] pattern(input int id, input int index);
        logic [31:0] mix;
        mix = (id * 32'h9E3779B1) ^ (index * 32'h85EBCA77) ^ 32'h1234567;
        mix = mix ^ (mix >> 15);
        mix = mix * 32'h2C1B3C6D;
        mix = mix ^ (mix >> 12);
        return mix[7:0];
    endfunction

    function automatic logic [7:0] frame_byte(input int id, input int length, input int index);
        if (index < 4)
            return 8'(id >> (8 * index));
        else if (index < 6)
            return 8'(length >> (8 * (index - 4)));
        else
            return pattern(id, index);
    endfunction

    // CRC in the shift-register form of IEEE 802.3, bits in line order
    logic [7:0] crc_input [0:4095];

    function automatic logic [31:0] reference_crc(input int first, input int count);
        logic [31:0] register;
        logic [31:0] fcs;
        logic        feedback;
        logic [7:0]  data;
        register = 32'hFFFFFFFF;
        for (int index = first; index < first + count; index++) begin
            data = crc_input[index];
            for (int bit_index = 0; bit_index < 8; bit_index++) begin
                feedback = register[31] ^ data[bit_index];
                register = {register[30:0], 1'b0};
                if (feedback)
                    register = register ^ 32'h04C11DB7;
            end
        end
        register = ~register;
        // Line order is x^31 first, so each FCS byte is a reversed register byte
        for (int bit_index = 0; bit_index < 32; bit_index++)
            fcs[bit_index] = register[31 - bit_index];
        return fcs;
    endfunction

    function automatic logic [31:0] reference_fcs(input int count);
        return reference_crc(0, count);
    endfunction

    // Trailer over bytes 42 up to the trailer, which ends the frame data
    function automatic logic [31:0] reference_trailer(input int data_length);
        if (data_length - TRAILER_BYTES <= TRAILER_START)
            return reference_crc(TRAILER_START, 0);
        return reference_crc(TRAILER_START, data_length - TRAILER_BYTES - TRAILER_START);
    endfunction

    // PHY receive symbols: [9] RX_DV, [8] RX_ER, [7:0] byte; all zero is an idle with status
    localparam int PHY_QUEUE = 1 << 20;

    logic [9:0] phy_symbols [0:PHY_QUEUE-1];
    int         phy_head = 0;
    int         phy_tail = 0;
    logic [3:0] phy_status = 4'b0000;
    logic [9:0] phy_current = 10'd0;

    always @(posedge phy_clock) begin
        if (phy_head != phy_tail) begin
            phy_current = phy_symbols[phy_head % PHY_QUEUE];
            phy_head++;
        end else begin
            phy_current = 10'd0;
        end
        if (phy_current[9:8] == 2'b00)
            phy_current[7:0] = {phy_status, phy_status};
        rgmii_rxd    <= phy_current[3:0];
        rgmii_rx_ctl <= phy_current[9];
    end

    always @(negedge phy_clock) begin
        rgmii_rxd    <= phy_current[7:4];
        rgmii_rx_ctl <= phy_current[9] ^ phy_current[8];
    end

    task automatic phy_push(input logic [9:0] symbol);
        phy_symbols[phy_tail % PHY_QUEUE] = symbol;
        phy_tail++;
    endtask

    task automatic phy_idle(input int count);
        repeat (count) phy_push(10'd0);
    endtask

    int          rx_sent_length [0:IDS-1];
    int          rx_sent_kind [0:IDS-1];
    int          rx_sent_flip [0:IDS-1];
    logic [31:0] rx_sent_trailer [0:IDS-1];
    int          rx_next_id = 0;
    int          rx_good_sent = 0;
    longint      rx_good_bytes_sent = 0;

    // Frame byte as sent, with its trailer and any flipped byte
    function automatic logic [7:0] rx_sent_byte(input int id, input int index);
        int          length;
        logic [31:0] trailer;
        logic [7:0]  value;
        length  = rx_sent_length[id];
        trailer = rx_sent_trailer[id];
        if (length >= FRAME_MIN && index >= length - 8 && index < length - 4)
            value = trailer[8*(index - length + 8) +: 8];
        else
            value = frame_byte(id, length, index);
        if (index == rx_sent_flip[id])
            value = value ^ 8'h10;
        return value;
    endfunction

    // The trailer is bad when a flipped byte falls in its span
    function automatic logic rx_trailer_expected(input int id);
        return rx_sent_flip[id] >= TRAILER_START;
    endfunction

    // Queue one frame of the given wire length, FCS included, with a gap after it
    task automatic phy_send(input int length, input int kind, input int gap);
        phy_send_flipped(length, kind, gap, -1);
    endtask

    // Frames of at least FRAME_MIN bytes carry a good trailer before any flip
    task automatic phy_send_flipped(input int length, input int kind, input int gap, input int flip);
        int id;
        logic [31:0] fcs;
        id = rx_next_id;
        rx_next_id++;
        rx_sent_length[id] = length;
        rx_sent_kind[id]   = kind;
        for (int index = 0; index < length - 4; index++)
            crc_input[index] = frame_byte(id, length, index);
        rx_sent_trailer[id] = (length >= FRAME_MIN) ? reference_trailer(length - 4) : 32'd0;
        rx_sent_flip[id]    = flip;
        for (int index = 0; index < length - 4; index++)
            crc_input[index] = rx_sent_byte(id, index);
        if (length >= 4) begin
            fcs = reference_fcs(length - 4);
            if (kind == BAD_FCS)
                fcs[5] = ~fcs[5];
            for (int index = 0; index < 4; index++)
                crc_input[length - 4 + index] = fcs[8*index +: 8];
        end else begin
            for (int index = 0; index < length; index++)
                crc_input[index] = frame_byte(id, length, index);
        end
        if (kind == GOOD && length >= FRAME_MIN && length <= FRAME_MAX) begin
            rx_good_sent++;
            rx_good_bytes_sent += length;
        end

        phy_push({2'b10, (kind == BAD_PREAMBLE) ? 8'h5D : PREAMBLE_BYTE});
        repeat (PREAMBLE_BYTES - 1) phy_push({2'b10, PREAMBLE_BYTE});
        phy_push({2'b10, SFD_BYTE});
        for (int index = 0; index < length; index++)
            phy_push({1'b1, kind == SYMBOL && index == length / 2, crc_input[index]});
        phy_idle(gap);
    endtask

    task automatic phy_wait_empty();
        while (phy_head != phy_tail) @(posedge clk_core);
    endtask

    // Core receive side
    int          rx_ready_percent = 100;
    logic [7:0]  got [0:8191];
    int          got_length = 0;
    int          got_beats = 0;
    int          rx_last_id = -1;
    int          rx_good = 0;
    int          rx_error_frames = 0;
    int          rx_trailer_errors = 0;
    longint      rx_good_bytes = 0;
    logic        rx_got [0:IDS-1];
    logic        rx_valid_before = 1'b0;
    logic        rx_ready_before = 1'b0;
    beat_t       rx_beat_before;
    logic [7:0]  beat_keep;
    logic [63:0] beat_data;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("%0t: error: %s", $realtime, message);
    endtask

    task automatic check_rx_frame(input logic error_flag, input logic trailer_flag);
        int id;
        int length;
        if (error_flag) begin
            rx_error_frames++;
            if (got_beats > FRAME_WORDS)
                fail($sformatf("error frame of %0d beats", got_beats));
            return;
        end
        if (got_length < 6) begin
            fail($sformatf("good frame of %0d bytes", got_length));
            return;
        end
        id     = {got[3], got[2], got[1], got[0]};
        length = {got[5], got[4]};
        if (id < 0 || id >= IDS || rx_sent_kind[id] != GOOD) begin
            fail($sformatf("good frame with unknown id %0d", id));
            return;
        end
        if (length != rx_sent_length[id] || got_length + 4 != length) begin
            fail($sformatf("frame %0d has %0d bytes, sent %0d", id, got_length + 4, rx_sent_length[id]));
            return;
        end
        if (id <= rx_last_id)
            fail($sformatf("frame %0d after frame %0d", id, rx_last_id));
        for (int index = 6; index < got_length; index++) begin
            if (got[index] != rx_sent_byte(id, index)) begin
                fail($sformatf("frame %0d byte %0d is %02x", id, index, got[index]));
                break;
            end
        end
        if (trailer_flag !== rx_trailer_expected(id))
            fail($sformatf("frame %0d of %0d bytes with byte %0d flipped has trailer flag %b",
                           id, length, rx_sent_flip[id], trailer_flag));
        if (trailer_flag)
            rx_trailer_errors++;
        rx_last_id = id;
        rx_got[id] = 1'b1;
        rx_good++;
        rx_good_bytes += length;
    endtask

    always @(posedge clk_core) begin
        // Hold valid and data until taken
        if (rx_valid_before && !rx_ready_before && (!rx_valid || rx_beat !== rx_beat_before) && !core_rst)
            fail("receive beat changed before it was taken");
        rx_valid_before = rx_valid;
        rx_ready_before = rx_ready;
        rx_beat_before  = rx_beat;

        if (rx_valid && rx_ready) begin
            if (!rx_beat.last && rx_beat.keep != 8'hFF)
                fail("partial keep on a beat that is not last");
            if (rx_beat.last && (rx_beat.keep == 8'h00 || (rx_beat.keep & (rx_beat.keep + 8'h01)) != 8'h00))
                fail($sformatf("bad keep %02x on last beat", rx_beat.keep));
            beat_keep = rx_beat.keep;
            beat_data = rx_beat.data;
            for (int lane = 0; lane < 8; lane++) begin
                if (beat_keep[lane]) begin
                    if (got_length < 8192)
                        got[got_length] = beat_data[8*lane +: 8];
                    got_length++;
                end
            end
            got_beats++;
            if (rx_beat.last) begin
                check_rx_frame(rx_beat.error, rx_trailer_error);
                got_length = 0;
                got_beats  = 0;
            end
        end
        if (core_rst) begin
            got_length = 0;
            got_beats  = 0;
        end
        rx_ready <= ($urandom % 100) < rx_ready_percent;
    end

    // Core transmit side, a frame builder that restarts on core reset
    int          tx_queue_length [0:IDS-1];
    logic        tx_queue_error [0:IDS-1];
    logic [31:0] tx_queue_trailer [0:IDS-1];
    int          tx_queue_tail = 0;
    int          tx_queue_head = 0;
    int          tx_offset = 0;
    int          tx_expected_id [0:IDS-1];
    int          tx_expected_count = 0;
    int          tx_handed = 0;
    longint      tx_bytes_handed = 0;

    // The last four bytes handed in are a placeholder that the MAC overwrites
    task automatic tx_enqueue(input int length, input logic error_flag);
        for (int index = 0; index < length; index++)
            crc_input[index] = frame_byte(tx_queue_tail, length, index);
        tx_queue_length[tx_queue_tail]  = length;
        tx_queue_error[tx_queue_tail]   = error_flag;
        tx_queue_trailer[tx_queue_tail] = reference_trailer(length);
        tx_queue_tail++;
    endtask

    // Byte as it should leave, with the trailer in place of the placeholder
    function automatic logic [7:0] tx_expected_byte(input int id, input int index);
        int          length;
        int          trailer_at;
        logic [31:0] trailer;
        length     = tx_queue_length[id];
        trailer    = tx_queue_trailer[id];
        trailer_at = (length < TRAILER_BYTES) ? 0 : length - TRAILER_BYTES;
        if (index >= length)
            return 8'h00;
        if (index >= trailer_at)
            return trailer[8*(index - trailer_at) +: 8];
        return frame_byte(id, length, index);
    endfunction

    function automatic beat_t tx_make_beat(input int id, input int offset);
        logic [63:0] data;
        logic [7:0]  keep;
        logic        last;
        int          length;
        length = tx_queue_length[id];
        data = '0;
        keep = '0;
        for (int lane = 0; lane < 8; lane++) begin
            if (offset + lane < length) begin
                data[8*lane +: 8] = frame_byte(id, length, offset + lane);
                keep[lane] = 1'b1;
            end
        end
        last = (offset + 8 >= length);
        return {data, keep, last, last && tx_queue_error[id]};
    endfunction

    always @(posedge clk_core) begin
        if (core_rst) begin
            if (tx_valid)
                tx_queue_head++;
            tx_valid  <= 1'b0;
            tx_offset = 0;
        end else begin
            if (tx_valid && tx_ready) begin
                if (tx_beat.last) begin
                    if (!tx_queue_error[tx_queue_head] && tx_queue_length[tx_queue_head] <= FRAME_MAX - 4) begin
                        tx_expected_id[tx_expected_count] = tx_queue_head;
                        tx_expected_count++;
                        tx_bytes_handed += ((tx_queue_length[tx_queue_head] < PAD_TO) ? PAD_TO : tx_queue_length[tx_queue_head]) + 4;
                    end
                    tx_handed++;
                    tx_queue_head++;
                    tx_offset = 0;
                end else begin
                    tx_offset += 8;
                end
            end
            if (!tx_valid || tx_ready) begin
                if (tx_queue_head < tx_queue_tail) begin
                    tx_valid <= 1'b1;
                    tx_beat  <= tx_make_beat(tx_queue_head, tx_offset);
                end else begin
                    tx_valid <= 1'b0;
                end
            end
        end
    end

    // PHY transmit side, sampling 2 ns after each TXC edge as an RGMII-ID PHY does
    logic       txc_delayed = 1'b0;
    logic [3:0] tx_low_nibble;
    logic       tx_enable_sample = 1'b0;
    logic [7:0] wire_bytes [0:8191];
    int         wire_length = 0;
    logic       wire_in_frame = 1'b0;
    logic       wire_error = 1'b0;
    int         wire_gap = 0;
    int         wire_frames = 0;
    int         tx_good = 0;
    int         tx_aborted = 0;
    int         tx_skipped = 0;
    int         tx_check_pointer = 0;
    logic       tx_got [0:IDS-1];
    int         discards = 0;

    always @(posedge dut.engine.tx_discard) discards++;
    int         gap_minimum = 1 << 30;
    int         gap_maximum = 0;
    logic       gap_tracking = 1'b0;
    int         gap_first_frame = 0;

    always @(rgmii_txc) txc_delayed <= #2.0 rgmii_txc;

    always @(posedge txc_delayed) begin
        tx_low_nibble    = rgmii_txd;
        tx_enable_sample = (rgmii_tx_ctl === 1'b1);
    end

    function automatic logic tx_matches(input int id, input int data_length);
        int length;
        length = tx_queue_length[id];
        if (data_length != ((length < PAD_TO) ? PAD_TO : length))
            return 1'b0;
        for (int index = 0; index < data_length; index++) begin
            if (wire_bytes[8 + index] != tx_expected_byte(id, index))
                return 1'b0;
        end
        return 1'b1;
    endfunction

    task automatic check_wire_frame();
        int data_length;
        logic [31:0] fcs;
        logic        preamble_good;
        logic        found;
        data_length = wire_length - 8 - 4;
        preamble_good = (wire_length >= 8) && (wire_bytes[7] == SFD_BYTE);
        for (int index = 0; index < 7 && index < wire_length; index++)
            if (wire_bytes[index] != PREAMBLE_BYTE)
                preamble_good = 1'b0;
        if (data_length >= 0) begin
            for (int index = 0; index < data_length; index++)
                crc_input[index] = wire_bytes[8 + index];
            fcs = reference_fcs(data_length);
        end
        if (wire_error || data_length < PAD_TO || !preamble_good
            || fcs != {wire_bytes[wire_length-1], wire_bytes[wire_length-2], wire_bytes[wire_length-3], wire_bytes[wire_length-4]}) begin
            tx_aborted++;
            return;
        end
        found = 1'b0;
        for (int entry = tx_check_pointer; entry < tx_expected_count && !found; entry++) begin
            if (tx_matches(tx_expected_id[entry], data_length)) begin
                tx_skipped += entry - tx_check_pointer;
                tx_check_pointer = entry + 1;
                found = 1'b1;
            end
        end
        if (!found) begin
            fail($sformatf("transmitted frame of %0d bytes matches no frame handed in", data_length));
        end else begin
            tx_good++;
            tx_got[tx_expected_id[tx_check_pointer - 1]] = 1'b1;
        end
    endtask

    always @(negedge txc_delayed) begin
        if (tx_enable_sample) begin
            if (!wire_in_frame) begin
                wire_in_frame = 1'b1;
                wire_length   = 0;
                wire_error    = 1'b0;
                if (gap_tracking && wire_frames > gap_first_frame) begin
                    if (wire_gap < gap_minimum)
                        gap_minimum = wire_gap;
                    if (wire_gap > gap_maximum)
                        gap_maximum = wire_gap;
                end
            end
            if (wire_length < 8192)
                wire_bytes[wire_length] = {rgmii_txd, tx_low_nibble};
            wire_length++;
            if (rgmii_tx_ctl !== 1'b1)
                wire_error = 1'b1;
        end else begin
            if (wire_in_frame) begin
                wire_in_frame = 1'b0;
                wire_frames++;
                check_wire_frame();
                wire_gap = 1;
            end else begin
                wire_gap++;
            end
        end
    end

    // Clock monitor must stay quiet while RXC runs
    logic clock_expected = 1'b0;
    int   rx_level_maximum = 0;

    always @(posedge rgmii_rxc) begin
        if (!rx_rst && dut.engine.rx_fifo_level > rx_level_maximum)
            rx_level_maximum = dut.engine.rx_fifo_level;
    end

    always @(posedge clk_core) begin
        if (clock_expected && clock_lost)
            fail("clock loss flagged while RXC runs");
    end

    // Helpers
    task automatic core_cycles(input int count);
        repeat (count) @(posedge clk_core);
    endtask

    task automatic wait_until_quiet(input int limit);
        int cycles;
        int quiet;
        cycles = 0;
        quiet = 0;
        while (cycles < limit && quiet < 400) begin
            @(posedge clk_core);
            cycles++;
            if (phy_head != phy_tail || tx_queue_head < tx_queue_tail || wire_in_frame || rx_valid)
                quiet = 0;
            else
                quiet++;
        end
        if (quiet < 400)
            fail("traffic did not finish");
    endtask

    task automatic take_snapshot();
        int cycles;
        @(posedge clk_core);
        statistics_request <= 1'b1;
        @(posedge clk_core);
        statistics_request <= 1'b0;
        @(posedge clk_core);
        cycles = 0;
        while (statistics_busy && cycles < 1000) begin
            @(posedge clk_core);
            cycles++;
        end
        if (statistics_busy)
            fail("statistics snapshot never completed");
    endtask

    task automatic expect_count(input logic [31:0] value, input longint expected, input string name);
        if (value !== 32'(expected))
            fail($sformatf("counter %s is %0d, expected %0d", name, value, expected));
    endtask

    task automatic bring_up();
        logic [46:0] controls;
        phy_status = 4'b1101;
        #100;
        global_reset = 1'b0;
        core_cycles(60);
        controls = {rx_valid, rx_beat.last, rx_beat.error, rx_trailer_error, tx_ready, link_up, clock_lost,
                    port_down, statistics_busy, rgmii_txd, rgmii_tx_ctl, rgmii_txc, tx_discards};
        if ($isunknown(controls))
            fail("unknown control output after reset");
        if (!link_up || port_down)
            fail("link not up after reset");
        clock_expected = 1'b1;
        $display("%0t: link up", $realtime);
    endtask

    // Sizes of the rate tests: every residue near both ends, random ones between
    int rate_sizes [0:255];
    int rate_count = 0;

    task automatic make_rate_sizes();
        rate_count = 0;
        for (int size = 80; size < 144; size++) begin
            rate_sizes[rate_count] = size;
            rate_count++;
        end
        for (int index = 0; index < 32; index++) begin
            rate_sizes[rate_count] = 144 + ($urandom % (FRAME_MAX - 64 - 144));
            rate_count++;
        end
        for (int size = FRAME_MAX - 63; size <= FRAME_MAX; size++) begin
            rate_sizes[rate_count] = size;
            rate_count++;
        end
    endtask

    // Tests
    task automatic test_line_rate(input real ppm, input int ready_percent);
        longint tx_bytes_expected;
        bring_up();
        phy_half = 4.0 / (1.0 + ppm * 1.0e-6);
        rx_ready_percent = ready_percent;
        make_rate_sizes();
        $display("%0t: %0d frames each way back to back, RXC at %0.0f ppm", $realtime, rate_count, ppm);
        for (int index = 0; index < rate_count; index++) begin
            phy_send(rate_sizes[index], GOOD, GAP_BYTES);
            tx_enqueue(rate_sizes[index] - 4, 1'b0);
        end
        gap_first_frame = wire_frames;
        gap_tracking = 1'b1;
        wait_until_quiet(200000);
        gap_tracking = 1'b0;
        $display("%0t: received %0d, sent %0d, gaps %0d to %0d bytes, receive FIFO at most %0d words",
                 $realtime, rx_good, tx_good, gap_minimum, gap_maximum, rx_level_maximum);
        if (rx_good != rate_count || rx_error_frames != 0)
            fail($sformatf("received %0d good and %0d bad of %0d", rx_good, rx_error_frames, rate_count));
        if (tx_good != rate_count || tx_aborted != 0 || tx_skipped != 0)
            fail($sformatf("sent %0d good, %0d aborted, %0d lost of %0d", tx_good, tx_aborted, tx_skipped, rate_count));
        if (gap_minimum != GAP_BYTES || gap_maximum != GAP_BYTES)
            fail($sformatf("transmit gaps from %0d to %0d bytes", gap_minimum, gap_maximum));
        take_snapshot();
        expect_count(statistics.rx_frames, rate_count, "rx frames");
        expect_count(statistics.rx_bytes, rx_good_bytes_sent, "rx bytes");
        expect_count(statistics.rx_fcs_errors, 0, "rx fcs errors");
        expect_count(statistics.rx_overruns, 0, "rx overruns");
        expect_count(statistics.tx_frames, rate_count, "tx frames");
        expect_count(statistics.tx_bytes, tx_bytes_handed, "tx bytes");
        expect_count(tx_discards, 0, "tx discards");
    endtask

    task automatic test_rx_errors();
        bring_up();
        $display("%0t: sending good frames mixed with bad FCS, runts, oversize and RX_ER", $realtime);
        phy_send(100, GOOD, GAP_BYTES);
        phy_send(200, BAD_FCS, GAP_BYTES);
        phy_send(64, GOOD, GAP_BYTES);
        phy_send(63, GOOD, GAP_BYTES);
        phy_send(300, GOOD, GAP_BYTES);
        phy_send(3, GOOD, GAP_BYTES);
        phy_send(120, GOOD, GAP_BYTES);
        phy_send(FRAME_MAX + 1, GOOD, GAP_BYTES);
        phy_send(FRAME_MAX, GOOD, GAP_BYTES);
        phy_send(1600, GOOD, GAP_BYTES);
        phy_send(500, GOOD, GAP_BYTES);
        phy_send(400, SYMBOL, GAP_BYTES);
        phy_send(90, GOOD, GAP_BYTES);
        phy_send(200, BAD_PREAMBLE, GAP_BYTES);
        phy_send(99, GOOD, GAP_BYTES);
        wait_until_quiet(100000);
        $display("%0t: %0d good and %0d error frames at the core", $realtime, rx_good, rx_error_frames);
        if (rx_good != 8 || rx_error_frames != 5)
            fail($sformatf("expected 8 good and 5 error frames, got %0d and %0d", rx_good, rx_error_frames));
        take_snapshot();
        expect_count(statistics.rx_frames, 8, "rx frames");
        expect_count(statistics.rx_fcs_errors, 6, "rx fcs errors");
        expect_count(statistics.rx_overruns, 0, "rx overruns");
    endtask

    task automatic test_rx_overflow();
        bring_up();
        $display("%0t: 12 maximum frames into a stalled core", $realtime);
        rx_ready_percent = 0;
        for (int index = 0; index < 12; index++)
            phy_send(FRAME_MAX, GOOD, GAP_BYTES);
        phy_wait_empty();
        core_cycles(200);
        rx_ready_percent = 100;
        core_cycles(1200);
        for (int index = 0; index < 5; index++)
            phy_send(FRAME_MAX, GOOD, GAP_BYTES);
        wait_until_quiet(100000);
        take_snapshot();
        $display("%0t: %0d frames delivered, %0d dropped", $realtime, rx_good, statistics.rx_overruns);
        if (rx_error_frames != 0)
            fail("a dropped frame reached the core");
        if (rx_good + statistics.rx_overruns != 17)
            fail("delivered and dropped frames do not add up");
        for (int id = 0; id < 17; id++)
            if (!rx_got[id] && (id < 3 || id >= 12))
                fail($sformatf("frame %0d lost", id));
    endtask

    task automatic expect_link(input logic up, input string stage);
        core_cycles(40);
        if (link_up !== up || port_down !== !up)
            fail($sformatf("link_up %b port_down %b after %s", link_up, port_down, stage));
    endtask

    task automatic test_inband_status();
        logic went_down;
        bring_up();
        $display("%0t: status down, 100 Mb/s, half duplex, gigabit", $realtime);
        phy_status = 4'b0000;
        expect_link(1'b0, "link down");
        phy_status = 4'b1011;
        expect_link(1'b0, "100 Mb/s");
        phy_status = 4'b0101;
        expect_link(1'b0, "half duplex");
        phy_status = 4'b1101;
        expect_link(1'b1, "gigabit full duplex");

        $display("%0t: a down status shorter than %0d samples", $realtime, STATUS_SAMPLES);
        went_down = 1'b0;
        @(posedge phy_clock);
        phy_status = 4'b0000;
        for (int cycle = 0; cycle < STATUS_SAMPLES - 2; cycle++) begin
            @(posedge phy_clock);
            went_down |= port_down;
        end
        phy_status = 4'b1101;
        for (int cycle = 0; cycle < 40; cycle++) begin
            @(posedge clk_core);
            went_down |= port_down;
        end
        if (went_down)
            fail("a short down status took the port down");

        phy_send(200, GOOD, GAP_BYTES);
        phy_wait_empty();
        phy_status = 4'b0000;
        expect_link(1'b0, "link down after a frame");
        phy_status = 4'b1101;
        expect_link(1'b1, "link up again");
        wait_until_quiet(10000);
        if (rx_good != 1)
            fail("frame lost around status changes");
    endtask

    task automatic test_clock_stop();
        realtime stopped;
        int      silent;
        int      errors_before;
        bring_up();
        $display("%0t: stopping RXC inside a frame", $realtime);
        for (int index = 0; index < 6; index++)
            phy_send(1000, GOOD, GAP_BYTES);
        #(2 * 1020 * 8 + 4000);
        clock_expected = 1'b0;
        phy_running = 1'b0;
        stopped = $realtime;
        while (!clock_lost && $realtime - stopped < 10000.0) @(posedge clk_core);
        silent = $rtoi(($realtime - last_rxc_edge) / CORE_PERIOD);
        $display("%0t: clock loss flagged %0d core cycles after the last RXC edge", $realtime, silent);
        if (!clock_lost || silent > 256)
            fail("clock loss not flagged within 256 core cycles");
        core_cycles(2);
        if (!port_down)
            fail("port_down not asserted on clock loss");
        take_snapshot();

        // Reset the port while its clock is stopped
        errors_before = rx_error_frames;
        rx_reset_request = 1'b1;
        core_cycles(20);
        if (rx_error_frames != errors_before + 1)
            fail("frame cut by the port reset was not closed with an error beat");
        phy_head = phy_tail;
        phy_running = 1'b1;
        #200;
        rx_reset_request = 1'b0;
        core_cycles(40);
        if (clock_lost || port_down)
            fail("clock loss still flagged after RXC returned");
        clock_expected = 1'b1;
        for (int index = 0; index < 6; index++)
            phy_send(300, GOOD, GAP_BYTES);
        wait_until_quiet(20000);
        for (int id = rx_next_id - 6; id < rx_next_id; id++)
            if (!rx_got[id])
                fail($sformatf("frame %0d lost after the clock returned", id));
        take_snapshot();
        expect_count(statistics.rx_frames, 6, "rx frames since the port reset");
        $display("%0t: %0d good frames, %0d closed with error", $realtime, rx_good, rx_error_frames);
    endtask

    task automatic test_rx_reset();
        int last_id;
        bring_up();
        rx_ready_percent = 70;
        $display("%0t: receive resets in mid-traffic", $realtime);
        for (int index = 0; index < 80; index++)
            phy_send(80 + ($urandom % 600), GOOD, GAP_BYTES);
        for (int round = 0; round < 8; round++) begin
            #(2000 + ($urandom % 3000));
            rx_reset_request = 1'b1;
            #(20 + ($urandom % 200));
            rx_reset_request = 1'b0;
        end
        last_id = rx_next_id;
        for (int index = 0; index < 10; index++)
            phy_send(200, GOOD, GAP_BYTES);
        wait_until_quiet(100000);
        $display("%0t: %0d good frames, %0d closed with error", $realtime, rx_good, rx_error_frames);
        for (int id = last_id; id < rx_next_id; id++)
            if (!rx_got[id])
                fail($sformatf("frame %0d lost after the resets", id));
        if (rx_error_frames == 0)
            fail("no frame was cut by a reset");
    endtask

    task automatic test_rx_reset_release();
        int last_id;
        bring_up();
        $display("%0t: frames arriving around the end of a receive reset", $realtime);
        for (int offset = 0; offset < 12; offset++) begin
            rx_reset_request = 1'b1;
            #300;
            @(posedge phy_clock);
            rx_reset_request <= 1'b0;
            phy_idle(offset);
            phy_send(100, GOOD, GAP_BYTES);
            last_id = rx_next_id;
            phy_send(120, GOOD, GAP_BYTES);
            phy_wait_empty();
            core_cycles(100);
            if (!rx_got[last_id])
                fail($sformatf("frame after the release at offset %0d lost", offset));
        end
        wait_until_quiet(10000);
        $display("%0t: %0d good frames, %0d closed with error", $realtime, rx_good, rx_error_frames);
    endtask

    task automatic test_core_reset();
        int rx_last;
        int tx_last;
        bring_up();
        rx_ready_percent = 80;
        $display("%0t: core resets with traffic both ways", $realtime);
        for (int index = 0; index < 60; index++) begin
            phy_send(80 + ($urandom % 700), GOOD, GAP_BYTES);
            tx_enqueue(76 + ($urandom % 700), 1'b0);
        end
        for (int round = 0; round < 4; round++) begin
            #(4000 + ($urandom % 4000));
            @(posedge clk_core);
            core_reset_request <= 1'b1;
            core_cycles(3 + ($urandom % 10));
            core_reset_request <= 1'b0;
        end
        rx_last = rx_next_id;
        tx_last = tx_queue_tail;
        for (int index = 0; index < 8; index++) begin
            phy_send(150, GOOD, GAP_BYTES);
            tx_enqueue(150, 1'b0);
        end
        wait_until_quiet(100000);
        $display("%0t: receive %0d good, %0d with error; transmit %0d good, %0d aborted, %0d lost",
                 $realtime, rx_good, rx_error_frames, tx_good, tx_aborted, tx_skipped);
        for (int id = rx_last; id < rx_next_id; id++)
            if (!rx_got[id])
                fail($sformatf("received frame %0d lost after the resets", id));
        for (int id = tx_last; id < tx_queue_tail; id++)
            if (!tx_got[id])
                fail($sformatf("transmit frame %0d lost after the resets", id));
        expect_count(tx_discards, 0, "tx discards after core resets");
    endtask

    task automatic test_tx_reset();
        int tx_last;
        bring_up();
        $display("%0t: transmit resets while frames are written and sent", $realtime);
        for (int index = 0; index < 80; index++)
            tx_enqueue(60 + ($urandom % 900), 1'b0);
        for (int round = 0; round < 5; round++) begin
            #(3000 + ($urandom % 5000));
            @(posedge clk_tx);
            tx_reset_request <= 1'b1;
            repeat (2 + ($urandom % 6)) @(posedge clk_tx);
            tx_reset_request <= 1'b0;
        end
        tx_last = tx_queue_tail;
        for (int index = 0; index < 8; index++)
            tx_enqueue(300, 1'b0);
        wait_until_quiet(100000);
        $display("%0t: %0d good, %0d aborted, %0d lost, %0d cut while written",
                 $realtime, tx_good, tx_aborted, tx_skipped, discards);
        for (int id = tx_last; id < tx_queue_tail; id++)
            if (!tx_got[id])
                fail($sformatf("transmit frame %0d lost after the resets", id));
        if (discards == 0)
            fail("no reset cut a frame while it was written");

        // Every frame handed in either left whole or was thrown away by a reset
        $display("%0t: %0d frames handed in, %0d discards counted", $realtime, tx_handed, tx_discards);
        expect_count(tx_discards, tx_handed - tx_good, "tx discards");
    endtask

    // Reset once the frame counts behind the discard count have wrapped
    task automatic test_tx_reset_wrap();
        int tx_last;
        bring_up();
        $display("%0t: a transmit reset after more than 1,024 frames", $realtime);
        for (int index = 0; index < 1100; index++)
            tx_enqueue(60 + ($urandom % 16), 1'b0);
        wait (tx_handed >= 1040);
        @(posedge clk_tx);
        tx_reset_request <= 1'b1;
        repeat (4) @(posedge clk_tx);
        tx_reset_request <= 1'b0;
        tx_last = tx_queue_tail;
        for (int index = 0; index < 4; index++)
            tx_enqueue(100, 1'b0);
        wait_until_quiet(200000);
        $display("%0t: %0d frames handed in, %0d good, %0d discards counted", $realtime, tx_handed, tx_good,
                 tx_discards);
        for (int id = tx_last; id < tx_queue_tail; id++)
            if (!tx_got[id])
                fail($sformatf("transmit frame %0d lost after the reset", id));
        if (tx_handed == tx_good)
            fail("the reset threw no frame away");
        expect_count(tx_discards, tx_handed - tx_good, "tx discards");
    endtask

    task automatic test_tx_padding();
        int lengths [0:10];
        longint bytes;
        lengths[0] = 1;
        lengths[1] = 2;
        lengths[2] = 7;
        lengths[3] = 8;
        lengths[4] = 9;
        lengths[5] = 59;
        lengths[6] = 60;
        lengths[7] = 61;
        lengths[8] = 64;
        lengths[9] = 76;
        lengths[10] = FRAME_MAX - 4;
        bring_up();
        $display("%0t: short frames, an error frame and an oversize frame", $realtime);
        bytes = 0;
        for (int index = 0; index < 11; index++) begin
            tx_enqueue(lengths[index], 1'b0);
            bytes += ((lengths[index] < PAD_TO) ? PAD_TO : lengths[index]) + 4;
        end
        tx_enqueue(200, 1'b1);
        tx_enqueue(100, 1'b0);
        tx_enqueue(1500, 1'b0);
        tx_enqueue(100, 1'b0);
        bytes += 2 * 104;
        wait_until_quiet(50000);
        $display("%0t: %0d good, %0d aborted, %0d lost", $realtime, tx_good, tx_aborted, tx_skipped);
        if (tx_good != 13 || tx_aborted != 2 || tx_skipped != 0)
            fail("expected 13 good frames and 2 aborted");
        take_snapshot();
        expect_count(statistics.tx_frames, 13, "tx frames");
        expect_count(statistics.tx_bytes, bytes, "tx bytes");
        expect_count(tx_discards, 0, "tx discards");
    endtask

    task automatic test_rx_trailer();
        int lengths [0:8];
        int flips;
        int expected;
        bring_up();
        for (int index = 0; index < 8; index++)
            lengths[index] = FRAME_MIN + index;
        lengths[8] = FRAME_MAX;
        $display("%0t: frames of %0d to %0d and %0d bytes, each byte from 6 to the trailer end flipped in turn",
                 $realtime, lengths[0], lengths[7], lengths[8]);
        flips = 0;
        expected = 0;
        for (int index = 0; index < 9; index++) begin
            phy_send(lengths[index], GOOD, GAP_BYTES);
            for (int flip = 6; flip < lengths[index] - 4; flip++) begin
                // Sample the middle of the longest frame to keep the run short
                if (index == 8 && flip > 50 && flip < lengths[index] - 20 && flip % 61 != 0)
                    continue;
                phy_send_flipped(lengths[index], GOOD, GAP_BYTES, flip);
                flips++;
                if (flip >= TRAILER_START)
                    expected++;
            end
        end
        wait_until_quiet(400000);
        $display("%0t: %0d frames, %0d with a flipped byte, %0d trailer errors flagged, %0d expected",
                 $realtime, rx_good, flips, rx_trailer_errors, expected);
        if (rx_good != flips + 9 || rx_error_frames != 0)
            fail($sformatf("received %0d good and %0d bad of %0d", rx_good, rx_error_frames, flips + 9));
        if (rx_trailer_errors != expected)
            fail("trailer errors do not match the flipped bytes inside the span");
    endtask

    task automatic test_tx_trailer();
        int count;
        bring_up();
        $display("%0t: frames of every length from 1 to 200 bytes and the last 16 below the limit", $realtime);
        count = 0;
        for (int length = 1; length <= 200; length++) begin
            tx_enqueue(length, 1'b0);
            count++;
        end
        for (int length = FRAME_MAX - 4 - 15; length <= FRAME_MAX - 4; length++) begin
            tx_enqueue(length, 1'b0);
            count++;
        end
        wait_until_quiet(200000);
        $display("%0t: %0d good, %0d aborted, %0d lost of %0d", $realtime, tx_good, tx_aborted, tx_skipped, count);
        if (tx_good != count || tx_aborted != 0 || tx_skipped != 0)
            fail("a frame was lost or sent with a wrong trailer");
    endtask

    task automatic check_reference_crc();
        logic [71:0] text;
        logic [31:0] fcs;
        text = "123456789";
        for (int index = 0; index < 9; index++)
            crc_input[index] = text[8*(8-index) +: 8];
        fcs = reference_fcs(9);
        if (fcs != 32'hCBF43926)
            fail($sformatf("reference CRC of the check string is %08x", fcs));
    endtask

    // Run the selected test
    initial begin
        for (int id = 0; id < IDS; id++) begin
            rx_got[id] = 1'b0;
            rx_sent_flip[id] = -1;
            tx_got[id] = 1'b0;
            rx_sent_kind[id] = 0;
        end
        if (!$value$plusargs("TEST=%s", test_name))
            test_name = "line_rate_fast";
        $timeformat(-9, 0, " ns", 0);
        $display("test %s", test_name);
        check_reference_crc();

        if (test_name == "line_rate_fast")
            test_line_rate(100.0, 100);
        else if (test_name == "line_rate_slow")
            test_line_rate(-100.0, 60);
        else if (test_name == "rx_errors")
            test_rx_errors();
        else if (test_name == "rx_overflow")
            test_rx_overflow();
        else if (test_name == "inband_status")
            test_inband_status();
        else if (test_name == "clock_stop")
            test_clock_stop();
        else if (test_name == "rx_reset")
            test_rx_reset();
        else if (test_name == "rx_reset_release")
            test_rx_reset_release();
        else if (test_name == "core_reset")
            test_core_reset();
        else if (test_name == "tx_reset")
            test_tx_reset();
        else if (test_name == "tx_reset_wrap")
            test_tx_reset_wrap();
        else if (test_name == "tx_padding")
            test_tx_padding();
        else if (test_name == "rx_trailer")
            test_rx_trailer();
        else if (test_name == "tx_trailer")
            test_tx_trailer();
        else
            fail("unknown test");

        if (errors == 0)
            $display("PASS %s", test_name);
        else
            $display("FAIL %s (%0d errors)", test_name, errors);
        $finish;
    end

    // Watchdog
    initial begin
        #20000000;
        fail("timeout");
        $display("FAIL %s (timeout)", test_name);
        $finish;
    end

endmodule
