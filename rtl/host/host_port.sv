// Host port and queues

module host_port
    import rnic_pkg::*;
    import host_pkg::*;
#(
    parameter bit IO_REGISTERS = 1'b1,
    parameter bit IO_CELLS     = 1'b1,
    parameter bit ATOMICS      = 1'b0
) (
    // Both resets are also sampled as data, by the FIFO reset handshake and the bus reset pipeline
    /* verilator lint_off SYNCASYNCNET */
    input  logic                   host_clk,
    input  logic                   host_rst,
    /* verilator lint_on SYNCASYNCNET */

    input  logic [31:0]            host_d_in,
    output logic [31:0]            host_d_out,
    output logic [31:0]            host_d_tristate,
    input  logic [27:2]            host_a,
    input  logic [3:0]             host_be_n,
    input  logic                   host_cs_n,
    input  logic                   host_we_n,
    output logic                   host_rdy_n,
    output logic                   host_irq_n,

    output logic                   core_reset_request,
    output logic [3:0]             port_reset_request,
    output logic [2:0]             channel_reset_request,
    output logic                   tx_reset_request,
    output logic                   phy_reset,
    input  logic                   core_ready,
    input  logic [3:0]             port_link_up,
    input  logic [3:0]             port_open,
    input  logic                   tx_ready,

    output logic                   phy_mdc,
    output logic                   phy_mdio_out,
    output logic                   phy_mdio_tristate,
    input  logic                   phy_mdio_in,

    /* verilator lint_off SYNCASYNCNET */
    input  logic                   clk_core,
    input  logic                   rst_core,
    /* verilator lint_on SYNCASYNCNET */

    output logic [27:6]            region_table_base,
    output logic [15:0]            udp_port,
    output logic [3:0][47:0]       port_mac,
    output logic [3:0][31:0]       port_ipv4,

    output logic                   statistics_request,
    input  logic                   statistics_busy,
    output logic [5:0]             statistics_index,
    input  logic [31:0]            statistics_value,

    input  logic [2:0]             channel_ready,
    output logic [2:0]             channel_request_valid,
    input  logic [2:0]             channel_request_ready,
    output chan_request_t [2:0]    channel_request,
    output logic [2:0]             channel_write_data_valid,
    input  logic [2:0]             channel_write_data_ready,
    output logic [2:0][63:0]       channel_write_data,
    input  logic [2:0]             channel_response_valid,
    output logic [2:0]             channel_response_ready,
    input  chan_response_t [2:0]   channel_response,
    input  logic [2:0]             channel_read_data_valid,
    output logic [2:0]             channel_read_data_ready,
    input  logic [2:0][63:0]       channel_read_data,
    input  logic [2:0]             channel_read_data_error,

    output logic [3:0]             qp_write_valid,
    input  logic [3:0]             qp_write_ready,
    output logic [7:0]             qp_index,
    output qp_config_t             qp_write_config,
    output logic [3:0]             qp_read_valid,
    input  logic [3:0]             qp_read_ready,
    input  logic                   qp_read_done,
    input  qp_config_t             qp_read_config,
    input  logic [23:0]            qp_read_acknowledged_psn,
    input  logic [2:0]             qp_read_outstanding,

    output logic                   invalidate_valid,
    input  logic                   invalidate_ready,
    output logic [11:0]            invalidate_region,
    output logic [15:0]            invalidate_first_page,
    output logic [16:0]            invalidate_page_count,
    input  logic                   invalidate_done,

    input  logic [3:0]             notify_valid,
    output logic [3:0]             notify_ready,
    input  completion_t [3:0]      notify,
    output logic                   notify_space,

    input  logic [7:0]             event_valid,
    output logic [7:0]             event_ready,
    input  event_t [7:0]           events
);

    // Cross between the clocks
    logic           bus_request_valid;
    logic           bus_request_ready;
    host_request_t  bus_request;
    logic           request_link_reset;
    logic           bus_response_valid;
    logic           bus_response_ready;
    host_response_t bus_response;
    logic           response_link_reset;

    logic           core_request_valid;
    logic           core_request_ready;
    host_request_t  core_request;
    logic           core_response_valid;
    logic           core_response_ready;
    host_response_t core_response;

    logic           command_not_full;
    logic           completion_pending;
    logic           event_pending;
    logic           sdram_error;
    logic           event_dropped;
    logic           command_dropped;

    // Launch the clk_core status levels from flip-flops. A level that leaves a decode or a
    // gate can glitch into the host_clk synchronizer, and a gate on the crossing is pulled by
    // the placer between the core units and the bus interface. One cycle of clk_core is added.
    logic       core_ready_launch;
    logic [3:0] port_open_launch;
    logic [2:0] channel_ready_launch;
    logic       sdram_error_launch;
    logic       event_dropped_launch;
    logic       command_dropped_launch;

    always_ff @(posedge clk_core) begin
        core_ready_launch      <= core_ready;
        port_open_launch       <= port_open;
        channel_ready_launch   <= channel_ready;
        sdram_error_launch     <= sdram_error;
        event_dropped_launch   <= event_dropped;
        command_dropped_launch <= command_dropped;
    end

    host_bus #(.IO_REGISTERS(IO_REGISTERS), .IO_CELLS(IO_CELLS), .ATOMICS(ATOMICS)) bus (
        .clk(host_clk),
        .rst(host_rst),
        .host_d_in(host_d_in),
        .host_d_out(host_d_out),
        .host_d_tristate(host_d_tristate),
        .host_a(host_a),
        .host_be_n(host_be_n),
        .host_cs_n(host_cs_n),
        .host_we_n(host_we_n),
        .host_rdy_n(host_rdy_n),
        .host_irq_n(host_irq_n),
        .request_valid(bus_request_valid),
        .request_ready(bus_request_ready),
        .request(bus_request),
        .request_link_reset(request_link_reset),
        .response_valid(bus_response_valid),
        .response_ready(bus_response_ready),
        .response(bus_response),
        .response_link_reset(response_link_reset),
        .core_ready(core_ready_launch),
        .port_link_up(port_link_up),
        .port_open(port_open_launch),
        .channel_ready(channel_ready_launch),
        .tx_ready(tx_ready),
        .command_not_full(command_not_full),
        .completion_pending(completion_pending),
        .event_pending(event_pending),
        .sdram_error(sdram_error_launch),
        .event_dropped(event_dropped_launch),
        .command_dropped(command_dropped_launch),
        .core_reset_request(core_reset_request),
        .port_reset_request(port_reset_request),
        .channel_reset_request(channel_reset_request),
        .tx_reset_request(tx_reset_request),
        .phy_reset(phy_reset),
        .phy_mdc(phy_mdc),
        .phy_mdio_out(phy_mdio_out),
        .phy_mdio_tristate(phy_mdio_tristate),
        .phy_mdio_in(phy_mdio_in)
    );

    // Reset the host ends only through the core ends. HRST_n must leave posted writes queued.
    async_fifo #(.WIDTH(REQUEST_BITS), .DEPTH_LOG2(5)) request_fifo (
        .write_clk(host_clk),
        .write_rst(1'b0),
        .write_valid(bus_request_valid),
        .write_ready(bus_request_ready),
        .write_data(bus_request),
        .write_level(),
        .write_side_reset(request_link_reset),
        .read_clk(clk_core),
        .read_rst(rst_core),
        .read_valid(core_request_valid),
        .read_ready(core_request_ready),
        .read_data(core_request),
        .read_side_reset()
    );

    async_fifo #(.WIDTH(RESPONSE_BITS), .DEPTH_LOG2(2)) response_fifo (
        .write_clk(clk_core),
        .write_rst(rst_core),
        .write_valid(core_response_valid),
        .write_ready(core_response_ready),
        .write_data(core_response),
        .write_level(),
        .write_side_reset(),
        .read_clk(host_clk),
        .read_rst(1'b0),
        .read_valid(bus_response_valid),
        .read_ready(bus_response_ready),
        .read_data(bus_response),
        .read_side_reset(response_link_reset)
    );

    host_core core (
        .clk(clk_core),
        .rst(rst_core),
        .request_valid(core_request_valid),
        .request_ready(core_request_ready),
        .request(core_request),
        .response_valid(core_response_valid),
        .response_ready(core_response_ready),
        .response(core_response),
        .command_not_full(command_not_full),
        .completion_pending(completion_pending),
        .event_pending(event_pending),
        .sdram_error(sdram_error),
        .event_dropped(event_dropped),
        .command_dropped(command_dropped),
        .region_table_base(region_table_base),
        .udp_port(udp_port),
        .port_mac(port_mac),
        .port_ipv4(port_ipv4),
        .statistics_request(statistics_request),
        .statistics_busy(statistics_busy),
        .statistics_index(statistics_index),
        .statistics_value(statistics_value),
        .channel_ready(channel_ready),
        .channel_request_valid(channel_request_valid),
        .channel_request_ready(channel_request_ready),
        .channel_request(channel_request),
        .channel_write_data_valid(channel_write_data_valid),
        .channel_write_data_ready(channel_write_data_ready),
        .channel_write_data(channel_write_data),
        .channel_response_valid(channel_response_valid),
        .channel_response_ready(channel_response_ready),
        .channel_response(channel_response),
        .channel_read_data_valid(channel_read_data_valid),
        .channel_read_data_ready(channel_read_data_ready),
        .channel_read_data(channel_read_data),
        .channel_read_data_error(channel_read_data_error),
        .qp_write_valid(qp_write_valid),
        .qp_write_ready(qp_write_ready),
        .qp_index(qp_index),
        .qp_write_config(qp_write_config),
        .qp_read_valid(qp_read_valid),
        .qp_read_ready(qp_read_ready),
        .qp_read_done(qp_read_done),
        .qp_read_config(qp_read_config),
        .qp_read_acknowledged_psn(qp_read_acknowledged_psn),
        .qp_read_outstanding(qp_read_outstanding),
        .invalidate_valid(invalidate_valid),
        .invalidate_ready(invalidate_ready),
        .invalidate_region(invalidate_region),
        .invalidate_first_page(invalidate_first_page),
        .invalidate_page_count(invalidate_page_count),
        .invalidate_done(invalidate_done),
        .notify_valid(notify_valid),
        .notify_ready(notify_ready),
        .notify(notify),
        .notify_space(notify_space),
        .event_valid(event_valid),
        .event_ready(event_ready),
        .events(events)
    );

endmodule
