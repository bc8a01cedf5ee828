// Receive image top level

module ivus_top
  import ivus_pkg::*;
  import eth_pkg::*;
(
  input  logic       CLK25,
  input  logic       RESET_N,
  input  logic       LINK_CLK,
  input  logic [7:0] LINK_D,
  output logic       CMD,
  input  logic       ENC_LINE,
  input  logic       ENC_INDEX,
  output logic       RGMII_TXC,
  output logic       RGMII_TX_CTL,
  output logic [3:0] RGMII_TXD,
  input  logic       RGMII_RXC,
  input  logic       RGMII_RX_CTL,
  input  logic [3:0] RGMII_RXD,
  output logic       PHY_MDC,
  inout  wire        PHY_MDIO,
  output logic       PHY_RESET_N,
  output logic [3:0] LED
);

  // PLL: VCO 500 MHz, feedback from CLKOP
  logic proc_clk, ctrl_clk, eth_tx_clk, eth_tx_clk90, pll_locked;
  logic pll_intlock, pll_refclk, pll_intfb;

  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (4),
    .CLKOP_DIV    (5),
    .CLKOS_DIV    (10),
    .CLKOS2_DIV   (4),
    .CLKOS3_DIV   (4),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOS_ENABLE ("ENABLED"),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS3_ENABLE("ENABLED"),
    .CLKOP_CPHASE (4),
    .CLKOS_CPHASE (9),
    .CLKOS2_CPHASE(3),
    .CLKOS3_CPHASE(4),
    .CLKOP_FPHASE (0),
    .CLKOS_FPHASE (0),
    .CLKOS2_FPHASE(0),
    .CLKOS3_FPHASE(0),
    .FEEDBK_PATH  ("CLKOP")
  ) u_pll (
    .CLKI        (CLK25),
    .CLKFB       (proc_clk),
    .PHASESEL1   (1'b0),
    .PHASESEL0   (1'b0),
    .PHASEDIR    (1'b0),
    .PHASESTEP   (1'b0),
    .PHASELOADREG(1'b0),
    .STDBY       (1'b0),
    .PLLWAKESYNC (1'b0),
    .RST         (1'b0),
    .ENCLKOP     (1'b1),
    .ENCLKOS     (1'b1),
    .ENCLKOS2    (1'b1),
    .ENCLKOS3    (1'b1),
    .CLKOP       (proc_clk),
    .CLKOS       (ctrl_clk),
    .CLKOS2      (eth_tx_clk),
    .CLKOS3      (eth_tx_clk90),
    .LOCK        (pll_locked),
    .INTLOCK     (pll_intlock),
    .REFCLK      (pll_refclk),
    .CLKINTFB    (pll_intfb)
  );

  // Forwarded link clock: 200 MHz edge clock and its 100 MHz division
  logic link_eclk, link_clk;

  ECLKSYNCB u_link_eclk (.ECLKI(LINK_CLK), .STOP(1'b0), .ECLKO(link_eclk));

  CLKDIVF #(.GSR("DISABLED"), .DIV("2.0")) u_link_div (
    .CLKI(link_eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(link_clk));

  logic eth_rx_clk;

  assign eth_rx_clk = RGMII_RXC;

  // Power-on reset waits for the PLL and a clean RESET_N
  logic pll_rst, reset_n_level, reset_n_rise;

  reset_sync u_pll_reset (.clk(ctrl_clk), .arst(!pll_locked), .rst(pll_rst));

  input_filter #(.STABLE_CYCLES(1000)) u_reset_filter (
    .clk(ctrl_clk), .rst(pll_rst), .pin(RESET_N), .level(reset_n_level), .rise(reset_n_rise));

  // One reset per domain, each also taken on request
  logic [3:0] reset_request;
  logic       link_clock_ok;

  // Register each domain's reset before it leaves ctrl_clk, so that only one LUT
  // stands between a flop and a synchroniser. With two, the assertion into
  // eth_tx_clk took 8.02 ns on grade 7, over the 8 ns crossing bound. pll_rst stays
  // outside the flops because it must assert with no clock. Both flops start set,
  // as configuration leaves them, so that every domain is in reset from the start.
  /* verilator lint_off PROCASSINIT */
  logic       por_request = 1'b1;
  logic [3:0] domain_request = '1;
  /* verilator lint_on PROCASSINIT */
  logic       por_arst;
  logic [3:0] domain_arst;

  // Hold the power-on reset until the default codes and weights have been
  // copied into both banks of their memories
  logic defaults_busy, por_hold;

  assign por_hold = !reset_n_level || defaults_busy;

  always_ff @(posedge ctrl_clk or posedge pll_rst)
    if (pll_rst) begin
      por_request    <= 1'b1;
      domain_request <= '1;
    end else begin
      por_request    <= por_hold;
      domain_request <= {4{por_hold}} | reset_request;
    end

  assign por_arst    = pll_rst || por_request;
  assign domain_arst = {4{pll_rst}} | domain_request;

  // Each crossing also samples the reset of its other side as data, in its own clock
  /* verilator lint_off SYNCASYNCNET */
  logic       ctrl_por_rst, ctrl_rst, link_por_rst, link_rst, proc_rst, eth_tx_rst, eth_rx_rst;
  logic       eth_tx_por_rst, eth_rx_por_rst;
  /* verilator lint_on SYNCASYNCNET */

  reset_sync u_ctrl_reset     (.clk(ctrl_clk),   .arst(por_arst), .rst(ctrl_por_rst));
  reset_sync u_link_por_reset (.clk(link_clk),   .arst(por_arst), .rst(link_por_rst));
  reset_sync u_link_reset     (.clk(link_clk),   .arst(domain_arst[0] || !link_clock_ok),
                               .rst(link_rst));
  reset_sync u_proc_reset     (.clk(proc_clk),   .arst(domain_arst[1]), .rst(proc_rst));

  // The processing chain resets synchronously, so it gets its own reset flops
  logic proc_sync_rst;

  reset_sync u_proc_sync_reset (.clk(proc_clk), .arst(domain_arst[1]), .rst(proc_sync_rst));
  reset_sync u_eth_tx_reset   (.clk(eth_tx_clk), .arst(domain_arst[2]), .rst(eth_tx_rst));
  reset_sync u_eth_rx_reset   (.clk(eth_rx_clk), .arst(domain_arst[3]), .rst(eth_rx_rst));
  reset_sync u_eth_tx_por_reset (.clk(eth_tx_clk), .arst(por_arst), .rst(eth_tx_por_rst));
  reset_sync u_eth_rx_por_reset (.clk(eth_rx_clk), .arst(por_arst), .rst(eth_rx_por_rst));

  // Toggle every eight link cycles for the clock monitor. Only power-on
  // resets it, so it restarts as soon as the link clock comes back.
  logic [2:0] activity_count;
  logic       link_toggle;

  always_ff @(posedge link_clk or posedge link_por_rst)
    if (link_por_rst) begin
      activity_count <= '0;
      link_toggle    <= 1'b0;
    end else begin
      activity_count <= activity_count + 3'd1;
      if (activity_count == 3'd7) link_toggle <= !link_toggle;
    end

  // Lane inputs: delay line, then four bits per link_clk cycle.
  // lane_bits[k][3] is the oldest bit, taken from Q0.
  logic [7:0]      delay_loadn, delay_move, delay_direction, lane_delayed, delay_limit;
  logic [7:0][3:0] lane_bits;

  for (genvar k = 0; k < 8; k++) begin : g_lane
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
      .A        (LINK_D[k]),
      .LOADN    (delay_loadn[k]),
      .MOVE     (delay_move[k]),
      .DIRECTION(delay_direction[k]),
      .Z        (lane_delayed[k]),
      .CFLAG    (delay_limit[k])
    );

    IDDRX2F #(.GSR("DISABLED")) u_gearbox (
      .D      (lane_delayed[k]),
      .SCLK   (link_clk),
      .ECLK   (link_eclk),
      .RST    (link_rst),
      .ALIGNWD(1'b0),
      .Q0     (lane_bits[k][3]),
      .Q1     (lane_bits[k][2]),
      .Q2     (lane_bits[k][1]),
      .Q3     (lane_bits[k][0])
    );
  end

  // Link receiver and lane control
  link_pkg::lane_request_t    lane_request;
  link_pkg::lane_response_t   lane_response;
  link_pkg::window_request_t  window_request;
  link_pkg::window_response_t window_response;
  logic            link_alive;
  logic            train_write, lane_status_request, lane_status_done, lane_status_error;
  logic [7:0]      train_lanes, lane_locked, lane_training;
  logic [2:0]      lane_status_lane;
  logic [31:0]     lane_status_word;

  link_rx u_link (
    .link_clk       (link_clk),
    .link_rst       (link_rst),
    .lane_bits      (lane_bits),
    .delay_loadn    (delay_loadn),
    .delay_move     (delay_move),
    .delay_direction(delay_direction),
    .link_alive     (link_alive),
    .ctrl_clk       (ctrl_clk),
    .ctrl_rst       (ctrl_rst),
    .lane_request   (lane_request),
    .lane_response  (lane_response),
    .proc_clk       (proc_clk),
    .proc_rst       (proc_rst),
    .window_request (window_request),
    .window_response(window_response)
  );

  lane_ctrl u_lane_ctrl (
    .clk           (ctrl_clk),
    .rst           (ctrl_rst),
    .por_rst       (ctrl_por_rst),
    .train_write   (train_write),
    .train_lanes   (train_lanes),
    .status_request(lane_status_request),
    .status_lane   (lane_status_lane),
    .status_done   (lane_status_done),
    .status_error  (lane_status_error),
    .status_word   (lane_status_word),
    .lane_locked   (lane_locked),
    .lane_training (lane_training),
    .lane_request  (lane_request),
    .lane_response (lane_response)
  );

  // Records and windows meet in the proc domain
  logic                  record_valid, record_ready, record_offer, record_taken;
  record_t               record;
  logic [31:0]           ctrl_time, proc_time;
  logic [1:0]            window_valid, window_ready, window_first, window_last;
  logic [1:0][1:0][13:0] window_samples;
  record_t [1:0]         window_record;
  wflags_t [1:0]         window_flags;
  logic [15:0]           count_no_record, count_stale, count_busy, count_aborted, count_parity;

  // Close the ctrl side of the record, request and reply crossings from the cycle
  // that requests the reset of the domain on their other side. The crossings see
  // that reset only two or three ctrl_clk cycles after it asserts, and flush what
  // they take in between.
  assign record_offer = record_valid && !reset_request[1];
  assign record_ready = record_taken && !reset_request[1];

  rec_match u_rec_match (
    .ctrl_clk       (ctrl_clk),
    .ctrl_por_rst   (ctrl_por_rst),
    .record_valid   (record_offer),
    .record_ready   (record_taken),
    .record         (record),
    .ctrl_time      (ctrl_time),
    .proc_clk       (proc_clk),
    .proc_rst       (proc_rst),
    .proc_time      (proc_time),
    .window_request (window_request),
    .window_response(window_response),
    .window_valid   (window_valid),
    .window_ready   (window_ready),
    .window_first   (window_first),
    .window_last    (window_last),
    .window_samples (window_samples),
    .window_record  (window_record),
    .window_flags   (window_flags),
    .count_no_record(count_no_record),
    .count_stale    (count_stale),
    .count_busy     (count_busy),
    .count_aborted  (count_aborted),
    .count_parity   (count_parity)
  );

  // Code and weight memory writes from the registers, and from the default copy
  // that the power-on reset runs
  logic        host_code_wr_en, host_lcode_wr_en, host_wt_wr_en;
  logic [10:0] host_code_wr_addr, host_wt_wr_addr;
  logic [8:0]  host_lcode_wr_addr;
  logic [31:0] host_code_wr_data, host_lcode_wr_data, host_wt_wr_data;
  logic        code_wr_en, lcode_wr_en, wt_wr_en, code_wr_both, lcode_wr_both, wt_wr_both;
  logic [10:0] code_wr_addr, wt_wr_addr;
  logic [8:0]  lcode_wr_addr;
  logic [31:0] code_wr_data, lcode_wr_data, wt_wr_data;

  default_loader u_defaults (
    .clk               (ctrl_clk),
    .rst               (pll_rst),
    .reset_low         (!reset_n_level),
    .busy              (defaults_busy),
    .host_code_wr_en   (host_code_wr_en),
    .host_code_wr_addr (host_code_wr_addr),
    .host_code_wr_data (host_code_wr_data),
    .host_lcode_wr_en  (host_lcode_wr_en),
    .host_lcode_wr_addr(host_lcode_wr_addr),
    .host_lcode_wr_data(host_lcode_wr_data),
    .host_wt_wr_en     (host_wt_wr_en),
    .host_wt_wr_addr   (host_wt_wr_addr),
    .host_wt_wr_data   (host_wt_wr_data),
    .code_wr_en        (code_wr_en),
    .code_wr_both      (code_wr_both),
    .code_wr_addr      (code_wr_addr),
    .code_wr_data      (code_wr_data),
    .lcode_wr_en       (lcode_wr_en),
    .lcode_wr_both     (lcode_wr_both),
    .lcode_wr_addr     (lcode_wr_addr),
    .lcode_wr_data     (lcode_wr_data),
    .wt_wr_en          (wt_wr_en),
    .wt_wr_both        (wt_wr_both),
    .wt_wr_addr        (wt_wr_addr),
    .wt_wr_data        (wt_wr_data)
  );

  // Front ends, arrays, envelopes, tracker and compounder
  logic [15:0]  lag_init, loop_kp, loop_ki;
  logic         lm_ready, lm_valid, lm_commit, lm_discard, line_unpaired;
  logic [9:0]   lm_addr;
  logic [15:0]  lm_data;
  line_header_t lm_header;

  proc_chain u_proc_chain (
    .clk           (proc_clk),
    .rst           (proc_sync_rst),
    .ctrl_clk      (ctrl_clk),
    .window_valid  (window_valid),
    .window_ready  (window_ready),
    .window_first  (window_first),
    .window_last   (window_last),
    .window_samples(window_samples),
    .window_record (window_record),
    .window_flags  (window_flags),
    .code_wr_en    (code_wr_en),
    .code_wr_both  (code_wr_both),
    .code_wr_addr  (code_wr_addr),
    .code_wr_data  (code_wr_data),
    .lcode_wr_en   (lcode_wr_en),
    .lcode_wr_both (lcode_wr_both),
    .lcode_wr_addr (lcode_wr_addr),
    .lcode_wr_data (lcode_wr_data),
    .wt_wr_en      (wt_wr_en),
    .wt_wr_both    (wt_wr_both),
    .wt_wr_addr    (wt_wr_addr),
    .wt_wr_data    (wt_wr_data),
    .lag_init      (lag_init),
    .loop_kp       (loop_kp),
    .loop_ki       (loop_ki),
    .lm_valid      (lm_valid),
    .lm_addr       (lm_addr),
    .lm_data       (lm_data),
    .lm_commit     (lm_commit),
    .lm_discard    (lm_discard),
    .lm_header     (lm_header),
    .line_unpaired (line_unpaired)
  );

  // Count the lines the tracker could not pair
  logic [15:0] count_unpaired;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst)           count_unpaired <= '0;
    else if (line_unpaired) count_unpaired <= count_unpaired + 16'd1;

  // Ethernet
  logic          request_valid, request_ready, reply_valid, reply_ready;
  logic          request_offer, request_taken, reply_offer, reply_taken;
  stream_word_t  request_data, reply_data;
  eth_counters_t eth_counters;
  mac_settings_t mac_settings;
  logic [1:0][31:0] eth_rx_align;

  assign request_valid = request_offer && !reset_request[3];
  assign request_taken = request_ready && !reset_request[3];
  assign reply_offer   = reply_valid && !reset_request[2];
  assign reply_ready   = reply_taken && !reset_request[2];

  // The register replies and address settings see the power-on reset only,
  // so a reply queued just before a ctrl reset still leaves
  eth_top u_eth (
    .proc_clk     (proc_clk),
    .proc_rst     (proc_rst),
    .lm_ready     (lm_ready),
    .lm_valid     (lm_valid),
    .lm_addr      (lm_addr),
    .lm_data      (lm_data),
    .lm_commit    (lm_commit),
    .lm_discard   (lm_discard),
    .lm_header    (lm_header),
    .ctrl_clk     (ctrl_clk),
    .ctrl_rst     (ctrl_rst),
    .ctrl_por_rst (ctrl_por_rst),
    .ctrl_time    (ctrl_time),
    .ctrl_settings(mac_settings),
    .request_valid(request_offer),
    .request_ready(request_taken),
    .request_data (request_data),
    .reply_valid  (reply_offer),
    .reply_ready  (reply_taken),
    .reply_data   (reply_data),
    .counters     (eth_counters),
    .eth_tx_clk   (eth_tx_clk),
    .eth_tx_rst   (eth_tx_rst),
    .eth_tx_por_rst (eth_tx_por_rst),
    .rgmii_txd    (RGMII_TXD),
    .rgmii_tx_ctl (RGMII_TX_CTL),
    .eth_rx_clk   (eth_rx_clk),
    .eth_rx_rst   (eth_rx_rst),
    .eth_rx_por_rst (eth_rx_por_rst),
    .rgmii_rxd    (RGMII_RXD),
    .rgmii_rx_ctl (RGMII_RX_CTL),
    .rx_align     (eth_rx_align[0]),
    .rx_align_map (eth_rx_align[1])
  );

  // Transmit clock, a quarter cycle after the data
  ODDRX1F #(.GSR("DISABLED")) u_txc (
    .SCLK(eth_tx_clk90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(RGMII_TXC));

  // Control
  logic       firing, cause_present;
  logic [7:0][31:0] proc_counters;
  logic [3:0][31:0] eth_tx_counters, eth_rx_counters;

  assign proc_counters = {16'd0, eth_counters.lines_committed,
                          16'd0, eth_counters.lines_dropped_full,
                          16'd0, count_unpaired,
                          16'd0, count_parity,
                          16'd0, count_aborted,
                          16'd0, count_busy,
                          16'd0, count_stale,
                          16'd0, count_no_record};
  assign eth_tx_counters = {16'd0, eth_counters.replies_dropped,
                            16'd0, eth_counters.pause_overrides,
                            16'd0, eth_counters.lines_late,
                            16'd0, eth_counters.datagrams_sent};
  assign eth_rx_counters = {16'd0, eth_counters.requests_dropped,
                            16'd0, eth_counters.pause_frames,
                            16'd0, eth_counters.fcs_errors,
                            16'd0, eth_counters.frames_good};

  logic phy_mdio_out, phy_mdio_oe;

  ctrl_unit u_ctrl (
    .clk                (ctrl_clk),
    .por_rst            (ctrl_por_rst),
    .rst                (ctrl_rst),
    .enc_line           (ENC_LINE),
    .enc_index          (ENC_INDEX),
    .cmd_serial         (CMD),
    .phy_mdc            (PHY_MDC),
    .phy_mdio_out       (phy_mdio_out),
    .phy_mdio_oe        (phy_mdio_oe),
    .phy_mdio_in        (PHY_MDIO),
    .pll_locked         (pll_locked),
    .link_toggle        (link_toggle),
    .link_clock_ok      (link_clock_ok),
    .reset_request      (reset_request),
    .req_valid          (request_valid),
    .req_ready          (request_ready),
    .req_data           (request_data),
    .rep_valid          (reply_valid),
    .rep_ready          (reply_ready),
    .rep_data           (reply_data),
    .rec_valid          (record_valid),
    .rec_ready          (record_ready),
    .rec_data           (record),
    .train_write        (train_write),
    .train_lanes        (train_lanes),
    .lane_status_request(lane_status_request),
    .lane_status_lane   (lane_status_lane),
    .lane_status_done   (lane_status_done),
    .lane_status_error  (lane_status_error),
    .lane_status_word   (lane_status_word),
    .lane_locked        (lane_locked),
    .link_rst           (link_rst),
    .proc_clk           (proc_clk),
    .proc_rst           (proc_rst),
    .proc_counters      (proc_counters),
    .proc_lag_init      (lag_init),
    .proc_loop_kp       (loop_kp),
    .proc_loop_ki       (loop_ki),
    .eth_tx_clk         (eth_tx_clk),
    .eth_tx_rst         (eth_tx_rst),
    .eth_tx_counters    (eth_tx_counters),
    .eth_rx_clk         (eth_rx_clk),
    .eth_rx_rst         (eth_rx_rst),
    .eth_rx_counters    (eth_rx_counters),
    .eth_rx_align       (eth_rx_align),
    .mac_settings       (mac_settings),
    .code_wr_en         (host_code_wr_en),
    .code_wr_addr       (host_code_wr_addr),
    .code_wr_data       (host_code_wr_data),
    .lcode_wr_en        (host_lcode_wr_en),
    .lcode_wr_addr      (host_lcode_wr_addr),
    .lcode_wr_data      (host_lcode_wr_data),
    .wt_wr_en           (host_wt_wr_en),
    .wt_wr_addr         (host_wt_wr_addr),
    .wt_wr_data         (host_wt_wr_data),
    .ctrl_time          (ctrl_time),
    .firing             (firing),
    .cause_present      (cause_present)
  );

  // PHY reset follows the power-on reset
  always_ff @(posedge ctrl_clk or posedge ctrl_por_rst)
    if (ctrl_por_rst) PHY_RESET_N <= 1'b0;
    else              PHY_RESET_N <= 1'b1;

  // PHY management data, driven only while the master owns the line
  assign PHY_MDIO = phy_mdio_oe ? phy_mdio_out : 1'bz;

  // Indicators: alive, lanes locked, firing, stop cause present
  assign LED = {cause_present, firing, &lane_locked, ctrl_time[24]};

  // Outputs that nothing reads
  logic unused;
  assign unused = ^{pll_intlock, pll_refclk, pll_intfb, delay_limit, link_alive, lane_training,
                    proc_time, lm_ready, reset_n_rise, eth_counters};

endmodule
