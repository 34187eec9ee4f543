// RGMII receive

module mac_rx
  import mac_pkg::*;
#(
    parameter int DEPTH_LOG2 = 9
) (
    input  logic                   rx_clk,
    input  logic                   rx_rst,
    input  logic                   rx_link_rst,

    input  logic [4:0]             rx_rise,
    input  logic [4:0]             rx_fall,

    output logic                   fifo_valid,
    input  logic                   fifo_ready,
    output rx_word_t               fifo_data,
    input  logic [DEPTH_LOG2:0]    fifo_level,
    input  logic                   fifo_reset,

    output logic                   link_good,
    output logic                   clock_toggle,
    output logic                   receiving,

    output logic [RX_COUNTERS-1:0][31:0] counters
);

    // Assemble the byte, low nibble from the rising edge
    logic [7:0] rx_byte;
    logic       data_valid;
    logic       receive_error;

    always_ff @(posedge rx_clk) begin
        rx_byte <= {rx_fall[3:0], rx_rise[3:0]};
    end

    always_ff @(posedge rx_clk or posedge rx_link_rst) begin
        if (rx_link_rst) begin
            data_valid    <= 1'b0;
            receive_error <= 1'b0;
        end else begin
            data_valid    <= rx_rise[4];
            receive_error <= rx_rise[4] ^ rx_fall[4];
        end
    end

    // Take the in-band status once it repeats between frames
    logic [3:0] status_candidate;
    logic [3:0] status_repeats;
    logic [3:0] toggle_count;

    always_ff @(posedge rx_clk or posedge rx_link_rst) begin
        if (rx_link_rst) begin
            status_candidate <= 4'd0;
            status_repeats   <= 4'd0;
            link_good        <= 1'b0;
        end else if (!data_valid && !receive_error && rx_byte[3:0] == rx_byte[7:4]) begin
            if (rx_byte[3:0] != status_candidate) begin
                status_candidate <= rx_byte[3:0];
                status_repeats   <= 4'd1;
            end else if (status_repeats != 4'(STATUS_SAMPLES - 1)) begin
                status_repeats <= status_repeats + 1'b1;
            end else begin
                link_good <= (status_candidate == STATUS_GIGABIT);
            end
        end
    end

    // Divide RXC by 16 for the clock monitor
    always_ff @(posedge rx_clk or posedge rx_link_rst) begin
        if (rx_link_rst)
            toggle_count <= 4'd0;
        else
            toggle_count <= toggle_count + 1'b1;
    end

    assign clock_toggle = toggle_count[3];

    // Frame states
    typedef enum logic [1:0] {
        IDLE,
        PREAMBLE,
        FRAME,
        DISCARD
    } state_t;

    state_t      state;
    logic [31:0] crc;
    logic [31:0] trailer_crc;
    logic [10:0] length;
    logic        length_short;
    logic        length_full;
    logic        length_past_fcs;
    logic        length_in_trailer;
    logic [3:0][7:0] delay;
    logic [63:0] word;
    logic [3:0]  word_bytes;
    logic        symbol_error;
    logic        room;

    localparam int ROOM_LIMIT = 2**DEPTH_LOG2 - FRAME_WORDS - 2;

    // Check for room for a whole frame before it starts
    always_ff @(posedge rx_clk or posedge rx_rst) begin
        if (rx_rst)
            room <= 1'b0;
        else
            room <= fifo_ready && (fifo_level <= (DEPTH_LOG2+1)'(ROOM_LIMIT));
    end

    // Frame end classification
    logic frame_short;
    logic frame_crc_bad;
    logic frame_bad;
    logic trailer_bad;

    assign frame_short   = length_short;
    assign frame_crc_bad = (crc != CRC_RESIDUE);
    assign frame_bad     = frame_short || symbol_error || frame_crc_bad;
    assign trailer_bad   = (trailer_crc != CRC_RESIDUE);

    // Count events
    logic count_frame;
    logic count_error;
    logic count_overrun;

    always_ff @(posedge rx_clk or posedge rx_rst) begin
        if (rx_rst) begin
            state          <= IDLE;
            fifo_valid     <= 1'b0;
            count_frame    <= 1'b0;
            count_error    <= 1'b0;
            count_overrun  <= 1'b0;
        end else begin
            fifo_valid     <= 1'b0;
            count_frame    <= 1'b0;
            count_error    <= 1'b0;
            count_overrun  <= 1'b0;

            case (state)
                IDLE, PREAMBLE: begin
                    if (!data_valid) begin
                        state <= IDLE;
                    end else if (rx_byte == SFD_BYTE) begin
                        if (room) begin
                            state <= FRAME;
                        end else begin
                            state         <= DISCARD;
                            count_overrun <= 1'b1;
                        end
                    end else if (rx_byte == PREAMBLE_BYTE) begin
                        state <= PREAMBLE;
                    end else begin
                        state <= DISCARD;
                    end
                end

                FRAME: begin
                    if (fifo_reset) begin
                        state         <= DISCARD;
                        count_overrun <= 1'b1;
                    end else if (data_valid && length_full) begin
                        // Close the frame at the limit and ignore the rest of it
                        state       <= DISCARD;
                        fifo_valid  <= 1'b1;
                        count_error <= 1'b1;
                    end else if (data_valid && length_past_fcs && word_bytes == 4'd8) begin
                        fifo_valid <= 1'b1;
                    end else if (!data_valid) begin
                        state       <= IDLE;
                        fifo_valid  <= (word_bytes != 4'd0);
                        count_error <= frame_bad;
                        count_frame <= !frame_bad;
                    end
                end

                DISCARD: begin
                    if (!data_valid)
                        state <= IDLE;
                end

                default: state <= IDLE;
            endcase
        end
    end

    // Flag a frame in reception for the core, which counts the frame that a reset cuts
    always_ff @(posedge rx_clk or posedge rx_rst) begin
        if (rx_rst)
            receiving <= 1'b0;
        else
            receiving <= state == FRAME;
    end

    // Write word contents, registered with fifo_valid
    always_ff @(posedge rx_clk) begin
        if (state == FRAME) begin
            if (data_valid && length_full) begin
                fifo_data <= {trailer_bad, 1'b1, 1'b1, word_bytes[2:0], word};
            end else if (data_valid) begin
                fifo_data <= {1'b0, 1'b0, 1'b0, 3'd0, word};
            end else begin
                fifo_data <= {trailer_bad, frame_bad, 1'b1, word_bytes[2:0], word};
            end
        end
    end

    // Strip the FCS through a four-byte delay and pack the rest. The trailer CRC
    // runs on the bytes leaving the delay, so it ends with the trailer itself.
    // The length limits are kept as flags that are set as the count reaches them,
    // because a compare on the count at the frame end misses timing at 125 MHz.
    always_ff @(posedge rx_clk) begin
        if (state != FRAME) begin
            crc               <= 32'hFFFFFFFF;
            trailer_crc       <= 32'hFFFFFFFF;
            length            <= 11'd0;
            length_short      <= 1'b1;
            length_full       <= 1'b0;
            length_past_fcs   <= 1'b0;
            length_in_trailer <= 1'b0;
            word_bytes        <= 4'd0;
            symbol_error      <= 1'b0;
        end else if (data_valid) begin
            crc   <= crc32_byte(crc, rx_byte);
            delay <= {delay[2:0], rx_byte};
            if (length_in_trailer)
                trailer_crc <= crc32_byte(trailer_crc, delay[3]);

            // Count the byte and update the limits
            if (!length_full) begin
                length <= length + 1'b1;
                if (length == 11'(FRAME_MIN - 1))
                    length_short <= 1'b0;
                if (length == 11'(FRAME_MAX - 1))
                    length_full <= 1'b1;
                if (length == 11'(FCS_BYTES - 1))
                    length_past_fcs <= 1'b1;
                if (length == 11'(TRAILER_START + FCS_BYTES - 1))
                    length_in_trailer <= 1'b1;
            end

            if (receive_error)
                symbol_error <= 1'b1;
            if (length_past_fcs) begin
                if (word_bytes == 4'd8) begin
                    word       <= {56'd0, delay[3]};
                    word_bytes <= 4'd1;
                end else begin
                    word[word_bytes[2:0]*8 +: 8] <= delay[3];
                    word_bytes <= word_bytes + 1'b1;
                end
            end
        end
    end

    // Statistics, cleared by a reset of the receive domain
    logic [31:0] frames;
    logic [31:0] bytes;
    logic [31:0] errors;
    logic [31:0] overruns;
    logic [10:0] counted_length;

    always_ff @(posedge rx_clk) begin
        if (state == FRAME && !data_valid)
            counted_length <= length;
    end

    always_ff @(posedge rx_clk or posedge rx_rst) begin
        if (rx_rst) begin
            frames   <= '0;
            bytes    <= '0;
            errors   <= '0;
            overruns <= '0;
        end else begin
            if (count_frame) begin
                frames <= frames + 1'b1;
                bytes  <= bytes + {21'd0, counted_length};
            end
            if (count_error)
                errors <= errors + 1'b1;
            if (count_overrun)
                overruns <= overruns + 1'b1;
        end
    end

    assign counters = {overruns, errors, bytes, frames};

endmodule
