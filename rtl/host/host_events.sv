// Event queue

module host_events
    import rnic_pkg::*;
#(
    parameter int SOURCES = 8,
    parameter int DEPTH   = 1088,
    parameter int OTHERS  = 64
) (
    input  logic                       clk,
    input  logic                       rst,

    input  logic [SOURCES-1:0]         event_valid,
    output logic [SOURCES-1:0]         event_ready,
    input  logic [SOURCES-1:0][63:0]   events,

    input  logic                       pop,
    output logic [31:0]                head_word0,
    output logic [31:0]                head_word1,
    output logic [$clog2(DEPTH+1)-1:0] count,
    output logic                       dropped
);

    localparam int COUNT_BITS  = $clog2(DEPTH + 1);

    // Grants are registered. A source sees ready one cycle after it raises valid.
    logic [SOURCES-1:0]     grant;
    logic [SOURCES-1:0]     transfer;
    // Bits that no event defines are dropped when the entry is stored
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0]            incoming;
    /* verilator lint_on UNUSEDSIGNAL */
    logic                   incoming_fatal;
    logic                   push;
    logic                   head_valid;
    logic [35:0]            head_data;

    assign event_ready = grant;
    assign transfer    = event_valid & grant;

    // Select the granted entry
    always_comb begin
        incoming = '0;
        for (int source = 0; source < SOURCES; source++)
            incoming = incoming | (events[source] & {64{grant[source]}});
    end

    // Queue-pair errors always find room. Other events are held to OTHERS entries at a time, and
    // are dropped as well when the queue is full, which only a host that breaks the pop rule sees.
    logic [SOURCES-1:0] fatal;
    logic               fatal_room;

    for (genvar source = 0; source < SOURCES; source++) begin : g_fatal
        assign fatal[source] = (events[source][7:0] == EVENT_QP_ERROR);
    end

    // Judge a granted event by its kind and the room registered in the cycle before. A grant
    // goes only to a source that was valid and not served then, so its event is unchanged.
    logic [SOURCES-1:0] fatal_held;
    logic               others_room;

    assign incoming_fatal = ((grant & fatal_held) != '0);
    assign push           = (transfer != '0) && (incoming_fatal || (others_room && fatal_room));

    // Register the room flags from the next count and grant. The next count is the count
    // plus one, the count, or the count minus one (a pop needs a head, so the count is at
    // least one then). Each compare is made on the registered count for all three and the
    // push and the pop only choose among them, which keeps the push out of a carry chain.
    localparam int LAST        = DEPTH - 1;
    localparam int OTHERS_BITS = $clog2(OTHERS + 1);

    logic                   taken;
    logic                   up;
    logic                   down;
    logic                   last_below_next;
    logic                   last_equal_next;
    logic [OTHERS_BITS-1:0] others;
    logic                   head_other;
    logic                   others_up;
    logic                   others_down;
    logic                   others_room_next;

    assign taken = pop && head_valid;
    assign up    = push && !taken;
    assign down  = !push && taken;

    always_comb begin
        if (up) begin
            last_below_next = count < COUNT_BITS'(LAST - 1);
            last_equal_next = count == COUNT_BITS'(LAST - 1);
        end else if (down) begin
            last_below_next = count < COUNT_BITS'(LAST + 1);
            last_equal_next = count == COUNT_BITS'(LAST + 1);
        end else begin
            last_below_next = count < COUNT_BITS'(LAST);
            last_equal_next = count == COUNT_BITS'(LAST);
        end
    end

    // Count the other events in the queue. A pop is counted a cycle late, because the head's kind
    // comes from the block RAM's slow output, and no other event is granted in the cycle of a pop,
    // so the room flag that lags it is never used.
    logic popped_other;

    assign head_other  = head_data[7:0] != EVENT_QP_ERROR;
    assign others_up   = push && !incoming_fatal && !popped_other;
    assign others_down = !(push && !incoming_fatal) && popped_other;

    always_comb begin
        if (others_up)
            others_room_next = others < OTHERS_BITS'(OTHERS - 1);
        else if (others_down)
            others_room_next = others < OTHERS_BITS'(OTHERS + 1);
        else
            others_room_next = others < OTHERS_BITS'(OTHERS);
    end

    // Pick the next source round robin, skipping the one served now
    logic [SOURCES-1:0] eligible;
    logic [SOURCES-1:0] grant_next;

    assign eligible = event_valid & ~transfer & ((fatal & {SOURCES{fatal_room}}) | (~fatal & {SOURCES{!taken}}));

    host_arbiter #(.SOURCES(SOURCES)) arbiter (.clk(clk), .rst(rst), .eligible(eligible), .pick(grant_next));

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            grant         <= '0;
            dropped       <= 1'b0;
            fatal_room    <= 1'b1;
            fatal_held    <= '0;
            others_room   <= 1'b1;
            others        <= '0;
            popped_other  <= 1'b0;
        end else begin
            grant         <= grant_next;
            dropped       <= (transfer != '0) && !push;
            fatal_held    <= fatal;
            others_room   <= others_room_next;
            popped_other  <= taken && head_other;
            if (others_up)
                others <= others + 1'b1;
            else if (others_down)
                others <= others - 1'b1;
            fatal_room    <= last_below_next || (last_equal_next && grant_next == '0);
        end
    end

    // Keep word 0 bits 15:0 and word 1 bits 19:0, the only ones an event defines
    host_queue #(.WIDTH(36), .DEPTH(DEPTH)) queue (
        .clk(clk),
        .rst(rst),
        .push(push),
        .push_data({incoming[51:32], incoming[15:0]}),
        .pop(pop),
        .head_valid(head_valid),
        .head_data(head_data),
        .count(count)
    );

    assign head_word0 = head_valid ? {16'd0, head_data[15:0]} : 32'd0;
    assign head_word1 = head_valid ? {12'd0, head_data[35:16]} : 32'd0;

endmodule
