// SDR SDRAM channel controller

module sdram_controller
    import rnic_pkg::*;
    import sdram_pkg::*;
#(
    parameter int QUEUE_DEPTH_LOG2    = 3,
    parameter int TAG_BITS            = 4,
    parameter int READ_CAPTURE_CYCLES = 4,
    parameter int CLOCK_PERIOD_PS     = 8000,
    parameter int POWER_UP_CYCLES     = 12500,
    parameter int RESTART_CYCLES      = 16,
    parameter int REFRESH_INTERVAL    = 960,
    parameter int INIT_REFRESHES      = 2,
    parameter int BATCH_LIMIT         = 8,
    parameter int AGE_LIMIT           = 12
) (
    input  logic                         clk,
    input  logic                         rst,
    input  logic                         power_rst,

    input  logic                         request_valid,
    output logic                         request_ready,
    input  logic [ENTRY_WIDTH-1:0]       request_entry,
    input  logic                         request_reset,

    output logic                         response_valid,
    output logic [ENTRY_WIDTH-1:0]       response_entry,

    output logic                         initialized,

    output logic                         cke,
    output logic                         ras_n,
    output logic                         cas_n,
    output logic                         we_n,
    output logic [1:0]                   ba,
    output logic [12:0]                  a,
    output logic [3:0]                   dqm,
    output logic [31:0]                  dq_out,
    output logic                         dq_disable,
    input  logic [31:0]                  dq_in
);

    // Device timing in picoseconds, from the -7 column of the Alliance Memory AS4C32M16SB
    // data sheet, Table 16
    localparam int T_RCD = 21000;
    localparam int T_RP  = 21000;
    localparam int T_RAS = 42000;
    localparam int T_RC  = 63000;
    localparam int T_RRD = 14000;
    localparam int T_WR  = 14000;
    localparam int T_MRD = 14000;
    localparam int T_RFC = 63000;

    function automatic int cycles(input int picoseconds);
        return (picoseconds + CLOCK_PERIOD_PS - 1) / CLOCK_PERIOD_PS;
    endfunction

    localparam int RCD = cycles(T_RCD);
    localparam int RP  = cycles(T_RP);
    localparam int RAS = cycles(T_RAS);
    localparam int RC  = cycles(T_RC);
    localparam int RRD = cycles(T_RRD);
    localparam int WR  = cycles(T_WR);
    localparam int MRD = cycles(T_MRD);
    localparam int RFC = cycles(T_RFC);

    // Mode register: burst length 8, sequential, CAS latency 3
    localparam int          CAS_LATENCY = 3;
    localparam int          BURST       = 8;
    localparam logic [12:0] MODE        = 13'b000_0_00_011_0_011;

    // Spacing from the first column command of one chunk to the next
    localparam int READ_TO_READ   = 2 * BURST;
    localparam int READ_TO_WRITE  = BURST + CAS_LATENCY + BURST + 1;
    localparam int WRITE_TO_ANY   = 2 * BURST;
    localparam int READ_TO_CLOSE  = 2 * BURST;
    localparam int WRITE_TO_CLOSE = 2 * BURST - 1 + WR;

    // A precharge at tRAS plus tRP must also satisfy tRC, so only tRP is counted
    if (RAS + RP < RC) begin : timing_check
        $error("tRAS plus tRP shorter than tRC is not handled");
    end

    // The timers count from the last chunk start alone, which needs these spacings
    if (READ_TO_CLOSE < RAS || WRITE_TO_CLOSE > READ_TO_READ + 1 || READ_TO_READ < 2 || RRD > RCD + 3)
    begin : spacing_check
        $error("chunk spacing too short for the shared timers");
    end

    localparam int SLOTS          = 2 ** QUEUE_DEPTH_LOG2;
    localparam int SLOT_BITS      = QUEUE_DEPTH_LOG2;

    // Output pipeline: decision, three stages, output register, I/O flop
    localparam int MARKER_DELAY = 4 + 1 + READ_CAPTURE_CYCLES + 1;

    // Commands as RAS#, CAS# and WE#
    localparam logic [2:0] CMD_MODE      = 3'b000;
    localparam logic [2:0] CMD_REFRESH   = 3'b001;
    localparam logic [2:0] CMD_PRECHARGE = 3'b010;
    localparam logic [2:0] CMD_ACTIVE    = 3'b011;
    localparam logic [2:0] CMD_WRITE     = 3'b100;
    localparam logic [2:0] CMD_READ      = 3'b101;
    localparam logic [2:0] CMD_NOP       = 3'b111;

    typedef logic [TAG_BITS-1:0] owner_t;

    // Fields of a slot, read one slot a cycle by the scan
    typedef struct packed {
        logic        write;
        logic [1:0]  bank;
        logic [12:0] row;
        logic [4:0]  column;
        owner_t      owner;
        logic [5:0]  stamp;
    } slot_detail_t;

    // Queue slots
    logic [SLOTS-1:0]     occupied;
    logic [SLOTS-1:0]     ready;
    logic [SLOTS-1:0]     taken;
    logic [SLOTS-1:0]     blocked;
    logic [SLOTS-1:0]     youngest;
    logic [SLOTS-1:0]     candidate;
    logic [SLOTS-1:0]     slot_write;
    logic [1:0]           slot_bank   [SLOTS];
    logic [SLOT_BITS-1:0] slot_before [SLOTS];
    slot_detail_t         slot_detail [SLOTS];
    logic [5:0]           commits;

    // Winner of the last full pass of the scan
    logic                 winner_valid;
    logic [SLOT_BITS-1:0] winner;
    logic [SLOTS-1:0]     winner_mask;
    slot_detail_t         winner_detail;
    logic                 winner_hit;

    // Bank state
    logic [3:0]    bank_open;
    logic [3:0]    planned_open;
    logic [12:0]   planned_row [4];
    logic [4:0]    since_start;
    logic [1:0]    start_bank;
    logic          start_write;
    logic          start_ok;
    logic          close_ok;
    logic          bank_clear;

    // Next chunk, whose row is being opened
    logic                 next_write;
    logic                 next_hit;
    logic [SLOT_BITS-1:0] next_slot;
    logic [1:0]           next_bank;
    logic [12:0]          next_row;
    logic [4:0]           next_column;
    owner_t               next_owner;

    // Commands chosen this cycle
    logic          start_chunk;
    logic          second_column;
    logic          issue_precharge;
    logic          issue_activate;
    logic          issue_refresh;
    logic          issue_precharge_all;
    logic          issue_mode;

    // ------------------------------------------------------------------
    // Intake
    // ------------------------------------------------------------------

    typedef enum logic [1:0] {
        INTAKE_IDLE,
        INTAKE_COMPARE,
        INTAKE_COPY
    } intake_state_t;

    intake_state_t        intake_state;

    // The lock flag is held on the core side
    /* verilator lint_off UNUSEDSIGNAL */
    request_head_t        incoming;
    /* verilator lint_on UNUSEDSIGNAL */
    request_beat_t        beat;
    logic [SLOT_BITS-1:0] incoming_slot;
    logic [2:0]           copy_beat;
    logic                 room;
    logic [SLOT_BITS-1:0] free_slot;
    logic [SLOTS-1:0]     free_mask;
    logic [SLOTS-1:0]     freeing;
    logic [SLOTS-1:0]     older;
    logic [SLOTS-1:0]     older_seen;
    logic [SLOTS-1:0]     older_live;
    logic [SLOT_BITS-1:0] older_index;
    logic                 take_head;
    logic                 buffer_write;

    // Entry stage
    logic [1:0]                  stage_valid;
    logic [1:0][ENTRY_WIDTH-1:0] stage_entry;
    logic                        stage_write;
    logic                        stage_read;
    logic [1:0]                  stage_next;
    logic                        head_valid;
    logic [ENTRY_WIDTH-1:0]      head_entry;
    logic                        head_used;
    logic                        accept;

    // Take the head or copy it as a write beat
    assign head_valid   = stage_valid[stage_read];
    assign head_entry   = stage_entry[stage_read];
    assign head_used    = head_valid && !request_reset
                       && ((intake_state == INTAKE_IDLE && room) || intake_state == INTAKE_COPY);
    assign take_head    = head_used && intake_state == INTAKE_IDLE;
    assign buffer_write = head_used && intake_state == INTAKE_COPY;
    assign accept       = request_valid && request_ready;
    assign beat         = request_beat_t'(head_entry);

    // Prefetch the FIFO head into two registers used in turn, so that the FIFO sees a
    // registered ready. The block RAM output goes straight into a register, because its
    // clock-to-output alone takes more than 4 ns.
    always_comb begin
        stage_next = stage_valid;
        if (accept)
            stage_next[stage_write] = 1'b1;
        if (head_used)
            stage_next[stage_read] = 1'b0;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            stage_valid   <= '0;
            stage_write   <= 1'b0;
            stage_read    <= 1'b0;
            request_ready <= 1'b0;
        end else if (request_reset) begin
            stage_valid   <= '0;
            stage_write   <= 1'b0;
            stage_read    <= 1'b0;
            request_ready <= 1'b0;
        end else begin
            stage_valid   <= stage_next;
            stage_write   <= stage_write ^ accept;
            stage_read    <= stage_read ^ head_used;
            request_ready <= !(&stage_next);
        end
    end

    always_ff @(posedge clk) begin
        if (accept)
            stage_entry[stage_write] <= request_entry;
    end

    // Pick the free slot a cycle ahead. A take is always followed by a compare cycle, so the
    // pick never names the slot taken last.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            room      <= 1'b0;
            free_slot <= '0;
            free_mask <= '0;
        end else begin
            room      <= !(&occupied);
            free_mask <= '0;
            for (int slot = SLOTS - 1; slot >= 0; slot--)
                if (!occupied[slot]) begin
                    free_slot <= SLOT_BITS'(slot);
                    free_mask <= SLOTS'(1) << slot;
                end
        end
    end

    // Find the youngest queued chunk of the same bank. Each bank keeps its chunks in arrival
    // order, which covers every chunk at the same address and costs about 1% of the efficiency.
    // A youngest mark is cleared when its slot frees, so at most one mark matches.
    always_comb begin
        older_index = '0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            older[slot] = youngest[slot] && slot_bank[slot] == incoming.chunk[6:5];
            if (older[slot])
                older_index = older_index | SLOT_BITS'(slot);
        end
    end

    // Write data and byte masks, one 64-bit beat per entry
    logic [SLOT_BITS+2:0] buffer_write_address;
    logic [71:0]          buffer_read_data;
    logic [SLOT_BITS+2:0] buffer_read_address;

    assign buffer_write_address = {incoming_slot, copy_beat};

    // A slot is written only while it waits for its data and read only once it is served,
    // so no read meets a write and the buffer carries no collision logic
    (* no_rw_check *) logic [71:0] write_buffer [SLOTS * 8];

    always_ff @(posedge clk) begin
        if (buffer_write)
            write_buffer[buffer_write_address] <= beat;
        buffer_read_data <= write_buffer[buffer_read_address];
    end

    // Drop a write whose beats are cut off by a core reset
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            intake_state  <= INTAKE_IDLE;
            incoming_slot <= '0;
            copy_beat     <= '0;
        end else begin
            case (intake_state)
                INTAKE_IDLE:
                    if (take_head) begin
                        incoming_slot <= free_slot;
                        intake_state  <= INTAKE_COMPARE;
                    end
                INTAKE_COMPARE:
                    if (request_reset)
                        intake_state <= INTAKE_IDLE;
                    else if (incoming.write) begin
                        copy_beat    <= '0;
                        intake_state <= INTAKE_COPY;
                    end else begin
                        intake_state <= INTAKE_IDLE;
                    end
                INTAKE_COPY:
                    if (request_reset)
                        intake_state <= INTAKE_IDLE;
                    else if (buffer_write) begin
                        copy_beat <= copy_beat + 1'b1;
                        if (copy_beat == 3'd7)
                            intake_state <= INTAKE_IDLE;
                    end
                default:
                    intake_state <= INTAKE_IDLE;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (take_head)
            incoming <= request_head_t'(head_entry);
    end

    // ------------------------------------------------------------------
    // Slot bookkeeping
    // ------------------------------------------------------------------

    logic                 commit;
    logic [SLOT_BITS-1:0] current_slot;
    logic                 current_active;
    logic [3:0]           current_word;
    logic                 enter;
    logic                 read_compared;
    logic                 write_copied;

    // Mark the slot of the current chunk a cycle ahead of its last word
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            freeing <= '0;
        else if (current_active && current_word == 4'd14)
            freeing <= SLOTS'(1) << current_slot;
        else
            freeing <= '0;
    end

    // A read enters the cycle after its compare and a write the cycle after its last beat
    assign enter = read_compared || write_copied;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            read_compared <= 1'b0;
            write_copied  <= 1'b0;
        end else begin
            read_compared <= intake_state == INTAKE_COMPARE && !incoming.write && !request_reset;
            write_copied  <= buffer_write && copy_beat == 3'd7;
        end
    end

    // Track whether the older chunk is still uncommitted until the new one enters
    always_ff @(posedge clk) begin
        if (intake_state == INTAKE_COMPARE)
            older_seen <= older;
        if (intake_state == INTAKE_COMPARE)
            older_live <= older & ~taken & ~(commit ? winner_mask : '0);
        else if (commit)
            older_live <= older_live & ~winner_mask;
    end

    // An older chunk of the same bank that is not yet committed holds the new one back until it
    // is. Commits run in order, so that keeps the order of the accesses. The older slot is
    // written at the compare, so a commit in the cycle of the entry clears the new hold.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            occupied <= '0;
            ready    <= '0;
            taken    <= '0;
            blocked  <= '0;
            youngest <= '0;
            commits  <= '0;
        end else begin
            // Release the slot after its last word
            for (int slot = 0; slot < SLOTS; slot++) begin
                if (freeing[slot]) begin
                    occupied[slot] <= 1'b0;
                    ready[slot]    <= 1'b0;
                    taken[slot]    <= 1'b0;
                    youngest[slot] <= 1'b0;
                end
            end

            if (commit)
                commits <= commits + 1'b1;

            // Take the winner and claim a slot for a new head entry
            for (int slot = 0; slot < SLOTS; slot++) begin
                if (commit && winner_mask[slot])
                    taken[slot] <= 1'b1;
                if (take_head && free_mask[slot]) begin
                    occupied[slot] <= 1'b1;
                    ready[slot]    <= 1'b0;
                    taken[slot]    <= 1'b0;
                end
            end

            if (enter) begin
                ready[incoming_slot]   <= 1'b1;
                blocked[incoming_slot] <= |older_live;
                for (int slot = 0; slot < SLOTS; slot++)
                    if (older_seen[slot])
                        youngest[slot] <= 1'b0;
                youngest[incoming_slot] <= 1'b1;
            end

            // Release the slots held back by the committed one
            for (int slot = 0; slot < SLOTS; slot++)
                if (commit && slot_before[slot] == winner)
                    blocked[slot] <= 1'b0;

            // Drop a head or a write cut off by a core reset
            if ((intake_state == INTAKE_COMPARE || intake_state == INTAKE_COPY) && request_reset)
                occupied[incoming_slot] <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (intake_state == INTAKE_COMPARE) begin
            slot_write[incoming_slot]  <= incoming.write;
            slot_bank[incoming_slot]   <= incoming.chunk[6:5];
            slot_before[incoming_slot] <= older_index;
            slot_detail[incoming_slot] <= {incoming.write, incoming.chunk[6:5], incoming.chunk[19:7],
                                           incoming.chunk[4:0], owner_t'(incoming.tag), commits};
        end
    end

    // Register the candidates to keep the scan and the direction choice shallow. A candidate
    // that appears a cycle late only waits for the next pass.
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            candidate <= '0;
        else
            candidate <= occupied & ready & ~taken & ~blocked;
    end

    // ------------------------------------------------------------------
    // Choice of the next chunk
    // ------------------------------------------------------------------

    // Reference is the last chunk committed, which the next one will follow
    logic        last_write;
    logic [1:0]  last_bank;
    logic [3:0]  run_length;
    logic        prefer_write;
    logic        waiting_read;
    logic        waiting_write;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            waiting_read  <= 1'b0;
            waiting_write <= 1'b0;
            prefer_write  <= 1'b0;
        end else begin
            // Switch direction after a long run when the other side waits
            waiting_read  <= |(candidate & ~slot_write);
            waiting_write <= |(candidate & slot_write);
            if (run_length >= 4'(BATCH_LIMIT) && (last_write ? waiting_read : waiting_write))
                prefer_write <= !last_write;
            else if (last_write ? waiting_write : waiting_read)
                prefer_write <= last_write;
            else
                prefer_write <= !last_write;
        end
    end

    // Scan one slot a cycle in four steps: fetch its fields, compare its row and age, rank it,
    // keep the better
    logic [SLOT_BITS-1:0] scan;
    logic                 scan_wait;
    logic                 restart;

    logic                 fetch_valid;
    logic                 fetch_first;
    logic                 fetch_last;
    logic                 fetch_candidate;
    logic [SLOT_BITS-1:0] fetch_slot;
    slot_detail_t         fetch_detail;
    logic [5:0]           fetch_age;

    logic                 match_valid;
    logic                 match_first;
    logic                 match_last;
    logic                 match_candidate;
    logic [SLOT_BITS-1:0] match_slot;
    slot_detail_t         match_detail;
    logic                 match_open;
    logic [12:0]          match_row_change;
    logic                 match_hit;
    logic                 match_other_bank;
    logic                 match_urgent;
    logic [5:0]           match_age;

    // Score: candidate, urgent, no bank conflict, same direction, open row, then the age
    typedef struct packed {
        logic       candidate;
        logic       urgent;
        logic       bank_free;
        logic       same_direction;
        logic       hit;
        logic [5:0] age;
    } score_t;

    logic                 rank_valid;
    logic                 rank_first;
    logic                 rank_last;
    logic [SLOT_BITS-1:0] rank_slot;
    slot_detail_t         rank_detail;
    score_t               rank_score;
    logic                 rank_wins;
    logic [$bits(score_t):0] score_lead;

    logic [SLOT_BITS-1:0] best;
    slot_detail_t         best_detail;
    score_t               best_score;
    logic                 pass_done;

    // An age counts commits since the slot entered, modulo 64, which would wrap only for a slot
    // passed over long after it turned urgent. A slot that is no candidate scores zero, so the
    // first slot of a pass is kept until a candidate beats it.
    assign fetch_age = commits - fetch_detail.stamp;
    assign match_hit = match_open && match_row_change == '0;

    // Compare by the borrow of a subtraction, which maps onto the carry chain
    assign score_lead = {1'b0, best_score} - {1'b0, rank_score};
    assign rank_wins  = rank_first || score_lead[$bits(score_t)];

    // A pass restarts whenever the rows or the last chunk change, so a winner is never stale
    assign restart = commit || issue_precharge_all;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            scan         <= '0;
            scan_wait    <= 1'b1;
            fetch_valid  <= 1'b0;
            match_valid  <= 1'b0;
            rank_valid   <= 1'b0;
            pass_done    <= 1'b0;
            winner_valid <= 1'b0;
        end else if (restart) begin
            scan         <= '0;
            scan_wait    <= 1'b1;
            fetch_valid  <= 1'b0;
            match_valid  <= 1'b0;
            rank_valid   <= 1'b0;
            pass_done    <= 1'b0;
            winner_valid <= 1'b0;
        end else begin
            fetch_valid <= !scan_wait;
            scan_wait   <= 1'b0;
            if (!scan_wait)
                scan <= scan + 1'b1;
            match_valid <= fetch_valid;
            rank_valid  <= match_valid;

            // The best slot of a whole pass is the winner until the next pass ends
            pass_done <= rank_valid && rank_last;
            if (pass_done)
                winner_valid <= best_score.candidate;
        end
    end

    // The direction preference settles three cycles after a commit, just in time for the rank
    // step of the first slot
    always_ff @(posedge clk) begin
        fetch_first     <= scan == '0;
        fetch_last      <= scan == SLOT_BITS'(SLOTS - 1);
        fetch_candidate <= candidate[scan];
        fetch_slot      <= scan;
        fetch_detail    <= slot_detail[scan];

        match_first      <= fetch_first;
        match_last       <= fetch_last;
        match_candidate  <= fetch_candidate && !taken[fetch_slot];
        match_slot       <= fetch_slot;
        match_detail     <= fetch_detail;
        match_open       <= planned_open[fetch_detail.bank];
        match_row_change <= planned_row[fetch_detail.bank] ^ fetch_detail.row;
        match_other_bank <= fetch_detail.bank != last_bank;
        match_urgent     <= fetch_age >= 6'(AGE_LIMIT);
        match_age        <= fetch_age;

        rank_first  <= match_first;
        rank_last   <= match_last;
        rank_slot   <= match_slot;
        rank_detail <= match_detail;
        rank_score  <= '0;
        if (match_candidate)
            rank_score <= {1'b1, match_urgent, match_other_bank || match_hit,
                           match_detail.write == prefer_write, match_hit, match_age};

        if (rank_valid && rank_wins) begin
            best        <= rank_slot;
            best_detail <= rank_detail;
            best_score  <= rank_score;
        end
        if (pass_done) begin
            winner        <= best;
            winner_mask   <= SLOTS'(1) << best;
            winner_detail <= best_detail;
            winner_hit    <= best_score.hit;
        end
    end

    // ------------------------------------------------------------------
    // Maintenance: power-up, initialization and refresh
    // ------------------------------------------------------------------

    typedef enum logic [2:0] {
        MAINTAIN_POWER_UP,
        MAINTAIN_RUN,
        MAINTAIN_DRAIN,
        MAINTAIN_PRECHARGE,
        MAINTAIN_REFRESH,
        MAINTAIN_MODE,
        MAINTAIN_SETTLE
    } maintain_state_t;

    localparam int WAIT_WIDTH    = $clog2(RESTART_CYCLES + RFC + 1);
    localparam int POWER_WIDTH   = $clog2(POWER_UP_CYCLES + 1);
    localparam int REFRESH_WIDTH = $clog2(REFRESH_INTERVAL);

    maintain_state_t          maintain_state;
    logic [WAIT_WIDTH-1:0]    command_wait;
    logic                     wait_done;
    logic [POWER_WIDTH-1:0]   power_wait;
    logic [3:0]               refresh_number;
    logic [REFRESH_WIDTH-1:0] refresh_timer;
    logic [1:0]               refresh_owed;
    logic                     refresh_wanted;
    logic                     channel_idle;

    typedef enum logic [2:0] {
        NEXT_IDLE,
        NEXT_CHECK,
        NEXT_PRECHARGE,
        NEXT_ACTIVATE,
        NEXT_READY
    } next_state_t;

    next_state_t next_state;

    assign refresh_wanted = refresh_owed != 2'd0;
    assign channel_idle   = (next_state == NEXT_IDLE) && !current_active && close_ok;

    // The power-up wait survives a channel reset, which then only restarts the sequence
    always_ff @(posedge clk or posedge power_rst) begin
        if (power_rst) begin
            power_wait <= POWER_WIDTH'(POWER_UP_CYCLES);
            cke        <= 1'b0;
        end else begin
            if (power_wait != '0)
                power_wait <= power_wait - 1'b1;
            cke <= 1'b1;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            maintain_state <= MAINTAIN_POWER_UP;
            refresh_number <= '0;
            refresh_timer  <= REFRESH_WIDTH'(REFRESH_INTERVAL - 1);
            refresh_owed   <= '0;
            initialized    <= 1'b0;
        end else begin
            // Count refresh intervals once running
            if (initialized) begin
                refresh_timer <= (refresh_timer == '0) ? REFRESH_WIDTH'(REFRESH_INTERVAL - 1) : refresh_timer - 1'b1;
                if (refresh_timer == '0 && !issue_refresh && refresh_owed != 2'd3)
                    refresh_owed <= refresh_owed + 1'b1;
                else if (refresh_timer != '0 && issue_refresh)
                    refresh_owed <= refresh_owed - 1'b1;
            end

            case (maintain_state)
                MAINTAIN_POWER_UP:
                    if (wait_done && power_wait == '0)
                        maintain_state <= MAINTAIN_PRECHARGE;
                MAINTAIN_RUN:
                    if (refresh_wanted)
                        maintain_state <= MAINTAIN_DRAIN;
                MAINTAIN_DRAIN:
                    if (channel_idle)
                        maintain_state <= MAINTAIN_PRECHARGE;
                MAINTAIN_PRECHARGE:
                    if (issue_precharge_all)
                        maintain_state <= MAINTAIN_REFRESH;
                MAINTAIN_REFRESH:
                    if (issue_refresh) begin
                        if (initialized) begin
                            maintain_state <= MAINTAIN_RUN;
                        end else if (refresh_number == 4'(INIT_REFRESHES - 1)) begin
                            maintain_state <= MAINTAIN_MODE;
                        end else begin
                            refresh_number <= refresh_number + 1'b1;
                        end
                    end
                MAINTAIN_MODE:
                    if (issue_mode)
                        maintain_state <= MAINTAIN_SETTLE;
                MAINTAIN_SETTLE:
                    if (wait_done) begin
                        initialized    <= 1'b1;
                        maintain_state <= MAINTAIN_RUN;
                    end
                default:
                    maintain_state <= MAINTAIN_POWER_UP;
            endcase
        end
    end

    // ------------------------------------------------------------------
    // Next chunk: open its row
    // ------------------------------------------------------------------

    // Arm the commit a cycle ahead, so that it starts from registers. A winner comes only from
    // a pass that started after the last commit, so it is never stale.
    logic commit_armed;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            commit_armed <= 1'b0;
        else
            commit_armed <= next_state == NEXT_IDLE && !commit && maintain_state == MAINTAIN_RUN;
    end

    assign commit = commit_armed && winner_valid && !refresh_wanted;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            next_state <= NEXT_IDLE;
            last_write <= 1'b0;
            last_bank  <= '0;
            run_length <= '0;
        end else begin
            case (next_state)
                NEXT_IDLE:
                    if (commit) begin
                        last_write <= winner_detail.write;
                        last_bank  <= winner_detail.bank;
                        if (winner_detail.write == last_write && run_length != 4'hf)
                            run_length <= run_length + 1'b1;
                        else if (winner_detail.write != last_write)
                            run_length <= 4'd1;
                        next_state <= NEXT_CHECK;
                    end
                NEXT_CHECK:
                    if (next_hit)
                        next_state <= NEXT_READY;
                    else if (bank_open[next_bank])
                        next_state <= NEXT_PRECHARGE;
                    else
                        next_state <= NEXT_ACTIVATE;
                NEXT_PRECHARGE:
                    if (issue_precharge)
                        next_state <= NEXT_ACTIVATE;
                NEXT_ACTIVATE:
                    if (issue_activate)
                        next_state <= NEXT_READY;
                NEXT_READY:
                    if (start_chunk)
                        next_state <= NEXT_IDLE;
                default:
                    next_state <= NEXT_IDLE;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (commit) begin
            next_slot   <= winner;
            next_write  <= winner_detail.write;
            next_hit    <= winner_hit;
            next_bank   <= winner_detail.bank;
            next_row    <= winner_detail.row;
            next_column <= winner_detail.column;
            next_owner  <= winner_detail.owner;
        end
    end

    // ------------------------------------------------------------------
    // Command choice
    // ------------------------------------------------------------------

    logic        current_write;
    logic [1:0]  current_bank;
    logic [4:0]  current_column;
    owner_t      current_owner;

    // Maintenance runs only while no chunk is active, so its commands never meet chunk commands
    always_comb begin
        start_chunk         = (next_state == NEXT_READY) && !second_column && wait_done && start_ok;
        issue_precharge     = (next_state == NEXT_PRECHARGE) && !second_column && (close_ok || bank_clear);
        issue_activate      = (next_state == NEXT_ACTIVATE) && !second_column && wait_done;
        issue_precharge_all = maintain_state == MAINTAIN_PRECHARGE;
        issue_refresh       = (maintain_state == MAINTAIN_REFRESH) && wait_done;
        issue_mode          = (maintain_state == MAINTAIN_MODE) && wait_done;
    end

    // ------------------------------------------------------------------
    // Timers
    // ------------------------------------------------------------------

    // Every wait that follows a command, tRP, tRCD, tRFC, tMRD and the restart, runs on one
    // counter. An activate follows the precharge of its own chunk, a first column command its
    // activate, and maintenance runs only while no chunk is being opened, so the waits never
    // overlap and at most one command loads the counter. Two activates lie at least tRCD and
    // three cycles apart, which covers tRRD. Chunk starts lie at least 16 cycles apart, longer
    // than any close time, so only the bank of the last start can still be waiting to close.
    logic                  wait_load;
    logic [WAIT_WIDTH-1:0] wait_length;

    always_comb begin
        wait_load   = issue_activate || issue_precharge || issue_precharge_all || issue_refresh
                   || issue_mode;
        wait_length = (issue_activate ? WAIT_WIDTH'(RCD - 1) : '0)
                    | (issue_precharge || issue_precharge_all ? WAIT_WIDTH'(RP - 1) : '0)
                    | (issue_refresh ? WAIT_WIDTH'(RFC - 1) : '0)
                    | (issue_mode ? WAIT_WIDTH'(MRD - 1) : '0);
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            command_wait <= WAIT_WIDTH'(RESTART_CYCLES);
            wait_done    <= 1'b0;
        end else if (wait_load) begin
            command_wait <= wait_length;
            wait_done    <= wait_length == '0;
        end else if (command_wait != '0) begin
            command_wait <= command_wait - 1'b1;
            wait_done    <= command_wait == WAIT_WIDTH'(1);
        end
    end

    // The start check reads next_write a cycle late, which is safe because a commit is never
    // followed at once by a start. The bank check likewise waits for the commit to settle.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            bank_open   <= '0;
            since_start <= '1;
            start_bank  <= '0;
            start_write <= 1'b0;
            start_ok    <= 1'b1;
            close_ok    <= 1'b1;
            bank_clear  <= 1'b0;
        end else begin
            // Count the time since a start up to its limit
            if (since_start != '1) since_start <= since_start + 1'b1;
            start_ok <= since_start >= 5'((start_write ? WRITE_TO_ANY
                                         : next_write ? READ_TO_WRITE : READ_TO_READ) - 2);
            close_ok <= since_start >= 5'((start_write ? WRITE_TO_CLOSE : READ_TO_CLOSE) - 2);

            // A bank closes once its last chunk allows, and tRAS always passes during the
            // chunk that the activate was for
            bank_clear <= start_bank != next_bank;

            if (issue_activate)
                bank_open[next_bank] <= 1'b1;
            if (issue_precharge)
                bank_open[next_bank] <= 1'b0;
            if (issue_precharge_all)
                bank_open <= '0;
            if (start_chunk) begin
                since_start <= '0;
                start_bank  <= next_bank;
                start_write <= next_write;
                start_ok    <= 1'b0;
                close_ok    <= 1'b0;
            end
        end
    end

    // Rows that the committed chunks will leave open
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            planned_open <= '0;
        else if (issue_precharge_all)
            planned_open <= '0;
        else if (commit)
            planned_open[winner_detail.bank] <= 1'b1;
    end

    always_ff @(posedge clk) begin
        if (commit)
            planned_row[winner_detail.bank] <= winner_detail.row;
    end

    // ------------------------------------------------------------------
    // Current chunk: sixteen words from its first column command
    // ------------------------------------------------------------------

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            current_active <= 1'b0;
            current_word   <= '0;
            second_column  <= 1'b0;
        end else begin
            second_column <= current_active && current_word == 4'd7;
            if (start_chunk) begin
                current_active <= 1'b1;
                current_word   <= 4'd1;
            end else if (current_active) begin
                current_word <= current_word + 1'b1;
                if (current_word == 4'd15)
                    current_active <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (start_chunk) begin
            current_slot   <= next_slot;
            current_write  <= next_write;
            current_bank   <= next_bank;
            current_column <= next_column;
            current_owner  <= next_owner;
        end
    end

    // ------------------------------------------------------------------
    // Output pipeline
    // ------------------------------------------------------------------

    typedef struct packed {
        logic [2:0]  command;
        logic [1:0]  bank;
        logic [12:0] address;
    } pin_command_t;

    typedef struct packed {
        logic          active;
        logic          write;
        logic [3:0]    word;
        logic [SLOT_BITS-1:0] slot;
    } word_t;

    typedef struct packed {
        logic          active;
        logic          write;
        logic [3:0]    word;
        owner_t        owner;
    } marker_t;

    // The choice is registered first and encoded a stage later, to keep it off the timer paths
    typedef struct packed {
        logic        second;
        logic        start;
        logic        precharge;
        logic        activate;
        logic        precharge_all;
        logic        refresh;
        logic        mode;
        logic        current_write;
        logic [1:0]  current_bank;
        logic [4:0]  current_column;
        logic        next_write;
        logic [1:0]  next_bank;
        logic [4:0]  next_column;
        logic [12:0] next_row;
    } decision_t;

    function automatic pin_command_t encode(input decision_t choice);
        pin_command_t pins;
        pins = {CMD_NOP, choice.next_bank, 4'b0000, choice.next_column, 4'b0000};
        if (choice.second)
            pins = {choice.current_write ? CMD_WRITE : CMD_READ, choice.current_bank,
                    4'b0000, choice.current_column, 4'b1000};
        else if (choice.start)
            pins.command = choice.next_write ? CMD_WRITE : CMD_READ;
        else if (choice.precharge)
            pins.command = CMD_PRECHARGE;
        else if (choice.activate)
            pins = {CMD_ACTIVE, choice.next_bank, choice.next_row};
        else if (choice.precharge_all)
            pins = {CMD_PRECHARGE, 2'b00, 13'b0_0100_0000_0000};
        else if (choice.refresh)
            pins.command = CMD_REFRESH;
        else if (choice.mode)
            pins = {CMD_MODE, 2'b00, MODE};
        return pins;
    endfunction

    decision_t    command_first;
    pin_command_t command_second;
    pin_command_t command_third;
    word_t        word_now;
    owner_t       owner_now;
    word_t        word_first;
    logic         write_second;
    logic         odd_second;
    logic         write_third;
    logic         odd_third;
    logic [71:0]  buffer_word;
    marker_t      marker [MARKER_DELAY];

    always_comb begin
        word_now.active = start_chunk || current_active;
        word_now.write  = start_chunk ? next_write : current_write;
        word_now.word   = start_chunk ? 4'd0 : current_word;
        word_now.slot   = start_chunk ? next_slot : current_slot;
        owner_now       = start_chunk ? next_owner : current_owner;
    end

    assign buffer_read_address = {word_first.slot, word_first.word[3:1]};

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            command_first  <= '0;
            command_second <= {CMD_NOP, 2'b00, 13'h0000};
            command_third  <= {CMD_NOP, 2'b00, 13'h0000};
            word_first     <= '0;
            write_second   <= 1'b0;
            odd_second     <= 1'b0;
            write_third    <= 1'b0;
            odd_third      <= 1'b0;
            for (int stage = 0; stage < MARKER_DELAY; stage++)
                marker[stage] <= '0;
            ras_n      <= 1'b1;
            cas_n      <= 1'b1;
            we_n       <= 1'b1;
            ba         <= '0;
            a          <= '0;
            dqm        <= 4'b1111;
            dq_disable <= 1'b1;
        end else begin
            command_first  <= {second_column, start_chunk, issue_precharge, issue_activate,
                               issue_precharge_all, issue_refresh, issue_mode,
                               current_write, current_bank, current_column,
                               next_write, next_bank, next_column, next_row};
            command_second <= encode(command_first);
            command_third  <= command_second;
            word_first     <= word_now;
            write_second   <= word_first.active && word_first.write;
            odd_second     <= word_first.word[0];
            write_third    <= write_second;
            odd_third      <= odd_second;
            marker[0]        <= {word_now.active, word_now.write, word_now.word, owner_now};
            for (int stage = 1; stage < MARKER_DELAY; stage++)
                marker[stage] <= marker[stage-1];

            {ras_n, cas_n, we_n} <= command_third.command;
            ba                  <= command_third.bank;
            a                   <= command_third.address;

            // Drive write words and their masks, leave DQM low for reads
            dq_disable <= !write_third;
            if (write_third)
                dqm <= ~(odd_third ? buffer_word[71:68] : buffer_word[67:64]);
            else
                dqm <= initialized ? 4'b0000 : 4'b1111;
        end
    end

    always_ff @(posedge clk) begin
        buffer_word <= buffer_read_data;
        dq_out      <= odd_third ? buffer_word[63:32] : buffer_word[31:0];
    end

    // ------------------------------------------------------------------
    // Responses: read data in data-bus order, write completions after the last word
    // ------------------------------------------------------------------

    logic [31:0] read_word;
    logic [31:0] low_word;

    marker_t     arriving;

    assign arriving = marker[MARKER_DELAY-1];

    always_ff @(posedge clk) begin
        read_word <= dq_in;
        if (!arriving.word[0])
            low_word <= read_word;
    end

    // Each entry carries the tag, so a write needs one and a read only its eight beats
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            response_valid <= 1'b0;
        else
            response_valid <= arriving.active && arriving.word[0] && (!arriving.write || arriving.word == 4'd15);
    end

    always_ff @(posedge clk) begin
        response_entry <= {8'(arriving.owner), read_word, low_word};
    end

endmodule
