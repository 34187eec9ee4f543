// Host port testbench

`timescale 1ns/1ps

module host_port_tb;
    import rnic_pkg::*;
    import host_pkg::*;

    localparam logic [27:0] BASE = 28'hC00_0000;

    // Clocks, with the host clock drifting against the core clock
    logic host_clk = 1'b0;
    logic clk_core = 1'b0;
    real  host_half = 7.576;
    real  drift = 0.004;
    real  drift_step = 0.00002;

    always #5.3333 clk_core = ~clk_core;

    initial forever begin
        #(host_half * (1.0 + drift));
        host_clk = ~host_clk;
        drift = drift + drift_step;
        if (drift > 0.005 || drift < -0.005)
            drift_step = -drift_step;
    end

    // Resets, as the clock and reset block makes them
    logic global_reset = 1'b1;
    logic host_rst_n = 1'b0;
    logic core_reset_hold = 1'b0;
    logic host_rst;
    logic rst_core;

    reset_sync host_sync (.clk(host_clk), .rst_in(global_reset || !host_rst_n), .rst_out(host_rst));
    reset_sync core_sync (.clk(clk_core), .rst_in(global_reset || core_reset_hold), .rst_out(rst_core));

    // Device under test and its surroundings
    wire  [31:0] host_d;
    logic [31:0] host_d_out;
    logic [31:0] host_d_tristate;
    logic [27:2] host_a;
    logic [3:0]  host_be_n;
    logic        host_cs_n;
    logic        host_we_n;
    logic        host_rdy_n;
    logic        host_irq_n;

    for (genvar lane = 0; lane < 32; lane++) begin : g_pad
        assign host_d[lane] = host_d_tristate[lane] ? 1'bz : host_d_out[lane];
    end

    // Bus registers in the port, or in front of it as the top level's I/O primitives
`ifdef EXTERNAL_IO_REGISTERS
    localparam bit IO_REGISTERS = 1'b0;
