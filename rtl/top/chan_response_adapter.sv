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

    typedef enum logic [1:0] {
        ADAPT_HEADER,
        ADAPT_DATA,
        ADAPT_DRAIN
    } adapt_state_t;

    adapt_state_t state;

    // The first beat carries the header and the first read word, so it stays until the data phase takes it
    logic header_only;
    assign header_only = in_header.write || in_header.error;

    assign header       = in_header;
    assign header_valid = state == ADAPT_HEADER && in_valid;
    assign data_valid   = state == ADAPT_DATA && in_valid;
    assign data         = in_data;

    // A channel reset can cut a read after its header, so each beat keeps its own error flag
    assign data_error   = in_header.error;

    always_comb begin
        case (state)
            ADAPT_HEADER: in_ready = header_ready && header_only;
            ADAPT_DATA:   in_ready = data_ready;
            default:      in_ready = 1'b1;
        endcase
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state <= ADAPT_HEADER;
        end else begin
            case (state)
                ADAPT_HEADER: begin
                    if (in_valid && header_ready) begin
                        if (!header_only)
                            state <= ADAPT_DATA;
                        else if (!in_last)
                            state <= ADAPT_DRAIN;
                    end
                end
                ADAPT_DATA: begin
                    if (in_valid && data_ready && in_last)
                        state <= ADAPT_HEADER;
                end
                default: begin
                    if (in_valid && in_last)
                        state <= ADAPT_HEADER;
                end
            endcase
        end
    end

endmodule
