// UDP/IPv4 receive parser

module net_rx
  import rnic_pkg::*;
#(
    parameter logic [1:0] PORT      = 2'd0,
    parameter int         FCS_BYTES = 0,
    parameter bit         ATOMICS   = 1'b0
) (
    input  logic        clk,
    input  logic        rst,

    input  logic [47:0] port_mac,
    input  logic [31:0] port_ip,
    input  logic [15:0] udp_port,

    input  logic        in_valid,
    output logic        in_ready,
    input  beat_t       in_beat,
    input  logic        in_trailer_error,

    output logic        header_valid,
    input  logic        header_ready,
    output rx_header_t  header,

    output logic        payload_valid,
    input  logic        payload_ready,
    output logic [63:0] payload_data,
    output logic [7:0]  payload_keep,
    output logic        payload_last,

    output logic        verdict_valid,
    input  logic        verdict_ready,
    output rx_verdict_t verdict,

    output logic        drop,
    output logic [3:0]  drop_reason,
    output logic [31:0] drop_count,
    output logic [31:0] crc_error_count
);

    localparam logic [3:0] DROP_MAC_ERROR       = 4'd1;
    localparam logic [3:0] DROP_DESTINATION_MAC = 4'd2;
    localparam logic [3:0] DROP_ETHERTYPE       = 4'd3;
    localparam logic [3:0] DROP_IP_FORMAT       = 4'd4;
    localparam logic [3:0] DROP_IP_CHECKSUM     = 4'd5;
    localparam logic [3:0] DROP_DESTINATION_IP  = 4'd6;
    localparam logic [3:0] DROP_PROTOCOL        = 4'd7;
    localparam logic [3:0] DROP_UDP_PORT        = 4'd8;
    localparam logic [3:0] DROP_LENGTH          = 4'd9;
    localparam logic [3:0] DROP_DESTINATION_QP  = 4'd10;
    localparam logic [3:0] DROP_RUNT            = 4'd11;

    // Largest UDP length, with extension, 1,024 bytes of payload and trailer
    localparam logic [15:0] UDP_LENGTH_MAX = 16'd1090;

    typedef struct packed {
        logic destination_mac;
        logic ethertype;
        logic ip_format;
        logic ip_checksum;
        logic destination_ip;
        logic protocol;
        logic udp_port;
        logic length;
        logic destination_qp;
    } drop_checks_t;

    typedef struct packed {
        logic opcode;
        logic length;
        logic payload;
        logic address;
        logic extension;
        logic extension_content;
    } format_checks_t;

    typedef struct packed {
        logic [15:0] ip_payload;
        logic [15:0] udp_length;
        logic [10:0] payload_length;
        logic [10:0] last_covered;
        logic [10:0] frame_end;
    } lengths_t;

    function automatic logic [15:0] fold_sum(input logic [19:0] sum);
        logic [16:0] once;
        once = {1'b0, sum[15:0]} + {13'd0, sum[19:16]};
        return once[15:0] + {15'd0, once[16]};
    endfunction

    function automatic logic [7:0] lane_mask(input logic [2:0] last_lane);
        return 8'hFF >> (3'd7 - last_lane);
    endfunction

    function automatic logic is_write(input logic [7:0] opcode);
        return opcode == OP_WRITE || opcode == OP_WRITE_NOTIFY;
    endfunction

    // Atomics are requests only in the field image
    function automatic logic is_atomic(input logic [7:0] opcode);
        return ATOMICS && (opcode == OP_CMP_SWAP || opcode == OP_FETCH_ADD);
    endfunction

    function automatic logic is_request(input logic [7:0] opcode);
        return is_write(opcode) || opcode == OP_READ_REQUEST || is_atomic(opcode);
    endfunction

    // Copy the reset into one flip-flop for the handshakes, so that the long reset net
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

    // Register the input beat
    logic       beat_valid;
    beat_t      beat;
    logic       beat_trailer_error;
    logic [8:0] beat_index;
    logic [8:0] next_index;
    logic       advance;
    logic       can_process;

    assign in_ready = !rst_copy && (!beat_valid || can_process);
    assign advance  = beat_valid && can_process;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            beat_valid <= 1'b0;
            next_index <= '0;
        end else begin
            if (in_valid && in_ready) begin
                beat_valid <= 1'b1;
                next_index <= in_beat.last ? 9'd0 : (next_index == 9'h1FF ? next_index : next_index + 1'b1);
            end else if (advance) begin
                beat_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid && in_ready) begin
            beat               <= in_beat;
            beat_trailer_error <= in_trailer_error;
            beat_index         <= next_index;
        end
    end

    // Split the beat into byte lanes
    logic [7:0][7:0] b;
    assign b = beat.data;

    // Capture fields and run the checks word by word
    rx_header_t     fields, fields_next;
    drop_checks_t   drops, drops_next;
    format_checks_t faults, faults_next;
    lengths_t       lengths, lengths_next;
    logic [19:0]    checksum_sum, checksum_sum_next;
    logic           address_high, address_high_next;

    logic request_op;
    logic write_op;
    logic atomic_op;
    assign request_op = is_request(fields.opcode);
    assign write_op   = is_write(fields.opcode);
    assign atomic_op  = is_atomic(fields.opcode);

    always_comb begin
        fields_next       = fields;
        drops_next        = (beat_index == 9'd0) ? '0 : drops;
        faults_next       = (beat_index == 9'd0) ? '0 : faults;
        lengths_next      = lengths;
        checksum_sum_next = checksum_sum;
        address_high_next = address_high;

        case (beat_index)
            // Check the destination MAC
            9'd0: begin
                drops_next.destination_mac = {b[0], b[1], b[2], b[3], b[4], b[5]} != port_mac;
                fields_next.source_mac[47:32] = {b[6], b[7]};
            end

            // Check EtherType, version and IHL
            9'd1: begin
                fields_next.source_mac[31:0] = {b[0], b[1], b[2], b[3]};
                drops_next.ethertype = {b[4], b[5]} != 16'h0800;
                drops_next.ip_format = b[6] != 8'h45;
                checksum_sum_next = {4'd0, b[6], b[7]};
            end

            // Check fragment and protocol
            9'd2: begin
                lengths_next.ip_payload = {b[0], b[1]} - 16'd20;
                drops_next.ip_format = drops.ip_format || b[4][5:0] != 6'd0 || b[5] != 8'd0;
                drops_next.protocol = b[7] != 8'd17;
                checksum_sum_next = checksum_sum
                    + {4'd0, b[0], b[1]} + {4'd0, b[2], b[3]}
                    + {4'd0, b[4], b[5]} + {4'd0, b[6], b[7]};
            end

            // Check the upper destination IP
            9'd3: begin
                fields_next.source_ip = {b[2], b[3], b[4], b[5]};
                drops_next.destination_ip = {b[6], b[7]} != port_ip[31:16];
                checksum_sum_next = checksum_sum
                    + {4'd0, b[0], b[1]} + {4'd0, b[2], b[3]}
                    + {4'd0, b[4], b[5]} + {4'd0, b[6], b[7]};
            end

            // Check the rest of IPv4 and UDP
            9'd4: begin
                drops_next.destination_ip = drops.destination_ip || {b[0], b[1]} != port_ip[15:0];
                fields_next.source_udp_port = {b[2], b[3]};
                drops_next.udp_port = {b[4], b[5]} != udp_port;
                lengths_next.udp_length = {b[6], b[7]};
                drops_next.length = lengths.ip_payload != {b[6], b[7]}
                                 || {b[6], b[7]} > UDP_LENGTH_MAX;
                checksum_sum_next = checksum_sum + {4'd0, b[0], b[1]};
            end

            // Check opcode and QP, derive lengths
            9'd5: begin
                fields_next.opcode = b[2];
                fields_next.flags = b[3];
                fields_next.extension = b[3][FLAG_READ_EXT];
                fields_next.qp = b[6];
                fields_next.psn[23:16] = b[7];
                fields_next.extension_key = '0;
                fields_next.extension_address = '0;
                fields_next.extension_length = '0;
                drops_next.ip_checksum = fold_sum(checksum_sum) != 16'hFFFF;
                drops_next.length = drops.length
                    || lengths.udp_length < (b[3][FLAG_READ_EXT] ? 16'd66 : 16'd42);
                faults_next.opcode = !is_request(b[2]);
                drops_next.destination_qp = b[4] != 8'd0 || b[5][7:2] != 6'd0 || b[5][1:0] != PORT;
                faults_next.extension = b[3][FLAG_READ_EXT] && !is_write(b[2]);
                lengths_next.payload_length = 11'(lengths.udp_length
                    - (b[3][FLAG_READ_EXT] ? 16'd66 : 16'd42));
                lengths_next.last_covered  = 11'(lengths.udp_length + 16'd29);
                lengths_next.frame_end     = 11'(lengths.udp_length + 16'd33 + 16'(FCS_BYTES));
            end

            // Capture PSN and key
            9'd6: begin
                fields_next.psn[15:0] = {b[0], b[1]};
                fields_next.key = {b[2], b[3], b[4], b[5]};
                address_high_next = b[6] != 8'd0 || b[7] != 8'd0;
            end

            // Check address and lengths
            9'd7: begin
                fields_next.address = {b[2][3:0], b[3], b[4], b[5]};
                fields_next.length = {b[6][2:0], b[7]};
                faults_next.address = request_op && (address_high || b[0] != 8'd0
                                                     || b[1] != 8'd0 || b[2][7:4] != 4'd0);
                faults_next.length = request_op
                    && ({b[6], b[7]} == 16'd0 || {b[6], b[7]} > 16'(MAX_PAYLOAD));
                faults_next.payload = write_op ? lengths.payload_length != 11'({b[6], b[7]})
                                                 || {b[6], b[7]} > 16'(MAX_PAYLOAD)
                                               : lengths.payload_length != 11'd0;

                // Hold an atomic to one aligned word: length 8, and a payload of two operands or one
                if (atomic_op) begin
                    faults_next.address = faults_next.address || b[5][2:0] != 3'd0;
                    faults_next.length  = {b[6], b[7]} != 16'd8;
                    faults_next.payload = lengths.payload_length
                                          != (fields.opcode == OP_CMP_SWAP ? 11'd16 : 11'd8);
                end
            end

            // Capture the immediate
            9'd8: begin
                fields_next.immediate = {b[4], b[5], b[6], b[7]};
            end

            // Check the extension opcode
            9'd9: if (fields.extension) begin
                fields_next.extension_key = {b[4], b[5], b[6], b[7]};
                faults_next.extension_content = faults.extension_content || b[0] != OP_READ_REQUEST;
            end

            // Check the extension address
            9'd10: if (fields.extension) begin
                fields_next.extension_address = {b[4][3:0], b[5], b[6], b[7]};
                faults_next.extension_content = faults.extension_content
                    || {b[0], b[1], b[2], b[3], b[4][7:4]} != 36'd0;
            end

            // Check the extension length
            9'd11: if (fields.extension) begin
                fields_next.extension_length = {b[0][2:0], b[1]};
                faults_next.extension_content = faults.extension_content
                    || {b[0], b[1]} == 16'd0 || {b[0], b[1]} > 16'(MAX_PAYLOAD);
            end

            default: ;
        endcase

        // A faulty extension fails only its read, so it stays out of the frame's verdict
        fields_next.malformed = faults_next.opcode || faults_next.length || faults_next.payload
                                || faults_next.address || faults_next.extension;
        fields_next.extension_malformed = faults_next.extension_content;
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            fields       <= fields_next;
            drops        <= drops_next;
            faults       <= faults_next;
            lengths      <= lengths_next;
            checksum_sum <= checksum_sum_next;
            address_high <= address_high_next;
        end
    end

    // Locate the header end, payload end and frame end
    logic [8:0] header_index;
    logic [8:0] payload_start;
    logic [8:0] covered_end;
    logic [8:0] end_word;

    assign header_index  = fields.extension ? 9'd11 : 9'd8;
    assign payload_start = fields.extension ? 9'd12 : 9'd9;
    assign covered_end   = {1'b0, lengths.last_covered[10:3]};
    assign end_word      = {1'b0, lengths.frame_end[10:3]};

    // Compare the word position as the beat is loaded, so that the advance and push decisions
    // start from flip-flops. A beat loaded while word 5 captures the extension flag and the lengths
    // is word 6, which lies below the header word and the payload whatever their values, so the
    // old values give the same answers.
    logic at_start;
    logic at_header;
    logic within_header;
    logic in_payload;
    logic at_covered_end;
    logic at_end_word;

    always_ff @(posedge clk) begin
        if (in_valid && in_ready) begin
            at_start       <= next_index == 9'd0;
            at_header      <= next_index == header_index;
            within_header  <= next_index <= header_index;
            in_payload     <= next_index >= payload_start && next_index <= covered_end;
            at_covered_end <= next_index == covered_end;
            at_end_word    <= next_index == end_word;
        end
    end

    // Decide at the header word, or earlier if the frame ends
    logic       frame_live;
    logic       frame_owed;
    logic       decide;
    logic       accept_header;
    logic [3:0] reason;

    assign decide        = advance && within_header && (at_header || beat.last);
    assign accept_header = decide && !beat.last && drops == '0;

    // Report a drop one cycle later, from the settled checks
    logic drop_pending;
    logic drop_mac_error;

    always_comb begin
        if (drop_mac_error)
            reason = DROP_MAC_ERROR;
        else if (drops.destination_mac)
            reason = DROP_DESTINATION_MAC;
        else if (drops.ethertype)
            reason = DROP_ETHERTYPE;
        else if (drops.ip_format)
            reason = DROP_IP_FORMAT;
        else if (drops.ip_checksum)
            reason = DROP_IP_CHECKSUM;
        else if (drops.destination_ip)
            reason = DROP_DESTINATION_IP;
        else if (drops.protocol)
            reason = DROP_PROTOCOL;
        else if (drops.udp_port)
            reason = DROP_UDP_PORT;
        else if (drops.length)
            reason = DROP_LENGTH;
        else if (drops.destination_qp)
            reason = DROP_DESTINATION_QP;
        else
            reason = DROP_RUNT;
    end

    // Hold the header word until the previous verdict has been taken, so that the
    // transport never holds parts of two frames. The header is read straight from
    // the captured fields, so the next frame also waits until it has been taken.
    logic head_full;
    logic second_full;
    logic end_drop;
    logic end_length_drop;
    logic end_length_error;
    assign can_process = !second_full
                      && !(at_header && frame_owed)
                      && !(at_start && header_valid);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            drop_pending   <= 1'b0;
            end_drop       <= 1'b0;
            drop_mac_error <= 1'b0;
            drop           <= 1'b0;
            drop_reason    <= '0;
            drop_count     <= '0;
        end else begin
            drop_pending   <= decide && !accept_header;
            drop_mac_error <= beat.last && beat.error;
            end_drop       <= end_length_drop;
            drop           <= drop_pending || end_drop;
            if (drop_pending)
                drop_reason <= reason;
            else if (end_drop)
                drop_reason <= DROP_LENGTH;
            if (drop_pending || end_drop)
                drop_count <= drop_count + 1'b1;
        end
    end

    // Hand the header on
    logic header_held_next;
    assign header_held_next = header_valid && !header_ready;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            header_valid <= 1'b0;
        else if (accept_header)
            header_valid <= 1'b1;
        else if (header_ready)
            header_valid <= 1'b0;
    end

    assign header = fields;

    // Queue payload words two deep, so that in_ready depends on registers only. The
    // head entry drives the outputs and the second entry refills it, so every signal
    // to the transport leaves a flip-flop.
    logic        push;
    logic        pop;
    logic        head_next;
    logic [7:0]  push_keep;
    logic        push_last;
    logic [63:0] second_data;
    logic [7:0]  second_keep;
    logic        second_last;

    assign push = advance && frame_live && !fields.malformed && (write_op || atomic_op) && in_payload;
    assign push_last = at_covered_end || beat.last;
    assign push_keep = (at_covered_end ? lane_mask(lengths.last_covered[2:0]) : 8'hFF)
                     & (beat.last ? beat.keep : 8'hFF);

    assign pop       = payload_valid && payload_ready;
    assign head_next = second_full || push || (head_full && !pop);

    // Offer no word while the header is still waiting, so that it reaches the transport first
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            head_full     <= 1'b0;
            second_full   <= 1'b0;
            payload_valid <= 1'b0;
        end else begin
            head_full     <= head_next;
            second_full   <= head_full && !pop && (second_full || push);
            payload_valid <= head_next && !header_held_next;
        end
    end

    // Refill the head from the second entry, or from the beat when the queue runs dry
    always_ff @(posedge clk) begin
        if (!head_full || pop) begin
            payload_data <= second_full ? second_data : beat.data;
            payload_keep <= second_full ? second_keep : push_keep;
            payload_last <= second_full ? second_last : push_last;
        end
        if (push) begin
            second_data <= beat.data;
            second_keep <= push_keep;
            second_last <= push_last;
        end
    end

    // Give the verdict at the frame end, with the trailer check made by the MAC
    logic verdict_full;
    logic verdict_taken;

    // A frame that passed the header checks and whose end falls where the IPv4 total length does not
    // put it fails the length check there, and is counted as a header drop unless its FCS is bad
    assign end_length_error = !at_end_word || beat.keep != lane_mask(lengths.frame_end[2:0]);
    assign end_length_drop  = advance && beat.last && frame_live && !beat.error && end_length_error;
    assign verdict_taken    = verdict_valid && verdict_ready;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            frame_live      <= 1'b0;
            frame_owed      <= 1'b0;
            verdict_full    <= 1'b0;
            verdict_valid   <= 1'b0;
            crc_error_count <= '0;
        end else begin
            // Offer the verdict a cycle after the last word and the header have gone, which
            // keeps the transport's ready out of the valid
            verdict_valid <= verdict_full && !head_full && !header_valid && !verdict_taken;

            if (accept_header) begin
                frame_live <= 1'b1;
                frame_owed <= 1'b1;
            // Count a bad trailer only behind a good FCS and a good length. The trailer check of a frame
            // that ends in error (a bad FCS, a symbol error or a cut by a receive reset) means nothing.
            end else if (advance && beat.last && frame_live) begin
                frame_live   <= 1'b0;
                verdict_full <= 1'b1;
                if (beat_trailer_error && !beat.error && !end_length_error)
                    crc_error_count <= crc_error_count + 1'b1;
            end

            if (verdict_taken) begin
                verdict_full <= 1'b0;
                frame_owed   <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (advance && beat.last && frame_live) begin
            verdict.fcs_error    <= beat.error;
            verdict.crc_error    <= beat_trailer_error && !end_length_error;
            verdict.length_error <= end_length_error;
            verdict.overrun      <= 1'b0;
            verdict.good         <= !beat.error && !end_length_error && !beat_trailer_error;
        end
    end

endmodule
