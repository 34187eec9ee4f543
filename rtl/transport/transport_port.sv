// Transport engine of one port

module transport_port
    import rnic_pkg::*;
#(
    parameter int PORT = 0,
    parameter bit ATOMICS = 1'b0,
    parameter int ACK_TIMEOUT_CYCLES = 187,
    parameter int ACK_BATCH = 16
) (
    input  logic            clk,
    input  logic            rst,

    input  logic            header_valid,
    output logic            header_ready,
    input  rx_header_t      header,
    input  logic            payload_valid,
    output logic            payload_ready,
    input  logic [63:0]     payload_data,
    input  logic [7:0]      payload_keep,
    input  logic            payload_last,
    input  logic            verdict_valid,
    output logic            verdict_ready,
    input  rx_verdict_t     verdict,

    input  logic            qp_write_valid,
    output logic            qp_write_ready,
    input  logic [7:0]      qp_write_index,
    input  qp_config_t      qp_write_config,
    input  logic            qp_read_valid,
    output logic            qp_read_ready,
    output logic            qp_read_done,
    output qp_config_t      qp_read_config,
    output logic [23:0]     qp_read_acknowledged_psn,
    output logic [2:0]      qp_read_outstanding,

    output logic            dir_request_valid,
    input  logic            dir_request_ready,
    output dir_request_t    dir_request,
    input  logic            dir_response_valid,
    input  dir_response_t   dir_response,
    output logic            dir_release_valid,
    input  logic            dir_release_ready,
    output dir_release_t    dir_release,

    output logic            staging_write_valid,
    output logic [1:0]      staging_write_slot,
    output logic [6:0]      staging_write_word,
    output logic [63:0]     staging_write_data,
    output logic            mover_command_valid,
    input  logic            mover_command_credit,
    output mover_command_t  mover_command,
    input  logic            mover_done_valid,
    input  mover_done_t     mover_done,
    input  logic            mover_idle,

    output logic            tx_request_valid,
    input  logic            tx_request_ready,
    output tx_request_t     tx_request,
    input  logic            slot_done_valid,
    input  logic [1:0]      slot_done_slot,

    input  logic            notify_space,
    output logic            completion_valid,
    input  logic            completion_ready,
    output completion_t     completion,
    output logic            event_valid,
    input  logic            event_ready,
    output event_t          event_entry,

    input  logic            port_down,
    input  logic [7:0]      port_down_code,
    output logic            port_open,
    output logic            rx_reset_request,
    output logic            ready,

    output logic [31:0]     count_executed,
    output logic [31:0]     count_dropped,
    output logic [31:0]     count_naks,
    output logic [31:0]     count_duplicates,
    output logic [31:0]     count_notify_drops,
    output logic [31:0]     count_read_responses,
    output logic [31:0]     count_acks,
    output logic [31:0]     count_discards,
    output logic [31:0]     count_port_losses
);

    // Request kinds in the issue and retire queues
    typedef enum logic [2:0] {
        KIND_WRITE   = 3'd0,
        KIND_READ    = 3'd1,
        KIND_DUP_ACK = 3'd2,
        KIND_NAK     = 3'd3,
        KIND_RELEASE = 3'd4,
        KIND_CMP_SWAP  = 3'd5,
        KIND_FETCH_ADD = 3'd6,
        KIND_REPLAY    = 3'd7
    } kind_t;

    // The low bits of an atomic kind are its atomic_t code
    function automatic logic atomic_kind(input kind_t kind);
        return ATOMICS && kind[2] && kind[1:0] != 2'd0;
    endfunction

    // Requests of a READY or FAILING QP retire with their responses
    function automatic logic qp_live(input logic [1:0] state);
        return state == QP_READY || state == QP_FAILING;
    endfunction

    // Writes and atomics hold a staging slot
    function automatic logic staged_kind(input kind_t kind);
        return kind == KIND_WRITE || atomic_kind(kind);
    endfunction

    typedef struct packed {
        kind_t       kind;
        logic [7:0]  qp;
        logic [23:0] psn;
        logic [31:0] key;
        logic [7:0]  pd;
        logic [27:0] address;
        logic [10:0] length;
        logic [1:0]  slot;
        logic [31:0] immediate;
        logic        notify;
        logic        acknowledge;
        logic        duplicate;
        logic [7:0]  syndrome;
    } issue_entry_t;

    typedef struct packed {
        kind_t       kind;
        logic [7:0]  qp;
        logic [23:0] psn;
        logic [1:0]  slot;
        logic [9:0]  dir_slot;
        logic        parity;
        logic [10:0] length;
        logic [31:0] immediate;
        logic        notify;
        logic        acknowledge;
        logic        duplicate;
        logic [7:0]  syndrome;
    } retire_entry_t;

    localparam int ISSUE_BITS  = $bits(issue_entry_t);
    localparam int RETIRE_BITS = $bits(retire_entry_t);

    // Receive context: pd, read credit, expected PSN, sequence NAK sent
    typedef struct packed {
        logic [7:0]  pd;
        logic [2:0]  credit;
        logic [23:0] expected;
        logic        nak_sent;
    } rx_context_t;

    typedef struct packed {
        logic [23:0] qpn;
        logic [31:0] ip;
        logic [47:0] mac;
        logic [15:0] udp_port;
    } remote_t;

    function automatic issue_entry_t make_issue(input kind_t kind, input logic [7:0] qp, input logic [23:0] psn,
                                                input logic [31:0] key, input logic [7:0] pd,
                                                input logic [27:0] address, input logic [10:0] length,
                                                input logic [1:0] slot, input logic [31:0] immediate,
                                                input logic notify, input logic acknowledge,
                                                input logic duplicate, input logic [7:0] syndrome);
        issue_entry_t entry;
        entry.kind        = kind;
        entry.qp          = qp;
        entry.psn         = psn;
        entry.key         = key;
        entry.pd          = pd;
        entry.address     = address;
        entry.length      = length;
        entry.slot        = slot;
        entry.immediate   = immediate;
        entry.notify      = notify;
        entry.acknowledge = acknowledge;
        entry.duplicate   = duplicate;
        entry.syndrome    = syndrome;
        return entry;
    endfunction

    function automatic rx_context_t make_context(input logic [7:0] pd, input logic [2:0] credit,
                                                 input logic [23:0] expected, input logic nak_sent);
        rx_context_t entry;
        entry.pd       = pd;
        entry.credit   = credit;
        entry.expected = expected;
        entry.nak_sent = nak_sent;
        return entry;
    endfunction

    function automatic remote_t make_remote(input qp_config_t config_in);
        remote_t entry;
        entry.qpn      = config_in.remote_qpn;
        entry.ip       = config_in.remote_ip;
        entry.mac      = config_in.remote_mac;
        entry.udp_port = config_in.remote_udp_port;
        return entry;
    endfunction

    // Copy the reset into one flip-flop for the handshakes and queues, so that the long reset net
    // drives only clears here. The copy releases a cycle after the reset, and it starts set because
    // the flip-flop powers up at its set value.
    /* verilator lint_off PROCASSINIT */
    logic rst_copy = 1'b1;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            rst_copy <= 1'b1;
        else
            rst_copy <= 1'b0;
    end

    // Port state
    typedef enum logic [2:0] {
        PORT_SWEEP_RESET,
        PORT_OPEN,
        PORT_FAIL_SWEEP,
        PORT_DRAIN,
        PORT_DOWN_EVENT,
        PORT_WAIT_UP,
        PORT_UP_EVENT,
        PORT_FIRST_UP
    } port_state_t;

    port_state_t port_state;
    logic [7:0]  down_code;
    logic [8:0]  sweep_index;
    logic        sweep_done;

    // Context storage
    logic        rx_context_write;
    logic [7:0]  rx_context_write_index;
    rx_context_t rx_context_write_data;
    logic [7:0]  rx_context_read_index;
    rx_context_t rx_context_read_data;
    logic [35:0] rx_context_bits;

    sdp_ram #(.WIDTH(36), .DEPTH_LOG2(8)) rx_context_ram (
        .write_clk(clk), .write_enable(rx_context_write), .write_address(rx_context_write_index),
        .write_data(rx_context_write_data),
        .read_clk(clk), .read_enable(1'b1), .read_address(rx_context_read_index), .read_data(rx_context_bits)
    );
    assign rx_context_read_data = rx_context_t'(rx_context_bits);

    logic        remote_write;
    logic [7:0]  remote_write_index;
    remote_t     remote_write_data;
    logic [7:0]  remote_read_index;
    logic [119:0] remote_bits;
    remote_t     remote_read_data;

    logic        acked_write;
    logic [7:0]  acked_write_index;
    logic [23:0] acked_write_data;
    logic [7:0]  acked_read_index;
    logic [23:0] acked_read_data;

    // Replay entries of the field image
    logic        entry_clear;
    logic        entry_write;
    logic        entry_save;
    logic        entry_read;
    logic        entry_valid;
    logic [23:0] entry_psn;
    logic [63:0] entry_word;

    assign entry_write = ATOMICS && mover_done_valid && mover_done.atomic && !mover_done.error;

    if (ATOMICS) begin : replay_entries
        // Keep each queue pair's replay entry in the spare upper halves of two context RAMs. The saved
        // word goes into the remote RAM at the mover's done, starting in the 24 columns beyond the remote
        // address so that only 40 columns need a second source. The PSN goes into the acknowledged PSN
        // RAM when the atomic retires, beside a valid bit that only a save sets.
        logic [143:0] remote_write_bits;
        logic [143:0] remote_read_bits;
        logic [24:0]  acked_read_bits;

        assign remote_write_bits = {mover_done.word[23:0], remote_write_data[119:40],
                                    entry_write ? mover_done.word[63:24] : remote_write_data[39:0]};

        sdp_ram #(.WIDTH(144), .DEPTH_LOG2(9)) remote_ram (
            .write_clk(clk), .write_enable(entry_write || remote_write),
            .write_address(entry_write ? {1'b1, mover_done.qp} : {1'b0, remote_write_index}),
            .write_data(remote_write_bits),
            .read_clk(clk), .read_enable(1'b1), .read_address({entry_read, remote_read_index}),
            .read_data(remote_read_bits)
        );
        assign remote_bits = remote_read_bits[119:0];
        assign entry_word  = {remote_read_bits[39:0], remote_read_bits[143:120]};

        sdp_ram #(.WIDTH(25), .DEPTH_LOG2(9)) acked_ram (
            .write_clk(clk), .write_enable(acked_write || entry_save || entry_clear),
            .write_address({entry_save || (entry_clear && !acked_write), acked_write_index}),
            .write_data({entry_save, acked_write_data}),
            .read_clk(clk), .read_enable(1'b1), .read_address({entry_read, acked_read_index}),
            .read_data(acked_read_bits)
        );
        assign acked_read_data = acked_read_bits[23:0];
        assign entry_valid     = acked_read_bits[24];
        assign entry_psn       = acked_read_bits[23:0];
    end else begin : no_replay_entries
        sdp_ram #(.WIDTH(120), .DEPTH_LOG2(8)) remote_ram (
            .write_clk(clk), .write_enable(remote_write), .write_address(remote_write_index),
            .write_data(remote_write_data),
            .read_clk(clk), .read_enable(1'b1), .read_address(remote_read_index), .read_data(remote_bits)
        );

        sdp_ram #(.WIDTH(24), .DEPTH_LOG2(8)) acked_ram (
            .write_clk(clk), .write_enable(acked_write), .write_address(acked_write_index),
            .write_data(acked_write_data),
            .read_clk(clk), .read_enable(1'b1), .read_address(acked_read_index), .read_data(acked_read_data)
        );
        assign entry_valid = 1'b0;
        assign entry_psn   = '0;
        assign entry_word  = '0;
    end
    assign remote_read_data = remote_t'(remote_bits);

    // QP state in LUT RAM, one write port and a copy for each read port
    logic [1:0] qp_state [QPS_PER_PORT];
    logic [7:0] qp_state_receive_index;
    logic [7:0] qp_state_issue_index;
    logic [1:0] qp_state_receive_read;
    logic [1:0] qp_state_receive;
    logic [1:0] qp_state_issue_read;
    logic [1:0] qp_state_issue;
    logic [1:0] qp_state_retire;
    logic [1:0] qp_state_sweep;

    // State writes, highest priority first: issue, retire, receive, sweep
    logic       state_request_issue,   state_request_retire,   state_request_rx,   state_request_sweep;
    logic [7:0] state_index_issue,     state_index_retire,     state_index_rx,     state_index_sweep;
    logic [1:0] state_value_issue,     state_value_retire,     state_value_rx,     state_value_sweep;
    logic       state_grant_issue,     state_grant_retire,     state_grant_rx,     state_grant_sweep;

    always_comb begin
        state_grant_issue  = state_request_issue;
        state_grant_retire = state_request_retire && !state_request_issue;
        state_grant_rx     = state_request_rx && !state_request_issue && !state_request_retire;
        state_grant_sweep  = state_request_sweep && !state_request_issue && !state_request_retire
                             && !state_request_rx;
    end

    logic       qp_state_write;
    logic [7:0] qp_state_write_index;
    logic [1:0] qp_state_write_value;

    always_comb begin
        qp_state_write = state_grant_issue || state_grant_retire || state_grant_rx || state_grant_sweep;
        if (state_grant_issue) begin
            qp_state_write_index = state_index_issue;
            qp_state_write_value = state_value_issue;
        end else if (state_grant_retire) begin
            qp_state_write_index = state_index_retire;
            qp_state_write_value = state_value_retire;
        end else if (state_grant_rx) begin
            qp_state_write_index = state_index_rx;
            qp_state_write_value = state_value_rx;
        end else begin
            qp_state_write_index = state_index_sweep;
            qp_state_write_value = state_value_sweep;
        end
    end

    always_ff @(posedge clk) begin
        if (qp_state_write)
            qp_state[qp_state_write_index] <= qp_state_write_value;
    end

    // Events, same priority order
    logic   event_request_issue, event_request_retire, event_request_rx, event_request_sweep;
    event_t event_data_issue,    event_data_retire,    event_data_rx,    event_data_sweep;
    logic   event_grant_issue,   event_grant_retire,   event_grant_rx,   event_grant_sweep;
    logic   event_space;
    logic   event_push;
    event_t event_push_data;
    logic [3:0] event_level;

    assign event_data_rx = '0;

    always_comb begin
        event_grant_issue  = event_space && event_request_issue;
        event_grant_retire = event_space && event_request_retire && !event_request_issue;
        event_grant_rx     = event_space && event_request_rx && !event_request_issue && !event_request_retire;
        event_grant_sweep  = event_space && event_request_sweep && !event_request_issue && !event_request_retire
                             && !event_request_rx;
        event_push = event_grant_issue || event_grant_retire || event_grant_rx || event_grant_sweep;
        if (event_grant_issue)
            event_push_data = event_data_issue;
        else if (event_grant_retire)
            event_push_data = event_data_retire;
        else if (event_grant_rx)
            event_push_data = event_data_rx;
        else
            event_push_data = event_data_sweep;
    end

    sync_fifo #(.WIDTH(64), .DEPTH_LOG2(3)) event_queue (
        .clk(clk), .rst(rst_copy),
        .write_valid(event_push), .write_ready(event_space), .write_data(event_push_data),
        .read_valid(event_valid), .read_ready(event_ready), .read_data(event_entry), .level(event_level)
    );

    function automatic event_t qp_error_event(input logic [7:0] qp, input logic [7:0] code);
        event_t entry;
        entry.word0 = {16'd0, code, EVENT_QP_ERROR};
        entry.word1 = {22'd0, 2'(PORT), qp};
        return entry;
    endfunction

    // Slot free lists
    logic [3:0] write_slot_busy;
    logic [3:0] read_slot_busy;
    logic [3:0] write_slot_take, write_slot_free_rx, write_slot_free_issue, write_slot_free_retire;
    logic [3:0] read_slot_take, read_slot_free_rx, read_slot_free_issue, read_slot_free_retire, read_slot_free_builder;
    logic [3:0] read_slot_freeing;
    logic [7:0] read_slot_qp [4];
    logic [1:0] read_slot_retiring;
    logic       read_slot_retire_valid;
    logic [3:0] read_slot_busy_next;

    assign read_slot_busy_next = (read_slot_busy | read_slot_take)
                                 & ~(read_slot_retire_valid ? (4'b0001 << read_slot_retiring) : 4'b0000);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            write_slot_busy <= '0;
            read_slot_busy <= '0;
        end else begin
            write_slot_busy <= (write_slot_busy | write_slot_take)
                               & ~(write_slot_free_rx | write_slot_free_issue | write_slot_free_retire);
            read_slot_busy  <= read_slot_busy_next;
        end
    end

    // Return read slots one at a time, each retiring one outstanding read of its QP
    always_comb begin
        read_slot_retire_valid = 1'b0;
        read_slot_retiring = 2'd0;
        for (int slot = 3; slot >= 0; slot--)
            if (read_slot_freeing[slot]) begin
                read_slot_retire_valid = 1'b1;
                read_slot_retiring = 2'(slot);
            end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            read_slot_freeing <= '0;
        else
            read_slot_freeing <= (read_slot_freeing
                                  | read_slot_free_rx | read_slot_free_issue | read_slot_free_retire
                                  | read_slot_free_builder)
                                 & ~(read_slot_retire_valid ? (4'b0001 << read_slot_retiring) : 4'b0000);
    end

    always_comb begin
        read_slot_free_builder = '0;
        if (slot_done_valid)
            read_slot_free_builder[slot_done_slot] = 1'b1;
    end

    function automatic logic [2:0] first_free(input logic [3:0] busy);
        for (int slot = 0; slot < 4; slot++)
            if (!busy[slot])
                return {1'b1, 2'(slot)};
        return 3'b000;
    endfunction

    // Directory port, one request outstanding, issue stage first
    logic          dir_busy;
    logic          lookup_request;
    dir_request_t  lookup_data;
    logic          prefetch_request;
    dir_request_t  prefetch_data;
    logic          lookup_sent;
    logic          lookup_owner;

    assign dir_request_valid = !dir_busy && (lookup_request || prefetch_request) && !rst_copy;
    assign dir_request = lookup_request ? lookup_data : prefetch_data;
    assign lookup_sent = dir_request_valid && dir_request_ready && lookup_request;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            dir_busy <= 1'b0;
            lookup_owner <= 1'b0;
        end else if (dir_request_valid && dir_request_ready) begin
            dir_busy <= 1'b1;
            lookup_owner <= lookup_request;
        end else if (dir_response_valid) begin
            dir_busy <= 1'b0;
        end
    end

    logic lookup_answered;
    assign lookup_answered = dir_response_valid && lookup_owner;

    // Queues between the stages
    logic          issue_push;
    issue_entry_t  issue_push_data;
    logic          issue_space;
    logic [4:0]    issue_level;
    logic          issue_head_valid;
    logic          issue_pop;
    issue_entry_t  issue_head;
    logic [ISSUE_BITS-1:0] issue_head_bits;

    sync_fifo #(.WIDTH(ISSUE_BITS), .DEPTH_LOG2(4)) issue_queue (
        .clk(clk), .rst(rst_copy),
        .write_valid(issue_push), .write_ready(issue_space), .write_data(issue_push_data),
        .read_valid(issue_head_valid), .read_ready(issue_pop), .read_data(issue_head_bits), .level(issue_level)
    );
    assign issue_head = issue_entry_t'(issue_head_bits);

    logic           retire_push;
    retire_entry_t  retire_push_data;
    logic           retire_space;
    logic [4:0]     retire_level;
    logic           retire_head_valid;
    logic           retire_pop;
    retire_entry_t  retire_head;
    logic [RETIRE_BITS-1:0] retire_head_bits;

    sync_fifo #(.WIDTH(RETIRE_BITS), .DEPTH_LOG2(4)) retire_queue (
        .clk(clk), .rst(rst_copy),
        .write_valid(retire_push), .write_ready(retire_space), .write_data(retire_push_data),
        .read_valid(retire_head_valid), .read_ready(retire_pop), .read_data(retire_head_bits), .level(retire_level)
    );
    assign retire_head = retire_entry_t'(retire_head_bits);

    assign port_open = (port_state == PORT_OPEN);
    assign ready = !rst_copy && (port_state != PORT_SWEEP_RESET);

    // Receive stage
    typedef enum logic [3:0] {
        RX_IDLE,
        RX_CONTEXT,
        RX_ORDER,
        RX_DECIDE,
        RX_BODY,
        RX_COMMIT,
        RX_COMMIT_EXTENSION,
        RX_HOST,
        RX_HOST_READ
    } rx_state_t;

    typedef enum logic [2:0] {
        ACTION_DROP,
        ACTION_EXECUTE,
        ACTION_DUPLICATE,
        ACTION_SEQUENCE_NAK,
        ACTION_INVALID_NAK
    } action_t;

    rx_state_t   rx_state;
    logic       read_owned;
    logic       host_read_wanted;
    logic       host_read_served;
    logic       extension_failed;
    logic       extension_in_order;
    logic       extension_duplicate;
    logic       state_dropped;
    logic [7:0] host_index;
    qp_config_t host_config;
    rx_header_t  current;
    logic        header_held;
    logic        body_valid;
    logic        body_pop;
    logic [63:0] body_data;
    action_t     action;
    logic        staging_owned;
    logic [1:0]  staging_slot;
    logic [6:0]  staging_word;
    rx_context_t context_now;
    logic        verdict_good;
    logic        is_write;
    logic        is_read;
    logic        is_notify;
    logic        is_atomic;
    logic        atomic_op;
    logic        cmp_swap_op;
    logic        atomic_held;
    logic [3:0]  read_slot_atomic;
    logic        atomic_ahead;
    logic        host_blocked;
    logic        frame_bad;
    logic [2:0]  reads_now;
    logic [23:0] psn_behind;
    logic        psn_current;
    logic        psn_duplicate;
    logic        psn_ahead;
    logic        psn_next;
    logic        extension_page_crossed;
    logic [2:0]  write_free;
    logic [2:0]  read_free;
    logic        extension_fails;
    logic        read_fits;

    // A request must stay inside one 4 KB page
    logic crosses_page;
    logic extension_crosses_page;
    assign crosses_page = ({1'b0, current.address[11:0]} + 13'(current.length)) > 13'd4096;
    assign extension_crosses_page = ({1'b0, current.extension_address[11:0]} + 13'(current.extension_length))
                                    > 13'd4096;
    assign extension_fails = is_write && current.extension
                             && (!read_fits || extension_page_crossed || current.extension_malformed);
    assign write_free = first_free(write_slot_busy);
    assign read_free = first_free(read_slot_busy | read_slot_take);
    assign read_fits = (reads_now + 3'd1 <= context_now.credit) && read_free[2];
    assign is_atomic = ATOMICS && atomic_op;

    // Decide what the frame will do if its CRC holds
    action_t decided;
    always_comb begin
        decided = ACTION_DROP;
        if (!port_open || qp_state_receive != QP_READY)
            decided = ACTION_DROP;
        else if (psn_current) begin
            if (frame_bad)
                decided = ACTION_INVALID_NAK;
            else if ((is_read || is_atomic) && !read_fits)
                decided = ACTION_INVALID_NAK;
            else if (is_notify && !notify_space)
                // Drop as if lost on the wire, so the requester's retry finds a completion entry
                decided = ACTION_DROP;
            else
                decided = ACTION_EXECUTE;
        end else if (psn_duplicate) begin
            // Only a duplicate READ or atomic is checked, so a faulty duplicate WRITE is acknowledged
            // again. A duplicate atomic is dropped while an atomic of its QP holds a read slot, and when
            // no read slot fits, because only the retire stage can tell a replay from an older one.
            if (is_atomic && (atomic_held || !read_fits))
                decided = ACTION_DROP;
            else if ((is_read || is_atomic) && (frame_bad || !read_fits))
                decided = ACTION_INVALID_NAK;
            else
                decided = ACTION_DUPLICATE;
        end else begin
            decided = action_t'(context_now.nak_sent ? ACTION_DROP : ACTION_SEQUENCE_NAK);
        end
    end

    // Classes counted for the statistics, whatever the action
    logic duplicate_now;
    logic notify_refused_now;
    logic state_drop_now;
    logic duplicate_seen;
    logic notify_refused;
    assign state_drop_now = port_open && (qp_state_receive != QP_READY || (psn_ahead && context_now.nak_sent));
    assign duplicate_now = port_open && qp_state_receive == QP_READY && psn_duplicate;
    assign notify_refused_now = port_open && qp_state_receive == QP_READY && psn_current && !frame_bad
                                && is_notify && !notify_space;

    logic need_staging;
    logic need_read_slot;
    logic [1:0] read_slot;

    // Carry an atomic's read slot in the low bits of the immediate, which an atomic has no use for
    logic [31:0] atomic_immediate;
    assign atomic_immediate = {current.immediate[31:2], is_atomic ? read_slot : current.immediate[1:0]};
    assign need_staging = ((decided == ACTION_EXECUTE) && (is_write || is_atomic))
                          || (decided == ACTION_DUPLICATE && is_atomic);
    assign need_read_slot = (decided == ACTION_EXECUTE || decided == ACTION_DUPLICATE)
                            && (is_read || is_atomic || (is_write && current.extension && !extension_fails));

    // Start a held header once no host access waits and the previous commit has written its context
    logic header_start;
    assign header_start = header_held && !qp_write_valid && !rx_context_write && ready
                          && port_state != PORT_FAIL_SWEEP;
    assign qp_write_ready = (rx_state == RX_HOST);
    assign qp_read_ready = (rx_state == RX_IDLE) && qp_read_valid && !qp_write_valid && !rx_context_write
                           && port_state != PORT_SWEEP_RESET;

    assign staging_write_valid = body_pop && staging_owned && action == ACTION_EXECUTE;
    assign staging_write_slot = staging_slot;
    assign staging_write_word = staging_word;
    assign staging_write_data = body_data;

    assign rx_context_read_index = (rx_state == RX_IDLE) ? ((qp_write_valid || qp_read_valid) ? qp_write_index
                                                                                        : current.qp)
                                 : (rx_state == RX_HOST_READ) ? host_index : current.qp;

    // Parser handshakes. Every ready below is a flip-flop, set a cycle ahead from what the transport
    // will hold, and every valid and field from the parser is a flip-flop too, so no path crosses
    // between the two units twice.

    // Load the header into current while no frame uses it, and start it from RX_IDLE.
    // The ready drops for the sweep after a reset and for a host load, which keeps the
    // host's priority over a header offered in the same cycle.
    logic header_taken;
    logic swept;
    assign header_taken = header_valid && header_ready;

    // Keep a copy of the end of the reset sweep, so that the readies need no decode of the port state
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            swept        <= 1'b0;
            header_ready <= 1'b0;
        end else begin
            swept        <= port_state != PORT_SWEEP_RESET;
            header_ready <= !header_held && !header_taken && !qp_write_valid && swept
                            && (rx_state == RX_IDLE || rx_state == RX_HOST || rx_state == RX_HOST_READ);
        end
    end

    always_ff @(posedge clk) begin
        if (header_taken)
            current <= header;
    end

    // Buffer payload words two deep, so that the stream keeps one word a cycle under a
    // registered ready. The body word drives the staging write, and the spare word refills it.
    logic        spare_valid;
    logic        spare_valid_next;
    logic [63:0] spare_data;
    logic        body_push;

    assign body_push        = payload_valid && payload_ready;
    assign body_pop         = (rx_state == RX_BODY) && body_valid;
    assign spare_valid_next = body_valid && !body_pop && (spare_valid || body_push);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            body_valid    <= 1'b0;
            spare_valid   <= 1'b0;
            payload_ready <= 1'b0;
        end else begin
            body_valid    <= spare_valid || body_push || (body_valid && !body_pop);
            spare_valid   <= spare_valid_next;
            payload_ready <= !spare_valid_next && swept;
        end
    end

    always_ff @(posedge clk) begin
        if (!body_valid || body_pop)
            body_data <= spare_valid ? spare_data : payload_data;
        if (body_push)
            spare_data <= payload_data;
    end

    // Take the verdict only in RX_BODY once every word of the frame has been written. The parser
    // offers no word beside its verdict, so an empty buffer with no word arriving a cycle earlier
    // means that the frame's payload is complete. The verdict is registered before RX_BODY ends,
    // which keeps the parser's valid out of the state decode.
    logic verdict_taken;
    logic verdict_seen;
    assign verdict_taken = verdict_valid && verdict_ready;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            verdict_ready <= 1'b0;
        else
            verdict_ready <= rx_state == RX_BODY && !verdict_seen && !body_valid && !body_push
                             && !verdict_taken;
    end

    always_ff @(posedge clk) begin
        if (verdict_taken)
            verdict_good <= verdict.good && port_open;
    end

    // Prefetch at header time, skipped when the directory port is busy. The read credit is left out to
    // keep it off the path into the directory request, so a read refused for its credit may prefetch,
    // which takes no use count.
    assign prefetch_request = (rx_state == RX_DECIDE) && port_open && qp_state_receive == QP_READY && !frame_bad
                              && (is_read ? psn_current || psn_duplicate
                                          : psn_current && !(is_notify && !notify_space) && write_free[2]);
    always_comb begin
        prefetch_data.op      = DIR_PREFETCH;
        prefetch_data.region  = current.key[31:20];
        prefetch_data.key_tag = current.key[19:0];
        prefetch_data.pd      = context_now.pd;
        prefetch_data.rights  = is_read ? 3'b001 : (is_atomic ? 3'b100 : 3'b010);
        prefetch_data.offset  = current.address;
        prefetch_data.length  = current.length;
    end

    logic        host_acked_pending;
    logic [7:0]  host_acked_index;
    logic [23:0] host_acked_value;
    logic        retire_acked_write;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            rx_state <= RX_IDLE;
            header_held <= 1'b0;
            verdict_seen <= 1'b0;
            staging_owned <= 1'b0;
            rx_context_write <= 1'b0;
            remote_write <= 1'b0;
            state_request_rx <= 1'b0;
            event_request_rx <= 1'b0;
            issue_push <= 1'b0;
            write_slot_take <= '0;
            write_slot_free_rx <= '0;
            read_slot_take <= '0;
            read_slot_free_rx <= '0;
            read_owned <= 1'b0;
            host_read_wanted <= 1'b0;
            count_executed <= '0;
            count_dropped <= '0;
            count_duplicates <= '0;
            count_notify_drops <= '0;
        end else begin
            rx_context_write <= 1'b0;
            remote_write <= 1'b0;
            issue_push <= 1'b0;
            write_slot_take <= '0;
            write_slot_free_rx <= '0;
            read_slot_take <= '0;
            read_slot_free_rx <= '0;
            if (state_grant_rx)
                state_request_rx <= 1'b0;
            if (event_grant_rx)
                event_request_rx <= 1'b0;
            if (header_taken)
                header_held <= 1'b1;
            if (verdict_taken)
                verdict_seen <= 1'b1;

            case (rx_state)
                RX_IDLE: begin
                    // Load no QP until the reset sweep has cleared every state. In the field image a load
                    // also waits for every atomic of the port to return its read slot, so that no replay
                    // entry is saved after the load has cleared it and no saved word meets the load's
                    // remote write.
                    if (qp_write_valid && !state_request_rx && !rx_context_write && !host_blocked
                            && port_state != PORT_SWEEP_RESET) begin
                        host_index <= qp_write_index;
                        host_config <= qp_write_config;
                        rx_state <= RX_HOST;
                    end else if (qp_read_ready) begin
                        host_index <= qp_write_index;
                        host_read_wanted <= 1'b1;
                        rx_state <= RX_HOST_READ;
                    end else if (header_start) begin
                        header_held <= 1'b0;
                        rx_state <= RX_CONTEXT;
                    end
                end

                RX_CONTEXT: begin
                    context_now <= rx_context_read_data;
                    psn_behind <= rx_context_read_data.expected - current.psn;
                    is_write <= (current.opcode == OP_WRITE) || (current.opcode == OP_WRITE_NOTIFY);
                    is_read <= (current.opcode == OP_READ_REQUEST);
                    is_notify <= (current.opcode == OP_WRITE_NOTIFY);
                    atomic_op <= (current.opcode == OP_CMP_SWAP) || (current.opcode == OP_FETCH_ADD);
                    cmp_swap_op <= (current.opcode == OP_CMP_SWAP);
                    frame_bad <= current.malformed || crosses_page;
                    extension_page_crossed <= extension_crosses_page;
                    staging_word <= '0;
                    rx_state <= RX_ORDER;
                end

                // Classify the PSN a cycle ahead of the decision, which keeps the 24-bit compares
                // off the path into the slot takes
                RX_ORDER: begin
                    psn_current <= psn_behind == 24'd0;
                    psn_duplicate <= psn_behind != 24'd0 && psn_behind <= 24'h800000;
                    psn_ahead <= psn_behind > 24'h800000;
                    psn_next <= psn_behind == 24'd1;
                    rx_state <= RX_DECIDE;
                end

                RX_DECIDE: begin
                    // Follow the decision in every cycle, so that only the takes wait for the slots
                    action <= decided;
                    duplicate_seen <= duplicate_now;
                    notify_refused <= notify_refused_now;
                    state_dropped <= state_drop_now;
                    extension_failed <= extension_fails;
                    extension_in_order <= psn_next;
                    extension_duplicate <= decided == ACTION_DUPLICATE && !psn_next;
                    staging_owned <= need_staging;
                    staging_slot <= write_free[1:0];
                    read_owned <= need_read_slot;
                    if (!state_request_rx && !(need_staging && !write_free[2])) begin
                        if (need_staging)
                            write_slot_take[write_free[1:0]] <= 1'b1;
                        // Reserve the read slot now, so a read never waits for one at issue
                        if (need_read_slot) begin
                            read_slot <= read_free[1:0];
                            read_slot_take[read_free[1:0]] <= 1'b1;
                        end
                        rx_state <= RX_BODY;
                    end
                end

                RX_BODY: begin
                    if (body_valid) begin
                        staging_word <= staging_word + 7'd1;
                    end else if (verdict_seen) begin
                        verdict_seen <= 1'b0;
                        rx_state <= RX_COMMIT;
                    end
                end

                RX_COMMIT: begin
                    // Load the queue entry and the context word in every cycle, so that only the push
                    // waits for room in the queue
                    rx_context_write_index <= current.qp;
                    case (action)
                        ACTION_EXECUTE: begin
                            rx_context_write_data <= make_context(context_now.pd, context_now.credit, context_now.expected + 24'd1 + 24'(is_write && current.extension && !extension_failed), 1'b0);
                            issue_push_data <= make_issue(kind_t'(is_read ? KIND_READ
                                    : is_atomic ? (cmp_swap_op ? KIND_CMP_SWAP : KIND_FETCH_ADD) : KIND_WRITE),
                                current.qp, current.psn, current.key, context_now.pd, current.address, current.length,
                                is_read ? read_slot : staging_slot, atomic_immediate,
                                current.opcode == OP_WRITE_NOTIFY,
                                current.flags[FLAG_ACK_REQ], 1'b0, SYN_ACK);
                        end
                        ACTION_DUPLICATE: begin
                            rx_context_write_data <= make_context(context_now.pd, context_now.credit, context_now.expected + 24'd1, 1'b0);
                            issue_push_data <= make_issue(kind_t'(is_read ? KIND_READ
                                    : is_atomic ? KIND_REPLAY : KIND_DUP_ACK),
                                current.qp, current.psn, current.key, context_now.pd, current.address,
                                current.length, is_atomic ? staging_slot : read_slot, atomic_immediate,
                                1'b0, 1'b1, 1'b1, SYN_ACK);
                        end
                        ACTION_SEQUENCE_NAK: begin
                            rx_context_write_data <= make_context(context_now.pd, context_now.credit, context_now.expected, 1'b1);
                            issue_push_data <= make_issue(KIND_NAK, current.qp, context_now.expected, '0, '0,
                                '0, '0, '0, '0, 1'b0, 1'b0, 1'b0, SYN_NAK_SEQUENCE);
                        end
                        ACTION_INVALID_NAK: begin
                            issue_push_data <= make_issue(KIND_NAK, current.qp, current.psn, '0, '0, '0, '0, '0,
                                '0, 1'b0, 1'b0, 1'b0, SYN_NAK_INVALID);
                        end
                        default: ;
                    endcase

                    if (!verdict_good) begin
                        if (staging_owned)
                            write_slot_free_rx[staging_slot] <= 1'b1;
                        if (read_owned)
                            read_slot_free_rx[read_slot] <= 1'b1;
                        staging_owned <= 1'b0;
                        read_owned <= 1'b0;
                        rx_state <= RX_IDLE;
                    end else if (issue_level <= 5'd14 && !issue_push) begin
                        staging_owned <= 1'b0;
                        read_owned <= 1'b0;
                        if (state_dropped)
                            count_dropped <= count_dropped + 32'd1;
                        if (duplicate_seen)
                            count_duplicates <= count_duplicates + 32'd1;
                        if (notify_refused)
                            count_notify_drops <= count_notify_drops + 32'd1;
                        case (action)
                            ACTION_EXECUTE: begin
                                rx_context_write <= 1'b1;
                                issue_push <= 1'b1;
                                count_executed <= count_executed + 32'd1;
                                rx_state <= rx_state_t'((is_write && current.extension) ? RX_COMMIT_EXTENSION : RX_IDLE);
                            end
                            ACTION_DUPLICATE: begin
                                // An extension read of the expected PSN advances it
                                rx_context_write <= is_write && current.extension && extension_in_order
                                                    && !extension_failed;
                                issue_push <= 1'b1;
                                rx_state <= rx_state_t'((is_write && current.extension) ? RX_COMMIT_EXTENSION : RX_IDLE);
                            end
                            ACTION_SEQUENCE_NAK: begin
                                rx_context_write <= 1'b1;
                                issue_push <= 1'b1;
                                rx_state <= RX_IDLE;
                            end
                            ACTION_INVALID_NAK: begin
                                issue_push <= 1'b1;
                                rx_state <= RX_IDLE;
                            end
                            default: rx_state <= RX_IDLE;
                        endcase
                    end
                end

                RX_COMMIT_EXTENSION: begin
                    issue_push <= 1'b1;
                    if (extension_duplicate)
                        count_duplicates <= count_duplicates + 32'd1;
                    if (extension_failed)
                        issue_push_data <= make_issue(KIND_NAK, current.qp, current.psn + 24'd1, '0, '0, '0, '0, '0,
                            '0, 1'b0, 1'b0, 1'b0, SYN_NAK_INVALID);
                    else
                        issue_push_data <= make_issue(KIND_READ, current.qp, current.psn + 24'd1,
                            current.extension_key, context_now.pd, current.extension_address,
                            current.extension_length, read_slot, '0, 1'b0, current.flags[FLAG_ACK_REQ],
                            extension_duplicate, SYN_ACK);
                    rx_state <= RX_IDLE;
                end

                RX_HOST_READ: begin
                    // Report the context once the retire stage has read the remote address
                    context_now <= rx_context_read_data;
                    if (host_read_served) begin
                        host_read_wanted <= 1'b0;
                        rx_state <= RX_IDLE;
                    end
                end

                RX_HOST: begin
                    // Load a QP: receive context, remote address, state, and balance the read counters
                    rx_context_write <= 1'b1;
                    rx_context_write_index <= host_index;
                    rx_context_write_data <= make_context(host_config.pd, host_config.read_credit, host_config.expected_psn, 1'b0);
                    remote_write <= 1'b1;
                    remote_write_index <= host_index;
                    remote_write_data <= make_remote(host_config);
                    state_request_rx <= 1'b1;
                    state_index_rx <= host_index;
                    state_value_rx <= host_config.state;
                    rx_state <= RX_IDLE;
                end

                default: rx_state <= RX_IDLE;
            endcase
        end
    end

    // Acknowledged PSN of a loaded QP starts one behind the expected PSN. In the field image a second
    // write then clears the QP's replay entry. Both wait for the retire stage's writes.
    logic retire_writing;
    assign retire_writing = retire_acked_write || (ATOMICS && entry_save);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            host_acked_pending <= 1'b0;
            entry_clear <= 1'b0;
        end else begin
            entry_clear <= ATOMICS && ((host_acked_pending && !retire_writing) || (entry_clear && retire_writing));
            if (rx_state == RX_HOST) begin
                host_acked_pending <= 1'b1;
                host_acked_index <= host_index;
                host_acked_value <= host_config.expected_psn - 24'd1;
            end else if (host_acked_pending && !retire_writing) begin
                host_acked_pending <= 1'b0;
            end
        end
    end

    // Issue stage
    typedef enum logic [2:0] {
        ISSUE_IDLE,
        ISSUE_LOOKUP,
        ISSUE_WAIT,
        ISSUE_COMMAND,
        ISSUE_DENY,
        ISSUE_PASS,
        ISSUE_MATCH
    } issue_state_t;

    issue_state_t   issue_state;
    issue_entry_t   issuing;
    logic [63:0]    replay_word;
    logic           entry_match;
    logic           replaying;
    logic           replay_push;
    logic           replay_compared;
    dir_response_t  translation;
    logic           issue_discard;
    logic           mover_credit;
    logic           command_send;

    always_comb begin
        lookup_data.op      = DIR_LOOKUP;
        lookup_data.region  = issuing.key[31:20];
        lookup_data.key_tag = issuing.key[19:0];
        lookup_data.pd      = issuing.pd;
        lookup_data.rights  = (issuing.kind == KIND_READ) ? 3'b001 : (atomic_kind(issuing.kind) ? 3'b100 : 3'b010);
        lookup_data.offset  = issuing.address;
        lookup_data.length  = issuing.length;
    end
    assign lookup_request = (issue_state == ISSUE_LOOKUP) && qp_state_issue == QP_READY && port_open
                            && !replaying;

    assign issue_pop = (issue_state == ISSUE_IDLE) && issue_head_valid && !rst_copy;

    always_comb begin
        mover_command.write       = staged_kind(issuing.kind);
        mover_command.buffer_slot = issuing.slot;
        mover_command.address     = {translation.frame[15:0], issuing.address[11:0]};
        mover_command.length      = issuing.length;
        mover_command.dir_slot    = translation.slot;
        mover_command.parity      = translation.parity;
        mover_command.qp          = issuing.qp;
        mover_command.psn         = issuing.psn;
        mover_command.atomic      = atomic_t'(atomic_kind(issuing.kind) ? issuing.kind[1:0] : 2'd0);
        mover_command.read_slot   = ATOMICS ? issuing.immediate[1:0] : 2'd0;
        mover_command.word        = replay_word;
    end
    // A replay's retire entry is already queued, and its command goes out even after a port loss
    // because it holds no use count and touches no memory
    assign replaying   = ATOMICS && issuing.kind == KIND_REPLAY;
    assign replay_push = replaying && retire_space && !retire_push;

    // Send a command only with the credit in hand. The valid is registered and the command words
    // hold through its cycle, because the issue registers load again only at its end.
    assign command_send = (issue_state == ISSUE_COMMAND) && retire_space && !retire_push
                          && (port_open || replaying) && mover_credit;

    function automatic retire_entry_t to_retire(input issue_entry_t entry, input logic [1:0] slot,
                                                input dir_response_t response, input kind_t kind,
                                                input logic [7:0] syndrome);
        retire_entry_t result;
        result.kind        = kind;
        result.qp          = entry.qp;
        result.psn         = entry.psn;
        result.slot        = slot;
        result.dir_slot    = response.slot;
        result.parity      = response.parity;
        result.length      = entry.length;
        result.immediate   = entry.immediate;
        result.notify      = entry.notify;
        result.acknowledge = entry.acknowledge;
        result.duplicate   = entry.duplicate;
        result.syndrome    = syndrome;
        return result;
    endfunction

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            issue_state <= ISSUE_IDLE;
            retire_push <= 1'b0;
            read_slot_free_issue <= '0;
            write_slot_free_issue <= '0;
            state_request_issue <= 1'b0;
            event_request_issue <= 1'b0;
            issue_discard <= 1'b0;
            mover_credit <= 1'b1;
            mover_command_valid <= 1'b0;
        end else begin
            retire_push <= 1'b0;
            read_slot_free_issue <= '0;
            write_slot_free_issue <= '0;
            state_request_issue <= 1'b0;
            issue_discard <= 1'b0;
            if (event_grant_issue)
                event_request_issue <= 1'b0;

            // Spend the credit on a command and get it back when the mover takes the command in
            mover_command_valid <= command_send;
            if (command_send)
                mover_credit <= 1'b0;
            else if (mover_command_credit)
                mover_credit <= 1'b1;

            case (issue_state)
                ISSUE_IDLE: begin
                    if (issue_pop) begin
                        issuing <= issue_head;
                        if (issue_head.kind == KIND_WRITE || issue_head.kind == KIND_READ
                                || atomic_kind(issue_head.kind))
                            issue_state <= ISSUE_LOOKUP;
                        else
                            issue_state <= ISSUE_PASS;
                    end
                end

                ISSUE_LOOKUP: begin
                    // Drop requests of a failed QP or a lost port, freeing the staging slot. The port
                    // state is checked too, because the failure sweep reaches the QP only later.
                    if (qp_state_issue != QP_READY || !port_open) begin
                        if (staged_kind(issuing.kind))
                            write_slot_free_issue[issuing.slot] <= 1'b1;
                        else
                            read_slot_free_issue[issuing.slot] <= 1'b1;
                        if (atomic_kind(issuing.kind))
                            read_slot_free_issue[issuing.immediate[1:0]] <= 1'b1;
                        issue_discard <= !port_open;
                        issue_state <= ISSUE_IDLE;
                    end else if (lookup_sent) begin
                        issue_state <= ISSUE_WAIT;
                    end else if (replay_push) begin
                        // Hand a replay to the retire stage ahead of its command, which reads the saved entry
                        retire_push_data <= to_retire(issuing, issuing.slot, translation, issuing.kind, SYN_ACK);
                        retire_push <= 1'b1;
                        issue_state <= ISSUE_MATCH;
                    end
                end

                ISSUE_WAIT: begin
                    if (lookup_answered) begin
                        translation <= dir_response;
                        issue_state <= issue_state_t'((dir_response.status == DIR_HIT) ? ISSUE_COMMAND : ISSUE_DENY);
                    end
                end

                ISSUE_COMMAND: begin
                    // Load the retire entry in every cycle, so that only the push waits for the handshake
                    retire_push_data <= to_retire(issuing, issuing.slot, translation, issuing.kind, SYN_ACK);
                    if (command_send) begin
                        retire_push <= !replaying;
                        issue_state <= ISSUE_IDLE;
                    end else if (!port_open && retire_space && !retire_push && !replaying) begin
                        // Discard a request that hit after the loss, and return its use count through
                        // the retire queue, behind the transfers issued before it
                        retire_push_data <= to_retire(issuing, issuing.slot, translation, KIND_RELEASE, SYN_ACK);
                        if (staged_kind(issuing.kind))
                            write_slot_free_issue[issuing.slot] <= 1'b1;
                        else
                            read_slot_free_issue[issuing.slot] <= 1'b1;
                        if (atomic_kind(issuing.kind))
                            read_slot_free_issue[issuing.immediate[1:0]] <= 1'b1;
                        issue_discard <= 1'b1;
                        retire_push <= 1'b1;
                        issue_state <= ISSUE_IDLE;
                    end
                end

                ISSUE_MATCH: begin
                    // Wait for the retire stage to compare the entry, which frees the slots of a mismatch
                    if (replay_compared)
                        issue_state <= issue_state_t'(entry_match ? ISSUE_COMMAND : ISSUE_IDLE);
                end

                ISSUE_DENY: begin
                    // A denied access fails the QP and answers with an access NAK, unless the QP failed already
                    // or the port is lost. A lost port leaves the QP to the failure sweep and its code 0x04.
                    retire_push_data <= to_retire(issuing, 2'd0, translation, KIND_NAK,
                        (translation.status == DIR_ERROR) ? SYN_NAK_OPERATE : SYN_NAK_ACCESS);
                    if (qp_state_issue != QP_READY || !port_open) begin
                        if (staged_kind(issuing.kind))
                            write_slot_free_issue[issuing.slot] <= 1'b1;
                        else
                            read_slot_free_issue[issuing.slot] <= 1'b1;
                        if (atomic_kind(issuing.kind))
                            read_slot_free_issue[issuing.immediate[1:0]] <= 1'b1;
                        issue_discard <= !port_open;
                        issue_state <= ISSUE_IDLE;
                    end else if (retire_space && !event_request_issue) begin
                        state_request_issue <= 1'b1;
                        state_index_issue <= issuing.qp;
                        state_value_issue <= QP_FAILING;
                        event_request_issue <= 1'b1;
                        event_data_issue <= qp_error_event(issuing.qp,
                            (translation.status == DIR_ERROR) ? SYN_NAK_OPERATE : SYN_NAK_ACCESS);
                        if (staged_kind(issuing.kind))
                            write_slot_free_issue[issuing.slot] <= 1'b1;
                        else
                            read_slot_free_issue[issuing.slot] <= 1'b1;
                        if (atomic_kind(issuing.kind))
                            read_slot_free_issue[issuing.immediate[1:0]] <= 1'b1;
                        retire_push <= 1'b1;
                        issue_state <= ISSUE_IDLE;
                    end
                end

                ISSUE_PASS: begin
                    // Load the words whatever the state, so that only the flags wait for the state read
                    retire_push_data <= to_retire(issuing, 2'd0, translation, issuing.kind, issuing.syndrome);
                    if (!event_request_issue) begin
                        state_index_issue <= issuing.qp;
                        state_value_issue <= QP_FAILING;
                        event_data_issue <= qp_error_event(issuing.qp, issuing.syndrome);
                    end

                    // Responses for a failed QP are dropped, except the NAK that fails it. A lost port drops that
                    // NAK too, so a QP that the sweep has not reached yet still fails with code 0x04.
                    if (qp_state_issue != QP_READY || !port_open) begin
                        issue_discard <= !port_open;
                        issue_state <= ISSUE_IDLE;
                    end else if (retire_space && !event_request_issue) begin
                        if (issuing.kind == KIND_NAK && issuing.syndrome != SYN_NAK_SEQUENCE) begin
                            state_request_issue <= 1'b1;
                            event_request_issue <= 1'b1;
                        end
                        retire_push <= 1'b1;
                        issue_state <= ISSUE_IDLE;
                    end
                end

                default: issue_state <= ISSUE_IDLE;
            endcase
        end
    end

    // Mover completions wait for the retire head
    logic [7:0] transfer_done;
    logic [7:0] transfer_error;
    logic [7:0] transfer_clear;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            transfer_done <= '0;
            transfer_error <= '0;
        end else begin
            transfer_done <= transfer_done & ~transfer_clear;
            if (mover_done_valid) begin
                transfer_done[{mover_done.write, mover_done.buffer_slot}] <= 1'b1;
                transfer_error[{mover_done.write, mover_done.buffer_slot}] <= mover_done.error;
            end
        end
    end

    // Retire stage
    typedef enum logic [3:0] {
        RETIRE_IDLE,
        RETIRE_WAIT,
        RETIRE_RELEASE,
        RETIRE_READ,
        RETIRE_SEND,
        RETIRE_FLUSH_READ,
        RETIRE_FLUSH_SEND,
        RETIRE_HOST_READ,
        RETIRE_HOST_DONE,
        RETIRE_COMPLETION,
        RETIRE_FAIL,
        RETIRE_ENTRY,
        RETIRE_MATCH
    } retire_state_t;

    retire_state_t retire_state;
    retire_entry_t retiring;
    logic          retiring_error;
    logic [7:0]    send_opcode;
    logic [7:0]    send_syndrome;
    logic [23:0]   send_psn;
    logic [23:0]   send_acked;
    logic [10:0]   send_length;
    logic          send_from_ram;
    logic          send_psn_from_ram;
    logic          pending_valid;
    logic [7:0]    pending_qp;
    logic [7:0]    pending_qp_next;
    logic [23:0]   pending_psn;
    // Writes covered by the pending acknowledgment, all counted as discards at a port loss. The requester
    // keeps fewer than 2^23 requests unacknowledged, so 23 bits never wrap.
    logic [22:0]   pending_count;
    logic [8:0]    pending_timer;
    logic [8:0]    pending_timer_next;
    logic          pending_late;
    logic          pending_urgent;
    logic          retiring_live;
    logic          retiring_lost;
    logic          failing_nak;
    logic [22:0]   retire_discards;
    logic          retiring_flush_return;

    // Read the QP state
    assign qp_state_receive_index = (rx_state == RX_HOST_READ) ? host_index : current.qp;
    assign qp_state_receive_read  = qp_state[qp_state_receive_index];
    assign qp_state_issue_index   = (issue_state == ISSUE_IDLE) ? issue_head.qp : issuing.qp;
    assign qp_state_issue_read    = qp_state[qp_state_issue_index];
    assign qp_state_retire        = qp_state[retiring.qp];
    assign qp_state_sweep         = qp_state[sweep_index[7:0]];

    // Register the receive and issue copies, with a write of the same cycle bypassed. Both look up
    // an index chosen a cycle ahead (the issue copy reads the queue head while idle), so the held
    // value is exact where it is used. The bypass follows the registers, because synthesis would
    // otherwise fold them back into the RAM address.
    logic [1:0] qp_state_receive_held;
    logic       qp_state_receive_bypass;
    logic [1:0] qp_state_issue_held;
    logic       qp_state_issue_bypass;
    logic [1:0] qp_state_bypass_value;

    always_ff @(posedge clk) begin
        qp_state_receive_held   <= qp_state_receive_read;
        qp_state_receive_bypass <= qp_state_write && qp_state_write_index == qp_state_receive_index;
        qp_state_issue_held     <= qp_state_issue_read;
        qp_state_issue_bypass   <= qp_state_write && qp_state_write_index == qp_state_issue_index;
        qp_state_bypass_value   <= qp_state_write_value;
    end

    assign qp_state_receive = qp_state_receive_bypass ? qp_state_bypass_value : qp_state_receive_held;
    assign qp_state_issue   = qp_state_issue_bypass ? qp_state_bypass_value : qp_state_issue_held;

    // Count outstanding reads over the read slots, each held from its take to its return
    logic [3:0] read_slot_held;
    logic [7:0] read_slot_qp_next [4];
    logic [2:0] reads_ahead;
    logic [2:0] reads_host;
    logic [3:0] pending_match;
    logic       pending_reads;

    assign read_slot_held = read_slot_busy | read_slot_take;

    // Keep the frame's QP in every free slot, so that a take needs no write of its own
    always_comb begin
        for (int slot = 0; slot < 4; slot++)
            read_slot_qp_next[slot] = read_slot_held[slot] ? read_slot_qp[slot] : current.qp;
    end

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 4; slot++)
            read_slot_qp[slot] <= read_slot_qp_next[slot];
    end

    // Count the frame's reads a cycle ahead of the decision. No slot is taken during the decision,
    // so the slots held then are the busy ones of the cycle after.
    always_comb begin
        reads_ahead = '0;
        for (int slot = 0; slot < 4; slot++)
            if (read_slot_busy_next[slot] && read_slot_qp[slot] == current.qp)
                reads_ahead = reads_ahead + 3'd1;
    end

    always_ff @(posedge clk)
        reads_now <= reads_ahead;

    // Mark the read slots taken by atomics. An atomic counts as in flight while its slot is held, from
    // its decision until the builder has copied its ATOMIC_ACK, which covers its commit to its save.

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 4; slot++)
            if (read_slot_take[slot])
                read_slot_atomic[slot] <= is_atomic;
    end

    always_comb begin
        atomic_ahead = 1'b0;
        for (int slot = 0; slot < 4; slot++)
            if (read_slot_busy_next[slot] && read_slot_atomic[slot] && read_slot_qp[slot] == current.qp)
                atomic_ahead = 1'b1;
    end

    always_ff @(posedge clk)
        atomic_held <= ATOMICS && atomic_ahead;

    assign host_blocked = ATOMICS && ((|(read_slot_atomic & read_slot_held)) || host_acked_pending || entry_clear);

    // Take the QP of a coalesced acknowledgment when none is pending, and compare it with the slots
    // a cycle ahead from the values that both will hold
    assign pending_qp_next = (retire_state == RETIRE_READ && retiring.kind == KIND_WRITE && !pending_valid)
                             ? retiring.qp : pending_qp;

    always_ff @(posedge clk) begin
        pending_qp <= pending_qp_next;
        for (int slot = 0; slot < 4; slot++)
            pending_match[slot] <= (read_slot_qp_next[slot] == pending_qp_next);
    end

    assign pending_reads = |(read_slot_held & pending_match);

    always_comb begin
        reads_host = '0;
        for (int slot = 0; slot < 4; slot++)
            if (read_slot_held[slot] && read_slot_qp[slot] == host_index)
                reads_host = reads_host + 3'd1;
    end

    // Time the pending acknowledgment, and compare the time a cycle ahead of its use
    always_comb begin
        pending_timer_next = pending_timer;
        if (pending_valid && pending_timer != 9'h1FF)
            pending_timer_next = pending_timer + 9'd1;
        if (retire_state == RETIRE_READ && retiring.kind == KIND_WRITE && !pending_valid)
            pending_timer_next = '0;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            pending_timer <= '0;
            pending_late  <= (ACK_TIMEOUT_CYCLES == 0);
        end else begin
            pending_timer <= pending_timer_next;
            pending_late  <= (pending_timer_next >= 9'(ACK_TIMEOUT_CYCLES));
        end
    end

    logic [2:0] retire_id;
    assign retire_id = {staged_kind(retiring.kind), retiring.slot};
    assign failing_nak = retiring.kind == KIND_NAK && retiring.syndrome != SYN_NAK_SEQUENCE
                         && qp_state_retire == QP_FAILING;
    logic pending_flush_due;
    assign retire_pop = (retire_state == RETIRE_IDLE) && retire_head_valid && !pending_flush_due
                        && port_state != PORT_SWEEP_RESET && !rst_copy;
    // A pending acknowledgment waits while a read of its QP is outstanding, whose response will carry it
    assign pending_flush_due = pending_valid && (pending_urgent || pending_late) && !pending_reads;

    assign entry_read = ATOMICS && retire_state == RETIRE_ENTRY;

    // Register a replay's entry before the compare, because the block RAM's output is slow, and hold
    // its word for the command. The word clears once the mover has taken the command.
    logic        entry_valid_held;
    logic [23:0] entry_psn_held;

    always_ff @(posedge clk) begin
        replay_compared <= ATOMICS && retire_state == RETIRE_MATCH;
        if (retire_state == RETIRE_MATCH) begin
            entry_valid_held <= entry_valid;
            entry_psn_held <= entry_psn;
        end
        if (!ATOMICS || issue_state == ISSUE_IDLE)
            replay_word <= '0;
        else if (retire_state == RETIRE_MATCH)
            replay_word <= entry_word;
    end

    assign entry_match = ATOMICS && entry_valid_held && entry_psn_held == retiring.psn;

    assign remote_read_index = (retire_state == RETIRE_HOST_READ) ? host_index
                               : (retire_state == RETIRE_FLUSH_READ || retire_state == RETIRE_FLUSH_SEND
                                  || (retire_state == RETIRE_IDLE && pending_flush_due))
                               ? pending_qp : retiring.qp;
    assign acked_read_index  = (retire_state == RETIRE_HOST_READ) ? host_index : retiring.qp;

    always_comb begin
        acked_write = retire_acked_write || host_acked_pending;
        acked_write_index = retire_writing ? retiring.qp : host_acked_index;
        acked_write_data = retire_writing ? retiring.psn : host_acked_value;
    end

    // A replay took no use count, so it passes the release step without one
    logic retiring_replay;
    assign retiring_replay = ATOMICS && retiring.kind == KIND_REPLAY;
    assign dir_release_valid = (retire_state == RETIRE_RELEASE) && !retiring_replay;
    assign dir_release.slot = retiring.dir_slot;
    assign dir_release.parity = retiring.parity;

    always_comb begin
        tx_request.opcode               = send_opcode;
        tx_request.flags                = 8'd0;
        tx_request.destination_mac      = remote_read_data.mac;
        tx_request.destination_ip       = remote_read_data.ip;
        tx_request.destination_udp_port = remote_read_data.udp_port;
        tx_request.destination_qpn      = remote_read_data.qpn;
        tx_request.psn                  = send_psn_from_ram ? acked_read_data : send_psn;
        tx_request.syndrome             = send_syndrome;
        tx_request.acknowledged_psn     = send_from_ram ? acked_read_data : send_acked;
        tx_request.length               = send_length;
        tx_request.read_slot            = atomic_kind(retiring.kind) ? retiring.immediate[1:0] : retiring.slot;
    end
    // Withdraw a response not yet taken by the frame builder when the port is lost. The builder
    // latches a request only at the handshake, so the withdrawal leaves it idle.
    assign tx_request_valid = (retire_state == RETIRE_SEND || retire_state == RETIRE_FLUSH_SEND) && port_open;

    always_comb begin
        completion.word0 = {8'd0, 6'd0, 2'(PORT), 8'd0, COMPLETION_WRITE_NOTIFY};
        completion.word1 = {22'd0, 2'(PORT), retiring.qp};
        completion.word2 = retiring.immediate;
        completion.word3 = {8'd0, retiring.psn};
    end
    assign completion_valid = (retire_state == RETIRE_COMPLETION);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            retire_state <= RETIRE_IDLE;
            retire_acked_write <= 1'b0;
            entry_save <= 1'b0;
            transfer_clear <= '0;
            write_slot_free_retire <= '0;
            read_slot_free_retire <= '0;
            pending_valid <= 1'b0;
            pending_count <= '0;
            pending_urgent <= 1'b0;
            qp_read_done <= 1'b0;
            host_read_served <= 1'b0;
            state_request_retire <= 1'b0;
            event_request_retire <= 1'b0;
            retire_discards <= '0;
            count_naks <= '0;
        end else begin
            retire_acked_write <= 1'b0;
            entry_save <= 1'b0;
            retire_discards <= '0;
            transfer_clear <= '0;
            write_slot_free_retire <= '0;
            read_slot_free_retire <= '0;
            if (state_grant_retire)
                state_request_retire <= 1'b0;
            qp_read_done <= 1'b0;
            if (rx_state != RX_HOST_READ)
                host_read_served <= 1'b0;
            if (event_grant_retire)
                event_request_retire <= 1'b0;

            case (retire_state)
                RETIRE_IDLE: begin
                    if (port_state == PORT_SWEEP_RESET) begin
                        retire_state <= RETIRE_IDLE;
                    end else if (host_read_wanted && !host_read_served && rx_state == RX_HOST_READ) begin
                        retire_state <= RETIRE_HOST_READ;
                    end else if (pending_flush_due) begin
                        retire_state <= RETIRE_FLUSH_READ;
                    end else if (retire_pop) begin
                        retiring <= retire_head;
                        // A release entry goes straight to the directory and counts nothing
                        retiring_error <= 1'b0;
                        retiring_live <= 1'b0;
                        retiring_lost <= 1'b0;
                        if (retire_head.kind == KIND_RELEASE)
                            retire_state <= RETIRE_RELEASE;
                        else if (ATOMICS && retire_head.kind == KIND_REPLAY)
                            retire_state <= RETIRE_ENTRY;
                        else
                            retire_state <= retire_state_t'((retire_head.kind == KIND_WRITE
                                            || retire_head.kind == KIND_READ || atomic_kind(retire_head.kind))
                                            ? RETIRE_WAIT : RETIRE_READ);
                    end else if (pending_valid && !port_open) begin
                        // Take the acknowledgment of a lost port to the flush, which drops it. This waits for
                        // the queue to empty to keep the port state off the queue's read enable.
                        retire_state <= RETIRE_FLUSH_READ;
                    end
                end

                RETIRE_ENTRY: begin
                    retire_state <= RETIRE_MATCH;
                end

                RETIRE_MATCH: begin
                    retire_state <= RETIRE_WAIT;
                end

                RETIRE_WAIT: begin
                    if (retiring_replay && !entry_match) begin
                        // Drop a duplicate atomic that is not the saved one
                        write_slot_free_retire[retiring.slot] <= 1'b1;
                        read_slot_free_retire[retiring.immediate[1:0]] <= 1'b1;
                        retire_discards <= 23'(!port_open);
                        retire_state <= RETIRE_IDLE;
                    end else if (transfer_done[retire_id]) begin
                        transfer_clear[retire_id] <= 1'b1;
                        retiring_error <= transfer_error[retire_id];
                        retiring_live <= qp_live(qp_state_retire) && port_open;
                        retiring_lost <= !port_open;
                        retire_state <= RETIRE_RELEASE;
                    end
                end

                RETIRE_RELEASE: begin
                    if (dir_release_ready || retiring_replay) begin
                        if (staged_kind(retiring.kind))
                            write_slot_free_retire[retiring.slot] <= 1'b1;
                        if (!retiring_live)
                            retire_discards <= 23'(retiring_lost);
                        if (retiring_error) begin
                            if (retiring.kind == KIND_READ)
                                read_slot_free_retire[retiring.slot] <= 1'b1;
                            if (atomic_kind(retiring.kind))
                                read_slot_free_retire[retiring.immediate[1:0]] <= 1'b1;
                            retire_state <= retire_state_t'(retiring_live ? RETIRE_FAIL : RETIRE_IDLE);
                        end else if (!retiring_live) begin
                            // A write in memory before its QP failed is acknowledged by the NAK that follows it
                            retire_acked_write <= !retiring.duplicate && retiring.kind == KIND_WRITE;
                            if (retiring.kind == KIND_READ)
                                read_slot_free_retire[retiring.slot] <= 1'b1;
                            if (atomic_kind(retiring.kind))
                                read_slot_free_retire[retiring.immediate[1:0]] <= 1'b1;
                            retire_state <= RETIRE_IDLE;
                        end else begin
                            retire_acked_write <= !retiring.duplicate;
                            if (retiring.kind == KIND_READ)
                                retire_state <= RETIRE_READ;
                            else if (retiring.notify)
                                retire_state <= RETIRE_COMPLETION;
                            else
                                retire_state <= RETIRE_READ;
                        end
                    end
                end

                RETIRE_COMPLETION: begin
                    if (completion_ready)
                        retire_state <= RETIRE_READ;
                end

                RETIRE_FAIL: begin
                    // Channel error: fail the QP and answer with an operational NAK. A QP that a NAK
                    // behind this request has failed already posted its event.
                    if (!event_request_retire && !state_request_retire) begin
                        state_request_retire <= 1'b1;
                        state_index_retire <= retiring.qp;
                        state_value_retire <= QP_ERROR;
                        event_request_retire <= qp_state_retire == QP_READY;
                        event_data_retire <= qp_error_event(retiring.qp, SYN_NAK_OPERATE);
                        retiring.kind <= KIND_NAK;
                        retiring.syndrome <= SYN_NAK_OPERATE;
                        retire_state <= RETIRE_READ;
                    end
                end

                RETIRE_READ: begin
                    // Remote address and acknowledged PSN come from block RAM
                    send_from_ram <= 1'b0;
                    send_psn_from_ram <= retiring.kind == KIND_DUP_ACK;
                    send_length <= '0;
                    send_psn <= retiring.psn;
                    send_acked <= retiring.psn;
                    send_syndrome <= SYN_ACK;
                    case (retiring.kind)
                        KIND_READ: begin
                            send_opcode <= OP_READ_RESPONSE;
                            send_length <= retiring.length;
                            if (retiring.duplicate)
                                send_from_ram <= 1'b1;
                        end
                        KIND_WRITE: begin
                            send_opcode <= OP_ACK;
                        end
                        KIND_DUP_ACK: begin
                            send_opcode <= OP_ACK;
                            send_from_ram <= 1'b1;
                        end
                        default: begin
                            send_opcode <= OP_NAK;
                            send_syndrome <= retiring.syndrome;
                            send_from_ram <= 1'b1;
                        end
                    endcase
                    // Save the replay entry of a completed atomic as its ATOMIC_ACK is prepared
                    if (atomic_kind(retiring.kind)) begin
                        entry_save <= !retiring.duplicate;
                        send_opcode <= OP_ATOMIC_ACK;
                        send_syndrome <= SYN_ACK;
                        send_length <= retiring.length;
                        send_from_ram <= retiring.duplicate;
                    end

                    if (!port_open) begin
                        // Discard every response of a lost port, NAKs too, and return a read's slot here
                        // because the frame builder will never copy it
                        if (retiring.kind == KIND_READ)
                            read_slot_free_retire[retiring.slot] <= 1'b1;
                        if (atomic_kind(retiring.kind))
                            read_slot_free_retire[retiring.immediate[1:0]] <= 1'b1;
                        retire_discards <= 23'd1;
                        retire_state <= RETIRE_IDLE;
                    end else if (retiring.kind == KIND_WRITE) begin
                        // Coalesce: hold this acknowledgment, flushing another QP's first
                        if (pending_valid && pending_qp != retiring.qp) begin
                            retire_state <= RETIRE_FLUSH_READ;
                        end else begin
                            pending_valid <= 1'b1;
                            pending_psn <= retiring.psn;
                            pending_count <= (pending_valid ? pending_count : 23'd0) + 23'd1;
                            pending_urgent <= (pending_valid && pending_urgent) || retiring.acknowledge
                                              || ((pending_valid ? pending_count : 23'd0) + 23'd1 >= 23'(ACK_BATCH));
                            retire_state <= RETIRE_IDLE;
                        end
                    end else if (!qp_live(qp_state_retire) && retiring.kind != KIND_NAK) begin
                        // A QP_WRITE took the QP out of READY since the release, so return the read slot here
                        if (retiring.kind == KIND_READ)
                            read_slot_free_retire[retiring.slot] <= 1'b1;
                        if (atomic_kind(retiring.kind))
                            read_slot_free_retire[retiring.immediate[1:0]] <= 1'b1;
                        retire_discards <= 23'(!port_open);
                        retire_state <= RETIRE_IDLE;
                    end else if (failing_nak && state_request_retire) begin
                        retire_state <= RETIRE_READ;
                    end else begin
                        // The NAK that failed its QP ends the requests ahead of it
                        if (failing_nak) begin
                            state_request_retire <= 1'b1;
                            state_index_retire <= retiring.qp;
                            state_value_retire <= QP_ERROR;
                        end
                        retire_state <= RETIRE_SEND;
                    end
                end

                RETIRE_SEND: begin
                    if (tx_request_valid && tx_request_ready) begin
                        if (pending_valid && pending_qp == retiring.qp) begin
                            pending_valid <= 1'b0;
                            pending_count <= '0;
                            pending_urgent <= 1'b0;
                        end
                        if (retiring.kind == KIND_NAK)
                            count_naks <= count_naks + 32'd1;
                        retire_state <= RETIRE_IDLE;
                    end else if (!port_open) begin
                        // Discard a response that the builder has not taken, as in RETIRE_READ
                        if (retiring.kind == KIND_READ)
                            read_slot_free_retire[retiring.slot] <= 1'b1;
                        if (atomic_kind(retiring.kind))
                            read_slot_free_retire[retiring.immediate[1:0]] <= 1'b1;
                        retire_discards <= 23'd1;
                        retire_state <= RETIRE_IDLE;
                    end
                end

                RETIRE_FLUSH_READ: begin
                    send_psn_from_ram <= 1'b0;
                    send_opcode <= OP_ACK;
                    send_syndrome <= SYN_ACK;
                    send_psn <= pending_psn;
                    send_acked <= pending_psn;
                    send_length <= '0;
                    send_from_ram <= 1'b0;
                    if (port_open) begin
                        retire_state <= RETIRE_FLUSH_SEND;
                    end else begin
                        // Drop the acknowledgment of a lost port, counting each write it covers
                        pending_valid <= 1'b0;
                        pending_count <= '0;
                        pending_urgent <= 1'b0;
                        retire_discards <= pending_count;
                        retire_state <= retire_state_t'(retiring_flush_return ? RETIRE_READ : RETIRE_IDLE);
                    end
                end

                RETIRE_HOST_READ: begin
                    retire_state <= RETIRE_HOST_DONE;
                end

                RETIRE_HOST_DONE: begin
                    qp_read_done <= 1'b1;
                    qp_read_config.state <= (qp_state_receive == QP_FAILING) ? QP_ERROR : qp_state_receive;
                    qp_read_config.read_credit <= context_now.credit;
                    qp_read_config.pd <= context_now.pd;
                    qp_read_config.expected_psn <= context_now.expected;
                    qp_read_config.remote_qpn <= remote_read_data.qpn;
                    qp_read_config.remote_ip <= remote_read_data.ip;
                    qp_read_config.remote_mac <= remote_read_data.mac;
                    qp_read_config.remote_udp_port <= remote_read_data.udp_port;
                    qp_read_acknowledged_psn <= acked_read_data;
                    qp_read_outstanding <= reads_host;
                    host_read_served <= 1'b1;
                    retire_state <= RETIRE_IDLE;
                end

                RETIRE_FLUSH_SEND: begin
                    if (tx_request_valid && tx_request_ready) begin
                        pending_valid <= 1'b0;
                        pending_count <= '0;
                        pending_urgent <= 1'b0;
                        // Return to the entry that forced the flush, if any
                        retire_state <= retire_state_t'(retiring_flush_return ? RETIRE_READ : RETIRE_IDLE);
                    end else if (!port_open) begin
                        // Drop the acknowledgment that the builder has not taken, counting each write
                        pending_valid <= 1'b0;
                        pending_count <= '0;
                        pending_urgent <= 1'b0;
                        retire_discards <= pending_count;
                        retire_state <= retire_state_t'(retiring_flush_return ? RETIRE_READ : RETIRE_IDLE);
                    end
                end

                default: retire_state <= RETIRE_IDLE;
            endcase
        end
    end

    // Count the responses handed to the frame builder
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            count_read_responses <= '0;
            count_acks <= '0;
        end else if (tx_request_valid && tx_request_ready) begin
            if (send_opcode == OP_READ_RESPONSE)
                count_read_responses <= count_read_responses + 32'd1;
            if (send_opcode == OP_ACK)
                count_acks <= count_acks + 32'd1;
        end
    end

    // Count requests dropped unanswered while the port is closed
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            count_discards <= '0;
        else
            count_discards <= count_discards + 32'(issue_discard) + 32'(retire_discards);
    end

    // A flush started from RETIRE_READ goes back there for the entry it held
    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            retiring_flush_return <= 1'b0;
        else if (retire_state == RETIRE_IDLE)
            retiring_flush_return <= 1'b0;
        else if (retire_state == RETIRE_READ)
            retiring_flush_return <= 1'b1;
    end

    // Port loss and reset sweeps
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            port_state <= PORT_SWEEP_RESET;
            sweep_index <= '0;
            state_request_sweep <= 1'b0;
            event_request_sweep <= 1'b0;
            rx_reset_request <= 1'b1;
            count_port_losses <= '0;
        end else begin
            if (state_grant_sweep)
                state_request_sweep <= 1'b0;
            if (event_grant_sweep)
                event_request_sweep <= 1'b0;

            case (port_state)
                PORT_SWEEP_RESET: begin
                    // Clear every QP to RESET before the port opens
                    if (!state_request_sweep) begin
                        if (sweep_index == 9'd256) begin
                            sweep_index <= '0;
                            port_state <= PORT_FIRST_UP;
                        end else begin
                            state_request_sweep <= 1'b1;
                            state_index_sweep <= sweep_index[7:0];
                            state_value_sweep <= QP_RESET;
                            sweep_index <= sweep_index + 9'd1;
                        end
                    end
                end

                PORT_FIRST_UP: begin
                    // Open after power-up or a core reset without an event
                    if (!port_down) begin
                        rx_reset_request <= 1'b0;
                        port_state <= PORT_OPEN;
                    end
                end

                PORT_OPEN: begin
                    rx_reset_request <= 1'b0;
                    if (port_down) begin
                        rx_reset_request <= 1'b1;
                        sweep_index <= '0;
                        down_code <= port_down_code;
                        count_port_losses <= count_port_losses + 32'd1;
                        port_state <= PORT_DOWN_EVENT;
                    end
                end

                PORT_FAIL_SWEEP: begin
                    // Fail every ready QP of the port, one event each
                    if (!state_request_sweep && !event_request_sweep) begin
                        if (sweep_index == 9'd256) begin
                            port_state <= PORT_DRAIN;
                        end else begin
                            // Load the request words at every index, so that only the flags wait for the state
                            state_index_sweep <= sweep_index[7:0];
                            state_value_sweep <= QP_ERROR;
                            event_data_sweep <= qp_error_event(sweep_index[7:0], SYN_NAK_OPERATE);
                            if (qp_state_sweep == QP_READY) begin
                                state_request_sweep <= 1'b1;
                                event_request_sweep <= 1'b1;
                            end
                            if (qp_state_sweep == QP_FAILING)
                                state_request_sweep <= 1'b1;
                            sweep_index <= sweep_index + 9'd1;
                        end
                    end
                end

                PORT_DRAIN: begin
                    // Wait for every held use count to be released
                    if (rx_state == RX_IDLE && !issue_head_valid && issue_state == ISSUE_IDLE
                            && !retire_head_valid && retire_state == RETIRE_IDLE && !pending_valid && mover_idle)
                        port_state <= PORT_WAIT_UP;
                end

                PORT_DOWN_EVENT: begin
                    if (!event_request_sweep) begin
                        event_request_sweep <= 1'b1;
                        event_data_sweep.word0 <= {16'd0, down_code, EVENT_PORT_DOWN};
                        event_data_sweep.word1 <= 32'(PORT);
                        port_state <= PORT_FAIL_SWEEP;
                    end
                end

                PORT_WAIT_UP: begin
                    if (!port_down && !event_request_sweep) begin
                        rx_reset_request <= 1'b0;
                        port_state <= PORT_UP_EVENT;
                    end
                end

                PORT_UP_EVENT: begin
                    event_request_sweep <= 1'b1;
                    event_data_sweep.word0 <= {24'd0, EVENT_PORT_UP};
                    event_data_sweep.word1 <= 32'(PORT);
                    port_state <= PORT_OPEN;
                end

                default: port_state <= PORT_SWEEP_RESET;
            endcase
        end
    end

endmodule
