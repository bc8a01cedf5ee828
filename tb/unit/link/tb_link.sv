// Link receiver chain testbench

`timescale 1ps / 1ps

module tb_link;

  import ivus_pkg::*;
  import link_pkg::*;

  `include "pim_lane.svh"

  localparam longint UI         = 2500;
  localparam longint FRAME_TIME = 128 * UI;
  localparam longint START      = 100_000;
  localparam int     JITTER     = 150;

  // Clocks and resets
  logic proc_clk = 1'b0, ctrl_clk = 1'b0;
  logic link_pin = 1'b0;
  logic [7:0] data_pin = '0;
  logic por_rst = 1'b0, ctrl_rst = 1'b0, proc_rst = 1'b0, link_arst = 1'b0;

  always #4999 proc_clk = !proc_clk;
  always #10000 ctrl_clk = !ctrl_clk;

  logic eclk, link_clk, link_rst;

  ECLKSYNCB u_eclk (.ECLKI(link_pin), .STOP(1'b0), .ECLKO(eclk));
  CLKDIVF u_div (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(link_clk));
  reset_sync u_link_reset (.clk(link_clk), .arst(link_arst), .rst(link_rst));

  // Lane inputs, q[3] earliest
  logic [7:0][3:0] lane_bits;
  logic [7:0]      delay_loadn, delay_move, delay_direction, delayed;

  for (genvar k = 0; k < 8; k++) begin : g_pins
    logic unused_flag;

    DELAYF u_delay (.A(data_pin[k]), .LOADN(delay_loadn[k]), .MOVE(delay_move[k]),
                    .DIRECTION(delay_direction[k]), .Z(delayed[k]), .CFLAG(unused_flag));
    IDDRX2F u_iddr (.D(delayed[k]), .SCLK(link_clk), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0),
                    .Q0(lane_bits[k][3]), .Q1(lane_bits[k][2]), .Q2(lane_bits[k][1]),
                    .Q3(lane_bits[k][0]));
  end

  // Design under test
  logic             link_alive;
  lane_request_t    lane_request;
  lane_response_t   lane_response;
  window_request_t  window_request;
  window_response_t window_response;

  link_rx u_link (
    .link_clk, .link_rst, .lane_bits, .delay_loadn, .delay_move, .delay_direction, .link_alive,
    .ctrl_clk, .ctrl_rst, .lane_request, .lane_response,
    .proc_clk, .proc_rst, .window_request, .window_response
  );

  logic        train_write = 1'b0, status_request = 1'b0;
  logic [7:0]  train_lanes = '0;
  logic [2:0]  status_lane = '0;
  logic        status_done, status_error;
  logic [31:0] status_word;
  logic [7:0]  lane_locked, lane_training;

  lane_ctrl u_lane_ctrl (
    .clk(ctrl_clk), .rst(ctrl_rst), .por_rst, .train_write, .train_lanes, .status_request,
    .status_lane, .status_done, .status_error, .status_word, .lane_locked, .lane_training,
    .lane_request, .lane_response
  );

  `include "rec_match_dut.svh"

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

  // Watch every lock edge: once a lane is trained it must lock only at its stored tap
  int stray_locks = 0;

  for (genvar k = 0; k < 8; k++) begin : g_watch
    logic locked_last = 1'b0;

    always @(posedge u_link.link_clk) begin
      if (u_link.locked[k] && !locked_last && u_lane_ctrl.trained[k] && !u_link.g_lane[k].u_train.training &&
          u_link.g_lane[k].u_train.tap != u_lane_ctrl.stored_tap[k]) begin
        stray_locks++;
        $display("  lane %0d locked at tap %0d, stored tap %0d", k, u_link.g_lane[k].u_train.tap,
                 u_lane_ctrl.stored_tap[k]);
      end
      locked_last <= u_link.locked[k];
    end
  end

  // PIM model: window schedule by frame slot
  bit          clock_on = 1'b1, data_on = 1'b1;
  longint      skew [8] = '{0, 200, 400, 650, 900, 1100, 1300, 1500};
  int          slot_window [longint];
  int          window_count = 0;
  int          window_line [int], window_band [int], window_bad_lane [int];
  bit [3:0]    window_start_header [int];
  longint      window_start [int];

  function automatic bit [13:0] sample_value(int window, int index);
    return 14'((window * 40503 + index * 2654435 + (index >> 3) * 977) >> 3);
  endfunction

  function automatic bit [119:0] group_payload(int window, int group, int lane);
    bit [119:0] plain;
    for (int p = 0; p < 4; p++) begin
      int first;
      first = 64 * group + 8 * lane + 2 * p;
      plain[119-30*p -: 30] = pim_packet(group == 0 && lane == 0 && p == 0, 1'(window_band[window]),
                                         sample_value(window, first), sample_value(window, first + 1));
    end
    return plain;
  endfunction

  for (genvar k = 0; k < 8; k++) begin : g_serialiser
    initial begin
      pim_lane scrambler = new();
      for (longint slot = 0; ; slot++) begin
        bit [127:0] bits;
        bit [3:0]   header;
        bit [119:0] plain;
        header = 4'b0110;
        plain  = '0;
        if (slot_window.exists(slot)) begin
          int window, group;
          window = slot_window[slot];
          group  = int'(slot - window_start[window]);
          header = 4'b0101;
          plain  = group_payload(window, group, k);
          if (window_bad_lane[window] == k && group >= 11 && group < 16) header = 4'b0000;
          if (k == 0 && group == 0) header = window_start_header[window];
        end
        bits = scrambler.frame(header, plain, 4'd0);
        for (int n = 127; n >= 0; n--) begin
          longint target;
          target = START + (slot * 128 + longint'(127 - n)) * UI + skew[k] +
                   longint'($urandom_range(2 * JITTER)) - JITTER;
          if (target > $time) #(target - $time);
          data_pin[k] = data_on ? bits[n] : 1'b0;
        end
      end
    end
  end

  // Forwarded clock, edges in the middle of each bit
  initial
    for (longint edge_index = 0; ; edge_index++) begin
      longint target;
      target = START + edge_index * UI + UI / 2;
      if (target > $time) #(target - $time);
      if (clock_on || link_pin) link_pin = !link_pin;
    end

  // Push one firing record, driven and sampled at falling edges to stay clear of the rising
  // edge at which the FIFO takes it
  longint record_taken_at;

  task automatic push_record(int line, bit band);
    bit ready_now;
    @(negedge ctrl_clk);
    record_data  = '{line: 9'(line), rev: 16'd1, band: band, code: 3'(line % 8), code_bank: 1'b0,
                     weight_bank: 1'b0, fire_time: ctrl_time, tag: 16'd0};
    record_valid = 1'b1;
    do begin
      ready_now = record_ready;
      @(negedge ctrl_clk);
    end while (!ready_now);
    record_valid    = 1'b0;
    record_taken_at = $time - 10_000;
  endtask

  // Put a window on the link from the given frame slot
  int expect_window [int];

  task automatic schedule(int line, bit band, longint slot, int bad_lane = -1,
                          bit [3:0] start_header = 4'b0101);
    int window;
    window = window_count++;
    window_line[window]         = line;
    window_band[window]         = band;
    window_bad_lane[window]     = bad_lane;
    window_start_header[window] = start_header;
    window_start[window]        = slot;
    for (int g = 0; g < 32; g++) slot_window[slot + g] = window;
    expect_window[{band, 9'(line)}] = window;
  endtask

  // Fire one band of a line: push the record and schedule the window 2 us later
  longint last_slot;

  task automatic fire(int line, bit band, bit send = 1'b1, int bad_lane = -1,
                      bit [3:0] start_header = 4'b0101);
    push_record(line, band);
    if (!send) return;
    last_slot = ($time + 2_000_000 - START + FRAME_TIME - 1) / FRAME_TIME;
    schedule(line, band, last_slot, bad_lane, start_header);
  endtask

  // Check every delivered window beat by beat under random backpressure
  typedef struct {
    bit exact;
    bit aborted;
    bit parity;
    bit record_ok;
    int real_beats;
  } outcome_t;

  outcome_t delivered [int];
  int       delivered_count = 0;

  bit [1:0] ready_hold = '0;

  always @(posedge proc_clk) window_ready <= (2'($urandom) | 2'($urandom)) & ~ready_hold;

  for (genvar b = 0; b < 2; b++) begin : g_checker
    int  beat, window, key, first_wrong;
    bit  zeros_after;
    always @(posedge proc_clk)
      if (window_valid[b] && window_ready[b]) begin
        bit [13:0] expect_a, expect_b;
        if (window_first[b]) begin
          beat        = 0;
          key         = {b[0], window_record[b].line};
          window      = expect_window.exists(key) ? expect_window[key] : -1;
          first_wrong = -1;
          zeros_after = 1'b1;
        end
        expect_a = window < 0 ? 14'd0 : sample_value(window, 2 * beat);
        expect_b = window < 0 ? 14'd0 : sample_value(window, 2 * beat + 1);
        if (first_wrong < 0 && (window_samples[b][0] != expect_a || window_samples[b][1] != expect_b))
          first_wrong = beat;
        if (first_wrong >= 0 && window_samples[b] != '0) zeros_after = 1'b0;
        if (window_last[b]) begin
          outcome_t result;
          result.exact      = first_wrong < 0 && beat == 1023 && window >= 0;
          result.aborted    = window_flags[b].aborted;
          result.parity     = window_flags[b].parity_error;
          result.record_ok  = window_record[b].band == b[0] && window_record[b].code == 3'(window_record[b].line % 8);
          result.real_beats = (first_wrong >= 0 && zeros_after) ? first_wrong : (first_wrong < 0 ? 1024 : -1);
          delivered[key]    = result;
          delivered_count++;
          $display("  window band %0d line %0d: %s%s real beats %0d", b, window_record[b].line,
                   result.exact ? "exact" : "not exact", result.aborted ? ", aborted," : "", result.real_beats);
        end
        beat++;
      end
  end

  // Read one lane's status word through the snapshot
  task automatic snapshot(input int lane, output bit error, output logic [31:0] word, output int cycles);
    @(posedge ctrl_clk);
    status_lane    <= 3'(lane);
    status_request <= 1'b1;
    @(posedge ctrl_clk);
    status_request <= 1'b0;
    cycles = 1;
    while (!status_done) begin
      @(posedge ctrl_clk);
      cycles++;
    end
    error = status_error;
    word  = status_word;
  endtask

  // Watch training and lock
  bit     training_seen = 1'b0;
  longint all_locked_at = 0;
  always @(posedge ctrl_clk) if (lane_training != 0) training_seen <= 1'b1;
  always @(posedge ctrl_clk) if (lane_locked == 8'hFF && all_locked_at == 0) all_locked_at = $time;

  // Watch the lane lock against training in both domains, and the start-up sweep
  int     link_locked_training = 0, ctrl_locked_training = 0, sweep_all_locked = 0;
  logic   all_locked_last = 1'b0;
  longint lock_lost_at [8], lock_loss_delay_max = 0;

  // The lane lock falls one cycle after training rises, so count only later cycles
  logic [7:0] training_last = '0;

  always @(posedge link_clk) begin
    if ((u_link.lane_locked & u_link.training & training_last) != 0) link_locked_training++;
    training_last <= u_link.training;
  end

  always @(posedge ctrl_clk) begin
    if ((lane_locked & lane_training) != 0) ctrl_locked_training++;
    if (&lane_locked && !all_locked_last && u_lane_ctrl.trained != 8'hFF) sweep_all_locked++;
    all_locked_last <= &lane_locked;
  end

  // Time each loss of a lock that ctrl_clk shows, from the receiver's own flag, and
  // count locks that ctrl_clk shows for less than 1 us
  int short_locks = 0;

  for (genvar k = 0; k < 8; k++) begin : g_loss
    logic   raw_last = 1'b0, ctrl_last = 1'b0;
    longint locked_from = 0;

    initial lock_lost_at[k] = -1;

    always @(posedge link_clk) begin
      if (raw_last && !u_link.locked[k] && lane_locked[k] && lock_lost_at[k] < 0) lock_lost_at[k] = $time;
      raw_last <= u_link.locked[k];
    end

    always @(posedge ctrl_clk) begin
      if (!ctrl_last && lane_locked[k]) locked_from = $time;
      if (ctrl_last && !lane_locked[k]) begin
        if (lock_lost_at[k] >= 0 && $time - lock_lost_at[k] > lock_loss_delay_max)
          lock_loss_delay_max = $time - lock_lost_at[k];
        lock_lost_at[k] = -1;
        if ($time - locked_from < 1_000_000) begin
          short_locks++;
          $display("  lane %0d read locked for %0d ns only", k, ($time - locked_from) / 1000);
        end
      end
      ctrl_last <= lane_locked[k];
    end
  end

  // Watch the ports while proc is in reset, and the window starts after each reset
  bit     valid_in_reset = 1'b0, ready_in_reset = 1'b0;
  longint link_reset_end = -1, proc_reset_end = -1, proc_start_at = -1;
  int     complete_groups = 0, link_start_group = -1;

  always @(posedge proc_clk) if (proc_rst && window_valid != 0) valid_in_reset <= 1'b1;
  always @(posedge ctrl_clk) if (proc_rst && record_ready) ready_in_reset <= 1'b1;

  always @(posedge link_clk)
    if (!link_rst) begin
      if (link_reset_end >= 0 && u_link.u_window.start_window && link_start_group < 0)
        link_start_group = complete_groups;
      if (link_reset_end >= 0 && u_link.u_window.take_complete) complete_groups++;
      if (proc_reset_end >= 0 && u_link.u_window.start_window && proc_start_at < 0)
        proc_start_at = $time;
    end

  // Watch the descriptor register in front of the crossing: an entry that the crossing
  // refuses must still be there at the next edge
  bit          descriptor_held = 1'b0;
  logic [13:0] descriptor_kept;
  int          descriptors_lost = 0, descriptor_waits = 0;

  always @(posedge link_clk)
    if (u_link.u_window.link_hold) begin
      descriptor_held = 1'b0;
    end else begin
      if (descriptor_held && !(u_link.u_window.descriptor_late_valid &&
                               u_link.u_window.descriptor_late == descriptor_kept)) begin
        descriptors_lost++;
        $display("  descriptor %04h lost at the crossing at %0d ns", descriptor_kept, $time / 1000);
      end
      descriptor_held = u_link.u_window.descriptor_late_valid && !u_link.u_window.descriptor_ready;
      if (descriptor_held) descriptor_waits++;
      descriptor_kept = u_link.u_window.descriptor_late;
    end

  // Reset the link alone for 320 ns and return the frame slot after relock
  task automatic link_reset(output longint slot);
    link_arst = 1'b1;
    #320_000;
    link_arst = 1'b0;
    wait (u_link.locked == 8'hFF);
    slot = ($time - START) / FRAME_TIME;
  endtask

  task automatic line_pair(int line, longint period, bit send_low = 1'b1, int bad_lane = -1,
                           bit [3:0] low_start_header = 4'b0101);
    longint tick;
    tick = $time;
    fire(line, 1'b0, send_low, bad_lane, low_start_header);
    #(19_540_000 - ($time - tick));
    fire(line, 1'b1);
    #(period - ($time - tick));
  endtask

  function automatic bit exact(bit band, int line);
    int key;
    key = {band, 9'(line)};
    return delivered.exists(key) && delivered[key].exact && !delivered[key].aborted &&
           !delivered[key].parity && delivered[key].record_ok;
  endfunction

  initial begin
    bit          error;
    logic [31:0] word;
    int          cycles, stale_before, no_record_before;
    bit          margins_ok;
    longint      stop_time, return_time, relock_slot;
    int          aborted_before, beats_at_reset, busy_before;
    bit          arrived_at_reset, aborted_at_reset, full_seen;
    int          training_snapshots, status_both;
    longint      train_start, train_end, relock_time;

    $display("link: training, windows, abort, stale record and outage tests");

    // Raise the resets after time 0, so that every asynchronous reset sees its edge
    #1;
    por_rst   = 1'b1;
    ctrl_rst  = 1'b1;
    proc_rst  = 1'b1;
    link_arst = 1'b1;
    #199_999;
    por_rst  = 1'b0;
    ctrl_rst = 1'b0;
    proc_rst = 1'b0;
    link_arst = 1'b0;

    // Train every lane at start-up, reading each lane's status every 2 us
    training_snapshots = 0;
    status_both = 0;
    for (int poll = 0; u_lane_ctrl.trained != 8'hFF; poll++) begin
      snapshot(poll % 8, error, word, cycles);
      if (!error && word[9]) training_snapshots++;
      if (!error && word[9] && word[8]) status_both++;
      #2_000_000;
    end
    check(training_snapshots > 100 && status_both == 0,
          $sformatf("lane status shows no lane locked while it trains (%0d of %0d in training did)",
                    status_both, training_snapshots));
    check(sweep_all_locked == 0,
          $sformatf("lanes never read all locked during the start-up sweep (%0d times)", sweep_all_locked));
    #20_000_000;
    check(lane_locked == 8'hFF, "all lanes trained and locked");
    margins_ok = 1'b1;
    for (int k = 0; k < 8; k++) begin
      longint sample_point, distance;
      sample_point = (UI / 2 - skew[k] - 25 * longint'(u_lane_ctrl.stored_tap[k]) + 4 * UI) % UI;
      distance = sample_point < UI - sample_point ? sample_point : UI - sample_point;
      $display("  lane %0d skew %0d ps tap %0d margin %0d ps", k, skew[k], u_lane_ctrl.stored_tap[k], distance);
      if (distance < JITTER + 400) margins_ok = 1'b0;
    end
    check(margins_ok, "every trained tap samples at least 400 ps inside the jitter");

    // Full windows, matched bit for bit
    for (int line = 1; line <= 4; line++) line_pair(line, 39_060_000);
    #15_000_000;
    check(exact(0, 1) && exact(1, 1) && exact(0, 4) && exact(1, 4) && delivered_count == 8,
          "full windows of 2,048 samples delivered bit for bit");

    // Lane 3 loses lock after group 10 of the low window of line 5
    line_pair(5, 39_060_000, 1'b1, 3);
    line_pair(6, 39_060_000);
    #15_000_000;
    check(delivered.exists({1'b0, 9'd5}) && delivered[{1'b0, 9'd5}].aborted &&
          delivered[{1'b0, 9'd5}].real_beats >= 11 * 32 && delivered[{1'b0, 9'd5}].real_beats < 1024,
          "aborted window ends in zeros with the abort flag");
    check(exact(1, 5) && exact(0, 6) && exact(1, 6), "windows after the aborted one are accepted");

    // Motor 5% fast, low window of line 8 lost: only that line is missing
    stale_before     = count_stale;
    no_record_before = count_no_record;
    line_pair(7, 37_100_000);
    line_pair(8, 37_100_000, 1'b0);
    line_pair(9, 37_100_000);
    line_pair(10, 37_100_000);
    #15_000_000;
    check(exact(0, 7) && !delivered.exists({1'b0, 9'd8}) && exact(0, 9) && exact(0, 10) &&
          exact(1, 8) && exact(1, 9), "stale record discarded, only the lost window is missing");
    check(count_stale - stale_before == 1 && count_no_record == no_record_before,
          "one stale record counted, no window without a record");

    // A line start in a lane 0 frame with a bad header starts no window
    stale_before     = count_stale;
    no_record_before = count_no_record;
    line_pair(11, 39_060_000, 1'b1, -1, 4'b0100);
    line_pair(12, 39_060_000);
    #15_000_000;
    check(!delivered.exists({1'b0, 9'd11}) && exact(1, 11) && exact(0, 12) && exact(1, 12) &&
          count_stale - stale_before == 1 && count_no_record == no_record_before,
          "no window starts on a frame whose header is not 0101");

    // Status snapshot with the clock running and stopped
    snapshot(2, error, word, cycles);
    check(!error && word[8] && word[6:0] == u_lane_ctrl.stored_tap[2], "lane status snapshot");

    // Stop the PIM clock and data for 5 ms, reset the link on return
    training_seen = 1'b0;
    stop_time = $time;
    clock_on = 1'b0;
    data_on  = 1'b0;
    #1_000_000;
    link_arst = 1'b1;
    snapshot(4, error, word, cycles);
    check(error && cycles <= 100, $sformatf("snapshot with the clock stopped ends in error after %0d cycles", cycles));
    #(5_000_000_000 - ($time - stop_time));
    clock_on = 1'b1;
    data_on  = 1'b1;
    return_time = $time;
    #100_000;
    link_arst = 1'b0;
    all_locked_at = 0;
    #1_500_000_000;
    check(all_locked_at != 0 && all_locked_at - return_time < 50_000_000,
          $sformatf("relock %0d ns after a 5 ms clock outage", (all_locked_at - return_time) / 1000));
    check(!training_seen, "no training sweep after the clock outage");

    // Stop only the data for 5 ms
    training_seen = 1'b0;
    data_on = 1'b0;
    #5_000_000_000;
    data_on = 1'b1;
    return_time = $time;
    all_locked_at = 0;
    #1_500_000_000;
    check(all_locked_at != 0 && all_locked_at - return_time < 50_000_000,
          $sformatf("relock %0d ns after a 5 ms data outage", (all_locked_at - return_time) / 1000));
    check(!training_seen, "no training sweep after the data outage");
    line_pair(20, 39_060_000);
    #15_000_000;
    check(exact(0, 20) && exact(1, 20), "windows after the outages are exact");

    // Reset the link alone in the middle of a window, then start one on the first group after relock
    aborted_before = count_aborted;
    fire(30, 1'b0);
    #(START + (last_slot + 12) * FRAME_TIME - $time);
    link_arst = 1'b1;
    #320_000;
    link_arst = 1'b0;
    link_reset_end = $time;
    wait (u_link.locked == 8'hFF);
    relock_slot = ($time - START) / FRAME_TIME;
    schedule(31, 1'b0, relock_slot + 1);
    push_record(31, 1'b0);
    #15_000_000;
    check(delivered.exists({1'b0, 9'd30}) && delivered[{1'b0, 9'd30}].aborted &&
          delivered[{1'b0, 9'd30}].real_beats > 0 && delivered[{1'b0, 9'd30}].real_beats < 1024 &&
          count_aborted - aborted_before == 1,
          "link reset in mid-window aborts the window and counts it once");
    check(exact(0, 31) && link_start_group == 0,
          $sformatf("window on the first group after the link reset and relock is exact (group %0d, slot %0d)",
                    link_start_group, relock_slot + 1));

    // Reset proc alone before the last group of a window, and start the next window as it ends
    fire(32, 1'b0);
    schedule(33, 1'b0, last_slot + 32);
    #(START + (last_slot + 32) * FRAME_TIME - $time);
    beats_at_reset = g_checker[0].beat;

    // Request the reset a ctrl_clk cycle ahead, as the ctrl unit does
    proc_request = 1'b1;
    @(posedge ctrl_clk);
    #1 proc_rst = 1'b1;
    fork
      push_record(33, 1'b0);
    join_none
    #(START + (last_slot + 33) * FRAME_TIME - $time);
    @(posedge proc_clk);
    proc_rst     <= 1'b0;
    proc_request <= 1'b0;
    proc_reset_end = $time;
    #15_000_000;
    check(beats_at_reset > 0 && beats_at_reset < 1024 && !delivered.exists({1'b0, 9'd32}) &&
          !valid_in_reset && !ready_in_reset,
          $sformatf("proc reset after %0d beats drops the window, and no port takes a transfer in reset",
                    beats_at_reset));
    check(exact(0, 33) && proc_start_at > proc_reset_end && proc_start_at - proc_reset_end < 320_000 &&
          record_taken_at - proc_reset_end <= 120_000,
          $sformatf("window starting %0d ns after the proc reset is exact, its record taken after %0d ns",
                    (proc_start_at - proc_reset_end) / 1000, (record_taken_at - proc_reset_end) / 1000));

    // Reset the link while a window that has fully arrived is still being read
    aborted_before = count_aborted;
    ready_hold[1]  = 1'b1;
    fire(40, 1'b1);
    #(START + (last_slot + 34) * FRAME_TIME - $time);
    arrived_at_reset = u_match.reader_busy[1] && u_match.reader_ended[1];
    beats_at_reset   = int'(u_match.reader_issued[1]);
    link_reset(relock_slot);

    // Pile descriptors up behind the start that waits for that reader: the start of line
    // 41 waits in the matcher's descriptor register, its end, the drops of lines 42 and 45
    // and the start of line 43 fill the crossing, and the end of line 43 must wait for
    // room. Leave two idle groups between the windows, because a window that follows the
    // last group of another at once is not started.
    busy_before = count_busy;
    schedule(41, 1'b1, relock_slot + 2);
    schedule(42, 1'b1, relock_slot + 36);
    schedule(45, 1'b1, relock_slot + 70);
    schedule(43, 1'b0, relock_slot + 104);
    #(START + (relock_slot + 138) * FRAME_TIME - $time);
    full_seen     = descriptor_waits > 0;
    ready_hold[1] = 1'b0;
    #30_000_000;
    check(arrived_at_reset && delivered.exists({1'b1, 9'd40}) && delivered[{1'b1, 9'd40}].aborted &&
          delivered[{1'b1, 9'd40}].real_beats == beats_at_reset && count_aborted - aborted_before == 1,
          $sformatf("link reset while a fully arrived window is read aborts it after %0d real beats and counts it once",
                    beats_at_reset));
    fire(44, 1'b0);
    #25_000_000;
    check(full_seen && exact(0, 44) && count_busy - busy_before == 2 && descriptors_lost == 0,
          "descriptors piled up behind a waiting start after a link reset are all delivered");

    // Abort a window, reset the link while its reader still holds valid beats, then write
    // the next window of the band into the same words
    ready_hold[0] = 1'b1;
    fire(50, 1'b0, 1'b1, 3);
    #(START + (last_slot + 34) * FRAME_TIME - $time);
    aborted_at_reset = u_match.reader_busy[0] && u_match.reader_aborted[0] &&
                       u_match.reader_real[0] > u_match.reader_issued[0];
    beats_at_reset   = int'(u_match.reader_issued[0]);
    link_reset(relock_slot);
    schedule(51, 1'b0, relock_slot + 2);
    #(START + (relock_slot + 36) * FRAME_TIME - $time);
    ready_hold[0] = 1'b0;
    push_record(51, 1'b0);
    #30_000_000;
    check(aborted_at_reset && delivered.exists({1'b0, 9'd50}) && delivered[{1'b0, 9'd50}].aborted &&
          delivered[{1'b0, 9'd50}].real_beats == beats_at_reset && exact(0, 51),
          $sformatf("link reset after an abort cuts the reader at %0d beats, and the next window is exact",
                    beats_at_reset));

    // A link reset while ctrl is held in reset: no lane may lock before its tap is reloaded
    ctrl_rst = 1'b1;
    link_arst = 1'b1;
    #320_000;
    link_arst = 1'b0;
    #20_000_000;
    check(u_link.locked == 8'h00, $sformatf("no lane locks before ctrl reloads its tap (locked %02h)", u_link.locked));
    ctrl_rst = 1'b0;
    wait (u_link.locked == 8'hFF);
    #1_000_000;

    // A lane whose bit edge moves onto its sampling point retrains after 1 ms
    skew[5] = skew[5] + (UI / 2 - skew[5] - 25 * longint'(u_lane_ctrl.stored_tap[5]) + 4 * UI) % UI;
    training_seen = 1'b0;
    stop_time = $time;
    wait (u_link.g_lane[5].u_train.training);
    check($time - stop_time > 1_000_000_000 && $time - stop_time < 1_100_000_000,
          $sformatf("retraining starts %0d us after the eye moved", ($time - stop_time) / 1_000_000));
    wait (!u_link.g_lane[5].u_train.training);
    #20_000_000;
    check(lane_locked == 8'hFF, "lane relocks after retraining");

    // A training write on a locked lane takes the lane out of lock for the whole sweep
    @(posedge ctrl_clk);
    train_lanes <= 8'h02;
    train_write <= 1'b1;
    @(posedge ctrl_clk);
    train_write <= 1'b0;
    train_start = $time;
    wait (lane_training[1]);
    check(!lane_locked[1] && $time - train_start < 1_000_000,
          $sformatf("a training write clears the lock %0d ns after the write", ($time - train_start) / 1000));
    all_locked_at = 0;
    wait (!lane_training[1]);
    train_end = $time;
    check(all_locked_at == 0, "the lanes never read all locked while lane 1 trains");
    wait (lane_locked[1]);
    relock_time = $time - train_end;
    check(relock_time > 0 && relock_time < 50_000_000,
          $sformatf("lane 1 reads locked %0d ns after its sweep", relock_time / 1000));
    check(short_locks == 0, $sformatf("no lane reads locked for less than 1 us (%0d did)", short_locks));
    check(link_locked_training == 0 && ctrl_locked_training == 0,
          $sformatf("no lane reads locked while it trains (%0d link, %0d ctrl cycles did)",
                    link_locked_training, ctrl_locked_training));
    check(lock_loss_delay_max > 0 && lock_loss_delay_max < 200_000,
          $sformatf("a lost lock reaches ctrl_clk within %0d ns", lock_loss_delay_max / 1000));
    check(stray_locks == 0, $sformatf("no trained lane locks away from its stored tap (%0d did)", stray_locks));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Report progress every 100 us
  initial
    forever begin
      #100_000_000;
      $display("  at %0d us: locked %02h, training %02h, %0d windows", $time / 1_000_000, lane_locked,
               lane_training, delivered_count);
      $fflush();
    end

  // Give up if the run hangs
  initial begin
    #40_000_000_000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
