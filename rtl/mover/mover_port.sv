// DMA mover of one port

module mover_port
    import rnic_pkg::*;
#(
    parameter int PORT = 0,
    parameter bit ATOMICS = 1'b0
) (
    input  logic                  clk,
    input  logic                  rst,

    input  logic                  staging_write_valid,
    input  logic [1:0]            staging_write_slot,
    input  logic [6:0]            staging_write_word,
    input  logic [63:0]           staging_write_data,

    input  logic                  read_buffer_enable,
    input  logic [1:0]            read_buffer_slot,
    input  logic [6:0]            read_buffer_word,
    output logic [63:0]           read_buffer_data,

    input  logic                  command_valid,
    output logic                  command_credit,
    input  mover_command_t        command,
    output logic                  done_valid,
    output mover_done_t           done,

    output logic [2:0]            request_valid,
    input  logic [2:0]            request_ready,
    output chan_request_t [2:0]   request,
    output logic [2:0]            write_data_valid,
    input  logic [2:0]            write_data_ready,
    output logic [2:0][63:0]      write_data,

    input  logic [2:0]            response_valid,
    output logic [2:0]            response_ready,
    input  chan_response_t [2:0]  response,
    input  logic [2:0]            read_data_valid,
    output logic [2:0]            read_data_ready,
    input  logic [2:0][63:0]      read_data,
    input  logic [2:0]            read_data_error,

    output logic                  idle
);

    localparam int BEATS        = 8;
    localparam int QUEUE_STAGES = 2;

    // Chunk request as queued for a channel
    typedef struct packed {
        logic [21:0] chunk;
        logic        write;
        logic        lock;
        logic [63:0] byte_mask;
        logic [7:0]  tag;
    } chunk_request_t;

    // Fields a completion echoes
    typedef struct packed {
        logic [9:0]  dir_slot;
        logic        parity;
        logic [7:0]  qp;
        logic [23:0] psn;
    } echo_t;

    // Read placement: first byte in the chunk and payload length less one
    typedef struct packed {
        logic [5:0] first_byte;
        logic [9:0] last_offset;
    } placement_t;

    // Rotate a beat left by whole bytes, so lane l takes lane l - amount
    function automatic logic [63:0] rotate_beat(input logic [63:0] value, input logic [2:0] amount);
        logic [63:0] step1;
        logic [63:0] step2;
        step1 = amount[0] ? {value[55:0], value[63:56]} : value;
        step2 = amount[1] ? {step1[47:0], step1[63:48]} : step1;
        return amount[2] ? {step2[31:0], step2[63:32]} : step2;
    endfunction

    // Rotate a half beat left by whole bytes
    function automatic logic [31:0] rotate_lanes(input logic [31:0] value, input logic [1:0] amount);
        logic [31:0] step1;
        step1 = amount[0] ? {value[23:0], value[31:24]} : value;
        return amount[1] ? {step1[15:0], step1[31:16]} : step1;
    endfunction

    // Lanes at or above a threshold of 0 to 4
    function automatic logic [3:0] lanes_from(input logic [2:0] threshold);
        logic [3:0] lanes;
        for (int lane = 0; lane < 4; lane++)
            lanes[lane] = 3'(lane) >= threshold;
        return lanes;
    endfunction

    // Sum of two base-4 digits modulo 3, where a digit of 3 counts as 0
    function automatic logic [1:0] add_mod3(input logic [1:0] left, input logic [1:0] right);
        return 2'(({1'b0, left} + {1'b0, right}) % 3'd3);
    endfunction

    // Staging RAM. A slot belongs to the transport or to the mover, never both, so no read
    // meets a write at one address and the RAM carries no collision logic.
    logic        staging_read_enable;
    logic [8:0]  staging_read_address;
    logic [63:0] staging_read_data;

    (* no_rw_check *) logic [63:0] staging_memory [512];

    always_ff @(posedge clk) begin
        if (staging_write_valid)
            staging_memory[{staging_write_slot, staging_write_word}] <= staging_write_data;
        if (staging_read_enable)
            staging_read_data <= staging_memory[staging_read_address];
    end

    // Read buffer
    logic [7:0]  buffer_write_enable;
    logic [8:0]  buffer_write_address;
    logic [63:0] buffer_write_data;

    sdp_ram_be #(.BYTES(8), .DEPTH_LOG2(9)) read_buffer (
        .clk(clk),
        .write_enable(buffer_write_enable),
        .write_address(buffer_write_address),
        .write_data(buffer_write_data),
        .read_enable(read_buffer_enable),
        .read_address({read_buffer_slot, read_buffer_word}),
        .read_data(read_buffer_data)
    );

    // ------------------------------------------------------------------
    // Channel queues: request stages and one chunk of write data each
    // ------------------------------------------------------------------

    chunk_request_t request_entry;
    logic [2:0]     request_push;
    logic [2:0]     tail_free;
    logic [2:0]     chain_empty;
    logic [2:0]     chain_load;
    logic [2:0]     chain_full;
    logic [2:0]     fill_start;
    logic [63:0]    chain_input;

    for (genvar channel = 0; channel < 3; channel++) begin : g_channel
        chunk_request_t          stage [QUEUE_STAGES];
        logic [QUEUE_STAGES-1:0] full;
        logic [QUEUE_STAGES-1:0] move;
        chunk_request_t          head;
        logic                    pop;
        logic                    filling;
        logic                    loaded;
        logic                    streaming;
        logic [2:0]              streamed;
        logic [63:0]             chain [BEATS];
        logic                    shift;

        // Requests enter at stage 0 and step forward into every free stage
        assign head = stage[QUEUE_STAGES-1];
        assign pop  = full[QUEUE_STAGES-1] && request_ready[channel];

        always_comb begin
            move[QUEUE_STAGES-1] = pop;
            for (int index = QUEUE_STAGES - 2; index >= 0; index--)
                move[index] = full[index] && (!full[index+1] || move[index+1]);
        end

        always_ff @(posedge clk or posedge rst) begin
            if (rst) begin
                full <= '0;
            end else begin
                for (int index = 0; index < QUEUE_STAGES; index++) begin
                    if (index > 0 && move[index-1])
                        full[index] <= 1'b1;
                    else if (move[index])
                        full[index] <= 1'b0;
                end
                if (request_push[channel])
                    full[0] <= 1'b1;
            end
        end

        always_ff @(posedge clk) begin
            if (request_push[channel])
                stage[0] <= request_entry;
            for (int index = 1; index < QUEUE_STAGES; index++)
                if (move[index-1])
                    stage[index] <= stage[index-1];
        end

        assign request[channel]       = {head.chunk, head.write, head.lock, head.byte_mask, 3'(PORT), head.tag};
        assign request_valid[channel] = full[QUEUE_STAGES-1];
        assign tail_free[channel]     = !full[0];

        // Write data shifts in from the shifter and out to the channel, never both at once
        assign shift = chain_load[channel] || (write_data_valid[channel] && write_data_ready[channel]);

        always_ff @(posedge clk) begin
            if (shift) begin
                chain[0] <= chain_input;
                for (int beat = 1; beat < BEATS; beat++)
                    chain[beat] <= chain[beat-1];
            end
        end

        assign write_data[channel] = chain[BEATS-1];

        // The request can be taken before its last beat is in, so the beats wait for it
        always_ff @(posedge clk or posedge rst) begin
            if (rst) begin
                filling   <= 1'b0;
                loaded    <= 1'b0;
                streaming <= 1'b0;
                streamed  <= '0;
            end else begin
                if (fill_start[channel])
                    filling <= 1'b1;
                if (chain_full[channel]) begin
                    filling <= 1'b0;
                    loaded  <= 1'b1;
                end
                if (pop && head.write) begin
                    streaming <= 1'b1;
                    streamed  <= '0;
                end
                if (write_data_valid[channel] && write_data_ready[channel]) begin
                    streamed <= streamed + 1'b1;
                    if (streamed == 3'(BEATS - 1)) begin
                        streaming <= 1'b0;
                        loaded    <= 1'b0;
                    end
                end
            end
        end

        assign write_data_valid[channel] = streaming && loaded;
        assign chain_empty[channel]      = !filling && !loaded && !streaming;
    end

    // ------------------------------------------------------------------
    // Chunk generator
    // ------------------------------------------------------------------

    typedef enum logic [1:0] {
        GEN_IDLE,
        GEN_SETUP,
        GEN_CHUNK,
        GEN_FILL
    } generator_state_t;

    generator_state_t generator_state;
    logic             active_write;
    logic [1:0]       active_slot;
    logic [21:0]      chunk_address;
    logic [1:0]       chunk_channel;
    logic [5:0]       first_byte;
    logic [5:0]       last_byte;
    logic [4:0]       chunk_index;
    logic [4:0]       chunk_last;
    logic [6:0]       staging_word;
    logic [3:0]       fill_step;
    logic [1:0]       segment;
    logic [1:0]       residues [3];

    // Command register. The transport sends a command only while it holds the one credit, so
    // the register is always free when a command arrives, and no logic here answers the command
    // in its own cycle. The credit goes back once the generator has taken the command.
    mover_command_t held;
    logic           held_valid;
    logic           take;
    logic           start;
    logic           start_write;
    logic [1:0]     start_slot;
    logic           active_lock;
    logic           active_replay;

    // Atomic control, all constant in the golden image
    logic           launch_allowed;
    logic           lock_read;
    logic           swap_word;
    logic           atomic_take;
    logic           compare_read;
    logic           compare_failed;
    logic           replay_start;
    logic           replaying;
    logic           capture;
    logic           atomic_finish;
    logic           hold_done;
    logic           atomic_done;
    logic [63:0]    operand;
    logic [63:0]    replay_word;

    // An atomic runs the generator twice on one held command, first for its locked read and then
    // for its unlocking write, and gives the credit back only with the second run
    assign start       = held_valid && generator_state == GEN_IDLE && launch_allowed;
    assign take        = (start && !lock_read) || atomic_take;
    assign start_write = held.write && !lock_read;
    assign start_slot  = lock_read ? held.read_slot : held.buffer_slot;

    always_ff @(posedge clk) begin
        if (command_valid)
            held <= command;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            held_valid     <= 1'b0;
            command_credit <= 1'b0;
        end else begin
            held_valid     <= command_valid || (held_valid && !take);
            command_credit <= take;
        end
    end

    logic [10:0] command_end;
    logic [9:0]  command_last_offset;
    assign command_last_offset = 10'(held.length - 11'd1);
    assign command_end         = {5'd0, held.address[5:0]} + {1'b0, command_last_offset};

    // Byte mask of the current chunk, built a byte a cycle whenever its kind changes
    logic [63:0] chunk_mask;
    logic [1:0]  mask_kind;
    logic [1:0]  needed_kind;
    logic        mask_valid;
    logic        mask_building;
    logic [2:0]  mask_step;
    logic [2:0]  mask_beat;
    logic [7:0]  mask_byte;
    logic        mask_ready;

    assign needed_kind = {chunk_index == 5'd0, chunk_index == chunk_last};
    assign mask_ready  = mask_valid && !mask_building && mask_kind == needed_kind;
    assign mask_beat   = 3'd7 - mask_step;

    always_comb begin
        for (int lane = 0; lane < 8; lane++) begin
            logic from_first;
            logic to_last;
            from_first = !mask_kind[1] || mask_beat > first_byte[5:3]
                      || (mask_beat == first_byte[5:3] && 3'(lane) >= first_byte[2:0]);
            to_last    = !mask_kind[0] || mask_beat < last_byte[5:3]
                      || (mask_beat == last_byte[5:3] && 3'(lane) <= last_byte[2:0]);
            mask_byte[lane] = from_first && to_last;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            mask_valid    <= 1'b0;
            mask_building <= 1'b0;
            mask_kind     <= '0;
            mask_step     <= '0;
        end else if (generator_state == GEN_IDLE) begin
            mask_valid    <= 1'b0;
            mask_building <= 1'b0;
        end else if (mask_building) begin
            mask_step <= mask_step + 1'b1;
            if (mask_step == 3'd7) begin
                mask_building <= 1'b0;
                mask_valid    <= 1'b1;
            end
        end else if (!mask_ready) begin
            mask_building <= 1'b1;
            mask_kind     <= needed_kind;
            mask_step     <= '0;
        end
    end

    // A CMP_SWAP whose compare failed unlocks with an empty mask
    always_ff @(posedge clk) begin
        if (compare_failed)
            chunk_mask <= '0;
        else if (mask_building)
            chunk_mask <= {chunk_mask[55:0], mask_byte};
    end

    always_comb begin
        request_entry.chunk     = chunk_address;
        request_entry.write     = active_write;
        request_entry.lock      = active_lock;
        request_entry.byte_mask = chunk_mask;
        request_entry.tag       = {active_write, active_slot, chunk_index};
    end

    // Push a read at once, a write with its last staging read
    logic chunk_done;
    logic start_fill;

    assign start_fill = generator_state == GEN_CHUNK && active_write && tail_free[chunk_channel]
                     && chain_empty[chunk_channel];

    always_comb begin
        request_push = '0;
        chunk_done   = 1'b0;
        fill_start   = '0;
        if (mask_ready && ((generator_state == GEN_CHUNK && !active_write && tail_free[chunk_channel])
                           || (generator_state == GEN_FILL && fill_step == 4'd8))) begin
            request_push[chunk_channel] = 1'b1;
            chunk_done = 1'b1;
        end
        if (start_fill)
            fill_start[chunk_channel] = 1'b1;

        // A replay's read is never issued
        if (active_replay)
            request_push = '0;
    end

    logic        start_transfer;
    logic [2:0]  start_id;
    logic [4:0]  start_count;
    logic        finish_chunk;

    echo_t       echo_table [8];
    placement_t  placement_table [4];

    // The count table has one write port, which a finish takes first
    assign start_transfer = generator_state == GEN_SETUP && !finish_chunk;

    always_ff @(posedge clk) begin
        if (start) begin
            echo_table[{start_write, start_slot}] <= {held.dir_slot, held.parity, held.qp, held.psn};
            if (!start_write)
                placement_table[start_slot] <= {held.address[5:0], command_last_offset};
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            generator_state <= GEN_IDLE;
        end else begin
            case (generator_state)
                GEN_IDLE:
                    if (start) begin
                        active_write    <= start_write;
                        active_slot     <= start_slot;
                        active_lock     <= ATOMICS && (held.atomic == ATOMIC_CMP_SWAP
                                                       || held.atomic == ATOMIC_FETCH_ADD);
                        active_replay   <= ATOMICS && held.atomic == ATOMIC_REPLAY;
                        chunk_address   <= held.address[27:6];
                        first_byte      <= held.address[5:0];
                        last_byte       <= command_end[5:0];
                        chunk_index     <= '0;
                        chunk_last      <= command_end[10:6];
                        // The first staging word read lies one before the chunk's first one
                        staging_word    <= 7'd127 - {4'd0, held.address[5:3]} + {6'd0, swap_word};
                        segment         <= held.address[27:26];
                        residues[0]     <= add_mod3(add_mod3(held.address[7:6], held.address[9:8]),
                                                    add_mod3(held.address[11:10], held.address[13:12]));
                        residues[1]     <= add_mod3(add_mod3(held.address[15:14], held.address[17:16]),
                                                    add_mod3(held.address[19:18], held.address[21:20]));
                        residues[2]     <= add_mod3(held.address[23:22], held.address[25:24]);
                        start_id        <= {start_write, start_slot};
                        start_count     <= command_end[10:6] + 5'd1;
                        generator_state <= GEN_SETUP;
                    end

                // Chunk modulo 3 from its base-4 digits, plus the segment
                GEN_SETUP: begin
                    chunk_channel <= add_mod3(add_mod3(residues[0], residues[1]), add_mod3(residues[2], segment));
                    if (!finish_chunk)
                        generator_state <= GEN_CHUNK;
                end

                GEN_CHUNK:
                    if (start_fill) begin
                        fill_step       <= '0;
                        generator_state <= GEN_FILL;
                    end

                // Nine staging words, each but the last also advancing the pointer
                GEN_FILL:
                    if (fill_step != 4'd8) begin
                        fill_step    <= fill_step + 1'b1;
                        staging_word <= staging_word + 1'b1;
                    end

                default:
                    generator_state <= GEN_IDLE;
            endcase

            // Consecutive chunks rotate over the channels
            if (chunk_done) begin
                chunk_index     <= chunk_index + 1'b1;
                chunk_address   <= chunk_address + 1'b1;
                chunk_channel   <= (chunk_channel == 2'd2) ? 2'd0 : chunk_channel + 1'b1;
                generator_state <= generator_state_t'((chunk_index == chunk_last) ? GEN_IDLE : GEN_CHUNK);
            end
        end
    end

    // ------------------------------------------------------------------
    // Write shifter: staging words to SDRAM beats
    // ------------------------------------------------------------------

    logic        fetch_valid;
    logic        fetch_prime;
    logic        fetch_last;
    logic [1:0]  fetch_channel;
    logic [2:0]  fetch_shift;
    logic        write_valid;
    logic        write_prime;
    logic        write_last;
    logic [1:0]  write_channel;
    logic [2:0]  write_shift;
    logic [63:0] write_source;
    logic [63:0] write_rotated;
    logic [63:0] write_previous;
    logic [7:0]  write_lanes;

    logic fill_read;

    // The compare word of a CMP_SWAP is read outside any fill, so it never reaches a chain
    assign fill_read            = generator_state == GEN_FILL && (fill_step != 4'd8 || chunk_done);
    assign staging_read_enable  = fill_read || compare_read;
    assign staging_read_address = compare_read ? {held.buffer_slot, 7'd0} : {active_slot, staging_word};

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            fetch_valid <= 1'b0;
            write_valid <= 1'b0;
        end else begin
            fetch_valid <= fill_read;
            write_valid <= fetch_valid;
        end
    end

    always_ff @(posedge clk) begin
        fetch_prime   <= fill_step == 4'd0;
        fetch_last    <= fill_step == 4'd8;
        fetch_channel <= chunk_channel;
        fetch_shift   <= first_byte[2:0];
        write_prime   <= fetch_prime;
        write_last    <= fetch_last;
        write_channel <= fetch_channel;
        write_shift   <= fetch_shift;
    end

    // Add the operand on the way out of the staging RAM. It holds zero except while a FETCH_ADD
    // writes, so other words pass unchanged.
    if (ATOMICS) begin : g_write_add
        always_ff @(posedge clk)
            write_source <= staging_read_data + operand;
    end else begin : g_write_plain
        always_ff @(posedge clk)
            write_source <= staging_read_data;
    end

    // Lanes from the first byte up come from this word, the rest from the one before.
    // The shift travels with the words because the next command can start before they are out.
    always_comb
        for (int lane = 0; lane < 8; lane++)
            write_lanes[lane] = 3'(lane) >= write_shift;

    assign write_rotated = rotate_beat(write_source, write_shift);

    always_comb
        for (int lane = 0; lane < 8; lane++)
            chain_input[8*lane +: 8] = write_lanes[lane] ? write_rotated[8*lane +: 8]
                                                         : write_previous[8*lane +: 8];

    always_ff @(posedge clk) begin
        if (write_valid)
            write_previous <= write_rotated;
    end

    always_comb begin
        chain_load = '0;
        chain_full = '0;
        chain_load[write_channel] = write_valid && !write_prime;
        chain_full[write_channel] = write_valid && write_last;
    end

    // ------------------------------------------------------------------
    // Response collector and read shifter
    // ------------------------------------------------------------------

    typedef enum logic [2:0] {
        COLLECT_IDLE,
        COLLECT_SETUP,
        COLLECT_LOW,
        COLLECT_HIGH,
        COLLECT_FLUSH,
        COLLECT_DRAIN
    } collector_state_t;

    collector_state_t collector_state;
    logic [1:0]       collect_channel;
    logic [1:0]       next_channel;
    chan_response_t   offered;
    logic [7:0]       collect_tag;
    logic [1:0]       collect_slot;
    logic [2:0]       collect_beat;
    logic [9:0]       collect_half;
    logic [7:0]       half_last;
    logic [1:0]       lane_last;
    logic [2:0]       finish_id;
    logic             finish_error;
    logic             collect_error;
    placement_t       placement;

    // Pick the next channel with a response, rotating from the last one served
    always_comb begin
        case (collect_channel)
            2'd0:    next_channel = response_valid[1] ? 2'd1 : (response_valid[2] ? 2'd2 : 2'd0);
            2'd1:    next_channel = response_valid[2] ? 2'd2 : (response_valid[0] ? 2'd0 : 2'd1);
            default: next_channel = response_valid[0] ? 2'd0 : (response_valid[1] ? 2'd1 : 2'd2);
        endcase
    end

    // Both readies are registered, so no path runs from one channel through this pick into
    // another. The header ready is raised for the picked channel in every cycle before an idle
    // one, and a header is taken when that channel shows one.
    logic response_take;
    assign response_take = (response_ready & response_valid) != '0;
    assign offered       = response[collect_channel];

    assign placement = placement_table[collect_tag[6:5]];

    // A replay plays its word through the collector as a read of one chunk that no channel sent
    logic beat_valid;
    logic take_half;
    assign beat_valid = read_data_valid[collect_channel] || replaying;
    assign take_half  = (collector_state == COLLECT_LOW && beat_valid) || collector_state == COLLECT_HIGH;

    // The channel holds a beat for only the cycle in which it is seen here, so its high half is
    // kept for the next cycle. The data ready still rises after each beat, for a channel that
    // holds a beat until it is taken.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            collector_state <= COLLECT_IDLE;
            collect_channel <= 2'd0;
            finish_chunk    <= 1'b0;
            collect_error   <= 1'b0;
            response_ready  <= '0;
            read_data_ready <= '0;
        end else begin
            finish_chunk    <= 1'b0;
            response_ready  <= '0;
            read_data_ready <= '0;

            case (collector_state)
                COLLECT_IDLE:
                    if (replay_start) begin
                        collect_tag     <= {1'b0, held.read_slot, 5'd0};
                        collect_error   <= 1'b0;
                        collector_state <= COLLECT_SETUP;
                    end else if (response_take && !offered.write && !offered.error) begin
                        collect_tag     <= offered.tag;
                        collect_error   <= 1'b0;
                        collector_state <= COLLECT_SETUP;
                    end else begin
                        if (response_take) begin
                            finish_chunk <= 1'b1;
                            finish_id    <= offered.tag[7:5];
                            finish_error <= offered.error;
                        end
                        collect_channel              <= next_channel;
                        response_ready[next_channel] <= 1'b1;
                    end

                // Payload half word of the chunk's first one, less one for the straddling lanes
                COLLECT_SETUP: begin
                    collect_half    <= {1'b0, collect_tag[4:0], 4'd0} - {6'd0, placement.first_byte[5:2]}
                                     - 10'd1;
                    collect_slot    <= collect_tag[6:5];
                    collect_beat    <= '0;
                    half_last       <= placement.last_offset[9:2];
                    lane_last       <= placement.last_offset[1:0];
                    collector_state <= COLLECT_LOW;
                end

                // Beats after a channel reset carry the error flag, and the beats before them are
                // already in the slot, so the chunk is judged only at its end
                COLLECT_LOW:
                    if (beat_valid) begin
                        if (read_data_error[collect_channel] && !replaying)
                            collect_error <= 1'b1;
                        collect_half                     <= collect_half + 1'b1;
                        read_data_ready[collect_channel] <= 1'b1;
                        collector_state                  <= COLLECT_HIGH;
                    end

                COLLECT_HIGH: begin
                    collect_half    <= collect_half + 1'b1;
                    collect_beat    <= collect_beat + 1'b1;
                    collector_state <= collector_state_t'((collect_beat == 3'(BEATS - 1)) ? COLLECT_FLUSH
                                                                                           : COLLECT_LOW);
                end

                COLLECT_FLUSH:
                    collector_state <= COLLECT_DRAIN;

                // The flush is written this cycle
                COLLECT_DRAIN: begin
                    finish_chunk                 <= 1'b1;
                    finish_id                    <= collect_tag[7:5];
                    finish_error                 <= collect_error;
                    collect_channel              <= next_channel;
                    response_ready[next_channel] <= 1'b1;
                    collector_state              <= COLLECT_IDLE;
                end

                default:
                    collector_state <= COLLECT_IDLE;
            endcase
        end
    end

    logic        read_valid;
    logic        read_first;
    logic        read_flush;
    logic [7:0]  read_half;
    logic [3:0]  read_in_range;
    logic [31:0] read_source;
    logic [1:0]  read_amount;
    logic [3:0]  read_lanes;
    logic [31:0] read_rotated;
    logic [31:0] read_previous;
    logic [31:0] read_merged;
    logic [3:0]  source_lanes;
    logic [3:0]  half_enable;
    logic [2:0]  select;
    logic [31:0] held_high;

    // One-hot choice of a channel's beat
    always_comb begin
        select = '0;
        select[collect_channel] = !replaying;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            read_valid <= 1'b0;
        else
            read_valid <= take_half || collector_state == COLLECT_FLUSH;
    end

    always_ff @(posedge clk) begin
        if (collector_state == COLLECT_LOW) begin
            read_source <= (read_data[0][31:0] & {32{select[0]}}) | (read_data[1][31:0] & {32{select[1]}})
                         | (read_data[2][31:0] & {32{select[2]}}) | replay_word[31:0];
            held_high   <= (read_data[0][63:32] & {32{select[0]}}) | (read_data[1][63:32] & {32{select[1]}})
                         | (read_data[2][63:32] & {32{select[2]}}) | replay_word[63:32];
        end else begin
            read_source <= held_high;
        end
        read_first <= collector_state == COLLECT_LOW && collect_beat == 3'd0;
        read_flush <= collector_state == COLLECT_FLUSH;
        read_half  <= collect_half[7:0];
        for (int lane = 0; lane < 4; lane++)
            read_in_range[lane] <= !collect_half[9] && !collect_half[8]
                                && (collect_half[7:0] < half_last
                                    || (collect_half[7:0] == half_last && 2'(lane) <= lane_last));
        if (collector_state == COLLECT_SETUP) begin
            read_amount <= 2'd0 - placement.first_byte[1:0];
            read_lanes  <= lanes_from(3'd4 - {1'b0, placement.first_byte[1:0]});
        end
    end

    // Rotate, then take the low lanes from the half word before
    assign read_rotated = rotate_lanes(read_source, read_amount);

    always_comb
        for (int lane = 0; lane < 4; lane++)
            read_merged[8*lane +: 8] = read_lanes[lane] ? read_rotated[8*lane +: 8] : read_previous[8*lane +: 8];

    always_ff @(posedge clk) begin
        if (read_valid && !read_flush)
            read_previous <= read_rotated;
    end

    // A first half fills only its upper lanes and a flush only the lower ones
    always_comb begin
        source_lanes = 4'hF;
        if (read_first)
            source_lanes = read_lanes;
        if (read_flush)
            source_lanes = ~read_lanes;
        half_enable = read_valid ? (read_in_range & source_lanes) : '0;
    end

    assign buffer_write_enable  = read_half[0] ? {half_enable, 4'h0} : {4'h0, half_enable};
    assign buffer_write_address = {collect_slot, read_half[7:1]};
    assign buffer_write_data    = {read_merged, read_merged};

    // ------------------------------------------------------------------
    // Transfer table and completions
    // ------------------------------------------------------------------

    logic [4:0] outstanding [8];
    logic [7:0] failed;
    logic [7:0] busy;
    echo_t      finishing;
    logic [4:0] remaining;

    assign finishing = echo_table[finish_id];
    assign remaining = outstanding[finish_id];

    always_ff @(posedge clk) begin
        if (finish_chunk)
            outstanding[finish_id] <= remaining - 5'd1;
        else if (start_transfer)
            outstanding[start_id] <= start_count;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            failed     <= '0;
            busy       <= '0;
            done_valid <= 1'b0;
        end else begin
            done_valid <= 1'b0;
            if (start_transfer) begin
                failed[start_id] <= 1'b0;
                busy[start_id]   <= 1'b1;
            end
            if (finish_chunk) begin
                if (finish_error)
                    failed[finish_id] <= 1'b1;
                // An atomic reports with its staging slot, like the write it is
                if (remaining == 5'd1) begin
                    busy[finish_id]  <= 1'b0;
                    done_valid       <= !hold_done;
                    done.write       <= finish_id[2] || atomic_finish;
                    done.buffer_slot <= atomic_finish ? held.buffer_slot : finish_id[1:0];
                    done.dir_slot    <= finishing.dir_slot;
                    done.parity      <= finishing.parity;
                    done.qp          <= finishing.qp;
                    done.psn         <= finishing.psn;
                    done.error       <= failed[finish_id] | finish_error;
                    done.atomic      <= atomic_finish || atomic_done;
                end
            end

            // Keep the original word from the locked read's beat until the atomic reports
            if (!ATOMICS)
                done.word <= '0;
            else if (capture)
                done.word <= {held_high, read_source};
        end
    end

    // ------------------------------------------------------------------
    // Atomics
    // ------------------------------------------------------------------

    typedef enum logic [2:0] {
        ATOMIC_IDLE,
        ATOMIC_READ,
        ATOMIC_COMPARE,
        ATOMIC_WRITE,
        ATOMIC_UNLOCK
    } atomic_state_t;

    if (ATOMICS) begin : g_atomic
        atomic_state_t atomic_state;
        logic          atomic_held;
        logic          last_finish;
        logic          read_failed;
        logic [1:0]    compare_step;
        logic          compare_less;
        logic [65:0]   difference;
        logic [1:0]    unlock_slot;

        assign atomic_held = held.atomic != ATOMIC_NONE;
        assign last_finish = finish_chunk && remaining == 5'd1;
        assign read_failed = failed[finish_id] || finish_error;

        // Start an atomic only once every earlier chunk of the port has been answered, and then
        // let nothing but its own unlocking write follow the locked read
        assign launch_allowed = !atomic_held || (atomic_state == ATOMIC_IDLE && busy == '0)
                             || atomic_state == ATOMIC_WRITE;
        assign lock_read      = atomic_held && atomic_state == ATOMIC_IDLE;
        assign swap_word      = atomic_state == ATOMIC_WRITE && held.atomic == ATOMIC_CMP_SWAP;
        assign compare_read   = atomic_state == ATOMIC_COMPARE && compare_step == 2'd0;

        // Close the read phase
        assign atomic_finish = atomic_state == ATOMIC_READ;
        assign hold_done     = atomic_finish && !active_replay && !read_failed;
        assign atomic_take   = atomic_finish && last_finish && (active_replay || read_failed);
        assign atomic_done   = atomic_state == ATOMIC_UNLOCK && finish_id == {1'b1, unlock_slot};

        // An aligned word is exactly one beat of its chunk
        assign capture = atomic_state == ATOMIC_READ && collector_state == COLLECT_HIGH
                      && collect_beat == held.address[5:3];

        // Compare in two passes on one carry chain, compare below old and then compare not above it
        assign difference = {1'b0, write_source, 1'b0} - {1'b0, done.word, compare_step == 2'd3};

        always_ff @(posedge clk or posedge rst) begin
            if (rst) begin
                atomic_state   <= ATOMIC_IDLE;
                compare_step   <= '0;
                compare_failed <= 1'b0;
                replay_start   <= 1'b0;
                replaying      <= 1'b0;
            end else begin
                replay_start <= chunk_done && active_replay;
                if (replay_start)
                    replaying <= 1'b1;

                case (atomic_state)
                    ATOMIC_IDLE:
                        if (start && lock_read)
                            atomic_state <= ATOMIC_READ;

                    ATOMIC_READ:
                        if (last_finish) begin
                            replaying <= 1'b0;
                            if (active_replay || read_failed)
                                atomic_state <= ATOMIC_IDLE;
                            else if (held.atomic == ATOMIC_CMP_SWAP)
                                atomic_state <= ATOMIC_COMPARE;
                            else
                                atomic_state <= ATOMIC_WRITE;
                            compare_step <= '0;
                        end

                    ATOMIC_COMPARE: begin
                        compare_step <= compare_step + 1'b1;
                        if (compare_step == 2'd2)
                            compare_less <= difference[65];
                        if (compare_step == 2'd3) begin
                            compare_failed <= compare_less || !difference[65];
                            atomic_state   <= ATOMIC_WRITE;
                        end
                    end

                    ATOMIC_WRITE:
                        if (start) begin
                            unlock_slot  <= held.buffer_slot;
                            atomic_state <= ATOMIC_UNLOCK;
                        end

                    ATOMIC_UNLOCK: begin
                        if (chunk_done)
                            compare_failed <= 1'b0;
                        if (last_finish && atomic_done)
                            atomic_state <= ATOMIC_IDLE;
                    end

                    default:
                        atomic_state <= ATOMIC_IDLE;
                endcase
            end
        end

        // The operand is zero except from a FETCH_ADD's capture to its unlocking write's last word
        always_ff @(posedge clk) begin
            if (atomic_state == ATOMIC_IDLE || (fetch_valid && fetch_last))
                operand <= '0;
            else if (capture && held.atomic == ATOMIC_FETCH_ADD)
                operand <= {held_high, read_source};
        end

        always_ff @(posedge clk) begin
            if (!replaying && !replay_start)
                replay_word <= '0;
            else
                replay_word <= held.word;
        end
    end else begin : g_plain
        assign launch_allowed = 1'b1;
        assign lock_read      = 1'b0;
        assign swap_word      = 1'b0;
        assign compare_read   = 1'b0;
        assign compare_failed = 1'b0;
        assign atomic_finish  = 1'b0;
        assign hold_done      = 1'b0;
        assign atomic_take    = 1'b0;
        assign atomic_done    = 1'b0;
        assign capture        = 1'b0;
        assign replay_start   = 1'b0;
        assign replaying      = 1'b0;
        assign operand        = '0;
        assign replay_word    = '0;
    end

    // Register idle, counting a command that arrives in this cycle as work
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            idle <= 1'b1;
        else
            idle <= generator_state == GEN_IDLE && collector_state == COLLECT_IDLE && busy == '0
                    && !held_valid && !command_valid;
    end

endmodule
