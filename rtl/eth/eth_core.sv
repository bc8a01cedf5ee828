// Ethernet, line streamer and register transport logic

module eth_core
  import eth_pkg::*;
#(
  // Read the block RAMs of the eth clocks through their DP16KD output
  // registers instead of fabric flops. The flow reads no DP16KD from the
  // RTL yet, so the image keeps the fabric flops.
  parameter bit RAM_OUTPUT_REGISTER = 1'b0
) (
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

  // Transmit bytes
  input  logic          eth_tx_clk,
  input  logic          eth_tx_rst,
  input  logic          eth_tx_por_rst,
  output logic          tx_en,
  output logic          tx_er,
  output logic [7:0]    txd,

  // Receive bytes
  input  logic          eth_rx_clk,
  input  logic          eth_rx_rst,
  input  logic          eth_rx_por_rst,
  input  logic          rx_dv,
  input  logic          rx_er,
  input  logic [7:0]    rxd,

  // Receive delay and pairing, and their register words
  output logic          rx_delay_loadn,
  output logic          rx_delay_move,
  output logic          rx_delay_direction,
  output logic          rx_cross_cycle,
  output logic [31:0]   rx_align,
  output logic [31:0]   rx_align_map
);

  eth_counters_t   local_counters;

  // Transmit side signals
  mac_settings_t   tx_settings;
  logic [15:0]     tx_time;
  logic [15:0]     unused_time_high;
  logic            line_available, ring_flush, ring_release;
  line_header_t    line_header;
  logic            ring_rd_en;
  logic [9:0]      ring_rd_addr;
  logic [15:0]     ring_rd_data;
  logic            reply_stream_valid, reply_stream_ready;
  stream_word_t    reply_stream_data;
  logic            reply_pending, reply_taken;
  logic [47:0]     reply_mac;
  logic [31:0]     reply_ip;
  logic [15:0]     reply_port;
  logic [9:0]      reply_length;
  logic [8:0]      reply_rd_addr;
  logic [7:0]      reply_rd_data;
  logic            arp_event, arp_pending, arp_taken;
  logic [79:0]     arp_event_data, arp_target;
  logic            pause_event;
  logic [15:0]     pause_event_quanta;
  logic            unused_pause_active;
  logic            cmd_valid, cmd_ready, cmd_part;
  frame_kind_t     cmd_kind;
  logic            body_done;
  frame_kind_t     body_done_kind;
  logic [15:0]     unused_lines_sent;

  // Receive side signals
  mac_settings_t   rx_settings;
  logic            request_start, request_write, request_commit;
  logic [10:0]     request_offset, request_length;
  stream_word_t    request_word;
  logic            request_stream_valid, request_stream_ready, request_flush;
  stream_word_t    request_stream_data;
  logic            arp_valid, arp_waiting, arp_ready;
  logic [79:0]     arp_hold;
  logic [79:0]     unused_rx_hosts;
  logic [47:0]     arp_mac;
  logic [31:0]     arp_ip;
  logic            pause_valid, pause_ready, pause_waiting;
  logic [15:0]     pause_quanta, pause_hold;

  // Line memory ring
  line_ring #(.OUTPUT_REGISTER(RAM_OUTPUT_REGISTER)) u_ring (
    .proc_clk(proc_clk), .proc_rst(proc_rst), .lm_ready(lm_ready),
    .lm_valid(lm_valid), .lm_addr(lm_addr), .lm_data(lm_data),
    .lm_commit(lm_commit), .lm_discard(lm_discard), .lm_header(lm_header),
    .lines_committed(local_counters.lines_committed),
    .lines_dropped_full(local_counters.lines_dropped_full),
    .lines_flushed(local_counters.lines_flushed),
    .lines_lost_reset(local_counters.lines_lost_reset),
    .tx_clk(eth_tx_clk), .tx_rst(eth_tx_rst),
    .rd_available(line_available), .rd_header(line_header), .rd_flush(ring_flush),
    .rd_en(ring_rd_en), .rd_addr(ring_rd_addr), .rd_data(ring_rd_data),
    .rd_release(ring_release));

  // Time and settings for the transmitter
  // Cross only the low half of the time counter, because ages are compared
  // modulo 2^16 cycles (1.31 ms) and no line stays in the ring that long
  time_sync u_time (
    .src_clk(ctrl_clk), .src_count(ctrl_time[15:0]),
    .dst_clk(eth_tx_clk), .dst_rst(eth_tx_rst), .dst_count(tx_time));

  assign unused_time_high = ctrl_time[31:16];

  // Keep sending the settings through a ctrl reset, since the registers
  // that hold them keep their values
  eth_settings_sync u_tx_settings (
    .ctrl_clk(ctrl_clk), .ctrl_rst(ctrl_por_rst), .ctrl_settings(ctrl_settings),
    .eth_clk(eth_tx_clk), .eth_por_rst(eth_tx_por_rst),
    .eth_settings(tx_settings));

  eth_settings_sync u_rx_settings (
    .ctrl_clk(ctrl_clk), .ctrl_rst(ctrl_por_rst), .ctrl_settings(ctrl_settings),
    .eth_clk(eth_rx_clk), .eth_por_rst(eth_rx_por_rst),
    .eth_settings(rx_settings));

  // Register replies. The write side sees the power-on reset only, because a
  // ctrl reset written to RESET starts three cycles after its reply has
  // entered, and that reply must still leave.
  async_fifo #(.WIDTH(STREAM_WORD_BITS), .DEPTH_LOG2(4)) u_reply_fifo (
    .wr_clk(ctrl_clk), .wr_rst(ctrl_por_rst), .wr_valid(reply_valid), .wr_ready(reply_ready),
    .wr_data(reply_data),
    .rd_clk(eth_tx_clk), .rd_rst(eth_tx_rst), .rd_valid(reply_stream_valid),
    .rd_ready(reply_stream_ready), .rd_data(reply_stream_data));

  reply_buffer #(.OUTPUT_REGISTER(RAM_OUTPUT_REGISTER)) u_reply_buffer (
    .clk(eth_tx_clk), .rst(eth_tx_rst),
    .stream_valid(reply_stream_valid), .stream_ready(reply_stream_ready),
    .stream_data(reply_stream_data),
    .reply_pending(reply_pending), .reply_mac(reply_mac), .reply_ip(reply_ip),
    .reply_port(reply_port), .reply_length(reply_length),
    .rd_addr(reply_rd_addr), .rd_data(reply_rd_data), .reply_taken(reply_taken),
    .replies_dropped(local_counters.replies_dropped));

  // Keep the newest ARP request until the crossing takes it, because the
  // crossing refuses it during an eth_tx reset and two cycles after. One is
  // enough, since two requests end at least 64 cycles apart and the crossing
  // refuses for about 44.
  always_ff @(posedge eth_rx_clk or posedge eth_rx_rst)
    if (eth_rx_rst) begin
      arp_waiting <= 1'b0;
      arp_hold    <= '0;
    end else if (arp_valid) begin
      arp_waiting <= 1'b1;
      arp_hold    <= {arp_mac, arp_ip};
    end else if (arp_ready) begin
      arp_waiting <= 1'b0;
    end

  cdc_handshake #(.WIDTH(80)) u_arp_cross (
    .src_clk(eth_rx_clk), .src_rst(eth_rx_rst), .src_valid(arp_waiting), .src_ready(arp_ready),
    .src_data(arp_hold),
    .dst_clk(eth_tx_clk), .dst_rst(eth_tx_rst), .dst_valid(arp_event), .dst_data(arp_event_data));

  // Queue the ARP requests for the transmitter in arrival order. The head is read in
  // the cycle that the MAC takes the reply command, which is the cycle of arp_taken.
  // A request that finds the queue full is dropped.
  localparam int ARP_QUEUE_LOG2 = 4;

  logic [79:0]             arp_queue [1 << ARP_QUEUE_LOG2];
  logic [ARP_QUEUE_LOG2:0] arp_write, arp_read, arp_read_plus;
  logic                    arp_push, arp_last;

  assign arp_push   = arp_event &&
                      arp_write != {~arp_read[ARP_QUEUE_LOG2], arp_read[ARP_QUEUE_LOG2-1:0]};
  assign arp_last   = arp_write == arp_read_plus;
  assign arp_target = arp_queue[arp_read[ARP_QUEUE_LOG2-1:0]];

  always_ff @(posedge eth_tx_clk)
    if (arp_push) arp_queue[arp_write[ARP_QUEUE_LOG2-1:0]] <= arp_event_data;

  // Keep the pointer after the head in a register, so that the pending flag is set
  // from a compare of flops and not from the pointer sums
  always_ff @(posedge eth_tx_clk or posedge eth_tx_rst)
    if (eth_tx_rst) begin
      arp_write     <= '0;
      arp_read      <= '0;
      arp_read_plus <= {{ARP_QUEUE_LOG2{1'b0}}, 1'b1};
      arp_pending   <= 1'b0;
    end else begin
      if (arp_push) arp_write <= arp_write + 1'b1;
      if (arp_taken) begin
        arp_read      <= arp_read_plus;
        arp_read_plus <= arp_read_plus + 1'b1;
      end
      arp_pending <= arp_push || (arp_pending && !(arp_taken && arp_last));
    end

  // Keep the newest PAUSE until the crossing is free
  always_ff @(posedge eth_rx_clk or posedge eth_rx_rst)
    if (eth_rx_rst) begin
      pause_waiting <= 1'b0;
      pause_hold    <= '0;
    end else if (pause_valid) begin
      pause_waiting <= 1'b1;
      pause_hold    <= pause_quanta;
    end else if (pause_ready) begin
      pause_waiting <= 1'b0;
    end

  cdc_handshake #(.WIDTH(16)) u_pause_cross (
    .src_clk(eth_rx_clk), .src_rst(eth_rx_rst), .src_valid(pause_waiting), .src_ready(pause_ready),
    .src_data(pause_hold),
    .dst_clk(eth_tx_clk), .dst_rst(eth_tx_rst), .dst_valid(pause_event),
    .dst_data(pause_event_quanta));

  // Schedule and build the frames
  line_streamer u_streamer (
    .clk(eth_tx_clk), .rst(eth_tx_rst), .tx_time(tx_time),
    .pause_valid(pause_event), .pause_quanta(pause_event_quanta),
    .pause_active(unused_pause_active),
    .line_available(line_available), .line_fire_time(line_header.fire_time[15:0]),
    .ring_flush(ring_flush), .ring_release(ring_release),
    .reply_pending(reply_pending), .reply_taken(reply_taken),
    .arp_pending(arp_pending), .arp_taken(arp_taken),
    .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_kind(cmd_kind), .cmd_part(cmd_part),
    .body_done(body_done), .body_done_kind(body_done_kind),
    .lines_sent(unused_lines_sent), .lines_late(local_counters.lines_late),
    .pause_overrides(local_counters.pause_overrides));

  eth_tx_mac u_tx_mac (
    .clk(eth_tx_clk), .rst(eth_tx_rst),
    .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_kind(cmd_kind), .cmd_part(cmd_part),
    .settings(tx_settings), .line_header(line_header),
    .reply_mac(reply_mac), .reply_ip(reply_ip), .reply_port(reply_port),
    .reply_length(reply_length), .arp_mac(arp_target[79:32]), .arp_ip(arp_target[31:0]),
    .ring_rd_en(ring_rd_en), .ring_rd_addr(ring_rd_addr), .ring_rd_data(ring_rd_data),
    .ring_flush(ring_flush), .reply_rd_addr(reply_rd_addr), .reply_rd_data(reply_rd_data),
    .body_done(body_done), .body_done_kind(body_done_kind),
    .tx_en(tx_en), .tx_er(tx_er), .txd(txd),
    .line_frames_sent(local_counters.datagrams_sent),
    .reply_frames_sent(local_counters.replies_sent),
    .arp_frames_sent(local_counters.arp_replies_sent));

  // Receive alignment, kept through every reset but power-on
  logic [4:0]      align_setting;
  logic            align_aligned;
  logic [5:0]      align_run_length;
  logic [15:0]     align_scans;

  rgmii_rx_align u_rx_align (
    .clk(eth_rx_clk), .rst(eth_rx_por_rst),
    .rx_dv(rx_dv), .rx_er(rx_er), .rxd(rxd),
    .delay_loadn(rx_delay_loadn), .delay_move(rx_delay_move),
    .delay_direction(rx_delay_direction), .cross_cycle(rx_cross_cycle),
    .setting(align_setting), .aligned(align_aligned), .run_length(align_run_length),
    .scans(align_scans), .good_map(rx_align_map));

  assign rx_align = {align_scans, 2'b00, align_run_length, 2'b00, align_aligned, align_setting};

  // Receive path
  assign unused_rx_hosts = {rx_settings.host_mac, rx_settings.host_ip};

  eth_rx_mac u_rx_mac (
    .clk(eth_rx_clk), .rst(eth_rx_rst),
    .setting_image_mac(rx_settings.image_mac), .setting_image_ip(rx_settings.image_ip),
    .rx_dv(rx_dv), .rx_er(rx_er), .rxd(rxd),
    .request_start(request_start), .request_write(request_write),
    .request_offset(request_offset), .request_data(request_word),
    .request_commit(request_commit), .request_length(request_length),
    .arp_valid(arp_valid), .arp_mac(arp_mac), .arp_ip(arp_ip),
    .pause_valid(pause_valid), .pause_quanta(pause_quanta),
    .frames_good(local_counters.frames_good), .fcs_errors(local_counters.fcs_errors),
    .arp_requests(local_counters.arp_requests), .pause_frames(local_counters.pause_frames));

  // See a ctrl_clk reset on the receive side, where it empties the request
  // ring
  reset_sync u_request_flush (.clk(eth_rx_clk), .arst(ctrl_rst), .rst(request_flush));

  request_ring #(.OUTPUT_REGISTER(RAM_OUTPUT_REGISTER)) u_request_ring (
    .clk(eth_rx_clk), .rst(eth_rx_rst), .flush(request_flush),
    .frame_start(request_start), .write_en(request_write), .write_offset(request_offset),
    .write_data(request_word), .commit(request_commit), .commit_length(request_length),
    .requests_accepted(local_counters.requests_accepted),
    .requests_dropped(local_counters.requests_dropped),
    .stream_valid(request_stream_valid), .stream_ready(request_stream_ready),
    .stream_data(request_stream_data));

  async_fifo #(.WIDTH(STREAM_WORD_BITS), .DEPTH_LOG2(4)) u_request_fifo (
    .wr_clk(eth_rx_clk), .wr_rst(eth_rx_rst), .wr_valid(request_stream_valid),
    .wr_ready(request_stream_ready), .wr_data(request_stream_data),
    .rd_clk(ctrl_clk), .rd_rst(ctrl_rst), .rd_valid(request_valid),
    .rd_ready(request_ready), .rd_data(request_data));

  // Leave each counter in the domain that counts it, because the register
  // snapshots sample every counter in its own clock
  assign counters = local_counters;

endmodule
