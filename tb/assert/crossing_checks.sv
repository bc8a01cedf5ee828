// Crossing reset checks
`timescale 1ns/1ps

// Stop the run when a side of a crossing moves while a reset behind it is asserted
module crossing_side_check #(
  parameter NAME = "crossing"
) (
  input logic clk,
  input logic reset,
  input logic transfer
);

  always @(posedge clk)
    if (reset && transfer)
      $fatal(1, "crossing check: %s while in reset, at %0.3f us", NAME, $realtime / 1.0e3);

endmodule

// Follow a reset of the other side as a crossing sees it, from the given edge of this clock
module reset_late #(
  parameter int EDGES = 2
) (
  input  logic clk,
  input  logic reset,
  output logic late
);

  logic [EDGES-1:0] seen;

  always @(posedge clk)
    seen <= {seen, reset};

  assign late = reset && seen[EDGES-1];

endmodule

// Stop the run when a side is ready or valid in reset or in the two cycles of the hold after it
module crossing_hold_check #(
  parameter NAME = "crossing"
) (
  input logic clk,
  input logic reset,
  input logic far_reset,
  input logic active
);

  logic       far_late, held;
  logic [1:0] after;

  // Allow two edges for the other side's reset to reach the halt
  reset_late u_far (.clk(clk), .reset(far_reset), .late(far_late));

  assign held = reset || far_late;

  // Count edges since the reset ended
  always @(posedge clk or posedge held)
    if (held)               after <= 2'd0;
    else if (after != 2'd3) after <= after + 2'd1;

  always @(posedge clk)
    if (active && (held || after < 2'd2))
      $fatal(1, "crossing check: %s %s, at %0.3f us", NAME,
             held ? "while a side is in reset" : $sformatf("in cycle %0d after a reset ended", after + 1),
             $realtime / 1.0e3);

endmodule

// FIFO and handshake ports against the domain resets of the logic on each side
module crossing_domain_check #(
  parameter NAME = "crossing"
) (
  input logic write_clk,
  input logic write_domain_rst,
  input logic write_valid,
  input logic write_ready,
  input logic read_clk,
  input logic read_domain_rst,
  input logic read_valid
);

  logic read_late;

  reset_late u_read_late (.clk(write_clk), .reset(read_domain_rst), .late(read_late));

  crossing_side_check #(.NAME({NAME, " write accepted"})) u_write (
    .clk(write_clk), .reset(write_domain_rst || read_late), .transfer(write_valid && write_ready));

  crossing_side_check #(.NAME({NAME, " read side valid"})) u_read (
    .clk(read_clk), .reset(read_domain_rst), .transfer(read_valid));

endmodule

// Every instance of the library, against its own reset inputs
bind async_fifo crossing_hold_check #(.NAME("async_fifo write side ready")) u_write_hold_check (
  .clk(wr_clk), .reset(wr_rst), .far_reset(rd_rst), .active(wr_ready));

bind async_fifo crossing_hold_check #(.NAME("async_fifo read side valid")) u_read_hold_check (
  .clk(rd_clk), .reset(rd_rst), .far_reset(wr_rst), .active(rd_valid));

bind cdc_handshake crossing_hold_check #(.NAME("cdc_handshake source ready")) u_source_hold_check (
  .clk(src_clk), .reset(src_rst), .far_reset(dst_rst), .active(src_ready));

bind cdc_handshake crossing_hold_check #(.NAME("cdc_handshake destination valid")) u_destination_hold_check (
  .clk(dst_clk), .reset(dst_rst), .far_reset(src_rst), .active(dst_valid));

bind gray_sync crossing_side_check #(.NAME("gray_sync count shown")) u_count_check (
  .clk(dst_clk), .reset(dst_rst), .transfer(dst_count != '0));

bind time_sync crossing_side_check #(.NAME("time_sync count shown")) u_count_check (
  .clk(dst_clk), .reset(dst_rst), .transfer(dst_count != '0));

// Every crossing of the top level, against the domain resets
module crossing_checks (
  input logic link_clk,
  input logic proc_clk,
  input logic ctrl_clk,
  input logic eth_tx_clk,
  input logic eth_rx_clk,
  input logic link_rst,
  input logic proc_rst,
  input logic ctrl_rst,
  input logic ctrl_por_rst,
  input logic eth_tx_rst,
  input logic eth_rx_rst,
  input logic eth_tx_por_rst,
  input logic eth_rx_por_rst
);

  // FIFOs
  crossing_domain_check #(.NAME("window descriptors")) u_descriptors (
    .write_clk(link_clk), .write_domain_rst(link_rst),
    .write_valid(u_link.u_window.u_descriptors.wr_valid), .write_ready(u_link.u_window.u_descriptors.wr_ready),
    .read_clk(proc_clk), .read_domain_rst(proc_rst), .read_valid(u_link.u_window.u_descriptors.rd_valid));

  // A record enters from a register that only power-on resets, and during a ctrl reset
  // only in its first cycle, for the FIRE that started with that reset
  logic ctrl_rst_held;

  always @(posedge ctrl_clk) ctrl_rst_held <= ctrl_rst;

  crossing_domain_check #(.NAME("firing records")) u_records (
    .write_clk(ctrl_clk), .write_domain_rst(ctrl_por_rst || (ctrl_rst && ctrl_rst_held)),
    .write_valid(u_rec_match.u_records.wr_valid), .write_ready(u_rec_match.u_records.wr_ready),
    .read_clk(proc_clk), .read_domain_rst(proc_rst), .read_valid(u_rec_match.u_records.rd_valid));

  crossing_domain_check #(.NAME("register replies")) u_replies (
    .write_clk(ctrl_clk), .write_domain_rst(ctrl_rst),
    .write_valid(u_eth.u_core.u_reply_fifo.wr_valid), .write_ready(u_eth.u_core.u_reply_fifo.wr_ready),
    .read_clk(eth_tx_clk), .read_domain_rst(eth_tx_rst), .read_valid(u_eth.u_core.u_reply_fifo.rd_valid));

  crossing_domain_check #(.NAME("register requests")) u_requests (
    .write_clk(eth_rx_clk), .write_domain_rst(eth_rx_rst),
    .write_valid(u_eth.u_core.u_request_fifo.wr_valid), .write_ready(u_eth.u_core.u_request_fifo.wr_ready),
    .read_clk(ctrl_clk), .read_domain_rst(ctrl_rst), .read_valid(u_eth.u_core.u_request_fifo.rd_valid));

  // Handshakes between ctrl and proc. The loop settings are kept through a ctrl reset,
  // so their side resets at power-on only.
  crossing_domain_check #(.NAME("loop settings")) u_proc_settings (
    .write_clk(ctrl_clk), .write_domain_rst(ctrl_por_rst),
    .write_valid(u_ctrl.u_proc_settings.u_copy.src_valid), .write_ready(u_ctrl.u_proc_settings.u_copy.src_ready),
    .read_clk(proc_clk), .read_domain_rst(proc_rst), .read_valid(u_ctrl.u_proc_settings.u_copy.dst_valid));

  crossing_domain_check #(.NAME("proc counter request")) u_proc_peek_request (
    .write_clk(ctrl_clk), .write_domain_rst(ctrl_rst),
    .write_valid(u_ctrl.u_proc_peek.u_request.src_valid), .write_ready(u_ctrl.u_proc_peek.u_request.src_ready),
    .read_clk(proc_clk), .read_domain_rst(proc_rst), .read_valid(u_ctrl.u_proc_peek.u_request.dst_valid));

  crossing_domain_check #(.NAME("proc counter reply")) u_proc_peek_reply (
    .write_clk(proc_clk), .write_domain_rst(proc_rst),
    .write_valid(u_ctrl.u_proc_peek.u_reply.src_valid), .write_ready(u_ctrl.u_proc_peek.u_reply.src_ready),
    .read_clk(ctrl_clk), .read_domain_rst(ctrl_rst), .read_valid(u_ctrl.u_proc_peek.u_reply.dst_valid));

  // Handshakes between ctrl and the Ethernet domains
  crossing_domain_check #(.NAME("eth_tx counter request")) u_tx_peek_request (
    .write_clk(ctrl_clk), .write_domain_rst(ctrl_rst),
    .write_valid(u_ctrl.u_eth_tx_peek.u_request.src_valid), .write_ready(u_ctrl.u_eth_tx_peek.u_request.src_ready),
    .read_clk(eth_tx_clk), .read_domain_rst(eth_tx_rst), .read_valid(u_ctrl.u_eth_tx_peek.u_request.dst_valid));

  crossing_domain_check #(.NAME("eth_tx counter reply")) u_tx_peek_reply (
    .write_clk(eth_tx_clk), .write_domain_rst(eth_tx_rst),
    .write_valid(u_ctrl.u_eth_tx_peek.u_reply.src_valid), .write_ready(u_ctrl.u_eth_tx_peek.u_reply.src_ready),
    .read_clk(ctrl_clk), .read_domain_rst(ctrl_rst), .read_valid(u_ctrl.u_eth_tx_peek.u_reply.dst_valid));

  crossing_domain_check #(.NAME("eth_rx counter request")) u_rx_peek_request (
    .write_clk(ctrl_clk), .write_domain_rst(ctrl_rst),
    .write_valid(u_ctrl.u_eth_rx_peek.u_request.src_valid), .write_ready(u_ctrl.u_eth_rx_peek.u_request.src_ready),
    .read_clk(eth_rx_clk), .read_domain_rst(eth_rx_rst), .read_valid(u_ctrl.u_eth_rx_peek.u_request.dst_valid));

  crossing_domain_check #(.NAME("eth_rx counter reply")) u_rx_peek_reply (
    .write_clk(eth_rx_clk), .write_domain_rst(eth_rx_rst),
    .write_valid(u_ctrl.u_eth_rx_peek.u_reply.src_valid), .write_ready(u_ctrl.u_eth_rx_peek.u_reply.src_ready),
    .read_clk(ctrl_clk), .read_domain_rst(ctrl_rst), .read_valid(u_ctrl.u_eth_rx_peek.u_reply.dst_valid));

  // The address settings are kept through a ctrl reset and an Ethernet reset, so both
  // sides reset at power-on only
  crossing_domain_check #(.NAME("eth_tx address settings")) u_tx_settings (
    .write_clk(ctrl_clk), .write_domain_rst(ctrl_por_rst),
    .write_valid(u_eth.u_core.u_tx_settings.u_handshake.src_valid),
    .write_ready(u_eth.u_core.u_tx_settings.u_handshake.src_ready),
    .read_clk(eth_tx_clk), .read_domain_rst(eth_tx_por_rst),
    .read_valid(u_eth.u_core.u_tx_settings.u_handshake.dst_valid));

  crossing_domain_check #(.NAME("eth_rx address settings")) u_rx_settings (
    .write_clk(ctrl_clk), .write_domain_rst(ctrl_por_rst),
    .write_valid(u_eth.u_core.u_rx_settings.u_handshake.src_valid),
    .write_ready(u_eth.u_core.u_rx_settings.u_handshake.src_ready),
    .read_clk(eth_rx_clk), .read_domain_rst(eth_rx_por_rst),
    .read_valid(u_eth.u_core.u_rx_settings.u_handshake.dst_valid));

  // Handshakes between ctrl and link
  crossing_domain_check #(.NAME("lane command")) u_lane_command (
    .write_clk(ctrl_clk), .write_domain_rst(ctrl_rst),
    .write_valid(u_link.u_cdc.u_command.src_valid), .write_ready(u_link.u_cdc.u_command.src_ready),
    .read_clk(link_clk), .read_domain_rst(link_rst), .read_valid(u_link.u_cdc.u_command.dst_valid));

  crossing_domain_check #(.NAME("lane status request")) u_lane_snapshot (
    .write_clk(ctrl_clk), .write_domain_rst(ctrl_rst),
    .write_valid(u_link.u_cdc.u_snapshot.src_valid), .write_ready(u_link.u_cdc.u_snapshot.src_ready),
    .read_clk(link_clk), .read_domain_rst(link_rst), .read_valid(u_link.u_cdc.u_snapshot.dst_valid));

  crossing_domain_check #(.NAME("lane training result")) u_lane_result (
    .write_clk(link_clk), .write_domain_rst(link_rst),
    .write_valid(u_link.u_cdc.u_result.src_valid), .write_ready(u_link.u_cdc.u_result.src_ready),
    .read_clk(ctrl_clk), .read_domain_rst(ctrl_rst), .read_valid(u_link.u_cdc.u_result.dst_valid));

  crossing_domain_check #(.NAME("lane status reply")) u_lane_reply (
    .write_clk(link_clk), .write_domain_rst(link_rst),
    .write_valid(u_link.u_cdc.u_reply.src_valid), .write_ready(u_link.u_cdc.u_reply.src_ready),
    .read_clk(ctrl_clk), .read_domain_rst(ctrl_rst), .read_valid(u_link.u_cdc.u_reply.dst_valid));

  // Handshakes between the Ethernet receiver and transmitter
  crossing_domain_check #(.NAME("ARP request")) u_arp (
    .write_clk(eth_rx_clk), .write_domain_rst(eth_rx_rst),
    .write_valid(u_eth.u_core.u_arp_cross.src_valid), .write_ready(u_eth.u_core.u_arp_cross.src_ready),
    .read_clk(eth_tx_clk), .read_domain_rst(eth_tx_rst), .read_valid(u_eth.u_core.u_arp_cross.dst_valid));

  crossing_domain_check #(.NAME("PAUSE quanta")) u_pause (
    .write_clk(eth_rx_clk), .write_domain_rst(eth_rx_rst),
    .write_valid(u_eth.u_core.u_pause_cross.src_valid), .write_ready(u_eth.u_core.u_pause_cross.src_ready),
    .read_clk(eth_tx_clk), .read_domain_rst(eth_tx_rst), .read_valid(u_eth.u_core.u_pause_cross.dst_valid));

  // Resets of the other side as the window buffers and the line ring see them. A port
  // stops two edges after the other side's reset asserts, and a cleared pointer shows
  // one edge later.
  logic proc_cleared_at_link, link_cleared_at_proc;
  logic tx_late_at_proc, tx_cleared_at_proc, proc_late_at_tx, proc_cleared_at_tx;

  reset_late #(.EDGES(3)) u_proc_cleared_at_link (.clk(link_clk), .reset(proc_rst), .late(proc_cleared_at_link));
  reset_late #(.EDGES(3)) u_link_cleared_at_proc (.clk(proc_clk), .reset(link_rst), .late(link_cleared_at_proc));
  reset_late #(.EDGES(2)) u_tx_late_at_proc (.clk(proc_clk), .reset(eth_tx_rst), .late(tx_late_at_proc));
  reset_late #(.EDGES(3)) u_tx_cleared_at_proc (.clk(proc_clk), .reset(eth_tx_rst), .late(tx_cleared_at_proc));
  reset_late #(.EDGES(2)) u_proc_late_at_tx (.clk(eth_tx_clk), .reset(proc_rst), .late(proc_late_at_tx));
  reset_late #(.EDGES(3)) u_proc_cleared_at_tx (.clk(eth_tx_clk), .reset(proc_rst), .late(proc_cleared_at_tx));

  // Window buffers: no sample written and no pointer shown while either side is in reset
  crossing_side_check #(.NAME("window buffer write")) u_window_write (
    .clk(link_clk), .reset(link_rst || proc_cleared_at_link), .transfer(u_link.u_window.ram_write));

  crossing_side_check #(.NAME("window 0 write pointer shown")) u_window_pointer_0 (
    .clk(proc_clk), .reset(proc_rst || link_cleared_at_proc), .transfer(u_link.u_window.g_buffer[0].u_write_pointer.dst_count != '0));

  crossing_side_check #(.NAME("window 1 write pointer shown")) u_window_pointer_1 (
    .clk(proc_clk), .reset(proc_rst || link_cleared_at_proc), .transfer(u_link.u_window.g_buffer[1].u_write_pointer.dst_count != '0));

  crossing_side_check #(.NAME("window 0 release count shown")) u_window_released_0 (
    .clk(link_clk), .reset(link_rst || proc_cleared_at_link), .transfer(u_link.u_window.g_buffer[0].u_released.dst_count != '0));

  crossing_side_check #(.NAME("window 1 release count shown")) u_window_released_1 (
    .clk(link_clk), .reset(link_rst || proc_cleared_at_link), .transfer(u_link.u_window.g_buffer[1].u_released.dst_count != '0));

  // Line memory ring: no line written and none offered while either side is in reset
  crossing_side_check #(.NAME("line ring write")) u_ring_write (
    .clk(proc_clk), .reset(proc_rst || tx_late_at_proc),
    .transfer((|u_eth.u_core.u_ring.bank_write) || (u_eth.u_core.u_ring.lm_commit && u_eth.u_core.u_ring.accept)));

  crossing_side_check #(.NAME("line ring line offered")) u_ring_read (
    .clk(eth_tx_clk), .reset(eth_tx_rst || proc_late_at_tx), .transfer(u_eth.u_core.u_ring.rd_available));

  crossing_side_check #(.NAME("line ring write pointer shown")) u_ring_write_pointer (
    .clk(eth_tx_clk), .reset(eth_tx_rst || proc_cleared_at_tx), .transfer(u_eth.u_core.u_ring.write_pointer_at_read != '0));

  crossing_side_check #(.NAME("line ring read pointer shown")) u_ring_read_pointer (
    .clk(proc_clk), .reset(proc_rst || tx_cleared_at_proc), .transfer(u_eth.u_core.u_ring.read_pointer_at_write != '0));

  // Time counters: nothing shown while the reading side is in reset
  crossing_side_check #(.NAME("proc time low half shown")) u_time_low (
    .clk(proc_clk), .reset(proc_rst), .transfer(u_rec_match.u_time_low.dst_count != '0));

  crossing_side_check #(.NAME("proc time high half shown")) u_time_high (
    .clk(proc_clk), .reset(proc_rst), .transfer(u_rec_match.u_time_high.dst_count != '0));

  crossing_side_check #(.NAME("eth_tx time shown")) u_time_tx (
    .clk(eth_tx_clk), .reset(eth_tx_rst), .transfer(u_eth.u_core.u_time.dst_count != '0));

  // Report each domain reset as it ends, so that a run shows which ones it checked
  int link_resets, proc_resets, ctrl_resets, eth_tx_resets, eth_rx_resets;

  always @(negedge link_rst) begin
    link_resets++;
    $display("crossing checks: link reset %0d ended at %0.3f us", link_resets, $realtime / 1.0e3);
  end

  always @(negedge proc_rst) begin
    proc_resets++;
    $display("crossing checks: proc reset %0d ended at %0.3f us", proc_resets, $realtime / 1.0e3);
  end

  always @(negedge ctrl_rst) begin
    ctrl_resets++;
    $display("crossing checks: ctrl reset %0d ended at %0.3f us", ctrl_resets, $realtime / 1.0e3);
  end

  always @(negedge eth_tx_rst) begin
    eth_tx_resets++;
    $display("crossing checks: eth_tx reset %0d ended at %0.3f us", eth_tx_resets, $realtime / 1.0e3);
  end

  always @(negedge eth_rx_rst) begin
    eth_rx_resets++;
    $display("crossing checks: eth_rx reset %0d ended at %0.3f us", eth_rx_resets, $realtime / 1.0e3);
  end

endmodule

bind ivus_top crossing_checks u_crossing_checks (.*);