`else
    localparam bit IO_REGISTERS = 1'b1;
`endif

    logic [31:0] bus_d_in;
    logic [31:0] bus_d_out;
    logic [31:0] bus_d_tristate;
    logic [27:2] bus_a;
    logic [3:0]  bus_be_n;
    logic        bus_cs_n;
    logic        bus_we_n;
    logic        bus_rdy_n;
    logic        bus_irq_n;

    if (IO_REGISTERS) begin : g_direct
        assign bus_d_in        = host_d;
        assign bus_a           = host_a;
        assign bus_be_n        = host_be_n;
        assign bus_cs_n        = host_cs_n;
        assign bus_we_n        = host_we_n;
        assign host_d_out      = bus_d_out;
        assign host_d_tristate = bus_d_tristate;
        assign host_rdy_n      = bus_rdy_n;
        assign host_irq_n      = bus_irq_n;
    end else begin : g_cells
        always_ff @(posedge host_clk or posedge host_rst) begin
            if (host_rst) begin
                bus_d_in        <= '0;
                host_d_out      <= '0;
                host_d_tristate <= '1;
                host_rdy_n      <= 1'b1;
                host_irq_n      <= 1'b1;
            end else begin
                bus_d_in        <= host_d;
                host_d_out      <= bus_d_out;
                host_d_tristate <= bus_d_tristate;
                host_rdy_n      <= bus_rdy_n;
                host_irq_n      <= bus_irq_n;
            end
        end

        always_ff @(posedge host_clk) begin
            bus_a    <= host_a;
            bus_be_n <= host_be_n;
            bus_cs_n <= host_cs_n;
            bus_we_n <= host_we_n;
        end
    end

    logic       core_reset_request;
    logic [3:0] port_reset_request;
    logic [2:0] channel_reset_request;
    logic       tx_reset_request;
    logic       phy_reset;
    logic       core_ready = 1'b0;
    logic [3:0] port_link_up = 4'b0000;
    logic [3:0] port_open = 4'b0000;
    logic       tx_ready = 1'b0;
    logic       phy_mdc;
    logic       phy_mdio_out;
    logic       phy_mdio_tristate;
    logic       phy_mdio_in;

    logic [27:6]      region_table_base;
    logic [15:0]      udp_port;
    logic [3:0][47:0] port_mac;
    logic [3:0][31:0] port_ipv4;
    logic             statistics_request;
    logic             statistics_busy = 1'b0;
    logic [5:0]       statistics_index;
    logic [31:0]      statistics_value;

    logic [2:0]            channel_ready = 3'b111;
    logic [2:0]            channel_request_valid;
    logic [2:0]            channel_request_ready;
    chan_request_t [2:0]   channel_request;
    logic [2:0]            channel_write_data_valid;
    logic [2:0]            channel_write_data_ready;
    logic [2:0][63:0]      channel_write_data;
    logic [2:0]            channel_response_valid;
    logic [2:0]            channel_response_ready;
    chan_response_t [2:0]  channel_response;
    logic [2:0]            channel_read_data_valid;
    logic [2:0]            channel_read_data_ready;
    logic [2:0][63:0]      channel_read_data;
    logic [2:0]            channel_read_data_error;

    logic [3:0]  qp_write_valid;
    logic [3:0]  qp_write_ready;
    logic [7:0]  qp_index;
    qp_config_t  qp_write_config;
    logic [3:0]  qp_read_valid;
    logic [3:0]  qp_read_ready;
    logic        qp_read_done = 1'b0;
    qp_config_t  qp_read_config = '0;
    logic [23:0] qp_read_acknowledged_psn = '0;
    logic [2:0]  qp_read_outstanding = '0;

    logic        invalidate_valid;
    logic        invalidate_ready;
    logic [11:0] invalidate_region;
    logic [15:0] invalidate_first_page;
    logic [16:0] invalidate_page_count;
    logic        invalidate_done = 1'b0;

    logic [3:0]        notify_valid;
    logic [3:0]        notify_ready;
    completion_t [3:0] notify;
    logic              notify_space;

    logic [7:0]   event_valid;
    logic [7:0]   event_ready;
    event_t [7:0] events;

    host_port #(.IO_REGISTERS(IO_REGISTERS)) dut (
        .*,
        .host_d_in(bus_d_in),
        .host_d_out(bus_d_out),
        .host_d_tristate(bus_d_tristate),
        .host_a(bus_a),
        .host_be_n(bus_be_n),
        .host_cs_n(bus_cs_n),
        .host_we_n(bus_we_n),
        .host_rdy_n(bus_rdy_n),
        .host_irq_n(bus_irq_n)
    );

    host_bus_model host (
        .host_clk(host_clk),
        .host_d(host_d),
        .host_a(host_a),
        .host_be_n(host_be_n),
        .host_cs_n(host_cs_n),
        .host_we_n(host_we_n),
        .host_rdy_n(host_rdy_n),
        .host_irq_n(host_irq_n)
    );

    for (genvar channel = 0; channel < 3; channel++) begin : g_channel
        host_channel_model #(.CHANNEL(channel)) model (
            .clk(clk_core),
            .rst(rst_core),
            .request_valid(channel_request_valid[channel]),
            .request_ready(channel_request_ready[channel]),
            .request(channel_request[channel]),
            .write_data_valid(channel_write_data_valid[channel]),
            .write_data_ready(channel_write_data_ready[channel]),
            .write_data(channel_write_data[channel]),
            .response_valid(channel_response_valid[channel]),
            .response_ready(channel_response_ready[channel]),
            .response(channel_response[channel]),
            .read_data_valid(channel_read_data_valid[channel]),
            .read_data_ready(channel_read_data_ready[channel]),
            .read_data(channel_read_data[channel]),
            .read_data_error(channel_read_data_error[channel])
        );
    end

    // Checks
    int errors = 0;
    int test_errors;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            test_errors++;
            if (test_errors <= 10)
                $display("%t   error: %s", $realtime, message);
        end
    endtask

    string prefix = "";

    task automatic begin_test(input string name);
        test_errors = 0;
        $display("%t running %s%s", $realtime, prefix, name);
    endtask

    task automatic end_test(input string name);
        if (test_errors == 0 && host.hung == 0 && host.protocol_errors == 0)
            $display("PASS %s%s", prefix, name);
        else
            $display("FAIL %s%s (%0d errors, %0d hung cycles, %0d protocol errors)",
                     prefix, name, test_errors, host.hung, host.protocol_errors);
        host.hung = 0;
        host.protocol_errors = 0;
    endtask

    task automatic expect_register(input logic [11:0] offset, input logic [31:0] expected, input string name);
        logic [31:0] value;
        host.register_read(offset, value);
        check(value === expected, $sformatf("%s at %h read %h, expected %h", name, offset, value, expected));
    endtask

    // Reset controller: a CORE_RESET request holds the core in reset, then sweeps
    int core_resets = 0;
    int port_reset_pulses = 0;
    int channel_reset_pulses = 0;
    int tx_reset_pulses = 0;
    int sweep_cycles = 400;

    always @(posedge host_clk) begin
        if (port_reset_request != '0)
            port_reset_pulses++;
        if (channel_reset_request != '0)
            channel_reset_pulses++;
        if (tx_reset_request)
            tx_reset_pulses++;
    end

    always @(posedge host_clk) begin
        if (core_reset_request) begin
            core_resets++;
            fork
                begin
                    core_ready = 1'b0;
                    repeat (3) @(posedge clk_core);
                    core_reset_hold = 1'b1;
                    repeat (60) @(posedge clk_core);
                    core_reset_hold = 1'b0;
                    repeat (sweep_cycles) @(posedge clk_core);
                    core_ready = 1'b1;
                end
            join_none
        end
    end

    // Transport models: accept context writes and answer context reads
    int          qp_writes = 0;
    logic [9:0]  last_qp_written;
    qp_config_t  last_qp_config;
    int          qp_reads = 0;
    int          writes_open_at_command = 0;

    always @(posedge clk_core) begin
        qp_write_ready <= rst_core ? 4'b0000 : 4'($urandom);
        qp_read_ready  <= rst_core ? 4'b0000 : 4'($urandom);
        if (!rst_core && (qp_write_valid & qp_write_ready) != '0) begin
            qp_writes++;
            for (int port = 0; port < 4; port++)
                if (qp_write_valid[port] && qp_write_ready[port])
                    last_qp_written <= {2'(port), qp_index};
            last_qp_config <= qp_write_config;
        end
    end

    // Every command that reaches a port must find the earlier host writes acknowledged
    always @(posedge clk_core) begin
        if (!rst_core && ((qp_write_valid != '0) || invalidate_valid))
            writes_open_at_command = writes_open_at_command + int'(g_channel[0].model.outstanding_writes()
                                     + g_channel[1].model.outstanding_writes()
                                     + g_channel[2].model.outstanding_writes());
    end

    logic [9:0] qp_read_index;

    always @(posedge clk_core) begin
        if (!rst_core && (qp_read_valid & qp_read_ready) != '0) begin
            qp_reads++;
            for (int port = 0; port < 4; port++)
                if (qp_read_valid[port] && qp_read_ready[port])
                    qp_read_index = {2'(port), qp_index};
            fork
                begin
                    repeat ($urandom_range(30, 3)) @(posedge clk_core);
                    qp_read_config.state           = 2'd1;
                    qp_read_config.read_credit     = 3'd3;
                    qp_read_config.pd              = 8'h5C;
                    qp_read_config.expected_psn    = {14'h2AB, qp_read_index};
                    qp_read_config.remote_qpn      = 24'h00_0123 + 24'(qp_read_index);
                    qp_read_config.remote_ip       = 32'h0A00_0000 | 32'(qp_read_index);
                    qp_read_config.remote_mac      = 48'h0200_DEAD_0000 | 48'(qp_read_index);
                    qp_read_config.remote_udp_port = 16'd4792;
                    qp_read_acknowledged_psn       = 24'hABC000 | 24'(qp_read_index);
                    qp_read_outstanding            = 3'd2;
                    qp_read_done = 1'b1;
                    @(posedge clk_core);
                    qp_read_done = 1'b0;
                end
            join_none
        end
    end

    // Directory model: takes an invalidation and completes it later
    int          invalidations = 0;
    int          invalidate_delay = 200;
    logic [11:0] last_region;
    logic [15:0] last_first_page;
    logic [16:0] last_page_count;
    bit          invalidation_busy = 1'b0;
    int          overlapping_invalidations = 0;

    always @(posedge clk_core) begin
        invalidate_ready <= !rst_core && ($urandom_range(3) != 0);
        if (!rst_core && invalidate_valid && invalidate_ready) begin
            invalidations++;
            if (invalidation_busy)
                overlapping_invalidations++;
            invalidation_busy = 1'b1;
            last_region     <= invalidate_region;
            last_first_page <= invalidate_first_page;
            last_page_count <= invalidate_page_count;
            fork
                begin
                    repeat (invalidate_delay) @(posedge clk_core);
                    invalidation_busy = 1'b0;
                    invalidate_done = 1'b1;
                    @(posedge clk_core);
                    invalidate_done = 1'b0;
                end
            join_none
        end
    end

    // Completion and event sources, each a queue presented with valid and ready
    completion_t notify_queue [4][$];
    event_t      event_queue [8][$];

    always @(posedge clk_core) begin
        for (int port = 0; port < 4; port++) begin
            if (notify_valid[port] && notify_ready[port])
                void'(notify_queue[port].pop_front());
        end
        for (int source = 0; source < 8; source++) begin
            if (event_valid[source] && event_ready[source])
                void'(event_queue[source].pop_front());
        end
        for (int port = 0; port < 4; port++) begin
            notify_valid[port] <= !rst_core && notify_queue[port].size() != 0;
            notify[port]       <= (notify_queue[port].size() != 0) ? notify_queue[port][0] : '0;
        end
        for (int source = 0; source < 8; source++) begin
            event_valid[source] <= !rst_core && event_queue[source].size() != 0;
            events[source]      <= (event_queue[source].size() != 0) ? event_queue[source][0] : '0;
        end
    end

    // Statistics sources as the top level shows them. Every counter carries its port, its number and
    // the core cycle of its value. Counters 0 to 3, 9 and 10 cross from the MAC clocks and change only
    // when the crossing ends, busy_cycles after the request. A negative busy_cycles never ends it.
    int          snapshots = 0;
    int          core_cycle = 0;
    int          busy_cycles = 6;
    int          busy_left = 0;
    logic [25:0] crossed_cycle = '0;

    function automatic bit crossing_counter(input logic [3:0] counter);
        return counter <= 4'd3 || counter == 4'd9 || counter == 4'd10;
    endfunction

    // Select the counter a cycle after the index, as the top level does
    always @(posedge clk_core) begin
        statistics_value <= {statistics_index, crossing_counter(statistics_index[3:0]) ? crossed_cycle
                                                                                        : 26'(core_cycle)};
        if (statistics_request) begin
            snapshots++;
            statistics_busy <= 1'b1;
            busy_left = busy_cycles;
        end else if (statistics_busy && busy_left > 0) begin
            busy_left--;
            if (busy_left == 0) begin
                statistics_busy <= 1'b0;
                crossed_cycle   <= 26'(core_cycle);
            end
        end
        core_cycle++;
    end

    // PHY management model: records the frame and answers a read with a fixed word
    logic [63:0] mdio_frame;
    int          mdio_bits = 0;
    logic        phy_read = 1'b0;
    logic        phy_drive = 1'b0;
    logic        phy_bit = 1'b1;
    logic [15:0] phy_answer = 16'h1234;
    realtime     mdc_last_rise = 0;
    realtime     mdc_period = 0;
    int          mdio_contention = 0;

    assign phy_mdio_in = !phy_mdio_tristate ? phy_mdio_out : (phy_drive ? phy_bit : 1'b1);

    always @(posedge phy_mdc) begin
        mdc_period    = $realtime - mdc_last_rise;
        mdc_last_rise = $realtime;
        mdio_frame    = {mdio_frame[62:0], phy_mdio_in};
        mdio_bits++;
        if (mdio_bits == 36)
            phy_read = (mdio_frame[1:0] == 2'b10);
        // Drive the second turnaround bit and the data after a clock-to-output delay
        fork
            begin
                #20;
                phy_drive = phy_read && mdio_bits >= 47 && mdio_bits <= 63;
                phy_bit   = (mdio_bits == 47) ? 1'b0 : phy_answer[(63 - mdio_bits) & 15];
            end
        join_none
    end

    always @(negedge phy_mdc)
        if (phy_drive && !phy_mdio_tristate)
            mdio_contention++;

    // Reset everything and bring the core up
    task automatic reset_all();
        host_rst_n   = 1'b0;
        global_reset = 1'b1;
        core_ready   = 1'b0;
        for (int port = 0; port < 4; port++)
            notify_queue[port].delete();
        for (int source = 0; source < 8; source++)
            event_queue[source].delete();
        repeat (10) @(posedge clk_core);
        global_reset = 1'b0;
        repeat (5) @(posedge host_clk);
        host_rst_n = 1'b1;
        repeat (20) @(posedge clk_core);
        core_ready = 1'b1;
        host.idle(10);
    endtask

    task automatic set_channels(input int latency_min, input int latency_max, input int ready_percent);
        g_channel[0].model.latency_min = latency_min;
        g_channel[1].model.latency_min = latency_min;
        g_channel[2].model.latency_min = latency_min;
        g_channel[0].model.latency_max = latency_max;
        g_channel[1].model.latency_max = latency_max;
        g_channel[2].model.latency_max = latency_max;
        g_channel[0].model.ready_percent = ready_percent;
        g_channel[1].model.ready_percent = ready_percent;
        g_channel[2].model.ready_percent = ready_percent;
    endtask

    task automatic hold_channels(input bit writes, input bit reads);
        g_channel[0].model.hold_writes = writes;
        g_channel[1].model.hold_writes = writes;
        g_channel[2].model.hold_writes = writes;
        g_channel[0].model.hold_reads = reads;
        g_channel[1].model.hold_reads = reads;
        g_channel[2].model.hold_reads = reads;
    endtask

    // Reset one channel as the fabric shows it, with readiness changed away from the core clock edge
    task automatic set_channel_down(input int channel, input bit down);
        @(negedge clk_core);
        channel_ready[channel] = !down;
        case (channel)
            0:       g_channel[0].model.down = down;
            1:       g_channel[1].model.down = down;
            default: g_channel[2].model.down = down;
        endcase
    endtask

    task automatic set_channel_service(input int channel, input int ready_percent, input bit hold_reads,
                                       input bit hold_writes);
        case (channel)
            0: begin
                g_channel[0].model.ready_percent = ready_percent;
                g_channel[0].model.hold_reads    = hold_reads;
                g_channel[0].model.hold_writes   = hold_writes;
            end
            1: begin
                g_channel[1].model.ready_percent = ready_percent;
                g_channel[1].model.hold_reads    = hold_reads;
                g_channel[1].model.hold_writes   = hold_writes;
            end
            default: begin
                g_channel[2].model.ready_percent = ready_percent;
                g_channel[2].model.hold_reads    = hold_reads;
                g_channel[2].model.hold_writes   = hold_writes;
            end
        endcase
    endtask

    task automatic set_channel_cut(input int channel, input int reads, input int beat);
        case (channel)
            0: begin
                g_channel[0].model.cut_reads = reads;
                g_channel[0].model.cut_beat  = beat;
            end
            1: begin
                g_channel[1].model.cut_reads = reads;
                g_channel[1].model.cut_beat  = beat;
            end
            default: begin
                g_channel[2].model.cut_reads = reads;
                g_channel[2].model.cut_beat  = beat;
            end
        endcase
    endtask

    function automatic int channel_taken(input int channel);
        case (channel)
            0:       return int'(g_channel[0].model.reads_accepted + g_channel[0].model.writes_accepted);
            1:       return int'(g_channel[1].model.reads_accepted + g_channel[1].model.writes_accepted);
            default: return int'(g_channel[2].model.reads_accepted + g_channel[2].model.writes_accepted);
        endcase
    endfunction

    function automatic int channel_errors(input int channel);
        case (channel)
            0:       return int'(g_channel[0].model.errors_returned);
            1:       return int'(g_channel[1].model.errors_returned);
            default: return int'(g_channel[2].model.errors_returned);
        endcase
    endfunction

    function automatic int channel_withdrawn();
        return int'(g_channel[0].model.withdrawn + g_channel[1].model.withdrawn + g_channel[2].model.withdrawn);
    endfunction

    function automatic int channel_beats_owed();
        return int'(g_channel[0].model.beats_owed + g_channel[1].model.beats_owed + g_channel[2].model.beats_owed);
    endfunction

    function automatic int channel_writes();
        return int'(g_channel[0].model.writes_accepted + g_channel[1].model.writes_accepted
                    + g_channel[2].model.writes_accepted);
    endfunction

    function automatic logic [31:0] sdram_peek(input logic [27:0] address);
        case (channel_of(address))
            2'd0:    return g_channel[0].model.peek(address);
            2'd1:    return g_channel[1].model.peek(address);
            default: return g_channel[2].model.peek(address);
        endcase
    endfunction

    function automatic logic [31:0] lane_mask(input logic [3:0] lanes_n);
        return {{8{!lanes_n[3]}}, {8{!lanes_n[2]}}, {8{!lanes_n[1]}}, {8{!lanes_n[0]}}};
    endfunction

    `include "host_port_tests.svh"

    // Watchdog
    initial begin
        #60ms;
        $display("FAIL watchdog (simulation ran past its time limit)");
        $finish;
    end

    initial begin
        string only;
        $timeformat(-9, 1, " ns", 12);
        if (!$value$plusargs("test=%s", only))
            only = "";
        if (!IO_REGISTERS)
            prefix = "io_primitives.";
        reset_all();
        run_tests(only);
        $display("host_port_tb: %0d errors", errors);
        $finish;
    end

endmodule
