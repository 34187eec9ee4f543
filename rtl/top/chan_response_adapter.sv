// Channel response to header and data beats

module chan_response_adapter
    import rnic_pkg::*;
(
    input  logic           clk,
    input  logic           rst,
    input  logic           drain,

    input  logic           in_valid,
    output logic           in_take,
    input  chan_response_t in_header,
    input  logic [63:0]    in_data,
    input  logic           in_last,

    output logic           header_valid,
    input  logic           header_ready,
    output chan_response_t header,
    output logic           data_valid,
    output logic [63:0]    data,
    output logic           data_error
);

    // The channel pulses in_valid once a beat and holds the beat for a cycle after it, so the
    // data lines are read straight from its output register while the pulse is seen here
    logic in_data_phase;
    logic header_take;

    assign header_take = header_valid && header_ready;
    assign data        = in_data;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            in_data_phase <= 1'b0;
            header_valid  <= 1'b0;
            data_valid    <= 1'b0;
            in_take       <= 1'b0;
        end else begin
            in_take    <= header_take;
            data_valid <= in_valid && in_data_phase && !drain;

            // Hold a header until it is taken
            if (in_valid && !in_data_phase && !drain)
                header_valid <= 1'b1;
            else if (header_take || drain)
                header_valid <= 1'b0;

            // Count off the data beats of a taken read
            if (header_take && !header.write && !header.error)
                in_data_phase <= 1'b1;
            else if (in_valid && in_data_phase && in_last)
                in_data_phase <= 1'b0;
        end
    end

    // A channel reset can cut a read after its header, so each beat keeps its own error flag
    always_ff @(posedge clk) begin
        if (in_valid && !in_data_phase)
            header <= in_header;
        data_error <= in_header.error;
    end

endmodule
