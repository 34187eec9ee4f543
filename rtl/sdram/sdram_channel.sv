// SDRAM channel

module sdram_channel
    import rnic_pkg::*;
    import sdram_pkg::*;
#(
    parameter int  TAGS_LOG2           = 4,
    parameter int  FIFO_DEPTH_LOG2     = 8,
    parameter int  READ_CAPTURE_CYCLES = 4,
    parameter bit  CLOCK_INVERTED      = 1'b1,
    parameter bit  ATOMICS             = 1'b0
) (
    input  logic                           clk_core,
    input  logic                           rst_core,
    input  logic                           clk_sdram,
    input  logic                           rst_sdram,
    input  logic                           rst_power,

    input  logic [REQUESTERS-1:0]          request_valid,
    output logic [REQUESTERS-1:0]          request_ready,
    input  chan_request_t [REQUESTERS-1:0] request,
    input  logic [REQUESTERS-1:0]          write_valid,
    output logic [REQUESTERS-1:0]          write_ready,
    input  logic [REQUESTERS-1:0][63:0]    write_data,

    output logic [REQUESTERS-1:0]          response_valid,
    input  logic [REQUESTERS-1:0]          response_ready,
    output chan_response_t                 response,
    output logic [63:0]                    response_data,
    output logic                           response_last,

    input  logic                           drain,
    output logic                           queue_empty,
    output logic                           initialized,

    output logic                           sdram_clk,
    output logic                           sdram_cke,
    output logic                           sdram_ras_n,
    output logic                           sdram_cas_n,
    output logic                           sdram_we_n,
    output logic [1:0]                     sdram_ba,
    output logic [12:0]                    sdram_a,
    output logic [3:0]                     sdram_dqm,
    inout  wire  [31:0]                    sdram_dq
);

    // Both FIFOs hold every outstanding chunk, so neither can fill and the controller
    // needs no room check
    if (2 ** FIFO_DEPTH_LOG2 < 9 * 2 ** TAGS_LOG2) begin : depth_check
        $error("channel FIFOs are too shallow for the tag table");
    end

    logic                       request_fifo_valid;
    logic [ENTRY_WIDTH-1:0]     request_fifo_entry;
    logic [FIFO_DEPTH_LOG2:0]   request_fifo_level;
    logic                       request_fifo_core_reset;
    logic                       request_out_valid;
    logic                       request_out_ready;
    logic [ENTRY_WIDTH-1:0]     request_out_entry;
    logic                       request_out_reset;

    logic                       response_in_valid;
    logic [ENTRY_WIDTH-1:0]     response_in_entry;
    logic                       response_fifo_valid;
    logic                       response_fifo_ready;
    logic [ENTRY_WIDTH-1:0]     response_fifo_entry;
    logic                       response_fifo_core_reset;
    logic                       response_head_valid;
    logic                       response_head_ready;
    logic [ENTRY_WIDTH-1:0]     response_head_entry;

    /* verilator lint_off PINCONNECTEMPTY */
    chan_core #(
        .TAGS_LOG2(TAGS_LOG2),
        .REQUEST_DEPTH_LOG2(FIFO_DEPTH_LOG2),
        .ATOMICS(ATOMICS)
    ) core_side (
        .clk(clk_core),
        .rst(rst_core),
        .request_valid,
        .request_ready,
        .request,
        .write_valid,
        .write_ready,
        .write_data,
        .response_valid,
        .response_ready,
        .response,
        .response_data,
        .response_last,
        .drain,
        .queue_empty,
        .fifo_request_valid(request_fifo_valid),
        .fifo_request_entry(request_fifo_entry),
        .fifo_request_level(request_fifo_level),
        .fifo_request_reset(request_fifo_core_reset),
        .fifo_response_valid(response_head_valid),
        .fifo_response_ready(response_head_ready),
        .fifo_response_entry(response_head_entry),
        .fifo_response_reset(response_fifo_core_reset)
    );

    async_fifo #(.WIDTH(ENTRY_WIDTH), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) request_fifo (
        .write_clk(clk_core),
        .write_rst(rst_core),
        .write_valid(request_fifo_valid),
        .write_ready(),
        .write_data(request_fifo_entry),
        .write_level(request_fifo_level),
        .write_side_reset(request_fifo_core_reset),
        .read_clk(clk_sdram),
        .read_rst(rst_sdram),
        .read_valid(request_out_valid),
        .read_ready(request_out_ready),
        .read_data(request_out_entry),
        .read_side_reset(request_out_reset)
    );

    async_fifo #(.WIDTH(ENTRY_WIDTH), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) response_fifo (
        .write_clk(clk_sdram),
        .write_rst(rst_sdram),
        .write_valid(response_in_valid),
        .write_ready(),
        .write_data(response_in_entry),
        .write_level(),
        .write_side_reset(),
        .read_clk(clk_core),
        .read_rst(rst_core),
        .read_valid(response_fifo_valid),
        .read_ready(response_fifo_ready),
        .read_data(response_fifo_entry),
        .read_side_reset(response_fifo_core_reset)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Response stage: two registers filled from the FIFO in turn. The block RAM output then
    // reaches the core side through a register, because its clock-to-output alone takes more
    // than 4 ns.
    logic [1:0]                  response_stage_valid;
    logic [1:0][ENTRY_WIDTH-1:0] response_stage_entry;
    logic                        response_stage_write;
    logic                        response_stage_read;
    logic [1:0]                  response_stage_next;
    logic                        response_accept;
    logic                        response_taken;

    assign response_head_valid = response_stage_valid[response_stage_read] && !response_fifo_core_reset;
    assign response_head_entry = response_stage_entry[response_stage_read];
    assign response_accept     = response_fifo_valid && response_fifo_ready;
    assign response_taken      = response_head_valid && response_head_ready;

    always_comb begin
        response_stage_next = response_stage_valid;
        if (response_accept)
            response_stage_next[response_stage_write] = 1'b1;
        if (response_taken)
            response_stage_next[response_stage_read] = 1'b0;
    end

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            response_stage_valid <= '0;
            response_stage_write <= 1'b0;
            response_stage_read  <= 1'b0;
            response_fifo_ready  <= 1'b0;
        end else if (response_fifo_core_reset) begin
            response_stage_valid <= '0;
            response_stage_write <= 1'b0;
            response_stage_read  <= 1'b0;
            response_fifo_ready  <= 1'b0;
        end else begin
            response_stage_valid <= response_stage_next;
            response_stage_write <= response_stage_write ^ response_accept;
            response_stage_read  <= response_stage_read ^ response_taken;
            response_fifo_ready  <= !(&response_stage_next);
        end
    end

    always_ff @(posedge clk_core) begin
        if (response_accept)
            response_stage_entry[response_stage_write] <= response_fifo_entry;
    end

    logic        cke;
    logic        ras_n;
    logic        cas_n;
    logic        we_n;
    logic [1:0]  ba;
    logic [12:0] a;
    logic [3:0]  dqm;
    logic [31:0] dq_out;
    logic        dq_disable;
    logic [31:0] dq_in;

    sdram_controller #(
        .TAG_BITS(TAGS_LOG2),
        .READ_CAPTURE_CYCLES(READ_CAPTURE_CYCLES)
    ) controller (
        .clk(clk_sdram),
        .rst(rst_sdram),
        .power_rst(rst_power),
        .request_valid(request_out_valid),
        .request_ready(request_out_ready),
        .request_entry(request_out_entry),
        .request_reset(request_out_reset),
        .response_valid(response_in_valid),
        .response_entry(response_in_entry),
        .initialized,
        .cke,
        .ras_n,
        .cas_n,
        .we_n,
        .ba,
        .a,
        .dqm,
        .dq_out,
        .dq_disable,
        .dq_in
    );

    sdram_io #(.CLOCK_INVERTED(CLOCK_INVERTED)) io (
        .clk(clk_sdram),
        .cke,
        .ras_n,
        .cas_n,
        .we_n,
        .ba,
        .a,
        .dqm,
        .dq_out,
        .dq_disable,
        .dq_in,
        .sdram_clk,
        .sdram_cke,
        .sdram_ras_n,
        .sdram_cas_n,
        .sdram_we_n,
        .sdram_ba,
        .sdram_a,
        .sdram_dqm,
        .sdram_dq
    );

endmodule
