// Record matching testbench

`timescale 1ps / 1ps

module tb_match;

  import ivus_pkg::*;
  import link_pkg::*;

  // Clocks and resets
  logic proc_clk = 1'b0, ctrl_clk = 1'b0;
  logic por_rst = 1'b1, proc_rst = 1'b1;

  always #4999 proc_clk = !proc_clk;
  always #10000 ctrl_clk = !ctrl_clk;

  // Design under test
  window_request_t  window_request;
  window_response_t window_response = '0;

  `include "rec_match_dut.svh"

  // Window side: buffers with a registered read, pointers and descriptors set by the test
  logic [28:0] buffer [2][1024];

  always @(posedge proc_clk)
    for (int b = 0; b < 2; b++)
      if (window_request.read_enable[b])
        window_response.read_data[b] <= buffer[b][window_request.read_address[b]];

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string name);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
    $fflush();
  endtask

  // Offer one descriptor from the current cycle on until it is taken
  task automatic offer(logic [1:0] kind, bit band, logic [10:0] pointer);
    window_response.descriptor       = make_descriptor(kind, band, pointer);
    window_response.descriptor_valid = 1'b1;
    do @(posedge proc_clk); while (!window_request.descriptor_ready);
    #1;
    window_response.descriptor_valid = 1'b0;
  endtask

  // Count delivered windows and keep the record line of the last one per band
  int       windows [2] = '{0, 0};
  bit [8:0] last_line [2];

  assign window_ready = 2'b11;

  for (genvar b = 0; b < 2; b++) begin : g_sink
    always @(posedge proc_clk)
      if (window_valid[b] && window_first[b]) begin
        windows[b]++;
        last_line[b] = window_record[b].line;
        $display("  window band %0d with the record of line %0d", b, window_record[b].line);
      end
  end

  // Watch for the record and the window start meeting in one cycle
  bit met = 1'b0;

  always @(posedge proc_clk)
    if (u_match.incoming_valid && u_match.descriptor_take && u_match.descriptor_band == u_match.incoming.band)
      met = 1'b1;

  initial begin
    int no_record_before;

    $display("match: record arriving with its window start");
    for (int i = 0; i < 1024; i++) begin
      buffer[0][i] = {1'b1, 28'(i)};
      buffer[1][i] = {1'b1, 28'(i)};
    end
    #200_000;
    por_rst  = 1'b0;
    proc_rst = 1'b0;
    #200_000;

    // Start a window of band 0 in the cycle in which a record of band 0 arrives
    window_response.write_pointer[0] = 11'd1024;
    @(negedge ctrl_clk);
    record_data  = '{line: 9'd7, rev: 16'd1, band: 1'b0, code: 3'd7, code_bank: 1'b0,
                     weight_bank: 1'b0, fire_time: ctrl_time, tag: 16'd0};
    record_valid = 1'b1;
    @(negedge ctrl_clk);
    record_valid = 1'b0;
    // Offer the start in the cycle in which the record leaves the crossing, since
    // record and descriptor each take a register stage before they meet
    do begin
      @(posedge proc_clk);
      #1;
    end while (!(u_match.record_head_valid && u_match.record_pop));
    no_record_before = count_no_record;
    offer(DESCRIPTOR_START, 1'b0, 11'd0);
    offer(DESCRIPTOR_END, 1'b0, 11'd1024);
    #2_000_000;
    check(met && windows[0] == 0 && count_no_record - no_record_before == 1,
          "a record arriving in the cycle of its band's window start is not taken by that window");

    // The next window of the band takes it
    offer(DESCRIPTOR_START, 1'b0, 11'd1024);
    window_response.write_pointer[0] = 11'd0;
    offer(DESCRIPTOR_END, 1'b0, 11'd0);
    #12_000_000;
    check(windows[0] == 1 && last_line[0] == 9'd7 && count_no_record - no_record_before == 1,
          "the next window of the band takes that record");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Give up if the run hangs
  initial begin
    #100_000_000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
