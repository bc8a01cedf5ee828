// Register requests across a ctrl reset

`timescale 1ns / 1ps

module tb_request_reset;
  import eth_pkg::*;

  localparam real RX_NS = 8.0008;

  // Clocks, the receive clock 100 ppm slow
  logic ctrl_clk = 1'b0, proc_clk = 1'b0, tx_clk = 1'b0, rx_clk = 1'b0;

  always #10.0 ctrl_clk = ~ctrl_clk;
  always #5.0  proc_clk = ~proc_clk;
  always #4.0  tx_clk   = ~tx_clk;
  always #(RX_NS / 2.0) rx_clk = ~rx_clk;

  // Resets as the top level makes them
  logic       arst = 1'b1;
  logic       ctrl_por_rst, ctrl_rst, proc_rst, tx_rst, rx_rst, tx_por_rst, rx_por_rst;
  logic [3:0] reset_request;

  reset_sync u_ctrl_reset (.clk(ctrl_clk), .arst(arst), .rst(ctrl_por_rst));
  reset_sync u_proc_reset (.clk(proc_clk), .arst(arst || reset_request[1]), .rst(proc_rst));
  reset_sync u_tx_reset   (.clk(tx_clk),   .arst(arst || reset_request[2]), .rst(tx_rst));
  reset_sync u_rx_reset   (.clk(rx_clk),   .arst(arst || reset_request[3]), .rst(rx_rst));
  reset_sync u_tx_por_reset (.clk(tx_clk), .arst(arst), .rst(tx_por_rst));
  reset_sync u_rx_por_reset (.clk(rx_clk), .arst(arst), .rst(rx_por_rst));

  // Control unit and Ethernet, wired as in the top level
  logic          request_valid, request_ready, reply_valid, reply_ready;
  stream_word_t  request_data, reply_data;
  mac_settings_t mac_settings;
  logic [31:0]   ctrl_time;
  logic [3:0]    rgmii_txd, rgmii_rxd = '0;
  logic          rgmii_tx_ctl, rgmii_rx_ctl = 1'b0;

  ctrl_unit u_ctrl (
    .clk(ctrl_clk), .por_rst(ctrl_por_rst), .rst(ctrl_rst),
    .enc_line(1'b0), .enc_index(1'b0), .cmd_serial(),
    .phy_mdc(), .phy_mdio_out(), .phy_mdio_oe(), .phy_mdio_in(1'b1),
    .pll_locked(1'b1), .link_toggle(1'b0), .link_clock_ok(), .reset_request(reset_request),
    .req_valid(request_valid), .req_ready(request_ready), .req_data(request_data),
    .rep_valid(reply_valid), .rep_ready(reply_ready), .rep_data(reply_data),
    .rec_valid(), .rec_ready(1'b1), .rec_data(),
    .train_write(), .train_lanes(), .lane_status_request(), .lane_status_lane(),
    .lane_status_done(1'b0), .lane_status_error(1'b0), .lane_status_word(32'd0),
    .lane_locked(8'd0), .link_rst(1'b0),
    .proc_clk(proc_clk), .proc_rst(proc_rst), .proc_counters('0),
    .proc_lag_init(), .proc_loop_kp(), .proc_loop_ki(),
    .eth_tx_clk(tx_clk), .eth_tx_rst(tx_rst), .eth_tx_counters('0),
    .eth_rx_clk(rx_clk), .eth_rx_rst(rx_rst), .eth_rx_counters('0),
    .mac_settings(mac_settings),
    .code_wr_en(), .code_wr_addr(), .code_wr_data(),
    .lcode_wr_en(), .lcode_wr_addr(), .lcode_wr_data(),
    .wt_wr_en(), .wt_wr_addr(), .wt_wr_data(),
    .ctrl_time(ctrl_time), .firing(), .cause_present());

  eth_top u_eth (
    .proc_clk(proc_clk), .proc_rst(proc_rst), .lm_ready(),
    .lm_valid(1'b0), .lm_addr(10'd0), .lm_data(16'd0),
    .lm_commit(1'b0), .lm_discard(1'b0), .lm_header('0),
    .ctrl_clk(ctrl_clk), .ctrl_rst(ctrl_rst), .ctrl_por_rst(ctrl_por_rst), .ctrl_time(ctrl_time),
    .ctrl_settings(mac_settings),
    .request_valid(request_valid), .request_ready(request_ready), .request_data(request_data),
    .reply_valid(reply_valid), .reply_ready(reply_ready), .reply_data(reply_data),
    .counters(),
    .eth_tx_clk(tx_clk), .eth_tx_rst(tx_rst), .eth_tx_por_rst(tx_por_rst), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl),
    .eth_rx_clk(rx_clk), .eth_rx_rst(rx_rst), .eth_rx_por_rst(rx_por_rst), .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl));

  // Results
  int passed = 0, failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("  FAIL %s", what);
    end
  endfunction

  // Expected replies by sequence number
  typedef logic [7:0] bytes_t [$];

  bytes_t  expected [int unsigned];
  int      host_port [int unsigned];
  int      replies [int unsigned];
  realtime commit_time [int unsigned];
  realtime frame_start [int unsigned];
  realtime frame_end [int unsigned];

  typedef logic [31:0] words_t [$];

  // Build a request frame, a write when words are given
  function automatic bytes_t request_frame(input int unsigned number, input bit write,
                                           input logic [15:0] address, input int count,
                                           input words_t words, input logic [15:0] port);
    bytes_t payload, frame, wire_bytes;
    logic [31:0] sum, crc;
    logic [15:0] ip_length, udp_length;

    payload = '{number[31:24], number[23:16], number[15:8], number[7:0],
                write ? 8'd2 : 8'd1, 8'(count), address[15:8], address[7:0]};
    foreach (words[i]) begin
      payload.push_back(words[i][31:24]);
      payload.push_back(words[i][23:16]);
      payload.push_back(words[i][15:8]);
      payload.push_back(words[i][7:0]);
    end
    udp_length = 16'(8 + payload.size());
    ip_length  = 16'(20) + udp_length;

    // Ethernet and IPv4 headers, checksum filled in below
    frame = '{DEFAULT_IMAGE_MAC[47:40], DEFAULT_IMAGE_MAC[39:32], DEFAULT_IMAGE_MAC[31:24],
              DEFAULT_IMAGE_MAC[23:16], DEFAULT_IMAGE_MAC[15:8], DEFAULT_IMAGE_MAC[7:0],
              DEFAULT_HOST_MAC[47:40], DEFAULT_HOST_MAC[39:32], DEFAULT_HOST_MAC[31:24],
              DEFAULT_HOST_MAC[23:16], DEFAULT_HOST_MAC[15:8], DEFAULT_HOST_MAC[7:0],
              8'h08, 8'h00,
              8'h45, 8'h00, ip_length[15:8], ip_length[7:0], number[15:8], number[7:0],
              8'h00, 8'h00, 8'h40, 8'h11, 8'h00, 8'h00,
              DEFAULT_HOST_IP[31:24], DEFAULT_HOST_IP[23:16], DEFAULT_HOST_IP[15:8], DEFAULT_HOST_IP[7:0],
              DEFAULT_IMAGE_IP[31:24], DEFAULT_IMAGE_IP[23:16], DEFAULT_IMAGE_IP[15:8],
              DEFAULT_IMAGE_IP[7:0]};
    sum = 0;
    for (int i = 14; i < 34; i += 2) sum += {16'd0, frame[i], frame[i + 1]};
    sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    frame[24] = ~sum[15:8];
    frame[25] = ~sum[7:0];

    // UDP header without checksum, payload and padding
    frame.push_back(port[15:8]);
    frame.push_back(port[7:0]);
    frame.push_back(REGISTER_PORT[15:8]);
    frame.push_back(REGISTER_PORT[7:0]);
    frame.push_back(udp_length[15:8]);
    frame.push_back(udp_length[7:0]);
    frame.push_back(8'h00);
    frame.push_back(8'h00);
    foreach (payload[i]) frame.push_back(payload[i]);
    while (frame.size() < 60) frame.push_back(8'h00);

    // Preamble and frame check sequence
    crc = '1;
    foreach (frame[i]) crc = crc32_next(crc, frame[i]);
    crc = ~crc;
    wire_bytes = '{8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
    foreach (frame[i]) wire_bytes.push_back(frame[i]);
    for (int i = 0; i < 4; i++) wire_bytes.push_back(crc[8 * i +: 8]);
    return wire_bytes;
  endfunction

  `include "rgmii_drive.svh"

  // Hold the receive delay at tap 0 with same-cycle pairing, the timing that
  // these cases drive, because they send no training frames
  initial begin
    force u_eth.cross_cycle = 1'b0;
    force u_eth.delay_move  = 1'b0;
  end

  // Drive frames in turn, with a 12-byte gap
  int unsigned commit_order [$];
  bit          sending = 1'b0;

  task automatic send_frame(input int unsigned number, input bytes_t data);
    wait (!sending);
    sending = 1'b1;
    commit_order.push_back(number);
    drive_bytes(data);
    frame_start[number] = drive_start;
    frame_end[number]   = $realtime;
    repeat (12) @(posedge rx_clk);
    sending = 1'b0;
  endtask

  // Send a request and note the reply it must get
  task automatic send_request(input int unsigned number, input bit write, input logic [15:0] address,
                              input words_t words, input words_t reply_words);
    int count = write ? words.size() : reply_words.size();
    expected[number] = '{number[31:24], number[23:16], number[15:8], number[7:0],
                         write ? 8'h82 : 8'h81, 8'(count), address[15:8], address[7:0],
                         8'd0, 8'd0, 8'd0, 8'd0};
    foreach (reply_words[i]) begin
      expected[number].push_back(reply_words[i][31:24]);
      expected[number].push_back(reply_words[i][23:16]);
      expected[number].push_back(reply_words[i][15:8]);
      expected[number].push_back(reply_words[i][7:0]);
    end
    host_port[number] = 40000 + int'(number % 1000);
    replies[number]   = 0;
    send_frame(number, request_frame(number, write, address, count, words, 16'(host_port[number])));
  endtask

  // Read the identity and version registers
  localparam int READ_BYTES = 72;

  task automatic send_read(input int unsigned number);
    send_request(number, 1'b0, 16'h0000, '{}, '{32'h4956_5553, 32'h0003_0000});
  endtask

  // Write a ctrl reset to RESET
  task automatic send_reset(input int unsigned number);
    send_request(number, 1'b1, 16'h0003, '{32'h10}, '{});
  endtask

  // Fill the first 64 entries of the firing table, and read them back
  words_t table_words;

  task automatic send_table_write(input int unsigned number);
    table_words.delete();
    for (int i = 0; i < 64; i++) table_words.push_back(32'(((i * 3) % 8) << 4 | (i * 5) % 8));
    send_request(number, 1'b1, 16'h1000, table_words, '{});
  endtask

  task automatic send_table_read(input int unsigned number);
    send_request(number, 1'b0, 16'h1000, '{}, table_words);
  endtask

  // Time each request as it is committed to the request ring
  always @(posedge u_eth.u_core.request_commit)
    if (commit_order.size() == 0) check(0, $sformatf("request committed at %0.3f us without a frame", $realtime / 1000.0));
    else                          commit_time[commit_order.pop_front()] = $realtime;

  // Time the ctrl resets
  bit      started = 1'b0;
  realtime reset_rise [$], reset_fall [$];

  always @(posedge ctrl_rst) if (started) reset_rise.push_back($realtime);
  always @(negedge ctrl_rst) if (started) reset_fall.push_back($realtime);

  // Count the request bytes taken after a RESET reply has left and before the reset
  bytes_t reply_bytes;
  bit     reset_replied = 1'b0;
  int     bytes_before_reset = 0;
  int     valid_in_reset = 0;

  always @(negedge ctrl_clk) begin
    if (ctrl_rst) begin
      reset_replied = 1'b0;
      if (started && request_valid) valid_in_reset++;
    end else begin
      if (reset_replied && request_valid && request_ready) bytes_before_reset++;
      if (reply_valid && reply_ready) begin
        if (reply_data.first) reply_bytes.delete();
        reply_bytes.push_back(reply_data.data);
        if (reply_data.last && reply_bytes.size() >= 20 && reply_bytes[16] == 8'h82 &&
            reply_bytes[18] == 8'h00 && reply_bytes[19] == 8'h03)
          reset_replied = 1'b1;
      end
    end
  end

  // Rebuild transmitted bytes from both clock edges and check every reply
  logic [3:0] rise_data;
  logic       rise_control;
  bytes_t     tx_bytes;

  always @(posedge tx_clk) begin
    #2;
    rise_data    = rgmii_txd;
    rise_control = rgmii_tx_ctl;
  end

  always @(negedge tx_clk) begin
    #2;
    if (rise_control) begin
      tx_bytes.push_back({rgmii_txd, rise_data});
    end else if (tx_bytes.size() != 0) begin
      check_reply(tx_bytes);
      tx_bytes.delete();
    end
  end

  function automatic void check_reply(input bytes_t data);
    logic [31:0] crc, number;
    logic [15:0] length;
    bytes_t      payload;

    crc = '1;
    for (int i = 8; i < data.size(); i++) crc = crc32_next(crc, data[i]);
    if (data.size() < 72 || crc != CRC_RESIDUE || {data[20], data[21]} != ETHERTYPE_IPV4 ||
        {data[42], data[43]} != REGISTER_PORT) begin
      check(0, $sformatf("frame of %0d bytes at %0.3f us is not a register reply", data.size(),
                         $realtime / 1000.0));
      return;
    end
    number = {data[50], data[51], data[52], data[53]};
    length = {data[46], data[47]} - 16'd8;
    for (int i = 0; i < int'(length) && 50 + i < data.size(); i++) payload.push_back(data[50 + i]);
    if (!expected.exists(number)) begin
      check(0, $sformatf("reply to port %0d with sequence number 0x%08x, which no request had",
                         {data[44], data[45]}, number));
      return;
    end
    replies[number]++;
    check({data[8], data[9], data[10], data[11], data[12], data[13]} == DEFAULT_HOST_MAC &&
          {data[38], data[39], data[40], data[41]} == DEFAULT_HOST_IP &&
          {data[44], data[45]} == 16'(host_port[number]),
          $sformatf("reply %0d goes back to the requester", number));
    check(same_bytes(payload, expected[number]), $sformatf("reply %0d carries the expected payload", number));
  endfunction

  function automatic bit same_bytes(input bytes_t a, input bytes_t b);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] != b[i]) return 0;
    return 1;
  endfunction

  // Time the access that writes a ctrl reset
  task automatic wait_reset_access(output realtime at);
    @(posedge ctrl_clk iff (u_ctrl.acc_start && u_ctrl.acc_write && u_ctrl.acc_addr == 16'h0003));
    at = $realtime;
  endtask

  // Sweep of a request committed around the end of a ctrl reset
  typedef struct {
    int unsigned number;
    realtime     rise, fall;
  } probe_t;

  probe_t probes [$];

  initial begin
    int unsigned number;
    realtime     access_time, reset_delay, commit_reset_delay, commit_delay, start, target;
    int          resets, first_after, early, edge_count, during, late;

    $display("request_reset: power-on");
    #200;
    arst = 1'b0;
    #3000;
    started = 1'b1;

    // A plain read, and a write and read of 64 words
    $display("request_reset: plain requests");
    send_read(1);
    send_table_write(2);
    send_table_read(3);
    #40000;
    check(replies[1] == 1, "a plain read is answered");
    check(replies[2] == 1 && replies[3] == 1, "a 64-word write and its read are answered");

    // Three reads queued behind a RESET write, while a long read is carried out
    $display("request_reset: three reads queued behind a RESET write");
    resets = reset_rise.size();
    send_table_read(9);
    send_reset(10);
    send_read(11);
    send_read(12);
    send_read(13);
    #40000;
    check(reset_rise.size() == resets + 1 && reset_fall.size() == resets + 1,
          "one ctrl reset follows the RESET write");
    check(replies[9] == 1 && replies[10] == 1, "the long read and the RESET write are answered");
    check(commit_time.exists(13) && reset_rise.size() > resets && commit_time[13] < reset_rise[resets],
          "the three reads arrived before the reset");
    check(replies[11] == 0, "the first queued read gets no reply");
    check(replies[12] == 0 && replies[13] == 0, "the reads queued behind it get no reply");
    $display("request_reset: %0d request bytes taken between the RESET reply and the reset",
             bytes_before_reset);
    check(bytes_before_reset == 0, "no request byte is taken between the RESET reply and the reset");
    send_read(14);
    #8000;
    check(replies[14] == 1, "a read after the reset is answered");

    // A lone RESET write, to time the end of the reset from the write access
    $display("request_reset: a lone RESET write");
    resets = reset_rise.size();
    send_reset(20);
    wait_reset_access(access_time);
    #8000;
    check(replies[20] == 1 && reset_fall.size() == resets + 1, "a lone RESET write is answered and resets ctrl");
    if (reset_fall.size() != resets + 1 || !commit_time.exists(20) || !commit_time.exists(14)) begin
      check(0, "the reset after a RESET write cannot be timed, so the sweep cannot run");
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    // Aim each probe's commit at a point from 640 ns before the end of the
    // reset to 64 ns after it, in steps of half a receive cycle. Time it from
    // the RESET access where that comes early enough, since the access fixes
    // the reset to the ctrl_clk cycle, and from the RESET commit otherwise.
    $display("request_reset: a read committed in each receive cycle around the reset");
    reset_delay        = reset_fall[resets] - access_time;
    commit_reset_delay = reset_fall[resets] - commit_time[20];
    commit_delay       = commit_time[14] - frame_start[14];
    $display("request_reset: the reset ends %0.1f ns after the RESET access, a commit comes %0.1f ns after its frame starts",
             reset_delay, commit_delay);
    number = 100;
    for (int k = -160; k <= 16; k++) begin
      probe_t probe;
      start  = $realtime;
      resets = reset_rise.size();
      send_reset(number);
      wait (commit_time.exists(number));
      target = commit_time[number] + commit_reset_delay + real'(k) * RX_NS / 2.0 - commit_delay - RX_NS;
      if (target > commit_time[number] + commit_reset_delay - reset_delay + 2 * RX_NS) begin
        wait_reset_access(access_time);
        target = access_time + reset_delay + real'(k) * RX_NS / 2.0 - commit_delay - RX_NS;
      end
      if (target > $realtime) #(target - $realtime);
      probe.number = number + 1;
      send_read(number + 1);
      #(start + 10000 - $realtime);
      check(reset_rise.size() == resets + 1 && reset_fall.size() == resets + 1,
            $sformatf("one ctrl reset follows RESET write %0d", number));
      check(replies[number] == 1, $sformatf("RESET write %0d is answered", number));
      if (reset_fall.size() > resets) begin
        probe.rise = reset_rise[resets];
        probe.fall = reset_fall[resets];
        probes.push_back(probe);
      end
      if (k % 16 == 0) $display("request_reset: probe %0d sent", k);
      number += 2;
    end

    // Judge each probe by where its frame ended
    first_after = 0;
    early       = 0;
    edge_count  = 0;
    during      = 0;
    late        = 0;
    foreach (probes[i]) begin
      automatic int unsigned n = probes[i].number;
      automatic realtime     c;
      if (!commit_time.exists(n)) begin
        check(0, $sformatf("probe %0d was not committed", n));
        continue;
      end
      c = commit_time[n];
      if (frame_end[n] < probes[i].rise - 160.0) begin
        early++;
        check(replies[n] == 0, $sformatf("probe %0d, whose frame ended %0.1f ns before the reset, gets no reply",
                                         n, probes[i].rise - frame_end[n]));
      end else if (frame_end[n] > probes[i].rise - 140.0) begin
        if (c < probes[i].fall) during++;
        else                    late++;
        check(replies[n] == 1, $sformatf("probe %0d, committed %0.1f ns after the reset %s, is answered once",
                                         n, c < probes[i].fall ? c - probes[i].rise : c - probes[i].fall,
                                         c < probes[i].fall ? "started" : "ended"));
        if (c > probes[i].fall && c - probes[i].fall <= RX_NS) begin
          first_after++;
          $display("request_reset: probe %0d committed %0.1f ns after the reset ended, %0d reply",
                   n, c - probes[i].fall, replies[n]);
        end
      end else begin
        edge_count++;
        check(replies[n] <= 1, $sformatf("probe %0d, whose frame ended %0.1f ns before the reset, is answered at most once",
                                         n, probes[i].rise - frame_end[n]));
      end
    end
    $display("request_reset: %0d probes before the reset, %0d at its start, %0d during it, %0d after it",
             early, edge_count, during, late);
    check(first_after > 0, "a probe is committed in the first receive cycle after the reset ends");
    check(early > 0 && during > 0 && late > 0, "the probes fall before, during and after the reset");
    check(valid_in_reset == 0, $sformatf("the request crossing shows no word in a ctrl reset (%0d cycles)",
                                         valid_in_reset));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
