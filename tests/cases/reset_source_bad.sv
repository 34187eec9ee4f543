// Reset synchronizers behind a decode and an AND, for the synchronizer source check.
// decoded_reset_sync and and_reset_sync must be reported; or_reset_sync, whose set is a
// flip-flop ORed with an inverted pin, must not.

module reset_source_bad (
    input  logic       clk_a,
    input  logic       clk_b,
    input  logic       pin_reset_n,
    input  logic [1:0] next_state,
    output logic       decoded_reset,
    output logic       and_reset,
    output logic       or_reset
);

    logic [1:0] state;
    logic       request;

    always_ff @(posedge clk_a) begin
        state   <= next_state;
        request <= next_state[0];
    end

    reset_sync decoded_reset_sync (.clk(clk_b), .rst_in(state == 2'd3), .rst_out(decoded_reset));
    reset_sync and_reset_sync (.clk(clk_b), .rst_in(request & !pin_reset_n), .rst_out(and_reset));
    reset_sync or_reset_sync (.clk(clk_b), .rst_in(request | !pin_reset_n), .rst_out(or_reset));

endmodule
