// Translation directory and walker

module dir_top
    import rnic_pkg::*;
    import dir_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst,
    output logic                  ready,
    input  logic [27:6]           region_table_base,

    input  logic [3:0]            request_valid,
    output logic [3:0]            request_ready,
    input  dir_request_t [3:0]    request,
    output logic [3:0]            response_valid,
    output dir_response_t [3:0]   response,
    input  logic [3:0]            release_valid,
    output logic [3:0]            release_ready,
    input  dir_release_t [3:0]    release_entry,

    input  logic                  invalidate_valid,
    output logic                  invalidate_ready,
    input  logic [11:0]           invalidate_region,
    input  logic [15:0]           invalidate_first_page,
    input  logic [16:0]           invalidate_page_count,
    output logic                  invalidate_done,

    input  logic [3:0]            port_lost,

    output logic [2:0]            walk_request_valid,
    input  logic [2:0]            walk_request_ready,
    output chan_request_t [2:0]   walk_request,
    input  logic [2:0]            walk_response_valid,
    output logic [2:0]            walk_response_ready,
    input  chan_response_t [2:0]  walk_response,
    input  logic [2:0]            walk_data_valid,
    output logic [2:0]            walk_data_ready,
    input  logic [2:0][63:0]      walk_data,
    input  logic [2:0]            walk_data_error,

    output logic                  event_valid,
    input  logic                  event_ready,
    output event_t                event_entry,

    output logic [6:0]            uses_outstanding
);

    logic                 sequencer_ready;
    logic                 walker_ready;
    logic                 walk_offer;
    logic [11:0]          walk_region;
    logic [11:0]          walk_group;
    logic [2:0]           walk_waiter;
    logic                 walk_reserved;
    logic                 walk_accepted;
    logic                 walk_answer_valid;
    logic [2:0]           walk_answer_waiter;
    dir_request_t [3:0]   held_request;
    logic [3:0]           outcome_valid;
    walk_outcome_t [3:0]  outcome;
    logic                 fill_valid;
    logic                 fill_taken;
    fill_t                fill;
    logic [7:0]           walk_stale;
    logic                 fill_placed;
    logic                 fill_kept;
    logic [3:0]           fill_granted;
    logic                 stale_mark;
    logic [11:0]          stale_region;
    logic [11:0]          stale_first_group;
    logic [11:0]          stale_last_group;
    logic                 stale_whole;
    logic                 set_event;
    logic [7:0]           set_event_set;
    logic [7:0]           walk_eldest;
    logic [7:0]           walk_ended;
    logic [3:0]           waiter_drop;

    assign ready = sequencer_ready && walker_ready;

    // Every handshake waits for both sweeps to end
    logic [3:0] sequencer_request_ready;
    logic [3:0] sequencer_release_ready;
    logic       sequencer_invalidate_ready;

    // Stage each port's request in a register at this end, so the transport's valid, which
    // crosses the device, meets one gate before a flip-flop and the sequencer starts from
    // flip-flops. A transport keeps one request outstanding, so one stage per port never fills.
    logic [3:0]         staged_valid;
    dir_request_t [3:0] staged_request;

    assign request_ready = ready ? ~staged_valid : 4'd0;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            staged_valid <= '0;
        end else begin
            for (int port = 0; port < 4; port++)
                if (request_valid[port] && request_ready[port])
                    staged_valid[port] <= 1'b1;
                else if (ready && sequencer_request_ready[port])
                    staged_valid[port] <= 1'b0;
        end
    end

    always_ff @(posedge clk)
        for (int port = 0; port < 4; port++)
            if (request_valid[port] && request_ready[port])
                staged_request[port] <= request[port];

    assign release_ready = ready ? sequencer_release_ready : 4'd0;
    assign invalidate_ready = ready && sequencer_invalidate_ready;

    dir_sequencer sequencer (
        .clk, .rst, .ready(sequencer_ready),
        .request_valid(ready ? staged_valid : 4'd0), .request_ready(sequencer_request_ready),
        .request(staged_request),
        .response_valid, .response,
        .release_valid(ready ? release_valid : 4'd0), .release_ready(sequencer_release_ready), .release_entry,
        .invalidate_valid(invalidate_valid && ready), .invalidate_ready(sequencer_invalidate_ready),
        .invalidate_region,
        .invalidate_first_page, .invalidate_page_count, .invalidate_done,
        .walk_offer, .walk_region, .walk_group, .walk_waiter, .walk_reserved, .walk_answer_valid, .walk_accepted, .walk_answer_waiter,
        .held_request, .outcome_valid, .outcome,
        .fill_valid, .fill_taken, .fill, .walk_stale, .fill_placed, .fill_kept, .fill_granted,
        .stale_mark, .stale_region, .stale_first_group, .stale_last_group, .stale_whole,
        .set_event, .set_event_set, .walk_eldest, .walk_ended, .waiter_drop, .port_lost,
        .event_valid, .event_ready, .event_entry,
        .uses_outstanding
    );

    walker walker (
        .clk, .rst, .ready(walker_ready), .region_table_base,
        .walk_offer, .walk_region, .walk_group, .walk_waiter, .walk_reserved, .walk_answer_valid, .walk_accepted, .walk_answer_waiter,
        .held_request, .outcome_valid, .outcome,
        .fill_valid, .fill_taken, .fill, .walk_stale, .fill_placed, .fill_kept, .fill_granted,
        .stale_mark, .stale_region, .stale_first_group, .stale_last_group, .stale_whole,
        .set_event, .set_event_set, .walk_eldest, .walk_ended, .waiter_drop,
        .request_valid(walk_request_valid), .request_ready(walk_request_ready), .request(walk_request),
        .response_valid(walk_response_valid), .response_ready(walk_response_ready), .response(walk_response),
        .read_data_valid(walk_data_valid), .read_data_ready(walk_data_ready), .read_data(walk_data),
        .read_data_error(walk_data_error)
    );

endmodule
