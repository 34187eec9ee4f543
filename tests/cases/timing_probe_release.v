// Release path probe

module timing_probe_release (
    input  wire        clk,
    input  wire        a,
    input  wire [15:0] b,
    output wire        q
);

    reg [15:0] source;
    reg        cleared;

    always @(posedge clk)
        source <= b ^ {source[14:0], a};

    // Clear from a register function, deep enough to be the critical path
    wire clear = ^source;

    always @(posedge clk or posedge clear)
        if (clear)
            cleared <= 1'b0;
        else
            cleared <= ~cleared;

    assign q = cleared;

endmodule
