// Address settings crossing

module eth_settings_sync
  import eth_pkg::*;
(
  input  logic          ctrl_clk,
  input  logic          ctrl_rst,
  input  mac_settings_t ctrl_settings,
  input  logic          eth_clk,
  input  logic          eth_por_rst,
  output mac_settings_t eth_settings
);

  logic          unused_ready;
  logic          update;
  mac_settings_t update_data;

  // Resend the settings without pause. Each transfer replaces the whole set
  // in one cycle, and the transmitter reads it once per frame. The crossing
  // sees the power-on reset only, because a domain reset asserts at any point
  // of the eth_clk cycle and would clear update and update_data under a load
  // of the copy.
  cdc_handshake #(.WIDTH(MAC_SETTINGS_BITS)) u_handshake (
    .src_clk(ctrl_clk), .src_rst(ctrl_rst), .src_valid(1'b1), .src_ready(unused_ready),
    .src_data(ctrl_settings),
    .dst_clk(eth_clk), .dst_rst(eth_por_rst), .dst_valid(update), .dst_data(update_data));

  // Keep the copy through a reset of the Ethernet domain alone. A frame that
  // starts in the first cycle after that reset is then compared with the
  // configured addresses, which the next transfer would bring too late.
  always_ff @(posedge eth_clk or posedge eth_por_rst)
    if (eth_por_rst) eth_settings <= MAC_DEFAULTS;
    else if (update) eth_settings <= update_data;

endmodule
