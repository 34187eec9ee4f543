// Host requests in the core domain

module host_core
    import rnic_pkg::*;
    import host_pkg::*;
#(
    parameter int COMMAND_DEPTH    = 128,
    parameter int COMPLETION_DEPTH = 512,
    parameter int EVENT_DEPTH      = 1088,
    parameter int EVENT_OTHERS     = 64,
    parameter int MERGE_TIMEOUT    = 32
) (
    input  logic                   clk,
    input  logic                   rst,

    input  logic                   request_valid,
    output logic                   request_ready,
    input  host_request_t          request,
    output logic                   response_valid,
    input  logic                   response_ready,
    output host_response_t         response,

    output logic                   command_not_full,
    output logic                   completion_pending,
    output logic                   event_pending,
    output logic                   sdram_error,
    output logic                   event_dropped,
    output logic                   command_dropped,

    output logic [27:6]            region_table_base,
    output logic [15:0]            udp_port,
    output logic [3:0][47:0]       port_mac,
    output logic [3:0][31:0]       port_ipv4,

    output logic                   statistics_request,
    input  logic                   statistics_busy,
    output logic [5:0]             statistics_index,
    input  logic [31:0]            statistics_value,

    input  logic [2:0]             channel_ready,
    output logic [2:0]             channel_request_valid,
    input  logic [2:0]             channel_request_ready,
    output chan_request_t [2:0]    channel_request,
    output logic [2:0]             channel_write_data_valid,
    input  logic [2:0]             channel_write_data_ready,
    output logic [2:0][63:0]       channel_write_data,
    input  logic [2:0]             channel_response_valid,
    output logic [2:0]             channel_response_ready,
    input  chan_response_t [2:0]   channel_response,
    input  logic [2:0]             channel_read_data_valid,
    output logic [2:0]             channel_read_data_ready,
    input  logic [2:0][63:0]       channel_read_data,
    input  logic [2:0]             channel_read_data_error,

    output logic [3:0]             qp_write_valid,
    input  logic [3:0]             qp_write_ready,
    output logic [7:0]             qp_index,
    output qp_config_t             qp_write_config,
    output logic [3:0]             qp_read_valid,
    input  logic [3:0]             qp_read_ready,
    input  logic                   qp_read_done,
    input  qp_config_t             qp_read_config,
    input  logic [23:0]            qp_read_acknowledged_psn,
    input  logic [2:0]             qp_read_outstanding,

    output logic                   invalidate_valid,
    input  logic                   invalidate_ready,
    output logic [11:0]            invalidate_region,
    output logic [15:0]            invalidate_first_page,
    output logic [16:0]            invalidate_page_count,
    input  logic                   invalidate_done,

    input  logic [3:0]             notify_valid,
    output logic [3:0]             notify_ready,
    input  completion_t [3:0]      notify,
    output logic                   notify_space,

    input  logic [7:0]             event_valid,
    output logic [7:0]             event_ready,
    input  event_t [7:0]           events
);

    localparam logic [7:0] READ_TAG = 8'h80;

    // Request properties, decoded when the request is loaded so that the decisions start at flip-flops
    typedef struct packed {
        logic after_flush;
        logic posted;
        logic empty_write;
        logic immediate;
        logic marker;
        logic trigger;
        logic sdram_read;
        logic register_write;
        logic register_read;
        logic completion_pop;
        logic event_pop;
    } request_flags_t;

    function automatic request_flags_t decode_request(input logic [1:0] kind, input logic [1:0] space,
                                                      input logic [11:2] word, input logic [3:0] lanes);
        logic           sdram;
        logic [11:0]    offset;
        logic           write;
        logic           other;
        logic           ordered;
        request_flags_t flags;

        sdram  = (space != 2'b11);
        offset = {word, 2'b00};
        write  = (kind == KIND_WRITE);
        other  = (kind != KIND_WRITE) && (kind != KIND_MARKER);

        flags.marker         = (kind == KIND_MARKER);
        flags.trigger        = write && !sdram && lanes != 4'd0 && offset == REG_COMMAND + 12'h00C;
        flags.sdram_read     = other && sdram;
        flags.posted         = write && sdram && lanes != 4'd0;
        flags.empty_write    = write && sdram && lanes == 4'd0;
        flags.immediate      = !sdram && !flags.trigger && (write || other);
        ordered              = flags.marker || flags.trigger || flags.sdram_read;
        flags.after_flush    = ordered || (write && sdram);
        flags.register_write = write && !sdram && lanes != 4'd0;
        flags.register_read  = (kind == KIND_READ) && !sdram;
        flags.completion_pop = flags.register_read && offset == REG_COMPLETION + 12'h00C;
        flags.event_pop      = flags.register_read && offset == REG_EVENT + 12'h004;
        return flags;
    endfunction

    // One-hot select of the readable core registers, in the order of register_source
    function automatic logic [30:0] select_register(input logic [11:0] offset);
        logic [30:0] select;

        select[0]  = (offset == REG_REGION_TABLE_BASE);
        select[1]  = (offset == REG_UDP_PORT);
        select[2]  = (offset == REG_COMMAND_FREE);
        for (int word = 0; word < 4; word++)
            select[3 + word] = (offset == REG_COMPLETION + 12'(4 * word));
        select[7]  = (offset == REG_COMPLETION_COUNT);
        select[8]  = (offset == REG_EVENT);
        select[9]  = (offset == REG_EVENT + 12'h004);
        select[10] = (offset == REG_EVENT_COUNT);
        for (int port = 0; port < 4; port++)
            for (int word = 0; word < 3; word++)
                select[11 + 3*port + word] = (offset == REG_PORT + 12'(16 * port + 4 * word));
        for (int word = 0; word < 8; word++)
            select[23 + word] = (offset == REG_QPC_STAGE + 12'(4 * word));
        return select;
    endfunction

    // Hold one request in a spare register beside the decode. The FIFO read enable comes from
    // the spare's flip-flop alone, to keep the decode cone off the long route to the FIFO.
    host_request_t spare;
    logic          spare_valid;
    host_request_t incoming;
    logic          incoming_valid;
    logic          advance;

    assign request_ready  = !spare_valid;
    assign incoming       = spare_valid ? spare : request;
    assign incoming_valid = spare_valid || request_valid;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            spare_valid <= 1'b0;
        else
            spare_valid <= incoming_valid && !advance;
    end

    always_ff @(posedge clk) begin
        if (!spare_valid)
            spare <= request;
    end

    // Decode the next request
    logic [27:2]   current_address;
    logic [3:0]    current_lanes;
    logic [31:0]   current_data;
    logic          current_valid;
    logic [1:0]    current_channel;
    request_flags_t current_flags;
    logic [15:0]   current_word_select;
    logic          engine_take;
    logic          merge;
    logic          open_new;

    request_flags_t incoming_flags;

    assign advance        = !current_valid || engine_take;
    assign incoming_flags = decode_request(incoming.kind, incoming.address[27:26], incoming.address[11:2],
                                           incoming.lanes);

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            current_valid <= 1'b0;
        else if (advance)
            current_valid <= incoming_valid;
    end

    // Compare with the open chunk as it will be once the request ahead has been taken. A posted
    // write ahead either opened that chunk or merged into it, and nothing else moves the chunk
    // address while this request waits, so the select needs no decision term.
    logic        same_chunk;
    logic        current_mergeable;
    logic        current_closes;
    logic [21:0] chunk_address;

    assign same_chunk = (current_valid && current_flags.posted) ? incoming.address[27:6] == current_address[27:6]
                                                                : incoming.address[27:6] == chunk_address;

    always_ff @(posedge clk) begin
        if (advance && incoming_valid) begin
            current_address     <= incoming.address;
            current_lanes       <= incoming.lanes;
            current_data        <= incoming.data;
            current_channel     <= channel_tree(incoming.address);
            current_flags       <= incoming_flags;
            current_word_select <= 16'd1 << incoming.address[5:2];
            current_mergeable   <= incoming_flags.posted && same_chunk;
            current_closes      <= incoming_flags.after_flush && !incoming_flags.empty_write
                                   && !(incoming_flags.posted && same_chunk);
        end
    end

    logic [11:0] offset;
    logic [21:0] current_chunk;
    logic [3:0]  current_word;

    assign offset        = {current_address[11:2], 2'b00};
    assign current_chunk = current_address[27:6];
    assign current_word  = current_address[5:2];

    // Merge posted writes into one chunk
    logic        chunk_open;
    logic [1:0]  chunk_channel;
    logic [63:0] chunk_mask;
    logic [63:0] chunk_data [8];
    logic [5:0]  chunk_idle;
    logic        chunk_expired;

    // Write the buffer a cycle after the merge, which is still ahead of any flush reading it
    logic [7:0]  merge_lanes;
    logic [2:0]  merge_beat;
    logic [63:0] merge_value;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            merge_lanes <= '0;
        else if (merge || open_new)
            merge_lanes <= current_word[0] ? {current_lanes, 4'b0000} : {4'b0000, current_lanes};
        else
            merge_lanes <= '0;
    end

    always_ff @(posedge clk) begin
        merge_beat  <= current_word[3:1];
        merge_value <= {current_data, current_data};
    end

    always_ff @(posedge clk) begin
        for (int lane = 0; lane < 8; lane++)
            if (merge_lanes[lane])
                chunk_data[merge_beat][8*lane +: 8] <= merge_value[8*lane +: 8];
    end

    // Retire write tags in issue order
    logic [4:0]  issued;
    logic [4:0]  retired;
    logic [15:0] acknowledged;
    logic [7:0]  tag_epoch [16];
    logic [7:0]  commands_pushed;
    logic [7:0]  commands_started;
    logic        tag_free;
    logic        fence_open;
    logic        command_started;

    // A command waits while the oldest unretired write was issued before its push.
    // Commands start in order, so that write's epoch never lies behind the head.
    assign fence_open = (issued == retired) || (tag_epoch[retired[3:0]] != commands_started);

    // Flush the merge buffer
    typedef enum logic [1:0] {
        FLUSH_IDLE,
        FLUSH_WAIT,
        FLUSH_SEND
    } flush_state_t;

    flush_state_t flush_state;
    logic         flush_go;
    logic         flush_busy;
    logic         header_valid;
    logic         header_sent;
    logic [3:0]   beats_loaded;
    logic [3:0]   beats_sent;
    logic         beat_valid;
    logic [63:0]  beat_data;
    logic [1:0]   send_channel;
    chan_request_t header;

    logic         beat_accepted;
    logic         header_accepted;
    logic         flush_done;

    assign flush_busy = (flush_state != FLUSH_IDLE);

    // Run the request engine
    typedef enum logic [2:0] {
        ENGINE_IDLE,
        ENGINE_READ_REQUEST,
        ENGINE_READ_WAIT,
        ENGINE_REGISTER,
        ENGINE_SELECT,
        ENGINE_RESPOND
    } engine_state_t;

    engine_state_t engine_state;
    logic          flush_needed;
    logic          timer_flush;
    logic [11:2]   read_offset;
    logic [3:0]    read_word;
    logic [1:0]    read_channel;
    logic          read_header_seen;
    logic          read_failed;
    logic          read_cut;
    logic [3:0]    read_beats;
    logic [31:0]   read_value;
    logic          read_issue;

    logic [31:0]   command_word [3];
    logic          command_accept;
    logic          command_push;
    logic          command_room;
    logic [$clog2(COMMAND_DEPTH+1)-1:0] command_free;

    logic          error_sdram;
    logic          error_event;
    logic          error_command;

    // Decide what the decoded request needs. A request that closes the open chunk first (marker,
    // command trigger, SDRAM read) or that writes SDRAM waits for the flush. Every term here
    // comes from a flip-flop, with the chunk and flush state last.
    logic engine_ready;
    logic chunk_free;

    assign engine_ready = (engine_state == ENGINE_IDLE) && current_valid;
    assign chunk_free   = !chunk_open && !flush_busy;

    assign engine_take    = engine_ready && (current_flags.immediate
                                             || (current_flags.after_flush && !flush_busy
                                                 && (!chunk_open || current_flags.empty_write || current_mergeable)));
    assign merge          = engine_ready && current_mergeable && !flush_busy && chunk_open;
    assign open_new       = engine_ready && current_flags.posted && chunk_free;
    assign flush_needed   = engine_ready && chunk_open && current_closes;
    assign command_accept = engine_ready && current_flags.trigger && chunk_free && command_room;
    assign read_issue     = engine_ready && current_flags.sdram_read && chunk_free;

    assign timer_flush = chunk_open && chunk_expired && !merge;
    assign flush_go    = (flush_state == FLUSH_IDLE) && chunk_open && (flush_needed || timer_flush);

    // Spread the word over the chunk masks
    logic [63:0] current_mask;
    logic [63:0] read_mask;

    for (genvar word = 0; word < 16; word++) begin : g_mask
        assign current_mask[4*word +: 4] = current_word_select[word] ? current_lanes : 4'd0;
        assign read_mask[4*word +: 4]    = {4{current_word_select[word]}};
    end

    // Track the open chunk
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            chunk_open    <= 1'b0;
            chunk_idle    <= '0;
            chunk_expired <= 1'b0;
        end else begin
            // Flag the timeout a cycle ahead. A closed chunk can only reopen through open_new,
            // which clears the flag, so the flag need not follow a closed chunk.
            chunk_expired <= !merge && !open_new && chunk_idle >= 6'(MERGE_TIMEOUT - 2);

            if (open_new) begin
                chunk_open    <= 1'b1;
                chunk_address <= current_chunk;
                chunk_channel <= current_channel;
                chunk_mask    <= current_mask;
                chunk_idle    <= '0;
            end else if (merge) begin
                chunk_mask <= chunk_mask | current_mask;
                chunk_idle <= '0;
            end else if (chunk_open && chunk_idle != 6'h3F) begin
                chunk_idle <= chunk_idle + 6'd1;
            end

            if (flush_done || (flush_go && !channel_ready[chunk_channel]))
                chunk_open <= 1'b0;
        end
    end

    // Send the header and eight beats
    assign beat_accepted   = beat_valid && channel_write_data_ready[send_channel];
    assign header_accepted = header_valid && channel_request_ready[send_channel];
    assign flush_done      = (flush_state == FLUSH_SEND) && (header_sent || header_accepted)
                             && (beats_sent + 4'(beat_accepted) == 4'd8);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            flush_state  <= FLUSH_IDLE;
            header_valid <= 1'b0;
            header_sent  <= 1'b0;
            beat_valid   <= 1'b0;
            beats_loaded <= '0;
            beats_sent   <= '0;
            error_sdram  <= 1'b0;
        end else begin
            error_sdram <= 1'b0;

            case (flush_state)
                FLUSH_IDLE: begin
                    if (flush_go) begin
                        if (channel_ready[chunk_channel]) begin
                            flush_state  <= FLUSH_WAIT;
                            send_channel <= chunk_channel;
                        end else begin
                            error_sdram <= 1'b1;
                        end
                    end
                end

                FLUSH_WAIT: begin
                    if (tag_free) begin
                        flush_state  <= FLUSH_SEND;
                        header_valid <= 1'b1;
                        header_sent  <= 1'b0;
                        beats_loaded <= '0;
                        beats_sent   <= '0;
                    end
                end

                FLUSH_SEND: begin
                    if (header_accepted) begin
                        header_valid <= 1'b0;
                        header_sent  <= 1'b1;
                    end

                    if (beat_accepted)
                        beats_sent <= beats_sent + 4'd1;

                    if (!beat_valid || beat_accepted) begin
                        if (beats_loaded != 4'd8) begin
                            beat_valid   <= 1'b1;
                            beat_data    <= chunk_data[beats_loaded[2:0]];
                            beats_loaded <= beats_loaded + 4'd1;
                        end else begin
                            beat_valid <= 1'b0;
                        end
                    end

                    // Keep the header and all eight beats offered through a channel reset. The
                    // channel may already have registered the valid, and it takes the beats of every
                    // header it accepts, then answers the write with an error.
                    if (flush_done) begin
                        flush_state  <= FLUSH_IDLE;
                        header_valid <= 1'b0;
                        beat_valid   <= 1'b0;
                    end
                end

                default: flush_state <= FLUSH_IDLE;
            endcase
        end
    end

    // Count acknowledgments
    logic        header_is_write;
    logic [15:0] acknowledge_now;
    logic        write_failed;

    always_comb begin
        acknowledge_now = '0;
        write_failed    = 1'b0;
        for (int channel = 0; channel < 3; channel++)
            if (channel_response_valid[channel] && !channel_response[channel].tag[7]) begin
                acknowledge_now[channel_response[channel].tag[3:0]] = 1'b1;
                if (channel_response[channel].error)
                    write_failed = 1'b1;
            end
    end

    assign header_is_write = header.write;

    // Count the tags in flight beside the two pointers, so that the free-tag flag is one flip-flop
    logic       issue_now;
    logic       retire_now;
    logic [4:0] in_flight;

    assign issue_now  = header_accepted && header_is_write;
    assign retire_now = (retired != issued) && acknowledged[retired[3:0]];
    assign tag_free   = !in_flight[4];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            issued           <= '0;
            retired          <= '0;
            in_flight        <= '0;
            acknowledged     <= '0;
            commands_pushed  <= '0;
            commands_started <= '0;
        end else begin
            if (issue_now)
                issued <= issued + 5'd1;
            if (retire_now)
                retired <= retired + 5'd1;
            if (issue_now != retire_now)
                in_flight <= issue_now ? in_flight + 5'd1 : in_flight - 5'd1;

            acknowledged <= acknowledged | acknowledge_now;
            if (retire_now)
                acknowledged[retired[3:0]] <= 1'b0;

            if (command_push)
                commands_pushed <= commands_pushed + 8'd1;
            if (command_started)
                commands_started <= commands_started + 8'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (header_accepted && header_is_write)
            tag_epoch[issued[3:0]] <= commands_pushed;
    end

    // Drive the channel requests
    always_ff @(posedge clk) begin
        if (flush_state == FLUSH_WAIT && tag_free) begin
            header.chunk     <= chunk_address;
            header.write     <= 1'b1;
            header.lock      <= 1'b0;
            header.byte_mask <= chunk_mask;
            header.requester <= 3'(REQUESTER_HOST);
            header.tag       <= {4'd0, issued[3:0]};
        end else if (read_issue) begin
            header.chunk     <= current_chunk;
            header.write     <= 1'b0;
            header.lock      <= 1'b0;
            header.byte_mask <= read_mask;
            header.requester <= 3'(REQUESTER_HOST);
            header.tag       <= READ_TAG;
        end
    end

    logic read_header_valid;

    always_comb begin
        channel_request_valid    = '0;
        channel_write_data_valid = '0;
        if (header_valid)
            channel_request_valid[send_channel] = 1'b1;
        if (read_header_valid)
            channel_request_valid[read_channel] = 1'b1;
        if (beat_valid)
            channel_write_data_valid[send_channel] = 1'b1;
    end

    for (genvar channel = 0; channel < 3; channel++) begin : g_channel
        assign channel_request[channel]    = header;
        assign channel_write_data[channel] = beat_data;
    end

    // Take every response as it comes. The ready leaves a flip-flop, so no gate sits on the
    // path back to the channels.
    logic response_open;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            response_open <= 1'b0;
        else
            response_open <= 1'b1;
    end

    assign channel_response_ready  = {3{response_open}};
    assign channel_read_data_ready = {3{response_open}};

    // Collect the answer to the host read
    logic       read_response_now;
    logic       read_error_now;
    logic       read_beat_now;
    logic       read_beat_error;
    logic [63:0] read_beat;

    assign read_response_now = channel_response_valid[read_channel] && channel_response[read_channel].tag[7];
    assign read_error_now    = channel_response[read_channel].error;
    assign read_beat_now     = channel_read_data_valid[read_channel];
    assign read_beat         = channel_read_data[read_channel];
    assign read_beat_error   = channel_read_data_error[read_channel];

    logic [31:0] register_value;

    // Copy the counters into the snapshot
    typedef enum logic [1:0] {
        SNAPSHOT_CLEAR,
        SNAPSHOT_IDLE,
        SNAPSHOT_WAIT,
        SNAPSHOT_COPY
    } snapshot_state_t;

    snapshot_state_t snapshot_state;
    logic [3:0]      snapshot_wait;
    logic            snapshot_deferred;
    logic            snapshot_write;
    logic [5:0]      snapshot_address;
    logic            snapshot_zero;

    // The copy starts when the MAC snapshots have crossed, or after 12 cycles if one never answers
    // because its clock is lost or its domain is in reset, so the copy always ends within 1 us. It
    // waits at least 4 cycles, so that a busy flag registered on its way from the MACs has risen.
    // A request during the clear after reset waits for the clear.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            snapshot_state    <= SNAPSHOT_CLEAR;
            snapshot_wait     <= '0;
            snapshot_deferred <= 1'b0;
            snapshot_write    <= 1'b0;
            statistics_index  <= '0;
        end else begin
            snapshot_write <= (snapshot_state == SNAPSHOT_CLEAR || snapshot_state == SNAPSHOT_COPY);

            case (snapshot_state)
                SNAPSHOT_CLEAR: begin
                    statistics_index <= statistics_index + 6'd1;
                    if (statistics_request)
                        snapshot_deferred <= 1'b1;
                    if (statistics_index == 6'd63) begin
                        snapshot_deferred <= 1'b0;
                        snapshot_wait     <= '0;
                        if (snapshot_deferred || statistics_request)
                            snapshot_state <= SNAPSHOT_WAIT;
                        else
                            snapshot_state <= SNAPSHOT_IDLE;
                    end
                end

                SNAPSHOT_IDLE: begin
                    if (statistics_request) begin
                        snapshot_wait  <= '0;
                        snapshot_state <= SNAPSHOT_WAIT;
                    end
                end

                SNAPSHOT_WAIT: begin
                    snapshot_wait <= snapshot_wait + 4'd1;
                    if (statistics_request) begin
                        snapshot_wait <= '0;
                    end else if ((snapshot_wait >= 4'd3 && !statistics_busy) || snapshot_wait == 4'd11) begin
                        statistics_index <= '0;
                        snapshot_state   <= SNAPSHOT_COPY;
                    end
                end

                default: begin
                    statistics_index <= statistics_index + 6'd1;
                    if (statistics_request) begin
                        snapshot_wait  <= '0;
                        snapshot_state <= SNAPSHOT_WAIT;
                    end else if (statistics_index == 6'd63) begin
                        snapshot_state <= SNAPSHOT_IDLE;
                    end
                end
            endcase
        end
    end

    // Write the value that the top selected a cycle after the index
    always_ff @(posedge clk) begin
        snapshot_address <= statistics_index;
        snapshot_zero    <= (snapshot_state == SNAPSHOT_CLEAR);
    end

    // Hold the snapshot in block RAM. The engine never takes a word in the cycle that it is written,
    // so the RAM needs no collision logic.
    (* no_rw_check *) logic [31:0] snapshot [64];
    logic [31:0] snapshot_value;
    logic        snapshot_collision;
    logic        snapshot_clearing;

    always_ff @(posedge clk) begin
        if (snapshot_write)
            snapshot[snapshot_address] <= snapshot_zero ? 32'd0 : statistics_value;
        snapshot_value <= snapshot[read_offset[7:2]];
    end

    assign snapshot_collision = snapshot_write && snapshot_address == read_offset[7:2];

    // Defined bits of each staging word
    function automatic logic [31:0] stage_mask(input logic [2:0] word);
        case (word)
            3'd0:    return 32'h0000_FF73;
            3'd1,
            3'd2,
            3'd6:    return 32'h00FF_FFFF;
            3'd7:    return 32'h0000_0007;
            default: return 32'hFFFF_FFFF;
        endcase
    endfunction

    // Hold the register file
    logic [7:0][31:0] stage;
    logic             stage_load;
    logic [31:0]      completion_word [4];
    logic [31:0]      event_word [2];
    logic [$clog2(COMPLETION_DEPTH+1)-1:0] completion_count;
    logic [$clog2(EVENT_DEPTH+1)-1:0]      event_count;
    logic             completion_pop;
    logic             event_pop;
    logic             register_write;

    logic [11:0]      write_offset;
    logic [31:0]      write_data;

    // Apply register writes a cycle after the take
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            register_write <= 1'b0;
        else
            register_write <= engine_take && current_flags.register_write;
    end

    always_ff @(posedge clk) begin
        write_offset <= offset;
        write_data   <= current_data;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            region_table_base  <= '0;
            udp_port           <= 16'd4792;
            stage              <= '0;
            statistics_request <= 1'b0;
        end else begin
            statistics_request <= 1'b0;

            if (register_write) begin
                if (write_offset == REG_REGION_TABLE_BASE)
                    region_table_base <= write_data[27:6];
                if (write_offset == REG_UDP_PORT)
                    udp_port <= write_data[15:0];
                if (write_offset[11:5] == REG_QPC_STAGE[11:5])
                    stage[write_offset[4:2]] <= write_data & stage_mask(write_offset[4:2]);
                if (write_offset == REG_SNAPSHOT)
                    statistics_request <= write_data[0];
            end

            if (stage_load) begin
                stage[0] <= {16'd0, qp_read_config.pd, 1'b0, qp_read_config.read_credit, 2'b00,
                             qp_read_config.state};
                stage[1] <= {8'd0, qp_read_config.expected_psn};
                stage[2] <= {8'd0, qp_read_config.remote_qpn};
                stage[3] <= qp_read_config.remote_ip;
                stage[4] <= qp_read_config.remote_mac[31:0];
                stage[5] <= {qp_read_config.remote_udp_port, qp_read_config.remote_mac[47:32]};
                stage[6] <= {8'd0, qp_read_acknowledged_psn};
                stage[7] <= {29'd0, qp_read_outstanding};
            end
        end
    end

    // Store the port addresses
    logic [31:0] port_word [12];

    for (genvar port = 0; port < 4; port++) begin : g_port
        always_ff @(posedge clk or posedge rst) begin
            if (rst) begin
                port_mac[port]  <= '0;
                port_ipv4[port] <= '0;
            end else if (register_write) begin
                if (write_offset == REG_PORT + 12'(16 * port))
                    port_mac[port][31:0] <= write_data;
                if (write_offset == REG_PORT + 12'(16 * port + 4))
                    port_mac[port][47:32] <= write_data[15:0];
                if (write_offset == REG_PORT + 12'(16 * port + 8))
                    port_ipv4[port] <= write_data;
            end
        end

        assign port_word[3*port]     = port_mac[port][31:0];
        assign port_word[3*port + 1] = {16'd0, port_mac[port][47:32]};
        assign port_word[3*port + 2] = port_ipv4[port];
    end

    always_ff @(posedge clk) begin
        if (register_write && write_offset[11:4] == REG_COMMAND[11:4] && write_offset[3:2] != 2'd3)
            command_word[write_offset[3:2]] <= write_data;
    end

    qp_config_t stage_config;

    assign stage_config.state           = stage[0][1:0];
    assign stage_config.read_credit     = stage[0][6:4];
    assign stage_config.pd              = stage[0][15:8];
    assign stage_config.expected_psn    = stage[1][23:0];
    assign stage_config.remote_qpn      = stage[2][23:0];
    assign stage_config.remote_ip       = stage[3];
    assign stage_config.remote_mac      = {stage[5][15:0], stage[4]};
    assign stage_config.remote_udp_port = stage[5][31:16];

    // Copy the queue heads into flops, away from the block RAM outputs. A pop comes at least
    // three cycles before the next register read, which then sees the new head.
    logic [31:0] completion_held [4];
    logic [31:0] event_held [2];
    logic [$clog2(COMPLETION_DEPTH+1)-1:0] completion_count_held;
    logic [$clog2(EVENT_DEPTH+1)-1:0]      event_count_held;

    always_ff @(posedge clk) begin
        for (int word = 0; word < 4; word++)
            completion_held[word] <= completion_word[word];
        for (int word = 0; word < 2; word++)
            event_held[word] <= event_word[word];
        completion_count_held <= completion_count;
        event_count_held      <= event_count;
    end

    // Select the read value with a one-hot word select, decoded from the offset at the take,
    // so that the read is an AND-OR of flip-flops instead of a chain of compares
    logic [31:0]      register_source [31];
    logic [30:0]      read_select;

    assign register_source[0]  = {4'd0, region_table_base, 6'd0};
    assign register_source[1]  = {16'd0, udp_port};
    assign register_source[2]  = 32'(command_free);
    assign register_source[3]  = completion_held[0];
    assign register_source[4]  = completion_held[1];
    assign register_source[5]  = completion_held[2];
    assign register_source[6]  = completion_held[3];
    assign register_source[7]  = 32'(completion_count_held);
    assign register_source[8]  = event_held[0];
    assign register_source[9]  = event_held[1];
    assign register_source[10] = 32'(event_count_held);

    for (genvar word = 0; word < 12; word++) begin : g_port_source
        assign register_source[11 + word] = port_word[word];
    end

    for (genvar word = 0; word < 8; word++) begin : g_stage_source
        assign register_source[23 + word] = stage[word];
    end

    always_comb begin
        register_value = 32'd0;
        for (int source = 0; source < 31; source++)
            if (read_select[source])
                register_value = register_value | register_source[source];
    end

    // Register the pops at the take
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            completion_pop <= 1'b0;
            event_pop      <= 1'b0;
        end else begin
            completion_pop <= engine_take && current_flags.completion_pop;
            event_pop      <= engine_take && current_flags.event_pop;
        end
    end

    // Step the engine
    logic [31:0] held_value;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            engine_state      <= ENGINE_IDLE;
            response_valid    <= 1'b0;
            read_header_valid <= 1'b0;
        end else begin
            case (engine_state)
                // A read whose channel is not ready is answered from ENGINE_READ_REQUEST, a cycle
                // later, to keep the take and the channel select off the response clear
                ENGINE_IDLE: begin
                    if (engine_take) begin
                        if (current_flags.marker) begin
                            response       <= {1'b1, current_data};
                            response_valid <= 1'b1;
                            engine_state   <= ENGINE_RESPOND;
                        end else if (current_flags.register_read) begin
                            read_offset  <= offset[11:2];
                            read_select  <= select_register(offset);
                            engine_state <= ENGINE_REGISTER;
                        end else if (current_flags.sdram_read) begin
                            read_word         <= current_word;
                            read_channel      <= current_channel;
                            read_header_valid <= channel_ready[current_channel];
                            engine_state      <= ENGINE_READ_REQUEST;
                        end
                    end
                end

                ENGINE_READ_REQUEST: begin
                    read_header_seen <= 1'b0;
                    read_failed      <= 1'b0;
                    read_cut         <= 1'b0;
                    read_beats       <= '0;
                    // A read offered to its channel waits to be taken even if the channel resets,
                    // because the channel answers every request it takes
                    if (!read_header_valid) begin
                        response          <= {1'b0, 32'hFFFF_FFFF};
                        response_valid    <= 1'b1;
                        engine_state      <= ENGINE_RESPOND;
                    end else if (channel_request_ready[read_channel]) begin
                        read_header_valid <= 1'b0;
                        engine_state      <= ENGINE_READ_WAIT;
                    end
                end

                // A read cut by a channel reset fails only after its last beat, so that no beat of
                // it is left to be counted for the next read
                ENGINE_READ_WAIT: begin
                    if (read_response_now) begin
                        read_header_seen <= 1'b1;
                        read_failed      <= read_error_now;
                    end
                    if (read_beat_now) begin
                        read_beats <= read_beats + 4'd1;
                        if (read_beat_error)
                            read_cut <= 1'b1;
                        if (read_beats[2:0] == read_word[3:1])
                            read_value <= read_word[0] ? read_beat[63:32] : read_beat[31:0];
                    end
                    if (read_header_seen && (read_failed || read_beats == 4'd8)) begin
                        response       <= {1'b0, (read_failed || read_cut) ? 32'hFFFF_FFFF : read_value};
                        response_valid <= 1'b1;
                        engine_state   <= ENGINE_RESPOND;
                    end
                end

                ENGINE_REGISTER: begin
                    held_value        <= register_value;
                    snapshot_clearing <= (snapshot_state == SNAPSHOT_CLEAR);
                    if (!(read_offset[11:8] == REG_STATISTICS[11:8] && snapshot_collision))
                        engine_state <= ENGINE_SELECT;
                end

                ENGINE_SELECT: begin
                    if (read_offset[11:8] == REG_STATISTICS[11:8])
                        response <= {1'b0, snapshot_clearing ? 32'd0 : snapshot_value};
                    else
                        response <= {1'b0, held_value};
                    response_valid <= 1'b1;
                    engine_state   <= ENGINE_RESPOND;
                end

                ENGINE_RESPOND: begin
                    if (response_ready) begin
                        response_valid <= 1'b0;
                        engine_state   <= ENGINE_IDLE;
                    end
                end

                default: engine_state <= ENGINE_IDLE;
            endcase
        end
    end

    // Push the command in the cycle after its last word, when the staged words are all written.
    // A push still on its way counts against the free entries.
    assign command_room = (command_free > ($bits(command_free))'(command_push));

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            command_push <= 1'b0;
        else
            command_push <= command_accept;
    end

    // Stretch the error flags to three cycles for the host synchronizer
    logic [2:0] error_now;
    logic [1:0] stretch [3];

    assign error_now = {error_command, error_event, error_sdram || write_failed
                        || (engine_state == ENGINE_READ_WAIT && read_header_seen && read_failed)
                        || (engine_state == ENGINE_READ_WAIT && read_header_seen && read_cut && read_beats == 4'd8)
                        || (engine_state == ENGINE_READ_REQUEST && !read_header_valid)};

    assign error_command = engine_take && current_flags.trigger && !command_room;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int flag = 0; flag < 3; flag++)
                stretch[flag] <= '0;
            command_not_full   <= 1'b0;
            completion_pending <= 1'b0;
            event_pending      <= 1'b0;
        end else begin
            for (int flag = 0; flag < 3; flag++)
                if (error_now[flag])
                    stretch[flag] <= 2'd3;
                else if (stretch[flag] != 2'd0)
                    stretch[flag] <= stretch[flag] - 2'd1;
            command_not_full   <= (command_free != '0);
            completion_pending <= (completion_count != '0);
            event_pending      <= (event_count != '0);
        end
    end

    assign sdram_error     = (stretch[0] != 2'd0);
    assign event_dropped   = (stretch[1] != 2'd0);
    assign command_dropped = (stretch[2] != 2'd0);

    // Instantiate the queues
    logic       reserve_request;
    logic       reserve_grant;
    logic       post_valid;
    logic       post_ready;
    completion_t post;

    host_commands #(.DEPTH(COMMAND_DEPTH)) commands (
        .clk(clk),
        .rst(rst),
        .push(command_push),
        .push_word0(command_word[0]),
        .push_word1(command_word[1][15:0]),
        .push_word2(command_word[2][16:0]),
        .free(command_free),
        .fence_open(fence_open),
        .started(command_started),
        .stage(stage_config),
        .stage_load(stage_load),
        .reserve_request(reserve_request),
        .reserve_grant(reserve_grant),
        .post_valid(post_valid),
        .post_ready(post_ready),
        .post(post),
        .qp_write_valid(qp_write_valid),
        .qp_write_ready(qp_write_ready),
        .qp_index(qp_index),
        .qp_write_config(qp_write_config),
        .qp_read_valid(qp_read_valid),
        .qp_read_ready(qp_read_ready),
        .qp_read_done(qp_read_done),
        .invalidate_valid(invalidate_valid),
        .invalidate_ready(invalidate_ready),
        .invalidate_region(invalidate_region),
        .invalidate_first_page(invalidate_first_page),
        .invalidate_page_count(invalidate_page_count),
        .invalidate_done(invalidate_done)
    );

    host_completions #(.NOTIFIERS(4), .DEPTH(COMPLETION_DEPTH)) completions (
        .clk(clk),
        .rst(rst),
        .notify_valid(notify_valid),
        .notify_ready(notify_ready),
        .notify(notify),
        .notify_space(notify_space),
        .reserve_request(reserve_request),
        .reserve_grant(reserve_grant),
        .post_valid(post_valid),
        .post_ready(post_ready),
        .post(post),
        .pop(completion_pop),
        .head_word0(completion_word[0]),
        .head_word1(completion_word[1]),
        .head_word2(completion_word[2]),
        .head_word3(completion_word[3]),
        .count(completion_count)
    );

    host_events #(.SOURCES(8), .DEPTH(EVENT_DEPTH), .OTHERS(EVENT_OTHERS)) event_queue (
        .clk(clk),
        .rst(rst),
        .event_valid(event_valid),
        .event_ready(event_ready),
        .events(events),
        .pop(event_pop),
        .head_word0(event_word[0]),
        .head_word1(event_word[1]),
        .count(event_count),
        .dropped(error_event)
    );

endmodule
