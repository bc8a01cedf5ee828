// Tracker schedule testbench

`timescale 1ns / 1ps

module track_schedule_tb;
  import ivus_pkg::*;

  localparam int MAX_LINES = 24;
  localparam int POINTS    = 1024;
  localparam int LOWS      = 256;
  localparam int BLOCKS    = 256;
  localparam int LOW_PACE  = 7;

  // Array pace, per-line budget and the limits that follow from them. The last
  // point of block m is taken in cycle 0, the lag of block m + 2 must be queued
  // by the end of cycle 20, so block m + 2 starts by cycle 21. A line's points
  // arrive over 1,023 steps of three cycles, and the envelope, tracker tail and
  // compounding share 50 cycles (0.5 us) after the array's last point.
  localparam int PACE       = 3;
  localparam int BUDGET     = 3400;
  localparam int LOOP_LIMIT = 21;
  localparam int TAIL_LIMIT = 50;
  localparam int LINE_SPAN  = PACE * (POINTS - 1);

  // Line table columns
  localparam int COL_LINE = 0, COL_REV = 1, COL_HCODE = 2, COL_LCODE = 3, COL_CBANK = 4, COL_WBANK = 5;
  localparam int COL_TIME = 6, COL_HAS_LOW = 7, COL_LO_ABORT = 8, COL_LO_PARITY = 9;
  localparam int COL_HI_ABORT = 10, COL_HI_PARITY = 11, COL_KP = 12, COL_KI = 13, COL_LAG_INIT = 14;
  localparam int COL_TAG = 16, COL_DROPPED = 18, COL_FLAGS = 19, COL_LAG0 = 20, COL_CODES = 21;
  localparam int COLUMNS = 22;

  // Low points still to come when a held high line starts to arrive, one per line in turn
  localparam int HOLDS = 8;
  localparam int HOLD_POINTS [HOLDS] = '{13, 1, 8, 3, 40, 5, 24, 2};

  logic   clk = 1'b0;
  logic   rst = 1'b1;
  longint cycle = 0;

  always #5 clk = !clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Stimulus and expected values
  string       folder;
  string       mode;
  int          capacity;
  int          lines;
  longint      table_row [MAX_LINES][COLUMNS];
  logic [15:0] low_env   [MAX_LINES * LOWS];
  logic [15:0] high_env  [MAX_LINES * POINTS];
  logic [15:0] aligned   [MAX_LINES * POINTS];
  int          errors = 0;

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

  tracker #(.CUBIC_FILE("rtl/gen/cubic.hex")) dut (
    .clk, .rst,
    .hi_valid, .hi_ready, .hi_first, .hi_last, .hi_env, .hi_record, .hi_flags,
    .lo_valid, .lo_ready, .lo_first, .lo_last, .lo_env, .lo_record, .lo_flags,
    .lag_init, .loop_kp, .loop_ki,
    .out_valid, .out_first, .out_last, .out_depth, .out_high, .out_low, .out_record,
    .done_valid, .done_discard, .done_unpaired, .done_flags, .done_lag0, .done_low_code
  );

  // Read the vector files of track_chain_tb
  task automatic load();
    int fd, code;
    fd = $fopen({folder, "/lines.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/lines.txt", folder);
    code = $fscanf(fd, "%d", lines);
    if (code != 1 || lines < 1 || lines > MAX_LINES) $fatal(1, "bad line count in %s/lines.txt", folder);
    for (int i = 0; i < lines; i++)
      for (int k = 0; k < COLUMNS; k++) begin
        code = $fscanf(fd, "%d", table_row[i][k]);
        if (code != 1) $fatal(1, "short line table in %s", folder);
      end
    $fclose(fd);
    $readmemh({folder, "/low.hex"}, low_env, 0, lines * LOWS - 1);
    $readmemh({folder, "/high.hex"}, high_env, 0, lines * POINTS - 1);
    $readmemh({folder, "/aligned.hex"}, aligned, 0, lines * POINTS - 1);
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

  // Arrival and acceptance cycle of every high point
  longint arrival [MAX_LINES][POINTS];
  longint taken   [MAX_LINES][POINTS];
  longint out_end [MAX_LINES];
  longint done_at [MAX_LINES];
  bit     go      [MAX_LINES];
  bit     low_done [MAX_LINES];
  bit     produced [MAX_LINES];

  // Count the points the array has made and the tracker has taken
  int made_line = 0, made_point = 0;
  int head_line = 0, head_point = 0;
  int queued = 0;
  int queue_peak = 0;
  longint next_arrival = 0;

  always @(posedge clk)
    if (!rst && hi_valid && hi_ready) begin
      taken[head_line][head_point] = cycle;
      queued--;
      head_point++;
      if (head_point == POINTS) begin
        head_point = 0;
        head_line++;
      end
    end

  // Make one point every three cycles into a queue of the given capacity, and
  // offer its head after the falling edge
  always @(negedge clk)
    if (!rst) begin
      if (made_line < lines && go[made_line] && cycle >= next_arrival && queued < capacity) begin
        arrival[made_line][made_point] = cycle;
        queued++;
        if (queued > queue_peak) queue_peak = queued;
        made_point++;
        next_arrival = cycle + PACE;
        if (made_point == POINTS) begin
          produced[made_line] = 1;
          made_point = 0;
          made_line++;
        end
      end

      hi_valid = queued > 0;
      if (queued > 0) begin
        hi_first  = head_point == 0;
        hi_last   = head_point == POINTS - 1;
        hi_env    = high_env[head_line * POINTS + head_point];
        hi_record = line_record(head_line, 1'b1);
        hi_flags  = head_point == POINTS - 1 ? '{aborted: 1'(table_row[head_line][COL_HI_ABORT]),
                                                parity_error: 1'(table_row[head_line][COL_HI_PARITY])} : '0;
        lag_init  = 16'(table_row[head_line][COL_LAG_INIT]);
        loop_kp   = 16'(table_row[head_line][COL_KP]);
        loop_ki   = 16'(table_row[head_line][COL_KI]);
      end
    end

  // Send a low line at the low array's pace, releasing its held high line part way
  task automatic send_low(int i, int release_at);
    for (int e = 0; e < LOWS; e++) begin
      @(negedge clk);
      if (e == release_at) go[i] = 1;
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
      @(negedge clk);
      lo_valid = 1'b0;
      repeat (LOW_PACE - 2) @(negedge clk);
    end
    low_done[i] = 1;
  endtask

  // Check every point and line result against the model as it leaves
  int out_line = 0, out_point = 0, done_line = 0;

  always @(posedge clk)
    if (!rst && out_valid) begin
      if (out_line >= lines) begin
        $display("ERROR point after the last line");
        errors++;
      end else begin
        if (out_depth != 10'(out_point) || out_first != (out_point == 0) || out_last != (out_point == POINTS - 1)) begin
          if (errors < 20) $display("ERROR line %0d point %0d: depth %0d first %b last %b", out_line, out_point,
                                    out_depth, out_first, out_last);
          errors++;
        end
        if (out_high != high_env[out_line * POINTS + out_point]) begin
          if (errors < 20) $display("ERROR line %0d point %0d: high %0d, sent %0d", out_line, out_point, out_high,
                                    high_env[out_line * POINTS + out_point]);
          errors++;
        end
        if (!table_row[out_line][COL_DROPPED] && out_low != aligned[out_line * POINTS + out_point]) begin
          if (errors < 20) $display("ERROR line %0d point %0d: aligned low %0d, model %0d", out_line, out_point,
                                    out_low, aligned[out_line * POINTS + out_point]);
          errors++;
        end
        out_point++;
        if (out_point == POINTS) begin
          out_end[out_line] = cycle;
          out_point = 0;
          out_line++;
        end
      end
    end

  always @(posedge clk)
    if (!rst && done_valid) begin
      if (done_line >= lines) begin
        $display("ERROR line result after the last line");
        errors++;
      end else begin
        automatic int i = done_line;
        automatic logic dropped = table_row[i][COL_DROPPED] != 0;
        automatic logic [2:0] low_code = 3'(table_row[i][COL_CODES] >> 4);
        done_at[i] = cycle;
        if (done_discard != dropped) begin
          $display("ERROR line %0d: discard %b, model dropped %0d", i, done_discard, dropped);
          errors++;
        end
        if (!dropped && (done_flags != 4'(table_row[i][COL_FLAGS]) || done_lag0 != 16'(table_row[i][COL_LAG0])
                         || done_low_code != low_code)) begin
          $display("ERROR line %0d: flags %h lag0 %0d low code %0d, model %h %0d %0d", i, done_flags, done_lag0,
                   done_low_code, table_row[i][COL_FLAGS], table_row[i][COL_LAG0], low_code);
          errors++;
        end
        $display("track_schedule_tb: line %0d (%0d) %s at cycle %0d", table_row[i][COL_LINE], i,
                 done_discard ? "discarded" : "done", cycle);
        done_line++;
      end
    end

  // Measure every line and block from the arrival and acceptance cycles
  int loop_fastest = 1 << 30, loop_slowest = 0, loop_blocks = 0;
  int back_to_back = 0, deep_backlogs = 0;

  task automatic measure();
    for (int i = 0; i < lines; i++) begin
      automatic int late_blocks = 0, slow_blocks = 0, worst_gap = 0, backlog = 0;
      automatic longint wait_first = taken[i][0] - arrival[i][0];
      automatic longint span = out_end[i] - taken[i][0];
      automatic longint tail_out = out_end[i] - taken[i][POINTS - 1];
      automatic longint tail_done = done_at[i] - taken[i][POINTS - 1];

      for (int d = 0; d < POINTS; d++)
        if (arrival[i][d] <= taken[i][0]) backlog++;

      for (int m = 0; m < BLOCKS; m++) begin
        automatic int last = 4 * m + 3;
        if (taken[i][last] != arrival[i][last]) late_blocks++;
        if (m + 2 < BLOCKS) begin
          automatic int next = 4 * (m + 2);
          automatic longint gap = taken[i][next] - taken[i][last];
          if (gap > worst_gap) worst_gap = int'(gap);
          if (gap > LOOP_LIMIT) slow_blocks++;

          // A block start held although its point and the point before it were in
          // time waited for its lag, so its gap is the loop's own delay
          if (taken[i][next] > arrival[i][next] && taken[i][next] > taken[i][next - 1] + 1) begin
            loop_blocks++;
            if (gap < loop_fastest) loop_fastest = int'(gap);
            if (gap > loop_slowest) loop_slowest = int'(gap);
          end
        end
      end

      if (backlog >= 8) begin
        deep_backlogs++;
        if (taken[i][7] - taken[i][0] == 7) back_to_back++;
      end

      $display("track_schedule_tb: line %0d: first point waited %0d cycles with %0d queued, %0d cycles in to out, last point out and result %0d and %0d cycles after the last point in, block m + 2 at most %0d cycles after block m, %0d late blocks",
               i, wait_first, backlog, span, tail_out, tail_done, worst_gap, late_blocks);

      if (mode == "array") begin
        if (late_blocks != 0) begin
          $display("ERROR line %0d: the last point of %0d blocks was not taken in the cycle it arrived", i, late_blocks);
          errors++;
        end
        if (slow_blocks != 0) begin
          $display("ERROR line %0d: %0d blocks started more than %0d cycles after the last point of the block two before",
                   i, slow_blocks, LOOP_LIMIT);
          errors++;
        end
        if (span > LINE_SPAN + TAIL_LIMIT || tail_done > TAIL_LIMIT) begin
          $display("ERROR line %0d: %0d cycles from the first point in to the last point out, result %0d cycles after the last point in (limits %0d and %0d)",
                   i, span, tail_done, LINE_SPAN + TAIL_LIMIT, TAIL_LIMIT);
          errors++;
        end
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) $fatal(1, "no +vectors=");
    if (!$value$plusargs("mode=%s", mode)) mode = "array";
    if (mode != "array" && mode != "held") $fatal(1, "unknown +mode=%s", mode);
    if (!$value$plusargs("capacity=%d", capacity)) capacity = mode == "array" ? POINTS : 32;
    load();
    $display("track_schedule_tb: %s, %0d lines, %s, queue of %0d points", folder, lines, mode, capacity);
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);

    // Offer the lines at the array's pace, one line budget apart, with each
    // low line sent while the line before is tracked
    if (mode == "array") begin
      fork
        begin : array_low
          for (int i = 0; i < lines; i++) begin
            if (i > 0) wait (taken[i-1][0] != 0);
            if (table_row[i][COL_HAS_LOW]) send_low(i, LOWS);
          end
        end
        begin : array_start
          longint start;
          wait (table_row[0][COL_HAS_LOW] == 0 || low_done[0]);
          repeat (20) @(posedge clk);
          start = cycle;
          for (int i = 0; i < lines; i++) begin
            wait (cycle >= start + longint'(i) * BUDGET);
            @(negedge clk);
            go[i] = 1;
          end
        end
      join

    // Start each low line only after the high line before it has been made,
    // and start the high line while its low line is still arriving
    end else begin
      for (int i = 0; i < lines; i++) begin
        if (i > 0) wait (produced[i-1]);
        repeat (20) @(posedge clk);
        if (table_row[i][COL_HAS_LOW]) begin
          send_low(i, LOWS - HOLD_POINTS[i % HOLDS]);
        end else begin
          @(negedge clk);
          go[i] = 1;
        end
      end
    end

    fork
      wait (out_line == lines && done_line == lines);
      repeat (20000) @(posedge clk);
    join_any
    repeat (20) @(posedge clk);

    if (out_line != lines || done_line != lines) begin
      $display("ERROR %0d lines of points and %0d line results out of %0d lines", out_line, done_line, lines);
      errors++;
    end else begin
      measure();
    end

    if (loop_blocks == 0)
      $display("track_schedule_tb: no block start waited for its lag");
    else
      $display("track_schedule_tb: %0d block starts waited for their lag, %0d to %0d cycles after the last point of the block two before",
               loop_blocks, loop_fastest, loop_slowest);
    $display("track_schedule_tb: %0d lines started with 8 or more points queued, %0d took blocks 0 and 1 in 8 cycles, queue peak %0d",
             deep_backlogs, back_to_back, queue_peak);
    if (mode == "held" && deep_backlogs < 2) begin
      $display("ERROR fewer than two lines started with blocks 0 and 1 queued");
      errors++;
    end

    if (errors == 0) $display("PASS track_schedule_tb %s %s", folder, mode);
    else $display("FAIL track_schedule_tb %s %s: %0d errors", folder, mode, errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL track_schedule_tb: timeout");
    $finish;
  end

endmodule
