// Ctrl resets in mid-traffic and LAG_INIT

  localparam int RegLagInit = 'h0090;
  localparam int ResetFireDelayMin = 950;
  localparam int ResetFireDelayMax = 1010;

  int ctrl_resets_done;
  real ctrl_reset_delay = -1.0;
  real ctrl_reset_rises[$];

`ifdef DESIGN_PROBES
  // Take the start of each ctrl reset from the design, since no pin shows it
  always @(posedge dut.ctrl_rst) ctrl_reset_rises.push_back($realtime);
`endif

  function automatic real distance(real first, real second);
    return (first > second) ? first - second : second - first;
  endfunction

  // Tell whether a gap in the fired ticks ends at the first index tick after a ctrl reset, or
  // at the tick after it when the resume comes late
  function automatic bit ctrl_reset_gap(int last, int next);
    int values[$];
    parse_list(cfg_string("ctrl_reset", "none"), 3, values);
    for (int i = 0; i + 2 < values.size(); i += 3)
      if (values[i] == last) return next == (last / index_every + 1) * index_every + values[i + 2];
    return 0;
  endfunction

  // Send the RESET write for ctrl and then RESUME with the stop number that the reset gives,
  // without waiting for the first reply, which can wait behind line datagrams. RESUME leaves
  // 1 us after the reset starts, or at a given time.
  task automatic reset_and_resume(int number, real resume_at, output int reset_status, output int resume_status,
                                  output real sent);
    byte unsigned frame[$];
    int words[$];
    int reset_sequence;
    int resume_sequence;
    int reply_sequence;
    int rises;
    real deadline;
    wait (!u_host.busy);
    u_host.busy = 1;
    reset_status = -1;
    resume_status = -1;

    // Send the reset
    reset_sequence = u_host.sequence_number++;
    words = '{32'h10};
    u_host.build_request(frame, 2, RegReset, 1, words, reset_sequence);
    u_host.reply_ready = 0;
    rises = ctrl_reset_rises.size();
    u_host.u_tx.send(frame);
    sent = $realtime;
    u_host.last_request_sent = sent;
    u_host.requests++;

    // Send the resume once the reset has started
`ifdef DESIGN_PROBES
    if (resume_at < 0.0) begin
      deadline = $realtime + 10.0e6;
      while (ctrl_reset_rises.size() == rises && $realtime < deadline) #(20.0e3);
      resume_at = $realtime + 1.0e6;
    end
`else
    if (resume_at < 0.0) resume_at = $realtime + 4.0e6;
`endif
    wait_until(resume_at);
    resume_sequence = u_host.sequence_number++;
    words = '{number};
    frame.delete();
    u_host.build_request(frame, 2, RegResume, 1, words, resume_sequence);
    u_host.u_tx.send(frame);
    u_host.requests++;

    // Collect both replies
    deadline = $realtime + 60.0e6;
    while ((reset_status < 0 || resume_status < 0) && $realtime < deadline) begin
      #(100.0e3);
      if (!u_host.reply_ready) continue;
      u_host.reply_ready = 0;
      reply_sequence = {u_host.reply[0], u_host.reply[1], u_host.reply[2], u_host.reply[3]};
      if (reply_sequence == reset_sequence) reset_status = u_host.reply[8];
      else if (reply_sequence == resume_sequence) resume_status = u_host.reply[8];
      else fail($sformatf("register reply %08h to neither the RESET write nor the RESUME", reply_sequence));
    end
    u_host.busy = 0;
  endtask

  // Return the first command boundary at or after a time, and the first ctrl_clk edge after it.
  // Every command starts on a boundary at a ctrl_clk edge, so the last FIRE gives both grids.
  function automatic real symbol_boundary(real when);
    real anchor;
    real grid;
    anchor = fire_time_log[fire_time_log.size() - 1];
    grid = 10.0 * ctrl_cycle;
    return anchor + $ceil((when - anchor) / grid - 1.0e-6) * grid;
  endfunction

  function automatic real edge_after(real when);
    real anchor;
    anchor = fire_time_log[fire_time_log.size() - 1];
    return anchor + ($floor((when - anchor) / ctrl_cycle + 1.0e-6) + 1.0) * ctrl_cycle;
  endfunction

  // Predict the start of a tick's high-band FIRE on the CMD pin. The FIRE is requested a fixed
  // number of cycles after the edge that samples the tick, and that number is found from the
  // high-band FIREs seen so far, whose ticks fall at other phases of the command grid. Where
  // the FIREs seen leave two starts open, the later one is taken, so that the reset never
  // comes before the FIRE.
  function automatic real predict_high_fire(int tick, output int delays, output bit ambiguous);
    real predicted;
    real value;
    bit consistent;
    predicted = -1.0;
    delays = 0;
    ambiguous = 0;
    for (int delay = ResetFireDelayMin; delay <= ResetFireDelayMax; delay++) begin
      consistent = 1;
      foreach (fire_tick_log[i])
        if (fire_band_log[i] == 1 && tick_time.exists(fire_tick_log[i]) &&
            distance(symbol_boundary(edge_after(tick_time[fire_tick_log[i]]) + delay * ctrl_cycle),
                     fire_time_log[i]) > 2000.0)
          consistent = 0;
      if (!consistent) continue;
      value = symbol_boundary(edge_after(tick_time[tick]) + delay * ctrl_cycle);
      if (delays > 0 && distance(value, predicted) > 2000.0) ambiguous = 1;
      if (value > predicted) predicted = value;
      delays++;
    end
    return predicted;
  endfunction

  // Return the start of a tick's high-band FIRE as seen on the CMD pin, or -1
  function automatic real high_fire_of(int tick);
    foreach (fire_tick_log[i])
      if (fire_tick_log[i] == tick && fire_band_log[i] == 1) return fire_time_log[i];
    return -1.0;
  endfunction

  // Write LAG_INIT and read it back
  task automatic write_lag_init(int value);
    int readback;
    write_checked(RegLagInit, value);
    read_checked(RegLagInit, readback);
    if (readback != value) fail($sformatf("LAG_INIT reads %0d after writing %0d", readback, value));
    else note($sformatf("LAG_INIT set to %0d", value));
  endtask

  // Pulse the ctrl_clk reset after each listed tick and resume as soon as it is answered.
  // An offset of 0 sends the RESET write 22 us after the tick, after the high-band FIRE. Any
  // other offset places the start of the reset that many ns after the first bit of the tick's
  // high-band FIRE, from the write-to-reset delay of the reset before.
  task automatic run_ctrl_resets();
    int values[$];
    int steps[$];
    int tick;
    int offset;
    int late;
    int status;
    int resume_status;
    int number;
    int delays;
    int rises;
    bit ambiguous;
    real sent;
    real resume_at;
    real planned;
    real predicted;
    real high_fire;
    real started;
    int reset_early_ns = 0;
    parse_list(cfg_string("ctrl_reset", "none"), 3, values);
    parse_list(cfg_string("lag_init_step", "none"), 2, steps);

    // Send the resets timed to a FIRE early on request, to see the placement check fail
    if ($value$plusargs("ctrl_reset_early_ns=%d", reset_early_ns))
      note($sformatf("ctrl resets timed to a FIRE sent %0d ns early, as asked", reset_early_ns));
    for (int i = 0; i + 2 < values.size(); i += 3) begin
      tick = values[i];
      offset = values[i + 1];
      late = values[i + 2];
      wait_for_tick(tick);
      read_checked(RegStopNumber, number);
      if (offset == 0) begin
        planned = tick_time[tick] + ResumeAfterTick;
      end else begin
`ifndef DESIGN_PROBES
        fail("a ctrl reset timed to a FIRE needs the design probes of tb/run_top.sh");
        return;
