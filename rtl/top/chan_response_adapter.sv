// Channel response to header and data beats

module chan_response_adapter
    import rnic_pkg::*;
(
    input  logic           clk,
    input  logic           rst,

    input  logic           in_valid,
    output logic           in_ready,
    input  chan_response_t in_header,
    input  logic [63:0]    in_data,
    input  logic           in_last,

    output logic           header_valid,
    input  logic           header_ready,
    output chan_response_t header,
    output logic           data_valid,
    input  logic           data_ready,
    output logic [63:0]    data,
    output logic           data_error
);

    // Every output and in_ready leaves a flip-flop, so no path runs through this unit between a
    // channel and its requester. The second entry takes the beat that is already on its way when
    // the head stalls, so a ready requester still gets one beat a cycle.
    logic           in_first;
    logic           discard;
    logic           accept;
    logic           store;

    logic           skid_valid;
    logic           skid_first;
    chan_response_t skid_header;
    logic [63:0]    skid_data;

    logic           header_only;
    logic           pop;
    logic           head_free;
    logic           skid_next;

    // Take a beat, and drop the rest of a response whose header stands alone
    assign accept = in_valid && in_ready;
    assign store  = accept && !discard;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            in_first <= 1'b1;
            discard  <= 1'b0;
        end else if (accept) begin
            in_first <= in_last;
            if (in_last)
                discard <= 1'b0;
            else if (in_first && (in_header.write || in_header.error))
                discard <= 1'b1;
        end
    end

    // Release the head: a header that stands alone, or a data beat
    assign header_only = header.write || header.error;
    assign pop         = (data_valid && data_ready) || (header_valid && header_ready && header_only);
    assign head_free   = !(header_valid || data_valid) || pop;
    assign skid_next   = skid_valid ? !head_free : (store && !head_free);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            header_valid <= 1'b0;
            data_valid   <= 1'b0;
            skid_valid   <= 1'b0;
            in_ready     <= 1'b0;
        end else begin
            in_ready   <= !skid_next;
            skid_valid <= skid_next;

            if (head_free && skid_valid) begin
                header_valid <= skid_first;
                data_valid   <= !skid_first;
            end else if (head_free) begin
                header_valid <= store && in_first;
                data_valid   <= store && !in_first;
            end else if (header_valid && header_ready) begin
                // A read's first beat stays for its data phase
                header_valid <= 1'b0;
                data_valid   <= 1'b1;
            end
        end
    end

    // A channel reset can cut a read after its header, so each beat keeps its own error flag
    always_ff @(posedge clk) begin
        if (head_free && skid_valid) begin
            header <= skid_header;
            data   <= skid_data;
        end else if (head_free && store) begin
            header <= in_header;
            data   <= in_data;
        end

        if (store && !head_free && !skid_valid) begin
            skid_first  <= in_first;
            skid_header <= in_header;
            skid_data   <= in_data;
        end
    end

    assign data_error = header.error;

endmodule
