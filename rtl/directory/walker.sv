// Region table walker

module walker
    import rnic_pkg::*;
    import dir_pkg::*;
(
    input  logic                  clk,
    input  logic                  rst,
    output logic                  ready,
    input  logic [27:6]           region_table_base,

    input  logic                  walk_offer,
    input  logic [11:0]           walk_region,
    input  logic [11:0]           walk_group,
    input  logic [2:0]            walk_waiter,
    input  logic                  walk_reserved,
    output logic                  walk_answer_valid,
    output logic                  walk_accepted,
    output logic [2:0]            walk_answer_waiter,
    input  dir_request_t [3:0]    held_request,
    output logic [3:0]            outcome_valid,
    output walk_outcome_t [3:0]   outcome,
    output logic                  fill_valid,
    input  logic                  fill_taken,
    output fill_t                 fill,
    output logic [7:0]            walk_stale,
    input  logic                  fill_placed,
    input  logic                  fill_kept,
    input  logic [3:0]            fill_granted,
    input  logic                  stale_mark,
    input  logic [11:0]           stale_region,
    input  logic [11:0]           stale_first_group,
    input  logic [11:0]           stale_last_group,
    input  logic                  stale_whole,
    input  logic                  set_event,
    input  logic [7:0]            set_event_set,
    output logic [7:0]            walk_eldest,
    output logic [7:0]            walk_ended,
    input  logic [3:0]            waiter_drop,

    output logic [2:0]            request_valid,
    input  logic [2:0]            request_ready,
    output chan_request_t [2:0]   request,
    input  logic [2:0]            response_valid,
    output logic [2:0]            response_ready,
    input  chan_response_t [2:0]  response,
    input  logic [2:0]            read_data_valid,
    output logic [2:0]            read_data_ready,
    input  logic [2:0][63:0]      read_data,
    input  logic [2:0]            read_data_error
);

    typedef enum logic [3:0] {
        WALK_FREE,
        WALK_CACHE_READ,
        WALK_CACHE_CHECK,
        WALK_DESCRIPTOR_READ,
        WALK_DESCRIPTOR_WAIT,
        WALK_LIST_READ,
        WALK_LIST_WAIT,
        WALK_EVALUATE,
        WALK_EVALUATING,
        WALK_OFFER,
        WALK_OFFERED,
        WALK_KEPT,
        WALK_ANSWER,
        WALK_ANSWERING
    } walk_state_t;

    // Pick the lowest requesting entry, one-hot
    function automatic logic [7:0] first_of(input logic [7:0] wants);
        logic [7:0] result;
        logic       found;
        result = '0;
        found = 1'b0;
        for (int index = 0; index < 8; index++) begin
            result[index] = wants[index] && !found;
            found = found || wants[index];
        end
        return result;
    endfunction

    // Pick the first requesting entry after the given one, one-hot
    function automatic logic [7:0] first_after(input logic [7:0] wants, input logic [2:0] last);
        logic [7:0] later;
        later = wants & ~((8'd2 << last) - 8'd1);
        return (|later) ? first_of(later) : first_of(wants);
    endfunction

    function automatic logic [2:0] index_of(input logic [7:0] onehot);
        logic [2:0] result;
        result = '0;
        for (int index = 0; index < 8; index++)
            if (onehot[index])
                result = result | 3'(index);
        return result;
    endfunction

    // Channel of a chunk as channel_of gives it, from a tree of base-16 digit residues. The residues are
    // tables, so that each step is one LUT level.
    function automatic logic [1:0] digit_residue(input logic [3:0] digit);
        case (digit)
            4'd0, 4'd3, 4'd6, 4'd9, 4'd12, 4'd15: return 2'd0;
            4'd1, 4'd4, 4'd7, 4'd10, 4'd13:       return 2'd1;
            default:                              return 2'd2;
        endcase
    endfunction

    function automatic logic [1:0] residue_sum(input logic [1:0] left, input logic [1:0] right);
        return digit_residue({2'd0, left} + {2'd0, right});
    endfunction

    function automatic logic [1:0] chunk_channel(input logic [21:0] chunk);
        logic [4:0][1:0] digit;
        for (int index = 0; index < 5; index++)
            digit[index] = digit_residue(chunk[4*index +: 4]);
        return residue_sum(residue_sum(residue_sum(digit[0], digit[1]), residue_sum(digit[2], digit[3])),
                           residue_sum(digit[4], chunk[21:20]));
    endfunction

    // Find the region's end inside a group
    function automatic logic [15:0] end_of(input logic [27:0] last, input logic [11:0] group);
        return (last[27:16] == group) ? last[15:0] : 16'hFFFF;
    endfunction

    // Walk table, in packed vectors so that synthesis keeps every entry in its own flip-flops
    walk_state_t [7:0] entry_state;
    logic [7:0][11:0]  entry_region;
    logic [7:0][11:0]  entry_group;
    logic [7:0][7:0]   entry_set;
    logic [7:0][3:0]   entry_waiters;
    logic [7:0]  entry_listed;
    logic [7:0]  entry_stale;
    logic [7:0]  entry_nocache;
    logic [7:0]  entry_error;
    logic [7:0]  entry_fetched;
    logic [3:0]  free_count;
    logic [7:0]  entry_queued;
    logic [7:0]  entry_rerun;
    logic [63:0] entry_older;
    logic [63:0] same_set;

    assign walk_stale = entry_stale;

    logic [7:0] entry_free;
    logic [7:0] entry_joinable;
    logic [7:0] wants_cache;
    logic [7:0] wants_read;
    logic [7:0] wants_list;
    logic [7:0] wants_evaluate;
    logic [7:0] wants_offer;
    logic [7:0] wants_answer;

    // Each engine is the only one to move a walk out of the state that it serves, and it stays busy for a
    // cycle at least after each pick, so its pick can be made a cycle ahead.
    logic [7:0] cache_pick;
    logic [7:0] read_pick;
    logic [7:0] evaluate_pick;
    logic [7:0] offer_pick;
    logic [2:0] offer_previous;
    logic [7:0] answer_pick;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            cache_pick <= '0;
            read_pick <= '0;
            evaluate_pick <= '0;
            offer_pick <= '0;
            answer_pick <= '0;
        end else begin
            cache_pick <= first_of(wants_cache);
            read_pick <= first_of(wants_read);
            evaluate_pick <= first_of(wants_evaluate);
            offer_pick <= first_after(wants_offer, offer_previous);
            answer_pick <= first_of(wants_answer);
        end
    end

    always_comb begin
        for (int index = 0; index < 8; index++) begin
            entry_free[index] = entry_state[index] == WALK_FREE;
            entry_joinable[index] = entry_state[index] >= WALK_CACHE_READ && entry_state[index] <= WALK_LIST_WAIT
                                    && !entry_stale[index];
            wants_cache[index] = entry_state[index] == WALK_CACHE_READ;
            wants_read[index] = entry_state[index] == WALK_DESCRIPTOR_READ || entry_state[index] == WALK_LIST_READ;
            wants_list[index] = entry_state[index] == WALK_LIST_READ;
            wants_evaluate[index] = entry_state[index] == WALK_EVALUATE;
            wants_offer[index] = entry_state[index] == WALK_OFFER;
            wants_answer[index] = entry_state[index] == WALK_ANSWER;
        end
    end

    // Sweep the descriptor cache after reset
    logic [9:0] sweep;
    logic       swept;

    assign swept = sweep[9];
    assign ready = swept;

    // Match an offer against the table while it is registered. The sequencer offers at most one walk per
    // operation, so no allocation falls between the match and its use.
    logic        offer_held;
    logic [11:0] offer_region;
    logic [11:0] offer_group;
    logic [2:0]  offer_waiter;
    logic        offer_reserved;
    logic [7:0]  offer_match;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            offer_held <= 1'b0;
        else
            offer_held <= walk_offer;
    end

    always_ff @(posedge clk) begin
        offer_region <= walk_region;
        offer_group <= walk_group;
        offer_waiter <= walk_waiter;
        offer_reserved <= walk_reserved;
        for (int index = 0; index < 8; index++)
            offer_match[index] <= entry_region[index] == walk_region && entry_group[index] == walk_group;
    end

    // Keep four entries for the LOOKUPs at the heads of the issue orders. The decision is applied to the
    // table a cycle later. A walk that can be joined cannot be answered that soon, so the added waiter is
    // always seen.
    logic       join_found;
    logic       allocate;
    logic       accepting;
    logic [7:0] join_vector;
    logic [7:0] allocate_vector;
    logic [2:0] allocate_entry;
    logic [3:0] offer_bit;

    assign join_found = |(offer_match & entry_joinable);
    assign allocate = offer_held && swept && !join_found
                      && (offer_reserved ? free_count != 4'd0 : free_count >= 4'd5);
    assign accepting = offer_held && swept && (join_found || allocate);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            walk_answer_valid <= 1'b0;
            join_vector <= '0;
            allocate_vector <= '0;
        end else begin
            walk_answer_valid <= offer_held;
            join_vector <= (offer_held && swept) ? first_of(offer_match & entry_joinable) : 8'd0;
            allocate_vector <= allocate ? first_of(entry_free) : 8'd0;
        end
    end

    always_ff @(posedge clk) begin
        walk_accepted <= accepting;
        walk_answer_waiter <= offer_waiter;
        offer_bit <= (offer_waiter == 3'd4) ? 4'd0 : 4'd1 << offer_waiter[1:0];
        allocate_entry <= index_of(first_of(entry_free));
    end

    // Copy the region and group of each walk to LUT RAM for the engines that read them by index
    logic [11:0] region_store [8];
    logic [11:0] group_store [8];

    always_ff @(posedge clk) begin
        if (|allocate_vector) begin
            region_store[allocate_entry] <= offer_region;
            group_store[allocate_entry] <= offer_group;
        end
    end

    // Descriptor cache, indexed by region bits 8:0 and tagged with bits 11:9
    logic        cache_read_enable;
    logic [8:0]  cache_read_index;
    logic [85:0] cache_read_data;
    logic        cache_write_enable;
    logic [8:0]  cache_write_index;
    logic [85:0] cache_write_data;

    dir_ram #(.WIDTH(86), .DEPTH_LOG2(9)) descriptor_cache (
        .clk, .write_enable(cache_write_enable), .write_address(cache_write_index),
        .write_data(cache_write_data),
        .read_enable(cache_read_enable), .read_clear(1'b0), .read_address(cache_read_index),
        .read_data(cache_read_data)
    );

    // Keep each walk's descriptor in LUT RAM, a copy for each reader
    logic         install_valid;
    logic [2:0]   install_entry;
    descriptor_t  install_descriptor;
    logic         install_fetched;
    region_info_t info_store [8];
    logic [21:0]  base_store [8];

    always_ff @(posedge clk) begin
        if (install_valid) begin
            info_store[install_entry] <= install_descriptor.info;
            base_store[install_entry] <= install_descriptor.list_base;
        end
    end

    // Page-list frames of each walk, even and odd pages
    logic        frame_write;
    logic [5:0]  frame_write_address;
    logic [15:0] frame_write_even;
    logic [15:0] frame_write_odd;
    logic        frame_read;
    logic [5:0]  frame_read_address;
    logic [15:0] frame_read_even;
    logic [15:0] frame_read_odd;

    dir_ram #(.WIDTH(16), .DEPTH_LOG2(6)) frames_even (
        .clk, .write_enable(frame_write), .write_address(frame_write_address), .write_data(frame_write_even),
        .read_enable(frame_read), .read_clear(1'b0), .read_address(frame_read_address), .read_data(frame_read_even)
    );
    dir_ram #(.WIDTH(16), .DEPTH_LOG2(6)) frames_odd (
        .clk, .write_enable(frame_write), .write_address(frame_write_address), .write_data(frame_write_odd),
        .read_enable(frame_read), .read_clear(1'b0), .read_address(frame_read_address), .read_data(frame_read_odd)
    );

    // Look descriptors up in the cache, one walk at a time
    typedef enum logic [2:0] {
        CACHE_IDLE,
        CACHE_ISSUE,
        CACHE_READ,
        CACHE_CHECK,
        CACHE_INSTALL
    } cache_state_t;

    cache_state_t cache_state;
    logic [2:0]   cache_entry;
    logic [2:0]   cache_region_high;
    logic         cache_hit;
    descriptor_t  cache_descriptor;
    logic [7:0]   cache_vector;
    logic         cache_missed;
    logic         cache_write_next;

    assign cache_vector = (cache_state == CACHE_IDLE && swept) ? cache_pick : 8'd0;
    assign cache_missed = cache_state == CACHE_INSTALL && !cache_hit;

    // Issue channel reads in three steps, one read at a time
    logic        read_pick_valid;
    logic [2:0]  read_pick_entry;
    logic        read_pick_list;
    logic        read_add_valid;
    logic [2:0]  read_add_entry;
    logic        read_add_list;
    logic [21:0] read_add_chunk;
    logic        read_issue_valid;
    logic [2:0]  read_issue_entry;
    logic        read_issue_list;
    logic [21:0] read_issue_chunk;
    logic [1:0]  read_issue_channel;
    logic [7:0]  read_vector;
    logic        read_sent;

    assign read_vector = (swept && !read_pick_valid && !read_add_valid && !read_issue_valid) ? read_pick : 8'd0;
    assign read_sent = read_issue_valid && request_ready[read_issue_channel];

    chan_request_t read_request;

    always_comb begin
        read_request.chunk = read_issue_chunk;
        read_request.write = 1'b0;
        read_request.lock = 1'b0;
        read_request.byte_mask = '1;
        read_request.requester = 3'(REQUESTER_WALKER);
        read_request.tag = {4'd0, read_issue_list, read_issue_entry};
        request_valid = '0;
        if (read_issue_valid)
            request_valid[read_issue_channel] = 1'b1;
    end

    assign request = {3{read_request}};

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            read_pick_valid <= 1'b0;
            read_add_valid <= 1'b0;
            read_issue_valid <= 1'b0;
        end else begin
            read_pick_valid <= |read_vector;
            read_add_valid <= read_pick_valid;
            if (read_add_valid)
                read_issue_valid <= 1'b1;
            else if (read_sent)
                read_issue_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        read_pick_entry <= index_of(read_vector);
        read_pick_list <= |(read_vector & wants_list);

        // A page list is read at its group, a descriptor in the table block of four regions
        read_add_entry <= read_pick_entry;
        read_add_list <= read_pick_list;
        if (read_pick_list)
            read_add_chunk <= base_store[read_pick_entry] + 22'(group_store[read_pick_entry]);
        else
            read_add_chunk <= region_table_base + 22'(region_store[read_pick_entry][11:2]);

        if (read_add_valid) begin
            read_issue_entry <= read_add_entry;
            read_issue_list <= read_add_list;
            read_issue_chunk <= read_add_chunk;
            read_issue_channel <= chunk_channel(read_add_chunk);
        end
    end

    // Collect responses
    typedef enum logic {
        COLLECT_IDLE,
        COLLECT_DATA
    } collect_state_t;

    collect_state_t collect_state;
    logic [1:0]     collect_channel;
    logic [1:0]     next_channel;
    logic [2:0]     collect_entry;
    logic           collect_list;
    logic [2:0]     collect_beat;
    logic           collect_slot_beat;
    descriptor_t    collect_descriptor;
    logic           collect_install;

    // Take the channels in turn, starting after the last one served
    always_comb begin
        case (collect_channel)
            2'd0:    next_channel = response_valid[1] ? 2'd1 : response_valid[2] ? 2'd2 : response_valid[0] ? 2'd0 : 2'd0;
            2'd1:    next_channel = response_valid[2] ? 2'd2 : response_valid[0] ? 2'd0 : response_valid[1] ? 2'd1 : 2'd1;
            default: next_channel = response_valid[0] ? 2'd0 : response_valid[1] ? 2'd1 : response_valid[2] ? 2'd2 : 2'd2;
        endcase
    end

    // Both readies are registered. The header ready is raised for the picked channel in every
    // cycle before an idle one, and a header is taken when that channel shows one.
    logic response_take;
    assign response_take = (response_ready & response_valid) != '0;

    logic [63:0]    beat_data;
    logic           beat_valid;
    logic           beat_cut;
    logic           beat_error;
    logic           collect_error;
    chan_response_t taken_response;
    logic [2:0]     taken_entry;

    // Register each beat as it arrives, so the hop from the channel ends on flip-flops
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            beat_valid <= 1'b0;
        else
            beat_valid <= collect_state == COLLECT_DATA && read_data_valid[collect_channel];
    end

    always_ff @(posedge clk) begin
        beat_data <= read_data[collect_channel];
        beat_cut  <= read_data_error[collect_channel];
    end

    assign beat_error = collect_error || beat_cut;
    assign taken_response = response[collect_channel];
    assign taken_entry = taken_response.tag[2:0];
    assign collect_slot_beat = collect_beat[2:1] == region_store[collect_entry][1:0];

    // Pages inside the region, kept at install, and the bitmap of each walk once its page list is read
    logic [15:0] mask_store [8];
    logic [15:0] bitmap_store [8];
    logic [15:0] collect_pages;
    logic [15:0] pages_next;

    always_comb begin
        pages_next = collect_pages;
        pages_next[{collect_beat, 1'b0}] = page_valid(beat_data[31:0]);
        pages_next[{collect_beat, 1'b1}] = page_valid(beat_data[63:32]);
    end

    always_ff @(posedge clk) begin
        if (beat_valid && collect_list && collect_beat == 3'd7)
            bitmap_store[collect_entry] <= mask_store[collect_entry] & pages_next;
    end

    function automatic logic page_valid(input logic [31:0] list_entry);
        return list_entry[31] && list_entry[15:0] < 16'(FRAME_LIMIT);
    endfunction

    // Failed reads and page-list beats, applied to the table a cycle later
    logic       failed_valid;
    logic [2:0] failed_entry;
    logic       mark_valid;
    logic       mark_last;
    logic [2:0] mark_entry;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            collect_state <= COLLECT_IDLE;
            collect_channel <= '0;
            collect_install <= 1'b0;
            failed_valid <= 1'b0;
            mark_valid <= 1'b0;
            frame_write <= 1'b0;
            response_ready <= '0;
            read_data_ready <= '0;
        end else begin
            failed_valid <= 1'b0;
            mark_valid <= 1'b0;
            frame_write <= 1'b0;
            collect_install <= 1'b0;
            response_ready <= '0;

            case (collect_state)
                COLLECT_IDLE: begin
                    if (response_take && !taken_response.error) begin
                        read_data_ready[collect_channel] <= 1'b1;
                        collect_state <= COLLECT_DATA;
                    end else begin
                        if (response_take)
                            failed_valid <= 1'b1;
                        // Take nothing before the table sweep after reset has ended
                        collect_channel <= next_channel;
                        response_ready[next_channel] <= swept;
                    end
                end

                // A channel reset can cut the read after good beats, so it fails at its last beat
                COLLECT_DATA: begin
                    if (beat_valid) begin
                        if (collect_list) begin
                            frame_write <= 1'b1;
                            mark_valid <= 1'b1;
                            mark_last <= collect_beat == 3'd7 && !beat_error;
                        end
                        if (collect_beat == 3'd7) begin
                            collect_state <= COLLECT_IDLE;
                            collect_channel <= next_channel;
                            response_ready[next_channel] <= 1'b1;
                            read_data_ready <= '0;
                            if (beat_error)
                                failed_valid <= 1'b1;
                            else if (!collect_list)
                                collect_install <= 1'b1;
                        end
                    end
                end

                default: collect_state <= COLLECT_IDLE;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (response_take) begin
            collect_entry <= taken_entry;
            collect_list <= taken_response.tag[3];
            collect_beat <= '0;
            collect_error <= 1'b0;
            failed_entry <= taken_entry;
        end

        if (beat_valid) begin
            collect_beat <= collect_beat + 3'd1;
            collect_error <= beat_error;

            // Two page-list entries a beat
            frame_write_address <= {collect_entry, collect_beat};
            frame_write_even <= beat_data[15:0];
            frame_write_odd <= beat_data[47:32];
            mark_entry <= collect_entry;
            collect_pages <= pages_next;

            // The region's 16-byte descriptor sits in two beats of the table block
            if (!collect_list && collect_slot_beat) begin
                if (!collect_beat[0]) begin
                    collect_descriptor.info.valid <= beat_data[31];
                    collect_descriptor.info.rights <= beat_data[30:28];
                    collect_descriptor.info.pd <= beat_data[27:20];
                    collect_descriptor.info.key_tag <= beat_data[19:0];
                    collect_descriptor.info.length <= beat_data[59:32];
                end else begin
                    collect_descriptor.list_base <= beat_data[27:6];
                end
            end
        end
    end

    // Install a descriptor, then start the entry's bitmap from the pages of its group that start below the
    // region length, in two steps. A walk whose group has no such page, or whose region is not valid, skips
    // its page-list read.
    logic        install_from_cache;
    logic        measure_valid;
    logic [2:0]  measure_entry;
    logic        measure_fetched;
    logic        measure_region;
    logic        measure_below;
    logic        measure_last;
    logic [4:0]  measure_pages;
    logic        apply_valid;
    logic [2:0]  apply_entry;
    logic [15:0] apply_bitmap;
    logic        apply_fetched;

    assign install_from_cache = cache_state == CACHE_INSTALL && cache_hit && !collect_install;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            install_valid <= 1'b0;
            measure_valid <= 1'b0;
            apply_valid <= 1'b0;
        end else begin
            install_valid <= collect_install || install_from_cache;
            measure_valid <= install_valid;
            apply_valid <= measure_valid;
        end
    end

    always_ff @(posedge clk) begin
        logic [27:0] length;
        logic [11:0] group;
        length = install_descriptor.info.length;
        group = group_store[install_entry];

        install_entry <= collect_install ? collect_entry : cache_entry;
        install_descriptor <= collect_install ? collect_descriptor : cache_descriptor;
        install_fetched <= collect_install;

        measure_entry <= install_entry;
        measure_fetched <= install_fetched;
        measure_region <= install_descriptor.info.valid;
        measure_below <= group < length[27:16];
        measure_last <= group == length[27:16];
        measure_pages <= {1'b0, length[15:12]} + 5'(length[11:0] != 12'd0);

        apply_entry <= measure_entry;
        apply_fetched <= measure_fetched;
        if (!measure_region)
            apply_bitmap <= 16'h0000;
        else if (measure_below)
            apply_bitmap <= 16'hFFFF;
        else if (measure_last)
            apply_bitmap <= ~(16'hFFFF << measure_pages);
        else
            apply_bitmap <= 16'h0000;

        if (apply_valid)
            mask_store[apply_entry] <= apply_bitmap;
    end

    // Cache lookup steps
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            cache_state <= CACHE_IDLE;
            cache_read_enable <= 1'b0;
        end else begin
            cache_read_enable <= 1'b0;
            case (cache_state)
                CACHE_IDLE:
                    if (|cache_vector)
                        cache_state <= CACHE_ISSUE;

                // Never read in the cycle of a write, since the RAM has no collision logic
                CACHE_ISSUE:
                    if (!cache_write_next) begin
                        cache_read_enable <= 1'b1;
                        cache_state <= CACHE_READ;
                    end

                CACHE_READ:
                    cache_state <= CACHE_CHECK;

                CACHE_CHECK:
                    cache_state <= CACHE_INSTALL;

                CACHE_INSTALL:
                    if (!cache_hit || !collect_install)
                        cache_state <= CACHE_IDLE;

                default: cache_state <= CACHE_IDLE;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (cache_state == CACHE_IDLE)
            cache_entry <= index_of(cache_pick);
        cache_read_index <= region_store[cache_entry][8:0];
        cache_region_high <= region_store[cache_entry][11:9];
        if (cache_state == CACHE_CHECK) begin
            cache_hit <= cache_read_data[85] && cache_read_data[84:82] == cache_region_high;
            cache_descriptor <= descriptor_t'(cache_read_data[81:0]);
        end
    end

    // Check the waiters, one walk at a time
    typedef enum logic [1:0] {
        EVALUATE_IDLE,
        EVALUATE_READ,
        EVALUATE_CHECK,
        EVALUATE_APPLY
    } evaluate_state_t;

    evaluate_state_t  evaluate_state;
    logic [2:0]       evaluate_entry;
    logic [7:0]       evaluate_vector;
    region_info_t     evaluate_info;
    logic [15:0]      evaluate_bitmap;
    logic [3:0]       evaluate_pass;
    logic [3:0][28:0] held_end;

    assign evaluate_vector = (evaluate_state == EVALUATE_IDLE) ? evaluate_pick : 8'd0;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            evaluate_state <= EVALUATE_IDLE;
        end else begin
            case (evaluate_state)
                EVALUATE_IDLE:
                    if (|evaluate_vector)
                        evaluate_state <= EVALUATE_READ;
                EVALUATE_READ:
                    evaluate_state <= EVALUATE_CHECK;
                EVALUATE_CHECK:
                    evaluate_state <= EVALUATE_APPLY;
                default:
                    evaluate_state <= EVALUATE_IDLE;
            endcase
        end
    end

    // The access end of every held request is ready long before its walk is evaluated
    always_ff @(posedge clk) begin
        for (int port = 0; port < 4; port++)
            held_end[port] <= {1'b0, held_request[port].offset} + 29'(held_request[port].length);

        if (evaluate_state == EVALUATE_IDLE)
            evaluate_entry <= index_of(evaluate_pick);
        evaluate_info <= info_store[evaluate_entry];
        evaluate_bitmap <= entry_listed[evaluate_entry] ? bitmap_store[evaluate_entry] : 16'd0;

        for (int port = 0; port < 4; port++) begin
            dir_request_t waiting;
            waiting = held_request[port];
            evaluate_pass[port] <= evaluate_info.valid
                                   && evaluate_info.key_tag == waiting.key_tag
                                   && evaluate_info.pd == waiting.pd
                                   && (evaluate_info.rights & waiting.rights) == waiting.rights
                                   && held_end[port] <= {1'b0, evaluate_info.length}
                                   && evaluate_bitmap[waiting.offset[15:12]];
        end
    end

    // Offer fills one at a time, taking the entries in turn so that a fill offered again often cannot hold
    // back the others
    typedef enum logic [1:0] {
        OFFER_IDLE,
        OFFER_LOAD,
        OFFER_WAIT,
        OFFER_RESULT
    } offer_state_t;

    offer_state_t      offer_state;
    logic [2:0]        offer_entry;
    logic [3:0]        offer_step;
    logic [7:0]        offer_vector;
    region_info_t      offer_info;
    logic [27:0]       offer_last;
    logic [11:0]       offer_group_held;
    logic [7:0]        offer_set;
    logic [15:0]       offer_tag;
    logic [15:0]       offer_bitmap;
    logic [15:0]       offer_end_mark;
    logic [15:0][21:0] offer_frames;
    logic [3:0][15:0]  offer_waiter_frames;

    assign offer_vector = (offer_state == OFFER_IDLE) ? offer_pick : 8'd0;
    assign frame_read = offer_state == OFFER_LOAD;
    assign frame_read_address = {offer_entry, offer_step[2:0]};

    always_comb begin
        fill.set = offer_set;
        fill.tag = offer_tag;
        fill.key_tag = offer_info.key_tag;
        fill.rights = offer_info.rights;
        fill.pd = offer_info.pd;
        fill.bitmap = offer_bitmap;
        fill.end_mark = offer_end_mark;
        fill.frames = offer_frames;
        fill.walk = offer_entry;
        fill.waiters = entry_waiters[offer_entry];
        fill.waiter_frames = offer_waiter_frames;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            offer_state <= OFFER_IDLE;
            offer_previous <= '0;
            fill_valid <= 1'b0;
        end else begin
            case (offer_state)
                OFFER_IDLE:
                    if (|offer_vector) begin
                        offer_previous <= index_of(offer_pick);
                        offer_state <= OFFER_LOAD;
                    end

                OFFER_LOAD:
                    if (offer_step == 4'd8) begin
                        fill_valid <= 1'b1;
                        offer_state <= OFFER_WAIT;
                    end

                OFFER_WAIT:
                    if (fill_taken) begin
                        fill_valid <= 1'b0;
                        offer_state <= OFFER_RESULT;
                    end

                OFFER_RESULT:
                    if (fill_placed || fill_kept)
                        offer_state <= OFFER_IDLE;

                default: offer_state <= OFFER_IDLE;
            endcase
        end
    end

    // Encode the frames as they are read, one page pair a cycle
    always_ff @(posedge clk) begin
        if (offer_state == OFFER_IDLE) begin
            offer_entry <= index_of(offer_pick);
            offer_step <= '0;
        end
        if (offer_state == OFFER_LOAD) begin
            offer_step <= offer_step + 4'd1;
            if (offer_step != 4'd0) begin
                offer_frames[{offer_step[2:0] - 3'd1, 1'b0}] <= secded_encode(frame_read_even);
                offer_frames[{offer_step[2:0] - 3'd1, 1'b1}] <= secded_encode(frame_read_odd);
            end

            // Pick each port's frame as its page pair goes by, for the fill to answer a waiting LOOKUP
            for (int port = 0; port < 4; port++) begin
                dir_request_t waiting;
                waiting = held_request[port];
                if (offer_step != 4'd0 && offer_step[2:0] - 3'd1 == waiting.offset[15:13])
                    offer_waiter_frames[port] <= waiting.offset[12] ? frame_read_odd : frame_read_even;
            end
            case (offer_step)
                4'd0: begin
                    offer_info <= info_store[offer_entry];
                    offer_group_held <= group_store[offer_entry];
                    offer_set <= set_of(region_store[offer_entry], group_store[offer_entry]);
                    offer_tag <= tag_of(region_store[offer_entry], group_store[offer_entry]);
                    offer_bitmap <= bitmap_store[offer_entry];
                end
                4'd1: offer_last <= offer_info.length - 28'd1;
                4'd2: offer_end_mark <= end_of(offer_last, offer_group_held);
                default: ;
            endcase
        end
    end

    // Answer the waiters, cache the descriptor and free the walk
    logic       answer_valid;
    logic [2:0] answer_entry;
    logic [7:0] answer_vector;
    logic       answer_caches;

    assign answer_vector = answer_valid ? 8'd0 : answer_pick;
    assign answer_caches = answer_valid && entry_fetched[answer_entry] && !entry_stale[answer_entry]
                           && !entry_nocache[answer_entry] && !entry_error[answer_entry] && sweep[9] && !stale_mark;
    assign cache_write_next = !sweep[9] || stale_mark || answer_caches;

    logic [3:0] evaluate_waiters;
    logic [3:0] answer_waiters;
    logic [3:0] denied;
    logic [3:0] finished;

    assign evaluate_waiters = entry_waiters[evaluate_entry];
    assign answer_waiters = entry_waiters[answer_entry];
    assign denied = (evaluate_state == EVALUATE_APPLY && !entry_stale[evaluate_entry])
                    ? evaluate_waiters & ~evaluate_pass : 4'd0;
    assign finished = answer_valid ? answer_waiters : 4'd0;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            answer_valid <= 1'b0;
            outcome_valid <= '0;
        end else begin
            answer_valid <= |answer_vector;
            outcome_valid <= denied | finished;
        end
    end

    always_ff @(posedge clk) begin
        if (!answer_valid)
            answer_entry <= index_of(answer_pick);
        for (int port = 0; port < 4; port++) begin
            if (finished[port])
                outcome[port] <= walk_outcome_t'(entry_error[answer_entry] ? WALK_ERROR : WALK_DONE);
            else if (denied[port])
                outcome[port] <= WALK_DENIED;
        end
    end

    // Write the descriptor cache. An invalidation wins over a finished walk.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            sweep <= '0;
            cache_write_enable <= 1'b0;
        end else begin
            cache_write_enable <= cache_write_next;
            if (!sweep[9])
                sweep <= sweep + 10'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!sweep[9] || stale_mark) begin
            cache_write_index <= sweep[9] ? stale_region[8:0] : sweep[8:0];
            cache_write_data <= '0;
        end else begin
            cache_write_index <= region_store[answer_entry][8:0];
            cache_write_data <= {1'b1, region_store[answer_entry][11:9], info_store[answer_entry],
                                 base_store[answer_entry]};
        end
    end

    // Decode the events of each walk
    logic [7:0] failing;
    logic [7:0] applying;
    logic [7:0] list_done;
    logic [7:0] evaluated;
    logic [7:0] placed;
    logic [7:0] kept;
    logic [7:0] reoffered;
    logic [7:0] answered;
    logic [7:0] queued_ended;
    logic [7:0] invalidated;
    logic [7:0] covered;

    always_comb begin
        for (int index = 0; index < 8; index++) begin
            failing[index] = failed_valid && failed_entry == 3'(index);
            applying[index] = apply_valid && apply_entry == 3'(index);
            list_done[index] = mark_valid && mark_last && mark_entry == 3'(index);
            evaluated[index] = evaluate_state == EVALUATE_APPLY && evaluate_entry == 3'(index);
            placed[index] = offer_state == OFFER_RESULT && fill_placed && offer_entry == 3'(index);
            kept[index] = offer_state == OFFER_RESULT && fill_kept && offer_entry == 3'(index);
            answered[index] = answer_valid && answer_entry == 3'(index);
            invalidated[index] = stale_mark && !entry_free[index] && entry_region[index] == stale_region;
            covered[index] = stale_whole
                             || (entry_group[index] >= stale_first_group && entry_group[index] <= stale_last_group);
        end
    end

    // A kept fill is offered again when a way of its set frees, and when an older kept fill of the set ends
    assign queued_ended = answered & entry_queued;

    always_comb
        for (int index = 0; index < 8; index++)
            reoffered[index] = (set_event && entry_set[index] == set_event_set)
                               || |(queued_ended & same_set[8*index +: 8]);

    // Walk states
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int index = 0; index < 8; index++)
                entry_state[index] <= WALK_FREE;
            free_count <= 4'd8;
        end else begin
            free_count <= free_count - 4'(|allocate_vector) + 4'(answer_valid);
            for (int index = 0; index < 8; index++) begin
                case (entry_state[index])
                    WALK_FREE:
                        if (allocate_vector[index])
                            entry_state[index] <= WALK_CACHE_READ;

                    WALK_CACHE_READ:
                        if (cache_vector[index])
                            entry_state[index] <= WALK_CACHE_CHECK;

                    WALK_CACHE_CHECK:
                        if (cache_missed && cache_entry == 3'(index))
                            entry_state[index] <= WALK_DESCRIPTOR_READ;
                        else if (applying[index])
                            entry_state[index] <= walk_state_t'((apply_bitmap == '0) ? WALK_EVALUATE : WALK_LIST_READ);

                    WALK_DESCRIPTOR_READ:
                        if (read_vector[index])
                            entry_state[index] <= WALK_DESCRIPTOR_WAIT;

                    WALK_DESCRIPTOR_WAIT:
                        if (failing[index])
                            entry_state[index] <= WALK_ANSWER;
                        else if (applying[index])
                            entry_state[index] <= walk_state_t'((apply_bitmap == '0) ? WALK_EVALUATE : WALK_LIST_READ);

                    WALK_LIST_READ:
                        if (read_vector[index])
                            entry_state[index] <= WALK_LIST_WAIT;

                    WALK_LIST_WAIT:
                        if (failing[index])
                            entry_state[index] <= WALK_ANSWER;
                        else if (list_done[index])
                            entry_state[index] <= WALK_EVALUATE;

                    WALK_EVALUATE:
                        if (evaluate_vector[index])
                            entry_state[index] <= WALK_EVALUATING;

                    WALK_EVALUATING:
                        if (evaluated[index])
                            entry_state[index] <= walk_state_t'((entry_stale[index] || evaluate_bitmap == '0)
                                                                ? WALK_ANSWER : WALK_OFFER);

                    WALK_OFFER:
                        if (offer_vector[index])
                            entry_state[index] <= WALK_OFFERED;

                    // Drop a fill that finds no way and has no waiter, so that it frees its entry. A fill that
                    // missed a new offer while it was out is offered again at once.
                    WALK_OFFERED:
                        if (placed[index] || (kept[index] && entry_waiters[index] == '0))
                            entry_state[index] <= WALK_ANSWER;
                        else if (kept[index])
                            entry_state[index] <= walk_state_t'((entry_rerun[index] || reoffered[index])
                                                                ? WALK_OFFER : WALK_KEPT);

                    // Offer a kept fill again once a way of its set can be replaced or its reservation is free. An
                    // invalidation that makes it stale ends it at once, and its waiters walk again, as does the
                    // loss of its last waiter's port.
                    WALK_KEPT:
                        if (entry_stale[index] || entry_waiters[index] == '0)
                            entry_state[index] <= WALK_ANSWER;
                        else if (reoffered[index])
                            entry_state[index] <= WALK_OFFER;

                    WALK_ANSWER:
                        if (answer_vector[index])
                            entry_state[index] <= WALK_ANSWERING;

                    WALK_ANSWERING:
                        if (answered[index])
                            entry_state[index] <= WALK_FREE;

                    default: entry_state[index] <= WALK_FREE;
                endcase
            end
        end
    end

    // Walk flags. An invalidation bars every walk of its region from caching and stales those of covered
    // groups.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            entry_stale <= '0;
            entry_nocache <= '0;
            entry_error <= '0;
            entry_fetched <= '0;
            entry_listed <= '0;
        end else begin
            for (int index = 0; index < 8; index++) begin
                if (allocate_vector[index]) begin
                    entry_listed[index] <= 1'b0;
                    entry_stale[index] <= 1'b0;
                    entry_nocache[index] <= 1'b0;
                    entry_error[index] <= 1'b0;
                    entry_fetched[index] <= 1'b0;
                end else begin
                    if (invalidated[index]) begin
                        entry_nocache[index] <= 1'b1;
                        if (covered[index])
                            entry_stale[index] <= 1'b1;
                    end
                    if (failing[index])
                        entry_error[index] <= 1'b1;
                    if (applying[index] && apply_fetched)
                        entry_fetched[index] <= 1'b1;
                    if (list_done[index])
                        entry_listed[index] <= 1'b1;
                end
            end
        end
    end

    // Walk contents. A lost port's waiter leaves every walk.
    always_ff @(posedge clk) begin
        for (int index = 0; index < 8; index++) begin
            logic [3:0] waiters;
            waiters = entry_waiters[index];
            if (allocate_vector[index]) begin
                entry_region[index] <= offer_region;
                entry_group[index] <= offer_group;
                entry_set[index] <= set_of(offer_region, offer_group);
                waiters = offer_bit;
            end else if (join_vector[index]) begin
                waiters = waiters | offer_bit;
            end else if (evaluated[index] && !entry_stale[index]) begin
                waiters = waiters & evaluate_pass;
            end else if (placed[index]) begin
                waiters = waiters & ~fill_granted;
            end
            entry_waiters[index] <= waiters & ~waiter_drop;
        end
    end

    // Age of the kept fills. An entry is queued from its first keep until it ends, and the oldest queued entry of
    // a set may reserve a way there. Both matrices keep row i in bits 8i + 7 to 8i.
    always_comb
        for (int index = 0; index < 8; index++)
            for (int other = 0; other < 8; other++)
                same_set[8*index + other] = other != index && entry_set[other] == entry_set[index];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            entry_queued <= '0;
            entry_rerun <= '0;
            walk_eldest <= '0;
            walk_ended <= '0;
        end else begin
            walk_ended <= answered;
            for (int index = 0; index < 8; index++) begin
                if (allocate_vector[index] || answered[index])
                    entry_queued[index] <= 1'b0;
                else if (kept[index])
                    entry_queued[index] <= 1'b1;

                if (entry_state[index] == WALK_OFFER || entry_state[index] == WALK_OFFERED)
                    entry_rerun[index] <= (entry_rerun[index] || reoffered[index]) && !kept[index];
                else
                    entry_rerun[index] <= 1'b0;

                walk_eldest[index] <= !(|(same_set[8*index +: 8] & entry_queued
                                          & (entry_older[8*index +: 8] | {8{!entry_queued[index]}})));
            end
        end
    end

    // Row i holds the entries first kept before entry i
    always_ff @(posedge clk) begin
        for (int index = 0; index < 8; index++)
            if (kept[index] && !entry_queued[index])
                for (int other = 0; other < 8; other++) begin
                    entry_older[8*index + other] <= entry_queued[other];
                    entry_older[8*other + index] <= 1'b0;
                end
    end

endmodule
