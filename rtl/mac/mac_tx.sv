// RGMII transmit

module mac_tx
  import mac_pkg::*;
#(
    parameter int DEPTH_LOG2 = 9
) (
    input  logic                   clk_tx,
    input  logic                   tx_rst,

    input  logic                   fifo_valid,
    output logic                   fifo_ready,
    input  tx_word_t               fifo_data,
    input  logic                   fifo_reset,
    input  logic [DEPTH_LOG2:0]    frames_gray,

    output logic [4:0]             tx_rise,
    output logic [4:0]             tx_fall,
    output logic                   frame_ended,

    output logic [TX_COUNTERS-1:0][31:0] counters
);

    localparam int PW = DEPTH_LOG2 + 1;

    // Frames complete in the FIFO
    logic [PW-1:0] frames_gray_seen;
    logic [PW-1:0] frames_written;
    logic [PW-1:0] frames_started;
    logic          frame_pending;
    logic          frame_available;

    sync_bits #(.WIDTH(PW)) frames_sync (
        .clk(clk_tx), .rst(fifo_reset), .in(frames_gray), .out(frames_gray_seen)
    );

    // A late frame_available is harmless, since a frame start always follows a full gap.
    // The extra stage gives the trailer lookahead below time to see the second word
    // of a frame that arrives in an empty FIFO.
    always_ff @(posedge clk_tx or posedge fifo_reset) begin
        if (fifo_reset) begin
            frames_written  <= '0;
            frame_pending   <= 1'b0;
            frame_available <= 1'b0;
        end else begin
            for (int bit_index = 0; bit_index < PW; bit_index++)
                frames_written[bit_index] <= ^(frames_gray_seen >> bit_index);
            frame_pending   <= (frames_written != frames_started);
            frame_available <= frame_pending;
        end
    end

    // Stage one word ahead of the serializer
    tx_word_t   staged;
    logic       staged_valid;
    logic       take;

    assign fifo_ready = !staged_valid;

    always_ff @(posedge clk_tx or posedge fifo_reset) begin
        if (fifo_reset)
            staged_valid <= 1'b0;
        else if (fifo_valid && fifo_ready)
            staged_valid <= 1'b1;
        else if (take)
            staged_valid <= 1'b0;
    end

    always_ff @(posedge clk_tx) begin
        if (fifo_valid && fifo_ready)
            staged <= fifo_data;
    end

    // Frame states
    typedef enum logic [2:0] {
        IDLE,
        PREAMBLE,
        DATA,
        PAD,
        FCS,
        ABORT
    } state_t;

    state_t      state;
    logic [2:0]  step;
    logic [3:0]  gap;
    logic [63:0] word;
    logic [7:0]  word_trailer;
    logic [3:0]  word_bytes;
    logic        word_final;
    logic        word_last;
    logic        word_error;
    logic [10:0] length;
    logic [31:0] crc;
    logic [31:0] trailer_crc;
    logic [7:0]  out_byte;
    logic        out_enable;
    logic        out_control;
    logic        start;
    logic        next_word;
    logic [7:0]  data_byte;

    assign start     = (state == IDLE) && (gap == 4'(GAP_BYTES - 1)) && frame_available && staged_valid;
    assign next_word = (state == DATA) && word_final && !word_last && staged_valid;
    assign take      = start || next_word;
    assign data_byte = (state == PAD) ? 8'h00 : word_trailer[0] ? ~trailer_crc[7:0] : word[7:0];

    // Mark the trailer lanes of each word as it is loaded. When the last word
    // holds fewer than four bytes, the trailer begins in the word before it, so
    // the next word is looked at in the FIFO output, registered first because
    // the block RAM read is slow. A frame starts only once it is whole in the
    // FIFO, so the next word has reached that register by every take.
    logic       next_valid;
    logic       next_last;
    logic [2:0] next_count;
    logic [7:0] trailer_lanes;

    always_ff @(posedge clk_tx) begin
        next_valid <= fifo_valid;
        next_last  <= fifo_data.last;
        next_count <= fifo_data.count;
    end

    always_comb begin
        trailer_lanes = 8'h00;
        if (staged.last) begin
            if (staged.count != 3'd0 && staged.count < 3'(TRAILER_BYTES))
                trailer_lanes = keep_of_count(staged.count);
            else
                trailer_lanes = 8'h0F << (staged.count - 3'(TRAILER_BYTES));
        end else if (next_valid && next_last && next_count != 3'd0 && next_count < 3'(TRAILER_BYTES)) begin
            trailer_lanes = 8'hF0 << next_count;
        end
    end

    // Count events
    logic        count_frame;
    logic [10:0] counted_length;
    logic        frame_live;

    always_ff @(posedge clk_tx or posedge tx_rst) begin
        if (tx_rst) begin
            state          <= IDLE;
            step           <= 3'd0;
            gap            <= 4'(GAP_BYTES - 1);
            out_byte       <= 8'h00;
            out_enable     <= 1'b0;
            out_control    <= 1'b0;
            frames_started <= '0;
            count_frame    <= 1'b0;
            frame_ended    <= 1'b0;
            frame_live     <= 1'b0;
        end else begin
            count_frame <= 1'b0;
            frame_ended <= 1'b0;

            // A frame still on the line when the FIFO resets is never reported as ended
            if (fifo_reset) begin
                frames_started <= '0;
                frame_live     <= 1'b0;
            end else if (start) begin
                frames_started <= frames_started + 1'b1;
                frame_live     <= 1'b1;
            end

            case (state)
                IDLE: begin
                    out_enable  <= 1'b0;
                    out_control <= 1'b0;
                    if (start)
                        state <= PREAMBLE;
                    else if (gap != 4'(GAP_BYTES - 1))
                        gap <= gap + 1'b1;
                    step <= 3'd0;
                end

                PREAMBLE: begin
                    out_enable  <= 1'b1;
                    out_control <= 1'b1;
                    out_byte    <= (step == 3'(PREAMBLE_BYTES)) ? SFD_BYTE : PREAMBLE_BYTE;
                    step        <= step + 1'b1;
                    if (fifo_reset)
                        state <= ABORT;
                    else if (step == 3'(PREAMBLE_BYTES))
                        state <= DATA;
                end

                DATA: begin
                    out_enable  <= 1'b1;
                    out_control <= 1'b1;
                    out_byte    <= data_byte;
                    step        <= 3'd0;
                    if (fifo_reset) begin
                        state <= ABORT;
                    end else if (word_final) begin
                        if (word_last && length < 11'(PAD_TO - 1))
                            state <= PAD;
                        else if (word_last)
                            state <= FCS;
                        else if (!next_word) begin
                            state       <= ABORT;
                            frame_ended <= frame_live;
                        end
                    end
                end

                PAD: begin
                    out_enable  <= 1'b1;
                    out_control <= 1'b1;
                    out_byte    <= data_byte;
                    if (length == 11'(PAD_TO - 1))
                        state <= FCS;
                end

                FCS: begin
                    out_enable  <= 1'b1;
                    out_control <= !word_error;
                    out_byte    <= crc[7:0] ^ {8{!word_error}};
                    step        <= step + 1'b1;
                    if (step == 3'(FCS_BYTES - 1)) begin
                        state       <= IDLE;
                        gap         <= 4'd0;
                        count_frame <= !word_error;
                        frame_ended <= frame_live;
                    end
                end

                ABORT: begin
                    // Send one error byte so the PHY corrupts the frame on the line
                    out_enable  <= 1'b1;
                    out_control <= 1'b0;
                    state       <= IDLE;
                    gap         <= 4'd0;
                end

                default: state <= IDLE;
            endcase
        end
    end

    // Word, length and CRCs. The trailer takes the place of the last four data
    // bytes, so the FCS covers it as sent.
    always_ff @(posedge clk_tx) begin
        if (take) begin
            word         <= staged.data;
            word_trailer <= trailer_lanes;
            word_bytes   <= (staged.count == 3'd0) ? 4'd8 : {1'b0, staged.count};
            word_final   <= (staged.count == 3'd1);
            word_last    <= staged.last;
            word_error   <= staged.error;
        end else if (state == DATA) begin
            word         <= word >> 8;
            word_trailer <= word_trailer >> 1;
            word_bytes   <= word_bytes - 1'b1;
            word_final   <= (word_bytes == 4'd2);
        end

        if (state == PREAMBLE) begin
            trailer_crc <= 32'hFFFFFFFF;
        end else if (state == DATA && word_trailer[0]) begin
            trailer_crc <= trailer_crc >> 8;
        end else if (state == DATA && length >= 11'(TRAILER_START)) begin
            trailer_crc <= crc32_byte(trailer_crc, word[7:0]);
        end

        if (state == PREAMBLE) begin
            length <= 11'd0;
            crc    <= 32'hFFFFFFFF;
        end else if (state == DATA || state == PAD) begin
            length <= length + 1'b1;
            crc    <= crc32_byte(crc, data_byte);
        end else if (state == FCS) begin
            crc <= crc >> 8;
        end

        if (state == FCS && step == 3'd0)
            counted_length <= length + 11'(FCS_BYTES);
    end

    // TX_CTL carries TX_EN on the rising edge and TX_EN xor TX_ER on the falling edge
    assign tx_rise = {out_enable, out_byte[3:0]};
    assign tx_fall = {out_control, out_byte[7:4]};

    // Statistics, cleared by a reset of the transmit domain
    logic [31:0] frames;
    logic [31:0] bytes;

    always_ff @(posedge clk_tx or posedge tx_rst) begin
        if (tx_rst) begin
            frames <= '0;
            bytes  <= '0;
        end else if (count_frame) begin
            frames <= frames + 1'b1;
            bytes  <= bytes + {21'd0, counted_length};
        end
    end

    assign counters = {bytes, frames};

endmodule
