// Ethernet unit testbench

`timescale 1ns / 1ps

module tb_eth;
  import eth_pkg::*;

  // Script operations
  localparam int OP_FRAME      = 1;
  localparam int OP_LINE       = 2;
  localparam int OP_REPLY      = 3;
  localparam int OP_END        = 4;
  localparam int OP_RESET      = 5;
  localparam int OP_WAIT_READY = 6;
  localparam int OP_ANSWER     = 7;
  localparam int OP_RESET_LATE = 8;

  logic proc_clk = 1'b0, ctrl_clk = 1'b0, tx_clk = 1'b0, rx_clk = 1'b0;
  logic proc_rst = 1'b1, ctrl_rst = 1'b1, tx_rst = 1'b1, rx_rst = 1'b1;
  logic ctrl_por_rst = 1'b1;

  initial #100 ctrl_por_rst = 1'b0;

  always #5.0    proc_clk = ~proc_clk;
  always #10.0   ctrl_clk = ~ctrl_clk;
  always #4.0    tx_clk   = ~tx_clk;
  always #3.9998 rx_clk   = ~rx_clk;

  // Device under test
  logic          lm_ready, lm_valid = 1'b0, lm_commit = 1'b0, lm_discard = 1'b0;
  logic [9:0]    lm_addr = '0;
  logic [15:0]   lm_data = '0;
  line_header_t  lm_header = '0;
  logic [31:0]   ctrl_time = '0;
  logic          request_valid, reply_valid = 1'b0, reply_ready;
  stream_word_t  request_data, reply_data = '0;
  eth_counters_t counters;
  logic [3:0]    rgmii_txd, rgmii_rxd = '0;
  logic          rgmii_tx_ctl, rgmii_rx_ctl = 1'b0;

  eth_top u_dut (
    .proc_clk(proc_clk), .proc_rst(proc_rst), .lm_ready(lm_ready),
    .lm_valid(lm_valid), .lm_addr(lm_addr), .lm_data(lm_data),
    .lm_commit(lm_commit), .lm_discard(lm_discard), .lm_header(lm_header),
    .ctrl_clk(ctrl_clk), .ctrl_rst(ctrl_rst), .ctrl_por_rst(ctrl_por_rst), .ctrl_time(ctrl_time),
    .ctrl_settings(MAC_DEFAULTS),
    .request_valid(request_valid), .request_ready(1'b1), .request_data(request_data),
    .reply_valid(reply_valid), .reply_ready(reply_ready), .reply_data(reply_data),
    .counters(counters),
    .eth_tx_clk(tx_clk), .eth_tx_rst(tx_rst), .eth_tx_por_rst(ctrl_por_rst), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl),
    .eth_rx_clk(rx_clk), .eth_rx_rst(rx_rst), .eth_rx_por_rst(ctrl_por_rst), .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl));

  // Free-running time counter
  always @(posedge ctrl_clk) ctrl_time <= ctrl_time + 1'b1;

  string out_dir;
  int    frames_fd, requests_fd, lines_fd;
  int    requests_seen = 0;
  int    answers_sent = 0;

  // Record the request stream
  always @(posedge ctrl_clk)
    if (request_valid) begin
      $fwrite(requests_fd, "%0d %0d %02x\n", request_data.first, request_data.last, request_data.data);
      if (request_data.last) requests_seen++;
    end

  // Rebuild transmitted bytes from both clock edges
  logic [3:0] rise_data;
  logic       rise_control;
  logic [7:0] frame_bytes [$];
  logic       frame_error = 1'b0;
  int         idle_cycles = 0;
  realtime    frame_start;
  logic [31:0] frame_start_time;

  always @(posedge tx_clk) begin
    #2;
    rise_data    = rgmii_txd;
    rise_control = rgmii_tx_ctl;
  end

  always @(negedge tx_clk) begin
    #2;
    if (rise_control) begin
      if (frame_bytes.size() == 0) begin
        frame_start      = $realtime;
        frame_start_time = ctrl_time;
      end
      frame_bytes.push_back({rgmii_txd, rise_data});
      if (rise_control ^ rgmii_tx_ctl) frame_error = 1'b1;
    end else begin
      if (frame_bytes.size() != 0) begin
        $fwrite(frames_fd, "%0d %0d %0d %0d %0d", longint'(frame_start), frame_start_time,
                idle_cycles, frame_error, frame_bytes.size());
        foreach (frame_bytes[i]) $fwrite(frames_fd, " %02x", frame_bytes[i]);
        $fwrite(frames_fd, "\n");
        $fflush(frames_fd);
        frame_bytes.delete();
        frame_error = 1'b0;
        idle_cycles = 0;
      end
      idle_cycles++;
    end
  end

  `include "rgmii_drive.svh"

  // Hold the receive delay at tap 0 with same-cycle pairing, the timing that
  // these cases drive, because they send no training frames
  initial begin
    force u_dut.cross_cycle = 1'b0;
    force u_dut.delay_move  = 1'b0;
  end

  // Drive one frame at a time
  bit frame_busy = 0;

  task automatic send_frame(input logic [7:0] data [$]);
    wait (!frame_busy);
    frame_busy = 1;
    drive_bytes(data);
    frame_busy = 0;
  endtask

  // Write one line into the ring and commit it. Abandon it without a
  // commit when proc_clk is reset, as the compounder does.
  task automatic write_line(input line_header_t header, input int age, input logic [15:0] points [$]);
    bit cut = 0;
    @(posedge proc_clk);
    foreach (points[i]) begin
      #1;
      if (proc_rst) begin
        cut = 1;
        break;
      end
      lm_valid = 1'b1;
      lm_addr  = 10'(i);
      lm_data  = points[i];
      @(posedge proc_clk);
    end
    #1;
    lm_valid = 1'b0;
    if (cut || proc_rst) begin
      $fwrite(lines_fd, "%0d %0d %0d 0\n", header.line, header.fire_time, lm_ready);
      return;
    end
    header.fire_time = ctrl_time - 32'(age);
    lm_header        = header;
    lm_commit        = 1'b1;
    @(posedge proc_clk);
    #1;
    lm_commit = 1'b0;
    $fwrite(lines_fd, "%0d %0d %0d 1\n", header.line, header.fire_time, lm_ready);
  endtask

  // Push one reply stream, checking ready half a cycle before each edge
  bit reply_busy = 0;

  task automatic push_reply(input logic [9:0] words [$]);
    wait (!reply_busy);
    reply_busy = 1;
    foreach (words[i]) begin
      @(posedge ctrl_clk);
      #1;
      reply_valid = 1'b1;
      reply_data  = words[i];
      do @(negedge ctrl_clk); while (!reply_ready);
    end
    @(posedge ctrl_clk);
    #1;
    reply_valid = 1'b0;
    reply_busy  = 0;
  endtask

  // Check the CRC step on the standard check string
  function automatic logic [31:0] crc_of_check_string();
    string text = "123456789";
    logic [31:0] crc = '1;
    for (int i = 0; i < text.len(); i++) crc = crc32_next(crc, text[i]);
    return ~crc;
  endfunction

  // Release the resets of the chosen domains
  task automatic pulse_reset(input int mask, input int length_ns);
    if (mask[0]) proc_rst = 1'b1;
    if (mask[1]) ctrl_rst = 1'b1;
    if (mask[2]) tx_rst   = 1'b1;
    if (mask[3]) rx_rst   = 1'b1;
    #(length_ns);
    fork
      if (mask[0]) begin @(posedge proc_clk); #1; proc_rst = 1'b0; end
      if (mask[1]) begin @(posedge ctrl_clk); #1; ctrl_rst = 1'b0; end
      if (mask[2]) begin @(posedge tx_clk);   #1; tx_rst   = 1'b0; end
      if (mask[3]) begin @(posedge rx_clk);   #1; rx_rst   = 1'b0; end
    join
  endtask

  // Run the script
  initial begin
    string script;
    int    fd, op, at, count, counters_fd, value;
    int    field [10];
    logic [15:0] points [$];
    logic [9:0]  words [$];
    line_header_t header;
    bit    done = 0;

    if (!$value$plusargs("script=%s", script) || !$value$plusargs("out=%s", out_dir)) begin
      $display("tb_eth: give +script=FILE +out=DIR");
      $fatal(1);
    end
    fd = $fopen(script, "r");
    if (fd == 0) begin
      $display("tb_eth: cannot read %s", script);
      $fatal(1);
    end
    frames_fd   = $fopen({out_dir, "/tx_frames.txt"}, "w");
    requests_fd = $fopen({out_dir, "/requests.txt"}, "w");
    lines_fd    = $fopen({out_dir, "/lines.txt"}, "w");

    $display("tb_eth: crc check value %08x", crc_of_check_string());
    if (crc_of_check_string() != 32'hCBF43926) begin
      $display("tb_eth: FAIL crc check value");
      $fatal(1);
    end

    pulse_reset(15, 100);

    while (!done && $fscanf(fd, "%d %d %d", op, at, count) == 3) begin
      if ($realtime < at) #(at - $realtime);
      case (op)
        OP_FRAME: begin
          automatic logic [7:0] wire_bytes [$];
          for (int i = 0; i < count; i++) begin
            void'($fscanf(fd, "%h", value));
            wire_bytes.push_back(8'(value));
          end
          fork
            send_frame(wire_bytes);
          join_none
        end
        OP_LINE: begin
          for (int i = 0; i < 9; i++) void'($fscanf(fd, "%d", field[i]));
          points.delete();
          for (int i = 0; i < count; i++) begin
            void'($fscanf(fd, "%h", value));
            points.push_back(16'(value));
          end
          header             = '0;
          header.line        = 9'(field[0]);
          header.rev         = 16'(field[1]);
          header.flags       = 4'(field[2]);
          header.lag0        = 16'(field[3]);
          header.high_code   = 3'(field[4]);
          header.low_code    = 3'(field[5]);
          header.code_bank   = field[6][0];
          header.weight_bank = field[7][0];
          write_line(header, field[8], points);
        end
        OP_REPLY, OP_ANSWER: begin
          automatic logic [9:0] reply [$];
          for (int i = 0; i < count; i++) begin
            void'($fscanf(fd, "%h", value));
            reply.push_back(10'(value));
          end
          if (op == OP_ANSWER) begin
            wait (requests_seen > answers_sent);
            answers_sent++;
          end
          fork
            push_reply(reply);
          join_none
        end
        OP_RESET: begin
          void'($fscanf(fd, "%d", value));
          pulse_reset(count, value);
        end
        OP_RESET_LATE: begin
          automatic int mask = count;
          automatic int length_ns, delay_ns;
          void'($fscanf(fd, "%d %d", length_ns, delay_ns));
          fork
            begin
              #(delay_ns);
              pulse_reset(mask, length_ns);
            end
          join_none
        end
        OP_WAIT_READY: wait (lm_ready);
        default: done = 1;
      endcase
    end

    // Let the counters cross, then report them
    #2000;
    counters_fd = $fopen({out_dir, "/counters.txt"}, "w");
    $fwrite(counters_fd, "lines_committed %0d\nlines_dropped_full %0d\nlines_flushed %0d\n",
            counters.lines_committed, counters.lines_dropped_full, counters.lines_flushed);
    $fwrite(counters_fd, "datagrams_sent %0d\nlines_late %0d\npause_overrides %0d\n",
            counters.datagrams_sent, counters.lines_late, counters.pause_overrides);
    $fwrite(counters_fd, "replies_sent %0d\nreplies_dropped %0d\narp_replies_sent %0d\n",
            counters.replies_sent, counters.replies_dropped, counters.arp_replies_sent);
    $fwrite(counters_fd, "frames_good %0d\nfcs_errors %0d\nrequests_accepted %0d\n",
            counters.frames_good, counters.fcs_errors, counters.requests_accepted);
    $fwrite(counters_fd, "requests_dropped %0d\narp_requests %0d\npause_frames %0d\n",
            counters.requests_dropped, counters.arp_requests, counters.pause_frames);
    $fwrite(counters_fd, "lines_lost_reset %0d\n", counters.lines_lost_reset);
    $fclose(counters_fd);
    $fclose(frames_fd);
    $fclose(requests_fd);
    $fclose(lines_fd);
    $display("tb_eth: script done at %0t", $realtime);
    $finish;
  end

endmodule
