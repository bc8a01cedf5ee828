// Ethernet host model
`timescale 1ps/1fs

module rgmii_host (
  input  logic       tx_clock,
  input  logic       tx_control,
  input  logic [3:0] tx_data,
  output logic       rx_clock,
  output logic       rx_control,
  output logic [3:0] rx_data
);
  import tb_pkg::*;

  localparam int LinePort = 5001;
  localparam int RegisterPort = 5000;
  localparam int HostRegisterPort = 40000;
  localparam real RequestTimeout = 100.0e6;
  localparam real PauseMinimumAge = 150.0e6;
  localparam real LineDeadline = 200.0e6;

  // The PHY runs with its receive clock delay off, at the worst-case figures of the receive
  // budget. The simulation has no pads or clock network, so RXC reaches the IDDRX1F cells the
  // routed pad delay difference plus the insertion delay after the data, and every change
  // moves by the board, input buffer and clock duty-cycle spread on top of the PHY's skew.
  localparam real PhyReceiveLead = 0.0;
  localparam real PhyReceiveSkew = 500.0;
  localparam real PhyReceiveDuty = 0.45;
  localparam real PadDelayDifference = 200.0;
  localparam real ClockInsertion = 1500.0;
  localparam real BoardAndClockSpread = 150.0;
  localparam real InputBufferSpread8 = 50.0;
  localparam real InputBufferSpread7 = 83.0;

  rgmii_tx_phy u_tx (.clock(rx_clock), .control(rx_control), .data(rx_data));
  rgmii_rx_phy u_rx (.clock(tx_clock), .control(tx_control), .data(tx_data));

  // Addresses
  byte unsigned image_mac[$] = '{8'h02, 8'h49, 8'h56, 8'h55, 8'h53, 8'h01};
  byte unsigned host_mac[$] = '{8'h02, 8'h49, 8'h56, 8'h55, 8'h53, 8'h02};
  byte unsigned image_ip[$] = '{8'd192, 8'd168, 8'd10, 8'd2};
  byte unsigned host_ip[$] = '{8'd192, 8'd168, 8'd10, 8'd1};
  byte unsigned pause_address[$] = '{8'h01, 8'h80, 8'hc2, 8'h00, 8'h00, 8'h01};

  // Register access state
  bit busy = 0;
  int sequence_number = 32'h1000;
  int ip_identification = 0;
  bit reply_ready;
  byte unsigned reply[$];
  int requests;
  int arp_replies;

  // ARP requests by sender, and the replies that each got
  bit [47:0] arp_sender_mac[$];
  bit [31:0] arp_sender_ip[$];
  int arp_answers[$];
  real arp_answer_time[$];
  int reply_errors;
  real reply_timeout = RequestTimeout;
  real last_request_sent;

  int training_frames;

  // Requests that a reset must drop, by sequence number
  int dropped_sequences[$];
  int follower_sequence;

  // Line checking state
  int expected_next = 0;
  bit part0_ok [int];
  int image_ip_identification;
  bit image_ip_seen;
  int line_frames;
  int other_frames;
  real max_latency;
  int max_latency_tick;
  int late_lines;
  int corrupt_index = -1;

  // Line traffic for the rates: datagram ends, their bytes on the wire, and complete lines
  real datagram_first_end = -1.0;
  real datagram_last_end;
  longint datagram_wire_bytes;
  real line_first_end = -1.0;
  real line_last_end;
  int line_ends;

  // Pause window, set by the scenario
  real pause_from = -1.0;
  real pause_until = -1.0;
  int pause_violations;

  // Frame cut by an eth_tx reset, set by the scenario
  real cut_from = -1.0;
  real cut_until = -1.0;
  int cut_frames;
  int cut_lines[$];
  bit identification_restart;

  initial begin
    u_rx.name = "host RGMII receive";
    u_rx.defer_errors = 1;
  end

  // Start the transmit clock and the receiver
  task automatic start(real ppm);
    int grade;
    real skew;
    real spread;
    real insertion;
    grade = cfg_int("speed_grade", 7);
    skew = cfg_real("rgmii_rx_skew_ps", PhyReceiveSkew);
    spread = cfg_real("rgmii_rx_spread_ps", BoardAndClockSpread +
                                                    ((grade == 8) ? InputBufferSpread8 : InputBufferSpread7));
    insertion = cfg_real("rgmii_rx_insertion_ps", ClockInsertion);
    u_tx.data_lead = cfg_real("rgmii_rx_lead_ps", PhyReceiveLead);
    u_tx.data_skew = skew + spread;
    u_tx.duty = cfg_real("rgmii_rx_duty", PhyReceiveDuty);
    u_tx.clock_delay = PadDelayDifference + insertion;
    note($sformatf("host PHY changes RXD %0.3f ns before RXC with %0.3f ns of skew and %0.3f ns of board and FPGA spread, RXC high %0.1f%%",
                   u_tx.data_lead / 1.0e3, skew / 1.0e3, spread / 1.0e3, u_tx.duty * 100.0));
    note($sformatf("RXC reaches the IDDRX1F cells %0.3f ns after the data, %0.3f ns of it insertion delay, IDDRX1F window of grade %0d",
                   u_tx.clock_delay / 1.0e3, insertion / 1.0e3, grade));
    fork
      u_tx.run(8000.0 / (1.0 + ppm * 1.0e-6));
      u_rx.run();
      run_receive();
    join_none
  endtask

  // Build an Ethernet frame with padding and FCS
  function automatic void build_frame(ref byte unsigned frame[$], input byte unsigned destination[$],
                                      bit [15:0] ethertype, byte unsigned payload[$], byte unsigned source[$]);
    bit [31:0] fcs;
    frame.delete();
    foreach (destination[i]) frame.push_back(destination[i]);
    foreach (source[i]) frame.push_back(source[i]);
    frame.push_back(ethertype[15:8]);
    frame.push_back(ethertype[7:0]);
    foreach (payload[i]) frame.push_back(payload[i]);
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = crc32(frame, 0, frame.size());
    for (int i = 0; i < 4; i++) frame.push_back(fcs[8 * i +: 8]);
  endfunction

  // Build an IPv4 UDP packet to the image
  function automatic void build_udp(ref byte unsigned packet[$], input int source_port, int destination_port,
                                    byte unsigned payload[$]);
    int total;
    bit [15:0] checksum;
    total = 20 + 8 + payload.size();
    packet = '{8'h45, 8'h00, 8'(total >> 8), 8'(total), 8'(ip_identification >> 8), 8'(ip_identification),
               8'h40, 8'h00, 8'd64, 8'd17, 8'h00, 8'h00};
    ip_identification++;
    foreach (host_ip[i]) packet.push_back(host_ip[i]);
    foreach (image_ip[i]) packet.push_back(image_ip[i]);
    checksum = ip_checksum(packet, 0, 20);
    packet[10] = checksum[15:8];
    packet[11] = checksum[7:0];
    packet.push_back(8'(source_port >> 8));
    packet.push_back(8'(source_port));
    packet.push_back(8'(destination_port >> 8));
    packet.push_back(8'(destination_port));
    packet.push_back(8'((8 + payload.size()) >> 8));
    packet.push_back(8'(8 + payload.size()));
    packet.push_back(8'h00);
    packet.push_back(8'h00);
    foreach (payload[i]) packet.push_back(payload[i]);
  endfunction

  // Build the frame of a register request
  function automatic void build_request(ref byte unsigned frame[$], input int opcode, int address, int count,
                                        int words[$], int this_sequence);
    byte unsigned payload[$];
    byte unsigned packet[$];
    payload = '{8'(this_sequence >> 24), 8'(this_sequence >> 16), 8'(this_sequence >> 8), 8'(this_sequence),
                8'(opcode), 8'(count), 8'(address >> 8), 8'(address)};
    if (opcode == 2)
      foreach (words[i]) begin
        payload.push_back(8'(words[i] >> 24));
        payload.push_back(8'(words[i] >> 16));
        payload.push_back(8'(words[i] >> 8));
        payload.push_back(8'(words[i]));
      end
    build_udp(packet, HostRegisterPort, RegisterPort, payload);
    build_frame(frame, image_mac, 16'h0800, packet, host_mac);
  endfunction

  // Send a register request and wait for its reply
  task automatic access(int opcode, int address, int count, int words[$], output int status,
                        output int read_words[$]);
    access_with_follower(opcode, address, count, words, -1, 0, status, read_words);
  endtask

  // Send a request, and a read of follower_address right behind it unless that is negative.
  // A follower that must be dropped may never be answered.
  task automatic access_with_follower(int opcode, int address, int count, int words[$], int follower_address,
                                      bit follower_dropped, output int status, output int read_words[$]);
    byte unsigned frame[$];
    byte unsigned follower[$];
    int nothing[$];
    int this_sequence;
    real deadline;
    wait (!busy);
    busy = 1;
    this_sequence = sequence_number++;
    build_request(frame, opcode, address, count, words, this_sequence);
    reply_ready = 0;
    u_tx.send(frame);
    last_request_sent = $realtime;
    requests++;
    if (follower_address >= 0) begin
      follower_sequence = sequence_number++;
      if (follower_dropped) dropped_sequences.push_back(follower_sequence);
      build_request(follower, 1, follower_address, 1, nothing, follower_sequence);
      u_tx.send(follower);
      requests++;
    end

    // Give the reply extra time while the image is paused, since the pause holds every frame
    deadline = (($realtime > pause_until) ? $realtime : pause_until) + reply_timeout;
    while (!reply_ready && $realtime < deadline) #(200.0e3);
    status = -1;
    read_words.delete();
    if (!reply_ready) begin
      busy = 0;
      return;
    end

    // Check the reply against the request
    if ({reply[0], reply[1], reply[2], reply[3]} != this_sequence) begin
      reply_errors++;
      fail($sformatf("register reply sequence %02h%02h%02h%02h, request %08h",
                     reply[0], reply[1], reply[2], reply[3], this_sequence));
    end
    if (reply[4] != (opcode | 8'h80) || reply[5] != count || {reply[6], reply[7]} != address[15:0]) begin
      reply_errors++;
      fail($sformatf("register reply %02h %02h %02h%02h to request %02h %02h %04h",
                     reply[4], reply[5], reply[6], reply[7], opcode, count, address));
    end
    if (reply[10] != 0 || reply[11] != 0) begin
      reply_errors++;
      fail("register reply bytes 10 and 11 are not zero");
    end
    status = reply[8];
    if (opcode == 1) begin
      if (reply.size() < 12 + 4 * count) begin
        reply_errors++;
        fail($sformatf("register read reply has %0d bytes for %0d words", reply.size(), count));
      end else begin
        for (int i = 0; i < count; i++)
          read_words.push_back({reply[12 + 4 * i], reply[13 + 4 * i], reply[14 + 4 * i], reply[15 + 4 * i]});
      end
    end
    busy = 0;
  endtask

  // Send a read without waiting, whose reply a reset must drop
  task automatic send_unanswered_read(int address);
    byte unsigned frame[$];
    int nothing[$];
    wait (!busy);
    follower_sequence = sequence_number++;
    dropped_sequences.push_back(follower_sequence);
    build_request(frame, 1, address, 1, nothing, follower_sequence);
    u_tx.send(frame);
    requests++;
  endtask

  task automatic read_register(int address, output int value, output int status);
    int nothing[$];
    int words[$];
    access(1, address, 1, nothing, status, words);
    value = (words.size() > 0) ? words[0] : 0;
  endtask

  task automatic write_register(int address, int value, output int status);
    int words[$];
    int ignored[$];
    words.push_back(value);
    access(2, address, 1, words, status, ignored);
  endtask

  // Ask for the image's MAC address
  function automatic void send_arp_request();
    arp_replies = 0;
    void'(send_arp_from(host_mac, host_ip));
  endfunction

  // Ask for the image's MAC address as another host, and return the request's index
  function automatic int send_arp_from(byte unsigned sender_mac[$], byte unsigned sender_ip[$]);
    byte unsigned frame[$];
    byte unsigned payload[$];
    byte unsigned broadcast[$] = '{8'hff, 8'hff, 8'hff, 8'hff, 8'hff, 8'hff};
    payload = '{8'h00, 8'h01, 8'h08, 8'h00, 8'h06, 8'h04, 8'h00, 8'h01};
    foreach (sender_mac[i]) payload.push_back(sender_mac[i]);
    foreach (sender_ip[i]) payload.push_back(sender_ip[i]);
    for (int i = 0; i < 6; i++) payload.push_back(8'h00);
    foreach (image_ip[i]) payload.push_back(image_ip[i]);

    // Ask for another address on request, to see the check fail
    if (cfg.exists("arp_target_last")) payload[27] = 8'(cfg_int("arp_target_last", 2));
    build_frame(frame, broadcast, 16'h0806, payload, sender_mac);
    u_tx.send(frame);
    arp_sender_mac.push_back(pack_bytes(sender_mac, 0, 6));
    arp_sender_ip.push_back(32'(pack_bytes(sender_ip, 0, 4)));
    arp_answers.push_back(0);
    arp_answer_time.push_back(-1.0);
    return arp_answers.size() - 1;
  endfunction

  function automatic bit [47:0] pack_bytes(byte unsigned bytes[$], int first, int count);
    bit [47:0] value;
    value = 0;
    for (int i = 0; i < count; i++) value = {value[39:0], bytes[first + i]};
    return value;
  endfunction

  function automatic string mac_text(bit [47:0] mac);
    return $sformatf("%02h:%02h:%02h:%02h:%02h:%02h", mac[47:40], mac[39:32], mac[31:24], mac[23:16], mac[15:8],
                     mac[7:0]);
  endfunction

  // Check an ARP reply from the image and give it to the oldest unanswered request of its target
  function automatic void check_arp(byte unsigned frame[$]);
    byte unsigned fixed[$] = '{8'h00, 8'h01, 8'h08, 8'h00, 8'h06, 8'h04, 8'h00, 8'h02};
    bit [47:0] target_mac;
    bit [31:0] target_ip;
    int asked;
    target_mac = pack_bytes(frame, 32, 6);
    target_ip = 32'(pack_bytes(frame, 38, 4));
    if (pack_bytes(frame, 0, 6) != target_mac || !same_bytes(frame, 6, image_mac, 6) ||
        !same_bytes(frame, 14, fixed, 8) || !same_bytes(frame, 22, image_mac, 6) ||
        !same_bytes(frame, 28, image_ip, 4)) begin
      fail($sformatf("ARP reply fields are wrong: to %s, from %s, sender %s %0d.%0d.%0d.%0d, target %s", mac_text(pack_bytes(frame, 0, 6)),
                     mac_text(pack_bytes(frame, 6, 6)), mac_text(pack_bytes(frame, 22, 6)), frame[28], frame[29],
                     frame[30], frame[31], mac_text(target_mac)));
      return;
    end
    asked = -1;
    foreach (arp_answers[i])
      if (asked < 0 && arp_sender_mac[i] == target_mac && arp_sender_ip[i] == target_ip && arp_answers[i] == 0)
        asked = i;
    if (asked < 0) begin
      fail($sformatf("ARP reply to %s %0d.%0d.%0d.%0d, which has no unanswered request", mac_text(target_mac),
                     target_ip[31:24], target_ip[23:16], target_ip[15:8], target_ip[7:0]));
      return;
    end
    arp_answers[asked]++;
    arp_answer_time[asked] = $realtime;
    arp_replies++;
    note($sformatf("ARP reply from the image to %s is correct", mac_text(target_mac)));
  endfunction

  // Send training frames back to back, broadcast with a local EtherType, which the
  // image judges for its receive alignment and then drops
  function automatic void send_training(int count);
    byte unsigned frame[$];
    byte unsigned payload[$];
    byte unsigned broadcast[$] = '{8'hff, 8'hff, 8'hff, 8'hff, 8'hff, 8'hff};
    for (int i = 0; i < count; i++) begin
      payload = '{8'(i >> 8), 8'(i)};
      for (int j = 0; j < 44; j++) payload.push_back(8'($urandom));
      build_frame(frame, broadcast, 16'h88b5, payload, host_mac);
      u_tx.send(frame);
    end
    training_frames += count;
  endfunction

  // Send a PAUSE frame
  function automatic void send_pause(int quanta);
    byte unsigned frame[$];
    byte unsigned payload[$];
    payload = '{8'h00, 8'h01, 8'(quanta >> 8), 8'(quanta)};
    build_frame(frame, pause_address, 16'h8808, payload, host_mac);
    u_tx.send(frame);
  endfunction

  function automatic bit same_bytes(byte unsigned frame[$], int first, byte unsigned expected[$], int count);
    for (int i = 0; i < count; i++)
      if (frame[first + i] != expected[i]) return 0;
    return 1;
  endfunction

  // Receive and check every frame from the image
  task automatic run_receive();
    byte unsigned frame[$];
    real start_time;
    real end_time;
    forever begin
      wait (u_rx.frame_lengths.size() > 0);
      void'(u_rx.pop(frame, start_time, end_time));
      check_frame(frame, start_time, end_time);
    end
  endtask

  function automatic void check_frame(byte unsigned frame[$], real start_time, real end_time);
    bit [31:0] fcs;
    bit fcs_good;
    string verdict;
    bit [15:0] ethertype;
    int total;
    int udp_length;
    int source_port;
    int destination_port;
    int identification;
    byte unsigned payload[$];
    fcs_good = frame.size() >= 8;
    if (fcs_good) begin
      fcs = crc32(frame, 0, frame.size() - 4);
      fcs_good = fcs == {frame[frame.size() - 1], frame[frame.size() - 2], frame[frame.size() - 3],
                         frame[frame.size() - 4]};
    end

    // Take a frame cut short by an eth_tx reset, and name the line it carried
    if (end_time >= cut_from && end_time < cut_until && (!fcs_good || frame.size() < 64)) begin
      cut_frames++;
      identification_restart = 1;
      verdict = fcs_good ? "good FCS" : "bad FCS";
      if (u_rx.popped_errored) verdict = {verdict, " and a receive error"};
      if (frame.size() >= 46 && {frame[36], frame[37]} == LinePort) begin
        cut_lines.push_back({frame[44], frame[45]});
        note($sformatf("frame of line %0d part %0d cut after %0d bytes, %s", {frame[44], frame[45]}, frame[43],
                       frame.size(), verdict));
      end else begin
        note($sformatf("frame cut after %0d bytes, %s", frame.size(), verdict));
      end
      if (fcs_good) fail("the cut frame passes its FCS");
      return;
    end
    if (u_rx.popped_errored) fail("host RGMII receive error signalled inside a frame");
    if (frame.size() < 64) begin
      fail($sformatf("frame of %0d bytes is below the 64-byte minimum", frame.size()));
      return;
    end
    if (fcs != {frame[frame.size() - 1], frame[frame.size() - 2], frame[frame.size() - 3], frame[frame.size() - 4]}) begin
      fail($sformatf("frame of %0d bytes has FCS %02h%02h%02h%02h, expected %08h", frame.size(),
                     frame[frame.size() - 1], frame[frame.size() - 2], frame[frame.size() - 3],
                     frame[frame.size() - 4], fcs));
      return;
    end
    ethertype = {frame[12], frame[13]};
    if (ethertype == 16'h0806) begin
      check_arp(frame);
      return;
    end
    if (ethertype != 16'h0800) begin
      other_frames++;
      note($sformatf("host ignores a frame of type %04h", ethertype));
      return;
    end

    // Check the addresses and the IPv4 header
    if (!same_bytes(frame, 0, host_mac, 6) || !same_bytes(frame, 6, image_mac, 6))
      fail("frame addresses are not image to host");
    if (frame[14] != 8'h45 || frame[15] != 8'h00) fail($sformatf("IPv4 version/IHL/TOS %02h %02h", frame[14], frame[15]));
    total = {frame[16], frame[17]};
    if (total + 14 + 4 > frame.size()) begin
      fail($sformatf("IPv4 total length %0d exceeds the frame", total));
      return;
    end
    if (total + 14 + 4 < frame.size() && frame.size() > 64)
      fail($sformatf("frame of %0d bytes carries an IPv4 datagram of %0d bytes", frame.size(), total));
    identification = {frame[18], frame[19]};

    // Expect the identification to start again from 0 after an eth_tx reset
    if (identification_restart) begin
      if (identification != 0)
        fail($sformatf("IPv4 identification %0d after an eth_tx reset, expected 0", identification));
      identification_restart = 0;
    end else if (image_ip_seen && identification != ((image_ip_identification + 1) & 16'hffff)) begin
      fail($sformatf("IPv4 identification %0d follows %0d", identification, image_ip_identification));
    end
    image_ip_seen = 1;
    image_ip_identification = identification;
    if ({frame[20], frame[21]} != 16'h4000 || frame[22] != 64 || frame[23] != 17)
      fail($sformatf("IPv4 flags %02h%02h TTL %0d protocol %0d", frame[20], frame[21], frame[22], frame[23]));
    if (ip_checksum(frame, 14, 20) != 0) fail("IPv4 header checksum is wrong");
    if (!same_bytes(frame, 26, image_ip, 4) || !same_bytes(frame, 30, host_ip, 4))
      fail("IPv4 addresses are not image to host");

    // Check the UDP header
    source_port = {frame[34], frame[35]};
    destination_port = {frame[36], frame[37]};
    udp_length = {frame[38], frame[39]};
    if (udp_length != total - 20) fail($sformatf("UDP length %0d in an IPv4 datagram of %0d", udp_length, total));
    if ({frame[40], frame[41]} != 0) fail("UDP checksum is not zero");
    for (int i = 42; i < 14 + total; i++) payload.push_back(frame[i]);

    if (source_port == LinePort && destination_port == LinePort) begin
      line_frames++;

      // Count preamble, frame, FCS and the minimum gap as the datagram's time on the wire
      if (datagram_first_end < 0.0) datagram_first_end = end_time;
      else datagram_wire_bytes += 8 + frame.size() + 12;
      datagram_last_end = end_time;
      check_line(payload, start_time, end_time);
    end else if (source_port == RegisterPort && destination_port == HostRegisterPort) begin
      if (payload.size() >= 4 && is_dropped({payload[0], payload[1], payload[2], payload[3]}))
        fail($sformatf("reply to request %02h%02h%02h%02h, which the reset should have dropped", payload[0],
                       payload[1], payload[2], payload[3]));
      reply = payload;
      if (payload.size() < 12) fail($sformatf("register reply of %0d bytes", payload.size()));
      else reply_ready = 1;
    end else begin
      fail($sformatf("UDP datagram from port %0d to port %0d", source_port, destination_port));
    end
  endfunction

  function automatic bit is_dropped(int number);
    foreach (dropped_sequences[i])
      if (dropped_sequences[i] == number) return 1;
    return 0;
  endfunction

  // Name a byte of the line header
  function automatic string field_name(int offset);
    if (offset == 0) return "version";
    if (offset == 1) return "part";
    if (offset < 4) return "line";
    if (offset < 6) return "revolution";
    if (offset < 8) return "flags";
    if (offset < 10) return "lag";
    if (offset < 12) return "codes";
    if (offset < 16) return "fire time";
    return $sformatf("point %0d", (offset - 16) / 2);
  endfunction

  // Compare a line datagram with the next expected one
  function automatic void check_line(byte unsigned payload[$], real start_time, real end_time);
    int line;
    int rev;
    int part;
    int found;
    int base;
    int differences;
    int tick;
    real latency;
    string text;
    if (payload.size() != DatagramBytes) begin
      datagrams_failed++;
      fail($sformatf("line datagram of %0d bytes", payload.size()));
      return;
    end
    part = payload[1];
    line = {payload[2], payload[3]};
    rev = {payload[4], payload[5]};
    datagrams_seen++;
    mark_progress();

    // Find it among the expected datagrams, those skipped over are missing
    found = -1;
    for (int i = expected_next; i < datagrams_expected; i++)
      if (expected_line[i] == line && expected_rev[i] == rev && expected_part[i] == part) begin
        found = i;
        break;
      end
    if (found < 0) begin
      datagrams_failed++;
      fail($sformatf("unexpected datagram line %0d rev %0d part %0d%s", line, rev, part, unpaired_cause(line, rev)));
      return;
    end
    for (int i = expected_next; i < found; i++) miss(i, "is missing");
    expected_next = found + 1;

    tick = expected_tick[found];

    // Measure the line from its high-band FIRE to the end of its last datagram
    latency = -1.0;
    if (fire_start.exists(tick)) begin
      latency = end_time - fire_start[tick];
      if (part == 1 && latency > max_latency) begin
        max_latency = latency;
        max_latency_tick = tick;
      end
      if (part == 1 && latency > LineDeadline) begin
        late_lines++;
        fail($sformatf("line %0d rev %0d is on the wire %0.2f us after its high-band FIRE", line, rev,
                       latency / UsToPs));
      end
      if (start_time >= pause_from + 20.0e6 && start_time < pause_until &&
          start_time - fire_start[tick] < PauseMinimumAge) begin
        pause_violations++;
        fail($sformatf("line %0d part %0d left %0.2f us after its FIRE while PAUSE held",
                       line, part, (start_time - fire_start[tick]) / UsToPs));
      end
    end

    // Compare every byte except the fire time
    base = found * DatagramBytes;
    if (found * DatagramBytes <= corrupt_index && corrupt_index < (found + 1) * DatagramBytes) begin
      note($sformatf("corrupting expected byte %0d of datagram %0d as asked", corrupt_index - base, found));
      expected_bytes[corrupt_index] ^= 8'h01;
    end
    differences = 0;
    text = "";
    for (int i = 0; i < DatagramBytes; i++) begin
      if (i >= 12 && i < 16) continue;
      if (payload[i] != expected_bytes[base + i]) begin
        if (differences < 8)
          text = {text, $sformatf(" [%0d %s] %02h/%02h", i, field_name(i), payload[i], expected_bytes[base + i])};
        differences++;
      end
    end
    if (differences > 0) begin
      datagrams_failed++;
      fail($sformatf("datagram line %0d rev %0d part %0d differs in %0d bytes (got/expected):%s",
                     line, rev, part, differences, text));
      return;
    end
    datagrams_passed++;

    if (part == 0) begin
      part0_ok[tick] = 1;
    end else if (part0_ok.exists(tick)) begin
      lines_passed++;
      if (line_first_end < 0.0) line_first_end = end_time;
      else line_ends++;
      line_last_end = end_time;
      note($sformatf("line %0d rev %0d passed, %0d of %0d datagrams checked, latency %0.2f us",
                     line, rev, datagrams_seen, datagrams_expected, latency / UsToPs));
    end
  endfunction

  // Count a missing datagram as failed
  function automatic void miss(int index, string what);
    datagrams_failed++;
    fail($sformatf("datagram line %0d rev %0d part %0d %s", expected_line[index], expected_rev[index],
                   expected_part[index], what));
  endfunction

  // Count expected datagrams that never came
  function automatic void finish_check();
    for (int i = expected_next; i < datagrams_expected; i++) miss(i, "never arrived");
    expected_next = datagrams_expected;
  endfunction

endmodule
