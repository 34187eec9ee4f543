// caragana-rnic top level

module caragana_top
    import rnic_pkg::*;
#(
    parameter bit ATOMICS = 1'b0
) (
    input  logic        clk_osc_25,

    input  logic [3:0]  rgmii_rxc,
    input  logic [3:0]  rgmii_rx_ctl,
    input  logic [15:0] rgmii_rxd,
    output logic [3:0]  rgmii_txc,
    output logic [3:0]  rgmii_tx_ctl,
    output logic [15:0] rgmii_txd,
    output logic        phy_mdc,
    inout  wire         phy_mdio,
    output logic [1:0]  phy_reset_n,

    output logic [2:0]  sdram_clk,
    output logic [2:0]  sdram_cke,
    output logic [2:0]  sdram_ras_n,
    output logic [2:0]  sdram_cas_n,
    output logic [2:0]  sdram_we_n,
    output logic [5:0]  sdram_ba,
    output logic [38:0] sdram_a,
    output logic [11:0] sdram_dqm,
    inout  wire  [95:0] sdram_dq,

    input  logic        host_clk,
    input  logic        host_rst_n,
    inout  wire  [31:0] host_d,
    input  logic [27:2] host_a,
    input  logic [3:0]  host_be_n,
    input  logic        host_cs_n,
    input  logic        host_we_n,
    output logic        host_rdy_n,
    output logic        host_irq_n
);

    // Clocks and resets
    logic       clk_core;
    logic       clk_tx;
    logic       clk_sdram;
    logic       pll_locked;
    logic       rst_global_core;
    logic       rst_core;
    logic       rst_tx;
    logic [3:0] rst_rx;
    logic [2:0] rst_sdram;
    logic       rst_sdram_power;
    logic       rst_host;
    logic       rst_host_global;
    logic       core_reset_hold;
    logic [3:0] rx_reset_request;
    logic [2:0] channel_reset_request;
    logic       tx_reset_request;
    logic       rst_tx_link;
    logic [3:0] rst_rx_link;

    clock_reset clocks (
        .clk_osc_25, .rx_clk(rgmii_rxc), .host_clk, .host_rst_n,
        .clk_core, .clk_tx, .clk_sdram, .pll_locked,
        .core_reset_hold, .rx_reset_request, .channel_reset_request, .tx_reset_request,
        .rst_global_core, .rst_core, .rst_tx, .rst_rx, .rst_sdram, .rst_sdram_power, .rst_host, .rst_host_global, .rst_rx_link
    );

    // Per-unit reset copies
    logic [3:0]                  rst_core_mac, rst_core_parser, rst_core_builder;
    logic [3:0]                  rst_core_transport, rst_core_mover, rst_core_statistics;
    logic                        rst_core_directory, rst_core_host;
    logic [REQUESTERS-1:0][2:0]  rst_core_adapter;
    logic [8:0]                  rst_global_core_crossing;
    logic                        rst_global_core_timers, rst_global_core_control;
    logic                        rst_global_core_events, rst_global_core_initialized;
    logic [2:0]                  rst_global_core_channel;
    logic [3:0]                  rst_tx_mac;
    logic                        rst_tx_status;
    logic [2:0]                  rst_sdram_power_channel;
    logic                        rst_host_port;
    logic [8:0]                  rst_host_crossing;

    // Release every unit of a domain from its own flop, one edge after the synchronizer.
    // A single synchronizer output would fan out to every flip-flop of the domain and
    // form its longest release path.
    reset_copies #(.COPIES(26 + 3 * REQUESTERS)) core_copies (
        .clk(clk_core), .rst_in(rst_core),
        .rst_out({rst_core_adapter, rst_core_host, rst_core_directory, rst_core_statistics, rst_core_mover,
                  rst_core_transport, rst_core_builder, rst_core_parser, rst_core_mac})
    );
    reset_copies #(.COPIES(16)) global_core_copies (
        .clk(clk_core), .rst_in(rst_global_core),
        .rst_out({rst_global_core_channel, rst_global_core_initialized, rst_global_core_events,
                  rst_global_core_control, rst_global_core_timers, rst_global_core_crossing})
    );
    reset_copies #(.COPIES(5)) tx_copies (
        .clk(clk_tx), .rst_in(rst_tx), .rst_out({rst_tx_status, rst_tx_mac})
    );
    reset_copies #(.COPIES(3)) sdram_power_copies (
        .clk(clk_sdram), .rst_in(rst_sdram_power), .rst_out(rst_sdram_power_channel)
    );
    reset_copies #(.COPIES(1)) host_copies (
        .clk(host_clk), .rst_in(rst_host), .rst_out(rst_host_port)
    );
    reset_copies #(.COPIES(9)) host_global_copies (
        .clk(host_clk), .rst_in(rst_host_global), .rst_out(rst_host_crossing)
    );

    // Host requests, carried into the core domain
    logic       host_core_reset;
    logic [3:0] host_port_reset;
    logic [2:0] host_channel_reset;
    logic       host_tx_reset;
    logic       host_phy_reset;
    logic       core_reset_pulse;
    logic [3:0] port_reset_pulse;
    logic [2:0] channel_reset_pulse;
    logic       tx_reset_pulse;

    pulse_sync core_reset_crossing (
        .source_clk(host_clk), .source_rst(rst_host_crossing[0]), .source_pulse(host_core_reset),
        .target_clk(clk_core), .target_rst(rst_global_core_crossing[0]), .target_pulse(core_reset_pulse)
    );
    pulse_sync tx_reset_crossing (
        .source_clk(host_clk), .source_rst(rst_host_crossing[1]), .source_pulse(host_tx_reset),
        .target_clk(clk_core), .target_rst(rst_global_core_crossing[1]), .target_pulse(tx_reset_pulse)
    );
    for (genvar port = 0; port < 4; port++) begin : g_port_reset
        pulse_sync crossing (
            .source_clk(host_clk), .source_rst(rst_host_crossing[2 + port]), .source_pulse(host_port_reset[port]),
            .target_clk(clk_core), .target_rst(rst_global_core_crossing[2 + port]),
            .target_pulse(port_reset_pulse[port])
        );
    end
    for (genvar channel = 0; channel < 3; channel++) begin : g_channel_reset
        pulse_sync crossing (
            .source_clk(host_clk), .source_rst(rst_host_crossing[6 + channel]),
            .source_pulse(host_channel_reset[channel]),
            .target_clk(clk_core), .target_rst(rst_global_core_crossing[6 + channel]),
            .target_pulse(channel_reset_pulse[channel])
        );
    end

    // Stretch each reset request to 16 core cycles, from registers only
    logic [3:0] port_reset_timer [4];
    logic [3:0] channel_reset_timer [3];
    logic [3:0] tx_reset_timer;
    logic [3:0] host_port_down;

    always_ff @(posedge clk_core or posedge rst_global_core_timers) begin
        if (rst_global_core_timers) begin
            for (int port = 0; port < 4; port++)
                port_reset_timer[port] <= '0;
            for (int channel = 0; channel < 3; channel++)
                channel_reset_timer[channel] <= '0;
            tx_reset_timer <= '0;
            host_port_down <= '0;
            channel_reset_request <= '0;
            tx_reset_request <= 1'b0;
        end else begin
            for (int port = 0; port < 4; port++) begin
                if (port_reset_pulse[port])
                    port_reset_timer[port] <= 4'd15;
                else if (port_reset_timer[port] != '0)
                    port_reset_timer[port] <= port_reset_timer[port] - 4'd1;
                host_port_down[port] <= port_reset_pulse[port] || port_reset_timer[port] != '0;
            end
            for (int channel = 0; channel < 3; channel++) begin
                if (channel_reset_pulse[channel])
                    channel_reset_timer[channel] <= 4'd15;
                else if (channel_reset_timer[channel] != '0)
                    channel_reset_timer[channel] <= channel_reset_timer[channel] - 4'd1;
                channel_reset_request[channel] <= channel_reset_pulse[channel] || channel_reset_timer[channel] != '0;
            end
            if (tx_reset_pulse)
                tx_reset_timer <= 4'd15;
            else if (tx_reset_timer != '0)
                tx_reset_timer <= tx_reset_timer - 4'd1;
            tx_reset_request <= tx_reset_pulse || tx_reset_timer != '0;
        end
    end

    // Core reset waits for every channel to empty
    logic [2:0] channel_empty;
    logic       core_closing;

    core_reset_control core_reset (
        .clk(clk_core), .rst(rst_global_core_control), .request(core_reset_pulse), .channel_empty,
        .closing(core_closing), .hold(core_reset_hold)
    );

    // Host registers
    logic [27:6]        region_table_base;
    logic [15:0]        udp_port;
    logic [3:0][47:0]   port_mac;
    logic [3:0][31:0]   port_ipv4;

    // Per-port wiring
    logic [3:0]          mac_rx_valid, mac_rx_ready, mac_tx_valid, mac_tx_ready;
    logic [3:0]          mac_rx_trailer_error;
    beat_t [3:0]         mac_rx_beat, mac_tx_beat;
    logic [3:0]          link_up, clock_lost, mac_port_down, mac_receiving;
    logic [3:0]          port_open;
    logic                statistics_request;
    logic [3:0]          statistics_busy;
    logic [5:0]          statistics_index;
    logic [31:0]         statistics_value;

    logic [3:0]          header_valid, header_ready;
    rx_header_t [3:0]    header;
    logic [3:0]          payload_valid, payload_ready, payload_last;
    logic [3:0][63:0]    payload_data;
    logic [3:0][7:0]     payload_keep;
    logic [3:0]          verdict_valid, verdict_ready;
    rx_verdict_t [3:0]   verdict;

    logic [3:0]          dir_request_valid, dir_request_ready, dir_response_valid;
    dir_request_t [3:0]  dir_request;
    dir_response_t [3:0] dir_response;
    logic [3:0]          dir_release_valid, dir_release_ready;
    dir_release_t [3:0]  dir_release;

    logic [3:0]          staging_write_valid;
    logic [3:0][1:0]     staging_write_slot;
    logic [3:0][6:0]     staging_write_word;
    logic [3:0][63:0]    staging_write_data;
    logic [3:0]          mover_command_valid, mover_command_credit, mover_done_valid, mover_idle;
    mover_command_t [3:0] mover_command;
    mover_done_t [3:0]   mover_done;
    logic [3:0]          read_buffer_enable;
    logic [3:0][1:0]     read_buffer_slot;
    logic [3:0][6:0]     read_buffer_word;
    logic [3:0][63:0]    read_buffer_data;

    logic [3:0]          tx_request_valid, tx_request_ready;
    tx_request_t [3:0]   tx_request;
    logic [3:0]          slot_done_valid;
    logic [3:0][1:0]     slot_done_slot;

    logic [3:0]          qp_write_valid, qp_write_ready;
    logic [3:0]          qp_read_valid;
    logic [3:0]  qp_read_ready;
    logic [3:0]  qp_read_done;
    qp_config_t [3:0] qp_read_config;
    logic [3:0][23:0] qp_read_acknowledged_psn;
    logic [3:0][2:0]  qp_read_outstanding;
    qp_config_t  qp_read_config_any;
    logic [23:0] qp_read_acknowledged_any;
    logic [2:0]  qp_read_outstanding_any;

    logic [7:0]          qp_index;
    qp_config_t          qp_write_config;
    logic [3:0]          notify_valid, notify_ready;
    logic                notify_space;
    completion_t [3:0]   notify;
    logic [7:0]          event_valid, event_ready;
    event_t [7:0]        events;
    logic [3:0][15:0][31:0] statistics;
    logic [3:0]          transport_ready;
    logic [3:0][31:0]    count_executed, count_dropped, count_naks;
    logic [3:0][31:0]    count_duplicates, count_notify_drops, count_read_responses, count_acks;
    logic [3:0][31:0]    count_discards, count_port_losses, mac_tx_discards;
    logic [3:0][31:0]    drop_count, crc_error_count;
    mac_pkg::statistics_t [3:0] mac_statistics;

    // Requester-side channel wiring: index [requester][channel]
    logic [REQUESTERS-1:0][2:0]          requester_request_valid, requester_request_ready;
    chan_request_t [REQUESTERS-1:0][2:0] requester_request;
    logic [REQUESTERS-1:0][2:0]          requester_write_valid, requester_write_ready;
    logic [REQUESTERS-1:0][2:0][63:0]    requester_write_data;
    logic [REQUESTERS-1:0][2:0]          requester_response_valid, requester_response_ready;
    chan_response_t [REQUESTERS-1:0][2:0] requester_response;
    logic [REQUESTERS-1:0][2:0]          requester_data_valid, requester_data_ready;
    logic [REQUESTERS-1:0][2:0][63:0]    requester_data;
    logic [REQUESTERS-1:0][2:0]          requester_data_error;

    for (genvar port = 0; port < 4; port++) begin : g_port
        mac_port mac (
            .clk_core, .core_rst(rst_core_mac[port]),
            .rx_valid(mac_rx_valid[port]), .rx_ready(mac_rx_ready[port]), .rx_beat(mac_rx_beat[port]),
            .rx_trailer_error(mac_rx_trailer_error[port]),
            .tx_valid(mac_tx_valid[port]), .tx_ready(mac_tx_ready[port]), .tx_beat(mac_tx_beat[port]),
            .link_up(link_up[port]), .clock_lost(clock_lost[port]), .port_down(mac_port_down[port]),
            .receiving(mac_receiving[port]),
            .statistics_request, .statistics_busy(statistics_busy[port]), .statistics(mac_statistics[port]),
            .tx_discards(mac_tx_discards[port]),
            .rx_clk(rgmii_rxc[port]), .rx_rst(rst_rx[port]), .rx_link_rst(rst_rx_link[port]),
            .clk_tx, .tx_rst(rst_tx_mac[port]),
            .rgmii_rxd(rgmii_rxd[4*port +: 4]), .rgmii_rx_ctl(rgmii_rx_ctl[port]),
            .rgmii_txd(rgmii_txd[4*port +: 4]), .rgmii_tx_ctl(rgmii_tx_ctl[port]), .rgmii_txc(rgmii_txc[port])
        );

        net_rx #(.PORT(2'(port)), .ATOMICS(ATOMICS)) parser (
            .clk(clk_core), .rst(rst_core_parser[port]),
            .port_mac(port_mac[port]), .port_ip(port_ipv4[port]), .udp_port,
            .in_valid(mac_rx_valid[port]), .in_ready(mac_rx_ready[port]), .in_beat(mac_rx_beat[port]),
            .in_trailer_error(mac_rx_trailer_error[port]),
            .header_valid(header_valid[port]), .header_ready(header_ready[port]), .header(header[port]),
            .payload_valid(payload_valid[port]), .payload_ready(payload_ready[port]),
            .payload_data(payload_data[port]), .payload_keep(payload_keep[port]), .payload_last(payload_last[port]),
            .verdict_valid(verdict_valid[port]), .verdict_ready(verdict_ready[port]), .verdict(verdict[port]),
            .drop(), .drop_reason(), .drop_count(drop_count[port]), .crc_error_count(crc_error_count[port])
        );

        net_tx #(.ATOMICS(ATOMICS)) builder (
            .clk(clk_core), .rst(rst_core_builder[port]),
            .port_mac(port_mac[port]), .port_ip(port_ipv4[port]), .udp_port,
            .request_valid(tx_request_valid[port]), .request_ready(tx_request_ready[port]),
            .request(tx_request[port]),
            .read_buffer_enable(read_buffer_enable[port]), .read_buffer_slot(read_buffer_slot[port]),
            .read_buffer_word(read_buffer_word[port]), .read_buffer_data(read_buffer_data[port]),
            .slot_done_valid(slot_done_valid[port]), .slot_done_slot(slot_done_slot[port]),
            .out_valid(mac_tx_valid[port]), .out_ready(mac_tx_ready[port]), .out_beat(mac_tx_beat[port])
        );

        transport_port #(.PORT(port), .ATOMICS(ATOMICS)) transport (
            .clk(clk_core), .rst(rst_core_transport[port]),
            .header_valid(header_valid[port]), .header_ready(header_ready[port]), .header(header[port]),
            .payload_valid(payload_valid[port]), .payload_ready(payload_ready[port]),
            .payload_data(payload_data[port]), .payload_keep(payload_keep[port]), .payload_last(payload_last[port]),
            .verdict_valid(verdict_valid[port]), .verdict_ready(verdict_ready[port]), .verdict(verdict[port]),
            .qp_write_valid(qp_write_valid[port]), .qp_write_ready(qp_write_ready[port]),
            .qp_write_index(qp_index), .qp_write_config,
            .qp_read_valid(qp_read_valid[port]), .qp_read_ready(qp_read_ready[port]),
            .qp_read_done(qp_read_done[port]), .qp_read_config(qp_read_config[port]),
            .qp_read_acknowledged_psn(qp_read_acknowledged_psn[port]),
            .qp_read_outstanding(qp_read_outstanding[port]),
            .dir_request_valid(dir_request_valid[port]), .dir_request_ready(dir_request_ready[port]),
            .dir_request(dir_request[port]),
            .dir_response_valid(dir_response_valid[port]), .dir_response(dir_response[port]),
            .dir_release_valid(dir_release_valid[port]), .dir_release_ready(dir_release_ready[port]),
            .dir_release(dir_release[port]),
            .staging_write_valid(staging_write_valid[port]), .staging_write_slot(staging_write_slot[port]),
            .staging_write_word(staging_write_word[port]), .staging_write_data(staging_write_data[port]),
            .mover_command_valid(mover_command_valid[port]), .mover_command_credit(mover_command_credit[port]),
            .mover_command(mover_command[port]),
            .mover_done_valid(mover_done_valid[port]), .mover_done(mover_done[port]), .mover_idle(mover_idle[port]),
            .tx_request_valid(tx_request_valid[port]), .tx_request_ready(tx_request_ready[port]),
            .tx_request(tx_request[port]),
            .slot_done_valid(slot_done_valid[port]), .slot_done_slot(slot_done_slot[port]),
            .notify_space,
            .completion_valid(notify_valid[port]), .completion_ready(notify_ready[port]),
            .completion(notify[port]),
            .event_valid(event_valid[port]), .event_ready(event_ready[port]), .event_entry(events[port]),
            .port_down(mac_port_down[port] || host_port_down[port] || core_closing),
            .port_down_code(host_port_down[port] ? 8'h03 : (clock_lost[port] ? 8'h01 : 8'h02)),
            .port_open(port_open[port]), .rx_reset_request(rx_reset_request[port]),
            .ready(transport_ready[port]),
            .count_executed(count_executed[port]), .count_dropped(count_dropped[port]),
            .count_naks(count_naks[port]), .count_duplicates(count_duplicates[port]),
            .count_notify_drops(count_notify_drops[port]), .count_read_responses(count_read_responses[port]),
            .count_acks(count_acks[port]), .count_discards(count_discards[port]),
            .count_port_losses(count_port_losses[port])
        );

        mover_port #(.PORT(port), .ATOMICS(ATOMICS)) mover (
            .clk(clk_core), .rst(rst_core_mover[port]),
            .staging_write_valid(staging_write_valid[port]), .staging_write_slot(staging_write_slot[port]),
            .staging_write_word(staging_write_word[port]), .staging_write_data(staging_write_data[port]),
            .read_buffer_enable(read_buffer_enable[port]), .read_buffer_slot(read_buffer_slot[port]),
            .read_buffer_word(read_buffer_word[port]), .read_buffer_data(read_buffer_data[port]),
            .command_valid(mover_command_valid[port]), .command_credit(mover_command_credit[port]),
            .command(mover_command[port]),
            .done_valid(mover_done_valid[port]), .done(mover_done[port]),
            .request_valid(requester_request_valid[port]), .request_ready(requester_request_ready[port]),
            .request(requester_request[port]),
            .write_data_valid(requester_write_valid[port]), .write_data_ready(requester_write_ready[port]),
            .write_data(requester_write_data[port]),
            .response_valid(requester_response_valid[port]), .response_ready(requester_response_ready[port]),
            .response(requester_response[port]),
            .read_data_valid(requester_data_valid[port]), .read_data_ready(requester_data_ready[port]),
            .read_data(requester_data[port]), .read_data_error(requester_data_error[port]),
            .idle(mover_idle[port])
        );

        // Statistics window
        logic [31:0] discards;
        logic [31:0] overruns;
        logic [31:0] cut_frames;
        logic        reset_requested;

        // Count the frame in reception when a loss or a host reset starts, in the core domain so that
        // the receive reset does not clear it. The flag is sampled as the request rises, before the
        // reset has reached the MAC and crossed back.
        always_ff @(posedge clk_core or posedge rst_core_statistics[port]) begin
            if (rst_core_statistics[port]) begin
                reset_requested <= 1'b1;
                cut_frames      <= '0;
            end else begin
                reset_requested <= rx_reset_request[port];
                if (rx_reset_request[port] && !reset_requested && mac_receiving[port])
                    cut_frames <= cut_frames + 32'd1;
            end
        end

        // Sum both sources of TX_DISCARDS in a register, so that the window's read path has no adder
        always_ff @(posedge clk_core or posedge rst_core_statistics[port]) begin
            if (rst_core_statistics[port])
                discards <= '0;
            else
                discards <= count_discards[port] + mac_tx_discards[port];
        end

        // Add the cut frames to RX_OVERRUNS the same way
        always_ff @(posedge clk_core or posedge rst_core_statistics[port]) begin
            if (rst_core_statistics[port])
                overruns <= '0;
            else
                overruns <= mac_statistics[port].rx_overruns + cut_frames;
        end

        always_comb begin
            statistics[port][0]  = mac_statistics[port].rx_frames;
            statistics[port][1]  = mac_statistics[port].rx_bytes;
            statistics[port][2]  = mac_statistics[port].rx_fcs_errors;
            statistics[port][3]  = overruns;
            statistics[port][4]  = drop_count[port];
            statistics[port][5]  = crc_error_count[port];
            statistics[port][6]  = count_duplicates[port];
            statistics[port][7]  = count_dropped[port];
            statistics[port][8]  = count_notify_drops[port];
            statistics[port][9]  = mac_statistics[port].tx_frames;
            statistics[port][10] = mac_statistics[port].tx_bytes;
            statistics[port][11] = count_read_responses[port];
            statistics[port][12] = count_acks[port];
            statistics[port][13] = count_naks[port];
            statistics[port][14] = discards;
            statistics[port][15] = count_port_losses[port];
        end
    end

    // Select the counter that the host port copies, from a flat copy that Icarus can index
    logic [2047:0] statistics_flat;
    assign statistics_flat = statistics;

    always_ff @(posedge clk_core)
        statistics_value <= statistics_flat[{statistics_index, 5'd0} +: 32];

    // Translation directory and walker
    logic       invalidate_valid, invalidate_ready, invalidate_done;
    logic [11:0] invalidate_region;
    logic [15:0] invalidate_first_page;
    logic [16:0] invalidate_page_count;
    logic [6:0]  uses_outstanding;
    logic        directory_ready;

    dir_top directory (
        .clk(clk_core), .rst(rst_core_directory), .ready(directory_ready), .region_table_base,
        .request_valid(dir_request_valid), .request_ready(dir_request_ready), .request(dir_request),
        .response_valid(dir_response_valid), .response(dir_response),
        .release_valid(dir_release_valid), .release_ready(dir_release_ready), .release_entry(dir_release),
        .invalidate_valid, .invalidate_ready, .invalidate_region, .invalidate_first_page,
        .invalidate_page_count, .invalidate_done,
        .port_lost(mac_port_down | host_port_down | {4{core_closing}}),
        .walk_request_valid(requester_request_valid[REQUESTER_WALKER]),
        .walk_request_ready(requester_request_ready[REQUESTER_WALKER]),
        .walk_request(requester_request[REQUESTER_WALKER]),
        .walk_response_valid(requester_response_valid[REQUESTER_WALKER]),
        .walk_response_ready(requester_response_ready[REQUESTER_WALKER]),
        .walk_response(requester_response[REQUESTER_WALKER]),
        .walk_data_valid(requester_data_valid[REQUESTER_WALKER]),
        .walk_data_ready(requester_data_ready[REQUESTER_WALKER]),
        .walk_data(requester_data[REQUESTER_WALKER]),
        .walk_data_error(requester_data_error[REQUESTER_WALKER]),
        .event_valid(event_valid[7]), .event_ready(event_ready[7]), .event_entry(events[7]),
        .uses_outstanding
    );
    assign requester_write_valid[REQUESTER_WALKER] = '0;
    assign requester_write_data[REQUESTER_WALKER] = '0;

    // Post one channel error event when a channel reset starts
    logic [2:0] channel_reset_seen;
    logic [2:0] channel_event_valid;

    assign event_valid[6:4] = channel_event_valid;

    always_ff @(posedge clk_core or posedge rst_global_core_events) begin
        if (rst_global_core_events) begin
            channel_reset_seen  <= '0;
            channel_event_valid <= '0;
        end else begin
            channel_reset_seen <= channel_reset_request;
            for (int channel = 0; channel < 3; channel++) begin
                if (channel_reset_request[channel] && !channel_reset_seen[channel])
                    channel_event_valid[channel] <= 1'b1;
                else if (event_ready[4 + channel])
                    channel_event_valid[channel] <= 1'b0;
            end
        end
    end

    for (genvar channel = 0; channel < 3; channel++) begin : g_channel_event
        assign events[4 + channel].word0 = {16'd0, 8'h01, EVENT_CHANNEL_ERROR};
        assign events[4 + channel].word1 = 32'(channel);
    end

    // Host port
    logic [31:0] host_d_in;
    logic [31:0] host_d_out;
    logic [31:0] host_d_tristate;
    logic        mdio_out;
    logic        mdio_tristate;
    logic        mdio_in;
    logic [2:0]  channel_initialized;
    // One QP read runs at a time, so the port that answers is the one to pass on. Hold its context,
    // because the host port loads QPC_STAGE in the cycle after the answer.
    always_ff @(posedge clk_core) begin
        for (int port = 0; port < 4; port++)
            if (qp_read_done[port]) begin
                qp_read_config_any <= qp_read_config[port];
                qp_read_acknowledged_any <= qp_read_acknowledged_psn[port];
                qp_read_outstanding_any <= qp_read_outstanding[port];
            end
    end
    logic [2:0]  channel_initialized_core;
    logic [2:0]  channel_ready;

    // The controllers report initialization in their own domain
    sync_bits #(.WIDTH(3)) initialized_sync (
        .clk(clk_core), .rst(rst_global_core_initialized), .in(channel_initialized), .out(channel_initialized_core)
    );
    assign channel_ready = channel_initialized_core & ~channel_reset_request;

    // The transmit domain's ready level for STATUS, launched from a flip-flop of clk_tx
    logic tx_ready_status;

    always_ff @(posedge clk_tx or posedge rst_tx_status) begin
        if (rst_tx_status)
            tx_ready_status <= 1'b0;
        else
            tx_ready_status <= 1'b1;
    end

    host_port #(.ATOMICS(ATOMICS)) host (
        .host_clk, .host_rst(rst_host_port),
        .host_d_in, .host_d_out, .host_d_tristate, .host_a, .host_be_n, .host_cs_n, .host_we_n,
        .host_rdy_n, .host_irq_n,
        .core_reset_request(host_core_reset), .port_reset_request(host_port_reset),
        .channel_reset_request(host_channel_reset), .tx_reset_request(host_tx_reset), .phy_reset(host_phy_reset),
        .core_ready(!rst_core_host && !core_closing && directory_ready && &transport_ready),
        .port_link_up(link_up), .port_open, .tx_ready(tx_ready_status),
        .phy_mdc, .phy_mdio_out(mdio_out), .phy_mdio_tristate(mdio_tristate), .phy_mdio_in(mdio_in),
        .clk_core, .rst_core(rst_core_host),
        .region_table_base, .udp_port, .port_mac, .port_ipv4,
        .statistics_request, .statistics_busy(|statistics_busy), .statistics_index, .statistics_value,
        .channel_ready(channel_ready),
        .channel_request_valid(requester_request_valid[REQUESTER_HOST]),
        .channel_request_ready(requester_request_ready[REQUESTER_HOST]),
        .channel_request(requester_request[REQUESTER_HOST]),
        .channel_write_data_valid(requester_write_valid[REQUESTER_HOST]),
        .channel_write_data_ready(requester_write_ready[REQUESTER_HOST]),
        .channel_write_data(requester_write_data[REQUESTER_HOST]),
        .channel_response_valid(requester_response_valid[REQUESTER_HOST]),
        .channel_response_ready(requester_response_ready[REQUESTER_HOST]),
        .channel_response(requester_response[REQUESTER_HOST]),
        .channel_read_data_valid(requester_data_valid[REQUESTER_HOST]),
        .channel_read_data_ready(requester_data_ready[REQUESTER_HOST]),
        .channel_read_data(requester_data[REQUESTER_HOST]),
        .channel_read_data_error(requester_data_error[REQUESTER_HOST]),
        .qp_write_valid, .qp_write_ready, .qp_index, .qp_write_config,
        .qp_read_valid, .qp_read_ready, .qp_read_done(|qp_read_done),
        .qp_read_config(qp_read_config_any), .qp_read_acknowledged_psn(qp_read_acknowledged_any),
        .qp_read_outstanding(qp_read_outstanding_any),
        .invalidate_valid, .invalidate_ready, .invalidate_region, .invalidate_first_page,
        .invalidate_page_count, .invalidate_done,
        .notify_valid, .notify_ready, .notify, .notify_space,
        .event_valid, .event_ready, .events
    );

    // Bidirectional pads keep the data and enable flip-flops packable into the I/O cells

    for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_host_data
        BB pad (.B(host_d[bit_index]), .I(host_d_out[bit_index]), .T(host_d_tristate[bit_index]),
                .O(host_d_in[bit_index]));
    end

    // Register the management data and its enable in the I/O cell. The two flops of one cell share
    // their clock enable, so neither has one, and the host cycle they add leaves 13 cycles of setup
    // before MDC rises.
    logic mdio_out_pin;
    logic mdio_tristate_pin;

    OFS1P3BX mdio_out_flop (
        .D(mdio_out), .SP(1'b1), .SCLK(host_clk), .PD(rst_host_port), .Q(mdio_out_pin)
    );
    OFS1P3BX mdio_tristate_flop (
        .D(mdio_tristate), .SP(1'b1), .SCLK(host_clk), .PD(rst_host_port), .Q(mdio_tristate_pin)
    );
    BB mdio_pad (.B(phy_mdio), .I(mdio_out_pin), .T(mdio_tristate_pin), .O(mdio_in));

    assign phy_reset_n = {2{pll_locked && !host_phy_reset}};

    // SDRAM channels
    for (genvar channel = 0; channel < 3; channel++) begin : g_channel
        logic [REQUESTERS-1:0]          request_valid, request_ready, write_valid, write_ready;
        chan_request_t [REQUESTERS-1:0] request;
        logic [REQUESTERS-1:0][63:0]    write_data;
        logic [REQUESTERS-1:0]          response_valid, response_ready;
        chan_response_t                 response;
        logic [63:0]                    response_data;
        logic                           response_last;

        for (genvar requester = 0; requester < REQUESTERS; requester++) begin : g_requester
            assign request_valid[requester] = requester_request_valid[requester][channel];
            assign request[requester] = requester_request[requester][channel];
            assign write_valid[requester] = requester_write_valid[requester][channel];
            assign write_data[requester] = requester_write_data[requester][channel];

            // Register the readies at the requester's end of the hop, as the channel expects
            logic request_ready_held, write_ready_held;

            always_ff @(posedge clk_core or posedge rst_core_adapter[requester][channel]) begin
                if (rst_core_adapter[requester][channel]) begin
                    request_ready_held <= 1'b0;
                    write_ready_held   <= 1'b0;
                end else begin
                    request_ready_held <= request_ready[requester];
                    write_ready_held   <= write_ready[requester];
                end
            end

            assign requester_request_ready[requester][channel] = request_ready_held;
            assign requester_write_ready[requester][channel]   = write_ready_held;

            chan_response_adapter adapter (
                .clk(clk_core), .rst(rst_core_adapter[requester][channel]), .drain(core_closing),
                .in_valid(response_valid[requester]), .in_take(response_ready[requester]),
                .in_header(response), .in_data(response_data), .in_last(response_last),
                .header_valid(requester_response_valid[requester][channel]),
                .header_ready(requester_response_ready[requester][channel]),
                .header(requester_response[requester][channel]),
                .data_valid(requester_data_valid[requester][channel]),
                .data(requester_data[requester][channel]),
                .data_error(requester_data_error[requester][channel])
            );
        end

        sdram_channel #(.ATOMICS(ATOMICS)) channel_unit (
            .clk_core, .rst_core(rst_global_core_channel[channel]), .clk_sdram, .rst_sdram(rst_sdram[channel]),
            .rst_power(rst_sdram_power_channel[channel]),
            .request_valid, .request_ready, .request, .write_valid, .write_ready, .write_data,
            .response_valid, .response_ready, .response, .response_data, .response_last,
            .drain(core_closing), .queue_empty(channel_empty[channel]),
            .initialized(channel_initialized[channel]),
            .sdram_clk(sdram_clk[channel]), .sdram_cke(sdram_cke[channel]),
            .sdram_ras_n(sdram_ras_n[channel]), .sdram_cas_n(sdram_cas_n[channel]),
            .sdram_we_n(sdram_we_n[channel]), .sdram_ba(sdram_ba[2*channel +: 2]),
            .sdram_a(sdram_a[13*channel +: 13]), .sdram_dqm(sdram_dqm[4*channel +: 4]),
            .sdram_dq(sdram_dq[32*channel +: 32])
        );
    end

endmodule
