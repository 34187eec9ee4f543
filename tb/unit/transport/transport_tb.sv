// Transport engine testbench

module transport_tb #(
    parameter bit ATOMICS = 1'b0
);
    import rnic_pkg::*;

    localparam int PORT = 1;
    localparam longint ACK_CYCLES = 188;
    localparam longint ACK_CYCLES_LATEST = 281;
    localparam logic [23:0] REMOTE_QPN_BASE = 24'h5A_0000;

    // Clock and reset
    logic clk = 1'b0;
    logic rst = 1'b1;
    always #5 clk = ~clk;

    longint cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // Device under test
    logic            header_valid = 1'b0;
    logic            header_ready;
    rx_header_t      header = '0;
    logic            payload_valid = 1'b0;
    logic            payload_ready;
    logic [63:0]     payload_data = '0;
    logic [7:0]      payload_keep = '0;
    logic            payload_last = 1'b0;
    logic            verdict_valid = 1'b0;
    logic            verdict_ready;
    rx_verdict_t     verdict = '0;
    logic            qp_write_valid = 1'b0;
    logic            qp_write_ready;
    logic [7:0]      qp_write_index = '0;
    qp_config_t      qp_write_config = '0;
    logic            qp_read_valid = 1'b0;
    logic            qp_read_ready;
    logic            qp_read_done;
    qp_config_t      qp_read_config;
    logic [23:0]     qp_read_acknowledged_psn;
    logic [2:0]      qp_read_outstanding;
    logic            dir_request_valid;
    logic            dir_request_ready = 1'b0;
    dir_request_t    dir_request;
    logic            dir_response_valid = 1'b0;
    dir_response_t   dir_response = '0;
    logic            dir_release_valid;
    logic            dir_release_ready = 1'b0;
    dir_release_t    dir_release;
    logic            staging_write_valid;
    logic [1:0]      staging_write_slot;
    logic [6:0]      staging_write_word;
    logic [63:0]     staging_write_data;
    logic            mover_command_valid;
    logic            mover_command_credit = 1'b0;
    mover_command_t  mover_command;
    logic            mover_done_valid = 1'b0;
    mover_done_t     mover_done = '0;
    logic            mover_idle = 1'b1;
    logic            tx_request_valid;
    logic            tx_request_ready = 1'b0;
    tx_request_t     tx_request;
    logic            slot_done_valid = 1'b0;
    logic [1:0]      slot_done_slot = '0;
    logic            notify_space = 1'b1;
    logic            completion_valid;
    logic            completion_ready = 1'b0;
    completion_t     completion;
    logic            event_valid;
    logic            event_ready = 1'b0;
    event_t          event_entry;
    logic            port_down = 1'b0;
    logic [7:0]      port_down_code = 8'h01;
    logic            port_open;
    logic            rx_reset_request;
    logic            ready;
    logic [31:0]     count_executed;
    logic [31:0]     count_dropped;
    logic [31:0]     count_naks;
    logic [31:0]     count_duplicates;
    logic [31:0]     count_notify_drops;
    logic [31:0]     count_read_responses;
    logic [31:0]     count_acks;
    logic [31:0]     count_discards;
    logic [31:0]     count_port_losses;

    transport_port #(.PORT(PORT), .ATOMICS(ATOMICS)) dut (.*);

    // Test settings
    string test_name = "";
    string inject = "";
    int    errors = 0;
    int    dir_ready_percent = 80;
    int    release_ready_percent = 80;
    int    prefetch_delay_max = 3;
    int    lookup_delay_min = 1;
    int    lookup_delay_max = 12;
    int    miss_percent = 0;
    int    mover_credit_percent = 80;
    int    mover_delay_min = 4;
    int    mover_delay_max = 60;
    int    mover_error_percent = 0;
    int    builder_ready_percent = 80;
    int    builder_delay_min = 2;
    int    builder_delay_max = 40;
    bit    builder_hold = 1'b0;
    int    completion_ready_percent = 80;
    int    event_ready_percent = 80;
    int    payload_gap_percent = 10;

    function automatic void fail(input string message);
        errors++;
        if (errors <= 30)
            $display("ERROR [%0d] %s", cycle, message);
    endfunction

    // Read a count, or one more than it when that count's fault is injected
    function automatic int seen_count(input string name, input logic [31:0] value);
        return int'(value) + ((inject == name) ? 1 : 0);
    endfunction

    function automatic int chance(input int percent);
        return ($urandom_range(99, 0) < percent) ? 1 : 0;
    endfunction

    // PSN arithmetic
    function automatic logic [23:0] psn_add(input logic [23:0] psn, input int step);
        return 24'(int'(psn) + step);
    endfunction

    function automatic int psn_distance(input logic [23:0] from, input logic [23:0] to);
        return int'(24'(to - from));
    endfunction

    function automatic int key_of(input logic [7:0] qp, input logic [23:0] psn);
        return int'({qp, psn});
    endfunction

    // Request as sent
    typedef struct packed {
        logic [7:0]  opcode;
        logic [7:0]  flags;
        logic [7:0]  qp;
        logic [23:0] psn;
        logic [31:0] key;
        logic [27:0] address;
        logic [10:0] length;
        logic [31:0] immediate;
        logic        extension;
        logic [31:0] extension_key;
        logic [27:0] extension_address;
        logic [10:0] extension_length;
        logic        malformed;
        logic        extension_malformed;
        rx_verdict_t verdict;
    } frame_t;

    function automatic logic [7:0] payload_byte(input logic [7:0] qp, input logic [23:0] psn, input int index);
        logic [31:0] mixed;
        mixed = ({8'd0, psn} * 32'd2654435761) ^ ({24'd0, qp} * 32'd40503) ^ (32'(index) * 32'd2246822519);
        return mixed[31:24] ^ mixed[7:0];
    endfunction

    // Atomic requests of the field image
    function automatic bit is_atomic(input logic [7:0] opcode);
        return ATOMICS && (opcode == OP_CMP_SWAP || opcode == OP_FETCH_ADD);
    endfunction

    function automatic int operand_bytes(input logic [7:0] opcode);
        return opcode == OP_CMP_SWAP ? 16 : 8;
    endfunction

    // Word that an atomic finds in memory
    function automatic logic [63:0] word_of(input logic [7:0] qp, input logic [23:0] psn);
        return {8'hA5, qp, psn, 24'h5A0000 ^ psn};
    endfunction

    // Queue-pair settings
    qp_config_t qp_setting [256];

    function automatic logic [23:0] remote_qpn_of(input int qp);
        return REMOTE_QPN_BASE | 24'(qp);
    endfunction

    function automatic logic [11:0] region_of(input int qp);
        return 12'(16 + qp);
    endfunction

    function automatic logic [31:0] key_for(input int qp);
        return {region_of(qp), 20'hA0000 | 20'(qp)};
    endfunction

    // Directory model
    int             use_count [int];
    int             counts_taken = 0;
    int             counts_released = 0;
    int             region_outcome [int];
    int             region_delay [int];
    bit             directory_busy = 1'b0;
    longint         directory_due;
    dir_response_t  directory_answer;
    dir_request_t   directory_request;
    bit             answered_hit = 1'b0;
    dir_request_t   hit_request;
    dir_response_t  hit_response;
    bit             release_skipped = 1'b0;
    int             unissued_releases = 0;

    typedef struct packed {
        logic [63:0]  cycle;
        dir_request_t request;
        logic [2:0]   status;
    } lookup_t;
    lookup_t lookups [$];

    function automatic logic [15:0] frame_of(input logic [11:0] region, input logic [15:0] page);
        return 16'((int'(region) * 97 + int'(page) * 13 + 1000) % 49152);
    endfunction

    function automatic logic [9:0] slot_of(input logic [11:0] region, input logic [11:0] group);
        return 10'((int'(region) * 16 + int'(group)) % 1024);
    endfunction

    function automatic int count_total();
        int total;
        total = 0;
        foreach (use_count[key])
            total += use_count[key];
        return total;
    endfunction

    always @(posedge clk) begin
        if (rst) begin
            directory_busy = 1'b0;
            answered_hit = 1'b0;
            dir_response_valid <= 1'b0;
            dir_request_ready <= 1'b0;
            dir_release_ready <= 1'b0;
        end else begin
            dir_response_valid <= 1'b0;

            // Take one request at a time
            if (dir_request_valid && dir_request_ready) begin
                dir_request_t entry;
                int delay;
                int status;
                entry = dir_request;
                directory_request = entry;
                directory_busy = 1'b1;
                directory_answer.frame = frame_of(entry.region, entry.offset[27:12]);
                directory_answer.slot = slot_of(entry.region, entry.offset[27:16]);
                directory_answer.parity = entry.region[0] ^ entry.offset[16];
                if (entry.op == DIR_PREFETCH) begin
                    directory_answer.status = chance(50) == 1 ? DIR_HIT : DIR_MISS;
                    directory_due = cycle + longint'($urandom_range(prefetch_delay_max, 0));
                end else if (entry.op == DIR_LOOKUP) begin
                    status = region_outcome.exists(int'(entry.region)) ? region_outcome[int'(entry.region)]
                                                                        : int'(DIR_HIT);
                    delay = region_delay.exists(int'(entry.region)) ? region_delay[int'(entry.region)]
                                                                    : $urandom_range(lookup_delay_max, lookup_delay_min);

                    // A miss waits for the walk and the fill before the hit
                    if (!region_delay.exists(int'(entry.region)) && chance(miss_percent) == 1)
                        delay = $urandom_range(400, 150);
                    directory_answer.status = dir_status_t'(status);
                    directory_due = cycle + longint'(delay);
                end else begin
                    fail($sformatf("directory request with operation %0d", entry.op));
                end
            end
            dir_request_ready <= !directory_busy && chance(dir_ready_percent) == 1;

            // Answer after the delay
            if (directory_busy && cycle >= directory_due) begin
                directory_busy = 1'b0;
                dir_response_valid <= 1'b1;
                dir_response <= directory_answer;
                if (directory_request.op == DIR_LOOKUP) begin
                    lookup_t record;
                    record.cycle = 64'(cycle);
                    record.request = directory_request;
                    record.status = 3'(directory_answer.status);
                    lookups.push_back(record);
                    if (directory_answer.status == DIR_HIT) begin
                        int key;
                        if (answered_hit)
                            fail("a second lookup was granted before the first one's transfer was issued");
                        key = int'({directory_answer.slot, directory_answer.parity});
                        use_count[key] = (use_count.exists(key) ? use_count[key] : 0) + 1;
                        counts_taken++;
                        answered_hit = 1'b1;
                        hit_request = directory_request;
                        hit_response = directory_answer;
                    end
                end
            end

            // Count releases
            if (dir_release_valid && dir_release_ready) begin
                int key;
                key = int'({dir_release.slot, dir_release.parity});
                if (inject == "release" && !release_skipped) begin
                    release_skipped = 1'b1;
                end else if (!use_count.exists(key) || use_count[key] <= 0) begin
                    fail($sformatf("release of slot %0d parity %0d, which holds no count", dir_release.slot,
                                   dir_release.parity));
                end else begin
                    use_count[key]--;
                    counts_released++;
                    // A lookup that hit after a port loss returns its count without a transfer
                    if (answered_hit && !port_open && key == int'({hit_response.slot, hit_response.parity})) begin
                        answered_hit = 1'b0;
                        unissued_releases++;
                    end
                end
            end
            dir_release_ready <= chance(release_ready_percent) == 1;
        end
    end

    // Sent requests by QP and PSN
    frame_t request_of [int];

    // Reference receive stage
    typedef enum int {
        CLASS_DROP,
        CLASS_EXECUTE,
        CLASS_DUPLICATE,
        CLASS_SEQUENCE_NAK,
        CLASS_INVALID_NAK
    } class_t;

    logic [1:0]  model_state [256];
    logic [23:0] model_expected [256];
    bit          model_nak_sent [256];
    int          open_reads [256];
    int          open_reads_port = 0;
    int          committed_kind [int];
    bit          completed [int];
    bit          model_port_open = 1'b1;
    int          read_order [$];
    int          notify_done [int];
    int          model_duplicates = 0;
    int          model_notify_drops = 0;
    int          model_state_drops = 0;
    int          atomics_held [256];
    bit          entry_valid [256];
    logic [23:0] entry_psn [256];

    // Staging RAM and read slots
    logic [63:0] staging [4][128];

    typedef enum int {
        SLOT_FREE,
        SLOT_MOVING,
        SLOT_LANDED,
        SLOT_SENDING
    } slot_state_t;

    slot_state_t read_slot_state [4] = '{SLOT_FREE, SLOT_FREE, SLOT_FREE, SLOT_FREE};
    int          read_slot_owner [4];
    bit          read_slot_atomic [4] = '{0, 0, 0, 0};
    logic [63:0] read_slot_word [4];
    int          replays_seen = 0;

    // Mover model
    typedef struct packed {
        logic [63:0]    due;
        mover_command_t command;
        logic           error;
    } job_t;

    job_t           jobs [$];
    bit             credit_spent = 1'b0;
    bit             error_for [int];
    int             mover_delay_for [int];
    int             write_in_flight [4] = '{-1, -1, -1, -1};

    typedef struct packed {
        logic [63:0]    cycle;
        mover_command_t command;
    } command_record_t;

    typedef struct packed {
        logic [63:0] cycle;
        mover_done_t done;
    } done_record_t;

    command_record_t commands [$];
    done_record_t    dones [$];

    always @(posedge clk) begin
        if (staging_write_valid && !rst) begin
            if (write_in_flight[staging_write_slot] >= 0)
                fail($sformatf("staging slot %0d written while its write (PSN 0x%06x) is in the mover",
                               staging_write_slot, write_in_flight[staging_write_slot] & 32'hFF_FFFF));
            staging[staging_write_slot][staging_write_word] = staging_write_data;
        end
    end

    // Hold an atomic's staging slot and its reserved read slot
    task automatic take_atomic_slots(input mover_command_t entry, input int key);
        if (write_in_flight[entry.buffer_slot] >= 0)
            fail($sformatf("staging slot %0d handed to the mover twice", entry.buffer_slot));
        write_in_flight[entry.buffer_slot] = key;
        if (read_slot_state[entry.read_slot] != SLOT_FREE)
            fail($sformatf("atomic for PSN 0x%06x reserved read slot %0d, which is busy", entry.psn, entry.read_slot));
        read_slot_state[entry.read_slot] = SLOT_MOVING;
        read_slot_owner[entry.read_slot] = key;
        read_slot_atomic[entry.read_slot] = 1'b1;
    endtask

    task automatic check_command(input mover_command_t entry);
        int key;
        frame_t request;
        key = key_of(entry.qp, entry.psn);

        // Check a replay, which takes no lookup and carries the saved word
        if (entry.atomic == ATOMIC_REPLAY) begin
            replays_seen++;
            if (!ATOMICS)
                fail("replay command from the golden image");
            if (answered_hit)
                fail($sformatf("replay for QP %0d PSN 0x%06x while a granted lookup waits", entry.qp, entry.psn));
            if (!entry.write || entry.word != word_of(entry.qp, entry.psn))
                fail($sformatf("replay for QP %0d PSN 0x%06x carries word 0x%016x write %0d", entry.qp, entry.psn,
                               entry.word, entry.write));
            if (!entry_valid[entry.qp] || entry_psn[entry.qp] != entry.psn)
                fail($sformatf("replay for QP %0d PSN 0x%06x, which is not the saved atomic", entry.qp, entry.psn));
            take_atomic_slots(entry, key);
            return;
        end
        if (entry.word != '0)
            fail($sformatf("command for QP %0d PSN 0x%06x carries word 0x%016x", entry.qp, entry.psn, entry.word));

        if (!answered_hit) begin
            fail($sformatf("mover command for QP %0d PSN 0x%06x without a granted lookup", entry.qp, entry.psn));
            return;
        end
        answered_hit = 1'b0;

        // Compare with the granted lookup
        if (entry.address != {hit_response.frame, hit_request.offset[11:0]} || entry.length != hit_request.length
                || entry.dir_slot != hit_response.slot || entry.parity != hit_response.parity)
            fail($sformatf("mover command address 0x%07x length %0d slot %0d/%0d does not follow its lookup (frame 0x%04x, offset 0x%07x, length %0d)",
                           entry.address, entry.length, entry.dir_slot, entry.parity, hit_response.frame,
                           hit_request.offset, hit_request.length));
        if (hit_request.rights != (entry.atomic != ATOMIC_NONE ? 3'b100 : entry.write ? 3'b010 : 3'b001))
            fail("mover command differs from the rights its lookup asked for");

        // Compare with the sent request
        if (!request_of.exists(key)) begin
            fail($sformatf("mover command for QP %0d PSN 0x%06x, which was never sent", entry.qp, entry.psn));
            return;
        end
        request = request_of[key];
        if (hit_request.region != request.key[31:20] || hit_request.key_tag != request.key[19:0]
                || hit_request.offset != request.address || hit_request.length != request.length
                || hit_request.pd != qp_setting[entry.qp].pd)
            fail($sformatf("lookup for QP %0d PSN 0x%06x carries region %0d tag 0x%05x pd 0x%02x offset 0x%07x length %0d",
                           entry.qp, entry.psn, hit_request.region, hit_request.key_tag, hit_request.pd,
                           hit_request.offset, hit_request.length));
        if (entry.write != (request.opcode != OP_READ_REQUEST))
            fail($sformatf("mover command for QP %0d PSN 0x%06x has the wrong direction", entry.qp, entry.psn));
        if (request.opcode == OP_READ_REQUEST && hit_request.rights != 3'b001)
            fail("a read looked up without the read right");
        if (entry.atomic != (request.opcode == OP_CMP_SWAP ? ATOMIC_CMP_SWAP
                             : request.opcode == OP_FETCH_ADD ? ATOMIC_FETCH_ADD : ATOMIC_NONE))
            fail($sformatf("mover command for QP %0d PSN 0x%06x has atomic kind %0d", entry.qp, entry.psn,
                           entry.atomic));
        if (entry.atomic != ATOMIC_NONE) begin
            if (!ATOMICS)
                fail("atomic command from the golden image");
            if (entry.length != 11'd8 || entry.address[2:0] != 3'd0)
                fail($sformatf("atomic for QP %0d PSN 0x%06x has length %0d address 0x%07x", entry.qp, entry.psn,
                               entry.length, entry.address));
            for (int index = 0; index < operand_bytes(request.opcode); index++)
                if (staging[entry.buffer_slot][index / 8][8*(index % 8) +: 8] != payload_byte(entry.qp, entry.psn, index)) begin
                    fail($sformatf("operand byte %0d of QP %0d PSN 0x%06x differs in staging slot %0d", index,
                                   entry.qp, entry.psn, entry.buffer_slot));
                    break;
                end
            take_atomic_slots(entry, key);
            return;
        end

        // Check the staged payload
        if (entry.write) begin
            if (write_in_flight[entry.buffer_slot] >= 0)
                fail($sformatf("staging slot %0d handed to the mover twice", entry.buffer_slot));
            write_in_flight[entry.buffer_slot] = key;
            for (int index = 0; index < int'(entry.length); index++) begin
                logic [7:0] value;
                value = staging[entry.buffer_slot][index / 8][8*(index % 8) +: 8];
                if (inject == "staging" && index == 3)
                    value = ~value;
                if (value != payload_byte(entry.qp, entry.psn, index)) begin
                    fail($sformatf("staging slot %0d byte %0d is 0x%02x, payload of QP %0d PSN 0x%06x has 0x%02x",
                                   entry.buffer_slot, index, value, entry.qp, entry.psn,
                                   payload_byte(entry.qp, entry.psn, index)));
                    break;
                end
            end
        end else begin
            if (read_slot_state[entry.buffer_slot] == SLOT_MOVING
                    || read_slot_state[entry.buffer_slot] == SLOT_SENDING)
                fail($sformatf("read slot %0d reused while busy", entry.buffer_slot));
            read_slot_state[entry.buffer_slot] = SLOT_MOVING;
            read_slot_owner[entry.buffer_slot] = key;
            read_slot_atomic[entry.buffer_slot] = 1'b0;
        end
    endtask

    always @(posedge clk) begin
        if (rst) begin
            jobs.delete();
            mover_done_valid <= 1'b0;
            mover_command_credit <= 1'b0;
            credit_spent = 1'b0;
            mover_idle <= 1'b1;
            for (int slot = 0; slot < 4; slot++) begin
                write_in_flight[slot] = -1;
                read_slot_state[slot] = SLOT_FREE;
                read_slot_atomic[slot] = 1'b0;
            end
        end else begin
            mover_done_valid <= 1'b0;
            mover_command_credit <= 1'b0;
            if (mover_command_valid) begin
                job_t job;
                command_record_t record;
                int key;
                int delay;
                job.command = mover_command;
                key = key_of(mover_command.qp, mover_command.psn);
                delay = mover_delay_for.exists(key) ? mover_delay_for[key]
                                                    : $urandom_range(mover_delay_max, mover_delay_min);
                job.due = 64'(cycle + longint'(delay));
                job.error = (error_for.exists(key) && error_for[key]) || chance(mover_error_percent) == 1;
                jobs.push_back(job);
                record.cycle = 64'(cycle);
                record.command = mover_command;
                commands.push_back(record);
                check_command(mover_command);
                if (credit_spent)
                    fail($sformatf("command for QP %0d PSN 0x%06x sent without a credit", mover_command.qp,
                                   mover_command.psn));
                credit_spent = 1'b1;
            end else if (credit_spent && inject == "credit") begin
                // Return a credit without counting it, so the next command comes early
                mover_command_credit <= 1'b1;
            end else if (credit_spent && chance(mover_credit_percent) == 1) begin
                mover_command_credit <= 1'b1;
                credit_spent = 1'b0;
            end

            // Complete one due transfer
            begin
                int due [$];
                due.delete();
                foreach (jobs[index])
                    if (jobs[index].due <= 64'(cycle))
                        due.push_back(index);
                if (due.size() > 0) begin
                    int index;
                    job_t job;
                    done_record_t record;
                    mover_done_t entry;
                    index = due[$urandom_range(due.size() - 1, 0)];
                    job = jobs[index];
                    jobs.delete(index);
                    entry.write = job.command.write;
                    entry.buffer_slot = job.command.buffer_slot;
                    entry.dir_slot = job.command.dir_slot;
                    entry.parity = job.command.parity;
                    entry.qp = job.command.qp;
                    entry.psn = job.command.psn;
                    entry.error = job.error && job.command.atomic != ATOMIC_REPLAY;
                    entry.atomic = job.command.atomic != ATOMIC_NONE;
                    entry.word = '0;
                    if (job.command.atomic != ATOMIC_NONE) begin
                        entry.word = job.command.atomic == ATOMIC_REPLAY ? job.command.word
                                                                        : word_of(entry.qp, entry.psn);
                        read_slot_state[job.command.read_slot] = SLOT_LANDED;
                        read_slot_word[job.command.read_slot] = entry.word;
                    end
                    mover_done_valid <= 1'b1;
                    mover_done <= entry;
                    record.cycle = 64'(cycle);
                    record.done = entry;
                    dones.push_back(record);
                    if (entry.write) begin
                        write_in_flight[entry.buffer_slot] = -1;
                        if (!entry.error && job.command.atomic != ATOMIC_REPLAY)
                            completed[key_of(entry.qp, entry.psn)] = 1'b1;
                    end else begin
                        read_slot_state[entry.buffer_slot] = SLOT_LANDED;
                    end
                end
            end
            mover_idle <= jobs.size() == 0;
        end
    end

    // Return the slots of a duplicate atomic that the transport found to be no replay
    always @(posedge clk) begin
        if (ATOMICS && !rst && dut.replay_compared && !dut.entry_match) begin
            int qp;
            qp = int'(dut.retiring.qp);
            if (open_reads[qp] > 0) begin
                open_reads[qp]--;
                open_reads_port--;
            end
            if (atomics_held[qp] > 0)
                atomics_held[qp]--;
        end
    end

    // Frame builder model
    typedef struct packed {
        logic [63:0] cycle;
        logic [7:0]  qp;
        logic [7:0]  opcode;
        logic [23:0] psn;
        logic [7:0]  syndrome;
        logic [23:0] acked;
        logic [10:0] length;
        logic [1:0]  read_slot;
    } response_t;

    response_t   responses [$];
    logic [23:0] acked_floor [256];
    logic [63:0] slot_done_due [4];
    bit          slot_done_pending [4] = '{0, 0, 0, 0};

    // Check the acknowledged PSN
    task automatic check_acknowledged(input int qp, input logic [23:0] acked, input string what);
        int distance;
        logic [23:0] psn;
        distance = psn_distance(acked_floor[qp], acked);
        if (inject == "acked")
            distance++;
        if (distance >= 24'h800000) begin
            fail($sformatf("%s: acknowledged PSN 0x%06x of QP %0d is behind 0x%06x", what, acked, qp,
                           acked_floor[qp]));
            return;
        end
        psn = acked_floor[qp];
        for (int step = 0; step < distance; step++) begin
            int key;
            psn = psn_add(psn, 1);
            key = key_of(8'(qp), psn);
            if (!committed_kind.exists(key)) begin
                fail($sformatf("%s: acknowledged PSN 0x%06x of QP %0d passes PSN 0x%06x, which was never executed",
                               what, acked, qp, psn));
                return;
            end
            if (!completed.exists(key)) begin
                fail($sformatf("%s: acknowledged PSN 0x%06x of QP %0d passes PSN 0x%06x, which has not completed",
                               what, acked, qp, psn));
                return;
            end
            if (notify_done.exists(key) && notify_done[key] == 0) begin
                fail($sformatf("%s: acknowledgment of WRITE_NOTIFY PSN 0x%06x before its completion entry",
                               what, psn));
                return;
            end
        end
        acked_floor[qp] = acked;
    endtask

    task automatic take_response(input tx_request_t entry);
        response_t record;
        int qp;
        int key;
        string what;
        qp = int'(entry.destination_qpn[7:0]);
        what = $sformatf("response opcode 0x%02x PSN 0x%06x", entry.opcode, entry.psn);
        if ((entry.destination_qpn & ~24'hFF) != REMOTE_QPN_BASE) begin
            fail($sformatf("%s: destination QP 0x%06x belongs to no queue pair", what, entry.destination_qpn));
            return;
        end
        if (entry.destination_mac != qp_setting[qp].remote_mac || entry.destination_ip != qp_setting[qp].remote_ip
                || entry.destination_udp_port != qp_setting[qp].remote_udp_port || entry.flags != 8'd0)
            fail($sformatf("%s: address fields differ from QP %0d's context", what, qp));
        record.cycle = 64'(cycle);
        record.qp = 8'(qp);
        record.opcode = entry.opcode;
        record.psn = entry.psn;
        record.syndrome = entry.syndrome;
        record.acked = entry.acknowledged_psn;
        record.length = entry.length;
        record.read_slot = entry.read_slot;
        responses.push_back(record);

        case (entry.opcode)
            OP_ACK: begin
                if (entry.psn != entry.acknowledged_psn || entry.syndrome != SYN_ACK || entry.length != 0)
                    fail($sformatf("%s: an ACK carries its acknowledged PSN (here 0x%06x) in its PSN field, syndrome 0, length 0",
                                   what, entry.acknowledged_psn));
            end
            OP_NAK: begin
                if (entry.syndrome < SYN_NAK_SEQUENCE || entry.syndrome > SYN_NAK_OPERATE || entry.length != 0)
                    fail($sformatf("%s: NAK with syndrome 0x%02x length %0d", what, entry.syndrome, entry.length));
            end
            OP_READ_RESPONSE: begin
                key = key_of(8'(qp), entry.psn);
                if (!request_of.exists(key) || request_of[key].opcode != OP_READ_REQUEST
                        || request_of[key].length != entry.length || entry.syndrome != SYN_ACK)
                    fail($sformatf("%s: no read of that PSN and length %0d", what, entry.length));
                if (read_slot_state[entry.read_slot] != SLOT_LANDED || read_slot_owner[entry.read_slot] != key)
                    fail($sformatf("%s: read slot %0d does not hold this read's data", what, entry.read_slot));
                read_slot_state[entry.read_slot] = SLOT_SENDING;
                slot_done_pending[entry.read_slot] = 1'b1;
                slot_done_due[entry.read_slot] = 64'(cycle + longint'($urandom_range(builder_delay_max,
                                                                                    builder_delay_min)));
                if (committed_kind.exists(key))
                    completed[key] = 1'b1;

                // Check the commit order
                while (read_order.size() > 0 && read_order[0] != key)
                    void'(read_order.pop_front());
                if (read_order.size() == 0)
                    fail($sformatf("%s: READ_RESPONSE out of commit order", what));
                else
                    void'(read_order.pop_front());
            end
            OP_ATOMIC_ACK: begin
                key = key_of(8'(qp), entry.psn);
                if (!ATOMICS || !request_of.exists(key) || !is_atomic(request_of[key].opcode) || entry.length != 11'd8
                        || entry.syndrome != SYN_ACK)
                    fail($sformatf("%s: no atomic of that PSN, or length %0d", what, entry.length));
                if (read_slot_state[entry.read_slot] != SLOT_LANDED || read_slot_owner[entry.read_slot] != key
                        || !read_slot_atomic[entry.read_slot])
                    fail($sformatf("%s: read slot %0d does not hold this atomic's word", what, entry.read_slot));
                else if (read_slot_word[entry.read_slot] != (word_of(8'(qp), entry.psn) ^ 64'(inject == "atomic_word")))
                    fail($sformatf("%s: read slot %0d holds 0x%016x, the atomic found 0x%016x", what, entry.read_slot,
                                   read_slot_word[entry.read_slot], word_of(8'(qp), entry.psn)));
                read_slot_state[entry.read_slot] = SLOT_SENDING;
                slot_done_pending[entry.read_slot] = 1'b1;
                slot_done_due[entry.read_slot] = 64'(cycle + longint'($urandom_range(builder_delay_max,
                                                                                    builder_delay_min)));
                entry_valid[qp] = 1'b1;
                entry_psn[qp] = entry.psn;

                // Check the commit order, shared with reads
                while (read_order.size() > 0 && read_order[0] != key)
                    void'(read_order.pop_front());
                if (read_order.size() == 0)
                    fail($sformatf("%s: ATOMIC_ACK out of commit order", what));
                else
                    void'(read_order.pop_front());
            end
            default: fail($sformatf("%s: not a response opcode", what));
        endcase
        check_acknowledged(qp, entry.acknowledged_psn, what);
    endtask

    tx_request_t held_request;
    bit          request_held = 1'b0;
    int          withdrawn = 0;
    tx_request_t withdrawn_last;

    always @(posedge clk) begin
        if (rst) begin
            request_held = 1'b0;
            tx_request_ready <= 1'b0;
            slot_done_valid <= 1'b0;
            for (int slot = 0; slot < 4; slot++)
                slot_done_pending[slot] = 1'b0;
        end else begin
            // Check a held response, which only a lost port may withdraw
            if (request_held && !tx_request_valid && !port_open) begin
                withdrawn++;
                withdrawn_last = held_request;
            end else if (request_held && (!tx_request_valid || tx_request != held_request))
                fail($sformatf("response changed while held: opcode 0x%02x QP 0x%06x PSN 0x%06x became valid %0d opcode 0x%02x QP 0x%06x PSN 0x%06x",
                               held_request.opcode, held_request.destination_qpn, held_request.psn, tx_request_valid,
                               tx_request.opcode, tx_request.destination_qpn, tx_request.psn));
            if (tx_request_valid && !port_open)
                fail($sformatf("response opcode 0x%02x PSN 0x%06x offered while the port is lost", tx_request.opcode,
                               tx_request.psn));
            request_held = tx_request_valid && !tx_request_ready;
            held_request = tx_request;
            if (tx_request_valid && tx_request_ready)
                take_response(tx_request);
            tx_request_ready <= !builder_hold && chance(builder_ready_percent) == 1;

            // Return a copied read slot
            slot_done_valid <= 1'b0;
            for (int slot = 0; slot < 4; slot++)
                if (slot_done_pending[slot] && slot_done_due[slot] <= 64'(cycle)) begin
                    slot_done_pending[slot] = 1'b0;
                    read_slot_state[slot] = SLOT_FREE;
                    slot_done_valid <= 1'b1;
                    slot_done_slot <= 2'(slot);
                    if (open_reads[read_slot_owner[slot] >> 24] > 0) begin
                        open_reads[read_slot_owner[slot] >> 24]--;
                        open_reads_port--;
                    end
                    if (read_slot_atomic[slot] && atomics_held[read_slot_owner[slot] >> 24] > 0)
                        atomics_held[read_slot_owner[slot] >> 24]--;
                    break;
                end
        end
    end

    // Completion and event queues
    typedef struct packed {
        logic [63:0] cycle;
        completion_t entry;
    } completion_record_t;

    typedef struct packed {
        logic [63:0] cycle;
        event_t      entry;
    } event_record_t;

    completion_record_t completions [$];
    event_record_t      events [$];

    always @(posedge clk) begin
        if (rst) begin
            completion_ready <= 1'b0;
            event_ready <= 1'b0;
        end else begin
            if (completion_valid && completion_ready) begin
                completion_record_t record;
                int key;
                record.cycle = 64'(cycle);
                record.entry = completion;
                completions.push_back(record);
                key = key_of(completion.word1[7:0], completion.word3[23:0]);
                if (completion.word0 != {8'd0, 8'(PORT), 8'h00, COMPLETION_WRITE_NOTIFY}
                        || completion.word1 != 32'(256 * PORT) + 32'(completion.word1[7:0])
                        || completion.word3[31:24] != 8'd0)
                    fail($sformatf("completion words 0x%08x 0x%08x 0x%08x 0x%08x", completion.word0,
                                   completion.word1, completion.word2, completion.word3));
                if (!notify_done.exists(key)) begin
                    fail($sformatf("completion for QP %0d PSN 0x%06x, which is no executed WRITE_NOTIFY",
                                   completion.word1[7:0], completion.word3[23:0]));
                end else begin
                    if (notify_done[key] != 0)
                        fail($sformatf("second completion for PSN 0x%06x", completion.word3[23:0]));
                    if (!completed.exists(key))
                        fail($sformatf("completion for PSN 0x%06x before its write completed",
                                       completion.word3[23:0]));
                    if (completion.word2 != request_of[key].immediate)
                        fail($sformatf("completion immediate 0x%08x, request carried 0x%08x", completion.word2,
                                       request_of[key].immediate));
                    notify_done[key] = 1;
                end
            end
            completion_ready <= chance(completion_ready_percent) == 1;

            if (event_valid && event_ready) begin
                event_record_t record;
                record.cycle = 64'(cycle);
                record.entry = event_entry;
                events.push_back(record);
                if (event_entry.word0[7:0] == EVENT_QP_ERROR)
                    model_state[event_entry.word1[7:0]] = QP_ERROR;
            end
            event_ready <= chance(event_ready_percent) == 1;
        end
    end

    // Handshake trace
    bit trace = 1'b0;
    always @(posedge clk) begin
        if (trace && !rst) begin
            if (header_valid && header_ready)
                $display("[%0d] header opcode 0x%02x QP %0d PSN 0x%06x", cycle, header.opcode, header.qp, header.psn);
            if (verdict_valid && verdict_ready)
                $display("[%0d] verdict good %0d", cycle, verdict.good);
            if (dir_request_valid && dir_request_ready)
                $display("[%0d] directory op %0d region %0d", cycle, dir_request.op, dir_request.region);
            if (dir_response_valid)
                $display("[%0d] directory answer %0d", cycle, dir_response.status);
            if (dir_release_valid && dir_release_ready)
                $display("[%0d] release slot %0d/%0d", cycle, dir_release.slot, dir_release.parity);
            if (mover_command_valid)
                $display("[%0d] command write %0d slot %0d QP %0d PSN 0x%06x", cycle, mover_command.write,
                         mover_command.buffer_slot, mover_command.qp, mover_command.psn);
            if (mover_done_valid)
                $display("[%0d] done write %0d slot %0d QP %0d PSN 0x%06x error %0d", cycle, mover_done.write,
                         mover_done.buffer_slot, mover_done.qp, mover_done.psn, mover_done.error);
            if (tx_request_valid)
                $display("[%0d] tx%0s opcode 0x%02x QP 0x%06x PSN 0x%06x syndrome 0x%02x acked 0x%06x slot %0d", cycle,
                         tx_request_ready ? "" : " (held)", tx_request.opcode, tx_request.destination_qpn,
                         tx_request.psn, tx_request.syndrome, tx_request.acknowledged_psn, tx_request.read_slot);
            if (slot_done_valid)
                $display("[%0d] slot done %0d", cycle, slot_done_slot);
            if (event_valid && event_ready)
                $display("[%0d] event 0x%08x 0x%08x", cycle, event_entry.word0, event_entry.word1);
            if (completion_valid && completion_ready)
                $display("[%0d] completion PSN 0x%06x", cycle, completion.word3);
        end
    end

    // Activity watch
    longint last_activity = 0;
    always @(posedge clk) begin
        if (dir_request_valid || dir_response_valid || mover_command_valid || mover_done_valid || tx_request_valid
                || completion_valid || event_valid || header_valid || dir_release_valid || slot_done_valid
                || directory_busy || jobs.size() > 0)
            last_activity = cycle;
    end

    // Parser and host driver
    typedef struct packed {
        logic        resend;
        logic        strip;
        logic [7:0]  opcode;
        logic [7:0]  qp;
        logic [23:0] psn;
        logic [10:0] length;
        logic        acknowledge;
        logic [10:0] extension_length;
        logic        extension_malformed;
        logic        malformed;
        logic        crossing;
        rx_verdict_t verdict;
    } spec_t;

    typedef struct packed {
        logic       load;
        spec_t      spec;
        logic [7:0] index;
        qp_config_t setting;
    } drive_t;

    frame_t sent_of [int];

    drive_t driver_queue [$];
    int     driver_asked = 0;
    int     driver_served = 0;

    initial begin
        drive_t job;
        forever begin
            wait (driver_queue.size() > 0);
            job = driver_queue.pop_front();
            if (job.load) begin
                drive_load(job.index, complete_setting(int'(job.index), job.setting));
            end else begin
                frame_t frame;
                frame = build(job.spec);
                classify(frame);
                drive_frame(frame);
            end
            driver_served++;
        end
    end

    task automatic drive_load(input logic [7:0] index, input qp_config_t setting);
        @(posedge clk);
        #1;
        qp_write_valid = 1'b1;
        qp_write_index = index;
        qp_write_config = setting;
        do @(posedge clk); while (!qp_write_ready);
        #1;
        qp_write_valid = 1'b0;
    endtask

    task automatic drive_frame(input frame_t frame);
        rx_header_t entry;
        int words;
        entry = '0;
        entry.opcode = frame.opcode;
        entry.flags = frame.flags;
        entry.qp = frame.qp;
        entry.psn = frame.psn;
        entry.key = frame.key;
        entry.address = frame.address;
        entry.length = frame.length;
        entry.immediate = frame.immediate;
        entry.extension = frame.extension;
        entry.extension_key = frame.extension_key;
        entry.extension_address = frame.extension_address;
        entry.extension_length = frame.extension_length;
        entry.source_mac = 48'h02_AA_00_00_00_00 | 48'(frame.qp);
        entry.source_ip = 32'h0A00_0200 | 32'(frame.qp);
        entry.source_udp_port = 16'd4792;
        entry.malformed = frame.malformed;
        entry.extension_malformed = frame.extension_malformed;

        @(posedge clk);
        #1;
        header_valid = 1'b1;
        header = entry;
        do @(posedge clk); while (!header_ready);
        #1;
        header_valid = 1'b0;

        // Send the payload beats
        words = (frame.opcode == OP_WRITE || frame.opcode == OP_WRITE_NOTIFY) ? (int'(frame.length) + 7) / 8 : 0;
        if (is_atomic(frame.opcode))
            words = frame.malformed ? 0 : operand_bytes(frame.opcode) / 8;
        for (int word = 0; word < words; word++) begin
            logic [63:0] data;
            logic [7:0] keep;
            while (chance(payload_gap_percent) == 1) begin
                payload_valid = 1'b0;
                @(posedge clk);
                #1;
            end
            data = '0;
            keep = '0;
            for (int lane = 0; lane < 8; lane++)
                if (8*word + lane < (is_atomic(frame.opcode) ? operand_bytes(frame.opcode) : int'(frame.length))) begin
                    data[8*lane +: 8] = payload_byte(frame.qp, frame.psn, 8*word + lane);
                    keep[lane] = 1'b1;
                end
            payload_valid = 1'b1;
            payload_data = data;
            payload_keep = keep;
            payload_last = word == words - 1;
            do @(posedge clk); while (!payload_ready);
            #1;
        end
        payload_valid = 1'b0;
        payload_last = 1'b0;

        verdict_valid = 1'b1;
        verdict = frame.verdict;
        do @(posedge clk); while (!verdict_ready);
        #1;
        verdict_valid = 1'b0;
    endtask

    // Frame construction
    function automatic rx_verdict_t good_verdict();
        rx_verdict_t value;
        value = '0;
        value.good = 1'b1;
        return value;
    endfunction

    function automatic logic [27:0] place(input int length);
        int page;
        int offset;
        page = $urandom_range(200, 0);
        offset = $urandom_range(4096 - length, 0);
        return {16'(page), 12'(offset)};
    endfunction

    function automatic frame_t request(input logic [7:0] opcode, input int qp, input logic [23:0] psn,
                                       input int length, input bit acknowledge = 1'b0);
        frame_t frame;
        frame = '0;
        frame.opcode = opcode;
        frame.flags = {7'd0, acknowledge};
        frame.qp = 8'(qp);
        frame.psn = psn;
        frame.key = key_for(qp);
        frame.length = 11'(length);
        frame.address = place(length);
        if (is_atomic(opcode))
            frame.address[2:0] = 3'd0;
        frame.immediate = opcode == OP_WRITE_NOTIFY ? {$urandom} : 32'd0;
        frame.verdict = good_verdict();
        return frame;
    endfunction

    function automatic frame_t with_extension(input frame_t frame, input int length);
        frame.flags[FLAG_READ_EXT] = 1'b1;
        frame.extension = 1'b1;
        frame.extension_key = key_for(int'(frame.qp));
        frame.extension_length = 11'(length);
        frame.extension_address = place(length);
        return frame;
    endfunction

    function automatic frame_t extension_read(input frame_t frame);
        frame_t read;
        read = '0;
        read.opcode = OP_READ_REQUEST;
        read.flags = frame.flags & 8'h01;
        read.qp = frame.qp;
        read.psn = psn_add(frame.psn, 1);
        read.key = frame.extension_key;
        read.address = frame.extension_address;
        read.length = frame.extension_length;
        read.malformed = frame.extension_malformed;
        read.verdict = frame.verdict;
        return read;
    endfunction

    // Classify a request
    function automatic class_t classify_one(input frame_t frame, input bit is_read);
        int qp;
        int distance;
        bit crosses;
        qp = int'(frame.qp);
        if (!model_port_open)
            return CLASS_DROP;
        if (model_state[qp] != QP_READY) begin
            model_state_drops++;
            return CLASS_DROP;
        end
        distance = psn_distance(model_expected[qp], frame.psn);
        crosses = int'(frame.address[11:0]) + int'(frame.length) > 4096;
        if (distance == 0) begin
            if (frame.malformed || crosses)
                return CLASS_INVALID_NAK;
            if (frame.opcode == OP_WRITE_NOTIFY && !notify_space) begin
                model_notify_drops++;
                return CLASS_DROP;
            end
            if (is_read && (open_reads[qp] >= int'(qp_setting[qp].read_credit) || open_reads_port >= 4))
                return CLASS_INVALID_NAK;
            return CLASS_EXECUTE;
        end
        if (distance >= 24'h800000) begin
            model_duplicates++;
            if (is_atomic(frame.opcode) && (atomics_held[qp] > 0 || (!frame.malformed
                    && (open_reads[qp] >= int'(qp_setting[qp].read_credit) || open_reads_port >= 4))))
                return CLASS_DROP;
            if (is_read && (frame.malformed || crosses || open_reads[qp] >= int'(qp_setting[qp].read_credit)
                            || open_reads_port >= 4))
                return CLASS_INVALID_NAK;
            return CLASS_DUPLICATE;
        end
        if (!model_nak_sent[qp])
            return CLASS_SEQUENCE_NAK;
        model_state_drops++;
        return CLASS_DROP;
    endfunction

    function automatic void commit_one(input frame_t frame, input class_t decision);
        int qp;
        int key;
        bit is_read;
        qp = int'(frame.qp);
        key = key_of(frame.qp, frame.psn);
        is_read = frame.opcode == OP_READ_REQUEST || is_atomic(frame.opcode);
        if (is_atomic(frame.opcode) && (decision == CLASS_EXECUTE || decision == CLASS_DUPLICATE))
            atomics_held[qp]++;

        // Hold a slot for a duplicate atomic until the transport compares it with the saved entry
        if (is_atomic(frame.opcode) && decision == CLASS_DUPLICATE
                && !(entry_valid[qp] && entry_psn[qp] == frame.psn)) begin
            open_reads[qp]++;
            open_reads_port++;
            return;
        end
        case (decision)
            CLASS_EXECUTE: begin
                model_expected[qp] = psn_add(frame.psn, 1);
                model_nak_sent[qp] = 1'b0;
                request_of[key] = frame;
                committed_kind[key] = is_atomic(frame.opcode) ? 3 : is_read ? 2 : 1;
                if (frame.opcode == OP_WRITE_NOTIFY)
                    notify_done[key] = 0;
                if (is_read) begin
                    open_reads[qp]++;
                    open_reads_port++;
                    read_order.push_back(key);
                end
            end
            CLASS_DUPLICATE: begin
                if (is_read) begin
                    request_of[key] = frame;
                    open_reads[qp]++;
                    open_reads_port++;
                    read_order.push_back(key);
                end
            end
            CLASS_SEQUENCE_NAK: model_nak_sent[qp] = 1'b1;
            CLASS_INVALID_NAK: model_state[qp] = QP_ERROR;
            default: ;
        endcase
    endfunction

    // Update the reference state
    function automatic void classify(input frame_t frame);
        class_t decision;
        if (!frame.verdict.good)
            return;
        decision = classify_one(frame, frame.opcode == OP_READ_REQUEST || is_atomic(frame.opcode));
        commit_one(frame, decision);
        if (frame.extension && (decision == CLASS_EXECUTE || decision == CLASS_DUPLICATE)) begin
            frame_t read;
            read = extension_read(frame);
            commit_one(read, classify_one(read, 1'b1));
        end
    endfunction

    // Build or repeat a frame
    function automatic frame_t build(input spec_t spec);
        frame_t frame;
        int key;
        key = key_of(spec.qp, spec.psn);
        if (spec.resend) begin
            if (!sent_of.exists(key)) begin
                fail($sformatf("no frame of QP %0d PSN 0x%06x to send again", spec.qp, spec.psn));
                return '0;
            end
            frame = sent_of[key];
            if (spec.strip) begin
                frame.extension = 1'b0;
                frame.flags[FLAG_READ_EXT] = 1'b0;
            end
            return frame;
        end
        frame = request(spec.opcode, int'(spec.qp), spec.psn, int'(spec.length), spec.acknowledge);
        if (spec.extension_length != 0) begin
            frame = with_extension(frame, int'(spec.extension_length));
            frame.extension_malformed = spec.extension_malformed;
            sent_of[key_of(spec.qp, psn_add(spec.psn, 1))] = extension_read(frame);
        end
        frame.verdict = spec.verdict;
        frame.malformed = spec.malformed;
        if (spec.crossing)
            frame.address[11:0] = 12'(4096 - int'(spec.length) / 2);
        sent_of[key] = frame;
        return frame;
    endfunction

    localparam rx_verdict_t GOOD = 5'b10000;

    task automatic post(input logic [7:0] opcode, input int qp, input logic [23:0] psn, input int length,
                        input bit acknowledge = 1'b0, input int extension = 0, input rx_verdict_t verdict = GOOD,
                        input bit extension_malformed = 1'b0, input bit malformed = 1'b0,
                        input bit crossing = 1'b0);
        drive_t job;
        job = '0;
        job.spec.opcode = opcode;
        job.spec.qp = 8'(qp);
        job.spec.psn = psn;
        job.spec.length = 11'(length);
        job.spec.acknowledge = acknowledge;
        job.spec.extension_length = 11'(extension);
        job.spec.extension_malformed = extension_malformed;
        job.spec.malformed = malformed;
        job.spec.crossing = crossing;
        job.spec.verdict = verdict;
        driver_queue.push_back(job);
        driver_asked++;
        wait (driver_served == driver_asked);
    endtask

    task automatic resend(input int qp, input logic [23:0] psn, input bit strip = 1'b0);
        drive_t job;
        job = '0;
        job.spec.resend = 1'b1;
        job.spec.strip = strip;
        job.spec.qp = 8'(qp);
        job.spec.psn = psn;
        driver_queue.push_back(job);
        driver_asked++;
        wait (driver_served == driver_asked);
    endtask

    // Host QP load
    task automatic load_qp(input int qp, input logic [1:0] state, input int credit, input logic [23:0] expected,
                           input int variant = 0);
        drive_t job;
        job = '0;
        job.load = 1'b1;
        job.index = 8'(qp);
        job.setting.state = state;
        job.setting.read_credit = 3'(credit);
        job.setting.expected_psn = expected;
        job.setting.remote_udp_port = 16'(variant);
        driver_queue.push_back(job);
        driver_asked++;
        wait (driver_served == driver_asked);
    endtask

    function automatic qp_config_t complete_setting(input int qp, input qp_config_t setting);
        int variant;
        variant = int'(setting.remote_udp_port);
        setting.pd = 8'(8'h30 + qp);
        setting.remote_qpn = remote_qpn_of(qp);
        setting.remote_ip = 32'h0A00_0100 | 32'(qp) | (32'(variant) << 16);
        setting.remote_mac = 48'h02_00_5E_00_00_00 | 48'(qp) | (48'(variant) << 24);
        setting.remote_udp_port = 16'(5000 + qp + variant);
        qp_setting[qp] = setting;
        model_state[qp] = setting.state;
        model_expected[qp] = setting.expected_psn;
        model_nak_sent[qp] = 1'b0;
        acked_floor[qp] = psn_add(setting.expected_psn, -1);
        entry_valid[qp] = 1'b0;
        return setting;
    endfunction

    // Quiet-period wait
    int quiet_cycles = 400;
    int quiet_limit = 100000;
    int quiet_asked = 0;
    int quiet_served = 0;

    initial begin
        longint start;
        forever begin
            wait (quiet_served != quiet_asked);
            start = cycle;
            last_activity = cycle;
            while (cycle - last_activity < longint'(quiet_cycles) && cycle - start < longint'(quiet_limit))
                @(posedge clk);
            if (cycle - start >= longint'(quiet_limit))
                fail($sformatf("no quiet period within %0d cycles", quiet_limit));
            settle_reads();
            quiet_served = quiet_asked;
        end
    end

    // Forget reads that ended unanswered
    function automatic void settle_reads();
        for (int slot = 0; slot < 4; slot++)
            if (read_slot_state[slot] == SLOT_LANDED)
                read_slot_state[slot] = SLOT_FREE;
        open_reads_port = 0;
        for (int qp = 0; qp < 256; qp++)
            open_reads[qp] = 0;
        for (int qp = 0; qp < 256; qp++)
            atomics_held[qp] = 0;
        for (int slot = 0; slot < 4; slot++)
            if (read_slot_state[slot] != SLOT_FREE) begin
                open_reads[read_slot_owner[slot] >> 24]++;
                open_reads_port++;
                if (read_slot_atomic[slot])
                    atomics_held[read_slot_owner[slot] >> 24]++;
            end
        read_order.delete();
    endfunction

    task automatic wait_quiet(input int quiet = 400, input int limit = 100000);
        quiet_cycles = quiet;
        quiet_limit = limit;
        quiet_asked++;
        wait (quiet_served == quiet_asked);
    endtask

    // Log queries
    function automatic int responses_of(input int qp, input int from, output response_t found [$]);
        found.delete();
        for (int index = from; index < responses.size(); index++)
            if (int'(responses[index].qp) == qp)
                found.push_back(responses[index]);
        return found.size();
    endfunction

    function automatic int events_of(input int qp, input int from);
        int total;
        total = 0;
        for (int index = from; index < events.size(); index++)
            if (events[index].entry.word0[7:0] == EVENT_QP_ERROR && events[index].entry.word1 == 32'(256 * PORT + qp))
                total++;
        return total;
    endfunction

    function automatic int lookups_of(input int qp, input int from);
        int total;
        total = 0;
        for (int index = from; index < lookups.size(); index++)
            if (lookups[index].request.region == region_of(qp))
                total++;
        return total;
    endfunction

    function automatic int commands_of(input int qp, input int from);
        int total;
        total = 0;
        for (int index = from; index < commands.size(); index++)
            if (int'(commands[index].command.qp) == qp)
                total++;
        return total;
    endfunction

    task automatic expect_response(input response_t found, input logic [7:0] opcode, input logic [23:0] psn,
                                   input logic [7:0] syndrome, input logic [23:0] acked, input string what);
        if (found.opcode != opcode || found.psn != psn || found.syndrome != syndrome || found.acked != acked)
            fail($sformatf("%s: got opcode 0x%02x PSN 0x%06x syndrome 0x%02x acknowledged 0x%06x, expected 0x%02x 0x%06x 0x%02x 0x%06x",
                           what, found.opcode, found.psn, found.syndrome, found.acked, opcode, psn, syndrome,
                           acked));
    endtask

    task automatic expect_count(input int got, input int wanted, input string what);
        if (got != wanted)
            fail($sformatf("%s: %0d, expected %0d", what, got, wanted));
    endtask

    task automatic expect_qp_error(input int qp, input int from, input logic [7:0] code, input string what);
        int total;
        total = 0;
        for (int index = from; index < events.size(); index++)
            if (events[index].entry.word0[7:0] == EVENT_QP_ERROR && events[index].entry.word1 == 32'(256 * PORT + qp))
            begin
                total++;
                if (events[index].entry.word0 != {16'd0, code, EVENT_QP_ERROR})
                    fail($sformatf("%s: QP %0d error event word 0x%08x, expected code 0x%02x", what, qp,
                                   events[index].entry.word0, code));
            end
        if (total != 1)
            fail($sformatf("%s: QP %0d posted %0d error events, expected one", what, qp, total));
    endtask

    task automatic expect_balance(input string what);
        if (count_total() != 0)
            fail($sformatf("%s: %0d use counts still held (%0d taken, %0d released)", what, count_total(),
                           counts_taken, counts_released));
    endtask

    // Tests
    task automatic test_qp_load();
        response_t found [$];
        int mark;

        // Send an early PSN
        load_qp(5, QP_READY, 2, 24'h123456);
        post(OP_WRITE, 5, 24'h123458, 16);
        wait_quiet();
        expect_count(responses_of(5, 0, found), 1, "responses to an early PSN");
        if (found.size() == 1)
            expect_response(found[0], OP_NAK, 24'h123456, SYN_NAK_SEQUENCE, 24'h123455, "sequence NAK after load");

        // Send to RESET and ERROR pairs
        load_qp(6, QP_RESET, 2, 24'h000010);
        load_qp(7, QP_ERROR, 2, 24'h000020);
        mark = lookups.size();
        post(OP_WRITE, 6, 24'h000010, 64, 1'b1);
        post(OP_READ_REQUEST, 7, 24'h000020, 64, 1'b1);
        post(OP_WRITE, 7, 24'h000021, 64, 1'b1);
        wait_quiet();
        expect_count(responses_of(6, 0, found) + responses_of(7, 0, found), 0, "responses from RESET and ERROR pairs");
        expect_count(lookups.size() - mark, 0, "lookups for RESET and ERROR pairs");

        // Load READY and write
        load_qp(6, QP_READY, 2, 24'h000010);
        post(OP_WRITE, 6, 24'h000010, 64, 1'b1);
        wait_quiet();
        expect_count(responses_of(6, 0, found), 1, "responses after loading READY");
        if (found.size() == 1)
            expect_response(found[0], OP_ACK, 24'h000010, SYN_ACK, 24'h000010, "ACK after load");

        // Reload with a new address
        mark = responses.size();
        post(OP_WRITE, 5, 24'h123459, 16);
        wait_quiet();
        expect_count(responses_of(5, mark, found), 0, "responses to a second early PSN");
        load_qp(5, QP_READY, 2, 24'h123456, 7);
        post(OP_WRITE, 5, 24'h12345A, 16);
        wait_quiet();
        expect_count(responses_of(5, mark, found), 1, "responses after reloading");
        if (found.size() == 1)
            expect_response(found[0], OP_NAK, 24'h123456, SYN_NAK_SEQUENCE, 24'h123455, "NAK after reload");
        expect_count(events.size(), 0, "events");
    endtask

    // Host QP read
    qp_config_t  read_config;
    logic [23:0] read_acked;
    logic [2:0]  read_outstanding;

    task automatic read_qp(input int qp);
        longint limit;
        @(posedge clk);
        #1;
        qp_read_valid = 1'b1;
        qp_write_index = 8'(qp);
        do @(posedge clk); while (!qp_read_ready);
        #1;
        qp_read_valid = 1'b0;
        limit = cycle + 200;
        do @(posedge clk); while (!qp_read_done && cycle < limit);
        if (!qp_read_done)
            fail($sformatf("QP_READ of QP %0d never finished", qp));
        read_config = qp_read_config;
        read_acked = qp_read_acknowledged_psn;
        read_outstanding = qp_read_outstanding;
    endtask

    task automatic expect_context(input int qp, input logic [1:0] state, input logic [23:0] expected,
                                  input logic [23:0] acked, input int outstanding, input string what);
        qp_config_t wanted;
        read_qp(qp);
        wanted = qp_setting[qp];
        wanted.state = state;
        wanted.expected_psn = expected;
        if (read_config != wanted || read_acked != acked || int'(read_outstanding) != outstanding)
            fail($sformatf("%s: QP_READ gives state %0d credit %0d pd 0x%02x expected 0x%06x acknowledged 0x%06x outstanding %0d, wanted %0d %0d 0x%02x 0x%06x 0x%06x %0d%0s",
                           what, read_config.state, read_config.read_credit, read_config.pd, read_config.expected_psn,
                           read_acked, read_outstanding, state, wanted.read_credit, wanted.pd, expected, acked,
                           outstanding, read_config == wanted ? "" : " (or the remote fields differ)"));
    endtask

    task automatic test_qp_read();
        load_qp(46, QP_READY, 2, 24'h000300);
        expect_context(46, QP_READY, 24'h000300, 24'h0002FF, 0, "after load");
        post(OP_WRITE, 46, 24'h000300, 64);
        post(OP_WRITE, 46, 24'h000301, 64, 1'b1);
        wait_quiet();
        expect_context(46, QP_READY, 24'h000302, 24'h000301, 0, "after two writes");

        // Read with a slow slot copy
        builder_delay_min = 800;
        builder_delay_max = 800;
        post(OP_READ_REQUEST, 46, 24'h000302, 64);
        repeat (300) @(posedge clk);
        expect_context(46, QP_READY, 24'h000303, 24'h000302, 1, "with a read response not yet copied");
        wait_quiet(1000);
        expect_context(46, QP_READY, 24'h000303, 24'h000302, 0, "after the read response");

        // Deny a write
        region_outcome[int'(region_of(46))] = int'(DIR_DENY_RIGHTS);
        post(OP_WRITE, 46, 24'h000303, 64);
        wait_quiet();
        expect_context(46, QP_ERROR, 24'h000304, 24'h000302, 0, "after a denial");
    endtask

    // Reload with a read outstanding
    task automatic test_qp_reload();
        response_t found [$];

        load_qp(47, QP_READY, 1, 24'h000010);
        builder_hold = 1'b1;
        post(OP_READ_REQUEST, 47, 24'h000010, 64);
        repeat (200) @(posedge clk);
        load_qp(47, QP_READY, 1, 24'h000011);
        open_reads[47] = 1;
        post(OP_READ_REQUEST, 47, 24'h000011, 64);
        repeat (50) @(posedge clk);
        builder_hold = 1'b0;
        wait_quiet();
        void'(responses_of(47, 0, found));
        if (found.size() == 0 || found[found.size() - 1].opcode != OP_NAK)
            fail("a read beyond the credit after a reload got no NAK");
        else
            expect_response(found[found.size() - 1], OP_NAK, 24'h000011, SYN_NAK_INVALID, 24'h000010,
                            "credit NAK after a reload");
        expect_qp_error(47, 0, SYN_NAK_INVALID, "read beyond the credit after a reload");
    endtask

    task automatic test_write_in_order();
        response_t found [$];
        int notify;

        miss_percent = 20;
        load_qp(3, QP_READY, 0, 24'h000700);
        for (int index = 0; index < 40; index++)
            post((index % 2 == 1) ? OP_WRITE_NOTIFY : OP_WRITE, 3, psn_add(24'h000700, index),
                 (index < 8) ? (index * 137) % 1024 + 1 : $urandom_range(1024, 1), index == 39);
        wait_quiet();

        // Check lookups and commands
        expect_count(commands_of(3, 0), 40, "mover commands");
        for (int index = 0; index < commands.size() && index < 40; index++)
            if (commands[index].command.psn != psn_add(24'h000700, index) || !commands[index].command.write)
                fail($sformatf("command %0d is for PSN 0x%06x", index, commands[index].command.psn));
        expect_count(lookups_of(3, 0), 40, "lookups");
        notify = 0;
        foreach (completions[index])
            notify++;
        expect_count(notify, 20, "WRITE_NOTIFY completions");
        for (int index = 1; index < completions.size(); index++)
            if (psn_distance(completions[index - 1].entry.word3[23:0], completions[index].entry.word3[23:0]) != 2)
                fail("completions out of PSN order");
        void'(responses_of(3, 0, found));
        if (found.size() == 0)
            fail("no acknowledgment");
        else
            expect_response(found[found.size() - 1], OP_ACK, 24'h000727, SYN_ACK, 24'h000727, "last ACK");
        foreach (found[index])
            if (found[index].opcode != OP_ACK)
                fail("a write was answered with something else than an ACK");
    endtask

    task automatic test_read_in_order();
        response_t found [$];
        int sent;

        load_qp(9, QP_READY, 4, 24'hABC000);
        sent = 0;
        while (sent < 24) begin
            if (open_reads[9] < 4) begin
                post(OP_READ_REQUEST, 9, psn_add(24'hABC000, sent), $urandom_range(1024, 1), 1'($urandom));
                sent++;
            end else begin
                @(posedge clk);
            end
        end
        wait_quiet();
        expect_count(responses_of(9, 0, found), 24, "READ_RESPONSE frames");
        foreach (found[index])
            expect_response(found[index], OP_READ_RESPONSE, psn_add(24'hABC000, index), SYN_ACK,
                            psn_add(24'hABC000, index), "read response");
        expect_count(commands_of(9, 0), 24, "mover commands");
    endtask

    task automatic test_random_traffic();
        int qps [4] = '{20, 21, 22, 23};
        logic [23:0] next_psn [4];
        int duplicates;

        payload_gap_percent = 25;
        miss_percent = 15;
        dir_ready_percent = 60;
        release_ready_percent = 60;
        mover_credit_percent = 60;
        builder_ready_percent = 60;
        foreach (qps[index]) begin
            next_psn[index] = 24'($urandom);
            load_qp(qps[index], QP_READY, 1, next_psn[index]);
        end
        duplicates = 0;
        for (int step = 0; step < 400; step++) begin
            int pick;
            int qp;
            int kind;
            pick = $urandom_range(3, 0);
            qp = qps[pick];
            kind = $urandom_range(9, 0);

            // Retransmit an older request
            if (kind == 0 && psn_distance(qp_setting[qp].expected_psn, next_psn[pick]) > 4) begin
                logic [23:0] psn;
                int key;
                psn = psn_add(next_psn[pick], -int'($urandom_range(4, 1)));
                key = key_of(8'(qp), psn);
                if (request_of.exists(key) && (request_of[key].opcode != OP_READ_REQUEST || open_reads[qp] == 0)) begin
                    resend(qp, psn, 1'b1);
                    duplicates++;
                end
                continue;
            end
            if (kind <= 3 && open_reads[qp] == 0) begin
                post(OP_READ_REQUEST, qp, next_psn[pick], $urandom_range(1024, 1), 1'(chance(20)));
                next_psn[pick] = psn_add(next_psn[pick], 1);
            end else if (kind == 4 && open_reads[qp] == 0) begin
                post(OP_WRITE, qp, next_psn[pick], $urandom_range(1024, 1), 1'(chance(20)), $urandom_range(1024, 1));
                next_psn[pick] = psn_add(next_psn[pick], 2);
            end else begin
                post(kind == 5 ? OP_WRITE_NOTIFY : OP_WRITE, qp, next_psn[pick], $urandom_range(1024, 1),
                     1'(chance(20)));
                next_psn[pick] = psn_add(next_psn[pick], 1);
            end
        end
        wait_quiet();
        $display("transport: %0d frames with %0d duplicates, %0d responses", 400, duplicates, responses.size());

        // Check the final state
        foreach (qps[index])
            if (acked_floor[qps[index]] != psn_add(next_psn[index], -1))
                fail($sformatf("QP %0d acknowledged up to 0x%06x, last PSN 0x%06x", qps[index],
                               acked_floor[qps[index]], psn_add(next_psn[index], -1)));
        foreach (responses[index])
            if (responses[index].opcode == OP_NAK)
                fail($sformatf("NAK 0x%02x for QP %0d PSN 0x%06x", responses[index].syndrome, responses[index].qp,
                               responses[index].psn));
        expect_count(events.size(), 0, "events");
        foreach (notify_done[key])
            if (notify_done[key] != 1)
                fail($sformatf("WRITE_NOTIFY PSN 0x%06x posted no completion", key & 32'hFF_FFFF));
    endtask

    // Timer acknowledgment
    task automatic test_ack_timer();
        response_t found [$];
        longint done_cycle;
        int mark;

        mover_delay_min = 5;
        mover_delay_max = 5;
        load_qp(2, QP_READY, 0, 24'h000100);
        for (int round = 0; round < 4; round++) begin
            mark = responses.size();
            post(OP_WRITE, 2, psn_add(24'h000100, round), 100);
            wait_quiet(500);
            void'(responses_of(2, mark, found));
            expect_count(found.size(), 1, "ACK frames for one write");
            if (found.size() == 1) begin
                done_cycle = longint'(dones[dones.size() - 1].cycle);
                expect_response(found[0], OP_ACK, psn_add(24'h000100, round), SYN_ACK, psn_add(24'h000100, round),
                                "timer ACK");
                if (longint'(found[0].cycle) - done_cycle < ACK_CYCLES
                        || longint'(found[0].cycle) - done_cycle > ACK_CYCLES_LATEST)
                    fail($sformatf("ACK queued %0d cycles after the write completed, expected %0d to %0d",
                                   longint'(found[0].cycle) - done_cycle, ACK_CYCLES, ACK_CYCLES_LATEST));
            end
        end
    endtask

    task automatic test_ack_request();
        response_t found [$];
        int mark;

        load_qp(2, QP_READY, 0, 24'h000200);
        for (int round = 0; round < 8; round++) begin
            mark = responses.size();
            post(OP_WRITE, 2, psn_add(24'h000200, round), $urandom_range(300, 1), 1'b1);
            wait_quiet();
            void'(responses_of(2, mark, found));
            expect_count(found.size(), 1, "ACK frames for a write with ACK_REQ");
            if (found.size() == 1) begin
                expect_response(found[0], OP_ACK, psn_add(24'h000200, round), SYN_ACK, psn_add(24'h000200, round),
                                "requested ACK");
                if (longint'(found[0].cycle) - longint'(dones[dones.size() - 1].cycle) > 20)
                    fail($sformatf("requested ACK queued %0d cycles after the write completed",
                                   longint'(found[0].cycle) - longint'(dones[dones.size() - 1].cycle)));
            end
        end
    endtask

    task automatic test_ack_batch();
        response_t found [$];
        longint first_done;

        // Speed up the models
        payload_gap_percent = 0;
        dir_ready_percent = 100;
        release_ready_percent = 100;
        mover_credit_percent = 100;
        builder_ready_percent = 100;
        lookup_delay_min = 1;
        lookup_delay_max = 1;
        mover_delay_min = 2;
        mover_delay_max = 2;
        load_qp(4, QP_READY, 0, 24'hFFFFF8);
        for (int index = 0; index < 19; index++)
            post(OP_WRITE, 4, psn_add(24'hFFFFF8, index), 8);
        wait_quiet(500);
        first_done = longint'(dones[0].cycle);
        if (longint'(dones[15].cycle) - first_done >= ACK_CYCLES)
            fail($sformatf("setup: sixteen writes took %0d cycles to complete", longint'(dones[15].cycle) - first_done));
        expect_count(responses_of(4, 0, found), 2, "ACK frames for 19 writes");
        if (found.size() == 2) begin
            expect_response(found[0], OP_ACK, 24'h000007, SYN_ACK, 24'h000007, "ACK after sixteen writes");
            expect_response(found[1], OP_ACK, 24'h00000A, SYN_ACK, 24'h00000A, "timer ACK for the rest");
            if (longint'(found[0].cycle) - longint'(dones[15].cycle) > 20)
                fail("ACK of the sixteenth write was late");
        end
    endtask

    // Acknowledgment carried by a read
    task automatic test_ack_held_by_read();
        response_t found [$];
        int mark;

        load_qp(10, QP_READY, 1, 24'h000300);
        region_delay[int'(region_of(10))] = 600;
        post(OP_WRITE, 10, 24'h000300, 64);
        repeat (40) @(posedge clk);
        post(OP_READ_REQUEST, 10, 24'h000301, 64);
        wait_quiet();
        void'(responses_of(10, 0, found));
        expect_count(found.size(), 1, "frames for a write and a slow read");
        if (found.size() >= 1)
            expect_response(found[found.size() - 1], OP_READ_RESPONSE, 24'h000301, SYN_ACK, 24'h000301,
                            "read response carrying the write");

        // Repeat with ACK_REQ and an extension
        mark = responses.size();
        post(OP_WRITE, 10, 24'h000302, 64, 1'b1, 128);
        wait_quiet();
        void'(responses_of(10, mark, found));
        expect_count(found.size(), 1, "frames for a write with ACK_REQ and its extension read");
        if (found.size() >= 1)
            expect_response(found[found.size() - 1], OP_READ_RESPONSE, 24'h000303, SYN_ACK, 24'h000303,
                            "extension read response");
    endtask

    task automatic test_duplicate_write();
        response_t found [$];
        int mark;
        int lookup_mark;
        int completion_mark;

        load_qp(4, QP_READY, 0, 24'h00000A);
        post(OP_WRITE, 4, 24'h00000A, 40);
        post(OP_WRITE, 4, 24'h00000B, 40);
        post(OP_WRITE, 4, 24'h00000C, 40, 1'b1);
        wait_quiet();

        // Repeat an answered write
        mark = responses.size();
        lookup_mark = lookups.size();
        resend(4, 24'h00000B);
        wait_quiet();
        void'(responses_of(4, mark, found));
        expect_count(found.size(), 1, "ACK frames for a duplicate write");
        if (found.size() == 1)
            expect_response(found[0], OP_ACK, 24'h00000C, SYN_ACK, 24'h00000C, "duplicate ACK");
        expect_count(lookups.size() - lookup_mark, 0, "lookups for a duplicate write");

        // Repeat a write in flight
        mark = responses.size();
        mover_delay_for[key_of(4, 24'h00000D)] = 700;
        post(OP_WRITE, 4, 24'h00000D, 40);
        resend(4, 24'h00000D);
        wait_quiet();
        void'(responses_of(4, mark, found));
        if (found.size() == 0)
            fail("no ACK for the duplicate of a write in flight");
        else begin
            expect_response(found[0], OP_ACK, 24'h00000D, SYN_ACK, 24'h00000D, "ACK of a duplicate in flight");
            if (found[0].cycle < dones[dones.size() - 1].cycle)
                fail("duplicate acknowledged before its write completed");
        end
        expect_count(commands_of(4, 0), 4, "mover commands");

        // Repeat a WRITE_NOTIFY
        completion_mark = completions.size();
        post(OP_WRITE_NOTIFY, 4, 24'h00000E, 40, 1'b1);
        wait_quiet();
        resend(4, 24'h00000E);
        wait_quiet();
        expect_count(completions.size() - completion_mark, 1, "completions for a WRITE_NOTIFY and its duplicate");
    endtask

    task automatic test_duplicate_read();
        response_t found [$];
        int mark;

        load_qp(8, QP_READY, 2, 24'h000014);
        post(OP_READ_REQUEST, 8, 24'h000014, 300);
        wait_quiet();

        // Repeat the read
        mark = lookups.size();
        resend(8, 24'h000014);
        wait_quiet();
        expect_count(lookups.size() - mark, 1, "lookups for a duplicate read");
        expect_count(commands_of(8, 0), 2, "mover commands for a read and its duplicate");
        void'(responses_of(8, 0, found));
        expect_count(found.size(), 2, "READ_RESPONSE frames");
        if (found.size() == 2)
            expect_response(found[1], OP_READ_RESPONSE, 24'h000014, SYN_ACK, 24'h000014, "duplicate read response");

        // Repeat it after younger writes
        post(OP_WRITE, 8, 24'h000015, 64);
        post(OP_WRITE, 8, 24'h000016, 64, 1'b1);
        wait_quiet();
        mark = responses.size();
        resend(8, 24'h000014);
        wait_quiet();
        void'(responses_of(8, mark, found));
        expect_count(found.size(), 1, "frames for a late duplicate read");
        if (found.size() == 1)
            expect_response(found[0], OP_READ_RESPONSE, 24'h000014, SYN_ACK, 24'h000016, "late duplicate read");
    endtask

    // Duplicate read beyond the credit
    task automatic test_duplicate_read_credit();
        response_t found [$];
        int mark;

        load_qp(8, QP_READY, 1, 24'h000020);
        post(OP_READ_REQUEST, 8, 24'h000020, 64);
        wait_quiet();
        region_delay[int'(region_of(8))] = 500;
        post(OP_READ_REQUEST, 8, 24'h000021, 64);
        mark = responses.size();
        resend(8, 24'h000020);
        wait_quiet();
        void'(responses_of(8, mark, found));
        if (found.size() == 0 || found[found.size() - 1].opcode != OP_NAK)
            fail("a duplicate read beyond the read credit got no NAK");
        else
            expect_response(found[found.size() - 1], OP_NAK, 24'h000020, SYN_NAK_INVALID,
                            found[found.size() - 1].acked, "credit NAK for a duplicate read");
        expect_qp_error(8, 0, SYN_NAK_INVALID, "duplicate read beyond credit");
    endtask

    // Duplicate writes that would fail the invalid-request checks in order
    task automatic test_duplicate_write_malformed();
        response_t found [$];
        int mark;
        int lookup_mark;

        load_qp(6, QP_READY, 1, 24'h000050);
        post(OP_WRITE, 6, 24'h000050, 64);
        post(OP_WRITE, 6, 24'h000051, 64, 1'b1);
        wait_quiet();

        // Repeat one with a length fault and one across a page
        mark = responses.size();
        lookup_mark = lookups.size();
        post(OP_WRITE, 6, 24'h000050, 64, 1'b0, 0, GOOD, 1'b0, 1'b1);
        wait_quiet();
        void'(responses_of(6, mark, found));
        expect_count(found.size(), 1, "ACK frames for a malformed duplicate write");
        if (found.size() == 1)
            expect_response(found[0], OP_ACK, 24'h000051, SYN_ACK, 24'h000051, "ACK of a malformed duplicate");
        mark = responses.size();
        post(OP_WRITE, 6, 24'h000051, 64, 1'b0, 0, GOOD, 1'b0, 1'b0, 1'b1);
        wait_quiet();
        void'(responses_of(6, mark, found));
        expect_count(found.size(), 1, "ACK frames for a duplicate write across a page");
        if (found.size() == 1)
            expect_response(found[0], OP_ACK, 24'h000051, SYN_ACK, 24'h000051, "ACK of a page-crossing duplicate");
        expect_count(lookups.size() - lookup_mark, 0, "lookups for malformed duplicate writes");
        expect_count(events_of(6, 0), 0, "error events for malformed duplicate writes");

        // Check that the pair still runs
        mark = responses.size();
        post(OP_WRITE, 6, 24'h000052, 64, 1'b1);
        wait_quiet();
        void'(responses_of(6, mark, found));
        expect_count(found.size(), 1, "responses to the next PSN");
        if (found.size() == 1)
            expect_response(found[0], OP_ACK, 24'h000052, SYN_ACK, 24'h000052, "ACK of the next PSN");
    endtask

    // Duplicate writes that carry a read extension
    task automatic test_duplicate_extension();
        response_t found [$];
        int mark;
        int lookup_mark;
        int command_mark;
        int read_responses;

        // Repeat a whole frame, whose write and read are both duplicates
        load_qp(7, QP_READY, 1, 24'h000060);
        post(OP_WRITE, 7, 24'h000060, 128, 1'b0, 256);
        wait_quiet();
        mark = responses.size();
        lookup_mark = lookups.size();
        command_mark = commands.size();
        resend(7, 24'h000060);
        wait_quiet();
        expect_count(lookups.size() - lookup_mark, 1, "lookups for a repeated write and read");
        expect_count(commands.size() - command_mark, 1, "mover commands for a repeated write and read");
        if (commands.size() - command_mark == 1)
            if (commands[command_mark].command.write || commands[command_mark].command.psn != 24'h000061)
                fail("the repeated frame moved something other than its read");
        void'(responses_of(7, mark, found));
        read_responses = 0;
        foreach (found[index])
            if (found[index].opcode == OP_READ_RESPONSE) begin
                read_responses++;
                expect_response(found[index], OP_READ_RESPONSE, 24'h000061, SYN_ACK, 24'h000061,
                                "response to the repeated extension read");
            end else begin
                expect_response(found[index], OP_ACK, 24'h000061, SYN_ACK, 24'h000061,
                                "ACK of the repeated write");
            end
        expect_count(read_responses, 1, "READ_RESPONSE frames for the repeated extension read");

        // Repeat a write with a read of the expected PSN
        post(OP_WRITE, 7, 24'h000062, 64, 1'b1);
        wait_quiet();
        mark = responses.size();
        post(OP_WRITE, 7, 24'h000062, 64, 1'b0, 64);
        wait_quiet();
        void'(responses_of(7, mark, found));
        if (found.size() == 0 || found[found.size() - 1].opcode != OP_READ_RESPONSE)
            fail("no READ_RESPONSE for an in-order read behind a duplicate write");
        else
            expect_response(found[found.size() - 1], OP_READ_RESPONSE, 24'h000063, SYN_ACK, 24'h000063,
                            "in-order read behind a duplicate write");
        mark = responses.size();
        post(OP_WRITE, 7, 24'h000064, 64, 1'b1);
        wait_quiet();
        void'(responses_of(7, mark, found));
        expect_count(found.size(), 1, "responses to the PSN after the read");
        if (found.size() == 1)
            expect_response(found[0], OP_ACK, 24'h000064, SYN_ACK, 24'h000064, "ACK after the read");

        // Repeat a frame whose read extension is now faulty
        load_qp(9, QP_READY, 1, 24'h000070);
        post(OP_WRITE, 9, 24'h000070, 64, 1'b0, 64);
        wait_quiet();
        mark = responses.size();
        post(OP_WRITE, 9, 24'h000070, 64, 1'b0, 64, GOOD, 1'b1);
        wait_quiet();
        void'(responses_of(9, mark, found));
        if (found.size() == 0 || found[found.size() - 1].opcode != OP_NAK)
            fail("no NAK for a faulty read behind a duplicate write");
        else
            expect_response(found[found.size() - 1], OP_NAK, 24'h000071, SYN_NAK_INVALID, 24'h000071,
                            "NAK of the faulty duplicate read");
        expect_qp_error(9, 0, SYN_NAK_INVALID, "faulty duplicate extension read");
    endtask

    // Requests that fail the invalid-request checks, in order and as a duplicate read
    task automatic test_invalid_request();
        response_t found [$];
        int mark;

        load_qp(48, QP_READY, 1, 24'h000040);
        post(OP_WRITE, 48, 24'h000040, 64, 1'b0, 0, GOOD, 1'b0, 1'b1);
        wait_quiet();
        expect_count(responses_of(48, 0, found), 1, "responses to a malformed write");
        if (found.size() == 1)
            expect_response(found[0], OP_NAK, 24'h000040, SYN_NAK_INVALID, 24'h00003F, "invalid-request NAK");
        expect_qp_error(48, 0, SYN_NAK_INVALID, "malformed write");
        expect_count(lookups_of(48, 0), 0, "lookups for a malformed write");

        // Repeat an answered read with a fault
        load_qp(49, QP_READY, 1, 24'h000040);
        post(OP_READ_REQUEST, 49, 24'h000040, 64);
        wait_quiet();
        mark = responses.size();
        post(OP_READ_REQUEST, 49, 24'h000040, 64, 1'b0, 0, GOOD, 1'b0, 1'b1);
        wait_quiet();
        void'(responses_of(49, mark, found));
        expect_count(found.size(), 1, "responses to a malformed duplicate read");
        if (found.size() == 1)
            expect_response(found[0], OP_NAK, 24'h000040, SYN_NAK_INVALID, 24'h000040, "duplicate read NAK");
        expect_qp_error(49, 0, SYN_NAK_INVALID, "malformed duplicate read");
    endtask

    task automatic test_sequence_nak();
        response_t found [$];
        int mark;
        int lookup_mark;

        load_qp(1, QP_READY, 0, 24'h000064);
        lookup_mark = lookups.size();
        post(OP_WRITE, 1, 24'h000066, 32);
        post(OP_WRITE, 1, 24'h000067, 32, 1'b1);
        post(OP_READ_REQUEST, 1, 24'h000068, 32, 1'b1);
        wait_quiet();
        void'(responses_of(1, 0, found));
        expect_count(found.size(), 1, "responses to three early PSNs");
        if (found.size() == 1)
            expect_response(found[0], OP_NAK, 24'h000064, SYN_NAK_SEQUENCE, 24'h000063, "sequence NAK");
        expect_count(lookups.size() - lookup_mark, 0, "lookups for early PSNs");

        // Send the expected PSN
        mark = responses.size();
        post(OP_WRITE, 1, 24'h000064, 32, 1'b1);
        post(OP_WRITE, 1, 24'h000065, 32, 1'b1);
        wait_quiet();
        void'(responses_of(1, mark, found));
        expect_count(found.size(), 2, "ACKs once the expected PSN arrived");
        if (found.size() == 2)
            expect_response(found[1], OP_ACK, 24'h000065, SYN_ACK, 24'h000065, "ACK after recovery");
        mark = responses.size();
        post(OP_WRITE, 1, 24'h000069, 32);
        wait_quiet();
        void'(responses_of(1, mark, found));
        expect_count(found.size(), 1, "NAKs for a new gap");
        if (found.size() == 1)
            expect_response(found[0], OP_NAK, 24'h000066, SYN_NAK_SEQUENCE, 24'h000065, "second sequence NAK");

        // Probe the window edges
        post(OP_WRITE, 1, 24'h000066, 32, 1'b1);
        wait_quiet();
        mark = responses.size();
        post(OP_WRITE, 1, psn_add(24'h000067, 32'h7F_FFFF), 32);
        wait_quiet();
        void'(responses_of(1, mark, found));
        expect_count(found.size(), 1, "responses 2^23 - 1 ahead");
        if (found.size() == 1)
            expect_response(found[0], OP_NAK, 24'h000067, SYN_NAK_SEQUENCE, 24'h000066, "NAK at the window edge");
        post(OP_WRITE, 1, 24'h000067, 32, 1'b1);
        wait_quiet();
        mark = responses.size();
        lookup_mark = lookups.size();
        post(OP_WRITE, 1, psn_add(24'h000068, -32'h80_0000), 32);
        wait_quiet();
        void'(responses_of(1, mark, found));
        expect_count(found.size(), 1, "responses 2^23 behind");
        if (found.size() == 1)
            expect_response(found[0], OP_ACK, 24'h000067, SYN_ACK, 24'h000067, "duplicate at the window edge");
        expect_count(lookups.size() - lookup_mark, 0, "lookups for a duplicate at the window edge");
    endtask

    task automatic test_psn_wrap();
        response_t found [$];
        int mark;

        load_qp(11, QP_READY, 2, 24'hFFFFFE);
        post(OP_WRITE, 11, 24'hFFFFFE, 100);
        post(OP_WRITE, 11, 24'hFFFFFF, 100, 1'b0, 200);
        post(OP_WRITE, 11, 24'h000001, 100, 1'b1);
        wait_quiet();
        expect_count(commands.size(), 4, "mover commands across the wrap");
        if (commands.size() == 4)
            if (commands[0].command.psn != 24'hFFFFFE || commands[1].command.psn != 24'hFFFFFF
                    || commands[2].command.psn != 24'h000000 || commands[2].command.write
                    || commands[3].command.psn != 24'h000001)
                fail("commands across the wrap are out of order");
        void'(responses_of(11, 0, found));
        expect_count(found.size(), 2, "responses across the wrap");
        if (found.size() == 2) begin
            expect_response(found[0], OP_READ_RESPONSE, 24'h000000, SYN_ACK, 24'h000000, "read at PSN 0");
            expect_response(found[1], OP_ACK, 24'h000001, SYN_ACK, 24'h000001, "ACK after the wrap");
        end

        // Repeat across the wrap, which reads PSN 0 again, then skip
        mark = responses.size();
        resend(11, 24'hFFFFFF);
        post(OP_WRITE, 11, 24'h000003, 100);
        wait_quiet();
        void'(responses_of(11, mark, found));
        expect_count(found.size(), 3, "responses to a duplicate with its read and a gap");
        if (found.size() == 3) begin
            expect_response(found[0], OP_ACK, 24'h000001, SYN_ACK, 24'h000001, "duplicate from before the wrap");
            expect_response(found[1], OP_READ_RESPONSE, 24'h000000, SYN_ACK, 24'h000001, "read repeated at PSN 0");
            expect_response(found[2], OP_NAK, 24'h000002, SYN_NAK_SEQUENCE, 24'h000001, "gap after the wrap");
        end
    endtask

    task automatic test_read_credit_overflow();
        response_t found [$];
        int mark;

        load_qp(12, QP_READY, 2, 24'h000000);
        region_delay[int'(region_of(12))] = 400;
        post(OP_READ_REQUEST, 12, 24'h000000, 64);
        post(OP_READ_REQUEST, 12, 24'h000001, 64);
        post(OP_READ_REQUEST, 12, 24'h000002, 64);
        wait_quiet();
        void'(responses_of(12, 0, found));

        // Check only the last response, because the older reads may still be answered
        if (found.size() == 0 || found[found.size() - 1].opcode != OP_NAK)
            fail("no NAK for a read beyond the credit");
        else
            expect_response(found[found.size() - 1], OP_NAK, 24'h000002, SYN_NAK_INVALID,
                            found[found.size() - 1].acked, "credit NAK");
        expect_qp_error(12, 0, SYN_NAK_INVALID, "read beyond credit");

        // Send to the failed pair
        mark = responses.size();
        post(OP_READ_REQUEST, 12, 24'h000003, 64);
        post(OP_WRITE, 12, 24'h000003, 64, 1'b1);
        wait_quiet();
        expect_count(responses_of(12, mark, found), 0, "responses from a pair in ERROR");
        expect_count(events.size(), 1, "events");
    endtask

    // Read credit held until the copy
    task automatic test_read_credit_release();
        response_t found [$];
        int mark;

        // Hold the builder
        load_qp(13, QP_READY, 1, 24'h000000);
        builder_hold = 1'b1;
        post(OP_READ_REQUEST, 13, 24'h000000, 64);
        repeat (300) @(posedge clk);
        if (dones.size() == 0)
            fail("setup: the first read did not complete");
        open_reads[13] = 1;
        post(OP_READ_REQUEST, 13, 24'h000001, 64);
        repeat (50) @(posedge clk);
        builder_hold = 1'b0;
        wait_quiet();
        void'(responses_of(13, 0, found));
        if (found.size() == 0 || found[found.size() - 1].opcode != OP_NAK)
            fail("a read beyond the credit, while the older response waited for the builder, got no NAK");
        else
            expect_response(found[found.size() - 1], OP_NAK, 24'h000001, SYN_NAK_INVALID,
                            found[found.size() - 1].acked, "credit NAK before the response was built");
        expect_qp_error(13, 0, SYN_NAK_INVALID, "read before the response was built");

        // Delay the slot copy
        load_qp(14, QP_READY, 1, 24'h000000);
        builder_delay_min = 600;
        builder_delay_max = 600;
        mark = responses.size();
        post(OP_READ_REQUEST, 14, 24'h000000, 64);
        repeat (300) @(posedge clk);
        if (responses_of(14, mark, found) != 1)
            fail("setup: the first read was not answered");
        post(OP_READ_REQUEST, 14, 24'h000001, 64);
        wait_quiet(800);
        void'(responses_of(14, mark, found));
        if (found.size() == 0 || found[found.size() - 1].opcode != OP_NAK)
            fail("a read beyond the credit, while the older response was being copied, got no NAK");
        else
            expect_response(found[found.size() - 1], OP_NAK, 24'h000001, SYN_NAK_INVALID, 24'h000000,
                            "credit NAK before the slot was copied");
    endtask

    // Read without a free slot
    task automatic test_read_slot_exhausted();
        response_t found [$];

        load_qp(14, QP_READY, 4, 24'h000000);
        load_qp(15, QP_READY, 4, 24'h000000);
        builder_hold = 1'b1;
        for (int index = 0; index < 4; index++)
            post(OP_READ_REQUEST, 14, 24'(index), 64);
        repeat (300) @(posedge clk);
        post(OP_READ_REQUEST, 15, 24'h000000, 64);
        repeat (100) @(posedge clk);
        builder_hold = 1'b0;
        wait_quiet();
        void'(responses_of(15, 0, found));
        expect_count(found.size(), 1, "responses to a read without a free slot");
        if (found.size() == 1)
            expect_response(found[0], OP_NAK, 24'h000000, SYN_NAK_INVALID, 24'hFFFFFF, "slot NAK");
        expect_qp_error(15, 0, SYN_NAK_INVALID, "read without a free slot");
        expect_count(responses_of(14, 0, found), 4, "responses to the four reads");
    endtask

    task automatic test_access_denied();
        response_t found [$];
        dir_status_t denials [4] = '{DIR_DENY_KEY, DIR_DENY_RIGHTS, DIR_DENY_BOUNDS, DIR_DENY_MAP};
        int mark;

        // Deny each kind once
        for (int index = 0; index < 4; index++) begin
            load_qp(30 + index, QP_READY, 1, 24'h000040);
            region_outcome[int'(region_of(30 + index))] = int'(denials[index]);
            post(index % 2 == 0 ? OP_WRITE : OP_READ_REQUEST, 30 + index, 24'h000040, 128);
        end
        wait_quiet();
        for (int index = 0; index < 4; index++) begin
            void'(responses_of(30 + index, 0, found));
            expect_count(found.size(), 1, $sformatf("responses to denial %0d", index));
            if (found.size() == 1)
                expect_response(found[0], OP_NAK, 24'h000040, SYN_NAK_ACCESS, 24'h00003F, "access NAK");
            expect_qp_error(30 + index, 0, SYN_NAK_ACCESS, "denial");
        end
        expect_count(commands.size(), 0, "mover commands for denied requests");

        // Queue requests behind a denial
        load_qp(34, QP_READY, 1, 24'h000000);
        region_outcome[int'(region_of(34))] = int'(DIR_DENY_KEY);
        region_delay[int'(region_of(34))] = 300;
        mark = lookups.size();
        post(OP_WRITE, 34, 24'h000000, 64);
        post(OP_WRITE, 34, 24'h000001, 64, 1'b1);
        post(OP_READ_REQUEST, 34, 24'h000002, 64, 1'b1);
        wait_quiet();
        expect_count(lookups.size() - mark, 1, "lookups of a denied pair");
        void'(responses_of(34, 0, found));
        expect_count(found.size(), 1, "responses of a denied pair");
        expect_qp_error(34, 0, SYN_NAK_ACCESS, "denial with requests queued");
        expect_count(commands.size(), 0, "mover commands");

        // Fill every slot again
        load_qp(35, QP_READY, 4, 24'h000000);
        mover_delay_min = 400;
        mover_delay_max = 400;
        for (int index = 0; index < 4; index++)
            post(OP_WRITE, 35, 24'(index), 64);
        for (int index = 4; index < 8; index++)
            post(OP_READ_REQUEST, 35, 24'(index), 64);
        repeat (300) @(posedge clk);
        expect_count(commands.size(), 8, "transfers in the mover at once after denials");
    endtask

    task automatic test_lookup_error();
        response_t found [$];

        load_qp(36, QP_READY, 1, 24'h000100);
        load_qp(37, QP_READY, 1, 24'h000100);
        region_outcome[int'(region_of(36))] = int'(DIR_ERROR);
        region_outcome[int'(region_of(37))] = int'(DIR_ERROR);
        post(OP_WRITE, 36, 24'h000100, 256);
        post(OP_READ_REQUEST, 37, 24'h000100, 256);
        wait_quiet();
        for (int qp = 36; qp <= 37; qp++) begin
            void'(responses_of(qp, 0, found));
            expect_count(found.size(), 1, "responses to a lookup that failed on a channel error");
            if (found.size() == 1)
                expect_response(found[0], OP_NAK, 24'h000100, SYN_NAK_OPERATE, 24'h0000FF, "operational NAK");
            expect_qp_error(qp, 0, SYN_NAK_OPERATE, "lookup error");
        end
    endtask

    task automatic test_channel_error();
        response_t found [$];

        load_qp(38, QP_READY, 1, 24'h000005);
        load_qp(39, QP_READY, 1, 24'h000005);
        post(OP_WRITE, 38, 24'h000004 + 24'd1, 16, 1'b1);
        wait_quiet();
        error_for[key_of(38, 24'h000006)] = 1'b1;
        error_for[key_of(39, 24'h000005)] = 1'b1;
        post(OP_WRITE, 38, 24'h000006, 512, 1'b1);
        post(OP_READ_REQUEST, 39, 24'h000005, 512, 1'b1);
        wait_quiet();
        void'(responses_of(38, 0, found));
        expect_count(found.size(), 2, "responses to a good write and a failed write");
        if (found.size() == 2)
            expect_response(found[1], OP_NAK, 24'h000006, SYN_NAK_OPERATE, 24'h000005, "write channel error");
        void'(responses_of(39, 0, found));
        expect_count(found.size(), 1, "responses to a failed read");
        if (found.size() == 1)
            expect_response(found[0], OP_NAK, 24'h000005, SYN_NAK_OPERATE, 24'h000004, "read channel error");
        expect_qp_error(38, 0, SYN_NAK_OPERATE, "write channel error");
        expect_qp_error(39, 0, SYN_NAK_OPERATE, "read channel error");
        expect_balance("after channel errors");

        // Fill every read slot again
        load_qp(40, QP_READY, 4, 24'h000000);
        builder_hold = 1'b1;
        for (int index = 0; index < 4; index++)
            post(OP_READ_REQUEST, 40, 24'(index), 64);
        repeat (300) @(posedge clk);
        expect_count(commands_of(40, 0), 4, "reads issued after a failed read");
        builder_hold = 1'b0;
    endtask

    task automatic test_crc_error();
        response_t found [$];
        rx_verdict_t bad [4];
        int lookup_mark;

        bad[0] = '0; bad[0].crc_error = 1'b1;
        bad[1] = '0; bad[1].fcs_error = 1'b1;
        bad[2] = '0; bad[2].length_error = 1'b1;
        bad[3] = '0; bad[3].overrun = 1'b1;
        load_qp(41, QP_READY, 2, 24'h000010);
        lookup_mark = lookups.size();
        for (int index = 0; index < 8; index++)
            post(OP_WRITE, 41, 24'h000010, $urandom_range(1024, 1), 1'b1, 0, bad[index % 4]);
        post(OP_READ_REQUEST, 41, 24'h000010, 64, 1'b1, 0, bad[0]);
        post(OP_WRITE_NOTIFY, 41, 24'h000010, 64, 1'b1, 64, bad[0]);
        wait_quiet();
        expect_count(lookups.size() - lookup_mark, 0, "lookups for frames with a bad CRC");
        expect_count(responses.size(), 0, "responses to frames with a bad CRC");
        expect_count(completions.size(), 0, "completions for frames with a bad CRC");
        expect_count(events.size(), 0, "events");

        // Fill every slot at the same PSN
        mover_delay_min = 500;
        mover_delay_max = 500;
        for (int index = 0; index < 4; index++)
            post(OP_WRITE, 41, psn_add(24'h000010, index), 64);
        post(OP_READ_REQUEST, 41, 24'h000014, 64);
        post(OP_READ_REQUEST, 41, 24'h000015, 64, 1'b1);
        repeat (300) @(posedge clk);
        expect_count(commands.size(), 6, "transfers in the mover at once after bad frames");
        wait_quiet();
        void'(responses_of(41, 0, found));
        if (found.size() == 0)
            fail("no response after the bad frames");
        else
            expect_response(found[found.size() - 1], OP_READ_RESPONSE, 24'h000015, SYN_ACK, 24'h000015,
                            "last response");
    endtask

    task automatic test_read_extension();
        response_t found [$];

        load_qp(42, QP_READY, 1, 24'h000028);
        post(OP_WRITE, 42, 24'h000028, 500, 1'b0, 700);
        wait_quiet();
        expect_count(commands.size(), 2, "mover commands for a write with a read extension");
        if (commands.size() == 2)
            if (!commands[0].command.write || commands[1].command.write
                    || commands[1].command.psn != 24'h000029 || commands[1].command.length != 11'd700)
                fail("write and extension read not issued in order");
        void'(responses_of(42, 0, found));
        expect_count(found.size(), 1, "responses to a write with a read extension");
        if (found.size() == 1)
            expect_response(found[0], OP_READ_RESPONSE, 24'h000029, SYN_ACK, 24'h000029, "extension response");
        post(OP_WRITE, 42, 24'h00002A, 16, 1'b1);
        wait_quiet();
        void'(responses_of(42, 0, found));
        if (found.size() == 2)
            expect_response(found[1], OP_ACK, 24'h00002A, SYN_ACK, 24'h00002A, "ACK after the extension");
        else
            fail("the PSN after an extension read was not executed in order");

        // Fail only the extension read
        load_qp(43, QP_READY, 0, 24'h000032);
        load_qp(44, QP_READY, 1, 24'h000032);
        post(OP_WRITE, 43, 24'h000032, 64, 1'b0, 64);
        post(OP_WRITE, 44, 24'h000032, 64, 1'b0, 64, GOOD, 1'b1);
        wait_quiet();
        for (int qp = 43; qp <= 44; qp++) begin
            expect_count(commands_of(qp, 0), 1, "mover commands for the write");
            void'(responses_of(qp, 0, found));
            if (found.size() == 0 || found[found.size() - 1].opcode != OP_NAK)
                fail($sformatf("QP %0d: no NAK for a failing extension read", qp));
            else
                expect_response(found[found.size() - 1], OP_NAK, 24'h000033, SYN_NAK_INVALID, 24'h000032,
                                "NAK of the extension read");
            expect_qp_error(qp, 0, SYN_NAK_INVALID, "failing extension read");
        end
    endtask

    // WRITE_NOTIFY without a completion entry
    task automatic test_notify_no_space();
        response_t found [$];
        int lookup_mark;

        load_qp(45, QP_READY, 0, 24'h000200);
        notify_space = 1'b0;
        lookup_mark = lookups.size();
        post(OP_WRITE_NOTIFY, 45, 24'h000200, 64, 1'b1);
        wait_quiet();
        expect_count(lookups.size() - lookup_mark, 0, "lookups for a dropped WRITE_NOTIFY");
        expect_count(responses_of(45, 0, found), 0, "responses to a dropped WRITE_NOTIFY");
        expect_count(completions.size(), 0, "completions for a dropped WRITE_NOTIFY");

        // Send the next PSN
        post(OP_WRITE, 45, 24'h000201, 64, 1'b1);
        wait_quiet();
        void'(responses_of(45, 0, found));
        expect_count(found.size(), 1, "responses to the PSN after a dropped WRITE_NOTIFY");
        if (found.size() == 1)
            expect_response(found[0], OP_NAK, 24'h000200, SYN_NAK_SEQUENCE, 24'h0001FF, "NAK after the drop");

        // Retransmit with room
        notify_space = 1'b1;
        resend(45, 24'h000200);
        post(OP_WRITE_NOTIFY, 45, 24'h000201, 64, 1'b1);
        wait_quiet();
        expect_count(completions.size(), 2, "completions after the retransmission");
        void'(responses_of(45, 0, found));
        if (found.size() == 0)
            fail("no ACK after the retransmission");
        else
            expect_response(found[found.size() - 1], OP_ACK, 24'h000201, SYN_ACK, 24'h000201, "ACK after recovery");
        notify_space = 1'b0;
        post(OP_WRITE, 45, 24'h000202, 64, 1'b1);
        wait_quiet();
        void'(responses_of(45, 0, found));
        if (found.size() == 0 || found[found.size() - 1].psn != 24'h000202)
            fail("a WRITE was dropped for want of a completion entry");
        notify_space = 1'b1;
    endtask

    // Port-loss traffic
    int loss_qps [8] = '{50, 51, 52, 53, 54, 55, 56, 57};

    task automatic start_loss_traffic();
        foreach (loss_qps[index])
            load_qp(loss_qps[index], QP_READY, 1, 24'h000000);
        load_qp(58, QP_RESET, 0, 24'h000000);
        load_qp(59, QP_ERROR, 0, 24'h000000);
        mover_delay_min = 200;
        mover_delay_max = 900;
        for (int round = 0; round < 2; round++)
            foreach (loss_qps[index]) begin
                int qp;
                qp = loss_qps[index];
                if (qp == 53)
                    continue;
                if (index < 3 && round == 1)
                    post(OP_READ_REQUEST, qp, 24'(round), 256, 1'b1);
                else
                    post(OP_WRITE, qp, 24'(round), 256, 1'b1);
            end

        // Queue a slow denial and a NAK
        region_delay[int'(region_of(53))] = 700;
        region_outcome[int'(region_of(53))] = int'(DIR_DENY_KEY);
        post(OP_READ_REQUEST, 53, 24'h000000, 64, 1'b1);
        post(OP_WRITE, 57, 24'h000010, 16);
    endtask

    task automatic wait_for_slow_lookup();
        longint limit;
        limit = cycle + 5000;
        while (!(directory_busy && directory_request.op == DIR_LOOKUP && directory_request.region == region_of(53))
                && cycle < limit)
            @(posedge clk);
        if (cycle >= limit)
            fail("setup: the slow lookup was never sent");
        repeat (50) @(posedge clk);
    endtask

    task automatic check_port_loss(input longint down_cycle, input int event_mark, input int response_mark,
                                   input longint open_cycle);
        int down_events;
        int up_events;
        foreach (loss_qps[index])
            expect_qp_error(loss_qps[index], event_mark, SYN_NAK_OPERATE, "port loss");
        expect_count(events_of(58, event_mark) + events_of(59, event_mark), 0, "events of pairs not READY");
        down_events = 0;
        up_events = 0;
        for (int index = event_mark; index < events.size(); index++) begin
            if (events[index].entry.word0[7:0] == EVENT_PORT_DOWN)
                down_events++;
            if (events[index].entry.word0[7:0] == EVENT_PORT_UP) begin
                up_events++;
                if (index != events.size() - 1)
                    fail("port-up event is not the last of the sequence");
                if (events[index].entry.word1 != 32'(PORT))
                    fail("port-up event names another port");
            end
        end
        expect_count(down_events, 1, "port-down events");
        for (int index = event_mark; index < events.size(); index++)
            if (events[index].entry.word0[7:0] == EVENT_PORT_DOWN
                    && events[index].entry != {32'(PORT), 16'd0, port_down_code, EVENT_PORT_DOWN})
                fail($sformatf("port-down event 0x%08x 0x%08x, expected cause 0x%02x", events[index].entry.word0,
                               events[index].entry.word1, port_down_code));
        expect_count(up_events, 1, "port-up events");
        for (int index = response_mark; index < responses.size(); index++)
            if (longint'(responses[index].cycle) > down_cycle + 2 && longint'(responses[index].cycle) < open_cycle)
                fail($sformatf("response opcode 0x%02x PSN 0x%06x for QP %0d queued during the port loss",
                               responses[index].opcode, responses[index].psn, responses[index].qp));
        for (int index = 0; index < commands.size(); index++)
            if (longint'(commands[index].cycle) > down_cycle + 2 && longint'(commands[index].cycle) < open_cycle
                    && int'(commands[index].command.qp) >= 60)
                fail("a request offered during the loss was executed");
    endtask

    // Reopening watch
    longint open_rise_cycle = 0;
    int     counts_at_open = -1;
    bit     jobs_at_open = 1'b0;
    always @(posedge clk) begin
        if (!rst && port_open && open_rise_cycle < 0) begin
            open_rise_cycle = cycle;
            counts_at_open = count_total();
            jobs_at_open = jobs.size() > 0;
        end
    end

    task automatic offer_during_loss(input int count);
        for (int index = 0; index < count; index++) begin
            load_qp(60 + index, QP_READY, 1, 24'h000000);
            post(OP_WRITE, 60 + index, 24'h000000, 64, 1'b1);
        end
    endtask

    task automatic test_port_loss(input int down_cycles);
        int event_mark;
        int response_mark;
        longint down_cycle;

        event_ready_percent = 100;
        start_loss_traffic();
        wait_for_slow_lookup();
        event_mark = events.size();
        response_mark = responses.size();
        if (jobs.size() == 0)
            fail("setup: no transfer in the mover when the port goes down");

        // Lose the port
        @(posedge clk);
        #1;
        port_down = 1'b1;
        model_port_open = 1'b0;
        down_cycle = cycle;
        repeat (4) @(posedge clk);
        if (port_open)
            fail("port still open after the loss");
        open_rise_cycle = -1;
        if (!rx_reset_request)
            fail("no receive reset requested during the loss");

        // Offer frames while closed
        if (down_cycles > 100)
            offer_during_loss(2);
        repeat (down_cycles) @(posedge clk);
        #1;
        port_down = 1'b0;
        if (down_cycles <= 100)
            offer_during_loss(2);
        wait_quiet(600);
        if (open_rise_cycle < 0)
            fail("port never reopened");
        else if (counts_at_open != 0 || jobs_at_open)
            fail($sformatf("port reopened with %0d use counts held and transfers %0s in the mover", counts_at_open,
                           jobs_at_open ? "still" : "no longer"));
        check_port_loss(down_cycle, event_mark, response_mark, open_rise_cycle);

        // Reopen inside 100 us of the loss at the pins, less the 271 cycles of detection
        if (down_cycles <= 100 && open_rise_cycle - down_cycle > 9375 - 271)
            fail($sformatf("port reopened %0d cycles after the loss", open_rise_cycle - down_cycle));
        expect_balance("after the port loss");

        // Reload and send
        model_port_open = 1'b1;
        foreach (loss_qps[index])
            load_qp(loss_qps[index], QP_READY, 1, 24'h000100);
        response_mark = responses.size();
        post(OP_WRITE, 50, 24'h000100, 64, 1'b1);
        post(OP_READ_REQUEST, 51, 24'h000100, 64, 1'b1);
        wait_quiet();
        for (int index = response_mark; index < responses.size(); index++)
            if (responses[index].syndrome != SYN_ACK)
                fail("request after the port came back failed");
        expect_count(responses.size() - response_mark, 2, "responses after the port came back");
    endtask

    // Port-down event
    task automatic test_port_events();
        int first_qp_event;
        int down_index;
        event_ready_percent = 100;
        load_qp(70, QP_READY, 0, 24'h000000);
        load_qp(71, QP_READY, 0, 24'h000000);
        @(posedge clk);
        #1;
        port_down = 1'b1;
        port_down_code = 8'h02;
        repeat (2000) @(posedge clk);
        #1;
        port_down = 1'b0;
        wait_quiet();
        first_qp_event = -1;
        down_index = -1;
        foreach (events[index]) begin
            if (events[index].entry.word0[7:0] == EVENT_QP_ERROR && first_qp_event < 0)
                first_qp_event = index;
            if (events[index].entry.word0[7:0] == EVENT_PORT_DOWN)
                down_index = index;
        end
        expect_count(events_of(70, 0) + events_of(71, 0), 2, "error events of two READY pairs");
        if (down_index < 0) begin
            fail("no port-down event");
        end else begin
            if (events[down_index].entry != {32'(PORT), 16'd0, 8'h02, EVENT_PORT_DOWN})
                fail($sformatf("port-down event 0x%08x 0x%08x, expected cause 0x02 (link down) for port %0d",
                               events[down_index].entry.word0, events[down_index].entry.word1, PORT));
            if (first_qp_event >= 0 && first_qp_event < down_index)
                fail("port-down event posted after the pairs' error events");
        end
    endtask

    // NAKs waiting in the retire queue when the port is lost
    task automatic test_port_loss_naks();
        response_t found [$];
        int mark;
        int discards;

        event_ready_percent = 100;
        load_qp(120, QP_READY, 1, 24'h000000);
        load_qp(121, QP_READY, 1, 24'h000000);
        load_qp(122, QP_READY, 1, 24'h000000);

        // Hold the retire head with a slow write, and queue a sequence NAK and an invalid NAK behind it
        mover_delay_for[key_of(120, 24'h000000)] = 900;
        post(OP_WRITE, 120, 24'h000000, 64, 1'b1);
        post(OP_WRITE, 121, 24'h000005, 64);
        post(OP_WRITE, 122, 24'h000000, 64, 1'b0, 0, GOOD, 1'b0, 1'b1);
        repeat (100) @(posedge clk);
        if (commands_of(120, 0) != 1 || jobs.size() != 1)
            fail("setup: the slow write is not in the mover");
        if (responses.size() != 0)
            fail("setup: a response left before the port loss");
        mark = responses.size();
        discards = int'(count_discards);

        // Lose the port while they wait
        @(posedge clk);
        #1;
        port_down = 1'b1;
        model_port_open = 1'b0;
        repeat (300) @(posedge clk);
        #1;
        port_down = 1'b0;
        wait_quiet(600);
        model_port_open = 1'b1;
        for (int qp = 120; qp <= 122; qp++) begin
            void'(responses_of(qp, mark, found));
            foreach (found[index])
                fail($sformatf("QP %0d: response opcode 0x%02x PSN 0x%06x syndrome 0x%02x sent after the port loss",
                               qp, found[index].opcode, found[index].psn, found[index].syndrome));
        end
        expect_count(seen_count("discards", count_discards) - discards, 3,
                     "TX_DISCARDS for a write and two NAKs queued at the loss");
    endtask

    // Coalesced acknowledgment still pending when the port is lost
    task automatic test_port_loss_pending_ack();
        response_t found [$];
        int done_mark;
        int response_mark;
        int discards;
        int event_mark;
        longint down_cycle;

        // Speed up the models so that three writes complete well inside the ACK timer
        payload_gap_percent = 0;
        dir_ready_percent = 100;
        release_ready_percent = 100;
        mover_credit_percent = 100;
        lookup_delay_min = 1;
        lookup_delay_max = 2;
        mover_delay_min = 4;
        mover_delay_max = 4;
        event_ready_percent = 100;
        load_qp(130, QP_READY, 1, 24'h000040);
        done_mark = dones.size();
        for (int index = 0; index < 3; index++)
            post(OP_WRITE, 130, psn_add(24'h000040, index), 8);
        while (dones.size() < done_mark + 3)
            @(posedge clk);
        repeat (20) @(posedge clk);
        if (longint'(cycle) - longint'(dones[done_mark].cycle) > ACK_CYCLES - 40)
            fail("setup: the writes did not complete well inside the ACK timer");
        if (responses_of(130, 0, found) != 0)
            fail("setup: the writes were acknowledged before the port loss");
        discards = int'(count_discards);
        event_mark = events.size();

        // Lose the port while the acknowledgment is pending
        @(posedge clk);
        #1;
        port_down = 1'b1;
        model_port_open = 1'b0;
        down_cycle = cycle;
        repeat (600) @(posedge clk);
        #1;
        port_down = 1'b0;
        wait_quiet(600);
        model_port_open = 1'b1;
        void'(responses_of(130, 0, found));
        foreach (found[index])
            fail($sformatf("QP 130: response opcode 0x%02x PSN 0x%06x sent %0d cycles after the port loss",
                           found[index].opcode, found[index].psn, longint'(found[index].cycle) - down_cycle));
        expect_qp_error(130, event_mark, SYN_NAK_OPERATE, "pending acknowledgment at a port loss");
        expect_count(seen_count("discards", count_discards) - discards, 3,
                     "TX_DISCARDS for three writes whose acknowledgment was pending at the loss");

        // Reload and check that nothing pending survived the loss
        response_mark = responses.size();
        load_qp(130, QP_READY, 1, 24'h000100);
        post(OP_WRITE, 130, 24'h000100, 8, 1'b1);
        wait_quiet();
        expect_count(responses_of(130, response_mark, found), 1, "responses after the pair was reloaded");
        if (found.size() == 1)
            expect_response(found[0], OP_ACK, 24'h000100, SYN_ACK, 24'h000100, "ACK after the reload");
    endtask

    // NAK and denial reaching the issue head during the failure sweep
    task automatic test_port_loss_nak_sweep();
        response_t found [$];
        int discards;
        int event_mark;
        longint down_cycle;
        longint marker_cycle;
        longint denial_cycle;

        event_ready_percent = 100;
        lookup_delay_max = 4;
        for (int qp = 248; qp <= 251; qp++)
            load_qp(qp, QP_READY, 1, 24'h000000);
        load_qp(200, QP_READY, 1, 24'h000000);

        // Hold the issue head with a slow lookup that is denied, and queue a request that would be denied too
        // and an invalid request behind it. Only a lookup sent before the loss can be answered during it.
        region_delay[int'(region_of(200))] = 400;
        region_outcome[int'(region_of(200))] = int'(DIR_DENY_KEY);
        region_outcome[int'(region_of(251))] = int'(DIR_DENY_KEY);
        post(OP_WRITE, 200, 24'h000000, 64, 1'b1);
        post(OP_WRITE, 251, 24'h000000, 64, 1'b1);
        post(OP_WRITE, 250, 24'h000000, 64, 1'b0, 0, GOOD, 1'b0, 1'b1);
        while (!(directory_busy && directory_request.op == DIR_LOOKUP && directory_request.region == region_of(200)))
            @(posedge clk);
        if (responses.size() != 0 || lookups_of(251, 0) != 0)
            fail("setup: a queued request moved before the slow lookup");
        discards = int'(count_discards);
        event_mark = events.size();

        // Lose the port so that the slow lookup returns early in the sweep
        while (cycle < directory_due - 100)
            @(posedge clk);
        #1;
        port_down = 1'b1;
        model_port_open = 1'b0;
        down_cycle = cycle;
        repeat (600) @(posedge clk);
        #1;
        port_down = 1'b0;
        wait_quiet(600);
        model_port_open = 1'b1;

        // Check that the denial came back before the sweep reached its pair
        marker_cycle = -1;
        for (int index = event_mark; index < events.size(); index++)
            if (events[index].entry.word0[7:0] == EVENT_QP_ERROR && events[index].entry.word1 == 32'(256 * PORT + 200))
                marker_cycle = longint'(events[index].cycle);
        denial_cycle = -1;
        foreach (lookups[index])
            if (lookups[index].request.region == region_of(200))
                denial_cycle = longint'(lookups[index].cycle);
        expect_count(lookups_of(251, 0), 0, "lookups sent after the port loss");
        if (marker_cycle < 0 || denial_cycle < down_cycle || denial_cycle > marker_cycle)
            fail($sformatf("setup: denial at cycle %0d, sweep past QP 200 at %0d, loss at %0d", denial_cycle,
                           marker_cycle, down_cycle));

        // Every pair is failed by the sweep with the port-loss code
        for (int qp = 248; qp <= 251; qp++)
            expect_qp_error(qp, event_mark, SYN_NAK_OPERATE, "failure sweep");
        expect_qp_error(200, event_mark, SYN_NAK_OPERATE, "failure sweep");
        void'(responses_of(200, 0, found));
        for (int qp = 250; qp <= 251; qp++)
            foreach (responses[index])
                if (int'(responses[index].qp) == qp)
                    found.push_back(responses[index]);
        foreach (found[index])
            fail($sformatf("QP %0d: response opcode 0x%02x PSN 0x%06x syndrome 0x%02x sent after the port loss",
                           found[index].qp, found[index].opcode, found[index].psn, found[index].syndrome));
        expect_count(seen_count("discards", count_discards) - discards, 3,
                     "TX_DISCARDS for a write, a denial and a NAK at the loss");
    endtask

    // Requests at the issue head during the failure sweep, one of them hit by a lookup sent before the loss
    task automatic test_port_loss_issue_hit();
        response_t found [$];
        int discards;
        int event_mark;
        int command_mark;
        int lookup_mark;
        int response_mark;
        int taken;
        longint down_cycle;
        longint answer_cycle;
        longint sweep_cycle;

        event_ready_percent = 100;
        lookup_delay_max = 4;
        load_qp(200, QP_READY, 1, 24'h000000);
        load_qp(250, QP_READY, 1, 24'h000000);
        load_qp(252, QP_READY, 1, 24'h000000);

        // Hold the issue head with a slow lookup that hits, and queue a write and a read behind it
        region_delay[int'(region_of(200))] = 400;
        post(OP_WRITE, 200, 24'h000000, 64, 1'b1);
        post(OP_WRITE, 250, 24'h000000, 64, 1'b1);
        post(OP_READ_REQUEST, 252, 24'h000000, 64, 1'b1);
        while (!(directory_busy && directory_request.op == DIR_LOOKUP && directory_request.region == region_of(200)))
            @(posedge clk);
        if (responses.size() != 0 || commands.size() != 0)
            fail("setup: a queued request moved before the slow lookup");
        discards = int'(count_discards);
        event_mark = events.size();
        command_mark = commands.size();
        lookup_mark = lookups.size();
        taken = counts_taken;

        // Lose the port so that the hit returns early in the sweep
        while (cycle < directory_due - 100)
            @(posedge clk);
        #1;
        port_down = 1'b1;
        model_port_open = 1'b0;
        down_cycle = cycle;
        repeat (1500) @(posedge clk);
        #1;
        port_down = 1'b0;
        wait_quiet(600);
        model_port_open = 1'b1;

        // Check that the hit and the two requests behind it met pairs the sweep had not failed yet
        answer_cycle = -1;
        for (int index = lookup_mark; index < lookups.size(); index++)
            if (lookups[index].request.region == region_of(200))
                answer_cycle = longint'(lookups[index].cycle);
        sweep_cycle = -1;
        for (int index = event_mark; index < events.size(); index++)
            if (events[index].entry.word0[7:0] == EVENT_QP_ERROR && events[index].entry.word1 == 32'(256 * PORT + 200))
                sweep_cycle = longint'(events[index].cycle);
        if (answer_cycle < down_cycle || sweep_cycle < 0 || answer_cycle + 20 > sweep_cycle)
            fail($sformatf("setup: hit at cycle %0d, QP 200 failed at %0d, loss at %0d", answer_cycle, sweep_cycle,
                           down_cycle));

        // Nothing reaches the mover, no lookup leaves after the loss, and the hit's count comes back
        expect_count(commands.size() - command_mark, 0, "transfers issued after the port loss");
        expect_count(lookups_of(250, lookup_mark) + lookups_of(252, lookup_mark), 0,
                     "lookups sent after the port loss");
        expect_count(counts_taken - taken, 1, "counts taken by the hit");
        expect_count(unissued_releases, 1, "counts returned without a transfer");
        expect_balance("after the port loss");
        expect_qp_error(200, event_mark, SYN_NAK_OPERATE, "failure sweep");
        expect_qp_error(250, event_mark, SYN_NAK_OPERATE, "failure sweep");
        expect_qp_error(252, event_mark, SYN_NAK_OPERATE, "failure sweep");
        expect_count(responses.size(), 0, "responses after the port loss");
        expect_count(seen_count("discards", count_discards) - discards, 3,
                     "TX_DISCARDS for three requests at the issue stage");
        if (dut.write_slot_busy != '0 || dut.read_slot_busy != '0)
            fail($sformatf("slots still held after the loss: staging %b, read %b", dut.write_slot_busy,
                           dut.read_slot_busy));

        // Reload and send through every staging and read slot
        response_mark = responses.size();
        load_qp(250, QP_READY, 4, 24'h000100);
        for (int index = 0; index < 4; index++)
            post(OP_WRITE, 250, psn_add(24'h000100, index), 64, 1'b1);
        for (int index = 4; index < 8; index++)
            post(OP_READ_REQUEST, 250, psn_add(24'h000100, index), 64, 1'b1);
        wait_quiet();
        void'(responses_of(250, response_mark, found));
        foreach (found[index])
            if (found[index].opcode == OP_NAK)
                fail($sformatf("request PSN 0x%06x after the reload got NAK 0x%02x", found[index].psn,
                               found[index].syndrome));
        if (acked_floor[250] != 24'h000107)
            fail($sformatf("after the reload QP 250 is acknowledged to 0x%06x, expected 0x000107", acked_floor[250]));
    endtask

    // Response offered to the frame builder when the port is lost
    task automatic test_port_loss_offered(input bit read);
        response_t found [$];
        int discards;
        int event_mark;
        int response_mark;
        longint limit;

        event_ready_percent = 100;
        load_qp(150, QP_READY, 1, 24'h000000);
        builder_hold = 1'b1;
        if (read)
            post(OP_READ_REQUEST, 150, 24'h000000, 256, 1'b1);
        else
            post(OP_WRITE, 150, 24'h000000, 256, 1'b1);

        // Wait until the builder holds the response
        limit = cycle + 5000;
        while (!(tx_request_valid && !tx_request_ready) && cycle < limit)
            @(posedge clk);
        repeat (20) @(posedge clk);
        if (!tx_request_valid || responses.size() != 0)
            fail("setup: no response is held by the builder");
        else if (tx_request.opcode != (read ? OP_READ_RESPONSE : OP_ACK))
            fail($sformatf("setup: the builder holds opcode 0x%02x", tx_request.opcode));
        discards = int'(count_discards);
        event_mark = events.size();

        // Lose the port, and let the builder take requests again while it is down
        @(posedge clk);
        #1;
        port_down = 1'b1;
        model_port_open = 1'b0;
        repeat (50) @(posedge clk);
        builder_hold = 1'b0;
        repeat (1000) @(posedge clk);
        #1;
        port_down = 1'b0;
        wait_quiet(600);
        model_port_open = 1'b1;

        expect_count(responses_of(150, 0, found), 0, "responses of QP 150 after the loss");
        expect_count(withdrawn, 1, "responses withdrawn from the builder");
        if (withdrawn == 1 && withdrawn_last.opcode != (read ? OP_READ_RESPONSE : OP_ACK))
            fail($sformatf("withdrawn response has opcode 0x%02x", withdrawn_last.opcode));
        expect_count(seen_count("discards", count_discards) - discards, 1, "TX_DISCARDS for the withdrawn response");
        expect_qp_error(150, event_mark, SYN_NAK_OPERATE, "failure sweep");
        if (dut.write_slot_busy != '0 || dut.read_slot_busy != '0)
            fail($sformatf("slots still held after the loss: staging %b, read %b", dut.write_slot_busy,
                           dut.read_slot_busy));

        // Reload and read through all four read slots
        response_mark = responses.size();
        load_qp(150, QP_READY, 4, 24'h000100);
        for (int index = 0; index < 4; index++)
            post(OP_READ_REQUEST, 150, psn_add(24'h000100, index), 64, 1'b1);
        wait_quiet();
        void'(responses_of(150, response_mark, found));
        expect_count(found.size(), 4, "responses to four reads after the reload");
        foreach (found[index])
            if (found[index].opcode != OP_READ_RESPONSE)
                fail($sformatf("read PSN 0x%06x after the reload got opcode 0x%02x syndrome 0x%02x", found[index].psn,
                               found[index].opcode, found[index].syndrome));
    endtask

    // Use-count balance
    task automatic test_count_balance();
        load_qp(80, QP_READY, 1, 24'h000000);
        load_qp(81, QP_READY, 1, 24'h000000);
        load_qp(82, QP_READY, 1, 24'h000000);
        region_outcome[int'(region_of(81))] = int'(DIR_DENY_BOUNDS);
        error_for[key_of(82, 24'h000001)] = 1'b1;
        for (int index = 0; index < 6; index++)
            post(OP_WRITE, 80, 24'(index / 2), 128, 1'b0, 0, index % 2 == 0 ? GOOD : 5'b00100);
        post(OP_WRITE, 81, 24'h000000, 128);
        post(OP_WRITE, 82, 24'h000000, 128);
        post(OP_READ_REQUEST, 82, 24'h000001, 128);
        wait_quiet();
        expect_balance("after CRC errors, a denial and a channel error");
        expect_count(counts_taken, 5, "counts taken");

        // Lose the port with transfers out
        load_qp(83, QP_READY, 1, 24'h000000);
        mover_delay_min = 300;
        mover_delay_max = 300;
        for (int index = 0; index < 3; index++)
            post(OP_WRITE, 83, 24'(index), 128);
        post(OP_READ_REQUEST, 83, 24'h000003, 128);
        repeat (100) @(posedge clk);
        #1;
        port_down = 1'b1;
        model_port_open = 1'b0;
        repeat (50) @(posedge clk);
        #1;
        port_down = 1'b0;
        wait_quiet();
        expect_balance("after the port loss");
        if (counts_taken < 8)
            fail($sformatf("only %0d counts taken, the port loss found nothing in flight", counts_taken));
    endtask

    task automatic test_reset();
        response_t found [$];
        int mark;

        load_qp(90, QP_READY, 1, 24'h000000);
        load_qp(91, QP_READY, 1, 24'h000000);
        mover_delay_min = 100;
        mover_delay_max = 300;
        for (int index = 0; index < 4; index++) begin
            post(OP_WRITE, 90, 24'(index), 512, 1'b1);
            post(index == 2 ? OP_READ_REQUEST : OP_WRITE, 91, 24'(index), 512);
        end

        // Reset in mid-traffic
        @(posedge clk);
        #1;
        rst = 1'b1;
        repeat (2) @(posedge clk);
        use_count.delete();
        counts_taken = 0;
        counts_released = 0;
        answered_hit = 1'b0;
        foreach (model_state[qp])
            model_state[qp] = QP_RESET;
        read_order.delete();
        for (int qp = 0; qp < 256; qp++)
            open_reads[qp] = 0;
        open_reads_port = 0;
        repeat (14) begin
            @(posedge clk);
            if (header_ready || qp_write_ready || payload_ready || verdict_ready || dir_request_valid
                    || dir_release_valid || mover_command_valid || tx_request_valid || completion_valid
                    || event_valid || staging_write_valid)
                fail("an interface is active during reset");
        end

        // Offer a header and a load at once
        #1;
        rst = 1'b0;
        header_valid = 1'b1;
        header = '0;
        header.opcode = OP_WRITE;
        header.qp = 8'd90;
        header.length = 11'd8;
        qp_write_valid = 1'b1;
        qp_write_index = 8'd92;
        mark = 0;
        while (!qp_write_ready) begin
            @(posedge clk);
            if (header_ready && !ready)
                fail("header accepted before the sweep ended");
            mark++;
        end
        if (mark < 256)
            fail($sformatf("load accepted %0d cycles after the reset, before a 256-context sweep", mark));
        @(posedge clk);
        #1;
        qp_write_valid = 1'b0;
        header_valid = 1'b0;
        wait_quiet();

        // Send to a swept pair, then reload
        mark = responses.size();
        acked_floor[90] = 24'h000000;
        model_state[90] = QP_RESET;
        post(OP_WRITE, 90, 24'h000004, 64, 1'b1);
        wait_quiet();
        expect_count(responses_of(90, mark, found), 0, "responses from a pair after the reset");
        load_qp(90, QP_READY, 1, 24'h000020);
        post(OP_WRITE, 90, 24'h000020, 64, 1'b1);
        post(OP_READ_REQUEST, 90, 24'h000021, 64, 1'b1);
        wait_quiet();
        void'(responses_of(90, mark, found));
        expect_count(found.size(), 1, "responses after reload");
        if (found.size() == 1)
            expect_response(found[0], OP_READ_RESPONSE, 24'h000021, SYN_ACK, 24'h000021, "read after reset");
    endtask

    // Statistics restart with the engine
    int statistics_response_mark = 0;
    int statistics_event_mark = 0;

    always @(posedge clk) begin
        if (rst) begin
            statistics_response_mark = responses.size();
            statistics_event_mark = events.size();
            model_duplicates = 0;
            model_notify_drops = 0;
            model_state_drops = 0;
        end
    end

    // Compare the counts with the reference classification and with the frames and events seen
    task automatic check_statistics();
        int read_responses;
        int acks;
        int naks;
        int losses;
        read_responses = 0;
        acks = 0;
        naks = 0;
        for (int index = statistics_response_mark; index < responses.size(); index++) begin
            read_responses += (responses[index].opcode == OP_READ_RESPONSE) ? 1 : 0;
            acks += (responses[index].opcode == OP_ACK) ? 1 : 0;
            naks += (responses[index].opcode == OP_NAK) ? 1 : 0;
        end
        losses = 0;
        for (int index = statistics_event_mark; index < events.size(); index++)
            losses += (events[index].entry.word0[7:0] == EVENT_PORT_DOWN) ? 1 : 0;
        $display("transport: statistics %0d state drops, %0d duplicates, %0d WRITE_NOTIFY drops, %0d read responses, %0d ACKs, %0d NAKs, %0d discards, %0d port losses",
                 count_dropped, count_duplicates, count_notify_drops, count_read_responses, count_acks, count_naks, count_discards,
                 count_port_losses);
        expect_count(seen_count("state_drops", count_dropped), model_state_drops, "RX_STATE_DROPS");
        expect_count(seen_count("duplicates", count_duplicates), model_duplicates, "RX_DUPLICATES");
        expect_count(seen_count("notify_drops", count_notify_drops), model_notify_drops, "RX_NOTIFY_DROPS");
        expect_count(seen_count("read_responses", count_read_responses), read_responses, "TX_READ_RESPONSES");
        expect_count(seen_count("acks", count_acks), acks, "TX_ACKS");
        expect_count(int'(count_naks), naks, "TX_NAKS");
        expect_count(seen_count("port_losses", count_port_losses), losses, "PORT_LOSSES against port-down events");
        if (losses == 0)
            expect_count(seen_count("discards", count_discards), 0, "TX_DISCARDS without a port loss");
    endtask

    // Duplicates and WRITE_NOTIFY drops
    task automatic test_statistics_receive();
        load_qp(100, QP_READY, 2, 24'h000010);
        post(OP_WRITE, 100, 24'h000010, 64);
        post(OP_WRITE_NOTIFY, 100, 24'h000011, 64, 1'b1);
        post(OP_READ_REQUEST, 100, 24'h000012, 64);
        wait_quiet();
        expect_count(seen_count("duplicates", count_duplicates), 0, "RX_DUPLICATES before any repeat");

        // Repeat a write and a read
        resend(100, 24'h000010);
        resend(100, 24'h000012);
        wait_quiet();

        // Refuse WRITE_NOTIFY twice, then repeat an old one and send one with a bad CRC
        notify_space = 1'b0;
        post(OP_WRITE_NOTIFY, 100, 24'h000013, 64, 1'b1);
        resend(100, 24'h000013);
        resend(100, 24'h000011);
        post(OP_WRITE_NOTIFY, 100, 24'h000013, 64, 1'b1, 0, 5'b00100);
        post(OP_WRITE, 100, 24'h000010, 64, 1'b0, 0, 5'b00100);
        wait_quiet();
        notify_space = 1'b1;
        expect_count(seen_count("notify_drops", count_notify_drops), 2, "RX_NOTIFY_DROPS after two refusals");

        // Repeat to a pair in ERROR, then a faulty duplicate read
        load_qp(101, QP_ERROR, 1, 24'h000020);
        post(OP_WRITE, 101, 24'h00001F, 64);
        post(OP_READ_REQUEST, 100, 24'h000012, 64, 1'b0, 0, GOOD, 1'b0, 1'b1);
        wait_quiet();
        expect_count(seen_count("duplicates", count_duplicates), 4, "RX_DUPLICATES after four repeats");
        expect_count(seen_count("notify_drops", count_notify_drops), 2, "RX_NOTIFY_DROPS at the end");
    endtask

    // READ_RESPONSE and ACK frames
    task automatic test_statistics_transmit();
        load_qp(102, QP_READY, 4, 24'h000000);
        for (int index = 0; index < 3; index++)
            post(OP_READ_REQUEST, 102, 24'(index), 128);
        wait_quiet();
        for (int index = 3; index < 7; index++) begin
            post(OP_WRITE, 102, 24'(index), 64, 1'b1);
            wait_quiet();
        end

        // One write acknowledged by the timer, one repeated, one sequence NAK
        post(OP_WRITE, 102, 24'h000007, 64);
        wait_quiet(500);
        resend(102, 24'h000005);
        wait_quiet();
        post(OP_WRITE, 102, 24'h00000A, 64);
        wait_quiet();
        expect_count(seen_count("read_responses", count_read_responses), 3, "TX_READ_RESPONSES");
        expect_count(seen_count("acks", count_acks), 6, "TX_ACKS");
        expect_count(int'(count_naks), 1, "TX_NAKS");
    endtask

    // Responses discarded by a port loss, and the losses themselves
    task automatic test_statistics_port_loss();
        response_t found [$];
        int mark;

        event_ready_percent = 100;

        // Drop requests behind a denial with the port open
        load_qp(103, QP_READY, 1, 24'h000000);
        region_outcome[int'(region_of(103))] = int'(DIR_DENY_KEY);
        region_delay[int'(region_of(103))] = 300;
        post(OP_WRITE, 103, 24'h000000, 64);
        post(OP_WRITE, 103, 24'h000001, 64, 1'b1);
        post(OP_READ_REQUEST, 103, 24'h000002, 64, 1'b1);
        wait_quiet();
        expect_count(seen_count("discards", count_discards), 0, "TX_DISCARDS with the port open");
        expect_count(seen_count("port_losses", count_port_losses), 0, "PORT_LOSSES before a loss");

        // Queue five requests behind a slow lookup
        load_qp(104, QP_READY, 1, 24'h000000);
        load_qp(105, QP_READY, 1, 24'h000000);
        post(OP_WRITE, 105, 24'h000000, 64, 1'b1);
        wait_quiet();
        mark = responses.size();
        region_delay[int'(region_of(104))] = 700;
        post(OP_WRITE, 104, 24'h000000, 64, 1'b1);
        post(OP_WRITE, 104, 24'h000001, 64);
        post(OP_READ_REQUEST, 104, 24'h000002, 64, 1'b1);
        resend(105, 24'h000000);
        post(OP_WRITE, 105, 24'h000005, 64);
        if (responses_of(104, 0, found) + responses_of(105, mark, found) != 0)
            fail("setup: a queued request was answered before the loss");

        // Lose the port while they wait
        @(posedge clk);
        #1;
        port_down = 1'b1;
        model_port_open = 1'b0;
        repeat (300) @(posedge clk);
        #1;
        port_down = 1'b0;
        wait_quiet(600);
        model_port_open = 1'b1;
        expect_count(responses_of(104, 0, found) + responses_of(105, mark, found), 0,
                     "responses to requests queued at the loss");
        expect_count(seen_count("discards", count_discards), 5, "TX_DISCARDS after a loss with five queued");
        expect_count(seen_count("port_losses", count_port_losses), 1, "PORT_LOSSES after one loss");

        // Lose it again with nothing queued
        @(posedge clk);
        #1;
        port_down = 1'b1;
        model_port_open = 1'b0;
        repeat (20) @(posedge clk);
        #1;
        port_down = 1'b0;
        wait_quiet(600);
        model_port_open = 1'b1;
        expect_count(seen_count("discards", count_discards), 5, "TX_DISCARDS after an idle loss");
        expect_count(seen_count("port_losses", count_port_losses), 2, "PORT_LOSSES after two losses");

        // Reset the engine, which clears every count
        @(posedge clk);
        #1;
        rst = 1'b1;
        repeat (4) @(posedge clk);
        if ({count_dropped, count_duplicates, count_notify_drops, count_read_responses, count_acks, count_discards,
                count_port_losses} != '0)
            fail("a statistics count survived the reset");
        #1;
        rst = 1'b0;
        foreach (model_state[qp])
            model_state[qp] = QP_RESET;
        while (!ready)
            @(posedge clk);
    endtask

    // Requests dropped by their state, and drops that belong to other counters
    task automatic test_statistics_state_drops();
        rx_verdict_t bad;
        int dropped;

        load_qp(110, QP_READY, 1, 24'h000010);
        load_qp(111, QP_RESET, 1, 24'h000000);
        load_qp(112, QP_ERROR, 1, 24'h000000);
        load_qp(113, QP_READY, 1, 24'h000000);

        // Drop in RESET, in ERROR and ahead after a sequence NAK
        post(OP_WRITE, 111, 24'h000000, 64);
        post(OP_READ_REQUEST, 112, 24'h000000, 64);
        post(OP_WRITE, 110, 24'h000012, 64);
        post(OP_WRITE, 110, 24'h000013, 64);
        post(OP_READ_REQUEST, 110, 24'h000014, 64);
        post(OP_WRITE, 110, 24'h000010, 64, 1'b1);
        wait_quiet();
        expect_count(seen_count("state_drops", count_dropped), 4, "RX_STATE_DROPS after four state drops");

        // Fail a CRC, refuse a WRITE_NOTIFY and NAK a malformed request
        bad = '0;
        bad.crc_error = 1'b1;
        post(OP_WRITE, 110, 24'h000011, 64, 1'b0, 0, bad);
        post(OP_WRITE, 111, 24'h000000, 64, 1'b0, 0, bad);
        notify_space = 1'b0;
        post(OP_WRITE_NOTIFY, 110, 24'h000011, 64, 1'b1);
        wait_quiet();
        notify_space = 1'b1;
        post(OP_WRITE, 113, 24'h000000, 64, 1'b0, 0, GOOD, 1'b0, 1'b1);
        post(OP_WRITE, 110, 24'h000016, 64);
        wait_quiet();
        expect_count(seen_count("state_drops", count_dropped), 4, "RX_STATE_DROPS after CRC, notify and NAK drops");

        // Drop at the failed pair
        post(OP_WRITE, 113, 24'h000001, 64);
        wait_quiet();
        expect_count(seen_count("state_drops", count_dropped), 5, "RX_STATE_DROPS after a drop in ERROR");

        // Cut a frame by a port loss
        dropped = int'(count_dropped);
        event_ready_percent = 100;
        fork
            post(OP_WRITE, 110, 24'h000011, 1024, 1'b1);
        join_none
        while (!(staging_write_valid && staging_write_word == 7'd8))
            @(posedge clk);
        #1;
        port_down = 1'b1;
        model_port_open = 1'b0;
        wait (driver_served == driver_asked);
        repeat (300) @(posedge clk);
        #1;
        port_down = 1'b0;
        wait_quiet(600);
        model_port_open = 1'b1;
        expect_count(int'(count_dropped) - dropped, 0, "RX_STATE_DROPS for a frame cut by a port loss");
    endtask

    // Atomics of the field image
    function automatic int atomic_acks_of(input int qp, input int from, output response_t found [$]);
        response_t all [$];
        void'(responses_of(qp, from, all));
        found.delete();
        foreach (all[index])
            if (all[index].opcode != OP_ACK)
                found.push_back(all[index]);
        return found.size();
    endfunction

    function automatic int lookup_rights_of(input int qp, input int from, input logic [2:0] rights);
        int total;
        total = 0;
        for (int index = from; index < lookups.size(); index++)
            if (lookups[index].request.region == region_of(qp) && lookups[index].request.rights == rights)
                total++;
        return total;
    endfunction

    task automatic test_atomic_in_order();
        response_t found [$];
        int mark;

        // Send one of each
        load_qp(60, QP_READY, 4, 24'h000100);
        post(OP_CMP_SWAP, 60, 24'h000100, 8, 1'b1);
        post(OP_FETCH_ADD, 60, 24'h000101, 8, 1'b1);
        wait_quiet();
        expect_count(commands_of(60, 0), 2, "atomic commands");
        expect_count(lookup_rights_of(60, 0, 3'b100), 2, "lookups with the atomic right");
        expect_count(atomic_acks_of(60, 0, found), 2, "ATOMIC_ACK frames");
        if (found.size() == 2) begin
            expect_response(found[0], OP_ATOMIC_ACK, 24'h000100, SYN_ACK, 24'h000100, "CMP_SWAP answer");
            expect_response(found[1], OP_ATOMIC_ACK, 24'h000101, SYN_ACK, 24'h000101, "FETCH_ADD answer");
        end

        // Follow a write with an atomic and reads that take the whole credit
        mark = responses.size();
        builder_delay_min = 200;
        builder_delay_max = 300;
        post(OP_WRITE, 60, 24'h000102, 64);
        post(OP_FETCH_ADD, 60, 24'h000103, 8);
        for (int index = 4; index < 7; index++)
            post(OP_READ_REQUEST, 60, psn_add(24'h000100, index), 64);
        wait_quiet();
        expect_count(atomic_acks_of(60, mark, found), 4, "answers to an atomic and three reads");
        if (found.size() == 4) begin
            expect_response(found[0], OP_ATOMIC_ACK, 24'h000103, SYN_ACK, 24'h000103, "FETCH_ADD after a write");
            for (int index = 1; index < 4; index++)
                expect_response(found[index], OP_READ_RESPONSE, psn_add(24'h000103, index), SYN_ACK,
                                psn_add(24'h000103, index), "read behind an atomic");
        end
        expect_count(events_of(60, 0), 0, "QP error events");
    endtask

    task automatic test_atomic_malformed();
        response_t found [$];

        // The parser flags a misaligned atomic, a wrong length or a read extension as malformed
        load_qp(61, QP_READY, 2, 24'h000010);
        post(OP_CMP_SWAP, 61, 24'h000010, 8, 1'b0, 0, GOOD, 1'b0, 1'b1);
        wait_quiet();
        expect_count(responses_of(61, 0, found), 1, "responses to a malformed atomic");
        if (found.size() == 1)
            expect_response(found[0], OP_NAK, 24'h000010, SYN_NAK_INVALID, 24'h00000F, "malformed atomic");
        expect_qp_error(61, 0, SYN_NAK_INVALID, "malformed atomic");
        expect_count(lookups_of(61, 0), 0, "lookups for a malformed atomic");
        expect_count(commands.size(), 0, "mover commands");
    endtask

    task automatic test_atomic_no_credit();
        response_t found [$];

        // Refuse an atomic to a QP without read credit
        load_qp(62, QP_READY, 0, 24'h000020);
        post(OP_FETCH_ADD, 62, 24'h000020, 8);
        wait_quiet();
        expect_count(responses_of(62, 0, found), 1, "responses without credit");
        if (found.size() == 1)
            expect_response(found[0], OP_NAK, 24'h000020, SYN_NAK_INVALID, 24'h00001F, "atomic without credit");
        expect_qp_error(62, 0, SYN_NAK_INVALID, "atomic without credit");

        // Refuse one behind a read that holds the only credit
        load_qp(63, QP_READY, 1, 24'h000030);
        region_delay[int'(region_of(63))] = 400;
        post(OP_READ_REQUEST, 63, 24'h000030, 64);
        post(OP_CMP_SWAP, 63, 24'h000031, 8);
        wait_quiet();
        // The read was committed ahead of the NAK, so it is answered first
        expect_count(responses_of(63, 0, found), 2, "responses to a read and an atomic beyond the credit");
        if (found.size() == 2) begin
            expect_response(found[0], OP_READ_RESPONSE, 24'h000030, SYN_ACK, 24'h000030, "read ahead of the atomic");
            expect_response(found[1], OP_NAK, 24'h000031, SYN_NAK_INVALID, 24'h000030, "atomic beyond the credit");
        end
        expect_qp_error(63, 0, SYN_NAK_INVALID, "atomic beyond the credit");
        expect_count(commands_of(62, 0) + commands_of(63, 0), 1, "mover commands");
    endtask

    task automatic test_atomic_rights();
        response_t found [$];

        load_qp(64, QP_READY, 2, 24'h000040);
        region_outcome[int'(region_of(64))] = int'(DIR_DENY_RIGHTS);
        post(OP_FETCH_ADD, 64, 24'h000040, 8);
        wait_quiet();
        expect_count(lookup_rights_of(64, 0, 3'b100), 1, "lookups with the atomic right");
        expect_count(responses_of(64, 0, found), 1, "responses to a denied atomic");
        if (found.size() == 1)
            expect_response(found[0], OP_NAK, 24'h000040, SYN_NAK_ACCESS, 24'h00003F, "denied atomic");
        expect_qp_error(64, 0, SYN_NAK_ACCESS, "denied atomic");
        expect_count(commands.size(), 0, "mover commands");
        expect_balance("after a denied atomic");
    endtask

    task automatic test_atomic_crc();
        response_t found [$];
        rx_verdict_t bad;

        // Drop atomics with a bad trailer, taking nothing
        bad = '0;
        bad.crc_error = 1'b1;
        load_qp(65, QP_READY, 4, 24'h000050);
        for (int index = 0; index < 4; index++)
            post(index % 2 == 0 ? OP_CMP_SWAP : OP_FETCH_ADD, 65, 24'h000050, 8, 1'b1, 0, bad);
        wait_quiet();
        expect_count(lookups.size(), 0, "lookups for atomics with a bad CRC");
        expect_count(responses.size() + events.size(), 0, "responses and events for atomics with a bad CRC");
        if (dut.write_slot_busy != '0 || dut.read_slot_busy != '0)
            fail($sformatf("slots held after bad atomics: staging %b, read %b", dut.write_slot_busy,
                           dut.read_slot_busy));

        // Fill every read slot with atomics afterwards
        mover_delay_min = 300;
        mover_delay_max = 300;
        for (int index = 0; index < 4; index++)
            post(OP_FETCH_ADD, 65, psn_add(24'h000050, index), 8);
        repeat (200) @(posedge clk);
        expect_count(commands.size(), 4, "atomics in the mover at once after bad frames");
        wait_quiet();
        expect_count(atomic_acks_of(65, 0, found), 4, "ATOMIC_ACK frames after bad frames");
    endtask

    task automatic test_atomic_duplicate_in_flight();
        response_t found [$];
        int duplicates;

        load_qp(66, QP_READY, 2, 24'h000060);
        mover_delay_for[key_of(66, 24'h000060)] = 1000;
        post(OP_FETCH_ADD, 66, 24'h000060, 8);
        while (commands.size() == 0)
            @(posedge clk);
        duplicates = int'(count_duplicates);
        resend(66, 24'h000060);
        repeat (50) @(posedge clk);
        expect_count(int'(count_duplicates) - duplicates, 1, "duplicates counted while the atomic is in flight");
        wait_quiet();
        expect_count(commands.size(), 1, "mover commands for an atomic and its duplicate in flight");
        expect_count(atomic_acks_of(66, 0, found), 1, "ATOMIC_ACK frames");
        if (found.size() == 1)
            expect_response(found[0], OP_ATOMIC_ACK, 24'h000060, SYN_ACK, 24'h000060, "atomic in flight");
        expect_count(replays_seen, 0, "replays");
    endtask

    task automatic test_atomic_replay();
        response_t found [$];
        int mark;
        int lookup_mark;

        load_qp(67, QP_READY, 2, 24'h000070);
        post(OP_CMP_SWAP, 67, 24'h000070, 8, 1'b1);
        wait_quiet();

        // Repeat the atomic once it has been answered
        mark = responses.size();
        lookup_mark = lookups.size();
        resend(67, 24'h000070);
        wait_quiet();
        expect_count(lookups.size() - lookup_mark, 0, "lookups for a replay");
        expect_count(replays_seen, 1, "replay commands");
        expect_count(atomic_acks_of(67, mark, found), 1, "answers to a replay");
        if (found.size() == 1)
            expect_response(found[0], OP_ATOMIC_ACK, 24'h000070, SYN_ACK, 24'h000070, "replay");

        // Repeat it again behind younger writes
        post(OP_WRITE, 67, 24'h000071, 64);
        post(OP_WRITE, 67, 24'h000072, 64, 1'b1);
        wait_quiet();
        mark = responses.size();
        resend(67, 24'h000070);
        wait_quiet();
        expect_count(replays_seen, 2, "replay commands");
        expect_count(atomic_acks_of(67, mark, found), 1, "answers to a late replay");
        if (found.size() == 1)
            expect_response(found[0], OP_ATOMIC_ACK, 24'h000070, SYN_ACK, 24'h000072, "late replay");
        expect_count(commands_of(67, 0), 5, "mover commands");
    endtask

    task automatic test_atomic_duplicate_old();
        response_t found [$];
        int mark;
        int duplicates;

        load_qp(68, QP_READY, 2, 24'h000080);
        post(OP_FETCH_ADD, 68, 24'h000080, 8);
        post(OP_CMP_SWAP, 68, 24'h000081, 8, 1'b1);
        wait_quiet();

        // Drop a duplicate of the older atomic
        mark = responses.size();
        duplicates = int'(count_duplicates);
        resend(68, 24'h000080);
        wait_quiet();
        expect_count(responses.size() - mark, 0, "responses to an older duplicate atomic");
        expect_count(replays_seen, 0, "replays of an older atomic");
        expect_count(int'(count_duplicates) - duplicates, 1, "duplicates counted");
        if (dut.write_slot_busy != '0 || dut.read_slot_busy != '0)
            fail($sformatf("slots held after a dropped duplicate: staging %b, read %b", dut.write_slot_busy,
                           dut.read_slot_busy));

        // Answer the saved one
        resend(68, 24'h000081);
        wait_quiet();
        expect_count(replays_seen, 1, "replays of the saved atomic");
        expect_count(atomic_acks_of(68, mark, found), 1, "answers to the saved atomic");
    endtask

    task automatic test_atomic_duplicate_credit();
        response_t found [$];
        int mark;
        int duplicates;

        // Drop a repeat of the saved atomic while a read holds the only credit
        load_qp(74, QP_READY, 1, 24'h0000D0);
        post(OP_FETCH_ADD, 74, 24'h0000D0, 8);
        wait_quiet();
        region_delay[int'(region_of(74))] = 400;
        mark = responses.size();
        duplicates = int'(count_duplicates);
        post(OP_READ_REQUEST, 74, 24'h0000D1, 64);
        resend(74, 24'h0000D0);
        wait_quiet();
        expect_count(int'(count_duplicates) - duplicates, 1, "duplicates counted");
        expect_count(replays_seen, 0, "replays without credit");
        expect_count(responses_of(74, mark, found), 1, "responses");
        if (found.size() == 1)
            expect_response(found[0], OP_READ_RESPONSE, 24'h0000D1, SYN_ACK, 24'h0000D1, "read holding the credit");
        expect_count(events_of(74, 0), 0, "QP error events");

        // Answer it once the credit is back
        mark = responses.size();
        resend(74, 24'h0000D0);
        wait_quiet();
        expect_count(replays_seen, 1, "replays with the credit back");
        expect_count(atomic_acks_of(74, mark, found), 1, "answers to the repeat");
        if (found.size() == 1)
            expect_response(found[0], OP_ATOMIC_ACK, 24'h0000D0, SYN_ACK, 24'h0000D1, "replay");
    endtask

    task automatic test_atomic_channel_error();
        response_t found [$];
        int mark;

        load_qp(69, QP_READY, 2, 24'h000090);
        error_for[key_of(69, 24'h000090)] = 1'b1;
        post(OP_FETCH_ADD, 69, 24'h000090, 8, 1'b1);
        wait_quiet();
        expect_count(responses_of(69, 0, found), 1, "responses to a failed atomic");
        if (found.size() == 1)
            expect_response(found[0], OP_NAK, 24'h000090, SYN_NAK_OPERATE, 24'h00008F, "failed atomic");
        expect_qp_error(69, 0, SYN_NAK_OPERATE, "failed atomic");
        expect_balance("after a failed atomic");

        // Nothing was saved, so the repeat after a reload is dropped
        load_qp(69, QP_READY, 2, 24'h000091);
        mark = responses.size();
        resend(69, 24'h000090);
        wait_quiet();
        expect_count(responses.size() - mark, 0, "responses to a repeat of a failed atomic");
        expect_count(replays_seen, 0, "replays of a failed atomic");
    endtask

    task automatic test_atomic_port_loss(input bit issued);
        response_t found [$];
        int discards;
        int event_mark;
        int key;

        event_ready_percent = 100;
        load_qp(70, QP_READY, 2, 24'h0000A0);
        key = key_of(70, 24'h0000A0);
        if (issued)
            mover_delay_for[key] = 1500;
        else
            region_delay[int'(region_of(70))] = 400;
        post(OP_CMP_SWAP, 70, 24'h0000A0, 8, 1'b1);
        if (issued) begin
            while (commands.size() == 0)
                @(posedge clk);
        end else begin
            while (!(directory_busy && directory_request.op == DIR_LOOKUP))
                @(posedge clk);
        end
        discards = int'(count_discards);
        event_mark = events.size();

        // Lose the port
        #1;
        port_down = 1'b1;
        model_port_open = 1'b0;
        repeat (300) @(posedge clk);
        #1;
        port_down = 1'b0;
        wait_quiet(600, 200000);
        model_port_open = 1'b1;
        expect_count(commands.size(), issued ? 1 : 0, "mover commands");
        expect_count(responses.size(), 0, "responses after the port loss");
        expect_count(int'(count_discards) - discards, 1, "TX_DISCARDS for the atomic");
        expect_qp_error(70, event_mark, SYN_NAK_OPERATE, "failure sweep");
        expect_balance("after the port loss");
        if (issued && jobs.size() != 0)
            fail("the atomic has not completed");

        // The atomic was never answered, so a repeat after a reload is dropped
        load_qp(70, QP_READY, 2, 24'h0000A1);
        resend(70, 24'h0000A0);
        wait_quiet();
        expect_count(responses.size(), 0, "responses to a repeat after the port loss");
        expect_count(replays_seen, 0, "replays after the port loss");
    endtask

    task automatic test_atomic_qp_write();
        response_t found [$];
        int mark;
        longint answered;
        longint loaded;

        // Clear the entry with a load
        load_qp(71, QP_READY, 2, 24'h0000B0);
        post(OP_FETCH_ADD, 71, 24'h0000B0, 8);
        wait_quiet();
        load_qp(71, QP_READY, 2, 24'h0000B1);
        mark = responses.size();
        resend(71, 24'h0000B0);
        wait_quiet();
        expect_count(responses.size() - mark, 0, "responses to a repeat after a load");
        expect_count(replays_seen, 0, "replays after a load");

        // Hold a load until the atomic in flight has been answered
        mover_delay_for[key_of(71, 24'h0000B1)] = 800;
        post(OP_CMP_SWAP, 71, 24'h0000B1, 8);
        while (commands_of(71, 0) < 2)
            @(posedge clk);
        load_qp(71, QP_READY, 2, 24'h0000B2);
        loaded = cycle;
        answered = -1;
        void'(atomic_acks_of(71, 0, found));
        foreach (found[index])
            if (found[index].psn == 24'h0000B1)
                answered = longint'(found[index].cycle);
        if (answered < 0 || answered > loaded)
            fail($sformatf("load at cycle %0d before the ATOMIC_ACK of the atomic in flight (cycle %0d)", loaded,
                           answered));
        mark = responses.size();
        resend(71, 24'h0000B1);
        wait_quiet();
        expect_count(responses.size() - mark, 0, "responses to a repeat after a held load");
        expect_count(replays_seen, 0, "replays after a held load");
    endtask

    task automatic test_atomic_random_traffic();
        int qps [4] = '{24, 25, 26, 27};
        logic [23:0] next_psn [4];
        int duplicates;

        payload_gap_percent = 25;
        miss_percent = 15;
        dir_ready_percent = 60;
        release_ready_percent = 60;
        mover_credit_percent = 60;
        builder_ready_percent = 60;
        foreach (qps[index]) begin
            next_psn[index] = 24'($urandom);
            load_qp(qps[index], QP_READY, 2, next_psn[index]);
        end
        duplicates = 0;
        for (int step = 0; step < 400; step++) begin
            int pick;
            int qp;
            int kind;
            pick = $urandom_range(3, 0);
            qp = qps[pick];
            kind = $urandom_range(9, 0);

            // Retransmit an older request, a read or an atomic only while the QP has no read open
            if (kind == 0 && psn_distance(qp_setting[qp].expected_psn, next_psn[pick]) > 4) begin
                logic [23:0] psn;
                int key;
                psn = psn_add(next_psn[pick], -int'($urandom_range(4, 1)));
                key = key_of(8'(qp), psn);
                if (request_of.exists(key) && ((request_of[key].opcode == OP_WRITE
                                                || request_of[key].opcode == OP_WRITE_NOTIFY) || open_reads[qp] == 0)) begin
                    resend(qp, psn, 1'b1);
                    duplicates++;
                end
                continue;
            end
            if (kind <= 2 && open_reads[qp] == 0) begin
                post(kind == 1 ? OP_CMP_SWAP : OP_FETCH_ADD, qp, next_psn[pick], 8, 1'(chance(20)));
                next_psn[pick] = psn_add(next_psn[pick], 1);
            end else if (kind <= 4 && open_reads[qp] == 0) begin
                post(OP_READ_REQUEST, qp, next_psn[pick], $urandom_range(1024, 1), 1'(chance(20)));
                next_psn[pick] = psn_add(next_psn[pick], 1);
            end else begin
                post(kind == 5 ? OP_WRITE_NOTIFY : OP_WRITE, qp, next_psn[pick], $urandom_range(1024, 1),
                     1'(chance(20)));
                next_psn[pick] = psn_add(next_psn[pick], 1);
            end
        end
        wait_quiet();
        $display("transport: %0d frames with %0d duplicates, %0d responses, %0d replays", 400, duplicates,
                 responses.size(), replays_seen);

        // Check the final state
        foreach (qps[index])
            if (acked_floor[qps[index]] != psn_add(next_psn[index], -1))
                fail($sformatf("QP %0d acknowledged up to 0x%06x, last PSN 0x%06x", qps[index],
                               acked_floor[qps[index]], psn_add(next_psn[index], -1)));
        foreach (responses[index])
            if (responses[index].opcode == OP_NAK)
                fail($sformatf("NAK 0x%02x for QP %0d PSN 0x%06x", responses[index].syndrome, responses[index].qp,
                               responses[index].psn));
        expect_count(events.size(), 0, "events");
    endtask

    task automatic test_atomic_golden();
        response_t found [$];

        // The golden image answers both atomics as malformed requests
        load_qp(72, QP_READY, 2, 24'h0000C0);
        load_qp(73, QP_READY, 2, 24'h0000C0);
        post(OP_CMP_SWAP, 72, 24'h0000C0, 8, 1'b0, 0, GOOD, 1'b0, 1'b1);
        post(OP_FETCH_ADD, 73, 24'h0000C0, 8, 1'b0, 0, GOOD, 1'b0, 1'b1);
        wait_quiet();
        for (int qp = 72; qp < 74; qp++) begin
            expect_count(responses_of(qp, 0, found), 1, "responses to an atomic in the golden image");
            if (found.size() == 1)
                expect_response(found[0], OP_NAK, 24'h0000C0, SYN_NAK_INVALID, 24'h0000BF, "golden image atomic");
            expect_qp_error(qp, 0, SYN_NAK_INVALID, "golden image atomic");
        end
        expect_count(lookups.size() + commands.size(), 0, "lookups and commands");
    endtask

    // Run one test
    initial begin
        int seed;
        if (!$value$plusargs("test=%s", test_name)) begin
            $display("no test named, use +test=<name>");
            $finish;
        end
        void'($value$plusargs("inject=%s", inject));
        trace = $test$plusargs("trace");
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        $display("transport: test %s, seed %0d%s", test_name, seed, inject != "" ? {", injected fault ", inject} : "");

        // Run atomics on the field image and the golden check on the golden image
        if (test_name == "atomic_golden" ? ATOMICS : (test_name.substr(0, 6) == "atomic_" && !ATOMICS))
            fail($sformatf("test %s does not run on this image", test_name));
        for (int qp = 0; qp < 256; qp++) begin
            model_state[qp] = QP_RESET;
            atomics_held[qp] = 0;
            entry_valid[qp] = 1'b0;
            open_reads[qp] = 0;
            acked_floor[qp] = '0;
            qp_setting[qp] = '0;
        end
        repeat (4) @(posedge clk);
        #1;
        rst = 1'b0;
        while (!ready || !port_open)
            @(posedge clk);
        repeat (20) @(posedge clk);
        events.delete();

        case (test_name)
            "qp_load":               test_qp_load();
            "qp_read":               test_qp_read();
            "qp_reload":             test_qp_reload();
            "write_in_order":        test_write_in_order();
            "read_in_order":         test_read_in_order();
            "random_traffic":        test_random_traffic();
            "ack_request":           test_ack_request();
            "ack_batch":             test_ack_batch();
            "ack_timer":             test_ack_timer();
            "ack_held_by_read":      test_ack_held_by_read();
            "duplicate_write":       test_duplicate_write();
            "duplicate_read":        test_duplicate_read();
            "duplicate_read_credit": test_duplicate_read_credit();
            "duplicate_write_malformed": test_duplicate_write_malformed();
            "duplicate_extension":   test_duplicate_extension();
            "invalid_request":       test_invalid_request();
            "sequence_nak":          test_sequence_nak();
            "psn_wrap":              test_psn_wrap();
            "read_credit_overflow":  test_read_credit_overflow();
            "read_credit_release":   test_read_credit_release();
            "read_slot_exhausted":   test_read_slot_exhausted();
            "access_denied":         test_access_denied();
            "lookup_error":          test_lookup_error();
            "channel_error":         test_channel_error();
            "crc_error":             test_crc_error();
            "read_extension":        test_read_extension();
            "notify_no_space":       test_notify_no_space();
            "port_loss":             test_port_loss(3000);
            "port_loss_short":       test_port_loss(20);
            "port_events":           test_port_events();
            "port_loss_naks":        test_port_loss_naks();
            "port_loss_pending_ack": test_port_loss_pending_ack();
            "port_loss_nak_sweep":   test_port_loss_nak_sweep();
            "port_loss_issue_hit":   test_port_loss_issue_hit();
            "port_loss_offered_read": test_port_loss_offered(1'b1);
            "port_loss_offered_ack": test_port_loss_offered(1'b0);
            "count_balance":         test_count_balance();
            "reset":                 test_reset();
            "statistics_receive":    test_statistics_receive();
            "statistics_transmit":   test_statistics_transmit();
            "statistics_port_loss":  test_statistics_port_loss();
            "statistics_state_drops": test_statistics_state_drops();
            "atomic_in_order":       test_atomic_in_order();
            "atomic_malformed":      test_atomic_malformed();
            "atomic_no_credit":      test_atomic_no_credit();
            "atomic_rights":         test_atomic_rights();
            "atomic_crc":            test_atomic_crc();
            "atomic_duplicate_in_flight": test_atomic_duplicate_in_flight();
            "atomic_replay":         test_atomic_replay();
            "atomic_duplicate_old":  test_atomic_duplicate_old();
            "atomic_duplicate_credit": test_atomic_duplicate_credit();
            "atomic_channel_error":  test_atomic_channel_error();
            "atomic_port_loss_before": test_atomic_port_loss(1'b0);
            "atomic_port_loss_after": test_atomic_port_loss(1'b1);
            "atomic_qp_write":       test_atomic_qp_write();
            "atomic_random_traffic": test_atomic_random_traffic();
            "atomic_golden":         test_atomic_golden();
            default: fail($sformatf("unknown test %s", test_name));
        endcase
        wait_quiet();
        expect_balance("end of test");
        check_statistics();

        $display("transport: %0d lookups, %0d transfers, %0d responses, %0d events, %0d cycles", lookups.size(),
                 commands.size(), responses.size(), events.size(), cycle);
        if (errors == 0)
            $display("result: pass");
        else
            $display("result: fail with %0d errors", errors);
        $finish;
    end

    // Time limit
    initial begin
        #20ms;
        fail("time limit reached");
        $display("result: fail with %0d errors", errors);
        $finish;
    end

endmodule
