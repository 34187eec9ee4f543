// A unit whose status leaves a decode into a synchronizer, for the synchronizer source check.
// decoded_sync is fed by a compare of a two-bit state and must be reported; held_sync is fed
// by a flip-flop and must not.

module sync_source_bad (
    input  logic       clk_a,
    input  logic       clk_b,
    input  logic [1:0] next_state,
    output logic       decoded,
    output logic       held
);

    logic [1:0] state;
    logic       open_q;

    always_ff @(posedge clk_a) begin
        state  <= next_state;
        open_q <= (next_state == 2'd3);
    end

    sync_bits #(.WIDTH(1)) decoded_sync (.clk(clk_b), .rst(1'b0), .in(state == 2'd3), .out(decoded));
    sync_bits #(.WIDTH(1)) held_sync (.clk(clk_b), .rst(1'b0), .in(open_q), .out(held));

endmodule
