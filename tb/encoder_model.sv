// Motor encoder model
`timescale 1ps/1fs

module encoder_model (
  output logic line_tick,
  output logic index
);
  import tb_pkg::*;

  localparam real PulseWidth = 2.0e6;
  localparam real IndexLead = 1.0e6;

  real period;
  int late_tick = -1;
  real late_delay;
  event tick_event;

  initial begin
    line_tick = 0;
    index = 0;
  end

  task automatic wait_until(real when);
    real delay;
    delay = when - $realtime;
    if (delay > 0.0) #(delay);
  endtask

  // Tick lines 0 to last, the index marks line 0 of each revolution
  task automatic run(int last, real period_ps);
    real next_time;
    period = period_ps;
    encoder_running = 1;
    next_time = $realtime + IndexLead;
    for (int tick = 0; tick <= last; tick++) begin
      if (tick == late_tick) begin
        next_time += late_delay - period;
        note($sformatf("encoder tick %0d is %0.2f us after the previous one", tick, late_delay / UsToPs));
      end
      if (tick % index_every == 0) begin
        wait_until(next_time - IndexLead);
        index = 1;
      end
      wait_until(next_time);
      line_tick = 1;
      last_tick = tick;
      tick_time[tick] = $realtime;
      ->tick_event;
      wait_until(next_time + PulseWidth);
      line_tick = 0;
      if (index) begin
        wait_until(next_time + PulseWidth + IndexLead);
        index = 0;
      end
      next_time += period;
    end
    encoder_done = 1;
    note($sformatf("encoder finished after %0d ticks", last + 1));
  endtask

endmodule