`endif
        predicted = predict_high_fire(tick, delays, ambiguous);
        if (delays == 0 || ctrl_reset_delay < 0.0) begin
          fail($sformatf("ctrl reset after tick %0d cannot be placed: %0d FIRE delays fit, write-to-reset delay %0.3f us",
                         tick, delays, ctrl_reset_delay / UsToPs));
          return;
        end
        if (ambiguous) note($sformatf("high-band FIRE of tick %0d has two possible starts, the later is taken", tick));
        planned = predicted + offset * 1.0e3 - ctrl_reset_delay - reset_early_ns * 1.0e3;
      end
      if ($realtime > planned) fail($sformatf("ctrl reset after tick %0d is due in the past", tick));
      wait (!u_host.busy);
      wait_until(planned);

      // Send the reset and the resume with the next stop number
      stop_allowed_from.push_back(planned);
      stop_allowed_to.push_back(planned + 10.0e6);
      rises = ctrl_reset_rises.size();
      resume_at = late ? tick_time[tick] + line_period + cfg_real("late_resume_us", 5.0) * UsToPs : -1.0;
      reset_and_resume(number + 1, resume_at, status, resume_status, sent);
      if (status != 0 && status != 4) fail($sformatf("write of RESET for ctrl after tick %0d gives status %0d", tick, status));
      if (resume_status != 0)
        fail($sformatf("resume with stop number %0d after the ctrl reset of tick %0d gives status %0d", number + 1, tick,
                       resume_status));
      else
        note($sformatf("firing resumed with stop number %0d after the ctrl reset of tick %0d%0s", number + 1, tick,
                       late ? ", after the next tick" : ""));
`ifdef DESIGN_PROBES
      if (ctrl_reset_rises.size() == rises) begin
        fail($sformatf("no ctrl reset after the RESET write after tick %0d", tick));
      end else begin
        started = ctrl_reset_rises[rises];
        ctrl_reset_delay = started - sent;
        if (offset == 0) begin
          note($sformatf("ctrl reset %0.2f us after tick %0d, %0.3f us after the RESET write", (started - tick_time[tick]) / UsToPs,
                         tick, ctrl_reset_delay / UsToPs));
        end else begin

          // Fail a reset that started before the FIRE, since the vectors expect the FIRE sent
          high_fire = high_fire_of(tick);
          if (high_fire < 0.0) begin
            fail($sformatf("no high-band FIRE of tick %0d before its ctrl reset", tick));
          end else begin
            note($sformatf("ctrl reset %0.0f ns after the first bit of the high-band FIRE of tick %0d (asked %0d ns, predicted FIRE %0.0f ns off, %0d delays fit)",
                           (started - high_fire) / 1.0e3, tick, offset, (predicted - high_fire) / 1.0e3, delays));
            if (started - high_fire < 0.5 * ctrl_cycle || started - high_fire > 40.0 * ctrl_cycle)
              fail($sformatf("ctrl reset of tick %0d starts %0.0f ns after its high-band FIRE, outside the command",
                             tick, (started - high_fire) / 1.0e3));
          end
        end
      end
`endif

      for (int j = 0; j + 1 < steps.size(); j += 2)
        if (steps[j] == tick) write_lag_init(steps[j + 1]);
      ctrl_resets_done++;
    end
  endtask

  function automatic void check_ctrl_resets();
    int values[$];
    parse_list(cfg_string("ctrl_reset", "none"), 3, values);
    if (ctrl_resets_done != values.size() / 3)
      fail($sformatf("%0d of %0d ctrl resets carried out", ctrl_resets_done, values.size() / 3));
  endfunction
