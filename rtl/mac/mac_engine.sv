// MAC logic behind the I/O cells

module mac_engine
  import rnic_pkg::*;
  import mac_pkg::*;
#(
    parameter int RX_DEPTH_LOG2 = 9,
    parameter int TX_DEPTH_LOG2 = 9
) (
    input  logic        clk_core,
    input  logic        core_rst,

    output logic        rx_valid,
    input  logic        rx_ready,
    output beat_t       rx_beat,
    output logic        rx_trailer_error,

    input  logic        tx_valid,
    output logic        tx_ready,
    input  beat_t       tx_beat,

    output logic        link_up,
    output logic        clock_lost,
    output logic        port_down,
    output logic        receiving,

    input  logic        statistics_request,
    output logic        statistics_busy,
    output statistics_t statistics,
    output logic [31:0] tx_discards,

    input  logic        rx_clk,
    input  logic        rx_rst,
    input  logic        rx_link_rst,

    input  logic        clk_tx,
    input  logic        tx_rst,

    input  logic [4:0]  rx_rise,
    input  logic [4:0]  rx_fall,
    output logic [4:0]  tx_rise,
    output logic [4:0]  tx_fall
);

    // Receive side
    logic                        rx_fifo_write_valid;
    logic                        rx_fifo_write_ready;
    rx_word_t                    rx_fifo_write_data;
    logic [RX_DEPTH_LOG2:0]      rx_fifo_level;
    logic                        rx_fifo_write_reset;
    logic                        rx_fifo_read_valid;
    logic                        rx_fifo_read_ready;
    rx_word_t                    rx_fifo_read_data;
    logic                        rx_fifo_read_reset;
    logic                        link_good;
    logic                        clock_toggle;
    logic                        frame_open;
    logic [RX_COUNTERS-1:0][31:0] rx_counters;

    mac_rx #(.DEPTH_LOG2(RX_DEPTH_LOG2)) receiver (
        .rx_clk(rx_clk),
        .rx_rst(rx_rst),
        .rx_link_rst(rx_link_rst),
        .rx_rise(rx_rise),
        .rx_fall(rx_fall),
        .fifo_valid(rx_fifo_write_valid),
        .fifo_ready(rx_fifo_write_ready),
        .fifo_data(rx_fifo_write_data),
        .fifo_level(rx_fifo_level),
        .fifo_reset(rx_fifo_write_reset),
        .link_good(link_good),
        .clock_toggle(clock_toggle),
        .receiving(frame_open),
        .counters(rx_counters)
    );

    async_fifo #(.WIDTH(RX_WORD_BITS), .DEPTH_LOG2(RX_DEPTH_LOG2)) rx_fifo (
        .write_clk(rx_clk),
        .write_rst(rx_rst),
        .write_valid(rx_fifo_write_valid),
        .write_ready(rx_fifo_write_ready),
        .write_data(rx_fifo_write_data),
        .write_level(rx_fifo_level),
        .write_side_reset(rx_fifo_write_reset),
        .read_clk(clk_core),
        .read_rst(core_rst),
        .read_valid(rx_fifo_read_valid),
        .read_ready(rx_fifo_read_ready),
        .read_data(rx_fifo_read_data),
        .read_side_reset(rx_fifo_read_reset)
    );

    // Register the core stream, at most one beat every two cycles.
    // A frame cut by a receive reset is closed with an error beat at once,
    // since the receive clock may never return to release the FIFO. That beat
    // also flags the trailer, which was never checked.
    logic rx_in_frame;
    logic rx_abort_pending;

    assign rx_fifo_read_ready = !rx_valid && !rx_abort_pending;

    always_ff @(posedge clk_core or posedge core_rst) begin
        if (core_rst) begin
            rx_valid         <= 1'b0;
            rx_beat          <= '0;
            rx_trailer_error <= 1'b0;
            rx_in_frame      <= 1'b0;
            rx_abort_pending <= 1'b0;
        end else begin
            if (rx_valid && rx_ready)
                rx_valid <= 1'b0;

            if (rx_fifo_read_reset && rx_in_frame) begin
                rx_abort_pending <= 1'b1;
                rx_in_frame      <= 1'b0;
            end else if (!rx_valid && rx_abort_pending) begin
                rx_valid         <= 1'b1;
                rx_beat          <= {64'd0, 8'h01, 1'b1, 1'b1};
                rx_trailer_error <= 1'b1;
                rx_abort_pending <= 1'b0;
            end else if (rx_fifo_read_valid && rx_fifo_read_ready) begin
                rx_valid    <= 1'b1;
                rx_beat     <= {rx_fifo_read_data.data,
                                rx_fifo_read_data.last ? keep_of_count(rx_fifo_read_data.count) : 8'hFF,
                                rx_fifo_read_data.last,
                                rx_fifo_read_data.error};
                rx_trailer_error <= rx_fifo_read_data.trailer_error;
                rx_in_frame <= !rx_fifo_read_data.last;
            end
        end
    end

    // Transmit side
    logic                        tx_fifo_write_valid;
    logic                        tx_fifo_write_ready;
    tx_word_t                    tx_fifo_write_data;
    logic                        tx_fifo_write_reset;
    logic                        tx_fifo_read_valid;
    logic                        tx_fifo_read_ready;
    tx_word_t                    tx_fifo_read_data;
    logic                        tx_fifo_read_reset;
    logic [TX_DEPTH_LOG2:0]      tx_frames;
    logic [TX_DEPTH_LOG2:0]      tx_frames_gray;
    logic                        tx_frame_done;
    logic                        tx_in_frame;
    logic                        tx_discard;
    logic [7:0]                  tx_words;
    logic                        tx_truncate;
    logic                        tx_frame_ended;
    logic [TX_COUNTERS-1:0][31:0] tx_counters;

    // Cut a frame that would not fit the FIFO, so the port cannot stall on it
    assign tx_truncate = (tx_words == 8'(FRAME_WORDS - 1)) && !tx_beat.last;

    assign tx_fifo_write_valid = tx_valid && !tx_discard;
    assign tx_ready = tx_discard ? !tx_fifo_write_reset : tx_fifo_write_ready;
    assign tx_fifo_write_data = {tx_beat.error || tx_truncate,
                                 tx_beat.last || tx_truncate,
                                 tx_beat.last ? count_of_keep(tx_beat.keep) : 3'd0,
                                 tx_beat.data};

    // Track frames on the core side and publish the count once each is whole.
    // A frame cut by a transmit reset is discarded up to its last beat.
    always_ff @(posedge clk_core or posedge core_rst) begin
        if (core_rst) begin
            tx_in_frame    <= 1'b0;
            tx_discard     <= 1'b0;
            tx_words       <= 8'd0;
            tx_frame_done  <= 1'b0;
            tx_frames      <= '0;
            tx_frames_gray <= '0;
        end else if (tx_fifo_write_reset) begin
            if (tx_in_frame)
                tx_discard <= 1'b1;
            tx_in_frame    <= 1'b0;
            tx_words       <= 8'd0;
            tx_frame_done  <= 1'b0;
            tx_frames      <= '0;
            tx_frames_gray <= '0;
        end else begin
            tx_frame_done <= 1'b0;
            if (tx_valid && tx_ready) begin
                if (tx_discard) begin
                    if (tx_beat.last)
                        tx_discard <= 1'b0;
                end else if (tx_beat.last || tx_truncate) begin
                    tx_in_frame   <= 1'b0;
                    tx_words      <= 8'd0;
                    tx_frame_done <= 1'b1;
                    tx_discard    <= !tx_beat.last;
                end else begin
                    tx_in_frame <= 1'b1;
                    tx_words    <= tx_words + 1'b1;
                end
            end
            if (tx_frame_done) begin
                tx_frames      <= tx_frames + 1'b1;
                tx_frames_gray <= (tx_frames + 1'b1) ^ ((tx_frames + 1'b1) >> 1);
            end
        end
    end

    async_fifo #(.WIDTH(TX_WORD_BITS), .DEPTH_LOG2(TX_DEPTH_LOG2)) tx_fifo (
        .write_clk(clk_core),
        .write_rst(core_rst),
        .write_valid(tx_fifo_write_valid),
        .write_ready(tx_fifo_write_ready),
        .write_data(tx_fifo_write_data),
        /* verilator lint_off PINCONNECTEMPTY */
        .write_level(),
        /* verilator lint_on PINCONNECTEMPTY */
        .write_side_reset(tx_fifo_write_reset),
        .read_clk(clk_tx),
        .read_rst(tx_rst),
        .read_valid(tx_fifo_read_valid),
        .read_ready(tx_fifo_read_ready),
        .read_data(tx_fifo_read_data),
        .read_side_reset(tx_fifo_read_reset)
    );

    mac_tx #(.DEPTH_LOG2(TX_DEPTH_LOG2)) transmitter (
        .clk_tx(clk_tx),
        .tx_rst(tx_rst),
        .fifo_valid(tx_fifo_read_valid),
        .fifo_ready(tx_fifo_read_ready),
        .fifo_data(tx_fifo_read_data),
        .fifo_reset(tx_fifo_read_reset),
        .frames_gray(tx_frames_gray),
        .tx_rise(tx_rise),
        .tx_fall(tx_fall),
        .frame_ended(tx_frame_ended),
        .counters(tx_counters)
    );

    // Count frames that end on the line. The count is cleared only with the core, so it
    // survives the transmit reset whose losses it measures.
    logic                   tx_count_rst;
    logic                   frame_ended_held;
    logic [TX_DEPTH_LOG2:0] frames_ended;
    logic [TX_DEPTH_LOG2:0] frames_ended_gray;

    reset_sync ended_reset (.clk(clk_tx), .rst_in(core_rst), .rst_out(tx_count_rst));

    // Register the pulse in one flip-flop first, because a transmit reset clears it asynchronously
    always_ff @(posedge clk_tx or posedge tx_count_rst) begin
        if (tx_count_rst) begin
            frame_ended_held  <= 1'b0;
            frames_ended      <= '0;
            frames_ended_gray <= '0;
        end else begin
            frame_ended_held <= tx_frame_ended;
            if (frame_ended_held) begin
                frames_ended      <= frames_ended + 1'b1;
                frames_ended_gray <= (frames_ended + 1'b1) ^ ((frames_ended + 1'b1) >> 1);
            end
        end
    end

    // Compare with the frames written whole. At the end of a transmit reset every frame
    // not yet ended, and a frame cut while it was written, has been thrown away.
    logic [TX_DEPTH_LOG2:0] frames_ended_seen_gray;
    logic [TX_DEPTH_LOG2:0] frames_ended_seen;
    logic [TX_DEPTH_LOG2:0] frames_queued;
    logic [TX_DEPTH_LOG2:0] frames_unsent;
    logic                   frame_queued;
    logic                   tx_reset_last;
    logic                   tx_cut;

    sync_bits #(.WIDTH(TX_DEPTH_LOG2 + 1)) ended_sync (
        .clk(clk_core), .rst(core_rst), .in(frames_ended_gray), .out(frames_ended_seen_gray)
    );

    always_comb begin
        frames_ended_seen[TX_DEPTH_LOG2] = frames_ended_seen_gray[TX_DEPTH_LOG2];
        for (int bit_index = TX_DEPTH_LOG2 - 1; bit_index >= 0; bit_index--)
            frames_ended_seen[bit_index] = frames_ended_seen[bit_index+1] ^ frames_ended_seen_gray[bit_index];
    end

    assign frame_queued  = tx_valid && tx_ready && !tx_discard && (tx_beat.last || tx_truncate);
    assign frames_unsent = frames_queued - frames_ended_seen;

    always_ff @(posedge clk_core or posedge core_rst) begin
        if (core_rst) begin
            frames_queued <= '0;
            tx_reset_last <= 1'b0;
            tx_cut        <= 1'b0;
            tx_discards   <= '0;
        end else begin
            tx_reset_last <= tx_fifo_write_reset;
            if (tx_fifo_write_reset && tx_in_frame)
                tx_cut <= 1'b1;

            if (tx_reset_last && !tx_fifo_write_reset) begin
                tx_discards   <= tx_discards + 32'(frames_unsent) + 32'(tx_cut);
                frames_queued <= frames_ended_seen + {{TX_DEPTH_LOG2{1'b0}}, frame_queued};
                tx_cut        <= 1'b0;
            end else if (frame_queued) begin
                frames_queued <= frames_queued + 1'b1;
            end
        end
    end

    // Receive clock monitor and link state
    localparam int SILENT_LIMIT = 240;

    // The divided clock toggles every 8 RXC cycles (6 core cycles) and takes up to
    // 3 core cycles to cross, so a limit of 240 flags the loss within 256 core
    // cycles of the last RXC edge and never while RXC runs.
    logic       toggle_seen;
    logic       toggle_last;
    logic [7:0] silent_cycles;
    logic       link_seen;

    sync_bits #(.WIDTH(1)) toggle_sync (
        .clk(clk_core), .rst(core_rst), .in(clock_toggle), .out(toggle_seen)
    );

    // The frame flag shares the link status synchronizer, since both are plain levels
    sync_bits #(.WIDTH(2)) link_sync (
        .clk(clk_core), .rst(core_rst), .in({frame_open, link_good}), .out({receiving, link_seen})
    );

    always_ff @(posedge clk_core or posedge core_rst) begin
        if (core_rst) begin
            toggle_last   <= 1'b0;
            silent_cycles <= 8'd0;
            clock_lost    <= 1'b0;
            link_up       <= 1'b0;
            port_down     <= 1'b1;
        end else begin
            toggle_last <= toggle_seen;
            if (toggle_seen != toggle_last) begin
                silent_cycles <= 8'd0;
                clock_lost    <= 1'b0;
            end else if (silent_cycles != 8'(SILENT_LIMIT)) begin
                silent_cycles <= silent_cycles + 1'b1;
            end else begin
                clock_lost <= 1'b1;
            end

            link_up   <= link_seen;
            port_down <= clock_lost || !link_seen;
        end
    end

    // Snapshot the counters on request
    logic [RX_COUNTERS-1:0][31:0] rx_snapshot;
    logic [TX_COUNTERS-1:0][31:0] tx_snapshot;
    logic                         rx_busy;
    logic                         tx_busy;

    mac_snapshot #(.WIDTH(RX_COUNTERS * 32)) rx_statistics (
        .source_clk(rx_clk),
        .source_rst(rx_link_rst),
        .source_values(rx_counters),
        .target_clk(clk_core),
        .target_rst(core_rst),
        .request(statistics_request),
        .abandon(clock_lost),
        .busy(rx_busy),
        .target_values(rx_snapshot)
    );

    mac_snapshot #(.WIDTH(TX_COUNTERS * 32)) tx_statistics (
        .source_clk(clk_tx),
        .source_rst(tx_rst),
        .source_values(tx_counters),
        .target_clk(clk_core),
        .target_rst(core_rst),
        .request(statistics_request),
        .abandon(1'b0),
        .busy(tx_busy),
        .target_values(tx_snapshot)
    );

    assign statistics_busy = rx_busy || tx_busy;
    assign statistics = {rx_snapshot[0], rx_snapshot[1], rx_snapshot[2], rx_snapshot[3],
                         tx_snapshot[0], tx_snapshot[1]};

endmodule
