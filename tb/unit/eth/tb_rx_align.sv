// RGMII receive alignment testbench

`timescale 1ps / 1fs

module tb_rx_align;
  import iddr_check::*;
  import align_pkg::*;

  localparam real Period = 8000.0;
  localparam real PadDelayDifference = 200.0;
  localparam real PhySkew = 500.0;
  localparam real BoardAndClockSpread = 150.0;
  localparam int  GapBytes = 12;
  localparam int  TrainingFrames = 128;

  // Settings of a margin closer to a limit than this may be good or bad
  localparam real Guard = 10.0;

  int passed = 0, failed = 0;
  int failures [string];

  // Count a check under its name, so that a run reports which kinds failed
  function automatic void check(input bit ok, input string name, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failures.exists(name)) failures[name]++;
      else failures[name] = 1;
      if (failures[name] <= 5) $display("  FAIL %s: %s", name, what);
    end
  endfunction

  task automatic wait_until(input real when);
    if (when > $realtime) #(when - $realtime);
  endtask

  // PHY and board: clock delay, duty cycle, data lead and skew
  int  grade = 7;
  real insertion = 1500.0;
  real duty = 0.45;
  real lead = 0.0;
  real skew = 0.0;

  logic rxc = 1'b0, rx_ctl = 1'b0;
  logic [3:0] rxd_pins = '0;

  // Symbols of the cycles to come: byte, data valid and error
  logic [7:0] symbol_byte [$];
  bit         symbol_valid [$];
  bit         symbol_error [$];
  int         frames_queued;
  real        phy_time = 0.0;

  // Drive the clock as the IDDRX1F cells see it, 200 ps plus I after the PHY edge
  initial begin
    real edge_time;
    edge_time = 20000.0;
    forever begin
      wait_until(edge_time + PadDelayDifference + insertion);
      rxc = 1'b1;
      wait_until(edge_time + duty * Period + PadDelayDifference + insertion);
      rxc = 1'b0;
      edge_time += Period;
    end
  end

  // Drive the nibbles at the PHY edges, moved by the skew late, early, early, late in turn
  initial begin
    real edge_time;
    real skews [4];
    int order;
    logic [7:0] value;
    bit valid, error;
    edge_time = 20000.0;
    order = 0;
    forever begin
      skews = '{skew, -skew, -skew, skew};
      if (symbol_byte.size() > 0) begin
        value = symbol_byte.pop_front();
        valid = symbol_valid.pop_front();
        error = symbol_error.pop_front();
      end else begin
        value = 8'h00;
        valid = 1'b0;
        error = 1'b0;
      end
      wait_until(edge_time - lead + skews[order]);
      phy_time = edge_time;
      rxd_pins = value[3:0];
      rx_ctl = valid;
      wait_until(edge_time + duty * Period - lead + skews[order + 1]);
      rxd_pins = value[7:4];
      rx_ctl = valid ^ error;
      order = 2 - order;
      edge_time += Period;
    end
  end

  // Device under test
  logic por_rst = 1'b1, io_rst = 1'b1;
  logic delay_loadn, delay_move, delay_direction, cross_cycle, aligned;
  logic rx_dv, rx_er;
  logic [7:0] rxd;
  logic [4:0] setting;
  logic [5:0] run_length;
  logic [15:0] scans;
  logic [31:0] good_map;

  rgmii_rx_io u_io (
    .clk(rxc), .rst(io_rst), .rgmii_rxd(rxd_pins), .rgmii_rx_ctl(rx_ctl),
    .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
    .cross_cycle(cross_cycle), .rx_dv(rx_dv), .rx_er(rx_er), .rxd(rxd));

  rgmii_rx_align u_align (
    .clk(rxc), .rst(por_rst), .rx_dv(rx_dv), .rx_er(rx_er), .rxd(rxd),
    .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
    .cross_cycle(cross_cycle), .setting(setting), .aligned(aligned), .run_length(run_length),
    .scans(scans), .good_map(good_map));

  // Frame check sequence
  function automatic logic [31:0] crc32(input logic [7:0] data [$]);
    logic [31:0] crc;
    crc = 32'hffffffff;
    foreach (data[i]) begin
      crc ^= {24'h0, data[i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hedb88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // Frame kinds: good, and the ways in which a frame is bad or barely good
  typedef enum {Good, BadFcs, ReceiveError, Short, NoPreamble, LongPreamble, BadDelimiter, ShortPreamble,
                Minimum, Longest} kind_t;

  int frame_number = 0;

  // Queue one frame with its preamble and the gap after it
  function automatic void send(input kind_t kind, input int length = 64);
    logic [7:0] body [$];
    logic [7:0] line [$];
    logic [31:0] fcs;
    int preamble;
    if (kind == Short) length = 63;
    if (kind == Minimum) length = 64;
    if (kind == Longest) length = 1518;
    frame_number++;

    // Broadcast frame of a local EtherType, numbered, padded with random bytes
    body = '{8'hff, 8'hff, 8'hff, 8'hff, 8'hff, 8'hff, 8'h02, 8'h49, 8'h56, 8'h55, 8'h53, 8'h02, 8'h88, 8'hb5,
             8'(frame_number >> 24), 8'(frame_number >> 16), 8'(frame_number >> 8), 8'(frame_number)};
    while (body.size() < length - 4) body.push_back(8'($urandom));
    fcs = crc32(body);
    if (kind == BadFcs) fcs ^= 32'h0000_0100;
    for (int i = 0; i < 4; i++) body.push_back(fcs[8 * i +: 8]);

    preamble = (kind == NoPreamble) ? 0 : (kind == LongPreamble) ? 8 : (kind == ShortPreamble) ? 1 : 7;
    repeat (preamble) line.push_back(8'h55);
    line.push_back((kind == BadDelimiter) ? 8'hd4 : 8'hd5);
    foreach (body[i]) line.push_back(body[i]);
    foreach (line[i]) begin
      symbol_byte.push_back(line[i]);
      symbol_valid.push_back(1'b1);
      symbol_error.push_back(kind == ReceiveError && i == line.size() / 2);
    end
    repeat (GapBytes) begin
      symbol_byte.push_back(8'h00);
      symbol_valid.push_back(1'b0);
      symbol_error.push_back(1'b0);
    end
    sent_frames.push_back(line);
    frames_queued++;
  endfunction

  task automatic wait_idle();
    wait (symbol_byte.size() == 0);
    wait_until(phy_time + 2 * Period);
  endtask

  // Frames as the io cells deliver them
  logic [7:0] sent_frames [$][$];
  logic [7:0] received_frames [$][$];
  bit         received_errors [$];
  logic [7:0] current [$];
  bit         current_error;

  always @(posedge rxc)
    if (rx_dv === 1'b1) begin
      current.push_back(rxd);
      current_error |= rx_er;
    end else if (current.size() > 0) begin
      received_frames.push_back(current);
      received_errors.push_back(current_error);
      current = {};
      current_error = 1'b0;
    end

  function automatic bit same(input logic [7:0] a [$], input logic [7:0] b [$]);
    if (a.size() != b.size()) return 1'b0;
    foreach (a[i]) if (a[i] !== b[i]) return 1'b0;
    return 1'b1;
  endfunction

  // Tap count of a setting
  function automatic int tap_of(input int k);
    return (k < 16) ? 8 * k + 7 : 8 * (k - 16);
  endfunction

  // Follow the DELAYF controls and check the move protocol
  int tap = 0;
  int move_high = 0, move_low = 99;
  int quiet = 0;
  int setting_age = 0;
  logic [4:0] last_setting = '0;
  int tap_checks = 0;
  bit previous_dv = 1'b0;

  always @(posedge rxc) begin
    if (por_rst) begin
      move_high = 0;
      move_low = 99;
    end else begin
      quiet++;
      if (!delay_loadn) begin
        tap = 0;
        quiet = 0;
      end
      if (delay_move) begin
        if (move_high == 0) begin
          check(move_low >= 2, "move protocol", $sformatf("MOVE low for %0d cycles between pulses", move_low));
          check(delay_direction === 1'b0, "move protocol", "MOVE with DIRECTION 1");
          if (delay_loadn) tap++;
        end
        move_high++;
        move_low = 0;
        quiet = 0;
      end else begin
        if (move_high > 0)
          check(move_high == 2, "move protocol", $sformatf("MOVE high for %0d cycles", move_high));
        move_high = 0;
        move_low++;
      end
      check(tap < 128, "move protocol", $sformatf("tap %0d", tap));

      // A frame that starts long after the last change must see the setting's tap and pairing
      setting_age = (setting == last_setting) ? setting_age + 1 : 0;
      last_setting = setting;
      if (rx_dv === 1'b1 && !previous_dv && quiet > 16 && setting_age > 64) begin
        tap_checks++;
        check(tap == tap_of(setting) && cross_cycle == (setting < 16), "tap of setting",
              $sformatf("setting %0d with tap %0d and cross_cycle %0d", setting, tap, cross_cycle));
      end
    end
    previous_dv = rx_dv;
  end

  // Allow no IDDRX1F violation while aligned, from the first cycle on
  int unsigned violations_seen = 0;

  always @(posedge rxc) begin
    if (aligned === 1'b1 && !io_rst)
      check(iddr_violations == violations_seen, "no violation",
            $sformatf("%0d IDDRX1F violations while aligned at setting %0d", iddr_violations - violations_seen,
                      setting));
    violations_seen = iddr_violations;
  end

  bit aligned_rose = 1'b0;

  always @(posedge aligned) aligned_rose = 1'b1;

  // Watch the scan: settings 0 to 31 in order, then at most the chosen one
  int next_setting = 1;
  bit in_order = 1'b1;
  logic [4:0] seen_setting = '0;

  always @(posedge rxc) begin
    if (!por_rst && !aligned && setting != seen_setting) begin
      if (setting == 5'd0) next_setting = 1;
      else if (next_setting < 32 && setting == next_setting) next_setting++;
      else if (next_setting == 32) next_setting = 33;
      else in_order = 1'b0;
    end
    seen_setting = setting;
  end

  // Window of each setting that the budget gives for this PHY, as the smallest margin over
  // the setup and hold of both samples, allowing for a whole-cycle shift
  function automatic real window_margin(input int k, input real d);
    real x;
    real setup_time, hold_time, margin, best;
    real starts [2], ends [2], samples [2];
    x = 25.0 * tap_of(k);
    setup_time = (grade == 8) ? 305.0 : 353.0;
    hold_time = (grade == 8) ? 197.0 : 215.0;
    if (k >= 16) begin
      samples = '{d, d + duty * Period};
    end else begin
      samples = '{d + Period, d + duty * Period};
    end
    starts = '{duty * Period, 0.0};
    ends = '{Period, duty * Period};
    if (k >= 16) begin
      starts = '{0.0, duty * Period};
      ends = '{duty * Period, Period};
    end
    best = -1.0e9;
    for (int shift = -2; shift <= 2; shift++) begin
      margin = 1.0e9;
      for (int s = 0; s < 2; s++) begin
        margin = (samples[s] + shift * Period - setup_time - (x + starts[s] - lead + skew) < margin) ?
                 samples[s] + shift * Period - setup_time - (x + starts[s] - lead + skew) : margin;
        margin = ((x + ends[s] - lead - skew) - hold_time - (samples[s] + shift * Period) < margin) ?
                 (x + ends[s] - lead - skew) - hold_time - (samples[s] + shift * Period) : margin;
      end
      if (margin > best) best = margin;
    end
    return best;
  endfunction

  // Send frames back to back until the scan aligns, and return the number sent
  task automatic train(input int limit, output int count);
    count = 0;
    while (!aligned && count < limit) begin
      wait (symbol_byte.size() < 100);
      send(Good);
      count++;
    end
    while (!aligned && symbol_byte.size() > 0) @(posedge rxc);
    repeat (200) if (!aligned) @(posedge rxc);
  endtask

  // Check the registers of a completed scan against the budget's windows
  task automatic check_scan(input string where, input logic [31:0] expected_good, input logic [31:0] expected_bad);
    int first, length, runs;
    longest_run(good_map, first, length, runs);
    check(aligned === 1'b1, "aligns", $sformatf("%s: not aligned, scans %0d, map %08h", where, scans, good_map));
    check(runs == 1, "one run", $sformatf("%s: map %08h has %0d runs", where, good_map, runs));
    check(run_length == length, "RX_ALIGN fields", $sformatf("%s: run length %0d, map %08h", where, run_length,
                                                             good_map));
    check(setting == first + (length - 1) / 2, "lower middle",
          $sformatf("%s: setting %0d for map %08h", where, setting, good_map));
    check((good_map & expected_good) == expected_good && (good_map & expected_bad) == 0, "map of the budget",
          $sformatf("%s: map %08h, budget good %08h bad %08h", where, good_map, expected_good, expected_bad));
    check(cross_cycle == (setting < 16) && tap == tap_of(setting), "tap of setting",
          $sformatf("%s: setting %0d with tap %0d and cross_cycle %0d", where, setting, tap, cross_cycle));
  endtask

  // Send frames once aligned and require each one bit for bit, with no IDDRX1F violation
  task automatic check_frames(input string where, input int count);
    int unsigned violations_before;
    int mismatches;
    wait_idle();
    sent_frames = {};
    received_frames = {};
    received_errors = {};
    violations_before = iddr_violations;
    for (int i = 0; i < count; i++) send(Good, (i % 4 == 3) ? 64 + $urandom_range(0, 1454) : 64 + i);

    // Spoil one expected byte on request, to see the comparison fail
    if ($test$plusargs("corrupt_expected")) sent_frames[0][20] ^= 8'h01;
    wait_idle();
    repeat (8) @(posedge rxc);
    mismatches = 0;
    for (int i = 0; i < count; i++)
      if (i >= received_frames.size() || !same(received_frames[i], sent_frames[i]) || received_errors[i])
        mismatches++;
    check(received_frames.size() == count && mismatches == 0, "bit for bit",
          $sformatf("%s: %0d frames received of %0d, %0d differ", where, received_frames.size(), count,
                    mismatches));
    check(iddr_violations == violations_before, "no violation",
          $sformatf("%s: %0d IDDRX1F violations while aligned", where, iddr_violations - violations_before));
  endtask

  // Power on with the PHY settings of one point
  task automatic power_on(input real insertion_ps, input real duty_cycle, input real lead_ps, input real skew_ps);
    por_rst = 1'b1;
    io_rst = 1'b1;
    wait_idle();
    insertion = insertion_ps;
    duty = duty_cycle;
    lead = lead_ps;
    skew = skew_ps;
    repeat (4) @(posedge rxc);
    check(!aligned && setting == 0 && run_length == 0 && scans == 0 && good_map == 0, "RX_ALIGN fields",
          $sformatf("power-on reset: aligned %0d setting %0d run %0d scans %0d map %08h", aligned, setting,
                    run_length, scans, good_map));
    @(negedge rxc);
    io_rst = 1'b0;
    por_rst = 1'b0;
    in_order = 1'b1;
    next_setting = 1;
  endtask

  // Expected map of the budget for the current PHY
  function automatic void budget_map(output logic [31:0] good, output logic [31:0] bad);
    real margin;
    good = '0;
    bad = '0;
    for (int k = 0; k < 32; k++) begin
      margin = window_margin(k, PadDelayDifference + insertion);
      good[k] = margin >= Guard;
      bad[k] = margin <= -Guard;
    end
  endfunction

  // Train at one point and check the scan and the frames
  task automatic point(input real insertion_ps, input real duty_cycle, input real lead_ps, input real skew_ps,
                       input int frames);
    logic [31:0] good, bad;
    int count;
    string where;
    power_on(insertion_ps, duty_cycle, lead_ps, skew_ps);
    budget_map(good, bad);
    where = $sformatf("grade %0d, I = %0.0f ps, duty %0.2f, lead %0.0f ps", grade, insertion_ps, duty_cycle,
                      lead_ps);
    train(TrainingFrames, count);
    check(aligned === 1'b1, "aligns", $sformatf("%s: not aligned after %0d frames", where, count));
    check(scans == 1, "RX_ALIGN fields", $sformatf("%s: %0d scans", where, scans));
    check(in_order && next_setting >= 32, "settings in order",
          $sformatf("%s: settings in order up to %0d, no other %0d", where, next_setting - 1, in_order));
    check_scan(where, good, bad);
    $display("rx_align: %s: aligned after %0d frames, map %08h (budget good %08h), setting %0d%s", where, count,
             good_map, good, setting, cross_cycle ? " cross-cycle" : " same-cycle");
    if (aligned) check_frames(where, frames);
  endtask

  // Send seven bad frames and one more, and check whether a scan starts
  task automatic bad_run(input kind_t last, input bit rescan, input logic [31:0] map_before);
    logic [15:0] scans_before;
    logic [4:0] setting_before;
    int count;
    string where;
    where = $sformatf("seven bad frames and one %s", last.name());
    wait_idle();
    scans_before = scans;
    setting_before = setting;
    repeat (7) send(BadFcs);
    send(last);
    wait_idle();
    repeat (16) @(posedge rxc);
    if (rescan) begin
      check(!aligned && scans == scans_before + 1, "eight bad frames rescan",
            $sformatf("%s: aligned %0d, scans %0d after %0d", where, aligned, scans, scans_before));
      check(good_map == map_before, "RX_ALIGN fields",
            $sformatf("%s: map %08h while the scan runs, last completed %08h", where, good_map, map_before));
      in_order = 1'b1;
      train(TrainingFrames, count);
      check(aligned && scans == scans_before + 1 && good_map == map_before && in_order, "eight bad frames rescan",
            $sformatf("%s: aligned %0d after %0d frames, scans %0d, map %08h", where, aligned, count, scans,
                      good_map));
    end else begin
      check(aligned && scans == scans_before && setting == setting_before, "seven bad frames keep",
            $sformatf("%s: aligned %0d, scans %0d after %0d, setting %0d", where, aligned, scans, scans_before,
                      setting));
    end
  endtask

  kind_t good_kinds [4] = '{Good, Minimum, ShortPreamble, Longest};
  kind_t bad_kinds [6] = '{BadFcs, ReceiveError, Short, NoPreamble, LongPreamble, BadDelimiter};

  // Scenarios at one point: the judge, resets, a split map and a scan without a good setting
  task automatic scenarios(input real insertion_ps);
    logic [31:0] good, bad, map;
    logic [31:0] corrupt;
    logic [15:0] scans_before;
    logic [4:0] setting_before;
    int count;
    int first, length, runs;
    point(insertion_ps, 0.45, 0.0, PhySkew + BoardAndClockSpread + ((grade == 8) ? 50.0 : 83.0), 8);
    map = good_map;

    // Seven bad frames of each kind, then a good one of each kind that is barely good
    foreach (good_kinds[i]) bad_run(good_kinds[i], 1'b0, map);
    check_frames("after seven bad frames", 4);

    // eth_rx reset in mid-frame while aligned
    wait_idle();
    scans_before = scans;
    setting_before = setting;
    send(Longest);
    repeat (300) @(posedge rxc);
    io_rst = 1'b1;
    repeat (3) @(posedge rxc);
    io_rst = 1'b0;
    wait_idle();
    check(aligned && scans == scans_before && setting == setting_before, "eth_rx reset keeps",
          $sformatf("eth_rx reset while aligned: aligned %0d, scans %0d, setting %0d", aligned, scans, setting));
    check_frames("after an eth_rx reset", 4);

    // Eight bad frames of each kind start a scan
    foreach (bad_kinds[i]) bad_run(bad_kinds[i], 1'b1, map);

    // eth_rx reset between frames in mid-scan
    repeat (7) send(BadFcs);
    send(BadFcs);
    wait_idle();
    repeat (16) @(posedge rxc);
    scans_before = scans;
    in_order = 1'b1;
    repeat (40) send(Good);
    wait (symbol_byte.size() < 10);
    wait_idle();
    io_rst = 1'b1;
    repeat (3) @(posedge rxc);
    io_rst = 1'b0;
    check(!aligned && scans == scans_before, "eth_rx reset keeps",
          $sformatf("eth_rx reset in a scan at setting %0d: aligned %0d, scans %0d after %0d", setting, aligned,
                    scans, scans_before));
    train(TrainingFrames, count);
    check(aligned && scans == scans_before && good_map == map && in_order, "eth_rx reset keeps",
          $sformatf("scan after an eth_rx reset: aligned %0d, scans %0d after %0d, map %08h", aligned, scans,
                    scans_before, good_map));

    // Spoil the frames at two settings of the run so that it splits into runs of equal length
    longest_run(map, first, length, runs);
    if (length >= 5) begin
      corrupt = '0;
      corrupt[first + 2] = 1'b1;
      if (length >= 5) corrupt[first + 5 < 32 ? first + 5 : 31] = 1'b1;
      repeat (8) send(BadFcs);
      wait_idle();
      repeat (16) @(posedge rxc);
      count = 0;
      while (!aligned && count < 200) begin
        wait (symbol_byte.size() == 0);
        send(corrupt[setting] ? BadFcs : Good);
        count++;
      end
      wait_idle();
      repeat (200) @(posedge rxc);
      longest_run(map & ~corrupt, first, length, runs);
      check(aligned && good_map == (map & ~corrupt), "lower middle",
            $sformatf("split run: map %08h, expected %08h", good_map, map & ~corrupt));
      check(setting == first + (length - 1) / 2, "lower middle",
            $sformatf("split run %08h: setting %0d, expected %0d", good_map, setting, first + (length - 1) / 2));
      $display("rx_align: split run %08h gives setting %0d", good_map, setting);
    end

    // A scan without a good setting is followed by another
    repeat (8) send(BadFcs);
    wait_idle();
    repeat (16) @(posedge rxc);
    scans_before = scans;
    aligned_rose = 1'b0;
    count = 0;
    while (scans == scans_before && count < 200) begin
      wait (symbol_byte.size() < 100);
      send(BadFcs);
      count++;
    end
    wait_idle();
    check(!aligned && !aligned_rose && scans == scans_before + 1 && good_map == 0 && run_length == 0,
          "no good setting rescans",
          $sformatf("after a scan of %0d bad frames: aligned %0d (risen %0d), scans %0d after %0d, map %08h, run %0d",
                    count, aligned, aligned_rose, scans, scans_before, good_map, run_length));
    train(TrainingFrames, count);
    check(aligned && good_map == map, "no good setting rescans",
          $sformatf("after a scan without a good setting: aligned %0d after %0d frames, map %08h", aligned, count,
                    good_map));
    check_frames("after a scan without a good setting", 4);
  endtask

  initial begin
    real insertions [$];
    real spread;
    if (!$value$plusargs("speed_grade=%d", grade)) grade = 7;
    spread = BoardAndClockSpread + ((grade == 8) ? 50.0 : 83.0);
    $display("rx_align: grade %0d, PHY skew %0.0f ps and spread %0.0f ps", grade, PhySkew, spread);

    // Run one point on request
    if ($value$plusargs("insertion_ps=%f", insertion)) begin
      real duty_cycle;
      if (!$value$plusargs("duty=%f", duty_cycle)) duty_cycle = 0.45;
      point(insertion, duty_cycle, 0.0, PhySkew + spread, 12);
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    // Sweep I across and beyond the assumed range, alternating the duty cycle
    for (int i = 0; i <= 16; i++)
      point(250.0 * i, (i % 2) ? 0.55 : 0.45, 0.0, PhySkew + spread, 12);

    // PHY with its delay on
    point(500.0, 0.5, 2000.0, 800.0 + spread, 8);
    point(1500.0, 0.5, 2000.0, 800.0 + spread, 8);

    if (!$test$plusargs("sweep_only")) scenarios(1550.0);

    $display("rx_align: %0d frames sent, %0d tap checks, %0d IDDRX1F violations in all", frame_number, tap_checks,
             iddr_violations);
    foreach (failures[name]) $display("rx_align: check '%s' failed %0d times", name, failures[name]);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(50.0e9);
    $display("  FAIL time limit: 50 ms reached");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
