// Control unit testbench

`timescale 1ns / 1ps

module tb_ctrl;

  import ivus_pkg::*;
  import eth_pkg::*;
  import link_pkg::*;

  localparam real CYCLE_NS = 20.0;

  // Clocks, the link clock can be stopped
  logic clk = 1'b0, link_clk = 1'b0, proc_clk = 1'b0, eth_tx_clk = 1'b0, eth_rx_clk = 1'b0;
  bit   link_running = 1'b1;

  always #10 clk = ~clk;
  always #5  proc_clk = ~proc_clk;
  always #4  eth_tx_clk = ~eth_tx_clk;
  always #4.1 eth_rx_clk = ~eth_rx_clk;
  always begin
    #5.02;
    if (link_running) link_clk = ~link_clk;
  end

  // Resets as the top level makes them
  logic       arst = 1'b1;
  logic       proc_hold = 1'b0;
  logic       por_rst, ctrl_rst, link_por, link_rst, proc_rst, eth_tx_rst, eth_rx_rst;
  logic [3:0] reset_request;
  logic       link_clock_ok;

  reset_sync u_por      (.clk(clk),        .arst(arst), .rst(por_rst));
  reset_sync u_link_por (.clk(link_clk),   .arst(arst), .rst(link_por));
  reset_sync u_link     (.clk(link_clk),   .arst(arst | reset_request[0] | !link_clock_ok), .rst(link_rst));
  reset_sync u_proc     (.clk(proc_clk),   .arst(arst | reset_request[1] | proc_hold), .rst(proc_rst));
  reset_sync u_eth_tx   (.clk(eth_tx_clk), .arst(arst | reset_request[2]), .rst(eth_tx_rst));
  reset_sync u_eth_rx   (.clk(eth_rx_clk), .arst(arst | reset_request[3]), .rst(eth_rx_rst));

  // Link clock activity toggle, kept running through link resets
  logic [2:0] toggle_count;
  logic       link_toggle;

  always_ff @(posedge link_clk or posedge link_por)
    if (link_por) begin
      toggle_count <= '0;
      link_toggle  <= 1'b0;
    end else begin
      toggle_count <= toggle_count + 3'd1;
      if (toggle_count == 3'd7) link_toggle <= ~link_toggle;
    end

  // Lane control from the link unit
  logic              train_write, lane_status_request, lane_status_done, lane_status_error;
  logic [7:0]        train_lanes, lane_locked;
  logic [2:0]        lane_status_lane;
  logic [31:0]       lane_status_word;
  lane_request_t     lane_request;
  lane_response_t    lane_response;
  logic [7:0]        lanes_locked = 8'hFF;
  logic [7:0][6:0]   lane_taps;
  logic [7:0][15:0]  lane_header_errors;

  for (genvar k = 0; k < 8; k++) begin : g_lane
    assign lane_taps[k]          = 7'(10 + k);
    assign lane_header_errors[k] = 16'(100 * k);
  end

  lane_ctrl u_lane_ctrl (
    .clk(clk), .rst(ctrl_rst), .por_rst(por_rst),
    .train_write(train_write), .train_lanes(train_lanes),
    .status_request(lane_status_request), .status_lane(lane_status_lane),
    .status_done(lane_status_done), .status_error(lane_status_error), .status_word(lane_status_word),
    .lane_locked(lane_locked), .lane_training(),
    .lane_request(lane_request), .lane_response(lane_response));

  lane_cdc u_lane_cdc (
    .link_clk(link_clk), .link_rst(link_rst),
    .command_valid(), .command_train(), .command_tap(),
    .result_valid('0), .result_code('0), .result_tap('0),
    .locked(lanes_locked), .active('1), .relock_failed('0), .training('0),
    .tap(lane_taps), .header_errors(lane_header_errors), .link_alive(),
    .ctrl_clk(clk), .ctrl_rst(ctrl_rst),
    .lane_request(lane_request), .lane_response(lane_response));

  // Unit under test
  logic          enc_line = 1'b0, enc_index = 1'b0, cmd_serial;
  logic          req_valid = 1'b0, req_ready, rep_valid, rep_ready = 1'b1;
  stream_word_t  req_data = '0, rep_data;
  logic          rec_valid;
  record_t       rec_data;
  logic          code_wr_en, lcode_wr_en, wt_wr_en;
  logic [10:0]   code_wr_addr, wt_wr_addr;
  logic [8:0]    lcode_wr_addr;
  logic [31:0]   code_wr_data, lcode_wr_data, wt_wr_data, ctrl_time;
  logic          firing, cause_present;
  logic [15:0]   proc_lag_init, proc_loop_kp, proc_loop_ki;
  mac_settings_t mac_settings;
  logic [7:0][31:0] proc_counters;
  logic [3:0][31:0] eth_tx_counters, eth_rx_counters;

  for (genvar k = 0; k < 8; k++) begin : g_proc_counters
    assign proc_counters[k] = 32'h2200_0000 + k;
  end

  for (genvar k = 0; k < 4; k++) begin : g_eth_counters
    assign eth_tx_counters[k] = 32'h3300_0000 + k;
    assign eth_rx_counters[k] = 32'h4400_0000 + k;
  end

  // Shorten the heartbeat limit to 5 ms so the test stays quick
  localparam int HEARTBEAT_CYCLES = 250_000;

  ctrl_unit #(.HEARTBEAT_CYCLES(HEARTBEAT_CYCLES)) u_dut (
    .clk(clk), .por_rst(por_rst), .rst(ctrl_rst),
    .enc_line(enc_line), .enc_index(enc_index), .cmd_serial(cmd_serial),
    .pll_locked(1'b1), .link_toggle(link_toggle), .link_clock_ok(link_clock_ok),
    .reset_request(reset_request),
    .req_valid(req_valid), .req_ready(req_ready), .req_data(req_data),
    .rep_valid(rep_valid), .rep_ready(rep_ready), .rep_data(rep_data),
    .rec_valid(rec_valid), .rec_ready(1'b1), .rec_data(rec_data),
    .train_write(train_write), .train_lanes(train_lanes),
    .lane_status_request(lane_status_request), .lane_status_lane(lane_status_lane),
    .lane_status_done(lane_status_done), .lane_status_error(lane_status_error),
    .lane_status_word(lane_status_word), .lane_locked(lane_locked),
    .link_rst(link_rst),
    .proc_clk(proc_clk), .proc_rst(proc_rst), .proc_counters(proc_counters),
    .proc_lag_init(proc_lag_init), .proc_loop_kp(proc_loop_kp), .proc_loop_ki(proc_loop_ki),
    .eth_tx_clk(eth_tx_clk), .eth_tx_rst(eth_tx_rst), .eth_tx_counters(eth_tx_counters),
    .eth_rx_clk(eth_rx_clk), .eth_rx_rst(eth_rx_rst), .eth_rx_counters(eth_rx_counters),
    .mac_settings(mac_settings),
    .code_wr_en(code_wr_en), .code_wr_addr(code_wr_addr), .code_wr_data(code_wr_data),
    .lcode_wr_en(lcode_wr_en), .lcode_wr_addr(lcode_wr_addr), .lcode_wr_data(lcode_wr_data),
    .wt_wr_en(wt_wr_en), .wt_wr_addr(wt_wr_addr), .wt_wr_data(wt_wr_data),
    .ctrl_time(ctrl_time), .firing(firing), .cause_present(cause_present));

  // Results
  int passed = 0, failed = 0;
  string test_name = "";

  function automatic void check(input bit ok, input string what);
    if (!ok) begin
      $display("  FAIL %s: %s", test_name, what);
      failed++;
    end else begin
      passed++;
    end
  endfunction

  // Record the command line for the model decoder
  int bits_file = 0;

  always @(posedge clk)
    if (!por_rst && bits_file != 0) $fwrite(bits_file, "%0d", cmd_serial);

  // Log every command the sequencer hands to the link and every record
  typedef struct {
    longint cycle;
    bit     stop;
    bit     band;
    int     line;
    int     code;
  } command_t;

  command_t  commands[$];
  record_t   records[$];
  longint    record_cycles[$];
  longint    tick_cycles[$];
  int        code_writes = 0, lcode_writes = 0, weight_writes = 0, table_writes = 0;
  int        expect_file = 0;

  always @(posedge clk) begin
    command_t c;
    if (u_dut.cmd_valid && u_dut.cmd_ready) begin
      c.cycle = longint'(ctrl_time) + 1;
      c.stop  = u_dut.cmd_opcode[7];
      c.band  = u_dut.cmd_opcode[5];
      c.code  = int'(u_dut.cmd_opcode[4:2]);
      c.line  = {u_dut.cmd_opcode[0], u_dut.cmd_line};
      commands.push_back(c);
      if (expect_file != 0) begin
        if (c.stop) $fwrite(expect_file, "stop\n");
        else $fwrite(expect_file, "fire %0d %0d %0d %0d\n", c.band, c.code, c.line, u_dut.cmd_rev);
      end
    end
    if (rec_valid) begin
      records.push_back(rec_data);
      record_cycles.push_back(longint'(ctrl_time));
    end
    if (u_dut.tick) tick_cycles.push_back(longint'(ctrl_time));
    if (code_wr_en) code_writes++;
    if (lcode_wr_en) lcode_writes++;
    if (wt_wr_en) weight_writes++;
    if (u_dut.table_wr_en) table_writes++;
  end

  // Collect reply bytes
  byte unsigned reply[$];
  bit           reply_complete = 1'b0;
  longint       reply_first_cycle = 0;
  bit           stall_replies = 1'b0;

  always @(negedge clk) begin
    if (stall_replies) rep_ready = ($urandom_range(0, 3) != 0);
    else               rep_ready = 1'b1;
    if (rep_valid && rep_ready) begin
      if (rep_data.first) begin
        reply.delete();
        reply_first_cycle = longint'(ctrl_time);
      end
      reply.push_back(rep_data.data);
      if (rep_data.last) reply_complete = 1'b1;
    end
  end

  `include "register_access.svh"

  int last_index;

  // Send a request with a given sequence number
  task automatic send_request(input bit write, input int unsigned address, input int count,
                              input int unsigned data[$], input int unsigned number);
    byte unsigned payload[$];
    payload = '{8'(number >> 24), 8'(number >> 16), 8'(number >> 8),
                8'(number), write ? 8'd2 : 8'd1, 8'(count), 8'(address >> 8), 8'(address)};
    if (write)
      foreach (data[i]) begin
        payload.push_back(8'(data[i] >> 24));
        payload.push_back(8'(data[i] >> 16));
        payload.push_back(8'(data[i] >> 8));
        payload.push_back(8'(data[i]));
      end
    send_bytes(payload);
  endtask

  // Wait long enough for the reply to a one-word request
  task automatic wait_quiet();
    repeat (500) @(negedge clk);
  endtask

  task automatic access(input bit write, input int unsigned address, input int count,
                        input int unsigned data[$]);
    sequence_number++;
    access_numbered(write, address, count, data, sequence_number);
  endtask

  task automatic access_numbered(input bit write, input int unsigned address, input int count,
                                 input int unsigned data[$], input int unsigned number);
    send_request(write, address, count, data, number);
    wait_reply();
    last_words.delete();
    if (!reply_complete || reply.size() < 24) begin
      check(0, $sformatf("no complete reply to %s of 0x%04x", write ? "write" : "read", address));
      last_status = -1;
      last_index  = -1;
      return;
    end

    // Check the echoed fields
    check({reply[12], reply[13], reply[14], reply[15]} == number, "sequence echo");
    check(reply[16] == (write ? 8'h82 : 8'h81), "opcode echo");
    check(reply[17] == 8'(count) && {reply[18], reply[19]} == 16'(address), "count and address echo");
    check(reply[0] == 8'h02 && reply[10] == 8'h13 && reply[11] == 8'h88, "requester address echo");
    last_status = reply[20];
    last_index  = reply[21];
    for (int i = 24; i + 3 < reply.size(); i += 4)
      last_words.push_back({reply[i], reply[i+1], reply[i+2], reply[i+3]});
    check(reply.size() == 24 + ((write || last_status == 1) ? 0 : 4 * count), "reply length");
  endtask

  task automatic write1(input int unsigned address, input int unsigned value);
    access(1, address, 1, '{value});
  endtask

  task automatic read1(input int unsigned address);
    access(0, address, 1, '{});
  endtask

  // Encoder ticks: rising edge, with the index on line 0
  bit     ticker_on = 1'b0;
  real    ticker_period_us = 39.06;
  int     ticker_line = 0;
  event   ticked;

  task automatic pulse_tick(input bit index);
    enc_index = index;
    enc_line  = 1'b1;
    #(2000);
    enc_line  = 1'b0;
    enc_index = 1'b0;
  endtask

  always begin
    if (ticker_on) begin
      -> ticked;
      pulse_tick(ticker_line == 0);
      ticker_line = (ticker_line + 1) % 512;
      #(ticker_period_us * 1000.0 - 2000.0);
    end else begin
      #100;
    end
  end

  // Time each register access
  longint access_begin = 0, access_cycles = 0;

  always @(posedge clk) begin
    if (u_dut.acc_start) access_begin = longint'(ctrl_time);
    if (u_dut.acc_done)  access_cycles = longint'(ctrl_time) - access_begin;
  end

  task automatic heartbeat();
    write1(16'h0014, 32'd1);
  endtask

  task automatic wait_us(input real us);
    #(us * 1000.0);
  endtask

  task automatic start_test(input string name);
    test_name = name;
    $display("test: %s", name);
  endtask

  // Find the commands that started inside a cycle range
  function automatic int fires_between(input longint first, input longint last);
    int n = 0;
    foreach (commands[i])
      if (!commands[i].stop && commands[i].cycle >= first && commands[i].cycle <= last) n++;
    return n;
  endfunction

  function automatic int stops_between(input longint first, input longint last);
    int n = 0;
    foreach (commands[i])
      if (commands[i].stop && commands[i].cycle >= first && commands[i].cycle <= last) n++;
    return n;
  endfunction

  // Taps that a busy bank must refuse, over the whole code map
  int unsigned refused_taps[$] = '{0, 1, 99, 100, 105, 109};

  // Load taps 0 to count - 1 of every high-band code into a bank, 55 taps a request
  task automatic load_high_codes(input int bank, input int count);
    int unsigned taps[$];
    for (int code = 0; code < 8; code++)
      for (int first = 0; first < count; first += 55) begin
        taps.delete();
        for (int t = first; t < count && t < first + 55; t++) taps.push_back(32'h0100_0000 * code + t);
        access(1, 16'h2000 + 16'h400 * bank + 16'h80 * code + first, taps.size(), taps);
        check(last_status == 0, $sformatf("bank %0d code %0d taps %0d to %0d loaded", bank, code, first,
                                          first + taps.size() - 1));
      end
  endtask

  // Tests
  initial begin
    string bits_name, expect_name;
    int unsigned stop_number_now, stop_number_old, reset_number, first, dropped;
    longint t0, late_tick;
    int n;

    if (!$value$plusargs("bits=%s", bits_name)) bits_name = "ctrl_bits.txt";
    if (!$value$plusargs("expect=%s", expect_name)) expect_name = "ctrl_expect.txt";
    bits_file   = $fopen(bits_name, "w");
    expect_file = $fopen(expect_name, "w");

    #205;
    arst = 1'b0;
    wait_us(3);

    // Power-on state and the identity registers
    start_test("power-on state");
    read1(16'h0000);
    check(last_status == 0 && read_value() == 32'h49565553, "ID");
    access(0, 16'h0000, 3, '{});
    check(last_status == 0 && last_words.size() == 3 && last_words[1] == 32'h00030000, "three-word read");
    read1(16'h0011);
    check(last_status == 0 && read_value() == 0, "stop number is 0");
    read1(16'h0010);
    check(last_status == 0 && read_value() == 32'h40, "stop cause is power-on");
    read1(16'h0002);
    check(last_status == 0 && read_value()[7:0] == 8'hFF && read_value()[8] && !read_value()[10],
          $sformatf("status 0x%08x shows lanes locked, link clock ok, not firing", read_value()));
    check(stops_between(0, longint'(ctrl_time)) == 1, "one STOP sent after power-on");
    read1(16'h0016);
    check(last_status == 0 && read_value() == 0, "LAST_SEQUENCE is 0");

    // Register engine
    start_test("register engine");
    access(1, 16'h1000, 4, '{32'h0000_0012, 32'h0000_0034, 32'h0000_0056, 32'hFFFF_FF77});
    check(last_status == 0, "firing table write");
    access(0, 16'h1000, 4, '{});
    check(last_status == 0 && last_words.size() == 4 && last_words[0] == 32'h12 &&
          last_words[1] == 32'h34 && last_words[2] == 32'h56 && last_words[3] == 32'h77,
          "firing table read back, bit 3 and bits above 6 dropped");
    access(0, 16'h0000, 8, '{});
    check(last_status == 2 && last_index == 3, $sformatf("read of the write-only RESET gives status 2 at word 3 (got %0d, %0d)", last_status, last_index));
    check(last_words.size() == 8 && last_words[0] == 32'h49565553 && last_words[2] != 0 &&
          last_words[3] == 0 && last_words[4] == 0, "words before the failure read, later words zero");
    access(0, 16'h0004, 2, '{});
    check(last_status == 2 && last_index == 1 && last_words[0] != 0, "read running into unmapped 0x0005 stops at word 1");
    write1(16'h0000, 32'd5);
    check(last_status == 2 && last_index == 0, "write to the read-only ID refused as unmapped");
    read1(16'h0014);
    check(last_status == 2, "read of the write-only HEARTBEAT refused as unmapped");
    write1(16'h0090, 32'hFFFF_FF80);
    read1(16'h0090);
    check(last_status == 0 && read_value() == 32'hFFFF_FF80, "LAG_INIT read back sign-extended");
    wait_us(1);
    check(proc_lag_init == 16'hFF80, "LAG_INIT reaches the proc domain");
    stall_replies = 1'b1;
    access(0, 16'h00A0, 2, '{});
    check(last_status == 0 && last_words.size() == 2 && last_words[0] == 32'h2200_0000 &&
          last_words[1] == 32'h2200_0001, "proc counters through the snapshot crossing, reply stalled");
    access(0, 16'h00A5, 4, '{});
    check(last_status == 0 && last_words.size() == 4 && last_words[1] == 32'h2200_0006 &&
          last_words[2] == 32'h3300_0000 && last_words[3] >= 32'd8,
          "proc, eth_tx and request counters in one read");
    access(0, 16'h00AB, 6, '{});
    check(last_status == 2 && last_index == 5 && last_words[0] == 32'h4400_0000 &&
          last_words[1] == 32'h4400_0001 && last_words[2] == 32'h3300_0001 &&
          last_words[3] == 32'h3300_0002 && last_words[4] == 0,
          "eth_rx, eth_tx and old write counters, 0x00B0 unmapped");
    write1(16'h00C2, 32'hC0A8_0A63);
    read1(16'h00C2);
    check(last_status == 0 && read_value() == 32'hC0A8_0A63 && mac_settings.image_ip == 32'hC0A8_0A63,
          "image IP written");
    stall_replies = 1'b0;
    read1(16'h0040 + 3);
    check(last_status == 0 && read_value()[6:0] == 7'd13 && read_value()[8] &&
          read_value()[31:16] == 16'd300, $sformatf("lane 3 status snapshot 0x%08x", read_value()));

    // Malformed requests
    sequence_number++;
    send_bytes('{8'(sequence_number >> 24), 8'(sequence_number >> 16), 8'(sequence_number >> 8),
                 8'(sequence_number), 8'd2, 8'd2, 8'h10, 8'h00, 8'd0, 8'd0, 8'd0, 8'd1});
    wait_reply();
    check(reply_complete && reply.size() == 24 && reply[20] == 1, "write with one word missing is malformed");
    access(0, 16'h0000, 0, '{});
    check(last_status == 1, "count 0 is malformed");
    access(0, 16'h0000, 65, '{});
    check(last_status == 1, "count 65 is malformed");
    sequence_number++;
    send_bytes('{8'd0, 8'd0, 8'd0, 8'd1, 8'd3, 8'd1, 8'h00, 8'h00});
    wait_reply();
    check(reply_complete && reply[20] == 1, "opcode 3 is malformed");

    // Requests to a domain in reset or without its clock
    start_test("domain in reset");
    proc_hold = 1'b1;
    wait_us(0.2);
    read1(16'h00A0);
    check(last_status == 4, "proc counter while proc is in reset gives status 4");
    write1(16'h0091, 32'd1234);
    check(last_status == 4, "loop gain write while proc is in reset gives status 4");
    proc_hold = 1'b0;
    wait_us(0.5);
    read1(16'h00A1);
    check(last_status == 0 && read_value() == 32'h2200_0001, "proc counter after the reset");
    write1(16'h0003, 32'h2);
    read1(16'h00A0);
    check(last_status == 4 || last_status == 0, "read right after a proc reset request completes");
    check(read_value() == 32'h2200_0000 || last_status == 4, "and returns the counter or status 4");

    // Enable firing
    start_test("resume rules");
    heartbeat();
    write1(16'h0012, 32'd1);
    check(last_status == 3, "resume with a wrong stop number refused");
    write1(16'h0012, 32'd0);
    check(last_status == 0, "resume with stop number 0 accepted");
    read1(16'h0002);
    check(read_value()[10], "firing after resume");

    // Regular ticks: each line fires low at once and high 977 cycles later
    start_test("sequencer timing");
    access(1, 16'h1000, 4, '{32'h0000_0021, 32'h0000_0043, 32'h0000_0065, 32'h0000_0007});
    commands.delete();
    records.delete();
    record_cycles.delete();
    tick_cycles.delete();
    ticker_line = 0;
    ticker_period_us = 39.06;
    ticker_on = 1'b1;
    repeat (4) @(ticked);
    wait_us(25);
    n = 0;
    for (int i = 0; i < 4; i++) begin
      int low, high;
      longint low_delay, high_delay;
      low  = -1;
      high = -1;
      foreach (commands[j]) begin
        if (!commands[j].stop && commands[j].line == i && !commands[j].band) low = j;
        if (!commands[j].stop && commands[j].line == i &&  commands[j].band) high = j;
      end
      if (low >= 0 && high >= 0) begin
        low_delay  = commands[low].cycle - tick_cycles[i];
        high_delay = commands[high].cycle - tick_cycles[i];
        check(low_delay >= 1 && low_delay <= 13, $sformatf("line %0d low firing %0d cycles after the tick", i, low_delay));
        check(high_delay >= 977 && high_delay <= 988, $sformatf("line %0d high firing %0d cycles after the tick", i, high_delay));
        check(commands[low].code == ((i == 3) ? 0 : 2 * i + 2) && commands[high].code == ((i == 3) ? 7 : 2 * i + 1),
              $sformatf("line %0d codes from the firing table", i));
        n++;
      end
    end
    check(n == 4 && tick_cycles.size() == 4, $sformatf("four lines fired (%0d of %0d ticks)", n, tick_cycles.size()));
    check(records.size() == 8, $sformatf("eight records (%0d)", records.size()));
    for (int i = 0; i < 8 && i < records.size(); i++) begin
      check(records[i].fire_time == 32'(record_cycles[i]) && records[i].line == 9'(i / 2) &&
            records[i].band == 1'(i % 2) && records[i].rev == 16'd1,
            $sformatf("record %0d fields and fire time", i));
      check(records[i].tag == records[i ^ 1].tag && (i < 2 || records[i].tag == records[i - 2].tag + 16'd1),
            $sformatf("record %0d tag %0d shared by the line and one more than the line before", i,
                      records[i].tag));
    end

    // An early tick is skipped and counted
    start_test("early tick");
    read1(16'h0020);
    n = int'(read_value());
    @(ticked);
    commands.delete();
    tick_cycles.delete();
    wait_us(30);
    pulse_tick(0);
    @(ticked);
    wait_us(25);
    read1(16'h0020);
    check(int'(read_value()) == n + 1, "one tick skipped");
    check(tick_cycles.size() == 3 && fires_between(tick_cycles[0], tick_cycles[2] - 1) == 2 &&
          fires_between(tick_cycles[1], tick_cycles[2] - 1) == 0, "no firing for the early tick");
    check(fires_between(tick_cycles[2], tick_cycles[2] + 1000) == 2, "the next regular tick fires");

    // A glitch shorter than the filter is not a tick
    start_test("encoder glitch");
    @(ticked);
    wait_us(10);
    tick_cycles.delete();
    enc_line = 1'b1;
    #100;
    enc_line = 1'b0;
    wait_us(5);
    check(tick_cycles.size() == 0, "a 100 ns pulse on ENC_LINE is ignored");
    wait_us(10);

    // A coast-down ramp stops at its first tick later than 42.94 us
    start_test("coast-down ramp");
    @(ticked);
    ticker_on = 1'b0;
    commands.delete();
    tick_cycles.delete();
    wait_us(42.5);
    pulse_tick(0);
    wait_us(46.5 - 2);
    pulse_tick(0);
    wait_us(5);
    late_tick = tick_cycles[1] + 2147;
    check(fires_between(tick_cycles[0], tick_cycles[1] + 1000) == 4, "the 42.5 us tick still fires");
    check(fires_between(late_tick, longint'(ctrl_time)) == 0, "nothing fires after the late limit");
    n = 0;
    foreach (commands[i])
      if (commands[i].stop) begin
        n++;
        check(commands[i].cycle >= late_tick && commands[i].cycle <= late_tick + 14,
              $sformatf("STOP %0d cycles after the last tick", commands[i].cycle - tick_cycles[1]));
      end
    check(n == 1, "one STOP sent");
    read1(16'h0010);
    check(read_value() == 32'h04, $sformatf("stop cause encoder late (0x%02x)", read_value()));
    read1(16'h0011);
    check(read_value() == 1, "stop number 1");

    // Resume rules after a stop
    start_test("stop number and resume");
    wait_us(50);
    read1(16'h0011);
    stop_number_now = read_value();
    write1(16'h0012, stop_number_now);
    check(last_status == 3, "resume refused while the encoder is late");
    ticker_period_us = 39.06;
    ticker_on = 1'b1;
    wait_us(45);
    heartbeat();
    write1(16'h0012, stop_number_now);
    check(last_status == 0, "resume accepted once ticks are back");
    wait_us(80);
    check(fires_between(longint'(ctrl_time) - 4000, longint'(ctrl_time)) >= 2, "firing again");
    write1(16'h0013, 32'd0);
    read1(16'h0011);
    check(read_value() == stop_number_now + 1, "host stop counts one stop");
    read1(16'h0010);
    check(read_value() == 32'h20, "stop cause host stop");
    write1(16'h0012, stop_number_now);
    check(last_status == 3, "resume with the previous number refused");
    write1(16'h0012, stop_number_now + 1);
    check(last_status == 0, "resume with the current number accepted");

    // A ctrl reset stops firing and counts a stop that a stale resume cannot undo
    start_test("ctrl reset");
    read1(16'h0011);
    stop_number_old = read_value();
    write1(16'h0003, 32'h10);
    reset_number = sequence_number;
    check(last_status == 0, "reply to the RESET write arrives");
    t0 = longint'(ctrl_time);
    wait_us(2);
    read1(16'h0002);
    check(!read_value()[10], "not firing after the ctrl reset");
    read1(16'h0011);
    stop_number_now = read_value();
    check(stop_number_now == stop_number_old + 1, "the ctrl reset counts one stop");
    read1(16'h0010);
    check(read_value()[4], "stop cause ctrl reset");
    check(stops_between(t0, longint'(ctrl_time)) >= 1, "STOP sent after the ctrl reset");
    read1(16'h0016);
    check(read_value() == reset_number, "LAST_SEQUENCE kept through the ctrl reset");
    send_request(1, 16'h1006, 1, '{32'h5}, reset_number - 1);
    wait_quiet();
    check(!reply_complete, "write sent before the RESET write and delayed past it dropped");
    write1(16'h0012, stop_number_old);
    check(last_status == 3, "resume with the stop number from before the reset refused");
    wait_us(40);
    check(fires_between(t0, longint'(ctrl_time)) == 0, "no firing after the stale resume");
    write1(16'h0012, stop_number_now);
    check(last_status == 0, "resume with the current number accepted");
    t0 = longint'(ctrl_time);
    repeat (2) @(ticked);
    wait_us(25);
    check(fires_between(t0, longint'(ctrl_time)) == 0, "no firing before an index tick numbers the lines");
    ticker_line = 0;
    @(ticked);
    t0 = longint'(ctrl_time);
    wait_us(25);
    check(fires_between(t0, longint'(ctrl_time)) == 2, "firing from the index tick on");

    // A ctrl reset that starts in the first cycles of a high-band FIRE: the command
    // finishes and its record is pushed with the fields of its line
    start_test("ctrl reset in a FIRE");
    for (int delay = 0; delay <= 6; delay++) begin
      longint  fire_cycle;
      int      line_fired, rev_fired, found;
      read1(16'h0011);
      stop_number_now = read_value();
      heartbeat();
      write1(16'h0012, stop_number_now);
      check(last_status == 0, $sformatf("resume before trial %0d", delay));
      ticker_line = 0;
      @(posedge clk iff (u_dut.cmd_valid && u_dut.cmd_ready && !u_dut.cmd_opcode[7] && u_dut.cmd_opcode[5]));
      fire_cycle = longint'(ctrl_time) + 1;
      line_fired = {u_dut.cmd_opcode[0], u_dut.cmd_line};
      rev_fired  = u_dut.cmd_rev;
      records.delete();
      record_cycles.delete();
      commands.delete();
      repeat (delay) @(posedge clk);
      #1;
      force u_dut.soft_rst = 1'b1;
      force u_dut.rst = 1'b1;
      repeat (16) @(posedge clk);
      #1;
      release u_dut.soft_rst;
      release u_dut.rst;
      wait_us(2);
      found = 0;
      foreach (records[i])
        if (records[i].band && records[i].line == 9'(line_fired) && records[i].rev[7:0] == 8'(rev_fired) &&
            records[i].fire_time == 32'(fire_cycle))
          found++;
      check(found == 1 && records.size() == 1,
            $sformatf("reset %0d cycles into the FIRE of line %0d: %0d records, %0d of that FIRE", delay,
                      line_fired, records.size(), found));
      check(stops_between(fire_cycle, longint'(ctrl_time)) == 1 &&
            fires_between(fire_cycle + 1, longint'(ctrl_time)) == 0,
            $sformatf("reset %0d cycles into the FIRE: one STOP after it and no other FIRE", delay));
      read1(16'h0010);
      check(read_value()[4], "stop cause ctrl reset");
    end

    // Bank rules for the high-band codes
    start_test("bank rules");
    write1(16'h0080, 32'd0);
    check(last_status == 0, "commit of the active bank accepted");
    read1(16'h0083);
    check(read_value()[0] == 0 && read_value()[22:20] == 0, "and changes nothing");
    write1(16'h2000 + 5, 32'h1234_5678);
    check(last_status == 3, "load into the active bank refused");
    write1(16'h2000 + 16'h400 + 16'h80 * 2 + 109, 32'h1);
    check(last_status == 0, "load of the last tap, 109, into the inactive bank");
    write1(16'h2000 + 16'h400 + 100, 32'h1);
    check(last_status == 0, "tap 100 is in the code map");
    write1(16'h2000 + 16'h400 + 110, 32'h1);
    check(last_status == 2, "tap 110 is unmapped");
    write1(16'h2000 + 16'h400 + 127, 32'h1);
    check(last_status == 2, "tap 127 is unmapped");
    write1(16'h0080, 32'd1);
    check(last_status == 0, "commit of bank 1, written at power-on");
    write1(16'h0080, 32'd1);
    check(last_status == 0, "repeated commit accepted");
    read1(16'h0083);
    check(read_value()[0] == 1 && read_value()[20] && read_value()[10:3] == 0,
          $sformatf("bank 1 active, busy, bank 0 unwritten (0x%08x)", read_value()));
    code_writes = 0;
    foreach (refused_taps[i]) begin
      write1(16'h2000 + refused_taps[i], 32'h1);
      check(last_status == 3, $sformatf("load of tap %0d within 100 us of the commit refused", refused_taps[i]));
    end
    check(code_writes == 0, $sformatf("no code RAM write while the bank is busy (%0d)", code_writes));
    wait_us(100);
    code_writes = 0;
    begin
      int unsigned taps[$];
      for (int t = 0; t < 64; t++) taps.push_back(32'h0001_0000 * t + t);
      access(1, 16'h2000, 64, taps);
      check(last_status == 0, "code 0 taps 0 to 63");
      taps.delete();
      for (int t = 64; t < 110; t++) taps.push_back(t);
      access(1, 16'h2000 + 64, 46, taps);
      check(last_status == 0, "code 0 taps 64 to 109");
    end
    check(code_writes == 110, $sformatf("110 code RAM writes (%0d)", code_writes));
    write1(16'h0080, 32'd0);
    check(last_status == 3, "commit after a partial load refused");
    read1(16'h0083);
    check(read_value()[10:3] == 8'h01, "only code 0 written");
    begin
      int unsigned taps[$];
      for (int code = 1; code < 8; code++) begin
        taps.delete();
        for (int t = 0; t < 55; t++) taps.push_back(t);
        access(1, 16'h2000 + 16'h80 * code, 55, taps);
        access(1, 16'h2000 + 16'h80 * code + 55, 55, taps);
      end
      access(1, 16'h2000 + 16'h80 * 7, 55, taps);
      check(last_status == 0, "replayed request accepted");
    end
    write1(16'h0080, 32'd0);
    check(last_status == 0, "commit after all eight codes accepted");
    write1(16'h2000 + 16'h400, 32'h1);
    check(last_status == 3, "load into the new inactive bank within 100 us refused");
    write1(16'h0082, 32'd1);
    check(last_status == 0, "weight commit of bank 1 written at power-on");
    wait_us(101);
    write1(16'h4000 + 1, 32'h1);
    write1(16'h0082, 32'd0);
    check(last_status == 3, "weight commit after a partial load refused");
    write1(16'h0081, 32'd1);
    check(last_status == 0, "low-band commit of bank 1");
    read1(16'h0083);
    check(read_value()[2:0] == 3'b110, $sformatf("active banks 0, 1, 1 (0x%08x)", read_value()));

    // A host that loads taps 0 to 99 of every code has its commit refused
    start_test("100-tap load refused");
    code_writes = 0;
    load_high_codes(1, 100);
    check(code_writes == 800, $sformatf("800 code RAM writes for taps 0 to 99 (%0d)", code_writes));
    read1(16'h0083);
    check(read_value()[0] == 0 && read_value()[10:3] == 0,
          $sformatf("bank 0 active, no code of bank 1 written (0x%08x)", read_value()));
    write1(16'h0080, 32'd1);
    check(last_status == 3 && last_index == 0, $sformatf("commit of bank 1 refused (status %0d)", last_status));
    read1(16'h0083);
    check(read_value()[0] == 0 && read_value()[10:3] == 0 && !read_value()[20],
          $sformatf("bank 0 stays active and bank 1 unwritten (0x%08x)", read_value()));

    // Load every tap again in order, and the commit goes through
    code_writes = 0;
    load_high_codes(1, 110);
    check(code_writes == 880, $sformatf("880 code RAM writes for taps 0 to 109 (%0d)", code_writes));
    read1(16'h0083);
    check(read_value()[10:3] == 8'hFF, $sformatf("all eight codes of bank 1 written (0x%08x)", read_value()));
    write1(16'h0080, 32'd1);
    check(last_status == 0, $sformatf("commit of bank 1 after taps 0 to 109 accepted (status %0d)", last_status));
    read1(16'h0083);
    check(read_value()[0] == 1 && read_value()[20],
          $sformatf("bank 1 active, bank 0 busy (0x%08x)", read_value()));

    // The link clock stops: a link read completes with status 4 within 2 us
    start_test("link clock loss");
    heartbeat();
    link_running = 1'b0;
    read1(16'h0040);
    check(last_status == 4, $sformatf("lane status with the link clock just stopped gives status 4 (%0d)", last_status));
    check(access_cycles <= 100, $sformatf("access completed in %0d cycles", access_cycles));
    wait_us(1.5);
    read1(16'h0002);
    check(!read_value()[8] && read_value()[11], $sformatf("status 0x%08x shows the link clock lost and link in reset", read_value()));
    read1(16'h0040 + 5);
    check(last_status == 4 && access_cycles <= 100, "lane status after the loss gives status 4");
    write1(16'h0030, 32'hFF);
    check(last_status == 4, "training request gives status 4");
    read1(16'h0015);
    check(read_value()[1], "link clock cause active");
    link_running = 1'b1;
    wait_us(3);
    read1(16'h0015);
    check(!read_value()[1], "link clock cause clears once the clock is back");
    read1(16'h0040 + 7);
    check(last_status == 0 && read_value()[6:0] == 7'd17, "lane status after the clock returns");

    read1(16'h0010);
    check(read_value()[1], "stop cause shows the link clock loss");

    // A lane losing lock stops firing
    start_test("lane lock loss");
    read1(16'h0011);
    write1(16'h0012, read_value());
    check(last_status == 0, "resume");
    lanes_locked = 8'hFB;
    wait_us(1);
    read1(16'h0010);
    check(read_value()[0], "stop cause lane lock lost");
    lanes_locked = 8'hFF;
    wait_us(1);

    // No heartbeat for the shortened limit
    start_test("heartbeat");
    heartbeat();
    read1(16'h0011);
    write1(16'h0012, read_value());
    check(last_status == 0, "resume");
    wait_us(HEARTBEAT_CYCLES * CYCLE_NS / 1000.0 - 100.0);
    read1(16'h0015);
    check(!read_value()[3], "no heartbeat cause before the limit");
    wait_us(150);
    read1(16'h0015);
    check(read_value()[3], "heartbeat cause after the limit");
    read1(16'h0002);
    check(!read_value()[10], "firing stopped");
    heartbeat();
    read1(16'h0015);
    check(!read_value()[3], "heartbeat write clears the cause");

    // A delayed old write is dropped, a retry and an old read are carried out
    start_test("sequence rule");
    read1(16'h00AF);
    dropped = read_value();
    first = sequence_number + 1;
    access_numbered(1, 16'h1005, 1, '{32'h11}, first);
    check(last_status == 0, "write with a new number");
    access_numbered(1, 16'h1005, 1, '{32'h22}, first + 1);
    check(last_status == 0, "write with the next number");
    sequence_number = first + 1;
    table_writes = 0;
    send_request(1, 16'h1005, 1, '{32'h11}, first);
    wait_quiet();
    check(!reply_complete && table_writes == 0, "delayed copy of the older write gets no reply and no write");
    read1(16'h1005);
    check(read_value() == 32'h22, $sformatf("firing table entry keeps the newer value (0x%02x)", read_value()));
    read1(16'h00AF);
    check(read_value() == dropped + 1, $sformatf("one old write counted (%0d)", read_value() - dropped));
    table_writes = 0;
    access_numbered(1, 16'h1005, 1, '{32'h22}, first + 1);
    check(last_status == 0 && table_writes == 1, "retry with the same number carried out again and answered");
    access_numbered(0, 16'h1005, 1, '{}, first - 1000);
    check(last_status == 0 && read_value() == 32'h22, "read with an old number answered");
    access_numbered(0, 16'h0016, 1, '{}, first - 1000);
    check(last_status == 0 && read_value() == first + 1,
          $sformatf("LAST_SEQUENCE is the last write carried out (0x%08x)", read_value()));
    access_numbered(1, 16'h1005, 1, '{32'h33}, first + 1 + 32'h7FFF_FFFF);
    check(last_status == 0, "write 2^31 - 1 ahead is newer");
    send_request(1, 16'h1005, 1, '{32'h44}, first + 1 + 32'h7FFF_FFFF + 32'h8000_0000);
    wait_quiet();
    check(!reply_complete, "write 2^31 ahead counts as older and is dropped");
    sequence_number = first + 32'h8000_0000;
    access_numbered(1, 16'h1005, 1, '{32'h55}, sequence_number + 32'h7000_0000);
    check(last_status == 0, "write across the 2^32 wrap is newer");
    sequence_number += 32'h7000_0000;
    read1(16'h1005);
    check(read_value() == 32'h55, "firing table entry holds the last write");
    read1(16'h00AF);
    check(read_value() == dropped + 2, "two old writes counted");

    wait_us(2);
    $fclose(bits_file);
    $fclose(expect_file);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
