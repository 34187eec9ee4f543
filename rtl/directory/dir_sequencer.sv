// Translation directory sequencer

module dir_sequencer
    import rnic_pkg::*;
    import dir_pkg::*;
#(
    parameter int SCRUB_INTERVAL = 1024
) (
    input  logic                 clk,
    input  logic                 rst,
    output logic                 ready,

    input  logic [3:0]           request_valid,
    output logic [3:0]           request_ready,
    input  dir_request_t [3:0]   request,
    output logic [3:0]           response_valid,
    output dir_response_t [3:0]  response,
    input  logic [3:0]           release_valid,
    output logic [3:0]           release_ready,
    input  dir_release_t [3:0]   release_entry,

    input  logic                 invalidate_valid,
    output logic                 invalidate_ready,
    input  logic [11:0]          invalidate_region,
    input  logic [15:0]          invalidate_first_page,
    input  logic [16:0]          invalidate_page_count,
    output logic                 invalidate_done,

    // Walker
    output logic                 walk_offer,
    output logic [11:0]          walk_region,
    output logic [11:0]          walk_group,
    output logic [2:0]           walk_waiter,
    output logic                 walk_reserved,
    input  logic                 walk_answer_valid,
    input  logic                 walk_accepted,
    input  logic [2:0]           walk_answer_waiter,
    output dir_request_t [3:0]   held_request,
    input  logic [3:0]           outcome_valid,
    input  walk_outcome_t [3:0]  outcome,
    input  logic                 fill_valid,
    output logic                 fill_taken,
    input  fill_t                fill,
    input  logic [7:0]           walk_stale,
    output logic                 fill_placed,
    output logic                 fill_kept,
    output logic [3:0]           fill_granted,
    output logic                 stale_mark,
    output logic [11:0]          stale_region,
    output logic [11:0]          stale_first_group,
    output logic [11:0]          stale_last_group,
    output logic                 stale_whole,
    output logic                 set_event,
    output logic [7:0]           set_event_set,
    input  logic [7:0]           walk_eldest,
    input  logic [7:0]           walk_ended,
    output logic [3:0]           waiter_drop,

    // Port loss, one level a port
    input  logic [3:0]           port_lost,

    output logic                 event_valid,
    input  logic                 event_ready,
    output event_t               event_entry,

    output logic [6:0]           uses_outstanding
);

    // Operations
    typedef enum logic [2:0] {
        SEQ_PREFETCH,
        SEQ_LOOKUP,
        SEQ_RELEASE,
        SEQ_FILL,
        SEQ_INVALIDATE_START,
        SEQ_INVALIDATE_SET,
        SEQ_SCRUB,
        SEQ_FIXUP
    } seq_op_t;

    // Port request states
    typedef enum logic [1:0] {
        HELD_IDLE,
        HELD_QUEUED,
        HELD_RUNNING,
        HELD_WAITING
    } held_state_t;

    // Sequencer stages
    typedef enum logic [2:0] {
        STAGE_SELECT,
        STAGE_READ,
        STAGE_COMPARE,
        STAGE_MODIFY,
        STAGE_WRITE,
        STAGE_SWEEP
    } stage_t;

    stage_t     stage;
    logic [8:0] sweep_set;
    logic       swept;

    // Take readiness from a flip-flop that the reset clears, to keep the handshakes short
    assign ready = swept;

    // Metadata, written in lanes of 9 bits, eleven a way. Lanes 0 to 4 and 10 of a way hold only fields that
    // a fill writes (valid, tag, key tag, rights, domain bits 4:0 and end bits 15:7).
    localparam logic [10:0] FILL_LANES = 11'b100_0001_1111;

    logic        meta_read_enable;
    logic [7:0]  meta_read_set;
    set_t        meta_read_data;
    logic [43:0] meta_write_enable;
    logic [7:0]  meta_write_set;
    set_t        meta_write_data;

    dir_ram #(.WIDTH($bits(set_t)), .DEPTH_LOG2(8), .LANES(44)) metadata (
        .clk, .write_enable(meta_write_enable), .write_address(meta_write_set), .write_data(meta_write_data),
        .read_enable(meta_read_enable), .read_clear(1'b0), .read_address(meta_read_set), .read_data(meta_read_data)
    );

    // Frame store in four banks of four pages. A read returns zero from every bank but the page's, so the
    // page's quarter row is an OR of the banks.
    logic              frame_read_enable;
    logic [9:0]        frame_read_slot;
    logic [3:0][87:0]  bank_read;
    logic [87:0]       quarter_row;
    logic [3:0][21:0]  frame_quad;
    logic [3:0]        frame_write_enable;
    logic [9:0]        frame_write_slot;
    logic [3:0][87:0]  frame_write_row;
    logic [3:0]        op_page;

    for (genvar bank = 0; bank < 4; bank++) begin : g_frames
        dir_ram #(.WIDTH(88), .DEPTH_LOG2(10)) frames (
            .clk, .write_enable(frame_write_enable[bank]), .write_address(frame_write_slot),
            .write_data(frame_write_row[bank]),
            .read_enable(frame_read_enable), .read_clear(op_page[3:2] != 2'(bank)), .read_address(frame_read_slot),
            .read_data(bank_read[bank])
        );
    end

    assign quarter_row = bank_read[0] | bank_read[1] | bank_read[2] | bank_read[3];

    // Release queues
    logic [3:0]         release_pending;
    dir_release_t [3:0] release_head;
    logic [3:0]         release_pop;

    for (genvar port = 0; port < 4; port++) begin : g_release
        logic [2:0] level;
        sync_fifo #(.WIDTH($bits(dir_release_t)), .DEPTH_LOG2(2)) queue (
            .clk(clk), .rst(rst),
            .write_valid(release_valid[port]), .write_ready(release_ready[port]),
            .write_data(release_entry[port]),
            .read_valid(release_pending[port]), .read_ready(release_pop[port]),
            .read_data(release_head[port]), .level(level)
        );
    end

    // Held port requests, with their set worked out on arrival
    held_state_t [3:0]   held_state;
    logic [3:0][7:0]     held_set;
    logic [3:0]          held_take;
    logic [3:0]          held_done;
    logic [3:0]          held_park;
    logic [3:0]          held_requeue;
    logic [3:0]          held_retry;
    logic [3:0]          outcome_seen;
    walk_outcome_t [3:0] outcome_kept;
    logic [3:0]          lost_hold;
    logic [3:0]          cancel;

    for (genvar port = 0; port < 4; port++) begin : g_held
        assign request_ready[port] = ready && held_state[port] == HELD_IDLE;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int port = 0; port < 4; port++)
                held_state[port] <= HELD_IDLE;
        end else begin
            for (int port = 0; port < 4; port++) begin
                if (request_valid[port] && request_ready[port])
                    held_state[port] <= HELD_QUEUED;
                else if (held_take[port])
                    held_state[port] <= HELD_RUNNING;
                else if (held_done[port])
                    held_state[port] <= HELD_IDLE;
                else if (held_park[port])
                    held_state[port] <= HELD_WAITING;
                else if (held_retry[port])
                    held_state[port] <= HELD_QUEUED;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int port = 0; port < 4; port++)
            if (request_valid[port] && request_ready[port]) begin
                held_request[port] <= request[port];
                held_set[port] <= set_of(request[port].region, request[port].offset[27:16]);
            end
    end

    // Invalidation engine
    typedef enum logic [2:0] {
        INV_IDLE,
        INV_START,
        INV_SETS,
        INV_DRAIN,
        INV_DONE
    } invalidate_state_t;

    invalidate_state_t invalidate_state;
    logic [11:0] inv_region;
    logic        inv_whole;
    logic        inv_scan;
    logic [11:0] inv_first_group;
    logic [11:0] inv_last_group;
    logic [15:0] inv_lower_mask;
    logic [15:0] inv_upper_mask;
    logic [8:0]  inv_cursor;
    logic [8:0]  inv_steps;
    logic [7:0]  inv_set;
    logic [9:0]  pending_ways;
    logic [3:0]  pending_change;
    logic [3:0]  drain_change;
    logic [2:0]  drain_settle;
    logic        inv_op_wanted;
    logic        inv_op_taken;

    logic [16:0] requested_last;
    logic [15:0] last_page;
    logic [12:0] group_span;
    assign requested_last = {1'b0, invalidate_first_page} + invalidate_page_count - 17'd1;
    assign last_page = requested_last[16] ? 16'hFFFF : requested_last[15:0];
    assign group_span = requested_last[16:4] - {1'b0, invalidate_first_page[15:4]};

    assign invalidate_ready = ready && invalidate_state == INV_IDLE;
    assign inv_op_wanted = (invalidate_state == INV_START) || (invalidate_state == INV_SETS);

    // Scrubber
    logic [13:0] scrub_cursor;
    logic [10:0] scrub_timer;
    logic        scrub_wanted;
    logic        scrub_taken;

    // Fixups found after a frame read. A double error met by a LOOKUP returns its count and walks for it.
    typedef struct packed {
        logic        double_error;
        logic [7:0]  set;
        logic [1:0]  way;
        logic [3:0]  page;
        logic        parity;
        logic        lookup;
        logic [2:0]  port;
        logic [15:0] corrected;
    } fixup_t;

    logic       fixup_wanted;
    fixup_t     fixup;
    logic       fixup_counted;
    logic [2:0] fixup_waiter;

    assign fixup_counted = fixup.lookup && fixup.double_error;
    assign fixup_waiter = fixup_counted ? fixup.port : 3'd4;

    // Requester choice: fixup first, then round robin over ports, walker, invalidation, scrubber
    logic       selecting;
    logic       starting;
    logic [6:0] wants;
    logic [6:0] wants_held;
    logic [6:0] after_last;
    logic [6:0] pick_vector;
    logic [2:0] chosen;
    logic [1:0] chosen_port;
    logic       any_want;

    function automatic logic [6:0] first_of(input logic [6:0] requests);
        logic [6:0] result;
        logic       found;
        result = '0;
        found = 1'b0;
        for (int index = 0; index < 7; index++) begin
            result[index] = requests[index] && !found;
            found = found || requests[index];
        end
        return result;
    endfunction

    always_comb begin
        for (int port = 0; port < 4; port++)
            wants[port] = release_pending[port] || held_state[port] == HELD_QUEUED;
        wants[4] = fill_valid;
        wants[5] = inv_op_wanted;
        wants[6] = scrub_wanted;
    end

    // The choice is made in registered steps from the requests of three cycles before. This is safe because
    // a requester only withdraws by being served, and a served requester leaves the choice four cycles after
    // its operation starts, a cycle before the next one can start.
    logic [6:0] pick_next;

    assign pick_next = (|(wants_held & after_last)) ? first_of(wants_held & after_last) : first_of(wants_held);

    // The operation and set of the choice are registered with it, from the same cycle's state
    seq_op_t      candidate_op;
    logic [7:0]   candidate_set;
    dir_release_t candidate_release;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            wants_held <= '0;
            pick_vector <= '0;
            chosen <= '0;
            any_want <= 1'b0;
            after_last <= 7'b111_1110;
        end else begin
            wants_held <= wants;
            pick_vector <= pick_next;
            chosen <= '0;
            for (int index = 0; index < 7; index++)
                if (pick_vector[index])
                    chosen <= 3'(index);
            any_want <= |pick_vector && !selecting;
            if (selecting)
                after_last <= ~((7'd2 << chosen) - 7'd1);
        end
    end

    // The pick is one-hot, so the candidate is an OR of every requester's operation and set under its bit
    logic [6:0][2:0] source_op;
    logic [6:0][7:0] source_set;
    seq_op_t         pick_op;
    logic [7:0]      pick_set;
    dir_release_t    pick_release;

    always_comb begin
        for (int port = 0; port < 4; port++) begin
            if (release_pending[port]) begin
                source_op[port] = SEQ_RELEASE;
                source_set[port] = release_head[port].slot[9:2];
            end else begin
                source_op[port] = (held_request[port].op == DIR_LOOKUP) ? SEQ_LOOKUP : SEQ_PREFETCH;
                source_set[port] = held_set[port];
            end
        end
        source_op[4] = SEQ_FILL;
        source_set[4] = fill.set;
        source_op[5] = (invalidate_state == INV_START) ? SEQ_INVALIDATE_START : SEQ_INVALIDATE_SET;
        source_set[5] = inv_set;
        source_op[6] = SEQ_SCRUB;
        source_set[6] = scrub_cursor[13:6];

        pick_op = SEQ_PREFETCH;
        pick_set = '0;
        pick_release = '0;
        for (int index = 0; index < 7; index++) begin
            pick_op = seq_op_t'(pick_op | (pick_vector[index] ? source_op[index] : 3'd0));
            pick_set = pick_set | (pick_vector[index] ? source_set[index] : 8'd0);
        end
        for (int port = 0; port < 4; port++)
            pick_release = pick_release | (pick_vector[port] ? release_head[port] : '0);
    end

    always_ff @(posedge clk) begin
        candidate_op <= pick_op;
        candidate_set <= pick_set;
        candidate_release <= pick_release;
    end

    assign chosen_port = chosen[1:0];
    assign selecting = stage == STAGE_SELECT && ready && !fixup_wanted && any_want;
    assign starting = stage == STAGE_SELECT && (fixup_wanted || selecting);

    always_comb begin
        release_pop = '0;
        held_take = '0;
        if (selecting && chosen < 3'd4) begin
            if (candidate_op == SEQ_RELEASE)
                release_pop[chosen_port] = 1'b1;
            else
                held_take[chosen_port] = 1'b1;
        end
    end
    assign fill_taken = selecting && chosen == 3'd4;
    assign inv_op_taken = selecting && chosen == 3'd5;
    assign scrub_taken = selecting && chosen == 3'd6;

    // The set of the next operation addresses the metadata while the operation is chosen
    seq_op_t    next_op;
    logic [7:0] next_set;

    assign next_op = seq_op_t'(fixup_wanted ? SEQ_FIXUP : candidate_op);
    assign next_set = fixup_wanted ? fixup.set : candidate_set;

    assign meta_read_enable = starting;
    assign meta_read_set = next_set;

    // Operation registers, the operation also one-hot
    seq_op_t      op;
    logic [7:0]   op_is;
    logic [2:0]   op_port;
    logic [7:0]   op_set;
    logic [15:0]  op_tag;
    logic [1:0]   op_way;
    logic         op_parity;
    dir_request_t op_request;
    logic [16:0]  op_access_end;

    always_ff @(posedge clk) begin
        if (starting) begin
            op <= next_op;
            op_is <= 8'd1 << next_op;
            op_set <= next_set;
            op_request <= held_request[chosen_port];
            op_access_end <= {1'b0, held_request[chosen_port].offset[15:0]}
                             + 17'(held_request[chosen_port].length) - 17'd1;
            op_parity <= candidate_release.parity;
            if (!fixup_wanted)
                op_port <= chosen;
            if (chosen == 3'd4)
                op_tag <= fill.tag;
            else
                op_tag <= tag_of(held_request[chosen_port].region, held_request[chosen_port].offset[27:16]);
            if (chosen == 3'd6) begin
                op_page <= scrub_cursor[3:0];
                op_way <= scrub_cursor[5:4];
            end else begin
                op_page <= held_request[chosen_port].offset[15:12];
                op_way <= candidate_release.slot[1:0];
            end
        end
    end

    // Ways reserved for kept fills, one for each walk entry and at most one in a set
    logic [7:0]      reserve_valid;
    logic [7:0][7:0] reserve_set;
    logic [7:0][1:0] reserve_way;
    logic [3:0]      reserved_now;
    logic [3:0]      owned_now;

    always_comb begin
        reserved_now = '0;
        owned_now = '0;
        for (int entry = 0; entry < 8; entry++)
            if (reserve_valid[entry] && reserve_set[entry] == op_set) begin
                reserved_now[reserve_way[entry]] = 1'b1;
                if (op_is[SEQ_FILL] && fill.walk == 3'(entry))
                    owned_now[reserve_way[entry]] = 1'b1;
            end
    end

    // Hold the set, the nibble matches of its tags and its replaceable ways in the read stage, since block
    // RAM output is slow
    set_t            meta;
    logic [15:0]     tag_nibble_match;
    logic [3:0]      way_replaceable;
    logic [3:0]      way_hit;
    logic [3:0]      way_reserved;
    logic [3:0]      way_owned;

    always_ff @(posedge clk) begin
        if (stage == STAGE_READ) begin
            meta <= meta_read_data;
            way_reserved <= reserved_now;
            way_owned <= owned_now;
            for (int way = 0; way < 4; way++) begin
                way_t        entry;
                logic [15:0] tag;
                entry = meta_read_data[way];
                tag = entry.tag;
                for (int nibble = 0; nibble < 4; nibble++)
                    tag_nibble_match[4*way + nibble] <= tag[4*nibble +: 4] == op_tag[4*nibble +: 4];
                way_replaceable[way] <= entry.count0 == '0 && entry.count1 == '0 && !entry.pending;
            end
        end
    end

    // Compare stage: checks of every way, victim and invalidation coverage
    logic [3:0]       way_free;
    logic [3:0]       way_allowed;
    logic [3:0]       way_mapped;
    logic [3:0]       inv_covered;
    logic [3:0]       inv_at_first;
    logic [3:0]       inv_at_last;
    logic             hit;
    logic [1:0]       hit_way;
    logic             victim_found;
    logic [1:0]       victim_way;
    logic [1:0]       victim_pointer;
    logic [1:0]       free_way;
    logic [3:0]       replaceable_from_pointer;
    logic [1:0]       replace_step;
    logic [3:0]       way_usable;
    logic [3:0]       free_usable;
    logic [3:0]       replaceable_usable;
    way_t             hit_entry;
    way_t             scrub_entry;
    logic [15:0]      scrub_bitmap;

    always_comb begin
        for (int way = 0; way < 4; way++) begin
            way_t        entry;
            logic [15:0] bitmap;
            logic [11:0] group;
            entry = meta[way];
            bitmap = entry.bitmap;
            group = group_of(entry.tag, op_set);
            way_free[way] = !entry.valid;
            way_allowed[way] = entry.key_tag == op_request.key_tag && entry.pd == op_request.pd
                               && (entry.rights & op_request.rights) == op_request.rights
                               && op_access_end <= {1'b0, entry.end_mark};
            way_mapped[way] = bitmap[op_page];
            inv_covered[way] = entry.valid && entry.tag[15:4] == inv_region
                               && (inv_whole || (group >= inv_first_group && group <= inv_last_group));
            inv_at_first[way] = group == inv_first_group;
            inv_at_last[way] = group == inv_last_group;
        end
        for (int way = 0; way < 4; way++) begin
            way_t entry;
            entry = meta[way];
            way_hit[way] = entry.valid && &tag_nibble_match[4*way +: 4];
        end

        // A tag is held by one way at most, since a fill goes to the way that holds it
        hit = |way_hit;
        hit_way = {way_hit[2] || way_hit[3], way_hit[1] || way_hit[3]};

        // Victim: the way with the tag, a free way, then the first replaceable way from the shared pointer. A
        // reserved way serves only its own kept fill, even when it holds the fill's tag.
        way_usable = ~way_reserved | way_owned;
        free_usable = way_free & way_usable;
        replaceable_usable = way_replaceable & way_usable;
        free_way = 2'd0;
        for (int way = 3; way >= 0; way--)
            if (free_usable[way])
                free_way = 2'(way);
        for (int step = 0; step < 4; step++)
            replaceable_from_pointer[step] = replaceable_usable[2'(victim_pointer + 2'(step))];
        replace_step = 2'd0;
        for (int step = 3; step >= 0; step--)
            if (replaceable_from_pointer[step])
                replace_step = 2'(step);
        victim_found = hit ? way_usable[hit_way] : (|free_usable || |replaceable_usable);
        victim_way = hit ? hit_way : (|free_usable) ? free_way : victim_pointer + replace_step;
    end

    assign hit_entry = meta[hit_way];
    assign scrub_entry = meta[op_way];
    assign scrub_bitmap = scrub_entry.bitmap;

    // A LOOKUP or SCRUB reads its frame-store row as soon as the way is known
    assign frame_read_enable = stage == STAGE_COMPARE && (op_is[SEQ_LOOKUP] || op_is[SEQ_SCRUB]);
    assign frame_read_slot = {op_set, op_is[SEQ_SCRUB] ? op_way : hit_way};

    logic             meta_hit;
    logic [1:0]       meta_way;
    logic             page_mapped;
    logic             access_allowed;
    logic             target_parity;
    logic             meta_victim_found;
    logic [1:0]       meta_victim;
    logic             meta_victim_replaced;
    logic [3:0]       covered;
    logic [3:0]       covered_first;
    logic [3:0]       covered_last;
    logic [3:0][15:0] covered_mask;
    logic             scrub_bit_set;
    logic             fill_stale;
    logic             fill_owner;
    logic             fill_eldest;
    logic             fill_has_waiters;
    logic             set_reserved;
    logic             hit_reserved;
    logic [3:0]       fill_waiting;
    logic [2:0]       fill_waiting_count;
    logic [3:0]       waiting_lookup;

    always_comb
        for (int port = 0; port < 4; port++)
            waiting_lookup[port] = held_state[port] == HELD_WAITING && held_request[port].op == DIR_LOOKUP;

    // A fill's walk cannot turn stale during the operation, since only an INVALIDATE_START marks walks
    always_ff @(posedge clk) begin
        if (stage == STAGE_COMPARE) begin
            fill_stale <= walk_stale[fill.walk];
            fill_owner <= reserve_valid[fill.walk];
            fill_eldest <= walk_eldest[fill.walk];
            fill_has_waiters <= fill.waiters != '0;
            set_reserved <= |way_reserved;
            hit_reserved <= hit && way_reserved[hit_way];
            fill_waiting <= fill.waiters & waiting_lookup;
            fill_waiting_count <= 3'(fill.waiters[0] && waiting_lookup[0]) + 3'(fill.waiters[1] && waiting_lookup[1])
                                  + 3'(fill.waiters[2] && waiting_lookup[2]) + 3'(fill.waiters[3] && waiting_lookup[3]);
            meta_hit <= hit;
            meta_way <= op_is[SEQ_SCRUB] ? op_way : hit_way;
            page_mapped <= hit && way_mapped[hit_way];
            access_allowed <= way_allowed[hit_way];
            target_parity <= hit_entry.generation[0];
            meta_victim_found <= victim_found;
            meta_victim <= victim_way;
            meta_victim_replaced <= !hit && !(|free_usable) && victim_found;
            covered <= inv_covered;
            covered_first <= inv_at_first;
            covered_last <= inv_at_last;
            scrub_bit_set <= scrub_entry.valid && scrub_bitmap[op_page];
        end
    end

    // Answer in the modify stage
    dir_response_t answer;
    logic          answer_now;
    logic          lookup_counted;
    logic          lookup_blocked;
    logic          want_walk;
    logic          walk_waits;
    logic          frame_store_write;
    set_t          meta_next;
    logic [43:0]   meta_write_lanes;
    logic [3:0]    newly_pending;
    logic [3:0]    drained;

    always_comb begin
        answer.status = DIR_HIT;
        answer.frame = '0;
        answer.slot = {op_set, meta_way};
        answer.parity = target_parity;
        answer_now = 1'b0;
        lookup_counted = 1'b0;
        lookup_blocked = 1'b0;
        want_walk = 1'b0;
        walk_waits = 1'b0;
        frame_store_write = 1'b0;

        case (op)
            SEQ_PREFETCH: begin
                answer_now = 1'b1;
                if (!page_mapped) begin
                    answer.status = DIR_MISS;
                    want_walk = 1'b1;
                end else if (!access_allowed)
                    answer.status = DIR_DENY_KEY;
            end

            SEQ_LOOKUP: begin
                if (!page_mapped) begin
                    want_walk = 1'b1;
                    walk_waits = 1'b1;
                end else if (!access_allowed) begin
                    answer_now = 1'b1;
                    answer.status = DIR_DENY_KEY;
                end else if (hit_reserved) begin
                    // A hit on a way reserved for a kept fill takes no count and asks again, unless its port is lost
                    if (lost_hold[op_port[1:0]]) begin
                        answer_now = 1'b1;
                        answer.status = DIR_LOST;
                    end else
                        lookup_blocked = 1'b1;
                end else
                    lookup_counted = 1'b1;
            end

            SEQ_FILL: frame_store_write = !fill_stale && meta_victim_found;

            SEQ_FIXUP: begin
                if (fixup.double_error) begin
                    want_walk = 1'b1;
                    walk_waits = fixup_counted;
                end
            end

            default: ;
        endcase
    end

    // The closed generation has the other parity than the current one
    function automatic logic drains(input way_t entry, input logic parity);
        return entry.pending && parity != entry.generation[0]
               && (parity ? entry.count1 : entry.count0) == 7'd1;
    endfunction

    // Pages of a covered way inside the range
    always_comb begin
        for (int way = 0; way < 4; way++)
            covered_mask[way] = inv_whole ? 16'hFFFF : ((covered_first[way] ? inv_lower_mask : 16'hFFFF)
                                                         & (covered_last[way] ? inv_upper_mask : 16'hFFFF));
    end

    // Only the ways that the operation changes are written
    logic [3:0]  way_write;
    logic [1:0]  target_way;
    logic        target_written;
    logic        releasing;
    logic [1:0]  release_way;
    logic        release_parity;
    logic [15:0] fixup_page_mask;

    assign releasing = op_is[SEQ_RELEASE] || (op_is[SEQ_FIXUP] && fixup_counted);
    assign release_way = op_is[SEQ_RELEASE] ? op_way : fixup.way;
    assign release_parity = op_is[SEQ_RELEASE] ? op_parity : fixup.parity;
    assign fixup_page_mask = op_is[SEQ_FIXUP] ? 16'd1 << fixup.page : 16'd0;

    always_comb begin
        case (op)
            SEQ_RELEASE: target_way = op_way;
            SEQ_FILL:    target_way = meta_victim;
            SEQ_FIXUP:   target_way = fixup.way;
            default:     target_way = meta_way;
        endcase
        case (op)
            SEQ_LOOKUP:  target_written = lookup_counted;
            SEQ_RELEASE: target_written = 1'b1;
            SEQ_FILL:    target_written = frame_store_write;
            SEQ_FIXUP:   target_written = fixup.double_error;
            default:     target_written = 1'b0;
        endcase
        for (int way = 0; way < 4; way++) begin
            way_write[way] = op_is[SEQ_INVALIDATE_SET] ? covered[way] : target_written && target_way == 2'(way);
            for (int lane = 0; lane < 11; lane++)
                meta_write_lanes[11*way + lane] = way_write[way] && (op_is[SEQ_FILL] || !FILL_LANES[lane]);
        end
    end

    // Next contents of a written way. The fill-only lanes take the fill's fields without a choice.
    always_comb begin
        for (int way = 0; way < 4; way++) begin
            way_t       entry;
            way_t       next;
            logic       closed_used;
            logic       fresh;
            logic [2:0] taken;
            logic       down0;
            logic       down1;
            entry = meta[way];
            next = entry;
            fresh = op_is[SEQ_FILL] && !meta_hit;

            next.valid = 1'b1;
            next.tag = fill.tag;
            next.key_tag = fill.key_tag;
            next.rights = fill.rights;
            next.pd[4:0] = fill.pd[4:0];
            next.end_mark[15:7] = fill.end_mark[15:7];
            if (op_is[SEQ_FILL]) begin
                next.pd[7:5] = fill.pd[7:5];
                next.end_mark[6:0] = fill.end_mark[6:0];
                next.bitmap = fill.bitmap;
            end else
                next.bitmap = entry.bitmap & ~(op_is[SEQ_INVALIDATE_SET] ? covered_mask[way] : fixup_page_mask);

            // Generation, and the counts of the current and the closed one
            if (op_is[SEQ_INVALIDATE_SET])
                next.generation = entry.generation + 4'd1;
            // A fill takes one count for each LOOKUP waiting on its walk
            taken = op_is[SEQ_LOOKUP] ? 3'd1 : op_is[SEQ_FILL] ? fill_waiting_count : 3'd0;
            down0 = releasing && !release_parity;
            down1 = releasing && release_parity;
            next.count0 = (fresh ? 7'd0 : entry.count0)
                          + (down0 ? 7'h7F : entry.generation[0] ? 7'd0 : 7'(taken));
            next.count1 = (fresh ? 7'd0 : entry.count1)
                          + (down1 ? 7'h7F : entry.generation[0] ? 7'(taken) : 7'd0);

            // Invalidation pending
            closed_used = (entry.generation[0] ? entry.count1 : entry.count0) != 7'd0;
            drained[way] = releasing && release_way == 2'(way) && drains(entry, release_parity);
            newly_pending[way] = op_is[SEQ_INVALIDATE_SET] && covered[way] && closed_used;
            if (fresh || (releasing && drains(entry, release_parity)))
                next.pending = 1'b0;
            else if (op_is[SEQ_INVALIDATE_SET] && closed_used)
                next.pending = 1'b1;

            meta_next[way] = next;
        end
    end

    // A release leaves its way replaceable when it takes the last count. Pending needs no check, because it is
    // set only while the closed generation has a count and clears as that count drains.
    logic freeing;
    way_t released_entry;

    assign released_entry = meta[release_way];
    assign freeing = (release_parity ? released_entry.count1 : released_entry.count0) == 7'd1
                     && (release_parity ? released_entry.count0 : released_entry.count1) == 7'd0;

    // A corrected word goes back into the quarter row that the LOOKUP or SCRUB read. The fixup runs next,
    // so the quarter is still in frame_quad.
    logic [3:0][21:0] fixup_quarter;
    way_t             fixup_entry;

    always_comb begin
        fixup_quarter = frame_quad;
        fixup_quarter[fixup.page[1:0]] = secded_encode(fixup.corrected);
    end

    assign fixup_entry = meta[fixup.way];

    // A fill writes all four banks, a fixup only the bank of its page
    always_ff @(posedge clk) begin
        if (stage == STAGE_MODIFY) begin
            frame_write_slot <= op_is[SEQ_FIXUP] ? {fixup.set, fixup.way} : {op_set, meta_victim};
            frame_write_row <= op_is[SEQ_FIXUP] ? {4{fixup_quarter}} : fill.frames;
        end
    end

    // The quarter row leaves the modify stage. The write stage picks the page's word and finds whether it
    // holds an error, and the word is corrected a cycle later.
    logic             lookup_counted_hold;

    always_ff @(posedge clk) begin
        if (stage == STAGE_MODIFY) begin
            frame_quad <= quarter_row;
            lookup_counted_hold <= lookup_counted;
        end
    end

    // Walk offers leave registered after the modify stage, and the walker answers two cycles later
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            walk_offer <= 1'b0;
        else
            walk_offer <= (stage == STAGE_MODIFY) && want_walk;
    end

    always_ff @(posedge clk) begin
        walk_region <= op_is[SEQ_FIXUP] ? fixup_entry.tag[15:4] : op_request.region;
        walk_group <= op_is[SEQ_FIXUP] ? group_of(fixup_entry.tag, fixup.set) : op_request.offset[27:16];
        walk_waiter <= op_is[SEQ_FIXUP] ? fixup_waiter : (walk_waits ? op_port : 3'd4);
        walk_reserved <= walk_waits;
    end

    // Check the frame word of a LOOKUP or SCRUB in the write stage
    logic        frame_checking;
    logic        frame_bit;
    logic [21:0] frame_word;
    decoded_t    frame_decoded;

    assign frame_checking = stage == STAGE_WRITE && ((op_is[SEQ_LOOKUP] && lookup_counted_hold) || op_is[SEQ_SCRUB]);
    assign frame_bit = op_is[SEQ_SCRUB] ? scrub_bit_set : 1'b1;
    assign frame_word = frame_quad[op_page[1:0]];
    assign frame_decoded = secded_decode(frame_word);

    logic        frame_check;
    logic        frame_from_lookup;
    logic [2:0]  frame_port;
    logic [3:0]  frame_page;
    logic [7:0]  frame_set;
    logic [1:0]  frame_way;
    logic        frame_parity;
    logic        frame_bit_set;
    logic        frame_single;
    logic        frame_uncorrectable;
    logic [21:0] frame_held;
    decoded_t    frame_result;

    // The fixup fields are loaded on every write stage and read only while a fixup is wanted
    always_ff @(posedge clk) begin
        if (stage == STAGE_WRITE) begin
            fixup.double_error <= frame_decoded.uncorrectable;
            fixup.set <= op_set;
            fixup.way <= meta_way;
            fixup.page <= op_page;
            fixup.parity <= target_parity;
            fixup.lookup <= op_is[SEQ_LOOKUP];
            fixup.port <= op_port;

            frame_from_lookup <= op_is[SEQ_LOOKUP];
            frame_port <= op_port;
            frame_page <= op_page;
            frame_set <= op_set;
            frame_way <= meta_way;
            frame_parity <= target_parity;
            frame_bit_set <= frame_bit;
            frame_single <= frame_decoded.single;
            frame_uncorrectable <= frame_decoded.uncorrectable;
            frame_held <= frame_word;
        end
        if (frame_check)
            fixup.corrected <= frame_result.data;
    end

    assign frame_result = secded_decode(frame_held);

    // Events
    logic        event_push;
    event_t      event_push_data;
    logic        event_space;
    logic [3:0]  event_level;

    sync_fifo #(.WIDTH(64), .DEPTH_LOG2(3)) event_queue (
        .clk(clk), .rst(rst),
        .write_valid(event_push), .write_ready(event_space), .write_data(event_push_data),
        .read_valid(event_valid), .read_ready(event_ready), .read_data(event_entry), .level(event_level)
    );

    function automatic dir_response_t denial(input walk_outcome_t result);
        dir_response_t answer_out;
        answer_out.status = dir_status_t'((result == WALK_DENIED) ? DIR_DENY_MAP : DIR_ERROR);
        answer_out.frame = '0;
        answer_out.slot = '0;
        answer_out.parity = 1'b0;
        return answer_out;
    endfunction

    function automatic dir_response_t granted(input logic [15:0] frame, input logic [9:0] slot, input logic parity);
        dir_response_t answer_out;
        answer_out.status = DIR_HIT;
        answer_out.frame = frame;
        answer_out.slot = slot;
        answer_out.parity = parity;
        return answer_out;
    endfunction

    // Answers: a granted frame, then a walk's denial or error, then a modify-stage answer, which leaves a
    // cycle after the modify stage
    logic                granting;
    logic                answering;
    dir_response_t       answer_held;
    logic [1:0]          answer_port;
    logic [3:0]          port_answer_valid;
    dir_response_t [3:0] port_answer;

    assign granting = frame_check && frame_from_lookup && !frame_uncorrectable;

    // Answer a lost port's waiting LOOKUP at once without a count. A FILL between its read and modify stages
    // may already have counted the waiter, so the answer waits for that FILL to grant it instead.
    dir_response_t lost_answer;
    logic          fill_busy;

    assign lost_answer = {DIR_LOST, 27'd0};
    assign fill_busy = op_is[SEQ_FILL] && (stage == STAGE_READ || stage == STAGE_COMPARE || stage == STAGE_MODIFY);

    always_comb
        for (int port = 0; port < 4; port++)
            cancel[port] = lost_hold[port] && held_state[port] == HELD_WAITING && !held_done[port]
                           && !fill_granted[port] && !fill_busy
                           && !(outcome_seen[port] && outcome_kept[port] != WALK_DONE);

    // Hold a loss until the port's request has been answered, since the loss can be shorter than a walk
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            lost_hold <= '0;
            waiter_drop <= '0;
        end else begin
            waiter_drop <= cancel;
            for (int port = 0; port < 4; port++)
                lost_hold[port] <= port_lost[port] || (lost_hold[port] && held_state[port] != HELD_IDLE);
        end
    end

    // Answer every LOOKUP that a placed fill has counted, with the frame that the walker picked for it
    dir_response_t [3:0] fill_answer;
    logic [3:0][15:0]    waiter_frames;
    logic                victim_parity;

    assign waiter_frames = fill.waiter_frames;
    assign victim_parity = meta[meta_victim].generation[0];

    always_ff @(posedge clk) begin
        if (stage == STAGE_MODIFY)
            for (int port = 0; port < 4; port++)
                fill_answer[port] <= granted(waiter_frames[port], {op_set, meta_victim}, victim_parity);
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            answering <= 1'b0;
        else
            answering <= stage == STAGE_MODIFY && (op_is[SEQ_PREFETCH] || (op_is[SEQ_LOOKUP] && answer_now));
    end

    always_ff @(posedge clk) begin
        if (stage == STAGE_MODIFY) begin
            answer_held <= answer;
            answer_port <= op_port[1:0];
        end
    end

    always_comb begin
        for (int port = 0; port < 4; port++) begin
            port_answer_valid[port] = 1'b1;
            if (granting && frame_port[1:0] == 2'(port))
                port_answer[port] = granted(frame_result.data, {frame_set, frame_way}, frame_parity);
            else if (fill_granted[port])
                port_answer[port] = fill_answer[port];
            else if (outcome_seen[port] && held_state[port] == HELD_WAITING && outcome_kept[port] != WALK_DONE)
                port_answer[port] = denial(walk_outcome_t'(outcome_kept[port]));
            else if (cancel[port])
                port_answer[port] = lost_answer;
            else begin
                port_answer[port] = answer_held;
                port_answer_valid[port] = answering && answer_port == 2'(port);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int port = 0; port < 4; port++)
            if (port_answer_valid[port])
                response[port] <= port_answer[port];
    end

    // Sequencer
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            stage <= STAGE_SWEEP;
            sweep_set <= '0;
            swept <= 1'b0;
            victim_pointer <= '0;
            meta_write_enable <= '0;
            frame_write_enable <= '0;
            response_valid <= '0;
            held_done <= '0;
            held_park <= '0;
            held_requeue <= '0;
            fill_placed <= 1'b0;
            fill_kept <= 1'b0;
            fill_granted <= '0;
            stale_mark <= 1'b0;
            set_event <= 1'b0;
            frame_check <= 1'b0;
            fixup_wanted <= 1'b0;
            uses_outstanding <= '0;
            pending_ways <= '0;
            event_push <= 1'b0;
            pending_change <= '0;
            drain_change <= '0;
            reserve_valid <= '0;
        end else begin
            meta_write_enable <= '0;
            frame_write_enable <= '0;
            held_park <= '0;
            held_requeue <= '0;
            fill_placed <= 1'b0;
            fill_kept <= 1'b0;
            fill_granted <= '0;
            stale_mark <= 1'b0;
            set_event <= 1'b0;
            frame_check <= 1'b0;
            event_push <= 1'b0;
            pending_change <= '0;
            drain_change <= '0;

            // Count ways whose closed generation still has uses, a cycle after the modify stage
            pending_ways <= pending_ways
                            + 10'(pending_change[0]) + 10'(pending_change[1])
                            + 10'(pending_change[2]) + 10'(pending_change[3])
                            - 10'(drain_change[0]) - 10'(drain_change[1])
                            - 10'(drain_change[2]) - 10'(drain_change[3]);

            response_valid <= port_answer_valid;
            held_done <= port_answer_valid;

            case (stage)
                // Clear every set after reset, since block RAM keeps its contents
                STAGE_SWEEP: begin
                    meta_write_enable <= '1;
                    meta_write_set <= sweep_set[7:0];
                    meta_write_data <= '0;
                    sweep_set <= sweep_set + 9'd1;
                    if (sweep_set == 9'd255) begin
                        stage <= STAGE_SELECT;
                        swept <= 1'b1;
                    end
                end

                STAGE_SELECT:
                    if (starting)
                        stage <= STAGE_READ;

                STAGE_READ:
                    stage <= STAGE_COMPARE;

                STAGE_COMPARE:
                    stage <= STAGE_MODIFY;

                STAGE_MODIFY: begin
                    meta_write_set <= op_set;
                    meta_write_data <= meta_next;
                    meta_write_enable <= meta_write_lanes;

                    if (lookup_counted)
                        uses_outstanding <= uses_outstanding + 7'd1;
                    if (op_is[SEQ_RELEASE] || (op_is[SEQ_FIXUP] && fixup_counted))
                        uses_outstanding <= uses_outstanding - 7'd1;
                    if (frame_store_write)
                        uses_outstanding <= uses_outstanding + 7'(fill_waiting_count);

                    if (op_is[SEQ_FILL]) begin
                        if (fill_stale || meta_victim_found) begin
                            fill_placed <= 1'b1;
                            if (frame_store_write)
                                fill_granted <= fill_waiting;
                            if (!fill_stale && meta_victim_replaced)
                                victim_pointer <= meta_victim + 2'd1;
                            reserve_valid[fill.walk] <= 1'b0;
                        end else begin
                            fill_kept <= 1'b1;
                            // The oldest kept fill of a set reserves a way, whose counts then only fall
                            if (!fill_owner && fill_eldest && fill_has_waiters && !set_reserved) begin
                                reserve_valid[fill.walk] <= 1'b1;
                                reserve_set[fill.walk] <= op_set;
                                reserve_way[fill.walk] <= victim_pointer;
                            end
                        end
                        frame_write_enable <= {4{frame_store_write}};
                    end

                    if (lookup_blocked)
                        held_requeue[op_port[1:0]] <= 1'b1;

                    if (op_is[SEQ_FIXUP]) begin
                        fixup_wanted <= 1'b0;
                        if (!fixup.double_error)
                            frame_write_enable <= 4'd1 << fixup.page[3:2];
                    end

                    if (op_is[SEQ_INVALIDATE_START])
                        stale_mark <= 1'b1;

                    pending_change <= newly_pending;
                    drain_change <= drained;

                    set_event <= releasing && freeing;
                    set_event_set <= op_set;

                    stage <= STAGE_WRITE;
                end

                // A frame error holds the next selection for its fixup
                STAGE_WRITE: begin
                    frame_check <= frame_checking;
                    fixup_wanted <= frame_checking && frame_bit && (frame_decoded.single || frame_decoded.uncorrectable);
                    stage <= STAGE_SELECT;
                end

                default: stage <= STAGE_SELECT;
            endcase

            // Drop the reservation of every walk that has ended
            for (int entry = 0; entry < 8; entry++)
                if (walk_ended[entry])
                    reserve_valid[entry] <= 1'b0;

            // A request that missed waits for its walk, or asks again if no walk entry was free. A lost port's
            // request parks either way, to be answered DIR_LOST.
            if (walk_answer_valid && walk_answer_waiter != 3'd4) begin
                if (walk_accepted || lost_hold[walk_answer_waiter[1:0]])
                    held_park[walk_answer_waiter[1:0]] <= 1'b1;
                else
                    held_requeue[walk_answer_waiter[1:0]] <= 1'b1;
            end

            // Report a frame error the cycle after its decode
            if (frame_check && frame_bit_set && (frame_single || frame_uncorrectable))
                event_push <= event_space;
        end
    end

    always_ff @(posedge clk) begin
        event_push_data.word0 <= {24'd0, frame_uncorrectable ? EVENT_SECDED_FATAL : EVENT_SECDED_FIXED};
        event_push_data.word1 <= {18'd0, frame_set, frame_way, frame_page};
    end

    // Walk outcomes send parked requests back into the sequencer or answer them
    always_comb begin
        held_retry = held_requeue;
        for (int port = 0; port < 4; port++) begin
            if (outcome_seen[port] && held_state[port] == HELD_WAITING && outcome_kept[port] == WALK_DONE)
                held_retry[port] = 1'b1;
            if (cancel[port])
                held_retry[port] = 1'b0;
        end
    end

    // Keep a walk outcome until its request has parked, since a walk can end before the park lands
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            outcome_seen <= '0;
        end else begin
            for (int port = 0; port < 4; port++) begin
                if (request_valid[port] && request_ready[port])
                    outcome_seen[port] <= 1'b0;
                else if (outcome_valid[port])
                    outcome_seen[port] <= 1'b1;
                else if (held_state[port] == HELD_WAITING && outcome_seen[port])
                    outcome_seen[port] <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int port = 0; port < 4; port++)
            if (outcome_valid[port])
                outcome_kept[port] <= outcome[port];
    end

    // Invalidation sequence
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            invalidate_state <= INV_IDLE;
            invalidate_done <= 1'b0;
        end else begin
            invalidate_done <= 1'b0;
            case (invalidate_state)
                INV_IDLE:
                    if (invalidate_valid && invalidate_ready)
                        invalidate_state <= INV_START;

                INV_START:
                    if (inv_op_taken)
                        invalidate_state <= INV_SETS;

                INV_SETS:
                    if (inv_op_taken && inv_cursor + 9'd1 == inv_steps)
                        invalidate_state <= INV_DRAIN;

                // Wait for the last set operation to write and every closed generation to drain
                INV_DRAIN:
                    if (drain_settle == 3'd0 && pending_ways == '0)
                        invalidate_state <= INV_DONE;

                INV_DONE: begin
                    invalidate_done <= 1'b1;
                    invalidate_state <= INV_IDLE;
                end

                default: invalidate_state <= INV_IDLE;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (invalidate_state == INV_IDLE && invalidate_valid && invalidate_ready) begin
            inv_region <= invalidate_region;
            inv_whole <= invalidate_page_count == '0;
            inv_first_group <= invalidate_first_page[15:4];
            inv_last_group <= last_page[15:4];
            inv_lower_mask <= 16'hFFFF << invalidate_first_page[3:0];
            inv_upper_mask <= 16'hFFFF >> (4'd15 - last_page[3:0]);
            inv_scan <= invalidate_page_count == '0 || group_span >= 13'd16;
            inv_steps <= (invalidate_page_count == '0 || group_span >= 13'd16) ? 9'd256 : 9'(group_span) + 9'd1;
            inv_cursor <= '0;
        end else if (invalidate_state == INV_SETS && inv_op_taken) begin
            inv_cursor <= inv_cursor + 9'd1;
        end

        if (invalidate_state == INV_SETS && inv_op_taken)
            drain_settle <= 3'd6;
        else if (drain_settle != 3'd0)
            drain_settle <= drain_settle - 3'd1;

        // The set trails the cursor by a cycle, and no operation is chosen that soon after it moves
        inv_set <= inv_scan ? inv_cursor[7:0] : set_of(inv_region, inv_first_group + 12'(inv_cursor));
    end

    assign stale_region = inv_region;
    assign stale_first_group = inv_first_group;
    assign stale_last_group = inv_last_group;
    assign stale_whole = inv_whole;

    // Scrub one frame word every interval
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            scrub_timer <= '0;
            scrub_cursor <= '0;
            scrub_wanted <= 1'b0;
        end else begin
            if (scrub_taken) begin
                scrub_wanted <= 1'b0;
                scrub_cursor <= scrub_cursor + 14'd1;
            end else if (scrub_timer == 11'(SCRUB_INTERVAL - 1)) begin
                scrub_wanted <= 1'b1;
            end
            scrub_timer <= (scrub_timer == 11'(SCRUB_INTERVAL - 1)) ? '0 : scrub_timer + 11'd1;
        end
    end

endmodule
