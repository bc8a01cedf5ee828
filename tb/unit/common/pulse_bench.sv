// Pulse crossing reset bench

`timescale 1ns/1fs

module pulse_bench #(
  parameter      NAME       = "pulse",
  parameter real SRC_PERIOD = 10.0,
  parameter real DST_PERIOD = 10.0,
  parameter real SRC_PHASE  = 0.0,
  parameter real DST_PHASE  = 0.0,
  parameter int  SEED       = 1,
  parameter int  RESETS     = 16
) (
  output logic done,
  output int   errors,
  output int   checks
);

  `include "bench_domains.svh"

  // A pulse reaches the destination within four of its cycles after the source edge
  localparam real LATENCY = 4.0 * DST_PERIOD + 0.01;

  // Pulse crossing under test
  logic src_pulse, dst_pulse;

  pulse_sync u_dut (
    .src_clk(src_clk), .src_rst(src_rst), .src_pulse(src_pulse),
    .dst_clk(dst_clk), .dst_rst(dst_rst), .dst_pulse(dst_pulse));

  // Count each side's clock edges since it last saw a reset end
  int src_after = 99, dst_after = 99;
  real released_at = 0.0;

  always @(negedge src_view) src_after = 0;

  always @(negedge dst_view) begin
    dst_after   = 0;
    released_at = $realtime;
  end

  // Scoreboard: times of accepted pulses not yet delivered
  real expected [$];
  int  sent, accepted, refused, delivered, flushed, first_refused, accepted_other_held;

  always @(posedge both_view) begin
    flushed += expected.size();
    expected.delete();
  end

  // Source side: a pulse is taken from the third cycle after the side sees the resets end,
  // as the crossing releases its hold two cycles later
  int  pulse_at_after = -1;
  bit  pulse_random = 0;
  bit  random_enable = 1;
  real last_pulse = 0.0;

  assign src_pulse = !src_rst && ((pulse_at_after >= 0 && src_after == pulse_at_after) ||
                                  (pulse_at_after < 0 && pulse_random));

  always @(posedge src_clk) begin
    if (src_pulse) begin
      sent++;
      last_pulse = $realtime;
      if (src_view || src_after < 2) begin
        refused++;
        if (src_after == 0) first_refused++;
      end else begin
        accepted++;
        expected.push_back($realtime);
        if (u_dut.dst_hold) accepted_other_held++;
      end
    end
    if (!src_view && src_after < 99) src_after++;

    // Leave three destination cycles between random pulses, so that no two merge
    pulse_random <= random_enable && ($realtime - last_pulse > 3.0 * DST_PERIOD) && random_range(0, 99) < 30;
  end

  // Allow the latency from the later of the pulse and the end of the destination's hold.
  // A pulse that meets a reset of either side waits for the flush.
  function automatic bit overdue(input real sent_at);
    return !src_view && !dst_view && $realtime - sent_at > LATENCY && $realtime - released_at > LATENCY + 2.0 * DST_PERIOD;
  endfunction

  // Destination side: every pulse once, in time, and none in reset
  always @(posedge dst_clk) begin
    checks++;
    if (dst_view || dst_after < 2) begin
      if (dst_pulse) error($sformatf("pulse delivered %s", dst_view ? "while a side is in reset"
                                                              : "in the two cycles after a reset ended"));
    end
    if (dst_pulse) begin
      delivered++;
      if (expected.size() == 0)
        error("pulse delivered with none outstanding");
      else begin
        if (overdue(expected[0]))
          error($sformatf("pulse delivered %0.2f ns after it was sent", $realtime - expected[0]));
        void'(expected.pop_front());
      end
    end else if (expected.size() > 0 && overdue(expected[0])) begin
      error($sformatf("pulse sent %0.2f ns ago not delivered", $realtime - expected[0]));
      void'(expected.pop_front());
    end
    if (!dst_view && dst_after < 99) dst_after++;
  end

  // Reset one side between random pulses, then pulse in the first cycle after it
  // ends and again in the third, while the other side may still be held
  task automatic reset_episode(input bit source_side, input int second_pulse);
    real length;
    #(random_range(20, 120) * SLOW_PERIOD / 10.0);
    // Keep each reset at least three cycles of the slower clock long, as the design's
    // resets are, so that the other side's synchroniser is sure to see it
    length = random_range(1, 400) * 1.0 + 3.0 * SLOW_PERIOD;
    if (source_side) src_request = 1;
    else             dst_request = 1;
    #(length);
    pulse_at_after = 0;
    if (source_side) src_request = 0;
    else             dst_request = 0;
    @(negedge src_view);
    #0.01;
    wait (src_after > 0);
    pulse_at_after = second_pulse;
    wait (src_after > second_pulse);
    pulse_at_after = -1;
    #(6 * SLOW_PERIOD);
  endtask

  initial begin
    power_on();
    #(30 * SLOW_PERIOD);
    repeat (RESETS) reset_episode(1, 2);
    repeat (RESETS) reset_episode(0, 2);
    repeat (RESETS / 2) reset_episode(1, 1);
    repeat (RESETS / 2) reset_episode(0, 1);
    random_enable = 0;
    #(20 * SLOW_PERIOD);
    if (first_refused < 3 * RESETS) error($sformatf("only %0d first-cycle pulses refused", first_refused));
    if (1.5 * SRC_PERIOD < DST_PERIOD && accepted_other_held == 0)
      error("no pulse accepted while the destination was still in its reset release");
    $display("%s: %0d pulses, %0d accepted, %0d refused (%0d in the first cycle after a reset), %0d delivered, %0d flushed, %0d accepted while the destination was held, %0d errors",
             NAME, sent, accepted, refused, first_refused, delivered, flushed, accepted_other_held, errors);
    done = 1;
  end

endmodule
