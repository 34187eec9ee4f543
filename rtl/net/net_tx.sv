// UDP/IPv4 transmit builder

module net_tx
  import rnic_pkg::*;
#(
    parameter bit ATOMICS = 1'b0
) (
    input  logic        clk,
    input  logic        rst,

    input  logic [47:0] port_mac,
    input  logic [31:0] port_ip,
    input  logic [15:0] udp_port,

    input  logic        request_valid,
    output logic        request_ready,
    input  tx_request_t request,

    output logic        read_buffer_enable,
    output logic [1:0]  read_buffer_slot,
    output logic [6:0]  read_buffer_word,
    input  logic [63:0] read_buffer_data,

    output logic        slot_done_valid,
    output logic [1:0]  slot_done_slot,

    output logic        out_valid,
    input  logic        out_ready,
    output beat_t       out_beat
);

    localparam int FIFO_DEPTH_LOG2 = 3;
    localparam int TRAILER_BYTES   = 4;

    function automatic logic [63:0] to_lanes(input logic [63:0] network);
        logic [63:0] result;
        for (int index = 0; index < 8; index++)
            result[8*index +: 8] = network[8*(7-index) +: 8];
        return result;
    endfunction

    function automatic logic [7:0] lane_mask(input logic [2:0] last_lane);
        return 8'hFF >> (3'd7 - last_lane);
    endfunction

    typedef enum logic [1:0] {
        IDLE,
        PREPARE,
        STREAM,
        FINISH
    } state_t;

    state_t     state;
    logic [7:0] issue_index;

    // Copy the reset into one flip-flop for the handshakes and the output queue, so that the
    // long reset net drives only clears here. The copy releases a cycle after the reset, and it
    // starts set because the flip-flop powers up at its set value.
    /* verilator lint_off PROCASSINIT */
    logic rst_copy = 1'b1;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk or posedge rst) begin
        if (rst)
            rst_copy <= 1'b1;
        else
            rst_copy <= 1'b0;
    end

    // Accept a request
    tx_request_t request_held;

    assign request_ready = !rst_copy && state == IDLE;

    always_ff @(posedge clk) begin
        if (request_valid && request_ready)
            request_held <= request;
    end

    // Size the frame while in PREPARE. The trailer is sent as four zero bytes
    // for the MAC to fill in.
    logic [10:0] payload_length;
    logic [7:0]  covered_end;
    logic [7:0]  end_word;
    logic [2:0]  trailer_lane;
    logic [15:0] ip_total;
    logic [15:0] udp_length;
    logic [15:0] checksum_term;
    logic [16:0] checksum_sum;
    logic [15:0] checksum;

    assign ip_total   = 16'd62 + 16'(payload_length);
    assign udp_length = 16'd42 + 16'(payload_length);
    assign checksum   = ~checksum_sum[15:0];

    // An ATOMIC_ACK carries its word from a read slot like a READ_RESPONSE
    logic carries_payload;
    assign carries_payload = request_held.opcode == OP_READ_RESPONSE
                          || (ATOMICS && request_held.opcode == OP_ATOMIC_ACK);

    always_ff @(posedge clk) begin
        payload_length <= carries_payload ? request_held.length : 11'd0;
        covered_end    <= 8'((payload_length + 11'd71) >> 3);
        end_word       <= 8'((payload_length + 11'd75) >> 3);
        trailer_lane   <= payload_length[2:0];
    end

    // Sum the IPv4 header one word a cycle in PREPARE, with the carry wrapped
    // around, starting from the constant words. Identification is 0, as DF is
    // set. The total length goes last and is small, so one step with a zero
    // word folds the last carry in for good.
    always_comb begin
        case (issue_index[2:0])
            3'd1:    checksum_term = port_ip[31:16];
            3'd2:    checksum_term = port_ip[15:0];
            3'd3:    checksum_term = request_held.destination_ip[31:16];
            3'd4:    checksum_term = request_held.destination_ip[15:0];
            3'd5:    checksum_term = ip_total;
            default: checksum_term = 16'd0;
        endcase
    end

    always_ff @(posedge clk) begin
        if (state == PREPARE && issue_index == 8'd0)
            checksum_sum <= 17'h4500 + 17'h4000 + 17'h4011;
        else if (state == PREPARE)
            checksum_sum <= {1'b0, checksum_sum[15:0]} + {1'b0, checksum_term} + {16'd0, checksum_sum[16]};
    end

    // Issue word indices, with room kept in the output FIFO for every word in flight
    logic                     issue;
    logic                     fetched_valid;
    logic [7:0]               fetched_index;
    logic                     formed_valid;
    logic [7:0]               formed_index;
    logic [63:0]              formed_data;
    logic [FIFO_DEPTH_LOG2:0] fifo_level;
    logic [FIFO_DEPTH_LOG2+1:0] in_flight;

    assign in_flight = {1'b0, fifo_level} + {{(FIFO_DEPTH_LOG2+1){1'b0}}, fetched_valid}
                     + {{(FIFO_DEPTH_LOG2+1){1'b0}}, formed_valid};
    assign issue     = state == STREAM && in_flight < (FIFO_DEPTH_LOG2+2)'(2**FIFO_DEPTH_LOG2);

    assign read_buffer_enable = issue && issue_index >= 8'd9 && issue_index <= covered_end;
    assign read_buffer_slot   = request_held.read_slot;
    assign read_buffer_word   = 7'(issue_index - 8'd9);

    // Build the header words
    logic [63:0] header_word;
    always_comb begin
        case (fetched_index[3:0])
            4'd0: header_word = to_lanes({request_held.destination_mac, port_mac[47:32]});
            4'd1: header_word = to_lanes({port_mac[31:0], 16'h0800, 8'h45, 8'h00});
            4'd2: header_word = to_lanes({ip_total, 16'd0, 16'h4000, 8'd64, 8'd17});
            4'd3: header_word = to_lanes({checksum, port_ip, request_held.destination_ip[31:16]});
            4'd4: header_word = to_lanes({request_held.destination_ip[15:0], udp_port,
                                       request_held.destination_udp_port, udp_length});
            4'd5: header_word = to_lanes({16'd0, request_held.opcode, request_held.flags,
                                       request_held.destination_qpn, request_held.psn[23:16]});
            4'd6: header_word = to_lanes({request_held.psn[15:0], 48'd0});
            4'd7: header_word = to_lanes({48'd0, 5'd0, payload_length});
            default: header_word = to_lanes({request_held.syndrome,
                                          request_held.acknowledged_psn, 32'd0});
        endcase
    end

    // Clear the bytes past the payload, where the trailer goes
    logic [63:0] payload_word;
    always_comb begin
        payload_word = read_buffer_data;
        for (int lane = 0; lane < 8; lane++)
            if (fetched_index > covered_end
                || (fetched_index == covered_end && trailer_lane != 3'd0 && 3'(lane) >= trailer_lane))
                payload_word[8*lane +: 8] = 8'd0;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            fetched_valid  <= 1'b0;
            formed_valid  <= 1'b0;
            slot_done_valid <= 1'b0;
        end else begin
            fetched_valid  <= issue;
            formed_valid  <= fetched_valid;
            slot_done_valid <= fetched_valid && fetched_index == covered_end && carries_payload;
        end
    end

    always_ff @(posedge clk) begin
        fetched_index       <= issue_index;
        formed_index       <= fetched_index;
        formed_data        <= fetched_index < 8'd9 ? header_word : payload_word;
        slot_done_slot <= request_held.read_slot;
    end

    // Step through the frame
    logic formed_last;

    assign formed_last = formed_index == end_word;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state       <= IDLE;
            issue_index <= '0;
        end else begin
            case (state)
                IDLE: if (request_valid && request_ready) begin
                    state       <= PREPARE;
                    issue_index <= '0;
                end
                // Stay for the seven steps of the header sum
                PREPARE: begin
                    issue_index <= issue_index + 1'b1;
                    if (issue_index == 8'd6) begin
                        state       <= STREAM;
                        issue_index <= '0;
                    end
                end
                STREAM: if (issue) begin
                    issue_index <= issue_index + 1'b1;
                    if (issue_index == end_word)
                        state <= FINISH;
                end
                FINISH: if (formed_valid && formed_last)
                    state <= IDLE;
                default: state <= IDLE;
            endcase
        end
    end

    // Queue the words, the last one cut after the trailer
    logic [7:0]  fifo_keep;
    logic [72:0] fifo_out;

    assign fifo_keep = formed_last ? lane_mask(trailer_lane + 3'(TRAILER_BYTES - 1)) : 8'hFF;

    sync_fifo #(.WIDTH(73), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) output_fifo (
        .clk(clk),
        .rst(rst_copy),
        .write_valid(formed_valid),
        /* verilator lint_off PINCONNECTEMPTY */
        .write_ready(),
        /* verilator lint_on PINCONNECTEMPTY */
        .write_data({formed_data, fifo_keep, formed_last}),
        .read_valid(out_valid),
        .read_ready(out_ready),
        .read_data(fifo_out),
        .level(fifo_level)
    );

    assign out_beat.data  = fifo_out[72:9];
    assign out_beat.keep  = fifo_out[8:1];
    assign out_beat.last  = fifo_out[0];
    assign out_beat.error = 1'b0;

endmodule
