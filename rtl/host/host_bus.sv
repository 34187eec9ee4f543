// Host bus interface

module host_bus
    import host_pkg::*;
#(
    parameter bit IO_REGISTERS = 1'b1,
    parameter bit IO_CELLS     = 1'b1,
    parameter bit ATOMICS      = 1'b0
) (
    input  logic           clk,
    input  logic           rst,

    input  logic [31:0]    host_d_in,
    output logic [31:0]    host_d_out,
    output logic [31:0]    host_d_tristate,
    input  logic [27:2]    host_a,
    input  logic [3:0]     host_be_n,
    input  logic           host_cs_n,
    input  logic           host_we_n,
    output logic           host_rdy_n,
    output logic           host_irq_n,

    output logic           request_valid,
    input  logic           request_ready,
    output host_request_t  request,
    input  logic           request_link_reset,
    input  logic           response_valid,
    output logic           response_ready,
    input  host_response_t response,
    input  logic           response_link_reset,

    input  logic           core_ready,
    input  logic [3:0]     port_link_up,
    input  logic [3:0]     port_open,
    input  logic [2:0]     channel_ready,
    input  logic           tx_ready,
    input  logic           command_not_full,
    input  logic           completion_pending,
    input  logic           event_pending,
    input  logic           sdram_error,
    input  logic           event_dropped,
    input  logic           command_dropped,

    output logic           core_reset_request,
    output logic [3:0]     port_reset_request,
    output logic [2:0]     channel_reset_request,
    output logic           tx_reset_request,
    output logic           phy_reset,

    output logic           phy_mdc,
    output logic           phy_mdio_out,
    output logic           phy_mdio_tristate,
    input  logic           phy_mdio_in
);

    // Capture the bus in the I/O cells, unless the top level does it in its own primitives
    logic [31:0] pin_data;
    logic [27:2] pin_address;
    logic [3:0]  pin_lanes_n;
    logic        pin_select_n;
    logic        pin_write_n;

    if (IO_REGISTERS) begin : g_input_registers
        // Delay every input by 59 taps, the value nextpnr uses for SCLK_ZEROHOLD, so that the
        // capture needs no hold time at the pin. The delay exists only in an I/O cell.
        localparam int DELAY_TAPS = 59;

        logic [63:0] receive_pins;
        logic [63:0] delayed_pins;

        assign receive_pins = {host_d_in, host_a, host_be_n, host_cs_n, host_we_n};

        if (IO_CELLS) begin : g_delay
            for (genvar index = 0; index < 64; index++) begin : capture
                DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(DELAY_TAPS)) delay (
                    .A(receive_pins[index]), .Z(delayed_pins[index])
                );
            end
        end else begin : g_no_delay
            assign delayed_pins = receive_pins;
        end

        (* syn_useioff = IO_CELLS *) logic [31:0] data_in_q;
        (* syn_useioff = IO_CELLS *) logic [27:2] address_q;
        (* syn_useioff = IO_CELLS *) logic [3:0]  lanes_n_q;
        (* syn_useioff = IO_CELLS *) logic        select_n_q;
        (* syn_useioff = IO_CELLS *) logic        write_n_q;

        // The input flop shares its I/O cell with the output and enable flops and must take their reset
        always_ff @(posedge clk or posedge rst) begin
            if (rst)
                data_in_q <= '0;
            else
                data_in_q <= delayed_pins[63:32];
        end

        always_ff @(posedge clk)
            {address_q, lanes_n_q, select_n_q, write_n_q} <= delayed_pins[31:0];

        assign pin_data     = data_in_q;
        assign pin_address  = address_q;
        assign pin_lanes_n  = lanes_n_q;
        assign pin_select_n = select_n_q;
        assign pin_write_n  = write_n_q;
    end else begin : g_input_pins
        assign pin_data     = host_d_in;
        assign pin_address  = host_a;
        assign pin_lanes_n  = host_be_n;
        assign pin_select_n = host_cs_n;
        assign pin_write_n  = host_we_n;
    end

    // Register the bus again next to the logic. The pins sit at the die edge, so the hop from
    // their registers must carry no logic, and every decode below starts from these copies.
    logic [31:0] data_in;
    logic [27:2] address;
    logic [3:0]  lanes_n;
    logic        select_n;
    logic        write_n;

    always_ff @(posedge clk) begin
        data_in  <= pin_data;
        address  <= pin_address;
        lanes_n  <= pin_lanes_n;
        select_n <= pin_select_n;
        write_n  <= pin_write_n;
    end

    // Synchronize the status levels
    logic       core_ready_sync;
    logic [3:0] port_link_up_sync;
    logic [3:0] port_open_sync;
    logic [2:0] channel_ready_sync;
    logic       tx_ready_sync;
    logic       command_not_full_sync;
    logic       completion_pending_sync;
    logic       event_pending_sync;
    logic       sdram_error_sync;
    logic       event_dropped_sync;
    logic       command_dropped_sync;

    // Keep these out of the bus reset. The first cycle after HRST_n must already see the core state.
    sync_bits #(.WIDTH(19)) status_sync (
        .clk(clk),
        .rst(1'b0),
        .in({core_ready, port_link_up, port_open, channel_ready, tx_ready, command_not_full,
             completion_pending, event_pending, sdram_error, event_dropped, command_dropped}),
        .out({core_ready_sync, port_link_up_sync, port_open_sync, channel_ready_sync, tx_ready_sync,
              command_not_full_sync, completion_pending_sync, event_pending_sync, sdram_error_sync,
              event_dropped_sync, command_dropped_sync})
    );

    // The bus and link machines feed the request FIFO, which HRST_n leaves running to keep posted
    // writes. They take the reset on a clock edge to avoid tearing a push in progress.
    logic [1:0] reset_pipe;
    logic       bus_reset;

    always_ff @(posedge clk)
        reset_pipe <= {reset_pipe[0], rst};

    assign bus_reset = reset_pipe[1];

    // Decode the cycle held on the bus
    logic        cycle;
    logic        writing;
    logic        register_space;
    logic        window;
    logic [11:0] offset;
    logic        host_register;
    logic        core_access;
    logic        lanes_missing;

    assign cycle          = !select_n;
    assign writing        = !write_n;
    assign register_space = (address[27:26] == 2'b11);
    assign window         = register_space && (address[25:12] == '0) && ({address[11:2], 2'b00} < REG_WINDOW_END);
    assign offset         = {address[11:2], 2'b00};
    assign host_register  = window && (offset == REG_ID || offset == REG_CONTROL || offset == REG_STATUS
                                       || offset == REG_IRQ_ENABLE || offset == REG_HOST_ERROR
                                       || offset == REG_MDIO);
    assign core_access    = !register_space || (window && !host_register);
    assign lanes_missing  = register_space && writing && (lanes_n != 4'b0000);

    // Track bus and link state
    typedef enum logic [1:0] {
        BUS_IDLE,
        BUS_READ,
        BUS_CONTROL,
        BUS_END
    } bus_state_t;

    typedef enum logic [1:0] {
        LINK_DOWN,
        LINK_SEND,
        LINK_WAIT,
        LINK_UP
    } link_state_t;

    bus_state_t  bus_state;
    logic [1:0]  end_count;
    link_state_t link_state;
    logic        link_up;
    logic        link_reset;
    logic        writes_unconfirmed;
    logic [3:0]  marker_number;
    logic [3:0]  marker_expected;
    logic        marker_arrived;

    assign link_up        = (link_state == LINK_UP);
    assign link_reset     = request_link_reset || response_link_reset;
    assign marker_arrived = response_valid && response.marker && response.data[3:0] == marker_expected;

    // Read the host registers
    logic [2:0]  irq_enable;
    logic [4:0]  host_error;
    logic        mdio_busy;
    logic [15:0] mdio_read_data;

    logic [31:0] host_value;

    always_comb begin
        case (offset)
            REG_ID:         host_value = device_id(ATOMICS);
            REG_CONTROL:    host_value = {7'd0, phy_reset, 24'd0};
            REG_STATUS:     host_value = {7'd0, command_not_full_sync, 3'd0, tx_ready_sync, 1'b0, channel_ready_sync,
                                          4'd0, port_open_sync, port_link_up_sync, 3'd0, core_ready_sync};
            REG_IRQ_ENABLE: host_value = {29'd0, irq_enable};
            REG_HOST_ERROR: host_value = {27'd0, host_error};
            REG_MDIO:       host_value = {mdio_busy, 15'd0, mdio_read_data};
            default:        host_value = 32'd0;
        endcase
    end

    // Choose the action for the cycle
    logic        push;
    logic        finish;
    logic        finish_read;
    logic [31:0] finish_value;
    logic        refused;

    always_comb begin
        push         = 1'b0;
        finish       = 1'b0;
        finish_read  = !writing;
        finish_value = 32'd0;
        refused      = 1'b0;

        case (bus_state)
            BUS_IDLE: begin
                if (cycle) begin
                    if (lanes_missing) begin
                        finish = 1'b1;
                    end else if (host_register) begin
                        if (!(writing && offset == REG_CONTROL && writes_unconfirmed && core_ready_sync)) begin
                            finish       = 1'b1;
                            finish_value = host_value;
                        end
                    end else if (!core_access) begin
                        finish = 1'b1;
                    end else if (!core_ready_sync) begin
                        finish       = 1'b1;
                        finish_value = 32'hFFFF_FFFF;
                        refused      = 1'b1;
                    end else if (link_up && request_ready) begin
                        push   = 1'b1;
                        finish = writing;
                    end
                end
            end

            BUS_READ: begin
                if (link_up && response_valid && !response.marker) begin
                    finish       = 1'b1;
                    finish_value = response.data;
                end
            end

            BUS_CONTROL: begin
                finish = !writes_unconfirmed || !core_ready_sync;
            end

            default: ;
        endcase

        // Leave the cycle alone until the bus machine is out of reset. The output flops leave it two
        // edges earlier, and a cycle held across the release would otherwise end on each of them.
        if (bus_reset) begin
            push    = 1'b0;
            finish  = 1'b0;
            refused = 1'b0;
        end
    end

    assign response_ready = !bus_reset;

    // Ignore the ended cycle until the host has seen HRDY_n and released HCS_n. The end is seen
    // three edges after the decision, and the release two edges after that.
    always_ff @(posedge clk) begin
        if (bus_reset) begin
            bus_state          <= BUS_IDLE;
            end_count          <= '0;
            link_state         <= LINK_DOWN;
            writes_unconfirmed <= 1'b0;
        end else begin
            if (finish)
                end_count <= 2'd3;
            else if (end_count != 2'd0)
                end_count <= end_count - 2'd1;

            case (bus_state)
                BUS_IDLE: begin
                    if (finish)
                        bus_state <= BUS_END;
                    else if (push)
                        bus_state <= BUS_READ;
                    else if (cycle && host_register && writing && offset == REG_CONTROL && !lanes_missing)
                        bus_state <= BUS_CONTROL;
                end

                // Retry the held cycle after a link loss
                BUS_READ: begin
                    if (finish)
                        bus_state <= BUS_END;
                    else if (!link_up)
                        bus_state <= BUS_IDLE;
                end

                BUS_CONTROL: begin
                    if (finish)
                        bus_state <= BUS_END;
                end

                default: begin
                    if (end_count == 2'd0)
                        bus_state <= BUS_IDLE;
                end
            endcase

            if (push && writing)
                writes_unconfirmed <= 1'b1;

            // Resynchronize after a FIFO reset or ahead of CONTROL
            if (link_reset) begin
                link_state <= LINK_DOWN;
            end else begin
                case (link_state)
                    LINK_DOWN: link_state <= LINK_SEND;
                    LINK_SEND: begin
                        if (request_ready)
                            link_state <= LINK_WAIT;
                    end
                    LINK_WAIT: begin
                        if (marker_arrived) begin
                            link_state         <= LINK_UP;
                            writes_unconfirmed <= 1'b0;
                        end
                    end
                    default: begin
                        if (bus_state == BUS_CONTROL && writes_unconfirmed && core_ready_sync)
                            link_state <= LINK_SEND;
                    end
                endcase
            end
        end
    end

    always_ff @(posedge clk or posedge request_link_reset) begin
        if (request_link_reset) begin
            marker_number   <= '0;
            marker_expected <= '0;
        end else if (link_state == LINK_SEND && request_ready && !bus_reset) begin
            marker_number   <= marker_number + 4'd1;
            marker_expected <= marker_number;
        end
    end

    assign request_valid = push || (link_state == LINK_SEND && !bus_reset);

    // Void a write pushed while the reset is asserted. The data flops in the I/O cells clear at once,
    // while the bus machine takes the reset two edges later, so the write may carry cleared data.
    // The reset itself masks the lanes, a full HCLK period ahead of the first cleared data, and only
    // the request's data feeds on it. Core and SDRAM writes without lanes change nothing.
    always_comb begin
        if (link_state == LINK_SEND) begin
            request.kind    = KIND_MARKER;
            request.address = '0;
            request.lanes   = '0;
            request.data    = {28'd0, marker_number};
        end else begin
            request.kind    = writing ? KIND_WRITE : KIND_READ;
            request.address = address;
            request.lanes   = rst ? 4'b0000 : ~lanes_n;
            request.data    = data_in;
        end
    end

    // Write the host registers
    logic host_write;
    logic [4:0] error_set;

    assign host_write = finish && writing && host_register && !lanes_missing;

    always_comb begin
        error_set = '0;
        error_set[ERROR_CORE_NOT_READY]  = refused;
        error_set[ERROR_SDRAM]           = sdram_error_sync;
        error_set[ERROR_LANES]           = lanes_missing && finish && bus_state == BUS_IDLE;
        error_set[ERROR_EVENT_DROPPED]   = event_dropped_sync;
        error_set[ERROR_COMMAND_DROPPED] = command_dropped_sync;
    end

    logic mdio_start;
    assign mdio_start = host_write && offset == REG_MDIO && !mdio_busy;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            irq_enable            <= '0;
            host_error            <= '0;
            phy_reset             <= 1'b0;
            core_reset_request    <= 1'b0;
            port_reset_request    <= '0;
            channel_reset_request <= '0;
            tx_reset_request      <= 1'b0;
        end else begin
            core_reset_request    <= 1'b0;
            port_reset_request    <= '0;
            channel_reset_request <= '0;
            tx_reset_request      <= 1'b0;

            if (host_write && offset == REG_CONTROL) begin
                phy_reset             <= data_in[24];
                core_reset_request    <= data_in[0];
                port_reset_request    <= data_in[11:8];
                channel_reset_request <= data_in[18:16];
                tx_reset_request      <= data_in[20];
            end

            if (host_write && offset == REG_IRQ_ENABLE)
                irq_enable <= data_in[2:0];

            if (host_write && offset == REG_HOST_ERROR)
                host_error <= (host_error & ~data_in[4:0]) | error_set;
            else
                host_error <= host_error | error_set;
        end
    end

    host_mdio management (
        .clk(clk),
        .rst(rst),
        .start(mdio_start),
        .write(data_in[26]),
        .phy_address(data_in[25:21]),
        .register(data_in[20:16]),
        .write_data(data_in[15:0]),
        .busy(mdio_busy),
        .read_data(mdio_read_data),
        .mdc(phy_mdc),
        .mdio_out(phy_mdio_out),
        .mdio_tristate(phy_mdio_tristate),
        .mdio_in(phy_mdio_in)
    );

    // Stage the bus outputs in the fabric
    logic        interrupt;
    logic        ready_n_stage;
    logic        interrupt_n_stage;
    logic        tristate_stage;
    logic [31:0] data_stage;

    assign interrupt = (irq_enable[0] && completion_pending_sync) || (irq_enable[1] && event_pending_sync)
                       || (irq_enable[2] && host_error != '0);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            ready_n_stage     <= 1'b1;
            interrupt_n_stage <= 1'b1;
            tristate_stage    <= 1'b1;
            data_stage        <= '0;
        end else begin
            ready_n_stage     <= !finish;
            interrupt_n_stage <= !interrupt;
            tristate_stage    <= !(finish && finish_read);
            data_stage        <= finish_value;
        end
    end

    // Copy the stage into the I/O cells, or hand it to the top level's I/O primitives. Nothing may
    // sit between the two registers, because this is the long hop to the pins.
    if (IO_REGISTERS) begin : g_output_registers
        (* syn_useioff = IO_CELLS *) logic        ready_n;
        (* syn_useioff = IO_CELLS *) logic        interrupt_n;
        (* syn_useioff = IO_CELLS *) logic [31:0] data_out;
        (* syn_useioff = IO_CELLS *) logic [31:0] data_tristate;

        always_ff @(posedge clk or posedge rst) begin
            if (rst) begin
                ready_n     <= 1'b1;
                interrupt_n <= 1'b1;
            end else begin
                ready_n     <= ready_n_stage;
                interrupt_n <= interrupt_n_stage;
            end
        end

        // Load the data every cycle because the I/O cell has one clock enable for its three flops.
        // The pins drive it only while a read ends.
        always_ff @(posedge clk or posedge rst) begin
            if (rst)
                data_out <= '0;
            else
                data_out <= data_stage;
        end

        // Keep one enable flop per pin for the I/O cells
        for (genvar lane = 0; lane < 32; lane++) begin : g_enable
            (* keep *)
            always_ff @(posedge clk or posedge rst) begin
                if (rst)
                    data_tristate[lane] <= 1'b1;
                else
                    data_tristate[lane] <= tristate_stage;
            end
        end

        assign host_d_out      = data_out;
        assign host_d_tristate = data_tristate;
        assign host_rdy_n      = ready_n;
        assign host_irq_n      = interrupt_n;
    end else begin : g_output_pins
        assign host_d_out      = data_stage;
        assign host_d_tristate = {32{tristate_stage}};
        assign host_rdy_n      = ready_n_stage;
        assign host_irq_n      = interrupt_n_stage;
    end

endmodule
