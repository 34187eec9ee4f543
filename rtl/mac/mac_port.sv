// RGMII port

module mac_port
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

    input  logic [3:0]  rgmii_rxd,
    input  logic        rgmii_rx_ctl,
    output logic [3:0]  rgmii_txd,
    output logic        rgmii_tx_ctl,
    output logic        rgmii_txc
);

    logic [4:0] rx_rise;
    logic [4:0] rx_fall;
    logic [4:0] tx_rise;
    logic [4:0] tx_fall;

    mac_rgmii pins (
        .rx_clk(rx_clk),
        .rgmii_rxd(rgmii_rxd),
        .rgmii_rx_ctl(rgmii_rx_ctl),
        .rx_rise(rx_rise),
        .rx_fall(rx_fall),
        .clk_tx(clk_tx),
        .tx_rise(tx_rise),
        .tx_fall(tx_fall),
        .rgmii_txd(rgmii_txd),
        .rgmii_tx_ctl(rgmii_tx_ctl),
        .rgmii_txc(rgmii_txc)
    );

    mac_engine #(
        .RX_DEPTH_LOG2(RX_DEPTH_LOG2),
        .TX_DEPTH_LOG2(TX_DEPTH_LOG2)
    ) engine (
        .clk_core(clk_core),
        .core_rst(core_rst),
        .rx_valid(rx_valid),
        .rx_ready(rx_ready),
        .rx_beat(rx_beat),
        .rx_trailer_error(rx_trailer_error),
        .tx_valid(tx_valid),
        .tx_ready(tx_ready),
        .tx_beat(tx_beat),
        .link_up(link_up),
        .receiving(receiving),
        .clock_lost(clock_lost),
        .port_down(port_down),
        .statistics_request(statistics_request),
        .statistics_busy(statistics_busy),
        .statistics(statistics),
        .tx_discards(tx_discards),
        .rx_clk(rx_clk),
        .rx_rst(rx_rst),
        .rx_link_rst(rx_link_rst),
        .clk_tx(clk_tx),
        .tx_rst(tx_rst),
        .rx_rise(rx_rise),
        .rx_fall(rx_fall),
        .tx_rise(tx_rise),
        .tx_fall(tx_fall)
    );

endmodule
