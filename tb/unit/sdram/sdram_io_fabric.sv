// SDRAM channel I/O registers in the fabric

// Stands in for sdram_io in out-of-context runs, where nextpnr has no pins for the I/O
// registers and no tristate buffers. A released DQ pin reads high here instead of floating.
module sdram_io #(
    parameter bit CLOCK_INVERTED = 1'b1
) (
    input  logic        clk,

    input  logic        cke,
    input  logic        ras_n,
    input  logic        cas_n,
    input  logic        we_n,
    input  logic [1:0]  ba,
    input  logic [12:0] a,
    input  logic [3:0]  dqm,
    input  logic [31:0] dq_out,
    input  logic        dq_disable,
    output logic [31:0] dq_in,

    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    output logic [3:0]  sdram_dqm,
    inout  wire  [31:0] sdram_dq
);

    logic [31:0] out_q;
    logic [31:0] disable_q;

    initial begin
        {sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm} = '1;
        {sdram_cke, sdram_ba, sdram_a} = '0;
        out_q     = '0;
        disable_q = '1;
        dq_in     = '0;
    end

    assign sdram_clk = clk ^ CLOCK_INVERTED;

    always_ff @(posedge clk) begin
        {sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm} <= {ras_n, cas_n, we_n, dqm};
        {sdram_cke, sdram_ba, sdram_a} <= {cke, ba, a};
        out_q     <= dq_out;
        disable_q <= {32{dq_disable}};
        dq_in     <= sdram_dq;
    end

    for (genvar index = 0; index < 32; index++) begin : data
        assign sdram_dq[index] = disable_q[index] | out_q[index];
    end

endmodule
