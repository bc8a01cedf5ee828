// Tracker and compounder testbench

`timescale 1ns / 1ps

module track_chain_tb;
  import ivus_pkg::*;
  import eth_pkg::*;

  localparam int MAX_LINES = 24;
  localparam int POINTS    = 1024;
  localparam int LOWS      = 256;
  localparam int BLOCKS    = 256;
  localparam int LOW_PACE  = 7;
  localparam int KNOTS     = 5;

  // Line table columns
  localparam int COL_LINE = 0, COL_REV = 1, COL_HCODE = 2, COL_LCODE = 3, COL_CBANK = 4, COL_WBANK = 5;
  localparam int COL_TIME = 6, COL_HAS_LOW = 7, COL_LO_ABORT = 8, COL_LO_PARITY = 9;
  localparam int COL_HI_ABORT = 10, COL_HI_PARITY = 11, COL_KP = 12, COL_KI = 13, COL_LAG_INIT = 14;
  localparam int COL_LATE = 15, COL_TAG = 16, COL_HAS_HIGH = 17, COL_DROPPED = 18, COL_FLAGS = 19;
  localparam int COL_LAG0 = 20, COL_CODES = 21;
  localparam int COLUMNS = 22;

  logic clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic rst = 1'b1;

  always #5  clk = !clk;
  always #10 ctrl_clk = !ctrl_clk;

  // Stimulus and expected values
  string       folder;
  int          pace;
  int          lines;
  longint      table_row [MAX_LINES][COLUMNS];
  logic [15:0] low_env   [MAX_LINES * LOWS];
  logic [15:0] high_env  [MAX_LINES * POINTS];
  logic [15:0] aligned   [MAX_LINES * POINTS];
  logic [15:0] points    [MAX_LINES * POINTS];
  int          lag_use   [MAX_LINES * BLOCKS];
  longint      knot_row  [MAX_LINES][2 * KNOTS + 2];
  int          errors = 0;
  int          expect_wait = 0;

  // Rows that have a high line, in order, since the monitors see only those
  int          high_rows [MAX_LINES];
  int          highs = 0;

  function automatic int highs_before(int row);
    int count = 0;
    for (int j = 0; j < row; j++)
      count += int'(table_row[j][COL_HAS_HIGH] != 0);
    return count;
  endfunction

  // Device ports
  logic               hi_valid = 1'b0, hi_ready, hi_first = 1'b0, hi_last = 1'b0;
  logic [15:0]        hi_env = '0;
  record_t            hi_record = '0;
  wflags_t            hi_flags = '0;
  logic               lo_valid = 1'b0, lo_ready, lo_first = 1'b0, lo_last = 1'b0;
  logic [15:0]        lo_env = '0;
  record_t            lo_record = '0;
  wflags_t            lo_flags = '0;
  logic signed [15:0] lag_init = '0;
  logic [15:0]        loop_kp = '0, loop_ki = '0;
  logic               out_valid, out_first, out_last;
  logic [9:0]         out_depth;
  logic [15:0]        out_high, out_low;
  record_t            out_record;
  logic               done_valid, done_discard, done_unpaired;
  logic [3:0]         done_flags;
  logic signed [15:0] done_lag0;
  logic [2:0]         done_low_code;
  logic               wt_wr_en = 1'b0;
  logic [10:0]        wt_wr_addr = '0;
  logic [31:0]        wt_wr_data = '0;
  logic               lm_valid, lm_commit, lm_discard;
  logic [9:0]         lm_addr;
  logic [15:0]        lm_data;
  line_header_t       lm_header;

  tracker #(.CUBIC_FILE("rtl/gen/cubic.hex")) dut_tracker (
    .clk, .rst,
    .hi_valid, .hi_ready, .hi_first, .hi_last, .hi_env, .hi_record, .hi_flags,
    .lo_valid, .lo_ready, .lo_first, .lo_last, .lo_env, .lo_record, .lo_flags,
    .lag_init, .loop_kp, .loop_ki,
    .out_valid, .out_first, .out_last, .out_depth, .out_high, .out_low, .out_record,
    .done_valid, .done_discard, .done_unpaired, .done_flags, .done_lag0, .done_low_code
  );

  compounder #(.WEIGHT_FILE("rtl/gen/weight_default.hex")) dut_compounder (
    .clk, .rst, .ctrl_clk, .wt_wr_en, .wt_wr_both(1'b0), .wt_wr_addr, .wt_wr_data,
    .in_valid(out_valid), .in_first(out_first), .in_last(out_last), .in_depth(out_depth),
    .in_high(out_high), .in_low(out_low), .in_record(out_record),
    .done_valid, .done_discard, .done_flags, .done_lag0, .done_low_code,
    .lm_valid, .lm_addr, .lm_data, .lm_commit, .lm_discard, .lm_header
  );

  // Read the vector files
  task automatic load();
    int fd, code;
    fd = $fopen({folder, "/lines.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/lines.txt", folder);
    code = $fscanf(fd, "%d", lines);
    if (lines > MAX_LINES) $fatal(1, "too many lines");
    for (int i = 0; i < lines; i++)
      for (int k = 0; k < COLUMNS; k++)
        code = $fscanf(fd, "%d", table_row[i][k]);
    $fclose(fd);
    $readmemh({folder, "/low.hex"}, low_env, 0, lines * LOWS - 1);
    $readmemh({folder, "/high.hex"}, high_env, 0, lines * POINTS - 1);
    $readmemh({folder, "/aligned.hex"}, aligned, 0, lines * POINTS - 1);
    $readmemh({folder, "/points.hex"}, points, 0, lines * POINTS - 1);
    fd = $fopen({folder, "/lag.txt"}, "r");
    for (int i = 0; i < lines * BLOCKS; i++)
      code = $fscanf(fd, "%d", lag_use[i]);
    $fclose(fd);
    for (int i = 0; i < lines; i++)
      if (table_row[i][COL_HAS_HIGH]) begin
        high_rows[highs] = i;
        highs++;
      end
    fd = $fopen({folder, "/knots.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/knots.txt", folder);
    for (int i = 0; i < lines; i++)
      for (int k = 0; k < 2 * KNOTS + 2; k++)
        code = $fscanf(fd, "%d", knot_row[i][k]);
    $fclose(fd);
  endtask

  function automatic record_t line_record(int i, logic band);
    record_t r;
    r = '0;
    r.line        = 9'(table_row[i][COL_LINE]);
    r.rev         = 16'(table_row[i][COL_REV]);
    r.band        = band;
    r.code        = 3'(band ? table_row[i][COL_HCODE] : table_row[i][COL_LCODE]);
    r.code_bank   = 1'(table_row[i][COL_CBANK]);
    r.weight_bank = 1'(table_row[i][COL_WBANK]);
    r.fire_time   = 32'(table_row[i][COL_TIME]);
    r.tag         = 16'(table_row[i][COL_TAG]);
    return r;
  endfunction

  // Write the second weight bank from the control clock
  task automatic write_weights();
    int fd, code, count, address;
    longint data;
    fd = $fopen({folder, "/weights.txt"}, "r");
    code = $fscanf(fd, "%d", count);
    for (int i = 0; i < count; i++) begin
      code = $fscanf(fd, "%d %d", address, data);
      @(posedge ctrl_clk);
      wt_wr_en   <= 1'b1;
      wt_wr_addr <= 11'(address);
      wt_wr_data <= 32'(data);
    end
    @(posedge ctrl_clk);
    wt_wr_en <= 1'b0;
    $fclose(fd);
    if (count > 0) $display("track_chain_tb: wrote %0d weights", count);
  endtask

  // Line progress shared by the drivers
  bit low_done [MAX_LINES];
  bit low_half [MAX_LINES];
  bit high_started [MAX_LINES];
  bit high_done [MAX_LINES];

  // Drive after the falling edge and check ready once the inputs have settled
  task automatic send_low(int i);
    for (int e = 0; e < LOWS; e++) begin
      @(negedge clk);
      lo_valid  = 1'b1;
      lo_first  = e == 0;
      lo_last   = e == LOWS - 1;
      lo_env    = low_env[i * LOWS + e];
      lo_record = line_record(i, 1'b0);
      lo_flags  = e == LOWS - 1 ? '{aborted: 1'(table_row[i][COL_LO_ABORT]),
                                    parity_error: 1'(table_row[i][COL_LO_PARITY])} : '0;
      #1;
      while (!lo_ready) begin
        @(negedge clk);
        #1;
      end
      @(posedge clk);
      if (e == LOWS / 2) low_half[i] = 1;
      @(negedge clk);
      lo_valid = 1'b0;
      repeat (LOW_PACE - 2) @(negedge clk);
    end
  endtask

  task automatic send_high(int i);
    int gap;
    lag_init = 16'(table_row[i][COL_LAG_INIT]);
    loop_kp  = 16'(table_row[i][COL_KP]);
    loop_ki  = 16'(table_row[i][COL_KI]);
    high_started[i] = 1;
    for (int d = 0; d < POINTS; d++) begin
      @(negedge clk);
      hi_valid  = 1'b1;
      hi_first  = d == 0;
      hi_last   = d == POINTS - 1;
      hi_env    = high_env[i * POINTS + d];
      hi_record = line_record(i, 1'b1);
      hi_flags  = d == POINTS - 1 ? '{aborted: 1'(table_row[i][COL_HI_ABORT]),
                                      parity_error: 1'(table_row[i][COL_HI_PARITY])} : '0;
      #1;
      while (!hi_ready) begin
        if (pace == 3 && d != 0) begin
          $display("ERROR line %0d point %0d: input stalled at the three-cycle pace", i, d);
          errors++;
        end
        @(negedge clk);
        #1;
      end
      @(posedge clk);
      gap = pace > 0 ? pace - 1 : $urandom_range(0, 5);
      if (gap > 0) begin
        @(negedge clk);
        hi_valid = 1'b0;
        repeat (gap - 1) @(negedge clk);
      end
    end
    @(negedge clk);
    hi_valid = 1'b0;
    high_done[i] = 1;
  endtask

  // Monitor the aligned pair and the lag of each block
  int out_line = 0;
  int out_point = 0;
  int lag_line = 0;
  int lag_block = 0;

  always @(posedge clk)
    if (!rst && dut_tracker.accept && dut_tracker.block_first) begin
      if (!table_row[high_rows[lag_line]][COL_DROPPED]
          && 32'(dut_tracker.lag_pick) != lag_use[high_rows[lag_line] * BLOCKS + lag_block]) begin
        if (errors < 20)
          $display("ERROR line %0d block %0d: lag %0d, model %0d", high_rows[lag_line], lag_block,
                   dut_tracker.lag_pick, lag_use[high_rows[lag_line] * BLOCKS + lag_block]);
        errors++;
      end
      lag_block++;
      if (lag_block == BLOCKS) begin
        lag_block = 0;
        lag_line++;
      end
    end

  always @(posedge clk)
    if (!rst && out_valid) begin
      if (out_depth != 10'(out_point) || out_first != (out_point == 0) || out_last != (out_point == POINTS - 1)) begin
        $display("ERROR line %0d point %0d: depth %0d first %b last %b", high_rows[out_line], out_point, out_depth,
                 out_first, out_last);
        errors++;
      end
      if (out_high != high_env[high_rows[out_line] * POINTS + out_point]) begin
        if (errors < 20) $display("ERROR line %0d point %0d: high %0d, sent %0d", high_rows[out_line], out_point,
                                  out_high, high_env[high_rows[out_line] * POINTS + out_point]);
        errors++;
      end
      if (!table_row[high_rows[out_line]][COL_DROPPED] && out_low != aligned[high_rows[out_line] * POINTS + out_point]) begin
        if (errors < 20) $display("ERROR line %0d point %0d: aligned low %0d, model %0d", high_rows[out_line], out_point,
                                  out_low, aligned[high_rows[out_line] * POINTS + out_point]);
        errors++;
      end
      out_point++;
      if (out_point == POINTS) begin
        out_point = 0;
        out_line++;
      end
    end


  // Monitor the line memory port
  int lm_line = 0;
  int lm_point = 0;
  int lm_mismatch = 0;

  always @(posedge clk)
    if (!rst && lm_valid) begin
      if (lm_addr != 10'(lm_point)) begin
        $display("ERROR line %0d: address %0d, expected %0d", high_rows[lm_line], lm_addr, lm_point);
        errors++;
      end
      if (!table_row[high_rows[lm_line]][COL_DROPPED] && lm_data != points[high_rows[lm_line] * POINTS + lm_point]) begin
        if (lm_mismatch < 10) $display("ERROR line %0d point %0d: out %0d, model %0d", high_rows[lm_line], lm_point,
                                       lm_data, points[high_rows[lm_line] * POINTS + lm_point]);
        lm_mismatch++;
        errors++;
      end
      lm_point++;
    end

  always @(posedge clk)
    if (!rst && (lm_commit || lm_discard)) begin
      automatic int i = high_rows[lm_line];
      automatic logic [15:0] codes;
      codes = {6'd0, lm_header.weight_bank, lm_header.code_bank, 1'b0, lm_header.low_code, 1'b0, lm_header.high_code};
      if (lm_point != POINTS) begin
        $display("ERROR line %0d: %0d points before the end of line", i, lm_point);
        errors++;
      end
      if (lm_discard != table_row[i][COL_DROPPED][0]) begin
        $display("ERROR line %0d: discard %b, model dropped %0d", i, lm_discard, table_row[i][COL_DROPPED]);
        errors++;
      end
      if (lm_commit && (lm_header.line != 9'(table_row[i][COL_LINE]) || lm_header.rev != 16'(table_row[i][COL_REV])
          || lm_header.flags != 4'(table_row[i][COL_FLAGS]) || lm_header.lag0 != 16'(table_row[i][COL_LAG0])
          || codes != 16'(table_row[i][COL_CODES]) || lm_header.fire_time != 32'(table_row[i][COL_TIME]))) begin
        $display("ERROR line %0d: header line %0d rev %0d flags %h lag0 %0d codes %h time %h", i, lm_header.line,
                 lm_header.rev, lm_header.flags, $signed(lm_header.lag0), codes, lm_header.fire_time);
        $display("      model  line %0d rev %0d flags %h lag0 %0d codes %h time %h", table_row[i][COL_LINE],
                 table_row[i][COL_REV], table_row[i][COL_FLAGS], table_row[i][COL_LAG0], table_row[i][COL_CODES],
                 table_row[i][COL_TIME]);
        errors++;
      end
      $display("track_chain_tb: line %0d (%0d) %s, %0d point mismatches", table_row[i][COL_LINE], i,
               lm_commit ? "committed" : "discarded", lm_mismatch);
      lm_line++;
      lm_point = 0;
      lm_mismatch = 0;
    end

  // Compare the knot memory with the model whenever a line has finished
  int knot_line = 0;
  int knot_checked = 0;
  logic [1:0] last_phase = 2'd0;

  always @(posedge clk)
    if (rst) begin
      last_phase <= 2'd0;
    end else begin
      last_phase <= dut_tracker.phase;
      if (last_phase != 2'd0 && dut_tracker.phase == 2'd0) begin
        if (knot_row[high_rows[knot_line]][0] != 0) begin
          automatic bit bad = 0;
          for (int j = 0; j < KNOTS; j++)
            if (longint'(dut_tracker.knot_pred[j]) != knot_row[high_rows[knot_line]][1 + j]
                || longint'(dut_tracker.knot_rate[j]) != knot_row[high_rows[knot_line]][1 + KNOTS + j])
              bad = 1;
          if (longint'(dut_tracker.knot_age) != knot_row[high_rows[knot_line]][1 + 2 * KNOTS]) bad = 1;
          if (bad) begin
            $display("ERROR line %0d: knot memory differs from the model", high_rows[knot_line]);
            for (int j = 0; j < KNOTS; j++)
              $display("      knot %0d: next lag %0d rate %0d, model %0d %0d", j, dut_tracker.knot_pred[j],
                       dut_tracker.knot_rate[j], knot_row[high_rows[knot_line]][1 + j], knot_row[high_rows[knot_line]][1 + KNOTS + j]);
            $display("      age %0d, model %0d", dut_tracker.knot_age, knot_row[high_rows[knot_line]][1 + 2 * KNOTS]);
            errors++;
          end
          knot_checked++;
        end
        knot_line++;
      end
    end

  // Count waits for the low line, loop holds and the loop margin
  int wait_cycles = 0;
  int hold_cycles = 0;
  int margin = 1000;
  int since_update = 1000;
  int waited_lines = 0;
  bit waited = 0;

  always @(posedge clk)
    if (!rst) begin
      if (dut_tracker.phase == 2'd0 && hi_valid && hi_first && !dut_tracker.pair_ready) begin
        wait_cycles++;
        waited = 1;
      end
      if (dut_tracker.phase == 2'd1 && hi_valid && !hi_ready) hold_cycles++;
      if (dut_tracker.pair_ready) begin
        waited_lines += int'(waited);
        waited = 0;
      end
      if (dut_tracker.lag_push) since_update = 0;
      else since_update++;
      if (dut_tracker.accept && dut_tracker.block_first && dut_tracker.depth >= 10'd8 && since_update < margin)
        margin = since_update;
    end

  // Check that a waiting tracker only ever waits for its low line
  always @(posedge clk)
    if (!rst && lo_valid && !lo_ready && lo_first) begin
      $display("ERROR low line stalled at its first point");
      errors++;
    end

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) $fatal(1, "no +vectors=");
    if (!$value$plusargs("pace=%d", pace)) pace = 3;
    load();
    for (int i = 0; i < lines; i++)
      if (table_row[i][COL_LATE]) expect_wait = 1;
    $display("track_chain_tb: %s, %0d lines, %0d with a high line, pace %0d", folder, lines, highs, pace);
    repeat (5) @(posedge clk);
    write_weights();
    @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);

    fork
      begin : low_driver
        for (int i = 0; i < lines; i++) begin
          if (i > 0) wait (high_started[i-1]);

          // Hold a low line that follows a line without a low or without a high line
          // until every high line before it has left the tracker, because it takes the
          // buffer that the last of them may read
          if (i > 0 && !table_row[i-1][COL_HAS_LOW]) wait (knot_line >= highs_before(i));
          if (table_row[i][COL_HAS_LOW]) send_low(i);
          low_done[i] = 1;
          low_half[i] = 1;
          if (!table_row[i][COL_HAS_HIGH]) begin
            wait (knot_line >= highs_before(i));
            high_started[i] = 1;
          end
        end
      end
      begin : high_driver
        for (int i = 0; i < lines; i++) begin
          if (!table_row[i][COL_HAS_HIGH]) continue;
          if (table_row[i][COL_LATE]) wait (low_half[i]);
          else wait (low_done[i]);
          repeat (20) @(posedge clk);
          send_high(i);
        end
      end
    join

    fork
      wait (lm_line == highs && knot_line == highs);
      repeat (20000) @(posedge clk);
    join_any
    repeat (10) @(posedge clk);
    $display("track_chain_tb: %0d cycles waiting for a low line in %0d lines, %0d cycles of loop hold",
             wait_cycles, waited_lines, hold_cycles);
    $display("track_chain_tb: shortest time from a loop update to the next block start %0d cycles", margin);
    $display("track_chain_tb: knot memory checked after %0d of %0d lines", knot_checked, knot_line);
    if (pace == 3 && hold_cycles != 0) begin
      $display("ERROR the loop held the input at the three-cycle pace");
      errors++;
    end
    if (expect_wait && waited_lines == 0) begin
      $display("ERROR no line waited for its low line");
      errors++;
    end
    if (knot_line != highs) begin
      $display("ERROR %0d of %0d lines finished in the tracker", knot_line, highs);
      errors++;
    end
    if (lm_line != highs) begin
      $display("ERROR %0d of %0d lines reached the line memory port", lm_line, highs);
      errors++;
    end
    if (errors == 0) $display("PASS track_chain_tb %s pace %0d", folder, pace);
    else $display("FAIL track_chain_tb %s pace %0d: %0d errors", folder, pace, errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL track_chain_tb: timeout");
    $finish;
  end

endmodule
