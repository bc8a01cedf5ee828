// Receive image top-level testbench
`timescale 1ps/1fs

module tb_top;
  import tb_pkg::*;
  import align_pkg::*;

  localparam real FiringPeriod = 19.53e6;
  localparam real CtrlCycle = 20000.0;
  localparam int HighFireCycles = 977;
  localparam int EncoderLimitCycles = 2147;
  localparam real RelockLimit = 50.0e6;
  localparam real ResumeAfterTick = 22.0e6;
  localparam real FrameTime = 320.0e3;
  localparam int LossFrames = 5;
  localparam int HeartbeatCycles = 5_000_000;

  // Register addresses
  localparam int RegId = 'h0000;
  localparam int RegVersion = 'h0001;
  localparam int RegStatus = 'h0002;
  localparam int RegReset = 'h0003;
  localparam int RegStopCause = 'h0010;
  localparam int RegStopNumber = 'h0011;
  localparam int RegResume = 'h0012;
  localparam int RegHostStop = 'h0013;
  localparam int RegHeartbeat = 'h0014;
  localparam int RegCauseActive = 'h0015;
  localparam int RegCounters = 'h00A0;
  localparam int RegRxAlign = 'h00D2;
  localparam int RegRxAlignMap = 'h00D3;
  localparam int RegHcodeCommit = 'h0080;
  localparam int RegBankStatus = 'h0083;
  localparam int RegHcode = 'h2000;
  localparam int TrainingFrames = 128;

  // Pins
  logic       CLK25;
  logic       RESET_N;
  logic       LINK_CLK;
  logic [7:0] LINK_D;
  logic       CMD;
  logic       ENC_LINE;
  logic       ENC_INDEX;
  logic       RGMII_TXC;
  logic       RGMII_TX_CTL;
  logic [3:0] RGMII_TXD;
  logic       RGMII_RXC;
  logic       RGMII_RX_CTL;
  logic [3:0] RGMII_RXD;
  logic       PHY_MDC;
  wire        PHY_MDIO;
  logic       PHY_RESET_N;
  logic [3:0] LED;

  ivus_top dut (
    .CLK25        (CLK25),
    .RESET_N      (RESET_N),
    .LINK_CLK     (LINK_CLK),
    .LINK_D       (LINK_D),
    .CMD          (CMD),
    .ENC_LINE     (ENC_LINE),
    .ENC_INDEX    (ENC_INDEX),
    .RGMII_TXC    (RGMII_TXC),
    .RGMII_TX_CTL (RGMII_TX_CTL),
    .RGMII_TXD    (RGMII_TXD),
    .RGMII_RXC    (RGMII_RXC),
    .RGMII_RX_CTL (RGMII_RX_CTL),
    .RGMII_RXD    (RGMII_RXD),
    .PHY_MDC      (PHY_MDC),
    .PHY_MDIO     (PHY_MDIO),
    .PHY_RESET_N  (PHY_RESET_N),
    .LED          (LED)
  );

  pim_model u_pim (.link_clk(LINK_CLK), .link_data(LINK_D), .command(CMD));
  encoder_model u_encoder (.line_tick(ENC_LINE), .index(ENC_INDEX));
  rgmii_host u_host (
    .tx_clock   (RGMII_TXC),
    .tx_control (RGMII_TX_CTL),
    .tx_data    (RGMII_TXD),
    .rx_clock   (RGMII_RXC),
    .rx_control (RGMII_RX_CTL),
    .rx_data    (RGMII_RXD)
  );

  real line_period;
  int first_tick;
  int final_tick;
  bit fired_tick [int];
  int run_start[$];
  int run_end[$];
  int stop_line[$];
  int stop_resume[$];
  int proc_reset_line[$];
  bit finished;
  bit loaded_ok;
  real first_resume;
  real last_resume;
  real stop_allowed_from[$];
  real stop_allowed_to[$];
  real no_fire_from = -1.0;

  // Firing times follow the oscillator, which drives ctrl_clk
  real ctrl_cycle = CtrlCycle;
  real high_fire_delay;
  real encoder_limit;
  real written_osc_ppm;

  // Lane hold results, kept until the resume that follows, and the times without FIRE
  real hold_stop_at;
  real hold_relocked_at;
  real hold_quiet_from[$];
  real hold_quiet_to[$];

  // Heartbeat writes stop before a missed heartbeat, whose limit ends at the mark
  bit heartbeat_paused;
  real heartbeat_mark = -1.0;

  // Lock of every lane together, seen on LED[1]
  real lock_fall_log[$];
  real lock_rise_log[$];

  always @(LED[1])
    if (LED[1] === 1'b0) lock_fall_log.push_back($realtime);
    else if (LED[1] === 1'b1) lock_rise_log.push_back($realtime);

  // Expected frames cut by eth_tx resets
  int eth_tx_resets;

`include "tb/tb_top_power.svh"

  task automatic wait_until(real when);
    real delay;
    delay = when - $realtime;
    if (delay > 0.0) #(delay);
  endtask

  // Wake on every encoder tick, because a wait on last_tick alone can miss its change
  task automatic wait_for_tick(int tick);
    while (last_tick < tick) @(u_encoder.tick_event);
  endtask

  // Run the 25 MHz oscillator
  initial begin
    real half_period;
    CLK25 = 0;
    #1;
    half_period = 20000.0 / (1.0 + cfg_real("osc_ppm", 0.0) * 1.0e-6);
    forever begin
      #(half_period);
      CLK25 = ~CLK25;
    end
  end

  // Load the configuration and the vectors
  function automatic bit load_case();
    string keys[$] = '{"lines", "first_line", "line_period_ns", "link_ppm", "link_ppm_ramp", "jitter_ps",
                       "skew_ps_0", "skew_ps_1", "skew_ps_2", "skew_ps_3", "skew_ps_4", "skew_ps_5",
                       "skew_ps_6", "skew_ps_7", "drop_window", "drop_window_tick", "flip_band", "osc_ppm", "eth_ppm",
                       "dropout_us", "dropout_offset_us", "late_factor", "pause_line", "pause_us",
                       "time_limit_us", "stall_us", "heartbeat_us", "lock_timeout_us", "parity_error", "progress_us", "extra_dropout_us", "arp_target_last", "proc_reset_offset_us",
                       "stop_limit_us", "relock_limit_us", "no_fire_extra_us", "lane_hold", "eth_tx_reset_bits",
                       "eth_rx_reset_bits", "heartbeat_late_write_us", "back_to_back", "counter_no_record",
                       "counter_stale", "counter_busy", "counter_aborted", "counter_parity", "counter_unpaired",
                       "rgmii_rx_lead_ps", "rgmii_rx_skew_ps", "rgmii_rx_insertion_ps", "rgmii_rx_spread_ps",
                       "rgmii_rx_duty", "speed_grade", "training_frames", "code_step_late_us", "sweep_check"};
    bit ok;
    if (!$value$plusargs("vectors=%s", vector_dir)) vector_dir = "vectors";
    verbose = $test$plusargs("verbose");
    ok = load_config({vector_dir, "/tb_config.txt"});
    if (!ok) fail({"missing vector file ", vector_dir, "/tb_config.txt"});
    written_osc_ppm = cfg_real("osc_ppm", 0.0);
    index_every = cfg_int("index_every", LinesPerRev);
    override_from_plusargs(keys);
    ok &= load_windows(vector_dir);
    ok &= load_expected(vector_dir);
    return ok;
  endfunction

  // Split the fired ticks into runs, a gap between runs is a stop and a resume
  function automatic void plan_runs();
    int previous;
    int values[$];
    int gap_line[$];
    int gap_resume[$];
    foreach (window_tick[i]) fired_tick[window_tick[i]] = 1;
    previous = -2;
    foreach (fired_tick[tick]) begin
      if (tick != previous + 1) begin
        if (run_start.size() > 0) run_end.push_back(previous);
        run_start.push_back(tick);
      end
      previous = tick;
    end
    if (run_start.size() > 0) run_end.push_back(previous);
    first_tick = run_start.size() > 0 ? run_start[0] : 0;
    final_tick = cfg.exists("lines") ? cfg_int("lines", 0) - 1 : previous;
    foreach (run_start[i])
      note($sformatf("firing run %0d: ticks %0d to %0d", i, run_start[i], run_end[i]));
    if (cfg.exists("windows") && cfg_int("windows", 0) != window_line.size())
      fail($sformatf("tb_config gives %0d windows, windows.txt holds %0d", cfg_int("windows", 0), window_line.size()));
    if (cfg.exists("datagrams") && cfg_int("datagrams", 0) != datagrams_expected)
      fail($sformatf("tb_config gives %0d datagrams, expected.txt holds %0d", cfg_int("datagrams", 0),
                     datagrams_expected));
    if (final_tick < previous)
      fail($sformatf("tb_config gives %0d ticks, the last window is of tick %0d", final_tick + 1, previous));
    if (cfg.exists("first_line") && cfg_int("first_line", 0) != first_tick % LinesPerRev)
      fail($sformatf("first_line %0d but the first window is of line %0d", cfg_int("first_line", 0), first_tick));

    // Read the stops, a resume line of 0 means that firing does not resume
    parse_list(cfg_string("stop", "none"), 2, values);
    for (int i = 0; i + 1 < values.size(); i += 2) begin
      stop_line.push_back(values[i]);
      stop_resume.push_back(values[i + 1]);
      if (values[i + 1] > 0)
        note($sformatf("stop after tick %0d by %s, resume before tick %0d", values[i], stop_scenario(values[i]),
                       values[i + 1]));
      else
        note($sformatf("stop after tick %0d by %s, no resume", values[i], stop_scenario(values[i])));
    end
    parse_list(cfg_string("proc_reset", "none"), 1, proc_reset_line);
    foreach (proc_reset_line[i]) note($sformatf("proc_clk reset after tick %0d", proc_reset_line[i]));
    parse_list(cfg_string("lost_line", "none"), 1, values);
    foreach (values[i]) note($sformatf("line %0d is fired but lost to a reset or dropout", values[i]));

    // Check that the stops account for every gap in the fired ticks
    for (int i = 0; i + 1 < run_start.size(); i++) begin
      if (ctrl_reset_gap(run_end[i], run_start[i + 1])) continue;
      gap_line.push_back(run_end[i]);
      gap_resume.push_back(run_start[i + 1]);
    end
    if (stop_resume.size() > 0 && stop_resume[stop_resume.size() - 1] == 0) begin
      gap_line.push_back(previous);
      gap_resume.push_back(0);
    end
    if (gap_line != stop_line || gap_resume != stop_resume)
      fail($sformatf("the stops in tb_config (%s) do not match the gaps in the fired ticks", cfg_string("stop", "none")));
  endfunction

  // Name the scenario of the stop after a tick
  function automatic string stop_scenario(int tick);
    return cfg_string($sformatf("scenario_%0d", tick), "host_stop");
  endfunction

  // Load the firing table entries of the case
  task automatic write_fire_table();
    int entries[$];
    int value;
    parse_list(cfg_string("fire_entry", "none"), 2, entries);
    for (int i = 0; i + 1 < entries.size(); i += 2) write_checked('h1000 + entries[i], entries[i + 1]);
    for (int i = 0; i + 1 < entries.size(); i += 2) begin
      read_checked('h1000 + entries[i], value);
      if (value != entries[i + 1])
        fail($sformatf("FIRE_TABLE[%0d] reads %08h after writing %08h", entries[i], value, entries[i + 1]));
    end
    if (entries.size() > 0) note($sformatf("firing table loaded, %0d entries", entries.size() / 2));
  endtask

  // Read a register and fail on a bad status
  task automatic read_checked(int address, output int value);
    int status;
    u_host.read_register(address, value, status);
    if (status != 0) fail($sformatf("read of register %04h gives status %0d", address, status));
  endtask

  task automatic write_checked(int address, int value);
    int status;
    u_host.write_register(address, value, status);
    if (status != 0) fail($sformatf("write of register %04h gives status %0d", address, status));
  endtask

  // Wait for the first register reply
  task automatic wait_for_image();
    int value;
    int status;
    for (int attempt = 0; attempt < 20; attempt++) begin
      u_host.read_register(RegId, value, status);
      if (status == 0) begin
        if (value != 32'h49565553) fail($sformatf("ID register reads %08h", value));
        note($sformatf("image answers, ID %08h", value));
        read_checked(RegVersion, value);
        note($sformatf("VERSION %08h", value));
        if (PHY_RESET_N !== 1'b1) fail("PHY_RESET_N holds the PHY in reset while the image answers");

        // Resolve the image's address
        u_host.send_arp_request();
        wait_until($realtime + 30.0e6);
        if (u_host.arp_replies != 1) fail($sformatf("%0d ARP replies to one request", u_host.arp_replies));
        return;
      end
      wait_until($realtime + 20.0e6);
    end
    fail("image never answered a register read");
    finish_run();
  endtask

  // Poll STATUS until every lane and the link clock are good and no lane trains
  task automatic wait_for_lock(real timeout, output real locked_at);
    int value;
    int lane_value;
    real deadline;
    bit training;
    deadline = $realtime + timeout;
    locked_at = -1.0;
    while ($realtime < deadline) begin
      read_checked(RegStatus, value);
      if (value[8:0] == 9'h1ff) begin
        if (locked_at < 0.0) locked_at = $realtime;
        training = 0;
        for (int lane = 0; lane < 8 && !training; lane++) begin
          read_checked('h40 + lane, lane_value);
          training = lane_value[9];
        end
        read_checked(RegStatus, value);
        if (!training && value[8:0] == 9'h1ff) return;
      end else begin
        locked_at = -1.0;
      end
      wait_until($realtime + 1.0e6);
    end
    locked_at = -1.0;
    read_checked(RegStatus, value);
    fail($sformatf("link not locked after %0.1f us, STATUS %08h", timeout / UsToPs, value));
  endtask

  // Print STATUS and every lane's status
  task automatic report_lanes();
    int value;
    read_checked(RegStatus, value);
    note($sformatf("STATUS %08h", value));
    for (int lane = 0; lane < 8; lane++) begin
      read_checked('h40 + lane, value);
      note($sformatf("LANE_STATUS %0d: tap %0d, locked %0d, training %0d, header errors %0d", lane, value[6:0],
                     value[8], value[9], value[31:16]));
    end
  endtask

  // Print STATUS whenever it changes
  task automatic monitor_status(real interval);
    int value;
    int previous;
    previous = -1;
    forever begin
      read_checked(RegStatus, value);
      if (value != previous) note($sformatf("STATUS changes to %08h", value));
      previous = value;
      wait_until($realtime + interval);
    end
  endtask

  // Resume firing before a tick, retrying while a cause is active
  task automatic resume_before(int tick);
    int number;
    int status;
    int causes;
    real deadline;
    deadline = (tick > 0 && tick_time.exists(tick - 1)) ? tick_time[tick - 1] + line_period - 2.0e6
                                                        : $realtime + 100.0e6;
    while (1) begin
      read_checked(RegStopNumber, number);
      u_host.write_register(RegResume, number, status);
      if (status == 0) begin
        if (first_resume == 0.0) first_resume = $realtime;
        last_resume = $realtime;
        note($sformatf("firing resumed with stop number %0d before tick %0d", number, tick));
        return;
      end
      read_checked(RegCauseActive, causes);
      if ($realtime > deadline) begin
        fail($sformatf("resume before tick %0d refused, status %0d, causes active %02h", tick, status, causes));
        report_lanes();
        return;
      end
      if (verbose) note($sformatf("resume refused, status %0d, causes active %02h", status, causes));
      wait_until($realtime + 2.0e6);
    end
  endtask

  // Check that a STOP went out inside a window
  function automatic void check_stop(string cause, real earliest, real latest);
    foreach (stop_time_log[i])
      if (stop_time_log[i] >= earliest && stop_time_log[i] <= latest) begin
        note($sformatf("%s: STOP %0.2f us after the cause", cause, (stop_time_log[i] - earliest) / UsToPs));
        return;
      end
    fail($sformatf("%s: no STOP between %0.2f us and %0.2f us", cause, earliest / UsToPs, latest / UsToPs));
  endfunction

  // Check that no FIRE left inside a window
  function automatic void check_no_fire(string cause, real from, real to);
    foreach (fire_time_log[i])
      if (fire_time_log[i] > from && fire_time_log[i] < to)
        fail($sformatf("%s: FIRE of tick %0d at %0.2f us after firing had to stop", cause, fire_tick_log[i],
                       fire_time_log[i] / UsToPs));
  endfunction

  // Return the first logged time after a time, or -1
  function automatic real first_after(real log[$], real from);
    foreach (log[i])
      if (log[i] > from) return log[i];
    return -1.0;
  endfunction

  // Hold one lane low after a tick and check the stop, the lock loss and the relock
  task automatic hold_lane(int tick);
    int values[$];
    int lane;
    int frames;
    int errors_before;
    int errors_after;
    int value;
    int causes;
    real request;
    real held_from;
    real lost_at;
    real relocked_at;
    real stop_at;
    real locked_at;
    real deadline;
    real stop_limit;
    real relock_limit;
    stop_limit = cfg_real("stop_limit_us", FiringPeriod / UsToPs) * UsToPs;
    relock_limit = cfg_real("relock_limit_us", RelockLimit / UsToPs) * UsToPs;
    parse_list(cfg_string("lane_hold", "none"), 4, values);
    lane = -1;
    for (int i = 0; i + 3 < values.size(); i += 4)
      if (values[i] == tick) begin
        lane = values[i + 1];
        frames = values[i + 2];
        request = tick_time[tick] + values[i + 3] * 1.0e3;
      end
    if (lane < 0) begin
      fail($sformatf("no lane_hold setting for the stop after tick %0d", tick));
      return;
    end
    read_checked('h40 + lane, errors_before);
    if ($realtime >= request) fail($sformatf("lane hold after tick %0d requested in the past", tick));

    // Ask the PIM to hold the lane from the first frame after the request
    u_pim.hold_first = -1;
    u_pim.hold_from = -1.0;
    u_pim.hold_to = -1.0;
    u_pim.hold_frames = frames;
    u_pim.hold_request = request;
    u_pim.hold_lane = lane;
    stop_allowed_from.push_back(request);
    stop_allowed_to.push_back(request + FrameTime + stop_limit);
    wait (u_pim.hold_from >= 0.0);
    held_from = u_pim.hold_from;

    // Read STATUS and CAUSE_ACTIVE once the lane has lost lock, while the link clock runs
    wait_until(held_from + LossFrames * FrameTime + 1.0e6);
    read_checked(RegStatus, value);
    read_checked(RegCauseActive, causes);
    note($sformatf("lane %0d held: STATUS %08h, CAUSE_ACTIVE %02h", lane, value, causes));
    if (value[lane] || !value[8])
      fail($sformatf("STATUS %08h while lane %0d is held, expected the lane out of lock and the link clock running",
                     value, lane));
    if (!causes[0] || causes[1])
      fail($sformatf("CAUSE_ACTIVE %02h while lane %0d is held, expected lane lock lost alone", causes, lane));

    // Measure the lock loss and the STOP on the pins
    wait_until(held_from + stop_limit + 1.0e6);
    lost_at = first_after(lock_fall_log, held_from);
    stop_at = first_after(stop_time_log, held_from);
    if (lost_at < 0.0 || lost_at > held_from + (LossFrames + 1) * FrameTime + 1.0e6)
      fail($sformatf("LED[1] shows no lock loss within %0d frames of the first held frame", LossFrames + 1));
    if (stop_at < 0.0 || stop_at > held_from + stop_limit)
      fail($sformatf("lane hold: no STOP within %0.2f us of the first held frame", stop_limit / UsToPs));

    // Wait for the relock on the pins, counted from the lane's return
    wait (u_pim.hold_to >= 0.0);
    deadline = u_pim.hold_to + relock_limit + 10.0e6;
    relocked_at = -1.0;
    while (relocked_at < 0.0 && $realtime < deadline) begin
      wait_until($realtime + 1.0e6);
      relocked_at = first_after(lock_rise_log, lost_at);
    end
    if (relocked_at < 0.0 || relocked_at - u_pim.hold_to > relock_limit)
      fail($sformatf("lane %0d not relocked within %0.2f us of its return", lane, relock_limit / UsToPs));
    note($sformatf("lane %0d held for %0d frames: lock lost %0.2f us and STOP %0.2f us after the first held frame, relocked %0.2f us after the lane returned",
                   lane, frames, (lost_at - held_from) / UsToPs, (stop_at - held_from) / UsToPs,
                   (relocked_at - u_pim.hold_to) / UsToPs));
    hold_stop_at = stop_at;
    hold_relocked_at = relocked_at;
    if (stop_at < 0.0 || relocked_at < 0.0) return;

    // Confirm the relock and the cause in the registers
    wait_for_lock(RelockLimit, locked_at);
    read_checked('h40 + lane, errors_after);
    read_checked(RegStopCause, value);
    note($sformatf("lane %0d header errors %0d before the hold and %0d after, STOP_CAUSE %02h", lane,
                   errors_before[31:16], errors_after[31:16], value));
    if (errors_after[31:16] - errors_before[31:16] < LossFrames - 1)
      fail($sformatf("lane %0d counted %0d header errors in the hold, expected at least %0d", lane,
                     errors_after[31:16] - errors_before[31:16], LossFrames - 1));
    if (!value[0] || value[1]) fail($sformatf("STOP_CAUSE %02h after a lane hold", value));
  endtask

  // Keep firing off from a lane hold's STOP to the host's resume, checked at the end
  function automatic void check_hold_resume(int resume_tick);
    bit tick_between;
    if (hold_stop_at < 0.0 || hold_relocked_at < 0.0) return;
    hold_quiet_from.push_back(hold_stop_at);
    hold_quiet_to.push_back(last_resume + cfg_real("no_fire_extra_us", 0.0) * UsToPs);
    tick_between = 0;
    foreach (tick_time[tick])
      if (tick_time[tick] > hold_relocked_at && tick_time[tick] < last_resume) tick_between = 1;
    if (!tick_between) fail($sformatf("no tick between the relock and the resume before tick %0d", resume_tick));
    else note($sformatf("resumed before tick %0d, %0.2f us after the lane relocked", resume_tick,
                        (last_resume - hold_relocked_at) / UsToPs));
  endfunction

  // Set when the reply crossing held a whole reply through an eth_tx reset
  bit reply_waited;

  // The first-cycle checks look into the design, so the netlist build leaves them out
`ifdef DESIGN_PROBES
  // Make every IDDRX1F violation end the run while the receive path is aligned, and
  // count the violations of the scans before
  int unsigned violations_before_aligned;
  int unsigned aligned_rises;

  always @(dut.u_eth.u_core.u_rx_align.aligned) begin
    iddr_check::iddr_fatal = dut.u_eth.u_core.u_rx_align.aligned === 1'b1;
    if (iddr_check::iddr_fatal) begin
      aligned_rises++;
      violations_before_aligned = iddr_check::iddr_violations;
      note($sformatf("receive path aligned at setting %0d, map %08h, after %0d IDDRX1F violations",
                     dut.u_eth.u_core.u_rx_align.setting, dut.u_eth.u_core.u_rx_align.good_map,
                     iddr_check::iddr_violations));
    end else if (aligned_rises > 0 && !power_on_restart) begin
      fail("receive alignment lost, a new scan starts");
    end
  end

  // Send a read of ID whose first preamble byte the image samples on the first RGMII_RXC edge
  // after the eth_rx reset ends. The release is taken from the design, the frame from the pins.
  task automatic read_in_first_cycle();
    byte unsigned frame[$];
    int nothing[$];
    int number;
    int value;
    real released;
    real deadline;
    int copied;
    int delimiter;
    @(negedge dut.eth_rx_rst);
    released = $realtime;
    number = u_host.sequence_number++;
    u_host.build_request(frame, 1, RegId, 1, nothing, number);
    u_host.u_tx.send(frame);
    u_host.requests++;
    @(posedge RGMII_RXC);
    if (u_host.u_tx.last_frame_start <= released ||
        u_host.u_tx.last_frame_start > released + u_host.u_tx.period + 10.0) begin
      fail($sformatf("read %08h does not start on the first RGMII_RXC edge after the eth_rx reset ended at %0.3f us",
                     number, released / UsToPs));
      return;
    end
    note($sformatf("read %08h starts on the first RGMII_RXC edge after the eth_rx reset ended at %0.3f us",
                   number, released / UsToPs));

    // Count the cycles to the address copy and to the delimiter, since the receiver holds the
    // power-on addresses from the reset until the settings crossing has copied the registers
    copied = 0;
    delimiter = 0;
    for (int cycle = 1; cycle <= 64 && (copied == 0 || delimiter == 0); cycle++) begin
      @(negedge RGMII_RXC);
      if (copied == 0 && dut.u_eth.u_core.u_rx_settings.update) copied = cycle;
      if (delimiter == 0 && dut.u_eth.u_core.u_rx_mac.in_frame) delimiter = cycle;
    end
    if (delimiter == 0)
      note($sformatf("address settings copied in RGMII_RXC cycle %0d, no delimiter of read %08h in 64 cycles",
                     copied, number));
    else
      note($sformatf("address settings copied in RGMII_RXC cycle %0d and the delimiter of read %08h taken in cycle %0d after the eth_rx reset",
                     copied, number, delimiter));

    // Wait for its reply, which stays in the host until the next reply replaces it
    deadline = $realtime + 100.0e6;
    while ($realtime < deadline &&
           !(u_host.reply.size() >= 16 && {u_host.reply[0], u_host.reply[1], u_host.reply[2], u_host.reply[3]} == number))
      #(100.0e3);
    if ($realtime >= deadline) begin
      fail($sformatf("read %08h sent in the first cycle after the eth_rx reset got no reply", number));
      return;
    end
    value = {u_host.reply[12], u_host.reply[13], u_host.reply[14], u_host.reply[15]};
    if (u_host.reply[8] != 0 || value != 32'h49565553)
      fail($sformatf("read %08h sent in the first cycle after the eth_rx reset gives status %0d and ID %08h",
                     number, u_host.reply[8], value));
    else
      note($sformatf("read %08h sent in the first cycle after the eth_rx reset is answered", number));
  endtask

  // Follow the reply crossing through an eth_tx reset. A reply that waits at its write side
  // when the reset ends must enter in the first ctrl_clk cycle that the crossing's hold allows.
  task automatic watch_reply_crossing();
    int edges;
    real released;
    reply_waited = 0;
    @(posedge dut.eth_tx_rst);
    @(negedge dut.eth_tx_rst);
    released = $realtime;

    // Count ctrl_clk edges from the release and sample between them, where the handshake is settled
    edges = 1;
    @(posedge dut.ctrl_clk);
    @(negedge dut.ctrl_clk);
    while (dut.u_eth.u_core.u_reply_fifo.wr_valid && !dut.u_eth.u_core.u_reply_fifo.wr_ready && edges < 100) begin
      @(posedge dut.ctrl_clk);
      @(negedge dut.ctrl_clk);
      edges++;
    end
    if (!dut.u_eth.u_core.u_reply_fifo.wr_valid || !dut.u_eth.u_core.reply_data.first || edges < 2) begin
      fail($sformatf("no reply start waits at the reply crossing through its hold after the eth_tx reset at %0.3f us",
                     released / UsToPs));
      return;
    end
    reply_waited = 1;
    note($sformatf("the reply crossing takes the reply that waited through the eth_tx reset at ctrl_clk edge %0d after it",
                   edges + 1));
  endtask
`endif

  // Pulse an Ethernet domain reset after a tick while firing goes on
  task automatic eth_reset_after(int tick, real offset, bit transmit);
    int status;
    int value;
    int words[$];
    int nothing[$];
    real cause_time;
    if (verbose) note($sformatf("%s reset planned %0.2f us after tick %0d", transmit ? "eth_tx" : "eth_rx",
                                offset / UsToPs, tick));
    wait_for_tick(tick);
    wait_until(tick_time[tick] + offset);
    cause_time = $realtime;
    if (transmit) begin

      // Expect the frame on the wire to be cut. Send a read first, whose reply waits behind
      // the line and must be lost. The reply to the reset may go missing only if part of it
      // had entered the reply crossing before the reset.
      u_host.cut_from = cause_time;
      u_host.cut_until = cause_time + 8.0e6;
      u_host.send_unanswered_read(RegStopNumber);
      u_host.reply_timeout = 20.0e6;
`ifdef DESIGN_PROBES
      fork
        watch_reply_crossing();
      join_none
`else
      fail("the eth_tx first-cycle check needs the design probes of tb/run_top.sh");
`endif
      u_host.write_register(RegReset, cfg_int("eth_tx_reset_bits", 'h04), status);
      u_host.reply_timeout = 100.0e6;
      if (status == -1) note("the reply to the eth_tx RESET write is lost with the reset");
      else if (status != 0) fail($sformatf("write of RESET for eth_tx gives status %0d", status));
      else note("the reply to the eth_tx RESET write arrives");

      // Expect a reply that waited at the crossing through the reset, since it was not in flight
      wait_until($realtime + 2.0e6);
      if (reply_waited && status != 0)
        fail("the reply to the eth_tx RESET write waited through the reset and was lost");
      wait_until($realtime + 30.0e6);
      note($sformatf("read request %08h sent before the eth_tx RESET write got no reply in 30 us",
                     u_host.follower_sequence));
    end else begin

      // Send a read right behind the reset request, which the reset must drop
      words.push_back(cfg_int("eth_rx_reset_bits", 'h08));
`ifdef DESIGN_PROBES
      fork
        read_in_first_cycle();
      join_none
`else
      fail("the eth_rx first-cycle check needs the design probes of tb/run_top.sh");
`endif
      u_host.access_with_follower(2, RegReset, 1, words, RegStopNumber, 1, status, nothing);
      if (status != 0) fail($sformatf("write of RESET for eth_rx gives status %0d", status));
      wait_until($realtime + 30.0e6);
      note($sformatf("read request %08h sent behind the eth_rx RESET write got no reply in 30 us", u_host.follower_sequence));
    end
    note($sformatf("%s reset pulsed %0.2f us after tick %0d", transmit ? "eth_tx" : "eth_rx",
                   (cause_time - tick_time[tick]) / UsToPs, tick));

    // Check that the domain is out of reset and that requests get through
    read_checked(RegStatus, value);
    if (value[transmit ? 13 : 14]) fail($sformatf("STATUS %08h still shows the domain in reset", value));
  endtask

  // Stop firing after a tick, the way the scenario of the stop asks
  task automatic stop_after(int tick);
    string kind;
    int old_number;
    int number;
    int status;
    real cause_time;
    real dropout_length;
    real locked_at;
    int value;
    kind = stop_scenario(tick);
    wait_for_tick(tick);
    if (kind == "link_dropout") begin
      dropout_length = cfg_real("dropout_us", 2.0) * UsToPs;
      cause_time = tick_time[tick] + cfg_real("dropout_offset_us", 34.5) * UsToPs;
      stop_allowed_from.push_back(cause_time);
      stop_allowed_to.push_back(cause_time + FiringPeriod);
      u_pim.dropout_start = cause_time;
      u_pim.dropout_end = cause_time + dropout_length;
      note($sformatf("link clock drops out for %0.2f us at %0.2f us", dropout_length / UsToPs, cause_time / UsToPs));
      wait_until(u_pim.dropout_end);
      wait_for_lock(RelockLimit + 50.0e6, locked_at);
      if (locked_at >= 0.0) begin
        note($sformatf("link relocked %0.2f us after the clock returned", (locked_at - u_pim.dropout_end) / UsToPs));
        if (locked_at - u_pim.dropout_end > RelockLimit) fail("link relock took longer than 50 us");
      end
      check_stop("link clock dropout", cause_time, cause_time + FiringPeriod);
      check_no_fire("link clock dropout", cause_time + FiringPeriod, $realtime);
      read_checked(RegStopCause, value);
      if (value[1:0] == 0) fail($sformatf("STOP_CAUSE %02h after a link clock dropout", value));
    end else if (kind == "ctrl_reset" || kind == "link_reset") begin
      wait_until(tick_time[tick] + ResumeAfterTick);
      read_checked(RegStopNumber, old_number);
      cause_time = $realtime;
      stop_allowed_from.push_back(cause_time);
      stop_allowed_to.push_back(cause_time + 5.0e6);

      // Pulse the domain reset, a reply may report the domain in reset
      u_host.write_register(RegReset, (kind == "ctrl_reset") ? 32'h10 : 32'h01, status);
      if (status != 0 && status != 4) fail($sformatf("write of RESET gives status %0d", status));
      wait_until(cause_time + 5.0e6);
      check_stop(kind, cause_time, cause_time + 5.0e6);
      if (kind == "link_reset") begin
        wait_for_lock(RelockLimit + 50.0e6, locked_at);
        if (locked_at >= 0.0) note($sformatf("link relocked %0.2f us after the reset", (locked_at - cause_time) / UsToPs));
        if (locked_at < 0.0 || locked_at - cause_time > RelockLimit) fail("link relock after its reset took longer than 50 us");
      end
      read_checked(RegStopCause, value);
      if (kind == "ctrl_reset" && !value[4]) fail($sformatf("STOP_CAUSE %02h after a ctrl reset", value));
      if (kind == "link_reset" && value[1:0] == 0) fail($sformatf("STOP_CAUSE %02h after a link reset", value));

      // A resume with the stop number from before the reset must be refused
      if (kind == "ctrl_reset") begin
        u_host.write_register(RegResume, old_number, status);
        if (status != 3) fail($sformatf("resume with the stop number %0d from before the ctrl reset gives status %0d",
                                        old_number, status));
        else note($sformatf("resume with the old stop number %0d refused", old_number));

        // Resume with the new number, which is accepted but fires nothing before the next index tick
        read_checked(RegStopNumber, number);
        u_host.write_register(RegResume, number, status);
        if (status != 0) fail($sformatf("resume with the stop number %0d after the ctrl reset gives status %0d",
                                        number, status));
        else note($sformatf("firing resumed with stop number %0d, no line may fire before the next index tick", number));
        no_fire_from = cause_time;
      end
    end else if (kind == "late_tick") begin
      cause_time = tick_time[tick] + encoder_limit;
      stop_allowed_from.push_back(cause_time - 1.0e6);
      stop_allowed_to.push_back(cause_time + FiringPeriod);
      wait_until(cause_time + FiringPeriod + 1.0e6);
      check_stop("late encoder tick", cause_time - 1.0e6, cause_time + FiringPeriod);
      check_no_fire("late encoder tick", cause_time + FiringPeriod, $realtime);
      read_checked(RegStopCause, value);
      if (!value[2]) fail($sformatf("STOP_CAUSE %02h after a late encoder tick", value));
    end else if (kind == "lane_hold") begin
      hold_lane(tick);
    end else if (kind == "heartbeat") begin
      while (heartbeat_mark < 0.0) wait_until($realtime + 10.0e6);
      cause_time = heartbeat_mark;
      stop_allowed_from.push_back(cause_time);
      stop_allowed_to.push_back(cause_time + FiringPeriod);
      wait_until(cause_time + FiringPeriod + 1.0e6);
      check_stop("missed heartbeat", cause_time, cause_time + FiringPeriod);
      hold_stop_at = first_after(stop_time_log, cause_time);
      read_checked(RegStopCause, value);
      read_checked(RegCauseActive, number);
      if (!value[3] || !number[3])
        fail($sformatf("STOP_CAUSE %02h, CAUSE_ACTIVE %02h after a missed heartbeat", value, number));

      // A resume must be refused while the heartbeat is missing
      read_checked(RegStopNumber, number);
      u_host.write_register(RegResume, number, status);
      if (status != 3) fail($sformatf("resume without a heartbeat gives status %0d", status));
      else note($sformatf("resume with stop number %0d refused while the heartbeat is missing", number));
    end else if (kind == "host_stop") begin
      wait_until(tick_time[tick] + ResumeAfterTick);
      cause_time = $realtime;
      stop_allowed_from.push_back(cause_time);
      stop_allowed_to.push_back(cause_time + 5.0e6);
      write_checked(RegHostStop, 1);
      wait_until($realtime + 5.0e6);
      check_stop("host stop", cause_time, cause_time + 5.0e6);
      read_checked(RegStopCause, value);
      if (!value[5]) fail($sformatf("STOP_CAUSE %02h after a host stop", value));
    end else begin
      fail({"unknown stop scenario ", kind});
    end
  endtask

  // Pulse the proc_clk reset after a tick while firing goes on
  task automatic proc_reset_after(int tick);
    int status;
    int value;
    real cause_time;
    wait_for_tick(tick);
    wait_until(tick_time[tick] + cfg_real("proc_reset_offset_us", 35.0) * UsToPs);
    cause_time = $realtime;
    u_host.write_register(RegReset, 32'h02, status);
    if (status != 0 && status != 4) fail($sformatf("write of RESET gives status %0d", status));
    note($sformatf("proc_clk reset pulsed %0.2f us after tick %0d", (cause_time - tick_time[tick]) / UsToPs, tick));

    // Check that the domain is out of reset again
    wait_until(cause_time + 5.0e6);
    read_checked(RegStatus, value);
    if (value[12]) fail($sformatf("STATUS %08h still shows proc in reset 5 us after the pulse", value));
  endtask

  // Check that firing never stopped on its own and that every window was asked for
  function automatic void check_stops_and_fires();
    int expected_fires;
    bit allowed;
    real end_of_ticks;
    end_of_ticks = tick_time.exists(final_tick) ? tick_time[final_tick] + encoder_limit - 1.0e6 : 1.0e30;
    foreach (stop_time_log[i]) begin
      if (first_resume == 0.0 || stop_time_log[i] < first_resume || stop_time_log[i] > end_of_ticks) continue;
      allowed = 0;
      foreach (stop_allowed_from[j])
        if (stop_time_log[i] >= stop_allowed_from[j] && stop_time_log[i] <= stop_allowed_to[j]) allowed = 1;
      if (!allowed) fail($sformatf("STOP at %0.2f us that no scenario caused", stop_time_log[i] / UsToPs));
    end
    expected_fires = 0;
    expected_fires = window_line.size();
    if (u_pim.fires_low + u_pim.fires_high != expected_fires)
      fail($sformatf("%0d FIRE commands for %0d windows in the vectors", u_pim.fires_low + u_pim.fires_high,
                     expected_fires));
  endfunction

  // Check that each eth_tx reset cut one frame, of a line that the vectors lose
  function automatic void check_cut_frames();
    int lost[$];
    bit found;
    parse_list(cfg_string("lost_line", "none"), 1, lost);
    if (u_host.cut_frames != eth_tx_resets)
      fail($sformatf("%0d frames cut for %0d eth_tx resets", u_host.cut_frames, eth_tx_resets));
    foreach (u_host.cut_lines[i]) begin
      found = 0;
      foreach (lost[j])
        if (lost[j] == u_host.cut_lines[i]) found = 1;
      if (!found) fail($sformatf("the eth_tx reset cut line %0d, which the vectors do not lose", u_host.cut_lines[i]));
    end
  endfunction

  // Check each FIRE against its encoder tick
  function automatic void check_fire_timing();
    real offset;
    foreach (fire_tick_log[i]) begin
      if (!tick_time.exists(fire_tick_log[i])) continue;
      offset = fire_time_log[i] - tick_time[fire_tick_log[i]];
      if (fire_band_log[i] == 0 && (offset < 0.0 || offset > 2.0e6))
        fail($sformatf("low-band FIRE of tick %0d starts %0.3f us after the tick", fire_tick_log[i], offset / UsToPs));
      if (fire_band_log[i] == 1 && (offset < high_fire_delay - 0.2e6 || offset > high_fire_delay + 2.0e6))
        fail($sformatf("high-band FIRE of tick %0d starts %0.3f us after the tick", fire_tick_log[i], offset / UsToPs));
    end
  endfunction

  // Print progress
  initial begin
    real interval;
    #1;
    interval = cfg_real("progress_us", 100.0) * UsToPs;
    forever begin
      #(interval);
      note($sformatf("progress: tick %0d, FIRE low %0d high %0d, datagrams %0d of %0d (%0d passed, %0d failed), errors %0d",
                     last_tick, u_pim.fires_low, u_pim.fires_high, datagrams_seen, datagrams_expected,
                     datagrams_passed, datagrams_failed, errors));
    end
  end

  // Measure the image's transmit clock, which the PLL takes from the oscillator
  task automatic measure_tx_clock(int cycles);
    real first;
    real measured_ppm;
    @(posedge RGMII_TXC);
    first = $realtime;
    repeat (cycles) @(posedge RGMII_TXC);
    measured_ppm = (8000.0 * cycles / ($realtime - first) - 1.0) * 1.0e6;
    note($sformatf("RGMII_TXC runs at %0.2f ppm over %0d cycles, the vectors assume %0.2f ppm", measured_ppm,
                   cycles, written_osc_ppm));
    if (measured_ppm - written_osc_ppm > 0.5 || written_osc_ppm - measured_ppm > 0.5)
      fail($sformatf("RGMII_TXC runs at %0.2f ppm, the vectors assume an oscillator at %0.2f ppm", measured_ppm,
                     written_osc_ppm));
  endtask

  // Write the heartbeat
  task automatic run_heartbeat(real interval);
    forever begin
      if (!heartbeat_paused) write_checked(RegHeartbeat, 32'h600d);
      wait_until($realtime + interval);
    end
  endtask

  // Send the last heartbeat 100 ms before the mark after a tick, and no other until the resume
  task automatic send_last_heartbeat(int tick);
    real when;
    wait_for_tick(0);
    heartbeat_paused = 1;
    when = tick_time[0] + tick * line_period + cfg_real($sformatf("heartbeat_mark_us_%0d", tick), 25.0) * UsToPs -
           HeartbeatCycles * ctrl_cycle;
    if (when <= $realtime) fail($sformatf("the last heartbeat before tick %0d would be in the past", tick));
    wait_until(when);
    write_checked(RegHeartbeat, 32'h600d);
    heartbeat_mark = u_host.last_request_sent + HeartbeatCycles * ctrl_cycle;
    note($sformatf("last HEARTBEAT sent, its limit ends at %0.3f us, %0.3f us after tick %0d", heartbeat_mark / UsToPs,
                   (heartbeat_mark - tick_time[0] - tick * line_period) / UsToPs, tick));

    // Write once more shortly before the mark on request, to see the heartbeat checks fail
    if (cfg.exists("heartbeat_late_write_us")) begin
      wait_until(heartbeat_mark - cfg_real("heartbeat_late_write_us", 0.0) * UsToPs);
      write_checked(RegHeartbeat, 32'h600d);
      note("HEARTBEAT written again before the mark, as asked");
    end
  endtask

  // Stop on simulated time and on lack of progress
  task automatic run_watchdog(real limit, real stall);
    forever begin
      wait_until($realtime + 10.0e6);
      if ($realtime > limit) begin
        fail($sformatf("time limit of %0.1f us reached", limit / UsToPs));
        finish_run();
      end
      if (encoder_running && $realtime - last_progress_time > stall) begin
        fail($sformatf("no FIRE and no datagram for %0.1f us", stall / UsToPs));
        finish_run();
      end
    end
  endtask

  // Report firings, lines and Ethernet rates between the first and the last of each event
  function automatic void report_rates();
    real first_fire;
    real last_fire;
    real span;
    int fires;
    if (fire_time_log.size() < 4 || u_host.line_ends < 1 || u_host.datagram_wire_bytes == 0) return;

    // Count the FIRE commands from the first low-band FIRE up to the last one
    first_fire = -1.0;
    foreach (fire_time_log[i])
      if (fire_band_log[i] == 0) begin
        if (first_fire < 0.0) first_fire = fire_time_log[i];
        last_fire = fire_time_log[i];
      end
    fires = 0;
    foreach (fire_time_log[i])
      if (fire_time_log[i] >= first_fire && fire_time_log[i] < last_fire) fires++;
    note($sformatf("rates: %0d FIRE commands in %0.3f ms, %0.1f firings/s", fires, (last_fire - first_fire) / 1.0e9,
                   fires / ((last_fire - first_fire) * 1.0e-12)));
    span = (u_host.line_last_end - u_host.line_first_end) * 1.0e-12;
    note($sformatf("rates: %0d lines complete in %0.3f ms, %0.1f lines/s", u_host.line_ends + 1, span * 1.0e3,
                   u_host.line_ends / span));
    span = (u_host.datagram_last_end - u_host.datagram_first_end) * 1.0e-12;
    note($sformatf("rates: %0d line datagrams, UDP payload %0.2f Mb/s, wire %0.2f Mb/s with preamble, headers, FCS and gap",
                   u_host.line_frames, (u_host.line_frames - 1) * DatagramBytes * 8.0 / span / 1.0e6,
                   u_host.datagram_wire_bytes * 8.0 / span / 1.0e6));
    note($sformatf("rates: longest line latency %0.2f us, line %0d rev %0d", u_host.max_latency / UsToPs,
                   u_host.max_latency_tick % LinesPerRev, u_host.max_latency_tick / LinesPerRev + 1));
  endfunction

  // Hold a window at the PIM until the next one is nearly due, so that the next one
  // follows its last group without an idle group
  int holds_asked;
  int holds_done;

  task automatic hold_window(int line, int band, real delay);
    int window;
    window = -1;
    foreach (window_line[i])
      if (window_line[i] == line && window_band[i] == band && window < 0) window = i;
    if (window < 0) begin
      fail($sformatf("no window of line %0d band %0d to hold", line, band));
      return;
    end
    forever begin
      foreach (u_pim.request_window[i])
        if (u_pim.request_window[i] == window) begin
          u_pim.request_start[i] += delay;
          holds_done++;
          note($sformatf("PIM holds the window of line %0d band %0d for %0.2f us", line, band, delay / UsToPs));
          return;
        end
      if (u_pim.active_window == window) begin
        fail($sformatf("the window of line %0d band %0d started before it could be held", line, band));
        return;
      end
      #(100.0e3);
    end
  endtask

  // Load and commit high-band codes after their ticks, and compare each reply status and the
  // BANK_STATUS read after it with the model's
  localparam int CodeWords = 8 * ivus_const_pkg::HC_TAPS;
  localparam int RequestWords = 64;
  int code_steps_asked;
  int code_steps_done;

  // Send the steps of one tick late on request, to see the bank check fail
  real code_step_delay;
  int code_step_late_tick = -1;

  task automatic load_codes(int bank, int taps, int codes, int expected, output int status);
    logic [31:0] code_words [CodeWords];
    int words[$];
    int ignored[$];
    $readmemh({vector_dir, "/hcode_load.hex"}, code_words);
    status = expected;
    for (int code = 0; code < 8; code++)
      for (int first = 0; codes[code] && first < taps; first += RequestWords) begin
        words.delete();
        for (int tap = first; tap < taps && tap < first + RequestWords; tap++) words.push_back(code_words[code * ivus_const_pkg::HC_TAPS + tap]);
        u_host.access(2, RegHcode + 'h400 * bank + 'h80 * code + first, words.size(), words, status, ignored);
        if (status != expected) return;
      end
  endtask

  task automatic run_code_steps();
    int steps[$];
    int status;
    int value;
    int line;
    int previous;
    real planned;
    string action;
    parse_list(cfg_string("code_step", "none"), 7, steps);
    if ($value$plusargs("code_step_late_tick=%d", code_step_late_tick))
      note($sformatf("code steps of tick %0d sent %0.1f us late, as asked", code_step_late_tick,
                     cfg_real("code_step_late_us", 0.0)));
    code_steps_asked = steps.size() / 7;
    previous = -1;
    for (int i = 0; i + 6 < steps.size(); i += 7) begin
      line = steps[i];

      // Start the steps of a line at their time after its tick, while firing goes on
      if (line != previous) begin
        code_step_delay = (line == code_step_late_tick) ? cfg_real("code_step_late_us", 0.0) : 0.0;
        wait_for_tick(line);
        planned = tick_time[line] + (cfg_real("code_step_offset_us", 22.0) + code_step_delay) * UsToPs;
        if ($realtime > planned + 2.0e6)
          fail($sformatf("code steps of tick %0d start %0.2f us late", line, ($realtime - planned) / UsToPs));
        wait_until(planned);
        previous = line;
      end
      if (steps[i + 1] == 1) begin
        action = $sformatf("commit of bank %0d", steps[i + 2]);
        u_host.write_register(RegHcodeCommit, steps[i + 2], status);
      end else begin
        action = $sformatf("load of taps 0 to %0d of codes %02h into bank %0d", steps[i + 3] - 1, steps[i + 4],
                           steps[i + 2]);
        load_codes(steps[i + 2], steps[i + 3], steps[i + 4], steps[i + 5], status);
      end
      read_checked(RegBankStatus, value);
      note($sformatf("tick %0d: %s gives status %0d, BANK_STATUS %08h", line, action, status, value));
      if (status != steps[i + 5])
        fail($sformatf("tick %0d: %s gives status %0d, the model gives %0d", line, action, status, steps[i + 5]));
      if (value[10:0] != steps[i + 6])
        fail($sformatf("tick %0d: BANK_STATUS %03h after the %s, the model gives %03h", line, value[10:0], action,
                       steps[i + 6]));
      code_steps_done++;
    end
  endtask

  // Require the receive path aligned after one scan, at the lower middle of the first longest
  // run of good settings. The run can wrap from setting 31 to 0 at a large clock delay, and
  // the rule then takes the longer part.
  task automatic check_alignment();
    int value;
    int map;
    int runs;
    int first;
    int length;
    read_checked(RegRxAlign, value);
    read_checked(RegRxAlignMap, map);
    longest_run(map, first, length, runs);
    note($sformatf("RX_ALIGN %08h: setting %0d, aligned %0d, longest run %0d, %0d scans; RX_ALIGN_MAP %08h, %0d runs",
                   value, value[4:0], value[5], value[13:8], value[31:16], map, runs));
    if (!value[5] || value[31:16] != 1 || value[13:8] != length || value[4:0] != first + (length - 1) / 2 ||
        length == 0 || (runs > 1 && !(runs == 2 && map[0] && map[31])))
      fail($sformatf("RX_ALIGN %08h and RX_ALIGN_MAP %08h, expected aligned after one scan at the lower middle of one run",
                     value, map));
`ifdef DESIGN_PROBES
    if (iddr_check::iddr_violations != violations_before_aligned)
      fail($sformatf("%0d IDDRX1F violations while aligned", iddr_check::iddr_violations - violations_before_aligned));
    note($sformatf("IDDRX1F violations: %0d during the scan, none while aligned", violations_before_aligned));
`endif
  endtask

  // Compare the drop counters with the model's
  task automatic check_counters();
    string names[6] = '{"no_record", "stale", "busy", "aborted", "parity", "unpaired"};
    int value;
    foreach (names[i]) begin
      if (!cfg.exists({"counter_", names[i]})) continue;
      read_checked(RegCounters + i, value);
      if (value != cfg_int({"counter_", names[i]}, 0))
        fail($sformatf("counter %04h (%s) reads %0d, the model gives %0d", RegCounters + i, names[i], value,
                       cfg_int({"counter_", names[i]}, 0)));
      else
        note($sformatf("counter %04h (%s) reads %0d as the model gives", RegCounters + i, names[i], value));
    end
  endtask

  // Report and end the simulation
  function automatic void finish_run();
    int lines_expected;
    if (finished) return;
    finished = 1;
    u_host.finish_check();
    check_fire_timing();
    if (loaded_ok) check_stops_and_fires();
    if (loaded_ok) check_cut_frames();
    foreach (hold_quiet_from[i]) begin
      check_no_fire("stop", hold_quiet_from[i], hold_quiet_to[i]);
      note($sformatf("no FIRE from the STOP at %0.2f us to the resume at %0.2f us", hold_quiet_from[i] / UsToPs,
                     hold_quiet_to[i] / UsToPs));
    end
    if (no_fire_from >= 0.0) check_no_fire("ctrl reset", no_fire_from, $realtime);
    check_ctrl_resets();
    check_arp_bursts();
    if (code_steps_done != code_steps_asked)
      fail($sformatf("%0d of %0d code steps carried out", code_steps_done, code_steps_asked));
    lines_expected = datagrams_expected / 2;
    lines_failed = lines_expected - lines_passed;
    note(u_pim.summary());
    note($sformatf("host: %0d register requests, %0d line frames, %0d other frames, max latency %0.2f us (tick %0d)",
                   u_host.requests, u_host.line_frames, u_host.other_frames, u_host.max_latency / UsToPs,
                   u_host.max_latency_tick));
    note($sformatf("lines: %0d passed, %0d failed of %0d", lines_passed, lines_failed, lines_expected));
    report_rates();
    if (datagrams_passed < datagrams_expected && datagrams_failed == 0)
      fail($sformatf("only %0d of %0d datagrams arrived", datagrams_passed, datagrams_expected));
    $display("%0d passed, %0d failed", datagrams_passed, datagrams_failed);
    if (errors > 0 || datagrams_failed > 0 || datagrams_passed < datagrams_expected ||
        datagrams_expected == 0)
    begin
`ifdef COVERAGE_RUN
      // End normally so that the coverage file is written, the run script reads the verdict
      $display("top-level test FAILED, %0d errors", errors);
      $finish;
`else
      $fatal(1, "top-level test FAILED, %0d errors", errors);
`endif
    end else begin
      $display("top-level test PASSED, %0d warnings", warnings);
      $finish;
    end
  endfunction

  `include "tb/tb_top_ctrl.svh"

  // Main sequence
  initial begin
    real locked_at;
    real limit;
    bit loaded;
    int image_ip_last;
    real sent_before;
    RESET_N = 0;
    ENC_LINE = 0;
    loaded = load_case();
    check_8b10b_known_answers();
    check_crc32_known_answer();
    line_period = cfg_real("line_period_ns", 39062.5) * 1.0e3;
    ctrl_cycle = CtrlCycle / (1.0 + cfg_real("osc_ppm", 0.0) * 1.0e-6);
    high_fire_delay = HighFireCycles * ctrl_cycle;
    encoder_limit = EncoderLimitCycles * ctrl_cycle;
    note($sformatf("case %s, %0d windows, %0d datagrams, line period %0.3f us", vector_dir, window_line.size(),
                   datagrams_expected, line_period / UsToPs));
    loaded_ok = loaded && window_line.size() > 0;
    if (!loaded_ok) begin
      fail("vectors missing or empty");
      finish_run();
    end
    plan_runs();

    // Start the models
    u_pim.configure();

    // Drop the link clock unannounced, to see the stop check fail
    if (cfg.exists("extra_dropout_us")) begin
      u_pim.dropout_start = cfg_real("extra_dropout_us", 0.0) * UsToPs;
      u_pim.dropout_end = u_pim.dropout_start + 2.0e6;
    end
    u_pim.start(100.0e3);
    u_host.start(cfg_real("eth_ppm", 0.0));
    if (cfg.exists("corrupt_byte")) u_host.corrupt_index = cfg_int("corrupt_byte", -1);
    if ($value$plusargs("corrupt_byte=%d", u_host.corrupt_index))
      note($sformatf("expected byte %0d will be corrupted", u_host.corrupt_index));

    // Refuse a corrupted byte that no datagram holds, since it would change nothing
    if ((cfg.exists("corrupt_byte") || $test$plusargs("corrupt_byte=")) &&
        (u_host.corrupt_index < 0 || u_host.corrupt_index >= datagrams_expected * DatagramBytes))
      fail($sformatf("corrupt_byte %0d is outside the %0d expected bytes", u_host.corrupt_index,
                     datagrams_expected * DatagramBytes));
    limit = cfg_real("time_limit_us", 3000.0 + (final_tick + 8) * line_period / UsToPs);
    fork
      run_watchdog(limit * UsToPs, cfg_real("stall_us", 400.0) * UsToPs);
    join_none

    // Release reset and bring up the image
    #(2.0e6);
    RESET_N = 1;
    note("reset released");

    // Train the receive path once the PHY leaves reset, before any other frame
    wait (PHY_RESET_N === 1'b1);
    wait_until($realtime + 1.0e6);
    u_host.send_training(cfg_int("training_frames", TrainingFrames));
    note($sformatf("%0d training frames queued", cfg_int("training_frames", TrainingFrames)));
    // Poll, because a wait on a function call breaks the coverage build of Verilator 5.046
    while (!u_host.u_tx.idle()) #(8000.0);
    note("training frames sent");
    wait_for_image();
    fork
      measure_tx_clock(10000);
    join_none

    // Move the image to another IP address on request, so that a receiver holding the
    // power-on address would drop requests
    if ($value$plusargs("image_ip_last=%d", image_ip_last)) begin
      sent_before = u_host.last_request_sent;
      fork
        begin
          wait (u_host.last_request_sent > sent_before);
          u_host.image_ip[3] = 8'(image_ip_last);
        end
      join_none
      write_checked('h00c2, {8'd192, 8'd168, 8'd10, 8'(image_ip_last)});
      note($sformatf("image IP address moved to 192.168.10.%0d", image_ip_last));
    end
    if ($test$plusargs("monitor_status")) begin
      fork
        monitor_status(5.0e6);
      join_none
    end
    fork
      run_heartbeat(cfg_real("heartbeat_us", 20000.0) * UsToPs);
    join_none
    if (cfg_int("sweep_check", 0)) watch_sweep("after power-on");
    write_fire_table();
    if (cfg_int("lag_init", 0) != 0) write_lag_init(cfg_int("lag_init", 0));
    wait_for_lock(cfg_real("lock_timeout_us", 3000.0) * UsToPs, locked_at);
    if (locked_at < 0.0) finish_run();

    // Pulse RESET_N in mid-run and bring the image up again
    if (cfg.exists("power_on_hold_us")) begin
      power_on_in_mid_run();
      wait_for_lock(cfg_real("lock_timeout_us", 3000.0) * UsToPs, locked_at);
      if (locked_at < 0.0) finish_run();
    end
    note("link locked, encoder starts");
    mark_progress();

    // Delay the tick after a late_tick stop
    foreach (stop_line[i])
      if (stop_scenario(stop_line[i]) == "late_tick") begin
        u_encoder.late_tick = stop_line[i] + 1;
        u_encoder.late_delay = cfg_real("late_factor", 1.2) * line_period;
      end

    // Start the encoder and the faults that do not stop firing
    foreach (stop_line[i])
      if (stop_scenario(stop_line[i]) == "heartbeat") begin
        fork
          automatic int heartbeat_tick = stop_line[i];
          send_last_heartbeat(heartbeat_tick);
        join_none
      end
    if (first_tick == 0) resume_before(0);
    fork
      u_encoder.run(final_tick, line_period);
    join_none
    if (cfg.exists("pause_line")) begin
      fork
        begin
          int pause_tick;
          pause_tick = cfg_int("pause_line", 0);
          wait_for_tick(pause_tick);
          wait_until(tick_time[pause_tick] + 20.0e6);
          u_host.pause_from = $realtime;
          u_host.pause_until = $realtime + cfg_real("pause_us", 400.0) * UsToPs;
          note($sformatf("host sends PAUSE for %0.1f us", cfg_real("pause_us", 400.0)));
          u_host.send_pause(16'hffff);
          wait_until(u_host.pause_until);
          u_host.send_pause(0);
          note("host ends PAUSE");
        end
      join_none
    end
    foreach (proc_reset_line[i]) begin
      fork
        automatic int reset_tick = proc_reset_line[i];
        proc_reset_after(reset_tick);
      join_none
    end
    begin
      int held[$];
      parse_list(cfg_string("back_to_back", "none"), 3, held);
      holds_asked = held.size() / 3;
      for (int i = 0; i + 2 < held.size(); i += 3) begin
        fork
          automatic int held_line = held[i];
          automatic int held_band = held[i + 1];
          automatic real held_delay = held[i + 2] * 1.0e3;
          hold_window(held_line, held_band, held_delay);
        join_none
      end
    end
    fork
      run_code_steps();
      run_ctrl_resets();
    join_none
    begin
      int bursts[$];
      parse_list(cfg_string("arp_burst", "none"), 3, bursts);
      fork
        run_arp_bursts(bursts);
      join_none
    end
    for (int transmit = 0; transmit < 2; transmit++) begin
      int resets[$];
      parse_list(cfg_string(transmit ? "eth_tx_reset" : "eth_rx_reset", "none"), 2, resets);
      for (int i = 0; i + 1 < resets.size(); i += 2) begin
        if (transmit) eth_tx_resets++;
        fork
          automatic int reset_tick = resets[i];
          automatic real reset_offset = resets[i + 1] * 1.0e3;
          automatic bit reset_transmit = transmit[0];
          eth_reset_after(reset_tick, reset_offset, reset_transmit);
        join_none
      end
    end

    // Fire the runs of ticks, stopping and resuming between them
    if (first_tick > 0) begin
      wait_for_tick(first_tick - 1);
      wait_until(tick_time[first_tick - 1] + ResumeAfterTick);
      resume_before(first_tick);
    end
    foreach (stop_line[i]) begin
      stop_after(stop_line[i]);
      if (stop_resume[i] > 0) begin
        wait_for_tick(stop_resume[i] - 1);
        wait_until(tick_time[stop_resume[i] - 1] + ResumeAfterTick);

        // Write the heartbeat again before resuming after a missed one
        if (stop_scenario(stop_line[i]) == "heartbeat") begin
          write_checked(RegHeartbeat, 32'h600d);
          heartbeat_paused = 0;
        end
        resume_before(stop_resume[i]);
        if (stop_scenario(stop_line[i]) == "lane_hold") check_hold_resume(stop_resume[i]);
        if (stop_scenario(stop_line[i]) == "heartbeat" && hold_stop_at >= 0.0) begin
          hold_quiet_from.push_back(hold_stop_at);
          hold_quiet_to.push_back(last_resume);
        end
      end
    end

    // Wait for the last datagrams
    wait (encoder_done);
    while (datagrams_seen < datagrams_expected && $realtime - tick_time[final_tick] < 250.0e6) #(10.0e6);
    wait_until($realtime + 20.0e6);
    if (holds_done != holds_asked) fail($sformatf("%0d of %0d windows were held", holds_done, holds_asked));
    wait_for_arp_bursts();
    check_counters();
    check_alignment();
    finish_run();
  end

endmodule
