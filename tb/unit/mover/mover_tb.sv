// DMA mover testbench

module mover_tb #(
    parameter bit ATOMICS = 1'b0
);
    import rnic_pkg::*;

    localparam int PORT      = 2;
    localparam int TRANSFERS = 8;
    localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

    // Clock and reset
    logic clk = 1'b0;
    logic rst = 1'b1;
    always #5 clk = ~clk;

    longint cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // Device under test
    logic                 staging_write_valid = 1'b0;
    logic [1:0]           staging_write_slot = '0;
    logic [6:0]           staging_write_word = '0;
    logic [63:0]          staging_write_data = '0;
    logic                 read_buffer_enable = 1'b0;
    logic [1:0]           read_buffer_slot = '0;
    logic [6:0]           read_buffer_word = '0;
    logic [63:0]          read_buffer_data;
    logic                 command_valid = 1'b0;
    logic                 command_credit;
    mover_command_t       command = '0;
    logic                 done_valid;
    mover_done_t          done;
    logic [2:0]           request_valid;
    logic [2:0]           request_ready = '0;
    chan_request_t [2:0]  request;
    logic [2:0]           write_data_valid;
    logic [2:0]           write_data_ready = '0;
    logic [2:0][63:0]     write_data;
    logic [2:0]           response_valid = '0;
    logic [2:0]           response_ready;
    chan_response_t [2:0] response = '0;
    logic [2:0]           read_data_valid = '0;
    logic [2:0]           read_data_ready;
    logic [2:0][63:0]     read_data = '0;
    logic [2:0]           read_data_error = '0;
    logic                 idle;

    mover_port #(.PORT(PORT), .ATOMICS(ATOMICS)) dut (.*);

    // Test settings
    string test_name = "";
    string inject = "";
    int    errors = 0;
    int    request_ready_percent = 70;
    int    data_ready_percent = 70;
    int    data_valid_percent = 80;
    int    latency_min = 2;
    int    latency_max = 40;
    bit    reorder = 1'b0;
    int    error_percent = 0;
    int    cut_percent = 0;
    bit    hold_responses = 1'b0;
    bit    staging_garbage = 1'b0;
    int    in_flight_limit = 8;
    int    channel_stall_percent [3] = '{0, 0, 0};

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("ERROR [%0d] %s", cycle, message);
    endtask

    // Memory model, with a pattern in bytes never written
    logic [7:0] memory [int unsigned];
    logic [7:0] expected_memory [int unsigned];

    function automatic logic [7:0] background(input int unsigned address);
        int unsigned mixed;
        mixed = address * 32'h9E37_79B1;
        return mixed[31:24] ^ address[7:0];
    endfunction

    function automatic logic [7:0] memory_byte(input int unsigned address);
        return memory.exists(address) ? memory[address] : background(address);
    endfunction

    function automatic logic [7:0] expected_byte(input int unsigned address);
        return expected_memory.exists(address) ? expected_memory[address] : background(address);
    endfunction

    // Compute the channel with a divider, apart from the design's digit sum
    function automatic int expected_channel(input logic [27:0] address);
        int segment;
        int chunk;
        segment = int'(address[27:26]);
        chunk = int'(address[25:6]);
        if (inject == "channel")
            return (2 * segment + chunk) % 3;
        return (segment + chunk % 3) % 3;
    endfunction

    // Transfer bookkeeping by {write, buffer slot}
    bit             owned [TRANSFERS];
    bit             in_mover [TRANSFERS];
    longint         accepted_cycle [TRANSFERS];
    mover_command_t issued [TRANSFERS];
    int             sequence_number [TRANSFERS];
    int             chunk_total [TRANSFERS];
    int             next_chunk [TRANSFERS];
    int             answered [TRANSFERS];
    bit [31:0]      chunk_failed [TRANSFERS];
    bit [31:0]      chunk_seen [TRANSFERS];
    logic [7:0]     transfer_data [TRANSFERS][1024];
    int             next_sequence = 0;
    int             live_count = 0;
    int             most_in_flight = 0;
    int             completed = 0;
    longint         last_progress = 0;
    int             verify_queue [$];

    // Expected read slot contents
    logic [7:0] slot_image [4][1024];
    int         slot_image_length [4] = '{0, 0, 0, 0};

    function automatic bit in_transfer(input int id, input longint unsigned address);
        longint unsigned first;
        first = longint'(issued[id].address);
        return address >= first && address < first + longint'(issued[id].length);
    endfunction

    // Channel fabric model
    typedef struct packed {
        logic [1:0]       channel;
        chan_response_t   header;
        logic [3:0]       cut;
        logic [63:0]      due;
        logic [7:0][63:0] beats;
    } pending_t;

    // One queue for all channels, because Verilator drops entries pushed into an array of queues
    pending_t      pending [$];
    int            request_phase [3];
    chan_request_t held_request [3];
    logic [63:0]   held_beats [3][8];
    int            held_count [3];
    int            response_phase [3];
    pending_t      current_response [3];
    int            response_beat [3];
    int            channel_sequence [3] = '{-1, -1, -1};
    int            channel_chunk [3];
    int            read_responses_sent = 0;
    int            cuts_sent = 0;
    int            write_beats_taken [3];
    int            write_chunks_taken [3];

    function automatic int chance(input int percent);
        return ($urandom_range(99, 0) < percent) ? 1 : 0;
    endfunction

    // A cut read has good beats up to its cut and error beats after it, as a channel reset leaves it
    task automatic schedule(input int channel, input chan_request_t entry, input bit failed, input int cut);
        pending_t item;
        int unsigned base;
        item.channel = 2'(channel);
        item.header.requester = 3'(PORT);
        item.header.tag = entry.tag;
        item.header.write = entry.write;
        item.header.error = failed;
        item.cut = 4'(cut);
        item.due = 64'(cycle + longint'($urandom_range(latency_max, latency_min)));
        base = {4'd0, entry.chunk, 6'd0};
        for (int beat = 0; beat < 8; beat++)
            for (int lane = 0; lane < 8; lane++)
                item.beats[beat][8*lane +: 8] = memory_byte(base + 8*beat + lane);
        if (inject == "atomic_data" && entry.lock && !entry.write) begin
            int word;
            word = int'(issued[atomic_write_id].address[5:3]);
            item.beats[word][32] = !item.beats[word][32];
        end
        pending.push_back(item);
    endtask

    // Atomic in flight, at most one
    bit          atomic_live = 1'b0;
    atomic_t     atomic_kind;
    int          atomic_read_id;
    int          atomic_write_id;
    logic [63:0] atomic_compare;
    logic [63:0] atomic_addend;
    logic [63:0] atomic_old;
    logic [63:0] atomic_new;
    bit          atomic_read_seen;
    bit          atomic_locked;
    bit          atomic_unlocked;
    bit          atomic_read_failed;
    bit          atomic_fail_read = 1'b0;
    bit          atomic_cut_read = 1'b0;
    bit          atomic_fail_write = 1'b0;
    int          atomics_done = 0;
    int          atomics_failed_compare = 0;

    function automatic logic [63:0] memory_word(input int unsigned address);
        logic [63:0] value;
        for (int lane = 0; lane < 8; lane++)
            value[8*lane +: 8] = memory_byte(address + lane);
        return value;
    endfunction

    // Check the locked read and the unlocking write of the atomic in flight
    task automatic accept_atomic(input int channel, input chan_request_t entry);
        int id;
        logic [63:0] mask;
        id = int'(entry.tag[7:5]);
        if (!atomic_live || atomic_kind == ATOMIC_REPLAY) begin
            fail($sformatf("channel %0d: locked request tag 0x%02x with no atomic in flight", channel, entry.tag));
            return;
        end
        if (!entry.write) begin
            if (id != atomic_read_id || atomic_read_seen)
                fail($sformatf("channel %0d: locked read tag 0x%02x, expected one with slot %0d", channel,
                               entry.tag, atomic_read_id % 4));

            // Every earlier chunk must have been answered
            for (int other = 0; other < TRANSFERS; other++)
                if (in_mover[other] && other != atomic_read_id && other != atomic_write_id
                        && answered[other] != chunk_total[other])
                    fail($sformatf("locked read issued while transfer %0d has %0d of %0d chunks answered", other,
                                   answered[other], chunk_total[other]));
            atomic_read_seen = 1'b1;
            atomic_locked = 1'b1;
            atomic_old = memory_word(int'(issued[atomic_write_id].address));
            if (atomic_kind == ATOMIC_FETCH_ADD)
                atomic_new = atomic_old + atomic_addend;
            else
                atomic_new = atomic_old == atomic_compare ? atomic_addend : atomic_old;
            atomic_read_failed = atomic_fail_read || atomic_cut_read;
        end else begin
            if (id != atomic_write_id || !atomic_locked)
                fail($sformatf("channel %0d: unlocking write tag 0x%02x without its locked read", channel,
                               entry.tag));
            if (atomic_read_failed)
                fail("unlocking write issued after the locked read failed");
            mask = (atomic_kind == ATOMIC_CMP_SWAP && atomic_old != atomic_compare) ? 64'd0
                 : 64'hFF << (8 * int'(issued[atomic_write_id].address[5:3]));
            if (entry.byte_mask != mask)
                fail($sformatf("unlocking write: byte mask %016x, expected %016x", entry.byte_mask, mask));
            for (int lane = 0; lane < 8; lane++)
                transfer_data[atomic_write_id][lane] = atomic_new[8*lane +: 8];
            if (mask == 0)
                atomics_failed_compare++;
            atomic_locked = 1'b0;
            atomic_unlocked = 1'b1;
        end
    endtask

    // Check a request
    task automatic accept_request(input int channel, input chan_request_t entry);
        int id;
        int chunk;
        logic [63:0] mask;
        longint unsigned base;
        bit failed;
        id = int'(entry.tag[7:5]);
        chunk = int'(entry.tag[4:0]);
        if (!in_mover[id]) begin
            fail($sformatf("channel %0d: request tag 0x%02x names no transfer in flight", channel, entry.tag));
            return;
        end
        if (entry.write != issued[id].write || entry.tag[7] != entry.write)
            fail($sformatf("channel %0d: tag 0x%02x write flag %0d, transfer write %0d",
                           channel, entry.tag, entry.write, issued[id].write));
        if (entry.requester != 3'(PORT))
            fail($sformatf("channel %0d: requester %0d", channel, entry.requester));
        if (atomic_live && atomic_kind == ATOMIC_REPLAY && (id == atomic_read_id || id == atomic_write_id))
            fail($sformatf("channel %0d: replay issued request tag 0x%02x", channel, entry.tag));
        if (atomic_locked && !(entry.lock && entry.write))
            fail($sformatf("channel %0d: request tag 0x%02x between a locked read and its unlocking write",
                           channel, entry.tag));
        if (entry.lock)
            accept_atomic(channel, entry);
        else if (atomic_live && (id == atomic_read_id || id == atomic_write_id))
            fail($sformatf("channel %0d: atomic's request tag 0x%02x without the lock flag", channel, entry.tag));
        if (chunk >= chunk_total[id] || chunk_seen[id][chunk])
            fail($sformatf("transfer %0d: chunk %0d issued again or beyond its %0d chunks", id, chunk,
                           chunk_total[id]));
        chunk_seen[id][chunk] = 1'b1;
        next_chunk[id]++;
        if (int'(entry.chunk) != int'(issued[id].address[27:6]) + chunk)
            fail($sformatf("transfer %0d chunk %0d: chunk address 0x%06x, expected 0x%06x", id, chunk,
                           entry.chunk, int'(issued[id].address[27:6]) + chunk));
        if (expected_channel({entry.chunk, 6'd0}) != channel)
            fail($sformatf("chunk address 0x%06x sent to channel %0d, belongs to channel %0d",
                           entry.chunk, channel, expected_channel({entry.chunk, 6'd0})));
        if (sequence_number[id] < channel_sequence[channel]
                || (sequence_number[id] == channel_sequence[channel] && chunk <= channel_chunk[channel]))
            fail($sformatf("channel %0d: chunk %0d of transfer #%0d after chunk %0d of transfer #%0d", channel,
                           chunk, sequence_number[id], channel_chunk[channel], channel_sequence[channel]));
        channel_sequence[channel] = sequence_number[id];
        channel_chunk[channel] = chunk;

        // Check the byte mask, which an unlocking write sets by its compare
        base = {36'd0, entry.chunk, 6'd0};
        for (int index = 0; index < 64; index++)
            mask[index] = in_transfer(id, base + longint'(index));
        if (!(entry.lock && entry.write) && entry.byte_mask != mask)
            fail($sformatf("transfer %0d chunk %0d: byte mask %016x, expected %016x", id, chunk,
                           entry.byte_mask, mask));

        failed = (error_percent > 0) && chance(error_percent) == 1;
        if (entry.lock)
            failed = entry.write ? atomic_fail_write : atomic_fail_read;
        if (failed && inject != "hidden_error")
            chunk_failed[id][chunk] = 1'b1;
        if (entry.write) begin
            held_request[channel] = entry;
            held_count[channel] = 0;
            request_phase[channel] = 1;
        end else if (!failed && ((cut_percent > 0 && chance(cut_percent) == 1) || (entry.lock && atomic_cut_read))) begin
            chunk_failed[id][chunk] = 1'b1;
            cuts_sent++;
            schedule(channel, entry, 1'b0, $urandom_range(7, 1));
        end else begin
            schedule(channel, entry, failed, 8);
        end
    endtask

    // Check and store write data
    task automatic finish_write(input int channel);
        chan_request_t entry;
        int id;
        int chunk;
        int unsigned base;
        int unsigned first;
        logic [7:0] value;
        bit failed;
        entry = held_request[channel];
        first = int'(issued[int'(entry.tag[7:5])].address);
        id = int'(entry.tag[7:5]);
        chunk = int'(entry.tag[4:0]);
        failed = chunk_failed[id][chunk];
        if (inject == "hidden_error" && error_percent > 0)
            failed = chance(error_percent) == 1;
        base = {4'd0, entry.chunk, 6'd0};
        for (int index = 0; index < 64; index++) begin
            if (!entry.byte_mask[index])
                continue;
            value = held_beats[channel][index / 8][8*(index % 8) +: 8];
            if (in_transfer(id, longint'(base) + longint'(index))
                    && value != transfer_data[id][base + index - first])
                fail($sformatf("transfer %0d: byte at 0x%07x is 0x%02x, payload byte %0d is 0x%02x", id,
                               base + index, value, base + index - first, transfer_data[id][base + index - first]));
            if (!failed)
                memory[base + index] = value;
        end
        write_chunks_taken[channel]++;
        schedule(channel, entry, failed, 8);
        request_phase[channel] = 0;
    endtask

    task automatic answer(input int channel, input chan_response_t header);
        int id;
        id = int'(header.tag[7:5]);
        if (!in_mover[id])
            fail($sformatf("channel %0d: response for tag 0x%02x of no transfer", channel, header.tag));
        answered[id]++;

        // A failed locked read ends the atomic without an unlocking write
        if (atomic_live && id == atomic_read_id && atomic_read_failed)
            atomic_locked = 1'b0;
    endtask

    // Pick a due response
    function automatic int pick_response(input int channel);
        int candidates [$];
        if (hold_responses)
            return -1;
        for (int index = 0; index < pending.size(); index++) begin
            if (int'(pending[index].channel) != channel)
                continue;
            if (pending[index].due <= 64'(cycle))
                candidates.push_back(index);
            if (!reorder)
                break;
        end
        if (candidates.size() == 0)
            return -1;
        return candidates[$urandom_range(candidates.size() - 1, 0)];
    endfunction

    always @(posedge clk) begin
        if (rst) begin
            pending.delete();
            for (int channel = 0; channel < 3; channel++) begin
                // A reset cuts a write chunk short, so its beats are dropped with it
                if (request_phase[channel] == 1) begin
                    write_beats_taken[channel] -= held_count[channel];
                    held_count[channel] = 0;
                end
                request_phase[channel] = 0;
                response_phase[channel] = 0;
                request_ready[channel] <= 1'b0;
                write_data_ready[channel] <= 1'b0;
                response_valid[channel] <= 1'b0;
                read_data_valid[channel] <= 1'b0;
            end
        end else begin
            for (int channel = 0; channel < 3; channel++) begin
                // Take requests and write data
                if (request_phase[channel] == 0) begin
                    if (request_valid[channel] && request_ready[channel])
                        accept_request(channel, request[channel]);
                end else if (write_data_valid[channel] && write_data_ready[channel]) begin
                    held_beats[channel][held_count[channel]] = write_data[channel];
                    held_count[channel]++;
                    write_beats_taken[channel]++;
                    if (held_count[channel] == 8)
                        finish_write(channel);
                end
                request_ready[channel] <= request_phase[channel] == 0
                                          && chance(request_ready_percent - channel_stall_percent[channel]) == 1;
                write_data_ready[channel] <= request_phase[channel] == 1 && chance(data_ready_percent) == 1;

                // Offer responses and read data
                case (response_phase[channel])
                    1: if (response_ready[channel]) begin
                        response_valid[channel] <= 1'b0;
                        if (current_response[channel].header.write || current_response[channel].header.error) begin
                            answer(channel, current_response[channel].header);
                            response_phase[channel] = 0;
                        end else begin
                            response_phase[channel] = 2;
                            response_beat[channel] = 0;
                        end
                    end
                    2: if (read_data_valid[channel] && read_data_ready[channel]) begin
                        read_data_valid[channel] <= 1'b0;
                        response_beat[channel]++;
                        if (response_beat[channel] == 8) begin
                            answer(channel, current_response[channel].header);
                            response_phase[channel] = 0;
                        end
                    end
                    default: ;
                endcase
                if (response_phase[channel] == 0) begin
                    int index;
                    index = pick_response(channel);
                    if (index >= 0) begin
                        current_response[channel] = pending[index];
                        pending.delete(index);
                        if (inject == "read_data" && !current_response[channel].header.write
                                && !current_response[channel].header.error && read_responses_sent == 5)
                            current_response[channel].beats = ~current_response[channel].beats;
                        read_responses_sent += current_response[channel].header.write ? 0 : 1;
                        response_phase[channel] = 1;
                        response_valid[channel] <= 1'b1;
                        response[channel] <= current_response[channel].header;
                    end
                end else if (response_phase[channel] == 2) begin
                    if (!read_data_valid[channel] || read_data_ready[channel]) begin
                        if (response_beat[channel] < 8 && chance(data_valid_percent) == 1) begin
                            bit lost;
                            lost = response_beat[channel] >= int'(current_response[channel].cut);
                            read_data_valid[channel] <= 1'b1;
                            read_data[channel] <= current_response[channel].beats[response_beat[channel]]
                                                  ^ {64{lost}};
                            read_data_error[channel] <= lost && inject != "cut_flag";
                        end
                    end
                end
            end
        end
    end

    // Check the completion of the atomic in flight
    task automatic atomic_completion();
        bit expect_error;
        if (!atomic_live) begin
            fail("atomic completion with no atomic in flight");
            return;
        end
        if (!done.write || int'({done.write, done.buffer_slot}) != atomic_write_id)
            fail($sformatf("atomic completion names write %0d slot %0d, its staging slot is %0d", done.write,
                           done.buffer_slot, atomic_write_id % 4));
        if (done.dir_slot != issued[atomic_write_id].dir_slot || done.parity != issued[atomic_write_id].parity
                || done.qp != issued[atomic_write_id].qp || done.psn != issued[atomic_write_id].psn)
            fail("atomic completion does not echo its command");
        if (atomic_kind != ATOMIC_REPLAY) begin
            if (!atomic_read_seen || answered[atomic_read_id] != 1)
                fail("atomic completed before its locked read was answered");
            if (!atomic_read_failed && (!atomic_unlocked || answered[atomic_write_id] != 1))
                fail("atomic completed before its unlocking write was answered");
        end
        expect_error = atomic_kind != ATOMIC_REPLAY && (atomic_read_failed || atomic_fail_write);
        if (done.error != expect_error)
            fail($sformatf("atomic completion error %0d, expected %0d", done.error, expect_error));
        if (!expect_error && done.word != atomic_old)
            fail($sformatf("atomic completion word %016x, the word was %016x", done.word, atomic_old));

        // Expect the original word in the read slot and the new one in memory
        chunk_failed[atomic_read_id] = expect_error ? 32'd1 : 32'd0;
        for (int lane = 0; lane < 8; lane++)
            transfer_data[atomic_read_id][lane] = atomic_old[8*lane +: 8];
        chunk_failed[atomic_write_id] = (atomic_kind == ATOMIC_REPLAY || expect_error) ? 32'd1 : 32'd0;
        in_mover[atomic_read_id] = 1'b0;
        in_mover[atomic_write_id] = 1'b0;
        verify_queue.push_back(atomic_read_id);
        verify_queue.push_back(atomic_write_id);
        atomic_live = 1'b0;
        live_count--;
        completed++;
        atomics_done++;
        last_progress = cycle;
    endtask

    // Completions
    always @(posedge clk) begin
        if (!rst && done_valid && done.atomic) begin
            atomic_completion();
        end else if (!rst && done_valid) begin
            int id;
            id = int'({done.write, done.buffer_slot});
            if (atomic_live && (id == atomic_read_id || id == atomic_write_id)) begin
                fail($sformatf("plain completion for transfer %0d of the atomic in flight", id));
            end else if (!in_mover[id]) begin
                fail($sformatf("completion for transfer %0d, which is not in flight", id));
            end else begin
                if (answered[id] != chunk_total[id])
                    fail($sformatf("transfer %0d completed after %0d of its %0d chunks were answered",
                                   id, answered[id], chunk_total[id]));
                if (done.error != (chunk_failed[id] != 0))
                    fail($sformatf("transfer %0d: completion error %0d, chunks failed 0x%05x",
                                   id, done.error, chunk_failed[id]));
                if (done.dir_slot != issued[id].dir_slot || done.parity != issued[id].parity
                        || done.qp != issued[id].qp || done.psn != issued[id].psn)
                    fail($sformatf("transfer %0d: completion does not echo its command", id));
                in_mover[id] = 1'b0;
                live_count--;
                completed++;
                last_progress = cycle;
                verify_queue.push_back(id);
            end
        end

        // Stop a test that makes no progress
        if (live_count > 0 && cycle - last_progress > 100000) begin
            fail($sformatf("no transfer completed for 100000 cycles, %0d in flight", live_count));
            $display("result: fail with %0d errors", errors);
            $finish;
        end

        // Check the idle output
        if (!rst)
            for (int id = 0; id < TRANSFERS; id++)
                if (in_mover[id] && accepted_cycle[id] < cycle && idle)
                    fail($sformatf("idle asserted while transfer %0d is in flight", id));
    end

    // Read buffer port
    task automatic read_slot(input int slot, input int length, output logic [7:0] bytes [1024]);
        int words;
        words = (length + 7) / 8;
        for (int word = 0; word < words + 2; word++) begin
            @(posedge clk);
            if (word >= 2)
                for (int lane = 0; lane < 8; lane++)
                    bytes[8*(word-2) + lane] = read_buffer_data[8*lane +: 8];
            #1;
            read_buffer_enable = word < words;
            read_buffer_slot = 2'(slot);
            read_buffer_word = 7'(word);
        end
    endtask

    task automatic check_slot(input int slot, input string what);
        logic [7:0] bytes [1024];
        int bad;
        bad = 0;
        read_slot(slot, slot_image_length[slot], bytes);
        for (int index = 0; index < slot_image_length[slot]; index++)
            if (bytes[index] !== slot_image[slot][index]) begin
                if (bad == 0)
                    fail($sformatf("%s: read slot %0d byte %0d is 0x%02x, expected 0x%02x", what, slot, index,
                                   bytes[index], slot_image[slot][index]));
                bad++;
            end
    endtask

    // Verify and free finished transfers
    bit checking_other_slots = 1'b1;
    bit verifier_busy = 1'b0;

    initial begin
        forever begin
            int id;
            @(posedge clk);
            while (verify_queue.size() > 0) begin
                verifier_busy = 1'b1;
                id = verify_queue.pop_front();
                if (issued[id].write) begin
                    for (int index = 0; index < issued[id].length; index++) begin
                        int offset;
                        offset = int'(issued[id].address[5:0]) + index;
                        if (!chunk_failed[id][offset / 64])
                            expected_memory[int'(issued[id].address) + index] = transfer_data[id][index];
                    end
                end else if (chunk_failed[id] == 0) begin
                    int slot;
                    slot = int'(issued[id].buffer_slot);
                    for (int index = 0; index < issued[id].length; index++)
                        slot_image[slot][index] = transfer_data[id][index];
                    slot_image_length[slot] = int'(issued[id].length);
                    check_slot(slot, $sformatf("read of %0d bytes at 0x%07x", issued[id].length,
                                               issued[id].address));
                    if (checking_other_slots) begin
                        int other;
                        other = $urandom_range(3, 0);
                        if (other != slot && !owned[{1'b0, 2'(other)}])
                            check_slot(other, "another read");
                    end
                end else begin
                    slot_image_length[issued[id].buffer_slot] = 0;
                end
                owned[id] = 1'b0;
            end
            verifier_busy = 1'b0;
        end
    end

    // Driver
    function automatic bit overlaps_live(input logic [27:0] address, input int length);
        for (int id = 0; id < TRANSFERS; id++)
            if (owned[id] && address[27:6] <= issued[id].address[27:6] + 22'(chunk_total[id])
                    && issued[id].address[27:6] <= address[27:6] + 22'((int'(address[5:0]) + length + 63) / 64))
                return 1'b1;
        return 1'b0;
    endfunction

    task automatic write_staging(input int slot, input int length, input logic [7:0] payload [1024]);
        int words;
        words = (length + 7) / 8;
        if (staging_garbage) begin
            for (int word = 0; word < 128; word++) begin
                @(posedge clk);
                #1;
                staging_write_valid = 1'b1;
                staging_write_slot = 2'(slot);
                staging_write_word = 7'(word);
                staging_write_data = {$urandom, $urandom};
            end
        end
        for (int word = 0; word < words; word++) begin
            logic [63:0] data;
            data = {$urandom, $urandom};
            for (int lane = 0; lane < 8; lane++)
                if (8*word + lane < length)
                    data[8*lane +: 8] = payload[8*word + lane];
            @(posedge clk);
            #1;
            staging_write_valid = 1'b1;
            staging_write_slot = 2'(slot);
            staging_write_word = 7'(word);
            staging_write_data = data;
        end
        @(posedge clk);
        #1;
        staging_write_valid = 1'b0;
    endtask

    bit release_reset = 1'b0;
    int credits = 1;
    bit credit_doubled = 1'b0;

    // Count the returned credits. The injected fault counts the first one twice.
    always @(posedge clk) begin
        if (!rst && command_credit) begin
            credits++;
            if (inject == "credit" && !credit_doubled) begin
                credits++;
                credit_doubled = 1'b1;
            end
            if (credits > 1)
                fail("command credit returned with none owed");
        end
    end

    task automatic transfer(input bit write, input logic [27:0] address, input int length);
        int id;
        int slot;
        logic [7:0] payload [1024];
        mover_command_t entry;

        // Wait for a free slot
        id = -1;
        while (id < 0) begin
            if (live_count < in_flight_limit) begin
                int start;
                start = $urandom_range(3, 0);
                for (int step = 0; step < 4 && id < 0; step++)
                    if (!owned[{write, 2'((start + step) % 4)}])
                        id = int'({write, 2'((start + step) % 4)});
            end
            if (id < 0)
                @(posedge clk);
        end
        slot = id % 4;
        owned[id] = 1'b1;

        // Draw the payload
        for (int index = 0; index < length; index++)
            payload[index] = write ? 8'($urandom) : memory_byte(int'(address) + index);
        transfer_data[id] = payload;
        entry.write = write;
        entry.buffer_slot = 2'(slot);
        entry.address = address;
        entry.length = 11'(length);
        entry.dir_slot = 10'($urandom);
        entry.parity = 1'($urandom);
        entry.qp = 8'($urandom);
        entry.psn = 24'($urandom);
        issued[id] = entry;
        chunk_total[id] = (int'(address[5:0]) + length + 63) / 64;
        next_chunk[id] = 0;
        answered[id] = 0;
        chunk_failed[id] = '0;
        chunk_seen[id] = '0;
        if (write) begin
            if (inject == "write_data" && next_sequence == 3)
                payload[length / 2] = ~payload[length / 2];
            write_staging(slot, length, payload);
        end

        // Wait for the credit, then send the command for one cycle
        @(posedge clk);
        #1;
        while (credits == 0) begin
            @(posedge clk);
            #1;
        end
        credits--;
        command_valid = 1'b1;
        command = entry;
        if (release_reset) begin
            rst = 1'b0;
            release_reset = 1'b0;
        end
        @(posedge clk);
        in_mover[id] = 1'b1;
        accepted_cycle[id] = cycle;
        if (live_count == 0)
            last_progress = cycle;
        sequence_number[id] = next_sequence++;
        live_count++;
        if (live_count > most_in_flight)
            most_in_flight = live_count;
        #1;
        command_valid = 1'b0;
    endtask

    // Send an atomic: operands in staging words 0 and 1, the original word back through a read slot
    task automatic atomic_transfer(input atomic_t kind, input logic [27:0] address, input logic [63:0] first,
                                   input logic [63:0] second);
        int write_id;
        int read_id;
        logic [7:0] operands [1024];
        mover_command_t entry;

        // Wait for the previous atomic, a staging slot and a read slot
        write_id = -1;
        read_id = -1;
        while (write_id < 0 || read_id < 0) begin
            write_id = -1;
            read_id = -1;
            if (!atomic_live && live_count < in_flight_limit)
                for (int slot = 0; slot < 4; slot++) begin
                    if (!owned[4 + slot] && write_id < 0)
                        write_id = 4 + slot;
                    if (!owned[slot] && read_id < 0)
                        read_id = slot;
                end
            if (write_id < 0 || read_id < 0)
                @(posedge clk);
        end
        owned[write_id] = 1'b1;
        owned[read_id] = 1'b1;

        for (int lane = 0; lane < 8; lane++) begin
            operands[lane] = kind == ATOMIC_CMP_SWAP ? first[8*lane +: 8] : second[8*lane +: 8];
            operands[8 + lane] = kind == ATOMIC_CMP_SWAP ? second[8*lane +: 8] : 8'($urandom);
        end
        entry = '{write: 1'b1, buffer_slot: 2'(write_id % 4), address: address, length: 11'd8,
                  dir_slot: 10'($urandom), parity: 1'($urandom), qp: 8'($urandom), psn: 24'($urandom),
                  atomic: kind, read_slot: 2'(read_id), word: kind == ATOMIC_REPLAY ? first : 64'd0};
        issued[write_id] = entry;
        issued[read_id] = entry;
        issued[read_id].write = 1'b0;
        issued[read_id].buffer_slot = 2'(read_id);
        for (int id = 0; id < TRANSFERS; id++)
            if (id == write_id || id == read_id) begin
                chunk_total[id] = 1;
                next_chunk[id] = 0;
                answered[id] = 0;
                chunk_failed[id] = '0;
                chunk_seen[id] = '0;
            end
        if (kind == ATOMIC_CMP_SWAP) begin
            atomic_compare = first;
            atomic_addend = second;
        end else begin
            atomic_addend = second;
        end
        atomic_kind = kind;
        atomic_read_id = read_id;
        atomic_write_id = write_id;
        atomic_read_seen = 1'b0;
        atomic_locked = 1'b0;
        atomic_unlocked = 1'b0;
        atomic_read_failed = 1'b0;
        if (kind == ATOMIC_REPLAY)
            atomic_old = first;
        write_staging(write_id % 4, 16, operands);

        // Send the command on the credit
        @(posedge clk);
        #1;
        while (credits == 0) begin
            @(posedge clk);
            #1;
        end
        credits--;
        atomic_live = 1'b1;
        command_valid = 1'b1;
        command = entry;
        @(posedge clk);
        in_mover[write_id] = 1'b1;
        in_mover[read_id] = 1'b1;
        accepted_cycle[write_id] = cycle;
        accepted_cycle[read_id] = cycle;
        if (live_count == 0)
            last_progress = cycle;
        sequence_number[read_id] = next_sequence++;
        sequence_number[write_id] = next_sequence++;
        live_count++;
        if (live_count > most_in_flight)
            most_in_flight = live_count;
        #1;
        command_valid = 1'b0;
    endtask

    // An aligned word whose chunk is free, on a given channel
    function automatic logic [27:0] atomic_address(input int channel, input int word);
        logic [27:0] address;
        do begin
            address = place(64, 0);
            address[5:0] = 6'(8 * word);
        end while (expected_channel(address) != channel || overlaps_live(address, 8));
        return address;
    endfunction

    // Place a transfer inside one page
    function automatic logic [27:0] place(input int length, input int chunk_offset);
        logic [27:0] address;
        int page_offset;
        int chunk_in_page;
        chunk_in_page = $urandom_range((4096 - chunk_offset - length) / 64, 0);
        page_offset = 64 * chunk_in_page + chunk_offset;
        address = {16'($urandom_range(49151, 0)), 12'(page_offset)};
        return address;
    endfunction

    task automatic random_transfer(input bit write, input int length, input int chunk_offset);
        logic [27:0] address;
        do address = place(length, chunk_offset); while (overlaps_live(address, length));
        transfer(write, address, length);
    endtask

    function automatic int owned_count();
        int total;
        total = 0;
        for (int id = 0; id < TRANSFERS; id++)
            total += int'(owned[id]);
        return total;
    endfunction

    task automatic drain(input string what);
        longint limit;
        limit = cycle + 200000;
        while ((live_count > 0 || verify_queue.size() > 0 || owned_count() > 0) && cycle < limit)
            @(posedge clk);
        if (cycle >= limit)
            fail($sformatf("%s: %0d transfers still in flight after the time limit", what, live_count));
        repeat (4) @(posedge clk);
    endtask

    // End-of-test checks
    task automatic final_checks();
        int bad;
        if (!idle)
            fail("mover not idle at the end");
        if (pending.size() != 0)
            fail($sformatf("%0d responses left over", pending.size()));
        for (int channel = 0; channel < 3; channel++) begin
            if (request_valid[channel] || write_data_valid[channel])
                fail($sformatf("channel %0d: request or write data left over", channel));
            if (write_beats_taken[channel] != 8 * write_chunks_taken[channel])
                fail($sformatf("channel %0d: %0d write beats for %0d chunks", channel,
                               write_beats_taken[channel], write_chunks_taken[channel]));
            if (response_phase[channel] != 0)
                fail($sformatf("channel %0d: response left over", channel));
        end
        bad = 0;
        foreach (memory[address])
            if (memory[address] !== expected_byte(address)) begin
                if (bad == 0)
                    fail($sformatf("memory byte 0x%07x is 0x%02x, expected 0x%02x", address, memory[address],
                                   expected_byte(address)));
                bad++;
            end
        foreach (expected_memory[address])
            if (expected_memory[address] !== memory_byte(address)) begin
                if (bad == 0)
                    fail($sformatf("memory byte 0x%07x is 0x%02x, expected 0x%02x", address,
                                   memory_byte(address), expected_memory[address]));
                bad++;
            end
        for (int slot = 0; slot < 4; slot++)
            check_slot(slot, "end of test");
    endtask

    // Tests
    int corner_lengths [6] = '{1, 8, 63, 64, 65, 1024};
    int corner_offsets [4] = '{0, 1, 7, 63};

    task automatic test_corners(input bit write);
        in_flight_limit = 1;
        for (int length_index = 0; length_index < 6; length_index++)
            for (int offset_index = 0; offset_index < 4; offset_index++)
                for (int repeat_index = 0; repeat_index < 3; repeat_index++)
                    random_transfer(write, corner_lengths[length_index], corner_offsets[offset_index]);
        drain("corners");
        in_flight_limit = 4;
        for (int round = 0; round < 4; round++)
            for (int length_index = 0; length_index < 6; length_index++)
                for (int offset_index = 0; offset_index < 4; offset_index++)
                    random_transfer(write, corner_lengths[length_index], corner_offsets[offset_index]);
    endtask

    // Every length at every byte lane
    task automatic test_every_length();
        int order [$];
        for (int length = 1; length <= 1024; length++)
            for (int lane = 0; lane < 8; lane++)
                order.push_back(8 * length + lane);
        order.shuffle();
        in_flight_limit = 8;
        latency_max = 20;
        foreach (order[index]) begin
            int length;
            int lane;
            length = order[index] / 8;
            lane = order[index] % 8;
            random_transfer(1'b1, length, 8 * $urandom_range(7, 0) + lane);
            random_transfer(1'b0, length, 8 * $urandom_range(7, 0) + lane);
        end
    endtask

    task automatic test_alignment_sweep();
        int lengths [10] = '{1, 2, 7, 9, 64, 100, 127, 511, 1023, 1024};
        in_flight_limit = 6;
        for (int offset = 0; offset < 64; offset++)
            foreach (lengths[index]) begin
                random_transfer(1'b1, lengths[index], offset);
                random_transfer(1'b0, lengths[index], offset);
            end
    endtask

    task automatic test_random_traffic();
        request_ready_percent = 40;
        data_ready_percent = 40;
        data_valid_percent = 50;
        latency_max = 120;
        reorder = 1'b1;
        staging_garbage = 1'b1;
        for (int index = 0; index < 400; index++)
            random_transfer(1'($urandom), $urandom_range(1024, 1), $urandom_range(63, 0));
    endtask

    task automatic test_in_flight_eight();
        for (int round = 0; round < 6; round++) begin
            hold_responses = 1'b1;
            for (int index = 0; index < 8; index++)
                random_transfer(1'(index % 2), $urandom_range(1024, 1), $urandom_range(63, 0));
            repeat (100) @(posedge clk);
            if (live_count != 8)
                fail($sformatf("round %0d: %0d transfers in flight, 8 expected", round, live_count));
            for (int id = 0; id < TRANSFERS; id++)
                if (in_mover[id] && next_chunk[id] != chunk_total[id] && !issued[id].write)
                    fail($sformatf("read %0d: %0d of %0d chunks issued while responses are held", id,
                                   next_chunk[id], chunk_total[id]));
            reorder = 1'b1;
            hold_responses = 1'b0;
            drain("eight in flight");
        end
        if (most_in_flight != 8)
            fail($sformatf("at most %0d transfers were in flight", most_in_flight));
    endtask

    task automatic test_interleave();
        logic [27:0] examples [6] = '{28'h000_0000, 28'h000_0040, 28'h000_0080, 28'h400_0000, 28'h800_0000,
                                      28'hBFF_FFC0};
        int channels [6] = '{0, 1, 2, 1, 2, 2};

        // Check the model against the specification's examples
        foreach (examples[index])
            if (expected_channel(examples[index]) != channels[index])
                fail($sformatf("address 0x%07x maps to channel %0d, the specification gives %0d",
                               examples[index], expected_channel(examples[index]), channels[index]));
        in_flight_limit = 4;
        foreach (examples[index]) begin
            transfer(1'b1, examples[index], 64);
            drain("interleave example");
            transfer(1'b0, examples[index], 64);
            drain("interleave example");
        end

        // Cover segment ends and every residue
        for (int segment = 0; segment < 3; segment++) begin
            transfer(1'b1, {2'(segment), 26'h3FF_FC00}, 1024);
            transfer(1'b1, {2'(segment), 26'h000_0007}, 1024);
            drain("segment ends");
            transfer(1'b0, {2'(segment), 26'h3FF_FC00}, 1024);
            transfer(1'b0, {2'(segment), 26'h000_0007}, 1024);
            drain("segment ends");
        end
        for (int index = 0; index < 60; index++)
            random_transfer(1'($urandom), 1024, $urandom_range(63, 0));
    endtask

    task automatic test_errors(input bit write);
        error_percent = 15;
        reorder = 1'b1;
        for (int index = 0; index < 150; index++)
            random_transfer(write, $urandom_range(1024, 1), $urandom_range(63, 0));
        drain("errors");
        error_percent = 0;
        for (int index = 0; index < 40; index++)
            random_transfer(write, $urandom_range(1024, 1), $urandom_range(63, 0));
    endtask

    // Reads cut short by a channel reset, among header errors and good chunks
    task automatic test_read_cuts();
        cut_percent = 15;
        error_percent = 5;
        reorder = 1'b1;
        for (int index = 0; index < 200; index++)
            random_transfer(1'($urandom_range(3, 0) == 0), $urandom_range(1024, 1), $urandom_range(63, 0));
        drain("read cuts");
        $display("mover: %0d read chunks cut", cuts_sent);
        if (cuts_sent == 0)
            fail("no read was cut");
        cut_percent = 0;
        error_percent = 0;
        for (int index = 0; index < 40; index++)
            random_transfer(1'b0, $urandom_range(1024, 1), $urandom_range(63, 0));
    endtask

    task automatic test_channel_order();
        channel_stall_percent = '{55, 0, 30};
        latency_max = 80;
        reorder = 1'b1;
        for (int index = 0; index < 300; index++)
            random_transfer(1'($urandom), $urandom_range(192, 1), $urandom_range(63, 0));
    endtask

    task automatic test_staging_port();
        logic [7:0] payload [1024];
        staging_garbage = 1'b1;
        in_flight_limit = 8;

        // Stage one slot while another streams
        for (int index = 0; index < 40; index++)
            random_transfer(1'b1, 1024 - $urandom_range(16, 0), $urandom_range(63, 0));
        drain("staging");
        staging_garbage = 1'b0;
        for (int index = 0; index < 200; index++)
            random_transfer(1'b1, $urandom_range(64, 1), $urandom_range(63, 0));
    endtask

    task automatic test_read_port();
        logic [7:0] bytes [1024];
        int slot;
        int word;

        // Fill every slot and read it back
        in_flight_limit = 4;
        for (int index = 0; index < 4; index++)
            random_transfer(1'b0, 1024, 0);
        drain("read port fill");
        for (int index = 0; index < 2000; index++) begin
            slot = $urandom_range(3, 0);
            word = $urandom_range(127, 0);
            @(posedge clk);
            #1;
            read_buffer_enable = 1'b1;
            read_buffer_slot = 2'(slot);
            read_buffer_word = 7'(word);
            @(posedge clk);
            #1;
            read_buffer_enable = 1'b0;
            read_buffer_slot = 2'($urandom);
            read_buffer_word = 7'($urandom);
            @(posedge clk);
            for (int lane = 0; lane < 8; lane++)
                if (read_buffer_data[8*lane +: 8] !== slot_image[slot][8*word + lane]) begin
                    fail($sformatf("read port: slot %0d word %0d lane %0d is 0x%02x one cycle after the enable, expected 0x%02x",
                                   slot, word, lane, read_buffer_data[8*lane +: 8], slot_image[slot][8*word + lane]));
                    break;
                end
            repeat ($urandom_range(2, 0)) @(posedge clk);
        end

        // Read back while reads land
        checking_other_slots = 1'b1;
        for (int index = 0; index < 60; index++)
            random_transfer(1'b0, $urandom_range(1024, 1), $urandom_range(63, 0));
    endtask

    // Sustained rate of an even mix against slow channels. A write with a read extension takes
    // 1,148 byte times of receive wire, 9.18 us or 861 core cycles, so every pair must fit in that.
    task automatic test_line_rate();
        localparam int PAIRS = 40;
        localparam int PAIR_CYCLES = 861;
        longint first_cycle;
        longint spent;
        request_ready_percent = 12;
        data_ready_percent = 70;
        data_valid_percent = 80;
        latency_min = 40;
        latency_max = 240;
        reorder = 1'b1;
        checking_other_slots = 1'b0;
        if (inject == "slow_channel")
            request_ready_percent = 2;
        first_cycle = cycle;
        for (int index = 0; index < PAIRS; index++) begin
            random_transfer(1'b1, 1024, $urandom_range(63, 0));
            random_transfer(1'b0, 1024, $urandom_range(63, 0));
        end
        drain("line rate");
        spent = cycle - first_cycle;
        $display("mover: %0d pairs of 1 KB in %0d cycles, %0d per pair, %0d allowed", PAIRS, spent,
                 spent / longint'(PAIRS), PAIR_CYCLES);
        if (spent > longint'(PAIRS) * PAIR_CYCLES)
            fail($sformatf("%0d pairs took %0d cycles, above the line rate of %0d a pair", PAIRS, spent,
                           PAIR_CYCLES));
    endtask

    task automatic test_reset();
        for (int round = 0; round < 8; round++) begin
            for (int index = 0; index < 6; index++)
                random_transfer(1'($urandom), $urandom_range(1024, 1), $urandom_range(63, 0));
            repeat ($urandom_range(200, 1)) @(posedge clk);

            // Reset in mid-traffic
            hold_responses = 1'b1;
            repeat (20) @(posedge clk);
            while (verify_queue.size() > 0 || verifier_busy)
                @(posedge clk);
            #1;
            rst = 1'b1;
            hold_responses = 1'b0;
            @(posedge clk);
            for (int id = 0; id < TRANSFERS; id++) begin
                in_mover[id] = 1'b0;
                owned[id] = 1'b0;
            end
            live_count = 0;
            verify_queue.delete();
            expected_memory = memory;
            for (int slot = 0; slot < 4; slot++)
                slot_image_length[slot] = 0;
            credits = 1;

            // Offer a command that the reset must refuse
            #1;
            command_valid = 1'b1;
            command = '{write: 1'b1, buffer_slot: 2'($urandom), address: place(512, 0), length: 11'd512,
                        atomic: ATOMIC_NONE, default: '0};
            repeat (3) begin
                @(posedge clk);
                #1;
                command_valid = 1'b0;
                if (command_credit || request_valid != 0 || write_data_valid != 0 || done_valid
                        || response_ready != 0 || read_data_ready != 0)
                    fail("an interface accepts or offers a transfer during reset");
            end

            // Offer a command at once
            release_reset = 1'b1;
            transfer(1'b0, place(300, 60), 300);
            transfer(1'b1, place(200, 5), 200);
            drain("after reset");
        end
    endtask

    // Atomics on every channel and at every word of the chunk, between plain transfers
    task automatic test_atomic_cmp_swap();
        logic [27:0] address;
        logic [63:0] old;
        logic [63:0] compare;
        in_flight_limit = 4;
        for (int round = 0; round < 3; round++)
            for (int channel = 0; channel < 3; channel++)
                for (int word = 0; word < 8; word++) begin
                    address = atomic_address(channel, word);
                    drain("before the compare");
                    old = memory_word(int'(address));

                    // Match, then miss in the high word, then miss in the low word
                    case (round)
                        0: compare = old;
                        1: compare = old ^ (64'd1 << $urandom_range(63, 32));
                        default: compare = old ^ (64'd1 << $urandom_range(31, 0));
                    endcase
                    atomic_transfer(ATOMIC_CMP_SWAP, address, compare, {$urandom, $urandom});
                    random_transfer(1'($urandom), $urandom_range(200, 1), $urandom_range(63, 0));
                end
        drain("compare and swap");
        $display("mover: %0d CMP_SWAP, %0d with a failed compare", atomics_done, atomics_failed_compare);
        if (atomics_failed_compare != 48)
            fail($sformatf("%0d compares failed, 48 expected", atomics_failed_compare));
    endtask

    task automatic test_atomic_fetch_add();
        logic [27:0] address;
        logic [63:0] addend;
        in_flight_limit = 4;
        for (int round = 0; round < 4; round++)
            for (int channel = 0; channel < 3; channel++)
                for (int word = 0; word < 8; word++) begin
                    address = atomic_address(channel, word);
                    drain("before the add");

                    // Carry across the halves, wrap at 64 bits, and plain sums
                    case (round)
                        0: begin
                            for (int lane = 0; lane < 4; lane++)
                                memory[int'(address) + lane] = 8'hFF;
                            addend = 64'd1 + {32'($urandom), 32'd0};
                        end
                        1: begin
                            for (int lane = 0; lane < 8; lane++)
                                memory[int'(address) + lane] = 8'hFF;
                            addend = 64'(word + 1);
                        end
                        default: addend = {$urandom, $urandom};
                    endcase
                    expected_memory = memory;
                    atomic_transfer(ATOMIC_FETCH_ADD, address, 64'd0, addend);
                    random_transfer(1'($urandom), $urandom_range(200, 1), $urandom_range(63, 0));
                end
    endtask

    task automatic test_atomic_replay();
        in_flight_limit = 4;
        for (int index = 0; index < 40; index++) begin
            random_transfer(1'b0, $urandom_range(64, 1), $urandom_range(63, 0));
            atomic_transfer(ATOMIC_REPLAY, atomic_address($urandom_range(2, 0), $urandom_range(7, 0)),
                            {$urandom, $urandom}, 64'd0);
            random_transfer(1'b1, $urandom_range(64, 1), $urandom_range(63, 0));
        end
    endtask

    // Channel errors on the locked read, cut reads and errors on the unlocking write
    task automatic test_atomic_errors();
        in_flight_limit = 3;
        for (int index = 0; index < 60; index++) begin
            drain("before the error");
            atomic_fail_read = index % 3 == 0;
            atomic_cut_read = index % 3 == 1;
            atomic_fail_write = index % 3 == 2;
            atomic_transfer(index % 2 == 0 ? ATOMIC_FETCH_ADD : ATOMIC_CMP_SWAP,
                            atomic_address(index % 3, $urandom_range(7, 0)), 64'd0, {$urandom, $urandom});
            drain("atomic error");
            atomic_fail_read = 1'b0;
            atomic_cut_read = 1'b0;
            atomic_fail_write = 1'b0;
            random_transfer(1'($urandom), $urandom_range(300, 1), $urandom_range(63, 0));
        end
    endtask

    // An atomic behind transfers whose responses are held must wait for all of them
    task automatic test_atomic_wait();
        in_flight_limit = 7;
        for (int round = 0; round < 12; round++) begin
            hold_responses = 1'b1;
            for (int index = 0; index < 4; index++)
                random_transfer(1'(index % 2), $urandom_range(1024, 1), $urandom_range(63, 0));
            atomic_transfer(round % 2 == 0 ? ATOMIC_FETCH_ADD : ATOMIC_CMP_SWAP,
                            atomic_address($urandom_range(2, 0), $urandom_range(7, 0)),
                            {$urandom, $urandom}, {$urandom, $urandom});
            repeat (300) @(posedge clk);
            if (atomic_read_seen)
                fail("the locked read was issued while earlier responses were held");
            reorder = 1'b1;
            hold_responses = 1'b0;
            for (int index = 0; index < 2; index++)
                random_transfer(1'($urandom), $urandom_range(1024, 1), $urandom_range(63, 0));
            drain("atomic wait");
        end
    endtask

    // Atomics among random traffic with slow channels
    task automatic test_atomic_mix();
        request_ready_percent = 40;
        data_ready_percent = 40;
        data_valid_percent = 50;
        latency_max = 120;
        reorder = 1'b1;
        staging_garbage = 1'b1;
        for (int index = 0; index < 300; index++) begin
            int choice;
            choice = $urandom_range(9, 0);
            if (choice < 6) begin
                random_transfer(1'($urandom), $urandom_range(1024, 1), $urandom_range(63, 0));
            end else begin
                logic [27:0] address;
                address = atomic_address($urandom_range(2, 0), $urandom_range(7, 0));
                atomic_transfer(choice == 6 ? ATOMIC_CMP_SWAP : (choice == 7 ? ATOMIC_REPLAY : ATOMIC_FETCH_ADD),
                                address, choice == 6 && $urandom_range(1, 0) == 1 ? memory_word(int'(address))
                                                                               : {$urandom, $urandom},
                                {$urandom, $urandom});
            end
        end
    endtask

    // Run one test
    initial begin
        int seed;
        if (!$value$plusargs("test=%s", test_name)) begin
            $display("no test named, use +test=<name>");
            $finish;
        end
        void'($value$plusargs("inject=%s", inject));
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $display("mover: test %s, seed %0d%s", test_name, seed, inject != "" ? {", injected fault ", inject} : "");

        repeat (4) @(posedge clk);
        #1;
        rst = 1'b0;
        repeat (2) @(posedge clk);

        case (test_name)
            "corner_writes":    test_corners(1'b1);
            "corner_reads":     test_corners(1'b0);
            "every_length":     test_every_length();
            "alignment_sweep":  test_alignment_sweep();
            "random_traffic":   test_random_traffic();
            "in_flight_eight":  test_in_flight_eight();
            "interleave":       test_interleave();
            "write_errors":     test_errors(1'b1);
            "read_errors":      test_errors(1'b0);
            "read_cuts":        test_read_cuts();
            "channel_order":    test_channel_order();
            "staging_port":     test_staging_port();
            "read_port":        test_read_port();
            "reset":            test_reset();
            "line_rate":        test_line_rate();
            "atomic_cmp_swap":  test_atomic_cmp_swap();
            "atomic_fetch_add": test_atomic_fetch_add();
            "atomic_replay":    test_atomic_replay();
            "atomic_errors":    test_atomic_errors();
            "atomic_wait":      test_atomic_wait();
            "atomic_mix":       test_atomic_mix();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        drain("end of test");
        final_checks();

        $display("mover: %0d transfers completed, %0d of them atomics, at most %0d in flight, %0d cycles", completed,
                 atomics_done, most_in_flight, cycle);
        if (errors == 0)
            $display("result: pass");
        else
            $display("result: fail with %0d errors", errors);
        $finish;
    end

endmodule
