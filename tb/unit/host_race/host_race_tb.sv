// Host requests across a channel reset

`timescale 1ns/1ps

module host_race_tb;
    import rnic_pkg::*;
    import host_pkg::*;

    localparam int CHANNEL     = 1;
    localparam int OFFSETS     = 16;
    localparam int CYCLE_LIMIT = 2000;
    localparam real READY_LIMIT = 20000.0;

    // Clocks
    logic host_clk  = 1'b0;
    logic clk_core  = 1'b0;
    logic clk_sdram = 1'b0;

    always #7.5758 host_clk = ~host_clk;
    always #5.3333 clk_core = ~clk_core;
    always #4.0    clk_sdram = ~clk_sdram;

    // Resets, as the clock and reset block makes them
    logic global_reset = 1'b1;
    logic host_rst;
    logic rst_core;
    logic rst_power;

    reset_sync host_sync (.clk(host_clk), .rst_in(global_reset), .rst_out(host_rst));
    reset_sync core_sync (.clk(clk_core), .rst_in(global_reset), .rst_out(rst_core));
    reset_sync power_sync (.clk(clk_sdram), .rst_in(global_reset), .rst_out(rst_power));

    // Channel reset as the top makes it: a request of 16 core cycles that holds the channel's
    // SDRAM domain in reset and its ready low. The testbench raises the pulse itself, because the
    // host's own CONTROL write waits for the posted writes ahead of it and a read holds the bus, so
    // through the bus the reset could not fall on every cycle of a request.
    logic [2:0] reset_pulse = '0;
    logic [2:0] channel_reset_hold;
    logic [3:0] reset_timer [3];
    logic [2:0] rst_sdram;
    logic [2:0] initialized;
    logic [2:0] initialized_core;
    logic [2:0] channel_ready;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            for (int channel = 0; channel < 3; channel++)
                reset_timer[channel] <= '0;
            channel_reset_hold <= '0;
        end else begin
            for (int channel = 0; channel < 3; channel++) begin
                if (reset_pulse[channel])
                    reset_timer[channel] <= 4'd15;
                else if (reset_timer[channel] != '0)
                    reset_timer[channel] <= reset_timer[channel] - 4'd1;
                channel_reset_hold[channel] <= reset_pulse[channel] || reset_timer[channel] != '0;
            end
        end
    end

    for (genvar channel = 0; channel < 3; channel++) begin : g_sdram_reset
        reset_sync sync (.clk(clk_sdram), .rst_in(global_reset || channel_reset_hold[channel]),
                         .rst_out(rst_sdram[channel]));
    end

    sync_bits #(.WIDTH(3)) initialized_sync (.clk(clk_core), .rst(rst_core), .in(initialized),
                                             .out(initialized_core));
    assign channel_ready = initialized_core & ~channel_reset_hold;

    // Host bus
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

    host_bus_model #(.CYCLE_LIMIT(CYCLE_LIMIT)) host (
        .host_clk(host_clk), .host_d(host_d), .host_a(host_a), .host_be_n(host_be_n),
        .host_cs_n(host_cs_n), .host_we_n(host_we_n), .host_rdy_n(host_rdy_n), .host_irq_n(host_irq_n)
    );

    // Host port, with every interface but the channels idle
    logic       core_reset_request;
    logic [3:0] port_reset_request;
    logic [2:0] channel_reset_request;
    logic       tx_reset_request;
    logic       phy_reset;
    logic       core_ready = 1'b0;
    logic       phy_mdc;
    logic       phy_mdio_out;
    logic       phy_mdio_tristate;

    logic [27:6]      region_table_base;
    logic [15:0]      udp_port;
    logic [3:0][47:0] port_mac;
    logic [3:0][31:0] port_ipv4;
    logic             statistics_request;
    logic [5:0]       statistics_index;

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
    logic [7:0]  qp_index;
    qp_config_t  qp_write_config;
    logic [3:0]  qp_read_valid;
    logic        invalidate_valid;
    logic [11:0] invalidate_region;
    logic [15:0] invalidate_first_page;
    logic [16:0] invalidate_page_count;
    logic [3:0]  notify_ready;
    logic        notify_space;
    logic [7:0]  event_ready;

    host_port dut (
        .host_clk, .host_rst,
        .host_d_in(host_d), .host_d_out, .host_d_tristate, .host_a, .host_be_n, .host_cs_n, .host_we_n,
        .host_rdy_n, .host_irq_n,
        .core_reset_request, .port_reset_request, .channel_reset_request, .tx_reset_request, .phy_reset,
        .core_ready, .port_link_up(4'b0000), .port_open(4'b0000), .tx_ready(1'b1),
        .phy_mdc, .phy_mdio_out, .phy_mdio_tristate, .phy_mdio_in(1'b1),
        .clk_core, .rst_core,
        .region_table_base, .udp_port, .port_mac, .port_ipv4,
        .statistics_request, .statistics_busy(1'b0), .statistics_index, .statistics_value(32'd0),
        .channel_ready,
        .channel_request_valid, .channel_request_ready, .channel_request,
        .channel_write_data_valid, .channel_write_data_ready, .channel_write_data,
        .channel_response_valid, .channel_response_ready, .channel_response,
        .channel_read_data_valid, .channel_read_data_ready, .channel_read_data, .channel_read_data_error,
        .qp_write_valid, .qp_write_ready(4'b1111), .qp_index, .qp_write_config,
        .qp_read_valid, .qp_read_ready(4'b1111), .qp_read_done(1'b0), .qp_read_config('0),
        .qp_read_acknowledged_psn(24'd0), .qp_read_outstanding(3'd0),
        .invalidate_valid, .invalidate_ready(1'b1), .invalidate_region, .invalidate_first_page,
        .invalidate_page_count, .invalidate_done(1'b0),
        .notify_valid(4'b0000), .notify_ready, .notify('0), .notify_space,
        .event_valid(8'd0), .event_ready, .events('0)
    );

    // Real channels, with the host as their only requester, wired as in the top
    int accepted [3];
    int answered [3];

    for (genvar channel = 0; channel < 3; channel++) begin : g_channel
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
        logic                           queue_empty;
        logic                           request_ready_held;
        logic                           write_ready_held;

        wire         sdram_clk;
        wire         sdram_cke;
        wire         sdram_ras_n;
        wire         sdram_cas_n;
        wire         sdram_we_n;
        wire  [1:0]  sdram_ba;
        wire  [12:0] sdram_a;
        wire  [3:0]  sdram_dqm;
        wire  [31:0] sdram_dq;

        always_comb begin
            request_valid = '0;
            write_valid   = '0;
            request_valid[REQUESTER_HOST] = channel_request_valid[channel];
            write_valid[REQUESTER_HOST]   = channel_write_data_valid[channel];
            for (int requester = 0; requester < REQUESTERS; requester++) begin
                request[requester]    = channel_request[channel];
                write_data[requester] = channel_write_data[channel];
            end
        end

        // Register the readies at the requester's end of the hop
        always_ff @(posedge clk_core or posedge rst_core) begin
            if (rst_core) begin
                request_ready_held <= 1'b0;
                write_ready_held   <= 1'b0;
            end else begin
                request_ready_held <= request_ready[REQUESTER_HOST];
                write_ready_held   <= write_ready[REQUESTER_HOST];
            end
        end

        assign channel_request_ready[channel]    = request_ready_held;
        assign channel_write_data_ready[channel] = write_ready_held;

        for (genvar requester = 0; requester < REQUESTERS; requester++) begin : g_idle
            if (requester != REQUESTER_HOST) begin : g_tie
                assign response_ready[requester] = 1'b0;
            end
        end

        chan_response_adapter adapter (
            .clk(clk_core), .rst(rst_core), .drain(1'b0),
            .in_valid(response_valid[REQUESTER_HOST]), .in_take(response_ready[REQUESTER_HOST]),
            .in_header(response), .in_data(response_data), .in_last(response_last),
            .header_valid(channel_response_valid[channel]), .header_ready(channel_response_ready[channel]),
            .header(channel_response[channel]), .data_valid(channel_read_data_valid[channel]),
            .data(channel_read_data[channel]), .data_error(channel_read_data_error[channel])
        );

        sdram_channel unit (
            .clk_core, .rst_core, .clk_sdram, .rst_sdram(rst_sdram[channel]), .rst_power,
            .request_valid, .request_ready, .request, .write_valid, .write_ready, .write_data,
            .response_valid, .response_ready, .response, .response_data, .response_last,
            .drain(1'b0), .queue_empty, .initialized(initialized[channel]),
            .sdram_clk, .sdram_cke, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
            .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
        );

        sdram_model #(.NAME("sdram")) memory (
            .clk(sdram_clk), .cke(sdram_cke), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
            .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq)
        );

        // Count the requests that the host saw taken and the answers that reached it
        always @(posedge clk_core) begin
            if (channel_request_valid[channel] && channel_request_ready[channel])
                accepted[channel]++;
            if (channel_response_valid[channel] && channel_response_ready[channel])
                answered[channel]++;
        end
    end

    initial
        for (int channel = 0; channel < 3; channel++) begin
            accepted[channel] = 0;
            answered[channel] = 0;
        end

    // Address map of the channels
    function automatic int channel_of(input logic [27:0] address);
        return (int'(address[27:26]) + int'(address[25:6]) % 3) % 3;
    endfunction

    function automatic logic [27:0] chunk_on(input int channel, input int index);
        logic [27:0] address;
        int          found;
        found   = -1;
        address = 28'h0100000;
        while (found < index) begin
            address = address + 28'd64;
            if (channel_of(address) == channel)
                found++;
        end
        return address;
    endfunction

    // Raise the channel reset a chosen number of core cycles after the host's request to the
    // channel shows valid, sampled mid-cycle so the pulse reaches the stretch flop on the next edge
    task automatic reset_after_valid(input int channel, input int delay);
        @(negedge clk_core);
        while (channel_request_valid[channel] !== 1'b1)
            @(negedge clk_core);
        repeat (delay)
            @(negedge clk_core);
        reset_pulse[channel] = 1'b1;
        @(negedge clk_core);
        reset_pulse[channel] = 1'b0;
    endtask

    // Wait for the channel to leave ready and come back
    task automatic wait_recovered(input int channel, output bit ok);
        real limit;
        limit = $realtime + READY_LIMIT;
        while (channel_ready[channel] !== 1'b0 && $realtime < limit)
            @(posedge clk_core);
        while (channel_ready[channel] !== 1'b1 && $realtime < limit)
            @(posedge clk_core);
        ok = $realtime < limit;
        repeat (20)
            @(posedge host_clk);
    endtask

    // Start the whole bench again, which also clears a channel left waiting. The controllers wait
    // 100 us after power-up.
    task automatic restart();
        core_ready   = 1'b0;
        global_reset = 1'b1;
        #500.0;
        global_reset = 1'b0;
        wait (initialized_core === 3'b111);
        @(posedge clk_core);
        for (int channel = 0; channel < 3; channel++) begin
            accepted[channel] = 0;
            answered[channel] = 0;
        end
        core_ready = 1'b1;
        repeat (40)
            @(posedge host_clk);
    endtask

    // Checks
    int    errors;
    int    case_errors;
    int    offset_errors;
    string failed_offsets;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            case_errors++;
            offset_errors++;
            if (case_errors <= 12)
                $display("%t   error: %s", $realtime, message);
        end
    endtask

    // Write and read back one word of a fresh chunk, which a stuck channel can never answer
    task automatic probe_channel(input int channel, input int index, input int offset);
        logic [27:0] address;
        logic [31:0] value;
        int          hung;
        address = chunk_on(channel, index);
        hung    = host.hung;
        host.sdram_write(address, 32'hC0DE_0000 + 32'(offset));
        host.sdram_read(address, value);
        check(host.hung == hung && value === 32'hC0DE_0000 + 32'(offset),
              $sformatf("offset %0d: channel %0d answers a later write and read of %h with %h, %0d hung cycles",
                        offset, channel, address, value, host.hung - hung));
        check(accepted[channel] == answered[channel],
              $sformatf("offset %0d: channel %0d answered %0d requests, the host saw %0d taken",
                        offset, channel, answered[channel], accepted[channel]));
        if (g_channel[CHANNEL].unit.core_side.data_active === 1'b1)
            $display("%t   note: channel %0d still waits for write beats", $realtime, CHANNEL);
    endtask

    // Note a failing offset, and start again so that the next offset finds the channel working
    task automatic end_offset(input int offset);
        if (offset_errors != 0) begin
            failed_offsets = {failed_offsets, $sformatf(" %0d", offset)};
            restart();
        end
    endtask

    // A posted write whose chunk write is cut at each offset
    task automatic write_sweep();
        logic [27:0] address;
        logic [31:0] value;
        logic [31:0] old_value;
        logic [31:0] new_value;
        bit          ok;
        int          hung;
        for (int offset = 0; offset < OFFSETS; offset++) begin
            offset_errors = 0;
            address   = chunk_on(CHANNEL, 4 * offset);
            old_value = 32'h0101_0000 + 32'(offset);
            new_value = 32'h0202_0000 + 32'(offset);
            host.sdram_write(address, old_value);
            host.sdram_read(address, value);
            check(value === old_value, $sformatf("offset %0d: %h reads %h before the reset", offset, address, value));

            // The merge timer flushes the chunk, and the reset falls that many cycles into it
            hung = host.hung;
            fork
                reset_after_valid(CHANNEL, offset);
                host.sdram_write(address, new_value);
            join
            wait_recovered(CHANNEL, ok);
            check(ok, $sformatf("offset %0d: channel %0d did not leave ready and come back", offset, CHANNEL));
            check(host.hung == hung, $sformatf("offset %0d: the write's bus cycle did not end", offset));

            // The write either took effect or was refused
            host.sdram_read(address, value);
            check(value === old_value || value === new_value,
                  $sformatf("offset %0d: %h reads %h after the reset, neither %h nor %h",
                            offset, address, value, old_value, new_value));
            probe_channel(CHANNEL, 4 * offset + 1, offset);
            end_offset(offset);
        end
    endtask

    // A read whose chunk read is cut at each offset
    task automatic read_sweep();
        logic [27:0] address;
        logic [31:0] value;
        logic [31:0] written;
        bit          ok;
        int          hung;
        for (int offset = 0; offset < OFFSETS; offset++) begin
            offset_errors = 0;
            address = chunk_on(CHANNEL, 4 * offset + 2);
            written = 32'h0303_0000 + 32'(offset);
            host.sdram_write(address, written);
            host.sdram_read(address, value);
            check(value === written, $sformatf("offset %0d: %h reads %h before the reset", offset, address, value));

            hung = host.hung;
            fork
                reset_after_valid(CHANNEL, offset);
                host.sdram_read(address, value);
            join
            check(host.hung == hung, $sformatf("offset %0d: the read's bus cycle did not end", offset));
            check(value === written || value === 32'hFFFF_FFFF,
                  $sformatf("offset %0d: the read cut by the reset returns %h, neither %h nor the refusal",
                            offset, value, written));
            wait_recovered(CHANNEL, ok);
            check(ok, $sformatf("offset %0d: channel %0d did not leave ready and come back", offset, CHANNEL));

            host.sdram_read(address, value);
            check(value === written, $sformatf("offset %0d: %h reads %h after the reset, written %h",
                                               offset, address, value, written));
            probe_channel(CHANNEL, 4 * offset + 3, offset);
            end_offset(offset);
        end
    endtask

    task automatic run_case(input string name, input bit writes);
        case_errors    = 0;
        failed_offsets = "";
        $display("%t running %s, the reset %0d to %0d core cycles after the request shows valid",
                 $realtime, name, 0, OFFSETS - 1);
        if (writes)
            write_sweep();
        else
            read_sweep();
        if (case_errors == 0)
            $display("PASS %s", name);
        else
            $display("FAIL %s (%0d errors, failing offsets%s)", name, case_errors, failed_offsets);
    endtask

    initial begin
        errors = 0;
        $display("%t waiting for the channels to initialize", $realtime);
        restart();
        run_case("write_reset_sweep", 1'b1);
        restart();
        run_case("read_reset_sweep", 1'b0);
        $display("%t done, %0d errors", $realtime, errors);
        $finish;
    end

    initial begin
        #40ms;
        $display("FAIL time-out");
        $finish;
    end

endmodule
