// Ethernet host model loopback test
`timescale 1ps/1fs

module rgmii_loop;
  import tb_pkg::*;

  localparam int Lines = 5;
  localparam int FirstLine = 2;

  logic       image_clock;
  logic       image_control;
  logic [3:0] image_data;
  logic       host_clock;
  logic       host_control;
  logic [3:0] host_data;

  rgmii_host u_host (
    .tx_clock   (image_clock),
    .tx_control (image_control),
    .tx_data    (image_data),
    .rx_clock   (host_clock),
    .rx_control (host_control),
    .rx_data    (host_data)
  );

  // Stand-in for the image: its own transmitter and receiver
  rgmii_tx_phy u_image_tx (.clock(image_clock), .control(image_control), .data(image_data));
  rgmii_rx_phy u_image_rx (.clock(host_clock), .control(host_control), .data(host_data));

  byte unsigned image_mac[$] = '{8'h02, 8'h49, 8'h56, 8'h55, 8'h53, 8'h01};
  byte unsigned image_ip[$] = '{8'd192, 8'd168, 8'd10, 8'd2};
  int identification;
  int stop_number;
  bit firing;
  int heartbeats;
  int pauses;
  int fire_table [512];
  int bad_fcs_datagram;
  int flip_datagram;

  // Write random line datagrams as vector files and load them back
  function automatic void make_vectors(string dir);
    int fd;
    int value;
    fd = $fopen({dir, "/expected.txt"}, "w");
    for (int i = 0; i < 2 * Lines; i++) $fdisplay(fd, "%0d %0d 1 %0d", i, FirstLine + i / 2, i % 2);
    $fclose(fd);
    fd = $fopen({dir, "/expected.hex"}, "w");
    for (int i = 0; i < 2 * Lines; i++)
      for (int j = 0; j < DatagramBytes; j++) begin
        case (j)
          0: value = 1;
          1: value = i % 2;
          2: value = 0;
          3: value = FirstLine + i / 2;
          4: value = 0;
          5: value = 1;
          default: value = $urandom_range(0, 255);
        endcase
        $fdisplay(fd, "%02h", value);
      end
    $fclose(fd);
    if (!load_expected(dir)) fail("self-test vectors did not load");
  endfunction

  // Wrap a UDP payload from the image
  function automatic void image_frame(ref byte unsigned frame[$], input byte unsigned destination_mac[$],
                                      byte unsigned destination_ip[$], int source_port, int destination_port,
                                      byte unsigned payload[$], bit bad_fcs);
    int total;
    bit [15:0] checksum;
    bit [31:0] fcs;
    frame = destination_mac;
    foreach (image_mac[i]) frame.push_back(image_mac[i]);
    frame.push_back(8'h08);
    frame.push_back(8'h00);
    total = 28 + payload.size();
    frame.push_back(8'h45);
    frame.push_back(8'h00);
    frame.push_back(8'(total >> 8));
    frame.push_back(8'(total));
    frame.push_back(8'(identification >> 8));
    frame.push_back(8'(identification));
    identification++;
    frame.push_back(8'h40);
    frame.push_back(8'h00);
    frame.push_back(8'd64);
    frame.push_back(8'd17);
    frame.push_back(8'h00);
    frame.push_back(8'h00);
    foreach (image_ip[i]) frame.push_back(image_ip[i]);
    foreach (destination_ip[i]) frame.push_back(destination_ip[i]);
    checksum = ip_checksum(frame, 14, 20);
    frame[24] = checksum[15:8];
    frame[25] = checksum[7:0];
    frame.push_back(8'(source_port >> 8));
    frame.push_back(8'(source_port));
    frame.push_back(8'(destination_port >> 8));
    frame.push_back(8'(destination_port));
    frame.push_back(8'((total - 20) >> 8));
    frame.push_back(8'(total - 20));
    frame.push_back(8'h00);
    frame.push_back(8'h00);
    foreach (payload[i]) frame.push_back(payload[i]);
    while (frame.size() < 60) frame.push_back(8'h00);
    fcs = crc32(frame, 0, frame.size()) ^ (bad_fcs ? 32'h1 : 32'h0);
    for (int i = 0; i < 4; i++) frame.push_back(fcs[8 * i +: 8]);
  endfunction

  // Answer register requests from a small register file
  task automatic serve_requests();
    byte unsigned frame[$];
    byte unsigned reply[$];
    byte unsigned payload[$];
    byte unsigned source_mac[$];
    byte unsigned source_ip[$];
    real start_time;
    real end_time;
    int count;
    int address;
    int value;
    int status;
    int source_port;
    forever begin
      wait (u_image_rx.frame_lengths.size() > 0);
      void'(u_image_rx.pop(frame, start_time, end_time));
      if (crc32(frame, 0, frame.size() - 4) != {frame[frame.size() - 1], frame[frame.size() - 2],
                                                  frame[frame.size() - 3], frame[frame.size() - 4]}) begin
        fail("image stand-in received a bad FCS");
        continue;
      end
      if ({frame[12], frame[13]} == 16'h8808) begin
        pauses++;
        note($sformatf("image stand-in received PAUSE %0d quanta", {frame[16], frame[17]}));
        continue;
      end
      if (ip_checksum(frame, 14, 20) != 0) fail("image stand-in received a bad IPv4 checksum");
      source_mac = frame[6:11];
      source_ip = frame[26:29];
      source_port = {frame[34], frame[35]};
      payload = frame[42:42 + {frame[16], frame[17]} - 28 - 1];
      count = payload[5];
      address = {payload[6], payload[7]};
      reply = payload[0:7];
      reply[4] = payload[4] | 8'h80;
      status = 0;
      for (int i = 0; i < 4 + 4 * count; i++) reply.push_back(8'h00);
      for (int i = 0; i < count && status == 0; i++) begin
        value = 0;
        if (payload[4] == 2) value = {payload[8 + 4 * i], payload[9 + 4 * i], payload[10 + 4 * i], payload[11 + 4 * i]};
        case (address + i) inside
          'h0000: value = 32'h49565553;
          'h0001: value = 32'h00030000;
          'h0002: value = ($realtime > 60.0e6) ? (32'h3ff | (firing << 10)) : 32'h200;
          'h0011: value = stop_number;
          'h0012: if (value == stop_number) firing = 1; else status = 3;
          'h0013: begin firing = 0; stop_number++; end
          'h0014: heartbeats++;
          'h0015: value = 0;
          ['h1000 : 'h11ff]: if (payload[4] == 2) fire_table[address + i - 'h1000] = value;
                             else value = fire_table[address + i - 'h1000];
          default: status = 2;
        endcase
        if (status != 0) reply[9] = 8'(i);
        else if (payload[4] == 1) {reply[12 + 4 * i], reply[13 + 4 * i], reply[14 + 4 * i], reply[15 + 4 * i]} = value;
      end
      reply[8] = 8'(status);
      if (payload[4] == 2) reply = reply[0:11];
      image_frame(frame, source_mac, source_ip, 5000, source_port, reply, 0);
      u_image_tx.send(frame);
    end
  endtask

  // Send the expected datagrams once firing is on, one line every 39 us
  task automatic send_lines();
    byte unsigned frame[$];
    byte unsigned payload[$];
    byte unsigned host_mac[$] = '{8'h02, 8'h49, 8'h56, 8'h55, 8'h53, 8'h02};
    byte unsigned host_ip[$] = '{8'd192, 8'd168, 8'd10, 8'd1};
    int tick;
    wait (firing);
    for (int i = 0; i < datagrams_expected; i++) begin
      if (i % 2 == 0) begin
        #(39.0e6);
        tick = tick_of(expected_line[i], expected_rev[i]);
        fire_start[tick] = $realtime - 40.0e6;
        last_tick = tick;
      end
      payload.delete();
      for (int j = 0; j < DatagramBytes; j++) payload.push_back(expected_bytes[i * DatagramBytes + j]);
      for (int j = 12; j < 16; j++) payload[j] = 8'($urandom_range(0, 255));
      if (i == flip_datagram) payload[700] ^= 8'h80;
      image_frame(frame, host_mac, host_ip, 5001, 5001, payload, i == bad_fcs_datagram);
      u_image_tx.send(frame);
      mark_progress();
    end
  endtask

  initial begin
    string dir;
    int value;
    int status;
    bad_fcs_datagram = -1;
    flip_datagram = -1;
    check_crc32_known_answer();
    if (!$value$plusargs("vectors=%s", dir)) dir = ".";
    void'($value$plusargs("image_bad_fcs=%d", bad_fcs_datagram));
    void'($value$plusargs("image_flip=%d", flip_datagram));
    make_vectors(dir);
    if ($value$plusargs("corrupt_byte=%d", u_host.corrupt_index))
      note($sformatf("expected byte %0d will be corrupted", u_host.corrupt_index));
    u_host.start(-80.0);
    fork
      u_image_tx.run(8000.0 / (1.0 + 60.0e-6));
      u_image_rx.run();
      serve_requests();
      send_lines();
    join_none

    // Bring up, load a table entry, wait for lock and resume
    #(5.0e6);
    u_host.read_register('h0000, value, status);
    if (status != 0 || value != 32'h49565553) fail($sformatf("ID read gives %08h status %0d", value, status));
    u_host.write_register('h0014, 1, status);
    u_host.write_register('h1003, 32'h35, status);
    u_host.read_register('h1003, value, status);
    if (value != 32'h35) fail($sformatf("table entry reads %08h", value));
    u_host.read_register('h0077, value, status);
    if (status != 2) fail($sformatf("unmapped read gives status %0d", status));
    do begin
      u_host.read_register('h0002, value, status);
      #(5.0e6);
    end while (value[8:0] != 9'h1ff);
    note("stand-in reports lock");
    u_host.read_register('h0011, value, status);
    u_host.write_register('h0012, value + 1, status);
    if (status != 3) fail($sformatf("resume with a wrong stop number gives status %0d", status));
    u_host.write_register('h0012, value, status);
    if (status != 0) fail($sformatf("resume gives status %0d", status));
    u_host.send_pause(16'h0010);

    // Wait for every datagram and report
    wait (datagrams_seen + (bad_fcs_datagram >= 0 ? 1 : 0) >= datagrams_expected);
    #(20.0e6);
    u_host.finish_check();
    if (heartbeats != 1 || pauses != 1) fail($sformatf("stand-in saw %0d heartbeats and %0d PAUSE frames", heartbeats, pauses));
    note($sformatf("host: %0d requests, %0d line frames, max latency %0.2f us", u_host.requests, u_host.line_frames,
                   u_host.max_latency / UsToPs));
    $display("%0d passed, %0d failed", datagrams_passed, datagrams_failed);
    if (errors != 0 || datagrams_passed != datagrams_expected) $fatal(1, "RGMII loopback FAILED, %0d errors", errors);
    $display("RGMII loopback PASSED");
    $finish;
  end

endmodule
