// RGMII wire log

`timescale 1ns/1ps

module rgmii_wire_monitor
  import top_tb_pkg::*;
#(
    parameter int PORT = 0
) (
    input logic       rxc,
    input logic       rx_ctl,
    input logic [3:0] rxd,
    input logic       txc,
    input logic       tx_ctl,
    input logic [3:0] txd
);

    // Byte offsets after the SFD
    localparam int OPCODE_BYTE = 42;
    localparam int FLAGS_BYTE  = 43;

    bit enabled = 1'b0;

    initial enabled = $test$plusargs("wire_log");

    function automatic void log_frame(input string direction, input real opened, input real closed,
                                      input int preamble_bytes, input int frame_bytes, input int opcode_byte,
                                      input int flags_byte);
        bench_record($sformatf("{\"kind\": \"wire\", \"port\": %0d, \"dir\": \"%s\", \"start\": %0.3f, \"end\": %0.3f, \"preamble\": %0d, \"length\": %0d, \"opcode\": %0d, \"flags\": %0d}",
                               PORT, direction, opened, closed, preamble_bytes, frame_bytes, opcode_byte, flags_byte));
    endfunction

    // Frame in progress on each side, receive first
    localparam int RX = 0;
    localparam int TX = 1;

    bit         active    [2];
    bit         after_sfd [2];
    int         preamble  [2];
    int         length    [2];
    int         opcode    [2];
    int         flags     [2];
    real        start     [2];
    logic       valid     [2];
    logic [3:0] low       [2];

    initial begin
        active[RX] = 1'b0;
        active[TX] = 1'b0;
    end

    // Open or close a frame on the first half of a byte
    function automatic void first_half(input int side, input real at, input logic control, input logic [3:0] nibble);
        valid[side] = control;
        low[side]   = nibble;
        if (control === 1'b1 && !active[side]) begin
            active[side]    = 1'b1;
            after_sfd[side] = 1'b0;
            preamble[side]  = 0;
            length[side]    = 0;
            opcode[side]    = -1;
            flags[side]     = -1;
            start[side]     = at;
        end else if (control !== 1'b1 && active[side]) begin
            active[side] = 1'b0;
            log_frame(side == RX ? "rx" : "tx", start[side], at, preamble[side], length[side], opcode[side],
                      flags[side]);
        end
    endfunction

    // Count the preamble up to the SFD, then the frame bytes
    function automatic void second_half(input int side, input logic [3:0] nibble);
        logic [7:0] value;
        if (!active[side] || valid[side] !== 1'b1)
            return;
        value = {nibble, low[side]};
        if (!after_sfd[side]) begin
            preamble[side]++;
            after_sfd[side] = (value == 8'hD5);
        end else begin
            if (length[side] == OPCODE_BYTE)
                opcode[side] = int'(value);
            if (length[side] == FLAGS_BYTE)
                flags[side] = int'(value);
            length[side]++;
        end
    endfunction

    // Receive side: data is centred on RXC, so both edges sample it directly
    always @(posedge rxc)
        if (enabled)
            first_half(RX, $realtime, rx_ctl, rxd);

    always @(negedge rxc)
        if (enabled)
            second_half(RX, rxd);

    // Transmit side: TXC is edge aligned, so sample 2 ns after each edge as the PHY does
    always @(posedge txc) begin
        if (enabled) begin
            #2.0;
            first_half(TX, $realtime - 2.0, tx_ctl, txd);
        end
    end

    always @(negedge txc) begin
        if (enabled) begin
            #2.0;
            second_half(TX, txd);
        end
    end

endmodule
