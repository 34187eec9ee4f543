// Hold probes with a clock delayed through six LUTs

module timing_probe_late_launch (
    input  wire clk,
    input  wire a,
    output wire q
);

    wire [6:0] delayed;
    reg        launch;
    reg        capture;

    assign delayed[0] = clk;

    genvar index;
    for (index = 0; index < 6; index = index + 1) begin : g_delay
        (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (
            .A(delayed[index]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(delayed[index + 1])
        );
    end

    always @(posedge delayed[6])
        launch <= a;

    always @(posedge clk)
        capture <= launch;

    assign q = capture;

endmodule

module timing_probe_late_capture (
    input  wire clk,
    input  wire a,
    output wire q
);

    wire [6:0] delayed;
    reg        launch;
    reg        capture;

    assign delayed[0] = clk;

    genvar index;
    for (index = 0; index < 6; index = index + 1) begin : g_delay
        (* keep *) LUT4 #(.INIT(16'hAAAA)) buffer (
            .A(delayed[index]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(delayed[index + 1])
        );
    end

    always @(posedge clk)
        launch <= a;

    always @(posedge delayed[6])
        capture <= launch;

    assign q = capture;

endmodule
