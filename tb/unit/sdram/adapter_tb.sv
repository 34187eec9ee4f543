// Channel response adapter testbench

`timescale 1ns/1ps

module adapter_tb;

    import rnic_pkg::*;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #5 clk = !clk;

    logic           in_valid = 1'b0;
    logic           in_ready;
    chan_response_t in_header = '0;
    logic [63:0]    in_data = '0;
    logic           in_last = 1'b0;
    logic           header_valid;
    logic           header_ready = 1'b0;
    chan_response_t header;
    logic           data_valid;
    logic           data_ready = 1'b0;
    logic [63:0]    data;
    logic           data_error;

    chan_response_adapter dut (
        .clk, .rst,
        .in_valid, .in_ready, .in_header, .in_data, .in_last,
        .header_valid, .header_ready, .header,
        .data_valid, .data_ready, .data, .data_error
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

        // A lost tag comes as eight error beats, of which the requester sees the header only
        cut = kind == KIND_READ_CUT ? $urandom_range(7, 1) : 8;
        for (int beat = 0; beat < 8; beat++) begin
            beat_t          sent;
            chan_response_t beat_header;
            beat_header       = head;
            beat_header.error = head.error || beat >= cut;
            sent.header       = beat_header;
            sent.data         = {32'($urandom), 32'($urandom)};
            sent.last         = beat == 7;
            if (inject == "cut_flag" && beat >= cut)
                sent.header.error = 1'b0;
            to_send.push_back(sent);
            if (kind != KIND_READ_LOST)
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
    // Channel side: a beat stays offered until it is taken
    // ------------------------------------------------------------------

    logic half_rate_gap = 1'b0;
    int   accepted = 0;

    always @(posedge clk) begin
        if (rst) begin
            in_valid <= 1'b0;
        end else begin
            if (in_valid && in_ready) begin
                to_send.delete(0);
                accepted++;
            end
            if (!in_valid || in_ready) begin
                bit offer;
                offer = to_send.size() != 0 && chance(valid_percent);
                if (inject == "half_rate") begin
                    half_rate_gap <= !half_rate_gap;
                    offer = offer && !half_rate_gap;
                end
                in_valid <= offer;
                if (offer) begin
                    in_header <= to_send[0].header;
                    in_data   <= to_send[0].data;
                    in_last   <= to_send[0].last;
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Requester side: registered readies, checks of order and contents
    // ------------------------------------------------------------------

    logic           held_header_valid = 1'b0;
    logic           held_data_valid = 1'b0;
    chan_response_t held_header;
    logic [63:0]    held_data;
    logic           output_now;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        output_now = 1'b0;
        if (!rst) begin
            // Check the handshake rules
            if (header_valid && data_valid)
                fail("header and data offered together");

            // An offer stays until it is taken
            if (held_header_valid && !header_valid)
                fail("header withdrawn before it was taken");
            if (held_header_valid && header_valid && header != held_header)
                fail("header changed before it was taken");
            if (held_data_valid && !data_valid)
                fail("data beat withdrawn before it was taken");
            if (held_data_valid && data_valid && data != held_data)
                fail("data beat changed before it was taken");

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

            if (data_valid && data_ready) begin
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
        held_data_valid   <= !rst && data_valid && !data_ready;
        held_header       <= header;
        held_data         <= data;
        header_ready      <= chance(ready_percent);
        data_ready        <= chance(ready_percent);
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

    // Back-to-back responses to a ready requester must leave no gap, one beat a cycle
    task automatic test_rate();
        longint first_output;
        longint last_output;
        int     gaps;
        valid_percent = 100;
        ready_percent = 100;
        start();
        for (int index = 0; index < 400; index++)
            make_response(index % 3 == 0 ? KIND_WRITE : KIND_READ);
        first_output = -1;
        last_output  = -1;
        gaps         = 0;
        while (expected.size() != 0 && cycle < 100000) begin
            @(posedge clk);
            #1;
            if (header_valid || data_valid) begin
                if (first_output < 0)
                    first_output = cycle;
                else if (last_output + 1 != cycle)
                    gaps += int'(cycle - last_output - 1);
                last_output = cycle;
            end
        end
        wait_empty(1000);
        $display("adapter: %0d outputs in %0d cycles, %0d idle cycles between them", outputs_seen,
                 last_output - first_output + 1, gaps);
        if (gaps != 0)
            fail($sformatf("%0d idle cycles while the channel had beats and the requester was ready", gaps));
    endtask

    // A requester that takes nothing must stop the channel after two beats

    // A reset in mid-traffic refuses every transfer until it ends, and the first beat offered
    // after it gets through
    task automatic test_reset();
        valid_percent = 80;
        ready_percent = 70;
        start();
        for (int index = 0; index < 40; index++)
            make_response(random_kind());
        repeat (60) @(posedge clk);
        #1 rst = 1'b1;
        repeat (3) begin
            @(posedge clk);
            #1;
            if (in_ready || header_valid || data_valid)
                fail("transfer offered during reset");
        end
        to_send.delete();
        expected.delete();
        make_response(KIND_READ);
        make_response(KIND_WRITE);
        rst = 1'b0;
        if (in_ready)
            fail("channel side ready in the cycle that reset ends");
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
