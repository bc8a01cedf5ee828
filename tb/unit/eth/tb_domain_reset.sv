// ARP and register requests at the end of an Ethernet domain reset

`timescale 1ns / 1ps

module tb_domain_reset;
  import eth_pkg::*;

  localparam real RX_NS = 8.0008;

  // Addresses other than the power-on ones
  localparam logic [47:0] IMAGE_MAC = 48'h02_49_56_55_53_4D;
  localparam logic [31:0] IMAGE_IP  = {8'd192, 8'd168, 8'd10, 8'd77};

  // Clocks, the receive clock 100 ppm slow
  logic ctrl_clk = 1'b0, proc_clk = 1'b0, tx_clk = 1'b0, rx_clk = 1'b0;

  always #10.0 ctrl_clk = ~ctrl_clk;
  always #5.0  proc_clk = ~proc_clk;
  always #4.0  tx_clk   = ~tx_clk;
  always #(RX_NS / 2.0) rx_clk = ~rx_clk;

  // Resets as the top level makes them
  logic arst = 1'b1, tx_request = 1'b0, rx_request = 1'b0;
  logic ctrl_rst, proc_rst, tx_rst, rx_rst, tx_por_rst, rx_por_rst;

  reset_sync u_ctrl_reset   (.clk(ctrl_clk), .arst(arst), .rst(ctrl_rst));
  reset_sync u_proc_reset   (.clk(proc_clk), .arst(arst), .rst(proc_rst));
  reset_sync u_tx_reset     (.clk(tx_clk), .arst(arst || tx_request), .rst(tx_rst));
  reset_sync u_rx_reset     (.clk(rx_clk), .arst(arst || rx_request), .rst(rx_rst));
  reset_sync u_tx_por_reset (.clk(tx_clk), .arst(arst), .rst(tx_por_rst));
  reset_sync u_rx_por_reset (.clk(rx_clk), .arst(arst), .rst(rx_por_rst));

  // Device under test, set to addresses that differ from the power-on ones
  logic [31:0]   ctrl_time = '0;
  logic          request_valid, reply_ready;
  stream_word_t  request_data;
  logic [3:0]    rgmii_txd, rgmii_rxd = '0;
  logic          rgmii_tx_ctl, rgmii_rx_ctl = 1'b0;
  mac_settings_t settings;

  assign settings = '{image_mac: IMAGE_MAC, image_ip: IMAGE_IP,
                      host_mac: DEFAULT_HOST_MAC, host_ip: DEFAULT_HOST_IP};

  always @(posedge ctrl_clk) ctrl_time <= ctrl_time + 1'b1;

  eth_top u_eth (
    .proc_clk(proc_clk), .proc_rst(proc_rst), .lm_ready(),
    .lm_valid(1'b0), .lm_addr(10'd0), .lm_data(16'd0),
    .lm_commit(1'b0), .lm_discard(1'b0), .lm_header('0),
    .ctrl_clk(ctrl_clk), .ctrl_rst(ctrl_rst), .ctrl_por_rst(ctrl_rst), .ctrl_time(ctrl_time),
    .ctrl_settings(settings),
    .request_valid(request_valid), .request_ready(1'b1), .request_data(request_data),
    .reply_valid(1'b0), .reply_ready(reply_ready), .reply_data('0),
    .counters(),
    .eth_tx_clk(tx_clk), .eth_tx_rst(tx_rst), .eth_tx_por_rst(tx_por_rst),
    .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl),
    .eth_rx_clk(rx_clk), .eth_rx_rst(rx_rst), .eth_rx_por_rst(rx_por_rst),
    .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl));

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

  typedef logic [7:0] bytes_t [$];

  function automatic bit same_bytes(input bytes_t a, input bytes_t b);
    if (a.size() != b.size()) return 0;
    foreach (a[i]) if (a[i] != b[i]) return 0;
    return 1;
  endfunction

  function automatic void push_field(inout bytes_t data, input logic [47:0] value, input int count);
    for (int i = count - 1; i >= 0; i--) data.push_back(value[8 * i +: 8]);
  endfunction

  // Pad a frame, add its FCS and put the preamble and delimiter in front
  function automatic bytes_t wire_frame(input bytes_t frame, input int preamble);
    bytes_t wire_bytes;
    logic [31:0] crc = '1;
    while (frame.size() < 60) frame.push_back(8'h00);
    foreach (frame[i]) crc = crc32_next(crc, frame[i]);
    crc = ~crc;
    repeat (preamble) wire_bytes.push_back(8'h55);
    wire_bytes.push_back(8'hD5);
    foreach (frame[i]) wire_bytes.push_back(frame[i]);
    for (int i = 0; i < 4; i++) wire_bytes.push_back(crc[8 * i +: 8]);
    return wire_bytes;
  endfunction

  // Each probe has its own requester, named by its number
  function automatic logic [47:0] requester_mac(input int number);
    return {40'h02_00_00_00_00, 8'(number)};
  endfunction

  function automatic logic [31:0] requester_ip(input int number);
    return {8'd192, 8'd168, 8'd20, 8'(number)};
  endfunction

  function automatic bytes_t arp_packet(input logic [15:0] opcode, input logic [47:0] sender_mac,
                                        input logic [31:0] sender_ip, input logic [47:0] target_mac,
                                        input logic [31:0] target_ip);
    bytes_t data;
    push_field(data, 48'h0001_0800_0604, 6);
    push_field(data, 48'(opcode), 2);
    push_field(data, sender_mac, 6);
    push_field(data, 48'(sender_ip), 4);
    push_field(data, target_mac, 6);
    push_field(data, 48'(target_ip), 4);
    return data;
  endfunction

  function automatic bytes_t arp_request(input int number);
    bytes_t frame;
    push_field(frame, '1, 6);
    push_field(frame, requester_mac(number), 6);
    push_field(frame, 48'(ETHERTYPE_ARP), 2);
    frame = {frame, arp_packet(16'd1, requester_mac(number), requester_ip(number), '0, IMAGE_IP)};
    return wire_frame(frame, 7);
  endfunction

  function automatic bytes_t arp_reply(input int number);
    bytes_t frame;
    push_field(frame, requester_mac(number), 6);
    push_field(frame, IMAGE_MAC, 6);
    push_field(frame, 48'(ETHERTYPE_ARP), 2);
    frame = {frame, arp_packet(16'd2, IMAGE_MAC, IMAGE_IP, requester_mac(number), requester_ip(number))};
    return wire_frame(frame, 7);
  endfunction

  // Read one word at address 0, from a source port named by the number
  function automatic bytes_t request_payload(input int number);
    bytes_t payload;
    push_field(payload, 48'(number), 4);
    push_field(payload, 48'h01_01_0000, 4);
    return payload;
  endfunction

  function automatic bytes_t register_request(input int number, input int preamble);
    bytes_t frame, payload;
    logic [15:0] port = 16'(40000 + number);
    logic [31:0] sum = 0;
    payload = request_payload(number);

    // Ethernet and IPv4 headers, checksum filled in below
    push_field(frame, IMAGE_MAC, 6);
    push_field(frame, DEFAULT_HOST_MAC, 6);
    push_field(frame, 48'(ETHERTYPE_IPV4), 2);
    push_field(frame, 48'h4500, 2);
    push_field(frame, 48'(20 + 8 + payload.size()), 2);
    push_field(frame, 48'(number), 2);
    push_field(frame, 48'h0000_4011_0000, 6);
    push_field(frame, 48'(DEFAULT_HOST_IP), 4);
    push_field(frame, 48'(IMAGE_IP), 4);
    for (int i = 14; i < 34; i += 2) sum += {16'd0, frame[i], frame[i + 1]};
    sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    frame[24] = ~sum[15:8];
    frame[25] = ~sum[7:0];

    // UDP header without checksum, then the payload
    push_field(frame, 48'(port), 2);
    push_field(frame, 48'(REGISTER_PORT), 2);
    push_field(frame, 48'(8 + payload.size()), 2);
    push_field(frame, 48'h0000, 2);
    frame = {frame, payload};
    return wire_frame(frame, preamble);
  endfunction

  // Words that the request must give on ctrl_clk: source address, then payload
  function automatic bytes_t request_words(input int number);
    bytes_t words;
    push_field(words, DEFAULT_HOST_MAC, 6);
    push_field(words, 48'(DEFAULT_HOST_IP), 4);
    push_field(words, 48'(40000 + number), 2);
    return {words, request_payload(number)};
  endfunction

  `include "rgmii_drive.svh"

  // Hold the receive delay at tap 0 with same-cycle pairing, the timing that
  // these cases drive, because they send no training frames
  initial begin
    force u_eth.cross_cycle = 1'b0;
    force u_eth.delay_move  = 1'b0;
  end

  // Drive one frame at a time
  bit      sending = 1'b0;
  realtime frame_start [int];

  task automatic send_frame(input int number, input bytes_t data);
    wait (!sending);
    sending = 1'b1;
    drive_bytes(data);
    frame_start[number] = drive_start;
    repeat (12) @(posedge rx_clk);
    sending = 1'b0;
  endtask

  // Pulse a reset request for 16 ctrl_clk cycles, as the RESET register does
  task automatic pulse_request(input bit transmit);
    if (transmit) tx_request = 1'b1;
    else          rx_request = 1'b1;
    #320;
    tx_request = 1'b0;
    rx_request = 1'b0;
  endtask

  // Time the domain resets
  realtime tx_rise [$], tx_fall [$], rx_rise [$], rx_fall [$];
  bit      started = 1'b0;

  always @(posedge tx_rst) if (started) tx_rise.push_back($realtime);
  always @(negedge tx_rst) if (started) tx_fall.push_back($realtime);
  always @(posedge rx_rst) if (started) rx_rise.push_back($realtime);
  always @(negedge rx_rst) if (started) rx_fall.push_back($realtime);

  // Note each ARP request that the receiver hands to the crossing, and
  // whether the crossing could take it in that cycle
  realtime arp_time [$];
  bit      arp_refused [$];

  always @(negedge rx_clk)
    if (started && u_eth.u_core.arp_valid) begin
      arp_time.push_back($realtime - RX_NS / 2.0);
      arp_refused.push_back(!u_eth.u_core.u_arp_cross.src_ready);
    end

  // Note each delimiter that the receiver takes, and each copy of the
  // settings into either Ethernet domain
  realtime delimiter_time [$], rx_copy_time [$], tx_copy_time [$];

  always @(negedge rx_clk)
    if (started && u_eth.u_core.u_rx_mac.idle && u_eth.u_core.u_rx_mac.in_sfd)
      delimiter_time.push_back($realtime + RX_NS / 2.0);

  always @(negedge rx_clk)
    if (started && u_eth.u_core.u_rx_settings.update) rx_copy_time.push_back($realtime + RX_NS / 2.0);

  always @(negedge tx_clk)
    if (started && u_eth.u_core.u_tx_settings.update) tx_copy_time.push_back($realtime + 4.0);

  // Collect the register requests that reach ctrl_clk
  bytes_t words;
  int     requests [int];
  bit     request_ok [int];

  always @(posedge ctrl_clk)
    if (request_valid) begin
      if (request_data.first) words.delete();
      words.push_back(request_data.data);
      if (request_data.last) begin
        automatic int number = words.size() >= 12 ? int'({words[10], words[11]}) - 40000 : -1;
        if (number < 0 || number > 255) begin
          check(0, $sformatf("request of %0d words at %0.3f us from no probe", words.size(),
                             $realtime / 1000.0));
        end else begin
          if (!requests.exists(number)) requests[number] = 0;
          requests[number]++;
          request_ok[number] = same_bytes(words, request_words(number));
        end
      end
    end

  // Rebuild transmitted bytes from both clock edges and file each ARP reply
  logic [3:0] rise_data;
  logic       rise_control;
  bytes_t     tx_bytes;
  int         replies [int];
  bit         reply_ok [int];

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
      file_reply(tx_bytes);
      tx_bytes.delete();
    end
  end

  function automatic void file_reply(input bytes_t data);
    int number;
    if (data.size() < 50 || {data[20], data[21]} != ETHERTYPE_ARP) begin
      check(0, $sformatf("frame of %0d bytes at %0.3f us is not an ARP reply", data.size(),
                         $realtime / 1000.0));
      return;
    end
    number = int'(data[49]);
    if (!replies.exists(number)) replies[number] = 0;
    replies[number]++;
    reply_ok[number] = same_bytes(data, arp_reply(number));
  endfunction

  // Cycle of an event counted from the edge that ends a reset (cycle 0)
  function automatic int cycle_after(input realtime at, input realtime fall, input real period);
    return int'($floor((at - fall) / period + 0.5));
  endfunction

  // Start a reset and a frame together, the frame timed against the reset
  int probe_reset [int];

  task automatic probe(input bit transmit, input realtime frame_offset, input int number,
                       input bytes_t data);
    realtime start = $realtime;
    probe_reset[number] = transmit ? tx_fall.size() : rx_fall.size();
    fork
      begin
        #1000;
        pulse_request(transmit);
      end
      begin
        #(1000.0 + frame_offset);
        send_frame(number, data);
      end
    join
    #(start + 6000.0 - $realtime);
  endtask

  // Find the one event of a list that falls in a time window
  function automatic int event_in(input realtime times [$], input realtime earliest, input realtime latest);
    int found = -1;
    foreach (times[i])
      if (times[i] >= earliest && times[i] < latest) begin
        if (found >= 0) return -2;
        found = i;
      end
    return found;
  endfunction

  // Find the first event of a list after a given time
  function automatic int first_event(input realtime times [$], input realtime earliest);
    foreach (times[i]) if (times[i] >= earliest) return i;
    return -1;
  endfunction

  // ARP requests handed to the crossing from within an eth_tx reset to
  // twelve cycles after it
  task automatic arp_probes();
    realtime arp_delay, reset_delay, at, fall;
    int      first, last, during, held, free, first_cycle, index;
    string   where;

    $display("domain_reset: ARP request without a reset");
    send_frame(1, arp_request(1));
    #3000;
    check(arp_time.size() == 1 && replies.exists(1) && replies[1] == 1 && reply_ok[1],
          "an ARP request without a reset is answered once, from the set addresses");
    if (arp_time.size() != 1) begin
      check(0, "the ARP request cannot be timed, so the sweep cannot run");
      return;
    end
    arp_delay = arp_time[0] - frame_start[1];

    pulse_request(1'b1);
    #1000;
    if (tx_fall.size() != 1 || tx_rise.size() != 1) begin
      check(0, "the eth_tx reset cannot be timed, so the sweep cannot run");
      return;
    end
    reset_delay = tx_fall[0] - tx_rise[0];
    $display("domain_reset: the receiver hands an ARP request over %0.1f ns after its frame starts, the eth_tx reset lasts %0.1f ns",
             arp_delay, reset_delay);

    // Aim each request at one receive cycle from 40 before to 12 after the
    // end of the reset
    first = 10;
    last  = first;
    for (int k = -40; k <= 12; k++) begin
      if (k % 8 == 0) $display("domain_reset: ARP probe %0d aimed at receive cycle %0d", last, k);
      probe(1'b1, reset_delay + real'(k) * RX_NS - arp_delay, last, arp_request(last));
      last++;
    end

    // Judge each probe by where its request reached the crossing
    during      = 0;
    held        = 0;
    free        = 0;
    first_cycle = 0;
    for (int number = first; number < last; number++) begin
      at    = frame_start.exists(number) ? frame_start[number] : 0.0;
      index = event_in(arp_time, at, at + 2000.0);
      if (index < 0) begin
        check(0, $sformatf("ARP probe %0d reaches the crossing once", number));
        continue;
      end
      at    = arp_time[index];
      fall  = tx_fall[probe_reset[number]];
      if (at < tx_rise[probe_reset[number]]) begin
        check(0, $sformatf("ARP probe %0d reached the crossing before the eth_tx reset", number));
        continue;
      end
      if (at < fall) begin
        during++;
        where = $sformatf("%0.1f ns before the eth_tx reset ends", fall - at);
      end else if (arp_refused[index]) begin
        held++;
        where = $sformatf("%0.1f ns after the eth_tx reset ends, with the crossing still held", at - fall);
      end else begin
        free++;
        where = $sformatf("%0.1f ns after the eth_tx reset ends", at - fall);
      end
      if (at >= fall && at - fall < RX_NS) first_cycle++;
      check(replies.exists(number) && replies[number] == 1,
            $sformatf("ARP probe %0d, handed over %s, is answered once (%0d replies)",
                      number, where, replies.exists(number) ? replies[number] : 0));
      if (replies.exists(number) && replies[number] == 1)
        check(reply_ok[number], $sformatf("the reply to ARP probe %0d carries the set addresses", number));
    end
    $display("domain_reset: %0d ARP probes in the eth_tx reset, %0d after it while the crossing is held, %0d after that",
             during, held, free);
    check(during > 0 && held > 0 && free > 0, "the ARP probes fall in, just after and well after the eth_tx reset");
    check(first_cycle > 0, "an ARP probe reaches the crossing in the first receive cycle after the eth_tx reset");
    foreach (replies[n])
      check(n == 1 || (n >= first && n < last), $sformatf("ARP reply to %0d, which no probe sent", n));
    foreach (tx_fall[i]) begin
      index = first_event(tx_copy_time, tx_fall[i]);
      if (index >= 0 && (i == 0 || i % 16 == 0))
        $display("domain_reset: after eth_tx reset %0d the address copy is loaded in transmit cycle %0d",
                 i, cycle_after(tx_copy_time[index], tx_fall[i], 8.0));
    end
  endtask

  // Register requests whose delimiter is taken from the first receive cycle
  // after an eth_rx reset on
  task automatic request_probes();
    realtime delimiter_delay, reset_delay, fall;
    int      first, last, resets, index, cycle, copy, copy_first, copy_last, early;
    int      cycles [int];

    $display("domain_reset: register request without a reset");
    resets = rx_fall.size();
    send_frame(100, register_request(100, 7));
    #3000;
    check(requests.exists(100) && requests[100] == 1 && request_ok[100],
          "a register request without a reset reaches ctrl_clk once");
    if (delimiter_time.size() == 0) begin
      check(0, "the delimiter cannot be timed, so the sweep cannot run");
      return;
    end
    delimiter_delay = delimiter_time[$] - frame_start[100];

    pulse_request(1'b0);
    #1000;
    if (rx_fall.size() != resets + 1) begin
      check(0, "the eth_rx reset cannot be timed, so the sweep cannot run");
      return;
    end
    reset_delay = rx_fall[resets] - rx_rise[resets];
    $display("domain_reset: the delimiter is taken %0.1f ns after the frame starts, the eth_rx reset lasts %0.1f ns",
             delimiter_delay, reset_delay);

    // Aim the delimiter of a standard frame at each receive cycle from 4
    // before to 16 after the end of the reset, so the early ones start
    // inside it
    $display("domain_reset: request probes %0d to %0d aimed at receive cycles -4 to 16", 110, 130);
    first = 110;
    last  = first;
    for (int k = -4; k <= 16; k++) begin
      probe(1'b0, reset_delay + real'(k) * RX_NS - delimiter_delay, last, register_request(last, 7));
      last++;
    end

    // Start frames with 0 to 7 preamble bytes on the first edge after the reset
    $display("domain_reset: request probes %0d to %0d from the first edge after the reset", last, last + 7);
    for (int preamble = 0; preamble <= 7; preamble++) begin
      realtime start = $realtime;
      resets = rx_fall.size();
      probe_reset[last] = resets;
      fork
        pulse_request(1'b0);
        begin
          wait (rx_fall.size() > resets);
          send_frame(last, register_request(last, preamble));
        end
      join
      #(start + 6000.0 - $realtime);
      last++;
    end

    // Judge each probe by the cycle that took its delimiter
    early      = 0;
    copy_first = 1000;
    copy_last  = -1000;
    for (int number = first; number < last; number++) begin
      fall  = rx_fall[probe_reset[number]];
      copy  = 1000;
      index = first_event(rx_copy_time, fall);
      if (index >= 0) begin
        copy       = cycle_after(rx_copy_time[index], fall, RX_NS);
        copy_first = copy < copy_first ? copy : copy_first;
        copy_last  = copy > copy_last ? copy : copy_last;
      end
      index = event_in(delimiter_time, frame_start[number], frame_start[number] + 1000.0);
      if (index == -2) begin
        check(0, $sformatf("request probe %0d has one delimiter", number));
        continue;
      end
      if (index == -1 || delimiter_time[index] < fall) begin
        check(!requests.exists(number) || (requests[number] == 1 && request_ok[number]),
              $sformatf("request probe %0d, whose delimiter passed in the eth_rx reset, is dropped or intact",
                        number));
        continue;
      end
      cycle = cycle_after(delimiter_time[index], fall, RX_NS);
      if (!cycles.exists(cycle)) cycles[cycle] = 0;
      cycles[cycle]++;
      if (cycle <= copy) early++;
      check(requests.exists(number) && requests[number] == 1 && request_ok[number],
            $sformatf("request probe %0d, delimiter taken in receive cycle %0d after the eth_rx reset, reaches ctrl_clk once and intact (%0d)",
                      number, cycle, requests.exists(number) ? requests[number] : 0));
    end
    $display("domain_reset: after the eth_rx resets the address copy is loaded in receive cycle %0d to %0d",
             copy_first, copy_last);
    foreach (cycles[c]) $display("domain_reset: %0d request probes with the delimiter taken in cycle %0d", cycles[c], c);
    $display("domain_reset: %0d request probes take their delimiter no later than the settings copy", early);
    check(cycles.exists(5) && cycles.exists(12),
          "request probes take their delimiter in cycle 5 (delimiter first) and 12 (standard preamble first)");
    check(early > 0, "a request probe takes its delimiter no later than the settings copy");
  endtask

  initial begin
    $display("domain_reset: power-on");
    #200;
    arst = 1'b0;
    #3000;
    started = 1'b1;

    arp_probes();
    request_probes();

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
