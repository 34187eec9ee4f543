// SDRAM channel model for the host port testbench

`timescale 1ns/1ps

module host_channel_model
    import rnic_pkg::*;
#(
    parameter int CHANNEL = 0
) (
    input  logic           clk,
    input  logic           rst,

    input  logic           request_valid,
    output logic           request_ready,
    input  chan_request_t  request,
    input  logic           write_data_valid,
    output logic           write_data_ready,
    input  logic [63:0]    write_data,

    output logic           response_valid,
    input  logic           response_ready,
    output chan_response_t response,
    output logic           read_data_valid,
    input  logic           read_data_ready,
    output logic [63:0]    read_data,
    output logic           read_data_error
);

    // Controls set by the test
    int unsigned latency_min  = 2;
    int unsigned latency_max  = 40;
    int unsigned ready_percent = 70;
    bit          hold_writes  = 1'b0;
    bit          hold_reads   = 1'b0;
    bit          down         = 1'b0;

    // Cut the next reads as a channel reset does, with the error flag from beat cut_beat on
    int unsigned cut_reads    = 0;
    int unsigned cut_beat     = 1;

    // Counts and a log of write requests, for the merge and fence checks
    int unsigned withdrawn;
    int unsigned beats_owed;
    int unsigned writes_accepted;
    int unsigned reads_accepted;
    int unsigned writes_answered;
    int unsigned errors_returned;
    int unsigned wrong_channel;
    logic [21:0] write_chunk_log [$];
    logic [63:0] write_mask_log [$];

    typedef struct {
        chan_request_t header;
        logic [63:0]   beats [8];
        int unsigned   beats_in;
        longint        due;
    } pending_t;

    pending_t    pending [$];
    logic [63:0] beat_queue [$];
    logic [63:0] memory [logic [21:0]][8];
    longint      now = 0;

    chan_response_t answer_headers [$];
    logic [63:0]    answer_beats [$];
    bit             answer_errors [$];

    function automatic logic [63:0] stored_beat(input logic [21:0] chunk, input int beat);
        if (memory.exists(chunk))
            return memory[chunk][beat];
        return 64'd0;
    endfunction

    // Take every request and beat at once while down, as the channel core accepts and then fails
    // them. Otherwise take them at random.
    always_ff @(posedge clk) begin
        request_ready    <= !rst && (down || $urandom_range(99) < ready_percent);
        write_data_ready <= !rst && (down || $urandom_range(99) < ready_percent);
    end

    // Count requests withdrawn before they were taken. The channel core registers the valid and
    // may grant it later, so a valid once raised must stay, with its request, until it is taken.
    logic          offered;
    chan_request_t offered_request;

    always @(posedge clk) begin
        if (!rst && offered && (!request_valid || request !== offered_request))
            withdrawn++;
        offered         <= !rst && request_valid && !request_ready;
        offered_request <= request;
    end

    always @(posedge clk) begin
        now = now + 1;
        if (rst) begin
            pending.delete();
            beat_queue.delete();
            answer_headers.delete();
            answer_beats.delete();
            answer_errors.delete();
        end else begin
            // Retire what the port took in the last cycle
            if (response_valid && response_ready)
                void'(answer_headers.pop_front());
            if (read_data_valid && read_data_ready) begin
                void'(answer_beats.pop_front());
                void'(answer_errors.pop_front());
            end

            // Take requests and write beats in order
            if (request_valid && request_ready) begin
                pending_t entry;
                entry.header   = request;
                entry.beats_in = request.write ? 0 : 8;
                entry.due      = now + longint'($urandom_range(latency_max, latency_min));
                pending.push_back(entry);
                if (channel_of({request.chunk, 6'd0}) != 2'(CHANNEL))
                    wrong_channel++;
                if (request.write) begin
                    writes_accepted++;
                    write_chunk_log.push_back(request.chunk);
                    write_mask_log.push_back(request.byte_mask);
                end else begin
                    reads_accepted++;
                end
            end

            // Beats may come ahead of their header, so they wait in their own queue. Beats still
            // owed to a write failed by a reset are taken and dropped first.
            if (write_data_valid && write_data_ready) begin
                if (beats_owed != 0)
                    beats_owed--;
                else
                    beat_queue.push_back(write_data);
            end
            for (int index = 0; index < pending.size() && beat_queue.size() != 0; index++)
                while (pending[index].header.write && pending[index].beats_in < 8 && beat_queue.size() != 0) begin
                    pending[index].beats[pending[index].beats_in] = beat_queue.pop_front();
                    pending[index].beats_in++;
                end

            // Return every tag as an error while the channel is in reset. Read data is not sent,
            // as the response adapter drains it. A write that still waits for beats owes them.
            if (down) begin
                foreach (pending[index]) begin
                    chan_response_t header;
                    if (pending[index].header.write)
                        beats_owed += 8 - pending[index].beats_in;
                    header.requester = pending[index].header.requester;
                    header.tag       = pending[index].header.tag;
                    header.write     = pending[index].header.write;
                    header.error     = 1'b1;
                    answer_headers.push_back(header);
                    errors_returned++;
                end
                pending.delete();
            end

            // Serve one due request, never ahead of an older one to the same chunk
            for (int index = 0; index < pending.size(); index++) begin
                bit older_same;
                older_same = 1'b0;
                for (int older = 0; older < index; older++)
                    if (pending[older].header.chunk == pending[index].header.chunk)
                        older_same = 1'b1;
                if (!older_same && pending[index].due <= now && pending[index].beats_in == 8
                    && !(pending[index].header.write ? hold_writes : hold_reads)) begin
                    chan_response_t header;
                    logic [21:0] chunk;
                    chunk = pending[index].header.chunk;
                    header.requester = pending[index].header.requester;
                    header.tag       = pending[index].header.tag;
                    header.write     = pending[index].header.write;
                    header.error     = 1'b0;
                    if (pending[index].header.write) begin
                        for (int beat = 0; beat < 8; beat++) begin
                            logic [63:0] merged;
                            merged = stored_beat(chunk, beat);
                            for (int lane = 0; lane < 8; lane++)
                                if (pending[index].header.byte_mask[8*beat + lane])
                                    merged[8*lane +: 8] = pending[index].beats[beat][8*lane +: 8];
                            memory[chunk][beat] = merged;
                        end
                        writes_answered++;
                    end else begin
                        bit cut;
                        cut = cut_reads != 0;
                        if (cut) begin
                            cut_reads--;
                            errors_returned++;
                        end
                        for (int beat = 0; beat < 8; beat++) begin
                            bit lost;
                            lost = cut && beat >= int'(cut_beat);
                            answer_beats.push_back(stored_beat(chunk, beat) ^ {64{lost}});
                            answer_errors.push_back(lost);
                        end
                    end
                    answer_headers.push_back(header);
                    pending.delete(index);
                    break;
                end
            end
        end

        // Present one header per request, and eight beats after a read
        response_valid  <= !rst && answer_headers.size() != 0;
        response        <= (answer_headers.size() != 0) ? answer_headers[0] : '0;
        read_data_valid <= !rst && answer_beats.size() != 0;
        read_data       <= (answer_beats.size() != 0) ? answer_beats[0] : '0;
        read_data_error <= (answer_errors.size() != 0) ? answer_errors[0] : 1'b0;
    end

    // Read a word as the SDRAM holds it, for the test's own checks
    function automatic logic [31:0] peek(input logic [27:0] address);
        logic [63:0] beat;
        beat = stored_beat(address[27:6], int'(address[5:3]));
        return address[2] ? beat[63:32] : beat[31:0];
    endfunction

    function automatic int unsigned outstanding_writes();
        int unsigned total;
        total = 0;
        foreach (pending[index])
            if (pending[index].header.write)
                total++;
        return total;
    endfunction

endmodule
