// Control unit

module ctrl_unit
  import ivus_pkg::*;
  import eth_pkg::*;
#(
  parameter int HEARTBEAT_CYCLES = 5_000_000
) (
  input  logic               clk,
  // The crossings also sample the resets of their other side as data
  /* verilator lint_off SYNCASYNCNET */
  input  logic               por_rst,
  output logic               rst,

  // Pins
  input  logic               enc_line,
  input  logic               enc_index,
  output logic               cmd_serial,
  output logic               phy_mdc,
  output logic               phy_mdio_out,
  output logic               phy_mdio_oe,
  input  logic               phy_mdio_in,

  // Clock and reset state of the other domains
  input  logic               pll_locked,
  input  logic               link_toggle,
  output logic               link_clock_ok,
  output logic [3:0]         reset_request,

  // Register request and reply streams
  input  logic               req_valid,
  output logic               req_ready,
  input  stream_word_t       req_data,
  output logic               rep_valid,
  input  logic               rep_ready,
  output stream_word_t       rep_data,

  // Firing records
  output logic               rec_valid,
  input  logic               rec_ready,
  output record_t            rec_data,

  // Lane control
  output logic               train_write,
  output logic [7:0]         train_lanes,
  output logic               lane_status_request,
  output logic [2:0]         lane_status_lane,
  input  logic               lane_status_done,
  input  logic               lane_status_error,
  input  logic [31:0]        lane_status_word,
  input  logic [7:0]         lane_locked,

  // Counters and settings of the other domains
  input  logic               link_rst,
  input  logic               proc_clk,
  input  logic               proc_rst,
  input  logic [7:0][31:0]   proc_counters,
  output logic [15:0]        proc_lag_init,
  output logic [15:0]        proc_loop_kp,
  output logic [15:0]        proc_loop_ki,
  input  logic               eth_tx_clk,
  input  logic               eth_tx_rst,
  input  logic [3:0][31:0]   eth_tx_counters,
  input  logic               eth_rx_clk,
  input  logic               eth_rx_rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [3:0][31:0]   eth_rx_counters,
  input  logic [1:0][31:0]   eth_rx_align,
  output mac_settings_t      mac_settings,

  // Code and weight memory writes
  output logic               code_wr_en,
  output logic [10:0]        code_wr_addr,
  output logic [31:0]        code_wr_data,
  output logic               lcode_wr_en,
  output logic [8:0]         lcode_wr_addr,
  output logic [31:0]        lcode_wr_data,
  output logic               wt_wr_en,
  output logic [10:0]        wt_wr_addr,
  output logic [31:0]        wt_wr_data,

  // Time and indicators
  output logic [31:0]        ctrl_time,
  output logic               firing,
  output logic               cause_present
);

  localparam int RESET_PULSE = 16;

  // Count time from power-on only
  always_ff @(posedge clk or posedge por_rst)
    if (por_rst) ctrl_time <= '0;
    else         ctrl_time <= ctrl_time + 32'd1;

  // Apply a requested ctrl reset once its reply has left
  logic [4:0] reg_reset_request;
  logic       request_done, soft_pending, soft_rst;
  logic [4:0] soft_count;

  always_ff @(posedge clk or posedge por_rst)
    if (por_rst) begin
      soft_pending <= 1'b0;
      soft_count   <= '0;
      soft_rst     <= 1'b0;
    end else begin
      if (reg_reset_request[4]) soft_pending <= 1'b1;
      if (soft_pending && request_done) begin
        soft_pending <= 1'b0;
        soft_count   <= 5'(RESET_PULSE);
      end else if (soft_count != '0) begin
        soft_count <= soft_count - 5'd1;
      end
      soft_rst <= (soft_count != '0);
    end

  always_ff @(posedge clk or posedge por_rst)
    if (por_rst) rst <= 1'b1;
    else         rst <= soft_rst;

  // Stretch the resets of the other domains
  logic [3:0][4:0] reset_count;

  for (genvar d = 0; d < 4; d++) begin : g_reset
    always_ff @(posedge clk or posedge por_rst)
      if (por_rst) begin
        reset_count[d]   <= '0;
        reset_request[d] <= 1'b0;
      end else begin
        if (reg_reset_request[d])      reset_count[d] <= 5'(RESET_PULSE);
        else if (reset_count[d] != '0) reset_count[d] <= reset_count[d] - 5'd1;
        reset_request[d] <= reg_reset_request[d] || (reset_count[d] > 5'd1);
      end
  end

  // See the other domains' resets
  logic [3:0] reset_seen, domain_in_reset;
  logic       pll_locked_sync;

  reset_sync u_link_reset   (.clk(clk), .arst(link_rst),   .rst(reset_seen[0]));
  reset_sync u_proc_reset   (.clk(clk), .arst(proc_rst),   .rst(reset_seen[1]));
  reset_sync u_eth_tx_reset (.clk(clk), .arst(eth_tx_rst), .rst(reset_seen[2]));
  reset_sync u_eth_rx_reset (.clk(clk), .arst(eth_rx_rst), .rst(reset_seen[3]));
  sync_bit u_pll_locked   (.clk(clk), .d(pll_locked), .q(pll_locked_sync));

  assign domain_in_reset = reset_seen | reset_request | {3'b000, !link_clock_ok};

  // Encoder inputs
  logic tick, line_level, index_level, index_rise;

  input_filter u_line_filter (
    .clk(clk), .rst(rst), .pin(enc_line), .level(line_level), .rise(tick));

  input_filter u_index_filter (
    .clk(clk), .rst(rst), .pin(enc_index), .level(index_level), .rise(index_rise));

  // Safety
  logic        encoder_late, heartbeat, host_stop, resume, resume_allowed, stop_request;
  logic [15:0] resume_number, stop_number;
  logic [6:0]  stop_cause, cause_active;

  safety #(.HEARTBEAT_CYCLES(HEARTBEAT_CYCLES)) u_safety (
    .clk           (clk),
    .por_rst       (por_rst),
    .soft_rst      (soft_rst),
    .lane_locked   (lane_locked),
    .link_toggle   (link_toggle),
    .encoder_late  (encoder_late),
    .heartbeat     (heartbeat),
    .host_stop     (host_stop),
    .resume        (resume),
    .resume_number (resume_number),
    .resume_allowed(resume_allowed),
    .firing        (firing),
    .stop_request  (stop_request),
    .stop_cause    (stop_cause),
    .cause_active  (cause_active),
    .stop_number   (stop_number),
    .link_clock_ok (link_clock_ok)
  );

  assign cause_present = |cause_active;

  // Firing table and sequencer
  logic        hcode_bank, lcode_bank, weight_bank;
  logic        seq_rd_en;
  logic [8:0]  seq_rd_addr;
  logic [5:0]  seq_rd_data;
  logic        table_wr_en, table_rd_en, table_rd_valid;
  logic [8:0]  table_addr;
  logic [5:0]  table_wr_data, table_rd_data;
  logic        cmd_valid, cmd_ready;
  logic [7:0]  cmd_opcode, cmd_line, cmd_rev;
  logic [31:0] ticks_skipped, records_dropped;
  logic [8:0]  last_line;
  logic [15:0] last_rev;

  fire_table u_table (
    .clk         (clk),
    .rst         (rst),
    .seq_rd_en   (seq_rd_en),
    .seq_rd_addr (seq_rd_addr),
    .seq_rd_data (seq_rd_data),
    .reg_wr_en   (table_wr_en),
    .reg_rd_en   (table_rd_en),
    .reg_addr    (table_addr),
    .reg_wr_data (table_wr_data),
    .reg_rd_valid(table_rd_valid),
    .reg_rd_data (table_rd_data)
  );

  fire_sequencer u_sequencer (
    .clk            (clk),
    .rst            (rst),
    .por_rst        (por_rst),
    .tick           (tick),
    .index          (index_level),
    .enable         (firing),
    .stop_request   (stop_request),
    .encoder_late   (encoder_late),
    .hcode_bank     (hcode_bank),
    .lcode_bank     (lcode_bank),
    .weight_bank    (weight_bank),
    .ctrl_time      (ctrl_time),
    .table_rd_en    (seq_rd_en),
    .table_rd_addr  (seq_rd_addr),
    .table_rd_data  (seq_rd_data),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_opcode     (cmd_opcode),
    .cmd_line       (cmd_line),
    .cmd_rev        (cmd_rev),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data),
    .ticks_skipped  (ticks_skipped),
    .records_dropped(records_dropped),
    .last_line      (last_line),
    .last_rev       (last_rev)
  );

  // Keep the line running through a ctrl reset, so the command being sent
  // completes and no symbol is cut short
  cmd_link u_cmd_link (
    .clk       (clk),
    .rst       (por_rst),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_opcode(cmd_opcode),
    .cmd_line  (cmd_line),
    .cmd_rev   (cmd_rev),
    .serial    (cmd_serial)
  );

  // Register engine and register file
  logic        acc_start, acc_write, acc_done;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata, acc_rdata;
  logic [2:0]  acc_status;
  logic [31:0] requests, malformed, last_sequence, old_writes;

  reg_engine u_engine (
    .clk         (clk),
    .rst         (rst),
    .por_rst     (por_rst),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_data    (req_data),
    .rep_valid   (rep_valid),
    .rep_ready   (rep_ready),
    .rep_data    (rep_data),
    .acc_start   (acc_start),
    .acc_write   (acc_write),
    .acc_addr    (acc_addr),
    .acc_wdata   (acc_wdata),
    .acc_done    (acc_done),
    .acc_status  (acc_status),
    .acc_rdata   (acc_rdata),
    .request_done(request_done),
    .requests    (requests),
    .malformed   (malformed),
    .last_sequence(last_sequence),
    .old_writes  (old_writes)
  );

  logic [3:0]       peek_request, peek_ready, peek_valid;
  logic [2:0]       peek_index;
  logic [3:0][31:0] peek_data;
  logic [15:0]      lag_init, loop_kp, loop_ki;
  logic             mdio_start, mdio_busy, mdio_no_answer;
  logic [15:0]      mdio_read_data;

  ctrl_regs u_regs (
    .clk                (clk),
    .rst                (rst),
    .por_rst            (por_rst),
    .acc_start          (acc_start),
    .acc_write          (acc_write),
    .acc_addr           (acc_addr),
    .acc_wdata          (acc_wdata),
    .acc_done           (acc_done),
    .acc_status         (acc_status),
    .acc_rdata          (acc_rdata),
    .ctrl_time          (ctrl_time),
    .pll_locked         (pll_locked_sync),
    .lane_locked        (lane_locked),
    .link_clock_ok      (link_clock_ok),
    .domain_in_reset    (domain_in_reset),
    .firing             (firing),
    .stop_cause         (stop_cause),
    .cause_active       (cause_active),
    .stop_number        (stop_number),
    .last_sequence      (last_sequence),
    .ticks_skipped      (ticks_skipped),
    .last_line          (last_line),
    .last_rev           (last_rev),
    .resume_allowed     (resume_allowed),
    .resume             (resume),
    .resume_number      (resume_number),
    .host_stop          (host_stop),
    .heartbeat          (heartbeat),
    .reset_request      (reg_reset_request),
    .train_write        (train_write),
    .train_lanes        (train_lanes),
    .lane_status_request(lane_status_request),
    .lane_status_lane   (lane_status_lane),
    .lane_status_done   (lane_status_done),
    .lane_status_error  (lane_status_error),
    .lane_status_word   (lane_status_word),
    .peek_request       (peek_request),
    .peek_index         (peek_index),
    .peek_ready         (peek_ready),
    .peek_valid         (peek_valid),
    .peek_data          (peek_data),
    .ctrl_counters      ({old_writes, records_dropped, malformed, requests}),
    .table_wr_en        (table_wr_en),
    .table_rd_en        (table_rd_en),
    .table_addr         (table_addr),
    .table_wr_data      (table_wr_data),
    .table_rd_valid     (table_rd_valid),
    .table_rd_data      (table_rd_data),
    .code_wr_en         (code_wr_en),
    .code_wr_addr       (code_wr_addr),
    .code_wr_data       (code_wr_data),
    .lcode_wr_en        (lcode_wr_en),
    .lcode_wr_addr      (lcode_wr_addr),
    .lcode_wr_data      (lcode_wr_data),
    .wt_wr_en           (wt_wr_en),
    .wt_wr_addr         (wt_wr_addr),
    .wt_wr_data         (wt_wr_data),
    .hcode_bank         (hcode_bank),
    .lcode_bank         (lcode_bank),
    .weight_bank        (weight_bank),
    .mdio_start         (mdio_start),
    .mdio_busy          (mdio_busy),
    .mdio_read_data     (mdio_read_data),
    .mdio_no_answer     (mdio_no_answer),
    .lag_init           (lag_init),
    .loop_kp            (loop_kp),
    .loop_ki            (loop_ki),
    .mac_settings       (mac_settings)
  );

  // PHY management frames from the command word
  mdio_master u_mdio (
    .clk             (clk),
    .rst             (rst),
    .start           (mdio_start),
    .read            (acc_wdata[26]),
    .phy_address     (acc_wdata[25:21]),
    .register_address(acc_wdata[20:16]),
    .write_data      (acc_wdata[15:0]),
    .busy            (mdio_busy),
    .read_data       (mdio_read_data),
    .no_answer       (mdio_no_answer),
    .mdc             (phy_mdc),
    .mdio_out        (phy_mdio_out),
    .mdio_oe         (phy_mdio_oe),
    .mdio_in         (phy_mdio_in)
  );

  // Counter snapshots from the other domains, none from the link domain
  assign peek_ready[0] = 1'b0;
  assign peek_valid[0] = 1'b0;
  assign peek_data[0]  = '0;

  reg_snapshot #(.COUNT(8)) u_proc_peek (
    .ctrl_clk(clk), .ctrl_rst(rst),
    .request(peek_request[1]), .request_index(peek_index), .request_ready(peek_ready[1]),
    .reply_valid(peek_valid[1]), .reply_data(peek_data[1]),
    .src_clk(proc_clk), .src_rst(proc_rst), .counters(proc_counters));

  reg_snapshot #(.COUNT(4)) u_eth_tx_peek (
    .ctrl_clk(clk), .ctrl_rst(rst),
    .request(peek_request[2]), .request_index(peek_index[1:0]), .request_ready(peek_ready[2]),
    .reply_valid(peek_valid[2]), .reply_data(peek_data[2]),
    .src_clk(eth_tx_clk), .src_rst(eth_tx_rst), .counters(eth_tx_counters));

  // Take the alignment words through the same snapshot as indices 4 and 5
  reg_snapshot #(.COUNT(8)) u_eth_rx_peek (
    .ctrl_clk(clk), .ctrl_rst(rst),
    .request(peek_request[3]), .request_index(peek_index), .request_ready(peek_ready[3]),
    .reply_valid(peek_valid[3]), .reply_data(peek_data[3]),
    .src_clk(eth_rx_clk), .src_rst(eth_rx_rst), .counters({64'd0, eth_rx_align, eth_rx_counters}));

  // Settings into their domains. The settings keep their values through a ctrl reset,
  // so only power-on resets the sending side, and a ctrl reset neither flushes the
  // crossing nor clears the proc copy's source in mid-transfer.
  config_crossing #(.WIDTH(48),
                    .DEFAULT({ivus_const_pkg::LAG_INIT_DEFAULT, ivus_const_pkg::KP_DEFAULT,
                              ivus_const_pkg::KI_DEFAULT})) u_proc_settings (
    .src_clk(clk), .src_rst(por_rst), .src_value({lag_init, loop_kp, loop_ki}),
    .dst_clk(proc_clk), .dst_rst(proc_rst), .dst_value({proc_lag_init, proc_loop_kp, proc_loop_ki}));

  // Outputs that nothing reads
  logic unused;
  assign unused = line_level | index_rise | peek_request[0];

endmodule
