// Channel response adapter testbench

`timescale 1ns/1ps

module adapter_tb;

    import rnic_pkg::*;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #5 clk = !clk;

    logic           drain = 1'b0;
    logic           in_valid = 1'b0;
    logic           in_take;
    chan_response_t in_header = '0;
    logic [63:0]    in_data = '0;
    logic           in_last = 1'b0;
    logic           header_valid;
    logic           header_ready = 1'b0;
    chan_response_t header;
    logic           data_valid;
    logic [63:0]    data;
    logic           data_error;

    chan_response_adapter dut (
        .clk, .rst, .drain,
        .in_valid, .in_take, .in_header, .in_data, .in_last,
        .header_valid, .header_ready, .header,
        .data_valid, .data, .data_error
    );

    // ------------------------------------------------------------------
    // Test state
    // ------------------------------------------------------------------

    typedef struct packed {
        chan_response_t header;
        logic [63:0]    data;
        logic           last;
    } beat_t;

    typedef struct packed {
        logic           is_data;
        chan_response_t header;
        logic [63:0]    data;
        logic           error;
    } expected_t;

    beat_t     to_send [$];
    expected_t expected [$];

    string test_name;
    string inject;
    int    failures = 0;
    int    valid_percent = 100;
    int    ready_percent = 100;
    int    responses_made = 0;
    int    outputs_seen = 0;
    longint cycle = 0;

    task automatic fail(input string message);
        failures++;
        if (failures <= 20)
            $display("ERROR [%0d] %s", cycle, message);
    endtask

    function automatic bit chance(input int percent);
        return $urandom_range(99, 0) < percent;
    endfunction

    // ------------------------------------------------------------------
    // Responses as the channel sends them
    // ------------------------------------------------------------------

    typedef enum int {
        KIND_WRITE,
        KIND_WRITE_ERROR,
        KIND_READ,
        KIND_READ_CUT,
        KIND_READ_LOST
    } kind_t;

    bit order_swapped = 1'b0;

    // Queue one response and what the requester must see of it
    task automatic make_response(input kind_t kind);
        chan_response_t head;
        int             cut;
        head.requester = 3'($urandom_range(5, 0));
        head.tag       = 8'($urandom);
        head.write     = kind == KIND_WRITE || kind == KIND_WRITE_ERROR;
        head.error     = kind == KIND_WRITE_ERROR || kind == KIND_READ_LOST;
        responses_made++;

        expected.push_back('{is_data: 1'b0, header: head, data: '0, error: head.error});

        if (head.write) begin
            to_send.push_back('{header: head, data: 64'($urandom), last: 1'b1});
            return;
        end

        // A lost tag comes as its header alone
        if (kind == KIND_READ_LOST) begin
            to_send.push_back('{header: head, data: 64'($urandom), last: 1'b1});
            return;
        end

        cut = kind == KIND_READ_CUT ? $urandom_range(7, 1) : 8;
        for (int beat = 0; beat < 8; beat++) begin
            beat_t          sent;
            chan_response_t beat_header;
            beat_header       = head;
            beat_header.error = beat >= cut;
            sent.header       = beat_header;
            sent.data         = {32'($urandom), 32'($urandom)};
            sent.last         = beat == 7;
            if (inject == "cut_flag" && beat >= cut)
                sent.header.error = 1'b0;
            to_send.push_back(sent);
            expected.push_back('{is_data: 1'b1, header: beat_header, data: {sent.data},
                                 error: beat_header.error});
        end

        // Swap two beats on the way in but not in the expectation
        if (inject == "order" && !order_swapped && kind == KIND_READ && responses_made > 6) begin
            logic [63:0] second;
            second = to_send[to_send.size() - 6].data;
            to_send[to_send.size() - 6].data = to_send[to_send.size() - 5].data;
            to_send[to_send.size() - 5].data = second;
            order_swapped = 1'b1;
        end
    endtask

    function automatic kind_t random_kind();
        int pick;
        pick = $urandom_range(99, 0);
        if (pick < 40)
            return KIND_WRITE;
        if (pick < 45)
            return KIND_WRITE_ERROR;
        if (pick < 85)
            return KIND_READ;
        if (pick < 95)
            return KIND_READ_CUT;
        return KIND_READ_LOST;
    endfunction

    // ------------------------------------------------------------------
    // Channel side, as the channel core drives it: a header waits for the take, registered
    // here, and each data beat is pulsed once and held for one more cycle
    // ------------------------------------------------------------------

    logic take_seen = 1'b0;
    bit   out_valid = 1'b0;
    bit   out_offer = 1'b0;
    bit   follows = 1'b0;
    bit   in_read = 1'b0;
    int   hold = 0;
    int   loads = 0;
    logic sent_data = 1'b0;

    always @(posedge clk) begin
        bit    taken;
        bit    free;
        beat_t beat;
        take_seen <= in_take;
        in_valid  <= 1'b0;
        sent_data <= 1'b0;

        taken = out_offer && take_seen;
        free  = !out_valid || drain || (out_offer ? taken && !follows : hold == 0);
        if (hold != 0)
            hold--;
        if (out_valid && free)
            out_valid = 1'b0;

        // Send a taken read header on as its first data beat
        if (taken && follows && !drain) begin
            out_offer = 1'b0;
            hold      = inject == "half_rate" ? 2 : 1;
            in_valid  <= 1'b1;
            sent_data <= 1'b1;
        end

        if (free && to_send.size() != 0 && chance(valid_percent)) begin
            beat = to_send.pop_front();
            loads++;
            in_header <= beat.header;
            in_data   <= beat.data;
            in_last   <= beat.last;
            in_valid  <= !drain;
            out_valid = 1'b1;
            if (!in_read) begin
                out_offer = 1'b1;
                follows   = !beat.header.write && !beat.header.error;
                in_read   = follows;
            end else begin
                out_offer = 1'b0;
                hold      = inject == "half_rate" ? 2 : 1;
                sent_data <= 1'b1;
                if (beat.last)
                    in_read = 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Requester side: registered header ready, every data beat taken, checks of order,
    // contents and timing
    // ------------------------------------------------------------------

    logic           held_header_valid = 1'b0;
    chan_response_t held_header;
    logic           header_due = 1'b0;
    logic           data_due = 1'b0;
    logic           take_due = 1'b0;
    logic           output_now;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        output_now = 1'b0;
        if (!rst) begin
            // Check the handshake rules
            if (header_valid && data_valid)
                fail("header and data offered together");
            if ((header_valid || data_valid) && drain && header_due == 1'b0 && data_due == 1'b0)
                fail("output during a drain");

            // A header stays until it is taken, and each hop adds exactly one cycle
            if (held_header_valid && !header_valid && !drain)
                fail("header withdrawn before it was taken");
            if (held_header_valid && header_valid && header != held_header)
                fail("header changed before it was taken");
            if (header_due && !header_valid)
                fail("header not shown in the cycle after the channel offered it");
            if (data_due && !data_valid)
                fail("data beat not shown in the cycle after the channel sent it");
            if (take_due != in_take)
                fail("take not sent in the cycle after the header was taken");

            // Check each output against the expected order
            if (header_valid && header_ready) begin
                output_now = 1'b1;
                if (expected.size() == 0 || expected[0].is_data)
                    fail($sformatf("unexpected header tag 0x%02x", header.tag));
                else if (header != expected[0].header)
                    fail($sformatf("header 0x%04x, expected 0x%04x", header, expected[0].header));
                if (expected.size() != 0)
                    expected.delete(0);
            end

            if (data_valid) begin
                output_now = 1'b1;
                if (expected.size() == 0 || !expected[0].is_data)
                    fail($sformatf("unexpected data beat 0x%016x", data));
                else if (data != expected[0].data || data_error != expected[0].error)
                    fail($sformatf("data 0x%016x error %0d, expected 0x%016x error %0d", data, data_error,
                                   expected[0].data, expected[0].error));
                if (expected.size() != 0)
                    expected.delete(0);
            end

            if (output_now)
                outputs_seen++;
        end

        held_header_valid <= !rst && header_valid && !header_ready;
        held_header       <= header;
        header_due        <= !rst && !drain && in_valid && !sent_data;
        data_due          <= !rst && !drain && in_valid && sent_data;
        take_due          <= !rst && header_valid && header_ready;
        header_ready      <= chance(ready_percent);
    end

    // ------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------

    task automatic start();
        rst = 1'b1;
        repeat (4) @(posedge clk);
        #1 rst = 1'b0;
    endtask

    task automatic wait_empty(input int limit);
        int waited = 0;
        while ((to_send.size() != 0 || expected.size() != 0) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (expected.size() != 0)
            fail($sformatf("%0d outputs still expected after %0d cycles", expected.size(), limit));
    endtask

    // Random mix with stalls on both sides
    task automatic test_random();
        valid_percent = 70;
        ready_percent = 60;
        start();
        for (int index = 0; index < 3000; index++)
            make_response(random_kind());
        wait_empty(200000);
        $display("adapter: %0d responses, %0d outputs taken", responses_made, outputs_seen);
    endtask

    // With a ready requester a write must take four cycles of the channel and a read twenty:
    // the take's two registered hops and the eight beats at two cycles each
    task automatic test_rate();
        int     writes;
        int     reads;
        longint first_load;
        longint cycles;
        longint bound;
        valid_percent = 100;
        ready_percent = 100;
        writes        = 0;
        reads         = 0;
        start();
        for (int index = 0; index < 400; index++) begin
            make_response(index % 3 == 0 ? KIND_WRITE : KIND_READ);
            if (index % 3 == 0)
                writes++;
            else
                reads++;
        end
        wait (loads != 0);
        first_load = cycle;
        while (to_send.size() != 0 && cycle < 100000)
            @(posedge clk);
        wait_empty(1000);
        cycles = cycle - first_load;
        bound  = 4 * writes + 20 * reads + 4;
        $display("adapter: %0d writes and %0d reads through the channel output in %0d cycles, bound %0d",
                 writes, reads, cycles, bound);
        if (cycles > bound)
            fail($sformatf("%0d cycles for the responses, more than %0d", cycles, bound));
    endtask

    // A drain discards every response and shows the requester none, and after the core reset
    // that follows the first response offered gets through
    task automatic test_reset();
        valid_percent = 80;
        ready_percent = 70;
        start();
        for (int index = 0; index < 40; index++)
            make_response(random_kind());
        repeat (60) @(posedge clk);
        #1 drain = 1'b1;
        @(posedge clk);
        #1;
        while (to_send.size() != 0 || out_valid) begin
            if (header_valid || data_valid)
                fail("output during a drain");
            @(posedge clk);
            #1;
        end
        expected.delete();
        rst = 1'b1;
        repeat (3) begin
            @(posedge clk);
            #1;
            if (in_take || header_valid || data_valid)
                fail("transfer offered during reset");
        end
        make_response(KIND_READ);
        make_response(KIND_WRITE);
        drain = 1'b0;
        rst   = 1'b0;
        wait_empty(1000);
        for (int index = 0; index < 200; index++)
            make_response(random_kind());
        wait_empty(20000);
    endtask

    initial begin
        int seed;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "random";
        if (!$value$plusargs("inject=%s", inject))
            inject = "";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        $display("adapter: test %s, seed %0d%s", test_name, seed,
                 inject == "" ? "" : {", injected fault ", inject});

        case (test_name)
            "random": test_random();
            "rate":   test_rate();
            "reset":  test_reset();
            default:  fail({"no test named ", test_name});
        endcase

        if (failures == 0) begin
            $display("result: pass");
        end else begin
            $display("result: fail (%0d errors)", failures);
        end
        $finish;
    end

    // Stop a hung run
    initial begin
        #5ms;
        $display("ERROR time limit");
        $display("result: fail (time limit)");
        $finish;
    end

endmodule
