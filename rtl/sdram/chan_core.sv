// Core side of an SDRAM channel

module chan_core
    import rnic_pkg::*;
    import sdram_pkg::*;
#(
    parameter int TAGS_LOG2          = 4,
    parameter int HOST_SHARE         = 16,
    parameter int REQUEST_DEPTH_LOG2 = 8,
    parameter bit ATOMICS            = 1'b0
) (
    input  logic                          clk,
    input  logic                          rst,

    input  logic [REQUESTERS-1:0]         request_valid,
    output logic [REQUESTERS-1:0]         request_ready,
    input  chan_request_t [REQUESTERS-1:0] request,
    input  logic [REQUESTERS-1:0]         write_valid,
    output logic [REQUESTERS-1:0]         write_ready,
    input  logic [REQUESTERS-1:0][63:0]   write_data,

    output logic [REQUESTERS-1:0]         response_valid,
    input  logic [REQUESTERS-1:0]         response_ready,
    output chan_response_t                response,
    output logic [63:0]                   response_data,
    output logic                          response_last,

    input  logic                          drain,
    output logic                          queue_empty,

    output logic                          fifo_request_valid,
    output logic [ENTRY_WIDTH-1:0]        fifo_request_entry,
    input  logic [REQUEST_DEPTH_LOG2:0]   fifo_request_level,
    input  logic                          fifo_request_reset,

    input  logic                          fifo_response_valid,
    output logic                          fifo_response_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [ENTRY_WIDTH-1:0]        fifo_response_entry,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic                          fifo_response_reset
);

    localparam int TAGS   = 2 ** TAGS_LOG2;
    localparam int BEATS  = 8;
    localparam int MOVERS = REQUESTER_WALKER;

    typedef struct packed {
        logic [2:0] requester;
        logic [7:0] tag;
        logic       write;
    } owner_t;

    // A channel in reset, seen from either FIFO
    logic channel_down;
    logic started;
    assign channel_down = fifo_request_reset || fifo_response_reset;

    // The FIFOs leave reset a few cycles after this side, so wait for them once
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            started <= 1'b0;
        else if (!channel_down)
            started <= 1'b1;
    end

    // ------------------------------------------------------------------
    // Tags
    // ------------------------------------------------------------------

    // Every tag outstanding when the channel goes down is lost. New requests wait until all
    // of them have been answered, so one flag marks them.
    logic [TAGS-1:0]      tag_valid;
    logic                 lost;
    owner_t               tag_owner [TAGS];
    logic                 free_any;
    logic [TAGS_LOG2-1:0] free_tag;
    logic                 release_tag;
    logic [TAGS_LOG2-1:0] released_tag;

    always_comb begin
        free_any = 1'b0;
        free_tag = '0;
        for (int index = TAGS - 1; index >= 0; index--) begin
            if (!tag_valid[index]) begin
                free_any = 1'b1;
                free_tag = TAGS_LOG2'(index);
            end
        end
    end

    // ------------------------------------------------------------------
    // Arbitration: walker first, movers in turn, host by floor share
    // ------------------------------------------------------------------

    typedef enum logic [1:0] {
        GRANT_ARBITRATE,
        GRANT_LOAD,
        GRANT_DECIDE,
        GRANT_ACCEPT
    } grant_state_t;

    grant_state_t          grant_state;
    logic [2:0]            grant;
    logic [REQUESTERS-1:0] grant_onehot;
    logic [REQUESTERS-1:0] blocked;
    logic [REQUESTERS-1:0] eligible;
    logic [1:0]            mover_turn;
    logic [3:0]            host_passed;
    logic                  fifo_room;
    chan_request_t         pending;
    logic                  pending_doomed;
    logic [TAGS_LOG2-1:0]  pending_tag;

    logic [REQUESTERS-1:0] lock_valid;
    logic [REQUESTERS-1:0] lock_broken;
    logic [REQUESTERS-1:0] unlocking;
    logic [REQUESTERS-1:0] waited;
    logic                  orphan;
    logic                  pending_orphan;
    logic [TAGS-1:0]       orphan_tag;
    logic [19:0]           lock_chunk [REQUESTERS];
    logic [REQUESTERS-1:0] unchecked;
    logic [2:0]            holder;
    logic                  holder_match;
    logic                  conflict;
    logic                  own_lock;
    logic                  releases;

    logic                  data_active;
    logic [2:0]            data_requester;
    logic [2:0]            data_count;
    logic                  data_doomed;
    logic                  data_fire;
    logic [63:0]           data_mask;

    logic [2:0]            winner;
    logic                  winner_valid;
    logic                  accept_next;

    logic [1:0]            mover;

    // Register the requester handshakes at this end, so every hop to a requester runs from a
    // flip-flop to a flip-flop. A requester sees its ready a cycle late and its valid reaches
    // here a cycle late, so it is left out of the two arbitrations after each accept.
    logic [REQUESTERS-1:0] request_seen;
    logic [REQUESTERS-1:0] settling_first;
    logic [REQUESTERS-1:0] settling_second;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            request_seen    <= '0;
            settling_first  <= '0;
            settling_second <= '0;
        end else begin
            request_seen    <= request_valid;
            settling_first  <= request_ready;
            settling_second <= settling_first;
        end
    end

    assign eligible = request_seen & ~blocked & ~settling_first & ~settling_second;

    assign unlocking = eligible & lock_valid;

    always_comb begin
        winner       = 3'(REQUESTER_HOST);
        winner_valid = |eligible;
        mover        = mover_turn;
        if (eligible[REQUESTER_HOST] && host_passed >= 4'(HOST_SHARE - 1)) begin
            winner = 3'(REQUESTER_HOST);
        end else if (eligible[REQUESTER_WALKER]) begin
            winner = 3'(REQUESTER_WALKER);
        end else begin
            for (int step = MOVERS - 1; step >= 0; step--) begin
                mover = mover_turn + 2'(step);
                if (eligible[{1'b0, mover}])
                    winner = {1'b0, mover};
            end
        end

        // A requester that waited on a lock goes first once the lock is gone, the host ahead of
        // the others, so a stream of locked reads of one chunk cannot keep passing it
        if (ATOMICS && (eligible & waited) != '0)
            for (int index = 0; index < REQUESTERS; index++)
                if (eligible[index] && waited[index])
                    winner = 3'(index);

        // A lock holder issues nothing but its unlocking write, so any request it shows is that
        // write, and it takes the next grant to keep the lock short
        if (ATOMICS && unlocking != '0)
            for (int index = REQUESTERS - 1; index >= 0; index--)
                if (unlocking[index])
                    winner = 3'(index);
    end

    // Check the pending request against one lock a cycle, visiting only the requesters that
    // hold one, so without locks the decision takes no extra cycle. Within one channel the
    // local chunk also fixes the segment, so its 20 bits are enough.
    always_comb begin
        holder = '0;
        for (int index = REQUESTERS - 1; index >= 0; index--)
            if (unchecked[index])
                holder = 3'(index);
    end

    assign holder_match = lock_chunk[holder] == pending.chunk[19:0];
    assign releases     = pending.lock && pending.write && own_lock;

    // An unlocking write whose lock a channel reset cleared is answered with an error and not
    // written, because another requester may have written the word since
    assign orphan       = ATOMICS && pending.lock && pending.write && lock_broken[grant];

    assign grant_onehot = REQUESTERS'(1) << grant;

    // Select with AND-OR from one-hot grants, which is cheaper than a binary mux here
    chan_request_t         selected_request;
    logic [63:0]           selected_data;
    logic [REQUESTERS-1:0] data_onehot;

    assign data_onehot = data_active ? REQUESTERS'(1) << data_requester : '0;

    always_comb begin
        selected_request = '0;
        selected_data    = '0;
        for (int requester = 0; requester < REQUESTERS; requester++) begin
            selected_request = selected_request
                             | (request[requester] & {$bits(chan_request_t){grant_onehot[requester]}});
            selected_data    = selected_data | (write_data[requester] & {64{data_onehot[requester]}});
        end
    end

    // A write beat moves at the requester when its valid meets the ready that it registered a
    // cycle before. Both arrive here a cycle after that, so the ready is delayed twice to match,
    // and the beat itself is registered as it enters.
    logic [REQUESTERS-1:0] write_seen;
    logic [REQUESTERS-1:0] write_ready_late;
    logic [REQUESTERS-1:0] write_ready_later;
    logic [63:0]           write_beat;
    logic                  beat_arrived;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            request_ready     <= '0;
            write_ready       <= '0;
            write_seen        <= '0;
            write_ready_late  <= '0;
            write_ready_later <= '0;
        end else begin
            request_ready     <= accept_next ? grant_onehot : '0;
            write_ready       <= data_active ? data_onehot : '0;
            write_seen        <= write_valid;
            write_ready_late  <= write_ready;
            write_ready_later <= write_ready_late;
        end
    end

    always_ff @(posedge clk)
        write_beat <= selected_data;

    assign beat_arrived = write_seen[data_requester] && write_ready_later[data_requester];
    assign data_fire    = data_active && beat_arrived;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            grant_state    <= GRANT_ARBITRATE;
            grant          <= '0;
            blocked        <= '0;
            mover_turn     <= '0;
            host_passed    <= '0;
            fifo_room      <= 1'b0;
            lock_valid     <= '0;
            waited         <= '0;
            unchecked      <= '0;
            conflict       <= 1'b0;
            own_lock       <= 1'b0;
            pending_doomed <= 1'b0;
            pending_tag    <= '0;
        end else begin
            fifo_room <= 32'(fifo_request_level) + 2 * (BEATS + 1) <= 2 ** REQUEST_DEPTH_LOG2;

            case (grant_state)
                GRANT_ARBITRATE:
                    if (winner_valid && free_any && !drain && started && (fifo_room || channel_down)
                            && (channel_down || !lost)) begin
                        grant       <= winner;
                        grant_state <= GRANT_LOAD;
                        if (winner == 3'(REQUESTER_HOST))
                            host_passed <= '0;
                        else if (request_seen[REQUESTER_HOST] && host_passed != 4'hf)
                            host_passed <= host_passed + 1'b1;
                        if (winner < 3'(MOVERS))
                            mover_turn <= winner[1:0] + 1'b1;
                    end
                // Plain reads pass a lock in the field image and see the word from before the atomic
                GRANT_LOAD: begin
                    unchecked   <= (!ATOMICS || selected_request.write || selected_request.lock) ? lock_valid : '0;
                    conflict    <= 1'b0;
                    own_lock    <= 1'b0;
                    grant_state <= GRANT_DECIDE;
                end
                GRANT_DECIDE:
                    if (drain) begin
                        grant_state <= GRANT_ARBITRATE;
                    end else if (unchecked != '0) begin
                        unchecked[holder] <= 1'b0;
                        if (holder_match && holder == grant)
                            own_lock <= 1'b1;
                        else if (holder_match)
                            conflict <= 1'b1;
                    end else if (conflict) begin
                        blocked[grant] <= 1'b1;
                        waited[grant]  <= ATOMICS;
                        grant_state    <= GRANT_ARBITRATE;
                    end else if (!data_active) begin
                        waited[grant]  <= 1'b0;
                        pending_doomed <= channel_down || lost || orphan;
                        pending_tag    <= free_tag;
                        grant_state    <= GRANT_ACCEPT;
                        // A locked read failed by a reset gets no unlocking write, so it takes no lock
                        if (pending.lock && !pending.write && !(ATOMICS && (channel_down || lost)))
                            lock_valid[grant] <= 1'b1;
                        if (releases)
                            lock_valid[grant] <= 1'b0;
                        if (releases || (pending.lock && !pending.write && lock_valid[grant]))
                            blocked <= '0;
                    end
                GRANT_ACCEPT:
                    grant_state <= GRANT_ARBITRATE;
                default:
                    grant_state <= GRANT_ARBITRATE;
            endcase

            // A channel reset clears every lock. So does the drain before a core reset in the field
            // image, because the reset takes the movers' unlocking writes with it.
            if (channel_down || (ATOMICS && drain)) begin
                lock_valid <= '0;
                blocked    <= '0;
                waited     <= '0;
            end
        end
    end

    // The request is accepted in the cycle after this
    assign accept_next = grant_state == GRANT_DECIDE && !drain && unchecked == '0 && !conflict && !data_active;

    always_ff @(posedge clk) begin
        if (grant_state == GRANT_LOAD)
            pending <= selected_request;
        if (accept_next && pending.lock && !pending.write)
            lock_chunk[grant] <= pending.chunk[19:0];
    end

    // ------------------------------------------------------------------
    // Request FIFO writes: head entry, then eight beats
    // ------------------------------------------------------------------

    // No data phase runs while a head is written, so the head is ORed into the idle beat path.
    // It is held in a register that is zero outside the accept cycle, so the OR costs nothing.
    request_head_t head_entry;
    request_beat_t beat_entry;

    always_ff @(posedge clk) begin
        head_entry <= '0;
        if (accept_next) begin
            head_entry.chunk <= pending.chunk[19:0];
            head_entry.write <= pending.write;
            head_entry.tag   <= 8'(free_tag);
        end
    end

    always_comb begin
        beat_entry.byte_mask = data_active ? data_mask[7:0] : 8'h00;
        beat_entry.data      = write_beat;
    end

    // Take every beat of an accepted write, also through a drain, so that each chunk is written whole
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            data_active        <= 1'b0;
            data_requester     <= '0;
            data_count         <= '0;
            data_doomed        <= 1'b0;
            fifo_request_valid <= 1'b0;
        end else begin
            fifo_request_valid <= 1'b0;
            if (grant_state == GRANT_ACCEPT) begin
                fifo_request_valid <= !pending_doomed;
                if (pending.write) begin
                    data_active    <= 1'b1;
                    data_requester <= grant;
                    data_count     <= '0;
                    data_doomed    <= pending_doomed;
                end
            end else if (data_active) begin
                if (channel_down)
                    data_doomed <= 1'b1;
                if (data_fire) begin
                    fifo_request_valid <= !(data_doomed || channel_down);
                    data_count         <= data_count + 1'b1;
                    if (data_count == 3'(BEATS - 1))
                        data_active <= 1'b0;
                end
            end
        end
    end

    // The next request loads while these beats go out, so the mask is kept apart
    always_ff @(posedge clk) begin
        fifo_request_entry <= ENTRY_WIDTH'(head_entry) | ENTRY_WIDTH'(beat_entry);
        if (grant_state == GRANT_ACCEPT)
            data_mask <= pending.byte_mask;
        else if (data_fire)
            data_mask <= data_mask >> 8;
    end

    // ------------------------------------------------------------------
    // Responses: from the FIFO, or errors for tags the channel lost
    // ------------------------------------------------------------------

    // The output register holds one beat for one requester, and response_valid pulses once for
    // it. A header stays until the requester's take comes back, registered at both ends, so the
    // pop below never waits on logic across the die. A read's first beat carries its first word
    // and goes out again as a data beat once the header is taken. Data beats are not taken: each
    // is held for two cycles, which every requester reads at.

    typedef enum logic [1:0] {
        RESPOND_IDLE,
        RESPOND_DATA,
        RESPOND_ERROR
    } respond_state_t;

    respond_state_t        respond_state;
    logic [TAGS_LOG2-1:0]  respond_tag;
    chan_response_t        respond_head;
    logic [2:0]            respond_beat;

    logic                  out_valid;
    logic                  out_offer;
    logic                  out_hold;
    logic [2:0]            out_requester;
    logic [REQUESTERS-1:0] out_onehot;
    logic [REQUESTERS-1:0] take_seen;
    logic                  taken;
    logic                  follows;
    logic                  out_free;
    response_beat_t        arriving;
    logic [TAGS_LOG2-1:0]  arriving_tag;
    logic [TAGS_LOG2-1:0]  sweep;
    logic                  sweep_hit;
    logic [TAGS_LOG2-1:0]  owner_tag;
    owner_t                owner;
    logic                  from_fifo;
    logic                  from_sweep;

    // A sweep over the tags finds the lost ones and the orphaned unlocking writes, one tag a cycle
    assign sweep_hit    = (lost || orphan_tag[sweep]) && tag_valid[sweep];
    assign arriving     = response_beat_t'(fifo_response_entry);
    assign arriving_tag = arriving.tag[TAGS_LOG2-1:0];
    assign owner_tag    = sweep_hit ? sweep : arriving_tag;
    assign owner        = tag_owner[owner_tag];
    assign out_onehot   = REQUESTERS'(1) << out_requester;
    assign taken        = out_offer && take_seen[out_requester];
    assign follows      = !response.write && !response.error;
    assign out_free     = !out_valid || drain || (out_offer ? taken && !follows : !out_hold);
    assign from_sweep   = respond_state == RESPOND_IDLE && out_free && sweep_hit;
    assign from_fifo    = respond_state == RESPOND_IDLE && out_free && !sweep_hit && fifo_response_valid;

    always_comb begin
        fifo_response_ready = 1'b0;
        release_tag         = 1'b0;
        released_tag        = respond_tag;
        case (respond_state)
            RESPOND_IDLE:
                if (from_sweep) begin
                    release_tag  = 1'b1;
                    released_tag = sweep;
                end else if (from_fifo) begin
                    fifo_response_ready = 1'b1;
                    release_tag         = owner.write;
                    released_tag        = arriving_tag;
                end
            RESPOND_DATA:
                if (out_free && !channel_down && fifo_response_valid) begin
                    fifo_response_ready = 1'b1;
                    release_tag         = respond_beat == 3'(BEATS - 1);
                end
            RESPOND_ERROR:
                release_tag = out_free && respond_beat == 3'(BEATS - 1);
            default: ;
        endcase
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            respond_state  <= RESPOND_IDLE;
            respond_tag    <= '0;
            respond_beat   <= '0;
            out_valid      <= 1'b0;
            out_offer      <= 1'b0;
            out_hold       <= 1'b0;
            out_requester  <= '0;
            take_seen      <= '0;
            response_valid <= '0;
            sweep          <= '0;
        end else begin
            take_seen      <= response_ready;
            response_valid <= '0;
            out_hold       <= 1'b0;
            if (out_valid && out_free)
                out_valid <= 1'b0;
            if (!sweep_hit || from_sweep)
                sweep <= sweep + 1'b1;

            // Send a taken read header on as its first data beat
            if (taken && follows && !drain) begin
                out_offer      <= 1'b0;
                out_hold       <= 1'b1;
                response_valid <= out_onehot;
            end

            // A lost read is answered by its header alone, with the error flag
            case (respond_state)
                RESPOND_IDLE:
                    if (from_sweep || from_fifo) begin
                        out_valid      <= 1'b1;
                        out_offer      <= 1'b1;
                        out_requester  <= owner.requester;
                        respond_tag    <= owner_tag;
                        respond_beat   <= 3'd1;
                        response_valid <= drain ? '0 : REQUESTERS'(1) << owner.requester;
                        if (from_fifo && !owner.write)
                            respond_state <= RESPOND_DATA;
                    end
                // Take the cut even while a header waits for its requester, because the reset can
                // end before that header is taken and the emptied FIFO brings no more beats
                RESPOND_DATA:
                    if (channel_down) begin
                        respond_state <= RESPOND_ERROR;
                    end else if (out_free && fifo_response_valid) begin
                        out_valid      <= 1'b1;
                        out_offer      <= 1'b0;
                        out_hold       <= 1'b1;
                        response_valid <= drain ? '0 : out_onehot;
                        respond_beat   <= respond_beat + 1'b1;
                        if (respond_beat == 3'(BEATS - 1))
                            respond_state <= RESPOND_IDLE;
                    end
                RESPOND_ERROR:
                    if (out_free) begin
                        out_valid      <= 1'b1;
                        out_offer      <= 1'b0;
                        out_hold       <= 1'b1;
                        response_valid <= drain ? '0 : out_onehot;
                        respond_beat   <= respond_beat + 1'b1;
                        if (respond_beat == 3'(BEATS - 1))
                            respond_state <= RESPOND_IDLE;
                    end
                default:
                    respond_state <= RESPOND_IDLE;
            endcase
        end
    end

    // Load the response beats, a read's first beat already with data. Write and error beats
    // carry no data, so their data lines are left as they come.
    always_ff @(posedge clk) begin
        case (respond_state)
            RESPOND_IDLE:
                if (from_sweep || from_fifo) begin
                    respond_head  <= {owner.requester, owner.tag, owner.write, from_sweep};
                    response      <= {owner.requester, owner.tag, owner.write, from_sweep};
                    response_data <= arriving.data;
                    response_last <= owner.write || from_sweep;
                end
            RESPOND_DATA:
                if (channel_down) begin
                    respond_head.error <= 1'b1;
                end else if (out_free && fifo_response_valid) begin
                    response      <= respond_head;
                    response_data <= arriving.data;
                    response_last <= respond_beat == 3'(BEATS - 1);
                end
            RESPOND_ERROR:
                if (out_free) begin
                    response       <= respond_head;
                    response.error <= 1'b1;
                    response_last  <= respond_beat == 3'(BEATS - 1);
                end
            default: ;
        endcase
    end

    // ------------------------------------------------------------------
    // Tag table
    // ------------------------------------------------------------------

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            tag_valid   <= '0;
            queue_empty <= 1'b1;
        end else begin
            if (grant_state == GRANT_ACCEPT)
                tag_valid[pending_tag] <= 1'b1;
            if (release_tag)
                tag_valid[released_tag] <= 1'b0;

            // A channel in reset counts as empty
            queue_empty <= (tag_valid == '0) || channel_down;
        end
    end

    always_ff @(posedge clk) begin
        if (grant_state == GRANT_ACCEPT)
            tag_owner[pending_tag] <= {grant, pending.tag, pending.write};
    end

    // A channel reset breaks the locks it clears, so the holders' unlocking writes will fail.
    // A new locked read or the unlocking write itself ends the mark.
    if (ATOMICS) begin : g_orphan
        always_ff @(posedge clk or posedge rst) begin
            if (rst) begin
                lock_broken    <= '0;
                pending_orphan <= 1'b0;
                orphan_tag     <= '0;
            end else begin
                if (grant_state == GRANT_DECIDE && accept_next) begin
                    pending_orphan <= orphan;
                    if (pending.lock)
                        lock_broken[grant] <= 1'b0;
                end
                if (channel_down)
                    lock_broken <= lock_broken | lock_valid;
                if (grant_state == GRANT_ACCEPT)
                    orphan_tag[pending_tag] <= pending_orphan;
            end
        end
    end else begin : g_no_orphan
        assign lock_broken    = '0;
        assign pending_orphan = 1'b0;
        assign orphan_tag     = '0;
    end

    // Mark the tags lost in a channel reset. A grant in its decide or accept cycle can be doomed
    // by the flag, so the flag holds until that tag has gone too.
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            lost <= 1'b0;
        else if (channel_down)
            lost <= 1'b1;
        else if (tag_valid == '0 && !accept_next && grant_state != GRANT_ACCEPT)
            lost <= 1'b0;
    end

endmodule
