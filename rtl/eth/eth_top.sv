// Ethernet, line streamer and register transport

module eth_top
  import eth_pkg::*;
(
  // Line memory writes
  input  logic          proc_clk,
  input  logic          proc_rst,
  output logic          lm_ready,
  input  logic          lm_valid,
  input  logic [9:0]    lm_addr,
  input  logic [15:0]   lm_data,
  input  logic          lm_commit,
  input  logic          lm_discard,
  input  line_header_t  lm_header,

  // Register transport, time and settings
  input  logic          ctrl_clk,
  input  logic          ctrl_rst,
  input  logic          ctrl_por_rst,
  input  logic [31:0]   ctrl_time,
  input  mac_settings_t ctrl_settings,
  output logic          request_valid,
  input  logic          request_ready,
  output stream_word_t  request_data,
  input  logic          reply_valid,
  output logic          reply_ready,
  input  stream_word_t  reply_data,
  output eth_counters_t counters,

  // RGMII transmit
  input  logic          eth_tx_clk,
  input  logic          eth_tx_rst,
  input  logic          eth_tx_por_rst,
  output logic [3:0]    rgmii_txd,
  output logic          rgmii_tx_ctl,

  // RGMII receive
  input  logic          eth_rx_clk,
  input  logic          eth_rx_rst,
  input  logic          eth_rx_por_rst,
  input  logic [3:0]    rgmii_rxd,
  input  logic          rgmii_rx_ctl,
  output logic [31:0]   rx_align,
  output logic [31:0]   rx_align_map
);

  logic       tx_en, tx_er, rx_dv, rx_er;
  logic [7:0] txd, rxd;
  logic       delay_loadn, delay_move, delay_direction, cross_cycle;

  // Read every block RAM through its DP16KD output register, because on
  // grade 7 the clock-to-output of the cell without it is 5.05 ns
  eth_core #(.RAM_OUTPUT_REGISTER(1'b1)) u_core (
    .proc_clk(proc_clk), .proc_rst(proc_rst), .lm_ready(lm_ready),
    .lm_valid(lm_valid), .lm_addr(lm_addr), .lm_data(lm_data),
    .lm_commit(lm_commit), .lm_discard(lm_discard), .lm_header(lm_header),
    .ctrl_clk(ctrl_clk), .ctrl_rst(ctrl_rst), .ctrl_por_rst(ctrl_por_rst), .ctrl_time(ctrl_time),
    .ctrl_settings(ctrl_settings),
    .request_valid(request_valid), .request_ready(request_ready), .request_data(request_data),
    .reply_valid(reply_valid), .reply_ready(reply_ready), .reply_data(reply_data),
    .counters(counters),
    .eth_tx_clk(eth_tx_clk), .eth_tx_rst(eth_tx_rst), .eth_tx_por_rst(eth_tx_por_rst), .tx_en(tx_en), .tx_er(tx_er), .txd(txd),
    .eth_rx_clk(eth_rx_clk), .eth_rx_rst(eth_rx_rst), .eth_rx_por_rst(eth_rx_por_rst), .rx_dv(rx_dv), .rx_er(rx_er), .rxd(rxd),
    .rx_delay_loadn(delay_loadn), .rx_delay_move(delay_move),
    .rx_delay_direction(delay_direction), .rx_cross_cycle(cross_cycle),
    .rx_align(rx_align), .rx_align_map(rx_align_map));

  rgmii_tx_io u_tx_io (
    .clk(eth_tx_clk), .rst(eth_tx_rst), .tx_en(tx_en), .tx_er(tx_er), .txd(txd),
    .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl));

  // Reset the receive cells at power-on only. The alignment behind them keeps
  // its training through an eth_rx reset, and that reset asserts at any point
  // of the cycle, so it must not clear the bytes that alignment samples.
  rgmii_rx_io u_rx_io (
    .clk(eth_rx_clk), .rst(eth_rx_por_rst), .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
    .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
    .cross_cycle(cross_cycle), .rx_dv(rx_dv), .rx_er(rx_er), .rxd(rxd));

endmodule
