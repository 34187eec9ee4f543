// SDRAM channel testbench

`timescale 1ns/1ps

module sdram_tb #(
    parameter bit ATOMICS = 1'b0
);

    import rnic_pkg::*;

    parameter int CHANNEL = 0;

    localparam int TAGS_PER_REQUESTER = 256;

    // ------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------

    logic clk_core  = 1'b0;
    logic clk_sdram = 1'b0;
    logic rst_core  = 1'b1;
    logic rst_sdram = 1'b1;
    logic rst_power = 1'b1;

    always #5.333 clk_core  = !clk_core;
    always #4.000 clk_sdram = !clk_sdram;

    // ------------------------------------------------------------------
    // Channel and SDRAM
    // ------------------------------------------------------------------

    logic [REQUESTERS-1:0]          request_valid;
    logic [REQUESTERS-1:0]          request_ready;
    chan_request_t [REQUESTERS-1:0] request;
    logic [REQUESTERS-1:0]          write_valid;
    logic [REQUESTERS-1:0]          write_ready;
    logic [REQUESTERS-1:0][63:0]    write_data;
    logic [REQUESTERS-1:0]          response_valid;
    logic [REQUESTERS-1:0]          response_ready;
    chan_response_t                 response;
    logic [63:0]                    response_data;
    logic                           response_last;
    logic                           drain = 1'b0;
    logic                           queue_empty;
    logic                           initialized;

    wire         sdram_clk;
    wire         sdram_cke;
    wire         sdram_ras_n;
    wire         sdram_cas_n;
    wire         sdram_we_n;
    wire  [1:0]  sdram_ba;
    wire  [12:0] sdram_a;
    wire  [3:0]  sdram_dqm;
    wire  [31:0] sdram_dq;

    sdram_channel #(.ATOMICS(ATOMICS)) dut (
        .clk_core, .rst_core, .clk_sdram, .rst_sdram, .rst_power,
        .request_valid, .request_ready, .request,
        .write_valid, .write_ready, .write_data,
        .response_valid, .response_ready, .response, .response_data, .response_last,
        .drain, .queue_empty, .initialized,
        .sdram_clk, .sdram_cke, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
        .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
    );

    // Requester ends of the hops: registered readies and one response adapter each
    logic [REQUESTERS-1:0]          request_ready_seen;
    logic [REQUESTERS-1:0]          write_ready_seen;
    logic [REQUESTERS-1:0]          header_valid;
    logic [REQUESTERS-1:0]          header_ready;
    chan_response_t [REQUESTERS-1:0] header;
    logic [REQUESTERS-1:0]          data_valid;
    logic [REQUESTERS-1:0][63:0]    data;
    logic [REQUESTERS-1:0]          data_error;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            request_ready_seen <= '0;
            write_ready_seen   <= '0;
        end else begin
            request_ready_seen <= request_ready;
            write_ready_seen   <= write_ready;
        end
    end

    for (genvar requester = 0; requester < REQUESTERS; requester++) begin : adapters
        chan_response_adapter adapter (
            .clk(clk_core), .rst(rst_core), .drain,
            .in_valid(response_valid[requester]), .in_take(response_ready[requester]),
            .in_header(response), .in_data(response_data), .in_last(response_last),
            .header_valid(header_valid[requester]), .header_ready(header_ready[requester]),
            .header(header[requester]), .data_valid(data_valid[requester]), .data(data[requester]),
            .data_error(data_error[requester])
        );
    end

    sdram_model #(.NAME("sdram0")) memory (
        .clk(sdram_clk), .cke(sdram_cke), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
        .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq)
    );

    // ------------------------------------------------------------------
    // Test state
    // ------------------------------------------------------------------

    string test_name;
    real   return_delay;
    int    failures = 0;

    task automatic fail(input string message);
        failures++;
        if (failures <= 20)
            $display("ERROR at %0.1f ns: %s", $realtime, message);
    endtask

    // Traffic shape, set by each test
    int  write_percent      = 50;
    int  outstanding_limit  = 4;
    int  valid_gap_percent  = 0;
    int  beat_gap_percent   = 0;
    int  ready_gap_percent  = 0;
    bit  [REQUESTERS-1:0] active = '0;
    bit  [REQUESTERS-1:0] ready_hold = '0;

    // Address pattern: random chunks, a small hot set, or runs of 1 KB transfers
    typedef enum int { PATTERN_RANDOM, PATTERN_HOT, PATTERN_ALIGNED, PATTERN_UNALIGNED } pattern_t;
    pattern_t pattern = PATTERN_RANDOM;
    int       hot_chunks = 4;

    // Expected SDRAM contents by local chunk, and bytes a failed write may have changed
    logic [511:0] shadow  [int];
    logic [63:0]  tainted [int];

    // Per requester and tag
    bit           tag_busy     [REQUESTERS][TAGS_PER_REQUESTER];
    bit           tag_write    [REQUESTERS][TAGS_PER_REQUESTER];
    int           tag_chunk    [REQUESTERS][TAGS_PER_REQUESTER];
    logic [511:0] tag_expected [REQUESTERS][TAGS_PER_REQUESTER];
    logic [63:0]  tag_mask     [REQUESTERS][TAGS_PER_REQUESTER];
    int           outstanding  [REQUESTERS];
    int           next_tag     [REQUESTERS];
    int           accepted     [REQUESTERS];
    int           answered     [REQUESTERS];
    int           errors_seen  [REQUESTERS];
    int           total_accepted = 0;
    int           total_answered = 0;

    // Locks as accepted by the channel, by requester, with -1 for none
    int           lock_of [REQUESTERS] = '{default: -1};
    int           lock_violations  = 0;
    int           reads_past_lock  = 0;
    int           accepted_during_lock = 0;
    int           lock_accepted_at [REQUESTERS];
    int           unlock_offered_at [REQUESTERS];
    int           grants_before_unlock = 0;
    int           unlocks_timed = 0;

    // Count at the channel the grants to others while requester 0's unlocking write is in view
    int channel_grants = 0;
    int most_channel_grants = 0;

    always @(posedge clk_core) begin
        if (dut.core_side.grant_state == 2'd3) begin
            if (dut.core_side.grant == 3'd0 && dut.core_side.pending.lock && dut.core_side.pending.write) begin
                if (channel_grants > most_channel_grants)
                    most_channel_grants = channel_grants;
                channel_grants = 0;
            end else if (dut.core_side.request_seen[0] && request[0].lock && request[0].write) begin
                channel_grants++;
            end
        end
    end

    function automatic int lock_holder(input int local_chunk);
        for (int requester = 0; requester < REQUESTERS; requester++)
            if (lock_of[requester] == local_chunk)
                return requester;
        return -1;
    endfunction

    function automatic bit any_lock();
        for (int requester = 0; requester < REQUESTERS; requester++)
            if (lock_of[requester] >= 0)
                return 1'b1;
        return 1'b0;
    endfunction

    function automatic int local_of(input logic [21:0] chunk);
        return int'(chunk[19:0]);
    endfunction

    // Full chunk address whose segment puts the local chunk on this channel
    function automatic logic [21:0] chunk_on_channel(input int local_chunk);
        logic [27:0] address;
        for (int segment = 0; segment < 3; segment++) begin
            address = {2'(segment), 20'(local_chunk), 6'd0};
            if (channel_of(address) == 2'(CHANNEL))
                return address[27:6];
        end
        return '0;
    endfunction

    function automatic logic [511:0] shadow_of(input int local_chunk);
        if (shadow.exists(local_chunk))
            return shadow[local_chunk];
        return '0;
    endfunction

    function automatic logic [511:0] random_line();
        logic [511:0] line;
        for (int word = 0; word < 16; word++)
            line[32*word +: 32] = $urandom;
        return line;
    endfunction

    // ------------------------------------------------------------------
    // Request generation
    // ------------------------------------------------------------------

    int  transfer_left [REQUESTERS];
    int  transfer_next [REQUESTERS];
    bit  transfer_write [REQUESTERS];

    // Chunks of this channel in a 1 KB transfer, as full chunk indices
    task automatic next_address(input int requester, output int local_chunk, inout bit write);
        case (pattern)
            PATTERN_HOT: begin
                local_chunk = int'($urandom_range(hot_chunks - 1)) * 97;
            end
            PATTERN_ALIGNED, PATTERN_UNALIGNED: begin
                logic [27:0] address;
                forever begin
                    if (transfer_left[requester] == 0) begin
                        transfer_next[requester]  = int'($urandom_range(3 * 1024 * 1024 / 16 - 1)) * 16
                                                 + ((pattern == PATTERN_UNALIGNED) ? 1 : 0);
                        transfer_left[requester]  = (pattern == PATTERN_UNALIGNED) ? 17 : 16;
                        transfer_write[requester] = int'($urandom_range(99)) < write_percent;
                    end
                    address = 28'(transfer_next[requester]) << 6;
                    transfer_next[requester]++;
                    transfer_left[requester]--;
                    if (channel_of(address) == 2'(CHANNEL)) begin
                        local_chunk = int'(address[25:6]);
                        write       = transfer_write[requester];
                        return;
                    end
                end
            end
            default: begin
                local_chunk = int'($urandom_range(1024 * 1024 - 1));
            end
        endcase
        write = int'($urandom_range(99)) < write_percent;
    endtask

    function automatic logic [63:0] random_mask();
        case ($urandom_range(3))
            0, 1:    return '1;
            2:       return {$urandom, $urandom};
            default: return {$urandom, $urandom} & {$urandom, $urandom};
        endcase
    endfunction

    // ------------------------------------------------------------------
    // Requester drivers
    // ------------------------------------------------------------------

    // Scripted requests for directed tests
    typedef struct packed {
        logic [21:0]  chunk;
        logic         write;
        logic         lock;
        logic [63:0]  mask;
        logic [511:0] data;
    } script_t;

    // Small rings rather than queues, which misbehave for this wide struct in Verilator 5.046
    localparam int SCRIPT_DEPTH = 8;
    script_t script      [REQUESTERS][SCRIPT_DEPTH];
    int      script_head [REQUESTERS];
    int      script_tail [REQUESTERS];

    function automatic bit script_empty(input int requester);
        return script_head[requester] == script_tail[requester];
    endfunction

    task automatic push_step(input int requester, input int local_chunk, input bit write, input bit lock,
                             input logic [63:0] mask, input logic [511:0] data);
        script_t step;
        step.chunk = chunk_on_channel(local_chunk);
        step.write = write;
        step.lock  = lock;
        step.mask  = mask;
        step.data  = data;
        script[requester][script_tail[requester] % SCRIPT_DEPTH] = step;
        script_tail[requester]++;
    endtask

    logic [511:0] line_out [REQUESTERS];
    int           beat_out [REQUESTERS];
    bit           sending  [REQUESTERS];

    task automatic accept_request(input int requester);
        chan_request_t head;
        int            local_chunk;
        int            tag;
        logic [511:0]  line;
        head        = request[requester];
        tag         = int'(head.tag);
        local_chunk = local_of(head.chunk);
        if (tag_busy[requester][tag])
            fail($sformatf("requester %0d reused tag %0d", requester, tag));
        tag_busy[requester][tag]  = 1'b1;
        tag_write[requester][tag] = head.write;
        tag_chunk[requester][tag] = local_chunk;
        tag_mask[requester][tag]  = head.byte_mask;
        line = shadow_of(local_chunk);
        if (head.write) begin
            for (int byte_index = 0; byte_index < 64; byte_index++)
                if (head.byte_mask[byte_index])
                    line[8*byte_index +: 8] = line_out[requester][8*byte_index +: 8];
            shadow[local_chunk] = line;
        end
        tag_expected[requester][tag] = line;
        accepted[requester]++;
        total_accepted++;

        // Writes and locked reads of others wait for a lock, and plain reads pass it in the field image
        if (any_lock())
            accepted_during_lock++;
        if (lock_holder(local_chunk) >= 0 && lock_holder(local_chunk) != requester) begin
            if (head.write || head.lock || !ATOMICS) begin
                lock_violations++;
                fail($sformatf("requester %0d %s of chunk %05x accepted while requester %0d holds its lock",
                               requester, head.write ? "write" : (head.lock ? "locked read" : "read"), local_chunk,
                               lock_holder(local_chunk)));
            end else begin
                reads_past_lock++;
            end
        end
        if (head.lock && !head.write) begin
            lock_of[requester] = local_chunk;
            lock_accepted_at[requester] = total_accepted;
        end
        if (head.lock && head.write && lock_of[requester] == local_chunk) begin
            lock_of[requester] = -1;
            if (total_accepted - 1 - unlock_offered_at[requester] > grants_before_unlock)
                grants_before_unlock = total_accepted - 1 - unlock_offered_at[requester];
            unlocks_timed++;
        end
    endtask

    for (genvar requester = 0; requester < REQUESTERS; requester++) begin : requesters
        always @(posedge clk_core) begin
            // Finish the head transfer
            if (request_valid[requester] && request_ready_seen[requester]) begin
                accept_request(requester);
                request_valid[requester] <= 1'b0;
                if (request[requester].write) begin
                    sending[requester]  = 1'b1;
                    beat_out[requester] = 0;
                end
            end

            // Write beats
            if (write_valid[requester] && write_ready_seen[requester]) begin
                beat_out[requester]++;
                if (beat_out[requester] == 8)
                    sending[requester] = 1'b0;
            end
            if (sending[requester] && int'($urandom_range(99)) >= beat_gap_percent) begin
                write_valid[requester] <= 1'b1;
                write_data[requester]  <= line_out[requester][64*beat_out[requester] +: 64];
            end else begin
                write_valid[requester] <= 1'b0;
            end

            // Start the next request once the previous one is done
            if ((!request_valid[requester] || request_ready_seen[requester]) && !sending[requester])
                start_request(requester);
        end
    end

    task automatic start_request(input int requester);
        chan_request_t head;
        script_t       step;
        int            local_chunk;
        bit            write;
        int            tag;
        if (script_empty(requester) && !active[requester])
            return;
        if (outstanding[requester] >= outstanding_limit)
            return;
        if (int'($urandom_range(99)) < valid_gap_percent)
            return;
        tag = next_tag[requester];
        if (tag_busy[requester][tag])
            return;
        head = '0;
        if (!script_empty(requester)) begin
            step = script[requester][script_head[requester] % SCRIPT_DEPTH];
            script_head[requester]++;
            if (step.lock && step.write)
                unlock_offered_at[requester] = total_accepted;
            head.chunk     = step.chunk;
            head.write     = step.write;
            head.lock      = step.lock;
            head.byte_mask = step.write ? step.mask : '1;
            line_out[requester] = step.data;
        end else begin
            next_address(requester, local_chunk, write);
            head.chunk     = chunk_on_channel(local_chunk);
            head.write     = write;
            head.byte_mask = write ? random_mask() : '1;
            line_out[requester] = random_line();
        end
        head.requester = 3'(requester);
        head.tag       = 8'(tag);
        next_tag[requester] = (tag + 1) % TAGS_PER_REQUESTER;
        outstanding[requester]++;
        request[requester]       <= head;
        request_valid[requester] <= 1'b1;
    endtask

    // ------------------------------------------------------------------
    // Response checking
    // ------------------------------------------------------------------

    logic [511:0] line_in   [REQUESTERS];
    int           beat_in   [REQUESTERS];
    int           read_tag  [REQUESTERS];
    bit           read_open [REQUESTERS];
    bit           read_cut  [REQUESTERS];

    // Headers wait for a random ready, data beats are taken as they come
    always @(posedge clk_core) begin
        for (int requester = 0; requester < REQUESTERS; requester++) begin
            if (header_valid[requester] && header_ready[requester])
                take_header(requester);
            if (data_valid[requester])
                take_data(requester);
            header_ready[requester] <= !ready_hold[requester] && int'($urandom_range(99)) >= ready_gap_percent;
        end
    end

    task automatic take_header(input int requester);
        chan_response_t head;
        int             tag;
        head = header[requester];
        tag  = int'(head.tag);
        if (int'(head.requester) != requester)
            fail($sformatf("response for requester %0d went to %0d", head.requester, requester));
        if (read_open[requester])
            fail($sformatf("header to requester %0d in the middle of a read", requester));
        if (!tag_busy[requester][tag]) begin
            fail($sformatf("response to requester %0d tag %0d that is not outstanding", requester, tag));
            return;
        end
        if (head.write != tag_write[requester][tag])
            fail($sformatf("response write flag wrong for requester %0d tag %0d", requester, tag));
        if (head.write || head.error) begin
            finish_response(requester, tag, head.error);
            return;
        end
        read_open[requester] = 1'b1;
        read_cut[requester]  = 1'b0;
        read_tag[requester]  = tag;
        beat_in[requester]   = 0;
    endtask

    task automatic take_data(input int requester);
        if (!read_open[requester]) begin
            fail($sformatf("data beat to requester %0d outside a read", requester));
            return;
        end
        line_in[requester][64*beat_in[requester] +: 64] = data[requester];
        if (data_error[requester])
            read_cut[requester] = 1'b1;
        beat_in[requester]++;
        if (beat_in[requester] == 8) begin
            read_open[requester] = 1'b0;
            finish_response(requester, read_tag[requester], read_cut[requester]);
        end
    endtask

    // A whole response has arrived
    task automatic finish_response(input int requester, input int tag, input bit error);
        tag_busy[requester][tag] = 1'b0;
        outstanding[requester]--;
        answered[requester]++;
        total_answered++;
        if (error) begin
            errors_seen[requester]++;
            if (tag_write[requester][tag]) begin
                int local_chunk = tag_chunk[requester][tag];
                tainted[local_chunk] = (tainted.exists(local_chunk) ? tainted[local_chunk] : '0)
                                     | tag_mask[requester][tag];
            end
        end else if (!tag_write[requester][tag]) begin
            int           local_chunk = tag_chunk[requester][tag];
            logic [63:0]  unsure = tainted.exists(local_chunk) ? tainted[local_chunk] : '0;
            for (int byte_index = 0; byte_index < 64; byte_index++)
                if (!unsure[byte_index]
                    && line_in[requester][8*byte_index +: 8] != tag_expected[requester][tag][8*byte_index +: 8]) begin
                    fail($sformatf("read of chunk %05x by requester %0d tag %0d: byte %0d is %02x, expected %02x",
                                   local_chunk, requester, tag, byte_index,
                                   line_in[requester][8*byte_index +: 8],
                                   tag_expected[requester][tag][8*byte_index +: 8]));
                    break;
                end
        end
    endtask

    // ------------------------------------------------------------------
    // Helpers for the tests
    // ------------------------------------------------------------------

    task automatic wait_core(input int cycles);
        repeat (cycles) @(posedge clk_core);
    endtask

    task automatic wait_sdram(input int cycles);
        repeat (cycles) @(posedge clk_sdram);
    endtask

    task automatic power_up();
        request_valid = '0;
        write_valid   = '0;
        for (int requester = 0; requester < REQUESTERS; requester++) begin
            outstanding[requester] = 0;
            next_tag[requester]    = 0;
            accepted[requester]    = 0;
            answered[requester]    = 0;
            errors_seen[requester] = 0;
            beat_in[requester]     = 0;
            read_open[requester]   = 1'b0;
            sending[requester]     = 1'b0;
            transfer_left[requester] = 0;
            script_head[requester]   = 0;
            script_tail[requester]   = 0;
            for (int tag = 0; tag < TAGS_PER_REQUESTER; tag++)
                tag_busy[requester][tag] = 1'b0;
        end
        wait_core(4);
        rst_power = 1'b0;
        rst_sdram = 1'b0;
        rst_core  = 1'b0;
        wait (initialized === 1'b1);
        $display("sdram: initialized at %0.1f us", $realtime / 1000.0);
    endtask

    // Stop new requests and wait for every answer
    task automatic settle(input int timeout_cycles);
        int waited = 0;
        active = '0;
        while ((total_accepted != total_answered || request_valid != '0 || sending_any())
               && waited < timeout_cycles) begin
            wait_core(1);
            waited++;
        end
        if (waited >= timeout_cycles)
            fail($sformatf("%0d requests still unanswered", total_accepted - total_answered));
    endtask

    function automatic bit sending_any();
        for (int requester = 0; requester < REQUESTERS; requester++)
            if (sending[requester])
                return 1'b1;
        return 1'b0;
    endfunction

    // Compare the model's contents with the expected chunks
    task automatic check_memory();
        int compared = 0;
        foreach (shadow[local_chunk]) begin
            logic [63:0] unsure = tainted.exists(local_chunk) ? tainted[local_chunk] : '0;
            for (int word = 0; word < 16; word++) begin
                logic [31:0] actual;
                actual = memory.read_word(26'(local_chunk * 64 + word * 4));
                for (int lane = 0; lane < 4; lane++)
                    if (!unsure[4*word + lane]
                        && actual[8*lane +: 8] != shadow[local_chunk][32*word + 8*lane +: 8]) begin
                        fail($sformatf("SDRAM chunk %05x word %0d lane %0d is %02x, expected %02x",
                                       local_chunk, word, lane, actual[8*lane +: 8],
                                       shadow[local_chunk][32*word + 8*lane +: 8]));
                    end
            end
            compared++;
        end
        $display("sdram: compared %0d chunks through the backdoor", compared);
    endtask

    // ------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------

    task automatic test_init();
        int refreshes;
        real started;
        power_up();
        wait_sdram(8);
        if (!memory.initialized)
            fail("the SDRAM model did not see a complete initialization");
        refreshes = memory.refresh_count;
        started   = $realtime;
        wait_sdram(125000);
        refreshes = memory.refresh_count - refreshes;
        $display("sdram: %0d refreshes in %0.1f us idle", refreshes, ($realtime - started) / 1000.0);
        if (refreshes < int'(($realtime - started) / 7812.5))
            fail("refresh falls behind 8,192 per 64 ms");
    endtask

    task automatic test_random();
        power_up();
        active = '1;
        ready_gap_percent = 10;
        wait_core(40000);
        settle(20000);
        check_memory();
    endtask

    task automatic test_order();
        power_up();
        pattern    = PATTERN_HOT;
        hot_chunks = 3;
        outstanding_limit = 3;
        active = '1;
        wait_core(30000);
        settle(20000);
        check_memory();
    endtask

    task automatic test_backpressure();
        power_up();
        active = '1;
        valid_gap_percent = 30;
        beat_gap_percent  = 40;
        ready_gap_percent = 70;
        wait_core(30000);
        ready_gap_percent = 0;
        settle(20000);
        check_memory();
    endtask

    // Take a lock for a requester and wait until the channel has accepted it
    task automatic take_lock(input int requester, input int local_chunk);
        push_step(requester, local_chunk, 1'b0, 1'b1, '1, '0);
        wait (lock_of[requester] == local_chunk);
    endtask

    task automatic test_lock();
        int chunk;
        int waiting_since;
        power_up();
        chunk = 12345;

        // Requester 0 takes the lock, 1 writes and 2 locks the same chunk, 4 reads it plainly
        take_lock(0, chunk);
        waiting_since = total_accepted;
        push_step(1, chunk, 1'b1, 1'b0, 64'h00ff_00ff_00ff_00ff, random_line());
        push_step(2, chunk, 1'b0, 1'b1, '1, '0);
        push_step(4, chunk, 1'b0, 1'b0, '1, '0);
        active[3] = 1'b1;
        wait_core(3000);
        if (accepted[1] != 0 || accepted[2] != 0)
            fail("a write or a locked read of the locked chunk was accepted during the lock");
        if (reads_past_lock != int'(ATOMICS))
            fail($sformatf("%0d plain reads passed the lock, %0d expected", reads_past_lock, int'(ATOMICS)));
        if (accepted[3] == 0)
            fail("other traffic stopped during the lock");
        $display("sdram: %0d requests of requester 3 and %0d plain read during the lock, requesters 1 and 2 held",
                 accepted[3], reads_past_lock);

        // The unlocking write lets the write and the second lock through, after it
        push_step(0, chunk, 1'b1, 1'b1, 64'h0000_0000_ffff_ff00, random_line());
        wait (lock_of[2] == chunk);
        push_step(2, chunk, 1'b1, 1'b1, 64'hffff_0000_ffff_0000, random_line());
        wait_core(2000);
        active = '0;
        settle(20000);
        if (any_lock())
            fail("a lock is still held after its unlocking write");
        if (accepted[1] != 1 || errors_seen[1] != 0)
            fail("the waiting write did not complete after the unlock");
        check_memory();
    endtask

    // The holder's unlocking write takes the channel's next grant while every other requester
    // competes. One grant may already be under way when the channel first sees it.
    task automatic test_lock_grant();
        power_up();
        active = 6'b111110;
        outstanding_limit = 6;
        for (int round = 0; round < 40; round++) begin
            int chunk;
            chunk = 50000 + 131 * round;
            take_lock(0, chunk);
            wait_core(20 + int'($urandom_range(300)));
            push_step(0, chunk, 1'b1, 1'b1, 64'hff << (8 * (round % 8)), random_line());
            wait (lock_of[0] == -1);
        end
        $display("sdram: %0d unlocking writes, at most %0d other grants at the channel before one (%0d counted here)",
                 unlocks_timed, most_channel_grants, grants_before_unlock);
        if (unlocks_timed != 40)
            fail($sformatf("%0d unlocking writes accepted, 40 expected", unlocks_timed));
        if (most_channel_grants > 1)
            fail($sformatf("an unlocking write waited for %0d other grants", most_channel_grants));
        active = '0;
        settle(20000);
        check_memory();
    endtask

    // A host write waits for a mover's lock, and a host read passes a lock with the old word
    task automatic test_lock_host();
        int chunk;
        int offered;
        logic [511:0] host_line;
        logic [511:0] mover_line;
        power_up();
        active[1] = 1'b1;
        active[4] = 1'b1;
        chunk = 3210;
        host_line = random_line();
        mover_line = random_line();

        // Write and read under a lock: the write waits, the read then follows it
        take_lock(0, chunk);
        push_step(REQUESTER_HOST, chunk, 1'b1, 1'b0, '1, host_line);
        push_step(REQUESTER_HOST, chunk, 1'b0, 1'b0, '1, '0);
        wait_core(1500);
        if (accepted[REQUESTER_HOST] != 0)
            fail("the host write was accepted while a mover held the lock");
        push_step(0, chunk, 1'b1, 1'b1, '0, '0);
        wait (accepted[REQUESTER_HOST] == 2);

        // A second lock, then a host read that must pass it and see the host's own line
        take_lock(2, chunk);
        offered = total_accepted;
        push_step(REQUESTER_HOST, chunk, 1'b0, 1'b0, '1, '0);
        wait_core(200);
        if (accepted[REQUESTER_HOST] != 3)
            fail("the host read waited for the lock");
        if (lock_of[2] != chunk)
            fail("the lock ended before the host read was accepted");
        push_step(2, chunk, 1'b1, 1'b1, 64'h0000_00ff_0000_0000, mover_line);
        wait (lock_of[2] == -1);

        // A read after the unlock sees the new byte
        push_step(REQUESTER_HOST, chunk, 1'b0, 1'b0, '1, '0);
        active = '0;
        settle(20000);
        if (answered[REQUESTER_HOST] != 4 || errors_seen[REQUESTER_HOST] != 0)
            fail($sformatf("host: %0d of 4 answered, %0d errors", answered[REQUESTER_HOST],
                           errors_seen[REQUESTER_HOST]));
        $display("sdram: host write held by a lock, host reads passed a lock %0d time(s)", reads_past_lock);
        check_memory();
    endtask

    // The drain before a core reset clears a lock whose unlocking write the reset will take away.
    // The channel's own core side stays up, as it does in the adapter.
    task automatic test_lock_drain();
        int chunk;
        power_up();
        chunk = 4321;
        take_lock(0, chunk);
        wait (answered[0] == 1);
        @(posedge clk_core);
        drain = 1'b1;
        wait (queue_empty === 1'b1);
        wait_core(8);
        @(posedge clk_core);
        drain = 1'b0;
        lock_of[0] = -1;
        push_step(1, chunk, 1'b1, 1'b0, '1, random_line());
        push_step(2, chunk, 1'b0, 1'b1, '1, '0);
        wait_core(400);
        if (answered[1] != 1 || errors_seen[1] != 0)
            fail("a write to a chunk locked before the drain still waits after it");
        if (lock_of[2] != chunk)
            fail("a locked read of the chunk still waits after the drain");
        push_step(2, chunk, 1'b1, 1'b1, 64'hff, random_line());
        wait (lock_of[2] == -1);
        settle(20000);
        $display("sdram: lock taken before a drain released by it");
        check_memory();
    endtask

    // Reset the channel for a few of its cycles
    task automatic pulse_channel_reset();
        @(posedge clk_sdram);
        rst_sdram = 1'b1;
        wait_sdram(8);
        rst_sdram = 1'b0;
        for (int requester = 0; requester < REQUESTERS; requester++)
            lock_of[requester] = -1;
    endtask

    // A channel reset clears every lock and fails the locked read or unlocking write in flight
    task automatic test_lock_reset();
        int chunk;
        logic [511:0] line;
        power_up();
        chunk = 2222;

        // Locked read outstanding, its header held at the requester
        ready_hold[0] = 1'b1;
        take_lock(0, chunk);
        pulse_channel_reset();
        ready_hold[0] = 1'b0;
        wait_core(300);
        if (errors_seen[0] != 1)
            fail("the locked read in flight at the reset was not answered with an error");
        push_step(1, chunk, 1'b1, 1'b0, '1, random_line());
        wait_core(300);
        if (answered[1] != 1 || errors_seen[1] != 0)
            fail("a write to the chunk did not pass after the reset cleared the lock");

        // Unlocking write in the queue at the reset
        take_lock(0, chunk);
        wait (answered[0] == 2);
        push_step(0, chunk, 1'b1, 1'b1, 64'hff, random_line());
        wait (accepted[0] == 3);
        pulse_channel_reset();
        wait_core(300);
        if (errors_seen[0] != 2)
            fail("the unlocking write in flight at the reset was not answered with an error");

        // Unlocking write offered after the reset, once another requester has written the chunk
        take_lock(0, chunk);
        wait (answered[0] == 4);
        pulse_channel_reset();
        wait_core(100);
        line = random_line();
        push_step(1, chunk, 1'b1, 1'b0, '1, line);
        wait (answered[1] == 2);
        push_step(0, chunk, 1'b1, 1'b1, '1, random_line());
        wait (answered[0] == 5);
        if (errors_seen[0] != 3)
            fail("an unlocking write whose lock the reset cleared was not answered with an error");
        for (int word = 0; word < 16; word++)
            if (memory.read_word(26'(chunk * 64 + word * 4)) != line[32*word +: 32]) begin
                fail($sformatf("word %0d of the chunk was overwritten by an unlocking write after the reset", word));
                break;
            end

        // A new lock works as before
        take_lock(0, chunk);
        push_step(0, chunk, 1'b1, 1'b1, 64'hff00, random_line());
        settle(20000);
        if (errors_seen[0] != 3 || any_lock())
            fail("the lock after the resets failed");
        $display("sdram: locked read, queued unlocking write and late unlocking write failed by resets");
    endtask

    // A host write held by a lock goes before the locked reads that queued behind it, so movers
    // that keep locking one chunk cannot pass it
    task automatic test_lock_fair();
        int chunk;
        bit passed;
        power_up();
        for (int round = 0; round < 8; round++) begin
            chunk = 6000 + round;
            take_lock(0, chunk);
            push_step(REQUESTER_HOST, chunk, 1'b1, 1'b0, '1, random_line());
            push_step(1, chunk, 1'b0, 1'b1, '1, '0);
            push_step(2, chunk, 1'b0, 1'b1, '1, '0);
            wait_core(600);
            if (accepted[REQUESTER_HOST] != round)
                fail("the host write was accepted while the lock was held");
            push_step(0, chunk, 1'b1, 1'b1, 64'hff, random_line());
            wait (accepted[REQUESTER_HOST] == round + 1);
            passed = lock_of[1] == chunk || lock_of[2] == chunk;
            if (passed)
                fail($sformatf("round %0d: a locked read queued behind the host write took the lock first", round));

            // Let the two locks run out one after the other
            wait (lock_of[1] == chunk || lock_of[2] == chunk);
            if (lock_of[1] == chunk) begin
                push_step(1, chunk, 1'b1, 1'b1, 64'hff00, random_line());
                wait (lock_of[2] == chunk);
                push_step(2, chunk, 1'b1, 1'b1, 64'hff0000, random_line());
            end else begin
                push_step(2, chunk, 1'b1, 1'b1, 64'hff0000, random_line());
                wait (lock_of[1] == chunk);
                push_step(1, chunk, 1'b1, 1'b1, 64'hff00, random_line());
            end
            wait (lock_of[1] == -1 && lock_of[2] == -1);
        end
        settle(20000);
        $display("sdram: a held host write went first after the unlock in 8 rounds");
        check_memory();
    endtask

    // A locked read taken while a channel reset's lost tags are still failed is failed too, and
    // must leave no lock behind. The read is offered at every core cycle across the reset's end.
    task automatic test_lock_doomed();
        int chunk;
        int answers;
        int errors;
        int doomed;
        power_up();
        for (int offset = 0; offset < 24; offset++) begin
            chunk = 7000 + offset;

            // Hold three reads' answers, so the reset's failures last past its end
            ready_hold[2] = 1'b1;
            for (int read = 0; read < 3; read++)
                push_step(2, 100 + 3 * offset + read, 1'b0, 1'b0, '1, '0);
            wait (accepted[2] == 3 * offset + 3);
            answers = answered[0];
            errors = errors_seen[0];
            fork
                pulse_channel_reset();
                begin
                    wait_core(offset);
                    push_step(0, chunk, 1'b0, 1'b1, '1, '0);
                end
            join
            wait_core(30);
            ready_hold[2] = 1'b0;
            wait (answered[0] == answers + 1);

            // Unlock a lock that was taken, then another requester must reach the chunk
            if (errors_seen[0] != errors) begin
                lock_of[0] = -1;
                doomed++;
            end else begin
                push_step(0, chunk, 1'b1, 1'b1, 64'hff, random_line());
                wait (lock_of[0] == -1);
            end
            answers = answered[1];
            push_step(1, chunk, 1'b1, 1'b0, '1, random_line());
            wait_core(400);
            if (answered[1] != answers + 1) begin
                if (errors_seen[0] != errors)
                    fail($sformatf("offset %0d: a write waits on the lock of a failed locked read", offset));
                else
                    fail($sformatf("offset %0d: a write waits on a lock after its unlocking write", offset));
                break;
            end
        end
        settle(20000);
        $display("sdram: locked reads across the end of a reset, %0d failed, none left a lock", doomed);
        if (doomed == 0)
            fail("no locked read was failed by the reset, so the case was not reached");
    endtask

    function automatic int all_errors();
        int sum = 0;
        for (int requester = 0; requester < REQUESTERS; requester++)
            sum += errors_seen[requester];
        return sum;
    endfunction

    task automatic test_reset();
        int errors_before;
        power_up();
        active = '1;
        beat_gap_percent = 20;
        for (int round = 0; round < 3; round++) begin
            wait_core(3000 + int'($urandom_range(2000)));
            errors_before = all_errors();
            $display("sdram: channel reset with %0d requests outstanding",
                     total_accepted - total_answered);
            @(posedge clk_sdram);
            rst_sdram = 1'b1;
            wait_sdram(3 + int'($urandom_range(20)));
            rst_sdram = 1'b0;
            wait_core(200);
            $display("sdram: %0d requests answered with an error", all_errors() - errors_before);
            if (all_errors() == errors_before)
                fail("no outstanding request was answered with an error");
        end

        // Requests after the last reset are served normally
        errors_before = all_errors();
        wait_core(20000);
        settle(40000);
        if (all_errors() != errors_before)
            fail("a request after the channel came back was answered with an error");
        check_memory();
    endtask

    // A read whose header waits at its requester through a whole channel reset must still end,
    // with the error flag on its remaining beats, and must not hold the channel afterwards
    task automatic test_reset_held();
        power_up();

        // Queue reads and hold the first header at requester 0
        ready_hold[0] = 1'b1;
        for (int step = 0; step < 3; step++)
            push_step(0, 4000 + 97 * step, 1'b0, 1'b0, '1, '0);
        wait (header_valid[0] === 1'b1);
        wait_core(4);

        // Reset the channel and bring it back while the beat waits
        $display("sdram: channel reset while requester 0 holds a read's header");
        @(posedge clk_sdram);
        rst_sdram = 1'b1;
        wait_sdram(8);
        rst_sdram = 1'b0;
        wait_core(200);
        if (header_valid[0] !== 1'b1)
            fail("the waiting header was withdrawn");

        // Take the beats, then use the channel again
        ready_hold[0] = 1'b0;
        settle(2000);
        $display("sdram: %0d of 3 reads answered with an error", errors_seen[0]);
        if (errors_seen[0] == 0)
            fail("no read was answered with an error");
        push_step(1, 5000, 1'b1, 1'b0, '1, random_line());
        push_step(1, 5000, 1'b0, 1'b0, '1, '0);
        wait_core(200);
        settle(2000);
        if (answered[1] != 2 || errors_seen[1] != 0)
            fail($sformatf("requests after the reset: %0d answered, %0d with an error",
                           answered[1], errors_seen[1]));
        check_memory();
    endtask

    // Resets that end while a grant is being decided, each followed by a quiet spell in which
    // every request must be answered, so no lost tag waits for the next reset to come back
    task automatic test_reset_rounds();
        int errors_before;
        power_up();
        write_percent = 100;
        errors_before = all_errors();
        for (int round = 0; round < 200; round++) begin
            active[0] = 1'b1;
            wait_core(20 + int'($urandom_range(200)));
            @(posedge clk_sdram);
            rst_sdram = 1'b1;
            wait_sdram(3 + int'($urandom_range(30)));
            rst_sdram = 1'b0;
            wait_core(int'($urandom_range(20)));
            settle(2000);
            if (round % 50 == 49)
                $display("sdram: %0d channel resets done", round + 1);
        end
        $display("sdram: 200 channel resets, %0d requests answered with an error", all_errors() - errors_before);
        check_memory();
    endtask

    // A drain may cut a write short, so its bytes are no longer known
    task automatic taint_outstanding_writes();
        for (int requester = 0; requester < REQUESTERS; requester++)
            for (int tag = 0; tag < TAGS_PER_REQUESTER; tag++)
                if (tag_busy[requester][tag] && tag_write[requester][tag]) begin
                    int local_chunk = tag_chunk[requester][tag];
                    tainted[local_chunk] = (tainted.exists(local_chunk) ? tainted[local_chunk] : '0)
                                         | tag_mask[requester][tag];
                end
    endtask

    // Reset the core side after a drain, with the requesters, which sit in the core domain
    task automatic reset_core_side();
        @(posedge clk_core);
        rst_core = 1'b1;
        active = '0;
        wait_core(16);
        for (int requester = 0; requester < REQUESTERS; requester++) begin
            outstanding[requester] = 0;
            request_valid[requester] = 1'b0;
            write_valid[requester] = 1'b0;
            sending[requester] = 1'b0;
            beat_in[requester] = 0;
            read_open[requester] = 1'b0;
            for (int tag = 0; tag < TAGS_PER_REQUESTER; tag++)
                tag_busy[requester][tag] = 1'b0;
        end
        total_answered = total_accepted;
        drain    = 1'b0;
        rst_core = 1'b0;
    endtask

    task automatic test_drain();
        power_up();
        active = '1;
        beat_gap_percent = 20;
        wait_core(5000);

        // Close the core side, wait for the tags, then reset the core alone
        @(posedge clk_core);
        drain = 1'b1;
        taint_outstanding_writes();
        wait (queue_empty === 1'b1);
        reset_core_side();

        // An access in the first cycle after the reset
        push_step(1, 777, 1'b0, 1'b0, '1, '0);
        wait_core(2000);
        if (answered[1] == 0)
            fail("the access after the core reset was not answered");
        active = '1;
        wait_core(5000);
        settle(20000);
        $display("sdram: core reset after a drain, traffic resumed");
    endtask

    // A chunk write that the channel has taken keeps all eight beats through the drain before a
    // core reset, because its requester is not in reset then and offers them all. The drain starts
    // at every cycle from the write's acceptance to past its last beat, with beats offered back to
    // back and then with gaps, and every chunk must hold all its old or all its new words.
    int drain_beats_reached [9];

    task automatic drain_round(input int round, input int delay, output int whole);
        int           chunk;
        int           taken;
        int           beats;
        int           new_words;
        int           old_words;
        int           first_old;
        logic [511:0] old_line;
        logic [511:0] new_line;
        logic [31:0]  word_value;
        chunk    = 9000 + 7 * round;
        old_line = random_line();
        new_line = ~old_line;
        for (int word = 0; word < 16; word++)
            memory.write_word(26'(chunk * 64 + word * 4), old_line[32*word +: 32], 4'hF);

        // Offer the write and raise the drain between two edges, a chosen number of cycles later
        taken = accepted[0];
        push_step(0, chunk, 1'b1, 1'b0, '1, new_line);
        wait (accepted[0] == taken + 1);
        repeat (delay) @(posedge clk_core);
        #1;
        beats = beat_out[0];
        drain_beats_reached[beats]++;
        drain = 1'b1;
        wait_core(4);
        wait (queue_empty === 1'b1);
        reset_core_side();

        // Check the chunk through the backdoor
        new_words = 0;
        old_words = 0;
        first_old = -1;
        for (int word = 0; word < 16; word++) begin
            word_value = memory.read_word(26'(chunk * 64 + word * 4));
            if (word_value == new_line[32*word +: 32])
                new_words++;
            else if (word_value == old_line[32*word +: 32]) begin
                old_words++;
                if (first_old < 0)
                    first_old = word;
            end
        end
        whole = (new_words == 16 || old_words == 16) ? 1 : 0;
        if (!whole)
            fail($sformatf("drain %0d cycles after a write was taken, %0d of its 8 beats offered: chunk %05x holds %0d new, %0d old and %0d other words, first old word %0d, so part of a write with every byte enabled was masked",
                           delay, beats, chunk, new_words, old_words, 16 - new_words - old_words, first_old));
    endtask

    task automatic test_drain_whole();
        int whole;
        int torn;
        power_up();
        torn = 0;
        foreach (drain_beats_reached[beats])
            drain_beats_reached[beats] = 0;

        // Beats back to back, then with gaps
        for (int round = 0; round < 48; round++) begin
            beat_gap_percent = (round < 16) ? 0 : 30;
            drain_round(round, round % 16 + ((round < 16) ? 0 : 4 * ((round - 16) / 16)), whole);
            if (!whole)
                torn++;
        end
        beat_gap_percent = 0;
        $display("sdram: 48 drains across a chunk write, %0d chunks torn, drains after 0 to 8 beats: %0d %0d %0d %0d %0d %0d %0d %0d %0d",
                 torn, drain_beats_reached[0], drain_beats_reached[1], drain_beats_reached[2],
                 drain_beats_reached[3], drain_beats_reached[4], drain_beats_reached[5],
                 drain_beats_reached[6], drain_beats_reached[7], drain_beats_reached[8]);
        foreach (drain_beats_reached[beats])
            if (drain_beats_reached[beats] == 0)
                fail($sformatf("no drain started with %0d beats offered, so that case was not reached", beats));

        // The channel still serves after the last reset
        push_step(1, 777, 1'b0, 1'b0, '1, '0);
        wait_core(2000);
        if (answered[1] == 0)
            fail("the access after the last core reset was not answered");
    endtask

    // Data-bus efficiency over a window
    task automatic measure(input string label, input pattern_t shape, input int percent, output real efficiency);
        int  words;
        int  edges;
        int  refreshes;
        pattern       = shape;
        write_percent = percent;
        active        = 4'b1111;
        outstanding_limit = 4;
        wait_sdram(4000);
        words     = memory.data_words;
        edges     = memory.edge_count;
        refreshes = memory.refresh_count;
        wait_sdram(150000);
        words     = memory.data_words - words;
        edges     = memory.edge_count - edges;
        refreshes = memory.refresh_count - refreshes;
        efficiency = 100.0 * words / edges;
        $display("sdram: efficiency %-34s %6.2f %% (%0d data cycles of %0d, %0d refreshes)",
                 label, efficiency, words, edges, refreshes);
        if (refreshes < edges / 977)
            fail("refresh falls behind during traffic");
        active = '0;
        settle(20000);
        for (int requester = 0; requester < REQUESTERS; requester++)
            transfer_left[requester] = 0;
    endtask

    task automatic test_efficiency();
        real random_mix;
        real aligned;
        real unaligned;
        power_up();
        measure("64-byte chunks, random, 50% reads", PATTERN_RANDOM, 50, random_mix);
        measure("1 KB transfers, same phase", PATTERN_ALIGNED, 50, aligned);
        measure("1 KB transfers, unaligned", PATTERN_UNALIGNED, 50, unaligned);
        if (random_mix < 80.0 || aligned < 80.0 || unaligned < 80.0)
            fail("data-bus efficiency below 80%");
        check_memory();
    endtask

    initial begin
        request_valid  = '0;
        write_valid    = '0;
        header_ready   = '0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "init";

        // Read data reaches the input registers this long after the model's clock edge
        if ($value$plusargs("return_delay=%f", return_delay))
            memory.return_delay = return_delay;
        $display("sdram: test %s, read data %0.2f ns after the SDRAM clock", test_name, memory.return_delay);
        case (test_name)
            "init":         test_init();
            "random":       test_random();
            "order":        test_order();
            "backpressure": test_backpressure();
            "lock":         test_lock();
            "lock_grant":   test_lock_grant();
            "lock_host":    test_lock_host();
            "lock_reset":   test_lock_reset();
            "lock_drain":   test_lock_drain();
            "lock_doomed":  test_lock_doomed();
            "lock_fair":    test_lock_fair();
            "reset":        test_reset();
            "reset_held":   test_reset_held();
            "reset_rounds": test_reset_rounds();
            "drain":        test_drain();
            "drain_whole":  test_drain_whole();
            "efficiency":   test_efficiency();
            default:        fail($sformatf("unknown test %s", test_name));
        endcase

        for (int requester = 0; requester < REQUESTERS; requester++)
            if (accepted[requester] != 0)
                $display("sdram: requester %0d: %0d requests, %0d answers, %0d errors",
                         requester, accepted[requester], answered[requester], errors_seen[requester]);
        if (memory.error_count != 0)
            fail($sformatf("the SDRAM model reported %0d timing errors", memory.error_count));
        if (failures == 0)
            $display("PASS %s", test_name);
        else
            $display("FAIL %s (%0d errors)", test_name, failures);
        $finish;
    end

endmodule
